# First place and route of the whole design

The whole design of both partitions was synthesized with `synth_ecp5
-nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --placer static --seed 1` (`flow/pnr.sh`). The sources were the
working tree just before commit d8998e4, in which the platform files were first
committed; the engine was its first, sequential version.

The first attempt failed at packing:

    ERROR: Failed to pack flipflop 'sram1.lane[9].out_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

After flattening, yosys had merged a write-history register of `sram_ctrl`
with the pad register of the same data bit, so the pad flop also fed fabric
logic and could not go into the I/O cell. `sram_phy` is now kept as its own
hierarchy level, and the second attempt packed and routed in 23.7 minutes.

| clock | achieved | target |
| --- | --- | --- |
| core | 68.05 MHz | 90 MHz, failed |
| tx | 127.50 MHz | 125 MHz |
| rx p0 A, p0 B, p1 A, p1 B | 138.85, 142.33, 138.99, 135.23 MHz | 125 MHz |
| mgmt | 145.92 MHz | 50 MHz |

    Info:               DP16KD:     162/    208    77%
    Info:           TRELLIS_IO:     197/    365    53%
    Info:              IOLOGIC:     108/    224    48%
    TRELLIS_COMB 44,839 of 83,640, TRELLIS_FF 26,046 of 83,640

The core clock's critical path starts at the engine's stored record and runs
through the ladder-index subtraction (`engine.v`, the `dec_index` carry chain)
into the conflation decision, all inside `part[0].pipeline.u_engine`. Every
other clock meets its target. Hold is not reported by nextpnr-ecp5 and was not
checked.

Next: register the decision inputs and precompute the ladder arithmetic in the
engine (the engine alone reached 74.7 MHz out of context, against the 120 MHz
it needs to leave the full device its third), then route the committed seed and
three others side by side.
