#!/bin/sh
# Synthesizes the engine alone for the LFE5U-85F and places and routes it out of context.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/store
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_verilog -sv -I$root/rtl/include $root/rtl/store/feistel.v $root/rtl/store/stash.v \
        $root/rtl/store/level_dir.v $root/rtl/store/engine.v
    synth_ecp5 -nowidelut -top engine -json $out/engine.json
    tee -o $out/synth_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq "${FREQ:-120}" \
    --seed "${SEED:-1}" --json "$out/engine.json" --report "$out/pnr_report.json" \
    > "$out/pnr.log" 2>&1

grep -A12 "Device utilisation" "$out/pnr.log"
grep "Max frequency" "$out/pnr.log" | tail -1
