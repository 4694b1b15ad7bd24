# ECO on the routed top.
# Reads the routed database with the parasitics extracted from it, reports its
# timing and routes again where the route stage left markers. The stage fails
# if any marker is left. Timing is not repaired here: an edit on the routed
# tile made its whole database route again (tile-eco-1 and 2), which at the top
# takes longer than the route stage itself, so the routed top's setup, hold and
# slew misses stay listed with their figures.
source scripts/top_back_setup.tcl
source scripts/top_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/8_route.odb
set block [ord::get_db_block]
file mkdir $out_dir/reports
foreach corner $corners {
  read_spef -corner $corner $out_dir/8_route.spef
}

# figures of the routed top
write_stage_report 8_route_extracted
set markers 0
if {[file exists $out_dir/reports/8_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $out_dir/reports/8_route_drc.rpt]]
}
puts [format "eco: routed top, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d markers" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $markers]

# markers
if {$markers > 0} {
  set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
  file delete -force $out_dir/reports/8_eco_drc.rpt
  detailed_route -output_drc $out_dir/reports/8_eco_drc.rpt -droute_end_iter 30 -verbose 1
  set markers 0
  if {[file exists $out_dir/reports/8_eco_drc.rpt]} {
    set markers [regexp -all -line {^violation type} [exec cat $out_dir/reports/8_eco_drc.rpt]]
  }
  check_antennas -report_file $out_dir/reports/8_eco_antenna.rpt
}
puts "eco: $markers markers left"
if {$markers > 0} {
  write_db $out_dir/8_eco_markers.odb
  error "eco: $markers markers left by the router, see $out_dir/reports/8_eco_drc.rpt"
}
write_db $out_dir/8_eco.odb
