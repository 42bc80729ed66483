`timescale 1ns / 1ps

// Scan shift through the stitched top netlist and its partitions.
module scan_top_tb;

  localparam int CHAINS = 80;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Every clock port takes scan_clk. Resets stay released, since test_mode passes them straight
  // to the logic and to the asynchronous flip-flops of the synchronizers.
  dsync_top dut (
    .eth_clk      (scan_clk),
    .eth_rst_n    (1'b1),
    .eth_tvalid   (1'b0),
    .eth_tdata    ('0),
    .eth_tkeep    ('0),
    .eth_tlast    (1'b0),
    .eth_tuser    (1'b0),
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .ts_count     ('0),
    .apb_clk      (scan_clk),
    .apb_preset_n (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_pstrb    ('0),
    .apb_pprot    ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .apb_irq      (),
    .mod_clk0     (scan_clk),
    .mod_clk1     (scan_clk),
    .mod_clk2     (scan_clk),
    .mod_clk3     (scan_clk),
    .mod_clk4     (scan_clk),
    .mod_clk5     (scan_clk),
    .mod_clk6     (scan_clk),
    .mod_clk7     (scan_clk),
    .mod_rst_n0   (1'b1),
    .mod_rst_n1   (1'b1),
    .mod_rst_n2   (1'b1),
    .mod_rst_n3   (1'b1),
    .mod_rst_n4   (1'b1),
    .mod_rst_n5   (1'b1),
    .mod_rst_n6   (1'b1),
    .mod_rst_n7   (1'b1),
    .mod0_tvalid  (),
    .mod0_tdata   (),
    .mod0_tlast   (),
    .mod0_tdest   (),
    .mod1_tvalid  (),
    .mod1_tdata   (),
    .mod1_tlast   (),
    .mod1_tdest   (),
    .mod2_tvalid  (),
    .mod2_tdata   (),
    .mod2_tlast   (),
    .mod2_tdest   (),
    .mod3_tvalid  (),
    .mod3_tdata   (),
    .mod3_tlast   (),
    .mod3_tdest   (),
    .mod4_tvalid  (),
    .mod4_tdata   (),
    .mod4_tlast   (),
    .mod4_tdest   (),
    .mod5_tvalid  (),
    .mod5_tdata   (),
    .mod5_tlast   (),
    .mod5_tdest   (),
    .mod6_tvalid  (),
    .mod6_tdata   (),
    .mod6_tlast   (),
    .mod6_tdest   (),
    .mod7_tvalid  (),
    .mod7_tdata   (),
    .mod7_tlast   (),
    .mod7_tdest   (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
