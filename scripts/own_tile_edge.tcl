proc miss {text} {
  puts "own-tile-edge: MISS $text"
  exit 1
}

# settings
# OWN_PARASITICS_TOP=none times both sides without the top's wires.
foreach name {FLOW_HOME OWN_WORK OWN_TOP_NETLIST OWN_TILE_NETLIST OWN_TILE_VIEW_DIR OWN_PARASITICS_TOP
              OWN_PARASITICS_TILE OWN_RAM_LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    miss "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set mode [expr {[info exists ::env(OWN_MODE)] ? $::env(OWN_MODE) : "func"}]
set clocks [expr {[info exists ::env(OWN_CLOCKS)] ? $::env(OWN_CLOCKS) : "propagated"}]
set work $::env(OWN_WORK)
set threads [expr {[info exists ::env(OWN_THREADS)] ? $::env(OWN_THREADS) : 4}]
set limit [expr {[info exists ::env(OWN_EDGE_TIMEOUT)] ? $::env(OWN_EDGE_TIMEOUT) : 3600}]
set top_parasitics $::env(OWN_PARASITICS_TOP)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set corners {slow fast}
file mkdir $work

proc spef_file {dir corner} {
  return $dir/[dict get {slow SS fast FF} $corner].spef
}

proc picoseconds {seconds} {
  format %.2f [expr {1e12 * $seconds}]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc escaped {name} {
  regsub -all {([][/.:$])} [plain $name] {\\\1}
}

# libraries of a corner
# As in flat timing, the sequential library is read from a copy without the ICG
# arc condition that would leave every gated register unclocked in shift mode.
proc read_libraries {corner folder side} {
  global platform
  set process [dict get {slow SS fast FF} $corner]
  foreach flavor {LVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz] 0]
    }
    set source [open $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib]
    set text [read $source]
    close $source
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
      miss "$corner $side: no ICG arc condition found in the $flavor $process sequential library"
    }
    set copy $folder/asap7sc7p5t_SEQ_${flavor}_${process}.lib
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    read_liberty $copy
  }
  foreach ram {fakeram7_256x32 fakeram7_64x256} {
    read_liberty $::env(OWN_RAM_LIB_DIR)/$ram.lib
  }
}

# spef reading
# As in flat timing, both netlists are flat, so a slash in a name is part of it,
# and the copies that the timer reads name a divider that no net uses.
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

# Lines are split at blanks rather than read as Tcl lists, which would drop the
# escapes in the names.
proc spef_read {path} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set names {}
  set ports {}
  set nets {}
  set section ""
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set fields [regexp -all -inline {\S+} [lindex $lines $i]]
    if {![llength $fields]} {
      continue
    }
    set first [lindex $fields 0]
    if {$first eq "*D_NET"} {
      set net [lindex $fields 1]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set block {}
      for {incr i} {$i < $count} {incr i} {
        set entry [regexp -all -inline {\S+} [lindex $lines $i]]
        if {[lindex $entry 0] eq "*END"} {
          break
        }
        if {[llength $entry]} {
          lappend block $entry
        }
      }
      dict set nets [plain $net] [list $net $block]
      set section ""
      continue
    }
    if {$first in {*NAME_MAP *PORTS}} {
      set section $first
      continue
    }
    if {[string index $first 0] eq "*" && ![string is integer -strict [string range $first 1 end]]} {
      set section ""
      continue
    }
    switch -- $section {
      *NAME_MAP {
        dict set names $first [lindex $fields 1]
      }
      *PORTS {
        set port [expr {[dict exists $names $first] ? [dict get $names $first] : $first}]
        dict set ports [plain $port] [lindex $fields 1]
      }
    }
  }
  return [list $names $ports $nets]
}

