import argparse
import copy
import json
import os
import sys

from .arbiter import Arbitration, accept
from .book import FullBook, Subscriber, compare
from .case import Case, CaseError, read_frames, read_json
from .engine import Engine, packets
from . import joiner
from .feed import CT_ADD, CT_HEARTBEAT, CT_INTERVAL, CT_REPLACE, HEADER_BYTES, MSG_BYTES, PAYLOAD_OFFSET, \
    Conflated, Frame
from .registers import COUNTERS, counter_address

SKEW_LIMIT_NS = 1000
CORE_HZ = 90e6
RESTART_LOOKBACK_NS = 200000
RESTART_WINDOW_NS = 2000000     # reset pulse, settings copy and the first packets after it
SHOWN_PER_PARTITION = 20

# A tx reset loses the frame on the wire, the frames complete in the TX FIFO
# and the rest of the frame being written. The FIFO's 8,192 words are counted
# as messages with no headers, and two frames cover the part of the wire frame
# already read out and the rest of the frame being written.
TX_FIFO_MSGS = 8192 * 4 // MSG_BYTES
MAX_FRAME_MSGS = 279
RESET_MARGIN_NS = joiner.RESET_MARGIN_NS


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


class OutputFrame:
    __slots__ = ("t_ns", "frame", "messages")

    def __init__(self, t_ns, frame, messages):
        self.t_ns = t_ns
        self.frame = frame
        self.messages = messages


# FRAMES ON THE WIRE

def check_pair(report, tag, frames_a, frames_b):
    """A and B must carry the same good frames within the skew limit."""
    if len(frames_a) != len(frames_b):
        report.fail("%s: output A has %d frames, B has %d" % (tag, len(frames_a), len(frames_b)))
    worst = 0
    for index, (frame_a, frame_b) in enumerate(zip(frames_a, frames_b)):
        if frame_a.data != frame_b.data:
            report.fail("%s: frame %d differs between A and B" % (tag, index))
        worst = max(worst, abs(frame_a.t_ns - frame_b.t_ns))
    if worst >= SKEW_LIMIT_NS:
        report.fail("%s: A/B skew reaches %d ns" % (tag, worst))
    for name, frames in (("A", frames_a), ("B", frames_b)):
        for index, frame in enumerate(frames):
            if frame.flags != "1":
                report.fail("%s: output %s frame %d at %d ns has a bad FCS" % (tag, name, index, frame.t_ns))


def check_header(report, tag, index, frame, config):
    """Ethernet, IPv4, UDP and feed header fields of one output frame."""
    parsed = Frame(frame.data)
    where = "%s: frame %d at %d ns" % (tag, index, frame.t_ns)
    if parsed.error:
        report.fail("%s: %s" % (where, parsed.error))
        return None
    problems = []
    if parsed.dst_mac != config.out_dst_mac:
        problems.append("destination MAC %s" % parsed.dst_mac.hex(":"))
    if parsed.src_mac != config.out_src_mac:
        problems.append("source MAC %s" % parsed.src_mac.hex(":"))
    if parsed.ethertype != 0x0800:
        problems.append("ethertype 0x%04x" % parsed.ethertype)
    if (parsed.version_ihl, parsed.tos, parsed.ident, parsed.frag, parsed.ttl, parsed.protocol) != \
            (0x45, 0, 0, 0x4000, 16, 17):
        problems.append("IPv4 version/IHL 0x%02x TOS %d ID %d flags 0x%04x TTL %d protocol %d" % (
            parsed.version_ihl, parsed.tos, parsed.ident, parsed.frag, parsed.ttl, parsed.protocol))
    if not parsed.ip_checksum_ok():
        problems.append("IPv4 header checksum")
    if parsed.src_ip != config.out_src_ip or parsed.dst_ip != config.out_group:
        problems.append("IP addresses %08x to %08x" % (parsed.src_ip, parsed.dst_ip))
    if parsed.dst_port != config.out_port:
        problems.append("UDP port %d" % parsed.dst_port)
    if parsed.udp_sum != 0:
        problems.append("UDP checksum not zero")
    if parsed.udp_length != parsed.expected_udp_length():
        problems.append("UDP length %d for %d messages" % (parsed.udp_length, parsed.count))
    if parsed.ip_length != parsed.udp_length + 20:
        problems.append("IPv4 total length %d" % parsed.ip_length)
    if len(frame.data) != PAYLOAD_OFFSET + parsed.udp_length - 8:
        problems.append("frame length %d" % len(frame.data))
    if parsed.partition != config.partition_id:
        problems.append("partition ID %d" % parsed.partition)
    if parsed.count > config.max_msgs:
        problems.append("%d messages, MAX_MSGS is %d" % (parsed.count, config.max_msgs))
    if problems:
        report.fail("%s: %s" % (where, ", ".join(problems)))
    count = max(parsed.count, 1)
    start = PAYLOAD_OFFSET + HEADER_BYTES
    if len(frame.data) < start + MSG_BYTES * count:
        return None
    messages = [frame.data[start + MSG_BYTES * i:start + MSG_BYTES * (i + 1)] for i in range(count)]
    return OutputFrame(frame.t_ns, parsed, messages)


