set verdict "HANDOFF SDC CHECK"
source [file join [file dirname [info script]] read_routed.tcl]

if {![info exists ::env(REPORT)] || ![file readable $::env(REPORT)]} {
  stop "no sign-off report to compare with"
}

# the helper picks its reference register afresh in each session, and a register beside sign-off's choice moves
# a port budget by well under a picosecond
set tolerance 0.001

# the hand-off constraints alone, in a session that never saw the sign-off helper
if {[llength [info commands at_mean_arrival]]} {
  stop "the sign-off helper is loaded"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "cannot read $::env(SDC): $message"
}

# sign-off also times recovery, removal and clock gating checks, which are timer settings and not part of an SDC
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set text [read [set file [open $::env(REPORT)]]]
close $file
set failures {}
foreach {side check} {max setup min hold} {
  set key ${check}_slack_${mode}_${cell_corner}_ns
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $text -> expected]} {
    stop "$::env(REPORT) has no figure $key"
  }
  set measured [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set difference [expr {$measured - $expected}]
  puts [format "%-8s %-6s %-5s %-16s sign-off %9.6f ns  hand-off SDC %9.6f ns  difference %9.6f ns" \
    $design $mode $check $cell_corner $expected $measured $difference]
  if {abs($difference) > $tolerance} {
    lappend failures "$check slack differs by [format %.6f $difference] ns"
  }
}
if {[llength $failures]} {
  stop "$design $mode at $cell_corner: [join $failures {, }]"
}
puts "HANDOFF SDC CHECK PASS: $design $mode at $cell_corner gives sign-off's worst slack within $tolerance ns"
