Channel-group partition
-----------------------

The partition (``dsync_cg``) serves the N flows of one channel group. On core_clk it holds the
register block, the clock recovery (``cg_recovery``, see section Clock recovery), the reader of the
bank pair (``fbuf_rd``) with the PCR offsets (``pcr_offset``) and the write side of the output FIFO
(``out_cdc``). On mod_clk it holds the
read side of that FIFO, the PCR restamp (``pcr_restamp``) and the output register (``axis_out``).
Every port is registered inside the partition, and every register takes a synchronous reset from
a reset synchronizer.

================= ==================== ======================== ===================================
unit              clock branch         reset                    contents
================= ==================== ======================== ===================================
``cg_regs``       core_clk, ungated    core                     ``cfg_`` port, flow states,
                                                                ``desc_en``, interrupt; register
                                                                banks on gates of their own
``cg_recovery``   core_clk, gated      core                     filter, loop, pacing
``fbuf_rd``       core_clk, gated      core                     bank reads, SEC-DED, credits
``pcr_offset``    core_clk, gated      core                     PID offsets, restamp tag
``out_cdc``       both, gated          FIFO, one per side       16 words, Gray pointers
``pcr_restamp``   mod_clk, gated       FIFO, modulator side     pop rule, wait counter, restamp
``axis_out``      mod_clk, gated       modulator                ``m_`` port registers
gate enables      both, ungated        own domain               enables and their synchronizers
================= ==================== ======================== ===================================

The descriptor and ``ts_now`` port registers sit behind the core gate. ``desc_busy``,
``buf_phase`` and the ``cfg_`` inputs are registered on the ungated branch, since the logic that
reads them must work while the gate is closed, and ``buf_phase`` must never be stale when the gate
opens.

Bank reader
~~~~~~~~~~~

``fbuf_rd`` takes one request at a time from the recovery (``rel_valid`` and ``rel_take`` in the
same cycle). A drop request returns its credit in the next cycle and reads nothing. Any other
request reads its slot twice:

* The check pass reads rows 0 to 23 and decodes both words of each row. It counts corrected and
  uncorrectable words and sets the packet's error mark on an uncorrectable word among words 0 to
  46. Word 47 (the arrival stamp) is counted but never marks the packet.
* The stream pass reads the same rows again, corrects single errors, and writes words 0 to 46 into
  the output FIFO, one word a cycle. Word 47 is read but not written.

The check pass also hands the decoded rows 0 and 1 (the TS header, the adaptation field's flags
and the PCR) to ``pcr_offset``, which forms the packet's restamp tag from them before the stream
pass (section Clock recovery, Restamp).

The stream pass starts right after the last check read, so the mark is final two cycles before
word 0 is written. The counters and the mark come from the check pass only. A word that decodes
differently in the stream pass (a new upset between the two reads) is still corrected if it can
be, but it is not counted again.

Row ``r`` of slot ``s`` of flow ``f`` is ``f * 512 + s * 24 + r``. The slot base ``s * 24`` is formed
once when the request is taken.

Reads go out only in cycles that the bank port gives the partition. ``buf_phase`` is registered
on the ungated branch, and a request is registered when the previous cycle's ``buf_phase`` was 1,
which places ``buf_rd_en`` in a cycle with ``buf_phase`` at 1. Reads are therefore at least two
cycles apart.

================ ============================================================================
edge             read pipeline
================ ============================================================================
E                ``buf_rd_en`` and ``buf_rd_row`` registered (cycle with ``buf_phase`` at 1)
E + 1            bank port registers the request
E + 2            macros read, ``buf_rd_data`` valid in the following cycle
E + 3            ``buf_rd_data`` registered at the partition port
E + 4            syndromes and half parities of both words
E + 5            corrected words, outcome flags; even word written in the cycle after E + 5
E + 6            odd word written in the cycle after E + 6
================ ============================================================================