# CONFLATED STREAM

class SegmentChecker:
    """Checks the output of one partition between two core resets.

    ``resets`` lists the tx resets as (asserted, released) in ns. A gap in the
    conflated sequence numbers passes only where one of them discarded the
    frames in the TX FIFO. The messages after it are still compared with the
    model, and the subscriber goes on with the orders of the lost messages
    marked stale.
    """

    def __init__(self, report, tag, config, arbitration, final, resets=()):
        self.report = report
        self.tag = tag
        self.config = config
        self.ops = arbitration.ops
        self.input_last = arbitration.last_seq()
        self.final = final
        self.resets = sorted(resets)
        self.position = 0
        self.engine = Engine(config)
        self.full = FullBook()
        self.subscriber = Subscriber(strict=True)
        self.next_seq = 1
        self.interval = 0
        self.last_covered = None
        self.intervals_checked = 0
        self.interval_first = 1         # first sequence number of the open interval
        self.received = {}              # sequence number to message, from interval_first on
        self.frames_seen = []           # (sequence, feed header) of the open interval's frames
        self.lost = []                  # (first, last) sequence numbers lost at a tx reset
        self.ends_lost = 0              # interval ends lost in the current gap
        self.last_t = None
        self.gaps = []                  # (reset, first missing, messages lost, interval ends lost)
        self.stale = None               # orders whose last message was lost, from the first gap on
        self.broken = False
        self.damaged = []               # (sequence, order ID) of records the flush finds uncorrectable
        self.dropped = []

    def fail(self, text):
        self.report.fail("%s: %s" % (self.tag, text))

    # SEQUENCE

    def reset_gap(self, output):
        """Accept a gap before ``output`` if a tx reset explains it."""
        frame = output.frame
        missing = (frame.seq - self.next_seq) & 0xFFFFFFFFFFFFFFFF
        frame_msgs = min(max(self.config.max_msgs, 1), MAX_FRAME_MSGS)
        if not 0 < missing <= TX_FIFO_MSGS + 2 * frame_msgs:
            return False
        for asserted, released in self.resets:
            before = self.last_t is None or self.last_t < asserted + RESET_MARGIN_NS
            if before and output.t_ns > released - RESET_MARGIN_NS:
                break
        else:
            return False

        ends = frame.word12 - self.interval
        if not 0 <= ends <= 1:
            self.fail("frame at %d ns is marked interval %d after a gap at a tx reset, the checker can place "
                      "one lost interval end, not %d" % (output.t_ns, frame.word12, ends))
            self.broken = True
        self.gaps.append(((asserted, released), self.next_seq, missing, ends))
        self.lost.append((self.next_seq, frame.seq - 1))
        self.ends_lost = ends
        self.next_seq = frame.seq
        if self.stale is None:
            self.stale = set()
        return True

    def is_lost(self, seq):
        return any(first <= seq <= last for first, last in self.lost)

    def frame(self, output):
        if self.broken:
            return
        frame = output.frame
        heartbeat = frame.count == 0
        if frame.seq != self.next_seq and not self.reset_gap(output):
            if heartbeat:
                self.fail("heartbeat at %d ns carries sequence %d, expected %d"
                          % (output.t_ns, frame.seq, self.next_seq))
            else:
                self.fail("frame at %d ns starts at sequence %d, expected %d"
                          % (output.t_ns, frame.seq, self.next_seq))
        if self.broken:
            return
        self.last_t = output.t_ns
        if heartbeat:
            if output.messages[0][0] != CT_HEARTBEAT:
                self.fail("frame at %d ns has count 0 but message type 0x%02x"
                          % (output.t_ns, output.messages[0][0]))
            return
        self.next_seq = frame.seq + frame.count
        if frame.word12 != self.interval + self.ends_lost:
            self.fail("frame at %d ns is marked interval %d, expected %d"
                      % (output.t_ns, frame.word12, self.interval + self.ends_lost))
        for index, message in enumerate(output.messages):
            if message[0] == CT_INTERVAL and index != len(output.messages) - 1:
                self.fail("frame at %d ns continues after an interval end" % output.t_ns)
            self.received[frame.seq + index] = message
        self.frames_seen.append((frame.seq, output.frame.data[PAYLOAD_OFFSET:PAYLOAD_OFFSET + HEADER_BYTES]))
        if output.messages[-1][0] == CT_INTERVAL:
            self.close_interval(self.next_seq - 1)

    # MODEL

    def advance(self, last):
        """Apply the input operations that an interval covering ``last`` contains."""
        ops = self.ops
        while self.position < len(ops) and ops[self.position].seq <= last:
            op = ops[self.position]
            if op.last > last:
                self.fail("interval %d ends at sequence %d inside a gap of %d to %d"
                          % (self.interval, last, op.seq, op.last))
            self.engine.apply(op)
            self.full.apply(op)
            self.position += 1

    def close_interval(self, end_seq):
        end = Conflated(self.received[end_seq])
        if self.last_covered is not None and end.last_seq < self.last_covered:
            self.fail("interval %d covers up to %d, before the previous interval's %d"
                      % (self.interval, end.last_seq, self.last_covered))
        if self.input_last is not None and end.last_seq > self.input_last:
            self.fail("interval %d covers up to %d, past the last input sequence %d"
                      % (self.interval, end.last_seq, self.input_last))

        if self.ends_lost:
            first = end_seq - end.count
            self.place_lost_end(first, end_seq, end)
        else:
            self.advance(end.last_seq)
            self.damage(end.last_seq)
            first_seq, expected = self.engine.seal(end.last_seq, end.flags)
            for order_id in self.engine.dropped:
                self.full.orders.pop(order_id, None)
                self.dropped.append(order_id)
            self.judge(first_seq, expected, end_seq)
        self.last_covered = end.last_seq

    def damage(self, last_seq):
        """Mark the records that a case names as uncorrectable in the interval covering their sequence."""
        for seq, order_id in [entry for entry in self.damaged if entry[0] <= last_seq]:
            self.damaged.remove((seq, order_id))
            if not self.engine.damage(order_id):
                self.fail("interval %d: order %d is named as damaged but has no record in it"
                          % (self.interval, order_id))

    def matches(self, first_seq, expected, last_seq):
        """True when the received messages from first_seq to last_seq agree with expected."""
        if last_seq - first_seq + 1 != len(expected):
            return False
        return all(self.is_lost(first_seq + index) or self.received.get(first_seq + index) == want
                   for index, want in enumerate(expected))

    def place_lost_end(self, first_next, end_seq, end):
        """Find the boundary of an interval whose end was lost in a gap.

        Interval k's messages run from interval_first to first_next - 1. The
        boundary is the operation after which a seal gives that many messages
        that agree with what was received, and after which interval k + 1
        sealed at its own end agrees too.
        """
        count = first_next - self.interval_first
        trial = copy.deepcopy(self.engine)
        position = self.position
        bound = self.last_covered or 0
        found = None
        while True:
            size = len(trial.pending) + (trial.interval == 0) + bool(trial.gaps) + 1
            if size == count:
                sealed = copy.deepcopy(trial)
                first_seq, expected = sealed.seal(bound)
                if first_seq == self.interval_first and self.matches(first_seq, expected, first_next - 1):
                    after = position
                    while after < len(self.ops) and self.ops[after].seq <= end.last_seq:
                        sealed.apply(self.ops[after])
                        after += 1
                    next_first, next_expected = sealed.seal(end.last_seq, end.flags)
                    if self.matches(next_first, next_expected, end_seq):
                        found = (position, bound, expected, next_expected)
                        break
            if position >= len(self.ops) or self.ops[position].seq > end.last_seq:
                break
            trial.apply(self.ops[position])
            bound = self.ops[position].last
            position += 1
        if found is None:
            self.fail("interval %d: no boundary up to sequence %d gives its %d messages and the %d of interval "
                      "%d as received around the gap" % (self.interval, end.last_seq, count,
                                                         end_seq - first_next + 1, self.interval + 1))
            self.broken = True
            return

        position, bound, expected, next_expected = found
        self.report.note("%s: the end of interval %d was lost, its boundary placed after sequence %d"
                         % (self.tag, self.interval, bound))
        self.advance(bound)
        self.engine.seal(bound)
        self.judge(self.interval_first, expected, first_next - 1, book=False)
        self.advance(end.last_seq)
        self.engine.seal(end.last_seq, end.flags)
        self.judge(first_next, next_expected, end_seq)
        self.ends_lost = 0

    # JUDGING AN INTERVAL

    def judge(self, first_seq, expected, end_seq, book=True):
        """Compare one interval's frames and messages with the model and apply them to the subscriber.

        The unit's messages run from interval_first to end_seq, and first_seq
        is where the model numbers them.
        """
        expected_payloads = packets(self.config, self.interval, first_seq, expected)
        headers = {first_seq + index * self.config.max_msgs: payload[:HEADER_BYTES]
                   for index, payload in enumerate(expected_payloads)}
        start = self.interval_first
        seen = [(seq, header) for seq, header in self.frames_seen if start <= seq <= end_seq]
        lost_frames = sum(1 for seq in headers if self.is_lost(seq))
        if len(seen) + lost_frames != len(headers):
            self.fail("interval %d was sent in %d frames, the model gives %d"
                      % (self.interval, len(seen) + lost_frames, len(headers)))
        else:
            for index, (seq, header) in enumerate(seen):
                if headers.get(seq) != header:
                    self.fail("interval %d frame %d: feed header differs from the model" % (self.interval, index))

        actual = [self.received.get(seq) for seq in range(start, end_seq + 1)]
        lost = [self.is_lost(seq) for seq in range(start, end_seq + 1)]
        self.compare_messages(actual, expected, "interval %d" % self.interval, lost)

        # Orders of the lost messages are stale until a later message names them
        if self.stale is not None:
            for index, want in enumerate(expected):
                if index < len(lost) and lost[index]:
                    order_id = getattr(Conflated(want), "order_id", None)
                    if order_id is not None:
                        self.stale.add(order_id)
        stale = set(self.stale or ())
        for index in range(min(len(actual), len(expected))):
            if lost[index] or actual[index] is None:
                continue
            message = Conflated(actual[index])
            for problem in self.subscriber.apply(message):
                # Records behind an uncorrectable one are popped from the tail backwards
                if message.type in (CT_ADD, CT_REPLACE) and message.order_id in self.engine.reordered:
                    continue
                if not self.excused(message, stale):
                    self.fail("interval %d: subscriber: %s" % (self.interval, problem))
            if self.stale is not None:
                self.stale.discard(getattr(message, "order_id", None))
        if book:
            self.judge_book(end_seq)

        for seq in range(start, end_seq + 1):
            self.received.pop(seq, None)
        self.frames_seen = [(seq, header) for seq, header in self.frames_seen if seq > end_seq]
        self.interval_first = end_seq + 1
        self.interval += 1
        self.intervals_checked += 1

    def excused(self, message, stale):
        """A subscriber problem that a lost message explains."""
        order_id = getattr(message, "order_id", None)
        if order_id in stale:
            return True
        if self.stale is None or message.type not in (CT_ADD, CT_REPLACE):
            return False
        # Orders that the subscriber holds behind a placed one must all be stale
        members = self.subscriber.levels.get((message.side, message.price), [])
        behind = [other for stamp, other in members if (stamp, other) > (message.stamp, order_id)]
        return bool(behind) and all(other in stale for other in behind)

    def judge_book(self, end_seq):
        held, full = self.subscriber.orders, self.full.orders
        last = self.last_covered if self.last_covered is not None else 0
        end = Conflated(self.received[end_seq]) if end_seq in self.received else None
        covered = end.last_seq if end is not None else last
        if self.stale is None:
            for line in compare(held, full):
                self.fail("interval %d (to sequence %d): book differs: %s" % (self.interval, covered, line))
            return
        # After a gap the book may differ only in orders whose last message was lost
        differing = {order_id for order_id in set(held) | set(full) if held.get(order_id) != full.get(order_id)}
        unexplained = differing - self.stale
        if unexplained:
            for line in compare({order_id: held[order_id] for order_id in unexplained if order_id in held},
                                {order_id: full[order_id] for order_id in unexplained if order_id in full}):
                self.fail("interval %d (to sequence %d): book differs outside the lost messages: %s"
                          % (self.interval, covered, line))

    def compare_messages(self, actual, expected, where, lost=None):
        lost = lost or [False] * len(actual)
        for index, (got, want) in enumerate(zip(actual, expected)):
            if lost[index]:
                continue
            if got is None:
                self.fail("%s message %d: not received and not inside a gap, model gives %s"
                          % (where, index, Conflated(want).describe()))
                return
            if got != want:
                self.fail("%s message %d: unit sent %s, model gives %s"
                          % (where, index, Conflated(got).describe(), Conflated(want).describe()))
                return
        if len(actual) > len(expected):
            extra = actual[len(expected)]
            self.fail("%s: unit sent %d messages, model gives %d, first extra: %s"
                      % (where, len(actual), len(expected),
                         "lost in a gap" if extra is None else Conflated(extra).describe()))
        elif len(actual) < len(expected):
            self.fail("%s: unit sent %d messages, model gives %d, first missing: %s"
                      % (where, len(actual), len(expected), Conflated(expected[len(actual)]).describe()))

    def finish(self):
        """Handle what follows the segment's last interval end."""
        if self.broken:
            return
        trailing = [self.received.get(seq) for seq in range(self.interval_first, self.next_seq)]
        if self.ends_lost and self.final:
            self.fail("the run ended before an interval end after the lost end of interval %d" % self.interval)
            return
        if trailing and not self.final:
            self.report.note("%s: %d messages of a flush cut off by the core reset were not compared"
                             % (self.tag, len(trailing)))
        elif trailing:
            # The run ended inside a flush. Compare it as a prefix of an interval covering all input.
            self.advance(self.input_last if self.input_last is not None else -1)
            first_seq, expected = self.engine.seal(0)
            lost = [self.is_lost(seq) for seq in range(self.interval_first, self.next_seq)]
            self.compare_messages(trailing, expected[:min(len(trailing), len(expected) - 1)],
                                  "unfinished interval %d" % self.interval, lost)
            self.report.note("%s: run ended inside the flush of interval %d, %d messages compared as a prefix"
                             % (self.tag, self.interval, len(trailing)))
        if not self.final:
            return
        if self.intervals_checked == 0:
            self.fail("no interval end was sent")
        elif self.ops and (self.last_covered is None or self.last_covered < self.input_last):
            self.fail("input runs to sequence %d, the last interval end covers %s"
                      % (self.input_last, self.last_covered))


