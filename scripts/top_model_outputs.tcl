# Clock-to-output tables of the top's timing model, timed on the extracted nets.
#
# Used by flow/top_model.tcl after write_timing_model, in the same session
# (netlist, libraries, SDC and SPEF of one corner loaded). mend RAW TARGET SPEF
# reads the written model RAW, times each output that has a rising_edge or
# falling_edge group again with more load on its port, and writes TARGET with
# those groups' cell_rise, cell_fall, rise_transition and fall_transition
# values replaced. It returns the number of groups it replaced.
#
# The model's load axis is the output net's whole capacitance, the pin's own
# capacitance in the model (its net inside the block) included. A table point L
# at or above that capacitance C is timed with L - C on the port; points below
# C, which no load can reach, lie on the line through the first two timed
# points (slews no lower than 1 ps). Each timed value is the latest arrival at
# the port of the group's clock and edge, less the edge's time, over every path
# the timer keeps at the port, as the writer takes it; slews are the port's
# latest. Derates are set aside, as the writer sets them aside. The timer keeps
# a net's reduced parasitics after a load change, so the SPEF is read again
# after each change of the loads, and the arrivals are brought up to date.
#
# The procs stop on anything they cannot read: a model without a 1ps time unit
# or 1ff load unit, a group without related_pin or a table without index_1, a
# table name other than the four above, a related pin that is not a clock's
# source, an output without a timed arrival of its group's clock and edge.

namespace eval top_model_outputs {
  variable tables {
    cell_rise {delay rise} cell_fall {delay fall}
    rise_transition {slew rise} fall_transition {slew fall}
  }

  proc braces {line} {
    return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }

  proc numbers {text} {
    set list {}
    foreach item [split $text ,] {
      set item [string trim $item]
      if {![string is double -strict $item]} {
        error "top model: '$item' is not a number"
      }
      lappend list $item
    }
    return $list
  }

