set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# technology, cells and the tile abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)

read_verilog $::env(TOP_NETLIST)
link_design cgra_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tile instances
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cgra_tile"} {
        dict set tiles [$inst getName] $inst
    }
}
set names [lsort -dictionary [dict keys $tiles]]
if {$names ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
    error "top floorplan: expected u_tile0 to u_tile7, found: $names"
}
set master [[dict get $tiles u_tile0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]

# die from the tile outline
# The column pitch is a whole number of 0.432 um, the common multiple of the M3 and M5
# track pitches and the site width, so that every copy of the tile has its pins on the
# top's tracks. The channel is what is left of the 12 um allowance, and the die is
# rounded up to whole sites and rows.
set grid 0.432
set channel_limit $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)
set halo $::env(TOP_HALO)
set column_pitch [expr {floor(($tile_width + $channel_limit) / $grid + 1e-6) * $grid}]
set channel [expr {$column_pitch - $tile_width}]
set die_width [expr {ceil((3 * $column_pitch + $tile_width) / $grid - 1e-6) * $grid}]
set die_height [expr {ceil((2 * $tile_height + $spine) / 0.27 - 1e-6) * 0.27}]
set spine_low $tile_height
set spine_high [expr {$die_height - $tile_height}]
set spine [expr {$spine_high - $spine_low}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# tiles
# The north row keeps R0 and the south row is mirrored (MX), so both rows have
# their pin edge on the spine.
foreach name $names {
    set index [string range $name 6 end]
    set column [expr {$index % 4}]
    set x [expr {$column * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $spine_high] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
    }
    set inst [dict get $tiles $name]
    $inst setPlacementStatus FIRM
    set h [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $h $h $h $h
}

# rows in the spine only
set row_low [expr {round(($spine_low + $halo) * $dbu)}]
set row_high [expr {round(($spine_high - $halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# pin slots on M7 between the power straps
# The north and south pins stand between the M7 straps that the grid stage draws from
# the same pitch, width and offset.
proc m7_slots {low high} {
    set pitch $::env(TOP_M7_PITCH)
    set width $::env(TOP_M7_WIDTH)
    set offset $::env(TOP_M7_OFFSET)
    set margin 0.4
    set slots {}
    for {set x [expr {0.016 + ceil(($low - 0.016) / 0.256) * 0.256}]} {$x <= $high} {set x [expr {$x + 0.256}]} {
        set phase [expr {fmod($x - $offset + 10 * $pitch, $pitch / 2.0)}]
        if {$phase > $width + $margin && $phase < $pitch / 2.0 - $margin} {
            lappend slots $x
        }
    }
    return $slots
}

proc nearest {slots centre count} {
    set ranked [lsort -real -command [list apply {{c a b} {
        expr {abs($a - $c) < abs($b - $c) ? -1 : abs($a - $c) > abs($b - $c) ? 1 : 0}
    }} $centre] $slots]
    return [lsort -real [lrange $ranked 0 [expr {$count - 1}]]]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# west and east edges, on M4 in the spine
set edge_pitch [expr {9 * 0.048}]
foreach {side patterns} {
    west {dfe_in_valid dfe_in_tag* dfe_in_data* dfe_agc_valid dfe_agc_tag* dfe_agc_data*}
    east {egr_ready egr_valid egr_tag* egr_data*}
} {
    set ports [port_names $patterns]
    set y [expr {($spine_low + $spine_high - ([llength $ports] - 1) * $edge_pitch) / 2.0}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    set x [expr {$side eq "west" ? 0 : $die_width}]
    foreach port $ports {
        place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.6 0.024} -force_to_die_boundary
        set y [expr {$y + $edge_pitch}]
    }
}

# north edge, on M7 over the north row
# The pins are spread evenly over the whole edge. Each tile's scan ports are
# ordered by the column of the tile, so that they stand near it, and the host
# interface and the top's own scan ports fill the middle. Packed at the
# centre, 150 nets had to leave the edge within 70 um, where the global router
# keeps a third of the M7 tracks over the tiles, and it overflowed there
# (top-route-2).
set wanted {}
for {set column 0} {$column < 4} {incr column} {
    set target [expr {$column * $column_pitch + $tile_width - 8.0}]
    foreach tile [list $column [expr {$column + 4}]] {
        set first [expr {4 * $tile + 4}]
        for {set bit $first} {$bit < $first + 4} {incr bit} {
            lappend wanted [list $target "scan_in\[$bit\]"] [list $target "scan_out\[$bit\]"]
        }
    }
}
set host [concat [port_names {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] \
    [port_names {hclk hresetn ahb_* scan_en}] [port_names {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]]
set index 0
foreach port $host {
    lappend wanted [list [expr {$die_width / 2.0 - 120.0 + 240.0 * ($index + 0.5) / [llength $host]}] $port]
    incr index
}
set north [lmap entry [lsort -real -index 0 $wanted] {lindex $entry 1}]
set all_slots [m7_slots 2 [expr {$die_width - 2}]]
if {[llength $all_slots] < [llength $north]} {
    error "top floorplan: [llength $all_slots] M7 slots for [llength $north] north pins"
}
set stride [expr {double([llength $all_slots]) / [llength $north]}]
set index 0
foreach port $north {
    set x [lindex $all_slots [expr {int(($index + 0.5) * $stride)}]]
    place_pin -pin_name $port -layer M7 -location [list $x $die_height] -pin_size {0.032 0.6} -force_to_die_boundary
    incr index
}

# south edge, clock and reset in the middle channel
set channel_low [expr {$column_pitch + $tile_width}]
set channel_high [expr {2 * $column_pitch}]
set south [port_names {clk rst_n}]
set slots [nearest [m7_slots $channel_low $channel_high] [expr {($channel_low + $channel_high) / 2.0}] 2]
foreach port $south x $slots {
    place_pin -pin_name $port -layer M7 -location [list $x 0] -pin_size {0.032 0.6} -force_to_die_boundary
}

puts [format "top floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $tile_width $tile_height $channel $spine]
puts "top floorplan: [llength [$block getRows]] rows"

write_db $::env(TOP_DIR)/2_floorplan.odb
