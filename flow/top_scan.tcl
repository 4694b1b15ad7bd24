source scripts/top_back_setup.tcl

load_checkpoint $out_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flop swap
# Synthesis maps every flop to a DFFHQN, and each is rebuilt as the SDFH of the
# same drive and Vt under its own name, at its own place.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFH$drive for [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_q"]
  }
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, [llength $flops] scan flops"
if {$plain > 0} {
  error "scan: $plain plain flops left"
}

# clock domains
# The clock pin is traced up through clock gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    if {[$gate findITerm $input] eq "NULL"} {
      break
    }
    set net [[$gate findITerm $input] getNet]
  }
  error "scan: no clock port above [$inst getName]"
}

set domain [dict create clk {} hclk {}]
foreach inst $flops {
  dict lappend domain [clock_port $inst] $inst
}
if {[dict size $domain] != 2} {
  error "scan: flops on clocks [dict keys $domain], expected clk and hclk"
}

# synchronizer flops
# Both stages of every sync_2ff and reset_sync are kept away from the chain ends,
# because a scan_out behind a first stage would load the metastable node.
proc is_synchronizer {inst} {
  regexp {(^|/)(u_sync_[^/]+|u_core_reset|u_host_reset)/} [$inst getName]
}

# chain order
# Neighbours in a chain should share as much of their clock path as possible,
# or every link needs hold buffers for the on-chip variation of the branches
# that they do not share. The flops of a strip are therefore taken group by
# group, a group being the flops behind one clock gate, or the ungated flops
# of a 10 um stretch of the spine. The spine is long and low, so a chain runs
# out along the groups of the south half of its strip and back along those of
# the north half, and both ends stay at the strip's inner end. Inside a group
# the flops are walked in narrow columns, up one and down the next.
set column [expr {round(2.16 * $dbu)}]
set stretch [expr {round(10.0 * $dbu)}]

proc group_key {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return "ungated [expr {[lindex [center $inst] 0] / $::stretch}]"
}

proc columns {members from_west} {
  set keyed {}
  foreach inst $members {
    lassign [center $inst] x y
    lappend keyed [list $inst [expr {$x / $::column}] $y]
  }
  set order {}
  set keys [lsort -unique -integer [lmap item $keyed {lindex $item 1}]]
  if {!$from_west} {
    set keys [lreverse $keys]
  }
  set direction increasing
  foreach key $keys {
    foreach item [lsort -$direction -integer -index 2 [lsearch -all -inline -index 1 -integer $keyed $key]] {
      lappend order [lindex $item 0]
    }
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $order
}

proc out_and_back {members inner_west} {
  set groups {}
  foreach inst $members {
    dict lappend groups [group_key $inst] $inst
  }
  set centres {}
  dict for {key flops} $groups {
    set xs [lmap inst $flops {lindex [center $inst] 0}]
    set ys [lmap inst $flops {lindex [center $inst] 1}]
    lappend centres [list $key [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set middle [lindex [lsort -integer [lmap item $centres {lindex $item 2}]] [expr {[llength $centres] / 2}]]
  set south {}
  set north {}
  foreach item $centres {
    if {[lindex $item 2] < $middle} {
      lappend south $item
    } else {
      lappend north $item
    }
  }
  set order {}
  foreach {half from_west} [list $south $inner_west $north [expr {!$inner_west}]] {
    set sorted [lsort -real -index 1 $half]
    if {!$from_west} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order {*}[columns [dict get $groups [lindex $item 0]] $from_west]
    }
  }
  return $order
}

proc clear_ends {chain} {
  set first [lsearch -exact [lmap inst $chain {is_synchronizer $inst}] 0]
  set last [lindex [lsearch -all -exact [lmap inst $chain {is_synchronizer $inst}] 0] end]
  if {$first < 0 || $first == $last} {
    error "scan: a chain has too few flops outside the synchronizers"
  }
  set head [lindex $chain $first]
  set tail [lindex $chain $last]
  set middle [lreplace [lreplace $chain $last $last] $first $first]
  concat [list $head] $middle [list $tail]
}

set die_middle [expr {[[$block getDieArea] xCenter]}]
set by_x [lsort -integer -index 1 [lmap inst [dict get $domain clk] {list $inst {*}[center $inst]}]]
set total [llength $by_x]
set chains {}
set start 0
for {set k 0} {$k < 3} {incr k} {
  set length [expr {$total / 3 + ($k < $total % 3 ? 1 : 0)}]
  set strip [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] {lindex $item 0}]
  incr start $length
  set strip_middle [lindex [center [lindex $strip [expr {$length / 2}]]] 0]
  lappend chains [clear_ends [out_and_back $strip [expr {$strip_middle > $die_middle}]]]
}
set host [dict get $domain hclk]
lappend chains [clear_ends [out_and_back $host 1]]

# stitching
# The netlist drives scan_out[3:0] low through a buffer, which is kept as the
# port buffer once its tie cell is gone.
set report [open $out_dir/scan_chains.txt w]
for {set k 0} {$k < 4} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver [driver_of $scan_out]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$k\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $previous
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
  foreach inst $chain {
    puts $report [$inst getName]
  }
}
close $report
puts "scan: chains [lmap chain $chains {llength $chain}] (clk, clk, clk, hclk)"

# constant nets
# Synthesis drives some constants (cfg_target[1] among them) from a tie cell
# through a buffer that runs the length of the spine, and repair skips such a
# net. Its loads move to the tie net and repair_tie_fanout gives them ties of
# their own.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    continue
  }
  foreach load [$tie_net getITerms] {
    set buffer [$load getInst]
    if {[$load isOutputSignal] || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {$iterm ne [$buffer findITerm Y]} {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan: $removed buffers removed from tie nets"
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# repair and legalize
# The scan flops are wider than the flops they replace, and scan_en now reaches
# every flop, so its tree is rebuilt.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
# OpenROAD's optimize_mirroring visits equal nets in memory order; see the script.
source scripts/ordered_mirroring.tcl
ordered_mirroring
check_placement -verbose
report_worst_slack -max
report_tns

write_db $out_dir/6_scan.odb
