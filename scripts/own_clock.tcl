set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(OWN_DATABASE)
set corner $::env(OWN_CORNER)
set misses 0

proc miss {text} {
  incr ::misses
  puts "own-clock: MISS $text"
}

if {![file exists $database]} {
  miss "$database does not exist"
  exit 1
}

# timing views of this corner only
set process [dict get {slow SS typical TT fast FF} $corner]
foreach flavor {LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach ram {fakeram7_256x32 fakeram7_64x256} {
  read_liberty $::env(OWN_RAM_LIB_DIR)/$ram.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set outline [format "outline %.3f x %.3f um, 1:%.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]
if {abs($aspect - 1.2) > 0.02} {
  miss "$outline, not 1:1.2"
} else {
  puts "own-clock: $outline"
}

# utilization of cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  miss [format "utilization %.1f%% on an unrouted database, the 48%% target holds for the routed tile" $utilization]
} elseif {abs($utilization - 48.0) > 2.0} {
  miss [format "utilization %.1f%% routed, not 48 +/- 2%%" $utilization]
} else {
  puts [format "own-clock: utilization %.1f%% routed" $utilization]
}

# every signal pin on the spine edge
set pins 0
set astray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set on_edge 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend astray [$bterm getName]
  }
}
if {[llength $astray]} {
  miss "[llength $astray] of $pins signal pins are off the south (spine) edge: [lrange $astray 0 9]"
} else {
  puts "own-clock: all $pins signal pins on the south (spine) edge"
}

# parasitics
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# insertion delay and skew at the register clock pins
set sinks [all_registers -clock_pins]
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    miss "$corner: no clock arrival at [get_full_name $pin]"
    continue
  }
  lappend arrivals $arrival
}
if {[llength $arrivals] == 0} {
  miss "$corner: no register clock pin has an arrival"
} else {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts [format "own-clock: %s insertion %.1f ps mean, %.1f to %.1f ps, skew %.1f ps over %d sinks, parasitics %s" \
    $corner $mean $low $high [expr {$high - $low}] [llength $arrivals] $parasitics]
}
report_clock_skew > $::env(OWN_REPORT)
exit [expr {$misses > 0}]
