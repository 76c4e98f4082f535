# Four seeds of the engine's response register

`make seeds` ran on a clean clone of commit d014036, which registers the
controller's response at the engine's port (the fix that record pnr-10
asked for). Same settings as record pnr-10: `--placer static`, router1, no
allow-fail or allow-unconstrained option. The machine was shared with the
full-length runs of record full-07, the coverage run of record cov-03 and
the netlist smoke test of record netlist-02.

All four seeds routed, each in under about 5,000 s of router1. This is the
first time since record pnr-07 that all four finished.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 77.07 | 76.89 | 79.87 | 79.85 |

Every other clock (tx, the four receive clocks, mgmt) met its target on
every seed, and no log has a "Hold/min time violations" line, so the router
found no hold violation (record hold-01 shows that it checks).

The machine that held the routed netlists and logs was replaced before the
per-clock table of the other clocks, the report excerpts and a placement
picture were copied out. The figures above were read from the reports
during the session; the rest is lost. Record pnr-12 has the next route with
its excerpts and picture.

## Worst core paths

The paths of record pnr-10 (the response decode into `fix_bucket` and into
lookahead's `e_near`) are gone. What is left:

| seed | path | delay | of it routing |
| --- | --- | --- | --- |
| 1 | `tx_fifo_rst` (the partition's `run_rst`, merged with it by synthesis and placed by the TX FIFO) -> `flush_walk` busy -> execute `seal_now` -> deferred -> `act_pending_up` -> `gap_count` CE | 12.98 ns | 11.32 ns |
| 2 | controller `req_ready` -> `ex_req_ready` -> execute's post gate -> `act_pending_up` -> `gap_count` CE | 13.01 ns | 11.35 ns |
| 3, 4 | packetizer `frame_fill` -> `frame_close` -> `msg_room` | 12.52 ns | 9.06 ns (3.46 ns logic) |

All three are long wires into a short chain of logic, not deep logic.

## What followed

- Commit 52b77a3 registers the packetizer's frame limit flag and makes the
  room flag a select between two compares from flip-flops (seeds 3 and 4).
- Commit f878c53 makes `flush_busy` leave from its flip-flop, which the
  reset sets, instead of `busy | rst` (seed 1).
- Commit 7f0c943 puts a skid register in the engine's SRAM port, so the
  controller's ready reaches no requester (seed 2).
- Commits 669a5e6, 0aae3b2 and b1b1a99 (record ooc-08) take three
  engine paths that out-of-context runs of d014036 showed near 10 ns.
