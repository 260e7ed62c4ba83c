include = "signoff/dsc_part.limits.toml"
design = "designs/dsc_part.json"

[files]
synth = "build/dsc_part/synth/synth.v"
def = "build/dsc_part/final/final.def"
gds = "build/dsc_part/final/final.gds"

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

# designs/dsc_part.json lists the twelve runs that the bench may hold, so these runs count for coverage and mutants
# alone; tags_cycle, close_behind, empty_segment and closing_order are protocol counterexample cases 4, 9, 7 and 11,
# segment_order and skip_live the segment order and the live skip of design review C9, passed_wait,
# passed_bank_overrun and passed_own_bank the wait of a window passed over after its segment end (design review D1
# and E1 to E9), grant_classes the bank grant's classes with the output stalled, passed_done_order the bank order
# of closings after a stall beside a passed window, which runs 3.95 million cycles, and passed_done_skips the start
# of a passed window beside a done entry of its bank (both design review E10)
[[extra_bench]]
top = "dsc_part_tb"
files = ["tb/dsc_ref_pkg.sv", "tb/dsc_part_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=guard_start +part=0", "+test=tags_cycle +part=1", "+test=close_behind +part=2", "+test=empty_segment +part=3",
            "+test=closing_order +part=1", "+test=segment_order +part=2", "+test=skip_live +part=1",
            "+test=passed_wait +part=1", "+test=passed_bank_overrun +part=1",
            "+test=passed_own_bank +part=0", "+test=grant_classes +part=1",
            "+test=passed_done_order +part=1 +cycles=5000000", "+test=passed_done_skips +part=1"]
