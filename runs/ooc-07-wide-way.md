# Wide step reads out of context

We timed the whole engine and execute alone at 120 MHz, seeds 1 and 2,
starting from commit deb7c84, with the commands of record ooc-06:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v
    SEED=n flow/ooc.sh OUT execute 120 rtl/store/execute.v rtl/store/feistel.v

Every run added `--sdf` to the nextpnr command, and the ranking script of
record ooc-06, kept outside the repository, summed the SDF into the worst
setup arrival at every flip-flop input. A second form of the script starts
paths only at the engine's input ports, which nextpnr does not time out of
context. Up to six place-and-route runs of other work, among them the
four-seed device route of 30fde7f, shared the machine.

## Starting point

The figures of deb7c84 are those of record ooc-06: the engine at 92.67 and
96.20 MHz, execute alone at 104.05 and 110.99 MHz, 18,928 LUT4 and 10,322
FF in the engine, 12,999 LUT4 and 6,628 FF in execute. The store's RTL
changed between deb7c84 and a56e7ea only in simulation-only code and in
where a declaration stands.

    engine, seed 1:  state -> post_data.DI             10.79 ns, 2.02 ns logic, 8.78 ns routing
    engine, seed 2:  lookahead p_head -> p_data.CE     10.40 ns, 1.65 ns logic, 8.74 ns routing

| seed 1 | ns | from | seed 2 | ns | from |
| --- | --- | --- | --- | --- | --- |
| `u_execute.post_data` | 10.79 | `state` | `u_lookahead.p_data` (enable) | 10.39 | `p_head` |
| `u_lookahead.e_near` | 10.53 | `e_rem` (port `rsp_tag`) | `u_lookahead.e_near` | 10.29 | `e_rem` (port `rsp_tag`) |
| `u_execute.step_data[0]` | 10.47 | `state` | `u_execute.post_data` (enable) | 10.29 | the engine's `req_valid` |
| `u_execute.state` (enable) | 10.47 | lookahead's `head` | `u_execute.step_data[0]` | 10.25 | `state` |
| `u_lookahead.e_stale` (reset) | 10.25 | execute's `post_valid` | `u_dispatch.hash_wait` (reset) | 9.97 | lookahead's `e_kind` |

From the input ports the script gave 12.14 ns to `rbuf[0]` from
`rsp_valid` on seed 1, and `e_near` on both seeds, whose read address in
the distributed RAM `e_rem` is the port `rsp_tag`.

## Cause and change

Yosys's `share` pass merged three reads of `rbuf` that run in different
states into one read with a multiplexed index: `rbuf[root]` in
`E_WALK_PICK`, `rbuf[{wide_pair, deep[1]}]` in `E_WALK_PICK2` and the
corrected write-back `rbuf[wb_todo[0] ? comp_way0 : comp_way1]` in
`E_FIXCOMP`. The index therefore waited for the state decode, and the
4-way select of 135 bits followed it into `post_data` and `step_data[0]`.

At 58ccc13 the two wide steps read `rbuf[wide_way]`. `wide_way` is
registered in every cycle beside `root` and `deep`, from the same next
values, and takes the deep entry's way when `mem_ret` is `E_WALK_PICK2`
and the root otherwise. Both steps are entered only from `E_MEMWAIT`, or
from `E_WALK_START` after an early wide batch, with `mem_ret` set by the
batch that they return to, and neither the tags nor `wide_pair` change in
the cycle before. `E_FIXCOMP` now writes back the window's
`head_comp_data`, which `E_LOAD` copied into `rbuf` and which holds while
the head stays loaded. Synthesis keeps the one remaining read apart, with a
registered index, and execute has 107 LUT4 fewer.

