# Both images of 683888f: annex hints and forwarded link patches

Commit 683888f adds the annex hint table and the link patch forwarding of
record sim-16. `make seeds` and `make upgrade-seeds` ran side by side on a
clean clone of 683888f, each synthesizing its own netlist, beside line
coverage (record cov-18), the full-length runs, the drift run and both
netlist smoke tests, on a machine loaded to about 18 jobs on 15 cores.

## Packing

| | shipping 75a6230 | shipping 683888f | upgrade 75a6230 | upgrade 683888f |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 70,715 (84%) | 72,493 (86%) | 79,870 (95%) | 81,362 (97%) |
| TRELLIS_FF | 40,796 | 41,456 | 45,444 | 46,104 |
| DP16KD | 182 | 184 | 202 | 204 |

## Shipping image

| clock | target MHz | seed 1 | seed 2 | seed 3 |
| --- | --- | --- | --- | --- |
| core | 90 | 81.75, failed | 79.41, failed | 87.39, failed |
| tx | 125 | 159.11 | 154.54 | 133.64 |
| p0 rx A / B | 125 | 169.29 / 131.34 | 166.28 / 165.29 | 155.50 / 149.90 |
| p1 rx A / B | 125 | 186.92 / 199.08 | 154.44 / 180.96 | 164.26 / 195.05 |
| mgmt | 50 | 118.60 | 114.30 | 112.13 |
| router1 time, s | | 4,604 | 5,235 | 5,001 |

Seed 4 was still in router1 after about 5,560 s (placer estimate of the
core 73.35 MHz) and was stopped. No seed reported a hold violation.

The worst core paths:

    seed 1  part[1] run_rst -> dispatch out_type's decoded reset -> execute drain_blocked -> stash drainable -> dispatch annex_sent -> out_kind (CE), 12.23 ns, six LUTs, 10.76 ns of routing with hops of 3.77 and 2.54 ns
    seed 2  partition 0 execute post_valid -> mu_asks -> lookahead req_valid, load_req -> req_mask (LSR), 12.59 ns, seven LUTs, hops of 3.36 and 2.29 ns
    seed 3  the same as seed 2, 11.44 ns

The paths of seeds 2 and 3 are the out-of-context worst paths of record
ooc-21 (step 7, seeds 1 and 2): the request register's mask and tag load
constants under the port's ready, which now also waits for the patch pause,
and the mask has a third constant (`1111`) and a correction in the
decision's cycle. The path of seed 1 runs through dispatch's idle load of
`out_type`, which synthesis still turned into a decoded reset that shares
LUTs with the take decision.

## Upgrade image

All four seeds were still in router1 after about 5,000 to 5,230 s, with
73,000 to 114,000 wires overused, and were stopped. The placer's estimates
of the core were 65.19, 68.90, 70.68 and 71.12 MHz. At 97% of the LUT cells
the image lies where about half of the seeds of records pnr-22 to pnr-28
did not route.

## Other runs

The full-length runs, the drift run and both netlist smoke tests were
stopped when the shipping seeds had missed. Of the full-length cases, 16
runs had ended, 15 of them with a line in the run list; the shipping run of
`er3_sealed_amend` passed its checks but was stopped before its line and
the image comparison were written. `snap_book_join` and `er3_sealed_amend`
passed on both images (none lost), `r1_amend_all` lost 9,540 and 7,020 messages at 22.7
and 22.6 engine cycles per message (15,120 and 15,435 at 75a6230, record
full-21), and the `snap_book_*` cases lost input as listed. Both netlists
had been built and were simulating; neither finished.

## Outcome

683888f misses the 90 MHz core clock on every shipping seed that finished,
where 75a6230 met it on seeds 1 and 4, and its upgrade image did not route
in the time there was. Commit 683888f's RTL was therefore taken back out of
main, so that HEAD's RTL is again 75a6230's in logic, whose layout (record
pnr-39) and sign-off runs (full-21, cov-17, long-08, netlist-13) stand.
Records sim-16, ooc-21 and cov-18 describe 683888f.
