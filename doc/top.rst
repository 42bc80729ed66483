Top level
---------

The top takes each frame from the Ethernet clock into the core domain, parses it, maps its session
to a flow, cuts its payload into buffer rows and writes them into the bank pair of the flow's
group. Descriptors follow once the frame is known to be good. The register port, the sixteen bank
ports and the eight partitions hang off the same core clock.

.. code-block:: text

   eth_cdc --> hdr_parse --> realign --> fbuf_wr --> fbuf_port x16 --> u_ramG_B
                  |    ts_stamp --^         ^  |
                  +--> sess_map ------------+  +--> desc_ (one bus, desc_valid per group)
   apb_regs <--> sess_map, counters, cfg_ (one bus, cfg_sel per group)

Each macro ``u_ramG_B`` is an instance of the SRAM wrapper, which holds the kit macro as
``u_macro``. The macro's flat name is therefore ``u_ramG_B/u_macro``, and the floorplan finds the
macros by their cell.

Ingress pipeline
~~~~~~~~~~~~~~~~

The core side reads the ingress FIFO only in cycles with phase 0 (the writer's cycles of the bank
schedule), so beats enter the pipeline at most every second cycle. Cycle P is the cycle of the read.

======= ====================================== ===================================================
cycle   stage                                  holds
======= ====================================== ===================================================
P       ``eth_cdc`` read                       read pointer, one-hot entry select
P+1     ``eth_cdc`` output register            beat with first, last, bad and abort flags
P+2     ``hdr_parse``                          beat copy, header fields, lookup request;
                                               ``ts_stamp`` holds the first beat's arrival stamp
P+3     ``realign`` stage A, ``sess_map`` 1    words, their place in the payload; 32 matches
P+4     ``realign`` stage B, ``sess_map`` 2    first row of the beat; header token at the writer
P+5     ``realign`` second slot                second row of the beat, or the frame's end
======= ====================================== ===================================================

``hdr_parse`` counts 32-bit words from byte 2 of the frame. Every field after the EtherType, and
the payload, then falls on a word boundary, so each check compares a word index with a position
that is known a beat ahead (IPv4 at word 3, or 4 behind a VLAN tag, the session ID at
``ip + IHL``, the MPT header one word later). The lookup request, with the sequence number and the
packet count, leaves when the MPT word passes. A frame that ends before its MPT word carries a cut
flag on its last beat instead, and is counted by the first byte that it lacks, as the interface
specification gives it in section Ingress frames.

``realign`` repeats the 16-bit carry and places each word in its packet (word 0 to 46, packet 0
to 6). Rows pair words 2r and 2r+1, and word 46 pairs with the frame's arrival stamp. A packet that
starts on the second word of a beat therefore leaves one extra row at its end, which goes out in
the cycle after the beat's first row. The PID, the PCR flag and PCR, and ``discontinuity_indicator``
are taken from words 0 to 2, and a packet whose first byte is not 0x47 marks the frame. The frame's
end always takes the second slot of its last beat.

``sess_map`` compares all 32 entries in its first stage and picks the lowest match in its second.

Writer schedule
~~~~~~~~~~~~~~~

``fbuf_wr`` takes entries from ``realign`` only in phase-0 cycles. A second row or a frame end,
which arrive in phase-1 cycles, waits in a two-entry queue. While the queue holds anything the
FIFO is not read, so that a gap reaches the queue four cycles later. One packet in two leaves an
extra row and every frame leaves an end entry, so the queue never holds more than two; an assertion
checks it. The FIFO read still runs at up to 562.5 M beats/s against 390.6 M beats/s from the line.

====== ========================== =====================================================
cycle  stage                      action
====== ========================== =====================================================
T      take (phase 0)             row address from ``next_row``, which counts through the
                                  flow's 504 rows and wraps
T+1    take register              row, address, group
T+2    SEC-DED encode (phase 0)   ``wr_en[g]``, ``wr_row``, ``wr_data``
T+3    bank port                  macro inputs registered; the macro writes at the end
====== ========================== =====================================================

