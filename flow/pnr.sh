#!/bin/sh
# Usage: flow/pnr.sh OUT_DIR [SEED] [--pack-only]
# Places and routes OUT_DIR/mbo_top.json and packs the bitstream. The netlist
# is synthesized first when OUT_DIR holds none.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
seed=${2:-1}
mode=${3:-}

python3 "$root/flow/make_lpf.py" --check

if [ ! -f "$out/mbo_top.json" ]; then
  "$root/flow/synth.sh" "$out"
fi

if [ "$mode" = "--pack-only" ]; then
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$out/mbo_top.json" --lpf "$root/constraints/mbo.lpf" \
    --pack-only --log "$out/pack.log"
  exit 0
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/mbo_top.json" --lpf "$root/constraints/mbo.lpf" \
  --placer static --seed "$seed" \
  --textcfg "$out/mbo_top_seed$seed.config" \
  --report "$out/report_seed$seed.json" \
  --write "$out/routed_seed$seed.json" \
  --log "$out/pnr_seed$seed.log"

ecppack --compress "$out/mbo_top_seed$seed.config" "$out/mbo_top_seed$seed.bit"
