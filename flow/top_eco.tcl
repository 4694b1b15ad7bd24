# ECO on the routed top.
# Reads the routed database with the parasitics extracted from it, repairs
# setup, hold, slew and capacitance where any fails, destroys the wires of
# every net whose pins were added, removed, moved or resized, and routes those
# nets again, with the nets of any marker that the route stage left, in one
# round. It writes 8_eco_round1.odb with any markers that round left, and
# flow/top_eco_rounds.tcl routes their nets in the rounds after.
source scripts/top_back_setup.tcl
source scripts/top_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/8_route.odb
set block [ord::get_db_block]
file mkdir $out_dir/reports
foreach corner $corners {
  read_spef -corner $corner $out_dir/8_route.spef
}
# With extracted parasitics the estimate's error is gone, so the loader keeps
# only the constraints' uncertainty.

# figures of the routed top
write_stage_report 8_route_extracted
set markers 0
if {[file exists $out_dir/reports/8_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $out_dir/reports/8_route_drc.rpt]]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: routed top, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d markers" \
  [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slews $loads $markers]

# pins of every signal net, by instance, pin, master and place
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# port buffers
# Every port reaches logic through a buffer; the global-route stage adds them
# (scripts/top_back_ports.tcl), and any that a repair took off is put back here.
source scripts/top_back_ports.tcl

set ports [unbuffered_ports $block]
puts "eco: [llength $ports] ports without a buffer: [lmap bterm $ports {$bterm getName}]"

# repair
# Only new and resized cells may move: every other cell is locked while the
# new ones are legalized, so that the rest of the routing stays valid.
set edited 0
if {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0 || [llength $ports] > 0} {
  set before [net_signatures $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  foreach bterm $ports {
    buffer_port $block $bterm
  }
  if {$slews > 0 || $loads > 0} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffer_removal
  }
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 3 -max_buffer_percent 10
  unset_dont_use $slvt_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set after [net_signatures $block]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      destroy_wire [$block findNet $name]
      lappend changed $name
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: [llength $changed] nets changed and routed again"
  set edited 1
}

# detailed route
# Only the changed nets are routed, with every other wire held as fixed special
# wiring (scripts/eco_route.tcl). Routing them among the kept wires in single
# steps visited the whole die, 29 minutes for 87 nets in top-eco-3. Markers that
# the route stage left are repaired the same way: every signal net among a
# marker's sources joins the changed nets and is routed again among the held
# wires. An open step over every net, which could reach those markers in place,
# took 57.7 minutes for 80% of the die and stopped on a flop's D pin without an
# access point (DRT-1231) in top-eco-4, a net that the held route would not
# have routed.
source scripts/eco_markers.tcl

# Routing rounds
# In top-eco-5 the held route of 295 nets (the ECO's 64 and the 233 of the route
# stage's markers) went from 2,847 markers to 26 in 157 minutes, the last of them
# between rerouted nets and held wires (clock nets over the egress FIFOs), and
# the stage wrote no database. This stage routes the first round only and
# writes its database, markers and all, with the round's marker report; the
# next stage (flow/top_eco_rounds.tcl) routes the nets of any markers left, so
# that a change to the later rounds starts from this database and not from
# the three hours of the first.
source scripts/eco_route.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
if {!$edited} {
  set changed {}
}
if {$markers > 0} {
  set changed [lsort -unique [concat $changed [marker_nets $block $out_dir/reports/8_route_drc.rpt]]]
}
set report $out_dir/reports/8_eco_drc_1.rpt
file delete -force $out_dir/reports/8_eco_drc.rpt $report
if {[llength $changed] > 0} {
  if {![catch {route_changed_nets $changed $report $::env(TOP_ECO_STEPS)} message]} {
    puts "eco: round 1 routed [llength $changed] nets without a marker"
  } elseif {[regexp {^eco_route: \d+ markers left} $message]} {
    puts "eco: round 1 left markers: $message"
  } else {
    error $message
  }
}
write_db $out_dir/8_eco_round1.odb
