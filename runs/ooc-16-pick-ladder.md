# The engine out of context after the pick and ladder changes

Record ooc-14 left two engine paths at the top, and record pnr-31 found the
first of them again as the committed upgrade seed's worst core path in the
device. Three commits aim at those and at upgrade seed 4's worst path:

- 42ed1a5, lookahead. The read pick tested `e_valid && e_issue != 0` for
  each entry before the grant, and the grant fed back into `e_issue`
  through the phase updates' mux. The pick now reads a register copy,
  `pickable`, whose next value comes from the same causes as the issue bits
  (new entry, phase update, retire, grant, reset). For a granted entry the
  next value is "two or more issue bits set", known before the grant, so
  the grant is the last select. A simulation check compares the copy with
  the issue bits in every cycle.
- 4fdbd67, execute. In E_PREP the base's ladder position ran the 33-bit
  difference from `base_price` into a zero test of its upper 20 bits, then
  through the join-level select into `dir_rd_level`. The test beyond the
  far end of the ladder is now a second carry chain against a bound
  registered from the base (`ask_top`, `bid_floor`). The bases change only
  while the partition is held in reset (design review S11). A yosys SAT
  proof, run outside the repository on the two functions with the bounds
  computed from the bases, shows them equal for every side, price and base;
  with the bound off by one it fails. A simulation check compares the new
  value with the old function at every E_PREP.
- bf2ef1d, snapshot cycler. `stash_rd_index` moves into a block of its own
  outside the reset and restart branches, so neither is in front of the
  stash's `snap_ids` block RAM read, which synthesis addresses from the
  index's next state. The index is read only in S_STASH_READ and S_Q_SCAN,
  and each is entered only from the state that sets it.

None of the three adds a cycle. The store bench's output is identical to
that of bebcb6c, the snapshot bench's events are byte-identical, and the 53
CI cases on both images (`tools/sim_cases.sh ... --images`, 1,680 s on five
jobs beside these runs) pass with all 530 output and profile files
byte-identical (`cmp`) to those of the clean-clone CI of e6e4eb8, whose RTL
is that of bebcb6c.

Each check was seen failing on a broken copy in the store bench: with
`pick_many` taken as "any issue bit set" the pickable check fires in all
fourteen runs, which fail, and with `ask_top` one short the ladder check fires in
`outside` and the three fills, which fail.

## Figures

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF | CCU2C |
| --- | --- | --- | --- | --- | --- | --- | --- |
| bebcb6c | 104.36 | 102.89 | | | 19,270 | 10,939 | 695 |
| 42ed1a5 (pick only) | 93.85 | 100.99 | | | 19,298 | 10,947 | 719 |
| bf2ef1d | 101.94 | 107.81 | 98.68 | 102.38 | 19,245 | 11,013 | 775 |

The figures at bebcb6c are record ooc-14's to the hundredth, rerun here,
because nextpnr repeats a netlist and seed exactly. The worst paths:

    42ed1a5 seed 1  execute base_price -> rd_key0, 10.66 ns (the ladder chain)
    42ed1a5 seed 2  execute dir_wr_valid -> dt, 9.90 ns, nine LUTs, 1.64 ns hop
    bf2ef1d seed 1  execute rec_data -> post_mask, 9.81 ns, ten LUTs, 2.40 ns hop
    bf2ef1d seed 2  stash valid -> id_ram address, 9.28 ns, nine LUTs
    bf2ef1d seed 3  execute mu_fixes -> fix_bucket, 10.13 ns, nine LUTs, 1.81 ns hop
    bf2ef1d seed 4  execute dir_wr_valid -> dir_rd_parity, 9.77 ns, eleven LUTs

Neither targeted path is at the top of any of the six routes after its
change. What is left is execute's sequencer and batch logic, nine to
eleven LUTs with a long hop, a different path on each seed, and the
stash's first-ID read that record pnr-30 named. The engine is still short
of 120 MHz by 12 to 21 MHz, and four seeds cannot tell how much of the
spread is the edits and how much placement.

The snapshot unit at bf2ef1d, seeds 1 and 2: 131.46 and 128.62 MHz
(127.94 and 127.65 at aaa6a0b, record ooc-15), 2,738 LUT4, worst path the
framer's read pointer into its output word on both seeds.
