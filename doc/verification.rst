Verification
============

Ingress reference model
-----------------------

``model/ingress.py`` is a bit-exact Python model of the ingress side of ``dsync_top``, written
from the interface specification (sections Ingress frames, Flow buffer, Descriptors and credits,
and Flow enable and disable). It takes a frame set, that is, frames as byte strings with the
``eth_tuser`` flag and the arrival stamp, together with the session table writes and the flow
enables. For every frame it gives the drop counter that the frame increments (``FRAMES`` when it
is taken), and for every taken frame the row writes (group, row and the 78-bit value
``{bank 1 codeword, bank 0 codeword}``) and the descriptors. ``model/secded.py`` holds the (39,32)
code that the writer encodes and the partition decodes.

The model covers:

* the header rules and the drop reasons, tried in the order of the drop counters, and frames
  that end inside a header
* the session table, where ID 0 never matches and the lower of two equal entries wins
* the sequence rule per flow, with loss from gaps and from frames dropped for reasons 6 to 8,
  saturation at 255, and the reset of that state while the flow is disabled
* admission on the enable and the free-slot count, slot pointers that wrap after slot 20, and
  the release of every slot when a flow is disabled
* the buffer map, the word layout of a slot, the stamp word and the SEC-DED encoding
* every descriptor field (``desc_pcr`` only where ``desc_pcr_valid`` is 1)

Frame sets
~~~~~~~~~~

The frame sets in ``tests/cases/`` are written by ``tests/cases/make_frames.py`` and are plain text:
one command a line (``session``, ``enable``, ``frame STAMP BAD HEX``, and ``burst`` and ``settle``
around frames that are sent back to back). Every stamp set starts at 0xFFFFF000, so the low 32 bits
of the stamp wrap in each set.

============ ===========================================================================
set          contents
============ ===========================================================================
basic        1 to 7 packets into every group, VLAN tags, IPv4 options up to IHL 15,
             padding after the IPv4 total length, PCR at the top of its range,
             discontinuity flags, empty and short adaptation fields
drops        every drop reason, frames that end inside each header, loss from dropped
             frames, a full flow and the release of a bad frame's slots
sequence     wrap of the sequence number, gaps across the wrap, repeated and smaller
             numbers, the largest counted gap, saturation, and a session moved to
             another flow
flush        a flow disabled with 15 packets queued, then enabled again, so that its
             slots wrap and the first frame sets the expected number
burst        frames back to back at line rate: every size into every group, drops and
             gaps among them, frames of one beat right after a taken frame, and nine
             full frames into one group
============ ===========================================================================

Running
~~~~~~~

``python3 -m model.selftest`` checks the model against cases worked by hand (header offsets, the
word layout of a slot, SEC-DED codewords, drop order, loss and slots), runs the exhaustive
single- and double-error check of the code, and checks that the committed frame sets are those
that the generator writes and that together they reach every drop counter but ``DROP_FIFO``.
It runs in under a second. ``python3 -m model.ingress tests/cases/drops.txt --summary`` prints the
outcome of every frame of a set.

``python3 tests/ingress/run.py`` compares the RTL with the model. It builds a harness
(``tests/ingress/ingress_harness.sv``) in the simulator with the RTL listed in the top's design
file, and replays each frame set into ``eth_`` at one beat a cycle. It sets ``START_FILL`` of
every enabled flow to 31, so no partition starts its output and credits come back only when a
flow is disabled. ``ts_count`` climbs to each frame's stamp and holds there while the frame
passes. The harness logs the following, and the script compares the log with the model in
``build/h7/``, where it also leaves the model's expected output of every set:

* the drop counters, read over APB after every frame (or every burst), against the model's
  counts
* every descriptor at the ``desc_`` ports of ``u_cg0`` to ``u_cg7``, field by field, in the
  order the model sends them
* every write at the pins of the sixteen macros. When a descriptor is sent, the 24 rows of its
  slot must already hold the model's values. No write may hit a slot whose descriptor was sent
  and not credited, or a row past slot 20.
* every credit at the ``cred_`` ports, which frees the oldest slot of its flow. A flow that
  reads idle after its disable must have all its slots credited.

Each mismatch is reported with its frame and field. The script ends with ``N passed, N failed``
over the frame sets and exits non-zero on any mismatch or when the harness cannot be built.

Limits
~~~~~~

The model is untimed. It does not model the ingress FIFO, so ``DROP_FIFO`` must stay 0, nor
resets, APB error responses, interrupts, ``desc_busy``, or a session table write that meets a frame
in flight. The harness only changes the session table and the enables between frames, and it
never lets a partition read a slot, so the read side, ECC decoding and the output are not checked
here.

Status
~~~~~~

At the frozen RTL (commit 306c0a1) all five sets pass (``5 passed, 0 failed``, 52 s on one
thread), ``flush`` among them. Before the clock-recovery unit was written, ``flush`` failed: the
unit's port list reported the flow idle at once and returned no credit, so the writer dropped the
flow's frames for lack of slots.

The ``burst`` set first failed on a frame of one beat that followed a taken frame directly. The
taken frame was counted and its slots committed, but its descriptor was never sent and its
sequence state was not written, so the flow lost a slot and its next frame reported two lost
packets. The writer's four-stage verdict pipeline fixed it.

Partition testbench
-------------------

``tb/cg/`` holds the self-checking testbench of ``dsync_cg`` (top ``dsync_cg_tb``, the partition
as ``dut``). We wrote it from the interface specification and the specification's chapters
Channel-group partition and Clock recovery. The RTL was read only to diagnose failures. It has
five files:

===================== ======================================================================
file                  contents
===================== ======================================================================
``cg_tb_pkg.sv``      sizes, register offsets, the (39,32) encoder, PCR arithmetic, the
                      packet record and the scoreboard
``cg_top_model.sv``   the top's side of one group: bank pair, bank port, writer and credits
``cg_out_monitor.sv`` checks of every beat and packet on ``m_``, and the PCR samples
``dsync_cg_tb.sv``    clocks, node time, resets, the register master, the sources and the
                      PCR measurement
``cg_runs.svh``       the runs
===================== ======================================================================

The bench follows the sign-off rules: one build by Verilator with ``--binary --timing``, one run
for each entry of the ``bench`` list in ``designs/dsync_cg.json``, a watchdog (30 ms of
simulated time, ``+watchdog_ns``), and no parameter override, DPI, file or access inside ``dut``.
A run ends with ``BENCH PASS`` only if no check failed. Each failure prints ``BENCH FAIL`` with
its time, and the run stops after 20.

The simulator expands a task at every place that calls it, so the main process calls the recovery
and restamp runs from one place each and passes the cases that a test selects as a mask. With six
calls of each, the main process became one function of 200,599 lines of C++, and the bench took
72 minutes to build on one core at -Os (the commit before c29c0c7). With one call of each the
function has 104,437 lines and the bench builds in 18 minutes. The two builds print the same lines
in 46 runs, twelve tests at seeds 1 to 3 and ten more at seed 1, apart from the file name and the
wall time.

Clocks and node time
~~~~~~~~~~~~~~~~~~~~

Simulated time is node time. ``core_clk`` takes the period of ``+period_ns`` (0.888888 ns). Its
edges are placed from an accumulated real time, so the mean period is exact at 1 ps resolution,
and the clock can run 20 ppm slow against node time. ``mod_clk`` runs 7 ppm slow from a random
phase. ``ts_count`` is the 204.8 MHz tick count of simulated time, sampled at every ``core_clk``
edge, and ``ts_now`` is its low 32 bits two cycles later, as the top hands it over. It starts
60,000 ticks below a 32-bit wrap, so ``ts_now`` and the arrival stamps wrap in every run.

Verilator runs a non-blocking assignment in an initial block as a blocking one, so every bench
process drives the partition's inputs at a falling edge. The port and accounting models are
``always`` blocks on the rising edge.

Top side
~~~~~~~~

``cg_top_model`` models what the top does at the partition's ports (interface specification,
sections Flow buffer, Bank port schedule, Descriptors and credits, and Flow enable and disable):

* The bank pair is 2,048 rows of two codewords. ``buf_phase`` toggles every cycle. A request in a
  cycle with ``buf_phase`` at 1 is registered at the port, the macros read at the next edge, and
  ``buf_rd_data`` holds the row in the cycle after that only. In every other cycle it carries
  random bits.
* The writer admits a frame at its header when ``desc_en`` of the flow is 1 and the flow has a
  free slot for each packet. It writes the slot rows in the cycles with ``buf_phase`` at 0,
  SEC-DED encoded, with any bits that a run asks to invert. Once the last row is in the macros it
  sends one descriptor a cycle, in slot order, with ``desc_after`` and the flow's loss count in
  ``desc_lost``. ``desc_busy`` is 1 from the admission to the cycle after the last descriptor.
* Losses are counted as the writer does (the ingress model above): frames lost in the network,
  frames with a bad last beat (written, then released, and their slots taken again by the next
  frame), frames refused for want of slots and, in one run, jumps of the sequence number with
  nothing lost. Nothing is counted while the flow is disabled, and the count starts from 0 when
  ``desc_en`` rises. A frame lost in the network is counted once the writer has sent the
  descriptors of the frames ahead of it, since a sequence gap shows at the next frame's header.

It checks that ``buf_rd_en`` is set only in cycles with ``buf_phase`` at 1, never in core reset,
and only for a row of a slot that the partition holds (descriptor sent, not yet credited), and
that every credit is for a flow that holds a slot. Credits free the flow's oldest slot.

Register port
~~~~~~~~~~~~~

The master makes one request at a time. Every ``cfg_ack`` must come exactly 3 cycles after its
``cfg_sel`` (section Register port of the partition chapter), which is inside the interface's 1
to 16 cycles, and an ack in any other cycle fails. A write must be acknowledged with
``cfg_rdata`` at 0. The partition's core reset ends four edges after the raw reset is released
(section Resets of the partition), so the first access after a core reset is made in the cycle
after that. The release also gets a probe in its first cycle, which the port may leave unanswered
or answer on time with the reset value. The register port is not behind the modulator reset, so
after that reset the first access is in the first cycle after the release, and CG_STATUS.0 must
still read 0.

Sources
~~~~~~~

