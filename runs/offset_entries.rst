Offset table for eight programs a flow
======================================

After a frame lost at a size that the writer had to assume, a stretch's count is told by the first
PCR of the stretch whose PID has an offset, and only a PID with an entry of the offset table has
one. The table of commit 161ef29 held 16 entries a group, taken in turn once all were valid. With
eight programs a flow besides the one that the filter follows (32 PIDs with PCRs in a group),
every PID's entry was taken by another PID between its PCRs, so a PID that had a place could not
tell, and the stretch's PCRs left with the writer's count, 2.1 to 31.9 us off. This record covers
the change, its review, the layouts of both levels and their sign-off.

Causes and changes
------------------

* Too few entries. The table now holds 32 entries a group (commit 5748a0e), one for each PID of
  eight programs a flow.
* Entries taken in turn. With more PIDs than entries, a turn replaces every entry before its PID's
  next PCR, so no PID keeps telling. An entry is now in use while its PID has carried a PCR, or
  the entry was written, in the current or the last sweep of 512 PCR arrivals of the group, and an
  entry in use is never replaced (commit 232dc29). A new PID takes the lowest free entry, else the
  lowest entry out of use, and with every entry in use its offset is not kept. The 32 PIDs that
  hold entries then keep telling however many more PIDs carry PCRs, and the PIDs past them get
  none (specification, section Limits of the restamp).
* Scan. The partition holds 8,654 flip-flops (7,834 on 161ef29), which need chains of 962 in
  nine, against the plan's 1,000. It takes a ninth chain, its ``scan_`` ports are 9 bits and the
  top's 80, with the top's own chains on ``scan_in[79:72]``.

The first version (32 entries taken in turn) went to a review from the requirements, the
specification and the RTL, with the reference model and the partition bench (design review, rows
O1 to O6). It found that nine programs a flow already left PCRs 7.2 us off and twelve 15.6 us,
and that a PID that stops carrying PCRs kept its entry while live PIDs lost theirs, which the
entries in use mend.

The reference model and the ``pcr_offset`` harness follow the RTL bit for bit, with the use bits
and the sweep count compared every cycle. The harness runs at a sweep of 32 arrivals, so that
entries fall out of use within a run: ``run_tag.py`` passes 15 of 15 at seeds 1 to 5, with 5 to 14
entries replaced out of use a seed and offsets not kept with every entry in use at seed 3. The
model's self-test fills the table, offers a PID with every entry in use, lets every entry but one
fall out of use over two sweeps and checks that the lowest is replaced.

Area
----

Synthesis gives 6,028.3 um2 with 32 entries taken in turn and the scan-inserted netlist 6,654.7
um2; the entries in use bring it to 6,791.4 um2 (6,117.1 on 161ef29). At 3:2 and 58% the
partition is 138.00 x 92.34 um (was 131.22 x 87.48), after its width cap went from 132 to 138 um:
at 137 um the outline took height and the final layout stood at 59.3%. The top's square follows
the partition's width, 491.67 um (241,739 um2, 20.9% over the 200,000 um2 goal; was 478.17 um).

Runs
----

Partition bench, built as the sign-off command builds it:

==================== ============================================ =====================================
run                  RTL of 161ef29 (16 entries in turn)          RTL of 232dc29
==================== ============================================ =====================================
``program_table``    FAIL at seeds 1 to 8: PCRs with a known      PASS at seeds 1 to 8: 263 to 320 PCRs
                     place 15.0 to 18.0 us off (1 to 6 packet     judged, largest miss 55 to 92 ns,
                     times)                                       605 to 662 us simulated, 4.3 s
offset-table case    FAIL: nine PIDs 1.86 to 1.92 us off          PASS at seeds 1 to 3, 1.04 ms
(``restamp_cases``)                                               simulated
``restamp_cases``    PASS at seeds 1 to 3                         PASS at seeds 1 and 2; FAIL at seed
                                                                  3 in ``loss_total`` (below)
==================== ============================================ =====================================

The offset-table case also failed with each of five faults put into a scratch copy of the RTL: a
restart that frees nothing, a fill from the top, an entry in use taken, the highest entry out of
use taken first, and entries that never fall out of use.

At seed 3 the new offset-table case moves the draws of every later case of ``restamp_cases``, and
``loss_total`` then finds only 2 PCRs of flow 1's PCR PID in its window where it needs 3. Every
PCR there lies within 29.3 ns of the PCR PID's delay. It is a fault of the case's window, not of
the design, and it stays a listed miss until the case is mended.

The top bench's ``restamp`` run gained a second flow in groups 4 to 7 whose first PCR after each
loss only the offset table can place (verification notes, section Restamp after losses). With it
the top's own ``--only mutants`` run on the RTL of 232dc29 caught 26 of 30 and 16 of 20 (was 22
and 14).

Layouts
-------

