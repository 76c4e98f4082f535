# Run records

Each record covers one run that decided something, failed runs included, with
the fix that followed. Figures quote the tools' own reports.

| record | run | outcome |
| --- | --- | --- |
| [pnr-01-first-full](pnr-01-first-full.md) | first place and route of the whole design, seed 1 | routed; core clock 68.05 MHz against 90 MHz |
| [sim-01-integration](sim-01-integration.md) | first top-level cases on the real design | SRAM path corrupt; two testbench model faults and one bus contention fixed |
