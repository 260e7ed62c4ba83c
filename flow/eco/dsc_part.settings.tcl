set eco_diode_cell sg13g2_antennanp

# inputs without a diode whose cumulative antenna ratio in the partition alone (check_antennas -verbose on
# release 1.0) reaches 100 below Metal4, which the top's diodes beside the pins do not reach; cw_data[40] (122)
# is left out, because its new route took a Metal4 via at the pin edge, and the abstract merged it into an
# obstruction that reached the top's wire to the cw_data[57] pin
set eco_diode_nets {
  cw_data[56] cw_data[8] cw_data[20] cw_data[18] cw_data[28] cw_data[16] cw_data[17] cw_data[13] cw_data[26]
  cw_data[37] cw_data[30] scan_in[1]
}
