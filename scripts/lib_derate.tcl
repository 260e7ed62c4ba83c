proc stop {message} {
  puts "LIBERTY DERATE FAIL: $message"
  exit 1
}

lassign $argv aged plain corner grade_sdc grade_script
if {$grade_script eq "" || [llength $argv] != 5} {
  stop "usage: lib_derate.tcl AGED_LIBERTY PLAIN_LIBERTY CORNER GRADE_SDC GRADE_TCL"
}
foreach path [list $aged $plain $grade_sdc $grade_script] {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
}

# OCV and aging factors named by the grade script
set file [open $grade_script]
set text [read $file]
close $file
if {![regexp {array set grade \{([^\}]*)\}} $text -> defaults]} {
  stop "$grade_script keeps no 'array set grade' list"
}
array set grade $defaults
foreach key {late early aging fast_early} {
  if {![info exists grade($key)] || ![string is double -strict $grade($key)]} {
    stop "$grade_script gives no number for $key"
  }
}

# the corner's cell derates, each the OCV alone or the OCV with the named aging
set file [open $grade_sdc]
set text [read $file]
close $file
if {![regexp "\\m$corner \\{(\[^\}\]*)\\}" $text -> block]} {
  stop "$grade_sdc has no corner $corner"
}
foreach side {late early} {
  if {![regexp "set_timing_derate -$side -cell_delay (\[0-9.\]+)" $block -> derate($side)]} {
    stop "$grade_sdc gives no $side cell derate at $corner"
  }
}
set factor(late) ""
foreach candidate [list 1.0 $grade(aging)] {
  if {abs($derate(late) - $grade(late) * $candidate) < 1e-6} { set factor(late) $candidate }
}
set factor(early) ""
foreach candidate [list 1.0 $grade(fast_early)] {
  if {abs($derate(early) - $grade(early) * $candidate) < 1e-6} { set factor(early) $candidate }
}
if {$factor(late) eq "" || $factor(early) eq ""} {
  stop "the cell derates $derate(late) late and $derate(early) early at $corner are not the grade's OCV times its aging"
}

# library name and the timing groups of a view, each as {key tables}
proc read_view {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set library ""
  set groups {}
  set pin ""
  set group ""
  set table ""
  set inside 0
  foreach line $lines {
    if {$library eq "" && [regexp {^\s*library\s*\(\s*([^)\s]+)\s*\)} $line -> library]} continue
    if {$group eq ""} {
      if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set group [dict create pin $pin related "" type "" side late]
        set tables {}
        set depth 1
      }
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      dict set group related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> name]} {
      dict set group type $name
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      dict set group side early
    } elseif {[regexp {^\s*([a-z_0-9]+)\s*\(} $line -> name] && $name ne "values"} {
      set table $name
    }
    if {[regexp {^\s*values\s*\(} $line]} {
      set inside 1
    }
    if {$inside} {
      foreach quoted [regexp -all -inline {"[^"]*"} $line] {
        foreach word [split [string trim $quoted \"] ,] {
          dict lappend tables $table [string trim $word]
        }
      }
      if {[string first ");" $line] >= 0} { set inside 0 }
    }
    if {$depth == 0} {
      lappend groups [list [dict get $group pin] [dict get $group related] [dict get $group type] [dict get $group side]] \
        $tables
      set group ""
    }
  }
  return [list $library $groups]
}

lassign [read_view $plain] plain_library plain_groups
lassign [read_view $aged] aged_library aged_groups
set problems {}
if {$aged_library ne "${plain_library}_aged"} {
  lappend problems "library $aged_library is not ${plain_library}_aged"
}
set plain_count [expr {[llength $plain_groups] / 2}]
set aged_count [expr {[llength $aged_groups] / 2}]
if {$plain_count != $aged_count} {
  lappend problems "$aged_count timing arcs against $plain_count in the plain view"
}

# largest clock insertion per clock pin, from the plain view
foreach {key tables} $plain_groups {
  lassign $key pin related type side
  if {$type eq "max_clock_tree_path"} {
    foreach {table values} $tables {
      foreach value $values {
        if {![info exists insertion($pin)] || $value > $insertion($pin)} { set insertion($pin) $value }
      }
    }
  }
}

# every table value against the plain one with the aging applied
set late $factor(late)
set early $factor(early)
set checked 0
set wrong 0
set example ""
foreach {key tables} $plain_groups {aged_key aged_tables} $aged_groups {
  if {$key ne $aged_key} {
    lappend problems "arc {$aged_key} stands where the plain view has {$key}"
    break
  }
  lassign $key pin related type side
  set clock 0.0
  if {[regexp {^(setup|recovery|hold|removal)_} $type]} {
    if {![info exists insertion($related)]} {
      lappend problems "clock $related has no max_clock_tree_path"
      break
    }
    set clock $insertion($related)
  }
  foreach {table values} $tables {
    set aged_values [expr {[dict exists $aged_tables $table] ? [dict get $aged_tables $table] : {}}]
    if {[llength $aged_values] != [llength $values]} {
      lappend problems "$table of $related to $pin ($type) has [llength $aged_values] values against [llength $values]"
      continue
    }
    foreach value $values aged_value $aged_values {
      if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} {
        set expected $value
      } elseif {[regexp {^(setup|recovery)_} $type]} {
        set expected [expr {$late * ($value + $clock) - $early * $clock}]
      } elseif {[regexp {^(hold|removal)_} $type]} {
        set expected [expr {$early * $value + ($late - $early) * $clock}]
      } elseif {$side eq "early" || $type eq "min_clock_tree_path"} {
        set expected [expr {$early * $value}]
      } else {
        set expected [expr {$late * $value}]
      }
      incr checked
      if {abs($aged_value - $expected) > 1.5e-5} {
        incr wrong
        if {$example eq ""} {
          set arc [expr {$related eq "" ? $pin : "$related to $pin"}]
          set example [format "%s of %s (%s) is %s, the plain %s aged gives %.5f" \
            $table $arc $type $aged_value $value $expected]
        }
      }
    }
  }
}
if {$wrong} {
  lappend problems "$wrong of $checked table values are not the plain view aged by $late late and $early early, e.g. $example"
}
if {!$checked} {
  lappend problems "no table value was compared"
}

if {[llength $problems]} {
  stop "[file tail $aged] at $corner: [join $problems {, and }]"
}
puts [format "LIBERTY DERATE PASS: %s at %s, %d arcs and %d table values are the plain %s aged by %s late and %s early" \
  [file tail $aged] $corner $aged_count $checked [file tail $plain] $late $early]
