# Four seeds before the registered branch tests

`make seeds` ran on a clean clone of commit c53a51b (the controller's
`rst_next` of record ooc-05 and the walk selects of record ooc-04),
`--placer static`, router1, no allow-fail or allow-unconstrained option.
The clean-clone CI run, other simulation and synthesis runs and `make upgrade-seeds` shared
the 15 cores, with a load of up to 36 in the first hour.

    Info:               DP16KD:     164/    208    78%
    Info:           TRELLIS_FF:   38613/  83640    46%
    Info:         TRELLIS_COMB:   69530/  83640    83%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | not routed | 77.76 | 81.59 | 78.68 |
| tx | 125 | | 146.05 | 146.09 | 150.65 |
| p0 rx A | 125 | | 173.19 | 161.29 | 177.56 |
| p0 rx B | 125 | | 195.12 | 153.30 | 168.32 |
| p1 rx A | 125 | | 190.55 | 166.72 | 183.72 |
| p1 rx B | 125 | | 211.73 | 178.00 | 185.19 |
| mgmt | 50 | | 133.08 | 135.37 | 124.89 |
| router1 time | | stopped at 5,900 s | 5,304 s | 3,807 s | 3,159 s |

No routed log has a "Hold/min time violations" line, so the router found no
hold violation on seeds 2 to 4. Seed 1 stayed near 260,000 overused arcs
from 3,000 s on (270,000 at 5,300 s, 260,198 at 5,893 s) and was stopped to
free its core for the next run. The core fails on every routed seed, 2.6 to
6.9 MHz below record pnr-07 on the same seeds, which is within the spread
that seeds of one netlist show.

## Core paths

Every worst core path lies in the engine, with 10.2 ns of routing:

    seed 2: u_execute.mu_left -> u_lookahead.e_stale.LSR    12.86 ns, 2.66 ns logic, 10.20 ns routing
    seed 3: u_execute.rec_found -> u_execute.state.DI       12.26 ns, 2.02 ns logic, 10.24 ns routing
    seed 4: u_execute.mu_fix -> u_lookahead.req_word0.LSR   12.71 ns, 2.48 ns logic, 10.23 ns routing

- Seed 2 runs from the batch counters through execute's read-request
  select (`mu_busy`) into lookahead's stale test. Out of context a path of
  the same kind (`mu_fix` to `e_stale`) was the worst of seed 1 at 66a06d9
  (record ooc-04).
- Seed 3 runs from the lookup flags through `E_EVAL`'s decision into the
  state register.
- Seed 4 runs from the corrected write-back flag through the request
  select, the engine's request mux and lookahead's `load_req`, whose route
  alone takes 2.75 ns across the partition, into the request registers.

All three paths are cut by the registered tests of record ooc-06 (the write
offer for the stale test, the registered lookup tests of `E_EVAL`, and the
registered batch requests), which this run does not contain. The next run
(pnr-10) routes them.
