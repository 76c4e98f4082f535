import json
import os

from .registers import GAP_TIMEOUT_CYCLES, P_CTRL, PARTITION_BASE


def register(gen):
    """Directed cases of the arbiter across core, rx and partition resets, and of the silence limit."""

    def both(builder, partition, t_ns, messages, **options):
        traffic = builder.traffic[partition]
        traffic.t_ns = t_ns
        traffic.packet(messages, **options)

    def frame_end(traffic, line):
        t_ns, _, data = traffic.frames[line][-1]
        return t_ns + (len(data) + 12) * 8

    def settled(builder, taken, duplicates, lost, gaps):
        expect = {"rxa_errors": 0, "rxb_errors": 0, "rxa_overflows": 0, "rxb_overflows": 0, "filtered": 0}
        for partition in (0, 1):
            expect.update({"p%d.msgs_in" % partition: taken[partition],
                           "p%d.duplicates" % partition: duplicates[partition],
                           "p%d.msgs_lost" % partition: lost[partition],
                           "p%d.gaps" % partition: gaps[partition]})
        return expect

    class Builder(gen.CaseBuilder):
        """A case builder that adds the checker's own keys to case.json."""

        def __init__(self, *args, **kwargs):
            super().__init__(*args, **kwargs)
            self.checker_keys = {}

        def write(self, root):
            directory = super().write(root)
            path = os.path.join(directory, "case.json")
            with open(path) as handle:
                spec = json.load(handle)
            spec.update(self.checker_keys)
            with open(path, "w") as handle:
                json.dump(spec, handle, indent=2)
                handle.write("\n")
            return directory

    # A1: CORE RESET WITH A STARTED FRAME
    # On p0 a packet is lost on both lines and B stays silent, so the arbiter
    # waits on the hole with A's next packet parked when the reset asserts.
    # On p1 two 279-message frames end just before the event, and the reset
    # asserts about 12 us after the second one ended, while one of its copies
    # is being read (2,240 words at one word every other cycle take about
    # 50 us). No frame arrives between the event and the release, so the
    # model's segments split where the unit's do and the restart point is
    # known. The case pins it for the checker, which would otherwise accept a
    # restart one packet late. The counters restart with the core, and every
    # message after the reset must be taken or counted as a duplicate.

    @gen.case("arb_core_reset_started", "core reset with line A's packet parked in a hole wait (p0) and with "
              "a 279-message frame being read (p1), then traffic during and after the table clear")
    def arb_core_reset_started(seed=70):
        builder = Builder("arb_core_reset_started", seed, interval_cycles=(20000, 20000))
        flows = [builder.flow(partition) for partition in (0, 1)]
        t_ns = builder.start_ns
        for number in range(12):
            for partition in (0, 1):
                both(builder, partition, t_ns + 6000 * number, flows[partition].burst(8, add=0.7))

        # p1: two long frames, the second ending 1 us before the event
        t_ns += 6000 * 12 + 10000
        for number in range(2):
            both(builder, 1, t_ns, flows[1].burst(279))
            t_ns = builder.traffic[1].t_ns
        event_ns = frame_end(builder.traffic[1], 0) + 1000

        # p0: a hole on both lines, then A alone, its first packet parked 20 us before the event
        messages = [flows[0].burst(8) for _ in range(3)]
        length = len(builder.traffic[0].frame_bytes(0, gen.feed.feed_payload(0, 8, 0, 0, messages[0])))
        parked = event_ns - 20000 - (length + 12) * 8
        both(builder, 0, parked - 6000, messages[0], drop=(0, 1))
        both(builder, 0, parked, messages[1], lines=(0,))
        both(builder, 0, parked + 6000, messages[2], lines=(0,))
        builder.events.append({"t_ns": int(event_ns), "type": "reset", "domain": "core", "for_ns": 40000})

        # Three packets held in the RX FIFOs through the clear, then short ones
        release = gen.reset_release_ns(event_ns, 40000)
        ready = gen.reset_ready_ns(event_ns, 40000)
        restart = {}
        for partition in (0, 1):
            restart["p%d" % partition] = [builder.traffic[partition].seq]
            flow = builder.flow(partition, first_id=800000)
            for number in range(3):
                both(builder, partition, release + 5000 + 15000 * number, flow.burst(40, add=0.7))
            for number in range(10):
                both(builder, partition, ready + 6000 * number, flow.burst(5))
        builder.checker_keys["restart_seq"] = restart
        builder.expect = settled(builder, (170, 170), (170, 170), (0, 0), (0, 0))
        return builder

    # A2: RX RESET OF THE LINE AHEAD DURING A HOLE WAIT
    # ka on both lines, kb on neither, kc on A only, and B silent, so the
    # arbiter parks kc and waits 3,000 cycles for B. Line A is reset 15 us
    # after kc ended and for 20 us, by its RESET bit on p1 and by a stopped
    # clock on p0. kc is then a frame the core has started, and it must be
    # taken from A. In the first round B later sends kc and kd, in the second
    # only kd. A carries no kd, so no stored frame is discarded by the reset
    # and the counts do not depend on what the reset drops. Each round loses
    # kb alone.

    @gen.case("arb_hole_rx_reset", "rx reset (p1) and stopped rx clock (p0) of line A while its packet waits "
              "on a hole, the packet taken from A")
    def arb_hole_rx_reset(seed=71):
        timeout = 3000
        builder = gen.CaseBuilder("arb_hole_rx_reset", seed, interval_cycles=(9000, 9000),
                                  registers=[(partition, GAP_TIMEOUT_CYCLES, timeout) for partition in (0, 1)])
        flows = [builder.flow(partition) for partition in (0, 1)]
        t_ns = builder.start_ns
        for later in ((0, 1), (1,)):
            for partition in (0, 1):
                flow, traffic = flows[partition], builder.traffic[partition]
                both(builder, partition, t_ns, flow.burst(4, add=1.0))
                both(builder, partition, t_ns + 10000, flow.burst(4), drop=(0, 1))
                kc_seq = traffic.seq
                both(builder, partition, t_ns + 20000, flow.burst(4), lines=(0,))
                reset_ns = frame_end(traffic, 0) + 15000
                if partition == 1:
                    # The bit asserts when its SPI write ends
                    builder.events.append({"t_ns": int(reset_ns - gen.SPI_WRITE_NS), "type": "reset",
                                           "domain": "rx2", "for_ns": 20000})
                else:
                    builder.events.append({"t_ns": int(reset_ns), "type": "rx_clock_stop", "line": "p0a",
                                           "for_ns": 20000})
                traffic.t_ns = t_ns + 160000
                if 0 in later:
                    traffic.resend(kc_seq, 4, lines=(1,))
                traffic.packet(flow.burst(4), lines=(1,))
                both(builder, partition, t_ns + 180000, flow.burst(4))
            t_ns += 240000
        builder.expect = settled(builder, (32, 32), (20, 20), (8, 8), (2, 2))
        return builder

    # A3: RX RESET DURING THE START-UP WAIT
    # Line A's first packet k0 arrives alone and waits for B under the
    # start-up rule. Line A is reset 15 us later for 20 us, by its RESET bit
    # on p1 and by a stopped clock on p0. B is up and silent, so the wait ends
    # after GAP_TIMEOUT_CYCLES (100 us) and the arbiter starts at k0. k1 comes
    # on both lines 150 us after the reset.

    @gen.case("arb_start_rx_reset", "rx reset (p1) and stopped rx clock (p0) of line A while its first packet "
              "waits for line B under the start-up rule")
    def arb_start_rx_reset(seed=72):
        builder = gen.CaseBuilder("arb_start_rx_reset", seed, interval_cycles=(9000, 9000))
        flows = [builder.flow(partition) for partition in (0, 1)]
        t_ns = builder.start_ns
        for partition in (0, 1):
            traffic = builder.traffic[partition]
            both(builder, partition, t_ns, flows[partition].burst(4, add=1.0), lines=(0,))
            reset_ns = frame_end(traffic, 0) + 15000
            if partition == 1:
                builder.events.append({"t_ns": int(reset_ns - gen.SPI_WRITE_NS), "type": "reset", "domain": "rx2",
                                       "for_ns": 20000})
            else:
                builder.events.append({"t_ns": int(reset_ns), "type": "rx_clock_stop", "line": "p0a",
                                       "for_ns": 20000})
            both(builder, partition, reset_ns + 150000, flows[partition].burst(4))
        builder.expect = settled(builder, (8, 8), (4, 4), (0, 0), (0, 0))
        return builder

    # A4: PARTITION DISABLE WITH A STARTED FRAME
    # The write of 0 to P_CTRL of p1 starts 1 us after line A's 279-message
    # frame L ended, so the disable takes effect 12.6 to 13.6 us after L's
    # end, while L is being taken (2,247 words take about 50 us). B never
    # carries L. While p1 is disabled, A gets M1, both lines get M2 and M4,
    # and M3 is lost on both. B's M2 ends 26 us after the write, so B holds
    # no started frame.
    # After the enable the rest of L is skipped, not filtered, and B offers M2
    # at once while A offers M1 only after the skip. The start-up rule must
    # wait for A and start at M1, where a start at the first packet would
    # drop M1 as a duplicate. M2 and M4 are then taken from A with B's copies
    # dropped, and M3 is one gap, declared at once because both lines hold M4.
    #
    # On p0 ka is on both lines, kb on neither and kc on A alone, so A's kc
    # is parked while the arbiter waits for B, and P_CTRL of p0 is written to
    # 0 in that wait. B sends kb and kc during the disable and both lines
    # then send kd, so p0 starts at kb and has no gap. A parked packet counts
    # as partly read, so A's kc is skipped after the enable and B's kc is
    # taken. Were A's kc kept, B's would be a duplicate and p0.duplicates 186.
    #
    # Counters 6 and above count from the enable, and the RX FIFO counters
    # from the start of the run. Every frame sent is delivered, since the
    # FIFOs are never emptied and never hold more than 3,400 words.
    # Every packet taken after the enable comes from a fresh order flow,
    # because the table is cleared.

    @gen.case("arb_disable_mid_frame", "P_CTRL disable while a 279-message frame is taken (p1) and while line A's "
              "packet waits on a hole (p0), the frames kept in the RX FIFOs taken after the enable")
    def arb_disable_mid_frame(seed=74):
        builder = Builder("arb_disable_mid_frame", seed, interval_cycles=(20000, 20000))
        flows = [builder.flow(partition) for partition in (0, 1)]
        fresh = [builder.flow(partition, first_id=800000) for partition in (0, 1)]
        t_ns = builder.start_ns
        for number in range(12):
            for partition in (0, 1):
                both(builder, partition, t_ns + 6000 * number, flows[partition].burst(8, add=0.7))

        def control(partition, t_ns, value):
            builder.events.append({"t_ns": int(t_ns), "type": "write",
                                   "address": gen.hex_word(PARTITION_BASE[partition] + P_CTRL), "value": value})

        # p1: L on A alone, then M1 to M4 while disabled
        long_seq = builder.traffic[1].seq
        both(builder, 1, t_ns + 6000 * 12 + 10000, flows[1].burst(279), lines=(0,))
        disable = {1: frame_end(builder.traffic[1], 0) + 1000}
        control(1, disable[1], "0x0")
        first = {"p1": [long_seq + 279]}
        both(builder, 1, disable[1] + 1000, fresh[1].burst(45, add=0.9), lines=(0,))
        both(builder, 1, disable[1] + 14000, fresh[1].burst(45))
        builder.traffic[1].packet(fresh[1].burst(45), drop=(0, 1))
        builder.traffic[1].packet(fresh[1].burst(45))

        # p0: kc parked in a hole wait, then kb and kc on B and kd on both while disabled
        traffic = builder.traffic[0]
        both(builder, 0, disable[1] + 20000, flows[0].burst(8))
        hole_seq = traffic.seq
        both(builder, 0, disable[1] + 26000, fresh[0].burst(8, add=1.0), drop=(0, 1))
        both(builder, 0, disable[1] + 32000, fresh[0].burst(8), lines=(0,))
        disable[0] = frame_end(traffic, 0) + 5000
        control(0, disable[0], "0x0")
        first["p0"] = [hole_seq]
        traffic.t_ns = disable[0] + 20000
        for seq in (hole_seq, hole_seq + 8):
            traffic.resend(seq, 8, lines=(1,))
        both(builder, 0, disable[0] + 30000, fresh[0].burst(8))

        # Three packets held through the clear, then short ones
        for partition in (0, 1):
            enable = disable[partition] + 150000
            control(partition, enable, "0x1")
            release = enable + gen.SPI_WRITE_NS
            ready = release + gen.SETTINGS_NS + gen.TABLE_CLEAR_NS + gen.CLEAR_MARGIN_NS
            for number in range(3):
                both(builder, partition, release + 5000 + 15000 * number, fresh[partition].burst(40, add=0.7))
            for number in range(10):
                both(builder, partition, ready + 6000 * number, fresh[partition].burst(5))
        builder.checker_keys["restart_seq"] = first

        after = 3 * 40 + 10 * 5
        builder.expect = {"rxa_errors": 0, "rxb_errors": 0, "rxa_overflows": 0, "rxb_overflows": 0,
                          "p0.rxa_frames": 12 + 3 + 13, "p0.rxb_frames": 12 + 4 + 13,
                          "p0.msgs_in": 3 * 8 + after, "p0.duplicates": 8 + after,
                          "p0.msgs_lost": 0, "p0.gaps": 0, "p0.filtered": 0,
                          "p1.rxa_frames": 12 + 4 + 13, "p1.rxb_frames": 12 + 2 + 13,
                          "p1.msgs_in": 3 * 45 + after, "p1.duplicates": 2 * 45 + after,
                          "p1.msgs_lost": 45, "p1.gaps": 1, "p1.filtered": 0}
        return builder

    # L4: SILENCE LIMIT AT EVERY PHASE OF THE MICROSECOND
    # Line 4 (p1 rx A) comes up on a one-message packet, and a 279-message
    # frame starts about 7 us later, so the line is quiet for 79 us at most
    # before that frame ends. Its end is moved by 125 ns from round to round,
    # which puts it at eight phases of the unit's microsecond whatever that
    # phase is. The window of each irq_n fall is built as follows:
    # - The frame ends 12 + length bytes after its first slot, which lies at
    #   its t_ns or within the next 8 ns (harness).
    # - The line goes down between LINK_SILENCE_US and 1 us after it, and
    #   irq_n follows four mgmt cycles (80 ns) later (Silence limit, Events).
    # - The good-frame toggle crosses to mgmt through two flops, and the
    #   receiver needs a few RX cycles to see the FCS. Neither is given as a
    #   bound, so the latest fall gets 200 ns for them. A latency there can
    #   only make a fall later, so the earliest fall gets nothing.
    # LINK_EVENTS is cleared after each fall, and only the down event of line
    # 4 raises the interrupt.

    silence_us = 100
    irq_ns = 4 * 20
    path_ns = 200
    rounds = 8
    step_ns = 125

    @gen.case("link_silence_phase", "a 279-message frame on p1 line A followed by silence of LINK_SILENCE_US "
              "(100 us), ending at eight phases of the microsecond, irq_n falling between the limit and 1 us after it")
    def link_silence_phase(seed=73):
        builder = Builder("link_silence_phase", seed, interval_cycles=(20000, 20000),
                          not_before_ns=gen.PHY_READY_NS)
        gen.supervise(builder, silence_us=silence_us, poll_us=gen.FAST_POLL_US, events=1 << 4)
        flows = [builder.flow(partition) for partition in (0, 1)]
        builder.traffic[0].send(flows[0].burst(60), per_packet=6, spacing_ns=10000)
        traffic = builder.traffic[1]
        falls = builder.checker_keys.setdefault("expect_irq_fall", [])
        t_ns = builder.start_ns
        for number in range(rounds):
            t_ns = (int(t_ns) // 1000 + 1) * 1000
            both(builder, 1, t_ns, flows[1].burst(1))
            messages = flows[1].burst(279)
            length = len(traffic.frame_bytes(0, gen.feed.feed_payload(0, 279, 0, 0, messages)))
            end_ns = t_ns + 80000 + 37 + step_ns * number
            start_ns = end_ns - (length + 12) * 8
            both(builder, 1, start_ns, messages)
            earliest = end_ns + silence_us * 1000 + irq_ns
            latest = end_ns + 8 + (silence_us + 1) * 1000 + irq_ns + path_ns
            falls.append([int(t_ns), int(earliest), int(latest)])
            builder.expect_irq.append([int(earliest), int(latest)])
            gen.link_events_cleared(builder, latest + 5000)
            t_ns = latest + 30000
        builder.expect = dict(gen.LINES_CLEAN)
        builder.expect_registers.append([gen.hex_word(gen.LINK_COUNT + 4 * 4), gen.hex_word(rounds << 16 | rounds)])
        return builder
