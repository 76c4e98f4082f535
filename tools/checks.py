"""Named checks shared by the CI runner and the planted-fault runner."""

import argparse
import collections
import glob
import importlib.util
import json
import os
import re
import signal
import subprocess
import sys
import tempfile
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# CHECK TABLE
# name: command with {out} for its own output folder, time limit (s), cores
# that it keeps busy, and its wall time (s) in an earlier CI run, which only
# orders the queue. The simulation's cores come from the core tokens below.
Check = collections.namedtuple("Check", "command limit cores seconds")
CHECKS = {
    "lint":          Check("tools/lint.sh {out}", 600, 1, 11),
    "lpf":           Check("python3 flow/make_lpf.py --check", 120, 1, 1),
    "refmodel":      Check("python3 refmodel/run_tests.py", 600, 1, 31),
    "pins":          Check("python3 doc/pin_table.py --check", 120, 1, 1),
    "known-failures": Check("python3 tools/known_failure.py --self-test {out}", 120, 1, 3),
    "unit-store":    Check("tests/unit/store/run.sh {out}", 900, 2, 120),
    "unit-flush":    Check("tests/unit/flush/run.sh {out}", 600, 1, 24),
    "unit-arb":      Check("python3 tests/unit/arb/run.py", 900, 4, 17),
    "unit-sram":     Check("python3 tests/unit/sram/run.py", 900, 4, 23),
    "unit-mac":      Check("tests/unit/mac/run.sh {out}", 900, 3, 183),
    "unit-mgmt":     Check("tests/unit/mgmt/run.sh {out}", 900, 1, 349),
    "unit-snapshot": Check("tests/unit/snapshot/run.sh {out}", 900, 3, 173),
    "sim":           Check("tools/sim_cases.sh {out} tests/ci_cases.txt --images", 2700, 0, 805),
    "sim-quick":     Check("tools/sim_cases.sh {out} tests/fault_cases.txt", 1200, 4, 180),
    "smoke4":        Check("tb/icarus_smoke.sh {out}", 900, 1, 36),
    "synth":         Check("flow/synth.sh {out} && flow/pnr.sh {out} 1 --pack-only"
                           " && python3 flow/check_build.py {out}", 2400, 1, 608),
}

CI_ORDER = ["lint", "lpf", "pins", "refmodel", "known-failures", "unit-store", "unit-flush", "unit-arb",
            "unit-sram", "unit-mac", "unit-mgmt", "unit-snapshot", "sim", "smoke4", "synth"]

# EARLY VERDICT
# These benches give every test its own log, which ends with "exit N" once the
# test is over, and a finished test without PASS and exit 0 fails the bench.
# A planted-fault run stops the bench at the first such test, because the
# verdict can no longer change.
TEST_LOGS = {"unit-mac": "*.log", "unit-store": "test_*.log"}

Result = collections.namedtuple("Result", "ok seconds cpu tail reason")


def failed_test(folder, pattern):
    """Name of a finished test log under folder that shows a failure, else None."""
    for path in sorted(glob.glob(os.path.join(folder, pattern))):
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        if not any(re.fullmatch(r"exit \d+", line) for line in lines):
            continue
        if "exit 0" in lines and any(line.startswith("PASS") for line in lines):
            continue
        return os.path.basename(path)
    return None


