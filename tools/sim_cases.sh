#!/bin/bash
# Run the listed top-level cases through the testbench and the checker.
set -uo pipefail

out=$(realpath -m "$1")
list=$2
jobs=${SIM_JOBS:-8}
cd "$(dirname "$0")/.."

mapfile -t cases < <(grep -v '^\s*#' "$list" | awk 'NF {print $1}')
[ ${#cases[@]} -gt 0 ] || { echo "no cases in $list"; exit 1; }
mkdir -p "$out"

run_one() {
    local name=$1 out=$2
    local case_dir=tests/cases/$name
    [ -d "$case_dir" ] || case_dir=$out/cases/$name
    if tb/run_case.sh "$case_dir" "$out/$name" --top real >"$out/$name.log" 2>&1; then
        echo "$name pass"
    else
        echo "$name FAIL"
        tail -n 12 "$out/$name.log" | sed 's/^/    | /'
    fi
}
export -f run_one

# The first case builds the testbench, and the others reuse it side by side.
run_one "${cases[0]}" "$out" | tee "$out/results.txt"
printf '%s\n' "${cases[@]:1}" | xargs -P "$jobs" -I{} bash -c 'run_one {} "$0"' "$out" | tee -a "$out/results.txt"

passed=$(grep -c ' pass$' "$out/results.txt")
failed=$(grep -c ' FAIL$' "$out/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq ${#cases[@]} ]
