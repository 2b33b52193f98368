#include "Vpsx_qm.h"
#include "verilated.h"

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

// BIT ACCESS

template <typename T>
static void put(T& v, int lsb, int width, uint64_t val) {
    uint64_t mask = width >= 64 ? ~0ull : ((1ull << width) - 1);
    v = (T)((v & ~(T)(mask << lsb)) | (T)((val & mask) << lsb));
}
template <std::size_t N>
static void put(VlWide<N>& v, int lsb, int width, uint64_t val) {
    for (int i = 0; i < width; i++) {
        int b = lsb + i;
        uint32_t m = 1u << (b % 32);
        if ((val >> i) & 1) v[b / 32] |= m; else v[b / 32] &= ~m;
    }
}
template <typename T>
static uint64_t get(const T& v, int lsb, int width) {
    uint64_t mask = width >= 64 ? ~0ull : ((1ull << width) - 1);
    return ((uint64_t)v >> lsb) & mask;
}
template <std::size_t N>
static uint64_t get(const VlWide<N>& v, int lsb, int width) {
    uint64_t r = 0;
    for (int i = 0; i < width; i++) {
        int b = lsb + i;
        r |= (uint64_t)((v[b / 32] >> (b % 32)) & 1) << i;
    }
    return r;
}

// CONTAINERS

using Beat = std::array<uint32_t, 8>;          // word 7 holds bits 255:224
using Container = std::array<Beat, 4>;

static uint16_t crc16_48(uint64_t h48) {
    uint16_t crc = 0xFFFF;
    for (int i = 47; i >= 0; i--) {
        int fb = ((crc >> 15) & 1) ^ ((h48 >> i) & 1);
        crc = (uint16_t)(crc << 1);
        if (fb) crc ^= 0x1021;
    }
    return crc;
}

static uint64_t make_header(int tag, int seq, int len, bool sof, bool eof) {
    uint64_t h = ((uint64_t)tag << 56) | ((uint64_t)(seq & 0xFFFF) << 40) |
                 ((uint64_t)len << 33) | ((uint64_t)sof << 32) | ((uint64_t)eof << 31) |
                 (1ull << 29);
    return h | crc16_48(h >> 16);
}

static uint64_t header_of(const Container& c) { return ((uint64_t)c[0][7] << 32) | c[0][6]; }

static void set_header(Container& c, uint64_t h) {
    c[0][7] = (uint32_t)(h >> 32);
    c[0][6] = (uint32_t)h;
}

static uint64_t retag(uint64_t h, int tag) {
    h = (h & ~(0xFFull << 56) & ~0xFFFFull) | ((uint64_t)tag << 56);
    return h | crc16_48(h >> 16);
}

static uint32_t mix(uint64_t x) {
    x ^= x >> 33; x *= 0xff51afd7ed558ccdull; x ^= x >> 33; x *= 0xc4ceb9fe1a85ec53ull; x ^= x >> 33;
    return (uint32_t)x;
}

static Container make_container(uint64_t source, int tag, int seq, int len, bool sof, bool eof) {
    Container c{};
    for (int b = 0; b < 4; b++)
        for (int w = 0; w < 8; w++)
            c[b][w] = mix((source << 40) ^ ((uint64_t)seq << 8) ^ (uint64_t)(b * 8 + w));
    set_header(c, make_header(tag, seq, len, sof, eof));
    return c;
}

// TEST STATE

struct Options {
    std::string test = "all";
    std::string inject;
    uint32_t seed = 1;
    long cycles = 60000;
    int flush_every = 1;
};

static int g_pass = 0, g_fail = 0;
static Options opt;

#define CHECK(cond, ...)                                                     \
    do {                                                                     \
        if (cond) {                                                          \
            g_pass++;                                                        \
        } else {                                                             \
            g_fail++;                                                        \
            if (g_fail < 20) { printf("FAIL %s:%d: ", __FILE__, __LINE__);   \
                               printf(__VA_ARGS__); printf("\n"); }          \
        }                                                                    \
    } while (0)

struct Expect {
    Container ctn;
    bool droppable;
};

struct Frame {
    std::vector<Container> ctns;
    bool complete;
    int client;
};

struct Bench {
    Vpsx_qm* dut;
    long cycle = 0;
    std::mt19937 rng;

    // SRAM 0 expectations per queue
    std::vector<std::deque<Expect>> line_expect = std::vector<std::deque<Expect>>(512);
    std::vector<int> sched_count = std::vector<int>(512, 0);
    long l2l_skipped = 0;
    long line_delivered = 0;

    // SRAM 1 expectations per queue
    std::vector<std::deque<Frame>> client_expect = std::vector<std::deque<Frame>>(512);
    long client_frames_delivered = 0;
    long client_frames_skipped = 0;
    std::array<long, 2> port_frames_delivered{};

    // cross-connect view of the testbench, by {port, tag}
    struct Xc { bool valid, to_line; int client, tag; };
    std::vector<Xc> xc = std::vector<Xc>(512, Xc{false, false, 0, 0});

    // SEGMENTERS
    struct SegFrame { int qid; int count; uint64_t id; };
    struct Ready { int qid; int last; Container ctn; };
    struct Seg {
        std::deque<SegFrame> todo;
        std::deque<Ready> ready;                       // admitted containers
        int adm_state = 0;                             // 0 idle, 1 requesting
        SegFrame cur{};
        int beats_left = 0;
        int slot = 0;                                  // bank slot of the head container
        std::array<Container, 4> bank{};               // this client's rows of the bank
        int seq = 0;
        bool in_reset = false;
        long reset_from = -1, reset_until = -1;        // cycles with cli_rst_n low, when scheduled
        long refused = 0;
        long admitted_frames = 0;
        std::vector<long> admitted_cycles;             // cycle of every admission answer taken
        long answers_in_reset = 0;                     // admissions answered while in reset
        bool resetting(long t) const { return t >= reset_from && t < reset_until; }
    };
    std::array<Seg, 8> seg;
    uint64_t frame_ids = 1;
    Beat bank_q{};                                     // registered read of the bank

