from .registers import PENDING_CAP, SNAP_GROUP, SNAP_UDP_PORT

# SNAPSHOT SETTINGS
# Group 239.200.x.y has bit 23 set, which its multicast MAC must drop.
SNAP_SETTINGS = ((0xEFC8_1105, 40017), (0xEF4D_03C9, 32769))

# BOOK OF 200,000 ORDERS
# Built at 2.5 M messages/s, two thirds of the rated input, so that the build
# itself loses nothing, before the mix runs at the rated input.
BUILD_RATE = 2.5e6
BOOK = 200000

# TX RESET CASE
# The reset asserts 12.43 ms into the run, in the second cycle, where a run of
# this case with the reset at 23 ms had a frame of p1 on the wire and one of
# p0 due on the wire a microsecond later. Nothing before the reset differs
# between the two runs. The event marks both partitions, so that the checker
# fails if a change of timing lets the reset miss their frames.
TX_RESET_BOOKS = (3000, 2200)
TX_RESET_INTERVALS = (90000, 90000)
TX_RESET_AFTER_BUILD_NS = 11258100
TX_RESET_HOLD_NS = 20000
TX_RESET_TAIL_NS = 11.9e6
TX_RESET_JOINERS = 9

# TX RESET GAP BEFORE WHOLE CYCLES
# The reset asserts 305.3 us after the later seal, during the flush of the
# adds. A run of this case on the upgrade image without the reset had p0's
# frame of sequence 1218 on the wire from 2,417.2 to 2,429.3 us, and p1's
# frame of 903 from 2,412.5 to 2,424.6 us with its interval end queued
# behind it. No snapshot frame had left by then, so the shipping image sends
# the same frames. The reset asserts 3.7 us into p0's frame and 3.7 us before
# p1's ends. Nothing before the reset differs between the runs, and the mark
# makes the case fail if a change of timing lets the reset miss the frames.
# Cycle 2 ended at 22.1 ms on both partitions in that run, so the churn runs
# for 22 ms from the start of traffic and the tail holds two more seals.
GAP_JOIN_BOOKS = (2000, 970)
GAP_JOIN_INTERVALS = (90000, 90000)
GAP_JOIN_AFTER_SEAL_NS = 305300
GAP_JOIN_HOLD_NS = 20000
GAP_JOIN_CHURN_NS = 22e6
GAP_JOIN_TAIL_NS = 2e6
GAP_JOIN_JOINERS = 9

# TX RESET GAP WITH LIVE JOINERS
# A run of this case without the reset ended cycle 1 at 14.1 ms and cycle 4
# at 35.1 ms (p0) and 35.2 ms (p1), each cycle waiting for a seal. The burst
# fills the timer interval that opens 16 seals after the first, late enough
# in cycle 2 that the joiners live from cycle 1 are compared at three
# interval ends before the gap, and the churn runs for 35 ms from the start
# of traffic. In that run p0's frame of sequence 2236 was on the wire from
# 18,265.9 to 18,278.1 us and p1's frame of 1966 from 18,265.5 to
# 18,277.7 us. The first snapshot frames after the seal left at 18,328.9
# and 18,409.4 us, so the shipping image sent the same frames until then.
# The reset asserts 5.9 us into p0's frame and 5.9 us before p1's ends.
LIVE_GAP_PREFILL = 300
LIVE_GAP_BURST_INTERVAL = 16
LIVE_GAP_AFTER_SEAL_NS = 156200
LIVE_GAP_CHURN_NS = 35e6
LIVE_GAP_TAIL_NS = 1.2e6
LIVE_GAP_JOINERS = 10

# FULL BOOK BELOW THE FIRST LOSS
# The full-book builds first lost input above about 185,000 orders, so this
# book stops at 180,000. On a full book the walk sent 1.79 M orders/s under
# the hot set and about twice that with the input idle, so a cycle of this
# book takes about 100 ms in the mix and 50 ms after it. The mix runs 195 ms
# after the build and the tail 80 ms, which holds two whole cycles after the
# one that spans the build. Joiners start at the first four interval ends and
# at the start and middle of whole cycles, ten at most, so at least eight of
# them take a cycle that ends in the run.
JOIN_BOOK = 180000
JOIN_BOOK_MESSAGES = 720000
JOIN_BOOK_CHURN = 0.1           # adds and deletes in equal parts, the rest hot amends
JOIN_BOOK_TAIL_NS = 80e6
JOIN_BOOK_JOINERS = 8