def split_output(frames, resets):
    """Cut the output at each core reset, where the conflated sequence restarts at 1."""
    segments = [[]]
    pending = list(resets)
    for output in frames:
        if pending and output.t_ns >= pending[0] and output.frame.seq == 1:
            pending.pop(0)
            segments.append([])
        segments[-1].append(output)
    return segments, len(pending)


def check_partition(report, case, out_dir, partition, image="shipping"):
    tag = "p%d" % partition
    config = case.configs[partition]
    raw = {}
    snapshot = {}
    for side in "ab":
        line = "%s%s" % (tag, side)
        frames = read_frames(os.path.join(out_dir, line + ".txt"), 0, output=True)
        raw[side], snapshot[side] = joiner.split_frames(frames, config)
    check_pair(report, tag, raw["a"], raw["b"])
    if image != "upgrade" and (snapshot["a"] or snapshot["b"]):
        report.fail("%s: the shipping image sent %d snapshot frames" % (tag, len(snapshot["a"])))

    outputs = []
    for index, frame in enumerate(raw["a"]):
        output = check_header(report, tag, index, frame, config)
        if output is not None:
            outputs.append(output)
    if not config.enabled:
        if outputs:
            report.fail("%s: partition is disabled but sent %d frames" % (tag, len(outputs)))
        return

    tx_resets = joiner.tx_resets(case)
    resets = [t_ns for t_ns, _ in case.restarts(partition)]
    damaged = [entry for entry in read_json(os.path.join(case.path, "case.json")).get("damaged_records", [])
               if entry["partition"] == partition]
    segments, missing = split_output(outputs, resets)
    if missing:
        report.fail("%s: %d resets or disables were not followed by a restart at sequence 1" % (tag, missing))
    bounds = [None] + resets[:len(segments) - 1] + [None]
    pinned = read_json(os.path.join(case.path, "case.json")).get("restart_seq", {}).get(tag, [])
    gaps = []
    for number, frames in enumerate(segments):
        start, stop = bounds[number], bounds[number + 1]
        segment_tag = tag if len(segments) == 1 else "%s segment %d" % (tag, number)
        if start is None:
            candidates = [None]
            earliest = None
        else:
            earliest = start - RESTART_LOOKBACK_NS
            candidates = restart_candidates(config, case, tag, earliest, start)
            # A case whose input leaves no doubt gives the restart point itself
            if number <= len(pinned):
                candidates = [pinned[number - 1]]

        def inside(frame):
            return (earliest is None or frame.t_ns >= earliest) and (stop is None or frame.t_ns < stop)

        lines = ([frame for frame in case.lines[tag + "a"] if inside(frame)],
                 [frame for frame in case.lines[tag + "b"] if inside(frame)])
        best = None
        for candidate in candidates:
            trial = Report()
            arbitration = Arbitration(config, lines[0], lines[1], start=candidate)
            if arbitration.worst_lag_ns * 2 > config.gap_timeout_cycles * 1e9 / CORE_HZ:
                trial.fail("%s: case input is not timing-free, a message arrives %d ns after a later one"
                           % (segment_tag, arbitration.worst_lag_ns))
            checker = SegmentChecker(trial, segment_tag, config, arbitration, stop is None,
                                     [(asserted, released) for asserted, released, _ in tx_resets])
            if damaged and not emulated_output(out_dir):
                checker.damaged = [(entry["seq"], entry["order"]) for entry in damaged]
            for output in frames:
                checker.frame(output)
            checker.finish()
            if best is None or len(trial.failures) < len(best[0].failures):
                best = (trial, checker, arbitration, candidate)
            if not trial.failures:
                break
        trial, checker, arbitration, candidate = best
        report.failures.extend(trial.failures)
        report.notes.extend(trial.notes)
        if start is not None:
            report.note("%s: after the reset or enable the unit restarted at sequence %s (%d candidates)"
                        % (segment_tag, candidate, len(candidates)))
        report.note("%s: %d intervals checked, input to sequence %s, %d heartbeat frames skipped"
                    % (segment_tag, checker.intervals_checked, arbitration.last_seq(),
                       sum(1 for output in frames if output.frame.count == 0)))
        gaps += checker.gaps
        if damaged and start is None:
            check_damage(report, out_dir, segment_tag, partition, damaged, checker)
        for (asserted, _), first, lost, ends in checker.gaps:
            report.note("%s: the tx reset at %d ns discarded conflated messages %d to %d, %d interval ends among "
                        "them" % (segment_tag, asserted, first, first + lost - 1, ends))
        if checker.stale is not None:
            report.note("%s: %d orders still stale at the last interval end, the subscriber's book differs in %d"
                        % (segment_tag, len(checker.stale), sum(
                            1 for order_id in set(checker.subscriber.orders) | set(checker.full.orders)
                            if checker.subscriber.orders.get(order_id) != checker.full.orders.get(order_id))))

    # A case can mark a tx reset that must discard conflated frames, so that it fails once it no longer does.
    # The reference model's emulated output does not model a tx reset, so there the mark is only noted.
    emulated = emulated_output(out_dir)
    for asserted, released, event in tx_resets:
        if partition in event.get("conflated_loss", ()) and \
                not any(reset == (asserted, released) for reset, _, _, _ in gaps):
            if emulated:
                report.note("%s: the tx reset from %d to %d ns is marked conflated_loss, not enforced on "
                            "emulated output" % (tag, asserted, released))
                continue
            report.fail("%s: the tx reset from %d to %d ns left no gap in the conflated sequence, the case expects "
                        "one" % (tag, asserted, released))
    if image == "upgrade":
        joiner.check_joiners(report, case, tag, config, outputs, (snapshot["a"], snapshot["b"]),
                             case.joiners)


