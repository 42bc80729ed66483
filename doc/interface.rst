Ripollet-DSYNC interface
========================

This note gives what is seen at the ports and registers of the top (``dsync_top``) and of the
channel-group partition (``dsync_cg``). Everything a testbench needs to check the design from
outside is here or in the clock-recovery arithmetic of the specification (section Clock recovery).
Where two requests can meet on one address or resource, the outcome is stated.

Parameters
----------

============== ======= ======================================================
name           value   meaning
============== ======= ======================================================
FLOWS_PER_CG   4       flows per channel group (N)
NUM_CG         8       channel groups
FLOW_BITS      2       width of a flow number inside a group, clog2(N)
SLOTS          21      packet slots per flow, floor(2048 / N / 24)
SLOT_BITS      5       width of a slot number
CG_CHAINS      9       scan chains of one partition
TOP_CHAINS     80      scan chains at the top ports (72 partition chains, 8 own)
============== ======= ======================================================

A global flow number is ``group * N + flow``, so flows 0 to 3 are served by ``u_cg0``.

Units
-----

* Node time is ``ts_count``, one LSB per 204.8 MHz tick (4.8828125 ns).
* A PCR is carried as 42 bits, ``{base[32:0], ext[8:0]}`` with ext in 0 to 299. Its value in
  27 MHz ticks is ``base * 300 + ext``, modulo ``M = 300 * 2**33``.
* One node tick is 135/1024 of a 27 MHz tick.
* Byte order on every stream: the first byte of a beat is in bits 7:0.

Top ports
---------

========================== ===== ======= ========== =================================================
port                       dir   width   clock      function
========================== ===== ======= ========== =================================================
``eth_clk``                in    1                  ingress clock, 390.625 MHz
``eth_rst_n``              in    1                  ingress reset, active low
``eth_tvalid``             in    1       eth_clk    beat valid; no ready, one beat a cycle
``eth_tdata``              in    64      eth_clk    frame bytes
``eth_tkeep``              in    8       eth_clk    byte enables; all ones except on the last beat
``eth_tlast``              in    1       eth_clk    last beat of a frame
``eth_tuser``              in    1       eth_clk    bad frame, valid with ``eth_tlast``
``core_clk``               in    1                  core clock, 1.125 GHz
``core_rst_n``             in    1                  core reset, active low
``ts_count``               in    64      core_clk   node time
``apb_clk``                in    1                  register clock, 100 MHz
``apb_preset_n``           in    1                  register port reset, active low
``apb_psel`` ..            in            apb_clk    APB4 request: ``psel``, ``penable``, ``pwrite``,
                                                    ``paddr[15:0]``, ``pwdata[31:0]``, ``pstrb[3:0]``,
                                                    ``pprot[2:0]``
``apb_prdata``             out   32      apb_clk    read data
``apb_pready``             out   1       apb_clk    transfer complete
``apb_pslverr``            out   1       apb_clk    transfer error
``apb_irq``                out   1       apb_clk    interrupt, level, active high
``mod_clkK``               in    1                  modulator clock K, 204.8 MHz (K = 0 to 7)
``mod_rst_nK``             in    1                  modulator reset K, active low
``modK_tvalid``            out   1       mod_clkK   beat valid; no ready
``modK_tdata``             out   32      mod_clkK   TS packet bytes, 47 beats a packet
``modK_tlast``             out   1       mod_clkK   last beat of a packet
``modK_tdest``             out   2       mod_clkK   flow within the group
``test_mode``              in    1                  test mode: reset synchronizers bypassed
``scan_en``                in    1                  scan shift enable
``scan_in``                in    80      scan_clk   scan chain inputs
``scan_out``               out   80      scan_clk   scan chain outputs
========================== ===== ======= ========== =================================================

``ts_count`` must advance by 0 or 1 in each core_clk cycle. The top registers it and hands its
low 32 bits to every partition as ``ts_now``, two core_clk cycles later.

``test_mode`` and ``scan_en`` are 0 in functional operation. With ``scan_en`` at 1 every flip-flop
shifts, and the chains may cross clock domains, since the shift mode drives every clock port from
one 100 MHz clock.

Partition ports
---------------

