# Detailed routing of the top in single steps.
#
# The router's own schedule begins with three passes that rip up every net in
# every window. On the top each takes 45 to 64 minutes (top-route-6 and
# top-route-6a), and a later call of detailed_route on a routed database starts
# that schedule again, with every pass about as long (a trial on the routed tile
# took as long for an incremental first pass as the tile's first pass). Here
# the steps are given one by one with drt::step_dr, whose nine arguments are
# those of a row of the router's schedule: window size, offset, maze
# iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode
# (0 nets at markers, 1 every net, 3 only nets without a route) and whether the
# route follows the guides. The repair rows copy rows 3 to 29 of the router's
# schedule with its default costs (shape cost 8, marker cost 32), less rows 17
# and 25, which rip up every net again.
#
# usage: route_in_steps FIRST REPORT REPAIR_STEPS
#   FIRST  "full": rows 0 and 1 of the schedule (every net ripped up), for a
#          database that has only its global route;
#          "open": one step that routes the nets without a route and finds the
#          markers, for a routed database after an ECO.
#   REPORT the router's marker report, written at the end.
#   REPAIR_STEPS at most this many repair rows run, in the order above; a
#          count and not a time, so that a faster or slower machine runs the
#          same steps and writes the same database.
# Returns the number of markers left.

proc route_in_steps {first report repair_steps} {
  if {![string is integer -strict $repair_steps] || $repair_steps < 0} {
    error "route_in_steps: repair step count '$repair_steps' is not a whole number"
  }
  set start [clock seconds]
  detailed_route -single_step_dr -output_drc $report -verbose 1
  if {$first eq "full"} {
    set opening {
      {7  0 3 8  0 8 0.95 1 true}
      {7 -2 3 8  8 8 0.95 1 true}
    }
  } elseif {$first eq "open"} {
    set opening {
      {7  0 3 8  0 8 0.95 3 true}
    }
  } else {
    error "route_in_steps: first step '$first' is neither full nor open"
  }
  set repair {
    {7  0 8  8  32 16 0.95 0 false}
    {7 -1 8  8  32 16 0.95 0 false}
    {7 -2 8  8  32 16 0.95 0 false}
    {7 -3 8  8  32 16 0.95 0 false}
    {7 -4 8  8  32 16 0.95 0 false}
    {7 -5 8  8  32 16 0.95 0 false}
    {7 -6 8  8  32 16 0.95 0 false}
    {7  0 8 16  32 24 0.95 0 false}
    {7 -1 8 16  32 24 0.95 0 false}
    {7 -2 8 16  32 24 0.95 0 false}
    {7 -3 8 16  32 24 0.95 0 false}
    {7 -4 8 16  32 24 0.95 0 false}
    {7 -5 8 16  32 32 0.95 0 false}
    {7 -6 8 16  32 32 0.95 0 false}
    {7  0 8 32  32 32 0.95 0 false}
    {7 -1 8 32  32 32 0.95 0 false}
    {7 -2 8 32  32 80 0.95 0 false}
    {7 -3 8 32  32 80 0.95 0 false}
    {7 -4 8 32  32 80 0.95 0 false}
    {7 -5 8  8  32 80 0.95 2 false}
    {7 -6 8 32  32 80 0.95 0 false}
    {7  0 8 64  64 80 0.95 0 false}
    {7 -1 8 64  64 80 0.95 0 false}
    {7 -2 8 64  64 80 0.95 0 false}
    {7 -3 8 64  64 80 0.95 0 false}
  }
  set step 0
  set repaired 0
  foreach row $opening {
    drt::step_dr {*}$row
    set markers [detailed_route_num_drvs]
    puts [format "droute: step %d (%s), %d markers, %.1f min" $step [join $row " "] $markers \
      [expr {([clock seconds] - $start) / 60.0}]]
    incr step
  }
  foreach row $repair {
    if {$markers == 0} {
      break
    }
    if {$repaired >= $repair_steps} {
      puts "droute: $repair_steps repair steps run, $markers markers left"
      break
    }
    drt::step_dr {*}$row
    incr repaired
    set markers [detailed_route_num_drvs]
    puts [format "droute: step %d (%s), %d markers, %.1f min" $step [join $row " "] $markers \
      [expr {([clock seconds] - $start) / 60.0}]]
    incr step
  }
  drt::step_end
  set markers [detailed_route_num_drvs]
  puts [format "droute: %d markers after %d steps, %.1f min" $markers $step \
    [expr {([clock seconds] - $start) / 60.0}]]
  return $markers
}
