set platform $::env(PLATFORM_DIR)
set out $::env(TOP_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $out/3_pdn.odb

# slow corner, LVT with SLVT for repair
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $::env(TILE_LIB)
read_sdc $::env(TOP_SDC)

# The functional SDC holds scan_en at 0, which hides its fanout from repair_design.
# The flow frees it so that the enable gets a buffer tree.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}

# SLVT only where setup repair asks for it
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# port registers
# Every DFE and egress port has its register at the spine's end, in a fence as wide as
# TOP_PORT_REGION. The register is found through any buffers or inverters that
# synthesis left on the port's net.
proc port_registers {net depth} {
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend registers $inst
        } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                    lappend registers {*}[port_registers [$other getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

proc driver_register {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return [list $inst]
        }
        if {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    return [driver_register [$other getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return {}
}

set spine_low [expr {[$die yMax]}]
set spine_high [$die yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spine_low [expr {min($spine_low, [$box yMin])}]
    set spine_high [expr {max($spine_high, [$box yMax])}]
}
set width [expr {round($::env(TOP_PORT_REGION) * $dbu)}]
foreach {name prefix x1 x2} [list \
    dfe dfe_ [$die xMin] [expr {[$die xMin] + $width}] \
    egress egr_ [expr {[$die xMax] - $width}] [$die xMax]] {
    set members {}
    foreach bterm [$block getBTerms] {
        if {![string match $prefix* [$bterm getName]] || [$bterm getName] eq "egr_ready"} continue
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set found [port_registers $net 3]
        } else {
            set found [driver_register $net 3]
        }
        if {$found eq {}} {
            error "top place: no register found for port [$bterm getName]"
        }
        lappend members {*}$found
    }
    set region [odb::dbRegion_create $block ${name}_ports]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $spine_low $x2 $spine_high
    set group [odb::dbGroup_create $region ${name}_ports]
    foreach inst [lsort -unique $members] {
        $group addInst $inst
    }
    puts "top place: [llength [lsort -unique $members]] registers in the $name port region"
}

# global placement
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# cells left outside the die
# The placer keeps the buffers of its own timing repair, and on some pin plans
# it left thousands of them at the die's origin (top-place-6). Made virtual,
# its repair diverged instead (top-place-7). Each such cell is moved to the
# centre of the cells it connects, held to the spine rows, and legalized below.
set stray {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < [$die xMin] || $y < [$die yMin]} {
        lappend stray $inst
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $stray {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [lsearch -exact $stray $neighbour] >= 0 && $pass == 0} continue
                lassign [$neighbour getLocation] nx ny
                if {$nx >= [$die xMin] && $ny >= [$die yMin]} {
                    lappend xs $nx
                    lappend ys $ny
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set y [expr {min(max($y, $spine_low), $spine_high - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
        }
    }
}
puts "top place: [llength $stray] cells moved from outside the die"
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair, again after legalization
# Buffers that repair puts on the north pins' nets land over the tiles and are
# legalized back into the spine, so timing is repaired a second time.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# legalize
# The port fences are dropped once the registers are legal, because check_placement
# fails on a fence whose rows do not start at the core's origin.
detailed_placement
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
# OpenROAD's optimize_mirroring visits equal nets in memory order; see the script.
source scripts/ordered_mirroring.tcl
ordered_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report $out/5_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set summary [format "top place: wns %.1f ps, tns %.1f ps, %d cells, %.1f%% SLVT" \
    [worst_slack -max] [total_negative_slack -max] $cells [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary
set file [open $report a]
puts $file $summary
close $file

write_db $out/5_place.odb
