# Engine paths near the response register, out of context

Three commits after d014036 take engine paths that out-of-context runs of
d014036 placed near 10 ns. Each was timed with the command of record ooc-07,
with `--sdf` added to the nextpnr command, at 120 MHz on seeds 1 and 2:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v

The work was stopped before its run logs and ranking tables were copied
into this folder; the figures below are those that the commits quote, and
the machine that held the logs has since been replaced.

## Starting point

At d014036 the engine ran at 98.19 and 97.01 MHz (seeds 1 and 2), with
18,889 LUT4 and 10,504 FF. The paths near the top were:

| path | seed | delay |
| --- | --- | --- |
| lookahead `p_head` -> `p_data` enable (135 flip-flops) | 1 | 10.18 ns |
| lookahead head -> execute state enable, through the head's kind, fresh and redo flags | 1 and 2 | 10.47 and 10.55 ns (the first from record ooc-06) |
| `rq_tag` -> execute `rbuf[0]` data input | 1 and 2 | 10.16 and 10.31 ns |
| `rq_tag` -> lookahead `e_near` | | 10.01 ns |

## Changes

| commit | change | engine MHz, seeds 1 / 2 |
| --- | --- | --- |
| 669a5e6 | the pop lane's record loads on its phase alone; a record loaded and not taken is replaced before `PP_DONE` | 81.71 / 91.40 |
| 0aae3b2 | lookahead keeps a ready flag per entry (`e_go`), and execute's start test takes the head's through the one-hot head | 89.76 / 91.58 (with 669a5e6) |
| b1b1a99 | the response's batch and completion decodes registered beside the response (`rq_own`, `rq_comp`), and the entry's key remainder read a cycle ahead (`rsp_rem`) | 97.23 / 99.42 (with both) |

With all three the mean of the two seeds is 98.33 MHz against 97.60 at
d014036, and the engine has 19,305 LUT4 and 10,539 FF. 669a5e6 alone placed
worse than d014036; it was kept because the three together reach the figure
above, and 94.25 MHz mean without it. The out-of-context figure moves
little, because these paths were within a few tenths of a nanosecond of
others; what they change is that three paths which start at the engine's
ports or at lookahead's head no longer reach execute through a compare.

Each change has a simulation-only check that compares the new signal with
the old expression after the first reset, and each check stopped store
tests on a broken copy (named in the commit). The store bench passed 14 of
14 with every log identical to d014036 at each commit.

## Not done

Execute alone and lookahead alone were not timed at these commits, and the
engine was not timed on seeds 3 and 4. The aim of 120 MHz is still missed by
about 21 MHz out of context.
