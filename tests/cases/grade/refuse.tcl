set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set scratch [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] grade_refuse.[pid]]
file mkdir $scratch

# a library that allows less than the grade's 1.0 ns on data nets
set tight [file join $scratch tight_slow.lib]
set channel [open $tight w]
puts $channel {library (tight_cells) {
  time_unit : "1ns";
  default_max_transition : 0.8;
  default_max_fanout : 8;
  cell (tight_buf) {
    pin (A) { direction : input; }
  }
}}
close $channel

set cases [list \
    "tighter kit limit" [list -extra_lib slow_1p08V_125C=$tight] {above the default_max_transition 0.8 ns} \
    "late derate below 1" {-late 0.98} {late derate 0.98 is below 1} \
]

set passed 0
set failed 0
foreach {name words expected} $cases {
    set output [file join $scratch [string map {" " _} $name].sdc]
    set status [catch {exec tclsh [file join $root scripts grade.tcl] {*}$words $output} message options]
    set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
    if {$code == 1 && [string match "*refused*$expected*" $message] && ![file exists $output]} {
        puts "pass  $name: $message"
        incr passed
    } else {
        puts "FAIL  $name: exit $code, $message"
        incr failed
    }
}

file delete -force $scratch
puts "grade: $passed passed, $failed failed"
exit [expr {$failed > 0}]