def check_damage(report, out_dir, tag, partition, damaged, checker):
    """Every named record dropped by the flush, counted in ECC_FATAL, and later messages on it refused."""
    if emulated_output(out_dir):
        report.note("%s: %d damaged records named, not enforced on emulated output" % (tag, len(damaged)))
        return
    for seq, order_id in checker.damaged:
        report.fail("%s: order %d is named as damaged after sequence %d, which no interval end covers"
                    % (tag, order_id, seq))
    registers = register_map(read_json(os.path.join(out_dir, "summary.json")))
    # ECC_FATAL counts uncorrectable reads, and the flush may read a damaged
    # slot once for each pop of its level until the slot is freed.
    fatal = registers.get(counter_address(partition, "ecc_fatal"))
    if fatal is None or fatal < len(checker.dropped):
        report.fail("%s: counter ecc_fatal is %s, below the %d damaged records dropped"
                    % (tag, fatal, len(checker.dropped)))
    errors = checker.engine.counters["protocol_errors"]
    if registers.get(counter_address(partition, "protocol_errors")) != errors:
        report.fail("%s: counter protocol_errors is %s, the model with %d damaged records dropped gives %d"
                    % (tag, registers.get(counter_address(partition, "protocol_errors")), len(checker.dropped),
                       errors))


