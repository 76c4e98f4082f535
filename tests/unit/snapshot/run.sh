#!/bin/bash
# Snapshot unit tests with their build under the given folder.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -m "${1:-$root/build/snapshot/unit}")
mkdir -p "$out"
for tool in verilator python3 make g++; do
    command -v "$tool" >/dev/null || { echo "snapshot unit: $tool not found"; exit 1; }
done
rtl="$root/rtl/snapshot/frame_select.v $root/rtl/snapshot/snapshot_cycler.v $root/rtl/snapshot/snapshot_framer.v
     $root/rtl/snapshot/snapshot_unit.v $root/rtl/store/feistel.v"

# LINT
verilator --lint-only -Wall -I"$root/rtl/include" --top-module snapshot_unit $rtl >"$out/lint.log" 2>&1
if grep -q '^%' "$out/lint.log"; then
    cat "$out/lint.log"
    exit 1
fi

# BUILDS
# The second build has a two-entry move queue, so that it overflows.
build() {
    local name=$1
    shift
    verilator --cc --exe --build -O2 -Wall -I"$root/rtl/include" --top-module snapshot_unit \
        -CFLAGS "-O2 -std=c++17" -Mdir "$out/$name" "$@" $rtl "$here/tb_snapshot.cpp" >"$out/$name.log" 2>&1 ||
        { tail -30 "$out/$name.log"; return 1; }
}
build obj & first=$!
build obj_small -GQUEUE_BITS=1 & second=$!
wait $first && wait $second || { echo "snapshot unit: build failed"; exit 1; }

# RUNS
# name, build, scenario, checker options, expected verdict. The last four
# are bad inputs: moves not reported to the cycler, a lost frame, the
# deleted order of the queue trace sent once more, and the settings run
# checked against the reset group and port.
runs="random      obj       random      -                           pass
busy        obj       busy        -                           pass
frames      obj       frames      --max-msgs=7                pass
queue_copy  obj       queue_copy  -                           pass
overflow    obj_small overflow    --allow-restarts            pass
settings    obj       settings    --snap-group=0xEFC81105,--snap-port=40017 pass
stash_walk  obj       stash_walk  -                           pass
unreported  obj       unreported  -                           fail
lost_frame  obj       random      --plant=drop-frame          fail
stale_copy  obj       queue_copy  --plant=stale-copy          fail
old_address obj       settings    -                           fail"

run_one() {
    local name=$1 build=$2 scenario=$3 options=$4 expect=$5 out=$6 here=$7
    local events="$out/$build-$scenario.events"
    [ "$options" = - ] && options="" || options=${options//,/ }
    (
        flock 9
        [ -s "$events.done" ] || { timeout 900 "$out/$build/Vsnapshot_unit" "$scenario" "$events" 1 >"$events.log" 2>&1; echo $? >"$events.done"; }
    ) 9>"$events.lock"
    python3 "$here/check_events.py" "$events" $options >"$out/$name.log" 2>&1
    local status=$?
    if [ "$(cat "$events.done")" != 0 ] && [ "$expect" = pass ]; then status=1; fi
    if { [ "$expect" = pass ] && [ $status = 0 ]; } || { [ "$expect" = fail ] && [ $status != 0 ]; }; then
        echo "PASS $name ($(tail -2 "$out/$name.log" | head -1 | cut -c1-150))"
    else
        echo "FAILED $name, expected the check to $expect"
        sed 's/^/    | /' "$out/$name.log" | tail -25
    fi
}
export -f run_one

rm -f "$out"/*.events.done
export OUT="$out" HERE="$here"
echo "$runs" | xargs -P 8 -L 1 bash -c 'run_one "$@" "$OUT" "$HERE"' _ | tee "$out/results.txt"

passed=$(grep -c '^PASS' "$out/results.txt")
total=$(echo "$runs" | wc -l)
echo "$passed of $total snapshot unit runs as expected"
[ "$passed" -eq "$total" ]
