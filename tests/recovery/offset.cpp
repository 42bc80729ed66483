// Drives pcr_offset with packets in service, header rows and recovery state, and logs every cycle for the model comparison.
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "Vpcr_offset.h"
#include "Vpcr_offset___024root.h"
#include "verilated.h"

static const int N = 4;
static const int ENTRIES = 8;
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

static uint64_t pcr_ticks(uint64_t pcr) { return (pcr >> 9) * 300 + (pcr & 0x1FF); }

// Place of n packet times in ticks, rounded as the unit rounds it
static int64_t place_ticks(int n, uint32_t pkt_ticks) {
    int64_t stride = (int64_t)n * (int64_t)((pkt_ticks & 0xFFFF) * 135);
    return (stride >> 10) + ((stride >> 9) & 1);
}

struct Packet {
    int flow, index, pid;
    bool present, disc, af, pcr_flag;
    int af_length;
    uint64_t pcr;
    uint32_t words[4];
};

// TS header: bytes 0 to 15 in words of four, byte 0 in bits 7:0
static void encode(Packet& p, std::mt19937_64& rng) {
    uint8_t b[16];
    for (int i = 0; i < 16; i++) b[i] = (uint8_t)rng();
    uint64_t base = p.pcr >> 9;
    unsigned ext = p.pcr & 0x1FF;
    b[0] = 0x47;
    b[1] = (b[1] & 0xE0) | ((p.pid >> 8) & 0x1F);
    b[2] = p.pid & 0xFF;
    b[3] = (b[3] & 0xCF) | (p.af ? 0x20 : 0) | 0x10;
    b[4] = (uint8_t)p.af_length;
    b[5] = (b[5] & 0x6F) | (p.disc ? 0x80 : 0) | (p.pcr_flag ? 0x10 : 0);
    b[6] = (base >> 25) & 0xFF;
    b[7] = (base >> 17) & 0xFF;
    b[8] = (base >> 9) & 0xFF;
    b[9] = (base >> 1) & 0xFF;
    b[10] = ((base & 1) << 7) | 0x7E | ((ext >> 8) & 1);
    b[11] = ext & 0xFF;
    for (int w = 0; w < 4; w++)
        p.words[w] = b[4 * w] | (b[4 * w + 1] << 8) | (b[4 * w + 2] << 16) | ((uint32_t)b[4 * w + 3] << 24);
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = argc > 1 ? strtoull(argv[1], nullptr, 0) : 1;
    uint64_t cycles = argc > 2 ? strtoull(argv[2], nullptr, 0) : 200000;
    const char* path = argc > 3 ? argv[3] : "offset_trace.txt";
    std::mt19937_64 rng(seed);
    auto irand = [&](int a, int b) { return std::uniform_int_distribution<int>(a, b)(rng); };
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; };

    Vpcr_offset* top = new Vpcr_offset;
    auto* r = top->rootp;
    FILE* out = fopen(path, "w");

    // CONFIGURATION AND RECOVERY STATE
    uint64_t rc[N];
    int64_t ref[N];
    bool aligned[N];
    uint32_t pcr_pid[N], target_delay[N], pkt_ticks[N];
    int64_t pid_off[N][8], shift[N][8];
    bool known[N][8];
    int pids[N][8];
    for (int f = 0; f < N; f++) {
        rc[f] = ((uint64_t)rng()) % PCR_MOD;
        if (f == 1) rc[f] = PCR_MOD - 300 * 50;
        ref[f] = irand(-3000, 3000);
        aligned[f] = chance(0.5);
        pcr_pid[f] = irand(0x20, 0x1FFE);
        target_delay[f] = irand(100, 20000);
        // Packet times of the cg_recovery harness, of the partition, the longest with a place on the line, and
        // too long for one
        pkt_ticks[f] = f == 0 ? irand(140, 165) : f == 1 ? irand(7800, 8100) : f == 2 ? irand(60000, 65535)
                                                                                      : irand(65536, 1048575);
        for (int k = 0; k < 8; k++) {
            pids[f][k] = (k == 0) ? (int)pcr_pid[f] : (k < 4) ? 0x200 + 0x10 * f + k : irand(0, 0x1FFF);
            pid_off[f][k] = irand(-400000, 400000);
            shift[f][k] = 0;
            known[f][k] = false;
        }
        put(top->cfg_target_delay.data(), 24 * f, 24, target_delay[f]);
        put(top->cfg_pkt_ticks.data(), 20 * f, 20, pkt_ticks[f]);
        top->cfg_pcr_pid = (top->cfg_pcr_pid & ~(0x1FFFULL << (13 * f))) | ((uint64_t)pcr_pid[f] << (13 * f));
        fprintf(out, "cfg %d %x %x %x\n", f, pcr_pid[f], target_delay[f], pkt_ticks[f]);
    }

    // RESET
    top->rst_n = 0;
    for (int i = 0; i < 4; i++) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    top->rst_n = 1;

    // reader: 0 idle, 1 in service
    int reader = 0;
    uint64_t take_at = 10, row0_at = 0, start_at = 0, restart_at = 0;
    Packet pk{};
    uint32_t late = 0;
    bool line_exact = false;
    int line_count = 0;
    int line_rem = 0;
    bool line_gap = false;
    bool line_anchor = false;
    int line_lost = 0, line_size = 0;
    // whole packet times that each flow's stretch after a loss puts between the schedule and the line
    int stretch_count[N] = {0, 0, 0, 0};
    uint8_t active = 0xF, flush = 0, restart = 0, tick = 0;
    int inactive_left[N] = {0, 0, 0, 0}, flush_left[N] = {0, 0, 0, 0};
    int packets = 0, with_pcr = 0, drops = 0;
    std::vector<std::string> prev_fields;

    for (uint64_t c = 0; c < cycles; c++) {
        // recovery state: rc ticks, restarts with a reload, references, lateness
        for (int f = 0; f < N; f++) {
            if ((tick >> f) & 1) rc[f] = pcr_form(pcr_ticks(rc[f]) + 1);
        }
        tick = 0;
        restart = 0;
        for (int f = 0; f < N; f++) {
            if (chance(0.2)) tick |= 1 << f;
            bool pulse = chance(1.0 / 30000.0) || (reader == 1 && f == pk.flow && c == restart_at);
            if (pulse) {
                restart |= 1 << f;
                rc[f] = pcr_form(pcr_ticks(rc[f]) + (chance(0.5) ? irand(1, 20) : irand(70000, 900000)));
                aligned[f] = false;
                ref[f] = 0;
            }
            if (chance(1.0 / 3000.0)) {
                aligned[f] = true;
                ref[f] = irand(-3000, 3000);
            }
            if (inactive_left[f] > 0) inactive_left[f]--;
            else if (chance(1.0 / 40000.0)) inactive_left[f] = irand(1, 80);
            if (flush_left[f] > 0) flush_left[f]--;
            else if (chance(1.0 / 40000.0)) flush_left[f] = irand(1, 40);
        }
        active = 0;
        flush = 0;
        for (int f = 0; f < N; f++) {
            if (inactive_left[f] == 0) active |= 1 << f;
            if (flush_left[f] > 0) flush |= 1 << f;
        }
        // The lateness holds from the take to the second header row, as the clock's ticks would move it.
        bool late_moves = reader == 0 || c > row0_at + 2;
        if (late_moves && chance(0.05))
            late = chance(0.1) ? (uint32_t)(rng() & 0x3FFFFFF) : ((irand(0, 400) << 10) | irand(0, 1023));

        // packet in service
        top->take = 0;
        top->hdr_row0 = 0;
        top->hdr_row1 = 0;
        top->start = 0;
        top->start_error = 0;
        top->hdr_even = (uint32_t)rng();
        top->hdr_odd = (uint32_t)rng();
        top->hdr_double = chance(0.01);
        if (reader == 0 && c >= take_at) {
            int f = irand(0, N - 1);
            int k = chance(0.9) ? irand(0, 2) : irand(3, 7);
            pk = Packet{};
            pk.flow = f;
            pk.index = k;
            pk.pid = pids[f][k];
            pk.af = !chance(0.05);
            pk.af_length = chance(0.05) ? 0 : irand(7, 183);
            pk.pcr_flag = !chance(0.2);
            pk.disc = chance(0.03);
            pk.present = pk.af && pk.af_length != 0 && pk.pcr_flag;
            line_exact = chance(0.5);
            line_count = chance(0.8) ? irand(-3, 4) : chance(0.5) ? irand(-32, 31) : irand(-64, 63);
            line_rem = chance(0.6) ? 0 : chance(0.5) ? irand(0, 3000) : irand(0, 32767);
            // Losses of one frame counted as the frame before, of several, and of unknown size or saturated
            line_gap = chance(0.15);
            line_size = chance(0.1) ? 0 : irand(1, 7);
            line_lost = chance(0.7) ? line_size : chance(0.8) ? line_size * irand(1, 12) : irand(1, 255);
            if (chance(0.02)) line_lost = 255;
            if (line_gap) stretch_count[f] = irand(-7, 7);
            line_anchor = chance(0.1);
            top->take = 1;
            top->take_flow = f;
            reader = 1;
            row0_at = c + irand(7, 8);
            // Now and then the packet starts before its place on the line is complete.
            start_at = chance(0.1) ? row0_at + irand(5, 25) : c + irand(55, 70);
            // Some restarts come in the two cycles after the second header row, where the unit has measured the
            // packet's distance but not yet decided to learn it.
            restart_at = !chance(0.05) ? 0 : chance(0.5) ? row0_at + irand(3, 4) : c + irand(1, start_at - c);
            packets++;
            with_pcr += pk.present;
        } else if (reader == 1) {
            // PCR from the clock at the first header row: on the flow's own line, on the place that the line gives,
            // or whole packet times beside the PID's offset, for the search
            if (c == row0_at) {
                int f = pk.flow, k = pk.index;
                int64_t target = (int64_t)pcr_ticks(rc[f]) - (late >> 10);
                if (k == 0 && aligned[f]) {
                    target -= ref[f] + target_delay[f];
                    target -= chance(0.5) ? irand(0, 200)
                                          : place_ticks(irand(-33, 33), pkt_ticks[f]) + irand(-20, 20);
                    if (chance(0.1)) target += irand(-30000, 30000);
                } else if (line_exact && pkt_ticks[f] < (1u << 16)) {
                    int x = irand(0, 200);
                    target += pid_off[f][k] - x;
                    shift[f][k] = place_ticks(line_count, pkt_ticks[f]) - line_rem - x;
                    known[f][k] = true;
                } else if (known[f][k] && chance(0.5)) {
                    // the flow's stretch count, so that later PCRs of the stretch agree with the first
                    // now and then beyond what the losses allow, which the stretch must refuse
                    int beyond = chance(0.2) ? irand(7, 12) * (chance(0.5) ? 1 : -1) : 0;
                    int64_t near = place_ticks(stretch_count[f] + beyond, pkt_ticks[f]) + irand(-22, 22);
                    target += pid_off[f][k] - (near - shift[f][k]);
                } else if (known[f][k] && chance(0.5)) {
                    int64_t near = place_ticks(chance(0.7) ? irand(0, 7) : irand(8, 33), pkt_ticks[f]) * (chance(0.5) ? 1 : -1) + irand(-22, 22);
                    target += pid_off[f][k] - (near - shift[f][k]);
                } else if (known[f][k] && chance(0.3)) {
                    // a time base that jumped by a multiple of 2^20 ticks plus whole packet times
                    int64_t near = place_ticks(irand(-6, 6), pkt_ticks[f]) + irand(-10, 10);
                    target += pid_off[f][k] - (near - shift[f][k]) + ((int64_t)irand(1, 4000) << 20);
                } else {
                    target += pid_off[f][k] - irand(0, 200);
                }
                if (chance(0.03)) target += irand(-200000, 200000);
                pk.pcr = pcr_form((uint64_t)((target % (int64_t)PCR_MOD + (int64_t)PCR_MOD) % (int64_t)PCR_MOD));
                if (chance(0.02)) pk.pcr = (pk.pcr & ~0x1FFULL) | irand(300, 511);
                encode(pk, rng);
                top->hdr_row0 = 1;
                top->hdr_even = pk.words[0];
                top->hdr_odd = pk.words[1];
            } else if (c == row0_at + 2) {
                top->hdr_row1 = 1;
                top->hdr_even = pk.words[2];
                top->hdr_odd = pk.words[3];
            } else if (c == start_at) {
                top->start = 1;
                top->start_error = chance(0.02);
                reader = 0;
                take_at = c + irand(48, 200);
            }
        }
        drops += __builtin_popcount(restart | flush | (~active & 0xF));

        for (int f = 0; f < N; f++) {
            put(top->rc_int.data(), 42 * f, 42, rc[f]);
            put(top->st_ref.data(), 26 * f, 26, (uint64_t)ref[f] & ((1ULL << 26) - 1));
        }
        top->st_aligned = 0;
        for (int f = 0; f < N; f++) top->st_aligned |= aligned[f] << f;
        top->rc_tick = tick;
        top->late = late;
        top->line_exact = line_exact;
        top->line_count = line_count & 63;
        top->line_rem = line_rem;
        top->line_gap = line_gap;
        top->line_lost = line_lost;
        top->line_size = line_size;
        top->line_anchor = line_anchor;
        top->flow_active = active;
        top->flush = flush;
        top->ev_restart = restart;
        top->clk = 0;
        top->eval();

        // LOG: inputs of this cycle, the tag, and the table as registered
        std::vector<std::string> fields;
        char b[64];
        auto add = [&](const char* k, uint64_t v) {
            snprintf(b, sizeof b, "%s=%llx", k, (unsigned long long)v);
            fields.push_back(b);
        };
        add("tk", top->take);
        add("tf", top->take_flow);
        add("r0", top->hdr_row0);
        add("r1", top->hdr_row1);
        add("dbl", top->hdr_double);
        add("st", top->start);
        add("se", top->start_error);
        add("pid", pk.pid);
        add("pr", pk.present);
        add("dc", pk.disc);
        add("pcr", pk.pcr);
        add("late", late);
        add("lx", line_exact);
        add("lcn", line_count & 63);
        add("lrm", line_rem);
        add("lg", line_gap);
        add("llo", line_lost);
        add("lsz", line_size);
        add("lan", line_anchor);
        add("act", active);
        add("fl", flush);
        add("rs", restart);
        add("rt", tick);
        add("al", top->st_aligned);
        for (int f = 0; f < N; f++) {
            std::string s = std::to_string(f);
            add(("rc" + s).c_str(), rc[f]);
            add(("ref" + s).c_str(), (uint64_t)ref[f] & ((1ULL << 26) - 1));
        }
        add("tag", (uint32_t)top->tag & 0xFFFFFFF);
        add("ev", r->pcr_offset__DOT__ent_valid);
        add("vic", r->pcr_offset__DOT__next_victim);
        for (int e = 0; e < ENTRIES; e++) {
            std::string s = std::to_string(e);
            add(("ef" + s).c_str(), (r->pcr_offset__DOT__ent_flow >> (2 * e)) & 3);
            add(("ep" + s).c_str(), get(r->pcr_offset__DOT__ent_pid.data(), 13 * e, 13));
            add(("eo" + s).c_str(), get(r->pcr_offset__DOT__ent_off.data(), 32 * e, 32));
        }
        std::string line;
        for (size_t i = 0; i < fields.size(); i++) {
            if (i >= prev_fields.size() || fields[i] != prev_fields[i]) {
                line += " ";
                line += fields[i];
            }
        }
        fprintf(out, "%llu%s\n", (unsigned long long)c, line.c_str());
        prev_fields = fields;

        top->clk = 1;
        top->eval();
    }
    fclose(out);
    printf("offset seed %llu: %llu cycles, %d packets, %d with a PCR, %d flow-cycles of restart, flush or stop\n",
           (unsigned long long)seed, (unsigned long long)cycles, packets, with_pcr, drops);
    top->final();
    delete top;
    return 0;
}