# One net of a merged spef: its own pins, its nodes renamed, and coupling
# capacitors tied to ground on its own side, as OpenSTA times them anyway.
proc merge_part {part names self rename context} {
  lassign $part net block
  set conn {}
  set caps {}
  set resistors {}
  set own {}
  set section ""
  foreach entry $block {
    if {[lindex $entry 0] in {*CONN *CAP *RES}} {
      set section [lindex $entry 0]
      continue
    }
    if {$section eq "*CONN"} {
      set kind [lindex $entry 0]
      set node [lindex $entry 1]
      lappend conn [list $kind [apply $rename $node $names $context] [lindex $entry 2]]
      dict set own $node 1
    }
  }
  set node_name {{node names self rename context own} {
    if {[dict exists $own $node]} {
      return [list own [apply $rename $node $names $context]]
    }
    if {[regexp {^(\*?[^:]+):(\d+)$} $node -> base index]} {
      set base_name [expr {[dict exists $names $base] ? [dict get $names $base] : $base}]
      if {[plain $base_name] eq [plain $self]} {
        return [list own [apply $rename $node $names $context]]
      }
    }
    return [list foreign ""]
  }}
  set section ""
  foreach entry $block {
    if {[lindex $entry 0] in {*CONN *CAP *RES}} {
      set section [lindex $entry 0]
      continue
    }
    switch -- $section {
      *CAP {
        set value [lindex $entry end]
        set nodes [lrange $entry 1 end-1]
        set target ""
        foreach node $nodes {
          lassign [apply $node_name $node $names $self $rename $context $own] kind mapped
          if {$kind eq "own"} {
            set target $mapped
            break
          }
        }
        if {$target eq ""} {
          miss "spef: capacitor [join $entry] of $net has no node on the net"
        }
        lappend caps [list $target $value]
      }
      *RES {
        set ends {}
        foreach node [lrange $entry 1 2] {
          lassign [apply $node_name $node $names $self $rename $context $own] kind mapped
          if {$kind ne "own"} {
            miss "spef: resistor [join $entry] of $net leaves the net"
          }
          lappend ends $mapped
        }
        lappend resistors [list {*}$ends [lindex $entry 3]]
      }
    }
  }
  return [list $conn $caps $resistors]
}

proc hierarchy_name {pin} {
  set parts [list]
  for {set inst [$pin instance]} {$inst ne "NULL" && [$inst parent] ne "NULL"} {set inst [$inst parent]} {
    set parts [linsert $parts 0 [escaped [get_name $inst]]]
  }
  return "[join $parts /]:[$pin port_name]"
}

