# Engine out of context with the annex tag fix and fewer constant loads

Commit 45ccba1 makes an annex entry screen its tags against the annex kind
(record sim-17) and takes three groups of constant loads off the engine's
handshakes. We ran the engine out of context on the same command as records
ooc-20 and ooc-21:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF |
| --- | --- | --- | --- | --- | --- | --- |
| 81c43ba (README's figures before the annex entries) | 107.17 | 106.34 | 107.83 | 108.03 | 19,748 | 11,155 |
| 75a6230 (record ooc-20, HEAD's RTL before 45ccba1) | 104.58 | 112.85 | 107.63 | 113.28 | 19,882 | 11,211 |
| 1. annex entries want kind 11 in `rsp_diff` | 99.34 | 104.32 | 107.10 | 111.67 | 19,899 | 11,212 |
| 2. + `post_mask` and `post_kind`, the request register and `out_type` loaded outside their handshakes (45ccba1) | 109.53 | 108.41 | 112.03 | 108.65 | 20,081 | 11,212 |

LUT4 and FF are from the out-of-context synthesis of seed 1.

## Cause and fix

Step 1 changes one input of the registered tag difference. Its worst path
(seed 1, 10.07 ns) does not pass through it. It runs from lookahead's
`e_valid` through the window's room and dispatch's take decision into the
decoded reset of `out_type` and the enable of `out_kind`. Seeds 2 and 4
end in execute's `post_mask` reset, from the state register through the
walk's `move_ok` and the posting condition (8.95 and 9.59 ns).

Synthesis maps a register that loads constants under a deep condition as a
flip-flop with a synchronous reset, and the condition becomes the LSR
input's logic. Step 2 loads these registers where the handshake allows a
load at all, from values that do not depend on it:

- execute's `post_mask` and `post_kind` whenever `post_free` is set, from
  the state and the state's own data (a cycle without a post does not use
  them);
- lookahead's request tag, mask, slot and word 0 whenever the request
  register is free (without a selection `req_valid` falls);
- dispatch's `out_type` and `hash_wait` in every idle cycle but the one in
  which the window takes the last operation (683888f's step 7).

No operation takes a cycle more. The store bench's `measure` and
`measure_bus` print the same cycles and words per operation as at 75a6230,
and all 24 of its runs pass.

## Outcome

All four seeds lie above 81c43ba's 106.34 MHz, the lowest at 108.41. The
worst paths now end in lookahead's `e_stale` reset through the posted
slot's bucket compare (seed 2, 9.22 ns), in execute's posted write data
(seed 1, 9.13 ns), the walk's `move_ok` (seed 4, 9.20 ns) and the level
directory's tail read (seed 3, 8.93 ns). The target of a third above the
90 MHz core clock (120 MHz) is still missed.
