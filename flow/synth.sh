#!/bin/sh
# Usage: [SNAPSHOT=1] flow/synth.sh OUT_DIR [RTL_FILE ...]
# Without files, every Verilog file under rtl/ is read, less rtl/snapshot
# for the shipping image.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
shift
mkdir -p "$out"

# The shipping image reads no snapshot file. An edit there once changed the
# shipping netlist's mapping all over the design, and with it every route,
# most likely because synthesis numbers internal cells in reading order.
if [ $# -eq 0 ]; then
  if [ "${SNAPSHOT:-0}" = 1 ]; then
    set -- $(find "$root/rtl" -name '*.v' | sort)
  else
    set -- $(find "$root/rtl" -name '*.v' -not -path "$root/rtl/snapshot/*" | sort)
  fi
fi

# SNAPSHOT=1 builds the upgrade image from the same top level
image=""
if [ "${SNAPSHOT:-0}" = 1 ]; then
  image="chparam -set SNAPSHOT 1 mbo_top"
fi

yosys -q -l "$out/synth.log" -p "
  read_verilog -sv -I$root/rtl/include $*
  $image
  synth_ecp5 -nowidelut -top mbo_top -json $out/mbo_top.json
  tee -q -o $out/synth_stat.txt stat
"