# boundary parasitics
# OpenSTA keeps one network a net, under its top-level name, and times a net
# whose network lacks one of its pins without parasitics at all. A tile's port
# net read with -path lacks the top's pins, and the top's own net lacks the
# tile's, so every boundary net is written here as one network: the top's part,
# or a node joining the top's pins when there is none, and each tile's part,
# joined at the tile's pin. The network takes the top-level name, as the
# reader looks for the pins of a lower net's network from inside its block, and
# only a port's net keeps its brackets unescaped.
proc boundary_spef {corner target boundary tile_spef top_spef} {
  global tiles
  lassign $tile_spef tile_names tile_ports tile_nets
  if {$top_spef ne ""} {
    lassign $top_spef top_names top_ports top_nets
  }
  set file [open $target w]
  puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"cgra_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"own_tile_edge\"\n*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set without 0
  dict for {highest members} $boundary {
    set dnet [expr {[llength [get_ports -quiet $highest]] ? $highest : [escaped $highest]}]
    set joints {}
    set k 0
    foreach joint [dict get $members joints] {
      dict set joints [join $joint /] [expr {50000000 + $k}]
      incr k
    }
    set conn {}
    set caps {}
    set resistors {}
    if {$top_spef ne "" && [dict exists $top_nets $highest]} {
      set context [dict create dnet $dnet joints $joints self $highest]
      set rename {{node names context} {
        dict with context {}
        if {[regexp {^(\*?[^:]+):(.+)$} $node -> base rest]} {
          set base_name [expr {[dict exists $names $base] ? [dict get $names $base] : $base}]
          if {[dict exists $joints [plain $base_name]/[plain $rest]]} {
            return $dnet:[dict get $joints [plain $base_name]/[plain $rest]]
          }
          if {[plain $base_name] eq [plain $self] && [string is integer -strict $rest]} {
            return $dnet:$rest
          }
          return [escaped $base_name]:$rest
        }
        return [plain [expr {[dict exists $names $node] ? [dict get $names $node] : $node}]]
      }}
      lassign [merge_part [dict get $top_nets $highest] $top_names [lindex [dict get $top_nets $highest] 0] $rename $context] conn caps resistors
    } else {
      incr without
      set hub $dnet:60000000
      lappend caps [list $hub 0]
      foreach entry [dict get $members top] {
        lassign $entry kind name direction
        lappend conn [list $kind $name $direction]
        lappend resistors [list $hub $name 0.001]
      }
      dict for {pin index} $joints {
        lappend resistors [list $hub $dnet:$index 0.001]
      }
    }
    set offset 1000000
    foreach joint [dict get $members joints] {
      lassign $joint tile port
      if {![dict exists $tile_nets $port]} {
        continue
      }
      set context [dict create tile $tile dnet $dnet joint [dict get $joints $tile/$port] port $port offset $offset]
      set rename {{node names context} {
        dict with context {}
        if {[plain $node] eq $port} {
          return $dnet:$joint
        }
        if {[regexp {^(\*?[^:]+):(.+)$} $node -> base rest]} {
          set base_name [expr {[dict exists $names $base] ? [dict get $names $base] : $base}]
          if {[plain $base_name] eq $port && [string is integer -strict $rest]} {
            return $dnet:[expr {$offset + $rest}]
          }
          return $tile/[escaped $base_name]:$rest
        }
        return ""
      }}
      lassign [merge_part [dict get $tile_nets $port] $tile_names $port $rename $context] part_conn part_caps part_resistors
      lappend conn {*}$part_conn
      lappend caps {*}$part_caps
      lappend resistors {*}$part_resistors
      incr offset 1000000
    }
    set conn [lmap entry $conn {expr {[string first $dnet: [lindex $entry 1]] == 0 ? [continue] : $entry}}]
    set total 0.0
    foreach cap $caps {
      set total [expr {$total + [lindex $cap 1]}]
    }
    puts $file "*D_NET $dnet $total\n*CONN"
    foreach entry $conn {
      puts $file [join $entry]
    }
    puts $file "*CAP"
    set n 0
    foreach cap $caps {
      puts $file "[incr n] [join $cap]"
    }
    puts $file "*RES"
    set n 0
    foreach resistor $resistors {
      puts $file "[incr n] [join $resistor]"
    }
    puts $file "*END\n"
  }
  close $file
  return $without
}

# annotation
proc annotation_gaps {report} {
  report_parasitic_annotation -report_unannotated > $report
  set source [open $report]
  set lines [split [string trim [read $source]] \n]
  close $source
  set drivers {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      continue
    }
    if {$section eq ""} {
      miss "unparsed annotation report line: $line"
    }
    if {[regexp {^ (\S.*)$} $line -> name]} {
      dict set drivers [plain $name] $section
    }
  }
  return $drivers
}

# paths across the boundary
proc crossing {path direction ports} {
  set pins [$path pins]
  if {$direction eq "in"} {
    set pins [lreverse $pins]
  }
  foreach pin $pins {
    if {![regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} {
      continue
    }
    if {[get_full_name [$pin instance]] eq $tile} {
      set port [$pin port_name]
    } else {
      set net [$pin net]
      if {$net eq "NULL"} {
        return ""
      }
      set port [get_name $net]
    }
    if {![dict exists $ports $port] || [dict get $ports $port] ne [expr {$direction eq "in" ? "input" : "output"}]} {
      return ""
    }
    return [list $tile $port]
  }
  return ""
}

proc worst_paths {direction check args} {
  global found
  foreach end [find_timing_paths {*}$args -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                 -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set key [crossing [$end path] $direction $::tile_ports]
    if {$key eq ""} {
      miss "$::corner $::side_name: unparsed crossing on the path to [get_full_name [$end pin]]"
    }
    set key [list $direction {*}$key $check]
    set slack [$end slack]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} {
      dict set found $key $slack
    }
  }
}

