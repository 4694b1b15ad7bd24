source [file join [file dirname [info script]] tile_setup.tcl]

load_checkpoint $out_dir/5_place.odb
set_tile_rc
estimate_parasitics -placement

set corner [lindex $corners 0]
file mkdir $out_dir/abstract
write_timing_model -scene $corner -library_name cgra_tile_$corner -cell_name cgra_tile \
  $out_dir/abstract/cgra_tile_early_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/cgra_tile_early.lef
}