Both levels were built at eight threads with the flow of commit a6475a4 (run ``offset_layouts``).
The ECO stage's split of long routes (commit 2035d70), which mends the slew of the ``mod2_tdata``
port buffers on the top of 161ef29, found no net over 250 ps on this top and changed nothing.

==================================== ========================== ==========================
figure                               161ef29                    232dc29
==================================== ========================== ==========================
partition outline                    131.22 x 87.48 um          138.00 x 92.34 um
partition utilization                58.4%                      58.3%
partition cells (sign-off)           39,060                     43,441
partition flip-flops, chains         7,834 in 8                 8,654 in 9 (962 at most)
partition hold buffers               1,671 cells, 2.0%          1,726 cells, 1.9%
top die                              478.17 um, 228,647 um2     491.67 um, 241,739 um2
top hold buffers                     5,028 cells, 6.1%          6,007 cells, 7.3%
==================================== ========================== ==========================

Sign-off
--------

The partition's whole run (``offset_cg_signoff``, ten cores, 2 h 35 min, ``--record``) ends in
SIGNOFF FAIL. Its gate simulation fails on ``restamp_cases`` from the third random start, the
``loss_total`` window above, on both netlists; mutants stay open at 24 of 30 and 16 of 20. Its 25
other checks pass, with setup +25.8 ps and hold +39.7 / +26.7 / +16.2 ps at SS / TT / FF in both
modes, drop 0.28%, coverage 99.8% of lines and 98.2% of branches, and the bench in 94 s.

::

  FAIL  gatesim      22 of 24 items passed, 8409 s
          fail final/test=restamp_cases: fails from seed3: BENCH FAIL 2553180.0 ns: loss_total: flow 1 has fewer than 3 PCRs measured on PIDs 0x101 (2)
  OPEN  mutants      1 of 2 items passed, 9315 s
  SIGNOFF FAIL dsync_cg (not signed off): 25 passed; failed: gatesim; open: mutants

On the top, the sign-off command's electrical and slack checks (``offset_top_quick``, four
cores, 1 h) pass: no pin over its slew limit in either mode at any corner, so the pending row of
the ``mod2_tdata`` slew was removed, and 39 slack items with hold +31.9 / +21.6 / +13.9 ps at SS /
TT / FF. Setup reads 0.0 ps at SS and TT, the lockup latches' borrowing, as the flow's report
shows too.

The own checks on these layouts (run ``offset_flat``): the scan shift passes through the 9
chains of the partition and the 80 of the top (76,735 flip-flops) on the final netlists, and the
four-state reset check on RTL and final netlists of both levels at seeds 1 and 2. Flat timing
passes in mode func at SS, TT and FF (hold +34.0 / +21.9 / +14.1 ps) and in mode shift at SS and
TT, and fails in mode shift at FF:

::

  FAULT hold slack -4.4 ps at scan_out[62]
  FLAT TIMING FAIL: shift ff, 1 faults

``scan_out[62]`` is the port of ``u_cg6``'s last chain, whose flip-flops are on mod_clk6. The
top's own timing with the partition's views reads every hold at +13.9 ps or more, and its hold
repair keeps 10 ps over the views, so the flat reading is about 18 ps worse on this path. An ECO
stage that adds delay on the net has not been run. The clock check fails:

::

  ss core_clk insertion: 769.4 (limit 595, over)
  ss mod_clk0 in u_cg0 insertion: 452.0 (limit 350, over)
  ss mod_clk4 in u_cg4 insertion: 471.6 (limit 350, over)
  CLOCK TREES FAIL: 7 faults

core_clk is 39 ps later than on the layouts of 161ef29 (730.0 ps), of which 16 to 18 ps lie in the
larger partition. The partition's own share of mod_clk is 212 to 218 ps, against 137 to 140 ps on
the layouts of eabf5e0; its tree report gives 196 to 243 ps at SS, with lockup latches of the
ninth chain among its earliest sinks. The top's modulator trunks, from the south ports to each
partition, range from 116 to 259 ps (mod_clk6 328.0 ps in all, mod_clk4 471.6 ps). Their cause on
this top was not found in this session. Every clock-tree pin is within 100 ps of slew (97.9 ps at
most), the SLVT share is 12.2% and 13.7%, and the outline and hold-buffer checks pass.

The top's whole run (``offset_top_signoff``, ten cores, ``--record``) had passed lock, design,
structure, bench, coverage, RTL, equivalence, placement, gate simulation, crossings, grid, LVS,
macros, mutants and DRC after 1 h 52 min:

::

  PASS  mutants      2 of 2 items passed, 6296 s
  PASS  drc          3 of 3 items passed, 6704 s

The partition's bench with the mended ``loss_total`` went to a run of the sign-off command's
gatesim and bench checks of its own, beside the top's run.

Not finished when this record was written: the rest of the top's whole run and its verdict, that
partition run, the top's idle power check, and the model's long stream runs. The partition's idle
power is 4.7% of its workload's.
