# Upgrade image of f41e600: core 87.09 MHz on the committed seed

`make upgrade-seeds` ran on a clean clone of commit f41e600 from the start
of its shipping routes (record pnr-24), beside the shipping routes of
records pnr-24 and pnr-25 and this session's CI, coverage, netlist and
full-length runs. Against f0075c2 (record pnr-23) the upgrade image adds the
snapshot cycler's registered restart and the stash's compare of the entry
that the cycler reads with the queued ID, and the shipping image's changes
of record pnr-24 (SRAM controller head words, execute's later corrected
write-back and registered `cur_qty == 0`).

    Info:         TRELLIS_COMB:   82433/  83640    98%

| clock | target MHz | seed 1 | seed 2 | seed 4 |
| --- | --- | --- | --- | --- |
| core | 90 | 87.09, failed | 79.37, failed | 83.93, failed |
| tx | 125 | 158.73 | 157.83 | 156.18 |
| p0 rx A | 125 | 159.18 | 167.34 | 172.09 |
| p0 rx B | 125 | 170.13 | 161.94 | 157.83 |
| p1 rx A | 125 | 153.52 | 108.50, failed | 142.59 |
| p1 rx B | 125 | 183.02 | 196.08 | 166.64 |
| mgmt | 50 | 124.58 | 125.88 | 118.19 |
| router1 time, s | | 11,095 | 11,228 | 11,625 |

Seed 3 was stopped at 13,215 s of router1 with 33,357 overused arcs, to
leave the session time for its records; it has no routed figures. No
routed seed has a hold violation (no "Hold/min time violations" line).
`make upgrade-seeds` fails: "committed seed 1: FAILED, others met: 0 of 3".

Seed 1's 87.09 MHz is the best upgrade core so far (82.36 at 97ce490, 80.47
and 84.31 at f0075c2). The stash scan of record pnr-23 and the restart's
enable are no longer on the worst paths. The worst paths:

    seed 1  cycler queue_wr -> mv_seen (queue test) -> snp_req_valid -> (one hop of 3.36 ns)
            -> in_stash -> SRAM decoder's out_uncorrectable -> head -> emit_head -> count,
            11.48 ns, 2.20 ns of logic
    seed 4  cycler queue_rd -> mv_seen -> snp_req_valid -> (3.34 ns) -> controller
            snp_req_ready -> in_stash -> state enable, 11.91 ns, 2.20 ns of logic
    seed 2  cycler state -> framer msg_cycle_end -> emit_head -> (4.01 ns) framer ready
            -> seal_passed -> (3.75 ns) mv_seen -> state enable, 12.60 ns, 10.76 ns of routing

The cycler's issue decision still waits for the move queue's empty test
(`pause` from `queue_wr` and `queue_rd`), the request register's own
state and the controller's registered ready, and the sequencer's branches
then read it again. A registered `queue_empty`/`pause`, set from the
pointers' next values, would take the queue compare off these paths; it is
not built. Seed 2's p1 rx A miss (108.50 MHz) is the RX FIFO's Gray
conversion placed with long hops at 98% of the LUT cells, as on ff335b3
(record pnr-19). No commit has both images meeting every clock, so the
flash image, `make images` and `make cdc` were not run on these routes.
