# a bad copy of a routed DEF for the trunk check's refusal test: the first Metal4 trunk piece of 20 um or more moves
# to Metal2 (fault metal2), or is written at the default width (fault taper), which no ruled wire covers
lassign $argv fault source target
if {$fault ni {metal2 taper} || $source eq "" || $target eq ""} {
  puts stderr "usage: tclsh trunk_fault.tcl metal2|taper ROUTED.def OUT.def"
  exit 2
}

set in [open $source]
set out [open $target w]
set units 1000
set shortest 20.0
set in_nets 0
set net ""
set trunk 0
set moved ""
while {[gets $in line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  }
  if {$in_nets && $moved eq ""} {
    if {[regexp {^\s+- (\S+)} $line -> name]} {
      set net $name
      set trunk 0
    }
    if {[string match "*+ USE CLOCK*" $line] && [string match "*NONDEFAULTRULE*" $line]} {
      set trunk 1
    }

    # a plain two-point wire with no via, so that the copy still reads
    if {$trunk && [regexp {^(\s+(?:\+ ROUTED|NEW) )Metal4 (\( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*;?\s*)$} $line -> head rest x0 y0 x1 y1]} {
      set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
      set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
      if {abs($x1 - $x0) + abs($y1 - $y0) >= $shortest * $units} {
        set line [expr {$fault eq "metal2" ? "${head}Metal2 $rest" : "${head}Metal4 TAPER $rest"}]
        set moved $net
      }
    }
  }
  puts $out $line
}
close $in
close $out

if {$moved eq ""} {
  puts stderr "no Metal4 trunk wire of $shortest um or more in $source"
  exit 1
}
puts $moved
