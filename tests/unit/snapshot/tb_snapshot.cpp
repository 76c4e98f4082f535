// Unit testbench of the snapshot unit against a behavioural order store.

#include "Vsnapshot_unit.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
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

// SETTINGS
static const int32_t BID_BASE = 100000;
static const int32_t ASK_BASE = 96000;
static const uint32_t SNAP_GROUP = 0xEF040000;     // 239.4.0.0
static const uint16_t SNAP_PORT = 32000;
static const uint16_t CONF_PORT = 31000;
static const uint32_t SLOTS = 1u << 18;
static const int LATENCY = 8;

// SLOT IMAGES
// Word 0 carries {ks, key, side, stamp[39:36]} in bits 26:0; the check bits
// are left zero, because this memory never corrupts a stored word. A soft
// error is modelled on the raw tag read only.
struct Words { uint64_t w[4]; };

enum Kind { EMPTY, CLEAN, PENDING, HIDDEN, ANNEX };
enum Op { OP_ADD = 2, OP_REPLACE = 3, OP_REDUCE = 4, OP_DELETE = 5 };

struct State { int side; int32_t price; uint32_t qty; uint64_t stamp; };

static int ladder_index(const State &s, bool &outside) {
    int64_t diff = s.side ? (int64_t)s.price - ASK_BASE : (int64_t)BID_BASE - s.price;
    outside = diff < 0 || diff > 4095;
    return diff < 0 ? 0 : diff > 4095 ? 4095 : (int)diff;
}

static Words image(Kind kind, int op, int iv, uint32_t key, const State &s) {
    uint64_t ks = 0;
    uint64_t w1 = 0, w2 = 0;
    bool outside;
    int index = ladder_index(s, outside);
    uint64_t qty24 = s.qty >= 0xFFFFFF ? 0xFFFFFF : s.qty;
    switch (kind) {
    case EMPTY: ks = 0; w1 = 0x123456789ull; w2 = 0xABCDEF012ull; break;
    case CLEAN:
        if (!outside && s.qty < 0xFFFFFF) {
            ks = 0x19;                                      // 01 1 001 compact
            w1 = 0x5A5A5A5A5ull;
            w2 = ((uint64_t)index << 24) | qty24;
        } else {
            ks = 0x11;                                      // 01 0 001 wide
            w1 = (uint64_t)(uint32_t)s.price << 4;
            w2 = s.qty;
        }
        break;
    case PENDING: ks = (1u << 4) | ((uint64_t)iv << 3) | op; w1 = 0x0003FFFFull; w2 = ((uint64_t)index << 24) | qty24; break;
    case HIDDEN: ks = (2u << 4) | op; w1 = 0x00012345ull; w2 = ((uint64_t)index << 24) | qty24; break;
    case ANNEX: ks = (3u << 4) | ((uint64_t)iv << 3); w1 = (uint64_t)(uint32_t)s.price << 4; w2 = s.qty; break;
    }
    Words out;
    out.w[0] = (ks << 21) | ((uint64_t)(key & 0xFFFF) << 5) | ((uint64_t)(s.side & 1) << 4) | ((s.stamp >> 36) & 0xF);
    out.w[1] = w1 & 0xFFFFFFFFFull;
    out.w[2] = w2 & 0xFFFFFFFFFull;
    out.w[3] = s.stamp & 0xFFFFFFFFFull;
    return out;
}

// BIT HELPERS
template <size_t N> static void put_bits(VlWide<N> &dst, int lo, int width, uint64_t value) {
    for (int i = 0; i < width; i++) {
        int b = lo + i;
        uint32_t mask = 1u << (b % 32);
        if ((value >> i) & 1) dst[b / 32] |= mask; else dst[b / 32] &= ~mask;
    }
}
template <size_t N> static void clear_bits(VlWide<N> &dst) { for (size_t i = 0; i < N; i++) dst[i] = 0; }

// CONFLATED MESSAGES
static std::string hex_bytes(const std::vector<uint8_t> &b) {
    static const char *digits = "0123456789abcdef";
    std::string s;
    for (uint8_t x : b) { s += digits[x >> 4]; s += digits[x & 15]; }
    return s;
}
static void put_be(std::vector<uint8_t> &b, size_t at, uint64_t v, int bytes) {
    for (int i = 0; i < bytes; i++) b[at + i] = (uint8_t)(v >> (8 * (bytes - 1 - i)));
}
static std::vector<uint8_t> order_message(int type, uint32_t id, const State &s) {
    std::vector<uint8_t> m(32, 0);
    bool outside;
    ladder_index(s, outside);
    m[0] = (uint8_t)type; m[1] = (uint8_t)s.side; m[2] = outside ? 1 : 0;
    put_be(m, 4, id, 4); put_be(m, 8, (uint32_t)s.price, 4); put_be(m, 12, s.qty, 4);
    put_be(m, 16, s.stamp & ((1ull << 40) - 1), 8);
    return m;
}
static std::vector<uint8_t> delete_message(uint32_t id) {
    std::vector<uint8_t> m(32, 0);
    m[0] = 0x14; put_be(m, 4, id, 4);
    return m;
}

// BEHAVIOURAL STORE
struct Order {
    uint32_t id;
    State state;            // as the subscriber holds it once the last message is applied
    State next;             // pending change
    Kind kind;              // CLEAN or PENDING
    int op;
    int where;              // slot, or -1 - stash index
    bool sealed;            // pending in the sealed interval, so the flush may pop it
    uint64_t popped = 0;    // cycle of its last pop
};

struct Step {
    enum Type { WRITE, MOVE, STASH_SET, STASH_CLEAR, NUMBER, SEAL, END } type;
    uint32_t slot;
    Words words;
    uint32_t id;
    uint32_t from, to;
    int index;
    State state;
    std::vector<uint8_t> message;
};

struct StashEntry { bool valid; uint32_t id; State state; };

struct Bench {
    std::mt19937_64 rng;
    Vsnapshot_unit *dut;
    FILE *events;
    uint64_t cycle = 0;
    std::string failure;

    // SRAM image, soft errors on raw tag reads, and the occupant of each slot
    std::vector<Words> sram;
    std::vector<uint64_t> tag_flip;
    std::vector<int64_t> occupant;          // order ID, or -1
    std::vector<Kind> slot_kind;
    StashEntry stash[64] = {};
    std::map<uint32_t, Order> orders;
    std::vector<uint32_t> pool;
    uint64_t stamp = 1;
    uint64_t conf_seq = 0;
    std::deque<Step> steps;
    uint64_t next_step_at = 0;

