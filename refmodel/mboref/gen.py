import argparse
import json
import math
import os
import random
import shutil
import struct
import sys

from . import feed
from .registers import (ASK_BASE, BID_BASE, HEARTBEAT_CYCLES, INTERVAL_CYCLES, MAX_MSGS, P_CTRL,
                        PARTITION_BASE, PartitionConfig)
from .store import buckets, sram_word

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CI_DIR = os.path.join(REPOSITORY, "tests", "cases")
FULL_DIR = os.path.join(REPOSITORY, "build", "model", "cases")

CORE_HZ = 90e6
TRAFFIC_START_NS = 300000       # leaves room for the register writes over SPI
RESET_QUIET_NS = 100000
TABLE_CLEAR_NS = 262144 * 4 * 1e9 / 90e6     # the engine rewrites every slot after a core reset
LINE_OVERHEAD = 4 + 8 + 12      # FCS, preamble and SFD, gap
RATED_PACKET = 45


def wire_ns(length):
    return (max(length, feed.MIN_FRAME) + LINE_OVERHEAD) * 8


def interval_ns(cycles):
    return cycles * 1e9 / CORE_HZ


# ORDER FLOW

class OrderFlow:
    """Random but valid full-feed traffic against a book that it tracks."""

    def __init__(self, rng, config, levels=12, first_id=1000, id_step=1, qty_max=500):
        self.rng = rng
        self.config = config
        self.live = {}
        self.ids = []           # live IDs, for picking one in constant time
        self.where = {}
        self.next_id = first_id
        self.id_step = id_step
        self.qty_max = qty_max
        mid = (config.bid_base + config.ask_base) // 2
        self.best_bid = mid - 1
        self.best_ask = mid + 1
        self.levels = levels

    def new_id(self):
        order_id = self.next_id
        self.next_id = (self.next_id + self.id_step) & 0xFFFFFFFF
        return order_id

    def price(self, side):
        depth = self.rng.randrange(self.levels)
        return self.best_bid - depth if side == 0 else self.best_ask + depth

    def qty(self):
        return self.rng.randint(1, self.qty_max)

    def add(self, order_id=None, side=None, price=None, qty=None):
        order_id = self.new_id() if order_id is None else order_id
        side = self.rng.randrange(2) if side is None else side
        price = self.price(side) if price is None else price
        qty = self.qty() if qty is None else qty
        self.live[order_id] = [side, price, qty]
        self.where[order_id] = len(self.ids)
        self.ids.append(order_id)
        return feed.full_add(order_id, side, price, qty)

    def delete(self, order_id=None):
        order_id = self.pick() if order_id is None else order_id
        del self.live[order_id]
        position = self.where.pop(order_id)
        last = self.ids.pop()
        if last != order_id:
            self.ids[position] = last
            self.where[last] = position
        return feed.full_delete(order_id)

    def amend(self, order_id=None, price=None, qty=None):
        order_id = self.pick() if order_id is None else order_id
        state = self.live[order_id]
        if price is None:
            price = state[1] if self.rng.random() < 0.5 else self.price(state[0])
        if qty is None:
            qty = self.rng.randint(1, state[2]) if self.rng.random() < 0.5 else self.qty()
        state[1], state[2] = price, qty
        return feed.full_amend(order_id, price, qty)

    def pick(self):
        return self.rng.choice(self.ids)

    def random(self, add=0.5, delete=0.25):
        roll = self.rng.random()
        if not self.live or roll < add:
            return self.add()
        if roll < add + delete:
            return self.delete()
        return self.amend()

    def burst(self, count, **weights):
        return [self.random(**weights) for _ in range(count)]


# LINE TRAFFIC

