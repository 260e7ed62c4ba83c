set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# every input is registered just inside the partition and every output leaves a register, with the top's
# register by the pin, so each boundary path keeps 3.0 ns inside (pin to register or register to pin) and
# leaves the rest of the period, 5.695 ns in functional mode, to the top
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside [expr {[get_property [get_clocks clk_core] period] - 3.0}]

# channelizer words and commands
set_input_delay {*}$core -max $outside [get_ports {cw_valid cw_bank cw_data tc_valid tc_data}]
set_input_delay {*}$core -min 0.0 [get_ports {cw_valid cw_bank cw_data tc_valid tc_data}]

# credits back to the top
set_output_delay {*}$core -max $outside [get_ports {tc_credit park_free tag_oldest}]
set_output_delay {*}$core -min 0.0 [get_ports {tc_credit park_free tag_oldest}]

# read stream
set_input_delay {*}$core -max $outside [get_ports rd_ready]
set_input_delay {*}$core -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core -max $outside [get_ports {rd_valid rd_data rd_last}]
set_output_delay {*}$core -min 0.0 [get_ports {rd_valid rd_data rd_last}]

# reset pipeline and partition number
set_input_delay {*}$core -max $outside [get_ports {rst_n part_id}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n part_id}]
