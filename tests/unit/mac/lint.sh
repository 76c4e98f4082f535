#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${MAC_RTL:-$root/rtl/mac}
status=0

for top in rgmii_rx rx_frame_fifo tx_frame_fifo rgmii_tx clk_present; do
    if verilator --lint-only -Wall --timescale 1ns/1ps --top-module $top \
        "$root/tests/unit/mac/lint.vlt" "$rtl"/*.v "$root/tb/models/ecp5_prims.v"; then
        echo "lint clean  $top"
    else
        echo "lint FAIL   $top"
        status=1
    fi
done

exit $status
