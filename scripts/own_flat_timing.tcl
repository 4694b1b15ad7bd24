set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set work $::env(OWN_WORK)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
sta::set_thread_count [expr {[info exists ::env(OWN_THREADS)] ? $::env(OWN_THREADS) : 4}]
file mkdir $work

# inputs
set inputs [dict create \
  "top netlist" $::env(OWN_TOP_NETLIST) "tile netlist" $::env(OWN_TILE_NETLIST) \
  "top parasitics" $::env(OWN_TOP_SPEF) "tile parasitics" $::env(OWN_TILE_SPEF) \
  "top constraints" constraints/cgra_top.$mode.sdc]
set missing 0
dict for {what path} $inputs {
  if {![file exists $path]} {
    puts "own-flat-timing: MISS $mode $corner: $what $path does not exist"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# libraries of this corner
# The kit's ICG falling arc carries a when condition that disables its default arc
# while SE is held at 1, so in shift mode no gated register would be clocked. The
# run-time copy of the sequential library drops that condition.
set process [dict get {slow SS fast FF} $corner]
foreach flavor {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz]] 0]
  }
  set source [open $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib]
  set text [read $source]
  close $source
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    puts "own-flat-timing: MISS $mode $corner: no ICG arc condition found in the $flavor $process sequential library"
    exit 1
  }
  set copy $work/asap7sc7p5t_SEQ_${flavor}_${process}.lib
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_liberty $copy
}
foreach ram {fakeram7_256x32 fakeram7_64x256} {
  read_liberty $::env(OWN_RAM_LIB_DIR)/$ram.lib
}

# flat design
read_verilog $::env(OWN_TILE_NETLIST)
read_verilog $::env(OWN_TOP_NETLIST)
link_design cgra_top
foreach tile $tiles {
  if {[get_cells -quiet $tile] eq ""} {
    puts "own-flat-timing: MISS $mode $corner: no instance $tile in the top netlist"
    exit 1
  }
}

# parasitics
# Both netlists are flat, so a slash in a net name is part of the name. The copies
# name a divider that no net uses, or the reader would look for modules there.
proc divider_copy {spef copy} {
  set source [open $spef]
  set target [open $copy w]
  set header 1
  while {[gets $source line] >= 0} {
    if {$header && $line eq "*DIVIDER /"} {
      set line "*DIVIDER |"
      set header 0
    }
    puts $target $line
  }
  close $source
  close $target
}
divider_copy $::env(OWN_TOP_SPEF) $work/cgra_top.spef
divider_copy $::env(OWN_TILE_SPEF) $work/cgra_tile.spef
read_spef $work/cgra_top.spef
foreach tile $tiles {
  read_spef -path $tile $work/cgra_tile.spef
}
report_parasitic_annotation -report_unannotated > $work/annotation.rpt

# unannotated drivers
# Dummy clock loads and unused input ports drive nothing, so only a driver with a load counts.
set source [open $work/annotation.rpt]
set lines [split [string trim [read $source]] "\n"]
close $source
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
  puts "own-flat-timing: MISS $mode $corner: unparsed annotation report: [lindex $lines 0]"
  exit 1
}
set loaded {}
foreach name [lrange $lines 1 end] {
  set name [string trim $name]
  if {[regexp {^Found } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "own-flat-timing: MISS $mode $corner: unannotated driver $name is neither a pin nor a port"
    exit 1
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  puts "own-flat-timing: MISS $mode $corner: [llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
  exit 1
}
puts "own-flat-timing: $mode $corner parasitics on every loaded net, $count unannotated drivers without a load"

# constraints of the top
# OWN_CLOCKS=ideal serves databases from before the top's clock tree, whose
# unbuffered clock nets would otherwise be timed as propagated.
set clocks [expr {[info exists ::env(OWN_CLOCKS)] ? $::env(OWN_CLOCKS) : "propagated"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/cgra_top.$mode.sdc

# The top's constraints see the tiles as blocks, so the 10% derate that the tile's
# constraints give its typical-only SRAMs is added here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# slack
set figures {}
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e20} {
    puts "own-flat-timing: MISS $mode $corner: no $name path was timed"
    exit 1
  }
  lappend figures $name [expr {$worst * 1e12}] [expr {$total * 1e12}]
}
report_checks -path_delay max -group_path_count 10 -format full_clock > $work/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock > $work/hold.rpt

set failed 0
foreach {name worst total} $figures {
  set line [format "%s %s %s WNS %.1f ps TNS %.1f ps, %s clocks" $mode $corner $name $worst $total $clocks]
  if {$worst < 0} {
    puts "own-flat-timing: MISS $line"
    incr failed
  } else {
    puts "own-flat-timing: $line"
  }
}
exit [expr {$failed > 0}]
