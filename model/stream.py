"""Stream simulator around the recovery model: a source TS flow, DEPI framing, delay variation and the output side."""

import argparse
import heapq
import json
import math
import multiprocessing
import random
import sys

import numpy as np

from model import recovery as rec

NODE_HZ = 204.8e6
NODE_UNIT = 9765625                 # node period in half femtoseconds
MOD_PERIOD_NS = 1e9 / NODE_HZ
PCR_MOD = rec.PCR_MOD
TAKE_TO_START = 52                   # core cycles from rel_take to rel_start
TAKE_TO_ROW1 = 9                     # core cycles from rel_take to the check pass's second header row
ROW1_TO_CORRECTION = 2


class Clock:
    """Core cycles against node ticks: ts(c) is the ts_now value that cycle c sees."""

    def __init__(self, core_ppm=20.0, ts_start=0, phase=0):
        self.period = round(1777777.7778 / (1 + core_ppm * 1e-6))
        self.phase = phase
        self.ts_start = ts_start

    def ts(self, c):
        return self.ts_start + (c * self.period + self.phase) // NODE_UNIT

    def cycle_of(self, tick):
        num = (tick - self.ts_start) * NODE_UNIT - self.phase
        return -((-num) // self.period)

    def ns(self, c):
        return (c * self.period + self.phase) * 5e-7

    def cycle_at_ns(self, t):
        return math.ceil((t / 5e-7 - self.phase) / self.period)


class Delay:
    def __init__(self, profile, rng):
        self.p = profile
        self.rng = rng
        self.burst_until = -1.0
        self.next_burst = 0.0

    def sample(self, t):
        p = self.p
        kind = p["kind"]
        r = self.rng
        if kind == "none":
            return 0.0
        if kind == "uniform":
            return r.uniform(p.get("min_us", 0.0), p["max_us"]) * 1e-6
        if kind == "two_level":
            if t >= self.next_burst and t > self.burst_until:
                self.burst_until = t + r.expovariate(1.0 / p["burst_ms"]) * 1e-3
                self.next_burst = self.burst_until + r.expovariate(1.0 / p["gap_ms"]) * 1e-3
            if t <= self.burst_until:
                return r.uniform(p["high_min_us"], p["high_max_us"]) * 1e-6
            return r.uniform(0.0, p["low_max_us"]) * 1e-6
        if kind == "wander":
            w = 0.5 * p["amplitude_us"] * (1.0 - math.cos(2.0 * math.pi * t / p["period_s"]))
            return (w + r.uniform(0.0, p["jitter_us"])) * 1e-6
        raise ValueError(kind)


class Scenario:
    def __init__(self, **kw):
        self.ppm = 25.0
        self.core_ppm = 20.0
        self.seconds = 30.0
        self.seed = 1
        self.frame_min = 1
        self.frame_max = 7
        self.loop_pid = 0x100
        self.other_pid = 0x200
        self.loop_pcr_packets = 774          # about 30 ms
        self.loop_pcr_frames = None          # instead, a PCR opens every this many frames
        self.other_pcr_packets = 903         # about 35 ms
        self.pcr_start = (1 << 33) * 300 - 27_000_000 * 24   # base wraps 24 s into the run
        self.other_start = 123_456_789_012
        self.others = None                   # (pid, every, phase, start) of each other PID
        self.disc_at = 22.0
        self.disc_jump = 27_000_000 * 7 + 12345
        self.lost_at = [19.0, 26.0]
        self.short_loss_every = None         # seconds between losses of a 7-packet frame after a 1-packet frame
        self.base_delay_us = 100.0
        self.pdv = {"kind": "none"}
        self.cfg = {}
        self.fixed = 7
        self.ts_start = (1 << 32) - 204_800_000 * 20      # ts_now wraps 20 s into the run
        self.__dict__.update(kw)


def run(sc, jump=True):
    rng = random.Random(sc.seed)
    cfg = rec.FlowConfig(pcr_pid=sc.loop_pid)
    for k, v in sc.cfg.items():
        setattr(cfg, k, v)
    model = rec.Recovery(n=1, cfg=[cfg])
    model.log = []
    model.allow_jump = jump
    clock = Clock(sc.core_ppm, sc.ts_start, rng.randrange(NODE_UNIT))
    delay = Delay(sc.pdv, rng)
    src_hz = 27e6 * (1 + sc.ppm * 1e-6)
    pkt_ticks = (1 << 32) / cfg.pkt_step                 # source 27 MHz ticks per packet
    end_ns = sc.seconds * 1e9
    mod_phase = rng.uniform(0, MOD_PERIOD_NS)

    # SOURCE AND FRAMES
    frames = []
    i = 0
    disc_pkt = int(sc.disc_at * src_hz / pkt_ticks) if sc.disc_at is not None else None
    lost_frames = set()
    last_arrival = 0.0
    lost_marks = sorted(sc.lost_at)
    short_mark = sc.short_loss_every
    prev_size = None
    others = sc.others if sc.others is not None else [(sc.other_pid, sc.other_pcr_packets, 5, sc.other_start)]
    first_after = {}                                       # first PCR of each PID after the splice
    while True:
        g = rng.randint(sc.frame_min, sc.frame_max)
        t_src = i * pkt_ticks / src_hz
        if lost_marks and prev_size is not None and t_src >= lost_marks[0]:
            g = prev_size                                  # a lost frame of the same size keeps desc_lost exact
            lost_frames.add(len(frames))
            lost_marks.pop(0)
        elif short_mark is not None and prev_size == 1 and t_src >= short_mark and len(frames) - 1 not in lost_frames:
            g = 7                                          # the writer counts it as 1 packet
            lost_frames.add(len(frames))
            short_mark += sc.short_loss_every
        pkts = []
        for j in range(i, i + g):
            e = j * pkt_ticks
            pid = 0
            pcr = None
            spliced = disc_pkt is not None and j >= disc_pkt
            if sc.loop_pcr_frames is not None:
                on_loop = j == i and len(frames) % sc.loop_pcr_frames == 0
            else:
                on_loop = j % sc.loop_pcr_packets == 0
            if on_loop:
                pid = sc.loop_pid
                pcr = rec.pcr_form(sc.pcr_start + math.floor(e) + (sc.disc_jump if spliced else 0))
            else:
                for k, (opid, every, phase, start) in enumerate(others):
                    if j % every == phase:
                        pid = opid
                        pcr = rec.pcr_form(start + math.floor(e) + (sc.disc_jump * (3 + k) if spliced else 0))
                        break
            disc = pcr is not None and spliced and pid not in first_after
            if disc:
                first_after[pid] = j
            pkts.append((j, pid, pcr, disc))
        t_dep = (i + g - 1) * pkt_ticks / src_hz + 5e-6
        arr = t_dep + sc.base_delay_us * 1e-6 + delay.sample(t_dep)
        arr = max(arr, last_arrival + (g * 188 + 60) * 8 / 25e9)
        last_arrival = arr
        frames.append((arr * 1e9, pkts))
        prev_size = g
        i += g
        if arr * 1e9 > end_ns:
            break

    # EVENT LOOP
    active = [True]
    flush = [False]
    c_end = clock.cycle_at_ns(end_ns)
    frame_idx = 0
    pending = []                                           # descriptors (cycle, desc, info)
    slot_info = [None] * rec.SLOTS
    next_slot = 0
    free_slots = rec.SLOTS
    lost_acc = 0
    last_desc_cycle = -1
    take_at = None
    start_at = None
    start_info = None
    reader_free = 0
    mod_free = -1e18
    outputs = []
    outputs_old = []
    lock_ns = None
    align_ns = None
    overflow_drops = 0
    taken_size = 0
    offsets = rec.PcrOffset()
    seen_restarts = 0
    prev_at = None
    row_at = None
    corr_at = None
    tick_prev = 0

    # The restart counter includes the ev_restart pulse of the cycle about to be stepped.
    def new_restarts():
        nonlocal seen_restarts
        seen = model.count_restart[0] != seen_restarts
        seen_restarts = model.count_restart[0]
        return [0] if seen else []

    def sync_restarts():
        for flow in new_restarts():
            offsets.drop(flow)
            offsets.hold(None, None, [flow])

    c = 0
    while c < c_end:
        while frame_idx < len(frames) and clock.cycle_at_ns(frames[frame_idx][0]) <= c:
            t_arr, pkts = frames[frame_idx]
            fi = frame_idx
            frame_idx += 1
            if fi in lost_frames:
                lost_acc += taken_size
                continue
            if free_slots < len(pkts):
                overflow_drops += 1
                lost_acc += len(pkts)
                continue
            free_slots -= len(pkts)
            taken_size = len(pkts)
            stamp = clock.ts(clock.cycle_at_ns(t_arr)) & rec.MASK32
            dc = max(clock.cycle_at_ns(t_arr + (len(pkts) * 188 + 60) * 8 / 25.0 + 300.0), last_desc_cycle + 1)
            for k, (j, pid, pcr, disc) in enumerate(pkts):
                after = len(pkts) - 1 - k
                lost = min(lost_acc, 255) if k == 0 else 0
                if k == 0:
                    lost_acc = 0
                desc = (0, next_slot, stamp, after, pid, pcr is not None, pcr if pcr is not None else 0,
                        disc, lost)
                pending.append((dc + k, desc, (j, pid, pcr, disc)))
                next_slot = (next_slot + 1) % rec.SLOTS
            last_desc_cycle = dc + len(pkts) - 1
        nxt = c_end
        if frame_idx < len(frames):
            nxt = min(nxt, max(c, clock.cycle_at_ns(frames[frame_idx][0])))
        if pending:
            nxt = min(nxt, pending[0][0])
        if take_at is not None:
            nxt = min(nxt, take_at)
        for at in (start_at, prev_at, row_at, corr_at):
            if at is not None:
                nxt = min(nxt, at)
        if nxt > c:
            c = model.advance(c, nxt, clock, active, flush)
            if c >= c_end:
                break
            if c < nxt:
                if model.req_valid and take_at is None:
                    take_at = max(c + 1, reader_free)
                continue
        if frame_idx < len(frames) and clock.cycle_at_ns(frames[frame_idx][0]) <= c:
            continue
        desc = None
        if pending and pending[0][0] == c:
            _, desc, info = pending.pop(0)
            slot_info[desc[1]] = info
        take = take_at == c
        start = start_at == c
        fl = model.flows[0]

        # a descriptor looks the offset table up before the cycle's learn changes it
        record = None
        if desc is not None:
            record = offsets.arrive(0, desc[1], desc[4], desc[6] if desc[5] else None, desc[7], desc[8], cfg.pcr_pid)

        # check pass of the packet in service
        if prev_at == c:
            sync_restarts()
            tick_prev = fl.rct
            prev_at = None
        if row_at == c:
            j, pid, pcr, disc = start_info
            offsets.check(pid, pcr, disc, fl.rc, model.late, fl.rct + tick_prev, fl.aligned, cfg.pcr_pid, fl.ref,
                          cfg.target_delay, model.line_exact, model.line_count, cfg.pkt_ticks, dropping=new_restarts(),
                          line_rem=model.line_rem, line_gap=model.line_gap, line_lost=model.line_lost,
                          line_size=model.line_size, line_anchor=model.line_anchor, line_ahead=model.line_ahead,
                          line_carry=model.line_carry, line_owed=model.line_owed)
            row_at = None
        if corr_at == c:
            sync_restarts()
            offsets.correct()
            corr_at = None

        taken = None
        if take:
            drop = model.req_drop
            slot = model.req_slot
            free_slots += 1
            take_at = None
            if drop:
                reader_free = c + 1
            else:
                start_at = c + TAKE_TO_START
                start_info = slot_info[slot]
                offsets.take(0, slot)
                taken = (0, slot)
                # every packet passes the check, since one without a PCR can open a stretch after a loss
                row_at = c + TAKE_TO_ROW1
                prev_at = row_at - 1
                corr_at = row_at + ROW1_TO_CORRECTION
                extra = 258 * rng.choice((0, 0, 0, 1, 2, 3))
                reader_free = start_at + 258 + extra
        dropped = []
        if start:
            late = model.late
            dropped = new_restarts()
            tag = offsets.start(late, dropping=dropped)
            start_at = None
            j, pid, pcr, disc = start_info
            if pcr is not None:
                t_x = clock.ns(c)
                t_vis = mod_phase + math.ceil((t_x + 2 * MOD_PERIOD_NS - mod_phase) / MOD_PERIOD_NS) * MOD_PERIOD_NS
                t_pop = max(t_vis, mod_free)
                wait = round((t_pop - t_vis) / MOD_PERIOD_NS)
                t_word2 = t_pop + (sc.fixed - 2) * MOD_PERIOD_NS
                new = rec.restamp(pcr, tag, wait, sc.fixed)
                outputs.append((pid, t_word2, rec.pcr_value(new), disc, j))
                old = rec.restamp(pcr, late, wait, sc.fixed)
                outputs_old.append((pid, t_word2, rec.pcr_value(old), disc, j))
            t_x = clock.ns(c)
            t_vis = mod_phase + math.ceil((t_x + 2 * MOD_PERIOD_NS - mod_phase) / MOD_PERIOD_NS) * MOD_PERIOD_NS
            mod_free = max(t_vis, mod_free) + 47 * MOD_PERIOD_NS
        offsets.hold(record, taken, dropped)
        model.step(rec.Inputs(clock.ts(c) & rec.MASK32, desc, active, flush, take, start))
        c += 1
        if lock_ns is None and fl.locked:
            lock_ns = clock.ns(c)
        if align_ns is None and (fl.locked or fl.lock_wait):
            align_ns = clock.ns(c)
        if model.req_valid and take_at is None:
            take_at = max(c + 1, reader_free)
    return {
        "outputs": outputs,
        "outputs_old": outputs_old,
        "lock_ns": lock_ns,
        "align_lock_ns": align_ns,
        "offsets_learned": offsets.learned,
        "offsets_used": offsets.corrected,
        "offsets_placed": offsets.placed,
        "teller_searches": offsets.teller_searched,
        "teller_tells": offsets.teller_told,
        "underflows": model.count_underflow[0],
        "restarts": model.count_restart[0],
        "rejects": model.count_reject[0],
        "overflow_drops": overflow_drops,
        "rate": model.flows[0].rate,
        "log": model.log,
    }


def measure(outputs, after_ns, window_s=1.0):
    """Largest PCR_AC (ns) and PCR_FO (ppm) per PID, from straight-line fits over a sliding window of the PCRs
    output from after_ns on."""
    result = {}
    by_pid = {}
    for pid, t, v, disc, _ in outputs:
        if t >= after_ns:
            by_pid.setdefault(pid, []).append((t, v, disc))
    half = window_s * 0.5e9
    for pid, pts in by_pid.items():
        segs = [[]]
        for t, v, disc in pts:
            if disc and segs[-1]:
                segs.append([])
            segs[-1].append((t, v))
        ac = 0.0
        fo = 0.0
        count = 0
        for seg in segs:
            if len(seg) < 2:
                continue
            t = np.array([p[0] for p in seg])
            v = [p[1] for p in seg]
            un = [0]
            for a, b in zip(v, v[1:]):
                d = (b - a) % PCR_MOD
                if d > PCR_MOD // 2:
                    d -= PCR_MOD
                un.append(un[-1] + d)
            x = np.array(un, dtype=float) * (1000.0 / 27.0) - (t - t[0])
            for i in range(len(t)):
                lo = np.searchsorted(t, t[i] - half)
                hi = np.searchsorted(t, t[i] + half, side="right")
                if hi - lo < 8:
                    continue
                tt = (t[lo:hi] - t[i]) * 1e-9
                p = np.polyfit(tt, x[lo:hi], 1)
                ac = max(ac, abs(x[i] - p[1]))
                fo = max(fo, abs(p[0] * 1e-9 * 1e6))
                count += 1
        result[pid] = {"ac_ns": ac, "fo_ppm": fo, "count": count}
    return result


def load_profile(path):
    with open(path) as f:
        return json.load(f)


# CASES OF THE RESTAMP AND THE FIRST LOCK
# Sources at the nominal rate with the loop gains that lock within milliseconds (GEARS 0), as on the bench.
CASES = {
    "a": dict(seconds=2.0, ppm=0.0, loop_pcr_frames=8,
              others=[(0x200, 6, 1, 123_456_789_012), (0x300, 6, 4, 98_765_432_101)],
              disc_at=None, lost_at=[], short_loss_every=0.25,
              cfg={"loop_gain": rec.loop_gain_word(block=0, gears=0)}),
    "b": dict(seconds=2.0, ppm=0.0, frame_max=3, loop_pcr_frames=1, disc_at=None, lost_at=[], short_loss_every=0.25,
              cfg={"loop_gain": rec.loop_gain_word(block=1, gears=0), "target_delay": 14648}),
    # GEARS 0 with BLOCK 1 under 100 us of delay variation lets the rate wander to its limit within a second,
    # which bends the line of every PID whatever the restamp, so this case stops 50 ms into the run.
    "c": dict(seconds=0.05, ppm=0.0, frame_min=7, loop_pcr_packets=7, disc_at=None, lost_at=[],
              pdv={"kind": "uniform", "min_us": 0, "max_us": 100},
              cfg={"loop_gain": rec.loop_gain_word(block=1, gears=0)}),
}


def run_case(job):
    name, span = job
    sc = Scenario(**CASES[name])
    r = run(sc)
    rows = []
    for label, outputs, lock in (("new", r["outputs"], r["lock_ns"]), ("old", r["outputs_old"], r["align_lock_ns"])):
        start = lock if lock is not None else float("inf")
        if span is not None:
            outputs = [o for o in outputs if o[1] < start + span * 1e9]
        rows.append((label, lock, measure(outputs, start)))
    return name, r, rows


def main():
    ap = argparse.ArgumentParser(description="Runs the restamp cases with the tag of pcr_offset (new) and with the "
                                             "lateness alone and lock at alignment (old).")
    ap.add_argument("--cases", nargs="*", default=sorted(CASES))
    ap.add_argument("--span", type=float, help="measure only this many seconds after lock")
    ap.add_argument("--jobs", type=int, default=2)
    a = ap.parse_args()
    with multiprocessing.Pool(a.jobs) as pool:
        results = pool.map(run_case, [(name, a.span) for name in a.cases])
    print("| case | restamp | lock (ms) | PID | PCRs | PCR_AC (ns) | PCR_FO (ppm) | underflows, drops |")
    print("|---|---|---|---|---|---|---|---|")
    worst = 0.0
    for name, r, rows in results:
        for label, lock, m in rows:
            for pid in sorted(m):
                print("| %s | %s | %.2f | 0x%03X | %d | %.0f | %.2f | %d, %d |"
                      % (name, label, (lock or float("nan")) * 1e-6, pid, m[pid]["count"], m[pid]["ac_ns"],
                         m[pid]["fo_ppm"], r["underflows"], r["overflow_drops"]))
                if label == "new":
                    worst = max(worst, m[pid]["ac_ns"])
    ok = worst <= 500.0
    print("worst PCR_AC with the new restamp %.0f ns: %s" % (worst, "PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
