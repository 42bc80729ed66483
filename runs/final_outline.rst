Closure at the final outline
============================

At RTL freeze the outline joined the specification's limits: the partition at most 8,300 um2,
the top at most 200,000 um2 and square. The signed layouts of 306c0a1 were 8,737 um2 and 262,892
um2 (512.73 um square). Four upright partitions stood in one column of 473 um in each half against
339 um of macro rows, and the die was squared with empty margins. The partition had been sized
from its scan-inserted netlist plus 15% at 58%, and stood at 54% when finished.

Changes
-------

* The partition lies flat, 3:2 within a site (111.40 x 74.25 um), its core grown by the 7.5% that
  the last layout added to the scan-inserted area. Its final layout stands at 58.2%.
* The top keeps its double tiles. The four flat partitions of each half stand in one column
  within the two macro rows, with 5.4 um pin channels, and the two halves set the side of 438.48
  um. The band takes the 95.6 um of height that the tiles leave.
* The partition's port budgets were derived again from the new distances (specification, section
  Port budgets of the partition), which needed a new synthesis of the partition.
* Every clock path is held to 100 ps, the tree builder aims at 37.5 ps at the leaves, root chains
  start with a BUFx12f, and the ECO stage buffers a partition clock pin whose extracted slew is
  over 90 ps.
* Hold is repaired after the tree and in the new ECO stage on the extracted routes, no longer on
  the global routes.
* At the top, rows stop 6 um above and below the hard blocks, so the stack gaps and the gap
  between the macro rows hold no cells.

Runs that decided something
---------------------------

The first flat partition (110.32 x 74.52 um, 58.5%) and a top on it (436.32 um square) closed
the flow's timing at SS with +3.5 ps and routed clean, with 4.32% hold buffers against 8.63%
before. Its extracted routes showed two faults that the new limits catch. Four data inputs over
the partitions reached 357 to 451 ps of slew against the libraries' 320 ps, since the ECO then
repaired no slews, and ``u_cg4/mod_clk`` reached 102.2 ps against the new 100 ps:

.. code-block:: text

   load_slew33950/A                      320.00  451.27 -131.27 (VIOLATED)
   rebuffer7992/A                        320.00  409.61  -89.61 (VIOLATED)
   u_cg4/mod_clk                         100.00  102.21   -2.21 (VIOLATED)

The review of the new plan then moved the partition's outline to 3:2 within a site and raised
four budgets (design review, section Review of the final outline), which needed a new partition
and a new top. Its partition (111.40 x 74.25 um, 58.2%, setup +15.8 ps, hold +16.3 ps at FF in
the flow) is the one signed off.

The first top on it built a core_clk tree some 25 ps later than the trial's, with the upper
levels driving 30 to 37 fF at 57 to 63 ps a stage against 13 to 20 fF before. Three variants of
the tree (a BUFx24 root, a lower slew aim, a 60 ps skew limit) all came out later still (600 to
608 ps at the latest register on the estimates against 591 ps), so the tree was kept. Its ECO
stage put two pin buffers in front of ``u_cg1/mod_clk`` (101.4 ps) and ``u_cg4/mod_clk``
(126.1 ps), 74 slew buffers, 102 setup buffers and 812 hold buffers, and the router then left 45
markers, on a second call too, all at the two places where a pin channel crosses the gaps between
the macro rows and between two partitions:

.. code-block:: text

   [WARNING DRT-9910] 45 violations are left after 10 rounds; this call does not close the route.
   16 Short, 18 Lef58EolKeepOut, 9 Lef58SpacingEndOfLine, 1 Metal Spacing, 1 Cut Spacing,
   on M2 and M4 at x 272 to 289 um, y 166 to 175 um, and on M6 at x 170 and 268 um

Placing the ECO's cells again with a free site on either side left 31 markers, with two sites 37.
Without the slew repair on the extracted routes the ECO routed clean, but the final top then
missed setup by 121 ps at SS, on a net of ``ts_now`` into partition 6 that the router had
detoured to 41.6 fF between two buffers 28 um apart, both standing where the pin channel meets
the stack gap:

.. code-block:: text

     1   41.6  116.9   48.0 1003.8 v load_slew38546/Y (BUFx3_ASAP7_75t_L)
     1    4.4   42.9  241.2 1245.1 v load_slew42735/Y (BUFx2_ASAP7_75t_SL)
                            -121.0   slack (VIOLATED)

