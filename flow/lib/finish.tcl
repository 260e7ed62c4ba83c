set ::env(FROM) [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_route"}]
source $::env(FLOW_DIR)/lib/open.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/read_constraints.tcl
set_propagated_clock [all_clocks]
set final $::env(FINAL)

# routed database and netlist; the database and DEF are written before extraction
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/final_nofill.v

# parasitics of the kit's extraction rules, one file for each corner
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rules
write_spef $final/final.spef
read_spef $final/final.spef

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $final/final.timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $final/final.timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
