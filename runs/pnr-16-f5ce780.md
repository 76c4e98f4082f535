# Four seeds of f5ce780: three of four seeds meet every clock

`make seeds` ran on a clean clone of commit f5ce780 (50582e9 of record
pnr-15 with the packetizer's message taken on its registered room flag),
same settings: `--placer static`, router1, no allow-fail or
allow-unconstrained option. The upgrade image's seeds, the route of record
pnr-15 and unit benches shared the machine.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39753/  83640    47%
    Info:         TRELLIS_COMB:   71193/  83640    85%

All four seeds routed, in 1,239 to 1,920 s of router1, with hold violations
0 on each.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 89.69 | **93.74** | **90.11** | **93.21** |
| tx | 125 | 154.42 | 143.27 | 141.82 | 154.08 |
| p0 rx A | 125 | 163.64 | 153.89 | 181.98 | 162.58 |
| p0 rx B | 125 | 199.84 | 176.30 | 180.67 | 176.18 |
| p1 rx A | 125 | 180.25 | 174.67 | 179.92 | 179.24 |
| p1 rx B | 125 | 210.88 | 180.28 | 192.68 | 191.98 |
| mgmt | 50 | 108.59 | 124.12 | 120.03 | 120.82 |

Seeds 2, 3 and 4 meet every clock. The committed seed 1 misses the core by
0.04 ns (11.15 ns against 11.11), so `make seeds` still fails
("committed seed 1: FAILED, others met: 3 of 3").

## Paths

    core, seed 1   execute cur_qty -> early wide batch terms -> wide_early CE -> mu_need
                   11.15 ns, 2.30 ns logic, 8.85 ns routing
    core, seed 2   execute cur_qty -> the same terms -> mu_need -> mem_ret
                   10.67 ns (met), 2.30 ns logic
    core, seed 3   execute wide_pair -> first step's kind tests -> mu_need -> wide_both -> wide_pair CE
                   11.10 ns (met), 2.02 ns logic
    core, seed 4   execute first_tag -> the same kind tests -> mu_need -> wide_both -> wide_pair CE
                   10.73 ns (met), 2.02 ns logic

Every worst path is now in execute's wide walk step. Commit 350dbb7
registers both decisions beside the values they are made from.