Because reads are two cycles apart, the corrected row stays in the decoder for two cycles and
no separate serializer is needed. The decoder follows the code of the interface (section Flow
buffer, of the Ripollet-DSYNC interface). The first stage computes the syndrome (the recomputed
check bits XOR the stored ones) and the parities of the two halves of the 39-bit word. The second
joins the parities and matches the syndrome against the data columns and the single-bit
patterns.

Output FIFO room
~~~~~~~~~~~~~~~~

The reader never writes a full FIFO. In the stream pass it issues a read only when
``level + inflight`` is at most 14, where ``level`` is the write pointer minus the synchronized read pointer and ``inflight`` counts
the words of reads already issued and not yet written (two per row, one for row 23). The
comparison is registered one cycle ahead of the read. Reads are two cycles apart, so the
registered value always includes the previous read, and a word written in between moves from
``inflight`` to ``level`` without changing the sum. Pops on the modulator side only make the
registered value conservative. An assertion in ``out_cdc`` checks that no write meets a full FIFO.

The FIFO refills at one word a core cycle while a packet streams, against one word a mod_clk cycle
drained, so the reader spends most of a packet waiting for room. A slot takes 48 read cycles for
the check pass and 47 modulator cycles (230 ns) to drain, well inside the 38.75 us between packets
of one flow.

Credits
~~~~~~~

A read slot is credited in the cycle after its word 46 is written, and ``ev_sent`` of its flow
pulses with it. The next request can be taken in that same cycle. A drop is
credited in the cycle after it is taken. Credits therefore leave in the order the recovery
releases the slots, which is the order in which each flow got them.

Output FIFO format
~~~~~~~~~~~~~~~~~~

``out_cdc`` holds 16 entries on the core tree. An entry carries the word and its position; the
packet's own tags travel in one register beside the entries, written with word 0.

============== ========= =============== =====================================================
field          bits      where           meaning
============== ========= =============== =====================================================
data           32        entry           packet word, byte ``4w`` in bits 7:0
first          1         entry           word 0 of a packet
last           1         entry           word 46 of a packet
flow           FLOW_BITS tag register    flow within the group
error          1         tag register    an uncorrectable word in words 0 to 46
tag            28        tag register    restamp tag at word 0, signed Q.10 ticks
============== ========= =============== =====================================================

The tag register is stable from the write of word 0 until the modulator side reads it with word
0. The next word 0 can only be written after the packet's words 1 to 46, and word 16 already needs
a free entry, which word 0 leaving provides. At most one first word is in the FIFO at any time.

Pointers are 5-bit binary counters with a registered Gray copy, each crossing through a
``cdc_sync``. The core side converts the synchronized read pointer to binary in one more register
stage (a conservative level, one cycle late). The modulator side converts the write pointer
without a register, since mod_clk has time to spare. The modulator side reads the entry at its read
pointer, the tag register, and the ``first`` bits of every entry between its read pointer and the
synchronized write pointer. All of these were written before the pointer that qualifies them
crossed.

Output FIFO resets
~~~~~~~~~~~~~~~~~~

Each side of the FIFO has its own ``rst_sync``, whose asynchronous input is the AND of the raw
``core_rst_n`` and ``mod_rst_n``. Both sides are therefore asserted by either reset at once, and
both leave reset only after both raw resets are released, each after its own two retiming cycles.

* While the core side is in reset, writes are dropped and the level reads 0, so the reader keeps
  its pace and its packet is lost without a stall.
* A reset that clears the write pointer reaches the modulator side's pop logic no earlier than
  the reset itself. The pointer needs two core edges and two modulator edges; the reset needs one
  modulator edge to the first retiming stage and one to the second. Both can act at the same edge
  and the reset then clears every register fed by the stale count, so no old word leaves.
* After the release the modulator side drops words until the next first word.

PCR restamp
~~~~~~~~~~~

The modulator side pops at most one word a cycle.

* Outside a packet, a word that is not a first word is popped and dropped.
* Word 0 is popped when at least 8 words are visible (the start rule).
* Inside a packet, words are popped as soon as they are visible. The pop side leaves the packet at
  the word tagged ``last``.