def descendants(pid):
    children = collections.defaultdict(list)
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                parent = int(handle.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children[parent].append(int(entry))
    found, stack = [], [pid]
    while stack:
        for child in children[stack.pop()]:
            found.append(child)
            stack.append(child)
    return found


def cpu_seconds(pid):
    """CPU time of a live process and of the children it has reaped."""
    try:
        with open("/proc/%d/stat" % pid) as handle:
            fields = handle.read().rsplit(")", 1)[1].split()
    except (OSError, IndexError):
        return 0.0
    return sum(int(field) for field in fields[11:15]) / os.sysconf("SC_CLK_TCK")


def kill_tree(pid):
    """Kill pid and every process below it, including those in other process groups.

    Returns the CPU seconds of the processes below pid, which no one will reap.
    """
    # Everything is stopped before anything is killed, so that no process is
    # orphaned to init (and lost from the tree) while the tree is walked. GNU
    # timeout, used by several benches, moves itself to its own process group.
    stopped = set()
    while True:
        fresh = [process for process in [pid] + descendants(pid) if process not in stopped]
        if not fresh:
            break
        for process in fresh:
            try:
                os.kill(process, signal.SIGSTOP)
            except ProcessLookupError:
                pass
            stopped.add(process)
    cpu = sum(cpu_seconds(process) for process in stopped if process != pid)
    for process in stopped:
        try:
            os.kill(process, signal.SIGKILL)
        except ProcessLookupError:
            pass
    return cpu


def run_command(command, root, log_path, limit, env=None, stop=None):
    """Run a shell command in root with its output in log_path.

    Returns (ok, seconds, cpu, reason). stop is polled while the command
    runs; when it returns a reason, the command is killed and fails.
    """
    start = time.time()
    reason = None
    orphans = 0.0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                   env=env, start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - start > limit:
                reason = "time-out after %d s" % limit
            elif stop is not None:
                reason = stop()
            if reason:
                orphans = kill_tree(process.pid)
                pid, status, usage = os.wait4(process.pid, 0)
                break
            time.sleep(0.5)
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.time() - start
    cpu = usage.ru_utime + usage.ru_stime + orphans
    if reason is None and process.returncode != 0:
        reason = "exit %d" % process.returncode
    return reason is None, seconds, cpu, reason


def run_check(name, out, root=ROOT, env=None, early=False, limit=None):
    """Run one check in root with its output under out/name."""
    check = CHECKS[name]
    limit = limit or check.limit
    out = os.path.abspath(out)
    folder = os.path.join(out, name)
    os.makedirs(out, exist_ok=True)
    stop = None
    if early and name in TEST_LOGS:
        def stop():
            test = failed_test(folder, TEST_LOGS[name])
            return test and "%s failed, rest of the bench stopped" % test
    log_path = os.path.join(out, name + ".log")
    ok, seconds, cpu, reason = run_command(check.command.format(out=folder), root, log_path, limit,
                                           env=dict(env or os.environ, TMPDIR="/tmp"), stop=stop)
    with open(log_path, errors="replace") as log:
        tail = log.read().splitlines()[-15:]
    if reason:
        tail.append(reason)
    return Result(ok, seconds, cpu, tail, reason)


# SCHEDULER
# Jobs start longest first whenever a core of the budget is free, so a job
# that keeps several cores busy may overrun the budget by a few cores for a
# while instead of leaving cores idle until enough of them are free. The
# simulation takes its cores as bytes from a FIFO (read by tools/sim_cases.sh),
# and once no other job waits, every core that frees up is written to it.
Job = collections.namedtuple("Job", "name cores seconds work")


class CoreTokens:
    def __init__(self, folder, count):
        self.path = os.path.join(tempfile.mkdtemp(dir=folder, prefix="cores."), "fifo")
        os.mkfifo(self.path)
        self.handle = os.open(self.path, os.O_RDWR)
        self.count = 0
        self.give(count)

    def give(self, count):
        if count > 0:
            os.write(self.handle, b"+" * count)
            self.count += count

    def remove(self):
        os.close(self.handle)
        os.unlink(self.path)
        os.rmdir(os.path.dirname(self.path))


def schedule(jobs, cores, tokens=None, sim=None):
    """Run every job and return {name: result of its work}."""
    pending = sorted(jobs, key=lambda job: -job.seconds)
    running = {}
    results = {}
    free = cores
    with ThreadPoolExecutor(max_workers=max(1, len(jobs))) as pool:
        while pending or running:
            while pending and (free > 0 or not running or pending[0].cores == 0):
                job = pending.pop(0)
                free -= job.cores
                running[pool.submit(job.work)] = (job, job.cores)
            if tokens is not None and not pending and free > 0 and sim in {job.name for job, _ in running.values()}:
                tokens.give(free)
                free = 0
            done, _ = wait(list(running), return_when=FIRST_COMPLETED)
            for future in done:
                job, need = running.pop(future)
                results[job.name] = future.result()
                free += need
                if job.name == sim and tokens is not None:
                    free += tokens.count
                    tokens.count = 0
    return results


def budget():
    """Cores for the checks and for the simulation runs at the start."""
    total = os.cpu_count() or 4
    sim_jobs = int(os.environ.get("SIM_JOBS", max(1, total * 3 // 5)))
    check_jobs = int(os.environ.get("CHECK_JOBS", max(1, total - sim_jobs)))
    return check_jobs, sim_jobs


def check_jobs(names, out, tokens, cores):
    jobs = []
    for name in names:
        check = CHECKS[name]
        env = limit = None
        if name == "sim" and tokens is not None:
            env = dict(os.environ, CI_CORES=tokens.path)
            # The limit was set for twelve runs at once and grows on a smaller budget
            limit = check.limit * max(1.0, 12.0 / cores)
        jobs.append(Job(name, check.cores, check.seconds,
                        lambda name=name, env=env, limit=limit: run_check(name, out, env=env, limit=limit)))
    return jobs


def print_checks(names, results):
    passed = 0
    for name in names:
        result = results[name]
        print("%-13s %s  %6.0f s  %7.0f s cpu" % (name, "pass" if result.ok else "FAIL", result.seconds, result.cpu))
        passed += result.ok
        if not result.ok:
            for line in result.tail:
                print("    | " + line)
    print("%d passed, %d failed" % (passed, len(names) - passed))
    return passed == len(names)


def load_fault_runner():
    sys.modules.setdefault("checks", sys.modules[__name__])
    spec = importlib.util.spec_from_file_location("fault_runner", os.path.join(ROOT, "faults", "run.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("names", nargs="*", help="checks to run, all of CI by default")
    parser.add_argument("--faults", metavar="FOLDER",
                        help="plant every active fault of faults/table.csv alongside the checks")
    args = parser.parse_args()
    names = args.names or CI_ORDER
    unknown = [name for name in names if name not in CHECKS]
    if unknown:
        parser.error("unknown checks: " + " ".join(unknown))
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    check_cores, sim_jobs = budget()
    tokens = CoreTokens(args.out, sim_jobs) if "sim" in names else None
    jobs = check_jobs(names, args.out, tokens, check_cores + sim_jobs)
    runner = rows = None
    if args.faults:
        runner = load_fault_runner()
        rows = runner.active_rows()
        if not rows:
            print("no active fault rows")
            sys.exit(1)
        jobs += runner.fault_jobs(rows, args.faults)
    print("%d jobs on %d cores for the checks, %d simulation runs at the start" % (len(jobs), check_cores, sim_jobs),
          flush=True)
    results = schedule(jobs, check_cores, tokens, "sim")
    if tokens is not None:
        tokens.remove()

    ok = print_checks(names, results)
    with open(os.path.join(args.out, "results.json"), "w") as handle:
        json.dump({name: results[name].ok for name in names}, handle)
    with open(os.path.join(args.out, "times.json"), "w") as handle:
        json.dump({name: [round(results[name].seconds, 1), round(results[name].cpu, 1)] for name in names},
                  handle, indent=1)
    if runner is not None:
        baseline = {name: results[name].ok for name in names}
        ok = runner.report(rows, results, baseline, args.faults) and ok
    print("%.0f s in all" % (time.time() - start))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