class Traffic:
    """Packets of one partition and the frames they become on lines A and B."""

    def __init__(self, config, start_seq=1, skew_ns=0):
        self.config = config
        self.seq = start_seq
        self.t_ns = TRAFFIC_START_NS
        self.skew_ns = skew_ns
        self.history = {}
        self.frames = ([], [])
        self.src_mac = bytes([0x02, 0x00, 0x00, 0x00, 0x0E, config.partition])
        self.src_ip = feed.ip_value("10.1.0.%d" % config.partition)

    def frame_bytes(self, line, payload, group=None, port=None):
        group = self.config.in_group[line] if group is None else group
        port = self.config.in_port if port is None else port
        return feed.udp_frame(feed.multicast_mac(group), self.src_mac, self.src_ip, group, 40000,
                              port, payload)

    def emit(self, payload, lines=(0, 1), flags=((), ()), drop=(), spacing_ns=0, **frame_options):
        """Put one payload on the lines at the current time and advance the time."""
        length = 0
        for line in lines:
            data = self.frame_bytes(line, payload, **frame_options)
            length = max(length, len(data))
            if line in drop:
                continue
            t_ns = self.t_ns + (self.skew_ns if line == 1 else 0)
            self.frames[line].append((int(t_ns), sorted(flags[line]), data))
        self.t_ns += wire_ns(length) + spacing_ns

    def send(self, messages, per_packet=RATED_PACKET, **options):
        """Packetize messages with fresh sequence numbers. per_packet may be a callable."""
        index = 0
        while index < len(messages):
            size = per_packet() if callable(per_packet) else per_packet
            chunk = messages[index:index + size]
            self.packet(chunk, **options)
            index += size

    def packet(self, messages, **options):
        for offset, message in enumerate(messages):
            self.history[self.seq + offset] = message
        payload = feed.feed_payload(self.config.partition_id, len(messages), self.seq, 0, messages)
        self.seq += len(messages)
        self.emit(payload, **options)

    def resend(self, first, count, **options):
        messages = [self.history[seq] for seq in range(first, first + count)]
        payload = feed.feed_payload(self.config.partition_id, count, first, 0, messages)
        self.emit(payload, **options)

    def heartbeat(self, **options):
        payload = feed.feed_payload(self.config.partition_id, 0, self.seq, 0, [feed.full_heartbeat()])
        self.emit(payload, **options)

    def idle(self, ns):
        self.t_ns += ns

    def end_ns(self):
        return max([frames[-1][0] + wire_ns(len(frames[-1][2])) for frames in self.frames if frames]
                   or [self.t_ns])


def random_sizes(rng, low=1, high=RATED_PACKET):
    return lambda: rng.randint(low, high)


# CASE

class CaseBuilder:
    def __init__(self, name, seed, interval_cycles=(30000, 30000), registers=()):
        self.name = name
        self.description = CASES[name][1]
        self.seed = seed
        self.rng = random.Random(seed)
        self.registers = []
        self.events = []
        self.expect = {}
        self.ppm = {"p0a": 0, "p0b": 0, "p1a": 0, "p1b": 0}
        self.interval_cycles = interval_cycles
        extra = {0: [], 1: []}
        for partition, offset, value in registers:
            extra[partition].append((offset, value))
        for partition, base in enumerate(PARTITION_BASE):
            self.registers.append((base + P_CTRL, 0))
            self.registers.append((base + INTERVAL_CYCLES, interval_cycles[partition]))
            for offset, value in extra[partition]:
                self.registers.append((base + offset, value & 0xFFFFFFFF))
            self.registers.append((base + P_CTRL, 1))
        self.configs = [PartitionConfig(p, self.registers) for p in (0, 1)]
        self.traffic = [Traffic(self.configs[0]), Traffic(self.configs[1])]

    def flow(self, partition, **options):
        return OrderFlow(random.Random(self.rng.random()), self.configs[partition], **options)

    def run_us(self):
        longest = max(interval_ns(cycles) for cycles in self.interval_cycles)
        end = max(traffic.end_ns() for traffic in self.traffic)
        events = max([event["t_ns"] + event.get("for_ns", 0) for event in self.events] or [0])
        return int(math.ceil((max(end, events) + 2 * longest + 100000) / 1000.0))

    def write(self, root):
        directory = os.path.join(root, self.name)
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        os.makedirs(directory)
        rx = {}
        for partition, traffic in enumerate(self.traffic):
            for line, letter in enumerate("ab"):
                name = "p%d%s" % (partition, letter)
                frames = sorted(traffic.frames[line], key=lambda frame: frame[0])
                entry = {"ppm": self.ppm[name]}
                if frames:
                    entry["file"] = name + ".txt"
                    with open(os.path.join(directory, entry["file"]), "w") as handle:
                        for t_ns, flags, data in frames:
                            handle.write("%d %s %s\n" % (t_ns, ",".join(flags) or ".", data.hex()))
                rx[name] = entry
        spec = {
            "description": self.description,
            "seed": self.seed,
            "run_us": self.run_us(),
            "registers": [[address, value] for address, value in self.registers],
            "rx": rx,
            "events": sorted(self.events, key=lambda event: event["t_ns"]),
            "expect": self.expect,
        }
        with open(os.path.join(directory, "case.json"), "w") as handle:
            json.dump(spec, handle, indent=2)
            handle.write("\n")
        return directory


