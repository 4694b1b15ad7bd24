set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
sta::set_thread_count $::env(HANDOFF_THREADS)
suppress_msg 1212

# timing views of the corner
# The top's Vt stage leaves RVT cells in its netlist. The tile's only RVT
# cells are taps and fill, which have no arcs.
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]] 0]
  }
}
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
