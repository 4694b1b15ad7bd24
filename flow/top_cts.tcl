source scripts/top_back_setup.tcl

load_checkpoint $out_dir/6_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spine and tile columns
set spine_low [[$block getDieArea] yMax]
set spine_high 0
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set columns {}
for {set c 0} {$c < 4} {incr c} {
  set box [[$block findInst u_tile$c] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set die_middle [[$block getDieArea] xCenter]

# clock port buffers
# Repair ahead of the tree can leave a long-wire buffer on a clock port's net.
# Its loads go back to the port net so that the tree starts at the pin.
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        foreach load [$output getITerms] {
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $output
        set found 1
        break
      }
    }
  }
}

# trunk
# clk rises from its pin in the middle channel to a root buffer at the spine's
# centre, which drives a branch buffer between each pair of tile columns, and
# each branch drives the taps of its two columns. Every level has the same
# cell and the same wire length on each side, so the four taps are balanced.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc trunk_buffer {name x input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set x [expr {round($x - [$::trunk_master getWidth] / 2)}]
  set y [expr {$::spine_middle - [$::trunk_master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set sinks [lsearch -all -inline -not [$clock_net getITerms] NULL]
set root [trunk_buffer clk_trunk_root $die_middle $clock_net]
set west [trunk_buffer clk_trunk_west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] $root]
set east [trunk_buffer clk_trunk_east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}] $root]
set taps {}
for {set c 0} {$c < 4} {incr c} {
  lappend taps [trunk_buffer clk_tap_$c [lindex $columns $c] [expr {$c < 2 ? $west : $east}]]
}

# column roots
# Each tap drives the buffers of its column's two tile clock pins and a column buffer, which
# roots the tree of the column's own registers and clock gates.
set column_nets {}
for {set c 0} {$c < 4} {incr c} {
  lappend column_nets [trunk_buffer clk_column_$c [expr {[lindex $columns $c] + 4 * $dbu}] [lindex $taps $c]]
}

# tile clock pins
# Each tile clock pin gets a buffer of its own in the spine below the pin, fed
# from its column's tap. The tap alone would reach both pins of a column with
# over 150 ps of transition.
proc tile_buffer {inst tap} {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set y [expr {$y > $::spine_middle ? $::spine_high - 2 * [$::trunk_master getHeight] : $::spine_low + [$::trunk_master getHeight]}]
  set buffer [odb::dbInst_create $::block $::trunk_master clk_[$inst getName]]
  $buffer setLocation [expr {round($x - [$::trunk_master getWidth] / 2)}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clk_[$inst getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
}

# sinks to the taps
# Each tile clock pin goes through its buffer to its own column's tap, and each
# register or clock gate of the spine to the column buffer of the column it lies in.
set bounds [lmap left [lrange $columns 0 2] right [lrange $columns 1 3] {expr {($left + $right) / 2}}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    tile_buffer $inst [lindex $taps [expr {[string range [$inst getName] 6 end] % 4}]]
    continue
  }
  $iterm disconnect
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  $iterm connect [lindex $column_nets $column]
}

# clock trees
# The tree builder treats a clock gate as a sink, so the net behind every gate
# is named to it as a root of its own, and the balancing is done below. The
# gated nets are renamed first, because the builder does not find names that
# hold escaped brackets.
set roots [lmap net $column_nets {$net getName}]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      $gated rename clk_gated_$gates
      $gated setSigType CLOCK
      lappend roots clk_gated_$gates
      incr gates
    }
  }
}
clock_tree_synthesis -clk_nets [concat $roots hclk] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# propagated clocks
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source scripts/top_back_balance.tcl

# leaf split
# The tree builder gave hclk no leaf level (its third level drove up to 15
# registers across 71 um) and left some clk leaves 77 um wide, 93 and 69 ps at
# the slow corner once extracted (top-clock-1), over the specification's
# limit. Such leaves get a second driver here, before routing, at a limit
# below the extracted figure by the placement estimate's shortfall.
source scripts/top_back_split.tcl
split_clock_leaves $::env(TOP_TREE_SLEW_PS) 3

# balancing
# The registers of every clock gate, and the ungated registers of each column,
# are delayed to the median gate of their column. Each column is then delayed
# as a whole until its registers meet the registers of its two tiles, which
# arrive later than the tile clock pins by the tile's insertion delay. A BUFx2
# with its light load is taken as 19 ps at the slow corner, and the first pass
# on the columns stops short of that so that a second pass can settle the rest
# without overshooting.
set delay_cell BUFx2_ASAP7_75t_L
set delay_buffers 0
set step 19e-12
report_groups tree
set means [group_means slow]
for {set c 0} {$c < 4} {incr c} {
  set gated {}
  dict for {group value} $means {
    if {[column_of $group] == $c && $group ne "clk_column_$c"} {
      lappend gated $value
    }
  }
  set target [median $gated]
  dict for {group value} $means {
    if {[column_of $group] != $c} {
      continue
    }
    set count [expr {round(($target - $value) / $step)}]
    if {$count < 1} {
      continue
    }
    if {$group eq "clk_column_$c"} {
      delay_chain clk_column_${c}_net [register_loads clk_column_${c}_net] $count clk_column_${c}_registers
    } else {
      set gate [$block findInst $group]
      set net [[$gate findITerm GCLK] getNet]
      delay_chain [$net getName] [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
        $count [$net getName]
    }
  }
}
estimate_parasitics -placement
report_groups padded

# The tiles' insertion delay shrinks less from the slow to the fast corner than
# the top's buffers do, so the columns are set to the mean of both corners.
for {set pass 0} {$pass < 2} {incr pass} {
  set offsets [lmap slow [column_offsets slow] fast [column_offsets fast] {expr {($slow + $fast) / 2}}]
  puts "balance: tiles later than the column registers by [lmap offset $offsets {format %.1f [expr {1e12 * $offset}]}] ps"
  for {set c 0} {$c < 4} {incr c} {
    set count [expr {$pass == 0 ? int(0.8 * [lindex $offsets $c] / $step) : round([lindex $offsets $c] / $step)}]
    if {$count >= 1} {
      delay_chain clk_tap_${c}_net [get_pins clk_column_$c/A] $count clk_column_${c}_pass$pass
    }
  }
  estimate_parasitics -placement
}
foreach corner $corners {
  puts "balance: $corner, tiles later than the column registers by\
    [lmap offset [column_offsets $corner] {format %.1f [expr {1e12 * $offset}]}] ps"
}
report_groups balanced
puts "balance: $delay_buffers delay buffers"

# repair
# Setup is repaired at both corners with SLVT allowed, and hold with LVT only.
# Routing repairs both again, so hold is taken to 5 ps here, with the flow's
# hold margins (scripts/top_back_setup.tcl). Slew is repaired 10% inside the
# limit: extraction of the routed top found 287 pins over 320 ps at SS where
# the global route's estimate had none (top-signoff-3).
set_flow_hold_margins
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
unset_dont_use $slvt_cells
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

detailed_placement
# OpenROAD's optimize_mirroring visits equal nets in memory order; see the script.
source scripts/ordered_mirroring.tcl
ordered_mirroring
check_placement -verbose

write_db $out_dir/7_cts.odb

# reports
estimate_parasitics -placement
source scripts/top_back_report.tcl
write_stage_report 7_cts
