{
  "top": "dsc_top",
  "files": [
    "rtl/common/dsc_clock_gate.v",
    "rtl/common/dsc_reset_sync.v",
    "rtl/common/dsc_sram_1p.v",
    "rtl/common/dsc_sram_2p.v",
    "rtl/common/dsc_sync.v",
    "rtl/part/dsc_bank_grant.v",
    "rtl/part/dsc_bank_if.v",
    "rtl/part/dsc_cmd.v",
    "rtl/part/dsc_delay_gen.v",
    "rtl/part/dsc_mult.v",
    "rtl/part/dsc_out_buffer.v",
    "rtl/part/dsc_park_store.v",
    "rtl/part/dsc_part.v",
    "rtl/part/dsc_sequencer.v",
    "rtl/part/dsc_span.v",
    "rtl/part/dsc_tag_oldest.v",
    "rtl/part/dsc_write_path.v",
    "rtl/top/dsc_chan_in.v",
    "rtl/top/dsc_dispatch.v",
    "rtl/top/dsc_drain.v",
    "rtl/top/dsc_link_out.v",
    "rtl/top/dsc_merge.v",
    "rtl/top/dsc_read_skid.v",
    "rtl/top/dsc_reset_ctrl.v",
    "rtl/top/dsc_stage_fifo.v",
    "rtl/top/dsc_stage_read.v",
    "rtl/top/dsc_stage_write.v",
    "rtl/top/dsc_status.v",
    "rtl/top/dsc_top.v",
    "rtl/top/dsc_trig_in.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_top_tb",
    "files": [
      "tb/dsc_ref_pkg.sv",
      "tb/dsc_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=triggers",
      "+test=fullbank",
      "+test=merge",
      "+test=config",
      "+test=sync",
      "+test=linkready",
      "+test=resets +domain=core",
      "+test=resets +domain=link",
      "+test=tags",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "dsc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dsc_top/setup.tcl",
    "sdc": [
      "constraints/dsc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
