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
  for {set round 2} {1} {incr round} {
    set report $out_dir/reports/8_eco_drc_$round.rpt
    if {![catch {route_changed_nets $changed $report $::env(TOP_ECO_ROUND_STEPS)} message]} {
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
