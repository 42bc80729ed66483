"""Builds the cg_recovery harness, runs it, and checks every cycle of its log against model/recovery.py."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import recovery as rec  # noqa: E402

RTL = ["rtl/cg/cg_recovery.sv", "rtl/cg/dv_filter.sv", "rtl/cg/rec_loop.sv", "rtl/cg/pace_acc.sv"]
N = 4


def build(out, top="cg_recovery", source="harness.cpp", rtl=RTL, params=()):
    cmd = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O2", "--public-flat-rw", "-Wno-fatal",
           "-Wno-lint", "--top-module", top, "-Mdir", out, "-o", "harness",
           os.path.join(ROOT, "tests/recovery", source)] + [os.path.join(ROOT, f) for f in rtl]
    cmd += ["-G%s" % p for p in params]
    os.makedirs(out, exist_ok=True)
    subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(out, "harness")


def expected(model):
    e = {
        "rv": int(model.req_valid), "late": model.late, "busy": int(model.busy),
        "lx": int(model.line_exact), "lcn": model.line_count, "lrm": model.line_rem,
        "lg": int(model.line_gap), "llo": model.line_lost, "lsz": model.line_size,
        "lan": int(model.line_anchor), "lah": model.line_ahead, "lcy": int(model.line_carry), "lod": model.line_owed,
        "fd": sum(int(v) << f for f, v in enumerate(model.flush_done)),
        "eu": sum(int(v) << f for f, v in enumerate(model.ev_underflow)),
        "ej": sum(int(v) << f for f, v in enumerate(model.ev_reject)),
        "es": sum(int(v) << f for f, v in enumerate(model.ev_restart)),
        "run": sum(int(fl.running) << f for f, fl in enumerate(model.flows)),
        "lck": sum(int(fl.locked) << f for f, fl in enumerate(model.flows)),
        "al": sum(int(fl.aligned) << f for f, fl in enumerate(model.flows)),
        "rt": sum(int(fl.rct) << f for f, fl in enumerate(model.flows)),
    }
    if model.req_valid:
        e.update(rf=model.req_flow, rs=model.req_slot, rd=int(model.req_drop))
    for f, fl in enumerate(model.flows):
        e["rate%d" % f] = fl.rate
        e["env%d" % f] = fl.env & rec.MASK32
        e["ref%d" % f] = fl.ref & ((1 << 26) - 1)
        e["rc%d" % f] = fl.rc
        e["pb%d" % f] = int(fl.probe)
        e["ow%d" % f] = fl.owed
        e["owv%d" % f] = int(fl.owed_valid)
        e["owh%d" % f] = int(fl.owed_half)
        e["gn%d" % f] = fl.gap_n
        e["go%d" % f] = fl.gap_old
        e["gw%d" % f] = fl.gap_new
        e["fr%d" % f] = fl.fresh
        e["rq%d" % f] = int(fl.ref_queued)
        e["rsl%d" % f] = fl.ref_slot
        e["lv%d" % f] = int(fl.line_valid)
        e["lc%d" % f] = int(fl.line_clean)
        e["bl%d" % f] = fl.backlog & 127
        e["dl%d" % f] = int(fl.due_line)
        e["dc%d" % f] = fl.due_count
        e["a0v%d" % f] = int(len(fl.anchors) > 0)
        e["a1v%d" % f] = int(len(fl.anchors) > 1)
        for i, (slot, rem) in enumerate(fl.anchors):
            e["a%ds%d" % (i, f)] = slot
            e["a%dr%d" % (i, f)] = rem & ((1 << 26) - 1)
    return e


def compare(trace, limit=10):
    cfg = [None] * N
    model = None
    cur = {}
    bad = 0
    cycles = 0
    with open(trace) as fh:
        for line in fh:
            parts = line.split()
            if parts[0] == "cfg":
                f = int(parts[1])
                v = [int(x, 16) for x in parts[2:]]
                cfg[f] = rec.FlowConfig(pcr_pid=v[0], rate_nom=v[1], pkt_step=v[2], target_delay=v[3],
                                        start_fill=v[4], loop_gain=v[5], window=v[6], pkt_ticks=v[7])
                continue
            if model is None:
                model = rec.Recovery(N, cfg)
            c = int(parts[0])
            for kv in parts[1:]:
                k, v = kv.split("=")
                cur[k] = int(v, 16)
            for k, want in expected(model).items():
                if cur.get(k) != want:
                    bad += 1
                    if bad <= limit:
                        print("cycle %d: %s rtl %s model %s" % (c, k, hex(cur.get(k, -1)), hex(want)))
            desc = None
            if cur["dv"]:
                desc = (cur["df"], cur["ds"], cur["da"], cur["dn"], cur["dp"], bool(cur["dq"]), cur["dr"],
                        bool(cur["dd"]), cur["dl"])
            act = [bool((cur["act"] >> f) & 1) for f in range(N)]
            flush = [bool((cur["fl"] >> f) & 1) for f in range(N)]
            model.step(rec.Inputs(cur["ts"], desc, act, flush, bool(cur["tk"]), bool(cur["st"])))
            cycles += 1
            if bad > limit:
                break
    return bad, cycles, model


def events(model):
    c = dict(model.counts)
    c["restart"] = sum(model.count_restart)
    c["reject"] = sum(model.count_reject)
    c["underflow"] = sum(model.count_underflow)
    return c


def describe(c):
    return ("%(restart)d restarts, %(reject)d rejects, %(underflow)d underflows, %(loop)d loop updates, "
            "%(gear_step)d gear steps, %(lock)d locks, %(align_first)d first-start alignments "
            "(%(align_wait)d at gear 0: %(lock_at_take)d locked at an anchor take, "
            "%(wait_loop_lock)d at a loop end before it, %(wait_dropped)d cleared before it), "
            "%(align_probe)d probe alignments, "
            "%(anchor)d anchors (%(anchor_take)d taken), %(lost_carry)d lost carries; heads due on a carry "
            "%(due_exact)d on the line, %(due_no_line)d before the first line, "
            "%(due_ref_queued)d before the anchor's take, %(due_unclean)d after a loss, %(due_gap)d following a "
            "loss, %(due_far)d too far from their carry; places %(place_own)d on the carry, %(place_behind)d "
            "behind, %(place_ahead)d ahead; heads due ahead of an overdue anchor %(due_anchor)d on the line, "
            "%(due_anchor_line)d with a loss between and on the last line, %(due_anchor_gap)d with neither; %(take_exact)d takes with an exact place, "
            "%(take_schedule)d without, %(take_carry)d released by an overdue anchor with their own carry and "
            "%(take_uncarried)d without (%(take_owed_far)d owed 32 carries or more, %(take_owed_half)d after an anchor "
            "that fell due with pacc at half a packet time or more); %(line_ref)d anchors taken as the line's start, %(gap_many)d second losses "
            "queued, %(line_saturated)d lines lost at the backlog's limit" % c)


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3])
    ap.add_argument("--cycles", type=int, default=300000)
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "h1", "recovery"))
    a = ap.parse_args()
    exe = build(a.build)
    failed = 0
    total = {}
    for seed in a.seeds:
        trace = os.path.join(a.build, "trace_%d.txt" % seed)
        run = subprocess.run([exe, str(seed), str(a.cycles), trace], check=True, capture_output=True, text=True)
        print(run.stdout.strip())
        bad, cycles, model = compare(trace)
        print("seed %d: %d cycles compared, %s" % (seed, cycles, "PASS" if bad == 0 else "FAIL"))
        if model is not None:
            counts = events(model)
            print("seed %d: %s" % (seed, describe(counts)))
            for k, v in counts.items():
                total[k] = total.get(k, 0) + v
        failed += bad != 0
    print("%d of %d seeds passed" % (len(a.seeds) - failed, len(a.seeds)))
    if total:
        print("all seeds: %s" % describe(total))

    # The gear-0 first start must lock at an anchor take at least once, and every way of placing a head on the line
    # must occur, or the rule went unchecked.
    for key in ("lock_at_take", "due_exact", "due_no_line", "due_ref_queued", "due_unclean", "due_gap", "due_far",
                "due_anchor", "due_anchor_line", "due_anchor_gap", "place_behind", "place_ahead", "take_carry",
                "take_uncarried", "take_owed_far", "take_owed_half", "gap_many", "line_saturated"):
        if total.get(key, 0) == 0:
            print("FAIL never reached: %s" % key)
            failed += 1

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
