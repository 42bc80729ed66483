Top: whole sign-off run at the final outline
============================================

The top at 438.48 um square (commit 92e8af9, built at eight threads) had its whole sign-off run
after the partition's (run record Partition: whole sign-off run at the final outline), at eight
threads, in 120 minutes. Its figures had been recorded in ``runs/signoff.csv`` from a partial run
of size, placement, power, slack, corners, constraints, exceptions, SDC and routing on the same
layout. It gave SIGNOFF PASS, the die-area goal and the partitions' own runs included:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 4883 s
   PASS  slack        39 of 39 items passed, 4886 s
   PASS  clocks       16 of 16 items passed, 6188 s
   PASS  ir           2 of 2 items passed, 6878 s
   PASS  routing      5 of 5 items passed, 7194 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dsync_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================= ======================= =======================
figure                            upright (ba96d56)       final outline (92e8af9)
================================= ======================= =======================
die                               512.73 um square        438.48 um square
die area (goal 200,000 um2)       262,892 um2             192,265 um2
utilization, blocks included      51.4%                   68.2%
setup, worst of all modes         +2.3 ps                 +20.3 ps
hold, SS / TT / FF                +37.5 / +22.7 / +13.0   +34.1 / +22.9 / +9.6 ps
hold buffers                      8.63%                   7.55%
port skew, SS                     34.6 ps                 38.5 ps
static drop, worst rail           0.77%                   0.53%
wire length                       848,127 um              832,912 um
power, partitions' own included   160.0 mW                159.8 mW
cells of both levels              240,929                 242,572
================================= ======================= =======================

The sign-off command's clock latency and skew count only the top's own registers (619.5 ps and
70.1 ps at SS). The project's own clock checks, which time both levels flat, still miss core_clk
insertion (625.1 ps against 595 ps), mod_clk1 (350.4 ps against 350 ps) and the clock-path slew
at the input of u_cg4's modulator pin buffer (101.4 ps against 100 ps in the flow's extraction of
the final database and in flat timing; the sign-off command's own extraction passed electrical).
These stay in ``signoff/pending``.
