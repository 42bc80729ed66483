`timescale 1ns / 1ps

// Four-state reset check of the channel-group partition.
module xcheck_cg_tb;

  localparam int N = 4;
  localparam int FW = 2;
  localparam int CHAINS = 9;
  localparam real CORE_PERIOD = 0.888888;
  localparam real MOD_PERIOD = 4.8828125;
  localparam real RESET_NS = 40.0;

  // Registers read after reset (cfg_addr): CG_STATUS, ECC counters, IRQ_STATUS, IRQ_ENABLE,
  // then FLOW_CTRL, FLOW_STATUS, RATE_NOM, START_FILL and CNT_SENT of every flow
  localparam int WIDE_REGS[5] = '{'h100, 'h101, 'h102, 'h104, 'h105};
  localparam int FLOW_REGS[5] = '{0, 1, 3, 6, 15};

  // CLOCKS
  // Each clock starts at a phase drawn from the seed.
  logic core_clk = 1'b0;
  logic mod_clk = 1'b0;

  initial begin
    #($urandom_range(0, 888) * 1ps);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(0, 4882) * 1ps);
    forever #(MOD_PERIOD / 2) mod_clk = ~mod_clk;
  end

  // INPUTS
  logic              core_rst_n = 1'b0;
  logic              mod_rst_n = 1'b0;
  logic              cfg_sel = 1'b0;
  logic              cfg_wr = 1'b0;
  logic [9:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic [31:0]       ts_now = '0;
  logic              buf_phase = 1'b0;

  always @(posedge core_clk) begin
    ts_now <= ts_now + 1;
    buf_phase <= ~buf_phase;
  end

  // OUTPUTS
  logic [N-1:0]      desc_en;
  logic              cred_valid;
  logic [FW-1:0]     cred_flow;
  logic              buf_rd_en;
  logic [10:0]       buf_rd_row;
  logic [31:0]       cfg_rdata;
  logic              cfg_ack;
  logic              cfg_irq;
  logic              m_tvalid;
  logic [31:0]       m_tdata;
  logic              m_tlast;
  logic [FW-1:0]     m_tdest;
  logic [CHAINS-1:0] scan_out;

  dsync_cg dut (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n),
    .desc_valid     (1'b0),
    .desc_flow      ('0),
    .desc_slot      ('0),
    .desc_arrival   ('0),
    .desc_after     ('0),
    .desc_pid       ('0),
    .desc_pcr_valid (1'b0),
    .desc_pcr       ('0),
    .desc_disc      (1'b0),
    .desc_lost      ('0),
    .desc_en        (desc_en),
    .desc_busy      ('0),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid),
    .cred_flow      (cred_flow),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_row     (buf_rd_row),
    .buf_rd_data    ('0),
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Every output is sampled at the falling edge of its clock, from the release of the resets on.
  // Data buses count only in the cycles that their valid marks.
  bit          checking = 0;
  int unsigned core_cycles = 0;
  int unsigned mod_cycles = 0;
  int unsigned failures = 0;

  task automatic report(string name, logic [63:0] value);
    failures++;
    if (failures <= 10) begin
      $error("%0t: %s is %0b after reset", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(desc_en))    report("desc_en", desc_en);
      if ($isunknown(cred_valid)) report("cred_valid", cred_valid);
      if ($isunknown(cred_flow))  report("cred_flow", cred_flow);
      if ($isunknown(buf_rd_en))  report("buf_rd_en", buf_rd_en);
      if ($isunknown(cfg_ack))    report("cfg_ack", cfg_ack);
      if ($isunknown(cfg_irq))    report("cfg_irq", cfg_irq);
      if (buf_rd_en === 1'b1 && $isunknown(buf_rd_row)) report("buf_rd_row", buf_rd_row);
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))    report("cfg_rdata", cfg_rdata);
    end
  end

  always @(negedge mod_clk) begin
    if (checking) begin
      mod_cycles++;
      if ($isunknown(m_tvalid)) report("m_tvalid", m_tvalid);
      if ($isunknown(m_tlast))  report("m_tlast", m_tlast);
      if ($isunknown(m_tdest))  report("m_tdest", m_tdest);
      if (m_tvalid === 1'b1 && $isunknown(m_tdata)) report("m_tdata", m_tdata);
    end
  end

  // REGISTER ACCESS
  // The partition answers within 16 cycles. A request that meets the logic still in reset may
  // go unanswered, so only the later accesses must be acknowledged.
  int unsigned unanswered = 0;

  task automatic cfg_access(bit write, int addr, logic [31:0] data, bit must_answer);
    int wait_cycles;
    cfg_sel   <= 1'b1;
    cfg_wr    <= write;
    cfg_addr  <= addr;
    cfg_wdata <= data;
    @(posedge core_clk);
    cfg_sel   <= 1'b0;
    cfg_wr    <= 1'b0;
    for (wait_cycles = 0; wait_cycles < 32 && cfg_ack !== 1'b1; wait_cycles++) begin
      @(posedge core_clk);
    end
    if (cfg_ack !== 1'b1 && must_answer) begin
      unanswered++;
      $error("%0t: no cfg_ack for %s of 0x%03h", $realtime, write ? "write" : "read", addr);
    end
    @(posedge core_clk);
  endtask

  // Reset 0 is core_rst_n, reset 1 mod_rst_n.
  task automatic pulse_reset(int which);
    if (which == 0) core_rst_n = 1'b0; else mod_rst_n = 1'b0;
    #(RESET_NS);
    if (which == 0) core_rst_n = 1'b1; else mod_rst_n = 1'b1;
  endtask

  // SEQUENCE
  real run_ns = 5000.0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("run_ns=%f", run_ns));

    // The design's own assertions mean nothing before its synchronized resets are known.
    $assertoff(0, dut);

    // Both resets from time 0 for exactly their minimum length
    #(RESET_NS);
    core_rst_n = 1'b1;
    mod_rst_n = 1'b1;
    $asserton(0, dut);
    checking = 1;

    @(posedge core_clk);
    cfg_access(1'b0, 'h100, '0, 1'b0);

    repeat (100) @(posedge core_clk);
    foreach (WIDE_REGS[i]) cfg_access(1'b0, WIDE_REGS[i], '0, 1'b1);
    for (int flow = 0; flow < N; flow++) begin
      foreach (FLOW_REGS[i]) cfg_access(1'b0, flow * 16 + FLOW_REGS[i], '0, 1'b1);
    end

    // Interrupts enabled, then flow 0 enabled and disabled again with no descriptor
    cfg_access(1'b1, 'h105, 32'hFFFF_FFFF, 1'b1);
    cfg_access(1'b1, 'h000, 32'h1, 1'b1);
    repeat (500) @(posedge core_clk);
    cfg_access(1'b0, 'h001, '0, 1'b1);
    cfg_access(1'b1, 'h000, 32'h0, 1'b1);
    repeat (500) @(posedge core_clk);
    cfg_access(1'b0, 'h001, '0, 1'b1);
    cfg_access(1'b0, 'h104, '0, 1'b1);

    // Each reset alone, with a request in the first cycle after its release
    for (int which = 0; which < 2; which++) begin
      pulse_reset(which);
      @(posedge core_clk);
      cfg_access(1'b0, 'h100, '0, 1'b0);
      repeat (200) @(posedge core_clk);
      cfg_access(1'b0, 'h100, '0, 1'b1);
    end

    while ($realtime < RESET_NS + run_ns) @(posedge core_clk);
    checking = 0;

    $display("xcheck dsync_cg: %0d core and %0d mod cycles checked, %0d unknown outputs, %0d unanswered",
             core_cycles, mod_cycles, failures, unanswered);
    if (failures == 0 && unanswered == 0 && core_cycles > 1000 && mod_cycles > 200) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