def emulated_output(out_dir):
    """True when the output was written by the reference model's emulator, not by a testbench."""
    path = os.path.join(out_dir, "summary.json")
    if not os.path.exists(path):
        return False
    with open(path) as handle:
        return bool(json.load(handle).get("emulated", False))


def restart_candidates(config, case, tag, earliest, reset_ns):
    """Sequence numbers at which the unit may restart after a core reset.

    The receive FIFOs are cleared by the core reset, and frames that arrive
    before the partition has its settings again are dropped, so the restart
    point is any packet from shortly before the reset up to the first one
    after the restart window.
    """
    found = []
    after = None
    for line in (0, 1):
        for frame in case.lines[tag + "ab"[line]]:
            if frame.t_ns < earliest:
                continue
            packet, _ = accept(frame, config, line)
            if packet is None or packet.count == 0:
                continue
            if frame.t_ns < reset_ns + RESTART_WINDOW_NS:
                found.append((frame.t_ns, packet.seq))
            elif after is None or frame.t_ns < after[0]:
                after = (frame.t_ns, packet.seq)
    if after is not None:
        found.append(after)
    candidates = []
    for _, seq in sorted(found):
        if seq not in candidates:
            candidates.append(seq)
    return candidates or [None]


# SUMMARY AND COUNTERS

