#!/bin/sh
# Usage: tests/unit/mgmt/run.sh [OUTPUT_DIR]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/plat/unit_mgmt}
mkdir -p "$out"

iverilog -g2012 -Wall -Wno-timescale -o "$out/mgmt_tb.vvp" \
  "$root/tests/unit/mgmt/mgmt_tb.v" "$root"/rtl/mgmt/*.v
iverilog -g2012 -Wall -Wno-timescale -Pmgmt_tb.SNAPSHOT=1 -o "$out/mgmt_upgrade_tb.vvp" \
  "$root/tests/unit/mgmt/mgmt_tb.v" "$root"/rtl/mgmt/*.v
iverilog -g2012 -Wall -Wno-timescale -o "$out/link_silence_tb.vvp" \
  "$root/tests/unit/mgmt/link_silence_tb.v" "$root/rtl/mgmt/link_supervisor.v"
iverilog -g2012 -Wno-timescale -o "$out/resets_tb.vvp" \
  "$root/tests/unit/mgmt/resets_tb.v" "$root/rtl/top/clocks.v" \
  "$root/rtl/mac/clk_present.v" "$root/rtl/mac/mac_sync.v" "$root/tb/models/ecp5_prims.v"

# SRAM pads at both ends of the board and pad delay budget
sram_sources="$root/tests/unit/mgmt/sram_phy_tb.v $root/rtl/top/clocks.v $root/rtl/top/sram_phy.v
  $root/tb/models/ecp5_prims.v $root/tb/models/zbt_sram.v"
iverilog -g2012 -Wno-timescale -o "$out/sram_phy_short_tb.vvp" \
  -Psram_phy_tb.OUT_DELAY=3.0 -Psram_phy_tb.BACK_DELAY=0.5 -Psram_phy_tb.SRAM_TCO=1.5 $sram_sources
iverilog -g2012 -Wno-timescale -o "$out/sram_phy_long_tb.vvp" \
  -Psram_phy_tb.OUT_DELAY=6.0 -Psram_phy_tb.BACK_DELAY=1.0 -Psram_phy_tb.SRAM_TCO=3.2 $sram_sources

(cd "$out" && for bench in mgmt_tb mgmt_upgrade_tb link_silence_tb resets_tb sram_phy_short_tb sram_phy_long_tb; do
   vvp -n $bench.vvp
 done) | tee "$out/unit_mgmt.log"

# Each testbench prints its own summary. A missing one means it crashed.
python3 - "$out/unit_mgmt.log" <<'PY'
import re
import sys

summaries = re.findall(r"^(\d+) passed, (\d+) failed$", open(sys.argv[1]).read(), re.M)
passed = sum(int(p) for p, _ in summaries)
failed = sum(int(f) for _, f in summaries) + (6 - len(summaries))
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
PY
