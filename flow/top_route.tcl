source scripts/top_back_setup.tcl
source scripts/top_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/7_cts.odb
set_flow_hold_margins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

# routing layers
# Signals stay on M2 to M7, and the north pins reach the spine on M7 over the
# tiles, whose abstracts block M1 to M6. M8 and M9 carry the grid only. The
# global router takes away every track of its top layer over a block, so it
# runs up to M8 with all of M8's capacity removed, and the detailed router is
# held to M7.
set_routing_layers -signal M2-M8 -clock $::env(TOP_CLOCK_LAYERS)
# M2 and M3 carry the cell pins, and the detailed router's markers gather there
# (top-route-5: 10,983 of 21,205 on M2 after the first pass), so the global
# router is kept to about a third of their tracks.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M8 1.0

# clock nets first
# The clock nets are routed alone and held while the signals are routed and
# repaired (scripts/top_clock_route.tcl).
source scripts/top_clock_route.tcl
clock_route_first $out_dir/8_route_clock.spef

# global route
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/8_route_congestion.rpt
# The repairs below reroute incrementally and must accept the same overflow.
grt::set_allow_congestion 1
estimate_parasitics -global_routing
foreach corner $corners {
  puts "route: global route, $corner setup [picoseconds [sta::worst_slack_scene [sta::find_scene $corner] max]] ps,\
    hold [picoseconds [sta::worst_slack_scene [sta::find_scene $corner] min]] ps"
}

# tap arrivals
# The trunk's branches are equal at placement, and the routed ones are read
# here. Delay buffers at the earlier taps were tried (top-route-4): one BUFx2
# added about 30 ps in front of a tap, twice the routed difference, and setup
# and hold came out worse.
proc tap_arrivals {corner} {
  # arrivals are read from the graph, so timing is brought up to date first
  sta::worst_slack_cmd max
  lmap c {0 1 2 3} {
    set pin [get_pins clk_tap_$c/A]
    dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner
  }
}
foreach corner $corners {
  puts "route: $corner tap arrivals [lmap t [tap_arrivals $corner] {picoseconds $t}] ps"
}

# repair at global route
# Routed wires replace the placement estimate, so setup and hold are repaired
# again. In top-route-6 one round left -42.8 ps: the round's own estimate was
# +7.5 ps, but the legalizer moved cells of the clock tree and its sinks, the
# incremental route rerouted their nets, and the east taps came 10 to 13 ps
# later. Here every cell that was placed before a round and kept its master is
# locked while the new and resized cells are legalized, and a second round
# follows when the first leaves setup or hold failing on the new estimate.
set block [ord::get_db_block]
proc repair_round {round setup_margin hold_margin} {
  global block slvt_cells dont_use_cells out_dir corners
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  # 20% inside the slew limit: the extracted top read up to 25% over it on
  # nets that this estimate had under it (top-signoff-3)
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  unset_dont_use $slvt_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
  set locked 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/reports/8_route_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  foreach corner $corners {
    puts "route: round $round ($locked cells locked), $corner setup\
      [picoseconds [sta::worst_slack_scene [sta::find_scene $corner] max]] ps,\
      hold [picoseconds [sta::worst_slack_scene [sta::find_scene $corner] min]] ps,\
      tap arrivals [lmap t [tap_arrivals $corner] {picoseconds $t}] ps"
  }
}
# Setup is repaired 35 ps inside the period because extraction of the routed
# top read the egress arbiter's paths 30 ps below this estimate (top-route-8),
# and the Vt stage then had 73 swaps to make.
repair_round 1 35 5
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_round 2 40 5
}

# port buffers
# The repairs above may take a port's buffer off, so the buffers are put on
# after them, with every other cell locked while the new ones are legalized
# (the ECO of top-eco-2 had to add nine on the routed top).
source scripts/top_back_ports.tcl
set ports [unbuffered_ports $block]
puts "route: [llength $ports] ports without a buffer: [lmap bterm $ports {$bterm getName}]"
if {[llength $ports] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach bterm $ports {
    buffer_port $block $bterm
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set left [unbuffered_ports $block]
  if {[llength $left] > 0} {
    error "route: ports still without a buffer: [lmap bterm $left {$bterm getName}]"
  }
}
# The held lines lie over cells, which the placement check reads as blocked
# layers, so the clock nets get their guides back first.
clock_route_release
check_placement -verbose
write_stage_report 8_route_global

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing. It
# stays so that jumpers are added if the rules appear.
repair_antennas -iterations 3 -jumper_only

write_db $out_dir/8_groute.odb