Each flow has an encoder whose 27 MHz clock runs a set number of ppm off node time. It sends
packets at a constant rate in its own clock, in frames of a set range of sizes, which reach the
node after 2 us plus a uniform delay variation, in order. PCRs of the flow's PCR PID come every
k packets, and up to four more programs on other PIDs can have their own PCRs from unrelated
bases, each on the encoder's clock or on a clock of its own, in every k-th packet or in a drawn
share of them. Runs add events to the next frame: frames lost in the network, a bad last beat, a
discontinuity on any program (also with its frame lost, at the size of the frame before, and on
the PCR PID's program together with another of its PIDs, which flags its own next PCR), a PCR
far off its timeline, bit errors, and a hold that
makes frames arrive late together. Packets are 188 bytes with random payload. A packet with a PCR has
an adaptation field of length 7 with its reserved bits at 1.

Output monitor
~~~~~~~~~~~~~~

Every beat on ``m_`` is checked: a packet is 47 beats in a row with ``m_tvalid`` at 1, ``m_tlast``
on the 47th only, and one ``m_tdest``. None of these may be unknown. ``m_tdata`` and
``m_tlast`` are 0 outside a valid beat. ``m_tvalid`` is 0 from the fourth ``mod_clk`` edge of a
modulator reset.

Every packet is matched with the oldest packet queued for its flow. Each word must equal what
the writer stored as the decoder gives it (single errors corrected, double errors as stored),
except the PCR base and extension. The reserved bits must be unchanged. A packet with an
uncorrectable word leaves with ``transport_error_indicator`` set and its PCR as stored. A
restamped PCR must have its extension below 300, and its correction (the new PCR less the stored
one) must lie between -65,535 and 131,106 ticks, the range that the restamp's tag and the wait
allow (specification, section Restamp). A queued packet may be skipped only while its flow is being disabled, until 3 us after a
modulator reset, or at a core reset. A packet open at a core reset may end in zero words, and
must match a packet queued before the reset up to there.

Every run with traffic ends by disabling every flow and waiting for FLOW_STATUS.active to fall.
Every slot must then be credited, and CNT_SENT must equal the packets seen on ``m_``.

PCR measurement
~~~~~~~~~~~~~~~

PCR_AC and PCR_FO are measured as the Clock recovery chapter defines them (section
Measurements): ``x = PCR' / 27 MHz - t``, with ``t`` the edge that puts word 2 on ``m_tdata``,
grouped by flow and PID, a discontinuity starting a new group, and only PCRs output after
FLOW_STATUS.locked rose. The bench reads the lock by polling every 2 us. Our runs are shorter
than the chapter's ±0.5 s window, so each group has one line, and a PCR that follows a lost
flagged one starts a new group too.

``restamp_cases`` also measures the delay that each restamped PCR implies,
``d = t - (PCR' - PCR) / 27 MHz - e``, with ``e`` the time at which the encoder sent the packet.
The node delays every packet of a flow alike, so every PCR of the flow, on any PID, must have
its ``d`` within 205 ns of the range of ``d`` of the PCR PID's PCRs just before and after it in
output time (below), and each PID's ``d`` may drift against the PCR PID's by 5 ppm at most. A
line fitted to one PID's PCRs does not show an offset that stays wrong over a long stretch; this
check does.

PCR values are whole 27 MHz ticks, so a line through 26 PCRs a flow over 1 ms has about 8 ppm of
slope noise. The workload's PCR_FO is dominated by it, and the run prints the RATE register of
each flow, which stayed within about 1 ppm of nominal. PCR_FO from our runs is therefore a loose
bound, and the long model runs of the Clock recovery chapter remain the figure to read for
frequency.

In the compressed runs the recovered clock is straight to a few ns, so PCR_AC is the restamp's
own error: the source's rounding of its PCR, the rounding of the correction and, on another PID,
the rounding of a carry to an rc tick and of PKT_TICKS, three ticks (111 ns) peak to peak at
most. These runs hold PCR_AC to 150 ns, so that a lost carry or a miscounted lateness shows,
while the workload holds it to the specification's 500 ns.

A PCR that takes its place on the line adds half a tick for its packet times rounded to a tick,
and half a node tick (2.4 ns) for each of up to 31 packet times, since ``C`` is formed from
PKT_TICKS rounded to a node tick (specification, section Limits of the restamp). The implied delay
is therefore held to 3.5 ticks plus 75.7 ns, 205 ns. Every case of the recovery and restamp runs
but the three below (section Stretches after a loss) gives each PCR output after lock a place or
whole packet times, so this bound applies to all of them. A correction that is 8 ticks (296 ns)
short shows against it, and not against 500 ns. In these cases at seeds 1 to 3 no PCR lay
further than 91 ns from its range.

Stretches after a loss
~~~~~~~~~~~~~~~~~~~~~~

The writer counts a frame lost in the network at the size of the frame it took before, and a frame
holds one to seven packets, so from one lost count to the next (a stretch) the count can be wrong
by the same number of packets for every packet. ``table_overflow``, ``program_table``,
``base_jump_lost`` and ``pcr_pid_jump_lost`` judge every PCR output after lock by what can be
known when it leaves (``check_stretch_delay`` in ``cg_runs.svh``). The writer model keeps, for
each lost count, the number of frames lost in the network and how many packets they held.

* A PCR can tell the count of its stretch (a teller) if it is of the PCR PID and the filter
  accepts it, or if it is of a PID whose offset was shown by a PCR with a known place that left
  before the teller arrived, with no restart of the flow and no jump of the PID's time base in
  between. Arrival is the descriptor at the partition.
* A PCR whose stretch had a teller arrive at least 2 us before the PCR's word 2 has a known place.
  Its implied delay must lie within 500 ns of the flow's.
* Any other PCR may take any count that the frames lost since the last stretch with a teller allow,
  and no other. For g frames of A packets in all, each held one to seven, that is ``k`` packet
  times off the flow's delay for a whole ``k`` from ``g - A`` to ``7g - A`` (positive for more
  packets taken as lost than were, which makes the implied delay longer). The implied delay must
  lie within 500 ns of one of those.

The bench applies the filter's rules to the PCR PID: a PCR off the flow's time base is rejected
(the bench's jumps lie far outside WINDOW), the fourth in a row restarts the flow, as a PCR with
``discontinuity_indicator`` does, and after a restart the PCR PID tells again once the restarting
PCR's packet has left. The 2 us cover the take, which leads word 2 by up to 1 us, and a teller's
event that waits behind the other flows' events. The flow's delay is taken as in the check above,
from the reference PID's PCRs with a known place output just before and after: the PCR PID's
accepted PCRs, or the second program's in ``pcr_pid_jump_lost``. PCR_AC is not measured in these
cases, since a PCR that leaves before its stretch is told can lie whole packet times off its line.
``loss_total`` applies the same judgement besides its own.

With ``+stretch_move`` the judgement moves the first PCR judged after a loss, one whose stretch is
not yet told where there is one, to one packet time past the most that its frames allow.

Once a flow is aligned, ``wrap``, ``clock_offset`` and ``programs`` also check every restamped PCR
against the anchors' line: its correction must equal the time from the packet's emission to word
2, less the aligning PCR's lead of its effective arrival and less TARGET_DELAY, within 3 ticks.
After a TARGET_DELAY write every PID, the PCR PID too, takes the new delay once the first anchor
written after the write has been taken (PCRs within 40 us of the write are skipped).

Compressed time
~~~~~~~~~~~~~~~

The loop gains fix the loop's bandwidth in Hz whatever the packet rate, and the sign-off budget
allows about 2 ms of simulated time a run. We therefore run the flows faster and make them lock
early, within what the registers allow. The workload keeps the nominal packet rate.

============== ================================ =============================================
register       workload                         other runs (one packet every 2.0 to 2.4 us)
============== ================================ =============================================
PKT_STEP       reset (25,806 packets/s)         for the run's packet period
PKT_TICKS      reset (7,936)                    packet period in node ticks
TARGET_DELAY   reset (11,000 ticks)             10.5 packet periods (half the slots)
START_FILL     reset (10)                       10
LOOP_GAIN      BLOCK 0, GEARS 2, GEAR_LEN 2     BLOCK 1, GEARS 2, GEAR_LEN 2
WINDOW         reset (13,500 ticks)             2,700 ticks
============== ================================ =============================================

KP, KI, KF and LIMIT stay at their reset values. PCRs come every 1 to 6 packets instead of every
30 ms.

Runs
~~~~

Times are for the frozen RTL (commit 306c0a1), built with the sign-off command's options and run one at a
time on one core with ``+verilator+seed+1`` ahead of the plusargs, as it runs them. The machine
was shared, so each time is the least of four to eight passes. The rows of ``recovery_cases`` and
``restamp_cases`` give the testbench of commit 4802def on the RTL of commit 161ef29 (below).

================== ============================================================ ======== ========= =====
run                checks                                                       covers   simulated wall
================== ============================================================ ======== ========= =====
``workload``       four flows at 38.81 Mb/s each, frames of 1 to 4 packets, 20  S4, load 1.75 ms   4.0 s
                   us of delay variation, sources at -5 to +4 ppm: ``FIGURE
                   pcr_ac_ns`` and ``FIGURE pcr_fo_ppm`` after lock, output
                   rate, no underflow or reject, one restart a flow; the
                   activity for power
``provision``      every flow disabled, clocks running, registers set: no       R1,      0.33 ms   0.6 s
                   output, both gates closed (the idle run, which the idle       power
                   power figure runs alone as ``+test=idle``); then
                   from power-up with every flow off: access after the release,
                   reset values, every read-write field and read-only register,
                   unmapped addresses, every register again once all are
                   written, gates closed; flow 2 alone with no loop gain
                   (RATE against RATE_NOM), then all, flow 3 aligning on one
                   block of 128 PCRs and locking when its first anchor leaves,
                   IRQ_STATUS and the restart interrupt;
                   then a core reset with every flow off and the same again
``disable``        the last flow disabled in each of the 47 beats of a packet   R2, S2   0.60 ms   1.3 s
                   with credits pending, a frame open in the writer in every
                   second case: the packet completes, every slot is credited,
                   both gates close; then it runs again, and is disabled once
                   more while a rejected outlier PCR is in the sequencer:
                   CNT_REJECT unchanged, FLOW_STATUS.locked clear on the
                   enable, one restart
``loss``           on flows 0 to 2, a sequence gap, a bad last beat, a refused  R3       1.18 ms   2.9 s
                   frame and a 54 us outage, each followed by a carry-paced
                   PCR: ``pcr_ac_ns`` across each, no underflow; flow 3
                   without loss; a 60 us delay spike on flow 0: underflow
                   counted, interrupt raised and cleared, the two anchored PCRs
                   after it on the line, accuracy once the flow refills; then,
                   with every source stopped and flows 0 and 3 drained, losses
                   of 3, 130, 200 and 100 packets queued together on flows 1
                   and 2 with a carry every 0.5 us: each packet out its count
                   plus one carries after the one ahead, the fourth count
                   added to the third and saturated at 255
``wrap``           a PCR base wrap, discontinuities of +7 s and -2 s with older R4, S1   0.54 ms   1.2 s
                   PCRs queued, an outlier PCR and then a discontinuity of +3 s
                   on one flow: accuracy on each segment, no flow stalls for 20
                   us, restarts and rejects counted, every flow locked again
``clock_offset``   core_clk 20 ppm slow against node time: accuracy, PCR_FO,    R5       0.64 ms   1.5 s
                   slots held steady, no frame refused
``programs``       two programs with unrelated bases on two PIDs of each flow,  R6, P1,  0.46 ms   2.4 s
                   each in an offset table entry of its own flow, two PIDs      P2
                   shared by two flows each; a discontinuity on the other PID
                   of two flows; flow 2 restarted on its PCR PID alone while
                   its programs go on; TARGET_DELAY lowered by 27 ticks; a
                   ninth PID on flow 3 that takes an entry of its own and
                   leaves the others theirs: accuracy on every PID, the
                   schedule check on every PCR, one restart a flow besides
                   flow 2's
``resets``         mid-traffic: a modulator reset at each of beats 0 to 19 of a R7, S5   0.70 ms   1.7 s
                   packet and while each flow's enable crosses after a disable,
                   a core reset at six core-cycle offsets in beat 1 and two in
                   beat 20, both together twice, all 40 ns long, each followed
                   by an access, and two modulator resets with ``test_mode`` at
                   1: cut packets, zero completion, reset values, every flow
                   restarted, ``m_tvalid`` low one edge into a bypassed reset
``resets`` from a  the same from random register contents                       R7       0.68 ms   1.6 s
random start       (``+verilator+rand+reset+2``)
``ecc``            single errors in PCR, header, payload, check, parity and     R9       0.32 ms   0.7 s
                   stamp words, double errors in PCR, header, payload and check
                   bits: output words, marks, ECC_CORR, ECC_DOUBLE, the
                   interrupt and its clearing
``recovery_cases`` one case a flow, GEARS 0: on flow 0, PCRs on two other PIDs  S3, P2,  1.6 ms    13 s
                   across lost 7-packet frames that the writer counts as one    R3
                   packet; on flow 1, a PCR of the PCR PID in every frame of 1
                   to 3 packets with TARGET_DELAY of 14 packet times and the
                   same losses; on flow 2, the first lock at the reset
                   configuration with BLOCK 1 and 0 to 100 us of delay
                   variation; PCR_AC of each PID within 500 ns; on flow 3, a
                   saturated alignment, ENVELOPE -1 and then as the
                   specification's arithmetic gives it, RATE at its limit;
                   while first_lock runs, gap_release follows on flow 0 (four
                   times a loss counted six packets long and two more losses
                   queued around the next anchor, which falls due with packets
                   still queued ahead of the older loss) and gear_lock on flow
                   3: every PCR's implied delay, on any PID, within 205 ns of
                   the PCR PID's
``restamp_cases``  the implied delay of every PCR: first the offset table case  S3, P1,  4.3 ms    22 s
                   on flow 2 alone (below), then table_overflow on all four     P2, P3,
                   flows, then the other cases in four lanes, one a flow, each  P6, R3
                   case starting once the one before it on its flow has
                   drained: early_offsets (the reset configuration at 38.81
                   Mb/s with GEARS 0 and BLOCK 1, frames of seven packets or
                   one to six with a PCR of the PCR PID in each, PCRs on two
                   other PIDs in half of the rest, 0 to 100 us of delay
                   variation) and stretch_queued on flow 0; own_clock (a PCR
                   PID at -24 ppm and another program at +24 ppm for 3 ms) on
                   flow 2; early_offsets_fast (the same at 2.2 us a packet,
                   START_FILL 8 and BLOCK 0, three losses counted right and a
                   restart of the PCR PID), loss_total, stretch_learn,
                   base_jump_lost, stretch_burst, pcr_pid_splice and
                   near_packet_jump on flow 1; lost_splice (a program whose
                   time base jumps in a lost frame), pcr_pid_splice,
                   stretch_underflow, base_jump_lost, loss_total,
                   pcr_pid_jump_lost and stretch_turn on flow 3
================== ============================================================ ======== ========= =====

The first eleven runs took 16.8 s together on the frozen RTL of release 1.0; ``recovery_cases``
took 5.2 s and ``programs`` 2.4 s on the RTL of the restamp from the recovered clock, the least of
three passes on a loaded machine, where the sign-off command counted 48 s for all twelve.
``programs`` no longer skips the other PIDs for 100 us after the ninth PID's PCR, which takes an
entry of its own, and so ends 100 us sooner (0.46 ms, 6.6 s of wall time at seed 1 with two other
runs beside it on a loaded machine). ``restamp_cases`` took 16.2 s on an idle machine on the
design of commit c5579b3, before its offset-table case was added; with it, the simulator took
2 min 46 s on seed 1 on a loaded machine.
Each case of both runs also runs alone (``+test=lost_other_pids``, ``anchor_queue``,
``first_lock``, ``align_saturate``, ``gap_release``, ``gear_lock``, ``offset_table``,
``pcr_pid_splice``, ``near_packet_jump``, ``loss_total``, ``early_offsets``, ``own_clock``,
``lost_splice``, ``table_overflow``, ``base_jump_lost`` and ``pcr_pid_jump_lost``). The sign-off
command takes twelve runs at most, so the idle run is part of ``provision`` and the cases of the
restamp on the line and after lost frames are part of ``recovery_cases`` and ``restamp_cases``.
The offset table case and ``table_overflow`` need the whole group, since the first drives the
sweeps with the other flows and the second loses frames on all four. The other restamp cases run in
lanes, one a flow: ``reset_flow`` stops a flow's source, disables the flow, checks that every slot
came back and forgets the flow's PCRs and stretches, and the next case on that flow starts while
the other flows run on. The disable frees the flow's entries, and the lanes never hold more than
32 PIDs with PCRs together, so every PID that learns gets an entry. The jump and splice cases let
their flow run 100 us after lock (``SETTLE_NS``) before the event, where they waited until 330 us
after their start. In ``recovery_cases`` ``gap_release`` and ``gear_lock`` follow
``lost_other_pids`` and ``align_saturate`` on flows 0 and 3 while ``first_lock`` runs. ``own_clock``
(3 ms from its second program's first PCR) and ``early_offsets`` (eight PCRs of each PID after a
lock at the reset rate) now bound ``restamp_cases``, and ``first_lock`` bounds ``recovery_cases``.

The twelve runs at seed 1 before and after that change (commits c29dc5a and 4802def), each alone,
built by plain Verilator at -O1 and run on a machine shared with other builds, so the wall times
vary by about 20%:

====================== ============ ============ ========== ==========
run                    simulated    simulated    wall       wall
                       before (ms)  after (ms)   before (s) after (s)
====================== ============ ============ ========== ==========
``workload``           1.75         1.75         11.6       12.7
``provision``          0.33         0.33         2.0        2.2
``disable``            0.65         0.65         4.0        4.0
``loss``               1.18         1.18         7.0        6.9
``wrap``               0.54         0.54         3.6        3.1
``clock_offset``       0.64         0.64         5.2        3.8
``programs``           0.56         0.56         4.2        3.7
``resets``             0.70         0.70         4.6        3.8
``resets``, random     0.68         0.68         5.6        3.9
``ecc``                0.32         0.32         2.0        1.9
``recovery_cases``     2.25         1.57         15.5       12.5
``restamp_cases``      7.03         4.29         38.4       21.9
all twelve             16.62        13.20        103.6      80.4
====================== ============ ============ ========== ==========

The other ten runs print the same lines as before. ``restamp_cases`` takes 4.09, 4.29 and 4.20 ms
at seeds 1 to 3 (21.6 to 30.3 s), and ``recovery_cases`` 1.57, 1.55 and 1.54 ms (8.5 to 12.5 s),
all passing.

Offset table case
~~~~~~~~~~~~~~~~~

The table holds 32 entries a group. A PID's offset learned at an exact place goes into the PID's
entry, else into the lowest free entry, else into the lowest entry not in use, and with every
entry in use it is not kept. An entry is in use when its PID has carried a PCR, or the entry was
written, in the current or the last sweep of 512 PCR arrivals of the group, and a restart of a
flow frees the flow's entries (specification, Correction). The case runs on flow 2 at 1.9 us a
packet, in frames of one or two packets with a PCR of the PCR PID in one packet of eight, and 32
programs, one for each entry, each with a PCR in one packet of 40 while it runs. Programs start or
take new PIDs on the next packets that no other PCR uses, in a fixed order, so their PIDs reach
the table in that order:

* programs 0 to 31 fill entries 0 to 31 (PIDs 0xA00 to 0xA1F);
* the programs stop, and the PCR PID alone jumps, so the flow restarts and frees every entry;
* programs 31 down to 0 fill entries 0 to 31 again (0xD1F down to 0xD00);
* one PCR of PID 0xE00 leaves on its place while every entry is in use, and must take none;
* programs 0 to 2 (entries 31 to 29) stop, and flows 0, 1 and 3 carry a PCR of their PCR PIDs in
  every packet, at 1.2 us a packet, until 1,100 PCRs have arrived in the group. That is more than
  two sweeps, so these three entries fall out of use, while the other programs carry a PCR about
  every 240 arrivals and stay in use;
* program 2 and then program 1 take new PIDs, which replace entries 29 and 30, and program 0's
  entry 31 stays as it is. Program 1's new PID differs from the PCR PID in bit 4 alone, on a time
  base 5,000 to 55,000 ticks from the PCR PID's.

Each of the 32 PIDs is then tried once, program 0 first: after a frame of two packets a frame of
one or three is lost, which the writer counts one packet wrong, and the next frame opens with the
PID's PCR. A PCR that follows a loss is never held and no other PCR comes until the last try, so
only the PID's own entry can find the count. A PID without an entry falls back on the count
before the loss and lies a packet time (1.9 us) off. Every PCR of the flow must imply the PCR
PID's delay within 205 ns. The tries start only once the new PIDs' PCRs have left, because the
arrival of program 0's PCR puts its entry back in use and would hide a new PID that took it.

The case takes 1.04 ms simulated (7.5 s of wall time at seed 1), against 0.41 ms for the case of
the 16-entry table, whose turn the table no longer has. The sweeps take about 0.4 ms of it. A
program has a PCR in one packet of 40 rather than 32, since 32 programs and the PCR PID need more
than 32 phases. We switched faults of the table into a scratch copy of the RTL one at a time (the
copy is not kept) and ran the case at seed 1:

============================================ ==========================================
fault                                        failure
============================================ ==========================================
a restart of flow 2 frees none of its        PID 0xD00 1.92 us off the PCR PID's delay
entries
entries filled from the highest free one     PID 0xD00 1.92 us off
a new PID takes the lowest entry, in use or  PID 0x112 1.88 us off
not
new PIDs take the highest entry not in use   PID 0xD00 1.92 us off
entries never fall out of use                PID 0x112 1.88 us off
``pcr_offset`` of commit 4919452 (16         nine PIDs 1.86 to 1.92 us off, 0xD00 the
entries taken in turn)                       farthest
============================================ ==========================================

The case passes at seeds 1 to 3 on the RTL of commit 232dc29. Its draws move those of the cases
after it, and ``restamp_cases`` then failed at seed 3 in ``loss_total``: flow 1's PCR PID had two
PCRs output between lock and the early anchor, where three are required, although every PCR of
the flow lay within 38 ns of its place, and the gate simulation of run ``offset_cg_signoff``
failed on the same window from its third random start. The plan of losses brings two PCRs of the
PCR PID, so the case now waits before the plan until one more has left after the lock.
``restamp_cases`` passes at seeds 1 to 3.

Three cases cover the restamp after a frame lost at a size that the writer had to assume. They
are judged by stretch (section Stretches after a loss). ``base_jump_lost`` and
``pcr_pid_jump_lost`` run in the lanes of ``restamp_cases``, and ``table_overflow`` takes the
whole group ahead of the lanes. ``program_table`` (section Full offset table) runs the input of
``table_overflow`` with eight programs a flow. Each flow runs at a packet time drawn from
1.8 to 3.0 us, with PKT_STEP and PKT_TICKS to match, START_FILL 8, LOOP_GAIN with BLOCK 0, KP 10,
KI 15, GEARS 0, GEAR_LEN 2, KF 12 and LIMIT 14, TARGET_DELAY of six packet times plus a drawn 10
to 14 us, frames of one to seven packets and 2 to 6 us of network delay.

======================= ======================================================= =========
run                     input                                                   time
======================= ======================================================= =========
``table_overflow``      all four flows, a PCR of the PCR PID in one frame of    1.5 s
                        eight and four more programs a flow on the same clock,
                        each on its own PID, with PCRs in a third of the other
                        packets (16 PIDs with PCRs in the group, half the
                        table); three times a
                        flow, a frame lost in the middle of the eight frames
                        between two PCRs of the PCR PID, seven packets after a
                        frame of three or fewer, one after four or more
``base_jump_lost``      flows 1 and 3, a PCR of the PCR PID in one frame of     1.7 s
                        eight, a second program on its own PID and time base
                        with a PCR in every second packet, the PCR PID's other
                        PID with PCRs in 30% of the other packets; 100 us
                        after lock the second program's time base jumps by
                        n x 2^20 ticks (n from 1 to 64) plus m packet times
                        and 1 to 6 ticks either way, in a lost frame of s
                        packets after a frame of s, which the writer counts
                        right; m from -7 to 7, never 0, drawn inside 1 - s to
                        7 - s on flow 1 and outside on flow 3; the frame before the loss follows
                        the one with a PCR of the PCR PID, and the three after
                        it hold seven packets
``pcr_pid_jump_lost``   flow 3 as above with a PCR of the PCR PID in every      1.7 s
                        frame; the PCR PID's program jumps, its other PID
                        flagging its own first PCR after the jump, m drawn
                        inside or outside; the filter rejects the next three
                        PCRs of the PCR PID and restarts on the fourth, so the
                        second program gives the flow's delay
======================= ======================================================= =========

The times are the simulator's wall time alone at seed 1, the least of three passes on a machine
shared with other runs. With all three, ``restamp_cases`` took 6.17 ms of simulated time against
5.60 ms at seed 1, and 18.2 to 19.0 s of wall time in the least of six passes side by side with
the previous bench (median 18.7 and 21.2 s). The lost jumps share the 0.5 ms of
``near_packet_jump``, so ``table_overflow``, which no longer runs there, accounted for most of
that. ``recovery_cases`` is unchanged and prints the same lines as before at seed 1.

Five short directed runs take the causes seen in ``table_overflow`` one at a time, each judged by
``check_stretch_delay`` on every PCR output after lock, as above. Each flow runs at a fixed packet
time with START_FILL 8, the LOOP_GAIN and TARGET_DELAY of ``table_overflow`` (six packet times
plus 12 us), 2 us of network delay, frames of four with a PCR of the PCR PID opening one in four
and a steady program with a PCR in one packet of three. 40 us after lock the source follows a
plan of frame sizes and of the PCR of each packet (``pid_plan`` in the bench), with a fresh
program on a PID of its own. Each run names the PCRs it aims at: each must leave with a known
place, else the run fails as not exercised, and the run prints how far each lies from it
(``VERDICT``). They run in the lanes of ``restamp_cases``, and ``+test=stretch_causes`` runs the
five in the same lanes.

======================= ======================================================= =========
run                     input                                                   time
======================= ======================================================= =========
``stretch_queued``      flow 0, 2.3 us a packet: two frames without PCRs, then  4.0 s
                        a frame of five that ends in a steady PCR, held while
                        it waits; a frame of one lost (count 4 over); the next
                        frame opens with a PCR of the fresh PID, and a PCR of
                        the steady PID follows it, which can tell and takes
                        the flow's second held place, on the first of seven
                        packets whose extension lies from 128 to 255; the
                        fresh one leaves first
``stretch_learn``       flow 1, 2.5 us: a frame of one lost after one of three  5.3 s
                        (2 over), told by the steady PID; two PCRs of the fresh
                        PID placed by that count; five frames later a frame of
                        one lost after one of four (5 over in all), and the
                        fresh PID's PCR comes first
``stretch_burst``       flow 1, 2.9 us: a frame of one lost after one of five   4.3 s
                        (4 over), told by the steady PID; a frame of three PCRs
                        (an unseen PID, steady, fresh), a frame of one lost (6
                        over) and a frame opened by a PCR of the PCR PID, whose
                        anchor releases the frame of three at once; the unseen
                        PID has no entry, so only the stretch's count less the
                        carries owed since the anchor fell due places it
``stretch_underflow``   flow 3, 2.2 us: a frame of seven lost after one of one  3.9 s
                        (6 under), told by the steady PID; the next frame of
                        seven comes 8 us late and the flow underflows; it
                        starts with a frame of four without PCRs, whose first
                        take opens a stretch that nothing can tell yet; then
                        two PCRs of the fresh PID, then the steady
``stretch_turn``        flow 3, 2.6 us: nine programs in turn, a PCR in one     5.3 s
                        packet of three, which keep their entries in the 32 of
                        the table (the offset table case fills it); a
                        frame of one lost after one of five (4 over), and the
                        first PCR after it tells
======================= ======================================================= =========

The times are the simulator's wall time at seed 1 with another run beside it, 0.26 to 0.37 ms
simulated each; ``stretch_causes`` took 8.6 s for 0.69 ms. On the RTL of commit 52038d9 each
fails alone and in ``stretch_causes`` at seeds 1 to 3 with the same lines (section Status).

Four cases cover the restamp on the line. ``gear_lock`` runs in ``recovery_cases`` and the others
in ``restamp_cases``:

==================== ========================================================== =========
run                  input                                                      time
==================== ========================================================== =========
``gear_lock``        flow 3 at 2.7 us a packet, START_FILL 8, BLOCK 0, GEARS    3.5 s
                     1, GEAR_LEN 0, frames of one to three packets with a PCR
                     of the PCR PID in each; FLOW_STATUS.locked must not rise
                     before word 2 of the first anchored packet leaves
``pcr_pid_splice``   flows 1 and 3 at 2.9 us a packet; 100 us after lock the    4.7 s
                     PCR PID's time base jumps by n x 2^20 + 29,201 ticks
                     (flow 1) or a drawn 2,000 to 30,000 ticks (flow 3) in a
                     lost frame that the writer counts right; a second program
                     that does not jump gives the reference line
``near_packet_jump`` flow 1 at 2.0 us a packet; a second program's time base    3.6 s
                     jumps by n x 2^20 + 316 ticks (six packet times less 8)
                     in a lost frame of four after a frame of four
``loss_total``       losses of assumed size whose count errors add up to eight  1.9 s
                     packets (flow 3, 2.1 us a packet) and ten (flow 1, 2.4
                     us) before the next anchor, with PCRs of the PCR PID in
                     one frame of eight, then an early anchor with a loss
                     ahead of it
==================== ========================================================== =========

The times are the simulator's wall time at seed 1 on the RTL of commit bfa38cb, each case
alone. Each case requires every PCR's implied delay within 205 ns of the PCR PID's, as above, and
``pcr_pid_splice`` also holds the PCR PID's PCRs to the second program's. ``gear_lock`` sees the
lock by polling FLOW_STATUS, so a lock less than about 1 us before the anchor's word 2 would pass.
``near_packet_jump`` and ``loss_total`` run fixed frame sequences and check those alone.

``loss_total`` also covers two rules that its losses would otherwise leave unseen:

* The PID of flow 3's first program differs from its PCR PID in bit 4 alone, and the PIDs of
  flow 1's two programs differ from each other in bit 4 alone. Across the losses their PCRs have
  no place and must take whole packet times from their own entries in the offset table.
* Once the losses are over, the programs stop and the frames before the next PCR of the PCR PID
  are three packets, one packet with the only PCR of a new PID (0x600 plus the flow) and one
  packet lost, which the writer counts right. That PCR of the PCR PID comes three packet times
  early, within WINDOW, so its anchor falls due while the new PID's packet still waits for its
  carry, with the loss between them. The packet keeps its place on the line of the anchor taken
  before (specification, section Line of the packets), and the new PID has no entry to fall back
  on, so its PCR must imply the PCR PID's delay from before the early one. The early anchor moves
  the line until the next one is taken, and no other PCR leaves in that time. The shift is a whole
  number of packet times because the earlier line gives the place in whole packet times from the
  early anchor's due time.

Directed runs
~~~~~~~~~~~~~

The sign-off command takes twelve runs of the design file's bench, and those already take about
80 s together. Short directed runs therefore go into a second bench of the same testbench, listed
under ``[[extra_bench]]`` in ``signoff/dsync_cg.toml`` with one plusargs entry a run. Its runs
count in the mutant and coverage checks like the others, though not at a release.

================= =============================================================== ========= =====
run               checks                                                          simulated wall
================= =============================================================== ========= =====
``gear_steps``    four flows at one packet every 1.2 us in frames of one packet,  93 us     0.7 s
                  BLOCK 0, GEAR_LEN 3 and GEARS 7, 5, 3 and 2: each flow locks on
                  exactly the 59th, 43rd, 27th and 19th PCR of its PCR PID, with
                  FLOW_STATUS polled without a pause; then no underflow or
                  reject, one restart a flow and CNT_SENT
``stretch_flows`` the four stretch cases of ``restamp_cases`` (section Stretches  884 us    8.3 s
                  after a loss) on the flows that they miss there, in three
                  rounds of lanes: stretch_underflow, stretch_learn and
                  stretch_burst on flow 0, stretch_queued then
                  stretch_underflow on flow 1, stretch_burst, stretch_queued
                  and stretch_learn on flow 2, and stretch_learn,
                  stretch_burst and stretch_queued on flow 3; every PCR
                  judged by its stretch and every aimed PCR on its place
``program_table`` ``table_overflow`` with eight programs a flow, 32 PIDs with     605 us    4.3 s
                  PCRs in the group besides the PCR PIDs, and four losses a flow
                  (section Full offset table); every PCR judged by its stretch
================= =============================================================== ========= =====

The runs of the main bench use two or four blocks a gear, so bit 2 of the count of blocks in a
gear was never set. A copy of the RTL with that bit held at 0 never locks in ``gear_steps``.

In ``restamp_cases`` each stretch case runs on one flow and flow 2 runs none, so a fault in one
flow's copy of the pacing, or in the offset table's choice between flows, can pass there.
``stretch_flows`` runs each case on two or three other flows, so that ``stretch_queued``,
``stretch_burst`` and ``stretch_learn`` run on every flow and ``stretch_underflow`` on three. The
four lanes start together, and at seed 1 the first losses of flows 0, 1, 3 and 2 fall at 138.8,
142.7, 150.0 and 176.4 us, so the stretches of all four flows are open at once and the table
holds entries of every flow. Between its cases each lane disables its flow (``reset_flow``) while
the other flows run on, which frees that flow's entries under the others. The run passed at seeds
1 to 3 on the RTL of commit 28db7b4, in 2.8 to 3.6 s of wall time in a plain Verilator build at
-O1. The third round, which flow 1 sits out, was added for a survivor in flow 0's copy of the
pacing (section Checks for the mutant survivors). On the RTL of commit a6475a4 the run passes at
seeds 1 to 3, in 8.3 to 10.3 s of wall time with three runs side by side on a loaded machine.

We built the bench against a copy of the RTL in which each survivor of the last mutant check can
be switched in alone by a plusarg (the copy is not kept), and ran ``stretch_flows`` at seeds 1 to
3. The results were the same at every seed:

=========================================================== ============================================
survivor                                                    ``stretch_flows``
=========================================================== ============================================
``pace_acc`` line 360, ``head_carry`` held at 0, on flow    passes on each flow, though ``head_carry``
0, 1, 2 or 3                                                is set on every flow in the run
``pace_acc`` line 247, ``head_gap`` of flow 2 held at 1     passes
``pcr_offset`` line 477, a stretch opens told               passes
``pcr_offset`` line 471, the count's drop check held at 0   passes
``pcr_offset`` line 339, bit 1 of the flow of ``told``      passes
inverted
``pcr_offset`` line 163, bit 7 of the second held PCR's     passes
extension held at 0
``pcr_offset`` line 603, the turn wraps after entry 11      passes
``pcr_offset`` line 596, flow 2's restart clears none of    passes
its entries
``pcr_offset`` line 597, entry 4 toggles where its clear    fails in stretch_underflow on flow 1, PID
is due                                                      0x301 5.03 packet times off its place
``pcr_offset`` line 258, the flow match of the lookup       fails in stretch_underflow on flows 0 and 1
inverted for ``hit_index``                                  and stretch_learn on flows 0 and 3, 2.01 to
                                                            5.99 packet times off
=========================================================== ============================================

Two of these are our reading of the mutant's text and may not be the mutant itself. The entry's
clear was also tried as an entry 4 that toggles whenever it is not cleared, and that passes. The
flow match as we wrote it also fails ``stretch_causes``, which the survivor passed, so we do not
count it as caught. ``head_carry`` and ``head_gap`` change the stretch state of a released head
only, and in these cases the offset table still gave each PCR its place. The unseen PID that
``stretch_burst`` now puts in the released frame shows ``head_carry`` on every flow that the case
runs on (section Checks for the mutant survivors).

In the partition's whole sign-off run at commit 030f1fd (run ``rebuilt_cg_signoff``), the mutant
check's draw of line 471 held the whole term ``!drop_seen`` of the count's condition at 0, and
``stretch_flows`` caught it where the design's own bench did not: 24 of 30 caught, 23 by the
bench alone.

Full offset table
~~~~~~~~~~~~~~~~~

``program_table`` takes the whole group, as ``table_overflow`` does, with eight programs a flow
instead of four. Each flow runs as in the lost-frame cases above: a drawn 1.8 to 3.0 us a packet,
TARGET_DELAY of six packet times plus a drawn 10 to 14 us, START_FILL 8, LOOP_GAIN with BLOCK 0,
KP 10, KI 15, GEARS 0, GEAR_LEN 2, KF 12 and LIMIT 14, frames of one to seven packets, 2 to 6 us
of network delay and a PCR of the PCR PID opening one frame in eight. The eight programs run on
the PCR PID's clock, each on its own PID with a PCR in one packet of 24, so together they put
PCRs in a third of the other packets. 32 PIDs besides the four PCR PIDs then carry PCRs in the
group, as many as the offset table holds. From 40 us after lock each flow loses a frame four
times, 80 us apart, in the middle of the eight frames between two PCRs of the PCR PID: seven
packets after a frame of three or fewer, one after a frame of four or more.

Every PCR output after lock is judged by its stretch (section Stretches after a loss). Since a
PID that has had a PCR leave on its place can tell the count, every PID needs an entry of its
own for as long as it carries PCRs. The run prints how many PCRs it judged and the largest miss,
and it fails as not exercised if no PCR of a PID other than the PCR PIDs leaves with a known
place after a lost frame.

It fails on the RTL of commit 161ef29, passes on the RTL with the 32-entry table. We ran it on
the RTL of commit 232dc29 and on the same RTL with ``pcr_offset`` of commit 4919452 (16 entries
taken in turn, as at commit 161ef29, from which that RTL then differs only in the partition's
ninth scan chain), each built as the sign-off command builds the bench and run three side by side
on a shared machine:

==== ====== =============== ============== ================ ========= =====
seed PCRs   PCRs of other   largest miss,  farthest PCR,    simulated wall
     judged PIDs placed     32 entries     16 entries (us)  (us)      (s)
            after a loss    (ns)
==== ====== =============== ============== ================ ========= =====
1    271    182             75             17.43            605       5.1
2    310    229             92             15.00            643       6.0
3    291    207             72             18.01            641       4.8
4    269    184             61             16.19            662       5.4
5    272    185             73             17.39            620       4.2
6    269    190             84             18.00            615       4.0
7    320    229             68             18.00            644       5.0
8    263    185             55             16.22            653       5.3
==== ====== =============== ============== ================ ========= =====

The PCRs judged are the same on both, since the sources draw alike. The wall times are those of
the 32-entry runs. With 16 entries every flow failed at seeds 1 to 7, and three flows at seed 8.
The PIDs took entries in turn between their PCRs, so the first PCR after a loss was often of a PID
that had left PCRs on their places but had lost its entry to another PID. It could not tell the
count, and it and the PCRs after it took the count from before the loss, one to six packet times
(3.0 to 18.0 us) off. With 32 entries every PID kept its entry, and no PCR lay more than 92 ns
from the delays that its stretch allows.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

We saw the checks fail in three ways: against a stand-in model of the partition before the RTL
came (register values, acks, packets out of order or unqueued, credits, reads in reset, zero
completion, gates), with a limit of the bench broken on purpose (idle outputs in reset, PCR_FO,
the wait for an idle flow, a PCR moved past the counts of its stretch), and against a copy of the
RTL with one fault switched in at a time:

========================================== ================== ========================================
fault                                      run                failure
========================================== ================== ========================================
mark not set on a double error             ``ecc``            packet differs at word 0
``desc_lost`` ignored                      ``loss``           PCR_AC 5.5 us across the sequence gap
an extra credit at each take               ``programs``       read of a slot that is not held
read one slot off                          ``ecc``            read outside every slot, packets skipped
read request held into a writer cycle      ``programs``       ``buf_rd_en`` in a writer cycle
``m_tlast`` one beat early                 ``programs``       ``m_tlast`` at beat 45
``m_tdata`` not 0 between packets          ``programs``       ``m_tdata`` outside a valid beat
``cfg_ack`` a cycle late                   ``provision``      ack not 3 cycles after its request
restamped extension not wrapped at 300     ``programs``       extension of 300 or more
``wait`` left out of the correction        every run          not caught, see below
restamp by lateness alone (release 1.0)    ``recovery_cases`` PCR_AC 12.2 us on flow 0, 11.2 us on
                                                              flow 1, 73.9 us on flow 2
22-bit alignment shift (release 1.0)       ``recovery_cases`` ENVELOPE 0x7FFFFFFF on flow 3
lock at the alignment's write-back         ``provision``      flow 3 locked after 130 PCRs, before its
                                                              first anchor was due
correction forced 1 tick past either bound ``ecc``            correction outside -65,535 to 131,106
offsets learned at the first PCR of a PID  ``restamp_cases``, on seeds 1 to 6: 106 to 178 us on flow 0,
(commit c5579b3)                           ``table_overflow`` 6.9 to 8.5 us on flow 1, a drift of 47.5
                                                              to 48.3 ppm on flow 2, 80 us to 1.08 ms
                                                              on flow 3, 11.4 to 16.9 us with 16 PIDs
offset table of eight entries              ``offset_table``   seed 1: PIDs 0xC05, 0xC07, 0xC09 and
(ENTRIES 8)                                                   0xC0B 1.86 to 1.88 us off the PCR PID's
                                                              delay; seeds 2 and 3 alike
table turn wrapping after entry 11         ``offset_table``   seeds 1 to 3: PID 0xC0B or 0xC09 1.86 to
                                                              1.89 us off
table turn running backwards               ``offset_table``   seeds 1 to 3: PID 0xD0E 1.89 to 1.91 us
                                                              off
flow match of a lookup inverted            ``offset_table``   PID 0xC00 11.42 us off
restart of flow 2 freeing none of its      ``offset_table``   PIDs 0xD04 and 0xD03 with 2 and 7 PCRs
entries                                                       out across the losses, 8 needed
lowest free entry found as entry 1         ``offset_table``   PID 0xC00 11.42 us off
bit 4 of the sampled PID inverted for      ``offset_table``   seed 1: PID 0xC01 11.40 us off; with its
every read                                                    last PID one bit from the PCR PID's,
                                                              seeds 1 and 2: PID 0x112 1.33 and 1.75 ms
                                                              off
bit 3 of a placed correction held at 0     ``restamp_cases``  seed 1: PID 0xD02 of flow 2 0.344 us off
                                                              the PCR PID's delay in ``offset_table``,
                                                              and more in ``pcr_pid_splice`` and
                                                              ``loss_total``
no place on the earlier line for a head    ``restamp_cases``  seed 1: PID 0x600 of flow 0 2.133 us off
that an overdue anchor releases past a                        the PCR PID's delay in ``loss_total``
loss, flow 0
a PCR moved to one packet time past the    ``loss_total``     seed 1: PID 0x110 of flow 0 (source
counts that its lost frames allow          with               packet 103) 2.111 us off the flow's
(``+stretch_move``)                        ``+stretch_move``  delay, 0 to 0 allowed, and PID 0x201 of
                                                              flow 1 2.420 us off
========================================== ================== ========================================

The first three ``offset_table`` rows were seen with the case for 16 entries (commit 83ff46e) on
the RTL of commit 161ef29, each with ``next_victim`` or ENTRIES changed in a scratch copy. The
other ``offset_table`` rows were seen with its former plan for eight entries.

Checks of unknown values cannot fail in two-state runs; the four-state reset check covers those
outputs.

Checks for the mutant survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check first caught 21 of the 30 mutants of its full draw and 16 of the 20 of
its control draw. We answered the survivors with the checks below, each taken from the interface
specification or the Clock recovery chapter, and saw each fail on the mutant that it answers.

The register bank gates moved the draw. On that RTL the runs caught 27 of 30 and 17 of 20, and
the two new survivors were in ``pace_acc``: the saturation at 255 when flow 2's fourth lost count
is added to its third entry, and a probe offered to flow 3 while it holds an anchor. The losses
queued together at the end of ``loss`` answer the first, and also the older survivor in flow 1's
second lost count. The second needs a state that the partition never reaches (below). The runs
caught 28 of 30 and 18 of 20 in the release run (run record Release 1.0).

The restamp from the recovered clock moved the draw again. Its first whole sign-off run caught 22
of 30 and 19 of 20, and six of the eight survivors of the full draw were in ``pcr_offset``: the
replacement order, the flow match of a lookup, flow 2's clear at a restart, the free-entry search,
bit 2 of the hit index and bit 4 of the sampled PID. The schedule check and the new ``programs``
run (section Runs) answer the first five, and the runs now catch 27 of 30 and 19 of 20 (run
record PCR restamp from the recovered clock).

The restamp on the line moved the draw again. Its first whole sign-off run caught 22 of 30 and
passed its control draw. Five survivors of the full draw lay in the offset table (the turn's
wrap, the flow match of a lookup, flow 2's clear at a restart, the free-entry search and bit 4 of
the sampled PID), one in the line's loss tracking (``gap_many`` in flow 0's ``anchor_clear``),
and two are older. The offset-table case of ``restamp_cases`` answers the first four and the gap
case of ``recovery_cases`` the sixth, each seen to fail on a copy of the RTL with the mutant's
change (section Checks seen to fail). The runs then caught 27 of 30 and 17 of 20 (run record
Sign-off of the restamp on the line). The mended line of commit bfa38cb moved the draw once more,
and the runs catch 27 of 30 and 18 of 20 (run record Sign-off of the mended line).

The restamp change of commit d301468 moved the draw again, and the runs caught 25 of 30. Two
survivors lay in the new logic, which only the four cases of the restamp on the line reached,
and those cases then ran outside the sign-off command's runs. One holds bit 3 of a placed
correction at 0, which moves the PCR by 8 ticks (296 ns), inside the 500 ns that the implied
delay was held to. The other drops the place on the earlier line of a head that an overdue anchor
releases past a loss. We folded the four cases into ``recovery_cases`` and ``restamp_cases``, held
the implied delay to the 205 ns of a placed PCR and added the early anchor to ``loss_total``, and
``restamp_cases`` now fails on both (section Checks seen to fail). The other three survivors are
the first three below.

The offset table of 32 entries moved the draw again. The partition's whole sign-off run on that
RTL (run ``offset_cg_signoff``, with the testbench of commit ded278b) caught 24 of 30 and 16 of
20. Three of the six survivors of its full draw are the first three in the list after the table
of checks below. The other three lay where no stretch case reached them:

* ``head_carry`` of flow 0 held at 0 in ``pace_acc``, so a head that an overdue anchor releases
  is never counted from the carry it was owed. ``stretch_burst``, which releases such heads, never
  ran on flow 0, and each PCR it released had an entry that placed it anyway.
* A stretch of flow 3 opened with its count told, so the count from before a loss places the
  packets after it. The first packet of every stretch in the stretch cases could tell at once,
  from its own entry or a held PCR, and so set the count right.
* Bit 7 of the extension of flow 2's second held PCR held at 0. Every teller of the stretch cases
  took the first held place.

The first three checks of that table answer them. The control draw's survivor that reads the
stretch's count of the other flow of a pair (flow bit 1 inverted for ``told``) fails with them,
in ``stretch_underflow`` on flow 0 of ``stretch_flows``. We built the testbench against that
run's mutated design and ran the new cases with each of these mutants switched in and with none:

=============================== ================= =====================================================
mutant                          run               failure
=============================== ================= =====================================================
``head_carry`` of flow 0 held   ``stretch_flows`` ``stretch_burst`` on flow 0: the unseen PID's PCR 4.01
at 0                                              packet times (11.6 us) off the flow's delay
a stretch of flow 3 opened told ``restamp_cases`` ``stretch_underflow`` on flow 3: the four aimed PCRs
                                                  5.01 to 5.02 packet times off
bit 7 of flow 2's second held   ``stretch_flows`` ``stretch_queued`` on flow 2: the fresh PCR 4.01
extension held at 0                               packet times (9.2 us) off
``told`` of the other flow of   ``stretch_flows`` ``stretch_underflow`` on flow 0: an aimed PCR 5.02
the pair (control draw)                           packet times (11.1 us) off
=============================== ================= =====================================================

With none switched in, every run passed, and the sign-off command's mutant check on the same
draw then caught 27 of 30 and 17 of 20 (section Status). The control draw's survivor that holds
flow 2's ``head_gap`` at 1 makes every take of flow 2 count as following a loss. It passes the
changed runs too, and we have not found a case that shows it at the ports, so it stays a weakness
of the bench.

=================================================== ================= ===================================
check                                               run               covers
=================================================== ================= ===================================
in ``stretch_burst``, the first packet that the     ``stretch_flows`` the carries owed to a head that an
overdue anchor releases carries the only PCR of an  (flow 0),         overdue anchor releases
unseen PID, which has no entry: on its place        ``restamp_cases``
in ``stretch_underflow``, the flow starts again     ``restamp_cases`` a stretch that opens with its count
with a frame without PCRs, so the stretch opens     (flow 3),         not told
before its teller arrives: the fresh PID's PCRs on  ``stretch_flows``
their places
in ``stretch_queued``, the teller takes the second  ``stretch_flows`` every bit of the second held PCR
held place, with an extension from 128 to 255: the  (flow 2),
fresh PCR ahead of it on its place                  ``restamp_cases``
every flow register read again once all are         ``provision``     a write that also reaches another
written, and RATE_NOM, LOOP_GAIN and WINDOW after   ``workload``      register of the flow
programming
IRQ_STATUS with every flow restarted: writes of     ``provision``     the address decode of the W1C
ones to the other partition words clear nothing, a                    write, the restart interrupt
write of 1 clears only its own bit, enabled restart
bits raise ``cfg_irq``
no lock seen before 1 + 2^BLOCK + (GEARS *          every run that    the count of blocks in a gear
2^GEAR_LEN + 1) * 2^BLOCK PCRs of the PCR PID       waits for lock
since the flow was enabled (``1 + 2^BLOCK`` with
GEARS at 0)
RATE no higher than RATE_NOM and below it by less   ``provision``     the first restart's load of the
than the PCRs sent, with KP and KI at 31, where                       integrator
``err >>> 31`` is 0 or -1 (flow 2)
lock at the 129th PCR with BLOCK 7 and GEARS 0, and ``provision``     the block count up to 128, the
ENVELOPE within ±512 after an alignment whose block                   alignment shift
minimum lies near -10 us (flow 3)
every loss on three flows: accuracy across each and ``loss``          carries owed to a loss passing
no underflow                                                          unused, a debt that the next
                                                                      descriptor settles
the first two PCRs of the PCR PID after the delay   ``loss``          lateness that counts up from a
spike within 150 ns of the line before it                             value above 127 while the head
                                                                      waits
flows 1 to 3 locked again after their               ``wrap``          alignment on the probe
discontinuities
four losses queued together on flows 1 and 2: each  ``loss``          a second lost count of 128 or
packet out its count plus one carries after the                       more, the fourth count added to
one ahead, to one carry                                               the third and saturated at 255
``m_tvalid`` low after the first ``mod_clk`` edge   ``resets``        the reset bypass of ``test_mode``
of a modulator reset with ``test_mode`` at 1
=================================================== ================= ===================================

The anchored PCRs after the delay spike catch a lateness that loses 128 ticks only because, with
this spike, the second one's lateness has bit 7 set while it waits. With the queued losses, the
mutant of flow 1's second lost count let its packet out 3 carries after the one ahead instead of
131, and the mutant of flow 2's saturation let the third out after 44.5 instead of 256. Four
survivors of the release's draw remained. Of the current draw's survivors, the first three below
are in its full draw, and the fourth in its control draw. The fifth is a survivor of the release's
draw, the sixth of the draw of the restamp on the line, and the last of the draw before the
current one:

* Bit 4 of the PID that ``pcr_offset`` samples with the header, inverted at the register's output.
  The register holds between its two reads, and its inverted output feeds its own hold path, so
  bit 4 flips in every held cycle. Both reads come an even number of cycles after the load,
  because the reader issues bank reads only in cycles with ``buf_phase`` at 1, and see the right
  PID. Under this mutant the ``wrap`` run gave the same restamp on all 770 PCRs. The equivalence
  proof fails because it does not assume the ``buf_phase`` rule. ``loss_total`` holds PIDs that
  differ in bit 4 alone to their own entries across losses, and passes under this mutant too.
* Bit 3 of ``LIMIT + gear`` inverted in its comparison with 31 in ``rec_loop``. Whether a 6-bit
  value exceeds 31 depends on bit 5 alone, so the mutant is equivalent, though the proof did not
  finish in its minute.
* The clear of ``ev_reject`` in reset and while the flow is idle held off. ``ev_reject`` is set
  only by the write-back of an active flow's event, which the reset stops at the same edge, and
  the counters stay in reset for every cycle that a synchronized reset lasts. Only a reset of a
  single core cycle with ``test_mode`` at 1 would count the pulse, and that is shorter than the
  interface's 40 ns. A flow that leaves ACTIVE also drops the write-back itself, so ``disable``,
  which now disables the flow while a rejected PCR is in the sequencer and requires CNT_REJECT to
  keep its count, passes under this mutant as well.
* ``filling`` of ``axis_out`` held at 0. It matters only when a word arrives during a zero
  completion, and a completion follows only a core reset. By our count of the pipelines, the
  fastest restart within the interface (four register writes, one slot written, the first
  restart, two rc ticks, the check pass and eight visible words) puts word 0 back about 200 ns
  after the release. The completion ends at most about 237 ns after the reset falls, and the reset
  itself takes 40 ns of that. We did not build this sequence.
* In ``pace_acc``, a probe offered to flow 3 while it holds an anchor marks that anchor as a
  probe. A probe is offered only for an event of a flow that was not aligned at S0 and has left
  its first start, and a flow holds anchors only once it has aligned. Between the two the flow
  can lose its alignment only by a restart, whose write-back drops every anchor, or by leaving
  ACTIVE, after which the flush drops them before it can take events again. A probe therefore
  never meets an anchor, and the specification has no outcome for it. With the same change in
  all four flows, the unit check of the RTL (Clock recovery chapter) still agreed with the model
  in every cycle of seeds 1 to 9, which hold 153 restarts.
* In ``pace_acc``, flow 2's place on the line written in every cycle instead of when its head
  falls due. The reader samples the place at the take, which follows the head's fall within a
  few cycles, so the mutant differs only if a carry, a take or a descriptor of flow 2 changes the
  line's state in between. No run makes that happen on purpose. This is a weakness of the bench,
  not shown equivalent.
* In ``pace_acc``, bit 4 of flow 1's ``fresh`` set whenever the count steps, so a head released
  from the earlier line after an overdue anchor takes a place 16 carries or more off. No
  PCR of the bench's runs moved. The clock-recovery unit check catches it at cycle 36,814 of seed
  1, in a copy of the RTL with that change, but the mutant check runs only the bench. The draw of
  the 32-entry table holds it in its control draw, and ``restamp_cases`` caught it there.

Limits
~~~~~~

* The restamped PCRs are judged by their fit, not by their value, so an error that is the same
  for every packet of a flow does not show. ``wait`` varies by under 30 modulator cycles, so
  leaving it out moved PCRs by 25 to 53 ns, inside the 150 ns bound.
* PCR_FO over a few milliseconds is a loose bound (see above), and the loop is never seen to
  acquire a source that is off nominal: that takes seconds, which only the model runs cover.
* Through a delay spike longer than the buffer, the PCRs of the PCR PID that were not anchored
  were up to 14 us off while the flow refilled (the model gives 26 us). The chapter fixes only the
  anchored ones, so the bench checks the first two after the spike and prints the rest without a
  limit.
* The stretch judgement knows the filter's decisions only for the bench's own jumps, which lie far
  outside WINDOW. It counts a teller from 2 us before the PCR's word 2, so a restamp that took
  longer to use a teller would fail it on the PCRs that leave in between.
* Descriptors come only as the writer model sends them: never two flows' frames interleaved,
  never a frame with a lost count larger than 255, and at most eight losses a flow in a run.
* ``scan_in`` and ``scan_en`` stay at 0, and ``test_mode`` is 1 only around two modulator resets.
  Scan is covered by the scan shift check.
* On the synthesized netlist with the kit's cell models, ``idle`` passed from a random start
  and from all ones, but the simulation ran at about 1.8 s per simulated microsecond in that run,
  which was not kept, so the other runs were not completed there.

Status
~~~~~~

On the RTL of commit a6475a4, with the testbench as changed for the survivors of run
``offset_cg_signoff`` (section Checks for the mutant survivors), in the simulator built as the
sign-off command builds it, the twelve runs of the design file pass at seed 1, ``restamp_cases``
(4.64 to 4.69 ms simulated) and ``recovery_cases`` at seeds 1 to 3, ``gear_steps`` and
``program_table`` at seed 1, and ``stretch_flows`` at seeds 1 to 3. The sign-off command's bench
check passes all twelve (``PASS bench 16 of 16 items passed``) and counts 90 s for the runs,
against 94 s in run ``offset_cg_signoff``. Its mutant check, run alone with four runs side by
side (86 minutes), draws the same mutants as that run and catches 27 of 30 of the full draw (24
by the design file's runs alone) and 17 of 20 of the control draw. The survivors are the clear of
``ev_reject``, bit 4 of the sampled PID and bit 3 of ``LIMIT + gear`` in the full draw, and flow
2's ``head_gap``, ``filling`` of ``axis_out`` and bit 2 of the gear count in the control draw
(section Checks for the mutant survivors).

On the RTL of commit 161ef29, in the simulator built as the sign-off command builds it,
``restamp_cases`` (with ``table_overflow`` and the five stretch runs) and ``recovery_cases`` pass
at seeds 1 to 3, ``table_overflow`` alone at seeds 1 to 8 and ``stretch_causes`` at seeds 1 to
3, and the other ten runs pass at seed 1. The aimed PCRs of the stretch runs lie within 0.032 us of
their flow's delay at seed 1. In the partition's whole sign-off run at commit 954ccc2 (run
``held_cg_signoff``) all twelve runs pass in 94 s together, and their gate simulation, with
99.84% of lines and 98.22% of branches covered, and the mutant check catches 19 of 30 of the full
draw and 16 of 20 of the control draw. That run's bench is from before the lanes of commit
4802def and the offset table case of commit 83ff46e. Eight survivors of the full draw lie in the
new restamp logic (the offset table's turn and lookup, a held PCR's field, the stretch's opening
and drop check, and one flow's owed-carry limit). The stretch runs each run on one flow, so a
mutant of another flow's copy of ``pace_acc`` passes them (``signoff/pending``). With the final testbench (lanes,
the offset table case for 16 entries and ``gear_steps``) the mutant check catches 23 of 30 and 17
of 20 (run ``held_cg_final``).

On the RTL of commit eabf5e0, in the same simulator, ``table_overflow`` failed at seeds 1 to 3 on
2, 4 and 4 flows, and each of the five stretch runs at seeds 1 to 3, alone and in
``+test=stretch_causes``, with a PCR that left with a known place:

.. code-block:: text

   table_overflow: flow 3 PID 0x503 PCR of source packet 139 out at 396.055 us is -10.810 us off
     the flow's delay (-4.00 packet times), 0 to 0 allowed                        (seed 1)
   stretch_queued: flow 0 PID 0x300 PCR of source packet 58 out at 170.848 us is 9.234 us off the
     flow's delay (4.01 packet times), 0 to 0 allowed      (fresh PID, the teller queued behind)
   stretch_learn: flow 1 PID 0x301 PCR of source packet 77 out at 234.305 us is 7.494 us off the
     flow's delay (3.00 packet times), 0 to 0 allowed      (its PCRs were placed by a told count)
   stretch_burst: flow 2 PID 0x302 PCR of source packet 61 out at 220.248 us is 11.580 us off the
     flow's delay (3.99 packet times), 0 to 0 allowed      (released at once by an overdue anchor)
   stretch_underflow: flow 3 PID 0x303 PCR of source packet 70 out at 179.539 us is 11.068 us off
     the flow's delay (5.03 packet times), 0 to 0 allowed  (after the underflow; packet 72 too)
   stretch_turn: flow 0 PID 0x600 PCR of source packet 91 out at 604.743 us is 10.392 us off the
     flow's delay (4.00 packet times), 0 to 0 allowed      (its entry taken in turn)

(times of ``stretch_causes`` at seed 1, and of ``table_overflow`` alone). With 16 entries
``stretch_turn`` no longer turns the table, and the offset table case does.

On the RTL of commit eabf5e0 the mutant check, run again with the bench of commit 52038d9, caught
22 of 30 and 16 of 20, with twelve survivors. We then ran ``gear_steps`` on the mutated design
of that check with each survivor switched in, and each passed, so the directed run adds no catch
to this draw. The control draw's bit of ``gear_cnt`` is set only by a loop end at gear 0, and the
count is read only at a gear above 0, which a flow reaches only through its first restart, which
clears the count, so that mutant is equivalent. Of the full draw's eight, only the four of the
offset table can be reached from the ports: the clear of ``ev_reject`` matters only for a reset
of one cycle, ``lim_add[3]`` feeds a comparison that bit 5 alone decides, and bit 4 of the
sampled PID is read only an even number of cycles after its load (section Checks for the mutant
survivors). The table mutants change a restamp only where a PCR has neither an exact place nor a
told count and searches with its entry. In ``gap_release`` the released heads now take their
places from the anchor queued behind them, and with the lookup's flow match inverted every PCR
still implied the PCR PID's delay within 80 ns. A trial run that put PCRs of PIDs never seen
before behind the teller of six stretches also passed with the stretch's count held off (survivor
22), since those packets had exact places, and we did not keep it.

We ran the stretch cases on the RTL of commit d301468, as it stands at commit e20a415, in the
simulator built as the sign-off command builds it. Each of the three fails alone at seeds 1 to
3, on every flow, and ``restamp_cases`` fails at seeds 1 to 3 on these cases only (seven failures
a seed). Its other cases pass at seeds 1 to 3, and so does ``recovery_cases``. The other ten runs
pass at seed 1 and print the same lines as with the testbench before these cases. The sign-off
command's bench check will therefore fail on that RTL. Every PCR below left after a teller of its
stretch had arrived, so only its own place was allowed. Seed 3 of ``base_jump_lost`` also shows
eight PCRs of flow 3 that left before their stretch was told, 5.00 packet times off where -3 to 3
are allowed.

===================== ==== ======================================== ===================================
run                   seed draw                                     farthest PCR (source packet)
===================== ==== ======================================== ===================================
``table_overflow``    1    losses of 7 after 1 to 3 and of 1 after  flow 2, PID 0x202 (133): 11.52 us,
                           4 to 7, three a flow                     5.01 packet times
``table_overflow``    2    as above                                 flow 0, PID 0x600 (154): 16.21 us,
                                                                    6.00 packet times
``table_overflow``    3    as above                                 flow 0, PID 0x200 (85): 12.02 us,
                                                                    4.01 packet times
``base_jump_lost``    1    flow 1: m = 5, s = 2 (-1 to 5);          flow 1 (198): 9.03 us, 5.01; flow
                           flow 3: m = 1, s = 7 (-6 to 0)           3 (148): 2.85 us, 1.02
``base_jump_lost``    2    flow 1: m = -2, s = 5 (-4 to 2);         flow 1 (140): -5.40 us, -2.00;
                           flow 3: m = 7, s = 5 (-4 to 2)           flow 3 (172): 18.27 us, 7.03
``base_jump_lost``    3    flow 1: m = 5, s = 1 (0 to 6);           flow 1 (150): 15.01 us, 5.00; flow
                           flow 3: m = 5, s = 4 (-3 to 3)           3 (168): 14.03 us, 5.01
``pcr_pid_jump_lost`` 1    m = -7, s = 6 (-5 to 1)                  PCR PID (146): -20.32 us, -7.01
``pcr_pid_jump_lost`` 2    m = 4, s = 4 (-3 to 3)                   PCR PID (123): 12.00 us, 4.00
``pcr_pid_jump_lost`` 3    m = 1, s = 4 (-3 to 3)                   PCR PID (139): 2.81 us, 1.00
===================== ==== ======================================== ===================================

The figures are the distance of the PCR's implied delay from the flow's, in us and in packet
times, and the draw gives in parentheses the counts that the lost frame allows.

With the testbench of commit e20a415, before the stretch cases, on the RTL of commit d301468 the
twelve runs and the four runs above pass at seeds 1 to 3 in the simulator that the sign-off
command uses, and the former ``table_overflow``, with one limit of
500 ns for every PCR, fails (run record Restamp on the line: four more cases). With the four cases folded in and the implied delay held to 205 ns, ``restamp_cases``
and ``recovery_cases`` pass at seeds 1 and 2 and ``disable`` at seed 1, and the sign-off command's
bench check passes all twelve runs (``PASS bench 16 of 16 items passed``). The runs took 75 s in
all, of which ``restamp_cases`` took 27 s and ``recovery_cases`` 11 s, so the bench stays above
the command's 40 s. In the partition's whole sign-off run at commit 8200240 the twelve runs
passed in 88 s together, gate simulation passed each of them at seeds 1 to 3 and from all ones on
both netlists, and the mutant check caught 27 of 30 and 17 of 20 (same run record, section
Partition sign-off). All twelve runs pass on the RTL of commit bfa38cb with the testbench of commit c29c0c7 in the
partition's whole sign-off run, where they took 71 s together, and its gate simulation passes
each of them at seeds 1 to 3 and from all ones on both netlists (run record Sign-off of the
mended line). In the simulator that the sign-off command uses, ``restamp_cases`` and
``recovery_cases`` also pass at seeds 4 to 6, and ``gap_release`` at seeds 1 to 3. ``restamp_cases``
had failed from seed 3 on the RTL of commit 6e22126, with PCRs of two PIDs on flow 1 up to 21.6 us
off the PCR PID's implied delay (specification, section Line of the packets). The figures in the table below are those of the release run (run record
Release 1.0). The run from a random start first failed at
time 0: the assertion in ``out_cdc`` that no write meets a full FIFO was enabled by the
synchronized write-side reset, whose retiming flip-flops start at random, so it fired on random
pointers before any reset had acted. The assertion now also waits for the raw reset.

