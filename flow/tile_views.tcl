set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(TILE_OUT)
set view_dir $out_dir/views
set corner $::env(TILE_VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set ram_lib_dir $::env(TILE_RAM_LIB_DIR)
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
suppress_message STA 1212

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach ram {fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$ram.lef
}

# timing views
# One corner a session, so the view gets this corner's clock-to-output and
# not the slowest one loaded. The tile setup knows only slow and fast, so
# the libraries are read here.
foreach flavor {LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach ram {fakeram7_256x32 fakeram7_64x256} {
  read_liberty $ram_lib_dir/$ram.lib
}

read_db $out_dir/9_final.odb
set ::clock_tree_built 1
read_sdc $view_dir/cgra_tile.sdc

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/cgra_tile_$corner.spef
read_spef $view_dir/cgra_tile_$corner.spef

# figures at this corner
source scripts/tile_back_report.tcl
set figures [open $view_dir/cgra_tile_$corner.rpt w]
puts $figures "setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]"
puts $figures "setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]"
puts $figures "hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]"
puts $figures "hold_tns_ps [picoseconds [sta::total_negative_slack_cmd min]]"
lassign [::clock_arrival::measure clk] name pins means
set times [lmap {pin corners} $pins {lindex $corners 1}]
puts $figures "clock_latency_mean_ps [picoseconds [lindex $means 1]]"
puts $figures "clock_skew_ps [picoseconds [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]"
puts $figures "clock_pin_slew_ps [format %.1f [clock_pin_slew]]"
close $figures
puts [exec cat $view_dir/cgra_tile_$corner.rpt]
report_checks -path_delay min_max -format full_clock > $view_dir/cgra_tile_${corner}_paths.rpt

# views for the top
write_timing_model -library_name cgra_tile_$corner -cell_name cgra_tile \
  $view_dir/cgra_tile_$corner.model.lib

# port timing
# write_timing_model sets the constraints' derates aside and gives each output
# one arc, from its latest path, which the top then times early as well. The top
# derates a tile's arcs but not its checks, so the checks are measured here with
# the derates, and every output gets a second arc from its earliest path,
# measured without them.
proc port_margin {port rf side} {
  set worst ""
  foreach end [find_timing_paths -${rf}_from $port -path_delay $side \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set clock [$end target_clk_delay]
    set margin [expr {$side eq "max" ? $data - $clock + [$end margin] : $clock - $data + [$end margin]}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

set checks {}
foreach port [all_inputs] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    continue
  }
  foreach {side kind} {max setup_rising min hold_rising} {
    foreach rf {rise fall} {
      set margin [port_margin $port $rf $side]
      if {$margin ne ""} {
        dict set checks [get_full_name $port] $kind ${rf}_constraint [expr {1e12 * $margin}]
      }
    }
  }
}

unset_timing_derate
sta::worst_slack_cmd max
set early {}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set latest [sta::vertex_worst_arrival_path_rf $vertex $rf max]
    set earliest [sta::vertex_worst_arrival_path_rf $vertex $rf min]
    if {$latest in {"" NULL} || $earliest in {"" NULL}} {
      continue
    }
    set name [get_full_name $port]
    dict set early $name cell_$rf [expr {1e12 * ([$earliest arrival] - [$latest arrival])}]
    set slews [lmap side {min max} {sta::time_ui_sta [get_property $pin slew_${side}_$rf]}]
    dict set early $name ${rf}_transition [expr {1e12 * ([lindex $slews 0] - [lindex $slews 1])}]
  }
}

# The model is rewritten group by group: check values are replaced, and each
# rising_edge group is followed by a copy moved by its output's early offsets.
# OpenSTA merges groups that share pins, type and condition, so the copy holds
# a condition that is true after every rising edge: clk high.
proc mend_values {lines change data} {
  set mended {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s+(\w+)\(\w+\) \{$} $line -> name]} {
      set table $name
    }
    if {[regexp {^(\s+values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set line $head[join [lmap value [split $values ,] {apply $change $data $table [string trim $value]}] ,]$tail
    }
    lappend mended $line
  }
  return $mended
}

proc mend_model {source target checks early} {
  set file [open $source]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "views: the model's time unit is not 1ps"
  }
  set lines [split $text \n]
  set mended {}
  set group {}
  set pin ""
  set counts {checks 0 early 0}
  foreach line $lines {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      lappend mended $line
      continue
    }
    if {$line eq "      timing() \{"} {
      set group [list $line]
      continue
    }
    if {![llength $group]} {
      lappend mended $line
      continue
    }
    lappend group $line
    if {$line ne "      \}"} {
      continue
    }
    if {![regexp {timing_type : (\w+);} [join $group \n] -> kind]} {
      error "views: a timing group of $pin has no timing_type"
    }
    switch -- $kind {
      setup_rising - hold_rising {
        if {![dict exists $checks $pin $kind]} {
          error "views: no measured $kind margin for $pin"
        }
        set values [dict get $checks $pin $kind]
        set group [mend_values $group {{values table value} {
          if {![dict exists $values $table]} {
            error "views: no $table margin"
          }
          format %.5f [dict get $values $table]
        }} $values]
        dict incr counts checks
        lappend mended {*}$group
      }
      rising_edge {
        if {![dict exists $early $pin]} {
          error "views: no early offsets for $pin"
        }
        set offsets [dict get $early $pin]
        set copy [mend_values $group {{offsets table value} {
          if {![dict exists $offsets $table]} {
            error "views: no early $table offset"
          }
          format %.5f [expr {$value + [dict get $offsets $table]}]
        }} $offsets]
        lappend mended {*}$group {*}[linsert $copy 1 {        when : "clk";}]
        dict incr counts early
      }
      min_clock_tree_path - max_clock_tree_path {
        lappend mended {*}$group
      }
      default {
        error "views: unexpected $kind group on $pin"
      }
    }
    set group {}
  }
  set file [open $target w]
  puts -nonewline $file [join $mended \n]
  close $file
  return $counts
}

set counts [mend_model $view_dir/cgra_tile_$corner.model.lib $view_dir/cgra_tile_$corner.lib $checks $early]
if {[dict get $counts checks] == 0 || [dict get $counts early] == 0} {
  error "views: the model has [dict get $counts checks] checks and [dict get $counts early] clock-to-output arcs"
}
file delete $view_dir/cgra_tile_$corner.model.lib
puts "views: [dict get $counts checks] derated checks, [dict get $counts early] early arcs"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cgra_tile.lef
}
