# scan_en and test_mode are held by case analysis in every mode, so the repair would pass over their nets; it
# runs with the case analysis lifted, and the constraints are read again after it; wires over 400 um get
# buffers whatever the estimate says, since these nets span the partition
proc repair_limits {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_wire_length 400 {*}$args
  source $::env(FLOW_DIR)/lib/read_constraints.tcl
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
