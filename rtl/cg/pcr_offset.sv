// Restamp tag of a packet's PCR, from its place on the flow's line or from its PID's offset against the recovered clock.
module pcr_offset #(
  parameter int N = 4,
  parameter int FW = (N > 1) ? $clog2(N) : 1,
  parameter int ENTRIES = 16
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
  logic [IW-1:0]              next_victim;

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

  // TELLER QUEUED BEHIND
  // The first PCR of a flow that arrives with a known offset (the flow's PCR PID, or a PID with an
  // entry) is kept until its packet is taken. A packet of an open stretch that cannot find its
  // count itself searches with that PCR instead, when no packet between them follows a loss, so
  // the count is told once such a PCR has arrived and not only when it is restamped.
  logic [N-1:0]       tel_valid;
  logic [N-1:0][4:0]  tel_slot;
  logic [N-1:0][12:0] tel_pid;
  logic [N-1:0][29:0] tel_base;
  logic [N-1:0][8:0]  tel_ext;
  logic               arrival_known;
  logic               tel_record;
  logic [4:0]         slot;
  logic               tel_seen;
  logic [4:0]         owed;

  // A head that an overdue anchor released is counted from the carry it would have fallen due on,
  // owed packet times after the anchor's due time, which its lateness is measured from.
  assign owed = (line_anchor && line_carry) ? line_owed : 5'd0;

  always_comb begin
    arrival_known = desc_pid == cfg_pcr_pid[desc_flow];
    for (int e = 0; e < ENTRIES; e++) begin
      if (ent_valid[e] && (ent_flow[e] == desc_flow) && (ent_pid[e] == desc_pid)) begin
        arrival_known = 1'b1;
      end
    end
  end

  assign tel_record = desc_valid && desc_pcr_valid && !desc_disc && (desc_pcr[8:0] < 9'd300)
                      && (desc_lost == 8'd0) && arrival_known;

  always_ff @(posedge clk) begin
    for (int f = 0; f < N; f++) begin
      if (!rst_n || ev_restart[f] || flush[f] || !flow_active[f]) begin
        tel_valid[f] <= 1'b0;
      end else if (take && take_flow == FW'(f) && take_slot == tel_slot[f]) begin
        tel_valid[f] <= 1'b0;
      end else if (tel_record && desc_flow == FW'(f)) begin
        tel_valid[f] <= 1'b1;
      end
      if (tel_record && desc_flow == FW'(f) && !tel_valid[f]) begin
        tel_slot[f] <= desc_slot;
        tel_pid[f] <= desc_pid;
        tel_base[f] <= desc_pcr[38:9];
        tel_ext[f] <= desc_pcr[8:0];
      end
    end
  end

  // A teller recorded after the take may lie behind a loss that the take's line_ahead does not
  // count, so only one held at the take is used.
  always_ff @(posedge clk) begin
    if (take) begin
      slot <= take_slot;
      tel_seen <= tel_valid[take_flow] && tel_slot[take_flow] != take_slot;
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
  logic [23:0]        period;

  assign period = 24'(cfg_pkt_ticks[flow][15:0]) * 24'd135;
  logic               aligned;
  logic               loop_pid;
  logic [31:0]        own_off;
  logic               hit;
  logic [IW-1:0]      hit_index;
  logic               step1;
  logic [4:0]         tel_gap;
  logic [29:0]        tel_span;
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

      // the teller, as far behind the packet as it stands in the queue
      tel_span <= 30'(6'(tel_gap) + 6'(owed)) * 30'(period);
      tel_base_diff <= rc_int[flow][38:9] - tel_base[flow];
      tel_ext_late <= $signed({9'd0, rc_int[flow][8:0]}) - $signed({9'd0, tel_ext[flow]})
                      - $signed({2'd0, late[25:10]}) - $signed({16'd0, recent});
      tel_ok <= tel_seen && tel_valid[flow] && !pending_drop;
      tel_own <= st_aligned[flow] && tel_pid[flow] == cfg_pcr_pid[flow];
      tel_hit <= 1'b0;
      tel_index <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (ent_valid[e] && (ent_flow[e] == flow) && (ent_pid[e] == tel_pid[flow])) begin
          tel_hit <= 1'b1;
          tel_index <= IW'(e);
        end
      end
    end
    if (hdr_row0) begin
      tel_gap <= (tel_slot[flow] >= slot) ? tel_slot[flow] - slot : tel_slot[flow] + 5'd21 - slot;
    end
  end

  logic [31:0] distance;
  logic [31:0] tel_distance;
  logic        tel_near;
  logic        step2;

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
    end
  end

  // CORRECTION
  // A packet with an exact place on the line takes it, as whole packet times added to its
  // lateness one a cycle and rounded to a tick, less the time to the anchor that gave the place,
  // and a PCR's PID learns its offset again from it. Off the line, a PCR whose offset differs
  // from the schedule by up to 31 packet times, within 16 ticks, takes those whole packet times:
  // that is what a loss of an assumed size leaves, and the drift of a clock of its own and a jump
  // of the time base stay out. The flow's own PCR PID has the anchors' line as its offset once the
  // flow is aligned, and other PIDs the offset they learned. line_exact, line_count, line_rem and
  // the loss fields hold from the take to the next one.
  localparam logic [26:0] CORRECTION_MAX = 27'h2000000;

  logic               own_pid;
  logic [31:0]        sum;
  logic               in_range;
  logic               candidate;
  logic signed [16:0] correction;
  logic               learn;
  logic               drop_seen;
  logic               search;
  logic               place;
  logic [5:0]         steps;
  logic signed [26:0] stride;
  logic               toward;
  logic               near;
  logic [14:0]        rem_used;

  logic [31:0]        tel_sum;
  logic               teller;
  logic               by_teller;

  assign own_pid = aligned && loop_pid;
  assign sum = distance + (own_pid ? own_off : ent_off[hit_index]);
  assign in_range = (sum[31:16] == 16'h0000) || (sum[31:16] == 16'hFFFF);
  assign candidate = valid_pcr && !disc && in_range && (hit || own_pid) && !exact;
  assign near = stride[26:14] == 13'h0000 || stride[26:14] == 13'h1FFF;
  assign tel_sum = tel_distance + (tel_own ? own_off : ent_off[tel_index]);
  assign teller = tel_near && (tel_hit || tel_own) && ((tel_sum[31:16] == 16'h0000) || (tel_sum[31:16] == 16'hFFFF));

  // A restart, flush or stop of the flow from the header sample on drops the learning, since the
  // clock it was measured on is gone.
  always_ff @(posedge clk) begin
    if (hdr_row1) begin
      drop_seen <= pending_drop;
    end else if (pending_drop) begin
      drop_seen <= 1'b1;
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
  // which the bounds always hold. A head that an overdue anchor released without a place stands
  // outside the stretch, since it left on that anchor and not on the carries.
  logic [N-1:0]              stretch;
  logic [N-1:0]              told;
  logic [N-1:0][5:0]         count;
  logic [N-1:0][7:0]         low;
  logic [N-1:0][7:0]         high;
  logic [N-1:0][5:0]         fallback;
  logic [5:0]                fallback_now;
  logic                      short_period;
  logic                      take_seen;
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
  logic                      in_stretch;
  logic                      told_now;
  logic signed [6:0]         found;
  logic signed [7:0]         found_line;
  logic signed [6:0]         told_place;
  logic signed [6:0]         fallback_place;
  logic signed [6:0]         kept_place;
  logic signed [6:0]         teller_place;
  logic                      allowed;
  logic                      bounded_search;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
    end else begin
      take_seen <= take;
    end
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

  // the state that the packet in service sees, with its own loss. A restart, flush or stop of the
  // flow since the header sample leaves the packet outside any stretch.
  assign in_stretch = (line_gap || stretch[flow]) && (!line_anchor || line_carry) && short_period && !drop_seen
                      && !pending_drop;
  assign fallback_now = (line_gap && told[flow]) ? count[flow] : fallback[flow];
  assign told_place = 7'($signed(count[flow])) - $signed({2'b00, owed});
  assign fallback_place = 7'($signed(fallback_now)) - $signed({2'b00, owed});
  assign kept_place = 7'($signed(fallback[flow])) - $signed({2'b00, owed});
  assign teller_place = found - $signed({2'b00, owed});
  assign told_now = !line_gap && told[flow];

  assign found = toward ? 7'(6'd31 - steps) : -7'(6'd31 - steps);
  assign found_line = by_teller ? 8'(found) : 8'(found) + $signed({3'b000, owed});
  assign allowed = found_line >= $signed(low[flow]) && found_line <= $signed(high[flow])
                   && found_line >= -8'sd32 && found_line <= 8'sd31;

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
        end else if (line_gap && (!line_anchor || line_carry) && short_period) begin
          stretch[f] <= 1'b1;
          told[f] <= 1'b0;
          fallback[f] <= fallback_now;
          low[f] <= (new_low < -9'sd128) ? -8'sd128 : new_low[7:0];
          high[f] <= (new_high > 9'sd127) ? 8'sd127 : new_high[7:0];
        end
      end else if (search && near && bounded_search && allowed && !drop_seen && FW'(f) == flow) begin
        told[f] <= 1'b1;
        count[f] <= found_line[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      correction <= '0;
      learn <= 1'b0;
      search <= 1'b0;
      place <= 1'b0;
      steps <= '0;
      stride <= '0;
      toward <= 1'b0;
      rem_used <= '0;
      bounded_search <= 1'b0;
      by_teller <= 1'b0;
    end else if (step2) begin
      correction <= '0;
      // A PCR placed on the line, exactly or by the stretch's told count, teaches its PID's offset.
      learn <= valid_pcr && (exact || (in_stretch && told_now)) && !loop_pid && !drop_seen && !pending_drop;
      by_teller <= 1'b0;
      if (exact) begin
        search <= 1'b0;
        place <= 1'b1;
        steps <= line_count[5] ? 6'd0 - line_count : line_count;
        stride <= '0;
        toward <= line_count[5];
        rem_used <= line_rem;
      end else if (in_stretch && told_now) begin
        search <= 1'b0;
        place <= 1'b1;
        steps <= told_place[6] ? 6'(-told_place) : 6'(told_place);
        stride <= '0;
        toward <= told_place[6];
        rem_used <= '0;
      end else if (in_stretch && !candidate && teller) begin
        search <= 1'b1;
        by_teller <= 1'b1;
        place <= 1'b0;
        steps <= 6'd31;
        stride <= $signed({tel_sum[16:0], 10'd0});
        toward <= !tel_sum[16];
        rem_used <= '0;
      end else if (in_stretch && !candidate) begin
        search <= 1'b0;
        place <= 1'b1;
        steps <= fallback_place[6] ? 6'(-fallback_place) : 6'(fallback_place);
        stride <= '0;
        toward <= fallback_place[6];
        rem_used <= '0;
      end else begin
        search <= candidate;
        place <= 1'b0;
        steps <= 6'd31;
        stride <= $signed({sum[16:0], 10'd0});
        toward <= !sum[16];
        rem_used <= '0;
      end
      bounded_search <= in_stretch;
    end else begin
      if (pending_drop) begin
        learn <= 1'b0;
      end
      if (search) begin
        if (near) begin
          // In a stretch, a restart, flush or stop of the flow before the count is found refuses it,
          // since the bounds it was held to are gone.
          if (!by_teller && (!bounded_search || (allowed && !drop_seen && !pending_drop))) begin
            correction <= $signed(sum[16:0]) - $signed(stride[26:10] + 17'(stride[9]));
          end
          search <= 1'b0;
        end else if (steps == 6'd0) begin
          search <= 1'b0;
        end
        stride <= toward ? stride - $signed({3'd0, period}) : stride + $signed({3'd0, period});
        steps <= steps - 6'd1;
        // a search of the stretch that ends without an allowed count places the packet by the
        // count from before its losses
        if (bounded_search && !drop_seen && !pending_drop && (near ? !allowed : steps == 6'd0)) begin
          place <= 1'b1;
          steps <= kept_place[6] ? 6'(-kept_place) : 6'(kept_place);
          stride <= '0;
          toward <= kept_place[6];
        end
        // an allowed count places the packet, by the teller's count when the teller searched, and
        // its PID learns from that place
        if (bounded_search && near && allowed && !drop_seen && !pending_drop) begin
          learn <= valid_pcr && !loop_pid;
          if (by_teller) begin
            place <= 1'b1;
            steps <= teller_place[6] ? 6'(-teller_place) : 6'(teller_place);
            stride <= '0;
            toward <= teller_place[6];
          end
        end
      end
      if (place) begin
        if (stride > $signed(CORRECTION_MAX) || stride < -$signed(CORRECTION_MAX)) begin
          place <= 1'b0;
          learn <= 1'b0;
        end else if (steps == 6'd0) begin
          correction <= stride[26:10] + 17'(stride[9]) - $signed({2'b00, rem_used});
          place <= 1'b0;
        end else begin
          stride <= toward ? stride - $signed({3'd0, period}) : stride + $signed({3'd0, period});
          steps <= steps - 6'd1;
        end
      end
    end
  end

  assign tag = $signed({2'b00, late}) + $signed({correction, 10'd0});

  // LEARNING
  // The entry is written when the packet's first word goes out without an error mark.
  logic [IW-1:0] free_index;
  logic          free_found;
  logic [IW-1:0] write_index;
  logic          write;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!ent_valid[e]) begin
        free_found = 1'b1;
        free_index = IW'(e);
      end
    end
  end

  assign write_index = hit ? hit_index : free_found ? free_index : next_victim;
  assign write = start && learn && !search && !place && !start_error && !pending_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= '0;
      next_victim <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (ev_restart[ent_flow[e]] || flush[ent_flow[e]] || !flow_active[ent_flow[e]]) begin
          ent_valid[e] <= 1'b0;
        end
      end
      if (write) begin
        ent_valid[write_index] <= 1'b1;
        if (!hit && !free_found) begin
          next_victim <= (next_victim == IW'(ENTRIES - 1)) ? '0 : next_victim + 1'b1;
        end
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