# CI CASES

CASES = {}


def case(name, description, kind="ci"):
    def register(function):
        CASES[name] = (kind, description, function)
        return function
    return register


@case("basic", "random adds, deletes and amends on both partitions")
def basic(seed=1):
    builder = CaseBuilder("basic", seed,
                          interval_cycles=(20000, 27000))
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(700), per_packet=random_sizes(builder.rng), spacing_ns=25000)
    return builder


@case("vanish_merge", "adds deleted in the same interval and repeated amends")
def vanish_merge(seed=2):
    builder = CaseBuilder("vanish_merge", seed,
                          interval_cycles=(20000, 20000))
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(120, add=0.9, delete=0.05), spacing_ns=1000)
        traffic.idle(interval_ns(20000) * 1.5)
        for _ in range(40):
            messages = []
            order = flow.new_id()
            messages.append(flow.add(order))
            messages.append(flow.amend(order, qty=flow.live[order][2]))
            messages.append(flow.delete(order))
            clean = flow.pick()
            side, price, qty = flow.live[clean]
            messages.append(flow.amend(clean, price, max(1, qty - 1)))
            messages.append(flow.amend(clean, price, max(1, qty - 2)))
            messages.append(flow.amend(clean, flow.price(side), qty + 5))
            messages.append(flow.amend(clean, flow.live[clean][1], max(1, qty - 3)))
            other = flow.pick()
            if other != clean:
                messages.append(flow.amend(other, qty=flow.live[other][2] + 1))
                messages.append(flow.delete(other))
            messages.extend(flow.burst(6))
            traffic.packet(messages, spacing_ns=builder.rng.randrange(0, 30000))
    return builder


@case("dr1_reprice", "one order re-priced across levels, and a hot set re-priced")
def dr1_reprice(seed=3):
    builder = CaseBuilder("dr1_reprice", seed,
                          interval_cycles=(20000, 40000))
    for partition in (0, 1):
        flow = builder.flow(partition, levels=20)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(200, add=1.0), spacing_ns=1000)
        hot = [flow.pick() for _ in range(20)]
        target = hot[0]
        for round_number in range(12):
            messages = [flow.amend(target, price=flow.price(flow.live[target][0])) for _ in range(25)]
            for order in hot[1:]:
                messages.append(flow.amend(order, price=flow.price(flow.live[order][0]),
                                           qty=flow.qty()))
            messages.extend(flow.burst(10, add=1.0))
            traffic.send(messages, per_packet=random_sizes(builder.rng, 5, 45),
                         spacing_ns=builder.rng.randrange(0, 40000))
    return builder


@case("dr5_id_reuse", "existing orders deleted and re-added at better and worse levels")
def dr5_id_reuse(seed=4):
    builder = CaseBuilder("dr5_id_reuse", seed,
                          interval_cycles=(20000, 20000))
    for partition in (0, 1):
        flow = builder.flow(partition, levels=10)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(80, add=1.0), spacing_ns=1000)
        traffic.idle(interval_ns(20000) * 2.2)
        for round_number in range(3):
            for order in list(flow.live)[:30]:
                side, price, qty = flow.live[order]
                better = 1 if builder.rng.random() < 0.5 else -1
                step = builder.rng.randint(1, 4) * better
                new_price = price + step if side == 0 else price - step
                messages = [flow.delete(order), flow.add(order, side, new_price, flow.qty())]
                if builder.rng.random() < 0.3:
                    messages.insert(0, flow.amend(order, price, max(1, qty - 1)))
                traffic.packet(messages, spacing_ns=500)
            traffic.idle(interval_ns(20000) * 1.3)
    return builder


