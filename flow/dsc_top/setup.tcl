# outline: four partitions round a horizontal spine. At 300 um the staging FIFO macros left 70 um of spine under
# their pin edges, where the global route ended with 1,251 congested gcells (run 08). With the partitions closed
# to the top's wires, a 360 um spine ended 957 tracks over, mostly round the lower corners of the west staging
# macro, and a 440 um spine 7 tracks over
set spine_height 440.0
set channel_width 30.0

# macros
set part_master_name dsc_part
set fifo_master_name RM_IHPSG13_2P_512x32_c2_bm_bist
set part_halo 6.0
set fifo_halo 6.0
# room between each staging FIFO macro and the partition pins at the channel mouth; 40 um left 182 congested
# gcells at global route against 78 at 12 um (run 11)
set fifo_mouth_gap 12.0

# routing
set signal_layers Metal2-Metal5
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# power grid
set rail_width 0.44
set tm1_width 2.2
set tm1_pitch 50.4
set tm2_width 4.0
set tm2_pitch 60.0
set m5_fifo_width 3.0
set m5_fifo_pitch 25.2

# placement
set place_density 0.60

# scan: five chains on the core clock after the partitions' 24, one on the link clock
set scan_chains {{clk_core 24 5} {clk_link 29 1}}
set scan_band 40.0

# repair on the routed layout, from the flow's extraction: sign-off extracts 1.12 times its capacitance at the
# slow corner, so limits keep 30 % and 15 % in hand (20 % once left a pin at 1.04 ns), and clock drivers are
# sized up above 0.4 ns at a clock pin
set eco_slew_margin 30
set eco_cap_margin 15
set eco_clock_slew 0.4

# the tree stage's setup repair joined trig_valid's pin to a rebuilt gate without its buffer (run 19)
set keep_input_buffers 1
