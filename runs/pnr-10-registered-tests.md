# Four seeds of the registered branch tests

`make seeds` ran on a clean clone of commit 30fde7f, which holds the
registered tests of record ooc-06 (engine 92.67/96.20 MHz out of context)
but not the wide-step index of record ooc-07. Same settings as record
pnr-09: `--placer static`, router1, no allow-fail or allow-unconstrained
option. Two routes of the upgrade image, out-of-context runs and
the clean-clone CI runs shared the machine.

    Info:               DP16KD:     164/    208    78%
    Info:           TRELLIS_FF:   38657/  83640    46%
    Info:         TRELLIS_COMB:   69687/  83640    83%

Seeds 1 and 4 routed in 5,835 s and 7,758 s of router1. Seeds 2 and 3
were still routing when this record was written, at 6,700 s (104,074
overused arcs) and 7,300 s (89,097), and the session had to end before them.

| clock | target MHz | seed 1 | seed 4 |
| --- | --- | --- | --- |
| core | 90 | 70.71 | 77.48 |
| tx | 125 | 156.20 | 152.81 |
| p0 rx A | 125 | 159.26 | 169.06 |
| p0 rx B | 125 | 168.44 | 178.51 |
| p1 rx A | 125 | 173.85 | 167.70 |
| p1 rx B | 125 | 191.90 | 188.54 |
| mgmt | 50 | 115.98 | 125.96 |

Neither log has a "Hold/min time violations" line, so the router found no
hold violation. The core lost 13.9 and 6.9 MHz against the same seeds of
d087f94 (record pnr-07).

## Core path

    clk-to-q  0.40  0.40 Source part[0].pipeline.u_sram.u_dec.out_side_TRELLIS_FF_Q_40.Q
    ...
    setup     0.00 14.14 Source part[0].pipeline.u_engine.u_execute.fix_bucket_TRELLIS_FF_Q_15.DI
    2.38 ns logic, 11.77 ns routing

On seed 4 the worst path also starts at the decoder's output, and ends in
lookahead's `e_near` through the distributed RAM `e_rem` and a carry-chain
compare (12.91 ns, 2.90 ns logic, 10.01 ns routing). Record ooc-07 listed
that one as an input-port path out of context (9.7 to 9.9 ns there).

On seed 1 the path starts at the controller's decoder output, crosses the die twice
in the controller's response decode (2.09, 1.08, 3.01 and 1.81 ns of
routing between (12,71), (12,33), (29,21) and (18,38)), and enters execute
through the corrected-error flag of the response into the batch counters'
next values (`fix_next`), then `fix_way` and the 17-bit `fix_bucket`
select. Commit deb7c84 registered `fix_bucket` from the counters' next
values so that the write offer leaves from flip-flops, and that put the
whole response decode in front of it. Out of context nextpnr does not time
paths from the engine's input ports, so records ooc-06 and ooc-07 could not
see it; record ooc-06 named the response decode as a likely device path.

## What follows

- `fix_bucket` (and `fix_way`) should not depend on the response of the
  same cycle. Taking them from the present counters a cycle later, where
  the write-back allows it, or registering the response's corrected flag
  at the engine's port, are the two candidates; the first must keep the
  simulation-only check of record ooc-06 passing, the second costs a cycle
  per corrected read only if the write-back waits for it.
- The controller's response decode itself is spread across the die; a
  placement constraint or a register at the engine's side of the port would
  shorten it.

Neither is built. A picture of seed 1, one block per tile, was committed
with this record and replaced by that of record pnr-12.
