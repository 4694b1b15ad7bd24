# Vt swap on the routed top.
# The ECO stage times the nets that it routes again on estimated wires, so the
# routed ECO database, extracted again, can miss setup where the ECO's own
# estimate met it: top-eco-3 read +3.1 ps, and sign-off -10.3 ps at
# u_egress/arb_data[25] (top-signoff-4). This stage reads the ECO's routed
# database with the parasitics extracted from it, and
# changes masters only between twins of the same footprint and pins (checked
# for every swap), so no wire changes and nothing is routed again:
# - setup: the LVT cells of the data paths under the margin go to SLVT; clock
#   cells and registers keep their masters here;
# - port registers: a port register late on the clock's mean arrival gets its
#   clock driver swapped to SLVT;
# - hold: on paths under zero hold slack, the launch register and its data path
#   cells go from LVT to RVT.
# The stage fails if setup stays under the margin, if hold at either corner is
# below zero, or if a port register lies beyond the specification's 5% of the period.
# VT_IN_ODB names the database to read, VT_SPEF the parasitics extracted from it,
# and VT_ODB the database to write.
source scripts/top_back_setup.tcl
source scripts/top_back_report.tcl

set ::clock_tree_built 1
load_checkpoint $::env(VT_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corners {
  read_spef -corner $corner $::env(VT_SPEF)
}

set margin_ps $::env(TOP_VT_MARGIN)
proc wns_ps {kind} {
  return [expr {1e12 * [sta::worst_slack_cmd $kind]}]
}
puts [format "vt: before, setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast)" [wns_ps max] \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]

# a cell on a clock net, or a register, keeps its master
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}]
}

# the same outline, the same pins and the same pin shapes
proc mpin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}
proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  set terms_a [lsort [lmap m [$a getMTerms] {$m getName}]]
  set terms_b [lsort [lmap m [$b getMTerms] {$m getName}]]
  if {$terms_a ne $terms_b} {
    return 0
  }
  foreach name $terms_a {
    if {[mpin_boxes [$a findMTerm $name]] ne [mpin_boxes [$b findMTerm $name]]} {
      return 0
    }
  }
  return 1
}

set swapped {}
for {set round 1} {$round <= 30} {incr round} {
  if {[wns_ps max] >= $margin_ps} {
    break
  }
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $margin_ps -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [on_clock $inst]} {
        continue
      }
      set master [$inst getMaster]
      if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        continue
      }
      if {![same_footprint $master $twin]} {
        error "vt: $twin_name differs from [$master getName] in outline or pins"
      }
      replace_cell [$pin instance] [lindex [get_lib_cells */$twin_name] 0]
      if {[[$inst getMaster] getName] ne $twin_name} {
        error "vt: [$inst getName] kept [[$inst getMaster] getName] after its swap"
      }
      dict set swapped [$inst getName] [$master getName]
      incr changed
    }
  }
  puts [format "vt: round %d, %d cells swapped, setup %.1f ps" $round $changed [wns_ps max]]
  if {$changed == 0} {
    break
  }
}

# port registers about the mean arrival
# The specification holds the registers at the ports to 5% of the period from the clock's
# mean arrival. The last flop of top scan chain 1 sat 53.6 ps after it at SS, in
# the configuration group of column 3, which the balancing delays
# (top-signoff-5). A port register more than 90% of that limit late at the slow
# corner has the buffer that drives its clock pin swapped to its SLVT twin,
# which is faster and has the same footprint.
set port_limit_ps [expr {0.05 * $::env(CLOCK_PERIOD)}]
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set names [port_register_clocks {dfe_* egr_* scan_in* scan_out*}]
  set offsets {}
  dict for {pin arrivals} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {"[[$iterm getInst] getName]/CLK" in $names} {
      lappend offsets [list $iterm [expr {1e12 * ([dict get $arrivals slow] - [dict get $means slow])}]]
    }
  }
  return $offsets
}
set clock_swaps 0
foreach item [port_offsets] {
  lassign $item iterm offset
  if {$offset <= 0.9 * $port_limit_ps} {
    continue
  }
  set driver NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    puts [format "vt: port register %s %.1f ps after the mean, its clock driver %s has no faster twin" \
      [[$iterm getInst] getName] $offset [$master getName]]
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || ![same_footprint $master $twin]} {
    error "vt: $twin_name differs from [$master getName] in outline or pins"
  }
  replace_cell [string map {\\ {}} [$driver getName]] [lindex [get_lib_cells */$twin_name] 0]
  incr clock_swaps
  puts [format "vt: port register %s %.1f ps after the mean, clock driver %s swapped to %s" \
    [[$iterm getInst] getName] $offset [$driver getName] $twin_name]
}
set worst_port 0.0
foreach item [port_offsets] {
  set worst_port [expr {max($worst_port, abs([lindex $item 1]))}]
}
puts [format "vt: %d clock drivers swapped, port registers within %.1f ps of the mean at the slow corner (limit %.1f)" \
  $clock_swaps $worst_port $port_limit_ps]

# hold by slower twins
# A clock leaf's second driver can reach its registers later than the first
# driver reaches the others (top-clock-1: 28 ps later on an hclk leaf, so a
# register-to-register path of the AHB-Lite slave missed hold by 1.1 ps at the
# fast corner). On each path under zero hold slack at either corner, the launch
# register and the cells of its data path are swapped from LVT to their RVT
# twins, which are slower and have the same footprint, as long as setup keeps
# its margin.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
proc hold_ps {} {
  return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], \
    [sta::worst_slack_scene [sta::find_scene fast] min])}]
}
set hold_swaps {}
for {set round 1} {$round <= 10 && [hold_ps] < 0} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set in_data 0
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      set is_register [regexp {^(SDF|DFF)} [$master getName]]
      if {!$in_data} {
        if {$is_register && [get_property $pin direction] eq "output"} {
          set in_data 1
        } else {
          continue
        }
      } elseif {$is_register} {
        break
      }
      if {[dict exists $hold_swaps [$inst getName]] || [dict exists $swapped [$inst getName]]} {
        continue
      }
      if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$twin_name]] == 0} {
        continue
      }
      if {![same_footprint $master $twin]} {
        error "vt: $twin_name differs from [$master getName] in outline or pins"
      }
      replace_cell [$pin instance] [lindex [get_lib_cells */$twin_name] 0]
      dict set hold_swaps [$inst getName] [$master getName]
      incr changed
    }
  }
  puts [format "vt: hold round %d, %d cells swapped to RVT, hold %.1f ps, setup %.1f ps" \
    $round $changed [hold_ps] [wns_ps max]]
  if {$changed == 0} {
    break
  }
}
set list [open $out_dir/reports/8_vt_hold_swaps.txt w]
dict for {name master} $hold_swaps {
  puts $list "$name $master"
}
close $list

set setup [wns_ps max]
set hold_slow [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
set hold_fast [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "vt: %d cells swapped to SLVT and %d to RVT, setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast)" \
  [dict size $swapped] [dict size $hold_swaps] $setup $hold_slow $hold_fast]
set list [open $out_dir/reports/8_vt_swaps.txt w]
dict for {name master} $swapped {
  puts $list "$name $master"
}
close $list
write_stage_report 8_vt
if {$setup < $margin_ps} {
  error "vt: setup $setup ps is under the margin of $margin_ps ps"
}
if {$hold_slow < 0 || $hold_fast < 0} {
  error "vt: hold fell below zero"
}
if {$worst_port > $port_limit_ps} {
  error "vt: a port register lies [format %.1f $worst_port] ps from the mean arrival"
}
write_db $::env(VT_ODB)
