{
  "top": "dsc_part",
  "files": [
    "rtl/common/dsc_clock_gate.v",
    "rtl/common/dsc_reset_sync.v",
    "rtl/common/dsc_sram_1p.v",
    "rtl/common/dsc_sram_2p.v",
    "rtl/common/dsc_sync.v",
    "rtl/part/dsc_bank_grant.v",
    "rtl/part/dsc_tag_oldest.v",
    "rtl/part/dsc_park_store.v",
    "rtl/part/dsc_mult.v",
    "rtl/part/dsc_delay_gen.v",
    "rtl/part/dsc_span.v",
    "rtl/part/dsc_bank_if.v",
    "rtl/part/dsc_cmd.v",
    "rtl/part/dsc_out_buffer.v",
    "rtl/part/dsc_sequencer.v",
    "rtl/part/dsc_write_path.v",
    "rtl/part/dsc_part.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dsc_part_tb",
    "files": ["tb/dsc_ref_pkg.sv", "tb/dsc_part_tb.sv"],
    "inc": ["rtl"],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=read_rate +part=3",
      "+test=latency +part=0",
      "+test=fullrate +part=1",
      "+test=segments +part=2",
      "+test=stall +part=1",
      "+test=overrun +part=3",
      "+test=continuation +part=2",
      "+test=credits +part=0",
      "+test=tags +part=1",
      "+test=seeds +part=3",
      "+test=reset +part=0",
      "+test=random +part=2 +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsc_ref_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dsc_part/setup.tcl", "sdc": ["constraints/dsc_part.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
