`timescale 1ns / 1ps

package cg_tb_pkg;

  // SIZES
  localparam int N = 4;
  localparam int FLOW_BITS = 2;
  localparam int SLOTS = 21;
  localparam int ROWS_PER_SLOT = 24;
  localparam int ROWS_PER_FLOW = 512;
  localparam int WORDS = 47;
  localparam longint PCR_MOD = 64'd300 * (64'd1 << 33);

  // NODE TIME
  localparam real NODE_TICK_NS = 4.8828125;
  localparam real TICKS27_PER_NODE = 135.0 / 1024.0;

  // REGISTER MAP
  localparam int FLOW_CTRL = 0;
  localparam int FLOW_STATUS = 1;
  localparam int PCR_PID = 2;
  localparam int RATE_NOM = 3;
  localparam int PKT_STEP = 4;
  localparam int TARGET_DELAY = 5;
  localparam int START_FILL = 6;
  localparam int LOOP_GAIN = 7;
  localparam int WINDOW = 8;
  localparam int PKT_TICKS = 9;
  localparam int RATE = 10;
  localparam int ENVELOPE = 11;
  localparam int CNT_UNDERFLOW = 12;
  localparam int CNT_REJECT = 13;
  localparam int CNT_RESTART = 14;
  localparam int CNT_SENT = 15;
  localparam int CG_STATUS = 'h100;
  localparam int ECC_CORR = 'h101;
  localparam int ECC_DOUBLE = 'h102;
  localparam int IRQ_STATUS = 'h104;
  localparam int IRQ_ENABLE = 'h105;

  // ERROR COUNT
  int errors = 0;
  int max_errors = 20;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL %.1f ns: %s", $realtime, msg);
    if (errors >= max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // SEC-DED (39,32)
  function automatic logic [5:0] column(int bit_index);
    int found = 0;
    for (int value = 3; value < 64; value++) begin
      if ($countones(6'(value)) >= 2) begin
        if (found == bit_index) return 6'(value);
        found++;
      end
    end
    return 6'd0;
  endfunction

  function automatic logic [5:0][31:0] check_masks();
    logic [5:0][31:0] masks;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 6; j++) masks[j][i] = column(i)[j];
    end
    return masks;
  endfunction

  localparam logic [5:0][31:0] CHECK_MASK = check_masks();

  function automatic logic [38:0] secded_encode(logic [31:0] data);
    logic [38:0] code;
    code[31:0] = data;
    for (int j = 0; j < 6; j++) code[32 + j] = ^(data & CHECK_MASK[j]);
    code[38] = ^code[37:0];
    return code;
  endfunction

  // PCR ARITHMETIC
  function automatic longint pcr_to_ticks(logic [41:0] pcr);
    return longint'(pcr[41:9]) * 300 + longint'(pcr[8:0]);
  endfunction

  function automatic logic [41:0] ticks_to_pcr(longint ticks);
    longint value;
    value = ticks % PCR_MOD;
    if (value < 0) value += PCR_MOD;
    return {33'(value / 300), 9'(value % 300)};
  endfunction

  // Signed difference a - b modulo M, in -M/2 .. M/2.
  function automatic longint pcr_diff(longint a, longint b);
    longint d;
    d = (a - b) % PCR_MOD;
    if (d < 0) d += PCR_MOD;
    if (d >= PCR_MOD / 2) d -= PCR_MOD;
    return d;
  endfunction

  // TS PACKET FIELDS
  function automatic logic [7:0] packet_byte(logic [31:0] words[48], int index);
    return words[index / 4][8 * (index % 4) +: 8];
  endfunction

  function automatic logic [12:0] packet_pid(logic [31:0] words[48]);
    return {packet_byte(words, 1)[4:0], packet_byte(words, 2)};
  endfunction

  // A PCR is present when the adaptation field exists, is not empty and has PCR_flag.
  function automatic bit packet_has_pcr(logic [31:0] words[48]);
    logic [7:0] b3, b4, b5;
    b3 = packet_byte(words, 3);
    b4 = packet_byte(words, 4);
    b5 = packet_byte(words, 5);
    return b3[5] && b4 != 0 && b5[4];
  endfunction

  // Bytes 6 to 11, {base, reserved, ext}.
  function automatic logic [47:0] packet_pcr_field(logic [31:0] words[48]);
    logic [47:0] field;
    for (int i = 0; i < 6; i++) field[47 - 8 * i -: 8] = packet_byte(words, 6 + i);
    return field;
  endfunction

  function automatic logic [41:0] field_to_pcr(logic [47:0] field);
    return {field[47:15], field[8:0]};
  endfunction

  // PACKET RECORD
  class tb_packet;
    int flow;
    int index;                   // position in the flow's sent order
    longint source_index;        // position in the source's order, lost frames' packets too
    int slot;
    logic [31:0] word[48];       // 47 packet words and the arrival stamp
    logic [38:0] flip[48];       // bits inverted when the codeword is written
    bit pcr_valid;
    logic [41:0] pcr;
    logic [12:0] pid;
    bit disc;
    bit outlier;                 // PCR off its program's timeline on purpose
    bit splice;                  // first PCR after a jump whose flagged PCR was lost
    int base;                    // jumps of its program's time base so far
    int stretch;                 // lost counts of the flow up to its descriptor
    int lost;
    int after;
    bit uncorrectable;
    int single_errors;
    real arrival_ns;             // its descriptor at the partition
    real emitted_ns;             // at the source
    real lead_ns;                // effective arrival stamp less emission
    real out_ns;                 // first beat on m_, -1 until then

    function new();
      for (int w = 0; w < 48; w++) begin
        word[w] = '0;
        flip[w] = '0;
      end
      pcr_valid = 0;
      pcr = '0;
      pid = '0;
      disc = 0;
      outlier = 0;
      splice = 0;
      base = 0;
      stretch = 0;
      lost = 0;
      after = 0;
      uncorrectable = 0;
      single_errors = 0;
      arrival_ns = 0.0;
      emitted_ns = 0.0;
      lead_ns = 0.0;
      out_ns = -1.0;
      slot = 0;
      index = 0;
      source_index = 0;
      flow = 0;
    endfunction

    function void set_byte(int index, logic [7:0] value);
      word[index / 4][8 * (index % 4) +: 8] = value;
    endfunction

    function logic [7:0] get_byte(int index);
      return word[index / 4][8 * (index % 4) +: 8];
    endfunction

    // Word as the reader sees it after decoding.
    function logic [31:0] read_word(int w);
      logic [38:0] code;
      code = secded_encode(word[w]) ^ flip[w];
      if ($countones(flip[w]) == 1) return word[w];
      return code[31:0];
    endfunction

    function void classify_errors();
      uncorrectable = 0;
      single_errors = 0;
      for (int w = 0; w < 48; w++) begin
        if ($countones(flip[w]) == 1) single_errors++;
        if ($countones(flip[w]) == 2) uncorrectable = 1;
      end
    endfunction
  endclass

  // FRAME
  class tb_frame;
    int flow;
    tb_packet packets[$];
    bit bad;                     // eth_tuser on the last beat
    bit lost;                    // lost in the network
    logic [31:0] arrival;
  endclass

  // Builds a TS packet with the given header fields and random payload.
  function automatic tb_packet make_packet(logic [12:0] pid, bit with_pcr, logic [41:0] pcr,
                                          bit disc, logic [3:0] continuity);
    tb_packet packet;
    int first_payload;
    packet = new();
    packet.set_byte(0, 8'h47);
    packet.set_byte(1, {3'b000, pid[12:8]});
    packet.set_byte(2, pid[7:0]);
    if (with_pcr || disc) begin
      packet.set_byte(3, {2'b00, 2'b11, continuity});
      packet.set_byte(4, 8'd7);
      packet.set_byte(5, {disc, 2'b00, with_pcr, 4'b0000});
      if (with_pcr) begin
        packet.set_byte(6, pcr[41:34]);
        packet.set_byte(7, pcr[33:26]);
        packet.set_byte(8, pcr[25:18]);
        packet.set_byte(9, pcr[17:10]);
        packet.set_byte(10, {pcr[9], 6'b111111, pcr[8]});
        packet.set_byte(11, pcr[7:0]);
      end else begin
        for (int i = 6; i < 12; i++) packet.set_byte(i, 8'hFF);
      end
      first_payload = 12;
    end else begin
      packet.set_byte(3, {2'b00, 2'b01, continuity});
      first_payload = 4;
    end
    for (int i = first_payload; i < 188; i++) packet.set_byte(i, 8'($urandom));
    packet.pcr_valid = with_pcr;
    packet.pcr = pcr;
    packet.pid = pid;
    packet.disc = disc;
    return packet;
  endfunction

  // SCOREBOARD
  tb_packet expected[N][$];
  int sent_count[N];
  int out_count[N];
  int dropped_count[N];
  int credit_count[N];
  bit drop_allowed[N];

  // PCR SAMPLES
  typedef struct {
    int flow;
    logic [12:0] pid;
    real out_ns;                 // capture edge of word 2
    real emitted_ns;
    real lead_ns;
    longint pcr_in;
    longint pcr_out;
    bit disc;
    bit outlier;
    bit splice;
    real arrival_ns;
    longint source_index;
    int base;
    int stretch;
  } pcr_sample_t;

  pcr_sample_t pcr_samples[$];

  // STRETCHES
  // A stretch of a flow runs from one descriptor with a lost count to the next. The writer counts
  // a frame lost in the network at the size of the last frame it took, so the bench keeps the
  // number and true size of those frames for each count.
  typedef struct {
    real from_ns;                // first descriptor
    int counted;                 // its lost count
    int assumed;                 // frames lost in the network among the count
    int sent;                    // packets of those frames at the source
  } stretch_t;

  stretch_t stretches[N][$];
  int net_lost_frames[N];        // since the last lost count
  int net_lost_packets[N];

  function automatic void clear_stretches();
    for (int f = 0; f < N; f++) begin
      stretches[f].delete();
      net_lost_frames[f] = 0;
      net_lost_packets[f] = 0;
    end
  endfunction

  function automatic void clear_scoreboard();
    for (int f = 0; f < N; f++) begin
      expected[f].delete();
      sent_count[f] = 0;
      out_count[f] = 0;
      dropped_count[f] = 0;
      credit_count[f] = 0;
      drop_allowed[f] = 0;
    end
    pcr_samples.delete();
    clear_stretches();
  endfunction

endpackage
