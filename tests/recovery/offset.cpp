// Drives pcr_offset with packets in service, header rows and recovery state, and logs every cycle for the model comparison.
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vpcr_offset.h"
#include "Vpcr_offset___024root.h"
#include "verilated.h"

static const int N = 4;
static const int ENTRIES = 32;
static const int SLOTS = 21;
static const int PIDS = 16;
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

template <std::size_t W>
static uint64_t field(const VlWide<W>& w, int lsb, int width) {
    return get(w.data(), lsb, width);
}

static uint64_t field(uint64_t v, int lsb, int width) { return (v >> lsb) & ((1ULL << width) - 1); }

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

// Packet queued in a flow's buffer, and whether it follows a loss
struct Queued {
    int slot;
    bool lost;
};

struct Packet {
    int flow, index, pid;
    bool present, disc, af, pcr_flag;
    int af_length;
    uint64_t pcr;
    uint32_t words[4];
};

static int64_t signed_bits(uint64_t v, int width) {
    return (v >> (width - 1)) & 1 ? (int64_t)v - ((int64_t)1 << width) : (int64_t)v;
}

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
    int64_t pid_off[N][PIDS], shift[N][PIDS];
    bool known[N][PIDS];
    int pids[N][PIDS];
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
        for (int k = 0; k < PIDS; k++) {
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

    // queues of the flows, and what pace_acc hands over besides at each take
    std::deque<Queued> queue[N];
    int next_slot[N] = {0, 0, 0, 0};
    int take_slot = 0;
    int line_ahead = 0, line_owed = 0;
    bool line_carry = false;
    bool desc_valid = false, desc_pcr_valid = false, desc_disc = false;
    int desc_flow = 0, desc_slot = 0, desc_pid = 0, desc_lost = 0;
    uint64_t desc_pcr = 0;
    int arrivals = 0, steered = 0;
    uint64_t late_held_at = ~0ULL;
    uint64_t calm_until = 0;
    int late_held_flow = 0;

    // offset that the unit holds for a PID of a flow: the anchors' line for the aligned PCR PID, else its entry
    auto lookup = [&](int f, uint32_t pid, uint32_t& off) {
        if (pid == pcr_pid[f] && aligned[f]) {
            off = (uint32_t)(-(ref[f] + (int64_t)target_delay[f]));
            return true;
        }
        for (int e = 0; e < ENTRIES; e++) {
            if (!((r->pcr_offset__DOT__ent_valid >> e) & 1)) continue;
            if (((r->pcr_offset__DOT__ent_flow >> (2 * e)) & 3) != (uint32_t)f) continue;
            if (field(r->pcr_offset__DOT__ent_pid, 13 * e, 13) != pid) continue;
            off = (uint32_t)field(r->pcr_offset__DOT__ent_off, 32 * e, 32);
            return true;
        }
        return false;
    };

    for (uint64_t c = 0; c < cycles; c++) {
        // recovery state: rc ticks, restarts with a reload, references, lateness
        for (int f = 0; f < N; f++) {
            if ((tick >> f) & 1) rc[f] = pcr_form(pcr_ticks(rc[f]) + 1);
        }
        tick = 0;
        restart = 0;

        // A calm time without restarts, stops or flushes, with many PIDs and more exact places, fills the offset
        // table, so that offsets are not kept while every entry is in use and are kept again once one falls out
        // of use.
        bool calm = c < calm_until;
        if (!calm && (c == 50000 || chance(1.0 / 200000.0))) calm_until = c + irand(40000, 60000);
        for (int f = 0; f < N; f++) {
            if (chance(0.2)) tick |= 1 << f;
            bool pulse = (!calm && chance(1.0 / 30000.0)) || (reader == 1 && f == pk.flow && c == restart_at);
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
            else if (!calm && chance(1.0 / 40000.0)) inactive_left[f] = irand(1, 80);
            if (flush_left[f] > 0) flush_left[f]--;
            else if (!calm && chance(1.0 / 40000.0)) flush_left[f] = irand(1, 40);
        }
        active = 0;
        flush = 0;
        for (int f = 0; f < N; f++) {
            if (inactive_left[f] == 0) active |= 1 << f;
            if (flush_left[f] > 0) {
                flush |= 1 << f;
                queue[f].clear();
            }
        }

        // descriptor of this cycle, queued in its flow's next slot: PIDs with and without an entry, PCRs flagged,
        // out of range or after a loss
        desc_valid = false;
        bool late_held = c == late_held_at;
        if (late_held || chance(0.012)) {
            int f = late_held ? late_held_flow : irand(0, N - 1);
            if ((int)queue[f].size() < SLOTS && !((flush >> f) & 1)) {
                desc_valid = true;
                desc_flow = f;
                desc_slot = next_slot[f];
                next_slot[f] = (next_slot[f] + 1) % SLOTS;
                desc_pid = pids[f][chance(0.8) ? irand(0, 3) : irand(4, 7)];
                desc_pcr_valid = chance(0.6);
                desc_pcr = (uint64_t)rng() & ((1ULL << 42) - 1);
                if (!chance(0.03)) desc_pcr = (desc_pcr & ~0x1FFULL) | irand(0, 299);
                desc_disc = chance(0.05);
                desc_lost = chance(0.03) ? irand(1, 9) : 0;
                // a PCR of the flow's PID, now and then flagged, out of range, after a loss or of an unknown PID
                if (late_held) {
                    desc_pid = chance(0.85) ? pcr_pid[f] : pids[f][irand(4, 7)];
                    desc_pcr_valid = true;
                    desc_disc = chance(0.1);
                    desc_lost = chance(0.2) ? irand(1, 9) : 0;
                }
                queue[f].push_back(Queued{desc_slot, desc_lost != 0});
                arrivals++;
            }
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
        int queued_flow = irand(0, N - 1);
        for (int i = 0; i < N && queue[queued_flow].empty(); i++) queued_flow = (queued_flow + 1) % N;
        if (reader == 0 && c >= take_at && !queue[queued_flow].empty()) {
            int f = queued_flow;
            int k = calm ? irand(0, PIDS - 1) : chance(0.9) ? irand(0, 2) : irand(3, 7);
            pk = Packet{};
            pk.flow = f;
            pk.index = k;
            pk.pid = pids[f][k];
            pk.af = !chance(0.05);
            pk.af_length = chance(0.05) ? 0 : irand(7, 183);
            pk.pcr_flag = !chance(calm ? 0.05 : 0.35);
            pk.disc = chance(0.03);
            pk.present = pk.af && pk.af_length != 0 && pk.pcr_flag;
            line_exact = chance(calm ? 0.8 : 0.35);
            line_count = chance(0.8) ? irand(-3, 4) : chance(0.5) ? irand(-32, 31) : irand(-64, 63);
            line_rem = chance(0.6) ? 0 : chance(0.5) ? irand(0, 3000) : irand(0, 32767);
            // The head leaves its queue. Packets behind it up to the first that follows a loss share its stretch,
            // none from three losses on.
            Queued head = queue[f].front();
            queue[f].pop_front();
            take_slot = head.slot;
            int losses = head.lost, first = -1;
            for (size_t i = 0; i < queue[f].size(); i++) {
                if (!queue[f][i].lost) continue;
                losses++;
                if (first < 0) first = (int)i + 1;
            }
            line_ahead = losses >= 3 ? 0 : first >= 0 ? first : 31;
            if (chance(0.1)) line_ahead = irand(0, 31);

            // the nearer held PCR that the packet sees, and now and then a line_ahead on either side of it
            bool seen[2];
            int gap[2];
            for (int h = 0; h < 2; h++) {
                int held_slot = (int)field(r->pcr_offset__DOT__held_slot, 5 * (2 * f + h), 5);
                seen[h] = ((r->pcr_offset__DOT__held_valid >> (2 * f + h)) & 1) && held_slot != take_slot;
                gap[h] = (held_slot >= take_slot ? held_slot - take_slot : held_slot + SLOTS - take_slot) & 31;
            }
            bool held = seen[0] || seen[1];
            int tel_gap = seen[0] && (!seen[1] || gap[0] < gap[1]) ? gap[0] : gap[1];
            if (held && chance(0.2)) line_ahead = std::min(tel_gap + irand(0, 1), 31);

            // Losses of one frame counted as the frame before, of several, and of unknown size or saturated
            line_gap = head.lost || chance(0.15);
            line_size = chance(0.1) ? 0 : irand(1, 7);
            line_lost = chance(0.7) ? line_size : chance(0.8) ? line_size * irand(1, 12) : irand(1, 255);
            if (chance(0.02)) line_lost = 255;
            if (line_gap) stretch_count[f] = irand(-7, 7);
            // A packet of an open stretch with a held PCR behind it mostly has no exact place, so that its own
            // search and the held PCR's run side by side.
            bool open = line_gap || (((r->pcr_offset__DOT__stretch & ~r->pcr_offset__DOT__told) >> f) & 1);
            if (held && open && chance(0.6)) line_exact = false;
            // a head that an overdue anchor released, with the carries owed after the anchor's due time
            line_anchor = chance(held ? 0.35 : 0.15);
            line_carry = chance(line_anchor ? 0.6 : 0.1);
            line_owed = chance(0.7) ? irand(1, 6) : chance(0.6) ? irand(0, 31) : irand(24, 31);

            // With no PCR held, one now and then arrives before the header rows. It may be held but must not
            // search for this packet.
            if (!held && chance(0.3)) {
                late_held_at = c + irand(1, 6);
                late_held_flow = f;
            }
            top->take = 1;
            top->take_flow = f;
            reader = 1;
            row0_at = c + irand(7, 8);
            // Now and then the packet starts before its place on the line is complete.
            start_at = chance(0.1) ? row0_at + irand(5, 25) : c + irand(55, 70);
            // Some restarts come in the two cycles after the second header row, where the unit has measured the
            // packet's distance but not yet decided to learn it.
            restart_at = calm || !chance(0.05) ? 0 : chance(0.5) ? row0_at + irand(3, 4) : c + irand(1, start_at - c);
            packets++;
            with_pcr += pk.present;
        } else if (reader == 1) {
            // PCR from the clock at the first header row: on the flow's own line, on the place that the line gives,
            // or whole packet times beside the PID's offset, for the search
            if (c == row0_at) {
                int f = pk.flow, k = pk.index;

                // Now and then, in a stretch that has not been told its count, the flow's clock is set so that the
                // held PCR finds a count that the stretch allows, one beyond its bounds, or none between whole
                // packet times. The packet's own PCR then mostly cannot search, or is set to find the same count,
                // a later one, or one that the bounds refuse.
                bool open = line_gap || (((r->pcr_offset__DOT__stretch & ~r->pcr_offset__DOT__told) >> f) & 1);
                int sel = r->pcr_offset__DOT__held_sel;
                bool usable = ((r->pcr_offset__DOT__held_seen >> sel) & 1)
                              && ((r->pcr_offset__DOT__held_valid >> (2 * f + sel)) & 1);
                bool own_steered = false;
                int64_t own_want = 0;
                uint32_t own_off = 0;
                if (usable && open && chance(0.7)) {
                    int place = 2 * f + sel;
                    uint32_t tel_pid = (uint32_t)field(r->pcr_offset__DOT__held_pid, 13 * place, 13);
                    uint64_t tel_base = field(r->pcr_offset__DOT__held_base, 30 * place, 30);
                    uint64_t tel_ext = field(r->pcr_offset__DOT__held_ext, 9 * place, 9);
                    int gap = r->pcr_offset__DOT__tel_gap;
                    int owed = line_anchor && line_carry ? line_owed : 0;
                    uint64_t span = ((uint64_t)gap * ((pkt_ticks[f] & 0xFFFF) * 135)) & ((1ULL << 30) - 1);
                    int64_t span_ticks = (int64_t)((span >> 10) + ((span >> 9) & 1));
                    uint32_t off = 0;
                    bool have = lookup(f, tel_pid, off);
                    // A held PCR whose PID has no entry, or whose flow is not aligned, is steered by entry 0, which
                    // the unit reads for it, so that only the missing entry keeps it from searching.
                    if (!have && chance(0.5)) {
                        off = (uint32_t)field(r->pcr_offset__DOT__ent_off, 0, 32);
                        have = true;
                    }
                    if (have) {
                        int low = (int)signed_bits((r->pcr_offset__DOT__low >> (8 * f)) & 0xFF, 8);
                        int high = (int)signed_bits((r->pcr_offset__DOT__high >> (8 * f)) & 0xFF, 8);
                        low = std::max(low, -32);
                        high = std::min(high, 31);
                        // the count on the line less the carries owed, within the bounds
                        int m = irand(-12, 12);
                        if (low <= high && chance(0.7)) {
                            int line = irand(low, high);
                            if (std::abs(line - owed) <= 31) m = line - owed;
                        }
                        int64_t want = place_ticks(m, pkt_ticks[f]) + irand(-12, 12);
                        if (chance(0.15)) want += place_ticks(1, pkt_ticks[f]) / 2;
                        uint64_t held_ticks = tel_base * 300 + tel_ext;
                        uint32_t clock = (uint32_t)(want - (int64_t)off + (int64_t)held_ticks + (late >> 10) - span_ticks);
                        rc[f] = pcr_form(clock);
                        steered++;
                        // The packet's own PID is now and then swapped for one with an entry, whose learning
                        // shows which search placed it.
                        for (int e = 0; e < ENTRIES && pk.present && chance(0.5); e++) {
                            if (!((r->pcr_offset__DOT__ent_valid >> e) & 1)) continue;
                            if (((r->pcr_offset__DOT__ent_flow >> (2 * e)) & 3) != (uint32_t)f) continue;
                            uint32_t entry_pid = (uint32_t)field(r->pcr_offset__DOT__ent_pid, 13 * e, 13);
                            if (entry_pid == pcr_pid[f]) continue;
                            pk.pid = (int)entry_pid;
                            break;
                        }
                        if (pk.present && lookup(f, pk.pid, own_off) && chance(0.8)) {
                            int later = m + (m >= 0 ? 1 : -1) * irand(1, 3);
                            int refused = high - owed + irand(1, 3);
                            int own_m = chance(0.4) ? m : chance(0.7) || std::abs(refused) > 31 ? later : refused;
                            if (std::abs(own_m) <= 31) {
                                own_steered = true;
                                own_want = place_ticks(own_m, pkt_ticks[f]) + irand(-12, 12);
                            }
                        } else if (chance(0.6)) {
                            pk.pcr_flag = false;
                            pk.present = false;
                        }
                    }
                }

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
                if (own_steered) {
                    int64_t ticks = (int64_t)pcr_ticks(rc[f]) - (late >> 10) + (int64_t)own_off - own_want;
                    pk.pcr = pcr_form((uint64_t)((ticks % (int64_t)PCR_MOD + (int64_t)PCR_MOD) % (int64_t)PCR_MOD));
                }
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
        top->line_ahead = line_ahead;
        top->line_carry = line_carry;
        top->line_owed = line_owed;
        top->take_slot = take_slot;
        top->desc_valid = desc_valid;
        top->desc_flow = desc_flow;
        top->desc_slot = desc_slot;
        top->desc_pid = desc_pid;
        top->desc_pcr_valid = desc_pcr_valid;
        top->desc_pcr = desc_pcr;
        top->desc_disc = desc_disc;
        top->desc_lost = desc_lost;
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
        add("tks", take_slot);
        add("dv", desc_valid);
        if (desc_valid) {
            add("df", desc_flow);
            add("ds", desc_slot);
            add("dp", desc_pid);
            add("dq", desc_pcr_valid);
            add("dr", desc_pcr);
            add("dd", desc_disc);
            add("dl", desc_lost);
        }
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
        add("lah", line_ahead);
        add("lcy", line_carry);
        add("lod", line_owed);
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
        add("un", r->pcr_offset__DOT__used_now);
        add("ul", r->pcr_offset__DOT__used_last);
        add("sw", r->pcr_offset__DOT__sweep_count);
        add("hv", r->pcr_offset__DOT__held_valid);
        add("ho", r->pcr_offset__DOT__held_open);
        for (int place = 0; place < 2 * N; place++) {
            std::string s = std::to_string(place);
            uint64_t base = field(r->pcr_offset__DOT__held_base, 30 * place, 30);
            add(("hsl" + s).c_str(), field(r->pcr_offset__DOT__held_slot, 5 * place, 5));
            add(("hpd" + s).c_str(), field(r->pcr_offset__DOT__held_pid, 13 * place, 13));
            add(("hpc" + s).c_str(), (base << 9) | field(r->pcr_offset__DOT__held_ext, 9 * place, 9));
        }
        for (int e = 0; e < ENTRIES; e++) {
            std::string s = std::to_string(e);
            add(("ef" + s).c_str(), (r->pcr_offset__DOT__ent_flow >> (2 * e)) & 3);
            add(("ep" + s).c_str(), field(r->pcr_offset__DOT__ent_pid, 13 * e, 13));
            add(("eo" + s).c_str(), field(r->pcr_offset__DOT__ent_off, 32 * e, 32));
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
    printf("offset seed %llu: %llu cycles, %d packets, %d with a PCR, %d descriptors queued, %d clocks set for a "
           "held PCR, %d flow-cycles of restart, flush or stop\n",
           (unsigned long long)seed, (unsigned long long)cycles, packets, with_pcr, arrivals, steered, drops);
    top->final();
    delete top;
    return 0;
}
