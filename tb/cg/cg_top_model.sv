`timescale 1ns / 1ps

module cg_top_model
  import cg_tb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_quiet,        // core reset has acted
  input  logic                 judge,             // outputs of the partition are checked

  // BANK PORT
  output logic                 buf_phase,
  input  logic                 buf_rd_en,
  input  logic [10:0]          buf_rd_row,
  output logic [77:0]          buf_rd_data,

  // DESCRIPTORS AND CREDITS
  output logic                 desc_valid,
  output logic [FLOW_BITS-1:0] desc_flow,
  output logic [4:0]           desc_slot,
  output logic [31:0]          desc_arrival,
  output logic [2:0]           desc_after,
  output logic [12:0]          desc_pid,
  output logic                 desc_pcr_valid,
  output logic [41:0]          desc_pcr,
  output logic                 desc_disc,
  output logic [7:0]           desc_lost,
  input  logic [N-1:0]         desc_en,
  output logic [N-1:0]         desc_busy,
  input  logic                 cred_valid,
  input  logic [FLOW_BITS-1:0] cred_flow
);

  // MACROS
  logic [77:0] memory [2048];

  // SLOT ACCOUNTING
  int free_slots[N];             // slots the writer may still take
  int held[N];                   // descriptors sent and not yet credited
  int head_slot[N];              // oldest held slot
  int next_slot[N];              // next slot the writer takes
  int lost_pending[N];
  int open_frames[N];            // admitted, descriptors not all sent
  int busy_tail[N];
  int reads[N];
  int admitted[N];
  int refused[N];
  int epoch;                     // counts core resets
  logic [N-1:0] enabled_before;

  tb_frame frames[$];
  event frame_ready;

  // WRITE REQUEST OF THE WRITER
  logic        write_en;
  logic [10:0] write_row;
  logic [77:0] write_data;

  // PORT REGISTERS
  logic        read_pending;
  logic [10:0] read_row;
  logic        write_pending;
  logic [10:0] write_pending_row;
  logic [77:0] write_pending_data;

  initial begin
    buf_phase = 1'($urandom);
    read_pending = 0;
    write_pending = 0;
    desc_busy = '0;
    epoch = 0;
    for (int f = 0; f < N; f++) begin
      reads[f] = 0;
      admitted[f] = 0;
      refused[f] = 0;
    end
    clear_state();
  end

  function automatic void clear_state();
    for (int f = 0; f < N; f++) begin
      free_slots[f] = SLOTS;
      held[f] = 0;
      head_slot[f] = 0;
      next_slot[f] = 0;
      lost_pending[f] = 0;
      net_lost_frames[f] = 0;
      net_lost_packets[f] = 0;
      open_frames[f] = 0;
      busy_tail[f] = 0;
    end
    frames.delete();
  endfunction

  function automatic int slot_row(int flow, int slot, int row);
    return flow * ROWS_PER_FLOW + slot * ROWS_PER_SLOT + row;
  endfunction

  function automatic bit slot_held(int flow, int slot);
    int distance;
    distance = (slot - head_slot[flow] + SLOTS) % SLOTS;
    return distance < held[flow];
  endfunction

  // Admission at the frame header. Returns 1 when the frame is taken.
  function automatic bit submit(tb_frame frame);
    int flow;
    int count;
    flow = frame.flow;
    count = frame.packets.size();
    if (!core_rst_n || desc_en[flow] !== 1'b1) begin
      refused[flow]++;
      return 0;
    end
    if (free_slots[flow] < count) begin
      refused[flow]++;
      lost_pending[flow] += count;
      return 0;
    end
    free_slots[flow] -= count;
    open_frames[flow]++;
    admitted[flow]++;
    foreach (frame.packets[i]) begin
      frame.packets[i].flow = flow;
      frame.packets[i].slot = (next_slot[flow] + i) % SLOTS;
      frame.packets[i].after = count - 1 - i;
      frame.packets[i].word[47] = frame.arrival;
      frame.packets[i].classify_errors();
    end

    // A bad frame's slots are written and then released, and the writer takes them again for
    // the next frame, so descriptors stay in slot order.
    if (!frame.bad) next_slot[flow] = (next_slot[flow] + count) % SLOTS;
    frames.push_back(frame);
    -> frame_ready;
    return 1;
  endfunction

  function automatic bit writer_idle();
    return frames.size() == 0;
  endfunction

  // WRITER
  // Bench processes drive the port at the falling edge, so that the partition and the port
  // registers sample a settled value. Rows go in cycles with buf_phase at 0, and descriptors
  // follow once the last row is in the macro.
  initial begin
    write_en = 0;
    desc_valid = 0;
    desc_flow = '0;
    desc_slot = '0;
    desc_arrival = '0;
    desc_after = '0;
    desc_pid = '0;
    desc_pcr_valid = 0;
    desc_pcr = '0;
    desc_disc = 0;
    desc_lost = '0;
    forever begin
      tb_frame frame;
      int frame_epoch;
      if (frames.size() == 0) @(frame_ready);
      @(negedge core_clk);
      if (frames.size() == 0 || !core_rst_n) continue;
      frame = frames[0];
      frame_epoch = epoch;

      foreach (frame.packets[p]) begin
        for (int row = 0; row < ROWS_PER_SLOT && epoch == frame_epoch; row++) begin
          while (buf_phase !== 1'b0) @(negedge core_clk);
          write_en = 1;
          write_row = 11'(slot_row(frame.flow, frame.packets[p].slot, row));
          write_data = {secded_encode(frame.packets[p].word[2 * row + 1]) ^ frame.packets[p].flip[2 * row + 1],
                        secded_encode(frame.packets[p].word[2 * row]) ^ frame.packets[p].flip[2 * row]};
          @(negedge core_clk);
          write_en = 0;
        end
      end

      // the last row reaches the macro two edges after its request
      repeat (2) @(negedge core_clk);
      if (epoch != frame_epoch) continue;

      if (frame.bad) begin
        free_slots[frame.flow] += frame.packets.size();
        lost_pending[frame.flow] += frame.packets.size();
      end else begin
        foreach (frame.packets[p]) begin
          tb_packet packet;
          packet = frame.packets[p];
          packet.lost = lost_pending[frame.flow] > 255 ? 255 : lost_pending[frame.flow];
          lost_pending[frame.flow] = 0;
          if (packet.lost > 0) begin
            stretch_t stretch;
            stretch.from_ns = $realtime;
            stretch.counted = packet.lost;
            stretch.assumed = net_lost_frames[frame.flow];
            stretch.sent = net_lost_packets[frame.flow];
            stretches[frame.flow].push_back(stretch);
            net_lost_frames[frame.flow] = 0;
            net_lost_packets[frame.flow] = 0;
          end
          packet.stretch = stretches[frame.flow].size();
          packet.arrival_ns = $realtime;
          packet.index = sent_count[frame.flow];
          desc_valid = 1;
          desc_flow = FLOW_BITS'(frame.flow);
          desc_slot = 5'(packet.slot);
          desc_arrival = frame.arrival;
          desc_after = 3'(packet.after);
          desc_pid = packet.pid;
          desc_pcr_valid = packet.pcr_valid;
          desc_pcr = packet.pcr;
          desc_disc = packet.disc;
          desc_lost = 8'(packet.lost);
          expected[frame.flow].push_back(packet);
          sent_count[frame.flow]++;
          @(negedge core_clk);
          desc_valid = 0;
          if (epoch != frame_epoch) break;
        end
      end
      if (epoch != frame_epoch) continue;
      open_frames[frame.flow]--;
      busy_tail[frame.flow] = 1;
      void'(frames.pop_front());
    end
  end

  // PORT SCHEDULE AND ACCOUNTING
  always @(posedge core_clk) begin
    buf_phase <= ~buf_phase;

    // a flow's loss count starts again from 0 when it is enabled
    for (int f = 0; f < N; f++) begin
      if (desc_en[f] === 1'b1 && enabled_before[f] !== 1'b1) begin
        lost_pending[f] = 0;
        net_lost_frames[f] = 0;
        net_lost_packets[f] = 0;
      end
    end
    enabled_before <= desc_en;

    // desc_busy stays high at least for the cycle after the last descriptor
    for (int f = 0; f < N; f++) begin
      desc_busy[f] <= core_rst_n && (open_frames[f] > 0 || busy_tail[f] > 0);
      if (busy_tail[f] > 0) busy_tail[f]--;
    end

    // read request: registered at the port, read one edge later, data for one cycle
    read_pending <= 0;
    if (judge && buf_rd_en !== 1'b0) begin
      if (buf_rd_en !== 1'b1) begin
        fail("buf_rd_en unknown");
      end else if (!buf_phase) begin
        fail("buf_rd_en asserted in a writer cycle");
      end else if (core_quiet) begin
        fail("buf_rd_en asserted in core reset");
      end else if (core_rst_n) begin
        int flow, row_in_flow;
        flow = int'(buf_rd_row) / ROWS_PER_FLOW;
        row_in_flow = int'(buf_rd_row) % ROWS_PER_FLOW;
        if (row_in_flow >= SLOTS * ROWS_PER_SLOT) begin
          fail($sformatf("read of row %0d outside every slot", buf_rd_row));
        end else if (!slot_held(flow, row_in_flow / ROWS_PER_SLOT)) begin
          fail($sformatf("read of row %0d, slot %0d of flow %0d, which the partition does not hold",
                         buf_rd_row, row_in_flow / ROWS_PER_SLOT, flow));
        end
        reads[flow]++;
        read_pending <= 1;
        read_row <= buf_rd_row;
      end
    end

    if (read_pending) begin
      buf_rd_data <= memory[read_row];
    end else begin
      buf_rd_data <= {14'($urandom), $urandom, $urandom};
    end

    // writes
    if (write_en) begin
      if (buf_phase) fail("bench: write request in a read cycle");
      write_pending <= 1;
      write_pending_row <= write_row;
      write_pending_data <= write_data;
    end else begin
      write_pending <= 0;
    end
    if (write_pending) memory[write_pending_row] <= write_pending_data;

    // credits
    if (judge && cred_valid !== 1'b0) begin
      if (cred_valid !== 1'b1 || $isunknown(cred_flow)) begin
        fail("cred_valid or cred_flow unknown");
      end else if (core_quiet) begin
        fail("credit in core reset");
      end else if (!core_rst_n) begin
        // late credit from before the reset acted, dropped with the writer's state
      end else if (held[cred_flow] == 0) begin
        fail($sformatf("credit for flow %0d, which has no slot held", cred_flow));
      end else begin
        held[cred_flow]--;
        head_slot[cred_flow] = (head_slot[cred_flow] + 1) % SLOTS;
        free_slots[cred_flow]++;
        credit_count[cred_flow]++;
      end
    end

    // descriptor of this cycle
    if (desc_valid && core_rst_n) held[desc_flow]++;

    if (!core_rst_n) begin
      epoch++;
      clear_state();
    end
  end

endmodule
