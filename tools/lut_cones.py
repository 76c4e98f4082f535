#!/usr/bin/env python3
"""LUT4 cells of a synthesized module by the registers they feed.

Each LUT4 is followed forward through combinational cells to the flip-flops
and output ports it reaches. A LUT that reaches the bits of one register (or
one port) alone is counted to it; a shared LUT is split evenly over the
registers it reaches.

    python3 tools/lut_cones.py NETLIST.json MODULE [ROWS]
"""

import collections
import json
import re
import sys

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}


def register_name(netnames, bit):
    name = netnames.get(bit)
    if name is None:
        return "?"
    return re.sub(r"\[\d+\]", "", name)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[-1].strip())
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    if sys.argv[2] not in design["modules"]:
        sys.exit("lut_cones: no module %s in %s" % (sys.argv[2], sys.argv[1]))
    module = design["modules"][sys.argv[2]]
    rows = int(sys.argv[3]) if len(sys.argv) == 4 else 40
    cells = module["cells"]

    # Shortest visible name of each bit
    netnames = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in netnames or len(name) < len(netnames[bit])):
                netnames[bit] = name

    sinks = collections.defaultdict(list)
    out_bits = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            driven = cell["port_directions"][port] == "output"
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if driven:
                    out_bits[cell_name].append(bit)
                else:
                    sinks[bit].append(cell_name)

    outputs = collections.defaultdict(set)
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                outputs[bit].add("output " + port_name)

    # Forward cone of each combinational cell, iteratively
    reach = {}

    def targets(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            if not expanded:
                reach[name] = None
                stack.append((name, True))
                stack.extend((sink, False) for bit in out_bits[name] for sink in sinks[bit]
                             if cells[sink]["type"] in COMBINATIONAL and sink not in reach)
                continue
            found = set()
            for bit in out_bits[name]:
                found |= outputs.get(bit, set())
                for sink in sinks[bit]:
                    kind = cells[sink]["type"]
                    if kind in COMBINATIONAL:
                        found |= reach.get(sink) or set()
                    elif kind == "TRELLIS_FF":
                        found.add(register_name(netnames, cells[sink]["connections"]["Q"][0]))
                    else:
                        found.add(kind)
            reach[name] = found
        return reach[start]

    alone = collections.Counter()
    share = collections.Counter()
    shared = 0
    for name, cell in cells.items():
        if cell["type"] != "LUT4":
            continue
        found = targets(name)
        if len(found) == 1:
            alone[next(iter(found))] += 1
        else:
            shared += 1
            for target in found:
                share[target] += 1.0 / len(found)

    total = collections.Counter()
    for target in set(alone) | set(share):
        total[target] = alone[target] + share[target]
    print("%d LUT4 feed one register or port, %d are shared" % (sum(alone.values()), shared))
    print("%8s %8s  %s" % ("LUT4", "alone", "register or port"))
    for target, count in sorted(total.items(), key=lambda item: (-item[1], item[0]))[:rows]:
        print("%8.0f %8d  %s" % (count, alone[target], target))


if __name__ == "__main__":
    main()
