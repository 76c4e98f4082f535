#!/usr/bin/env bash
set -euo pipefail

usage() {
    echo "usage: tb/icarus_smoke.sh OUT_DIR [--top stub|real] [--run-ns N]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
out_dir=$(realpath -m "$1")
shift
top=real
run_ns=60000
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=${2:-}; shift 2 ;;
        --run-ns) run_ns=${2:-}; shift 2 ;;
        *) usage ;;
    esac
done
[ "$top" = stub ] || [ "$top" = real ] || usage

repo=$(cd "$(dirname "$0")/.." && pwd)
tb="$repo/tb"
for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "icarus_smoke: $tool not found" >&2; exit 2; }
done

if [ "$top" = stub ]; then
    design=$(ls "$tb"/stub/*.v)
else
    design=$(find "$repo/rtl" -name '*.v' -o -name '*.sv' | sort)
    grep -lq "module mbo_top" $design 2>/dev/null || { echo "icarus_smoke: no mbo_top under rtl/" >&2; exit 2; }
fi

# RTL files carry no timescale, so one is put ahead of them
mkdir -p "$out_dir"
echo '`timescale 1ns / 1ps' >"$out_dir/timescale.v"
iverilog -g2012 -o "$out_dir/smoke.vvp" -s smoke_tb -I "$repo/rtl/include" \
    "$out_dir/timescale.v" $design "$tb/models/ecp5_prims.v" "$tb/models/zbt_sram.v" \
    "$tb/harness/board_sram.v" "$tb/harness/tb_top.sv" "$tb/icarus/smoke_tb.sv" >"$out_dir/compile.log" 2>&1 || {
    cat "$out_dir/compile.log" >&2
    echo "icarus_smoke: compile failed" >&2
    exit 1
}

timeout 800 vvp -n "$out_dir/smoke.vvp" +run_ns="$run_ns" >"$out_dir/smoke.log" 2>&1 || {
    tail -20 "$out_dir/smoke.log" >&2
    echo "icarus_smoke: simulation failed or timed out" >&2
    exit 1
}
cat "$out_dir/smoke.log"
grep -q "^PASS smoke_tb" "$out_dir/smoke.log" || { echo "icarus_smoke: FAIL" >&2; exit 1; }
