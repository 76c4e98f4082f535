#!/bin/sh
# Usage: flow/synth.sh OUT_DIR [RTL_FILE ...]
# Without files, every Verilog file under rtl/ is read.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
shift
mkdir -p "$out"

if [ $# -eq 0 ]; then
  set -- $(find "$root/rtl" -name '*.v' | sort)
fi

yosys -q -l "$out/synth.log" -p "
  read_verilog -sv -I$root/rtl/include $*
  synth_ecp5 -nowidelut -top mbo_top -json $out/mbo_top.json
  tee -q -o $out/synth_stat.txt stat
"
