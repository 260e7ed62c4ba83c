create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_core clk_link}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link}]

# while the chains shift every flop takes its scan input, and test_mode holds the clock gates open and
# bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the tester holds both resets released while it shifts, because with the synchronizers bypassed a reset
# would clear the chains
set_case_analysis 1 [get_ports {rst_core_n rst_link_n}]

source [file join [file dirname [info script]] grade.sdc]
source [file join [file dirname [info script]] dsc_top.ports.tcl]

# scan ports, a quarter of the shift period outside
set_input_delay {*}$core -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$link -max 10.0 [get_ports $link_scan_in]
set_input_delay {*}$link -min 0.0 [get_ports $link_scan_in]
set_output_delay {*}$link -max 10.0 [get_ports $link_scan_out]
set_output_delay {*}$link -min 0.0 [get_ports $link_scan_out]

source [file join [file dirname [info script]] dsc_top.crossings.tcl]
