  // REGISTER CHECKS

  task automatic expect_reg(int addr, logic [31:0] want, string name);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== want) fail($sformatf("%s (0x%03h) reads %08h, expected %08h", name, addr, value, want));
  endtask

  // Reset values that the register table gives.
  task automatic check_reset_values();
    for (int f = 0; f < N; f++) begin
      expect_reg(flow_reg(f, FLOW_CTRL), 32'h0, $sformatf("flow %0d FLOW_CTRL", f));
      expect_reg(flow_reg(f, FLOW_STATUS), 32'h0, $sformatf("flow %0d FLOW_STATUS", f));
      expect_reg(flow_reg(f, RATE_NOM), 32'h21C00000, $sformatf("flow %0d RATE_NOM", f));
      expect_reg(flow_reg(f, PKT_STEP), 32'h003EA2A1, $sformatf("flow %0d PKT_STEP", f));
      expect_reg(flow_reg(f, TARGET_DELAY), 32'd11000, $sformatf("flow %0d TARGET_DELAY", f));
      expect_reg(flow_reg(f, START_FILL), 32'd10, $sformatf("flow %0d START_FILL", f));
      expect_reg(flow_reg(f, PKT_TICKS), 32'd7936, $sformatf("flow %0d PKT_TICKS", f));
      expect_reg(flow_reg(f, LOOP_GAIN), 32'h03B28F55, $sformatf("flow %0d LOOP_GAIN", f));
      expect_reg(flow_reg(f, WINDOW), 32'd13500, $sformatf("flow %0d WINDOW", f));
      for (int c = CNT_UNDERFLOW; c <= CNT_SENT; c++) expect_reg(flow_reg(f, c), 32'h0, $sformatf("flow %0d counter %0d", f, c));
    end
    expect_reg(ECC_CORR, 32'h0, "ECC_CORR");
    expect_reg(ECC_DOUBLE, 32'h0, "ECC_DOUBLE");
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS");
  endtask

  // Writes ones and then a pattern to each read-write field and reads back only the field.
  // Once every register has been written, each is read again, so that a write that reaches a
  // second register shows.
  task automatic check_register_fields();
    int offsets[8] = '{FLOW_CTRL, PCR_PID, RATE_NOM, PKT_STEP, TARGET_DELAY, START_FILL, WINDOW, PKT_TICKS};
    logic [31:0] masks[8] = '{32'h1, 32'h1FFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFF, 32'h1F, 32'hFFFFFF, 32'hFFFFF};
    int unmapped[8] = '{N * 16, N * 16 + 5, 'h0FF, 'h103, 'h106, 'h1FF, 'h2A5, 'h3FF};
    logic [31:0] held_value[N][8];
    logic [31:0] held_gain[N];
    for (int f = 0; f < N; f++) begin
      for (int i = 1; i < 8; i++) begin
        logic [31:0] pattern;
        pattern = {$urandom} ^ (32'h5A5A5A5A << f);
        cfg_write(flow_reg(f, offsets[i]), 32'hFFFFFFFF);
        expect_reg(flow_reg(f, offsets[i]), masks[i], $sformatf("flow %0d register %0d after ones", f, offsets[i]));
        cfg_write(flow_reg(f, offsets[i]), pattern);
        expect_reg(flow_reg(f, offsets[i]), pattern & masks[i], $sformatf("flow %0d register %0d after a pattern", f, offsets[i]));
        held_value[f][i] = pattern & masks[i];
      end
      held_gain[f] = 32'hA5C3_0F96 ^ f;
      cfg_write(flow_reg(f, LOOP_GAIN), held_gain[f]);
      expect_reg(flow_reg(f, LOOP_GAIN), held_gain[f], $sformatf("flow %0d LOOP_GAIN", f));
    end

    // read-only registers ignore writes
    for (int f = 0; f < N; f++) begin
      cfg_write(flow_reg(f, FLOW_STATUS), 32'hFFFFFFFF);
      cfg_write(flow_reg(f, CNT_SENT), 32'hFFFFFFFF);
      cfg_write(flow_reg(f, CNT_UNDERFLOW), 32'hFFFFFFFF);
      expect_reg(flow_reg(f, FLOW_STATUS), 32'h0, $sformatf("flow %0d FLOW_STATUS after a write", f));
      expect_reg(flow_reg(f, CNT_SENT), 32'h0, $sformatf("flow %0d CNT_SENT after a write", f));
      expect_reg(flow_reg(f, CNT_UNDERFLOW), 32'h0, $sformatf("flow %0d CNT_UNDERFLOW after a write", f));
    end
    cfg_write(ECC_CORR, 32'hFFFFFFFF);
    cfg_write(ECC_DOUBLE, 32'hFFFFFFFF);
    expect_reg(ECC_CORR, 32'h0, "ECC_CORR after a write");
    expect_reg(ECC_DOUBLE, 32'h0, "ECC_DOUBLE after a write");

    // addresses with no register
    foreach (unmapped[i]) begin
      int addr;
      addr = unmapped[i];
      cfg_write(addr, 32'hFFFFFFFF);
      expect_reg(addr, 32'h0, $sformatf("unmapped 0x%03h", addr));
    end

    // every field still holds its last write
    for (int f = 0; f < N; f++) begin
      for (int i = 1; i < 8; i++) begin
        expect_reg(flow_reg(f, offsets[i]), held_value[f][i], $sformatf("flow %0d register %0d after the other writes", f, offsets[i]));
      end
      expect_reg(flow_reg(f, LOOP_GAIN), held_gain[f], $sformatf("flow %0d LOOP_GAIN after the other writes", f));
    end
  endtask

  // Every flow of the mask has restarted, so its restart bit is set. Writes of ones to every
  // other partition word leave the bits set; a write of 1 to IRQ_STATUS clears exactly the bit
  // written. Enabled restart bits raise cfg_irq.
  task automatic check_irq_status(int flow_mask);
    int others[7] = '{CG_STATUS, ECC_CORR, ECC_DOUBLE, 'h103, IRQ_ENABLE, 'h106, 'h107};
    logic [31:0] value;
    cfg_read(IRQ_STATUS, value);
    if (value !== 32'(flow_mask) << 8) fail($sformatf("IRQ_STATUS %08h with flows %b restarted", value, N'(flow_mask)));
    foreach (others[i]) cfg_write(others[i], 32'hFFFFFFFF);
    cfg_read(IRQ_STATUS, value);
    if (value !== 32'(flow_mask) << 8) fail($sformatf("IRQ_STATUS %08h after writes to the other partition words", value));
    expect_reg(IRQ_ENABLE, 32'h0001_0F0F, "IRQ_ENABLE after a write of ones");
    repeat (4) @(posedge core_clk);
    if (cfg_irq !== 1'b1) fail("cfg_irq low with restart bits set and enabled");
    for (int f = 0; f < N; f++) begin
      cfg_write(IRQ_STATUS, 32'(1) << (8 + f));
      cfg_read(IRQ_STATUS, value);
      if (value !== 32'(flow_mask & ~((2 << f) - 1)) << 8) fail($sformatf("IRQ_STATUS %08h after clearing bit %0d", value, 8 + f));
    end
    repeat (4) @(posedge core_clk);
    if (cfg_irq !== 1'b0) fail("cfg_irq high after every restart bit was cleared");
    cfg_write(IRQ_ENABLE, 32'h0);
  endtask

  // Gate bits of CG_STATUS: [1] core gate open, [2] modulator gate open.
  task automatic expect_gates(bit open, string when);
    logic [31:0] status;
    cfg_read(CG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("CG_STATUS %08h %s: modulator side not out of reset", status, when));
    if (status[2:1] !== {open, open}) fail($sformatf("CG_STATUS %08h %s: gates should be %s", status, when, open ? "open" : "closed"));
  endtask

  // ACCURACY BOUND
  // In a compressed run the recovered clock is straight to a few ns, so PCR_AC is the
  // restamp's own error. A PCR paced by carries alone carries the rounding of its carry to an
  // rc tick, the source's own rounding of the PCR to a whole tick and the rounding of the
  // correction: three ticks (111 ns) peak to peak, plus under 6 ns from FIXED. The runs hold
  // PCR_AC to 150 ns, inside the 500 ns of the specification, so that a lost carry or a
  // lateness counted wrong by more than a few ticks shows.
  localparam real TIGHT_NS = 150.0;

  // RESETS
  localparam real RESET_NS = 40.0;

  // Releases resets just after a core_clk edge. The partition's synchronized reset then ends
  // at the fourth edge, and the cycle that follows it is the first in which the cfg_ port takes
  // a request.
  task automatic release_at_edge(bit core, bit mod);
    @(posedge core_clk);
    #0.1;
    if (core) core_rst_n = 1;
    if (mod) mod_rst_n = 1;
  endtask

  // From the release edge, a probe in the first cycle, then waits so that the caller's next
  // access lands in the first cycle after the synchronized reset ends.
  task automatic probe_release();
    cfg_probe(FLOW_CTRL, 32'h0);
  endtask

  // RUNS

  // All four flows at their nominal rate of 25,806 packets/s (38.81 Mb/s), in frames of one to
  // four packets with up to 20 us of delay variation. Every packet carries a PCR so that the fit
  // has enough points, though only the first of a frame is filtered. Blocks of one PCR and two
  // gears of four blocks make the flows lock after the packets queued before alignment have left.
  task automatic run_workload();
    real lock_ns;
    real from_ns;
    int out_before[N];
    for (int f = 0; f < N; f++) begin
      loop_gain[f] = loop_gain_word(0, 10, 15, 2, 2, 12, 14);
      src_on[f] = 1;
      src_ppm[f] = 4.0 - 3.0 * f;
      pdv_ns[f] = 20000.0;
      frame_min[f] = 1;
      frame_max[f] = 4;
      pcr_every[f] = 1;
      program_flow(f);
      check_flow_registers(f);
      enable_flow(f, 1);
    end
    start_sources();
    wait_locked(4'hF, 2000000.0, lock_ns);
    from_ns = $realtime;
    for (int f = 0; f < N; f++) out_before[f] = out_count[f];
    #1000000;
    measure_pcr(lock_ns, lock_ns, $realtime, 4'hF);
    $display("FIGURE pcr_ac_ns %.1f", pcr_ac_ns);
    $display("FIGURE pcr_fo_ppm %.2f", pcr_fo_ppm);
    if (pcr_measured < 100) fail($sformatf("only %0d PCRs measured", pcr_measured));
    if (pcr_ac_ns > 500.0) fail($sformatf("PCR_AC %.1f ns", pcr_ac_ns));
    if (pcr_fo_ppm > 30.0) fail($sformatf("PCR_FO %.2f ppm", pcr_fo_ppm));
    for (int f = 0; f < N; f++) begin
      logic [31:0] rate;
      cfg_read(flow_reg(f, RATE), rate);
      $display("flow %0d: %.2f Mb/s out, RATE %.2f ppm from nominal", f,
               (out_count[f] - out_before[f]) * 188.0 * 8.0 / ($realtime - from_ns) * 1000.0,
               (real'(rate) / real'(32'h21C00000) - 1.0) * 1.0e6);
    end
    check_counters(4'hF, 1, 0);
    drain_and_check(0);
    check_sent(4'hF);
  endtask

  // Every flow disabled with the clocks running, for idle power. The provision run takes it after
  // its register checks.
  task automatic run_idle();
    repeat (8) @(posedge core_clk);
    for (int f = 0; f < N; f++) program_flow(f);
    #1000;
    expect_gates(0, "with every flow off");
    #100000;
    if (monitor.beats != 0) fail("output beats with every flow off");
    expect_gates(0, "after 100 us with every flow off");
  endtask

  // A group provisioned from power-up with every flow off, with an access in the first cycle
  // after each reset, and left idle for 100 us; then one flow, all flows, and again after a core
  // reset.
  task automatic run_provision();
    logic [31:0] value;
    real lock_ns;
    int delay_packets;

    probe_release();
    cfg_read(FLOW_CTRL, value);
    if (value !== 32'h0) fail($sformatf("first access after power-up read FLOW_CTRL %08h", value));
    check_reset_values();
    check_register_fields();
    run_idle();

    // One flow, then all. Flow 2 has a source 7 ppm fast, RATE_NOM to match and its loop at
    // the largest shifts (KP and KI 31), where err >>> 31 is 0 or -1. The first restart loads
    // rate and integrator from RATE_NOM, and each loop update adds 0 or -1 to the integrator
    // and again to the rate, so RATE stays below RATE_NOM by less than the PCRs sent.
    fast_flow(2, 2.0);
    src_ppm[2] = 7.0;
    rate_nom[2] = 32'(longint'(real'(32'h21C00000) * (1.0 + 7.0e-6) + 0.5));
    loop_gain[2] = loop_gain_word(0, 31, 31, 0, 2, 12, 14);
    start_flow(2);
    wait_packets(2, 10, 200000.0);
    expect_gates(1, "with flow 2 on");
    cfg_read(flow_reg(2, RATE), value);
    if (value > rate_nom[2] || rate_nom[2] - value >= 32'(loop_pcrs[2])) begin
      fail($sformatf("flow 2 RATE %08h after %0d PCRs with RATE_NOM %08h and no loop gain", value, loop_pcrs[2], rate_nom[2]));
    end

    // Flow 3 has one-packet frames, so none of its PCR events is skipped, and blocks of 128
    // PCRs with no gears: the end of its first block aligns it at its 129th PCR, which is its
    // first anchor. At gear 0 the flow locks when that packet is taken, TARGET_DELAY (10.5
    // packet times) after it came, so 10 more PCRs have come by then and a few more while the
    // lock is polled. Its first frames are held back 10 us, so the restart takes a late PCR, the
    // block minimum lies near -10 us and the alignment moves it into ref, leaving ENVELOPE
    // within half a tick.
    fast_flow(3, 1.0);
    frame_min[3] = 1;
    frame_max[3] = 1;
    loop_gain[3] = loop_gain_word(7, 10, 15, 0, 2, 12, 14);
    hold_until_ns[3] = $realtime + net_delay_ns + 10000.0;
    start_flow(3);
    start_flows(4'b0011, 2.0);
    for (int f = 0; f < N; f++) wait_packets(f, 10, 200000.0);
    wait_locked(4'b1000, 300000.0, lock_ns);
    delay_packets = int'($floor(real'(target_delay[3]) / src_period[3]));
    if (pcrs_at_lock[3] < lock_pcrs(3) + delay_packets - 1) begin
      fail($sformatf("flow 3 locked after %0d PCRs, before its first anchor was due", pcrs_at_lock[3]));
    end
    if (pcrs_at_lock[3] > lock_pcrs(3) + delay_packets + 6) fail($sformatf("flow 3 locked only after %0d PCRs", pcrs_at_lock[3]));
    cfg_read(flow_reg(3, ENVELOPE), value);
    if ($signed(value) < -512 || $signed(value) > 511) fail($sformatf("flow 3 ENVELOPE %08h after its alignment", value));
    check_irq_status(4'hF);
    drain_and_check(0);
    #2000;
    expect_gates(0, "after every flow was disabled");

    // core reset with every flow off, then the first cycle after it
    core_rst_n = 0;
    #(RESET_NS);
    release_at_edge(1, 0);
    probe_release();
    cfg_read(FLOW_CTRL, value);
    if (value !== 32'h0) fail($sformatf("first access after the core reset read FLOW_CTRL %08h", value));
    check_reset_values();
    clear_scoreboard();
    start_flows(4'b0001, 2.0);
    wait_packets(0, 10, 200000.0);
    drain_and_check(0);
  endtask

  // WAITS

  // Waits until FLOW_STATUS.locked is set for every flow in the mask, and notes the PCRs of
  // each flow's PCR PID sent by then.
  int pcrs_at_lock[N];

  task automatic wait_locked(int flow_mask, real limit_ns, output real lock_ns);
    logic [31:0] status;
    real until_ns;
    int pending;
    until_ns = $realtime + limit_ns;
    pending = flow_mask;
    for (int f = 0; f < N; f++) pcrs_at_lock[f] = -1;
    while (pending != 0 && $realtime < until_ns) begin
      for (int f = 0; f < N; f++) begin
        if (!pending[f]) continue;
        cfg_read(flow_reg(f, FLOW_STATUS), status);
        if (status[1] === 1'b1) begin
          pending[f] = 0;
          pcrs_at_lock[f] = loop_pcrs[f];
          if (loop_pcrs[f] < lock_pcrs(f)) begin
            fail($sformatf("flow %0d locked after %0d PCRs of its PCR PID, LOOP_GAIN %08h needs %0d", f, loop_pcrs[f],
                           loop_gain[f], lock_pcrs(f)));
          end
        end
      end
      #2000;
    end
    lock_ns = $realtime;
    if (pending != 0) fail($sformatf("flows %b not locked within %.0f us", 4'(pending), limit_ns / 1000.0));
    else $display("locked at %.1f us", lock_ns / 1000.0);
  endtask

  // Status counters of a run without loss: no underflow, no rejected PCR, and the expected
  // number of filter restarts.
  task automatic check_counters(int flow_mask, int restarts, int rejects);
    logic [31:0] value;
    for (int f = 0; f < N; f++) begin
      if (!flow_mask[f]) continue;
      expect_reg(flow_reg(f, CNT_UNDERFLOW), 32'h0, $sformatf("flow %0d CNT_UNDERFLOW", f));
      expect_reg(flow_reg(f, CNT_REJECT), 32'(rejects), $sformatf("flow %0d CNT_REJECT", f));
      expect_reg(flow_reg(f, CNT_RESTART), 32'(restarts), $sformatf("flow %0d CNT_RESTART", f));
      cfg_read(flow_reg(f, FLOW_STATUS), value);
      if (value[2:0] !== 3'b111) fail($sformatf("flow %0d FLOW_STATUS %08h: not active, locked and running", f, value));
    end
  endtask

  // CNT_SENT against the packets seen, once the flows are idle.
  task automatic check_sent(int flow_mask);
    for (int f = 0; f < N; f++) begin
      if (!flow_mask[f]) continue;
      expect_reg(flow_reg(f, CNT_SENT), 32'(out_count[f]), $sformatf("flow %0d CNT_SENT", f));
    end
  endtask

  // Waits for beat k of a packet of the flow to be on m_ (driven, not yet taken).
  task automatic wait_beat(int flow, int beat, real limit_ns, output bit found);
    real until_ns;
    until_ns = $realtime + limit_ns;
    found = 0;
    while ($realtime < until_ns) begin
      @(negedge mod_clk);
      if (m_tvalid === 1'b1 && int'(m_tdest) == flow && (monitor.open ? monitor.beat : 0) == beat) begin
        found = 1;
        break;
      end
    end
    if (!found) fail($sformatf("no beat %0d of flow %0d within %.0f ns", beat, flow, limit_ns));
  endtask

  task automatic wait_packets(int flow, int count, real limit_ns);
    int target;
    real until_ns;
    target = out_count[flow] + count;
    until_ns = $realtime + limit_ns;
    while (out_count[flow] < target && $realtime < until_ns) #500;
    if (out_count[flow] < target) fail($sformatf("flow %0d: fewer than %0d packets within %.0f ns", flow, count, limit_ns));
  endtask

  // Starts one flow with its settings as they stand.
  task automatic start_flow(int flow);
    src_on[flow] = 1;
    program_flow(flow);
    enable_flow(flow, 1);
    start_sources();
  endtask

  task automatic start_flows(int flow_mask, real period_us);
    for (int f = 0; f < N; f++) begin
      if (!flow_mask[f]) continue;
      fast_flow(f, period_us);
      src_on[f] = 1;
      program_flow(f);
      enable_flow(f, 1);
    end
    start_sources();
  endtask

  // Disables the last flow of the group in each beat of a packet, with credits pending and,
  // in every second case, a frame open in the writer.
  task automatic run_disable();
    int flow;
    bit found, idle;
    real lock_ns;
    logic [31:0] rejects, restarts, status;
    flow = N - 1;
    start_flows(1 << flow, 1.0);
    for (int beat = 0; beat < WORDS; beat++) begin
      int out_before, truncated_before;
      wait_beat(flow, beat, 100000.0, found);
      if (!found) break;
      out_before = out_count[flow];
      truncated_before = monitor.truncated;
      if (beat % 2 == 1) begin
        tb_frame frame;
        frame = next_frame(flow);
        src_index[flow] += frame.packets.size();
        frame.arrival = 32'(node_ticks($realtime));
        void'(top.submit(frame));
      end
      if (top.held[flow] == 0) fail($sformatf("beat %0d: no credit pending at the disable", beat));
      drop_allowed[flow] = 1;
      enable_flow(flow, 0);
      wait_flow_idle(flow, 100000.0, idle);
      if (!idle) fail($sformatf("beat %0d: flow not idle 100 us after its disable", beat));
      repeat (100) @(posedge core_clk);
      if (out_count[flow] != out_before + 1) fail($sformatf("beat %0d: %0d packets completed after the disable, expected 1",
                                                            beat, out_count[flow] - out_before));
      if (monitor.truncated != truncated_before) fail($sformatf("beat %0d: packet cut short", beat));
      if (top.held[flow] != 0) fail($sformatf("beat %0d: %0d slots not credited", beat, top.held[flow]));
      if (top.open_frames[flow] != 0) fail($sformatf("beat %0d: writer frame still open", beat));
      expect_gates(0, $sformatf("after the disable at beat %0d", beat));
      dropped_count[flow] += expected[flow].size();
      expected[flow].delete();
      drop_allowed[flow] = 0;
      enable_flow(flow, 1);
    end
    wait_packets(flow, 20, 100000.0);

    // REJECT AT A DISABLE
    // An outlier PCR of the locked flow is rejected only at its write-back, 33 cycles after it
    // enters the sequencer. The flow is disabled in the cycles after its descriptor, so the
    // event writes nothing: CNT_REJECT keeps its count, and the flow starts afresh once enabled.
    wait_locked(1 << flow, 200000.0, lock_ns);
    cfg_read(flow_reg(flow, CNT_REJECT), rejects);
    cfg_read(flow_reg(flow, CNT_RESTART), restarts);
    outlier_offset[flow] = 64'd135000;
    while (outlier_offset[flow] != 0) #100;
    do @(negedge core_clk);
    while (!(desc_valid === 1'b1 && desc_flow == FLOW_BITS'(flow) && desc_pcr_valid === 1'b1 && desc_pid == pcr_pid[flow]));
    drop_allowed[flow] = 1;
    enable_flow(flow, 0);
    wait_flow_idle(flow, 100000.0, idle);
    if (!idle) fail("flow not idle 100 us after its disable with a rejected PCR in flight");
    repeat (100) @(posedge core_clk);
    expect_reg(flow_reg(flow, CNT_REJECT), rejects, "CNT_REJECT after a disable with a rejected PCR in flight");
    dropped_count[flow] += expected[flow].size();
    expected[flow].delete();
    drop_allowed[flow] = 0;
    enable_flow(flow, 1);
    cfg_read(flow_reg(flow, FLOW_STATUS), status);
    if (status[1] !== 1'b0) fail($sformatf("FLOW_STATUS %08h: locked as the flow is enabled again", status));
    wait_packets(flow, 20, 100000.0);
    expect_reg(flow_reg(flow, CNT_REJECT), rejects, "CNT_REJECT once the flow runs again");
    expect_reg(flow_reg(flow, CNT_RESTART), restarts + 1, "CNT_RESTART once the flow runs again");
    drain_and_check(0);
  endtask

  // Each reset alone in mid-traffic at its minimum length, both together, an access in the
  // first cycle after each, and pulses stepped through the cycles of a packet's crossing.
  task automatic restart_after_core_reset(int flow_mask, real period_us);
    logic [31:0] value;
    probe_release();
    cfg_read(FLOW_CTRL, value);
    if (value !== 32'h0) fail($sformatf("first access after the core reset read FLOW_CTRL %08h", value));
    expect_reg(flow_reg(1, START_FILL), 32'd10, "START_FILL after the core reset");
    for (int f = 0; f < N; f++) begin
      if (top.held[f] != 0) fail($sformatf("flow %0d: the writer holds slots after the core reset", f));
      if (!flow_mask[f]) continue;
      program_flow(f);
      enable_flow(f, 1);
    end
  endtask

  task automatic pulse_mod_reset_and_access();
    logic [31:0] value;
    mod_rst_n = 0;
    monitor.mod_drop_until_ns = 1.0e12;
    #(RESET_NS);
    release_at_edge(0, 1);
    monitor.mod_drop_until_ns = $realtime + 3000.0;
    cfg_read(CG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("CG_STATUS %08h in the first cycle after a mod reset", value));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit found;
    int count_before;
    start_flows(4'hF, 2.0);
    wait_packets(0, 20, 200000.0);

    // modulator reset alone, stepped through the beats of a packet
    for (int step = 0; step < 20; step++) begin
      int flow;
      flow = step % N;
      wait_beat(flow, step, 50000.0, found);
      #((step % 7) * 0.7);
      count_before = monitor.truncated;
      pulse_mod_reset_and_access();
      if (monitor.truncated != count_before + 1) fail($sformatf("mod reset at beat %0d: packet not cut", step));
      wait_packets(flow, 3, 50000.0);
    end

    // Modulator reset with the synchronizers bypassed: the raw reset clears the output
    // register at the first mod_clk edge. test_mode changes only while every reset is high
    // and every synchronizer has released, so it changes no reset.
    test_mode = 1;
    for (int step = 0; step < 2; step++) begin
      wait_beat(step, 12 + 20 * step, 50000.0, found);
      count_before = monitor.truncated;
      mod_rst_n = 0;
      monitor.mod_drop_until_ns = 1.0e12;
      @(posedge mod_clk);
      #0.1;
      if (m_tvalid !== 1'b0) fail($sformatf("test mode: m_tvalid %b after the first mod_clk edge of a reset", m_tvalid));
      #(RESET_NS);
      mod_rst_n = 1;
      monitor.mod_drop_until_ns = $realtime + 3000.0;
      repeat (8) @(posedge mod_clk);
      if (monitor.truncated != count_before + 1) fail($sformatf("test mode: mod reset at beat %0d did not cut the packet", 12 + 20 * step));
      wait_packets(step, 3, 50000.0);
    end
    test_mode = 0;

    // modulator reset while a flow's enable crosses to mod_clk
    for (int step = 0; step < 4; step++) begin
      bit idle;
      drop_allowed[step] = 1;
      enable_flow(step, 0);
      wait_flow_idle(step, 100000.0, idle);
      if (!idle) fail($sformatf("flow %0d not idle after its disable", step));
      dropped_count[step] += expected[step].size();
      expected[step].delete();
      drop_allowed[step] = 0;
      enable_flow(step, 1);
      #(step * NODE_TICK_NS);
      pulse_mod_reset_and_access();
      wait_packets(step, 5, 100000.0);
    end

    // core reset alone, stepped through the first cycles of a packet's transfer
    for (int step = 0; step < 8; step++) begin
      wait_beat(step % N, step < 6 ? 1 : 20, 50000.0, found);
      #(step * core_period_ns);
      count_before = monitor.zero_completed;
      pulse_core_reset(RESET_NS);
      @(posedge core_clk);
      #0.1;
      restart_after_core_reset(4'hF, 2.0);
      wait_packets(step % N, 5, 100000.0);
      if (monitor.zero_completed != count_before + 1) fail($sformatf("core reset %0d: open packet not completed with zeros", step));
    end

    // both together
    for (int step = 0; step < 2; step++) begin
      wait_beat(step, 10, 50000.0, found);
      core_rst_n = 0;
      mod_rst_n = 0;
      monitor.core_cut_ns = $realtime;
      monitor.mod_drop_until_ns = 1.0e12;
      for (int f = 0; f < N; f++) begin
        monitor.stale[f] = expected[f];
        dropped_count[f] += expected[f].size();
        expected[f].delete();
      end
      #(RESET_NS);
      release_at_edge(1, 1);
      monitor.mod_drop_until_ns = $realtime + 3000.0;
      restart_after_core_reset(4'hF, 2.0);
      wait_packets(step, 5, 100000.0);
    end

    for (int f = 0; f < N; f++) wait_packets(f, 5, 100000.0);
    $display("%0d packets cut by a modulator reset, %0d completed with zero words after a core reset",
             monitor.truncated, monitor.zero_completed);
    drain_and_check(0);
  endtask

  // Single and double errors in PCR and payload words. Each case goes into the first packet
  // of a frame, which carries a PCR of the loop PID.
  typedef struct {
    int word;
    int bit_a;
    int bit_b;                          // -1 for a single error
  } ecc_case_t;

  task automatic run_ecc();
    ecc_case_t cases[$];
    int singles, doubles;
    int marked_before;
    logic [31:0] value;
    cases.push_back('{1, 20, -1});      // PCR bytes 6 and 7
    cases.push_back('{2, 5, -1});       // PCR bytes 8 to 11
    cases.push_back('{30, 17, -1});     // payload
    cases.push_back('{0, 9, -1});       // header: PID
    cases.push_back('{5, 35, -1});      // check bit
    cases.push_back('{11, 38, -1});     // overall parity bit
    cases.push_back('{47, 3, -1});      // arrival stamp word
    cases.push_back('{1, 16, 30});      // PCR, double
    cases.push_back('{2, 0, 31});       // PCR, double
    cases.push_back('{40, 2, 3});       // payload, double
    cases.push_back('{0, 3, 20});       // header, double
    cases.push_back('{46, 33, 36});     // two check bits of the last word
    cases.push_back('{23, 31, 32});     // data and check bit of the middle row

    start_flows(4'b0011, 2.0);
    wait_packets(0, 10, 200000.0);
    cfg_write(IRQ_ENABLE, 32'h10000);
    singles = 0;
    doubles = 0;
    marked_before = monitor.marked[0];
    foreach (cases[i]) begin
      flip_plan[0][cases[i].word][cases[i].bit_a] = 1'b1;
      if (cases[i].bit_b >= 0) begin
        flip_plan[0][cases[i].word][cases[i].bit_b] = 1'b1;
        doubles++;
      end else begin
        singles++;
      end
      #20000;
    end
    wait_packets(0, 10, 100000.0);
    if (monitor.marked[0] - marked_before != doubles) fail($sformatf("%0d packets marked, %0d double errors written",
                                                                   monitor.marked[0] - marked_before, doubles));
    expect_reg(ECC_CORR, 32'(singles), "ECC_CORR");
    expect_reg(ECC_DOUBLE, 32'(doubles), "ECC_DOUBLE");
    cfg_read(IRQ_STATUS, value);
    if (value[16] !== 1'b1) fail($sformatf("IRQ_STATUS %08h: uncorrectable bit not set", value));
    if (cfg_irq !== 1'b1) fail("cfg_irq low with the uncorrectable interrupt enabled");
    cfg_write(IRQ_STATUS, 32'h10000);
    cfg_read(IRQ_STATUS, value);
    if (value[16] !== 1'b0) fail($sformatf("IRQ_STATUS %08h: uncorrectable bit not cleared", value));
    repeat (4) @(posedge core_clk);
    if (cfg_irq !== 1'b0) fail("cfg_irq high after the interrupt was cleared");
    drain_and_check(0);
  endtask

  // Four losses reported on flows 1 and 2 while the packets of the earlier ones are still
  // queued, as a jump of the sequence number with no time lost gives them. The first three
  // counts take their flow's three entries and the fourth is added to the third, saturating at
  // 255, so each packet leaves its count plus one carries after the packet ahead of it, the
  // third after 256 and the fourth after one. Every source stops first, so that no frame is
  // refused while the packets are held, and PKT_STEP gives a carry every 0.5 us to keep the
  // hold short. Flows 0 and 3 drain before, and a packet of flow 1 or 2 then waits on m_ for
  // at most one packet of the other (229 ns), so each gap is checked to one carry.
  task automatic check_queued_losses();
    int lost[4] = '{3, 130, 200, 100};
    int carries[4] = '{4, 131, 256, 1};
    logic [31:0] step;
    real period_ns;
    real until_ns;
    tb_packet ahead[N];
    tb_packet held[N][4];

    step = step_for_period(13.5);
    period_ns = 4294967296.0 / real'(step) * 1000.0 / 27.0;

    // flows 0 and 3 drain first
    src_on[0] = 0;
    src_on[3] = 0;
    while (src_running[0] || src_running[3] || !top.writer_idle()) #100;
    until_ns = $realtime + 100000.0;
    while ((expected[0].size() != 0 || expected[3].size() != 0) && $realtime < until_ns) #100;
    if (expected[0].size() != 0 || expected[3].size() != 0) fail("flows 0 and 3 not drained within 100 us");
    src_on[1] = 0;
    src_on[2] = 0;
    while (src_running[1] || src_running[2] || !top.writer_idle()) #100;
    for (int f = 1; f <= 2; f++) cfg_write(flow_reg(f, PKT_STEP), step);

    // one frame of one packet for each loss
    for (int f = 1; f <= 2; f++) begin
      if (expected[f].size() == 0) begin
        fail($sformatf("flow %0d: nothing queued ahead of the losses", f));
        return;
      end
      ahead[f] = expected[f][$];
      for (int k = 0; k < 4; k++) begin
        tb_frame frame;
        frame = new();
        frame.flow = f;
        frame.arrival = 32'(node_ticks($realtime));
        frame.packets.push_back(make_packet(13'h0400 + 13'(f), 0, '0, 0, continuity[f]));
        continuity[f]++;
        top.lost_pending[f] += lost[k];
        if (!top.submit(frame)) fail($sformatf("flow %0d: frame after a loss of %0d refused", f, lost[k]));
        while (!top.writer_idle()) #10;
        held[f][k] = frame.packets[0];
      end
    end

    // gaps on m_
    until_ns = $realtime + 300000.0;
    while ((held[1][3].out_ns < 0 || held[2][3].out_ns < 0) && $realtime < until_ns) #1000;
    for (int f = 1; f <= 2; f++) begin
      tb_packet previous;
      previous = ahead[f];
      for (int k = 0; k < 4; k++) begin
        real gap_ns;
        if (held[f][k].out_ns < 0) begin
          fail($sformatf("flow %0d: packet after a loss of %0d not out", f, lost[k]));
          break;
        end
        gap_ns = held[f][k].out_ns - previous.out_ns;
        $display("flow %0d: packet after a loss of %0d out %.2f carries after the one ahead, %0d expected", f,
                 lost[k], gap_ns / period_ns, carries[k]);
        if (gap_ns < (carries[k] - 1) * period_ns || gap_ns > (carries[k] + 1) * period_ns) begin
          fail($sformatf("flow %0d: packet after a loss of %0d out %.2f carries after the one ahead, not %0d", f,
                         lost[k], gap_ns / period_ns, carries[k]));
        end
        previous = held[f][k];
      end
    end
  endtask

  // Lost packets: a sequence gap, a frame with a bad last beat, a frame refused for want of
  // slots (which the partition sees exactly as a gap), and an outage longer than the buffer,
  // each reported in desc_lost, must leave every PCR in place. Frames hold three packets, the
  // loop PID has a PCR every sixth and the other program every third from the second. Each
  // loss takes an odd number of frames from a frame that opens with a loop PCR, so the frame
  // after it opens with a packet paced by carries alone, which leaves early if the carries owed
  // to the loss are spent and late if they are never spent. Flows 0 to 2 take every loss, and
  // the outage runs each of them dry, so its carries become debt that the next descriptor's
  // count settles without an underflow. Flow 3 runs without loss beside them. Then a delay
  // spike longer than the buffer, with nothing lost, underflows flow 0. The recovery promises
  // no accuracy while a flow refills, so across the spike PCR_AC is printed, and it is checked
  // on a new fit once the flow runs again. Last, flows 1 and 2 take four losses queued together.
  task automatic run_loss();
    real lock_ns;
    real event_ns[4][3];
    real spike_ns;
    real anchored[$];
    string event_name[4] = '{"sequence gap of 3", "bad last beat", "refused frame", "outage of 54 us"};
    int event_frames[4] = '{1, 0, 1, 9};
    logic [31:0] value;
    for (int f = 0; f < N; f++) begin
      fast_flow(f, 2.0);
      frame_min[f] = 3;
      frame_max[f] = 3;
      pcr_every[f] = 6;
      program_every[f][0] = 3;
      program_phase[f][0] = 1;
      program_offset[f][0] = {$urandom, $urandom} % PCR_MOD;
      src_on[f] = 1;
      program_flow(f);
      enable_flow(f, 1);
    end
    cfg_write(IRQ_ENABLE, 32'h1);
    start_sources();
    wait_locked(4'hF, 400000.0, lock_ns);
    #20000;

    // losses reported in full
    for (int e = 0; e < 4; e++) begin
      for (int f = 0; f < 3; f++) begin
        wait_frame_phase(f, 6, 0);
        event_ns[e][f] = $realtime;
        if (event_frames[e] == 0) bad_frame[f] = 1;
        else lose_frames[f] = event_frames[e];
      end
      #(e == 3 ? 150000 : 100000);
    end
    for (int f = 0; f < 3; f++) begin
      for (int e = 0; e < 4; e++) begin
        measure_pcr(lock_ns, event_ns[e][f] - 20000.0, event_ns[e][f] + 80000.0, 1 << f, -1, 1);
        $display("flow %0d: pcr_ac_ns %.1f across the %s (%0d PCRs)", f, pcr_ac_ns, event_name[e], pcr_measured);
        if (pcr_ac_ns > TIGHT_NS) fail($sformatf("flow %0d: PCR accuracy %.1f ns across the %s", f, pcr_ac_ns, event_name[e]));
        if (pcr_measured < 10) fail($sformatf("flow %0d: only %0d PCRs measured across the %s", f, pcr_measured, event_name[e]));
      end
      expect_reg(flow_reg(f, CNT_UNDERFLOW), 32'h0, $sformatf("flow %0d CNT_UNDERFLOW after losses reported in full", f));
    end
    if (cfg_irq !== 1'b0) fail("cfg_irq high before any underflow");

    // Delay spike. The queue runs dry before the held frames come, so no anchor is left, and
    // the first two PCRs of the PCR PID among them are anchored. Their packets are due at once
    // with the lateness of their own anchors, which still counts up while the reader serves
    // the packets ahead, so these two PCRs must stay on the recovered clock's line.
    spike_ns = $realtime;
    hold_until_ns[0] = $realtime + 60000.0;
    #220000;
    measure_pcr(spike_ns - 20000.0, spike_ns - 20000.0, spike_ns + 100000.0, 4'b0001, int'(pcr_pid[0]), 1);
    $display("pcr_ac_ns %.1f across the delay spike of 60 us, not checked", pcr_ac_ns);
    distances_from_line(0, pcr_pid[0], spike_ns - 60000.0, spike_ns + 60000.0, spike_ns + 60000.0, 2, anchored);
    if (anchored.size() != 2) fail($sformatf("%0d PCRs of the PCR PID output after the delay spike", anchored.size()));
    foreach (anchored[i]) begin
      $display("anchored PCR %0d after the delay spike: %.1f ns from the line before it", i, anchored[i]);
      if (anchored[i] > TIGHT_NS || anchored[i] < -TIGHT_NS) fail($sformatf("anchored PCR %0d after the delay spike %.1f ns off", i, anchored[i]));
    end
    measure_pcr(spike_ns + 120000.0, spike_ns + 120000.0, $realtime, 4'b0001, -1, 1);
    $display("pcr_ac_ns %.1f after the flow refilled (%0d PCRs)", pcr_ac_ns, pcr_measured);
    if (pcr_ac_ns > TIGHT_NS) fail($sformatf("PCR accuracy %.1f ns after the delay spike", pcr_ac_ns));
    if (pcr_measured < 10) fail($sformatf("only %0d PCRs measured after the delay spike", pcr_measured));
    cfg_read(flow_reg(0, CNT_UNDERFLOW), value);
    if (value == 0) fail("no underflow counted for the delay spike");
    cfg_read(IRQ_STATUS, value);
    if (value[N-1:0] !== 4'b0001) fail($sformatf("IRQ_STATUS %08h after flow 0 underflowed", value));
    if (cfg_irq !== 1'b1) fail("cfg_irq low with the underflow interrupt enabled");
    cfg_write(IRQ_STATUS, 32'h1);
    cfg_read(IRQ_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("IRQ_STATUS %08h: underflow bit not cleared", value));
    repeat (4) @(posedge core_clk);
    if (cfg_irq !== 1'b0) fail("cfg_irq high after the underflow bit was cleared");

    measure_pcr(lock_ns, lock_ns, $realtime, 4'b1000);
    if (pcr_ac_ns > TIGHT_NS) fail($sformatf("PCR accuracy %.1f ns on flow 3", pcr_ac_ns));
    check_counters(4'b1110, 1, 0);
    check_queued_losses();
    drain_and_check(0);
    check_sent(4'hF);
  endtask

  // GEAR STEPS
  // Every flow at one packet every 1.2 us in frames of one packet, each with a PCR of the PCR
  // PID, BLOCK 0 and GEAR_LEN 3, so that each gear takes eight blocks, with GEARS 7, 5, 3 and 2.
  // The first anchor is taken after about 11 PCRs, before any flow reaches gear 0, so each flow
  // locks on the PCR that ends its block at gear 0, the last of lock_pcrs. FLOW_STATUS is polled
  // without a pause, and the lock must be seen before two more PCRs of the flow have come.
  task automatic run_gear_steps();
    int gears[N] = '{7, 5, 3, 2};
    int pending;
    real until_ns;
    logic [31:0] status;
    for (int f = 0; f < N; f++) begin
      fast_flow(f, 1.2);
      frame_min[f] = 1;
      frame_max[f] = 1;
      loop_gain[f] = loop_gain_word(0, 10, 15, gears[f], 3, 12, 14);
      src_on[f] = 1;
      program_flow(f);
      enable_flow(f, 1);
    end
    start_sources();

    pending = 4'hF;
    until_ns = $realtime + 400000.0;
    while (pending != 0 && $realtime < until_ns) begin
      for (int f = 0; f < N; f++) begin
        if (!pending[f]) continue;
        cfg_read(flow_reg(f, FLOW_STATUS), status);
        if (status[1] !== 1'b1) continue;
        pending[f] = 0;
        $display("gear_steps: flow %0d locked after %0d PCRs, GEARS %0d needs %0d", f, loop_pcrs[f], gears[f], lock_pcrs(f));
        if (loop_pcrs[f] < lock_pcrs(f) || loop_pcrs[f] > lock_pcrs(f) + 1) begin
          fail($sformatf("gear_steps: flow %0d locked after %0d PCRs of its PCR PID, LOOP_GAIN %08h locks at %0d", f,
                         loop_pcrs[f], loop_gain[f], lock_pcrs(f)));
        end
      end
    end
    if (pending != 0) fail($sformatf("gear_steps: flows %b not locked within 400 us", 4'(pending)));
    #20000;
    check_counters(4'hF, 1, 0);
    drain_and_check(0);
    check_sent(4'hF);
  endtask

  // A PCR base wrap, discontinuities forward and back with older PCRs of the flow queued, and
  // one rejected outlier followed by a discontinuity on the same flow; no flow may stall, and
  // every flow that restarted must align on its probe and lock again.
  task automatic run_wrap();
    real lock_ns;
    real event_ns;
    logic [31:0] value;
    for (int f = 0; f < N; f++) begin
      fast_flow(f, 2.0 + 0.13 * f);
      pcr_every[f] = f == 2 ? 4 : 1;
      src_on[f] = 1;
    end
    pcr_base[0] = PCR_MOD - 27 * 250000;
    for (int f = 0; f < N; f++) begin
      program_flow(f);
      enable_flow(f, 1);
    end
    start_sources();
    wait_locked(4'hF, 200000.0, lock_ns);
    wait_packets(1, 20, 100000.0);
    monitor.clear_gaps();

    event_ns = $realtime;
    disc_jump[1] = 64'd27000000 * 7 + 12345;
    disc_jump[3] = -64'd27000000 * 2;
    outlier_offset[2] = 64'd135000;
    #100000;
    disc_jump[2] = 64'd27000000 * 3 + 777;
    #200000;

    for (int f = 0; f < N; f++) begin
      string what;
      measure_pcr(lock_ns, lock_ns, $realtime, 1 << f);
      what = f == 0 ? "wrap" : f == 2 ? "outlier and discontinuity" : "discontinuity";
      $display("flow %0d: pcr_ac_ns %.1f across the %s", f, pcr_ac_ns, what);
      if (pcr_ac_ns > TIGHT_NS) fail($sformatf("flow %0d: PCR accuracy %.1f ns", f, pcr_ac_ns));
      if (monitor.largest_gap_ns[f] > 20000.0) fail($sformatf("flow %0d stalled for %.1f us", f, monitor.largest_gap_ns[f] / 1000.0));
    end
    check_schedule(4'hF, lock_ns, "wrap");
    check_counters(4'b0001, 1, 0);
    check_counters(4'b1010, 2, 0);
    check_counters(4'b0100, 2, 1);
    drain_and_check(0);
  endtask

  // core_clk 20 ppm slow against node time.
  task automatic run_clock_offset();
    real lock_ns;
    int held_early[N];
    int held_late[N];
    core_ppm = 20.0;
    for (int f = 0; f < N; f++) begin
      fast_flow(f, 2.0 + 0.13 * f);
      src_ppm[f] = 3.0 - 2.0 * f;
      src_on[f] = 1;
      program_flow(f);
      enable_flow(f, 1);
    end
    start_sources();
    wait_locked(4'hF, 200000.0, lock_ns);
    #100000;
    for (int f = 0; f < N; f++) held_early[f] = top.held[f];
    #450000;
    for (int f = 0; f < N; f++) begin
      held_late[f] = top.held[f];
      if (held_late[f] - held_early[f] > 3 || held_early[f] - held_late[f] > 3) begin
        fail($sformatf("flow %0d: slots held went from %0d to %0d", f, held_early[f], held_late[f]));
      end
      if (top.refused[f] != 0) fail($sformatf("flow %0d: %0d frames refused", f, top.refused[f]));
    end
    measure_pcr(lock_ns, lock_ns, $realtime, 4'hF);
    $display("pcr_ac_ns %.1f, pcr_fo_ppm %.2f with core_clk 20 ppm slow", pcr_ac_ns, pcr_fo_ppm);
    if (pcr_ac_ns > TIGHT_NS) fail($sformatf("PCR accuracy %.1f ns", pcr_ac_ns));
    if (pcr_fo_ppm > 30.0) fail($sformatf("PCR frequency offset %.2f ppm", pcr_fo_ppm));
    check_schedule(4'hF, lock_ns, "clock_offset");
    check_counters(4'hF, 1, 0);
    drain_and_check(0);
    check_sent(4'hF);
  endtask

  // Two programs besides the PCR PID on every flow, on PIDs that flows 0 and 1 share and flows 2
  // and 3 share, so that eight entries of the offset table hold them, each with its own flow and
  // PID. They start once every flow is locked, with their first PCRs 2 us apart in a set order,
  // so the table fills the same way each time. Their bases lie whole multiples of 2^20 ticks apart
  // plus 4,000 ticks a program. An offset read from the wrong entry then lands in the K range and
  // moves the PCR by thousands of ticks instead of making the PID learn again.
  //
  // Then a discontinuity on the second program of flows 0 and 2, which must not restart the flow,
  // and one on flow 2's PCR PID alone while its programs go on. Its restart clears the flow's
  // entries, and the jump is also a multiple of 2^20 ticks plus 20,000, so that an offset kept
  // from the old clock would land in range. Last, every TARGET_DELAY is lowered by 1 us, and one
  // PCR on a new PID of flow 3 takes a ninth entry of its own, while the other PIDs keep theirs
  // and stay on the schedule (the table of 32 entries is full only in the offset table case).
  localparam longint PROGRAM_SPACING = 4000;
  localparam logic [23:0] DELAY_STEP = 24'd27;
  localparam longint RESTART_JUMP = (64'd51 << 20) + 64'd20000;
  localparam int PROGRAM_EVERY = 4;

  function automatic real leave_ns(int flow, longint index);
    return src_time_ns(flow, index) + net_delay_ns + real'(target_delay[flow]) / 0.027;
  endfunction

  // Starts the given program of each flow so that their first PCRs leave at least 2 us apart in
  // the order given.
  task automatic start_programs_in_order(int flows[8], int programs[8]);
    real previous_ns;
    previous_ns = $realtime;
    foreach (flows[k]) begin
      int f, phase;
      longint index;
      f = flows[k];
      phase = program_phase[f][programs[k]];
      index = src_index[f];
      while (index % PROGRAM_EVERY != phase || leave_ns(f, index) < previous_ns + 2000.0) index++;
      previous_ns = leave_ns(f, index);
      program_from[f][programs[k]] = index;
      program_every[f][programs[k]] = PROGRAM_EVERY;
    end
  endtask

  task automatic run_programs();
    real lock_ns, restart_ns, write_ns, until_ns;
    logic [12:0] pids[3];
    for (int f = 0; f < N; f++) begin
      fast_flow(f, 2.0 + 0.13 * f);
      pcr_every[f] = PROGRAM_EVERY;
      program_pid[f][0] = 13'h200 + 13'(f & 2);
      program_phase[f][0] = 2;
      program_offset[f][0] = (({$urandom, $urandom} % (PCR_MOD >> 20)) << 20) + PROGRAM_SPACING * (2 * f);
      program_pid[f][1] = 13'h300 + 13'(f & 2);
      program_phase[f][1] = 3;
      program_offset[f][1] = (({$urandom, $urandom} % (PCR_MOD >> 20)) << 20) + PROGRAM_SPACING * (2 * f + 1);
      src_on[f] = 1;
      program_flow(f);
      enable_flow(f, 1);
    end
    start_sources();
    wait_locked(4'hF, 400000.0, lock_ns);
    start_programs_in_order('{3, 3, 2, 0, 0, 1, 2, 1}, '{0, 1, 0, 0, 1, 0, 1, 1});

    // discontinuities
    #60000;
    disc_jump[0] = (64'd77 << 20) + 64'd2000;
    disc_program[0] = 0;
    disc_jump[2] = -(64'd26 << 20) - 64'd2000;
    disc_program[2] = 0;
    #10000;
    while (disc_jump[2] != 0) #100;
    disc_program[2] = -1;
    disc_alone[2] = 1;
    disc_jump[2] = RESTART_JUMP;
    restart_ns = $realtime;

    // a lower target delay, then a ninth PID
    #60000;
    write_ns = $realtime;
    for (int f = 0; f < N; f++) write_target_delay(f, target_delay[f] - DELAY_STEP);
    #60000;
    single_pid[3] = 13'h1FF;
    single_offset[3] = PROGRAM_SPACING * 8;
    until_ns = $realtime + 100000.0;
    while (pcrs_out_since(3, 13'h1FF, write_ns) == 0 && $realtime < until_ns) #500;
    if (pcrs_out_since(3, 13'h1FF, write_ns) == 0) fail("no PCR of PID 0x1FF out on flow 3");
    #40000;

    for (int f = 0; f < N; f++) begin
      pids = '{pcr_pid[f], program_pid[f][0], program_pid[f][1]};
      foreach (pids[p]) begin
        measure_pcr(lock_ns, lock_ns, write_ns, 1 << f, int'(pids[p]), 1, write_ns);
        $display("flow %0d PID 0x%03h: PCR_AC %.1f ns over %0d PCRs before the TARGET_DELAY write", f, pids[p], pcr_ac_ns,
                 pcr_measured);
        if (pcr_ac_ns > TIGHT_NS) fail($sformatf("flow %0d: PCR accuracy %.1f ns on PID 0x%03h", f, pcr_ac_ns, pids[p]));
        if (pcr_measured < 5) fail($sformatf("flow %0d: only %0d PCRs of PID 0x%03h measured", f, pcr_measured, pids[p]));
      end
    end
    pids = '{pcr_pid[2], program_pid[2][0], program_pid[2][1]};
    foreach (pids[p]) begin
      if (pcrs_out_since(2, pids[p], restart_ns + 20000.0) - pcrs_out_since(2, pids[p], write_ns) < 3) begin
        fail($sformatf("flow 2: fewer than 3 PCRs of PID 0x%03h out between its restart and the write", pids[p]));
      end
    end
    check_schedule(4'hF, lock_ns, "programs");
    check_counters(4'b1011, 1, 0);
    check_counters(4'b0100, 2, 0);
    drain_and_check(0);
    check_sent(4'hF);
  endtask

  // RECOVERY CASES
  // Four flows, each set up for one case of the clock recovery: losses of frames whose size
  // differs from the frame before them, with PCRs on other PIDs (flow 0) and with more PCRs of
  // the PCR PID within a target delay than there are anchors (flow 1); a first start with GEARS
  // at 0 at the nominal rate (flow 2); and a first-start alignment on a saturated offset
  // (flow 3). Every PCR output after lock must stay within the specification's 500 ns of its
  // line, on every PID and whether its packet was anchored or not.
  localparam real SPEC_NS = 500.0;

  // A PCR on its place errs by the three ticks behind TIGHT_NS, half a tick more for its packet
  // times rounded to a tick, and half a node tick for each of up to 31 packet times of PKT_TICKS.
  localparam real PLACE_NS = 3.5 * 1000.0 / 27.0 + 31.0 * NODE_TICK_NS / 2.0;

  task automatic start_source(int flow);
    src_on[flow] = 1;
    if (!src_running[flow]) begin
      src_running[flow] = 1;
      fork
        automatic int source = flow;
        begin
          run_source(source);
        end
      join_none
    end
  endtask

  // Polls one flow's FLOW_STATUS until locked, and checks the PCR count as wait_locked does.
  task automatic wait_flow_locked(int flow, real limit_ns, output real lock_ns);
    logic [31:0] status;
    real until_ns;
    until_ns = $realtime + limit_ns;
    lock_ns = -1.0;
    while ($realtime < until_ns) begin
      cfg_read(flow_reg(flow, FLOW_STATUS), status);
      if (status[1] === 1'b1) begin
        lock_ns = $realtime;
        break;
      end
      #250;
    end
    if (lock_ns < 0) begin
      fail($sformatf("flow %0d not locked within %.0f us", flow, limit_ns / 1000.0));
      lock_ns = $realtime;
      return;
    end
    if (loop_pcrs[flow] < lock_pcrs(flow)) begin
      fail($sformatf("flow %0d locked after %0d PCRs of its PCR PID, LOOP_GAIN %08h needs %0d", flow, loop_pcrs[flow],
                     loop_gain[flow], lock_pcrs(flow)));
    end
    $display("flow %0d locked at %.1f us, %0d PCRs of its PCR PID sent", flow, lock_ns / 1000.0, loop_pcrs[flow]);
  endtask

  // Finds the PCRs of one PID output from from_ns on that lie further than limit_ns from the
  // line through the others, and adds their output times and distances to the lists. That line
  // is the one through two of the PCRs that the most PCRs lie within limit_ns of, fitted again
  // through those, so that a few PCRs far off do not tilt it.
  function automatic void find_off_line(int flow, logic [12:0] pid, real from_ns, real limit_ns,
                                        ref real off_ns[$], ref real off_by[$]);
    real t[$], x[$];
    real slope, intercept, n, st, sx, stt, stx;
    longint pcr0;
    int best, first, second;
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow != flow || pcr_samples[i].pid != pid || pcr_samples[i].outlier) continue;
      if (pcr_samples[i].out_ns < from_ns) continue;
      if (t.size() == 0) pcr0 = pcr_samples[i].pcr_out;
      t.push_back((pcr_samples[i].out_ns - from_ns) * 1.0e-3);
      x.push_back(pcr_diff(pcr_samples[i].pcr_out, pcr0) * (1000.0 / 27.0) - (pcr_samples[i].out_ns - from_ns));
    end
    if (t.size() < 3) return;

    // line through two PCRs with the most PCRs near it
    best = 0;
    for (int i = 0; i < t.size(); i++) begin
      for (int j = i + 1; j < t.size(); j++) begin
        int near;
        if (t[j] == t[i]) continue;
        slope = (x[j] - x[i]) / (t[j] - t[i]);
        near = 0;
        foreach (t[k]) begin
          real residual;
          residual = x[k] - x[i] - slope * (t[k] - t[i]);
          if (residual <= limit_ns && residual >= -limit_ns) near++;
        end
        if (near > best) begin
          best = near;
          first = i;
          second = j;
        end
      end
    end

    // least squares through the PCRs near it
    slope = (x[second] - x[first]) / (t[second] - t[first]);
    n = 0; st = 0; sx = 0; stt = 0; stx = 0;
    foreach (t[k]) begin
      real residual;
      residual = x[k] - x[first] - slope * (t[k] - t[first]);
      if (residual > limit_ns || residual < -limit_ns) continue;
      n += 1;
      st += t[k];
      sx += x[k];
      stt += t[k] * t[k];
      stx += t[k] * x[k];
    end
    slope = (n * stx - st * sx) / (n * stt - st * st);
    intercept = (sx - slope * st) / n;
    foreach (t[k]) begin
      real residual;
      residual = x[k] - intercept - slope * t[k];
      if (residual <= limit_ns && residual >= -limit_ns) continue;
      off_ns.push_back(from_ns + t[k] * 1.0e3);
      off_by.push_back(residual);
    end
  endfunction

  // Prints how many of the PCRs found off the line were output in a window, and the largest
  // distance among them.
  function automatic int count_off_line(string name, real off_ns[$], real off_by[$], real from_ns, real to_ns,
                                        string window);
    int count;
    real worst;
    count = 0;
    worst = 0.0;
    foreach (off_ns[i]) begin
      if (off_ns[i] < from_ns || off_ns[i] >= to_ns) continue;
      count++;
      if (off_by[i] > worst || -off_by[i] > worst) worst = off_by[i] < 0 ? -off_by[i] : off_by[i];
    end
    $display("%s: %0d PCRs off the line %s, the farthest %.1f ns", name, count, window, worst);
    return count;
  endfunction

  function automatic void show_off_line(int flow, real off_ns[$], real off_by[$]);
    foreach (off_ns[i]) begin
      if (i == 12) break;
      $display("flow %0d: PCR out at %.3f us is %.1f ns off the line through the others", flow, off_ns[i] / 1000.0, off_by[i]);
    end
  endfunction

  function automatic int pcrs_out_since(int flow, logic [12:0] pid, real from_ns);
    int count = 0;
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow == flow && pcr_samples[i].pid == pid && pcr_samples[i].out_ns >= from_ns) count++;
    end
    return count;
  endfunction

  // A frame of one packet, then a frame of seven lost in the network, which the writer counts as
  // one packet (the size of the frame before it), then a frame of the given size. The carries
  // run six packets ahead of the stream until the next anchor.
  task automatic lose_short_counted(int flow, int next_size);
    size_plan[flow].push_back(1);
    size_plan[flow].push_back(-7);
    size_plan[flow].push_back(next_size);
  endtask

  // A frame of seven packets, then a frame of one lost in the network, which the writer counts as
  // seven, then a frame of the given size. The carries run six packets behind the stream until
  // the next anchor.
  task automatic lose_long_counted(int flow, int next_size);
    size_plan[flow].push_back(7);
    size_plan[flow].push_back(-1);
    size_plan[flow].push_back(next_size);
  endtask

  task automatic wait_queue_empty(int flow, real limit_ns);
    real until_ns;
    until_ns = $realtime + limit_ns;
    while ((src_running[flow] || expected[flow].size() != 0) && $realtime < until_ns) #1000;
  endtask

  // Flow 0: frames of 1 to 7 packets, a PCR of the PCR PID opening one frame in eight, so that
  // one anchor waits at a time, and PCRs of two other programs in a third of the packets. Three
  // frames of seven packets are lost, each after a frame of one, and each in the middle of the
  // eight frames between two PCRs of the PCR PID, so that three frames follow it before the next
  // anchor. The measurement starts once the packets queued before the first anchor have left,
  // which the first_lock case covers.
  task automatic lost_other_pids_case(int flow);
    real lock_ns, from_ns, ac_ns;
    real loss_ns[3];
    real off_ns[$], off_by[$];
    logic [12:0] pids[3];
    int measured;
    fast_flow(flow, 2.2);
    frame_min[flow] = 1;
    frame_max[flow] = 7;
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 8;
    program_every[flow][0] = 6;
    program_phase[flow][0] = 1;
    program_offset[flow][0] = {$urandom, $urandom} % PCR_MOD;
    program_every[flow][1] = 6;
    program_phase[flow][1] = 4;
    program_offset[flow][1] = {$urandom, $urandom} % PCR_MOD;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pids = '{pcr_pid[flow], program_pid[flow][0], program_pid[flow][1]};
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #60000;
    from_ns = $realtime;

    #100000;
    for (int k = 0; k < 3; k++) begin
      while (frame_number[flow] % 8 != 3) #100;
      lose_short_counted(flow, 2 + k);
      loss_ns[k] = $realtime;
      #150000;
    end
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);

    foreach (pids[p]) find_off_line(flow, pids[p], from_ns, SPEC_NS, off_ns, off_by);
    void'(count_off_line("lost_other_pids", off_ns, off_by, from_ns, loss_ns[0], "before the first loss"));
    for (int k = 0; k < 3; k++) begin
      void'(count_off_line("lost_other_pids", off_ns, off_by, loss_ns[k], loss_ns[k] + 150000.0, $sformatf("after loss %0d", k)));
    end
    show_off_line(flow, off_ns, off_by);
    foreach (pids[p]) begin
      measure_pcr(from_ns, from_ns, $realtime, 1 << flow, int'(pids[p]));
      ac_ns = pcr_ac_ns;
      measured = pcr_measured;
      if (ac_ns > SPEC_NS) begin
        fail($sformatf("lost_other_pids: flow %0d PID 0x%03h PCR_AC %.1f ns across losses counted short", flow, pids[p], ac_ns));
      end
      if (measured < (p == 0 ? 5 : 20)) begin
        fail($sformatf("lost_other_pids: flow %0d PID 0x%03h only %0d PCRs measured", flow, pids[p], measured));
      end
    end
  endtask

  // Anchors of a flow as the specification assigns them, replayed from its logged PCR events
  // since the one that aligned it: an event takes an anchor at its write-back when fewer than
  // two wait, and the anchor waits until its packet is taken, when due. An anchored packet
  // already out was taken about 0.1 us before its word 2. One still queued is taken at its
  // PCR's place on the line through the last anchored packet out, since packets that are not
  // anchored can leave off that line. Returns the take times of the anchors that wait after
  // the last logged event.
  function automatic void model_anchors(int flow, int first_event, ref real take[$]);
    real line_ns;
    longint line_pcr;
    bit found;
    int event_of[$];
    take.delete();
    found = 0;
    for (int i = pcr_samples.size() - 1; i >= 0 && !found; i--) begin
      if (pcr_samples[i].flow == flow && pcr_samples[i].pid == pcr_pid[flow]) begin
        line_ns = pcr_samples[i].out_ns;
        line_pcr = pcr_samples[i].pcr_in;
        found = 1;
      end
    end
    if (!found) return;
    for (int k = first_event; k < event_ns_log[flow].size(); k++) begin
      real taken_ns;
      for (int a = take.size() - 1; a >= 0; a--) begin
        if (take[a] >= 0 && take[a] <= event_ns_log[flow][k] + 40.0) begin
          take.delete(a);
          event_of.delete(a);
        end
      end
      if (take.size() >= 2) continue;
      taken_ns = -1.0;
      for (int i = pcr_samples.size() - 1; i >= 0; i--) begin
        if (pcr_samples[i].flow == flow && pcr_samples[i].pcr_in == event_pcr_log[flow][k]) begin
          taken_ns = pcr_samples[i].out_ns - 100.0;
          line_ns = pcr_samples[i].out_ns;
          line_pcr = pcr_samples[i].pcr_in;
          break;
        end
      end
      take.push_back(taken_ns);
      event_of.push_back(k);
    end
    foreach (take[a]) begin
      if (take[a] < 0) take[a] = line_ns + pcr_diff(event_pcr_log[flow][event_of[a]], line_pcr) * (1000.0 / 27.0) - 100.0;
    end
  endfunction

  // Waits for a PCR event after which a loss of the shape above finds both anchors waiting from
  // the PCR before it to the PCR after it: no anchor may be freed between the arrival of the
  // frame of one and that of the frame after the lost seven, 16 us later. Each waiting anchor
  // must be freed 1 us before the first or after the second. Frames created before then take
  // any anchor freed earlier, and they stay due until after the second.
  task automatic wait_anchor_gap(int flow, int first_event, real limit_ns, output bit found);
    real take[$];
    real until_ns, first_ns, second_ns;
    int seen;
    longint index;
    found = 0;
    until_ns = $realtime + limit_ns;
    seen = loop_pcrs[flow];
    while (!found && $realtime < until_ns) begin
      while (loop_pcrs[flow] == seen && $realtime < until_ns) #100;
      seen = loop_pcrs[flow];
      #100;
      model_anchors(flow, first_event, take);
      index = src_index[flow];
      first_ns = src_time_ns(flow, index) + net_delay_ns;
      second_ns = src_time_ns(flow, index + 8) + net_delay_ns;
      found = 1;
      foreach (take[a]) begin
        if (take[a] > first_ns - 1000.0 && take[a] < second_ns + 1000.0) found = 0;
      end
    end
  endtask

  // Flow 1: a PCR of the PCR PID in every frame of 1 to 3 packets and a target delay of 14
  // packet times, so that about seven such PCRs wait within one target delay and at most two
  // of them are anchored. Six frames of seven packets are lost, each after a frame of one and
  // each when both anchors stay taken until the frame after it has come.
  task automatic anchor_queue_case(int flow);
    real lock_ns, from_ns, ac_ns;
    real loss_ns[6];
    real off_ns[$], off_by[$];
    int measured, moved;
    bit found;
    fast_flow(flow, 2.0);
    frame_min[flow] = 1;
    frame_max[flow] = 3;
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 1;
    target_delay[flow] = 24'(longint'(14.0 * src_period[flow] + 0.5));
    loop_gain[flow] = loop_gain_word(1, 10, 15, 0, 2, 12, 14);
    keep_events[flow] = 1;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #60000;
    from_ns = $realtime;

    #40000;
    for (int k = 0; k < 6; k++) begin
      wait_anchor_gap(flow, lock_pcrs(flow) - 1, 200000.0, found);
      if (!found) $display("anchor_queue: flow %0d no gap between anchors found for loss %0d", flow, k);
      lose_short_counted(flow, 1);
      loss_ns[k] = $realtime;
      #45000;
    end
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);

    find_off_line(flow, pcr_pid[flow], from_ns, SPEC_NS, off_ns, off_by);
    void'(count_off_line("anchor_queue", off_ns, off_by, from_ns, loss_ns[0], "before the first loss"));
    moved = 0;
    for (int k = 0; k < 6; k++) begin
      if (count_off_line("anchor_queue", off_ns, off_by, loss_ns[k], loss_ns[k] + 45000.0, $sformatf("after loss %0d", k)) > 0) moved++;
    end
    $display("anchor_queue: PCRs off the line after %0d of 6 losses", moved);
    show_off_line(flow, off_ns, off_by);
    measure_pcr(from_ns, from_ns, $realtime, 1 << flow, int'(pcr_pid[flow]));
    ac_ns = pcr_ac_ns;
    measured = pcr_measured;
    if (ac_ns > SPEC_NS) begin
      fail($sformatf("anchor_queue: flow %0d PCR_AC %.1f ns with more PCRs than anchors in a target delay", flow, ac_ns));
    end
    if (measured < 50) fail($sformatf("anchor_queue: flow %0d only %0d PCRs measured", flow, measured));
  endtask

  // Flow 2: the reset configuration at 38.81 Mb/s with GEARS 0 and BLOCK 1, frames of seven
  // packets opening with a PCR of the PCR PID, and 0 to 100 us of delay variation. Every PCR
  // output after FLOW_STATUS.locked rose is measured, the packets queued on the START_FILL
  // schedule ahead of the first anchor among them if they leave after it. The encoder has sent
  // six packets when the flow starts, so that the first frame comes at once, and the run ends
  // at the fourth PCR after lock, which with a PCR every 271 us keeps it under 2 ms.
  task automatic first_lock_case(int flow);
    real lock_ns, until_ns, ac_ns;
    real off_ns[$], off_by[$];
    int measured;
    loop_gain[flow] = loop_gain_word(1, 10, 15, 0, 2, 12, 14);
    frame_min[flow] = 7;
    frame_max[flow] = 7;
    pcr_every[flow] = 7;
    pdv_ns[flow] = 100000.0;
    src_lead_ns[flow] = 6.0 * src_period[flow] / 0.027;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 2500000.0, lock_ns);
    until_ns = $realtime + 2000000.0;
    while (pcrs_out_since(flow, pcr_pid[flow], lock_ns) < 4 && $realtime < until_ns) #10000;
    src_on[flow] = 0;

    measure_pcr(lock_ns, lock_ns, $realtime, 1 << flow, int'(pcr_pid[flow]));
    ac_ns = pcr_ac_ns;
    measured = pcr_measured;
    find_off_line(flow, pcr_pid[flow], lock_ns, 100.0, off_ns, off_by);
    show_off_line(flow, off_ns, off_by);
    if (ac_ns > SPEC_NS) fail($sformatf("first_lock: flow %0d PCR_AC %.1f ns after a first lock at gear 0", flow, ac_ns));
    if (measured < 4) fail($sformatf("first_lock: flow %0d only %0d PCRs measured after lock", flow, measured));
  endtask

  // Flow 3: BLOCK 0 and GEARS 0 with a window above 2^21 ticks. The first PCR event restarts the
  // flow, and the second carries a PCR 2^22 ticks behind the recovered clock. Its offset
  // saturates at 2^31 - 1, and its block of one aligns the flow with ref = 2^21 and ENVELOPE -1.
  // The third PCR is back on the timeline, so its offset is o - 2^31, where o is its offset
  // against the restart, and it ends the next block: ENVELOPE takes that offset and the rate
  // error saturates upward, so RATE goes to the top of its limit. The third PCR is held back
  // about 4 us, so that o is positive and ENVELOPE is not saturated.
  //
  // With the rate at RATE_NOM (135/1024 exactly) the clock from the restart on counts exactly
  // 135 in Q.10 a node tick. It misses the ticks from S0 to WB of the restart, which the reload
  // drops (5 or 6), and a tick in the S0 cycle of the third event, which its sample does not
  // hold yet. So o = 1024 (P1 - P3) + 135 (A3 - A1 - k), with P and A the PCRs and effective
  // arrival stamps of the first and third events and k from 5 to 7; the check takes 4 to 8.
  task automatic align_saturate_case(int flow);
    logic [31:0] value;
    longint base, offset_low, offset_high, low, high;
    logic [31:0] rate_high;
    int limit;
    fast_flow(flow, 2.0);
    frame_min[flow] = 1;
    frame_max[flow] = 1;
    pcr_every[flow] = 4;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    window[flow] = 24'h300000;
    shift_pcr_number[flow] = 2;
    shift_pcr_ticks[flow] = -(64'd1 << 22);
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);

    while (loop_pcrs[flow] < 2) #100;
    hold_until_ns[flow] = $realtime + 12000.0;
    #300;
    cfg_read(flow_reg(flow, ENVELOPE), value);
    $display("align_saturate: flow %0d ENVELOPE %08h after the alignment", flow, value);
    if (value !== 32'hFFFFFFFF) fail($sformatf("align_saturate: flow %0d ENVELOPE %08h after a saturated alignment, expected -1", flow, value));

    while (loop_pcrs[flow] < 3) #100;
    #300;
    if (loop_pcrs[flow] != 3) fail("align_saturate: bench read the registers after the fourth PCR event");
    base = pcr_diff(event_pcr[flow][0], event_pcr[flow][2]) * 1024
           + longint'($signed(event_stamp[flow][2] - event_stamp[flow][0])) * 135;
    offset_low = base - 135 * 8;
    offset_high = base - 135 * 4;
    low = offset_low - (64'd1 << 31);
    high = offset_high - (64'd1 << 31);
    if (low < -(64'd1 << 31)) low = -(64'd1 << 31);
    if (high < -(64'd1 << 31)) high = -(64'd1 << 31);
    cfg_read(flow_reg(flow, ENVELOPE), value);
    $display("align_saturate: flow %0d third PCR %0d to %0d Q.10 ticks off the restart; ENVELOPE %08h (%0d), expected %0d to %0d",
             flow, offset_low, offset_high, value, $signed(value), low, high);
    if (longint'($signed(value)) < low || longint'($signed(value)) > high) begin
      fail($sformatf("align_saturate: flow %0d ENVELOPE %08h after the block that follows the alignment, expected %0d to %0d",
                     flow, value, low, high));
    end

    limit = int'(loop_gain[flow][26:22]);
    rate_high = 32'(rate_nom[flow] + (longint'(1) << limit));
    cfg_read(flow_reg(flow, RATE), value);
    $display("align_saturate: flow %0d RATE %08h, RATE_NOM %08h", flow, value, rate_nom[flow]);
    if (value !== rate_high) begin
      fail($sformatf("align_saturate: flow %0d RATE %08h after an error saturated upward, expected %08h (RATE_NOM + 2^%0d)",
                     flow, value, rate_high, limit));
    end
    src_on[flow] = 0;
  endtask

  // The gap and gear cases follow lost_other_pids on flow 0 and align_saturate on flow 3, each as
  // soon as the flow has drained, while first_lock, the longest case, runs on.
  task automatic run_recovery_case(int flow_mask);
    fork
      begin
        if (flow_mask[0]) begin
          lost_other_pids_case(0);
          reset_flow(0);
        end
        if (flow_mask[4]) gap_release_case(0);
      end
      if (flow_mask[1]) anchor_queue_case(1);
      if (flow_mask[2]) first_lock_case(2);
      begin
        if (flow_mask[3]) begin
          align_saturate_case(3);
          reset_flow(3);
        end
        if (flow_mask[5]) gear_lock_case(3);
      end
    join
    drain_and_check(0);
    check_sent({flow_mask[3] || flow_mask[5], flow_mask[2:1], flow_mask[0] || flow_mask[4]});
  endtask

  // RESTAMP CASES
  // A restamped PCR implies the delay d = t - (P' - P) / 27 MHz - e, with t the edge that puts its
  // word 2 on m_tdata, P and P' the PCR in and out, and e the emission of its packet at the
  // source. The node delays every packet of a flow alike, so every PCR of the flow, whatever its
  // PID, must imply the delay of the PCR PID's PCRs output around it. A jump of a program's time
  // base moves P and P' alike and leaves d as it is. An offset error can hold for long stretches,
  // which a line fitted through one PID's PCRs does not show, so d is compared PCR by PCR.
  localparam int DELAY_PCRS = 8;
  localparam real OWN_CLOCK_NS = 3.0e6;
  localparam real DRIFT_PPM = 5.0;
  localparam real SLOW_PPM = -24.0;
  localparam real FAST_PPM = 24.0;
  localparam int OVERFLOW_PROGRAMS = 4;

  // The cases of a jump or splice let the flow run this long after lock first, so that every PID
  // has left PCRs with their places on the line and the PCR PID's line stands on both sides.
  localparam real SETTLE_NS = 100000.0;

  function automatic real implied_delay_ns(pcr_sample_t sample);
    return sample.out_ns - real'(pcr_diff(sample.pcr_out, sample.pcr_in)) * (1000.0 / 27.0) - sample.emitted_ns;
  endfunction

  function automatic void flow_pids(int flow, real from_ns, real to_ns, ref logic [12:0] pids[$]);
    pids.delete();
    foreach (pcr_samples[i]) begin
      bit seen;
      if (pcr_samples[i].flow != flow || pcr_samples[i].out_ns < from_ns || pcr_samples[i].out_ns > to_ns) continue;
      seen = 0;
      foreach (pids[j]) if (pids[j] == pcr_samples[i].pid) seen = 1;
      if (!seen) pids.push_back(pcr_samples[i].pid);
    end
  endfunction

  // Compares d of every PCR of the flow output from from_ns to to_ns with the range of d of the
  // PCR PID's PCRs output just before and just after it, and fails on the PCR farthest outside it
  // if that is more than PLACE_NS, or on PIDs of the flow's source with fewer than least PCRs.
  // Every case that this judges gives each PCR after lock its place or whole packet times. A PCR
  // of the PCR PID with discontinuity_indicator is restamped by its lateness, so it is judged but
  // never taken as a reference. Where drift_limit_ppm is given, the slope of each PID's d less the
  // PCR PID's (interpolated between the two) is printed, and it fails above that limit. With
  // judged at 0 the figures are only printed. A reference_pid of 0 or more takes that PID's PCRs
  // as the reference in place of the PCR PID's, for runs in which the PCR PID's own PCRs are in
  // question.
  function automatic void check_implied_delay(string name, int flow, real from_ns, real to_ns, int least,
                                              bit judged = 1, real drift_limit_ppm = -1.0, int reference_pid = -1);
    real ref_ns[$], ref_delay[$];
    real lowest, highest, flow_worst, flow_worst_ns, flow_worst_delay, flow_drift;
    logic [12:0] pids[$];
    logic [12:0] flow_worst_pid, flow_drift_pid;
    logic [12:0] reference;
    string reference_name, reference_label;
    string short_pids;
    reference = reference_pid < 0 ? pcr_pid[flow] : 13'(reference_pid);
    reference_name = reference_pid < 0 ? "its PCR PID's" : $sformatf("PID 0x%03h's", reference);
    reference_label = reference_pid < 0 ? "PCR_PID" : "ref";
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow != flow || pcr_samples[i].pid != reference || pcr_samples[i].disc) continue;
      if (pcr_samples[i].out_ns < from_ns || pcr_samples[i].out_ns > to_ns || pcr_samples[i].outlier) continue;
      ref_ns.push_back(pcr_samples[i].out_ns);
      ref_delay.push_back(implied_delay_ns(pcr_samples[i]));
    end
    if (ref_ns.size() < 2) begin
      if (judged) fail($sformatf("%s: flow %0d has %0d PCRs of PID 0x%03h to compare with", name, flow, ref_ns.size(), reference));
      return;
    end
    lowest = ref_delay[0];
    highest = ref_delay[0];
    foreach (ref_delay[k]) begin
      if (ref_delay[k] < lowest) lowest = ref_delay[k];
      if (ref_delay[k] > highest) highest = ref_delay[k];
    end
    $display("%s: flow %0d %s PID 0x%03h implies %.3f to %.3f us of delay", name, flow,
             reference_pid < 0 ? "PCR" : "reference", reference,
             lowest / 1000.0, highest / 1000.0);

    flow_worst = 0.0;
    flow_worst_ns = 0.0;
    flow_worst_delay = 0.0;
    flow_worst_pid = reference;
    flow_drift = 0.0;
    flow_drift_pid = reference;
    short_pids = "";
    flow_pids(flow, from_ns, to_ns, pids);
    for (int p = -1; p < PROGRAMS; p++) begin
      logic [12:0] pid;
      bit seen;
      if (p >= 0 && program_every[flow][p] == 0) continue;
      pid = p < 0 ? pcr_pid[flow] : program_pid[flow][p];
      seen = 0;
      foreach (pids[j]) if (pids[j] == pid) seen = 1;
      if (!seen) pids.push_back(pid);
    end
    foreach (pids[j]) begin
      int count, following;
      real worst, sum, drift, n, sum_t, sum_d, sum_tt, sum_td;
      count = 0;
      following = 0;
      worst = 0.0;
      sum = 0.0;
      n = 0;
      sum_t = 0;
      sum_d = 0;
      sum_tt = 0;
      sum_td = 0;
      foreach (pcr_samples[i]) begin
        real t, u, delay, low, high, error, difference;
        int prior;
        if (pcr_samples[i].flow != flow || pcr_samples[i].pid != pids[j] || pcr_samples[i].outlier) continue;
        t = pcr_samples[i].out_ns;
        if (t < from_ns || t > to_ns) continue;
        while (following < ref_ns.size() && ref_ns[following] <= t) following++;
        prior = following - 1;
        if (prior >= 0 && ref_ns[prior] == t) prior--;
        delay = implied_delay_ns(pcr_samples[i]);
        if (prior < 0) begin
          low = ref_delay[following];
          high = low;
          difference = delay - low;
        end else if (following >= ref_ns.size()) begin
          low = ref_delay[prior];
          high = low;
          difference = delay - low;
        end else begin
          low = ref_delay[prior] < ref_delay[following] ? ref_delay[prior] : ref_delay[following];
          high = ref_delay[prior] < ref_delay[following] ? ref_delay[following] : ref_delay[prior];
          difference = delay - ref_delay[prior] - (ref_delay[following] - ref_delay[prior]) * (t - ref_ns[prior])
                       / (ref_ns[following] - ref_ns[prior]);
        end
        error = delay < low ? delay - low : delay > high ? delay - high : 0.0;
        count++;
        sum += error;
        u = (t - from_ns) * 1.0e-6;
        n += 1;
        sum_t += u;
        sum_d += difference;
        sum_tt += u * u;
        sum_td += u * difference;
        if (error < 0) error = -error;
        if (error > worst) worst = error;
        if (error > flow_worst) begin
          flow_worst = error;
          flow_worst_ns = t;
          flow_worst_delay = delay;
          flow_worst_pid = pids[j];
        end
      end
      drift = n > 2 ? (n * sum_td - sum_t * sum_d) / (n * sum_tt - sum_t * sum_t) : 0.0;
      if (pids[j] != reference && (drift > flow_drift || -drift > flow_drift)) begin
        flow_drift = drift < 0 ? -drift : drift;
        flow_drift_pid = pids[j];
      end
      $display("%s: flow %0d PID 0x%03h: %0d PCRs, largest |d - d_%s| %.1f ns, mean d - d_%s %.1f ns%s", name,
               flow, pids[j], count, reference_label, worst, reference_label, count > 0 ? sum / count : 0.0,
               drift_limit_ppm >= 0.0 ? $sformatf(", drift %.2f ppm", drift) : "");
      if (count < least) short_pids = {short_pids, $sformatf(" 0x%03h (%0d)", pids[j], count)};
    end
    if (!judged) return;
    if (flow_worst > PLACE_NS) begin
      fail($sformatf("%s: flow %0d PID 0x%03h PCR out at %.3f us implies a delay of %.3f us, %.3f us off %s",
                     name, flow, flow_worst_pid, flow_worst_ns / 1000.0, flow_worst_delay / 1000.0, flow_worst / 1000.0,
                     reference_name));
    end
    if (drift_limit_ppm >= 0.0 && flow_drift > drift_limit_ppm) begin
      fail($sformatf("%s: flow %0d PID 0x%03h implies a delay that drifts by %.2f ppm from %s", name, flow,
                     flow_drift_pid, flow_drift, reference_name));
    end
    if (short_pids != "") fail($sformatf("%s: flow %0d has fewer than %0d PCRs measured on PIDs%s", name, flow, least, short_pids));
  endfunction

  // PCR_AC of every PID of the flow over the PCRs output from from_ns to to_ns.
  function automatic void check_accuracy(string name, int flow, real from_ns, real to_ns);
    logic [12:0] pids[$];
    logic [12:0] worst_pid;
    real worst;
    worst = 0.0;
    worst_pid = pcr_pid[flow];
    flow_pids(flow, from_ns, to_ns, pids);
    foreach (pids[j]) begin
      measure_pcr(from_ns, from_ns, to_ns, 1 << flow, int'(pids[j]), 0, to_ns);
      if (pcr_ac_ns > worst) begin
        worst = pcr_ac_ns;
        worst_pid = pids[j];
      end
    end
    if (worst > SPEC_NS) fail($sformatf("%s: flow %0d PID 0x%03h PCR_AC %.1f ns", name, flow, worst_pid, worst));
  endfunction

  // STRETCH JUDGEMENT
  // After a lost frame a stretch runs to the next lost count, and the writer's count can be wrong
  // by the same number of packets for the whole stretch. A PCR can tell that number (a teller) if
  // it is of the PCR PID and the filter accepts it, or of a PID whose offset a PCR with a known
  // place showed before it arrived, with no restart of the flow and no jump of the PID's time base
  // since. A PCR whose stretch had a teller arrive TELL_NS or more before its word 2 has a known
  // place and must imply the flow's delay within SPEC_NS. Any other PCR may lie off by any whole
  // number of packet times that the frames lost since the last told stretch allow, and by no
  // other. A frame counted at the size of the frame taken before it held 1 to 7 packets, so g such
  // frames of A packets in all leave g - A to 7g - A packet times, positive for a longer delay.
  //
  // The filter rejects a PCR of the PCR PID off its time base (the bench's jumps lie far outside
  // WINDOW), and the fourth in a row restarts the flow, as a flagged one does. After a restart the
  // PCR PID tells again once the restarting PCR's packet has left, when the flow aligns.
  //
  // The flow's delay is taken from the reference PID's PCRs with a known place output just before
  // and after, as in check_implied_delay: the PCR PID's accepted PCRs, or those of reference_pid.
  // With +stretch_move the first PCR judged after a loss, one whose stretch is not told yet if
  // there is one, is moved to one packet time past the most that its frames allow.
  //
  // The take of a packet leads its word 2 by up to TAKE_NS, and a teller's event can wait behind
  // the group's other flows, so TELL_NS allows twice that.
  localparam real TELL_NS = 2000.0;
  localparam int MISSES_SHOWN = 12;

  // What check_stretch_delay found, for the directed cases that ask about single PCRs: for each
  // PCR it judged, by its index in pcr_samples, whether its place was known when it left, its
  // distance from the nearest count allowed and its offset from the flow's delay (ns); and for
  // each stretch, keyed by flow * 65536 + stretch, the index of its first teller (-1 for none).
  bit  judged_known[int];
  real judged_miss[int];
  real judged_offset[int];
  int  stretch_teller[int];

  function automatic void check_stretch_delay(string name, int flow, real from_ns, real to_ns, int least,
                                              int reference_pid = -1);
    int order[$];
    int fewest[$], most[$];
    bit accepted[$];
    real told[$];
    int teller_of[$];
    int placed_base[int];
    real ref_ns[$], ref_delay[$];
    logic [12:0] reference;
    logic [12:0] pids[$];
    int on_base, rejects, arrived, left, shown, following;
    real packet_ns, probe_ns;
    real flow_worst, flow_worst_offset;
    int flow_worst_index;
    int moved;
    string short_pids;

    packet_ns = src_period[flow] / 0.027;
    reference = reference_pid < 0 ? pcr_pid[flow] : 13'(reference_pid);
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow != flow) continue;
      order.push_back(i);
      fewest.push_back(0);
      most.push_back(0);
      accepted.push_back(0);
    end
    told.push_back(-1.0e15);
    teller_of.push_back(-1);
    foreach (stretches[flow][k]) begin
      told.push_back(1.0e15);
      teller_of.push_back(-1);
    end

    // arrivals and departures in time order
    on_base = 0;
    rejects = 0;
    probe_ns = -1.0e15;
    arrived = 0;
    left = 0;
    while (left < order.size()) begin
      if (arrived <= left || (arrived < order.size()
                             && pcr_samples[order[arrived]].arrival_ns < pcr_samples[order[left]].out_ns)) begin
        pcr_sample_t x;
        bit teller;
        x = pcr_samples[order[arrived]];
        teller = 0;
        if (x.pid == pcr_pid[flow]) begin
          if (x.disc || ((x.outlier || x.base != on_base) && rejects == 3)) begin
            on_base = x.base;
            rejects = 0;
            probe_ns = x.out_ns;
            placed_base.delete();
          end else if (x.outlier || x.base != on_base) begin
            rejects++;
          end else begin
            rejects = 0;
            accepted[arrived] = 1;
            teller = x.arrival_ns > probe_ns;
          end
        end else begin
          teller = !x.outlier && placed_base.exists(int'(x.pid)) && placed_base[int'(x.pid)] == x.base;
        end
        if (teller && told[x.stretch] > x.arrival_ns + TELL_NS) begin
          told[x.stretch] = x.arrival_ns + TELL_NS;
          teller_of[x.stretch] = order[arrived];
        end
        arrived++;
      end else begin
        pcr_sample_t y;
        int last;
        y = pcr_samples[order[left]];
        last = y.stretch;
        while (last > 0 && told[last] > y.out_ns) last--;
        for (int m = last + 1; m <= y.stretch; m++) begin
          fewest[left] += stretches[flow][m - 1].assumed - stretches[flow][m - 1].sent;
          most[left] += 7 * stretches[flow][m - 1].assumed - stretches[flow][m - 1].sent;
        end
        if (fewest[left] == 0 && most[left] == 0 && y.out_ns >= from_ns && !y.outlier) placed_base[int'(y.pid)] = y.base;
        left++;
      end
    end

    // moved PCR, one that leaves before its stretch is told if any does
    moved = -1;
    if ($test$plusargs("stretch_move")) begin
      foreach (order[j]) begin
        pcr_sample_t y;
        y = pcr_samples[order[j]];
        if (y.outlier || y.stretch == 0 || y.out_ns < from_ns || y.out_ns > to_ns) continue;
        if (moved < 0 || ((fewest[j] != 0 || most[j] != 0) && fewest[moved] == 0 && most[moved] == 0)) moved = j;
      end
    end

    // reference
    foreach (order[j]) begin
      pcr_sample_t r;
      r = pcr_samples[order[j]];
      if (r.pid != reference || r.disc || r.outlier || fewest[j] != 0 || most[j] != 0) continue;
      if (r.pid == pcr_pid[flow] && !accepted[j]) continue;
      if (r.out_ns < from_ns || r.out_ns > to_ns) continue;
      ref_ns.push_back(r.out_ns);
      ref_delay.push_back(implied_delay_ns(r));
    end
    if (ref_ns.size() < 2) begin
      fail($sformatf("%s: flow %0d has %0d PCRs of PID 0x%03h with a known place to compare with", name, flow,
                     ref_ns.size(), reference));
      return;
    end
    foreach (stretches[flow][k]) begin
      string teller;
      stretch_teller[flow * 65536 + k + 1] = teller_of[k + 1];
      teller = "never told";
      if (teller_of[k + 1] >= 0) begin
        teller = $sformatf("told by PID 0x%03h of source packet %0d, which arrived at %.3f us",
                           pcr_samples[teller_of[k + 1]].pid, pcr_samples[teller_of[k + 1]].source_index,
                           pcr_samples[teller_of[k + 1]].arrival_ns / 1000.0);
      end
      $display("%s: flow %0d stretch %0d from %.3f us, %0d packets counted, %0d frames of %0d packets lost in the network, %s",
               name, flow, k + 1, stretches[flow][k].from_ns / 1000.0, stretches[flow][k].counted, stretches[flow][k].assumed,
               stretches[flow][k].sent, teller);
    end

    // judgement
    flow_worst = 0.0;
    flow_worst_offset = 0.0;
    flow_worst_index = -1;
    shown = 0;
    following = 0;
    short_pids = "";
    flow_pids(flow, from_ns, to_ns, pids);
    for (int p = -1; p < PROGRAMS; p++) begin
      logic [12:0] pid;
      bit seen;
      if (p >= 0 && program_every[flow][p] == 0 && program_percent[flow][p] == 0) continue;
      pid = p < 0 ? pcr_pid[flow] : program_pid[flow][p];
      seen = 0;
      foreach (pids[j]) if (pids[j] == pid) seen = 1;
      if (!seen) pids.push_back(pid);
    end
    foreach (pids[q]) begin
      int count, untold;
      real worst;
      count = 0;
      untold = 0;
      worst = 0.0;
      following = 0;
      foreach (order[j]) begin
        pcr_sample_t y;
        real t, delay, low, high, miss, offset;
        int earlier, later;
        y = pcr_samples[order[j]];
        t = y.out_ns;
        if (y.pid != pids[q] || y.outlier || t < from_ns || t > to_ns) continue;
        while (following < ref_ns.size() && ref_ns[following] <= t) following++;
        earlier = following - 1;
        if (earlier >= 0 && ref_ns[earlier] == t) earlier--;
        later = following < ref_ns.size() ? following : earlier;
        if (earlier < 0) earlier = later;
        low = ref_delay[earlier] < ref_delay[later] ? ref_delay[earlier] : ref_delay[later];
        high = ref_delay[earlier] < ref_delay[later] ? ref_delay[later] : ref_delay[earlier];
        delay = implied_delay_ns(y);
        if (j == moved) begin
          int nearest;
          nearest = int'($floor((delay - (low + high) / 2.0) / packet_ns + 0.5));
          delay += (most[j] + 1 - nearest) * packet_ns;
          $display("%s: flow %0d PID 0x%03h PCR of source packet %0d moved by the bench to %0d packet times", name, flow,
                   y.pid, y.source_index, most[j] + 1);
        end
        miss = 1.0e15;
        for (int k = fewest[j]; k <= most[j]; k++) begin
          real shifted, distance;
          shifted = delay - k * packet_ns;
          distance = shifted < low ? low - shifted : shifted > high ? shifted - high : 0.0;
          if (distance < miss) miss = distance;
        end
        offset = delay - (low + high) / 2.0;
        judged_known[order[j]] = fewest[j] == 0 && most[j] == 0;
        judged_miss[order[j]] = miss;
        judged_offset[order[j]] = offset;
        count++;
        if (fewest[j] != 0 || most[j] != 0) untold++;
        if (miss > worst) worst = miss;
        if (miss > SPEC_NS && shown < MISSES_SHOWN) begin
          $display("%s: flow %0d PID 0x%03h PCR of source packet %0d (stretch %0d) out at %.3f us: %.3f us off the flow's delay (%.2f packet times), %0d to %0d allowed",
                   name, flow, y.pid, y.source_index, y.stretch, t / 1000.0, offset / 1000.0, offset / packet_ns, fewest[j], most[j]);
          shown++;
        end
        if (miss > flow_worst) begin
          flow_worst = miss;
          flow_worst_offset = offset;
          flow_worst_index = j;
        end
      end
      $display("%s: flow %0d PID 0x%03h: %0d PCRs, %0d of them before their stretch was told, largest miss %.1f ns", name, flow,
               pids[q], count, untold, worst);
      if (count < least) short_pids = {short_pids, $sformatf(" 0x%03h (%0d)", pids[q], count)};
    end
    if (flow_worst > SPEC_NS) begin
      pcr_sample_t y;
      y = pcr_samples[order[flow_worst_index]];
      fail($sformatf("%s: flow %0d PID 0x%03h PCR of source packet %0d out at %.3f us is %.3f us off the flow's delay (%.2f packet times), %0d to %0d allowed",
                     name, flow, y.pid, y.source_index, y.out_ns / 1000.0, flow_worst_offset / 1000.0,
                     flow_worst_offset / packet_ns, fewest[flow_worst_index], most[flow_worst_index]));
    end
    if (short_pids != "") fail($sformatf("%s: flow %0d has fewer than %0d PCRs judged on PIDs%s", name, flow, least, short_pids));
  endfunction

  // Frames of seven packets (four in five) or of one to six, each opening with a PCR of the PCR
  // PID, and two other programs in half of the other packets. The first two frames hold seven
  // packets, so pacing starts with the second frame and runs 2.5 packet times plus its delay
  // variation behind the anchors' line until the first anchor leaves.
  task automatic set_early_offsets_source(int flow);
    frame_min[flow] = 1;
    frame_max[flow] = 7;
    long_percent[flow] = 80;
    size_plan[flow] = '{7, 7};
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 1;
    for (int p = 0; p < 2; p++) begin
      program_every[flow][p] = 4;
      program_phase[flow][p] = 1 + 2 * p;
      program_offset[flow][p] = {$urandom, $urandom} % PCR_MOD;
    end
    src_lead_ns[flow] = 6.0 * src_period[flow] / 0.027;
  endtask

  // Flow 0: the reset configuration at 38.81 Mb/s with GEARS 0 and BLOCK 1 and 0 to 100 us of delay
  // variation. The flow aligns while its packets still leave on the START_FILL schedule, and the
  // other PIDs take their offsets from some of those packets. The case ends once each PID has 8
  // PCRs out after lock.
  task automatic early_offsets_case(int flow);
    real lock_ns, until_ns;
    loop_gain[flow] = loop_gain_word(1, 10, 15, 0, 2, 12, 14);
    pdv_ns[flow] = 100000.0;
    set_early_offsets_source(flow);
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 2500000.0, lock_ns);
    until_ns = $realtime + 2500000.0;
    while ((pcrs_out_since(flow, pcr_pid[flow], lock_ns) < DELAY_PCRS
            || pcrs_out_since(flow, program_pid[flow][0], lock_ns) < DELAY_PCRS
            || pcrs_out_since(flow, program_pid[flow][1], lock_ns) < DELAY_PCRS) && $realtime < until_ns) #10000;
    src_on[flow] = 0;
    check_implied_delay("early_offsets", flow, lock_ns, $realtime, DELAY_PCRS);
    check_accuracy("early_offsets", flow, lock_ns, $realtime);
  endtask

  // Flow 1: the same at one packet every 2.4 us with START_FILL 8, GEARS 0, BLOCK 0 and up to 5 us
  // of delay variation. Three frames are lost in the network, each counted at the size of the
  // frame taken before it, and then the PCR PID alone jumps, so that the flow restarts and every
  // other PID learns again.
  task automatic early_offsets_fast_case(int flow);
    real lock_ns, restart_ns;
    fast_flow(flow, 2.4);
    start_fill[flow] = 5'd8;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pdv_ns[flow] = 5000.0;
    set_early_offsets_source(flow);
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    for (int k = 0; k < 3; k++) begin
      #40000;
      lose_frames[flow] = 1;
    end
    #60000;
    disc_alone[flow] = 1;
    disc_jump[flow] = RESTART_JUMP;
    #100000;
    src_on[flow] = 0;

    restart_ns = $realtime;
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow == flow && pcr_samples[i].disc && pcr_samples[i].out_ns < restart_ns) restart_ns = pcr_samples[i].out_ns;
    end
    check_implied_delay("early_offsets before the restart", flow, lock_ns, restart_ns - 1.0, 0, 0);
    check_implied_delay("early_offsets after the restart", flow, restart_ns, $realtime, 0, 0);
    check_implied_delay("early_offsets", flow, lock_ns, $realtime, DELAY_PCRS);
    check_accuracy("early_offsets", flow, lock_ns, $realtime);
  endtask

  // The PCR PID's program on a clock 24 ppm slow and two other programs, each with a PCR in one
  // packet of four, frames of 1 to 7 packets every 2.8 us and no loss. RATE_NOM is the slow
  // clock's, so the recovered clock follows the PCR PID from the start. The other programs begin
  // 20 us after lock, when every packet leaves on the anchors' schedule.
  task automatic set_slow_source(int flow);
    fast_flow(flow, 2.8);
    frame_max[flow] = 7;
    src_ppm[flow] = SLOW_PPM;
    rate_nom[flow] = 32'(longint'(real'(32'h21C00000) * (1.0 + SLOW_PPM * 1.0e-6) + 0.5));
    loop_gain[flow] = loop_gain_word(1, 10, 15, 0, 2, 12, 14);
    pcr_every[flow] = 4;
    for (int p = 0; p < 2; p++) begin
      program_every[flow][p] = 4;
      program_phase[flow][p] = 1 + p;
      program_offset[flow][p] = {$urandom, $urandom} % PCR_MOD;
      program_from[flow][p] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
  endtask

  task automatic start_slow_programs(int flow, real lock_ns);
    #(lock_ns + 20000.0 - $realtime);
    for (int p = 0; p < 2; p++) program_from[flow][p] = src_index[flow];
  endtask

  // Flow 2: the second program on a clock 24 ppm fast, the third on the PCR PID's. The second
  // program's d stays put only if its PCRs keep their own clock. 48 ppm apart it leaves PLACE_NS
  // only after about 4 ms, which is more than a gate-level run of the bench can take, so the case
  // runs 3 ms from that program's first PCR out (+own_clock_ns sets another length) and also
  // bounds the drift of d at 5 ppm, well above the fitted slope's noise of about 1 ppm.
  task automatic own_clock_case(int flow);
    real lock_ns, first_ns, length_ns;
    length_ns = OWN_CLOCK_NS;
    void'($value$plusargs("own_clock_ns=%f", length_ns));
    set_slow_source(flow);
    program_ppm[flow][0] = ((1.0 + FAST_PPM * 1.0e-6) / (1.0 + SLOW_PPM * 1.0e-6) - 1.0) * 1.0e6;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    start_slow_programs(flow, lock_ns);
    first_ns = $realtime + 200000.0;
    while (pcrs_out_since(flow, program_pid[flow][0], lock_ns) == 0 && $realtime < first_ns) #1000;
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow == flow && pcr_samples[i].pid == program_pid[flow][0] && pcr_samples[i].out_ns >= lock_ns) begin
        first_ns = pcr_samples[i].out_ns;
        break;
      end
    end
    #(first_ns + length_ns - $realtime);
    src_on[flow] = 0;
    check_implied_delay("own_clock", flow, lock_ns, $realtime, DELAY_PCRS, 1, DRIFT_PPM);
    check_accuracy("own_clock", flow, lock_ns, $realtime);
  endtask

  // LOST FRAMES
  // A flow at a drawn 1.8 to 3.0 us a packet with START_FILL 8, BLOCK 0 and GEARS 0, a target
  // delay of six packet times plus 10 to 14 us, and 2 to 6 us of network delay, in frames of 1 to
  // 7 packets.
  task automatic set_loss_flow(int flow);
    fast_flow(flow, 1.8 + 0.1 * ($urandom % 13));
    frame_max[flow] = 7;
    start_fill[flow] = 5'd8;
    target_delay[flow] = 24'(longint'(6.0 * src_period[flow] + 27.0 * (10.0 + 4.0 * ($urandom % 1001) / 1000.0) + 0.5));
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pdv_ns[flow] = 4000.0;
  endtask

  // TABLE OVERFLOW
  // All four flows lose frames as set_loss_flow sets them up, with a PCR of the PCR PID opening
  // one frame in eight and other programs on the PCR PID's clock, each on a PID of its own and
  // together with PCRs in a third of the other packets. Each flow loses a frame in the middle of
  // the eight frames between two PCRs of the PCR PID, now and then, each of a size other than the
  // frame before it: seven after a frame of three or fewer, one after a frame of four or more.
  // Every PCR is judged by its stretch.
  //   - table_overflow: four programs a flow, each in one packet of twelve, and three losses a
  //     flow (16 PIDs with PCRs in the group, half the offset table);
  //   - program_table: eight programs a flow, each in one packet of 24, and four losses a flow.
  //     The 32 PIDs with PCRs fill the offset table exactly, so no PID may lose its entry to
  //     another, and a PID that has had PCRs leave on their places must tell its stretch's count.
  localparam int OVERFLOW_LOSSES = 3;
  localparam int OVERFLOW_LEAST = 3;
  localparam int FULL_PROGRAMS = 8;
  localparam int FULL_LOSSES = 4;

  task automatic table_overflow_flow(string name, int flow, int losses);
    real lock_ns;
    $display("%s: flow %0d at %.1f us a packet, TARGET_DELAY %0d ticks", name, flow, src_period[flow] / 27.0,
             target_delay[flow]);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #40000;
    for (int k = 0; k < losses; k++) begin
      while (frame_number[flow] % 8 != 3) #100;
      size_plan[flow].push_back(src_index[flow] - waiting_index[flow] <= 3 ? -7 : -1);
      #80000;
    end
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);
    check_stretch_delay(name, flow, lock_ns, $realtime, OVERFLOW_LEAST);
  endtask

  task automatic table_overflow_case(string name, int programs, int losses);
    judged_known.delete();
    judged_miss.delete();
    judged_offset.delete();
    for (int f = 0; f < N; f++) begin
      set_loss_flow(f);
      pcr_every[f] = 0;
      pcr_frame_every[f] = 8;
      for (int p = 0; p < programs; p++) begin
        program_every[f][p] = 3 * programs;
        program_phase[f][p] = 1 + 3 * p;
        program_offset[f][p] = {$urandom, $urandom} % PCR_MOD;
      end
      src_on[f] = 1;
      program_flow(f);
      enable_flow(f, 1);
    end
    start_sources();
    fork
      table_overflow_flow(name, 0, losses);
      table_overflow_flow(name, 1, losses);
      table_overflow_flow(name, 2, losses);
      table_overflow_flow(name, 3, losses);
    join
    stretch_summary(name);
  endtask

  // Totals of check_stretch_delay over the group. A run whose stretches left no PCR of another
  // PID with a known place has not tried what it is for, and fails.
  function automatic void stretch_summary(string name);
    int judged, untold, known_after_loss;
    real worst_miss, worst_known;
    judged = 0;
    untold = 0;
    known_after_loss = 0;
    worst_miss = 0.0;
    worst_known = 0.0;
    foreach (judged_miss[i]) begin
      pcr_sample_t y;
      real offset;
      y = pcr_samples[i];
      offset = judged_offset[i] < 0 ? -judged_offset[i] : judged_offset[i];
      judged++;
      if (!judged_known[i]) untold++;
      if (judged_miss[i] > worst_miss) worst_miss = judged_miss[i];
      if (judged_known[i] && offset > worst_known) worst_known = offset;
      if (judged_known[i] && y.stretch > 0 && y.pid != pcr_pid[y.flow] && stretches[y.flow][y.stretch - 1].assumed > 0) begin
        known_after_loss++;
      end
    end
    $display("%s: %0d PCRs judged, %0d before their stretch was told, %0d of other PIDs with a known place after a lost frame",
             name, judged, untold, known_after_loss);
    $display("%s: largest miss %.3f us, largest offset of a PCR with a known place %.3f us", name, worst_miss / 1000.0,
             worst_known / 1000.0);
    if (known_after_loss == 0) fail($sformatf("%s: not exercised: no PCR of another PID left with a known place after a lost frame", name));
  endfunction

  // STRETCH CAUSES
  // Short directed cases, each on one flow and for one way in which the restamp has been seen to
  // miss the rule that check_stretch_delay applies, on the input of table_overflow. Each flow runs as
  // set_loss_flow sets it up, at a fixed packet time and with a fixed 2 us of network delay, in
  // frames of four packets with a PCR of the PCR PID opening one in four, and a steady program
  // (CAUSE_STEADY) with a PCR in one packet of three, whose PID learns its offset from the places
  // on the line. 40 us after lock, the frames that follow a PCR of the PCR PID follow a plan of
  // sizes (negative for a frame lost in the network, which the writer counts at the size of the
  // frame before it) and of the PCR of each packet (pid_plan), which may use a fresh program
  // (CAUSE_FRESH) on a PID of its own. Frames of four follow the plan. Every PCR output after lock
  // is judged by check_stretch_delay. Each case also names the PCRs it aims at, by their packets
  // at the source: each must have left with a known place (else the case fails as not exercised),
  // and the case prints how far each lies from its place.
  //   - stretch_queued (flow 0, 2.3 us a packet): a frame of one packet lost after a frame of
  //     five (count 4 over); the next frame opens with a PCR of the fresh PID (no place before),
  //     and one of the steady PID follows it, which has its entry and can tell. The fresh PCR
  //     leaves first, after the steady one arrived, so it has a known place that only a PCR held
  //     from its arrival gives. The next PCR of the PCR PID comes 20 packets after the fresh one,
  //     after it has left. The frame of five ends with a steady PCR, which is held until it
  //     leaves, so the teller takes the flow's second held place. Two frames without PCRs ahead
  //     of it let every PCR held before leave first. The teller sits on the first of the seven
  //     packets after the fresh one whose extension lies from 128 to 255, so that a held
  //     extension is used in all its bits.
  //   - stretch_learn (flow 1, 2.5 us a packet): a frame of one lost after a frame of three (count
  //     2 over), told by the steady PID; the fresh PID's PCRs that follow are placed by that count
  //     and have no exact place. Five frames later a frame of one is lost after a frame of four
  //     (count 3 over, 5 in all), and the first PCR after it is the fresh PID's, which had PCRs
  //     leave with their places and so tells once it has learned from a told count. The
  //     next PCR of the PCR PID comes 16 packets later, so that no anchor is queued behind that
  //     PCR when it is taken, which would give it an exact place.
  //   - stretch_burst (flow 1, 2.9 us a packet): a frame of one lost after a frame of five (count
  //     4 over), told by the steady PID in the next frame of three, whose last packet holds a PCR
  //     of the fresh PID that leaves on its carry; then a frame of three with PCRs of an unseen PID
  //     (CAUSE_UNSEEN, no PCR before), the steady PID and the fresh PID, a frame of one lost (count 2
  //     over) and a frame opened by a PCR of the PCR PID. Its anchor falls due with the frame of
  //     three still queued, four packet times late on their carries, and releases them at once
  //     with a loss between them and the anchor, so that each is placed from the carry it was
  //     owed after the anchor's due time. The unseen PID has no entry to search with, so only the
  //     stretch's count less those owed carries gives its PCR the place.
  //   - stretch_underflow (flow 3, 2.2 us a packet): a frame of seven lost after a frame of one
  //     (count 6 under), told by the steady PID in the next frame of three; the next frame, of
  //     seven, comes 8 us late, the carries run out of packets and the flow underflows; it starts
  //     again with the next frame, of four packets without PCRs. Its first take opens a stretch
  //     that nothing can tell yet. The fresh PID's PCRs come in the frame after and leave first,
  //     and a steady one after them, so that the count told before the underflow must not place
  //     them.
  localparam int CAUSE_STEADY = 0;
  localparam int CAUSE_FRESH = 1;
  localparam int CAUSE_UNSEEN = 2;
  localparam real CAUSE_MARGIN_US = 12.0;
  localparam int CAUSE_LEAST = 1;
  localparam int NP = PLAN_NONE;
  localparam int LP = PLAN_LOOP;
  localparam int SP = CAUSE_STEADY;
  localparam int FP = CAUSE_FRESH;
  localparam int UP = CAUSE_UNSEEN;

  // stretch_queued: packets of its plan, and where the held steady PCR and the fresh one lie
  localparam int QUEUED_PACKETS = 38;
  localparam int QUEUED_HELD = 12;
  localparam int QUEUED_FRESH = 14;

  // The PCR of a program at a source packet, as next_frame makes it.
  function automatic logic [41:0] program_pcr(int flow, int p, longint index);
    return ticks_to_pcr(pcr_base[flow] + program_offset[flow][p] + program_ticks(flow, p, index));
  endfunction

  task automatic set_cause_flow(int flow, real period_us);
    fast_flow(flow, period_us);
    start_fill[flow] = 5'd8;
    target_delay[flow] = 24'(longint'(6.0 * src_period[flow] + 27.0 * CAUSE_MARGIN_US + 0.5));
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pdv_ns[flow] = 0.0;
    frame_min[flow] = 4;
    frame_max[flow] = 4;
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 4;
    program_every[flow][CAUSE_STEADY] = 3;
    program_phase[flow][CAUSE_STEADY] = 1;
    program_offset[flow][CAUSE_STEADY] = {$urandom, $urandom} % PCR_MOD;
    program_offset[flow][CAUSE_FRESH] = {$urandom, $urandom} % PCR_MOD;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
  endtask

  // Once the source has made a frame opened by a PCR of the PCR PID, the next frames take the
  // plan. first is the source packet of the plan's first packet, first_frame its frame number.
  task automatic start_plan(string name, int flow, int sizes[$], int pcrs[$], output longint first,
                            output longint first_frame);
    int total;
    total = 0;
    foreach (sizes[k]) total += sizes[k] < 0 ? -sizes[k] : sizes[k];
    if (total != pcrs.size()) fail($sformatf("%s: plan of %0d packets with %0d PCR entries", name, total, pcrs.size()));
    while (frame_number[flow] % pcr_frame_every[flow] != 1) #100;
    first = src_index[flow];
    first_frame = frame_number[flow];
    size_plan[flow] = sizes;
    pid_plan[flow] = pcrs;
    $display("%s: flow %0d at %.1f us a packet, TARGET_DELAY %0d ticks, plan of %0d frames from source packet %0d at %.3f us",
             name, flow, src_period[flow] / 27.0, target_delay[flow], sizes.size(), first, $realtime / 1000.0);
  endtask

  // After the plan, frames of four for 60 us, then the source stops and the queue drains.
  task automatic end_plan(int flow);
    while (size_plan[flow].size() != 0) #100;
    #60000;
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);
  endtask

  function automatic int sample_of(int flow, longint source_index);
    foreach (pcr_samples[i]) if (pcr_samples[i].flow == flow && pcr_samples[i].source_index == source_index) return i;
    return -1;
  endfunction

  // The PCRs aimed at, by source packet: each must have left after lock with a known place.
  // Prints each one's offset from the flow's delay, and how many lie off their place.
  function automatic void check_aimed(string name, int flow, longint aimed[$]);
    int missed;
    real packet_ns;
    packet_ns = src_period[flow] / 0.027;
    missed = 0;
    foreach (aimed[k]) begin
      int i;
      i = sample_of(flow, aimed[k]);
      if (i < 0 || !judged_known.exists(i)) begin
        fail($sformatf("%s: not exercised: flow %0d no PCR of source packet %0d judged", name, flow, aimed[k]));
        continue;
      end
      $display("%s: flow %0d aimed PCR of source packet %0d, PID 0x%03h, arrived %.3f us, out %.3f us: %.3f us off the flow's delay (%.2f packet times)%s",
               name, flow, aimed[k], pcr_samples[i].pid, pcr_samples[i].arrival_ns / 1000.0, pcr_samples[i].out_ns / 1000.0,
               judged_offset[i] / 1000.0, judged_offset[i] / packet_ns, judged_miss[i] > SPEC_NS ? ", MISSED" : "");
      if (!judged_known[i]) fail($sformatf("%s: not exercised: flow %0d PCR of source packet %0d left before its stretch was told",
                                           name, flow, aimed[k]));
      if (judged_miss[i] > SPEC_NS) missed++;
    end
    $display("%s: flow %0d VERDICT %s: %0d of %0d aimed PCRs with a known place lie more than %.0f ns off it", name, flow,
             missed == 0 ? "on place" : "OFF PLACE", missed, aimed.size(), SPEC_NS);
  endfunction

  // Index in pcr_samples of the first teller of a PCR's stretch, -1 for none.
  function automatic int teller_of_sample(int flow, int i);
    int key;
    key = flow * 65536 + pcr_samples[i].stretch;
    return stretch_teller.exists(key) ? stretch_teller[key] : -1;
  endfunction

  task automatic stretch_queued_case(int flow);
    real lock_ns;
    longint f, frame;
    int x, y, teller;
    int pcrs[$];
    logic [41:0] extension;
    set_cause_flow(flow, 2.3);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #40000;

    // 4 | 4 | 5 ending in S | lost 1 | F, then S in one of the next seven | 4 x 4 | anchor
    while (frame_number[flow] % pcr_frame_every[flow] != 1) #100;
    for (teller = QUEUED_FRESH + 1; teller < QUEUED_FRESH + 8; teller++) begin
      extension = program_pcr(flow, CAUSE_STEADY, src_index[flow] + teller);
      if (extension[7]) break;
    end
    if (!extension[7]) fail($sformatf("stretch_queued: not exercised: flow %0d no steady extension from 128 to 255", flow));
    repeat (QUEUED_PACKETS) pcrs.push_back(NP);
    pcrs[QUEUED_HELD] = SP;
    pcrs[QUEUED_FRESH] = FP;
    pcrs[teller] = SP;
    pcrs[QUEUED_PACKETS - 4] = LP;
    start_plan("stretch_queued", flow, '{4, 4, 5, -1, 4, 4, 4, 4, 4, 4}, pcrs, f, frame);
    $display("stretch_queued: flow %0d steady PCR of source packet %0d, extension %0d", flow, f + teller, extension[8:0]);
    end_plan(flow);
    check_stretch_delay("stretch_queued", flow, lock_ns, $realtime, CAUSE_LEAST);
    check_aimed("stretch_queued", flow, '{f + QUEUED_FRESH});
    x = sample_of(flow, f + QUEUED_FRESH);
    y = sample_of(flow, f + teller);
    if (x < 0 || y < 0 || teller_of_sample(flow, x) != y || pcr_samples[x].out_ns >= pcr_samples[y].out_ns) begin
      fail($sformatf("stretch_queued: not exercised: flow %0d the steady PID's PCR of source packet %0d is not the first teller queued behind the fresh one",
                     flow, f + teller));
    end
  endtask

  task automatic stretch_learn_case(int flow);
    real lock_ns;
    longint f, frame;
    int x;
    set_cause_flow(flow, 2.5);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #40000;
    // 3 | lost 1 | S F - F | 4 x 4 | lost 1 | F - S | 4 x 4 | anchor
    start_plan("stretch_learn", flow, '{3, -1, 4, 4, 4, 4, 4, -1, 3, 4, 4, 4, 4, 4},
               '{NP, NP, NP,  NP,  SP, FP, NP, FP,  NP, NP, NP, NP,  NP, NP, NP, NP,  NP, NP, NP, NP,  NP, NP, NP, NP,
                 NP,  FP, NP, SP,  NP, NP, NP, NP,  NP, NP, NP, NP,  NP, NP, NP, NP,  NP, NP, NP, NP,  LP, NP, NP, NP}, f, frame);
    end_plan(flow);
    check_stretch_delay("stretch_learn", flow, lock_ns, $realtime, CAUSE_LEAST);
    check_aimed("stretch_learn", flow, '{f + 5, f + 7, f + 25});
    x = sample_of(flow, f + 25);
    if (x < 0 || teller_of_sample(flow, x) != x) begin
      fail($sformatf("stretch_learn: not exercised: flow %0d the fresh PID's PCR of source packet %0d is not the first teller of its stretch",
                     flow, f + 25));
    end
  endtask

  task automatic stretch_burst_case(int flow);
    real lock_ns, packet_ns;
    longint f, frame;
    int a, b;
    set_cause_flow(flow, 2.9);
    program_offset[flow][CAUSE_UNSEEN] = (program_offset[flow][CAUSE_FRESH] + PCR_MOD / 3) % PCR_MOD;
    packet_ns = src_period[flow] / 0.027;
    wait_flow_locked(flow, 400000.0, lock_ns);
    #40000;
    // 5 | lost 1 | S - F | U S F | lost 1 | anchor - - -
    start_plan("stretch_burst", flow, '{5, -1, 3, 3, -1, 4},
               '{NP, NP, NP, NP, NP,  NP,  SP, NP, FP,  UP, SP, FP,  NP,  LP, NP, NP, NP}, f, frame);
    end_plan(flow);
    check_stretch_delay("stretch_burst", flow, lock_ns, $realtime, CAUSE_LEAST);
    check_aimed("stretch_burst", flow, '{f + 8, f + 9, f + 10, f + 11});
    a = sample_of(flow, f + 10);
    b = sample_of(flow, f + 11);
    if (a < 0 || b < 0 || pcr_samples[b].out_ns - pcr_samples[a].out_ns > packet_ns / 2.0) begin
      fail($sformatf("stretch_burst: not exercised: flow %0d source packets %0d and %0d did not leave in one burst", flow, f + 10,
                     f + 11));
    end else begin
      $display("stretch_burst: flow %0d source packets %0d and %0d left %.3f us apart, a packet time is %.3f us", flow, f + 10,
               f + 11, (pcr_samples[b].out_ns - pcr_samples[a].out_ns) / 1000.0, packet_ns / 1000.0);
    end
  endtask

  task automatic stretch_underflow_case(int flow);
    real lock_ns, stop_ns, start_ns;
    longint f, frame;
    int teller;
    logic [31:0] status, underflows;
    set_cause_flow(flow, 2.2);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #40000;
    // 1 | lost 7 | S - - | 7, 8 us late | 4 | F - F S | F - - - | 4 | 4 | anchor
    start_plan("stretch_underflow", flow, '{1, -7, 3, 7, 4, 4, 4, 4, 4, 4},
               '{NP,  NP, NP, NP, NP, NP, NP, NP,  SP, NP, NP,  NP, NP, NP, NP, NP, NP, NP,  NP, NP, NP, NP,
                 FP, NP, FP, SP,  FP, NP, NP, NP,  NP, NP, NP, NP,  NP, NP, NP, NP,  LP, NP, NP, NP}, f, frame);
    while (frame_number[flow] < frame + 3) #100;
    hold_until_ns[flow] = src_time_ns(flow, f + 17) + net_delay_ns + 8000.0;
    stop_ns = -1.0;
    start_ns = -1.0;
    while (size_plan[flow].size() != 0 || (start_ns < 0.0 && $realtime < hold_until_ns[flow] + 100000.0)) begin
      cfg_read(flow_reg(flow, FLOW_STATUS), status);
      if (status[2] !== 1'b1 && stop_ns < 0.0) stop_ns = $realtime;
      if (status[2] === 1'b1 && stop_ns >= 0.0 && start_ns < 0.0) start_ns = $realtime;
      #500;
    end
    cfg_read(flow_reg(flow, CNT_UNDERFLOW), underflows);
    $display("stretch_underflow: flow %0d output stopped at %.3f us and ran again at %.3f us, CNT_UNDERFLOW %0d", flow,
             stop_ns / 1000.0, start_ns / 1000.0, underflows);
    end_plan(flow);
    check_stretch_delay("stretch_underflow", flow, lock_ns, $realtime, CAUSE_LEAST);
    check_aimed("stretch_underflow", flow, '{f + 22, f + 24, f + 25, f + 26});
    if (start_ns < 0.0 || underflows == 0) begin
      fail($sformatf("stretch_underflow: not exercised: flow %0d did not underflow and start again", flow));
    end else begin
      foreach (pcr_samples[i]) begin
        if (pcr_samples[i].flow == flow && pcr_samples[i].source_index >= f + 22 && pcr_samples[i].source_index <= f + 26
            && pcr_samples[i].out_ns < start_ns - 1000.0) begin
          fail($sformatf("stretch_underflow: not exercised: flow %0d PCR of source packet %0d out at %.3f us, before the flow ran again",
                         flow, pcr_samples[i].source_index, pcr_samples[i].out_ns / 1000.0));
        end
      end
      // the stretch opens before its teller arrives
      teller = sample_of(flow, f + 25);
      if (teller < 0 || pcr_samples[teller].arrival_ns < start_ns + src_period[flow] / 0.027) begin
        fail($sformatf("stretch_underflow: not exercised: flow %0d steady PCR of source packet %0d arrived before the first take after the start",
                       flow, f + 25));
      end
    end
  endtask

  // STRETCH TURN
  // Flow 3, as set_cause_flow sets it up at 2.6 us a packet, with nine programs besides the PCR
  // PID's, on PIDs of their own, each with a PCR in one packet of 27 in turn: a PCR in one packet
  // of three. The nine PIDs keep their entries, since the offset table holds 32 and the other
  // lanes never hold more than seven beside them, so the table is never full here (the offset
  // table case covers a full table). Every PID has PCRs leave with their places on the line. 110 us after lock, right after a frame opened by a PCR of the
  // PCR PID, a frame of one is lost after a frame of five (count 4 over) and six frames of four
  // follow with the programs' PCRs and none of the PCR PID. The first PCR after the loss shows the
  // place (its PID had PCRs leave with their places), so it and every PCR after it must take the
  // count; the PCRs aimed at are those of the first 16 packets after the loss, taken before
  // the next anchor arrives (a PID without an entry cannot tell the count).
  localparam int TURN_PROGRAMS = 9;

  task automatic stretch_turn_case(int flow);
    real lock_ns;
    longint f;
    longint aimed[$];
    int first;
    set_cause_flow(flow, 2.6);
    for (int p = 0; p < TURN_PROGRAMS; p++) begin
      program_every[flow][p] = 3 * TURN_PROGRAMS;
      program_phase[flow][p] = 1 + 3 * p;
      program_offset[flow][p] = {$urandom, $urandom} % PCR_MOD;
    end
    wait_flow_locked(flow, 400000.0, lock_ns);
    #110000;
    while (frame_number[flow] % pcr_frame_every[flow] != 1) #100;
    f = src_index[flow];
    pcr_frame_every[flow] = 0;
    size_plan[flow] = '{5, -1, 4, 4, 4, 4, 4, 4};
    $display("stretch_turn: flow %0d at %.1f us a packet, TARGET_DELAY %0d ticks, %0d PIDs with PCRs, a frame of one lost after a frame of five from source packet %0d at %.3f us",
             flow, src_period[flow] / 27.0, target_delay[flow], TURN_PROGRAMS, f, $realtime / 1000.0);
    while (size_plan[flow].size() != 0) #100;
    pcr_frame_every[flow] = 4;
    #60000;
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);
    check_stretch_delay("stretch_turn", flow, lock_ns, $realtime, CAUSE_LEAST);
    first = -1;
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow != flow || pcr_samples[i].source_index < f + 6 || pcr_samples[i].source_index >= f + 22) continue;
      aimed.push_back(pcr_samples[i].source_index);
      if (first < 0) first = i;
    end
    aimed.sort();
    check_aimed("stretch_turn", flow, aimed);
    if (aimed.size() < 2 || first < 0 || teller_of_sample(flow, first) != first) begin
      fail($sformatf("stretch_turn: not exercised: flow %0d the first PCR after the loss is not the first teller of its stretch", flow));
    end
  endtask

  // LOST JUMPS
  // One flow set up by set_loss_flow, with a second program on a time base of its own and a PCR
  // in every one of its packets (every second packet), and another PID of the PCR PID's program
  // with a PCR in 30% of the other packets. SETTLE_NS after lock a program's time base jumps by
  // n x 2^20 ticks (n from 1) plus m packet times and 1 to 6 ticks. The frame with its first PCR
  // after the jump, the one with discontinuity_indicator, is lost after a frame of the same size
  // s, so the writer counts it right. That count allows 1 - s to 7 - s packet times,
  // and m is drawn from -7 to 7, never 0, inside that range or outside it. The frame before the
  // loss follows the one with a PCR of the PCR PID, and the three after it hold seven packets, so
  // that with one such PCR in eight frames a PCR of the other PID is all but sure to arrive before
  // the next anchor.
  //   - base_jump_lost: the second program jumps, with a PCR of the PCR PID in one frame of
  //     eight, once with m inside the range (flow 1) and once outside (flow 3);
  //   - pcr_pid_jump_lost: the PCR PID's program jumps with a PCR of the PCR PID in every frame,
  //     and its other PID flags its own first PCR after the jump. The filter rejects the PCR
  //     PID's next three PCRs and restarts on the fourth, so the second program is the reference.
  // Every PCR is judged by its stretch.
  localparam int SECOND_PROGRAM = 0;
  localparam int OTHER_PID = 1;
  localparam int JUMP_LEAST = 3;

  task automatic set_jump_source(int flow, int loop_frames);
    set_loss_flow(flow);
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = loop_frames;
    program_every[flow][SECOND_PROGRAM] = 2;
    program_phase[flow][SECOND_PROGRAM] = 0;
    program_offset[flow][SECOND_PROGRAM] = {$urandom, $urandom} % PCR_MOD;
    program_percent[flow][OTHER_PID] = 30;
  endtask

  // The next frame holds a drawn number of packets, and the one after it is the lost frame of the
  // jump.
  task automatic lose_jump(string name, int flow, int jumping, bit allowed);
    int size, packets, ticks;
    longint jump;
    size = 1 + $urandom % 7;
    do packets = int'($urandom % 15) - 7;
    while (packets == 0 || (packets >= 1 - size && packets <= 7 - size) != allowed);
    ticks = int'(1 + $urandom % 6);
    if ($urandom % 2) ticks = -ticks;
    jump = (longint'(1 + $urandom % 64) << 20) + longint'($floor(packets * src_period[flow] + 0.5)) + ticks;
    size_plan[flow].push_back(size);
    while (size_plan[flow].size() != 0) #100;
    if (jumping < 0) begin
      disc_alone[flow] = 1;
      disc_with[flow] = OTHER_PID;
    end
    disc_program[flow] = jumping;
    disc_lost[flow] = 1;
    disc_jump[flow] = jump;
    size_plan[flow] = '{size, 7, 7, 7};   // the first is the lost frame's, which keeps the size of the one before
    while (disc_jump[flow] != 0) #100;
    $display("%s: flow %0d at %.1f us a packet, PID 0x%03h jumps by %0d ticks (%0d packet times %s%0d ticks) in a lost frame of %0d after one of %0d, which allows %0d to %0d",
             name, flow, src_period[flow] / 27.0, jumping < 0 ? pcr_pid[flow] : program_pid[flow][jumping], jump, packets,
             ticks < 0 ? "" : "+", ticks, size, taken_size[flow], 1 - size, 7 - size);
  endtask

  task automatic lost_jump_case(string name, int flow, int jumping, bit allowed);
    real lock_ns;
    int lost_frame;
    set_jump_source(flow, jumping < 0 ? 1 : 8);
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #(lock_ns + SETTLE_NS - $realtime);
    while (frame_number[flow] % 8 != 1) #100;
    lose_jump(name, flow, jumping, allowed);
    // three frames with a PCR of the PCR PID after the loss, so that its line is judged too
    lost_frame = frame_number[flow];
    while (frame_number[flow] < lost_frame + 25) #1000;
    #20000;
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);
    check_stretch_delay(name, flow, lock_ns, $realtime, JUMP_LEAST, jumping < 0 ? int'(program_pid[flow][SECOND_PROGRAM]) : -1);
  endtask

  // OFFSET TABLE
  // Flow 2 at 1.9 us a packet, in frames of one or two packets with a PCR of the PCR PID in one
  // packet of eight, and TABLE_PROGRAMS programs besides, one for each entry of the offset table,
  // each with a PCR in one packet of TABLE_EVERY while it runs. The table writes a PID's offset at
  // an exact place into the PID's own entry, else into the lowest free entry, else into the lowest
  // entry not in use, and with every entry in use it is not kept. An entry is in use when its PID
  // has carried a PCR, or the entry was written, in the current or the last sweep of 512 PCR
  // arrivals of the group, and a restart of the flow frees the flow's entries (specification,
  // Correction). Each step starts programs or gives them new PIDs on the next packets that no loop
  // PCR or running program uses, in the order listed, and waits until the source has made their
  // first PCRs, so that the PIDs reach the table in a known order:
  //   - programs 0 to 31 start on PIDs 0xA00 to 0xA1F and fill entries 0 to 31;
  //   - the programs stop, and once their PCRs are out the PCR PID alone jumps, so that the flow
  //     restarts and frees every entry;
  //   - programs 31 down to 0 start again on PIDs 0xD1F down to 0xD00 and fill entries 0 to 31 in
  //     that order;
  //   - one PCR of PID 0xE00 leaves on its place while every entry is in use, and takes none;
  //   - programs 0 to 2, in entries 31 to 29, stop. Flows 0, 1 and 3 then put a PCR of their PCR
  //     PIDs in every packet, at 1.2 us a packet, until AGING_ARRIVALS PCRs have arrived, more
  //     than two sweeps, so that these three entries fall out of use while the other programs,
  //     whose PCRs come every 240 arrivals or so, keep theirs;
  //   - program 2 and then program 1 take new PIDs, which replace entries 29 and 30, and leave
  //     program 0's entry 31 as it is. Program 1's new PID differs from the PCR PID in bit 4
  //     alone, and its time base lies 5,000 to 55,000 ticks from the PCR PID's, within the range
  //     of a correction, so that a PID compared wrongly with the PCR PID is restamped onto the PCR
  //     PID's time base, about a millisecond off.
  // The 32 PIDs that carry PCRs then hold the table, if each of those rules holds: a restart that
  // frees nothing, a fill from the top, a new PID that takes an entry in use, or new PIDs that
  // take entry 31 first each leave a tried PID without its entry. Each is then tried in turn,
  // program 0 first, whose PID has carried no PCR since it stopped: after a frame of two packets a
  // frame of one or three is lost in the network, which the writer counts one packet wrong either
  // way, and the next frame, of two, opens with the PID's PCR. No other PCR comes until the last
  // of them. A PCR that follows a loss is never held, so nothing else can tell the count, and only
  // the PID's own entry finds it; a PID without one falls back on the count before the loss, a
  // packet time off. Every PCR of the flow, on any PID, must imply the PCR PID's delay within
  // PLACE_NS.
  localparam int TABLE_PROGRAMS = 32;
  localparam int TABLE_EVERY = 40;
  localparam int TABLE_STOPPED = 3;
  localparam int AGING_ARRIVALS = 1100;
  localparam real HELPER_PERIOD_US = 1.2;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // The programs start or take the new PIDs in the order given, each on the first free packet
  // after the last one's, from the next frame that the source makes.
  task automatic table_programs(int flow, int programs[$], logic [12:0] pids[$]);
    longint index;
    int sent[$];
    bit waiting;
    index = src_index[flow];
    foreach (programs[k]) begin
      int p;
      bit taken;
      p = programs[k];
      do begin
        taken = index % pcr_every[flow] == 0;
        for (int q = 0; q < TABLE_PROGRAMS; q++) begin
          if (q != p && program_from[flow][q] != NEVER && int'(index % TABLE_EVERY) == program_phase[flow][q]) taken = 1;
        end
        if (taken) index++;
      end while (taken);
      sent.push_back(program_sent[flow][p]);
      program_pid[flow][p] = pids[k];
      program_phase[flow][p] = int'(index % TABLE_EVERY);
      program_from[flow][p] = index;
      index++;
    end
    do begin
      #100;
      waiting = 0;
      foreach (programs[k]) if (program_sent[flow][programs[k]] == sent[k]) waiting = 1;
    end while (waiting);
  endtask

  // Waits until a PCR of the flow made from the given source packet on has left.
  task automatic wait_out_from(int flow, longint index);
    bit seen;
    seen = 0;
    while (!seen) begin
      #500;
      for (int i = pcr_samples.size() - 1; i >= 0; i--) begin
        if (pcr_samples[i].flow != flow) continue;
        seen = pcr_samples[i].source_index >= index;
        break;
      end
    end
  endtask

  task automatic offset_table_case(int flow);
    real lock_ns, relock_ns;
    int programs[$];
    logic [12:0] pids[$];
    int sizes[$], pcrs[$];
    longint tried[$];
    longint index;
    longint arrivals;
    fast_flow(flow, 1.9);
    frame_max[flow] = 2;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pcr_every[flow] = 8;
    for (int p = 0; p < TABLE_PROGRAMS; p++) begin
      program_every[flow][p] = TABLE_EVERY;
      program_offset[flow][p] = {$urandom, $urandom} % PCR_MOD;
      program_from[flow][p] = NEVER;
    end
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);

    // first fill
    for (int p = 0; p < TABLE_PROGRAMS; p++) begin
      programs.push_back(p);
      pids.push_back(13'h0A00 + 13'(p));
    end
    table_programs(flow, programs, pids);

    // restart
    for (int p = 0; p < TABLE_PROGRAMS; p++) program_from[flow][p] = NEVER;
    wait_out_from(flow, src_index[flow]);
    disc_alone[flow] = 1;
    disc_jump[flow] = RESTART_JUMP;
    while (disc_jump[flow] != 0) #100;
    wait_out_from(flow, src_index[flow]);
    wait_flow_locked(flow, 400000.0, relock_ns);

    // fill in the other order, then a PID with every entry in use
    programs.delete();
    pids.delete();
    for (int p = TABLE_PROGRAMS - 1; p >= 0; p--) begin
      programs.push_back(p);
      pids.push_back(13'h0D00 + 13'(p));
    end
    table_programs(flow, programs, pids);
    single_offset[flow] = {$urandom, $urandom} % PCR_MOD;
    single_pid[flow] = 13'h0E00;
    while (single_pid[flow] != 0) #100;

    // three entries fall out of use
    for (int p = 0; p < TABLE_STOPPED; p++) program_from[flow][p] = NEVER;
    wait_out_from(flow, src_index[flow]);
    arrivals = pcr_arrivals;
    for (int f = 0; f < N; f++) begin
      if (f == flow) continue;
      fast_flow(f, HELPER_PERIOD_US);
      program_flow(f);
      enable_flow(f, 1);
      start_source(f);
    end
    while (pcr_arrivals < arrivals + AGING_ARRIVALS) #1000;
    for (int f = 0; f < N; f++) if (f != flow) src_on[f] = 0;
    $display("offset_table: %0d PCR arrivals in the group since programs 0 to %0d stopped, at %.3f us", pcr_arrivals - arrivals,
             TABLE_STOPPED - 1, $realtime / 1000.0);

    // new PIDs replace the lowest entries not in use
    program_offset[flow][1] = longint'(5000 + $urandom % 50001);
    if ($urandom % 2) program_offset[flow][1] = PCR_MOD - program_offset[flow][1];
    table_programs(flow, '{2, 1}, '{13'h0B02, pcr_pid[flow] ^ 13'h0010});

    // The tries start once the new PIDs have their entries, since the arrival of program 0's PCR
    // puts its entry back in use.
    wait_out_from(flow, src_index[flow]);

    // one PCR of each PID after a loss
    sizes = '{2};
    pcrs = '{NP, NP};
    index = src_index[flow] + 2;
    for (int p = 0; p < TABLE_PROGRAMS; p++) begin
      int lost;
      lost = p % 2 == 0 ? 1 : 3;
      sizes.push_back(-lost);
      sizes.push_back(2);
      repeat (lost) pcrs.push_back(NP);
      pcrs.push_back(p);
      pcrs.push_back(NP);
      index += lost;
      tried.push_back(index);
      index += 2;
    end
    size_plan[flow] = sizes;
    pid_plan[flow] = pcrs;
    $display("offset_table: flow %0d tries the %0d PIDs from source packet %0d at %.3f us", flow, TABLE_PROGRAMS,
             tried[0], $realtime / 1000.0);
    while (size_plan[flow].size() != 0) #100;
    wait_out_from(flow, src_index[flow] + 2 * pcr_every[flow]);

    if ($test$plusargs("table_restart_loss")) begin
      real restart_ns;
      disc_alone[flow] = 1;
      disc_jump[flow] = (64'd51 << 20) + longint'(3.0 * real'(pkt_ticks[flow]) * 135.0 / 1024.0 + 0.5);
      size_plan[flow] = '{3, -3, 3};
      while (disc_jump[flow] != 0) #100;
      restart_ns = $realtime;
      #100000;
      check_implied_delay("offset_table after the restart", flow, restart_ns, $realtime, 0);
    end
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);
    check_implied_delay("offset_table", flow, lock_ns, $realtime, 0);
    foreach (tried[k]) begin
      int i;
      i = sample_of(flow, tried[k]);
      if (i < 0) begin
        fail($sformatf("offset_table: not exercised: flow %0d no PCR of source packet %0d out", flow, tried[k]));
      end else begin
        $display("offset_table: flow %0d PID 0x%03h tried with the PCR of source packet %0d, out at %.3f us", flow, pcr_samples[i].pid,
                 tried[k], pcr_samples[i].out_ns / 1000.0);
      end
    end
    check_accuracy("offset_table", flow, lock_ns, $realtime);
  endtask

  // GAP RELEASE
  // Flow 0 at one packet every 1.9 us, in frames of 1 to 7 packets with a PCR of the PCR PID
  // opening one frame in eight, and two other programs that take every second packet. Once their
  // PIDs have learned, four times from the third frame after a PCR of the PCR PID: a frame of
  // seven, a frame of one lost (counted as seven), a frame of one, a frame of two to four packets,
  // a frame lost just ahead of the next PCR of the PCR PID, that PCR's frame of three, a frame of
  // three lost and a frame of two. The carries then run six packets behind, so the anchor falls
  // due with the frame of two to four still queued and releases it at once, and by then the frame
  // of two has put a second loss in the queue. The released packets lie the first lost frame's
  // packets further ahead of the anchor than the queue shows, so their place is not exact, and
  // their PCRs must take whole packet times from their PIDs' entries.
  task automatic gap_release_case(int flow);
    real lock_ns;
    int size;
    fast_flow(flow, 1.9);
    frame_max[flow] = 7;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 8;
    for (int p = 0; p < 2; p++) begin
      program_every[flow][p] = 4;
      program_phase[flow][p] = 1 + 2 * p;
      program_offset[flow][p] = {$urandom, $urandom} % PCR_MOD;
    end
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #60000;

    for (int k = 0; k < 4; k++) begin
      size = 2 + $urandom % 3;
      while (frame_number[flow] % 8 != 3) #100;
      lose_long_counted(flow, 1);
      size_plan[flow].push_back(size);
      size_plan[flow].push_back(size - 5);
      size_plan[flow].push_back(3);
      size_plan[flow].push_back(-3);
      size_plan[flow].push_back(2);
      #100000;
    end
    src_on[flow] = 0;
    check_implied_delay("gap_release", flow, lock_ns, $realtime, DELAY_PCRS - 2);
    check_accuracy("gap_release", flow, lock_ns, $realtime);
  endtask

  // Flow 3: as flow 2 with every program on the slow clock. SETTLE_NS after lock the second
  // program splices: its time base jumps by a whole number of 2^20 ticks plus 2,000 to
  // 30,000 ticks either way, and the frame with its first PCR after the jump, the one with
  // discontinuity_indicator, is lost in the network. That frame has the size of the frame before
  // it, so the writer counts the loss right, and the program's later PCRs come jumped and
  // unflagged.
  task automatic lost_splice_case(int flow);
    real lock_ns, splice_ns;
    longint jump;
    set_slow_source(flow);
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 300000.0, lock_ns);
    start_slow_programs(flow, lock_ns);
    #(lock_ns + SETTLE_NS - $realtime);

    jump = (longint'(1 + $urandom % 64) << 20) + 2000 + $urandom % 28001;
    if ($urandom % 2) jump = -jump;
    disc_program[flow] = 0;
    disc_lost[flow] = 1;
    disc_jump[flow] = jump;
    while (disc_jump[flow] != 0) #100;
    $display("lost_splice: flow %0d PID 0x%03h jumps by %0d ticks in a lost frame of %0d packets", flow,
             program_pid[flow][0], jump, taken_size[flow]);
    #250000;
    src_on[flow] = 0;
    check_implied_delay("lost_splice", flow, lock_ns, $realtime, DELAY_PCRS);
    check_accuracy("lost_splice", flow, lock_ns, $realtime);

    splice_ns = -1.0;
    foreach (pcr_samples[i]) if (pcr_samples[i].flow == flow && pcr_samples[i].splice) splice_ns = pcr_samples[i].out_ns;
    if (splice_ns < 0) begin
      fail($sformatf("lost_splice: flow %0d no PCR of PID 0x%03h out after the splice", flow, program_pid[flow][0]));
    end else begin
      $display("lost_splice: flow %0d PID 0x%03h: %0d PCRs out from the splice on", flow, program_pid[flow][0],
               pcrs_out_since(flow, program_pid[flow][0], splice_ns));
      if (pcrs_out_since(flow, program_pid[flow][0], splice_ns) < DELAY_PCRS) begin
        fail($sformatf("lost_splice: flow %0d fewer than %0d PCRs of PID 0x%03h out after the splice", flow, DELAY_PCRS,
                       program_pid[flow][0]));
      end
    end
  endtask

  // GEAR LOCK
  // Flow 3 at one packet every 2.7 us with START_FILL 8, BLOCK 0 and one gear of one block, in
  // frames of one to three packets that each open with a PCR of the PCR PID, and two other
  // programs in two packets of seven, with 2 to 6 us of network delay. The first PCR restarts the
  // flow, the second ends the alignment block and is the first anchor, the third ends the block of
  // gear 1, and the fourth ends a block at gear 0 several packet times before that anchor falls
  // due. A first start locks only once its first anchored packet is taken, at any GEARS, since
  // the packets ahead of that one leave on the START_FILL schedule, off the line. Locked must not
  // be seen before word 2 of that packet less TAKE_NS, the most that its take can lead its word 2,
  // and every PCR output after lock must imply the PCR PID's delay within PLACE_NS.
  localparam real TAKE_NS = 1000.0;

  task automatic gear_lock_case(int flow);
    real lock_ns, until_ns, anchor_ns;
    fast_flow(flow, 2.7);
    start_fill[flow] = 5'd8;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 1, 0, 12, 14);
    frame_min[flow] = 1;
    frame_max[flow] = 3;
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 1;
    for (int p = 0; p < 2; p++) begin
      program_every[flow][p] = 7;
      program_phase[flow][p] = 2 + 3 * p;
      program_offset[flow][p] = {$urandom, $urandom} % PCR_MOD;
    end
    pdv_ns[flow] = 4000.0;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    until_ns = $realtime + 600000.0;
    while ((pcrs_out_since(flow, program_pid[flow][0], lock_ns) < DELAY_PCRS
            || pcrs_out_since(flow, program_pid[flow][1], lock_ns) < DELAY_PCRS) && $realtime < until_ns) #10000;
    src_on[flow] = 0;

    // first anchor
    anchor_ns = -1.0;
    foreach (pcr_samples[i]) begin
      if (pcr_samples[i].flow == flow && pcr_samples[i].pid == pcr_pid[flow] && pcr_samples[i].pcr_in == event_pcr[flow][1]) begin
        anchor_ns = pcr_samples[i].out_ns;
        break;
      end
    end
    if (anchor_ns < 0.0) begin
      fail($sformatf("gear_lock: flow %0d PCR of the first anchor never out", flow));
    end else begin
      $display("gear_lock: flow %0d locked seen at %.3f us, word 2 of the first anchored packet at %.3f us", flow,
               lock_ns / 1000.0, anchor_ns / 1000.0);
      if (lock_ns < anchor_ns - TAKE_NS) begin
        fail($sformatf("gear_lock: flow %0d locked at %.3f us, %.2f us before word 2 of its first anchored packet", flow,
                       lock_ns / 1000.0, (anchor_ns - lock_ns) / 1000.0));
      end
    end

    check_implied_delay("gear_lock", flow, lock_ns, $realtime, DELAY_PCRS);
    check_accuracy("gear_lock", flow, lock_ns, $realtime);
  endtask

  // PCR PID SPLICE
  // Flows 1 and 3 at one packet every 2.9 us, in frames of 1 to 7 packets that each open with a
  // PCR of the PCR PID, and a second program on the same clock in one packet of three. SETTLE_NS
  // after lock the PCR PID's time base alone jumps, and the frame with its first PCR
  // after the jump, the one with discontinuity_indicator, is lost at the size of the frame before
  // it, so the writer counts it right. The PCR PID's next PCRs come jumped and unflagged until
  // the filter restarts at the fourth of them. The three frames after the lost one hold seven
  // packets each, so that the first of those PCRs leave before that restart, while the flow is
  // still aligned. Flow 1 jumps by a whole number of 2^20 ticks plus SPLICE_TICKS, flow 3 by
  // 2,000 to 30,000 ticks either way beyond one. Every PCR must read its program's new time
  // base at its packet's place, so each must imply the delay of the second program's PCRs around
  // it, which do not jump, as well as that of the PCR PID's.
  localparam longint SPLICE_TICKS = 29201;

  task automatic pcr_pid_splice_case(int flow, bit drawn);
    real lock_ns, splice_ns;
    longint jump;
    fast_flow(flow, 2.9);
    frame_max[flow] = 7;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 1;
    program_every[flow][0] = 3;
    program_phase[flow][0] = 1;
    program_offset[flow][0] = {$urandom, $urandom} % PCR_MOD;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 300000.0, lock_ns);
    #(lock_ns + SETTLE_NS - $realtime);

    jump = (longint'(1 + $urandom % 64) << 20) + (drawn ? 2000 + $urandom % 28001 : SPLICE_TICKS);
    if (drawn && $urandom % 2) jump = -jump;
    disc_alone[flow] = 1;
    disc_lost[flow] = 1;
    disc_jump[flow] = jump;
    size_plan[flow] = '{7, 7, 7, 7};    // the first is the lost frame's, which keeps the size of the one before
    while (disc_jump[flow] != 0) #100;
    $display("pcr_pid_splice: flow %0d PCR PID 0x%03h jumps by %0d ticks in a lost frame of %0d packets", flow,
             pcr_pid[flow], jump, taken_size[flow]);
    #200000;
    src_on[flow] = 0;
    check_implied_delay("pcr_pid_splice", flow, lock_ns, $realtime, DELAY_PCRS);
    check_implied_delay("pcr_pid_splice", flow, lock_ns, $realtime, DELAY_PCRS, 1, -1.0, int'(program_pid[flow][0]));
    check_accuracy("pcr_pid_splice", flow, lock_ns, $realtime);

    splice_ns = -1.0;
    foreach (pcr_samples[i]) if (pcr_samples[i].flow == flow && pcr_samples[i].splice) splice_ns = pcr_samples[i].out_ns;
    if (splice_ns < 0.0 || pcrs_out_since(flow, pcr_pid[flow], splice_ns) < DELAY_PCRS) begin
      fail($sformatf("pcr_pid_splice: flow %0d fewer than %0d PCRs of the PCR PID out from the splice on", flow, DELAY_PCRS));
    end
  endtask

  // NEAR PACKET JUMP
  // Flow 1 at one packet every 2.0 us (54 ticks), in frames of 1 to 7 packets that each open with a
  // PCR of the PCR PID, a target delay of 14 packet times, and a second program on the same clock
  // in one packet of three. SETTLE_NS after lock the second program's time base jumps by a whole
  // number of 2^20 ticks plus six packet times less 8 ticks (316). The frame of four that
  // carries its first PCR after the jump, with discontinuity_indicator, is lost after a frame of
  // four, so the writer counts it right. The program's next PCRs come jumped and unflagged, 8
  // ticks from six packet times off its entry's offset, although no packet has moved, and they
  // must imply the PCR PID's delay within PLACE_NS.
  //
  // Those PCRs only lack an exact place when they leave on carries after the loss and before an
  // anchor behind it is taken, which takes both anchors waiting when the frame after the loss
  // comes, so that its PCR is not anchored. The frames ahead of the loss are therefore planned:
  // three of seven, which leave at most one anchor waiting whatever came before, then 4, 7, 3, 2
  // and the frame of four. The frame after the loss holds four packets, and its PCRs of the second
  // program leave with both anchors still waiting, more than a packet time before either falls due.
  localparam int NEAR_LEAD[8] = '{7, 7, 7, 4, 7, 3, 2, 4};

  task automatic near_packet_jump_case(int flow);
    real lock_ns;
    longint jump;
    fast_flow(flow, 2.0);
    frame_max[flow] = 7;
    target_delay[flow] = 24'(longint'(14.0 * src_period[flow] + 0.5));
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 1;
    program_every[flow][0] = 3;
    program_phase[flow][0] = 1;
    program_offset[flow][0] = {$urandom, $urandom} % PCR_MOD;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 300000.0, lock_ns);
    #(lock_ns + SETTLE_NS - $realtime);

    foreach (NEAR_LEAD[k]) size_plan[flow].push_back(NEAR_LEAD[k]);
    while (size_plan[flow].size() != 0) #100;
    jump = (longint'(1 + $urandom % 64) << 20) + longint'(6.0 * src_period[flow] + 0.5) - 8;
    disc_program[flow] = 0;
    disc_lost[flow] = 1;
    disc_jump[flow] = jump;
    size_plan[flow] = '{4, 4};          // the first is the lost frame's, which keeps the size of the one before
    while (disc_jump[flow] != 0) #100;
    $display("near_packet_jump: flow %0d PID 0x%03h jumps by %0d ticks in a lost frame of %0d packets", flow,
             program_pid[flow][0], jump, taken_size[flow]);
    #150000;
    src_on[flow] = 0;
    check_implied_delay("near_packet_jump", flow, lock_ns, $realtime, DELAY_PCRS);
    check_accuracy("near_packet_jump", flow, lock_ns, $realtime);
  endtask

  // LOSS TOTAL
  // Flows 3 and 1 in frames of 1 to 7 packets, a PCR of the PCR PID opening one frame in eight,
  // and two other programs in a third of the packets. Once their PIDs have learned, the nine
  // frames from one PCR of the PCR PID to the next follow a plan with frames lost in the network,
  // each counted at the size of the frame taken before it, which differs from its own:
  //   - flow 3, a packet every 2.1 us: counts 6 over, 4 under and 6 over, 8 packets in all;
  //   - flow 1, a packet every 2.4 us: counts 5 over and 5 over, 10 packets in all.
  // Each loss alone lies within seven packet times of the line, the sum does not. The frames
  // after the last loss hold 14 and 28 packets, so that the first of them leave on the carries,
  // 8 and 10 packet times late, before the next anchor falls due. A count over the loss makes the
  // schedule late, so the overs come first and the sum stays at 10 or less, to keep the queue
  // within the 21 slots. Every PCR of the flow, on any PID, must imply the PCR PID's delay.
  //
  // The PIDs of flow 3's first program and its PCR PID differ in bit 4 alone (beside_pcr_pid), and
  // so do those of flow 1's two programs, on unrelated time bases. Across the losses their PCRs
  // have no place and take whole packet times from their own entries, which only an exact PID
  // match finds.
  localparam real EARLY_PACKETS = 3.0;

  task automatic loss_total_case(int flow, real period_us, int plan[9], bit beside_pcr_pid);
    real lock_ns, early_ns;
    int taken, total;
    string counts;
    logic [12:0] fresh_pid;
    fast_flow(flow, period_us);
    frame_max[flow] = 7;
    loop_gain[flow] = loop_gain_word(0, 10, 15, 0, 2, 12, 14);
    pcr_every[flow] = 0;
    pcr_frame_every[flow] = 8;
    for (int p = 0; p < 2; p++) begin
      program_every[flow][p] = 6;
      program_phase[flow][p] = 1 + 3 * p;
      program_offset[flow][p] = {$urandom, $urandom} % PCR_MOD;
    end
    if (beside_pcr_pid) program_pid[flow][0] = pcr_pid[flow] ^ 13'h0010;
    else program_pid[flow][1] = program_pid[flow][0] ^ 13'h0010;
    program_flow(flow);
    enable_flow(flow, 1);
    start_source(flow);
    wait_flow_locked(flow, 400000.0, lock_ns);
    #60000;

    // The plan brings two PCRs of the PCR PID and the judgement needs three, so one must have
    // left after the lock before the plan starts.
    while (pcrs_out_since(flow, pcr_pid[flow], lock_ns) == 0) #1000;
    while (frame_number[flow] % 8 != 0) #100;
    taken = 0;
    total = 0;
    counts = "";
    foreach (plan[k]) begin
      size_plan[flow].push_back(plan[k]);
      if (plan[k] > 0) begin
        taken = plan[k];
      end else begin
        total += taken + plan[k];
        counts = {counts, $sformatf(" %0d", taken + plan[k])};
      end
    end
    $display("loss_total: flow %0d losses counted%s packets over, %0d in all", flow, counts, total);
    while (size_plan[flow].size() != 0) #100;
    #100000;

    // EARLY ANCHOR
    // The programs stop, and the three frames before the next PCR of the PCR PID hold three
    // packets, one packet with the first PCR of a new PID, and one packet lost, which the writer
    // counts right. That PCR of the PCR PID comes EARLY_PACKETS packet times early, well inside
    // WINDOW, so its anchor falls due while the new PID's packet still waits for its carry, with
    // the loss between them. The packet keeps its place on the line of the anchor taken before,
    // and its PCR, which has no entry to search, must imply the PCR PID's delay of that line. The
    // early anchor moves the line until the next anchor is taken, and no other PCR leaves then.
    // The shift is a whole number of packet times, since a place that the earlier line gives is
    // counted in whole packet times from the early anchor's due time.
    early_ns = $realtime;
    for (int p = 0; p < 2; p++) program_from[flow][p] = 64'h7FFF_FFFF_FFFF_FFFF;
    while (frame_number[flow] % 8 != 5) #100;
    size_plan[flow] = '{3, 1, -1};
    shift_pcr_number[flow] = loop_pcr_number[flow] + 1;
    shift_pcr_ticks[flow] = -longint'(EARLY_PACKETS * src_period[flow] + 0.5);
    while (frame_number[flow] % 8 != 6) #100;
    fresh_pid = 13'h0600 + 13'(flow);
    single_pid[flow] = fresh_pid;
    single_offset[flow] = {$urandom, $urandom} % PCR_MOD;
    while (loop_pcr_number[flow] < shift_pcr_number[flow] + 2) #100;
    #40000;
    src_on[flow] = 0;
    wait_queue_empty(flow, 100000.0);

    check_implied_delay("loss_total", flow, lock_ns, early_ns, 3);
    check_stretch_delay("loss_total", flow, lock_ns, early_ns, 3);
    check_accuracy("loss_total", flow, lock_ns, early_ns);
    check_implied_delay("loss_total early anchor", flow, early_ns, $realtime, 0);
    if (pcrs_out_since(flow, fresh_pid, early_ns) != 1) begin
      fail($sformatf("loss_total: flow %0d %0d PCRs of PID 0x%03h out, 1 sent ahead of the early anchor", flow,
                     pcrs_out_since(flow, fresh_pid, early_ns), fresh_pid));
    end
  endtask

  // Stops the group's traffic and brings every flow back to its defaults, disabled, with every
  // slot credited.
  task automatic reset_group();
    drain_and_check(0);
    for (int f = 0; f < N; f++) begin
      while (src_running[f]) #100;
      drop_allowed[f] = 0;
      default_flow(f);
    end
    pcr_samples.delete();
    clear_stretches();
  endtask

  // Stops one flow's traffic and brings it back to its defaults, disabled, with every slot
  // credited, while the other flows run on. Its PCRs and stretches are forgotten, and its
  // entries of the offset table are freed by the disable.
  task automatic reset_flow(int flow);
    bit idle;
    pcr_sample_t kept[$];
    src_on[flow] = 0;
    while (src_running[flow] || top.open_frames[flow] != 0) #100;
    drop_allowed[flow] = 1;
    enable_flow(flow, 0);
    wait_flow_idle(flow, 200000.0, idle);
    if (!idle) fail($sformatf("flow %0d not idle 200 us after its disable", flow));
    repeat (200) @(posedge core_clk);
    if (top.held[flow] != 0) fail($sformatf("flow %0d: %0d slots not credited after its disable", flow, top.held[flow]));
    dropped_count[flow] += expected[flow].size();
    expected[flow].delete();
    $display("flow %0d: %0d descriptors, %0d packets out, %0d dropped, %0d credits, %0d frames refused", flow,
             sent_count[flow], out_count[flow], dropped_count[flow], credit_count[flow], top.refused[flow]);
    drop_allowed[flow] = 0;
    default_flow(flow);
    foreach (pcr_samples[i]) if (pcr_samples[i].flow != flow) kept.push_back(pcr_samples[i]);
    pcr_samples = kept;
    stretches[flow].delete();
    net_lost_frames[flow] = 0;
    net_lost_packets[flow] = 0;
    judged_known.delete();
    judged_miss.delete();
    judged_offset.delete();
    stretch_teller.delete();
  endtask

  // STRETCH FLOWS
  // The four stretch cases of restamp_cases again, each on flows it does not run on there, in three
  // rounds of lanes. The lanes start together, so in the first round the stretches of all four
  // flows are open at once, with entries of every flow in the offset table. The third round gives
  // stretch_burst and stretch_queued the flows that the first two leave out, so that each of them
  // runs on every flow, and stretch_learn its fourth flow.
  localparam int STRETCH_QUEUED = 0;
  localparam int STRETCH_LEARN = 1;
  localparam int STRETCH_BURST = 2;
  localparam int STRETCH_UNDERFLOW = 3;

  task automatic stretch_case(int which, int flow);
    case (which)
      STRETCH_QUEUED: stretch_queued_case(flow);
      STRETCH_LEARN: stretch_learn_case(flow);
      STRETCH_BURST: stretch_burst_case(flow);
      default: stretch_underflow_case(flow);
    endcase
    reset_flow(flow);
  endtask

  task automatic stretch_lane(int flow, int cases[$]);
    foreach (cases[k]) stretch_case(cases[k], flow);
  endtask

  task automatic run_stretch_flows();
    fork
      stretch_lane(0, '{STRETCH_UNDERFLOW, STRETCH_LEARN, STRETCH_BURST});
      stretch_lane(1, '{STRETCH_QUEUED, STRETCH_UNDERFLOW});
      stretch_lane(2, '{STRETCH_BURST, STRETCH_QUEUED, STRETCH_LEARN});
      stretch_lane(3, '{STRETCH_LEARN, STRETCH_BURST, STRETCH_QUEUED});
    join
  endtask

  // The offset table case runs first, with the other flows driving its sweeps, and table_overflow
  // or program_table then takes the whole group. The other cases run in four lanes, one a flow,
  // each case starting as soon as the one before it on its flow has drained. early_offsets and
  // own_clock, the two long ones, take flows 0 and 2, and the others share flows 1 and 3 so that
  // the lanes end together. The cases of a lane never hold more than 32 PIDs with PCRs in the
  // group at once (stretch_turn's nine, and at most three on each other flow), so every PID that
  // learns gets an entry.
  task automatic run_restamp_cases(int case_mask);
    if (case_mask[4]) begin
      offset_table_case(2);
      reset_group();
    end
    // one call for both, since the simulator expands a task at each place that calls it
    if (case_mask[2] || case_mask[16]) begin
      table_overflow_case(case_mask[16] ? "program_table" : "table_overflow",
                          case_mask[16] ? FULL_PROGRAMS : OVERFLOW_PROGRAMS,
                          case_mask[16] ? FULL_LOSSES : OVERFLOW_LOSSES);
      reset_group();
    end
    fork
      begin
        if (case_mask[0]) begin
          early_offsets_case(0);
          reset_flow(0);
        end
        if (case_mask[10]) begin
          stretch_queued_case(0);
          reset_flow(0);
        end
      end
      begin
        if (case_mask[1]) begin
          own_clock_case(2);
          reset_flow(2);
        end
      end
      begin
        if (case_mask[0]) begin
          early_offsets_fast_case(1);
          reset_flow(1);
        end
        if (case_mask[7]) begin
          loss_total_case(1, 2.4, '{6, -1, 6, -1, 7, 7, 7, 7, 4}, 0);
          reset_flow(1);
        end
        if (case_mask[11]) begin
          stretch_learn_case(1);
          reset_flow(1);
        end
        if (case_mask[8]) begin
          lost_jump_case("base_jump_lost", 1, SECOND_PROGRAM, 1);
          reset_flow(1);
        end
        if (case_mask[12]) begin
          stretch_burst_case(1);
          reset_flow(1);
        end
        if (case_mask[5]) begin
          pcr_pid_splice_case(1, 0);
          reset_flow(1);
        end
        if (case_mask[6]) begin
          near_packet_jump_case(1);
          reset_flow(1);
        end
      end
      begin
        if (case_mask[3]) begin
          lost_splice_case(3);
          reset_flow(3);
        end
        if (case_mask[5]) begin
          pcr_pid_splice_case(3, 1);
          reset_flow(3);
        end
        if (case_mask[13]) begin
          stretch_underflow_case(3);
          reset_flow(3);
        end
        if (case_mask[8]) begin
          lost_jump_case("base_jump_lost", 3, SECOND_PROGRAM, 0);
          reset_flow(3);
        end
        if (case_mask[7]) begin
          loss_total_case(3, 2.1, '{7, -1, 1, -5, 7, -1, 7, 7, 4}, 1);
          reset_flow(3);
        end
        if (case_mask[9]) begin
          lost_jump_case("pcr_pid_jump_lost", 3, -1, $urandom % 2);
          reset_flow(3);
        end
        if (case_mask[14]) begin
          stretch_turn_case(3);
          reset_flow(3);
        end
      end
    join
    if (case_mask[15]) run_stretch_flows();
    drain_and_check(0);
    check_sent(4'hF);
  endtask
