// Unit testbench of the coalescing engine.

#include "Vengine.h"
#include "verilated.h"
#ifdef TRACE_STATE
#include "Vengine___024root.h"
#endif

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <list>
#include <map>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

// HASHING
static const uint16_t ROUND_KEYS[4] = {0x3A5C, 0xC96B, 0x5E1F, 0x91D7};

static uint16_t rotl16(uint16_t y, int n) { return (uint16_t)((y << n) | (y >> (16 - n))); }
static uint16_t round_fn(uint16_t right, int i) {
    uint16_t y = right ^ ROUND_KEYS[i];
    return (uint16_t)((uint16_t)(y + rotl16(y, 5)) ^ rotl16(y, 11));
}
static uint32_t permute(uint32_t id) {
    uint16_t l = id >> 16, r = id & 0xFFFF;
    for (int i = 0; i < 4; i++) { uint16_t n = l ^ round_fn(r, i); l = r; r = n; }
    return ((uint32_t)l << 16) | r;
}
static uint32_t unpermute(uint32_t p) {
    uint16_t l = p >> 16, r = p & 0xFFFF;
    for (int i = 3; i >= 0; i--) { uint16_t prev = r ^ round_fn(l, i); r = l; l = prev; }
    return ((uint32_t)l << 16) | r;
}
static uint32_t alt_mask(uint32_t r) {
    uint32_t a = ((r & 3u) << 15) | (r & 0x7FFFu);
    uint32_t b = ((r & 0x3FFu) << 7) | ((r >> 8) & 0x7Fu);
    uint32_t t = (a ^ b) & 0x1FFFF;
    return t ? t : 1;
}

// SLOT IMAGES
typedef std::array<uint32_t, 5> Slot;

static uint64_t field(const Slot &s, int lo, int width) {
    uint64_t v = 0;
    for (int i = 0; i < width; i++) {
        int b = lo + i;
        v |= (uint64_t)((s[b / 32] >> (b % 32)) & 1u) << i;
    }
    return v;
}

static const int SLOTS = 262144;
static const uint64_t STAMP_MASK = (1ull << 40) - 1;

// GOLDEN MODEL
enum { M_ABSENT = 0, M_CLEAN = 1, M_ADD = 2, M_REPLACE = 3, M_REDUCE = 4, M_DELETE = 5 };

struct Order {
    int op = M_ABSENT;
    int side = 0;
    int32_t price = 0;
    uint32_t qty = 0;
    uint64_t stamp = 0;
    int index = 0;
};

struct Published {
    int type;
    uint32_t id;
    int side;
    int32_t price;
    uint32_t qty;
    uint64_t stamp;
    int level;
    bool outside;
};

struct Op {
    int type;
    int side;
    uint32_t id;
    int32_t price;
    uint32_t qty;
    uint64_t seq;
};

struct Model {
    int32_t bid_base = 100000, ask_base = 96000;
    std::unordered_map<uint32_t, Order> orders;
    std::map<int, std::list<uint32_t>> lists;
    uint64_t live = 0, protocol_errors = 0, outside = 0;
    uint64_t last_seq = 0;
    uint32_t gap_count = 0;
    uint64_t gap_first = 0, gap_lost = 0;

    bool ladder(int side, int32_t price, int &index) const {
        int64_t diff = side ? (int64_t)price - ask_base : (int64_t)bid_base - price;
        if (diff < 0) { index = 0; return true; }
        if (diff > 4095) { index = 4095; return true; }
        index = (int)diff;
        return false;
    }
    static int level_of(const Order &o) { return (o.side << 12) | o.index; }
    int32_t price_of(int side, int index) const { return side ? ask_base + index : bid_base - index; }
    static bool is_live(int op) { return op >= M_CLEAN && op <= M_REDUCE; }

    void unlink(uint32_t id) { lists[level_of(orders[id])].remove(id); }
    void link_head(uint32_t id) { lists[level_of(orders[id])].push_front(id); }
    void link_tail(uint32_t id) { lists[level_of(orders[id])].push_back(id); }

    void apply(const Op &op) {
        if (op.type == 5) {
            if (gap_count == 0) gap_first = op.seq;
            gap_count++;
            gap_lost += op.qty;
            if (op.qty) last_seq = op.seq + op.qty - 1;
            return;
        }
        last_seq = op.seq;
        if (op.type < 1 || op.type > 3) return;
        Order base;
        auto it = orders.find(op.id);
        if (it != orders.end()) base = it->second;
        if (op.type == 1) {
            if (op.qty == 0 || is_live(base.op)) { protocol_errors++; return; }
            int index;
            if (ladder(op.side, op.price, index)) outside++;
            Order &o = orders[op.id];
            if (base.op == M_DELETE) { unlink(op.id); o.op = M_REPLACE; }
            else o.op = M_ADD;
            o.side = op.side; o.price = op.price; o.qty = op.qty;
            o.stamp = op.seq & STAMP_MASK; o.index = index;
            link_tail(op.id);
            live++;
        } else if (op.type == 2) {
            if (!is_live(base.op)) { protocol_errors++; return; }
            Order &o = orders[op.id];
            live--;
            if (base.op == M_ADD) { unlink(op.id); orders.erase(op.id); return; }
            if (base.op == M_REPLACE) unlink(op.id);
            o.op = M_DELETE;
            if (base.op == M_CLEAN || base.op == M_REPLACE) link_head(op.id);
        } else {
            if (op.qty == 0 || !is_live(base.op)) { protocol_errors++; return; }
            Order &o = orders[op.id];
            if (op.price == base.price && op.qty <= base.qty) {
                o.qty = op.qty;
                if (base.op == M_CLEAN) { o.op = M_REDUCE; link_head(op.id); }
                return;
            }
            int index;
            if (ladder(o.side, op.price, index)) outside++;
            if (base.op != M_CLEAN) unlink(op.id);
            o.op = base.op == M_ADD ? M_ADD : M_REPLACE;
            o.price = op.price; o.qty = op.qty; o.stamp = op.seq & STAMP_MASK; o.index = index;
            link_tail(op.id);
        }
    }

    // Returns the interval's records in flush order and makes them clean.
    std::vector<Published> seal() {
        std::vector<Published> out;
        for (auto &level : lists)
            for (uint32_t id : level.second) {
                Order &o = orders[id];
                int index;
                bool outside = ladder(o.side, o.price, index);
                out.push_back({o.op - 1, id, o.side, o.price, o.qty, o.stamp, level.first, outside});
            }
        for (auto &p : out) {
            if (p.type + 1 == M_DELETE) orders.erase(p.id);
            else orders[p.id].op = M_CLEAN;
        }
        lists.clear();
        gap_count = 0; gap_first = 0; gap_lost = 0;
        return out;
    }
};

// TESTBENCH
struct Options {
    double op_rate = 0.7;
    double mem_ready_rate = 0.85;
    double flip_rate = 0.0;
    double fatal_rate = 0.0;            // double errors, injected on empty slots only
    double frec_ready_rate = 0.8;
    double timer_rate = 0.002;
    int pop_gap = 4;
    int flush_delay = 0;                // cycles from a seal to the flush's first request
    double outside_rate = 0.02;
    double large_rate = 0.0;            // quantities of 2^24 and more
    int min_latency = 2, max_latency = 6;
    bool bus_words = false;             // one word per cycle, as the SRAM controller issues them
    uint32_t occ_threshold = 0, stash_threshold = 0, pending_cap = 0;
    bool allow_blank = false;           // a pop may be answered without a record
};

struct Bench {
    Vengine *dut;
    Options opt;
    std::mt19937_64 rng;
    uint64_t cycle = 0;
    int failures = 0;
    Model model;

    // memory
    std::vector<Slot> mem;
    std::vector<uint8_t> flip;          // word index + 1 of a pending single-bit error
    std::vector<uint8_t> flip_bit;      // its data bit within word 0, seen by tag reads
    std::vector<uint8_t> reported;      // a full read has returned the error corrected
    uint64_t bus_free = 0;              // first cycle after the words already queued
    std::deque<uint64_t> queued;        // first bus cycle of each request still in the queue
    uint64_t patches = 0, ecc_used_corrected = 0, ecc_used_fatal = 0;
    struct Response { uint64_t due; Slot data; uint64_t word0; int tag; bool corrected; bool uncorrectable; };
    std::deque<Response> responses;
    uint64_t last_due = 0;
    uint64_t flips_injected = 0, fatal_injected = 0, fatal_delivered = 0;
    std::set<uint32_t> damaged;         // slots whose full reads fail until the whole slot is written
    std::set<uint32_t> damaged_ids;     // orders in those slots when the interval was sealed
    int fatal_after_evict = 0;          // full reads to fail once the next order is evicted to the stash
    int fatal_armed = 0;

    // operations
    std::deque<Op> ops;
    std::deque<Op> accepted;            // accepted, not yet sealed into the model
    bool bnd_timer = false;

    // flush
    enum { F_IDLE, F_START, F_FFS_REQ, F_FFS_WAIT, F_POP_DELAY, F_POP_REQ, F_POP_WAIT } fstate = F_IDLE;
    bool busy = false;
    int fside = 0;
    int flevel = 0;
    int fdelay = 0;
    std::vector<Published> expected;
    size_t expected_pos = 0;
    uint64_t intervals = 0, records_checked = 0;
    std::unordered_map<uint32_t, Published> subscriber;

    // measurement
    uint64_t pop_start = 0, pop_cycles = 0, pop_count = 0;

    Bench(uint64_t seed, const Options &o) : opt(o), rng(seed) {
        dut = new Vengine;
        mem.resize(SLOTS);
        flip.assign(SLOTS, 0);
        flip_bit.assign(SLOTS, 0);
        reported.assign(SLOTS, 0);
        for (auto &s : mem)
            for (auto &w : s) w = (uint32_t)rng();
        for (auto &s : mem) s[4] &= 0x7F;
    }
    ~Bench() {
#if VM_COVERAGE
        // The counts live in the model, so each bench writes its own file
        // and drops its points before the model goes.
        static int benches = 0;
        std::string path = std::string(getenv("COVERAGE_FILE") ? getenv("COVERAGE_FILE") : "coverage") + "." +
                           std::to_string(benches++) + ".dat";
        Verilated::threadContextp()->coveragep()->write(path.c_str());
        Verilated::threadContextp()->coveragep()->clear();
#endif
        delete dut;
    }

