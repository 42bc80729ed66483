// Restamp tag of a packet's PCR, from its place on the flow's line or from its PID's offset against the recovered clock.
module pcr_offset #(
  parameter int N = 4,
  parameter int FW = (N > 1) ? $clog2(N) : 1,
  parameter int ENTRIES = 32,
  parameter int SWEEP = 512
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // DESCRIPTORS
  input  logic                desc_valid,
  input  logic [FW-1:0]       desc_flow,
  input  logic [4:0]          desc_slot,
  input  logic [12:0]         desc_pid,
  input  logic                desc_pcr_valid,
  input  logic [41:0]         desc_pcr,
  input  logic                desc_disc,
  input  logic [7:0]          desc_lost,

  // PACKET IN SERVICE
  input  logic                take,
  input  logic [FW-1:0]       take_flow,
  input  logic [4:0]          take_slot,
  input  logic                hdr_row0,
  input  logic                hdr_row1,
  input  logic [31:0]         hdr_even,
  input  logic [31:0]         hdr_odd,
  input  logic                hdr_double,
  input  logic                start,
  input  logic                start_error,

  // RECOVERY STATE
  input  logic [25:0]         late,
  input  logic                line_exact,
  input  logic [5:0]          line_count,
  input  logic [14:0]         line_rem,
  input  logic                line_gap,
  input  logic [7:0]          line_lost,
  input  logic [2:0]          line_size,
  input  logic                line_anchor,
  input  logic [4:0]          line_ahead,
  input  logic                line_carry,
  input  logic [4:0]          line_owed,
  input  logic [N-1:0][41:0]  rc_int,
  input  logic [N-1:0]        rc_tick,
  input  logic [N-1:0][25:0]  st_ref,
  input  logic [N-1:0]        st_aligned,
  input  logic [N-1:0][12:0]  cfg_pcr_pid,
  input  logic [N-1:0][23:0]  cfg_target_delay,
  input  logic [N-1:0][19:0]  cfg_pkt_ticks,
  input  logic [N-1:0]        flow_active,
  input  logic [N-1:0]        flush,
  input  logic [N-1:0]        ev_restart,

  output logic signed [27:0]  tag
);

  localparam int IW = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  logic [ENTRIES-1:0]         ent_valid;
  logic [ENTRIES-1:0][FW-1:0] ent_flow;
  logic [ENTRIES-1:0][12:0]   ent_pid;
  logic [ENTRIES-1:0][31:0]   ent_off;

  // HEADER FIELDS
  // Offsets are kept modulo 2^32 ticks, which divides the PCR period of 300 * 2^33 ticks, so the
  // low 30 bits of a PCR base are enough. The width keeps a jump of a time base by a multiple of
  // 2^20 ticks from looking like whole packet times.
  logic [FW-1:0] flow;
  logic [12:0]   pid;
  logic          present;
  logic          disc;
  logic [12:0]   base_high;
  logic          corrupt;
  logic          tick_prev;
  logic          pending_drop;

  assign pending_drop = ev_restart[flow] || flush[flow] || !flow_active[flow];

  always_ff @(posedge clk) begin
    tick_prev <= rc_tick[flow];
    if (take) begin
      flow <= take_flow;
    end
    if (hdr_row0) begin
      pid <= {hdr_even[12:8], hdr_even[23:16]};
      present <= hdr_even[29] && (hdr_odd[7:0] != 8'd0) && hdr_odd[12];
      disc <= hdr_odd[15];
      base_high <= {hdr_odd[20:16], hdr_odd[31:24]};
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      corrupt <= 1'b0;
    end else if ((hdr_row0 || hdr_row1) && hdr_double) begin
      corrupt <= 1'b1;
    end
  end

  // HELD PCRS
  // A count is told as soon as a PCR that can show it has arrived. Each flow holds, until its
  // packet is taken, the first PCR whose offset is known at its arrival (the flow's PCR PID, or a
  // PID with an entry of the flow), and one more that arrives after a later loss. A PCR that
  // follows a loss itself starts its run and is not held.
  logic [N-1:0][1:0]       held_valid;
  logic [N-1:0][1:0][4:0]  held_slot;
  logic [N-1:0][1:0][12:0] held_pid;
  logic [N-1:0][1:0][29:0] held_base;
  logic [N-1:0][1:0][8:0]  held_ext;
  logic [N-1:0]            held_open;                 // a loss arrived after the newest held PCR
  logic                    arrival_known;
  logic                    arrival_pcr;
  logic [4:0]              slot;
  logic [1:0]              held_seen;
  logic [N-1:0]            record;
  logic [N-1:0]            target;
  logic [4:0]              owed;

  // A head that an overdue anchor released is counted from the carry it would have fallen due on,
  // owed packet times after the anchor's due time, which its lateness is measured from.
  assign owed = (line_anchor && line_carry) ? line_owed : 5'd0;

  logic [ENTRIES-1:0]      arrival_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_arrival
    assign arrival_match[e] = ent_valid[e] && (ent_flow[e] == desc_flow) && (ent_pid[e] == desc_pid);
  end

  assign arrival_known = (desc_pid == cfg_pcr_pid[desc_flow]) || (|arrival_match);

  assign arrival_pcr = desc_valid && desc_pcr_valid && !desc_disc && (desc_pcr[8:0] < 9'd300)
                       && (desc_lost == 8'd0) && arrival_known;

  for (genvar f = 0; f < N; f++) begin : g_record
    assign record[f] = arrival_pcr && desc_flow == FW'(f)
                       && (held_valid[f] == 2'b00 || (held_open[f] && held_valid[f] != 2'b11));
    assign target[f] = held_valid[f][0];
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < N; f++) begin
      if (!rst_n || ev_restart[f] || flush[f] || !flow_active[f]) begin
        held_valid[f] <= '0;
        held_open[f] <= 1'b0;
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (take && take_flow == FW'(f) && take_slot == held_slot[f][h]) begin
            held_valid[f][h] <= 1'b0;
          end
        end
        if (desc_valid && desc_flow == FW'(f) && desc_lost != 8'd0) begin
          held_open[f] <= 1'b1;
        end else if (record[f]) begin
          held_valid[f][target[f]] <= 1'b1;
          held_open[f] <= 1'b0;
        end
      end
      if (record[f]) begin
        held_slot[f][target[f]] <= desc_slot;
        held_pid[f][target[f]] <= desc_pid;
        held_base[f][target[f]] <= desc_pcr[38:9];
        held_ext[f][target[f]] <= desc_pcr[8:0];
      end
    end
  end

  // A PCR held after the take may lie behind a loss that the take's line_ahead does not count, so
  // only those held at the take serve the packet. Of two, the nearer shares the packet's run if
  // either does.
  logic         take_seen;
  logic [23:0]  period;
  logic [4:0]   gap0;
  logic [4:0]   gap1;
  logic         use0;
  logic         held_sel;
  logic [4:0]   tel_gap;
  logic [29:0]  tel_span;

  assign gap0 = (held_slot[flow][0] >= slot) ? held_slot[flow][0] - slot : held_slot[flow][0] + 5'd21 - slot;
  assign gap1 = (held_slot[flow][1] >= slot) ? held_slot[flow][1] - slot : held_slot[flow][1] + 5'd21 - slot;
  assign use0 = held_seen[0] && (!held_seen[1] || gap0 < gap1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
    end else begin
      take_seen <= take;
    end
    if (take) begin
      slot <= take_slot;
      for (int h = 0; h < 2; h++) begin
        held_seen[h] <= held_valid[take_flow][h] && held_slot[take_flow][h] != take_slot;
      end
    end
    if (take_seen) begin
      period <= 24'(cfg_pkt_ticks[flow][15:0]) * 24'd135;
      held_sel <= !use0;
      tel_gap <= use0 ? gap0 : gap1;
    end
    if (hdr_row0) begin
      tel_span <= 30'(tel_gap) * 30'(period);
    end
  end

  // CLOCK AGAINST PCR
  // late shows the rc ticks up to two cycles ago, so the ticks of this cycle and the last are
  // taken off the clock sampled now. The result is invariant while the packet waits, since the
  // clock and the lateness advance together.
  logic [29:0]        pcr_base;
  logic [8:0]         pcr_ext;
  logic [1:0]         recent;
  logic [29:0]        base_diff;
  logic signed [17:0] ext_late;
  logic               valid_pcr;
  logic               exact;
  logic               short_period;
  logic               aligned;
  logic               loop_pid;
  logic [31:0]        own_off;
  logic               hit;
  logic [IW-1:0]      hit_index;
  logic               step1;
  logic [29:0]        tel_base_diff;
  logic signed [17:0] tel_ext_late;
  logic               tel_ok;
  logic               tel_own;
  logic               tel_hit;
  logic [IW-1:0]      tel_index;

  assign pcr_base = {base_high, hdr_even[7:0], hdr_even[15:8], hdr_even[23]};
  assign pcr_ext = {hdr_even[16], hdr_even[31:24]};
  assign recent = 2'(rc_tick[flow]) + 2'(tick_prev);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step1 <= 1'b0;
    end else begin
      step1 <= hdr_row1;
    end
    if (hdr_row1) begin
      base_diff <= rc_int[flow][38:9] - pcr_base;
      ext_late <= $signed({9'd0, rc_int[flow][8:0]}) - $signed({9'd0, pcr_ext})
                  - $signed({2'd0, late[25:10]}) - $signed({16'd0, recent});
      valid_pcr <= present && (pcr_ext < 9'd300) && !corrupt && !hdr_double;
      exact <= line_exact && cfg_pkt_ticks[flow][19:16] == 4'd0;
      short_period <= cfg_pkt_ticks[flow][19:16] == 4'd0;
      aligned <= st_aligned[flow];
      loop_pid <= pid == cfg_pcr_pid[flow];
      own_off <= 32'd0 - 32'($signed(st_ref[flow])) - 32'(cfg_target_delay[flow]);
      hit <= 1'b0;
      hit_index <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (ent_valid[e] && (ent_flow[e] == flow) && (ent_pid[e] == pid) && !pending_drop) begin
          hit <= 1'b1;
          hit_index <= IW'(e);
        end
      end

      // the held PCR, as many packet times behind the packet as it stands in the queue
      tel_base_diff <= rc_int[flow][38:9] - held_base[flow][held_sel];
      tel_ext_late <= $signed({9'd0, rc_int[flow][8:0]}) - $signed({9'd0, held_ext[flow][held_sel]})
                      - $signed({2'd0, late[25:10]}) - $signed({16'd0, recent});
      tel_ok <= held_seen[held_sel] && held_valid[flow][held_sel] && !pending_drop;
      tel_own <= st_aligned[flow] && held_pid[flow][held_sel] == cfg_pcr_pid[flow];
      tel_hit <= 1'b0;
      tel_index <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (ent_valid[e] && (ent_flow[e] == flow) && (ent_pid[e] == held_pid[flow][held_sel])) begin
          tel_hit <= 1'b1;
          tel_index <= IW'(e);
        end
      end
    end
  end

  // STRETCH AFTER A LOSS
  // From the take of a packet that follows a loss to the next packet placed on the line, the
  // schedule is off the line by one count of packets for every packet, since the writer counted
  // each lost frame as the frame before it. The first PCR of the stretch that finds whole packet
  // times within what the losses allow tells that count, and every later packet of the stretch
  // takes it, whatever its PID. Until then the bounds hold what the losses allow: a loss of L
  // packets counted by frames of s is g = ceil(L / s) frames of 1 to 7 packets, so the count lies
  // from L - 7g to L - g packet times. An unknown frame size or a saturated count leaves the loss
  // unbounded. A packet that the stretch cannot place takes the count from before its losses,
  // which the bounds always hold.
  logic [N-1:0]              stretch;
  logic [N-1:0]              told;
  logic [N-1:0][5:0]         count;
  logic [N-1:0][7:0]         low;
  logic [N-1:0][7:0]         high;
  logic [N-1:0][5:0]         fallback;
  logic [5:0]                fallback_now;
  logic [7:0]                frames;
  logic                      unbounded;
  logic signed [11:0]        loss_low;
  logic signed [11:0]        loss_high;
  logic signed [7:0]         range_low;
  logic signed [7:0]         range_high;
  logic signed [7:0]         bound_low;
  logic signed [7:0]         bound_high;
  logic signed [8:0]         new_low;
  logic signed [8:0]         new_high;
  logic                      stretch_head;
  logic                      in_stretch;
  logic                      told_now;
  logic signed [6:0]         plan;

  always_ff @(posedge clk) begin
    if (take_seen) begin
      unbounded <= line_size == 3'd0 || line_lost == 8'hFF;
      case (line_size)
        3'd2:    frames <= 8'((9'(line_lost) + 9'd1) / 9'd2);
        3'd3:    frames <= 8'((9'(line_lost) + 9'd2) / 9'd3);
        3'd4:    frames <= 8'((9'(line_lost) + 9'd3) / 9'd4);
        3'd5:    frames <= 8'((9'(line_lost) + 9'd4) / 9'd5);
        3'd6:    frames <= 8'((9'(line_lost) + 9'd5) / 9'd6);
        3'd7:    frames <= 8'((9'(line_lost) + 9'd6) / 9'd7);
        default: frames <= line_lost;
      endcase
    end
  end

  assign loss_low = $signed({4'd0, line_lost}) - $signed({4'd0, frames}) * 12'sd7;
  assign loss_high = $signed({4'd0, line_lost}) - $signed({4'd0, frames});
  assign range_low = (unbounded || loss_low < -12'sd64) ? -8'sd128 : loss_low[7:0];
  assign range_high = (unbounded || loss_high > 12'sd63) ? 8'sd127 : loss_high[7:0];
  assign bound_low = told[flow] ? 8'($signed(count[flow])) : low[flow];
  assign bound_high = told[flow] ? 8'($signed(count[flow])) : high[flow];
  assign new_low = 9'(bound_low) + 9'(range_low);
  assign new_high = 9'(bound_high) + 9'(range_high);

  // the state that the packet in service sees, with its own loss
  assign stretch_head = (!line_anchor || line_carry) && short_period;
  assign told_now = !line_gap && told[flow];
  assign fallback_now = (line_gap && told[flow]) ? count[flow] : fallback[flow];

  // Places are whole packet times from the packet's carry, less the carries owed after an overdue
  // anchor, formed as one product ahead of the correction cycle.
  always_ff @(posedge clk) begin
    if (hdr_row1) begin
      if (line_exact) begin
        plan <= 7'($signed(line_count));
      end else if (!line_gap && told[flow]) begin
        plan <= 7'($signed(count[flow])) - $signed({2'b00, owed});
      end else begin
        plan <= 7'($signed(fallback_now)) - $signed({2'b00, owed});
      end
    end
  end

  logic [31:0]        distance;
  logic [31:0]        tel_distance;
  logic               tel_near;
  logic signed [30:0] plan_q10;
  logic               step2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step2 <= 1'b0;
    end else begin
      step2 <= step1;
    end
    if (step1) begin
      distance <= (32'(base_diff) << 8) + (32'(base_diff) << 5) + (32'(base_diff) << 3)
                  + (32'(base_diff) << 2) + 32'(ext_late);
      tel_distance <= (32'(tel_base_diff) << 8) + (32'(tel_base_diff) << 5) + (32'(tel_base_diff) << 3)
                      + (32'(tel_base_diff) << 2) + 32'(tel_ext_late) + 32'(tel_span[29:10]) + 32'(tel_span[9]);
      tel_near <= tel_ok && tel_gap < line_ahead;
      plan_q10 <= 31'(plan) * $signed({7'd0, period});
    end
  end

  // CORRECTION
  // A packet with an exact place on the line takes it, as whole packet times added to its
  // lateness and rounded to a tick, less the time to the anchor that gave the place, and a PCR's
  // PID learns its offset again from it. Off the line, a PCR whose offset differs from the
  // schedule by up to 31 packet times, within 16 ticks, takes those whole packet times: that is
  // what a loss of an assumed size leaves, and the drift of a clock of its own and a jump of the
  // time base stay out. The flow's own PCR PID has the anchors' line as its offset once the flow
  // is aligned, and other PIDs the offset they learned. A packet of a stretch searches with the
  // held PCR too, one packet time a cycle beside its own search, and the first count within the
  // bounds places it. line_exact, line_count, line_rem and the loss fields hold from the take to
  // the next one.
  localparam logic signed [30:0] PLACE_MAX = 31'sh2000000;

  logic               own_pid;
  logic [31:0]        sum;
  logic               in_range;
  logic               candidate;
  logic [31:0]        tel_sum;
  logic               teller;
  logic signed [16:0] correction;
  logic               learn;
  logic               drop_seen;
  logic               bounded;
  logic               search;
  logic [5:0]         steps;
  logic signed [26:0] stride;
  logic               toward;
  logic               near;
  logic               tsearch;
  logic [5:0]         tsteps;
  logic signed [26:0] tstride;
  logic               ttoward;
  logic               tnear;
  logic               plan_fits;
  logic signed [16:0] plan_ticks;
  logic signed [6:0]  found;
  logic signed [6:0]  tfound;
  logic signed [7:0]  found_line;
  logic signed [7:0]  tfound_line;
  logic               allowed;
  logic               tallowed;
  logic               own_end;
  logic               tel_end;
  logic               own_takes;
  logic               tel_takes;

  assign own_pid = aligned && loop_pid;
  assign sum = distance + (own_pid ? own_off : ent_off[hit_index]);
  assign in_range = (sum[31:16] == 16'h0000) || (sum[31:16] == 16'hFFFF);
  assign candidate = valid_pcr && !disc && in_range && (hit || own_pid) && !exact;
  assign tel_sum = tel_distance + (tel_own ? own_off : ent_off[tel_index]);
  assign teller = tel_near && (tel_hit || tel_own) && ((tel_sum[31:16] == 16'h0000) || (tel_sum[31:16] == 16'hFFFF));
  assign in_stretch = (line_gap || stretch[flow]) && stretch_head && !drop_seen && !pending_drop;

  assign plan_fits = plan_q10 <= PLACE_MAX && plan_q10 >= -PLACE_MAX;
  assign plan_ticks = 17'(plan_q10[30:10] + 21'(plan_q10[9])) - $signed({2'b00, exact ? line_rem : 15'd0});

  // the engines' counts, the own one taken from the carry
  assign near = stride[26:14] == 13'h0000 || stride[26:14] == 13'h1FFF;
  assign tnear = tstride[26:14] == 13'h0000 || tstride[26:14] == 13'h1FFF;
  assign found = toward ? 7'(6'd31 - steps) : -7'(6'd31 - steps);
  assign tfound = ttoward ? 7'(6'd31 - tsteps) : -7'(6'd31 - tsteps);
  assign found_line = 8'(found) + $signed({3'b000, owed});
  assign allowed = found_line >= $signed(low[flow]) && found_line <= $signed(high[flow])
                   && found_line >= -8'sd32 && found_line <= 8'sd31;
  assign tfound_line = 8'(tfound) + $signed({3'b000, owed});
  assign tallowed = tfound_line >= $signed(low[flow]) && tfound_line <= $signed(high[flow])
                    && tfound_line >= -8'sd32 && tfound_line <= 8'sd31;

  // A restart, flush or stop of the flow from the header sample on drops the learning and the
  // stretch's count, since the clock they were measured on is gone.
  assign own_takes = search && near && (!bounded || (allowed && !drop_seen && !pending_drop));
  assign tel_takes = tsearch && tnear && tallowed && !own_takes && !drop_seen && !pending_drop;
  assign own_end = !search || near || steps == 6'd0;
  assign tel_end = !tsearch || tnear || tsteps == 6'd0;

  always_ff @(posedge clk) begin
    if (hdr_row1) begin
      drop_seen <= pending_drop;
    end else if (pending_drop) begin
      drop_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < N; f++) begin
      if (!rst_n || ev_restart[f] || flush[f] || !flow_active[f]) begin
        stretch[f] <= 1'b0;
        told[f] <= 1'b0;
        count[f] <= '0;
        low[f] <= -8'sd128;
        high[f] <= 8'sd127;
        fallback[f] <= '0;
      end else if (step2 && FW'(f) == flow && !drop_seen) begin
        if (exact && line_rem == 15'd0) begin
          stretch[f] <= 1'b0;
          told[f] <= 1'b1;
          count[f] <= line_count;
          fallback[f] <= line_count;
        end else if (line_gap && stretch_head) begin
          stretch[f] <= 1'b1;
          told[f] <= 1'b0;
          fallback[f] <= fallback_now;
          low[f] <= (new_low < -9'sd128) ? -8'sd128 : new_low[7:0];
          high[f] <= (new_high > 9'sd127) ? 8'sd127 : new_high[7:0];
        end
      end else if (bounded && own_takes && FW'(f) == flow) begin
        told[f] <= 1'b1;
        count[f] <= found_line[5:0];
      end else if (tel_takes && FW'(f) == flow) begin
        told[f] <= 1'b1;
        count[f] <= tfound_line[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      correction <= '0;
      learn <= 1'b0;
      bounded <= 1'b0;
      search <= 1'b0;
      steps <= '0;
      stride <= '0;
      toward <= 1'b0;
      tsearch <= 1'b0;
      tsteps <= '0;
      tstride <= '0;
      ttoward <= 1'b0;
    end else if (step2) begin
      // A PCR placed on the line teaches its PID's offset: an exact place rewrites it, and the
      // stretch's told count only writes one that is missing, so that a wrong count cannot move an
      // offset learned on the line.
      correction <= '0;
      learn <= valid_pcr && !loop_pid && plan_fits && !drop_seen && !pending_drop
               && (exact || (in_stretch && told_now && !hit));
      bounded <= in_stretch;
      search <= 1'b0;
      tsearch <= 1'b0;
      if (exact || (in_stretch && told_now)) begin
        correction <= plan_fits ? plan_ticks : 17'sd0;
      end else begin
        search <= candidate;
        steps <= 6'd31;
        stride <= $signed({sum[16:0], 10'd0});
        toward <= !sum[16];
        tsearch <= in_stretch && teller;
        tsteps <= 6'd31;
        tstride <= $signed({tel_sum[16:0], 10'd0});
        ttoward <= !tel_sum[16];
        if (in_stretch && !candidate && !teller && plan_fits) begin
          correction <= plan_ticks;
        end
      end
    end else begin
      if (pending_drop) begin
        learn <= 1'b0;
      end
      if (own_takes) begin
        correction <= $signed(sum[16:0]) - $signed(stride[26:10] + 17'(stride[9]));
        learn <= bounded && valid_pcr && !loop_pid && !pending_drop;
        search <= 1'b0;
        tsearch <= 1'b0;
      end else if (tel_takes) begin
        correction <= $signed(tel_sum[16:0]) - $signed(tstride[26:10] + 17'(tstride[9]));
        learn <= valid_pcr && !loop_pid && !hit && !pending_drop;
        search <= 1'b0;
        tsearch <= 1'b0;
      end else begin
        // each engine tries one packet time more a cycle until it is near whole packet times
        if (search) begin
          search <= !own_end;
          stride <= toward ? stride - $signed({3'd0, period}) : stride + $signed({3'd0, period});
          steps <= steps - 6'd1;
        end
        if (tsearch) begin
          tsearch <= !tel_end;
          tstride <= ttoward ? tstride - $signed({3'd0, period}) : tstride + $signed({3'd0, period});
          tsteps <= tsteps - 6'd1;
        end
        // a stretch whose searches end without an allowed count places the packet by the count
        // from before its losses
        if (bounded && (search || tsearch) && own_end && tel_end && !drop_seen && !pending_drop && plan_fits) begin
          correction <= plan_ticks;
        end
      end
    end
  end

  assign tag = $signed({2'b00, late}) + $signed({correction, 10'd0});

  // ENTRIES IN USE
  // An entry is in use while its PID has carried a PCR in the current or the last sweep, a sweep
  // being SWEEP PCR arrivals of the group, and an entry in use is never replaced. A program keeps
  // its entry as long as its PCRs come at least once a sweep, which at MPEG's 100 ms at most
  // between PCRs holds up to about 5,000 PCRs a second in the group.
  logic [ENTRIES-1:0]             used_now;
  logic [ENTRIES-1:0]             used_last;
  logic [ENTRIES-1:0]             used_next;
  logic [$clog2(SWEEP)-1:0]       sweep_count;
  logic                           pcr_arrival;
  logic [IW-1:0]                  write_index;
  logic                           write;

  assign pcr_arrival = desc_valid && desc_pcr_valid;

  always_comb begin
    used_next = used_now;
    if (pcr_arrival) begin
      used_next = used_next | arrival_match;
    end
    if (write) begin
      used_next[write_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      used_now <= '0;
      used_last <= '0;
    end else begin
      if (pcr_arrival) begin
        sweep_count <= sweep_count + 1'b1;
      end
      if (pcr_arrival && sweep_count == '1) begin
        used_now <= '0;
        used_last <= used_next;
      end else begin
        used_now <= used_next;
      end
    end
  end

  // LEARNING
  // The entry is written when the packet's first word goes out without an error mark: the PID's
  // own entry, else the lowest free one, else the lowest not in use. With every entry in use the
  // offset is not kept.
  logic [IW-1:0] free_index;
  logic          free_found;
  logic [IW-1:0] spare_index;
  logic          spare_found;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    spare_found = 1'b0;
    spare_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!ent_valid[e]) begin
        free_found = 1'b1;
        free_index = IW'(e);
      end
      if (ent_valid[e] && !used_now[e] && !used_last[e]) begin
        spare_found = 1'b1;
        spare_index = IW'(e);
      end
    end
  end

  assign write_index = hit ? hit_index : free_found ? free_index : spare_index;
  assign write = start && learn && !search && !tsearch && !start_error && !pending_drop
                 && (hit || free_found || spare_found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (ev_restart[ent_flow[e]] || flush[ent_flow[e]] || !flow_active[ent_flow[e]]) begin
          ent_valid[e] <= 1'b0;
        end
      end
      if (write) begin
        ent_valid[write_index] <= 1'b1;
      end
    end
  end

  // Each entry's fields sit on a clock gate of their own, opened by its write.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clk_gate u_gate (
      .clk     (clk),
      .en      (write && (write_index == IW'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ent_flow[e] <= flow;
      ent_pid[e] <= pid;
      ent_off[e] <= 32'(correction) - distance;
    end
  end

endmodule