The start rule keeps the output from running dry. Once word 0 is written, the core side writes
one word a core cycle until the FIFO is full, and refills an entry in about 11 core cycles (read
pointer synchronizer, binary stage, room register, phase, read pipeline) plus two modulator edges
for the write pointer, about 4 modulator cycles in all. Eight visible words cover that with
margin, and from then on the FIFO fills 5.5 times faster than it drains. An assertion checks that
the FIFO is never empty inside a packet.

Wait counter
~~~~~~~~~~~~

``wait`` is the number of modulator cycles from the first edge at which word 0 is visible on the
modulator side (the edge at which the synchronized write pointer first covers it) to the edge that
pops it. The counter adds one at every edge at which a first word is visible and not popped, and
the value taken with word 0 is the counter plus one, so a word popped at the edge after it became
visible has waited one cycle. It saturates at 255 cycles. With the start rule, word 0 waits at
most for the tail of the previous packet (16 words) and for 8 visible words, under 30 cycles.

Restamp pipeline
~~~~~~~~~~~~~~~~

Word ``k`` of a packet is popped at edge ``P + k`` and passes three word stages. The correction is
formed beside them from the tags taken with word 0.

============ ================================================================================
edge         step
============ ================================================================================
P            word 0 popped into stage 0; ``tag`` and ``wait`` taken from the FIFO side
P + 1        ``corr_q10 = tag + (wait + FIXED) * 135``
P + 2        ``corr = (corr_q10 + 512) >>> 10`` raised by ``219 * 300`` and split into
             ``q = corr / 300 - 219`` and ``r = corr mod 300``; words 2, 1 and 0 in stages 0,
             1 and 2
P + 3        restamp register: ``ext + r`` with carry at 300, ``base + q + carry`` modulo 2^33,
             and the restamp decision; word 0 on ``m_tdata``
P + 4        word 1 on ``m_tdata``, bytes 6 and 7 from the restamp register
P + 5        word 2 on ``m_tdata``, bytes 8 to 11 from the restamp register
============ ================================================================================

The quotient is taken as ``(x * 223697) >> 26`` of the raised value ``x``, which equals ``x / 300``
for every value below 2^18. ``corr`` lies between -2^16 and 2^17 + 35 ticks, so ``x`` stays between
164 and 196,807. After the restamp register the pipeline never stalls,
and word 2 reaches ``m_tdata`` two cycles after it.

A PCR is restamped when word 0 has ``adaptation_field_control`` 2 or 3, word 1 has a non-zero
``adaptation_field_length`` and ``PCR_flag``, its extension is at most 299, the packet carries no
error mark, and words 0 and 1 are both in the pipeline (they are not after a cut). Reserved bits
pass unchanged. A packet with the error mark leaves with bit 7 of byte 1 set and its bytes as read.

FIXED
~~~~~

FIXED is the delay in modulator cycles, apart from ``wait``, from the core edge that writes word 0
(and with it the sample of ``late`` in the tag) to the edge that puts word 2 on ``m_tdata``. It is
made of:

* ``u + 1`` cycles to visibility, where ``u`` in (0, 1] is the time to the first modulator edge
  that samples the new Gray pointer, and one more edge for the second synchronizer stage;
* ``wait``;
* 5 cycles from the pop to word 2 on ``m_tdata``;
* ``d`` of at most one core cycle (0.18 modulator cycles) between the sample of ``late`` and the
  write edge.

The total is ``wait + 6 + u + d`` with ``u + d`` between 0 and 1.18, 0.6 on average. We set
**FIXED = 7**. The remaining error is between -1 and +0.18 modulator cycles (-4.9 ns to +0.9 ns,
about -2 ns on average), which leaves nearly all of the ±500 ns budget to the recovery and to the
rounding of the correction to whole 27 MHz ticks (±18.5 ns).

Output stream
~~~~~~~~~~~~~

``axis_out`` registers the word stream into ``m_tvalid``, ``m_tdata``, ``m_tlast`` and ``m_tdest``. It
counts the beats of the open packet and raises ``m_tlast`` on beat 47. ``m_tdest`` is taken with
word 0 and held for the packet. Outside a valid beat, ``m_tdata`` and ``m_tlast`` are 0.

