"""Tabulate the partition counters that the testbench read back at the end of each case."""

import argparse
import json
import math
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "refmodel"))

from mboref.arbiter import OP_ADD, OP_AMEND, OP_DELETE, Arbitration  # noqa: E402
from mboref.case import Case, CaseError  # noqa: E402
from mboref.emulate import op_times  # noqa: E402
from mboref.engine import DELETE, Engine  # noqa: E402
from mboref.feed import ETH_BYTES, HEADER_BYTES, IP_BYTES, MSG_BYTES, UDP_BYTES  # noqa: E402
from mboref.gen import (LINE_OVERHEAD, LOCK_WAIT_NS, SETTINGS_NS, SPI_WRITE_NS, first_clear_ns,  # noqa: E402
                        interval_ns)
from mboref.registers import COUNTERS, P_CTRL, PARTITION_BASE, counter_address  # noqa: E402
from mboref.store import Occupancy, buckets  # noqa: E402

CORE_HZ = 90e6
CLEAR_CYCLES = 262144 * 4       # the store is cleared for 262,144 x 4 word writes after each enable
FRAME_BYTES = ETH_BYTES + IP_BYTES + UDP_BYTES + HEADER_BYTES + LINE_OVERHEAD
NS_PER_BYTE = 8                 # the flush is paced at 25 bytes per 18 core cycles, which is the line rate
MESSAGE_NS = (FRAME_BYTES + 45 * MSG_BYTES) * NS_PER_BYTE / 45


def counters(summary, partition):
    registers = summary.get("registers")
    if not isinstance(registers, dict):
        raise CaseError("summary.json has no registers")
    values = {}
    for name in COUNTERS:
        key = "0x%04x" % counter_address(partition, name)
        if key not in registers:
            raise CaseError("summary.json lacks counter %s of p%d" % (name, partition))
        values[name] = int(registers[key])
    return values


# REPLAY OF A CORRECT UNIT

class Buckets(Occupancy):
    """Bucket model that counts the inserts finding all four slots taken.

    It takes the shortest displacement path, and an insert that finds no path is
    parked outside the table, where the unit would use the stash.
    """

    def __init__(self):
        super().__init__()
        self.displacing = 0
        self.parked = set()

    def insert(self, order_id):
        primary, alternate, _ = buckets(order_id)
        if all(len(self.contents.get(bucket, ())) >= 2 for bucket in (primary, alternate)):
            self.displacing += 1
        try:
            super().insert(order_id)
        except RuntimeError:
            self.parked.add(order_id)
            self.home[order_id] = None
            self.contents.setdefault(None, []).append(order_id)


def spread(times):
    """Arrival times of the messages of one packet, spread back over its line time.

    A packet's messages reach the engine one by one while the next frame arrives,
    so a seal can fall between two messages of one packet.
    """
    spread_times = list(times)
    start = 0
    while start < len(times):
        end = start
        while end + 1 < len(times) and times[end + 1] == times[start]:
            end += 1
        count = end - start + 1
        for offset in range(count):
            spread_times[start + offset] = times[start] - (count - 1 - offset) * MESSAGE_NS
        start = end + 1
    return spread_times


def line_ns(count, max_msgs):
    """Output line time of one flush of count messages, interval end included."""
    frames = math.ceil(count / max_msgs)
    return (frames * FRAME_BYTES + count * MSG_BYTES) * NS_PER_BYTE


def enable_ns(case, partition):
    """Time at which the partition's own enable takes effect, as the case generator assumes."""
    control = PARTITION_BASE[partition] + P_CTRL
    last = max(number for number, (address, value) in enumerate(case.registers)
               if address == control and value & 1)
    return LOCK_WAIT_NS + (last + 1) * SPI_WRITE_NS + SETTINGS_NS


