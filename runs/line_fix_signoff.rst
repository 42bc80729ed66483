Sign-off of the mended line
===========================

Commit bfa38cb mends the line of the packets (specification, section Line of the packets), which
``restamp_cases`` had found faulty from seed 3 on the layouts of commit 6e22126. This record
covers the layouts of both levels on that RTL, their whole sign-off runs, the project's own
checks on them, and a change of the partition bench that cut its build time.

Partition bench build
---------------------

The partition's last whole run had taken 3 h 59 min, most of it in builds of the bench. One
function held the bench's main process. It had 200,599 lines of C++, because the process called
``run_recovery_case`` and ``run_restamp_cases`` from six places each and the simulator expands a
task at every call. One build took 72 minutes on one core at -Os. In CI the coverage build of
the partition ran beside the mutants and passed the sign-off command's hour, so CI failed:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 3972 s
           error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

Commit c29c0c7 calls each of the two tasks once, with the cases that the test selects as a mask.
The function has 104,437 lines, and the bench builds in 18 minutes. Both builds ran 46 runs
(twelve tests at seeds 1 to 3 and ten more at seed 1) and printed the same lines, apart from the
bench's file name and the wall time. ``table_overflow`` fails the same way on both (11.41 us at
seed 1). CI now starts the partition's coverage in a lane of its own, and the partition's
configuration sets ``patience = 3``. The partition's whole run was started once on the commit
before, and stopped after 50 minutes to run on this one.

Partition
---------

The partition was laid out on the RTL of commit bfa38cb with the layout flow of commit c527040 at
eight threads (run ``line_fix_cg``, record Partition layout of the mended line: partial sign-off
run). Its whole sign-off run at commit c29c0c7, with ``--record`` at eight threads, took 1 h 57
min and passed:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 324 s
   PASS  equiv        5 of 5 items passed, 1117 s
   PASS  rtl          6 of 6 items passed, 3013 s
   PASS  coverage     3 of 3 items passed, 3927 s
   PASS  bench        16 of 16 items passed, 3938 s
           note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed, 5864 s
   PASS  gatesim      24 of 24 items passed, 6385 s
   PASS  mutants      2 of 2 items passed, 7010 s
           note: survivor 5 (all): rtl/cg/dv_filter.sv:367: ... ev_reject
           note: survivor 15 (all): rtl/cg/pcr_offset.sv:62: u_offset.pid[4] inverted ...
           note: survivor 16 (all): rtl/cg/rec_loop.sv:133: ... lim_add[3] inverted ...
           note: survivor 90 (control): rtl/cg/pace_acc.sv:230: bit 4 of 'fresh[f] + 6'd1'
             stuck at 1, in the logic of u_recovery.u_pace.g_flow[1].fresh_t
           note: survivor 98 (control): rtl/cg/axis_out.sv:35: u_output.filling stuck at 0
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsync_cg: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record

=============================== ======================= =======================
figure                          RTL of 6e22126          RTL of bfa38cb
=============================== ======================= =======================
verdict                         FAIL (gatesim)          PASS
setup, worst                    +23.5 ps                +28.0 ps
hold, worst                     +15.5 ps                +15.8 ps
cells, of the core              5,077.1 um2, 57.9%      5,125.8 um2, 58.5%
synthesized cells               29,881                  30,276
static drop, worst rail         0.24%                   0.28%
power, workload at TT           8.42 mW                 8.54 mW
wire length                     183,539 um              178,630 um
mutants caught, all / control   27 of 30, 17 of 20      27 of 30, 18 of 20
coverage, lines / branches      passed                  99.3 / 97.5%
bench runs together             87 s                    71 s
PCR_AC / PCR_FO in the bench    5.1 ns / 4.46 ppm       5.1 ns / 4.46 ppm
=============================== ======================= =======================