    // DEFRAMERS
    struct Lrx {
        std::deque<Container> todo;
        int beat = -1;
        Container cur{};
        int gap = 0;
        int min_gap = 19;
        std::array<int, 256> seq{};
    };
    std::array<Lrx, 2> lrx;
    std::array<bool, 2> flush_now{};

    // SCHEDULERS
    struct Decision { bool idle; int qid; long cycle; };
    struct Sched {
        int slot_timer = 20;
        bool enabled = true;
        std::deque<Decision> pending;
        int beat = 0;
        Container got{};
        int period_min = 19, period_max = 21;
        std::vector<int> services;
        std::vector<int> first;           // served ahead of the others
        size_t turn = 0;
    };
    std::array<Sched, 2> sched;
    long max_deq_latency = 0;

    // REASSEMBLERS
    struct Rsm {
        int occupancy = 0;
        int capacity = 2;
        int drain_timer = 0;
        int drain_period = 51;
        bool in_frame = false;
        int qid = -1;
        std::vector<Container> frame;
        int beat = -1;
        int slot = 0;                     // bank slot of the next container
        Container cur{};
        bool space_enable = true;
    };
    std::array<Rsm, 8> rsm;

    explicit Bench(uint32_t seed) : rng(seed) {
        dut = new Vpsx_qm;
        dut->clk = 0;
        dut->rst_n = 0;
        dut->cli_rst_n = 0xFF;
        dut->rsm_space = 0;
        dut->eval();
        for (int i = 0; i < 4; i++) step_raw();
        dut->rst_n = 1;
        dut->eval();
        for (int i = 0; i < 600; i++) tick();
        for (auto& s : sched) for (int v = 0; v < 256; v++) s.services.push_back(v);
    }
    ~Bench() { dut->final(); delete dut; }

