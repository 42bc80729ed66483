  // WORKLOAD
  // Line-rate bursts to all 32 flows, back to back, with a pause between bursts.
  localparam int WORKLOAD_BURSTS = 2;
  localparam int WORKLOAD_ROUNDS = 2;

  function automatic int queued_packets(int flow);
    int n = 0;
    foreach (eth_queue[i]) if (eth_queue[i].session == session_of(flow)) n += eth_queue[i].packets.size();
    return n;
  endfunction

  task automatic run_workload();
    frame_desc f;
    int flow;
    int n;
    real gbps;
    real worst;
    longint taken;
    realtime active_from;
    power_up(60.0);
    wait_ready();
    run_pkt_step = 32'h0400_0000;
    provision_flows(0, FLOWS - 1);
    active_from = $realtime;
    $display("FIGURE workload_from_ns %0.1f", active_from);

    for (int b = 1; b <= WORKLOAD_BURSTS; b++) begin
      for (int r = 0; r < WORKLOAD_ROUNDS; r++) begin
        for (int i = 0; i < FLOWS; i++) begin
          flow = (i * 11 + r * 3 + b) % FLOWS;
          n = (i % 9 == 4) ? 1 + (i + r) % 7 : 7;
          wait (eth_queued < 2);
          if (occupancy_high(flow) + queued_packets(flow) + n > SLOTS) begin
            fail($sformatf("workload: flow %0d has no room for %0d packets at line rate", flow, n));
          end
          f = flow_frame(flow, n);
          f.burst = b;
          eth_send(f, 0);
        end
      end
      eth_wait_idle();
      #(4000.0);
    end
    wait_drained(60000.0, "workload");
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    check_all_counters("workload");
    for (int f = 0; f < FLOWS; f++) begin
      apb_check(flow_addr(f, CNT_SENT), delivered[f], 32'hFFFF_FFFF, $sformatf("workload: flow %0d packets sent", f));
    end
    check_ecc_counters("workload");

    // Line rate of each burst, counting only frames whose every packet left.
    worst = 1.0e9;
    for (int b = 1; b <= WORKLOAD_BURSTS; b++) begin
      taken = 0;
      foreach (burst_frames[i]) begin
        if (burst_frames[i].burst == b && frame_delivered[burst_frames[i].id] == burst_frames[i].packets.size()) begin
          taken += burst_frames[i].beats;
        end
      end
      gbps = 64000.0 * real'(taken) / (2560.0 * real'(burst_last[b] - burst_first[b] + 1));
      $display("burst %0d: %0d of %0d beats taken in %0d cycles, %0.3f Gb/s", b, taken, burst_beats[b],
               burst_last[b] - burst_first[b] + 1, gbps);
      if (gbps < worst) worst = gbps;
    end
    $display("FIGURE ingress_gbps %0.3f", worst);
    $display("packets delivered %0d, PCRs restamped %0d", packets_delivered, pcr_restamped);
  endtask

  // IDLE
  // Every flow disabled and the clocks running: nothing leaves and every gate is closed.
  task automatic run_idle();
    realtime from;
    int flows [$];
    power_up(60.0);
    wait_ready();
    for (int g = 0; g < GROUPS; g++) begin
      apb_poll(group_addr(g, CG_STATUS), 32'h7, 32'h1, 3000.0, $sformatf("group %0d idle", g));
    end
    from = $realtime;
    $display("FIGURE idle_from_ns %0.1f", from);
    #(20000.0);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    for (int g = 0; g < GROUPS; g++) begin
      if (mod_beats[g] != 0) fail($sformatf("mod%0d sent %0d beats with every flow disabled", g, mod_beats[g]));
      apb_check(group_addr(g, CG_STATUS), 32'h1, 32'h7, $sformatf("group %0d after idle", g));
    end
    if (apb_irq !== 1'b0) fail("apb_irq is not low in idle");
    check_all_counters("idle");

    // The gates open again for a flow enabled after the idle time.
    provision_flows(26, 26);
    list_flows(flows, 26, 26);
    send_round(flows, 3);
    wait_drained(20000.0, "idle, then flow 26");
    check_all_counters("idle, then flow 26");
  endtask

  // DROPS
  // Every drop reason once, some in combination, each in the counter that the specification
  // names for the first reason that applies.
  task automatic send_case(frame_desc f, bit [OUTCOMES-1:0] expect_mask, string what);
    eth_send(f, 3);
    eth_wait_idle();
    if (f.allowed != expect_mask) begin
      fail($sformatf("the bench predicts %b for the case %s, not %b", f.allowed, what, expect_mask));
    end
  endtask

  task automatic run_drops();
    frame_desc f;
    int flows [$];
    logic [31:0] data;
    power_up(60.0);
    wait_ready();
    apb_write(REG_IRQ_ENABLE, 32'h100);
    #(50.0);
    if (apb_irq !== 1'b0) fail("apb_irq is set before any drop");
    provision_flows(1, 1);
    provision_flows(6, 6);
    provision_flows(13, 13);
    map_session(9);

    // FORMAT
    f = flow_frame(1, 2); f.ethertype = 16'h86DD; send_case(f, 1 << OUT_FORMAT, "EtherType");
    f = flow_frame(1, 2); f.vlan = 1; f.second_tag = 1; send_case(f, 1 << OUT_FORMAT, "two VLAN tags");
    f = flow_frame(1, 2); f.ip_version = 6; send_case(f, 1 << OUT_FORMAT, "IP version");
    f = flow_frame(1, 2); f.ihl = 4; send_case(f, 1 << OUT_FORMAT, "IHL 4");
    f = flow_frame(1, 2); f.protocol = 8'd17; send_case(f, 1 << OUT_FORMAT, "protocol");
    f = flow_frame(1, 2); f.more_fragments = 1; send_case(f, 1 << OUT_FORMAT, "more fragments");
    f = flow_frame(1, 2); f.fragment_offset = 185; send_case(f, 1 << OUT_FORMAT, "fragment offset");
    f = flow_frame(1, 1); f.truncate = 10; send_case(f, 1 << OUT_FORMAT, "Ethernet header cut");
    f = flow_frame(1, 1); f.truncate = 30; send_case(f, 1 << OUT_FORMAT, "IPv4 header cut");
    f = flow_frame(1, 1); f.vlan = 0; f.ihl = 5; f.truncate = 14 + 20 + 4 + 2; send_case(f, 1 << OUT_FORMAT, "MPT header cut");
    f = flow_frame(1, 2); f.ethertype = 16'h0806; f.tuser = 1; send_case(f, 1 << OUT_FORMAT, "format and bad frame");

    // SESSION
    f = flow_frame(1, 2); f.session = 32'h1234_5678; send_case(f, 1 << OUT_SESSION, "unknown session");
    apb_write(sess_id_addr(30), 32'h0);
    apb_write(sess_map_addr(30), 32'h8000_0001);
    session_id[30] = 0; session_valid[30] = 1; session_flow[30] = 1;
    f = flow_frame(1, 2); f.session = 32'h0; send_case(f, 1 << OUT_SESSION, "session 0");
    apb_write(sess_id_addr(31), 32'h7777_0001);
    apb_write(sess_map_addr(31), 32'h0000_0001);
    session_id[31] = 32'h7777_0001; session_valid[31] = 0; session_flow[31] = 1;
    f = flow_frame(1, 2); f.session = 32'h7777_0001; send_case(f, 1 << OUT_SESSION, "invalid entry");
    f = flow_frame(1, 1); f.vlan = 0; f.ihl = 5; f.truncate = 14 + 20 + 2; send_case(f, 1 << OUT_SESSION, "session cut");
    f = flow_frame(1, 3); f.session = 32'h1234_5679; f.packets[1].data[0] = 8'h00; send_case(f, 1 << OUT_SESSION, "session before sync");

    // LENGTH
    f = flow_frame(1, 2); f.length_adjust = -1; send_case(f, 1 << OUT_LENGTH, "payload not whole packets");
    f = flow_frame(1, 0); send_case(f, 1 << OUT_LENGTH, "no payload");
    f = flow_frame(1, 8); send_case(f, 1 << OUT_LENGTH, "eight packets");
    f = flow_frame(1, 2); f.truncate = f.header_bytes() + 300; send_case(f, 1 << OUT_LENGTH, "frame cut in the payload");
    f = flow_frame(9, 2); f.length_adjust = 40; f.extra_payload = 40; send_case(f, 1 << OUT_LENGTH, "length and disabled flow");

    // SYNC
    f = flow_frame(1, 5); f.packets[2].data[0] = 8'h46; send_case(f, 1 << OUT_SYNC, "third packet");
    f = flow_frame(1, 2); f.packets[1].data[0] = 8'hB8; f.tuser = 1; send_case(f, 1 << OUT_SYNC, "sync and bad frame");

    // FLOW
    f = flow_frame(9, 3); send_case(f, 1 << OUT_FLOW, "disabled flow");
    f = flow_frame(9, 3); f.tuser = 1; send_case(f, 1 << OUT_FLOW, "disabled flow and bad frame");

    // BAD
    f = flow_frame(6, 4); f.tuser = 1; send_case(f, 1 << OUT_BAD, "bad last beat");

    // TAKEN, with the variety that must not be dropped
    f = flow_frame(6, 7); f.vlan = 1; f.ihl = 15; f.trailing = 21; f.tuser_early = 1;
    send_case(f, 1 << OUT_TAKEN, "VLAN, options, trailing bytes, early tuser");
    f = flow_frame(1, 1); f.trailing = 1; send_case(f, 1 << OUT_TAKEN, "one packet");

    // SLOTS: flow 13 holds its output, so exactly 21 packets fit.
    slot_margin = 0;
    flow_write(13, START_FILL, 31);
    list_flows(flows, 13, 13);
    send_round(flows, 7);
    send_round(flows, 7);
    send_round(flows, 6);
    eth_wait_idle();
    f = flow_frame(13, 2); send_case(f, 1 << OUT_SLOTS, "two packets, one slot free");
    f = flow_frame(13, 1); send_case(f, 1 << OUT_TAKEN, "one packet into the last slot");
    f = flow_frame(13, 1); f.tuser = 1; send_case(f, 1 << OUT_SLOTS, "no slots and bad frame");
    #(5000.0);
    if (mod_packets[3] != 0) fail("flow 13 sent packets below its start fill");
    flow_write(13, START_FILL, run_start_fill);
    wait_drained(60000.0, "drops, flow 13 released");
    slot_margin = 3;

    // Duplicate session IDs: the lower entry wins, and a table write counts from the next frame.
    apb_write(sess_id_addr(2), 32'h00AB_CDEF);
    apb_write(sess_map_addr(2), 32'h8000_0006);
    apb_write(sess_id_addr(3), 32'h00AB_CDEF);
    apb_write(sess_map_addr(3), 32'h8000_0001);
    session_id[2] = 32'h00AB_CDEF; session_valid[2] = 1; session_flow[2] = 6;
    session_id[3] = 32'h00AB_CDEF; session_valid[3] = 1; session_flow[3] = 1;
    f = flow_frame(6, 2); f.session = 32'h00AB_CDEF; send_case(f, 1 << OUT_TAKEN, "duplicate ID, lower entry");
    apb_write(sess_map_addr(2), 32'h0000_0006);
    session_valid[2] = 0;
    f = flow_frame(1, 2); f.session = 32'h00AB_CDEF; send_case(f, 1 << OUT_TAKEN, "duplicate ID, upper entry");

    // FIFO: a frame that starts in the first cycle after an ingress reset.
    #(500.0);
    @(negedge eth_clk);
    eth_drop_window = 1;
    eth_rst_n = 0;
    #(RESET_MIN_NS);
    eth_rst_n = 1;
    f = flow_frame(1, 2);
    eth_send(f, 0);
    while (eth_frame != f) @(posedge eth_clk);
    #(0.1);
    eth_drop_window = 0;
    eth_wait_idle();
    if (f.allowed != (1 << OUT_FIFO)) fail("drops: the frame after the ingress reset was not entered as a FIFO drop");
    #(500.0);
    f = flow_frame(1, 2); send_case(f, 1 << OUT_TAKEN, "after the ingress reset");

    wait_drained(30000.0, "drops");
    check_all_counters("drops");

    // INTERRUPT
    apb_check(REG_IRQ_STATUS, 32'h100, 32'h100, "IRQ_STATUS after drops");
    apb_check(REG_IRQ_DROP, 32'h1, 32'h1, "IRQ_DROP after drops");
    @(posedge apb_clk);
    if (apb_irq !== 1'b1) fail("apb_irq is low with a drop pending and enabled");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    repeat (2) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail("apb_irq is high with its enable clear");
    apb_write(REG_IRQ_DROP, 32'h1);
    apb_check(REG_IRQ_DROP, 32'h0, 32'h1, "IRQ_DROP after its clear");
    apb_check(REG_IRQ_STATUS, 32'h0, 32'h100, "IRQ_STATUS after the clear");
    apb_write(REG_IRQ_ENABLE, 32'h100);
    repeat (2) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail("apb_irq is high after the drop flag was cleared");
    apb_read(REG_IRQ_ENABLE, data);
    if (data[8:0] != 9'h100) fail($sformatf("IRQ_ENABLE reads %08h", data));
  endtask

  // PROVISION
  // Power-up with every flow off, then one group is provisioned. An APB access starts in the
  // first cycle after each reset ends.
  task automatic run_provision();
    int flows [$];
    power_up(60.0);
    wait_ready();
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int g = 0; g < GROUPS; g++) begin
      apb_poll(group_addr(g, CG_STATUS), 32'h7, 32'h1, 3000.0, $sformatf("group %0d after power-up", g));
    end

    provision_flows(8, 11);
    apb_check(group_addr(2, CG_STATUS), 32'h7, 32'h7, "group 2 provisioned");
    list_flows(flows, 8, 11);
    send_round(flows, 5);
    send_round(flows, 2);
    wait_drained(30000.0, "provision");

    access_after_reset(32'h0002, "core_rst_n");
    reprovision(8, 11);
    send_round(flows, 3);
    wait_drained(30000.0, "after core reset");

    access_after_reset(32'h0001, "eth_rst_n");
    access_after_reset(32'h0004, "apb_preset_n");
    for (int k = 0; k < GROUPS; k++) access_after_reset(32'h0100 << k, $sformatf("mod_rst_n%0d", k));
    send_round(flows, 4);
    wait_drained(30000.0, "after every reset");
    check_all_counters("provision");
  endtask

  // Pulses the resets of the mask for their minimum length, ending at a falling edge of
  // apb_clk, and starts an APB access (and for the ingress reset a frame) at once.
  task automatic access_after_reset(int mask, string name);
    logic [31:0] data;
    apb_result_e result;
    frame_desc f;
    int group;
    @(negedge apb_clk);
    if (mask[0]) eth_drop_window = 1;
    if (mask[1]) core_reset_marks();
    pulse_resets(mask, RESET_MIN_NS);

    if (mask[0]) begin
      f = flow_frame(9, 2);
      eth_send(f, 0);
      apb_xfer(0, REG_STATUS, '0, 4'h0, data, result);
      if (result != APB_OKAY) fail($sformatf("%s: STATUS read in the first cycle ended with %s", name, result.name()));
      while (eth_frame != f && eth_busy()) @(posedge eth_clk);
      #(0.1);
      eth_drop_window = 0;
      eth_maybe_window = 1;
      eth_wait_idle();
      #(300.0);
      eth_maybe_window = 0;
      if (f.allowed != (1 << OUT_FIFO)) fail($sformatf("%s: first frame entered as %b", name, f.allowed));
      wait_ready();
    end

    if (mask[1]) begin
      // A write in the first cycle either takes effect or ends with PSLVERR and changes nothing.
      apb_xfer(1, flow_addr(8, PCR_PID), 32'h0ABC, 4'hF, data, result);
      if (result == APB_ABORTED) fail($sformatf("%s: the first access was aborted", name));
      wait_ready();
      apb_read(flow_addr(8, PCR_PID), data);
      if (result == APB_OKAY && data[12:0] != 13'h0ABC) fail($sformatf("%s: write in the first cycle completed but reads %04h", name, data));
      if (result == APB_SLVERR && data[12:0] == 13'h0ABC) fail($sformatf("%s: write in the first cycle failed but took effect", name));
      $display("%s: first access %s", name, result.name());
      core_reset_settled();
    end

    if (mask[2]) begin
      apb_xfer(0, REG_ID, '0, 4'h0, data, result);
      if (result == APB_ABORTED) fail($sformatf("%s: the first access was aborted", name));
      if (result == APB_OKAY && data != ID_VALUE) fail($sformatf("%s: ID reads %08h in the first cycle", name, data));
      $display("%s: first access %s", name, result.name());
      wait_ready();
      apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, name);
      apb_write(REG_IRQ_ENABLE, 32'h0FF);
      apb_check(REG_IRQ_ENABLE, 32'h0FF, 32'h1FF, name);
      apb_write(REG_IRQ_ENABLE, 32'h000);
      apb_check(flow_addr(8, PKT_STEP), run_pkt_step, 32'hFFFF_FFFF, $sformatf("%s keeps the core registers", name));
    end

    for (int k = 0; k < GROUPS; k++) begin
      if (mask[8 + k]) begin
        apb_xfer(0, group_addr(k, CG_STATUS), '0, 4'h0, data, result);
        if (result != APB_OKAY) fail($sformatf("%s: CG_STATUS read in the first cycle ended with %s", name, result.name()));
        apb_poll(group_addr(k, CG_STATUS), 32'h1, 32'h1, 2000.0, name);
      end
    end
  endtask

  // DISABLE
  // Flow 21 is the only flow of group 5, so disabling it also closes the group's gates.
  task automatic check_gates_closed(int group, string what);
    apb_poll(group_addr(group, CG_STATUS), 32'h6, 32'h0, 5000.0, what);
    repeat (4) @(posedge mod_clk[group]);
    if (mod_tvalid[group] !== 1'b0) fail($sformatf("%s: mod%0d_tvalid is high with the gates closed", what, group));
  endtask

  // Fills every slot of a stopped flow: exactly SLOTS packets are taken and one more is refused.
  task automatic check_slots(int flow, string what);
    frame_desc f;
    int flows [$];
    slot_margin = 0;
    flow_write(flow, START_FILL, 31);
    list_flows(flows, flow, flow);
    send_round(flows, 7);
    send_round(flows, 7);
    send_round(flows, 7);
    eth_wait_idle();
    f = flow_frame(flow, 1);
    send_case(f, 1 << OUT_SLOTS, $sformatf("%s: slot 22", what));
    flow_write(flow, START_FILL, run_start_fill);
    wait_drained(60000.0, what);
    slot_margin = 3;
  endtask

  task automatic run_disable();
    frame_desc f;
    int flows [$];
    int beat_at [5] = '{1, 12, 24, 35, 46};
    real offset_ns [6] = '{-60.0, -25.0, 0.0, 15.0, 40.0, 120.0};
    power_up(60.0);
    wait_ready();
    provision_flows(21, 21);
    provision_flows(2, 2);
    list_flows(flows, 21, 21);

    // Disable timed against a frame's first beat, from before its header to after it.
    foreach (offset_ns[i]) begin
      send_round(flows, 3);
      eth_wait_idle();
      f = flow_frame(21, 7);
      fork
        begin
          if (offset_ns[i] < 0) #(-offset_ns[i]);
          eth_send(f, 0);
        end
        begin
          if (offset_ns[i] > 0) begin
            eth_wait_beat(f, 0);
            #(offset_ns[i]);
          end
          disable_flow(21);
        end
      join
      check_gates_closed(5, $sformatf("disable %0.0f ns into a frame", offset_ns[i]));
      enable_flow(21);
      send_round(flows, 2);
      wait_drained(20000.0, $sformatf("re-enabled after a disable %0.0f ns into a frame", offset_ns[i]));
    end

    // Disable with the buffer full and credits pending.
    flow_write(21, START_FILL, 12);
    send_round(flows, 7);
    send_round(flows, 7);
    eth_wait_idle();
    #(3000.0);
    disable_flow(21);
    check_gates_closed(5, "disable with credits pending");
    flow_write(21, START_FILL, run_start_fill);
    enable_flow(21);
    check_slots(21, "after a disable with credits pending");

    // Disable timed against the beats of an output packet.
    foreach (beat_at[i]) begin
      send_round(flows, 5);
      eth_wait_idle();
      while (!(mod_started[5] && mod_open_beat[5] == beat_at[i])) @(posedge mod_clk[5]);
      disable_flow(21);
      check_gates_closed(5, $sformatf("disable at output beat %0d", beat_at[i]));
      enable_flow(21);
    end
    check_slots(21, "after disables during output packets");

    send_round(flows, 4);
    wait_drained(20000.0, "disable");
    check_all_counters("disable");
  endtask

  // LOSS
  // Four flows of four groups are fed in real time, four packets a frame at the rate they
  // are paced at, a quarter frame apart, with a bad last beat, five frames at once that the
  // buffer refuses in part, and a sequence gap. Flow 17 also loses frames to ingress resets,
  // cut around the MPT header and in the payload. Carries owed to the lost packets must pass
  // unused, so the packets after each event keep their place: every PCR of a flow, on any PID,
  // stays on one line against the time it leaves, both as sent and as restamped. PCR_AC and
  // PCR_FO are measured per PID as well, with a new group at each discontinuity_indicator.
  // Note that a restamped PCR reads the recovered clock wherever its packet leaves, except
  // where its PID learns its offset, so only the PCRs as sent show a misplaced carry.
  localparam int LOSS_FRAMES = 31;
  localparam real LOSS_PLACE_NS = 150.0;   // above a carry's rounding (37 ns), under half a packet time (593 ns)
  localparam int LOSS_FLOWS [4] = '{17, 23, 2, 8};

  task automatic run_loss();
    frame_desc f;
    frame_desc skipped;
    realtime due;
    real frame_ns;
    real accuracy;
    real worst;
    real slope;
    real drift;
    real worst_drift;
    logic [31:0] data;
    int flow;
    int count;
    int ahead [4];
    power_up(60.0);
    wait_ready();
    foreach (LOSS_FLOWS[i]) begin
      provision_flows(LOSS_FLOWS[i], LOSS_FLOWS[i]);
      timed[LOSS_FLOWS[i]] = 1;
    end
    frame_ns = 4.0 * real'(ticks_per_packet()) * 1000.0 / 27.0;

    // Two frames ahead, then one a frame time.
    due = $realtime;
    ahead = '{default: 0};
    for (int k = 0; k < LOSS_FRAMES; k++) begin
      if (k >= 2) due += frame_ns;
      foreach (LOSS_FLOWS[i]) begin
        flow = LOSS_FLOWS[i];
        wait_until(due + real'(i) * frame_ns / 4.0);
        if (ahead[i] > 0) begin
          ahead[i]--;
          continue;
        end
        if (k == 19 || k == 20) begin
          // Lost upstream.
          skipped = flow_frame(flow, 4);
          continue;
        end
        f = flow_frame(flow, 4);
        if (k == 6) f.tuser = 1;
        if (k == 8 + 2 * i) begin
          // This frame and the next four at once: the buffer fills and the last one at least
          // is refused.
          eth_send(f, 0);
          for (int j = 0; j < 4; j++) eth_send(flow_frame(flow, 4), 0);
          ahead[i] = 4;
          continue;
        end
        if (i == 0 && k >= 21 && k % 2 == 1) begin
          cut_frame(f, (k - 21) / 2);
        end else begin
          eth_send(f, 0);
        end
      end
    end
    eth_wait_idle();
    wait_drained(40000.0, "loss");
    worst = 0;
    worst_drift = 0;
    foreach (LOSS_FLOWS[i]) begin
      int pids [int];
      flow = LOSS_FLOWS[i];
      apb_check(flow_addr(flow, CNT_UNDERFLOW), 0, 32'hFFFF_FFFF, $sformatf("loss: flow %0d underflows", flow));
      accuracy = pcr_accuracy(flow, slope);
      $display("loss: flow %0d, %0d PCRs timed, %0.1f ns off the flow's line at most, slope %0.3f ppm", flow,
               pcr_times[flow].size(), accuracy, slope);
      if (pcr_times[flow].size() < 30) fail($sformatf("loss: only %0d PCRs of flow %0d were timed", pcr_times[flow].size(), flow));
      if (accuracy > 500.0) fail($sformatf("loss: a restamped PCR of flow %0d is %0.1f ns off the flow's line", flow, accuracy));
      accuracy = pcr_accuracy(flow, slope, 1);
      $display("loss: flow %0d, packets with a PCR leave %0.1f ns off the line of the PCRs sent at most, slope %0.3f ppm",
               flow, accuracy, slope);
      if (accuracy > LOSS_PLACE_NS) fail($sformatf("loss: a packet of flow %0d with a PCR leaves %0.1f ns off its place", flow, accuracy));

      foreach (pcr_groups[flow][j]) pids[pcr_group_pid[pcr_groups[flow][j]]] = 1;
      foreach (pids[pid]) begin
        pcr_measure(flow, pid, count, accuracy, drift);
        $display("loss: flow %0d PID %03h, %0d PCRs in %0d groups, PCR_AC %0.1f ns, PCR_FO %0.1f ppm", flow, pid,
                 count, pcr_group_total(flow, pid), accuracy, drift);
        if (accuracy > 500.0) fail($sformatf("loss: flow %0d PID %03h has PCR_AC %0.1f ns", flow, pid, accuracy));
        if (accuracy > worst) worst = accuracy;
        if (drift > worst_drift) worst_drift = drift;
      end
    end
    check_all_counters("loss");
    apb_read(counter_addr(OUT_SLOTS), data);
    if (data < 4) fail($sformatf("loss: only %0d frames were refused for want of slots", data));
    $display("loss: PCR_FO %0.1f ppm at most", worst_drift);
    $display("FIGURE pcr_ac_ns %0.1f", worst);
    foreach (LOSS_FLOWS[i]) timed[LOSS_FLOWS[i]] = 0;
    lock_all_flows();
  endtask

  // Cuts a frame by an ingress reset: in the payload, or at one of four points within the
  // eth_clk cycle after its fifth beat, the last before the MPT header ends.
  task automatic cut_frame(frame_desc f, int variant);
    f.vlan = 0;
    f.ihl = 5;
    eth_send(f, 0);
    if (variant == 0) begin
      eth_wait_beat(f, 40);
    end else begin
      eth_wait_beat(f, 6);
      #(0.64 * real'(variant) - 0.5);
    end
    ingress_reset_now();
  endtask

  // LOCK
  // Every flow is fed in real time, in frames of one or two packets, and aligns and locks on
  // its second PCR. Flows start a fraction of a packet time apart, so no frame waits for the
  // line and every offset repeats within a fraction of a tick. The first PCR lies 200 ticks
  // behind the stream, which leaves the recovered clock behind every later PCR. After the
  // lock come a quiet spell for the status reads, loop updates, a splice that restarts each
  // flow with its target delay lowered, and loop updates under a window of one tick. One loop
  // PCR in that window lies REC_OUTLIER ticks off the line, and the filter must reject it.
  localparam int REC_PACKETS = 24;
  localparam int REC_DELAY = 500;                      // TARGET_DELAY, ticks
  localparam int REC_STEP = 4;                         // lowered before the splice, ticks
  localparam int REC_SPLICE = 11;                      // packet that carries the splice
  localparam int REC_REJECT = 20;                      // first frame from here carries the outlier
  localparam longint REC_OUTLIER = 40;                 // ticks
  localparam int REC_PKT_TICKS = 971;                  // node ticks in 128 ticks
  localparam longint REC_BEHIND = 200;                 // first PCR behind the stream, ticks
  localparam logic [31:0] REC_GAIN = 32'h0380_1FF8;    // BLOCK 0, KP and KI 31, GEARS 0, KF 0, LIMIT 14
  localparam real REC_PACKET_NS = 128.0 * 1000.0 / 27.0;

  function automatic logic [31:0] rec_rate_nom(int flow);
    return 32'h21C0_0000 + 32'(5 * flow) - 32'd80;
  endfunction

  // Loop PCRs open the frames that start in these packets: none in the spells for the status
  // reads and for the lowered target delay.
  function automatic bit rec_loop_pcr(int first);
    return first <= 1 || (first >= 5 && first <= 7) || first >= REC_SPLICE;
  endfunction

  function automatic int rec_frame_size(int flow, int first);
    if (first <= 1 || first == REC_SPLICE - 1 || first == REC_PACKETS - 1) return 1;
    return ((first + flow + first / 3) % 2 == 1) ? 2 : 1;
  endfunction

  task automatic lock_all_flows();
    frame_desc   plan [$];
    realtime     plan_at [$];
    realtime     start_at [FLOWS];
    int          next_first [FLOWS];
    int          size;
    bit          outlier_sent [FLOWS];
    frame_desc   frame;
    ts_packet    p;
    realtime     t0;
    logic [31:0] data;

    // Flows that ran before start again from idle; their restarts so far are counted.
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_enabled[f]) disable_flows(f, f);
      apb_read(flow_addr(f, CNT_RESTART), data);
      restarts_before[f] = int'(data);
    end
    run_pkt_step = 32'h0200_0000;
    run_loop_gain = REC_GAIN;
    for (int f = 0; f < FLOWS; f++) begin
      map_session(f);
      program_flow(f);
      flow_write(f, RATE_NOM, rec_rate_nom(f));
      flow_write(f, TARGET_DELAY, REC_DELAY);
      flow_write(f, WINDOW, 8);
      flow_write(f, PKT_TICKS, REC_PKT_TICKS);
    end
    for (int g = 0; g < GROUPS; g++) apb_write(group_addr(g, CG_IRQ_ENABLE), 32'h0001_0F0F);
    provision_flows(0, FLOWS - 1);

    // Flow f starts f / 32 of a packet time after flow 0. A frame leaves as its last packet
    // is emitted.
    t0 = $realtime + 1000.0;
    for (int f = 0; f < FLOWS; f++) begin
      start_at[f] = t0 + real'(f) * REC_PACKET_NS / 32.0;
      next_first[f] = 0;
      outlier_sent[f] = 0;
    end
    for (int n = 0; n < REC_PACKETS; n++) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        int first = next_first[flow];
        size = rec_frame_size(flow, first);
        if (first + size - 1 != n) continue;
        if (first == REC_SPLICE) pcr_origin[flow] += 100_000 + 1000 * flow;
        frame = new_frame();
        frame.session = session_of(flow);
        frame.seq_number = seq_next[flow]++;
        frame.vlan = (frame.id % 3 == 1);
        frame.ihl = (frame.id % 4 == 2) ? 6 : 5;
        frame.trailing = (frame.id % 5 == 3) ? 4 : 0;
        for (int i = 0; i < size; i++) begin
          bit loop = (i == 0) && rec_loop_pcr(first);
          bit outlier = loop && first >= REC_REJECT && !outlier_sent[flow];
          p = flow_packet(flow, loop, (first == 0) ? -REC_BEHIND : outlier ? REC_OUTLIER : 0, loop && first == REC_SPLICE);
          if (outlier) outlier_sent[flow] = 1;
          p.emitted = start_at[flow] + real'(first + i) * REC_PACKET_NS;
          frame.packets.push_back(p);
        end
        if (first == 1) begin
          sched_from[flow] = p.id;
          sched_frame[flow] = frame.id;
          sched_delay[flow] = REC_DELAY;
          sched_packet[flow] = real'(ticks_per_packet());
          sched_pid[flow] = run_loop_pid;
        end
        plan.push_back(frame);
        plan_at.push_back(p.emitted);
        next_first[flow] = n + 1;
      end
    end

    fork
      foreach (plan[i]) begin
        wait_until(plan_at[i]);
        eth_send(plan[i], 0);
      end
      rec_control(start_at);
    join
    rec_final();
  endtask

  int restarts_before [FLOWS];

  // Register reads and writes timed against each flow's packets.
  task automatic rec_control(realtime start_at [FLOWS]);
    logic [31:0] data;

    // Aligned on the second PCR, the envelope re-based to within half a tick, and the rate as
    // RATE_NOM loaded it at the first restart. The flow locks only when its first anchored
    // packet is taken, about four packet times after the aligning PCR, so it is not locked yet.
    wait_until(start_at[FLOWS - 1] + 2.2 * REC_PACKET_NS);
    for (int f = 0; f < FLOWS; f++) begin
      apb_check(flow_addr(f, FLOW_STATUS), 32'h5, 32'hF, $sformatf("flow %0d aligned", f));
      apb_read(flow_addr(f, ENVELOPE), data);
      if ($signed(data) < -512 || $signed(data) > 511) fail($sformatf("flow %0d: ENVELOPE %0d after the alignment", f, $signed(data)));
      apb_check(flow_addr(f, RATE), rec_rate_nom(f), 32'hFFFF_FFFF, $sformatf("flow %0d RATE at the first restart", f));
    end
    if (REC_PACKET_NS * 5.0 + start_at[0] < $realtime) fail("lock: the status reads ran into the loop PCRs");

    // A lower target delay ahead of the splice: the probe aligns with ref above 0 and the
    // envelope moves by the step, so the window stays wide until it has. No loop PCR comes
    // between the write and the splice, so no anchor moves the line and the PCRs of every PID
    // stay on the schedule.
    for (int f = 0; f < FLOWS; f++) begin
      wait_until(start_at[f] + 9.5 * REC_PACKET_NS);
      flow_write(f, TARGET_DELAY, REC_DELAY - REC_STEP);
    end
    for (int f = 0; f < FLOWS; f++) begin
      wait_until(start_at[f] + 18.0 * REC_PACKET_NS);
      flow_write(f, WINDOW, 1);
    end
  endtask

  task automatic rec_final();
    logic [31:0] data;
    int flows [$];
    eth_wait_idle();
    #(500.0);
    for (int f = 0; f < FLOWS; f++) begin
      apb_read(flow_addr(f, RATE), data);
      if (data > rec_rate_nom(f) + 64 || data + 64 < rec_rate_nom(f)) begin
        fail($sformatf("flow %0d: RATE %08h after the loop updates, RATE_NOM %08h", f, data, rec_rate_nom(f)));
      end
      apb_check(flow_addr(f, FLOW_STATUS), 32'h7, 32'hF, $sformatf("flow %0d locked", f));
      apb_read(flow_addr(f, ENVELOPE), data);
      if ($signed(data) < -1024 * (REC_STEP + 2) || $signed(data) > -1024 * (REC_STEP - 2)) begin
        fail($sformatf("flow %0d: ENVELOPE %0d after the splice", f, $signed(data)));
      end
    end

    // Queued packets are flushed, and none of them may leave once the flows are idle.
    disable_flows(0, FLOWS - 1);
    for (int f = 0; f < FLOWS; f++) begin
      sched_from[f] = -1;
      apb_check(flow_addr(f, CNT_RESTART), restarts_before[f] + 2, 32'hFFFF_FFFF, $sformatf("flow %0d restarts", f));
      apb_check(flow_addr(f, CNT_REJECT), 1, 32'hFFFF_FFFF, $sformatf("flow %0d rejects", f));
      apb_check(flow_addr(f, CNT_UNDERFLOW), 0, 32'hFFFF_FFFF, $sformatf("flow %0d underflows", f));
    end
    for (int g = 0; g < GROUPS; g++) check_restart_irq(g);

    for (int f = 0; f < FLOWS; f++) begin
      flow_change_begin(f, 1);
      flow_write(f, FLOW_CTRL, 1);
      flow_enabled[f] = 1;
    end
    #(1000.0);
    for (int f = 0; f < FLOWS; f++) flow_changing[f] = 0;
    list_flows(flows, 0, FLOWS - 1);
    send_round(flows, 1);
    wait_drained(30000.0, "lock, enabled again");

    // One more packet a flow once its queue has run dry. Every carry since the last packet left
    // found the flow empty, so the packet's lost count of 0 is below the debt and each flow
    // underflows exactly once.
    #(4.0 * REC_PACKET_NS);
    send_round(flows, 1);
    wait_drained(30000.0, "lock, after the queues ran dry");
    for (int f = 0; f < FLOWS; f++) begin
      apb_check(flow_addr(f, CNT_UNDERFLOW), 1, 32'hFFFF_FFFF, $sformatf("flow %0d underflows after its queue ran dry", f));
      apb_check(flow_addr(f, CNT_SENT), delivered[f], 32'hFFFF_FFFF, $sformatf("flow %0d packets sent", f));
    end
    for (int g = 0; g < GROUPS; g++) begin
      apb_check(group_addr(g, CG_IRQ_STATUS), 32'hF, 32'hF, $sformatf("group %0d underflow interrupts", g));
    end
    check_ecc_counters("lock");
    check_all_counters("lock");
    $display("lock: %0d PCRs against their schedule, largest error %0.2f ticks", sched_checked, sched_error);
    if (sched_checked < 12 * FLOWS) fail($sformatf("lock: only %0d PCRs were checked against their schedule", sched_checked));
  endtask

  // Each flow's restart interrupt alone raises apb_irq through the partition's and the
  // global enable, and each IRQ_STATUS bit clears by its own write of 1.
  task automatic check_restart_irq(int group);
    apb_write(group_addr(group, CG_IRQ_ENABLE), 32'h0);
    apb_check(group_addr(group, CG_IRQ_STATUS), 32'h0000_0F00, 32'hFFFF_FFFF, $sformatf("group %0d IRQ_STATUS", group));
    apb_write(REG_IRQ_ENABLE, 32'h1 << group);
    repeat (4) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail($sformatf("group %0d: apb_irq with every partition enable clear", group));
    for (int i = 0; i < FLOWS_PER_CG; i++) begin
      apb_write(group_addr(group, CG_IRQ_ENABLE), 32'h100 << i);
      repeat (4) @(posedge apb_clk);
      if (apb_irq !== 1'b1) fail($sformatf("group %0d: apb_irq low with the restart of flow %0d enabled", group, i));
      apb_check(REG_IRQ_STATUS, 32'h1 << group, 32'h1 << group, $sformatf("group %0d, restart of flow %0d", group, i));
    end
    apb_write(group_addr(group, CG_IRQ_ENABLE), 32'h0001_000F);
    apb_check(group_addr(group, CG_IRQ_ENABLE), 32'h0001_000F, 32'hFFFF_FFFF, $sformatf("group %0d IRQ_ENABLE", group));
    repeat (4) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail($sformatf("group %0d: apb_irq with no enabled bit set", group));
    apb_write(group_addr(group, CG_IRQ_ENABLE), 32'h0000_0F00);
    for (int i = 0; i < FLOWS_PER_CG; i++) begin
      apb_write(group_addr(group, CG_IRQ_STATUS), 32'h0001_000F | (32'h100 << i));
      apb_check(group_addr(group, CG_IRQ_STATUS), 32'h0000_0F00 & ~((32'h200 << i) - 32'h100), 32'hFFFF_FFFF,
                $sformatf("group %0d IRQ_STATUS after clearing flow %0d", group, i));
    end
    repeat (4) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail($sformatf("group %0d: apb_irq after every restart bit was cleared", group));
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic check_ecc_counters(string when);
    for (int g = 0; g < GROUPS; g++) begin
      apb_check(group_addr(g, ECC_CORR), 0, 32'hFFFF_FFFF, $sformatf("%s: group %0d ECC_CORR", when, g));
      apb_check(group_addr(g, ECC_DOUBLE), 0, 32'hFFFF_FFFF, $sformatf("%s: group %0d ECC_DOUBLE", when, g));
    end
  endtask

  // RESTAMP AFTER LOSSES
  // One flow of each group is fed in real time as in the lock section, with packets 32 ticks
  // apart and a target delay of ten packet times, so that two anchors already wait ahead of
  // every packet that arrives and most packets leave on the carries. A frame of one packet is
  // lost after a frame of two, and later a frame of two after a frame of one. The writer
  // counts the first loss as two packets and the second as one, so the packets after each
  // leave a packet time late or early until an anchor is taken. Their PCRs must still read
  // the recovered clock as word 2 leaves, which takes the correction from the anchors' line.
  localparam int PLACE_PACKETS = 40;
  localparam int PLACE_LATE = 14;                      // the lost frame of one packet
  localparam int PLACE_EARLY = 27;                     // the lost frame of two packets
  localparam int PLACE_DELAY = 320;                    // TARGET_DELAY, ticks
  localparam int PLACE_PKT_TICKS = 243;                // node ticks in 32 ticks
  localparam real PLACE_PACKET_NS = 32.0 * 1000.0 / 27.0;

  function automatic int place_frame_size(int first);
    return (first == PLACE_LATE - 2 || first == PLACE_EARLY) ? 2 : 1;
  endfunction

  // A second flow in each of groups 4 to 7 runs a plan of frames in which the first PCR after a
  // loss has no anchor behind it and no other PCR ahead of its take, so that only a search of
  // the offset table can place it. Its target delay is six packet times, so that a spell of
  // eight packets without a PCR covers a take. Each letter is a packet: L a PCR of the PCR PID,
  // W, X and a to n PCRs of programs that learn their offset entries first, Y a PCR of a program
  // without an entry, Z a PCR of X whose time base has jumped back by three packet times, and a
  // dot no PCR. Frames are separated by spaces, and a frame that starts with a minus is lost.
  // * After a frame of one packet lost behind one of two (count 1) the PCR of X can tell the
  //   count only by its own entry.
  // * In groups 5 to 7, after a frame of one lost behind one of three (count 2), the PCR of Y is
  //   placed by the count that the held PCR of X finds one packet behind it.
  // * In group 4 the programs take entries in the order of the plan, X the tenth and W the
  //   sixteenth, while the first fifteen are valid. Then a frame of two is lost behind one of
  //   one (count -1, bounds -6 to 0). The PCR of Z finds two packet times, which the bounds
  //   refuse, so its place is left open, and the PCR of W after it must tell -1 by its entry.
  // The four groups are those that the ingress link has room for at this packet rate.
  localparam int STRETCH_GROUP = 4;                    // first group with a second flow
  localparam int STRETCH_DELAY = 192;                  // TARGET_DELAY, ticks
  localparam longint STRETCH_JUMP = -3;                // packet times
  localparam string STRETCH_HELD = {"L L LX LX L. -. X . . . . . . . . ",
                                    "L.. -. YX . . . . . . . . L L L L"};
  localparam string STRETCH_TABLE = {"L L ab cd ef gh iX jk lm nW L. -. X . . . . . . . . ",
                                     "L -.. Z . . . . . . . W . . . . . . . . L L L L"};

  function automatic ts_packet plan_packet(int flow, byte code);
    ts_fields_t t;
    ts_packet p;
    int n;
    int pid;
    if (code == "L") return flow_packet(flow, 1);
    n = packet_count[flow]++;
    case (code)
      "X", "Z": pid = 13'h0A00 + flow;
      "Y": pid = 13'h0B00 + flow;
      "W": pid = 13'h0C00 + flow;
      ".": pid = 13'h0100 + flow;
      default: pid = 13'h0D00 + 32 * (code - "a") + flow;
    endcase
    t = plain_fields(pid, n % 16);
    if (code != ".") begin
      t.afc = 3;
      t.pcr_valid = 1;
      t.pcr = pcr_field(pcr_origin[flow] + (n + ((code == "Z") ? STRETCH_JUMP : 0)) * ticks_per_packet());
    end
    p = make_packet(t, next_packet_id++, flow);
    p.unplaced = (code == "Z");
    return p;
  endfunction

  // Enters a frame into a plan kept in the order of sending.
  function automatic void plan_insert(ref frame_desc plan [$], ref realtime plan_at [$], input frame_desc frame,
                                      input realtime at);
    int i = plan.size();
    while (i > 0 && plan_at[i - 1] > at) i--;
    plan.insert(i, frame);
    plan_at.insert(i, at);
  endfunction

  function automatic void schedule_from(int flow, frame_desc frame, int delay);
    sched_from[flow] = frame.packets[0].id;
    sched_frame[flow] = frame.id;
    sched_delay[flow] = delay;
    sched_packet[flow] = real'(ticks_per_packet());
    sched_pid[flow] = run_loop_pid;
  endfunction

  task automatic run_restamp();
    int        flows [$];
    int        stretch_flows [$];
    frame_desc plan [$];
    realtime   plan_at [$];
    realtime   start_at [FLOWS];
    frame_desc frame;
    int        flow;
    int        size;
    int        packet;
    bit        lost;
    realtime   t0;
    power_up(60.0);
    wait_ready();
    run_pkt_step = 32'h0800_0000;
    run_loop_gain = REC_GAIN;
    for (int g = 0; g < GROUPS; g++) flows.push_back(FLOWS_PER_CG * g + g % FLOWS_PER_CG);
    for (int g = STRETCH_GROUP; g < GROUPS; g++) stretch_flows.push_back(FLOWS_PER_CG * g + (g + 3) % FLOWS_PER_CG);
    flows = {flows, stretch_flows};
    foreach (flows[i]) begin
      flow_write(flows[i], RATE_NOM, rec_rate_nom(flows[i]));
      flow_write(flows[i], TARGET_DELAY, (i < GROUPS) ? PLACE_DELAY : STRETCH_DELAY);
      flow_write(flows[i], WINDOW, 8);
      flow_write(flows[i], PKT_TICKS, PLACE_PKT_TICKS);
    end
    provision_list(flows);

    // Frames in the order they leave the sources. The aligning PCR opens packet 1.
    t0 = $realtime + 1000.0;
    for (int i = 0; i < GROUPS; i++) start_at[flows[i]] = t0 + real'(i) * PLACE_PACKET_NS / real'(GROUPS);
    // A packet of a second flow read just ahead of its group's first flow changes which of the first
    // flow's PCRs leave late, so the second flows start in the gaps before other groups' first flows.
    foreach (stretch_flows[i]) start_at[stretch_flows[i]] = t0 + (7.5 - 2.0 * real'(i)) * PLACE_PACKET_NS / real'(GROUPS);
    for (int first = 0; first < PLACE_PACKETS; first += size) begin
      size = place_frame_size(first);
      for (int i = 0; i < GROUPS; i++) begin
        flow = flows[i];
        frame = flow_frame(flow, size);
        foreach (frame.packets[j]) frame.packets[j].emitted = start_at[flow] + real'(first + j) * PLACE_PACKET_NS;
        if (first == 1) schedule_from(flow, frame, PLACE_DELAY);
        if (first == PLACE_LATE || first == PLACE_EARLY) continue;
        plan_insert(plan, plan_at, frame, frame.packets[size - 1].emitted);
      end
    end
    foreach (stretch_flows[i]) begin
      string source;
      flow = stretch_flows[i];
      source = (i == 0) ? STRETCH_TABLE : STRETCH_HELD;
      packet = 0;
      for (int c = 0; c < source.len(); c++) begin
        if (c == 0 || source[c - 1] == " ") begin
          frame = flow_frame(flow, 0);
          lost = 0;
        end
        if (source[c] == "-") lost = 1;
        if (source[c] != " " && source[c] != "-") begin
          frame.packets.push_back(plan_packet(flow, source[c]));
          frame.packets[$].emitted = start_at[flow] + real'(packet) * PLACE_PACKET_NS;
          packet++;
        end
        if (c + 1 == source.len() || source[c + 1] == " ") begin
          if (packet == 2) schedule_from(flow, frame, STRETCH_DELAY);
          if (!lost) plan_insert(plan, plan_at, frame, frame.packets[$].emitted);
        end
      end
    end
    foreach (plan[i]) begin
      wait_until(plan_at[i]);
      eth_send(plan[i], 0);
    end
    eth_wait_idle();
    wait_drained(30000.0, "restamp");

    foreach (flows[i]) begin
      flow = flows[i];
      if (i < GROUPS) begin
        $display("restamp: flow %0d, %0d PCRs of the PCR PID left whole packet times late and %0d early", flow,
                 sched_late[flow], sched_early[flow]);
        if (sched_late[flow] == 0 || sched_early[flow] == 0) begin
          fail($sformatf("restamp: the lost frames of flow %0d moved no PCR of its PCR PID both ways off its place", flow));
        end
      end else begin
        $display("restamp: flow %0d, %0d PCRs of other PIDs left whole packet times off their places", flow,
                 sched_moved[flow]);
        if (sched_moved[flow] < 2) fail($sformatf("restamp: the lost frames of flow %0d moved too few PCRs of other PIDs", flow));
      end
      apb_check(flow_addr(flow, FLOW_STATUS), 32'h7, 32'hF, $sformatf("restamp: flow %0d locked", flow));
      apb_check(flow_addr(flow, CNT_RESTART), 1, 32'hFFFF_FFFF, $sformatf("restamp: flow %0d restarts", flow));
      apb_check(flow_addr(flow, CNT_REJECT), 0, 32'hFFFF_FFFF, $sformatf("restamp: flow %0d rejects", flow));
      apb_check(flow_addr(flow, CNT_UNDERFLOW), 0, 32'hFFFF_FFFF, $sformatf("restamp: flow %0d underflows", flow));
      apb_check(flow_addr(flow, CNT_SENT), delivered[flow], 32'hFFFF_FFFF, $sformatf("restamp: flow %0d packets sent", flow));
    end
    check_ecc_counters("restamp");
    check_all_counters("restamp");
    $display("restamp: %0d PCRs against their schedule, largest error %0.2f ticks", sched_checked, sched_error);
  endtask

  // RESETS
  // Each reset alone for its minimum length in mid-traffic, then all together, starting from
  // the state that the simulator gives (random with +verilator+rand+reset+2).
  task automatic traffic_round(int first, int last, int n);
    int flows [$];
    list_flows(flows, first, last);
    send_round(flows, n);
  endtask

  task automatic run_resets();
    power_up(RESET_MIN_NS);
    wait_ready();
    provision_flows(0, 3);
    provision_flows(28, 31);

    // Ingress reset in the middle of a frame.
    traffic_round(0, 3, 5);
    traffic_round(28, 31, 5);
    eth_wait_beat(eth_queue[0], 10);
    ingress_reset_now();
    traffic_round(0, 3, 3);
    wait_drained(30000.0, "ingress reset");

    // APB reset during an access: the core keeps its registers.
    fork
      begin
        logic [31:0] data;
        apb_result_e result;
        apb_xfer(0, flow_addr(2, PKT_STEP), '0, 4'h0, data, result);
      end
      begin
        repeat (2) @(posedge apb_clk);
        #(2.0);
        pulse_resets(32'h0004, RESET_MIN_NS);
      end
    join
    wait_ready();
    apb_check(flow_addr(2, PKT_STEP), run_pkt_step, 32'hFFFF_FFFF, "APB reset keeps PKT_STEP");
    apb_check(sess_id_addr(entry_of(29)), session_of(29), 32'hFFFF_FFFF, "APB reset keeps the session table");

    // Modulator resets with packets on the ports.
    traffic_round(0, 3, 6);
    traffic_round(28, 31, 6);
    eth_wait_idle();
    mod_reset_during_packet(0, 20);
    mod_reset_during_packet(7, 3);
    wait_drained(40000.0, "modulator resets");

    // Core reset with traffic in flight: the ports finish their open packets.
    traffic_round(28, 31, 7);
    eth_wait_idle();
    core_reset_during_packet(7);
    reprovision(0, 3);
    provision_flows(28, 31);
    traffic_round(0, 3, 3);
    traffic_round(28, 31, 3);
    wait_drained(30000.0, "core reset");

    // Every reset at once, in mid-traffic.
    traffic_round(0, 3, 7);
    traffic_round(28, 31, 7);
    eth_wait_beat(eth_queue[0], 0);
    #(3000.0);
    all_resets_now();
    reprovision(0, 3);
    provision_flows(28, 31);
    traffic_round(0, 3, 4);
    traffic_round(28, 31, 4);
    wait_drained(30000.0, "all resets");
    check_all_counters("resets");
  endtask

  // The frame on the wire and frames that ended just before the reset may be lost; frames
  // starting in the reset or its release are FIFO drops.
  task automatic ingress_reset_now();
    frame_desc cut;
    eth_reset_marks(1);
    eth_drop_window = 1;
    pulse_resets(32'h0001, RESET_MIN_NS);
    eth_drop_window = 0;
    eth_maybe_window = 1;
    #(300.0);
    eth_maybe_window = 0;
  endtask

  function automatic void eth_reset_marks(bit cut_frame);
    frame_desc tail;
    foreach (frames[i]) begin
      if (frames[i] != eth_frame && frames[i].sent_at > $realtime - 600.0) begin
        frame_in_doubt(frames[i], (1 << OUT_FIFO) | (1 << OUT_NONE));
      end
    end
    if (eth_frame != null) begin
      frame_refused(eth_frame, (1 << OUT_FIFO) | (1 << OUT_NONE) | (1 << OUT_FORMAT));
      // The beats that follow the release may be parsed as a frame of their own.
      tail = new_frame();
      tail.allowed = (1 << OUT_FIFO) | (1 << OUT_NONE) | (1 << OUT_FORMAT) | (1 << OUT_SESSION) | (1 << OUT_LENGTH);
      frames.push_back(tail);
    end
  endfunction

  task automatic mod_reset_during_packet(int group, int beat);
    realtime deadline = $realtime + 20000.0;
    while (!(mod_started[group] && mod_open_beat[group] == beat)) begin
      @(posedge mod_clk[group]);
      if ($realtime > deadline) begin
        fail($sformatf("mod%0d: no packet reached beat %0d within 20 us", group, beat));
        return;
      end
    end
    // Packets in the output FIFO are lost; the next few of each flow may be among them.
    for (int f = FLOWS_PER_CG * group; f < FLOWS_PER_CG * (group + 1); f++) begin
      for (int i = 0; i < 3 && i < expected[f].size(); i++) expected[f][i].droppable = 1;
    end
    #(0.3);
    pulse_resets(32'h0100 << group, RESET_MIN_NS);
    #(400.0);
    for (int f = FLOWS_PER_CG * group; f < FLOWS_PER_CG * (group + 1); f++) begin
      for (int i = 0; i < 3 && i < expected[f].size(); i++) expected[f][i].droppable = 1;
    end
  endtask

  task automatic core_reset_during_packet(int group);
    int completed_before;
    while (!(mod_started[group] && mod_open_beat[group] == 17)) @(posedge mod_clk[group]);
    completed_before = completions[group];
    core_reset_marks();
    pulse_resets(32'h0002, RESET_MIN_NS);
    #(1000.0);
    if (completions[group] != completed_before + 1) begin
      fail($sformatf("core reset: mod%0d completed %0d packets", group, completions[group] - completed_before));
    end
    core_reset_settled();
  endtask

  task automatic all_resets_now();
    core_reset_marks();
    eth_reset_marks(1);
    pulse_resets(32'hFF07, RESET_MIN_NS);
    #(1000.0);
    core_reset_settled();
  endtask

  // RESET SWEEP
  // A reset that starts in each cycle of a transfer across a crossing: an APB access into a
  // partition (APB and core resets), a frame into the ingress FIFO (ingress reset) and a
  // packet out of the output FIFO (modulator reset).
  int back_to_back [$];

  // Resets a modulator during a packet once the port has sent the given number of packets.
  task automatic mod_reset_after(int group, int packets, int beat);
    realtime deadline = $realtime + 20000.0;
    while (mod_packets[group] < packets && $realtime < deadline) @(posedge mod_clk[group]);
    mod_reset_during_packet(group, beat);
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    apb_result_e result;
    int flows [$];
    power_up(60.0);
    wait_ready();
    provision_flows(12, 15);
    list_flows(flows, 12, 15);

    // APB reset starting in each core cycle of a partition read, from its setup phase to
    // beyond its completion.
    for (int c = 0; c < 64; c++) begin
      @(negedge apb_clk);
      fork
        apb_xfer(0, flow_addr(13, PKT_STEP), '0, 4'h0, data, result);
        begin
          #(0.3 + 0.888888 * c);
          pulse_resets(32'h0004, RESET_MIN_NS);
        end
      join
      if (result == APB_OKAY && data != run_pkt_step) fail($sformatf("APB reset in cycle %0d: read %08h", c, data));
      wait_ready();
      apb_check(flow_addr(13, PKT_STEP), run_pkt_step, 32'hFFFF_FFFF, $sformatf("after an APB reset in cycle %0d", c));
    end

    // Ingress reset in each eth_clk cycle of a short frame and the cycles after it.
    for (int c = 0; c < 36; c++) begin
      frame_desc f = flow_frame(12 + c % 4, 1);
      eth_send(f, 0);
      eth_wait_beat(f, 0);
      repeat (c) @(posedge eth_clk);
      #(0.5);
      ingress_reset_now();
      send_round(flows, 1);
      eth_wait_idle();
    end
    wait_drained(30000.0, "ingress reset sweep");

    // Modulator reset in each mod_clk cycle around the start of a packet.
    for (int c = 0; c < 12; c++) begin
      send_round(flows, 2);
      mod_reset_during_packet(3, 1 + c);
    end
    wait_drained(30000.0, "modulator reset sweep");

    // Modulator reset late in a packet that the next follows at once, in every group: the
    // next packet's reading starts while the FIFO's core side is in reset and goes on after
    // the release, so the modulator side finds words of a packet it never started. Two flows
    // of each group are due, once two packets have left, so the reader takes the next packet
    // as soon as the last word of the one before is written.
    run_pkt_step = 32'hFFFF_FFFF;
    back_to_back.delete();
    for (int g = 0; g < GROUPS; g++) begin
      back_to_back.push_back(FLOWS_PER_CG * g + g % FLOWS_PER_CG);
      back_to_back.push_back(FLOWS_PER_CG * g + (g + 2) % FLOWS_PER_CG);
    end
    provision_list(back_to_back);
    for (int c = 0; c < 4; c++) begin
      int left [GROUPS];
      int beat = 28 + 3 * c;
      foreach (left[g]) left[g] = mod_packets[g] + 2;
      foreach (back_to_back[i]) eth_send(flow_frame(back_to_back[i], 4), 0);
      fork
        mod_reset_after(0, left[0], beat);
        mod_reset_after(1, left[1], beat);
        mod_reset_after(2, left[2], beat);
        mod_reset_after(3, left[3], beat);
        mod_reset_after(4, left[4], beat);
        mod_reset_after(5, left[5], beat);
        mod_reset_after(6, left[6], beat);
        mod_reset_after(7, left[7], beat);
      join
    end
    wait_drained(30000.0, "modulator resets between packets");
    run_pkt_step = 32'h1000_0000;

    // Core reset starting in each core cycle of a partition write.
    for (int c = 0; c < 64; c++) begin
      @(negedge apb_clk);
      fork
        apb_xfer(1, flow_addr(14, TARGET_DELAY), 32'h0000_1234, 4'hF, data, result);
        begin
          #(0.3 + 0.888888 * c);
          core_reset_marks();
          pulse_resets(32'h0002, RESET_MIN_NS);
        end
      join
      if (result == APB_ABORTED) fail($sformatf("core reset in cycle %0d aborted the access", c));
      wait_ready();
      apb_read(flow_addr(14, TARGET_DELAY), data);
      if (result == APB_SLVERR && data[23:0] != 24'd11000) begin
        fail($sformatf("core reset in cycle %0d: the write ended with PSLVERR but TARGET_DELAY reads %0d", c, data[23:0]));
      end
      if (result == APB_OKAY && data[23:0] != 24'd11000 && data[23:0] != 24'h1234) begin
        fail($sformatf("core reset in cycle %0d: TARGET_DELAY reads %0d", c, data[23:0]));
      end
      core_reset_settled();
    end
    reprovision(12, 15);
    send_round(flows, 3);
    wait_drained(30000.0, "reset sweep");
    check_all_counters("reset sweep");
  endtask

  // RESET EDGES
  // An ingress reset during the last TS packet of a frame, and a core reset during an output
  // packet.
  task automatic run_reset_edges();
    frame_desc cut;
    frame_desc next;
    frame_desc after;
    int flows [$];
    power_up(60.0);
    wait_ready();
    provision_flows(4, 7);
    list_flows(flows, 4, 7);
    send_round(flows, 2);
    eth_wait_idle();

    // The frame cut in its last packet is lost, the frame behind it starts in the release and
    // is dropped, and the one after that is taken whole: none is joined to another.
    for (int variant = 0; variant < 3; variant++) begin
      cut = flow_frame(4 + variant, 5);
      next = flow_frame(5 + variant, 3);
      after = flow_frame(6 - variant, 2);
      eth_send(cut, 0);
      eth_send(next, variant);
      eth_wait_beat(cut, cut.header_bytes() / 8 + (4 * TS_BYTES) / 8 + 2 + 5 * variant);
      ingress_reset_now();
      eth_send(after, 0);
      eth_wait_idle();
      if (cut.allowed[OUT_TAKEN]) fail("the frame cut by the ingress reset may still be taken");
      #(2000.0);
    end
    send_round(flows, 3);
    wait_drained(30000.0, "ingress reset in the last packet");

    // Core reset while mod1 is in the middle of a packet.
    send_round(flows, 7);
    eth_wait_idle();
    core_reset_during_packet(1);
    reprovision(4, 7);
    send_round(flows, 4);
    wait_drained(30000.0, "core reset during an output packet");
    check_all_counters("reset edges");
  endtask

  // APB ERRORS
  task automatic expect_slverr(bit write, logic [15:0] addr, logic [31:0] value, logic [3:0] strb, string what);
    logic [31:0] data;
    apb_result_e result;
    apb_xfer(write, addr, value, strb, data, result);
    if (result != APB_SLVERR) fail($sformatf("%s: %s at %04h ended with %s, not PSLVERR", what,
                                             string'(write ? "write" : "read"), addr, result.name()));
  endtask

  // PARTITION REGISTERS
  // Writable fields of each flow word, and their reset values.
  localparam int RW_WORDS = 8;
  localparam int RW_OFFSET [RW_WORDS] = '{PCR_PID, RATE_NOM, PKT_STEP, TARGET_DELAY, START_FILL, LOOP_GAIN, WINDOW, PKT_TICKS};
  localparam logic [31:0] RW_MASK [RW_WORDS] = '{32'h0000_1FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_001F,
                                                 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h000F_FFFF};
  localparam logic [31:0] RW_RESET [RW_WORDS] = '{32'h0, 32'h21C0_0000, 32'h003E_A2A1, 32'd11000, 32'd10, 32'h03B2_8F55,
                                                  32'd13500, 32'd7936};
  localparam logic [31:0] IRQ_MASK = 32'h0001_0F0F;

  // Each field gets a pattern of its own, complemented in odd flows, so that every bit of
  // every partition is written both ways in each pass; the second pass swaps them.
  function automatic logic [31:0] register_pattern(int flow, int word, int pass);
    logic [31:0] v = 32'h9E37_79B9 * 32'(word + 1) ^ 32'h6A09_E667 * 32'(flow / 2 + 1);
    if ((flow + pass) % 2 == 1) v = ~v;
    return v & RW_MASK[word];
  endfunction

  function automatic logic [31:0] irq_pattern(int group, int pass);
    return ((group + pass) % 2 == 1) ? 32'h0001_0A05 : 32'h0000_050A;
  endfunction

  task automatic check_partition_registers();
    for (int f = 0; f < FLOWS; f++) begin
      for (int r = 0; r < RW_WORDS; r++) apb_check(flow_addr(f, RW_OFFSET[r]), RW_RESET[r], RW_MASK[r], "reset value");
      apb_check(flow_addr(f, FLOW_CTRL), 0, 32'h1, "FLOW_CTRL at reset");
      apb_check(flow_addr(f, FLOW_STATUS), 0, 32'hF, "FLOW_STATUS at reset");
    end
    for (int g = 0; g < GROUPS; g++) begin
      apb_check(group_addr(g, CG_IRQ_STATUS), 0, IRQ_MASK, "IRQ_STATUS at reset");
      apb_check(group_addr(g, ECC_CORR), 0, 32'hFFFF_FFFF, "ECC_CORR at reset");
      apb_check(group_addr(g, ECC_DOUBLE), 0, 32'hFFFF_FFFF, "ECC_DOUBLE at reset");
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int f = 0; f < FLOWS; f++) begin
        for (int r = 0; r < RW_WORDS; r++) flow_write(f, RW_OFFSET[r], register_pattern(f, r, pass));
      end
      for (int g = 0; g < GROUPS; g++) apb_write(group_addr(g, CG_IRQ_ENABLE), irq_pattern(g, pass));
      for (int f = 0; f < FLOWS; f++) begin
        for (int r = 0; r < RW_WORDS; r++) begin
          apb_check(flow_addr(f, RW_OFFSET[r]), register_pattern(f, r, pass), RW_MASK[r],
                    $sformatf("flow %0d word %0d, pattern %0d", f, RW_OFFSET[r], pass));
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        apb_check(group_addr(g, CG_IRQ_ENABLE), irq_pattern(g, pass), IRQ_MASK, $sformatf("group %0d IRQ_ENABLE, pattern %0d", g, pass));
      end
    end
  endtask

  task automatic run_apb_errors();
    logic [31:0] data;
    apb_result_e result;
    power_up(60.0);
    wait_ready();
    check_partition_registers();
    apb_write(REG_IRQ_ENABLE, 32'h0AA);
    flow_write(5, PCR_PID, 32'h0321);

    // Write strobes other than all four bytes.
    for (int s = 0; s < 15; s += 3) begin
      expect_slverr(1, REG_IRQ_ENABLE, 32'h155, 4'(s), $sformatf("strobe %h", s));
      expect_slverr(1, flow_addr(5, PCR_PID), 32'h0555, 4'(s), $sformatf("strobe %h", s));
    end
    apb_check(REG_IRQ_ENABLE, 32'h0AA, 32'h1FF, "IRQ_ENABLE after strobed writes");
    apb_check(flow_addr(5, PCR_PID), 32'h0321, 32'h1FFF, "PCR_PID after strobed writes");

    // Unmapped addresses.
    expect_slverr(1, 16'h9000, 32'h1, 4'hF, "unmapped");
    expect_slverr(1, 16'hC344, 32'h1, 4'hF, "unmapped");
    expect_slverr(1, 16'hFFFC, 32'h1, 4'hF, "unmapped");
    expect_slverr(0, 16'h9000, 32'h0, 4'h0, "unmapped");
    expect_slverr(0, 16'hE008, 32'h0, 4'h0, "unmapped");

    // A partition address without a register reads 0 and ignores writes, without an error.
    apb_write(group_addr(1, 'h1F0), 32'hFFFF_FFFF);
    apb_check(group_addr(1, 'h1F0), 32'h0, 32'hFFFF_FFFF, "partition address without a register");

    // pprot is ignored: the master drives it at random on every access.
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // Writes while the core domain is in reset.
    core_reset_marks();
    core_rst_n = 0;
    #(RESET_MIN_NS);
    expect_slverr(1, flow_addr(5, PCR_PID), 32'h0777, 4'hF, "core in reset");
    expect_slverr(1, sess_id_addr(4), 32'h0777_0000, 4'hF, "core in reset");
    expect_slverr(0, flow_addr(5, PCR_PID), 32'h0, 4'h0, "core in reset");
    expect_slverr(0, group_addr(6, CG_STATUS), 32'h0, 4'h0, "core in reset");
    apb_xfer(0, REG_STATUS, '0, 4'h0, data, result);
    if (result == APB_OKAY && data[0] !== 1'b0) fail($sformatf("STATUS reads %08h in core reset", data));
    core_rst_n = 1;
    wait_ready();
    core_reset_settled();
    apb_read(flow_addr(5, PCR_PID), data);
    if (data[12:0] == 13'h0777) fail("a write in core reset took effect");
    apb_read(sess_id_addr(4), data);
    if (data == 32'h0777_0000) fail("a session write in core reset took effect");

    // Back-to-back accesses still complete after the errors.
    for (int f = 0; f < FLOWS; f += 5) flow_write(f, PCR_PID, 32'(f + 16'h100));
    for (int f = 0; f < FLOWS; f += 5) apb_check(flow_addr(f, PCR_PID), 32'(f + 16'h100), 32'h1FFF, "PCR_PID");
  endtask
