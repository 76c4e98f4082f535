# Engine out of context after the annex rule and the gate split

The mends of the earlier defect report had taken the engine out of context
from 101.94, 107.81, 98.68 and 102.38 MHz (seeds 1 to 4, bf2ef1d) down to
94.71 and 94.60 MHz (seeds 1 and 2, e3f4c81, record ooc-18). We ran all four
seeds after each step below, so every step has a before and after. No step
adds a cycle to an operation.

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| bf2ef1d (record ooc-16) | 101.94 | 107.81 | 98.68 | 102.38 | 19,245 | 11,013 |
| e3f4c81 (record ooc-18) | 94.71 | 94.60 | | | 19,995 | 11,256 |
| 1. annex rule only (245194f's execute) | 92.70 | 93.60 | | | 19,915 | 11,214 |
| 2. + directory read address, skid copy | 97.89 | 99.17 | 103.18 | 96.97 | 19,925 | 11,215 |
| 3. + directory read result | 101.77 | 92.74 | 93.39 | 98.65 | 19,988 | 11,215 |
| 4. + return state, stash encoder, no_rw_check | 97.40 | 98.96 | 107.46 | 98.84 | 20,099 | 11,150 |
| 5. + walk masks with the kept copies | 105.27 | 94.22 | 110.49 | 100.31 | 20,007 | 11,150 |
| 6. + gates per state (e5d1473) | 102.57 | 100.92 | 101.07 | 104.58 | 19,812 | 11,148 |
| 7. + first-ID index registered (81c43ba) | 107.17 | 106.34 | 107.83 | 108.03 | 19,748 | 11,155 |

Seeds 3 and 4 of step 1 were stopped to free cores for step 2.

## What each step found

- Step 2: both worst paths of e3f4c81 ended at the clock enable of
  `dir_rd_parity`, which five states loaded under their own conditions
  inside the gated case. The directory reads the address only with
  `dir_rd_valid`, so the address is now loaded in every cycle by the state
  alone and kept through `E_DIRWAIT` and `E_MOVE_FIX`.
- Step 3: the next paths ran from `dir_wr_valid` and `rd_dirty2` through
  the key compares of `E_UNLINK` and `E_LINK` into the enable of `dh` and
  `dt`. Those registers are now loaded in every cycle of the three states
  that take a level's ends, and the compares select data only.
- Step 4: seeds 1, 3 and 4 of step 3 ended in the stash, from `untried`
  through ten LUTs of the lowest-entry encoder into `id_ram`'s read address
  and into a flip-flop of the collision bypass that synthesis adds to the
  block RAM read. The encoder now runs each group's encoder beside the
  group select (address depth 9 to 6 LUTs in the stash alone, the free
  index 10 to 6), and `no_rw_check` removes the bypass (65 flip-flops). A
  first ID read that meets a write is never taken, because dispatch takes
  the first ID only two cycles after a stash write, which an engine check
  asserts. `dir_ret` went the same way as the address.
- Step 5: seeds 1 and 2 of step 4 ended at the enable of `step_alt`, loaded
  in the gated case. It moved to the kept copies' block with `step_bad`.
- Step 6: the remaining worst paths (`in_path` into `path_valid`'s reset,
  `dir_room` into `st_index`) carried the sequencer's gate into registers
  of states that have no gate. The case now tests each gated state's own
  gate inside its branch and tests nothing for the others. That is the
  same behaviour, because every gate term ANDs one of the state's gate
  bits, and a simulation check compares the gate bits with the state
  index. LUT4 fell by 195.

The worst paths of e5d1473:

    seed 1   state -> above_tip (LSR), 9.75 ns, 7 LUTs, through path_valid's enable
    seed 2   rq_tag -> fix_bucket (DI), 9.91 ns, 8 LUTs, first hop 3.69 ns
    seed 3   state -> step_data[0] (CE), 9.89 ns, 5 LUTs, hops of 3.20 and 2.43 ns
    seed 4   rq_tag -> lookahead e_found_pending (DI), 9.56 ns, 7 LUTs, first hop 3.74 ns

Every seed of step 6 is above bf2ef1d's lowest figure, 98.68 MHz, and
below the aim of 120 MHz. The walk's constant loads of `path_valid` and
`above_tip` and the response tag's fan-out into execute and lookahead were
then at the top.

- Step 7: the routes of e5d1473 (record pnr-37) ended on the stash's
  first-ID read on two shipping seeds, where the mapper had merged the new
  encoder with the untried register's logic into ten LUTs. Commit 81c43ba
  registers the encoder's output, so the block RAM address comes from a
  flip-flop, and the engine waits one more cycle after a stash change
  before it takes the first ID. A drain can start one cycle later after
  such a change; no operation takes longer once started. All four seeds
  gained 3.5 to 6.8 MHz, with 64 fewer LUT4.

The worst paths of 81c43ba:

    seed 1   lk_rem -> look_slow (DI), 9.33 ns, 8 LUTs
    seed 2   state -> state (CE), 9.40 ns, 7 LUTs
    seed 3   cur_aside -> dispatch out_type (CE), 9.27 ns, 6 LUTs
    seed 4   lookahead head -> cnt_engine_busy (CE), 9.26 ns, 7 LUTs

The six new simulation checks were each seen failing in the store bench
on a broken copy.

| check | broken copy |
| --- | --- |
| gate bits | a state loaded with the wrong gate bits |
| annex written for a saturated record | `act_qty` without the annex term (`outside`, `random_outside`, `edge_rate`) |
| annex found by a message | that `act_qty`, with the write check off |
| annex found by the flush | that `act_qty`, the flush looking up edge records again, the other two checks off |
| skid copy | a copy that clears itself |
| stash first ID | a settle window without `stash_settling` (`stash_full_random`), and at 81c43ba one without `stash_settling2` |