@case("dr4_seq_wrap", "sequence numbers and stamps crossing 2^32")
def dr4_seq_wrap(seed=5):
    builder = CaseBuilder("dr4_seq_wrap", seed,
                          interval_cycles=(20000, 25000))
    for partition in (0, 1):
        traffic = builder.traffic[partition]
        traffic.seq = (1 << 32) - 350 - 100 * partition
        flow = builder.flow(partition, levels=5)
        traffic.send(flow.burst(300, add=0.8, delete=0.05), per_packet=random_sizes(builder.rng),
                     spacing_ns=12000)
        traffic.send(flow.burst(500), per_packet=random_sizes(builder.rng), spacing_ns=12000)
    return builder


@case("ab_skew_loss", "skewed lines, each losing packets that the other carries")
def ab_skew_loss(seed=6):
    builder = CaseBuilder("ab_skew_loss", seed,
                          interval_cycles=(20000, 30000))
    builder.traffic[0].skew_ns = 6000
    builder.traffic[1].skew_ns = -4000
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.packet(flow.burst(10, add=1.0))
        for _ in range(40):
            drop = ()
            if builder.rng.random() < 0.3:
                drop = (builder.rng.randrange(2),)
            traffic.packet(flow.burst(builder.rng.randint(1, 40)), drop=drop, spacing_ns=15000)
    return builder


@case("true_gap", "packets lost on both lines, two gaps in one interval, a gap shown by a heartbeat")
def true_gap(seed=7):
    builder = CaseBuilder("true_gap", seed, interval_cycles=(30000, 30000))
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(200, add=0.8), per_packet=20, spacing_ns=2000)
        traffic.packet(flow.burst(15), drop=(0, 1))
        traffic.send(flow.burst(100), per_packet=25, spacing_ns=2000)
        traffic.packet(flow.burst(7), drop=(0, 1))
        traffic.packet(flow.burst(9))
        traffic.packet(flow.burst(3), drop=(0, 1))
        traffic.send(flow.burst(150), per_packet=30, spacing_ns=2000)
        traffic.idle(interval_ns(30000) * 1.2)
        traffic.packet(flow.burst(12), drop=(0, 1))
        traffic.idle(20000)
        traffic.heartbeat()
    return builder


@case("duplicates", "repeated packets on one line and overlapping resends")
def duplicates(seed=8):
    builder = CaseBuilder("duplicates", seed,
                          interval_cycles=(20000, 20000))
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        for _ in range(30):
            first = traffic.seq
            count = builder.rng.randint(5, 30)
            traffic.packet(flow.burst(count), spacing_ns=15000)
            roll = builder.rng.random()
            if roll < 0.3:
                traffic.resend(first, count, lines=(builder.rng.randrange(2),))
            elif roll < 0.6 and first > 10:
                start = first - builder.rng.randint(1, 10)
                traffic.resend(start, traffic.seq - start, lines=(1,))
    return builder


@case("bad_frames", "bad FCS and runt frames on one line, and frames that the filter drops")
def bad_frames(seed=9):
    builder = CaseBuilder("bad_frames", seed,
                          interval_cycles=(20000, 20000))
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        config = builder.configs[partition]
        traffic.send(flow.burst(100, add=0.9), per_packet=25, spacing_ns=1000)
        for number in range(24):
            bad_line = builder.rng.randrange(2)
            flag = "badfcs" if number % 2 else "runt"
            flags = ((flag,), ()) if bad_line == 0 else ((), (flag,))
            traffic.packet(flow.burst(builder.rng.randint(1, 20)), flags=flags, spacing_ns=1000)

            # A frame the filter must drop, carrying the next sequence numbers and deletes of live orders
            victims = [feed.full_delete(order) for order in list(flow.live)[:5]]
            good = feed.feed_payload(config.partition_id, len(victims), traffic.seq, 0, victims)
            kind = number % 8
            if kind == 0:
                traffic.emit(good, lines=(0,), group=config.in_group[1])
            elif kind == 1:
                traffic.emit(good, port=config.in_port + 7)
            elif kind == 2:
                wrong = feed.feed_payload(config.partition_id ^ 1, len(victims), traffic.seq, 0, victims)
                traffic.emit(wrong)
            elif kind == 3:
                short = good[:-8]
                traffic.emit(short)
            else:
                for line in (0, 1):
                    data = bytearray(traffic.frame_bytes(line, good))
                    if kind == 4:
                        data[12:14] = b"\x86\xdd"
                    elif kind == 5:
                        data[14] = 0x46
                    elif kind == 6:
                        data[23] = 6
                    else:
                        struct.pack_into(">H", data, 38, len(good) + 8 + 32)
                    t_ns = traffic.t_ns + (traffic.skew_ns if line == 1 else 0)
                    traffic.frames[line].append((int(t_ns), [], bytes(data)))
                traffic.idle(wire_ns(len(data)))
    return builder


