#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: tb/selftest.sh OUT_DIR" >&2; exit 2; }
out_dir=$(realpath -m "$1")
tb=$(cd "$(dirname "$0")" && pwd)
cases="$tb/../tests/cases"
passed=0
failed=0

# A run that must fail must also fail for its reason, given as a log pattern
expect() {
    local want=$1 name=$2 reason=$3
    shift 3
    if "$@" >"$out_dir/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ] && { [ -z "$reason" ] || grep -q "$reason" "$out_dir/$name.log"; }; then
        echo "$name: $got as expected"
        passed=$((passed + 1))
    else
        echo "$name: $got, expected $want"
        tail -5 "$out_dir/$name.log" | sed 's/^/    | /'
        failed=$((failed + 1))
    fi
}

mkdir -p "$out_dir"
expect pass models "" "$tb/tests/run.sh" "$out_dir/models"
expect pass loopback "" "$tb/run_case.sh" "$cases/tb_loopback" "$out_dir/loopback" --top stub --xcheck
expect pass resets "" "$tb/run_case.sh" "$cases/tb_resets" "$out_dir/resets" --top stub
expect fail corrupt "frame 3 differs from input" "$tb/run_case.sh" "$cases/tb_loopback" "$out_dir/corrupt" --top stub --corrupt
expect pass smoke "" "$tb/icarus_smoke.sh" "$out_dir/smoke" --top stub

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
