# Both images of f0075c2

Commit f0075c2 reverts the RX FIFO change of 97ce490. Its shipping netlist
is not that of 8753ac1 (record pnr-22), so both images were routed again
with `make seeds` and `make upgrade-seeds` on clean clones, the shipping
seeds beside the upgrade routes of both commits and the netlist smoke test
of record netlist-03.

## Shipping image

    Info:         TRELLIS_COMB:   71375/  83640    85%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 86.63, failed | 85.24, failed | 92.85 | 86.17, failed |
| tx | 125 | 150.63 | 149.86 | 142.73 | 146.28 |
| p0 rx A | 125 | 180.15 | 164.88 | 173.43 | 156.79 |
| p0 rx B | 125 | 178.79 | 178.86 | 179.12 | 158.73 |
| p1 rx A | 125 | 168.07 | 134.12 | 178.73 | 173.79 |
| p1 rx B | 125 | 178.83 | 216.50 | 200.16 | 196.58 |
| mgmt | 50 | 114.82 | 113.91 | 114.04 | 116.88 |
| router1 time, s | | 2,279 | 1,347 | 1,605 | 2,116 |

No seed has a hold violation. Only seed 3 meets every clock, and `make
seeds` fails: "committed seed 1: FAILED, others met: 1 of 3". The three
misses are 3 to 5 MHz short, each on a different path:

    seed 1  execute cur_qty -> quantity decode (dec_error) -> dec_index -> dq_index
            11.54 ns, 1.84 ns of logic, hops of 2.46, 2.10 and 2.61 ns
    seed 2  execute state -> loading -> act_an_hide -> pop_keep -> last_seq
            11.73 ns, 1.48 ns of logic, hops of 3.83 and 2.80 ns
    seed 4  lookahead e_issue -> read pick -> e_cand0 -> e_comp -> e_exact -> issue_grant
            -> e_issue, 11.61 ns, 2.74 ns of logic
    seed 3  execute state -> pop_loading ..., 10.77 ns (met)

Over records pnr-20 to pnr-23, four netlists of which the last three
differ in their mapping more than in their logic, the core met on 7 of 16
routes, at 77.03 to 96.85 MHz, and the paths that miss are mostly short
chains with two or three long hops. The core's margin, not one path, is what
fails: a route meets or misses depending on the placement that a netlist
and a seed happen to give.

## Upgrade image

`make upgrade-seeds` ran on a clean clone of f0075c2. Its synthesized
netlist is that of HEAD's upgrade image too: 02d39e1 changes only the
shipping image's file list, and a synthesis of both commits in one folder
gives the same cells, parameters and connections.

    Info:         TRELLIS_COMB:   82498/  83640    98%

| clock | target MHz | seed 3 | seed 4 |
| --- | --- | --- | --- |
| core | 90 | 80.47, failed | 84.31, failed |
| tx | 125 | 155.16 | 137.53 |
| p0 rx A | 125 | 159.18 | 171.53 |
| p0 rx B | 125 | 168.10 | 160.28 |
| p1 rx A | 125 | 177.59 | 152.70 |
| p1 rx B | 125 | 193.61 | 196.77 |
| mgmt | 50 | 111.35 | 120.39 |
| router1 time, s | | 10,483 | 8,209 |

Neither seed has a hold violation, and every clock but the core meets,
p1 rx A included with the two-stage RX FIFO conversion. The worst core
paths are the cycler's own: the stash scan's `scan_live` (12.43 ns, 10.59 ns
of routing) and, as on 97ce490, the move queue's pointer into the restart
and issue logic (11.86 ns). Seeds 1 and 2 were still routing at about
11,100 s with 4,075 and 10,140 overused arcs when the session's time ran
out; they have no routed figures. No pair of routed bitstreams of one
commit meets every clock in both images, so the flash image was not
assembled again.

## Shipping image of 02d39e1

Commit 02d39e1 takes the snapshot files out of the shipping image's
synthesis (55,760 LUT4 against 55,935), and `make seeds` ran on a clean
clone of it.

    Info:         TRELLIS_COMB:   71200/  83640    85%

| seed | 1 | 2 | 3 | 4 |
| --- | --- | --- | --- | --- |
| core MHz (90) | 88.53, failed | 96.82 | 91.37 | 91.78 |
| router1 time, s | 2,380 | 1,921 | 2,215 | 2,236 |

Every other clock meets on every seed and no seed has a hold violation.
Seeds 2, 3 and 4 meet every clock, but the committed seed misses by 1.5
MHz, so `make seeds` fails: "committed seed 1: FAILED, others met: 3 of
3". Its worst path is execute's batch bookkeeping (mu_fix -> pb_todo ->
got_next -> mu_asks, 11.30 ns, 9.10 ns of routing).
