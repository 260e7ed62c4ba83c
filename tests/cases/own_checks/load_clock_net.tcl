lassign $argv source target pattern extra_pf
if {$extra_pf eq ""} {
  puts stderr "usage: tclsh load_clock_net.tcl ROUTED.spef OUT.spef NET_OR_PIN_PATTERN EXTRA_PF"
  exit 2
}

# the first net whose name or one of whose pins (INSTANCE:PIN) matches the pattern gets EXTRA_PF
# more ground capacitance on its first node, and the net and its driver are printed
set in [open $source]
set out [open $target w]
set unit_pf 1.0
set names {}
set in_map 0
set block {}
set loaded ""

proc real_name {word} {
  global names
  if {[regexp {^(\*\d+)(:.*)?$} $word -> index rest] && [dict exists $names $index]} {
    return "[dict get $names $index]$rest"
  }
  return $word
}

while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set unit_pf [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
  }
  if {[string trim $line] eq "*NAME_MAP"} {
    set in_map 1
  } elseif {[regexp {^\*[A-Z]} $line]} {
    set in_map 0
  }
  if {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set names $index $name
  }

  if {[regexp {^\*D_NET\s} $line]} {
    set block [list $line]
    continue
  }
  if {![llength $block]} {
    puts $out $line
    continue
  }
  lappend block $line
  if {[string trim $line] ne "*END"} {
    continue
  }

  # a whole net is held until its *END, and lines are split by regexp because SPEF names keep their backslashes
  regexp {^(\S+)\s+(\S+)\s+(\S+)} [lindex $block 0] -> keyword name total
  set net [real_name $name]
  set match [string match $pattern $net]
  set driver $net
  foreach entry $block {
    if {![regexp {^\*([IP])\s+(\S+)\s+(\S)} $entry -> kind pin direction]} {
      continue
    }
    set pin [real_name $pin]
    if {[string match $pattern $pin]} {
      set match 1
    }
    if {($kind eq "I" && $direction eq "O") || ($kind eq "P" && $direction eq "I")} {
      set driver [string map {: /} $pin]
    }
  }
  if {$match && $loaded eq ""} {
    set extra [expr {$extra_pf / $unit_pf}]
    lset block 0 [format "%s %s %.6g" $keyword $name [expr {$total + $extra}]]
    set in_caps 0
    for {set index 1} {$index < [llength $block]} {incr index} {
      set entry [lindex $block $index]
      if {[string trim $entry] eq "*CAP"} {
        set in_caps 1
      } elseif {$in_caps && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s*$} $entry -> number node value]} {
        lset block $index [format "%s %s %.6g" $number $node [expr {$value + $extra}]]
        set loaded "$net $driver"
        break
      }
    }
  }
  foreach entry $block {
    puts $out $entry
  }
  set block {}
}
close $in
close $out

if {$loaded eq ""} {
  puts stderr "no net or pin matches $pattern in $source"
  exit 1
}
puts $loaded
