Sign-off of the restamp on the line
===================================

The layouts of the restamp on the line (run record Restamp on the line) had been through the
partition's whole sign-off command once, which failed on its mutant check, 22 of 30 caught. The
survivors lay in the offset table, which the bench reached only across losses counted wrong, and
in the line's loss tracking. The layouts are unchanged here. This record covers the bench cases
added for those survivors and the whole sign-off runs of both levels on the RTL of commit
6e22126 with the bench of commit e969d23.

Bench
-----

``offset_table`` runs eight programs on flow 2 that start and change PIDs in an order that puts
each PID into a known entry of the table: fill, turnover from entry 0, a restart that frees the
flow's entries, fill again in reverse order, and five losses counted wrong, after which every PCR
must imply the PCR PID's delay within 500 ns. Its last PID differs from the PCR PID in bit 4
alone, on a time base near the PCR PID's. ``gap_release`` runs flow 0 with two losses queued
around an anchor that falls due while packets ahead of the older loss still wait, so that their
place is not exact. Each failed on hand-made copies of the RTL with one fault (verification
notes, section Checks seen to fail), and passes on seeds 1 to 3.

With the first case as a run of its own the partition had thirteen runs, and its whole run
failed its design check (at most twelve). The case now runs inside ``restamp_cases`` on flow 2
before the other cases, and ``gap_release`` at the end of ``recovery_cases``, so the partition
keeps twelve runs.

Partition
---------

The partition's whole sign-off command ran at commit e969d23 with ``--record``, at eight threads,
beside that run of the top's remaining checks for its first three hours, in 3 h 59 min:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 247 s
   PASS  crossings    8 of 8 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 905 s
   PASS  routing      5 of 5 items passed, 4151 s
   PASS  equiv        5 of 5 items passed, 7494 s
   PASS  drc          3 of 3 items passed, 10783 s
   PASS  bench        16 of 16 items passed, 10845 s
           note: the runs took 87 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 10978 s
   PASS  ir           2 of 2 items passed, 11935 s
   PASS  rtl          6 of 6 items passed, 12522 s
   FAIL  gatesim      22 of 24 items passed, 13689 s
           fail synth/test=restamp_cases: fails from seed3: BENCH FAIL 1711881.9 ns:
             early_offsets: flow 1 PID 0x301 PCR out at 1548.908 us implies a delay of
             51.569 us, 21.61 us off its PCR PID's ...
           fail final/test=restamp_cases: fails from seed3: (the same)
   PASS  mutants      2 of 2 items passed, 14326 s
           note: survivor 5 (all): rtl/cg/dv_filter.sv:367: ... ev_reject
           note: survivor 15 (all): rtl/cg/pcr_offset.sv:62: u_offset.pid[4] inverted ...
           note: survivor 16 (all): rtl/cg/rec_loop.sv:133: ... lim_add[3] inverted ...
           note: survivor 92 (control): rtl/cg/pace_acc.sv:224: ... gap_valid[3] stuck at 1 ...
           note: survivor 98 (control): rtl/cg/axis_out.sv:35: u_output.filling stuck at 0
           note: survivor 104 (control): rtl/cg/pace_acc.sv:251: ... g_flow[2].tk_due stuck at 1 ...
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL dsync_cg (not signed off): 26 passed; failed: gatesim

