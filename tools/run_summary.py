"""Tabulate the partition counters that the testbench read back at the end of each case."""

import json
import os
import sys

NAMES = ["rxa_frames", "rxb_frames", "rxa_errors", "rxb_errors", "rxa_overflows", "rxb_overflows",
         "filtered", "duplicates", "gaps", "msgs_lost", "msgs_in", "protocol_errors", "unsupported",
         "live_orders", "occupancy", "stash_count", "stash_peak", "moves", "stall_cycles",
         "ecc_corrected", "ecc_fatal", "outside_ladder", "intervals", "pressure", "deferred",
         "slip_cycles", "conflated_msgs", "frames_out", "sram_busy", "core_cycles", "engine_busy",
         "insert_stalls"]

# The store is cleared for 262,144 x 4 word writes after each enable.
CLEAR_CYCLES = 262144 * 4


def counters(summary, partition):
    registers = summary["registers"]
    base = 0x180 + 0x100 * partition
    return {name: int(registers["0x%04x" % (base + 4 * index)]) for index, name in enumerate(NAMES)}


def main():
    out = sys.argv[1]
    print("| case | p | messages in | lost | gaps | engine cycles per message | SRAM busy after the clear | stash peak | moves | insert stalls |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for name in sys.argv[2:]:
        path = os.path.join(out, name, "summary.json")
        if not os.path.exists(path):
            print("| %s | | no summary | | | | | | | |" % name)
            continue
        summary = json.load(open(path))
        for partition in (0, 1):
            c = counters(summary, partition)
            per_message = c["engine_busy"] / c["msgs_in"] if c["msgs_in"] else 0
            busy = max(c["sram_busy"] - CLEAR_CYCLES, 0)
            window = max(c["core_cycles"] - CLEAR_CYCLES, 1)
            print("| %s | %d | %d | %d | %d | %.1f | %.0f%% | %d | %d | %d |" % (
                name, partition, c["msgs_in"], c["msgs_lost"], c["gaps"], per_message,
                100.0 * busy / window, c["stash_peak"], c["moves"], c["insert_stalls"]))


if __name__ == "__main__":
    main()
