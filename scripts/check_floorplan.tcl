#!/usr/bin/env tclsh
# usage: scripts/check_floorplan.tcl tile|top ODB
# A stage that stitches scan chains sets SCAN_CHAINS to the number it expects.

# openroad takes no script arguments, so the script hands them over in the
# environment and runs itself again inside openroad
if {[info commands ord::get_db_block] eq ""} {
    if {$argc != 2 || [lindex $argv 0] ni {tile top}} {
        puts stderr "usage: scripts/check_floorplan.tcl tile|top ODB"
        exit 2
    }
    set env(CHECK_LEVEL) [lindex $argv 0]
    set env(CHECK_ODB) [lindex $argv 1]
    if {[catch {exec openroad -threads 4 -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            exit [lindex $code 2]
        }
        puts stderr "check_floorplan: $message"
        exit 2
    }
    exit 0
}

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set misses 0

proc miss {text} {
    incr ::misses
    puts "MISS  $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc note {text} {
    puts "note  $text"
}

if {![file readable $odb_file]} {
    miss "database $odb_file cannot be read"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Buffers and inverters are told by their pins, not their names. A cell with one signal
# input and one signal output can be nothing else, so the HB delay cells and CKINVDC inverters count too.
proc is_repeater {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::repeaters($name)]} {
        set inputs 0
        set outputs 0
        set others 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
                default { incr others }
            }
        }
        set ::repeaters($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1 && $others == 0}]
    }
    return $::repeaters($name)
}

proc repeater_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# pins and ports a net reaches through buffers and inverters
proc fanout_ends {net} {
    set ends {}
    set ports {}
    set nets [list $net]
    set depth 0
    set front [list $net]
    set seen [dict create]
    while {$front ne {}} {
        set next {}
        foreach wire $front {
            foreach bterm [$wire getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports $bterm
                }
            }
            foreach iterm [$wire getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![is_repeater $inst]} {
                    lappend ends $iterm
                    continue
                }
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                set output [repeater_net $inst out]
                if {$output ne "NULL"} {
                    lappend next $output
                    lappend nets $output
                }
            }
        }
        if {$next ne {}} {
            incr depth
        }
        set front $next
    }
    return [dict create ends $ends ports $ports nets $nets depth $depth]
}

# pin or port that drives a net through buffers and inverters
proc driver_end {net} {
    set depth 0
    set seen {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port $bterm $depth]
                }
            }
            return [list none "" $depth]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst] || $inst in $seen} {
            return [list pin $driver $depth]
        }
        lappend seen $inst
        set net [repeater_net $inst in]
        if {$net eq "NULL"} {
            return [list none "" $depth]
        }
        incr depth
    }
}

proc end_kind {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[is_flop $inst]} {
        return register
    }
    return logic
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

# targets of the specification
set limits [dict create \
    tile {utilization 48.0 utilization_band 2.0 utilization_growth 3.0 aspect 1.2 aspect_band 0.02 signal_layer M6 chains 4} \
    top {channel 12.0 port_distance 20.0 signal_layer M7 supply_layers {M8 M9} chains 4}]
set limit [dict get $limits $level]

# macro keep-outs and orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$level eq "top" && [llength $macros] != 8} {
    miss "top has [llength $macros] hardened blocks, not 8"
}
if {$level eq "tile" && [llength $macros] == 0} {
    miss "tile has no SRAM macros"
}

