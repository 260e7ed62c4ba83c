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
# jog beside a supply via stack or at a via by a partition's pins, and now and then drops a trunk to Metal3; a
# temporary obstruction over each such piece, grown by half the rule width, sends the trunk round it; the obstructions of earlier rounds stay, so
# that the trunk cannot return to a place it left, and all go again before the database is written
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set obstructions {}

# the top keeps its wires out of the partitions, so Metal1 to Metal5 stay closed over every partition outline for
# the whole stage but for a window of 0.6 um round each signal pin, as in the partition's abstract
set access [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![info exists part_master_name] || [[$inst getMaster] getName] ne $part_master_name} {
    continue
  }
  set outline [$inst getBBox]
  set windows {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }

  # the outline less the windows, in horizontal bands between the windows' edges
  set ys [list [$outline yMin] [$outline yMax]]
  foreach window $windows {
    foreach y [list [lindex $window 1] [lindex $window 3]] {
      if {$y > [$outline yMin] && $y < [$outline yMax]} {
        lappend ys $y
      }
    }
  }
  set ys [lsort -integer -unique $ys]
  set closed {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set open {}
    foreach window $windows {
      lassign $window left bottom right top
      if {$bottom <= $y0 && $top >= $y1} {
        lappend open [list $left $right]
      }
    }
    set x [$outline xMin]
    foreach span [lsort -integer -index 0 $open] {
      lassign $span left right
      if {$left > $x} {
        lappend closed [list $x $y0 [expr {min($left, [$outline xMax])}] $y1]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$outline xMax]} {
      lappend closed [list $x $y0 [$outline xMax] $y1]
    }
  }
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    foreach box $closed {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
    }
  }
  puts "trunk repair: [$inst getName] closed on Metal1 to Metal5 in [llength $closed] pieces, [llength $windows] pin windows"
}

for {set round 1} {$round <= 4} {incr round} {
  set pieces [trunk_pieces_off_rule]
  puts "trunk repair: round $round, [llength $pieces] pieces off the rule"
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
set pieces [trunk_pieces_off_rule]
if {[llength $pieces]} {
  puts "trunk repair: [llength $pieces] pieces off the rule left"
}

check_placement
write_db $::env(OUT)/6_trunks.odb
write_def $::env(OUT)/6_trunks.def
