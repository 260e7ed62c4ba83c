source $::env(FLOW_DIR)/lib/kit.tcl
read_db $::env(ECO_START)
source $::env(FLOW_DIR)/dsc_part/setup.tcl
source $::env(FLOW_DIR)/dsc_part/clock.tcl
source $::env(FLOW_DIR)/lib/read_constraints.tcl
source $::env(FLOW_DIR)/lib/rc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.3
set detail_route_args {}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}
source $::env(FLOW_DIR)/eco/dsc_part.settings.tcl

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $eco_diode_cell]
set diode_width [$diode_master getWidth]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# fill cells by row, sorted by x, so that a diode can take the place of a run of them
array set fill_rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend fill_rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
foreach y [array names fill_rows] {
  set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}

# the nearest place, in the input cell's row or the two rows on each side, where fill alone covers the diode
proc diode_place {x y} {
  global fill_rows diode_width row_height
  set best {}
  foreach dy [list 0 $row_height -$row_height [expr {2 * $row_height}] [expr {-2 * $row_height}]] {
    set row [expr {$y + $dy}]
    if {![info exists fill_rows($row)]} {
      continue
    }
    set run {}
    foreach fill [concat $fill_rows($row) [list {-1 -1 {}}]] {
      lassign $fill x0 x1 inst
      if {[llength $run] && $x0 == [lindex $run 1]} {
        set run [list [lindex $run 0] $x1 [concat [lindex $run 2] [list $inst]]]
        continue
      }
      if {[llength $run] && [lindex $run 1] - [lindex $run 0] >= $diode_width} {
        lassign $run a b insts
        set place [expr {min(max($x, $a), $b - $diode_width)}]
        set cost [expr {abs($place - $x) + abs($dy)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $place $row $insts]
        }
      }
      set run [expr {$x0 < 0 ? {} : [list $x0 $x1 [list $inst]]}]
    }
  }
  return $best
}

# diodes beside the input cells
global_route -start_incremental
set touched {}
set index 0
foreach name $eco_diode_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set sinks {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      incr diodes
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$diodes} {
    puts "eco: $name has a diode already"
    continue
  }
  if {[llength $sinks] != 1} {
    error "eco: $name has [llength $sinks] input pins, not one"
  }
  set cell [[lindex $sinks 0] getInst]
  set box [$cell getBBox]
  set place [diode_place [$box xMin] [$box yMin]]
  if {![llength $place]} {
    error "eco: no room for a diode beside [$cell getName]"
  }
  lassign $place cost x y fills
  set orient {}
  set covered {}
  foreach fill $fills {
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] > $x && [$fill_box xMin] < $x + $diode_width} {
      set orient [$fill getOrient]
      lappend covered $fill
    }
  }
  set fill_rows($y) [lmap fill $fill_rows($y) {
    if {[lindex $fill 2] in $covered} {
      continue
    }
    set fill
  }]
  foreach fill $covered {
    odb::dbInst_destroy $fill
  }
  set diode [odb::dbInst_create $block $diode_master eco_diode_$index]
  incr index
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts [format "eco: %s on %s beside %s at (%.2f %.2f)" [$diode getName] $name [$cell getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  odb::dbWire_destroy [$net getWire]
  lappend touched $name
}
puts "eco: [llength $touched] diodes placed"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_route -output_drc $::env(OUT)/7_antenna.drc.rpt -droute_end_iter 64 {*}$detail_route_args

check_antennas
check_placement
write_db $::env(OUT)/7_antenna.odb
write_def $::env(OUT)/7_antenna.def
