# Engine out of context with annex entries

Commit 75a6230 adds annex entries to dispatch, lookahead and execute (record
sim-15). We ran the engine out of context after each step of that work, on
the same command as record ooc-19:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| 81c43ba (record ooc-19) | 107.17 | 106.34 | 107.83 | 108.03 | 19,748 | 11,155 |
| cfd69f9, seeds 5 and 6 | 104.55 | 105.26 | | | 19,879 | 11,155 |
| 1. annex entries, pops held back while an annex waits for its message | 108.28 | 109.66 | 100.48 | 99.30 | 19,927 | 11,204 |
| 2. + the pair waits for room, four tags at once, entry kind registered at the start | 98.57 | 106.04 | 101.67 | 106.81 | 19,982 | 11,204 |
| 3. + annex test and follower kind registered | 103.07 | 104.53 | 100.40 | 92.77 | 20,029 | 11,211 |
| 4. + `above_tip` decoded from `walk_len` (75a6230) | 104.58 | 112.85 | 107.63 | 113.28 | 19,882 | 11,211 |
| 5. pops no longer held back, the message keeps the turn instead (not taken) | 93.52 | 98.59 | 105.34 | 113.37 | 19,953 | 11,211 |

Step 3 also ran seeds 5 and 6, at 103.37 and 92.06 MHz. The row of
cfd69f9 is HEAD before this work (81c43ba's logic) on two more seeds, to
show the spread of one netlist over seeds.

## What each step found

- Step 1: the worst paths of seeds 3 and 4 ran from the state register
  through the decode of `E_POP_CHECK` into `rbuf[0]` and into `post_data`,
  with hops of 2.2 to 2.7 ns. Neither passes through the new logic, but the
  decodes it adds share LUTs with them.
- Step 2: the same state decodes into `post_data` and `act_free`, and a path
  in dispatch from the stash count through the drain test into the enable of
  `out_type`. The entry's kind is now registered when execute starts the
  entry, so `E_LOAD` branches on a flip-flop instead of the ring's head mux.
- Step 3: seeds 4 and 6 ended at the synchronous reset of `above_tip`
  through `path_valid`'s enable, the path that record ooc-19 named for seed 1
  of e5d1473, at 92 MHz.
- Step 4: three states loaded constants into `above_tip`, which synthesis
  turned into a state-decoded reset. It is now decoded from `walk_len` in
  every cycle, a cycle late. Every state that reads it comes at least a
  cycle after `walk_len` was last written (the walk's read batch lies
  between), and a simulation check compares it with `walk_len` in
  `E_WALK_EVAL`. The check was seen failing with the decode shifted by one.
  The store bench's fills give the same moves and records as before.
  The idle cycle after an annex entry is kept, which took one term out of
  `idle_settled`.
- Step 5 let a pop go between an annex entry and its message when the
  message was not ready, at the price of the entry's work. It was slower on
  three seeds and was not taken.

The worst paths of 75a6230:

    seed 1   lookahead e_go -> execute state (CE), 9.56 ns, 7 LUTs, the idle decision, one hop of 2.45 ns
    seed 2   state -> post_data (DI), 8.86 ns, 8 LUTs
    seed 3   level directory tail_ram DOB -> rd2_tail (DI), 9.29 ns, 4 LUTs, 4.26 ns in the block RAM
    seed 4   walk_len -> path_valid (LSR), 8.83 ns, 7 LUTs, through clean_seen's enable

## Outcome

Against 81c43ba, seeds 2 and 4 gained 6.5 and 5.3 MHz, seed 3 lost 0.2 MHz
and seed 1 lost 2.6 MHz. The range is 104.58 to 113.28 MHz against 106.34 to
108.03, so seed 1 is below the lowest figure listed before this work and seed
3 below its own. All four miss 120 MHz. The post data mux, decoded from the
state register, is the worst path of seed 2 here and of five other runs whose
paths we read (step 1 seed 4, step 2 seed 2, step 3 seeds 1 and 3, step 5
seeds 1 and 2).
