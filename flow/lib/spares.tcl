source $::env(FLOW_DIR)/$::env(DESIGN)/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set min_width [expr {round($spare_min_width * $dbu)}]

# the mix of one group; a spare must be a cell that repair may also use, so a dont_use cell stops the stage
set spare_mix {
  sg13g2_sdfrbpq_1 dff
  sg13g2_mux2_1 mux2
  sg13g2_buf_8 buf8
  sg13g2_buf_2 buf2
  sg13g2_and2_1 and2
  sg13g2_or2_1 or2
  sg13g2_nand2_1 nand2
  sg13g2_nor2_1 nor2
  sg13g2_inv_2 inv
  sg13g2_tielo tielo
  sg13g2_tiehi tiehi
}
foreach {cell label} $spare_mix {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: no cell $cell in the kit"
  }
  foreach lib_cell [get_lib_cells */$cell] {
    if {[get_property $lib_cell dont_use]} {
      error "spares: $cell is dont_use"
    }
  }
}

estimate_parasitics -placement
puts "spares: before insertion"
report_worst_slack -max
report_tns

# logic regions: row segments of the same span stacked into rectangles
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $row]
}
set regions {}
dict for {span segments} $spans {
  lassign $span x0 x1
  set stack {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment low high row
    if {[llength $stack] > 0 && $low != $y1} {
      lappend regions [list $x0 $y0 $x1 $y1 $stack]
      set stack {}
    }
    if {[llength $stack] == 0} {
      set y0 $low
    }
    set y1 $high
    lappend stack $row
  }
  lappend regions [list $x0 $y0 $x1 $y1 $stack]
}

# groups at the tile centres of each region wide and high enough to hold one
set group 0
set cells 0
set spares {}
foreach region [lsort -integer -index 1 [lsort -integer -index 0 $regions]] {
  lassign $region x0 y0 x1 y1 rows
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$width < $min_width || $height < $min_width} {
    puts [format "spares: no groups in rows of %.2f x %.2f um at (%.2f, %.2f)" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    continue
  }
  set columns [expr {int(ceil(double($width) / $pitch))}]
  set tiers [expr {int(ceil(double($height) / $pitch))}]
  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
      set y [expr {$y0 + ($tier + 0.5) * $height / $tiers}]

      # two neighbouring rows round the centre
      set index [expr {min(int(($y - $y0) / ($height / double([llength $rows]))), [llength $rows] - 2)}]
      set pair [lrange $rows $index [expr {$index + 1}]]

      set low [odb::dbNet_create $block spare_g${group}_lo]
      set members {}
      foreach {cell label} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $cell] spare_g${group}_$label]
        lappend members $inst
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {$label eq "tielo" || [$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }

      # the flop takes one row and the rest of the group the other, both centred on the tile
      set first [list [lindex $members 0]]
      set rest [lrange $members 1 end]
      foreach row $pair part [list $first $rest] {
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set span 0
        foreach inst $part {
          incr span [[$inst getMaster] getWidth]
        }
        set left [expr {$row_x + int(($x - $span / 2.0 - $row_x) / $site) * $site}]
        foreach inst $part {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $row_y
          $inst setPlacementStatus PLACED
          incr left [[$inst getMaster] getWidth]
        }
      }
      lappend spares {*}$members
      incr cells [llength $members]
      incr group
    }
  }
}
global_connect

# legalize round the groups, then hold every spare where it is
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $group groups, $cells cells with their ties, pitch $spare_pitch um"

estimate_parasitics -placement
puts "spares: after insertion"
report_worst_slack -max
report_tns