@case("heartbeats", "input heartbeats while idle, a gap shown by a heartbeat, output heartbeats")
def heartbeats(seed=10):
    builder = CaseBuilder("heartbeats", seed, interval_cycles=(30000, 30000),
                          registers=[(0, HEARTBEAT_CYCLES, 4000), (1, HEARTBEAT_CYCLES, 7000)])
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.heartbeat()
        traffic.idle(20000)
        for _ in range(6):
            traffic.send(flow.burst(60), per_packet=random_sizes(builder.rng), spacing_ns=1000)
            for _ in range(3):
                traffic.idle(30000)
                traffic.heartbeat()
        traffic.packet(flow.burst(5), drop=(0, 1))
        traffic.idle(10000)
        traffic.heartbeat()
        traffic.idle(50000)
        traffic.heartbeat()
    return builder


@case("max_msgs", "one message per output frame on p0, 279-message frames in and out on p1")
def max_msgs(seed=11):
    builder = CaseBuilder("max_msgs", seed, interval_cycles=(20000, 60000),
                          registers=[(0, MAX_MSGS, 1), (1, MAX_MSGS, 279)])
    flow = builder.flow(0)
    builder.traffic[0].send(flow.burst(300), per_packet=random_sizes(builder.rng), spacing_ns=3000)
    flow = builder.flow(1, levels=30)
    builder.traffic[1].send(flow.burst(1395, add=0.8, delete=0.05), per_packet=279)
    builder.traffic[1].send(flow.burst(558), per_packet=279)
    return builder


@case("clock_drift", "input clocks 100 ppm off nominal in both directions")
def clock_drift(seed=12):
    builder = CaseBuilder("clock_drift", seed,
                          interval_cycles=(25000, 25000))
    builder.ppm = {"p0a": 100, "p0b": -100, "p1a": -100, "p1b": 100}
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(1000), per_packet=random_sizes(builder.rng, 20, 45), spacing_ns=20000)
    return builder


@case("rx_clock_stop", "receive clocks stopped mid-frame and while idle")
def rx_clock_stop(seed=13):
    builder = CaseBuilder("rx_clock_stop", seed,
                          interval_cycles=(20000, 20000))
    stops = {0: [(0, 80, "mid"), (1, 200, "mid")], 1: [(1, 60, "idle"), (0, 150, "mid")]}
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        for number in range(150):
            for line, at, where in stops[partition]:
                if number != at:
                    continue
                offset = traffic.skew_ns if line == 1 else 0
                if where == "idle":
                    traffic.idle(60000)
                    start = traffic.t_ns + offset - 50000
                else:
                    start = traffic.t_ns + offset + 3000
                builder.events.append({"t_ns": int(start), "type": "rx_clock_stop",
                                       "line": "p%d%s" % (partition, "ab"[line]), "for_ns": 40000})
            traffic.packet(flow.burst(12), spacing_ns=3000)
    return builder


@case("rx_reset", "one receive domain reset in mid-traffic on each partition")
def rx_reset(seed=14):
    builder = CaseBuilder("rx_reset", seed,
                          interval_cycles=(20000, 20000))
    for partition, domain in ((0, "rx0"), (1, "rx3")):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(300), per_packet=random_sizes(builder.rng, 5, 30), spacing_ns=12000)
        builder.events.append({"t_ns": int(traffic.t_ns + 2000), "type": "reset", "domain": domain})
        traffic.send(flow.burst(300), per_packet=random_sizes(builder.rng, 5, 30), spacing_ns=12000)
    return builder