============= =========== ========= ===========================================
run           PCR_AC      PCR_FO    other figures
============= =========== ========= ===========================================
workload      35.2 ns     22.1 ppm  37.6 to 39.1 Mb/s a flow, RATE within 2.1 ppm
loss          2 to 6 ns   \-        13 us across the delay spike, not checked,
                                    anchored PCRs within 30 ns of the line,
                                    4.5 ns once the flow refilled, packets
                                    held for queued losses within 0.04
                                    carries of their counts
wrap          31 to 56 ns \-        no output gap over 20 us
clock_offset  52 ns       5.5 ppm   slots held steady, no frame refused
programs      29 to 60 ns \-        on both PIDs of every flow
============= =========== ========= ===========================================

Top testbench
-------------

``tb/top/`` holds the self-checking testbench of ``dsync_top`` (top ``dsync_top_tb``, the design
as ``dut``). We wrote it from the interface specification and the specification's chapters Top
level, Channel-group partition and Clock recovery, without reading the RTL except to diagnose a
failure. The sixteen macros run as ``tb/models/fakeram7_2048x39.v``, our model of the kit's
macro: a write replaces the word (the kit's own model ORs it into the old contents), read data is
registered at the clock edge, and the output is unknown in a cycle without ``ce_in``.

============================ ====================================================================
file                         contents
============================ ====================================================================
``dsync_tb_pkg.sv``          sizes, register map, PCR arithmetic, the TS packet and the frame
                             builder
``dsync_top_tb.sv``          clocks, node time, the design and the verdict
``dsync_top_scoreboard.svh`` outcome prediction, packet matching, PCR timing and the counter check
``dsync_top_agents.svh``     ingress driver, APB master, eight modulator monitors, resets and the
                             watchdog
``dsync_top_tests.svh``      the traffic generator, flow set-up and the run selection
``dsync_top_runs.svh``       the runs
============================ ====================================================================

The bench keeps to the sign-off rules: one Verilator build with ``--binary --timing``, one run
for each entry of the ``bench`` list in ``designs/dsync_top.json``, a watchdog at 1 ms of
simulated time, and no parameter override, DPI, file or access inside ``dut``. It reads no input
files, since it builds every frame itself. A failed check prints ``BENCH FAIL`` with the time and
the reason, and the run ends with ``BENCH PASS`` only if none failed. ``+trace`` prints every frame,
packet and APB transfer.

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

``core_clk`` takes the period of ``+period_ns``, the other clocks their nominal periods. The eight
``mod_clkK`` start at different phases and differ by 1 ps of half period from each other (within
0.2% of 204.8 MHz), so every pair drifts through each other. ``ts_count`` is the count of
204.8 MHz ticks of simulated time, sampled at each ``core_clk`` edge, and starts 8,192 ticks below a
wrap of its low 32 bits, so ``ts_now`` and the arrival stamps wrap 40 us into each run.

Frames are Ethernet II, with an 802.1Q tag on every third, IPv4 with 1 to 3 option words on every
fourth (10 in one frame of ``drops``), padding after the IPv4 total length on every fifth and ``eth_tuser`` set on the first beat
(where it must be ignored) on every sixth. Each carries an L2TPv3 session ID, an MPT header with
the flow's sequence number, and 1 to 7 TS packets on a video, an audio and a PCR PID, with
continuity counters, PCRs in adaptation fields of 7 and 12 bytes and in adaptation-only packets,
discontinuity flags, and empty adaptation fields. Every packet carries its own number in its last
four bytes. The driver sends one beat a cycle with ``tkeep`` on the last beat, and between frames
drives filler on every ingress input but ``eth_tvalid``.

A flow sends nothing until its first PCR event (chapter Clock recovery, section Recovered clock),
so the first packet of every frame carries a PCR on the flow's PCR_PID. PCR values follow each
packet's place in its flow at the programmed packet rate. Until the end of ``loss`` the runs set
LOOP_GAIN's block to 128 PCRs, more than any run sends to one flow, so a flow never aligns: its
packets leave on the carries of its nominal rate and no anchor holds them for TARGET_DELAY.
PKT_STEP gives one packet every 593 ns (2.37 us in the workload), and START_FILL is 1.

The APB master drives a setup phase at once, so an access can start in the first cycle after a
reset, and completes the transfer on ``apb_clk``. It varies ``pprot`` on every access. An access
without PREADY for 400 cycles fails the run.

Checks
~~~~~~

The scoreboard predicts each frame's outcome at its first beat from the bench's own copy of the
session table, the flow enables and the slots in use (packets taken and not yet seen at the
output, less three that may be credited before they leave). The reasons are tried in the order of
the drop counters, and a frame that ends inside a header is counted as the interface gives it.
Where the specification leaves the outcome open, the prediction is a set: a frame whose header may
meet a flow's enable change (400 ns before the change to 300 ns after the flow's status has
settled), a frame that may meet the last free slots, frames within 600 ns of an ingress reset, and
frames during a core reset. The first frame in the cycle after an ingress reset must be a FIFO
drop. The counters are read over APB when traffic has drained, and each must lie between the
frames predicted for it alone and the frames whose set holds it, while their sum covers every
frame that must be counted.

