Stretch after a loss
====================

After a frame lost at a size that the writer had to assume, the RTL of commit d301468 decided
each PCR's count on its own: a PID without an entry in the offset table kept the writer's count,
and a PID whose time base jumped by n x 2^20 ticks plus about whole packet times, with its
flagged PCR lost, was moved by those packet times as for a loss. This record covers the change
that keeps one count for the whole stretch, its review, the new layouts of both levels and their
sign-off.

Causes and changes
------------------

* ``pcr_offset`` kept nothing from one PCR to the next. It now keeps per flow a stretch from the
  take of a packet that follows a loss to the next packet placed on the line. The first PCR of
  the stretch whose search finds an allowed whole number of packet times tells the count, and
  every later packet of the stretch takes it, whatever its PID (specification, section Stretch
  after a loss).
* A count is allowed when the lost frames can give it. ``pace_acc`` hands over, at each take, the
  loss's ``desc_lost`` and the size of the frame before it, and ``pcr_offset`` bounds the count
  by ``L - 7g`` to ``L - g`` for ``g = ceil(L / s)`` frames.
* Offsets were kept modulo 2^20 ticks, so a jump of a multiple of 2^20 looked like whole packet
  times. They are now kept modulo 2^32.
* The review of the change (design review, rows S3 to S14) found four more faults, each with its
  case, which commit eabf5e0 mends: a told count kept across an underflow (the stream model's
  case a then left PCRs 232.4 us off), a fallback of 0 outside the bounds, heads released by an
  overdue anchor taking the stretch's count, and flows with PKT_TICKS of 2^16 or more, which never
  close a stretch.

The change adds 382 flip-flops. Synthesis gives 4,686.0 um2 against 4,369.4 um2 on d301468, and
the scan-inserted netlist 5,176.0 um2, which the widest outline that keeps the top within
200,000 um2 (115.776 um) would hold at 62.4%. The partition keeps 3:2 at 58% instead, at
120.69 x 80.46 um, and the top's square follows it to 457.11 um (208,950 um2), 4.5% over its
goal (``signoff/pending``). At the top, one chain's lockup latch now fed a partition's scan input
more than 50 um away, and the stitch stopped on the partition's missing clock pin; such latches
now stay where they are (commit 9a0110d).

Runs
----

Partition bench in the simulator built as the sign-off command builds it. The three stretch
cases are the testbench's (verification notes, section Stretches after a loss):

======================= ======================================== ======================================
run                     RTL of d301468                           RTL of eabf5e0
======================= ======================================== ======================================
``base_jump_lost``      FAIL at seeds 1 to 3: 2.85 to 18.27 us   PASS at seeds 1 to 3
``pcr_pid_jump_lost``   FAIL at seeds 1 to 3: 2.81 to 20.32 us   PASS at seeds 1 to 3
``table_overflow``      FAIL at seeds 1 to 3: 11.52 to 16.21 us  FAIL at seeds 1 to 3: 2, 4 and 4 PCRs,
                                                                 7.2 to 16.2 us (4 to 6 packet times)
``restamp_cases``       FAIL (the stretch cases)                 PASS at seeds 1 to 3, without
                                                                 ``table_overflow``
``recovery_cases``      PASS                                     PASS at seeds 1 to 3
======================= ======================================== ======================================

``table_overflow`` still fails: each failing PCR leaves after a teller of its stretch has arrived
at the partition, where the bench allows only the true count. Two limits of the design give such
PCRs (specification, Limits of the restamp): a count is told only when its PCR is restamped, so
a teller still queued behind a PCR does not place it, and a PID whose entry was taken in turn
cannot tell. We have not traced each failing PCR to one of the two. It runs alone, outside the
sign-off command's runs, as a listed miss.

The other ten runs pass at seed 1 on the RTL of eabf5e0 with the bench of the stretch cases
(``workload``, ``provision`` and ``loss`` again with the final bench). The unit checks against
the model pass: ``tests/recovery/run.py`` at seeds 1 to 3 and ``tests/recovery/run_tag.py`` at
seeds 1 to 5 (15 of 15 checks), and ``python3 -m model.stream --cases a b`` gives 74 ns.

Layouts
-------

Both levels were laid out on the RTL of commit eabf5e0 with the flow of commit 9a0110d at eight
threads, the partition in 7 minutes and the top in about 28. The flows' final reports:

=============================== ======================= =======================
figure                          RTL of d301468          RTL of eabf5e0
=============================== ======================= =======================
partition outline               115.776 x 77.49 um      120.69 x 80.46 um
partition cells, of the core    5,160.8 um2, 58.2%      5,561.7 um2, 58%
partition hold buffers          1,203 cells, 2.0%       1,440 cells, 2.10%
top outline                     447.12 um square        457.11 um square
top hold buffers                4,516 cells, 5.29%      5,310 cells, 6.20%
router DRC, both levels         empty                   empty
=============================== ======================= =======================

Own checks on these layouts (run ``stretch_flat``): flat timing passes in func and shift at SS,
TT and FF (func hold +34.9 / +22.9 / +14.3 ps, setup 0.0 ps into ``scan_lockup_13``; shift hold
+4.7 ps at FF into ``mod2_tdata[12]``). The outline, hold-buffer, SLVT and clock-slew checks pass
(82.1 ps at most). Every mod_clk is within 350 ps (335.5 ps at most). core_clk insertion is
674.4 ps against 595 ps (640.7 ps before), with 75.0 ps of skew and up to 288.1 ps inside the
partition: the column of partitions is 18.9 um taller than the macro rows and reaches further
from the tree's root.

.. code-block:: text

   FAULT ss core_clk insertion is 674.4, over 595
   CLOCK TREES FAIL: 1 faults

Partition sign-off
------------------

The partition's whole run was made on these layouts at commit 9c64b8c, with the testbench from
before the stretch cases and the power sources of the previous outline (run
``stretch_cg_signoff``). It passed 26 checks and failed on mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 7940 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF FAIL dsync_cg (not signed off): 26 passed; failed: mutants

Setup is +23.0 ps at SS and hold +38.4 / +25.5 / +16.8 ps at SS / TT / FF in both modes;
utilization 58.28%, aspect 1.500, 9.29 mW on the workload at TT, coverage 99.49% of lines and
97.81% of branches. Five of the eight survivors lie in the offset table's lookup and turn
(``next_victim``, ``hit_index``, ``free_index``, the restart's clear and the sampled PID's bit
4), where a PID that misses its entry now often takes the stretch's told count anyway, and two in
the stretch's own drop handling (``drop_seen`` at the correction and at the fallback).

The partition's M6 pins meet the top's M7 straps at other points in the wider outline, so the
power sources were regenerated from the top's power grid (commit a5a36df). Bench, coverage,
mutants and drop were run again at that commit with the testbench of the stretch cases (run
``stretch_cg_final``).

Top sign-off
------------

The top's whole run on these layouts at commit a5a36df, ten threads, 1 h 46 min (run
``stretch_top_signoff``):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2987 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   FAIL  levels       0 of 1 items passed, 0 s
           fail dsync_cg: build/signoff/dsync_cg/report.json says FAIL
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 2.0895e+05 (at most 2e+05)
   SIGNOFF FAIL dsync_top (not signed off): 26 passed; failed: mutants, levels; open: goals

Setup is 0.0 ps at SS into a lockup latch and hold +12.6 ps at worst; the bench gives 25.000
Gb/s and 33.3 ns, 55 s for its runs; 172.04 mW. A new survivor lies in a bit of
``pcr_offset``'s upper loss bound, which no top run drives to a count that bound refuses.
