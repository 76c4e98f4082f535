"""Named checks shared by the CI runner and the planted-fault runner."""

import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# CHECK TABLE
# name: (command with {out} for its own output folder, time limit in seconds)
CHECKS = {
    "lint":        ("tools/lint.sh {out}", 600),
    "lpf":         ("python3 flow/make_lpf.py --check", 120),
    "refmodel":    ("python3 refmodel/run_tests.py", 600),
    "pins":        ("python3 doc/pin_table.py --check", 120),
    "unit-store":  ("tests/unit/store/run.sh {out}", 900),
    "unit-flush":  ("tests/unit/flush/run.sh {out}", 600),
    "unit-arb":    ("python3 tests/unit/arb/run.py", 900),
    "unit-sram":   ("python3 tests/unit/sram/run.py", 900),
    "unit-mac":    ("tests/unit/mac/run.sh {out}", 900),
    "unit-mgmt":   ("tests/unit/mgmt/run.sh {out}", 900),
    "unit-snapshot": ("tests/unit/snapshot/run.sh {out}", 900),
    "sim":         ("SIM_JOBS=12 tools/sim_cases.sh {out} tests/ci_cases.txt --images", 2700),
    "sim-quick":   ("tools/sim_cases.sh {out} tests/fault_cases.txt", 1200),
    "smoke4":      ("tb/icarus_smoke.sh {out}", 900),
    "synth":       ("flow/synth.sh {out} && flow/pnr.sh {out} 1 --pack-only && python3 flow/check_build.py {out}", 2400),
}

CI_ORDER = ["lint", "lpf", "pins", "refmodel", "unit-store", "unit-flush", "unit-arb",
            "unit-sram", "unit-mac", "unit-mgmt", "unit-snapshot", "sim", "smoke4", "synth"]


def run_check(name, out, root=ROOT, quiet=False):
    """Run one check in root with its output under out. Returns (ok, seconds, tail)."""
    command, limit = CHECKS[name]
    os.makedirs(out, exist_ok=True)
    log_path = os.path.join(out, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command.format(out=os.path.join(out, name)), shell=True,
                                    cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=limit, env=dict(os.environ, TMPDIR="/tmp"))
            ok = result.returncode == 0
            reason = "exit %d" % result.returncode
        except subprocess.TimeoutExpired:
            ok = False
            reason = "time-out after %d s" % limit
    seconds = time.time() - start
    with open(log_path, errors="replace") as log:
        tail = log.read().splitlines()[-15:]
    if not ok:
        tail.append(reason)
    return ok, seconds, tail


def main():
    from concurrent.futures import ThreadPoolExecutor

    names = sys.argv[2:] or CI_ORDER
    out = sys.argv[1]
    passed = failed = 0
    with ThreadPoolExecutor(max_workers=int(os.environ.get("CHECK_JOBS", "5"))) as pool:
        futures = [pool.submit(run_check, name, out) for name in names]
    results = {}
    for name, future in zip(names, futures):
        ok, seconds, tail = future.result()
        results[name] = ok
        print("%-11s %s  %6.0f s" % (name, "pass" if ok else "FAIL", seconds), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            for line in tail:
                print("    | " + line)
    with open(os.path.join(out, "results.json"), "w") as handle:
        json.dump(results, handle)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
