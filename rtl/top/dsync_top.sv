// Top level of the desynchronizer: ingress, buffer writer, bank ports, registers and partitions.
module dsync_top (
  // INGRESS
  input  logic        eth_clk,
  input  logic        eth_rst_n,
  input  logic        eth_tvalid,
  input  logic [63:0] eth_tdata,
  input  logic [7:0]  eth_tkeep,
  input  logic        eth_tlast,
  input  logic        eth_tuser,

  // CORE AND NODE TIME
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] ts_count,

  // REGISTERS
  input  logic        apb_clk,
  input  logic        apb_preset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // MODULATORS
  input  logic        mod_clk0,
  input  logic        mod_clk1,
  input  logic        mod_clk2,
  input  logic        mod_clk3,
  input  logic        mod_clk4,
  input  logic        mod_clk5,
  input  logic        mod_clk6,
  input  logic        mod_clk7,
  input  logic        mod_rst_n0,
  input  logic        mod_rst_n1,
  input  logic        mod_rst_n2,
  input  logic        mod_rst_n3,
  input  logic        mod_rst_n4,
  input  logic        mod_rst_n5,
  input  logic        mod_rst_n6,
  input  logic        mod_rst_n7,
  output logic        mod0_tvalid,
  output logic [31:0] mod0_tdata,
  output logic        mod0_tlast,
  output logic [1:0]  mod0_tdest,
  output logic        mod1_tvalid,
  output logic [31:0] mod1_tdata,
  output logic        mod1_tlast,
  output logic [1:0]  mod1_tdest,
  output logic        mod2_tvalid,
  output logic [31:0] mod2_tdata,
  output logic        mod2_tlast,
  output logic [1:0]  mod2_tdest,
  output logic        mod3_tvalid,
  output logic [31:0] mod3_tdata,
  output logic        mod3_tlast,
  output logic [1:0]  mod3_tdest,
  output logic        mod4_tvalid,
  output logic [31:0] mod4_tdata,
  output logic        mod4_tlast,
  output logic [1:0]  mod4_tdest,
  output logic        mod5_tvalid,
  output logic [31:0] mod5_tdata,
  output logic        mod5_tlast,
  output logic [1:0]  mod5_tdest,
  output logic        mod6_tvalid,
  output logic [31:0] mod6_tdata,
  output logic        mod6_tlast,
  output logic [1:0]  mod6_tdest,
  output logic        mod7_tvalid,
  output logic [31:0] mod7_tdata,
  output logic        mod7_tlast,
  output logic [1:0]  mod7_tdest,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out
);

  localparam int N = 4;                    // FLOWS_PER_CG of the partition
  localparam int GROUPS = 8;
  localparam int FLOWS = GROUPS * N;

  // RESETS
  // Each side of a crossing takes the AND of both raw resets, so it is held while either domain
  // is in reset and leaves only after both have.
  logic core_rst_sync_n;
  logic ingress_rst_n;
  logic eth_side_rst_n;
  logic apb_rst_n;
  logic apb_xing_rst_n;
  logic core_xing_rst_n;

  rst_sync u_rst_core (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  rst_sync u_rst_ingress (
    .clk       (core_clk),
    .arst_n    (core_rst_n & eth_rst_n),
    .test_mode (test_mode),
    .rst_n     (ingress_rst_n)
  );

  rst_sync u_rst_eth (
    .clk       (eth_clk),
    .arst_n    (eth_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n     (eth_side_rst_n)
  );

  rst_sync u_rst_apb (
    .clk       (apb_clk),
    .arst_n    (apb_preset_n),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  rst_sync u_rst_apb_xing (
    .clk       (apb_clk),
    .arst_n    (apb_preset_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_xing_rst_n)
  );

  rst_sync u_rst_core_xing (
    .clk       (core_clk),
    .arst_n    (core_rst_n & apb_preset_n),
    .test_mode (test_mode),
    .rst_n     (core_xing_rst_n)
  );

  // INGRESS FIFO
  logic        pop_slot;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_user;
  logic        beat_abort;
  logic [7:0]  beat_keep;
  logic [63:0] beat_data;
  logic        beat_waiting;
  logic        fifo_drop;
  logic        ingress_clk;

  eth_cdc u_eth_cdc (
    .eth_clk       (eth_clk),
    .eth_rst_n     (eth_side_rst_n),
    .check_rst_n   (eth_rst_n & core_rst_n),
    .scan_en       (scan_en),
    .eth_tvalid    (eth_tvalid),
    .eth_tdata     (eth_tdata),
    .eth_tkeep     (eth_tkeep),
    .eth_tlast     (eth_tlast),
    .eth_tuser     (eth_tuser),
    .core_clk      (core_clk),
    .core_gclk     (ingress_clk),
    .core_rst_n    (core_rst_sync_n),
    .ingress_rst_n (ingress_rst_n),
    .pop_slot      (pop_slot),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_abort    (beat_abort),
    .beat_keep     (beat_keep),
    .beat_data     (beat_data),
    .beat_waiting  (beat_waiting),
    .fifo_drop     (fifo_drop)
  );

  // INGRESS GATE
  // The beat output of the FIFO, the parser, realign and the lookup stages of the session table
  // run while a beat waits in the FIFO or is in the pipeline, whose last stage loads four cycles
  // after beat_valid. The gate is also open while either reset of the ingress path is asserted.
  logic [3:0] beat_trail;                  // beat_valid of the last four cycles

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      beat_trail <= '0;
    end else begin
      beat_trail <= {beat_trail[2:0], beat_valid};
    end
  end

  clk_gate u_gate_ingress (
    .clk     (core_clk),
    .en      (~core_rst_sync_n | ~ingress_rst_n | beat_waiting | beat_valid | (|beat_trail)),
    .test_en (scan_en),
    .gclk    (ingress_clk)
  );

  // NODE TIME
  logic [31:0] arrival;
  logic [31:0] ts_now;

  ts_stamp u_ts_stamp (
    .clk        (core_clk),
    .ts_count   (ts_count[31:0]),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .arrival    (arrival),
    .ts_now     (ts_now)
  );

  // PARSER
  logic        parsed_valid;
  logic        parsed_first;
  logic        parsed_last;
  logic        parsed_user;
  logic        parsed_abort;
  logic [7:0]  parsed_keep;
  logic [63:0] parsed_data;
  logic        parsed_cut_format;
  logic        parsed_cut_session;
  logic        pay_known;
  logic [4:0]  pay_word;
  logic [2:0]  pay_packets;
  logic        look_valid;
  logic [31:0] look_id;
  logic        look_format_err;
  logic [2:0]  look_packets;
  logic [15:0] look_seq;

  hdr_parse u_hdr_parse (
    .clk             (ingress_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (beat_valid),
    .in_first        (beat_first),
    .in_last         (beat_last),
    .in_user         (beat_user),
    .in_abort        (beat_abort),
    .in_keep         (beat_keep),
    .in_data         (beat_data),
    .out_valid       (parsed_valid),
    .out_first       (parsed_first),
    .out_last        (parsed_last),
    .out_user        (parsed_user),
    .out_abort       (parsed_abort),
    .out_keep        (parsed_keep),
    .out_data        (parsed_data),
    .out_cut_format  (parsed_cut_format),
    .out_cut_session (parsed_cut_session),
    .pay_known       (pay_known),
    .pay_word        (pay_word),
    .pay_packets     (pay_packets),
    .look_valid      (look_valid),
    .look_id         (look_id),
    .look_format_err (look_format_err),
    .look_packets    (look_packets),
    .look_seq        (look_seq)
  );

  // SESSION TABLE
  logic        table_write_id;
  logic        table_write_map;
  logic [4:0]  table_index;
  logic [31:0] table_write_data;
  logic        table_read;
  logic [31:0] table_read_id;
  logic [31:0] table_read_map;
  logic        table_clk;
  logic        hdr_valid;
  logic        hdr_hit;
  logic [4:0]  hdr_flow;
  logic        hdr_format_err;
  logic [2:0]  hdr_packets;
  logic [15:0] hdr_seq;

  // The table and its read registers change only on an access of the register port.
  clk_gate u_gate_table (
    .clk     (core_clk),
    .en      (~core_rst_sync_n | table_write_id | table_write_map | table_read),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  sess_map #(
    .ENTRIES (FLOWS)
  ) u_sess_map (
    .table_clk       (table_clk),
    .look_clk        (ingress_clk),
    .rst_n           (core_rst_sync_n),
    .write_id        (table_write_id),
    .write_map       (table_write_map),
    .write_index     (table_index),
    .write_data      (table_write_data),
    .read_enable     (table_read),
    .read_index      (table_index),
    .read_id         (table_read_id),
    .read_map        (table_read_map),
    .look_valid      (look_valid),
    .look_id         (look_id),
    .look_format_err (look_format_err),
    .look_packets    (look_packets),
    .look_seq        (look_seq),
    .hdr_valid       (hdr_valid),
    .hdr_hit         (hdr_hit),
    .hdr_flow        (hdr_flow),
    .hdr_format_err  (hdr_format_err),
    .hdr_packets     (hdr_packets),
    .hdr_seq         (hdr_seq)
  );

  // REALIGN
  logic        ent_valid;
  logic        ent_row_valid;
  logic [63:0] ent_row;
  logic        ent_end;
  logic        ent_abort;
  logic        ent_cut_format;
  logic        ent_cut_session;
  logic        ent_trunc;
  logic        ent_sync_err;
  logic        ent_user;
  logic        info_valid;
  logic [2:0]  info_packet;
  logic [12:0] info_pid;
  logic        info_pcr_valid;
  logic [41:0] info_pcr;
  logic        info_disc;

  realign u_realign (
    .clk             (ingress_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (parsed_valid),
    .in_first        (parsed_first),
    .in_last         (parsed_last),
    .in_user         (parsed_user),
    .in_abort        (parsed_abort),
    .in_keep         (parsed_keep),
    .in_data         (parsed_data),
    .in_cut_format   (parsed_cut_format),
    .in_cut_session  (parsed_cut_session),
    .pay_known       (pay_known),
    .pay_word        (pay_word),
    .pay_packets     (pay_packets),
    .arrival         (arrival),
    .ent_valid       (ent_valid),
    .ent_row_valid   (ent_row_valid),
    .ent_row         (ent_row),
    .ent_end         (ent_end),
    .ent_abort       (ent_abort),
    .ent_cut_format  (ent_cut_format),
    .ent_cut_session (ent_cut_session),
    .ent_trunc       (ent_trunc),
    .ent_sync_err    (ent_sync_err),
    .ent_user        (ent_user),
    .info_valid      (info_valid),
    .info_packet     (info_packet),
    .info_pid        (info_pid),
    .info_pcr_valid  (info_pcr_valid),
    .info_pcr        (info_pcr),
    .info_disc       (info_disc)
  );

  // WRITER
  logic [FLOWS-1:0]         desc_en;
  logic [FLOWS-1:0]         desc_busy;
  logic [GROUPS-1:0]        cred_valid;
  logic [GROUPS-1:0][1:0]   cred_flow;
  logic [GROUPS-1:0]        desc_valid;
  logic [1:0]               desc_flow;
  logic [4:0]               desc_slot;
  logic [31:0]              desc_arrival;
  logic [2:0]               desc_after;
  logic [12:0]              desc_pid;
  logic                     desc_pcr_valid;
  logic [41:0]              desc_pcr;
  logic                     desc_disc;
  logic [7:0]               desc_lost;
  logic [GROUPS-1:0]        wr_en;
  logic [10:0]              wr_row;
  logic [77:0]              wr_data;
  logic [8:0]               count_event;

  fbuf_wr #(
    .FLOWS_PER_CG (N),
    .GROUPS       (GROUPS)
  ) u_fbuf_wr (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .check_rst_n     (core_rst_n),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_hit         (hdr_hit),
    .hdr_flow        (hdr_flow),
    .hdr_format_err  (hdr_format_err),
    .hdr_packets     (hdr_packets),
    .hdr_seq         (hdr_seq),
    .ent_valid       (ent_valid),
    .ent_row_valid   (ent_row_valid),
    .ent_row         (ent_row),
    .ent_end         (ent_end),
    .ent_abort       (ent_abort),
    .ent_cut_format  (ent_cut_format),
    .ent_cut_session (ent_cut_session),
    .ent_trunc       (ent_trunc),
    .ent_sync_err    (ent_sync_err),
    .ent_user        (ent_user),
    .pop_slot        (pop_slot),
    .info_valid      (info_valid),
    .info_packet     (info_packet),
    .info_pid        (info_pid),
    .info_pcr_valid  (info_pcr_valid),
    .info_pcr        (info_pcr),
    .info_disc       (info_disc),
    .desc_en         (desc_en),
    .desc_busy       (desc_busy),
    .cred_valid      (cred_valid),
    .cred_flow       (cred_flow),
    .desc_valid      (desc_valid),
    .desc_flow       (desc_flow),
    .desc_slot       (desc_slot),
    .desc_arrival    (desc_arrival),
    .desc_after      (desc_after),
    .desc_pid        (desc_pid),
    .desc_pcr_valid  (desc_pcr_valid),
    .desc_pcr        (desc_pcr),
    .desc_disc       (desc_disc),
    .desc_lost       (desc_lost),
    .wr_en           (wr_en),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .count_event     (count_event)
  );

  // REGISTER PORT
  logic [GROUPS-1:0]        cfg_sel;
  logic                     cfg_wr;
  logic [9:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [GROUPS-1:0][31:0]  cfg_rdata;
  logic [GROUPS-1:0]        cfg_ack;
  logic [GROUPS-1:0]        cfg_irq;

  apb_regs #(
    .GROUPS  (GROUPS),
    .ENTRIES (FLOWS)
  ) u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_xing_rst_n   (apb_xing_rst_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr[15:2]),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .irq              (apb_irq),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_xing_rst_n  (core_xing_rst_n),
    .ingress_up       (ingress_rst_n),
    .scan_en          (scan_en),
    .table_write_id   (table_write_id),
    .table_write_map  (table_write_map),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_read       (table_read),
    .table_read_id    (table_read_id),
    .table_read_map   (table_read_map),
    .fifo_drop        (fifo_drop),
    .count_event      (count_event),
    .cfg_sel          (cfg_sel),
    .cfg_wr           (cfg_wr),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_ack          (cfg_ack),
    .cfg_irq          (cfg_irq)
  );

  // BANK PORTS AND MACROS
  // u_ramG_B holds bank B of group G. Bank 0 stores the even word of a row, bank 1 the odd word.
  logic [GROUPS-1:0]        buf_rd_en;
  logic [GROUPS-1:0][10:0]  buf_rd_row;
  logic [GROUPS-1:0][77:0]  buf_rd_data;
  logic [GROUPS-1:0]        buf_phase;
  logic [GROUPS-1:0]        odd_phase;
  logic [GROUPS-1:0][1:0]   ram_ce;
  logic [GROUPS-1:0][1:0]   ram_we;
  logic [GROUPS-1:0][1:0][10:0] ram_addr;
  logic [GROUPS-1:0][1:0][38:0] ram_wd;
  logic [GROUPS-1:0]        ports_clk;
  logic [GROUPS-1:0]        port_busy;

  // Each group's two ports and their macros share one gated branch, so that each macro stays on
  // the tree of its own port registers. The gate is open in every cycle with a write or a read
  // request of the group, and in the cycle after, which clears the macro enables and clocks the
  // access. A gate for each group keeps the enable path from the group's partition short.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      port_busy <= '0;
    end else begin
      port_busy <= buf_rd_en | wr_en;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_port_gate
    clk_gate u_gate_ports (
      .clk     (core_clk),
      .en      (~core_rst_sync_n | buf_rd_en[g] | wr_en[g] | port_busy[g]),
      .test_en (scan_en),
      .gclk    (ports_clk[g])
    );
  end

  fbuf_port u_port0_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[0]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[0]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[0]),
    .rd_row    (buf_rd_row[0]),
    .buf_phase (buf_phase[0]),
    .ram_ce    (ram_ce[0][0]),
    .ram_we    (ram_we[0][0]),
    .ram_addr  (ram_addr[0][0]),
    .ram_wd    (ram_wd[0][0])
  );

  sram_2048x39 u_ram0_0 (
    .clk     (ports_clk[0]),
    .ce_in   (ram_ce[0][0]),
    .we_in   (ram_we[0][0]),
    .addr_in (ram_addr[0][0]),
    .wd_in   (ram_wd[0][0]),
    .rd_out  (buf_rd_data[0][38:0])
  );

  fbuf_port u_port0_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[0]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[0]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[0]),
    .rd_row    (buf_rd_row[0]),
    .buf_phase (odd_phase[0]),
    .ram_ce    (ram_ce[0][1]),
    .ram_we    (ram_we[0][1]),
    .ram_addr  (ram_addr[0][1]),
    .ram_wd    (ram_wd[0][1])
  );

  sram_2048x39 u_ram0_1 (
    .clk     (ports_clk[0]),
    .ce_in   (ram_ce[0][1]),
    .we_in   (ram_we[0][1]),
    .addr_in (ram_addr[0][1]),
    .wd_in   (ram_wd[0][1]),
    .rd_out  (buf_rd_data[0][77:39])
  );

  fbuf_port u_port1_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[1]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[1]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[1]),
    .rd_row    (buf_rd_row[1]),
    .buf_phase (buf_phase[1]),
    .ram_ce    (ram_ce[1][0]),
    .ram_we    (ram_we[1][0]),
    .ram_addr  (ram_addr[1][0]),
    .ram_wd    (ram_wd[1][0])
  );

  sram_2048x39 u_ram1_0 (
    .clk     (ports_clk[1]),
    .ce_in   (ram_ce[1][0]),
    .we_in   (ram_we[1][0]),
    .addr_in (ram_addr[1][0]),
    .wd_in   (ram_wd[1][0]),
    .rd_out  (buf_rd_data[1][38:0])
  );

  fbuf_port u_port1_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[1]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[1]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[1]),
    .rd_row    (buf_rd_row[1]),
    .buf_phase (odd_phase[1]),
    .ram_ce    (ram_ce[1][1]),
    .ram_we    (ram_we[1][1]),
    .ram_addr  (ram_addr[1][1]),
    .ram_wd    (ram_wd[1][1])
  );

  sram_2048x39 u_ram1_1 (
    .clk     (ports_clk[1]),
    .ce_in   (ram_ce[1][1]),
    .we_in   (ram_we[1][1]),
    .addr_in (ram_addr[1][1]),
    .wd_in   (ram_wd[1][1]),
    .rd_out  (buf_rd_data[1][77:39])
  );

  fbuf_port u_port2_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[2]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[2]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[2]),
    .rd_row    (buf_rd_row[2]),
    .buf_phase (buf_phase[2]),
    .ram_ce    (ram_ce[2][0]),
    .ram_we    (ram_we[2][0]),
    .ram_addr  (ram_addr[2][0]),
    .ram_wd    (ram_wd[2][0])
  );

  sram_2048x39 u_ram2_0 (
    .clk     (ports_clk[2]),
    .ce_in   (ram_ce[2][0]),
    .we_in   (ram_we[2][0]),
    .addr_in (ram_addr[2][0]),
    .wd_in   (ram_wd[2][0]),
    .rd_out  (buf_rd_data[2][38:0])
  );

  fbuf_port u_port2_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[2]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[2]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[2]),
    .rd_row    (buf_rd_row[2]),
    .buf_phase (odd_phase[2]),
    .ram_ce    (ram_ce[2][1]),
    .ram_we    (ram_we[2][1]),
    .ram_addr  (ram_addr[2][1]),
    .ram_wd    (ram_wd[2][1])
  );

  sram_2048x39 u_ram2_1 (
    .clk     (ports_clk[2]),
    .ce_in   (ram_ce[2][1]),
    .we_in   (ram_we[2][1]),
    .addr_in (ram_addr[2][1]),
    .wd_in   (ram_wd[2][1]),
    .rd_out  (buf_rd_data[2][77:39])
  );

  fbuf_port u_port3_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[3]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[3]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[3]),
    .rd_row    (buf_rd_row[3]),
    .buf_phase (buf_phase[3]),
    .ram_ce    (ram_ce[3][0]),
    .ram_we    (ram_we[3][0]),
    .ram_addr  (ram_addr[3][0]),
    .ram_wd    (ram_wd[3][0])
  );

  sram_2048x39 u_ram3_0 (
    .clk     (ports_clk[3]),
    .ce_in   (ram_ce[3][0]),
    .we_in   (ram_we[3][0]),
    .addr_in (ram_addr[3][0]),
    .wd_in   (ram_wd[3][0]),
    .rd_out  (buf_rd_data[3][38:0])
  );

  fbuf_port u_port3_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[3]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[3]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[3]),
    .rd_row    (buf_rd_row[3]),
    .buf_phase (odd_phase[3]),
    .ram_ce    (ram_ce[3][1]),
    .ram_we    (ram_we[3][1]),
    .ram_addr  (ram_addr[3][1]),
    .ram_wd    (ram_wd[3][1])
  );

  sram_2048x39 u_ram3_1 (
    .clk     (ports_clk[3]),
    .ce_in   (ram_ce[3][1]),
    .we_in   (ram_we[3][1]),
    .addr_in (ram_addr[3][1]),
    .wd_in   (ram_wd[3][1]),
    .rd_out  (buf_rd_data[3][77:39])
  );

  fbuf_port u_port4_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[4]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[4]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[4]),
    .rd_row    (buf_rd_row[4]),
    .buf_phase (buf_phase[4]),
    .ram_ce    (ram_ce[4][0]),
    .ram_we    (ram_we[4][0]),
    .ram_addr  (ram_addr[4][0]),
    .ram_wd    (ram_wd[4][0])
  );

  sram_2048x39 u_ram4_0 (
    .clk     (ports_clk[4]),
    .ce_in   (ram_ce[4][0]),
    .we_in   (ram_we[4][0]),
    .addr_in (ram_addr[4][0]),
    .wd_in   (ram_wd[4][0]),
    .rd_out  (buf_rd_data[4][38:0])
  );

  fbuf_port u_port4_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[4]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[4]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[4]),
    .rd_row    (buf_rd_row[4]),
    .buf_phase (odd_phase[4]),
    .ram_ce    (ram_ce[4][1]),
    .ram_we    (ram_we[4][1]),
    .ram_addr  (ram_addr[4][1]),
    .ram_wd    (ram_wd[4][1])
  );

  sram_2048x39 u_ram4_1 (
    .clk     (ports_clk[4]),
    .ce_in   (ram_ce[4][1]),
    .we_in   (ram_we[4][1]),
    .addr_in (ram_addr[4][1]),
    .wd_in   (ram_wd[4][1]),
    .rd_out  (buf_rd_data[4][77:39])
  );

  fbuf_port u_port5_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[5]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[5]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[5]),
    .rd_row    (buf_rd_row[5]),
    .buf_phase (buf_phase[5]),
    .ram_ce    (ram_ce[5][0]),
    .ram_we    (ram_we[5][0]),
    .ram_addr  (ram_addr[5][0]),
    .ram_wd    (ram_wd[5][0])
  );

  sram_2048x39 u_ram5_0 (
    .clk     (ports_clk[5]),
    .ce_in   (ram_ce[5][0]),
    .we_in   (ram_we[5][0]),
    .addr_in (ram_addr[5][0]),
    .wd_in   (ram_wd[5][0]),
    .rd_out  (buf_rd_data[5][38:0])
  );

  fbuf_port u_port5_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[5]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[5]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[5]),
    .rd_row    (buf_rd_row[5]),
    .buf_phase (odd_phase[5]),
    .ram_ce    (ram_ce[5][1]),
    .ram_we    (ram_we[5][1]),
    .ram_addr  (ram_addr[5][1]),
    .ram_wd    (ram_wd[5][1])
  );

  sram_2048x39 u_ram5_1 (
    .clk     (ports_clk[5]),
    .ce_in   (ram_ce[5][1]),
    .we_in   (ram_we[5][1]),
    .addr_in (ram_addr[5][1]),
    .wd_in   (ram_wd[5][1]),
    .rd_out  (buf_rd_data[5][77:39])
  );

  fbuf_port u_port6_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[6]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[6]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[6]),
    .rd_row    (buf_rd_row[6]),
    .buf_phase (buf_phase[6]),
    .ram_ce    (ram_ce[6][0]),
    .ram_we    (ram_we[6][0]),
    .ram_addr  (ram_addr[6][0]),
    .ram_wd    (ram_wd[6][0])
  );

  sram_2048x39 u_ram6_0 (
    .clk     (ports_clk[6]),
    .ce_in   (ram_ce[6][0]),
    .we_in   (ram_we[6][0]),
    .addr_in (ram_addr[6][0]),
    .wd_in   (ram_wd[6][0]),
    .rd_out  (buf_rd_data[6][38:0])
  );

  fbuf_port u_port6_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[6]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[6]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[6]),
    .rd_row    (buf_rd_row[6]),
    .buf_phase (odd_phase[6]),
    .ram_ce    (ram_ce[6][1]),
    .ram_we    (ram_we[6][1]),
    .ram_addr  (ram_addr[6][1]),
    .ram_wd    (ram_wd[6][1])
  );

  sram_2048x39 u_ram6_1 (
    .clk     (ports_clk[6]),
    .ce_in   (ram_ce[6][1]),
    .we_in   (ram_we[6][1]),
    .addr_in (ram_addr[6][1]),
    .wd_in   (ram_wd[6][1]),
    .rd_out  (buf_rd_data[6][77:39])
  );

  fbuf_port u_port7_0 (
    .clk       (core_clk),
    .port_clk  (ports_clk[7]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[7]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[38:0]),
    .rd_en     (buf_rd_en[7]),
    .rd_row    (buf_rd_row[7]),
    .buf_phase (buf_phase[7]),
    .ram_ce    (ram_ce[7][0]),
    .ram_we    (ram_we[7][0]),
    .ram_addr  (ram_addr[7][0]),
    .ram_wd    (ram_wd[7][0])
  );

  sram_2048x39 u_ram7_0 (
    .clk     (ports_clk[7]),
    .ce_in   (ram_ce[7][0]),
    .we_in   (ram_we[7][0]),
    .addr_in (ram_addr[7][0]),
    .wd_in   (ram_wd[7][0]),
    .rd_out  (buf_rd_data[7][38:0])
  );

  fbuf_port u_port7_1 (
    .clk       (core_clk),
    .port_clk  (ports_clk[7]),
    .rst_n     (core_rst_sync_n),
    .wr_en     (wr_en[7]),
    .wr_row    (wr_row),
    .wr_data   (wr_data[77:39]),
    .rd_en     (buf_rd_en[7]),
    .rd_row    (buf_rd_row[7]),
    .buf_phase (odd_phase[7]),
    .ram_ce    (ram_ce[7][1]),
    .ram_we    (ram_we[7][1]),
    .ram_addr  (ram_addr[7][1]),
    .ram_wd    (ram_wd[7][1])
  );

  sram_2048x39 u_ram7_1 (
    .clk     (ports_clk[7]),
    .ce_in   (ram_ce[7][1]),
    .we_in   (ram_we[7][1]),
    .addr_in (ram_addr[7][1]),
    .wd_in   (ram_wd[7][1]),
    .rd_out  (buf_rd_data[7][77:39])
  );

  // CHANNEL-GROUP PARTITIONS

  dsync_cg u_cg0 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk0),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n0),
    .desc_valid     (desc_valid[0]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[3:0]),
    .desc_busy      (desc_busy[3:0]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[0]),
    .cred_flow      (cred_flow[0]),
    .buf_rd_en      (buf_rd_en[0]),
    .buf_rd_row     (buf_rd_row[0]),
    .buf_rd_data    (buf_rd_data[0]),
    .buf_phase      (buf_phase[0]),
    .cfg_sel        (cfg_sel[0]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_irq        (cfg_irq[0]),
    .m_tvalid       (mod0_tvalid),
    .m_tdata        (mod0_tdata),
    .m_tlast        (mod0_tlast),
    .m_tdest        (mod0_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:0]),
    .scan_out       (scan_out[8:0])
  );

  dsync_cg u_cg1 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk1),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n1),
    .desc_valid     (desc_valid[1]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[7:4]),
    .desc_busy      (desc_busy[7:4]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[1]),
    .cred_flow      (cred_flow[1]),
    .buf_rd_en      (buf_rd_en[1]),
    .buf_rd_row     (buf_rd_row[1]),
    .buf_rd_data    (buf_rd_data[1]),
    .buf_phase      (buf_phase[1]),
    .cfg_sel        (cfg_sel[1]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_irq        (cfg_irq[1]),
    .m_tvalid       (mod1_tvalid),
    .m_tdata        (mod1_tdata),
    .m_tlast        (mod1_tlast),
    .m_tdest        (mod1_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:9]),
    .scan_out       (scan_out[17:9])
  );

  dsync_cg u_cg2 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk2),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n2),
    .desc_valid     (desc_valid[2]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[11:8]),
    .desc_busy      (desc_busy[11:8]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[2]),
    .cred_flow      (cred_flow[2]),
    .buf_rd_en      (buf_rd_en[2]),
    .buf_rd_row     (buf_rd_row[2]),
    .buf_rd_data    (buf_rd_data[2]),
    .buf_phase      (buf_phase[2]),
    .cfg_sel        (cfg_sel[2]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_irq        (cfg_irq[2]),
    .m_tvalid       (mod2_tvalid),
    .m_tdata        (mod2_tdata),
    .m_tlast        (mod2_tlast),
    .m_tdest        (mod2_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[26:18]),
    .scan_out       (scan_out[26:18])
  );

  dsync_cg u_cg3 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk3),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n3),
    .desc_valid     (desc_valid[3]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[15:12]),
    .desc_busy      (desc_busy[15:12]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[3]),
    .cred_flow      (cred_flow[3]),
    .buf_rd_en      (buf_rd_en[3]),
    .buf_rd_row     (buf_rd_row[3]),
    .buf_rd_data    (buf_rd_data[3]),
    .buf_phase      (buf_phase[3]),
    .cfg_sel        (cfg_sel[3]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_irq        (cfg_irq[3]),
    .m_tvalid       (mod3_tvalid),
    .m_tdata        (mod3_tdata),
    .m_tlast        (mod3_tlast),
    .m_tdest        (mod3_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:27]),
    .scan_out       (scan_out[35:27])
  );

  dsync_cg u_cg4 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk4),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n4),
    .desc_valid     (desc_valid[4]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[19:16]),
    .desc_busy      (desc_busy[19:16]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[4]),
    .cred_flow      (cred_flow[4]),
    .buf_rd_en      (buf_rd_en[4]),
    .buf_rd_row     (buf_rd_row[4]),
    .buf_rd_data    (buf_rd_data[4]),
    .buf_phase      (buf_phase[4]),
    .cfg_sel        (cfg_sel[4]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[4]),
    .cfg_ack        (cfg_ack[4]),
    .cfg_irq        (cfg_irq[4]),
    .m_tvalid       (mod4_tvalid),
    .m_tdata        (mod4_tdata),
    .m_tlast        (mod4_tlast),
    .m_tdest        (mod4_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[44:36]),
    .scan_out       (scan_out[44:36])
  );

  dsync_cg u_cg5 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk5),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n5),
    .desc_valid     (desc_valid[5]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[23:20]),
    .desc_busy      (desc_busy[23:20]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[5]),
    .cred_flow      (cred_flow[5]),
    .buf_rd_en      (buf_rd_en[5]),
    .buf_rd_row     (buf_rd_row[5]),
    .buf_rd_data    (buf_rd_data[5]),
    .buf_phase      (buf_phase[5]),
    .cfg_sel        (cfg_sel[5]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[5]),
    .cfg_ack        (cfg_ack[5]),
    .cfg_irq        (cfg_irq[5]),
    .m_tvalid       (mod5_tvalid),
    .m_tdata        (mod5_tdata),
    .m_tlast        (mod5_tlast),
    .m_tdest        (mod5_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[53:45]),
    .scan_out       (scan_out[53:45])
  );

  dsync_cg u_cg6 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk6),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n6),
    .desc_valid     (desc_valid[6]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[27:24]),
    .desc_busy      (desc_busy[27:24]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[6]),
    .cred_flow      (cred_flow[6]),
    .buf_rd_en      (buf_rd_en[6]),
    .buf_rd_row     (buf_rd_row[6]),
    .buf_rd_data    (buf_rd_data[6]),
    .buf_phase      (buf_phase[6]),
    .cfg_sel        (cfg_sel[6]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[6]),
    .cfg_ack        (cfg_ack[6]),
    .cfg_irq        (cfg_irq[6]),
    .m_tvalid       (mod6_tvalid),
    .m_tdata        (mod6_tdata),
    .m_tlast        (mod6_tlast),
    .m_tdest        (mod6_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[62:54]),
    .scan_out       (scan_out[62:54])
  );

  dsync_cg u_cg7 (
    .core_clk       (core_clk),
    .mod_clk        (mod_clk7),
    .core_rst_n     (core_rst_n),
    .mod_rst_n      (mod_rst_n7),
    .desc_valid     (desc_valid[7]),
    .desc_flow      (desc_flow),
    .desc_slot      (desc_slot),
    .desc_arrival   (desc_arrival),
    .desc_after     (desc_after),
    .desc_pid       (desc_pid),
    .desc_pcr_valid (desc_pcr_valid),
    .desc_pcr       (desc_pcr),
    .desc_disc      (desc_disc),
    .desc_lost      (desc_lost),
    .desc_en        (desc_en[31:28]),
    .desc_busy      (desc_busy[31:28]),
    .ts_now         (ts_now),
    .cred_valid     (cred_valid[7]),
    .cred_flow      (cred_flow[7]),
    .buf_rd_en      (buf_rd_en[7]),
    .buf_rd_row     (buf_rd_row[7]),
    .buf_rd_data    (buf_rd_data[7]),
    .buf_phase      (buf_phase[7]),
    .cfg_sel        (cfg_sel[7]),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[7]),
    .cfg_ack        (cfg_ack[7]),
    .cfg_irq        (cfg_irq[7]),
    .m_tvalid       (mod7_tvalid),
    .m_tdata        (mod7_tdata),
    .m_tlast        (mod7_tlast),
    .m_tdest        (mod7_tdest),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:63]),
    .scan_out       (scan_out[71:63])
  );

  // TEST
  // The top's own chains are stitched after synthesis.
  assign scan_out[79:72] = 8'd0;

  // Inputs that the function does not read: node time above bit 31, the APB byte offset and
  // protection, the top's chain inputs, and the phase copy of each odd bank's port.
  logic unused;
  assign unused = ^{ts_count[63:32], apb_paddr[1:0], apb_pprot, scan_in[79:72], odd_phase};

endmodule
