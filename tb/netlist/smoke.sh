#!/usr/bin/env bash
set -euo pipefail

usage() {
    echo "usage: tb/netlist/smoke.sh OUT_DIR [CASE_DIR] [--json SYNTH_JSON] [--model DP16KD_MODEL] [--image shipping|upgrade] [--check-only]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "$1")
shift
case_dir=$repo/tests/cases/basic
json=
model=$repo/tb/models/dp16kd.v
check_only=0
image=shipping
if [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; then
    case_dir=$1
    shift
fi
while [ $# -gt 0 ]; do
    case "$1" in
        --json) json=${2:-}; shift 2 ;;
        --model) model=${2:-}; shift 2 ;;
        --image) image=${2:-}; shift 2 ;;
        --check-only) check_only=1; shift ;;
        *) usage ;;
    esac
done
case_dir=$(realpath "$case_dir")
[ "$image" = shipping ] || [ "$image" = upgrade ] || usage
[ -f "$case_dir/case.json" ] || { echo "smoke: no case.json in $case_dir" >&2; exit 2; }
for tool in yosys yosys-config verilator python3 make g++ timeout; do
    command -v "$tool" >/dev/null || { echo "smoke: $tool not found" >&2; exit 2; }
done
cells=$(yosys-config --datdir)/ecp5
simcells=$(yosys-config --datdir)/simcells.v
for file in "$model" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$simcells"; do
    [ -f "$file" ] || { echo "smoke: $file not found" >&2; exit 2; }
done
run=$out/run
mkdir -p "$out" "$run"

check() {
    PYTHONPATH="$repo/refmodel${PYTHONPATH:+:$PYTHONPATH}" python3 -m mboref.check "$case_dir" "$run" --image "$image"
}

if [ "$check_only" = 1 ]; then
    [ -f "$run/summary.json" ] || { echo "smoke: no earlier run in $run" >&2; exit 2; }
    status=0
    check || status=1
    [ "$status" = 0 ] && echo "smoke: PASS $case_dir" || echo "smoke: FAIL $case_dir" >&2
    exit "$status"
fi

# The netlist has no clear skip, so a fast-clear case is refused before the build
python3 "$repo/tb/case_prep.py" "$case_dir" "$run/plan.txt"
grep -q '^fast_clear 0$' "$run/plan.txt" || { echo "smoke: the netlist cannot skip the first clear, pick a case without fast_clear" >&2; exit 2; }

# SYNTHESIS
# The image exactly as the flow builds it, then written out as Verilog. The
# upgrade netlist has the SNAPSHOT parameter set by synthesis, so the
# testbench instantiates it as it does the shipping one.
if [ -z "$json" ]; then
    start=$(date +%s)
    snapshot=0
    [ "$image" = upgrade ] && snapshot=1
    SNAPSHOT=$snapshot "$repo/flow/synth.sh" "$out/synth"
    echo "smoke: synthesis took $(( $(date +%s) - start )) s"
    json=$out/synth/mbo_top.json
fi
[ -f "$json" ] || { echo "smoke: $json not found" >&2; exit 2; }
# Synthesis names the upgrade's top after its parameter, and the testbench
# instantiates mbo_top
rename=""
[ "$image" = upgrade ] && rename="hierarchy -auto-top; rename -top mbo_top;"
yosys -q -p "read_json $json; $rename write_verilog -noattr $out/mbo_top_netlist.v"
grep -q "^module mbo_top(" "$out/mbo_top_netlist.v" || { echo "smoke: no mbo_top in the netlist" >&2; exit 1; }

# BUILD
# The RTL encoder is compiled only for the testbench's empty slot image. The
# netlist gives about 250 MB of C++, whose long functions took g++ -O2 over
# five minutes a file. The functions are split, the files are compiled one by
# one instead of in one group per job, the evaluation code at -O1 and the
# code that runs once at -O0.
sources="$repo/tb/models/ecp5_prims.v $model $repo/tb/models/zbt_sram.v $repo/tb/models/phy_mdio.v \
 $repo/tb/netlist/ecp5_cells.v $simcells $repo/rtl/sram/secded_enc.v $out/mbo_top_netlist.v \
 $repo/tb/harness/board_sram.v $repo/tb/harness/tb_top.sv"
jobs=${NETLIST_JOBS:-2}
build=$out/vl_netlist
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)
if ! verilator --cc --exe --build --timing -O2 --x-assign unique --x-initial unique --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-WAITCONST -Wno-ZERODLY -Wno-PINCONNECTEMPTY \
        --top-module tb_top -I"$repo/rtl/include" -I"$cells" +define+TB_REAL_TOP +define+TB_NETLIST \
        -CFLAGS -std=c++17 -CFLAGS -DTB_NETLIST -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
        -MAKEFLAGS OPT_GLOBAL=-O1 --output-split-cfuncs 3000 --output-groups 0 -j "$jobs" \
        -Mdir "$build" -o Vtb_top $sources "$repo/tb/harness/harness.cpp" >"$build/build.log" 2>&1; then
    tail -30 "$build/build.log" >&2
    echo "smoke: build failed" >&2
    exit 1
fi
echo "smoke: build took $(( $(date +%s) - start )) s"

# RUN
rm -f "$run"/p[01][ab].txt "$run/summary.json"
seed=$(awk '$1 == "seed" {print $2}' "$run/plan.txt")
wall_limit=${TB_WALL_LIMIT:-14400}
status=0
timeout --signal=KILL $((wall_limit + 120)) "$build/Vtb_top" +plan="$run/plan.txt" +out="$run" +wall_limit=$wall_limit \
    +verilator+seed+$((seed % 2147483647 + 1)) +verilator+rand+reset+2 >"$run/sim.log" 2>&1 || status=$?
grep "^tb: simulated" "$run/sim.log" || tail -5 "$run/sim.log"
collided=$(grep -c "read-write collisions" "$run/sim.log" || true)
[ "$collided" = 0 ] || echo "smoke: $collided block RAMs had read-write collisions, listed in $run/sim.log"
[ "$status" = 0 ] || echo "smoke: testbench reported failure (exit $status)" >&2

# CHECK
check || status=1
[ "$status" = 0 ] && echo "smoke: PASS $case_dir" || echo "smoke: FAIL $case_dir" >&2
exit "$status"
