Release 1.0
===========

Release 1.0 is the design of commit 9fe4daf. We cloned that commit into a new folder, pointed
its ``build/`` at an empty folder and ran ``make signoff THREADS=8 SIGNOFF_THREADS=8`` once. Only
small single-thread jobs ran beside it. The run started at 03:29:41 and ended at 08:54:32, 5 h 25 min in
all:

================================================= ==========
phase                                             wall time
================================================= ==========
both levels to GDS, views and hand-off            43 min
partition, whole sign-off run                     57 min
top, whole sign-off run                           2 h 18 min
own checks                                        1 h 26 min
================================================= ==========

Both levels give SIGNOFF PASS, and their record checks pass against ``runs/signoff.csv``, so the
top's figures of the last whole run (record Top: whole sign-off run after the trunk placement),
which was made with ``--record``, are now judged. Every own check passes except the clock check,
which fails on core_clk insertion, 627.7 ps against 595 ps. ``make signoff`` therefore ends with
an error (status 2). The target stays in ``signoff/pending``, so the sign-off command's ``--release``
mode was not run, and the design is not signed off.

Layouts
-------

The fresh build repeats the earlier builds exactly. The partition's DEF, SPEF, netlist, abstract
and timing views are byte for byte those of its signed layout of commit 671feb8, and the top's
DEF, SPEF, netlist and database those of commit a71903e built at eight threads. The GDS files
differ only in the date fields that the merge writes into every structure.

Partition
---------

.. code-block:: text

   PASS  slack        33 of 33 items passed, 211 s
   PASS  routing      5 of 5 items passed, 372 s
   PASS  bench        15 of 15 items passed, 1126 s
   PASS  crossings    7 of 7 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 2263 s
   PASS  coverage     3 of 3 items passed, 2559 s
   PASS  ir           2 of 2 items passed, 2997 s
   PASS  gatesim      22 of 22 items passed, 3095 s
   PASS  mutants      2 of 2 items passed, 3430 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsync_cg: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   PASS  bench        24 of 24 items passed, 174 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    10 of 10 items passed, 2763 s
   PASS  mutants      2 of 2 items passed, 4490 s
   PASS  drc          3 of 3 items passed, 4501 s
   PASS  slack        39 of 39 items passed, 5918 s
   PASS  ir           2 of 2 items passed, 6549 s
   PASS  clocks       16 of 16 items passed, 7937 s
   PASS  routing      5 of 5 items passed, 8292 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dsync_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both reports equals that of the level's last whole run, except the time of the RTL
simulations. The top's bench runs took 42.2 s together, against 39.1 s in the last run and the 40
s that the verification plan allows them.

================================= ======================= =======================
figure                            dsync_cg                dsync_top
================================= ======================= =======================
setup, func SS                    +25.0 ps                +12.7 ps
hold, SS / TT / FF, func          +41.9 / +26.4 / +16.2   +34.6 / +23.4 / +13.5 ps
hold, SS / TT / FF, shift         +41.9 / +26.4 / +16.2   +34.6 / +23.4 / +13.5 ps
static drop, worst rail           0.26% (1.85 mV)         0.57% (3.99 mV)
power                             7.82 mW                 159.7 mW, partitions in
wire length                       162,640 um              823,972 um
die area (goal)                   8,271.6 um2 (8,300)     192,265 um2 (200,000)
placed cells                      30,511                  53,384
logic cells, synthesized          26,763                  28,468 (242,572 all levels)
coverage, lines and branches      99.5 / 97.1%            98.7 / 97.0%
mutants caught, full / control    28 of 30 / 18 of 20     27 of 30 / 18 of 20
================================= ======================= =======================

The top's mutant survivors are the four that the verification notes explain, and a fifth,
``|ev_sent`` stuck at 1 in the event bank gate of u_cg1's register block. It only keeps that gate
open: the counters add zero and the interrupt bits hold while no event comes, so no output
changes, but the command's proof of that did not finish within its time on the whole top.

Own checks
----------

.. code-block:: text

   FLAT TIMING PASS: func ss, 0 faults
   FLAT TIMING PASS: func tt, 0 faults
   FLAT TIMING PASS: func ff, 0 faults
   FLAT TIMING PASS: shift ss, 0 faults
   FLAT TIMING PASS: shift tt, 0 faults
   FLAT TIMING PASS: shift ff, 0 faults
   func   ss      setup  all       15.8      u_cg6/u_recovery.u_pace.g_flow[3].lc[2][6]$_SDFFE_PP0P_/D
   func   ss      hold   all       35.4      u_hdr_parse.beat[0]$_SDFFE_PP0P_/SI
   func   tt      hold   all       23.7      u_hdr_parse.look_id[31]$_DFFE_PP_/SI
   func   ff      hold   all       13.6      u_hdr_parse.look_id[31]$_DFFE_PP_/SI
   shift  ff      hold   all       13.6      u_hdr_parse.look_id[31]$_DFFE_PP_/SI
   ss core_clk insertion: 627.7 (limit 595, over)
   ss core_clk skew: 44.5 (limit 100, within)
   ss mod_clk1 in u_cg1 insertion: 344.6 (limit 350, within)
   ss core_clk in u_cg0 skew: 14.1 (limit 80, within)
   FAULT ss core_clk insertion is 627.7, over 595
   CLOCK TREES FAIL: 1 faults
   func ss dsync_top: worst clock-path slew 89.9 ps at u_ram4_0_u_macro_clock13873/A (limit 100)
   CLOCK SLEW PASS: 0 faults
   core 109.24 x 72.09 um, utilization 58.2% without fill (within a point of 58%)
   widest channel between hard blocks 11.91 um (at most 12.0 um)
   FLOORPLAN CHECK PASS: dsync_cg, 0 faults
   FLOORPLAN CHECK PASS: dsync_top, 0 faults
   dsync_cg hold buffers, % of standard-cell area: 2.2 (limit 8, within)
   dsync_top hold buffers, % of standard-cell area: 7.3 (limit 10, within)
   SLVT 8.9% of 30511 cells (at most 35%)
   SLVT 12.3% of 53384 cells (at most 35%)
   dsync_cg idle power, % of the workload's: 5.3 (limit 15, within)
   dsync_top idle power, % of the workload's: 7.3 (limit 15, within)
   cg, seed 1: SCAN PASS: 8 chains
   top, seed 1: SCAN PASS: 72 chains
   top_netlist, seed 1: xcheck dsync_top: 856 apb cycles and at least 1753 of each mod clock checked, 0 unknown outputs, 0 hung accesses

The flat rows are the worst over all clocks in ``build/checks/flat/report.txt``, and the rows of
mode shift at SS and TT equal those of func. Every modulator clock reached its partition's
registers in 317.1 to 344.6 ps at SS, and the partition's idle power was 0.421 mW against 7.880
mW, the top's with its partitions 5.340 mW against 73.200 mW. The four-state reset check passed
on the RTL and the final netlist of both levels with seeds 1 and 2. Every figure equals that of
run ``trunk_flat`` on the same layouts.

Not run
-------

* ``signoff run signoff/NAME.toml --release``, since ``signoff/pending`` lists core_clk insertion.
* No other check was skipped. DRC ran on the windows that the command draws (36 of 96 in the
  partition, 388 of 1,936 at the top).
