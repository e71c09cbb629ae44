{
  "top": "jbs_part",
  "files": [
    "rtl/jbs_pkg.sv",
    "rtl/jbs_part.sv",
    "rtl/jbs_writer.sv",
    "rtl/jbs_desc_ctrl.sv",
    "rtl/jbs_scheduler.sv",
    "rtl/jbs_pi_loop.sv",
    "rtl/jbs_ring_read.sv",
    "rtl/jbs_splice.sv",
    "rtl/jbs_gain.sv",
    "rtl/jbs_part_regs.sv",
    "rtl/jbs_clock_gate.sv",
    "rtl/jbs_sram_ring.sv",
    "rtl/jbs_sram_desc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.70, "target_ns": 8.70}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "jbs_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/jbs_top.sv",
      "rtl/jbs_reset_sync.sv",
      "rtl/jbs_ingress.sv",
      "rtl/jbs_config.sv",
      "rtl/jbs_reftime.sv",
      "rtl/jbs_crossbar.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=odd",
      "+test=refwrap",
      "+test=cfgnext",
      "+test=restart",
      "+test=statstall",
      "+test=dup",
      "+test=second",
      "+test=reset_mid,reset_min",
      "+test=format",
      "+test=overflow_bound,end_unaligned,align_fit,fade_cover,flush_length,loop_freeze"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jbs_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/jbs_part/config.mk", "sdc": ["flow/jbs_part.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
