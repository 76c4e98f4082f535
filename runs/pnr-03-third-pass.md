# Place and route of the third-pass engine, four seeds

`flow/pnr_seeds.sh` synthesized commit 59b4db2 (engine third pass; the later
commit 00e5931 only moves a declaration) and routed seeds 1 to 4 side by side
with `--placer static`. Every clock but the core clock meets its target on
every seed, so the receive clock that seed 1 missed in pnr-02 now meets.

| clock, target | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| core, 90 MHz | 81.14 | 81.70 | 80.46 | 73.54 |
| tx, 125 MHz | 142.92 | 143.04 | 139.35 | 141.00 |
| rx p0 A, 125 MHz | 145.58 | 135.92 | 149.84 | 151.88 |
| rx p0 B, 125 MHz | 141.10 | 136.67 | 139.82 | 143.93 |
| rx p1 A, 125 MHz | 148.37 | 149.81 | 144.43 | 127.24 |
| rx p1 B, 125 MHz | 146.09 | 150.33 | 132.57 | 139.66 |
| mgmt, 50 MHz | 143.43 | 148.81 | 146.03 | 145.29 |

    Info:         TRELLIS_COMB:   51229/  83640    61%
    Info:           TRELLIS_FF:   28430/  83640    33%
    Info:               DP16KD:     162/    208    77%

The third pass traded some of the engine's timing for cycles per message:
out of context it reaches 88.1 to 101.0 MHz (second pass 94.9 to 99.1), and
in the device the core clock's best seed fell from 83.96 to 81.70 MHz, while
four more CI cases pass. The core clock's paths still lie inside the engines,
from the sequencer's state register through its enable into wide register
enables. Three well-founded attempts at the engine's timing are recorded in
ooc-01-units; the core clock stays a listed miss with 83.96 MHz (second
pass, seed 1) as its best figure. Hold is not reported by nextpnr-ecp5 and
was not checked.
