source scripts/top_back_setup.tcl
source scripts/top_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/8_groute.odb
file mkdir $out_dir/reports

# detailed route
# In single steps (scripts/top_back_droute.tcl): the router's two first passes,
# then repair passes at the markers until none is left or TOP_ROUTE_STEPS
# have run. The database is written in every case; the ECO stage routes on from it
# and fails if a marker is left.
source scripts/top_back_droute.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
file delete -force $out_dir/reports/8_route_drc.rpt
set left [route_in_steps full $out_dir/reports/8_route_drc.rpt $::env(TOP_ROUTE_STEPS)]
write_db $out_dir/8_route.odb
check_antennas -report_file $out_dir/reports/8_route_antenna.rpt

# summary
# An error here would make the stage fail and its database be deleted, so the
# router's own count is written, with the count of its report beside it; the
# ECO stage reads the report and fails on any marker.
set listed none
if {[file exists $out_dir/reports/8_route_drc.rpt]} {
  set listed [regexp -all -line {^violation type} [exec cat $out_dir/reports/8_route_drc.rpt]]
}
set summary [open $out_dir/reports/8_route_summary.rpt w]
puts $summary "router_markers $left"
puts $summary "report_markers $listed"
close $summary
puts [exec cat $out_dir/reports/8_route_summary.rpt]
