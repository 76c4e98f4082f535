import argparse
import os
import random
import subprocess
import sys

HEADER = 58
MESSAGE = 32
FIRST_WORD_DELAY = 4       # cycles from the credit decision to the first word on tx


def be(value, size):
    return (value & ((1 << (8 * size)) - 1)).to_bytes(size, "big")


# CONFLATED MESSAGES

def order_message(record):
    if record["type"] == 4:
        return bytes([0x14, 0, 0, 0]) + be(record["id"], 4) + bytes(24)
    return (bytes([0x10 + record["type"], record["side"], record["outside"], 0])
            + be(record["id"], 4) + be(record["price"], 4) + be(record["qty"], 4)
            + be(record["stamp"], 8) + bytes(8))


def book_reset_message():
    return bytes([0x16, 1, 0, 0]) + bytes(28)


def gap_message(count, first, lost):
    return bytes([0x16, 2, 0, 0]) + be(count, 4) + be(first, 8) + be(lost, 8) + bytes(8)


def interval_end_message(number, flags, count, last_seq):
    return (bytes([0x15, flags, 0, 0]) + be(number, 4) + be(count, 4) + bytes(4)
            + be(last_seq, 8) + bytes(8))


HEARTBEAT_MESSAGE = bytes([0x1F]) + bytes(31)


# FRAMES