def replay(case, config, end_ns):
    """Seals of a correct unit that is never slower than its input, and the inserts that displace.

    Each message is applied as it arrives. A seal is due at the timer or at the
    cap, waits for the previous flush, which lasts its output line time, and
    restarts the timer. Pressure boundaries are not modelled.
    """
    tag = "p%d" % config.partition
    frames_a, frames_b = case.lines[tag + "a"], case.lines[tag + "b"]
    arbitration = Arbitration(config, frames_a, frames_b)
    ops = arbitration.ops
    times = spread(op_times(config, frames_a, frames_b, ops))
    start = enable_ns(case, config.partition)
    clear_end = start + first_clear_ns(case.fast_clear)
    period = interval_ns(config.interval_cycles)
    cap = config.pending_cap
    engine = Engine(config)
    store = Buckets()
    state = {"timer": start, "flush_end": clear_end, "last": 0, "cap_at": None}
    slips = []

    def next_seal():
        due = state["timer"] + period
        if state["cap_at"] is not None:
            due = min(due, state["cap_at"])
        return max(due, state["flush_end"], clear_end)

    def seal(at):
        slips.append(max(0.0, at - (state["timer"] + period)))
        _, messages = engine.seal(state["last"])
        for order_id in [order_id for order_id in store.home if order_id not in engine.live]:
            store.remove(order_id)
            store.parked.discard(order_id)
        state.update(timer=at, flush_end=at + line_ns(len(messages), config.max_msgs), cap_at=None)

    for op, t_ns in zip(ops, times):
        t_ns = max(t_ns, clear_end)
        while next_seal() <= t_ns:
            seal(next_seal())
        engine.apply(op)
        if op.type in (OP_ADD, OP_DELETE, OP_AMEND):
            record = engine.pending.get(op.order_id)
            store.follow(op.order_id, op.order_id in engine.live or
                         (record is not None and record.kind == DELETE))
        state["last"] = op.last
        if cap and len(engine.pending) >= cap and state["cap_at"] is None:
            state["cap_at"] = t_ns
    while next_seal() <= end_ns:
        seal(next_seal())

    first = times[0] if times else None
    last = times[-1] if times else None
    return {"sent": arbitration.counters["msgs_in"], "first_ns": first, "last_ns": last,
            "slips_ns": slips, "displacing": store.displacing, "parked": len(store.parked)}


# TABLE

def percent(value):
    return "-" if value is None else "%.0f%%" % (100.0 * value)


