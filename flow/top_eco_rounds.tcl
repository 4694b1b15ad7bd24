# One routing round of the top's ECO after its first, in a process of its own.
# scripts/top_eco_rounds.sh runs the rounds. Round ECO_ROUND reads the database
# and the marker report of the round before it, routes the nets of those
# markers again with every other wire held (route_changed_nets), and writes
# 8_eco_round<N>.status: "clean" with 8_eco.odb written, "markers" with
# 8_eco_round<N>.odb and its report written, or "access" followed by the nets
# of the pins that the router stopped on with DRT-1231.
#
# Every route_changed_nets that stopped with DRT-1231 was the second or a later
# call in its OpenROAD process (rebuild-4: the third round, then twice more in
# that process on other pins, and a try after those with 2,806 markers from
# three nets), and every first call ran through. Each round and each try of a
# round therefore starts a new process from the previous round's database.
#
# In the second round clock nets stay held where a marker has another signal
# net; from the third round on they are routed again with it. In rebuild-5 the
# second and the third round each left the same M2 short between the held clock
# net clknet_2_0__leaf_clk_gated_201 and u_loader/net8370, which the signal net
# alone could not route round. In top-eco-6 the
# second round routed again the 31 nets of the first round's 26 markers, six of
# them clock nets of the top's tree (clknet_0_clk_gated_121, _157, _160 and
# _163 among them): its first pass took 70.4 minutes and left 2,150 markers,
# against 17.1 minutes and 2,847 markers for the first round's 295 nets.
# Rerouting a tree's nets also changes the clock arrivals that the ECO's
# timing repair was made for.
source scripts/top_back_setup.tcl

set round $::env(ECO_ROUND)
set previous [expr {$round - 1}]
set status_file $out_dir/8_eco_round$round.status
file delete -force $status_file
load_checkpoint $out_dir/8_eco_round$previous.odb
set block [ord::get_db_block]
source scripts/eco_markers.tcl
source scripts/eco_route.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

proc finish {status} {
  global out_dir status_file
  if {$status eq "clean"} {
    check_antennas -report_file $out_dir/reports/8_eco_antenna.rpt
    write_db $out_dir/8_eco.odb
  }
  set stream [open $status_file w]
  puts $stream $status
  close $stream
}

proc eco_round {} {
  global out_dir block round previous
  # markers of the previous round
  set last $out_dir/reports/8_eco_drc_$previous.rpt
  set markers 0
  if {[file exists $last]} {
    set stream [open $last]
    set markers [regexp -all -line {^violation type} [read $stream]]
    close $stream
  } elseif {$previous > 1} {
    error "eco rounds: no marker report $last of round $previous"
  }
  puts "eco rounds: round $previous left $markers markers"
  if {$markers == 0} {
    if {[file exists $last]} {
      file copy -force $last $out_dir/reports/8_eco_drc.rpt
    }
    finish clean
    return
  }

  # nets of this round
  set changed [marker_nets $block $last [expr {$round < 3}]]
  if {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)]} {
    set stream [open $::env(ECO_EXTRA_NETS)]
    foreach name [split [string trim [read $stream]] "\n"] {
      if {$name ne ""} {
        lappend changed $name
      }
    }
    close $stream
    set changed [lsort -unique $changed]
  }
  puts "eco rounds: round $round routes [llength $changed] nets"

  set report $out_dir/reports/8_eco_drc_$round.rpt
  utl::teeStringBegin
  set failed [catch {route_changed_nets $changed $report $::env(TOP_ECO_ROUND_STEPS)} message]
  set round_log [utl::teeStringEnd]

  # a pin without access point
  if {$failed && [regexp {DRT-1231} $message]} {
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline \
      {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $round_log] {set pin}]]
    if {![llength $pins]} {
      error "eco rounds: round $round stopped with DRT-1231 and the log names no pin: $message"
    }
    set nets {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco rounds: DRT-1231 names $pin, whose cell is not in the design"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        error "eco rounds: DRT-1231 names $pin, which has no signal net to route again"
      }
      lappend nets [[$iterm getNet] getName]
    }
    puts "eco rounds: round $round stopped with DRT-1231 on $pins"
    finish [join [concat access [lsort -unique $nets]] "\n"]
    return
  }

  if {!$failed} {
    if {[file exists $report]} {
      file copy -force $report $out_dir/reports/8_eco_drc.rpt
    }
    puts "eco rounds: round $round routed [llength $changed] nets without a marker"
    finish clean
    return
  }
  if {![regexp {^eco_route: \d+ markers left} $message]} {
    error $message
  }
  puts "eco rounds: round $round left markers: $message"
  write_db $out_dir/8_eco_round$round.odb
  finish markers
}

eco_round