@case("core_reset", "core reset between two bursts, the lines quiet while the table is cleared")
def core_reset(seed=15):
    builder = CaseBuilder("core_reset", seed,
                          interval_cycles=(20000, 20000))
    reset_ns = 0
    flows = [builder.flow(partition) for partition in (0, 1)]
    for partition in (0, 1):
        traffic = builder.traffic[partition]
        traffic.send(flows[partition].burst(400), per_packet=random_sizes(builder.rng), spacing_ns=25000)
        reset_ns = max(reset_ns, traffic.end_ns())
    reset_ns += RESET_QUIET_NS
    builder.events.append({"t_ns": int(reset_ns), "type": "reset", "domain": "core"})
    for partition in (0, 1):
        flow = flows[partition]
        traffic = builder.traffic[partition]
        traffic.t_ns = reset_ns + TABLE_CLEAR_NS + 2 * RESET_QUIET_NS
        # Orders from before the reset are unknown to the unit now, so these are protocol errors
        stale = list(flow.live)[:10]
        messages = [flow.delete(order) for order in stale[:5]]
        messages += [flow.amend(order, qty=1) for order in stale[5:]]
        traffic.packet(messages + flow.burst(20, add=1.0))
        traffic.send(flow.burst(300), per_packet=random_sizes(builder.rng), spacing_ns=25000)
    return builder


@case("core_reset_busy", "core reset in mid-traffic, a trickle while the table is cleared, then full traffic")
def core_reset_busy(seed=20):
    builder = CaseBuilder("core_reset_busy", seed, interval_cycles=(20000, 20000))
    flows = [builder.flow(partition) for partition in (0, 1)]
    reset_ns = None
    for partition in (0, 1):
        traffic = builder.traffic[partition]
        traffic.send(flows[partition].burst(600), per_packet=random_sizes(builder.rng, 10, 45), spacing_ns=4000)
        if reset_ns is None:
            reset_ns = traffic.t_ns - 30000
    builder.events.append({"t_ns": int(reset_ns), "type": "reset", "domain": "core"})
    for partition in (0, 1):
        flow = flows[partition]
        traffic = builder.traffic[partition]
        # Keep the trickle far below one receive FIFO, so that nothing overflows during the clear
        while traffic.t_ns < reset_ns + TABLE_CLEAR_NS:
            traffic.packet([flow.random()], spacing_ns=1000000)
        traffic.send(flow.burst(300), per_packet=random_sizes(builder.rng), spacing_ns=20000)
    return builder


@case("dr6_link_flip", "single-bit error in the links of a level's tail just before an order is appended behind it")
def dr6_link_flip(seed=21):
    builder = CaseBuilder("dr6_link_flip", seed, interval_cycles=(40000, 40000))
    flow = builder.flow(0)
    traffic = builder.traffic[0]
    used = set()
    instances = 0
    for number in range(3):
        tail = flow.new_id()
        while buckets(tail)[0] in used:
            tail = flow.new_id()
        used.update(buckets(tail)[:2])
        side = number % 2
        price = flow.price(side)
        traffic.packet([flow.add(tail, side, price, 10)])
        traffic.idle(10000)
        primary = buckets(tail)[0]
        for way in (0, 1):
            builder.events.append({"t_ns": int(traffic.t_ns), "type": "sram_flip", "sram": 0,
                                   "word": sram_word((primary << 1) | way, 1), "bit": 7})
        traffic.idle(10000)
        follower = flow.new_id()
        while buckets(follower)[0] in used:
            follower = flow.new_id()
        used.update(buckets(follower)[:2])
        traffic.packet([flow.add(follower, side, price, 5)])
        traffic.idle(10000)
        traffic.packet([flow.amend(tail, price, 9)])
        traffic.idle(interval_ns(40000) * 1.5)
        instances += 1
    builder.expect = {"p0.ecc_corrected": instances}
    return builder


@case("sram_flip", "single-bit SRAM error in a clean order, corrected on its next amend")
def sram_flip(seed=16):
    builder = CaseBuilder("sram_flip", seed,
                          interval_cycles=(20000, 20000))
    flow = builder.flow(0)
    traffic = builder.traffic[0]
    traffic.packet(flow.burst(10, add=1.0))
    target = list(flow.live)[0]
    primary = buckets(target)[0]
    for other in list(flow.live)[1:]:
        if primary in buckets(other)[:2]:
            raise RuntimeError("sram_flip: seed %d puts two orders in one bucket" % seed)
    traffic.idle(interval_ns(20000) * 3)
    flip_ns = traffic.t_ns
    for way in (0, 1):
        builder.events.append({"t_ns": int(flip_ns), "type": "sram_flip", "sram": 0,
                               "word": sram_word((primary << 1) | way, 3), "bit": 7})
    traffic.idle(20000)
    side, price, qty = flow.live[target]
    traffic.packet([flow.amend(target, price, max(1, qty - 1))])
    traffic.idle(20000)
    traffic.packet(flow.burst(10))
    builder.expect = {"ecc_corrected": 1}
    return builder


