  // FLOW SET-UP
  // Every frame opens with a PCR on the flow's PCR PID, since a flow has no clock and sends
  // nothing until its first PCR event. The loop's block is 128 PCRs, more than any run sends
  // to one flow, so the flow never aligns: its packets leave on the carries of the nominal
  // rate, one every PKT_STEP ticks, and no anchor holds them for the target delay.
  int unsigned run_pkt_step;
  int unsigned run_start_fill;
  int unsigned run_loop_pid;
  int unsigned run_loop_gain;
  bit [15:0]   seq_next [FLOWS];
  int unsigned cc_next [FLOWS][4];
  longint      pcr_origin [FLOWS];
  int          packet_count [FLOWS];

  function automatic bit [31:0] session_of(int flow);
    return 32'h5E55_0003 | (32'(flow) << 8);
  endfunction

  // Session entries hold the flows in a scrambled order.
  function automatic int entry_of(int flow);
    return (flow * 13 + 5) % SESSIONS;
  endfunction

  // 27 MHz ticks between packets at the programmed rate.
  function automatic longint ticks_per_packet();
    return (64'd1 << 32) / run_pkt_step;
  endfunction

  function automatic void generator_clear();
    run_pkt_step = 32'h1000_0000;
    run_start_fill = 1;
    run_loop_pid = 13'h01E0;
    run_loop_gain = 32'h03B2_8F57;
    for (int f = 0; f < FLOWS; f++) begin
      seq_next[f] = 16'(f * 1000);
      for (int p = 0; p < 4; p++) cc_next[f][p] = f % 16;
      pcr_origin[f] = PCR_MODULUS - 64 * (4 + 3 * f);
      packet_count[f] = 0;
    end
  endfunction

  // One TS packet of the flow's usual mix: video and audio PIDs, a PCR of the stream's time on
  // the video PID in every fifth packet (some in an adaptation-only packet), discontinuity
  // flags and empty adaptation fields now and then. PCRs follow the packet's place in the
  // stream at the programmed rate, and wrap their 33-bit base early in every run.
  // A loop PCR can be moved off the stream's time and can carry the discontinuity flag.
  function automatic ts_packet flow_packet(int flow, bit loop_pcr, longint loop_shift = 0, bit loop_disc = 0);
    ts_fields_t t;
    int n = packet_count[flow]++;
    int stream = loop_pcr ? 2 : (n % 3 == 2) ? 1 : 0;
    t = plain_fields(loop_pcr ? run_loop_pid : 13'h0100 + 16 * stream + flow, cc_next[flow][stream]);
    if (loop_pcr || n % 5 == 0) begin
      t.afc = (!loop_pcr && n % 15 == 0) ? 2 : 3;
      t.pcr_valid = 1;
      t.pcr = pcr_field(pcr_origin[flow] + n * ticks_per_packet() + (loop_pcr ? loop_shift : 0));
      t.disc = loop_pcr ? loop_disc : (n % 35 == 0);
      t.af_length = (n % 10 == 5) ? 12 : -1;
    end else if (n % 7 == 3) begin
      t.afc = 3;
      t.af_length = 0;
    end else if (n % 11 == 4) begin
      t.afc = 3;
      t.disc = 1;
    end
    t.pusi = (n % 4 == 0);
    if (t.afc != 2) cc_next[flow][stream] = (cc_next[flow][stream] + 1) % 16;
    return make_packet(t, next_packet_id++, flow);
  endfunction

  // A frame of n packets for the flow, with the Ethernet and IPv4 variety of the runs.
  function automatic frame_desc flow_frame(int flow, int n);
    frame_desc f = new_frame();
    f.session = session_of(flow);
    f.seq_number = seq_next[flow]++;
    f.vlan = (f.id % 3 == 1);
    f.vlan_tci = 16'(f.id);
    f.ihl = (f.id % 4 == 2) ? 5 + f.id % 3 + 1 : 5;
    f.trailing = (f.id % 5 == 3) ? 4 + f.id % 9 : 0;
    f.tuser_early = (f.id % 6 == 4);
    f.src_mac[7:0] = 8'(flow);
    for (int i = 0; i < n; i++) f.packets.push_back(flow_packet(flow, i == 0));
    return f;
  endfunction

  task automatic flow_write(int flow, int offset, logic [31:0] value);
    apb_write(flow_addr(flow, offset), value);
  endtask

  task automatic map_session(int flow);
    int e = entry_of(flow);
    apb_write(sess_id_addr(e), session_of(flow));
    apb_write(sess_map_addr(e), 32'h8000_0000 | 32'(flow));
    session_id[e] = session_of(flow);
    session_flow[e] = flow;
    session_valid[e] = 1;
  endtask

  task automatic program_flow(int flow);
    flow_write(flow, PCR_PID, run_loop_pid);
    flow_write(flow, PKT_STEP, run_pkt_step);
    flow_write(flow, START_FILL, run_start_fill);
    flow_write(flow, LOOP_GAIN, run_loop_gain);
  endtask

  // Frames whose header may be parsed on either side of an enable change may go either way.
  function automatic void flow_change_begin(int flow, bit enable);
    flow_changing[flow] = 1;
    foreach (frames[i]) begin
      if (frames[i].flow == flow && frames[i].sent_at > $realtime - 400.0) begin
        if (enable && frames[i].allowed == (1 << OUT_FLOW)) begin
          frames[i].allowed[OUT_TAKEN] = 1;
          if (occupancy_high(flow) + frames[i].packets.size() > SLOTS) frames[i].allowed[OUT_SLOTS] = 1;
          foreach (frames[i].packets[j]) begin
            frames[i].packets[j].optional = 1;
            frames[i].packets[j].droppable = 0;
            frames[i].packets[j].frame = frames[i].id;
            expected[flow].push_back(frames[i].packets[j]);
          end
        end else if (!enable && frames[i].allowed[OUT_TAKEN]) begin
          frames[i].allowed[OUT_FLOW] = 1;
        end
      end
    end
    if (eth_frame != null && eth_frame.flow == flow && !enable) eth_frame.allowed[OUT_FLOW] = 1;
  endfunction

  task automatic enable_flow(int flow);
    flow_change_begin(flow, 1);
    flow_write(flow, FLOW_CTRL, 1);
    apb_poll(flow_addr(flow, FLOW_STATUS), 32'h1, 32'h1, 20000.0, $sformatf("flow %0d enable", flow));
    flow_enabled[flow] = 1;
    #(300.0);
    flow_changing[flow] = 0;
  endtask

  // Disables the flow and waits until it is idle: whatever it still held is flushed.
  task automatic disable_flow(int flow);
    flow_change_begin(flow, 0);
    flow_droppable(flow);
    flow_write(flow, FLOW_CTRL, 0);
    flow_enabled[flow] = 0;
    apb_poll(flow_addr(flow, FLOW_STATUS), 32'h1, 32'h0, 40000.0, $sformatf("flow %0d disable", flow));
    #(300.0);
    flow_changing[flow] = 0;
    flow_droppable(flow);
    flow_flushed(flow);
  endtask

  // Disables the flows together and waits until each is idle. Once every flow has shown idle
  // and the last packet on its way has had time to leave, nothing queued before may arrive.
  task automatic disable_flows(int first, int last);
    for (int f = first; f <= last; f++) begin
      flow_change_begin(f, 0);
      flow_droppable(f);
    end
    for (int f = first; f <= last; f++) begin
      flow_write(f, FLOW_CTRL, 0);
      flow_enabled[f] = 0;
    end
    for (int f = first; f <= last; f++) begin
      apb_poll(flow_addr(f, FLOW_STATUS), 32'h1, 32'h0, 40000.0, $sformatf("flow %0d disable", f));
    end
    #(300.0);
    for (int f = first; f <= last; f++) begin
      flow_changing[f] = 0;
      flow_droppable(f);
      flow_flushed(f);
    end
    #(1000.0);
    for (int f = first; f <= last; f++) late[f].delete();
  endtask

  task automatic wait_until(realtime at);
    if ($realtime < at) #(at - $realtime);
  endtask

  task automatic provision_flows(int first, int last);
    int flows [$];
    list_flows(flows, first, last);
    provision_list(flows);
  endtask

  task automatic provision_list(int flows [$]);
    foreach (flows[i]) begin
      map_session(flows[i]);
      program_flow(flows[i]);
    end
    foreach (flows[i]) begin
      flow_change_begin(flows[i], 1);
      flow_write(flows[i], FLOW_CTRL, 1);
    end
    foreach (flows[i]) begin
      apb_poll(flow_addr(flows[i], FLOW_STATUS), 32'h1, 32'h1, 20000.0, $sformatf("flow %0d enable", flows[i]));
      flow_enabled[flows[i]] = 1;
    end
    #(300.0);
    foreach (flows[i]) flow_changing[flows[i]] = 0;
  endtask

  // Waits until the design is out of reset as the global status shows it.
  // STATUS is answered by the core domain, so a read ends with PSLVERR until it is out of reset.
  task automatic wait_ready();
    logic [31:0] data;
    apb_result_e result;
    realtime deadline = $realtime + 3000.0;
    forever begin
      apb_xfer(0, REG_STATUS, '0, 4'h0, data, result);
      if (result == APB_OKAY && data[1:0] == 2'b11) break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS reads %08h (%s) 3 us after the resets", data, result.name()));
        break;
      end
    end
  endtask

  // Waits until every packet owed has left, or fails after the limit.
  task automatic wait_drained(real limit_ns, string when);
    realtime deadline = $realtime + limit_ns;
    bit owed;
    forever begin
      owed = 0;
      for (int f = 0; f < FLOWS; f++) begin
        foreach (expected[f][i]) if (!expected[f][i].optional && !expected[f][i].droppable) owed = 1;
      end
      if (!owed && !eth_busy()) break;
      if ($realtime > deadline) break;
      #(500.0);
    end
    #(2000.0);
    check_drained(when);
  endtask

  // Sends n-packet frames to each listed flow in turn.
  task automatic send_round(int flows [$], int n, int gap = 0);
    foreach (flows[i]) eth_send(flow_frame(flows[i], n), gap);
  endtask

  function automatic void list_flows(ref int flows [$], input int first, input int last);
    flows.delete();
    for (int f = first; f <= last; f++) flows.push_back(f);
  endfunction

  // Release of all resets after the power-up reset, every domain at once.
  task automatic power_up(real length_ns);
    pulse_resets(32'hFF07, length_ns);
  endtask

  // Sets up the flows again after a core reset.
  task automatic reprovision(int first, int last);
    wait_ready();
    provision_flows(first, last);
  endtask

  // The bench's view of the design as a core reset starts: no session, every flow disabled,
  // counters from zero. What was owed may still leave as a packet completed with zeros, and a
  // frame on the wire leaves a tail that the ingress side may count as a frame of its own.
  function automatic void core_reset_marks();
    frame_desc tail;
    for (int k = 0; k < GROUPS; k++) completion_ok[k] = 1;
    core_maybe_window = 1;
    for (int f = 0; f < FLOWS; f++) begin
      flow_droppable(f);
      flow_flushed(f);
      flow_enabled[f] = 0;
      flow_changing[f] = 0;
    end
    for (int s = 0; s < SESSIONS; s++) session_valid[s] = 0;
    frames.delete();
    if (eth_frame != null) begin
      tail = new_frame();
      tail.allowed = (1 << OUT_FIFO) | (1 << OUT_NONE) | (1 << OUT_FORMAT) | (1 << OUT_SESSION) | (1 << OUT_LENGTH);
      frames.push_back(tail);
    end
  endfunction

  function automatic void core_reset_settled();
    for (int k = 0; k < GROUPS; k++) completion_ok[k] = 0;
    core_maybe_window = 0;
  endfunction

  `include "dsync_top_runs.svh"

  // MAIN
  // Each run has a process of its own, which keeps the simulator's code for each small.
  string run_name;
  bit    run_go;
  bit    run_done;

  `define DSYNC_RUN(NAME, TASK) \
    initial begin \
      wait (run_go); \
      if (run_name == NAME) begin \
        TASK(); \
        run_done = 1; \
      end \
    end

  `DSYNC_RUN("workload", run_workload)
  `DSYNC_RUN("idle", run_idle)
  `DSYNC_RUN("drops", run_drops)
  `DSYNC_RUN("provision", run_provision)
  `DSYNC_RUN("disable", run_disable)
  `DSYNC_RUN("loss", run_loss)
  `DSYNC_RUN("resets", run_resets)
  `DSYNC_RUN("reset_sweep", run_reset_sweep)
  `DSYNC_RUN("reset_edges", run_reset_edges)
  `DSYNC_RUN("apb_errors", run_apb_errors)
  `DSYNC_RUN("restamp", run_restamp)

  initial begin : main
    errors = 0;
    run_go = 0;
    run_done = 0;
    scoreboard_clear();
    generator_clear();
    apb_lock = 0;
    eth_rst_n = 0;
    core_rst_n = 0;
    apb_preset_n = 0;
    mod_rst_n = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    $display("run %s", run_name);
    if (!(run_name inside {"workload", "idle", "drops", "provision", "disable", "loss", "resets",
                           "reset_sweep", "reset_edges", "apb_errors", "restamp"})) begin
      fail($sformatf("no run named %s", run_name));
      finish_run();
    end
    run_go = 1;
    #(1.0);
    if (!run_done) begin
      wait (run_done);
    end
    finish_run();
  end
