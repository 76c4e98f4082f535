"""Late joiner of the snapshot group, and the checks of the snapshot frames."""

import struct

from .arbiter import Arbitration
from .book import FullBook
from .feed import CT_ADD, CT_DELETE, CT_INTERVAL, CT_REDUCE, CT_REPLACE, CT_STATUS, HEADER_BYTES, MSG_BYTES, \
    PAYLOAD_OFFSET, ST_BOOK_RESET, Conflated, Frame, multicast_mac
from .gen import SPI_WRITE_NS, reset_release_ns
from .snapshot import SN_END, SN_ORDER, SN_START, SnapshotMessage, snapshot_address

SNAPSHOT_FRAME_MSGS = 45

# A tx reset discards the snapshot frame on the wire and at most one behind
# it. The selector starts a frame when its line model has sent the last one,
# and the model runs ahead of the TX MAC only by the write and crossing time
# of a frame, which is shorter than the frame's own line time.
TX_RESET_FRAMES = 2
RESET_MARGIN_NS = 2000          # reset edges against the times of the RESET writes


class LateJoiner:
    """A receiver that starts at some moment and builds its book from a snapshot cycle.

    It follows the steps of the specification: buffer the conflated feed from
    its first message J, take the first cycle whose start tag S is at least
    J - 1, hold each order of the cycle with its tag, and at the cycle end
    apply the buffered messages above S, skipping those that an order's tag
    already covers. A book reset or a missing conflated sequence number starts
    it again. A missing snapshot sequence number drops the cycle being
    collected, and the joiner keeps its buffer and waits for the next cycle.
    """

    def __init__(self, name):
        self.name = name
        self.starts = 0
        self.conflated_gaps = 0
        self.cycles_dropped = 0
        self.compared = 0
        self.next_conflated = None
        self.next_snapshot = None
        self.live_from = None
        self.restart()

    def restart(self):
        self.stage = "buffer"
        self.first = None
        self.buffer = []
        self.start_tag = None
        self.cycle = None
        self.orders_seen = 0
        self.tags = {}
        self.orders = {}
        self.starts += 1

    def drop_cycle(self):
        if self.stage == "collect":
            self.cycles_dropped += 1
        self.stage = "buffer"
        self.start_tag = None
        self.cycle = None
        self.orders_seen = 0
        self.tags = {}
        self.orders = {}

    @property
    def live(self):
        return self.stage == "live"

    def apply(self, message):
        kind = message.type
        if kind in (CT_ADD, CT_REPLACE, CT_REDUCE):
            self.orders[message.order_id] = (message.side, message.price, message.qty, message.stamp)
        elif kind == CT_DELETE:
            self.orders.pop(message.order_id, None)

    def conflated(self, seq, raw):
        message = Conflated(raw)
        book_reset = message.type == CT_STATUS and message.code == ST_BOOK_RESET
        if self.next_conflated is not None and seq != self.next_conflated and not book_reset:
            self.conflated_gaps += 1
            self.restart()
        self.next_conflated = seq + 1
        if book_reset:
            self.restart()
            self.first = seq + 1
            return
        if self.live:
            self.apply(message)
            return
        if self.first is None:
            self.first = seq
        self.buffer.append((seq, message))

    def snapshot(self, snap_seq, raw):
        """Take one snapshot message. Returns a problem found in the cycle, or None."""
        lost = self.next_snapshot is not None and snap_seq != self.next_snapshot
        self.next_snapshot = snap_seq + 1
        if self.live:
            return None
        if lost:
            self.drop_cycle()
        message = SnapshotMessage(raw)
        if message.type == SN_START:
            if self.first is not None and message.valid_at + 1 >= self.first:
                self.stage = "collect"
                self.start_tag = message.valid_at
                self.cycle = message.cycle
                self.orders_seen = 0
                self.tags = {}
                self.orders = {}
            else:
                self.stage = "buffer"
        elif message.type == SN_ORDER and self.stage == "collect":
            self.orders[message.order_id] = (message.side, message.price, message.qty, message.stamp)
            self.tags[message.order_id] = message.valid_at
            self.orders_seen += 1
        elif message.type == SN_END and self.stage == "collect":
            problem = None
            if message.cycle != self.cycle:
                problem = "cycle end %d inside cycle %d" % (message.cycle, self.cycle)
            elif message.count != self.orders_seen:
                problem = "cycle %d ends with a count of %d after %d order messages" % (
                    self.cycle, message.count, self.orders_seen)
            for seq, buffered in self.buffer:
                if seq <= self.start_tag:
                    continue
                order_id = getattr(buffered, "order_id", None)
                if order_id is not None and seq <= self.tags.get(order_id, -1):
                    continue
                self.apply(buffered)
            self.buffer = []
            self.stage = "live"
            self.live_from = self.next_conflated
            return problem
        return None


