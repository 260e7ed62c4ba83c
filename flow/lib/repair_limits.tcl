# scan_en and test_mode are held by case analysis in every mode, so the repair would pass over their nets; it
# runs with the case analysis lifted, and the constraints are read again after it; a level's settings may cap
# the wire length, which buffers long wires whatever the estimate says
proc repair_limits {args} {
  global max_wire_length
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[info exists max_wire_length]} {
    lappend args -max_wire_length $max_wire_length
  }
  repair_design {*}$args
  source $::env(FLOW_DIR)/lib/read_constraints.tcl
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
