source [file join [file dirname [info script]] handoff_setup.tcl]

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# write_timing_model sets the derates aside, so the arcs are timed without
# them. Views whose setup and hold arcs keep the derates are compared with them
# on those arcs, which come first in the list.
set derated $::env(HANDOFF_DERATED_CHECKS)
if {!$derated} {
  unset_timing_derate
}

set limit 10000
set scene [sta::cmd_scene]

proc clock_on {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source full_name] eq $port_name} {
        return [get_name $clock]
      }
    }
  }
  error "no clock is defined on port $port_name"
}

# clock and edge that launch a path, from its tag
# A path from an input that only a path delay exception constrains (the top's
# rst_n, set_max_delay -ignore_clock_latency) has no launching clock and an
# empty result; it is never compared. Any other tag that does not read fails.
proc launch {path} {
  if {[regexp {^\S+ \S+ [\^v](?:min|max) unclocked crpr_pin } [$path tag]]} {
    return {}
  }
  if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
    error "unreadable path tag: [$path tag]"
  }
  return [list $clock [dict get {^ rise v fall} $mark]]
}

# The model times each input from time zero with no clock, so clock-to-clock
# exceptions never reach its paths. Only paths launched by the arc's own clock
# are compared, and an input without one is skipped. Eight paths an endpoint
# leave room for the same path under the tags of other clocks.
proc measure_check {kind pin clock edge rf} {
  set min_max [dict get {setup max hold min} $kind]
  set ends [find_timing_paths -${rf}_from [get_ports $pin] -path_delay $min_max \
    -group_path_count $::limit -endpoint_path_count 8]
  if {[llength $ends] >= $::limit} {
    return [list skip "more than $::limit paths from $pin"]
  }
  set worst ""
  foreach end $ends {
    set target [$end target_clk_edge]
    if {$target eq "NULL" || [get_name [$target clock]] ne $clock
        || [$target transition] ne [dict get {rise ^ fall v} $edge]} {
      continue
    }
    set path [$end path]
    if {[lindex [launch $path] 0] ne $clock} {
      continue
    }
    if {[$end is_path_delay]} {
      return [list skip "a path delay exception ends at [get_full_name [$end pin]]"]
    }
    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$kind eq "setup"} {
      set margin [expr {$data - $latency + [$end margin]}]
    } else {
      set margin [expr {$latency - $data + [$end margin]}]
    }
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  if {$worst eq ""} {
    return [list skip "no path from $pin launched by $clock reaches a $clock register"]
  }
  return [list value [expr {$worst * 1e12}]]
}

# The model holds the latest arrival of each register-launched path at the
# port, and an early arc the earliest, against the load on the port's net.
proc measure_output {kind pin clock edge rf} {
  set side [dict get {output max early min} $kind]
  set ends [find_timing_paths -${rf}_to [get_ports $pin] -path_delay $side -unconstrained \
    -group_path_count $::limit -endpoint_path_count $::limit]
  if {[llength $ends] >= $::limit} {
    return [list skip "more than $::limit paths to $pin"]
  }
  set edge_time [[sta::find_clock $clock] time $edge]
  set worst ""
  foreach end $ends {
    set path [$end path]
    if {[[[$path start_path] pin] is_top_level_port] || [launch $path] ne [list $clock $edge]} {
      continue
    }
    set arrival [expr {[$end data_arrival_time] - $edge_time}]
    if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
      set worst $arrival
      set net [[[$end pin] term] net]
    }
  }
  if {$worst eq ""} {
    return [list skip "no path launched by $clock reaches $pin"]
  }
  return [list value [expr {$worst * 1e12}] [expr {[$net capacitance $::scene max] * 1e15}]]
}

# arcs
# Each slot takes the first arc of its list that can be compared.
set filled {}
set arcs [open $::env(HANDOFF_ARCS)]
while {[gets $arcs line] >= 0} {
  lassign $line slot kind pin related edge
  if {$slot in $filled} {
    continue
  }
  set clock [clock_on $related]
  set results {}
  foreach rf {rise fall} {
    if {$kind in {output early}} {
      if {$derated} {
        unset_timing_derate
        set derated 0
      }
      set result [measure_output $kind $pin $clock $edge $rf]
    } else {
      set result [measure_check $kind $pin $clock $edge $rf]
    }
    if {[lindex $result 0] eq "skip"} {
      puts "handoff-liberty: skipped $slot $pin: [lindex $result 1]"
      set results {}
      break
    }
    lappend results $rf [lrange $result 1 end]
  }
  if {$results eq ""} {
    continue
  }
  foreach {rf result} $results {
    lassign $result value load
    puts [format "handoff-liberty: measured %s %s %s %s %s %s %.5f %s" $slot $kind $pin $related $edge $rf \
      $value [expr {$load eq "" ? "-" : [format %.5f $load]}]]
  }
  lappend filled $slot
}
close $arcs
puts "handoff-liberty: done"
