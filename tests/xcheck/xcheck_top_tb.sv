`timescale 1ns / 1ps

// Four-state reset check of the top.
module xcheck_top_tb;

  localparam int GROUPS = 8;
  localparam real CORE_PERIOD = 0.888888;
  localparam real ETH_PERIOD = 2.56;
  localparam real APB_PERIOD = 10.0;
  localparam real MOD_PERIOD = 4.8828125;
  localparam real RESET_NS = 40.0;

  // CLOCKS
  // Each clock starts at a phase drawn from the seed.
  logic             core_clk = 1'b0;
  logic             eth_clk = 1'b0;
  logic             apb_clk = 1'b0;
  logic [GROUPS-1:0] mod_clk = '0;

  initial begin
    #($urandom_range(0, 888) * 1ps);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(0, 2559) * 1ps);
    forever #(ETH_PERIOD / 2) eth_clk = ~eth_clk;
  end

  initial begin
    #($urandom_range(0, 9999) * 1ps);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_mod_clock
    initial begin
      #($urandom_range(0, 4882) * 1ps);
      forever #(MOD_PERIOD / 2) mod_clk[k] = ~mod_clk[k];
    end
  end

  // INPUTS
  logic              core_rst_n = 1'b0;
  logic              eth_rst_n = 1'b0;
  logic              apb_preset_n = 1'b0;
  logic [GROUPS-1:0] mod_rst_n = '0;
  logic [63:0]       ts_count = '0;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [15:0]       apb_paddr = '0;
  logic [31:0]       apb_pwdata = '0;

  always @(posedge core_clk) ts_count <= ts_count + 1;

  // OUTPUTS
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    apb_irq;
  logic [GROUPS-1:0]       mod_tvalid;
  logic [GROUPS-1:0][31:0] mod_tdata;
  logic [GROUPS-1:0]       mod_tlast;
  logic [GROUPS-1:0][1:0]  mod_tdest;
  logic [79:0]             scan_out;

  dsync_top dut (
    .eth_clk      (eth_clk),
    .eth_rst_n    (eth_rst_n),
    .eth_tvalid   (1'b0),
    .eth_tdata    ('0),
    .eth_tkeep    ('0),
    .eth_tlast    (1'b0),
    .eth_tuser    (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ts_count     (ts_count),
    .apb_clk      (apb_clk),
    .apb_preset_n (apb_preset_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (4'hF),
    .apb_pprot    (3'b000),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .mod_clk0     (mod_clk[0]),
    .mod_clk1     (mod_clk[1]),
    .mod_clk2     (mod_clk[2]),
    .mod_clk3     (mod_clk[3]),
    .mod_clk4     (mod_clk[4]),
    .mod_clk5     (mod_clk[5]),
    .mod_clk6     (mod_clk[6]),
    .mod_clk7     (mod_clk[7]),
    .mod_rst_n0   (mod_rst_n[0]),
    .mod_rst_n1   (mod_rst_n[1]),
    .mod_rst_n2   (mod_rst_n[2]),
    .mod_rst_n3   (mod_rst_n[3]),
    .mod_rst_n4   (mod_rst_n[4]),
    .mod_rst_n5   (mod_rst_n[5]),
    .mod_rst_n6   (mod_rst_n[6]),
    .mod_rst_n7   (mod_rst_n[7]),
    .mod0_tvalid  (mod_tvalid[0]),
    .mod0_tdata   (mod_tdata[0]),
    .mod0_tlast   (mod_tlast[0]),
    .mod0_tdest   (mod_tdest[0]),
    .mod1_tvalid  (mod_tvalid[1]),
    .mod1_tdata   (mod_tdata[1]),
    .mod1_tlast   (mod_tlast[1]),
    .mod1_tdest   (mod_tdest[1]),
    .mod2_tvalid  (mod_tvalid[2]),
    .mod2_tdata   (mod_tdata[2]),
    .mod2_tlast   (mod_tlast[2]),
    .mod2_tdest   (mod_tdest[2]),
    .mod3_tvalid  (mod_tvalid[3]),
    .mod3_tdata   (mod_tdata[3]),
    .mod3_tlast   (mod_tlast[3]),
    .mod3_tdest   (mod_tdest[3]),
    .mod4_tvalid  (mod_tvalid[4]),
    .mod4_tdata   (mod_tdata[4]),
    .mod4_tlast   (mod_tlast[4]),
    .mod4_tdest   (mod_tdest[4]),
    .mod5_tvalid  (mod_tvalid[5]),
    .mod5_tdata   (mod_tdata[5]),
    .mod5_tlast   (mod_tlast[5]),
    .mod5_tdest   (mod_tdest[5]),
    .mod6_tvalid  (mod_tvalid[6]),
    .mod6_tdata   (mod_tdata[6]),
    .mod6_tlast   (mod_tlast[6]),
    .mod6_tdest   (mod_tdest[6]),
    .mod7_tvalid  (mod_tvalid[7]),
    .mod7_tdata   (mod_tdata[7]),
    .mod7_tlast   (mod_tlast[7]),
    .mod7_tdest   (mod_tdest[7]),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // CHECKS
  // Every output is sampled at the falling edge of its clock, from the release of the resets on.
  // Data buses count only in the cycles that their valid marks.
  bit          checking = 0;
  int unsigned apb_cycles = 0;
  int unsigned mod_cycles[GROUPS];
  int unsigned failures = 0;

  task automatic report(string name, logic [63:0] value);
    failures++;
    if (failures <= 10) begin
      $error("%0t: %s is %0b after reset", $realtime, name, value);
    end
  endtask

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_cycles++;
      if ($isunknown(apb_pready))  report("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
      if ($isunknown(apb_irq))     report("apb_irq", apb_irq);
      if (apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) report("apb_prdata", apb_prdata);
    end
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_mod_check
    always @(negedge mod_clk[k]) begin
      if (checking) begin
        mod_cycles[k]++;
        if ($isunknown(mod_tvalid[k])) report($sformatf("mod%0d_tvalid", k), mod_tvalid[k]);
        if ($isunknown(mod_tlast[k]))  report($sformatf("mod%0d_tlast", k), mod_tlast[k]);
        if ($isunknown(mod_tdest[k]))  report($sformatf("mod%0d_tdest", k), mod_tdest[k]);
        if (mod_tvalid[k] === 1'b1 && $isunknown(mod_tdata[k])) begin
          report($sformatf("mod%0d_tdata", k), mod_tdata[k]);
        end
      end
    end
  end

  // REGISTER ACCESS
  // Every access must complete, with PSLVERR while the logic behind it is in reset.
  int unsigned hung = 0;

  task automatic apb_access(bit write, int addr, logic [31:0] data);
    int wait_cycles;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    for (wait_cycles = 0; wait_cycles < 64 && apb_pready !== 1'b1; wait_cycles++) begin
      @(posedge apb_clk);
    end
    if (apb_pready !== 1'b1) begin
      hung++;
      $error("%0t: APB %s of 0x%04h did not complete", $realtime, write ? "write" : "read", addr);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    @(posedge apb_clk);
  endtask

  function automatic int flow_register(int group, int flow, int offset);
    return 'h1000 * (group + 1) + 4 * (flow * 16 + offset);
  endfunction

  // Resets 0 to 2 are core_rst_n, eth_rst_n and apb_preset_n, 3 + K is mod_rst_nK.
  task automatic pulse_reset(int which, logic level);
    case (which)
      0:       core_rst_n = level;
      1:       eth_rst_n = level;
      2:       apb_preset_n = level;
      default: mod_rst_n[which - 3] = level;
    endcase
  endtask

  // SEQUENCE
  real         run_ns = 5000.0;
  int unsigned fewest_mod_cycles = '1;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("run_ns=%f", run_ns));

    // The design's own assertions mean nothing before its synchronized resets are known.
    $assertoff(0, dut);

    // Every reset from time 0 for exactly its minimum length
    #(RESET_NS);
    core_rst_n = 1'b1;
    eth_rst_n = 1'b1;
    apb_preset_n = 1'b1;
    mod_rst_n = '1;
    $asserton(0, dut);
    checking = 1;

    @(posedge apb_clk);
    apb_access(1'b0, 'h000, '0);

    // Global registers, then each partition's status and interrupt registers
    repeat (20) @(posedge apb_clk);
    apb_access(1'b0, 'h000, '0);
    apb_access(1'b0, 'h004, '0);
    apb_access(1'b0, 'h008, '0);
    apb_access(1'b0, 'h020, '0);
    apb_access(1'b0, 'h040, '0);
    apb_access(1'b0, 'h104, '0);
    for (int group = 0; group < GROUPS; group++) begin
      apb_access(1'b0, 'h1000 * (group + 1) + 4 * 'h100, '0);
      apb_access(1'b1, 'h1000 * (group + 1) + 4 * 'h105, 32'hFFFF_FFFF);
    end
    apb_access(1'b1, 'h010, 32'h1FF);

    // Flow 0 of every group enabled and disabled again with no frame
    for (int group = 0; group < GROUPS; group++) apb_access(1'b1, flow_register(group, 0, 0), 32'h1);
    repeat (50) @(posedge apb_clk);
    for (int group = 0; group < GROUPS; group++) apb_access(1'b0, flow_register(group, 0, 1), '0);
    for (int group = 0; group < GROUPS; group++) apb_access(1'b1, flow_register(group, 0, 0), 32'h0);
    repeat (50) @(posedge apb_clk);
    for (int group = 0; group < GROUPS; group++) apb_access(1'b0, flow_register(group, 0, 1), '0);
    apb_access(1'b0, 'h008, '0);

    // Each reset alone, with an access in the first cycle after its release
    for (int which = 0; which < 3 + GROUPS; which++) begin
      pulse_reset(which, 1'b0);
      #(RESET_NS);
      pulse_reset(which, 1'b1);
      @(posedge apb_clk);
      apb_access(1'b0, which < 3 ? 'h004 : 'h1000 * (which - 2) + 4 * 'h100, '0);
      repeat (20) @(posedge apb_clk);
    end

    while ($realtime < RESET_NS + run_ns) @(posedge apb_clk);
    checking = 0;
    foreach (mod_cycles[k]) if (mod_cycles[k] < fewest_mod_cycles) fewest_mod_cycles = mod_cycles[k];

    $display("xcheck dsync_top: %0d apb cycles and at least %0d of each mod clock checked, %0d unknown outputs, %0d hung accesses",
             apb_cycles, fewest_mod_cycles, failures, hung);
    if (failures == 0 && hung == 0 && apb_cycles > 100 && fewest_mod_cycles > 200) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