| commit | change | execute MHz, seeds 1, 2 | engine MHz, seeds 1, 2 | execute LUT4, FF | engine LUT4, FF |
| --- | --- | --- | --- | --- | --- |
| deb7c84 | before | 104.05, 110.99 | 92.67, 96.20 | 12,999, 6,628 | 18,928, 10,322 |
| 58ccc13 | wide step index registered, write-back from the window | 102.50, 98.78 | 96.53, 101.41 | 12,892, 6,630 | 18,960, 10,324 |
| 35f2769 | write-back check armed after the first reset | (no change to synthesis) | | | |

The runs of 58ccc13 placed a copy of 742cbfa with the change applied, which
differs from 58ccc13 only in the simulation-only write-back check and in the
declaration that a56e7ea moved. LUT4 and FF are yosys's counts before
packing, and the engine's LUT4 leave out its 541 DPR16X4. The engine's mean over the two seeds went from 94.44
to 98.97 MHz, which is why the change was kept. Execute alone lost 1.6 MHz
on seed 1 and 12.2 MHz on seed 2. Its worst paths are the input select of
`step_data[0]` by state (9.76 ns, seed 1) and `dir_wr_level` into the
directory read enable (9.88 ns, seed 2), and no longer contain the `rbuf`
read. Two seeds cannot say how much of that loss is placement.

No cycle is added. The store bench's logs are the same, byte for byte, as
at deb7c84, cycle counts included (`fill_random` 10,652,652 cycles with
17,642 moves).

## After

    engine, seed 1:  state -> post_mask.LSR            10.36 ns, 1.94 ns logic, 8.42 ns routing
    engine, seed 2:  lookahead e_issue -> p_started.LSR 9.86 ns, 2.30 ns logic, 7.56 ns routing

| seed 1 | ns | from | seed 2 | ns | from |
| --- | --- | --- | --- | --- | --- |
| `u_execute.post_mask` (reset) | 10.36 | `state` | `u_lookahead.p_started` (reset) | 9.86 | `e_issue` |
| `u_execute.state` (enable) | 10.08 | lookahead's `head` | `u_lookahead.e_near` | 9.72 | `e_rem` (port `rsp_tag`) |
| `u_lookahead.p_data` (enable) | 9.91 | `p_head` | `u_execute.post_data` | 9.67 | `pop_rec` |
| `u_lookahead.e_near` | 9.85 | `e_rem` (port `rsp_tag`) | `u_execute.post_mask` (reset) | 9.67 | `state` |
| `u_execute.post_data` (enable) | 9.69 | `state` | `u_execute.step_data[0]` (enable) | 9.60 | `state` |

`post_data` and `step_data[0]` no longer load through the shared read.
What is left is the window hand-off into `E_IDLE`, lookahead's pop lane
(`p_head` into the `p_data` enable, `e_issue` into `p_started`), the post
gate and the state-decoded enables. From the input ports the worst paths are
`e_near` at 9.85 and 9.72 ns and the response decode into `rbuf[0]` and
`fix_bucket` at 8.35 and 9.14 ns. The decode itself was not changed, so its
drop from 12.14 ns on seed 1 is placement.

## Tried and not kept

- **Registered prefetch compare in lookahead.** `n_at_head` registered
  `n_slot == p_head` from the next values of both, so `PP_DECIDE` takes the
  prefetched record on a flip-flop. The `p_data` enable fell to 8.38 and
  8.10 ns, but the engine reached 94.22 and 99.08 MHz (a mean of 96.65
  against 98.97 at 58ccc13), with the window hand-off into `state` worst
  on both seeds and 135 LUT4 more. The store bench's logs were identical,
  and a check of `n_at_head` against the compare in every cycle stopped all
  14 tests on a scratch copy whose next `p_head` left out the directory
  read. Not committed.
- **`rbuf` as registers** (`mem2reg`): execute grew to 14,841 LUT4, 1,842
  more, and was not placed.
- **`keep` on three read wires**: the `share` pass still merged the reads.
  Not placed.
