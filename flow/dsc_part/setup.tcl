# outline
set util_target 0.52
set aspect_ratio 1.5
# standard-cell area grows by ties, scan, clock tree and repair after synthesis: 1.40 times from
# synthesis to the routed layout, with one tie cell for each tied pin
set cell_growth 1.40
# core inset by whole sites and rows
set margin_x 4.32
set margin_y 7.56
# the outline of releases 1.0 and 1.1, derived at RTL freeze as above, is kept: release 2.0's netlist would derive
# 1882.56 x 1254.96 um, 1.8 % more, and the top's floorplan and pins are built round this one
set die_frozen {1865.28 1243.62}

# SRAM rows
set sram_master_name RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_halo 6.0
set channel_min_width 100.0

# routing
set signal_layers Metal2-Metal5
set pin_layers {Metal2 Metal4}

# abstract: the top routes nothing over the partition below TopMetal1, and reaches each pin from outside
# through an opening of 0.6 um round it, which takes a clock trunk wire (0.1 um wider than the pin, at 0.42 um
# spacing) but no second wire beside the pin (0.2 um at 0.21 um spacing on each side)
set abstract_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set abstract_pin_access 0.6

# power grid
set rail_width 0.44
set tm1_width 2.2
set tm1_pitch 50.4
set m5_sram_width 3.0
set m5_sram_pitch 25.2

# placement and repair; the test_mode tree spans the partition, and its wires are capped so that the clock
# gates' test pins stay under the 1.0 ns limit
set place_density 0.55
set max_wire_length 400

# scan: six chains on the core clock, stitched in bands of rows
set scan_chains {{clk_core 0 6}}
set scan_band 40.0

# repair on the routed layout, from the flow's extraction, with the top's limit margins. The parking store's
# compare paths read 0.18 ns worse in sign-off than on this extraction (run 19), so setup keeps 0.35 ns in hand.
# Hold is left as the tree's repair made it, which sign-off passes with +0.062 ns (run 23), since the 0.1 ns
# margin on this extraction would add about 1,200 hold cells
set eco_slew_margin 30
set eco_cap_margin 15
set eco_clock_slew 0.4
set eco_setup_margin 0.35
set eco_hold_repair 0
