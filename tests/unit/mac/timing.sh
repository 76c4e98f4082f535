#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${MAC_RTL:-$root/rtl/mac}
out=${1:-$root/build/mac/timing}
device="--85k --package CABGA554 --speed 8"
status=0
mkdir -p "$out"

# Units without I/O cells are timed out of context, every clock a third above its own rate.
ooc() {
    top=$1
    shift
    : >"$out/$top.clocks.py"
    for clock in "$@"; do
        echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >>"$out/$top.clocks.py"
    done
    yosys -q -l "$out/$top.synth.log" -p "read_verilog $rtl/mac_sync.v $rtl/$top.v;
        synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/$top.stat stat" &&
    nextpnr-ecp5 $device --json "$out/$top.json" --out-of-context --pre-pack "$out/$top.clocks.py" \
        --placer static --report "$out/$top.report.json" --log "$out/$top.pnr.log" >/dev/null 2>&1
    report $? "$top"
}

report() {
    if [ "$1" -eq 0 ]; then
        echo "timing met  $2"
    else
        echo "timing FAIL $2"
        status=1
    fi
    grep "Max frequency" "$out/$2.pnr.log" | awk '{ line[NR] = $0 } END { for (i = NR / 2 + 1; i <= NR; i++) print line[i] }' |
        sed 's/^Info: /    /'
    grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD" "$out/$2.stat" | sed 's/^ */    /'
}

# FIFOS AND DETECTOR
ooc rx_frame_fifo rx_clk:165 clk:120
ooc tx_frame_fifo tx_clk:165 clk:120
ooc clk_present mon_clk:165 clk:67

# DDR CELLS ON THEIR PARTITION 0 PINS
# The stream ports stand for internal nets here, so they are left to the placer.
sed -n '/p0_rxa_/p' "$root/constraints/mbo.lpf" |
    sed -e 's/p0_rxa_rxd/rgmii_rxd/; s/p0_rxa_rx_ctl/rgmii_rx_ctl/; s/p0_rxa_rxc/clk/; s/125 MHZ/165 MHZ/' \
    >"$out/rgmii_rx.lpf"
sed -n '/p0_tx[ab]_/p' "$root/constraints/mbo.lpf" | sed -e 's/p0_txa_/a_/; s/p0_txb_/b_/' >"$out/rgmii_tx.lpf"

for top in rgmii_rx rgmii_tx; do
    yosys -q -l "$out/$top.synth.log" -p "read_verilog $rtl/$top.v;
        synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/$top.stat stat" &&
    nextpnr-ecp5 $device --json "$out/$top.json" --lpf "$out/$top.lpf" --lpf-allow-unconstrained \
        --freq 165 --placer static --report "$out/$top.report.json" --log "$out/$top.pnr.log" \
        >/dev/null 2>&1
    report $? $top
done

exit $status
