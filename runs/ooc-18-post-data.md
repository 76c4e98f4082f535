# Execute's posted write data without a decoded reset

Every upgrade seed of record pnr-34 ended on one chain: execute's state
register through eleven LUTs into the synchronous reset (LSR) of 14 of
`post_data`'s 135 bits. Synthesizing execute alone at eb3475f shows where
it comes from. The states that clear a slot (`E_INIT`, `E_POP_DROP`)
loaded the constant 0, and the clean-record image has a constant byte, so
synthesis gave bits 129 to 134 and 68 to 75 a reset decoded from the state
and `post_free`. The enable was decoded from the state as well, because
the two patch states kept the register. Both nets fan out to the whole
word, and the mapper had folded their decodes into the chains of other
state decodes (seven and six LUT levels for the reset and the enable in
execute alone, eleven in the device).

Commit 86ca364 makes two changes in `rtl/store/execute.v`. Neither adds a
cycle.

- A clearing write sets a new flag, `post_zero`, and keeps `post_data`.
  The request port sends zero data when the flag is set. The patch states
  load an undefined value, because the SRAM controller builds a patch's
  writes from the word it reads and from `req_link`, `req_old` and
  `req_new`. No
  `post_data` bit has a reset now, and its enable is `state[6]` and
  `post_free` alone (two LUT levels).
- `E_POP_PRICE` registers the two record tests that `E_POP_WRITE` reads
  (`pop_gone`, `pop_whole`). They were seed 1's worst path below, from
  `pop_rec` through nine LUTs into `post_data`. A simulation check
  compares both with the record in every `E_POP_WRITE` cycle. With
  `pop_whole` broken it fires in the store bench's `outside` and
  `random_outside` runs, which fail.

`make ci` passes on 86ca364 (15 checks, 10 faults), and every output
capture and engine profile of the 62 CI cases on both images, 744 files,
is byte-identical (`cmp`) to those of the clean-clone CI of 3a6af07,
whose RTL is eb3475f's.

## Figures

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| | seed 1 | seed 2 | LUT4 | FF | CCU2C |
| --- | --- | --- | --- | --- | --- |
| eb3475f | 92.95 | 94.47 | 20,071 | 11,253 | 800 |
| `post_zero` only | 93.52 | 94.77 | 20,105 | 11,254 | 800 |
| 86ca364 | 94.71 | 94.60 | 19,995 | 11,256 | 800 |

The worst paths:

    eb3475f seed 1   pop_rec -> post_data (DI), 10.76 ns, nine LUTs
    eb3475f seed 2   state -> post_data (LSR), 10.59 ns, eight LUTs
    86ca364 seed 1   act_index -> dir_rd_parity (CE), 10.56 ns, ten LUTs
    86ca364 seed 2   dir_wr_valid -> dir_rd_parity (CE), 10.57 ns, eleven LUTs

Neither changed path is at the top after 86ca364. The engine is still 25
MHz short of 120 MHz out of context, on execute's directory request
enables. The device figures are in record pnr-35.

## Delay target

We also tried whether a delay target for the mapper shortens execute's
chains, synthesizing execute alone with `abc9 -W 300 -D 2500` and `-D
4000` in place of the flow's `abc9 -W 300`. The LUT count moved by -72 and
+296 of 13,960, and the count of cells in front of each flip-flop hardly
changed (775 flip-flops beyond seven cells without a target, 652 and 782
with one), so the chains are in the logic itself and the flow keeps its
mapping.
