source [file join [file dirname [info script]] tile_setup.tcl]

read_verilog $netlist
link_design cgra_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# netlist area
set cell_area 0.0
set macro_area 0.0
set flops 0
set ram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr ram_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQNx1_* [$master getName]]} {
      incr flops
    }
  }
}

# outline
# Scan flops, hold buffers (five on each SRAM input) and growth are counted
# before the 48% target is applied. The first placed tile met timing with no
# growth over the scan netlist, so 2% is kept for the clock tree and for hold
# and routing repair.
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set hold_area [expr {$ram_inputs * 5 * [master_area BUFx2_ASAP7_75t_L]}]
set logic_area [expr {($cell_area + $scan_area) * 1.02 + $hold_area}]
set tap_distance 25.0
set margin 1.08
set core_area [expr {($logic_area + $macro_area) / 0.48}]

# taps: a checkerboard at tap_distance, plus end caps on every row piece
for {set pass 0} {$pass < 2} {incr pass} {
  set core_width [expr {sqrt($core_area / 1.2)}]
  set rows [expr {int(1.2 * $core_width / 0.27)}]
  set tap_area [expr {$rows * ($core_width / (2 * $tap_distance) + 4) * [master_area TAPCELL_ASAP7_75t_R]}]
  set core_area [expr {($logic_area + $tap_area + $macro_area) / 0.48}]
}
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
set die_height [expr {ceil((1.2 * $core_width + 2 * $margin) / 0.54) * 0.54}]
puts [format "outline: cells %.0f, scan %.0f, hold %.0f (%d ram inputs), taps %.0f, macros %.0f um2" \
  $cell_area $scan_area $hold_area $ram_inputs $tap_area $macro_area]
puts [format "outline: core %.0f um2 at 48%%, die %.3f x %.3f um" $core_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# macros
# fakeram pins sit on the left edge on M4. Every macro origin is a multiple of
# 0.048 um in y, so the pins fall on M4 tracks.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo_x 1.296
set halo_y 1.08
set port_band 14.0

proc on_track {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}

set banks {}
set contexts {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend banks $inst }
    fakeram7_64x256 { lappend contexts $inst }
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4 || [llength $contexts] != 1} {
  error "expected four fakeram7_256x32 and one fakeram7_64x256, found [llength $banks] and [llength $contexts]"
}

# banks 0 and 1 stand on the left edge and 2 and 3 on the right, pins inward
# The lowest pin of a bank lies 0.048 um above its edge, so a bank stacked right on
# another left two M4 spacing markers that no router pass cleared. A gap of one halo
# (1.08 um) put the upper bank's pins between M4 tracks and the router found no path
# to them. The gap is therefore 2.16 um, whole M4 tracks (0.048 um) and whole rows.
set bank_bottom [expr {ceil(($core_bottom + $port_band) / 0.048) * 0.048}]
set bank_gap 2.16
foreach inst $banks index {0 1 2 3} {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$bank_bottom + ($index % 2) * ($height + $bank_gap)}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0 -exact
  }
}

# The context SRAM stands on the top edge with its pin edge near the centre
# line. The gap to the right bank column is held above 14 um plus both halos,
# so the rows there still receive taps.
set context [lindex $contexts 0]
set master [$context getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set x_limit [expr {$core_right - $bank_width - 2 * $halo_x - 14.5 - $width}]
set x [expr {min(($core_left + $core_right) / 2.0, $x_limit)}]
set x [expr {floor($x / 0.054) * 0.054}]
set y [on_track [expr {$core_top - $height}]]
place_macro -macro_name [$context getName] -location [list $x $y] -orientation R0 -exact

foreach inst [concat $banks $contexts] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# rows, halos and taps
# Row pieces under 14 um are dropped because the tap rule cannot be met there.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# signal pins
# Every pin is on M5 along the bottom edge, in the order samples, egress, AGC,
# host access, control and scan, four tracks apart. Tracks that carry an M5
# strap pair are skipped, so no pin lands under the grid.
set groups [list \
  {smp_valid smp_slot smp_data* smp_pop} \
  {out_valid out_data*} \
  {agc_valid agc_data*} \
  {cfg_valid cfg_write cfg_target* cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*} \
  {start stop busy err clk rst_n} \
  {scan_en scan_in* scan_out*}]

proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return 0
  }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

set ordered {}
set placed {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
        lappend matches $name
        lappend placed $name
      }
    }
    if {[llength $matches] == 0} {
      error "pin pattern $pattern matches no port"
    }
    lappend members {*}[lsort -command bit_order $matches]
  }
  lappend ordered $members
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $placed]}] ports belong to no pin group"
}

set pin_step [expr {4 * 0.048}]
set pin_length 0.24

proc under_strap {x} {
  set pair [expr {2 * $::strap_m5_width + $::strap_m5_spacing}]
  set phase [expr {fmod($x - $::core_left - $::strap_m5_offset, $::strap_m5_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_m5_pitch}]
  }
  expr {$phase > $::strap_m5_pitch - 0.25 || $phase < $pair + 0.25}
}

set slots {}
set x [expr {0.012 + ceil(($core_left + 2.0) / 0.048) * 0.048}]
while {$x < $die_width - $core_left - 2.0} {
  if {![under_strap $x]} {
    lappend slots $x
  }
  set x [expr {$x + $pin_step}]
}
set group_gap 4
set needed [expr {[llength $placed] + $group_gap * ([llength $ordered] - 1)}]
if {$needed > [llength $slots]} {
  error "$needed pin slots needed on the bottom edge, [llength $slots] available"
}
set slot [expr {([llength $slots] - $needed) / 2}]
foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer M5 -location [list [lindex $slots $slot] [expr {$pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length] -placed_status
    incr slot
  }
  incr slot $group_gap
}

[$block findBTerm clk] setSigType CLOCK

report_design_area
write_db $out_dir/2_floorplan.odb
# An early outline-and-pins view for a look at the floorplan. It has no
# supply pins, so the top never reads it.
write_abstract_lef -bloat_occupied_layers $out_dir/2_floorplan.lef
