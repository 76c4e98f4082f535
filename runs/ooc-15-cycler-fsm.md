# The snapshot unit out of context with the cycler encoded one-hot

Three of the four worst upgrade core paths of record pnr-30 ran through the
decode of the snapshot cycler's 5-bit state register: state to state on
seed 1, the overflow test into the stash read index on seed 3, and state
into the framer's staged message on seed 4. Synthesis had left that
register binary, because the sequencer entered two of its states from the
`resume` and `after_emit` registers, and yosys extracts a state machine only
when every state entered is a constant. Commit aaa6a0b passes both return
states through a four-way compare (`back_to`) and marks the register
`fsm_encoding = "one-hot"`. Yosys now extracts it and encodes it in 19 bits.
A simulation check fails if a return state is outside the four. It was seen
failing in the snapshot unit bench on a copy whose S_WALK sets `resume` to
S_SETTLE.

    SEED=n flow/ooc.sh OUT snapshot_unit 120 rtl/snapshot/*.v rtl/store/feistel.v

| | 3d52ea9 seed 1 | 3d52ea9 seed 2 | aaa6a0b seed 1 | aaa6a0b seed 2 |
| --- | --- | --- | --- | --- |
| MHz at 120 | 130.14 | 125.47 | 127.94 | 127.65 |
| LUT4 / FF (yosys) | 2,806 / 2,038 | | 2,746 / 2,052 | |
| worst path | head -> win_dirty, 7.68 ns | win_busy -> state, 7.97 ns | win_slot -> wait_count, 7.82 ns | q_rem -> snp_req_mask, 7.83 ns |

Alone, the unit was already a third above its clock, and it stays so. What
changes is the LUT depth in front of the control flops. A script outside the
repository counted LUT levels (a carry chain counts once) from any flop to
the D, CE or LSR input of each flop in the synthesized netlist:

| endpoints | levels | 3d52ea9 | aaa6a0b |
| --- | --- | --- | --- |
| cycler state, `resume`, `after_emit`, `stash_rd_index`, order fields, framer stage, `ready`, `wstate` | 5 or more | 422 | 52 |
| same | 3 or 4 | 110 | 453 |
| every cycler flop | 7 or more | 311 | 150 |

The framer's 256 staged bits drop from five levels to three or four, because
the message select now reads two state bits. The deepest remaining cycler
paths are the window's head-entry selects (`win_busy[head]`,
`win_dirty[head]`, `win_near[head]`) into the issue decision and the state
bits, eight levels, and the move's crossing compare into `queue_empty`,
nine. Neither is changed.

The snapshot unit bench events of aaa6a0b are byte-identical to those of
3d52ea9. `make sim-images` on a clean clone of aaa6a0b ran the 53 CI cases
on both images in 1,357 s: all passed their checks, none differs between
the images, and all 742 output captures are byte-identical (`cmp`) to those
of the same run on 3d52ea9. Whether the routed upgrade gains is record
pnr-31.
The shipping image reads no snapshot file, and its netlist is
byte-identical to that of 3d52ea9 once the clone's path is taken out of the
source attributes.
