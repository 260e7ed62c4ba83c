create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# while the chains shift every flop takes its scan input and test_mode holds the clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] grade.sdc]
source [file join [file dirname [info script]] dsc_part.ports.tcl]

# the top's scan ports keep 10.0 ns of the shift period outside, and the route across the top takes up to
# 2.0 ns more, so the partition's scan pins leave 12.0 ns outside
set_input_delay {*}$core -max 12.0 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 12.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
