# Four seeds after the reset, port and packetizer paths

`make seeds` ran on a clean clone of commit 7f0c943. Against record pnr-11
(d014036) it holds the packetizer's registered frame limit (52b77a3), the
three engine path changes of record ooc-08, `flush_busy` from its flip-flop
(f878c53) and the skid register in the engine's SRAM port (7f0c943), each
aimed at a worst path of pnr-11. Same settings as before: `--placer static`,
router1, no allow-fail or allow-unconstrained option. Up to ten other
place-and-route runs, out-of-context runs and the full-length
runs shared the machine.

    Info:               DP16KD:     164/    208    78%
    Info:           TRELLIS_FF:   39553/  83640    47%
    Info:         TRELLIS_COMB:   70908/  83640    84%

All four seeds routed, in 2,147 to 2,521 s of router1 after 311 to 468 s of
placement.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 86.84 | 85.48 | 84.82 | 85.89 |
| tx | 125 | 136.69 | 148.96 | 144.24 | 145.31 |
| p0 rx A | 125 | 164.80 | 157.48 | 158.60 | 168.95 |
| p0 rx B | 125 | 140.53 | 163.35 | 155.67 | 165.76 |
| p1 rx A | 125 | 176.12 | 170.21 | 181.00 | 165.92 |
| p1 rx B | 125 | 187.86 | 182.72 | 199.00 | 175.47 |
| mgmt | 50 | 109.25 | 119.55 | 118.04 | 114.93 |

`flow/pnr_seeds.sh` found no "Hold/min time violations" line in any log:

    seed 1  hold violations 0
    seed 1  $glbnet$clk_core                                 86.84 MHz of   90.00  FAILED
    committed seed 1: FAILED, others met: 0 of 3

The core gains 6 to 10 MHz on every seed against pnr-11 (77.07, 76.89,
79.87, 79.85 MHz), and 86.84 MHz is the best core figure of any route so far.
It still misses 90 MHz on every seed, by 0.40 to 0.68 ns against its 11.11 ns.

A route of the intermediate commit 4279bd1 (before f878c53 and 7f0c943)
was stopped after its seed 3 had finished, at 82.58 MHz, every other clock
met, on the path from the merged reset into execute's pressure counter
(12.11 ns, 10.81 ns routing).

## Core paths

Each is a short chain of LUTs with long wires, 1.1 to 3.1 ns of logic:

    seed 1  config_word[1][358] (management crossing) -> arbiter gap timeout compare (carry chain)
            -> b_passed -> fifo_entry LSR                          11.52 ns, 3.05 ns logic, 8.47 ns routing
    seed 2  execute pressure -> flush busy -> seal_now -> cnt_pressure CE
                                                                   11.70 ns, 1.29 ns logic, 10.40 ns routing
    seed 3  the same path                                          11.79 ns, 1.29 ns logic, 10.49 ns routing
    seed 4  level directory update_count -> wr_ready -> dir_gate -> step_data[2] CE
                                                                   11.64 ns, 1.12 ns logic, 10.53 ns routing

## What followed

- Commit d6f5443 registers the arbiter's gap timeout compare in `S_EVAL`
  (seed 1).
- Commit b8b169f loads the sealed values in every cycle before the seal and
  clears the interval's counts in the seal's own cycle, so the seal decision
  no longer reaches about 330 enables (seeds 2 and 3).
- Commit 9b4c59c registers the level directory's ready flag from the next
  queue count (seed 4).

None adds a cycle to an operation. The picture of seed 1 (`placement-pnr12-seed1.png`, replaced in
record pnr-17 by that of 0119b10; `flow/placement_png.py` draws it again from
a routed result), one block per tile, showed partition 0's engine red, partition 1's pink, the
controllers purple, the arbiters green, the publishers blue and the rest
grey. Partition 1's engine spread across the whole upper half of the die.
