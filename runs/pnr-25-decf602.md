# Shipping seeds of decf602 and d127b63

`make seeds` (`flow/pnr_seeds.sh`, four seeds, `--placer static`, router1)
ran on clean clones, beside the upgrade routes of f41e600 (record pnr-26)
and the coverage, netlist and CI runs of this session.

## decf602: the posted write's data enable is gone from the top

Commit decf602 loads the posted write's data from a select of its own
(record pnr-24).

    Info:         TRELLIS_COMB:   71122/  83640    85%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 88.55, failed | 93.55 | 90.32 | 88.89, failed |
| tx | 125 | 144.11 | 149.03 | 160.54 | 150.65 |
| p0 rx A | 125 | 148.74 | 176.77 | 177.02 | 178.00 |
| p0 rx B | 125 | 175.10 | 159.80 | 184.57 | 167.79 |
| p1 rx A | 125 | 185.77 | 171.64 | 206.27 | 178.03 |
| p1 rx B | 125 | 199.48 | 200.56 | 161.71 | 196.77 |
| mgmt | 50 | 115.67 | 113.28 | 115.01 | 120.53 |
| router1 time, s | | 1,847 | 1,573 | 1,745 | 2,436 |

No seed has a hold violation; `make seeds` fails: "committed seed 1:
FAILED, others met: 2 of 3". The posted data's enable is no longer the
worst path on any seed. The worst core paths:

    seed 1  execute cur_type -> cur_qty_zero -> dec_op -> dec_qty -> base_outside
            -> dec_needs_annex -> last_clash -> dq_an_walk, 11.29 ns, 2.38 ns of logic
    seed 4  execute rbuf[1] -> empty_now -> found_now -> cur_many -> look_slow,
            11.25 ns, 2.38 ns of logic (partition 1)
    seed 2  execute mu_busy -> mu_gate -> ..., 10.69 ns
    seed 3  engine skid_valid -> execute dir_room -> ..., 11.07 ns, 9.96 ns of routing

Seed 1's path is also the worst path of the engine out of context on seed
1 (record ooc-11): the annex need was computed from the decision's outputs
(`dec_op`, `dec_qty`, `dec_free`, `dec_new_outside`), each a select of the
operation type, and then fed the annex placement's room test.

## Fix

Commit d127b63 writes the annex need from the decision's registered
inputs: an add or amend that is not an error keeps `cur_qty`, a delete
never needs an annex, and an amend's base is live and so never a delete.
The high byte of the quantity is registered with it (`cur_qty_big`). A
simulation-only check compares both forms in every E_DECIDE cycle; it
failed on a copy that leaves the quantity's high byte out of the add's
term (`outside_annex` and `r5_annex_reprice`), and the store bench and all
52 CI cases on both images pass on the commit.

## d127b63: the committed seed misses by 0.02 MHz

    Info:         TRELLIS_COMB:   71424/  83640    85%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 89.98, failed | 93.76 | 90.74 | 92.23 |
| tx | 125 | 156.20 | 139.31 | 146.20 | 136.61 |
| p0 rx A | 125 | 160.10 | 158.73 | 164.85 | 163.77 |
| p0 rx B | 125 | 172.71 | 168.75 | 162.18 | 190.22 |
| p1 rx A | 125 | 181.46 | 184.37 | 124.73, failed | 169.92 |
| p1 rx B | 125 | 183.59 | 197.55 | 190.80 | 193.84 |
| mgmt | 50 | 112.75 | 127.99 | 124.38 | 120.37 |
| router1 time, s | | 1,694 | 2,365 | 3,310 | 2,046 |

No seed has a hold violation. Seeds 2 and 4 meet every clock; seed 3 meets
the core but misses p1 rx A by 0.27 MHz (the RX FIFO's Gray conversion, as
in records pnr-13 and pnr-26); the committed seed misses the core by 0.02
MHz, about 3 ps, and `make seeds` fails: "committed seed 1: FAILED, others
met: 2 of 3". The annex need is gone from the top. The worst core paths:

    seed 1  execute mu_busy -> mu_gate -> early_cur (the E_BASE test that starts an
            add's wide batch early) -> mu_need set/reset, 11.11 ns, 2.30 ns of logic
    seed 3  execute state -> loading -> ..., 11.02 ns
    seed 4  execute post_valid -> mu_asks, 10.84 ns
    seed 2  execute state -> pop_loading -> ..., 10.67 ns

The early wide batch's test in E_BASE (`early_cur` and six flags behind
the batch gate) drives the set and reset inputs of `mu_need`, which
synthesis maps the batch's constant loads onto. Commit 79712d0 registers
that test in E_EVAL, from the values that E_EVAL loads into `rec_found`,
`have_free` and `ord_vany`, and clears it in E_AEVAL, the only other state
before E_BASE, after which `an_done` forbids the early batch; the stash
hit stays out of the register because a search may still change it. A
simulation-only check compares the registered test with the full one in
every E_BASE cycle; it failed on a copy that leaves out the free-slot term
(store bench), and the store bench and all 52 CI cases on both images pass
on the commit. Its routes are in record pnr-27.

The placement picture of d127b63's seed 1 (`placement-pnr25-seed1.png`,
since replaced by that of record pnr-28,
drawn by `flow/placement_png.py` from the routed result, one block per
tile) shows partition 0's engine red, partition 1's pink, the SRAM
controllers purple, the arbiters green, the publishers blue and the rest
grey. It replaces the picture of record pnr-21. As there, each engine
fills a half of the device from top to bottom, and the SRAM controllers sit
at the top corners beside their pins.