    // intervals: the open one collects changes, the sealed one is flushed
    std::vector<uint32_t> sealed_ids;
    bool flushing = false;
    bool flush_busy = false;
    bool seal_pulse = false;
    uint64_t last_seal = 0;
    uint64_t interval_cycles = 150000;
    uint32_t interval = 0, interval_msgs = 0;

    // knobs
    double bus_busy = 0.5;
    int op_gap = 150;
    bool report_moves = true;
    bool hold_bus = false;
    bool evictions_allowed = true;

    // port state
    struct Rsp { uint64_t due; bool full; uint64_t word0; Words words; uint64_t flip; int tag; };
    std::deque<Rsp> responses;
    int stash_index_seen = 0;
    uint32_t stash_key_seen = 0;
    bool wr_seen = false; uint32_t wr_seen_slot = 0;
    bool mv = false; uint32_t mv_id = 0, mv_from = 0, mv_to = 0;
    bool numbered = false;

    // counts
    uint64_t moves = 0, evictions = 0, drains = 0, pops = 0, snap_words = 0, busy_cycles = 0;
    uint64_t last_slot_reads = 0;
    bool filling = false;
    bool trace = getenv("SNAPSHOT_TRACE") != nullptr;

    // conflated frames on the selector's other input
    std::deque<std::vector<uint8_t>> conf_frames_in;
    std::deque<std::pair<uint64_t, std::vector<uint8_t>>> conf_expected;
    std::vector<uint8_t> conf_current;
    size_t conf_word = 0;
    uint64_t conf_frame_due = 0, conf_frame_seq = 1;
    uint64_t worst_conf_delay = 0;
    uint64_t conf_stalls = 0;
    std::vector<uint8_t> out_frame;
    uint64_t out_frame_start = 0;
    uint64_t line_free_at = 0;
    int tx_fifo_words = 0;
    std::deque<std::pair<uint64_t, int>> tx_fifo_frames;

    Bench(uint64_t seed, Vsnapshot_unit *d, FILE *e)
        : rng(seed), dut(d), events(e), sram(SLOTS), tag_flip(SLOTS, 0), occupant(SLOTS, -1), slot_kind(SLOTS, EMPTY) {
        State none{0, 0, 0, 0};
        for (uint32_t s = 0; s < SLOTS; s++) sram[s] = image(EMPTY, 0, 0, 0, none);
    }