def register(gen):
    case, CaseBuilder = gen.case, gen.CaseBuilder

    def joiner_builder(name, seed, intervals, tail_ns, joiners):
        builder = CaseBuilder(name, seed, interval_cycles=intervals, tail_ns=tail_ns)
        builder.image = "upgrade"
        builder.joiners = joiners
        return builder

    @case("snap_settings", "SNAP_GROUP and SNAP_UDP_PORT written to other values on both partitions, late joiners "
          "under churn that displaces (upgrade image)")
    def snap_settings(seed=44):
        registers = []
        for partition, (group, port) in enumerate(SNAP_SETTINGS):
            registers += [(partition, SNAP_GROUP, group), (partition, SNAP_UDP_PORT, port)]
        builder = CaseBuilder("snap_settings", seed, interval_cycles=(25000, 31000), tail_ns=3e6,
                              registers=registers)
        builder.image = "upgrade"
        builder.joiners = 4
        rng = builder.rng
        for partition in (0, 1):
            traffic = builder.traffic[partition]
            flow = builder.flow(partition, levels=30)
            members = builder.flow(partition, levels=30, first_id=0)
            clusters = gen.Clusters(rng)
            components = [gen.closed_component(clusters) for _ in range(12)]

            book = flow.burst(300, add=1.0)
            for group, _, _ in components:
                book += [members.add(order) for order in group]
            traffic.send(book, per_packet=gen.random_sizes(rng, 20, 45), spacing_ns=3000)

            end = traffic.t_ns + gen.SNAPSHOT_TRAFFIC_NS
            while traffic.t_ns < end:
                messages = flow.burst(rng.randint(2, 10), add=0.4, delete=0.3)
                gen.churn_closed_group(rng, components, members, messages)
                rng.shuffle(messages)
                traffic.packet(messages, spacing_ns=rng.randrange(15000, 70000))
        return builder

    # TX RESET WITH SNAPSHOT FRAMES QUEUED
    # Late joiners can only use a cycle that starts after the book-reset
    # status, which the first cycle after the clear never does. The reset
    # therefore falls in the second cycle, and the joiners that collect it
    # must take the third. The books differ in size so that the partitions'
    # snapshot frames drift against each other and one reset can meet a frame
    # of each in the TX FIFO.
    @case("snap_tx_reset", "tx reset while a snapshot frame of each partition is in the TX FIFO, with late joiners "
          "collecting that cycle (upgrade image)")
    def snap_tx_reset(seed=45):
        builder = joiner_builder("snap_tx_reset", seed, TX_RESET_INTERVALS, TX_RESET_TAIL_NS, TX_RESET_JOINERS)
        flows = []
        for partition in (0, 1):
            flow = builder.flow(partition, levels=200)
            flows.append(flow)
            gen.rated(builder, partition, [flow.add() for _ in range(TX_RESET_BOOKS[partition])])

        # The checker must find a snapshot gap of each listed partition inside the reset
        build_end = max(traffic.t_ns for traffic in builder.traffic)
        builder.events.append({"t_ns": int(build_end + TX_RESET_AFTER_BUILD_NS), "type": "reset", "domain": "tx",
                               "for_ns": TX_RESET_HOLD_NS, "snapshot_loss": [0, 1]})
        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update(gen.settled_expect(flows))
        return builder

    def light_churn(builder, partition, flow, until_ns):
        traffic = builder.traffic[partition]
        rng = builder.rng
        while traffic.t_ns < until_ns:
            messages = flow.burst(rng.randint(2, 8), add=0.4, delete=0.3)
            traffic.packet(messages, spacing_ns=rng.randrange(40000, 80000))

    def gap_builder(name, seed, joiners, after_seal_ns, churn_ns, tail_ns, prefill=0, burst_interval=0):
        """Rated adds in one timer interval, a tx reset in their flush, then churn.

        The adds fill the given timer interval, counted from the first seal.
        With a prefill, that many adds and light churn come before it.
        """
        builder = joiner_builder(name, seed, GAP_JOIN_INTERVALS, tail_ns, joiners)
        period = gen.interval_ns(GAP_JOIN_INTERVALS[0])
        flows = []
        for partition, size in enumerate(GAP_JOIN_BOOKS):
            flow = builder.flow(partition, levels=200)
            flows.append(flow)
            opening = gen.first_seal_ns(builder, partition) + burst_interval * period
            if prefill:
                gen.rated(builder, partition, [flow.add() for _ in range(prefill)])
                light_churn(builder, partition, flow, opening)
            builder.traffic[partition].t_ns = gen.interval_start(builder, partition, opening)
            gen.rated(builder, partition, [flow.add() for _ in range(size)])

        # The checker must find a conflated gap of each listed partition inside the reset
        seal = max(gen.first_seal_ns(builder, partition) for partition in (0, 1)) + (burst_interval + 1) * period
        builder.events.append({"t_ns": int(seal + after_seal_ns - gen.SPI_WRITE_NS), "type": "reset",
                               "domain": "tx", "for_ns": GAP_JOIN_HOLD_NS, "conflated_loss": [0, 1]})

        for partition in (0, 1):
            gen.settle(builder, partition, intervals=1)
            gen.rated(builder, partition, flows[partition].burst(900, add=0.2, delete=0.4))
            light_churn(builder, partition, flows[partition], builder.start_ns + churn_ns)
        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update(gen.settled_expect(flows))
        return builder

    # TX RESET GAP FOLLOWED BY WHOLE CYCLES
    # The gap falls in cycle 0, whose start tag lies before the book-reset
    # status, so every joiner takes cycle 1 or 2 and is judged against the
    # full book. Joiners that started before the gap start again at the
    # missing number. The joiner that starts at cycle 2's start cannot finish
    # in the run. Light churn goes on through both cycles, so that joiners
    # replay buffered messages and the walk meets pending orders.
    @case("snap_gap_join", "tx reset during the flush of one interval on both partitions, cutting conflated frames, "
          "then late joiners that take the cycles after the gap (upgrade image)")
    def snap_gap_join(seed=46):
        return gap_builder("snap_gap_join", seed, GAP_JOIN_JOINERS, GAP_JOIN_AFTER_SEAL_NS, GAP_JOIN_CHURN_NS,
                           GAP_JOIN_TAIL_NS)

    # TX RESET GAP WITH LIVE JOINERS
    # Seven of the ten joiners have taken cycle 1 when the reset cuts the
    # flush of the burst in cycle 2, so they are live and must start again.
    # All ten take cycle 3, and cycle 4 follows whole.
    @case("snap_live_gap", "tx reset cutting conflated frames on both partitions after late joiners have gone live, "
          "then two whole snapshot cycles (upgrade image)")
    def snap_live_gap(seed=47):
        return gap_builder("snap_live_gap", seed, LIVE_GAP_JOINERS, LIVE_GAP_AFTER_SEAL_NS, LIVE_GAP_CHURN_NS,
                           LIVE_GAP_TAIL_NS, prefill=LIVE_GAP_PREFILL, burst_interval=LIVE_GAP_BURST_INTERVAL)

    # RATED INPUT ON A FULL BOOK
    # Each mix of the full-length runs, after a book of about 200,000 orders.

    def build_book(builder, partition, flow, count=BOOK):
        traffic = builder.traffic[partition]
        sample = traffic.frame_bytes(0, gen.feed.feed_payload(0, gen.RATED_PACKET, 1, 0,
                                                              [gen.feed.full_add(1, 0, 1, 1)] * gen.RATED_PACKET))
        spacing = gen.RATED_PACKET * 1e9 / BUILD_RATE - gen.wire_ns(len(sample))
        traffic.send([flow.add() for _ in range(count)], per_packet=gen.RATED_PACKET, spacing_ns=spacing)

    def full_book(name, seed, registers=(), tail_ns=25e6):
        builder = CaseBuilder(name, seed, interval_cycles=(900000, 900000), registers=registers, tail_ns=tail_ns)
        builder.image = "upgrade"
        return builder

    def book_mix(name, seed, weights, count, book=BOOK):
        builder = full_book(name, seed)
        for partition in (0, 1):
            flow = builder.flow(partition, levels=200)
            build_book(builder, partition, flow, book)
            gen.rated(builder, partition, flow.burst(count, **weights))
        return builder

    @case("snap_book_churn", "add and delete churn at the rated input on 200,000 orders (upgrade image)", kind="full")
    def snap_book_churn(seed=121):
        return book_mix("snap_book_churn", seed, {"add": 0.5, "delete": 0.5}, 220000)

    @case("snap_book_amend", "amend-heavy mix at the rated input on 200,000 orders (upgrade image)", kind="full")
    def snap_book_amend(seed=122):
        return book_mix("snap_book_amend", seed, {"add": 0.15, "delete": 0.15}, 220000)

    @case("snap_book_build", "book build at the rated input from 80,000 to about 200,000 orders (upgrade image)",
          kind="full")
    def snap_book_build(seed=123):
        return book_mix("snap_book_build", seed, {"add": 0.8, "delete": 0.1}, 170000, book=80000)

    @case("snap_book_hot_reprice", "a hot set of 500 orders re-priced across levels at the rated input on 200,000 "
          "orders, long enough for two snapshot cycles (upgrade image)", kind="full")
    def snap_book_hot_reprice(seed=127):
        builder = full_book("snap_book_hot_reprice", seed)
        for partition in (0, 1):
            flow = builder.flow(partition, levels=200)
            build_book(builder, partition, flow)
            hot = builder.rng.sample(flow.ids, 500)
            messages = []
            for _ in range(480000):
                order = builder.rng.choice(hot)
                messages.append(flow.amend(order, price=flow.price(flow.live[order][0]), qty=flow.qty()))
            gen.rated(builder, partition, messages)
        return builder

    @case("snap_book_churn_drift", "churn that conflates nothing at the rated input on 200,000 orders, input 200 ppm "
          "faster than the output (upgrade image)", kind="full")
    def snap_book_churn_drift(seed=128):
        builder = full_book("snap_book_churn_drift", seed,
                            registers=[(0, PENDING_CAP, 100000), (1, PENDING_CAP, 100000)])
        builder.ppm = {"p0a": 200, "p0b": -100, "p1a": -100, "p1b": 200}
        for partition in (0, 1):
            flow = builder.flow(partition, levels=200)
            build_book(builder, partition, flow)

            # Deletes take the oldest orders of the book, so nothing conflates
            oldest = iter(list(flow.ids))
            messages = []
            for _ in range(220000):
                if flow.rng.random() < 0.5:
                    messages.append(flow.delete(next(oldest)))
                else:
                    messages.append(flow.add())
            gen.rated(builder, partition, messages)

            for frames in builder.traffic[partition].frames:
                frames[:] = [(int(builder.start_ns + (t_ns - builder.start_ns) / (1 + 200e-6)) - 16, flags, data)
                             for t_ns, flags, data in frames]
        return builder

    @case("snap_book_join", "late joiners on a book of 180,000 orders, below the first loss of input, under hot "
          "repricing with light churn at the rated input (upgrade image)", kind="full")
    def snap_book_join(seed=129):
        builder = full_book("snap_book_join", seed, tail_ns=JOIN_BOOK_TAIL_NS)
        builder.joiners = JOIN_BOOK_JOINERS
        rng = builder.rng
        for partition in (0, 1):
            flow = builder.flow(partition, levels=200)
            build_book(builder, partition, flow, JOIN_BOOK)
            hot = rng.sample(flow.ids, 500)
            kept = set(hot)
            messages = []
            for _ in range(JOIN_BOOK_MESSAGES):
                roll = rng.random()
                if roll < JOIN_BOOK_CHURN / 2:
                    messages.append(flow.add())
                elif roll < JOIN_BOOK_CHURN:
                    order = flow.pick()
                    while order in kept:
                        order = flow.pick()
                    messages.append(flow.delete(order))
                else:
                    order = rng.choice(hot)
                    messages.append(flow.amend(order, price=flow.price(flow.live[order][0]), qty=flow.qty()))
            gen.rated(builder, partition, messages)
        builder.expect.update(gen.LINES_CLEAN)
        return builder
