# Upgrade image of ff335b3: the first routed seed, and the flash image on routed bitstreams

`make upgrade-seeds` (`SNAPSHOT=1 flow/pnr_seeds.sh`, the settings of the
shipping image) ran on a clean clone of commit ff335b3 from the start of the
session, beside every shipping route of records pnr-14 to pnr-18.

    Info:               DP16KD:     186/    208    89%
    Info:           TRELLIS_FF:   44351/  83640    53%
    Info:         TRELLIS_COMB:   82633/  83640    98%

## Seed 1 routed

Seed 1 finished after 10,281 s of router1 ("Routing complete"), about three
hours after its start: the first upgrade seed of any commit to route (records
pnr-04, pnr-07 and pnr-09 stopped with tens of thousands of overused arcs).
The log has no "Hold/min time violations" line.

| clock | target MHz | seed 1 |
| --- | --- | --- |
| core | 90 | 72.64, failed |
| tx | 125 | 159.54 |
| p0 rx A | 125 | 161.89 |
| p0 rx B | 125 | 174.55 |
| p1 rx A | 125 | 109.40, failed |
| p1 rx B | 125 | 195.96 |
| mgmt | 50 | 121.95 |

    core      snapshot framer rd_ptr -> wstate -> cycler emit_head -> framer wstate -> cycler sent
              13.77 ns, 2.59 ns logic, 11.17 ns routing (hops of 4.07 and 2.41 ns)
    p1 rx A   RX FIFO read pointer synchronizer -> Gray conversion of the high seven bits,
              five LUTs -> rd_high_rx
              9.14 ns, 1.48 ns logic, 1.06 to 1.75 ns per hop

At 98% of the LUT cells the snapshot unit's handshake between framer and
cycler and the RX FIFO's first conversion stage, both short chains, are
placed with long hops. The core path is the snapshot's own, not one of the
engine paths that records pnr-14 to pnr-18 dealt with.

## Seed 4 routed

Seed 4 finished after 10,964 s of router1, also with no "Hold/min time
violations" line: core 70.53 MHz (failed), tx 150.72, p0 rx A 158.63,
p0 rx B 165.48, p1 rx A 175.13, p1 rx B 186.50, mgmt 120.96 MHz, so only
the core misses. Its worst core path is the same handshake
(cycler seal_passed -> framer wstate -> cycler emit_head -> framer wstate,
14.18 ns, 1.48 ns logic, hops of 3.20, 4.30 and 3.03 ns). Seeds 2 and 3
were still routing at about 12,300 s with 31,839 and 18,209 arcs left and
were stopped then to give the machine to the last shipping route and CI;
they have no routed figures.

## Images and flash image

nextpnr stops with an error on a failed clock, so `flow/pnr.sh` packed no
bitstream; the routed configuration of seed 1 was packed by hand with
`ecppack --compress` outside the repository. With it and the shipping
bitstream of seed 1 of record pnr-17 (commit 0119b10, every clock met):

- `flow/compare_images.py` on the two routed folders: "197 port bits, 7
  clocks, VERSION 0x00010000; the images match".
- `flow/flash.sh`: the assembled 128 Mbit image holds the upgrade at 0, the
  golden image at 0x400000 (and its copy at 0x800000) and the jump table at
  0xffff00, and the device loads the upgrade; with the upgrade write cut
  off after 512 KB its CRC fails and the jump table leads to the golden
  image (DR9); a copy whose table points at 0x200000 fails the check, as it
  must.

The two bitstreams come from different commits (0119b10 and ff335b3) and the
upgrade one misses two clocks, so this checks the flash layout and boot
order on real routed images, not a release pair.
