"""List the snapshot cycles of upgrade-image runs and the input rate during each one."""

import argparse
import bisect
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "refmodel"))

from mboref import joiner  # noqa: E402
from mboref.arbiter import Arbitration  # noqa: E402
from mboref.case import Case, CaseError, read_frames  # noqa: E402
from mboref.emulate import op_times  # noqa: E402
from mboref.snapshot import SN_END, SN_START, SnapshotMessage, snapshot_address  # noqa: E402

RATED = 3.70e6


def cycles(case, out_dir, partition):
    """(number, start ns, end ns, orders) of every cycle whose start and end were both sent."""
    config = case.configs[partition]
    path = os.path.join(out_dir, "p%da.txt" % partition)
    if not os.path.exists(path):
        raise CaseError("%s is missing" % path)
    _, frames = joiner.split_frames(read_frames(path, 0, output=True), config)
    group, port = snapshot_address(config)
    stream = joiner.SnapshotStream("p%d" % partition, config.partition_id, group, port, config.out_src_ip,
                                   config.out_src_mac, config.max_msgs)
    found, open_cycle = [], None
    for frame in frames:
        for _, raw in stream.frame(frame.t_ns, frame.data):
            message = SnapshotMessage(raw)
            if message.type == SN_START:
                open_cycle = (message.cycle, frame.t_ns)
            elif message.type == SN_END and open_cycle is not None and open_cycle[0] == message.cycle:
                found.append((message.cycle, open_cycle[1], frame.t_ns, message.count))
                open_cycle = None
    if stream.problems:
        raise CaseError("; ".join(stream.problems[:3]))
    return found


def arrivals(case, partition):
    """Arrival times of the partition's input messages after arbitration."""
    config = case.configs[partition]
    frames_a, frames_b = case.lines["p%da" % partition], case.lines["p%db" % partition]
    arbitration = Arbitration(config, frames_a, frames_b)
    return sorted(op_times(config, frames_a, frames_b, arbitration.ops))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 tools/snapshot_cycles.py",
                                     description="Snapshot cycles sent in upgrade-image runs, with the input "
                                                 "rate between each cycle's start and end")
    parser.add_argument("runs", nargs="+", help="pairs of CASE_DIR and OUT_DIR of the upgrade image")
    args = parser.parse_args(argv)
    if len(args.runs) % 2:
        parser.error("give a case directory and an output directory for each run")
    status = 0
    print("| case | p | cycle | start ms | end ms | length ms | orders | input M messages/s in the cycle |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- |")
    for case_dir, out_dir in zip(args.runs[0::2], args.runs[1::2]):
        name = os.path.basename(os.path.normpath(case_dir))
        try:
            case = Case(case_dir)
            for partition in (0, 1):
                times = arrivals(case, partition)
                listed = cycles(case, out_dir, partition)
                if not listed:
                    print("| %s | %d | none | | | | | |" % (name, partition))
                for number, start, end, orders in listed:
                    inside = bisect.bisect_right(times, end) - bisect.bisect_left(times, start)
                    rate = inside / ((end - start) * 1e-9) / 1e6 if end > start else 0.0
                    print("| %s | %d | %d | %.1f | %.1f | %.1f | %d | %.2f |"
                          % (name, partition, number, start / 1e6, end / 1e6, (end - start) / 1e6, orders, rate))
        except CaseError as error:
            print("snapshot_cycles: %s: %s" % (name, error), file=sys.stderr)
            status = 1
    print()
    print("The rated input is %.2f M messages/s per partition." % (RATED / 1e6))
    return status


if __name__ == "__main__":
    sys.exit(main())