- **A function select per wide step** on the four entries, so that no
  `$memrd` is left to merge: 13,270 LUT4 in execute, 271 more. Not placed,
  because `wide_way` removes the merge with fewer LUTs.

A register stage on the response was not tried. It would lengthen every
read of the engine by a cycle, about nine cycles now (specification, section
Engine pipeline), and so every dependent read of a lookup, a walk step and a
pop. Its cost was not measured on the store bench, and the specification's
budget was not redone for it.

## Simulation-only checks

| check | where | broken copy | stopped |
| --- | --- | --- | --- |
| `wide_way` against `root` and `{wide_pair, deep[1]}` | `E_WALK_PICK`, `E_WALK_PICK2` | `wide_way` registered from `root` and `deep`, a cycle late | `collide`, `collide_pressure`, `uncorrectable`, `random_outside`, `fill_sequential` |
| posted write-back against `rbuf` | the cycle after `E_FIXCOMP` posts | the window's halves swapped | `random_small`, `random_outside` |

At 58ccc13 the write-back check compared in every cycle after its own flag,
which starts random. On the real top level it stopped 11 of the 12 cases
below on each image at 2.69 us (the message of 35f2769 says all twelve,
which is wrong). Since 35f2769 it compares only after the first reset, like
the checks of record ooc-06, and the broken copy above still stops
`random_small`.

## Checks

- `tools/lint.sh` gave no messages at 58ccc13 and 35f2769.
- The store bench (`tests/unit/store/run.sh`, two jobs) passed 14 of 14 at
  both commits, every log the same as at deb7c84.
- `TB_BUILD=<build>/tb SIM_JOBS=3 tools/sim_cases.sh OUT LIST --images`
  with `basic`, `core_reset`, `core_reset_busy`, `reset_rx3`,
  `r5_annex_reprice`, `pr5_path_neighbours`, `pr4_head_move`,
  `dr2_pending_fill`, `er4_slot_reuse`, `r4_tag_flip`, `stall_pop_lane` and
  `pr9_word_flip` passed 12 of 12 on both images, the images identical, on
  a clean export of 35f2769 (434 s). The same list on 58ccc13 failed 11 of
  12 on each image, every one on the write-back check at 2.69 us.

## Not run or not checked

- Seeds 3 and 4 were not placed out of context. Execute alone was placed
  only at deb7c84 (record ooc-06) and 58ccc13.
- That `head_comp_data` holds through `E_FIXCOMP`, and that `mem_ret`,
  the tags and `wide_pair` are settled in the cycle before each wide step,
  were read from the code and are checked only in simulation, on the store
  bench and the twelve top-level cases.
- The window hand-off into `E_IDLE`, the post gate and `e_near` were not
  changed.
- The other CI cases, the Icarus four-state run and the netlist smoke run
  were not run, and the full device was not placed on these commits.

## The full device at 30fde7f

A four-seed route of 30fde7f, which holds every change of record ooc-06 and
none of this record, ran beside this work. Seed 1 finished at 20:05 UTC with
the core at 70.71 MHz against 90, every other clock met:

    seed 1: u_sram.u_dec.out_side -> u_execute fix_next -> fix_way -> fix_bucket.DI   14.14 ns, 2.38 ns logic, 11.77 ns routing

The path runs from the controller's decoder, through the response's
corrected flag into the batch counters' next values (`fix_next`), and into
`fix_bucket`, which deb7c84 registers from those values. It is the response
decode that this record lists from the input ports (`rsp_valid` into
`fix_bucket` at 10.87 ns on seed 1 of deb7c84, 9.14 ns on seed 2 of
58ccc13), and the changes of this record do not cut it. Cutting it needs the
corrected flag, or the write-back choice, a cycle later, which changes when
a corrected slot is written back, and that was not tried. At 20:07 UTC
seeds 2 and 3 were still routing with 123,331 and 127,079 overused arcs, and
seed 4 with 31,042.
