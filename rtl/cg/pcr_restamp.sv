// PCR restamper on the modulator clock, fed from the output FIFO.
module pcr_restamp #(
  parameter int FW = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          check_rst_n,   // raw reset, read by the assertion only

  // OUTPUT FIFO
  input  logic [4:0]    rd_count,
  input  logic [31:0]   rd_data,
  input  logic          rd_first,
  input  logic          rd_last,
  input  logic          rd_first_seen,
  input  logic [FW-1:0] rd_flow,
  input  logic          rd_error,
  input  logic [27:0]   rd_late,
  output logic          rd_pop,

  // WORDS TO THE OUTPUT REGISTER
  output logic          out_valid,
  output logic [31:0]   out_data,
  output logic          out_first,
  output logic [FW-1:0] out_flow,
  output logic          busy
);

  // Cycles from the edge that pops word 0 to the edge that puts word 2 on m_tdata (5), plus
  // the synchronizer's mean delay from the write of word 0 to the edge that sees it (1.5).
  localparam int FIXED = 7;
  localparam int START_WORDS = 8;
  localparam int WAIT_BITS = 8;
  localparam logic [WAIT_BITS-1:0] WAIT_MAX = '1;
  localparam logic [17:0] INV_300 = 18'd223697;   // ceil(2^26 / 300)

  // POP AND START RULE
  logic                 in_packet;
  logic                 start;
  logic                 discard;
  logic [1:0]           word_index;
  logic [WAIT_BITS-1:0] wait_count;
  logic [WAIT_BITS-1:0] wait_cycles;
  logic [FW-1:0]        packet_flow;
  logic                 packet_error;

  // Outside a packet, words up to the next first word are dropped. Word 0 leaves only when
  // eight words are visible, so the refill from the core side never falls behind the output.
  assign start = !in_packet && rd_first && (rd_count >= 5'(START_WORDS));
  assign discard = !in_packet && !rd_first && (rd_count != 5'd0);
  assign rd_pop = (in_packet && (rd_count != 5'd0)) || start || discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      word_index <= '0;
    end else begin
      if (start) begin
        in_packet <= 1'b1;
      end else if (rd_pop && rd_last) begin
        in_packet <= 1'b0;
      end
      if (start) begin
        word_index <= 2'd1;
      end else if (rd_pop && in_packet && (word_index != 2'd3)) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // The start rule leaves the FIFO never empty inside a packet. As in the FIFO, the check
  // also waits for the raw reset.
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      assert (!(in_packet && (rd_count == 5'd0)));
    end
  end

  // WAIT COUNTER
  // Counts the edges at which a first word is visible and not popped, so a word popped at the
  // edge after it became visible has waited one cycle.
  assign wait_cycles = (wait_count == WAIT_MAX) ? WAIT_MAX : wait_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (start) begin
      wait_count <= '0;
    end else if (rd_first_seen) begin
      wait_count <= wait_cycles;
    end
  end

  // WORD PIPELINE
  logic [2:0]           stage_valid;
  logic [2:0][31:0]     stage_data;
  logic [2:0]           stage_first;
  logic [2:0]           stage_word1;
  logic [2:0]           stage_word2;
  logic [2:0][FW-1:0]   stage_flow;
  logic [2:0]           stage_error;
  logic signed [27:0]   start_late;
  logic [WAIT_BITS-1:0] start_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], rd_pop && !discard};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      packet_flow <= rd_flow;
      packet_error <= rd_error;
      start_late <= rd_late;
      start_wait <= wait_cycles;
    end
    stage_data <= {stage_data[1:0], rd_data};
    stage_first <= {stage_first[1:0], start};
    stage_word1 <= {stage_word1[1:0], in_packet && (word_index == 2'd1)};
    stage_word2 <= {stage_word2[1:0], in_packet && (word_index == 2'd2)};
    stage_flow <= {stage_flow[1:0], start ? rd_flow : packet_flow};
    stage_error <= {stage_error[1:0], start ? rd_error : packet_error};
  end

  // CORRECTION
  // The tag is signed, so the rounded correction is raised by 219 * 300 ticks to a value below
  // 2^18, split into PCR base and extension by a multiply with the reciprocal of 300 (exact for
  // every value below 2^18), and the 219 taken off the base again.
  localparam int BIAS_BASE = 219;
  logic signed [28:0] corr_q10;
  logic signed [18:0] corr;
  logic [17:0]        corr_biased;
  logic [35:0]        corr_scaled;
  logic [9:0]         corr_quotient;
  logic signed [9:0]  corr_base;
  logic [8:0]         corr_ext;

  always_ff @(posedge clk) begin
    if (stage_valid[0] && stage_first[0]) begin
      corr_q10 <= 29'(start_late) + $signed({21'd0, start_wait}) * 29'sd135 + 29'(FIXED * 135);
    end
  end

  assign corr = 19'((corr_q10 + 29'sd512) >>> 10);
  assign corr_biased = 18'(corr + 19'(BIAS_BASE * 300));
  assign corr_scaled = 36'(corr_biased) * 36'(INV_300);
  assign corr_quotient = 10'(corr_scaled >> 26);

  always_ff @(posedge clk) begin
    corr_base <= 10'($signed({1'b0, corr_quotient}) - 11'(BIAS_BASE));
    corr_ext <= 9'(corr_biased - 18'(corr_quotient) * 18'd300);
  end

  // RESTAMP REGISTER
  // Stage 0 holds word 2, stage 1 word 1 and stage 2 word 0 when the sum is formed.
  logic [32:0] pcr_base;
  logic [8:0]  pcr_ext;
  logic        pcr_present;
  logic [9:0]  ext_sum;
  logic        ext_carry;
  logic        restamp;
  logic [32:0] new_base;
  logic [8:0]  new_ext;

  assign pcr_base = {stage_data[1][23:16], stage_data[1][31:24], stage_data[0][7:0],
                     stage_data[0][15:8], stage_data[0][23]};
  assign pcr_ext = {stage_data[0][16], stage_data[0][31:24]};
  assign pcr_present = stage_data[2][29] && (stage_data[1][7:0] != 8'd0) && stage_data[1][12];
  assign ext_sum = 10'(pcr_ext) + 10'(corr_ext);
  assign ext_carry = ext_sum >= 10'd300;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restamp <= 1'b0;
    end else if (stage_valid[0] && stage_word2[0]) begin
      restamp <= pcr_present && !stage_error[0] && (pcr_ext < 9'd300) && (&stage_valid[2:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0] && stage_word2[0]) begin
      new_base <= pcr_base + 33'(corr_base) + 33'(ext_carry);
      new_ext <= ext_carry ? 9'(ext_sum - 10'd300) : ext_sum[8:0];
    end
  end

  // OUTPUT WORD
  always_comb begin
    out_data = stage_data[2];
    if (stage_first[2] && stage_error[2]) begin
      out_data[15] = 1'b1;
    end
    if (restamp && stage_word1[2]) begin
      out_data[23:16] = new_base[32:25];
      out_data[31:24] = new_base[24:17];
    end
    if (restamp && stage_word2[2]) begin
      out_data[7:0] = new_base[16:9];
      out_data[15:8] = new_base[8:1];
      out_data[23] = new_base[0];
      out_data[16] = new_ext[8];
      out_data[31:24] = new_ext[7:0];
    end
  end

  assign out_valid = stage_valid[2];
  assign out_first = stage_first[2];
  assign out_flow = stage_flow[2];
  assign busy = in_packet || (|stage_valid);

endmodule