    int rand(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); }

    void step_raw() {
        dut->clk = 1; dut->eval();
        dut->clk = 0; dut->eval();
    }

    // REGISTER ACCESS
    long max_cfg_wait = 0;
    uint32_t cfg(bool we, int addr, uint32_t data) {
        dut->cfg_req = 1; dut->cfg_we = we; dut->cfg_addr = addr; dut->cfg_wdata = data;
        tick();
        dut->cfg_req = 0;
        for (int i = 1; i < 200; i++) {
            if (dut->cfg_ack) {
                if (i > max_cfg_wait) max_cfg_wait = i;
                return dut->cfg_rdata;
            }
            tick();
        }
        CHECK(false, "register access 0x%03x got no ack", addr);
        return 0xBAD0BAD0;
    }
    void wr(int addr, uint32_t data) { cfg(true, addr, data); }
    uint32_t rd(int addr) { return cfg(false, addr, 0); }

    void set_xc(int port, int rx_tag, bool valid, bool to_line, int client, int new_tag) {
        xc[port * 256 + rx_tag] = Xc{valid, to_line, opt.inject == "client" ? (client + 1) % 8 : client, new_tag};
        wr(0x020, (2u << 12) | (uint32_t)(port * 256 + rx_tag));
        wr(0x021, ((uint32_t)valid << 12) | ((uint32_t)to_line << 11) | ((uint32_t)client << 8) | (uint32_t)new_tag);
    }
    void set_line_queue(int qid, int limit, int watermark) {
        wr(0x020, (0u << 12) | (uint32_t)qid);
        wr(0x021, ((uint32_t)watermark << 10) | (uint32_t)limit);
    }
    void set_client_queue(int qid, int limit, int largest) {
        wr(0x020, (1u << 12) | (uint32_t)qid);
        wr(0x021, ((uint32_t)largest << 10) | (uint32_t)limit);
    }

    // STIMULUS
    void seg_frame(int c, int qid, int count) { seg[c].todo.push_back({qid, count, frame_ids++}); }

    void lrx_frame(int port, int tag, int count, bool with_eof = true) {
        auto& l = lrx[port];
        int idx = port * 256 + tag;
        Frame f;
        f.complete = with_eof;
        f.client = xc[idx].client;
        for (int i = 0; i < count; i++) {
            bool sof = i == 0, eof = with_eof && i == count - 1;
            Container c = make_container(0x100000 + idx, tag, l.seq[tag]++, eof ? 40 : 120, sof, eof);
            l.todo.push_back(c);
            if (xc[idx].valid && xc[idx].to_line) {
                Container e = c;
                set_header(e, retag(header_of(c), xc[idx].tag));
                line_expect[(1 - port) * 256 + xc[idx].tag].push_back({e, true});
            } else if (xc[idx].valid) {
                Container e = c;
                set_header(e, retag(header_of(c), xc[idx].tag));
                f.ctns.push_back(e);
            }
        }
        if (xc[idx].valid && !xc[idx].to_line) client_expect[idx].push_back(f);
    }

    // ONE CYCLE
    // Inputs are set from the outputs seen after the previous edge, like registered units.
    void tick() {
        drive();
        dut->clk = 1; dut->eval();
        cycle++;
        observe();
        dut->clk = 0; dut->eval();
    }

    void drive() {
        // segmenters
        for (int c = 0; c < 8; c++) {
            auto& s = seg[c];
            put(dut->seg_adm_req, c, 1, 0);
            put(dut->seg_ctn_req, c, 1, 0);
            if (s.reset_until >= 0) {
                bool low = s.resetting(cycle);
                if (low && !s.in_reset) drop_buffered(c);
                s.in_reset = low;
                put(dut->cli_rst_n, c, 1, low ? 0 : 1);
            }
            if (s.in_reset) continue;
            if (s.adm_state == 0 && !s.todo.empty() && s.ready.size() < 20) {
                s.cur = s.todo.front();
                s.todo.pop_front();
                s.adm_state = 1;
            }
            if (s.adm_state == 1) {
                put(dut->seg_adm_req, c, 1, 1);
                put(dut->seg_adm_qid, c * 9, 9, s.cur.qid);
                put(dut->seg_adm_count, c * 4, 4, s.cur.count);
            }
            if (s.beats_left > 0) {
                // the bank is read in the four cycles after the grant is seen
                s.beats_left--;
            } else if (!s.ready.empty() && !seg_granted[c]) {
                const Ready& r = s.ready.front();
                s.bank[s.slot] = r.ctn;
                put(dut->seg_ctn_req, c, 1, 1);
                put(dut->seg_ctn_qid, c * 9, 9, r.qid);
                put(dut->seg_ctn_slot, c * 2, 2, s.slot);
                put(dut->seg_ctn_last, c * 5, 5, opt.inject == "mask" ? 31 : r.last);
            }
            seg_granted[c] = false;
        }

        // segmenter bank, read one cycle after the address
        for (int w = 0; w < 8; w++) put(dut->seg_buf_rd_data, w * 32, 32, bank_q[w]);
        if (dut->seg_buf_rd_en) {
            int addr = dut->seg_buf_rd_addr;
            bank_q = seg[addr >> 4].bank[(addr >> 2) & 3][addr & 3];
        }

        // deframers
        for (int p = 0; p < 2; p++) {
            auto& l = lrx[p];
            put(dut->lrx_valid, p, 1, 0);
            put(dut->lrx_first, p, 1, 0);
            put(dut->lrx_flush, p, 1, flush_now[p] ? 1 : 0);
            flush_now[p] = false;
            if (l.gap > 0) l.gap--;
            if (l.beat < 0 && l.gap == 0 && !l.todo.empty()) {
                l.cur = l.todo.front();
                l.todo.pop_front();
                l.beat = 0;
                l.gap = opt.inject == "gap" ? 4 : l.min_gap + (l.min_gap > 19 ? 0 : rand(0, 3));
            }
            if (l.beat >= 0) {
                put(dut->lrx_valid, p, 1, 1);
                put(dut->lrx_first, p, 1, l.beat == 0);
                for (int w = 0; w < 8; w++) put(dut->lrx_data, p * 256 + w * 32, 32, l.cur[l.beat][w]);
                if (++l.beat == 4) l.beat = -1;
            }
        }

        // schedulers
        for (int p = 0; p < 2; p++) {
            auto& s = sched[p];
            put(dut->deq_valid, p, 1, 0);
            put(dut->deq_idle, p, 1, 0);
            if (!s.enabled) continue;
            if (--s.slot_timer > 0) continue;
            s.slot_timer = rand(s.period_min, s.period_max);
            int pick = -1;
            for (int v : s.first)
                if (pick < 0 && sched_count[p * 256 + v] > 0) pick = v;
            for (size_t k = 0; k < s.services.size() && pick < 0; k++) {
                int v = s.services[(s.turn + k) % s.services.size()];
                if (sched_count[p * 256 + v] > 0) { pick = v; s.turn = (s.turn + k + 1) % s.services.size(); break; }
            }
            put(dut->deq_valid, p, 1, 1);
            if (pick < 0) {
                put(dut->deq_idle, p, 1, 1);
                s.pending.push_back({opt.inject != "idle", 0, cycle});
            } else {
                put(dut->deq_service, p * 8, 8, pick);
                sched_count[p * 256 + pick]--;
                s.pending.push_back({false, p * 256 + pick, cycle});
            }
        }

        // reassemblers
        uint32_t space = 0;
        for (int c = 0; c < 8; c++) {
            auto& r = rsm[c];
            if (r.occupancy > 0 && ++r.drain_timer >= r.drain_period) { r.occupancy--; r.drain_timer = 0; }
            if (r.space_enable && (r.occupancy < r.capacity || opt.inject == "space")) space |= 1u << c;
        }
        dut->rsm_space = space;
    }

    std::array<bool, 8> seg_granted{};

    // A client in reset loses the frames not yet taken, its open decision and every container
    // without a grant. A granted container keeps its expectation until the abort count shows
    // whether its reads were cut.
    void drop_buffered(int c) {
        auto& s = seg[c];
        s.todo.clear();
        for (auto r = s.ready.rbegin(); r != s.ready.rend(); ++r) line_expect[r->qid].pop_back();
        s.ready.clear();
        s.adm_state = 0;
        s.beats_left = 0;
    }

    void observe() {
        // admission answers
        for (int c = 0; c < 8; c++) {
            auto& s = seg[c];
            if (getenv("TB_DEBUG") && (get(dut->seg_adm_ack, c, 1) || get(dut->seg_ctn_grant, c, 1)))
                printf("%ld seg %d ack %d ok %d grant %d\n", cycle, c, (int)get(dut->seg_adm_ack, c, 1),
                       (int)get(dut->seg_adm_ok, c, 1), (int)get(dut->seg_ctn_grant, c, 1));
            // an answer in a cycle with cli_rst_n low is ignored
            if (get(dut->seg_adm_ack, c, 1) && get(dut->seg_adm_ok, c, 1) && s.resetting(cycle))
                s.answers_in_reset++;
            if (get(dut->seg_adm_ack, c, 1) && s.adm_state == 1 && !s.resetting(cycle)) {
                s.adm_state = 0;
                if (get(dut->seg_adm_ok, c, 1)) {
                    s.admitted_frames++;
                    s.admitted_cycles.push_back(cycle);
                    int port = s.cur.qid >> 8, tag = s.cur.qid & 255;
                    (void)port;
                    for (int i = 0; i < s.cur.count; i++) {
                        bool sof = i == 0, eof = i == s.cur.count - 1;
                        int len = eof ? 64 : 120;
                        int last = 1 + (len + 3) / 4;
                        Container ctn = make_container(0x200000 + c * 4096 + (s.cur.id & 4095), tag, s.seq++,
                                                       len, sof, eof);
                        s.ready.push_back({s.cur.qid, last, ctn});
                        // words past the last one hold stale data in the bank and leave as zero
                        Container e = ctn;
                        for (int p = last + 1; p < 32; p++) e[p / 8][7 - p % 8] = 0;
                        if (opt.inject == "data" && line_delivered == 0 && i == 0) e[2][3] ^= 1;
                        line_expect[s.cur.qid].push_back({e, false});
                    }
                } else {
                    s.refused++;
                }
            }
            if (get(dut->seg_ctn_grant, c, 1)) {
                CHECK(!s.ready.empty() && s.beats_left == 0, "grant to client %d with nothing buffered", c);
                if (!s.ready.empty()) {
                    s.ready.pop_front();
                    s.slot = (s.slot + 1) % 4;
                    s.beats_left = 5;
                    seg_granted[c] = true;
                }
            }
        }

        // enqueue reports
        for (int p = 0; p < 2; p++)
            if (get(dut->enq_valid, p, 1)) sched_count[p * 256 + (int)get(dut->enq_service, p * 8, 8)]++;

        // framer side
        for (int p = 0; p < 2; p++) {
            auto& s = sched[p];
            if (!get(dut->ltx_valid, p, 1)) continue;
            bool first = get(dut->ltx_first, p, 1);
            if (first) {
                CHECK(s.beat == 0, "port %d first beat out of place", p);
                s.beat = 0;
            }
            for (int w = 0; w < 8; w++) s.got[s.beat][w] = (uint32_t)get(dut->ltx_data, p * 256 + w * 32, 32);
            if (first) {
                CHECK(!s.pending.empty(), "port %d answer without a decision", p);
                if (!s.pending.empty())
                    CHECK((bool)get(dut->ltx_idle, p, 1) == s.pending.front().idle,
                          "port %d idle flag does not match the decision", p);
            }
            if (++s.beat == 4) {
                s.beat = 0;
                if (s.pending.empty()) continue;
                Decision d = s.pending.front();
                s.pending.pop_front();
                long latency = cycle - d.cycle;
                if (latency > max_deq_latency) max_deq_latency = latency;
                if (d.idle) continue;
                check_line(d.qid, s.got);
            }
        }

        // reassembler side
        for (int c = 0; c < 8; c++) {
            auto& r = rsm[c];
            if (!get(dut->rsm_valid, c, 1)) continue;
            if (get(dut->rsm_first, c, 1)) {
                CHECK(r.beat < 0, "client %d container starts inside another", c);
                r.beat = 0;
                r.occupancy++;
                CHECK(r.occupancy <= r.capacity, "client %d sent a container without space", c);
                int qid = (int)get(dut->rsm_qid, c * 9, 9);
                if (r.in_frame) CHECK(qid == r.qid, "client %d frame interleaved with queue %d", c, qid);
                r.qid = qid;
            }
            if (r.beat < 0) { CHECK(false, "client %d beat without first", c); continue; }
            int want_addr = (c << 4) | (r.slot << 2) | r.beat;
            CHECK(dut->rsm_buf_wr_en && dut->rsm_buf_wr_addr == (opt.inject == "slot" ? want_addr ^ 4 : want_addr),
                  "client %d beat written to bank row %02x, expected %02x", c, (int)dut->rsm_buf_wr_addr, want_addr);
            for (int w = 0; w < 8; w++) r.cur[r.beat][w] = (uint32_t)get(dut->rsm_buf_wr_data, w * 32, 32);
            if (++r.beat == 4) {
                r.beat = -1;
                r.slot = (r.slot + 1) % 4;
                uint64_t h = header_of(r.cur);
                bool sof = (h >> 32) & 1, eof = (h >> 31) & 1;
                CHECK(r.in_frame != sof, "client %d sof out of place", c);
                r.in_frame = true;
                r.frame.push_back(r.cur);
                if (eof) {
                    check_client_frame(c, r.qid, r.frame);
                    r.frame.clear();
                    r.in_frame = false;
                }
            }
        }
    }

    void check_line(int qid, const Container& got) {
        auto& q = line_expect[qid];
        while (!q.empty() && q.front().ctn != got && q.front().droppable) { q.pop_front(); l2l_skipped++; }
        CHECK(!q.empty() && q.front().ctn == got, "queue %03x delivered a container out of order or corrupted", qid);
        if (!q.empty() && q.front().ctn == got) q.pop_front();
        line_delivered++;
    }

    void check_client_frame(int c, int qid, const std::vector<Container>& frame) {
        auto& q = client_expect[qid];
        if (getenv("TB_DEBUG") && !q.empty() && q.front().ctns != frame) {
            printf("  cycle %ld queue %03x skips to match seq %04llx:", cycle, qid,
                   (unsigned long long)((header_of(frame[0]) >> 40) & 0xFFFF));
            for (auto& f : q) printf(" [%04llx x%zu%s]", f.ctns.empty() ? 0ull :
                   (unsigned long long)((header_of(f.ctns[0]) >> 40) & 0xFFFF), f.ctns.size(), f.complete ? "" : " partial");
            printf("\n");
            auto& f = q.front();
            for (size_t i = 0; i < frame.size() && i < f.ctns.size(); i++)
                for (int bt = 0; bt < 4; bt++)
                    for (int w = 0; w < 8; w++)
                        if (frame[i][bt][w] != f.ctns[i][bt][w])
                            printf("   ctn %zu beat %d word %d got %08x want %08x\n", i, bt, w, frame[i][bt][w], f.ctns[i][bt][w]);
        }
        while (!q.empty() && q.front().ctns != frame) { q.pop_front(); client_frames_skipped++; }
        CHECK(!q.empty(), "client %d queue %03x delivered a frame not sent or out of order", c, qid);
        if (q.empty() && getenv("TB_DEBUG")) {
            printf("  cycle %ld frame of %zu:", cycle, frame.size());
            for (auto& x : frame) printf(" %016llx", (unsigned long long)header_of(x));
            printf("\n");
        }
        if (q.empty()) return;
        CHECK(q.front().client == c, "queue %03x frame went to client %d", qid, c);
        CHECK(q.front().complete, "queue %03x delivered an incomplete frame", qid);
        q.pop_front();
        client_frames_delivered++;
        port_frames_delivered[qid >> 8]++;
    }

    void run(long n) { for (long i = 0; i < n; i++) tick(); }

    bool traffic_left() {
        for (auto& s : seg) if (!s.todo.empty() || !s.ready.empty() || s.adm_state || s.beats_left) return true;
        for (auto& l : lrx) if (!l.todo.empty() || l.beat >= 0) return true;
        return false;
    }

    void drain(long limit = 400000) {
        long n = 0;
        while (traffic_left() && n < limit) { tick(); n++; }
        run(20000);
    }

    // END CHECKS
    void check_empty(const char* name, bool expect_l2l_loss = true, bool quiet = false) {
        long open_line = 0;
        for (auto& q : line_expect) for (auto& e : q) if (!e.droppable) open_line++;
        CHECK(open_line == 0, "%s: %ld admitted line-bound containers never left", name, open_line);
        long open_frames = 0;
        for (auto& q : client_expect) for (auto& f : q) if (f.complete) open_frames++;
        uint32_t pool0 = rd(0x005), pool1 = rd(0x006), free0 = rd(0x007), free1 = rd(0x008);
        if (opt.inject == "pool") pool0++;
        CHECK(pool0 == 0 && pool1 == 0, "%s: pools not released (%u, %u)", name, pool0, pool1);
        CHECK(free0 == 512 && free1 == 512, "%s: free lists not full (%u, %u)", name, free0, free1);
        uint32_t l2l_drop = rd(0x011), refused = rd(0x013), purged = rd(0x016) + rd(0x017);
        long l2l_left = 0;
        for (auto& q : line_expect) l2l_left += (long)q.size();
        if (opt.inject == "l2l") l2l_left++;
        CHECK(l2l_skipped + l2l_left == (long)l2l_drop || !expect_l2l_loss,
              "%s: %ld line-to-line containers missing, counter says %u", name, l2l_skipped + l2l_left, l2l_drop);
        CHECK(rd(0x01B) == 0, "%s: deframer buffer overflowed", name);
        long latency_limit = opt.inject == "latency" ? 8 : 16;
        long ack_limit = opt.inject == "ack" ? 1 : 16;
        CHECK(max_deq_latency <= latency_limit, "%s: decision to last beat took %ld cycles", name, max_deq_latency);
        CHECK(max_cfg_wait <= ack_limit, "%s: register ack took %ld cycles", name, max_cfg_wait);
        if (quiet) return;
        printf("  %s: line %ld delivered, l2l dropped %u; client frames %ld delivered (west %ld, east %ld), "
               "%ld skipped, %ld open, refused %u, purged %u; deq latency %ld, ack %ld\n",
               name, line_delivered, l2l_drop, client_frames_delivered, port_frames_delivered[0],
               port_frames_delivered[1], client_frames_skipped, open_frames, refused, purged, max_deq_latency,
               max_cfg_wait);
    }
};