@case("protocol_errors", "invalid operations and unsupported message types")
def protocol_errors(seed=17):
    builder = CaseBuilder("protocol_errors", seed,
                          interval_cycles=(20000, 20000))
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(60, add=1.0), spacing_ns=1000)
        for _ in range(30):
            live = flow.pick()
            side, price, qty = flow.live[live]
            dead = flow.new_id()
            errors = [
                feed.full_add(live, side, price, qty),
                feed.full_delete(dead),
                feed.full_amend(dead, price, 5),
                feed.full_add(flow.new_id(), side, price, 0),
                feed.full_amend(live, price + 1, 0),
                feed.full_message(feed.MT_EXECUTE, live, side, price, 1),
                feed.full_message(0x09, live, side, price, 1),
            ]
            builder.rng.shuffle(errors)
            deleted = flow.pick()
            while deleted == live:
                deleted = flow.pick()
            errors += [flow.delete(deleted), feed.full_amend(deleted, price, 1), feed.full_delete(deleted)]
            traffic.packet(errors + flow.burst(5, add=0.6), spacing_ns=builder.rng.randrange(0, 20000))
    return builder


# OUTSIDE-LADDER CASES

@case("outside_ladder", "prices beyond both ends of both ladders, moved in and out, negative bases", kind="outside")
def outside_ladder(seed=18):
    builder = CaseBuilder("outside_ladder", seed, interval_cycles=(20000, 20000),
                          registers=[(1, BID_BASE, 40), (1, ASK_BASE, -40)])
    for partition in (0, 1):
        config = builder.configs[partition]
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        edges = {0: (config.bid_base + 1, config.bid_base - 4096), 1: (config.ask_base - 1, config.ask_base + 4096)}
        for _ in range(15):
            messages = []
            for side in (0, 1):
                for edge in edges[side]:
                    offset = builder.rng.randint(0, 50)
                    price = edge + offset if edge in (config.bid_base + 1, config.ask_base + 4096) else edge - offset
                    messages.append(flow.add(side=side, price=price))
            for order in builder.rng.sample(sorted(flow.live), 4):
                side = flow.live[order][0]
                target = edges[side][builder.rng.randrange(2)] if builder.rng.random() < 0.5 else flow.price(side)
                messages.append(flow.amend(order, price=target, qty=flow.qty()))
            messages.extend(flow.burst(10))
            traffic.packet(messages, spacing_ns=builder.rng.randrange(5000, 40000))
    return builder


@case("outside_annex", "quantities of 2^24 and more mixed into churn", kind="outside")
def outside_annex(seed=19):
    builder = CaseBuilder("outside_annex", seed,
                          interval_cycles=(20000, 20000))
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        messages = []
        for number in range(600):
            if number % 7 == 0:
                messages.append(flow.add(qty=builder.rng.randint(1 << 24, 0xFFFFFFFF)))
            elif number % 11 == 0 and flow.live:
                order = flow.pick()
                messages.append(flow.amend(order, qty=builder.rng.choice(
                    [1, (1 << 24) - 1, 1 << 24, flow.live[order][2] + (1 << 24)]) & 0xFFFFFFFF or 1))
            else:
                messages.append(flow.random())
        traffic.send(messages, per_packet=random_sizes(builder.rng), spacing_ns=20000)
    return builder


# FULL-LENGTH CASES

def rated(builder, partition, messages):
    builder.traffic[partition].send(messages, per_packet=RATED_PACKET)


def mix(name, seed, weights, count, prefill, registers=()):
    builder = CaseBuilder(name, seed, interval_cycles=(900000, 900000), registers=registers)
    for partition in (0, 1):
        flow = builder.flow(partition, levels=200)
        rated(builder, partition, flow.burst(prefill, add=1.0) + flow.burst(count, **weights))
    return builder


@case("full_churn", "add and delete churn at the rated input", kind="full")
def full_churn(seed=101):
    return mix("full_churn", seed,
               {"add": 0.5, "delete": 0.5}, 180000, 20000)


