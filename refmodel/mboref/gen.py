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

# A fast-clear case starts with its SRAMs preloaded as a cleared table, and the
# engine skips the slot writes of its first clear. That clear then lasts as
# long as the level directory's own clear of 16,384 words, one a cycle. Every
# clear after a core or board reset runs in full.
FAST_CLEAR_NS = 16384 * 1e9 / CORE_HZ
PHY_READY_NS = 1500000          # PHY model start-up after the board reset, one poll round and margin


def first_clear_ns(fast_clear):
    return FAST_CLEAR_NS if fast_clear else TABLE_CLEAR_NS

SLOW_INTERVAL = 90000000        # 1 s, so that only the pending cap closes an interval


def enable_ns(registers):
    """Time at which the last partition enable of the setup writes takes effect."""
    last = max(number for number, (address, value) in enumerate(registers)
               if address in [base + P_CTRL for base in PARTITION_BASE] and value & 1)
    return LOCK_WAIT_NS + (last + 1) * SPI_WRITE_NS + SETTINGS_NS


def reset_release_ns(t_ns, for_ns=1000):
    """End of a soft reset event, which is two SPI writes of RESET."""
    return t_ns + SPI_WRITE_NS + max(SPI_WRITE_NS, for_ns)


def traffic_start_ns(registers, fast_clear=False):
    return enable_ns(registers) + first_clear_ns(fast_clear) + CLEAR_MARGIN_NS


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
    def __init__(self, name, seed, interval_cycles=(30000, 30000), registers=(), tail_ns=None, full_clear=False,
                 not_before_ns=0):
        self.name = name
        kind, self.description, _ = CASES[name]
        # Full-length cases keep the full first clear, because the slip figures count it
        self.fast_clear = kind != "full" and not full_clear
        self.seed = seed
        self.rng = random.Random(seed)
        self.registers = []
        self.events = []
        self.expect = {}
        self.expect_registers = []
        self.expect_irq = []
        self.image = None               # "upgrade" for a case of the snapshot image
        self.joiners = 0                # late joiners that must complete a snapshot cycle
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
        self.start_ns = traffic_start_ns(self.registers, self.fast_clear)
        # Link events must not come before the supervision has read every PHY once
        self.start_ns = max(self.start_ns, not_before_ns)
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
        if self.expect_registers:
            spec["expect_registers"] = self.expect_registers
        if self.expect_irq:
            spec["expect_irq"] = self.expect_irq
        if self.fast_clear:
            spec["fast_clear"] = True
        if self.image:
            spec["image"] = self.image
        if self.joiners:
            spec["joiners"] = self.joiners
        with open(os.path.join(directory, "case.json"), "w") as handle:
            json.dump(spec, handle, indent=2)
            handle.write("\n")
        return directory


# LINK SUPERVISION
# Line l of the supervision registers is {partition, PHY address}: rx A, rx B,
# tx A, tx B. Every line comes up once after the board reset, which counts.
LINK_LINES = ["p0a", "p0b", "p0a_tx", "p0b_tx", "p1a", "p1b", "p1a_tx", "p1b_tx"]
IRQ_ENABLE = 0x0020
IRQ_STATUS = 0x001C
LINK_STATUS = 0x0028
LINK_EVENTS = 0x002C
LINK_IRQ_ENABLE = 0x0030
LINK_SILENCE_US = 0x0034
LINK_POLL_US = 0x0038
LINK_COUNT = 0x0040
LINKS_UP = 0x0033FFFF           # every line up, frames seen, every PHY answering
# Cases that watch the lines poll every 200 us, which is shorter than a round
# of eight reads (226 us), so every PHY must be read in turn while rounds
# keep falling due. A change at a PHY that a round or its interrupt asks for
# is seen within PHY_SEEN_NS (specification, Polling).
FAST_POLL_US = 200
PHY_SEEN_NS = 285000
LINES_CLEAN = {"rxa_errors": 0, "rxb_errors": 0, "rxa_overflows": 0, "rxb_overflows": 0, "gaps": 0}


def hex_word(value):
    return "0x%04X" % value if value < 0x10000 else "0x%08X" % value


def supervise(builder, silence_us, poll_us, events):
    builder.registers += [(IRQ_ENABLE, 0x100), (LINK_IRQ_ENABLE, events),
                          (LINK_SILENCE_US, silence_us), (LINK_POLL_US, poll_us)]


def link_events_cleared(builder, t_ns):
    builder.events.append({"t_ns": int(t_ns), "type": "write", "address": hex_word(LINK_EVENTS),
                           "value": "0xFFFF"})


def expect_link(builder, counts, status, events):
    """Supervision registers at the end: counts maps a line to (ups, downs)."""
    builder.expect_registers += [[hex_word(LINK_STATUS), hex_word(status)],
                                 [hex_word(LINK_EVENTS), hex_word(events)],
                                 [hex_word(IRQ_STATUS), "0x100", "0x103"]]
    for line in range(8):
        ups, downs = counts.get(line, (1, 0))
        builder.expect_registers.append([hex_word(LINK_COUNT + 4 * line), hex_word(ups << 16 | downs)])


def keep_alive(builder, ns, step_ns=100000):
    """Heartbeats on every line to the end of the run, so that no line falls silent before the read-back."""
    builder.tail_ns = 20000
    end = max(traffic.t_ns for traffic in builder.traffic) + ns
    for traffic in builder.traffic:
        while traffic.t_ns < end:
            traffic.heartbeat(spacing_ns=step_ns)


def line_frames(builder, line, skip=()):
    """Frames a line carries, less those starting inside the skipped windows."""
    frames = builder.traffic[LINK_LINES.index(line) // 4].frames["ab".index(line[2])]
    return sum(1 for t_ns, _, _ in frames if not any(start <= t_ns < stop for start, stop in skip))


# CI CASES

CASES = {}


def case(name, description, kind="ci"):
    def register(function):
        CASES[name] = (kind, description, function)
        return function
    return register


@case("basic", "random adds, deletes and amends on both partitions, after a full first table clear")
def basic(seed=1):
    builder = CaseBuilder("basic", seed, interval_cycles=(20000, 27000), full_clear=True)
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
                          interval_cycles=(20000, 20000), not_before_ns=PHY_READY_NS)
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

    # Each stop is a line-down event, and the line comes up again with its clock
    supervise(builder, silence_us=5000, poll_us=FAST_POLL_US, events=0x00FF)
    stops = sorted(builder.events, key=lambda event: event["t_ns"])
    counts = {}
    for event in stops:
        line = LINK_LINES.index(event["line"])
        link_events_cleared(builder, event["t_ns"] - 25000)
        builder.expect_irq.append([event["t_ns"], event["t_ns"] + 10000])
        counts[line] = (2, 1)
    last = LINK_LINES.index(stops[-1]["line"])
    expect_link(builder, counts, status=0x0033FFFF, events=(1 << last) | (1 << (8 + last)))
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
    # Frames due during the reset start in the first cycle after it, and
    # CORE_CYCLES of p0 is read as soon as the SPI port is free again
    builder.events.append({"t_ns": int(reset_ns), "type": "reset", "domain": "core", "first_access": True,
                           "first_read": ["0x01F4", 1, 2000]})
    builder.expect = {"rxa_errors": 0, "rxb_errors": 0, "rxa_overflows": 0, "rxb_overflows": 0}
    for partition in (0, 1):
        flow = flows[partition]
        traffic = builder.traffic[partition]
        # Keep the trickle far below one receive FIFO, so that nothing overflows during the clear
        while traffic.t_ns < reset_ready_ns(reset_ns):
            traffic.packet([flow.random()], spacing_ns=1000000)
        traffic.send(flow.burst(300), per_packet=random_sizes(builder.rng), spacing_ns=20000)
    return builder


