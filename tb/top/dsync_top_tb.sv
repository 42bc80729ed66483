module dsync_top_tb;
  import dsync_tb_pkg::*;

  // CLOCKS
  real  core_half;
  logic core_clk;
  logic eth_clk;
  logic apb_clk;
  logic [GROUPS-1:0] mod_clk;

  initial begin
    real period;
    core_half = 0.444444;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    core_clk = 1'b0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    eth_clk = 1'b0;
    #0.3;
    forever #1.28 eth_clk = ~eth_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // The modulator clocks differ by a few picoseconds of half period and start at different
  // phases, so that every pair drifts through each other within a run.
  for (genvar k = 0; k < GROUPS; k++) begin : g_mod_clk
    initial begin
      mod_clk[k] = 1'b0;
      #(0.37 * k + 0.11);
      forever #(2.4414 + 0.001 * (k - 4)) mod_clk[k] = ~mod_clk[k];
    end
  end

  // NODE TIME
  localparam logic [63:0] TS_START = 64'h0000_0123_FFFF_E000;
  logic [63:0] ts_count;

  always @(posedge core_clk) begin
    ts_count <= TS_START + 64'($rtoi($realtime * 0.2048));
  end

  // DESIGN
  logic eth_rst_n;
  logic core_rst_n;
  logic apb_preset_n;
  logic [GROUPS-1:0] mod_rst_n;

  logic        eth_tvalid;
  logic [63:0] eth_tdata;
  logic [7:0]  eth_tkeep;
  logic        eth_tlast;
  logic        eth_tuser;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [GROUPS-1:0] mod_tvalid;
  logic [GROUPS-1:0] mod_tlast;
  logic [31:0]       mod_tdata [GROUPS];
  logic [1:0]        mod_tdest [GROUPS];

  logic        test_mode;
  logic        scan_en;
  logic [79:0] scan_in;
  logic [79:0] scan_out;

  dsync_top dut (
    .eth_clk      (eth_clk),
    .eth_rst_n    (eth_rst_n),
    .eth_tvalid   (eth_tvalid),
    .eth_tdata    (eth_tdata),
    .eth_tkeep    (eth_tkeep),
    .eth_tlast    (eth_tlast),
    .eth_tuser    (eth_tuser),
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
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .mod_clk0     (mod_clk[0]),
    .mod_rst_n0   (mod_rst_n[0]),
    .mod0_tvalid  (mod_tvalid[0]),
    .mod0_tdata   (mod_tdata[0]),
    .mod0_tlast   (mod_tlast[0]),
    .mod0_tdest   (mod_tdest[0]),
    .mod_clk1     (mod_clk[1]),
    .mod_rst_n1   (mod_rst_n[1]),
    .mod1_tvalid  (mod_tvalid[1]),
    .mod1_tdata   (mod_tdata[1]),
    .mod1_tlast   (mod_tlast[1]),
    .mod1_tdest   (mod_tdest[1]),
    .mod_clk2     (mod_clk[2]),
    .mod_rst_n2   (mod_rst_n[2]),
    .mod2_tvalid  (mod_tvalid[2]),
    .mod2_tdata   (mod_tdata[2]),
    .mod2_tlast   (mod_tlast[2]),
    .mod2_tdest   (mod_tdest[2]),
    .mod_clk3     (mod_clk[3]),
    .mod_rst_n3   (mod_rst_n[3]),
    .mod3_tvalid  (mod_tvalid[3]),
    .mod3_tdata   (mod_tdata[3]),
    .mod3_tlast   (mod_tlast[3]),
    .mod3_tdest   (mod_tdest[3]),
    .mod_clk4     (mod_clk[4]),
    .mod_rst_n4   (mod_rst_n[4]),
    .mod4_tvalid  (mod_tvalid[4]),
    .mod4_tdata   (mod_tdata[4]),
    .mod4_tlast   (mod_tlast[4]),
    .mod4_tdest   (mod_tdest[4]),
    .mod_clk5     (mod_clk[5]),
    .mod_rst_n5   (mod_rst_n[5]),
    .mod5_tvalid  (mod_tvalid[5]),
    .mod5_tdata   (mod_tdata[5]),
    .mod5_tlast   (mod_tlast[5]),
    .mod5_tdest   (mod_tdest[5]),
    .mod_clk6     (mod_clk[6]),
    .mod_rst_n6   (mod_rst_n[6]),
    .mod6_tvalid  (mod_tvalid[6]),
    .mod6_tdata   (mod_tdata[6]),
    .mod6_tlast   (mod_tlast[6]),
    .mod6_tdest   (mod_tdest[6]),
    .mod_clk7     (mod_clk[7]),
    .mod_rst_n7   (mod_rst_n[7]),
    .mod7_tvalid  (mod_tvalid[7]),
    .mod7_tdata   (mod_tdata[7]),
    .mod7_tlast   (mod_tlast[7]),
    .mod7_tdest   (mod_tdest[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERRORS AND VERDICT
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("%0.3f ns: BENCH FAIL %s", $realtime, message);
  endfunction

  task automatic finish_run();
    summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "dsync_top_scoreboard.svh"
  `include "dsync_top_agents.svh"
  `include "dsync_top_tests.svh"

endmodule
