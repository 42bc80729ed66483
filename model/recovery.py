"""Bit-exact model of the channel group's clock recovery (dv_filter, rec_loop, pace_acc) and of the PCR restamp."""

import argparse
import sys

MASK32 = (1 << 32) - 1
PCR_MOD = 300 << 33
SLOTS = 21
RATE_NOM_RESET = 0x21C00000
PKT_STEP_RESET = 0x003EA2A1
TARGET_DELAY_RESET = 11000
START_FILL_RESET = 10
PKT_TICKS_RESET = 7936
WINDOW_RESET = 13500
PROC_CYCLES = 32
QUEUE_DEPTH = 1
LOST_ENTRIES = 3
AGE_MAX = (1 << 24) - 1
REM_MIN = -(1 << 25)
REM_MAX = (1 << 25) - 1
LATE_MAX = 0xFFFF
BACKLOG_MIN = -64
BACKLOG_MAX = 63
PLACE_MAX = 31
FRESH_MAX = 63
LINE_PKT_TICKS = 1 << 16
PLACE_LIMIT = 1 << 25
SEARCH_COUNT = 31
SEARCH_TOLERANCE = 16 * 1024
LINE_REM_LIMIT = 1 << 15
TAG_BITS = 28
S32_MIN = -(1 << 31)
S32_MAX = (1 << 31) - 1
OFFSET_MOD = 1 << 32
OFFSET_RANGE = 1 << 16
OFFSET_ENTRIES = 32
OFFSET_SWEEP = 512                 # PCR arrivals of the group in a sweep of the entries in use
AHEAD_NONE = 31
OWED_LIMIT = 32
STRETCH_MIN = -128
STRETCH_MAX = 127
COUNTED = ("loop", "gear_step", "lock", "lock_at_take", "align_first", "align_wait", "wait_dropped", "wait_loop_lock",
           "align_probe",
           "anchor", "probe", "anchor_take", "lost_carry",
           "due_exact", "due_no_line", "due_ref_queued", "due_unclean", "due_gap", "due_far", "due_anchor",
           "due_anchor_gap", "due_anchor_line", "place_own", "place_behind", "place_ahead", "take_exact",
           "take_schedule", "take_behind", "take_carry", "take_uncarried", "take_owed_far", "take_owed_half",
           "gap_many", "line_ref", "line_saturated")


# LOOP_GAIN
def loop_gain_word(block=5, kp=10, ki=15, gears=4, gear_len=2, kf=12, limit=14):
    return block | (kp << 3) | (ki << 8) | (gears << 13) | (gear_len << 16) | (kf << 18) | (limit << 22)


def loop_gain_fields(word):
    return {
        "block": word & 7,
        "kp": (word >> 3) & 31,
        "ki": (word >> 8) & 31,
        "gears": (word >> 13) & 7,
        "gear_len": (word >> 16) & 3,
        "kf": (word >> 18) & 15,
        "limit": (word >> 22) & 31,
    }


LOOP_GAIN_RESET = loop_gain_word()


# PCR ARITHMETIC
def pcr_value(pcr):
    return (pcr >> 9) * 300 + (pcr & 0x1FF)


