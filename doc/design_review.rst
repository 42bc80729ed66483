Design review
=============

The plan was reviewed five times against the requirements by readers who had no part in writing it.
Each row gives the failing case found, its severity, what the design now does about it, and the
run that shows the fix. Run names are those of the partition testbench (``cg:``) and the top
testbench (``top:``). The model long runs are those of the specification's section Clock
recovery, in which every profile passes through lost frames, a discontinuity, a PCR wrap and
core_clk 20 ppm off node time. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a core reset with every flow of a group off, the root clock gates are closed and
       the register port and reset synchronizer sit behind them, so no flow can ever be enabled.
     - serious
     - The register block, the ``cfg_`` handshake, the reset and enable synchronizers and the gate
       enables are on the ungated branch. A gate is open while its domain is in reset.
     - ``cg:provision``, ``top:provision``, four-state reset simulation
   * - R2
     - Disabling the last flow in mid-packet closes a gate with ``m_tvalid`` or ``cred_valid``
       held high, so the modulator repeats a word and the writer counts a credit every cycle.
     - serious
     - A flow is disabled at a packet boundary after its queue is flushed and credited. The gates
       stay open while anything is in flight, and every valid output is low before a gate closes.
     - ``cg:disable``, ``top:disable``
   * - R3
     - A dropped frame shifts every later packet of the flow by its length, since each pacing
       carry takes the next packet in the buffer.
     - serious
     - Loop-PID PCR packets are due when the recovered clock reaches PCR plus the target delay.
       Carries owed to lost packets (``desc_lost``) pass unused. Lateness is measured against
       that schedule.
     - ``cg:loss``, ``top:loss``, model long runs
   * - R4
     - A PCR wrap makes every later PCR an outlier, and a discontinuity leaves the recovered clock
       on the old base.
     - serious
     - Offsets, envelope and recovered clock are differences modulo ``300 * 2**33``. A restart
       reloads the recovered clock's phase from the first PCR and keeps its rate.
     - ``cg:wrap``, model long runs
   * - R5
     - The partition had no node time, so pacing followed core_clk, which drains the buffer in
       about 20 s at 20 ppm.
     - serious
     - ``ts_now`` enters every partition, and pacing and the recovered clock step in node time.
     - ``cg:clock_offset``, model long runs
   * - R6
     - Descriptors had no PID, so PCRs of two programs with unrelated bases reached the filter
       together.
     - serious
     - ``desc_pid`` is carried. Only PCRs of the flow's PCR PID drive the filter and the loop.
     - ``cg:programs``
   * - R7
     - A reset of one side of a crossing leaves stale pointers on the other, which then replays
       old words.
     - serious
     - Both sides of every crossing are held in reset while either domain is and leave it
       together. The modulator side drops words until the next first word.
     - ``cg:resets`` (also from a random start), ``top:resets``, ``top:reset_sweep``,
       ``top:reset_edges``
   * - R8
     - A 64-word output FIFO and the cell estimate make a partition too large for two to stand
       beside a 166.6 um bank pair, so the top is not square.
     - serious
     - The output FIFO has 16 words. The partition is sized from its scan-inserted netlist plus
       15%, and the tiles are rearranged if it is larger than about 5,000 um2. The growth was
       later taken from the last layout, 7.5% (O2).
     - floorplan check in CI, sizes in the specification's section Sizes and margins
   * - R9
     - A double error in a PCR word is counted but not marked, so a corrupted PCR is restamped.
     - minor
     - Every row of a slot is checked before the packet is streamed. A marked packet leaves with
       ``transport_error_indicator`` set and its PCR untouched.
     - ``cg:ecc``
   * - R10
     - In shift mode the held clock-gate test enables block every edge in the timer, so the
       flow repairs no shift hold path.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the sign-off modes set them
       by case analysis.
     - sign-off ``shift`` mode at SS, TT and FF, flat shift-mode hold

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A discontinuity restarts the filter while an older PCR of the flow is still queued. That
       packet is then due hours ahead on the new base, and the flow stalls until every frame is
       dropped. A PCR that the filter rejects could stall it the same way.
     - serious
     - A restart turns every queued packet of the flow into one paced by carries alone, and a
       PCR that the filter rejects never sets a due time.
     - ``cg:wrap`` (discontinuity with an old PCR queued), model long runs
   * - S2
     - A flow disabled while the writer holds an open frame of it loses the frame's descriptors
       to a closed gate, and its slots are never credited.
     - serious
     - ``desc_en`` and ``desc_busy`` form a handshake. The partition stops admission, waits until
       the writer has delivered or released the open frame, then flushes and credits.
     - ``top:disable``
   * - S3
     - PCRs on a PID other than the flow's PCR PID depend on the carry schedule, which assumes a
       packet count for every frame lost upstream.
     - serious
     - Every PCR is restamped for its packet's place on the flow's line, counted in whole packet
       times from the last anchor taken or from an anchor queued behind the packet, whatever the
       carry schedule did with it. Between a loss of an assumed size and the next anchor, a
       PID's offset, learned at such places, shows a wrong count as whole packet times. A PID
       without an offset then keeps the writer's count (specification, section Limits of the
       restamp).
     - ``cg:restamp_cases``, ``cg:recovery_cases``, ``cg:loss_total``, ``python3 -m
       model.stream``
   * - S4
     - One arrival stamp shared by the seven packets of a frame adds up to 232 us of false PCR
       phase, which the envelope can follow.
     - serious
     - Each descriptor carries ``desc_after``, and the filter takes ``desc_after * PKT_TICKS`` off
       the stamp.
     - model long runs (frames of 1 to 7 packets), ``cg:workload``
   * - S5
     - A reset of one domain leaves half a packet open in the other, and the next packet is
       joined to it.
     - serious
     - The modulator side completes an open packet to 47 beats with ``m_tlast``. An ingress reset
       aborts the open frame on the core side and releases its slots.
     - ``cg:resets``, ``top:resets``
   * - S6
     - An asynchronously asserted reset reaches synchronous-reset logic inside its setup window
       while the other side of a crossing keeps running.
     - serious
     - Every reset synchronizer has two retiming flip-flops after its two asynchronous stages, so
       the synchronous reset is an ordinary timed path.
     - sign-off crossings check (reset scheme) and slack check, which times the synchronous
       resets as ordinary paths