  # Outputs and their clock-to-output groups: a dict of pin -> {cap C axis {L..}}
  # and a list of groups {pin related type}.
  proc read_model {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "top model: $path has no time unit of 1ps"
    }
    if {![regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $text]} {
      error "top model: $path has no load unit of 1ff"
    }
    set pins {}
    set pin ""
    set cap ""
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        set cap ""
        continue
      }
      if {[regexp {^\s*bus\(} $line]} {
        set pin ""
        set cap ""
        continue
      }
      if {$group eq "" && [regexp {^\s*capacitance : (\S+);$} $line -> value]} {
        set cap $value
        continue
      }
      if {[regexp {^\s*timing\(\) \{$} $line]} {
        set group [dict create related "" type ""]
        set depth 1
        continue
      }
      if {$group eq ""} {
        continue
      }
      incr depth [braces $line]
      if {[regexp {^\s*related_pin : "(.+)";$} $line -> value]} {
        dict set group related $value
      }
      if {[regexp {^\s*timing_type : (\w+);$} $line -> value]} {
        dict set group type $value
      }
      if {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> values]} {
        dict lappend group axis {*}[numbers $values]
      }
      if {$depth > 0} {
        continue
      }
      set type [dict get $group type]
      if {$type in {rising_edge falling_edge}} {
        if {$pin eq "" || ![string is double -strict $cap]} {
          error "top model: a $type group outside an output pin with a capacitance"
        }
        if {[dict get $group related] eq ""} {
          error "top model: the $type group of $pin has no related_pin"
        }
        if {![dict exists $group axis]} {
          error "top model: the $type group of $pin has no index_1"
        }
        set axis [lsort -real -unique [concat [expr {[dict exists $pins $pin] ? [dict get $pins $pin axis] : {}}] \
          [dict get $group axis]]]
        dict set pins $pin [dict create cap $cap axis $axis]
      }
      set group ""
    }
    return $pins
  }

  # Loads to put on each port: none, then each axis point above its capacitance.
  proc port_loads {cap axis} {
    set loads {0.0}
    foreach point $axis {
      if {$point > $cap + 1e-6} {
        lappend loads [expr {$point - $cap}]
      }
    }
    if {[llength $loads] < 2} {
      lappend loads $cap
    }
    return $loads
  }

  proc clock_of_port {} {
    set map {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set map [get_full_name $source] [get_name $clock]
      }
    }
    return $map
  }

  # The latest arrival at the port of each clock and edge, less the edge's
  # time, in ps: a dict of "clock edge rf" -> value.
  proc arrivals {port} {
    set pin [sta::get_port_pin [get_ports $port]]
    set vertex [lindex [$pin vertices] 0]
    set result {}
    foreach rf {rise fall} {
      set iterator [$vertex path_iterator $rf max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set tag [$path tag]
        if {[regexp {^\S+ \S+ [\^v](?:min|max) unclocked } $tag]} {
          continue
        }
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock mark]} {
          error "top model: unreadable path tag at $port: $tag"
        }
        set edge [dict get {^ rise v fall} $mark]
        set value [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        set key [list $clock $edge $rf]
        if {![dict exists $result $key] || $value > [dict get $result $key]} {
          dict set result $key $value
        }
      }
      $iterator finish
    }
    return $result
  }

  # y on the line through the points {x y ...} sorted by x: between the two
  # points around x, or beyond the first two.
  proc on_line {points x} {
    set n [expr {[llength $points] / 2}]
    set k 1
    while {$k < $n - 1 && $x > [lindex $points [expr {2 * $k}]]} {
      incr k
    }
    lassign [lrange $points [expr {2 * ($k - 1)}] [expr {2 * $k + 1}]] x0 y0 x1 y1
    if {$x < $x0 && $k != 1} {
      error "top model: no line for $x"
    }
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
  }

  proc mend {raw target spef} {
    variable tables
    set pins [read_model $raw]
    if {![dict size $pins]} {
      error "top model: $raw has no clock-to-output group"
    }
    unset_timing_derate

    # timing with each round's loads
    set plan {}
    set rounds 0
    dict for {pin info} $pins {
      set loads [port_loads [dict get $info cap] [dict get $info axis]]
      dict set plan $pin $loads
      set rounds [expr {max($rounds, [llength $loads])}]
    }
    set delays {}
    set slews {}
    for {set round 0} {$round < $rounds} {incr round} {
      dict for {pin loads} $plan {
        set_load [lindex $loads [expr {min($round, [llength $loads] - 1)}]] [get_ports $pin]
      }
      read_spef $spef
      sta::worst_slack_cmd max
      dict for {pin loads} $plan {
        if {$round >= [llength $loads]} {
          continue
        }
        set load [lindex $loads $round]
        set port_pin [sta::get_port_pin [get_ports $pin]]
        dict for {key value} [arrivals $pin] {
          dict lappend delays $pin $key $load $value
        }
        foreach rf {rise fall} {
          dict lappend slews $pin $rf $load [get_property $port_pin slew_max_$rf]
        }
      }
      puts "top model: loads of round [expr {$round + 1}] of $rounds timed"
    }

    # rewrite
    set clocks [clock_of_port]
    set file [open $raw]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set pin ""
    set group ""
    set mended 0
    foreach line $lines {
      if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        lappend out $line
        continue
      }
      if {[regexp {^\s*timing\(\) \{$} $line]} {
        set group [list $line]
        set depth 1
        continue
      }
      if {$group eq ""} {
        lappend out $line
        continue
      }
      lappend group $line
      incr depth [braces $line]
      if {$depth > 0} {
        continue
      }
      set text [join $group \n]
      regexp {timing_type : (\w+);} $text -> type
      if {$type ni {rising_edge falling_edge}} {
        lappend out {*}$group
        set group ""
        continue
      }
      regexp {related_pin : "([^"]+)";} $text -> related
      if {![dict exists $clocks $related]} {
        error "top model: $related, related pin of $pin, is no clock's source"
      }
      set clock [dict get $clocks $related]
      set edge [dict get {rising_edge rise falling_edge fall} $type]
      set cap [dict get $pins $pin cap]
      set table ""
      foreach entry $group {
        if {[regexp {^\s*(\w+)\(\w+\) \{$} $entry -> table]} {
          if {![dict exists $tables $table]} {
            error "top model: unexpected table $table in the $type group of $pin"
          }
        }
        if {[regexp {^\s*index_1\("([^"]*)"\);$} $entry -> values]} {
          set axis [numbers $values]
        }
        if {[regexp {^(\s*values\(")([^"]*)("\);)$} $entry -> head values tail]} {
          lassign [dict get $tables $table] kind rf
          if {$kind eq "delay"} {
            set key [list $clock $edge $rf]
            if {![dict exists $delays $pin]} {
              error "top model: no clocked arrival timed at $pin"
            }
            set samples [dict get $delays $pin]
            set points {}
            foreach {sample_key load value} $samples {
              if {$sample_key eq $key} {
                lappend points [expr {$cap + $load}] $value
              }
            }
          } else {
            set points {}
            foreach {sample_rf load value} [dict get $slews $pin] {
              if {$sample_rf eq $rf} {
                lappend points [expr {$cap + $load}] $value
              }
            }
          }
          if {[llength $points] < 4} {
            error "top model: $pin has [expr {[llength $points] / 2}] timed $table points of $clock $edge"
          }
          set points [lsort -real -stride 2 -index 0 $points]
          set new {}
          foreach x $axis {
            set y [on_line $points $x]
            if {$kind eq "slew"} {
              set y [expr {max($y, 1.0)}]
            }
            lappend new [format %.5f $y]
          }
          set entry $head[join $new ,]$tail
        }
        lappend out $entry
      }
      incr mended
      set group ""
    }
    set file [open $target w]
    puts -nonewline $file [join $out \n]
    close $file
    return $mended
  }
}