Every beat on ``modK_`` is checked: a packet is 47 beats in a row with ``modK_tvalid`` at 1,
``modK_tlast`` on the 47th only, and one ``modK_tdest``. Outside a valid beat ``modK_tlast`` and
``modK_tdata`` must be 0 (section Output stream of the partition chapter). ``modK_tvalid`` must be 0
from the sixth ``mod_clkK`` edge of a modulator reset, and must not be unknown. Every packet must match the next
packet owed to its flow, byte for byte, except the six PCR bytes of a packet with a PCR and bit 7
of byte 1, which must be 0 (with a correct macro model no uncorrectable error arises). Owed packets
may be skipped only in three cases: a packet of a frame whose outcome was open (its whole frame
then counts as dropped, and a frame seen in part fails), packets queued when their flow is
disabled, and up to three packets of each flow of a group whose modulator is reset. A packet that
ends in zero words is accepted only around a core reset. A restamped PCR must keep its reserved
bits, have its extension below 300, and its correction must lie between -65,535 and 131,106
ticks, the range that the restamp's tag and the wait allow. Once a run's traffic has drained, no packet may still be
owed.

The ``loss`` run also times the PCRs: ``x = PCR' / 27 MHz - t`` for every restamped PCR of its
four flows, with ``t`` the edge that puts word 2 on the port. ``FIGURE pcr_ac_ns`` is the largest
distance of a PCR from the least-squares line of its flow and PID, as the Clock recovery chapter
defines PCR_AC for a group shorter than a second, and must stay within the specification's 500 ns.
The rate is RATE_NOM and node time is exact, so all PCRs of a flow also lie on one line, which is
checked too. Since a restamped PCR follows the recovered clock wherever its packet leaves, the run
also times the departures against the PCRs as sent, within 150 ns, so that a lost packet that
moves the carries still shows; one packet time off is 593 ns. Flow 17 also loses five frames to ingress resets, one in its payload and four at points
a quarter of an eth_clk cycle apart while its MPT header arrives. Either way the next frame must
report the lost packets, so the line holds.

