set ::env(FROM) 2_global_place
source $::env(FLOW_DIR)/lib/open.tcl
set_routing_layers -signal $signal_layers
source $::env(FLOW_DIR)/lib/spares.tcl

estimate_parasitics -placement
buffer_ports

# where a level asks for it, each input's net from its pin to its buffer is kept, so that no later repair joins
# the pin to logic without a buffer
if {[info exists keep_input_buffers] && $keep_input_buffers} {
  foreach port [all_inputs -no_clocks] {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

source $::env(FLOW_DIR)/lib/repair_limits.tcl
repair_limits
repair_timing -setup -setup_margin 0.2
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(OUT)/3_place.timing.rpt
report_worst_slack -max
report_tns
report_design_area

write_db $::env(OUT)/3_place.odb
write_def $::env(OUT)/3_place.def
write_verilog $::env(OUT)/3_place.v