// TESTS

static void test_basic() {
    Bench b(opt.seed);
    b.set_xc(0, 7, true, false, 2, 7);
    b.set_xc(1, 9, true, true, 0, 33);
    b.seg_frame(3, 0x005, 3);
    b.seg_frame(3, 0x105, 1);
    b.lrx_frame(0, 7, 4);
    b.lrx_frame(1, 9, 2);
    b.drain();
    CHECK(b.line_delivered == 6, "basic: %ld line containers delivered", b.line_delivered);
    CHECK(b.client_frames_delivered == 1, "basic: %ld client frames delivered", b.client_frames_delivered);
    b.check_empty("basic");
}

static void test_registers() {
    Bench b(opt.seed);
    b.wr(0x001, 500);
    CHECK(b.rd(0x001) == 500, "pool 0 size readback");
    b.wr(0x004, 77);
    CHECK(b.rd(0x004) == 77, "reassembly tick readback");
    b.set_line_queue(0x123, 40, 20);
    b.wr(0x020, 0x123);
    CHECK((b.rd(0x021) & 0xFFFFF) == ((20u << 10) | 40u), "line queue table readback");
    b.set_client_queue(0x045, 30, 9);
    b.wr(0x020, (1u << 12) | 0x045);
    CHECK((b.rd(0x021) & 0x3FFF) == ((9u << 10) | 30u), "client queue table readback");
    b.set_xc(1, 200, true, true, 5, 17);
    b.wr(0x020, (2u << 12) | 0x1C8);
    CHECK(b.rd(0x021) == ((1u << 12) | (1u << 11) | (5u << 8) | 17u), "cross-connect table readback");
    CHECK(b.rd(0x000) == 3, "status ready");
    CHECK(b.max_cfg_wait <= 16, "register ack within 16 cycles (%ld)", b.max_cfg_wait);
}