* A first word opens a packet. Outside a packet, any other word is dropped.
* Inside a packet, a missing word or an unexpected first word starts the completion: the packet is
  filled to 47 beats with zero data, the last with ``m_tlast``, and every word until the next first
  word is dropped.

A cut happens only when a reset clears the FIFO side (``core_rst_n``), since the start rule keeps
the FIFO from running dry. Words already in the three word stages still leave before the zero
beats.

Flow states
~~~~~~~~~~~

``cg_regs`` keeps one state per flow. ``desc_en`` is registered together with the state, so it
falls in the same edge that leaves ACTIVE.

========= ==================================================== ===========================================
state     outputs                                              leaves when
========= ==================================================== ===========================================
IDLE      all 0                                                FLOW_CTRL.enable is 1: to ACTIVE
ACTIVE    ``desc_en``, ``flow_active``                         FLOW_CTRL.enable is 0: to DRAIN
DRAIN     none (``disabling`` in FLOW_STATUS)                  ``desc_busy`` has been low in 5 sampled
                                                               cycles in a row: to FLUSH
FLUSH     ``flush`` (``disabling`` in FLOW_STATUS)             ``flush_done`` and no packet or credit of
                                                               the flow left in the reader: to IDLE
========= ==================================================== ===========================================

The DRAIN count runs on the registered ``desc_busy`` and starts in the first cycle after
``desc_en`` fell. Its first sample is the writer's state in the last cycle with ``desc_en`` at 1, so
the wait covers the interface's 4 cycles after ``desc_en`` fell and one more. FLOW_STATUS.active is
1 in every state but IDLE. An enable written during DRAIN or FLUSH takes effect once the flow is
IDLE.

Register port
~~~~~~~~~~~~~

The ``cfg_`` inputs are registered at the port. A write updates its register one cycle later, and a read
selects the word of each flow by offset in one stage and the flow or partition word in a second.
``cfg_ack`` and ``cfg_rdata`` are registered, so every access is acknowledged exactly 3 cycles after
``cfg_sel`` (``cfg_sel`` in cycle 0, ``cfg_ack`` in cycle 3). ``cfg_irq`` is registered from the
enabled IRQ_STATUS bits. ECC_CORR and ECC_DOUBLE are kept in the reader, on the gated branch, where
they are stable whenever that branch is stopped.

Clock gates
~~~~~~~~~~~

Each root gate (``clk_gate``, test enable from ``scan_en``) has its enable registered on the
ungated branch of its own clock.

================ =========================================================================
gate             open while
================ =========================================================================
``u_gate_core``  core reset or FIFO core-side reset active; a flow not IDLE; the recovery
                 busy; the reader busy (a read, a word in the pipeline or a credit); the
                 FIFO not empty as the core side sees it; a descriptor in the port register;
                 any ``desc_busy``
``u_gate_mod``   modulator reset or FIFO modulator-side reset active; the synchronized
                 keep-open level; the FIFO not empty as the modulator side sees it; a word in
                 the restamp pipeline or an open packet; ``m_tvalid``
================ =========================================================================

The keep-open level is registered on the ungated core branch as "a flow not IDLE, or the FIFO not
empty as the core side sees it", and crosses in ``cdc_sync`` with reset value 1. The core side sees
the FIFO empty only after the read pointer has reached the write pointer, so the modulator side has
seen every word before its gate may close. The reset value 1 keeps the modulator gate open after a
reset until the core side is known to be idle.

Every gated register that can start a pulse, a transfer or a valid output is in one of the enable
terms, and the enable is registered, so the gate passes the edge that returns that register to
idle and closes at the next one. CG_STATUS shows the core gate's enable and, through a
``cdc_sync``, the modulator gate's enable and the modulator side's reset.

Register bank gates
~~~~~~~~~~~~~~~~~~~

Most flip-flops of the register block hold values that change only on a write, an event or the
reset. These banks sit behind gates of their own on the ungated core branch, each a ``clk_gate``
with its test enable from ``scan_en``. A bank gate's enable is not registered. It is formed in the
cycle in which the bank loads, from the ``cfg_`` port registers, the event pulses and the
synchronized reset, and none of these sits behind the gate that it opens. The flip-flop counts
below are those of the synthesized partition of run ``outline_cg``.

