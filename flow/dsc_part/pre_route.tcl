set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set access [expr {round($abstract_pin_access * $dbu)}]

# a diode beside the first cell of every input, clock and resets included, in the row toward the pin and with
# its pin under the cell's input pin, so that the run from the partition's pin reaches both on the same
# vertical track; the stricter antenna deck counts no diode that only a higher metal joins
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_offset [expr {[$diode_master getWidth] / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient $row_y [$row getOrient]
}
set diodes 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm $x]
    }
  }
  if {$nearest eq ""} {
    puts "antenna: [$bterm getName] drives no cell"
    continue
  }
  lassign $nearest distance iterm x
  set cell [$iterm getInst]
  lassign [$cell getLocation] cell_x cell_y
  set diode_y [expr {$pin_y < $cell_y ? $cell_y - $row_height : $cell_y + $row_height}]
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  if {[dict exists $row_orient $diode_y]} {
    $diode setOrient [dict get $row_orient $diode_y]
  }
  $diode setLocation [expr {$x - $diode_offset}] $diode_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  $net setDoNotTouch 1
  incr diodes
}
global_connect
detailed_placement
check_placement
puts "antenna: $diodes input diodes, placed apart from the logic cells"

# the partition's own wires keep out of the pin openings of the abstract, because the top sees none of them
# there; the keep-outs stand a wide wire's spacing off the pin, which leaves no room for a wire between, and
# the pin's own net leaves the pin by a via
set gap [expr {round(0.24 * $dbu)}]
set keepouts 0
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {layer boxes} $pin_boxes {
  set boxes [lsort -integer -index 0 $boxes]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  foreach previous [concat {{}} [lrange $boxes 0 end-1]] box $boxes next [concat [lrange $boxes 1 end] {{}}] {
    lassign $box x0 y0 x1 y1
    set y0 [expr {max($y0, 0)}]
    set y1 [expr {$y1 + $access}]
    set west [expr {$x0 - $access}]
    if {[llength $previous]} {
      set west [expr {max($west, [lindex $previous 2] + $gap)}]
    }
    set east [expr {$x1 + $access}]
    if {[llength $next]} {
      set east [expr {min($east, [lindex $next 0] - $gap)}]
    }
    if {$west < $x0 - $gap} {
      odb::dbObstruction_create $block $tech_layer $west $y0 [expr {$x0 - $gap}] $y1
      incr keepouts
    }
    if {$east > $x1 + $gap} {
      odb::dbObstruction_create $block $tech_layer [expr {$x1 + $gap}] $y0 $east $y1
      incr keepouts
    }
    odb::dbObstruction_create $block $tech_layer [expr {$x0 - $gap}] [expr {[lindex $box 3] + $gap}] \
      [expr {$x1 + $gap}] $y1
    incr keepouts
  }
}
puts "antenna: $keepouts keep-outs beside the pins"
