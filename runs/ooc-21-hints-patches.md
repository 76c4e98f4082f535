# Engine out of context with annex hints and forwarded link patches

Commit 683888f adds the annex hint table to dispatch and execute and link
patch forwarding to lookahead (record sim-16). We ran the engine out of
context after each step of that work, on the same command as record ooc-20:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| 81c43ba (README's figures before this work) | 107.17 | 106.34 | 107.83 | 108.03 | 19,748 | 11,155 |
| 75a6230 (record ooc-20) | 104.58 | 112.85 | 107.63 | 113.28 | 19,882 | 11,211 |
| 1. annex hints | 102.38 | 107.56 | 97.95 | 103.10 | 20,088 | 11,340 |
| 2. + patches forwarded, decided in the post's cycle | 69.18 | 69.40 | 73.24 | 72.65 | 20,648 | 11,461 |
| 3. + reads taken tracked per tag and completion, old tags marked | 91.35 | 86.81 | 88.73 | 94.76 | 21,457 | 11,827 |
| 4. step 2's cases only, decided a cycle after the post from registers | 96.62 | 97.89 | 93.05 | 95.78 | 20,997 | 11,538 |
| 5. + bucket match registered from the stale compare, port paused in the decision's cycle, lowest forwarder picked a cycle later | 102.02 | 100.00 | 103.97 | 99.90 | 20,577 | 11,541 |
| 6. + every post's stale mark a cycle later | 104.79 | 100.15 | 93.53 | 100.77 | 20,592 | 11,541 |
| 7. + dispatch loads `out_type` and `hash_wait` outside the take decision (683888f) | 98.81 | 97.82 | 106.18 | 106.94 | 20,699 | 11,541 |
| 8. probe after record pnr-40, on a scratch copy of 683888f: the request register's mask, tag and word 0 and dispatch's `out_type` loaded as logic rather than constants | 103.46 | 102.74 | 105.20 | 100.91 | 20,566 | |

LUT4 and FF are from the out-of-context synthesis of seed 1.

## What each step found

- Step 1: the worst paths ran through execute's retry and `mu_fix`
  decisions, not through the table, which sits in a block RAM and is read
  on `op_id` in every cycle.
- Step 2: 14 LUTs from execute's `post_valid` through the request kind,
  the bucket compare, the forwarding tests, a carry-chain priority pick and
  the distributed RAM's write address (13.65 ns on seed 3).
- Step 3 added 1,400 LUTs to lookahead against 75a6230 (2,677 to 4,081 in
  lookahead alone), too many for the upgrade image at 95% of its LUTs
  (record pnr-39), and was not taken.
- Step 4 decided from registers a cycle after the post but still compared
  the post's slot with the request register in the post's cycle; the worst
  path of seed 3 ran from execute's `mu_busy` through `ex_req_slot` into
  `req_mask`'s reset, and that of seed 2 through the priority carry chain.
- Step 5 took the slot compare out (the port is paused instead) and picked
  the lowest forwarder a cycle later from registers. The worst paths moved
  to `e_stale`'s reset through the post's bucket compare (seeds 2 and 3).
- Step 6 took the bucket compare out of the stale marks' enable, which now
  load a cycle later from the registered match. Three seeds ended in
  dispatch, from the stash count or execute's `stalled` through the take
  decision into `hash_wait`'s decoded reset.
- Step 7: dispatch loads `out_type` and `hash_wait` in every idle cycle
  instead of under the take decision. Seeds 1 and 2 end in lookahead's
  request register, from execute's `post_valid` and `mu_asks` through
  `ex_req_valid`, `load_req` and `req_tag`'s decoded reset (10.12 and 10.22
  ns, six LUTs, hops of 2.05 to 2.33 ns). Seed 4 ends in `post_mask`'s
  decoded reset from execute's state through `act_an_write` and `wb_todo`
  (9.35 ns, seven LUTs).

- Step 8 was run after the layout of record pnr-40 had missed, to see
  whether the paths it names can be taken off: the request register's next
  mask, tag and word 0 are written as AND and OR terms of the pick (`{3{pop
  or completion}}` and `pop or tag or sel_full` for the mask) and its
  correction in the decision's cycle as an OR into bit 0, and dispatch's
  idle load of `out_type` as `op_type & {3{op_valid}}`. The store bench,
  `smoke4` and `lint` passed on it. The worst paths moved to the overrides'
  select from `head` into `head_comp_data_q` (seeds 1 and 4) and to
  execute's `dl` and `dh` (seeds 2 and 3). It is in no commit.

## Outcome

683888f runs at 98.81 to 106.94 MHz out of context, below the 106.34 to
108.03 MHz that the README listed for 81c43ba on every seed, and below
75a6230's 104.58 to 113.28. The engine has 817 LUT4 and 330 FF more than
75a6230. The target of a third above the 90 MHz core clock (120 MHz) is
missed as before. The worst paths of seeds 1, 2 and 4 are decoded resets
of request and post registers that load constants (`req_tag`, `req_mask`,
`post_mask`), the pattern of records ooc-18 to ooc-20.