The mutant check now catches 27 of 30 and 17 of 20: the five table mutants but bit 4 of the
sampled PID and the loss-tracking mutant are caught. Bit 4 of the PID flips in every held cycle
and is read only an even number of cycles after its load, ``lim_add`` is equivalent and the
``ev_reject`` clear is unreachable (verification notes, section Checks for the mutant survivors,
which also gives the control draw's three).

Gate simulation failed: ``restamp_cases`` fails from seed 3 on the synthesized and the final
netlists. The bench that the sign-off command built from the RTL fails the same way at that seed
(23 s):

.. code-block:: text

   early_offsets before the restart: flow 1 PID 0x201: 15 PCRs, largest |d - d_PCR_PID| 21597.9 ns
   early_offsets before the restart: flow 1 PID 0x301: 15 PCRs, largest |d - d_PCR_PID| 21612.4 ns
   early_offsets after the restart: flow 1 PID 0x201: 5 PCRs, largest |d - d_PCR_PID| 37.0 ns
   early_offsets after the restart: flow 1 PID 0x301: 6 PCRs, largest |d - d_PCR_PID| 26.6 ns
   BENCH FAIL 1711881.9 ns: early_offsets: flow 1 PID 0x301 PCR out at 1548.908 us implies a
   delay of 51.569 us, 21.61 us off its PCR PID's

The error is nine packet times of flow 1 (2.4 us a packet), between lock and the PCR PID's
restart, in a case with three frames lost in the network and counted at the size of the frame
taken before each. The case passed on seeds 1 to 5 before the offset-table case went ahead of it
in the run, so a new random draw found it. Its cause has not been found, and the partition is not
signed off. Timing, drop and area are those of the partition's first whole run on these layouts
(run ``restamp_line_cg``), since the layouts are unchanged: setup +23.5 ps, hold +41.1 / +26.2 /
+15.5 ps at SS / TT / FF in both modes, drop 0.24%, 8.42 mW.

Top
---

The top's whole sign-off run at commit 5de0366 passed every check that it reached, in this
order, and failed only its crossings check, on two lockup latches that take the clock of the
flip-flop that they feed. It was stopped after its grid check, since the partition's report,
which its levels check needs, was not passing. The latches are listed in commit 556e4a0 (scheme
other: each one's output drives only a scan input, which ``scan_en`` holds unselected in
functional mode). The checks that the stopped run had not reached, with crossings again, then ran
alone at commit e969d23 at four threads beside the partition's run (``--only``, own output
folder):

.. code-block:: text

   PASS  bench        24 of 24 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 970 s
   PASS  gatesim      22 of 22 items passed, 1542 s
   FAIL  crossings    10 of 11 items passed, 3574 s
   PASS  slack        39 of 39 items passed, 4230 s
   PASS  corners      11 of 11 items passed, 4230 s
   PASS  drc          3 of 3 items passed, 4583 s
   PASS  grid         7 of 7 items passed, 4646 s

   PASS  crossings    12 of 12 items passed, 877 s
   PASS  mutants      2 of 2 items passed, 5465 s
           survivor 1 (all): rtl/cg/cg_regs.sv:247: '|ev_sent' stuck at 1 ...
   PASS  power        13 of 13 items passed, 6849 s
   PASS  macros       11 of 11 items passed, 7473 s
   PASS  ir           2 of 2 items passed, 7860 s
   PASS  clocks       16 of 16 items passed, 9171 s
   PASS  constrained  19 of 19 items passed, 9171 s
   PASS  exceptions   3 of 3 items passed, 9172 s
   PASS  sdc          30 of 30 items passed, 9172 s
   PASS  routing      5 of 5 items passed, 9936 s
   SIGNOFF PARTIAL dsync_top (not signed off): 10 passed

The top's worst setup slack is +10.4 ps (func, SS, ``scan_out[39]`` from ``u_cg4``) and its
worst hold slack +33.0 / +21.8 / +14.3 ps at SS / TT / FF in both modes. The drop is 0.64% on VDD
and 0.57% on VSS, power 98.3 mW, and the mutant check caught 26 of 30 and 16 of 20, with the
survivors of the previous draw (verification notes, section Top testbench). The
partition's report fails, so the top's levels check cannot pass, and no whole top run was made
after it. The top is not signed off.

Own checks
----------

On the final netlists and layouts, run by hand without make so that no stage could be rebuilt
while the sign-off runs read them (the commands of ``make scan-sim xcheck``), and ``make
check-idle-power``:

=================================== ===================================================
check                               result
=================================== ===================================================
scan shift, partition               8 chains, 6,236 flip-flops, pass
scan shift, top                     72 chains, 57,391 flip-flops, pass
four-state reset, partition netlist seeds 1 and 2, 0 unknown outputs
four-state reset, top netlist       seeds 1 and 2, 0 unknown outputs
idle power                          partition 0.400 of 8.480 mW (4.7%), top 7.2%,
                                    limit 15%
=================================== ===================================================
