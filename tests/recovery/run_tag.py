"""Builds the pcr_offset and pcr_restamp harnesses, runs them, and checks their logs against the tag and restamp
arithmetic of model/recovery.py."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import recovery as rec  # noqa: E402
from run import build  # noqa: E402

N = 4
# A sweep of 32 PCR arrivals, in place of the design's 512, lets entries fall out of use within a run.
SWEEP = 32
# A few hundred packets per seed meet these only a few times, so they are required once over the seeds run.
RARE = ("held PCR searches with the second held", "held PCR counts taken while the packet searched",
        "own counts taken in the cycle of the held PCR's", "offsets not kept with every entry in use")


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def compare_offset(trace, limit=10):
    pcr_pid = [0] * N
    target_delay = [0] * N
    pkt_ticks = [0] * N
    unit = rec.PcrOffset(sweep=SWEEP)
    cur = {}
    bad = 0
    cycles = 0
    counts = {"tags": 0, "not learned": 0, "late restarts": [], "early starts": 0}
    corrupt = False
    row1_at = None
    tick_prev = 0
    late_drop = False

    def mismatch(c, key, rtl, model):
        nonlocal bad
        bad += 1
        if bad <= limit:
            print("offset cycle %d: %s rtl %s model %s" % (c, key, hex(rtl), hex(model)))

    with open(trace) as fh:
        for line in fh:
            parts = line.split()
            if parts[0] == "cfg":
                f = int(parts[1])
                pcr_pid[f], target_delay[f], pkt_ticks[f] = (int(x, 16) for x in parts[2:5])
                continue
            c = int(parts[0])
            unit.now = c
            for kv in parts[1:]:
                k, v = kv.split("=")
                cur[k] = int(v, 16)

            # table as registered at the start of the cycle
            valid = sum(int(v) << e for e, v in enumerate(unit.valid))
            if cur["ev"] != valid:
                mismatch(c, "valid", cur["ev"], valid)
            for key, want in (("un", unit.used_now), ("ul", unit.used_last)):
                used = sum(int(v) << e for e, v in enumerate(want))
                if cur[key] != used:
                    mismatch(c, key, cur[key], used)
            if cur["sw"] != unit.sweep_count:
                mismatch(c, "sweep", cur["sw"], unit.sweep_count)
            for e in range(len(unit.valid)):
                if not unit.valid[e]:
                    continue
                for key, want in (("ef", unit.flow[e]), ("ep", unit.pid[e]), ("eo", unit.off[e])):
                    if cur["%s%d" % (key, e)] != want:
                        mismatch(c, "%s%d" % (key, e), cur["%s%d" % (key, e)], want)
            held = sum(int(v) << (2 * f + h) for f in range(N) for h, v in enumerate(unit.held_valid[f]))
            if cur["hv"] != held:
                mismatch(c, "held valid", cur["hv"], held)
            held_open = sum(int(v) << f for f, v in enumerate(unit.held_open))
            if cur["ho"] != held_open:
                mismatch(c, "held open", cur["ho"], held_open)
            for f in range(N):
                for h in range(2):
                    if not unit.held_valid[f][h]:
                        continue
                    place = 2 * f + h
                    pcr = unit.held_pcr[f][h] & ((1 << 39) - 1)
                    for key, want in (("hsl", unit.held_slot[f][h]), ("hpd", unit.held_pid[f][h]), ("hpc", pcr)):
                        if cur["%s%d" % (key, place)] != want:
                            mismatch(c, "%s%d" % (key, place), cur["%s%d" % (key, place)], want)

            # a descriptor looks the table up before the cycle's take, learn or drop changes it
            arrival = None
            if cur["dv"]:
                arrival = unit.arrive(cur["df"], cur["ds"], cur["dp"], cur["dr"] if cur["dq"] else None,
                                     bool(cur["dd"]), cur["dl"], pcr_pid[cur["df"]])

            # events of the cycle, in the order the unit sees them
            flow = unit.service
            if cur["tk"]:
                unit.take(cur["tf"], cur["tks"])
                corrupt = False
                late_drop = False
                flow = cur["tf"]
            tick = (cur["rt"] >> flow) & 1
            dropping = [f for f in range(N)
                        if (cur["rs"] >> f) & 1 or (cur["fl"] >> f) & 1 or not (cur["act"] >> f) & 1]
            if cur["r1"]:
                unit.check(cur["pid"], cur["pcr"] if cur["pr"] else None, bool(cur["dc"]), cur["rc%d" % flow],
                           cur["late"], tick + tick_prev, bool((cur["al"] >> flow) & 1), pcr_pid[flow],
                           signed(cur["ref%d" % flow], 26), target_delay[flow], bool(cur["lx"]), cur["lcn"],
                           pkt_ticks[flow], corrupt or bool(cur["dbl"]), dropping, cur["lrm"], bool(cur["lg"]),
                           cur["llo"], cur["lsz"], bool(cur["lan"]), cur["lah"], bool(cur["lcy"]), cur["lod"])
                row1_at = c
            elif cur["st"]:
                learned = unit.learned
                waited = c - row1_at - 2
                tag = unit.start(cur["late"], bool(cur["se"]), dropping, waited) & ((1 << 28) - 1)
                counts["tags"] += 1
                counts["early starts"] += waited < unit.settle
                if cur["tag"] != tag:
                    mismatch(c, "tag", cur["tag"], tag)
                counts["not learned"] += unit.learn and unit.learned == learned
            else:
                for f in dropping:
                    unit.drop(f)
            if cur["r0"] or cur["r1"]:
                corrupt = corrupt or bool(cur["dbl"])
            if row1_at is not None and c - row1_at in (1, 2) and unit.service in dropping:
                late_drop = True
            if row1_at is not None and c == row1_at + 2:
                learnable = unit.checked is not None and unit.checked["valid"] and unit.checked["exact"]
                unit.correct()
                if late_drop and learnable and not unit.checked["loop"]:
                    counts["late restarts"].append(c)
            unit.hold(arrival, (cur["tf"], cur["tks"]) if cur["tk"] else None, dropping)
            tick_prev = tick
            cycles += 1
            if bad > limit:
                break
    counts["unit"] = unit
    return bad, cycles, counts


def compare_restamp(trace, fixed=7, limit=10):
    bad = 0
    counts = {"packets": 0, "restamped": 0, "negative": 0}
    with open(trace) as fh:
        for line in fh:
            index, pcr, present, error, tag, wait, out = line.split()
            pcr, tag, out = int(pcr, 16), signed(int(tag, 16), 28), int(out, 16)
            want = pcr
            if int(present) and not int(error):
                want = rec.restamp(pcr, tag, int(wait), fixed)
                counts["restamped"] += want != pcr
                counts["negative"] += tag + (int(wait) + fixed) * 135 < -512
            counts["packets"] += 1
            if out != want:
                bad += 1
                if bad <= limit:
                    print("restamp packet %s: tag %d wait %s PCR %x, rtl %x model %x" % (index, tag, wait, pcr, out,
                                                                                           want))
    return bad, counts


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3])
    ap.add_argument("--cycles", type=int, default=200000)
    ap.add_argument("--packets", type=int, default=3000)
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "h1", "recovery"))
    a = ap.parse_args()

    # PCR OFFSETS
    exe = build(os.path.join(a.build, "offset"), "pcr_offset", "offset.cpp",
                ["rtl/cg/pcr_offset.sv", "rtl/lib/clk_gate.sv", "tests/ingress/icg_cell.sv"], ["SWEEP=%d" % SWEEP])
    failed = 0
    reached = {}
    for seed in a.seeds:
        trace = os.path.join(a.build, "offset_%d.txt" % seed)
        run = subprocess.run([exe, str(seed), str(a.cycles), trace], check=True, capture_output=True, text=True)
        print(run.stdout.strip())
        bad, cycles, counts = compare_offset(trace)
        unit = counts["unit"]
        for key, value in (("placed", unit.placed), ("placed beyond the limit", unit.place_far),
                           ("found", sum(unit.found)), ("not found", unit.searched - sum(unit.found)),
                           ("learned", unit.learned), ("entries replaced out of use", unit.replaced),
                           ("offsets not kept with every entry in use", unit.not_kept),
                           ("sweeps of the entries in use", unit.sweeps),
                           ("started early", counts["early starts"]),
                           ("counts told in a stretch", unit.told_count), ("counts refused", unit.refused),
                           ("told counts not learned over an entry", unit.told_kept),
                           ("PCRs held while another waited", unit.held_seconds),
                           ("held PCR searches", unit.teller_searched),
                           ("held PCR searches with the second held", unit.teller_second),
                           ("counts told by a held PCR", unit.teller_told),
                           ("held PCR counts taken while the packet searched", unit.teller_beside),
                           ("own counts taken in the cycle of the held PCR's", unit.own_first),
                           ("held PCR searches without an allowed count", unit.teller_refused),
                           ("held PCRs behind a loss", unit.teller_behind),
                           ("PCRs held after the take", unit.teller_late),
                           ("held PCR searches for a head owed carries", unit.teller_carried),
                           ("heads placed from an overdue anchor's carry", unit.carried),
                           ("offsets learned from a stretch's count", unit.learned_told)):
            reached[key] = reached.get(key, 0) + value
            if value == 0 and key not in RARE:
                print("offset seed %d: FAIL never reached: %s" % (seed, key))
                bad += 1
        print("offset seed %d: %d cycles compared, %d tags (%d started before their correction settled), "
              "%d PCRs placed on the line, %d places beyond the limit, %d searched (found at m = %s, %d not found), "
              "%d corrected in all, %d offsets learned (%d replacing an entry out of use, %d not kept), %d sweeps, "
              "%d learns dropped at word 0, "
              "%d learns dropped by a restart in the two cycles after the check, %d counts told in a stretch and %d "
              "refused, %d told counts not learned over an entry, %d PCRs held while another waited, %d held PCR "
              "searches (%d with the second held, %d told, %d taken while the packet searched, %d lost to the "
              "packet's own count in the same cycle, %d without an allowed count, %d for a head owed carries), %d "
              "held PCRs behind a loss and %d held after the take, %d heads placed from an overdue anchor's carry, "
              "%d offsets learned from a stretch's count, %s"
              % (seed, cycles, counts["tags"], counts["early starts"], unit.placed, unit.place_far, unit.searched,
                 ", ".join(str(v) for v in unit.found), unit.searched - sum(unit.found), unit.corrected,
                 unit.learned, unit.replaced, unit.not_kept, unit.sweeps, counts["not learned"], len(counts["late restarts"]), unit.told_count,
                 unit.refused, unit.told_kept, unit.held_seconds, unit.teller_searched, unit.teller_second,
                 unit.teller_told, unit.teller_beside, unit.own_first, unit.teller_refused, unit.teller_carried,
                 unit.teller_behind, unit.teller_late, unit.carried, unit.learned_told,
                 "PASS" if bad == 0 else "FAIL"))
        failed += bad != 0

    # The rarest ways of placing must occur in one of the seeds run, or their rule went unchecked.
    unreached = [key for key in RARE if reached.get(key, 0) == 0]
    for key in unreached:
        print("offset: FAIL never reached in any seed: %s" % key)

    # SIGNED CORRECTION
    exe = build(os.path.join(a.build, "restamp"), "pcr_restamp", "restamp.cpp", ["rtl/cg/pcr_restamp.sv"])
    for seed in a.seeds:
        trace = os.path.join(a.build, "restamp_%d.txt" % seed)
        run = subprocess.run([exe, str(seed), str(a.packets), trace], capture_output=True, text=True)
        print(run.stdout.strip())
        bad, counts = compare_restamp(trace)
        ok = bad == 0 and run.returncode == 0 and counts["packets"] == a.packets
        print("restamp seed %d: %d packets compared, %d restamped, %d with a negative correction, %s"
              % (seed, counts["packets"], counts["restamped"], counts["negative"], "PASS" if ok else "FAIL"))
        failed += not ok
    print("%d of %d checks passed, %d rare ways of placing never reached"
          % (3 * len(a.seeds) - failed, 3 * len(a.seeds), len(unreached)))
    return 1 if failed or unreached else 0


if __name__ == "__main__":
    sys.exit(main())
