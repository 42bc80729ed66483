{
  "top": "dsync_cg",
  "files": [
    "rtl/lib/rst_sync.sv",
    "rtl/lib/cdc_sync.sv",
    "rtl/lib/clk_gate.sv",
    "rtl/cg/secded_dec.sv",
    "rtl/cg/cg_regs.sv",
    "rtl/cg/dv_filter.sv",
    "rtl/cg/rec_loop.sv",
    "rtl/cg/pace_acc.sv",
    "rtl/cg/cg_recovery.sv",
    "rtl/cg/pcr_offset.sv",
    "rtl/cg/fbuf_rd.sv",
    "rtl/cg/out_cdc.sv",
    "rtl/cg/pcr_restamp.sv",
    "rtl/cg/axis_out.sv",
    "rtl/cg/dsync_cg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888888, "target_ns": 0.888888},
    {"port": "mod_clk", "period_ns": 4.8828125, "target_ns": 4.8828125}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mod_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dsync_cg_tb",
    "files": [
      "tb/cg/cg_tb_pkg.sv",
      "tb/cg/cg_top_model.sv",
      "tb/cg/cg_out_monitor.sv",
      "tb/cg/dsync_cg_tb.sv"
    ],
    "inc": ["tb/cg"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=provision",
      "+test=disable",
      "+test=loss",
      "+test=wrap",
      "+test=clock_offset",
      "+test=programs",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ecc",
      "+test=recovery_cases",
      "+test=restamp_cases"
    ]
  },

  "spec": "doc/plan.rst",
  "model": "model/recovery.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dsync_cg/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