Bit 38 of each codeword is taken straight from the data bits whose column has even weight, which
is the same XOR as over bits 37:0 but does not sit behind the check bits.

Admission and commit
~~~~~~~~~~~~~~~~~~~~

A frame is admitted when its header token reaches the writer (cycle P+4 of the MPT word's beat).
The decision uses ``desc_en`` as the partition drives it in that cycle and the flow's free-slot
count, and it is registered at the end of that cycle. The first row of the payload comes from the
next beat, so it reaches the take stage two cycles after the decision at the earliest.

===================== ==================================================================
event                 effect on the flow's state
===================== ==================================================================
admission             free count minus the packets, two cycles later
credit                free count plus one, one cycle after ``cred_valid``
release               free count plus the packets
commit                next slot moves on by the packets, modulo 21
frame verdict         sequence state: expected number, last taken packet count, lost
``desc_en`` low       sequence state cleared, so the next frame sets the expected number
===================== ==================================================================

Only one frame is open at a time. Its end entry starts a four-stage verdict pipeline, which can
take a new frame every second cycle, because short frames that fail early may end that often.

========= ==================================================================================
stage     action
========= ==================================================================================
verdict   reason in counter order: FIFO (abort), FORMAT, SESSION, LENGTH, SYNC, FLOW, SLOTS,
          BAD, else taken
1         counter event; release or commit; read of the flow's sequence state
2         sequence gap, ``g`` times the last taken packet count, saturated at 255
3         losses summed and saturated: earlier losses, the gap, and the frame's own packets
          when it was dropped for reasons 6 to 8 or cut by an ingress reset
4         sequence state written; descriptors start one a cycle, the first with the losses
========= ==================================================================================

The sequence rule applies only to frames whose flow was enabled at the header and that passed
reasons 1 to 5. Frames of one flow that get that far are at least 29 beats apart, so stage 1 never
reads state that stage 4 has still to write.

The first descriptor is valid six cycles after the take of the end entry, and the macro writes
the last row at the end of the third cycle after its take, so a descriptor never points at a row
still to be written. ``desc_busy[f]`` rises in the second cycle after the header token and falls
in the cycle after the last descriptor, or after stage 1 for a released frame. A partition that
clears ``desc_en`` in cycle x therefore sees ``desc_busy`` from x+1 for a frame admitted in x-1.

The packet fields of the open frame sit in a seven-entry array. A packet of the next frame can only
overwrite an entry that has been sent, which an assertion checks.

Bank ports
~~~~~~~~~~

Each ``fbuf_port`` has its own phase flip-flop. All sixteen and the writer's leave reset at 0 in
the same cycle, so they stay in step without a wire between them. ``buf_phase`` of a group comes from
its bank 0 port.

======= ================== =============================================================
cycle   ``buf_phase``      port
======= ================== =============================================================
n       1                  takes the partition's request (``buf_rd_en``, ``buf_rd_row``)
n+1     0                  macro inputs hold the read; the macro reads at the end
n+2     1                  ``buf_rd_data`` valid, straight from the macros
n+2     1                  macro inputs hold the writer's row taken in n+1
======= ================== =============================================================

Address and write data hold between accesses, to keep the macro inputs quiet.

Ingress FIFO
~~~~~~~~~~~~

``eth_cdc`` decides once per frame, at its first beat: the frame is written whole if the core side
is out of reset (its reset level synchronized into eth_clk) and the FIFO is not full, else it is
dropped whole. Each drop toggles a request to the core side once the previous one has been
acknowledged, with up to three drops pending, and the core side turns each toggle into one count
of DROP_FIFO. The writer spends one phase-0 slot (1.78 ns) on each beat, each extra row and each
frame's end, against one eth cycle (2.56 ns) for each beat or idle cycle on the line. A frame of
three beats or more therefore drains faster than it arrives, and so does a shorter one that is
followed by an idle cycle. Within the interface's limit on short frames (section Ingress frames)
an accepted frame never meets a full FIFO; an assertion checks this.

The input data flip-flops and the 16 x 75 storage run on a gated branch of eth_clk whose enable is
``eth_tvalid`` or the registered valid. Both come from the port or the ungated branch. Each entry
holds 64 data bits, 8 keep bits, the last and bad flags and a first flag.

The core side builds a one-hot select from the read pointer, so the head entry is an AND-OR of the
sixteen entries.

Resets at the top
~~~~~~~~~~~~~~~~~

=================== ============ ==================================== ====================================
synchronizer        clock        raw input                            clears
=================== ============ ==================================== ====================================
``u_rst_core``      core_clk     ``core_rst_n``                       parser, session table, writer,
                                                                      bank ports, registers, counters
``u_rst_ingress``   core_clk     ``core_rst_n`` and ``eth_rst_n``     FIFO read side, its synchronizers
``u_rst_eth``       eth_clk      ``eth_rst_n`` and ``core_rst_n``     whole eth side of the FIFO
``u_rst_apb``       apb_clk      ``apb_preset_n``                     APB slave state and read data
``u_rst_apb_xing``  apb_clk      ``apb_preset_n`` and ``core_rst_n``  APB side of the crossing
``u_rst_core_xing`` core_clk     ``core_rst_n`` and ``apb_preset_n``  core side of the crossing
=================== ============ ==================================== ====================================

The partitions take the raw ``core_rst_n`` and ``mod_rst_nK`` and synchronize them themselves.
An assertion of ``eth_rst_n`` reaches the core side within two core cycles (1.8 ns) and the eth
side no sooner than one full eth cycle later (2.56 ns), so the read side is always cleared before
the write pointer jumps to 0.

* ``eth_rst_n`` alone. Both sides of the FIFO are cleared. If a frame was open at the read side,
  ``eth_cdc`` sends an abort beat down the pipeline, and the writer counts the frame in
  DROP_FIFO, releases its slots and, when the frame had passed its header checks on an enabled
  flow, adds its packets to the flow's losses. Its sequence number then counts as seen, so the
  next frame of the flow reports no gap for it. After the reset the eth side takes the next beat
  as the start of a frame. Until the core side is seen out of reset such frames are dropped and
  counted, so the rest of a frame cut by the reset is normally counted in DROP_FIFO. If the source
  pauses past that point, the rest is parsed as a frame and fails the header checks.
* ``core_rst_n`` alone. Everything in the core domain and both sides of both crossings are
  cleared, counters included. The eth side drops frames until the core side is out of reset.
* ``apb_preset_n`` alone. The slave ends any access, both sides of the crossing return to idle,
  and the core registers keep their values. A partition request that is under way still completes,
  and the core side starts no other partition request until its ``cfg_ack``.

Register port
~~~~~~~~~~~~~

An access crosses by a four-phase handshake: ``req`` rises with address, write flag and data held
stable, the core side performs the access and raises ``ack`` with the read data held stable, then
both return to 0. PREADY stays low until the response. A global access takes about two apb_clk
cycles for the synchronizers plus four core cycles; a partition access adds the partition's 1 to 16
cycles and one for the registered ``cfg_ack``.

================================================ =======================================
case                                             response
================================================ =======================================
write with ``pstrb`` other than 0xF              PSLVERR, no change
address 0x9000 or above, read or write           PSLVERR, no change
core side not out of reset when the access comes PSLVERR
core domain goes into reset during the access    PSLVERR as soon as the APB side sees it
================================================ =======================================

In the first three cases PREADY comes with PSLVERR after one wait state. A write with a bad
``pstrb`` or an access at 0x9000 or above that follows an accepted access with no idle cycle
between them gets it after two, because the port first waits for the ``ack`` of the accepted
access to fall.

The drop counters add into a 16-bit low half and carry into the high half one cycle later. A read
of the global registers waits while a carry is pending and in any cycle with a count event, since
that event can wrap a low half whose carry would come only after the read. It never sees a
half-updated value. Events come at most every second cycle, so the wait is one or two cycles.
IRQ_DROP is set by any drop count, and a set wins over a write of 1 in the same cycle.
``apb_irq`` is registered in the core domain and synchronized into apb_clk. STATUS bit 0 reads 1
whenever a read can complete, since the core domain answers it.

Clock gating
~~~~~~~~~~~~

Most core_clk registers of the top hold still whenever no frame is in flight and no register
access is under way, so they are split into groups, each behind a ``clk_gate`` of its own with its
test enable on ``scan_en``. A gate's enable is the OR of every condition under which a register
behind it can change, so each register takes the same values as on an ungated clock. Every gate is
open while the reset that clears its registers is asserted, so the synchronous resets act. The
enables are made only from ports, from registers of the ungated branch and from registers behind
other gates, never from a register behind the same gate.

============================== ========== ============================== ====================================
gate                           flip-flops registers                      open in a cycle with
============================== ========== ============================== ====================================
``u_gate_ingress``             812        beat output of ``eth_cdc``,    core or ingress reset asserted, a
                                          ``hdr_parse``, ``realign``,    beat waiting in the FIFO,
                                          lookup stages of ``sess_map``  ``beat_valid`` now or in one of the
                                                                         four cycles before
``u_gate_table``               1,280      session table and its read     core reset, a table write, the
                                          registers                      register port's table state
``g_port_gate[g]``             8 x 104    both ``fbuf_port`` register    core reset, ``wr_en[g]`` or
                                          sets of group g, and the clock ``buf_rd_en[g]`` now or in the cycle
                                          pins of its two macros         before
``u_fbuf_wr.u_gate_frame``     1,296      writer queue entries, open     core reset, ``ent_valid``,
                                          frame, take stage, verdict     ``hdr_valid``, ``info_valid``, a
                                          stages, packet fields,         queued entry, the take stage, a
                                          descriptor fields              valid verdict stage, a descriptor
                                                                         being sent
``u_fbuf_wr.g_flow_gate[g]``   8 x 152    free counts, next slots and    core reset, a credit of group g, an
                                          sequence state of the flows of admission or release of one of its
                                          group g                        flows, verdict stage 1, stage 4 or
                                                                         the cycle after it, a flow of the
                                                                         group enabled in the cycle before
``u_apb_regs.u_gate_access``   116        read data, partition request   core or crossing reset, the
                                          fields, partition read data,   synchronized request, the core side
                                          IRQ_ENABLE                     out of idle, a ``cfg_ack`` now or in
                                                                         the cycle before
``u_apb_regs.u_gate_counters`` 297        drop and frame counters with   core reset, a count event now or in
                                          their carries                  the cycle before
============================== ========== ============================== ====================================

The conditions follow from the loads of each group:

* The FIFO pops a beat only while it holds one, and sends an abort beat only while the ingress
  reset is asserted. ``realign`` loads its last register, the second entry of a beat, four cycles
  after ``beat_valid``, and the other stages of the pipeline load earlier.
* The table is written only in the global state of a register write. Its read registers load only
  in the table state, which always comes just before the global state that reads them, so a read
  returns the entry as before.
* A bank port loads only on a request of its group, and its macro enables fall in the cycle after.
  The macro acts in that cycle, which the gate passes, and sees no clock edge while its enable is
  low.
* Each data register of the writer loads only under one of the valid flags of ``u_gate_frame``.
* A free count changes on a credit or an adjustment, a next slot on a commit in verdict stage 1,
  and the sequence state in stage 4. The sequence state is also cleared in the first cycle with the
  flow's ``desc_en`` low, and in the cycle after a stage 4 update of a flow that is already
  disabled.
* The access registers load only between the synchronized request and the return to idle, and the
  partition read data only while a ``cfg_ack`` is high or has just fallen.
* A counter adds only on an event, and its high half only on the carry in the cycle after.

What the partitions, the bank ports and the register port read either stays on the ungated branch
(``desc_valid``, ``desc_busy``, ``wr_en``, ``cfg_sel``, ``buf_phase``, the counter events and the
crossing handshake) or loads only when it would on an ungated clock and holds in between
(descriptor fields, ``cfg_addr``, ``cfg_wdata``, the macro inputs), so none of them can stop at a
stale value.

Each group's port gate stands beside its bank pair, near the partition that drives
``buf_rd_en[g]``, so that the enable path stays short although the gate's clock pin lies early in
the tree. The layout hangs each macro's clock pin two buffers above the leaf of its port registers,
which lies on the tree below the group's gate (section Clock trees of the physical plan).

The flip-flop counts of the gates above are those of the synthesized top of run ``outline_top``.
350 of the top's 7,503 flip-flops stay on the ungated core_clk (run ``top_clock_gating``, the
same in run ``outline_top``):