static void setup_random(Bench& b, int services_per_port) {
    // tags 0..15 of each port go to clients, 16..23 cross to the other line
    for (int p = 0; p < 2; p++) {
        for (int t = 0; t < 16; t++) b.set_xc(p, t, true, false, (p * 16 + t) % 8, t);
        for (int t = 16; t < 24; t++) b.set_xc(p, t, true, true, 0, 100 + t);
    }
    for (int p = 0; p < 2; p++) {
        b.sched[p].services.clear();
        for (int v = 0; v < services_per_port; v++) b.sched[p].services.push_back(v);
        for (int t = 16; t < 24; t++) b.sched[p].services.push_back(100 + t);
    }
}

static void test_random() {
    Bench b(opt.seed);
    setup_random(b, 16);
    for (long t = 0; t < opt.cycles; t += 64) {
        for (int c = 0; c < 8; c++)
            if (b.seg[c].todo.size() < 3 && b.rand(0, 3) == 0)
                b.seg_frame(c, (b.rand(0, 1) << 8) | (c * 2 + b.rand(0, 1)), b.rand(1, 13));
        for (int p = 0; p < 2; p++)
            if (b.lrx[p].todo.size() < 8) {
                int tag = b.rand(0, 23);
                b.lrx_frame(p, tag, b.rand(1, 13));
            }
        for (int c = 0; c < 8; c++) b.rsm[c].space_enable = b.rand(0, 7) != 0;
        b.run(64);
    }
    for (int c = 0; c < 8; c++) b.rsm[c].space_enable = true;
    b.drain();
    CHECK(b.line_delivered > 100, "random: too little line traffic (%ld)", b.line_delivered);
    CHECK(b.client_frames_delivered > 20, "random: too little client traffic (%ld)", b.client_frames_delivered);
    b.check_empty("random");
}

