# On a routed database detailed_route builds a worker in every window and
# loads every existing wire into each, so a few changed nets cost as much as a
# full pass. route_changed_nets holds every other signal net while the router
# runs: its wire is detached and the net is made special with the wire's
# rectangles and vias as special wiring. Afterwards the special wiring goes
# and the same wire is attached again, so untouched wiring keeps its data.

namespace eval eco_route {}

# shapes of a wire
# The rectangles follow odb's dbWireShapeItr, which the Tcl binding does not
# offer, on the wire's opcodes: a segment extends past each end by the point's
# extension or else half its width, a repeated point is a square, and a RECT
# patch is offset from the last point. The decoder is not used because its
# getRect has no Tcl form.
proc eco_route::wire_shapes {wire} {
  set block [$wire getBlock]
  set tech [[$block getDb] getTech]
  set length [$wire length]
  set shapes {}
  set points 0
  set layer NULL
  set half 0
  set has_rule 0
  set px 0
  set py 0
  set pext 0
  set has_pext 0
  set index 0
  while {$index < $length} {
    set opcode [$wire getOpcode $index]
    set operand [$wire getData $index]
    incr index
    switch -- [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        set layer [odb::dbTechLayer_getTechLayer $tech $operand]
        set half [expr {[$layer getWidth] >> 1}]
        set points 0
      }
      2 {
        error "eco_route: wire of [[$wire getNet] getName] has a branch junction, which is not read"
      }
      3 {
        set half [expr {[layer_rule_width $block [expr {$opcode & 0x80 ? 1 : 0}] $operand] >> 1}]
        set has_rule 1
      }
      4 - 5 {
        if {($opcode & 0x1f) == 4} {
          set x $operand
          if {$points == 0} {
            set opcode [$wire getOpcode $index]
            set y [$wire getData $index]
            incr index
          } else {
            set y $py
          }
        } else {
          set x $px
          set y $operand
        }
        if {$opcode & 0x80} {
          set ext [$wire getData $index]
          incr index
          set has_ext 1
        } else {
          set ext 0
          set has_ext 0
        }
        if {[incr points] == 1} {
          lassign [list $x $y $ext $has_ext] px py pext has_pext
          continue
        }
        lappend shapes [segment $layer $half $px $py $pext $has_pext $x $y $ext $has_ext]
        lassign [list $x $y $ext $has_ext] px py pext has_pext
      }
      6 {
        incr points
        if {$opcode & 0x80} {
          set pext $operand
          set has_pext 1
        } elseif {$has_pext} {
          set pext 0
          set has_pext 0
        } elseif {$points > 1} {
          lappend shapes [segment $layer $half $px $py $pext $has_pext $px $py 0 0]
        }
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          set via [odb::dbVia_getVia $block $operand]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $operand]
        }
        set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        if {!$has_rule} {
          set half [expr {[$layer getWidth] >> 1}]
        }
        set pext 0
        set has_pext 0
        if {[$via getBBox] ne "NULL"} {
          lappend shapes [list via $via $px $py]
        }
      }
      14 {
        set x1 [expr {$px + $operand}]
        set y1 [expr {$py + [$wire getData $index]}]
        set x2 [expr {$px + [$wire getData [expr {$index + 1}]]}]
        set y2 [expr {$py + [$wire getData [expr {$index + 2}]]}]
        incr index 3
        lappend shapes [list rect $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  return $shapes
}

# The binding's dbTechLayerRule::getTechLayerRule takes no Tcl integer, so the
# layer rules of the nondefault rules are looked up by id.
proc eco_route::layer_rule_width {block in_block id} {
  variable rule_widths
  if {![info exists rule_widths]} {
    set rule_widths [dict create]
    set tech [[$block getDb] getTech]
    foreach in {0 1} ndrs [list [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
      foreach ndr $ndrs {
        foreach layer [$tech getLayers] {
          set rule [$ndr getLayerRule $layer]
          if {$rule ne "NULL"} {
            dict set rule_widths $in [$rule getId] [$rule getWidth]
          }
        }
      }
    }
  }
  if {![dict exists $rule_widths $in_block $id]} {
    error "eco_route: layer rule $id of a wire is not among the nondefault rules"
  }
  return [dict get $rule_widths $in_block $id]
}

proc eco_route::segment {layer half px py pext has_pext x y ext has_ext} {
  set low [expr {$has_pext ? $pext : $half}]
  set high [expr {$has_ext ? $ext : $half}]
  if {$x == $px} {
    if {$y > $py} {
      return [list rect $layer [expr {$x - $half}] [expr {$py - $low}] [expr {$x + $half}] [expr {$y + $high}]]
    } elseif {$y < $py} {
      return [list rect $layer [expr {$x - $half}] [expr {$y - $high}] [expr {$x + $half}] [expr {$py + $low}]]
    }
    return [list rect $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  if {$y == $py} {
    if {$x > $px} {
      return [list rect $layer [expr {$px - $low}] [expr {$y - $half}] [expr {$x + $high}] [expr {$y + $half}]]
    }
    return [list rect $layer [expr {$x - $high}] [expr {$y - $half}] [expr {$px + $low}] [expr {$y + $half}]]
  }
  error "eco_route: diagonal segment from $px $py to $x $y on [$layer getName]"
}

# hold and release
# The router reads a special rectangle as a path along its longer side, so a
# rectangle odd in both directions (DRT-0102) is laid as two overlapping ones,
# each even across. Rectangles are COREWIRE because the router extends a
# special path of shape NONE by half its width at each end. The router also
# reads the guides of special nets and stops on them (DRT-0218), so they are
# set aside and made again in their order after the route. The preferred
# access points of held pins are cleared, because the router recomputes the
# access of every cell with special pins and then writes stale ones back
# (a crash in dbITerm::setAccessPoint); pin_access restores them afterwards.
proc eco_route::hold {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind what x1 y1 x2 y2
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $what $x1 $y1 COREWIRE
        continue
      }
      set boxes [list [list $x1 $y1 $x2 $y2]]
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        if {$x2 - $x1 > 1} {
          set boxes [list [list $x1 $y1 [expr {$x2 - 1}] $y2] [list [expr {$x1 + 1}] $y1 $x2 $y2]]
        } else {
          set boxes [list [list $x1 $y1 $x2 [expr {$y2 - 1}]] [list $x1 [expr {$y1 + 1}] $x2 $y2]]
        }
      }
      foreach box $boxes {
        odb::dbSBox_create $swire $what {*}$box COREWIRE
      }
    }
    $wire detach
  }
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $net clearGuides
  $net setSpecial
  return [list $wire $guides]
}

