Partition: whole sign-off run at the final outline
==================================================

The flat partition (111.40 x 74.25 um, 8,271.6 um2 against the goal of 8,300) was built from
synthesis with the budgets of the reviewed plan, and its whole sign-off run on that layout gave
SIGNOFF PASS. The flow of commit 671feb8 built it. The ECO stage of commit 37f5b9b no longer
repairs slews, which changes nothing here: the partition's slew repair on its extracted routes
found no net to repair.

The first whole run on this layout failed two checks, both faults of the run's inputs rather
than the layout. The VSS feed points had been spliced into the configuration from the new top's
power grid by a script that stopped at the first inner bracket, so one point of the upright
outline stayed, and the figures in ``runs/signoff.csv`` were those of the upright outline:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 2082 s
           error drop/VSS: power.sources: ['M6', 10.016, 77.193] lies on no wire of VSS
   FAIL  record       14 of 17 items passed, 0 s
           fail die_area_um2: 8271.6, recorded as 8736.9 (within 175)

With the whole lists of both rails and the figures of the first run recorded, the second run
(61 minutes at six threads) passed:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 281 s
   PASS  ir           2 of 2 items passed, 2335 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsync_cg: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

================================= ======================= =======================
figure                            upright (306c0a1)       flat, final outline
================================= ======================= =======================
die                               76.68 x 113.94 um       111.40 x 74.25 um
die area                          8,736.9 um2             8,271.6 um2
utilization                       54.7%                   58.2%
setup, worst of all modes         +25.2 ps                +25.0 ps
hold, FF                          +16.0 ps                +16.2 ps
hold buffers                      2.2%                    2.20%
core_clk tree in the partition    276 to 286 ps (tree)    276 to 288 ps (tree)
static drop, worst rail           0.33%                   0.26%
wire length                       157,954 um              162,640 um
power (sign-off)                  7.85 mW                 7.82 mW
clock-pin slew                    not limited             27.2 ps (limit 100)
================================= ======================= =======================

The drop is taken at the feed points of u_cg0 and u_cg2, whose pins lie furthest from a crossing
of the top's M7 straps on both rails. The tree delays are the tree builder's own at SS.