Every output comes from a flip-flop and every input goes to one. All are on core_clk unless noted.

===================== ===== ============ ==========================================================
port                  dir   width        function
===================== ===== ============ ==========================================================
``core_clk``          in    1            core clock
``mod_clk``           in    1            modulator clock
``core_rst_n``        in    1            core reset, active low
``mod_rst_n``         in    1            modulator reset, active low
``desc_valid``        in    1            one packet descriptor
``desc_flow``         in    FLOW_BITS    flow within the group
``desc_slot``         in    SLOT_BITS    slot that holds the packet
``desc_arrival``      in    32           low 32 bits of the frame's arrival stamp
``desc_after``        in    3            packets that follow this one in its frame (0 to 6)
``desc_pid``          in    13           PID of the packet
``desc_pcr_valid``    in    1            the packet carries a PCR
``desc_pcr``          in    42           the PCR, ``{base, ext}``
``desc_disc``         in    1            ``discontinuity_indicator`` of the packet
``desc_lost``         in    8            packets of the flow known lost ahead of this one, saturating
``desc_en``           out   N            the flow takes new frames
``desc_busy``         in    N            the writer holds an open frame or undelivered descriptors
``ts_now``            in    32           node time, low bits
``cred_valid``        out   1            one slot freed
``cred_flow``         out   FLOW_BITS    flow of the freed slot
``buf_rd_en``         out   1            read request
``buf_rd_row``        out   11           row of the group's bank pair
``buf_rd_data``       in    78           ``{bank 1, bank 0}`` read data, straight from the macros
``buf_phase``         in    1            1 in the cycles whose read request the bank port takes
``cfg_sel``           in    1            register request, one cycle
``cfg_wr``            in    1            write
``cfg_addr``          in    10           word address
``cfg_wdata``         in    32           write data
``cfg_rdata``         out   32           read data, valid with ``cfg_ack``
``cfg_ack``           out   1            request done, one cycle
``cfg_irq``           out   1            the partition's interrupt, level
``m_tvalid``          out   1            (mod_clk) beat valid
``m_tdata``           out   32           (mod_clk) TS packet bytes
``m_tlast``           out   1            (mod_clk) last beat of a packet
``m_tdest``           out   FLOW_BITS    (mod_clk) flow
``test_mode``         in    1            reset synchronizers bypassed
``scan_en``           in    1            scan shift enable
``scan_in``           in    CG_CHAINS    scan chain inputs
``scan_out``          out   CG_CHAINS    scan chain outputs
===================== ===== ============ ==========================================================

Ingress frames
--------------

A frame is taken when all of the following hold, else it is dropped whole and counted under the
first reason that applies, in the order of the drop counters below.

1. Ethernet II, with at most one 802.1Q tag (TPID 0x8100), then EtherType 0x0800.
2. IPv4 with version 4, IHL of 5 or more (options are skipped), protocol 115, no fragmentation
   (MF clear and fragment offset 0). The header checksum is not checked.
3. An L2TPv3 session ID (32 bits, network order) that matches a valid session table entry. Session
   ID 0 never matches. There is no cookie.
4. A 4-byte MPT sub-layer header. Its last two bytes are the sequence number, in network order. The
   first two bytes are ignored.
5. The IPv4 total length leaves 188 to 1,316 payload bytes after the session ID and MPT header, a
   multiple of 188 (1 to 7 TS packets), and the frame holds at least that many bytes. Bytes after
   the IPv4 total length are ignored.
6. Every TS packet starts with 0x47.
7. The flow is enabled (its ``desc_en`` is 1 when the header is parsed) and has a free slot for
   each of its packets.
8. ``eth_tuser`` is 0 on the last beat.

A frame that ends before its MPT header is complete is counted by the first byte that it lacks:
one in the IPv4 options or the session ID under DROP_SESSION, any other under DROP_FORMAT.

Frames may follow each other with no idle cycle, but a frame of fewer than three beats must be
followed by at least one idle cycle, as Ethernet's minimum frame and inter-frame gap always give.

The payload always starts 2 bytes past a multiple of 4 from the frame's start. The first beat's
node time, as it leaves the ingress FIFO, is the frame's arrival stamp.

