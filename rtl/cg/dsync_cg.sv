// Channel-group partition: four flows from the bank pair to one modulator stream.
module dsync_cg #(
  parameter int FLOWS_PER_CG = 4,
  parameter int CG_CHAINS = 9,
  localparam int N = FLOWS_PER_CG,
  localparam int FW = (N > 1) ? $clog2(N) : 1
) (
  input  logic                 core_clk,
  input  logic                 mod_clk,
  input  logic                 core_rst_n,
  input  logic                 mod_rst_n,

  // DESCRIPTORS AND CREDITS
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
  output logic [N-1:0]         desc_en,
  input  logic [N-1:0]         desc_busy,
  input  logic [31:0]          ts_now,
  output logic                 cred_valid,
  output logic [FW-1:0]        cred_flow,

  // BANK PAIR
  output logic                 buf_rd_en,
  output logic [10:0]          buf_rd_row,
  input  logic [77:0]          buf_rd_data,
  input  logic                 buf_phase,

  // REGISTERS
  input  logic                 cfg_sel,
  input  logic                 cfg_wr,
  input  logic [9:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic [31:0]          cfg_rdata,
  output logic                 cfg_ack,
  output logic                 cfg_irq,

  // MODULATOR STREAM
  output logic                 m_tvalid,
  output logic [31:0]          m_tdata,
  output logic                 m_tlast,
  output logic [FW-1:0]        m_tdest,

  // TEST
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [CG_CHAINS-1:0] scan_in,
  output logic [CG_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  // The output FIFO takes the AND of both raw resets in each domain, so both of its sides are
  // held while either domain is in reset and leave only after both have.
  logic core_rst_sync_n;
  logic mod_rst_sync_n;
  logic core_fifo_rst_n;
  logic mod_fifo_rst_n;
  logic fifo_arst_n;

  assign fifo_arst_n = core_rst_n & mod_rst_n;

  rst_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  rst_sync u_rst_mod (
    .clk       (mod_clk),
    .arst_n    (mod_rst_n),
    .test_mode (test_mode),
    .rst_n     (mod_rst_sync_n)
  );

  rst_sync u_rst_core_fifo (
    .clk       (core_clk),
    .arst_n    (fifo_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_fifo_rst_n)
  );

  rst_sync u_rst_mod_fifo (
    .clk       (mod_clk),
    .arst_n    (fifo_arst_n),
    .test_mode (test_mode),
    .rst_n     (mod_fifo_rst_n)
  );

  // ROOT CLOCK GATES
  logic core_gclk;
  logic mod_gclk;
  logic core_gate_en;
  logic mod_gate_en;

  clk_gate u_gate_core (
    .clk     (core_clk),
    .en      (core_gate_en),
    .test_en (scan_en),
    .gclk    (core_gclk)
  );

  clk_gate u_gate_mod (
    .clk     (mod_clk),
    .en      (mod_gate_en),
    .test_en (scan_en),
    .gclk    (mod_gclk)
  );

  // UNGATED CORE BRANCH
  logic [N-1:0]        flow_active;
  logic [N-1:0]        flush;
  logic [N-1:0]        flush_done;
  logic [N-1:0]        serving;
  logic                flows_busy;
  logic [N-1:0][12:0]  cfg_pcr_pid;
  logic [N-1:0][31:0]  cfg_rate_nom;
  logic [N-1:0][31:0]  cfg_pkt_step;
  logic [N-1:0][23:0]  cfg_target_delay;
  logic [N-1:0][4:0]   cfg_start_fill;
  logic [N-1:0][31:0]  cfg_loop_gain;
  logic [N-1:0][23:0]  cfg_window;
  logic [N-1:0][19:0]  cfg_pkt_ticks;
  logic [N-1:0][31:0]  st_rate;
  logic [N-1:0][31:0]  st_envelope;
  logic [N-1:0]        st_locked;
  logic [N-1:0]        st_running;
  logic [N-1:0]        ev_underflow;
  logic [N-1:0]        ev_reject;
  logic [N-1:0]        ev_restart;
  logic [N-1:0]        ev_sent;
  logic                ev_double;
  logic [31:0]         ecc_corr_count;
  logic [31:0]         ecc_double_count;
  logic [1:0]          mod_status;
  logic                phase_q;

  cg_regs #(
    .N  (N),
    .FW (FW)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .cfg_sel          (cfg_sel),
    .cfg_wr           (cfg_wr),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_ack          (cfg_ack),
    .cfg_irq          (cfg_irq),
    .desc_en          (desc_en),
    .desc_busy        (desc_busy),
    .flow_active      (flow_active),
    .flush            (flush),
    .flush_done       (flush_done),
    .serving          (serving),
    .flows_busy       (flows_busy),
    .cfg_pcr_pid      (cfg_pcr_pid),
    .cfg_rate_nom     (cfg_rate_nom),
    .cfg_pkt_step     (cfg_pkt_step),
    .cfg_target_delay (cfg_target_delay),
    .cfg_start_fill   (cfg_start_fill),
    .cfg_loop_gain    (cfg_loop_gain),
    .cfg_window       (cfg_window),
    .cfg_pkt_ticks    (cfg_pkt_ticks),
    .st_rate          (st_rate),
    .st_envelope      (st_envelope),
    .st_locked        (st_locked),
    .st_running       (st_running),
    .ev_underflow     (ev_underflow),
    .ev_reject        (ev_reject),
    .ev_restart       (ev_restart),
    .ev_sent          (ev_sent),
    .ev_double        (ev_double),
    .ecc_corr_count   (ecc_corr_count),
    .ecc_double_count (ecc_double_count),
    .mod_ready        (mod_status[0]),
    .core_gate_open   (core_gate_en),
    .mod_gate_open    (mod_status[1])
  );

  cdc_sync #(
    .WIDTH (2)
  ) u_sync_mod_status (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     ({mod_gate_en, mod_rst_sync_n}),
    .q     (mod_status)
  );

  // The bank port's phase is registered on the ungated branch, so it is never stale when the
  // core gate opens.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= buf_phase;
    end
  end

  // CORE GATE ENABLE
  // Every register behind the gate that can start a pulse or a transfer is in one of these
  // terms, so the gate passes the edge that returns it to idle before it closes.
  logic recovery_busy;
  logic reader_busy;
  logic fifo_pending;
  logic desc_pending;
  logic mod_keep;

  always_ff @(posedge core_clk) begin
    core_gate_en <= !core_rst_sync_n || !core_fifo_rst_n || flows_busy || recovery_busy ||
                    reader_busy || fifo_pending || desc_pending || (|desc_busy);
  end

  // The modulator side stays open while a flow is on or the FIFO holds words that its read
  // side may not have seen yet.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      mod_keep <= 1'b0;
    end else begin
      mod_keep <= flows_busy || fifo_pending;
    end
  end

  // GATED CORE BRANCH: PORT REGISTERS
  logic                desc_valid_q;
  logic [FW-1:0]       desc_flow_q;
  logic [4:0]          desc_slot_q;
  logic [31:0]         desc_arrival_q;
  logic [2:0]          desc_after_q;
  logic [12:0]         desc_pid_q;
  logic                desc_pcr_valid_q;
  logic [41:0]         desc_pcr_q;
  logic                desc_disc_q;
  logic [7:0]          desc_lost_q;
  logic [31:0]         ts_now_q;

  always_ff @(posedge core_gclk) begin
    if (!core_rst_sync_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (desc_valid) begin
      desc_flow_q <= desc_flow;
      desc_slot_q <= desc_slot;
      desc_arrival_q <= desc_arrival;
      desc_after_q <= desc_after;
      desc_pid_q <= desc_pid;
      desc_pcr_valid_q <= desc_pcr_valid;
      desc_pcr_q <= desc_pcr;
      desc_disc_q <= desc_disc;
      desc_lost_q <= desc_lost;
    end
    ts_now_q <= ts_now;
  end

  assign desc_pending = desc_valid_q;

  // CLOCK RECOVERY
  logic                rel_valid;
  logic [FW-1:0]       rel_flow;
  logic [4:0]          rel_slot;
  logic                rel_drop;
  logic                rel_take;
  logic                rel_start;
  logic [25:0]         late;
  logic                line_exact;
  logic [5:0]          line_count;
  logic [14:0]         line_rem;
  logic                line_gap;
  logic [7:0]          line_lost;
  logic [2:0]          line_size;
  logic                line_anchor;
  logic [4:0]          line_ahead;
  logic                line_carry;
  logic [4:0]          line_owed;
  logic [N-1:0][41:0]  rc_int;
  logic [N-1:0]        rc_tick;
  logic [N-1:0][25:0]  st_ref;
  logic [N-1:0]        st_aligned;

  cg_recovery #(
    .N  (N),
    .FW (FW)
  ) u_recovery (
    .clk              (core_gclk),
    .rst_n            (core_rst_sync_n),
    .desc_valid       (desc_valid_q),
    .desc_flow        (desc_flow_q),
    .desc_slot        (desc_slot_q),
    .desc_arrival     (desc_arrival_q),
    .desc_after       (desc_after_q),
    .desc_pid         (desc_pid_q),
    .desc_pcr_valid   (desc_pcr_valid_q),
    .desc_pcr         (desc_pcr_q),
    .desc_disc        (desc_disc_q),
    .desc_lost        (desc_lost_q),
    .ts_now           (ts_now_q),
    .flow_active      (flow_active),
    .flush            (flush),
    .flush_done       (flush_done),
    .cfg_pcr_pid      (cfg_pcr_pid),
    .cfg_rate_nom     (cfg_rate_nom),
    .cfg_pkt_step     (cfg_pkt_step),
    .cfg_target_delay (cfg_target_delay),
    .cfg_start_fill   (cfg_start_fill),
    .cfg_loop_gain    (cfg_loop_gain),
    .cfg_window       (cfg_window),
    .cfg_pkt_ticks    (cfg_pkt_ticks),
    .rel_valid        (rel_valid),
    .rel_flow         (rel_flow),
    .rel_slot         (rel_slot),
    .rel_drop         (rel_drop),
    .rel_take         (rel_take),
    .rel_start        (rel_start),
    .late             (late),
    .line_exact       (line_exact),
    .line_count       (line_count),
    .line_rem         (line_rem),
    .line_gap         (line_gap),
    .line_lost        (line_lost),
    .line_size        (line_size),
    .line_anchor      (line_anchor),
    .line_ahead       (line_ahead),
    .line_carry       (line_carry),
    .line_owed        (line_owed),
    .rc_int           (rc_int),
    .rc_tick          (rc_tick),
    .st_rate          (st_rate),
    .st_envelope      (st_envelope),
    .st_locked        (st_locked),
    .st_ref           (st_ref),
    .st_aligned       (st_aligned),
    .st_running       (st_running),
    .ev_underflow     (ev_underflow),
    .ev_reject        (ev_reject),
    .ev_restart       (ev_restart),
    .busy             (recovery_busy)
  );

  // BUFFER READER
  logic [4:0]          fifo_level;
  logic                fifo_wr;
  logic [31:0]         fifo_data;
  logic                fifo_first;
  logic                fifo_last;
  logic [FW-1:0]       fifo_flow;
  logic                fifo_error;
  logic [27:0]         fifo_late;
  logic                hdr_row0;
  logic                hdr_row1;
  logic [31:0]         hdr_even;
  logic [31:0]         hdr_odd;
  logic                hdr_double;
  logic signed [27:0]  tag;

  pcr_offset #(
    .N  (N),
    .FW (FW)
  ) u_offset (
    .clk              (core_gclk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid_q),
    .desc_flow        (desc_flow_q),
    .desc_slot        (desc_slot_q),
    .desc_pid         (desc_pid_q),
    .desc_pcr_valid   (desc_pcr_valid_q),
    .desc_pcr         (desc_pcr_q),
    .desc_disc        (desc_disc_q),
    .desc_lost        (desc_lost_q),
    .take             (rel_take && !rel_drop),
    .take_flow        (rel_flow),
    .take_slot        (rel_slot),
    .hdr_row0         (hdr_row0),
    .hdr_row1         (hdr_row1),
    .hdr_even         (hdr_even),
    .hdr_odd          (hdr_odd),
    .hdr_double       (hdr_double),
    .start            (rel_start),
    .start_error      (fifo_error),
    .late             (late),
    .line_exact       (line_exact),
    .line_count       (line_count),
    .line_rem         (line_rem),
    .line_gap         (line_gap),
    .line_lost        (line_lost),
    .line_size        (line_size),
    .line_anchor      (line_anchor),
    .line_ahead       (line_ahead),
    .line_carry       (line_carry),
    .line_owed        (line_owed),
    .rc_int           (rc_int),
    .rc_tick          (rc_tick),
    .st_ref           (st_ref),
    .st_aligned       (st_aligned),
    .cfg_pcr_pid      (cfg_pcr_pid),
    .cfg_target_delay (cfg_target_delay),
    .cfg_pkt_ticks    (cfg_pkt_ticks),
    .flow_active      (flow_active),
    .flush            (flush),
    .ev_restart       (ev_restart),
    .tag              (tag)
  );

  fbuf_rd #(
    .N  (N),
    .FW (FW)
  ) u_reader (
    .clk              (core_gclk),
    .rst_n            (core_rst_sync_n),
    .rel_valid        (rel_valid),
    .rel_flow         (rel_flow),
    .rel_slot         (rel_slot),
    .rel_drop         (rel_drop),
    .rel_take         (rel_take),
    .rel_start        (rel_start),
    .late             (tag),
    .phase            (phase_q),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_row       (buf_rd_row),
    .buf_rd_data      (buf_rd_data),
    .fifo_level       (fifo_level),
    .fifo_wr          (fifo_wr),
    .fifo_data        (fifo_data),
    .fifo_first       (fifo_first),
    .fifo_last        (fifo_last),
    .fifo_flow        (fifo_flow),
    .fifo_error       (fifo_error),
    .fifo_late        (fifo_late),
    .hdr_row0         (hdr_row0),
    .hdr_row1         (hdr_row1),
    .hdr_even         (hdr_even),
    .hdr_odd          (hdr_odd),
    .hdr_double       (hdr_double),
    .cred_valid       (cred_valid),
    .cred_flow        (cred_flow),
    .ev_sent          (ev_sent),
    .ev_double        (ev_double),
    .ecc_corr_count   (ecc_corr_count),
    .ecc_double_count (ecc_double_count),
    .serving          (serving),
    .busy             (reader_busy)
  );

  // OUTPUT FIFO
  logic [4:0]          rd_count;
  logic                rd_pop;
  logic [31:0]         rd_data;
  logic                rd_first;
  logic                rd_last;
  logic                rd_first_seen;
  logic [FW-1:0]       rd_flow;
  logic                rd_error;
  logic [27:0]         rd_late;

  out_cdc #(
    .FW (FW)
  ) u_fifo (
    .wclk          (core_gclk),
    .wrst_n        (core_fifo_rst_n),
    .check_rst_n   (fifo_arst_n),
    .wr_en         (fifo_wr),
    .wr_data       (fifo_data),
    .wr_first      (fifo_first),
    .wr_last       (fifo_last),
    .wr_flow       (fifo_flow),
    .wr_error      (fifo_error),
    .wr_late       (fifo_late),
    .wr_level      (fifo_level),
    .wr_pending    (fifo_pending),
    .rclk          (mod_gclk),
    .rrst_n        (mod_fifo_rst_n),
    .rd_pop        (rd_pop),
    .rd_count      (rd_count),
    .rd_data       (rd_data),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_first_seen (rd_first_seen),
    .rd_flow       (rd_flow),
    .rd_error      (rd_error),
    .rd_late       (rd_late)
  );

  // UNGATED MODULATOR BRANCH
  logic mod_keep_sync;
  logic restamp_busy;
  logic output_busy;

  // Starts at 1, so the gate stays open after a reset until the core side is known to be idle.
  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_mod_keep (
    .clk   (mod_clk),
    .rst_n (mod_rst_sync_n),
    .d     (mod_keep),
    .q     (mod_keep_sync)
  );

  always_ff @(posedge mod_clk) begin
    mod_gate_en <= !mod_rst_sync_n || !mod_fifo_rst_n || mod_keep_sync || (rd_count != 5'd0) ||
                   restamp_busy || output_busy;
  end

  // GATED MODULATOR BRANCH
  logic          out_valid;
  logic [31:0]   out_data;
  logic          out_first;
  logic [FW-1:0] out_flow;

  pcr_restamp #(
    .FW (FW)
  ) u_restamp (
    .clk           (mod_gclk),
    .rst_n         (mod_fifo_rst_n),
    .check_rst_n   (fifo_arst_n),
    .rd_count      (rd_count),
    .rd_data       (rd_data),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_first_seen (rd_first_seen),
    .rd_flow       (rd_flow),
    .rd_error      (rd_error),
    .rd_late       (rd_late),
    .rd_pop        (rd_pop),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_flow      (out_flow),
    .busy          (restamp_busy)
  );

  axis_out #(
    .FW (FW)
  ) u_output (
    .clk      (mod_gclk),
    .rst_n    (mod_rst_sync_n),
    .in_valid (out_valid),
    .in_data  (out_data),
    .in_first (out_first),
    .in_flow  (out_flow),
    .m_tvalid (m_tvalid),
    .m_tdata  (m_tdata),
    .m_tlast  (m_tlast),
    .m_tdest  (m_tdest),
    .busy     (output_busy)
  );

endmodule
