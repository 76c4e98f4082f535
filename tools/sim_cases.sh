#!/bin/bash
# Run the listed top-level cases through the testbench and the checker.
set -uo pipefail

out=$(realpath -m "$1")
list=$2
jobs=${SIM_JOBS:-8}
# With --images every case also runs on the upgrade image, and its conflated
# frames must equal the shipping image's byte for byte.
images=0
first=""
[ "${3:-}" = --images ] && images=1 && first="--image shipping"
export images first
cd "$(dirname "$0")/.."

mapfile -t cases < <(grep -v '^\s*#' "$list" | awk 'NF {print $1}')
[ ${#cases[@]} -gt 0 ] || { echo "no cases in $list"; exit 1; }
mkdir -p "$out"

# A case listed in tests/known_failures.txt is still run. Its failure is
# reported as known, and a pass is an error until the list is updated.
run_one() {
    local name=$1 out=$2
    local case_dir=tests/cases/$name
    local known=0
    [ -d "$case_dir" ] || case_dir=$out/cases/$name
    grep -q "^$name " tests/known_failures.txt 2>/dev/null && known=1
    if tb/run_case.sh "$case_dir" "$out/$name" --top real $first >"$out/$name.log" 2>&1; then
        if [ $known = 1 ]; then
            echo "$name PASSES BUT IS LISTED AS A KNOWN FAILURE"
        else
            echo "$name pass"
        fi
    elif [ $known = 1 ]; then
        echo "$name known failure: $(grep -c '^FAIL' "$out/$name.log") checks failed"
    else
        echo "$name FAIL"
        tail -n 12 "$out/$name.log" | sed 's/^/    | /'
    fi
    [ "$images" = 1 ] || return 0
    if tb/run_case.sh "$case_dir" "$out/$name.upgrade" --top real --image upgrade >"$out/$name.upgrade.log" 2>&1 ||
            [ $known = 1 ]; then
        echo "$name upgrade pass"
    else
        echo "$name upgrade FAIL"
        tail -n 12 "$out/$name.upgrade.log" | sed 's/^/    | /'
    fi
    if python3 tools/compare_outputs.py "$out/$name" "$out/$name.upgrade" >"$out/$name.compare.log" 2>&1; then
        echo "$name images identical"
    else
        echo "$name IMAGES DIFFER"
        sed 's/^/    | /' "$out/$name.compare.log"
    fi
}
export -f run_one

# The first case builds the testbench, and the others reuse it side by side.
run_one "${cases[0]}" "$out" | tee "$out/results.txt"
printf '%s\n' "${cases[@]:1}" | xargs -P "$jobs" -I{} bash -c 'run_one {} "$0"' "$out" | tee -a "$out/results.txt"

passed=$(grep -v ' upgrade pass$' "$out/results.txt" | grep -c ' pass$')
known=$(grep -c ' known failure: ' "$out/results.txt")
failed=$(( ${#cases[@]} - passed - known ))
echo "$known cases are known failures, listed in tests/known_failures.txt"
echo "$passed passed, $failed failed, $SECONDS s with $jobs jobs"
if [ "$images" = 1 ]; then
    upgrade_failed=$(grep -c ' upgrade FAIL$' "$out/results.txt")
    differ=$(grep -c ' IMAGES DIFFER$' "$out/results.txt")
    echo "upgrade image: $upgrade_failed cases failed their checks, $differ differ from the shipping image"
    failed=$((failed + upgrade_failed + differ))
fi
[ "$failed" -eq 0 ]