Locked flows
~~~~~~~~~~~~

At the end of ``loss`` every flow locks, so that the filter, the loop, the anchors and the probe
of each partition run. All 32 flows are fed in real time, one packet every 128 ticks (4.74 us) in
frames of one or two packets, and flow ``f`` starts ``f / 32`` of a packet time after flow 0, so no
frame waits for the line. LOOP_GAIN has BLOCK 0, GEARS 0 and both gain shifts at 31, TARGET_DELAY
is 500 ticks, PKT_TICKS 971, and RATE_NOM differs by 5 from one flow to the next. The first PCR lies
200 ticks behind its stream, which leaves the recovered clock behind the later PCRs, so the base
difference of their offsets is often negative. Each flow restarts on that PCR and aligns and locks
on the next.

=========================================== ==========================================================
when                                        checks
=========================================== ==========================================================
after the alignment, in a spell without     FLOW_STATUS reads active and running but not yet locked,
loop PCRs                                   since the first anchor leaves later; ENVELOPE lies
                                            within half a tick, RATE equals RATE_NOM
every restamped PCR from the aligning one   the correction equals the time from the packet's emission
on, on any PID                              to word 2, less the target delay and the aligning frame's
                                            lead of its arrival stamp, within 3 ticks
a splice after TARGET_DELAY was lowered by  the same schedule for every PID, the PCR PID too, since
4 ticks                                     no anchor is written between the write and the splice and
                                            the splice's probe takes the step into ``ref``; WINDOW
                                            then goes from 8 ticks to 1, so that an offset error of a
                                            tick is rejected
