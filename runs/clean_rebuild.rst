Clean rebuild
=============

``make signoff`` from a clean checkout of commit b337b03 built the top with the flow at the head of
main, which then held the facing macro pairs and the partitions' core_clk trunks (run record
Facing pairs and partition clock trunks). The partition's trunk buffers and the delay cells in
front of them named their output nets after themselves, so the top's final netlist held a cell
and a wire of one name, which the sign-off command's netlist reader refuses; the rtl, structure,
crossings, equiv, power, ir and gatesim checks failed on it, slack and hold failed, and the top's
figures no longer matched ``runs/signoff.csv``. Nets now take the cell's name with ``_y`` (commit
030f1fd), and every stage check refuses a net named as a cell: on a copy of the partition's
placement with one such net made by hand it failed (``1 nets named as a cell: _40500_``), and
passed without.

With the names apart, the facing pairs still missed setup and slew with the present partition
(run ``facing_held``, same record, section With the partition of the held PCRs), so the flow's
floorplan, tree, ECO and settings files went back to those of commit fe8cce9, which made the
layouts of run record Held PCRs (commit 2404089).

Layouts
-------

Both levels were built at eight threads on one machine: the partition and the top's synthesis in
an empty build folder, the top's stages from the floorplan on again after run ``facing_held``. The
partition (commit 030f1fd; its settings then differed from those of 2404089 in comments and one variable
that no partition stage reads) came out 131.22 x 87.48 um. The top (commit 2404089, against
that partition's views) came out 478.17 um square with 5,028 hold buffers (6.07%), as in run
record Held PCRs; its flow final report misses the slew limit at the same three output-port
buffers of ``mod2_tdata`` (392.4 ps at most at SS in the flow's own timing).

Partition sign-off
------------------

The partition's whole run (``rebuilt_cg_signoff``, six cores, 2 h 53 min, with ``--record``) ends
in SIGNOFF OPEN. Its 16 figures written to ``runs/signoff.csv`` equal those recorded from run
``held_cg_signoff`` to the last digit, cell area and wire length among them, so the rebuilt
partition is the layout signed off there.

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  bench        16 of 16 items passed        (the runs took 90 s in all)
   PASS  coverage     3 of 3 items passed          (99.8% lines, 98.2% branches)
   PASS  ir           2 of 2 items passed          (0.311% VDD, 0.294% VSS)
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed          (24 of 30, 80%; control 17 of 20)
   PASS  goals        6 of 6 items passed
   SIGNOFF OPEN dsync_cg (not signed off): 26 passed; open: mutants

The extra run ``stretch_flows`` caught the stretch's drop check (``pcr_offset.sv`` line 471),
which the design's own bench leaves: 23 of 30 by the bench alone. The survivors are one flow's
owed-carry limit (``pace_acc``), the lookup's flow match and a held PCR's field (``pcr_offset``),
``dv_filter``'s ``ev_reject``, ``rec_loop``'s ``lim_add`` and bit 4 of the sampled PID, and in the
control draw the told-count flow bit, ``axis_out``'s ``filling`` and ``gear_cnt``.

Top sign-off
------------

A run of the checks that had failed (``rebuilt_top_quick``: rtl, structure, parasitics, slack and
electrical, six cores, 49 min) passed rtl, structure, parasitics and slack (39 items) on the
rebuilt top, and left electrical open on its pending row. The top's whole run
(``rebuilt_top_signoff``, twelve cores, with ``--record``) then gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        25 of 25 items passed        (the runs took 69 s in all)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed          (22 of 30; the survivors of run
                                                    held_top_signoff)
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed         (slew 0.4019 ns at output11280/A at SS,
                                                    four mod2_tdata port buffers, pending)
   PASS  slack        39 of 39 items passed        (setup +8.7 ps, hold +12.3 ps)
   PASS  power        13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  ir           2 of 2 items passed          (0.59% VDD, 0.79% VSS)
   PASS  routing      5 of 5 items passed
   OPEN  levels       0 of 1 items passed          (the partition's report says OPEN)
   OPEN  goals        1 of 2 items passed          (die area 228,647 um2, pending)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dsync_top (not signed off): 25 passed; open: mutants, electrical, levels, goals

The run took 2 h 14 min. Its figures replace those of the layouts of commit eabf5e0 in
``runs/signoff.csv`` (die area 208,950 to 228,647 um2, cell area 7,044.9 to 6,910.9 um2, hold
slack 12.6 to 12.3 ps), and setup and hold equal those of ``rebuilt_top_quick``.
