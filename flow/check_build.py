"""Check that a synthesis and pack run used the flow's settings: device, wide-LUT mapping and every clock constraint."""

import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LFE5U_85F_LUTS = 83640


def main():
    out = sys.argv[1]
    errors = []

    # SYNTHESIS
    # -nowidelut leaves no PFUMX or L6MUX21 cells in the netlist.
    with open(os.path.join(out, "synth_stat.txt")) as handle:
        stat = handle.read()
    if "Number of cells" not in stat and "cells" not in stat:
        errors.append("synth_stat.txt has no cell count")
    for cell in ("PFUMX", "L6MUX21"):
        if re.search(r"\b%s\b" % cell, stat):
            errors.append("%s cells found: synthesis ran without -nowidelut" % cell)

    # PACKING
    with open(os.path.join(out, "pack.log")) as handle:
        log = handle.read()
    match = re.search(r"Total LUT4s:\s+(\d+)/(\d+)", log)
    if not match:
        errors.append("pack.log has no LUT4 utilisation line")
    else:
        used, available = int(match.group(1)), int(match.group(2))
        if available != LFE5U_85F_LUTS:
            errors.append("packed for a device with %d LUT4s, not the LFE5U-85F" % available)
        if used > available:
            errors.append("%d LUT4s do not fit in %d" % (used, available))

    wanted = {}
    with open(os.path.join(ROOT, "flow", "clocks.csv")) as handle:
        for row in csv.DictReader(handle):
            wanted[row["name"]] = float(row["mhz"])
    applied = {name: float(mhz) for name, mhz in
               re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", log)}
    for name, mhz in wanted.items():
        if name not in applied:
            errors.append("clock %s is not constrained" % name)
        elif abs(applied[name] - mhz) > 0.01:
            errors.append("clock %s constrained to %.2f MHz, the clock plan says %.2f" % (name, applied[name], mhz))

    for line in errors:
        print("check_build: " + line)
    print("check_build: %s" % ("settings as planned" if not errors else "%d errors" % len(errors)))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
