# Registered branch tests in the engine out of context

We timed the whole engine and execute alone at 120 MHz, seeds 1 and 2,
starting from commit c53a51b:

    SEED=n flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v rtl/sram/secded_dec.v
    SEED=n flow/ooc.sh OUT execute 120 rtl/store/execute.v rtl/store/feistel.v

Every run added `--sdf` to the nextpnr command of `flow/ooc.sh`. As in
record ooc-04, a script outside the repository summed the cell and
interconnect delays of the SDF into the worst setup arrival at every
flip-flop input. It gives nextpnr's worst path to within 0.01 ns wherever
that path starts at a flip-flop. It also times paths from the engine's
input ports, which it starts at 0 ns and which nextpnr does not time out of
context, so those are listed apart below. Several place-and-route runs of
other work and the four-seed route of c53a51b shared the machine, which
changes run times only.

## Starting point

At c53a51b the engine reached 90.85 and 82.49 MHz, the figures of record
ooc-04 at 66a06d9, since the store's RTL changed between them only in
simulation-only code. Execute alone was not placed again at c53a51b and
stands at 111.25 and 106.67 MHz (record ooc-04).

    engine, seed 1:  mu_fix -> lookahead e_stale.LSR   11.01 ns, 2.48 ns logic, 8.52 ns routing
    engine, seed 2:  empty -> rec_data.CE              12.12 ns, 1.84 ns logic, 10.29 ns routing

The worst end registers:

| seed 1 | ns | from | seed 2 | ns | from |
| --- | --- | --- | --- | --- | --- |
| `u_lookahead.e_stale` (reset) | 11.01 | execute's `mu_fix` | `u_execute.rec_data` (enable) | 12.12 | `empty` |
| `u_lookahead.n_stale` | 10.99 | execute's `mu_need` | `u_execute.rec_slot` (enable) | 11.89 | `empty` |
| `u_execute.dq_link` (reset) | 10.72 | `rec_data` | `u_execute.state` | 11.77 | `rbuf[0]` |
| `u_execute.move_ok` | 10.71 | `move_step` | `u_execute.dq_link` (reset) | 11.73 | `rec_data` |
| `u_execute.post_mask` (reset) | 10.68 | `state` | `u_execute.dq_unlink` (reset) | 11.72 | `rec_data` |
| `u_lookahead.p_stale` | 10.63 | execute's `mu_need` | `u_execute.cnt_pressure` (enable) | 11.61 | `state` |
| `u_execute.dq_unlink` (reset) | 10.57 | `rec_data` | `u_execute.st_data` (enable) | 11.46 | `empty` |
| `u_execute.post_data` (reset) | 10.35 | `state` | `u_execute.post_data` (reset) | 11.44 | `state` |
| `u_execute.step_data[0]` | 10.31 | `state` | `u_lookahead.e_stale` (reset) | 11.38 | execute's `mu_left` |
| `u_dispatch.hash_wait` (reset) | 10.24 | lookahead's `e_valid` | `u_lookahead.p_stale` | 11.14 | execute's `mu_left` |
| | | | `u_execute.mu_full` (reset) | 11.09 | lookahead's `p_head` |

## Cause

Most of these paths are a state that branches, or loads a wide register,
on a test that it computes in the same cycle from registers that settled
one or more cycles earlier:

- `E_EVAL` chose between the slow path and the lookup result from the slot
  flags (`empty`, `order_hit`, `order_pending`, `lk_full`), then picked the
  lowest found way, and that decision was the enable of `rec_data`,
  `rec_slot`, `st_data` and the walk's victim registers.
- `E_DECIDE` tested the record's level and quantity fields (`rec_data`)
  for an annex lookup, and that test fed the enables and resets of some
  150 decision bits (`dq_*`).
- `E_POP_EVAL` decoded the record in `rbuf[0]`, and `E_POP_CHECK` compared
  the lane's 18-bit slot and head, before choosing the next state.
- Lookahead's stale test and its request register took execute's request
  port as a whole. The port's valid was a compare of the batch counters
  (`mu_got` against `mu_need`), and its slot was the full read select
  (`mu_left`, `next_index`, `wide_slot`), though the stale test looks only
  at writes.

## Changes

