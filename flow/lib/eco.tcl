set ::env(FROM) $::env(ECO_FROM)
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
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

# the router's own extraction reads long jogged nets up to three times less resistive than OpenROAD's with the
# same rules, which the sign-off uses, so the repair works on OpenROAD's
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
report_check_types -max_slew -max_capacitance -violators

# a clock driver whose loads see a slew near the clock-path limit is sized up to the root's cell; the tree
# builder sized them on estimated wires, and routes held to Metal4 and Metal5 come out longer
set clock_resized {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver ne "" && $worst > $eco_clock_slew && [[$driver getMaster] getName] in $clock_buffers &&
      [[$driver getMaster] getName] ne $clock_root_buffer} {
    lappend clock_resized [$driver getName]
  }
}

# nets and places before the repair
set block [ord::get_db_block]
array set pins_before {}
array set wired_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set wired_before([$net getName]) [expr {[$net getWire] ne "NULL"}]
}
array set places_before {}
foreach inst [$block getInsts] {
  set places_before([$inst getName]) [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# limits and hold, with scan_en and test_mode freed as in the earlier repairs
remove_fillers
global_route -start_incremental
foreach name $clock_resized {
  replace_cell [get_cells $name] $clock_root_buffer
}
puts "eco: [llength $clock_resized] clock buffers sized up"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
source $::env(FLOW_DIR)/lib/read_constraints.tcl
set_propagated_clock [all_clocks]

# hold is repaired in the first round alone, so that later rounds move only the cells of the limits. Cells keep
# their footprint: a slew buffer ahead of a staging FIFO SRAM's A_DIN pin was resized into a delay cell, the next
# round's limit repair sized it back, and the pin missed hold by 0.022 ns at sign-off (run 22)
if {$::env(ECO_ROUND) == 1 && (![info exists eco_hold_repair] || $eco_hold_repair)} {
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
}

# a level whose setup paths lose more than the earlier margins after detailed routing repairs them here, on the
# extraction that sign-off's comes nearest to
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
detailed_placement

# wires of every net whose pins changed or whose cells moved or changed are routed again
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] ||
    $pins_before($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]
      if {![info exists places_before($key)] ||
          $places_before($key) ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    lappend touched $name
  } elseif {[$net getWire] eq "NULL" && [info exists wired_before($name)] && $wired_before($name) && ![$net isSpecial]} {
    # the setup repair takes the wires off nets that it tried and left, without marking them for the
    # incremental route, so a pin of each is joined again to mark it
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend touched $name
  }
}
puts "eco: round $::env(ECO_ROUND), [llength $touched] nets routed again"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[llength $touched]} {
  detailed_route -output_drc $::env(OUT)/6_eco.drc.rpt -droute_end_iter 64 {*}$detail_route_args
}

# antenna rounds as after the first detailed route, while they gain; nets into the partitions that the repair
# cannot reach are left to the diodes beside the partition inputs
set antenna_nets [check_antennas]
for {set round 0} {$round < 3 && $antenna_nets > 0 && [llength $touched]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $::env(OUT)/6_eco.drc.rpt -droute_end_iter 64 {*}$detail_route_args
  set before $antenna_nets
  set antenna_nets [check_antennas]
  if {$antenna_nets >= $before} {
    break
  }
}
check_placement
write_db $::env(OUT)/6_eco.odb
write_def $::env(OUT)/6_eco.def