    uint32_t trace_id = getenv("TRACE_ID") ? (uint32_t)strtoul(getenv("TRACE_ID"), nullptr, 16) : 0;
    // TRACE_FROM and TRACE_TO print the memory port and the operations in a
    // cycle window. Built with -DTRACE_STATE and --public-flat-rw, the
    // engine state is printed as well.
    uint64_t trace_from = getenv("TRACE_FROM") ? strtoull(getenv("TRACE_FROM"), nullptr, 10) : ~0ull;
    uint64_t trace_to = getenv("TRACE_TO") ? strtoull(getenv("TRACE_TO"), nullptr, 10) : 0;
    bool tracing() const { return cycle >= trace_from && cycle < trace_to; }

    uint32_t slot_id(uint32_t s, const Slot &d) {
        uint32_t key = (uint32_t)field(d, 113, 16), r = key & 0x7FFF, bucket = s >> 1;
        uint32_t b1 = (key >> 15) ? bucket ^ alt_mask(r) : bucket;
        if ((field(d, 133, 2)) == 3) b1 ^= 0x1A5A5;
        return unpermute((b1 << 15) | r);
    }

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }

    void fail(const char *what) {
        if (failures < 20) printf("  FAIL at cycle %llu: %s\n", (unsigned long long)cycle, what);
        failures++;
    }

    void drive_config() {
        dut->cfg_bid_base = (uint32_t)model.bid_base;
        dut->cfg_ask_base = (uint32_t)model.ask_base;
        dut->cfg_occ_threshold = opt.occ_threshold;
        dut->cfg_stash_threshold = opt.stash_threshold;
        dut->cfg_pending_cap = opt.pending_cap;
    }

    void reset() {
        drive_config();
        dut->rst = 1;
        dut->op_valid = 0;
        dut->frec_req_valid = 0;
        dut->frec_ready = 0;
        dut->ffs_req = 0;
        dut->flush_busy = 0;
        dut->bnd_timer = 0;
        dut->req_ready = 1;
        dut->rsp_valid = 0;
        dut->stash_rd_index = 0;
        for (int i = 0; i < 4; i++) { dut->clk = 0; dut->eval(); dut->clk = 1; dut->eval(); }
        dut->rst = 0;
        responses.clear();
        fatal_delivered = 0;
        queued.clear();
        bus_free = 0;
        model = Model();
        accepted.clear();
        fstate = F_IDLE; busy = false; expected.clear(); expected_pos = 0;
        subscriber.clear();
        bnd_timer = false;
    }

    // SRAM CONTROLLER MODEL
    // Requests take effect in the order they are accepted: a read returns
    // the slot as every earlier write and patch left it, whatever its
    // latency. With bus_words the queue holds eight requests and issues one
    // word per cycle.
    static int words_of(int kind, int mask) {
        if (kind == 2) return 3;
        if (kind == 1) mask |= 1;
        return __builtin_popcount(mask);
    }

    void mem_request() {
        uint32_t slot = dut->req_slot;
        if (slot >= (uint32_t)SLOTS) { fail("slot out of range"); return; }
        int kind = dut->req_kind, mask = dut->req_mask;
        Slot d;
        for (int i = 0; i < 5; i++) d[i] = dut->req_data[i];
        d[4] &= 0x7F;
        int words = words_of(kind, mask);
        uint64_t start = std::max(cycle, bus_free);
        if (opt.bus_words) {
            bus_free = start + words;
            queued.push_back(start);
        }
        if (kind == 1) {
            mask |= 1;
            static const int lo[4] = {108, 72, 36, 0};
            static const int width[4] = {27, 36, 36, 36};
            for (int w = 0; w < 4; w++) {
                bool same = field(d, lo[w], width[w]) == field(mem[slot], lo[w], width[w]);
                if (!(mask >> w & 1) && !same) fail("partial write leaves a word that disagrees with the data");
                if ((mask >> w & 1) && flip[slot] == w + 1) flip[slot] = reported[slot] = 0;
            }
            if (trace_id && (slot_id(slot, d) == trace_id || slot_id(slot, mem[slot]) == trace_id))
                printf("    %llu write slot %05x mask %x ks %02llx key %04llx next %05llx prev %05llx -> id %08x\n",
                       (unsigned long long)cycle, slot, mask, (unsigned long long)field(d, 129, 6),
                       (unsigned long long)field(d, 113, 16), (unsigned long long)field(d, 90, 18),
                       (unsigned long long)field(d, 72, 18), slot_id(slot, d));
            mem[slot] = d;
            if (mask == 0xF) damaged.erase(slot);
            return;
        }
        if (kind == 2) {
            // A patch must name the value the link holds, or its check bits
            // would be wrong, and only a listed entry has links.
            int ks = (int)field(mem[slot], 129, 6);
            bool listed = ((ks >> 4) == 1 && (ks & 7) >= 2 && (ks & 7) <= 5) || ((ks >> 4) == 2 && (ks & 8) == 0);
            int lo = dut->req_link ? 90 : 72;
            uint32_t now = (uint32_t)field(mem[slot], lo, 18);
            patches++;
            if (!listed) fail("link patch of a slot that holds no listed entry");
            if (now != dut->req_old) {
                char text[160];
                snprintf(text, sizeof text, "link patch of slot %05x names %05x as its %s link, which holds %05x", slot,
                         dut->req_old, dut->req_link ? "next" : "prev", now);
                fail(text);
            }
            for (int b = 0; b < 18; b++) {
                int bit = lo + b;
                mem[slot][bit / 32] = (mem[slot][bit / 32] & ~(1u << (bit % 32))) | (((dut->req_new >> b) & 1u) << (bit % 32));
            }
            if (trace_id && slot_id(slot, mem[slot]) == trace_id)
                printf("    %llu patch slot %05x %s %05x -> %05x\n", (unsigned long long)cycle, slot,
                       dut->req_link ? "next" : "prev", dut->req_old, dut->req_new);
            return;
        }
        if (mask != 0x1 && mask != 0xE && mask != 0xF) fail("read that is neither a tag read, a completion nor a full-slot read");
        Response r;
        uint64_t lat = opt.min_latency + rng() % (opt.max_latency - opt.min_latency + 1);
        r.due = std::max((opt.bus_words ? start + words - 1 : cycle) + lat, last_due + 1);
        last_due = r.due;
        r.data = mem[slot];
        r.tag = dut->req_tag;
        r.word0 = field(mem[slot], 108, 27);
        r.corrected = r.uncorrectable = false;
        if (!flip[slot] && chance(opt.flip_rate)) {
            flip[slot] = 1 + rng() % 4;
            flip_bit[slot] = rng() % 27;
            flips_injected++;
        }
        if (flip[slot] == 1) r.word0 ^= 1ull << flip_bit[slot];
        if (mask == 0x1) {
            // Word 0 alone, uncorrected, so a stored error in it shows.
            r.data = Slot{};
            responses.push_back(r);
            return;
        }
        // A read error on the way back, which leaves the slot as it was.
        if (mask == 0xF && fatal_armed > 0) {
            fatal_armed--;
            r.uncorrectable = true;
            fatal_injected++;
            for (auto &w : r.data) w ^= (uint32_t)rng();
            r.data[4] &= 0x7F;
            responses.push_back(r);
            return;
        }
        if (damaged.count(slot)) {
            r.uncorrectable = true;
            fatal_injected++;
            for (auto &w : r.data) w ^= (uint32_t)rng();
            r.data[4] &= 0x7F;
            responses.push_back(r);
            return;
        }
        bool corrected = flip[slot] != 0;
        if (mask == 0xE) {
            // A completion is decoded with the word 0 its tag read returned.
            // One that the slot no longer holds cannot be corrected.
            uint64_t given = dut->req_word0 & ((1ull << 27) - 1), held = field(mem[slot], 108, 27);
            bool flipped = flip[slot] == 1 && given == (held ^ (1ull << flip_bit[slot]));
            corrected = flipped || flip[slot] > 1;
            if (given != held && !flipped) {
                r.uncorrectable = true;
                fatal_injected++;
                for (auto &w : r.data) w ^= (uint32_t)rng();
                r.data[4] &= 0x7F;
                responses.push_back(r);
                return;
            }
        }
        r.corrected = corrected;
        if (r.corrected) reported[slot] = 1;
        r.uncorrectable = !r.corrected && field(mem[slot], 129, 6) == 0 && chance(opt.fatal_rate);
        if (r.uncorrectable) {
            fatal_injected++;
            for (auto &w : r.data) w ^= (uint32_t)rng();
            r.data[4] &= 0x7F;
        }
        responses.push_back(r);
    }

    // MOVES FOR THE SNAPSHOT
    // A reported move names a clean order and where it went. The target is
    // checked a few cycles later, once the posted write has been accepted.
    struct Move { uint64_t due; uint32_t id; uint32_t from, to; };
    std::deque<Move> moves;
    int probe_stage = 0;
    Move probe{};
    uint64_t moves_to_slot = 0, moves_to_stash = 0, moves_from_stash = 0;
    std::vector<uint32_t> drained;      // orders moved from the stash to a slot, in order

    void check_move() {
        if (dut->mv_valid) {
            moves.push_back({cycle + 8, dut->mv_id, dut->mv_from, dut->mv_to});
            if (dut->mv_to >> 18) {
                moves_to_stash++;
                fatal_armed += fatal_after_evict;
                fatal_after_evict = 0;
            } else if (dut->mv_from >> 18) {
                moves_from_stash++;
                drained.push_back(dut->mv_id);
            } else {
                moves_to_slot++;
            }
        }
        if (probe_stage == 2) {
            if (!dut->stash_rd_valid || dut->stash_rd_id != probe.id) fail("a move to the stash names an entry it does not hold");
            probe_stage = 0;
        }
        if (probe_stage == 1) probe_stage = 2;
        if (probe_stage == 0 && !moves.empty() && moves.front().due <= cycle) {
            Move m = moves.front();
            moves.pop_front();
            if (m.to >> 18) {
                probe = m;
                probe_stage = 1;
                dut->stash_rd_index = m.to & 63;
            } else {
                const Slot &d = mem[m.to & 0x3FFFF];
                int ks = (int)field(d, 129, 6);
                if ((ks >> 4) != 1 || slot_id(m.to & 0x3FFFF, d) != m.id) fail("a move names a slot that does not hold its order");
            }
        }
    }

    void flush_observe() {
        switch (fstate) {
        case F_IDLE:
            if (dut->seal) {
                if (trace_id) printf("    %llu seal last %llu\n", (unsigned long long)cycle, (unsigned long long)dut->seal_last_seq);
                // The engine takes operations ahead of the one it applies, so
                // only those up to the sealed sequence number belong to the
                // sealed interval. A gap's own number is its first lost one.
                std::deque<Op> later;
                while (!accepted.empty() && accepted.back().seq > dut->seal_last_seq) {
                    later.push_front(accepted.back());
                    accepted.pop_back();
                }
                for (auto &op : accepted) model.apply(op);
                accepted = later;
                if (dut->seal_last_seq != model.last_seq) fail("seal_last_seq differs from the model");
                if (dut->seal_gap_count != model.gap_count || dut->seal_gap_first != model.gap_first ||
                    dut->seal_gap_lost != model.gap_lost)
                    fail("gap information differs from the model");
                expected = model.seal();
                expected_pos = 0;
                drop_damaged();
                busy = true;
                bnd_timer = false;
                fside = 0;
                fdelay = opt.flush_delay;
                fstate = F_START;
                intervals++;
            }
            break;
        case F_START:
            if (fdelay-- <= 0) fstate = F_FFS_REQ;
            break;
        case F_FFS_REQ:
            fstate = F_FFS_WAIT;
            break;
        case F_FFS_WAIT:
            if (dut->ffs_valid) {
                if (dut->ffs_found) {
                    flevel = (fside << 12) | dut->ffs_index;
                    fdelay = rng() % (opt.pop_gap + 1);
                    fstate = F_POP_DELAY;
                } else if (fside == 0) {
                    fside = 1;
                    fstate = F_FFS_REQ;
                } else {
                    if (expected_pos != expected.size()) fail("flush ended before every expected record");
                    check_book();
                    busy = false;
                    fstate = F_IDLE;
                }
            }
            break;
        case F_POP_DELAY:
            if (fdelay-- <= 0) fstate = F_POP_REQ;
            break;
        case F_POP_REQ:
            if (dut->frec_req_ready) {
                fstate = F_POP_WAIT;
                pop_start = cycle;
                if (tracing()) printf("    %llu pop request level %04x\n", (unsigned long long)cycle, flevel);
            }
            break;
        case F_POP_WAIT:
            if (dut->frec_valid && dut->frec_ready) {
                pop_cycles += cycle - pop_start;
                pop_count++;
                check_record();
                if (dut->frec_level_empty) fstate = F_FFS_REQ;
                else { fdelay = rng() % (opt.pop_gap + 1); fstate = F_POP_DELAY; }
            }
            break;
        }
    }

    // A damaged record is not published. The records behind it in its level
    // come from the tail backwards, up to a second damaged record, and those
    // between the two are left. The dropped and the left orders leave the book.
    void drop_damaged() {
        std::vector<Published> out;
        for (size_t i = 0; i < expected.size();) {
            size_t end = i;
            while (end < expected.size() && expected[end].level == expected[i].level) end++;
            size_t first = end;
            for (size_t k = i; k < end; k++)
                if (damaged_ids.count(expected[k].id)) { first = k; break; }
            size_t second = first;
            for (size_t k = end; k > first + 1; k--)
                if (damaged_ids.count(expected[k - 1].id)) { second = k - 1; break; }
            for (size_t k = i; k < first; k++) out.push_back(expected[k]);
            for (size_t k = end; k > second + 1; k--) out.push_back(expected[k - 1]);
            for (size_t k = first + 1; k < second; k++) model.orders.erase(expected[k].id);
            i = end;
        }
        for (uint32_t id : damaged_ids) model.orders.erase(id);
        damaged_ids.clear();
        expected = out;
    }

    bool blank_due = false;             // the last record of a level came without the level's end

    void check_record() {
        char text[256];
        if (dut->frec_type == 7) {
            bool level_done = expected_pos == expected.size() || expected[expected_pos].level != flevel;
            if (!opt.allow_blank) fail("a pop answered without a record");
            else if (!dut->frec_level_empty || !level_done) fail("a pop answered without a record before its level ends");
            blank_due = false;
            return;
        }
        if (blank_due) fail("a record follows the last of its level without the level's end");
        if (expected_pos >= expected.size()) {
            snprintf(text, sizeof text, "record popped beyond the expected list: type %u id %08x level %04x", dut->frec_type,
                     dut->frec_id, flevel);
            fail(text);
            return;
        }
        const Published &e = expected[expected_pos++];
        records_checked++;
        bool bad = dut->frec_type != (uint32_t)e.type || dut->frec_id != e.id || flevel != e.level;
        if (e.type != 4)
            bad = bad || dut->frec_side != (uint32_t)e.side || (int32_t)dut->frec_price != e.price ||
                  dut->frec_qty != e.qty || dut->frec_stamp != e.stamp || (bool)dut->frec_outside != e.outside;
        bool last_of_level = expected_pos == expected.size() || expected[expected_pos].level != e.level;
        if (opt.allow_blank && last_of_level && !dut->frec_level_empty) blank_due = true;
        else if ((bool)dut->frec_level_empty != last_of_level) bad = true;
        if (bad) {
            snprintf(text, sizeof text,
                     "record %zu: got type %u id %08x level %04x price %d qty %u stamp %llu empty %u, "
                     "expected type %d id %08x level %04x price %d qty %u stamp %llu",
                     expected_pos - 1, dut->frec_type, dut->frec_id, flevel, (int32_t)dut->frec_price,
                     dut->frec_qty, (unsigned long long)dut->frec_stamp, dut->frec_level_empty, e.type, e.id,
                     e.level, e.price, e.qty, (unsigned long long)e.stamp);
            fail(text);
        }
        if (e.type == 4) subscriber.erase(e.id);
        else subscriber[e.id] = e;
    }

    // The subscriber's book must equal the model's live orders at the boundary.
    void check_book() {
        size_t live = 0;
        for (auto &kv : model.orders) {
            if (kv.second.op != M_CLEAN) { fail("model holds a pending order after its flush"); return; }
            live++;
            auto it = subscriber.find(kv.first);
            if (it == subscriber.end() || it->second.price != kv.second.price ||
                it->second.qty != kv.second.qty || it->second.stamp != kv.second.stamp ||
                it->second.side != kv.second.side) {
                fail("subscriber book differs from the full feed");
                return;
            }
        }
        if (live != subscriber.size()) fail("subscriber holds orders the full feed does not");
    }

    void step() {
        // inputs for this cycle
        dut->clk = 0;
        while (!queued.empty() && queued.front() < cycle) queued.pop_front();
        dut->req_ready = queued.size() < 8 && chance(opt.mem_ready_rate);
        if (!responses.empty() && responses.front().due <= cycle) {
            const Response &r = responses.front();
            dut->rsp_valid = 1;
            for (int i = 0; i < 5; i++) dut->rsp_data[i] = r.data[i];
            dut->rsp_word0 = r.word0;
            dut->rsp_tag = r.tag;
            dut->rsp_corrected = r.corrected;
            dut->rsp_uncorrectable = r.uncorrectable;
        } else {
            dut->rsp_valid = 0;
            dut->rsp_corrected = 0;
            dut->rsp_uncorrectable = 0;
        }
        if (!ops.empty() && (dut->op_valid || chance(opt.op_rate))) {
            const Op &op = ops.front();
            dut->op_valid = 1;
            dut->op_type = op.type;
            dut->op_side = op.side;
            dut->op_id = op.id;
            dut->op_price = (uint32_t)op.price;
            dut->op_qty = op.qty;
            dut->op_seq = op.seq;
        } else {
            dut->op_valid = 0;
        }
        dut->bnd_timer = bnd_timer;
        dut->flush_busy = busy;
        dut->ffs_req = fstate == F_FFS_REQ;
        dut->ffs_side = fside;
        dut->frec_req_valid = fstate == F_POP_REQ;
        dut->frec_req_level = flevel;
        dut->frec_ready = fstate == F_POP_WAIT && chance(opt.frec_ready_rate);
        dut->eval();

        // transfers at this edge
        if (tracing()) {
            if (dut->rsp_valid) printf("    %llu rsp tag %02x corrected %d uncorrectable %d ks %02x\n", (unsigned long long)cycle, dut->rsp_tag, dut->rsp_corrected, dut->rsp_uncorrectable, (unsigned)((dut->rsp_data[4] >> 1) & 0x3F));
            if (dut->req_valid && dut->req_ready)
                printf("    %llu %s slot %05x mask %x tag %02x\n", (unsigned long long)cycle,
                       dut->req_kind == 0 ? "read " : dut->req_kind == 1 ? "write" : "patch", dut->req_slot,
                       dut->req_mask, dut->req_tag);
            if (dut->op_valid && dut->op_ready) printf("    %llu op type %d\n", (unsigned long long)cycle, ops.front().type);
#ifdef TRACE_STATE
{
                auto *r = dut->rootp;
                if ((r->engine__DOT__u_execute__DOT__state & 63) == 3)
                    printf("    %llu load id %08x type %d seq %llu fresh %d\n", (unsigned long long)cycle,
                           (unsigned)r->engine__DOT__head_id, (int)r->engine__DOT__head_type,
                           (unsigned long long)r->engine__DOT__head_seq, (int)r->engine__DOT__head_fresh);
                if ((r->engine__DOT__u_execute__DOT__state & 63) == 15)
                    printf("    %llu commit id %08x found %d slot %05x error %d stash %d/%d free %d have %x empty %x\n", (unsigned long long)cycle,
                           (unsigned)r->engine__DOT__u_execute__DOT__cur_id,
                           (int)r->engine__DOT__u_execute__DOT__rec_found,
                           (unsigned)r->engine__DOT__u_execute__DOT__rec_slot,
                           (int)r->engine__DOT__u_execute__DOT__dq_error,
                           (int)r->engine__DOT__u_execute__DOT__st_known,
                           (int)r->engine__DOT__u_execute__DOT__st_hit_r,
                           (int)r->engine__DOT__u_execute__DOT__have_free,
                           (int)r->engine__DOT__u_execute__DOT__lk_have,
                           (int)r->engine__DOT__u_execute__DOT__empty);
                if ((r->engine__DOT__u_execute__DOT__state & 63) == 29)
                    printf("    %llu walk for id %08x from victim %05x\n", (unsigned long long)cycle,
                           (unsigned)r->engine__DOT__u_execute__DOT__cur_id,
                           (unsigned)r->engine__DOT__u_execute__DOT__ord_vslot);
                if (r->engine__DOT__head_retire) printf("    %llu retire\n", (unsigned long long)cycle);
                if ((r->engine__DOT__u_execute__DOT__state & 63) == 3 && r->engine__DOT__u_execute__DOT__cur_reread)
                    printf("    %llu reread\n", (unsigned long long)cycle);
            }
#endif
        }
#ifdef TRACE_STATE
        if (tracing()) state_cycles[dut->rootp->engine__DOT__u_execute__DOT__state & 63]++;
#endif
        if (dut->rsp_valid) {
            fatal_delivered += dut->rsp_uncorrectable;
            responses.pop_front();
        }
        if (dut->req_valid && dut->req_ready) mem_request();
        ecc_used_corrected += dut->ecc_used_corrected;
        ecc_used_fatal += dut->ecc_used_fatal;
        check_move();
        // The seal output is registered, so an op accepted while it shows
        // already belongs to the next interval.
        flush_observe();
        if (dut->op_valid && dut->op_ready) {
            if (trace_id && (ops.front().id == trace_id))
                printf("    %llu op type %d id %08x side %d price %d qty %u seq %llu\n", (unsigned long long)cycle,
                       ops.front().type, ops.front().id, ops.front().side, ops.front().price, ops.front().qty,
                       (unsigned long long)ops.front().seq);
            accepted.push_back(ops.front());
            ops.pop_front();
        }

        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    bool idle() { return ops.empty() && !busy && fstate == F_IDLE; }

    void run_ops(double timer_rate) {
        uint64_t limit = cycle + 400ull * ops.size() + 2000000;
        while (!ops.empty() && cycle < limit) {
            if (!bnd_timer && chance(timer_rate)) bnd_timer = true;
            step();
        }
        if (!ops.empty()) fail("operations not accepted before the time limit");
    }

    // Two boundaries in a row leave nothing pending, once the engine has
    // applied the operations it has taken. It is idle when its busy count
    // stands still, or stalled for space, which only a boundary resolves.
    void drain_intervals() {
        uint32_t busy_before = dut->cnt_engine_busy;
        for (int still = 0, i = 0; still < 64 && i < 5000; i++) {
            step();
            still = dut->cnt_engine_busy == busy_before ? still + 1 : 0;
            busy_before = dut->cnt_engine_busy;
        }
        for (int k = 0; k < 2; k++) {
            uint64_t limit = cycle + 20000000;
            while ((busy || fstate != F_IDLE) && cycle < limit) step();
            bnd_timer = true;
            while (bnd_timer && cycle < limit) step();
            while ((busy || fstate != F_IDLE) && cycle < limit) step();
            if (cycle >= limit) { fail("flush did not finish"); return; }
        }
        for (int i = 0; i < 2000; i++) step();
    }

    void wait_init() {
        uint64_t limit = cycle + 1200000;
        dut->op_valid = 0;
        while (cycle < limit) {
            step();
            if (dut->op_ready) fail("op_ready during table clear");
            if (dut->req_valid == 0 && cycle > 262144) break;
        }
        for (int i = 0; i < 300; i++) step();
    }

    // Every slot is empty or a clean order the model knows, and the counters agree.
    void check_store() {
        uint64_t occupied = 0, clean = 0;
        std::set<uint32_t> seen;
        for (int s = 0; s < SLOTS; s++) {
            const Slot &d = mem[s];
            int ks = (int)field(d, 129, 6);
            if (ks == 0) continue;
            occupied++;
            if (ks != 0x11 && ks != 0x19) { fail("slot left in a state other than clean or empty"); continue; }
            uint32_t key = (uint32_t)field(d, 113, 16);
            uint32_t r = key & 0x7FFF;
            uint32_t bucket = s >> 1;
            uint32_t b1 = (key >> 15) ? bucket ^ alt_mask(r) : bucket;
            uint32_t id = unpermute((b1 << 15) | r);
            clean++;
            if (!seen.insert(id).second) { fail("order stored twice"); continue; }
            auto it = model.orders.find(id);
            if (it == model.orders.end()) { fail("stored order unknown to the model"); continue; }
            bool compact = ks == 0x19;
            int32_t price = compact ? model.price_of((int)field(d, 112, 1), (int)field(d, 60, 12)) : (int32_t)field(d, 76, 32);
            uint32_t qty = compact ? (uint32_t)field(d, 36, 24) : (uint32_t)field(d, 36, 32);
            if (compact && (qty == 0xFFFFFF || it->second.index != (int)field(d, 60, 12)))
                fail("compact clean order with a saturated quantity or a price off the ladder");
            if (price != it->second.price || qty != it->second.qty ||
                (field(d, 0, 36) | field(d, 108, 4) << 36) != it->second.stamp || (int)field(d, 112, 1) != it->second.side)
                fail("stored order fields differ from the model");
        }
        if (occupied != dut->cnt_occupancy) fail("cnt_occupancy differs from the table");
        if (clean + dut->cnt_stash_count != model.orders.size()) {
            fail("table and stash do not hold every live order");
            printf("  clean %llu stash %u model %zu\n", (unsigned long long)clean, dut->cnt_stash_count, model.orders.size());
        }
        if (dut->cnt_live_orders != model.live) fail("cnt_live_orders differs from the model");
        if (dut->cnt_protocol_errors != model.protocol_errors) fail("cnt_protocol_errors differs from the model");
        if (dut->cnt_outside_ladder != model.outside) fail("cnt_outside_ladder differs from the model");
        for (int s = 0; s < SLOTS; s++)
            if (flip[s] && reported[s]) { fail("a corrected slot was not written back"); break; }
        if (dut->cnt_uncorrectable != fatal_delivered) fail("cnt_uncorrectable differs from the errors delivered");
        if (!damaged.empty()) fail("a damaged slot was not written whole");
    }

    // Orders held in the table
    std::set<uint32_t> table_ids() {
        std::set<uint32_t> ids;
        for (int s = 0; s < SLOTS; s++)
            if ((int)field(mem[s], 129, 6) >> 4 == 1) ids.insert(slot_id(s, mem[s]));
        return ids;
    }

    // Slot of an order in the table, or -1
    int slot_of(uint32_t id) {
        for (int s = 0; s < SLOTS; s++) {
            int ks = (int)field(mem[s], 129, 6);
            if ((ks >> 4) == 1 && slot_id(s, mem[s]) == id) return s;
        }
        return -1;
    }

    uint64_t state_cycles[64] = {};

    void print_states(const char *name) {
        for (int i = 0; i < 64; i++)
            if (state_cycles[i]) printf("  %s: execute state %d for %llu cycles\n", name, i, (unsigned long long)state_cycles[i]);
    }

    void report(const char *name) {
        print_states(name);
        printf("  %s: %llu cycles, %llu intervals, %llu records checked, live %u, occupancy %u, "
               "stash peak %u, moves %u, insert stalls %u, stall cycles %u, flips %llu, double errors %llu\n",
               name, (unsigned long long)cycle, (unsigned long long)intervals,
               (unsigned long long)records_checked, dut->cnt_live_orders, dut->cnt_occupancy,
               dut->cnt_stash_peak, dut->cnt_moves, dut->cnt_insert_stalls, dut->cnt_stall_cycles,
               (unsigned long long)flips_injected, (unsigned long long)fatal_injected);
        printf("  %s: clean moves reported %llu to a slot, %llu to the stash, %llu from the stash, %llu link patches\n", name,
               (unsigned long long)moves_to_slot, (unsigned long long)moves_to_stash,
               (unsigned long long)moves_from_stash, (unsigned long long)patches);
    }
};

