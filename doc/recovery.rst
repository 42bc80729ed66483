Clock recovery
--------------

``cg_recovery`` recovers the source clock of each flow of the group from its PCRs and paces the
flow's packets out of the buffer on that clock. It holds three units on the gated core clock:

* ``dv_filter`` takes the PCRs of each flow's PCR PID, tracks the lower envelope of their offset
  against the recovered clock, rejects outliers and decides restarts. One sequencer serves all
  flows in turn.
* ``rec_loop`` keeps each flow's recovered clock and rate word, and updates the rate with a
  proportional and integral loop at the end of each block of PCRs. The loop arithmetic is one
  datapath shared by all flows, inside the sequencer.
* ``pace_acc`` keeps a queue, a packet accumulator and anchors for each flow, decides when each
  packet is due, and hands due packets to ``fbuf_rd`` one at a time with their lateness.

Every PCR of a packet that leaves is restamped for its place on the flow's line, which the anchors
give (section Restamp). ``pcr_offset`` turns the lateness into the restamp's tag on the core side, and ``pcr_restamp`` applies it on the modulator side (section
Channel-group partition). Everything here is in node time: ``ts_now`` is the only time base, and
the core clock only samples it.

``model/recovery.py`` is the bit-exact model of these units and of the restamp arithmetic. Where
this chapter and the model differ, the model is wrong and is fixed.

Units and number formats
~~~~~~~~~~~~~~~~~~~~~~~~

* A node tick is one step of ``ts_now`` (204.8 MHz, 4.8828 ns). A tick cycle is a core cycle in
  which ``ts_now[0]`` differs from its value in the previous cycle. ``ts_now`` moves by 0 or 1 a
  cycle, so a tick cycle is one node tick.
* A tick without qualifier is a 27 MHz tick (37.04 ns). Values in "Q.10 ticks" carry 10 fraction
  bits.
* PCR form is the 42-bit ``{base[32:0], ext[8:0]}`` with ``ext`` from 0 to 299, worth
  ``base * 300 + ext`` ticks modulo ``M = 300 * 2^33`` (26.5 hours).
* ``smod(a, b)`` is the signed difference of two PCR-form values:
  ``sdiff33(a.base - b.base) * 300 + (a.ext - b.ext)``, where ``sdiff33`` reads the 33-bit
  difference as two's complement. It is exact across the base wrap and needs no division. A
  43-bit signed result holds every value.
* Node-time differences are taken modulo 2^32, so ``ts_now`` wraps every 21 s without effect.

Recovered clock
~~~~~~~~~~~~~~~

Each flow has a recovered clock ``rc``: an integer part in PCR form and a 32-bit fraction. Its
rate word ``rate`` is Q0.32 ticks per node tick; 135/1024 is ``0x21C00000``. In every tick cycle
each started flow adds ``rate`` to the fraction, and the carry out adds one to the integer part
(``ext`` 299 goes to 0 with ``base + 1`` modulo 2^33). That carry is the flow's rc tick. A flow is
started by its first restart and stops (all its recovery state cleared) in every cycle in which
``flow_active`` is 0. Before its first restart a flow has no clock: it queues packets and sends
none.

One LSB of ``rate`` is 1.77e-9 of the nominal rate (0.0018 ppm).

Each flow also has a reference offset ``ref`` (26-bit signed, ticks). The recovered clock as the
filter and the anchors see it is ``rc - ref``. ``ref`` is set when the flow aligns after a restart
(see Restarts and alignment) and never moves the clock itself, so aligning creates no rc ticks and
does not disturb pacing.

PCR events
~~~~~~~~~~

A descriptor is a PCR event when ``desc_pcr_valid`` is 1, ``desc_pid`` equals the flow's PCR_PID,
``flow_active`` of the flow is 1 and the PCR's ``ext`` is at most 299. PCRs on other PIDs are not
events; they are restamped like every PCR but never steer the loop.

Events enter a one-entry queue at the end of their descriptor's cycle. An event that finds the
queue full is skipped. A skipped event with ``desc_disc`` set marks the flow, and the flow's next
event is then taken as a restart. The queue empties at the end of S0 (below), which follows the
push by one cycle when the sequencer is idle. An event is skipped when it comes in the cycle after
another event, or while an event waits for the sequencer, so two PCRs of the PCR PID in adjacent
packets of a frame are enough. Frames of one group arrive about 90 cycles apart at the least, so
only events of one frame meet. A skipped PCR is neither filtered nor anchored; its packet leaves on
the carry schedule and its PCR is restamped against it.

The sequencer takes the oldest event when it is idle. It samples the flow's state in the event's
first cycle (S0) and writes its results in cycle S0 + 32 (write-back, WB); the next event can
start in the cycle after WB. Every event takes exactly 33 cycles, whatever its outcome. An event
whose flow has ``flow_active`` at 0 in any cycle from S0 to WB writes nothing.

Values sampled at S0:

============== ============================================================================
value          meaning
============== ============================================================================
``R``          integer part of the flow's ``rc``
``F``          bits 31:22 of the flow's fraction
``T``          ``ts_now`` in that cycle
``fill``       packets of the flow queued and not yet taken by the reader
``stale``      the flow's gap counter has reached 2 (see Restarts and alignment)
``started``    the flow has a clock
``marked``     a skipped discontinuity is pending (cleared at S0)
``ref``        reference offset
``aligned``    the flow has aligned since its last restart
============== ============================================================================

Offset
~~~~~~

For an event with PCR ``P``, arrival stamp ``A``, packets after it in its frame ``after`` and the
flow's PKT_TICKS:

::

  A_eff = (A - after * PKT_TICKS) mod 2^32          node ticks
  age   = min((T - A_eff) mod 2^32, 2^24 - 1)       node ticks
  q     = age * 135                                 Q.10 ticks, 32 bits
  d     = smod(R, P) - ref                          ticks
  o     = sat32(d * 1024 + F - q)                   Q.10 ticks, signed 32 bits

``o`` is the value of ``rc - ref - P`` at the packet's effective arrival, with the node ticks since
then converted at the nominal 135/1024. That conversion errs by at most 25 ppm of ``age``, under
0.1 tick for any age below 100 us.

All packets of a frame share the frame's arrival stamp, although the source emitted them one packet
time apart and the earlier ones waited for the frame to fill. ``A_eff`` moves the stamp back by
one packet time for every packet that follows in the frame, so a PCR early in a 7-packet frame is
not seen 232 us late. Without this, the envelope would follow the position of the PCR packets in
their frames, which changes from frame to frame.

``o`` saturates at ±2^31 Q.10 ticks (±77.7 ms). A WINDOW above 2^21 ticks accepts every
unsaturated offset.

Filter decision
~~~~~~~~~~~~~~~

