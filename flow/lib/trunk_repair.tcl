set ::env(FROM) $::env(TRUNK_FROM)
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
source $::env(FLOW_DIR)/lib/clock_trunks.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.3
set detail_route_args {}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

# the router narrows a trunk to the default width where its rule spacing does not fit, mostly at a wrong-way
# jog beside a supply via stack or at a via by a partition's pins; a temporary obstruction over each narrow
# piece, grown by half the rule width, sends the trunk round it; the obstructions of earlier rounds stay, so
# that the trunk cannot return to a place it left, and all go again before the database is written
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_block_edge_um 1.0
set obstructions {}
for {set round 1} {$round <= 4} {incr round} {
  set pieces [narrow_trunk_pieces]
  puts "trunk repair: round $round, [llength $pieces] narrow pieces"
  if {![llength $pieces]} {
    break
  }

  set nets {}
  foreach piece $pieces {
    lassign $piece name layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set grow [$layer getWidth]
    puts "trunk repair: $name, $layer_name ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) to ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}])"
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    if {$name ni $nets} {
      lappend nets $name
    }

    # a piece over a hardened block lies in the gaps of the block's own wiring, which the trunk leaves
    # altogether: both trunk layers are closed over the block but for its pin edge
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] || $x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} {
        continue
      }
      set edge [expr {round($trunk_block_edge_um * [$block getDbUnitsPerMicron])}]
      foreach trunk_layer [split $trunk_layers -] {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $trunk_layer] \
          [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
      }
    }
  }
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }

  remove_fillers
  global_route -start_incremental
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $::env(OUT)/6_trunks.drc.rpt -droute_end_iter 64 {*}$detail_route_args
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set pieces [narrow_trunk_pieces]
if {[llength $pieces]} {
  puts "trunk repair: [llength $pieces] narrow pieces left"
}

check_placement
write_db $::env(OUT)/6_trunks.odb
write_def $::env(OUT)/6_trunks.def
