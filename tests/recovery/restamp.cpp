// Feeds pcr_restamp with packets and signed tags from a model of the output FIFO, and logs each packet's PCR in and out.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "Vpcr_restamp.h"
#include "Vpcr_restamp___024root.h"
#include "verilated.h"

static const int WORDS = 47;
static const uint64_t PCR_MOD = 300ULL << 33;

struct Word {
    uint32_t data;
    bool first, last;
    int packet;
};

struct Packet {
    uint64_t pcr;
    bool present, error;
    uint32_t tag;
    int flow;
};

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = argc > 1 ? strtoull(argv[1], nullptr, 0) : 1;
    int count = argc > 2 ? atoi(argv[2]) : 3000;
    const char* path = argc > 3 ? argv[3] : "restamp_trace.txt";
    std::mt19937_64 rng(seed);
    auto irand = [&](int a, int b) { return std::uniform_int_distribution<int>(a, b)(rng); };
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; };

    Vpcr_restamp* top = new Vpcr_restamp;
    auto* r = top->rootp;
    FILE* out = fopen(path, "w");

    // PACKETS: PCR, signed tag over its whole range, error mark
    std::vector<Packet> packets(count);
    std::deque<Word> source;
    for (int p = 0; p < count; p++) {
        Packet& k = packets[p];
        k.pcr = (((uint64_t)rng() % (1ULL << 33)) << 9) | (chance(0.03) ? irand(300, 511) : irand(0, 299));
        if (chance(0.1)) k.pcr = ((((1ULL << 33) - 1 - irand(0, 3)) << 9) | irand(0, 299));
        if (chance(0.1)) k.pcr = ((uint64_t)irand(0, 3) << 9) | irand(0, 299);
        bool af = !chance(0.05), flag = !chance(0.05);
        int af_length = chance(0.05) ? 0 : irand(7, 183);
        k.present = af && flag && af_length != 0;
        k.error = chance(0.03);
        int64_t late = chance(0.2) ? irand(0, (1 << 26) - 1) : irand(0, 200 << 10);
        int64_t corr = chance(0.2) ? irand(-(1 << 16), (1 << 16) - 1) : irand(-300, 300);
        if (chance(0.05)) corr = chance(0.5) ? -(1 << 16) : (1 << 16) - 1;
        if (chance(0.05)) late = chance(0.5) ? 0 : (1 << 26) - 1;
        k.tag = (uint32_t)((late + corr * 1024) & 0xFFFFFFF);
        k.flow = irand(0, 3);
        uint8_t b[188];
        for (int i = 0; i < 188; i++) b[i] = (uint8_t)rng();
        uint64_t base = k.pcr >> 9;
        unsigned ext = k.pcr & 0x1FF;
        b[0] = 0x47;
        b[3] = (b[3] & 0xCF) | (af ? 0x20 : 0) | 0x10;
        b[4] = (uint8_t)af_length;
        b[5] = (b[5] & 0xEF) | (flag ? 0x10 : 0);
        b[6] = (base >> 25) & 0xFF;
        b[7] = (base >> 17) & 0xFF;
        b[8] = (base >> 9) & 0xFF;
        b[9] = (base >> 1) & 0xFF;
        b[10] = ((base & 1) << 7) | 0x7E | ((ext >> 8) & 1);
        b[11] = ext & 0xFF;
        for (int w = 0; w < WORDS; w++) {
            uint32_t d = b[4 * w] | (b[4 * w + 1] << 8) | (b[4 * w + 2] << 16) | ((uint32_t)b[4 * w + 3] << 24);
            source.push_back(Word{d, w == 0, w == WORDS - 1, p});
        }
    }

    // RESET
    top->rst_n = 0;
    top->check_rst_n = 0;
    for (int i = 0; i < 4; i++) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    top->rst_n = 1;
    top->check_rst_n = 1;

    // OUTPUT FIFO
    // The core side writes up to two words a modulator cycle, faster than they are read, and pauses only
    // among the first words of a packet, where it makes pcr_restamp wait.
    std::deque<Word> fifo;
    int out_word = -1, out_packet = -1, done = 0;
    uint64_t out_base = 0;
    unsigned out_ext = 0;
    int hold = 0;
    int pushed = 0;
    for (uint64_t c = 0; done < count && c < (uint64_t)count * 400; c++) {
        int position = pushed % WORDS;
        if (hold > 0) hold--;
        else if (position >= 1 && position <= 6 && chance(0.05)) hold = irand(1, 300);
        for (int k = 0; k < 2 && hold == 0 && !source.empty() && fifo.size() < 16; k++) {
            fifo.push_back(source.front());
            source.pop_front();
            pushed++;
            if (pushed % WORDS == 1) break;
        }
        top->rd_count = fifo.size();
        if (!fifo.empty()) {
            const Word& w = fifo.front();
            const Packet& k = packets[w.packet];
            top->rd_data = w.data;
            top->rd_first = w.first;
            top->rd_last = w.last;
            top->rd_first_seen = w.first;
            top->rd_flow = k.flow;
            top->rd_error = k.error;
            top->rd_late = k.tag;
        } else {
            top->rd_first = 0;
            top->rd_last = 0;
            top->rd_first_seen = 0;
        }
        top->clk = 0;
        top->eval();
        bool pop = top->rd_pop && !fifo.empty();

        // output words 1 and 2 hold the PCR field
        if (top->out_valid) {
            if (top->out_first) {
                out_word = 0;
                out_packet++;
            } else {
                out_word++;
            }
            uint32_t d = top->out_data;
            if (out_word == 1) {
                out_base = ((uint64_t)((d >> 16) & 0xFF) << 25) | ((uint64_t)((d >> 24) & 0xFF) << 17);
            } else if (out_word == 2) {
                out_base |= ((uint64_t)(d & 0xFF) << 9) | ((uint64_t)((d >> 8) & 0xFF) << 1) | ((d >> 23) & 1);
                out_ext = (((d >> 16) & 1) << 8) | ((d >> 24) & 0xFF);
                const Packet& k = packets[out_packet];
                fprintf(out, "%d %llx %d %d %x %d %llx\n", out_packet, (unsigned long long)k.pcr, k.present,
                        k.error, k.tag, (int)r->pcr_restamp__DOT__start_wait,
                        (unsigned long long)((out_base << 9) | out_ext));
                done++;
            }
        }

        top->clk = 1;
        top->eval();
        if (pop) fifo.pop_front();
    }
    fclose(out);
    printf("restamp seed %llu: %d packets out of %d\n", (unsigned long long)seed, done, count);
    top->final();
    delete top;
    return done == count ? 0 : 1;
}