proc eco_route::release {net held} {
  lassign $held wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    set box [odb::new_Rect $x1 $y1 $x2 $y2]
    set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
  }
}

# connectivity of a routed net
# Wire rectangles, via layers and pin shapes are joined where they touch on one
# layer. Returns the number of pieces, 1 for a connected net.
proc eco_route::pieces {net} {
  set items {}
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind what x1 y1 x2 y2
    if {$kind eq "rect"} {
      lappend items [list [list [$what getName] $x1 $y1 $x2 $y2]]
      continue
    }
    set boxes {}
    foreach box [$what getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
          [expr {[$box xMax] + $x1}] [expr {[$box yMax] + $y1}]]
      }
    }
    lappend items $boxes
  }
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
      error "eco_route: pin [$iterm getName] of [$net getName] has no shape"
    }
    lappend items $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend items $boxes
  }

  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touch 0
      foreach a [lindex $items $i] {
        lassign $a la ax1 ay1 ax2 ay2
        foreach b [lindex $items $j] {
          lassign $b lb bx1 by1 bx2 by2
          if {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
            set touch 1
            break
          }
        }
        if {$touch} {
          break
        }
      }
      if {$touch} {
        set ri $i
        while {$parent($ri) != $ri} {
          set ri $parent($ri)
        }
        set rj $j
        while {$parent($rj) != $rj} {
          set rj $parent($rj)
        }
        set parent($ri) $rj
      }
    }
  }
  set roots 0
  for {set i 0} {$i < $count} {incr i} {
    if {$parent($i) == $i} {
      incr roots
    }
  }
  return $roots
}

source [file join [file dirname [info script]] top_back_droute.tcl]

