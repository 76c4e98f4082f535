#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/flush/coverage}
mkdir -p "$out"
rm -f "$out"/*.dat

verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -I"$root/rtl/include" --top-module tb_publisher -Mdir "$out/obj" \
    "$here/tb_publisher.v" "$root"/rtl/flush/*.v > "$out/verilator.log"
python3 "$here/flush_test.py" "$out" "$out/obj/Vtb_publisher"

verilator_coverage --write "$out/merged.dat" "$out"/*.dat
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > /dev/null
for file in "$out"/annotated/*.v; do
    case $(basename "$file") in tb_*) continue ;; esac
    total=$(grep -cE '^[ %][0-9]{6} ' "$file")
    missed=$(grep -cE '^%0{6} ' "$file" || true)
    echo "$(basename "$file"): $((total - missed)) of $total lines covered"
done