# spine band between the rows
if {$level eq "top"} {
    set spine_low [$die yMin]
    set spine_high [$die yMax]
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [centre $box] x y
        if {$y < ([$die yMin] + [$die yMax]) / 2.0} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    }
    note [format "die %.3f x %.3f um, spine %.3f to %.3f um" \
        [um [$die dx]] [um [$die dy]] [um $spine_low] [um $spine_high]]
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set keep_out 1
    if {$halo ne "NULL"} {
        if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) <= 0} {
            set keep_out 0
        }
    } else {
        # a ring of placement blockages serves as well as a halo
        set ring [expr {round(0.5 * $dbu)}]
        foreach {side x1 y1 x2 y2} [list \
            west [expr {[$box xMin] - $ring}] [$box yMin] [$box xMin] [$box yMax] \
            east [$box xMax] [$box yMin] [expr {[$box xMax] + $ring}] [$box yMax] \
            south [$box xMin] [expr {[$box yMin] - $ring}] [$box xMax] [$box yMin] \
            north [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $ring}]] {
            set covered [expr {$x1 <= [$die xMin] || $y1 <= [$die yMin] || $x2 >= [$die xMax] || $y2 >= [$die yMax]}]
            foreach blockage [$block getBlockages] {
                set area [$blockage getBBox]
                if {[$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= $y1 && [$area yMax] >= $y2} {
                    set covered 1
                }
            }
            if {!$covered} {
                set keep_out 0
            }
        }
    }
    if {!$keep_out} {
        miss "$name has no keep-out on every side (halo or placement blockage)"
    }

    # signal pins of the placed macro
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach pin_shape [$mpin getGeometry] {
                set px [expr {([$pin_shape xMin] + [$pin_shape xMax]) / 2.0}]
                set py [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2.0}]
                switch [$inst getOrient] {
                    R0 { set point [list $px $py] }
                    MX { set point [list $px [expr {$height - $py}]] }
                    MY { set point [list [expr {$width - $px}] $py] }
                    R180 { set point [list [expr {$width - $px}] [expr {$height - $py}]] }
                    R90 { set point [list [expr {$height - $py}] $px] }
                    R270 { set point [list $py [expr {$width - $px}]] }
                    MXR90 { set point [list $py $px] }
                    MYR90 { set point [list [expr {$height - $py}] [expr {$width - $px}]] }
                }
                lappend xs [expr {[lindex $point 0] + [$box xMin]}]
                lappend ys [expr {[lindex $point 1] + [$box yMin]}]
            }
        }
    }
    if {$xs eq {}} {
        miss "$name has no signal pins"
        continue
    }
    set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set pin_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set edges [dict create \
        west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
        south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
    set facing [lindex [lsort -stride 2 -index 1 -real $edges] 0]
    lassign [centre $box] macro_x macro_y

    if {$level eq "top"} {
        set wanted [expr {$macro_y > ($spine_low + $spine_high) / 2.0 ? "south" : "north"}]
        set why "toward the spine"
    } else {
        lassign [centre $core] core_x core_y
        set dx [expr {$core_x - $macro_x}]
        set dy [expr {$core_y - $macro_y}]
        set wanted {}
        if {$dx > 0} { lappend wanted east } elseif {$dx < 0} { lappend wanted west }
        if {$dy > 0} { lappend wanted north } elseif {$dy < 0} { lappend wanted south }
        set why "toward the core centre"
    }
    if {$facing ni $wanted} {
        miss "$name ([$inst getOrient]) has its pins on its $facing edge, not $why"
    } else {
        pass "$name ([$inst getOrient]) pins face $facing"
    }
}

# outline and utilization of the tile
if {$level eq "tile"} {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    if {abs($aspect - [dict get $limit aspect]) > [dict get $limit aspect_band]} {
        miss [format "tile outline %.3f x %.3f um is 1:%.3f, not 1:%.2f" [um [$die dx]] [um [$die dy]] $aspect [dict get $limit aspect]]
    } else {
        pass [format "tile outline %.3f x %.3f um, 1:%.3f" [um [$die dx]] [um [$die dy]] $aspect]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]

    # The 48% target holds for the routed tile. Before routing, the clock tree, hold
    # buffers and route repair are still to come, which added 3 points on the first routed tile.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set target [dict get $limit utilization]
    if {!$routed} {
        set target [expr {$target - [dict get $limit utilization_growth]}]
    }
    if {abs($utilization - $target) > [dict get $limit utilization_band]} {
        miss [format "tile utilization %.1f%%, target %.0f +/- %.0f (%s)" $utilization $target [dict get $limit utilization_band] [expr {$routed ? "routed" : "before routing"}]]
    } else {
        pass [format "tile utilization %.1f%% (%s)" $utilization [expr {$routed ? "routed" : "before routing"}]]
    }
}

# pin sides
proc side_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

if {$level eq "tile"} {
    set rules {* south}
} else {
    set rules {
        dfe_* west egr_* east ahb_* north hclk north hresetn north scan_* north
        clk south rst_n south
    }
}
set sides_ok 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set box [pin_box $bterm]
    if {$wanted eq ""} {
        miss "port $name has no side in the floorplan targets"
        set sides_ok 0
        continue
    }
    if {$box eq ""} {
        miss "port $name is not placed"
        set sides_ok 0
        continue
    }
    set side [side_of $box]
    if {$side ne $wanted} {
        miss "port $name is on the $side edge, not $wanted"
        set sides_ok 0
        continue
    }
    if {$level eq "top" && $side in {west east}} {
        lassign [centre $box] x y
        if {$y < $spine_low || $y > $spine_high} {
            miss "port $name is outside the spine's height"
            set sides_ok 0
        }
    }
    if {$level eq "top" && $name in {clk rst_n}} {
        lassign [centre $box] x y
        set inside 0
        set edges {}
        foreach inst $macros {
            set macro [$inst getBBox]
            if {[$macro yMax] <= $spine_low} {
                lappend edges [$macro xMin] [$macro xMax]
            }
        }
        set edges [lsort -integer $edges]
        set middle [expr {[llength $edges] / 2}]
        if {$x < [lindex $edges [expr {$middle - 1}]] || $x > [lindex $edges $middle]} {
            miss "port $name is not in the middle channel"
            set sides_ok 0
        }
    }
}
if {$sides_ok} {
    pass "every port on its edge"
}

