// Packet pacing of the group's flows: queues, packet accumulators, anchors, release requests and lateness.
module pace_acc #(
  parameter int N = 4,
  parameter int FW = (N > 1) ? $clog2(N) : 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       desc_valid,
  input  logic [FW-1:0]              desc_flow,
  input  logic [4:0]                 desc_slot,
  input  logic [2:0]                 desc_after,
  input  logic [7:0]                 desc_lost,
  input  logic [N-1:0]               flush,
  input  logic [N-1:0][31:0]         cfg_pkt_step,
  input  logic [N-1:0][4:0]          cfg_start_fill,

  input  logic [N-1:0]               rc_tick,
  input  logic [N-1:0][9:0]          rc_frac,

  // ANCHORS AND PROBES FROM THE FILTER
  input  logic                       an_valid,
  input  logic                       an_restart,
  input  logic                       an_probe,
  input  logic [FW-1:0]              an_flow,
  input  logic [4:0]                 an_slot,
  input  logic [25:0]                an_rem,

  output logic [N-1:0][4:0]          fill,
  output logic [N-1:0]               pr_valid,
  output logic [N-1:0][25:0]         pr_ref,
  output logic [N-1:0]               an_taken,

  // RELEASE
  output logic                       rel_valid,
  output logic [FW-1:0]              rel_flow,
  output logic [4:0]                 rel_slot,
  output logic                       rel_drop,
  input  logic                       rel_take,
  input  logic                       rel_start,
  output logic [25:0]                late,
  output logic                       line_exact,
  output logic [5:0]                 line_count,
  output logic [14:0]                line_rem,
  output logic                       line_gap,
  output logic [7:0]                 line_lost,
  output logic [2:0]                 line_size,
  output logic                       line_anchor,
  output logic [4:0]                 line_ahead,
  output logic                       line_carry,
  output logic [4:0]                 line_owed,

  output logic [N-1:0]               ev_underflow,
  output logic [N-1:0]               st_running,
  output logic [N-1:0]               flush_done,
  output logic                       busy
);

  localparam logic signed [25:0] REM_MIN = -26'sd33554432;

  logic [N-1:0][4:0]  head;
  logic [N-1:0][4:0]  cnt;
  logic [N-1:0]       due;
  logic [N-1:0][15:0] hlate;
  logic [N-1:0][9:0]  frq;
  logic [N-1:0][15:0] take_late;

  // line of each flow's packets, for the restamp
  logic [N-1:0][1:0]  gap_n;
  logic [N-1:0][4:0]  gap_old;
  logic [N-1:0][4:0]  gap_new;
  logic [N-1:0][7:0]  gap_old_lost;
  logic [N-1:0][2:0]  gap_old_size;
  logic [N-1:0][7:0]  gap_new_lost;
  logic [N-1:0][2:0]  gap_new_size;
  logic [N-1:0]       head_gap_f;
  logic [N-1:0][7:0]  head_lost;
  logic [N-1:0][2:0]  head_size;
  logic [N-1:0]       head_under;
  logic [N-1:0][4:0]  head_ahead;
  logic [N-1:0]       head_carry;
  logic [N-1:0][4:0]  head_owed;
  logic [N-1:0]       due_anchor;
  logic [N-1:0]       ref_queued;
  logic [N-1:0][4:0]  ref_slot;
  logic [N-1:0]       line_valid;
  logic [N-1:0]       line_clean;
  logic [N-1:0][6:0]  backlog;
  logic [N-1:0][5:0]  fresh;
  logic [N-1:0]       due_line;
  logic [N-1:0][5:0]  due_count;
  logic [N-1:0]       behind;
  logic [N-1:0][4:0]  behind_count;
  logic [N-1:0][14:0] behind_rem;

  logic [N-1:0] cnt_nz;
  logic         take;
  logic         srv_act;
  logic [FW-1:0] srv_flow;
  logic [15:0]  srv_late;

  assign take = rel_take && rel_valid;
  assign fill = cnt;

  // PER-FLOW PACING
  for (genvar f = 0; f < N; f++) begin : g_flow
    logic [2:0]  lv;
    logic [4:0]  ls [3];
    logic [7:0]  lc [3];
    logic        running;
    logic [31:0] pacc;
    logic        a0v;
    logic [4:0]  a0s;
    logic signed [25:0] a0r;
    logic        a1v;
    logic [4:0]  a1s;
    logic signed [25:0] a1r;
    logic        probe;
    logic [7:0]  debt;

    logic        rt;
    logic        take_f;
    logic        enq;
    logic        wb_f;
    logic signed [25:0] a0r_d;
    logic signed [25:0] a1r_d;
    logic [32:0] psum;
    logic        anchored;
    logic        az;
    logic        pc;
    logic [4:0]  start_min;
    logic        run;
    logic [7:0]  lost_h;
    logic        ovd;
    logic        hanch;
    logic signed [26:0] neg_rem;
    logic [15:0] ovd_late;

    // head decision of an rc tick
    logic        tk_due;
    logic        tk_late0;
    logic        tk_lost_dec;
    logic        tk_align;
    logic        tk_debt;
    logic        tk_under;
    logic [8:0]  debt_inc;
    logic [7:0]  debt_t;
    logic [15:0] hlate_t;
    logic        due_t;

    // descriptor against the debt
    logic [7:0]  lost_new;
    logic        enq_under;

    // anchor list after this cycle's removals
    logic        k0v;
    logic [4:0]  k0s;
    logic signed [25:0] k0r;
    logic        k1v;
    logic [4:0]  k1s;
    logic signed [25:0] k1r;
    logic        kprobe;
    logic        pop;
    logic [4:0]  pos;
    logic        queued;

    assign rt = rc_tick[f];
    assign take_f = take && rel_flow == FW'(f);
    assign enq = desc_valid && desc_flow == FW'(f);
    assign wb_f = an_flow == FW'(f);
    assign a0r_d = (rt && a0r != REM_MIN) ? a0r - 26'sd1 : a0r;
    assign a1r_d = (rt && a1r != REM_MIN) ? a1r - 26'sd1 : a1r;
    assign psum = {1'b0, pacc} + {1'b0, cfg_pkt_step[f]};
    assign anchored = a0v && !probe;
    assign az = anchored && a0r == 26'sd1;
    assign pc = psum[32] && !az;
    assign start_min = (cfg_start_fill[f] == 5'd0) ? 5'd1 : cfg_start_fill[f];
    assign run = running || cnt[f] >= start_min;
    assign lost_h = (lv[0] && ls[0] == head[f]) ? lc[0] : 8'd0;
    assign ovd = anchored && a0r_d <= 26'sd0;
    assign hanch = anchored && a0s == head[f];
    assign neg_rem = 27'sd0 - 27'(a0r_d);
    assign ovd_late = (neg_rem > 27'sd65535) ? 16'hFFFF : neg_rem[15:0];

    assign debt_inc = {1'b0, debt} + 9'd1;
    assign tk_debt = rt && !due[f] && cnt[f] == 5'd0 && running && pc;
    assign tk_under = tk_debt && debt_inc[8];
    assign tk_due = rt && !due[f] && cnt[f] != 5'd0 && run && (ovd || (pc && !hanch && lost_h == 8'd0));
    assign tk_late0 = !ovd;
    assign tk_lost_dec = rt && !due[f] && cnt[f] != 5'd0 && run && !ovd && pc && !hanch && lost_h != 8'd0;
    assign tk_align = tk_due && !ovd && probe && a0s == head[f];
    assign debt_t = tk_debt ? (tk_under ? 8'd0 : debt_inc[7:0]) : debt;
    assign hlate_t = (rt && due[f]) ? ((hlate[f] == 16'hFFFF) ? hlate[f] : hlate[f] + 16'd1) : tk_due ? (tk_late0 ? 16'd0 : ovd_late) : hlate[f];
    assign due_t = due[f] || tk_due;

    assign enq_under = enq && debt_t != 8'd0 && desc_lost < debt_t;
    assign lost_new = (debt_t == 8'd0) ? desc_lost : enq_under ? 8'd0 : desc_lost - debt_t;

    assign pr_valid[f] = tk_align && !flush[f] && !(an_restart && wb_f);
    assign pr_ref[f] = (a0r_d == REM_MIN) ? 26'sd33554431 : -a0r_d;
    assign take_late[f] = hlate_t;
    assign an_taken[f] = pop && !probe;

    // LINE OF THE PACKETS
    // The carries that pacc makes after an anchor falls due are the due times of the packets
    // after it, whether or not the packets leave on them. The next anchor falls due on the due
    // time of its own packet, so it stands for that packet's carry, unless pacc made that carry
    // less than half a packet time before (pacc below 2^31). backlog counts the carries made for
    // the indices after the last packet taken, so a head that falls due on a carry lies
    // backlog - 1 carries behind its own. The count holds while a newer anchor that fell due is
    // still queued behind the head; fresh counts the carries made since that anchor fell due,
    // only while it is queued, and becomes the backlog when it is taken. A packet that follows a
    // loss breaks the count, since the loss's size may have been assumed, until the next anchor
    // that falls due is taken. A head that an overdue anchor releases lies as many packets ahead
    // of that anchor's due time as it stands ahead of it in the queue, unless a packet after the
    // head, up to the anchor, follows a loss; it then keeps its place on the line of the anchor
    // taken before, if that anchor fell due while the head was queued. The head's place is kept
    // from the moment it falls due.
    logic              take_ref;
    logic              head_gap;
    logic [4:0]        to_anchor;
    logic              anchor_clear;
    logic              old_head;
    logic [4:0]        first_gap;
    logic              first_valid;
    logic [4:0]        to_first;
    logic              take_old;
    logic [1:0]        gap_n_k;
    logic [4:0]        gap_old_k;
    logic [7:0]        gap_old_lost_k;
    logic [2:0]        gap_old_size_k;
    logic              frame_open;
    logic [2:0]        frame_size;
    logic [2:0]        size_before;
    logic              step;
    logic signed [7:0] backlog_sum;
    logic [6:0]        backlog_t;
    logic signed [7:0] backlog_less;
    logic [5:0]        fresh_t;
    logic              ref_due;
    logic [5:0]        fresh_due;
    logic signed [7:0] old_count;
    logic              old_line;

    assign take_ref = take_f && ref_queued[f] && ref_slot[f] == head[f];
    assign old_head = gap_old[f] == head[f];
    assign head_gap = gap_n[f] == 2'd3 || (gap_n[f] != 2'd0 && (old_head || gap_new[f] == head[f]));
    assign to_anchor = (a0s >= head[f]) ? a0s - head[f] : a0s + 5'd21 - head[f];
    // the first packet after the head that follows a loss; from three on, the newest stands for
    // all of them
    assign first_gap = (gap_n[f] == 2'd3 || old_head) ? gap_new[f] : gap_old[f];
    assign first_valid = gap_n[f] != 2'd0 && !(gap_n[f] == 2'd1 && old_head) && first_gap != head[f];
    assign to_first = (first_gap >= head[f]) ? first_gap - head[f] : first_gap + 5'd21 - head[f];
    assign anchor_clear = !first_valid || (gap_n[f] == 2'd3 ? to_anchor == 5'd0 : to_first > to_anchor);
    assign step = rt && (pc || (az && pacc[31]));
    assign backlog_sum = $signed({backlog[f][6], backlog[f]}) + (step ? 8'sd1 : 8'sd0);
    assign backlog_t = (backlog_sum == 8'sd64) ? 7'sd63 : backlog_sum[6:0];
    assign backlog_less = $signed({backlog_t[6], backlog_t}) - 8'sd1;
    assign fresh_t = (rt && pc && ref_queued[f] && fresh[f] != 6'd63) ? fresh[f] + 6'd1 : fresh[f];
    assign ref_due = (rt && az) || (ref_queued[f] && ref_slot[f] == a0s);
    assign fresh_due = (rt && az) ? 6'd0 : fresh_t;
    assign old_count = backlog_less - $signed({2'b00, fresh_due});
    assign old_line = line_valid[f] && line_clean[f] && !head_gap && old_count >= -8'sd31 && old_count <= 8'sd31;

    // A head without a place of its own lies as many packets ahead of the oldest anchor's due time
    // as it stands ahead of it in the queue, when no packet after it up to the anchor follows a
    // loss. The anchor need not have fallen due, so the place is known from the moment a PCR of
    // the line is queued behind the head.
    assign behind[f] = anchored && to_anchor != 5'd0 && anchor_clear && a0r_d[25:15] == 11'd0;
    assign behind_count[f] = to_anchor;
    assign behind_rem[f] = a0r_d[14:0];

    // Packets that follow a loss, while queued: the oldest and the newest by slot, and how many,
    // up to three. From three on, every packet up to the newest counts as following a loss.
    assign take_old = take_f && gap_n[f] != 2'd0 && (gap_n[f] == 2'd3 ? gap_new[f] : gap_old[f]) == head[f];

    always_comb begin
      gap_n_k = gap_n[f];
      gap_old_k = gap_old[f];
      gap_old_lost_k = gap_old_lost[f];
      gap_old_size_k = gap_old_size[f];
      if (take_old) begin
        gap_n_k = (gap_n[f] == 2'd2) ? 2'd1 : 2'd0;
        gap_old_k = gap_new[f];
        gap_old_lost_k = gap_new_lost[f];
        gap_old_size_k = gap_new_size[f];
      end
    end

    // Each loss keeps its count and the size of the frame taken before it, which the writer
    // counted every lost frame as. A size of 0 stands for unknown: before the first frame, and
    // for a loss that joins two others already queued, since the middle one is no longer told
    // apart.
    assign size_before = frame_open ? 3'd0 : frame_size;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_open <= 1'b0;
        frame_size <= '0;
      end else if (enq) begin
        frame_open <= desc_after != 3'd0;
        if (!frame_open) begin
          frame_size <= desc_after + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush[f]) begin
        gap_n[f] <= '0;
        gap_old[f] <= '0;
        gap_new[f] <= '0;
        gap_old_lost[f] <= '0;
        gap_old_size[f] <= '0;
        gap_new_lost[f] <= '0;
        gap_new_size[f] <= '0;
      end else if (enq && desc_lost != 8'd0) begin
        gap_n[f] <= (gap_n_k == 2'd3) ? 2'd3 : gap_n_k + 2'd1;
        gap_old[f] <= (gap_n_k == 2'd0) ? desc_slot : gap_old_k;
        gap_old_lost[f] <= (gap_n_k == 2'd0) ? desc_lost : gap_old_lost_k;
        gap_old_size[f] <= (gap_n_k == 2'd0) ? size_before : gap_old_size_k;
        gap_new[f] <= desc_slot;
        gap_new_lost[f] <= desc_lost;
        gap_new_size[f] <= (gap_n_k >= 2'd2) ? 3'd0 : size_before;
      end else begin
        gap_n[f] <= gap_n_k;
        gap_old[f] <= gap_old_k;
        gap_old_lost[f] <= gap_old_lost_k;
        gap_old_size[f] <= gap_old_size_k;
      end
    end

    // An underflow leaves the schedule wherever the next start puts it, so the flow's next take
    // counts as following a loss of unknown size.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_under[f] <= 1'b0;
      end else if (tk_under || enq_under) begin
        head_under[f] <= 1'b1;
      end else if (take_f) begin
        head_under[f] <= 1'b0;
      end
    end

    // Packets after the head up to the first that follows a loss share its stretch: 31 for no such
    // packet, 0 when three or more losses are queued and the first is no longer known.
    assign head_ahead[f] = (gap_n[f] == 2'd3) ? 5'd0 : first_valid ? to_first : 5'd31;

    // An anchor that falls due resets pacc, so the carries after its due time come whole packet
    // times after it, and the due time itself stands for the carry that pacc would have made
    // within half a packet time (as on the line). Each head that the overdue anchor then releases
    // would have fallen due on the next of these carries not yet owed to a head or to lost packets
    // ahead of it, and that carry, counted from the anchor's due time, goes to the restamp.
    logic       owed_valid;
    logic       owed_half;
    logic [5:0] owed;
    logic [8:0] owed_sum;

    assign owed_sum = 9'(owed) + 9'(lost_h) + (owed_half ? 9'd0 : 9'd1);
    assign head_carry[f] = owed_valid && owed_sum < 9'd32;
    assign head_owed[f] = owed_sum[4:0];

    always_ff @(posedge clk) begin
      if (!rst_n || flush[f]) begin
        owed_valid <= 1'b0;
        owed_half <= 1'b0;
        owed <= '0;
      end else if (rt && az) begin
        owed_valid <= 1'b1;
        owed_half <= pacc[31];
        owed <= '0;
      end else if (pop || !k0v) begin
        owed_valid <= 1'b0;
      end else if (take_f && due_anchor[f]) begin
        owed_half <= 1'b0;
        owed <= (owed_sum > 9'd63) ? 6'd63 : owed_sum[5:0];
      end
    end

    // the loss that the head follows, for the restamp
    assign head_gap_f[f] = head_gap;
    assign head_lost[f] = (old_head && gap_n[f] != 2'd3) ? gap_old_lost[f] : gap_new_lost[f];
    assign head_size[f] = (gap_n[f] == 2'd3) ? 3'd0 : old_head ? gap_old_size[f] : gap_new_size[f];

    always_ff @(posedge clk) begin
      if (!rst_n || flush[f]) begin
        ref_queued[f] <= 1'b0;
        ref_slot[f] <= '0;
        line_valid[f] <= 1'b0;
        line_clean[f] <= 1'b0;
        backlog[f] <= '0;
        fresh[f] <= '0;
        due_line[f] <= 1'b0;
        due_count[f] <= '0;
        due_anchor[f] <= 1'b0;
      end else begin
        if (rt && az) begin
          ref_queued[f] <= 1'b1;
          ref_slot[f] <= a0s;
          fresh[f] <= '0;
        end else begin
          if (take_ref) begin
            ref_queued[f] <= 1'b0;
          end
          fresh[f] <= fresh_t;
        end
        if (take_ref) begin
          backlog[f] <= {1'b0, fresh_t};
        end else if (take_f && backlog_t != 7'h40) begin
          backlog[f] <= backlog_less[6:0];
        end else begin
          backlog[f] <= backlog_t;
        end
        if (take_ref) begin
          line_valid[f] <= 1'b1;
          line_clean[f] <= fresh_t != 6'd63;
        end else if ((take_f && (head_gap || backlog_t == 7'h40)) || (step && backlog_sum == 8'sd64)) begin
          line_clean[f] <= 1'b0;
        end
        if (tk_due) begin
          due_anchor[f] <= ovd;
        end
        if (tk_due && ovd && anchor_clear) begin
          due_line[f] <= 1'b1;
          due_count[f] <= {1'b0, to_anchor};
        end else if (tk_due && ovd) begin
          due_line[f] <= ref_due && old_line;
          due_count[f] <= old_count[5:0];
        end else if (tk_due) begin
          due_line[f] <= !ref_queued[f] && line_valid[f] && line_clean[f] && !head_gap
                         && backlog_less >= -8'sd31 && backlog_less <= 8'sd31;
          due_count[f] <= backlog_less[5:0];
        end
      end
    end

    // anchors and probe: countdown, align, flush, take, restart
    always_comb begin
      k0v = a0v;
      k0s = a0s;
      k0r = a0r_d;
      k1v = a1v;
      k1s = a1s;
      k1r = a1r_d;
      kprobe = probe;
      if (tk_align || flush[f] || (an_restart && wb_f)) begin
        k0v = 1'b0;
        k1v = 1'b0;
        kprobe = 1'b0;
      end
      pop = take_f && k0v && k0s == head[f];
      if (pop) begin
        k0v = k1v;
        k0s = k1s;
        k0r = k1r;
        k1v = 1'b0;
        kprobe = 1'b0;
      end
    end

    assign pos = (an_slot >= head[f]) ? an_slot - head[f] : an_slot + 5'd21 - head[f];
    assign queued = pos < cnt[f] && !(take_f && pos == 5'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[f] <= '0;
        cnt[f] <= '0;
        running <= 1'b0;
        pacc <= '0;
        a0v <= 1'b0;
        a0s <= '0;
        a0r <= '0;
        a1v <= 1'b0;
        a1s <= '0;
        a1r <= '0;
        probe <= 1'b0;
        due[f] <= 1'b0;
        hlate[f] <= '0;
        debt <= '0;
        frq[f] <= '0;
        ev_underflow[f] <= 1'b0;
      end else begin
        frq[f] <= rc_frac[f];
        ev_underflow[f] <= tk_under || enq_under;
        hlate[f] <= hlate_t;
        due[f] <= due_t && !take_f && !flush[f];
        debt <= (flush[f] || enq) ? 8'd0 : debt_t;
        if (rt) begin
          pacc <= az ? 32'd0 : psum[31:0];
          running <= run && !tk_under;
        end
        if (enq_under) begin
          running <= 1'b0;
        end
        if (flush[f]) begin
          running <= 1'b0;
          pacc <= '0;
        end
        a0v <= k0v;
        a0s <= k0s;
        a0r <= k0r;
        a1v <= k1v;
        a1s <= k1s;
        a1r <= k1r;
        probe <= kprobe;
        if (an_valid && wb_f && !flush[f] && queued) begin
          if (an_probe) begin
            if (!k0v) begin
              a0v <= 1'b1;
              a0s <= an_slot;
              a0r <= an_rem;
              probe <= 1'b1;
            end
          end else if (!kprobe && !k0v) begin
            a0v <= 1'b1;
            a0s <= an_slot;
            a0r <= an_rem;
          end else if (!kprobe && !k1v) begin
            a1v <= 1'b1;
            a1s <= an_slot;
            a1r <= an_rem;
          end
        end
        if (take_f) begin
          head[f] <= (head[f] == 5'd20) ? 5'd0 : head[f] + 5'd1;
        end
        if (take_f && !enq) begin
          cnt[f] <= cnt[f] - 5'd1;
        end else if (enq && !take_f) begin
          cnt[f] <= cnt[f] + 5'd1;
        end
      end
    end

    // lost counts: up to three queued descriptors with a count
    logic       l_pop;
    logic [8:0] l_merge;
    logic [2:0] lv_k;
    logic [4:0] ls_k [3];
    logic [7:0] lc_k [3];

    assign l_pop = (tk_lost_dec && lc[0] == 8'd1) || (take_f && lv[0] && ls[0] == head[f]);
    assign l_merge = {1'b0, lc_k[2]} + {1'b0, lost_new};

    always_comb begin
      lv_k = lv;
      ls_k = ls;
      lc_k = lc;
      if (tk_lost_dec) begin
        lc_k[0] = lc[0] - 8'd1;
      end
      if (l_pop) begin
        lv_k = {1'b0, lv[2:1]};
        ls_k[0] = ls[1];
        ls_k[1] = ls[2];
        lc_k[0] = lc[1];
        lc_k[1] = lc[2];
      end
      if (flush[f]) begin
        lv_k = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lv <= '0;
        for (int e = 0; e < 3; e++) begin
          ls[e] <= '0;
          lc[e] <= '0;
        end
      end else begin
        lv <= lv_k;
        ls <= ls_k;
        lc <= lc_k;
        if (enq && lost_new != 8'd0) begin
          if (!lv_k[0]) begin
            lv[0] <= 1'b1;
            ls[0] <= desc_slot;
            lc[0] <= lost_new;
          end else if (!lv_k[1]) begin
            lv[1] <= 1'b1;
            ls[1] <= desc_slot;
            lc[1] <= lost_new;
          end else if (!lv_k[2]) begin
            lv[2] <= 1'b1;
            ls[2] <= desc_slot;
            lc[2] <= lost_new;
          end else begin
            lc[2] <= l_merge[8] ? 8'hFF : l_merge[7:0];
          end
        end
      end
    end

    assign st_running[f] = running;
  end

  // RELEASE ARBITER
  logic [N-1:0] elig;
  logic [FW-1:0] rr;
  logic          grant_v;
  logic [FW-1:0] grant;
  logic [FW-1:0] pick;

  for (genvar f = 0; f < N; f++) begin : g_elig
    assign elig[f] = cnt[f] != 5'd0 && (flush[f] || due[f]);
  end

  // The flow index passes through an unsigned variable. A size cast keeps the signedness of
  // the int sum, so used directly as an index it puts the upper half of the flows at negative,
  // out-of-range indices, which read as X and which synthesis is free to drop.
  always_comb begin
    grant_v = 1'b0;
    grant = '0;
    pick = '0;
    for (int i = N; i >= 1; i--) begin
      pick = FW'((int'(rr) + i) % N);
      if (elig[pick]) begin
        grant_v = 1'b1;
        grant = pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_flow <= '0;
      rel_slot <= '0;
      rel_drop <= 1'b0;
      rr <= FW'(N - 1);
    end else begin
      if (take) begin
        rel_valid <= 1'b0;
      end
      if (!rel_valid && grant_v) begin
        rel_valid <= 1'b1;
        rel_flow <= grant;
        rel_slot <= head[grant];
        rel_drop <= flush[grant];
        rr <= grant;
      end
    end
  end

  // LINE OF THE PACKET TAKEN
  // line_rem is the time from the head's due time to the anchor's, counted at the take as the
  // anchor's countdown plus the head's lateness.
  logic [16:0] ahead;
  logic        ahead_near;

  assign ahead = {2'b00, behind_rem[rel_flow]} + {1'b0, take_late[rel_flow]};
  assign ahead_near = ahead[16:15] == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_gap <= 1'b0;
      line_lost <= '0;
      line_size <= '0;
      line_anchor <= 1'b0;
      line_ahead <= '0;
      line_carry <= 1'b0;
      line_owed <= '0;
    end else if (take && !rel_drop) begin
      line_ahead <= head_ahead[rel_flow];
      line_carry <= due_anchor[rel_flow] && head_carry[rel_flow];
      line_owed <= head_owed[rel_flow];
      line_gap <= head_gap_f[rel_flow] || head_under[rel_flow];
      line_lost <= head_lost[rel_flow];
      line_size <= head_under[rel_flow] ? 3'd0 : head_size[rel_flow];
      line_anchor <= due_anchor[rel_flow];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_exact <= 1'b0;
      line_count <= '0;
      line_rem <= '0;
    end else if (take && !rel_drop) begin
      if (due_line[rel_flow]) begin
        line_exact <= 1'b1;
        line_count <= due_count[rel_flow];
        line_rem <= '0;
      end else if (behind[rel_flow] && ahead_near) begin
        line_exact <= 1'b1;
        line_count <= {1'b0, behind_count[rel_flow]};
        line_rem <= ahead[14:0];
      end else begin
        line_exact <= 1'b0;
        line_count <= due_count[rel_flow];
        line_rem <= '0;
      end
    end
  end

  // SERVICE AND LATENESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srv_act <= 1'b0;
      srv_flow <= '0;
      srv_late <= '0;
      late <= '0;
    end else begin
      late <= {srv_late, frq[srv_flow]};
      if (take && !rel_drop) begin
        srv_act <= 1'b1;
        srv_flow <= rel_flow;
        srv_late <= take_late[rel_flow];
      end else begin
        if (rel_start && !take) begin
          srv_act <= 1'b0;
        end
        if (rc_tick[srv_flow] && srv_late != 16'hFFFF) begin
          srv_late <= srv_late + 16'd1;
        end
      end
    end
  end

  assign busy = rel_valid || srv_act || |(due | cnt_nz);

  for (genvar f = 0; f < N; f++) begin : g_done
    assign cnt_nz[f] = cnt[f] != 5'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_done[f] <= 1'b0;
      end else begin
        flush_done[f] <= flush[f] && cnt[f] == 5'd0 && !(rel_valid && rel_flow == FW'(f)) && !(srv_act && srv_flow == FW'(f));
      end
    end
  end

endmodule