Those gaps carry the wires to the partitions' north and south pins, and the cells in their rows
took the tracks. With rows stopping 6 um above and below every hard block (commit 92e8af9) the
gaps hold no cells, the ECO routes clean without a slew repair, and the top closes. The price is
a later core_clk tree, since its buffers for the partitions' north-edge clock pins and for the
south row's port gates now stand in the pin channels: 369 to 649 ps on the placement estimates
against 312 to 591 ps. A variant with 3 um was stopped unfinished for the sign-off runs.

Results
-------

The final layouts are the partition of commit 671feb8 and the top of commit 92e8af9, built at
eight threads (the top's sign-off run reads the top from that build). The own checks ran on them
(``make flat-timing``, then the checks of ``make check-targets``), extracted and with clocks
propagated, the partition's netlist and parasitics in all eight instances.

.. code-block:: text

   FLAT TIMING PASS: func ss, 0 faults        (setup +15.8 ps, hold +34.7 ps)
   FLAT TIMING PASS: func ff, 0 faults        (hold +10.5 ps at u_ram4_0.u_macro/wd_in[8])
   FLAT TIMING PASS: shift ss, 0 faults       (hold +31.6 ps)
   FAULT ss core_clk insertion is 625.1, over 595
   FAULT ss mod_clk1 in u_cg1 insertion is 350.4, over 350
   FAULT func ss: u_cg4_mod_clk_buffer39972/A (BUFx12f_ASAP7_75t_R) slew 101.4 ps, over 100
   core 109.24 x 72.09 um, utilization 58.2% without fill (within a point of 58%)
   die 438.48 x 438.48 um
   widest channel between hard blocks 11.91 um (at most 12.0 um)
   dsync_top hold buffers, % of standard-cell area: 7.5 (limit 10, within)

========================================= ======================== ========================
figure                                    upright outline          final outline
========================================= ======================== ========================
partition die                             76.68 x 113.94 um        111.40 x 74.25 um
partition die area (goal 8,300 um2)       8,737 um2                8,272 um2
partition utilization                     54.7%                    58.2%
top die (goal 200,000 um2)                512.73 um, 262,892 um2   438.48 um, 192,265 um2
widest gap between hard blocks            11.99 um                 11.91 um
flat setup, func SS                       +6.9 ps                  +15.8 ps
flat hold, func SS / TT / FF              +37.8 / +22.9 / +13.2    +34.7 / +23.3 / +10.5 ps
flat hold, shift SS / TT / FF             +15.7 / +22.0 / +13.2    +31.6 / +23.3 / +10.5 ps
TNS, flat, both modes                     0                        0
hold buffers, partition / top             2.2% / 8.63%             2.20% / 7.55%
core_clk insertion / skew, flat SS        596.2 / 60.6 ps          625.1 / 44.5 ps
mod_clk insertion, flat SS                327.4 to 351.9 ps        314.4 to 350.4 ps
skew in a partition domain, SS            16.2 ps                  14.1 ps
worst clock-path slew, SS                 157.2 ps (no limit)      101.4 ps (limit 100)
static drop, partition                    0.33%                    0.26%
wire length, partition                    157,954 um               162,640 um
power, partition (sign-off)               7.85 mW                  7.82 mW
========================================= ======================== ========================

Both levels then passed the whole sign-off command on these layouts, the partition in 61 minutes
and the top after it in 120 minutes at eight threads (run records Partition: whole sign-off run
at the final outline and Top: whole sign-off run at the final outline):

.. code-block:: text

   SIGNOFF PASS dsync_cg: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsync_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================================= ======================== ========================
sign-off figure, top                      upright outline          final outline
========================================= ======================== ========================
setup / hold                              +2.3 / +13.0 ps          +20.3 / +9.6 ps
static drop                               0.77%                    0.53%
wire length                               848,127 um               832,912 um
power, partitions' own included           160.0 mW                 159.8 mW
========================================= ======================== ========================

Idle power stands at 5.3% of full load in the partition (0.421 against 7.880 mW) and 7.4% at the
top with its partitions (5.39 against 73.30 mW). The scan shift through all 72 chains (52,647
flip-flops) and the four-state reset check pass on the final netlists of both levels.

Open
----

* core_clk insertion misses by 30.1 ps and mod_clk1 by 0.4 ps, and the pin buffer of u_cg4's
  modulator clock sees 101.4 ps at its input. The next step is to put that buffer midway along the
  last stretch, not at the pin, and to give the tree room for the partitions' clock pins in the
  stack gaps (a narrow row band for clock cells only) rather than none.
* The top's hold buffers rose from 4.3% on the first flat top to 7.5%, with the later tree.