# channels, spine and port registers of the top
if {$level eq "top"} {
    foreach row {north south} {
        set boxes {}
        foreach inst $macros {
            set box [$inst getBBox]
            lassign [centre $box] x y
            if {($row eq "north") == ($y > $spine_high)} {
                lappend boxes [list [$box xMin] [$box xMax]]
            }
        }
        set boxes [lsort -integer -index 0 $boxes]
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            set gap [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
            if {$gap > [dict get $limit channel] || $gap < 0} {
                miss [format "%s row channel %d is %.3f um wide, limit %.0f" $row $i $gap [dict get $limit channel]]
            } else {
                pass [format "%s row channel %d is %.3f um" $row $i $gap]
            }
        }
    }

    set outside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
            incr outside
            if {$outside <= 10} {
                miss "cell [$inst getName] lies outside the spine"
            }
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
            miss "row [$row getName] lies outside the spine"
        }
    }
    if {$outside == 0} {
        pass "every top cell and row in the spine"
    }

    set limit_um [dict get $limit port_distance]
    set worst 0.0
    set longest 0
    set checked 0
    set ports 0
    set port_misses $misses
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match dfe_* $name] && ![string match egr_* $name]} continue
        if {$name eq "egr_ready"} {
            note "egr_ready drives the enables of the egress output and skid registers, not a register of its own"
            continue
        }
        incr ports
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            miss "port $name has no net"
            continue
        }
        set registers {}
        if {[$bterm getIoType] eq "INPUT"} {
            set fanout [fanout_ends $net]
            set depth [dict get $fanout depth]
            foreach iterm [dict get $fanout ends] {
                switch [end_kind $iterm] {
                    register { lappend registers [$iterm getInst] }
                    macro { miss "port $name reaches macro pin [pin_name $iterm] through $depth buffers and inverters, not a register" }
                }
            }
            if {$registers eq {}} {
                miss "port $name reaches no register through $depth buffers and inverters"
                continue
            }
        } else {
            lassign [driver_end $net] kind driver depth
            if {$kind eq "pin" && [end_kind $driver] eq "register"} {
                lappend registers [$driver getInst]
            } elseif {$kind eq "pin"} {
                miss "port $name is driven by [end_kind $driver] pin [pin_name $driver] through $depth buffers and inverters, not a register"
                continue
            } elseif {$kind eq "port"} {
                miss "port $name is driven by port [$driver getName] through $depth buffers and inverters"
                continue
            } else {
                miss "port $name has no driver behind its $depth buffers and inverters"
                continue
            }
        }
        set longest [expr {max($longest, $depth)}]
        lassign [centre [pin_box $bterm]] pin_x pin_y
        foreach inst $registers {
            if {![$inst isPlaced]} {
                miss "register [$inst getName] of $name is not placed"
                continue
            }
            lassign [centre [$inst getBBox]] x y
            set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set worst [expr {max($worst, $distance)}]
            incr checked
            if {$distance > $limit_um} {
                miss [format "register %s of %s is %.1f um from its pin, limit %.0f" [$inst getName] $name $distance $limit_um]
            }
        }
    }
    set summary [format "%d DFE and egress ports, %d port registers checked, farthest %.1f um from its pin, up to %d buffers and inverters between" \
        $ports $checked $worst $longest]
    if {$ports == 0} {
        miss "no DFE or egress ports"
    } elseif {$misses == $port_misses} {
        pass $summary
    } else {
        note $summary
    }
}

# routing layers, in the database and in the flow's settings
set signal_limit [dict get $limit signal_layer]
set top_level [layer_level $signal_limit]
set layer_misses 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                miss "port [$bterm getName] is on [$layer getName], above $signal_limit"
                incr layer_misses
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set highest 0
        foreach shape [$wire getShapes] {
            if {![$shape isVia]} {
                set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
            }
        }
        if {$highest > $top_level} {
            miss "net [$net getName] is routed above $signal_limit"
            incr layer_misses
        }
    }
    if {[llength [$net getSWires]] > 0} {
        miss "signal net [$net getName] has special wires"
        incr layer_misses
    }
}
if {$level eq "top"} {
    foreach name [dict get $limit supply_layers] {
        set found 0
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $name} {
                        set found 1
                        break
                    }
                }
            }
        }
        if {!$found} {
            miss "no supply straps on $name"
            incr layer_misses
        }
    }
}