// OPERATION STREAMS
struct Stream {
    std::mt19937_64 rng;
    uint64_t seq = 1;
    double large_rate = 0.0;
    explicit Stream(uint64_t seed) : rng(seed) {}

    Op make(int type, uint32_t id, int side, int32_t price, uint32_t qty) {
        Op op{type, side, id, price, qty, seq};
        seq += 1;
        return op;
    }

    // Random adds, deletes and amends over a fixed ID set, with gaps and
    // occasional out-of-ladder prices.
    void random_ops(std::deque<Op> &ops, const std::vector<uint32_t> &ids, int count, int32_t bid_base,
                    int32_t ask_base, int spread, double outside_rate) {
        for (int i = 0; i < count; i++) {
            uint32_t id = ids[rng() % ids.size()];
            int side = rng() & 1;
            int32_t base = side ? ask_base : bid_base;
            int32_t price = base + (side ? 1 : -1) * (int32_t)(rng() % spread);
            if (std::uniform_real_distribution<double>(0, 1)(rng) < outside_rate)
                price = base + (side ? -1 : 1) * (int32_t)(1 + rng() % 50);
            uint32_t qty = 1 + rng() % 100;
            if (std::uniform_real_distribution<double>(0, 1)(rng) < large_rate)
                qty = (uint32_t)(0xFFFFF0u + rng() % 0x40000000u);
            if (rng() % 200 == 0) qty = 0;
            int kind = rng() % 100;
            if (kind < 40) ops.push_back(make(1, id, side, price, qty));
            else if (kind < 65) ops.push_back(make(2, id, 0, 0, 0));
            else if (kind < 97) ops.push_back(make(3, id, 0, price, qty));
            else if (kind < 99) ops.push_back(make(0, 0, 0, 0, 0));
            else {
                uint32_t lost = 1 + rng() % 5;
                Op gap{5, 0, 0, 0, lost, seq};
                seq += lost;
                ops.push_back(gap);
            }
        }
    }
};