The filter keeps, per flow, the envelope ``E`` (signed 32-bit Q.10), the block minimum and the
count of accepted PCRs in the block, the count of rejects in a row, the gear, the blocks spent in
the gear, ``locked``, and the flags below. An event is decided in this order:

1. Restart, when the flow is not started, or ``desc_disc`` is set, or the flow is marked, or it
   is stale, or the flow is aligned, ``|o - E| > WINDOW * 1024`` and three rejects came in a row
   before this one.
2. Reject, when the flow is aligned and ``|o - E| > WINDOW * 1024``. The reject count goes up and
   ``ev_reject`` pulses. Nothing else changes; a rejected PCR is never anchored.
3. Otherwise the PCR is accepted. The reject count returns to 0 and the gap counter is cleared.

An accepted PCR is used in one of three ways:

* aligned flow: the PCR enters the block (``min`` with the block minimum) and is offered to
  ``pace_acc`` as an anchor. When the block count reaches ``2^BLOCK``, the block ends (see Loop).
* flow not aligned after its first start: the PCR enters the block, and the block end aligns the
  flow instead of updating the loop.
* flow not aligned after any other restart: the PCR is offered to ``pace_acc`` as a probe, and
  does not enter the block.

Restarts and alignment
~~~~~~~~~~~~~~~~~~~~~~

A restart reloads the recovered clock so that the restarting PCR has offset 0:

::

  rc.int  = P + (q >> 10)            (PCR form, by a division by 300)
  rc.frac = (q mod 1024) << 22

The reload is written at WB and replaces that cycle's tick; the carry of that cycle is dropped. It
refers to the node time of S0, so the clock starts 32 cycles (about 6 node ticks, under one
27 MHz tick) behind. A restart clears the block and the reject count, sets ``ref`` to 0, clears
``aligned`` and ``locked``, drops every anchor and probe of the flow, and pulses ``ev_restart``.
The packets of the flow that are still queued become un-anchored and go on being paced by carries.
The rate and the loop's integrator are kept, and so is ``E``. The first restart of a flow (not
started) instead loads ``rate`` and the integrator from RATE_NOM, sets ``E`` to 0 and the gear to
GEARS, and marks the flow as in its first start.

A flow is stale when bit 26 of ``ts_now`` has changed at least twice since the write-back of its
last accepted PCR or restart: a gap of 2^26 to 2^27 node ticks (0.33 to 0.66 s), beyond the
100 ms that MPEG allows between PCRs. The gap counter is two bits per flow, cleared at that
write-back and counting the changes of ``ts_now[26]`` while the flow is started.

After a restart the flow must align: the new PCR timeline has to be tied to the pacing schedule
before any packet is anchored to it.

* After the first start there is no schedule yet. The first block of ``2^BLOCK`` accepted PCRs
  gives its minimum ``b``, and its end sets ``ref = (b + 512) >> 10`` and ``E = b - ref * 1024``,
  so that the envelope starts at zero. The PCR that ends the block is the first anchor.
* After any other restart the schedule is running and must not jump. The first accepted PCR whose
  packet is still queued (normally the restarting PCR itself) becomes the flow's probe: a
  countdown like an anchor's, ``rem = P + TARGET_DELAY - rc.int``, that decides nothing. When the
  probe's packet becomes due by its carry, ``ref`` is set to ``-rem`` and the flow is aligned. From
  then on every anchor of the new timeline falls due where the carries would have released it,
  and ``E`` (kept from before the restart) goes on from where it was. Accepted PCRs before that
  moment are neither counted nor anchored.

This rule settles the case of a discontinuity while PCRs of the old timeline are still queued.
Their anchors are dropped at the restart, so none of them waits for a recovered clock that has
jumped, and the flow never stalls. Those packets, and the first packets of the new timeline, leave
on the carries of the running schedule, and every PCR among them is restamped against that
schedule.

Loop
~~~~

At the end of a block of an aligned flow, with block minimum ``b`` and ``fill`` sampled at S0 of
the event that ends the block:

::

  E      = b
  term   = (2 * fill - SLOTS) << KF                   Q.10 ticks, SLOTS = 21
  err    = sat32(term - E)
  kp     = max(KP - gear, 0)
  ki     = max(KI - 2 * gear, 0)
  lim    = min(LIMIT + gear, 31)
  low    = max(RATE_NOM - 2^lim, 0)
  high   = min(RATE_NOM + 2^lim, 2^32 - 1)
  integ  = clamp(integ + (err >>> ki), low, high)
  rate   = clamp(integ + (err >>> kp), low, high)

``>>>`` is an arithmetic shift (rounding toward minus infinity). ``integ`` and ``rate`` are 32-bit
unsigned. The envelope error is the PCR phase (``E`` is ``rc - ref - P`` for the least delayed PCR
of the block); the fill term pulls the buffer toward half full, ``2 * fill - 21`` being the
deviation in half packets.

If the gear is 0 the flow becomes ``locked``. Otherwise the block counts toward the gear, and
after ``2^GEAR_LEN`` blocks the gear goes down by one. An alignment block of the first start
does not count toward the gear. At any gear, a first start locks only once the first anchored
packet after its alignment block is taken, because the packets ahead of that one may have left
before the flow had a line. If the gear was 0 at the alignment, or a loop end at gear 0 came in
that time, the flow locks at that take; otherwise the next loop end at gear 0 locks it. Each
gear above 0 doubles the proportional gain,
quadruples the integral gain and doubles the rate limit, which keeps the damping and doubles the
loop's natural frequency. A flow thus starts wide to acquire a source up to ±25 ppm off, narrows
in steps, and locks with the narrow tracking gains that keep the delay variation out of the rate.

The new ``rate`` and ``integ`` are written at WB. The tick of the WB cycle still uses the old rate.

Register fields
~~~~~~~~~~~~~~~

LOOP_GAIN (flow word 7):

========= ========== ======= ============================================================
bits      field      reset   meaning
========= ========== ======= ============================================================
2:0       BLOCK      5       block of 2^BLOCK accepted PCRs
7:3       KP         10      proportional shift at gear 0
12:8      KI         15      integral shift at gear 0
15:13     GEARS      4       gear after the first start
17:16     GEAR_LEN   2       2^GEAR_LEN blocks in each gear above 0
21:18     KF         12      fill gain, Q.10 ticks per half packet is 2^KF
26:22     LIMIT      14      rate held within RATE_NOM ± 2^LIMIT at gear 0 (±28.9 ppm)
31:27     \-         0       stored, not used
========= ========== ======= ============================================================

The reset value is ``0x03B28F55``.

WINDOW (flow word 8): bits 23:0, the outlier window in ticks, reset 13,500 (500 us).

The other flow registers that the recovery reads:

============== ==========================================================================
register       use
============== ==========================================================================
PCR_PID        PID whose PCRs are events
RATE_NOM       rate and integrator at the first restart, centre of the rate limit
PKT_STEP       packets per recovered tick, Q0.32; the packet accumulator's step
TARGET_DELAY   ticks from a PCR's value to its packet's due time
START_FILL     queued packets needed to start pacing; 0 acts as 1
PKT_TICKS      node ticks per packet, for ``A_eff``
============== ==========================================================================

Status to the registers: RATE is ``rate``; ENVELOPE is ``E`` (signed Q.10 ticks, 32 bits);
FLOW_STATUS.locked is ``locked``; FLOW_STATUS.running is the pacing state below. CNT_UNDERFLOW,
CNT_REJECT and CNT_RESTART count ``ev_underflow``, ``ev_reject`` and ``ev_restart``.

Pacing
~~~~~~

``pace_acc`` keeps per flow: the queue (head slot and a count from 0 to 21), the lost counts of
up to three queued packets, the packet accumulator ``pacc`` (32 bits), up to two anchors or one
probe (slot and a 26-bit signed countdown ``rem``), the running state, the head's due flag and its
lateness, and a debt of carries (8 bits).

A descriptor of the flow (any PID, active or not) adds its slot to the queue. A flow's descriptors
name consecutive slots, so the queue is the head slot and a count.

The flow's rc ticks reach ``pace_acc`` one cycle after the tick cycle that made them. At each rc
tick, in this order:

1. Every anchor and the probe count down by one (saturating at -2^25).
2. ``pacc`` adds PKT_STEP; the carry out is a packet carry. If the oldest anchor's ``rem`` goes
   from 1 to 0 in this tick, ``pacc`` is set to 0 instead and there is no packet carry, so the
   carries that follow are measured from the anchor's due time.
3. A flow that is not running starts when its queue holds at least START_FILL packets.
4. Head decision, for a running flow whose head is not yet due:

   * The oldest anchor (not a probe) has ``rem <= 0``: the head is due with lateness ``-rem``.
     This covers an anchored head at its due time, and also un-anchored packets ahead of an
     anchor that is already due, which then leave at once.
   * Otherwise, if the head is not anchored and there is a packet carry: if the head's lost count
     is above 0 it goes down by one (the carry passes unused); else the head is due with lateness
     0. If the head is the probe's packet, the flow aligns (``ref = -rem``) and the probe is gone.
   * An anchored head that is not yet due ignores the carries.

5. A head that was due before this tick counts its lateness up by one, saturating at 65,535.
6. A running flow with an empty queue and a packet carry adds one to its debt.

A packet carry that finds the head already due and not yet taken is dropped. This needs the
reader to wait for more than a packet time (38.75 us), which the reader's schedule never does.

Anchors
~~~~~~~

An accepted PCR of an aligned flow is anchored when its packet is still queued and the flow has
fewer than two anchors. Its countdown starts at

::

  rem = P + ref + TARGET_DELAY - rc.int

as the pacing side counts the clock at WB: ``TARGET_DELAY - d - k``, where ``k`` is the number of
rc ticks between S0 and WB. The packet is due at the rc tick at which ``rem`` reaches 0, that is
when ``rc - ref`` reaches its PCR plus TARGET_DELAY. Further PCRs of the flow are not anchored
while two anchors wait. Taking an anchored packet removes its anchor.

Lost packets
~~~~~~~~~~~~

The writer reports on each descriptor the packets of the flow known lost ahead of it. The carries
owed to those packets pass unused, so a lost packet shifts no later packet. A descriptor with a
count above 0 (after the debt below) takes one of three entries ``{slot, count}`` of its flow; when
all three are taken, its count is added to the newest entry (saturating at 255), so its carries
pass a few packets early. An entry is freed when its count reaches 0, when its packet is taken,
or by a flush. Three entries cover three separate losses within one buffer (about 0.8 ms).

* when the packet with the lost count is already the head, each of its lost carries passes as
  above;
* when the carries owed to the lost packets come before the packet with the count has arrived,
  they find the queue empty and become debt. The next descriptor of the flow settles the debt: if
  its lost count is at least the debt, the debt is taken from its lost count; if not, the flow
  underflows and the descriptor's lost count is dropped.

Start and underflow
~~~~~~~~~~~~~~~~~~~

A flow that is not running ignores its packet carries. It starts at an rc tick at which its queue
holds at least START_FILL packets. It underflows, pulses ``ev_underflow`` and stops running when a
descriptor arrives whose lost count is smaller than the debt (a packet came later than its carry),
or when the debt reaches 256 (about 10 ms with nothing received). The loop and its rate are not
affected; the flow keeps its rate while it waits for START_FILL packets again.

Release and lateness
~~~~~~~~~~~~~~~~~~~~

Due heads are requested on ``rel_valid``, one request at a time, in round-robin order of flow
number starting after the last flow granted. A request is held until ``rel_take``. A flow under
``flush`` requests its queued packets with ``rel_drop`` instead, one by one, and its pacing state
(running, ``pacc``, anchors, probe, due flag, debt) is cleared in every cycle of the flush.

``rel_take`` of a request that is not a drop starts the packet's service. The lateness of the
packet in service counts up with its flow's rc ticks from the value it had at ``rel_take``.
``late`` is ``{lateness[15:0], F[9:0]}`` registered, where ``F`` is the top of the flow's fraction,
so ``late`` is the time since the packet became due in Q.10 ticks. It refers to the state two
cycles before the cycle in which ``fbuf_rd`` samples it at ``rel_start``.

``flush_done`` of a flow under flush is 1 when its queue is empty, it has no request on
``rel_valid``, and it has no packet between ``rel_take`` and ``rel_start``. ``busy`` is 1 while
any flow has packets queued or a due head, a request or service is open, or the event queue or
sequencer holds an event.

Restamp
~~~~~~~

``pcr_restamp`` replaces each PCR (any PID) of a packet by

::

  corr_q10 = tag + (wait + FIXED) * 135
  corr     = (corr_q10 + 512) >>> 10
  PCR'     = PCR + corr          ext modulo 300 with carry into base, base modulo 2^33

with ``wait`` and FIXED as in section Channel-group partition. A PCR with ``ext`` above 299, and any
PCR of a packet with an uncorrectable error, is left as it is.

The tag is signed, ``tag = late + C * 1024`` in Q.10 ticks, where ``late`` is the packet's lateness
on the carry schedule and ``C`` a correction in ticks that ``pcr_offset`` forms while ``fbuf_rd``
checks the packet. A PCR must read its program's clock at the time its own byte leaves. The node
delays every packet of a flow by the same amount, so the correction has to bring the lateness to
the packet's place on the flow's line: the due times that the anchors give, one packet time apart,
whatever the schedule did with the packet.

Line of the packets
^^^^^^^^^^^^^^^^^^^

The carries that ``pacc`` makes after an anchor falls due are the due times of the packets after
it on the line, whether or not the packets leave on them, because ``pacc`` starts from 0 at that
anchor and never stops. ``pace_acc`` keeps, per flow:

* ``backlog``, the carries made on the line of the last anchor taken for the packets after the
  last one taken. A packet carry adds one and every take takes one off. An anchor that falls due
  does so on the due time of its own packet, so it adds one too, unless ``pacc`` made that
  packet's carry less than half a packet time before (``pacc`` below 2^31). Taking that anchor
  sets ``backlog`` to ``fresh``. It is 7 bits, saturating at 63 and -64;
* the slot of the anchor that last fell due while its packet is queued, and ``fresh``, the
  carries made since it fell due (6 bits, saturating at 63);
* whether the line is valid (an anchor that fell due has been taken since the last flush) and
  clean (no packet taken after it followed a loss, and ``fresh`` had not saturated when it was
  taken);
* the queued packets that followed a loss (a descriptor with ``desc_lost`` above 0, for a frame
  lost upstream or refused by the writer): the oldest and the newest by slot, each with its
  ``desc_lost`` and the size of the frame before it (section Stretch after a loss), and how
  many, up to three. From three on, every packet up to the newest counts as following a loss.

A head that falls due on a carry lies ``n = backlog - 1`` carries behind its own, counted after
this carry. Its place is exact when the line is valid and clean, no anchor that fell due is still
queued, the head follows no loss and ``n`` lies in [-31, 31]. A head that an overdue anchor
releases lies ``n`` packet times ahead of that anchor's due time, ``n`` being its distance from
the anchor in the queue, and its place is exact when no packet after the head, up to and with the
anchor, follows a loss. Otherwise, if that anchor fell due while the head was queued, the head
keeps its place on the line of the anchor taken before: ``n = backlog - 1 - fresh`` packet times
ahead of the later anchor's due time, exact when that line is valid and clean, the head follows no
loss and ``n`` lies in [-31, 31]. ``pace_acc`` keeps ``n`` and the flag from the moment the head
falls due and hands both to ``pcr_offset`` at its take, where they hold until the next take. A
loss breaks the count because the writer may have assumed its size, and the count is right again
from the next anchor that falls due and is taken. A carry that takes ``backlog`` past 63, or a
take that finds it at -64, breaks it too.

A head that has no exact place by these rules at its take, but has the oldest anchor queued
behind it with no packet after the head, up to and with the anchor, following a loss, lies ``n``
packet times ahead of that anchor's due time, ``n`` being its distance from the anchor in the
queue. The anchor need not have fallen due, so a head after a loss of assumed size, or ahead of a
first start's first anchor, has its place as soon as a PCR of the line is anchored behind it.
``pace_acc`` then hands ``pcr_offset`` the time from the head's due time to the anchor's, the
anchor's countdown plus the head's lateness at the take, as ``line_rem`` (0 to 2^15 - 1 ticks; a
longer time gives no place). ``line_rem`` is 0 for the other exact places.

Correction
^^^^^^^^^^

``pcr_offset`` takes the PCR value ``P`` and the flow's clock ``rc`` at the check pass, with the
lateness of the same moment:

::

  L(x) = (x.base * 300 + x.ext) mod 2^32               ticks
  D    = L(rc) - L(P) - lateness                        mod 2^32
  K    = D + off                                        mod 2^32, read as signed

2^32 divides the PCR period of ``300 * 2^33`` ticks, so ``L`` is exact across the base wrap, and
a time base that jumps by a multiple of 2^20 ticks (38.8 ms) leaves ``K`` far from any whole
number of packet times. ``D`` does not change while the packet waits, since ``rc`` and the
lateness advance together at each rc tick. ``C`` is then, in this order:

* any packet with an exact place: ``C = round(n * PKT_TICKS * 135 / 1024) - line_rem``, the first
  term formed as one product of ``n`` and ``PKT_TICKS * 135`` (the packet time in Q.10 ticks at
  the nominal rate) ahead of the correction cycle. A flow with ``PKT_TICKS`` of 2^16 or more (packets over 320 us
  apart) has no exact place, and a place more than 2^15 ticks (1.2 ms) from the schedule's is not
  taken. For a PCR of a PID other than the PCR_PID, the PID's entry in the offset table then
  takes ``off = C - D``, so that ``K`` would give this same correction. The table holds 32
  entries a group. A PID's offset goes into the PID's own entry, else into the lowest free entry,
  else into the lowest entry not in use, and with every entry in use it is not kept. An entry is
  in use when its PID has carried a PCR, or the entry was written, in the current or the last
  sweep, a sweep being 512 PCR arrivals of the group. A restart, flush or stop of a flow frees
  the flow's entries;
* any packet of a stretch after a loss (below) whose count ``c`` has been told:
  ``C = round(c * PKT_TICKS * 135 / 1024)``, formed in the same way, whatever the PID, with or
  without ``discontinuity_indicator``. A PCR of a PID other than the PCR_PID that has no entry
  then gets one, as from an exact place. An entry that exists is left as it is, so that a wrong
  count cannot move an offset learned on the line;
* any other packet of a stretch is placed by the count that its own search below or the search
  of a held PCR (below) finds within the stretch's bounds, whichever is found first, and else in
  the same way by the count from before the stretch's losses;
* a PCR without ``discontinuity_indicator``, with ``K`` in [-2^16, 2^16), where the place is not
  exact, of the flow's PCR_PID while the flow is aligned (``off = -(ref + TARGET_DELAY)``, the
  anchors' line) or of another PID with an entry: if ``K * 1024`` lies within 16 ticks of
  ``m * PKT_TICKS * 135`` for some ``m`` from 0 to 31 (tried one a cycle, from 0 up, with the
  sign of ``K``), ``C`` is that whole number of packet times, rounded to a tick. In a stretch
  whose count has not been told, ``m`` (with the sign of ``K``) must also lie within the
  stretch's bounds; the first PCR of the stretch that finds such an ``m`` tells the count and
  writes its PID's entry again. A loss whose size the writer assumed leaves the schedule whole
  packet times off the line, which the PCR's offset shows, and the drift of a program on a clock
  of its own since the offset was learned stays out of ``C``. A jump of the PID's own time base leaves ``K``
  elsewhere, and the schedule's lateness stands;
* otherwise ``C = 0``, the schedule's lateness.

Stretch after a loss
^^^^^^^^^^^^^^^^^^^^

The writer counts a lost frame as the frame of the flow taken before it, and a frame holds one
to seven packets. From the take of a packet that follows a loss to the next packet placed on the
line, the schedule is therefore off the line by one count ``c`` of packet times for every packet
(``C = c`` packet times), and the first PCR of that stretch whose offset is known tells ``c`` for
all of them. A count of -6 means that the packets' places lie six packet times after their
carries.

