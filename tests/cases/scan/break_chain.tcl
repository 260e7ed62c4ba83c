#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
  puts stderr "usage: break_chain.tcl NETLIST COPY ?FLOP_NUMBER?"
  exit 2
}
lassign $argv source copy wanted

set input [open $source r]
set lines [split [read $input] "\n"]
close $input

# scan flops in netlist order
set starts {}
set index 0
foreach line $lines {
  if {[regexp {^\s*sg13g2_sdf\S+\s+(\S+)\s*\(} $line]} {
    lappend starts $index
  }
  incr index
}
if {[llength $starts] == 0} {
  puts stderr "no scan flop in $source"
  exit 1
}
if {$wanted eq ""} {
  set wanted [expr {[llength $starts] / 2}]
}
if {$wanted < 0 || $wanted >= [llength $starts]} {
  puts stderr "flop $wanted is out of range, $source holds [llength $starts] scan flops"
  exit 1
}

# the chosen flop takes its Q at SCD, which cuts the chain there
set first [lindex $starts $wanted]
set last $first
while {![string match "*);*" [lindex $lines $last]]} {
  incr last
}
set cell [join [lrange $lines $first $last] "\n"]
regexp {^\s*\S+\s+(\S+)} $cell -> instance
if {![regexp {\.Q\(([^)]*)\)} $cell -> output] || ![regexp {\.SCD\(([^)]*)\)} $cell -> previous]} {
  puts stderr "flop $instance has no Q or SCD connection"
  exit 1
}
regsub {\.SCD\([^)]*\)} $cell ".SCD($output)" cell
set lines [lreplace $lines $first $last {*}[split $cell "\n"]]

set output_file [open $copy w]
puts -nonewline $output_file [join $lines "\n"]
close $output_file
puts "broken: flop $wanted of [llength $starts], [string trim $instance], SCD from [string trim $previous] to [string trim $output]"