def register_map(summary):
    registers = summary.get("registers", {})
    if isinstance(registers, dict):
        return {int(str(address), 0): int(value) for address, value in registers.items()}
    return {int(address): int(value) for address, value in registers}


def check_irq_falls(report, windows, summary):
    """Each window (high_from, earliest, latest) needs irq_n high from high_from and a fall from earliest to latest.

    The testbench's own expect_irq accepts a line that is already low, so it
    cannot tell a fall that came too early.
    """
    if not windows:
        return
    if summary.get("emulated"):
        report.note("irq: %d expected irq_n falls not checked on emulated output" % len(windows))
        return
    falls, rises = summary.get("irq_n_falls_ns"), summary.get("irq_n_rises_ns")
    if not isinstance(falls, list) or not isinstance(rises, list):
        report.fail("irq: summary.json has no irq_n_falls_ns and irq_n_rises_ns, the falls cannot be checked")
        return
    edges = sorted([(int(t_ns), 0) for t_ns in falls] + [(int(t_ns), 1) for t_ns in rises])

    def level(t_ns):
        before = [high for edge_ns, high in edges if edge_ns <= t_ns]
        return before[-1] if before else 1

    for high_from, earliest, latest in windows:
        early = [t_ns for t_ns in falls if high_from < t_ns < earliest]
        if not level(high_from):
            report.fail("irq: irq_n is already low at %d ns, expected high until %d ns" % (high_from, earliest))
        elif early:
            report.fail("irq: irq_n fell at %d ns, %d ns before the earliest allowed fall at %d ns"
                        % (early[0], earliest - early[0], earliest))
        elif not any(earliest <= t_ns <= latest for t_ns in falls):
            report.fail("irq: irq_n did not fall between %d and %d ns" % (earliest, latest))