At each take ``pace_acc`` hands ``pcr_offset``, besides the place, whether the packet follows a
loss (the rule of Line of the packets), that loss's ``desc_lost`` ``L``, the size ``s`` of the
flow's frame before it, and whether the head fell due on an overdue anchor. ``s`` is the
``desc_after`` plus one of the first descriptor of that frame. It is 0 (unknown) before the
flow's first frame after a core reset, and for a loss that arrives while two others are queued,
since the middle one is no longer told apart. The first take after an underflow also counts as
following a loss of unknown size, since the next start puts the schedule wherever its fill
allows. A loss of ``L`` packets counted by frames of ``s`` is ``g = ceil(L / s)`` frames of one
to seven packets, so it allows counts from ``L - 7g`` to ``L - g``. A bound beyond ±64 is left
open, as are both for ``s`` of 0 or ``L`` of 255.

``pcr_offset`` keeps per flow whether a stretch is open, whether its count is told, the count and
the count from before the stretch's losses (6 bits each, signed), and the bounds (8 bits each,
signed, saturating at -128 and 127, which stand for no bound). In the packet's correction cycle:

* a packet with an exact place and ``line_rem`` of 0 closes the stretch, and its ``n`` becomes
  the count, told, and the count before any later loss;
* otherwise a packet that follows a loss opens a new stretch, not told, whose bounds are the
  told count, or else the bounds before, plus the loss's bounds, and whose count before the
  losses is the told count, or else the one kept;
* a search in an open stretch that finds an ``m`` within the bounds tells the count ``m``.

A packet of an open stretch whose count is not told, and whose searches find no allowed ``m``,
is placed by the count before the stretch's losses, which the bounds always hold and which is the
writer's own count. A packet that searches is placed when its search ends, up to 32 cycles after
the correction cycle, and a packet that starts before then keeps the schedule's lateness. Any
packet of a flow with PKT_TICKS of 2^16 or more stands outside any stretch.

The count is told as soon as a PCR that can show it has arrived, not only when that PCR leaves.
``pcr_offset`` holds up to two PCRs per flow, each until its packet is taken or the flow
restarts, flushes or stops. A PCR is held when its offset is known at its arrival (one of the
PCR_PID, or of a PID with an entry of the flow), when it does not itself follow a loss, and when
no PCR is held or a loss has arrived since the newest one held and a place is free. Each run of
packets between losses so holds its first such PCR, as long as no more than two runs are
waiting. A packet of an open stretch whose count is not told searches with the nearer of the
PCRs held at its take, beside its own search if it has one, when no packet between the two
follows a loss. At each take ``pace_acc`` hands over the distance from the head to the first
packet behind it that follows a loss (31 for none, 0 while three are queued). The held PCR's
schedule lies ``g`` packet times after the packet's, ``g`` being its distance behind the packet
in the queue, so its ``K`` is formed with ``round(g * PKT_TICKS * 135 / 1024)`` added to ``D``.
Both searches try one more packet time a cycle, and the first ``m`` within the bounds tells the
count and places the packet, its own search first when both find one in the same cycle. A
packet placed by the held PCR's count gets an entry for its PID when it has none, as for a told
count.

An anchor that falls due sets the packet accumulator to 0, so the carries after it come whole
packet times after its due time. The heads that the overdue anchor then releases are measured
from that due time. Each would have fallen due on the carry ``w`` packet times later, where ``w``
counts the heads already released since the anchor fell due and the lost packets ahead of them
and of this head, plus one unless pacc stood at half a packet or more when the anchor fell due,
since the due time then stands for the carry that pacc was about to make (as on the line). ``pace_acc`` hands ``w`` over (valid below 32, and only while the
anchor that fell due is the oldest). Such a head stands in its stretch like a head that fell due
on its carry: it is placed by ``c - w``, and the ``m`` of its own search and of a held PCR's
search counts as ``m + w`` against the bounds and as the told count. A head released by an
anchor without ``w`` stands outside any stretch and keeps the schedule's lateness.

A restart, flush or stop of the flow clears its stretch, counts and bounds. One that comes
between the packet's header check and its correction cycle leaves the packet outside any stretch,
and one that comes before its search ends refuses the search's ``m`` and the placing after it.

Limits of the restamp
~~~~~~~~~~~~~~~~~~~~~

