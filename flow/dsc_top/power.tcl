# supplies of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rows, TopMetal1 straps and TopMetal2 straps, which are the top's supply pins;
# TopMetal2 straps stay under 5 um wide, so the kit's wide-line spacing rule does not apply
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset [expr {$tm1_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset [expr {$tm2_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins are joined from TopMetal2
define_pdn_grid -name partition -macro -cells $part_master_name -halo $part_halo
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# staging FIFO SRAMs: local Metal5 straps reach their Metal4 supply pins
define_pdn_grid -name fifo -macro -cells $fifo_master_name -halo $fifo_halo
add_pdn_stripe -grid fifo -layer Metal5 -width $m5_fifo_width -pitch $m5_fifo_pitch -offset 6.0
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen
