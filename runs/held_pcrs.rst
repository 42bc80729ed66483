Held PCRs
=========

After a frame lost at a size that the writer had to assume, the RTL of commit eabf5e0 told a
stretch's count only when a PCR that could show it was restamped, only from a PID with an entry,
and learned entries only at exact places, eight a group. PCRs whose place the stream had already
shown still left 2 to 26 us off, and the partition bench's ``table_overflow`` failed at seeds 1
to 3. This record covers the change, its review, the layouts of both levels and their sign-off.

Causes and changes
------------------

* Entries taken in turn. Sixteen PIDs with PCRs in a group took eight entries in turn, and a PID
  without its entry could not tell. The table now holds 16 entries a group.
* Entries learned only at exact places. A PID whose PCRs were placed only by told counts had no
  entry in the next stretch. A PCR placed by a told count, or by a held PCR's count, now creates
  the entry of a PID that has none. An entry that exists is rewritten only at an exact place or
  by the PID's own search within the bounds, so that a wrong count cannot move it.
* A count told only when its PCR was restamped. Each flow now holds, from its arrival, the first
  PCR with a known offset of each of the two newest runs between losses. A packet of an untold
  stretch searches with the nearer one held at its take, in an engine of its own beside the
  packet's own search, and the first count within the bounds places it.
* Heads released by an overdue anchor stood outside the stretch. ``pace_acc`` now hands over the
  carry that each such head was owed after the anchor's due time, and the head stands in its
  stretch, placed from that carry.

The first version (commit 155b4ce) went to a review from the requirements, the specification and
the RTL alone (design review, rows H5 to H14). It found five faults that commit 161ef29 mends:
the owed carry was one too many when the anchor fell due with pacc at half a packet or more, a
second run's PCR was never held while the first waited, a packet able to search itself never
used the held PCR, placing one packet time a cycle after a search could miss the packet's first
word, and a wrong told count could rewrite a good entry. Every place is now one product of the
count and the packet time, formed ahead of the correction cycle.

The reference model and its two harnesses follow the RTL bit for bit: ``run_tag.py`` passes 15 of
15 at seeds 1 to 5, with every new path reached, and ``run.py`` passes seeds 1 to 3. The stream
model's cases a and b give 81 ns.

Area
----

Synthesis gives 5,546.9 um2 and 7,815 registers against 4,686.0 um2 and 6,715 on eabf5e0, and
the scan-inserted netlist 6,117.1 um2. At 3:2 and 58% the partition is 131.22 x 87.48 um (was
120.69 x 80.46), and the top's square follows it (section Layouts).

Runs
----

Partition bench in the simulator built as the sign-off command builds it:

======================= ========================================= ===================================
run                     RTL of eabf5e0                            RTL of 161ef29
======================= ========================================= ===================================
``table_overflow``      FAIL at seeds 1 to 3: 7.2 to 16.2 us      PASS at seeds 1 to 8
``stretch_queued``      FAIL at seeds 1 to 3: 9.23 us             PASS at seeds 1 to 3
``stretch_learn``       FAIL at seeds 1 to 3: 7.49 us             PASS at seeds 1 to 3
``stretch_burst``       FAIL at seeds 1 to 3: 11.58 us            PASS at seeds 1 to 3
``stretch_underflow``   FAIL at seeds 1 to 3: 11.07 us            PASS at seeds 1 to 3
``stretch_turn``        FAIL at seeds 1 to 3: 10.39 us            PASS at seeds 1 to 3
``restamp_cases``       PASS without the cases above              PASS at seeds 1 to 3 with them
``recovery_cases``      PASS at seeds 1 to 3                      PASS at seeds 1 to 3
======================= ========================================= ===================================

Once the cases above joined ``restamp_cases``, the draws of the lost jump cases moved, and at
seed 2 ``base_jump_lost`` judged only two PCRs of flow 1's PCR PID in its fixed 100 us after the
loss, against the three it asks for. Every PCR judged lay within 48.4 ns. The case now runs 25
frames past the lost one (commit c29dc5a).

The aimed PCRs of the stretch runs lie 0.000 to 0.032 us off their flow's delay at seed 1, where
they lay 7.49 to 11.58 us off before.

Layouts
-------

