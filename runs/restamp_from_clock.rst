PCR restamp from the recovered clock
====================================

Release 1.0 restamped every PCR by its packet's lateness, the time since the packet became due.
For an anchored packet that is exact, but a packet that is not anchored becomes due by a carry,
and the carry schedule is the packet's place in the stream only while the writer's loss counts
are right and the anchors keep up. Three cases broke that, and one width fault sat in the
alignment:

* After a lost frame whose packet count the writer assumed (a 7-packet frame lost after a
  1-packet frame, counted as 1), PCRs on other PIDs came out up to six packet times off until the
  next anchor.
* With more than two PCRs of the PCR PID within a target delay, those that found two anchors
  waiting left on carries, with the same error.
* At the first start with GEARS 0, ``locked`` rose at the alignment while packets queued on the
  schedule that START_FILL began were still ahead of the first anchor. They left with the
  anchor's lateness after the lock, up to 165 us off.
* ``dv_filter`` held the alignment shift ``(b + 512) >> 10`` in 22 bits, so a saturated block
  minimum gave ``ref`` -2^21 instead of +2^21, and the offsets after it saturated the wrong way.

Fix
---

Every PCR is now restamped from the flow's recovered clock at its departure plus an offset for its
PID (specification, section Clock recovery, Restamp). A new unit, ``pcr_offset``, forms a signed
tag for each packet while the reader checks it: the clock against the packet's PCR, less its
lateness, plus ``-(ref + TARGET_DELAY)`` for the PCR PID of an aligned flow, or the offset that
the PID's first PCR on an aligned flow left in an eight-entry table shared by the group. The
arithmetic is modulo 2^20, which divides the PCR period. ``pcr_restamp`` takes the signed tag, the
output FIFO's tag is 28 bits, and each table entry sits behind a clock gate of its own. At gear 0
the first start locks when its first anchored packet is taken. The shift is 23 bits.

A review of the changed plan found six faults (design review, section Review of the restamp from
the recovered clock). Two were mended before the layout: offsets are learned only on an aligned
flow and never for its PCR PID. The others are limits that the interface and the specification
now state, among them that all PIDs of a flow must share one clock.

The partition's testbench has a new run, ``recovery_cases``, with one case a flow:

================================ ======================= =====================
case                             release 1.0             restamp from the clock
================================ ======================= =====================
other PIDs after assumed losses  PCR_AC 12,242 ns        20.2 ns
PCR PID, two anchors waiting     PCR_AC 11,246 ns        34.2 ns
first lock at GEARS 0            PCR_AC 73,876 ns        10.2 ns
saturated alignment              ENVELOPE 0x7FFFFFFF     -2,147,368,196
================================ ======================= =====================

The model's cases run longer (specification, section Results): after assumed losses 232,498 and
232,553 ns on the other PIDs before and 55 and 56 ns now, 154,372 ns before and 16 ns now with
two anchors waiting, and 132,022 ns before and 45 ns now at the first lock. The model's profile
runs give 60 ns at worst, against 66 ns before.

Layout
------

The partition's scan-inserted cell area went from 4,216.4 to 4,528.9 um2, so its 3:2 outline at
58% is 115.02 x 76.68 um (8,819.7 um2) against 111.40 x 74.25 um. That is over the die-area goal
of 8,300 um2, which rests on the plan's estimate of the cell area, and stays in
``signoff/pending``. The top's square grew from 438.48 to 445.77 um (198,711 um2), within its
200,000 um2. Its first route on the taller partitions left 82 shorts where u_cg6's pin channel meets the stack gap
above it, with the gap at the 10.8 um floor; at 11.88 um, the gap of the earlier outline, the top
routed clean.

Both levels were built from commit 778c705 at eight threads (``make cg-final cg-views top-final
top-views THREADS=8``), and the whole sign-off command ran on each with ``--record``, which wrote
the new figures into ``runs/signoff.csv``. The partition's run took 78 minutes beside the top's
layout, the top's 2 h 54 min, partly beside the own checks.

Partition
---------

.. code-block:: text

   PASS  slack        33 of 33 items passed, 324 s
   PASS  crossings    8 of 8 items passed, 477 s
   PASS  bench        16 of 16 items passed, 1444 s
   PASS  coverage     3 of 3 items passed, 1950 s
   PASS  ir           2 of 2 items passed, 3532 s
   PASS  gatesim      24 of 24 items passed, 4128 s
   FAIL  mutants      1 of 2 items passed, 4646 s
           fail all: 73.333 % (at least 85), 22 of 30 caught
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL dsync_cg (not signed off): 25 passed; failed: mutants; open: goals

