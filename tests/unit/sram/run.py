#!/usr/bin/env python3
"""Build and run the SRAM controller testbench over its latency settings."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "arb", "sram")
RTL = ["rtl/sram/sram_ctrl.v", "rtl/sram/secded_enc.v", "rtl/sram/secded_dec.v"]
BENCH = ["tests/unit/sram/tb_sram.v", "tests/unit/sram/zbt_model.v"]

# (RD_LAT, WR_LAT, seed)
SETTINGS = [(4, 2, 1), (4, 2, 7), (3, 2, 2), (5, 2, 3), (3, 1, 4), (6, 2, 5)]

# Each mutant must make the testbench fail.
MUTANTS = [
    ("forwarding too shallow", "rtl/sram/sram_ctrl.v",
     "localparam FWD_DEPTH = WR_LAT + RD_LAT;", "localparam FWD_DEPTH = WR_LAT + RD_LAT - 2;"),
    ("oldest forward wins", "rtl/sram/sram_ctrl.v",
     "for (f = FWD_DEPTH - 1; f >= 0; f = f - 1) begin", "for (f = 0; f < FWD_DEPTH; f = f + 1) begin"),
    ("syndrome range", "rtl/sram/secded_dec.v",
     "wire single = s1_parity && s1_syndrome < 8'd144;", "wire single = s1_parity && s1_syndrome < 8'd143;"),
    ("write data a cycle early", "rtl/sram/sram_ctrl.v",
     "pad_dq_oe <= hist_valid[WR_LAT-1];", "pad_dq_oe <= hist_valid[WR_LAT-2];"),
]


def run_bench(sources, workdir, rd_lat, wr_lat, seed, n_random):
    os.makedirs(workdir, exist_ok=True)
    image = os.path.join(workdir, f"tb_{rd_lat}_{wr_lat}_{seed}.vvp")
    build = ["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-Wno-sensitivity-entire-array",
             f"-Ptb_sram.RD_LAT={rd_lat}", f"-Ptb_sram.WR_LAT={wr_lat}",
             f"-Ptb_sram.SEED={seed}", f"-Ptb_sram.N_RANDOM={n_random}",
             "-o", image] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        return False, result.stderr.strip()
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    match = re.search(r"(\d+) passed, (\d+) failed", result.stdout)
    if result.returncode != 0 or not match:
        return False, (result.stdout + result.stderr).strip()[-2000:]
    return int(match.group(2)) == 0, result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", action="store_true", help="also check that each mutant fails")
    parser.add_argument("--random", type=int, default=20000, help="cycles of random traffic")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"missing tool: {tool}")
            print("0 passed, 1 failed")
            return 1

    passed = failed = 0
    sources = [os.path.join(ROOT, f) for f in RTL + BENCH]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=os.cpu_count()) as pool:
        for rd_lat, wr_lat, seed in SETTINGS:
            name = f"RD_LAT={rd_lat} WR_LAT={wr_lat} seed={seed}"
            jobs[name] = pool.submit(run_bench, sources, BUILD, rd_lat, wr_lat, seed, args.random)

        if args.mutants:
            for name, path, old, new in MUTANTS:
                workdir = os.path.join(BUILD, "mutant_" + re.sub(r"\W+", "_", name))
                os.makedirs(workdir, exist_ok=True)
                mutated = []
                for source in sources:
                    text = open(source).read()
                    if source.endswith(path):
                        if old not in text:
                            text = None
                            break
                        text = text.replace(old, new)
                    copy = os.path.join(workdir, os.path.basename(source))
                    open(copy, "w").write(text)
                    mutated.append(copy)
                if text is None:
                    print(f"FAIL mutant '{name}': line not found")
                    failed += 1
                    continue
                jobs["mutant " + name] = pool.submit(run_bench, mutated, workdir, 4, 2, 1, args.random)

        for name, job in jobs.items():
            ok, log = job.result()
            if name.startswith("mutant "):
                print(f"{'FAIL' if ok else 'PASS'} {name} {'survived' if ok else 'caught'}")
                ok = not ok
            else:
                print(f"{'PASS' if ok else 'FAIL'} {name}")
                if not ok:
                    print(log)
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
