# Execute's enables and size out of context

We timed execute alone (`execute.v` with `feistel.v`) and the whole engine
(dispatch, lookahead, execute, level_dir and stash) with `flow/ooc.sh` at
120 MHz, seeds 1 and 2 (`SEED=1`, `SEED=2`), first at commit e8674f1 and
then after the changes below. Other place-and-route runs and simulations
shared the machine, which changes the run time but not the result of a
seed.

## Starting point

At e8674f1 execute reached 90.13 and 89.80 MHz and the engine 82.79 and
78.72 MHz. The worst paths from nextpnr's reports:

    execute, seed 1: state -> inverse_in.DI     11.10 ns, 9 LUT levels, 2.02 ns logic, 9.08 ns routing
    execute, seed 2: state -> post_data.LSR     11.14 ns, 9 LUT levels, 2.30 ns logic, 8.83 ns routing
    engine, seed 1:  empty1 -> mv_from.DI       12.08 ns, 10 LUT levels, 2.20 ns logic, 9.88 ns routing
    engine, seed 2:  rec_found -> cnt_outside_ladder.CE   12.70 ns, 9 LUT levels, 2.02 ns logic, 10.69 ns routing

nextpnr reports one path per clock, so the other worst paths were ranked
from the routed design. `OOC_PNR_ARGS` passed a post-route Python pass to
nextpnr that walks the routed netlist, adds each net's routed delay and
0.18 ns per LUT (the figure in nextpnr's own path reports), and keeps the
worst arrival at every flip-flop input. It gives nextpnr's worst path to
within 0.05 ns (11.095 against 11.10 ns), and the pass itself is not in the
repository. The ten worst distinct end registers of execute alone at
e8674f1, seed 1:

| end register | ns | from | input |
| --- | --- | --- | --- |
| `inverse_in` | 11.10 | `state` | data |
| `mv_from` | 10.94 | `state` | data |
| `an_slot` | 10.89 | `state` | enable |
| `move_src` | 10.81 | `state` | data |
| `mu_slot[0]` | 10.67 | `state` | data |
| `move_dst` | 10.65 | `state` | data |
| `an_data` | 10.49 | `state` | enable |
| `post_data` | 10.37 | `state` | reset |
| `mu_slot[2]` | 9.62 | `state` | enable |
| `mu_slot[1]` | 9.60 | `state` | enable |

Every one of them is a wide register loaded in several states, and every
path starts at the state register. Three things made them long:

- Every register written in the sequencer had its clock enable built from
  three gates (a batch in flight, a post not yet taken, a directory write
  not yet taken), each a decode of the 6-bit state ORed over 5 to 13 states,
  before the state's own condition was added.
- The branch of the lookup result, the annex test ahead of the decision and
  the commit step's choice between walk, annex walk and apply were each a
  4 to 6 level function evaluated in the state that then loaded 100 to 300
  bits on its outcome.
- The data selects of the walk (the 32-entry path read at `move_step`,
  `clean_step` and `walk_len`, the alternate-bucket mask of `walk_bucket`
  and of the moved entry's key) feed registers that other states load too
  (`mu_slot[0]`, `inverse_in`, `mv_from`, `move_src`, `move_dst`).

## Where execute's LUTs go

A hierarchy count says nothing inside one module, so each LUT of the
synthesized netlist was charged to the registers whose data, enable or
reset it feeds, through LUTs and carry cells only. A LUT that feeds one
register group is that group's own, and a shared LUT is split evenly. Of
13,429 LUT4 at e8674f1, 3,372 are shared (mostly the state decode and the
enables):

| register group | own LUT4 | share of shared | FF |
| --- | --- | --- | --- |
| `post_data` (write image) | 1,257 | 249 | 135 |
| `rbuf` (batch buffer) | 763 | 44 | 361 |
| `in_path` (walk path compare) | 713 | 0 | 2 |
| `an_data` (annex copy) | 660 | 1 | 110 |
| `req_data` output mux | 405 | 1 | 0 |
| `step_data` (kept walk entries) | 364 | 46 | 538 |
| `mu_slot` | 161 | 272 | 65 |
| `move_data` | 121 | 212 | 121 |
| `inverse_in` | 156 | 146 | 32 |
| `post_mask` (changed words) | 237 | 8 | 3 |
| `last_seq` (64-bit gap arithmetic) | 236 | 1 | 64 |
| `post_slot` and the `req_slot` output | 398 | 24 | 18 |
| `base_price` (level price adders) | 192 | 0 | 32 |

To check the method, the walk depth was cut with `chparam -set WALK_DEPTH 3`
on the final RTL. The module shrank from 12,967 to 12,262 LUT4, the 705 that
the attribution gives `in_path`. With `step_data` and `path`, the walk's
own registers hold 1,233 LUT4 and 954 FF.

## Changes

| commit | change | execute MHz, seeds 1, 2 | engine MHz, seeds 1, 2 | execute LUT4, FF | engine LUT4, FF |
| --- | --- | --- | --- | --- | --- |
| e8674f1 | before | 90.13, 89.80 | 82.79, 78.72 | 13,429, 6,141 | 19,703, 9,807 |
| c321a86 | gates carried in the state code | 86.58, 82.81 | 83.78, 83.57 | 13,438, 6,147 | |
| a9f63a3 | commit step's choices registered with the decision | 85.06, 85.73 | | 13,492, 6,150 | |
| d042acb | write-back ways from registers | not placed | | 13,497, 6,154 | |
| 9c21a90 | one annex way select | not placed | | 13,022, 6,155 | |
| 2e14d2b | lookup and annex-lookup tests registered a step ahead | 84.93, 84.85 | 86.63, 83.54 | 12,999, 6,153 | 19,258, 9,819 |
| 5208cf9 | batch write-back through the post registers | 81.01, 84.47 | 83.49, 87.36 | 12,967, 6,154 | 19,257, 9,820 |

LUT4 and FF are yosys's counts before packing, and the engine's LUT4 leave
out the LUTs of its distributed RAMs.

- **Gates in the state code.** A state code is now 10 bits, the 6-bit index
  and one bit for each gate that the state waits on (`G_POST`, `G_SENT`,
  `G_BATCH`, `G_DIR`). Each gate is one LUT of a state bit and the live
  ready signal, and the `state <=` lines are unchanged.
- **Commit choices.** The decision step registers whether the record stays
  in place, whether an annex must be created and whether that needs a walk,
  so the commit step branches on flip-flops.
- **Write-back ways.** The corrected completion results are written back by
  ways latched from the window entry at load, not by lookahead's outputs.
- **Annex way.** Messages and pops pick the annex way with one 4-way
  select and a registered flag for the hidden-annex case, instead of two
  priority chains into the 135-bit annex copy. This is the only size change
  of note, 475 LUT4.
- **Tests a step ahead.** The incomplete-lookup test is registered beside
  the slot tests, and the annex-lookup test in the preparation step, so the
  lookup result and the decision branch on flip-flops.
- **Write-back through the post registers.** Corrected slots of a batch
  leave through the post registers instead of a second image on the request
  port. The attribution charged 405 LUT4 to that port mux, but only 32 came
  out, because the post image's own select absorbed most of it.

No change adds a cycle to the add, amend or delete paths. The unit bench's
rates are the same at every commit (`measure_bus`: add 12.0 cycles,
amend keeping place 12.4, amend moving 12.4, delete 12.2, amend of a pending
add 15.6, delete of a pending add 13.0, flush pop 17.8 from request to
record), and so are the fill tests' cycle counts (11,014,982, 10,956,940 and
11,023,349). A corrected batch slot now leaves a cycle later, which only the
bit-flip tests see (`random_outside` 3,341,543 cycles against 3,359,741,
with a different flip draw).

## What remains

Over the six commits the engine gained 4.7 MHz on the mean of two seeds
(80.8 to 85.4) and 446 LUT4, and execute alone lost 7 MHz (90.0 to 82.7).
The target of 120 MHz is not met. After the changes the worst end registers
of execute alone (seed 1 of 5208cf9) are:

| end register | ns | from | input |
| --- | --- | --- | --- |
| `inverse_in` | 12.35 | `move_step` | data |
| `mv_from` | 12.05 | `move_step` | data |
| `move_src` | 11.98 | `move_step` | data |
| `mu_slot[0]` | 11.93 | `move_step` | data |
| `move_dst` | 11.73 | `move_step` | data |
| `post_data` | 10.76 | a walk flag | data |
| `step_data[1]` | 10.49 | `move_src` | enable |
| `alook_due` | 10.32 | `base_price` | data |
| `rd_key0` | 10.30 | `base_price` | data |
| `step_data[2]` | 10.26 | `walk_len` | enable |

In the engine (seeds 1 and 2 of 5208cf9) the same walk registers follow
the top path, which now runs from the batch counters (`mu_got`, `mu_need`)
through the write-back test into `post_data` and `post_slot`, 11.98 and
11.45 ns. The last change put that path there. It replaced the paths from
`mu_fix` into the engine's request register (10.75 ns at e8674f1), so the
change is about even on timing.

Below that path both lists are the walk's data selects, from the state
register or `move_step` through the path reads, the alternate-bucket mask
and the moved entry's key into `inverse_in`, `mu_slot[0]`, `mv_from`,
`move_src` and `move_dst`, 10 to 13 LUT levels with 78 to 82% routing. The
walk's states were left alone because they are being reworked. What would
cut these paths:

- Keep `path[move_step]`, `path[move_step + 1]` and `path[clean_step]` in
  registers that step with the move, instead of 32-way reads.
- Compute the alternate-bucket mask of the walk remainder and of each kept
  entry's key when the tag arrives, not in the state that uses it.
- Load `inverse_in` for a move in `E_MOVE_CHECK`, a cycle before its
  write, from a staging register of bucket and key.
- Give the walk its own slot register for its batch reads instead of
  `mu_slot[0]`.

Below the walk, the next paths are 9.5 to 10.8 ns: the ladder subtraction
of `base_price` in `E_PREP` into the join level's directory read and into
`alook_due` (the annex-lookup test that 2e14d2b moved there), the
`post_data` select, and the decision registers (`dq_stamp`, `dq_an_walk`)
from `cur_qty` (seed 1 of 2e14d2b). Those alone would hold execute near
100 MHz.

## Not run or not checked

- Commits d042acb and 9c21a90 were synthesized but not placed. The engine
  was placed at e8674f1, c321a86, 2e14d2b and 5208cf9 only.
- Two seeds a step cannot separate changes of 2 to 3 MHz from the seed.
- Lint and the store unit bench passed on every commit. The seven gating
  cases (`basic`, `er1_neighbour_pair`, `er4_slot_reuse`, `er5_drain_race`,
  `dr2_pending_fill`, `r4_tag_flip`, `core_reset`) passed on every commit
  too. Every CI case ran on both images at 5208cf9
  (`tools/sim_cases.sh OUT tests/ci_cases.txt --images`, `SIM_JOBS=6`): 36
  passed, 0 failed, and the upgrade image failed none and differed in none.
- The stash's full flag was not moved. It is already a register in
  `stash.v`, and the only test of it is in `E_WALK_FAIL`, which was left to
  the walk's rework.
- The full device was not placed.

## What main took

These commits were made on a copy of e8674f1 while the walk batch of record
full-04 was built on another. Main took the walk batch first, then only the
two changes that applied to it as they were: the commit step's choices
(a9f63a3, on main fbd7a28) and the single annex way select (9c21a90, on
main 429e0b2), with the `SEED` option of `flow/ooc.sh`. The gates in the
state code, the registered write-back ways, the tests a step ahead and the
batch write-back through the post registers were not taken, because each
touches states that the walk batch rewrote. Seeds 1 and 2 at 120 MHz:

| unit, commit | seed 1 | seed 2 | LUT4 | FF |
| --- | --- | --- | --- | --- |
| execute, 4f6e62a (walk batch, before the two) | 70.26 | 73.21 | 13,921 | 6,205 |
| execute, 429e0b2 (with the two) | 91.13 | 90.69 | 13,446 | 6,209 |
| engine, 429e0b2 | 73.30 | 72.75 | 19,805 and 541 DPR16X4 | 9,900 |

In the whole engine the worst path of both seeds still starts at execute's
state register and runs through the sequencer's gates (`loading`,
`flush_busy`, `act_free`, `mu_busy`, `turn_pop`) into the enable of the kept
walk entries (`step_data`), 2.91 ns of logic and 10.7 to 10.8 ns of routing,
which is what the gates in the state code were made for.

