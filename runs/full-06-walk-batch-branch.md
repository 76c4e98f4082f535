# A rate branch at high fill that was not kept

Record full-05 leaves the fills losing about 5,600 of 200,000 messages per
partition and `r1_amend_all` about 12,800 to 13,000, because a walk's first
batch of 20 words waits about 31 cycles in execute. A branch on commit
d087f94 went after that wait in the engine (rtl/store), merged with main,
passed lint, the store unit bench and 50 CI cases on the real top level, and
was run on the full-length cases that lose input. The machine that held the
branch was replaced before it was merged or recorded, so its commits, logs
and reports are gone. The figures below were noted from its run summaries.

| case | main (record full-05 or snap-03) | branch |
| --- | --- | --- |
| `full_fill_*`, lost per partition | about 5,600 | 3,100 to 3,465 |
| `snap_book_build`, lost | 15,435 | 5,490 |
| `r1_amend_all`, lost per partition | 12,825 and 13,005 | 28,215 and 29,340 |
| engine out of context, MHz against 120 | 90.85 and 82.49 (record ooc-04) | 73 to 74 |

The branch roughly halved the loss of the fills and cut that of the
build by two thirds, but doubled the loss of the amend-all run and cost the
engine 10 to 17 MHz out of context, while the core clock already misses
90 MHz in the device. It was not kept. Why `r1_amend_all` lost more was not
found before the branch was lost.

## Not run or not checked

- The other full-length cases, the routed device and the remaining CI cases
  were not run on the branch.
- None of these figures can be reproduced from the repository.