Review of the clock gating
--------------------------

Idle power measured 39.0% of full load for the top with its partitions against 15% (run record
Clock gating of the top's core_clk registers), and the partition alone had read about 30% in an
earlier run that was not kept, so the
register banks of each partition and most core_clk registers of the top were put behind clock
gates of their own (specification, section Clock gating and idle power). The changed plan was
reviewed as before. No case was found in which a gate is closed while a register behind it must
change, an output that another block reads freezes, or a synchronous reset sits behind a closed
gate.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A global read leaves the register port's table state in the cycle of a count event that
       wraps a counter's low half from 0xFFFF. The read returns the old high half with a low half
       of 0, so the counter steps back by 65,536. The fault predates the gating.
     - moderate
     - The read also waits in any cycle with a count event.
     - unit test of the register port's counters (``make apb-counters``)
   * - G2
     - The idle power table of the top chapter gave the top gated on partitions without their
       bank gates, and the plan did not say at which level the 15% is judged.
     - minor
     - The 15% is judged on the whole top with its partitions, and the table is taken from a
       rebuild of both levels.
     - own idle power check (``make check-idle-power``)
   * - G3
     - ``buf_rd_en`` and ``cfg_ack`` leave the partition into enables of top clock gates, whose
       clock pins arrive earlier than the registers' mean, while their port budgets were derived to
       registers. A partition that used its whole budget would miss the gate.
     - minor
     - Not changed. Both outputs come straight from a register, and the gating checks of the top's
       timing judge the real paths. The budget table was not
       derived again.
     - sign-off slack (clock gating checks) at the top
   * - G4
     - The plan said that every top output read by a partition, a bank port or the register port
       is ungated, while the top chapter and the RTL gate some that load only with their valid.
     - minor
     - The plan now says that such outputs are ungated or load only with their valid and hold.
     - no run; a wording fault

Review of the final outline
---------------------------

At RTL freeze the outline joined the limits: the partition at most 8,300 um2 and the top at most
200,000 um2, square. The first layouts had stood the partitions upright, so the top was 512.73 um
square with empty margins, and the partition stood at 54%. The floorplan of both levels was made
again (specification, section Physical plan), and the changed plan was reviewed as before by a
reader who had only the requirements and the plan. The first table gives what a reading of the
landed layouts found, the second what the review of the new plan found. Runs are those of
``runs/runs.csv`` and the record Closure at the final outline.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Four upright partitions in one column of 473 um set the top's height, and the die was
       squared with empty margins at 512.73 um (262,892 um2 against the goal of 200,000).
     - serious
     - The partitions lie flat, two beside each macro row, and the two halves set the side:
       438.48 um with 5.4 um pin channels.
     - floorplan check, ``outline_top``; sign-off figure die_area_um2, ``release_top``
   * - O2
     - The partition's core was sized from the scan-inserted netlist plus 15% at 58%, so the final
       layout stood at 54%, and its die area of 8,737 um2 was over the goal of 8,300.
     - serious
     - The core grows by the 7.5% that the last layout added, and the outline is 3:2 lying flat.
       The port budgets were derived again from the new distances, the gate enables among them.
     - final utilization in ``make check-targets``, ``outline_cg``, ``release_flat``
   * - O3
     - The floorplan change is an architecture change and had no review.
     - serious
     - The review below.
     - this section
   * - O4
     - core_clk reached 596.2 ps against 595 ps flat, and mod_clk0 and mod_clk4 351.5 and 351.9 ps
       against 350 ps.
     - minor
     - Open for core_clk. The shorter trunks of the new floorplan with the same tree rules left
       core_clk at 625.1 ps and mod_clk1 at 350.4 ps (``outline_flat``), since no row stands in
       the gaps between stacked blocks. Three tree variants came out later still. The trunks'
       buffers were then placed up the pin channel nearer the pin, which brought every modulator
       clock within its target (``trunk_flat``). On the layouts of the RTL of commit d301468
       the ECO stage makes weak trunk buffers BUFx12f, which keeps every modulator clock within
       350 ps (344.9 ps at most, ``line_cases_top_signoff``). core_clk stays in
       ``signoff/pending``, at 640.7 ps on those layouts.
     - own clock check, ``outline_flat``, ``trunk_flat``, ``release_flat``,
       ``line_cases_top_signoff``
   * - O5
     - The constraints set no slew limit on clock paths, and a modulator root chain gave 157 ps.
     - minor
     - ``set_max_transition -clock_path 100`` in both levels and modes, a strong first buffer in
       each root chain, the trunk's buffers at most 100 um apart up the pin channel. Flat timing
       reads every clock pin, and ``make signoff`` fails where one is over. One pin stayed at
       101.4 ps (``outline_flat``) until the trunk placement (``trunk_flat``).
     - own clock-slew check, ``outline_flat``, ``trunk_flat``, ``release_flat``
   * - O6
     - Hold repair on the global routes padded the top's core_clk paths for a skew that
       extraction does not show, 8.6% hold buffers.
     - minor
     - Hold is repaired after the tree and in the ECO stage on the extracted routes only.
     - own hold-buffer check, ``outline_top`` (7.55%), ``release_flat`` (7.3%)
   * - O7
     - Two documents named the synthesis and equivalence tools.
     - minor
     - They speak of synthesis and the equivalence check.
     - no run; a wording fault
   * - O8
     - CI ran 27 to 32 minutes against the 20-minute aim.
     - minor
     - Independent steps run side by side at pinned thread counts. CI of commit 9425aaf passed on
       every core of the machine in 20 minutes, and fresh clones of c2a1950 and 9fccb9c in 24
       minutes, so the aim is still missed by a few minutes. The top's mutants are the longest
       step.
     - ``make ci`` in fresh clones of 9425aaf, c2a1950 and 9fccb9c

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan set the 100 ps clock-path limit but kept the two constructions that had broken it
       on the upright outline: a root chain whose last BUFx2 drives the trunk (157 ps) and a trunk
       whose last buffer is taken out before a partition pin (134 ps at partition 6).
     - serious
     - The first buffer of each root chain, which drives the wire to the tree, is a BUFx12f. The
       trunk's buffers stand at most 100 um apart up the pin channel, and on the extracted routes
       the ECO stage puts a buffer midway before any partition clock pin over 90 ps. The tree
       builder aims at 37.5 ps at the leaves.
     - own clock-slew check, ``outline_flat``, ``trunk_flat``, ``release_flat``
   * - F2
     - The specification bounded each crossing to the receiving clock's period, the physical plan
       and the constraints to 888.888 ps. Under the first rule the output FIFO's write pointer
       would get 4,883 ps, five core cycles, and could change five times in flight.
     - serious
     - The specification now gives the shorter period of the two clocks, as the constraints have.
     - sign-off checks crossings, exceptions and sdc
   * - F3
     - The budgets of the three gate-enable outputs left out the top's 80 ps skew that every other
       budget counts: 493 ps against 460 for ``cred_*`` and ``cfg_ack``, 348 against 300 for
       ``buf_rd_en``. ``buf_rd_data`` had the same gap unless the macro's clock led by 56 ps.
     - minor
     - 560, 350 and 360 ps, with the skew counted.
     - sign-off timing of the partition with these budgets, flat timing ``outline_flat``,
       ``release_flat``
   * - F4
     - The modulator output budget seemed to leave out the mod_clk insertion.
     - none
     - No fault: both levels count their budgets from the mean clock arrival at the registers, so
       the insertion is on both sides. The plan now says so.
     - flat timing, ``outline_flat``, ``release_flat``
   * - F5
     - The route from the band counted from its south edge, but the band is 96 um deep: a register
       in its upper part gives 465 um, and the inputs would need 419 ps against 400.
     - minor
     - The route counts the band's depth (466 um, 280 ps), and the north-edge budgets are 460 ps.
     - flat timing, ``outline_flat``, ``release_flat``
   * - F6
     - The static drop figures and the partition's feed points were those of the upright outline.
     - minor
     - Both are taken again from the new top's layout.
     - sign-off ir at both levels
   * - F7
     - The stack gap formula gave 13.5 um without the clamp to 12 um that the script applies, and
       the middle gap did not match the table.
     - minor
     - The formula names the clamp, and the table comes from the script's own figures.
     - floorplan check
   * - F8
     - The placement check in CI cannot hold the partition to 58%, since it stands near 54% before
       the tree and repair.
     - minor
     - CI holds the placed partition to at most 58% (``make floorplan-check``), and the final
       layout is held to within a point of 58% by ``make check-outline``, part of ``make
       check-targets``.
     - ``make floorplan-check``, ``make check-outline``
   * - F9
     - The core was 3:2 but the partition's outline, which the top places, was 1.480.
     - minor
     - The outline is 3:2 within a site (111.40 x 74.25 um).
     - floorplan check
   * - F10
     - The plan placed each group's modulator ports under its column, which is false for the
       outer two groups of each half.
     - minor
     - The plan now says that those pins sit at the end of their eighth nearest the column.
     - no run; a wording fault
   * - F11
     - The alternative arrangement was given as 446 um with the partitions abutted, though their
       facing ``buf_`` edges need a channel.
     - minor
     - At least 456 um, which does not change the choice.
     - no run; a wording fault

Review of the restamp
---------------------

Release 1.0 restamped a PCR by its packet's lateness, which is right only where the carry
schedule places the packet where it was in the stream. Its successor took every PCR from the
flow's recovered clock plus an offset for its PID, learned at the PID's first PCR, and that
offset kept whatever error the schedule had at that packet. The restamp now brings every packet's
lateness to its place on the flow's line, counted in whole packet times from the last anchor
taken or from the overdue anchor that released it. Offsets are learned only at such places and
serve only where no place is known (specification, section Clock recovery, Restamp). Rows P1 to
P6 are the findings on the offset design and what holds of them now. Rows R1 to R7 come from a
review of the line, made from the requirements, the plan, the specification and the RTL alone,
before any layout, and row R8 from a run of a first start at GEARS 1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With more than eight PIDs carrying PCRs in a group, entries are taken in turn and every
       lookup can miss, so PCRs fall back to the carry schedule.
     - serious
     - Every PCR with a place on the line takes it, whatever its PID, and the interface no longer
       limits the number of PIDs. Between a loss of an assumed size and the next anchor taken, a
       PID without an entry takes the count that another PCR of the stretch told (row S1). The
       table holds 32 entries a group, and an entry in use is never replaced (rows O1 and O3).
     - ``cg:restamp_cases`` (eight PIDs taking the table's entries in a known order, across a
       restart and losses counted wrong), ``cg:table_overflow`` (16 PIDs in a group)
   * - P2
     - A restart cleared the other PIDs' entries, and they learned again wherever the schedule
       stood, so their lines stepped.
     - serious
     - Entries learn only where a packet's place on the line is known (an exact place, and a
       stretch's count for a PID without an entry), so a restart moves no other PID's line. A restart
       while the schedule is off the line (after an underflow or a wrong count, until the next
       anchor taken) moves the line of every PID, which the specification lists.
     - ``cg:restamp_cases`` (restart with losses)
   * - P3
     - A program on a clock of its own runs at the PCR_PID's rate, and its offset drifts.
     - serious
     - A place on the line does not depend on the PID's clock, and an entry learns again at
       every exact place. After a loss only an entry's whole packet times are taken, not its
       drift.
     - ``cg:restamp_cases`` (programs 40 to 56 ppm apart)
   * - P4
     - A write of PCR_PID to a running flow puts the new PID on the old PID's line, off by up to
       2.4 ms, until the filter restarts on it.
     - serious
     - The PCR_PID takes its place on the line like any other PID, and only whole packet times
       from the line's value where it has no place. A PCR of the new PID whose value happens to
       lie that near the old line is moved by them, which the specification lists.
     - no run
   * - P5
     - A write of TARGET_DELAY to a running flow steps its PCR_PID's PCRs by the change at once.
     - minor
     - The PCR_PID follows the new delay from the first anchor taken after the write, as every
       other PID and the packets do. The top testbench writes it to every running flow before a
       splice.
     - ``cg:programs``, ``top:loss``
   * - P6
     - A lost packet that carried another PID's ``discontinuity_indicator`` left the PID's later
       PCRs on its old line one time in eight.
     - serious
     - A place on the line follows any jump, and a packet has its place as soon as an anchor is
       queued behind it. Where no anchor is, between a loss of an assumed size and the next
       anchor taken, an entry is taken for a jump where the jump lies within 16 ticks of a whole
       number of packet times up to 31, about once in 500.
     - ``cg:restamp_cases`` (lost splice), ``cg:near_packet_jump``
   * - R1
     - After a wrong count, a program more than a few ppm off the PCR_PID's missed the 8-tick
       match of its entry and kept the wrong count.
     - serious
     - The match takes the whole packet times it finds, not the entry's offset, within 16
       ticks. Drift beyond that (about 10 ms at 60 ppm) is a listed limit.
     - ``python3 tests/recovery/run_tag.py``
   * - R2
     - Two or more frames lost together can leave a count error over seven packets, beyond the
       match's range.
     - serious
     - The match tries up to 31 packet times, the range of a place, and a packet with an anchor
       queued behind it takes its place from that anchor. A wider range takes more jumps for
       losses (row P6), and an error beyond 31 packets is listed in the specification.
     - ``cg:loss_total`` (errors of eight and ten packets)
   * - R3
     - Packets that an overdue anchor released had no place, although their distance from that
       anchor gives it.
     - serious
     - Such a head takes its distance from the anchor in packet times when no loss lies between
       them, and so does a head that falls due on a carry with the anchor not yet due, less the
       time to that anchor's due time.
     - ``cg:restamp_cases`` (first start), ``cg:recovery_cases`` (two losses queued around
       an overdue anchor), ``python3 tests/recovery/run.py``
   * - R4
     - A place 32 packets ahead of the head's carry overran the correction's range and was lost.
     - minor
     - Places are kept within 31 packets either way.
     - ``python3 tests/recovery/run.py``
   * - R5
     - The packet time in Q.10 ticks wrapped for PKT_TICKS from 124,276 up.
     - minor
     - Flows with PKT_TICKS of 2^16 or more (flows under 4.7 Mb/s) have no exact place.
     - no run
   * - R6
     - A PCR_PID that jumps without its flagged PCR lands in range of the old line one time in
       eight.
     - serious
     - The PCR_PID keeps the anchors' line only within 2^14 ticks of it. A PCR further off is
       placed as any other packet until the filter restarts on the new time base. A jump within
       the filter's window moves the line, which the specification lists.
     - ``cg:pcr_pid_splice``
   * - R7
     - ``backlog`` saturating at 63 would leave a wrong count marked exact.
     - minor
     - A carry that takes it past 63 breaks the count until the next anchor taken.
     - no run
   * - R8
     - A first start at GEARS above 0 could lock once its gear reached 0, before its first
       anchored packet was taken, while packets without a place still left.
     - serious
     - A first start waits for its first anchored take at any gear. A loop end at gear 0 in that
       time locks the flow at the take.
     - ``cg:gear_lock``, ``python3 tests/recovery/run.py``

Review of the stretch after a loss
----------------------------------

After a lost frame whose size the writer assumed, the restamp now keeps one count of packet
times for the whole stretch up to the next packet placed on the line, told by the first PCR of
the stretch whose offset is known, and holds every count to what the lost frames allow
(specification, sections Stretch after a loss and Limits of the restamp). Offsets are kept modulo
2^32 ticks. Rows S1 and S2 are the faults that the change mends. Rows S3 to S14 come from a review
of the change made from the requirements and the specification alone, with the reference model,
after the first layout of it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Sixteen PIDs with PCRs in a group, a seven-packet frame lost after a one-packet frame: a
       PID whose entry was taken in turn keeps the writer's count, six packet times off, even
       after a PCR of the stretch has shown the count.
     - serious
     - The first PCR of the stretch whose search finds an allowed count tells it, and every
       later packet of the stretch takes it, whatever its PID.
     - ``cg:table_overflow``, ``python3 tests/recovery/run_tag.py``
   * - S2
     - A program's time base jumps by n x 2^20 ticks plus about whole packet times and its
       flagged PCR is lost; its PCRs are moved by those packet times as for a loss.
     - serious
     - Offsets are 32 bits, so such a jump leaves ``K`` far from whole packet times. A told count
       holds for every PID, and a count outside what the losses allow is refused.
     - the partition bench's base jump runs (verification notes, section Runs),
       ``python3 tests/recovery/run_tag.py``
   * - S3
     - A teller queued behind a PCR does not place it: a count is told only when its PCR is
       restamped, although the requirement counts it from its arrival.
     - serious
     - The first PCR with a known offset of each run is held from its arrival (row H3).
     - ``cg:stretch_queued``, ``cg:table_overflow``
   * - S4
     - An underflow inside a told stretch: the next start puts the schedule elsewhere, and the
       told count leaves PCRs six packet times off (the stream model's case a, 232.4 us).
     - serious
     - The first take after an underflow counts as a loss of unknown size.
     - ``python3 -m model.stream --cases a b`` (74 ns), ``python3 tests/recovery/run.py``
   * - S5
     - The fallback of 0 packet times can lie outside the bounds (a count of 2 before a loss
       counted right).
     - serious
     - A packet that the stretch cannot place takes the count from before its losses, which the
       bounds always hold, also after a search without an allowed count.
     - ``python3 tests/recovery/run_tag.py``
   * - S6
     - Heads that an overdue anchor releases at once left on that anchor, not on the carries, so
       the told count does not fit them.
     - serious
     - Such a head is counted from the carry it was owed after the anchor's due time and stands
       in its stretch (rows H4 and H5). One without that count stands outside any stretch.
     - ``cg:stretch_burst``, ``python3 tests/recovery/run.py``, ``python3
       tests/recovery/run_tag.py``
   * - S7
     - A restart inside a told stretch clears the count, so other PIDs step back to the schedule
       and the probe aligns the new line on it.
     - serious
     - None in this change: the count would have to survive the restart and move the probe's
       alignment. Listed in the specification.
     - no run
   * - S8
     - With three losses queued, a packet ahead of all of them opens a stretch of its own with
       open bounds.
     - minor
     - None; the middle loss is not told apart. Listed in the specification.
     - no run
   * - S9
     - ``desc_lost`` mixes exact counts of refused frames with assumed ones, and after an enable
       the writer's size of the frame before restarts while ``pace_acc`` keeps its own.
     - minor
     - None at the interface in this change; the bounds are wider than the losses allow, and a
       true count refused after an enable falls back to the count before. Listed.
     - no run
   * - S10
     - A rejected PCR of the PCR_PID can tell a count.
     - minor
     - None; ``pcr_offset`` does not see the filter's decision. Listed.
     - no run
   * - S11
     - With PKT_TICKS of 2^16 or more no packet is exact, so a stretch would never close.
     - minor
     - Such flows take no stretch.
     - ``python3 tests/recovery/run_tag.py``
   * - S12
     - The change adds 382 registers and 287 um2 of synthesized area, so the partition no longer
       fits 115.776 um at 58%, and the top's square passes 200,000 um2.
     - serious
     - The partition keeps 3:2 at 58%, and the top's square grows with it. The facing pairs
       (rows T1 to T7) would hold a partition of up to 125.66 um within the goal, which the held
       PCRs pass (row H15), and are not the flow's floorplan. The die-area goal is missed.
     - ``signoff/pending``, the top's sign-off run
   * - S13
     - The specification put the place, not the count, at ``L - 7g`` to ``L - g``, the stretch's
       end at any exact place, and a jump limit that left out the count.
     - minor
     - Reworded: the count lies there, a stretch closes at an exact place with ``line_rem`` of 0,
       and a jump is taken where it plus the count lies near whole packet times.
     - review of the text
   * - S14
     - The stream model passed no loss fields and checked only packets with a PCR, so it never
       opened a stretch.
     - serious
     - Every packet passes its check with the loss fields, as in the RTL.
     - ``python3 -m model.stream``

Review of the held PCRs
-----------------------

After a lost frame whose size the writer assumed, PCRs whose place the stream had already shown
still left 2 to 26 us off. A count was told only when its PCR was restamped, only by a PID with
an entry, and entries were learned only at exact places, eight a group. The restamp now holds the
first PCR with a known offset of each run between losses from its arrival, searches with it beside
the packet's own search, learns entries from told counts, and places the heads that an overdue
anchor releases from the carries they were owed (specification, sections Correction, Stretch
after a loss and Limits of the restamp). Rows H1 to H4 are the faults that the change mends. Rows
H5 to H14 come from a review of the first version of the change made from the requirements, the
specification and the RTL alone, without simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Sixteen PIDs with PCRs in a group take the eight entries in turn. A PID whose entry was
       taken cannot tell, even where its own PCR shows the place, and the stretch's PCRs leave
       six packet times off.
     - serious
     - The table holds 16 entries a group. More than 16 PIDs besides the PCR_PIDs stayed a
       listed limit, mended since by 32 entries that are never replaced while in use (rows O1
       and O3).
     - ``cg:table_overflow`` (16 PIDs), ``cg:stretch_turn`` (nine PIDs, which turned on eight
       entries)
   * - H2
     - A PID whose PCRs were placed only by told counts has no entry, so it cannot tell in the
       next stretch (a +5 stretch, then a loss that makes +9: 10 us off).
     - serious
     - A PCR placed by a told count, or by the count of a held PCR, writes an entry for its PID
       when it has none.
     - ``cg:stretch_learn``
   * - H3
     - A PCR leaves ahead of a PCR of its stretch that can tell and is already queued behind it,
       and takes the count from before the loss (13.8 us off).
     - serious
     - The first PCR with a known offset of each run is held from its arrival, and a packet of an
       untold stretch searches with it.
     - ``cg:stretch_queued``
   * - H4
     - Heads that an overdue anchor releases at once stand outside the told stretch (26.1 us off).
       After an underflow the PCRs of PIDs without an entry take the count told before it
       (15.4 us off).
     - serious
     - Such a head is counted from the carry it was owed, ``w`` packet times after the anchor's
       due time, and stands in its stretch. After an underflow a held PCR or an entry tells the
       new stretch.
     - ``cg:stretch_burst``, ``cg:stretch_underflow``
   * - H5
     - An anchor falls due with pacc at half a packet or more. The due time stands for the next
       carry, but ``w`` counted one more, so the burst's heads were one packet time off and could
       tell a wrong count.
     - serious
     - ``w`` leaves out that carry, as the line's backlog does.
     - ``python3 tests/recovery/run.py``, ``python3 tests/recovery/run_tag.py``
   * - H6
     - One PCR held a flow: a PCR of a later run that arrives while an earlier run's is held is
       dropped, and the later run's packets fall back (six packet times).
     - serious
     - Two are held a flow, one for each of the two newest runs. A third run waiting holds none,
       which is listed.
     - ``python3 tests/recovery/run_tag.py``
   * - H7
     - A packet that can search itself but whose entry drifted or jumped never used a held PCR
       that could tell.
     - moderate
     - The held PCR searches in an engine of its own beside the packet's search, and the first
       allowed count places the packet.
     - ``python3 tests/recovery/run_tag.py``
   * - H8
     - A count found after a search and then placed one packet time a cycle lands after the
       packet's first word for counts above 20 (24 packet times: 930 us off).
     - moderate
     - Every place is one product formed ahead of the correction cycle, so a packet is placed at
       most 32 cycles after it.
     - ``python3 tests/recovery/run_tag.py``
   * - H9
     - With three losses queued, ``line_ahead`` is 0 and no held PCR serves.
     - moderate
     - None; the middle loss is not told apart (row S8). Listed.
     - no run
   * - H10
     - A wrong told count (a PID whose time base jumped within the bounds) rewrites a good entry,
       which then tells a wrong count in the next stretch.
     - moderate
     - Told and held counts only create missing entries. A packet's own search within the bounds
       rewrites its entry, which it found within 16 ticks.
     - ``python3 tests/recovery/run_tag.py``
   * - H11
     - An anchor written already overdue never counts down, so the heads it releases have no
       ``w`` and stand outside the stretch.
     - minor
     - None; it needs a packet delay above TARGET_DELAY. Listed.
     - no run
   * - H12
     - A PCR that arrives between a packet's take and its first word is not used for it.
     - minor
     - None; the take's ``line_ahead`` does not cover it. Listed.
     - no run
   * - H13
     - A program on a clock of its own drifts past 16 ticks between its PCRs and cannot tell.
     - moderate
     - None in this change; the entry's age would have to widen the tolerance. Listed.
     - no run
   * - H14
     - The product of the held PCR's distance and the packet time followed the flow multiplexer
       and the product by 135 in one cycle.
     - minor
     - The packet time is registered one cycle after the take, and the distance product is formed
       at the first header row.
     - the partition's sign-off slack
   * - H15
     - The change adds about 1,100 registers and 860 um2 of synthesized cells (4,686 to 5,547
       um2), so the partition is 131.22 x 87.48 um at 3:2 and 58%, and the top's square grows
       with it.
     - serious
     - Not met. The layouts of this change keep the floorplan of row S12, at 478.17 um square
       (228,647 um2). The facing pairs (rows T1 to T7) gave 458.46 um square (210,186 um2) with
       this partition, but missed setup and slew there, and are not the flow's floorplan.
     - ``signoff/pending``, the top's sign-off run

Review of the facing pairs
--------------------------

The stretch after a loss made the partition 120.69 um wide, and the partition's offset table is
still growing it, so the top's square passed its 200,000 um2 goal with every macro facing its
partition (row S12). The top floorplan now faces the two macros of each pair across one pin
channel, with the inner macro's back 1.62 um from the partition's ``buf_`` pins, which fits a
partition of up to 125.66 um wide (physical plan, section Top floorplan). The partition's core_clk
pin is reached by a trunk of its own. The changed plan was reviewed as before. Laid out with the
partition of the held PCRs, it missed setup by 42.8 ps from the latest partition's outputs and
left 54 pins over the slew limit (run record Facing pairs and partition clock trunks, section
With the partition of the held PCRs), so the flow keeps every macro facing its partition (physical
plan, section Top floorplan), and these rows stand for the facing pairs alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - One 5.4 um channel now takes the pins, port registers and writer's wires of two macros,
       about 260 macro pins where a channel used to have 130.
     - serious
     - The channel keeps 3.24 um of rows, and the 106 port registers of a pair fill about a
       tenth of them. The macros close only M1 to M4, so the writer's wires can come down over
       them on M5 and M7.
     - global route overflow and router DRC of ``pairs_top``
   * - T2
     - The partition's 91 ``buf_`` pins face a gap of 1.62 um with no rows, and are reached only
       over the inner macro. A narrow gap like the 10.8 um stack gap once left router shorts.
     - serious
     - The wires cross the macro on M6 and turn down on M5 within the gap, which has 33 M5 tracks.
       No cell can stand there, so no repair buffer gathers in it.
     - router DRC of ``pairs_top``
   * - T3
     - Routes to the lower partitions' north pins and from the upper partitions' south pins
       passed down the pin channels beside the column, which are gone.
     - moderate
     - They pass over the inner macros on M5 and M7, and along the stack gaps on M4 and M6 as
       before. The partitions close M1 to M6, so only M7 crosses them.
     - global route congestion report of ``pairs_top``
   * - T4
     - ``buf_rd_data`` now leaves the inner macro on the side away from its partition and comes
       back over it, and ``buf_rd_row`` crosses it to the port registers.
     - minor
     - The way is about 30 um, within the 60 um that the port budgets assume for the outer
       macro.
     - the partition's budgets in flat timing of ``pairs_flat``
   * - T5
     - Hold into the macros: both macros' clock buffers now stand in one channel, and their port
       registers share the leaves there.
     - moderate
     - Each macro still hangs two levels above the leaf of its own port registers, with a
       BUFx6f at its pin, so it is clocked ahead of the registers that feed it.
     - flat hold at FF of ``pairs_flat``
   * - T6
     - Tree reach: no row stands beside a partition, so the top's buffers for a partition's
       clock pins stand in the pair channels, 23 um and more from the partition's edge. The
       modulator trunks' last stretch crosses the inner macro.
     - serious
     - The modulator trunks run up the channel of a pair beside the partition, found by query
       of the blocks beside it. core_clk reaches each partition by a trunk of its own from the
       port, down the pair channel nearest the port, balanced against the top's registers.
       Open: flat timing found the partitions 80 to 113 ps behind the top's registers and
       mod_clk4 at 356.2 ps before the ECO stage's move of the trunks.
     - own clock check of ``pairs_flat``
   * - T7
     - The partitions stand at other offsets against the top's M7 straps, so the crossings that
       feed the partition's drop analysis move.
     - moderate
     - The partition's power sources must be taken again from the new top
       (``scripts/crossing_sources.py``) before its sign-off run.
     - not run; the partition's ir check

Review of the offset table for eight programs a flow
----------------------------------------------------

With eight programs a flow besides the one that the filter follows (32 PIDs with PCRs in a
group), the 16-entry offset table turned between a PID's PCRs, so after a lost frame a PID that
had a place could not tell the stretch's count, and the stretch's PCRs left 2.1 to 31.9 us off.
The table now holds 32 entries a group, an entry in use is never replaced, and the partition takes
a ninth scan chain (specification, sections Correction and Limits of the restamp). Rows O1 and O2
are the faults that the change mends. Rows O3 to O6 come from a review of the first version of the
change (32 entries taken in turn) made from the requirements, the specification and the RTL, with
the reference model and the partition bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - 32 PIDs with PCRs in a group take the 16 entries in turn. A PID whose entry was taken
       cannot tell, even where its PCR shows the place, and the stretch's PCRs leave four packet
       times (12.0 us) off until the next PCR of the PCR_PID.
     - serious
     - The table holds 32 entries a group.
     - ``cg:program_table`` (fails on the 16-entry table at seeds 1 to 8)
   * - O2
     - The partition holds 8,586 flip-flops with 32 entries, which need chains of 1,074 in eight,
       over the plan's 1,000.
     - serious
     - Nine chains in the partition, its ``scan_`` ports 9 bits and the top's 80.
     - outline check in CI, ``make scan-sim``
   * - O3
     - With more than 32 PIDs, entries taken in turn are each replaced before their PID's next
       PCR: in the model no lookup hit its entry at 36 or 48 PIDs, and ``program_table`` with nine
       and twelve programs a flow left PCRs 7.2 to 15.6 us off.
     - serious
     - An entry whose PID has carried a PCR in the current or the last sweep of 512 PCR arrivals
       of the group is in use and never replaced, so the 32 PIDs that hold entries keep telling.
       The PIDs past 32 get no entry, which is listed.
     - ``python3 tests/recovery/run_tag.py`` (offsets not kept, entries replaced out of use),
       ``cg:restamp_cases`` (offset-table case)
   * - O4
     - A PID that stops carrying PCRs keeps its entry until its flow restarts, and a new PID takes
       a live PID's entry instead (up to 31 replacements before the turn reaches the dead one).
     - minor
     - An entry falls out of use after a whole sweep without a PCR of its PID, and the lowest
       entry out of use is taken first.
     - model self-test, ``cg:restamp_cases`` (offset-table case)
   * - O5
     - The partition grows to 138.00 x 92.34 um, and the top to 491.67 um square, 20.9% over the
       die-area goal (was 14.3%).
     - moderate
     - None within this change; the die area stays a listed miss.
     - sign-off goals of the top
   * - O6
     - The physical plan's sizes, the integration notes' chain table, the verification notes and
       the pending list still gave 16 entries, eight partition chains and the 478.17 um top.
     - minor
     - Updated with the figures of the new layouts.
     - review of the text