| commit | change | execute MHz, seeds 1, 2 | engine MHz, seeds 1, 2 | execute LUT4, FF | engine LUT4, FF |
| --- | --- | --- | --- | --- | --- |
| c53a51b | before | 111.25, 106.67 (ooc-04) | 90.85, 82.49 | 12,946, 6,606 | 19,057, 10,300 |
| 25ade59 | lookup tests of `E_EVAL` registered | | | | |
| 025d661 | write offer for the stale test | 112.13, 105.63 | 88.34, 78.94 | 12,824, 6,602 | 18,895, 10,296 |
| badafba | annex test of `E_DECIDE` registered | | | | |
| f9d3006 | popped record tests registered | 105.56 | | 12,938, 6,606 | |
| 180f081 | state decodes on the 6-bit index | 105.27 | | 12,869, 6,606 | |
| e090f53 | batch requests registered | | 90.79, 89.15 | | 18,843, 10,304 |
| 1180091 | lane head compare registered | 106.91 | | 13,039, 6,611 | |
| deb7c84 | write-back bucket registered | 104.05, 110.99 | 92.67, 96.20 | 12,999, 6,628 | 18,928, 10,322 |
| c2d4f1e | checks start after the first reset | (no change to synthesis) | | | |

LUT4 and FF are yosys's counts before packing, and the engine's LUT4 leave
out its 541 DPR16X4. An empty cell was not placed. The engine went from a
mean of 86.67 MHz over the two seeds to 94.44 MHz, with 129 LUT4 fewer.
Execute alone moved between 104 and 112 MHz on seed 1 with no trend that
two seeds can separate from the placement, and its worst paths stayed in
the walk's state-decoded enables (`path_valid`, `above_tip`, `post_data`,
`step_data`), 8.9 to 9.5 ns.

- **Lookup tests of `E_EVAL`.** The slot flags are now computed as
  combinational values (`empty_now`, `hit_now`, `pending_now`) and
  registered, and beside them three registers take the same values a step
  further: `look_slow` (the slow-path test), `look_found` and `look_way`
  (the lowest found way). `E_EVAL` branches on `look_slow` and loads
  `rec_data` and `rec_slot` from `look_way`. This is in time because
  `E_EVAL` runs at least two cycles after the last response or load, which
  the existing flags already rely on, and the other inputs of the slow-path
  test (`cur_reread`, `cur_many`, `slow_done`) are set two or more cycles
  before it.
- **Write offer.** Execute has two new outputs, `post_offer` (a post or a
  corrected write-back is offered) and `post_offer_bucket`, and the
  engine's `post_seen` is `post_offer && ex_req_ready`. This equals the old
  `ex_req_valid && ex_req_ready && ex_req_kind != RQ_READ` in every cycle,
  because no post has the kind `RQ_READ`, and the bucket is the request
  slot's whenever the offer is taken.
- **Annex test of `E_DECIDE`.** `alook_due` and `alook_base` are registered
  in every cycle from the record's compares, the operation's ladder flag
  (from `ask_ladder` or `bid_ladder`, not from `op_ladder`, which `E_PREP`
  writes), the quantities and the stash hit. `E_DECIDE` combines them with
  `base_outside` only. `E_DECIDE` follows `E_PREP` (or `E_EVAL` for a drain,
  which the registers exclude), and every input is set by then.
- **Popped record tests.** `pop_keep` and `pop_edge` are registered from
  the lane's record while the state is `E_POP_CHECK`, which loads it into
  `rbuf[0]`, and from `rbuf[0]` otherwise, so they hold the tests of what
  `rbuf[0]` holds in `E_POP_EVAL`. At f9d3006 the tests ran on the
  selected record, which put the state decode before the 24-bit compare
  (`pop_edge` from `state`, 10.2 ns in the engine at e090f53), and since
  1180091 each source is tested on its own and the state selects the
  result.
- **State index.** The sequencer's case and the idle, seal and load tests
  compare `state[5:0]` with each code's index. The indexes are unique and
  the four gate bits only choose the gates.
- **Batch requests.** `mu_asks`, `mu_fixes` and `fix_way` are registered
  from the next values of the batch counters, computed beside the
  counters' own update. `req_valid` is `post_valid || mu_asks`, and the
  write-back uses `fix_way`. `mu_need` and `mu_comp` are written only by
  gated states that start a batch, so they hold while it runs.