def snapshot_frame(data, group, port):
    """True when a frame goes to the snapshot group and port."""
    return len(data) >= PAYLOAD_OFFSET and data[30:34] == struct.pack(">I", group) and \
        data[36:38] == struct.pack(">H", port)


class SnapshotStream:
    """Checks the framing of one output's snapshot frames and yields their messages.

    ``resets`` lists the tx resets as (asserted, released) in the unit of the
    frame times. A gap in the snapshot sequence numbers passes only where one
    of them discarded the frames that were in the TX FIFO.
    """

    def __init__(self, tag, partition_id, group, port, src_ip, src_mac, max_msgs, resets=()):
        self.tag = tag
        self.partition_id = partition_id
        self.group = group
        self.port = port
        self.src_ip = src_ip
        self.src_mac = src_mac
        self.limit = max(1, min(max_msgs, SNAPSHOT_FRAME_MSGS))
        self.resets = sorted(resets)
        self.next_seq = 1
        self.last_t = None
        self.cycle = None
        self.in_cycle = False
        self.cycles_ended = 0
        self.orders = 0
        self.restarts = 0
        self.gaps = []                  # (reset, first missing number, messages lost)
        self.cycles_cut = 0
        self.problems = []

    def fail(self, text):
        self.problems.append("%s: %s" % (self.tag, text))

    def reset_gap(self, t, missing):
        """The tx reset that explains a gap of ``missing`` messages before a frame at t, or None."""
        if not 0 < missing <= TX_RESET_FRAMES * self.limit or self.last_t is None:
            return None
        for asserted, released in self.resets:
            if self.last_t < asserted + RESET_MARGIN_NS and t > released - RESET_MARGIN_NS:
                return asserted, released
        return None

    def frame(self, t, data):
        """Check one snapshot frame and return [(snapshot sequence, raw message)]."""
        parsed = Frame(data)
        where = "snapshot frame at %s" % t
        if parsed.error:
            self.fail("%s: %s" % (where, parsed.error))
            return []
        problems = []
        if parsed.dst_mac != multicast_mac(self.group):
            problems.append("destination MAC %s" % parsed.dst_mac.hex(":"))
        if parsed.src_mac != self.src_mac:
            problems.append("source MAC %s" % parsed.src_mac.hex(":"))
        if parsed.src_ip != self.src_ip or parsed.dst_ip != self.group:
            problems.append("IP addresses %08x to %08x" % (parsed.src_ip, parsed.dst_ip))
        if parsed.src_port != self.port or parsed.dst_port != self.port:
            problems.append("UDP ports %d and %d" % (parsed.src_port, parsed.dst_port))
        if not parsed.ip_checksum_ok():
            problems.append("IPv4 header checksum")
        if (parsed.version_ihl, parsed.frag, parsed.ttl, parsed.protocol, parsed.udp_sum) != (0x45, 0x4000, 16, 17, 0):
            problems.append("IPv4 or UDP constant fields")
        if parsed.udp_length != 8 + HEADER_BYTES + MSG_BYTES * parsed.count or parsed.ip_length != parsed.udp_length + 20:
            problems.append("lengths %d and %d for %d messages" % (parsed.ip_length, parsed.udp_length, parsed.count))
        if len(data) != PAYLOAD_OFFSET + HEADER_BYTES + MSG_BYTES * parsed.count:
            problems.append("frame length %d" % len(data))
        if parsed.partition != self.partition_id:
            problems.append("partition %d" % parsed.partition)
        if not 1 <= parsed.count <= self.limit:
            problems.append("%d messages, the limit is %d" % (parsed.count, self.limit))
        previous_cycle = None
        if parsed.seq != self.next_seq:
            missing = (parsed.seq - self.next_seq) & 0xFFFFFFFFFFFFFFFF
            reset = self.reset_gap(t, missing)
            if reset is None:
                problems.append("snapshot sequence %d, expected %d" % (parsed.seq, self.next_seq))
            else:
                # The cycle in progress has lost messages, and its end or the next start may be among them
                self.gaps.append((reset, self.next_seq, missing))
                if self.in_cycle:
                    self.cycles_cut += 1
                previous_cycle = self.cycle
                self.cycle = None
                self.in_cycle = False
        if problems:
            self.fail("%s: %s" % (where, ", ".join(problems)))
        self.next_seq = parsed.seq + parsed.count
        self.last_t = t

        start = PAYLOAD_OFFSET + HEADER_BYTES
        messages = [data[start + MSG_BYTES * i:start + MSG_BYTES * (i + 1)] for i in range(parsed.count)]
        if previous_cycle is not None:
            ahead = (parsed.word12 - previous_cycle) & 0xFFFFFFFF
            if ahead > missing:
                self.fail("%s: cycle %d follows cycle %d across %d lost messages"
                          % (where, parsed.word12, previous_cycle, missing))
            if messages and SnapshotMessage(messages[0]).type != SN_START:
                self.cycle = parsed.word12
                self.in_cycle = True
        cycles = set()
        for index, raw in enumerate(messages):
            message = SnapshotMessage(raw)
            if message.type == SN_START:
                if index != 0:
                    self.fail("%s: cycle start inside the frame" % where)
                if self.in_cycle:
                    self.restarts += 1
                if self.cycle is not None and message.cycle != (self.cycle + 1) & 0xFFFFFFFF:
                    self.fail("%s: cycle %d follows cycle %d" % (where, message.cycle, self.cycle))
                self.cycle = message.cycle
                self.in_cycle = True
                cycles.add(message.cycle)
            elif message.type == SN_ORDER:
                self.orders += 1
                if self.cycle is not None:
                    cycles.add(self.cycle)
            elif message.type == SN_END:
                if index != len(messages) - 1:
                    self.fail("%s: frame continues after a cycle end" % where)
                if message.cycle != self.cycle:
                    self.fail("%s: cycle end %d in cycle %s" % (where, message.cycle, self.cycle))
                self.in_cycle = False
                self.cycles_ended += 1
                cycles.add(message.cycle)
            else:
                self.fail("%s: message type 0x%02x" % (where, message.type))
        if len(cycles) > 1 or (cycles and parsed.word12 not in cycles):
            self.fail("%s: header cycle %d, messages of cycles %s" % (where, parsed.word12, sorted(cycles)))
        return [(parsed.seq + i, raw) for i, raw in enumerate(messages)]


