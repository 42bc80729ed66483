Restamp on the line
===================

The restamp from the recovered clock took every PCR of another PID from the clock plus an offset
that the PID's first PCR on an aligned flow left in a table. That first PCR's place on the carry
schedule set the offset, and the schedule is off the stream at the first start, behind an overdue
anchor, after a loss whose size the writer assumed, after a late frame and after an underflow.
The PCR PID's own PCRs held their line in every case, but the other PIDs did not:

* At the first start with the reset configuration, GEARS 0 and BLOCK 1, the other PIDs' offsets
  came from packets still queued on the schedule that START_FILL began, and their PCRs implied
  77 to 140 us more delay than the PCR PID's for the rest of the run.
* A program on a clock of its own ran at the PCR PID's rate, so its implied delay drifted by the
  difference of the two clocks (45 to 52 ppm in the bench) and stepped by 2.4 ms when its offset
  left its range.
* With more PIDs than the table's eight entries, and after a loss counted wrong, PCRs were off by
  the count's error.
* A splice whose flagged PCR was lost kept the PID on its old line, hundreds of microseconds off.

Fix
---

Every PCR is now restamped for its packet's place on the flow's line (specification, section
Clock recovery, Restamp). ``pace_acc`` counts, per flow, the carries that ``pacc`` makes after an
anchor falls due against the packets taken after it, and keeps the newest packet that follows a
loss. A head that falls due on a carry lies ``backlog - 1`` packet times behind its own carry; a
head that an overdue anchor releases lies its distance in the queue ahead of that anchor's due
time. Either place is exact only where no loss of a possibly assumed size lies between. The
reader's take hands the place to ``pcr_offset``, which adds it to the lateness in whole packet
times (``PKT_TICKS * 135`` a cycle). The PCR PID of an aligned flow keeps the anchors' line. The
offset table stays, learned again at every exact place, and serves only after a loss: an entry
whose offset differs from the schedule by up to seven whole packet times (within 16 ticks) gives
those packet times. A loop end at gear 0 no longer locks a first start before its first anchor
is taken.

A review of the line, from the requirements, the plan, the specification and the RTL, found
seven faults (design review, section Review of the restamp). Five were mended before the layout:
the match takes whole packet times and not the entry's drift, a head released by an overdue
anchor takes its distance from it, places stay within 31 packet times, only PKT_TICKS below 2^16
is exact, and the backlog's limits break the count. Two are stated limits. The model and the unit
checks follow bit for bit and passed; seeded faults in the model were each caught (specification,
section Unit check of the RTL).

The partition's testbench has a new run, ``restamp_cases``, that measures the delay every PCR
implies against the PCR PID's, and a fourth case that runs alone (verification notes, section
Runs). Largest distance from the PCR PID's implied delay, seed 1:

================================ ========================= =====================
case                             commit c5579b3            on the line
================================ ========================= =====================
first start, reset configuration 124.7 us                  40.6 ns
compressed, losses and restart   6.9 us                    38.4 ns
program on a clock of its own    47.8 ppm of drift         59.1 ns, 0.15 ppm
lost splice                      1,084 us                  48.7 ns
16 PIDs, losses counted wrong    11.4 to 16.8 us           11.4 to 16.8 us
================================ ========================= =====================

``restamp_cases`` passes on seeds 1 to 5. ``table_overflow``, the last row, fails on the design,
a listed miss: after a loss whose size the writer assumed wrongly, a PID without an entry keeps
the writer's count until the next anchor is taken. The model's profile runs give 66 ns and
26.24 ppm at worst, and its cases 74 ns at worst.

Area and outline
----------------

