source [file join [file dirname [info script]] tile_setup.tcl]
source scripts/tile_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/7_cts.odb
set block [ord::get_db_block]
set_tile_rc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
file mkdir $out_dir/reports

# routing layers
# M1 holds the rails and M6 is the top layer of the tile. The step loop's
# crossbar crowds M2 and M3 in the centre, so those two give up more of
# their tracks in the estimate than the layers above.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2

# global route
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $out_dir/reports/8_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair at global route
# The clock was estimated on M5 for the tree, and the routed estimate moves
# its latencies by up to 40 ps, so hold and setup are repaired again here.
# A round of hold buffers and legalization can undo a few ps of setup, so
# the round repeats while either check still fails. Slew and capacitance are
# repaired 10% inside their limits, because extraction read shift_result[19]
# 2.3% over the slew limit where the global route's estimate had it under
# (tile-final-3), and the ECO would otherwise route for that one driver.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 62
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10 -max_utilization 62
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/reports/8_route_congestion_$round.rpt
  estimate_parasitics -global_routing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "route: repair round %d, setup %.1f ps, hold %.1f ps" $round [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
}
write_stage_report 8_route_global

# antennas
# ASAP7 has no antenna rules and no diode cell, so this finds nothing. It
# stays so that jumpers are added if the technology LEF gains the rules.
repair_antennas -iterations 3 -jumper_only

# detailed route
file delete -force $out_dir/reports/8_route_drc.rpt
detailed_route -output_drc $out_dir/reports/8_route_drc.rpt -verbose 1

# checks
# The router prints the wire length by layer (DRT-0198). The database is kept
# whatever the router left, and the ECO stage (flow/tile_eco.tcl) repairs
# markers and timing on it and fails if any marker is left.
check_antennas -report_file $out_dir/reports/8_route_antenna.rpt
set markers 0
if {[file exists $out_dir/reports/8_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $out_dir/reports/8_route_drc.rpt]]
}
puts "route: $markers markers left by the router"
write_db $out_dir/8_route.odb
