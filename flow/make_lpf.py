#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# Bank plan of the board
VCCIO = {6: "LVCMOS25", 3: "LVCMOS25", 7: "LVCMOS33", 0: "LVCMOS33", 2: "LVCMOS33", 1: "LVCMOS33"}
GROUP_BANKS = {
    "mgmt": {1, 2},
    "phy0": {6},
    "phy1": {3},
    "sram0": {7, 0},
    "sram1": {2, 1},
}
FIXED_CLOCK_SITES = {
    "clk50": "D13",
    "p0_rxa_rxc": "H2",
    "p0_rxb_rxc": "H3",
    "p1_rxa_rxc": "H25",
    "p1_rxb_rxc": "H24",
}

# Output buffer settings
OUTPUT_ATTRIBUTES = {"LVCMOS25": "SLEWRATE=FAST", "LVCMOS33": "SLEWRATE=FAST DRIVE=8"}
PORT_ATTRIBUTES = {
    "irq_n": "OPENDRAIN=ON",
    "board_rst_n": "PULLMODE=UP",
    "spi_cs_n": "PULLMODE=UP",
    "p0_mdio": "PULLMODE=UP",
    "p1_mdio": "PULLMODE=UP",
    "p0_phy_int_n": "PULLMODE=UP",
    "p1_phy_int_n": "PULLMODE=UP",
}


def top_ports(path):
    """Expand the ANSI port list of mbo_top into single-bit names with directions."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"module\s+mbo_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"error: no mbo_top port list in {path}")
    ports = {}
    direction, width = None, None
    for item in header.group(1).split(","):
        item = item.strip()
        decl = re.match(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", item)
        if decl:
            direction = decl.group(1)
            width = (int(decl.group(3)), int(decl.group(4))) if decl.group(2) else None
            name = decl.group(5)
        elif re.match(r"\w+$", item) and direction:
            name = item
        else:
            raise SystemExit(f"error: cannot parse port declaration '{item}'")
        if width:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", default=ROOT / "flow/pins.csv", type=Path)
    parser.add_argument("--clocks", default=ROOT / "flow/clocks.csv", type=Path)
    parser.add_argument("--top", default=ROOT / "rtl/top/mbo_top.v", type=Path)
    parser.add_argument("--output", default=ROOT / "constraints/mbo.lpf", type=Path)
    parser.add_argument("--check", action="store_true", help="compare with the existing file instead of writing it")
    args = parser.parse_args()

    iodb = json.loads(IODB.read_text())
    package = iodb["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    ports = top_ports(args.top)

    errors = []
    rows = list(csv.DictReader(args.pins.open()))
    seen_sites, seen_ports = {}, set()
    placed = []
    for line, row in enumerate(rows, start=2):
        group, port, site = row["group"], row["port"], row["site"]
        where = f"{args.pins.name}:{line}"
        if site not in package:
            errors.append(f"{where}: site {site} is not a {PACKAGE} I/O pin")
            continue
        location = package[site]
        info = metadata[(location["row"], location["col"], location["pio"])]
        bank = info["bank"]
        function = info.get("function", "")
        if site in seen_sites:
            errors.append(f"{where}: site {site} already holds {seen_sites[site]}")
        seen_sites[site] = port
        if port in seen_ports:
            errors.append(f"{where}: port {port} placed twice")
        seen_ports.add(port)
        if port not in ports:
            errors.append(f"{where}: {port} is not a port of mbo_top")
        allowed = GROUP_BANKS.get(group.split("_")[0])
        if allowed is None:
            errors.append(f"{where}: unknown group {group}")
        elif bank not in allowed:
            errors.append(f"{where}: {port} on {site} is in bank {bank}, group {group} must use banks {sorted(allowed)}")
        if bank not in VCCIO:
            errors.append(f"{where}: bank {bank} carries no user signals")
            continue
        if port in FIXED_CLOCK_SITES:
            if site != FIXED_CLOCK_SITES[port]:
                errors.append(f"{where}: {port} must be on {FIXED_CLOCK_SITES[port]}, not {site}")
            if not function.startswith("PCLKT"):
                errors.append(f"{where}: clock {port} on {site} is not a PCLKT input ({function or 'plain I/O'})")
        placed.append((group, port, site, bank, VCCIO[bank]))

    for port in ports:
        if port not in seen_ports:
            errors.append(f"mbo_top port {port} has no pin")

    clocks = list(csv.DictReader(args.clocks.open()))
    for clock in clocks:
        if clock["kind"] == "PORT" and clock["name"] not in ports:
            errors.append(f"{args.clocks.name}: clock port {clock['name']} is not a port of mbo_top")

    if errors:
        for message in errors:
            print(f"error: {message}", file=sys.stderr)
        print(f"{len(errors)} errors, no constraints written", file=sys.stderr)
        return 1

    out = ["# Generated by flow/make_lpf.py from flow/pins.csv and flow/clocks.csv, do not edit", ""]
    out.append("# CLOCKS")
    for clock in clocks:
        out.append(f'FREQUENCY {clock["kind"]} "{clock["name"]}" {clock["mhz"]} MHZ;')
    current = None
    for group, port, site, bank, io_type in placed:
        if group != current:
            out += ["", f"# {group.upper().replace('_', ' ')}"]
            current = group
        settings = [f"IO_TYPE={io_type}"]
        if ports[port] in ("output", "inout"):
            settings.append(OUTPUT_ATTRIBUTES[io_type])
        if port.split("[")[0] in PORT_ATTRIBUTES:
            settings.append(PORT_ATTRIBUTES[port.split("[")[0]])
        out.append(f'LOCATE COMP "{port}" SITE "{site}";  # bank {bank}')
        out.append(f'IOBUF PORT "{port}" {" ".join(settings)};')
    text = "\n".join(out) + "\n"

    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print(f"error: {args.output} differs from what the pin table generates", file=sys.stderr)
            return 1
        print(f"{args.output}: matches {len(placed)} pins")
        return 0
    args.output.write_text(text)
    print(f"{args.output}: {len(placed)} pins, {len(clocks)} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
