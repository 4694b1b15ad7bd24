# Routing rounds of the top's ECO after its first.
# Reads 8_eco_round1.odb and the first round's marker report, both written by
# flow/top_eco.tcl. While markers are left, the next round routes their nets
# again with every other wire held (route_changed_nets), up to TOP_ECO_ROUNDS
# rounds in all, each with up to TOP_ECO_ROUND_STEPS repair steps. After the
# last failing round a database with the markers is written for a later look,
# and the stage fails.
#
# Clock nets stay held where a marker has another signal net. In top-eco-6 the
# second round routed again the 31 nets of the first round's 26 markers, six of
# them clock nets of the top's tree (clknet_0_clk_gated_121, _157, _160 and
# _163 among them): its first pass took 70.4 minutes and left 2,150 markers,
# against 17.1 minutes and 2,847 markers for the first round's 295 nets.
# Rerouting a tree's nets also changes the clock arrivals that the ECO's
# timing repair was made for.
source scripts/top_back_setup.tcl

load_checkpoint $out_dir/8_eco_round1.odb
set block [ord::get_db_block]
source scripts/eco_markers.tcl
source scripts/eco_route.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set first $out_dir/reports/8_eco_drc_1.rpt
file delete -force $out_dir/reports/8_eco_drc.rpt $out_dir/8_eco_markers.odb
foreach old [glob -nocomplain $out_dir/reports/8_eco_drc_*.rpt] {
  if {[regexp {8_eco_drc_(\d+)(_check)?\.rpt$} $old -> round] && $round > 1} {
    file delete -force $old
  }
}
set markers 0
if {[file exists $first]} {
  set stream [open $first]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "eco rounds: the first round left $markers markers"
if {$markers == 0} {
  if {[file exists $first]} {
    file copy -force $first $out_dir/reports/8_eco_drc.rpt
  }
} else {
  set rounds $::env(TOP_ECO_ROUNDS)
  if {$rounds < 2} {
    error "eco rounds: $markers markers left after the first round and TOP_ECO_ROUNDS is $rounds, see $first"
  }
  set changed [marker_nets $block $first 1]
  set access_retries 0
  for {set round 2} {1} {incr round} {
    set report $out_dir/reports/8_eco_drc_$round.rpt
    utl::teeStringBegin
    set failed [catch {route_changed_nets $changed $report $::env(TOP_ECO_ROUND_STEPS)} message]
    set round_log [utl::teeStringEnd]
    # The router can stop with DRT-1231 on a pin of a held net next to the nets
    # that it routes again (rebuild-4, third round: a flop's D pin). The nets of
    # such pins lose their wires too and the round is run again, at most
    # twice in the stage.
    if {$failed && [regexp {DRT-1231} $message]} {
      set pins [lsort -unique [lmap {all pin} [regexp -all -inline \
        {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $round_log] {set pin}]]
      if {![llength $pins]} {
        error "eco rounds: round $round stopped with DRT-1231 and the log names no pin: $message"
      }
      if {[incr access_retries] > 2} {
        error "eco rounds: round $round stopped with DRT-1231 a third time, on $pins"
      }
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
        lappend changed [[$iterm getNet] getName]
      }
      set changed [lsort -unique $changed]
      puts "eco rounds: round $round stopped with DRT-1231 on $pins; their nets join the round, now [llength $changed] nets"
      incr round -1
      continue
    }
    if {!$failed} {
      if {[file exists $report]} {
        file copy -force $report $out_dir/reports/8_eco_drc.rpt
      }
      puts "eco rounds: round $round routed [llength $changed] nets without a marker"
      break
    }
    if {![regexp {^eco_route: \d+ markers left} $message]} {
      error $message
    }
    puts "eco rounds: round $round left markers: $message"
    if {$round >= $rounds} {
      write_db $out_dir/8_eco_markers.odb
      error "eco rounds: markers left after $rounds rounds, see $report and $out_dir/8_eco_markers.odb"
    }
    set changed [marker_nets $block $report 1]
  }
}
check_antennas -report_file $out_dir/reports/8_eco_antenna.rpt
write_db $out_dir/8_eco.odb
