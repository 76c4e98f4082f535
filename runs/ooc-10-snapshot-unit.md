# The snapshot unit and the RX FIFO out of context

Both misses of the routed upgrade image (record pnr-19) were short chains
placed with long hops at 98% of the LUT cells: the core on the handshake
between the snapshot framer and the cycler, and p1 rx A on the RX FIFO's
first Gray conversion stage. We timed the snapshot unit alone for the first
time, with `flow/ooc.sh OUT snapshot_unit 120 rtl/snapshot/*.v
rtl/store/feistel.v` (`--out-of-context`, `--placer static`, 120 MHz), and
the RX FIFO with `tests/unit/mac/timing.sh` (rx_clk at 165 MHz, clk at 120).

## Snapshot unit

| RTL | seed 1 MHz | seed 2 MHz | LUT4 | FF |
| --- | --- | --- | --- | --- |
| 3ce4f4d (unchanged since ff335b3) | 90.29 | 83.79 | 3,053 | 1,977 |
| registered framer ready | 88.87 | not run | not taken | not taken |
| and the kept clean test and write compares | 86.64 | not run | not taken | not taken |
| and the selector's registered bypass count and line model | 113.39 | not run | not taken | not taken |
| and the window's write hit from the per-entry compare | 113.12 | 100.55 | not taken | not taken |
| 849bd4d: and the order fields loaded on state and response | 124.18 | 115.66 | 2,867 | 2,036 |

The worst paths of the runs whose reports we read:

    90.29 (3ce4f4d)   cycler emit_head -> window tag store read -> clean test (carry chain)
                      -> full-read want -> issue -> win_dirty, 11.08 ns, 8.20 ns of routing
    86.64             selector by_rd -> bypass empty -> direct -> tx_bytes -> word cost
                      -> backlog (carry chain), 11.54 ns
    113.39            cycler head -> ... -> o_qty enable, 8.82 ns, five LUTs
    113.12            cycler q_rem -> lookup decision -> snp_req_mask, 8.84 ns
    100.55            cycler q_bucket2 -> hit_queued compare -> o_compact enable, 9.95 ns
    124.18 (849bd4d)  cycler q_rem -> lookup decision -> snp_req_mask, 8.05 ns
    115.66 (849bd4d)  cycler queue_wr -> queue full -> overflow -> win_dirty, 8.65 ns

Commit 849bd4d makes these changes. The snapshot frames keep their format,
and their timing moves by a few cycles:

- The framer's ready is a flip-flop, set only for a cycle in which the
  framer is idle with an open frame or room for a new one. A cycle start
  that meets an open frame is taken and held while that frame closes, and
  every new frame is opened from the staged message in a state of its own.
  The handshake now crosses between framer and cycler once per path.
- The cycler keeps each window entry's clean test beside its tag, compares
  `wr_seen_slot` with every entry and with the next slot before the issue
  decision, and loads the order fields from every response, stash entry and
  unhashed ID that may be sent, so their enables no longer wait for the
  sequencer's decision.
- The frame selector counts its bypass words in a register with a
  registered empty flag, and its line model counts a word one cycle after
  it is sent; a snapshot frame also waits for that cycle.

Three simulation-only checks came with them (the framer's ready only when
idle with room, the kept clean test, the bypass count), and each stopped
the snapshot unit bench on a broken copy (ready set when a frame opens, the
clean test always set, the empty flag compared with 2). The snapshot unit
bench passes 10 of 10, and the 51 CI cases pass on both images with the
conflated output identical.

## RX FIFO

Commit 97ce490 converts the read pointer in four stages of one LUT each
(four bits, then three, three and three) instead of two stages, one of
which mapped as a five-LUT chain in the upgrade image. `rx_clk` is 208.03
MHz out of context, against 204.25 to 224.77 MHz in record pnr-06 for the
two-stage form. The write side sees the read pointer two cycles later,
which only makes its room look smaller. The simulation check of the
conversion follows the four stages and stopped the MAC bench on a copy with
the third stage's parity input tied low (10 of 18 runs failed). The MAC
bench passes 18 of 18.

Out-of-context figures do not show the hops that a 98% full device adds;
the routes of record pnr-22 do.
