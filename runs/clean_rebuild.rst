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
