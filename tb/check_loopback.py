#!/usr/bin/env python3
import json
import os
import re
import sys

SKEW_LIMIT_NS = 1000.0


def read_rows(path):
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3:
                    rows.append(fields)
    return rows


def first_difference(text, other):
    for index, (left, right) in enumerate(zip(text, other)):
        if left != right:
            return index
    return min(len(text), len(other))


def counter_indices(repo):
    indices = {}
    with open(os.path.join(repo, "rtl", "include", "mbo_defs.vh")) as handle:
        for match in re.finditer(r"`define\s+CNT_(\w+)\s+(\d+)", handle.read()):
            indices[match.group(1).lower()] = int(match.group(2))
    return indices


def main():
    case_dir, out_dir = sys.argv[1], sys.argv[2]
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    failures = []
    with open(os.path.join(case_dir, "case.json")) as handle:
        case = json.load(handle)
    try:
        with open(os.path.join(out_dir, "summary.json")) as handle:
            summary = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"no readable summary.json: {error}")
        return 1

    for text in summary.get("error", []):
        failures.append(f"testbench: {text}")

    # FRAMES
    for partition in (0, 1):
        source = case["rx"].get(f"p{partition}a", {}).get("file")
        sent = read_rows(os.path.join(case_dir, source)) if source else []
        cut = set(summary["rx_frames_cut"][f"p{partition}a"])
        expected = [row[2] for index, row in enumerate(sent)
                    if row[1] == "." and index not in cut]
        for line in "ab":
            name = f"p{partition}{line}"
            seen = read_rows(os.path.join(out_dir, f"{name}.txt"))
            for index, row in enumerate(seen):
                if row[1] != "1":
                    failures.append(f"{name} frame {index} has a bad FCS")
            if len(seen) != len(expected):
                failures.append(f"{name} has {len(seen)} frames, expected {len(expected)}")
            for index, (row, frame) in enumerate(zip(seen, expected)):
                if row[2] != frame:
                    failures.append(f"{name} frame {index} differs from input at byte "
                                    f"{first_difference(row[2], frame) // 2}")
        skew = summary["skew_ns"][f"p{partition}"]
        if skew >= SKEW_LIMIT_NS:
            failures.append(f"partition {partition} A/B skew {skew} ns")

    # REGISTERS
    registers = summary.get("registers", {})
    for address, value in case.get("registers", []):
        key = f"0x{address:04x}"
        if registers.get(key) != value:
            failures.append(f"register {key} reads {registers.get(key)}, written {value}")
    indices = counter_indices(repo)
    for name, value in case.get("expect", {}).items():
        if name not in indices:
            failures.append(f"unknown counter {name} in expect")
            continue
        offset = 0x80 + 4 * indices[name]
        total = sum(registers.get(f"0x{base + offset:04x}", 0) for base in (0x100, 0x200))
        if total != value:
            failures.append(f"counter {name} is {total}, expected {value}")

    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