// Client-bound services all start frames together and would fill SRAM 1 with partial frames.
static void test_partial_fill() {
    Bench b(opt.seed);
    for (int p = 0; p < 2; p++)
        for (int t = 0; t < 32; t++) b.set_xc(p, t, true, false, (t % 8), t);
    for (int c = 0; c < 8; c++) b.rsm[c].drain_period = 20;
    // interleave the containers of 32 frames per port, 13 containers each
    for (int round = 0; round < 3; round++) {
        for (int p = 0; p < 2; p++) {
            size_t before = b.lrx[p].todo.size();
            for (int t = 0; t < 32; t++) b.lrx_frame(p, t, 13);
            std::vector<Container> sent(b.lrx[p].todo.begin() + before, b.lrx[p].todo.end());
            b.lrx[p].todo.resize(before);
            for (int i = 0; i < 13; i++)
                for (int t = 0; t < 32; t++) b.lrx[p].todo.push_back(sent[t * 13 + i]);
        }
    }
    b.drain();
    uint32_t refused = b.rd(0x013);
    CHECK(refused > 0, "partial fill: no frame was refused");
    CHECK(b.port_frames_delivered[0] > 0 && b.port_frames_delivered[1] > 0,
          "partial fill: a port stopped delivering (%ld, %ld)", b.port_frames_delivered[0], b.port_frames_delivered[1]);
    CHECK(b.client_frames_delivered + b.client_frames_skipped + 0 >= 1, "partial fill: nothing happened");
    long admitted_open = 0;
    for (auto& q : b.client_expect) admitted_open += (long)q.size();
    CHECK((long)refused == b.client_frames_skipped + admitted_open,
          "partial fill: %u refused but %ld frames missing", refused, b.client_frames_skipped + admitted_open);
    b.check_empty("partial_fill");
}

// Segmenters keep SRAM 0 full while line-to-line traffic runs.
static void test_l2l_reserve() {
    Bench b(opt.seed);
    for (int p = 0; p < 2; p++) for (int t = 0; t < 4; t++) b.set_xc(p, 200 + t, true, true, 0, 200 + t);
    for (int p = 0; p < 2; p++) for (int t = 0; t < 4; t++) b.set_line_queue((1 - p) * 256 + 200 + t, 16, 12);
    b.wr(0x002, 4 * 16 * 2);
    for (int p = 0; p < 2; p++) {
        b.sched[p].services.clear();
        for (int v = 0; v < 16; v++) b.sched[p].services.push_back(v);
        for (int t = 0; t < 4; t++) b.sched[p].first.push_back(200 + t);
        b.sched[p].period_min = 38; b.sched[p].period_max = 42;     // half rate so SRAM 0 fills
    }
    for (int v = 0; v < 16; v++) { b.set_line_queue(v, 200, 13); b.set_line_queue(256 + v, 200, 13); }
    for (long t = 0; t < opt.cycles; t += 64) {
        for (int c = 0; c < 8; c++)
            if (b.seg[c].todo.size() < 4)
                b.seg_frame(c, (b.rand(0, 1) << 8) | (c * 2 + b.rand(0, 1)), 13);
        for (int p = 0; p < 2; p++) {
            b.lrx[p].min_gap = 80;
            if (b.lrx[p].todo.size() < 4) b.lrx_frame(p, 200 + b.rand(0, 3), b.rand(1, 13));
        }
        b.run(64);
    }
    uint32_t used0 = b.rd(0x005);
    b.drain();
    long refused = 0;
    for (auto& s : b.seg) refused += s.refused;
    CHECK(refused > 0, "l2l reserve: segmenters never saturated the pool (used %u)", used0);
    CHECK(b.rd(0x011) == 0, "l2l reserve: line-to-line containers dropped");
    b.check_empty("l2l_reserve");
}

