"""Checks one run of the snapshot unit testbench: frames, and late joiners against the subscriber's book."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "refmodel"))

from mboref.feed import Conflated, mac_from_registers  # noqa: E402
from mboref.joiner import LateJoiner, SnapshotStream, compare_books  # noqa: E402
from mboref.snapshot import SN_ORDER, SnapshotMessage  # noqa: E402

SNAP_GROUP = 0xEF040000
SNAP_PORT = 32000
SRC_IP = 0x0A00000A
SRC_MAC = mac_from_registers(0x02AA, 0xBB000000)
JOINERS = 12


def read_events(path):
    events = []
    stats = {}
    errors = []
    victim = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "C":
                events.append((int(fields[1]), "C", int(fields[2]), bytes.fromhex(fields[3])))
            elif kind == "F":
                events.append((int(fields[1]), "F", None, bytes.fromhex(fields[2])))
            elif kind == "S":
                stats[fields[1]] = float(fields[2])
            elif kind == "E":
                errors.append(" ".join(fields[1:]))
            elif kind in "MWR":
                continue
            elif kind == "Q":
                victim = (int(fields[2]), int(fields[3]), int(fields[1]))
            else:
                raise SystemExit("%s line %d: cannot read %r" % (path, number, line.strip()))
    return events, stats, errors, victim


def plant(kind, events, victim):
    """Drop the tenth snapshot frame, or send the deleted order of the queue trace once more."""
    frames = [index for index, event in enumerate(events) if event[1] == "F"]
    if kind == "drop-frame":
        del events[frames[9]]
        return
    if victim is None:
        raise SystemExit("--plant stale-copy needs the queue_copy trace")
    for index in frames:
        t, _, _, data = events[index]
        if t < victim[2]:
            continue
        for offset in range(58, len(data), 32):
            if data[offset] == SN_ORDER:
                message = bytearray(data[offset:offset + 32])
                message[4:8] = victim[0].to_bytes(4, "big")
                message[24:32] = victim[1].to_bytes(8, "big")
                events[index] = (t, "F", None, data[:offset] + bytes(message) + data[offset + 32:])
                return
    raise SystemExit("no order message after the trace to plant the copy in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("events")
    parser.add_argument("--max-msgs", type=int, default=45)
    parser.add_argument("--allow-restarts", action="store_true")
    parser.add_argument("--snap-group", type=lambda text: int(text, 0), default=SNAP_GROUP)
    parser.add_argument("--snap-port", type=int, default=SNAP_PORT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", choices=("drop-frame", "stale-copy"),
                        help="damage the run's output first, to show that the check fails")
    args = parser.parse_args()

    events, stats, errors, victim = read_events(args.events)
    if args.plant:
        plant(args.plant, events, victim)
    failures = ["testbench: " + text for text in errors]
    if "cycles" not in stats:
        failures.append("the run left no summary, so it did not finish")

    # SNAPSHOT FRAMES
    stream = SnapshotStream("snapshot", 0, args.snap_group, args.snap_port, SRC_IP, SRC_MAC, args.max_msgs)
    timeline = []
    for t, kind, seq, data in events:
        if kind == "C":
            timeline.append((t, "C", seq, data))
        else:
            for snap_seq, raw in stream.frame(t, data):
                timeline.append((t, "S", snap_seq, raw))
    failures += stream.problems
    if stream.cycles_ended < 2:
        failures.append("only %d snapshot cycles completed" % stream.cycles_ended)
    if stream.restarts and not args.allow_restarts:
        failures.append("%d cycles were given up" % stream.restarts)

    # JOINERS
    # One starts before the first cycle, the others at random moments,
    # several of them inside a cycle.
    rng = random.Random(args.seed)
    last = timeline[-1][0] if timeline else 0
    join_times = sorted([0] + [rng.randint(0, max(1, last * 2 // 3)) for _ in range(JOINERS - 1)])
    joiners = [LateJoiner("t=%d" % t) for t in join_times]
    reference = {}
    checks = 0
    mismatches = {}
    stale = []
    for t, kind, seq, raw in timeline:
        sample = False
        if kind == "C":
            message = Conflated(raw)
            sample = message.type == 0x15 or seq % 50 == 0
            if message.type in (0x11, 0x12, 0x13):
                reference[message.order_id] = (message.side, message.price, message.qty, message.stamp)
            elif message.type == 0x14:
                reference.pop(message.order_id, None)
        elif victim is not None:
            message = SnapshotMessage(raw)
            if message.type == SN_ORDER and message.order_id == victim[0] and message.valid_at >= victim[1]:
                stale.append(message.valid_at)
        for start, joiner in zip(join_times, joiners):
            if t < start:
                continue
            was_live = joiner.live
            if kind == "C":
                joiner.conflated(seq, raw)
            else:
                problem = joiner.snapshot(seq, raw)
                if problem:
                    failures.append("joiner %s: %s" % (joiner.name, problem))
            if joiner.live and (sample or not was_live):
                checks += 1
                lines = compare_books(joiner.orders, reference)
                if lines and joiner.name not in mismatches:
                    mismatches[joiner.name] = "joiner %s, after conflated %s: %s" % (
                        joiner.name, joiner.next_conflated - 1, "; ".join(lines))

    failures += list(mismatches.values())
    if stale:
        failures.append("order %d sent with tags %s after its delete at %d" % (victim[0], stale[:3], victim[1]))
    live = sum(1 for joiner in joiners if joiner.live)
    if live < JOINERS // 2:
        failures.append("only %d of %d joiners completed a cycle" % (live, JOINERS))

    for line in failures[:20]:
        print("FAIL " + line)
    summary = ", ".join("%s %g" % (key, value) for key, value in sorted(stats.items()))
    print("%s: %d snapshot frames, %d cycles ended, %d given up, %d order messages; %d of %d joiners live, "
          "%d book comparisons; %s" % (os.path.basename(args.events), sum(1 for e in events if e[1] == "F"),
                                       stream.cycles_ended, stream.restarts, stream.orders, live, JOINERS,
                                       checks, summary))
    print("%d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