## Gates in the state code on the walk batch

We ported the state-code gates of c321a86 onto execute at 5742667, after
the walk batch. The 6-bit index of every state is kept, and four bits above
it carry the gates. Each state was given its bits from what it does in the
current sequencer:

| gate | bit | states |
| --- | --- | --- |
| `G_POST` (posts a write) | 6 | `E_INIT`, `E_FIXCOMP`, `E_HIDE`, `E_LINK_FIX`, `E_WRITE`, `E_AHIDE`, `E_AWRITE`, `E_PATCH`, `E_MOVE_WR`, `E_WALK_CLEAR`, `E_POP_WRITE`, `E_POP_AFREE`, `E_DRAIN_WRITE` |
| `G_SENT` (waits for its post to leave) | 7 | `E_MOVE_MV`, `E_DRAIN_DONE` |
| `G_BATCH` (starts a batch) | 8 | `E_SLOW`, `E_BASE`, `E_ALOOK`, `E_WALK_WIDE`, `E_WALK_WIDE2`, `E_WALK_READ`, `E_EVICT_RD`, `E_MOVE_RD`, `E_POP_CHECK`, `E_POP_ALOOK` |
| `G_DIR` (writes the directory) | 9 | `E_UNLINK_FIX`, `E_LINK_FIX`, `E_MOVE_FIX`, `E_POP_EVAL`, `E_POP_DIRW` |

