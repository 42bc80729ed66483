// Drives cg_recovery with random flows, a reactive reader and node ticks, and logs every cycle for the model comparison.
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vcg_recovery.h"
#include "Vcg_recovery___024root.h"
#include "verilated.h"

static const int N = 4;
static const int SLOTS = 21;
static const uint64_t PCR_MOD = 300ULL << 33;

// BIT FIELDS OF WIDE PORTS
static void put(uint32_t* w, int lsb, int width, uint64_t v) {
    for (int i = 0; i < width; i++) {
        int b = lsb + i;
        uint32_t m = 1u << (b & 31);
        if ((v >> i) & 1) w[b >> 5] |= m;
        else w[b >> 5] &= ~m;
    }
}

static uint64_t get(const uint32_t* w, int lsb, int width) {
    uint64_t v = 0;
    for (int i = 0; i < width; i++) {
        int b = lsb + i;
        v |= (uint64_t)((w[b >> 5] >> (b & 31)) & 1) << i;
    }
    return v;
}

static uint64_t pcr_form(uint64_t ticks) {
    ticks %= PCR_MOD;
    return ((ticks / 300) << 9) | (ticks % 300);
}

struct Desc {
    uint64_t cycle;
    int flow, slot, after, lost;
    uint32_t arrival;
    int pid;
    bool pcr_valid, disc;
    uint64_t pcr;
};

