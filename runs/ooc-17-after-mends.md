# The engine out of context after the defect mends

`flow/ooc.sh OUT engine 120 rtl/store/*.v rtl/sram/secded_enc.v
rtl/sram/secded_dec.v` ran on seeds 1 and 3, beside the upgrade routes of
record pnr-33, once on the RTL of 2e9e721 and once on that of its revert,
72cb44d (RTL of 565a8e8).

| RTL | seed 1 | seed 3 | worst path |
| --- | --- | --- | --- |
| bf2ef1d (record ooc-16) | 101.94 | 98.68 | |
| 2e9e721, first untried index registered from the next value | 77.76 | 79.43 | stash: remove index -> untried next value -> encoder -> first_index, 12.86 ns |
| 565a8e8 (HEAD's RTL) | 92.95 | 93.72 | execute: pop_rec -> post_data (seed 1), open_iv -> directory read bookkeeping (seed 3) |

Commit 2e9e721 tried to take seed 4's worst core path in record pnr-33 (the
stash's untried register through the 64-entry encoder into the ID block
RAM's address) off the top by registering the encoder of the register's
next value. The next value's index decodes of the remove, write and fail
ports come in front of the encoder, and the path became 12.86 ns on both
seeds, so 72cb44d reverts it. The read stays as at a79b983.

At HEAD the engine runs about 6 to 9 MHz below bf2ef1d on seed 1 and 5 MHz
below on seed 3, against 120 MHz. Neither worst path runs through the new
logic of the mends: seed 1's ends at the posted write's data mux and seed
3's is the directory read's bookkeeping, both paths of earlier records
(ooc-13, ooc-16). The mends add about 600 logic cells per engine (record
pnr-33), which spreads execute further. Only two seeds ran.
