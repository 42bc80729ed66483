`timescale 1ps / 1ps

// Replays frame-set vectors into dsync_top and logs counters, descriptors and bank writes.
module ingress_harness;

  localparam int VECTORS_MAX = 65536;
  localparam int SETTLE_CYCLES = 600;     // core cycles from the last beat to the counter reads
  localparam int POLL_LIMIT = 20000;      // APB reads before a poll gives up

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_POLL = 8'h02;
  localparam logic [7:0] OP_FRAME = 8'h03;
  localparam logic [7:0] OP_BEAT = 8'h04;
  localparam logic [7:0] OP_SETTLE = 8'h05;
  localparam logic [7:0] OP_END = 8'hFF;

  // CLOCKS
  logic core_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic mod_clk = 1'b0;                   // one source for all eight modulator clocks

  always #444 core_clk = ~core_clk;
  always #1280 eth_clk = ~eth_clk;
  always #5000 apb_clk = ~apb_clk;
  always #2441 mod_clk = ~mod_clk;

  // TOP PORTS
  logic        core_rst_n = 1'b0;
  logic        eth_rst_n = 1'b0;
  logic        apb_preset_n = 1'b0;
  logic        mod_rst_n = 1'b0;

  logic        eth_tvalid = 1'b0;
  logic [63:0] eth_tdata = '0;
  logic [7:0]  eth_tkeep = '0;
  logic        eth_tlast = 1'b0;
  logic        eth_tuser = 1'b0;

  logic [63:0] ts_count = '0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = 4'hF;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [7:0]       mod_tvalid;
  logic [7:0][31:0] mod_tdata;
  logic [7:0]       mod_tlast;
  logic [7:0][1:0]  mod_tdest;
  logic [79:0]      scan_out;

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
    .mod_clk0     (mod_clk),
    .mod_clk1     (mod_clk),
    .mod_clk2     (mod_clk),
    .mod_clk3     (mod_clk),
    .mod_clk4     (mod_clk),
    .mod_clk5     (mod_clk),
    .mod_clk6     (mod_clk),
    .mod_clk7     (mod_clk),
    .mod_rst_n0   (mod_rst_n),
    .mod_rst_n1   (mod_rst_n),
    .mod_rst_n2   (mod_rst_n),
    .mod_rst_n3   (mod_rst_n),
    .mod_rst_n4   (mod_rst_n),
    .mod_rst_n5   (mod_rst_n),
    .mod_rst_n6   (mod_rst_n),
    .mod_rst_n7   (mod_rst_n),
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
    .scan_in      (80'b0),
    .scan_out     (scan_out)
  );

  // LOG
  int log_file;
  int frame = -1;

  // DESCRIPTORS AT THE PARTITION PORTS
`define WATCH_DESCRIPTORS(G) \
  always @(posedge dut.u_cg``G.core_clk) begin \
    if (dut.u_cg``G.desc_valid === 1'b1) begin \
      $fwrite(log_file, "desc %0d %0d %0d %0d %08x %0d %04x %0d %011x %0d %0d\n", frame, G, \
              dut.u_cg``G.desc_flow, dut.u_cg``G.desc_slot, dut.u_cg``G.desc_arrival, \
              dut.u_cg``G.desc_after, dut.u_cg``G.desc_pid, dut.u_cg``G.desc_pcr_valid, \
              dut.u_cg``G.desc_pcr, dut.u_cg``G.desc_disc, dut.u_cg``G.desc_lost); \
    end else if (dut.u_cg``G.desc_valid !== 1'b0 && core_rst_n) begin \
      $fwrite(log_file, "error desc_valid of group %0d is %b\n", G, dut.u_cg``G.desc_valid); \
    end \
  end

  // CREDITS AT THE PARTITION PORTS
