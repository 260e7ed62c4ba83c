create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# scan is off in functional mode and the clock gates follow their own enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] grade.sdc]
source [file join [file dirname [info script]] dsc_part.ports.tcl]

# scan ports carry nothing in this mode, and a nominal 1.0 ns outside keeps them timed without steering the layout
set_input_delay {*}$core -max 1.0 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 1.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
