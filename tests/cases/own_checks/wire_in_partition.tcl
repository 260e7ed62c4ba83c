lassign $argv source target part_lef length_um
if {$length_um eq ""} {
  puts stderr "usage: tclsh wire_in_partition.tcl TOP.def OUT.def dsc_part.lef LENGTH_UM"
  exit 2
}

# partition size from its abstract
set lef [open $part_lef]
set text [read $lef]
close $lef
if {![regexp {MACRO dsc_part\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> part_w part_h]} {
  puts stderr "no size of dsc_part in $part_lef"
  exit 1
}

set in [open $source]
set lines [split [read $in] "\n"]
close $in
set units 1000
set place ""
set in_nets 0
set net ""
set target_index -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {$place eq "" && [regexp {^\s+- (\S+) dsc_part .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
    set place [list $name $x $y]
  }
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s+- (\S+)} $line -> name]} {
    set net $name
  }

  # the first signal net with a routed path that goes on past its first line
  if {[regexp {^\s+\+ ROUTED Metal} $line] && ![string match "*;" [string trim $line]] && [regexp {^net\d+$} $net]} {
    set target_index $index
    break
  }
}
if {$place eq "" || $target_index < 0} {
  puts stderr "no placed partition or no routed net in $source"
  exit 1
}

# a straight Metal3 wire across the middle of the partition, on the net's own path
lassign $place name x y
set x0 [expr {$x + round(($part_w / 2.0) * $units)}]
set y0 [expr {$y + round(($part_h / 2.0) * $units)}]
set x1 [expr {$x0 + round($length_um * $units)}]
set lines [linsert $lines [expr {$target_index + 1}] "      NEW Metal3 ( $x0 $y0 ) ( $x1 * )"]

set out [open $target w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "$net $name"