    uint64_t rand(uint64_t n) { return n ? rng() % n : 0; }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }

    // ID POOL
    // Clusters of buckets closed under the alternate-bucket function hold
    // far more IDs than slots, so inserts displace and evict to the stash.
    void build_pool(int clusters, int random_ids) {
        std::vector<int32_t> inverse(1 << 17, -1);
        for (uint32_t r = 0; r < (1u << 15); r++) inverse[alt_mask(r)] = (int32_t)r;
        std::set<uint32_t> ids;
        for (int c = 0; c < clusters; c++) {
            uint32_t base = (uint32_t)rand(1u << 17);
            std::vector<uint32_t> span{0};
            while (span.size() < 8) {
                uint32_t v = alt_mask((uint32_t)rand(1u << 15));
                if (std::find(span.begin(), span.end(), v) != span.end()) continue;
                size_t n = span.size();
                bool fresh = true;
                for (size_t i = 0; i < n; i++) if (std::find(span.begin(), span.end(), span[i] ^ v) != span.end()) fresh = false;
                if (!fresh) continue;
                for (size_t i = 0; i < n; i++) span.push_back(span[i] ^ v);
            }
            for (uint32_t a : span)
                for (uint32_t v : span)
                    if (v && inverse[v] >= 0) ids.insert(unpermute(((base ^ a) << 15) | (uint32_t)inverse[v]));
        }
        while ((int)ids.size() < clusters * 56 + random_ids) ids.insert((uint32_t)rng());
        pool.assign(ids.begin(), ids.end());
    }

    uint32_t key_at(uint32_t id, uint32_t slot) {
        uint32_t p = permute(id), b1 = p >> 15, r = p & 0x7FFF;
        return ((slot >> 1) == b1 ? 0u : 0x8000u) | r;
    }
    void buckets(uint32_t id, uint32_t &b1, uint32_t &b2) {
        uint32_t p = permute(id);
        b1 = p >> 15;
        b2 = b1 ^ alt_mask(p & 0x7FFF);
    }
    int free_slot(uint32_t id) {
        uint32_t b[2];
        buckets(id, b[0], b[1]);
        for (int i = 0; i < 4; i++) {
            uint32_t s = (b[i >> 1] << 1) | (i & 1);
            if (slot_kind[s] == EMPTY) return (int)s;
        }
        return -1;
    }
    uint32_t other_bucket(uint32_t id, uint32_t bucket) {
        uint32_t b1, b2;
        buckets(id, b1, b2);
        return bucket == b1 ? b2 : b1;
    }

    State random_state() {
        State s;
        s.side = (int)rand(2);
        int64_t base = s.side ? ASK_BASE : BID_BASE;
        int64_t offset = chance(0.05) ? 4096 + (int64_t)rand(100) : (int64_t)rand(60);
        s.price = (int32_t)(s.side ? base + offset : base - offset);
        if (chance(0.03)) s.price = s.side ? ASK_BASE - 5 : BID_BASE + 7;
        s.qty = chance(0.03) ? 0x1000000u + (uint32_t)rand(1000) : 1 + (uint32_t)rand(5000);
        s.stamp = stamp++;
        return s;
    }

    // STEP BUILDERS
    void write(uint32_t slot, const Words &w, Kind kind, int64_t who) {
        Step st{Step::WRITE};
        st.slot = slot; st.words = w;
        steps.push_back(st);
        slot_kind[slot] = kind;
        occupant[slot] = who;
    }
    void move_event(uint32_t id, uint32_t from, uint32_t to) {
        Step st{Step::MOVE};
        st.id = id; st.from = from; st.to = to;
        steps.push_back(st);
    }
    void number(const std::vector<uint8_t> &message) {
        Step st{Step::NUMBER};
        st.message = message;
        steps.push_back(st);
    }
    Words order_image(const Order &o, uint32_t slot) {
        if (o.kind == CLEAN) return image(CLEAN, 1, 0, key_at(o.id, slot), o.state);
        return image(PENDING, o.op, (int)rand(2), key_at(o.id, slot), o.next);
    }

    // A move writes the new place, reports itself, then frees the old place,
    // as the engine interface requires.
    void move_entry(uint32_t from) {
        uint32_t id = (uint32_t)occupant[from];
        Order &o = orders[id];
        uint32_t bucket = other_bucket(id, from >> 1);
        int to = -1;
        for (int w = 0; w < 2; w++) if (slot_kind[(bucket << 1) | w] == EMPTY) to = (int)((bucket << 1) | w);
        if (to < 0) return;
        write((uint32_t)to, order_image(o, (uint32_t)to), o.kind == CLEAN ? CLEAN : PENDING, id);
        if (o.kind == CLEAN) move_event(id, from, (uint32_t)to);
        write(from, image(EMPTY, 0, 0, 0, o.state), EMPTY, -1);
        o.where = to;
        moves++;
    }

    bool make_room(uint32_t id) {
        uint32_t b[2];
        buckets(id, b[0], b[1]);
        std::vector<uint32_t> candidates;
        for (int i = 0; i < 4; i++) candidates.push_back((b[i >> 1] << 1) | (i & 1));
        std::shuffle(candidates.begin(), candidates.end(), rng);
        for (uint32_t s : candidates) {
            if (slot_kind[s] != CLEAN && slot_kind[s] != PENDING) continue;
            uint32_t victim = (uint32_t)occupant[s];
            uint32_t bucket = other_bucket(victim, s >> 1);
            for (int w = 0; w < 2; w++)
                if (slot_kind[(bucket << 1) | w] == EMPTY) { move_entry(s); return true; }
        }
        if (!evictions_allowed) return false;
        for (uint32_t s : candidates) {
            if (slot_kind[s] != CLEAN) continue;
            int index = -1;
            for (int i = 0; i < 64; i++) if (!stash[i].valid) { index = i; break; }
            if (index < 0) return false;
            evict((uint32_t)occupant[s], index);
            return true;
        }
        return false;
    }

    // An eviction writes the stash entry, reports itself, then frees the slot.
    void evict(uint32_t id, int index) {
        Order &o = orders[id];
        uint32_t slot = (uint32_t)o.where;
        Step st{Step::STASH_SET};
        st.index = index; st.id = id; st.state = o.state;
        steps.push_back(st);
        stash[index] = {true, id, o.state};
        move_event(id, slot, (1u << 18) | (uint32_t)index);
        write(slot, image(EMPTY, 0, 0, 0, o.state), EMPTY, -1);
        o.where = -1 - index;
        evictions++;
    }

    void drain(int index, uint32_t slot) {
        uint32_t id = stash[index].id;
        Order &o = orders[id];
        write(slot, order_image(o, slot), CLEAN, id);
        move_event(id, (1u << 18) | (uint32_t)index, slot);
        Step st{Step::STASH_CLEAR};
        st.index = index;
        steps.push_back(st);
        stash[index].valid = false;
        o.where = (int)slot;
        drains++;
    }

    // OPERATIONS
    void op_add() {
        uint32_t id = pool[rand(pool.size())];
        if (orders.count(id)) return;
        int slot = free_slot(id);
        if (slot < 0) {
            if (filling || !make_room(id)) return;
            slot = free_slot(id);
            if (slot < 0) return;
        }
        Order o{id, {}, random_state(), PENDING, OP_ADD, slot, false};
        orders[id] = o;
        write((uint32_t)slot, order_image(o, (uint32_t)slot), PENDING, id);
    }

    Order *pick(Kind kind) {
        if (orders.empty()) return nullptr;
        auto it = orders.lower_bound((uint32_t)rng());
        for (int tries = 0; tries < 8; tries++) {
            if (it == orders.end()) it = orders.begin();
            if (it->second.kind == kind && !reserved.count(it->first)) return &it->second;
            ++it;
        }
        return nullptr;
    }

    void op_change(bool remove) {
        Order *o = pick(CLEAN);
        if (!o) return;
        int slot = o->where;
        if (slot < 0) {
            // A message on a stash order puts it into a slot as an open record.
            int index = -1 - slot;
            int free = free_slot(o->id);
            if (free < 0) return;
            slot = free;
            Step st{Step::STASH_CLEAR};
            st.index = index;
            o->where = slot;
            o->next = o->state;
            o->op = remove ? OP_DELETE : OP_REPLACE;
            o->kind = PENDING;
            if (!remove) { o->next = random_state(); o->next.side = o->state.side; }
            write((uint32_t)slot, order_image(*o, (uint32_t)slot), PENDING, o->id);
            steps.push_back(st);
            stash[index].valid = false;
            return;
        }
        o->next = o->state;
        if (remove) {
            o->op = OP_DELETE;
        } else if (chance(0.4) && o->state.qty > 1) {
            o->op = OP_REDUCE;
            o->next.qty = 1 + (uint32_t)rand(o->state.qty - 1);
        } else {
            o->op = OP_REPLACE;
            State s = random_state();
            o->next.price = s.price; o->next.qty = s.qty; o->next.stamp = s.stamp;
        }
        o->kind = PENDING;
        write((uint32_t)slot, order_image(*o, (uint32_t)slot), PENDING, o->id);
    }

    // A pop writes the record back and the publisher numbers its message.
    // Either may come first.
    void pop(uint32_t id) {
        Order *o = &orders[id];
        std::vector<uint8_t> message;
        int slot = o->where;
        bool number_first = chance(0.3);
        if (o->op == OP_DELETE) message = delete_message(id);
        else message = order_message(o->op == OP_ADD ? 0x11 : o->op == OP_REPLACE ? 0x12 : 0x13, id, o->next);
        if (number_first) number(message);
        if (o->op == OP_DELETE) {
            write((uint32_t)slot, image(EMPTY, 0, 0, 0, o->next), EMPTY, -1);
            if (!number_first) number(message);
            orders.erase(id);
        } else {
            o->state = o->next;
            o->kind = CLEAN;
            o->sealed = false;
            o->popped = cycle;
            write((uint32_t)slot, order_image(*o, (uint32_t)slot), CLEAN, id);
            if (!number_first) number(message);
        }
        pops++;
    }

    void op_pop() {
        if (sealed_ids.empty()) return;
        size_t at = rand(sealed_ids.size());
        uint32_t id = sealed_ids[at];
        sealed_ids[at] = sealed_ids.back();
        sealed_ids.pop_back();
        pop(id);
    }

    void seal_interval() {
        for (auto &kv : orders)
            if (kv.second.kind == PENDING && !kv.second.sealed) {
                kv.second.sealed = true;
                sealed_ids.push_back(kv.first);
            }
        Step st{Step::SEAL};
        steps.push_back(st);
        flushing = true;
        last_seal = cycle;
    }

    void end_interval() {
        std::vector<uint8_t> m(32, 0);
        m[0] = 0x15;
        put_be(m, 4, interval++, 4);
        Step st{Step::END};
        st.message = m;
        steps.push_back(st);
        flushing = false;
    }

    void op_move() {
        for (int tries = 0; tries < 4; tries++) {
            Order *o = pick(chance(0.8) ? CLEAN : PENDING);
            if (o && o->where >= 0) { move_entry((uint32_t)o->where); return; }
        }
    }

    void op_drain() {
        for (int i = 0; i < 64; i++) {
            if (!stash[i].valid || reserved.count(stash[i].id)) continue;
            int slot = free_slot(stash[i].id);
            if (slot < 0) continue;
            drain(i, (uint32_t)slot);
            return;
        }
    }

    void op_noise() {
        uint32_t slot = (uint32_t)rand(SLOTS);
        if (slot_kind[slot] == EMPTY) {
            Kind kind = chance(0.5) ? HIDDEN : ANNEX;
            State s = random_state();
            write(slot, image(kind, 2 + (int)rand(4), (int)rand(2), (uint32_t)rng(), s), kind, -1);
        } else if (slot_kind[slot] == HIDDEN || slot_kind[slot] == ANNEX) {
            State s{0, 0, 0, 0};
            write(slot, image(EMPTY, 0, 0, 0, s), EMPTY, -1);
        }
    }

    void op_soft_error() {
        Order *o = pick(CLEAN);
        if (o && o->where >= 0) tag_flip[(uint32_t)o->where] = 1ull << (21 + rand(6));
    }

    void new_operation() {
        if (flushing && sealed_ids.empty()) { end_interval(); return; }
        if (!flushing && cycle >= last_seal + interval_cycles) { seal_interval(); return; }
        uint64_t r = rand(100);
        if (r < 22) op_add();
        else if (r < 34) op_change(false);
        else if (r < 44) op_change(true);
        else if (r < 74) op_pop();
        else if (r < 86) op_move();
        else if (r < 92) op_drain();
        else if (r < 97) op_noise();
        else op_soft_error();
    }

    void fill(int count) {
        filling = true;
        for (int i = 0; i < count * 4 && (int)orders.size() < count; i++) op_add();
        filling = false;
        for (auto &kv : orders) {
            Order &o = kv.second;
            o.state = o.next; o.kind = CLEAN;
        }
        steps.clear();
        for (auto &kv : orders) {
            Order &o = kv.second;
            if (o.where >= 0) sram[(uint32_t)o.where] = order_image(o, (uint32_t)o.where), slot_kind[(uint32_t)o.where] = CLEAN;
        }
    }

    // The book that the fill leaves is published before the run as one
    // interval, so every order has a conflated message at sequence 1 on.
    void publish_fill() {
        for (auto &kv : orders) {
            conf_seq++;
            fprintf(events, "C %llu %llu %s\n", (unsigned long long)cycle, (unsigned long long)conf_seq,
                    hex_bytes(order_message(0x11, kv.first, kv.second.state)).c_str());
        }
    }

    // STASH WALK
    // The walk is followed on the snapshot port alone. Its tag reads pass the
    // slots in order, and in the stash it holds the index for several cycles
    // per entry, while the scan of a lookup steps the index every cycle.
    bool watching = false;
    bool paused = false;                    // no background operations
    std::set<uint32_t> reserved;            // orders that background operations leave alone
    uint32_t cycles_seen = 0;
    int64_t walk_slot = -1;
    uint64_t walk_started = 0;
    bool in_stash = false;
    int walk_entry = -1;
    int entry_advances = 2;                 // walk entries since the last crossing move
    int index_last = -1, index_held = 0, sweep = 0;
    int stage = 0;
    uint32_t plan[3] = {};                  // found by the scan, deleted, moved at the end
    int plan_entry[3] = {-1, -1, -1};
    uint32_t end_slot = 0;
    bool end_moved = false, end_queued = false, end_looked_up = false, end_counted = false;
    uint32_t frame_cycle = 0;

    // An order counts for the scan only if its move out of the stash was
    // queued, which shows that the walk had not reached its entry.
    struct Outcome {
        int64_t found_id = -1, missed_id = -1;
        bool found_queued = false, found_sent = false;
        bool missed_queued = false, missed_sent = false, missed_looked_up = false, missed_swept = false;
    };
    std::map<uint32_t, Outcome> outcomes;   // by snapshot cycle number
    uint32_t outcome_cycle = 0;

    struct Probe { uint64_t due; uint32_t queued; bool at_end; uint32_t id; };
    std::vector<Probe> probes;
    uint64_t walk_moves = 0, end_moves = 0, scan_found = 0, scan_missed = 0;

    bool in_pair(uint32_t id, uint32_t slot) {
        uint32_t b1, b2;
        buckets(id, b1, b2);
        return (slot >> 1) == b1 || (slot >> 1) == b2;
    }
    int free_slots(uint32_t id) {
        uint32_t b[2];
        buckets(id, b[0], b[1]);
        int count = 0;
        for (int i = 0; i < 4; i++) count += slot_kind[(b[i >> 1] << 1) | (i & 1)] == EMPTY;
        return count;
    }
    bool apart(uint32_t a, uint32_t b) {
        uint32_t a1, a2, b1, b2;
        buckets(a, a1, a2);
        buckets(b, b1, b2);
        return a1 != b1 && a1 != b2 && a2 != b1 && a2 != b2;
    }

    // A move from at or after the cursor to at or before it must be queued,
    // which the cycler's count of queued moves shows a few cycles later.
    void note_move(const Step &st) {
        if (!in_stash || walk_entry < 0) return;
        uint32_t cursor = (1u << 18) + (uint32_t)walk_entry;
        if (st.from < cursor || st.to > cursor) return;
        probes.push_back({cycle + 4, (uint32_t)dut->cnt_queued, walk_entry == 63, st.id});
        entry_advances = 0;
    }

    void watch_port(bool taken, uint32_t slot, bool full, int index) {
        bool tag_read = taken && !full;

        // slot walk
        if (tag_read && (int64_t)slot > walk_slot && (int64_t)slot <= walk_slot + 64) {
            if (walk_slot < 0) walk_started = cycle;
            walk_slot = slot;
            if (slot == SLOTS - 1) { in_stash = true; walk_entry = -1; }
        }

        // stash walk and full scans
        index_held = index == index_last ? index_held + 1 : 1;
        sweep = index == 0 ? 1 : (index == index_last + 1 && sweep == index) ? sweep + 1 : 0;
        index_last = index;
        if (in_stash && index == walk_entry + 1 && (index_held >= 2 || (index == 63 && entry_advances >= 2))) {
            walk_entry = index;
            entry_advances++;
        }

        // queued moves
        auto it = outcomes.find(outcome_cycle);
        for (size_t i = 0; i < probes.size();) {
            if (cycle < probes[i].due) { i++; continue; }
            if ((uint32_t)dut->cnt_queued != probes[i].queued) {
                if (probes[i].at_end) end_queued = true;
                else walk_moves++;
                if (it != outcomes.end() && probes[i].id == it->second.found_id) it->second.found_queued = true;
                if (it != outcomes.end() && probes[i].id == it->second.missed_id) it->second.missed_queued = true;
            }
            probes.erase(probes.begin() + (long)i);
        }

        // lookups
        if (tag_read && end_moved && in_pair(plan[2], slot)) end_looked_up = true;
        if (end_queued && end_looked_up && !end_counted) { end_moves++; end_counted = true; }
        if (it != outcomes.end() && it->second.missed_id >= 0) {
            Outcome &o = it->second;
            if (tag_read && in_pair((uint32_t)o.missed_id, slot)) { o.missed_looked_up = true; sweep = 0; }
            if (o.missed_looked_up && sweep == 64) o.missed_swept = true;
        }
    }

    void watch_frame() {
        frame_cycle = (uint32_t)((out_frame[54] << 24) | (out_frame[55] << 16) | (out_frame[56] << 8) | out_frame[57]);
        for (size_t at = 58; at + 32 <= out_frame.size(); at += 32) {
            uint32_t word = (uint32_t)((out_frame[at + 4] << 24) | (out_frame[at + 5] << 16) |
                                       (out_frame[at + 6] << 8) | out_frame[at + 7]);
            auto it = outcomes.find(frame_cycle);
            if (out_frame[at] == 0x17 && it != outcomes.end()) {
                if ((int64_t)word == it->second.found_id) it->second.found_sent = true;
                if ((int64_t)word == it->second.missed_id) it->second.missed_sent = true;
            }
            if (out_frame[at] == 0x19 && (it = outcomes.find(word)) != outcomes.end()) {
                const Outcome &o = it->second;
                if (o.found_queued && o.found_sent) scan_found++;
                if (o.missed_queued && o.missed_swept && !o.missed_sent) scan_missed++;
                outcomes.erase(it);
            }
        }
    }

    // Three clean orders that the walk has not reached and that have not
    // changed since it started are parked in the stash. Each needs two more
    // free slots in its buckets, so that adds until the stash walk are
    // unlikely to leave it no place to go back to.
    void park_orders() {
        for (int i = 0; i < 64; i++) {
            if (!stash[i].valid) continue;
            int slot = free_slot(stash[i].id);
            if (slot >= 0) drain(i, (uint32_t)slot);
        }

        std::vector<uint32_t> chosen;
        auto it = orders.lower_bound((uint32_t)rng());
        for (size_t n = 0; n < orders.size() && chosen.size() < 3; n++, ++it) {
            if (it == orders.end()) it = orders.begin();
            const Order &o = it->second;
            if (o.kind != CLEAN || o.where < 0 || o.where <= walk_slot + 1024 || o.popped + 1000 >= walk_started ||
                free_slots(o.id) < 2)
                continue;
            bool fits = true;
            for (uint32_t id : chosen) fits = fits && apart(id, o.id);
            if (fits) chosen.push_back(o.id);
        }

        int next = 40;
        for (size_t k = 0; k < chosen.size(); k++) {
            int entry = -1;
            if (k < 2) {
                while (next < 63 && stash[next].valid) next++;
                if (next < 63) entry = next++;
            } else if (!stash[63].valid) {
                entry = 63;
            }
            plan[k] = chosen[k];
            plan_entry[k] = entry;
            if (entry < 0) continue;
            evict(chosen[k], entry);
            reserved.insert(chosen[k]);
        }
        for (size_t k = chosen.size(); k < 3; k++) plan_entry[k] = -1;
    }

    void move_parked(int index, uint32_t slot) {
        uint32_t id = stash[index].id;
        move_event(id, (1u << 18) | (uint32_t)index, slot);
        Step st{Step::STASH_CLEAR};
        st.index = index;
        steps.push_back(st);
        stash[index].valid = false;
        orders[id].where = (int)slot;
        drains++;
    }

    void stash_walk_step() {
        uint32_t ended = dut->cnt_cycles + dut->cnt_restarts;
        if (ended != cycles_seen) {
            cycles_seen = ended;
            if (stage == 5) move_parked(63, end_slot);
            walk_slot = -1;
            in_stash = false;
            walk_entry = -1;
            entry_advances = 2;
            stage = 0;
            paused = false;
            hold_bus = false;
            reserved.clear();
            end_moved = end_queued = end_looked_up = end_counted = false;
        }
        if (!steps.empty()) return;

        // Halfway through the slots
        if (stage == 0 && walk_slot >= (int64_t)SLOTS / 2 && !in_stash) {
            park_orders();
            stage = 1;
            return;
        }

        // Near the last slot, background traffic stops and the flush finishes
        if (stage == 1 && walk_slot >= (int64_t)SLOTS - 4096) {
            paused = true;
            if (flushing) {
                while (!sealed_ids.empty()) op_pop();
                end_interval();
            }
            stage = 2;
            return;
        }

        // Stash entry 20
        // The first order is drained into a passed slot and evicted at once
        // into a passed entry, where only the lookup's scan can find it. The
        // second is drained, deleted and flushed. The bus is held until all
        // of it is written, so that both lookups see the final places.
        if (stage == 2 && in_stash && walk_entry >= 20) {
            Outcome outcome;
            int below = -1;
            for (int i = 0; i + 3 <= walk_entry && below < 0; i++) if (!stash[i].valid) below = i;
            int slot = plan_entry[0] >= 0 && below >= 0 ? free_slot(plan[0]) : -1;
            if (slot >= 0) {
                drain(plan_entry[0], (uint32_t)slot);
                evict(plan[0], below);
                outcome.found_id = plan[0];
            }
            slot = plan_entry[1] >= 0 && !flushing ? free_slot(plan[1]) : -1;
            if (slot >= 0) {
                uint32_t id = plan[1];
                drain(plan_entry[1], (uint32_t)slot);
                Order &o = orders[id];
                o.next = o.state;
                o.op = OP_DELETE;
                o.kind = PENDING;
                write((uint32_t)slot, order_image(o, (uint32_t)slot), PENDING, id);
                seal_interval();
                sealed_ids.erase(std::find(sealed_ids.begin(), sealed_ids.end(), id));
                pop(id);
                outcome.missed_id = id;
            }
            outcomes[frame_cycle] = outcome;
            outcome_cycle = frame_cycle;
            hold_bus = true;
            stage = 3;
            return;
        }
        if (stage == 3) {
            hold_bus = false;
            stage = 4;
            return;
        }

        // Last stash entry
        // The third order's new slot is written a few entries ahead, so that
        // its move is reported as soon as the walk reads entry 63.
        if (stage == 4 && walk_entry >= 58) {
            int slot = plan_entry[2] == 63 ? free_slot(plan[2]) : -1;
            if (slot < 0) {
                paused = false;
                stage = 6;
                return;
            }
            end_slot = (uint32_t)slot;
            write(end_slot, order_image(orders[plan[2]], end_slot), CLEAN, plan[2]);
            stage = 5;
            return;
        }
        if (stage == 5 && walk_entry == 63) {
            move_parked(63, end_slot);
            end_moved = true;
            paused = false;
            stage = 6;
        }
    }

    // STEP EXECUTION, one per cycle
    bool run_step() {
        if (steps.empty() || cycle < next_step_at) return false;
        Step st = steps.front();
        steps.pop_front();
        next_step_at = cycle + 1 + rand(3);
        switch (st.type) {
        case Step::WRITE:
            if (trace) fprintf(events, "W %llu %u %llx\n", (unsigned long long)cycle, st.slot, (unsigned long long)st.words.w[0]);
            sram[st.slot] = st.words;
            tag_flip[st.slot] = 0;
            wr_seen = true; wr_seen_slot = st.slot;
            return true;
        case Step::MOVE:
            if (report_moves) { mv = true; mv_id = st.id; mv_from = st.from; mv_to = st.to; }
            if (watching) note_move(st);
            if (trace) fprintf(events, "M %llu %u %u %u\n", (unsigned long long)cycle, st.id, st.from, st.to);
            return false;
        case Step::STASH_SET:
            stash_image[st.index] = {true, st.id, st.state};
            return false;
        case Step::STASH_CLEAR:
            stash_image[st.index].valid = false;
            return false;
        case Step::SEAL:
            seal_pulse = true;
            flush_busy = true;
            return false;
        case Step::END:
            flush_busy = false;
            conf_seq++;
            numbered = true;
            fprintf(events, "C %llu %llu %s\n", (unsigned long long)cycle, (unsigned long long)conf_seq,
                    hex_bytes(st.message).c_str());
            return false;
        case Step::NUMBER:
            conf_seq++;
            numbered = true;
            fprintf(events, "C %llu %llu %s\n", (unsigned long long)cycle, (unsigned long long)conf_seq,
                    hex_bytes(st.message).c_str());
            return false;
        }
        return false;
    }
    StashEntry stash_image[64] = {};

    // CONFLATED FRAMES
    void make_conf_frame() {
        int count = 1 + (int)rand(45);
        std::vector<uint8_t> f(58 + 32 * count, 0);
        f[0] = 0x01; f[1] = 0x00; f[2] = 0x5E; f[3] = 0x03; f[5] = 0x01;
        put_be(f, 36, CONF_PORT, 2);
        put_be(f, 50, conf_frame_seq, 8);
        for (size_t i = 58; i < f.size(); i++) f[i] = (uint8_t)rng();
        conf_frame_seq += (uint64_t)count;
        conf_frames_in.push_back(f);
    }

    void fail(const std::string &text) {
        if (failure.empty()) failure = text;
    }

    void tick() {
        // inputs of this cycle
        bool engine_write = run_step();
        bool busy = engine_write || hold_bus || chance(bus_busy);
        if (busy) busy_cycles++;
        dut->snp_req_ready = !busy;
        dut->wr_seen = wr_seen; dut->wr_seen_slot = wr_seen_slot;
        dut->mv_valid = mv; dut->mv_id = mv_id; dut->mv_from = mv_from; dut->mv_to = mv_to;
        dut->conf_numbered = numbered;
        dut->seal = seal_pulse;
        dut->flush_busy = flush_busy;

        // stash port, one cycle behind its index
        const StashEntry &e = stash_image[stash_index_seen];
        dut->stash_rd_valid = e.valid;
        dut->stash_rd_id = e.id;
        dut->stash_rd_match = e.valid && e.id == stash_key_seen;
        clear_bits(dut->stash_rd_data);
        put_bits(dut->stash_rd_data, 104, 1, (uint64_t)e.state.side);
        put_bits(dut->stash_rd_data, 72, 32, (uint32_t)e.state.price);
        put_bits(dut->stash_rd_data, 40, 32, e.state.qty);
        put_bits(dut->stash_rd_data, 0, 40, e.state.stamp);

        // responses in request order
        dut->snp_rsp_valid = 0;
        if (!responses.empty() && responses.front().due <= cycle) {
            Rsp r = responses.front();
            responses.pop_front();
            const Words &w = r.words;
            dut->snp_rsp_valid = 1;
            dut->snp_rsp_tag = r.tag;
            dut->snp_rsp_uncorrectable = 0;
            clear_bits(dut->snp_rsp_data);
            // A completion is decoded with the word 0 that the request carries.
            uint64_t raw0 = r.full ? (r.word0 ^ r.flip) : (w.w[0] ^ r.flip);
            dut->snp_rsp_word0 = r.full ? 0 : raw0;
            put_bits(dut->snp_rsp_data, 108, 27, raw0 & 0x7FFFFFF);
            put_bits(dut->snp_rsp_data, 72, 36, w.w[1]);
            put_bits(dut->snp_rsp_data, 36, 36, w.w[2]);
            put_bits(dut->snp_rsp_data, 0, 36, w.w[3]);
        }

        // conflated frames, paced below line rate
        if (conf_frames_in.empty() && cycle >= conf_frame_due) {
            make_conf_frame();
            conf_frame_due = cycle + 300 + rand(3000);
        }
        bool conf_valid = !conf_frames_in.empty();
        uint32_t conf_data = 0;
        bool conf_last = false;
        if (conf_valid) {
            const std::vector<uint8_t> &f = conf_frames_in.front();
            size_t at = conf_word * 4;
            for (int i = 0; i < 4; i++) conf_data = (conf_data << 8) | (at + i < f.size() ? f[at + i] : 0);
            conf_last = at + 4 >= f.size();
        }
        dut->conf_valid = conf_valid;
        dut->conf_data = conf_data;
        dut->conf_last = conf_last;
        dut->conf_bytes = conf_last ? (uint8_t)((conf_frames_in.front().size() - conf_word * 4) & 3) : 0;

        // TX FIFO of 8,192 words that drains 25 bytes every 18 cycles
        dut->tx_ready = tx_fifo_words < 8192 - 4;
        dut->eval();

        bool req_taken = dut->snp_req_valid && dut->snp_req_ready;
        uint32_t req_slot = dut->snp_req_slot;
        bool req_full = dut->snp_req_mask == 0xE;
        uint64_t req_word0 = dut->snp_req_word0;
        int req_tag = dut->snp_req_tag;
        if (req_taken && !(dut->snp_req_mask == 0x1 || dut->snp_req_mask == 0xE)) fail("snapshot request with mask other than 0001 or 1110");
        bool conf_fire = conf_valid && dut->conf_ready;
        if (conf_valid && !dut->conf_ready && dut->tx_ready) conf_stalls++;
        bool tx_fire = dut->tx_valid && dut->tx_ready;
        uint32_t tx_data = dut->tx_data;
        bool tx_last = dut->tx_last;
        int tx_bytes = dut->tx_bytes;
        int index_now = dut->stash_rd_index;
        uint32_t key_now = dut->stash_rd_key;

        dut->clk = 1; dut->eval();
        dut->clk = 0; dut->eval();

        // effects of the cycle
        wr_seen = false; mv = false; numbered = false; seal_pulse = false;
        stash_index_seen = index_now;
        stash_key_seen = key_now;
        if (watching) watch_port(req_taken, req_slot, req_full, index_now);
        if (req_taken) responses.push_back({cycle + LATENCY, req_full, req_word0, sram[req_slot], tag_flip[req_slot], req_tag});
        if (req_taken && !req_full && req_slot == SLOTS - 1) last_slot_reads++;
        if (trace && req_taken) fprintf(events, "R %llu %u %d\n", (unsigned long long)cycle, req_slot, req_full ? 1 : 0);
        if (conf_fire) {
            if (conf_word == 0) conf_expected.push_back({cycle, conf_frames_in.front()});
            conf_word++;
            if (conf_last) { conf_frames_in.pop_front(); conf_word = 0; }
        }
        if (tx_fire) {
            if (out_frame.empty()) out_frame_start = cycle;
            int n = tx_last ? (tx_bytes ? tx_bytes : 4) : 4;
            for (int i = 0; i < n; i++) out_frame.push_back((uint8_t)(tx_data >> (24 - 8 * i)));
            tx_fifo_words++;
            if (tx_last) {
                tx_fifo_frames.push_back({cycle, (int)(out_frame.size() + 3) / 4});
                finish_frame();
                out_frame.clear();
            }
        }
        // The line takes a frame's bytes plus 24 of preamble, FCS and gap.
        if (!tx_fifo_frames.empty() && cycle >= line_free_at) {
            int words = tx_fifo_frames.front().second;
            tx_fifo_frames.pop_front();
            line_free_at = cycle + (uint64_t)((words * 4 + 24) * 18 + 24) / 25;
            tx_fifo_words -= words;
        }
        cycle++;
    }

    void finish_frame() {
        uint16_t port = (uint16_t)((out_frame[36] << 8) | out_frame[37]);
        if (port == CONF_PORT) {
            if (conf_expected.empty()) { fail("conflated frame on the output that was never offered"); return; }
            auto expected = conf_expected.front();
            conf_expected.pop_front();
            if (expected.second != out_frame) fail("conflated frame changed on its way through the selector");
            if (out_frame_start > expected.first) worst_conf_delay = std::max(worst_conf_delay, out_frame_start - expected.first);
        } else {
            snap_words += (out_frame.size() + 3) / 4;
            fprintf(events, "F %llu %s\n", (unsigned long long)cycle, hex_bytes(out_frame).c_str());
            if (watching) watch_frame();
        }
    }
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        fprintf(stderr, "usage: %s SCENARIO EVENTS_FILE [SEED]\n", argv[0]);
        return 2;
    }
    std::string scenario = argv[1];
    uint64_t seed = argc > 3 ? strtoull(argv[3], nullptr, 0) : 1;
    FILE *events = fopen(argv[2], "w");
    if (!events) { perror(argv[2]); return 2; }

    Vsnapshot_unit *dut = new Vsnapshot_unit;
    Bench bench(seed, dut, events);

    dut->cfg_bid_base = (uint32_t)BID_BASE;
    dut->cfg_ask_base = (uint32_t)ASK_BASE;
    dut->cfg_partition_id = 0;
    dut->cfg_max_msgs = 45;
    dut->cfg_snap_group = SNAP_GROUP;
    dut->cfg_snap_udp_port = SNAP_PORT;
    dut->cfg_out_src_ip = 0x0A00000A;
    dut->cfg_out_src_mac = 0x02AABB000000ull;

    // SCENARIOS
    int clusters = 40, random_ids = 3000, book = 1500;
    uint64_t run_cycles = 40000000;
    if (scenario == "busy") { bench.bus_busy = 0.9; run_cycles = 60000000; }
    if (scenario == "unreported") { bench.report_moves = false; }
    if (scenario == "overflow") { bench.op_gap = 40; run_cycles = 30000000; }
    if (scenario == "frames") { dut->cfg_max_msgs = 7; run_cycles = 20000000; }
    if (scenario == "queue_copy") { clusters = 4; random_ids = 100; book = 60; run_cycles = 16000000; }
    if (scenario == "stash_walk") {
        bench.watching = true;
        bench.evictions_allowed = false;
        bench.bus_busy = 0.3;
        bench.interval_cycles = 60000;
        run_cycles = 5000000;
    }
    if (scenario == "settings") {
        dut->cfg_snap_group = 0xEFC81105;           // 239.200.17.5, bit 23 set
        dut->cfg_snap_udp_port = 40017;
        run_cycles = 10000000;
    }
    bench.build_pool(clusters, random_ids);

    dut->rst = 1;
    dut->clk = 0;
    for (int i = 0; i < 4; i++) { dut->clk = 1; dut->eval(); dut->clk = 0; dut->eval(); }
    dut->rst = 0;
    bench.fill(book);
    bench.publish_fill();
    dut->conf_numbered = 0;
    for (uint64_t n = 0; n < bench.conf_seq; n++) {
        dut->conf_numbered = 1; dut->clk = 1; dut->eval(); dut->clk = 0; dut->eval();
    }
    dut->conf_numbered = 0;

    if (scenario == "queue_copy") {
        // The store model's trace: after the cursor has passed every slot, a
        // clean order is evicted to the stash and drained back into a passed
        // slot, so it is queued, and it is then deleted and flushed before
        // the cycler can look it up. The bus is held meanwhile.
        int stage = 0;
        uint32_t victim = 0;
        uint64_t armed_reads = 0;
        while (bench.cycle < run_cycles && bench.failure.empty()) {
            bool quiet = stage == 2 || stage == 3;
            if (bench.steps.empty()) {
                if (bench.flushing && bench.sealed_ids.empty()) bench.end_interval();
                else if (bench.flushing && bench.chance(0.01)) bench.op_pop();
                else if (!quiet && !bench.flushing && bench.cycle >= bench.last_seal + bench.interval_cycles)
                    bench.seal_interval();
                else if (!quiet && bench.chance(0.0002)) bench.op_change(false);
            }
            if (stage == 0 && dut->cnt_cycles >= 1) {
                armed_reads = bench.last_slot_reads;
                stage = 1;
            } else if (stage == 1 && bench.last_slot_reads > armed_reads && bench.steps.empty()) {
                Order *o = nullptr;
                for (auto &kv : bench.orders)
                    if (kv.second.kind == CLEAN && kv.second.where >= 0) { o = &kv.second; break; }
                if (o) {
                    victim = o->id;
                    uint32_t slot = (uint32_t)o->where;
                    Step set{Step::STASH_SET};
                    set.index = 5; set.id = victim; set.state = o->state;
                    bench.steps.push_back(set);
                    bench.move_event(victim, slot, (1u << 18) | 5u);
                    bench.write(slot, image(EMPTY, 0, 0, 0, o->state), EMPTY, -1);
                    bench.write(slot, bench.order_image(*o, slot), CLEAN, victim);
                    bench.move_event(victim, (1u << 18) | 5u, slot);
                    Step clear{Step::STASH_CLEAR};
                    clear.index = 5;
                    bench.steps.push_back(clear);
                    bench.hold_bus = true;
                    stage = 2;
                }
            } else if (stage == 2 && bench.steps.empty() && !bench.flushing) {
                Order &o = bench.orders[victim];
                o.op = OP_DELETE; o.kind = PENDING; o.next = o.state;
                bench.write((uint32_t)o.where, bench.order_image(o, (uint32_t)o.where), PENDING, victim);
                bench.seal_interval();
                stage = 3;
            } else if (stage == 3 && bench.steps.empty()) {
                while (!bench.sealed_ids.empty()) bench.op_pop();
                bench.end_interval();
                stage = 4;
            } else if (stage == 4 && bench.steps.empty()) {
                bench.hold_bus = false;
                fprintf(events, "Q %llu %u %llu\n", (unsigned long long)bench.cycle, victim,
                        (unsigned long long)bench.conf_seq);
                stage = 5;
            }
            bench.tick();
        }
        if (stage != 5) bench.fail("the queue_copy trace did not reach its last step");
    } else if (scenario == "stash_walk") {
        while (bench.cycle < run_cycles && bench.failure.empty()) {
            bench.stash_walk_step();
            if (!bench.paused && bench.steps.empty() && bench.chance(1.0 / bench.op_gap)) bench.new_operation();
            bench.tick();
        }

        // COVERAGE
        const uint64_t least = 5;
        if (bench.walk_moves < least || bench.end_moves < least || bench.scan_found < least || bench.scan_missed < least) {
            char text[200];
            snprintf(text, sizeof text, "stash walk coverage below %llu: %llu moves queued in the walk, %llu at its end, "
                     "%llu orders found by the stash scan, %llu not found", (unsigned long long)least,
                     (unsigned long long)bench.walk_moves, (unsigned long long)bench.end_moves,
                     (unsigned long long)bench.scan_found, (unsigned long long)bench.scan_missed);
            bench.fail(text);
        }
    } else {
        while (bench.cycle < run_cycles && bench.failure.empty()) {
            // With a small queue, long bus holds leave moved orders waiting
            // until it overflows.
            if (scenario == "overflow") bench.hold_bus = bench.cycle < 8000000 && bench.cycle % 1000000 < 60000;
            if (bench.steps.empty() && bench.chance(1.0 / bench.op_gap)) bench.new_operation();
            bench.tick();
        }
    }

    fprintf(events, "S cycles %llu\n", (unsigned long long)bench.cycle);
    fprintf(events, "S snapshot_cycles %u\n", (unsigned)dut->cnt_cycles);
    fprintf(events, "S restarts %u\n", (unsigned)dut->cnt_restarts);
    fprintf(events, "S queued %u\n", (unsigned)dut->cnt_queued);
    fprintf(events, "S moves %llu\n", (unsigned long long)bench.moves);
    fprintf(events, "S evictions %llu\n", (unsigned long long)bench.evictions);
    fprintf(events, "S drains %llu\n", (unsigned long long)bench.drains);
    fprintf(events, "S pops %llu\n", (unsigned long long)bench.pops);
    fprintf(events, "S live %zu\n", bench.orders.size());
    fprintf(events, "S bus_busy %.3f\n", (double)bench.busy_cycles / (double)bench.cycle);
    fprintf(events, "S worst_conflated_delay %llu\n", (unsigned long long)bench.worst_conf_delay);
    fprintf(events, "S conflated_stalls %llu\n", (unsigned long long)bench.conf_stalls);
    if (scenario == "stash_walk") {
        fprintf(events, "S stash_walk_moves %llu\n", (unsigned long long)bench.walk_moves);
        fprintf(events, "S stash_end_moves %llu\n", (unsigned long long)bench.end_moves);
        fprintf(events, "S scan_found %llu\n", (unsigned long long)bench.scan_found);
        fprintf(events, "S scan_missed %llu\n", (unsigned long long)bench.scan_missed);
    }
    if (!bench.failure.empty()) fprintf(events, "E %s\n", bench.failure.c_str());
    fclose(events);
    printf("%s: %llu cycles, %u snapshot cycles, %u restarts, %llu moves, %llu evictions, %llu drains%s%s\n",
           scenario.c_str(), (unsigned long long)bench.cycle, (unsigned)dut->cnt_cycles, (unsigned)dut->cnt_restarts,
           (unsigned long long)bench.moves, (unsigned long long)bench.evictions, (unsigned long long)bench.drains,
           bench.failure.empty() ? "" : ", bench error: ", bench.failure.c_str());
    delete dut;
    return bench.failure.empty() ? 0 : 1;
}