The line added 194 um2 to the partition's synthesized cells (4,085.5 to 4,279.5 um2, 28,290 to
29,881 cells). At 3:2 and 58% the partition would have been about 117 um wide, and the top's
square, whose width is two halves of four macros, four pin channels and one partition, would have
passed its 200,000 um2. The partition's width is now capped at 115.776 um, the most that keeps the
top within it, and its height at 77.49 um (an aspect of 1.494, within 1.49 to 1.51). A first
layout with four rows of core margin stood at 59.35% by the sign-off command's count, over 59%,
so the margin went to two rows, which hold only pin stubs. The partition's limits now state the
outline as the requirements do (utilization 57 to 59%, aspect 1.49 to 1.51) in place of the die
area of 8,300 um2.

A first version that computed the place in ``pace_acc`` with a multiplier came to 4,498.7 um2
with the table and 4,210.5 um2 without it, and without the table the existing ``recovery_cases``
run failed by 12.7 us after a loss counted wrong. The place is therefore handed to ``pcr_offset``
as a count of packet times, which it adds one a cycle, and the table stays.

Layout and sign-off
-------------------

Both levels were built from the RTL of commit 6e22126 at eight threads (``make cg-final cg-views
top-final top-views THREADS=8``). The partition's whole sign-off command ran with ``--record``,
which wrote its new figures into ``runs/signoff.csv``, at eight threads beside the top's layout,
in 98 minutes:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 213 s
   PASS  crossings    8 of 8 items passed, 294 s
   PASS  equiv        5 of 5 items passed, 2065 s
   PASS  bench        16 of 16 items passed, 3372 s
           note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 3551 s
   PASS  coverage     3 of 3 items passed, 3810 s
   PASS  power        4 of 4 items passed, 3944 s
   ERROR ir           0 of 2 items passed, 3946 s
           error drop/VDD: power.sources: ['M6', 4.584, 1.977] lies on no wire of VDD
   PASS  gatesim      24 of 24 items passed, 4984 s
   FAIL  mutants      1 of 2 items passed, 5893 s
           fail all: 73.333 % (at least 85), 22 of 30 caught
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL dsync_cg (not signed off): 25 passed; failed: mutants, ir

The drop check could not run: its power sources, the crossings of the top's M7 straps with the
partition's M6 pins, were those of the old core. They were generated again from the top's grid
over the new partition (``scripts/crossing_sources.py``). The mutant check caught 22 of 30 over
all modules and passed over control logic. The survivors of the full draw are five in the offset
table (the turnover's victim, the lookup's flow compare, the clearing at a restart, the free
entry, and the PID bit of the old draw), one in the line's loss tracking (``gap_many`` in
``anchor_clear``), and two older ones (``ev_reject`` at a flow stop, ``lim_add``). With every
place on the line exact, the bench reaches the table only across losses counted wrong, which
only ``recovery_cases`` and the miss ``table_overflow`` run. Both checks are open.

=============================== ==================== ====================
partition                       restamp from clock   restamp on the line
=============================== ==================== ====================
cells after synthesis           28,290               29,881
die                             115.02 x 76.68 um    115.776 x 77.49 um
core margin                     1.08 um              0.54 um
utilization (sign-off count)    57.8%                58.3%
setup, SS                       +20.9 ps             +23.5 ps
hold, SS / TT / FF              +30.5 / +21.7 /      +41.1 / +26.2 /
                                +15.8 ps             +15.5 ps
hold buffers                    2.2%                 2.0%
power                           8.12 mW              8.42 mW
wire                            164,687 um           183,540 um
=============================== ==================== ====================

The top on the new partition is 447.12 um square (199,916 um2, within 200,000) with stack gaps of
11.88 um and a band of 97.2 um. Its first layout left one setup fault, -32.0 ps at SS on the scan
input of ``u_port4_1.ram_wd[15]``, driven by a lockup latch 430 um away in half a cycle. Moving
all 24 lockup latches beside the flip-flops they feed, on their launching trees, met timing but
pulled those trees across the die, and hold repair took 12,807 buffers (13.8% of the cells).
Moving the 22 that lie more than 50 um away onto the capturing tree instead met setup and hold in
the flow's final report at SS with 5,604 hold buffers (6.45%) and 53,970 placed cells. The top's
whole sign-off command has not been run on it, nor, within this record, flat timing and the own
checks.
