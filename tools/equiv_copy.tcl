# copy of a placed netlist for the equivalence check: the scan outputs, which the RTL ties to the
# scan inputs, come off, so that the check compares the functional mode alone
source $::env(FLOW_DIR)/lib/kit.tcl
read_db $::env(OUT)/$::env(FROM).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
