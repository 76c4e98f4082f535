#!/usr/bin/env python3
"""Run the A/B arbiter testbench on every scenario and compare with the reference model."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "arb", "arb")
RTL = ["rtl/arb/ab_arbiter.v", "rtl/arb/ab_line.v", "rtl/arb/ab_fifo.v"]
BENCH = ["tests/unit/arb/tb_arbiter.v"]

# Each mutant must make at least one scenario fail.
MUTANTS = [
    ("ties go to B", "rtl/arb/ab_arbiter.v",
     "a_take  <= a_cover;\n                    b_take  <= !a_cover;\n                    take_b  <= !a_cover;",
     "a_take  <= !b_cover;\n                    b_take  <= b_cover;\n                    take_b  <= b_cover;"),
    ("gap to the larger first", "rtl/arb/ab_arbiter.v",
     "wire gap_to_a = a_ahead && (!b_ahead || a_before_b);",
     "wire gap_to_a = a_ahead && (!b_ahead || !a_before_b);"),
    ("heartbeat never stale", "rtl/arb/ab_arbiter.v",
     "(a_heartbeat ? a_at_or_below : a_passed)", "(a_heartbeat ? 1'b0 : a_passed)"),
    ("no port check", "rtl/arb/ab_line.v",
     "header_ok && rx_data[31:16] == cfg_udp_port", "header_ok"),
    ("truncated message kept", "rtl/arb/ab_line.v",
     "rx_bytes == 2'd0 || rx_bytes >= 2'd2", "1'b1"),
    ("no immediate gap", "rtl/arb/ab_arbiter.v",
     "if ((settled || (waiting && timed_out)) && room)",
     "if (waiting && timed_out && room)"),
    ("down line not settled", "rtl/arb/ab_arbiter.v",
     "wire settled = (a_live || (!rxa_up && a_idle)) && (b_live || (!rxb_up && b_idle));",
     "wire settled = a_live && b_live;"),
    ("silent line settled", "rtl/arb/ab_arbiter.v",
     "(b_live || (!rxb_up && b_idle));", "1'b1;"),
    ("down line settled in mid-frame", "rtl/arb/ab_arbiter.v",
     "(a_live || (!rxa_up && a_idle))", "(a_live || !rxa_up)"),
    ("partly read frame kept over a core reset", "rtl/arb/ab_line.v",
     "if (fifo_rst)\n            mid_frame <= 1'b0;\n        else if (accept)",
     "if (accept)"),
    ("no skip after a disable", "rtl/arb/ab_line.v",
     "state      <= mid_frame ? S_DROP : S_HEADER;",
     "state      <= S_HEADER;"),
    ("start at the first packet seen", "rtl/arb/ab_arbiter.v",
     "if (settled || (waiting && timed_out)) begin\n"
     "                            next_known <= 1'b1;",
     "if (1'b1) begin\n"
     "                            next_known <= 1'b1;"),
    ("start-up wait without timeout", "rtl/arb/ab_arbiter.v",
     "if (settled || (waiting && timed_out)) begin\n"
     "                            next_known <= 1'b1;",
     "if (settled) begin\n"
     "                            next_known <= 1'b1;"),
    ("room from a widened difference", "rtl/arb/ab_fifo.v",
     "in_room <= level < DEPTH - ROOM_MARGIN;",
     "in_room <= write_pointer - read_pointer < DEPTH - ROOM_MARGIN;"),
    ("start at the higher first", "rtl/arb/ab_arbiter.v",
     "next_seq   <= (a_live && (!b_live || a_before_b)) ? a_first : b_first;",
     "next_seq   <= (a_live && (!b_live || !a_before_b)) ? a_first : b_first;"),
]


def compile_bench(sources, workdir):
    os.makedirs(workdir, exist_ok=True)
    image = os.path.join(workdir, "tb.vvp")
    command = ["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-Wno-sensitivity-entire-array",
               "-I", os.path.join(ROOT, "rtl", "include"), "-s", "tb_arbiter",
               "-o", image] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stderr)
    return image


def run_room(sources, workdir):
    """Room flag of ab_fifo against its level across pointer wrap. Returns problems."""
    os.makedirs(workdir, exist_ok=True)
    image = os.path.join(workdir, "room.vvp")
    fifo = [s for s in sources if s.endswith("ab_fifo.v")]
    command = ["iverilog", "-g2012", "-s", "tb_fifo_room", "-o", image,
               os.path.join(ROOT, "tests/unit/arb/tb_fifo_room.v")] + fifo
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        return ["room bench does not compile: " + result.stderr[-300:]]
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return ["room bench timed out"]
    lines = result.stdout.splitlines()
    if not any(line.startswith("PASS") for line in lines):
        return [line for line in lines if line.startswith("FAIL")][:4] or ["room bench gave no verdict"]
    return [line for line in lines if line.startswith("FAIL")]


def write_case(scenario, workdir):
    os.makedirs(workdir, exist_ok=True)
    args = [f"+timeout={scenario.timeout}", f"+ready={scenario.ready}",
            f"+bubble={scenario.bubble}", f"+cycles={scenario.cycles}",
            f"+log={os.path.join(workdir, 'arb.log')}"]
    for line in ("a", "b"):
        lines = gen.words(scenario.lines[line])
        path = os.path.join(workdir, f"{line}.mem")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        args += [f"+{line}_words={len(lines)}", f"+{line}_file={path}"]
    if scenario.events:
        path = os.path.join(workdir, "events.mem")
        with open(path, "w") as handle:
            for cycle, kind, value in scenario.events:
                handle.write(f"{int(cycle):08x}{kind:02x}{value:06x}\n")
        args += [f"+events={len(scenario.events)}", f"+event_file={path}"]
    return args


def parse_log(path):
    log = dict(segments=[[]], drops=set(), cuts=[], errors=[], counters=None, backlog=None,
               end=False, first_access=0)
    for text in open(path):
        fields = text.split()
        if not fields:
            continue
        if fields[0] == "op":
            log["segments"][-1].append(tuple(int(x) for x in fields[1:]))
        elif fields[0] == "reset":
            log["segments"].append([])
            log["cuts"].append(set())
        elif fields[0] == "cut":
            log["cuts"][-1].add((fields[1], int(fields[2])))
        elif fields[0] == "drop":
            log["drops"].add((fields[1], int(fields[2])))
        elif fields[0] == "error":
            log["errors"].append(text.strip())
        elif fields[0] == "first_cycle_access":
            log["first_access"] += 1
        elif fields[0] == "counters":
            log["counters"] = [int(x) for x in fields[1:]]
        elif fields[0] == "backlog":
            log["backlog"] = [int(x) for x in fields[1:]]
        elif fields[0] == "end":
            log["end"] = True
    return log


def judge(scenario, log):
    """Return a list of failures."""
    problems = list(log["errors"])
    if not log["end"]:
        return problems + ["testbench did not finish"]
    if log["drops"] != scenario.expect_drops:
        problems.append(f"line-down drops {sorted(log['drops'])}, "
                        f"planned {sorted(scenario.expect_drops)}")

    # frames of each stretch between resets, with lost frames removed
    bounds = [{"a": 0, "b": 0, "at": 0}] + scenario.resume
    if len(log["segments"]) != len(bounds):
        return problems + [f"{len(log['segments']) - 1} resets seen, {len(bounds) - 1} planned"]
    for k, resume in enumerate(scenario.resume):
        planned = {(l, resume[l] - 1) for l in ("a", "b")} if resume["cut"] else set()
        if log["cuts"][k] != planned:
            problems.append(f"reset {k} cut {sorted(log['cuts'][k])}, planned {sorted(planned)}")
    if scenario.resume and log["first_access"] < 1:
        problems.append("no access in a first cycle after reset")

    counters = None
    for k, start in enumerate(bounds):
        stop = bounds[k + 1] if k + 1 < len(bounds) else None
        lines = {l: [f for i, f in enumerate(scenario.lines[l])
                     if i >= start[l] and (stop is None or i < stop[l]) and (l, i) not in log["drops"]]
                 for l in ("a", "b")}
        ops, counters = gen.arbitrate(lines, scenario.timeout, start["at"], scenario.down)
        seen = log["segments"][k]
        final = stop is None
        if (final and seen != ops) or (not final and seen != ops[:len(seen)]):
            mismatch = next((i for i, (x, y) in enumerate(zip(seen, ops)) if x != y),
                            min(len(seen), len(ops)))
            problems.append(f"stretch {k}: {len(seen)} ops seen, {len(ops)} expected, "
                            f"first difference at {mismatch}: "
                            f"{seen[mismatch] if mismatch < len(seen) else None} vs "
                            f"{ops[mismatch] if mismatch < len(ops) else None}")

    names = ["filtered", "duplicates", "gaps", "lost", "msgs_in", "unsupported"]
    for name, value in zip(names, log["counters"] or []):
        if name == "duplicates" and not scenario.check_duplicates:
            continue
        if value != counters[name]:
            problems.append(f"counter {name} {value}, expected {counters[name]}")
    if scenario.backlog_limit is not None and max(log["backlog"]) > scenario.backlog_limit:
        problems.append(f"backlog {log['backlog']} words over {scenario.backlog_limit}")
    return problems


def run_scenario(image, scenario, workdir):
    args = write_case(scenario, workdir)
    try:
        result = subprocess.run(["vvp", "-n", image] + args, capture_output=True, text=True,
                                timeout=1200, cwd=workdir)
    except subprocess.TimeoutExpired:
        return ["time-out"], None
    if result.returncode != 0:
        return [f"simulator exit {result.returncode}: {result.stderr[-500:]}"], None
    log = parse_log(os.path.join(workdir, "arb.log"))
    # The design's simulation-only checks report with $error, which vvp
    # prints without stopping.
    checks = [line.strip() for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("ERROR:")]
    return checks[:4] + judge(scenario, log), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", action="store_true", help="also check that each mutant fails")
    parser.add_argument("--only", help="run scenarios whose name contains this")
    parser.add_argument("--build", default=BUILD, help=f"build folder (default {BUILD})")
    parser.add_argument("--jobs", type=int, default=os.cpu_count(), help="simulations at a time")
    args = parser.parse_args()
    build = os.path.abspath(args.build)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"missing tool: {tool}")
            print("0 passed, 1 failed")
            return 1

    scenarios = [s for s in gen.scenarios() if not args.only or args.only in s.name]
    sources = [os.path.join(ROOT, f) for f in RTL + BENCH]
    passed = failed = 0

    image = compile_bench(sources, build)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {s.name: pool.submit(run_scenario, image, s, os.path.join(build, s.name))
                for s in scenarios}
        mutant_jobs = {}
        if args.mutants:
            for name, path, old, new in MUTANTS:
                workdir = os.path.join(build, "mutant_" + re.sub(r"\W+", "_", name))
                os.makedirs(workdir, exist_ok=True)
                copies = []
                for source in sources:
                    text = open(source).read()
                    if source.endswith(path):
                        if text.count(old) != 1:
                            raise RuntimeError(f"mutant '{name}': line not found once")
                        text = text.replace(old, new)
                    copy = os.path.join(workdir, os.path.basename(source))
                    open(copy, "w").write(text)
                    copies.append(copy)
                mutant_image = compile_bench(copies, workdir)
                mutant_jobs[name] = [pool.submit(run_scenario, mutant_image, s,
                                                 os.path.join(workdir, s.name))
                                     for s in scenarios]
                mutant_jobs[name].append(pool.submit(lambda c=copies, w=workdir: (run_room(c, w), None)))

        for scenario in scenarios:
            problems, log = jobs[scenario.name].result()
            detail = ""
            if log and log["backlog"]:
                detail = f" (ops {sum(len(x) for x in log['segments'])}, " \
                         f"backlog peak {max(log['backlog'])} words)"
            print(f"{'FAIL' if problems else 'PASS'} {scenario.name}{detail}")
            for problem in problems[:8]:
                print("    " + problem)
            passed += not problems
            failed += bool(problems)

        room_problems = run_room(sources, os.path.join(build, "room"))
        print(f"{'FAIL' if room_problems else 'PASS'} fifo room across pointer wrap")
        for problem in room_problems:
            print("    " + problem)
        passed += not room_problems
        failed += bool(room_problems)

        for name, runs in mutant_jobs.items():
            names = [s.name for s in scenarios] + ["fifo room"]
            caught = [n for n, job in zip(names, runs) if job.result()[0]]
            print(f"{'PASS' if caught else 'FAIL'} mutant '{name}' "
                  f"{'caught by ' + ', '.join(caught) if caught else 'survived'}")
            passed += bool(caught)
            failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
