import argparse
import json
import math
import os
import random
import shutil
import struct
import sys

from . import feed
from .arbiter import message_op
from .engine import Engine
from .registers import (ASK_BASE, BID_BASE, HEARTBEAT_CYCLES, INTERVAL_CYCLES, MAX_MSGS, P_CTRL,
                        PARTITION_BASE, PENDING_CAP, PartitionConfig)
from .store import BUCKETS, Occupancy, alternate_offset, buckets, permute, sram_word, unpermute

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CI_DIR = os.path.join(REPOSITORY, "tests", "cases")
FULL_DIR = os.path.join(REPOSITORY, "build", "model", "cases")

CORE_HZ = 90e6
RESET_QUIET_NS = 100000
LINE_OVERHEAD = 4 + 8 + 12      # FCS, preamble and SFD, gap
RATED_PACKET = 45

# SETUP AND TABLE CLEAR
# The harness polls STATUS until both PLLs lock and then writes the registers
# in order. A partition clears its table after its last enable, and its input
# must wait for that, because ten frames fill its RX FIFO.
LOCK_WAIT_NS = 45000            # board reset, PLL lock and up to three STATUS polls of 13.2 us
SPI_WRITE_NS = 11600            # 56 SCK periods at 5 MHz with select and deselect
SETTINGS_NS = 1000              # settings reach the core domain within 1 us of the frame
TABLE_CLEAR_NS = 262144 * 4 * 1e9 / CORE_HZ
CLEAR_MARGIN_NS = 50000

SLOW_INTERVAL = 90000000        # 1 s, so that only the pending cap closes an interval


def enable_ns(registers):
    """Time at which the last partition enable of the setup writes takes effect."""
    last = max(number for number, (address, value) in enumerate(registers)
               if address in [base + P_CTRL for base in PARTITION_BASE] and value & 1)
    return LOCK_WAIT_NS + (last + 1) * SPI_WRITE_NS + SETTINGS_NS


def reset_release_ns(t_ns, for_ns=1000):
    """End of a soft reset event, which is two SPI writes of RESET."""
    return t_ns + SPI_WRITE_NS + max(SPI_WRITE_NS, for_ns)


def traffic_start_ns(registers):
    return enable_ns(registers) + TABLE_CLEAR_NS + CLEAR_MARGIN_NS


def reset_ready_ns(t_ns, for_ns=1000):
    """Earliest input after a core reset event, once the table is clear again."""
    return reset_release_ns(t_ns, for_ns) + SETTINGS_NS + TABLE_CLEAR_NS + CLEAR_MARGIN_NS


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

    def __init__(self, config, start_ns, start_seq=1, skew_ns=0):
        self.config = config
        self.seq = start_seq
        self.t_ns = start_ns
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
    def __init__(self, name, seed, interval_cycles=(30000, 30000), registers=(), tail_ns=None):
        self.name = name
        self.description = CASES[name][1]
        self.seed = seed
        self.rng = random.Random(seed)
        self.registers = []
        self.events = []
        self.expect = {}
        self.ppm = {"p0a": 0, "p0b": 0, "p1a": 0, "p1b": 0}
        self.interval_cycles = interval_cycles
        self.tail_ns = tail_ns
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
        self.start_ns = traffic_start_ns(self.registers)
        self.traffic = [Traffic(config, self.start_ns) for config in self.configs]

    def flow(self, partition, **options):
        return OrderFlow(random.Random(self.rng.random()), self.configs[partition], **options)

    def run_us(self):
        tail = self.tail_ns
        if tail is None:
            tail = 2 * max(interval_ns(cycles) for cycles in self.interval_cycles) + 100000
        end = max(traffic.end_ns() for traffic in self.traffic)
        events = max([event["t_ns"] + event.get("for_ns", 0) for event in self.events] or [0])
        return int(math.ceil((max(end, events) + tail) / 1000.0))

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
        traffic.t_ns = reset_ready_ns(reset_ns)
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
        while traffic.t_ns < reset_ready_ns(reset_ns):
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


# BOUNDARY AND STORE CASES

class PendingCount:
    """Pending records of the open interval, counted as the engine counts them for PENDING_CAP."""

    def __init__(self, config):
        self.engine = Engine(config)
        self.seq = 1
        self.boundaries = 0

    def note(self, message):
        """Apply one message and return True when the cap closes the interval after it."""
        self.engine.apply(message_op(self.seq, message))
        self.seq += 1
        if len(self.engine.pending) < self.engine.config.pending_cap:
            return False
        self.engine.seal(0)
        self.boundaries += 1
        return True


