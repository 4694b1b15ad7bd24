# Fails when a pin of the top's database SLEW_ODB is over its slew limit on the
# parasitics SLEW_SPEF.
source scripts/top_back_setup.tcl

set ::clock_tree_built 1
load_checkpoint $::env(SLEW_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(SLEW_SPEF)
}
set count [sta::max_slew_violation_count]
report_check_types -max_slew -violators
puts "slew check: $count pins over the limit in [file tail $::env(SLEW_ODB)]"
if {$count > 0} {
  error "slew check: $count pins over the limit"
}