def ipv4_checksum(header):
    total = 0
    for offset in range(0, len(header), 2):
        total += (header[offset] << 8) | header[offset + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def build_frame(cfg, count, seq, interval, payload):
    group = cfg["group"]
    ethernet = (bytes([0x01, 0x00, 0x5E, (group >> 16) & 0x7F, (group >> 8) & 0xFF, group & 0xFF])
                + be(cfg["mac"], 6) + b"\x08\x00")
    ip_length = 20 + 8 + 16 + len(payload)
    ip = bytearray(b"\x45\x00" + be(ip_length, 2) + b"\x00\x00\x40\x00\x10\x11\x00\x00"
                   + be(cfg["src_ip"], 4) + be(group, 4))
    ip[10:12] = be(ipv4_checksum(ip), 2)
    udp = be(cfg["port"], 2) + be(cfg["port"], 2) + be(8 + 16 + len(payload), 2) + b"\x00\x00"
    feed = be(cfg["partition"], 2) + be(count, 2) + be(seq, 8) + be(interval, 4)
    return ethernet + bytes(ip) + udp + feed + payload


def wire_cost(frame):
    return 18 * (8 + len(frame) + 4 + 12)


def effective_max(cfg):
    return min(max(cfg["max_msgs"], 1), 279)


def expected_segments(scenario):
    """Data frames of each reset segment, in order."""
    cfg = scenario["cfg"]
    limit = effective_max(cfg)
    segments = [[]]
    seq, number = 1, 0
    for command in scenario["commands"]:
        if command[0] == "reset":
            segments.append([])
            seq, number = 1, 0
            continue
        if command[0] != "interval":
            continue
        item = command[1]
        messages = []
        if number == 0:
            messages.append(book_reset_message())
        if item["gap_count"]:
            messages.append(gap_message(item["gap_count"], item["gap_first"], item["gap_lost"]))
        for record in sorted(item["records"], key=lambda r: (r["side"], r["index"])):
            if 1 <= record["type"] <= 4:
                messages.append(order_message(record))
        messages.append(interval_end_message(number, item["flags"], len(messages), item["last_seq"]))
        for start in range(0, len(messages), limit):
            chunk = messages[start:start + limit]
            frame = build_frame(cfg, len(chunk), seq, number, b"".join(chunk))
            segments[-1].append({"seq": seq, "interval": number, "frame": frame,
                                 "messages": len(chunk), "flags": item["flags"],
                                 "ends": start + limit >= len(messages)})
            seq += len(chunk)
        number += 1
    return segments


# SCENARIO FILE

def write_scenario(path, scenario):
    cfg = scenario["cfg"]
    segments = expected_segments(scenario)
    with open(path, "w") as handle:
        handle.write("config %x %x %x %x %x %x %x %x %d %d %d %d %d %d\n" % (
            cfg["partition"], cfg["interval_cycles"], cfg["max_msgs"], cfg["group"],
            cfg["port"], cfg["src_ip"], cfg["mac"], cfg["heartbeat"], cfg["seed"],
            cfg["tx_ready_pct"], cfg["frec_ready_pct"], cfg["ffs_latency"],
            cfg["frec_latency"], scenario["max_cycles"]))
        for command in scenario["commands"]:
            if command[0] == "interval":
                item = command[1]
                handle.write("interval %d %d %x %x %x %x %x %d\n" % (
                    item["mode"], item["wait"], item["last_seq"], item["flags"],
                    item["gap_count"], item["gap_first"], item["gap_lost"], len(item["records"])))
                for r in item["records"]:
                    handle.write("rec %d %d %d %x %x %x %x %d\n" % (
                        r["side"], r["index"], r["type"], r["id"], r["price"] & 0xFFFFFFFF,
                        r["qty"], r["stamp"], r["outside"]))
            elif command[0] == "reset":
                handle.write("reset %d %d %d\n" % (command[1], command[2], command[3]))
            elif command[0] == "idle":
                handle.write("idle %d\n" % command[1])
        handle.write("finish %d %d\n" % (len(segments[-1]), scenario.get("tail", 300)))


# CHECKS

def parse_output(path):
    segments, counters, errors, done = [], {}, [], False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "S":
                segments.append({"start": int(fields[1]), "frames": [], "cut": False})
            elif fields[0] == "R":
                segments[-1]["cut"] = True
            elif fields[0] == "F":
                segments[-1]["frames"].append((int(fields[1]), bytes.fromhex(fields[2])))
            elif fields[0] in ("C", "T"):
                counters[fields[0] + " " + fields[1]] = int(fields[2])
            elif fields[0] == "E":
                errors.append("testbench: cycle %s: %s" % (fields[1], " ".join(fields[2:])))
            elif fields[0] == "D":
                done = True
    if not done:
        errors.append("simulation did not finish")
    return segments, counters, errors


def first_difference(a, b):
    for offset in range(min(len(a), len(b))):
        if a[offset] != b[offset]:
            return "byte %d: got %02x, expected %02x" % (offset, a[offset], b[offset])
    return "length %d, expected %d" % (len(a), len(b))


def check_frame_shape(frame):
    if len(frame) < 90 or (len(frame) - HEADER) % MESSAGE:
        return "bad frame length %d" % len(frame)
    if ipv4_checksum(frame[14:34]) != 0:
        return "IPv4 header checksum does not verify"
    if int.from_bytes(frame[16:18], "big") != len(frame) - 14:
        return "IPv4 total length wrong"
    if int.from_bytes(frame[38:40], "big") != len(frame) - 34:
        return "UDP length wrong"
    return None


def check(scenario, out_path):
    cfg = scenario["cfg"]
    failures = []
    segments, counters, errors = parse_output(out_path)
    failures += errors
    expected = expected_segments(scenario)
    if len(segments) != len(expected):
        return failures + ["%d reset segments, expected %d" % (len(segments), len(expected))]

    for number, (seen, wanted) in enumerate(zip(segments, expected)):
        data_index = 0
        spent = 0
        previous_start = None
        heartbeats = 0
        for start, frame in seen["frames"]:
            where = "segment %d frame at cycle %d" % (number, start)
            shape = check_frame_shape(frame)
            if shape:
                failures.append("%s: %s" % (where, shape))
                continue

            # credit covers every start
            spent += wire_cost(frame)
            if spent > 25 * (start - FIRST_WORD_DELAY - seen["start"]):
                failures.append("%s: started before its credit" % where)

            if int.from_bytes(frame[44:46], "big") == 0:
                heartbeats += 1
                if data_index < len(wanted):
                    seq, interval = wanted[data_index]["seq"], wanted[data_index]["interval"]
                elif wanted:
                    seq = wanted[-1]["seq"] + wanted[-1]["messages"]
                    interval = wanted[-1]["interval"] + 1
                else:
                    seq, interval = 1, 0
                beat = build_frame(cfg, 0, seq, interval, HEARTBEAT_MESSAGE)
                if frame != beat:
                    failures.append("%s: heartbeat %s" % (where, first_difference(frame, beat)))
                since = start - (previous_start if previous_start is not None else seen["start"])
                if cfg["tx_ready_pct"] == 100 and since < cfg["heartbeat"] - 4:
                    failures.append("%s: heartbeat after only %d cycles" % (where, since))
                if not cfg["heartbeat"]:
                    failures.append("%s: heartbeat while disabled" % where)
            elif data_index >= len(wanted):
                failures.append("%s: unexpected data frame" % where)
            else:
                if frame != wanted[data_index]["frame"]:
                    failures.append("%s: data frame %d %s" % (
                        where, data_index, first_difference(frame, wanted[data_index]["frame"])))
                data_index += 1
            previous_start = start
        if not seen["cut"] and data_index != len(wanted):
            failures.append("segment %d: %d data frames, expected %d" % (number, data_index, len(wanted)))
        if number == len(expected) - 1 and heartbeats < scenario.get("min_heartbeats", 0):
            failures.append("%d heartbeats, expected at least %d" % (heartbeats, scenario["min_heartbeats"]))

    # counters of the last segment
    last = expected[-1]
    wanted_counters = {
        "C intervals": sum(1 for item in last if item["ends"]),
        "C deferred": sum(1 for item in last if item["ends"] and item["flags"] & 2),
        "C conflated_msgs": sum(item["messages"] for item in last),
        "C frames_out": len(segments[-1]["frames"]),
        "C slip_cycles": counters.get("T slip_cycles", -1),
    }
    for name, value in wanted_counters.items():
        if counters.get(name) != value:
            failures.append("counter %s = %s, expected %d" % (name[2:], counters.get(name), value))
    return failures


# SCENARIOS

def random_record(rng, levels, extreme=False):
    side, index = rng.choice(levels)
    if extreme:
        price = rng.choice([-2 ** 31, 2 ** 31 - 1, -1, 0, 1])
        qty = rng.choice([1, 2 ** 24 - 1, 2 ** 24, 2 ** 32 - 1])
        stamp = rng.choice([0, 2 ** 32 - 1, 2 ** 32, 2 ** 40 - 1])
        order_id = rng.choice([0, 1, 2 ** 32 - 1, 0x80000000])
    else:
        price = rng.randrange(-2 ** 31, 2 ** 31)
        qty = rng.randrange(1, 2 ** 32)
        stamp = rng.randrange(2 ** 40)
        order_id = rng.randrange(2 ** 32)
    return {"side": side, "index": index, "type": rng.randrange(1, 5), "id": order_id,
            "price": price, "qty": qty, "stamp": stamp, "outside": int(rng.random() < 0.1)}


def random_interval(rng, records, mode=1, wait=0, gap=False, extreme=False, level_count=None):
    count = level_count or max(1, records // 3)
    levels = set()
    while len(levels) < min(count, 8192):
        side = rng.randrange(2)
        index = rng.choice([0, 4095, rng.randrange(4096), rng.randrange(64)])
        levels.add((side, index))
    levels = sorted(levels)
    item = {"mode": mode, "wait": wait, "last_seq": rng.randrange(2 ** 64),
            "flags": rng.randrange(8), "gap_count": 0, "gap_first": 0, "gap_lost": 0,
            "records": [random_record(rng, levels, extreme) for _ in range(records)]}
    if gap:
        item["gap_count"] = rng.choice([1, 2, 2 ** 32 - 1])
        item["gap_first"] = rng.randrange(2 ** 64)
        item["gap_lost"] = rng.choice([1, 2 ** 64 - 1, rng.randrange(2 ** 64)])
    return ("interval", item)


def base_config(rng, **changes):
    cfg = {"partition": rng.randrange(2 ** 16), "interval_cycles": 10 ** 9, "max_msgs": 45,
           "group": 0xEF030000 | rng.randrange(2 ** 16), "port": 31000 + rng.randrange(2),
           "src_ip": 0x0A00000A, "mac": 0x02AABB000000 | rng.randrange(256), "heartbeat": 0,
           "seed": rng.randrange(1, 2 ** 30), "tx_ready_pct": 100, "frec_ready_pct": 100,
           "ffs_latency": 0, "frec_latency": 0}
    cfg.update(changes)
    return cfg


def cycle_budget(cfg, commands):
    """Generous run length for the watchdog, so that a hang fails quickly."""
    cycles = 20000
    slow_tx = 100.0 / max(cfg["tx_ready_pct"], 1)
    slow_pop = 100.0 / max(cfg["frec_ready_pct"], 1)
    for command in commands:
        if command[0] == "interval":
            item = command[1]
            records = len(item["records"])
            cycles += item["wait"] + (cfg["interval_cycles"] if item["mode"] == 0 else 0)
            cycles += records * (cfg["frec_latency"] + 4) * slow_pop + 2 * (cfg["ffs_latency"] + 3) * records
            cycles += (records + 3) * 23 * slow_tx + 200
        elif command[0] == "reset":
            cycles += command[1] + command[2]
        elif command[0] == "idle":
            cycles += command[1]
    return int(2 * cycles)


def scenario(name, rng, cfg, commands, **extra):
    item = {"name": name, "cfg": cfg, "commands": commands, "max_cycles": cycle_budget(cfg, commands)}
    item.update(extra)
    return item


def build_scenarios():
    rng = random.Random(20240611)
    tests = []

    tests.append(scenario("basic_45", rng, base_config(rng),
                          [random_interval(rng, n) for n in (0, 40, 44, 45, 120, 7)]))

    tests.append(scenario("stalls_45", rng,
                          base_config(rng, tx_ready_pct=55, frec_ready_pct=40, ffs_latency=9,
                                      frec_latency=12),
                          [random_interval(rng, n, gap=(n % 2 == 1)) for n in (30, 91, 0, 150, 3)]))

    tests.append(scenario("max_1", rng, base_config(rng, max_msgs=1, tx_ready_pct=70),
                          [random_interval(rng, n, gap=True) for n in (0, 25, 3)]))

    tests.append(scenario("max_279_ring_full", rng,
                          base_config(rng, max_msgs=279, tx_ready_pct=80, frec_ready_pct=90),
                          [random_interval(rng, n) for n in (700, 277, 278, 279, 1)]))

    tests.append(scenario("max_0_as_1", rng, base_config(rng, max_msgs=0),
                          [random_interval(rng, n) for n in (4, 0)]))

    tests.append(scenario("max_300_as_279", rng, base_config(rng, max_msgs=300),
                          [random_interval(rng, 600)]))

    empty = [random_interval(rng, 0) for _ in range(5)]
    empty[2][1]["gap_count"] = 3
    empty[2][1]["gap_first"] = 0x1_0000_0000
    empty[2][1]["gap_lost"] = 2 ** 64 - 1
    tests.append(scenario("empty_intervals", rng, base_config(rng, tx_ready_pct=90), empty))

    tests.append(scenario("gap_status", rng, base_config(rng, frec_ready_pct=70),
                          [random_interval(rng, n, gap=True) for n in (10, 0, 60)]))

    checksum_cfg = base_config(rng, group=0xFFFFFFFF, src_ip=0xFFFFFFFF, port=0xFFFF,
                               partition=0xFFFF, mac=0xFFFFFFFFFFFF)
    tests.append(scenario("extremes_checksum", rng, checksum_cfg,
                          [random_interval(rng, n, extreme=True, gap=True) for n in (50, 200)]))

    tests.append(scenario("checksum_zero_fields", rng,
                          base_config(rng, group=0xE0000000, src_ip=0, port=0, partition=0, mac=0),
                          [random_interval(rng, n) for n in (1, 46)]))

    idle = [random_interval(rng, 20), ("idle", 3000), random_interval(rng, 5), ("idle", 2500)]
    tests.append(scenario("heartbeat_idle", rng, base_config(rng, heartbeat=400), idle,
                          min_heartbeats=10, tail=50))

    slow = [random_interval(rng, 100, level_count=20)]
    tests.append(scenario("heartbeat_mid_interval", rng,
                          base_config(rng, heartbeat=300, frec_latency=60, max_msgs=20), slow,
                          min_heartbeats=3, tail=0))

    timer = [random_interval(rng, n, mode=0, wait=w) for n, w in ((5, 0), (30, 17), (0, 3), (200, 0), (9, 1))]
    tests.append(scenario("timer_boundaries", rng,
                          base_config(rng, interval_cycles=1500, tx_ready_pct=90), timer))

    reset_flush = [random_interval(rng, 80), random_interval(rng, 120), ("reset", 1200, 3, 1),
                   random_interval(rng, 10, mode=2), random_interval(rng, 30), ("reset", 60, 3, 0),
                   random_interval(rng, 5, mode=2), random_interval(rng, 20)]
    tests.append(scenario("reset_mid_flush", rng,
                          base_config(rng, frec_latency=5, tx_ready_pct=80), reset_flush))

    reset_idle = [random_interval(rng, 10), ("idle", 4000), ("reset", 0, 1, 0),
                  random_interval(rng, 0, mode=2, gap=True), ("reset", 2, 5, 0), random_interval(rng, 3)]
    tests.append(scenario("reset_idle", rng, base_config(rng, heartbeat=700), reset_idle))

    reset_timer = [random_interval(rng, 20, mode=0), ("reset", 700, 2, 0),
                   random_interval(rng, 20, mode=0), random_interval(rng, 4, mode=0)]
    tests.append(scenario("reset_timer", rng, base_config(rng, interval_cycles=900), reset_timer))

    for seed in range(4):
        local = random.Random(seed)
        cfg = base_config(local, max_msgs=local.choice([1, 2, 7, 45, 100, 279]),
                          tx_ready_pct=local.choice([30, 75, 100]),
                          frec_ready_pct=local.choice([20, 100]),
                          ffs_latency=local.randrange(6), frec_latency=local.randrange(10),
                          heartbeat=local.choice([0, 500]), interval_cycles=local.choice([800, 10 ** 9]))
        commands = []
        for _ in range(local.randrange(3, 8)):
            mode = 0 if cfg["interval_cycles"] < 10 ** 6 else 1
            commands.append(random_interval(local, local.choice([0, 1, 5, 50, 300]), mode=mode,
                                            wait=local.randrange(4), gap=local.random() < 0.3))
            if local.random() < 0.3:
                commands.append(("idle", local.randrange(2000)))
        tests.append(scenario("random_%d" % seed, local, cfg, commands))

    # The flush asks for a pop only with room in the ring, so only the interval
    # end of a 511-record interval meets a full ring
    ring_end = random.Random(511)
    tests.append(scenario("ring_end_511", ring_end, base_config(ring_end, max_msgs=279),
                          [random_interval(ring_end, 511)]))

    # Answers without a record (type 7) publish nothing. Undefined types 0, 5
    # and 6 publish nothing either, and each one raises the simulation check.
    blank = random.Random(7)
    answers = [random_interval(blank, n, level_count=6) for n in (30, 12, 1)]
    for item in answers:
        for record in item[1]["records"]:
            if blank.random() < 0.3:
                record["type"] = 7
    answers[2][1]["records"][0]["type"] = 7
    tests.append(scenario("no_record_answers", blank, base_config(blank, tx_ready_pct=60, frec_latency=3),
                          answers))
    undefined = [random_interval(blank, 25, level_count=5)]
    for k, record in enumerate(undefined[0][1]["records"][:6]):
        record["type"] = (0, 5, 6)[k % 3]
    tests.append(scenario("undefined_types_refused", blank, base_config(blank, tx_ready_pct=70), undefined,
                          expect_errors=6))
    return tests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for scenarios and simulation output")
    parser.add_argument("simulator", help="compiled vvp file or Verilator binary")
    parser.add_argument("only", nargs="*", help="run only these scenarios")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    passed = failed = 0
    for item in build_scenarios():
        if args.only and item["name"] not in args.only:
            continue
        scenario_path = os.path.join(args.out, item["name"] + ".txt")
        out_path = os.path.join(args.out, item["name"] + ".out")
        write_scenario(scenario_path, item)
        if os.path.exists(out_path):
            os.remove(out_path)
        try:
            command = [args.simulator, "+scenario=" + scenario_path, "+out=" + out_path]
            if args.simulator.endswith(".vvp"):
                command = ["vvp", "-n"] + command
            else:
                command.append("+verilator+coverage+file+" + os.path.join(args.out, item["name"] + ".dat"))
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
            failures = [] if result.returncode == 0 else ["vvp exit %d" % result.returncode]
            checks = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
            if len(checks) != item.get("expect_errors", 0):
                failures.append("%d simulation checks failed, %d expected" % (len(checks), item.get("expect_errors", 0)))
                failures += checks[:4]
            if os.path.exists(out_path):
                failures += check(item, out_path)
            else:
                failures.append("no simulation output")
        except subprocess.TimeoutExpired:
            failures = ["simulation time-out"]
        if failures:
            failed += 1
            print("FAIL %s" % item["name"])
            for line in failures[:12]:
                print("    " + line)
        else:
            passed += 1
            print("pass %s" % item["name"])
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
