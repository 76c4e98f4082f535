#!/usr/bin/env python3
import argparse
import collections
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(REPOSITORY, "rtl") + os.sep


def fail(message):
    print("coverage: %s" % message, file=sys.stderr)
    sys.exit(2)


def run(case, image, out):
    """One case on one image with line coverage. Returns (name, passed, coverage file or None)."""
    case_dir = os.path.join(REPOSITORY, "tests", "cases", case)
    name = "%s.%s" % (case, image)
    log = os.path.join(out, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(REPOSITORY, "tb", "run_case.sh"), case_dir, os.path.join(out, name),
                                 "--coverage", "--image", image], stdout=handle, stderr=subprocess.STDOUT)
    data = os.path.join(out, name, "coverage.dat")
    return name, result.returncode == 0, data if os.path.isfile(data) else None


def line_hits(info_path):
    """Hit count of every line of rtl/ in an lcov file, by file and line."""
    hits = collections.defaultdict(dict)
    source = None
    with open(info_path) as handle:
        for row in handle:
            row = row.strip()
            if row.startswith("SF:"):
                source = os.path.realpath(row[3:])
            elif row.startswith("DA:") and source is not None and source.startswith(RTL):
                line, count = row[3:].split(",")[:2]
                lines = hits[source[len(RTL):]]
                lines[int(line)] = max(lines.get(int(line), 0), int(count))
            elif row == "end_of_record":
                source = None
    return hits


def main():
    parser = argparse.ArgumentParser(prog="tb/coverage.py",
                                     description="Line coverage of rtl/ over a case list on both images.")
    parser.add_argument("out", help="output directory")
    parser.add_argument("list", help="case list, as given to tools/sim_cases.sh")
    parser.add_argument("--images", default="shipping,upgrade", help="images to run (default shipping,upgrade)")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("SIM_JOBS", "6")))
    parser.add_argument("--least", type=int, default=12, help="least-covered files to list")
    args = parser.parse_args()

    if shutil.which("verilator_coverage") is None:
        fail("verilator_coverage not found")
    with open(args.list) as handle:
        cases = [row.split()[0] for row in handle if row.strip() and not row.lstrip().startswith("#")]
    if not cases:
        fail("no cases in %s" % args.list)
    images = args.images.split(",")
    out = os.path.realpath(args.out)
    os.makedirs(out, exist_ok=True)

    # RUNS
    # The first run of each image builds its testbench alone.
    runs = [(case, image) for image in images for case in cases]
    results = []
    for image in images:
        results.append(run(cases[0], image, out))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results += list(pool.map(lambda pair: run(pair[0], pair[1], out),
                                 [pair for pair in runs if pair[0] != cases[0]]))
    failed = [name for name, passed, _ in results if not passed]
    missing = [name for name, _, data in results if data is None]
    for name in failed:
        print("%s FAIL, see %s.log" % (name, os.path.join(out, name)))
    if missing:
        fail("no coverage.dat from %s" % ", ".join(missing))

    # MERGE
    info = os.path.join(out, "coverage.info")
    merge = subprocess.run(["verilator_coverage", "--write-info", info] + [data for _, _, data in results],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if merge.returncode != 0 or not os.path.isfile(info):
        print(merge.stdout)
        fail("verilator_coverage could not merge the runs")
    hits = line_hits(info)
    if not hits:
        fail("%s holds no line of rtl/" % info)

    # TABLE
    rows = []
    for path, lines in hits.items():
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((covered / len(lines), path, covered, len(lines)))
    covered = sum(row[2] for row in rows)
    total = sum(row[3] for row in rows)
    print("%d runs (%d cases on %s), %d failed their checks" % (len(results), len(cases), " and ".join(images),
                                                                 len(failed)))
    print("| file | lines hit | lines | % |")
    print("| --- | --- | --- | --- |")
    for share, path, hit, lines in sorted(rows, key=lambda row: row[1]):
        print("| %s | %d | %d | %.1f |" % (path, hit, lines, 100.0 * share))
    print("| total | %d | %d | %.1f |" % (covered, total, 100.0 * covered / total))
    print()
    print("Least covered:")
    for share, path, hit, lines in sorted(rows)[:args.least]:
        uncovered = sorted(line for line, count in hits[path].items() if count == 0)
        print("- %s %.1f%% (%d of %d), lines not hit: %s" % (path, 100.0 * share, hit, lines,
                                                           ", ".join(map(str, uncovered[:40]))
                                                           + (" ..." if len(uncovered) > 40 else "")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