`define WATCH_CREDITS(G) \
  always @(posedge dut.u_cg``G.core_clk) begin \
    if (dut.u_cg``G.cred_valid === 1'b1) \
      $fwrite(log_file, "credit %0d %0d %0d\n", frame, G, dut.u_cg``G.cred_flow); \
  end

  // WRITES AT THE MACRO PINS
`define WATCH_WRITES(G) \
  always @(posedge dut.u_ram``G``_0.clk) begin \
    if (dut.u_ram``G``_0.ce_in === 1'b1 && dut.u_ram``G``_0.we_in === 1'b1) begin \
      if (dut.u_ram``G``_1.ce_in !== 1'b1 || dut.u_ram``G``_1.we_in !== 1'b1 || \
          dut.u_ram``G``_1.addr_in !== dut.u_ram``G``_0.addr_in) \
        $fwrite(log_file, "error group %0d banks differ on a write to row %0d\n", G, dut.u_ram``G``_0.addr_in); \
      $fwrite(log_file, "write %0d %0d %0d %010x %010x\n", frame, G, dut.u_ram``G``_0.addr_in, \
              dut.u_ram``G``_1.wd_in, dut.u_ram``G``_0.wd_in); \
    end \
  end

  `WATCH_DESCRIPTORS(0)
  `WATCH_DESCRIPTORS(1)
  `WATCH_DESCRIPTORS(2)
  `WATCH_DESCRIPTORS(3)
  `WATCH_DESCRIPTORS(4)
  `WATCH_DESCRIPTORS(5)
  `WATCH_DESCRIPTORS(6)
  `WATCH_DESCRIPTORS(7)

  `WATCH_CREDITS(0)
  `WATCH_CREDITS(1)
  `WATCH_CREDITS(2)
  `WATCH_CREDITS(3)
  `WATCH_CREDITS(4)
  `WATCH_CREDITS(5)
  `WATCH_CREDITS(6)
  `WATCH_CREDITS(7)

  `WATCH_WRITES(0)
  `WATCH_WRITES(1)
  `WATCH_WRITES(2)
  `WATCH_WRITES(3)
  `WATCH_WRITES(4)
  `WATCH_WRITES(5)
  `WATCH_WRITES(6)
  `WATCH_WRITES(7)

  // APB MASTER
  // Requests are driven and responses sampled on the falling edge to stay clear of the DUT's edge.
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    @(negedge apb_clk);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > 1000) begin
        $fwrite(log_file, "error APB access to 0x%04x never completed\n", address);
        finish_run();
      end
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      $fwrite(log_file, "error APB write of 0x%08x to 0x%04x ended with PSLVERR\n", data, address);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input logic quiet = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error && !quiet)
      $fwrite(log_file, "error APB read of 0x%04x ended with PSLVERR\n", address);
  endtask

  task automatic apb_poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input logic quiet = 1'b0);
    logic [31:0] data;
    for (int k = 0; k < POLL_LIMIT; k++) begin
      apb_read(address, data, quiet);
      if ((data & mask) == value)
        return;
    end
    $fwrite(log_file, "error 0x%04x never read 0x%08x under mask 0x%08x, last 0x%08x\n",
            address, value, mask, data);
    finish_run();
  endtask

  task automatic finish_run();
    $fwrite(log_file, "end\n");
    $fclose(log_file);
    $finish;
  endtask

  // COUNTERS
  localparam int COUNTERS = 9;            // DROP_FIFO to FRAMES, 0x020 to 0x040

  task automatic read_counters(input int index);
    logic [31:0] value;
    $fwrite(log_file, "count %0d", index);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(16'h0020 + 16'(4 * k), value);
      $fwrite(log_file, " %08x", value);
    end
    $fwrite(log_file, "\n");
  endtask

  // NODE TIME
  // ts_count climbs by one a core cycle up to the next frame's stamp and holds there, so the
  // stamp taken as the first beat leaves the ingress FIFO is exactly the one in the vectors.
  logic [63:0] ts_target = '0;

  always @(negedge core_clk) begin
    if (ts_count < ts_target)
      ts_count <= ts_count + 64'd1;
  end

  // VECTOR PLAYER
  logic [103:0] vectors [VECTORS_MAX];

  initial begin
    string vector_path;
    string log_path;
    logic [7:0] op;
    logic [31:0] a;
    logic [63:0] b;
    logic [31:0] data;
    logic beat_sent;

    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("observed=%s", log_path)) begin
      $display("usage: harness +vectors=FILE +observed=FILE");
      $fatal(1);
    end
    for (int k = 0; k < VECTORS_MAX; k++)
      vectors[k] = {OP_END, 96'h0};
    $readmemh(vector_path, vectors);
    log_file = $fopen(log_path, "w");

    // reset and start
    repeat (20) @(negedge apb_clk);
    core_rst_n = 1'b1;
    eth_rst_n = 1'b1;
    apb_preset_n = 1'b1;
    mod_rst_n = 1'b1;
    // Every access ends with PSLVERR until the core domain is out of reset.
    apb_poll(16'h0004, 32'h3, 32'h3, 1'b1);
    apb_read(16'h0000, data);
    if (data != 32'h44535943)
      $fwrite(log_file, "error ID reads 0x%08x\n", data);

    // A frame that follows a beat at the same stamp starts in the next cycle, so that the
    // frames of a burst reach the ingress port back to back.
    for (int k = 0; k < VECTORS_MAX; k++) begin
      {op, a, b} = vectors[k];
      beat_sent = (k > 0) && (vectors[k - 1][103:96] == OP_BEAT);
      case (op)
        OP_WRITE: apb_write(a[15:0], b[31:0]);
        OP_POLL: apb_poll(a[15:0], b[63:32], b[31:0]);
        OP_FRAME: begin
          if (frame < 0)
            ts_count = b - 64'd16;
          if (b < ts_count)
            $fwrite(log_file, "error stamp %016x of frame %0d is behind node time\n", b, a);
          ts_target = b;
          if (ts_count != b || !beat_sent) begin
            wait (ts_count == b);
            @(negedge eth_clk);
          end
          frame = int'(a);
        end
        OP_BEAT: begin
          eth_tvalid = 1'b1;
          eth_tdata = b;
          eth_tkeep = a[7:0];
          eth_tuser = a[8];
          eth_tlast = a[9];
          @(negedge eth_clk);
          eth_tvalid = 1'b0;
          eth_tlast = 1'b0;
          eth_tuser = 1'b0;
        end
        OP_SETTLE: begin
          repeat (SETTLE_CYCLES) @(negedge core_clk);
          read_counters(int'(a));
        end
        default: finish_run();
      endcase
    end
    finish_run();
  end

endmodule
