#!/bin/sh
# Usage: [SEED=n] flow/ooc.sh OUT_DIR TOP FREQ_MHZ RTL_FILE ...
# Times one unit alone, without I/O buffers, at FREQ_MHZ.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
top=$2
freq=$3
shift 3
mkdir -p "$out"

yosys -q -l "$out/$top.synth.log" -p "
  read_verilog -sv -I$root/rtl/include $*
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/$top.stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/$top.json" --out-of-context --freq "$freq" \
  --placer static --seed "${SEED:-1}" --report "$out/$top.report.json" --log "$out/$top.pnr.log"