@case("full_amend", "amend-heavy mix at the rated input", kind="full")
def full_amend(seed=102):
    return mix("full_amend", seed,
               {"add": 0.15, "delete": 0.15}, 180000, 20000)


@case("full_build", "book build at the rated input", kind="full")
def full_build(seed=103):
    return mix("full_build", seed,
               {"add": 0.8, "delete": 0.1}, 180000, 0)


@case("full_hot_reprice", "a hot set of 500 orders re-priced across levels at the rated input", kind="full")
def full_hot_reprice(seed=107):
    builder = CaseBuilder("full_hot_reprice", seed, interval_cycles=(900000, 900000))
    for partition in (0, 1):
        flow = builder.flow(partition, levels=200)
        messages = flow.burst(20000, add=1.0)
        hot = builder.rng.sample(flow.ids, 500)
        for _ in range(180000):
            order = builder.rng.choice(hot)
            messages.append(flow.amend(order, price=flow.price(flow.live[order][0]), qty=flow.qty()))
        rated(builder, partition, messages)
    return builder


@case("full_churn_drift", "add and delete churn at the rated input, input clocks 100 ppm off", kind="full")
def full_churn_drift(seed=108):
    builder = mix("full_churn_drift", seed, {"add": 0.5, "delete": 0.5}, 180000, 20000)
    builder.ppm = {"p0a": 100, "p0b": -100, "p1a": -100, "p1b": 100}
    return builder


@case("full_churn_drift_jumbo", "churn with drifting input clocks and 279-message output frames", kind="full")
def full_churn_drift_jumbo(seed=109):
    builder = mix("full_churn_drift_jumbo", seed, {"add": 0.5, "delete": 0.5}, 180000, 20000,
                  registers=[(0, MAX_MSGS, 279), (1, MAX_MSGS, 279)])
    builder.ppm = {"p0a": 100, "p0b": -100, "p1a": -100, "p1b": 100}
    return builder


def fill(name, seed, first_id, id_step, shuffle=False):
    builder = CaseBuilder(name, seed, interval_cycles=(900000, 900000))
    for partition in (0, 1):
        flow = builder.flow(partition, levels=2000, first_id=first_id, id_step=id_step)
        if shuffle:
            identifiers = builder.rng.sample(range(1, 1 << 32), 200000)
            messages = [flow.add(order_id=order_id) for order_id in identifiers]
        else:
            messages = [flow.add() for _ in range(200000)]
        rated(builder, partition, messages)
    return builder


@case("full_fill_sequential", "fill to 200,000 orders with sequential IDs", kind="full")
def full_fill_sequential(seed=104):
    return fill("full_fill_sequential", seed, 1, 1)


@case("full_fill_strided", "fill to 200,000 orders with IDs 2^17 apart", kind="full")
def full_fill_strided(seed=105):
    return fill("full_fill_strided", seed, 7, 1 << 17)


@case("full_fill_random", "fill to 200,000 orders with random IDs", kind="full")
def full_fill_random(seed=106):
    return fill("full_fill_random", seed, 0, 1, shuffle=True)


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m mboref.gen", description="Write test cases.")
    parser.add_argument("--list", action="store_true", help="list the cases")
    parser.add_argument("--case", action="append", default=[], help="write one case (repeatable)")
    parser.add_argument("--all", action="store_true", help="write every CI-size case")
    parser.add_argument("--full", action="store_true", help="with --all, write the full-length cases instead")
    parser.add_argument("--out", help="output directory (tests/cases, or build/model/cases for full-length cases)")
    args = parser.parse_args(argv)

    if args.list:
        for name, (kind, description, _) in CASES.items():
            print("%-22s %-8s %s" % (name, kind, description))
        return 0
    names = list(args.case)
    if args.all:
        wanted = ("full",) if args.full else ("ci", "outside")
        names += [name for name, (kind, _, _) in CASES.items() if kind in wanted]
    if not names:
        parser.error("nothing to do, give --list, --case or --all")
    for name in names:
        if name not in CASES:
            parser.error("no case named %s" % name)
        kind, _, function = CASES[name]
        root = args.out or (FULL_DIR if kind == "full" else CI_DIR)
        directory = function().write(root)
        print("wrote %s" % directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
