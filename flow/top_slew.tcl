# Slew at the top's north input ports, on the routed database after the Vt
# stage. The ECO's incremental global route keeps a port net's new guides off M7
# over the tiles: in rebuild-5 the net of scan_in[8] ran 218 um along the die's
# top edge on M6 and down the edge of u_tile1 on M5 to its buffer wire8383 in
# the spine, and read 349 ps at the slow corner against the 320 ps limit, which
# neither the ECO nor the Vt stage timed after routing. The channels between the
# tiles have no rows, so no buffer can sit nearer the pin (a BUFx4f straight
# below it read 372 ps), and the same net at twice the width read 349.8 ps.
# Here every pin over the slew limit on the extracted database must be the one
# load of a north input port. That net gets guides straight down M7 from the
# pin to the spine and along M4 to its load, and is routed again among the held
# wires. Any other pin over the limit stops the stage.
source scripts/top_back_setup.tcl

set ::clock_tree_built 1
load_checkpoint $out_dir/8_vt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $out_dir/8_vt.spef
}

# pins over the limit
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set pins {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend pins $pin
  }
}
set pins [lsort -unique $pins]
if {[llength $pins] != [sta::max_slew_violation_count]} {
  error "slew: [sta::max_slew_violation_count] slew violations, [llength $pins] pins read from the report"
}
puts "slew: [llength $pins] pins over the limit: $pins"

set ports {}
foreach pin $pins {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list {[} {\[} {]} {\]}] $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "slew: no cell $inst_name in the database"
  }
  set net [[$inst findITerm $term] getNet]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
    error "slew: $pin is over the limit on net [$net getName], which no input port drives"
  }
  lappend ports [lindex $bterms 0]
}

# guides of a north port's net
# A straight M7 column from the pin to the spine's top row, an M4 strip along that
# row to the net's one load, and a stack down to it.
proc add_guide {net layer via x1 y1 x2 y2} {
  set tech [[ord::get_db] getTech]
  set box [odb::new_Rect $x1 $y1 $x2 $y2]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
  odb::delete_Rect $box
}

set changed {}
if {[llength $ports]} {
  set gcell [expr {round(0.57 * $dbu)}]
  foreach bterm [lsort -unique $ports] {
    set net [$bterm getNet]
    set loads [$net getITerms]
    set box [$bterm getBBox]
    if {[llength $loads] != 1 || [$box yMax] != [[$block getDieArea] yMax]} {
      error "slew: [$bterm getName] is not a north port with one load"
    }
    lassign [[lindex $loads 0] getAvgXY] ok lx ly
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set column [expr {$px / $gcell * $gcell}]
    set row [expr {$ly / $gcell * $gcell}]
    set load_column [expr {$lx / $gcell * $gcell}]
    set top [[$block getDieArea] yMax]
    set left [expr {min($column, $load_column)}]
    set right [expr {max($column, $load_column) + $gcell}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    foreach {layer via} {M6 M7 M7 M6} {
      add_guide $net $layer $via $column [expr {$top - $gcell}] [expr {$column + $gcell}] $top
    }
    add_guide $net M7 M7 $column $row [expr {$column + $gcell}] $top
    foreach {layer via} {M6 M7 M5 M6 M4 M5} {
      add_guide $net $layer $via $column $row [expr {$column + $gcell}] [expr {$row + 2 * $gcell}]
    }
    add_guide $net M4 M4 $left $row $right [expr {$row + 2 * $gcell}]
    foreach {layer via} {M3 M4 M2 M3 M1 M2} {
      add_guide $net $layer $via $load_column $row [expr {$load_column + $gcell}] [expr {$row + 2 * $gcell}]
    }
    lappend changed [$net getName]
    puts [format "slew: %s routed again straight down M7 at x = %.3f um to its load at (%.3f, %.3f) um" \
      [$bterm getName] [expr {double($px) / $dbu}] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
  }

  source scripts/eco_route.tcl
  set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
  route_changed_nets $changed $out_dir/reports/8_slew_drc.rpt $::env(TOP_ECO_ROUND_STEPS)
}
puts "slew: [llength $changed] nets routed again"
write_db $out_dir/8_slew.odb