def capped_batch(traffic, pending, next_message, after=(), idle_ns=80000):
    """Send messages up to the cap boundary, then the messages in after, then stay idle.

    The idle time lets the flush end before the next batch, so every cap boundary
    falls exactly on the cap-th record and their number is known. The messages in
    after (a list, or a function called once the batch is built) reach the engine
    while the batch is being flushed.
    """
    messages = []
    while True:
        message = next_message()
        messages.append(message)
        if pending.note(message):
            break
    after = list(after() if callable(after) else after)
    for message in after:
        if pending.note(message):
            raise RuntimeError("capped_batch: the messages after the boundary reach the cap")

    # The cap-th record and the messages after it share the last packet
    traffic.send(messages[:-1])
    traffic.packet(messages[-1:] + after)
    traffic.idle(idle_ns)


@case("r1_pending_cap", "PENDING_CAP of 40 closing intervals, many distinct orders amended")
def r1_pending_cap(seed=22):
    cap = 40
    builder = CaseBuilder("r1_pending_cap", seed, interval_cycles=(SLOW_INTERVAL, 20000),
                          registers=[(0, PENDING_CAP, cap), (1, PENDING_CAP, cap)],
                          tail_ns=2 * interval_ns(20000) + 100000)

    # Partition 0 closes every interval by the cap alone
    flow = builder.flow(0, levels=30)
    traffic = builder.traffic[0]
    pending = PendingCount(builder.configs[0])
    for _ in range(3):
        capped_batch(traffic, pending, lambda: flow.add())
    for _ in range(9):
        touched = set()

        def next_touch():
            roll = builder.rng.random()
            if roll < 0.1:
                return flow.add()
            if roll < 0.2 and len(flow.live) > 60:
                return flow.delete()
            again = sorted(order for order in touched if order in flow.live)
            if roll < 0.3 and again:
                return flow.amend(builder.rng.choice(again))
            order = flow.pick()
            touched.add(order)
            return flow.amend(order)

        capped_batch(traffic, pending, next_touch, idle_ns=builder.rng.randrange(60000, 120000))
    builder.expect = {"p0.pressure": pending.boundaries, "p0.intervals": pending.boundaries}

    # Partition 1 reaches the cap while flushes still run and the timer expires too
    flow = builder.flow(1, levels=30)
    traffic = builder.traffic[1]
    traffic.send(flow.burst(150, add=1.0), spacing_ns=2000)
    for _ in range(30):
        traffic.send(flow.burst(builder.rng.randint(20, 90), add=0.15, delete=0.1),
                     per_packet=random_sizes(builder.rng, 10, 45), spacing_ns=builder.rng.randrange(0, 30000))
    return builder


@case("r3_sealed_touch", "records touched again while their interval's long flush runs, deletes and ID reuse")
def r3_sealed_touch(seed=23):
    builder = CaseBuilder("r3_sealed_touch", seed, interval_cycles=(9000, 12000),
                          registers=[(1, MAX_MSGS, 279)])
    for partition, (book, touches) in enumerate(((500, 1500), (300, 900))):
        flow = builder.flow(partition, levels=150)
        traffic = builder.traffic[partition]
        traffic.send(flow.burst(book, add=1.0), spacing_ns=1000)
        deleted = []
        messages = []
        for _ in range(touches):
            roll = builder.rng.random()
            if roll < 0.35:
                order = flow.pick()
                messages.append(flow.amend(order, price=flow.price(flow.live[order][0]), qty=flow.qty()))
            elif roll < 0.65:
                order = flow.pick()
                side, price, qty = flow.live[order]
                messages.append(flow.amend(order, price, builder.rng.randint(1, qty)))
            elif roll < 0.78:
                order = flow.pick()
                deleted.append(order)
                messages.append(flow.delete(order))
            elif roll < 0.9 and deleted:
                order = deleted.pop(builder.rng.randrange(len(deleted)))
                messages.append(flow.add(order))
            else:
                messages.append(flow.add())
        # Back-to-back packets keep a flush running behind every boundary
        traffic.send(messages, spacing_ns=500)
    return builder


def same_pair_partner(order_id):
    """Another ID in the same bucket pair: the same primary bucket and the inverted remainder,
    whose alternate offset is the same."""
    value = permute(order_id)
    return unpermute(value ^ 0x7FFF)


