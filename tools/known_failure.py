import argparse
import json
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIST = os.path.join(REPOSITORY, "tests", "known_failures.txt")
SHOWN = 12
TRUNCATED = re.compile(r"^FAIL .*: [0-9]+ more failures not shown$")
PLACE = re.compile(r"^([^:]+): interval ([0-9]+)\b")
COUNTER = re.compile(r"^expect: counter (?:(p[01])\.)?[a-z_0-9]+ is ")

# Prints the checker's failures without the limit per partition
CHECK_ALL = ("import sys\n"
             "from mboref import check\n"
             "check.SHOWN_PER_PARTITION = float('inf')\n"
             "sys.exit(check.main(sys.argv[1:]))\n")


class ListError(Exception):
    pass


def read_list(path):
    """Named failures as name to [(role, pattern)], and rows as case to (failure names, reason)."""
    failures, rows = {}, {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ListError("cannot read %s: %s" % (path, error.strerror))
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if fields[0] == "failure":
            if len(fields) != 4 or fields[2] not in ("shows", "then"):
                raise ListError("%s:%d: expected failure NAME shows|then PATTERN" % (path, number))
            try:
                pattern = re.compile(fields[3])
            except re.error as error:
                raise ListError("%s:%d: %s" % (path, number, error))
            failures.setdefault(fields[1], []).append((fields[2], pattern))
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            raise ListError("%s:%d: expected CASE FAILURES REASON" % (path, number))
        if fields[0] in rows:
            raise ListError("%s:%d: %s is listed twice" % (path, number, fields[0]))
        rows[fields[0]] = (fields[1].split(","), fields[2])
    for case, (names, _) in rows.items():
        for name in names:
            if not any(role == "shows" for role, _ in failures.get(name, ())):
                raise ListError("%s: the row of %s names %s, which has no shows pattern" % (path, case, name))
    return failures, rows


def line_place(line):
    """The partition tag and interval of a failing line. A counter expectation is
    placed in its partition, or in any partition (*) for a sum of both."""
    place = PLACE.match(line)
    if place:
        return place.group(1), int(place.group(2))
    counter = COUNTER.match(line)
    if counter:
        return counter.group(1) or "*", None
    return line.split(":", 1)[0], None


def explain(lines, names, failures):
    """Failing lines that the named failures do not explain, and the names not shown."""
    first = {}
    for name in names:
        for line in lines:
            if any(role == "shows" and pattern.search(line) for role, pattern in failures[name]):
                place = PLACE.match(line)
                tag, interval = (place.group(1), int(place.group(2))) if place else (line.split(":", 1)[0], 0)
                first[(name, tag)] = min(first.get((name, tag), interval), interval)
    unexplained = []
    for line in lines:
        tag, interval = line_place(line)
        for name in names:
            if tag == "*":
                shown = min((value for key, value in first.items() if key[0] == name), default=None)
            else:
                shown = first.get((name, tag))
            for role, pattern in failures[name]:
                if not pattern.search(line):
                    continue
                if role == "shows" or (shown is not None and (interval is None or interval >= shown)):
                    break
            else:
                continue
            break
        else:
            unexplained.append(line)
    missing = [name for name in names if not any(key[0] == name for key in first)]
    return unexplained, missing


def all_failures(case_dir, out_dir, image, path):
    """Run the checker again with every failure shown, and return its log."""
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.path.join(REPOSITORY, "refmodel") + \
        (os.pathsep + environment["PYTHONPATH"] if environment.get("PYTHONPATH") else "")
    result = subprocess.run([sys.executable, "-c", CHECK_ALL, case_dir, out_dir, "--image", image],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            universal_newlines=True)
    with open(path, "w") as handle:
        handle.write(result.stdout)
    return result.stdout


def judge(name, log, status, case_dir, out_dir, image, list_path=LIST):
    """Return (passed, verdict, lines to show) for one run of a case."""
    failures, rows = read_list(list_path)
    row = rows.get(name)
    if status == 0:
        if row:
            return False, "PASSES BUT IS LISTED AS A KNOWN FAILURE", []
        return True, "pass", []
    tail = log.splitlines()[-SHOWN:]
    if not row:
        return False, "FAIL", tail

    # A testbench failure or a checker that did not finish is never known
    names, _ = row
    if "run_case: testbench reported failure" in log:
        return False, "FAIL, the testbench failed (a crash, watchdog, time-out or assertion)", \
            [line for line in log.splitlines() if not line.startswith("FAIL ")][-SHOWN:]
    summary = re.search(r"^%s: ([0-9]+) checks failed$" % re.escape(name), log, re.M)
    if not summary:
        return False, "FAIL, no checker summary", tail
    if any(TRUNCATED.match(line) for line in log.splitlines()):
        log = all_failures(case_dir, out_dir, image, os.path.normpath(out_dir) + ".failures.txt")
        summary = re.search(r"^%s: ([0-9]+) checks failed$" % re.escape(name), log, re.M)
        if not summary:
            return False, "FAIL, no summary from the checker run with every failure shown", log.splitlines()[-SHOWN:]
    lines = [line[5:] for line in log.splitlines() if line.startswith("FAIL ")]
    count = int(summary.group(1))
    if len(lines) != count:
        return False, "FAIL, %d failing lines for %d failed checks" % (len(lines), count), lines[:SHOWN]

    unexplained, missing = explain(lines, names, failures)
    if missing:
        return False, "FAIL, listed as %s but %s not shown" % (",".join(names), ",".join(missing)), \
            ["FAIL " + line for line in lines[:SHOWN]]
    if unexplained:
        return False, "FAIL, %d of %d failing checks are not %s" % (len(unexplained), count, ",".join(names)), \
            ["FAIL " + line for line in unexplained[:SHOWN]]
    return True, "known failure: %s, %d checks failed" % (",".join(names), count), []


# SELF-TEST
# Runs of the CI case basic, emulated by the reference model and checked by
# mboref.check, stand for testbench runs. Removing four input frames of every
# line gives the checker's lines for lost input.

def rewrite(path, change):
    with open(path) as handle:
        rows = handle.read().splitlines()
    with open(path, "w") as handle:
        handle.write("\n".join(change(rows)) + "\n")


def checked_log(case_dir, out_dir, image):
    environment = dict(os.environ, PYTHONPATH=os.path.join(REPOSITORY, "refmodel"))
    result = subprocess.run([sys.executable, "-m", "mboref.check", case_dir, out_dir, "--image", image],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            universal_newlines=True)
    verdict = "run_case: PASS %s" % case_dir if result.returncode == 0 else "run_case: FAIL %s" % case_dir
    return result.stdout + verdict + "\n", result.returncode


def emulate(case_dir, out_dir):
    environment = dict(os.environ, PYTHONPATH=os.path.join(REPOSITORY, "refmodel"))
    subprocess.run([sys.executable, "-m", "mboref.emulate", case_dir, out_dir], env=environment, check=True,
                   stdout=subprocess.DEVNULL)


def self_test(root):
    root = os.path.abspath(root)
    if os.path.isdir(root):
        shutil.rmtree(root)
    os.makedirs(root)
    name = "basic"
    case_dir = os.path.join(root, name)
    shutil.copytree(os.path.join(REPOSITORY, "tests", "cases", name), case_dir)

    def drop(rows):
        return rows[:10] + rows[14:]

    def rename(rows):
        t_ns, flags, data = rows[20].split()
        rows[20] = "%s %s %s" % (t_ns, flags, data[:-52] + "7fd4" + data[-48:])
        return rows

    def drop_late(rows):
        return rows[:26] + rows[30:]

    # Lost input, a wrong order ID, and both, on one partition or the other
    inputs = {}
    for label, changes in (("lossy", {"p0": [drop], "p1": [drop]}), ("renamed", {"p0": [rename]}),
                           ("mixed", {"p0": [rename], "p1": [drop]}), ("late", {"p0": [rename, drop_late]})):
        inputs[label] = os.path.join(root, "input_" + label, name)
        shutil.copytree(case_dir, inputs[label])
        for partition, steps in changes.items():
            for step in steps:
                for line in "ab":
                    rewrite(os.path.join(inputs[label], partition + line + ".txt"), step)

    # The real list's failures, with basic listed as losing input
    list_path = os.path.join(root, "known_failures.txt")
    with open(LIST) as handle:
        failures = [line for line in handle.read().splitlines() if line.startswith("failure ")]
    with open(list_path, "w") as handle:
        handle.write("\n".join(failures + [name + " lost-input loses input in this test"]) + "\n")
    other_list = os.path.join(root, "unlisted.txt")
    with open(other_list, "w") as handle:
        handle.write("\n".join(failures) + "\n")

    runs = {}

    def output(label, source, change=None):
        out_dir = os.path.join(root, label)
        emulate(source, out_dir)
        if change:
            change(out_dir)
        return out_dir

    def flip_b(out_dir):
        def change(rows):
            t_ns, flags, data = rows[5].split()
            rows[5] = "%s %s %s" % (t_ns, flags, data[:-12] + ("0" if data[-12] != "0" else "1") + data[-11:])
            return rows
        rewrite(os.path.join(out_dir, "p1b.txt"), change)

    outputs = {"clean": output("clean", case_dir), "lossy": output("lossy", inputs["lossy"]),
               "extra": output("extra", inputs["lossy"], flip_b), "renamed": output("renamed", inputs["renamed"]),
               "mixed": output("mixed", inputs["mixed"]), "late": output("late", inputs["late"])}
    for label, out_dir in outputs.items():
        for image in ("shipping", "upgrade"):
            runs[(label, image)] = checked_log(case_dir, out_dir, image) + (out_dir, image)
    lossy = outputs["lossy"]
    sim_tail = "tb: simulated 4211.0 us in 93.2 s (45.2 us/s), 0 errors\n"
    crash = "terminate called after throwing an instance of 'std::bad_alloc'\n" \
            "run_case: testbench reported failure (exit 134)\n"
    lossy_log = runs[("lossy", "shipping")][0]
    watchdog_log = sim_tail.replace("0 errors", "1 errors") + "tb: watchdog: wall time limit reached\n" + \
        "run_case: testbench reported failure (exit 1)\n" + lossy_log
    timeout_log = "run_case: testbench reported failure (exit 137)\n"

    # The lossy output checked against copies of the case that expect counters
    def expecting(label, expect):
        copy = os.path.join(root, "expect_" + label, name)
        shutil.copytree(case_dir, copy)
        path = os.path.join(copy, "case.json")
        with open(path) as handle:
            case = json.load(handle)
        case["expect"] = expect
        with open(path, "w") as handle:
            json.dump(case, handle)
        log, status = checked_log(copy, lossy, "shipping")
        return (log, status, lossy, "shipping", copy)

    counted = expecting("counted", {"gaps": 0, "p1.live_orders": 999999})
    other_counter = expecting("other", {"ecc_corrected": 1})

    # (what, list, log, status, output, image[, case], passes)
    trials = [
        ("listed, lost input only", list_path) + runs[("lossy", "shipping")] + (True,),
        ("listed, lost input only, upgrade run", list_path) + runs[("lossy", "upgrade")] + (True,),
        ("listed, lost input and A/B differ", list_path) + runs[("extra", "shipping")] + (False,),
        ("listed, lost input and A/B differ, upgrade run", list_path) + runs[("extra", "upgrade")] + (False,),
        ("listed, book differs without lost input", list_path) + runs[("renamed", "shipping")] + (False,),
        ("listed, lost input on p1, book differs on p0", list_path) + runs[("mixed", "upgrade")] + (False,),
        ("listed, book differs before the input lost", list_path) + runs[("late", "shipping")] + (False,),
        ("listed, passes", list_path) + runs[("clean", "shipping")] + (False,),
        ("listed, passes, upgrade run", list_path) + runs[("clean", "upgrade")] + (False,),
        ("listed, crash without checker summary", list_path, sim_tail + crash, 1, lossy, "shipping", False),
        ("listed, checker crash", list_path, "Traceback (most recent call last):\nKeyError: 3\n"
         "run_case: FAIL\n", 1, lossy, "upgrade", False),
        ("listed, watchdog with lost input", list_path, watchdog_log, 1, lossy, "shipping", False),
        ("listed, time-out", list_path, timeout_log, 137, lossy, "upgrade", False),
        ("listed, lost input and the counters it moves", list_path) + counted + (True,),
        ("listed, lost input and an unrelated counter", list_path) + other_counter + (False,),
        ("unlisted, passes", other_list) + runs[("clean", "shipping")] + (True,),
        ("unlisted, lost input", other_list) + runs[("lossy", "shipping")] + (False,),
    ]
    wrong = 0
    for what, list_file, log, status, out_dir, image, *rest in trials:
        trial_case, passes = (rest[0], rest[1]) if len(rest) == 2 else (case_dir, rest[0])
        passed, verdict, shown = judge(name, log, status, trial_case, out_dir, image, list_file)
        right = passed == passes
        wrong += not right
        print("%-4s %-48s expected %-4s got %s" % ("ok" if right else "WRONG", what, "pass" if passes else "fail",
                                                   verdict))
        for line in shown[:3]:
            print("         | " + line)
    print("self-test: %d of %d verdicts as expected" % (len(trials) - wrong, len(trials)))
    return 1 if wrong else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tools/known_failure.py",
                                     description="Judge one run of a case against tests/known_failures.txt.")
    parser.add_argument("--self-test", metavar="OUT", help="judge planted runs in OUT and exit")
    parser.add_argument("--label", help="name printed before the verdict")
    parser.add_argument("run", nargs="*", help="CASE LOG STATUS CASE_DIR OUT_DIR IMAGE")
    args = parser.parse_args(argv)
    if args.self_test:
        return self_test(args.self_test)
    if len(args.run) != 6:
        parser.error("give CASE LOG STATUS CASE_DIR OUT_DIR IMAGE")
    name, log_path, status, case_dir, out_dir, image = args.run
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError as error:
        log = "cannot read %s: %s\n" % (log_path, error.strerror)
        status = status if status != "0" else "1"
    try:
        passed, verdict, shown = judge(name, log, int(status), case_dir, out_dir, image)
    except ListError as error:
        passed, verdict, shown = False, "FAIL, %s" % error, []
    print("%s %s" % (args.label or name, verdict))
    for line in shown:
        print("    | " + line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