========== ================================================================================
flip-flops registers
========== ================================================================================
96         node-time registers of ``ts_stamp``
139        writer phase, valid flags, credit inputs, adjustments, ``wr_en``,
           ``desc_valid``, ``desc_busy``, counter events and the flags of its gates
41         FIFO read pointer and one-hot select, synchronizers of the write pointer and of
           the drop requests, drop acknowledge, ``beat_valid``
34         register port handshake, partition request flags, ``cfg_ack`` and interrupt
           inputs, drop flag, interrupt, event flag
16         phase flip-flops of the sixteen bank ports
12         reset synchronizers
12         ``beat_trail`` and ``port_busy``
========== ================================================================================

The own idle power check (``make check-idle-power``) runs the testbenches' idle and workload
tests on the final netlists, with the partition's netlist in every instance at the top, and
reads the activity onto the extracted layouts at the typical corner (run ``trunk_flat``):

========================== ========== ========== ========
standard cells             idle       workload   ratio
========================== ========== ========== ========
one partition, alone       0.421 mW   7.880 mW   5.3%
top with its partitions    5.340 mW   73.200 mW  7.3%
========================== ========== ========== ========

The check gives totals only, so the top's own share of the idle power is not split out. Before
the bank gates and the top's clock gates the whole top stood at 39.0% (run record Clock gating of
the top's core_clk registers).

