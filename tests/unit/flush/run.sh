#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/flush/unit}
[ $# -gt 0 ] && shift
mkdir -p "$out"

verilator --lint-only -Wall -I"$root/rtl/include" --top-module publisher "$root"/rtl/flush/*.v
iverilog -g2005 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_publisher -o "$out/tb_publisher.vvp" \
    "$here/tb_publisher.v" "$root"/rtl/flush/*.v
python3 "$here/flush_test.py" "$out" "$out/tb_publisher.vvp" "$@"
