# ECO on the routed tile.
# Reads the routed database with the parasitics extracted from it, repairs
# setup and hold where either fails at a corner, destroys the wires of every
# net whose pins were added, removed, moved or resized, and routes those nets
# again. Markers left by the router of the route stage are repaired by the
# same detailed route. The stage fails if any marker is left.
source [file join [file dirname [info script]] tile_setup.tcl]
source scripts/tile_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/8_route.odb
set block [ord::get_db_block]
# wires that repair adds are estimated; the routed ones come from the SPEF
set_tile_rc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
file mkdir $out_dir/reports
foreach corner $corners {
  read_spef -corner $corner $out_dir/8_route.spef
}

# figures before the ECO
write_stage_report 8_route_extracted
set markers 0
if {[file exists $out_dir/reports/8_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $out_dir/reports/8_route_drc.rpt]]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: routed tile, setup %.1f ps, hold %.1f ps, %d markers" \
  [expr {1e12 * $setup}] [expr {1e12 * $hold}] $markers]
puts "eco: $slews slew and $loads capacitance violations"

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# pins of every signal net, by instance, pin, master and place
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# drivers of the pins over their slew limit
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $drivers]
}

set edited 0
if {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0} {
  set before [net_signatures $block]
  global_route -start_incremental
  if {$slews > 0 || $loads > 0} {
    repair_design -slew_margin 5 -cap_margin 5
    # repair_design leaves a slew a few ps over its limit where the driver is
    # small, so such a driver is taken one drive strength up
    foreach name [slew_drivers] {
      set cell [get_cells $name]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^(.*x)(\d+)(f?_ASAP7_75t_\w+)$} $master -> head size tail]} {
        foreach bigger [list [expr {$size + 1}] [expr {$size * 2}]] {
          set candidate [get_lib_cells -quiet */$head$bigger$tail]
          if {[llength $candidate]} {
            set candidate [lindex $candidate 0]
            replace_cell $cell $candidate
            puts "eco: $name from $master to [get_property $candidate name]"
            break
          }
        }
      }
    }
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 2 -repair_tns 100 -max_utilization 62
  }
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 5 -max_utilization 62
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  detailed_placement
  check_placement -verbose
  set after [net_signatures $block]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
      destroy_wire [$block findNet $name]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $changed] nets changed and routed again"
  set edited 1
}

# detailed route
# Only the changed nets are routed, with every other wire held as fixed special
# wiring (scripts/eco_route.tcl). A plain detailed_route on the routed tile ran
# its first three passes over every window with every wire loaded, 20 minutes
# a pass for 23 nets, and the single steps of the route stage took 32.5
# minutes (tile-eco-3). Markers that the route stage left are repaired by the
# route stage's own repair steps.
source scripts/eco_route.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
if {$edited} {
  route_changed_nets $changed $out_dir/reports/8_eco_drc.rpt 25
  set markers 0
  check_antennas -report_file $out_dir/reports/8_eco_antenna.rpt
} elseif {$markers > 0} {
  set markers [route_in_steps open $out_dir/reports/8_eco_drc.rpt 25]
  check_antennas -report_file $out_dir/reports/8_eco_antenna.rpt
}
puts "eco: $markers markers left"
if {$markers > 0} {
  write_db $out_dir/8_eco_markers.odb
  error "eco: $markers markers left by the router, see $out_dir/reports/8_eco_drc.rpt"
}
write_db $out_dir/8_eco.odb
