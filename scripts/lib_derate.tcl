proc stop {message} {
  puts "LIBERTY DERATE FAIL: $message"
  exit 1
}

lassign $argv lib corner grade
if {$grade eq ""} {
  stop "usage: lib_derate.tcl LIBERTY CORNER GRADE_SDC"
}
foreach path [list $lib $grade] {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
}

# the grade's derates of this corner
set file [open $grade]
set text [read $file]
close $file
if {![regexp "\\m$corner \\{(\[^\}\]*)\\}" $text -> block]} {
  stop "$grade has no corner $corner"
}
set late {}
set early {}
foreach {-> side value} [regexp -all -inline {set_timing_derate -(late|early) -\S+ ([0-9.]+)} $block] {
  lappend $side $value
}
if {![llength $late] || ![llength $early]} {
  stop "$grade gives no late and early derate at $corner"
}
set least [expr {[tcl::mathfunc::min {*}$late] / [tcl::mathfunc::max {*}$early]}]

# first table entry of every clock-to-output arc, one per timing group
set arcs {}
set pin ""
set related ""
set type ""
set edge ""
set file [open $lib]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
    set related $name
  } elseif {[regexp {^\s*timing_type\s*:\s*"?([a-z_]+)} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> name]} {
    set edge $name
  }
  if {$edge ne "" && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
    if {$type in {rising_edge falling_edge}} {
      dict lappend arcs "$pin from $related $edge" $value
    }
    set edge ""
  }
}
close $file

# with the derates in force, an arc's late delay exceeds its early one by at least the ratio of the derates
set checked 0
set short {}
dict for {arc values} $arcs {
  if {[llength $values] < 2} continue
  incr checked
  set ratio [expr {[tcl::mathfunc::max {*}$values] / [tcl::mathfunc::min {*}$values]}]
  if {$ratio < $least * 0.99} {
    lappend short [list $ratio $arc {*}[lsort -real $values]]
  }
}
if {!$checked} {
  stop "$lib holds one delay for each clock-to-output arc, so no early and late delay can be compared"
}
if {[llength $short]} {
  lassign [lindex [lsort -real -index 0 $short] 0] ratio arc low high
  stop [format "%d of %d clock-to-output arcs in %s are not derated at %s, e.g. %s early %.4f late %.4f ns (ratio %.3f, the grade asks for at least %.3f)" \
    [llength $short] $checked [file tail $lib] $corner $arc $low $high $ratio $least]
}
puts [format "LIBERTY DERATE PASS: %d clock-to-output arcs in %s have late over early of at least %.3f at %s" \
  $checked [file tail $lib] $least $corner]