// IDs whose two buckets both fall in a set of 2^dims buckets, so that they
// compete for 2^(dims+1) slots.
static std::vector<uint32_t> colliding_ids(int dims, uint32_t anchor) {
    std::vector<uint32_t> basis = {0x0001, 0x0102, 0x2040, 0x0810, 0x4400};
    std::vector<uint32_t> ids;
    for (uint32_t b = 0; b < (1u << dims); b++) {
        uint32_t bucket = anchor;
        for (int k = 0; k < dims; k++)
            if (b >> k & 1) bucket ^= alt_mask(basis[k]);
        for (uint32_t c = 1; c < (1u << dims); c++) {
            uint32_t r = 0;
            for (int k = 0; k < dims; k++)
                if (c >> k & 1) r ^= basis[k];
            ids.push_back(unpermute(((bucket & 0x1FFFF) << 15) | r));
        }
    }
    return ids;
}

// TESTS
// SEED_OFFSET moves the random tests to other seeds for longer soak runs.
static const uint64_t seed_offset = getenv("SEED_OFFSET") ? strtoull(getenv("SEED_OFFSET"), nullptr, 10) : 0;

static int test_random(const char *name, uint64_t seed, const std::vector<uint32_t> &ids, int count,
                       Options opt, bool mid_reset) {
    seed += 1000 * seed_offset;
    Bench bench(seed, opt);
    Stream stream(seed * 7 + 1);
    stream.large_rate = opt.large_rate;
    bench.reset();
    bench.wait_init();
    stream.random_ops(bench.ops, ids, mid_reset ? count / 2 : count, bench.model.bid_base,
                      bench.model.ask_base, 12, opt.outside_rate);
    bench.run_ops(opt.timer_rate);
    if (mid_reset) {
        // Reset with operations and a flush in flight, then start again.
        for (int i = 0; i < 37; i++) bench.step();
        bench.reset();
        stream.seq = 1;
        bench.wait_init();
        stream.random_ops(bench.ops, ids, count / 2, bench.model.bid_base, bench.model.ask_base, 12,
                          opt.outside_rate);
        bench.run_ops(opt.timer_rate);
    }
    bench.drain_intervals();
    bench.check_store();
    bench.report(name);
    return bench.failures;
}