@case("r4_tag_flip", "single-bit errors in the kind and key bits of word 0 met by inserts into the same bucket pair")
def r4_tag_flip(seed=24):
    cap = 16
    builder = CaseBuilder("r4_tag_flip", seed, interval_cycles=(SLOW_INTERVAL, SLOW_INTERVAL),
                          registers=[(0, PENDING_CAP, cap), (1, PENDING_CAP, cap)], tail_ns=200000)

    # A clean compact order has ks = 011001. These flips give an annex code and a nonzero
    # empty code (both invalid), clean wide, and what looks like a pending delete.
    kind_bits = (26, 25, 24, 23)
    key_bits = (5, 12, 20)
    for partition in (0, 1):
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        pending = PendingCount(builder.configs[partition])
        used = set()

        def fresh():
            order = flow.new_id()
            while used & set(buckets(order)[:2]):
                order = flow.new_id()
            used.update(buckets(order)[:2])
            return order

        def flip(order, bit):
            slot = buckets(order)[0] << 1
            builder.events.append({"t_ns": int(traffic.t_ns), "type": "sram_flip", "sram": partition,
                                   "word": sram_word(slot, 0), "bit": bit})
            traffic.idle(10000)

        def single(message):
            # No boundary may fall inside a sequence, or the flush would rewrite the flipped slot
            if pending.note(message):
                raise RuntimeError("r4_tag_flip: the cap falls inside a flip sequence")
            traffic.packet([message])
            traffic.idle(10000)

        clean = [fresh() for _ in kind_bits]
        doomed = [fresh() for _ in key_bits]
        first = clean + doomed
        capped_batch(traffic, pending, lambda: flow.add(first.pop(0) if first else fresh()))

        # The partner has the same primary bucket, so it is placed in way 1 beside the flipped slot
        for order, bit in zip(clean, kind_bits):
            flip(order, bit)
            side, price, qty = flow.live[order]
            single(flow.add(same_pair_partner(order), side, price, 7))
            single(flow.amend(order, price, max(1, qty - 1)))

        # A pending delete whose key is flipped, then the ID added again
        for order, bit in zip(doomed, key_bits):
            side, price, qty = flow.live[order]
            single(flow.delete(order))
            flip(order, bit)
            single(flow.add(order, side, flow.price(side), qty + 1))
        capped_batch(traffic, pending, lambda: flow.add(fresh()))
        builder.expect["p%d.ecc_corrected" % partition] = len(kind_bits) + len(key_bits)
        builder.expect["p%d.intervals" % partition] = pending.boundaries
    return builder


class Clusters:
    """Order IDs chosen so that inserts must displace, with a known number of moves.

    Every cluster uses buckets of its own. Its last insert finds both of its
    buckets full, and every entry there can move to a bucket that is empty
    (depth 1) or full of entries that can each move to an empty one (depth 2),
    so any displacement path has exactly that many moves.
    """

    def __init__(self, rng):
        self.rng = rng
        self.used = set()
        self.moves = 0

    def claim(self, *wanted):
        if len(set(wanted)) != len(wanted) or self.used & set(wanted):
            return False
        self.used.update(wanted)
        return True

    def entry(self, bucket):
        """An ID whose primary bucket is given and whose alternate bucket is unused."""
        while True:
            remainder = self.rng.randrange(1 << 15)
            alternate = bucket ^ alternate_offset(remainder)
            if alternate not in self.used:
                return unpermute((bucket << 15) | remainder), alternate

    def random_id(self):
        """An ID whose two buckets are unused, so that its pair never fills."""
        while True:
            order = self.rng.randrange(1, 1 << 32)
            primary, alternate, _ = buckets(order)
            if self.claim(primary, alternate):
                return order

    def cluster(self, depth):
        """Insert order for one cluster, last insert last."""
        while True:
            bucket = self.rng.randrange(BUCKETS)
            remainder = self.rng.randrange(1 << 15)
            partner = bucket ^ alternate_offset(remainder)
            if self.claim(bucket, partner):
                break
        first, inner = [], []
        for home in (bucket, partner):
            for _ in range(2):
                order, alternate = self.entry(home)
                self.used.add(alternate)
                inner.append(order)
                if depth == 2:
                    for _ in range(2):
                        outer, outer_alternate = self.entry(alternate)
                        self.used.add(outer_alternate)
                        first.append(outer)
        self.moves += depth
        return first + inner + [unpermute((bucket << 15) | remainder)], inner


def check_moves(identifiers, expected):
    """Replay the inserts against the bucket model and compare its moves with the plan."""
    store = Occupancy()
    for order in identifiers:
        store.insert(order)
    if store.moves != expected:
        raise RuntimeError("clusters: the inserts take %d moves, %d planned" % (store.moves, expected))