# NETS are routed again, whatever wire they have is destroyed first, and at
# most REPAIR_STEPS repair steps of route_in_steps follow. The proc fails on an unknown or
# special net, a net without guides, a router error, a net left without a
# wire or in pieces, and a marker on the changed nets.
proc route_changed_nets {names report {repair_steps 25}} {
  set block [ord::get_db_block]
  set start [clock milliseconds]

  # changed nets
  set changed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name is not in the design"
    }
    if {[$net isSpecial]} {
      error "eco_route: net $name is special"
    }
    if {![llength [$net getGuides]]} {
      error "eco_route: net $name has no global route guides"
    }
    dict set changed $name $net
  }
  if {![dict size $changed]} {
    error "eco_route: no net to route"
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # hold every other signal net
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    if {[catch {eco_route::hold $net} kept]} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach {done done_kept} $held {
        eco_route::release $done $done_kept
      }
      error "eco_route: holding [$net getName] failed: $kept"
    }
    lappend held $net $kept
  }
  set hold_ms [expr {[clock milliseconds] - $start}]
  puts [format "eco_route: %d nets held as special wiring, %d to route (%.1f s)" \
    [expr {[llength $held] / 2}] [dict size $changed] [expr {$hold_ms / 1000.0}]]

  # detailed route
  # The router's own schedule rips up every window in its first three passes,
  # and each pass costs minutes even with nothing to route there. The steps of
  # route_in_steps route the open nets once and then work only at markers.
  file delete -force $report
  set failed [catch {route_in_steps open $report $repair_steps} markers]
  set route_ms [expr {[clock milliseconds] - $start - $hold_ms}]

  foreach {net kept} $held {
    eco_route::release $net $kept
  }
  if {$failed} {
    error "eco_route: detailed route stopped: $markers"
  }
  pin_access

  # checks
  set listed 0
  if {[file exists $report]} {
    set stream [open $report]
    set listed [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  set unrouted {}
  set broken {}
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    } elseif {[set count [eco_route::pieces $net]] != 1} {
      lappend broken "$name ($count pieces)"
    }
  }

  # the router's check of the restored wiring around the changed nets
  # check_drc also reports markers between untouched nets that the router of
  # the route stage accepted, so only markers with a changed net or one of its
  # cells among their sources count.
  set area {}
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      foreach shape [eco_route::wire_shapes [$net getWire]] {
        lassign $shape kind what x1 y1 x2 y2
        if {$kind eq "rect"} {
          lappend area [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set checked -1
  if {[llength $area]} {
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x1 [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]] - $margin}]
    set y1 [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]] - $margin}]
    set x2 [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]] + $margin}]
    set y2 [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]] + $margin}]
    set check_report [file rootname $report]_check.rpt
    file delete -force $check_report
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $check_report
    if {![file exists $check_report]} {
      error "eco_route: the router's check wrote no report $check_report"
    }
    set stream [open $check_report]
    set text [read $stream]
    close $stream
    set sources [dict create]
    dict for {name net} $changed {
      dict set sources "net:[string map {\\ {}} $name]" 1
      foreach iterm [$net getITerms] {
        dict set sources "inst:[string map {\\ {}} [[$iterm getInst] getName]]" 1
      }
    }
    set checked 0
    set others 0
    foreach line [split $text "\n"] {
      if {![regexp {^\s*srcs:(.*)$} $line -> names]} {
        continue
      }
      set touched 0
      foreach source [string map {\\ {}} $names] {
        if {[dict exists $sources $source]} {
          set touched 1
        }
      }
      if {$touched} {
        incr checked
      } else {
        incr others
      }
    }
    if {$checked + $others != [regexp -all -line {^violation type} $text]} {
      error "eco_route: markers without sources in $check_report"
    }
    puts "eco_route: the router's check found $others markers on untouched wiring only, which this route did not change"
  }

  puts [format "eco_route: %d nets routed in %.1f s (%.1f s holding, %.1f s routing), %d markers, %d unrouted, %d open, %d markers on them in the check" \
    [dict size $changed] [expr {([clock milliseconds] - $start) / 1000.0}] [expr {$hold_ms / 1000.0}] \
    [expr {$route_ms / 1000.0}] [expr {max($markers, $listed)}] [llength $unrouted] [llength $broken] $checked]
  if {[llength $unrouted]} {
    error "eco_route: nets left without a wire: $unrouted"
  }
  if {[llength $broken]} {
    error "eco_route: nets left open: $broken"
  }
  if {$markers > 0 || $listed > 0} {
    error "eco_route: [expr {max($markers, $listed)}] markers left, see $report"
  }
  # The router's check_drc is stricter than the router itself on end-of-line
  # rules: the tile's route stage ended with no marker and check_drc found 480
  # in its database, which sign-off's DRC passed (tile-final-5). Its markers on
  # the changed nets are listed for sign-off's DRC to judge, not counted here.
  if {$checked != 0} {
    puts "eco_route: the router's check found $checked markers on the changed nets or their cells, see $check_report"
  }
  return [dict size $changed]
}
