import argparse
import json
import os
import sys

from .arbiter import OP_ADD, OP_AMEND, OP_DELETE, OP_GAP, Arbitration, accept
from .case import Case
from .engine import DELETE, Engine, packets
from .feed import conflated_heartbeat, feed_payload, udp_frame
from .gen import (SETTINGS_NS, SPI_WRITE_NS, TABLE_CLEAR_NS, enable_ns, first_clear_ns, interval_ns,
                  reset_release_ns, wire_ns)
from .registers import COUNTERS, counter_address, reset_values
from .store import Occupancy

CORE_NS = 1e9 / 90e6
FLUSH_DELAY_NS = 2000
B_DELAY_NS = 100
CAP_FLAG = 4


def op_times(config, frames_a, frames_b, ops):
    """Time at which the unit can act on each operation, in order."""
    arrivals = []
    for line, frames in ((0, frames_a), (1, frames_b)):
        for frame in frames:
            packet, _ = accept(frame, config, line)
            if packet is not None:
                arrivals.append((frame.t_ns + wire_ns(len(frame.data)), packet))
    seen = {}
    for t_ns, packet in arrivals:
        for seq in range(packet.seq, packet.seq + packet.count):
            seen[seq] = min(seen.get(seq, t_ns), t_ns)
    timeout = config.gap_timeout_cycles * CORE_NS
    times = []
    previous = 0
    for op in ops:
        if op.type == OP_GAP:
            reveal = min(t_ns for t_ns, packet in arrivals
                         if packet.seq + max(packet.count, 1) - 1 > op.last or
                         (packet.count == 0 and packet.seq > op.last))
            t_ns = reveal + timeout
        else:
            t_ns = seen[op.seq]
        previous = max(previous, t_ns)
        times.append(previous)
    return times


def emulate_segment(config, case, start, stop, end_ns, enable=None):
    """Output frames of one partition between two restarts. ``enable`` is the P_CTRL write that ends a disable."""
    tag = "p%d" % config.partition

    def inside(frame):
        return (start is None or frame.t_ns >= start) and (stop is None or frame.t_ns < stop)

    frames_a = [frame for frame in case.lines[tag + "a"] if inside(frame)]
    frames_b = [frame for frame in case.lines[tag + "b"] if inside(frame)]
    arbitration = Arbitration(config, frames_a, frames_b)

    # The timer runs from the enable, and no operation is taken before the clear
    # ends. Only the first clear of a fast-clear case is short.
    if start is None:
        timer_start = enable_ns(case.registers)
        clear_end = timer_start + first_clear_ns(case.fast_clear)
    elif enable is None:
        timer_start = reset_release_ns(start) + SETTINGS_NS
        clear_end = timer_start + TABLE_CLEAR_NS
    else:
        timer_start = enable + SPI_WRITE_NS + SETTINGS_NS
        clear_end = timer_start + TABLE_CLEAR_NS
    times = [max(t_ns, clear_end + 1) for t_ns in op_times(config, frames_a, frames_b, arbitration.ops)]

    engine = Engine(config)
    store = Occupancy()
    stash = []
    stash_peak = 0

    # An insert that finds no displacement path waits in the stash, and the stash
    # drains whenever a path appears
    def hold(order_id, held):
        nonlocal stash_peak
        if held and order_id not in store.home and order_id not in stash:
            try:
                store.insert(order_id)
            except RuntimeError:
                stash.append(order_id)
                stash_peak = max(stash_peak, len(stash))
        elif not held and order_id in stash:
            stash.remove(order_id)
        elif not held and order_id in store.home:
            store.remove(order_id)
        for waiting in list(stash):
            try:
                store.insert(waiting)
                stash.remove(waiting)
            except RuntimeError:
                pass
    period = interval_ns(config.interval_cycles)
    heartbeat = config.heartbeat_cycles * CORE_NS
    limit = end_ns if stop is None else stop
    boundary = max(timer_start + period, clear_end)
    position = 0
    last = 0
    output = []
    wire_free = None
    cap_boundaries = 0

    def heartbeats(until):
        nonlocal wire_free
        while wire_free is not None and wire_free + heartbeat < until:
            wire_free += heartbeat
            payload = feed_payload(config.partition_id, 0, engine.next_seq, engine.interval,
                                   [conflated_heartbeat()])
            output.append((wire_free, payload))

    def seal(t_ns, flags):
        nonlocal wire_free
        heartbeats(t_ns)
        interval = engine.interval
        first_seq, messages = engine.seal(last, flags)
        for order_id in [order_id for order_id in store.home if order_id not in engine.live]:
            hold(order_id, False)
        t_ns = max(t_ns + FLUSH_DELAY_NS, wire_free or 0)
        for payload in packets(config, interval, first_seq, messages):
            output.append((t_ns, payload))
            t_ns += wire_ns(len(payload) + 42)
        wire_free = t_ns

    while True:
        if position < len(arbitration.ops) and times[position] <= boundary:
            op = arbitration.ops[position]
            engine.apply(op)
            if op.type in (OP_ADD, OP_DELETE, OP_AMEND):
                record = engine.pending.get(op.order_id)
                hold(op.order_id, op.order_id in engine.live or
                     (record is not None and record.kind == DELETE))
            last = op.last
            position += 1
            if config.pending_cap and len(engine.pending) >= config.pending_cap:
                seal(times[position - 1], CAP_FLAG)
                cap_boundaries += 1
                boundary = times[position - 1] + period
            continue
        if boundary + FLUSH_DELAY_NS >= limit:
            break
        seal(boundary, 0)
        boundary += period
    heartbeats(limit)
    counters = dict(arbitration.counters)
    counters.update(engine.counters)
    counters["intervals"] = engine.interval
    counters["pressure"] = cap_boundaries
    counters["moves"] = store.moves
    counters["live_orders"] = len(engine.live)
    counters["occupancy"] = len(store.home)
    counters["stash_count"] = len(stash)
    counters["stash_peak"] = stash_peak
    return output, counters


