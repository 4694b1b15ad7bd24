# Clock nets are globally routed on their own before the signals. The global
# router's rip-up and reroute in the congested spine otherwise moves the
# trunk off its straight line (top-route-9). While the signals are routed and
# repaired, each clock net is held as special wiring: one line of the layer's
# width along each of its guides, which the router reads as blockage. The
# timer then has no wire on the clock nets, so each gets its routed wire
# capacitance as a load. The guides are given back before the detailed route.

source [file join [file dirname [info script]] eco_route.tcl]

# held clock nets: net, saved guides
set clock_route_held {}

proc clock_route_first {spef} {
  global clock_route_held
  set block [ord::get_db_block]
  set names [lsort -unique [lmap net [sta::find_all_clk_nets] {$net getName}]]
  if {![llength $names]} {
    error "clock_route: the timer found no clock net"
  }
  set clock [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
      error "clock_route: clock net $name is missing, special or routed"
    }
    dict set clock $name $net
  }

  # clock nets alone
  set aside {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend aside $net
  }
  set failed [catch {
    global_route -congestion_iterations 20 -verbose
    estimate_parasitics -global_routing -spef_file $spef
  } message]
  foreach net $aside {
    $net clearSpecial
  }
  if {$failed} {
    error "clock_route: global route of the clock nets failed: $message"
  }

  # wire capacitance
  # The kit has one set of wire parasitics, so the slow corner's file serves
  # both corners.
  set loads [dict create]
  set stream [open "[file rootname $spef]_slow.spef"]
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      dict set loads [lindex $line 1] [lindex $line 2]
    }
  }
  close $stream

  # hold
  set length 0
  dict for {name net} $clock {
    if {![dict exists $loads $name]} {
      error "clock_route: clock net $name has no routed wire"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] < 2} {
        continue
      }
      set box [$guide getBox]
      set half [expr {[$layer getWidth] / 2}]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x2 - $x1 > $y2 - $y1} {
        set y [expr {($y1 + $y2) / 2}]
        set inset [expr {($y2 - $y1) / 2}]
        odb::dbSBox_create $swire $layer [expr {$x1 + $inset}] [expr {$y - $half}] \
          [expr {$x2 - $inset}] [expr {$y + $half}] COREWIRE
        set length [expr {$length + $x2 - $x1 - 2 * $inset}]
      } elseif {$y2 - $y1 > $x2 - $x1} {
        set x [expr {($x1 + $x2) / 2}]
        set inset [expr {($x2 - $x1) / 2}]
        odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y1 + $inset}] \
          [expr {$x + $half}] [expr {$y2 - $inset}] COREWIRE
        set length [expr {$length + $y2 - $y1 - 2 * $inset}]
      }
    }
    lassign [eco_route::hold $net] wire guides
    lappend clock_route_held $net $guides
    set_load [dict get $loads $name] [get_nets $name]
  }
  puts [format "clock_route: %d clock nets routed and held, %.1f um of lines" \
    [dict size $clock] [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

proc clock_route_release {} {
  global clock_route_held
  if {![llength $clock_route_held]} {
    error "clock_route: no held clock net to release"
  }
  foreach {net guides} $clock_route_held {
    eco_route::release $net [list NULL $guides]
  }
  puts "clock_route: [expr {[llength $clock_route_held] / 2}] clock nets released with their guides"
  set clock_route_held {}
}
