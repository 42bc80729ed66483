Top: second whole sign-off run
==============================

The top was rebuilt at commit ba96d56 (run record Bank port gates and the modulator trunks) on
the partition's unchanged layout, and the whole sign-off command ran on it with ``--record``, on
six threads, in 2 hours 47 minutes. A first start was stopped after 18 minutes, when crossings
failed only on the stale pending rows of the old layout. Those rows went, and the run started
again at commit 3858479.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 2474 s
   PASS  lvs          7 of 7 items passed, 2728 s
   PASS  drc          3 of 3 items passed, 5951 s
   PASS  slack        39 of 39 items passed, 6503 s
   PASS  clocks       16 of 16 items passed, 7712 s
         pass port_skew/func/SS/core_clk 0.026539 ns (at most 0.044444), u_port2_1.ram_wd[31]$_DFFE_PP_/CLK
         at 0.602, mean 0.5755; 0 of 44 port registers over
   PASS  ir           2 of 2 items passed, 8961 s
   PASS  routing      5 of 5 items passed, 10018 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail dsync_cg: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL dsync_top (not signed off): 28 passed; failed: levels; not applicable: frozen,
   antenna, rebuilt, faults, record

Also passed: lock, size, structure, design, equivalence, bench, rtl, coverage, grid, placement,
gatesim, mutants, macros, parasitics, electrical, corners, power, constrained, exceptions, sdc and
goals.

The crossings check passes with the stitching that keeps a synchronizer's inner stage away from a
chain's passage to another tree, and the port skew of the scan-chain ends at SS fell from 144.9 to
26.5 ps with the bank ports in line with the rest of core_clk.

Levels
------

The levels check reads the partition's own run under ``build/signoff/dsync_cg``. That folder had
been emptied at the start of the session by a partition run that was started by mistake and
stopped, so no run of the partition's judged its GDS when the top's ran. For the same reason the
power check counted each partition by its Liberty alone:

.. code-block:: text

   note: the power of dsync_cg, fakeram7_2048x39 is only what Liberty and power.macro_mw state,
   if anything, so power and IR drop are estimates

Its figures, 97.2 mW and a static drop of 0.76% on VDD and 0.77% on VSS, leave out the
partitions' own power and are not the chip's. The run of commit 93b0345, with the partition's run
in place, read 160.2 mW and the bump-grid run 0.97% and 0.83%. The partition's whole run followed
this one (run record Partition: whole run on the unchanged layout), and a whole run of the top
after it is the next step. The command's own help says to run a hardened block whole first, then
the top.

Figures
-------

============================= ======================== =========================
figure                        commit 93b0345           commit ba96d56
============================= ======================== =========================
setup slack, SS               +8.5 ps                  +2.3 ps
hold slack, SS / TT / FF      +11.1 ps (FF)            +37.5 / +22.7 / +13.0 ps
port skew, core_clk, SS       144.9 ps                 26.5 ps
clock skew of its registers   not recorded             66.0 ps
top cell area                 7,423 um2                7,753 um2
synthesized cells             28,323                   28,323
============================= ======================== =========================

The setup slack is that of the top with the partition's views. The worst path at SS is the
functional budget of a scan output, ``scan_out[55]`` from ``u_cg6/scan_out[7]``, and the worst
register path meets setup by +60.6 ps. The figures are in ``runs/signoff.csv`` from this run.
