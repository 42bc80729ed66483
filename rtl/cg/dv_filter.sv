// Delay-variation filter of the group's flows: PCR event queue, offset, envelope, outlier window, restarts and alignment.
module dv_filter #(
  parameter int N = 4,
  parameter int FW = (N > 1) ? $clog2(N) : 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       t26,
  input  logic [31:0]                ts_now,
  input  logic [N-1:0]               flow_active,

  input  logic                       desc_valid,
  input  logic [FW-1:0]              desc_flow,
  input  logic [4:0]                 desc_slot,
  input  logic [31:0]                desc_arrival,
  input  logic [2:0]                 desc_after,
  input  logic [12:0]                desc_pid,
  input  logic                       desc_pcr_valid,
  input  logic [41:0]                desc_pcr,
  input  logic                       desc_disc,

  input  logic [N-1:0][12:0]         cfg_pcr_pid,
  input  logic [N-1:0][23:0]         cfg_target_delay,
  input  logic [N-1:0][31:0]         cfg_loop_gain,
  input  logic [N-1:0][23:0]         cfg_window,
  input  logic [N-1:0][19:0]         cfg_pkt_ticks,

  // RECOVERED CLOCKS
  input  logic [N-1:0][41:0]         rc_int,
  input  logic [N-1:0][9:0]          rc_frac,
  input  logic [N-1:0]               rc_tick,
  input  logic [N-1:0]               started,

  // PACING
  input  logic [N-1:0][4:0]          fill,
  input  logic [N-1:0]               pr_valid,
  input  logic [N-1:0][25:0]         pr_ref,
  input  logic [N-1:0]               an_taken,

  // WRITE-BACK
  output logic                       rs_valid,
  output logic [FW-1:0]              rs_flow,
  output logic [41:0]                rs_int,
  output logic [9:0]                 rs_frac,
  output logic                       rs_first,
  output logic                       lp_start,
  output logic signed [31:0]         lp_env,
  output logic [4:0]                 lp_fill,
  output logic [2:0]                 lp_gear,
  output logic [31:0]                lp_gain,
  output logic                       lp_write,
  output logic                       an_valid,
  output logic                       an_restart,
  output logic                       an_probe,
  output logic [FW-1:0]              an_flow,
  output logic [4:0]                 an_slot,
  output logic [25:0]                an_rem,

  output logic [N-1:0][31:0]         st_envelope,
  output logic [N-1:0]               st_locked,
  output logic [N-1:0][25:0]         st_ref,
  output logic [N-1:0]               st_aligned,
  output logic [N-1:0]               ev_reject,
  output logic [N-1:0]               ev_restart,
  output logic                       busy
);

  localparam int EW = FW + 83;

  // PER-FLOW STATE
  logic [N-1:0][31:0] env;
  logic [N-1:0][31:0] bmin;
  logic [N-1:0][7:0]  bcnt;
  logic [N-1:0][1:0]  rej;
  logic [N-1:0][2:0]  gear;
  logic [N-1:0][2:0]  gear_cnt;
  logic [N-1:0]       locked;
  logic [N-1:0]       lock_wait;
  logic [N-1:0]       lock_due;    // a loop end at gear 0 came while waiting
  logic [N-1:0]       initial_start;
  logic [N-1:0][1:0]  gcnt;
  logic [N-1:0]       marked;
  logic [N-1:0][25:0] ref_ofs;
  logic [N-1:0]       aligned;

  // EVENT QUEUE
  logic          q_full;
  logic [EW-1:0] q_entry;
  logic          pcr_event;
  logic          push;
  logic          skip_disc;
  logic          s0;
  logic          seq_busy;
  logic [4:0]    ph;

  assign pcr_event = desc_valid && desc_pcr_valid && flow_active[desc_flow] && desc_pid == cfg_pcr_pid[desc_flow] && desc_pcr[8:0] <= 9'd299;
  assign push = pcr_event && !q_full;
  assign skip_disc = pcr_event && q_full && desc_disc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_full <= 1'b0;
    end else if (push) begin
      q_full <= 1'b1;
    end else if (s0) begin
      q_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      q_entry <= {desc_flow, desc_slot, desc_pcr, desc_arrival, desc_after, desc_disc};
    end
  end

  // SAMPLE AT S0
  logic [FW-1:0]      h_flow;
  logic [41:0]        h_pcr;
  logic [32:0]        h_bd;
  logic signed [20:0] h_bdc;

  assign h_flow = q_entry[EW-1:83];
  assign h_pcr = q_entry[77:36];
  assign h_bd = rc_int[h_flow][41:9] - h_pcr[41:9];
  assign h_bdc = ($signed(h_bd) > 33'sd1048575) ? 21'sd1048575 : ($signed(h_bd) < -33'sd1048576) ? -21'sd1048576 : h_bd[20:0];

  logic [FW-1:0]      s_flow;
  logic [4:0]         s_slot;
  logic [41:0]        s_pcr;
  logic               s_disc;
  logic signed [20:0] s_bdc;
  logic signed [26:0] s_er;
  logic [31:0]        s_age;
  logic [22:0]        s_am;
  logic [9:0]         s_frac;
  logic [4:0]         s_fill;
  logic               s_stale;
  logic               s_started;
  logic               s_marked;
  logic               s_aligned;
  logic [23:0]        s_win;

  always_ff @(posedge clk) begin
    if (s0) begin
      s_flow <= h_flow;
      s_slot <= q_entry[82:78];
      s_pcr <= h_pcr;
      s_disc <= q_entry[0];
      s_bdc <= h_bdc;
      s_er <= 27'($signed({1'b0, rc_int[h_flow][8:0]})) - 27'($signed({1'b0, h_pcr[8:0]})) - 27'($signed(ref_ofs[h_flow]));
      s_age <= ts_now - q_entry[35:4];
      s_am <= 23'(q_entry[3:1]) * 23'(cfg_pkt_ticks[h_flow]);
      s_frac <= rc_frac[h_flow];
      s_fill <= fill[h_flow];
      s_stale <= gcnt[h_flow] == 2'd2;
      s_started <= started[h_flow];
      s_marked <= marked[h_flow];
      s_aligned <= aligned[h_flow];
      s_win <= cfg_window[h_flow];
    end else if (seq_busy && ph == 5'd0) begin
      s_age <= s_age + 32'(s_am);
    end
  end

  // SEQUENCER
  logic        abort;
  logic        wb;
  logic        wb_ok;
  logic [5:0]  kcnt;

  assign s0 = !seq_busy && q_full;
  assign wb = seq_busy && ph == 5'd31;
  assign busy = seq_busy || q_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_busy <= 1'b0;
      ph <= '0;
      abort <= 1'b0;
      kcnt <= '0;
    end else begin
      if (s0) begin
        seq_busy <= 1'b1;
        ph <= '0;
        abort <= !flow_active[h_flow];
        kcnt <= '0;
      end else if (seq_busy) begin
        ph <= ph + 5'd1;
        if (wb) begin
          seq_busy <= 1'b0;
        end
        if (!flow_active[s_flow]) begin
          abort <= 1'b1;
        end
        if (rc_tick[s_flow]) begin
          kcnt <= kcnt + 6'd1;
        end
      end
    end
  end

  // OFFSET DATAPATH
  logic [31:0]        gain;
  logic [2:0]         blk;
  logic signed [29:0] m300;
  logic signed [29:0] dsum;
  logic signed [27:0] d;
  logic [23:0]        age_sat;
  logic [31:0]        q;
  logic signed [38:0] ow;
  logic signed [31:0] o;
  logic signed [32:0] diff;
  logic               out;
  logic signed [35:0] win;
  logic signed [35:0] win_hi;
  logic signed [35:0] win_lo;
  logic               bless;
  logic signed [30:0] x1;
  logic               restart;
  logic               align_end;
  logic signed [22:0] shift;

  assign gain = cfg_loop_gain[s_flow];
  assign blk = gain[2:0];
  assign dsum = m300 + 30'(s_er);
  assign age_sat = (s_age[31:24] != 8'd0) ? 24'hFF_FFFF : s_age[23:0];
  assign ow = 39'($signed({d, s_frac})) - $signed({7'd0, q});
  assign win = $signed({2'b0, s_win, 10'd0});
  assign win_hi = win - 36'(diff);
  assign win_lo = win + 36'(diff);

  always_ff @(posedge clk) begin
    if (seq_busy && ph == 5'd0) begin
      m300 <= 30'(s_bdc) * 30'sd300;
    end
    if (seq_busy && ph == 5'd1) begin
      d <= (dsum > 30'sd134217727) ? 28'sd134217727 : (dsum < -30'sd134217728) ? -28'sd134217728 : dsum[27:0];
      q <= {1'b0, age_sat, 7'd0} + {5'd0, age_sat, 3'd0} - {8'd0, age_sat};
    end
    if (seq_busy && ph == 5'd2) begin
      o <= (ow > 39'sh7FFF_FFFF) ? 32'sh7FFF_FFFF : (ow < -39'sh8000_0000) ? -32'sh8000_0000 : ow[31:0];
      x1 <= $signed({7'd0, cfg_target_delay[s_flow]}) - 31'(d);
    end
    if (seq_busy && ph == 5'd8) begin
      if (restart) begin
        x1 <= $signed({7'd0, cfg_target_delay[s_flow]}) - $signed({9'd0, q[31:10]});
      end else if (align_end) begin
        x1 <= x1 + 31'(shift);
      end
    end
    if (seq_busy && ph == 5'd3) begin
      diff <= 33'(o) - 33'($signed(env[s_flow]));
      bless <= bcnt[s_flow] == 8'd0 || o < $signed(bmin[s_flow]);
    end
    if (seq_busy && ph == 5'd4) begin
      out <= s_aligned && (win_hi[35] || win_lo[35]);
    end
  end

  // DECISION
  logic        reject;
  logic        accept;
  logic        probe_mode;
  logic        block_mode;
  logic [31:0] b_new;
  logic [7:0]  cnt_new;
  logic        bend;
  logic        loop_end;
  logic        cause;

  assign cause = !s_started || s_disc || s_marked || s_stale;

  always_ff @(posedge clk) begin
    if (seq_busy && ph == 5'd5) begin
      restart <= cause || (out && rej[s_flow] == 2'd3);
      reject <= !cause && out && rej[s_flow] != 2'd3;
      accept <= !cause && !out;
      probe_mode <= !s_aligned && !initial_start[s_flow];
      b_new <= bless ? o : bmin[s_flow];
      cnt_new <= bcnt[s_flow] + 8'd1;
    end
    if (seq_busy && ph == 5'd6) begin
      block_mode <= accept && !probe_mode;
      bend <= accept && !probe_mode && {1'b0, cnt_new} >= (9'd1 << blk);
    end
    if (seq_busy && ph == 5'd7) begin
      align_end <= bend && !s_aligned;
      loop_end <= bend && s_aligned;
    end
  end

  assign lp_start = seq_busy && ph == 5'd7;
  assign lp_env = $signed(b_new);
  assign lp_fill = s_fill;
  assign lp_gear = gear[s_flow];
  assign lp_gain = gain;

  // ALIGNMENT AND ANCHOR COUNTDOWN
  logic signed [32:0] b512;
  logic signed [10:0] e_al;

  assign b512 = 33'($signed(b_new)) + 33'sd512;

  always_ff @(posedge clk) begin
    if (seq_busy && ph == 5'd6) begin
      shift <= 23'(b512 >>> 10);
      e_al <= $signed({1'b0, b512[9:0]}) - 11'sd512;
    end
  end

  logic signed [30:0] rem_k;

  assign rem_k = restart ? x1 : x1 - 31'(kcnt) - 31'(rc_tick[s_flow]);

  // RESTART RELOAD: P + (q >> 10) IN PCR FORM
  logic [8:0]  dv_rem;
  logic [12:0] dv_num;
  logic [9:0]  dv_try;
  logic [9:0]  ext_sum;
  logic [32:0] base_sum;
  logic [41:0] rl_int;

  assign dv_try = {dv_rem, dv_num[12]};
  assign base_sum = s_pcr[41:9] + 33'(dv_num) + 33'(ext_sum >= 10'd300);

  always_ff @(posedge clk) begin
    if (seq_busy && ph == 5'd2) begin
      dv_rem <= q[31:23];
      dv_num <= q[22:10];
    end else if (seq_busy && ph >= 5'd3 && ph <= 5'd15) begin
      dv_rem <= (dv_try >= 10'd300) ? 9'(dv_try - 10'd300) : dv_try[8:0];
      dv_num <= {dv_num[11:0], dv_try >= 10'd300};
    end
    if (seq_busy && ph == 5'd16) begin
      ext_sum <= {1'b0, s_pcr[8:0]} + {1'b0, dv_rem};
    end
    if (seq_busy && ph == 5'd17) begin
      rl_int <= {base_sum, (ext_sum >= 10'd300) ? 9'(ext_sum - 10'd300) : ext_sum[8:0]};
    end
  end

  // WRITE-BACK OUTPUTS
  assign wb_ok = wb && !abort && flow_active[s_flow];
  assign rs_valid = wb_ok && restart;
  assign rs_flow = s_flow;
  assign rs_int = rl_int;
  assign rs_frac = q[9:0];
  assign rs_first = !s_started;
  assign lp_write = wb_ok && loop_end;
  assign an_flow = s_flow;
  assign an_slot = s_slot;
  assign an_restart = wb_ok && restart;
  assign an_valid = wb_ok && ((restart && s_started) || (accept && (probe_mode || s_aligned || align_end)));
  assign an_probe = restart || probe_mode;
  assign an_rem = (rem_k > 31'sd33554431) ? 26'sh1FF_FFFF : (rem_k < -31'sd33554432) ? 26'sh200_0000 : rem_k[25:0];

  // FILTER STATE
  for (genvar f = 0; f < N; f++) begin : g_flow
    logic wb_f;

    assign wb_f = wb_ok && s_flow == FW'(f);
    assign st_envelope[f] = env[f];
    assign st_locked[f] = locked[f];
    assign st_ref[f] = ref_ofs[f];
    assign st_aligned[f] = aligned[f];

    always_ff @(posedge clk) begin
      if (!rst_n || !flow_active[f]) begin
        env[f] <= '0;
        bmin[f] <= '0;
        bcnt[f] <= '0;
        rej[f] <= '0;
        gear[f] <= '0;
        gear_cnt[f] <= '0;
        locked[f] <= 1'b0;
        lock_wait[f] <= 1'b0;
        lock_due[f] <= 1'b0;
        initial_start[f] <= 1'b0;
        gcnt[f] <= '0;
        marked[f] <= 1'b0;
        ref_ofs[f] <= '0;
        aligned[f] <= 1'b0;
        ev_reject[f] <= 1'b0;
        ev_restart[f] <= 1'b0;
      end else begin
        ev_reject[f] <= wb_f && reject;
        ev_restart[f] <= wb_f && restart;
        if (wb_f && (restart || accept)) begin
          gcnt[f] <= '0;
        end else if (t26 && started[f] && gcnt[f] != 2'd2) begin
          gcnt[f] <= gcnt[f] + 2'd1;
        end
        if (skip_disc && desc_flow == FW'(f)) begin
          marked[f] <= 1'b1;
        end else if (s0 && h_flow == FW'(f)) begin
          marked[f] <= 1'b0;
        end
        if (wb_f && restart) begin
          ref_ofs[f] <= '0;
          aligned[f] <= 1'b0;
        end else if (pr_valid[f]) begin
          ref_ofs[f] <= pr_ref[f];
          aligned[f] <= 1'b1;
        end else if (wb_f && align_end) begin
          ref_ofs[f] <= 26'(shift);
          aligned[f] <= 1'b1;
        end
        if (wb_f && restart) begin
          rej[f] <= '0;
          bmin[f] <= '0;
          bcnt[f] <= '0;
          locked[f] <= 1'b0;
          lock_wait[f] <= 1'b0;
          lock_due[f] <= 1'b0;
          gear_cnt[f] <= '0;
          initial_start[f] <= !s_started;
          if (!s_started) begin
            env[f] <= '0;
            gear[f] <= gain[15:13];
          end
        end
        if (wb_f && reject) begin
          rej[f] <= rej[f] + 2'd1;
        end
        if (wb_f && accept) begin
          rej[f] <= '0;
        end
        if (wb_f && block_mode) begin
          bmin[f] <= b_new;
          bcnt[f] <= bend ? 8'd0 : cnt_new;
        end
        // A first start locks only once its first anchor leaves, at any gear, since packets ahead
        // of it were tagged before the flow aligned. A loop end at gear 0 in that time is kept
        // for the take.
        if (wb_f && align_end) begin
          env[f] <= 32'(e_al);
          initial_start[f] <= 1'b0;
          lock_wait[f] <= 1'b1;
          lock_due[f] <= gear[f] == 3'd0;
        end
        if (wb_f && loop_end) begin
          env[f] <= b_new;
          if (gear[f] == 3'd0) begin
            if (lock_wait[f]) begin
              lock_due[f] <= 1'b1;
            end else begin
              locked[f] <= 1'b1;
            end
          end else if ({1'b0, gear_cnt[f]} + 4'd1 >= (4'd1 << gain[17:16])) begin
            gear[f] <= gear[f] - 3'd1;
            gear_cnt[f] <= '0;
          end else begin
            gear_cnt[f] <= gear_cnt[f] + 3'd1;
          end
        end
        if (lock_wait[f] && an_taken[f] && !(wb_f && restart)) begin
          locked[f] <= lock_due[f] || (wb_f && loop_end && gear[f] == 3'd0);
          lock_wait[f] <= 1'b0;
          lock_due[f] <= 1'b0;
        end
      end
    end
  end

endmodule
