// Clock recovery of one channel group: delay-variation filter, recovery loop and packet pacing.
module cg_recovery #(
  parameter int N = 4,
  parameter int FW = (N > 1) ? $clog2(N) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // DESCRIPTORS
  input  logic                 desc_valid,
  input  logic [FW-1:0]        desc_flow,
  input  logic [4:0]           desc_slot,
  input  logic [31:0]          desc_arrival,
  input  logic [2:0]           desc_after,
  input  logic [12:0]          desc_pid,
  input  logic                 desc_pcr_valid,
  input  logic [41:0]          desc_pcr,
  input  logic                 desc_disc,
  input  logic [7:0]           desc_lost,

  input  logic [31:0]          ts_now,

  // FLOW CONTROL
  input  logic [N-1:0]         flow_active,
  input  logic [N-1:0]         flush,
  output logic [N-1:0]         flush_done,

  // CONFIGURATION
  input  logic [N-1:0][12:0]   cfg_pcr_pid,
  input  logic [N-1:0][31:0]   cfg_rate_nom,
  input  logic [N-1:0][31:0]   cfg_pkt_step,
  input  logic [N-1:0][23:0]   cfg_target_delay,
  input  logic [N-1:0][4:0]    cfg_start_fill,
  input  logic [N-1:0][31:0]   cfg_loop_gain,
  input  logic [N-1:0][23:0]   cfg_window,
  input  logic [N-1:0][19:0]   cfg_pkt_ticks,

  // RELEASE TO THE READER
  output logic                 rel_valid,
  output logic [FW-1:0]        rel_flow,
  output logic [4:0]           rel_slot,
  output logic                 rel_drop,
  input  logic                 rel_take,
  input  logic                 rel_start,
  output logic [25:0]          late,
  output logic                 line_exact,
  output logic [5:0]           line_count,
  output logic [14:0]          line_rem,
  output logic                 line_gap,
  output logic [7:0]           line_lost,
  output logic [2:0]           line_size,
  output logic                 line_anchor,
  output logic [4:0]           line_ahead,
  output logic                 line_carry,
  output logic [4:0]           line_owed,
  output logic [N-1:0][41:0]   rc_int,
  output logic [N-1:0]         rc_tick,

  // STATUS AND EVENTS
  output logic [N-1:0][31:0]   st_rate,
  output logic [N-1:0][31:0]   st_envelope,
  output logic [N-1:0]         st_locked,
  output logic [N-1:0][25:0]   st_ref,
  output logic [N-1:0]         st_aligned,
  output logic [N-1:0]         st_running,
  output logic [N-1:0]         ev_underflow,
  output logic [N-1:0]         ev_reject,
  output logic [N-1:0]         ev_restart,
  output logic                 busy
);

  // NODE TICKS
  logic ts0_q;
  logic ts26_q;
  logic tick;
  logic t26;

  assign tick = ts_now[0] ^ ts0_q;
  assign t26 = ts_now[26] ^ ts26_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts0_q <= 1'b0;
      ts26_q <= 1'b0;
    end else begin
      ts0_q <= ts_now[0];
      ts26_q <= ts_now[26];
    end
  end

  // UNITS
  logic [N-1:0][9:0]  rc_frac;
  logic [N-1:0]       started;
  logic [N-1:0][4:0]  fill;
  logic [N-1:0]       pr_valid;
  logic [N-1:0][25:0] pr_ref;
  logic [N-1:0]       an_taken;
  logic               rs_valid;
  logic [FW-1:0]      rs_flow;
  logic [41:0]        rs_int;
  logic [9:0]         rs_frac;
  logic               rs_first;
  logic               lp_start;
  logic signed [31:0] lp_env;
  logic [4:0]         lp_fill;
  logic [2:0]         lp_gear;
  logic [31:0]        lp_gain;
  logic               lp_write;
  logic               an_valid;
  logic               an_restart;
  logic               an_probe;
  logic [FW-1:0]      an_flow;
  logic [4:0]         an_slot;
  logic [25:0]        an_rem;
  logic               filter_busy;
  logic               pace_busy;

  dv_filter #(.N(N), .FW(FW)) u_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .t26              (t26),
    .ts_now           (ts_now),
    .flow_active      (flow_active),
    .desc_valid       (desc_valid),
    .desc_flow        (desc_flow),
    .desc_slot        (desc_slot),
    .desc_arrival     (desc_arrival),
    .desc_after       (desc_after),
    .desc_pid         (desc_pid),
    .desc_pcr_valid   (desc_pcr_valid),
    .desc_pcr         (desc_pcr),
    .desc_disc        (desc_disc),
    .cfg_pcr_pid      (cfg_pcr_pid),
    .cfg_target_delay (cfg_target_delay),
    .cfg_loop_gain    (cfg_loop_gain),
    .cfg_window       (cfg_window),
    .cfg_pkt_ticks    (cfg_pkt_ticks),
    .rc_int           (rc_int),
    .rc_frac          (rc_frac),
    .rc_tick          (rc_tick),
    .started          (started),
    .fill             (fill),
    .pr_valid         (pr_valid),
    .pr_ref           (pr_ref),
    .an_taken         (an_taken),
    .rs_valid         (rs_valid),
    .rs_flow          (rs_flow),
    .rs_int           (rs_int),
    .rs_frac          (rs_frac),
    .rs_first         (rs_first),
    .lp_start         (lp_start),
    .lp_env           (lp_env),
    .lp_fill          (lp_fill),
    .lp_gear          (lp_gear),
    .lp_gain          (lp_gain),
    .lp_write         (lp_write),
    .an_valid         (an_valid),
    .an_restart       (an_restart),
    .an_probe         (an_probe),
    .an_flow          (an_flow),
    .an_slot          (an_slot),
    .an_rem           (an_rem),
    .st_envelope      (st_envelope),
    .st_locked        (st_locked),
    .st_ref           (st_ref),
    .st_aligned       (st_aligned),
    .ev_reject        (ev_reject),
    .ev_restart       (ev_restart),
    .busy             (filter_busy)
  );

  rec_loop #(.N(N), .FW(FW)) u_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .tick         (tick),
    .flow_active  (flow_active),
    .cfg_rate_nom (cfg_rate_nom),
    .rs_valid     (rs_valid),
    .rs_flow      (rs_flow),
    .rs_int       (rs_int),
    .rs_frac      (rs_frac),
    .rs_first     (rs_first),
    .lp_start     (lp_start),
    .lp_flow      (rs_flow),
    .lp_env       (lp_env),
    .lp_fill      (lp_fill),
    .lp_gear      (lp_gear),
    .lp_gain      (lp_gain),
    .lp_write     (lp_write),
    .rc_int       (rc_int),
    .rc_frac      (rc_frac),
    .rc_tick      (rc_tick),
    .started      (started),
    .rate         (st_rate)
  );

  pace_acc #(.N(N), .FW(FW)) u_pace (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_after     (desc_after),
    .desc_lost      (desc_lost),
    .flush          (flush),
    .cfg_pkt_step   (cfg_pkt_step),
    .cfg_start_fill (cfg_start_fill),
    .rc_tick        (rc_tick),
    .rc_frac        (rc_frac),
    .an_valid       (an_valid),
    .an_restart     (an_restart),
    .an_probe       (an_probe),
    .an_flow        (an_flow),
    .an_slot        (an_slot),
    .an_rem         (an_rem),
    .fill           (fill),
    .pr_valid       (pr_valid),
    .pr_ref         (pr_ref),
    .an_taken       (an_taken),
    .rel_valid      (rel_valid),
    .rel_flow       (rel_flow),
    .rel_slot       (rel_slot),
    .rel_drop       (rel_drop),
    .rel_take       (rel_take),
    .rel_start      (rel_start),
    .late           (late),
    .line_exact     (line_exact),
    .line_count     (line_count),
    .line_rem       (line_rem),
    .line_gap       (line_gap),
    .line_lost      (line_lost),
    .line_size      (line_size),
    .line_anchor    (line_anchor),
    .line_ahead     (line_ahead),
    .line_carry     (line_carry),
    .line_owed      (line_owed),
    .ev_underflow   (ev_underflow),
    .st_running     (st_running),
    .flush_done     (flush_done),
    .busy           (pace_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= filter_busy || pace_busy;
    end
  end

endmodule
