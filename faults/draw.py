"""Draw new planted-fault rows and append them to the fault table."""

import argparse
import csv
import glob
import os
import random

from operators import RTL_OPERATORS, CONSTRAINT_OPERATORS, FLOW_OPERATORS

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TABLE = os.path.join(HERE, "table.csv")
FIELDS = ["id", "file", "anchor", "operator", "status", "note"]


def candidates(patterns, operators):
    found = []
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(ROOT, pattern), recursive=True)):
            relative = os.path.relpath(path, ROOT)
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    if not line.strip() or line.lstrip().startswith(("//", "#")):
                        continue
                    for name, operator in operators.items():
                        if operator(line) is not None:
                            found.append((relative, number, line.rstrip("\n"), name))
    return found


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=0, help="rows drawn from the RTL")
    parser.add_argument("--constraints", type=int, default=0, help="rows from constraints and flow")
    args = parser.parse_args()

    rows = read_table()
    taken = {(row["file"], row["anchor"].strip()) for row in rows}
    generator = random.Random(args.seed)
    pools = [
        (candidates(["rtl/**/*.v"], RTL_OPERATORS), args.rtl),
        (candidates(["constraints/*.lpf"], CONSTRAINT_OPERATORS) +
         candidates(["flow/*.sh", "flow/*.ys", "flow/*.tcl"], FLOW_OPERATORS), args.constraints),
    ]
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    for pool, count in pools:
        files = sorted({entry[0] for entry in pool})
        while count > 0 and pool:
            path = generator.choice(files)
            entries = [entry for entry in pool if entry[0] == path]
            relative, number, line, name = generator.choice(entries)
            pool.remove((relative, number, line, name))
            if (relative, line.strip()) in taken:
                continue
            taken.add((relative, line.strip()))
            rows.append({"id": "F%d" % next_id, "file": relative, "anchor": line.strip(),
                         "operator": name, "status": "active",
                         "note": "drawn with seed %d at line %d" % (args.seed, number)})
            print("F%d %s:%d %s  [%s]" % (next_id, relative, number, line.strip(), name))
            next_id += 1
            count -= 1

    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