set settings {}
set emptied {}
foreach path [lsort [glob -nocomplain flow/$level.mk flow/${level}_*.tcl]] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {- low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\$?\{?(\w+)-(\w+)} $text] {
        lappend settings $path $high
    }
    foreach {- layer} [regexp -all -inline {set_global_routing_layer_adjustment\s+(\w+)\s+1(?:\.0*)?\s*\n} $text] {
        dict set emptied $path $layer 1
    }
    foreach {- high} [regexp -all -inline {MAX_ROUTING_LAYER\s*\??=\s*(\w+)} $text] {
        lappend settings $path $high
    }
    foreach {- low high} [regexp -all -inline {SIGNAL_LAYERS\s*\??=\s*(\w+)-(\w+)} $text] {
        lappend settings $path $high
    }
}
if {$settings eq {}} {
    miss "no signal layer setting found in the $level flow (set_routing_layers -signal, MAX_ROUTING_LAYER or SIGNAL_LAYERS)"
    incr layer_misses
}
foreach {path high} $settings {
    if {[$tech findLayer $high] eq "NULL"} {
        miss "$path routes signals up to $high, which is not a layer"
        incr layer_misses
    } elseif {[layer_level $high] > $top_level} {
        if {[layer_level $high] == $top_level + 1 && [dict exists $emptied $path $high]} {
            note "$path gives the global router $high with all of its capacity removed"
        } else {
            miss "$path routes signals up to $high, above $signal_limit"
            incr layer_misses
        }
    }
}
if {$layer_misses == 0} {
    pass "signals up to $signal_limit in the database and in [llength [lsort -unique [dict keys $settings]]] flow settings"
}

# scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[is_flop $inst]} {
        incr plain
    }
}
if {$scan == 0} {
    note "scan not inserted yet ($plain plain flops)"
} elseif {$plain > 0} {
    miss "$plain flops are not scan flops ($scan are)"
} else {
    pass "all $scan flops are scan flops"
}

# The chain takes a flop's SI in preference to a port, because the egress registers
# also drive their ports through inverters.
proc chain_length {net visited} {
    upvar $visited seen
    set length 0
    while {1} {
        set fanout [fanout_ends $net]
        set next ""
        foreach iterm [dict get $fanout ends] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && ![info exists seen([$inst getName])]} {
                set next [[$inst findITerm QN] getNet]
                set seen([$inst getName]) 1
                incr length
                break
            }
        }
        if {$next eq ""} {
            set ends [lmap bterm [dict get $fanout ports] {$bterm getName}]
            set scan_ports [lsearch -all -inline -glob $ends scan_out*]
            return [list $length [lindex [concat $scan_ports $ends] 0]]
        }
        if {$next eq "NULL"} {
            return [list $length ""]
        }
        set net $next
    }
}

set chains 0
set lengths {}
for {set k 0} {$k < [dict get $limit chains]} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "no scan_in\[$k\] port"
        continue
    }
    array unset seen
    lassign [chain_length [$bterm getNet] seen] length end
    if {$length > 0 && $end eq "scan_out\[$k\]"} {
        incr chains
        lappend lengths $length
    } elseif {$length > 0} {
        miss "chain $k has $length flops and ends at '$end', not scan_out\[$k\]"
    }
}
set expected [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
if {$chains > 0 || $expected ne ""} {
    if {$chains != [dict get $limit chains]} {
        miss "$chains scan chains stitched, [dict get $limit chains] expected"
    } else {
        pass "[dict get $limit chains] scan chains of $lengths flops"
    }
} else {
    note "scan chains not stitched yet"
}

proc reaches {from to} {
    return [expr {[lsearch -exact [dict get [fanout_ends $from] nets] $to] >= 0}]
}

if {$level eq "top"} {
    set through 0
    for {set j 4} {$j < 36} {incr j} {
        set tile u_tile[expr {($j - 4) / 4}]
        set k [expr {($j - 4) % 4}]
        foreach {port pin} [list scan_in\[$j\] scan_in\[$k\] scan_out\[$j\] scan_out\[$k\]] {
            set bterm [$block findBTerm $port]
            set inst [$block findInst $tile]
            if {$bterm eq "NULL" || $inst eq "NULL"} {
                miss "no $port or $tile"
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$bterm getNet] eq "NULL"} {
                set reached 0
            } elseif {[string match scan_in* $port]} {
                set reached [reaches [$bterm getNet] [$iterm getNet]]
            } else {
                set reached [reaches [$iterm getNet] [$bterm getNet]]
            }
            if {$reached} {
                incr through
            } else {
                miss "$port does not reach $tile/$pin"
            }
        }
    }
    if {$through == 64} {
        pass "tile chains reach scan_in\[4\] to scan_in\[35\] and scan_out\[4\] to scan_out\[35\]"
    }
}

if {$misses > 0} {
    puts "check_floorplan: $level $odb_file: $misses misses"
    exit 1
}
puts "check_floorplan: $level $odb_file: every target met"
exit 0
