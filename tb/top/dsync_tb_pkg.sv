package dsync_tb_pkg;

  localparam int FLOWS = 32;
  localparam int GROUPS = 8;
  localparam int FLOWS_PER_CG = 4;
  localparam int SLOTS = 21;
  localparam int TS_BYTES = 188;
  localparam int TS_WORDS = 47;
  localparam int SESSIONS = 32;

  // GLOBAL REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_DROP = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_SESS_BASE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4453_5943;

  // PARTITION REGISTERS (word offsets)
  localparam int FLOW_CTRL = 0;
  localparam int FLOW_STATUS = 1;
  localparam int PCR_PID = 2;
  localparam int RATE_NOM = 3;
  localparam int PKT_STEP = 4;
  localparam int TARGET_DELAY = 5;
  localparam int START_FILL = 6;
  localparam int LOOP_GAIN = 7;
  localparam int WINDOW = 8;
  localparam int PKT_TICKS = 9;
  localparam int RATE = 10;
  localparam int ENVELOPE = 11;
  localparam int CNT_UNDERFLOW = 12;
  localparam int CNT_REJECT = 13;
  localparam int CNT_RESTART = 14;
  localparam int CNT_SENT = 15;
  localparam int CG_STATUS = 'h100;
  localparam int ECC_CORR = 'h101;
  localparam int ECC_DOUBLE = 'h102;
  localparam int CG_IRQ_STATUS = 'h104;
  localparam int CG_IRQ_ENABLE = 'h105;

  // Outcome of a frame: the counter that counts it. OUT_NONE is a frame that no counter
  // sees, which only a reset of the core domain allows.
  typedef enum int {
    OUT_FIFO = 0,
    OUT_FORMAT = 1,
    OUT_SESSION = 2,
    OUT_LENGTH = 3,
    OUT_SYNC = 4,
    OUT_FLOW = 5,
    OUT_SLOTS = 6,
    OUT_BAD = 7,
    OUT_TAKEN = 8,
    OUT_NONE = 9
  } outcome_e;
  localparam int OUTCOMES = 10;
  localparam int COUNTERS = 9;

  localparam string OUTCOME_NAME [OUTCOMES] = '{
    "DROP_FIFO", "DROP_FORMAT", "DROP_SESSION", "DROP_LENGTH", "DROP_SYNC",
    "DROP_FLOW", "DROP_SLOTS", "DROP_BAD", "FRAMES", "none"};

  function automatic logic [15:0] counter_addr(int counter);
    return (counter == OUT_TAKEN) ? 16'h0040 : 16'(16'h0020 + 4 * counter);
  endfunction

  function automatic logic [15:0] sess_id_addr(int entry);
    return 16'(REG_SESS_BASE + 8 * entry);
  endfunction

  function automatic logic [15:0] sess_map_addr(int entry);
    return 16'(REG_SESS_BASE + 8 * entry + 4);
  endfunction

  function automatic logic [15:0] flow_addr(int flow, int offset);
    return 16'(32'h1000 * (flow / FLOWS_PER_CG + 1) + 4 * ((flow % FLOWS_PER_CG) * 16 + offset));
  endfunction

  function automatic logic [15:0] group_addr(int group, int word);
    return 16'(32'h1000 * (group + 1) + 4 * word);
  endfunction

  // PCR arithmetic, modulo 300 * 2**33
  localparam longint PCR_MODULUS = 64'd300 * (64'd1 << 33);

  function automatic longint pcr_ticks(logic [41:0] pcr);
    return longint'(pcr[41:9]) * 300 + longint'(pcr[8:0]);
  endfunction

  function automatic logic [41:0] pcr_field(longint ticks);
    longint t;
    t = ticks % PCR_MODULUS;
    if (t < 0) t += PCR_MODULUS;
    return {33'(t / 300), 9'(t % 300)};
  endfunction

  // TS PACKET
  class ts_packet;
    byte unsigned data [TS_BYTES];
    int flow;
    int frame;
    int id;
    bit optional;        // its frame may be refused, whole
    bit droppable;       // may be flushed on its own
    realtime emitted;    // when the source sent it, in runs that send in real time
    bit unplaced;        // its PCR may take any count that its stretch allows

    function bit has_pcr();
      return data[3][5] && data[4] != 0 && data[5][4];
    endfunction

    function logic [41:0] pcr();
      return {data[6], data[7], data[8], data[9], data[10][7], data[10][0], data[11]};
    endfunction

    function int pid();
      return {data[1][4:0], data[2]};
    endfunction

    function bit discontinuity();
      return has_pcr() && data[5][7];
    endfunction

    function logic [31:0] word(int w);
      return {data[4 * w + 3], data[4 * w + 2], data[4 * w + 1], data[4 * w]};
    endfunction

    // Byte b is not compared at the output: PCR bytes are restamped, and the
    // transport_error_indicator is checked on its own.
    function bit masked(int b);
      if (b == 1) return 1;
      if (has_pcr() && b >= 6 && b <= 11) return 1;
      return 0;
    endfunction
  endclass

  // Fields of one TS packet before it is laid out.
  typedef struct {
    int unsigned pid;
    int unsigned cc;
    bit          pusi;
    int          afc;          // adaptation_field_control, 1 to 3
    int          af_length;    // -1 picks the smallest that holds the flags and the PCR
    bit          pcr_valid;
    logic [41:0] pcr;
    bit          disc;
    bit          bad_sync;
  } ts_fields_t;

  function automatic ts_fields_t plain_fields(int unsigned pid, int unsigned cc);
    ts_fields_t t;
    t.pid = pid;
    t.cc = cc;
    t.pusi = 0;
    t.afc = 1;
    t.af_length = -1;
    t.pcr_valid = 0;
    t.pcr = '0;
    t.disc = 0;
    t.bad_sync = 0;
    return t;
  endfunction

  function automatic ts_packet make_packet(ts_fields_t t, int id, int flow);
    ts_packet p = new();
    int pos;
    int length;
    int unsigned seed;
    p.id = id;
    p.flow = flow;
    p.frame = -1;
    p.optional = 0;
    p.droppable = 0;
    p.emitted = 0;
    p.unplaced = 0;

    p.data[0] = t.bad_sync ? 8'h46 : 8'h47;
    p.data[1] = {1'b0, t.pusi, 1'b0, t.pid[12:8]};
    p.data[2] = t.pid[7:0];
    p.data[3] = {2'b00, 2'(t.afc), 4'(t.cc)};
    pos = 4;

    // ADAPTATION FIELD
    if (t.afc >= 2) begin
      length = t.af_length;
      if (t.afc == 2) length = 183;
      else if (length < 0) length = t.pcr_valid ? 7 : 1;
      p.data[4] = 8'(length);
      pos = 5;
      if (length > 0) begin
        p.data[5] = {t.disc, 2'b00, t.pcr_valid, 4'b0000};
        pos = 6;
        if (t.pcr_valid) begin
          p.data[6] = t.pcr[41:34];
          p.data[7] = t.pcr[33:26];
          p.data[8] = t.pcr[25:18];
          p.data[9] = t.pcr[17:10];
          p.data[10] = {t.pcr[9], 6'b111111, t.pcr[8]};
          p.data[11] = t.pcr[7:0];
          pos = 12;
        end
        while (pos < 5 + length) begin
          p.data[pos] = 8'hFF;
          pos++;
        end
      end
    end

    // PAYLOAD
    seed = 32'(id) * 32'h9E37_79B1 + 32'h1234_5678;
    while (pos < TS_BYTES - 4) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      p.data[pos] = seed[31:24];
      pos++;
    end
    p.data[184] = 8'(id >> 24);
    p.data[185] = 8'(id >> 16);
    p.data[186] = 8'(id >> 8);
    p.data[187] = 8'(id);
    return p;
  endfunction

  // FRAME
  class frame_desc;
    int          id;
    int          flow;               // target flow as the bench maps it, -1 for none
    bit [47:0]   dst_mac = 48'h02_00_5E_10_00_01;
    bit [47:0]   src_mac = 48'h02_00_00_00_00_10;
    bit          vlan;
    bit [15:0]   vlan_tci = 16'h0064;
    bit          second_tag;
    bit [15:0]   ethertype = 16'h0800;
    int          ip_version = 4;
    int          ihl = 5;
    bit          more_fragments;
    int          fragment_offset;
    bit [7:0]    protocol = 8'd115;
    int          length_adjust;      // added to the IPv4 total length
    int          extra_payload;      // payload bytes after the TS packets, inside the total length
    bit [31:0]   session;
    bit [15:0]   mpt_flags = 16'h0000;
    bit [15:0]   seq_number;
    ts_packet    packets [$];
    int          trailing;           // bytes after the IPv4 total length
    int          truncate = -1;      // bytes of the frame that are sent, -1 for all
    bit          tuser;              // set on the last beat
    bit          tuser_early;        // set on the first beat only, which must be ignored

    // Outcomes that the scoreboard allows, one bit per outcome_e.
    bit [OUTCOMES-1:0] allowed;
    realtime     sent_at;
    int          burst;              // line-rate burst that the frame belongs to, 0 for none
    int          beats;

    function int header_bytes();
      return 14 + (vlan ? 4 : 0) + (second_tag ? 4 : 0) + 4 * ihl + 8;
    endfunction

    function int total_length();
      return 4 * ihl + 8 + TS_BYTES * packets.size() + extra_payload + length_adjust;
    endfunction

    function void put16(ref byte unsigned b [$], input bit [15:0] v);
      b.push_back(v[15:8]);
      b.push_back(v[7:0]);
    endfunction

    function void put32(ref byte unsigned b [$], input bit [31:0] v);
      put16(b, v[31:16]);
      put16(b, v[15:0]);
    endfunction

    function void build(ref byte unsigned b [$]);
      bit [15:0] flags_offset;
      int checksum;
      int ip_start;
      b.delete();

      // ETHERNET II
      for (int i = 5; i >= 0; i--) b.push_back(dst_mac[8 * i +: 8]);
      for (int i = 5; i >= 0; i--) b.push_back(src_mac[8 * i +: 8]);
      if (vlan) begin
        put16(b, 16'h8100);
        put16(b, vlan_tci);
      end
      if (second_tag) begin
        put16(b, 16'h8100);
        put16(b, 16'h00C8);
      end
      put16(b, ethertype);

      // IPV4
      ip_start = b.size();
      b.push_back({4'(ip_version), 4'(ihl)});
      b.push_back(8'h00);
      put16(b, 16'(total_length()));
      put16(b, 16'(id));
      flags_offset = {1'b0, 1'b0, more_fragments, 13'(fragment_offset)};
      if (!more_fragments && fragment_offset == 0) flags_offset[14] = 1'b1;
      put16(b, flags_offset);
      b.push_back(8'd64);
      b.push_back(protocol);
      put16(b, 16'h0000);
      put32(b, 32'h0A00_0001);
      put32(b, 32'h0A00_0102);
      for (int i = 5; i < ihl; i++) put32(b, 32'h0101_0100 | 32'(i));
      checksum = 0;
      for (int i = ip_start; i < ip_start + 4 * ihl && i + 1 < b.size(); i += 2) begin
        checksum += {b[i], b[i + 1]};
      end
      while (checksum > 16'hFFFF) checksum = (checksum & 16'hFFFF) + (checksum >> 16);
      b[ip_start + 10] = 8'(~checksum >> 8);
      b[ip_start + 11] = 8'(~checksum);

      // L2TPV3 SESSION AND MPT HEADER
      put32(b, session);
      put16(b, mpt_flags);
      put16(b, seq_number);

      // PAYLOAD
      foreach (packets[i]) begin
        for (int j = 0; j < TS_BYTES; j++) b.push_back(packets[i].data[j]);
      end
      for (int i = 0; i < extra_payload + trailing; i++) b.push_back(8'(8'hA5 + i));
      if (truncate >= 0) begin
        while (b.size() > truncate) void'(b.pop_back());
      end
    endfunction
  endclass

endpackage