static int test_fill(const char *name, uint64_t seed, int pattern) {
    Options opt;
    opt.op_rate = 1.0;
    opt.mem_ready_rate = 1.0;
    opt.frec_ready_rate = 1.0;
    opt.pop_gap = 0;
    opt.min_latency = 4;
    opt.max_latency = 4;
    Bench bench(seed, opt);
    Stream stream(seed);
    bench.reset();
    bench.wait_init();

    std::vector<uint32_t> ids(200000);
    std::mt19937_64 rng(seed);
    for (int i = 0; i < 200000; i++) {
        if (pattern == 0) ids[i] = 1000000 + i;
        else if (pattern == 1) ids[i] = 0x10000000u + (uint32_t)i * 4096u;
        else ids[i] = (uint32_t)rng();
    }
    if (pattern == 2) {
        std::set<uint32_t> unique(ids.begin(), ids.end());
        while (unique.size() < 200000) unique.insert((uint32_t)rng());
        ids.assign(unique.begin(), unique.end());
        std::shuffle(ids.begin(), ids.end(), rng);
    }
    auto add_range = [&](int from, int to) {
        for (int i = from; i < to; i++) {
            int side = i & 1;
            int32_t price = side ? bench.model.ask_base + (int32_t)(rng() % 4096)
                                 : bench.model.bid_base - (int32_t)(rng() % 4096);
            bench.ops.push_back(stream.make(1, ids[i], side, price, 1 + rng() % 1000));
        }
    };

    // 160,000 clean orders, then 40,000 pending adds on top.
    add_range(0, 160000);
    bench.run_ops(0.0);
    bench.drain_intervals();
    add_range(160000, 200000);
    bench.run_ops(0.0);
    uint32_t peak_moves = bench.dut->cnt_moves, peak_stash = bench.dut->cnt_stash_peak;
    uint32_t stalls = bench.dut->cnt_insert_stalls;
    printf("  %s: 200000 orders in, occupancy %u, stash now %u peak %u, moves %u, insert stalls %u\n",
           name, bench.dut->cnt_occupancy, bench.dut->cnt_stash_count, peak_stash, peak_moves, stalls);
    bench.drain_intervals();
    bench.check_store();

    // Every order must still be found.
    for (int i = 0; i < 200000; i++) bench.ops.push_back(stream.make(2, ids[i], 0, 0, 0));
    bench.run_ops(0.0);
    bench.drain_intervals();
    bench.check_store();
    if (bench.dut->cnt_live_orders != 0) bench.fail("orders left after deleting every ID");
    bench.report(name);
    return bench.failures;
}

// With bus set, the memory issues one word per cycle and answers ten
// cycles after the last word, as the SRAM controller does.
static int test_measure(const char *name, bool bus) {
    Options opt;
    opt.op_rate = 1.0;
    opt.mem_ready_rate = 1.0;
    opt.frec_ready_rate = 1.0;
    opt.pop_gap = 0;
    opt.min_latency = bus ? 10 : 4;
    opt.max_latency = bus ? 10 : 4;
    opt.bus_words = bus;
    Bench bench(5, opt);
    Stream stream(5);
    bench.reset();
    bench.wait_init();

    // Runs the queued operations and prints their cycles and SRAM words each
    auto timed = [&](const char *label, int n) {
        uint64_t start = bench.cycle;
        uint32_t mem_start = bench.dut->cnt_mem_ops;
        bench.run_ops(0.0);
        printf("  %s: %-20s %.1f cycles, %.1f SRAM words per op (from cycle %llu)\n", name, label,
               (double)(bench.cycle - start) / n, (double)(bench.dut->cnt_mem_ops - mem_start) / n,
               (unsigned long long)start);
    };

    const char *labels[4] = {"add", "amend keeping place", "amend moving", "delete"};
    int failures = 0;
    for (int kind = 0; kind < 4; kind++) {
        const int n = 2000;
        for (int i = 0; i < n; i++) {
            uint32_t id = 5000000 + i;
            if (kind == 0) bench.ops.push_back(stream.make(1, id, 0, bench.model.bid_base - (i % 64), 100));
            else if (kind == 1) bench.ops.push_back(stream.make(3, id, 0, bench.model.bid_base - (i % 64), 50));
            else if (kind == 2) bench.ops.push_back(stream.make(3, id, 0, bench.model.bid_base - (i % 64) - 1, 60));
            else bench.ops.push_back(stream.make(2, id, 0, 0, 0));
        }
        timed(labels[kind], n);
        // Every kind starts from clean orders.
        bench.pop_cycles = 0;
        bench.pop_count = 0;
        uint32_t pop_mem = bench.dut->cnt_mem_ops;
        bench.drain_intervals();
        if (kind == 0)
            printf("  %s: %-20s %.1f cycles from request to record, %.1f SRAM words per pop\n", name,
                   "flush pop", (double)bench.pop_cycles / std::max<uint64_t>(1, bench.pop_count),
                   (double)(bench.dut->cnt_mem_ops - pop_mem) / std::max<uint64_t>(1, bench.pop_count));
    }
    // Changes to records already pending in the open interval.
    const char *pending_labels[3] = {"add", "amend pending add", "delete pending add"};
    for (int kind = 0; kind < 3; kind++) {
        const int n = 2000;
        for (int i = 0; i < n; i++) {
            uint32_t id = 6000000 + i;
            int32_t price = bench.model.bid_base - (i % 64);
            if (kind == 0) bench.ops.push_back(stream.make(1, id, 0, price, 100));
            else if (kind == 1) bench.ops.push_back(stream.make(3, id, 0, price - 1, 100));
            else bench.ops.push_back(stream.make(2, id, 0, 0, 0));
        }
        timed(pending_labels[kind], n);
    }
    bench.drain_intervals();

    // The same on orders that need an annex: beyond the bid ladder's index
    // 0, then of quantity 2^24 or more inside it.
    const char *annex_labels[6] = {"add outside", "amend outside", "delete outside",
                                   "add large", "amend large", "delete large"};
    for (int kind = 0; kind < 6; kind++) {
        const int n = 2000;
        for (int i = 0; i < n; i++) {
            uint32_t id = (kind < 3 ? 7000000 : 7100000) + i;
            int32_t price = kind < 3 ? bench.model.bid_base + 10 + (i % 2) : bench.model.bid_base - (i % 64);
            uint32_t qty = kind < 3 ? 100 : (1u << 24) + 100;
            if (kind % 3 == 0) bench.ops.push_back(stream.make(1, id, 0, price, qty));
            else if (kind % 3 == 1) bench.ops.push_back(stream.make(3, id, 0, kind < 3 ? price ^ 1 : price - 1, qty + 1));
            else bench.ops.push_back(stream.make(2, id, 0, 0, 0));
        }
        timed(annex_labels[kind], n);
        if (kind % 3 == 2)
            bench.drain_intervals();
    }
    bench.check_store();
    bench.print_states(name);
    failures += bench.failures;
    return failures;
}

