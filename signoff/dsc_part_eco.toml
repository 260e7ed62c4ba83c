include = "signoff/dsc_part.limits.toml"
design = "build/eco/dsc_part.json"

[files]
synth = "build/dsc_part_eco/synth/synth.v"
def = "build/dsc_part_eco/final/final.def"
gds = "build/dsc_part_eco/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dsc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_part.shift.sdc"]

[timing]
max_fanout = 8

[[timing.port]]
name = ["clk_core"]
driver = "sg13g2_buf_4"

# the partition's own budgets keep 3.0 ns of each boundary path inside
[[timing.port]]
name = ["rst_n", "part_id", "cw_*", "tc_*", "park_free", "tag_oldest", "rd_*"]
modes = ["func"]
input_ns = [0.0, 5.695]
output_ns = [0.0, 5.695]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rst_n", "part_id", "cw_*", "tc_*", "park_free", "tag_oldest", "rd_*"]
modes = ["shift"]
input_ns = [0.0, 37.0]
output_ns = [0.0, 37.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports carry nothing in functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the top's 10.0 ns of the shift period and 2.0 ns for the route across the top
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout scripts swap every flop for its scan twin after the floorplan and stitch the chains after global placement"

[[allow]]
what = "unread_input"
names = ["tc_data[24]", "tc_data[25]", "tc_data[26]", "tc_data[27]", "tc_data[28]"]
reason = "bits 28:24 of the partition command word are reserved in every command type"

# the design description lists the twelve runs that the bench may hold, so these runs count for coverage and
# mutants alone, and tags_cycle, close_behind, empty_segment and closing_order, protocol counterexample cases 4, 9,
# 7 and 11, come with release 1.1's bench patches
[[extra_bench]]
top = "dsc_part_tb"
files = ["build/eco/src/tb/dsc_ref_pkg.sv", "build/eco/src/tb/dsc_part_tb.sv"]
inc = ["build/eco/src/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=guard_start +part=0", "+test=tags_cycle +part=1", "+test=close_behind +part=2", "+test=empty_segment +part=3",
            "+test=closing_order +part=1"]

# release 1.1 changes release 1.0's routed partition in two stages: a diode beside the input cell of twelve
# partition inputs, in place of fill, and the long-stall fix, whose changed registers take the cones of the patched
# synthesis (eco_logic_*, with the repair's buffers and hold cells) in place of the gates that fed them, which are
# removed; they are the sequencer's, the bank grants' and the park store's synthesized gates and buffers
[frozen]
start = "build/dsc_part/final/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_seq._*_", "u_park.g_bank*u_grant._*_", "u_park._*_", "_*_", "rebuffer*", "fanout*", "remap*", "max_length*"]
reason = "the fix removes the gates and buffers that only the changed registers' old cones used"

# the ECO's own bounds: no cell that stays moves or changes, and the counts are those of the ECO stages' logs
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1110

[[goal]]
figure = "cells_removed"
max = 783
