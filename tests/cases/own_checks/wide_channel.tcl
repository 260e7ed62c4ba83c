lassign $argv source target part_lef widen_um
if {$widen_um eq ""} {
  puts stderr "usage: tclsh wide_channel.tcl TOP.def OUT.def dsc_part.lef WIDEN_UM"
  exit 2
}

# partition width from its abstract
set lef [open $part_lef]
set text [read $lef]
close $lef
if {![regexp {MACRO dsc_part\s.*?SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> part_w part_h]} {
  puts stderr "no size of dsc_part in $part_lef"
  exit 1
}

set in [open $source]
set lines [split [read $in] "\n"]
close $in
set units 1000
set places {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^\s+- (\S+) dsc_part .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
    if {$orient ni {N S FN FS}} {
      puts stderr "$name is turned ($orient)"
      exit 1
    }
    lappend places [list $index $name $x $y]
  }
}
if {[llength $places] != 4} {
  puts stderr "[llength $places] partitions in $source"
  exit 1
}

# the north pair's east partition moves east, away from its neighbour
set north [lrange [lsort -integer -index 3 $places] 2 3]
lassign [lsort -integer -index 2 $north] west east
lassign $east index name x y
set shift [expr {round($widen_um * $units)}]
set line [lindex $lines $index]
regsub {\( (-?\d+) (-?\d+) \)} $line "( [expr {$x + $shift}] $y )" line
lset lines $index $line
set gap [expr {($x + $shift - [lindex $west 2]) / double($units) - $part_w}]

set out [open $target w]
puts -nonewline $out [join $lines "\n"]
close $out
puts [format "P0/P1 channel %.2f um" $gap]
