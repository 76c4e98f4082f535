# The snapshot unit out of context with a registered move-queue empty test

`flow/ooc.sh` (`--out-of-context`, `--placer static`, 120 MHz) ran on the
snapshot unit of the working tree that became commit 68002f0:

    SEED=n flow/ooc.sh OUT snapshot_unit 120 rtl/snapshot/*.v rtl/store/feistel.v

Record pnr-26 found the cycler's move-queue empty test (`queue_wr ==
queue_rd`) on the worst core path of two upgrade seeds of f41e600, in front
of the walk's issue decision. Three forms were timed:

| form | seed 1 MHz | seed 2 MHz | worst path |
| --- | --- | --- | --- |
| f41e600, compare of the pointers (record ooc-11) | 132.00 | not run | framer read pointer into its reopen test, 7.58 ns |
| `queue_empty` registered from the pointers' next values | 112.28 | not run | move crossing test -> push -> pointer adder -> compare -> `queue_empty`, 8.91 ns |
| as above, set from push, pop and a one-entry compare of the registers | 119.02 | 122.53 | S_Q_TAG key compare (carry chain) -> `snp_req_word0` enable, 8.40 / 8.16 ns |
| as above, and `snp_req_word0` loaded from every S_Q_TAG response (68002f0) | 131.10 | 123.21 | seed 1: `q_rem` key compare -> state, 7.63 ns; seed 2: `count` -> `emit_head` -> ready -> window dirty enables, 8.12 ns |

Yosys reports 2,804 LUT4 and 2,038 FF before packing for 68002f0 (2,805
and 2,037 at f41e600).

The second form put the move's crossing test (two 19-bit compares) in
front of a carry chain; the third takes the chain out: a push clears
`queue_empty`, and a pop alone sets it from `queue_wr == queue_rd + 1`,
which reads registers only. Its worst path was then the key compare of a
queued lookup into the enable of the request's tag word, which the fourth
form loads from every response in S_Q_TAG (only a 1110 read uses the word,
and no request waits for the controller there). Three simulation-only
checks cover the change (`queue_empty` equals the compare; no pop from an
empty queue; no tag word load under a waiting request). Each was seen
failing on a broken copy of the cycler in the snapshot unit bench: a pop
that sets `queue_empty` from the inverted one-entry test, a pop that takes
priority over a push, S_Q_READ entered from the walk without the empty test, and a
request that stays valid after its handshake in S_Q_TAG.

Both seeds of 68002f0 meet the aim of 120 MHz. Whether the device route
gains is record pnr-28.
