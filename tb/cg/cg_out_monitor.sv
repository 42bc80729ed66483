`timescale 1ns / 1ps

module cg_out_monitor
  import cg_tb_pkg::*;
(
  input  logic                 mod_clk,
  input  logic                 judge,
  input  logic                 mod_rst_n,
  input  logic                 mod_quiet,         // mod reset has acted
  input  logic                 m_tvalid,
  input  logic [31:0]          m_tdata,
  input  logic                 m_tlast,
  input  logic [FLOW_BITS-1:0] m_tdest
);

  // RESTAMP CORRECTION LIMITS
  // corr = round((late + K * 1024 + (wait + FIXED) * 135) / 1024), with late in Q.10 ticks below
  // 2^26, K from -2^16 to 2^16 - 1, wait from 1 to 255 and FIXED 7. K is whole ticks and passes
  // the rounding as it is, and the wait term alone rounds to at least one tick.
  localparam longint LATE_MAX = (64'd1 << 26) - 1;
  localparam longint K_MIN = -(64'd1 << 16);
  localparam longint K_MAX = (64'd1 << 16) - 1;
  localparam longint WAIT_MIN = 1;
  localparam longint WAIT_MAX = 255;
  localparam longint FIXED = 7;
  localparam longint CORRECTION_MIN = K_MIN + (((WAIT_MIN + FIXED) * 135 + 512) >>> 10);
  localparam longint CORRECTION_MAX = K_MAX + ((LATE_MAX + (WAIT_MAX + FIXED) * 135 + 512) >>> 10);

  // LIMITS SET BY THE TESTS
  longint min_correction[N];           // restamp correction allowed per flow, 27 MHz ticks
  longint max_correction[N];
  real core_cut_ns = -1.0e9;           // last core reset: the open packet may end in zeros
  real core_cut_span_ns = 100.0;       // packets may still start this long after it
  real mod_drop_until_ns = -1.0;       // packets of every flow may be lost until then

  // COUNTS
  int beats = 0;
  int packets = 0;
  int truncated = 0;
  int zero_completed = 0;
  int marked[N];
  int restamped[N];
  int corrections = 0;
  longint least_correction = 0;
  longint most_correction = 0;
  real last_packet_ns[N];
  real largest_gap_ns[N];              // between packet starts of a flow, since cleared
  tb_packet stale[N][$];               // queued at the last core reset

  // PACKET IN PROGRESS
  bit open = 0;
  int beat = 0;
  int flow = 0;
  logic [31:0] words[48];
  real start_ns = 0.0;
  real word2_ns = 0.0;
  int since_mod_reset = 1000;
  real previous_edge_ns = 0.0;

  initial begin
    for (int f = 0; f < N; f++) begin
      marked[f] = 0;
      restamped[f] = 0;
      last_packet_ns[f] = -1.0;
      largest_gap_ns[f] = 0.0;
      min_correction[f] = CORRECTION_MIN;
      max_correction[f] = CORRECTION_MAX;
    end
    for (int w = 0; w < 48; w++) words[w] = '0;
  end

  // COMPARE
  // Returns 1 when words 0 to cut-1 are the packet's, restamped PCR aside, and the rest are 0.
  function automatic bit packet_matches(tb_packet packet, int cut, output int first_bad);
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] want;
      logic [31:0] mask;
      want = packet.read_word(w);
      mask = '1;
      if (w >= cut) begin
        want = '0;
      end else if (packet.uncorrectable) begin
        if (w == 0) want[15] = 1'b1;
      end else if (packet.pcr_valid) begin
        if (w == 1) mask = 32'h0000FFFF;
        if (w == 2) mask = 32'h007E0000;
      end
      if ((words[w] & mask) !== (want & mask)) begin
        first_bad = w;
        return 0;
      end
    end
    first_bad = -1;
    return 1;
  endfunction

  // Index of the first queued packet that matches, in the stale or the expected queue.
  function automatic int find_match(bit in_stale, int cut);
    int bad;
    if (in_stale) begin
      foreach (stale[flow][i]) if (packet_matches(stale[flow][i], cut, bad)) return i;
    end else begin
      foreach (expected[flow][i]) if (packet_matches(expected[flow][i], cut, bad)) return i;
    end
    return -1;
  endfunction

  function automatic void check_restamp(tb_packet packet);
    logic [47:0] field;
    logic [41:0] pcr_out;
    longint correction;
    pcr_sample_t sample;
    field = {words[1][23:16], words[1][31:24], words[2][7:0], words[2][15:8], words[2][23:16], words[2][31:24]};
    pcr_out = field_to_pcr(field);
    if (pcr_out[8:0] >= 300) begin
      fail($sformatf("flow %0d packet %0d: restamped PCR extension %0d is 300 or more", flow, packet.index, pcr_out[8:0]));
      return;
    end
    correction = pcr_diff(pcr_to_ticks(pcr_out), pcr_to_ticks(packet.pcr));
    if (correction < min_correction[flow] || correction > max_correction[flow]) begin
      fail($sformatf("flow %0d packet %0d: restamp correction %0d ticks outside %0d to %0d", flow, packet.index,
                     correction, min_correction[flow], max_correction[flow]));
    end
    if (corrections == 0 || correction < least_correction) least_correction = correction;
    if (corrections == 0 || correction > most_correction) most_correction = correction;
    corrections++;
    restamped[flow]++;
    sample.flow = flow;
    sample.pid = packet.pid;
    sample.out_ns = word2_ns;
    sample.emitted_ns = packet.emitted_ns;
    sample.lead_ns = packet.lead_ns;
    sample.pcr_in = pcr_to_ticks(packet.pcr);
    sample.pcr_out = pcr_to_ticks(pcr_out);
    sample.disc = packet.disc;
    sample.outlier = packet.outlier;
    sample.splice = packet.splice;
    sample.arrival_ns = packet.arrival_ns;
    sample.source_index = packet.source_index;
    sample.base = packet.base;
    sample.stretch = packet.stretch;
    pcr_samples.push_back(sample);
  endfunction

  function automatic void finish_packet();
    int cut;
    int index;
    int bad;
    bit from_stale;
    tb_packet packet;

    cut = WORDS;
    from_stale = 0;
    packets++;
    out_count[flow]++;
    if (last_packet_ns[flow] >= 0 && start_ns - last_packet_ns[flow] > largest_gap_ns[flow]) begin
      largest_gap_ns[flow] = start_ns - last_packet_ns[flow];
    end
    last_packet_ns[flow] = start_ns;

    // a core reset completes the open packet with zero words
    if (start_ns < core_cut_ns + core_cut_span_ns && $realtime > core_cut_ns) begin
      from_stale = 1;
      while (cut > 1 && words[cut - 1] == 0) cut--;
      if (cut < WORDS) zero_completed++;
    end

    if (from_stale) begin
      index = find_match(1, cut);
      if (index < 0) begin
        fail($sformatf("flow %0d: packet cut by the core reset at word %0d matches nothing queued", flow, cut));
      end else begin
        repeat (index + 1) void'(stale[flow].pop_front());
      end
      return;
    end

    if (expected[flow].size() == 0) begin
      fail($sformatf("flow %0d: packet out with nothing queued", flow));
      return;
    end

    index = find_match(0, WORDS);
    if (index != 0) begin
      void'(packet_matches(expected[flow][0], WORDS, bad));
      if (index > 0 && (drop_allowed[flow] || $realtime < mod_drop_until_ns)) begin
        dropped_count[flow] += index;
      end else if (index > 0) begin
        fail($sformatf("flow %0d: packets %0d to %0d skipped", flow, expected[flow][0].index,
                       expected[flow][index - 1].index));
        dropped_count[flow] += index;
      end else begin
        fail($sformatf("flow %0d: packet %0d differs at word %0d (got %08h, read from the bank %08h%s)", flow,
                       expected[flow][0].index, bad, words[bad], expected[flow][0].read_word(bad),
                       expected[flow][0].uncorrectable ? ", uncorrectable" : ""));
        index = 0;
      end
      repeat (index) void'(expected[flow].pop_front());
    end

    packet = expected[flow].pop_front();
    packet.out_ns = start_ns;
    if (packet.uncorrectable) marked[flow]++;
    else if (packet.pcr_valid) check_restamp(packet);
  endfunction

  function automatic void clear_gaps();
    for (int f = 0; f < N; f++) begin
      last_packet_ns[f] = -1.0;
      largest_gap_ns[f] = 0.0;
    end
  endfunction

  // BEATS
  // A beat is taken at the edge after the one that puts it on m_tdata; word 2's time is the
  // earlier edge.
  always @(posedge mod_clk) begin
    since_mod_reset = mod_rst_n ? since_mod_reset + 1 : 0;

    if (!judge) begin
      open = 0;
    end else if (mod_quiet && m_tvalid !== 1'b0) begin
      fail("m_tvalid not low in mod reset");
      open = 0;
    end else if (mod_quiet) begin
      open = 0;
    end else if (m_tvalid === 1'b1) begin
      if ($isunknown({m_tlast, m_tdest})) fail("m_tlast or m_tdest unknown with m_tvalid");
      beats++;
      if (!open) begin
        open = 1;
        beat = 0;
        flow = int'(m_tdest);
        start_ns = $realtime;
      end else if (int'(m_tdest) != flow) begin
        fail($sformatf("m_tdest changed from %0d to %0d inside a packet", flow, m_tdest));
      end
      words[beat] = m_tdata;
      if (beat == 2) word2_ns = previous_edge_ns;
      if (m_tlast !== (beat == WORDS - 1)) begin
        fail($sformatf("m_tlast %0b at beat %0d of flow %0d", m_tlast, beat, flow));
        open = 0;
      end else if (beat == WORDS - 1) begin
        open = 0;
        finish_packet();
      end else begin
        beat++;
      end
    end else if (m_tvalid !== 1'b0) begin
      fail("m_tvalid unknown");
    end else if (m_tdata !== '0 || m_tlast !== 1'b0) begin
      fail($sformatf("m_tdata %08h, m_tlast %b outside a valid beat", m_tdata, m_tlast));
      open = 0;
    end else if (open) begin
      if (since_mod_reset < 8) begin
        truncated++;
      end else begin
        fail($sformatf("m_tvalid low at beat %0d of a packet of flow %0d", beat, flow));
      end
      open = 0;
    end
    previous_edge_ns = $realtime;
  end

endmodule
