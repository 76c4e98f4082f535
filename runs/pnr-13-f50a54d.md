# Four seeds with the deeper operation FIFO

`make seeds` ran on a clean clone of commit f50a54d, which is 7f0c943 of
record pnr-12 with an operation FIFO of 1,024 entries (ten more DP16KD).
Same settings: `--placer static`, router1, no allow-fail or
allow-unconstrained option, on a machine shared with the route of pnr-12,
the full-length runs of record full-08 and out-of-context runs.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39559/  83640    47%
    Info:         TRELLIS_COMB:   70944/  83640    84%

All four seeds routed, in 1,434 to 2,084 s of router1, with no
"Hold/min time violations" line.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 87.97 | 85.79 | 79.61 | 82.30 |
| tx | 125 | 146.31 | 140.94 | 141.08 | 148.68 |
| p0 rx A | 125 | 174.98 | 164.10 | 162.65 | 154.30 |
| p0 rx B | 125 | 176.43 | 162.55 | 152.70 | 159.52 |
| p1 rx A | 125 | 148.77 | 192.12 | 116.35 | 183.02 |
| p1 rx B | 125 | 191.75 | 181.55 | 178.16 | 196.93 |
| mgmt | 50 | 122.47 | 130.77 | 118.58 | 121.97 |

Seed 1 reaches 87.97 MHz, the best core figure so far, and seed 3 falls to
79.61 MHz. The same RTL of the engine and the flush gave 84.82 to 86.84 MHz in
record pnr-12, so the spread between seeds of nearly the same netlist is
about 8 MHz. Seed 3 also misses p1 rx A, the first receive clock miss since
record pnr-06.

## Paths

    core, seeds 3, 4  publisher bnd_timer -> flush busy -> seal_now -> cnt_pressure CE
                                          12.56 and 12.15 ns, 1.29 ns logic
    core, seed 1      engine skid_valid -> execute post gate -> seal_now -> cnt_pressure CE
                                          11.37 ns, 1.29 ns logic, 10.07 ns routing
    core, seed 2      arbiter next_seq -> 64-bit sequence compare -> FIFO room -> next_seq CE
                                          11.66 ns, 2.02 ns logic, 9.64 ns routing
    p1 rx A, seed 3   RX FIFO read pointer synchronizer -> Gray conversion, nine LUTs -> rd_ptr_rx
                                          8.60 ns, 2.02 ns logic, 6.58 ns routing

The seal paths are those that commit b8b169f had already taken away (record
pnr-12), so this route adds two new kinds. Commit 3ac3aa3 keeps the
arbiter's sequence compare as a registered flag, and commit 490af0b converts
the RX FIFO's read pointer in two stages.
