# Murphi models with the stash rules of a79b983

`model/store.m` now covers the two stash rules of a79b983: a stalled
message on a stash order gives its entry to the clean order it evicts, and
drain steps run beside a message stalled for space, a failed one marking its
entry until a slot is freed or the retry timer starts a new round. The table
can shrink to buckets of one way, so that each ID has a pair of its own.
`pipeline.m` is unchanged (`model/README.md` says what it leaves out).

`THREADS=3 make model` ran on a clean clone of 870cdd8 beside the upgrade
routes of record pnr-33, the full-length runs of record full-17 and the
netlist smoke tests (load average 14 to 18). All 14 runs that must pass
passed, and all 22 planted variants failed on their own property; rc 0, 1,793
s of runs in all.

| run | states | seconds |
| --- | --- | --- |
| store-ship | 8,409,194 | 169 |
| store-give (liveness) | 54,137 | 1 |
| store-give-snap (snapshot and joiner) | 3,600,024 | 69 |
| store-drain (liveness) | 3,359,409 | 155 |
| pipeline-pops | 5,481,061 | 198 |
| pipeline-window | 2,372,393 | 174 |

| new planted variant | what it removes | caught by | states / s |
| --- | --- | --- | --- |
| bug-no-give | the give step (the old rule) | liveness, a stalled message is taken | 41,979 / 1 |
| bug-drain-held | drains beside a waiting message (the old rule) | the same | 3,109,462 / 145 |
| bug-no-round | the retry timer's new round | the same | 3,359,409 / 149 |
| bug-give-seal | the hold on seals while the message holds its order | joiner's book | 693,692 / 32 |
| bug-give-late | removing the entry before the evicted order is written | every order found once or held | 6,161 / 0 |

The two old hangs appear as the traces of `bug-no-give` (two slots of clean
orders, the stash holding the amended order) and `bug-drain-held` (the held
add's pair full, a stash order that could drain elsewhere held back).

Writing the model found that the liveness of a stalled add holds only while
the live orders of every pair fit its slots and the stash, which is the
table's capacity; adds beyond it are left out of the runs. `bug-give-seal`
shows the hazard that the RTL leaves on its re-read path (README, known
issues): a message that gave its entry and then stalls lets a seal pass, and
a joiner whose cycle ran meanwhile misses the order. `run.sh` now counts a
liveness violation as a failure rather than a crash, and waives a cover for
the one variant that removes its situation.

Not covered: `store-drain` has no amends, moves only clean orders and has
no snapshot; drain marks with more than one stash entry; the three-cycle
timing of the entry's removal; drains beside the window in the pipeline
model.
