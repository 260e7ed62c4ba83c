# tree cells and limits: the kit's fanout limit of 8 binds the leaves too
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set clock_max_slew 0.45

# trunks on Metal4 and Metal5 at double width and double spacing
set trunk_layers Metal4-Metal5
set trunk_ndr_width {Metal4 *2 Metal5 *2}
set trunk_ndr_spacing {Metal4 *2 Metal5 *2}

# hold is repaired at both corners with a margin for the SRAM inputs
set hold_margin 0.1
# the parking store's compare paths read 0.42 ns worse after detailed routing than at global route (release
# 2.0 work, run 19), more than the 0.2 ns that sign-off's 1.12 times capacitance costs elsewhere
set setup_margin 0.45

# an SRAM clock pin takes the shallowest leaf within this distance of its nearest leaf
set sram_clock_reach 200.0