proc measure_side {side corner} {
  global tiles work mode clocks threads top_parasitics found tile_ports side_name
  set side_name $side
  set folder $work/${corner}_$side
  file mkdir $folder
  sta::set_thread_count $threads
  read_libraries $corner $folder $side

  # netlists
  if {$side eq "view"} {
    read_liberty $::env(OWN_TILE_VIEW_DIR)/cgra_tile_$corner.lib
  } else {
    read_verilog $::env(OWN_TILE_NETLIST)
  }
  read_verilog $::env(OWN_TOP_NETLIST)
  link_design cgra_top
  foreach tile $tiles {
    set inst [get_cells -quiet $tile]
    if {$inst eq ""} {
      miss "$corner $side: no instance $tile in the top netlist"
    }
    set leaf [expr {[get_property $inst is_hierarchical] == 0}]
    if {$leaf != ($side eq "view")} {
      miss "$corner $side: $tile is [expr {$leaf ? "a leaf cell" : "hierarchical"}]"
    }
  }
  set tile_ports {}
  foreach pin [get_pins u_tile0/*] {
    dict set tile_ports [$pin port_name] [get_property $pin direction]
  }

  # parasitics
  set top_spef ""
  if {$top_parasitics ne "none"} {
    set copy $folder/cgra_top.spef
    divider_copy [spef_file $top_parasitics $corner] $copy
    read_spef $copy
    if {$side eq "flat"} {
      set top_spef [spef_read [spef_file $top_parasitics $corner]]
    }
  }
  set boundary {}
  foreach tile $tiles {
    dict for {port direction} $tile_ports {
      set pin [get_pins $tile/$port]
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      set highest [plain [get_full_name [$net highest_connected_net]]]
      set joints [expr {[dict exists $boundary $highest joints] ? [dict get $boundary $highest joints] : {}}]
      lappend joints [list $tile $port]
      dict set boundary $highest joints $joints
      if {![dict exists $boundary $highest top]} {
        set top {}
        set pins [[$net highest_connected_net] connected_pin_iterator]
        while {[$pins has_next]} {
          set other [$pins next]
          if {[$other is_hierarchical] || [regexp {^u_tile\d+/} [get_full_name $other]]} {
            continue
          }
          if {[$other is_top_level_port]} {
            lappend top [list *P [get_full_name $other] [expr {[get_property $other direction] eq "input" ? "I" : "O"}]]
          } else {
            lappend top [list *I [hierarchy_name $other] [expr {[$other is_driver] ? "O" : "I"}]]
          }
        }
        $pins finish
        dict set boundary $highest top $top
      }
    }
  }
  if {$side eq "flat"} {
    set tile_spef_file [spef_file $::env(OWN_PARASITICS_TILE) $corner]
    set copy $folder/cgra_tile.spef
    divider_copy $tile_spef_file $copy
    foreach tile $tiles {
      read_spef -path $tile $copy
    }
    set without [boundary_spef $corner $folder/boundary.spef $boundary [spef_read $copy] $top_spef]
    read_spef $folder/boundary.spef
    if {$top_parasitics ne "none" && $without} {
      puts "own-tile-edge: $corner flat: $without boundary nets have no net in the top's parasitics and are joined without top wire"
    }
  }
  set gaps [annotation_gaps $folder/annotation.rpt]
  set incomplete 0
  dict for {highest members} $boundary {
    foreach joint [dict get $members joints] {
      lassign $joint tile port
      set net [[[get_pins $tile/$port] net] highest_connected_net]
      set drivers [sta::net_driver_pins $net]
      foreach driver $drivers {
        set name [plain [get_full_name $driver]]
        if {($side eq "flat" || $top_parasitics ne "none") && [dict exists $gaps $name]} {
          puts "own-tile-edge: MISS $corner $side: boundary net $highest is [dict get $gaps $name] at $name"
          incr incomplete
        }
      }
    }
  }
  if {$incomplete} {
    exit 1
  }

  # constraints of the top
  # OWN_CLOCKS=ideal serves a top without its tree: the clock ports then drive
  # with no cell, so the clocks reach every pin at once and without slew, as the
  # tile's views were written, and the tiles' trees are propagated from there.
  set constraints constraints/cgra_top.$mode.sdc
  set ::clock_tree_built 1
  if {$clocks eq "ideal"} {
    set source [open $constraints]
    set text [read $source]
    close $source
    if {[regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
      miss "$corner $side: no set_driving_cell on all inputs in $constraints"
    }
    set constraints $folder/cgra_top.$mode.sdc
    set target [open $constraints w]
    puts -nonewline $target $text
    close $target
  } elseif {$clocks ne "propagated"} {
    miss "$corner $side: OWN_CLOCKS is $clocks, not propagated or ideal"
  }
  read_sdc $constraints
  if {$side eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
  }

  # boundary paths
  set launch {}
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^u_tile\d+/} [get_full_name $pin]]} {
      lappend launch $pin
    }
  }
  set capture {}
  foreach pin [all_registers -data_pins] {
    if {![regexp {^u_tile\d+/} [get_full_name $pin]]} {
      lappend capture $pin
    }
  }
  set inputs {}
  set outputs {}
  foreach tile $tiles {
    dict for {port direction} $tile_ports {
      if {$direction eq "input"} {
        lappend inputs [get_pins $tile/$port]
      } elseif {$direction eq "output"} {
        lappend outputs [get_pins $tile/$port]
      }
    }
  }
  set found {}
  foreach check {setup hold} {
    worst_paths in $check -from $launch -through $inputs
    worst_paths out $check -through $outputs -to $capture
  }
  set retried 0
  foreach tile $tiles {
    dict for {port direction} $tile_ports {
      set dir [dict get {input in output out} $direction]
      foreach check {setup hold} {
        if {[dict exists $found [list $dir $tile $port $check]]} {
          continue
        }
        incr retried
        if {$dir eq "in"} {
          worst_paths in $check -from $launch -through [get_pins $tile/$port]
        } else {
          worst_paths out $check -through [get_pins $tile/$port] -to $capture
        }
      }
    }
  }
  set table [open $folder/paths.txt w]
  foreach tile $tiles {
    dict for {port direction} $tile_ports {
      set dir [dict get {input in output out} $direction]
      set row [list $dir $tile $port]
      foreach check {setup hold} {
        set key [list $dir $tile $port $check]
        lappend row [expr {[dict exists $found $key] ? [picoseconds [dict get $found $key]] : "none"}]
      }
      puts $table $row
    }
  }
  close $table
  puts "own-tile-edge: $corner $side: [dict size $found] worst paths, $retried pin searches after the first pass"
}

if {[info exists ::env(OWN_EDGE_SIDE)]} {
  set corner $::env(OWN_CORNER)
  measure_side $::env(OWN_EDGE_SIDE) $corner
  exit 0
}

# inputs
set inputs [list "top netlist" $::env(OWN_TOP_NETLIST) "tile netlist" $::env(OWN_TILE_NETLIST) \
  "top constraints" constraints/cgra_top.$mode.sdc]
foreach corner $corners {
  lappend inputs "$corner tile view" $::env(OWN_TILE_VIEW_DIR)/cgra_tile_$corner.lib
  lappend inputs "$corner tile parasitics" [spef_file $::env(OWN_PARASITICS_TILE) $corner]
  if {$top_parasitics ne "none"} {
    lappend inputs "$corner top parasitics" [spef_file $top_parasitics $corner]
  }
}
foreach ram {fakeram7_256x32 fakeram7_64x256} {
  lappend inputs "$ram library" $::env(OWN_RAM_LIB_DIR)/$ram.lib
}
set missing 0
foreach {what path} $inputs {
  if {![file exists $path]} {
    puts "own-tile-edge: MISS $mode: $what $path does not exist"
    incr missing
  }
}
if {$missing} {
  exit 1
}
if {$top_parasitics eq "none"} {
  puts "own-tile-edge: $mode: no top parasitics, both sides are timed without the top's wires"
}

# one sta run a corner and side
set script [file normalize [info script]]
set failed 0
foreach corner $corners {
  foreach side {view flat} {
    set log $work/${corner}_$side.log
    set ::env(OWN_EDGE_SIDE) $side
    set ::env(OWN_CORNER) $corner
    set status [catch {exec timeout $limit [info nameofexecutable] -no_init -no_splash -exit $script >& $log}]
    unset ::env(OWN_EDGE_SIDE) ::env(OWN_CORNER)
    set source [open $log]
    set lines [split [read $source] \n]
    close $source
    set reported 0
    foreach line $lines {
      if {[string match "own-tile-edge: *" $line]} {
        puts $line
        if {[string match "own-tile-edge: MISS*" $line]} {
          set reported 1
        }
      }
    }
    if {$status} {
      incr failed
      if {!$reported} {
        puts "own-tile-edge: MISS $corner $side: sta stopped ([lindex $::errorCode 0] [lindex $::errorCode end]), see $log"
      }
    }
  }
}
if {$failed} {
  exit 1
}

# comparison
proc read_paths {path} {
  set source [open $path]
  set rows {}
  foreach line [split [string trim [read $source]] \n] {
    if {[llength $line] != 5 || [lindex $line 0] ni {in out}} {
      close $source
      miss "unparsed line in $path: $line"
    }
    foreach value [lrange $line 3 4] {
      if {$value ne "none" && ![string is double -strict $value]} {
        close $source
        miss "unparsed slack in $path: $line"
      }
    }
    dict set rows [lrange $line 0 2] [lrange $line 3 4]
  }
  close $source
  return $rows
}

set unmatched 0
foreach corner $corners {
  set view [read_paths $work/${corner}_view/paths.txt]
  set flat [read_paths $work/${corner}_flat/paths.txt]
  set differences {}
  set untimed 0
  set single {}
  foreach key [lsort -unique [concat [dict keys $view] [dict keys $flat]]] {
    if {![dict exists $view $key] || ![dict exists $flat $key]} {
      set side [expr {[dict exists $view $key] ? "view" : "flat"}]
      if {[dict get [set $side] $key] ne {none none}} {
        puts "own-tile-edge: MISS $corner: [lindex $key 1]/[lindex $key 2] has paths on the $side side and no pin on the other"
        incr unmatched
      } else {
        dict set single "$side [lindex $key 2]" 1
      }
      continue
    }
    foreach check {setup hold} a [dict get $view $key] b [dict get $flat $key] {
      if {$a eq "none" && $b eq "none"} {
        incr untimed
        continue
      }
      if {$a eq "none" || $b eq "none"} {
        puts "own-tile-edge: MISS $corner: no $check path through [lindex $key 1]/[lindex $key 2] on the [expr {$a eq "none" ? "view" : "flat"}] side"
        incr unmatched
        continue
      }
      dict lappend differences "[lindex $key 0] $check" [list [expr {$a - $b}] "[lindex $key 1]/[lindex $key 2]"]
    }
  }
  if {![dict size $differences]} {
    puts "own-tile-edge: MISS $corner: no boundary path was timed"
    incr unmatched
  }
  foreach group {"in setup" "in hold" "out setup" "out hold"} {
    if {![dict exists $differences $group]} {
      puts "own-tile-edge: MISS $corner: no $group path was timed"
      incr unmatched
      continue
    }
    set values [dict get $differences $group]
    set sorted [lsort -real -index 0 $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + [lindex $value 0]}]
    }
    lassign [lindex $sorted end] high high_pin
    lassign [lindex $sorted 0] low low_pin
    puts [format "own-tile-edge: %s %s %-9s %4d pins, view minus flat slack: worst %+.1f ps (%s), mean %+.1f ps, least %+.1f ps (%s)" \
      $mode $corner $group [llength $values] $high $high_pin [expr {$sum / [llength $values]}] $low $low_pin]
  }
  puts "own-tile-edge: $mode $corner: $untimed pin checks without a path on either side"
  foreach entry [lsort [dict keys $single]] {
    puts "own-tile-edge: $mode $corner: [lindex $entry 1] is a pin of the [lindex $entry 0] side only, without a path"
  }
}
exit [expr {$unmatched > 0}]