// Orders outside both ladders and above 2^24, changed while open, while
// clean, and while their sealed records wait for the flush.
static int test_outside(const char *name) {
    Options opt;
    opt.flush_delay = 3000;
    Bench bench(9, opt);
    Stream stream(9);
    bench.reset();
    bench.wait_init();
    int32_t bid = bench.model.bid_base, ask = bench.model.ask_base;
    const uint32_t big = 1u << 24;

    bench.ops.push_back(stream.make(1, 42, 0, bid + 1, 10));            // above the bid ladder
    bench.ops.push_back(stream.make(1, 43, 1, ask + 5000, 10));         // beyond the ask ladder
    bench.ops.push_back(stream.make(1, 44, 0, bid - 3, big));           // quantity alone needs an annex
    bench.ops.push_back(stream.make(1, 45, 0, bid - 3, 10));
    bench.ops.push_back(stream.make(1, 46, 1, ask - 7, 10));            // below the ask ladder
    bench.ops.push_back(stream.make(1, 47, 0, bid - 5000, 3 * big));
    bench.ops.push_back(stream.make(3, 45, 0, bid - 5000, 10));         // amend out of the ladder
    bench.ops.push_back(stream.make(3, 44, 0, bid - 3, big - 1));       // annex no longer needed
    bench.ops.push_back(stream.make(2, 47, 0, 0, 0));                   // pending add and annex freed
    bench.ops.push_back(stream.make(3, 43, 1, ask + 4096, 2 * big));    // re-priced while open
    bench.run_ops(0.0);
    bench.drain_intervals();
    bench.check_store();

    // Clean wide orders made pending again.
    bench.ops.push_back(stream.make(3, 42, 0, bid + 1, 5));             // reduce outside the ladder
    bench.ops.push_back(stream.make(3, 43, 1, ask + 6000, 7));
    bench.ops.push_back(stream.make(2, 46, 0, 0, 0));
    bench.ops.push_back(stream.make(3, 45, 0, bid - 5000, big + 5));
    bench.ops.push_back(stream.make(1, 48, 1, ask + 9999, big));
    bench.run_ops(0.0);

    // Seal, and change every record before the delayed flush reaches it.
    bench.bnd_timer = true;
    while (bench.fstate == Bench::F_IDLE) bench.step();
    bench.ops.push_back(stream.make(3, 43, 1, ask + 7000, 7));
    bench.ops.push_back(stream.make(3, 42, 0, bid + 3, 5));
    bench.ops.push_back(stream.make(2, 45, 0, 0, 0));
    bench.ops.push_back(stream.make(3, 48, 1, ask + 9999, 3));
    bench.ops.push_back(stream.make(1, 49, 0, bid + 100, 2 * big));
    bench.ops.push_back(stream.make(1, 46, 0, bid - 4095, big));        // ID of a sealed delete
    bench.run_ops(0.0);
    bench.drain_intervals();
    bench.check_store();
    bench.report(name);
    return bench.failures;
}

// Random traffic with many prices outside the ladders and large quantities.
static int test_random_outside(const char *name) {
    Options opt;
    opt.outside_rate = 0.3;
    opt.large_rate = 0.2;
    opt.timer_rate = 0.005;
    opt.flip_rate = 0.005;
    std::vector<uint32_t> ids = colliding_ids(3, 0x0A0A0);
    ids.resize(40);
    return test_random(name, 21, ids, 30000, opt, false);
}

// Gaps that end an interval, alone and behind messages, so that the
// interval must cover the lost numbers.
static int test_gap_end(const char *name) {
    Options opt;
    Bench bench(14, opt);
    Stream stream(14);
    bench.reset();
    bench.wait_init();
    int32_t bid = bench.model.bid_base;
    auto gap = [&](uint32_t lost) {
        bench.ops.push_back(Op{5, 0, 0, 0, lost, stream.seq});
        stream.seq += lost;
    };

    bench.ops.push_back(stream.make(1, 900, 0, bid - 2, 10));
    bench.ops.push_back(stream.make(1, 901, 0, bid - 2, 20));
    gap(4);
    bench.run_ops(0.0);
    bench.drain_intervals();

    gap(1);
    bench.run_ops(0.0);
    bench.drain_intervals();

    bench.ops.push_back(stream.make(2, 900, 0, 0, 0));
    gap(3);
    gap(2);
    bench.ops.push_back(stream.make(3, 901, 0, bid - 3, 25));
    gap(7);
    bench.run_ops(0.0);
    bench.drain_intervals();
    bench.check_store();
    if (bench.intervals < 6) bench.fail("fewer seals than boundaries");
    bench.report(name);
    return bench.failures;
}

// Orders on the first and last level of both ladders.
static int test_edges(const char *name) {
    Options opt;
    Bench bench(10, opt);
    Stream stream(10);
    bench.reset();
    bench.wait_init();
    int32_t bid = bench.model.bid_base, ask = bench.model.ask_base;
    int32_t prices[2][4] = {{bid, bid - 63, bid - 64, bid - 4095}, {ask, ask + 4032, ask + 4094, ask + 4095}};
    uint32_t id = 700;
    for (int side = 0; side < 2; side++)
        for (int k = 0; k < 4; k++)
            for (int n = 0; n < 3; n++) bench.ops.push_back(stream.make(1, id++, side, prices[side][k], 5 + n));
    bench.run_ops(0.0);
    bench.drain_intervals();
    bench.check_store();
    bench.report(name);
    return bench.failures;
}

// Pending records whose full reads are uncorrectable when the flush reaches
// them: the third, the first or the last of a level's list, or two of them.
// With touch, messages on three records behind the damaged one arrive after
// the seal and before the delayed flush, so the backward walk meets hidden
// entries.
static int test_pop_damaged(const char *name, const std::vector<int> &positions, bool store_clean,
                            bool touch = false) {
    Options opt;
    opt.allow_blank = true;
    if (touch) opt.flush_delay = 3000;
    Bench bench(15, opt);
    Stream stream(15);
    bench.reset();
    bench.wait_init();
    int32_t ask = bench.model.ask_base;
    std::vector<uint32_t> first_level;
    for (int level = 0; level < 2; level++)
        for (int n = 0; n < 6; n++) {
            uint32_t id = 3000 + 10 * level + n;
            bench.ops.push_back(stream.make(1, id, 1, ask + 3 + 6 * level, 10 + n));
            if (level == 0) first_level.push_back(id);
        }
    bench.run_ops(0.0);
    for (int i = 0; i < 500; i++) bench.step();
    for (int p : positions) {
        int s = bench.slot_of(first_level[p]);
        if (s < 0) { bench.fail("damaged order not found in the table"); break; }
        bench.damaged.insert((uint32_t)s);
        bench.damaged_ids.insert(first_level[p]);
    }
    uint64_t checked = bench.records_checked;
    if (touch) {
        bench.bnd_timer = true;
        while (bench.fstate == Bench::F_IDLE) bench.step();
        bench.ops.push_back(stream.make(3, first_level[4], 1, ask + 3, 40));
        bench.ops.push_back(stream.make(3, first_level[5], 1, ask + 4, 10));
        bench.ops.push_back(stream.make(2, first_level[3], 0, 0, 0));
        bench.run_ops(0.0);
    }
    bench.drain_intervals();
    uint64_t expect = 12 - positions.size() + (touch ? 3 : 0);
    if (positions.size() == 2) expect -= positions[1] - positions[0] - 1;
    if (bench.records_checked - checked != expect) bench.fail("records published differ from those expected");
    if (bench.dut->cnt_uncorrectable < positions.size()) bench.fail("a damaged record was not counted");
    if (store_clean) {
        bench.check_store();
    } else {
        int left = 0;
        for (int s = 0; s < SLOTS; s++) {
            int ks = (int)field(bench.mem[s], 129, 6);
            if (ks != 0 && ks != 0x11 && ks != 0x19) left++;
        }
        if (left != positions[1] - positions[0] - 1) bench.fail("records left between two damaged records differ");
        if (!bench.damaged.empty()) bench.fail("a damaged slot was not written whole");
    }
    printf("  %s: %llu records published, %u uncorrectable reads\n", name,
           (unsigned long long)(bench.records_checked - checked), bench.dut->cnt_uncorrectable);
    bench.report(name);
    return bench.failures;
}

// Amends of pending orders on the edge levels (index 0 and 4,095, inside the
// ladders) must cost no more than on the levels next to them, also while
// orders outside the ladder with annexes of their own are pending on that
// edge and are amended in between.
static int test_edge_rate(const char *name) {
    Options opt;
    opt.op_rate = 1.0;
    opt.mem_ready_rate = 1.0;
    opt.frec_ready_rate = 1.0;
    opt.pop_gap = 0;
    opt.min_latency = 10;
    opt.max_latency = 10;
    opt.bus_words = true;
    Bench bench(16, opt);
    Stream stream(16);
    bench.reset();
    bench.wait_init();
    int32_t bid = bench.model.bid_base, ask = bench.model.ask_base;
    auto amends = [&](uint32_t first, int offset, int side) {
        for (int i = 0; i < 64; i++) {
            int32_t price = side ? ask + (i & 1 ? 4095 - offset : offset) : bid - (i & 1 ? 4095 - offset : offset);
            bench.ops.push_back(stream.make(1, first + i, side, price, 10));
        }
        bench.run_ops(0.0);
        for (int i = 0; i < 200; i++) bench.step();
        uint64_t start = bench.cycle;
        for (int k = 0; k < 2000; k++) {
            int i = k % 64;
            int32_t price = side ? ask + (i & 1 ? 4095 - offset : offset) : bid - (i & 1 ? 4095 - offset : offset);
            bench.ops.push_back(stream.make(3, first + i, side, price, 11 + k));
        }
        bench.run_ops(0.0);
        double cycles = (double)(bench.cycle - start) / 2000;
        bench.drain_intervals();
        return cycles;
    };
    double edge_bid = amends(8000000, 0, 0), inner_bid = amends(8001000, 1, 0);
    double edge_ask = amends(8002000, 0, 1), inner_ask = amends(8003000, 1, 1);
    bench.ops.push_back(stream.make(1, 8009999, 0, bid + 7, 10));
    bench.ops.push_back(stream.make(1, 8009998, 1, ask + 5000, 10));
    bench.run_ops(0.0);
    double edge_bid_annex = amends(8004000, 0, 0), edge_ask_annex = amends(8005000, 0, 1);
    for (int k = 0; k < 8; k++) {
        bench.ops.push_back(stream.make(3, 8009999, 0, bid + 7 + k, 20 + k));
        bench.ops.push_back(stream.make(3, 8009998, 1, ask + 5000 + k, 0x1000000 + k));
    }
    bench.run_ops(0.0);
    bench.drain_intervals();
    printf("  %s: cycles per amend, bid edge %.1f inner %.1f, ask edge %.1f inner %.1f; "
           "with annexes on both edges, bid edge %.1f ask edge %.1f\n", name, edge_bid, inner_bid, edge_ask, inner_ask,
           edge_bid_annex, edge_ask_annex);
    if (edge_bid > inner_bid * 1.1 || edge_ask > inner_ask * 1.1)
        bench.fail("amends on an edge level cost more than next to it");
    if (edge_bid_annex > inner_bid * 1.1 || edge_ask_annex > inner_ask * 1.1)
        bench.fail("amends on an edge level cost more than next to it while another order there has an annex");
    bench.check_store();
    bench.report(name);
    return bench.failures;
}