Sequence numbers are kept per flow. A frame whose sequence number is ``expected + g`` with
``0 < g < 32768`` reports ``g`` lost frames, counted as ``g`` times the packet count of the flow's
previous taken frame. A smaller or repeated number reports no loss, and the next expected number
is that number plus one. The first frame after a flow is enabled sets the expected number. Frames
of the flow that this side drops (reasons 6 to 8, and FIFO drops that can be told apart by flow)
add their packet counts too. The sum goes to the next descriptor of the flow as ``desc_lost``,
saturating at 255, and is then cleared.

Flow buffer
-----------

Each group's two macros form one memory of 2,048 rows of two 39-bit codewords. Flow ``f`` of the
group owns rows ``f * 512`` to ``f * 512 + 503``. Slot ``s`` of the flow is the 24 rows from
``f * 512 + s * 24``. Row ``r`` of a slot holds words ``2r`` (bank 0) and ``2r + 1`` (bank 1).
Words 0 to 46 are the TS packet (word ``w`` holds bytes ``4w`` to ``4w + 3``, byte ``4w`` in bits 7:0).
Word 47 holds the low 32 bits of the frame's arrival stamp.

Each word is stored as a (39,32) SEC-DED codeword. Bits 31:0 are the data. Data bit ``i`` has the
column ``h(i)``, the ``i``-th (from 0) of the 6-bit values with at least two bits set, in increasing
order (3, 5, 6, 7, 9, ...). Check bit ``32 + j`` is the XOR of the data bits whose column has bit
``j`` set. Bit 38 is the XOR of bits 37:0. On a read, the syndrome is the recomputed check bits XOR
the stored ones and ``p`` is the XOR of all 39 bits.

========================== ==================== ==============================================
syndrome                   p                    outcome
========================== ==================== ==============================================
0                          0                    no error
0                          1                    bit 38 wrong, data good, counted as corrected
one bit set                1                    a check bit wrong, data good, corrected
a data column ``h(i)``     1                    data bit ``i`` flipped back, corrected
any other value            1                    uncorrectable
non-zero                   0                    uncorrectable (double error)
========================== ==================== ==============================================

Bank port schedule
------------------

Each macro has a port register stage (``fbuf_port``) beside it that both sides share by a fixed
time division. ``buf_phase`` is 1 in every second core_clk cycle. The writer owns the cycles in
which ``buf_phase`` is 0 and the partition owns the others, so reads and writes never meet.

* The partition may assert ``buf_rd_en`` only in a cycle in which ``buf_phase`` is 1. Its request in
  cycle ``n`` is registered at the port at the end of cycle ``n``, the macros read at the end of
  ``n + 1``, and ``buf_rd_data`` is valid in cycle ``n + 2``, when the partition registers it.
* A request with ``buf_phase`` at 0 is ignored by the port. Outside read cycles ``buf_rd_data`` is
  unknown and is never used.
* A read and a write of the same row cannot happen in the same macro cycle. The writer never writes
  a slot whose descriptor it has sent and whose credit has not come back, so a read never sees a
  partly written slot.

Descriptors and credits
-----------------------

``desc_valid`` is high for one cycle per packet, at most once a cycle, with the other ``desc_``
inputs valid in that cycle. Descriptors of one flow come in slot order with no gap: each
names the slot after the one in the flow's previous descriptor, starting at slot 0 after a core
reset and wrapping after slot SLOTS - 1. The slots of a released frame are not skipped, since the
next frame of the flow reuses them. A flow that is disabled and enabled again goes on from where
its slot order stood. The descriptors of a frame are sent only after its last
beat was seen with ``eth_tuser`` at 0, and only when every word of its slots has been written.

The partition frees the slots of a flow in the order it got them, and signals each with a
one-cycle ``cred_valid``. Credits of different flows may interleave. The writer adds one free slot
for each credit and subtracts the packet count of a frame when it admits the frame. When both
happen in one cycle for the same flow, both take effect.

Flow enable and disable
-----------------------

``desc_en[f]`` is the partition's statement that flow ``f`` takes new frames. The writer looks at it
once, when it parses a frame's header. ``desc_busy[f]`` is 1 from that admission until the cycle
after the frame's last descriptor was sent, or until its slots were released.