class Reference:
    """Book of a subscriber that has had every conflated message, judged at interval ends.

    It applies the received messages. A gap in the conflated sequence numbers
    loses messages that cannot be read back, so from the gap to the next book
    reset it takes the book of the last interval end before the gap and
    applies the input's operations to it instead, up to each interval end's
    last covered sequence number. After a core reset that book is known only
    once an interval end has covered some input.
    """

    def __init__(self, case, config):
        self.case = case
        self.config = config
        self.orders = {}
        self.before = {}                # order to its state at the last interval end, for orders changed since
        self.covered = None             # last input sequence number covered by that interval end
        self.next_seq = 1
        self.last_t = None
        self.full = None
        self.ops = []
        self.position = 0
        self.unknown = None             # (first, last) missing numbers after which no book is known
        self.gaps = []                  # (first, last) missing numbers, and the input number the book goes on from

    @property
    def known(self):
        return self.unknown is None

    @property
    def book(self):
        return self.orders if self.full is None else self.full.orders

    def message(self, t, seq, raw):
        message = Conflated(raw)
        if message.type == CT_STATUS and message.code == ST_BOOK_RESET:
            self.orders, self.before, self.covered = {}, {}, None
            self.full, self.unknown = None, None
        elif seq != self.next_seq:
            self.lost(t, self.next_seq, seq - 1)
        self.next_seq = seq + 1
        self.last_t = t

        if self.full is not None:
            if message.type == CT_INTERVAL:
                while self.position < len(self.ops) and self.ops[self.position].seq <= message.last_seq:
                    self.full.apply(self.ops[self.position])
                    self.position += 1
            return
        if message.type in (CT_ADD, CT_REPLACE, CT_REDUCE, CT_DELETE):
            self.before.setdefault(message.order_id, self.orders.get(message.order_id))
            if message.type == CT_DELETE:
                self.orders.pop(message.order_id, None)
            else:
                self.orders[message.order_id] = (message.side, message.price, message.qty, message.stamp)
        elif message.type == CT_INTERVAL:
            self.before = {}
            self.covered = message.last_seq

    def lost(self, t, first, last):
        # A core reset since the last message means that its book reset was lost, and the
        # numbers from 1 with it
        resets = self.case.core_resets()
        earlier = [reset for reset in resets if reset <= t]
        if self.last_t is not None and any(self.last_t < reset for reset in earlier):
            self.full, self.unknown = None, (1, last)
            self.gaps.append((1, last, None))
            return
        if self.full is not None or self.unknown is not None:
            self.gaps.append((first, last, None))
            return

        # An empty interval after a core reset covers sequence 0, which does not place the restart
        if earlier and not self.covered:
            self.unknown = (first, last)
            self.gaps.append((first, last, None))
            return

        book = dict(self.orders)
        for order_id, state in self.before.items():
            if state is None:
                book.pop(order_id, None)
            else:
                book[order_id] = state
        stop = min([reset for reset in resets if reset > t], default=None)
        lines = [[frame for frame in self.case.lines["p%d%s" % (self.config.partition, side)]
                  if stop is None or frame.t_ns < stop] for side in "ab"]
        arbitration = Arbitration(self.config, lines[0], lines[1],
                                  start=None if self.covered is None else self.covered + 1)
        self.ops = arbitration.ops
        self.position = 0
        self.full = FullBook()
        self.full.orders = book
        self.gaps.append((first, last, arbitration.start))


