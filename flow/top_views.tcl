source scripts/top_back_setup.tcl
source scripts/top_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/9_final.odb
set view_dir $out_dir/views
file mkdir $view_dir

# netlist without fill
set fill {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavor
  }
}
write_verilog -remove_cells $fill $view_dir/cgra_top.v

# parasitics
# The kit has one extraction rule set, so both corners carry the same
# parasitics and differ in their cell views only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $view_dir/cgra_top_$corner.spef
  read_spef -corner $corner $view_dir/cgra_top_$corner.spef
}

# timing from extraction
write_stage_report 9_final
