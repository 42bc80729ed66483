Ripollet-DSYNC specification
============================

Ripollet-DSYNC takes MPT-mode DEPI frames from the node switch, stores their TS packets in a
buffer per flow, recovers each flow's source clock from its PCRs, and paces the packets out to
eight modulators with restamped PCRs. It serves 32 flows of 38.81 Mb/s, one 256-QAM channel each.
The design is a top level (``dsync_top``) holding sixteen 2048x39 SRAM macros and eight copies of
one hardened channel-group partition (``dsync_cg``), in ASAP7 with core_clk at 1.125 GHz.

What is seen at the ports and registers is in the Ripollet-DSYNC interface. This document gives
the structure, the arithmetic and the physical plan behind it.

Data flow
---------

.. code-block:: text

   eth_* --> eth_cdc --> hdr_parse --> sess_map --> realign --> fbuf_wr --> fbuf_port x16 --> SRAM x16
   (eth_clk)  (FIFO)           ts_stamp --^                        |  desc_/cred_         | buf_rd_data
                                                                   v                      v
                               dsync_cg x8: dv_filter, rec_loop, pace_acc --> fbuf_rd --> out_cdc --> pcr_restamp --> axis_out --> modK_*
                                                                                          (core to mod_clk)

The top parses each frame, maps its L2TPv3 session to one of 32 flows, stamps its arrival against
node time (``ts_count``) and writes its packets into the flow's slots in the bank pair of the
flow's channel group. Descriptors of the packets go to the group's partition once the frame is
known to be good. The partition filters the PCR arrival offsets, runs a second-order loop that
recovers the flow's 27 MHz clock in node time, paces the packets out against that clock, reads and
corrects them, and restamps every PCR for its packet's place on the flow's line.

Sizing parameter
----------------

``FLOWS_PER_CG`` (N) is 4. Each group's 2,048 rows give a flow ``2048 / N`` rows, and a slot takes
24 rows (47 packet words and one stamp word, two words a row), so N = 4 leaves 21 slots a flow and
fills the memory. N above 4 leaves fewer than 21 slots a flow, and N below 4 serves fewer than 32
flows, so 4 is the only value that meets the requirements. The RTL stays parametric in N.

The first synthesis at N = 4 came out above the planned sizes, so the planned sizes are corrected
here. Nothing was added or removed to move them. The partition's figures are those of its first
synthesis with the recovery loop in (run ``cg_recovery_rtl``, 27,054 cells and 5,619 flip-flops).
The top's first synthesis and the split of the flip-flops by block were not kept as runs, and
their figures are rounded.

============ ================ ======================== ================================================
level        first estimate   first synthesis          where the cells are
============ ================ ======================== ================================================
dsync_cg     24,000 cells     27,000 cells,            5,600 flip-flops: per-flow recovered clock,
                              5,600 flip-flops         rate, accumulators, anchors and loop state
                                                       (about 2,700), register file and counters
                                                       (about 1,600), output FIFO and reader
dsync_top    17,000 cells     28,000 cells,            7,500 flip-flops: ingress FIFO (1,200), session
                              7,500 flip-flops         table (1,200), sixteen bank ports (850), per-flow
                                                       writer and sequence state, drop counters
============ ================ ======================== ================================================

The planned sizes are therefore 27,000 cells for a partition and 28,000 for the top, which gave
an estimate of about 250,000 placed cells for the chip. The restamp on the line brings the
partition's synthesized netlist to 29,881 cells and 4,279.5 um2 (run record Restamp on the line),
11% over its planned size, and the top's to 28,913, so the chip holds 267,961 logic cells. The
final layouts hold 320,970 placed cells (33,375 a partition and 53,970 at the top, with the clock
trees and the repair and hold buffers, without tap and fill cells), as the sign-off command counts
them. We therefore take 30,000 cells as the partition's planned size from here on; the top's stays
at 28,000. The partition is flip-flop heavy, so we estimated its area at about 0.16 um2 a cell
rather than the 0.085 um2 of the first estimate. Its floorplan is sized from the cell area after
scan insertion, 4,734.6 um2, within a width that the top's square allows (section Physical
plan).

Throughput
----------

================================ ============================ =================================
path                             capacity                     demand
================================ ============================ =================================
ingress FIFO read (core side)    one 64-bit beat every second  one beat every 2.88 core cycles
                                 core cycle, 36 Gb/s           at 25 Gb/s
buffer writes                    one row (64 bits) every       the same as the FIFO read
                                 second core cycle, 36 Gb/s
buffer reads, one group          562.5 M rows/s                4 x 25,806 packets/s x 48 rows
                                                               (two passes), 5 M rows/s
output FIFO refill               one word a core cycle         one word a mod_clk cycle
                                 while a packet streams        (5.5 times slower)
modulator output                 one word a mod_clk cycle      47 words a packet,
                                 (6.55 Gb/s)                   4 x 38.81 Mb/s
================================ ============================ =================================

Because the writer and the FIFO read share the even-cycle schedule, the ingress path never
needs backpressure, and a frame is dropped only for the reasons that the interface lists.

Clocks
------

============= ============ ===================================================== ===========================
clock         frequency    domain                                                 tree target
============= ============ ===================================================== ===========================
core_clk      1.125 GHz    parser, writer, bank ports, partitions' core side     595 ps insertion, 100 ps
                                                                                  skew flat over both levels
