# Shipping image of 97ce490: the committed seed misses on the SRAM controller's queue head

`make seeds` (`flow/pnr_seeds.sh`, four seeds, `--placer static`, router1)
ran on a clean clone of commit 97ce490. For the shipping image that commit
differs from 8753ac1 (record pnr-21) only in the RX FIFO's four-stage Gray
conversion; the snapshot unit's changes of record ooc-10 are in the upgrade
image alone. The four routes ran beside four upgrade routes and the
full-length runs of record full-10.

    Info:         TRELLIS_COMB:   71155/  83640    85%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 77.03, failed | 90.41 | 93.29 | 89.01, failed |
| tx | 125 | 152.37 | 150.08 | 150.22 | 162.02 |
| p0 rx A | 125 | 173.46 | 143.78 | 163.64 | 162.42 |
| p0 rx B | 125 | 171.32 | 169.23 | 155.55 | 166.53 |
| p1 rx A | 125 | 171.09 | 189.79 | 189.72 | 178.35 |
| p1 rx B | 125 | 206.10 | 185.60 | 197.16 | 207.30 |
| mgmt | 50 | 120.42 | 120.69 | 121.40 | 123.15 |
| router1 time, s | | 4,382 | 1,560 | 1,655 | 1,733 |

No seed has a hold violation. Seeds 2 and 3 meet every clock, but the
committed seed does not, so `make seeds` fails: "committed seed 1: FAILED,
others met: 2 of 3".

## Worst path

On every seed the worst core path is the same one in partition 1's SRAM
controller, which no route of records pnr-14 to pnr-21 had at the top:

    seed 1  head_mask -> head_done/head_todo -> head_word -> head_final -> head_pop
            -> queue_control (next entry) -> conflict compare -> head_conflict
            12.98 ns, 3.28 ns of logic in 17 cells, 9.71 ns of routing
    seed 4  head_kind -> ... the same chain ... -> head_conflict, 11.24 ns
    seed 2  11.06 ns, seed 3 10.72 ns, the same chain

The head's remaining words are computed each cycle from its kind, mask and
the words already issued, the last word then decides the pop, and the pop
selects whether the next cycle's same-slot wait comes from the following
queue entry's compare. Synthesis folds that select into the compare tree,
so the pop reaches the flip-flop through about seven cells instead of one
LUT. The
chain is about 3.3 ns of logic whatever the placement, and on this
placement of partition 1's controller every hop is 0.4 to 0.9 ns.

## Fix and what was not done

The RX FIFO change gained nothing out of context (rx_clk 208.03 MHz against
204.25 to 224.77 MHz for two stages, record ooc-10) and was made for one
upgrade seed at 98% of the LUT cells. Commit f0075c2 reverts it. Its
message says that the shipping netlist is then again that of 8753ac1, and
that is wrong: synthesized from the same folder, 8753ac1 gives 55,758 LUT4
and f0075c2 55,935, with the same flip-flops and block RAMs, and the
mapping differs all over the design. The likely cause, not confirmed:
`flow/synth.sh` reads every file under `rtl/`, the snapshot unit's files
among them, before most of the modules that the shipping image uses, so
the snapshot unit's edits renumber the internal names that synthesis gives
the shipping image's cells, and ABC maps the renumbered design differently.
The comment changes of 1971161 in two used modules left the cells,
parameters and connections of 8753ac1 alone, and so did the
simulation-only block that 6dc0c63 appends to lookahead (against 97ce490).
The shipping image of f0075c2 was therefore routed again (record pnr-23),
as was its upgrade image.

A registered mask of the head's remaining words, loaded with the head and
cleared word by word, would take about three LUTs off this chain; it is
not built, because the controller carries the same-slot order of review row
ER1 and every route of a new shipping netlist would also need a new
upgrade route of about three hours.

## Upgrade image

`make upgrade-seeds` ran on a clean clone of 97ce490 from the start of the
shipping routes, with the snapshot unit's path changes of record ooc-10.

    Info:               DP16KD:     186/    208    89%
    Info:           TRELLIS_FF:   44539/  83640    53%
    Info:         TRELLIS_COMB:   82342/  83640    98%

Seed 1 routed after 9,016 s of router1, against 10,281 s for seed 1 of
ff335b3 (record pnr-19), with no hold violation:

| clock | target MHz | seed 1, ff335b3 (pnr-19) | seed 1, 97ce490 |
| --- | --- | --- | --- |
| core | 90 | 72.64, failed | 82.36, failed |
| tx | 125 | 159.54 | 153.66 |
| p0 rx A | 125 | 161.89 | 181.85 |
| p0 rx B | 125 | 174.55 | 147.43 |
| p1 rx A | 125 | 109.40, failed | 168.41 |
| p1 rx B | 125 | 195.96 | 183.02 |
| mgmt | 50 | 121.95 | 123.33 |

The framer-cycler handshake is gone from the top of the report. The worst
core path is now the cycler's move queue and restart, crossing to the SRAM
controller's snapshot ready and back:

    cycler queue_wr -> queue test (mv_seen) -> full_out -> (framer) -> cycler
    -> controller snp_req_ready -> cycler overflow -> state enable
    12.14 ns, 2.38 ns of logic, 9.77 ns of routing (one hop of 3.11 ns)

Seeds 2, 3 and 4 were stopped at about 10,850 s with 22,372 to 25,601
overused arcs left and falling by a few hundred per 10 minutes, to give the
machine to the routes of f0075c2 and CI. They have no routed figures.
