set platform $::env(PLATFORM_DIR)
set out_dir $::env(TOP_DIR)
set sdc_file $::env(TOP_SDC)
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# timing views
# The tile is read from its own view of each corner. Until the tile's back end
# has written them, TOP_TILE_VIEW_DIR points at stand-in views.
# RVT is read so that the Vt stage's hold swaps are timed in every later
# stage; repair never picks it.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach flavor {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $::env(TOP_TILE_VIEW_DIR)/cgra_tile_$corner.lib
}

set dont_use_cells $::env(DONT_USE_CELLS)
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]

proc load_checkpoint {odb} {
  read_db $odb
  read_sdc $::sdc_file
  # scan_en is freed so that the shift paths and the enable's own tree are repaired too
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  foreach pattern [concat $::dont_use_cells *_ASAP7_75t_R] {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# hold margin of the flow
# The loader's cfg_wdata registers, clocked 80 ps after the context slices that
# feed them through another column's tree, went from +5.1 ps of hold at global
# route to -9.3 ps at FF once extracted (top-route-7, top-signoff-3), so they get
# 15 ps of hold uncertainty on top of the constraints' 8. The tiles' arcs are
# timed as their views give them: the views now carry the earliest path of each
# output and derated checks (runs/tile-views.rst), where the flow used to time
# the arcs at 0.80 of their early delay. The constraints themselves are
# unchanged: sign-off times without this margin.
proc set_flow_hold_margins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    # the database escapes the brackets of a name, and the timer does not
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {u_loader/cfg_wdata\[*} $name] && [$inst findITerm CLK] ne "NULL"} {
      set pin [sta::find_pin $name/CLK]
      if {$pin eq "NULL" || $pin eq ""} {
        error "hold margins: no pin $name/CLK in the timer"
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "hold margins: no cfg_wdata registers found"
  }
  set_clock_uncertainty -hold 23 $pins
  puts "hold margins: 23 ps hold uncertainty at [llength $pins] cfg_wdata registers"
}