- **Lane head compare.** `pop_fresh` registers `!pop_stale && pop_slot ==
  pop_head` in every cycle. A pop starts only in an idle cycle that follows
  another idle cycle, with no post waiting and no batch, so no post or
  directory write reaches the lane between that cycle and `E_POP_CHECK`.
- **Write-back bucket.** `fix_bucket` is registered with `fix_way`, so the
  write offer's bucket is `post_slot` or a register. `mu_slot` is written
  only by gated states that start a batch, or by `E_LOAD` with no batch.

No change adds a cycle. The store bench's logs are the same, byte for
byte, at every commit as at c53a51b, cycle counts included (`measure_bus`
add 12.0, amend keeping place 12.1, amend moving 12.1, delete 12.1, amend
of a pending add 15.6, delete of a pending add 13.0, flush pop 17.8 cycles;
`fill_random` 10,652,652 cycles with 17,642 moves).

## Simulation-only checks

Every register above that holds a value a cycle or more ahead of its use
is compared with the expression it replaces, inside `ifndef SYNTHESIS` at
the end of `execute.v` and `engine.v`, and a failed compare stops a
Verilator run with `$error`. Each was seen to stop the store bench on a
broken scratch copy (not committed):

| check | where | broken copy | stopped |
| --- | --- | --- | --- |
| `look_slow`, `look_found`, `look_way` | `E_EVAL` | tests registered from the registered flags, a cycle late | `random_small`, `measure` |
| write offer against the request | every cycle (engine) | offer bucket taken from `post_slot` for a write-back | `random_small` |
| `alook_due`, `alook_base` | `E_DECIDE` | ladder flag taken from `op_ladder`, a cycle late | `outside`, `random_outside` |
| `pop_keep`, `pop_edge` | `E_POP_EVAL` | tests registered from `rbuf[0]` alone | `random_small`, `measure`, `collide` |
| `mu_asks`, `mu_fixes`, `fix_way` | every cycle | `mu_asks` registered from the counters' present values | `random_small`, `measure` |
| `pop_fresh` | `E_POP_CHECK` | registered a cycle late | `random_small`, `measure` |
| `fix_bucket` | every cycle with a write-back | bucket registered from the present `mu_fix` | `random_small` |

The write offer check stopped the `fix_bucket` copy first, and the
`fix_bucket` check was seen to fire with the offer check removed.

On the real top level the checks first stopped seven of the nine cases
below, every one at 2.69 us, early in the run. Arming them only after a
reset of the core cured every case, so we take them to have fired on the
random start values before the core's first reset. This was not traced in
a waveform. Since c2d4f1e the checks start after the first reset, as
`sim_reset_seen` already does for the first clear.

## After

    engine, seed 1:  state -> post_data.DI             10.79 ns, 2.02 ns logic, 8.78 ns routing
    engine, seed 2:  lookahead p_head -> p_data.CE     10.40 ns, 1.65 ns logic, 8.74 ns routing

The worst end registers at deb7c84:

| seed 1 | ns | from | seed 2 | ns | from |
| --- | --- | --- | --- | --- | --- |
| `u_execute.post_data` | 10.79 | `state` | `u_lookahead.p_data` (enable) | 10.39 | `p_head` |
| `u_lookahead.e_near` | 10.53 | `e_rem` (distributed RAM) | `u_lookahead.e_near` | 10.29 | `e_rem` |
| `u_execute.step_data[0]` | 10.47 | `state` | `u_execute.post_data` (enable) | 10.29 | the engine's `req_valid` |
| `u_execute.state` (enable) | 10.47 | lookahead's `head` | `u_execute.step_data[0]` | 10.25 | `state` |
| | | | `u_dispatch.hash_wait` (reset) | 9.97 | lookahead's `e_kind` |
| | | | `u_execute.state` (enable) | 9.85 | lookahead's `head` |

Every path of the starting tables that the changes aimed at is gone from
both lists. What is left is the walk's shared read of `rbuf` into
`post_data` and `step_data[0]` (synthesis merges `rbuf[root]`,
`rbuf[{wide_pair, deep[1]}]` and the write-back read of `E_FIXCOMP` into
one read with a state-decoded address), the window hand-off into `E_IDLE`,
lookahead's own lane and tag logic, and the post gate, which takes the
engine's `req_valid` and the port's `req_ready` into every enable of a
posting state.

