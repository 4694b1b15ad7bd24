set platform $::env(PLATFORM_DIR)
set out_dir $::env(TOP_DIR)
set view_dir $out_dir/views
set corner $::env(TOP_VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# timing views
# One corner a session, so the model gets this corner's delays and not the
# slowest ones loaded.
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]] 0]
  }
}
read_liberty $::env(TOP_TILE_VIEW_DIR)/cgra_tile_$corner.lib

read_db $out_dir/9_final.odb
set ::clock_tree_built 1
read_sdc $view_dir/cgra_top.sdc
read_spef $view_dir/cgra_top_slow.spef

# model and abstract
write_timing_model -library_name cgra_top_$corner -cell_name cgra_top $view_dir/cgra_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cgra_top.lef
}