When software clears the flow's enable bit, the partition clears ``desc_en[f]`` at once, waits
until ``desc_busy[f]`` has been 0 for 4 cycles in a row, lets the packet that is on its way to the
output finish, then drops every packet still queued for the flow, returning a credit for each, and
finally shows the flow idle (``FLOW_STATUS.active`` at 0). Descriptors that arrive in that time are
queued and then dropped the same way. Setting the enable bit again before the flow is idle has
effect only once it is idle. A frame of a flow that is admitted is either delivered whole or has
its slots released whole.

Register access inside the top
------------------------------

``cfg_sel`` is a one-cycle request carrying ``cfg_wr``, ``cfg_addr`` and ``cfg_wdata``. The
partition answers with a one-cycle ``cfg_ack`` 1 to 16 cycles later, with ``cfg_rdata`` for a read
(0 for a write). The top never issues a second request before the first is acknowledged.
An access to an address with no register reads 0 and ignores writes.

Output stream
-------------

Each packet leaves as 47 consecutive beats with ``m_tvalid`` at 1, ``m_tlast`` on the last, and
``m_tdest`` the flow within the group. Packets may follow each other with no idle beat. Every PCR
in the packet, on any PID and on any program's clock, is restamped as the specification's section
Clock recovery gives, unless the packet was read with an uncorrectable error. Such a packet leaves
with ``transport_error_indicator`` (bit 7 of byte 1) set and its bytes as read. The cases in which
a restamped PCR can miss its place are listed in the specification (section Clock recovery,
Limits of the restamp).

A restamped PCR reaches ``m_tdata`` a fixed number of mod_clk cycles after its restamp register,
at most four.

Resets
------

All resets assert asynchronously, are active low, and are synchronized in every domain that they
clear. The minimum length of each is 40 ns, four cycles of the slowest clock that it must reach
(apb_clk), which covers the synchronizer and its two retiming stages in every domain.

================= ========================================================================================
reset             effect alone
================= ========================================================================================
``eth_rst_n``     Clears the ingress FIFO on both sides and the parser's open frame. A frame that was being
                  written is dropped and its slots released. Frames that start while the reset or its
                  release is in progress are dropped whole and counted. The core side keeps running.
``core_rst_n``    Clears the whole core domain of the top and of every partition: session table,
                  counters, flow state, slot pointers and all enables. Both sides of every crossing
                  that touches the core domain are held in reset with it. An open output packet on
                  a ``modK_`` port is completed to 47 beats with zero bytes (see below). Frames that
                  meet the reset may or may not be counted in DROP_FIFO after it.
``apb_preset_n``  Clears the APB port and its crossing into the core domain. An access in progress ends;
                  core registers keep their values.
``mod_rst_nK``    Clears the output side of partition K and the core side of its output FIFO. Packets
                  that were in that FIFO are lost; the flows go on being paced, and their slots are
                  still credited as they are read.
================= ========================================================================================

No port takes a transfer while the logic behind it is in reset: ingress beats are dropped (and
counted as FIFO drops at the next frame start), APB accesses complete with PSLVERR, and outputs stay
idle. When a reset of one side of the output FIFO ends a packet early on the modulator side, the
modulator side completes the open packet to 47 beats, with zero bytes and ``m_tlast``, and then
drops words until the next first word.

APB map
-------

Accesses are 32 bits wide. A write with ``pstrb`` other than 0xF, and any access to an unmapped
address or while the core domain is in reset, completes with PSLVERR, reads 0 and changes nothing.
``pprot`` is ignored.
Words of 0x0000 to 0x0FFF that hold no register read 0 and ignore writes, without PSLVERR.

In the register tables below, bits outside the listed fields read 0 and ignore writes, except
LOOP_GAIN[31:27], which is stored. A register resets to 0 unless its reset value is listed, here or
for LOOP_GAIN and WINDOW in the specification's section Clock recovery. ID, STATUS and CG_STATUS
are excepted, since they show a constant or the state they name. RATE and ENVELOPE read 0 until the
flow's first restart.

================= ================================================================================
address           contents
================= ================================================================================
0x0000 - 0x0FFF   global registers
0x1000 - 0x8FFF   partition ``g`` at ``0x1000 * (g + 1)``; ``cfg_addr`` is ``paddr[11:2]``
0x9000 - 0xFFFF   unmapped
================= ================================================================================

