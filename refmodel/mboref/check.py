import argparse
import os
import sys

from .arbiter import Arbitration, accept
from .book import FullBook, Subscriber, compare
from .case import Case, CaseError, read_frames, read_json
from .engine import Engine, packets
from . import joiner
from .feed import CT_HEARTBEAT, CT_INTERVAL, HEADER_BYTES, MSG_BYTES, PAYLOAD_OFFSET, Conflated, Frame
from .registers import COUNTERS, counter_address

SKEW_LIMIT_NS = 1000
CORE_HZ = 90e6
RESTART_LOOKBACK_NS = 200000
RESTART_WINDOW_NS = 2000000     # reset pulse, settings copy and the first packets after it
SHOWN_PER_PARTITION = 20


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
    """Checks the output of one partition between two core resets."""

    def __init__(self, report, tag, config, arbitration, final):
        self.report = report
        self.tag = tag
        self.config = config
        self.ops = arbitration.ops
        self.input_last = arbitration.last_seq()
        self.final = final
        self.position = 0
        self.engine = Engine(config)
        self.full = FullBook()
        self.subscriber = Subscriber(strict=True)
        self.next_seq = 1
        self.interval = 0
        self.last_covered = None
        self.pending_frames = []
        self.intervals_checked = 0

    def fail(self, text):
        self.report.fail("%s: %s" % (self.tag, text))

    def frame(self, output):
        frame = output.frame
        if frame.count == 0:
            if frame.seq != self.next_seq:
                self.fail("heartbeat at %d ns carries sequence %d, expected %d"
                          % (output.t_ns, frame.seq, self.next_seq))
            if output.messages[0][0] != CT_HEARTBEAT:
                self.fail("frame at %d ns has count 0 but message type 0x%02x"
                          % (output.t_ns, output.messages[0][0]))
            return
        if frame.seq != self.next_seq:
            self.fail("frame at %d ns starts at sequence %d, expected %d"
                      % (output.t_ns, frame.seq, self.next_seq))
        self.next_seq = frame.seq + frame.count
        if frame.word12 != self.interval:
            self.fail("frame at %d ns is marked interval %d, expected %d"
                      % (output.t_ns, frame.word12, self.interval))
        for index, message in enumerate(output.messages):
            if message[0] == CT_INTERVAL and index != len(output.messages) - 1:
                self.fail("frame at %d ns continues after an interval end" % output.t_ns)
        self.pending_frames.append(output)
        if output.messages[-1][0] == CT_INTERVAL:
            self.close_interval()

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

    def close_interval(self):
        frames = self.pending_frames
        self.pending_frames = []
        end = Conflated(frames[-1].messages[-1])
        if self.last_covered is not None and end.last_seq < self.last_covered:
            self.fail("interval %d covers up to %d, before the previous interval's %d"
                      % (self.interval, end.last_seq, self.last_covered))
        if self.input_last is not None and end.last_seq > self.input_last:
            self.fail("interval %d covers up to %d, past the last input sequence %d"
                      % (self.interval, end.last_seq, self.input_last))
        self.last_covered = end.last_seq
        self.advance(end.last_seq)

        first_seq, expected = self.engine.seal(end.last_seq, end.flags)
        expected_payloads = packets(self.config, self.interval, first_seq, expected)
        self.compare(frames, expected_payloads, expected)

        for output in frames:
            for message in output.messages:
                for problem in self.subscriber.apply(Conflated(message)):
                    self.fail("interval %d: subscriber: %s" % (self.interval, problem))
        for line in compare(self.subscriber.orders, self.full.orders):
            self.fail("interval %d (to sequence %d): book differs: %s"
                      % (self.interval, end.last_seq, line))
        self.interval += 1
        self.intervals_checked += 1

    def compare(self, frames, expected_payloads, expected):
        actual = [message for output in frames for message in output.messages]
        if len(frames) != len(expected_payloads):
            self.fail("interval %d was sent in %d frames, the model gives %d"
                      % (self.interval, len(frames), len(expected_payloads)))
        else:
            for index, (output, payload) in enumerate(zip(frames, expected_payloads)):
                if output.frame.data[PAYLOAD_OFFSET:PAYLOAD_OFFSET + HEADER_BYTES] != payload[:HEADER_BYTES]:
                    self.fail("interval %d frame %d: feed header differs from the model"
                              % (self.interval, index))
        self.compare_messages(actual, expected, "interval %d" % self.interval)

    def compare_messages(self, actual, expected, where):
        for index, (got, want) in enumerate(zip(actual, expected)):
            if got != want:
                self.fail("%s message %d: unit sent %s, model gives %s"
                          % (where, index, Conflated(got).describe(), Conflated(want).describe()))
                return
        if len(actual) > len(expected):
            self.fail("%s: unit sent %d messages, model gives %d, first extra: %s"
                      % (where, len(actual), len(expected), Conflated(actual[len(expected)]).describe()))
        elif len(actual) < len(expected):
            self.fail("%s: unit sent %d messages, model gives %d, first missing: %s"
                      % (where, len(actual), len(expected), Conflated(expected[len(actual)]).describe()))

    def finish(self):
        """Handle what follows the segment's last interval end."""
        trailing = [message for output in self.pending_frames for message in output.messages]
        if trailing and not self.final:
            self.report.note("%s: %d messages of a flush cut off by the core reset were not compared"
                             % (self.tag, len(trailing)))
        elif trailing:
            # The run ended inside a flush. Compare it as a prefix of an interval covering all input.
            self.advance(self.input_last if self.input_last is not None else -1)
            first_seq, expected = self.engine.seal(0)
            self.compare_messages(trailing, expected[:min(len(trailing), len(expected) - 1)],
                                  "unfinished interval %d" % self.interval)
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

    resets = case.core_resets()
    segments, missing = split_output(outputs, resets)
    if missing:
        report.fail("%s: %d core resets were not followed by a restart at sequence 1" % (tag, missing))
    bounds = [None] + resets[:len(segments) - 1] + [None]
    for number, frames in enumerate(segments):
        start, stop = bounds[number], bounds[number + 1]
        segment_tag = tag if len(segments) == 1 else "%s segment %d" % (tag, number)
        if start is None:
            candidates = [None]
            earliest = None
        else:
            earliest = start - RESTART_LOOKBACK_NS
            candidates = restart_candidates(config, case, tag, earliest, start)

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
            checker = SegmentChecker(trial, segment_tag, config, arbitration, stop is None)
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
            report.note("%s: after the core reset the unit restarted at sequence %s (%d candidates)"
                        % (segment_tag, candidate, len(candidates)))
        report.note("%s: %d intervals checked, input to sequence %s, %d heartbeat frames skipped"
                    % (segment_tag, checker.intervals_checked, arbitration.last_seq(),
                       sum(1 for output in frames if output.frame.count == 0)))
    if image == "upgrade":
        joiner.check_joiners(report, case, tag, config, outputs, (snapshot["a"], snapshot["b"]),
                             case.joiners)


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


def check_summary(report, case, out_dir):
    summary = read_json(os.path.join(out_dir, "summary.json"))
    if not isinstance(summary, dict):
        raise CaseError("summary.json is not an object")
    if summary.get("error"):
        report.fail("testbench error: %s" % summary["error"])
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