struct Flow {
    // configuration
    uint32_t pcr_pid, rate_nom, pkt_step, target_delay, start_fill, loop_gain, window, pkt_ticks;
    // source
    double ppm, next_emit, interval, last_arrive;
    uint64_t last_cycle;
    uint64_t pkt_index, base, other_base;
    int pcr_every, other_every;
    int next_slot, outstanding, lost_acc;
    // enable sequence: 0 active, 1 disabling, 2 flushing, 3 idle
    int state;
    uint64_t state_until;
};

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = argc > 1 ? strtoull(argv[1], nullptr, 0) : 1;
    uint64_t cycles = argc > 2 ? strtoull(argv[2], nullptr, 0) : 300000;
    const char* path = argc > 3 ? argv[3] : "trace.txt";
    std::mt19937_64 rng(seed);
    // Draws of their own, so that the rest of the stimulus stays as before up to the first long loss.
    std::mt19937_64 rng_loss(seed * 7919 + 17);
    auto uni = [&](double a, double b) { return std::uniform_real_distribution<double>(a, b)(rng); };
    auto irand = [&](int a, int b) { return std::uniform_int_distribution<int>(a, b)(rng); };
    auto chance = [&](double p) { return uni(0.0, 1.0) < p; };

    Vcg_recovery* top = new Vcg_recovery;
    auto* r = top->rootp;
    FILE* out = fopen(path, "w");

    // CONFIGURATION
    std::vector<Flow> fl(N);
    for (int f = 0; f < N; f++) {
        Flow& x = fl[f];
        x.pcr_pid = irand(0x20, 0x1FFE);
        x.rate_nom = 0x21C00000u + irand(-20000, 20000);
        x.ppm = uni(-60.0, 60.0);
        x.pkt_step = (uint32_t)((4294967296.0 / 20.0) * (1.0 + uni(-1e-4, 1e-4)));
        x.target_delay = irand(40, 300);
        x.start_fill = irand(0, 7);
        int block = irand(0, 3), kp = irand(2, 12), ki = irand(kp + 1, 18), gears = irand(0, 3);
        int gear_len = irand(0, 2), kf = irand(0, 8), limit = irand(10, 20);
        x.loop_gain = block | (kp << 3) | (ki << 8) | (gears << 13) | (gear_len << 16) | (kf << 18) |
                      (limit << 22) | (irand(0, 31) << 27);
        x.window = irand(20, 500);
        x.pkt_ticks = irand(140, 165);
        x.interval = 20.0 * 1024.0 / 135.0 * (1.0 + x.ppm * 1e-6);
        x.next_emit = uni(0.0, 200.0);
        x.last_arrive = 0.0;
        x.last_cycle = 0;
        x.pkt_index = 0;
        x.base = ((uint64_t)rng()) % PCR_MOD;
        if (f == 1) x.base = PCR_MOD - 300 * 2000;
        x.other_base = ((uint64_t)rng()) % PCR_MOD;
        x.pcr_every = irand(3, 7);
        x.other_every = irand(5, 13);
        x.next_slot = 0;
        x.outstanding = 0;
        x.lost_acc = 0;
        x.state = (f == 3) ? 3 : 0;
        x.state_until = (f == 3) ? 20000 : irand(60000, 200000);
        put(top->cfg_rate_nom.data(), 32 * f, 32, x.rate_nom);
        put(top->cfg_pkt_step.data(), 32 * f, 32, x.pkt_step);
        put(top->cfg_target_delay.data(), 24 * f, 24, x.target_delay);
        put(top->cfg_loop_gain.data(), 32 * f, 32, x.loop_gain);
        put(top->cfg_window.data(), 24 * f, 24, x.window);
        put(top->cfg_pkt_ticks.data(), 20 * f, 20, x.pkt_ticks);
        top->cfg_pcr_pid = (top->cfg_pcr_pid & ~(0x1FFFULL << (13 * f))) | ((uint64_t)x.pcr_pid << (13 * f));
        top->cfg_start_fill = (top->cfg_start_fill & ~(0x1Fu << (5 * f))) | (x.start_fill << (5 * f));
        fprintf(out, "cfg %d %x %x %x %x %x %x %x %x\n", f, x.pcr_pid, x.rate_nom, x.pkt_step, x.target_delay,
                x.start_fill, x.loop_gain, x.window, x.pkt_ticks);
    }

    // RESET
    uint64_t ts = 0xFFFFF000u + irand(0, 2000);
    top->rst_n = 0;
    top->ts_now = (uint32_t)ts;
    for (int i = 0; i < 4; i++) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    top->rst_n = 1;

    std::deque<Desc> descs;
    uint64_t last_desc_cycle = 0;
    int reader = 0;              // 0 idle, 1 waiting for start, 2 streaming
    uint64_t start_at = 0, free_at = 0, take_at = 0;
    bool take_armed = false;
    uint64_t hold_until = 0;     // reader held for a restart of hold_flow
    int hold_flow = -1;
    uint8_t ref_seen = 0;
    uint64_t stall_until = 0;    // reader slower than a packet time
    int pauses = 0, holds = 0, stalls = 0, long_losses = 0;

    // Two frames of flows 0 and 1 arrive after a loss of 32 to 55 packets, so that the heads that an overdue
    // anchor releases after them are owed more carries than the restamp takes.
    uint64_t long_loss_at[2];
    for (int i = 0; i < 2; i++) long_loss_at[i] = cycles / 3 + rng_loss() % (cycles / 2);
    bool long_loss[N] = {false, false, false, false};
    int burst = 0;
    std::vector<std::string> prev_fields;
    int rejects = 0, restarts = 0, underflows = 0, takes = 0, drops = 0;