def check_summary(report, case, out_dir):
    summary = read_json(os.path.join(out_dir, "summary.json"))
    if not isinstance(summary, dict):
        raise CaseError("summary.json is not an object")
    if summary.get("error"):
        report.fail("testbench error: %s" % summary["error"])
    windows = read_json(os.path.join(case.path, "case.json")).get("expect_irq_fall", [])
    check_irq_falls(report, windows, summary)
    for partition, skew in (summary.get("skew_ns") or {}).items():
        if skew >= SKEW_LIMIT_NS:
            report.fail("%s: testbench reports A/B skew of %s ns" % (partition, skew))
    if not case.expect:
        return
    try:
        registers = register_map(summary)
    except (TypeError, ValueError) as error:
        raise CaseError("summary.json registers: %s" % error)
    for key, value in sorted(case.expect.items()):
        partitions = (0, 1)
        name = key
        if "." in key:
            prefix, name = key.split(".", 1)
            partitions = (int(prefix[1:]),)
        if name not in COUNTERS:
            report.fail("expect: unknown counter %s" % key)
            continue
        addresses = [counter_address(partition, name) for partition in partitions]
        if any(address not in registers for address in addresses):
            report.fail("expect: counter %s not in summary.json" % key)
            continue
        total = sum(registers[address] for address in addresses)
        if total != value:
            report.fail("expect: counter %s is %d, expected %d" % (key, total, value))


