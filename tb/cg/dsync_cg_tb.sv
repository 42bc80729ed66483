`timescale 1ns / 1ps

module dsync_cg_tb;
  import cg_tb_pkg::*;

  // CLOCKS
  real core_period_ns = 0.888888;
  real core_ppm = 0.0;                 // core_clk against node time
  real mod_period_ns = NODE_TICK_NS;
  real mod_ppm = 7.0;                  // mod_clk against node time
  logic core_clk = 0;
  logic mod_clk = 0;

  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    edge_ns = 0.25;
    forever begin
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
      edge_ns += core_period_ns * (1.0 + core_ppm * 1.0e-6) / 2.0;
    end
  end

  initial begin
    real edge_ns;
    edge_ns = 0.1 + 4.0 * ($urandom % 1000) / 1000.0;
    forever begin
      #(edge_ns - $realtime);
      mod_clk = ~mod_clk;
      edge_ns += mod_period_ns * (1.0 + mod_ppm * 1.0e-6) / 2.0;
    end
  end

  // NODE TIME
  // ts_count counts 204.8 MHz ticks of simulated time and is sampled into core_clk; the top
  // hands its low bits to the partition two cycles later.
  longint node_offset = 64'h0000_0001_0000_0000 - 64'd60000;
  logic [63:0] ts_count = '0;
  logic [31:0] ts_stage = '0;
  logic [31:0] ts_now = '0;

  function automatic longint node_ticks(real at_ns);
    return node_offset + longint'($floor(at_ns / NODE_TICK_NS));
  endfunction

  always @(posedge core_clk) begin
    ts_count <= node_ticks($realtime);
    ts_stage <= ts_count[31:0];
    ts_now <= ts_stage;
  end

  // RESETS
  logic core_rst_n = 0;
  logic mod_rst_n = 0;
  int core_reset_edges = 0;
  int mod_reset_edges = 0;
  logic core_quiet;
  logic mod_quiet;
  logic judge = 0;
  logic test_mode = 0;

  always @(posedge core_clk) core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  always @(posedge mod_clk) mod_reset_edges <= mod_rst_n ? 0 : mod_reset_edges + 1;
  assign core_quiet = !core_rst_n && core_reset_edges >= 4;
  assign mod_quiet = !mod_rst_n && mod_reset_edges >= 4;

  // DUT
  logic                 desc_valid;
  logic [FLOW_BITS-1:0] desc_flow;
  logic [4:0]           desc_slot;
  logic [31:0]          desc_arrival;
  logic [2:0]           desc_after;
  logic [12:0]          desc_pid;
  logic                 desc_pcr_valid;
  logic [41:0]          desc_pcr;
  logic                 desc_disc;
  logic [7:0]           desc_lost;
  logic [N-1:0]         desc_en;
  logic [N-1:0]         desc_busy;
  logic                 cred_valid;
  logic [FLOW_BITS-1:0] cred_flow;
  logic                 buf_rd_en;
  logic [10:0]          buf_rd_row;
  logic [77:0]          buf_rd_data;
  logic                 buf_phase;
  logic                 cfg_sel = 0;
  logic                 cfg_wr = 0;
  logic [9:0]           cfg_addr = '0;
  logic [31:0]          cfg_wdata = '0;
  logic [31:0]          cfg_rdata;
  logic                 cfg_ack;
  logic                 cfg_irq;
  logic                 m_tvalid;
  logic [31:0]          m_tdata;
  logic                 m_tlast;
  logic [FLOW_BITS-1:0] m_tdest;
  logic [8:0]           scan_out;

  dsync_cg dut (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n),
    .desc_valid     (desc_valid),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en),
    .desc_busy      (desc_busy),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid),
    .cred_flow      (cred_flow),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_row     (buf_rd_row),
    .buf_rd_data    (buf_rd_data),
    .buf_phase      (buf_phase),
    .cfg_sel        (cfg_sel),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack),
    .cfg_irq        (cfg_irq),
    .m_tvalid       (m_tvalid),
    .m_tdata        (m_tdata),
    .m_tlast        (m_tlast),
    .m_tdest        (m_tdest),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // TOP SIDE
  cg_top_model top (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_quiet     (core_quiet),
    .judge          (judge),
    .buf_phase      (buf_phase),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_row     (buf_rd_row),
    .buf_rd_data    (buf_rd_data),
    .desc_valid     (desc_valid),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en),
    .desc_busy      (desc_busy),
    .cred_valid     (cred_valid),
    .cred_flow      (cred_flow)
  );

  // OUTPUT
  cg_out_monitor monitor (
    .mod_clk   (mod_clk),
    .judge     (judge),
    .mod_rst_n (mod_rst_n),
    .mod_quiet (mod_quiet),
    .m_tvalid  (m_tvalid),
    .m_tdata   (m_tdata),
    .m_tlast   (m_tlast),
    .m_tdest   (m_tdest)
  );

  // IDLE OUTPUTS IN RESET
  always @(posedge core_clk) begin
    if (judge && core_quiet) begin
      if (cfg_ack !== 1'b0) fail("cfg_ack not low in core reset");
      if (desc_en !== '0) fail("desc_en not low in core reset");
    end
  end

  // REGISTER PORT
  // Every request is answered by one cfg_ack exactly 3 cycles after its cfg_sel.
  bit cfg_lock = 0;
  int cfg_accesses = 0;
  longint core_cycle = 0;
  longint ack_cycle = -1;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge core_clk) begin
    if (judge && !core_quiet && $isunknown(cfg_ack)) fail("cfg_ack unknown");
    if (judge && !core_quiet && cfg_ack === 1'b1 && core_cycle != ack_cycle) begin
      fail($sformatf("cfg_ack in cycle %0d, not 3 cycles after a request", core_cycle));
    end
  end

  task automatic cfg_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    while (cfg_lock) @(negedge core_clk);
    cfg_lock = 1;
    @(negedge core_clk);
    cfg_sel = 1;
    cfg_wr = write;
    cfg_addr = 10'(addr);
    cfg_wdata = wdata;
    ack_cycle = core_cycle + 3;
    @(negedge core_clk);
    cfg_sel = 0;
    rdata = 'x;
    for (waited = 1; waited <= 16; waited++) begin
      if (cfg_ack === 1'b1) break;
      @(negedge core_clk);
    end
    if (waited > 16) begin
      fail($sformatf("no cfg_ack within 16 cycles for %s of 0x%03h", write ? "write" : "read", addr));
    end else begin
      rdata = cfg_rdata;
      if (write && cfg_rdata !== '0) fail($sformatf("cfg_rdata %08h with the ack of a write", cfg_rdata));
      if (!write && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata unknown for 0x%03h", addr));
    end
    @(negedge core_clk);
    cfg_accesses++;
    cfg_lock = 0;
  endtask

  // A read while the partition's reset synchronizer is still releasing. The port may leave it
  // or answer it as usual, 3 cycles later and with the register's reset value.
  task automatic cfg_probe(int addr, logic [31:0] reset_value);
    cfg_lock = 1;
    @(negedge core_clk);
    cfg_sel = 1;
    cfg_wr = 0;
    cfg_addr = 10'(addr);
    ack_cycle = core_cycle + 3;
    @(negedge core_clk);
    cfg_sel = 0;
    repeat (2) @(negedge core_clk);
    if (cfg_ack === 1'b1 && cfg_rdata !== reset_value) begin
      fail($sformatf("request in the reset release answered with %08h", cfg_rdata));
    end
    cfg_lock = 0;
  endtask

  task automatic cfg_write(int addr, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1, addr, data, ignored);
  endtask

  task automatic cfg_read(int addr, output logic [31:0] data);
    cfg_access(0, addr, '0, data);
  endtask

  function automatic int flow_reg(int flow, int offset);
    return flow * 16 + offset;
  endfunction

  // FLOW SETTINGS
  logic [12:0] pcr_pid[N];
  logic [31:0] rate_nom[N];
  logic [31:0] pkt_step[N];
  logic [23:0] target_delay[N];
  logic [4:0]  start_fill[N];
  logic [31:0] loop_gain[N];
  logic [23:0] window[N];
  logic [19:0] pkt_ticks[N];

  task automatic program_flow(int flow);
    cfg_write(flow_reg(flow, PCR_PID), 32'(pcr_pid[flow]));
    cfg_write(flow_reg(flow, RATE_NOM), rate_nom[flow]);
    cfg_write(flow_reg(flow, PKT_STEP), pkt_step[flow]);
    cfg_write(flow_reg(flow, TARGET_DELAY), 32'(target_delay[flow]));
    cfg_write(flow_reg(flow, START_FILL), 32'(start_fill[flow]));
    cfg_write(flow_reg(flow, LOOP_GAIN), loop_gain[flow]);
    cfg_write(flow_reg(flow, WINDOW), 32'(window[flow]));
    cfg_write(flow_reg(flow, PKT_TICKS), 32'(pkt_ticks[flow]));
  endtask

  task automatic check_flow_registers(int flow);
    logic [31:0] value;
    cfg_read(flow_reg(flow, PCR_PID), value);
    if (value !== 32'(pcr_pid[flow])) fail($sformatf("flow %0d PCR_PID reads %08h", flow, value));
    cfg_read(flow_reg(flow, RATE_NOM), value);
    if (value !== rate_nom[flow]) fail($sformatf("flow %0d RATE_NOM reads %08h", flow, value));
    cfg_read(flow_reg(flow, PKT_STEP), value);
    if (value !== pkt_step[flow]) fail($sformatf("flow %0d PKT_STEP reads %08h", flow, value));
    cfg_read(flow_reg(flow, TARGET_DELAY), value);
    if (value !== 32'(target_delay[flow])) fail($sformatf("flow %0d TARGET_DELAY reads %08h", flow, value));
    cfg_read(flow_reg(flow, START_FILL), value);
    if (value !== 32'(start_fill[flow])) fail($sformatf("flow %0d START_FILL reads %08h", flow, value));
    cfg_read(flow_reg(flow, LOOP_GAIN), value);
    if (value !== loop_gain[flow]) fail($sformatf("flow %0d LOOP_GAIN reads %08h", flow, value));
    cfg_read(flow_reg(flow, WINDOW), value);
    if (value !== 32'(window[flow])) fail($sformatf("flow %0d WINDOW reads %08h", flow, value));
    cfg_read(flow_reg(flow, PKT_TICKS), value);
    if (value !== 32'(pkt_ticks[flow])) fail($sformatf("flow %0d PKT_TICKS reads %08h", flow, value));
  endtask

  task automatic enable_flow(int flow, bit on);
    cfg_write(flow_reg(flow, FLOW_CTRL), 32'(on));
  endtask

  // LOOP PCRS
  // PCRs of each flow's PCR PID sent while the flow takes frames. desc_en is high exactly
  // while the flow is ACTIVE, and leaving ACTIVE clears its recovery, so the count starts
  // with the flow's first restart.
  int loop_pcrs[N];

  // PCR and effective arrival stamp of each flow's first PCR events, and the time and PCR of
  // every event of the flows that keep them
  localparam int LOGGED_EVENTS = 8;
  longint event_pcr[N][LOGGED_EVENTS];
  logic [31:0] event_stamp[N][LOGGED_EVENTS];
  bit keep_events[N];
  real event_ns_log[N][$];
  longint event_pcr_log[N][$];

  always @(posedge core_clk) begin
    for (int f = 0; f < N; f++) begin
      if (desc_en[f] !== 1'b1) begin
        loop_pcrs[f] = 0;
        event_ns_log[f].delete();
        event_pcr_log[f].delete();
      end
    end
    if (desc_valid && desc_pcr_valid && desc_pid == pcr_pid[desc_flow] && desc_pcr[8:0] <= 9'd299) begin
      if (loop_pcrs[desc_flow] < LOGGED_EVENTS) begin
        event_pcr[desc_flow][loop_pcrs[desc_flow]] = pcr_to_ticks(desc_pcr);
        event_stamp[desc_flow][loop_pcrs[desc_flow]] = desc_arrival - 32'(desc_after) * 32'(pkt_ticks[desc_flow]);
      end
      if (keep_events[desc_flow]) begin
        event_ns_log[desc_flow].push_back($realtime);
        event_pcr_log[desc_flow].push_back(pcr_to_ticks(desc_pcr));
      end
      loop_pcrs[desc_flow]++;
    end
  end

  // PCR ARRIVALS
  // Every descriptor with a PCR, of any flow and PID, as the offset table counts its sweeps.
  longint pcr_arrivals = 0;

  always @(posedge core_clk) begin
    if (desc_valid === 1'b1 && desc_pcr_valid === 1'b1) pcr_arrivals++;
  end

  // Fewest PCR events from the first restart to lock: the restart, the alignment block, then
  // 2^GEAR_LEN blocks in each gear above 0 and the block at gear 0 that locks. With GEARS at 0
  // the alignment block locks.
  function automatic int lock_pcrs(int flow);
    int block, gears, gear_len;
    block = 1 << loop_gain[flow][2:0];
    gears = int'(loop_gain[flow][15:13]);
    gear_len = 1 << loop_gain[flow][17:16];
    return gears == 0 ? 1 + block : 1 + block + (gears * gear_len + 1) * block;
  endfunction

  // Waits until FLOW_STATUS.active is 0; returns 0 on a time-out.
  task automatic wait_flow_idle(int flow, real limit_ns, output bit idle);
    logic [31:0] status;
    real until_ns;
    until_ns = $realtime + limit_ns;
    idle = 0;
    while ($realtime < until_ns) begin
      cfg_read(flow_reg(flow, FLOW_STATUS), status);
      if (status[0] === 1'b0) begin
        idle = 1;
        break;
      end
      repeat (64) @(posedge core_clk);
    end
  endtask

  // SOURCES
  // Each flow has an encoder whose 27 MHz clock runs src_ppm off node time. It sends packets
  // at a constant rate in its own clock, in frames of frame_min to frame_max packets, which
  // reach the node after a fixed delay plus up to pdv_ns of delay variation, in order. Besides
  // the PCR PID's program, up to PROGRAMS others put PCRs on PIDs of their own. A packet that two
  // programs claim goes to the first.
  localparam int PROGRAMS = 32;
  localparam int PLAN_NONE = -2;       // pid_plan: a packet without PCR
  localparam int PLAN_LOOP = -1;       // pid_plan: a PCR of the PCR PID
  bit          src_on[N];
  bit          src_running[N];
  real         src_ppm[N];
  real         src_period[N];          // 27 MHz ticks between packets
  int          frame_min[N];
  int          frame_max[N];
  int          long_percent[N];        // share of frames of frame_max packets, 0 for all sizes alike
  int          pcr_every[N];           // packets between PCRs of the loop PID
  int          pcr_frame_every[N];     // instead, a loop PCR opens every this many frames
  logic [12:0] program_pid[N][PROGRAMS];
  int          program_every[N][PROGRAMS];   // 0: program off
  int          program_percent[N][PROGRAMS]; // or a PCR in this share of the packets, drawn
  int          program_phase[N][PROGRAMS];
  longint      program_offset[N][PROGRAMS];  // PCR base against the loop PID's
  longint      program_from[N][PROGRAMS];    // first packet that may carry its PCR
  real         program_ppm[N][PROGRAMS];     // its clock against the encoder's
  int          program_sent[N][PROGRAMS];    // PCRs made so far, lost frames' too
  int          program_jumps[N][PROGRAMS];   // jumps of its time base so far
  bit          program_disc[N][PROGRAMS];    // its next PCR in a frame not lost carries discontinuity_indicator
  int          loop_jumps[N];          // jumps of the PCR PID's time base so far
  logic [12:0] single_pid[N];          // one PCR on this PID in the next packet without a PCR, 0 for none
  longint      single_offset[N];
  real         pdv_ns[N];
  real         net_delay_ns = 2000.0;
  longint      pcr_base[N];
  longint      src_index[N];           // next packet at the source
  longint      waiting_index[N];       // first packet of the frame on its way to the node
  real         src_start_ns[N];
  real         src_lead_ns[N];         // the encoder was already sending this long when its source starts
  real         last_arrival_ns[N];
  logic [3:0]  continuity[N];
  longint      frame_number[N];
  int          loop_pcr_number[N];     // loop PCRs made so far
  int          taken_size[N];          // packets of the last frame the writer took

  // one-off events, taken by the next frame of the flow
  int          lose_frames[N];         // frames lost in the network before the next one
  bit          bad_frame[N];
  longint      disc_jump[N];           // PCR jump of the next frame, 0 for none
  int          disc_program[N];        // program that jumps, -1 for the loop PID's
  int          disc_with[N];           // program that jumps with the loop PID and flags its own next PCR, -1 for none
  bit          disc_alone[N];          // a jump of the PCR PID leaves the other programs where they are
  bit          disc_lost[N];           // the frame of the jump is lost, at the size of the last frame taken
  bit          splice_pending[N];      // the next PCR of splice_program follows a lost jump
  int          splice_program[N];
  longint      outlier_offset[N];      // next frame opens with a loop PCR this far off, 0 for none
  real         hold_until_ns[N];       // frames due before then arrive together then
  logic [38:0] flip_plan[N][48];       // bits inverted in the next frame's first packet
  int          size_plan[N][$];        // sizes of the next frames, negative for a frame lost in the network
  int          pid_plan[N][$];         // PCRs of the next packets, lost ones too: PLAN_NONE, PLAN_LOOP or a program
  int          shift_pcr_number[N];    // this loop PCR (from 1) is moved off its timeline, 0 for none
  longint      shift_pcr_ticks[N];
  real         delay_write_ns[N];      // last TARGET_DELAY write of the run, -1 for none
  logic [23:0] delay_before[N];        // TARGET_DELAY before it

  function automatic void default_flow(int flow);
    pcr_pid[flow] = 13'h100 + 13'(flow);
    rate_nom[flow] = 32'h21C00000;
    pkt_step[flow] = 32'h003EA2A1;
    target_delay[flow] = 24'd11000;
    start_fill[flow] = 5'd10;
    loop_gain[flow] = loop_gain_word(5, 10, 15, 4, 2, 12, 14);
    window[flow] = 24'd13500;
    pkt_ticks[flow] = 20'd7936;
    src_on[flow] = 0;
    src_running[flow] = 0;
    keep_events[flow] = 0;
    src_ppm[flow] = 0.0;
    src_period[flow] = 4294967296.0 / 32'h003EA2A1;
    frame_min[flow] = 7;
    frame_max[flow] = 7;
    long_percent[flow] = 0;
    pcr_every[flow] = 1;
    pcr_frame_every[flow] = 0;
    for (int p = 0; p < PROGRAMS; p++) begin
      program_pid[flow][p] = p < 16 ? 13'h200 + 13'h100 * 13'(p < 2 ? p : p + 1) + 13'(flow)
                                    : 13'h1300 + 13'h10 * 13'(p - 16) + 13'(flow);
      program_every[flow][p] = 0;
      program_percent[flow][p] = 0;
      program_phase[flow][p] = 1;
      program_offset[flow][p] = 0;
      program_from[flow][p] = 0;
      program_ppm[flow][p] = 0.0;
      program_sent[flow][p] = 0;
      program_jumps[flow][p] = 0;
      program_disc[flow][p] = 0;
    end
    loop_jumps[flow] = 0;
    single_pid[flow] = 0;
    single_offset[flow] = 0;
    pdv_ns[flow] = 0.0;
    pcr_base[flow] = {$urandom, $urandom} % PCR_MOD;
    src_index[flow] = 0;
    src_start_ns[flow] = 0.0;
    src_lead_ns[flow] = 0.0;
    last_arrival_ns[flow] = 0.0;
    continuity[flow] = 0;
    frame_number[flow] = 0;
    loop_pcr_number[flow] = 0;
    taken_size[flow] = 0;
    lose_frames[flow] = 0;
    bad_frame[flow] = 0;
    disc_jump[flow] = 0;
    disc_program[flow] = -1;
    disc_with[flow] = -1;
    disc_alone[flow] = 0;
    disc_lost[flow] = 0;
    splice_pending[flow] = 0;
    splice_program[flow] = -1;
    outlier_offset[flow] = 0;
    hold_until_ns[flow] = 0.0;
    for (int w = 0; w < 48; w++) flip_plan[flow][w] = '0;
    size_plan[flow].delete();
    pid_plan[flow].delete();
    shift_pcr_number[flow] = 0;
    shift_pcr_ticks[flow] = 0;
    delay_write_ns[flow] = -1.0;
  endfunction

  function automatic logic [31:0] loop_gain_word(int block, int kp, int ki, int gears, int gear_len, int kf, int limit);
    return 32'(block) | 32'(kp) << 3 | 32'(ki) << 8 | 32'(gears) << 13 | 32'(gear_len) << 16 | 32'(kf) << 18 | 32'(limit) << 22;
  endfunction

  // Compressed time: one packet every period_us and a target delay of half the slots. Blocks
  // of two PCRs and two gears of four blocks make a flow lock after its packets queued before
  // alignment have left, as the measurement needs.
  function automatic void fast_flow(int flow, real period_us);
    src_period[flow] = period_us * 27.0;
    pkt_step[flow] = step_for_period(src_period[flow]);
    pkt_ticks[flow] = 20'(longint'(period_us * 1000.0 / NODE_TICK_NS + 0.5));
    target_delay[flow] = 24'(longint'(10.5 * src_period[flow] + 0.5));
    start_fill[flow] = 5'd10;
    loop_gain[flow] = loop_gain_word(1, 10, 15, 2, 2, 12, 14);
    window[flow] = 24'd2700;
    frame_min[flow] = 1;
    frame_max[flow] = 4;
  endfunction

  // Packet rate as PKT_STEP for a given period in 27 MHz ticks.
  function automatic logic [31:0] step_for_period(real period);
    return 32'(longint'(4294967296.0 / period + 0.5));
  endfunction

  // A program's 27 MHz ticks at the emission of a packet; on the encoder's clock these are the
  // loop PID's.
  function automatic longint program_ticks(int flow, int p, longint index);
    return longint'($floor(index * src_period[flow] * (1.0 + program_ppm[flow][p] * 1.0e-6)));
  endfunction

  function automatic real src_time_ns(int flow, longint index);
    return src_start_ns[flow] + index * src_period[flow] / (0.027 * (1.0 + src_ppm[flow] * 1.0e-6));
  endfunction

  function automatic tb_frame next_frame(int flow);
    tb_frame frame;
    int count;
    frame = new();
    frame.flow = flow;
    if (long_percent[flow] > 0) begin
      count = $urandom % 100 < long_percent[flow] ? frame_max[flow]
                                                  : frame_min[flow] + ($urandom % (frame_max[flow] - frame_min[flow]));
    end else begin
      count = frame_min[flow] + ($urandom % (frame_max[flow] - frame_min[flow] + 1));
    end
    if (size_plan[flow].size() != 0) begin
      count = size_plan[flow].pop_front();
      if (count < 0) begin
        count = -count;
        frame.lost = 1;
      end
    end
    if (disc_jump[flow] != 0 && disc_lost[flow]) begin
      if (taken_size[flow] > 0) count = taken_size[flow];
      frame.lost = 1;
      disc_lost[flow] = 0;
      splice_pending[flow] = 1;
      splice_program[flow] = disc_program[flow];
    end
    for (int i = 0; i < count; i++) begin
      tb_packet packet;
      longint index;
      longint source_ticks;
      longint shift;
      int on_program;
      bit on_loop, disc, outlier;
      index = src_index[flow] + i;
      source_ticks = longint'($floor(index * src_period[flow]));
      if (pcr_frame_every[flow] > 0) on_loop = i == 0 && frame_number[flow] % pcr_frame_every[flow] == 0;
      else on_loop = pcr_every[flow] > 0 && index % pcr_every[flow] == 0;
      on_program = -1;
      for (int p = 0; p < PROGRAMS && !on_loop && on_program < 0; p++) begin
        if (index < program_from[flow][p]) continue;
        if (program_every[flow][p] > 0 && index % program_every[flow][p] == program_phase[flow][p]) on_program = p;
        if (program_percent[flow][p] > 0) begin
          if ($urandom % 100 < program_percent[flow][p]) on_program = p;
        end
      end
      // a planned packet takes the plan's PCR, whatever the rules above drew
      if (pid_plan[flow].size() != 0) begin
        int planned;
        planned = pid_plan[flow].pop_front();
        on_loop = planned == PLAN_LOOP;
        on_program = planned >= 0 ? planned : -1;
      end
      disc = 0;
      outlier = 0;
      shift = 0;

      // events of the frame's first packet
      if (i == 0 && disc_jump[flow] != 0) begin
        disc = 1;
        on_program = disc_program[flow];
        on_loop = on_program < 0;
        if (on_program >= 0) begin
          program_offset[flow][on_program] += disc_jump[flow];
          program_jumps[flow][on_program]++;
        end else begin
          pcr_base[flow] = (pcr_base[flow] + disc_jump[flow]) % PCR_MOD;
          loop_jumps[flow]++;
          for (int p = 0; p < PROGRAMS; p++) begin
            if (disc_alone[flow]) program_offset[flow][p] -= disc_jump[flow];
            else program_jumps[flow][p]++;
          end
          if (disc_with[flow] >= 0) begin
            program_offset[flow][disc_with[flow]] += disc_jump[flow];
            program_jumps[flow][disc_with[flow]]++;
            program_disc[flow][disc_with[flow]] = 1;
            disc_with[flow] = -1;
          end
        end
        disc_jump[flow] = 0;
      end else if (i == 0 && outlier_offset[flow] != 0) begin
        outlier = 1;
        on_loop = 1;
        on_program = -1;
        shift = outlier_offset[flow];
      end
      if (on_loop && on_program < 0) begin
        loop_pcr_number[flow]++;
        if (loop_pcr_number[flow] == shift_pcr_number[flow]) begin
          outlier = 1;
          shift = shift_pcr_ticks[flow];
        end
      end

      if (on_program >= 0 && program_disc[flow][on_program] && !frame.lost && !disc) begin
        disc = 1;
        program_disc[flow][on_program] = 0;
      end

      if (on_program >= 0) begin
        program_sent[flow][on_program]++;
        packet = make_packet(program_pid[flow][on_program], 1,
                             ticks_to_pcr(pcr_base[flow] + program_offset[flow][on_program]
                                          + program_ticks(flow, on_program, index)),
                             disc, continuity[flow]);
      end else if (on_loop) begin
        packet = make_packet(pcr_pid[flow], 1, ticks_to_pcr(pcr_base[flow] + source_ticks + shift),
                             disc, continuity[flow]);
      end else if (single_pid[flow] != 0) begin
        packet = make_packet(single_pid[flow], 1, ticks_to_pcr(pcr_base[flow] + single_offset[flow] + source_ticks),
                             0, continuity[flow]);
        single_pid[flow] = 0;
      end else begin
        packet = make_packet(13'h0400 + 13'(flow), 0, '0, 0, continuity[flow]);
      end
      packet.outlier = outlier;
      packet.source_index = index;
      packet.base = on_program >= 0 ? program_jumps[flow][on_program] : loop_jumps[flow];
      if (splice_pending[flow] && !frame.lost && (on_program >= 0 ? on_program == splice_program[flow]
                                                             : on_loop && splice_program[flow] < 0)) begin
        packet.splice = 1;
        splice_pending[flow] = 0;
      end
      packet.emitted_ns = src_time_ns(flow, index);
      continuity[flow]++;
      if (i == 0) begin
        for (int w = 0; w < 48; w++) begin
          packet.flip[w] = flip_plan[flow][w];
          flip_plan[flow][w] = '0;
        end
      end
      frame.packets.push_back(packet);
    end
    outlier_offset[flow] = 0;
    frame_number[flow]++;
    return frame;
  endfunction

  task automatic run_source(int flow);
    src_running[flow] = 1;
    src_start_ns[flow] = $realtime - src_lead_ns[flow];
    src_index[flow] = 0;
    taken_size[flow] = 0;
    last_arrival_ns[flow] = $realtime;
    while (src_on[flow]) begin
      tb_frame frame;
      real arrival_ns;
      frame = next_frame(flow);
      waiting_index[flow] = src_index[flow];
      src_index[flow] += frame.packets.size();
      arrival_ns = src_time_ns(flow, src_index[flow] - 1) + net_delay_ns + pdv_ns[flow] * ($urandom % 1000) / 1000.0;
      if (arrival_ns < hold_until_ns[flow]) arrival_ns = hold_until_ns[flow];
      if (arrival_ns < last_arrival_ns[flow] + 50.0) arrival_ns = last_arrival_ns[flow] + 50.0;
      last_arrival_ns[flow] = arrival_ns;
      if (arrival_ns > $realtime) #(arrival_ns - $realtime);
      @(posedge core_clk);
      if (!src_on[flow]) break;

      // Network loss, then the frame's header at the writer. A sequence gap counts each lost
      // frame as the size of the last frame taken, whatever its own size was.
      if (lose_frames[flow] > 0 || frame.lost) begin
        if (!frame.lost) lose_frames[flow]--;

        // A gap shows at the next frame's header, after the frames ahead of it, so the count is
        // held back until the writer has sent their descriptors.
        while (top.open_frames[flow] != 0) @(posedge core_clk);
        top.lost_pending[flow] += taken_size[flow];
        net_lost_frames[flow]++;
        net_lost_packets[flow] += frame.packets.size();
        continue;
      end
      frame.bad = bad_frame[flow];
      bad_frame[flow] = 0;
      frame.arrival = 32'(node_ticks($realtime));
      foreach (frame.packets[i]) begin
        longint effective;
        effective = node_ticks($realtime) - longint'(frame.packets.size() - 1 - i) * longint'(pkt_ticks[flow]);
        frame.packets[i].lead_ns = real'(effective - node_offset) * NODE_TICK_NS - frame.packets[i].emitted_ns;
      end
      if (top.submit(frame) && !frame.bad) taken_size[flow] = frame.packets.size();
    end
    src_running[flow] = 0;
  endtask

  // Waits until the frame on its way to the node starts at a packet index of the given phase.
  task automatic wait_frame_phase(int flow, int modulo, int phase);
    while (waiting_index[flow] % modulo != phase) #100;
  endtask

  task automatic start_sources();
    for (int f = 0; f < N; f++) begin
      if (src_on[f] && !src_running[f]) begin
        src_running[f] = 1;
        fork
          automatic int flow = f;
          begin
            run_source(flow);
          end
        join_none
      end
    end
  endtask

  // PCR ACCURACY
  // As the clock-recovery chapter measures it: x = PCR' / 27 MHz - t, with t the edge that puts
  // word 2 on m_tdata, grouped by flow and PID, a discontinuity starting a new group. The first
  // PCR after a jump whose flagged PCR was lost also starts one, since the jump stays. Only PCRs
  // output from lock_ns to until_ns take part. PCR_AC of a PCR is its distance from the
  // least-squares line through its group within 0.5 s of it, and PCR_FO that line's slope. The
  // largest of each is kept over the PCRs output from report_from_ns to report_to_ns.
  real pcr_ac_ns;
  real pcr_fo_ppm;
  int pcr_measured;

  function automatic void fit_group(ref real t[$], ref real x[$], input real from_ns, input real to_ns,
                                    inout real worst_ac, inout real worst_fo, inout int count);
    real st[$], sx[$], stt[$], stx[$];
    real u;
    int lo, hi;
    st.push_back(0); sx.push_back(0); stt.push_back(0); stx.push_back(0);
    foreach (t[j]) begin
      u = (t[j] - t[0]) * 1.0e-3;
      st.push_back(st[j] + u);
      sx.push_back(sx[j] + x[j]);
      stt.push_back(stt[j] + u * u);
      stx.push_back(stx[j] + u * x[j]);
    end
    lo = 0;
    hi = 0;
    foreach (t[i]) begin
      real n, a, b, c, d, slope, intercept, residual, origin;
      while (t[lo] < t[i] - 5.0e8) lo++;
      while (hi < t.size() && t[hi] <= t[i] + 5.0e8) hi++;
      if (t[i] < from_ns || t[i] > to_ns) continue;
      n = hi - lo;
      if (n < 3) continue;
      a = st[hi] - st[lo];
      b = sx[hi] - sx[lo];
      c = stt[hi] - stt[lo];
      d = stx[hi] - stx[lo];
      slope = (n * d - a * b) / (n * c - a * a);
      intercept = (b - slope * a) / n;
      origin = (t[i] - t[0]) * 1.0e-3;
      residual = x[i] - intercept - slope * origin;
      if (residual < 0) residual = -residual;
      if (residual > worst_ac) worst_ac = residual;
      if (slope * 1.0e3 > worst_fo) worst_fo = slope * 1.0e3;
      if (-slope * 1.0e3 > worst_fo) worst_fo = -slope * 1.0e3;
      count++;
    end
  endfunction

  function automatic void measure_pcr(real lock_ns, real report_from_ns, real report_to_ns, int flow_mask,
                                      int pid_only = -1, bit quiet = 0, real until_ns = 1.0e15);
    pcr_ac_ns = 0.0;
    pcr_fo_ppm = 0.0;
    pcr_measured = 0;
    for (int f = 0; f < N; f++) begin
      logic [12:0] pids[$];
      if (!flow_mask[f]) continue;
      foreach (pcr_samples[i]) begin
        if (pcr_samples[i].flow == f) begin
          bit seen = 0;
          foreach (pids[j]) if (pids[j] == pcr_samples[i].pid) seen = 1;
          if (!seen) pids.push_back(pcr_samples[i].pid);
        end
      end
      foreach (pids[j]) begin
        real t[$];
        real x[$];
        real ac, fo;
        int count;
        longint unwrapped;
        longint previous;
        if (pid_only >= 0 && int'(pids[j]) != pid_only) continue;
        ac = 0; fo = 0; count = 0;
        foreach (pcr_samples[i]) begin
          if (pcr_samples[i].flow != f || pcr_samples[i].pid != pids[j] || pcr_samples[i].outlier) continue;
          if (pcr_samples[i].out_ns < lock_ns || pcr_samples[i].out_ns > until_ns) continue;
          if ((pcr_samples[i].disc || pcr_samples[i].splice) && t.size() != 0) begin
            fit_group(t, x, report_from_ns, report_to_ns, ac, fo, count);
            t.delete();
            x.delete();
          end
          if (t.size() == 0) begin
            unwrapped = 0;
          end else begin
            unwrapped += pcr_diff(pcr_samples[i].pcr_out, previous);
          end
          previous = pcr_samples[i].pcr_out;
          t.push_back(pcr_samples[i].out_ns);
          x.push_back(unwrapped * (1000.0 / 27.0) - (pcr_samples[i].out_ns - t[0]));
        end
        if (t.size() != 0) fit_group(t, x, report_from_ns, report_to_ns, ac, fo, count);
        if (!quiet) begin
          $display("flow %0d PID 0x%03h: %0d PCRs, PCR_AC %.1f ns, PCR_FO %.2f ppm", f, pids[j], count, ac, fo);
        end
        pcr_measured += count;
        if (ac > pcr_ac_ns) pcr_ac_ns = ac;
        if (fo > pcr_fo_ppm) pcr_fo_ppm = fo;
      end
    end
  endfunction

  // Distances from a line, in ns, of the first count PCRs of the flow's PID output from from_ns
  // on. The line is fitted through that PID's PCRs output from fit_from_ns to fit_to_ns, with no
  // discontinuity among them or since.
  function automatic void distances_from_line(int flow, logic [12:0] pid, real fit_from_ns, real fit_to_ns,
                                              real from_ns, int count, ref real distance[$]);
    real n, st, sx, stt, stx, slope, intercept, u, x, t0;
    longint pcr0;
    bit first;
    n = 0; st = 0; sx = 0; stt = 0; stx = 0;
    first = 1;
    distance.delete();
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow != flow || pcr_samples[i].pid != pid || pcr_samples[i].out_ns < fit_from_ns) continue;
      if (first) begin
        t0 = pcr_samples[i].out_ns;
        pcr0 = pcr_samples[i].pcr_out;
        first = 0;
      end
      u = (pcr_samples[i].out_ns - t0) * 1.0e-3;
      x = pcr_diff(pcr_samples[i].pcr_out, pcr0) * (1000.0 / 27.0) - (pcr_samples[i].out_ns - t0);
      if (pcr_samples[i].out_ns <= fit_to_ns) begin
        n += 1;
        st += u;
        sx += x;
        stt += u * u;
        stx += u * x;
      end else if (pcr_samples[i].out_ns >= from_ns && distance.size() < count && n >= 3) begin
        slope = (n * stx - st * sx) / (n * stt - st * st);
        intercept = (sx - slope * st) / n;
        distance.push_back(x - intercept - slope * u);
      end
    end
  endfunction

  // PCR SCHEDULE
  // The first alignment ties rc - ref to the least delayed PCR of its block, and a restamped PCR
  // reads rc - ref - TARGET_DELAY as word 2 leaves. Its correction is therefore the time from the
  // packet's emission to word 2, less the block's lead (effective arrival over emission) and
  // TARGET_DELAY. That holds for the PCR PID at once and for another PID from the PCR it learned
  // from, across restarts, unless a lost frame was counted short. The runs that use this have no
  // delay variation, so the flow's least lead stands for the block's. The bound covers the
  // rounding of ref, of the source's PCR, of a carry to an rc tick and of the correction.
  //
  // After a TARGET_DELAY write every PID, the PCR PID too, follows the new line once the first
  // anchor written after the write has been taken, so PCRs within LINE_SWITCH_NS of the write are
  // skipped.
  localparam real SCHEDULE_TICKS = 3.0;
  localparam real LINE_SWITCH_NS = 40000.0;

  task automatic write_target_delay(int flow, logic [23:0] value);
    delay_before[flow] = target_delay[flow];
    delay_write_ns[flow] = $realtime;
    target_delay[flow] = value;
    cfg_write(flow_reg(flow, TARGET_DELAY), 32'(value));
  endtask

  function automatic void check_schedule(int flow_mask, real from_ns, string name);
    for (int f = 0; f < N; f++) begin
      logic [12:0] pids[$];
      real lead_ns;
      bit found;
      if (!flow_mask[f]) continue;
      found = 0;
      lead_ns = 0.0;
      foreach (pcr_samples[i]) begin
        if (pcr_samples[i].flow != f) continue;
        if (pcr_samples[i].pid == pcr_pid[f] && (!found || pcr_samples[i].lead_ns < lead_ns)) begin
          lead_ns = pcr_samples[i].lead_ns;
          found = 1;
        end
        begin
          bit seen = 0;
          foreach (pids[j]) if (pids[j] == pcr_samples[i].pid) seen = 1;
          if (!seen) pids.push_back(pcr_samples[i].pid);
        end
      end
      if (!found) begin
        fail($sformatf("%s: flow %0d has no PCR of its PCR PID to take the lead from", name, f));
        continue;
      end
      foreach (pids[j]) begin
        int count;
        real worst, worst_ns;
        count = 0;
        worst = 0.0;
        worst_ns = 0.0;
        foreach (pcr_samples[i]) begin
          real expected, error;
          logic [23:0] delay;
          if (pcr_samples[i].flow != f || pcr_samples[i].pid != pids[j] || pcr_samples[i].outlier) continue;
          if (pcr_samples[i].out_ns < from_ns) continue;
          delay = target_delay[f];
          if (delay_write_ns[f] >= 0.0) begin
            if (pcr_samples[i].out_ns < delay_write_ns[f] - 2000.0) begin
              delay = delay_before[f];
            end else if (pcr_samples[i].out_ns < delay_write_ns[f] + LINE_SWITCH_NS) begin
              continue;
            end
          end
          expected = (pcr_samples[i].out_ns - pcr_samples[i].emitted_ns - lead_ns) * 0.027 - real'(delay);
          error = real'(pcr_diff(pcr_samples[i].pcr_out, pcr_samples[i].pcr_in)) - expected;
          count++;
          if (error > worst || -error > worst) begin
            worst = error < 0 ? -error : error;
            worst_ns = pcr_samples[i].out_ns;
          end
        end
        $display("%s: flow %0d PID 0x%03h: %0d PCRs against the schedule, largest error %.2f ticks", name, f, pids[j],
                 count, worst);
        if (worst > SCHEDULE_TICKS) begin
          fail($sformatf("%s: flow %0d PID 0x%03h PCR out at %.3f us is %.1f ticks off its schedule", name, f, pids[j],
                         worst_ns / 1000.0, worst));
        end
      end
    end
  endfunction

  // RESET SEQUENCES
  // Both resets from time 0. Outputs are judged once both have acted.
  task automatic power_up();
    core_rst_n = 0;
    mod_rst_n = 0;
    clear_scoreboard();
    for (int f = 0; f < N; f++) default_flow(f);
    #100;
    while (!(core_quiet && mod_quiet)) #10;
    judge = 1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    mod_rst_n = 1;
  endtask

  // Asserts the core reset at an arbitrary time for length_ns. Every packet queued is lost;
  // the one open on m_ may be completed with zero words.
  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 0;
    monitor.core_cut_ns = $realtime;
    for (int f = 0; f < N; f++) begin
      monitor.stale[f] = expected[f];
      dropped_count[f] += expected[f].size();
      expected[f].delete();
    end
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic pulse_mod_reset(real length_ns);
    mod_rst_n = 0;
    monitor.mod_drop_until_ns = 1.0e12;
    #(length_ns);
    mod_rst_n = 1;
    monitor.mod_drop_until_ns = $realtime + 2000.0;
  endtask

  // END OF RUN
  // Stops every source, disables every flow and checks that every slot came back.
  task automatic drain_and_check(bit expect_all_out);
    bit idle;
    for (int f = 0; f < N; f++) src_on[f] = 0;
    while (!top.writer_idle()) #100;
    if (expect_all_out) begin
      real until_ns;
      until_ns = $realtime + 200000.0;
      while ($realtime < until_ns) begin
        int queued = 0;
        for (int f = 0; f < N; f++) queued += expected[f].size();
        if (queued == 0) break;
        #1000;
      end
    end
    for (int f = 0; f < N; f++) begin
      drop_allowed[f] = 1;
      enable_flow(f, 0);
    end
    for (int f = 0; f < N; f++) begin
      wait_flow_idle(f, 200000.0, idle);
      if (!idle) fail($sformatf("flow %0d not idle 200 us after its disable", f));
    end
    repeat (200) @(posedge core_clk);
    for (int f = 0; f < N; f++) begin
      if (top.held[f] != 0) fail($sformatf("flow %0d: %0d slots not credited after its disable", f, top.held[f]));
      dropped_count[f] += expected[f].size();
      expected[f].delete();
      $display("flow %0d: %0d descriptors, %0d packets out, %0d dropped, %0d credits, %0d frames refused", f,
               sent_count[f], out_count[f], dropped_count[f], credit_count[f], top.refused[f]);
    end
  endtask

  task automatic finish_run();
    $display("simulated time %.1f us", $realtime / 1000.0);
    if (monitor.corrections > 0) begin
      $display("restamp corrections %0d to %0d ticks over %0d PCRs", monitor.least_correction,
               monitor.most_correction, monitor.corrections);
    end else begin
      $display("restamp corrections: no PCR restamped");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  `include "cg_runs.svh"

  // WATCHDOG
  real watchdog_ns = 30.0e6;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %.1f us", $realtime / 1000.0);
    $finish;
  end

  // MAIN
  // The recovery and restamp runs are called from one place each, with the cases that a test
  // selects, so that the simulator expands each of these long tasks once.
  initial begin
    string test;
    int recovery_mask;
    int restamp_mask;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    recovery_mask = 0;
    restamp_mask = 0;
    case (test)
      "lost_other_pids": recovery_mask = 6'b000001;
      "anchor_queue": recovery_mask = 6'b000010;
      "first_lock": recovery_mask = 6'b000100;
      "align_saturate": recovery_mask = 6'b001000;
      "recovery_cases": recovery_mask = 6'b111111;
      "gap_release": recovery_mask = 6'b010000;
      "gear_lock": recovery_mask = 6'b100000;
      "early_offsets": restamp_mask = 15'b000000000000001;
      "own_clock": restamp_mask = 15'b000000000000010;
      "table_overflow": restamp_mask = 15'b000000000000100;
      "lost_splice": restamp_mask = 15'b000000000001000;
      "restamp_cases": restamp_mask = 15'b111111111111111;
      "offset_table": restamp_mask = 15'b000000000010000;
      "pcr_pid_splice": restamp_mask = 15'b000000000100000;
      "near_packet_jump": restamp_mask = 15'b000000001000000;
      "loss_total": restamp_mask = 15'b000000010000000;
      "base_jump_lost": restamp_mask = 15'b000000100000000;
      "pcr_pid_jump_lost": restamp_mask = 15'b000001000000000;
      "stretch_causes": restamp_mask = 15'b111110000000000;
      "stretch_queued": restamp_mask = 15'b000010000000000;
      "stretch_learn": restamp_mask = 15'b000100000000000;
      "stretch_burst": restamp_mask = 15'b001000000000000;
      "stretch_underflow": restamp_mask = 15'b010000000000000;
      "stretch_turn": restamp_mask = 15'b100000000000000;
      "stretch_flows": restamp_mask = 16'h8000;
      "program_table": restamp_mask = 17'h10000;
      default: ;
    endcase
    power_up();
    if (test != "provision") repeat (8) @(posedge core_clk);
    if (recovery_mask != 0) begin
      run_recovery_case(recovery_mask);
    end else if (restamp_mask != 0) begin
      run_restamp_cases(restamp_mask);
    end else begin
      case (test)
        "workload": run_workload();
        "idle": run_idle();
        "provision": run_provision();
        "disable": run_disable();
        "resets": run_resets();
        "ecc": run_ecc();
        "loss": run_loss();
        "wrap": run_wrap();
        "clock_offset": run_clock_offset();
        "programs": run_programs();
        "gear_steps": run_gear_steps();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end
    finish_run();
  end

endmodule