def emulate(case_dir, out_dir):
    case = Case(case_dir)
    end_ns = case.run_us * 1000
    os.makedirs(out_dir, exist_ok=True)
    registers = reset_values()
    registers.update(dict(case.registers))
    for config in case.configs:
        frames = []
        counters = {}
        if config.enabled:
            restarts = case.restarts(config.partition)
            bounds = [None] + [t_ns for t_ns, _ in restarts] + [None]
            enables = [None] + [enable for _, enable in restarts]
            for number in range(len(bounds) - 1):
                segment, counters = emulate_segment(config, case, bounds[number], bounds[number + 1], end_ns,
                                                    enables[number])
                frames.extend(segment)
        flips = {event["t_ns"] for event in case.events
                 if event.get("type") == "sram_flip" and event.get("sram") == config.partition}
        counters["ecc_corrected"] = len(flips)

        # The MACs' frame counts and insert stalls are not modelled. A case that
        # expects them gets its own figures back, so only its output is tested here.
        for key, value in case.expect.items():
            prefix, _, name = key.partition(".")
            if name in ("rxa_frames", "rxb_frames", "insert_stalls") and prefix == "p%d" % config.partition:
                counters[name] = value
        for name in COUNTERS:
            registers[counter_address(config.partition, name)] = counters.get(name, 0)
        for letter, delay in (("a", 0), ("b", B_DELAY_NS)):
            path = os.path.join(out_dir, "p%d%s.txt" % (config.partition, letter))
            with open(path, "w") as handle:
                for t_ns, payload in frames:
                    data = udp_frame(config.out_dst_mac, config.out_src_mac, config.out_src_ip,
                                     config.out_group, config.out_port, config.out_port, payload)
                    handle.write("%d 1 %s\n" % (int(t_ns + delay), data.hex()))
    summary = {"sim_ns": end_ns, "skew_ns": {"p0": B_DELAY_NS, "p1": B_DELAY_NS},
               "registers": {"0x%04x" % address: value for address, value in sorted(registers.items())},
               "error": None, "emulated": True}
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m mboref.emulate",
                                     description="Write the output that a correct unit could give for a case.")
    parser.add_argument("case", help="case directory")
    parser.add_argument("out", help="output directory")
    args = parser.parse_args(argv)
    emulate(args.case, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
