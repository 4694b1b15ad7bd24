read_db $::env(IMAGE_ODB)

# cells, tiles and pins without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Cells are below a pixel at this scale, so the placed top shows their density.
# The routed top (IMAGE_WIRES=1) shows its signal wires instead, with the
# fill left out.
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin 4.0
save_image -width 1200 -area [list \
    [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]] \
    $::env(IMAGE)