eth_clk       390.625 MHz  ingress FIFO write side                               top only
apb_clk       100 MHz      APB port and its side of the register crossing        top only
mod_clkK      204.8 MHz    partition K's output side (its ``mod_clk``)           350 ps insertion, 80 ps
                                                                                  skew in the partition
scan_clk      100 MHz      every clock port in mode ``shift``                    as the functional trees
============= ============ ===================================================== ===========================

All functional clocks are asynchronous to each other. Setup uncertainty is 3% of each period
(27 ps on core_clk) and hold uncertainty 8 ps. Each macro's clock pin is tapped ahead of its
``fbuf_port`` registers, so that the macro's 50 ps hold requirement is met with few buffers.

Crossings
---------

Every crossing is behind a wrapper, and each is named in the sign-off configuration with its
scheme.

=========================== ===================== ========================================================
crossing                    scheme                wrapper and rule
=========================== ===================== ========================================================
Ethernet to core            FIFO                  ``eth_cdc``, 16 x 75 bits, Gray pointers in ``cdc_sync``
APB to core                 request/acknowledge   ``apb_regs``, four-phase handshake, data held stable
core to modulator           FIFO                  ``out_cdc``, 16 words with tags, Gray pointers
flow enables to modulator   synchronizer          ``cdc_sync`` of a level that changes only at a packet
                                                  boundary
partition interrupts to APB synchronizer          ``cdc_sync`` of a level
resets                      reset synchronizer    ``rst_sync`` in every domain that a reset clears
=========================== ===================== ========================================================

Each crossing path is bounded in the constraints with ``set_max_delay -ignore_clock_latency`` to
the shorter period of its two clocks, which is core_clk's 888.888 ps for every pair here, and has
no hold check. A Gray pointer then changes at most once while a bit of it is in flight.

Resets
------

Each domain has its own reset, synchronized in every domain that it clears by ``rst_sync``: two
flip-flops asserted asynchronously by the raw reset, then two ordinary flip-flops in the receiving
clock. The two retiming stages keep the asynchronous assertion out of the setup window of the
synchronous-reset logic that the synchronizer drives, so every register in the design takes a
synchronous reset through an ordinary timed path. ASAP7's scan flip-flops have no asynchronous
reset, so only the first two stages of each synchronizer use asynchronous flip-flops, with a scan
multiplexer in front.

Both sides of every crossing are held in reset while either domain is, because each side also
synchronizes the other side's reset. They leave reset only after both have. A reset of one
domain therefore never leaves stale pointers, and the effect of each reset alone is as the
interface gives it.

The minimum length of every reset is 40 ns. The slowest clock that any reset must reach is
apb_clk (10 ns). A pulse of any length asserts the synchronizers asynchronously, and the
synchronized reset then stays asserted for at least the two retiming cycles after the
synchronizer's own two cycles, so 40 ns covers four apb_clk edges with margin for the
asynchronous release.

Clock gating and idle power
---------------------------

Each partition has a root clock gate on its core tree and one on its modulator tree. The top has
one on the Ethernet side of its ingress FIFO and gates its core_clk registers in groups, each by
what loads it: the ingress pipeline, the session table, the writer's frame data, the flow state of
each group, the bank ports of each group with their macros, the register port's access registers
and the counters (chapter Top level, section Clock gating). Inside a partition's register block the
configuration, counter, interrupt and read data banks have gates of their own, which a write, an
event or a read opens, and each entry of the PCR offset table has a gate that its write opens
(section Register bank gates). The logic that opens a gate never sits
behind it. The register block's ``cfg_`` handshake and flow states, the reset synchronizers, the
enable synchronizer into mod_clk and the gate enables are on the ungated branch. At the top so are
the valid flags, and every output that a partition, a bank port or the register port reads is
either ungated or loads only with its valid flag and then holds.

A partition's root gate is open while its domain is in reset, while any flow of the partition is
not idle, and while anything is in flight (a queued or due packet, a PCR being filtered,
``out_cdc`` not empty, a packet on ``m_``, a credit or descriptor pending, or ``desc_busy``). A flow
is disabled at a packet boundary, after its queue is flushed and credited, and every valid output is
low before a gate closes. A bank gate of a partition and every gate of the top is open while its
domain is in reset and in every cycle in which a register behind it can change, so the function is
the same as on ungated clocks. The offset table's entry gates open only for their writes, since
their registers have no reset. With every flow disabled, the idle standard-cell power is that of
the trees above the gates, of the ungated branches and of leakage, which must stay under 15% of
full load. The ungated branches hold 91 core_clk and 11 mod_clk flip-flops in each partition (run
``outline_cg``) and 350 of the top's 7,503 flip-flops (run ``top_clock_gating``, the same in run
``outline_top``), mostly the node-time registers, the writer's valid flags and the bank ports'
phase flip-flops.

Test
----

In mode ``shift`` every clock port carries scan_clk at 100 MHz, so chains may cross domains. Every
flip-flop is on a chain of at most 1,000, stitched by location inside its level. A lockup latch
sits wherever a chain passes between clock trees of different insertion delay. The partition's
nine chains reach its ``scan_`` ports, and the top stitches its own flip-flops into eight chains
and routes the 72 partition chains to its ports (``scan_in`` and ``scan_out``, 80 bits).

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` opens every clock gate through its
test enable. The flow's constraints leave both free, since an ICG whose test enable is held at 1
passes no edge in the timer and the flow would repair no shift path. The sign-off modes set them
by case analysis.

.. include:: top.rst

.. include:: partition.rst

.. include:: recovery.rst

.. include:: plan_physical.rst