#define PACE(NAME) r->cg_recovery__DOT__u_pace__DOT__##NAME
    for (uint64_t c = 0; c < cycles; c++) {
        // node time
        if (burst > 0) {
            burst--;
            ts++;
        } else if (chance(1.0 / 5.49)) {
            ts++;
        }
        if (chance(1.0 / 40000.0)) burst = irand(20, 300);
        if (chance(1.0 / 150000.0)) ts += 1ULL << 26;
        for (int i = 0; i < 2; i++) {
            if (c == long_loss_at[i]) long_loss[i] = true;
        }
        double now = (double)(ts - 0xFFFFF000u);

        // flows: enable sequence and sources
        uint8_t active = 0, flush = 0;
        for (int f = 0; f < N; f++) {
            Flow& x = fl[f];
            if (x.state == 0 && c >= x.state_until && f != 0) {
                x.state = 1;
                x.state_until = c + irand(5, 60);
            } else if (x.state == 1 && c >= x.state_until) {
                x.state = 2;
            } else if (x.state == 2 && ((top->flush_done >> f) & 1)) {
                x.state = 3;
                x.state_until = c + irand(100, 3000);
            } else if (x.state == 3 && c >= x.state_until) {
                x.state = 0;
                x.state_until = c + irand(60000, 250000);
                x.lost_acc = 0;
            }
            if (x.state == 0) active |= 1 << f;
            if (x.state == 2) flush |= 1 << f;

            // A pause of the source leaves the flow's line more than 32 packet times ahead of its packets.
            if (chance(1.0 / 120000.0)) {
                x.next_emit += irand(35, 70) * x.interval;
                pauses++;
            }
            while (x.next_emit <= now) {
                int g = irand(1, 4);
                double last = x.next_emit + (g - 1) * x.interval;
                double delay = chance(0.02) ? uni(100.0, 600.0) : uni(0.0, 80.0);
                double arrive = std::max(last + 5.0 + delay, x.last_arrive + 1.0);
                x.last_arrive = arrive;
                uint32_t arrival = (uint32_t)(0xFFFFF000u + (uint64_t)arrive);
                bool admitted = x.state == 0 && x.outstanding + g <= SLOTS && !chance(0.01);
                for (int k = 0; k < g; k++) {
                    double t = x.next_emit + k * x.interval;
                    uint64_t idx = x.pkt_index++;
                    if (!admitted) continue;
                    Desc d{};
                    d.flow = f;
                    d.slot = x.next_slot;
                    x.next_slot = (x.next_slot + 1) % SLOTS;
                    x.outstanding++;
                    d.after = g - 1 - k;
                    d.arrival = arrival;
                    d.pid = irand(0, 0x1FFF);
                    uint64_t ticks = (uint64_t)(t * 135.0 / 1024.0 * (1.0 + x.ppm * 1e-6));
                    if (idx % x.pcr_every == 0) {
                        d.pid = x.pcr_pid;
                        d.pcr_valid = true;
                        if (chance(0.02)) x.base += irand(1, 3) * 100000ULL, d.disc = true;
                        uint64_t v = x.base + ticks + (chance(0.03) ? irand(2000, 9000) : 0);
                        // A PCR a few packet times early makes an anchor that is overdue when it is written, and
                        // the packets ahead of it leave before their carries.
                        if (chance(0.03)) v -= irand(40, 140);
                        d.pcr = pcr_form(v);
                        if (chance(0.01)) d.pcr = (d.pcr & ~0x1FFULL) | (300 + irand(0, 211));
                    } else if (idx % x.other_every == 1) {
                        d.pcr_valid = true;
                        d.disc = chance(0.05);
                        d.pcr = pcr_form(x.other_base + ticks);
                    } else if (chance(0.02)) {
                        d.pcr_valid = true;
                        d.pid = x.pcr_pid;
                        d.pcr = ((uint64_t)rng()) & ((1ULL << 42) - 1);
                    }
                    d.disc = d.disc || chance(0.002);
                    d.lost = (k == 0) ? std::min(x.lost_acc + (chance(0.02) ? irand(1, 9) : 0), 255) : 0;
                    if (k == 0 && long_loss[f]) {
                        d.lost = std::min(d.lost + 32 + (int)(rng_loss() % 24), 255);
                        long_loss[f] = false;
                        long_losses++;
                    }
                    if (k == 0) x.lost_acc = 0;
                    double at = std::max((double)c, (double)c + (arrive - now) * 5.49 + 200.0 + k);
                    d.cycle = std::max((uint64_t)at, x.last_cycle + 1);
                    x.last_cycle = d.cycle;
                    descs.push_back(d);
                }
                if (!admitted) x.lost_acc += g;
                x.next_emit += g * x.interval;
            }
        }

        // Restart aimed at an anchor that fell due behind the head: a discontinuity on the flow's next PCR, and the
        // reader held until its write-back, so that the packets ahead of the anchor fall due on carries.
        uint8_t ref_now = PACE(ref_queued);
        for (int f = 0; f < N; f++) {
            bool rose = ((ref_now >> f) & 1) && !((ref_seen >> f) & 1);
            bool behind = ((PACE(head) >> (5 * f)) & 31) != ((PACE(ref_slot) >> (5 * f)) & 31);
            if (!rose || !behind || hold_flow >= 0 || !chance(0.3)) continue;
            for (Desc& d : descs) {
                if (d.flow == f && d.pcr_valid && d.pid == (int)fl[f].pcr_pid && (d.pcr & 0x1FF) < 300 &&
                    d.cycle < c + 3000) {
                    d.disc = true;
                    hold_flow = f;
                    hold_until = c + 4000;
                    holds++;
                    break;
                }
            }
        }
        ref_seen = ref_now;
        if (hold_flow >= 0 && (c >= hold_until || ((top->ev_restart >> hold_flow) & 1))) hold_flow = -1;

        // descriptor of this cycle
        top->desc_valid = 0;
        std::stable_sort(descs.begin(), descs.end(), [](const Desc& a, const Desc& b) { return a.cycle < b.cycle; });
        if (!descs.empty() && descs.front().cycle <= c && c > last_desc_cycle) {
            Desc d = descs.front();
            descs.pop_front();
            last_desc_cycle = c;
            top->desc_valid = 1;
            top->desc_flow = d.flow;
            top->desc_slot = d.slot;
            top->desc_arrival = d.arrival;
            top->desc_after = d.after;
            top->desc_pid = d.pid;
            top->desc_pcr_valid = d.pcr_valid;
            top->desc_pcr = d.pcr;
            top->desc_disc = d.disc;
            top->desc_lost = d.lost;
        }

        // reader
        top->rel_take = 0;
        top->rel_start = 0;
        if (reader == 0 && c >= free_at && c >= stall_until && top->rel_valid && hold_flow < 0) {
            if (!take_armed && chance(1.0 / 120.0)) {
                stall_until = c + irand(1500, 6000);
                stalls++;
            } else if (!take_armed) {
                take_armed = true;
                take_at = c + irand(0, 3);
            }
            if (take_armed && c >= take_at) {
                top->rel_take = 1;
                take_armed = false;
                takes++;
                fl[top->rel_flow].outstanding--;
                if (top->rel_drop) {
                    drops++;
                    free_at = c + 1;
                } else {
                    reader = 1;
                    start_at = c + irand(5, 60);
                }
            }
        } else if (reader == 1 && c >= start_at) {
            top->rel_start = 1;
            reader = 0;
            free_at = c + irand(1, 80);
        }

        top->ts_now = (uint32_t)ts;
        top->flow_active = active;
        top->flush = flush;
        top->clk = 0;
        top->eval();

        // LOG: inputs of this cycle and the registers seen in it
        std::vector<std::string> f;
        char b[64];
        auto add = [&](const char* k, uint64_t v) {
            snprintf(b, sizeof b, "%s=%llx", k, (unsigned long long)v);
            f.push_back(b);
        };
        add("ts", (uint32_t)ts);
        add("act", active);
        add("fl", flush);
        add("tk", top->rel_take);
        add("st", top->rel_start);
        add("dv", top->desc_valid);
        if (top->desc_valid) {
            add("df", top->desc_flow);
            add("ds", top->desc_slot);
            add("da", top->desc_arrival);
            add("dn", top->desc_after);
            add("dp", top->desc_pid);
            add("dq", top->desc_pcr_valid);
            add("dr", top->desc_pcr);
            add("dd", top->desc_disc);
            add("dl", top->desc_lost);
        }
        add("rv", top->rel_valid);
        add("rf", top->rel_flow);
        add("rs", top->rel_slot);
        add("rd", top->rel_drop);
        add("late", top->late);
        add("lx", top->line_exact);
        add("lcn", top->line_count);
        add("lrm", top->line_rem);
        add("lg", top->line_gap);
        add("llo", top->line_lost);
        add("lsz", top->line_size);
        add("lan", top->line_anchor);
        add("lah", top->line_ahead);
        add("lcy", top->line_carry);
        add("lod", top->line_owed);
        add("busy", top->busy);
        add("fd", top->flush_done);
        add("eu", top->ev_underflow);
        add("ej", top->ev_reject);
        add("es", top->ev_restart);
        add("run", top->st_running);
        add("lck", top->st_locked);
        add("al", top->st_aligned);
        add("rt", top->rc_tick);
        for (int g = 0; g < N; g++) {
            std::string s = std::to_string(g);
            add(("rate" + s).c_str(), get(top->st_rate.data(), 32 * g, 32));
            add(("env" + s).c_str(), get(top->st_envelope.data(), 32 * g, 32));
            add(("ref" + s).c_str(), get(top->st_ref.data(), 26 * g, 26));
            add(("rc" + s).c_str(), get(top->rc_int.data(), 42 * g, 42));
        }
#define ANCHORS(G)                                                                        \
    add("a0v" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__a0v); \
    add("a0s" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__a0s); \
    add("a0r" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__a0r); \
    add("a1v" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__a1v); \
    add("a1s" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__a1s); \
    add("a1r" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__a1r); \
    add("pb" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__probe); \
    add("ow" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__owed); \
    add("owv" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__owed_valid); \
    add("owh" #G, r->cg_recovery__DOT__u_pace__DOT__g_flow__BRA__##G##__KET____DOT__owed_half);
        ANCHORS(0)
        ANCHORS(1)
        ANCHORS(2)
        ANCHORS(3)
        for (int g = 0; g < N; g++) {
            std::string s = std::to_string(g);
            add(("gn" + s).c_str(), (PACE(gap_n) >> (2 * g)) & 3);
            add(("go" + s).c_str(), (PACE(gap_old) >> (5 * g)) & 31);
            add(("gw" + s).c_str(), (PACE(gap_new) >> (5 * g)) & 31);
            add(("fr" + s).c_str(), (PACE(fresh) >> (6 * g)) & 63);
            add(("rq" + s).c_str(), (PACE(ref_queued) >> g) & 1);
            add(("rsl" + s).c_str(), (PACE(ref_slot) >> (5 * g)) & 31);
            add(("lv" + s).c_str(), (PACE(line_valid) >> g) & 1);
            add(("lc" + s).c_str(), (PACE(line_clean) >> g) & 1);
            add(("bl" + s).c_str(), (PACE(backlog) >> (7 * g)) & 127);
            add(("dl" + s).c_str(), (PACE(due_line) >> g) & 1);
            add(("dc" + s).c_str(), (PACE(due_count) >> (6 * g)) & 63);
        }
        std::string line;
        for (size_t i = 0; i < f.size(); i++) {
            if (i >= prev_fields.size() || f[i] != prev_fields[i]) {
                line += " ";
                line += f[i];
            }
        }
        fprintf(out, "%llu%s\n", (unsigned long long)c, line.c_str());
        prev_fields = f;
        rejects += __builtin_popcount(top->ev_reject);
        restarts += __builtin_popcount(top->ev_restart);
        underflows += __builtin_popcount(top->ev_underflow);

        top->clk = 1;
        top->eval();
    }
    fclose(out);
    printf("seed %llu: %llu cycles, %d takes (%d drops), %d restarts, %d rejects, %d underflows, %d source pauses, "
           "%d long losses, %d reader stalls, %d reader holds for a restart\n",
           (unsigned long long)seed, (unsigned long long)cycles, takes, drops, restarts, rejects, underflows, pauses,
           long_losses, stalls, holds);
    top->final();
    delete top;
    return 0;
}