Every other state carries no gate. The lists are those of the decoded
gates at 5742667 with one addition. `E_BASE` starts the early wide batch
of a walking add but was not in the batch gate. It is entered only from
`E_EVAL`, where no batch is in flight, so the bit cannot stall it. The
unit bench agrees, because its cycle counts did not move. The profile
arrays index by `state[5:0]`, and the unit bench's state trace masks the
state with 63.

Seeds 1 and 2 at 120 MHz with `flow/ooc.sh`, before (5742667) and with the
port:

| unit | seed 1 | seed 2 | LUT4 | FF |
| --- | --- | --- | --- | --- |
| execute, before | 91.13 | 90.69 | 13,446 | 6,209 |
| execute, gates in the state code | 85.60 | 83.58 | 13,546 | 6,215 |
| engine, before | 73.30 | 72.75 | 19,805 | 9,900 |
| engine, gates in the state code | 73.64 | 80.83 | 19,545 | 9,909 |

The engine's counts leave out its 541 DPR16X4 in both rows. As at c321a86,
execute alone is slower and the engine faster. The worst paths from
nextpnr's reports:

    before, engine, seed 1:  state -> step_data[2].CE      13.64 ns, 14 cells, 2.91 ns logic, 10.73 ns routing
    before, engine, seed 2:  state -> step_data[2].CE      13.74 ns, 14 cells, 2.91 ns logic, 10.83 ns routing
    before, execute, seed 1: rd_key2 -> dir_rd_level.CE    10.97 ns, 10 cells, 2.19 ns logic, 8.78 ns routing
    before, execute, seed 2: move_step -> mv_from.DI       11.03 ns, 13 cells, 2.57 ns logic, 8.45 ns routing
    after, engine, seed 1:   mu_comp_need -> lookahead req_word0.LSR   13.58 ns, 10 cells, 2.48 ns logic, 11.10 ns routing
    after, engine, seed 2:   move_step -> mv_from.DI       12.37 ns, 14 cells, 2.93 ns logic, 9.44 ns routing
    after, execute, seed 1:  empty1 -> mv_from.DI          11.68 ns, 9 cells, 2.02 ns logic, 9.67 ns routing
    after, execute, seed 2:  state -> step_data[0].DI      11.97 ns, 10 cells, 2.19 ns logic, 9.77 ns routing