// A full stash over one region of 16 buckets. 96 clean orders whose both
// buckets lie in the region fill its 32 slots and the 64 stash entries.
// Then, by mode:
//   0  an order in the stash is deleted, which needs a slot for its open
//      record while every path ends at a clean order, and adds follow;
//   1  rounds of a delete of a table order and an add of a new order of the
//      region, so each add waits for the flush to free the deleted order's
//      slot, which its own walk may not reach;
//   2  random traffic on the 96 orders with single-bit errors.
// Boundaries come every 3,000 cycles, and every message must be applied.
static int test_stash_full(const char *name, uint64_t seed, int mode) {
    seed += 1000 * seed_offset;
    Options opt;
    if (mode == 2) opt.flip_rate = 0.005;
    Bench bench(seed, opt);
    Stream stream(seed);
    bench.reset();
    bench.wait_init();
    std::mt19937_64 rng(seed);
    std::vector<uint32_t> region = colliding_ids(4, 0x0BFD0 ^ (uint32_t)(seed & 0x0F0F));
    std::shuffle(region.begin(), region.end(), rng);
    int32_t bid = bench.model.bid_base, ask = bench.model.ask_base;

    auto add = [&](uint32_t id) {
        int side = rng() & 1;
        int32_t price = side ? ask + (int32_t)(rng() % 16) : bid - (int32_t)(rng() % 16);
        bench.ops.push_back(stream.make(1, id, side, price, 1 + rng() % 100));
    };
    auto run = [&](uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; i++) {
            if (bench.cycle % 3000 == 0) bench.bnd_timer = true;
            bench.step();
        }
    };
    auto in_table = [&]() {
        std::set<uint32_t> ids;
        for (int s = 0; s < SLOTS; s++)
            if ((int)field(bench.mem[s], 129, 6) >> 4 == 1) ids.insert(bench.slot_id(s, bench.mem[s]));
        return ids;
    };

    for (int batch = 0; batch < 6; batch++) {
        for (int i = 0; i < 16; i++) add(region[16 * batch + i]);
        bench.run_ops(0.0);
        bench.drain_intervals();
    }
    if (bench.dut->cnt_stash_count != 64 || bench.dut->cnt_occupancy != 32) {
        printf("  %s: stash %u occupancy %u after the fill\n", name, bench.dut->cnt_stash_count, bench.dut->cnt_occupancy);
        bench.fail("the fill did not leave the region's slots and the stash full");
    }
    std::set<uint32_t> table = in_table();
    uint32_t stalls_before = bench.dut->cnt_stall_cycles;

    if (mode == 2) {
        std::vector<uint32_t> ids(region.begin(), region.begin() + 96);
        stream.random_ops(bench.ops, ids, 20000, bid, ask, 12, opt.outside_rate);
        bench.run_ops(1.0 / 3000);
    } else if (mode == 0) {
        uint32_t victim = 0;
        for (int i = 0; i < 96; i++)
            if (!table.count(region[i])) { victim = region[i]; break; }
        bench.ops.push_back(stream.make(2, victim, 0, 0, 0));
        for (int i = 0; i < 10; i++) add(0x50000000u + 977u * (uint32_t)i);
        run(60000);
    } else {
        for (int round = 0; round < 6; round++) {
            std::vector<uint32_t> resident;
            for (int i = 0; i < 96 + round; i++)
                if (table.count(region[i])) resident.push_back(region[i]);
            uint32_t victim = resident[rng() % resident.size()];
            bench.ops.push_back(stream.make(2, victim, 0, 0, 0));
            add(region[96 + round]);
            run(20000);
            table = in_table();
        }
    }

    if (!bench.ops.empty()) bench.fail("messages behind a stalled one were never taken");
    bench.drain_intervals();
    if (!bench.accepted.empty()) bench.fail("a message taken by the engine was never applied");
    bench.check_store();
    printf("  %s: %u stall cycles after the fill\n", name, bench.dut->cnt_stall_cycles - stalls_before);
    bench.report(name);
    return bench.failures;
}

static void bucket_pair(uint32_t id, uint32_t &b1, uint32_t &b2) {
    uint32_t p = permute(id);
    b1 = p >> 15;
    b2 = b1 ^ alt_mask(p & 0x7FFF);
}

// Adds of a region's orders in groups of 16, each group flushed clean.
static void fill_region(Bench &bench, Stream &stream, std::mt19937_64 &rng, const std::vector<uint32_t> &ids) {
    int32_t bid = bench.model.bid_base, ask = bench.model.ask_base;
    for (size_t i = 0; i < ids.size(); i += 16) {
        for (size_t k = i; k < std::min(ids.size(), i + 16); k++) {
            int side = rng() & 1;
            int32_t price = side ? ask + (int32_t)(rng() % 16) : bid - (int32_t)(rng() % 16);
            bench.ops.push_back(stream.make(1, ids[k], side, price, 2 + rng() % 100));
        }
        bench.run_ops(0.0);
        bench.drain_intervals();
    }
}

// A message on a stash order whose new record needs an annex cannot give
// its entry to an evicted order. Region A (16 buckets, 92 orders) and
// region B (4 buckets, 12 orders) fill their 40 slots and the stash. A B
// order in the table is deleted, which holds its slot until the flush, and
// an A order in the stash is amended off the ladder, which stalls. Every
// drain beside the amend fails for several retry periods, so each new round
// must fail again. A boundary then frees the deleted slot, and only a drain
// beside the amend can place a B order there and free the stash entry that
// the amend's eviction needs.
// With bad_tags, each slot of region A takes a single-bit error in bit 1 of
// its key remainder once the amend stalls. A wide walk step that follows
// such a tag picks a move whose full read does not belong there.
static int test_stash_aside(const char *name, uint64_t seed, bool bad_tags) {
    seed += 1000 * seed_offset;
    Options opt;
    Bench bench(seed, opt);
    Stream stream(seed);
    bench.reset();
    bench.wait_init();
    std::mt19937_64 rng(seed);
    std::vector<uint32_t> region_a = colliding_ids(4, 0x0BFD0 ^ (uint32_t)(seed & 0x0F0F));
    std::vector<uint32_t> region_b = colliding_ids(2, 0x15A3C);
    std::shuffle(region_a.begin(), region_a.end(), rng);
    region_a.resize(92);
    int32_t bid = bench.model.bid_base, ask = bench.model.ask_base;

    std::set<uint32_t> buckets_a, buckets_b;
    for (uint32_t id : region_a) {
        uint32_t b1, b2;
        bucket_pair(id, b1, b2);
        buckets_a.insert(b1);
        buckets_a.insert(b2);
    }
    for (uint32_t id : region_b) {
        uint32_t b1, b2;
        bucket_pair(id, b1, b2);
        if (buckets_a.count(b1) || buckets_a.count(b2)) bench.fail("the two regions share a bucket");
        buckets_b.insert(b1);
        buckets_b.insert(b2);
    }
    if (buckets_a.size() != 16 || buckets_b.size() != 4) bench.fail("a region spans other buckets than planned");

    fill_region(bench, stream, rng, region_a);
    fill_region(bench, stream, rng, region_b);
    if (bench.dut->cnt_stash_count != 64 || bench.dut->cnt_occupancy != 40) {
        printf("  %s: stash %u occupancy %u after the fill\n", name, bench.dut->cnt_stash_count, bench.dut->cnt_occupancy);
        bench.fail("the fill did not leave both regions and the stash full");
    }

    // Delete in B, then the amend that stalls
    std::set<uint32_t> table = bench.table_ids();
    uint32_t gone = 0, held = 0;
    for (uint32_t id : region_b)
        if (table.count(id)) { gone = id; break; }
    for (uint32_t id : region_a)
        if (!table.count(id)) { held = id; break; }
    const Order base = bench.model.orders[held];
    bench.ops.push_back(stream.make(2, gone, 0, 0, 0));
    bench.ops.push_back(stream.make(3, held, 0, base.side ? ask - 7 : bid + 1, base.qty + 1));
    uint32_t stalls = bench.dut->cnt_insert_stalls, outside = bench.dut->cnt_outside_ladder;
    bench.run_ops(0.0);
    for (int i = 0; i < 20000 && bench.dut->cnt_insert_stalls == stalls; i++) bench.step();
    if (bench.dut->cnt_insert_stalls == stalls) bench.fail("the amend that needs an annex did not stall");

    int tag_errors = 0;
    if (bad_tags)
        for (int s = 0; s < SLOTS; s++)
            if (buckets_a.count((uint32_t)s >> 1) && field(bench.mem[s], 129, 6) != 0 && !bench.flip[s]) {
                bench.flip[s] = 1;
                bench.flip_bit[s] = 6;
                tag_errors++;
            }

    // Rounds of drains with no slot to find
    for (int i = 0; i < 150000; i++) bench.step();
    if (bench.dut->cnt_stash_count != 64 || bench.dut->cnt_outside_ladder != outside || !bench.drained.empty())
        bench.fail("an order left the stash or the amend was placed before any slot was freed");

    // The boundary frees the deleted slot
    bench.bnd_timer = true;
    uint64_t limit = bench.cycle + 400000;
    while (bench.dut->cnt_outside_ladder == outside && bench.cycle < limit) bench.step();
    if (bench.dut->cnt_outside_ladder == outside) bench.fail("the amend was never placed");
    bool drained_b = false;
    for (uint32_t id : bench.drained)
        drained_b = drained_b || std::find(region_b.begin(), region_b.end(), id) != region_b.end();
    if (!drained_b) bench.fail("the amend was placed without a B order drained beside it");

    bench.drain_intervals();
    if (!bench.accepted.empty()) bench.fail("a message taken by the engine was never applied");
    bench.check_store();
    int tag_errors_left = 0;
    for (int s = 0; s < SLOTS; s++) tag_errors_left += bench.flip[s] != 0;
    printf("  %s: %zu orders drained, %u stall cycles, %d tag errors placed, %d left unread\n", name,
           bench.drained.size(), bench.dut->cnt_stall_cycles, tag_errors, tag_errors_left);
    bench.report(name);
    return bench.failures;
}

