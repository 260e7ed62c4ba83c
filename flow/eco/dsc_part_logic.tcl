source $::env(FLOW_DIR)/lib/kit.tcl
read_db $::env(ECO_START)
source $::env(FLOW_DIR)/dsc_part/setup.tcl
source $::env(FLOW_DIR)/dsc_part/clock.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/read_constraints.tcl
source $::env(FLOW_DIR)/lib/rc.tcl
set_propagated_clock [all_clocks]

# the port budgets follow the propagated tree, so the constraints are read once more
source $::env(FLOW_DIR)/lib/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.3
set detail_route_args {}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

set block [ord::get_db_block]
set eco_new {}
set eco_touched [dict create]
array set eco_nets {}

proc eco_net {kind name} {
  if {$kind eq "new"} {
    return $::eco_nets($name)
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_new_net {name} {
  set ::eco_nets($name) [odb::dbNet_create $::block $name]
}

proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_new_gate {name master args} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  foreach connection $args {
    lassign $connection pin kind net_name
    set net [eco_net $kind $net_name]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend ::eco_new $inst
}

proc eco_rewire {name pin kind net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $kind $net_name]
  $iterm connect $net
  eco_touch $net
}

# the patch, on the database without fill
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: $eco_changed_points points changed, [llength $eco_new] cells added"

set emptied 0
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset eco_touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets left without pins are removed"

# new cells start at the mean place of the drivers of their inputs and the loads of their outputs, nets
# of more than twelve pins left out, and only they are legalized
proc eco_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set others [lmap other [$net getITerms] {expr {[$other getInst] eq $inst ? [continue] : $other}}]
    if {[$iterm isOutputSignal]} {
      if {[llength $others] <= 12} {
        lappend neighbours {*}[lmap other $others {$other getInst}]
      }
    } else {
      foreach other $others {
        if {[$other isOutputSignal]} {
          lappend neighbours [$other getInst]
        }
      }
    }
  }
  return $neighbours
}
foreach inst $eco_new {
  set eco_neighbours($inst) [eco_neighbours $inst]
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $eco_new {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other $eco_neighbours($inst) {
      if {$round == 0 && [$other getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_new} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $eco_new {
  $inst setPlacementStatus PLACED
}
detailed_placement

# the new cones are sized and buffered, and hold is mended on them, while the cells that stay and the nets that
# join no new cell are left as they are; the setup margin covers the 0.3 ns by which these estimates read the new
# cones' long wires better than the sign-off's extraction does
set eco_setup_margin 0.45
foreach inst $eco_new {
  set eco_is_new([$inst getName]) 1
}
set repair_index 0

proc eco_repair {parasitics} {
  global block eco_is_new eco_setup_margin hold_margin repair_index
  array unset ::eco_kept
  set kept {}
  foreach inst [$block getInsts] {
    if {![info exists eco_is_new([$inst getName])]} {
      lappend kept [$inst getName]
      set ::eco_kept([$inst getName]) 1
    }
  }
  array unset open_net
  foreach name [array names eco_is_new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      unset eco_is_new($name)
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        set open_net([[$iterm getNet] getName]) 1
      }
    }
  }
  set closed_nets {}
  foreach net [$block getNets] {
    if {![info exists open_net([$net getName])] && [$net getSigType] ni {POWER GROUND}} {
      lappend closed_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets $closed_nets]

  # the output paths keep their cells and wires, and their port budgets read worse here than at sign-off, so
  # that the repair would spend itself on them
  set_false_path -to [all_outputs]
  estimate_parasitics $parasitics
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_touch [get_cells $kept]
  unset_dont_touch [get_nets $closed_nets]
  unset_path_exceptions -to [all_outputs]

  # the repair's cells take the ECO's prefix, so that no name of a removed cell comes back on another cell
  set added 0
  foreach inst [$block getInsts] {
    if {[info exists eco_is_new([$inst getName])] || [info exists ::eco_kept([$inst getName])]} {
      continue
    }
    $inst rename eco_logic_repair_$repair_index
    incr repair_index
    incr added
    set eco_is_new([$inst getName]) 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
  }
  puts "eco: $added cells added by the repair"
  detailed_placement
}

proc eco_reroute {} {
  set wires 0
  foreach name [dict keys $::eco_touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      dict unset ::eco_touched $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "eco: [dict size $::eco_touched] nets touched, $wires wires removed"
  global_connect
  global_route -end_incremental
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
eco_repair -placement
eco_reroute

# a second round on the global routes
global_route -start_incremental
eco_repair -global_routing
eco_reroute

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
set eco_ends [get_pins [lmap item $eco_rewired {join $item /}]]
puts "eco: slack at the changed registers"
report_checks -path_delay max -to $eco_ends -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -to $eco_ends -digits 3
write_db $::env(OUT)/8_logic_placed.odb
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  exit
}

# the cells that stay were locked from the first placement of the new ones on, through every repair
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_route -output_drc $::env(OUT)/8_logic.drc.rpt -droute_end_iter 64 {*}$detail_route_args

check_antennas
check_placement
write_db $::env(OUT)/8_logic.odb
write_def $::env(OUT)/8_logic.def
