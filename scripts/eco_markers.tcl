# Nets of the router's markers, for an ECO that routes them again.
# marker_nets reads a marker report of the detailed router and returns the
# signal nets among the markers' sources. It fails on a source it does not
# understand, a net that is not in the design, and a marker without a signal
# net among its sources.
# With hold_clocks 1, clock nets (signal type CLOCK) are left out wherever a
# marker has another signal net, so that the clock tree's wires stay as they
# are and the other nets route round them; a marker whose only signal nets are
# clock nets still returns them.
proc marker_nets {block report {hold_clocks 0}} {
  set names {}
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count 0
  set held_clocks {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type} $line]} {
      incr count
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set signals {}
    set clocks {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|inst|obs|pin):(.*)$} $source -> kind name]} {
        error "eco: marker source '$source' in $report is not understood"
      }
      if {$kind ne "net"} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: marker net $name in $report is not in the design"
      }
      if {[$net isSpecial]} {
        continue
      }
      if {$hold_clocks && [$net getSigType] eq "CLOCK"} {
        lappend clocks [$net getName]
      } else {
        lappend signals [$net getName]
      }
    }
    if {![llength $signals] && ![llength $clocks]} {
      error "eco: a marker in $report has no signal net among its sources: $sources"
    }
    if {[llength $signals]} {
      lappend names {*}$signals
      lappend held_clocks {*}$clocks
    } else {
      lappend names {*}$clocks
    }
  }
  set names [lsort -unique $names]
  set held_clocks [lsort -unique $held_clocks]
  set held_clocks [lmap name $held_clocks {expr {$name in $names ? [continue] : $name}}]
  if {$hold_clocks} {
    puts "eco: $count markers in [file tail $report] on [llength $names] signal nets, routed again;\
      [llength $held_clocks] clock nets among their sources held"
  } else {
    puts "eco: $count markers in [file tail $report] on [llength $names] signal nets, routed again"
  }
  return $names
}