@case("dr2_pending_fill", "short fill with random IDs while an interval of adds is pending, displacing listed entries")
def dr2_pending_fill(seed=25):
    builder = CaseBuilder("dr2_pending_fill", seed, interval_cycles=(60000, 45000))
    for partition, (fill_count, shallow, deep) in enumerate(((2000, 16, 8), (1000, 10, 4))):
        flow = builder.flow(partition, levels=400)
        traffic = builder.traffic[partition]
        clusters = Clusters(builder.rng)
        plans = [clusters.cluster(1) for _ in range(shallow)] + [clusters.cluster(2) for _ in range(deep)]
        builder.rng.shuffle(plans)
        inserts = [clusters.random_id() for _ in range(fill_count)]

        # Spread each cluster over the fill in its own order, its last insert in the second half
        slots = {}
        for plan, movable in plans:
            finish = builder.rng.randrange(fill_count // 2, fill_count)
            spots = sorted(builder.rng.randrange(0, finish) for _ in plan[:-1]) + [finish]
            for spot, order in zip(spots, plan):
                slots.setdefault(spot, []).append(order)
        order_list = []
        for number, order in enumerate(inserts):
            order_list.extend(slots.get(number, []))
            order_list.append(order)
        check_moves(order_list, clusters.moves)

        # Touch only entries whose pair keeps a free slot, so hidden entries never displace.
        # An entry of a shallow cluster can be touched once its cluster is complete.
        touchable = set(inserts)
        released = {plan[-1]: movable for plan, movable in plans if len(plan) == 5}
        messages = []
        for order in order_list:
            messages.append(flow.add(order))
            touchable.update(released.get(order, ()))
            if builder.rng.random() < 0.15:
                target = builder.rng.choice(flow.ids)
                if target in touchable:
                    if builder.rng.random() < 0.25:
                        touchable.discard(target)
                        messages.append(flow.delete(target))
                    else:
                        messages.append(flow.amend(target))
        traffic.send(messages, spacing_ns=1000)
        builder.expect["p%d.moves" % partition] = clusters.moves
    builder.expect.update({"stash_peak": 0, "insert_stalls": 0})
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


@case("r5_annex_reprice", "orders outside the ladder or of 2^24 and more re-priced while their sealed records wait for the flush",
      kind="outside")
def r5_annex_reprice(seed=26):
    cap = 60
    builder = CaseBuilder("r5_annex_reprice", seed, interval_cycles=(SLOW_INTERVAL, SLOW_INTERVAL),
                          registers=[(0, PENDING_CAP, cap), (1, PENDING_CAP, cap),
                                     (1, BID_BASE, 40), (1, ASK_BASE, -40)], tail_ns=200000)
    for partition in (0, 1):
        config = builder.configs[partition]
        flow = builder.flow(partition, levels=40)
        traffic = builder.traffic[partition]
        pending = PendingCount(config)
        rng = builder.rng
        beyond = {0: config.bid_base - 4096, 1: config.ask_base + 4096}

        def outside_price(side):
            step = rng.randint(0, 5000)
            return beyond[side] - step if side == 0 else beyond[side] + step

        def large():
            return rng.randint(1 << 24, 0xFFFFFFFF)

        # Records that the flush reaches last: the bid edge and the high end of the ask ladder
        special = []

        def filler():
            roll = rng.random()
            if roll < 0.12:
                side = rng.randrange(2)
                order = flow.new_id()
                special.append(order)
                return flow.add(order, side, outside_price(side), rng.choice([flow.qty(), large()]))
            if roll < 0.18:
                order = flow.new_id()
                special.append(order)
                return flow.add(order, 1, config.ask_base + rng.randint(3900, 4095), large())
            if roll < 0.5 or len(flow.live) < 40:
                return flow.add(side=0)
            order = flow.pick()
            return flow.amend(order, price=flow.price(flow.live[order][0]))

        def touch_again():
            messages = []
            for order in special:
                if order not in flow.live:
                    continue
                side, price, qty = flow.live[order]
                roll = rng.random()
                if roll < 0.4:
                    messages.append(flow.amend(order, outside_price(side), rng.choice([qty, large()])))
                elif roll < 0.6 and qty >= 1 << 24:
                    messages.append(flow.amend(order, price, rng.randint(1 << 24, qty)))
                elif roll < 0.8:
                    messages.append(flow.amend(order, price, qty + (1 << 24) if qty < 0xFF000000 else qty - 1))
                else:
                    messages.append(flow.delete(order))
                    if rng.random() < 0.5:
                        messages.append(flow.add(order, side, outside_price(side), large()))
            special.clear()
            return messages

        for _ in range(8):
            capped_batch(traffic, pending, filler, after=touch_again, idle_ns=100000)
        capped_batch(traffic, pending, filler)
        builder.expect["p%d.intervals" % partition] = pending.boundaries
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
    parser.add_argument("--from-list", metavar="FILE", help="write the cases named in a case list")
    parser.add_argument("--out", help="output directory (tests/cases, or build/model/cases for full-length cases)")
    args = parser.parse_args(argv)

    if args.list:
        for name, (kind, description, _) in CASES.items():
            print("%-22s %-8s %s" % (name, kind, description))
        return 0
    names = list(args.case)
    if args.from_list:
        with open(args.from_list) as handle:
            names += [row.split()[0] for row in handle if row.strip() and not row.lstrip().startswith("#")]
    if args.all:
        wanted = ("full",) if args.full else ("ci", "outside")
        names += [name for name, (kind, _, _) in CASES.items() if kind in wanted]
    if not names:
        parser.error("nothing to do, give --list, --case, --from-list or --all")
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
