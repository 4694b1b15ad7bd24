source scripts/top_back_setup.tcl
source scripts/top_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/7_cts.odb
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
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.1
set_global_routing_layer_adjustment M8 1.0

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

# repair at global route
# Routed wires replace the placement estimate, so setup and hold are repaired
# again, in one round because each takes minutes on the egress arbiter.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
unset_dont_use $slvt_cells
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/8_route_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
write_stage_report 8_route_global

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing. It
# stays so that jumpers are added if the rules appear.
repair_antennas -iterations 3 -jumper_only

# detailed route
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
detailed_route -output_drc $out_dir/reports/8_route_drc.rpt -droute_end_iter 30 -verbose 1
check_antennas -report_file $out_dir/reports/8_route_antenna.rpt

set markers 0
if {[file exists $out_dir/reports/8_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $out_dir/reports/8_route_drc.rpt]]
}
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}
set summary [open $out_dir/reports/8_route_summary.rpt w]
puts $summary "router_markers $markers"
puts $summary [format "wire_length_um %.0f" [expr {$wire_length / double($dbu)}]]
close $summary
puts [exec cat $out_dir/reports/8_route_summary.rpt]

# The database is kept whatever the router left; the ECO stage
# (flow/top_eco.tcl) repairs markers and timing and fails if a marker is left.
write_db $out_dir/8_route.odb
