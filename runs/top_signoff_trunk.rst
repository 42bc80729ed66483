Top: whole sign-off run after the trunk placement
=================================================

The top of commit a71903e (run ``trunk_top``, built at eight threads), with the modulator trunks
up the pin channel and the ECO's setup margin (record Modulator trunks up the pin channel), had its
whole sign-off run at eight threads, in 2 h 8 min of wall time and 14.6 GB at most. The partition
is its signed layout of commit 671feb8, rebuilt byte for byte, so its whole run (record Partition:
whole sign-off run at the final outline) stands for it. The run gave SIGNOFF PASS, the die-area
goal and the partitions' own runs included:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 2635 s
   PASS  drc          3 of 3 items passed, 4307 s
   PASS  electrical   13 of 13 items passed, 4428 s
   PASS  slack        39 of 39 items passed, 4430 s
   PASS  power        13 of 13 items passed, 5496 s
   PASS  clocks       16 of 16 items passed, 6743 s
   PASS  ir           2 of 2 items passed, 7139 s
   PASS  routing      5 of 5 items passed, 7672 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsync_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run was made with ``--record``, so it wrote its figures to ``runs/signoff.csv`` and did not
compare them with the file. Against the figures recorded for the top of 92e8af9 the cell area had
fallen by 2.8% (7,336.6 to 7,130.8 um2, 484 fewer hold buffers), beyond the 2% that the record
check allows. The record check has therefore not been judged on this layout. The next whole run
without ``--record`` judges it.

================================= ======================= =======================
figure                            top of 92e8af9          top of a71903e
================================= ======================= =======================
die area (goal 200,000 um2)       192,265 um2             192,265 um2
setup, worst of all modes         +20.3 ps                +12.7 ps
hold, SS / TT / FF                +34.1 / +22.9 / +9.6    +34.6 / +23.4 / +13.5 ps
static drop, worst rail           0.53%                   0.57%
wire length                       832,912 um              823,972 um
power, partitions' own included   159.8 mW                159.7 mW
logic cells of both levels        242,572                 242,572
coverage, lines and branches      98.7 / 97.0%            98.7 / 97.0%
================================= ======================= =======================

The logic cells are those of the synthesized netlists, which the trunk placement did not change:
28,468 at the top and 26,763 in each partition. The final layout of the top holds 53,384 placed
cells as the command counts them, and the partition's own run counted 30,511.

The worst setup path is the crossing from u_cg6's last scan chain to ``scan_out[55]`` in mode
func at SS, which the flow reads at +16.9 ps. The sign-off command's clock latency and skew count
only the top's own registers (625.2 ps and 71.2 ps at SS). The project's own clock check, which
times both levels flat, still misses core_clk insertion (627.7 ps against 595 ps, run
``trunk_flat``), which stays in ``signoff/pending``.