def run(case_dir, out_dir, image="shipping"):
    report = Report()
    try:
        case = Case(case_dir)
        for partition in (0, 1):
            check_partition(report, case, out_dir, partition, image)
        check_summary(report, case, out_dir)
    except CaseError as error:
        report.fail(str(error))
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m mboref.check",
                                     description="Check a testbench run against the reference model.")
    parser.add_argument("case", help="case directory")
    parser.add_argument("out", help="testbench output directory")
    parser.add_argument("-v", "--verbose", action="store_true", help="print notes as well")
    parser.add_argument("--image", choices=("shipping", "upgrade"), default="shipping",
                        help="the image that produced the output")
    args = parser.parse_args(argv)

    report = run(args.case, args.out, args.image)
    shown = {}
    for failure in report.failures:
        key = failure.split(":", 1)[0]
        shown[key] = shown.get(key, 0) + 1
        if shown[key] <= SHOWN_PER_PARTITION:
            print("FAIL " + failure)
    for key, count in shown.items():
        if count > SHOWN_PER_PARTITION:
            print("FAIL %s: %d more failures not shown" % (key, count - SHOWN_PER_PARTITION))
    if args.verbose:
        for note in report.notes:
            print("note " + note)
    name = os.path.basename(os.path.normpath(args.case))
    if report.failures:
        print("%s: %d checks failed" % (name, len(report.failures)))
        return 1
    print("%s: all checks passed" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
