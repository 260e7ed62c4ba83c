set ::env(FROM) 1_floorplan
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

scan_swap

# one tie cell for each tied pin: the flops without a reset hold RESET_B high, and one tie net over
# the whole partition would be slow and long
repair_tie_fanout -separation 3 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 3 sg13g2_tielo/L_LO
global_connect

set_routing_layers -signal $signal_layers
global_placement -density $place_density -timing_driven -routability_driven
scan_stitch $scan_chains $scan_band
global_placement -density $place_density -incremental
detailed_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT)/2_global_place.timing.rpt
report_worst_slack -max
report_tns

write_db $::env(OUT)/2_global_place.odb
write_def $::env(OUT)/2_global_place.def
write_verilog $::env(OUT)/2_global_place.v
