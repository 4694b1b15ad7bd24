source [file join [file dirname [info script]] tile_setup.tcl]

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# The M6 straps are the supply pins of the tile, reached from M7 above. M2
# rails over the M1 rails halve the rail resistance and give the rail vias an
# M2 end cap, without which they sit too close to the cells' own V1 cuts
# (V1.S.3, 38 markers in 36 windows of tile-final-2).
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
# A bank draws 2 mW over 8.4 um of width, so the M4 rails of every SRAM are
# crossed by M5 straps at 2.16 um. The core M6 straps run over them.
set ram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $ram_masters [$master getName]] < 0} {
    lappend ram_masters [$master getName]
  }
}
define_pdn_grid -name ram -macro -cells $ram_masters -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch 2.16 -offset 0.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb
