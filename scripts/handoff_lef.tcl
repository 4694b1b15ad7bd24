set platform $::env(PLATFORM_DIR)
set label "handoff-lef: $::env(HANDOFF_DESIGN)"
set misses 0

proc miss {text} {
  incr ::misses
  puts "$::label: MISS $text"
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# the abstract, in a database of its own
set abstract [odb::dbDatabase_create]
odb::read_lef $abstract $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $abstract $::env(HANDOFF_LEF)
set master [$abstract findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "$label: FAIL, $::env(HANDOFF_LEF) has no MACRO [$block getName]"
  exit 1
}
if {[[$abstract getTech] getDbUnitsPerMicron] != $dbu} {
  puts "$label: FAIL, the LEF's database units differ from the database's"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# size
set size "[um [$master getWidth]] x [um [$master getHeight]]"
set die_size "[um [$die dx]] x [um [$die dy]]"
if {$size ne $die_size} {
  miss "SIZE $size um, the database's die is $die_size um"
}
if {[$master getOrigin] ne {0 0}} {
  miss "ORIGIN [$master getOrigin] instead of 0 0"
}

# pins by name, with direction, use and shapes
# The die's lower left corner is the abstract's origin.
set database_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]] \
        [um [expr {[$box xMax] - [$die xMin]}]] [um [expr {[$box yMax] - [$die yMin]}]]]
    }
  }
  dict set database_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      lappend shapes [list [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

dict for {name pin} $database_pins {
  if {![dict exists $lef_pins $name]} {
    miss "pin $name of the database is not in the LEF"
    continue
  }
  lassign $pin direction use shapes
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  if {$lef_direction ne $direction || $lef_use ne $use} {
    miss "pin $name is $lef_direction $lef_use in the LEF, $direction $use in the database"
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  if {$lef_layers ne $layers} {
    miss "pin $name is on $lef_layers in the LEF, on $layers in the database"
  } elseif {$lef_shapes ne $shapes} {
    miss "pin $name has [llength $lef_shapes] shapes in the LEF and [llength $shapes] in the database, not all alike"
  }
}
dict for {name pin} $lef_pins {
  if {![dict exists $database_pins $name]} {
    miss "pin $name of the LEF is not in the database"
  }
}

if {$misses} {
  puts "$label: FAIL, $misses differences between $::env(HANDOFF_LEF) and $::env(HANDOFF_ODB)"
  exit 1
}
puts "$label: PASS, [dict size $lef_pins] pins alike in name, direction, use, layer and shape, SIZE $size um equal to the die"
