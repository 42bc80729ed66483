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