The path through the sequencer's gates into the `step_data` enables is
gone from both engine seeds. Seed 1 now ends in lookahead's request
register, from the batch counters through execute's request select
(`mu_busy`, `req_tag`, `req_kind`) and lookahead's `load_req` and
`sel_pop`, 11.10 ns of it routing. Seed 2 is the walk's data select from
`move_step` through the path compare and `deep_alt` into `mv_from`, one of
the walk paths listed under "What remains". In execute alone both seeds
end in the walk's selects (`in_path`, `deep_alt`, `post_data`), and seed 2
still starts at the state register, through `dir_wr_ready` and the
write-back test into the kept entry's data.

The gain is 0.34 MHz on seed 1, which two seeds cannot tell from the
seed, and 8.08 MHz on seed 2.

### Checks

- `tools/lint.sh` gave no messages on either image.
- `tests/unit/store/run.sh` passed 14 of 14. Every test log is the same,
  byte for byte, as the bench at 5742667 without the port. `measure_bus`
  gives add 12.0, amend keeping place 12.1, amend moving 12.1, delete
  12.1 and flush pop 17.8 cycles at both commits.
- A build of the unit bench with `-DTRACE_STATE` and `--public-flat-rw`
  compiled, and its trace of `measure` printed the load and commit lines
  through the masked state compare.
- `tools/sim_cases.sh OUT tests/ci_cases.txt --images` (`SIM_JOBS=8`, 1,201 s)
  passed 46 of 48. `rx_clock_stop` and `link_phy_down` failed on both
  images, and no case differed between the images. Both cases fail with the
  same register and interrupt errors at 5742667 without the port and at
  12084de, before the change to the frame FIFOs, so the failure is not in
  the engine. Their link events came before the PHY models answered after
  power-up, which the short first clear had made possible; the cases now
  start after the first poll (commit 07a8da0).

The port is on main as commit d89fe87.

### Not run or not checked

- The other 46 CI cases were not run at 5742667 without the port, so a
  difference there would have shown only as a failure.
- That no batch is in flight in `E_BASE` was read from the code and seen in
  the unit bench's cycle counts, not proved.
- The full device was not placed.
- The CI run shared the machine with the four place-and-route runs, which
  changes run times only.