Paths from the engine's input ports are not timed by nextpnr here. The
script puts the response's decode into `rbuf` at 9.5 to 12.1 ns from
`rsp_valid` on these runs (8.7 to 12.3 ns over all the engine runs of this
record, 10.5 and 8.7 ns at c53a51b), which the device adds to the
controller's clock-to-out and route. It is a likely device path.

## The full device at c53a51b

A four-seed route of c53a51b, the starting point above, ran in the
device beside this work. The worst core path of each seed that had
finished when this record was written:

| seed | core MHz | worst core path | logic, routing |
| --- | --- | --- | --- |
| 2 | 77.76 | execute `mu_left` -> `mu_busy` -> lookahead's stale compare -> `e_stale.LSR`, 11 LUTs, 12.86 ns | 2.66, 10.20 ns |
| 3 | 81.59 | execute `rec_found` -> `st_hit_r`, `base_outside`, `an_done` -> `state.DI`, 9 LUTs, 12.26 ns | 2.02, 10.24 ns |
| 4 | 78.68 | execute `mu_fix` -> `mu_busy` -> the engine's request select -> lookahead `req_word0.LSR`, 10 LUTs, 12.71 ns | 2.48, 10.23 ns |

Seed 1 was still routing, with some 270,000 arcs left after 5,300 s.

Seed 2 runs from the read select through execute's request port into the
stale test, which 025d661 takes off the read select (`post_offer`) and
e090f53 and deb7c84 off the batch counters. Seed 3 ends in the annex test
of `E_DECIDE`, which badafba registers (`alook_due`, `alook_base`). Seed 4
runs from the batch counters through execute's request valid into
lookahead's request register, which e090f53 cuts (`mu_asks`). The changes
were made from the out-of-context ranking before these routes ended, and
they were not routed in the device.

## Tried and not kept

Reading the two wide steps' entries through AND-ORs of the four `rbuf`
entries (`root_entry`, `deep_entry`), and writing a corrected completion
back from the window's `head_comp_data` instead of `rbuf`, so that
synthesis cannot share the `rbuf` read. The shared read left the top of
both lists, but the engine reached 96.68 and 87.74 MHz (a mean of 92.21
against 94.44 at deb7c84) with 234 more LUT4, and execute alone 94.40 MHz
on seed 1. Its store bench logs were identical, and a check of the
window's completion against `rbuf` stopped a scratch copy with the halves
swapped. It was not committed.

## Checks

- `tools/lint.sh` gave no messages on either image at every commit.
- The store bench (`tests/unit/store/run.sh` and `make test`, two jobs)
  passed 14 of 14 at every commit, every log the same as at c53a51b.
- `TB_BUILD=<build>/tb SIM_JOBS=3 tools/sim_cases.sh OUT LIST --images`
  with `basic`, `core_reset`, `core_reset_busy`, `pr5_path_neighbours`,
  `pr4_head_move`, `dr2_pending_fill`, `er4_slot_reuse`, `r4_tag_flip` and
  `stall_pop_lane` passed 9 of 9 on both images, the images identical, on
  a clean export of c2d4f1e (434 s). The same list at deb7c84 failed
  7 of 9 on each image, on the checks as described above.

## Not run or not checked

- Seeds 3 and 4 were not placed out of context, and two seeds cannot separate changes of
  about 5 MHz from the placement. From c53a51b to deb7c84 the engine
  gained 1.8 MHz on seed 1 and 13.7 MHz on seed 2, and 025d661 alone lost
  2.5 and 3.6 MHz before the later changes.
- The engine was not placed at 25ade59, badafba, f9d3006, 180f081 or
  1180091, and execute alone not at 25ade59, badafba or e090f53. Execute's
  seed 2 was placed only at 025d661 and deb7c84.
- The other CI cases, the Icarus four-state run and the netlist smoke run
  were not run.
- That `E_EVAL`, `E_DECIDE`, `E_POP_EVAL` and `E_POP_CHECK` see settled
  inputs, and that `mu_need`, `mu_comp` and `mu_slot` hold while a batch
  runs, were read from the code and are checked only in simulation, on the
  store bench and the nine top-level cases.
- The full device was not placed on these commits.
