# tree cells and limits: the kit's fanout limit of 8 binds the leaves too
# the top's trunk nets, held to Metal4 and Metal5, route longer than the tree builder's estimate, and a buf_4
# that drove seven leaf buffers over 1.3 mm reached 0.58 ns at their inputs, so the tree starts at buf_8
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set clock_max_slew 0.45

# the partitions' trees are 1.3 to 1.7 ns deep at slow and the level's own is deeper: routed without delay,
# partition registers were clocked 2.09 to 2.60 ns and the level's 2.56 to 3.01 ns after the clock port (run 06),
# a spread of 0.92 ns through the hierarchy; two buffers gave 0.15 ns, so six centre the partitions
set partition_clock_buffers [lrepeat 6 sg13g2_buf_16]

# a staging FIFO SRAM on a leaf made that leaf's registers the level's latest, at 3.2 ns
set sram_clock_buffer sg13g2_buf_8


# trunks on Metal4 and Metal5 at double width and double spacing
set trunk_layers Metal4-Metal5
set trunk_ndr_width {Metal4 *2 Metal5 *2}
set trunk_ndr_spacing {Metal4 *2 Metal5 *2}

# the SDC's hold uncertainty is in force during repair, and the routed repair times on the extraction that
# sign-off uses, with which run 10's flow and sign-off agreed on the worst hold end (0.167 ns at fast); the margin
# covers only the placed and routed estimates' spread
set hold_margin 0.05
# the flow extracts at nominal RC and sign-off at 1.12 times the capacitance, worth about 0.2 ns on the
# longest paths
set setup_margin 0.2

# an SRAM clock pin takes the shallowest leaf within this distance of its nearest leaf
set sram_clock_reach 200.0
