{
  "top": "rhc",
  "files": [
    "rtl/rhc_clock_gate.sv",
    "rtl/rhc_gated_reg.sv",
    "rtl/rhc_sync.sv",
    "rtl/rhc_reset_sync.sv",
    "rtl/rhc_sram.sv",
    "rtl/rhc_weights.sv",
    "rtl/rhc_lane.sv",
    "rtl/rhc_correct.sv",
    "rtl/rhc_inbuf.sv",
    "rtl/rhc_decode.sv",
    "rtl/rhc_scrub_window.sv",
    "rtl/rhc_regs.sv",
    "rtl/rhc_cdc.sv",
    "rtl/rhc_ahb.sv",
    "rtl/rhc_output.sv",
    "rtl/rhc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rhc_tb",
    "files": ["model/rhc_model.sv", "tb/rhc_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=same_cell",
      "+test=lines",
      "+test=aging",
      "+test=centred",
      "+test=ahb",
      "+test=resets +seed=1",
      "+test=review",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rhc_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rhc_func.sdc"]},
  "goal": {"figure": "bench_shot_interval_cycles", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