Both levels were laid out on the RTL and flow of commit 161ef29, the partition at four to six
threads and the top at eight, on a machine shared with other runs. The floorplan of the top is
that of the layouts of eabf5e0, which follows the partition's width, so the top grew to 478.17 um
square (228,647 um2, 14.3% over its goal). The facing pairs (run record Facing pairs and
partition clock trunks) were merged into the flow after these layouts and taken out again once a
layout with this partition had missed setup and slew there (same record, section With the
partition of the held PCRs); that layout was 458.46 um square (210,186 um2).

The partition's whole sign-off run at commit 954ccc2 (eight threads, 2 h 37 min) ends in SIGNOFF
OPEN: 26 checks pass and mutants is open.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 525 s
   PASS  bench        16 of 16 items passed, 4654 s
           note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 5203 s
   PASS  gatesim      24 of 24 items passed, 7769 s
   OPEN  mutants      1 of 2 items passed, 9195 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN dsync_cg (not signed off): 26 passed; open: mutants

Eight of the eleven survivors of the full draw lie in the new logic: the offset table's turn and
lookup (the wrap of ``next_victim``, an entry's clear at its flow's restart, the flow match of
the lookup), a held PCR's field, the stretch's opening and its drop check, and the owed-carry
limit of one flow. The stretch runs each run on one flow, so a mutant of another flow's copy of
``pace_acc`` passes them. ``ev_reject``, ``lim_add`` and bit 4 of the sampled PID survived before.
The offset table case that turns the 16 entries, and the partition's extra run ``gear_steps``,
came after this run (commits 83ff46e and 19177a4).

============================== ===================== =====================
figure                         eabf5e0               161ef29
============================== ===================== =====================
partition, die                 120.69 x 80.46 um     131.22 x 87.48 um
partition, utilization         58.28%                58.42%
partition, setup / hold SS     +23.0 / +38.4 ps      +23.7 / +35.2 ps
partition, hold TT / FF        +25.5 / +16.8 ps      +26.1 / +16.2 ps
partition, hold buffers        1,440 cells, 2.1%     1,671 cells, 2.0%
partition, mutants (full)      22 of 30              19 of 30
top, die                       457.11 um square      478.17 um square
top, hold buffers              5,310 cells, 6.2%     5,028 cells, 6.1%
flat, func setup / hold SS     0.0 / +34.9 ps        +17.5 / +31.5 ps
flat, hold TT / FF             +22.9 / +14.3 ps      +20.8 / +12.7 ps
core_clk insertion, SS         674.4 ps              730.0 ps
mod_clk insertion, SS          335.5 ps at most      362.7 ps at most
============================== ===================== =====================

The top's whole run at commit fe8cce9 (ten threads) passes slack in both modes at SS, TT and FF,
bench (25.000 Gb/s, 33.3 ns, 95 s), gate simulation, crossings, LVS, DRC, grid, drop and power,
and fails on electrical:

.. code-block:: text

   PASS  bench        25 of 25 items passed, 325 s
   PASS  gatesim      24 of 24 items passed, 1876 s
   OPEN  mutants      1 of 2 items passed, 5723 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)
   FAIL  electrical   7 of 13 items passed, 6795 s
           fail slew/func/SS: 4 pins over; worst output11280/A 0.4019 ns (at most 0.32), output11305/A 0.399 ns
   PASS  slack        39 of 39 items passed, 6797 s
   PASS  ir           2 of 2 items passed, 7681 s

The four pins are the inputs of output-port buffers of ``mod2_tdata`` at the south edge, whose
nets from ``u_cg2`` grew with the die. The flow's own slew repair left them, and no ECO stage
was run for them (``signoff/pending``).
Its last checks (exceptions, constraints, clocks, routing, levels and goals) had not reported
when this record was written, so it has no verdict here. The whole run of this RTL and flow built
again (run record Clean rebuild) reported them: they pass, but for levels, open since the
partition's run is open, and the die-area goal, and that run ends in SIGNOFF OPEN.

The partition's run of bench, coverage, mutants and drop with the final testbench and the power
sources of the new outline (``held_cg_final``, four threads) passes bench (twelve runs in 77 s),
coverage (99.8% and 98.2%) and drop (0.31% VDD, 0.29% VSS against 1%), and its mutant check
catches 23 of 30 and 17 of 20: the offset table case that turns the 16 entries catches the table's
turn and clears.

Not run or not finished: the own checks' flat timing ran on these layouts, but the partition's
stages 2 to 7 were rebuilt in the shared build folder after the facing pairs were merged, until
the run was stopped; the final databases, views and GDS that sign-off read were not touched.