the first loop PCR of each flow from packet rejected and counted in CNT_REJECT, since it lies 40
20 on                                       ticks off the line under the window of one tick
end of the traffic                          RATE within 64 of RATE_NOM, ENVELOPE within 2 ticks of -4
                                            ticks, two restarts, one reject and no underflow
every flow disabled with packets queued     no flushed packet leaves once the flows are idle; each
                                            restart interrupt alone raises ``apb_irq``, and each
                                            IRQ_STATUS bit clears by its own write of 1
enabled again, one frame each               CNT_SENT equals the packets delivered, ECC_CORR and
                                            ECC_DOUBLE are 0
one more packet a flow, four packet times   exactly one underflow counted on every flow, the four
after its queue ran dry                     underflow bits of every group's IRQ_STATUS set
=========================================== ==========================================================

The largest error against the schedule is 0.75 ticks over 410 PCRs, in the ``loss`` run of the
top's bench at commit 8e92b5c. Its budget is half a tick for
the rounding of ``ref``, half a tick for that of the correction, FIXED's spread and an rc tick
that a restart may drop.

Three other runs gained checks. ``workload`` compares CNT_SENT of every flow
with the packets delivered and requires both ECC counters at 0, which a stuck write bit of any
macro breaks. ``apb_errors`` reads every writable partition field at its reset value and after two
patterns that write each bit both ways. ``reset_sweep`` resets each modulator at beats 28, 31, 34
and 37 of a packet that another follows at once, in every group, so the FIFO's core side leaves
reset in the middle of the next packet and the modulator side must drop its words.

Restamp after losses
~~~~~~~~~~~~~~~~~~~~

In the locked part of ``loss`` every packet leaves on its place, where the correction is close
to 0, so a correction that the partition fails to form does not show there. The ``restamp`` run
therefore moves packets off their places. It feeds one flow of each group (flows 0, 5, 10, 15,
16, 21, 26 and 31) in real time, one packet a frame with a PCR on the PCR PID, 32 ticks apart
(PKT_TICKS 243). TARGET_DELAY is 320 ticks, ten packet times, so two anchors already wait ahead
of every packet that arrives and most packets leave on the carries. LOOP_GAIN, RATE_NOM and
WINDOW are those of the locked flows, and each flow aligns on its second PCR.

Packet 14 is then lost upstream after a frame of two packets, and packets 27 and 28 after a frame
of one. The writer counts the first loss as two packets and the second as one (interface
specification, section Ingress frames), so the packets after each leave a packet time late or
early until an anchor is taken. Their PCRs must still read the recovered clock as word 2 leaves,
so every PCR from the aligning one on gets the schedule check of the locked flows. A packet a
packet time off its place then needs a correction of 32 ticks, which the lateness on the carries
does not hold. The run also requires for each flow:

* PCRs of the PCR PID that left whole packet times late and others that left early, so that both
  losses took effect (six and three a flow at commit 3f07642)
* FLOW_STATUS locked, one restart, no reject and no underflow at the end
* CNT_SENT equal to the packets delivered, both ECC counters at 0 and the drop counters as
  predicted

Those PCRs all take their places from anchors. A second flow in each of groups 4 to 7 (flows 19,
20, 25 and 30) therefore runs beside them with a target delay of six packet times. After each of
its losses the first PCR has no anchor behind it and no other PCR ahead of its take, because
eight packets without a PCR follow it, so only a search of the offset table can place it
(specification, section Stretch after a loss). PCRs of the PCR PID then close the stretch.

* A program X learns its entry from PCRs at exact places. A frame of one packet is then lost
  behind a frame of two (count 1), and the next frame holds only a PCR of X, which must find the
  count by its own entry.
* In groups 5 to 7 a frame of one is then lost behind a frame of three (count 2). The next frame
  holds a PCR of a program Y without an entry and then one of X, and Y must take the count that
  the held PCR of X finds.
* In group 4 sixteen programs take entries one after another before the first loss, X the tenth
  and W the sixteenth, while the first fifteen entries are valid. A frame of two is then
  lost behind a frame of one (count -1, bounds -6 to 0), and the next frame holds a PCR of X
  whose time base has jumped back by three packet times. Its search finds 2, which the bounds
  refuse, so the specification leaves its place open and the bench does not judge it. A PCR of
  W eight packets later must find -1 by its entry.

Every other PCR of these flows gets the schedule check, and each flow must have at least two PCRs
of other PIDs that left whole packet times off their places (three a flow at seed 1). The ingress
link has room for four more flows at this packet rate, which is why only four groups have a second
flow. The second flows start at odd eighths of a packet time, none just ahead of its group's first
flow, since reading its packet just ahead of the first flow's changed which of the first flow's
PCRs left late.

Runs
~~~~

Times are the processor time that Verilator reports for each run in ``signoff run
signoff/dsync_top.toml --only design,bench -j 2``, at the frozen RTL (commit 306c0a1). The
release run's sign-off bench check read 42.2 s for all of them together, over the 40 s that the
sign-off command asks for, since gate simulation and mutants repeat every run (run record
Release 1.0). The last whole run before it read 39.1 s.

================ ================================================================ ======== ========= =====
run              checks                                                           covers   simulated CPU
================ ================================================================ ======== ========= =====
``workload``     all 32 flows provisioned, then two bursts of 64 frames back to   load     105 us    3.4 s
                 back at line rate (mostly 7 packets, some of 1 to 6) to every
                 flow in turn: every packet in order, every counter,
                 ``FIGURE ingress_gbps``, CNT_SENT, ECC counters at 0; the
                 activity for power
``idle``         every flow disabled and the clocks running for 20 us: no beat    power,   28 us     0.9 s
                 on any port, both gates of every group closed, no interrupt,     R1
                 counters at 0; then one flow is provisioned and its frames
                 leave
``drops``        every drop reason once, frames cut in each header, six reasons   drops    38 us     1.6 s
                 in combination, each in the counter of the first; the lower of
                 two equal session entries, a table write from the next frame,
                 taken frames with a VLAN tag, IHL 15, padding and an early
                 ``eth_tuser``; exactly 21 slots; the interrupt set, masked and
                 cleared
``provision``    from power-up with every flow off: both gates of every group     R1       32 us     1.0 s
                 closed; group 2 provisioned, its gates open, its frames leave;
                 an APB access in the first cycle after each of the eleven
                 resets ends (and a frame for the ingress reset), each either
                 done or refused with no effect; group 2 again after the core
                 reset
``disable``      flow 21, the only flow of group 5, disabled 60 and 25 ns before  R2, S2   87 us     1.8 s
                 a frame, at its first beat and 15, 40 and 120 ns into it, with
                 14 packets queued and credits pending, and at beats 1, 12, 24,
                 35 and 46 of an output packet: the open packet completes, the
                 flow goes idle, both gates close with every output low; enabled
                 again, the flow takes exactly 21 packets with its output held
                 and refuses the 22nd
``loss``         flows 2, 8, 17 and 23 fed in real time, each with a bad last     R3, R4   298 us    7.3 s
                 beat, a burst of five frames that the buffer refuses in part
                 and a sequence gap of two frames, flow 17 with five frames cut
                 by ingress resets: ``FIGURE pcr_ac_ns`` over 39 to 50 PCRs a
                 flow on two PIDs, no underflow, the bad and refused frames
                 counted; then all 32 flows locked (section Locked flows)
``resets``       a power-up reset of 40 ns, then each reset alone for 40 ns in    R7, S5   58 us     2.6 s
                 mid-traffic (ingress in a frame, APB in an access, mod0 and
                 mod7 in a packet, core with a packet open on mod7) and all
                 eleven together: packets cut or completed, core registers kept
                 over the APB reset, flows provisioned again, clean traffic
``resets`` from  the same from random register and memory contents                R7       58 us     1.8 s
a random start   (``+verilator+rand+reset+2``)
``reset_sweep``  an APB reset starting in each of 64 core cycles across a         R7       137 us    2.6 s
                 partition read, an ingress reset in each of the first 36
                 eth_clk cycles of a one-packet frame, a modulator reset in each
                 of the first 12 beats of a packet and at beats 28, 31, 34 and
                 37 of a packet that another follows at once in every group, a
                 core reset in each of 64 core cycles across a partition write:
                 no hang, accesses done or refused with no effect, frames whole
                 or dropped, clean traffic
``reset_edges``  an ingress reset during the last TS packet of a frame, with      R7, S5   30 us     1.0 s
                 three gaps to the next frame: the cut frame is lost, the next is
                 dropped or taken whole, the one after is taken; a core reset at
                 beat 17 of a packet on mod1: the packet completes to 47 beats
                 with zeros and ``mod1_tlast``, then clean packets
``apb_errors``   every writable partition field at its reset value and after two  APB map  101 us    3.0 s
                 patterns; PSLVERR for write strobes other than 0xF, for
                 accesses at 0x9000 and above and while the core domain is in
                 reset, none with an effect; a partition address without a
                 register reads 0 and ignores writes; ``pprot`` has no effect
``restamp``      one flow of each group locked with ten packet times queued, a    R3       91 us     8.4 s
                 frame of one packet lost after one of two and a frame of two
                 after one of one: every PCR against its schedule, PCRs of the
                 PCR PID left late and early, locked, no reject or underflow; a
                 second flow in groups 4 to 7 whose first PCR after a loss only
                 the offset table can place (section Restamp after losses)
================ ================================================================ ======== ========= =====

The first eleven runs take 26.8 s together (``rtl_simulation_s``), and up to 31 s on a busy
machine. The time of ``restamp`` was taken later, on a machine with a load average of about 12 on
15 cores, where ``idle`` took 1.6 s alone. In the sign-off bench check of that state the twelve
runs took 79 s together, ``loss`` 23.7 s and ``restamp`` 7.7 s of it, so the command noted them
as over its 40 s. Scaled by ``loss`` and ``idle``, ``restamp`` should take 2 to 4 s on an idle
machine and all twelve about 30 s, an estimate that a run on an idle machine has yet to confirm.
The second flows of ``restamp`` take it from 75 to 91 us of simulated time. Built with the sign-off
command's options and run alone one after the other, the bench before and after them took 7.5 and
8.4 s for ``restamp`` (8.2 and 9.5 s in a second pass), so all twelve runs take about a second
more. The sign-off bench check of the new bench passed all twelve runs in 103 s on a machine with
a load average of 15 to 20 on 15 cores, where ``loss`` took 34 s against 23 s in the last whole run.
``FIGURE ingress_gbps`` is the line rate of the two bursts, counting only frames whose every packet
left: 64 bits in each eth_clk cycle between the first and the last beat of a burst, 25.000 Gb/s
when every frame of both bursts is taken.
``workload_from_ns`` and ``workload_to_ns``, ``idle_from_ns`` and ``idle_to_ns`` bound the
activity of the two power runs.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Before the RTL came we ran the bench against a behavioural stand-in of the top, which it failed
on packets out of order, unqueued packets and counter values. On the RTL we broke one expectation
of the bench at a time (in a copy of it):