@case("link_frames_stop", "frames stop on one line for 1.5 ms while its clock runs, then resume")
def link_frames_stop(seed=28):
    builder = CaseBuilder("link_frames_stop", seed, interval_cycles=(20000, 20000))
    silence_us, stop_ns = 500, 1500000
    supervise(builder, silence_us=silence_us, poll_us=FAST_POLL_US, events=0xFFFF)
    flows = [builder.flow(partition) for partition in (0, 1)]
    for partition in (0, 1):
        builder.traffic[partition].send(flows[partition].burst(1500), per_packet=6, spacing_ns=10000)
    start = builder.start_ns + 600000
    builder.events.append({"t_ns": int(start), "type": "rx_frames_stop", "line": "p0b", "for_ns": stop_ns})
    link_events_cleared(builder, start - 25000)
    builder.expect_irq.append([int(start + silence_us * 1000 - 20000), int(start + silence_us * 1000 + 20000)])
    link_events_cleared(builder, start + stop_ns - 25000)
    builder.expect_irq.append([int(start + stop_ns), int(start + stop_ns + 20000)])
    keep_alive(builder, 2 * interval_ns(20000) + 200000)
    expect_link(builder, {1: (2, 1)}, status=LINKS_UP, events=1 << 9)
    builder.expect = {"p0.rxa_frames": line_frames(builder, "p0a"),
                      "p0.rxb_frames": line_frames(builder, "p0b", [(start, start + stop_ns)]),
                      **LINES_CLEAN}
    return builder


@case("link_phy_down", "a receive PHY and a transmit PHY report link down and then up, seen through the PHY interrupt")
def link_phy_down(seed=29):
    # A 5 ms poll period leaves the interrupt to find every change in time. The
    # interrupt raised at power-up stays low until the first poll after the PHY
    # models start answering, so the case starts after that poll.
    builder = CaseBuilder("link_phy_down", seed, interval_cycles=(20000, 20000),
                          not_before_ns=5000000 + PHY_READY_NS)
    supervise(builder, silence_us=500, poll_us=5000, events=0xFFFF)
    flows = [builder.flow(partition) for partition in (0, 1)]
    for partition in (0, 1):
        builder.traffic[partition].send(flows[partition].burst(1080), per_packet=6, spacing_ns=10000)
    down = builder.start_ns + 400000
    changes = [(down, "p1a", "rx", False), (down + 400000, "p1a", "rx", True),
               (down + 700000, "p0b", "tx", False), (down + 1000000, "p0b", "tx", True)]
    for t_ns, line, port, up in changes:
        link_events_cleared(builder, t_ns - 25000)
        builder.events.append({"t_ns": int(t_ns), "type": "phy_link", "line": line, "port": port, "up": up})
        builder.expect_irq.append([int(t_ns), int(t_ns + PHY_SEEN_NS)])
    # The receive line carries no frames while its PHY has no link
    builder.events.append({"t_ns": int(down), "type": "rx_frames_stop", "line": "p1a", "for_ns": 400000})
    # A PHY held in reset is reported down at once, without a read
    held = down + 1300000
    link_events_cleared(builder, held - 25000)
    builder.events.append({"t_ns": int(held), "type": "write", "address": "0x0018", "value": "0x80"})
    builder.expect_irq.append([int(held), int(held + 50000)])
    keep_alive(builder, 2 * interval_ns(20000) + 200000)
    expect_link(builder, {3: (2, 1), 4: (2, 1), 7: (1, 1)}, status=LINKS_UP & ~0x8080 | 0x80000000, events=1 << 7)
    builder.expect = {"p1.rxa_frames": line_frames(builder, "p1a", [(down, down + 400000)]),
                      "p1.rxb_frames": line_frames(builder, "p1b"),
                      **LINES_CLEAN}
    return builder


# RESETS OF ONE DOMAIN
# A soft reset asserts when the SPI write of its bit ends and releases when
# the second write ends, about 23.6 us after the event.
def reset_rx(line):
    name = "reset_rx%d" % line

    @case(name, "rx%d reset alone in mid-traffic, cutting a frame, and a frame in its first cycle after release" % line)
    def build(seed=30 + line):
        builder = CaseBuilder(name, seed, interval_cycles=(20000, 20000))
        partition, letter = divmod(line, 2)
        flows = [builder.flow(number) for number in (0, 1)]
        for number in (0, 1):
            builder.traffic[number].send(flows[number].burst(400), per_packet=8, spacing_ns=20000)
        traffic = builder.traffic[partition]
        event_ns = traffic.t_ns
        builder.events.append({"t_ns": int(event_ns), "type": "reset", "domain": "rx%d" % line,
                               "first_access": True})
        # A full packet is on the wire when the reset asserts, and the next
        # falls due during the reset, so it starts in the first cycle after it
        traffic.t_ns = event_ns + 5000
        traffic.packet(flows[partition].burst(45))
        traffic.t_ns = event_ns + 18000
        traffic.packet(flows[partition].burst(8))
        traffic.send(flows[partition].burst(400), per_packet=8, spacing_ns=20000)
        other = 1 - partition
        builder.traffic[other].send(flows[other].burst(400), per_packet=8, spacing_ns=20000)
        names = ["p%da" % partition, "p%db" % partition]
        builder.expect = {"p%d.rx%s_frames" % (partition, "ab"[letter]): line_frames(builder, names[letter]) - 1,
                          "p%d.rx%s_frames" % (partition, "ab"[1 - letter]): line_frames(builder, names[1 - letter]),
                          "p%d.rxa_frames" % other: line_frames(builder, "p%da" % other),
                          "p%d.rxb_frames" % other: line_frames(builder, "p%db" % other),
                          **LINES_CLEAN}
        return builder

    return build


for _line in range(4):
    reset_rx(_line)


@case("reset_tx", "tx reset alone in mid-traffic across an interval boundary, the flush waiting for its end")
def reset_tx(seed=34):
    builder = CaseBuilder("reset_tx", seed, interval_cycles=(20000, 20000))
    flows = [builder.flow(partition) for partition in (0, 1)]
    for partition in (0, 1):
        builder.traffic[partition].send(flows[partition].burst(1200), per_packet=6, spacing_ns=10000)
    # Seals follow the first seal every interval. The reset asserts after
    # both partitions' flushes have left and spans the next seal.
    period = interval_ns(20000)
    first = max(first_seal_ns(builder, partition) for partition in (0, 1))
    seal = first + period * math.ceil((builder.start_ns + 1500000 - first) / period)
    builder.events.append({"t_ns": int(seal + 90000 - SPI_WRITE_NS), "type": "reset", "domain": "tx",
                           "for_ns": 250000, "first_access": True})
    builder.expect = dict(LINES_CLEAN)
    return builder


# The reset asserts 296.4 us after the later seal, where a run of this case
# with the reset at 4 ms had p1's last frame of the interval, 26 messages with
# the interval end, due on the wire 1.1 us later behind a full frame. p0 is
# then in the middle of its 45 frames at line rate. Nothing before the reset
# differs between the two runs. The mark makes the case fail if a change of
# timing lets the reset miss the frames, and the time must then be placed again.
@case("reset_tx_gap", "tx reset during the flush of one interval on both partitions, cutting a conflated frame "
      "on each and discarding p1's queued interval end, then churn on the orders of that interval")
