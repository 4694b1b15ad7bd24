source scripts/top_back_setup.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/8_slew.odb
set block [ord::get_db_block]

# taps
# The tiles' rows are tapped with TAPCELL_ASAP7_75t_R, and the top's were
# tapped with the L flavor of the same cell, which differs in its threshold
# implant only. The sign-off's well check takes as taps only cells of masters
# that the top places, so it found the tiles' 1,768 n-wells without a tap
# (a trial on the route stage's database of top-route-7). The top's taps are
# swapped for the R flavor, as in the tiles; nothing is moved or rerouted.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set tap_r [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    $inst swapMaster $tap_r
    incr swapped
  }
}
puts "finish: $swapped taps swapped for TAPCELL_ASAP7_75t_R"
set dbu [$block getDbUnitsPerMicron]

# fill
# Only the spine has rows. The placer fills each gap with cells of its
# neighbours' implant, so the SLVT cells and the R taps get fill of their own
# flavor.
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

write_db $out_dir/9_final.odb
write_def $out_dir/9_final.def
write_verilog $out_dir/9_final.v

# gds
# The tile's own GDS replaces its abstract once the tile has been streamed.
set tile_gds $::env(TOP_TILE_GDS)
exec klayout -zz -r scripts/top_back_stream.py \
  -rd def_file=$out_dir/9_final.def -rd gds_file=$out_dir/9_final.gds \
  -rd platform=$platform -rd tile_lef=$::env(TOP_TILE_LEF) -rd tile_gds=$tile_gds \
  -rd top=cgra_top >@ stdout 2>@ stderr