=============================================== =============== ===================================
expectation broken                              run             failure
=============================================== =============== ===================================
one byte of a packet owed                       ``workload``    packet 393 differs at byte 100
one more frame expected to be taken             ``drops``       FRAMES is 9, expected 10
a frame left out with its sequence number, a    ``loss``        PCR_AC 1,209 ns
loss that nothing reports
no zero completion allowed at a core reset      ``reset_edges`` a packet with none owed, and no
                                                                completion on mod1
the refused accesses expected to complete       ``apb_errors``  18 accesses
22 slots a flow                                 ``disable``     the 22nd packet is owed and never
                                                                leaves, DROP_SLOTS is 2
the frame after an ingress reset expected to be ``drops``       its packets owed, DROP_FIFO is 1
taken
no PCR correction allowed                       ``idle``        PCR moved by 2 ticks
=============================================== =============== ===================================

The checks added since were each seen to fail in the sign-off mutant check, on the RTL unchanged
but for one mutant:

================================================= ============== =========================================
mutant                                            run            failure
================================================= ============== =========================================
anchors never taken (u_cg3)                       ``loss``       a PCR of flow 12 corrected by 3 ticks,
                                                                 -366 expected from its schedule
lock lost at the alignment (u_cg3)                ``loss``       FLOW_STATUS of flow 14 reads 5 after the
                                                                 alignment
envelope written at every write-back (u_cg7)      ``loss``       ENVELOPE of flow 29 is -205,462 after the
                                                                 alignment
arrival stamp bit 4 stuck at 1                    ``loss``       ENVELOPE of flow 8 is -1,962 after the
                                                                 splice
base difference bit 8 stuck at 0 (u_cg7)          ``loss``       CNT_REJECT of flow 28 is 1
integrator loaded at the wrong stages (u_cg6)     ``loss``       RATE of flow 24 is 0x21C0401E against
                                                                 0x21C00028
restart interrupt of flow 1 left out (u_cg7)      ``loss``       ``apb_irq`` low with that interrupt
                                                                 enabled
flush ended at once (u_cg1)                       ``loss``       a flushed packet of flow 6 leaves after
                                                                 the flow is enabled again
lost counts never recorded (u_cg5)                ``loss``       a PCR of flow 23 is 1,896 ns off the line
frame cut before its MPT header parsed as a       ``loss``       flow 17 still owes 16 packets
header
macro write data bit 17 stuck at 1 (bank 5_1)     ``workload``   ECC_CORR of group 5 is 996
PKT_STEP write bit 18 stuck at 0 (u_cg1)          ``apb_errors`` PKT_STEP of flow 5 reads without bit 18
PKT_TICKS written at word 11 (u_cg6)              ``apb_errors`` PKT_TICKS of flow 27 keeps its reset value
================================================= ============== =========================================

The modulator resets between packets were seen to fail in a copy of the RTL in which one
partition's restamp never drops a word outside a packet: for each of the eight partitions in turn,
its port sends nothing after the first such reset, and the run fails with ``mod6: no packet
reached beat 34`` (for partition 6) and owed packets.

The ``restamp`` run was seen to fail on the mutated design of the sign-off mutant check, rebuilt
with this testbench and run by hand with one mutant on. With the reader's header tag for row 1
inverted in partition 5, the tag also marks rows 0 and 2 to 23 of the check pass, so
``pcr_offset`` starts its correction again every second cycle and has not finished it when the
packet's first word is written. Each of the nine PCRs of flow 21 that left off its place failed,
the first with ``flow 21 packet 126: PCR corrected by 3 ticks, 34.8 expected from its schedule``.
With no mutant on, the same build passes the run.

Since the held PCRs, every PCR of the first flows takes its place from an anchor, and that mutant
passed ``restamp`` in the whole sign-off run of commit 4919452, with seven others in the offset
table and its searches. We applied each of them by hand to a copy of the RTL of commit 232dc29, in
the one partition that the mutant names. The second flows of ``restamp`` fail on each, while the
unchanged RTL passes all twelve runs:

=============================================== ========= ========================================
mutant                                          partition first failure in ``restamp``
=============================================== ========= ========================================
reader's header tag for row 1 inverted          5         flow 20 packet 384: PCR corrected by 7
                                                          ticks, 38.9 expected from its schedule
held PCR's extension never written for flow 1   6         flow 25 packet 433: 3 ticks, 66.9
                                                          expected
lookup never hits entry 9                       4         flow 19 packet 342: 3 ticks, 34.8
                                                          expected
bit 2 of the upper loss bound stuck at 1        4         flow 19 packet 362: 67 ticks, -29.1
                                                          expected
free entries above a valid entry 14 not found   4         flow 19 packet 362: 3 ticks, -29.1
                                                          expected
entry write stuck at 0                          6         flow 25 packet 420: 3 ticks, 34.9
                                                          expected
bit 4 of the held search's step count inverted  7         flow 30 packet 469: 3 ticks, 66.7
                                                          expected
uncorrectable flag of a header row inverted     6         flow 25 packet 420: 3 ticks, 34.9
                                                          expected
upper bound never met by the own search's count 6         flow 25 packet 420: 3 ticks, 34.9
                                                          expected
=============================================== ========= ========================================

With bit 4 of the step count inverted, the held search still reads a count of 1 correctly, so
only the count of 2 in groups 5 to 7 shows it. The free-entry mutant leaves W of group 4 without
an entry, since every valid entry is in use.

Limits
~~~~~~

* Flows align only at the end of ``loss`` and in ``restamp``, with blocks of one PCR and no
  gears, and only the lock section at the end of ``loss`` gives each flow one outlier. Gear
  steps, longer blocks, restarts after rejects, stale flows and PCR_FO are left to the partition
  testbench and the model runs.
* Restamped PCRs are checked for their range in every run, for their line in the first part of
  ``loss`` and against their schedule in the locked part and in ``restamp``. In the other runs an
  error that is the same for every packet of a flow does not show.
* The match of a PCR's offset against whole packet times, the held PCRs, the order of the offset
  entries and the stretch's bounds are reached only by the second flows of ``restamp``, in groups
  4 to 7. No run makes a lookup meet another flow's entry for the same PID.
* No bit error reaches the buffer, since the bench may not reach the macros. The ECC counters
  must read 0, and the uncorrectable path (ECC_DOUBLE, IRQ_STATUS bit 16 and the
  ``transport_error_indicator``, R9) is left to the partition testbench.
* The ingress FIFO cannot fill at the nominal clocks, so DROP_FIFO is only reached through the
  ingress reset. ``desc_lost``, ``desc_after`` and the arrival stamps are seen through the pacing
  and the offsets in ``loss``.
* The workload and ``loss`` reach all 32 flows, ``disable`` flow 21 of group 5, the modulator
  resets of ``reset_sweep`` every group and the other reset runs groups 0, 1, 2, 3 and 7.
* CG_STATUS shows the gates only when it is read, so a gate that closes a few cycles early, while
  a partition's filter still holds an event, does not show.
* ``scan_in``, ``scan_en`` and ``test_mode`` stay at 0.
* Writes to read-only registers and to holes of the global register space are not checked,
  since the specification gives no outcome for them.

Status
~~~~~~

At the frozen RTL all eleven runs pass, also in the release run (run record Release 1.0), where
``FIGURE ingress_gbps`` is 25.000 and ``FIGURE pcr_ac_ns`` 34.4 ns. The mutant check runs every run from a start of all ones
(``+verilator+rand+reset+1``), and with no mutant on each passes. On the RTL of commit 3f07642
all twelve runs pass in the sign-off bench check, ``restamp`` among them, and ``restamp`` also
passes from a start of all ones on the design of the mutant check with no mutant on.

In the release run the mutant check caught 27 of the 30 mutants of the full draw (26 needed) and
18 of the 20 of the control draw (14 needed), with one more mutant of the full draw proved
equivalent and replaced (run record Release 1.0). Earlier whole runs caught 28 of 30: the fifth
survivor below is one whose proof of equivalence did not finish within the command's time on the
whole top. Four of the five survivors cannot be seen at the top's ports, and the fifth only by a
read in a few particular cycles:

* ``|ev_sent`` stuck at 1 in the event bank gate of partition 1's register block. It only keeps
  the gate open, and while no event or write comes the counters add zero and the interrupt bits
  hold, so no output changes.

* IRQ_STATUS bit 16 of partition 7 cleared in every cycle. The bit needs an uncorrectable word,
  which a correct macro never returns, and the bench may not reach the macros.
* The acknowledge of the register crossing held as ``ack`` and the synchronized request, not as
  ``ack``, in the idle and table states (drawn as the arm of ``|ack_in`` never taken). ``ack`` is 0
  in both states, so the two give the same 0.
* ``rate_new`` of partition 0's loop loaded in every cycle. It is read only at the write-back, 18
  cycles after its last load, and nothing that it is loaded from changes in between.
* ``busy`` of partition 7's filter stuck at 0. It only holds the core gate open, which may then
  close a few cycles early while the filter finishes an event of a flow that has just gone idle.
  Such an event writes nothing, and CG_STATUS would have to be read in those cycles.

With the restamp from the recovered clock the top's draw changed. Its whole sign-off run caught 26
of 30 and 16 of 20 (run record PCR restamp from the recovered clock). The survivors of the full
draw are the first three above and bit 0 of ``ref`` stuck at 1 where partition 0's ``pcr_offset``
forms its own line. That moves the PCR PID's restamp by one tick when ``ref`` is even, a constant
that no line fit sees and that lies within the 3 ticks of the loss run's schedule check. Those of
the control draw are the last two above and the flow match of a lookup in partition 2's table,
stuck at 1 and inverted, which no top run tells apart, since none makes a lookup meet another
flow's entry with an offset of its own. The partition's ``programs`` run catches the inverted flow
match.

On the RTL of the restamp on the line (commit 3f07642) the top's mutant check caught 25 of 30, one
short of the 26 needed, and passed its control draw. Besides the first three survivors above, two
mutants of the full draw survived:

* Bit 0 of ``ref`` stuck at 1 where partition 0's ``pcr_offset`` forms the offset of its own line.
  That offset now serves only in the match of a PCR against whole packet times, and the correction
  is then the whole number of packet times that was found. The stuck bit therefore changes a
  restamp only where the offset lies within a tick of the 16-tick edge of a match, finer than a
  top run can place it, since the offset also holds the clock's rounding and the lateness.
* The header tag for row 1 of partition 5's reader inverted. The ``restamp`` run catches it
  (section Checks seen to fail), so the check should now catch 26 of 30.

Of the control draw, the flow match of a lookup in partition 2 (stuck and inverted), the rate load
of partition 0's loop and ``busy`` of partition 7's filter survived as before, and so did the
uncorrectable flag of a header row inverted where partition 6's ``pcr_offset`` takes it. With no
error in the buffer that flag blocks only the match against whole packet times and the learning
of offset entries, which no top run reaches (section Limits). ``restamp`` passes with it.

On the RTL of commit eabf5e0 with the bench of commit e4645d8, the top's mutant check caught 25 of
30 again, with two mutants proved equivalent and one set aside, and 15 of 20 in its control draw,
whose five survivors are those of the paragraph above. The survivors of the full draw:

* ``|ev_sent`` stuck at 1 in the event bank gate of partition 1, as before.
* Bit 2 of ``loss_high`` stuck at 1 in partition 4's ``pcr_offset``, as in run
  ``stretch_top_signoff``.
* The arm of ``|ack_in`` in the register crossing, as before.
* The write of 1 to IRQ_STATUS bit 16 of partition 7 taken in every cycle, so that the bit follows
  ``ev_double`` alone. Only an uncorrectable word sets the bit, and the bench cannot make one.
* Bit 22 of ``ref`` stuck at 1 where partition 0's ``pcr_offset`` forms the offset of its own
  line. It changes the offset only while ``ref`` is 0 or above, and a restamp only where the PCR
  PID's search decides it. A trial of ``restamp`` whose restarting PCR lay 20 ticks ahead of its
  stream, meant to align every flow with ``ref`` above 0, also passed on a copy of the RTL with
  that bit set in every partition. We did not keep it.

The rejected PCR and the underflow that the lock section now makes on every flow (section Locked
flows) answer the reject and underflow terms of the event bank gate, which this draw did not pick.
A copy of the RTL without either term in the gate enable of every partition fails ``loss`` on
CNT_REJECT or CNT_UNDERFLOW of all 32 flows.

On the RTL of commit 4919452 the top's whole sign-off run caught 22 of 30 and 14 of 20. Five
survivors of the full draw and four of the control draw lay in the offset table and the searches
of the restamp, and the second flows of ``restamp`` answer all nine (section Checks seen to fail).
The other three of the full draw were the event bank gate, IRQ_STATUS bit 16 and the acknowledge
arm, as above, and the other two of the control draw the flow match of a lookup in partition 2
and the rate load of partition 0's loop.

With this bench the sign-off mutant check on the RTL of commit a6475a4 caught 26 of 30 (two more
proved equivalent, one set aside) and 16 of 20, which meets both bars. It took 1 h 57 min on
three cores. Its draw moved with the entries in use that this RTL adds to the offset table, and
the second flows catch the free-entry search, the upper loss bound, the held PCR's extension and
the row-1 tag in its full draw, and four more in its control draw. The survivors of the full draw:

* the event bank gate of partition 1, IRQ_STATUS bit 16 of partition 7 and the acknowledge arm of
  the register crossing, as above;
* the end of a sweep inverted where partition 6 keeps the entries used in the last sweep. It
  changes which entries are in use, and that matters only when all 32 entries of a group are
  valid, which no top run reaches.

Three survivors of the control draw also lie in the in-use flags and the free-entry search of
partitions 0, 5 and 6, which likewise need a full table, and the fourth is the flow match of a
lookup in partition 2, as before.

Reset and scan checks
---------------------

Two checks of our own cover what the sign-off command leaves out: a four-state simulation in
which no control output may be unknown after reset, and a shift through every scan chain of the
stitched netlists. Both run in the simulator that the Tools note names, and leave their file
lists and logs in ``build/checks/sim/``. Netlists run with the kit's cell models from the platform's
``verilog/stdcell`` folder. Those models hold RVT cells only, so ``scripts/sim_files.py`` writes a
wrapper that maps each LVT and SLVT cell of the netlist onto its RVT twin, which has the same
function. The SRAM macros run as ``tb/models/fakeram7_2048x39.v``.

=========================== ============================================================ =========
target                      runs                                                         time a run
=========================== ============================================================ =========
``make xcheck-cg-rtl``      reset check of the partition RTL, seeds 1 and 2              0.1 s
``make xcheck-cg-netlist``  the same on ``build/dsync_cg/7_place.v``                     0.3 s
``make xcheck-top-rtl``     reset check of the top RTL, seeds 1 and 2                    0.7 s
``make xcheck-top-netlist`` the same on ``build/dsync_top/7_place.v``, with the          2.8 s
                            partition netlist in every ``u_cgK``
``make scan-sim-cg``        scan shift through the 8 chains of the placed partition      0.3 s
``make scan-sim-top``       scan shift through the 72 chains of the placed top           1.3 s
=========================== ============================================================ =========

``make xcheck`` and ``make scan-sim`` run both levels. ``CG_DESIGN``, ``TOP_DESIGN``,
``CG_NETLIST`` and ``TOP_NETLIST`` name another design file or netlist, so that a copy can be
checked without touching the build. Each target fails when the simulation exits with an error or
does not print its pass line.

Reset check
~~~~~~~~~~~

The benches ``tests/xcheck/xcheck_cg_tb.sv`` and ``xcheck_top_tb.sv`` run every clock at its
functional frequency, each from a phase drawn from the seed. Every input is driven to a known
value from time 0: streams idle, ``ts_count`` (or ``ts_now``) counting, ``buf_phase`` toggling,
``test_mode`` and ``scan_en`` at 0. The simulation starts with every register unknown. Every reset
is held low from time 0 for exactly its minimum length of 40 ns (interface specification, section
Resets) and then released. From that release on, each control output is sampled at every falling
edge of its clock until the sequence below has ended and at least 5 us have passed.