Six of the eight survivors were in ``pcr_offset``. The partition's bench then gained a schedule
check against the anchors' line and a ``programs`` run that fills, shares, restarts and turns over
the offset table (verification notes, section Checks for the mutant survivors). The mutant check
alone on that bench, with the RTL unchanged, then caught 27 of 30 and 19 of 20 and passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1254 s
           note: survivor 5 (all): rtl/cg/dv_filter.sv:367: '!rst_n || !flow_active[f]' stuck at 0
           note: survivor 15 (all): rtl/cg/pcr_offset.sv:59: u_offset.pid[4] inverted
           note: survivor 16 (all): rtl/cg/rec_loop.sv:133: u_recovery.u_loop.lim_add[3] inverted

The whole run was then repeated on the strengthened bench, at twelve threads alone on the
machine, in 45 min. Every check passes but the die-area goal, which is pending, and the
record check compares the figures with those the first run wrote:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   OPEN  goals        2 of 3 items passed
   PASS  record
   SIGNOFF OPEN dsync_cg (not signed off): the die-area goal is pending

=============================== ==================== ====================
partition                       release 1.0          restamp
=============================== ==================== ====================
cells after synthesis           26,826               28,290
die                             111.40 x 74.25 um    115.02 x 76.68 um
utilization, final              58.2%                58.1%
setup, SS                       +25.0 ps             +20.9 ps
hold, SS / TT / FF              +41.9 / +26.4 /      +30.5 / +21.7 /
                                +16.2 ps             +15.8 ps
static drop                     0.26%                0.35%
power                           7.82 mW              8.12 mW
PCR_AC, workload                35.2 ns              5.1 ns
=============================== ==================== ====================

Top
---

.. code-block:: text

   PASS  bench        24 of 24 items passed, 207 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    11 of 11 items passed, 1146 s
   PASS  drc          3 of 3 items passed, 6090 s
   PASS  mutants      2 of 2 items passed, 6288 s
   PASS  slack        39 of 39 items passed, 7099 s
   PASS  ir           2 of 2 items passed, 9817 s
   PASS  routing      5 of 5 items passed, 10405 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dsync_cg: build/signoff/dsync_cg/report.json says FAIL
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL dsync_top (not signed off): 28 passed; failed: levels

Every check of the top's own passed; levels failed on the partition's report of its first run.
Run again alone (``--only levels``) on the partition's second report, it stays open, since that
report says OPEN for the pending die-area goal:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 60 s
           fail dsync_cg: build/signoff/dsync_cg/report.json says OPEN

=============================== ==================== ====================
top                             release 1.0          restamp
=============================== ==================== ====================
die                             438.48 um square     445.77 um square
setup, SS                       +12.7 ps             +10.2 ps
hold, SS / TT / FF              +34.6 / +23.4 /      +37.1 / +23.0 /
                                +13.5 ps             +9.5 ps
hold buffers                    6,213 cells, 7.3%    4,796 cells, 5.6%
static drop                     0.57%                0.55%
power                           159.7 mW             163.0 mW
wire                            823,972 um           869,486 um
mutants, full and control       27 of 30, 18 of 20   26 of 30, 16 of 20
=============================== ==================== ====================

Own checks
----------

``make -k flat-timing check-targets scan-sim xcheck`` on the final layouts and netlists took
2 h 24 min at four threads beside the sign-off runs. Flat timing passes in both modes at SS, TT
and FF (setup +6.8 ps at SS, hold +37.5 / +23.2 / +11.1 ps), and so do the outline, hold-buffer,
SLVT, idle power, clock-path slew, scan shift and four-state reset checks. The clock check fails:

.. code-block:: text

   FAULT ss core_clk insertion is 642.3, over 595
   FAULT ss mod_clk1 in u_cg1 insertion is 350.8, over 350
   CLOCK TREES FAIL: 2 faults

core_clk was 627.7 ps in release 1.0 and stays pending with its cause. mod_clk1 is new: the
latest modulator clock was 344.6 ps, and the larger partitions moved it 0.8 ps past its target.
Neither was worked on in this run; both stand in ``signoff/pending``.

Not run: ``make handoff``'s constraints were not compared again with the sign-off constraints,
and the sign-off command's ``--release`` mode was not run, since items are pending.
