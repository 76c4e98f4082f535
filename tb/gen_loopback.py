#!/usr/bin/env python3
import json
import os
import random
import struct
import sys


def ip_checksum(header):
    total = sum(struct.unpack(f"!{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def feed_frame(partition, line, sequence, count, rng):
    group = bytes([239, 1 + line, 0, partition])
    payload = struct.pack("!HHQI", partition, count, sequence, 0)
    for index in range(count):
        kind = rng.choice((1, 2, 3))
        payload += struct.pack("!BBHIiIQQ", kind, rng.randrange(2) if kind == 1 else 0, 0,
                               rng.randrange(1, 1 << 32), rng.randrange(95000, 101000),
                               rng.randrange(1, 5000), 0, 0)
    udp = struct.pack("!HHHH", 30000 + partition, 30000 + partition, 8 + len(payload), 0) + payload
    ip = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), 0, 0x4000, 16, 17, 0,
                     bytes([10, 1, 0, 1]), group)
    ip = ip[:10] + struct.pack("!H", ip_checksum(ip)) + ip[12:]
    mac = bytes([0x01, 0x00, 0x5E, group[1] & 0x7F, group[2], group[3]])
    frame = mac + bytes([0x02, 0x11, 0x22, 0x33, 0x44, 0x50 + line]) + b"\x08\x00" + ip + udp
    return frame + bytes(max(0, 60 - len(frame)))


def write_case(case_dir, case, packets_by_partition, times, flags_of):
    """Write both input lines of each partition; B follows A by 700 ns."""
    os.makedirs(case_dir, exist_ok=True)
    ppm = {"p0a": 80, "p0b": -60, "p1a": -100, "p1b": 100}
    case["rx"] = {}
    for partition, packets in enumerate(packets_by_partition):
        for line, offset in (("a", 0), ("b", 700)):
            name = f"p{partition}{line}"
            rows = [f"{times[index] + offset} {flags_of(name, index)} {frame.hex()}"
                    for index, frame in enumerate(packets)]
            with open(os.path.join(case_dir, f"{name}.txt"), "w") as handle:
                handle.write("\n".join(rows) + "\n")
            case["rx"][name] = {"ppm": ppm[name], "file": f"{name}.txt"}
    with open(os.path.join(case_dir, "case.json"), "w") as handle:
        json.dump(case, handle, indent=2)
        handle.write("\n")


def make_packets(partition, total, rng):
    sequence = 1
    packets = []
    for index in range(total):
        count = rng.choice((0, 1, 2, 5, 12))
        packets.append(feed_frame(partition, 0, sequence, count, rng))
        sequence += count
    return packets


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    rng = random.Random(7)
    registers = [[0x0008, 0x12345678], [0x0100, 1], [0x0200, 1]]

    # LOOPBACK AT DRIFTING CLOCKS
    # Partition 0 A has one bad FCS frame and partition 1 A one runt.
    packets = [make_packets(partition, 24, rng) for partition in (0, 1)]
    times = [80000 + 6000 * index for index in range(24)]

    def loopback_flags(name, index):
        if name == "p0a" and index == 5:
            return "badfcs"
        if name == "p1a" and index == 15:
            return "runt"
        return "."

    write_case(os.path.join(root, "tb_loopback"), {
        "description": "harness self-test on the stub top: loopback of input A at drifting clocks",
        "seed": 7,
        "run_us": 240,
        "registers": registers,
        "events": [
            {"t_ns": 100000, "type": "sram_flip", "sram": 0, "word": 77, "bit": 30},
            {"t_ns": 130000, "type": "rx_clock_stop", "line": "p1a", "for_ns": 9000},
        ],
        "expect": {"ecc_corrected": 1},
    }, packets, times, loopback_flags)

    # RESETS BETWEEN BURSTS
    # Every reset falls in a quiet window, so the stub loses no frame.
    bursts = (80000, 280000, 380000, 480000, 580000)
    packets = [make_packets(partition, 5 * len(bursts), rng) for partition in (0, 1)]
    times = [start + 6000 * index for start in bursts for index in range(5)]
    write_case(os.path.join(root, "tb_resets"), {
        "description": "harness self-test on the stub top: board, tx, rx and core resets between bursts",
        "seed": 8,
        "run_us": 640,
        "registers": registers,
        "events": [
            {"t_ns": 130000, "type": "reset", "domain": "board", "for_ns": 2000},
            {"t_ns": 320000, "type": "reset", "domain": "tx"},
            {"t_ns": 420000, "type": "reset", "domain": "rx0"},
            {"t_ns": 520000, "type": "reset", "domain": "core"},
            {"t_ns": 560000, "type": "sram_flip", "sram": 1, "word": 200, "bit": 3},
        ],
        "expect": {"ecc_corrected": 1},
    }, packets, times, lambda name, index: ".")


if __name__ == "__main__":
    main()
