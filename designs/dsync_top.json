{
  "top": "dsync_top",
  "files": [
    "rtl/lib/rst_sync.sv",
    "rtl/lib/cdc_sync.sv",
    "rtl/lib/clk_gate.sv",
    "rtl/lib/sram_2048x39.sv",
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
    "rtl/cg/dsync_cg.sv",
    "rtl/top/eth_cdc.sv",
    "rtl/top/hdr_parse.sv",
    "rtl/top/sess_map.sv",
    "rtl/top/ts_stamp.sv",
    "rtl/top/realign.sv",
    "rtl/top/fbuf_wr.sv",
    "rtl/top/fbuf_port.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/dsync_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888888, "target_ns": 0.888888},
    {"port": "eth_clk", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "mod_clk0", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "mod_clk1", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "mod_clk2", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "mod_clk3", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "mod_clk4", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "mod_clk5", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "mod_clk6", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "mod_clk7", "period_ns": 4.8828125, "target_ns": 4.8828125}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "eth_rst_n", "active": "low", "sync": false},
    {"port": "apb_preset_n", "active": "low", "sync": false},
    {"port": "mod_rst_n0", "active": "low", "sync": false},
    {"port": "mod_rst_n1", "active": "low", "sync": false},
    {"port": "mod_rst_n2", "active": "low", "sync": false},
    {"port": "mod_rst_n3", "active": "low", "sync": false},
    {"port": "mod_rst_n4", "active": "low", "sync": false},
    {"port": "mod_rst_n5", "active": "low", "sync": false},
    {"port": "mod_rst_n6", "active": "low", "sync": false},
    {"port": "mod_rst_n7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dsync_top_tb",
    "files": [
      "tb/top/dsync_tb_pkg.sv",
      "tb/top/dsync_top_tb.sv"
    ],
    "inc": ["tb/top"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=drops", "+test=provision", "+test=disable",
                 "+test=loss", "+test=resets", "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
                 "+test=reset_sweep", "+test=reset_edges", "+test=apb_errors",
                 "+test=restamp"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ingress.py",
  "macros": ["fakeram7_2048x39", "dsync_cg"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dsync_top/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