// Model counterexample: a dequeued container is reused while its last beats are read.
static void test_reuse() {
    Bench b(opt.seed);
    b.wr(0x002, 0);
    b.set_line_queue(0x001, 512, 13);
    b.set_line_queue(0x101, 512, 13);
    b.sched[0].enabled = false;
    b.sched[1].services = {1};
    b.sched[0].services = {1};
    for (int i = 0; i < 39; i++) b.seg_frame(0, 0x001, 13);
    b.seg_frame(0, 0x001, 5);
    b.run(8000);
    uint32_t free0 = b.rd(0x007);
    CHECK(free0 == 0, "reuse: SRAM 0 not full (%u free)", free0);
    // the free list is empty, so every dequeued container is written again at once
    b.sched[0].enabled = true;
    for (int i = 0; i < 600; i++) {
        if (b.seg[1].todo.empty()) b.seg_frame(1, 0x101, 1);
        b.run(20);
    }
    b.drain();
    CHECK(b.seg[1].admitted_frames > 100, "reuse: only %ld frames reused entries", b.seg[1].admitted_frames);
    b.check_empty("reuse");
}

// Model counterexample: a frame loses its eof and the next sof must clear it.
static void test_lost_eof() {
    Bench b(opt.seed);
    b.set_xc(0, 3, true, false, 1, 3);
    b.lrx_frame(0, 3, 3, false);
    b.lrx_frame(0, 3, 2, true);
    b.lrx_frame(0, 3, 14, true);       // longer than the largest frame
    b.lrx_frame(0, 3, 1, true);
    b.drain();
    CHECK(b.client_frames_delivered == 2, "lost eof: %ld frames delivered", b.client_frames_delivered);
    CHECK(b.rd(0x015) == 1, "lost eof: overlong frame not counted");
    b.check_empty("lost_eof");
}

// Model counterexample: a purge must not overtake a container still in the buffer.
static void test_timer_race() {
    Bench b(opt.seed);
    b.wr(0x004, 2);
    for (int t = 0; t < 4; t++) b.set_xc(0, t, true, false, t, t);
    for (int n = 0; n < 60; n++) {
        int tag = b.rand(0, 3);
        b.lrx_frame(0, tag, b.rand(1, 5), b.rand(0, 3) != 0);
        b.lrx[0].min_gap = b.rand(19, 300);
        b.run(b.rand(0, 400));
    }
    b.drain();
    CHECK(b.rd(0x017) > 0, "timer race: no timer purge happened");
    b.check_empty("timer_race");
}

// Flushes land while containers of the flushed port are still in the buffer.
static void test_flush_race() {
    Bench b(opt.seed);
    for (int t = 0; t < 4; t++) b.set_xc(0, t, true, false, t, t);
    for (long n = 0; n < opt.cycles; n += 100) {
        if (b.lrx[0].todo.size() < 6) b.lrx_frame(0, b.rand(0, 3), b.rand(1, 6), b.rand(0, 1));
        b.run(b.rand(40, 100));
        if (b.rand(0, opt.flush_every - 1) == 0) b.flush_now[0] = true;
    }
    b.drain();
    CHECK(b.rd(0x016) > 0, "flush race: nothing purged");
    b.check_empty("flush_race");
}

// Both deframers at full rate into client-bound queues: the readout must keep up.
static void test_client_rate() {
    Bench b(opt.seed);
    for (int p = 0; p < 2; p++)
        for (int t = 0; t < 8; t++) { b.set_xc(p, t, true, false, t, t); b.set_client_queue(p * 256 + t, 250, 13); }
    for (int c = 0; c < 8; c++) { b.rsm[c].drain_period = 2; b.rsm[c].capacity = 4; }
    long peak = 0;
    for (long n = 0; n < opt.cycles; n += 200) {
        for (int p = 0; p < 2; p++) {
            b.lrx[p].min_gap = 19;
            while (b.lrx[p].todo.size() < 30) b.lrx_frame(p, b.rand(0, 7), b.rand(1, 13));
        }
        b.run(190);
        long used = b.rd(0x006);
        if (used > peak) peak = used;
    }
    for (int p = 0; p < 2; p++) b.lrx[p].todo.clear();
    for (auto& q : b.client_expect) while (!q.empty() && q.back().ctns.empty()) q.pop_back();
    b.drain();
    CHECK(b.rd(0x013) == 0 && peak < 100, "client rate: readout fell behind (peak %ld)", peak);
    printf("  client_rate: SRAM 1 peak %ld containers\n", peak);
}

// Client 0 sends two frames to queue 010 while client 1 streams to queue 011 of the same line.
// Spaced frames ask for admission after the first frame's last grant, as they do at gigabit rate.
static void reset_race_traffic(Bench& b, bool spaced) {
    for (int i = 0; i < 40; i++) b.seg_frame(1, 0x011, b.rand(5, 13));
    b.run(300);
    b.seg_frame(0, 0x010, 13);
    if (spaced) {
        auto& s = b.seg[0];
        for (int n = 0; n < 2000 && (!s.todo.empty() || s.adm_state || !s.ready.empty() || s.beats_left); n++)
            b.tick();
    }
    b.seg_frame(0, 0x010, 10);
}

