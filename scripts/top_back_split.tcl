# Clock leaf split.
# Every clock net whose register pins exceed the limit at the slow corner gets
# a second driver of the same master beside the first, on the same input net,
# and the half of the sinks on the far side of the net's longer extent moves
# to it. Each driver then carries half the wire and half the pins, and the
# arrival stays about where it was. The new drivers are placed at the centre
# of their sinks and legalized with the rest of the stage.

proc split_sta_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock split: no pin $name in the timer"
  }
  return $pin
}

proc split_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc split_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock nets over the limit at register pins
proc split_nets_over {block limit} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || [llength $sinks] < 2 \
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set worst [expr {max($worst, [split_pin_slew [split_sta_pin $sink]])}]
    }
    if {$worst > $limit} {
      lappend nets [list $net $driver $worst]
    }
  }
  return $nets
}

# usage: split_clock_leaves LIMIT_PS ROUNDS
# Returns the nets that were changed.
proc split_clock_leaves {limit rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set count 0
  set over [split_nets_over $block $limit]
  for {set round 1} {$round <= $rounds && [llength $over] > 0} {incr round} {
    puts "clock split: round $round, [llength $over] clock nets over $limit ps at register pins:\
      [lmap n $over {format {%s %.1f} [[lindex $n 0] getName] [lindex $n 2]}]"
    foreach item $over {
      lassign $item net driver worst
      set inst [$driver getInst]
      set master [$inst getMaster]
      set input [[$inst findITerm A] getNet]

      # halves at the median of the longer extent
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend sinks [list $iterm {*}[split_centre $iterm]]
        }
      }
      set xs [lmap s $sinks {lindex $s 1}]
      set ys [lmap s $sinks {lindex $s 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      set low [lrange $sorted 0 [expr {$half - 1}]]
      set high [lrange $sorted $half end]
      lassign [split_centre $driver] dx dy
      set driver_at [expr {$axis == 1 ? $dx : $dy}]
      set low_mid [lindex [lindex $low [expr {[llength $low] / 2}]] $axis]
      set high_mid [lindex [lindex $high [expr {[llength $high] / 2}]] $axis]
      set far [expr {abs($high_mid - $driver_at) > abs($low_mid - $driver_at) ? $high : $low}]

      # second driver
      while {[$block findInst "clk_split_$count"] ne "NULL"} {
        incr count
      }
      set new_net [odb::dbNet_create $block "clk_split_${count}_net"]
      $new_net setSigType CLOCK
      set new_inst [odb::dbInst_create $block $master "clk_split_$count"]
      [$new_inst findITerm A] connect $input
      [$new_inst findITerm Y] connect $new_net
      set sx 0
      set sy 0
      foreach sink $far {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $new_net
        incr sx $x
        incr sy $y
      }
      set x [expr {$sx / [llength $far] - [$master getWidth] / 2}]
      set y [expr {$sy / [llength $far]}]
      $new_inst setLocation $x $y
      $new_inst setPlacementStatus PLACED
      lappend changed $net $new_net $input
      puts [format "clock split: %s (%s, %.1f ps), %d of %d sinks to clk_split_%d at %.2f %.2f um" \
        [$net getName] [$master getName] $worst [llength $far] [llength $sinks] $count \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
    estimate_parasitics -placement
    set over [split_nets_over $block $limit]
  }
  if {[llength $over] > 0} {
    error "clock split: [llength $over] clock nets still over $limit ps after $rounds rounds:\
      [lmap n $over {format {%s %.1f} [[lindex $n 0] getName] [lindex $n 2]}]"
  }
  puts "clock split: $count second drivers, no clock net over $limit ps at register pins"
  return [lsort -unique $changed]
}
