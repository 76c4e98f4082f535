"""Compare the conflated frames of a shipping-image run and an upgrade-image run of one case byte for byte.

Both outputs (A and B) of both partitions are compared. The upgrade image's
snapshot frames are taken out first by their group and port; the shipping
image must send none. Send times are not compared, because a conflated frame
may leave up to one snapshot frame later in the upgrade image.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "refmodel"))

from mboref.case import CaseError, read_frames  # noqa: E402
from mboref.joiner import split_frames  # noqa: E402
from mboref.registers import PartitionConfig  # noqa: E402

LINES = ("p0a", "p0b", "p1a", "p1b")


def case_registers(out_dir):
    """Register writes of the run, from the plan that the testbench ran."""
    with open(os.path.join(out_dir, "plan.txt")) as handle:
        return [(int(fields[1]), int(fields[2])) for fields in (row.split() for row in handle)
                if fields and fields[0] == "reg"]


def compare(shipping_dir, upgrade_dir):
    """Return a list of differences; an output that cannot be read is one."""
    problems = []
    summary = []
    try:
        registers = case_registers(upgrade_dir)
    except (OSError, ValueError, IndexError) as error:
        return ["cannot read the register writes of %s: %s" % (upgrade_dir, error)], summary
    for line in LINES:
        config = PartitionConfig(int(line[1]), registers)
        try:
            shipping = read_frames(os.path.join(shipping_dir, line + ".txt"), 0, output=True)
            upgrade = read_frames(os.path.join(upgrade_dir, line + ".txt"), 0, output=True)
        except CaseError as error:
            problems.append("%s: %s" % (line, error))
            continue
        shipping, shipping_snapshot = split_frames(shipping, config)
        upgrade, upgrade_snapshot = split_frames(upgrade, config)
        if shipping_snapshot:
            problems.append("%s: the shipping image sent %d snapshot frames" % (line, len(shipping_snapshot)))
        for index, (first, second) in enumerate(zip(shipping, upgrade)):
            if first.data != second.data or first.flags != second.flags:
                at = next((i for i, (a, b) in enumerate(zip(first.data, second.data)) if a != b),
                          min(len(first.data), len(second.data)))
                problems.append("%s: conflated frame %d differs at byte %d (shipping %d bytes at %d ns, "
                                "upgrade %d bytes at %d ns)" % (line, index, at, len(first.data), first.t_ns,
                                                                len(second.data), second.t_ns))
                break
        if len(shipping) != len(upgrade):
            problems.append("%s: %d conflated frames from the shipping image, %d from the upgrade"
                            % (line, len(shipping), len(upgrade)))
        summary.append("%s %d conflated + %d snapshot frames" % (line, len(upgrade), len(upgrade_snapshot)))
    return problems, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("shipping", help="testbench output folder of the shipping image")
    parser.add_argument("upgrade", help="testbench output folder of the upgrade image")
    args = parser.parse_args(argv)
    problems, summary = compare(args.shipping, args.upgrade)
    for problem in problems:
        print("FAIL " + problem)
    print("%s: %s; %s" % (os.path.basename(os.path.normpath(args.upgrade)),
                          "conflated output identical" if not problems else "%d differences" % len(problems),
                          ", ".join(summary)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
