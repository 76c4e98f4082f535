# Shipping image of f41e600: the committed seed misses on the posted write's enable

`make seeds` (`flow/pnr_seeds.sh`, four seeds, `--placer static`, router1)
ran on a clean clone of commit f41e600, beside its upgrade routes, CI and
the full-length runs of record full-11. Against 02d39e1 (record pnr-23) the
shipping RTL adds the SRAM controller's registered head words, the
corrected write-back tested from this cycle's batch counters, and
`cur_qty == 0` registered with `cur_qty`; the stash's compare port for the
cycler is tied off in this image.

    Info:         TRELLIS_COMB:   71347/  83640    85%

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 90 | 88.87, failed | 90.14 | 92.40 | 96.15 |
| tx | 125 | 136.04 | 149.50 | 140.92 | 136.65 |
| p0 rx A | 125 | 154.23 | 181.62 | 174.43 | 172.59 |
| p0 rx B | 125 | 170.77 | 167.03 | 183.05 | 152.88 |
| p1 rx A | 125 | 160.23 | 175.84 | 171.47 | 191.13 |
| p1 rx B | 125 | 201.09 | 197.39 | 197.94 | 199.08 |
| mgmt | 50 | 121.30 | 120.09 | 108.14 | 119.33 |
| router1 time, s | | 2,028 | 1,755 | 1,992 | 1,674 |

No seed has a hold violation. Seeds 2, 3 and 4 meet every clock, the
committed seed misses the core by 1.1 MHz, and `make seeds` fails:
"committed seed 1: FAILED, others met: 3 of 3".

## Worst path

None of the paths of records pnr-22 and pnr-23 is at the top. On all four
seeds the worst core path is the same one, in partition 0's execute:

    state -> act_an_free -> dh_src -> post_kind -> pa_todo -> post_kind -> post_data enable
    seed 1 11.25 ns, seed 2 11.09, seed 3 10.82, seed 4 10.40; 2.02 ns of logic,
    two hops of about 2.1 ns each

The 135 flip-flops of the posted write's data were loaded in fifteen
places of the sequencer, each behind the sequencer's three gates and the
state's own branch (`act_free`, `act_an_free`, `wb_todo`, the pop's
record kind, the patch to-do bits), so their enable was the OR of all of
those. A path that every seed puts at the top is a property of the
netlist, not of one placement.

## Fix

Commit decf602 loads `post_data` in every cycle of a state that may post
(the state's `G_POST` bit) once the last post has been taken
(`post_free`), from a select of its own on the state, with the branch
decisions in the data select only. A load that is not followed by a post
is never read, because the port reads `post_data` only with `post_valid`,
which is set only in a cycle that loads. The store bench (14 of 14) and
the 52 CI cases on both images (images identical) pass on it. Its
shipping seeds are in the record that follows.
