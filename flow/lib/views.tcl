# abstract and timing views of a hardened level, one corner a session
source $::env(FLOW_DIR)/lib/kit.tcl
read_db $::env(OUT)/$::env(FROM).odb
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/lib/read_constraints.tcl
source $::env(FLOW_DIR)/lib/rc.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef $::env(VIEW_OUT)
} else {
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -corner $::env(CORNERS) $::env(VIEW_OUT)
}