// A message on a stash order gives its entry to the order that its walk
// evicts, and the first move of the shift behind the eviction fails on an
// uncorrectable read, so the message holds its order in execute alone and
// is read again. 96 orders fill one region of 16 buckets and the stash, and
// the four orders in the message's bucket pair are reduced first, so the
// walk meets its first clean order a step or more beyond them. With two
// read errors, the next full read, which is the first of the message's own
// slots read again, fails too. With five, all four slots of that read fail,
// so the message stalls for space while it holds its order alone, and a
// retry must place it.
static int test_stash_vacated(const char *name, uint64_t seed, int read_errors) {
    seed += 1000 * seed_offset;
    Options opt;
    Bench bench(seed, opt);
    Stream stream(seed);
    bench.reset();
    bench.wait_init();
    std::mt19937_64 rng(seed);
    std::vector<uint32_t> region = colliding_ids(4, 0x0BFD0 ^ (uint32_t)(seed & 0x0F0F));
    std::shuffle(region.begin(), region.end(), rng);
    region.resize(96);
    fill_region(bench, stream, rng, region);
    if (bench.dut->cnt_stash_count != 64 || bench.dut->cnt_occupancy != 32) {
        printf("  %s: stash %u occupancy %u after the fill\n", name, bench.dut->cnt_stash_count, bench.dut->cnt_occupancy);
        bench.fail("the fill did not leave the region's slots and the stash full");
    }

    std::set<uint32_t> table = bench.table_ids();
    uint32_t held = 0;
    for (uint32_t id : region)
        if (!table.count(id)) { held = id; break; }
    uint32_t b1, b2;
    bucket_pair(held, b1, b2);
    for (uint32_t s : {2 * b1, 2 * b1 + 1, 2 * b2, 2 * b2 + 1}) {
        uint32_t id = bench.slot_id(s, bench.mem[s]);
        const Order &o = bench.model.orders[id];
        bench.ops.push_back(stream.make(3, id, 0, o.price, std::max(1u, o.qty - 1)));
    }
    bench.run_ops(0.0);
    for (int i = 0; i < 500; i++) bench.step();

    // The delete needs a slot for its open record
    uint32_t evicted = bench.moves_to_stash, stalls = bench.dut->cnt_insert_stalls;
    bench.fatal_after_evict = read_errors;
    bench.ops.push_back(stream.make(2, held, 0, 0, 0));
    for (int i = 0; i < 4; i++)
        bench.ops.push_back(stream.make(1, 0x50000000u + 977u * (uint32_t)i, i & 1, i & 1 ? bench.model.ask_base + 3 :
                                        bench.model.bid_base - 3, 10));
    bench.run_ops(0.0);
    for (int i = 0; i < 30000; i++) bench.step();
    if (bench.moves_to_stash != evicted + 1) bench.fail("the delete did not evict exactly one order");
    if (bench.fatal_after_evict != 0 || bench.fatal_armed != 0) bench.fail("fewer full reads followed the eviction than planned");
    if (read_errors == 5 && bench.dut->cnt_insert_stalls != stalls + 1)
        bench.fail("the message did not stall once with its four slots uncorrectable");

    bench.drain_intervals();
    if (!bench.accepted.empty()) bench.fail("a message taken by the engine was never applied");
    bench.check_store();
    printf("  %s: %u stall cycles, %u uncorrectable reads\n", name, bench.dut->cnt_stall_cycles,
           bench.dut->cnt_uncorrectable);
    bench.report(name);
    return bench.failures;
}

// Operations read from a file, one "type id side price qty seq" a line,
// offered at a fixed rate with a periodic boundary, so that a top-level case
// can be replayed against the engine alone.
static int test_replay(const char *name, const char *path, uint64_t spacing, uint64_t interval) {
    Options opt;
    opt.op_rate = 1.0;
    opt.mem_ready_rate = 1.0;
    opt.frec_ready_rate = 1.0;
    opt.pop_gap = 0;
    opt.min_latency = 10;
    opt.max_latency = 10;
    opt.bus_words = true;
    Bench bench(7, opt);
    bench.reset();
    bench.wait_init();
    FILE *file = fopen(path, "r");
    if (!file) { printf("  %s: cannot read %s\n", name, path); return 1; }
    std::deque<Op> all;
    unsigned type, side;
    uint32_t id, qty;
    int32_t price;
    unsigned long long seq;
    while (fscanf(file, "%u %u %u %d %u %llu", &type, &id, &side, &price, &qty, &seq) == 6)
        all.push_back(Op{type == 1 ? 1 : type == 2 ? 2 : type == 3 ? 3 : 0, (int)side, id, price, qty, seq});
    fclose(file);
    size_t count = all.size();
    uint64_t start = bench.cycle;
    uint64_t next_op = bench.cycle, next_seal = bench.cycle + interval;
    while (!all.empty()) {
        if (bench.cycle >= next_op) {
            bench.ops.push_back(all.front());
            all.pop_front();
            next_op = bench.cycle + spacing;
        }
        if (bench.cycle >= next_seal) {
            bench.bnd_timer = true;
            next_seal = bench.cycle + interval;
        }
        bench.step();
    }
    bench.run_ops(0.0);
    printf("  %s: %zu messages in %llu cycles, %.2f cycles per message, %llu records popped, busy %u cycles\n", name,
           count, (unsigned long long)(bench.cycle - start), (double)(bench.cycle - start) / count,
           (unsigned long long)bench.records_checked, bench.dut->cnt_engine_busy);
    bench.drain_intervals();
    bench.check_store();
    bench.report(name);
    return bench.failures;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::string only = argc > 1 ? argv[1] : "";
    int passed = 0, failed = 0;
    auto run = [&](const char *name, int failures) {
        printf("%s %s\n", failures ? "FAIL" : "PASS", name);
        fflush(stdout);
        (failures ? failed : passed)++;
    };

    std::vector<uint32_t> small;
    for (uint32_t i = 0; i < 64; i++) small.push_back(0xA0000000u + i * 7919u);

    if (only.empty() || only == "random_small") {
        Options opt;
        opt.flip_rate = 0.01;
        run("random_small", test_random("random_small", 1, small, 30000, opt, false));
    }
    if (only.empty() || only == "random_reset") {
        Options opt;
        run("random_reset", test_random("random_reset", 2, small, 20000, opt, true));
    }
    if (only.empty() || only == "collide") {
        Options opt;
        opt.timer_rate = 0.01;
        run("collide", test_random("collide", 3, colliding_ids(3, 0x0F0F0), 30000, opt, false));
    }
    if (only.empty() || only == "collide_pressure") {
        Options opt;
        opt.timer_rate = 0.0005;
        opt.stash_threshold = 8;
        opt.pending_cap = 24;
        // 80 of the 240 IDs, so that live orders stay below the 96 places of
        // 32 slots and the stash.
        std::vector<uint32_t> ids = colliding_ids(4, 0x13579);
        ids.resize(80);
        run("collide_pressure", test_random("collide_pressure", 4, ids, 30000, opt, false));
    }
    if (only.empty() || only == "uncorrectable") {
        Options opt;
        opt.fatal_rate = 0.02;
        opt.timer_rate = 0.01;
        run("uncorrectable", test_random("uncorrectable", 6, colliding_ids(3, 0x2468A), 20000, opt, false));
    }
    if (only.empty() || only == "edges") run("edges", test_edges("edges"));
    if (only.empty() || only == "gap_end") run("gap_end", test_gap_end("gap_end"));
    if (only.empty() || only == "edge_rate") run("edge_rate", test_edge_rate("edge_rate"));
    if (only.empty() || only == "pop_damaged") {
        int failures = test_pop_damaged("pop_damaged_third", {2}, true);
        failures += test_pop_damaged("pop_damaged_head", {0}, true);
        failures += test_pop_damaged("pop_damaged_tail", {5}, true);
        failures += test_pop_damaged("pop_damaged_two", {1, 4}, false);
        failures += test_pop_damaged("pop_damaged_touched", {2}, true, true);
        run("pop_damaged", failures);
    }
    if (only.empty() || only == "outside") run("outside", test_outside("outside"));
    if (only.empty() || only == "random_outside") run("random_outside", test_random_outside("random_outside"));
    if (only.empty() || only == "measure") run("measure", test_measure("measure", false));
    if (only.empty() || only == "measure_bus") run("measure_bus", test_measure("measure_bus", true));
    if (only.empty() || only == "stash_full_delete") run("stash_full_delete", test_stash_full("stash_full_delete", 31, 0));
    if (only.empty() || only == "stash_full_churn") run("stash_full_churn", test_stash_full("stash_full_churn", 32, 1));
    if (only.empty() || only == "stash_full_random") run("stash_full_random", test_stash_full("stash_full_random", 33, 2));
    if (only.empty() || only == "stash_aside_annex") run("stash_aside_annex", test_stash_aside("stash_aside_annex", 34, false));
    if (only.empty() || only == "stash_aside_bad_tag") run("stash_aside_bad_tag", test_stash_aside("stash_aside_bad_tag", 35, true));
    if (only.empty() || only == "stash_vacated_move") run("stash_vacated_move", test_stash_vacated("stash_vacated_move", 36, 1));
    if (only.empty() || only == "stash_vacated_reread") run("stash_vacated_reread", test_stash_vacated("stash_vacated_reread", 37, 2));
    if (only.empty() || only == "stash_vacated_stall") run("stash_vacated_stall", test_stash_vacated("stash_vacated_stall", 38, 5));
    if (only.empty() || only == "fill_sequential") run("fill_sequential", test_fill("fill_sequential", 11, 0));
    if (only.empty() || only == "fill_strided") run("fill_strided", test_fill("fill_strided", 12, 1));
    if (only.empty() || only == "fill_random") run("fill_random", test_fill("fill_random", 13, 2));

    if (only == "replay" && getenv("REPLAY_FILE"))
        run("replay", test_replay("replay", getenv("REPLAY_FILE"),
                                  getenv("REPLAY_SPACING") ? strtoull(getenv("REPLAY_SPACING"), nullptr, 10) : 90,
                                  getenv("REPLAY_INTERVAL") ? strtoull(getenv("REPLAY_INTERVAL"), nullptr, 10) : 60000));

    printf("%d passed, %d failed\n", passed, failed);
    return failed || passed == 0 ? 1 : 0;
}