def reset_tx_gap(seed=36):
    builder = CaseBuilder("reset_tx_gap", seed, interval_cycles=(90000, 90000))
    flows = []
    for partition, size in enumerate((2000, 970)):
        flow = builder.flow(partition, levels=200)
        flows.append(flow)
        builder.traffic[partition].t_ns = interval_start(builder, partition, builder.start_ns)
        rated(builder, partition, [flow.add() for _ in range(size)])

    period = interval_ns(90000)
    seal = max(first_seal_ns(builder, partition) for partition in (0, 1)) + period
    builder.events.append({"t_ns": int(seal + 296400 - SPI_WRITE_NS), "type": "reset", "domain": "tx",
                           "for_ns": 20000, "conflated_loss": [0, 1]})

    # Churn in the next interval republishes some of the lost orders
    for partition in (0, 1):
        settle(builder, partition, intervals=1)
        rated(builder, partition, flows[partition].burst(900, add=0.2, delete=0.4))
    builder.expect.update(LINES_CLEAN)
    builder.expect.update(settled_expect(flows))
    return builder


@case("reset_board", "board reset alone in mid-traffic, a register read in the first cycle after it, then a restart")
def reset_board(seed=35):
    builder = CaseBuilder("reset_board", seed, interval_cycles=(20000, 20000))
    supervise(builder, silence_us=5000, poll_us=FAST_POLL_US, events=0x00FF)
    flows = [builder.flow(partition) for partition in (0, 1)]
    for partition in (0, 1):
        builder.traffic[partition].send(flows[partition].burst(400), per_packet=8, spacing_ns=10000)
    reset_ns = builder.traffic[0].t_ns - 200000
    hold_ns = 2000
    # The read returns LINK_SILENCE_US at its reset value, not the 5,000 written at setup
    builder.events.append({"t_ns": int(reset_ns), "type": "reset", "domain": "board", "for_ns": hold_ns,
                           "first_access": True, "first_read": [hex_word(LINK_SILENCE_US), 2500000, 2500000]})
    # The setup writes follow the first read, 2 us after the release
    ready = reset_ns + hold_ns + 2000 + 13200 + traffic_start_ns(builder.registers)
    for partition in (0, 1):
        flow = flows[partition]
        traffic = builder.traffic[partition]
        while traffic.t_ns < ready:
            traffic.packet([flow.random()], spacing_ns=1000000)
        traffic.send(flow.burst(300), per_packet=random_sizes(builder.rng), spacing_ns=20000)
    # Every count starts again from the board reset
    expect_link(builder, {}, status=LINKS_UP, events=0xFF00)
    builder.expect_registers = [entry for entry in builder.expect_registers if entry[0] != hex_word(IRQ_STATUS)]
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
    flows = []
    for partition in (0, 1):
        flow = builder.flow(partition)
        flows.append(flow)
        traffic = builder.traffic[partition]
        pending = PendingCount(builder.configs[partition])
        clusters = Clusters(builder.rng)
        used = clusters.used
        fill = Occupancy()

        def fresh():
            order = flow.new_id()
            while used & set(buckets(order)[:2]):
                order = flow.new_id()
            used.update(buckets(order)[:2])
            return order

        def add(order, side=None, price=None, qty=None):
            fill.follow(order, True)
            return flow.add(order, side, price, qty)

        def placed(order, bucket, way):
            if (fill.home[order], fill.way[order]) != (bucket, way):
                raise RuntimeError("r4_tag_flip: ID %d placed in bucket %d way %d, planned bucket %d way %d"
                                   % (order, fill.home[order], fill.way[order], bucket, way))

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

        # An insert takes the less full bucket of its pair. A blocker in the alternate bucket
        # of each flipped order's pair makes the partner's add a tie, so the partner is
        # placed in the primary bucket beside the flipped slot and not in the empty alternate.
        clean = [fresh() for _ in kind_bits]
        blockers = [clusters.blocker(buckets(order)[1]) for order in clean]
        doomed = [fresh() for _ in key_bits]
        first = clean + blockers + doomed
        capped_batch(traffic, pending, lambda: add(first.pop(0) if first else fresh()))
        for order in clean + doomed:
            placed(order, buckets(order)[0], 0)

        # Flipped order in way 0, partner with the same pair into way 1
        for order, bit in zip(clean, kind_bits):
            flip(order, bit)
            side, price, qty = flow.live[order]
            partner = same_pair_partner(order)
            single(add(partner, side, price, 7))
            placed(partner, buckets(order)[0], 1)
            single(flow.amend(order, price, max(1, qty - 1)))

        # A pending delete whose key is flipped, then the ID added again
        for order, bit in zip(doomed, key_bits):
            side, price, qty = flow.live[order]
            single(flow.delete(order))
            flip(order, bit)
            single(add(order, side, flow.price(side), qty + 1))
        capped_batch(traffic, pending, lambda: add(fresh()))
        builder.expect["p%d.ecc_corrected" % partition] = len(kind_bits) + len(key_bits)
        builder.expect["p%d.intervals" % partition] = pending.boundaries
        builder.expect["p%d.moves" % partition] = fill.moves

    # No flip may leave a second entry or an uncorrectable slot behind
    settled = settled_expect(flows)
    del settled["ecc_corrected"]
    builder.expect.update(settled)
    return builder


class Clusters:
    """Order IDs chosen so that inserts must displace, with a known number of moves.

    Every cluster uses buckets of its own. Its last insert finds both of its
    buckets full, and every entry there can move to a bucket that has room
    (depth 1) or is full of entries that can each move to one with room
    (depth 2), so any displacement path has exactly that many moves.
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

    def blocker(self, bucket):
        """An ID that takes one slot of the given bucket and has an unused bucket of its own."""
        order, alternate = self.entry(bucket)
        self.used.add(alternate)
        return order

    def full_bucket(self, bucket):
        """Two IDs homed in the bucket, each with a bucket of its own, and the blocker
        that the second needs. An insert takes its alternate bucket when that holds
        fewer entries, so the second one's own bucket must hold one first."""
        first, own = self.entry(bucket)
        self.used.add(own)
        second, spare = self.entry(bucket)
        self.used.add(spare)
        return [self.blocker(spare), first, second], [first]

    def cluster(self, depth):
        """Insert order for one cluster, last insert last, and the entries of its pair
        whose own bucket stays free whichever entry the walk moves."""
        while True:
            bucket = self.rng.randrange(BUCKETS)
            remainder = self.rng.randrange(1 << 15)
            partner = bucket ^ alternate_offset(remainder)
            if self.claim(bucket, partner):
                break
        outer, inner, free = [], [], []
        for home in (bucket, partner):
            if depth == 1:
                plan, spared = self.full_bucket(home)
                inner += plan
                free += spared
                continue
            for _ in range(2):
                order, alternate = self.entry(home)
                self.used.add(alternate)
                inner.append(order)
                outer += self.full_bucket(alternate)[0]
        self.moves += depth
        return outer + inner + [unpermute((bucket << 15) | remainder)], free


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
        # In a shallow cluster that holds once it is complete, for the entries without a blocker.
        touchable = set(inserts)
        released = {plan[-1]: free for plan, free in plans}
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


# Every order and its annex have bucket pairs that no other ID uses, so the
# annex is placed in way 0 of its primary bucket. The model does not see the
# INTERVAL_CYCLES write. A closing add therefore brings its pending records to
# the cap, which seals the flipped interval there, while on the unit that add
# falls into a later short interval.
ANNEX_FLIP_BITS = (5, 6, 8, 9, 10, 12, 13, 15, 16, 17, 19, 20)


@case("r6_annex_tag_flip", "single-bit errors in the key of annex tags, met by amends whose new terms need an "
      "annex again", kind="outside")
