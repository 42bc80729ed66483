// Output FIFO from the core clock to the modulator clock, 16 words with Gray pointers.
module out_cdc #(
  parameter int FW = 2
) (
  // CORE SIDE
  input  logic          wclk,
  input  logic          wrst_n,
  input  logic          check_rst_n,   // raw reset, read by the assertions only
  input  logic          wr_en,
  input  logic [31:0]   wr_data,
  input  logic          wr_first,
  input  logic          wr_last,
  input  logic [FW-1:0] wr_flow,
  input  logic          wr_error,
  input  logic [27:0]   wr_late,
  output logic [4:0]    wr_level,
  output logic          wr_pending,

  // MODULATOR SIDE
  input  logic          rclk,
  input  logic          rrst_n,
  input  logic          rd_pop,
  output logic [4:0]    rd_count,
  output logic [31:0]   rd_data,
  output logic          rd_first,
  output logic          rd_last,
  output logic          rd_first_seen,
  output logic [FW-1:0] rd_flow,
  output logic          rd_error,
  output logic [27:0]   rd_late
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // STORAGE
  logic [DEPTH-1:0][31:0] mem_data;
  logic [DEPTH-1:0]       mem_first;
  logic [DEPTH-1:0]       mem_last;

  // Packet tags live in one register beside the storage. The next first word can only be
  // written after this packet's word 16, and that needs word 0 to have left, so the register
  // is stable from the write of word 0 until its read.
  logic [FW-1:0]          tag_flow;
  logic                   tag_error;
  logic [27:0]            tag_late;

  // POINTERS
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;

  // WRITE SIDE
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_sync;
  logic [4:0] rd_bin_sync;
  logic       write;

  // Writes are dropped while this side is held in reset, so the reader upstream keeps its pace.
  assign write = wr_en && wrst_n;

  always_ff @(posedge wclk) begin
    if (write) begin
      mem_data[wr_bin[3:0]] <= wr_data;
      mem_first[wr_bin[3:0]] <= wr_first;
      mem_last[wr_bin[3:0]] <= wr_last;
    end
    if (write && wr_first) begin
      tag_flow <= wr_flow;
      tag_error <= wr_error;
      tag_late <= wr_late;
    end
  end

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin + 5'd1;
      wr_gray <= to_gray(wr_bin + 5'd1);
    end
  end

  cdc_sync #(
    .WIDTH (5)
  ) u_sync_rd (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      rd_bin_sync <= '0;
    end else begin
      rd_bin_sync <= from_gray(rd_gray_sync);
    end
  end

  // The reader reserves room before it reads, so a full FIFO is never written. The check waits
  // for the raw reset as well, because from a random start the synchronized reset is unknown
  // for its first cycles.
  always_ff @(posedge wclk) begin
    if (wrst_n && check_rst_n) begin
      assert (!(wr_en && wr_level[4]));
    end
  end

  assign wr_level = wr_bin - rd_bin_sync;
  assign wr_pending = wr_bin != rd_bin_sync;

  // READ SIDE
  logic [4:0]       wr_gray_sync;
  logic [4:0]       wr_bin_sync;
  logic [DEPTH-1:0] visible;

  cdc_sync #(
    .WIDTH (5)
  ) u_sync_wr (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign wr_bin_sync = from_gray(wr_gray_sync);
  assign rd_count = wr_bin_sync - rd_bin;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin + 5'd1;
      rd_gray <= to_gray(rd_bin + 5'd1);
    end
  end

  assign rd_data = mem_data[rd_bin[3:0]];
  assign rd_first = mem_first[rd_bin[3:0]];
  assign rd_last = mem_last[rd_bin[3:0]];
  assign rd_flow = tag_flow;
  assign rd_error = tag_error;
  assign rd_late = tag_late;

  // A first word anywhere between the read pointer and the synchronized write pointer.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      visible[i] = {1'b0, 4'(i) - rd_bin[3:0]} < rd_count;
    end
  end

  assign rd_first_seen = |(visible & mem_first);

endmodule
