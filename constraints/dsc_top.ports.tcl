set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports {trig_ready scan_out}]
set_load 0.020 [get_ports {cap_tdata cap_tvalid cap_tlast cap_tuser}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]

# channelizer, west edge
set_input_delay {*}$core -max 3.9 [get_ports {chan_data chan_valid chan_octet}]
set_input_delay {*}$core -min 0.0 [get_ports {chan_data chan_valid chan_octet}]

# trigger stream, north edge
set_input_delay {*}$core -max 4.3 [get_ports {trig_data trig_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {trig_data trig_valid}]
set_output_delay {*}$core -max 4.3 [get_ports trig_ready]
set_output_delay {*}$core -min 0.0 [get_ports trig_ready]

# capture stream, east edge
set_input_delay {*}$link -max 6.5 [get_ports cap_tready]
set_input_delay {*}$link -min 0.0 [get_ports cap_tready]
set_output_delay {*}$link -max 6.5 [get_ports {cap_tdata cap_tvalid cap_tlast cap_tuser}]
set_output_delay {*}$link -min 0.0 [get_ports {cap_tdata cap_tvalid cap_tlast cap_tuser}]

# chains 0 to 28 run on the core clock and chain 29 on the link clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 29} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set link_scan_in {scan_in[29]}
set link_scan_out {scan_out[29]}
