  // SCOREBOARD STATE
  ts_packet  expected [FLOWS][$];          // packets owed to each flow, in order
  ts_packet  late [FLOWS][$];              // flushed packets that may still be on their way out
  frame_desc frames [$];                   // frames since the last core reset
  frame_desc frame_by_id [int];
  int        frame_delivered [int];
  int        delivered [FLOWS];
  int        flushed [FLOWS];
  int        completions [GROUPS];
  bit [31:0] session_id [SESSIONS];
  bit        session_valid [SESSIONS];
  int        session_flow [SESSIONS];
  bit        flow_enabled [FLOWS];
  bit        flow_changing [FLOWS];
  bit        completion_ok [GROUPS];
  int        slot_margin;                  // slots that may be credited before their packet leaves
  int        next_packet_id;
  int        next_frame_id;
  bit        eth_drop_window;              // frames that start now are dropped by the ingress FIFO
  bit        eth_maybe_window;             // frames that start now may be
  bit        core_maybe_window;            // frames that start now may be lost to a core reset
  longint    packets_delivered;
  longint    pcr_restamped;
  longint    pcr_moved_least;              // smallest and largest correction seen, ticks
  longint    pcr_moved_most;
  bit        trace;                        // +trace prints every frame and packet
  bit        timed [FLOWS];                // flows whose PCRs are timed against a line
  real       pcr_times [FLOWS][$];         // word 2 on the port, ns from the flow's first
  real       pcr_offsets [FLOWS][$];       // PCR minus that time, ns from the flow's first
  real       pcr_sent_offsets [FLOWS][$];  // the same for the PCR as sent
  int        pcr_groups [FLOWS][$];        // measurement group of each timed PCR
  int        pcr_group_pid [int];
  int        pcr_open_group [int];         // by flow * 8192 + PID
  int        pcr_group_count;
  longint    pcr_first [FLOWS];
  longint    pcr_sent_first [FLOWS];
  realtime   pcr_first_at [FLOWS];
  int        sched_from [FLOWS];           // first packet of an aligned flow's schedule, -1 for none
  int        sched_frame [FLOWS];          // the frame whose PCR aligned the flow
  real       sched_delay [FLOWS];          // TARGET_DELAY when it aligned, ticks
  real       sched_packet [FLOWS];         // packet time of the line, ticks
  int        sched_pid [FLOWS];            // PCR_PID of the flow
  int        sched_late [FLOWS];           // PCRs of the PCR PID that left packet times late
  int        sched_early [FLOWS];          // or early
  int        sched_moved [FLOWS];          // PCRs of other PIDs that left whole packet times off
  real       sched_error;                  // largest PCR error against the schedule, ticks
  int        sched_checked;

  function automatic void scoreboard_clear();
    for (int f = 0; f < FLOWS; f++) begin
      expected[f].delete();
      late[f].delete();
      delivered[f] = 0;
      flushed[f] = 0;
      flow_enabled[f] = 0;
      flow_changing[f] = 0;
    end
    for (int s = 0; s < SESSIONS; s++) begin
      session_id[s] = '0;
      session_valid[s] = 0;
      session_flow[s] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      completion_ok[g] = 0;
      completions[g] = 0;
    end
    frames.delete();
    frame_by_id.delete();
    frame_delivered.delete();
    slot_margin = 3;
    next_packet_id = 1;
    next_frame_id = 1;
    eth_drop_window = 0;
    eth_maybe_window = 0;
    core_maybe_window = 0;
    packets_delivered = 0;
    pcr_restamped = 0;
    pcr_moved_least = 0;
    pcr_moved_most = 0;
    trace = $test$plusargs("trace");
    for (int f = 0; f < FLOWS; f++) begin
      timed[f] = 0;
      pcr_times[f].delete();
      pcr_offsets[f].delete();
      pcr_sent_offsets[f].delete();
      pcr_groups[f].delete();
      sched_from[f] = -1;
      sched_late[f] = 0;
      sched_early[f] = 0;
      sched_moved[f] = 0;
    end
    pcr_group_pid.delete();
    pcr_open_group.delete();
    pcr_group_count = 0;
    sched_error = 0;
    sched_checked = 0;
  endfunction

  function automatic int lookup_session(bit [31:0] id);
    if (id == 0) return -1;
    for (int s = 0; s < SESSIONS; s++) begin
      if (session_valid[s] && session_id[s] == id) return session_flow[s];
    end
    return -1;
  endfunction

  function automatic int occupancy_high(int flow);
    return expected[flow].size();
  endfunction

  function automatic int occupancy_low(int flow);
    int n = 0;
    foreach (expected[flow][i]) begin
      if (!expected[flow][i].optional && !expected[flow][i].droppable) n++;
    end
    return (n > slot_margin) ? n - slot_margin : 0;
  endfunction

  // PREDICTION
  // The outcomes that the specification allows for a frame, from the bench's own view of
  // the session table, the flow enables and the slots in use.
  function automatic bit [OUTCOMES-1:0] predict(frame_desc f, ref byte unsigned b [$]);
    bit [OUTCOMES-1:0] out;
    int sent = b.size();
    int tags = (f.vlan ? 4 : 0) + (f.second_tag ? 4 : 0);
    int ip_end = 14 + tags + 4 * f.ihl;
    int payload;
    int packets;
    int flow;
    bit maybe_off;
    bit maybe_on;
    out = '0;

    if (f.second_tag || f.ethertype != 16'h0800 || sent < 14 + tags) begin
      out[OUT_FORMAT] = 1;
      return out;
    end
    if (f.ip_version != 4 || f.ihl < 5 || f.protocol != 8'd115 || f.more_fragments
        || f.fragment_offset != 0 || sent < 14 + tags + 20) begin
      out[OUT_FORMAT] = 1;
      return out;
    end

    // A frame that ends inside a field fails the rule that reads the field.
    flow = lookup_session(f.session);
    f.flow = flow;
    if (flow < 0 || sent < ip_end + 4) begin
      out[OUT_SESSION] = 1;
      return out;
    end
    if (sent < ip_end + 8) begin
      out[OUT_FORMAT] = 1;
      return out;
    end
    payload = f.total_length() - 4 * f.ihl - 8;
    if (payload < TS_BYTES || payload > 7 * TS_BYTES || payload % TS_BYTES != 0
        || sent < ip_end + 8 + payload) begin
      out[OUT_LENGTH] = 1;
      return out;
    end
    packets = payload / TS_BYTES;
    for (int i = 0; i < packets; i++) begin
      if (b[ip_end + 8 + TS_BYTES * i] != 8'h47) begin
        out[OUT_SYNC] = 1;
        return out;
      end
    end

    maybe_off = flow_changing[flow] || !flow_enabled[flow];
    maybe_on = flow_changing[flow] || flow_enabled[flow];
    if (maybe_off) out[OUT_FLOW] = 1;
    if (maybe_on) begin
      if (occupancy_low(flow) + packets > SLOTS) begin
        out[OUT_SLOTS] = 1;
      end else begin
        if (occupancy_high(flow) + packets > SLOTS) out[OUT_SLOTS] = 1;
        if (f.tuser) out[OUT_BAD] = 1;
        else out[OUT_TAKEN] = 1;
      end
    end
    return out;
  endfunction

  // Enters a frame as its first beat goes out.
  function automatic void register_frame(frame_desc f, ref byte unsigned b [$]);
    bit [OUTCOMES-1:0] out;
    f.flow = -1;
    out = predict(f, b);
    if (eth_drop_window) out = (1 << OUT_FIFO);
    if (eth_maybe_window) out[OUT_FIFO] = 1;
    if (core_maybe_window) out = out | (1 << OUT_NONE) | (1 << OUT_FIFO);
    f.allowed = out;
    f.sent_at = $realtime;
    if (trace) begin
      $display("%0.3f ns: frame %0d session %08h flow %0d, %0d packets from %0d, %0d bytes, outcome %b",
               $realtime, f.id, f.session, f.flow, f.packets.size(), (f.packets.size() > 0) ? f.packets[0].id : 0,
               b.size(), out);
    end
    frames.push_back(f);
    frame_by_id[f.id] = f;
    frame_delivered[f.id] = 0;
    if (out[OUT_TAKEN]) begin
      foreach (f.packets[i]) begin
        f.packets[i].frame = f.id;
        f.packets[i].flow = f.flow;
        f.packets[i].optional = (out != (1 << OUT_TAKEN));
        f.packets[i].droppable = flow_changing[f.flow] && !flow_enabled[f.flow];
        expected[f.flow].push_back(f.packets[i]);
      end
    end
  endfunction

  // A frame that can no longer be taken: its packets leave the queues.
  function automatic void frame_refused(frame_desc f, bit [OUTCOMES-1:0] allowed);
    f.allowed = allowed;
    if (f.flow < 0) return;
    for (int i = expected[f.flow].size() - 1; i >= 0; i--) begin
      if (expected[f.flow][i].frame == f.id) expected[f.flow].delete(i);
    end
  endfunction

  // A frame whose outcome is no longer known: it may still be taken, whole.
  function automatic void frame_in_doubt(frame_desc f, bit [OUTCOMES-1:0] also);
    f.allowed = f.allowed | also;
    if (f.flow < 0) return;
    foreach (expected[f.flow][i]) begin
      if (expected[f.flow][i].frame == f.id) expected[f.flow][i].optional = 1;
    end
  endfunction

  // Every packet owed to the flow may now be dropped.
  function automatic void flow_droppable(int flow);
    foreach (expected[flow][i]) expected[flow][i].droppable = 1;
  endfunction

  // The flow's queue was flushed: what is owed is dropped, although the packet already on
  // its way out may still arrive.
  function automatic void flow_flushed(int flow);
    foreach (expected[flow][i]) begin
      late[flow].push_back(expected[flow][i]);
      flushed[flow]++;
    end
    expected[flow].delete();
  endfunction

  // OUTPUT CHECK
  function automatic byte unsigned got_byte(const ref logic [31:0] words [TS_WORDS], input int b);
    return words[b / 4][8 * (b % 4) +: 8];
  endfunction

  function automatic int received_id(const ref logic [31:0] words [TS_WORDS]);
    return {got_byte(words, 184), got_byte(words, 185), got_byte(words, 186), got_byte(words, 187)};
  endfunction

  // 0 when the packet matches, 1 when it matches up to a word from which on it is zero
  // (a packet completed after a reset), -1 otherwise.
  function automatic int compare(ts_packet e, const ref logic [31:0] words [TS_WORDS], input bit allow_tail,
                                 output int first_bad);
    first_bad = -1;
    for (int b = 0; b < TS_BYTES; b++) begin
      if (!e.masked(b) && got_byte(words, b) != e.data[b]) begin
        first_bad = b;
        break;
      end
      if (b == 1 && got_byte(words, 1)[6:0] != e.data[1][6:0]) begin
        first_bad = b;
        break;
      end
    end
    if (first_bad < 0) return 0;
    if (!allow_tail || first_bad < 4) return -1;
    for (int w = first_bad / 4; w < TS_WORDS; w++) begin
      if (words[w] != 32'h0) return -1;
    end
    return 1;
  endfunction

  // Restamp correction limits, from corr = round((late + K * 1024 + (wait + FIXED) * 135) / 1024)
  // with late in Q.10 ticks below 2^26, K from -2^16 to 2^16 - 1, wait from 1 to 255 and FIXED 7.
  // K is a whole number of ticks, so it passes the rounding unchanged.
  localparam longint PCR_LATE_MAX = (64'd1 << 26) - 1;
  localparam longint PCR_K_MIN = -(64'd1 << 16);
  localparam longint PCR_K_MAX = (64'd1 << 16) - 1;
  localparam longint PCR_WAIT_MIN = 1;
  localparam longint PCR_WAIT_MAX = 255;
  localparam longint PCR_FIXED = 7;
  localparam longint PCR_CORR_MIN = PCR_K_MIN + (((PCR_WAIT_MIN + PCR_FIXED) * 135 + 512) >>> 10);
  localparam longint PCR_CORR_MAX = PCR_K_MAX + ((PCR_LATE_MAX + (PCR_WAIT_MAX + PCR_FIXED) * 135 + 512) >>> 10);

  function automatic void check_fields(ts_packet e, const ref logic [31:0] words [TS_WORDS], input realtime word2_at);
    logic [41:0] pcr;
    longint delta;
    if (got_byte(words, 1)[7]) fail($sformatf("flow %0d packet %0d leaves with transport_error_indicator set", e.flow, e.id));
    if (!e.has_pcr()) return;
    pcr = {got_byte(words, 6), got_byte(words, 7), got_byte(words, 8), got_byte(words, 9),
           got_byte(words, 10)[7], got_byte(words, 10)[0], got_byte(words, 11)};
    if (got_byte(words, 10)[6:1] != e.data[10][6:1]) begin
      fail($sformatf("flow %0d packet %0d: PCR reserved bits changed to %02h", e.flow, e.id, got_byte(words, 10)));
    end
    if (pcr[8:0] >= 300) begin
      fail($sformatf("flow %0d packet %0d: restamped PCR extension %0d is not below 300", e.flow, e.id, pcr[8:0]));
    end
    delta = (pcr_ticks(pcr) - pcr_ticks(e.pcr()) + PCR_MODULUS) % PCR_MODULUS;
    if (delta > PCR_MODULUS / 2) delta -= PCR_MODULUS;
    if (delta < PCR_CORR_MIN || delta > PCR_CORR_MAX) begin
      fail($sformatf("flow %0d packet %0d: PCR moved by %0d ticks (%0h to %0h)", e.flow, e.id, delta, e.pcr(), pcr));
    end
    if (pcr_restamped == 0 || delta < pcr_moved_least) pcr_moved_least = delta;
    if (pcr_restamped == 0 || delta > pcr_moved_most) pcr_moved_most = delta;
    pcr_restamped++;
    if (timed[e.flow]) time_pcr(e, pcr, word2_at);
    if (sched_from[e.flow] >= 0 && e.id >= sched_from[e.flow]) check_schedule(e, delta, word2_at);
  endfunction

  // PCR timing: the restamped PCR against the time at which word 2 of its packet is on the port.
  // PCRs are grouped by PID, and discontinuity_indicator starts a new group.
  function automatic void time_pcr(ts_packet e, logic [41:0] pcr, realtime at);
    int flow = e.flow;
    int key = flow * 8192 + e.pid();
    longint delta;
    if (e.discontinuity() || !pcr_open_group.exists(key)) begin
      pcr_open_group[key] = pcr_group_count;
      pcr_group_pid[pcr_group_count] = e.pid();
      pcr_group_count++;
    end
    pcr_groups[flow].push_back(pcr_open_group[key]);
    if (pcr_times[flow].size() == 0) begin
      pcr_first[flow] = pcr_ticks(pcr);
      pcr_sent_first[flow] = pcr_ticks(e.pcr());
      pcr_first_at[flow] = at;
    end
    delta = (pcr_ticks(pcr) - pcr_first[flow] + PCR_MODULUS) % PCR_MODULUS;
    if (delta > PCR_MODULUS / 2) delta -= PCR_MODULUS;
    pcr_times[flow].push_back(at - pcr_first_at[flow]);
    pcr_offsets[flow].push_back(real'(delta) * 1000.0 / 27.0 - (at - pcr_first_at[flow]));
    delta = (pcr_ticks(e.pcr()) - pcr_sent_first[flow] + PCR_MODULUS) % PCR_MODULUS;
    if (delta > PCR_MODULUS / 2) delta -= PCR_MODULUS;
    pcr_sent_offsets[flow].push_back(real'(delta) * 1000.0 / 27.0 - (at - pcr_first_at[flow]));
  endfunction

  // An aligned flow's packets fall due TARGET_DELAY after their effective arrival, and each
  // restamped PCR reads the recovered clock as word 2 leaves. The correction is therefore the
  // time from the packet's emission to word 2, less the target delay and less the lead of the
  // aligning frame's arrival stamp over its emission. The schedule outlives restarts, and
  // packets between anchors follow it on the carries.
  // A PCR on the PCR PID is restamped for its packet's place on this line like a PCR on any
  // other PID. The run lowers TARGET_DELAY with no anchor written between the write and the
  // splice, and the splice's probe aligns on the running schedule and takes the step into ref.
  // Every PID therefore keeps the target delay of the alignment, and the step shows only in
  // ENVELOPE.
  // A frame lost upstream whose size the writer assumed wrongly leaves the packets after it
  // whole packet times off their places until an anchor is taken. Their PCRs must still read
  // the clock as word 2 leaves, so the correction adds back what the lateness on the carries
  // misses. The check is the same, and such PCRs of the PCR PID are counted by direction.
  localparam real ARRIVAL_NS = 2.0;        // first beat on the port to its arrival stamp
  localparam real SCHEDULE_TICKS = 3.0;    // rounding of ref and of the correction, FIXED, a lost rc tick

  function automatic void check_schedule(ts_packet e, longint correction, realtime word2_at);
    frame_desc aligning = frame_by_id[sched_frame[e.flow]];
    real lead = aligning.sent_at - aligning.packets[0].emitted + ARRIVAL_NS;
    real expected = (word2_at - e.emitted - lead) * 0.027 - sched_delay[e.flow];
    int  displaced = $rtoi(expected / sched_packet[e.flow] + ((expected < 0) ? -0.5 : 0.5));
    real error;
    error = real'(correction) - expected;
    sched_checked++;
    if (e.pid() == sched_pid[e.flow] && displaced > 0) sched_late[e.flow]++;
    if (e.pid() == sched_pid[e.flow] && displaced < 0) sched_early[e.flow]++;
    if (e.pid() != sched_pid[e.flow] && displaced != 0) sched_moved[e.flow]++;
    if (error < 0) error = -error;
    if (e.unplaced) return;
    if (error > sched_error) sched_error = error;
    if (error > SCHEDULE_TICKS) begin
      fail($sformatf("flow %0d packet %0d: PCR corrected by %0d ticks, %0.1f expected from its schedule", e.flow,
                     e.id, correction, expected));
    end
  endfunction

  // PCR_AC and PCR_FO of a flow's timed PCRs on one PID, as Clock recovery measures them: each
  // PCR against the least-squares line through the PCRs of its group within half a second of it.
  // Times are taken from the PCR judged, which keeps the sums exact over long groups.
  localparam real PCR_WINDOW_NS = 0.5e9;

  function automatic void pcr_measure(int flow, int pid, output int count, output real accuracy,
                                      output real slope_ppm);
    count = 0;
    accuracy = 0;
    slope_ppm = 0;
    foreach (pcr_groups[flow][i]) begin
      real n, st, sx, stt, stx, slope, offset, distance, drift;
      int group = pcr_groups[flow][i];
      if (pcr_group_pid[group] != pid) continue;
      count++;
      n = 0; st = 0; sx = 0; stt = 0; stx = 0;
      foreach (pcr_groups[flow][j]) begin
        real dt = pcr_times[flow][j] - pcr_times[flow][i];
        real dx = pcr_offsets[flow][j] - pcr_offsets[flow][i];
        if (pcr_groups[flow][j] != group || dt > PCR_WINDOW_NS || dt < -PCR_WINDOW_NS) continue;
        n += 1;
        st += dt;
        sx += dx;
        stt += dt * dt;
        stx += dt * dx;
      end
      if (n < 2) continue;
      slope = (n * stx - st * sx) / (n * stt - st * st);
      offset = (sx - slope * st) / n;
      distance = (offset < 0) ? -offset : offset;
      drift = (slope < 0) ? -slope * 1.0e6 : slope * 1.0e6;
      if (distance > accuracy) accuracy = distance;
      if (drift > slope_ppm) slope_ppm = drift;
    end
  endfunction

  // Groups of a flow's timed PCRs on one PID.
  function automatic int pcr_group_total(int flow, int pid);
    int seen [int];
    foreach (pcr_groups[flow][i]) if (pcr_group_pid[pcr_groups[flow][i]] == pid) seen[pcr_groups[flow][i]] = 1;
    return seen.num();
  endfunction

  // Largest distance of a flow's timed PCRs, every PID together, from the least-squares line
  // through all of them, in ns. The run's sources keep every PID on the stream's time. With
  // sent set, the PCRs as sent are taken instead: their line holds the packets' departures.
  function automatic real pcr_accuracy(int flow, output real slope_ppm, input bit sent = 0);
    real n, st, sx, stt, stx, slope, offset, worst;
    real x [$];
    x = sent ? pcr_sent_offsets[flow] : pcr_offsets[flow];
    n = pcr_times[flow].size();
    slope_ppm = 0;
    if (n < 2) return 0;
    st = 0; sx = 0; stt = 0; stx = 0;
    foreach (pcr_times[flow][i]) begin
      st += pcr_times[flow][i];
      sx += x[i];
      stt += pcr_times[flow][i] * pcr_times[flow][i];
      stx += pcr_times[flow][i] * x[i];
    end
    slope = (n * stx - st * sx) / (n * stt - st * st);
    offset = (sx - slope * st) / n;
    worst = 0;
    foreach (pcr_times[flow][i]) begin
      real distance = x[i] - (offset + slope * pcr_times[flow][i]);
      if (distance < 0) distance = -distance;
      if (distance > worst) worst = distance;
    end
    slope_ppm = slope * 1.0e6;
    return worst;
  endfunction

  function automatic void accept(ts_packet e, const ref logic [31:0] words [TS_WORDS], input int result, input int group,
                              input realtime word2_at);
    frame_desc f;
    delivered[e.flow]++;
    packets_delivered++;
    if (result == 1) begin
      completions[group]++;
    end else begin
      check_fields(e, words, word2_at);
    end
    if (e.frame < 0) return;
    frame_delivered[e.frame]++;

    // Part of a frame arrived, so the frame was taken and the rest is owed.
    if (e.optional && frame_by_id.exists(e.frame)) begin
      f = frame_by_id[e.frame];
      f.allowed = f.allowed & ~(bit'(1) << OUT_SLOTS) & ~(bit'(1) << OUT_FLOW) & ~(bit'(1) << OUT_BAD)
                            & ~(bit'(1) << OUT_FIFO);
      foreach (expected[e.flow][i]) begin
        if (expected[e.flow][i].frame == e.frame) expected[e.flow][i].optional = 0;
      end
    end
  endfunction

  function automatic void skip_frame(int flow, int frame);
    if (frame_delivered.exists(frame) && frame_delivered[frame] > 0) begin
      fail($sformatf("flow %0d: frame %0d left only in part", flow, frame));
    end
    while (expected[flow].size() > 0 && expected[flow][0].frame == frame) void'(expected[flow].pop_front());
    if (frame_by_id.exists(frame)) frame_by_id[frame].allowed[OUT_TAKEN] = 0;
  endfunction

  function automatic void deliver(int flow, const ref logic [31:0] words [TS_WORDS], input int group,
                               input realtime word2_at);
    ts_packet head;
    int result;
    int first_bad;
    int id = received_id(words);
    if (trace) $display("%0.3f ns: mod%0d flow %0d packet %0d", $realtime, group, flow, id);

    // Flushed packets may still arrive, in order, ahead of anything newer.
    for (int i = 0; i < late[flow].size(); i++) begin
      result = compare(late[flow][i], words, completion_ok[group], first_bad);
      if (result >= 0) begin
        head = late[flow][i];
        for (int j = 0; j <= i; j++) void'(late[flow].pop_front());
        flushed[flow]--;
        accept(head, words, result, group, word2_at);
        return;
      end
    end
    late[flow].delete();

    while (expected[flow].size() > 0) begin
      head = expected[flow][0];
      result = compare(head, words, completion_ok[group], first_bad);
      if (result >= 0) begin
        void'(expected[flow].pop_front());
        accept(head, words, result, group, word2_at);
        return;
      end
      if (head.droppable) begin
        void'(expected[flow].pop_front());
        flushed[flow]++;
      end else if (head.optional) begin
        skip_frame(flow, head.frame);
      end else begin
        fail($sformatf("flow %0d: packet %0d (word 0 %08h) arrived where packet %0d was due, first wrong byte %0d",
                       flow, id, words[0], head.id, first_bad));
        void'(expected[flow].pop_front());
        return;
      end
    end
    fail($sformatf("flow %0d: packet %0d (word 0 %08h) arrived with none due", flow, id, words[0]));
  endfunction

  // ACCOUNTING
  // Packets still owed, optional frames aside, once traffic has drained.
  function automatic void check_drained(string when);
    int owed;
    for (int f = 0; f < FLOWS; f++) begin
      owed = 0;
      while (expected[f].size() > 0 && (expected[f][0].optional || expected[f][0].droppable)) begin
        if (expected[f][0].droppable) begin
          void'(expected[f].pop_front());
          flushed[f]++;
        end else begin
          skip_frame(f, expected[f][0].frame);
        end
      end
      foreach (expected[f][i]) if (!expected[f][i].optional && !expected[f][i].droppable) owed++;
      if (owed > 0) fail($sformatf("%s: flow %0d still owes %0d packets (next %0d)", when, f, owed, expected[f][0].id));
    end
  endfunction

  function automatic void check_counters(int values [COUNTERS], string when);
    int low;
    int high;
    int must;
    int sum;
    must = 0;
    sum = 0;
    foreach (frames[i]) if (!frames[i].allowed[OUT_NONE]) must++;
    for (int c = 0; c < COUNTERS; c++) begin
      low = 0;
      high = 0;
      foreach (frames[i]) begin
        if (frames[i].allowed == (1 << c)) low++;
        if (frames[i].allowed[c]) high++;
      end
      sum += values[c];
      if (values[c] < low || values[c] > high) begin
        if (low == high) fail($sformatf("%s: %s is %0d, expected %0d", when, OUTCOME_NAME[c], values[c], low));
        else fail($sformatf("%s: %s is %0d, expected %0d to %0d", when, OUTCOME_NAME[c], values[c], low, high));
      end
    end
    if (sum < must || sum > frames.size()) begin
      fail($sformatf("%s: the counters add up to %0d for %0d frames sent, %0d of them counted for certain",
                     when, sum, frames.size(), must));
    end
  endfunction

  function automatic void summary();
    int flushed_total = 0;
    int completed_total = 0;
    foreach (flushed[f]) flushed_total += flushed[f];
    foreach (completions[g]) completed_total += completions[g];
    $display("summary: %0d frames sent since the last core reset (%0d taken, %0d dropped, %0d in doubt), %0d packets delivered, %0d flushed or lost to resets, %0d completed with zeros, %0d PCRs restamped by %0d to %0d ticks",
             frames.size(), count_allowed(1 << OUT_TAKEN), count_dropped(), frames.size() - count_allowed(1 << OUT_TAKEN) - count_dropped(),
             packets_delivered, flushed_total, completed_total, pcr_restamped, pcr_moved_least, pcr_moved_most);
  endfunction

  function automatic int count_allowed(bit [OUTCOMES-1:0] mask);
    int n = 0;
    foreach (frames[i]) if (frames[i].allowed == mask) n++;
    return n;
  endfunction

  function automatic int count_dropped();
    int n = 0;
    foreach (frames[i]) if (!frames[i].allowed[OUT_TAKEN] && $countones(frames[i].allowed) == 1) n++;
    return n;
  endfunction