def ratio(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def summarize(out, name):
    """Rows of one case, or a reason why it has none."""
    case_dir = os.path.join(out, "cases", name)
    if not os.path.isdir(case_dir):
        case_dir = os.path.join(REPOSITORY, "tests", "cases", name)
    path = os.path.join(out, name, "summary.json")
    if not os.path.exists(path):
        return None, "no summary.json in %s" % os.path.dirname(path)
    try:
        with open(path) as handle:
            summary = json.load(handle)
        case = Case(case_dir)
        if summary.get("error") and not summary.get("registers"):
            return None, "testbench error: %s" % "; ".join(map(str, summary["error"]))
        values = [counters(summary, partition) for partition in (0, 1)]
    except (OSError, ValueError, AttributeError, CaseError) as error:
        return None, str(error)

    occupancy = summary.get("sram_occupancy")
    if not isinstance(occupancy, dict) or any(not isinstance(occupancy.get("p%d" % p), dict) for p in (0, 1)):
        return None, "summary.json has no sram_occupancy"
    rows = []
    for partition, c in enumerate(values):
        config = case.configs[partition]
        row = {"case": name, "partition": partition, "counters": c, "model": None,
               "occupancy": occupancy["p%d" % partition],
               # The counters restart at a core or board reset, and the clear
               # after one runs in full. Only a first clear can be skipped.
               "clear_cycles": CLEAR_CYCLES if case.core_resets() or not case.fast_clear else 0}
        if config.enabled and not case.core_resets():
            row["model"] = replay(case, config, case.run_us * 1000)
        rows.append(row)
    return rows, None


def derived(row):
    c = row["counters"]
    model = row["model"]
    occupancy = row["occupancy"]
    clear = row["clear_cycles"]
    figures = {"per_message": c["engine_busy"] / c["msgs_in"] if c["msgs_in"] else None,
               "busy_after_clear": None, "busy_in_traffic": None, "per_insert": None,
               "slip_expected": None, "slip_clear": None, "occupancy_busy": None, "occupancy_pending": None,
               "occupancy_under_load": None}
    if occupancy["cycles"]:
        figures["occupancy_busy"] = occupancy["busy"] / occupancy["cycles"]
        figures["occupancy_pending"] = occupancy["pending"] / occupancy["cycles"]
    if occupancy["pending"]:
        figures["occupancy_under_load"] = occupancy["busy"] / occupancy["pending"]
    after = c["core_cycles"] - clear
    if after <= 0 or c["sram_busy"] < clear:
        return figures
    figures["busy_after_clear"] = (c["sram_busy"] - clear) / after
    if model is None:
        return figures
    if model["last_ns"] is not None and model["last_ns"] > model["first_ns"]:
        window = (model["last_ns"] - model["first_ns"]) * CORE_HZ / 1e9
        figures["busy_in_traffic"] = (c["sram_busy"] - clear) / window
    if model["displacing"] and c["msgs_in"] == model["sent"] and not c["msgs_lost"]:
        figures["per_insert"] = c["moves"] / model["displacing"]
    slips = [slip * CORE_HZ / 1e9 for slip in model["slips_ns"]]
    if slips:
        figures["slip_clear"] = slips[0]
        figures["slip_expected"] = sum(slips)
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 tools/run_summary.py",
                                     description="Tabulate the counters of testbench runs.")
    parser.add_argument("out", help="directory that sim_cases.sh wrote")
    parser.add_argument("cases", nargs="*", help="case names")
    parser.add_argument("--list", metavar="FILE", help="case list, as given to sim_cases.sh")
    args = parser.parse_args(argv)

    names = list(args.cases)
    if args.list:
        with open(args.list) as handle:
            names += [row.split()[0] for row in handle if row.strip() and not row.lstrip().startswith("#")]
    if not names:
        parser.error("no cases given")

    print("| case | p | sent | in | lost | gaps | engine cycles per message | bus busy in traffic "
          "| controller busy in traffic | controller pending in traffic | controller occupancy under load "
          "| bus busy after the clear | stash peak | moves | displacing inserts | moves per displacing insert "
          "| insert stalls | slip cycles | expected slip cycles |")
    print("| --- " * 19 + "|")
    missing = []
    slip_notes = []
    for name in names:
        rows, reason = summarize(args.out, name)
        if rows is None:
            missing.append((name, reason))
            print("| %s | | %s |" % (name, reason) + " |" * 16)
            continue
        for row in rows:
            c = row["counters"]
            model = row["model"] or {}
            figures = derived(row)
            print("| %s | %d | %s | %d | %d | %d | %s | %s | %s | %s | %s | %s | %d | %d | %s | %s | %d | %d | %s |" % (
                name, row["partition"], model.get("sent", "-"), c["msgs_in"], c["msgs_lost"], c["gaps"],
                ratio(figures["per_message"]), percent(figures["busy_in_traffic"]),
                percent(figures["occupancy_busy"]), percent(figures["occupancy_pending"]),
                percent(figures["occupancy_under_load"]),
                percent(figures["busy_after_clear"]), c["stash_peak"], c["moves"],
                model.get("displacing", "-"), ratio(figures["per_insert"], 2), c["insert_stalls"],
                c["slip_cycles"], "-" if figures["slip_expected"] is None else
                "%.0f (%.0f at the clear)" % (figures["slip_expected"], figures["slip_clear"])))
            slips = model.get("slips_ns", [])[1:]
            if any(slip > 0 for slip in slips):
                steps = ", ".join("%.2f" % (slip / 1000.0) for slip in slips if slip > 0)
                slip_notes.append("- %s p%d: %d seals after the clear slip, by %s us" % (
                    name, row["partition"], sum(1 for slip in slips if slip > 0), steps))

    print()
    print("Counters are read at the end of each run. Derived figures:")
    print("- sent: messages of the case input, from the reference arbiter.")
    print("- engine cycles per message: ENGINE_BUSY / MSGS_IN.")
    print("- bus busy in traffic: (SRAM_BUSY - 1,048,576 clear cycles) over the core cycles from the")
    print("  arrival of the first message to that of the last, taken from the case. The busy cycles")
    print("  after the last message (the last flushes and any backlog) are counted as well, so the")
    print("  figure is an upper bound. A fast-clear case writes nothing in its first clear, so")
    print("  nothing is taken off SRAM_BUSY there, unless a core or board reset restarted the")
    print("  counters, after which the clear runs in full.")
    print("- controller busy and pending in traffic: the testbench's count of the cycles with the")
    print("  controller's occupancy_busy (an engine or patch word issued) and occupancy_pending (an")
    print("  engine request queued or a patch open), over the core cycles from the first order message")
    print("  that the engine takes to the last, table clears left out. Snapshot reads are not counted.")
    print("- controller occupancy under load: those busy cycles over those pending cycles, the")
    print("  specification's measure, whose target is 85%.")
    print("- bus busy after the clear: the same busy cycles as the bus figure over CORE_CYCLES less the")
    print("  clear cycles, idle tail included, so a lower bound.")
    print("- displacing inserts: inserts that find all four slots taken in a bucket model that replays")
    print("  the case with shortest displacement paths. Its placement differs from the RTL's walk, so")
    print("  moves per displacing insert (MOVES over that count) is an estimate. It is left out when")
    print("  the unit lost input.")
    print("- expected slip cycles: a replay of a correct unit that seals at the timer or the cap, waits")
    print("  for the previous flush at output line rate, and restarts the timer at each seal. It")
    print("  includes the seal at the end of the table clear, which is late by the clear minus")
    print("  INTERVAL_CYCLES when the interval is shorter than the clear.")
    for note in slip_notes:
        print(note)
    for name, reason in missing:
        print("MISSING %s: %s" % (name, reason))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