============================== ============ ==================================================
gate                           flip-flops   open while
============================== ============ ==================================================
``u_regs.g_flow[f].u_gate``    183 a flow   core reset; a write to flow ``f``
``u_regs.u_gate_event``        530          core reset; any ``ev_underflow``, ``ev_reject``,
                                            ``ev_restart``, ``ev_sent`` or ``ev_double``; a
                                            write of IRQ_STATUS or IRQ_ENABLE
``u_regs.u_gate_read``         196          core reset; a read in the port register and the
                                            cycle after it; ``cfg_ack``
============================== ============ ==================================================

Each enable covers every cycle in which a register behind the gate can load, and the registers
keep their own enables, so every bank changes as it would on the ungated clock:

* A flow's bank holds its FLOW_CTRL.enable and words 2 to 9, which change only on a write to the
  flow or in reset.
* The event bank holds the four counters of every flow and the IRQ_STATUS and IRQ_ENABLE bits. A
  counter adds its event pulse, an IRQ_STATUS bit is set by its event and cleared by a write, and
  IRQ_ENABLE changes on its write.
* The read bank holds the first read stage (the word of each flow, the partition word, the flow
  index and both hit flags) and ``cfg_rdata``. The first stage loads only on a read. ``cfg_rdata``
  takes its word in the cycle after the read and returns to 0 in the next, in which ``cfg_ack`` is
  high, and at any other edge it is already 0.

The entries of the PCR offset table in ``pcr_offset`` have a gate each (``u_offset.g_entry[e].u_gate``)
under the core root gate. It is opened only by the write of its entry, since an entry's flow, PID
and offset change on nothing else and have no reset. Each entry's valid bit stays on the gated core
branch, where restarts, flushes and resets clear it.

``cfg_irq`` stays on the ungated clock, because it follows the IRQ_STATUS bits one cycle after they
change, when their gate may already be closed. The flow states, their DRAIN counts and
``desc_en`` stay there too, since they form the root gates' enables and follow ``desc_busy`` in
every cycle, as do the ``cfg_`` port registers and the acknowledge pipeline. Together with the
reset synchronizers, ``phase_q``, the root gate enables and the CG_STATUS synchronizer, 91
flip-flops of the partition are clocked in every core_clk cycle and 11 in every mod_clk cycle (run
``outline_cg``).

Resets of the partition
~~~~~~~~~~~~~~~~~~~~~~~

Four ``rst_sync`` instances serve the partition: core (``u_rst_core``), modulator (``u_rst_mod``)
and the two FIFO sides (``u_rst_core_fifo``, ``u_rst_mod_fifo``, both on ``core_rst_n & mod_rst_n``).
Each output asserts two edges after the raw reset and releases four edges after its release. Any
pulse long enough to clear the asynchronous stages therefore resets every register it reaches,
and each gate opens for it, because every gate enable takes the synchronized reset.

=============== ===================================================================================
reset alone     effect
=============== ===================================================================================
``core_rst_n``  Clears the register block (flows IDLE, ``desc_en`` low, counters and interrupt
                cleared), the recovery, the reader with its ECC counters and the packet it was
                reading, and both FIFO sides with the restamp pipeline. The output completes its
                open packet with zero beats and then drops words to the next first word. Every
                flow must be enabled again.
``mod_rst_n``   Clears the output register (``m_tvalid`` low at once, an open packet ends there),
                the restamp pipeline and both FIFO sides. Words in the FIFO are lost. The core
                side keeps pacing and reading, the packet being read is lost while the FIFO's
                core side is in reset and is credited as usual, and after the release the
                modulator side drops words to the next first word. Registers, counters and flow
                states keep their values. CG_STATUS.0 reads 0 until the release has crossed.
=============== ===================================================================================

``test_mode`` at 1 bypasses all four synchronizers, so the raw resets act directly in scan tests.
