source [file join [file dirname [info script]] handoff_setup.tcl]

set label "handoff-sdc: $::env(HANDOFF_DESIGN) [file tail $::env(HANDOFF_SDC)]"
if {$::env(HANDOFF_CLOCK_TREE)} {
  set ::clock_tree_built 1
  append label " after the clock tree"
} else {
  append label " with ideal clocks"
}

sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
set text [sta::redirect_string_end]
if {$failed} {
  append text "Error: $message\n"
}
puts -nonewline $text

set messages 0
foreach line [split $text "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "$label: MISS $line"
    incr messages
  }
}
if {$messages} {
  puts "$label: FAIL, $messages warnings or errors while it was read"
  exit 1
}
puts "$label: PASS, read with no warning"