The sequence makes a register access in the first cycle after the release (APB at the top,
``cfg_`` at the partition), reads the status and interrupt registers and the flow registers,
enables interrupts, enables flow 0 of every group and disables it again. It then pulses each reset
alone for 40 ns, with another access in the first cycle after its release. At the top every APB
access must complete within 64 cycles. At the partition every access but those in the first cycle
after a release must be acknowledged. The RTL's own assertions are switched off until the first
release, because ``disable iff`` reads an unknown reset before the synchronizers have cleared.

Control outputs are checked in every cycle of their clock:

========= ========= =====================================================================
level     clock     outputs
========= ========= =====================================================================
partition core_clk  ``desc_en``, ``cred_valid``, ``cred_flow``, ``buf_rd_en``, ``cfg_ack``,
                    ``cfg_irq``
partition mod_clk   ``m_tvalid``, ``m_tlast``, ``m_tdest``
top       apb_clk   ``apb_pready``, ``apb_pslverr``, ``apb_irq``
top       mod_clkK  ``modK_tvalid``, ``modK_tlast``, ``modK_tdest``
========= ========= =====================================================================

The data buses are left out, for these reasons:

============================ ==================================================================
bus                          reason
============================ ==================================================================
``buf_rd_row``               a row that the bank port takes only with ``buf_rd_en``, so it is
                             checked in those cycles
``cfg_rdata``                valid only with ``cfg_ack``, and checked then
``apb_prdata``               valid only when a read completes, and checked then
``m_tdata``, ``modK_tdata``  valid only with the stream's valid, and checked then
``scan_out``                 in the netlist the last flip-flop of a chain, which has no reset
                             and is read only in shift
============================ ==================================================================

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` reads the netlist of a level (at the top with the partition netlist)
and follows each chain from ``scan_in[n]``. It passes buffers and inverters, enters a scan
flip-flop at ``SI``, a synchronizer flip-flop through the ``A2`` input of its scan multiplexer, and
a lockup latch at ``D``, and goes through the partition chains at the top. A chain must end at
``scan_out[n]``. The script counts the flip-flops and lockup latches of each chain and whether it
inverts. Every ``SDFH`` and ``DFFASRHQN`` flip-flop inverts, since both have only ``QN``, and so
does any inverter that repair put into a chain. The latches do not invert and add no cycle. The
script fails on a chain that stops, forks, loops or ends at another port.

The benches ``tests/scan/scan_cg_tb.sv`` and ``scan_top_tb.sv`` hold ``test_mode`` and ``scan_en``
at 1 and every reset high, and drive every clock port from one 100 MHz ``scan_clk``. For
``2L + 64`` cycles, where ``L`` is the longest chain, ``tests/scan/scan_shift.sv`` feeds each
chain with alternating bits for the first ``L`` cycles and random bits after. Each bit must come
out of ``scan_out[n]`` exactly the chain's length later, inverted where the chain inverts, so that
every chain is compared over more bits than it holds. An unknown counts as a mismatch.

We use the simulator rather than Verilator because the kit's models describe their flip-flops
and latches with UDP tables, which Verilator does not take.

Status
~~~~~~

On the final netlists of both levels of commit 778c705, both checks pass (run ``restamp_flat``,
run record PCR restamp from the recovered clock). The partition has 8 chains of 756 to 760
flip-flops (6,076 in all) with 17 lockup latches. The top's own 8 chains hold 937 and 938
flip-flops with 24 lockup latches, and its 72 chains 56,111 flip-flops in all. The whole run of both targets on both levels takes
under a minute on three threads.

Each check was seen to fail on a bad copy, which is not kept:

* RTL in which ``axis_out`` no longer resets ``m_tdest``: ``m_tdest is xx after reset`` from
  3.9 ns after the release, and ``XCHECK FAIL``.
* A partition netlist with the ``SI`` pin of one flip-flop tied low: ``chain from scan_in[0] ends
  after u_reader.u_dec_odd.syndrome[4]$_DFFE_PP_``.
* A partition netlist with the ``SE`` pin of one flip-flop tied low: ``chain 6: 353 flip-flops,
  418 bits compared, 418 wrong`` and ``SCAN FAIL``.

Limits
~~~~~~

* Netlists run without delays and without timing checks, so neither check says anything about
  setup, hold or the lockup latches' timing. These are timed by sign-off in mode ``shift``.
* ``make signoff`` runs both targets on the final netlists (``10_final.v``). Without
  ``CG_NETLIST`` and ``TOP_NETLIST`` they run on the placed netlists.
* Outputs are not checked while a reset is held, only from its release.
* The reset check sends no frame and no descriptor, so no stream is active and the data buses
  are never checked with their valid at 1.
* The scan check covers shift only. Capture, the clock gates' functional enables and fault
  coverage are not checked.
* A reset shorter than 40 ns and unknown inputs are not tried.

Register port counters
----------------------

The top testbench cannot reach 65,536 drops in its time, so the wrap of a counter's low half is
checked by a unit bench of ``apb_regs`` alone (``tests/apb_counters/apb_counters_tb.sv``, run by
``make apb-counters`` in CI with seeds 1 and 2, about 6 s each). It brings DROP_FIFO's low half to
0xFFFF and starts a read with the wrapping event in each core cycle from four before to four after
the first cycle of the read's table state, twice over. It then runs 400,000 core cycles of random
events, at most one every second cycle, under back-to-back reads of all nine counters. Every read
must lie between the counts at its setup edge and at its completion, and never below the previous
read of the same counter. We saw it fail on a copy of the RTL whose table state waits only for a
pending carry: the read raced by an event in the table state's own cycle returned 0x00040000
against counts of 0x0004FFFF to 0x00050000.

Own sign-off scripts
--------------------

The sign-off command judges each level alone. Our own scripts time the two levels together and
measure the targets of the requirements that the command does not judge: clock insertion delay and
skew, slew on the clock paths, outline, utilization and channels, hold-buffer area, SLVT share and
idle power. They run outside CI, on the latest layout that the flow has written for each level
(``final``, ``10_final``, ``9_eco``, ``9_route``, ``8_cts``, then ``7_place``), or on the stage that ``CHECK_STAGE`` names, and keep
their files in ``build/checks/``.

``scripts/layout_parasitics.tcl`` writes the netlist and parasitics of each layout once, under
``build/checks/parasitics/LEVEL/STAGE``. A routed layout is extracted with the kit's rules. A
placed layout gets the placement estimate, which is all the flow itself has at that stage. A note
beside them says which, and whether the layout has its clock tree. Every check below reads these
files, so that timing, clocks and power see the same netlist.

====================== ============================================================ ==================================
target                 measures                                                     limit
====================== ============================================================ ==================================
``flat-timing``        worst setup and hold slack, per clock and overall, in each   no negative slack
                       mode of the top's sign-off configuration at SS, TT and FF
``check-clocks``       core_clk insertion from the top's port to every flip-flop    595 ps, 100 ps
                       of both levels, and its skew over both levels
                       mod_clkK insertion from the top's port, at each corner       350 ps
                       skew of each clock domain of each partition                  80 ps
``check-clock-slew``   slew at every pin of the clock network (buffers, gates,      ``set_max_transition -clock_path``
                       muxes, macro and register clock pins, ports), in each mode   of the level's constraints
                       and at each corner
``check-outline``      the partition's outline against 3:2 and its utilization      3:2, within a point of 58%;
                       without fill, the top's die against a square, the gaps       square; 12 um
                       between hard blocks, pins, layers and chains
``check-hold-buffers`` area and count of the hold buffers against the               8% in the partition, 10% at
                       standard-cell area of the level                              the top
``check-slvt``         SLVT cells among the cells of the level                      35%
``check-idle-power``   standard-cell power of the bench's ``idle`` run against      15%
                       that of its ``workload`` run, for each level
====================== ============================================================ ==================================

``make check-targets`` runs every ``check-`` target and fails if one does. Each check prints its
figures against their limits, ends with a line ``NAME PASS`` or ``NAME FAIL``, and exits non-zero
on a miss. A missing file, a line it cannot parse or a bench that fails stops it with ``CAN'T RUN``
or a fault, never with a pass.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` reads both netlists and links the top with the partition's netlist
in every ``u_cgK``, so that no path is timed by the partition's view. The top's parasitics are
read as they are and the partition's into each instance with ``read_spef -path``. The kit has one
set of extraction rules, so the same files serve every corner. Each mode and corner has a session
of its own, since a session with several corners mixes their clock latencies. The modes and
their constraints are those of ``signoff/dsync_top.toml``, with the case analysis that they set.
Clocks are propagated once both levels have their trees, and the constraints then set their port
delays from the mean clock arrival, as sign-off does. Before that, clocks stay ideal.

A session fails on negative slack, and also on a cell that has neither a netlist nor a Liberty
cell (taps and fill aside), a warning while the parasitics are read, a constraint that matches
nothing, or a driver with loads but no parasitics (ideal clock nets and ties aside).
``make flat-timing`` writes ``build/checks/flat/report.txt`` with the layouts that were read, a
table of the worst slack and its endpoint per mode, corner, check and clock, and the faults. With
the trees built the six sessions and the extraction before them took 29 minutes at eight threads
in the release run, most of it in the constraints' search for the mean clock arrival.

Clock trees, slew and cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the trees built, each flat timing session also writes the clock arrival at every register
and the slew at every pin of the clock network. The clock check takes flip-flops only (lockup
latches, clock gates and macros are no sinks of the trees), at midway between early and late
arrival. Skew is the spread of arrivals over a domain, which is stricter than skew between the
registers of a path. Insertion is judged from the top's clock port, so a partition's
modulator insertion includes the top's route from the south edge. The share inside the partition,
from where the clock enters it, is printed beside it.

The slew check takes its limits from each level's mode constraints, with the partition's
``mod_clk`` standing for the top's ``mod_clkK``. Where a level's constraints set no clock-path
limit, it prints the worst slew only.

Hold buffers are the cells that ``repair_timing -hold`` names ``holdN``. Their area is taken from
the LEF against all standard cells of the level but taps, fill and decaps. So that a repair that
names its buffers otherwise cannot pass unseen, the check fails when the stage logs up to the
layout's stage report hold buffers inserted and the layout holds none by that name. The SLVT share
is counted as the floorplan check counts it, in cells.

Idle power
~~~~~~~~~~

``scripts/activity.py`` builds each level's bench in Verilator on the level's netlist, the top
with the partition's netlist in every instance, and dumps SAIF of the design under test. The
kit's Verilog models take clock and data through the delayed nets of their timing checks, which
Verilator leaves undriven, so the cell models are written from the typical Liberty by Yosys, with
the clock gates' models added. Only the design under test is traced, and in it only the cells'
ports. With the bench traced too, Verilator stops with an internal error on a fork of the top's
bench.

The top's bench prints the window of each run (``FIGURE idle_from_ns`` and ``idle_to_ns``, and
the same for ``workload``). An RTL run of the bench gives these windows first, and the netlist run
dumps from the start of the window and ends at its end. The netlist run must print the same start,
or the check fails. The partition's bench prints no window, so its runs count whole, power-up and
programming included, which raises the idle figure slightly. A run counts only if the bench
passes, or at the top shows no failure before the window ends.

``scripts/activity_power.tcl`` reads the SAIF onto the layout's netlist and parasitics at the
typical corner and writes the power report. It fails if fewer than 95% of the pins have activity
of their own. The standard-cell power is the total less the macros and pads.

Status
~~~~~~

On the layouts of the RTL of commit d301468 with the flow of commit 6fcbdf4 (run
``line_cases_top_signoff``, run record Restamp on the line: four more cases, section Top
sign-off) the scripts gave the figures below, with parasitics extracted and clocks propagated.
The clock check fails on core_clk insertion, and ``make signoff`` therefore ends with an error.

=========================== ============================================== ========== ==========
check                       figure                                         limit      result
=========================== ============================================== ========== ==========
flat timing, ``func``       worst setup 0.0 ps (SS, into a lockup latch),  0          pass
                            worst hold +35.1, +20.8 and +13.4 ps (SS, TT,
                            FF)
flat timing, ``shift``      worst hold +35.1, +20.8 and +13.4 ps (SS, TT,  0          pass
                            FF)
core_clk insertion, skew    640.7 ps, 58.4 ps (SS); 460.6 ps, 54.5 ps      595, 100   fail
                            (TT); 362.3 ps, 56.7 ps (FF)
partition skew              13.5 ps at most, in each domain (SS)           80         pass
mod_clk insertion           314.0 to 344.9 ps at SS                        350        pass
clock-path slew             top 93.5 / 85.4 / 83.0 ps, partition 65.9 /    100        pass
                            50.1 / 47.5 ps (SS / TT / FF, both modes)
hold buffers, partition     1,203 cells, 101.9 of 5,160.8 um2 (2.0%)       8%         pass
hold buffers, top           4,516 cells, 375.5 of 7,098.9 um2 (5.3%)       10%        pass
SLVT share                  partition 10.3% of 34,164 cells, top 14.4% of  35%        pass
                            53,653
idle power, partition       idle 0.411 mW, workload 8.600 mW (4.8%)        15%        pass
idle power, top             idle 5.510 mW, workload 79.500 mW (6.9%)       15%        pass
outline                     partition 3:2 at 58.6%, top square, widest     58%, 12 um pass
                            channel 11.89 um
=========================== ============================================== ========== ==========

The scan shift through all 72 chains of the top (57,895 flip-flops) and the four-state reset
check pass on the final netlists of both levels as well, in the same run (``make scan-sim
xcheck`` with ``CG_NETLIST`` and ``TOP_NETLIST`` set to them).

core_clk's latest registers are those behind the north-edge clock pins of the partitions and the
port gates of the south macro row, which the tree reaches from the pin channels, since the gaps
between stacked blocks hold no rows. Before the ECO stage strengthened its trunk, mod_clk1 reached
351.0 ps, and before it strengthened one macro clock buffer's driver, that buffer's input saw
100.1 ps (run ``line_cases_flat``).

Each check was seen to fail on a bad input, which is not kept:

* Flat timing, placed layouts: ``hold slack -9.8 ps at u_ram7_0.u_macro/ce_in`` (FF, both modes).
  With the partition's parasitics from another layout of it: ``parasitics: 3003 warnings while
  reading, such as [WARNING STA-1647] ... net buf_phase has no pin _49743_:B.`` and ``47954 loaded
  drivers without parasitics``.
* Clock trees, placed layouts: ``the layouts have no clock trees, so insertion delay and skew
  cannot be measured``. With the top's clock tree before routing: ``ss core_clk insertion is
  935.4, over 595``.
* Clock-path slew, with ``set_max_transition -clock_path 60 [all_clocks]`` added to a copy of the
  top's constraints: 116 faults, such as ``clkbuf_11_0_0_core_clk/A (BUFx4f_ASAP7_75t_R) slew
  158.4 ps, over 60``. With the limit written on a variable: ``a clock-path slew limit that is not
  understood``.
* Hold buffers, a copy of the partition's DEF with its buffers, inverters and simple gates named
  as hold buffers: ``20.3, over 8``. A copy with its hold buffers renamed, beside the stage logs:
  ``the flow inserted 1514 hold buffers, and none is named as repair_timing -hold names them``.
* SLVT share, a copy with every cell in SLVT: ``SLVT cells are 100.0%, over 35%``.
* Idle power, a power report without macro power: ``has no Macro total``. A run whose bench
  fails: ``ACTIVITY FAIL: workload: BENCH FAIL ... only 52 PCRs measured``.

Limits
~~~~~~

* Flat timing counts no crosstalk, and on ASAP7 every corner uses the one set of extraction rules.
  The flow buffer macros are timed by their typical view under a 10% derate, as the constraints
  set it.
* The partition is measured in place, in each of its instances, not alone with the drivers and
  loads of its own constraints.
* Sign-off judges the slew at clock pins at the typical corner only, so the own check reads every
  clock pin at SS, TT and FF against the constraints' ``set_max_transition -clock_path``.
* Simulation is without delays, so glitches are not counted. Verilator counts the time that a net
  spends at 0 and 1 from time 0 even when the dump starts later, so the duty cycles are those of
  the whole run, scaled to the window. Switching counts only from the window's start.
* Hold buffers count only the inserted buffers, not cells that repair sized for hold.
