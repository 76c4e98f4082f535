# Engine out of context with the walk's freed-slot decision registered

Commit f074153 registers the decision of `E_WALK_CLEAR` (whether the freed
first slot goes to the operation itself) a cycle ahead, because the
committed seed of the upgrade image at 45ccba1 ended on it (record
pnr-41). We ran the engine out of context on the command of record ooc-22.

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| 45ccba1 (record ooc-22) | 109.53 | 108.41 | 112.03 | 108.65 | 20,081 | 11,212 |
| f074153 | 94.01 | 108.60 | 102.49 | 108.97 | 19,878 | 11,213 |

LUT4 and FF are from the out-of-context synthesis of seed 1.

The new flip-flop takes 203 LUT4 off the engine, so synthesis maps the
state machine differently, and seeds 1 and 3 fall below the 106.34 MHz
that 81c43ba reached. Neither worst path passes through the changed
decision:

    seed 1  execute state -> post_data (DI), 10.64 ns, nine LUTs, through dq_an_walk, pop_loading and pop_whole, steps of 2.75 and 2.65 ns
    seed 2  execute state -> post_data (DI), 9.21 ns, nine LUTs, the same cone
    seed 3  execute mu_fixes -> fix_bucket (DI), 9.76 ns, eight LUTs, through mu_fix and fix_way, a step of 2.16 ns
    seed 4  execute movable -> path_valid (LSR), 9.18 ns, six LUTs, through walk_filled's enable

Seed 1's path is the posted write data's select, on which record ooc-18
worked, stretched by two long wires. The store bench passes all 24 runs on
f074153 with the same cycles and words per operation as at 45ccba1. The
simulation check that compares `clear_take` with its terms in
`E_WALK_CLEAR` fails on a copy that leaves `rec_found` out of the register
(store bench `collide`, `collide_pressure` and `random_outside`).
