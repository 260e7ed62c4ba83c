set ::env(FROM) 4_cts
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/read_constraints.tcl
set_propagated_clock [all_clocks]

# global route; the kit's tracks are full, so every layer keeps some room for vias
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.3
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/pre_route.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/pre_route.tcl
}
global_route -congestion_report_file $::env(OUT)/5_global_route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# sign-off extracts 1.12 times the capacitance at the slow corner, so limits are repaired with a margin
source $::env(FLOW_DIR)/lib/repair_limits.tcl
repair_limits -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# delay cells of the hold repair can end up driving long wires, so the limits are repaired once more
repair_limits -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(OUT)/5_global_route.timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $::env(OUT)/5_global_route.timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUT)/5_global_route.odb
write_def $::env(OUT)/5_global_route.def

