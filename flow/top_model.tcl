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

# model
# write_timing_model takes the outputs unloaded, and must run before any other
# timing: once the timer has reduced a net's parasitics, a new set_load does not
# reach them until the parasitics are read again.
set raw $view_dir/cgra_top_$corner.model.lib
write_timing_model -library_name cgra_top_$corner -cell_name cgra_top $raw

# clock-to-output tables
# The model writer gives each output the arrival at its own net's capacitance
# (the pin's capacitance in the model) and moves it along the load axis by the
# driver cell's lumped delay table. A load at the end of a long port wire waits
# on that wire's resistance as well, which the driver table leaves out: the
# host-edge outputs run about 130 um from the spine's rows to the north edge,
# and ahb_hrdata[9] read 5.2 to 7.5 ps below sta at 5 fF (hand-off, rebuild-2).
# Every table point at or above the pin's capacitance is therefore timed here
# on the extracted net with that much more load on the port, without derates as
# the writer does. Points below it, which no load can reach, lie on the line
# through the first two timed points.
source scripts/top_model_outputs.tcl
set mended [top_model_outputs::mend $raw $view_dir/cgra_top_$corner.lib $view_dir/cgra_top_slow.spef]
file delete $raw
puts "model: $mended clock-to-output groups timed on the extracted nets"

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cgra_top.lef
}