def compare_books(held, expected, limit=3):
    if held == expected:
        return []
    missing = sorted(order_id for order_id in expected if order_id not in held)
    extra = sorted(order_id for order_id in held if order_id not in expected)
    wrong = sorted(order_id for order_id in expected if order_id in held and held[order_id] != expected[order_id])
    lines = []
    if missing:
        lines.append("%d orders missing, first %s" % (len(missing), missing[:limit]))
    if extra:
        lines.append("%d orders extra, first %s" % (len(extra), extra[:limit]))
    for order_id in wrong[:limit]:
        lines.append("order %d held as %s, expected %s" % (order_id, held[order_id], expected[order_id]))
    return lines


# TOP-LEVEL CHECK

def split_frames(frames, config):
    """Separate an output's frames into conflated and snapshot frames."""
    group, port = snapshot_address(config)
    conflated, snapshot = [], []
    for frame in frames:
        (snapshot if snapshot_frame(frame.data, group, port) else conflated).append(frame)
    return conflated, snapshot


def join_times(events, limit=10):
    """Moments to start a joiner: before the first cycle, at and inside cycles, and right after interval ends."""
    starts, ends, interval_ends = [], [], []
    for t, kind, _, raw in events:
        if kind == "S" and raw[0] == 0x18:
            starts.append(t)
        elif kind == "S" and raw[0] == 0x19:
            ends.append(t)
        elif kind == "C" and raw[0] == 0x15:
            interval_ends.append(t)
    times = [0]
    for start, end in zip(starts, ends):
        times += [start, (start + end) // 2]
    for t in interval_ends[:4]:
        times.append(t + 1)
    return sorted(set(times))[:limit]


def tx_resets(case):
    """Soft tx resets of a case as (asserted, released, event), from the SPI writes of RESET."""
    found = []
    for event in case.events:
        if event.get("type") == "reset" and event.get("domain") == "tx":
            t_ns, hold_ns = int(event["t_ns"]), int(event.get("for_ns", 1000))
            found.append((t_ns + SPI_WRITE_NS, reset_release_ns(t_ns, hold_ns), event))
    return found


def check_joiners(report, case, tag, config, outputs, snapshot, wanted=0):
    """Late joiners on one partition's output against a subscriber that has the feed from its start."""
    frames_a, frames_b = snapshot
    if [frame.data for frame in frames_a] != [frame.data for frame in frames_b]:
        report.fail("%s: the snapshot frames on A and B differ" % tag)
    group, port = snapshot_address(config)
    resets = tx_resets(case)
    stream = SnapshotStream(tag, config.partition_id, group, port, config.out_src_ip, config.out_src_mac,
                            config.max_msgs, [(asserted, released) for asserted, released, _ in resets])
    events = []
    for output in outputs:
        if output.frame.count == 0:
            continue
        for index, raw in enumerate(output.messages):
            events.append((output.t_ns, "C", output.frame.seq + index, raw))
    for frame in frames_a:
        for snap_seq, raw in stream.frame(frame.t_ns, frame.data):
            events.append((frame.t_ns, "S", snap_seq, raw))
    events.sort(key=lambda event: event[0])
    for problem in stream.problems:
        report.fail(problem)

    # A case can mark a tx reset that must discard snapshot frames, so that it fails once it no longer does
    for asserted, released, event in resets:
        if config.partition in event.get("snapshot_loss", ()) and \
                not any(reset == (asserted, released) for reset, _, _ in stream.gaps):
            report.fail("%s: the tx reset from %d to %d ns left no gap in the snapshot sequence, the case "
                        "expects one" % (tag, asserted, released))
    for (asserted, _), first, missing in stream.gaps:
        report.note("%s: the tx reset at %d ns discarded snapshot messages %d to %d"
                    % (tag, asserted, first, first + missing - 1))

    times = join_times(events)
    joiners = [LateJoiner("%s joiner from %d ns" % (tag, t)) for t in times]
    reference = Reference(case, config)
    skipped = 0
    failed = set()
    unknown = set()
    for t, kind, seq, raw in events:
        if kind == "C":
            reference.message(t, seq, raw)
        for start, joiner in zip(times, joiners):
            if t < start:
                continue
            if kind == "C":
                joiner.conflated(seq, raw)
            else:
                problem = joiner.snapshot(seq, raw)
                if problem:
                    report.fail("%s: %s" % (joiner.name, problem))
            if kind != "C" or raw[0] != CT_INTERVAL or not joiner.live or joiner.name in failed:
                continue
            if not reference.known:
                if reference.unknown not in unknown:
                    unknown.add(reference.unknown)
                    report.fail("%s: joiners are not compared after conflated messages %d to %d, because no interval "
                                "end since the core reset had covered any input, so the book is not known"
                                % ((tag,) + reference.unknown))
                skipped += 1
                continue
            joiner.compared += 1
            lines = compare_books(joiner.orders, reference.book)
            if lines:
                failed.add(joiner.name)
                report.fail("%s: interval end %d (sequence %d): %s"
                            % (joiner.name, Conflated(raw).interval, seq, "; ".join(lines)))

    for first, last, start in reference.gaps:
        if start is not None:
            report.note("%s: conflated messages %d to %d not received, joiners compared after them with the full "
                        "book, taking the input from sequence %d" % (tag, first, last, start))
    live = sum(1 for joiner in joiners if joiner.live)
    if live < wanted:
        report.fail("%s: %d of %d joiners completed a snapshot cycle, the case asks for %d"
                    % (tag, live, len(joiners), wanted))
    report.note("%s: %d snapshot cycles ended, %d given up, %d cut by a tx reset, %d order messages; %d of %d "
                "joiners live, %d cycles dropped by joiners, %d joiners started again at a conflated gap, %d books "
                "compared at interval ends, %d not compared"
                % (tag, stream.cycles_ended, stream.restarts, stream.cycles_cut, stream.orders, live, len(joiners),
                   sum(joiner.cycles_dropped for joiner in joiners),
                   sum(1 for joiner in joiners if joiner.conflated_gaps),
                   sum(joiner.compared for joiner in joiners), skipped))