Survivor 90 is new. It sets bit 4 of flow 1's count of carries since the reference anchor fell
due whenever that count steps, which moves the place of a head released from the earlier line.
No PCR of the partition bench's runs moved with it. The clock-recovery unit check, which compares
the RTL with the model in every cycle, catches it in a copy of the RTL with that one change
(``fr1 rtl 0x11 model 0x1`` at cycle 36,814 of seed 1), but the sign-off command's mutant check
runs only the bench. It is listed as a weakness of the bench (verification notes, section Checks
for the mutant survivors).

Top
---

The top was laid out on that partition at four threads in 55 minutes (run ``line_fix_top``). Its
flow's final report meets timing at every corner (setup 0.0 ps at SS into a lockup latch, hold
+31.9 / +19.4 / +13.0 ps at SS / TT / FF), the router's DRC report is empty, and hold buffers
take 4,311 cells, 5.2% of the standard-cell area.

Top sign-off
------------

The top's whole sign-off run on these layouts, at commit c29c0c7 with ``--record`` at ten threads,
took 2 h 14 min and passed. Its levels check read the partition's report above:

.. code-block:: text

   PASS  bench        24 of 24 items passed, 223 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    12 of 12 items passed, 1029 s
   PASS  gatesim      22 of 22 items passed, 1219 s
   PASS  lvs          7 of 7 items passed, 2346 s
   PASS  grid         7 of 7 items passed, 3143 s
   PASS  mutants      2 of 2 items passed, 3513 s
   PASS  drc          3 of 3 items passed, 4050 s
   PASS  slack        39 of 39 items passed, 5345 s
   PASS  power        13 of 13 items passed, 5644 s
   PASS  clocks       16 of 16 items passed, 6872 s
   PASS  ir           2 of 2 items passed, 7550 s
   PASS  routing      5 of 5 items passed, 8041 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dsync_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ======================= =======================
figure                          RTL of 6e22126          RTL of bfa38cb
=============================== ======================= =======================
verdict                         not run whole           PASS
setup, worst (SS)               +10.4 ps                0.0 ps, into a lockup latch
hold, SS / TT / FF              +33.0 / +21.8 / +14.3   +31.4 / +19.1 / +12.8 ps
cell area, standard cells       7,125.4 um2             7,024.8 um2
synthesized cells               28,286                  28,310
static drop, VDD / VSS          0.64% at worst          0.52% / 0.68%
power, workload at TT           162.96 mW               166.36 mW
wire length                     869,486 um              876,107 um
mutants caught, all / control   26 of 30, 16 of 20      26 of 30, 16 of 20
coverage, lines / branches      passed                  98.2 / 96.1%
bench runs together             not recorded            65 s
=============================== ======================= =======================

The setup figure at SS is the path from ``u_port2_1.ram_ce`` into the lockup latch
``scan_lockup_20``, which the flow meets at exactly 0.0 ps; it is +72.3 ps at TT.

Own checks
----------

The project's own checks ran on both final layouts (run ``line_fix_flat``). Flat timing passes in
func and shift at SS, TT and FF, with hold +31.9 / +19.4 / +13.0 ps. The clock check fails on
core_clk alone:

.. code-block:: text

   ss core_clk insertion: 611.6 (limit 595, over)
   ss core_clk in u_cg7: 257.6 of the insertion within the partition
   ss mod_clk2 in u_cg2 insertion: 338.8 (limit 350, within)
   FAULT ss core_clk insertion is 611.6, over 595
   CLOCK TREES FAIL: 1 faults

Every modulator clock is now within 350 ps (358.0 ps at worst on the layouts of commit 6e22126),
and core_clk is 611.6 ps against 697.7 ps there. The latest sinks are the partitions' register
port flip-flops (``u_regs.wdata_q``) and the south macro row's clock pins (603.5 ps).
Clock-path slew (84.6 ps at worst), outline, hold buffers (2.0% and 5.2%), SLVT (9.9% and 12.5%)
and idle power (4.7% and 6.8% of the workload's) pass. The scan shift passes through the
partition's 8 chains (6,280 flip-flops) and the top's 72 (57,743), and the four-state reset check
passes at seeds 1 and 2 on the RTL and on both netlists.