Unread inputs
~~~~~~~~~~~~~

``ts_count[63:32]``, ``apb_pprot``, ``apb_paddr[1:0]`` and ``scan_in[79:72]`` reach no logic in the
RTL. The top's own chains use ``scan_in[79:72]`` once scan is inserted. Of ``eth_tkeep`` only bits
1 and 5 are read: the keep bits are contiguous from bit 0, so these two tell whether each 32-bit
word of a last beat is whole, and synthesis removes the other six. The sign-off configuration
lists all of these but ``scan_in`` as unread inputs.

Size and timing after synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the top with the partitions as black boxes gives 28,478 cells with 7,503 flip-flops
(sign-off figure synth_cells of run ``outline_top_signoff``), against the plan's 17,000 and within
the specification's limit of 34,000. Most
registers hold state that the interface asks for. Counted from the RTL, in round figures:

================================== ==========
block                              registers
================================== ==========
FIFO storage and input stage       1,300
session table and lookup           1,350
per-flow slot and sequence state   1,250
bank ports (16 x 53)               850
writer pipeline, fields, queue     1,000
parser, realign and stamp          650
counters and register port         500
================================== ==========

The first syntheses of the top's RTL, which were not kept as runs, missed core_clk on their layout
estimate by 13 to 35 ps across small changes of the RTL, within the 3% by which layout departs
from the estimate. The latest paths were the counter halves, the per-flow state updates and the
session compare, each within a few gates of the limit. These figures rest on typical-only SRAM
views and on no layout, so they are estimates. The top's whole sign-off run on its final layout
met setup by +12.7 ps in its worst mode (run ``trunk_top_signoff``).
