set verdict "HANDOFF SDC"
source [file join [file dirname [info script]] read_routed.tcl]

if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  stop "OUT is not set"
}

# the mode's constraints on the routed tree, with the grade's derates of this corner
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) [string map {typ typical} $corner]
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "cannot read $::env(SDC): $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# the timer holds every budget as a number, so its own copy of the constraints needs no helper
write_sdc -no_timestamp -digits 6 $::env(OUT)

set text [read [set file [open $::env(OUT)]]]
close $file
if {[regexp -line {^.*\m(source|at_mean_arrival|mean_clock_arrival|expr)\M.*$} $text line]} {
  stop "$::env(OUT) is not resolved to numbers: $line"
}
if {![regexp {set_timing_derate} $text]} {
  stop "$::env(OUT) holds no derate of the grade"
}
if {![regexp {set_propagated_clock} $text]} {
  stop "$::env(OUT) leaves the clocks ideal"
}
puts "HANDOFF SDC PASS: $design $mode at $cell_corner written to $::env(OUT)"
