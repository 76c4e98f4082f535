# Four seeds of ff335b3

`make seeds` ran on a clean clone of commit ff335b3, which holds the five
path commits after record pnr-13 (d6f5443 gap timeout compare, b8b169f seal
enables, 9b4c59c level directory ready, 490af0b RX FIFO Gray conversion,
3ac3aa3 arbiter sequence flag). Same settings as before: `--placer static`,
router1, no allow-fail or allow-unconstrained option. The upgrade image's
four seeds, the full-length runs of record full-09 and out-of-context runs
shared the machine.

    Info:               DP16KD:     174/    208    83%
    Info:           TRELLIS_FF:   39713/  83640    47%
    Info:         TRELLIS_COMB:   71433/  83640    85%

All four seeds routed, in 1,470 to 3,062 s of router1, and none printed a
"Hold/min time violations" line (`flow/pnr_seeds.sh`: hold violations 0 on
each).

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 83.98 | 87.55 | 88.57 | 83.40 |
| tx | 125 | 146.58 | 149.95 | 141.64 | 135.72 |
| p0 rx A | 125 | 170.53 | 175.69 | 184.09 | 161.92 |
| p0 rx B | 125 | 174.28 | 183.76 | 175.96 | 154.42 |
| p1 rx A | 125 | 179.02 | 154.82 | 157.16 | 182.42 |
| p1 rx B | 125 | 210.08 | 177.68 | 204.04 | 205.04 |
| mgmt | 50 | 112.71 | 119.88 | 119.95 | 116.99 |

Seed 3 reaches 88.57 MHz, the best core figure so far (11.29 ns against
11.11), and every other clock meets on every seed; p1 rx A, which seed 3 of
f50a54d missed on the Gray conversion, is at 154.82 to 182.42 MHz. None of
the paths that commits d6f5443 to 3ac3aa3 took appears.

## Paths

    core, seeds 1, 2, 3  lookahead near test: rsp_rem or rq_word0 -> XOR -> 18-bit carry
                         chain (diff - 1) -> zero test -> e_near CE
                         11.91, 11.42, 11.29 ns, 2.60 to 2.85 ns logic
    core, seed 4         packetizer rd_ptr -> ring_used -> msg_ready -> msg_fire ->
                         frame_close -> desc_count
                         11.99 ns, 2.89 ns logic, 9.10 ns routing

The near test is the first path since record pnr-11 with a carry chain on
it: the tag's difference from the wanted key is tested for at most one set
bit as `(d & (d - 1)) == 0`, which synthesis builds as a subtraction. On
seed 3 its routes were 0.90, 0.81, 0.88, 0.83, 2.60, 0.84 and 1.07 ns. Commit
50582e9 registers the difference beside the response register and tests it
with a tree of LUTs, and commit f5ce780 takes the packetizer's message on its
registered room flag.
