#!/bin/bash
# Run the listed top-level cases through the testbench and the checker.
set -uo pipefail

out=$(realpath -m "$1")
list=$2
jobs=${SIM_JOBS:-8}
[ "$jobs" -ge 1 ] 2>/dev/null || { echo "SIM_JOBS must be a whole number above 0"; exit 1; }
# With --images every case also runs on the upgrade image, and its conflated
# frames must equal the shipping image's byte for byte.
images=0
[ "${3:-}" = --images ] && images=1
export out
cd "$(dirname "$0")/.."

mapfile -t cases < <(grep -v '^\s*#' "$list" | awk 'NF {print $1}')
[ ${#cases[@]} -gt 0 ] || { echo "no cases in $list"; exit 1; }
mkdir -p "$out"
: >"$out/results.txt"

# CORE TOKENS
# A FIFO holds one byte per core that the runs may use. A run starts only
# when this script has taken a byte for it, so the runs start exactly in
# the order below, and the byte goes back when the run ends. Under
# tools/checks.py the FIFO is CI_CORES, into which the checks write more
# bytes as they finish; otherwise it is made here with SIM_JOBS bytes.
if [ -n "${CI_CORES:-}" ]; then
    [ -p "$CI_CORES" ] || { echo "CI_CORES is not a FIFO: $CI_CORES"; exit 1; }
    exec 8<>"$CI_CORES" || exit 1
else
    fifo=$out/cores.fifo
    rm -f "$fifo"
    mkfifo "$fifo" && exec 8<>"$fifo" || exit 1
    rm -f "$fifo"
    head -c "$jobs" /dev/zero | tr '\0' + >&8
fi
take_core() {
    IFS= read -r -n 1 -u 8 _ || { echo "no core token to read"; exit 1; }
}
give_core() {
    printf + >&8
}

case_dir() {
    if [ -d "tests/cases/$1" ]; then echo "tests/cases/$1"; else echo "$out/cases/$1"; fi
}

# RUN ORDER
# Longest first by the case's run_us, so that no long case starts last. The
# upgrade image simulates about 14% slower than the shipping image.
mapfile -t runs < <(python3 - "$out" "$images" "${cases[@]}" <<'PY'
import json
import os
import sys

out, images, names = sys.argv[1], sys.argv[2] == "1", sys.argv[3:]
runs = []
for name in names:
    path = os.path.join("tests/cases", name, "case.json")
    if not os.path.isdir(os.path.dirname(path)):
        path = os.path.join(out, "cases", name, "case.json")
    try:
        with open(path) as handle:
            case = json.load(handle)
    except (OSError, ValueError):
        case = {}
    length = float(case.get("run_us", 0))
    if images:
        runs.append((length * 1.14, name, "upgrade", "second"))
        runs.append((length, name, "shipping", "first"))
    else:
        runs.append((length, name, case.get("image", "shipping"), "first"))
for _, name, image, role in sorted(runs, key=lambda run: -run[0]):
    print(name, image, role)
PY
)
[ ${#runs[@]} -gt 0 ] || { echo "no runs ordered for $list"; exit 1; }

# BUILDS
# Each image is built once before the runs, side by side, and every run reuses it.
builders=()
for image in $(printf '%s\n' "${runs[@]}" | awk '{print $2}' | sort -u); do
    name=$(printf '%s\n' "${runs[@]}" | awk -v image="$image" '$2 == image {print $1; exit}')
    take_core
    (
        tb/run_case.sh "$(case_dir "$name")" "$out/build.$image" --top real --image "$image" --build-only \
            >"$out/build.$image.log" 2>&1
        status=$?
        give_core
        exit $status
    ) &
    builders+=($!)
done
build_failed=0
for builder in "${builders[@]}"; do
    wait "$builder" || build_failed=1
done
if [ "$build_failed" = 1 ]; then
    echo "testbench build FAIL"
    tail -n 30 "$out"/build.*.log | sed 's/^/    | /'
    exit 1
fi

# A case listed in tests/known_failures.txt is still run on every image, and
# tools/known_failure.py judges each run against the failures its row names.
run_one() {
    local name=$1 image=$2 role=$3
    local dir run=$1 label=$1 status=0
    dir=$(case_dir "$name")
    if [ "$role" = second ]; then
        run=$name.upgrade
        label="$name upgrade"
    fi
    tb/run_case.sh "$dir" "$out/$run" --top real --image "$image" >"$out/$run.log" 2>&1 || status=$?
    python3 tools/known_failure.py --label "$label" "$name" "$out/$run.log" "$status" "$dir" "$out/$run" "$image"
}

compare_one() {
    local name=$1
    if python3 tools/compare_outputs.py "$out/$name" "$out/$name.upgrade" >"$out/$name.compare.log" 2>&1; then
        echo "$name images identical"
    else
        echo "$name IMAGES DIFFER"
        sed 's/^/    | /' "$out/$name.compare.log"
    fi
}
export -f compare_one

# RUNS
{
    for run in "${runs[@]}"; do
        take_core
        { run_one $run; give_core; } &
    done
    wait
} | tee -a "$out/results.txt"
if [ "$images" = 1 ]; then
    printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'compare_one {}' | tee -a "$out/results.txt"
fi

passed=$(grep -v ' upgrade pass$' "$out/results.txt" | grep -c ' pass$')
known=$(grep -v ' upgrade known failure: ' "$out/results.txt" | grep -c ' known failure: ')
failed=$(( ${#cases[@]} - passed - known ))
echo "$known cases are known failures, listed in tests/known_failures.txt"
echo "$passed passed, $failed failed, $SECONDS s"
if [ "$images" = 1 ]; then
    upgrade_passed=$(grep -c ' upgrade pass$' "$out/results.txt")
    upgrade_known=$(grep -c ' upgrade known failure: ' "$out/results.txt")
    identical=$(grep -c ' images identical$' "$out/results.txt")
    upgrade_failed=$(( ${#cases[@]} - upgrade_passed - upgrade_known ))
    differ=$(( ${#cases[@]} - identical ))
    echo "upgrade image: $upgrade_known known failures, $upgrade_failed cases failed their checks," \
        "$differ differ from the shipping image"
    failed=$((failed + upgrade_failed + differ))
fi
[ "$failed" -eq 0 ]