// A client reset falls between the pick of its admission request and the reservation of the frame.
static void test_reset_race() {
    for (bool spaced : {false, true}) {
        // cycle of the second frame's answer without a reset
        long answer;
        {
            Bench b(opt.seed);
            reset_race_traffic(b, spaced);
            for (int n = 0; n < 2000 && b.seg[0].admitted_cycles.size() < 2; n++) b.tick();
            CHECK(b.seg[0].admitted_cycles.size() == 2, "reset race: second frame of client 0 not admitted");
            if (b.seg[0].admitted_cycles.size() < 2) return;
            answer = b.seg[0].admitted_cycles[1];
        }

        // Soft reset bit written and cleared by the host, and a receive clock lost and back.
        for (long length : {30, 450}) {
            int hits = 0;
            for (int offset = -3; offset <= 1; offset++) {
                char name[64];
                snprintf(name, sizeof name, "reset_race %s %ld@%+d", spaced ? "spaced" : "queued", length, offset);
                Bench b(opt.seed);
                auto& s = b.seg[0];
                s.reset_from = answer + offset;
                s.reset_until = s.reset_from + length;
                reset_race_traffic(b, spaced);
                CHECK(b.cycle <= s.reset_from, "%s: traffic set up too late", name);
                while (b.cycle < s.reset_until + 20) b.tick();

                // a container cut off in its reads never arrives
                uint32_t aborted = b.rd(0x019);
                CHECK(aborted <= 1, "%s: %u containers cut off", name, aborted);
                if (aborted == 1) {
                    CHECK(!b.line_expect[0x010].empty(), "%s: a container was cut off but none was in flight", name);
                    if (!b.line_expect[0x010].empty()) b.line_expect[0x010].pop_back();
                }

                b.seg_frame(0, 0x010, 13);
                b.drain();
                b.wr(0x020, 0x010);
                uint32_t used = (b.rd(0x021) >> 20) & 0x3FF;
                uint32_t pool0 = b.rd(0x005), free0 = b.rd(0x007);
                CHECK(used == 0, "%s: queue 010 keeps %u containers", name, used);
                CHECK(pool0 == 0 && free0 == 512, "%s: pool 0 keeps %u containers, %u free", name, pool0, free0);
                long admissions = answer < s.reset_from ? 3 : 2;
                CHECK(s.admitted_frames == admissions, "%s: client 0 took %ld admissions, not %ld", name,
                      s.admitted_frames, admissions);
                b.check_empty(name, true, true);
                if (s.answers_in_reset) hits++;
                printf("  %s: %s, %u cut off, queue 010 used %u, pool 0 used %u, %u free\n", name,
                       s.answers_in_reset ? "answer in reset" : "answer outside reset", aborted, used, pool0, free0);
            }
            CHECK(hits > 0, "reset race: no reset met the answer of client 0 (%s, %ld cycles)",
                  spaced ? "spaced" : "queued", length);
        }
    }
}

static void test_flush_and_reset() {
    Bench b(opt.seed);
    b.set_xc(1, 4, true, false, 6, 4);
    b.lrx_frame(1, 4, 5, false);
    b.drain();
    b.flush_now[1] = true;
    b.run(3000);
    CHECK(b.rd(0x016) == 1, "flush: partial frame not purged");
    // client reset with part of an admitted frame not yet sent
    b.seg_frame(5, 0x010, 13);
    b.run(40);
    b.seg[5].in_reset = true;
    b.dut->cli_rst_n = 0xFF & ~(1u << 5);
    size_t lost = b.seg[5].ready.size() + (b.seg[5].beats_left > 0 ? 1 : 0);
    for (size_t i = 0; i < lost; i++) b.line_expect[0x010].pop_back();
    b.seg[5].ready.clear();
    b.seg[5].beats_left = 0;
    b.run(50);
    b.dut->cli_rst_n = 0xFF;
    b.seg[5].in_reset = false;
    b.seg_frame(5, 0x010, 2);       // access right after reset
    b.drain();
    CHECK(lost > 0, "reset: the frame was already fully sent");
    b.check_empty("flush_reset");
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        if (a.rfind("--test=", 0) == 0) opt.test = a.substr(7);
        else if (a.rfind("--seed=", 0) == 0) opt.seed = (uint32_t)std::stoul(a.substr(7));
        else if (a.rfind("--cycles=", 0) == 0) opt.cycles = std::stol(a.substr(9));
        else if (a.rfind("--inject=", 0) == 0) opt.inject = a.substr(9);
        else if (a.rfind("--flush-every=", 0) == 0) opt.flush_every = std::stoi(a.substr(14));
    }
    std::map<std::string, std::function<void()>> tests = {
        {"basic", test_basic},       {"registers", test_registers},
        {"random", test_random},     {"partial_fill", test_partial_fill},
        {"l2l_reserve", test_l2l_reserve}, {"reuse", test_reuse},
        {"lost_eof", test_lost_eof}, {"timer_race", test_timer_race},
        {"flush_reset", test_flush_and_reset}, {"flush_race", test_flush_race},
        {"client_rate", test_client_rate}, {"reset_race", test_reset_race},
    };
    bool ran = false;
    for (auto& [name, fn] : tests) {
        if (opt.test != "all" && opt.test != name) continue;
        printf("test %s\n", name.c_str());
        fn();
        ran = true;
    }
    CHECK(ran, "no test named %s", opt.test.c_str());
    printf("%d passed, %d failed\n", g_pass, g_fail);
    return g_fail ? 1 : 0;
}
