set ::env(FROM) 1_floorplan
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

scan_swap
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
