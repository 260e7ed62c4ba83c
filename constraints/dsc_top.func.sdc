create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_link -period 10.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_core clk_link}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link}]

# scan is off in functional mode, the clock gates follow their own enables and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] grade.sdc]
source [file join [file dirname [info script]] dsc_top.ports.tcl]

# scan ports carry nothing in this mode, and a nominal 1.0 ns outside keeps them timed without steering the layout
set_input_delay {*}$core -max 1.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 1.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$link -max 1.0 [get_ports $link_scan_in]
set_input_delay {*}$link -min 0.0 [get_ports $link_scan_in]
set_output_delay {*}$link -max 1.0 [get_ports $link_scan_out]
set_output_delay {*}$link -min 0.0 [get_ports $link_scan_out]

# both resets are asserted asynchronously and reach only the reset synchronizers, so their delay to the
# synchronizers' clear pins is bounded instead of timed against a clock
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

source [file join [file dirname [info script]] dsc_top.crossings.tcl]