def pcr_form(value):
    value %= PCR_MOD
    return ((value // 300) << 9) | (value % 300)


def pcr_add(pcr, ticks):
    """Adds a non-negative tick count to a PCR-form value, base modulo 2**33."""
    total = (pcr & 0x1FF) + ticks
    base = ((pcr >> 9) + total // 300) & ((1 << 33) - 1)
    return (base << 9) | (total % 300)


def smod(a, b):
    """Signed difference a - b of two PCR-form values, in 27 MHz ticks."""
    db = ((a >> 9) - (b >> 9)) & ((1 << 33) - 1)
    if db >> 32:
        db -= 1 << 33
    return db * 300 + (a & 0x1FF) - (b & 0x1FF)


def sat(value, low, high):
    return low if value < low else high if value > high else value


def wrap(value, bits):
    """Two's complement value of the low bits of value."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def restamp(pcr, tag, wait, fixed):
    """pcr_restamp: new 42-bit PCR field from the signed Q.10 tag, or the old one when its extension is over 299."""
    if (pcr & 0x1FF) > 299:
        return pcr
    corr = (tag + (wait + fixed) * 135 + 512) >> 10
    return pcr_add(pcr, corr)


# PCR OFFSETS
def pcr_distance(rc_int, pcr, lateness, recent):
    """D of pcr_offset, rc - PCR - lateness in ticks modulo 2**32, with recent the rc ticks that late does not
    show yet."""
    return (pcr_value(rc_int) - pcr_value(pcr) - lateness - recent) % OFFSET_MOD


def offset_signed(value):
    value %= OFFSET_MOD
    return value - OFFSET_MOD if value >= OFFSET_MOD >> 1 else value


def loss_bounds(lost, size):
    """Packet times by which a loss of lost packets, counted by frames of size packets, may put the place after
    the schedule's: g = ceil(lost / size) frames of 1 to 7 packets. Beyond +-64 a bound is left open, as it is
    for an unknown size (0) or a saturated count."""
    if size == 0 or lost == 255:
        return STRETCH_MIN, STRETCH_MAX
    frames = -(-lost // size)
    low = lost - 7 * frames
    high = lost - frames
    return (STRETCH_MIN if low < -64 else low), (STRETCH_MAX if high > 63 else high)


class PcrOffset:
    """pcr_offset: offsets of the group's PIDs against their flows' recovered clocks, and the tag of the packet
    in service. The methods follow the unit's steps: take, the second header row of the check pass, two cycles
    later the correction, and the packet's first FIFO write."""

    def __init__(self, entries=OFFSET_ENTRIES, n=4, sweep=OFFSET_SWEEP):
        self.sweep = sweep
        self.valid = [False] * entries
        self.flow = [0] * entries
        self.pid = [0] * entries
        self.off = [0] * entries
        self.used_now = [False] * entries
        self.used_last = [False] * entries
        self.sweep_count = 0
        self.arrival_use = None
        self.stretch = [False] * n
        self.told = [False] * n
        self.count = [0] * n
        self.low = [STRETCH_MIN] * n
        self.high = [STRETCH_MAX] * n
        self.fallback = [0] * n
        self.held_valid = [[False, False] for _ in range(n)]
        self.held_slot = [[0, 0] for _ in range(n)]
        self.held_pid = [[0, 0] for _ in range(n)]
        self.held_pcr = [[0, 0] for _ in range(n)]
        self.held_second = [[False, False] for _ in range(n)]
        self.held_open = [False] * n
        self.tell = None
        self.found_at = None
        self.now = None
        self.told_count = 0
        self.refused = 0
        self.take(0)
        self.learned = 0
        self.learned_told = 0
        self.replaced = 0
        self.not_kept = 0
        self.sweeps = 0
        self.corrected = 0
        self.placed = 0
        self.place_far = 0
        self.searched = 0
        self.found = [0] * (SEARCH_COUNT + 1)
        self.told_kept = 0
        self.held_seconds = 0
        self.teller_searched = 0
        self.teller_second = 0
        self.teller_told = 0
        self.teller_beside = 0
        self.own_first = 0
        self.teller_refused = 0
        self.teller_behind = 0
        self.teller_late = 0
        self.teller_carried = 0
        self.carried = 0

    def clear(self, flow):
        """Entries and stretch of a flow, in a cycle with its restart pulse, flush or stop. A count that the
        searches of the flow's packet have not yet told, or a place that they have not yet given, is dropped with
        them."""
        for e in range(len(self.valid)):
            if self.flow[e] == flow:
                self.valid[e] = False
        self.stretch[flow] = False
        self.told[flow] = False
        self.count[flow] = 0
        self.low[flow] = STRETCH_MIN
        self.high[flow] = STRETCH_MAX
        self.fallback[flow] = 0
        if self.tell is not None and self.tell[0] == flow:
            self.tell = None
        if flow == self.service and self.found_at is not None and self.now is not None and self.now <= self.found_at:
            self.correction = 0
            self.refused += 1
            self.found_at = None

    def _told(self):
        """A count that a finished search told, applied once nothing can drop it any more."""
        if self.tell is not None:
            flow, count, by_teller = self.tell
            self.told[flow] = True
            self.count[flow] = count
            self.told_count += 1
            self.teller_told += by_teller
            self.tell = None

    def drop(self, flow):
        """Restart pulse, flush or inactive cycle of a flow after the check cycle. It clears the flow's entries, and
        the packet in service learns nothing once its distance was measured, since the clock it was measured on is
        gone."""
        self.clear(flow)
        if self.service == flow and self.checked is not None:
            self.blocked = True
            self.learn = False

    def _use(self):
        """Entries in use at the end of a cycle: a PCR arrival marks the entry of its PID, and every sweep'th
        arrival of the group starts a new sweep. A write marked its entry already in start()."""
        if self.arrival_use is None:
            return
        for e in self.arrival_use:
            self.used_now[e] = True
        self.arrival_use = None
        if self.sweep_count == self.sweep - 1:
            self.used_last = list(self.used_now)
            self.used_now = [False] * len(self.valid)
            self.sweeps += 1
        self.sweep_count = (self.sweep_count + 1) % self.sweep

    # HELD PCRS
    def arrive(self, flow, slot, pid, pcr, disc, lost, pcr_pid):
        """Descriptor of a cycle, looked up in the table as registered at the start of that cycle, so it must come
        before the cycle's other events. Returns what hold() takes at the end of the cycle. pcr is None for a
        descriptor without a PCR."""
        known = pid == pcr_pid
        matches = []
        for e in range(len(self.valid)):
            if self.valid[e] and self.flow[e] == flow and self.pid[e] == pid:
                known = True
                matches.append(e)
        if pcr is not None:
            self.arrival_use = matches
        usable = pcr is not None and not disc and (pcr & 0x1FF) < 300 and not lost and known
        return flow, slot, pid, pcr, lost, usable

    def hold(self, arrival, taken, dropping=()):
        """Held PCRs at the end of a cycle, with its arrival, its take as (flow, slot) or None, and the flows with a
        restart pulse, flush or inactive cycle. A PCR is held in the first free place when none is held, or when a
        loss has arrived since the newest one held. A take clears the place of its own slot, and a drop all of
        them, but the record still writes its fields."""
        self._use()
        for flow in range(len(self.held_valid)):
            valid = list(self.held_valid[flow])
            mine = arrival is not None and arrival[0] == flow
            record = (mine and arrival[5]
                      and (valid == [False, False] or (self.held_open[flow] and valid != [True, True])))
            target = 1 if valid[0] else 0
            if flow in dropping:
                self.held_valid[flow] = [False, False]
                self.held_open[flow] = False
            else:
                for h in range(2):
                    if taken is not None and taken[0] == flow and taken[1] == self.held_slot[flow][h]:
                        self.held_valid[flow][h] = False
                if mine and arrival[4]:
                    self.held_open[flow] = True
                elif record:
                    self.held_valid[flow][target] = True
                    self.held_open[flow] = False
            if record:
                _, self.held_slot[flow][target], self.held_pid[flow][target], self.held_pcr[flow][target] = \
                    arrival[:4]
                self.held_second[flow][target] = valid[1 - target]
                self.held_seconds += valid[1 - target]

    def take(self, flow, slot=0):
        """Take of a packet: the held PCRs that it sees, and of two the nearer behind it, modulo 21."""
        self._told()
        self.found_at = None
        seen = [self.held_valid[flow][h] and self.held_slot[flow][h] != slot for h in range(2)]
        gaps = []
        for h in range(2):
            held = self.held_slot[flow][h]
            gaps.append((held - slot if held >= slot else held + SLOTS - slot) & 31)
        use0 = seen[0] and (not seen[1] or gaps[0] < gaps[1])
        self.held_seen = seen
        self.held_sel = 0 if use0 else 1
        self.tel_gap = gaps[self.held_sel]
        self.slot = slot
        self.service = flow
        self.correction = 0
        self.settle = 0
        self.learn = False
        self.blocked = False
        self.checked = None

    def check(self, pid, pcr, disc, rc_int, late, recent, aligned, pcr_pid, ref, target_delay, line_exact=False,
              line_count=0, pkt_ticks=PKT_TICKS_RESET, corrupt=False, dropping=(), line_rem=0, line_gap=False,
              line_lost=0, line_size=0, line_anchor=False, line_ahead=0, line_carry=False, line_owed=0):
        """Distance, table lookup, the held PCR's distance and the plan of the place at the second header row,
        with the lateness, the place of the packet on the line (line_exact, and line_count as its 6-bit field),
        the alignment, ref, TARGET_DELAY and PKT_TICKS of that cycle. pcr is None for a packet without a PCR.
        dropping holds the flows with a restart pulse, flush or inactive cycle in this cycle: their entries go
        after the lookup, and for the flow in service the lookup misses and nothing is learned. The held PCR's
        lookup misses no entry of a flow that drops, but a drop of the flow in service keeps it out."""
        service = self.service
        sel = self.held_sel
        hit = None
        if service in dropping:
            self.blocked = True
        else:
            for e in range(len(self.valid)):
                if self.valid[e] and self.flow[e] == service and self.pid[e] == pid:
                    hit = e
        tel_pid = self.held_pid[service][sel]
        tel_hit = None
        for e in range(len(self.valid)):
            if self.valid[e] and self.flow[e] == service and self.pid[e] == tel_pid:
                tel_hit = e

        # the place planned from the count told, or kept from before the losses, less the carries owed after an
        # overdue anchor
        owed = line_owed if line_anchor and line_carry else 0
        if line_exact:
            plan = wrap(line_count, 6)
        elif not line_gap and self.told[service]:
            plan = self.count[service] - owed
        else:
            fallback = self.count[service] if line_gap and self.told[service] else self.fallback[service]
            plan = fallback - owed
        for flow in dropping:
            self.clear(flow)

        # the held PCR, as many packet times behind the packet as it stands in the queue
        period = (pkt_ticks & (LINE_PKT_TICKS - 1)) * 135
        span = (self.tel_gap * period) & ((1 << 30) - 1)
        tel_distance = (pcr_distance(rc_int, self.held_pcr[service][sel], late >> 10, recent) + (span >> 10)
                        + ((span >> 9) & 1))
        valid = self.held_valid[service]
        self.checked = {
            "distance": pcr_distance(rc_int, pcr, late >> 10, recent) if pcr is not None else 0,
            "valid": pcr is not None and (pcr & 0x1FF) < 300 and not corrupt,
            "disc": disc,
            "pid": pid,
            "hit": hit,
            "exact": line_exact and pkt_ticks < LINE_PKT_TICKS,
            "count": wrap(line_count, 6),
            "period": period,
            "plan": wrap(plan, 7),
            "own": aligned and pid == pcr_pid,
            "loop": pid == pcr_pid,
            "own_off": -(ref + target_delay),
            "rem": line_rem,
            "gap": line_gap,
            "lost": line_lost,
            "size": line_size,
            "anchor": line_anchor,
            "carry": line_carry,
            "owed": owed,
            "short": pkt_ticks < LINE_PKT_TICKS,
            "tel_ok": self.held_seen[sel] and valid[sel] and service not in dropping,
            "tel_late": any(valid[h] and not self.held_seen[h] for h in range(2)) and service not in dropping,
            "tel_second": self.held_second[service][sel],
            "tel_near": self.tel_gap < line_ahead,
            "tel_distance": tel_distance % OFFSET_MOD,
            "tel_own": aligned and tel_pid == pcr_pid,
            "tel_hit": tel_hit,
        }

    def correct(self):
        """Correction two cycles after the check, then the searches, one packet time a cycle. settle is the number
        of cycles after this one from which the correction shows in the tag and a learn may be written."""
        ck = self.checked
        if ck is None:
            return
        self._told()
        flow = self.service
        short = ck["short"]
        owed = ck["owed"]
        # a head that an overdue anchor released stands in its stretch when its own carry is known
        opens = (not ck["anchor"] or ck["carry"]) and short
        in_stretch = (ck["gap"] or self.stretch[flow]) and opens and not self.blocked
        told = in_stretch and not ck["gap"] and self.told[flow]
        count = self.count[flow]
        fallback = count if ck["gap"] and self.told[flow] else self.fallback[flow]
        if not self.blocked:
            if ck["exact"] and ck["rem"] == 0:
                self.stretch[flow] = False
                self.told[flow] = True
                self.count[flow] = wrap(ck["count"], 6)
                self.fallback[flow] = wrap(ck["count"], 6)
            elif ck["gap"] and opens:
                low, high = loss_bounds(ck["lost"], ck["size"])
                base_low = count if self.told[flow] else self.low[flow]
                base_high = count if self.told[flow] else self.high[flow]
                self.stretch[flow] = True
                self.told[flow] = False
                self.fallback[flow] = fallback
                self.low[flow] = max(base_low + low, STRETCH_MIN)
                self.high[flow] = min(base_high + high, STRETCH_MAX)
        if ck["own"]:
            off = ck["own_off"]
        else:
            off = self.off[ck["hit"] if ck["hit"] is not None else 0]
        k = offset_signed(ck["distance"] + off)
        usable = ck["valid"] and not ck["disc"] and -OFFSET_RANGE <= k < OFFSET_RANGE
        candidate = usable and not ck["exact"] and (ck["own"] or ck["hit"] is not None)
        if ck["tel_own"]:
            tel_off = ck["own_off"]
        else:
            tel_off = self.off[ck["tel_hit"] if ck["tel_hit"] is not None else 0]
        tel_k = offset_signed(ck["tel_distance"] + tel_off)
        teller = (ck["tel_ok"] and ck["tel_near"] and (ck["tel_own"] or ck["tel_hit"] is not None)
                  and -OFFSET_RANGE <= tel_k < OFFSET_RANGE)
        period = ck["period"]

        # every place is one product of the planned count and the packet time, rounded to a tick
        plan_q10 = ck["plan"] * period
        plan_fits = -PLACE_LIMIT <= plan_q10 <= PLACE_LIMIT
        rem = ck["rem"] if ck["exact"] else 0
        plan_ticks = wrap((plan_q10 >> 10) + ((plan_q10 >> 9) & 1) - rem, 17)

        # A PCR placed on the line teaches its PID's offset: an exact place rewrites it, and a told count only
        # writes one that is missing.
        learnable = ck["valid"] and not ck["loop"] and plan_fits and not self.blocked
        self.correction = 0
        self.settle = 1
        self.learn = learnable and (ck["exact"] or (told and ck["hit"] is None))
        self.told_kept += learnable and told and not ck["exact"] and ck["hit"] is not None
        if in_stretch and owed:
            self.carried += 1
        if in_stretch and not told and not candidate:
            self.teller_behind += ck["tel_ok"] and not ck["tel_near"]
            self.teller_late += ck["tel_late"]

        if ck["exact"] or told:
            self.placed += ck["exact"] and ck["valid"]
            self.place_far += not plan_fits
            self.correction = plan_ticks if plan_fits else 0
            return
        tel_search = in_stretch and teller
        if not candidate and not tel_search:
            if in_stretch:
                self.place_far += not plan_fits
                self.correction = plan_ticks if plan_fits else 0
            return

        # Each engine tries one packet time more a cycle, from the packet's own K and from the held PCR's, and
        # ends when near whole packet times or after 31. In a stretch, the first count that the losses allow
        # places the packet and tells the stretch, the packet's own first in one cycle. Searches that end without
        # one place the packet by the plan.
        def engine(start):
            stride = start << 10
            for m in range(SEARCH_COUNT + 1):
                if -SEARCH_TOLERANCE <= stride < SEARCH_TOLERANCE:
                    found = m if start >= 0 else -m
                    line = found + owed
                    allowed = self.low[flow] <= line <= self.high[flow] and -32 <= line <= 31
                    return m, wrap(start - (stride >> 10) - ((stride >> 9) & 1), 17), line, allowed
                if m < SEARCH_COUNT:
                    stride = wrap(stride - period if start >= 0 else stride + period, 27)
            return SEARCH_COUNT, None, None, False

        never = SEARCH_COUNT + 1
        own_end = own_at = tel_end = tel_at = -1
        if candidate:
            self.searched += 1
            own_end, own_corr, own_line, own_allowed = engine(k)
            own_at = own_end if own_corr is not None and (own_allowed or not in_stretch) else never
            if in_stretch and own_corr is not None and not own_allowed:
                self.refused += 1
        else:
            own_at = never
        if tel_search:
            self.teller_searched += 1
            self.teller_carried += owed != 0
            self.teller_second += ck["tel_second"]
            tel_end, tel_corr, tel_line, tel_allowed = engine(tel_k)
            tel_at = tel_end if tel_corr is not None and tel_allowed else never
        else:
            tel_at = never

        if own_at < never and own_at <= tel_at:
            at = own_at
            self.correction = own_corr
            self.found[at] += 1
            self.corrected += 1
            self.own_first += own_at == tel_at
            if in_stretch:
                self.tell = (flow, wrap(own_line, 6), False)
                self.learn = ck["valid"] and not ck["loop"]
        elif tel_at < never:
            at = tel_at
            self.correction = tel_corr
            self.tell = (flow, wrap(tel_line, 6), True)
            self.learn = ck["valid"] and not ck["loop"] and ck["hit"] is None
            self.teller_beside += candidate
        else:
            at = max(own_end, tel_end)
            self.teller_refused += tel_search
            if in_stretch:
                self.place_far += not plan_fits
                if plan_fits:
                    self.correction = plan_ticks
        self.settle = at + 2
        if in_stretch:
            self.found_at = None if self.now is None else self.now + at + 1

    def start(self, late, error=False, dropping=(), waited=None):
        """First FIFO write: returns the tag and learns the PID. dropping holds the flows with a restart pulse,
        flush or inactive cycle in this cycle. waited is the number of cycles since the correction, for a packet
        that may start before its searches have ended."""
        ck = self.checked
        settled = waited is None or waited >= self.settle
        correction = self.correction if settled else 0
        write = self.learn and settled and not error and self.service not in dropping
        if write:
            free = [e for e in range(len(self.valid)) if not self.valid[e]]
            spare = [e for e in range(len(self.valid))
                     if self.valid[e] and not self.used_now[e] and not self.used_last[e]]
            if ck["hit"] is not None:
                index = ck["hit"]
            elif free:
                index = free[0]
            elif spare:
                index = spare[0]
                self.replaced += 1
            else:
                write = False
                self.not_kept += 1
        if write:
            self.used_now[index] = True
        for flow in dropping:
            self.clear(flow)
        if write:
            self.valid[index] = True
            self.flow[index] = self.service
            self.pid[index] = ck["pid"]
            self.off[index] = (correction - ck["distance"]) % OFFSET_MOD
            self.learned += 1
            self.learned_told += not ck["exact"]
        return wrap(late + (correction << 10), TAG_BITS)


class FlowConfig:
    __slots__ = ("pcr_pid", "rate_nom", "pkt_step", "target_delay", "start_fill",
                 "loop_gain", "window", "pkt_ticks")

    def __init__(self, pcr_pid=0x100, rate_nom=RATE_NOM_RESET, pkt_step=PKT_STEP_RESET,
                 target_delay=TARGET_DELAY_RESET, start_fill=START_FILL_RESET,
                 loop_gain=LOOP_GAIN_RESET, window=WINDOW_RESET, pkt_ticks=PKT_TICKS_RESET):
        self.pcr_pid = pcr_pid
        self.rate_nom = rate_nom
        self.pkt_step = pkt_step
        self.target_delay = target_delay
        self.start_fill = start_fill
        self.loop_gain = loop_gain
        self.window = window
        self.pkt_ticks = pkt_ticks


# FILTER AND LOOP ARITHMETIC OF ONE PCR EVENT
def offset(rc_int, frac10, pcr, ts, arrival, after, pkt_ticks, ref):
    """Returns (o, d, q, age): o in Q.10 ticks saturated to 32 bits, d = smod(rc, P) - ref, q = age * 135."""
    eff = (arrival - after * pkt_ticks) & MASK32
    age = min((ts - eff) & MASK32, AGE_MAX)
    q = age * 135
    d = smod(rc_int, pcr) - ref
    o = sat(d * 1024 + frac10 - q, S32_MIN, S32_MAX)
    return o, d, q, age


def reload(pcr, q):
    """Recovered clock after a restart: integer part in PCR form and 32-bit fraction."""
    return pcr_add(pcr, q >> 10), (q & 1023) << 22


def rate_limits(rate_nom, limit):
    return max(rate_nom - (1 << limit), 0), min(rate_nom + (1 << limit), MASK32)


def loop_update(envelope, fill, integ, gear, fields, rate_nom):
    """Block end: returns (err, integ, rate)."""
    term = (2 * fill - SLOTS) << fields["kf"]
    err = sat(term - envelope, S32_MIN, S32_MAX)
    kp = max(fields["kp"] - gear, 0)
    ki = max(fields["ki"] - 2 * gear, 0)
    low, high = rate_limits(rate_nom, min(fields["limit"] + gear, 31))
    integ = sat(integ + (err >> ki), low, high)
    rate = sat(integ + (err >> kp), low, high)
    return err, integ, rate


class Flow:
    __slots__ = (
        # rec_loop
        "started", "rc", "frac", "rate", "integ", "rct",
        # dv_filter
        "env", "bmin", "bcnt", "rej", "gear", "gear_cnt", "locked", "lock_wait", "lock_due", "gcnt", "rpend", "ref", "aligned",
        "initial",
        # pace_acc
        "head", "cnt", "lost", "running", "pacc", "anchors", "due", "hlate", "frq", "debt", "probe",
        # line of the packets
        "gap_n", "gap_old", "gap_new", "gap_old_lost", "gap_old_size", "gap_new_lost", "gap_new_size",
        "frame_open", "frame_size", "head_under", "due_anchor", "ref_queued", "ref_slot", "fresh", "line_valid", "line_clean", "backlog",
        "due_line", "due_count", "owed", "owed_half", "owed_valid",
    )

    def __init__(self):
        self.clear_recovery()
        self.head = 0
        self.cnt = 0
        self.lost = []
        self.frame_open = False
        self.frame_size = 0
        self.head_under = False
        self.clear_pacing()
        self.clear_line()
        self.frq = 0

    def clear_recovery(self):
        self.started = False
        self.rc = 0
        self.frac = 0
        self.rate = 0
        self.integ = 0
        self.rct = 0
        self.env = 0
        self.bmin = 0
        self.bcnt = 0
        self.rej = 0
        self.gear = 0
        self.gear_cnt = 0
        self.locked = False
        self.lock_wait = False
        self.lock_due = False
        self.gcnt = 0
        self.rpend = False
        self.ref = 0
        self.aligned = False
        self.initial = False

    def clear_pacing(self):
        self.debt = 0
        self.probe = False
        self.running = False
        self.pacc = 0
        self.anchors = []
        self.due = False
        self.hlate = 0

    def clear_line(self):
        self.gap_n = 0
        self.gap_old = 0
        self.gap_new = 0
        self.gap_old_lost = 0
        self.gap_old_size = 0
        self.gap_new_lost = 0
        self.gap_new_size = 0
        self.ref_queued = False
        self.ref_slot = 0
        self.line_valid = False
        self.line_clean = False
        self.backlog = 0
        self.fresh = 0
        self.due_line = False
        self.due_count = 0
        self.due_anchor = False
        self.owed = 0
        self.owed_valid = False
        self.owed_half = False


class Inputs:
    """Port values of cg_recovery in one core cycle."""
    __slots__ = ("ts", "desc", "active", "flush", "take", "start")

    def __init__(self, ts, desc=None, active=None, flush=None, take=False, start=False):
        self.ts = ts
        self.desc = desc          # (flow, slot, arrival, after, pid, pcr_valid, pcr, disc, lost)
        self.active = active
        self.flush = flush
        self.take = take
        self.start = start


class Recovery:
    """One cg_recovery instance, cycle by cycle. Attributes hold the registers at the start of a cycle."""

    def __init__(self, n=4, cfg=None):
        self.n = n
        self.cfg = cfg if cfg is not None else [FlowConfig() for _ in range(n)]
        self.flows = [Flow() for _ in range(n)]
        self.ts0 = 0
        self.ts26 = 0
        self.queue = []
        self.phase = -1
        self.sample = None
        self.abort = False
        self.req_valid = False
        self.req_flow = 0
        self.req_slot = 0
        self.req_drop = False
        self.rr = n - 1
        self.srv_act = False
        self.srv_flow = 0
        self.srv_late = 0
        self.late = 0
        self.line_exact = False
        self.line_count = 0
        self.line_rem = 0
        self.line_gap = False
        self.line_lost = 0
        self.line_size = 0
        self.line_anchor = False
        self.line_ahead = 0
        self.line_carry = False
        self.line_owed = 0
        self.ev_underflow = [False] * n
        self.ev_reject = [False] * n
        self.ev_restart = [False] * n
        self.flush_done = [False] * n
        self.busy = False
        self.log = None
        self.allow_jump = True
        self.count_underflow = [0] * n
        self.count_reject = [0] * n
        self.count_restart = [0] * n
        self.counts = dict.fromkeys(COUNTED, 0)

    # STATUS OUTPUTS
    def status(self):
        return {
            "rate": [fl.rate for fl in self.flows],
            "envelope": [fl.env & MASK32 for fl in self.flows],
            "locked": [fl.locked for fl in self.flows],
            "ref": [fl.ref for fl in self.flows],
            "aligned": [fl.aligned for fl in self.flows],
            "running": [fl.running for fl in self.flows],
        }

    def quiet(self):
        """True when only node ticks can change the state before the next input."""
        if self.phase >= 0 or self.queue:
            return False
        if any(self.ev_underflow) or any(self.ev_reject) or any(self.ev_restart):
            return False
        if not self.req_valid:
            for fl in self.flows:
                if fl.due:
                    return False
        for fl in self.flows:
            if fl.rct:
                return False
        return True

    # WRITE-BACK OF ONE PCR EVENT
    def _writeback(self, active):
        entry, rc_s, frac10, ts, fill, gstale, started, rpend, ref, aligned = self.sample
        f, slot, pcr, arrival, after, disc = entry
        fl = self.flows[f]
        cf = self.cfg[f]
        if self.abort or not active[f]:
            return None
        fields = loop_gain_fields(cf.loop_gain)
        o, d, q, _ = offset(rc_s, frac10, pcr, ts, arrival, after, cf.pkt_ticks, ref)
        k = smod(fl.rc, rc_s)
        wnd = cf.window << 10
        diff = o - fl.env
        out = aligned and (diff > wnd or diff < -wnd)
        wb = {"flow": f, "slot": slot, "o": o, "rem": None, "probe": False, "align": None}
        if (not started) or disc or rpend or gstale or (out and fl.rej == 3):
            rc_new, frac_new = reload(pcr, q)
            wb.update(kind="restart", rc=rc_new, frac=frac_new, env=fl.env if started else 0, bmin=0, bcnt=0,
                      rej=0, locked=False, gear_cnt=0, probe=started, initial=not started,
                      rem=sat(cf.target_delay - (q >> 10), REM_MIN, REM_MAX) if started else None)
            if not started:
                wb.update(rate=cf.rate_nom, integ=cf.rate_nom, gear=fields["gears"])
            else:
                wb.update(rate=fl.rate, integ=fl.integ, gear=fl.gear)
            return wb
        if out:
            wb.update(kind="reject", rej=fl.rej + 1)
            return wb
        wb.update(kind="accept", rej=0, bmin=fl.bmin, bcnt=fl.bcnt, env=fl.env, rate=fl.rate, integ=fl.integ,
                  gear=fl.gear, gear_cnt=fl.gear_cnt, locked=fl.locked,
                  rem=sat(cf.target_delay - d - k, REM_MIN, REM_MAX))
        if not aligned and not fl.initial:
            wb["probe"] = True
            return wb
        bmin = o if fl.bcnt == 0 else min(fl.bmin, o)
        bcnt = fl.bcnt + 1
        wb.update(bmin=bmin, bcnt=bcnt)
        if not aligned:
            wb["rem"] = None
        if bcnt < (1 << fields["block"]):
            return wb
        if not aligned:
            shift = (bmin + 512) >> 10
            wb.update(env=bmin - (shift << 10), bcnt=0, align=shift,
                      rem=sat(cf.target_delay - d - k + shift, REM_MIN, REM_MAX))
            wb["lock_wait"] = True
            wb["lock_due"] = fl.gear == 0
            return wb
        _, integ, rate = loop_update(bmin, fill, fl.integ, fl.gear, fields, cf.rate_nom)
        wb.update(env=bmin, bcnt=0, integ=integ, rate=rate, loop=True)
        if fl.gear == 0:
            wb["locked"] = True
            wb["loop_lock"] = True
        elif fl.gear_cnt + 1 >= (1 << fields["gear_len"]):
            wb.update(gear=fl.gear - 1, gear_cnt=0)
        else:
            wb["gear_cnt"] = fl.gear_cnt + 1
        return wb

    # LINE OF THE PACKETS
    @staticmethod
    def _first_loss(fl):
        """The first packet after the head that follows a loss, and whether there is one, from the registered
        state. From three on, the newest stands for all."""
        old_head = fl.gap_old == fl.head
        first = fl.gap_new if fl.gap_n == 3 or old_head else fl.gap_old
        first_valid = fl.gap_n > 0 and not (fl.gap_n == 1 and old_head) and first != fl.head
        return first, first_valid

    @staticmethod
    def _anchor_clear(fl):
        """Distance from the head to the oldest anchor, and whether no packet after the head up to it follows a
        loss, from the registered state."""
        to_anchor = (fl.anchors[0][0] - fl.head) % SLOTS
        first, first_valid = Recovery._first_loss(fl)
        if fl.gap_n == 3:
            clear = not first_valid or to_anchor == 0
        else:
            clear = not first_valid or (first - fl.head) % SLOTS > to_anchor
        return to_anchor, clear

    def _line(self, fl, flush, take, az, pc, fell_due, desc):
        """Line registers of one flow at the end of a cycle, with this cycle's packet carry pc. fl is as
        registered. An anchor that falls due stands for its own packet's carry on the line that the
        last anchor taken began, unless pacc made that carry less than half a packet time before."""
        if flush:
            fl.clear_line()
            return
        step = pc + (1 if az and fl.pacc >> 31 else 0)
        backlog = min(fl.backlog + step, BACKLOG_MAX)
        old_head = fl.gap_old == fl.head
        head_gap = fl.gap_n == 3 or (fl.gap_n > 0 and (old_head or fl.gap_new == fl.head))
        take_ref = take and fl.ref_queued and fl.ref_slot == fl.head
        fresh = min(fl.fresh + pc, FRESH_MAX) if fl.ref_queued else fl.fresh
        counts = self.counts

        # place of a head that falls due, on its carry or ahead of an overdue anchor
        if fell_due is not None:
            fl.due_anchor = fell_due == "anchor"
        if fell_due == "anchor":
            to_anchor, clear = self._anchor_clear(fl)
            if clear:
                fl.due_line = True
                fl.due_count = to_anchor
                counts["due_anchor"] += 1
            else:
                place = backlog - 1 - (0 if az else fresh)
                fl.due_line = ((az or (fl.ref_queued and fl.ref_slot == fl.anchors[0][0])) and fl.line_valid and fl.line_clean
                               and not head_gap and -PLACE_MAX <= place <= PLACE_MAX)
                fl.due_count = place & 63
                counts["due_anchor_line" if fl.due_line else "due_anchor_gap"] += 1
        elif fell_due == "carry":
            place = backlog - 1
            if not fl.line_valid:
                reason = "due_no_line"
            elif fl.ref_queued:
                reason = "due_ref_queued"
            elif not fl.line_clean:
                reason = "due_unclean"
            elif head_gap:
                reason = "due_gap"
            elif not -PLACE_MAX <= place <= PLACE_MAX:
                reason = "due_far"
            else:
                reason = "due_exact"
            counts[reason] += 1
            if reason == "due_exact":
                counts["place_behind" if place > 0 else "place_ahead" if place < 0 else "place_own"] += 1
            fl.due_line = reason == "due_exact"
            fl.due_count = place & 63

        # packets that follow a loss while queued: the oldest and newest by slot, and how many up to three, each
        # loss with its count and the size of the frame before it (0 when unknown)
        gap_n, gap_old = fl.gap_n, fl.gap_old
        old_data = (fl.gap_old_lost, fl.gap_old_size)
        if take and gap_n > 0 and (fl.gap_new if gap_n == 3 else fl.gap_old) == fl.head:
            gap_n, gap_old = (1 if gap_n == 2 else 0), fl.gap_new
            old_data = (fl.gap_new_lost, fl.gap_new_size)
        if desc is not None and desc[8]:
            counts["gap_many"] += gap_n > 0
            size_before = 0 if fl.frame_open else fl.frame_size
            fl.gap_old = desc[1] if gap_n == 0 else gap_old
            fl.gap_old_lost, fl.gap_old_size = (desc[8], size_before) if gap_n == 0 else old_data
            fl.gap_n = min(gap_n + 1, 3)
            fl.gap_new = desc[1]
            fl.gap_new_lost = desc[8]
            fl.gap_new_size = 0 if gap_n >= 2 else size_before
        else:
            fl.gap_n, fl.gap_old = gap_n, gap_old
            fl.gap_old_lost, fl.gap_old_size = old_data
        if take_ref:
            fl.line_valid = True
            fl.line_clean = fresh != FRESH_MAX
            counts["line_ref"] += 1
        elif take and (head_gap or backlog == BACKLOG_MIN):
            fl.line_clean = False
        elif fl.backlog + step > BACKLOG_MAX:
            counts["line_saturated"] += fl.line_clean
            fl.line_clean = False
        if az:
            fl.ref_queued = True
            fl.ref_slot = fl.anchors[0][0]
            fl.fresh = 0
        else:
            if take_ref:
                fl.ref_queued = False
            fl.fresh = fresh
        if take_ref:
            backlog = fresh
        elif take and backlog != BACKLOG_MIN:
            backlog -= 1
        fl.backlog = backlog

    # ONE CORE CYCLE
    def step(self, inp):
        n = self.n
        flows = self.flows
        cfg = self.cfg
        active = inp.active
        flush = inp.flush
        ts = inp.ts
        tick = (ts & 1) != self.ts0
        t26 = ((ts >> 26) & 1) != self.ts26

        # pcr queue and filter sequencer
        wb = None
        s0 = None
        if self.phase == PROC_CYCLES - 1:
            wb = self._writeback(active)
            if self.log is not None and wb is not None:
                self.log.append((ts, wb["kind"], wb["o"], wb.get("env"), wb.get("rate"), wb.get("bcnt"),
                                 self.flows[wb["flow"]].cnt, wb.get("ref"), wb["rem"]))
        if self.phase >= 0 and not active[self.sample[0][0]]:
            self.abort = True
        if self.phase < 0 and self.queue:
            s0 = self.queue[0]
            fs = self.flows[s0[0]]
            s0_sample = (s0, fs.rc, fs.frac >> 22, ts, fs.cnt, fs.gcnt == 2, fs.started, fs.rpend,
                         fs.ref, fs.aligned)
        skip_disc = -1
        push = None
        desc = inp.desc
        if desc is not None:
            f, slot, arrival, after, pid, pcr_valid, pcr, disc, lost = desc
            if pcr_valid and active[f] and pid == cfg[f].pcr_pid and (pcr & 0x1FF) <= 299:
                if len(self.queue) < QUEUE_DEPTH:
                    push = (f, slot, pcr, arrival, after, disc)
                elif disc:
                    skip_disc = f

        # arbiter and service (start-of-cycle values)
        req_next = None
        if not self.req_valid:
            for i in range(1, n + 1):
                f = (self.rr + i) % n
                fl = flows[f]
                if fl.cnt > 0 and (flush[f] or fl.due):
                    req_next = (f, fl.head, bool(flush[f]))
                    break
        take = inp.take and self.req_valid
        take_flow = self.req_flow if take else -1
        line_next = None
        gap_next = None
        late_next = (self.srv_late << 10) | flows[self.srv_flow].frq
        srv_count = flows[self.srv_flow].rct
        flush_done_next = [bool(flush[f]) and flows[f].cnt == 0
                           and not (self.req_valid and self.req_flow == f)
                           and not (self.srv_act and self.srv_flow == f) for f in range(n)]
        busy_next = (self.req_valid or self.srv_act or bool(self.queue) or self.phase >= 0
                     or any(fl.cnt > 0 or fl.due for fl in flows))
        ev_underflow = [False] * n
        ev_reject = [False] * n
        ev_restart = [False] * n
        an_taken = [False] * n
        take_late = 0
        counts = self.counts

        # pace_acc
        for f in range(n):
            fl = flows[f]
            cf = cfg[f]
            rt = fl.rct
            head = fl.head
            cnt = fl.cnt
            anchors = fl.anchors
            due = fl.due
            hlate = fl.hlate
            pacc = fl.pacc
            running = fl.running
            lost_dec = False
            debt = fl.debt
            due_anchor = fl.due_anchor
            # the carry that a head released by an overdue anchor would have fallen due on, counted from the
            # anchor's due time past the heads and lost packets owed before it
            lost_head = fl.lost[0][1] if fl.lost and fl.lost[0][0] == head else 0
            owed_sum = fl.owed + lost_head + (0 if fl.owed_half else 1)
            probe = fl.probe
            align = None
            az = False
            pc = 0
            fell_due = None
            if rt:
                anchors = [(s, max(r - 1, REM_MIN)) for s, r in anchors]
                ps = pacc + cf.pkt_step
                pc = ps >> 32
                pacc = ps & MASK32
                anchored = fl.anchors and not probe
                if anchored and fl.anchors[0][1] == 1:
                    az = True
                    pacc = 0
                    pc = 0
                run = running or cnt >= max(cf.start_fill, 1)
                if due:
                    hlate = min(hlate + 1, LATE_MAX)
                elif cnt == 0:
                    if running and pc:
                        debt += 1
                        if debt == 256:
                            ev_underflow[f] = True
                            run = False
                            debt = 0
                elif run:
                    if anchored and anchors[0][1] <= 0:
                        due = True
                        fell_due = "anchor"
                        hlate = min(-anchors[0][1], LATE_MAX)
                    elif pc and not (anchored and fl.anchors[0][0] == head):
                        if fl.lost and fl.lost[0][0] == head:
                            lost_dec = True
                        else:
                            due = True
                            fell_due = "carry"
                            hlate = 0
                            if probe and fl.anchors[0][0] == head:
                                align = min(-anchors[0][1], REM_MAX)
                                anchors = []
                                probe = False
                running = run
            # a head without a place of its own is placed ahead of the oldest anchor queued behind it
            if take_flow == f and not self.req_drop:
                old_head = fl.gap_old == fl.head
                head_gap = fl.gap_n == 3 or (fl.gap_n > 0 and (old_head or fl.gap_new == fl.head))
                # an underflow leaves the next take on a loss of unknown size
                first, first_valid = self._first_loss(fl)
                gap_next = (head_gap or fl.head_under,
                            fl.gap_old_lost if old_head and fl.gap_n != 3 else fl.gap_new_lost,
                            0 if fl.gap_n == 3 or fl.head_under else fl.gap_old_size if old_head else fl.gap_new_size,
                            fl.due_anchor,
                            0 if fl.gap_n == 3 else (first - head) % SLOTS if first_valid else AHEAD_NONE,
                            fl.due_anchor and fl.owed_valid and owed_sum < OWED_LIMIT,
                            owed_sum & (OWED_LIMIT - 1))
                if gap_next[3]:
                    counts["take_carry" if gap_next[5] else "take_uncarried"] += 1
                    counts["take_owed_far"] += fl.owed_valid and owed_sum >= OWED_LIMIT
                    counts["take_owed_half"] += fl.owed_valid and fl.owed_half
                line_next = (fl.due_line, fl.due_count, 0)
                if not fl.due_line and fl.anchors and not fl.probe:
                    to_anchor, clear = self._anchor_clear(fl)
                    ahead = anchors[0][1] + hlate
                    if to_anchor != 0 and clear and 0 <= anchors[0][1] < LINE_REM_LIMIT and ahead < LINE_REM_LIMIT:
                        line_next = (True, to_anchor, ahead)
                        counts["take_behind"] += 1
            self._line(fl, flush[f], take_flow == f, az, pc, fell_due,
                       desc if desc is not None and desc[0] == f else None)
            if desc is not None and desc[0] == f:
                if not fl.frame_open:
                    fl.frame_size = desc[3] + 1
                fl.frame_open = desc[3] != 0
            lost_new = None
            if desc is not None and desc[0] == f:
                lost_new = desc[8]
                if debt:
                    if lost_new >= debt:
                        lost_new -= debt
                    else:
                        ev_underflow[f] = True
                        running = False
                        lost_new = 0
                    debt = 0
            if flush[f]:
                running = False
                pacc = 0
                anchors = []
                due = False
                debt = 0
                probe = False
                align = None
            restart_f = wb is not None and wb["flow"] == f and wb["kind"] == "restart"
            an_popped = False
            if take_flow == f:
                if anchors and anchors[0][0] == head:
                    an_popped = True
                    an_taken[f] = not fl.probe and not restart_f
                    anchors = anchors[1:]
                    probe = False
                due = False
                take_late = hlate
            if restart_f:
                anchors = []
                probe = False
                align = None

            # owed carries, from an anchor falling due to its take or removal
            # The due time stands for the carry that pacc was about to make when it stood at half a packet time
            # or more, as on the line, so the first head released is owed one carry less.
            if flush[f]:
                fl.owed_valid = False
                fl.owed_half = False
                fl.owed = 0
            elif az:
                fl.owed_valid = True
                fl.owed_half = fl.pacc >> 31 == 1
                fl.owed = 0
            elif an_popped or not anchors:
                fl.owed_valid = False
            elif take_flow == f and due_anchor:
                fl.owed_half = False
                fl.owed = min(owed_sum, 63)
            if wb is not None and wb["flow"] == f and not flush[f] and wb["rem"] is not None:
                pos = (wb["slot"] - head) % SLOTS
                queued = pos < cnt and not (take_flow == f and pos == 0)
                if wb["probe"]:
                    if queued and not anchors:
                        anchors = [(wb["slot"], wb["rem"])]
                        probe = True
                        counts["probe"] += 1
                elif queued and len(anchors) < 2 and not probe:
                    anchors = anchors + [(wb["slot"], wb["rem"])]
                    counts["anchor"] += 1
            if align is not None:
                counts["align_probe"] += 1
            if wb is not None and wb["flow"] == f and wb["align"] is not None:
                align = wb["align"]
                counts["align_first"] += 1
            if an_taken[f]:
                counts["anchor_take"] += 1
            if align is not None:
                fl.ref = align
                fl.aligned = True
            elif wb is not None and wb["flow"] == f and wb["kind"] == "restart":
                fl.ref = 0
                fl.aligned = False
            fl.probe = probe
            lost = fl.lost
            if lost_dec:
                counts["lost_carry"] += 1
                lost = [(lost[0][0], lost[0][1] - 1)] + lost[1:]
                if lost[0][1] == 0:
                    lost = lost[1:]
            if take_flow == f:
                fl.head = (head + 1) % SLOTS
                fl.cnt -= 1
                if lost and lost[0][0] == head:
                    lost = lost[1:]
            if flush[f]:
                lost = []
            if lost_new is not None:
                fl.cnt += 1
                if lost_new:
                    if len(lost) < LOST_ENTRIES:
                        lost = lost + [(desc[1], lost_new)]
                    else:
                        lost = lost[:-1] + [(lost[-1][0], min(lost[-1][1] + lost_new, 255))]
            fl.lost = lost
            fl.debt = debt
            fl.anchors = anchors
            fl.due = due
            fl.hlate = hlate
            fl.pacc = pacc
            fl.running = running
            fl.frq = fl.frac >> 22

        # rec_loop and filter state
        for f in range(n):
            fl = flows[f]
            if not active[f]:
                if fl.lock_wait:
                    counts["wait_dropped"] += 1
                fl.clear_recovery()
                continue
            rct = 0
            if fl.started and tick:
                s = fl.frac + fl.rate
                rct = s >> 32
                fl.frac = s & MASK32
                if rct:
                    fl.rc = pcr_add(fl.rc, 1)
            gclear = False
            waiting = fl.lock_wait
            was_locked = fl.locked
            restart_f = False
            if wb is not None and wb["flow"] == f:
                kind = wb["kind"]
                fl.rej = wb["rej"]
                if kind == "reject":
                    ev_reject[f] = True
                else:
                    gclear = True
                    fl.env = wb["env"]
                    fl.bmin = wb["bmin"]
                    fl.bcnt = wb["bcnt"]
                    fl.rate = wb["rate"]
                    fl.integ = wb["integ"]
                    if wb["gear"] < fl.gear:
                        counts["gear_step"] += 1
                    fl.gear = wb["gear"]
                    fl.gear_cnt = wb["gear_cnt"]
                    fl.locked = wb["locked"]
                    if wb.get("loop_lock") and waiting:
                        fl.locked = was_locked
                        fl.lock_due = True
                    if "loop" in wb:
                        counts["loop"] += 1
                    if wb["align"] is not None:
                        fl.initial = False
                    if "lock_wait" in wb:
                        fl.lock_wait = True
                        fl.lock_due = wb["lock_due"]
                        counts["align_wait"] += 1
                    if kind == "restart":
                        restart_f = True
                        if waiting:
                            counts["wait_dropped"] += 1
                        fl.initial = wb["initial"]
                        fl.lock_wait = False
                        fl.lock_due = False
                        ev_restart[f] = True
                        fl.started = True
                        fl.rc = wb["rc"]
                        fl.frac = wb["frac"]
                        rct = 0

            # a first start locks at its first anchor take, if a loop end at gear 0 came first
            if waiting and an_taken[f] and not restart_f:
                fl.locked = fl.lock_due
                fl.lock_wait = False
                fl.lock_due = False
                if fl.locked and not was_locked:
                    counts["lock_at_take"] += 1
            if fl.locked and not was_locked:
                counts["lock"] += 1
                if fl.lock_wait:
                    counts["wait_loop_lock"] += 1
            fl.rct = rct
            if gclear:
                fl.gcnt = 0
            elif t26 and fl.started:
                fl.gcnt = min(fl.gcnt + 1, 2)
            if s0 is not None and s0[0] == f:
                fl.rpend = False
            if skip_disc == f:
                fl.rpend = True

        # sequencer registers
        if self.phase == PROC_CYCLES - 1:
            self.phase = -1
        elif self.phase >= 0:
            self.phase += 1
        if s0 is not None:
            self.queue.pop(0)
            self.sample = s0_sample
            self.phase = 0
            self.abort = not active[s0[0]]
        if push is not None:
            self.queue.append(push)
        self.ts0 = ts & 1
        self.ts26 = (ts >> 26) & 1

        # arbiter, service and output registers
        if take:
            self.req_valid = False
            if not self.req_drop:
                self.srv_act = True
                self.srv_flow = take_flow
                self.srv_late = take_late
            elif srv_count:
                self.srv_late = min(self.srv_late + 1, LATE_MAX)
        else:
            if inp.start:
                self.srv_act = False
            if srv_count:
                self.srv_late = min(self.srv_late + 1, LATE_MAX)
        if gap_next is not None:
            (self.line_gap, self.line_lost, self.line_size, self.line_anchor, self.line_ahead, self.line_carry,
             self.line_owed) = gap_next
        if line_next is not None:
            self.line_exact, self.line_count, self.line_rem = line_next
            counts["take_exact" if self.line_exact else "take_schedule"] += 1
        if req_next is not None:
            self.req_valid = True
            self.req_flow, self.req_slot, self.req_drop = req_next
            self.rr = req_next[0]
        self.late = late_next
        self.ev_underflow = ev_underflow
        self.ev_reject = ev_reject
        self.ev_restart = ev_restart
        for f in range(n):
            if ev_underflow[f]:
                self.flows[f].head_under = True
            elif take_flow == f:
                self.flows[f].head_under = False
            self.count_underflow[f] += ev_underflow[f]
            self.count_reject[f] += ev_reject[f]
            self.count_restart[f] += ev_restart[f]
        self.flush_done = flush_done_next
        self.busy = busy_next
        return wb

    # CLOSED-FORM ADVANCE OVER CYCLES IN WHICH ONLY NODE TICKS HAPPEN
    def next_interesting(self, c, clock):
        """First cycle whose rc carry makes pace_acc do more than count, or None."""
        best = None
        for f, fl in enumerate(self.flows):
            if not fl.started or fl.rate == 0:
                continue
            cf = self.cfg[f]
            cands = []
            if (fl.running or fl.cnt > 0) and cf.pkt_step:
                cands.append(((1 << 32) - fl.pacc + cf.pkt_step - 1) // cf.pkt_step)
            if not fl.running and fl.cnt >= max(cf.start_fill, 1):
                cands.append(1)
            if fl.anchors and not fl.probe:
                r0 = fl.anchors[0][1]
                if r0 >= 1:
                    cands.append(r0)
                elif not fl.due and fl.cnt > 0:
                    cands.append(1)
            if not cands:
                continue
            m = min(cands)
            ticks = ((m << 32) - fl.frac + fl.rate - 1) // fl.rate
            cyc = clock.cycle_of(clock.ts(c - 1) + ticks)
            if best is None or cyc < best:
                best = cyc
        return best

    def jump(self, c, c2, clock, active):
        """Moves the state from the start of cycle c to the start of cycle c2 (quiet, no interesting carry)."""
        t0 = clock.ts(c - 1)
        t1 = clock.ts(c2 - 1)
        t2 = clock.ts(c2 - 2)
        t3 = clock.ts(c2 - 3)
        n1 = t1 - t0
        tick_last = t1 != t2
        g = (t1 >> 26) - (t0 >> 26)
        for f, fl in enumerate(self.flows):
            cf = self.cfg[f]
            if not fl.anchors:
                fl.owed_valid = False
            if not (fl.started and active[f]):
                fl.frq = fl.frac >> 22
                continue
            rate = fl.rate
            total1 = fl.frac + n1 * rate
            total2 = fl.frac + (t2 - t0) * rate
            total3 = fl.frac + (t3 - t0) * rate
            m1 = total1 >> 32
            m2 = total2 >> 32
            if f == self.srv_flow:
                self.late = (min(self.srv_late + (total3 >> 32), LATE_MAX) << 10) | ((total3 & MASK32) >> 22)
                self.srv_late = min(self.srv_late + m2, LATE_MAX)
            fl.frq = (total2 & MASK32) >> 22
            fl.frac = total1 & MASK32
            fl.rc = pcr_add(fl.rc, m1)
            fl.rct = m1 - m2 if tick_last else 0

            # carries of a flow that neither runs nor holds packets only move its line
            carries = (fl.pacc + m2 * cf.pkt_step) >> 32
            if fl.backlog + carries > BACKLOG_MAX:
                self.counts["line_saturated"] += fl.line_clean
                fl.line_clean = False
            fl.backlog = min(fl.backlog + carries, BACKLOG_MAX)
            if fl.ref_queued:
                fl.fresh = min(fl.fresh + carries, FRESH_MAX)
            fl.pacc = (fl.pacc + m2 * cf.pkt_step) & MASK32
            if fl.anchors:
                fl.anchors = [(s, max(r - m2, REM_MIN)) for s, r in fl.anchors]
            if fl.due:
                fl.hlate = min(fl.hlate + m2, LATE_MAX)
            fl.gcnt = min(fl.gcnt + g, 2)
        if not (self.flows[self.srv_flow].started and active[self.srv_flow]):
            self.late = (self.srv_late << 10) | self.flows[self.srv_flow].frq
        self.ts0 = t1 & 1
        self.ts26 = (t1 >> 26) & 1
        self.busy = self.req_valid or self.srv_act or any(fl.cnt > 0 or fl.due for fl in self.flows)

    def advance(self, c, c2, clock, active, flush):
        """Runs idle cycles c .. c2-1, jumping where the state allows it."""
        while c < c2:
            if self.allow_jump and c2 - c > 3 and self.quiet() and not any(flush):
                stop = self.next_interesting(c, clock)
                end = c2 if stop is None else min(c2, stop + 1)
                if end - c > 3:
                    self.jump(c, end, clock, active)
                    c = end
                    continue
            was = self.req_valid
            self.step(Inputs(clock.ts(c) & MASK32, None, active, flush))
            c += 1
            if self.req_valid and not was:
                break
        return c


# SELF-TEST
def _known_answers():
    fails = []

    def check(name, got, want):
        if got != want:
            fails.append("%s: got %r, want %r" % (name, got, want))

    top = ((1 << 33) - 1) << 9
    check("smod across the base wrap", smod(pcr_form(5), top | 299), 6)
    check("smod ext borrow", smod((10 << 9) | 0, (9 << 9) | 299), 1)
    check("pcr_add wrap", pcr_add(top | 299, 1), 0)
    check("pcr_add carry", pcr_add((7 << 9) | 250, 100), (8 << 9) | 50)
    check("restamp rounding", restamp((100 << 9) | 10, 1535, 0, 0), (100 << 9) | 11)
    check("restamp with wait", restamp((100 << 9) | 299, 0, 15, 1), (101 << 9) | 1)
    check("restamp leaves bad ext", restamp((100 << 9) | 300, 5000, 3, 7), (100 << 9) | 300)
    check("restamp negative tag", restamp((100 << 9) | 10, -20 * 1024, 0, 0), (99 << 9) | 290)
    check("restamp negative tag across the base wrap", restamp(10, -11 * 1024 - 600, 0, 0), top | 298)

    # offsets modulo 2^32, which divides the PCR period
    check("distance", pcr_distance((1000 << 9) | 5, (990 << 9) | 10, 7, 1), 2987)
    check("distance across the base wrap", pcr_distance((3 << 9) | 0, top | 299, 0, 0), 901)
    check("distance wraps at 2^32", pcr_distance((15000000 << 9) | 0, 0, 0, 0), 15000000 * 300 - (1 << 32))
    check("distance keeps a jump of 2^20", pcr_distance((3500 << 9) | 0, 0, 0, 0), 3500 * 300)
    unit = PcrOffset()

    def packet(flow, pid, pcr, rc_int, late, recent=0, exact=False, count=0, pkt_ticks=PKT_TICKS_RESET, aligned=True,
               ref=0, target_delay=0, disc=False, dropping=(), drop=False, waited=None):
        unit.take(flow)
        unit.check(pid, pcr, disc, rc_int, late, recent, aligned, 0x100, ref, target_delay, exact, count & 63,
                   pkt_ticks, dropping=dropping)
        if drop:
            unit.drop(flow)
        unit.correct()
        return unit.start(late, waited=waited)

    # D = 3000 - 100 - 30 - 1 = 2869 ticks, learned as off = C - D
    check("exact place keeps the lateness", packet(1, 0x200, (5000 << 9) | 100, (5010 << 9) | 0, 30 << 10, 1,
                                                   exact=True), 30 << 10)
    check("exact place learns C - D", (unit.valid[0], unit.flow[0], unit.pid[0], unit.off[0]),
          (True, 1, 0x200, (1 << 32) - 2869))
    check("schedule alone learns nothing", (packet(1, 0x201, (5000 << 9) | 100, (5010 << 9) | 0, 30 << 10),
                                            sum(unit.valid)), (30 << 10, 1))

    # K = D + off: 69 ticks lies near no multiple of 1046.25, 1,049 within 3 of one packet time
    check("search misses", packet(1, 0x200, (5020 << 9) | 100, (5030 << 9) | 50, 12 << 10), 12 << 10)
    check("search finds one packet time", packet(1, 0x200, (5017 << 9) | 20, (5030 << 9) | 50, 12 << 10),
          (12 + 1046) << 10)
    check("search within 16 ticks", packet(1, 0x200, (5017 << 9) | 8, (5030 << 9) | 50, 12 << 10),
          (12 + 1046) << 10)
    check("search not at 17 ticks", packet(1, 0x200, (5017 << 9) | 6, (5030 << 9) | 50, 12 << 10), 12 << 10)
    check("search found", (unit.searched, unit.found[1]), (4, 2))
    check("own PID off whole packet times", packet(1, 0x100, (7000 << 9) | 0, (7000 << 9) | 120, 3 << 10, 2,
                                                   ref=-40, target_delay=100), 3 << 10)
    check("own PID one packet time off", packet(1, 0x100, (7000 << 9) | 0, (7003 << 9) | 211, 3 << 10, 2,
                                                 ref=-40, target_delay=100), (3 + 1046) << 10)
    check("own PID learns nothing", sum(unit.valid), 1)
    check("restart after the correction", (packet(1, 0x200, (5017 << 9) | 20, (5030 << 9) | 50, 12 << 10,
                                                  drop=True), sum(unit.valid)), ((12 + 1046) << 10, 0))

    # places of 3 and -2 packet times of 1,071,360 Q.10 ticks, rounded half up
    check("place behind", packet(2, 0x300, 0, (300 << 9) | 0, 5 << 10, exact=True, count=3), (5 + 3139) << 10)
    check("place behind learns", unit.off[0], (3139 - 90000 + 5) % (1 << 32))
    check("place ahead", packet(2, 0x301, 0, (300 << 9) | 0, 5 << 10, exact=True, count=-2), (5 - 2092) << 10)
    check("place ready in the cycle after the correction", packet(2, 0x302, 0, (300 << 9) | 0, 5 << 10, exact=True,
                                                                  count=3, waited=1), (5 + 3139) << 10)
    check("place beyond 2^25", packet(2, 0x303, 0, (300 << 9) | 0, 0, exact=True, count=31, pkt_ticks=65535), 0)
    check("no place from 2^16 node ticks a packet", packet(2, 0x303, 0, (300 << 9) | 0, 0, exact=True, count=1,
                                                           pkt_ticks=1 << 16), 0)
    check("learned places", sum(unit.valid), 3)
    packet(2, 0x300, 0, (300 << 9) | 0, 0, exact=True, dropping=[2])
    check("restart in the check cycle", sum(unit.valid), 0)
    packet(2, 0x300, 0, (300 << 9) | 0, 0, exact=True, drop=True)
    check("restart after the check", sum(unit.valid), 0)
    packet(2, 0x300, 0, (300 << 9) | 0, 0, exact=True)
    check("correction out of range", packet(2, 0x300, 0, pcr_form(90000 + (1 << 16)), 0), 0)
    check("discontinuity learns", (packet(2, 0x300, 0, (300 << 9) | 10, 0, disc=True, exact=True), unit.off[0]),
          (0, (1 << 32) - 90010))
    before = sum(unit.valid)
    for pid in range(OFFSET_ENTRIES):
        packet(3, pid, 0, pid << 9, 0, exact=True)
    check("a full table keeps every entry in use", (sum(unit.valid), unit.not_kept, unit.replaced),
          (OFFSET_ENTRIES, before, 0))
    # two sweeps of PCRs of flow 3's PID 5 alone leave every other entry out of use
    for _ in range(2 * OFFSET_SWEEP):
        unit.hold(unit.arrive(3, 0, 5, 0, False, 0, 0x100), None)
    spare = min(e for e in range(OFFSET_ENTRIES) if (unit.flow[e], unit.pid[e]) != (3, 5))
    packet(3, 0x400, 0, 0, 0, exact=True)
    check("the lowest entry out of use is replaced", (unit.pid[spare], unit.flow[spare], unit.replaced, unit.sweeps),
          (0x400, 3, 1, 2))
    check("an entry in use stays", sum(unit.valid[e] and unit.flow[e] == 3 and unit.pid[e] == 5
                                       for e in range(OFFSET_ENTRIES)), 1)
    # stretch after a loss: one frame of one packet counted, a place 0 to 6 packet times before the schedule's
    check("bounds of one frame of one", loss_bounds(1, 1), (-6, 0))
    check("bounds of one frame of five", loss_bounds(5, 5), (-2, 4))
    check("bounds of two frames of three", loss_bounds(6, 3), (-8, 4))
    check("bounds of an unknown size", loss_bounds(4, 0), (STRETCH_MIN, STRETCH_MAX))
    check("bounds beyond 64 packets", loss_bounds(40, 1), (STRETCH_MIN, 0))
    unit = PcrOffset()

    def stretch_packet(pid, pcr, rc_int, late, gap=False, lost=0, size=0, exact=False, count=0):
        unit.take(0)
        unit.check(pid, pcr, False, rc_int, late, 0, True, 0x100, 0, 0, exact, count & 63, PKT_TICKS_RESET,
                   line_gap=gap, line_lost=lost, line_size=size)
        unit.correct()
        return unit.start(late)

    stretch_packet(0x200, (5000 << 9) | 100, (5010 << 9) | 0, 0, exact=True)
    check("entry before the loss", unit.off[0], (1 << 32) - 2900)
    # D = 2900 - 2092, so K lies two packet times (2 * 1046.25 ticks) before the entry's
    check("an allowed count tells the stretch", stretch_packet(0x200, (5000 << 9) | 100, (5003 << 9) | 8, 0,
                                                               gap=True, lost=1, size=1), -2093 << 10)
    check("a PID without an entry takes the told count", stretch_packet(0x333, 77, (5003 << 9) | 8, 0),
          -2092 << 10)
    check("the told count teaches its PID", (unit.pid[1], unit.off[1]), (0x333, (-2092 - 1500831) % (1 << 32)))
    learned = unit.off[0]
    check("a PID whose offset jumped takes the told count", stretch_packet(0x200, (5000 << 9) | 100,
                                                                           (5010 << 9) | 0, 0), -2092 << 10)
    check("the told count leaves an entry that exists", unit.off[0], learned)
    check("a count the losses do not allow is refused for the count before them",
          stretch_packet(0x200, (5000 << 9) | 100, (5016 << 9) | 292, 0, gap=True, lost=1, size=1), -2092 << 10)
    check("the refused count tells nothing", (unit.told[0], unit.low[0], unit.high[0]), (False, -8, -2))
    check("a PID without an entry takes the count before the losses", stretch_packet(0x334, 77, (5003 << 9) | 8,
                                                                                     0), -2092 << 10)
    check("a PID that learned from the told count finds it again", stretch_packet(0x333, 77, (5003 << 9) | 8, 0),
          -2093 << 10)
    check("a place on the line ends the stretch", (stretch_packet(0x333, 77, (5003 << 9) | 8, 0, exact=True),
                                                   unit.stretch[0]), (0, False))

    # teller of the PCR PID two slots behind a packet without a PCR: K = -4185 + 2093 (two packet times behind,
    # rounded half up) lies two packet times before the line, which the loss allows
    unit = PcrOffset()

    def teller_packet(slot, rc_int, gap=False, ahead=AHEAD_NONE, anchor=False, carry=False, owed=0):
        unit.take(0, slot)
        unit.check(0x333, None, False, rc_int, 0, 0, True, 0x100, 0, 0, line_gap=gap, line_lost=1, line_size=1,
                   line_anchor=anchor, line_ahead=ahead, line_carry=carry, line_owed=owed)
        unit.correct()
        return unit.start(0)

    record = unit.arrive(0, 3, 0x100, (5000 << 9) | 100, False, 0, 0x100)
    unit.hold(record, None)
    check("a PCR of the PCR PID is held", (unit.held_valid[0], unit.held_slot[0][0]), ([True, False], 3))
    check("a teller behind a loss is not used", teller_packet(1, (4986 << 9) | 115, gap=True, ahead=2), 0)
    check("the held PCR places the packet as its own search would", teller_packet(1, (4986 << 9) | 115, gap=True),
          -2093 << 10)
    check("the teller tells the stretch", unit.tell, (0, -2, True))
    check("a head owed one carry takes the told count less one", teller_packet(2, 0, anchor=True, carry=True,
                                                                                owed=1), -3139 << 10)
    unit.hold(None, (0, 3))
    check("the held PCR's own take clears it", unit.held_valid[0], [False, False])

    # a second PCR is held only after a loss, and serves the packets of its run once the first has left
    unit.hold(unit.arrive(0, 5, 0x100, (6000 << 9) | 0, False, 0, 0x100), None)
    unit.hold(unit.arrive(0, 6, 0x100, (6001 << 9) | 0, False, 0, 0x100), None)
    check("no second PCR without a loss", unit.held_valid[0], [True, False])
    unit.hold(unit.arrive(0, 7, 0x555, None, False, 2, 0x100), None)
    unit.hold(unit.arrive(0, 8, 0x100, (6002 << 9) | 0, False, 0, 0x100), None)
    check("a PCR after a loss takes the second place", (unit.held_valid[0], unit.held_slot[0][1]), ([True, True], 8))
    unit.take(0, 5)
    unit.hold(None, (0, 5))
    unit.take(0, 7)
    check("the second PCR serves the packet after the first left", (unit.held_sel, unit.tel_gap), (1, 1))
    o, d, q, age = offset((1000 << 9) | 5, 512, (1000 << 9) | 0, 2000, 1900, 2, 40, 0)
    check("offset age", age, 180)
    check("offset o", o, 5 * 1024 + 512 - 180 * 135)
    rc, frac = reload((1000 << 9) | 290, 100 * 135)
    check("reload int", rc, (1001 << 9) | 3)
    check("reload frac", frac, (100 * 135 & 1023) << 22)
    fields = loop_gain_fields(LOOP_GAIN_RESET)
    err, integ, rate = loop_update(-(27 << 10), 14, RATE_NOM_RESET, 0, fields, RATE_NOM_RESET)
    check("loop err", err, (7 << 12) + (27 << 10))
    check("loop integ", integ, RATE_NOM_RESET + (err >> 15))
    check("loop rate", rate, RATE_NOM_RESET + (err >> 15) + (err >> 10))
    err, integ, rate = loop_update(-(1 << 30), 21, RATE_NOM_RESET, 2, fields, RATE_NOM_RESET)
    check("loop limit", rate, RATE_NOM_RESET + (1 << 16))
    return fails


def _compressed(jump, gears=1):
    from model import stream
    sc = stream.Scenario(
        seconds=0.0007, ppm=20.0, seed=3, loop_pcr_packets=9, other_pcr_packets=13,
        pcr_start=PCR_MOD - 27_000_000 // 2000, ts_start=(1 << 32) - 40_000, disc_at=0.00045,
        disc_jump=999_983, lost_at=[0.0003, 0.00055], base_delay_us=2.0,
        pdv={"kind": "uniform", "max_us": 1.5},
        cfg={"pkt_step": (1 << 32) // 20, "pkt_ticks": 152, "target_delay": 240, "start_fill": 4, "window": 400,
             "loop_gain": loop_gain_word(block=1, kp=4, ki=7, gears=gears, gear_len=0, kf=6, limit=20)})
    return stream.run(sc, jump=jump)


def _jump_against_steps():
    """Carries of an idle flow, jumped over and stepped through, from both ends of the backlog."""
    from model import stream
    fails = []
    for backlog, pacc in ((-60, 0), (50, MASK32 - 10)):
        states = []
        for jump in (True, False):
            model = Recovery(1, [FlowConfig(pkt_step=(1 << 32) // 20)])
            model.allow_jump = jump
            fl = model.flows[0]
            fl.started = True
            fl.rate = RATE_NOM_RESET
            fl.backlog = backlog
            fl.pacc = pacc
            fl.line_valid = True
            fl.line_clean = True
            clock = stream.Clock(20.0, 1000, 12345)
            model.ts0 = clock.ts(-1) & 1
            model.advance(0, 20000, clock, [True], [False])
            states.append((fl.backlog, fl.line_clean, fl.pacc, fl.frac, fl.rc, fl.rct, model.late))
        if states[0] != states[1]:
            fails.append("idle carries from backlog %d: jumped %r, stepped %r" % (backlog, states[0], states[1]))
    return fails


def selftest():
    fails = _known_answers() + _jump_against_steps()
    fast = _compressed(True)
    slow = _compressed(False)
    fast0 = _compressed(True, gears=0)
    slow0 = _compressed(False, gears=0)
    for key in ("outputs", "outputs_old", "log", "underflows", "restarts", "rejects", "rate", "lock_ns",
                "align_lock_ns", "offsets_learned", "offsets_used", "offsets_placed", "teller_searches",
                "teller_tells"):
        if fast[key] != slow[key]:
            fails.append("jumped and stepped runs differ in %s" % key)
        if fast0[key] != slow0[key]:
            fails.append("jumped and stepped runs at gear 0 differ in %s" % key)
    if not fast0["align_lock_ns"] < fast0["lock_ns"]:
        fails.append("compressed run at gear 0: lock at %s ns, alignment at %s ns"
                     % (fast0["lock_ns"], fast0["align_lock_ns"]))
    if fast["restarts"] != 2 or len(fast["outputs"]) < 100 or fast["underflows"]:
        fails.append("compressed run: %d restarts, %d PCRs out, %d underflows"
                     % (fast["restarts"], len(fast["outputs"]), fast["underflows"]))
    if fast["offsets_learned"] < 2 or fast["offsets_placed"] < 100:
        fails.append("compressed run: %d offsets learned, %d PCRs corrected, %d placed"
                     % (fast["offsets_learned"], fast["offsets_used"], fast["offsets_placed"]))
    for line in fails:
        print("FAIL", line)
    print("selftest: %d PCRs restamped (%d corrected by their line or offset, %d placed on the line, %d offsets "
          "learned), %d filter events; at gear 0 aligned at %.1f us, locked at %.1f us; %s"
          % (len(fast["outputs"]), fast["offsets_used"], fast["offsets_placed"], fast["offsets_learned"],
             len(fast["log"]),
             fast0["align_lock_ns"] * 1e-3, fast0["lock_ns"] * 1e-3, "FAIL" if fails else "PASS"))
    return 1 if fails else 0


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--selftest", action="store_true")
    a = ap.parse_args()
    if a.selftest:
        return selftest()
    ap.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
