import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))

# Each mutant changes one line of the publisher, and the unit test must fail on it.
MUTANTS = [
    ("ring_full_ignored", "feed_packetizer.v",
     "assign msg_ready = ~rst & (ring_used != RING_MSGS) & ~desc_full;",
     "assign msg_ready = ~rst & ~desc_full;"),
    ("descriptor_full_ignored", "feed_packetizer.v",
     "assign msg_ready = ~rst & (ring_used != RING_MSGS) & ~desc_full;",
     "assign msg_ready = ~rst & (ring_used != RING_MSGS);"),
    ("checksum_constant", "feed_packetizer.v",
     "csum_base  <= 19'h9511", "csum_base  <= 19'h9510"),
    ("no_pacing", "feed_packetizer.v",
     "assign next_take = ~sending & next_valid & (credit >= next_cost);",
     "assign next_take = ~sending & next_valid;"),
    ("heartbeat_seq", "feed_packetizer.v",
     "f_seq        <= sent_seq;", "f_seq        <= sent_seq + {63'd0, heartbeat_take};"),
    ("frame_open_at_interval_end", "feed_packetizer.v",
     "(msg_interval_end | (frame_fill + 9'd1 >= max_msgs))", "(frame_fill + 9'd1 >= max_msgs)"),
    ("timer_late", "flush_walk.v",
     "if (elapsed + 32'd1 >= cfg_interval_cycles)", "if (elapsed >= cfg_interval_cycles)"),
    ("asks_first", "flush_walk.v",
     "                    ffs_side      <= 1'b0;\n", "                    ffs_side      <= 1'b1;\n"),
    ("no_book_reset", "flush_walk.v",
     "            book_reset_due <= 1'b1;", "            book_reset_due <= 1'b0;"),
    ("end_count_off", "flush_walk.v",
     "interval_msgs <= 32'd0;\n                    ffs_side", "interval_msgs <= 32'd1;\n                    ffs_side"),
    ("valid_in_reset", "feed_packetizer.v",
     "assign tx_valid = ~rst & (out_count != 3'd0);", "assign tx_valid = (out_count != 3'd0);"),
    ("slip_not_counted", "flush_walk.v",
     "if (bnd_timer && !seal && cnt_slip_cycles", "if (bnd_timer && seal && cnt_slip_cycles"),
    ("blank_answer_published", "flush_walk.v",
     "((state == S_POP_WAIT) & frec_valid & frec_publish)", "((state == S_POP_WAIT) & frec_valid)"),
]


def run_mutant(out, mutant):
    name, file_name, old, new = mutant
    tree = os.path.join(out, name)
    shutil.rmtree(tree, ignore_errors=True)
    for part in ("rtl/include", "rtl/flush", "tests/unit/flush"):
        shutil.copytree(os.path.join(ROOT, part), os.path.join(tree, part),
                        ignore=shutil.ignore_patterns("__pycache__"))
    path = os.path.join(tree, "rtl/flush", file_name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        return name, "anchor not found exactly once"
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    # Lint would reject some mutants for unused signals, so they go straight
    # to simulation to show that the scenarios catch them.
    out = os.path.join(tree, "out")
    os.makedirs(out)
    simulator = os.path.join(out, "tb_publisher.vvp")
    sources = sorted(os.path.join(tree, "rtl/flush", entry) for entry in os.listdir(os.path.join(tree, "rtl/flush")))
    build = subprocess.run(["iverilog", "-g2005", "-Wno-timescale", "-I", os.path.join(tree, "rtl/include"),
                            "-s", "tb_publisher", "-o", simulator,
                            os.path.join(tree, "tests/unit/flush/tb_publisher.v")] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return name, "does not build"
    result = subprocess.run(["python3", os.path.join(tree, "tests/unit/flush/flush_test.py"), out, simulator],
                            capture_output=True, text=True, timeout=900)
    summary = (result.stdout.strip().splitlines() or ["no output"])[-1]
    if result.returncode == 0:
        return name, "NOT caught (%s)" % summary
    return name, "caught (%s)" % summary


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/flush/mutants")
    os.makedirs(out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=6) as pool:
        results = list(pool.map(lambda mutant: run_mutant(out, mutant), MUTANTS))
    caught = 0
    for name, verdict in results:
        print("%-28s %s" % (name, verdict))
        caught += verdict.startswith("caught")
    print("%d passed, %d failed" % (caught, len(results) - caught))
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
