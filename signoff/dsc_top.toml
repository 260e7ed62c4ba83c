include = "signoff/dsc_top.limits.toml"
design = "design.json"
# the top's layout holds the four partitions flat, some 130,000 cells
patience = 3

[vars]
part_views = "build/dsc_part/views"

[files]
synth = "build/dsc_top/synth/synth.v"
def = "build/dsc_top/final/final.def"
gds = "build/dsc_top/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dsc_part"
lef = "$part_views/dsc_part.lef"
gds = "build/dsc_part/final/final.gds"
lib = { slow = "$part_views/dsc_part_slow.lib", typical = "$part_views/dsc_part_typ.lib", fast = "$part_views/dsc_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.shift.sdc"]

[timing]
max_fanout = 8

[[timing.port]]
name = ["clk_core", "clk_link", "rst_core_n", "rst_link_n"]
driver = "sg13g2_buf_4"

# scan ports carry nothing in functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# a quarter of the 40 ns shift period outside the block
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the functional ports keep their budgets while the chains shift
[[timing.port]]
name = ["chan_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["cap_*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout scripts swap every flop for its scan twin after the floorplan and stitch the chains after global placement"

# staging FIFO between clk_core and clk_link
[[crossing]]
scheme = "synchroniser"
from = ["u_stage.u_write.packet_gray", "u_stage.u_write.clear", "u_reset.run", "u_stage.u_read.read_gray_reg", "u_stage.u_read.packet_gray_reg", "u_stage.u_read.ready"]
reason = "Gray-coded FIFO pointers and one-bit run, clear and ready flags, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_stage.u_write.end_pointer"]
reason = "packet ends held in the core domain, read by the link side only once the synchronized packet pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "resets from outside pins, asserted at once and released through the two-stage reset synchronizers, and held released while the chains shift"

[[allow]]
what = "unread_input"
names = [
    "trig_data[24]", "trig_data[25]", "trig_data[26]", "trig_data[27]", "trig_data[28]", "trig_data[29]",
    "trig_data[30]", "trig_data[31]", "trig_data[32]", "trig_data[33]", "trig_data[34]", "trig_data[35]",
    "trig_data[36]", "trig_data[37]", "trig_data[38]", "trig_data[39]", "trig_data[40]", "trig_data[41]",
    "trig_data[42]", "trig_data[43]"
]
reason = "bits 43:24 of a trigger stream word are reserved in every packet type and ignored"

# design.json lists the twelve runs that the bench may hold, so this run counts for coverage and mutants alone
[[extra_bench]]
top = "dsc_top_tb"
files = ["tb/dsc_ref_pkg.sv", "tb/dsc_top_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=merge_chain"]

# the partition bench's run for the skip and grant rules (protocol counterexample case 11) counts for the top's
# mutants too, beside the top bench's run overrun, which reaches the skip rule alone
[[extra_bench]]
top = "dsc_part_tb"
files = ["tb/dsc_ref_pkg.sv", "tb/dsc_part_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=closing_order +part=1"]

# the kit's extra rules run on one core and take hours over the whole top; a release of over 10,000 cells leaves
# them out too, and each partition runs them at its own level
[decks]
extra_rules = false
