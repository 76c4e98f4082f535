#!/usr/bin/env python3
import json
import os
import sys

LINES = ("p0a", "p0b", "p1a", "p1b")
DOMAINS = ("board", "core", "tx", "rx0", "rx1", "rx2", "rx3")


def fail(message):
    print(f"case_prep: {message}", file=sys.stderr)
    sys.exit(2)


def number(item):
    return int(item, 0) if isinstance(item, str) else int(item)


def main():
    if len(sys.argv) != 3:
        fail("usage: case_prep.py CASE_DIR PLAN_FILE")
    case_dir, plan_path = sys.argv[1], sys.argv[2]
    try:
        with open(os.path.join(case_dir, "case.json")) as handle:
            case = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read case.json: {error}")

    plan = [f"seed {int(case.get('seed', 1))}"]
    if "run_us" not in case:
        fail("case.json has no run_us")
    plan.append(f"run_us {int(case['run_us'])}")
    fast_clear = case.get("fast_clear", False)
    if not isinstance(fast_clear, bool):
        fail(f"fast_clear must be true or false, not {fast_clear!r}")
    plan.append(f"fast_clear {int(fast_clear)}")

    # LINES
    rx = case.get("rx", {})
    for name in rx:
        if name not in LINES:
            fail(f"unknown line {name}")
    for name in LINES:
        entry = rx.get(name, {})
        path = "-"
        if "file" in entry:
            path = os.path.abspath(os.path.join(case_dir, entry["file"]))
            if not os.path.isfile(path):
                path = "-"
        plan.append(f"line {name} {float(entry.get('ppm', 0))} {path}")

    # REGISTERS
    for pair in case.get("registers", []):
        if len(pair) != 2:
            fail(f"bad register entry {pair}")
        address, value = (int(item, 0) if isinstance(item, str) else int(item) for item in pair)
        plan.append(f"reg {address} {value & 0xFFFFFFFF}")

    # EVENTS
    for event in case.get("events", []):
        kind = event.get("type")
        t_ns = int(event["t_ns"])
        if kind == "rx_clock_stop":
            if event.get("line") not in LINES:
                fail(f"bad line in {event}")
            plan.append(f"event {t_ns} rx_clock_stop {event['line']} {int(event['for_ns'])}")
        elif kind == "write":
            address, value = number(event["address"]), number(event["value"])
            plan.append(f"event {t_ns} write {address} {value & 0xFFFFFFFF}")
        elif kind == "rx_frames_stop":
            if event.get("line") not in LINES:
                fail(f"bad line in {event}")
            plan.append(f"event {t_ns} rx_frames_stop {event['line']} {int(event['for_ns'])}")
        elif kind == "phy_link":
            line, port = event.get("line"), event.get("port", "rx")
            if line not in LINES or port not in ("rx", "tx") or not isinstance(event.get("up"), bool):
                fail(f"bad phy_link {event}")
            index = LINES.index(line)
            phy = 4 * (index // 2) + 2 * (port == "tx") + index % 2
            plan.append(f"event {t_ns} phy_link {phy} {int(event['up'])}")
        elif kind == "reset":
            if event.get("domain") not in DOMAINS:
                fail(f"bad domain in {event}")
            first = ""
            if event.get("first_access"):
                read = event.get("first_read")
                if read is None:
                    first = f" first {0xFFFFFFFF} 0 0"
                else:
                    address, low, high = (number(item) for item in read)
                    first = f" first {address} {low} {high}"
            plan.append(f"event {t_ns} reset {event['domain']} {int(event.get('for_ns', 1000))}{first}")
        elif kind == "sram_flip":
            sram, word, bit = int(event["sram"]), int(event["word"]), int(event["bit"])
            if sram not in (0, 1) or not 0 <= word < 1 << 20 or not 0 <= bit < 36:
                fail(f"bad sram_flip {event}")
            plan.append(f"event {t_ns} sram_flip {sram} {word} {bit}")
        else:
            fail(f"unknown event type {kind}")

    # EXPECTATIONS CHECKED BY THE TESTBENCH
    for entry in case.get("expect_registers", []):
        if len(entry) not in (2, 3):
            fail(f"bad expect_registers entry {entry}")
        address, value = number(entry[0]), number(entry[1])
        mask = number(entry[2]) if len(entry) == 3 else 0xFFFFFFFF
        plan.append(f"expect_reg {address} {mask} {value & mask}")
    for window in case.get("expect_irq", []):
        if len(window) != 2:
            fail(f"bad expect_irq entry {window}")
        plan.append(f"expect_irq {int(window[0])} {int(window[1])}")

    with open(plan_path, "w") as handle:
        handle.write("\n".join(plan) + "\n")


if __name__ == "__main__":
    main()
