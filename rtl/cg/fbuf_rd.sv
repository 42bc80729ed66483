// Reader of the bank pair: checks a slot, then streams its packet into the output FIFO.
module fbuf_rd #(
  parameter int N = 4,
  parameter int FW = (N > 1) ? $clog2(N) : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  // RELEASE REQUESTS
  input  logic                rel_valid,
  input  logic [FW-1:0]       rel_flow,
  input  logic [4:0]          rel_slot,
  input  logic                rel_drop,
  output logic                rel_take,
  output logic                rel_start,
  input  logic [27:0]         late,

  // BANK PAIR
  input  logic                phase,          // buf_phase of the previous cycle
  output logic                buf_rd_en,
  output logic [10:0]         buf_rd_row,
  input  logic [77:0]         buf_rd_data,

  // OUTPUT FIFO
  input  logic [4:0]          fifo_level,
  output logic                fifo_wr,
  output logic [31:0]         fifo_data,
  output logic                fifo_first,
  output logic                fifo_last,
  output logic [FW-1:0]       fifo_flow,
  output logic                fifo_error,
  output logic [27:0]         fifo_late,

  // HEADER ROWS IN THE CHECK PASS
  output logic                hdr_row0,
  output logic                hdr_row1,
  output logic [31:0]         hdr_even,
  output logic [31:0]         hdr_odd,
  output logic                hdr_double,

  // CREDITS, EVENTS AND STATUS
  output logic                cred_valid,
  output logic [FW-1:0]       cred_flow,
  output logic [N-1:0]        ev_sent,
  output logic                ev_double,
  output logic [31:0]         ecc_corr_count,
  output logic [31:0]         ecc_double_count,
  output logic [N-1:0]        serving,
  output logic                busy
);

  localparam int FIFO_WORDS = 16;
  localparam int LAST_ROW = 23;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    STREAM,
    FINISH
  } state_t;

  state_t      state;
  logic [FW-1:0] flow;
  logic [8:0]  slot_base;
  logic [4:0]  row;
  logic        issue;
  logic        issue_stream;
  logic        issue_first;
  logic        issue_second;
  logic        issue_last;
  logic        room;
  logic [4:0]  inflight;
  logic        error_mark;

  // ACCEPT A REQUEST
  // A drop is credited at once and never reads the slot.
  assign rel_take = (state == IDLE) && rel_valid;

  // ISSUE READS
  // phase holds buf_phase of the previous cycle, so a request registered now meets a cycle in
  // which the bank port listens. Room for a row is registered a cycle early. Reads are two
  // cycles apart, so no read is missing from it, and a word written meanwhile moves from
  // inflight to the level without changing their sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (6'(fifo_level) + 6'(inflight)) <= 6'(FIFO_WORDS - 2);
    end
  end

  assign issue = phase && ((state == CHECK) || ((state == STREAM) && room));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flow <= '0;
      slot_base <= '0;
      row <= '0;
      buf_rd_en <= 1'b0;
      buf_rd_row <= '0;
    end else begin
      buf_rd_en <= issue;
      if (issue) begin
        buf_rd_row <= {flow, slot_base + 9'(row)};
      end

      case (state)
        IDLE: begin
          if (rel_take && !rel_drop) begin
            state <= CHECK;
            flow <= rel_flow;
            slot_base <= {rel_slot, 4'd0} + {1'b0, rel_slot, 3'd0};
            row <= '0;
          end
        end
        CHECK: begin
          if (issue) begin
            row <= (row == 5'(LAST_ROW)) ? 5'd0 : row + 5'd1;
            if (row == 5'(LAST_ROW)) begin
              state <= STREAM;
            end
          end
        end
        STREAM: begin
          if (issue) begin
            row <= row + 5'd1;
            if (row == 5'(LAST_ROW)) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (fifo_wr && fifo_last) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // READ PIPELINE TAGS
  // Stage 2 is the cycle in which the macros drive buf_rd_data, 3 the port register, 4 the
  // syndrome and 5 the corrected words.
  logic [5:1] tag_valid;
  logic [5:1] tag_stream;
  logic [5:1] tag_first_row;
  logic [5:1] tag_second_row;
  logic [5:1] tag_last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:1], buf_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_stream <= state == STREAM;
      issue_first <= row == 5'd0;
      issue_second <= row == 5'd1;
      issue_last <= row == 5'(LAST_ROW);
    end
    tag_stream <= {tag_stream[4:1], issue_stream};
    tag_first_row <= {tag_first_row[4:1], issue_first};
    tag_second_row <= {tag_second_row[4:1], issue_second};
    tag_last_row <= {tag_last_row[4:1], issue_last};
  end

  // PORT REGISTER ON READ DATA
  logic [77:0] read_data;

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      read_data <= buf_rd_data;
    end
  end

  // DECODE BOTH WORDS OF A ROW
  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic        even_corrected;
  logic        odd_corrected;
  logic        even_double;
  logic        odd_double;

  secded_dec u_dec_even (
    .clk           (clk),
    .load_syndrome (tag_valid[3]),
    .load_result   (tag_valid[4]),
    .code          (read_data[38:0]),
    .data          (even_data),
    .corrected     (even_corrected),
    .uncorrectable (even_double)
  );

  secded_dec u_dec_odd (
    .clk           (clk),
    .load_syndrome (tag_valid[3]),
    .load_result   (tag_valid[4]),
    .code          (read_data[77:39]),
    .data          (odd_data),
    .corrected     (odd_corrected),
    .uncorrectable (odd_double)
  );

  // CHECK PASS RESULTS
  // Word 47 holds the arrival stamp, which never leaves, so its errors are counted but do not
  // mark the packet.
  logic check_done;
  logic odd_counts;

  assign check_done = tag_valid[5] && !tag_stream[5];
  assign odd_counts = !tag_last_row[5];
  assign ev_double = check_done && (even_double || odd_double);
  assign hdr_row0 = check_done && tag_first_row[5];
  assign hdr_row1 = check_done && tag_second_row[5];
  assign hdr_even = even_data;
  assign hdr_odd = odd_data;
  assign hdr_double = even_double || odd_double;

  // The counters add a row's outcome one cycle later, so the 32-bit sum starts from a register.
  logic [1:0] corr_words;
  logic [1:0] double_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_mark <= 1'b0;
      corr_words <= '0;
      double_words <= '0;
      ecc_corr_count <= '0;
      ecc_double_count <= '0;
    end else begin
      if (rel_take) begin
        error_mark <= 1'b0;
      end else if (check_done && (even_double || (odd_double && odd_counts))) begin
        error_mark <= 1'b1;
      end
      corr_words <= check_done ? 2'(even_corrected) + 2'(odd_corrected) : 2'd0;
      double_words <= check_done ? 2'(even_double) + 2'(odd_double) : 2'd0;
      ecc_corr_count <= ecc_corr_count + 32'(corr_words);
      ecc_double_count <= ecc_double_count + 32'(double_words);
    end
  end

  // STREAM PASS WRITES
  // The corrected row stays in the decoder for two cycles, since reads are two cycles apart,
  // so the even word is written in the first and the odd word in the second.
  logic odd_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_turn <= 1'b0;
    end else begin
      odd_turn <= tag_valid[5] && tag_stream[5] && !tag_last_row[5];
    end
  end

  assign fifo_wr = (tag_valid[5] && tag_stream[5]) || odd_turn;
  assign fifo_data = odd_turn ? odd_data : even_data;
  assign fifo_first = !odd_turn && tag_first_row[5];
  assign fifo_last = !odd_turn && tag_last_row[5];
  assign fifo_flow = flow;
  assign fifo_error = error_mark;
  assign fifo_late = late;
  assign rel_start = fifo_wr && fifo_first;

  // WORDS IN FLIGHT TO THE FIFO
  logic [1:0] reserve;

  assign reserve = (state == STREAM && issue) ? ((row == 5'(LAST_ROW)) ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 5'(reserve) - 5'(fifo_wr);
    end
  end

  // CREDITS AND SENT PACKETS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cred_valid <= 1'b0;
      cred_flow <= '0;
      ev_sent <= '0;
    end else begin
      cred_valid <= (rel_take && rel_drop) || (fifo_wr && fifo_last);
      if (rel_take && rel_drop) begin
        cred_flow <= rel_flow;
      end else if (fifo_wr && fifo_last) begin
        cred_flow <= flow;
      end
      for (int f = 0; f < N; f++) begin
        ev_sent[f] <= fifo_wr && fifo_last && (flow == FW'(f));
      end
    end
  end

  always_comb begin
    for (int f = 0; f < N; f++) begin
      serving[f] = ((state != IDLE) && (flow == FW'(f))) || (cred_valid && (cred_flow == FW'(f)));
    end
  end

  assign busy = (state != IDLE) || buf_rd_en || (|tag_valid) || odd_turn || cred_valid ||
                (corr_words != 2'd0) || (double_words != 2'd0);

endmodule
