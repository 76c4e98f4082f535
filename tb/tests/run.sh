#!/usr/bin/env bash
set -euo pipefail

[ $# -eq 1 ] || { echo "usage: tb/tests/run.sh OUT_DIR" >&2; exit 2; }
out_dir=$(realpath -m "$1")
tb=$(cd "$(dirname "$0")/.." && pwd)
for tool in iverilog vvp verilator; do
    command -v "$tool" >/dev/null || { echo "tb tests: $tool not found" >&2; exit 2; }
done
mkdir -p "$out_dir"

failed=0
for test in prims_tb zbt_tb; do
    case $test in
        prims_tb) model=ecp5_prims.v ;;
        zbt_tb) model=zbt_sram.v ;;
    esac

    iverilog -g2012 -o "$out_dir/$test.vvp" "$tb/models/$model" "$tb/tests/$test.sv" &&
        vvp -n "$out_dir/$test.vvp" >"$out_dir/$test.icarus.log" 2>&1 || true
    if grep -q "^PASS $test" "$out_dir/$test.icarus.log" 2>/dev/null; then
        echo "$test icarus pass"
    else
        echo "$test icarus FAIL"
        failed=1
    fi

    verilator --binary --timing -O2 -j 8 --timescale 1ns/1ps --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-WAITCONST -Wno-ZERODLY --top-module "$test" \
        -Mdir "$out_dir/vl_$test" "$tb/models/$model" "$tb/tests/$test.sv" >"$out_dir/$test.build.log" 2>&1 &&
        "$out_dir/vl_$test/V$test" +verilator+rand+reset+2 >"$out_dir/$test.verilator.log" 2>&1 || true
    if grep -q "^PASS $test" "$out_dir/$test.verilator.log" 2>/dev/null; then
        echo "$test verilator pass"
    else
        echo "$test verilator FAIL"
        failed=1
    fi
done
exit $failed
