set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set access [expr {round($abstract_pin_access * $dbu)}]

# a diode beside every cell that an input drives, clock and resets included, with its pin on the track of the
# cell's input pin, so that the run from the partition's pin reaches both on one layer; the stricter antenna
# deck counts no diode that only a higher metal joins
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# free sites by row: the rows less the cells and blockages on them
set rows {}
set first_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  if {$first_row eq "" || [$box yMin] < $first_row} {
    set first_row [$box yMin]
  }
}
set taken {}
proc take {box} {
  global taken first_row row_height
  lassign $box x0 y0 x1 y1
  set first [expr {int(ceil(double($y0 - $first_row) / $row_height))}]
  set last [expr {($y1 - 1 - $first_row) / $row_height}]
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    dict lappend taken [expr {$first_row + $index * $row_height}] [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the site-aligned place in a row nearest to x where the diode fits
proc free_site {row_y x} {
  global rows taken site_width diode_width
  if {![dict exists $rows $row_y]} {
    return {}
  }
  set spans [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
  set best {}
  foreach segment [dict get $rows $row_y] {
    lassign $segment x0 x1 orient
    set cursor $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span s0 s1
      if {$s1 <= $cursor} {
        continue
      }
      set gap_end [expr {min($s0, $x1)}]
      set low [expr {$x0 + (($cursor - $x0 + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$x0 + (($gap_end - $diode_width - $x0) / $site_width) * $site_width}]
      if {$gap_end - $cursor >= $diode_width && $low <= $high} {
        set want [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
        set place [expr {min(max($want, $low), $high)}]
        if {![llength $best] || abs($place - $x) < abs([lindex $best 0] - $x)} {
          set best [list $place $orient]
        }
      }
      set cursor [expr {max($cursor, $s1)}]
      if {$cursor >= $x1} {
        break
      }
    }
  }
  return $best
}

set diodes 0
set off_track 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set sinks [lmap iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set iterm
  }]
  if {![llength $sinks]} {
    puts "antenna: [$bterm getName] drives no cell"
    continue
  }
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set cell_y [[[$iterm getInst] getBBox] yMin]
    set toward [expr {$pin_y < $cell_y ? -$row_height : $row_height}]

    # the site nearest to the pin's track in the three rows on either side, toward the pin first, so that a
    # vertical wire joins them; the cell's own row is taken last, since the router joins a diode there
    # sideways on a higher metal
    set best {}
    set steps [list $toward [expr {-$toward}] [expr {2 * $toward}] [expr {-2 * $toward}] [expr {3 * $toward}] \
      [expr {-3 * $toward}] 0]
    foreach step $steps cost {0 200 400 600 800 1000 5000} {
      set site_found [free_site [expr {$cell_y + $step}] [expr {$x - $diode_width / 2}]]
      if {![llength $site_found]} {
        continue
      }
      lassign $site_found place orient
      set total [expr {abs($place + $diode_width / 2 - $x) + $cost}]
      if {![llength $best] || $total < [lindex $best 0]} {
        set best [list $total $place [expr {$cell_y + $step}] $orient]
      }
    }
    if {![llength $best]} {
      error "antenna: no room for a diode beside [[$iterm getInst] getName]"
    }
    lassign $best total place row_y orient
    if {abs($place + $diode_width / 2 - $x) > $site_width || $row_y == $cell_y} {
      incr off_track
    }
    set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
    $diode setOrient $orient
    $diode setLocation $place $row_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    take [list $place $row_y [expr {$place + $diode_width}] [expr {$row_y + $row_height}]]
    incr diodes
  }
  $net setDoNotTouch 1
}
global_connect
detailed_placement
check_placement
puts "antenna: $diodes input diodes, $off_track of them off the pin's track or in the cell's row, placed apart from the logic cells"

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
