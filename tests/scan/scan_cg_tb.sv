`timescale 1ns / 1ps

// Scan shift through the stitched partition netlist.
module scan_cg_tb;

  localparam int CHAINS = 9;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Resets stay released, since test_mode passes them straight to the logic and to the
  // asynchronous flip-flops of the synchronizers.
  dsync_cg dut (
    .core_clk       (scan_clk),
    .mod_clk        (scan_clk),
    .core_rst_n     (1'b1),
    .mod_rst_n      (1'b1),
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
    .desc_en        (),
    .desc_busy      ('0),
    .ts_now         ('0),
    .cred_valid     (),
    .cred_flow      (),
    .buf_rd_en      (),
    .buf_rd_row     (),
    .buf_rd_data    ('0),
    .buf_phase      (1'b0),
    .cfg_sel        (1'b0),
    .cfg_wr         (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_rdata      (),
    .cfg_ack        (),
    .cfg_irq        (),
    .m_tvalid       (),
    .m_tdata        (),
    .m_tlast        (),
    .m_tdest        (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
