Restamp on the line: four more cases
====================================

The RTL of commit bfa38cb restamps each PCR for its packet's place on the flow's line, and both
levels passed sign-off on it (run record Sign-off of the mended line). Four cases still left PCRs
microseconds to a millisecond off the PCR PID's implied delay. Each now has a run in the
partition bench (verification notes, section Runs), and this record covers the RTL change that
mends them and the new layouts of both levels.

Causes and changes
------------------

* A first start locked at its first loop end at gear 0 when GEARS was above 0, even before its
  first anchored packet was taken, so packets without a place left after the lock.
  ``dv_filter`` now waits for the first anchored take at any gear, and keeps a loop end at gear
  0 in that time for the take.
* The PCR PID took ``C = K`` against the anchors' line whenever ``K`` lay in [-2^16, 2^16). After
  a lost splice of its own program, its next PCRs were put back on the old line. It now takes
  its exact place like any other packet, and without one only a whole number of packet times
  from ``K``, which a jump of its time base does not give.
* A packet after a loss of assumed size had no place until the next anchor fell due and was
  taken, so a PID's entry decided, and a jump near whole packet times was taken for a loss. A
  head now takes its place from the oldest anchor queued behind it when no loss lies between
  them, whether or not that anchor has fallen due (``line_rem`` in ``pace_acc``).
* The entries' match tried up to seven packet times; it now tries up to 31, the range of a
  place.

The change adds 15 flip-flops for ``line_rem`` and four for the lock. Synthesis gave 4,369.4 um2
against 4,333.2 um2, which the partition's floorplan put at 59.4% of the widest outline's core.
The core margin went from two rows to one, which the outline's pin stubs allow, so the core is
115.236 x 76.95 um.

Runs
----

Partition bench in the simulator that the sign-off command uses, on the RTL of commit bfa38cb
(seeds 1 and 2) and on that of commit d301468 (seeds 1 to 3):

==================== ========================================= ===================================
run                  RTL of bfa38cb                            RTL of d301468, seeds 1 to 3
==================== ========================================= ===================================
``gear_lock``        FAIL: locked 3.87 us (seed 1) and 14.41   PASS, lock 60 ns before word 2,
                     us (seed 2) before word 2 of the first    every PCR within 15.3 ns
                     anchored packet; PCRs 6.04 us off
``pcr_pid_splice``   FAIL: PCR PID's PCRs 1,081.5 us (flow 0)  PASS, within 70.8 ns
                     and 379.6 to 571.1 us (flow 1) off
``near_packet_jump`` FAIL: PID 0x200 12.00 us off              PASS, within 7.9 ns
``loss_total``       FAIL: 16.80 us (flow 0) and 24.02 us      PASS, within 81.0 ns
                     (flow 1) off
``restamp_cases``    PASS                                      PASS
``recovery_cases``   PASS                                      PASS
``programs``         PASS                                      PASS with the bench of 14447bc; on
                                                               that of the merge before it, the
                                                               PCR PID 26.5 to 28.2 ticks off the
                                                               schedule after a TARGET_DELAY write
``table_overflow``   FAIL, 11.38 us                            FAIL, 11.37 to 11.41 us (listed
                                                               miss)
==================== ========================================= ===================================

The other partition runs (workload, provision, disable, loss, wrap, clock_offset, resets, ecc,
gap_release) pass at seeds 1 to 3 on the new RTL. The ``programs`` run checked that the PCR PID
takes a new TARGET_DELAY at once, which was the listed limit of the design review's row P5; the
PCR PID now follows it from the first new anchor, as the other PIDs and the packets do, and the
run judges it so. The clock-recovery unit check (``tests/recovery/run.py``, seeds 1 to 3) and
the tag check (``tests/recovery/run_tag.py``) compare the RTL with the model in every cycle and
pass. ``table_overflow`` fails as before: a PID without an entry, after a wrong count and with no
anchor behind its packet, keeps the writer's count.

Layouts
-------

Both levels were laid out again on the RTL of commit d301468 with the flow of commit d64496b at
eight threads, the partition in 14 minutes and the top in 70. The flows' final reports:

=============================== ======================= =======================
figure                          RTL of bfa38cb          RTL of d301468
=============================== ======================= =======================
partition setup at SS           +22.0 ps                +19.6 ps
partition hold, SS / TT / FF    +40.5 / +25.9 / +15.2   +35.3 / +25.6 / +16.4 ps
partition cells, of the core    5,159 um2, 58.9%        5,160.8 um2, 58.2%
partition core_clk latency      up to 258 ps            up to 305 ps
top setup at SS                 0.0 ps (latch)          0.0 ps (latch)
top hold, SS / TT / FF          +31.9 / +19.4 / +13.0   +35.1 / +20.8 / +13.4 ps
top hold buffers                4,311 cells, 5.2%       4,516 cells, 5.29%
router DRC, both levels         empty                   empty
=============================== ======================= =======================

The partition's core is one row wider and taller inside the same outline, so its cells stand at
58.2%. Its core_clk tree reaches up to 305 ps inside the partition, against 258 ps before, which
will add to the flat core_clk insertion that already misses its target.

The project's own checks on these layouts (run ``line_cases_flat``): flat timing passes in func
and shift at SS, TT and FF, and the outline checks pass (58.6% by the flow's count, widest
channel 11.89 um). Three clock limits fail:

.. code-block:: text

   FAULT ss core_clk insertion is 640.7, over 595
   FAULT ss mod_clk1 in u_cg1 insertion is 351.0, over 350
   FAULT func ss: u_ram2_1_u_macro_clock14559/A (BUFx6f_ASAP7_75t_R) slew 100.1 ps, over 100

The first two are the open clock insertion item, now later by the partition's longer tree; the
slew is new, on the top's macro clock tree. Hold-buffer, SLVT and idle-power checks were not run.

The partition's whole sign-off run on these layouts erred on ``ir``: its power sources were those
of the two-row core, 0.27 um off the straps of the one-row core. The sources were regenerated
with ``scripts/crossing_sources.py`` from the new top's DEF. The top's sign-off run has not been
made.

Benches for the sign-off
------------------------

The CI run of commit 7ce7da1 failed on the top bench's ``loss`` run, which also stopped the top's
coverage and mutant checks:

.. code-block:: text

   BENCH FAIL flow 0 packet 673: PCR corrected by 3 ticks, 6.7 expected from its schedule

The top bench still expected the PCR PID to take a lowered TARGET_DELAY at once, as the RTL before
d301468 did. The PCR PID is now placed like any other packet, and the write of the lock section
comes with no anchor before the next restart, so every PID keeps the schedule of the alignment
(commit 8e92b5c). The largest error against the schedule is then 0.75 ticks over 410 PCRs.

The partition's whole run on these layouts caught 25 of 30 mutants of its full draw, one short of
the 26 it needs. Two survivors lay in the new logic, which only the four new runs reached, and
those ran outside the sign-off command's twelve runs. ``recovery_cases`` and ``restamp_cases``
now hold the four cases, the implied delay of a placed PCR is held to 205 ns, and ``loss_total``
ends with an early anchor past a loss (commits 6aed427 and 673055d). On the mutated design
``restamp_cases`` fails on both survivors. The top's mutant check on the new RTL caught 25 of 30
as well (``--only mutants``, 89 min at three threads). A twelfth top run, ``restamp``, loses two
frames of one flow in each group with their size assumed wrongly, and fails on the survivor that
inverts a reader's header tag for row 1 (commit a01ed16). The other survivors of both draws and
why no run sees them are in the verification notes.

Clock tree trial
----------------

The top was laid out once more, in a build of its own, with two changes aimed at the clock
misses:

* The driver of a net that a macro's clock buffer hangs on was made a BUFx16f at least. The net
  of u_ram2_1's buffer had a BUFx12f driving two macro buffers and four tree buffers.
* Trunk buffers weaker than the settings' trunk buffer were made BUFx12f. The trunks of
  mod_clk1 and mod_clk5 each had a BUFx4 between two BUFx24s, driving 69 um of trunk, and were
  the two latest modulator clocks.

The partition's back end ran again with the changed scripts and gave the same files byte for byte.
At the top, mod_clk1 and mod_clk5 came out at 329.2 and 329.5 ps in the clock tree stage's
estimate (361.1 and 361.4 ps before), and the final report showed no slew over the limit. The ECO
stage, though, left one output of the modulator bus short of hold in shift mode at FF:

.. code-block:: text

   Startpoint: u_cg2 (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: mod2_tdata[25] (output port clocked by scan_clk)
                             367.9   data arrival time
                             372.3   data required time
                              -4.4   slack (VIOLATED)

On the layout in use the ECO had put five hold buffers on that path (+69.8 ps). The trial was not
taken on, since the top's sign-off must run on a layout that meets hold, and the scripts stay as
they were. The two changes and a hold repair that holds through the final routes remain the next
step for the two clock misses.

Partition sign-off
------------------

The partition's whole run at commit 8200240, on the layout of run ``line_cases_cg`` with the
power sources of commit 7ce7da1, ran with ``--record`` at ten threads in 1 h 42 min and passed:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 259 s
   PASS  bench        16 of 16 items passed, 2437 s
           note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 2690 s
   PASS  equiv        5 of 5 items passed, 2941 s
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  ir           2 of 2 items passed, 4614 s
   PASS  gatesim      24 of 24 items passed, 5664 s
   PASS  mutants      2 of 2 items passed, 6092 s
           note: survivor 5 (all): rtl/cg/dv_filter.sv:368: ... ev_reject
           note: survivor 15 (all): rtl/cg/pcr_offset.sv:63: u_offset.pid[4] inverted ...
           note: survivor 16 (all): rtl/cg/rec_loop.sv:133: ... lim_add[3] inverted ...
           note: survivor 91 (control): rtl/cg/pace_acc.sv:222: ... head_gap
           note: survivor 97 (control): rtl/cg/axis_out.sv:35: u_output.filling stuck at 0
           note: survivor 102 (control): rtl/cg/dv_filter.sv:444: ... gear_cnt
   SIGNOFF PASS dsync_cg: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record

================================ ================================= =================================
figure                           RTL of bfa38cb (c29c0c7)          RTL of d301468 (8200240)
================================ ================================= =================================
setup at SS                      +28.0 ps                          +26.1 ps
hold, SS / TT / FF, both modes   +40.0 / +25.4 / +15.8 ps          +35.1 / +25.4 / +16.4 ps
cells, of the core               5,125.8 um2 of 8,763.9 (58.5%)    5,160.8 um2 of 8,867.4 (58.2%)
synthesized cells                30,276                            30,804
static drop                      0.28%                             0.28%
power, workload                  8.54 mW                           8.54 mW
coverage, lines / branches       99.3% / 97.5%                     99.5% / 98.1%
mutants, full / control          27 of 30 / 18 of 20               27 of 30 / 17 of 20
bench PCR_AC / PCR_FO            5.1 ns / 4.5 ppm                  35.2 ns / 22.1 ppm
================================ ================================= =================================

The bench's PCR_AC and PCR_FO are the workload run's. The PCR PID is now restamped for its
packet's place like any other PID, so its PCRs carry the rounding of the carries again, and the
workload gives the figures of the release run (35.2 ns and 22.1 ppm, verification notes, section
Status of the partition testbench). PCR_FO there is a 1 ms fit, which that rounding dominates;
the model's long runs give the frequency figure. The own checks on the partition's layout pass:
the four-state reset check on RTL and netlist at seeds 1 and 2, the scan shift through its 8
chains (6,299 flip-flops), hold buffers (2.0%), SLVT (10.3%) and idle power (4.8% of the
workload's 8.60 mW).

Top sign-off
------------

The top's first whole run on the layout of run ``line_cases_top``, at commit b93cd65, failed on
one item. Every other check passed, among them setup (0.0 ps at SS, into a lockup latch), hold
(+12.5 ps at FF) and power (166.04 mW):

.. code-block:: text

   FAIL  electrical
           port_buffers: 2 ports meet logic with no buffer or pad between: eth_rst_n, eth_tvalid

The placement buffers every port, but its setup repair had moved the loads of ``eth_rst_n`` (one
AND2) and ``eth_tvalid`` (14 cells) back onto the port nets. The ECO stage now gives every input
whose net reaches a cell other than a buffer a BUFx4, the port's driver in sign-off, beside its
pin; that buffer takes all of the port's loads, and the port's net is kept from the repairs that
follow (commit 8a886ae). The partition has no such port, and its ECO database came out the same
byte for byte.

The same ECO stage now also takes the two clock misses of run ``line_cases_flat`` (commit
6fcbdf4). A trunk buffer weaker than the settings' BUFx12f becomes one, and the root delay
buffers stay as they are. The tree builder had left a BUFx4 between two BUFx24s on the trunks of
mod_clk1 and mod_clk5, and the roots of mod_clk3 and mod_clk7 were BUFx10s. A clock buffer whose
net has a pin over 90 ps at SS on the extracted routes becomes one size stronger, and the one
such net, that of the macro clock buffer ``u_ram2_1_u_macro_clock14559``, got a BUFx16f for its
BUFx12f. In the ECO's estimate mod_clk1 fell from 345.9 to 312.5 ps and mod_clk5 from 345.2 to
313.2 ps. A clock tree trial at the tree stage had made the same two changes and lost hold in
shift mode (section Clock tree trial); made after the tree, ahead of the ECO's hold repair, they
left the final report with no setup or hold fault, the same 4,516 hold buffers and an empty
router DRC report.

A whole run of the top at commit 8a886ae was cut off with the machine after 14 checks, all of
which had passed. Both levels were then built again from a clean checkout at commit 8a886ae, at
eight threads, in 33 minutes with the views and hand-off. The flows' final reports gave the figures of runs ``line_cases_cg`` and
``line_cases_top`` again, with the same 4,516 hold buffers at the top and 877,341 um of wire
after its ECO. The partition's whole run on that build, at commit 8a886ae with ``--record``, took
65 minutes at twelve threads and passed 27 checks with the figures of its run at commit 8200240
(section Partition sign-off); its bench runs took 60 s together. With commit 6fcbdf4 the
partition's ECO database is again the same byte for byte, so that run stands for it.

The top's whole run at commit 6fcbdf4, on the partition's build above, ran with ``--record`` at
eleven threads, beside the own checks at four, in 1 h 31 min and passed:

.. code-block:: text

   PASS  bench        25 of 25 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 3049 s
           note: survivor 1 (all): rtl/cg/cg_regs.sv:247: '|ev_sent' stuck at 1, ...
   PASS  electrical   13 of 13 items passed, 3591 s
   PASS  slack        39 of 39 items passed, 3592 s
   PASS  ir           2 of 2 items passed, 4406 s
   PASS  crossings    12 of 12 items passed, 5068 s
   PASS  routing      5 of 5 items passed, 5446 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dsync_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ================================= =================================
figure                           RTL of bfa38cb (c29c0c7)          RTL of d301468 (6fcbdf4)
================================ ================================= =================================
setup at SS                      0.0 ps (lockup latch)             0.0 ps (lockup latch)
hold, SS / TT / FF, both modes   +31.4 / +19.1 / +12.8 ps          +34.8 / +20.5 / +12.5 ps
hold buffers                     4,311 cells, 5.2%                 4,516 cells, 5.3%
static drop, VDD / VSS           0.52% / 0.68%                     0.51% / 0.75%
power, workload                  166.36 mW                         166.04 mW
wire                             876,107 um                        877,396 um
mutants, full / control          26 of 30 / 16 of 20               26 of 30 / 15 of 20
bench runs                       65 s                              34 s
================================ ================================= =================================

The own checks on the final layouts of both levels (``make -k flat-timing check-targets scan-sim
xcheck`` at four threads) pass but for core_clk insertion:

.. code-block:: text

   FLAT TIMING PASS: shift ff, 0 faults
   FAULT ss core_clk insertion is 640.7, over 595
   ss mod_clk3 in u_cg3 insertion: 344.9 (limit 350, within)
   func ss dsync_top: worst clock-path slew 93.5 ps at u_ram2_1_u_macro_clock14559/A (limit 100)
   CLOCK SLEW PASS: 0 faults
   top, seed 1: SCAN PASS: 72 chains

Flat hold is +35.1 / +20.8 / +13.4 ps at SS / TT / FF in both modes, and flat setup 0.0 ps at SS
into a lockup latch. mod_clk1 came out at 317.6 ps, against 351.0 ps before the ECO's trunk
change, and the modulator clocks span 314.0 to 344.9 ps. Hold buffers are 2.0% and 5.3%, SLVT
10.3% and 14.4%, idle power 4.8% of 8.60 mW and 6.9% of 79.5 mW, and the four-state reset check
passes on RTL and netlists at seeds 1 and 2. core_clk insertion stays in ``signoff/pending``.
