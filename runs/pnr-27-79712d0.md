# Shipping seeds of 79712d0: the committed seed meets every clock

`make seeds` (`flow/pnr_seeds.sh`, four seeds, `--placer static`, router1)
ran on a clean clone of commit 79712d0, which registers E_BASE's early
wide-batch test in E_EVAL (record pnr-25), beside the clean-clone CI run of
that commit.

    Info:         TRELLIS_COMB:   71188/  83640    85%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 96.04 | 93.21 | 91.90 | 87.94, failed |
| tx | 125 | 137.93 | 141.06 | 144.74 | 134.86 |
| p0 rx A | 125 | 167.08 | 158.28 | 172.06 | 171.67 |
| p0 rx B | 125 | 173.73 | 159.13 | 169.69 | 172.53 |
| p1 rx A | 125 | 184.74 | 175.90 | 161.32 | 172.71 |
| p1 rx B | 125 | 192.01 | 190.29 | 183.35 | 197.28 |
| mgmt | 50 | 112.49 | 119.10 | 118.16 | 115.09 |
| router1 time, s | | 2,292 | 1,458 | 1,891 | 2,576 |

Seeds 1, 2 and 3 meet every clock, the committed seed 1 among them; seed
4 misses the core (87.94 MHz). No log has a "Hold/min time violations"
line and the script reports "hold violations 0" for every seed (record
hold-01 shows that the router reports one). No allow-fail or
allow-unconstrained option is used. `make seeds` passes: "committed seed
1: met, others met: 2 of 3".

The worst core paths are short chains with long hops, none of them one
that this session changed:

    seed 1  engine skid_valid -> execute mu_gate -> ..., 10.41 ns, 2.12 ns of logic
    seed 2  engine skid_valid -> execute dir_room -> ..., 10.73 ns, 1.84 ns of logic
    seed 3  lookahead e_issue -> e_cand1 (read pick), 10.88 ns, 2.38 ns of logic
    seed 4  level directory tail_ram (block RAM output) -> three LUTs -> ..., 11.37 ns,
            4.98 ns of logic

The flash image, `make images` and `make cdc` were not run on these routes,
because the upgrade image has not met the core on any seed (record pnr-26).
