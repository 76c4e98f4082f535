#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${MAC_RTL:-$root/rtl/mac}
out=${1:-$root/build/mac/sim}
prims=$root/tb/models/ecp5_prims.v
here=$root/tests/unit/mac
passed=0
failed=0
expected=0
mkdir -p "$out"
rm -f "$out"/*.log

# BUILD
# Every bench runs in Icarus (four-state) and in Verilator (two-state, random init).
for bench in tb_rx tb_tx; do
    rm -rf "$out/$bench.vvp" "$out/verilator_$bench"
    if ! iverilog -g2005 -o "$out/$bench.vvp" -s $bench "$here/$bench.v" "$rtl"/*.v "$prims"; then
        echo "FAIL  icarus build $bench"
        failed=$((failed + 1))
    fi
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
        -CFLAGS -O1 --build-jobs 4 \
        --top-module $bench -Mdir "$out/verilator_$bench" \
        "$here/$bench.v" "$rtl"/*.v "$prims" >"$out/verilator_$bench.log" 2>&1 &
done
wait
for bench in tb_rx tb_tx; do
    if [ ! -x "$out/verilator_$bench/V$bench" ]; then
        echo "FAIL  verilator build $bench (see $out/verilator_$bench.log)"
        failed=$((failed + 1))
    fi
done

# Each test runs in the background and is judged from its log afterwards.
names=""
start() {
    bench=$1
    shift
    for simulator in icarus verilator; do
        log=$out/$simulator-$bench$(echo " $*" | tr -d '+' | tr ' =' '_-').log
        names="$names $log"
        expected=$((expected + 1))
        if [ $simulator = icarus ]; then
            (timeout 900 vvp -n "$out/$bench.vvp" "$@" >"$log" 2>&1; echo "exit $?" >>"$log") &
        else
            (timeout 900 "$out/verilator_$bench/V$bench" +verilator+seed+7 +verilator+rand+reset+2 \
                "$@" >"$log" 2>&1; echo "exit $?" >>"$log") &
        fi
    done
}

# RECEIVE
start tb_rx +test=drift +ppm=100 +seed=1
start tb_rx +test=drift +ppm=-100 +seed=2
start tb_rx +test=errors +ppm=37
start tb_rx +test=overflow +ppm=-80
start tb_rx +test=clock_stop +ppm=-50
start tb_rx +test=resets +ppm=60

# TRANSMIT
start tb_tx +test=stream +seed=1
start tb_tx +test=backpressure +seed=3
start tb_tx +test=resets +seed=4

wait
for log in $names; do
    if grep -q '^PASS' "$log" && grep -q '^exit 0$' "$log"; then
        passed=$((passed + 1))
        echo "pass  $(basename "$log" .log)"
    else
        failed=$((failed + 1))
        echo "FAIL  $(basename "$log" .log)"
        grep -m 5 -e ERROR -e '^exit' "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
