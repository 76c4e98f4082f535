"""Frame builder, scenarios and reference model for the A/B arbiter testbench."""

import random
import struct

PARTITION = 7
GROUP_A = 0xEF010007              # 239.1.0.7
GROUP_B = 0xEF020007              # 239.2.0.7
PORT = 30007
TIMEOUT = 2000
MASK32 = 0xFFFFFFFF


def wire_cycles(frame_bytes):
    """Core cycles that one frame takes on a 1 Gb/s line (FCS, preamble, gap)."""
    return (frame_bytes + 24) * 90.0 / 125.0


class Frame:
    """One frame on one line, with what the arbiter should make of it."""

    def __init__(self, release, data, good, first=0, count=0, messages=(), whole=None, group=0):
        self.group = group
        self.release = max(0, int(release))
        self.data = data
        self.good = good
        self.first = first
        self.count = count
        self.messages = list(messages)
        self.whole = len(self.messages) if whole is None else whole

    @property
    def heartbeat(self):
        return self.count == 0


def message_bytes(message):
    kind, side, order_id, price, qty = message
    return struct.pack(">BBHIiI", kind, side, 0, order_id, price, qty) + bytes(16)


def build(group, seq, messages, release, heartbeat=False, partition=PARTITION, port=PORT,
          ethertype=0x0800, version=0x45, protocol=17, length_delta=0, cut=None, pad=0,
          count=None):
    """Build a frame and classify it as the arbiter must."""
    body = b"".join(message_bytes(m) for m in messages)
    if heartbeat:
        body = message_bytes((0x0F, 0, 0, 0, 0))
    n = 0 if heartbeat else len(messages)
    if count is not None:
        n = count
    header = struct.pack(">HHQI", partition, n, seq, 0)
    udp_length = 8 + len(header) + len(body) + length_delta
    udp = struct.pack(">HHHH", 40000, port, udp_length & 0xFFFF, 0) + header + body
    ip = struct.pack(">BBHHHBBHII", version, 0, 20 + len(udp), 0, 0x4000, 16, protocol, 0,
                     0x0A000001, group)
    mac = bytes([0x01, 0x00, 0x5E, (group >> 16) & 0x7F, (group >> 8) & 0xFF, group & 0xFF])
    frame = mac + bytes([0x02, 0, 0, 0, 0, 1]) + struct.pack(">H", ethertype) + ip + udp
    frame += bytes(pad)
    if cut is not None:
        frame = frame[:cut]
    good = (ethertype == 0x0800 and version == 0x45 and protocol == 17 and port == PORT and
            partition == PARTITION and length_delta == 0 and len(frame) >= 58 + 32 and
            (count is None or count == len(messages)))
    if not good:
        return Frame(release, frame, False, group=group)
    whole = max(0, (len(frame) - 58) // 32)
    listed = [] if heartbeat else messages
    return Frame(release, frame, True, seq, n, listed, min(whole, len(listed)), group)


def words(frames):
    """Text lines for $readmemh: {release, frame words, start, last, bytes, data}."""
    lines = []
    for frame in frames:
        data = frame.data
        count = (len(data) + 3) // 4
        for i in range(count):
            chunk = data[4 * i:4 * i + 4]
            last = i == count - 1
            nbytes = len(chunk) & 3
            value = int.from_bytes(chunk + bytes(4 - len(chunk)), "big")
            control = ((1 if i == 0 else 0) << 3) | ((1 if last else 0) << 2) | nbytes
            lines.append(f"{frame.release:08x}{count:04x}{control:01x}{value:08x}")
    return lines


def op_code(kind):
    return kind if kind in (1, 2, 3) else 0


# REFERENCE MODEL
def arbitrate(lines, timeout, start=0, down=None):
    """Return operations and counters for two lists of frames, as the arbiter must.

    down maps a line to its (from, to) cycle spans with rx_up low.
    """
    down = down or {}
    index = {"a": 0, "b": 0}
    counters = dict(filtered=0, duplicates=0, gaps=0, lost=0, msgs_in=0, unsupported=0)
    ops = []
    next_seq = None
    wait_start = None
    now = start
    changes = sorted({t for spans in down.values() for span in spans for t in span})

    def saturated(key, amount):
        counters[key] = min(MASK32, counters[key] + amount)

    def is_down(line):
        return any(low <= now < high for low, high in down.get(line, ()))

    while True:
        heads = {}
        for line in ("a", "b"):
            frames = lines[line]
            while index[line] < len(frames) and frames[index[line]].release <= now \
                    and not frames[index[line]].good:
                saturated("filtered", 1)
                index[line] += 1
            if index[line] < len(frames) and frames[index[line]].release <= now:
                heads[line] = frames[index[line]]
        settled = all(line in heads or is_down(line) for line in ("a", "b"))
        upcoming = [lines[l][index[l]].release for l in ("a", "b")
                    if l not in heads and index[l] < len(lines[l])]

        # start-up wait
        if heads and next_seq is None:
            if wait_start is None:
                wait_start = now
            if settled or now >= wait_start + timeout:
                next_seq = min(f.first for f in heads.values())
                wait_start = None
                continue
            now = min(upcoming + [wait_start + timeout] + [t for t in changes if t > now])
            continue

        stale = [l for l, f in heads.items()
                 if (f.first <= next_seq if f.heartbeat else f.first + f.count - 1 < next_seq)]
        if stale:
            for line in stale:
                saturated("duplicates", heads[line].count)
                index[line] += 1
            continue

        cover = [l for l in ("a", "b") if l in heads and not heads[l].heartbeat
                 and heads[l].first <= next_seq <= heads[l].first + heads[l].count - 1]
        if cover:
            frame = heads[cover[0]]
            for k in range(frame.whole):
                seq = frame.first + k
                kind, side, order_id, price, qty = frame.messages[k]
                if seq == next_seq:
                    ops.append((op_code(kind), side & 1, order_id, price & MASK32, qty, seq))
                    next_seq += 1
                    saturated("msgs_in", 1)
                    if op_code(kind) == 0:
                        saturated("unsupported", 1)
                else:
                    saturated("duplicates", 1)
            if frame.whole < frame.count:
                saturated("filtered", 1)
            index[cover[0]] += 1
            wait_start = None
            continue

        # hole, declared at once when no line can fill it
        if heads:
            if wait_start is None:
                wait_start = now
            if settled or now >= wait_start + timeout:
                order = sorted(heads, key=lambda l: (heads[l].first, l))
                first = heads[order[0]].first
                lost = min(MASK32, first - next_seq)
                ops.append((5, 0, 0, 0, lost, next_seq))
                saturated("gaps", 1)
                saturated("lost", lost)
                next_seq = first
                wait_start = None
                continue
            now = min(upcoming + [wait_start + timeout] + [t for t in changes if t > now])
        else:
            wait_start = None
            if not upcoming:
                return ops, counters
            now = min(upcoming)


# SCENARIOS
class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.lines = {"a": [], "b": []}
        self.events = []                  # (cycle, kind, value)
        self.timeout = TIMEOUT
        self.ready = 100
        self.bubble = 0
        self.cycles = 0
        self.check_duplicates = True
        self.backlog_limit = None
        self.expect_drops = set()         # (line, frame index) lost by a line going down
        self.resume = []                  # per reset: frame index each line resumes from
        self.resets = []                  # cycles of resets placed between idle stretches
        self.core_resets = []             # (cycle, length) of resets that empty the RX FIFOs
        self.down = {"a": [], "b": []}    # (from, to) spans with the line down

    def messages(self, n):
        out = []
        for _ in range(n):
            roll = self.random.random()
            kind = 1 if roll < 0.4 else 2 if roll < 0.7 else 3 if roll < 0.95 else \
                self.random.choice([0x04, 0x0F, 0x00, 0x7E])
            out.append((kind, self.random.randint(0, 1), self.random.getrandbits(32),
                        self.random.randint(-2 ** 31, 2 ** 31 - 1), self.random.getrandbits(32)))
        return out

    def stream(self, count, seq, start, sizes=(1, 45)):
        """Packets in sequence, each as (seq, messages, nominal release)."""
        packets = []
        when = start
        for _ in range(count):
            n = self.random.randint(*sizes)
            packets.append((seq, self.messages(n), when))
            seq += n
            when += wire_cycles(58 + 32 * n) + self.random.randint(0, 200)
        return packets, seq, when

    def add(self, line, frame):
        if frame.group != (GROUP_A if line == "a" else GROUP_B):
            frame.good = False
        self.lines[line].append(frame)

    def finish(self, margin=20000):
        for line in ("a", "b"):
            self.lines[line].sort(key=lambda f: f.release)

        # idle resets, each starting a stretch with the frames released after it
        for cycle in self.resets:
            self.events.append((cycle, 4, 5))
            resume = {l: sum(f.release < cycle for f in self.lines[l]) for l in ("a", "b")}
            self.resume.append(dict(resume, at=cycle + 5, cut=False))

        # core resets, which discard every frame released before the arbiter's
        # reset ends, a cycle after the FIFO's
        for cycle, length in self.core_resets:
            self.events.append((cycle, 5, length))
            resume = {l: sum(f.release <= cycle + length + 1 for f in self.lines[l]) for l in ("a", "b")}
            self.resume.append(dict(resume, at=cycle + length + 2, cut=False))
        self.resume.sort(key=lambda r: r["at"])
        self.events.sort()

        # frames sent while their line is down never reach the arbiter
        for line, kind in (("a", 1), ("b", 2)):
            down_at = None
            for cycle, event, value in sorted(self.events):
                if event != kind:
                    continue
                if value == 0:
                    down_at = cycle
                elif down_at is not None:
                    for i, frame in enumerate(self.lines[line]):
                        if down_at <= frame.release < cycle:
                            self.expect_drops.add((line, i))
                    self.down[line].append((down_at, cycle))
                    down_at = None
            if down_at is not None:
                self.down[line].append((down_at, float("inf")))
        last = max([f.release for l in self.lines.values() for f in l] + [0])
        self.cycles = max(self.cycles, last + margin)


def mirrored(scenario, packets, skew_b=0, lose_a=(), lose_b=()):
    for i, (seq, messages, when) in enumerate(packets):
        if i not in lose_a:
            scenario.add("a", build(GROUP_A, seq, messages, when))
        if i not in lose_b:
            scenario.add("b", build(GROUP_B, seq, messages, when + skew_b))


def scenario_basic():
    s = Scenario("basic", 1)
    packets, _, _ = s.stream(60, 1000, 100)
    mirrored(s, packets, skew_b=300)
    s.finish()
    return s


def scenario_skew():
    s = Scenario("skew", 2)
    s.timeout = 30000
    packets, _, _ = s.stream(80, 5000, 100, sizes=(10, 45))
    skew = 0
    for seq, messages, when in packets:
        skew = max(-4000, min(4000, skew + s.random.randint(-250, 250)))
        s.add("a", build(GROUP_A, seq, messages, when))
        s.add("b", build(GROUP_B, seq, messages, when + skew))
    s.finish(60000)
    return s


def scenario_loss():
    s = Scenario("one_line_loss", 3)
    packets, _, _ = s.stream(120, 77, 100)
    lose_a = set(s.random.sample(range(120), 25))
    lose_b = set(s.random.sample(sorted(set(range(120)) - lose_a), 25))
    mirrored(s, packets, skew_b=-150, lose_a=lose_a, lose_b=lose_b)
    s.finish()
    return s


def scenario_gaps():
    s = Scenario("true_gaps", 4)
    packets, _, _ = s.stream(60, 400, 100)
    # 10 on both lines, 11 on A only, 30 to 32 on both, 50 on B only
    mirrored(s, packets, skew_b=200, lose_a={10, 11, 30, 31, 32}, lose_b={10, 30, 31, 32, 50})
    s.finish()
    return s


def scenario_heartbeat():
    s = Scenario("heartbeats", 5)
    packets, seq, when = s.stream(20, 9000, 100)
    mirrored(s, packets, skew_b=100)
    when += 5000
    # heartbeat at the expected number, then one that reveals a lost packet
    s.add("a", build(GROUP_A, seq, [], when, heartbeat=True))
    s.add("b", build(GROUP_B, seq, [], when + 50, heartbeat=True))
    when += 5000
    s.add("a", build(GROUP_A, seq + 12, [], when, heartbeat=True))
    s.add("b", build(GROUP_B, seq + 12, [], when + 50, heartbeat=True))
    more, _, _ = s.stream(10, seq + 12, when + 10000)
    mirrored(s, more, skew_b=100)
    # a heartbeat behind the stream is dropped
    s.add("a", build(GROUP_A, seq, [], when + 40000, heartbeat=True))
    s.finish()
    return s


def scenario_filter():
    s = Scenario("filtered_frames", 6)
    packets, _, _ = s.stream(40, 300, 100, sizes=(2, 12))
    mirrored(s, packets, skew_b=400)
    spoilers = [
        dict(ethertype=0x86DD), dict(version=0x46), dict(protocol=6), dict(port=PORT + 1),
        dict(partition=PARTITION + 1), dict(length_delta=32), dict(length_delta=-1),
        dict(cut=40), dict(cut=60), dict(count=1),
    ]
    for i, spoiler in enumerate(spoilers):
        seq, messages, when = packets[3 * i + 1]
        if "count" in spoiler:
            spoiler = dict(count=len(messages) + 1)
        s.add("a", build(GROUP_A, seq, messages, when + 1, **spoiler))
    # the wrong group on each line
    seq, messages, when = packets[35]
    s.add("a", build(GROUP_B, seq, messages, when + 1))
    s.add("b", build(GROUP_A, seq, messages, when + 401))
    # padding after the last message is ignored
    seq, messages, when = packets[36]
    s.lines["a"] = [f for f in s.lines["a"] if f.release != int(when)]
    s.add("a", build(GROUP_A, seq, messages, when, pad=6))
    # a frame that ends inside its fourth message, then filled from B
    seq, messages, when = packets[38]
    s.lines["a"] = [f for f in s.lines["a"] if f.release != int(when)]
    s.add("a", build(GROUP_A, seq, messages, when, cut=58 + 32 * 3 + 17))
    s.lines["b"] = [f for f in s.lines["b"] if f.release != int(when + 400)]
    s.add("b", build(GROUP_B, seq, messages, when + 500))
    # a frame one byte short of its second message
    seq, messages, when = packets[39]
    s.lines["a"] = [f for f in s.lines["a"] if f.release != int(when)]
    s.add("a", build(GROUP_A, seq, messages, when, cut=58 + 32 * 2 - 1))
    s.finish()
    return s


def scenario_regroup():
    """B splits each packet in two and, to show which line wins a tie, alters quantities."""
    s = Scenario("regroup", 12)
    seq = 2000
    when = 100.0
    for _ in range(30):
        messages = s.messages(s.random.randint(10, 40))
        altered = [(k, side, i, p, q ^ 1) for k, side, i, p, q in messages]
        split = s.random.randint(1, len(messages) - 1)
        s.add("a", build(GROUP_A, seq, messages, when))
        s.add("b", build(GROUP_B, seq, altered[:split], when))
        s.add("b", build(GROUP_B, seq + split, altered[split:], when + 60))
        seq += len(messages)
        when += 2 * wire_cycles(58 + 32 * len(messages)) + 100
    s.finish()
    return s


def scenario_wrap():
    s = Scenario("wrap_2_32", 7)
    packets, seq, when = s.stream(40, (1 << 32) - 300, 100)
    mirrored(s, packets, skew_b=250, lose_a={12, 13}, lose_b={13, 20})
    when += 5000
    # heartbeat far ahead makes a saturated gap
    s.add("a", build(GROUP_A, seq + (1 << 33), [], when, heartbeat=True))
    more, _, _ = s.stream(5, seq + (1 << 33), when + 20000)
    mirrored(s, more, skew_b=250)
    s.finish()
    return s


def scenario_backpressure():
    s = Scenario("backpressure", 8)
    s.ready = 30
    packets, _, when = s.stream(100, 1, 100, sizes=(20, 45))
    mirrored(s, packets, skew_b=-300, lose_a={5, 60}, lose_b={40})
    s.events = [(20000, 3, 1), (60000, 3, 0)]
    s.finish(200000)
    return s


def scenario_line_down():
    s = Scenario("line_down", 9)
    s.check_duplicates = False
    s.timeout = 8000
    packets, seq, when = s.stream(20, 100, 100)
    mirrored(s, packets, skew_b=200)
    # A goes down while its copy of a 280-message packet is being read, and
    # the copy is still delivered to its end
    big = s.messages(280)
    start = when + 2000
    s.add("a", build(GROUP_A, seq, big, start))
    s.add("b", build(GROUP_B, seq, big, start + 100))
    s.events.append((start + 800, 1, 0))
    more, _, when = s.stream(20, seq + 280, start + 6000)
    for i, (q, m, w) in enumerate(more):
        if i < 8:
            s.add("b", build(GROUP_B, q, m, w))
        else:
            s.add("a", build(GROUP_A, q, m, w))
            s.add("b", build(GROUP_B, q, m, w + 200))
    s.events.append((int(more[8][2]) - 500, 1, 1))
    # B goes down while idle and misses packets that A carries
    later, _, _ = s.stream(20, more[-1][0] + len(more[-1][1]), when + 20000, sizes=(20, 45))
    later = [(q, m, w + (3000 if i >= 5 else 0)) for i, (q, m, w) in enumerate(later)]
    down, back = int(later[5][2]) - 1500, int(later[12][2]) - 300
    s.events += [(down, 2, 0), (back, 2, 1)]
    for i, (q, m, w) in enumerate(later):
        s.add("a", build(GROUP_A, q, m, w))
        if not 5 <= i < 12:
            s.add("b", build(GROUP_B, q, m, w + 200))
    s.events.sort()
    s.finish()
    return s


def scenario_reset():
    s = Scenario("reset", 10)
    s.check_duplicates = True
    packets, seq, when = s.stream(20, 100, 100)
    mirrored(s, packets, skew_b=200)
    # reset while both copies of a 280-message packet are in flight
    big = s.messages(280)
    start = when + 2000
    s.add("a", build(GROUP_A, seq, big, start))
    s.add("b", build(GROUP_B, seq, big, start + 100))
    s.events.append((start + 800, 4, 5))
    s.resume.append({"a": len(s.lines["a"]), "b": len(s.lines["b"]), "at": start + 805,
                     "cut": True})
    more, seq, when = s.stream(20, seq + 280, start + 4000)
    mirrored(s, more, skew_b=200)
    # reset with nothing in flight, then traffic
    s.events.append((when + 3000, 4, 3))
    s.resume.append({"a": len(s.lines["a"]), "b": len(s.lines["b"]), "at": when + 3003,
                     "cut": False})
    more, _, _ = s.stream(20, seq + 5, when + 3300)
    mirrored(s, more, skew_b=-100)
    s.finish()
    return s


def scenario_rate(name, size, count):
    """Both lines at 1 Gb/s, frames of one size, with the other line 1 us behind."""
    s = Scenario(name, 11)
    s.backlog_limit = 3 * ((58 + 32 * size + 3) // 4)
    seq = 1
    when = 100.0
    for _ in range(count):
        messages = s.messages(size)
        frame_a = build(GROUP_A, seq, messages, when)
        s.add("a", frame_a)
        s.add("b", build(GROUP_B, seq, messages, when + 90))
        seq += size
        when += wire_cycles(len(frame_a.data))
    s.finish()
    return s


def scenario_random(seed):
    s = Scenario(f"random_{seed}", 100 + seed)
    s.bubble = 10
    s.ready = 70
    s.timeout = 3000
    packets, seq, when = s.stream(150, s.random.getrandbits(40), 100, sizes=(8, 45))
    skew = 0
    for q, m, w in packets:
        roll = s.random.random()
        skew = max(-800, min(800, skew + s.random.randint(-100, 100)))
        if roll > 0.15:
            s.add("a", build(GROUP_A, q, m, w))
        if roll < 0.05 or roll > 0.3:
            s.add("b", build(GROUP_B, q, m, w + skew))
        if s.random.random() < 0.05:
            s.add("a", build(GROUP_A, q, m, w + 3, protocol=6))
    s.finish()
    return s


def between(releases, cycle):
    """A cycle near the given one and halfway between two frame releases."""
    before = max([r for r in releases if r <= cycle] + [0])
    after = min([r for r in releases if r > cycle] + [cycle + 1000])
    return (before + after) // 2


def scenario_start_up():
    """Three starts, at power-up and after two idle resets, with A's first packet lost."""
    s = Scenario("start_up", 13)
    seq = 1

    def stretch(start, skew_b):
        nonlocal seq
        packets, seq, _ = s.stream(12, seq, start, sizes=(45, 45))
        first_a, first_b = packets[1][2], packets[0][2]
        for i, (q, m, w) in enumerate(packets):
            if i > 0:
                s.add("a", build(GROUP_A, q, m, w - first_a + start))
            s.add("b", build(GROUP_B, q, m, w - first_b + start + skew_b))
        seq += 1000
        return int(packets[-1][2] - first_b + start + skew_b) + 4000

    # B's first packet is lower and comes within the timeout
    when = stretch(100, 1500)

    # B's first packet comes after the timeout, so A's first sets the start
    s.resets.append(when)
    when = stretch(when + 2, 4500)

    # B is down when A's first packet arrives, then comes up with a lower one
    s.resets.append(when)
    s.events += [(when - 500, 2, 0), (when + 1000, 2, 1)]
    stretch(when + 2, 1500)
    s.finish()
    return s


def scenario_gap_both_ahead():
    """Both lines lose the same packets at the rated input, with the reset timeout."""
    s = Scenario("gap_both_ahead", 14)
    s.timeout = 9000
    s.backlog_limit = 3 * ((58 + 32 * 45 + 3) // 4)
    seq = 1
    when = 100.0
    for i in range(60):
        messages = s.messages(45)
        frame_a = build(GROUP_A, seq, messages, when)
        if i % 6 != 3:
            s.add("a", frame_a)
            s.add("b", build(GROUP_B, seq, messages, when + 90))
        seq += 45
        when += wire_cycles(len(frame_a.data))
    s.finish()
    return s


def scenario_gap_line_down():
    """A loses a packet while B is down, and B comes back up before its copy arrives."""
    s = Scenario("gap_line_down", 15)
    s.timeout = 9000
    skew = 3000
    packets, _, _ = s.stream(40, 500, 100, sizes=(10, 10))
    mirrored(s, packets, skew_b=skew, lose_a={20})
    releases_b = [w + skew for _, _, w in packets]
    lost_at = packets[21][2]
    down = between(releases_b, lost_at - 400)
    up = between(releases_b, lost_at + 300)
    s.events += [(down, 2, 0), (up, 2, 1)]
    s.finish()
    return s


def scenario_gap_timeout():
    """Holes on A that B, up but late, fills within the timeout or only after it."""
    s = Scenario("gap_timeout", 16)
    packets, _, _ = s.stream(50, 800, 100)
    for i, (q, m, w) in enumerate(packets):
        if i not in (10, 30):
            s.add("a", build(GROUP_A, q, m, w))
        s.add("b", build(GROUP_B, q, m, w + (800 if i < 25 else 5800)))
    s.finish()
    return s


def scenario_core_reset_parked():
    """A core reset while A's packet is parked ahead of a hole, then a first packet on A alone."""
    s = Scenario("core_reset_parked", 17)
    s.timeout = 9000
    packets, seq, when = s.stream(14, 100, 100, sizes=(8, 8))
    # 10 is lost on A and B falls silent from 10 on, so A's 11 waits parked
    for i, (q, m, w) in enumerate(packets):
        if i != 10:
            s.add("a", build(GROUP_A, q, m, w))
        if i < 10:
            s.add("b", build(GROUP_B, q, m, w + 90))
    reset = int(packets[11][2]) + 2000
    length = 300
    s.core_resets.append((reset, length))
    # A's first packet after the reset starts in the first cycle after it,
    # and B's copy of it is lost
    when = reset + length + 2
    for i in range(13):
        n = 40 if i < 3 else 5
        messages = s.messages(n)
        s.add("a", build(GROUP_A, seq, messages, when))
        if i > 0:
            s.add("b", build(GROUP_B, seq, messages, when + 90))
        seq += n
        when += wire_cycles(58 + 32 * n) + 100
    s.finish()
    return s


def scenario_core_reset_reading():
    """A core reset while A's copy of a packet is read and B's copy is parked."""
    s = Scenario("core_reset_reading", 18)
    packets, seq, when = s.stream(10, 700, 100)
    mirrored(s, packets, skew_b=200)
    big = s.messages(280)
    start = int(when) + 2000
    s.add("a", build(GROUP_A, seq, big, start))
    s.add("b", build(GROUP_B, seq, big, start + 100))
    s.core_resets.append((start + 800, 40))
    more, _, _ = s.stream(15, seq + 280, start + 842)
    mirrored(s, more, skew_b=150)
    s.finish()
    return s


def scenario_disable_reading():
    """A reset that keeps the RX FIFOs while A's copy of a packet is read and B's copy is parked."""
    s = Scenario("disable_reading", 22)
    packets, seq, when = s.stream(10, 700, 100)
    mirrored(s, packets, skew_b=200)
    big = s.messages(280)
    start = int(when) + 2000
    s.add("a", build(GROUP_A, seq, big, start))
    s.add("b", build(GROUP_B, seq, big, start + 100))
    s.events.append((start + 800, 4, 40))
    s.resume.append({"a": len(s.lines["a"]), "b": len(s.lines["b"]), "at": start + 840,
                     "cut": True})
    more, _, _ = s.stream(15, seq + 280, start + 4000)
    mirrored(s, more, skew_b=150)
    s.finish()
    return s


def scenario_down_parked_ahead():
    """A goes down with its packet parked ahead of a hole, and only A carried that packet."""
    s = Scenario("down_parked_ahead", 19)
    s.timeout = 3000
    packets, seq, when = s.stream(9, 300, 100, sizes=(4, 4))
    # ka is 5, kb 6 on neither line, kc 7 and kd 8 on A only
    for i, (q, m, w) in enumerate(packets):
        if i != 6:
            s.add("a", build(GROUP_A, q, m, w))
        if i < 6:
            s.add("b", build(GROUP_B, q, m, w + 90))
    kd = len(s.lines["a"]) - 1
    down = int(packets[8][2]) + 1350
    s.events += [(down, 1, 0), (down + 1800, 1, 1)]
    # A's kd waits unread behind the parked kc and is lost with the FIFO
    s.expect_drops.add(("a", kd))
    # B brings kd alone, then both lines go on
    q, m, w = packets[8]
    s.add("b", build(GROUP_B, q, m, w + 12600))
    more, _, _ = s.stream(10, seq, w + 14000, sizes=(4, 20))
    mirrored(s, more, skew_b=90)
    s.finish()
    return s


def scenario_down_start_up():
    """A goes down during the start-up wait with its first packet parked."""
    s = Scenario("down_start_up", 20)
    s.timeout = 9000
    packets, _, _ = s.stream(12, 5000, 100, sizes=(4, 12))
    first = packets[0][2]
    s.add("a", build(GROUP_A, packets[0][0], packets[0][1], first))
    down = int(first) + 1350
    s.events += [(down, 1, 0), (down + 1800, 1, 1)]
    for q, m, w in packets[1:]:
        later = w + 15000
        s.add("b", build(GROUP_B, q, m, later))
        s.add("a", build(GROUP_A, q, m, later + 90))
    s.finish()
    return s


def scenario_down_mid_header():
    """The line that fills a hole goes down while the header of its packet is read."""
    s = Scenario("down_mid_header", 21)
    s.timeout = 8000
    packets, _, _ = s.stream(30, 900, 100, sizes=(10, 10))
    skew_b = -2000
    for i, (q, m, w) in enumerate(packets):
        s.add("a", build(GROUP_A, q, m, w + 3000))
        if i != 15:
            s.add("b", build(GROUP_B, q, m, w + 3000 + skew_b))
    # 7 header words are read when A goes down
    header = int(packets[15][2]) + 3000
    s.events += [(header + 6, 1, 0), (header + 1500, 1, 1)]
    s.finish()
    return s


def scenarios():
    return [scenario_basic(), scenario_skew(), scenario_loss(), scenario_gaps(),
            scenario_heartbeat(), scenario_filter(), scenario_regroup(), scenario_wrap(), scenario_backpressure(),
            scenario_line_down(), scenario_reset(),
            scenario_core_reset_parked(), scenario_core_reset_reading(), scenario_disable_reading(),
            scenario_down_parked_ahead(),
            scenario_down_start_up(), scenario_down_mid_header(),
            scenario_rate("rate_1500", 45, 150), scenario_rate("rate_min", 1, 1500),
            scenario_rate("rate_9000", 280, 30),
            scenario_random(1), scenario_random(2), scenario_random(3),
            scenario_start_up(), scenario_gap_both_ahead(), scenario_gap_line_down(),
            scenario_gap_timeout()]
