source [file join [file dirname [info script]] tile_setup.tcl]

set ::clock_tree_built 1
load_checkpoint $out_dir/8_eco.odb
set block [ord::get_db_block]

# fill
# The placer fills each gap with cells of its neighbours' implant, so the
# taps (R) and the SLVT cells need fill of their own flavor.
set fillers {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every site of every row must be covered, or the wells break at the gap.
set dbu [$block getDbUnitsPerMicron]
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr covered [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows [expr {[$box dx] * [$box dy]}]
}
puts [format "finish: %.1f um2 of rows, %.1f um2 of cells" \
  [expr {$rows / double($dbu * $dbu)}] [expr {$covered / double($dbu * $dbu)}]]
if {$covered < $rows} {
  error "finish: [expr {($rows - $covered) / double($dbu * $dbu)}] um2 of rows left empty"
}

# final views
write_db $out_dir/9_final.odb
write_def $out_dir/9_final.def
write_verilog -remove_cells [get_lib_cells -quiet $fillers] $out_dir/9_final.v

# gds
exec klayout -zz -r scripts/tile_back_stream.py \
  -rd def_file=$out_dir/9_final.def -rd gds_file=$out_dir/9_final.gds \
  -rd platform=$platform -rd top=cgra_tile >@ stdout 2>@ stderr

# layout picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/tile_final.png

# timing from extraction
# Extraction drops the router's patches from the database in memory, so it
# runs only after every file above is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/9_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/9_final.spef
}
source scripts/tile_back_report.tcl
write_stage_report 9_final