Global registers

=========== ============= ======= ====================================================================
address     name          access  fields
=========== ============= ======= ====================================================================
0x000       ID            RO      0x44535943
0x004       STATUS        RO      [0] core domain out of reset, [1] ingress side out of reset
0x008       IRQ_STATUS    RO      [7:0] partition interrupts, [8] a frame was dropped (see 0x00C)
0x00C       IRQ_DROP      W1C     [0] sticky: a frame was dropped since last cleared
0x010       IRQ_ENABLE    RW      [8:0] enables for IRQ_STATUS bits
0x020       DROP_FIFO     RO      frames dropped by the ingress FIFO (full or in reset)
0x024       DROP_FORMAT   RO      reasons 1, 2 and 4 above
0x028       DROP_SESSION  RO      reason 3
0x02C       DROP_LENGTH   RO      reason 5
0x030       DROP_SYNC     RO      reason 6
0x034       DROP_FLOW     RO      reason 7, flow disabled
0x038       DROP_SLOTS    RO      reason 7, no free slots
0x03C       DROP_BAD      RO      reason 8
0x040       FRAMES        RO      frames taken
0x100+8i    SESS_ID(i)    RW      session ID of entry i (i = 0 to 31)
0x104+8i    SESS_MAP(i)   RW      [31] valid, [4:0] global flow number
=========== ============= ======= ====================================================================

``apb_irq`` is the OR of the enabled IRQ_STATUS bits. Counters are 32 bits and wrap. When two valid
session entries hold the same ID, the lower entry wins. A session table write takes effect from the
next frame header parsed after the write completes.

Partition registers (``cfg_addr``)

Flow ``f`` has 16 words at ``f * 16``:

====== ============== ======= ==========================================================================
offset name           access  fields
====== ============== ======= ==========================================================================
0      FLOW_CTRL      RW      [0] enable
1      FLOW_STATUS    RO      [0] active, [1] locked, [2] output running, [3] disabling
2      PCR_PID        RW      [12:0] PID whose PCRs drive the recovery loop
3      RATE_NOM       RW      recovered clock's initial rate (Clock recovery), reset 0x21C00000
4      PKT_STEP       RW      packets per recovered 27 MHz tick, Q0.32, reset 0x003EA2A1
5      TARGET_DELAY   RW      [23:0] target delay in 27 MHz ticks, reset 11000
6      START_FILL     RW      [4:0] packets queued before output starts, reset 10
7      LOOP_GAIN      RW      loop gains (Clock recovery)
8      WINDOW         RW      [23:0] outlier window in 27 MHz ticks (Clock recovery)
9      PKT_TICKS      RW      [19:0] node ticks per packet, reset 7936
10     RATE           RO      current rate word
11     ENVELOPE       RO      last envelope value, signed, saturated to 32 bits
12     CNT_UNDERFLOW  RO      carries that found the flow empty
13     CNT_REJECT     RO      PCRs rejected as outliers
14     CNT_RESTART    RO      filter restarts
15     CNT_SENT       RO      packets read and credited, including those lost in a modulator reset
====== ============== ======= ==========================================================================

A write of PCR_PID or TARGET_DELAY to a running flow takes effect at the filter's next event, and
the packets and their restamped PCRs follow it from the first anchor taken after it (section Clock
recovery, Limits of the restamp).

Partition-wide registers:

======= ============== ======= ===========================================================================
address name           access  fields
======= ============== ======= ===========================================================================
0x100   CG_STATUS      RO      [0] modulator side out of reset, [1] core gate open, [2] modulator gate open
0x101   ECC_CORR       RO      corrected words
0x102   ECC_DOUBLE     RO      uncorrectable words
0x104   IRQ_STATUS     W1C     [N-1:0] underflow of flow f, [8+f] restart of flow f, [16] uncorrectable
0x105   IRQ_ENABLE     RW      enables for IRQ_STATUS bits
======= ============== ======= ===========================================================================

A register write and a hardware update of the same register in one cycle: the hardware update of a
W1C bit wins (the bit stays set); a counter increments and is never written.
