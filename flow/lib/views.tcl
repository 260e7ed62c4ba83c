# abstract and timing views of a hardened level, one corner a session
source $::env(FLOW_DIR)/lib/kit.tcl
read_db $::env(OUT)/$::env(FROM).odb
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/read_constraints.tcl
source $::env(FLOW_DIR)/lib/rc.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# the outline less the openings, in bands between the openings' edges; a run of x that stays free from one
# band to the next grows into one rectangle
proc blocked_rectangles {left bottom right top holes} {
  set ys [list $bottom $top]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set open_runs {}
  set rectangles {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $y0 && $hy1 >= $y1} {
        lappend covered [list $hx0 $hx1]
      }
    }
    set runs {}
    set x $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span hx0 hx1
      if {$hx0 > $x} {
        lappend runs [list $x $hx0]
      }
      set x [expr {max($x, $hx1)}]
    }
    if {$x < $right} {
      lappend runs [list $x $right]
    }
    set next_runs {}
    foreach run $runs {
      if {[dict exists $open_runs $run]} {
        dict set next_runs $run [dict get $open_runs $run]
      } else {
        dict set next_runs $run $y0
      }
    }
    dict for {run start} $open_runs {
      if {![dict exists $next_runs $run]} {
        lappend rectangles [list {*}$run $start $y0]
      }
    }
    set open_runs $next_runs
  }
  dict for {run start} $open_runs {
    lappend rectangles [list {*}$run $start $top]
  }
  return [lmap rectangle $rectangles {
    lassign $rectangle x0 x1 y0 y1
    list $x0 $y0 $x1 $y1
  }]
}

if {$::env(VIEW) ne "lef"} {
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -corner $::env(CORNERS) $::env(VIEW_OUT)
} elseif {![info exists abstract_blocked_layers]} {
  write_abstract_lef $::env(VIEW_OUT)
} else {
  # the writer gives the pins with their antenna figures and the TopMetal1 straps, but its obstructions below
  # leave gaps between the merged shapes, and the top's router ran wire through them, so the blocked layers are
  # written anew
  set written $::env(VIEW_OUT).writer
  write_abstract_lef $written

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [$block getDieArea]
  set left [$outline xMin]
  set bottom [$outline yMin]
  set right [$outline xMax]
  set top [$outline yMax]
  set access [expr {round($abstract_pin_access * $dbu)}]

  # pin openings, each from the pin to the nearest edge of the outline
  array set openings {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $abstract_blocked_layers} {
          error "abstract: pin [$bterm getName] on $layer, outside the blocked layers"
        }
        set x0 [expr {max($left, [$box xMin] - $access)}]
        set y0 [expr {max($bottom, [$box yMin] - $access)}]
        set x1 [expr {min($right, [$box xMax] + $access)}]
        set y1 [expr {min($top, [$box yMax] + $access)}]
        set edge [lindex [lsort -integer -index 1 [list \
          [list west [expr {[$box xMin] - $left}]] [list east [expr {$right - [$box xMax]}]] \
          [list south [expr {[$box yMin] - $bottom}]] [list north [expr {$top - [$box yMax]}]]]] 0 0]
        switch $edge {
          west {set x0 $left}
          east {set x1 $right}
          south {set y0 $bottom}
          north {set y1 $top}
        }
        lappend openings($layer) [list $x0 $y0 $x1 $y1]
      }
      incr pins
    }
  }

  set obstruction {}
  foreach layer $abstract_blocked_layers {
    set holes [expr {[info exists openings($layer)] ? $openings($layer) : {}}]
    lappend obstruction "    LAYER $layer ;"
    foreach rectangle [blocked_rectangles $left $bottom $right $top $holes] {
      lappend obstruction "     RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $dbu}]}]] ;"
    }
    puts "abstract: $layer blocked but for [llength $holes] pin openings"
  }

  # the writer's obstructions on the blocked layers give way to the new ones; those above stay
  set source [open $written]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set result {}
  set in_obstruction 0
  set keep 1
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstruction 1
      lappend result $line {*}$obstruction
      continue
    }
    if {$in_obstruction && $line eq "  END"} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer ni $abstract_blocked_layers}]
    }
    if {$keep} {
      lappend result $line
    }
  }
  if {[lsearch -exact $result "  OBS"] < 0} {
    error "abstract: the writer gave no obstructions"
  }
  set target [open $::env(VIEW_OUT) w]
  puts $target [join $result "\n"]
  close $target
  file delete $written
  puts "abstract: $pins pins with openings of $abstract_pin_access um"
}
