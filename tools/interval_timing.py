#!/usr/bin/env python3
"""Interval timing of one partition of a finished top-level run.

Usage: tools/interval_timing.py CASE_DIR OUT_DIR PARTITION [--interval-ns NS]

For every interval end on output A it prints the interval end's flags, its
last sequence number, an estimate of the seal's time, the interval's length
less the nominal interval, and the lag of the interval end on the wire behind
the seal. The seal lies between the arrival of the interval's last message
and that of the next one on the first input line to carry them, and the
estimate is the arrival of the next one's frame. Input frames carry 45
messages in 12.2 us, so a single length is good to about one frame, and
the fixed pipeline latency cancels in the lengths. The sum of the lengths'
excess over the nominal interval is the seals' total delay, to compare with
SLIP_CYCLES less the table clear's share. The nominal interval is the
partition's INTERVAL_CYCLES at 90 MHz unless --interval-ns is given.

The last line is a summary: the first interval end whose flags show a
deferred seal (bit 1, the timer expired while the previous flush ran), the
sum of the seals' delays, and the wire lag at the first and last interval
ends. Exits 1 when a file cannot be read or parsed,
or when no interval end is found.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "refmodel"))

from mboref import feed  # noqa: E402
from mboref.case import Case, CaseError, read_frames  # noqa: E402
from mboref.gen import interval_ns  # noqa: E402
from mboref.joiner import split_frames  # noqa: E402


def arrivals(case, tag):
    """Arrival time in ns of each sequence number, from the first line that carries it."""
    first = {}
    for side in "ab":
        for frame in case.lines[tag + side]:
            parsed = feed.Frame(frame.data)
            if parsed.error:
                continue
            for number in range(parsed.seq, parsed.seq + parsed.count):
                if number not in first or frame.t_ns < first[number]:
                    first[number] = frame.t_ns
    return first


def interval_ends(out_dir, tag, config):
    """(wire time, flags, interval, count, last sequence number) of each interval end on output A."""
    frames = read_frames(os.path.join(out_dir, tag + "a.txt"), 0, output=True)
    conflated, _ = split_frames(frames, config)
    found = []
    for frame in conflated:
        parsed = feed.Frame(frame.data)
        if parsed.error:
            raise CaseError("%s output frame at %d ns: %s" % (tag, frame.t_ns, parsed.error))
        for raw in parsed.messages():
            message = feed.Conflated(raw)
            if message.type == feed.CT_INTERVAL:
                found.append((frame.t_ns, message.flags, message.interval, message.count,
                              message.last_seq))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case_dir")
    parser.add_argument("out_dir")
    parser.add_argument("partition", type=int, choices=(0, 1))
    parser.add_argument("--interval-ns", type=float)
    args = parser.parse_args(argv)
    tag = "p%d" % args.partition
    try:
        case = Case(args.case_dir)
        config = case.configs[args.partition]
        ends = interval_ends(args.out_dir, tag, config)
        first = arrivals(case, tag)
    except CaseError as error:
        print("interval_timing: %s" % error)
        return 1
    if not ends:
        print("interval_timing: %s has no interval end on output A" % tag)
        return 1
    period = args.interval_ns or interval_ns(config.interval_cycles)

    print("| interval | flags | last seq | seal estimate, us | length less nominal, us | wire lag, us |")
    print("| --- | --- | --- | --- | --- | --- |")
    previous = None
    deferred_from = None
    late_sum = 0.0
    lags = []
    for wire_ns, flags, interval, count, last_seq in ends:
        seal = first.get(last_seq + 1)
        if seal is None:
            length = lag = None
        else:
            lag = (wire_ns - seal) / 1000.0
            lags.append(lag)
            length = None if previous is None else (seal - previous - period) / 1000.0
            previous = seal
        if length is not None:
            late_sum += max(0.0, length)
        if deferred_from is None and flags & 2:
            deferred_from = interval
        print("| %d | %d | %d | %s | %s | %s |" % (
            interval, flags, last_seq, "-" if seal is None else "%.2f" % (seal / 1000.0),
            "-" if length is None else "%.2f" % length, "-" if lag is None else "%.2f" % lag))
    print("%s: %d interval ends, nominal %.1f us; first deferred seal at interval %s; "
          "sum of the seals' delays %.1f us; wire lag %s to %s us" % (
              tag, len(ends), period / 1000.0, "none" if deferred_from is None else deferred_from,
              late_sum,
              "%.2f" % lags[0] if lags else "-", "%.2f" % lags[-1] if lags else "-"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