def r6_annex_tag_flip(seed=31):
    count = len(ANNEX_FLIP_BITS)
    cap = count + 1
    builder = CaseBuilder("r6_annex_tag_flip", seed, interval_cycles=(0xFFFFFFF0, 0xFFFFFFF0),
                          registers=[(0, PENDING_CAP, cap), (1, PENDING_CAP, cap)], tail_ns=200000)
    clusters = Clusters(builder.rng)
    flows = []
    for partition in (0, 1):
        config = builder.configs[partition]
        flow = builder.flow(partition)
        flows.append(flow)
        traffic = builder.traffic[partition]
        pending = PendingCount(config)
        rng = builder.rng
        fill = Occupancy()
        annexes = {}

        def fresh():
            while True:
                order = rng.randrange(1, 1 << 32)
                if clusters.claim(*(buckets(order)[:2] + buckets(order, annex=True)[:2])):
                    return order

        # The annex takes the first empty way of primary way 0, primary way 1,
        # alternate way 0, alternate way 1, or the last one when the first is
        # the slot of the order's own record
        def place(order):
            fill.follow(order, True)
            own = (fill.home[order], fill.way[order])
            taken = {(fill.home[entry], fill.way[entry]) for entry in fill.home} | set(annexes.values())
            primary, alternate, _ = buckets(order, annex=True)
            empty = [slot for slot in ((primary, 0), (primary, 1), (alternate, 0), (alternate, 1))
                     if slot not in taken]
            annexes[order] = empty[-1] if empty[0] == own else empty[0]
            planned = [(buckets(order)[0], 0), (primary, 0)]
            if [own, annexes[order]] != planned:
                raise RuntimeError("r6_annex_tag_flip: ID %d and its annex placed in %s, planned %s"
                                   % (order, [own, annexes[order]], planned))

        def note(messages):
            for message in messages:
                if pending.note(message):
                    raise RuntimeError("r6_annex_tag_flip: the cap falls before the closing add")

        # Adds that each need an annex
        orders = [fresh() for _ in range(count)]
        adds = []
        for number, order in enumerate(orders):
            side = number % 2
            if partition == 1:
                price = 94000 - number if side == 0 else 102000 + number
                qty = rng.randint(10, 509)
                if not config.level(side, price)[1]:
                    raise RuntimeError("r6_annex_tag_flip: price %d lies inside the ladder" % price)
            else:
                price = level_price(config, side, 1 + number)
                qty = (1 << 24) + rng.randint(0, 99999)
            adds.append(flow.add(order, side, price, qty))
            place(order)
        note(adds)
        traffic.packet(adds)
        traffic.idle(50000)

        # One key bit of each annex tag, word 0 bits 20 to 5, check bits untouched
        bits = list(ANNEX_FLIP_BITS)
        rng.shuffle(bits)
        for order, bit in zip(orders, bits):
            bucket, way = annexes[order]
            builder.events.append({"t_ns": int(traffic.t_ns), "type": "sram_flip", "sram": partition,
                                   "word": sram_word((bucket << 1) | way, 0), "bit": bit})
            traffic.idle(1000)
        traffic.idle(10000)

        # Amends whose new terms need an annex again
        amends = []
        for number, order in enumerate(orders):
            side, price, qty = flow.live[order]
            variant = (number // 2) % 2
            if partition == 1:
                price = 93000 - number if side == 0 else 103000 + number
                if not (config.level(0, price)[1] and config.level(1, price)[1]):
                    raise RuntimeError("r6_annex_tag_flip: price %d lies inside a ladder" % price)
                if variant:
                    qty += rng.randint(1, 100)
            else:
                qty += rng.randint(1, 100)
                if variant:
                    price = level_price(config, side, 20 + number)
            amends.append(flow.amend(order, price, qty))
        note(amends)
        traffic.packet(amends)
        traffic.idle(50000)

        # End the interval, then seal the model's interval by the cap
        builder.events.append({"t_ns": int(traffic.t_ns), "type": "write",
                               "address": hex_word(PARTITION_BASE[partition] + INTERVAL_CYCLES),
                               "value": hex_word(2000)})
        traffic.idle(150000)
        closing = fresh()
        message = flow.add(closing, 0, level_price(config, 0, 2), rng.randint(1, 500))
        if not pending.note(message):
            raise RuntimeError("r6_annex_tag_flip: the closing add does not reach the cap")
        traffic.packet([message])
        builder.expect["p%d.ecc_corrected" % partition] = count
        builder.expect["p%d.outside_ladder" % partition] = pending.engine.counters["outside_ladder"]

    # Orders alone at rest, no annex left behind
    settled = settled_expect(flows)
    del settled["ecc_corrected"]
    builder.expect.update(settled)
    builder.expect.update({"moves": 0, "stash_peak": 0, "insert_stalls": 0})
    return builder


# PIPELINE CASES

# The flush is paced at the output line rate, 25 bytes per 18 core cycles, and a
# 45-message frame takes 1,522 bytes of line time, so one record takes 24.35 cycles.
RECORD_NS = 1522 / 45 * 8
FLUSH_START_NS = 2000
SEAL_LATENCY_NS = 1000

# A burst starts this far into a timer interval. The margin covers the error of
# the predicted seal times (about 20 us) and an engine that lags its input.
BURST_PHASE = 0.3


def partition_enable_ns(builder, partition):
    control = PARTITION_BASE[partition] + P_CTRL
    last = max(number for number, (address, value) in enumerate(builder.registers)
               if address == control and value & 1)
    return LOCK_WAIT_NS + (last + 1) * SPI_WRITE_NS + SETTINGS_NS


def clear_end_ns(builder, partition):
    """End of the first table clear of a partition, which starts at its own enable."""
    return partition_enable_ns(builder, partition) + first_clear_ns(builder.fast_clear)


def first_seal_ns(builder, partition):
    """The interval timer runs from the enable, and the first seal also waits for the clear."""
    period = interval_ns(builder.interval_cycles[partition])
    return max(partition_enable_ns(builder, partition) + period, clear_end_ns(builder, partition))


def interval_start(builder, partition, not_before):
    """Burst time in the first timer interval whose burst time is at or after not_before.

    Seals fall at the first seal and then every INTERVAL_CYCLES, as long as
    each flush is short.
    """
    period = interval_ns(builder.interval_cycles[partition])
    start = first_seal_ns(builder, partition)
    number = max(0, math.ceil((not_before - start) / period - BURST_PHASE))
    return start + (number + BURST_PHASE) * period


def settle(builder, partition, intervals=2):
    """Go to the burst time of the interval that opens the given number of seals from now."""
    traffic = builder.traffic[partition]
    period = interval_ns(builder.interval_cycles[partition])
    start = first_seal_ns(builder, partition)
    number = max(0, math.floor((traffic.t_ns - start) / period)) + intervals
    traffic.t_ns = max(traffic.t_ns, start + (number + BURST_PHASE) * period)


def level_price(config, side, index):
    return config.bid_base - index if side == 0 else config.ask_base + index


def settled_expect(flows):
    """Counters of a case that ends with every interval flushed and the stash drained."""
    expect = {"ecc_corrected": 0, "ecc_fatal": 0, "protocol_errors": 0, "gaps": 0, "stash_count": 0}
    for partition, flow in enumerate(flows):
        expect["p%d.live_orders" % partition] = len(flow.live)
        expect["p%d.occupancy" % partition] = len(flow.live)
    return expect


NEIGHBOUR_STEPS = {
    "head": [[("reduce", "next")], [("delete", "next")], [("move", "next")],
             [("reduce", "next"), ("delete", "next")]],
    "middle": [[("reduce", "prev")], [("reduce", "next")], [("delete", "prev")], [("delete", "next")],
               [("reduce", "prev"), ("delete", "next")], [("delete", "prev"), ("reduce", "next")],
               [("move", "prev")], [("move", "next")]],
    "tail": [[("reduce", "prev")], [("delete", "prev")], [("move", "prev")],
             [("reduce", "prev"), ("delete", "prev")]],
}

# The head group's first record is a pending reduce of a clean order
LEADER_STEPS = {
    "middle": [[("reduce", "prev")], [("delete", "prev")], [("reduce", "prev"), ("delete", "next")]],
    "tail": [[("reduce", "prev")], [("delete", "prev")]],
}


def neighbour_pair(flow, config, plan):
    """Messages that list a pending add between its neighbours, and the delete and neighbour changes."""
    side = plan["side"]
    price = level_price(config, side, plan["level"])
    rng = flow.rng
    setup = []
    before = after = None
    if plan["leader"] is not None:
        before = plan["leader"]
        setup.append(flow.amend(before, price, flow.live[before][2] - 1))
    elif plan["position"] != "head":
        before = flow.new_id()
        setup.append(flow.add(before, side, price, rng.randint(50, 200)))
    target = flow.new_id()
    setup.append(flow.add(target, side, price, rng.randint(50, 200)))
    if plan["position"] != "tail":
        after = flow.new_id()
        setup.append(flow.add(after, side, price, rng.randint(50, 200)))

    hazard = [flow.delete(target)]
    for action, which in plan["steps"]:
        order = before if which == "prev" else after
        _, _, qty = flow.live[order]
        if action == "reduce":
            hazard.append(flow.amend(order, price, qty - 1))
        elif action == "move":
            hazard.append(flow.amend(order, level_price(config, side, plan["level"] + 1), qty))
        else:
            hazard.append(flow.delete(order))
    return setup, hazard


@case("er1_neighbour_pair", "a pending add deleted and its list neighbour reduced, moved or deleted by the next message")
def er1_neighbour_pair(seed=27):
    builder = CaseBuilder("er1_neighbour_pair", seed, interval_cycles=(30000, 32000))
    flows = []
    for partition in (0, 1):
        config = builder.configs[partition]
        flow = builder.flow(partition)
        flows.append(flow)
        traffic = builder.traffic[partition]

        # Each list gets two levels of its own, the second for a neighbour that moves
        plans = []
        index = 40
        for side in (0, 1):
            for position in ("head", "middle", "tail"):
                for packed in (False, True):
                    for leader, choices in ((False, NEIGHBOUR_STEPS[position]), (True, LEADER_STEPS.get(position, []))):
                        for steps in choices:
                            plans.append({"side": side, "position": position, "packed": packed,
                                          "leader": leader, "steps": steps, "level": index})
                            index += 2

        # Clean orders that will lead a head group
        leaders = []
        for plan in plans:
            if plan["leader"]:
                plan["leader"] = flow.new_id()
                leaders.append(flow.add(plan["leader"], plan["side"], level_price(config, plan["side"], plan["level"]),
                                        builder.rng.randint(50, 200)))
            else:
                plan["leader"] = None
        traffic.t_ns = interval_start(builder, partition, traffic.t_ns)
        traffic.send(leaders, spacing_ns=2000)

        # One round per side and position, early in an interval. The loose lists
        # are built by one packet and changed by the next, the packed ones by one packet each.
        for side in (0, 1):
            for position in ("head", "middle", "tail"):
                settle(builder, partition)
                group = [plan for plan in plans if plan["side"] == side and plan["position"] == position]
                setup, hazard = [], []
                for plan in group:
                    if not plan["packed"]:
                        first, second = neighbour_pair(flow, config, plan)
                        setup += first
                        hazard += second
                traffic.packet(setup)
                traffic.idle(4000)
                traffic.packet(hazard)
                traffic.idle(10000)
                for plan in group:
                    if plan["packed"]:
                        first, second = neighbour_pair(flow, config, plan)
                        traffic.packet(first + second, spacing_ns=1000)
    builder.expect = settled_expect(flows)
    return builder


@case("er2_flush_edge", "amends of sealed records just behind and just ahead of a long flush of one level")
def er2_flush_edge(seed=28):
    # Amend times after the seal, each with the flush rate assumed for it as a share
    # of the line rate. The slower rates keep the edge in reach of a flush that lags.
    setups = ((0, 1200, ((40, 1), (95, 1), (120, 0.6), (160, 1), (200, 0.4), (230, 1), (290, 1))),
              (1, 900, ((25, 1), (70, 1), (95, 0.6), (120, 1), (150, 0.4), (170, 1), (215, 1))))
    builder = CaseBuilder("er2_flush_edge", seed, interval_cycles=(SLOW_INTERVAL, SLOW_INTERVAL),
                          registers=[(partition, PENDING_CAP, size) for partition, (_, size, _) in enumerate(setups)],
                          tail_ns=600000)
    offsets = (-12, -6, -3, -1, 0, 1, 2, 3, 5, 8, 12, 18)
    flows = []
    for partition, (side, size, timings) in enumerate(setups):
        config = builder.configs[partition]
        flow = builder.flow(partition)
        flows.append(flow)
        traffic = builder.traffic[partition]
        pending = PendingCount(config)
        rng = builder.rng
        index = 300
        price = level_price(config, side, index)

        # One level of adds, closed by the cap on its last record, which comes alone
        records = []
        adds = []
        for number in range(size):
            order = flow.new_id()
            records.append(order)
            adds.append(flow.add(order, side, price, rng.randint(100, 1000)))
            if pending.note(adds[-1]) != (number == size - 1):
                raise RuntimeError("er2_flush_edge: the cap does not fall on the last add")
        traffic.send(adds[:-1], spacing_ns=15000)
        traffic.idle(40000)
        traffic.packet(adds[-1:])
        seal_ns = traffic.t_ns + SEAL_LATENCY_NS

        # The flush publishes the book-reset status and then the level in add order.
        # The k-th amend of a packet is applied about k records after the packet arrives.
        touched = set()
        for number, (delay_us, rate) in enumerate(timings):
            traffic.t_ns = seal_ns + delay_us * 1000
            arrival = traffic.t_ns + wire_ns(120 + 32 * len(offsets)) + SEAL_LATENCY_NS
            messages = []
            for k, offset in enumerate(offsets):
                cursor = (arrival + k * RECORD_NS - seal_ns - FLUSH_START_NS) * rate / RECORD_NS - 1
                position = int(round(cursor)) + offset
                if not 0 <= position < size or position in touched:
                    continue
                touched.add(position)
                order = records[position]
                _, _, qty = flow.live[order]
                kind = (k + number) % 3
                if kind == 0:
                    messages.append(flow.amend(order, price, max(1, qty - 1)))
                elif kind == 1:
                    messages.append(flow.amend(order, price, qty + 5))
                else:
                    messages.append(flow.amend(order, level_price(config, side, index + 1 + number), qty))
            for message in messages:
                if pending.note(message):
                    raise RuntimeError("er2_flush_edge: the amends reach the cap")
            traffic.packet(messages)

        # After the flush, adds on other levels close the open interval by the cap
        traffic.t_ns = max(traffic.t_ns, seal_ns + FLUSH_START_NS + (size + 2) * RECORD_NS + 50000)
        filler = []
        while True:
            filler.append(flow.add(side=1 - side))
            if pending.note(filler[-1]):
                break
        traffic.send(filler, spacing_ns=15000)
        builder.expect["p%d.intervals" % partition] = pending.boundaries
        builder.expect["p%d.pressure" % partition] = pending.boundaries
    builder.expect.update(settled_expect(flows))
    return builder


def fresh_pair(clusters):
    """Two unused buckets that form the pair of a remainder, and that remainder."""
    while True:
        bucket = clusters.rng.randrange(BUCKETS)
        remainder = clusters.rng.randrange(1, 0x7FFF)
        partner = bucket ^ alternate_offset(remainder)
        if clusters.claim(bucket, partner):
            return bucket, partner, remainder


def homed(clusters, bucket):
    """An ID whose primary bucket is given and whose other bucket stays empty."""
    order, alternate = clusters.entry(bucket)
    clusters.used.add(alternate)
    return order


def build_order(orders, blockers, wanted):
    """An insert order of the orders, after as few of the blockers as needed, that the
    bucket model places as wanted (order ID to bucket and way) without a move."""
    from itertools import combinations, permutations
    for count in range(len(blockers) + 1):
        for chosen in combinations(blockers, count):
            for sequence in permutations(orders):
                fill = Occupancy()
                for order in chosen + sequence:
                    fill.insert(order)
                if fill.moves == 0 and all((fill.home[order], fill.way[order]) == place
                                           for order, place in wanted.items()):
                    return list(chosen), list(sequence)
    raise RuntimeError("er4_slot_reuse: no insert order places %s" % sorted(wanted.items()))


def replay_step(fill, order, held, expected=None):
    """Apply one add or delete to the bucket model and check where an add went."""
    fill.follow(order, held)
    if expected is not None and (fill.home[order], fill.way[order]) != expected:
        raise RuntimeError("er4_slot_reuse: ID %d placed in %s, planned %s"
                           % (order, (fill.home[order], fill.way[order]), expected))


@case("er4_slot_reuse", "an amend, an add that displaces the amended order, and an amend again; delete, add into the freed slot, re-add")
def er4_slot_reuse(seed=29):
    builder = CaseBuilder("er4_slot_reuse", seed, interval_cycles=(25000, 25000))
    flows = []
    for partition in (0, 1):
        flow = builder.flow(partition)
        flows.append(flow)
        traffic = builder.traffic[partition]
        clusters = Clusters(builder.rng)

        def add(order):
            side = builder.rng.randrange(2)
            return flow.add(order, side, flow.price(side), builder.rng.randint(50, 500))

        # The new order's pair is full with the hot order and three IDs of that pair, so the
        # hot order is the only entry that can leave and the add moves exactly it. The hot
        # order sits in each way in turn. An insert takes the less full bucket, so the hot
        # order needs a blocker in its own bucket to enter a bucket that holds one entry.
        displacing = []
        for position in range(4):
            for moves_first in (False, True):
                primary, alternate, remainder = fresh_pair(clusters)
                fillers = [unpermute((primary << 15) | (remainder ^ 0x7FFF)),
                           unpermute((alternate << 15) | remainder),
                           unpermute((alternate << 15) | (remainder ^ 0x7FFF))]
                home = primary if position < 2 else alternate
                hot, own = clusters.entry(home)
                clusters.used.add(own)
                blockers, order = build_order([hot] + fillers, [homed(clusters, own)],
                                              {hot: (home, position % 2)})
                newcomer = unpermute((primary << 15) | remainder)
                displacing.append((blockers, order, hot, own, newcomer, moves_first))

        # A pending add fills the last free slot of its pair. The order that takes the
        # freed slot shares the pair, or only the bucket of that slot, and then has a
        # blocker in its own bucket so that it takes that slot and not its own bucket.
        reuse = []
        for same_pair in (True, False):
            for in_primary in (True, False):
                for packed in (False, True):
                    primary, alternate, remainder = fresh_pair(clusters)
                    homes = (primary, alternate, alternate) if in_primary else (primary, primary, alternate)
                    fillers = []
                    for bucket in homes:
                        fillers.append(clusters.entry(bucket))
                        clusters.used.add(fillers[-1][1])
                    spares = [homed(clusters, own) for _, own in fillers[1:]]
                    ways = ((primary, 0), (alternate, 0), (alternate, 1)) if in_primary else \
                        ((primary, 0), (primary, 1), (alternate, 0))
                    first = unpermute((primary << 15) | remainder)
                    freed = primary if in_primary else alternate
                    kept = []
                    if same_pair:
                        second = same_pair_partner(first)
                    else:
                        second, own = clusters.entry(freed)
                        clusters.used.add(own)
                        kept = [homed(clusters, own)]
                    blockers, order = build_order([order for order, _ in fillers], spares,
                                                  {order: way for (order, _), way in zip(fillers, ways)})
                    reuse.append((blockers, order + kept, first, second, freed, packed))

        # Build, then take the blockers out again so that every escape bucket has room
        fill = Occupancy()
        traffic.t_ns = interval_start(builder, partition, traffic.t_ns)
        for blockers, order, _, _, _, _ in displacing + reuse:
            traffic.packet([add(entry) for entry in blockers + order], spacing_ns=2000)
            for entry in blockers + order:
                replay_step(fill, entry, True)
        temporary = [entry for blockers, _, _, _, _, _ in displacing + reuse for entry in blockers]
        traffic.send([flow.delete(entry) for entry in temporary], spacing_ns=2000)
        for entry in temporary:
            replay_step(fill, entry, False)
        settle(builder, partition)

        for _, _, hot, own, newcomer, moves_first in displacing:
            side, price, qty = flow.live[hot]
            first = flow.amend(hot, flow.price(side), qty + 1) if moves_first else flow.amend(hot, price, qty - 1)
            second = add(newcomer)
            third = flow.amend(hot, flow.live[hot][1], max(1, flow.live[hot][2] - 2))
            traffic.packet([first, second, third], spacing_ns=8000)
            moves = fill.moves
            replay_step(fill, newcomer, True)
            if fill.moves != moves + 1 or fill.home[hot] != own:
                raise RuntimeError("er4_slot_reuse: the add of %d does not move the hot order alone" % newcomer)
        settle(builder, partition)

        for _, _, first, second, freed, packed in reuse:
            side = builder.rng.randrange(2)
            opening = flow.add(first, side, flow.price(side), 40)
            closing = [flow.delete(first), add(second), add(first)]
            if packed:
                traffic.packet([opening] + closing, spacing_ns=8000)
            else:
                traffic.packet([opening], spacing_ns=5000)
                traffic.packet(closing, spacing_ns=8000)
            replay_step(fill, first, True)
            slot = (fill.home[first], fill.way[first])
            if slot[0] != freed or any(fill.fill(bucket) < 2 for bucket in buckets(first)[:2]):
                raise RuntimeError("er4_slot_reuse: %d does not fill its pair from %d" % (first, freed))
            replay_step(fill, first, False)
            replay_step(fill, second, True, slot)
            moves = fill.moves
            replay_step(fill, first, True)
            if fill.moves != moves + 1:
                raise RuntimeError("er4_slot_reuse: the re-add of %d takes %d moves" % (first, fill.moves - moves))
        builder.expect["p%d.moves" % partition] = fill.moves
    builder.expect.update(settled_expect(flows))
    builder.expect.update({"stash_peak": 0, "insert_stalls": 0})
    return builder


def churn_closed_group(rng, components, members, messages):
    """Add or delete the evicting and newcomer IDs of one closed group, and return its IDs."""
    group, evicting, newcomer = rng.choice(components)
    for order in (evicting, newcomer):
        if order in members.live:
            messages.append(members.delete(order))
        elif rng.random() < 0.7:
            messages.append(members.add(order))
    return group


def closed_component(clusters):
    """Three buckets and the eight IDs whose both buckets lie among them.

    Six IDs fill the buckets, and a walk from any of them finds no empty slot, so
    the seventh insert evicts a clean order to the stash. Only four IDs share one
    pair, because the alternate offset takes each value for two remainders.
    """
    rng = clusters.rng
    while True:
        first = rng.randrange(BUCKETS)
        remainder, other = rng.randrange(1, 0x7FFF), rng.randrange(1, 0x7FFF)
        second = first ^ alternate_offset(remainder)
        third = first ^ alternate_offset(other)
        if second != third and clusters.claim(first, second, third):
            break

    def identifier(bucket, value):
        return unpermute((bucket << 15) | value)

    members = [identifier(bucket, value) for bucket, value in
               ((first, remainder), (first, remainder ^ 0x7FFF), (second, remainder),
                (second, remainder ^ 0x7FFF), (third, other), (third, other ^ 0x7FFF))]
    return members, identifier(first, other), identifier(first, other ^ 0x7FFF)


@case("er5_drain_race", "a stash drain racing an add into the slot that a delete has just freed")
def er5_drain_race(seed=30):
    builder = CaseBuilder("er5_drain_race", seed, interval_cycles=(20000, 20000))
    flows = []
    for partition in (0, 1):
        flow = builder.flow(partition)
        flows.append(flow)
        traffic = builder.traffic[partition]
        clusters = Clusters(builder.rng)

        def add(order):
            side = builder.rng.randrange(2)
            return flow.add(order, side, flow.price(side), builder.rng.randint(50, 500))

        # The add follows the delete in the same packet, in the next frame, or later
        instances = [("race", delay) for delay in (None, 0, 1000, 2500, 5000)]
        instances += [("hide", members) for members in ((0, 2, 4), (1, 3, 5))]
        components = [closed_component(clusters) for _ in instances]

        traffic.t_ns = interval_start(builder, partition, traffic.t_ns)
        for members, _, _ in components:
            traffic.packet([add(order) for order in members], spacing_ns=2000)

        for (kind, detail), (members, evicting, newcomer) in zip(instances, components):
            settle(builder, partition, intervals=1)
            if kind == "race":
                traffic.packet([add(evicting)])
                traffic.idle(3000)
                if detail is None:
                    traffic.packet([flow.delete(evicting), add(newcomer)])
                else:
                    traffic.packet([flow.delete(evicting)], spacing_ns=detail)
                    traffic.packet([add(newcomer)])
            else:
                # The evicted order is one of the members, and one message in the
                # packet touches it after it has gone to the stash
                messages = [add(evicting)]
                for number in detail:
                    _, price, qty = flow.live[members[number]]
                    messages.append(flow.amend(members[number], price, max(1, qty - 1)))
                traffic.packet(messages)

            # One delete frees a slot at the next flush, and the stash drains into it
            settle(builder, partition, intervals=1)
            traffic.packet([flow.delete(members[0])])
    builder.expect = settled_expect(flows)
    return builder


# SNAPSHOT GROUP CASES
# These run on the upgrade image. After the table clear a cycle walks the
# 262,144 slots in about 7 ms when the input is light (6.7 to 6.9 ms with a
# few thousand orders), and its end waits for the next seal and flush.

SNAPSHOT_TRAFFIC_NS = 20e6


def snapshot_builder(name, seed):
    builder = CaseBuilder(name, seed, interval_cycles=(25000, 31000), tail_ns=3e6)
    builder.image = "upgrade"
    builder.joiners = 4
    return builder


@case("snap_join_churn", "late joiners at several points under churn that displaces and evicts to the stash, "
      "and reduces of orders a joiner has not seen (upgrade image)")
def snap_join_churn(seed=40):
    builder = snapshot_builder("snap_join_churn", seed)
    rng = builder.rng
    for partition in (0, 1):
        traffic = builder.traffic[partition]
        flow = builder.flow(partition, levels=30)
        members = builder.flow(partition, levels=30, first_id=0)
        resting = builder.flow(partition, levels=30, first_id=900000)
        clusters = Clusters(rng)
        components = [closed_component(clusters) for _ in range(16)]

        # Resting orders are only ever reduced, at random times, so a joiner
        # meets some of their reduces before the cycle has sent them.
        book = flow.burst(300, add=1.0) + resting.burst(60, add=1.0)
        for group, _, _ in components:
            book += [members.add(order) for order in group]
        traffic.send(book, per_packet=random_sizes(rng, 20, 45), spacing_ns=3000)

        end = traffic.t_ns + SNAPSHOT_TRAFFIC_NS
        while traffic.t_ns < end:
            messages = flow.burst(rng.randint(2, 10), add=0.4, delete=0.3)
            group = churn_closed_group(rng, components, members, messages)
            order = rng.choice(group)
            if order in members.live and rng.random() < 0.5:
                messages.append(members.delete(order))
            elif order not in members.live:
                messages.append(members.add(order))
            if rng.random() < 0.3:
                order = resting.pick()
                side, price, qty = resting.live[order]
                if qty > 1:
                    messages.append(resting.amend(order, price, qty - 1))
            rng.shuffle(messages)
            traffic.packet(messages, spacing_ns=rng.randrange(15000, 70000))
    return builder


@case("snap_queue_copy", "orders evicted to the stash, drained into a passed slot and deleted, at every phase "
      "of the cycle (upgrade image)")
def snap_queue_copy(seed=41):
    builder = snapshot_builder("snap_queue_copy", seed)
    rng = builder.rng
    for partition in (0, 1):
        traffic = builder.traffic[partition]
        flow = builder.flow(partition, first_id=0)
        clusters = Clusters(rng)
        components = [closed_component(clusters) for _ in range(24)]
        book = []
        for group, _, _ in components:
            book += [flow.add(order) for order in group]
        traffic.send(book, spacing_ns=3000)

        # Each round evicts a member to the stash, frees a slot so that it
        # drains back, and deletes the whole component a few intervals later,
        # so that some drained orders are deleted soon after they are queued.
        period = interval_ns(builder.interval_cycles[partition])
        end = traffic.t_ns + SNAPSHOT_TRAFFIC_NS
        while traffic.t_ns < end:
            chosen = rng.sample(components, 4)
            steps = [[], [], [], [], []]
            for group, evicting, _ in chosen:
                doomed = [order for order in group[1:] + [evicting] if rng.random() < 0.5]
                steps[0].append(flow.add(evicting))
                steps[1].append(flow.delete(group[0]))
                steps[2] += [flow.delete(order) for order in doomed]
                steps[3] += [flow.add(order) for order in [group[0]] + doomed if order != evicting]
                if evicting in flow.live:
                    steps[4].append(flow.delete(evicting))
            for messages in steps:
                if messages:
                    traffic.packet(messages, spacing_ns=period * rng.uniform(0.5, 2.0))
    return builder


@case("snap_cycle_time", "200,000 orders built at the rated input, churned at the rated input, then idle for "
      "two snapshot cycles (upgrade image)", kind="full")
def snap_cycle_time(seed=42):
    builder = CaseBuilder("snap_cycle_time", seed, interval_cycles=(900000, 900000), tail_ns=130e6)
    builder.image = "upgrade"
    builder.joiners = 2
    for partition in (0, 1):
        flow = builder.flow(partition, levels=200)
        rated(builder, partition, flow.burst(200000, add=1.0) + flow.burst(150000, add=0.5, delete=0.5))
    return builder


@case("snap_cycle_idle", "200,000 orders built at 1.8 M messages/s, then idle for two snapshot cycles "
      "(upgrade image)", kind="full")
def snap_cycle_idle(seed=43):
    builder = CaseBuilder("snap_cycle_idle", seed, interval_cycles=(900000, 900000), tail_ns=120e6)
    builder.image = "upgrade"
    builder.joiners = 2
    for partition in (0, 1):
        flow = builder.flow(partition, levels=200)
        builder.traffic[partition].send(flow.burst(200000, add=1.0), per_packet=RATED_PACKET, spacing_ns=12800)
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


def unconflated_churn(flow, prefill, count, age=46000):
    """Adds of new orders and deletes of orders added at least age messages earlier.

    46,000 messages take 12.4 ms at the rated input, more than a 10 ms interval
    and its slip, so no order is added and deleted in one interval and every
    message is published.
    """
    messages = [flow.add() for _ in range(prefill)]
    born = list(enumerate(flow.ids))
    oldest = 0
    while len(messages) < prefill + count:
        if oldest < len(born) and born[oldest][0] <= len(messages) - age and flow.rng.random() < 0.5:
            messages.append(flow.delete(born[oldest][1]))
            oldest += 1
        else:
            order = flow.new_id()
            born.append((len(messages), order))
            messages.append(flow.add(order))
    return messages


def drift_churn(name, seed, registers=(), count=180000):
    """Churn that conflates nothing, with one input line of each partition 200 ppm fast.

    The core and output clocks of the testbench are exact, so a line 200 ppm fast
    stands for an input 100 ppm fast and an output 100 ppm slow. PENDING_CAP is
    raised above one interval of input, so that only the timer closes intervals.
    """
    builder = CaseBuilder(name, seed, interval_cycles=(900000, 900000),
                          registers=[(0, PENDING_CAP, 100000), (1, PENDING_CAP, 100000)] + list(registers))
    builder.ppm = {"p0a": 200, "p0b": -100, "p1a": -100, "p1b": 200}
    for partition in (0, 1):
        flow = builder.flow(partition, levels=200)
        rated(builder, partition, unconflated_churn(flow, 20000, count))

        # Frame times follow the fast line 16 ns early, so that it sends back to back
        for frames in builder.traffic[partition].frames:
            frames[:] = [(int(builder.start_ns + (t_ns - builder.start_ns) / (1 + 200e-6)) - 16, flags, data)
                         for t_ns, flags, data in frames]
    return builder


@case("full_churn_drift", "churn that conflates nothing at the rated input, input 200 ppm faster than the output", kind="full")
def full_churn_drift(seed=108):
    return drift_churn("full_churn_drift", seed)


@case("full_churn_drift_jumbo", "churn that conflates nothing, input 200 ppm fast, 279-message output frames", kind="full")
def full_churn_drift_jumbo(seed=109):
    return drift_churn("full_churn_drift_jumbo", seed, registers=[(0, MAX_MSGS, 279), (1, MAX_MSGS, 279)])


# The TX FIFO takes up the output's shortfall for about 90 intervals, so the
# boundary slip of drifting clocks shows only in a run longer than 0.9 s
@case("long_churn_drift", "1.1 s of churn that conflates nothing at the rated input, input 200 ppm fast", kind="full")
def long_churn_drift(seed=110):
    return drift_churn("long_churn_drift", seed, count=4050000)


def fill(name, seed, first_id, id_step, shuffle=False):
    builder = CaseBuilder(name, seed, interval_cycles=(900000, 900000))
    for partition in (0, 1):
        flow = builder.flow(partition, levels=2000, first_id=first_id, id_step=id_step)
        if shuffle:
            identifiers = builder.rng.sample(range(1, 1 << 32), 200000)
        else:
            # A stride that passes 2^32 goes on one above where it started, so no ID repeats
            identifiers = [(first_id + number * id_step + (number * id_step >> 32)) & 0xFFFFFFFF
                           for number in range(200000)]
        rated(builder, partition, [flow.add(order_id=order_id) for order_id in identifiers])
    builder.expect = {"p0.live_orders": 200000, "p1.live_orders": 200000}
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


@case("er3_sealed_amend", "37,000 orders amended once per 10 ms interval at the rated input, one side while the flush walks the other",
      kind="full")
def er3_sealed_amend(seed=110):
    builder = CaseBuilder("er3_sealed_amend", seed, interval_cycles=(900000, 900000),
                          registers=[(0, PENDING_CAP, 60000), (1, PENDING_CAP, 60000)])
    period = interval_ns(900000)
    flows = []
    for partition in (0, 1):
        config = builder.configs[partition]
        flow = builder.flow(partition, levels=200)
        flows.append(flow)
        traffic = builder.traffic[partition]
        rated(builder, partition, [flow.add(side=number % 2) for number in range(37000)])

        # Rounds start just after the second seal, when the book is clean. On p0 the
        # asks come first, so each ask amend meets a sealed record while the flush walks
        # the bids. On p1 each side is amended from its far end, against the flush.
        traffic.t_ns = max(traffic.t_ns, clear_end_ns(builder, partition) + 2 * period + 30000)
        for _ in range(6):
            sides = ([], [])
            for order in flow.ids:
                sides[flow.live[order][0]].append(order)
            if partition == 0:
                for orders in sides:
                    builder.rng.shuffle(orders)
                sequence = sides[1] + sides[0]
            else:
                def far_first(order):
                    side, price, _ = flow.live[order]
                    return -config.level(side, price)[0]
                sequence = sorted(sides[0], key=far_first) + sorted(sides[1], key=far_first)
            rated(builder, partition, [flow.amend(order) for order in sequence])
    builder.expect = settled_expect(flows)
    return builder


@case("r1_amend_all", "200,000 orders built up, then each amended once at the rated input, last in flush order first",
      kind="full")
def r1_amend_all(seed=111):
    builder = CaseBuilder("r1_amend_all", seed, interval_cycles=(900000, 900000))
    period = interval_ns(900000)
    flows = []
    for partition in (0, 1):
        config = builder.configs[partition]
        cap = config.pending_cap
        flow = builder.flow(partition, levels=2000)
        flows.append(flow)
        traffic = builder.traffic[partition]

        # The first interval is closed by the timer, so that the cap boundaries of the
        # rest fall on every cap-th add and the last one on the last add. The rest comes
        # at about 90% of the rated input, so that each flush ends before the next cap.
        count = 200000
        rated(builder, partition, [flow.add() for _ in range(count % cap)])
        traffic.t_ns = max(traffic.t_ns, clear_end_ns(builder, partition) + period + 2000000)
        traffic.send([flow.add() for _ in range(count - count % cap)], spacing_ns=1400)

        # The last cap adds are sealed. Their amends come first, in reverse flush order,
        # then every other order in reverse book order.
        position = {order: number for number, order in enumerate(flow.ids)}

        def flush_order(order):
            side, price, _ = flow.live[order]
            return (side, config.level(side, price)[0], position[order])

        sealed = sorted(flow.ids[-cap:], key=flush_order, reverse=True)
        rest = sorted(flow.ids[:-cap], key=flush_order, reverse=True)
        rated(builder, partition, [flow.amend(order) for order in sealed + rest])
    builder.expect = settled_expect(flows)
    return builder


# CASES KEPT IN MODULES OF THEIR OWN
# Each module registers its cases through this module's case decorator and helpers.

from . import arbiter_cases, flush_cases, review_cases, snapshot_cases, store_cases  # noqa: E402

for _module in (review_cases, snapshot_cases, flush_cases, arbiter_cases, store_cases):
    _module.register(sys.modules[__name__])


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
