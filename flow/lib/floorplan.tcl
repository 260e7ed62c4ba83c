source $::env(FLOW_DIR)/lib/kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/read_constraints.tcl
source $::env(FLOW_DIR)/lib/rc.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/floorplan.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/1_floorplan.odb
write_def $::env(OUT)/1_floorplan.def
