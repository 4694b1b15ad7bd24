# Mirroring of placed cells about their vertical axis, in a fixed order.
#
# Stands in for OpenROAD's optimize_mirroring at the top. That command keeps its
# net boxes in a map keyed by the nets' memory addresses and sorts them by
# half-perimeter wire length with a sort that does not keep the order of equal
# lengths, so equal nets are visited in an order that follows where the nets lie
# in memory. Two runs of the top's clock tree stage from one database were
# byte-equal through detailed placement and differed after it in one flop's
# orientation (probe ctsR of rebuild-3). The same greedy pass is made here in an
# order that depends only on the design: nets by decreasing half-perimeter, equal
# ones by name; the cells with a pin on a net box's edge, in that order, each
# once; a cell is mirrored when that shortens the sum of its nets' half-perimeters
# (a tie keeps the cell as it is). Nets of more than 100 cell pins, supply nets
# and special nets are left out, as the command does.
#
# Usage: ordered_mirroring ?-max_pins N?; prints and returns
# {mirrored hpwl_before_um hpwl_after_um}.

namespace eval ordered_mirroring {
  variable max_pins 100
  variable flip {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}

  # Pin points of a net: a list of {iterm-or-empty x y}, iterms sorted by
  # instance and pin name, then the placed port pins' centres.
  proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm $x $y]
    }
    set points [lsort -index 0 $points]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} {
          continue
        }
        set box [$bpin getBBox]
        lappend points [list "" "" [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    return $points
  }

  # Half-perimeter of a list of points, with the x of the listed iterms moved
  # by a mirror about the axis 2*axis2 (twice the cell's centre x).
  proc hpwl {points {moved {}} {axis2 0}} {
    set first 1
    foreach point $points {
      lassign $point key iterm x y
      if {$iterm ne "" && [dict exists $moved $iterm]} {
        set x [expr {$axis2 - $x}]
      }
      if {$first} {
        set x0 $x; set x1 $x; set y0 $y; set y1 $y
        set first 0
      } else {
        if {$x < $x0} {set x0 $x}
        if {$x > $x1} {set x1 $x}
        if {$y < $y0} {set y0 $y}
        if {$y > $y1} {set y1 $y}
      }
    }
    if {$first} {
      return [list 0 {}]
    }
    return [list [expr {$x1 - $x0 + $y1 - $y0}] [list $x0 $y0 $x1 $y1]]
  }

  proc counted {net} {
    variable max_pins
    if {[$net isSpecial]} {
      return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
      return 0
    }
    return [expr {[llength [$net getITerms]] <= $max_pins}]
  }

  proc movable {inst} {
    if {![$inst isCore]} {
      return 0
    }
    return [expr {[$inst getPlacementStatus] in {PLACED SUGGESTED}}]
  }

  proc run {args} {
    variable max_pins
    variable flip
    if {[llength $args] == 2 && [lindex $args 0] eq "-max_pins"} {
      set max_pins [lindex $args 1]
    } elseif {[llength $args] != 0} {
      error "ordered_mirroring: usage: ordered_mirroring ?-max_pins N?"
    }
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # net boxes, sorted
    set nets {}
    set total 0
    foreach net [$block getNets] {
      if {![counted $net]} {
        continue
      }
      set name [$net getName]
      set length [lindex [hpwl [net_points $net]] 0]
      incr total $length
      lappend nets [list $name $length $net]
    }
    set nets [lsort -integer -decreasing -index 1 [lsort -index 0 $nets]]
    set before $total

    # candidates: movable cells with a pin on a net box's edge
    set candidates {}
    set seen [dict create]
    foreach entry $nets {
      lassign $entry name length net
      set points [net_points $net]
      lassign [lindex [hpwl $points] 1] x0 y0 x1 y1
      foreach point $points {
        lassign $point key iterm x y
        if {$iterm eq ""} {
          continue
        }
        if {$x != $x0 && $x != $x1 && $y != $y0 && $y != $y1} {
          continue
        }
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[dict exists $seen $inst_name] || ![movable $inst]} {
          continue
        }
        dict set seen $inst_name 1
        lappend candidates $inst
      }
    }

    # greedy pass
    set mirrored 0
    foreach inst $candidates {
      set box [$inst getBBox]
      set axis2 [expr {[$box xMin] + [$box xMax]}]
      set moved [dict create]
      set inst_nets [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![counted $net]} {
          continue
        }
        dict set moved $iterm 1
        dict set inst_nets [$net getName] $net
      }
      set delta 0
      foreach name [lsort [dict keys $inst_nets]] {
        set points [net_points [dict get $inst_nets $name]]
        incr delta [expr {[lindex [hpwl $points $moved $axis2] 0] - [lindex [hpwl $points] 0]}]
      }
      if {$delta < 0} {
        set orient [$inst getOrient]
        if {![dict exists $flip $orient]} {
          error "ordered_mirroring: [$inst getName] has orientation $orient"
        }
        $inst setLocationOrient [dict get $flip $orient]
        incr mirrored
        incr total $delta
      }
    }
    set result [list $mirrored [expr {double($before) / $dbu}] [expr {double($total) / $dbu}]]
    puts [format "ordered_mirroring: %d cells mirrored, half-perimeter %.1f um before, %.1f um after (%.2f%%)" \
            $mirrored [lindex $result 1] [lindex $result 2] \
            [expr {$before > 0 ? 100.0 * ($total - $before) / $before : 0.0}]]
    return $result
  }
}

proc ordered_mirroring {args} {
  return [ordered_mirroring::run {*}$args]
}
