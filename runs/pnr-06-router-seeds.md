# Four seeds of the overlapped engine, router1 and router2

`flow/pnr_seeds.sh` ran seeds 1 to 4 of commit c2233e2 (the overlapped engine
with the breadth-first walk and the lookahead and find-first-set timing work
of 531bb51) in a clean clone, `--placer static`, no allow-fail or
allow-unconstrained option, router1 (the default of nextpnr-ecp5 0.11.1).
Between 2 and 70 simulations, model checks and out-of-context runs shared
the 15 cores the whole time. The upgrade image's four seeds were started
beside them and stopped during placement to give the shipping seeds the
machine. They have no figures.

    Info:         TRELLIS_COMB:   71140/  83640    85%
    Info:           TRELLIS_FF:   37621/  83640    44%
    Info:               DP16KD:     164/    208    78%

## Seed 3 routed

Seed 3 routed after 8,563 s of router1 (`Routing complete`, 311,416 arcs),
about 3.2 hours after the start with placement. It is the first routed
result of the overlapped engine.

| clock | target MHz | placer estimate | routed |
| --- | --- | --- | --- |
| core | 90 | 57.02 | 79.28, failed |
| tx | 125 | 127.49 | 142.53 |
| p0 rx A | 125 | 106.06 | 140.08 |
| p0 rx B | 125 | 106.76 | 146.56 |
| p1 rx A | 125 | 89.45 | 108.59, failed |
| p1 rx B | 125 | 157.18 | 159.03 |
| mgmt | 50 | 120.38 | 144.18 |

The log has no "Hold/min time violations" line, so the router found no hold
violation on this seed (record hold-01 shows that it prints one when there
is). nextpnr stopped with an error on the failed clocks, so no bitstream was
packed. The routed core path is 1.65 ns of logic and 10.96 ns of routing:

    clk-to-q  0.40  0.40 Source part[0].pipeline.run_rst_TRELLIS_FF_Q.Q
     routing  4.14  4.53 Net part[0].tx_fifo_rst (77,91) -> (20,56)
                         Sink part[0].pipeline.u_engine.ex_req_ready_LUT4_Z.C
    ...
                         Sink part[0].pipeline.u_engine.u_lookahead.n_started_LUT4_B.D

Yosys merged the partition's `run_rst` with `tx_fifo_rst` of the top level,
which has the same input, and the one flip-flop near the TX FIFO drives the
controller's `req_ready` (`!rst && !queue_count[3]`) on the far side of the
die, from where it runs through the engine's request mux into lookahead's
issue logic. The p1 rx A path is the RX FIFO's Gray-to-binary conversion of
the read pointer, written as a running XOR and placed as a chain of 12 LUTs.

## Seeds 1, 2 and 4

Router1 did not finish on the other seeds. Seeds 1 and 2 were stopped after
about 90 minutes of routing with 226,000 and 46,000 arcs left. Seed 4 ran as
long as seed 3 and stalled at 43,000 arcs left for its last hour. Their
placer estimates for the core were 53.95, 57.83 and 57.91 MHz, and every seed
had at least one RX clock estimated below 125 MHz.

Router2 (`--router router2`) was then run on the same netlist and seeds, with
the same placement. Its overused wires fell to 6,700 to 8,200 by iteration
20 and then rose again on every seed, to 18,000 to 27,000 at iteration 35 to
38, when the runs were stopped. On this design router2 does not converge
where router1 can, so `flow/pnr.sh` keeps router1.

## Synthesis options

To see whether synthesis could free LUT cells, the whole design of commit
db6e8c4 was synthesized four ways. `-abc9` gave exactly the counts of the
flow's `synth_ecp5 -nowidelut` (56,829 LUT4, 4,101 CCU2C, 37,803 flip-flops
in the top module), because yosys 0.69 already maps with ABC9. Without
`-nowidelut` it used 58,814 LUT4 plus 8,247 PFUMX and 748 L6MUX21, so more
LUTs, not fewer. The flow keeps its options.

## What follows

- The Gray conversion is now one XOR reduction per bit (commit e44a1a4):
  out of context the RX FIFO's `rx_clk` went from 204.25 to 224.77 MHz.
- The core's reset to the controller's ready must come from a flip-flop
  near the controller, either a copy of `run_rst` that synthesis keeps or a
  registered ready. Not built yet.
- The design after this commit has a different execute (the walk batch and
  two of the enable changes, records full-04 and ooc-03) and has not been
  placed. A route takes two to three hours on a shared machine, so the next
  four-seed run needs a quiet machine.

A placement picture of seed 3 was kept with this record until record
pnr-10 replaced it with one of a later route, drawn the same way.