* After a lost frame whose packet count the writer had to assume, a packet has no exact place
  until the next anchor that falls due is taken, unless an anchor is queued behind it with no
  loss between them when it is taken. Its PCR takes the stretch's count once a PCR of the stretch
  has told it, or the count that the held PCR finds. Only the PCR_PID's line and PIDs with an
  entry can tell. A PID can only tell with the offset that it learned, so every PID that had a
  place needs an entry of its own. An entry in use is never taken, so a PID keeps its entry as
  long as it carries a PCR at least once in every 512 PCR arrivals of the group (100 ms at
  5,120 PCRs a second in the group, MPEG's longest time between PCRs). The 32 entries a group
  hold every PID when no more than 32 PIDs besides the PCR_PIDs carry PCRs in the group (eight
  programs a flow besides the one that the filter follows, or any other split). With more, the
  PIDs past the 32 that hold entries get none and cannot tell although they had a place. Neither
  can a PID that has had no PCR placed on the line since the flow's last restart, nor one whose
  PCRs came more than a whole sweep apart and whose entry another PID took meanwhile. A PCR that leaves
  before any PCR of its stretch that can tell has arrived takes its own search's count within the
  bounds or the count from before the losses, and may be off by any count that the losses allow:
  up to six packet times (232.5 us at 38.75 us a packet) for each frame that was counted wrong.
* Up to two PCRs are held per flow, the first of each run between losses while no more than two
  runs wait. A later PCR of a run whose held PCR finds no allowed count (its time base jumped,
  or its entry was taken) is not used, nor is the first PCR of a third run, although either may
  have arrived before the packets ahead of it leave. A PCR that follows a loss is not held, and
  one held after a packet's take does not serve that packet. A head that an anchor written
  already overdue releases has no ``w`` and keeps the schedule's lateness.
* A PCR of the PCR_PID that the filter rejects tells like an accepted one, since ``pcr_offset``
  does not see the filter's decision.
* A restart inside a stretch clears its count, so the PCRs of other PIDs return to the schedule's
  lateness until the next exact place, and the probe aligns the new line on the schedule as it
  stands (below).
* While three or more packets that followed losses are queued, every packet up to the newest of
  them counts as following a loss and opens a stretch of its own with open bounds, so each PCR
  in that time is restamped by its own search or by the count from before, even one that came
  ahead of those losses.
* ``desc_lost`` adds the exact counts of frames that this side refused to the assumed ones, and
  the bounds take every packet of it as assumed, so they are wider than the losses allow. The
  writer's count of the frame before a loss restarts at a flow's enable, while ``pace_acc`` keeps
  the size of the last frame it saw, so the bounds of a loss right after an enable can refuse the
  true count; the packet is then placed by the count from before.
* A PCR of the first PCR_PID or entry of a stretch whose time base jumped without a flagged PCR
  tells a wrong count when the jump plus the stretch's count lies within 16 ticks of a whole
  number of packet times that the bounds allow, up to 31, modulo 2^32 ticks, and every later
  packet of the stretch takes it. Since offsets are kept modulo 2^32 ticks (159 s), a jump by a
  multiple of 2^20 ticks is no longer near whole packet times. Once the count is told, a PID
  whose time base jumped takes the told count.
* An entry learned more than 16 ticks of drift ago (about 10 ms at 60 ppm) finds no count, and a
  count above 31 packets is never found.
* After a first start, packets that leave before the first anchor is queued behind them have no
  place, and their PCRs keep the schedule's lateness. They leave before the flow locks.
* ``C`` is formed from ``PKT_TICKS``, rounded to a node tick, so a place ``n`` packets from the
  head's carry or anchor adds up to ``|n|`` times half a node tick (2.4 ns) of error.
* A restart aligns the new timeline on the carry that makes the probe's packet due. If the
  schedule is then off the line (after an underflow or a loss of a wrongly assumed size, until
  the next anchor is taken), the new line is off by as much, and the PCRs of every PID follow it
  from the next anchor taken.
* A PCR of the PCR_PID that jumps without ``discontinuity_indicator`` (for instance when the
  packet that carried it was lost) by less than WINDOW, is accepted by the filter, and its anchor
  moves the line by the jump; the packets of the flow then leave that much later or earlier. A
  PCR of the PCR_PID is taken for a loss, as an entry above, when its jump lies within 16 ticks
  of a whole number of packet times up to 31, and in a stretch only one that its bounds allow.
* A write of TARGET_DELAY to a running flow moves the packets, and the PCRs of every PID with
  them, from the first anchor written after it that is taken. A write of PCR_PID leaves the new
  PID's PCRs on their places like any other PID's, but until the filter restarts on it, a PCR
  of the new PID without a place whose value lies within 16 ticks of whole packet times of the
  old PID's line is moved by them.

Timing inside cg_recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Outputs are registers. In the table, cycle ``c`` is a cycle in which the named input is seen at
the ports of ``cg_recovery``.

================================ ==========================================================
event at cycle c                 effect
================================ ==========================================================
tick cycle                       ``rc`` and fraction updated at the end of c; the rc tick
                                 acts in ``pace_acc`` in cycle c + 1
``desc_valid``                   queue count and lost count updated at the end of c;
                                 PCR event queued at the end of c
S0 (sequencer)                   state sampled in c; WB in c + 32
WB                               filter, loop, ``rc`` reload, anchors and probe written at the
                                 end of c; ``ev_reject`` and ``ev_restart`` high in c + 1
head due (rc tick acting in c)   request on ``rel_valid`` from c + 2 at the earliest
``rel_take``                     head leaves the queue at the end of c; next request from
                                 c + 2; ``line_exact`` and ``line_count`` of the head
                                 registered at the end of c, unless it is a drop
``rel_start``                    service closed at the end of c
================================ ==========================================================

``ev_underflow`` is high in the cycle after the rc tick or descriptor that caused it.

Widths
~~~~~~

================= ========== ==============================================================
value             width      reason
================= ========== ==============================================================
``rc`` fraction   32         rate resolution 0.0018 ppm, well below the 0.01 ppm that
                             a 1 s window would show as 1.2 ns
``rate``          32 (Q0.32) 135/1024 needs 30 bits; the rest is resolution
``age``           24         82 ms; a frame is never that old when its descriptors arrive
``q``             32         ``age * 135`` below 2^31.1
``d``             28 signed  saturated at ±2^27; beyond that ``o`` and every countdown
                             saturate anyway, so the base difference is first clamped to
                             ±2^20 and multiplied by 300 in 30 bits
``o``, ``E``      32 signed  ±77.7 ms in Q.10, far beyond any delay variation the buffer
                             (814 us) can hold
``err``           32 signed  ``term - E`` saturated; ``term`` stays below 2^20
``ref``           26 signed  takes ``-rem`` of a probe
alignment shift   23 signed  ``(b + 512) >> 10`` is +2^21 for ``b`` from 2^31 - 512 up
``rem``           26 signed  ±1.24 s, beyond TARGET_DELAY's 24 bits (621 ms) plus any
                             accepted offset
lateness          16         2.4 ms of lateness; any packet later than that is already
                             an error
lost entries      3 x 13     slot and count of three packets with lost carries
debt              8          256 carries (10 ms) before a silent flow underflows
block count       8          2^BLOCK up to 128
``off``, ``D``,   32         modulo 2^32, which divides the PCR period; ``K`` up to ±2^16
``K``                        (2.4 ms) is told apart from a jump of the PCR
stretch count     6 signed   whole packet times, as the search finds them
stretch bounds    2 x 8      sums of the losses' bounds, -128 and 127 for none
tag               28 signed  ``late`` (26 bits) plus ``C * 1024``
``backlog``       7 signed   carries ahead of the head's own, ±32 kept exact
``fresh``         6          carries while an anchor that fell due waits, 63 kept exact
================= ========== ==============================================================

Choice of the gains
~~~~~~~~~~~~~~~~~~~

A block of ``2^BLOCK`` PCRs spans ``Tu`` seconds. An envelope error of ``e`` ticks moves the rate by
``e * 2^(10 - kp)`` LSB, which over the next block moves the phase by

::

  gp = 2^(10 - kp) * Tu * 204.8e6 / 2^32 = Tu * 2^(5.61 - kp)

times the error, and the integral path by ``gi``, the same with ``ki`` in place of ``kp``. With PCRs every 30 ms and BLOCK 5,
``Tu`` is 0.96 s and ``gp = 2^(5.55 - kp)``, ``gi = 2^(5.55 - ki)``. The reset gains give, at gear
0:

* ``gp = 0.046`` and ``gi = 0.0014``: damping ``gp / (2 * sqrt(gi)) = 0.61`` and natural frequency
  ``sqrt(gi) / Tu = 0.039`` rad/s (a time constant near 26 s);
* with uniform delay variation of 0 to 200 us, the minimum of 32 offsets lies about 6 us above the
  true envelope with about 6 us of spread. That moves the rate by ``0.046 * 6 us / 0.96 s``, about
  0.3 ppm a block, which bends the PCR line by about 40 ns over a one-second window;
* LIMIT 14 holds the rate within ±28.9 ppm of nominal, so no window can see more than 30 ppm.

At gear 4 the gains are ``gp = 0.73`` and ``gi = 0.36`` with a 463 ppm limit, which pulls in a
25 ppm source within a few blocks. Four blocks a gear bring the flow to gear 0 in 16 blocks, and
it locks about 17 s after its first PCR. Other PCR intervals scale ``Tu``, and the damping with its square root:
0.43 at 15 ms and 0.93 at 70 ms between PCRs. A bench that needs lock within milliseconds sets GEARS to 0
and BLOCK to 0 or 1.

KF 12 gives 4 ticks (0.15 us) of phase per half packet of fill. The fill at a block end moves by a
frame (7 packets) with the arrival of each frame, so the term's noise stays within ±2 us, well
under the envelope's own spread, and it moves ``E`` by at most 3 us at a full or empty buffer.

Target delay
~~~~~~~~~~~~

A packet is due TARGET_DELAY after the least delayed packets arrive. It must be in the buffer by
then, and every packet of the flow queued until then must fit in 21 slots:

* TARGET_DELAY must exceed the largest extra delay of a packet: the wait for its frame to fill
  (up to 6 packets, 232.5 us) plus the delay variation, plus the loop's phase excursion while it
  acquires (about ±50 us);
* TARGET_DELAY plus that excursion must stay under the 21 slots (814 us).

The reset value (11,000 ticks, 407 us) suits up to about 120 us of delay variation. For 200 us we
use 15,660 ticks (580 us) and START_FILL 15.

Implementation
~~~~~~~~~~~~~~

Each flow has its own adders where node ticks act, because ``ts_now`` may step in every cycle: the
clock accumulator in ``rec_loop``, and the packet accumulator, the two countdowns and the lateness
counter in ``pace_acc``. Everything that acts once per PCR is one datapath for all flows, run by
the sequencer on a fixed schedule:

============ ===========================================================================
cycle        step
============ ===========================================================================
S0           base difference clamped to ±2^20, ext difference less ``ref``,
             ``T - A``, ``after * PKT_TICKS``, flow state sampled
S0 + 1       base difference times 300 (four shifted terms); ``age`` completed
S0 + 2       ``d`` saturated; ``q = age * 135``
S0 + 3       ``o``; countdown base ``TARGET_DELAY - d``; divider loaded
S0 + 4       ``o - E``; block minimum compared
S0 + 5       window compared
S0 + 6       restart, reject or accept; new block minimum
S0 + 7       block end; alignment shift
S0 + 8       first-start alignment or loop end; loop update started in ``rec_loop``
S0 + 9       countdown of the restart's probe, or countdown plus the alignment shift
S0 + 4 - 16  ``(q >> 10) / 300``, one quotient bit a cycle
S0 + 17, 18  reload value in PCR form
S0 + 32      write-back (the rc ticks counted since S0 are taken off the countdown here)
============ ===========================================================================

The loop update in ``rec_loop`` takes six cycles: error and shifts, saturation and limits, then
one shared adder and clamp for the integrator and again for the rate. Every step is a single
add, compare or shift of at most 39 bits, the multiplications are sums of shifted terms, and the
division runs one restoring step a cycle.

A synthesis of ``cg_recovery`` alone (N = 4, core_clk at 888.9 ps, 100 ps at every port), on the
RTL of commit 7260748 before the release arbiter fix, gave 15,367 cells, 2,677 of them registers,
2,089 um², with the clock met on its layout estimate (1 ps to spare, where synthesis usually
stops). It was not kept as a run and was not repeated on the final RTL, so these figures are
estimates. The latest path ran from the queued event's flow number through the clock multiplexer
and the base subtraction to the clamped base difference at S0.

Measurements
~~~~~~~~~~~~

PCR accuracy and frequency are measured on the output, as a TR 101 290 analyser would see them on
a nominal 204.8 MHz clock. For every restamped PCR, ``x = PCR' / 27 MHz - t``, where ``t`` is the
time at which word 2 of its packet is on ``m_tdata`` and ``PCR'`` is unwrapped modulo M. PCRs are
grouped by PID, and a PCR with ``discontinuity_indicator`` set starts a new group. Only PCRs
output after FLOW_STATUS.locked rose are measured.

* PCR_AC of a PCR is its distance from the least-squares line through ``x`` of the PCRs of its
  group that lie within ±0.5 s of it (the whole group when it is shorter).
* PCR_FO is the slope of that line in ppm.

The figures reported are the largest values of both over a run.

Model
~~~~~

``model/recovery.py`` is the per-cycle model of ``cg_recovery``: ``Recovery.step`` takes the port
values of one cycle and updates every register as the RTL does. For long runs it jumps over
cycles in which only node ticks happen, with the same integer arithmetic in closed form, and stops
a cycle before any rc tick that makes ``pace_acc`` do more than count. ``PcrOffset`` is the model
of ``pcr_offset``, stepped at the reader's take, the second header row, the correction two cycles
later with its search or placement (one packet time a cycle) and word 0, and the function
``restamp`` is that of ``pcr_restamp``.

``model/stream.py`` runs one flow through the model with:

* a source TS of 25,805 packets/s (PKT_STEP's rate) on a clock ``ppm`` off 27 MHz, a PCR every
  774 packets (30 ms) on PID 0x100 and every 903 packets (35 ms) on PID 0x200 from an unrelated
  base;
* frames of 1 to 7 packets, sent when their last packet is emitted, 100 us of fixed delay and the
  profile's delay variation, kept in order;
* the PCR base wrapping 24 s into the run, a splice at 22 s (both PIDs jump, with
  ``discontinuity_indicator`` on the first PCR after it), frames lost at 19 s and 26 s (each of
  the size of the frame before it, so the writer's count is right), and ``ts_now`` wrapping at
  20 s;
* core_clk 20 ppm fast against node time, a writer that refuses frames without free slots, a
  reader with the partition's take and start delays and a random wait behind other flows' packets,
  and the modulator side with the synchronizer's spread, ``wait`` and FIXED = 7.

Delay variation profiles are in ``tests/cases/pdv_*.json``:

=========== ==================================================================== ============
profile     delay variation                                                      TARGET_DELAY
=========== ==================================================================== ============
none        none                                                                 11,000
uniform     uniform, 0 to 200 us                                                 15,660
bursty      0 to 20 us, with bursts of 150 to 200 us (50 ms long, every 0.4 s)   15,660
wander      60 us raised cosine over 120 s, plus 0 to 20 us                      13,500
=========== ==================================================================== ============

Results
~~~~~~~

``python3 model/run_profiles.py --all`` runs every profile for 30 s at +25 and -25 ppm (seed 1,
two processes, about 8.5 minutes). Only PCRs output after lock are measured, as in section
Measurements, and the window holds both lost frames, the splice and the PCR wrap. The figures
below and those of the cases after them come from the runs in run record Restamp on the line.

========= ====== ======== ============== =============== ======== ===========
profile   ppm    lock (s) PCR_AC PCR_PID PCR_AC other    PCR_FO   underflows,
                          (ns)           PID (ns)        (ppm)    drops
========= ====== ======== ============== =============== ======== ===========
none      +25    17.3     11             35              24.79    0, 0
none      -25    17.3     10             31              25.61    0, 0
uniform   +25    17.3     59             62              24.92    0, 0
uniform   -25    17.3     58             66              25.47    0, 0
bursty    +25    17.3     36             51              24.89    0, 0
bursty    -25    17.3     12             33              25.40    0, 0
wander    +25    17.3     12             29              24.03    0, 0
wander    -25    17.3     13             42              26.24    0, 0
========= ====== ======== ============== =============== ======== ===========

Every run had two restarts (the first PCR and the splice) and no rejects. The worst PCR_AC is
66 ns against ±500 ns, and the worst PCR_FO 26.2 ppm against 30 ppm. The other PID's PCRs take
their place on the line, so they keep one line across the splice and the two lost frames, whose
sizes the writer counts right.

``python3 -m model.stream`` runs the three cases that a restamp by lateness alone fails, each with
GEARS 0, and requires every PCR output after lock within 500 ns of its line:

* lost frames of other PIDs: frames of 1 to 7 packets, a PCR of the PCR_PID in one frame of eight,
  PCRs on two other PIDs in about a third of the packets, and now and then a 7-packet frame lost
  after a 1-packet frame (the writer counts 1), for 2 s;
* queued PCRs of the PCR_PID: a PCR in every frame of 1 to 3 packets, TARGET_DELAY of 14 packet
  times, and the same losses, for 2 s;
* first lock: the reset configuration with BLOCK 1, frames of 7 packets with a PCR of the PCR_PID
  in each and 0 to 100 us of delay variation, for 50 ms.

================================ ============== ================ =====================
case                             PID            PCR_AC (ns)      by lateness alone (ns)
================================ ============== ================ =====================
lost frames of other PIDs        0x100          55               55
                                 0x200, 0x300   74, 74           232,498, 232,553
queued PCRs of the PCR_PID       0x100          16               154,372
first lock                       0x100          45               132,022
================================ ============== ================ =====================

The first-lock case is cut at 50 ms, because with BLOCK 1 and 100 us of delay variation the rate
then drifts to its limit, whatever the restamp.

``python3 -m model.recovery --selftest`` (10 s) checks the arithmetic against hand-worked values,
among them the offsets and a negative tag, and runs a compressed stream (packets every 20 ticks,
PCRs every 9 packets, a splice, two lost frames, both wraps) once with the jumps and once cycle by
cycle, at the reset gains and with GEARS 0, and requires the two runs to agree on every restamped
PCR and every filter decision.

Unit check of the RTL
~~~~~~~~~~~~~~~~~~~~~

``python3 tests/recovery/run.py`` builds ``tests/recovery/harness.cpp`` with the four RTL files in
Verilator and runs it for seeds 1 to 3, 300,000 cycles each. The harness drives four flows with
random configurations (PCR PIDs, gains, windows, START_FILL, target delays), sources 60 ppm apart
on compressed packet times (a packet every 20 ticks), frames of 1 to 4 packets, late frames,
outliers, discontinuities, PCRs on other PIDs and with an extension over 299, lost and refused
frames, source pauses of 35 to 70 packet times, PCRs 40 to 140 ticks early (anchors overdue when
written), flows disabled and flushed, node ticks at random and in runs of one a cycle, jumps of
``ts_now`` by 2^26, and a reader that takes requests after 0 to 3 cycles, starts packets 5 to 60
cycles later and now and then stalls for 1,500 to 6,000 cycles. It logs every cycle's inputs and
outputs, the recovered clocks, the anchors and the line registers. The script replays the inputs
into ``model/recovery.py`` and requires every output, ``rc``, ``rate``, ``E``, ``ref``, the aligned
flag, anchor, probe and line register to agree in every cycle, and fails if a kind of place is
never reached. All three seeds pass. Together they hold 50 restarts, 41 rejects, 25 underflows,
196 loop updates, 13 locks, 23 first-start alignments, 16 probe alignments and 255 anchors; 1,009
heads due on a carry with an exact place and 653 without (494 before the first line, 142 after
or following a loss); 405 released by an overdue anchor with an exact place by that anchor, 9
with a loss between and an exact place on the line before it, and 16 with neither; 26 second
losses queued and 4 lines broken at the backlog's limit. With one change in the model at a time
the check fails: the place ahead of a later anchor counted without taking off ``fresh`` at cycle
74,464 of seed 2, and an anchor falling due always counted as a carry at cycle 8,747 of seed 1.
A first packet after the head taken as the newest one that followed a loss, whatever the oldest,
passes all three seeds: the harness does not reach two such packets queued with the older one
after the head and before an overdue anchor, and this is a weakness of the check. The changes
tried on the line logic that this replaced (the count as ``backlog`` and not ``backlog - 1``, a
loss at the head counted as lying between head and anchor, the line kept clean at saturation, no
``backlog`` step after the anchor's take) were not tried again on it.

``python3 tests/recovery/run_tag.py`` does the same for ``pcr_offset`` and ``pcr_restamp`` in
Verilator. For ``pcr_offset`` it drives four flows' clocks, lateness, places (exact or not, -31 to
31 packet times), PIDs, PCRs with and without ``discontinuity_indicator``, PKT_TICKS of about 152,
7,936, 60,000 to 65,535 and 2^16 or more, PCRs on or 22 ticks beside whole packet times from a
learned offset, alignment, ref, restarts, flushes and stops near each check, and packets that
start before their placement ends. Each take follows a loss one time in seven (one frame counted
as the frame before, several, an unknown size, a saturated count) with a drawn count for the
flow's stretch; PCRs of learned PIDs lie on that count, 7 to 12 packet times beyond it, or on a
time base that jumped by a multiple of 2^20 ticks near whole packet times, and one head in ten
fell due on an overdue anchor. It compares every tag and table entry with ``PcrOffset`` for
200,000 cycles of seeds 1 to 5 (about 280 placed PCRs, 145 searched, 140 learned offsets, 3 to 10
counts told and 8 to 11 refused each), and fails if no count is ever told or refused.
For ``pcr_restamp`` it compares 3,000 packets of each seed with ``restamp``, about 2,440 of them
restamped and 770 with a negative correction. All 15 checks pass on the RTL of commit eabf5e0, and
``run.py``'s three seeds, which now also compare the loss fields at each take. With the model's
bounds ignored, its told count ignored, its fallback taken as 0 or its overdue-anchor heads kept
in the stretch, ``run_tag.py`` fails at cycles 8,621, 71,356, 3,410 and 1,996 of seed 1, and with
the underflow's mark left out ``run.py`` fails at cycle 54,121 of seed 2. With a search tolerance of 17 ticks,
a search that takes the offset and not the whole packet times, a placement rounded down, an offset
learned as ``-D`` or exact places up to PKT_TICKS of 2^17, the check fails, at cycles 33,825,
9,969, 2,114, 3,023 and 5,155 of seed 1.
