def register(gen):
    """Directed cases of the pipeline review (PR rows), of the pipeline model's counterexamples and of link
    supervision (L rows)."""

    # BUCKET STRUCTURES
    # An ID is built from its primary bucket and remainder. The alternate
    # offset is linear in the remainder, so r and r ^ 0x7FFF share it, and
    # the offset of r ^ s is the XOR of the two offsets.

    def identifier(bucket, remainder):
        return gen.unpermute((bucket << 15) | remainder)

    def offset(remainder):
        return gen.alternate_offset(remainder)

    def remainder(rng):
        """A remainder whose offset is not the special value taken for a zero sum."""
        while True:
            value = rng.randrange(1, 0x7FFF)
            if offset(value) != 1:
                return value

    def placed(order, primary, alternate):
        found = gen.buckets(order)[:2]
        if found != (primary, alternate):
            raise RuntimeError("review cases: ID %d lies in buckets %s, planned %s"
                               % (order, found, (primary, alternate)))
        return order

    def claimed_pair(clusters):
        """An unused bucket pair and a remainder whose alternate offset joins it."""
        rng = clusters.rng
        while True:
            primary = rng.randrange(gen.BUCKETS)
            value = remainder(rng)
            alternate = primary ^ offset(value)
            if clusters.claim(primary, alternate):
                return primary, value, alternate

    def closed_pair(clusters):
        """Two buckets and the four IDs whose both buckets are that pair."""
        primary, value, alternate = claimed_pair(clusters)
        members = [placed(identifier(primary, value), primary, alternate),
                   placed(identifier(primary, value ^ 0x7FFF), primary, alternate),
                   placed(identifier(alternate, value), alternate, primary),
                   placed(identifier(alternate, value ^ 0x7FFF), alternate, primary)]
        return primary, alternate, members

    def blocker(clusters, bucket):
        """An ID with the given primary bucket and an empty alternate of its own.

        An insert takes the less full bucket of its pair, so an ID enters a
        bucket that already holds an entry only when its other bucket holds
        one too. A blocker provides that entry and leaves a free slot.
        """
        rng = clusters.rng
        while True:
            value = remainder(rng)
            spare = bucket ^ offset(value)
            if clusters.claim(spare):
                return placed(identifier(bucket, value), bucket, spare)

    def movable_head(clusters):
        """A full bucket pair in which only one entry can move, into a bucket with room.

        Three fillers take both buckets of the pair as their own, so none of them
        can leave it. The target shares the primary bucket and has a bucket of
        its own that holds a blocker, so the target is placed beside the filler
        and an add of the newcomer moves exactly the target.
        """
        rng = clusters.rng
        while True:
            primary = rng.randrange(gen.BUCKETS)
            value, own = remainder(rng), remainder(rng)
            alternate = primary ^ offset(value)
            spare = primary ^ offset(own)
            if own not in (value, value ^ 0x7FFF) and len({primary, alternate, spare}) == 3 and \
                    clusters.claim(primary, alternate, spare):
                break
        fillers = [placed(identifier(primary, value ^ 0x7FFF), primary, alternate),
                   placed(identifier(alternate, value), alternate, primary),
                   placed(identifier(alternate, value ^ 0x7FFF), alternate, primary)]
        target = placed(identifier(primary, own), primary, spare)
        newcomer = placed(identifier(primary, value), primary, alternate)
        return [blocker(clusters, spare)] + fillers, target, newcomer

    def chain(clusters):
        """Buckets P, A, B1, B2 and B3 through which a walk has one path.

        The four entries of the newcomer's pair P, A all have B1 as their other
        bucket, B1's two entries have B2, and B2's two have B3, which holds one
        blocker. The three wide steps read B1 and B2 only and find them full,
        so the walk follows the single path P or A, B1, B2, B3 and makes three
        moves. The lookup entries fill P and A only while B1 holds a second
        blocker, which is deleted before B1 is filled.
        """
        rng = clusters.rng
        while True:
            primary = rng.randrange(gen.BUCKETS)
            own, first, second, third = (remainder(rng) for _ in range(4))
            across = own ^ first
            if across in (0, 0x7FFF) or offset(across) != offset(own) ^ offset(first):
                continue
            alternate = primary ^ offset(own)
            b1 = primary ^ offset(first)
            b2 = b1 ^ offset(second)
            b3 = b2 ^ offset(third)
            if len({primary, alternate, b1, b2, b3}) == 5 and clusters.claim(primary, alternate, b1, b2, b3):
                break
        lookup = [placed(identifier(primary, first), primary, b1),
                  placed(identifier(primary, first ^ 0x7FFF), primary, b1),
                  placed(identifier(alternate, across), alternate, b1),
                  placed(identifier(alternate, across ^ 0x7FFF), alternate, b1)]
        near = [placed(identifier(b1, second), b1, b2), placed(identifier(b1, second ^ 0x7FFF), b1, b2)]
        far = [placed(identifier(b2, third), b2, b3), placed(identifier(b2, third ^ 0x7FFF), b2, b3)]
        newcomer = placed(identifier(primary, own), primary, alternate)
        blockers = (blocker(clusters, b1), blocker(clusters, b3))
        return lookup, near, far, newcomer, blockers

    def add(flow, order, side=None, index=None):
        side = flow.rng.randrange(2) if side is None else side
        price = flow.price(side) if index is None else gen.level_price(flow.config, side, index)
        return flow.add(order, side, price, flow.rng.randint(50, 500))

    def keep_place(flow, order):
        _, price, qty = flow.live[order]
        return flow.amend(order, price, qty - 1)

    # PR4: A MOVE OF A SEALED HEAD AFTER A POP
    # A tx reset that starts with the TX FIFOs empty holds the packetizer, so
    # the flush stops after a few records with the next one as the list head
    # and its prev still naming the slot just popped. Every record of the
    # level is then moved in turn, so whichever one is the head is moved.
    # On p0 the level holds adds, which the pop leaves in place. On p1 it
    # holds deletes, whose slots the pop frees, and before each move an add
    # takes the slot of the record popped before it if that slot is free.
    # That add has a blocker in its own bucket, so it takes the freed slot
    # beside one filler and goes to its own bucket when there is none.

    @gen.case("pr4_head_move", "records of a sealed level moved while a tx reset holds the flush "
              "between two of its pops, the popped slots left in place or taken by a later add")
    def pr4_head_move(seed=50):
        size = 40
        builder = gen.CaseBuilder("pr4_head_move", seed, interval_cycles=(gen.SLOW_INTERVAL, gen.SLOW_INTERVAL),
                                  registers=[(partition, offset_register, value) for partition in (0, 1)
                                             for offset_register, value in ((gen.PENDING_CAP, size),
                                                                            (gen.MAX_MSGS, 1))],
                                  tail_ns=400000)
        flows, pendings, plans = [], [], []
        for partition in (0, 1):
            flow = builder.flow(partition)
            flows.append(flow)
            traffic = builder.traffic[partition]
            pending = gen.PendingCount(builder.configs[partition])
            pendings.append(pending)
            clusters = gen.Clusters(builder.rng)
            plan = [movable_head(clusters) for _ in range(size)]
            reusers = [blocker(clusters, gen.buckets(target)[0]) for _, target, _ in plan]
            plans.append((plan, reusers))

            # The pairs are built and flushed clean, on p1 with the records to be deleted
            # after the filler that shares their bucket
            build = []
            for (fillers, target, _), reuse in zip(plan, reusers):
                build += [add(flow, order) for order in fillers]
                if partition == 1:
                    build.append(add(flow, target, 1, 300))
                    build.append(add(flow, blocker(clusters, gen.buckets(reuse)[1])))
            for _ in range(len(build) // size):
                gen.capped_batch(traffic, pending, lambda: build.pop(0), idle_ns=120000)
            if build:
                raise RuntimeError("pr4_head_move: orders left after the build")

        # One reset for both partitions, asserted before either seals the level
        reset_ns = max(traffic.t_ns for traffic in builder.traffic) + 60000
        hold_ns = 250000
        builder.events.append({"t_ns": int(reset_ns), "type": "reset", "domain": "tx", "for_ns": hold_ns})
        asserted = reset_ns + gen.SPI_WRITE_NS

        for partition in (0, 1):
            flow, traffic, pending = flows[partition], builder.traffic[partition], pendings[partition]
            plan, reusers = plans[partition]
            targets = [target for _, target, _ in plan]
            if partition == 0:
                level = [add(flow, target, 0, 300) for target in targets]
            else:
                # A delete goes to the head of its level, so the last one sent is popped first
                level = [flow.delete(target) for target in reversed(targets)]
            for message in level[:-1]:
                if pending.note(message):
                    raise RuntimeError("pr4_head_move: the cap falls inside the level")
            if not pending.note(level[-1]):
                raise RuntimeError("pr4_head_move: the cap does not fall on the last record")
            traffic.t_ns = reset_ns - 40000
            traffic.packet(level[:-1])
            traffic.t_ns = asserted + 5000
            traffic.packet(level[-1:])

            # In pop order, so that each target is moved once whatever the flush has reached
            traffic.idle(20000)
            moves = []
            for (_, _, newcomer), reuse in zip(plan, reusers):
                if partition == 1:
                    moves.append(add(flow, reuse, 0))
                moves.append(add(flow, newcomer, 0))
            traffic.send(moves)
            if traffic.t_ns > asserted + hold_ns - 100000:
                raise RuntimeError("pr4_head_move: the moves may outlast the tx reset")

            # On p1 the adds pass the cap while the flush is held, and when they seal
            # depends on when it ends, so only p0's intervals are counted
            builder.expect["p%d.moves" % partition] = size
            if partition == 0:
                builder.expect["p0.intervals"] = pending.boundaries + 1
        builder.expect.update(gen.settled_expect(flows))
        builder.expect.update({"stash_peak": 0, "insert_stalls": 0})
        return builder

    # PR5: LIST NEIGHBOURS ON ONE WALK PATH
    # The single path moves its far entry first. When the entry before it on
    # the path is its list neighbour, that neighbour's link is patched in the
    # SRAM while the walk still holds an older copy of it.

    @gen.case("pr5_path_neighbours", "walks along a single path of three moves whose entries are "
              "list neighbours, packed with the add and apart")
    def pr5_path_neighbours(seed=51):
        builder = gen.CaseBuilder("pr5_path_neighbours", seed, interval_cycles=(30000, 32000))
        flows = []
        patterns = ((0, 2, 1, 3), (2, 0, 3, 1), (0, 2, 3, 1), (2, 1, 3, 0))
        for partition in (0, 1):
            flow = builder.flow(partition)
            flows.append(flow)
            traffic = builder.traffic[partition]
            clusters = gen.Clusters(builder.rng)
            instances = [chain(clusters) for _ in range(16)]

            # The pair entries are clean before the walks, and B1 is empty again
            traffic.t_ns = gen.interval_start(builder, partition, traffic.t_ns)
            traffic.send([add(flow, order) for lookup, _, _, _, blockers in instances
                          for order in list(blockers) + lookup], spacing_ns=2000)
            traffic.send([flow.delete(blockers[0]) for _, _, _, _, blockers in instances], spacing_ns=2000)
            gen.settle(builder, partition)

            # Each list is one level mixing the B1 and B2 entries, so that for most
            # of the path's four choices of a B1 and a B2 entry the two are neighbours.
            # Every pattern lists a B2 entry before the second B1 entry, which enters
            # a bucket that holds one entry only if B2 holds one too.
            for number, (_, near, far, newcomer, _) in enumerate(instances):
                side = number % 2
                entries = near + far
                order_list = [entries[position] for position in patterns[number % len(patterns)]]
                listed = [add(flow, order, side, 60 + number) for order in order_list]
                walk = [add(flow, newcomer, 1 - side)]
                if number % 4 < 2:
                    traffic.packet(listed + walk, spacing_ns=3000)
                else:
                    traffic.packet(listed, spacing_ns=2000)
                    traffic.packet(walk, spacing_ns=4000)
                if number % 8 == 7:
                    gen.settle(builder, partition, intervals=1)
            builder.expect["p%d.moves" % partition] = 3 * len(instances)
        builder.expect.update(gen.settled_expect(flows))
        builder.expect.update({"stash_peak": 0, "insert_stalls": 0})
        return builder

    # PR6: A WRITE WAITING AT THE PORT AND A NEW READ OF ITS BUCKET
    # Closed bucket pairs: only four IDs map to a pair, so no insert ever
    # displaces. Two IDs of one primary bucket are added five messages apart,
    # and with a full window the second enters lookahead when the first
    # leaves execute. The first add opens a level of its own, so its record
    # write is its last request and may still wait at the port then. The
    # messages between move pending records from level to level, about 19
    # words each, so that the bus rather than execute sets the pace. A read
    # that overtook the record write would put both orders in one slot.

    @gen.case("pr6_port_race", "adds of two IDs of one bucket five messages apart on closed bucket pairs, "
              "between moves of pending records and after a link patched twice")
    def pr6_port_race(seed=52):
        builder = gen.CaseBuilder("pr6_port_race", seed, interval_cycles=(30000, 30000))
        flows = []
        for partition in (0, 1):
            flow = builder.flow(partition, levels=4)
            flows.append(flow)
            traffic = builder.traffic[partition]
            clusters = gen.Clusters(builder.rng)
            pairs = [closed_pair(clusters)[2] for _ in range(75)]
            movers = [clusters.random_id() for _ in range(40)]
            levels = iter(range(100, 4000))

            def race(first, start, count):
                """Blocks of an opening add, four moves and the add of the same bucket.

                Just before the opening add, the tail of a two-record level is
                moved to its tail again, which patches one link twice, so the
                controller holds its queue while the add posts its write.
                """
                block = pairs[start:start + count]
                holders = [(clusters.random_id(), clusters.random_id(), next(levels)) for _ in block]
                messages = []
                for low, high, level in holders:
                    messages += [add(flow, low, 0, level), add(flow, high, 0, level)]
                for members, (_, high, _) in zip(block, holders):
                    _, price, qty = flow.live[high]
                    messages.append(flow.amend(high, price, qty + 1))
                    messages.append(add(flow, members[first], flow.rng.randrange(2), next(levels)))
                    for order in flow.rng.sample(movers, 4):
                        price = gen.level_price(flow.config, flow.live[order][0], flow.rng.randrange(20, 24))
                        messages.append(flow.amend(order, price=price))
                    messages.append(add(flow, members[first + 1]))
                return messages

            traffic.send([add(flow, order, number % 2, 20 + number % 4) for number, order in enumerate(movers)] +
                         race(0, 0, 35))
            for first, start, count in ((0, 35, 40), (2, 0, 38), (2, 38, 37)):
                gen.settle(builder, partition, intervals=1)
                traffic.send(race(first, start, count))
            for first in (0, 2):
                gen.settle(builder, partition, intervals=2)
                traffic.send([flow.delete(members[number]) for members in pairs for number in (first, first + 1)])
                gen.settle(builder, partition, intervals=1)
                traffic.send(race(first, 0, 38))
                gen.settle(builder, partition, intervals=1)
                traffic.send(race(first, 38, 37))
        builder.expect = gen.settled_expect(flows)
        builder.expect.update({"moves": 0, "stash_peak": 0, "insert_stalls": 0})
        return builder

    # PR9: CORRECTED ERRORS IN WORDS 1 TO 3 UNDER A SHORT WRITE
    # Each order has its own bucket pair, so it sits in way 0 of its primary
    # bucket. A single-bit error is put in word 1, 2 or 3 before an operation
    # whose own write leaves that word alone, and a second error in another
    # word afterwards. Only a write-back of the whole slot keeps the second
    # error single.

    @gen.case("pr9_word_flip", "single-bit errors in words 1 to 3 met by a flush pop, an amend of a pending "
              "record and a delete of a pending reduce, then a second error in the same slot")
    def pr9_word_flip(seed=53):
        builder = gen.CaseBuilder("pr9_word_flip", seed, interval_cycles=(30000, 30000))
        instances = [("pop", 1), ("pop", 2), ("pop", 3), ("amend", 1), ("amend", 3),
                     ("delete", 1), ("delete", 2), ("delete", 3)]
        second_word = {1: 2, 2: 3, 3: 1}
        flows = []
        for partition in (0, 1):
            flow = builder.flow(partition)
            flows.append(flow)
            traffic = builder.traffic[partition]
            clusters = gen.Clusters(builder.rng)
            orders = [clusters.random_id() for _ in instances]

            def flip(order, word, bit):
                # Every flip gets a time of its own, as every one is a correction of its own
                slot = gen.buckets(order)[0] << 1
                builder.events.append({"t_ns": int(traffic.t_ns), "type": "sram_flip", "sram": partition,
                                       "word": gen.sram_word(slot, word), "bit": bit})
                traffic.idle(500)

            def placed_add(number, order):
                return add(flow, order, number % 2, 200 + number)

            traffic.t_ns = gen.interval_start(builder, partition, traffic.t_ns)
            traffic.packet([placed_add(number, order) for number, ((kind, _), order)
                            in enumerate(zip(instances, orders)) if kind == "delete"])
            gen.settle(builder, partition)

            # Adds, and pending reduces of the clean orders
            first = []
            for number, ((kind, _), order) in enumerate(zip(instances, orders)):
                first.append(keep_place(flow, order) if kind == "delete" else placed_add(number, order))
            traffic.packet(first)
            traffic.idle(10000)
            for (kind, word), order in zip(instances, orders):
                flip(order, word, 4)
            traffic.idle(10000)

            # Amends keeping place (words 0 and 2 written) and deletes of reduces (word 0 written)
            traffic.packet([keep_place(flow, order) if kind == "amend" else flow.delete(order)
                            for (kind, _), order in zip(instances, orders) if kind != "pop"])
            traffic.idle(10000)
            for (kind, word), order in zip(instances, orders):
                if kind != "pop":
                    flip(order, second_word[word], 22)

            # The seal's flush pops every record, the pop kind with its first error
            gen.settle(builder, partition, intervals=1)
            for (kind, word), order in zip(instances, orders):
                if kind == "pop":
                    flip(order, second_word[word], 22)
            traffic.idle(10000)
            traffic.packet([keep_place(flow, order) for (kind, _), order in zip(instances, orders) if kind == "pop"])
        builder.expect = gen.settled_expect(flows)
        del builder.expect["ecc_corrected"]
        for partition in (0, 1):
            builder.expect["p%d.ecc_corrected" % partition] = 2 * len(instances)
        return builder

    # PR10: A NEIGHBOUR'S TAG THAT FAKES THE ORDER IN ITS PRIMARY BUCKET
    # A and B share the remainder r and the bucket pair P, Q, where P is A's
    # primary bucket and Q is B's. B is placed in P and A in Q, each in its
    # alternate bucket with the bucket bit set. A flip of that bit in B's
    # word 0 makes B's raw tag equal to A's primary key, so lookahead
    # completes B and skips Q. Only a full read of the four slots then finds
    # A. Blockers set the fill of P and Q so that the less full placement
    # puts B and A there, with B alone in P, beside a filler or behind one.

    def fake_pair(clusters):
        primary, value, alternate = claimed_pair(clusters)
        order = placed(identifier(primary, value), primary, alternate)
        neighbour = placed(identifier(alternate, value), alternate, primary)
        return order, neighbour

    @gen.case("pr10_fake_primary", "a flipped bucket bit in a neighbour's tag showing an order in its primary "
              "bucket while it sits in the alternate, met by a delete, amends and a repeated add of the order")
    def pr10_fake_primary(seed=59):
        cap = 64
        builder = gen.CaseBuilder("pr10_fake_primary", seed,
                                  interval_cycles=(gen.SLOW_INTERVAL, gen.SLOW_INTERVAL),
                                  registers=[(partition, gen.PENDING_CAP, cap) for partition in (0, 1)],
                                  tail_ns=200000)
        bucket_bit = 20                 # key[15] in word 0
        kinds = ("delete", "reduce", "move", "add")
        shapes = ("alone", "beside", "behind")
        planned_ways = {"alone": (0, 0), "beside": (0, 1), "behind": (1, 1)}     # B in P, A in Q
        flows = []
        for partition in (0, 1):
            flow = builder.flow(partition)
            flows.append(flow)
            traffic = builder.traffic[partition]
            pending = gen.PendingCount(builder.configs[partition])
            clusters = gen.Clusters(builder.rng)
            fill = gen.Occupancy()
            plan = [(kind, state) for state in ("clean", "pending") for kind in kinds]
            instances = [(kind, shapes[(number + partition) % len(shapes)], state)
                         for number, (kind, state) in enumerate(plan)]

            def add_held(order):
                fill.follow(order, True)
                return add(flow, order)

            def vanish(order):
                fill.follow(order, False)
                return flow.delete(order)

            def layout(shape, order, neighbour):
                """Messages that put the neighbour in P and leave Q less full than P."""
                primary, alternate, _ = gen.buckets(order)
                if shape == "alone":
                    spare = clusters.blocker(alternate)
                    return [add_held(spare), add_held(neighbour), vanish(spare)]
                if shape == "beside":
                    spare = clusters.blocker(alternate)
                    filler = clusters.blocker(primary)
                    under = clusters.blocker(gen.buckets(filler)[1])
                    return [add_held(spare), add_held(neighbour), add_held(under), add_held(filler)]
                filler = clusters.blocker(primary)
                first = clusters.blocker(alternate)
                second = clusters.blocker(alternate)
                under = clusters.blocker(gen.buckets(second)[1])
                return [add_held(filler), add_held(first), add_held(under), add_held(second),
                        add_held(neighbour), vanish(second)]

            def check_layout(shape, order, neighbour):
                primary, alternate, _ = gen.buckets(order)
                found = ((fill.home[neighbour], fill.way[neighbour]), (fill.home[order], fill.way[order]))
                ways = planned_ways[shape]
                if found != ((primary, ways[0]), (alternate, ways[1])):
                    raise RuntimeError("pr10_fake_primary: IDs %d and %d placed in %s, planned %s"
                                       % (neighbour, order, found, ((primary, ways[0]), (alternate, ways[1]))))

            def single(message):
                # A boundary inside a sequence would seal a pending order before its message
                if pending.note(message):
                    raise RuntimeError("pr10_fake_primary: the cap falls inside a flip sequence")
                traffic.packet([message])
                traffic.idle(10000)

            # Layouts, flushed clean, with the orders of the clean instances
            pairs = [fake_pair(clusters) for _ in instances]
            build = []
            for (kind, shape, state), (order, neighbour) in zip(instances, pairs):
                build += layout(shape, order, neighbour)
                if state == "clean":
                    build.append(add_held(order))
                    check_layout(shape, order, neighbour)
            gen.capped_batch(traffic, pending, lambda: build.pop(0) if build else add(flow, clusters.random_id()))
            if build:
                raise RuntimeError("pr10_fake_primary: the cap falls inside the layouts")

            # Orders of the pending instances as open adds
            opening = []
            for (kind, shape, state), (order, neighbour) in zip(instances, pairs):
                if state == "pending":
                    opening.append(add_held(order))
                    check_layout(shape, order, neighbour)
            for message in opening:
                if pending.note(message):
                    raise RuntimeError("pr10_fake_primary: the cap falls among the open adds")
            traffic.packet(opening)
            traffic.idle(20000)

            # One flip of B's bucket bit, then a message on A
            for number, ((kind, shape, state), (order, neighbour)) in enumerate(zip(instances, pairs)):
                slot = (fill.home[neighbour] << 1) | fill.way[neighbour]
                builder.events.append({"t_ns": int(traffic.t_ns), "type": "sram_flip", "sram": partition,
                                       "word": gen.sram_word(slot, 0), "bit": bucket_bit})
                traffic.idle(10000)
                side, price, qty = flow.live[order]
                if kind == "delete":
                    single(flow.delete(order))
                elif kind == "reduce":
                    single(keep_place(flow, order))
                elif kind == "move":
                    single(flow.amend(order, gen.level_price(flow.config, side, 300 + number), qty + 1))
                else:
                    single(gen.feed.full_add(order, side, price, qty))
            gen.capped_batch(traffic, pending, lambda: add(flow, clusters.random_id()))
            builder.expect["p%d.ecc_corrected" % partition] = len(instances)
            builder.expect["p%d.protocol_errors" % partition] = pending.engine.counters["protocol_errors"]
            builder.expect["p%d.intervals" % partition] = pending.boundaries
            builder.expect["p%d.moves" % partition] = fill.moves
        settled = gen.settled_expect(flows)
        del settled["ecc_corrected"], settled["protocol_errors"]
        builder.expect.update(settled)
        builder.expect.update({"stash_peak": 0, "insert_stalls": 0})
        return builder

    # FLUSH POP AND THE MESSAGE AT THE HEAD OF THE WINDOW
    # Order A is alone on its level, which the flush reaches first or after
    # one single record on a better level. The message on A, or an add of
    # A's bucket-pair partner, is one of eleven messages after the cap-th
    # record, 0 to 8 places in, so that the pop of A is decided before it,
    # while it waits at the head of the window, while it is read further
    # back, or after it. A message deciding from a read older than the pop
    # hides a record that has already been published, and the hidden entry
    # keeps its slot for good.

    def changed(flow, order, kind, index):
        if kind == "move":
            return flow.amend(order, price=gen.level_price(flow.config, flow.live[order][0], index))
        if kind == "reduce":
            return keep_place(flow, order)
        if kind == "delete":
            return flow.delete(order)
        return add(flow, gen.same_pair_partner(order), 0, index)

    @gen.case("pop_head_race", "a flush pop of an order alone on its level met by an amend, a delete or an add "
              "into its bucket pair sent 0 to 8 messages after the boundary")
    def pop_head_race(seed=57):
        cap = 24
        builder = gen.CaseBuilder("pop_head_race", seed, interval_cycles=(gen.SLOW_INTERVAL, gen.SLOW_INTERVAL),
                                  registers=[(partition, gen.PENDING_CAP, cap) for partition in (0, 1)],
                                  tail_ns=300000)
        passes = (("move", "add"), ("delete", "reduce"))
        flows = []
        for partition in (0, 1):
            flow = builder.flow(partition)
            flows.append(flow)
            traffic = builder.traffic[partition]
            pending = gen.PendingCount(builder.configs[partition])
            clusters = gen.Clusters(builder.rng)

            def filler():
                return add(flow, clusters.random_id(), 1)

            def fillers(count, paired):
                """Adds, or adds each followed by an amend of the same order, whose read at execute
                leaves time for the reads of the message behind it."""
                messages = []
                for place in range(count):
                    if paired and place % 2:
                        messages.append(flow.amend(order, price=flow.price(1)))
                    else:
                        order = clusters.random_id()
                        messages.append(add(flow, order, 1))
                return messages

            # The first interval also carries the book-reset status
            gen.capped_batch(traffic, pending, filler, idle_ns=40000)

            # Each round's levels are better than the last round's, so that the
            # records the earlier rounds leave pending are flushed after them
            number = 0
            for kind in passes[partition]:
                for paired, lead, distance in [(paired, lead, distance) for paired in (False, True)
                                               for lead in (0, 1) for distance in range(9)]:
                    target = clusters.random_id()
                    level = 1000 - 5 * number
                    opening = [add(flow, clusters.random_id(), 0, level - 1 - step) for step in range(lead)]
                    opening.append(add(flow, target, 0, level))

                    def first_then_fill():
                        return opening.pop(0) if opening else filler()

                    def after():
                        race = changed(flow, target, kind, 2000 + number)
                        return fillers(distance, paired) + [race] + fillers(10 - distance, paired)

                    gen.capped_batch(traffic, pending, first_then_fill, after=after, idle_ns=40000)
                    number += 1
            gen.capped_batch(traffic, pending, filler, idle_ns=40000)
            builder.expect["p%d.intervals" % partition] = pending.boundaries
            builder.expect["p%d.pressure" % partition] = pending.boundaries
        builder.expect.update(gen.settled_expect(flows))
        builder.expect.update({"moves": 0, "stash_peak": 0, "insert_stalls": 0})
        return builder

    # A MESSAGE STALLED FOR SPACE WHILE THE FLUSH FREES IT
    # A, B and C are three of the four IDs of a closed bucket pair. A and B
    # are added last before the cap, behind about two hundred better-priced
    # records, and the next interval opens with a change of each and an add
    # of C. Each change hides its sealed record in place and puts the new
    # record in a free slot of the pair, which then holds two hidden entries
    # and two open records and no clean order, so C finds no slot and no
    # path and stalls. Only the pop of A's hidden entry, about 70 us later,
    # frees a slot. Two packets behind C wait for it in the window and the
    # RX FIFOs.

    @gen.case("stall_pop_lane", "an add stalled for space in a full bucket pair of hidden entries and open records "
              "until the flush pops a hidden entry, with input waiting behind it")
    def stall_pop_lane(seed=58):
        cap = 240
        builder = gen.CaseBuilder("stall_pop_lane", seed, interval_cycles=(gen.SLOW_INTERVAL, gen.SLOW_INTERVAL),
                                  registers=[(partition, gen.PENDING_CAP, cap) for partition in (0, 1)],
                                  tail_ns=300000)
        changes = ((("move", "move"), ("reduce", "reduce")), (("delete", "delete"), ("move", "delete")))
        flows = []
        for partition in (0, 1):
            flow = builder.flow(partition)
            flows.append(flow)
            traffic = builder.traffic[partition]
            pending = gen.PendingCount(builder.configs[partition])
            clusters = gen.Clusters(builder.rng)
            rng = builder.rng

            def filler(side=1, index=None):
                return add(flow, clusters.random_id(), side, index)

            gen.capped_batch(traffic, pending, filler, idle_ns=40000)

            for number, kinds in enumerate(changes[partition]):
                _, _, members = closed_pair(clusters)
                first, second, newcomer = members[:3]

                # Better-priced records up to the cap, then A and B
                batch = []
                while len(pending.engine.pending) < cap - 2:
                    batch.append(filler(0, rng.randrange(10, 60)))
                    if pending.note(batch[-1]):
                        raise RuntimeError("stall_pop_lane: the cap falls among the better-priced records")
                batch += [add(flow, first, 0, 500 + number), add(flow, second, 0, 500 + number)]
                if pending.note(batch[-2]) or not pending.note(batch[-1]):
                    raise RuntimeError("stall_pop_lane: the cap does not fall on B")

                opening = [changed(flow, first, kinds[0], 600 + number),
                           changed(flow, second, kinds[1], 600 + number),
                           add(flow, newcomer, 0, 600 + number)]
                waiting = [clusters.random_id() for _ in range(20)]
                behind = [add(flow, order, 1) for order in waiting]
                later = [flow.amend(order) for order in waiting[:4]] + \
                    [flow.delete(order) for order in waiting[4:6]] + [filler() for _ in range(6)]
                for message in opening + behind + later:
                    if pending.note(message):
                        raise RuntimeError("stall_pop_lane: the messages after the boundary reach the cap")
                traffic.send(batch[:-1])
                traffic.packet(batch[-1:] + opening)
                traffic.idle(5000)
                traffic.packet(behind)
                traffic.idle(15000)
                traffic.packet(later)
                traffic.idle(150000)
            gen.capped_batch(traffic, pending, filler, idle_ns=40000)
            builder.expect["p%d.intervals" % partition] = pending.boundaries
            builder.expect["p%d.pressure" % partition] = pending.boundaries
            # INSERT_STALLS counts each add of C once, however often it is retried
            builder.expect["p%d.insert_stalls" % partition] = len(changes[partition])
        builder.expect.update(gen.settled_expect(flows))
        builder.expect.update({"moves": 0, "stash_peak": 0, "rxa_overflows": 0, "rxb_overflows": 0})
        return builder

    # LINK SUPERVISION
    # Rounds are timed from the release of the board reset, 1 us after
    # power-up plus two management cycles, and with LINK_POLL_US of 1,000 one
    # starts every millisecond. A read takes 28.24 us with the cycles between,
    # and each round goes on from the PHY after the last one read.

    MDIO = 0x0024
    PHY_RESET = 0x0018
    ROUND_ORIGIN_NS = 1040
    POWER_UP_ANSWER_NS = 1500000    # PHY model start-up after the board reset, one poll round and margin
    MDIO_READ_NS = 28240

    def mdio_frame(bus, phy, register_number, read, value=0):
        return (bus << 28) | (int(read) << 27) | (phy << 21) | (register_number << 16) | value

    def write(builder, t_ns, address, value):
        builder.events.append({"t_ns": int(t_ns), "type": "write", "address": gen.hex_word(address),
                               "value": gen.hex_word(value)})

    def phy_link(builder, t_ns, line, port, up):
        gen.link_events_cleared(builder, t_ns - 25000)
        builder.events.append({"t_ns": int(t_ns), "type": "phy_link", "line": line, "port": port, "up": up})

    def keep_alive_until(builder, end_ns):
        gen.keep_alive(builder, end_ns - max(traffic.t_ns for traffic in builder.traffic))

    def light_traffic(builder, count):
        flows = [builder.flow(partition) for partition in (0, 1)]
        for partition in (0, 1):
            builder.traffic[partition].send(flows[partition].burst(count), per_packet=6, spacing_ns=10000)
        return flows

    # L1: A READ THAT NO PHY ANSWERS
    # The PHY model answers nothing for 1 ms after its reset ends. A PHY held
    # in reset and released is therefore read unanswered for about four rounds
    # of 226 us, which a poll taking only the data would call up at once. The
    # second release comes so late that the read-back still finds it silent.
    # The fast period (200 us) is shorter than a round, and p1 tx B, the last PHY
    # of a round, must still see its link drop and return within a period and
    # the bound of an asked-for read.

    @gen.case("l1_no_answer", "PHYs released from PHY_RESET read while they do not yet answer, "
              "one coming up later and one still silent at the end")
    def l1_no_answer(seed=54):
        builder = gen.CaseBuilder("l1_no_answer", seed, interval_cycles=(20000, 20000))
        poll_us = gen.FAST_POLL_US
        gen.supervise(builder, silence_us=500, poll_us=poll_us, events=0xFFFF)
        seen_ns = poll_us * 1000 + gen.PHY_SEEN_NS
        light_traffic(builder, 600)

        # p0 tx A (line 2) comes up once its PHY answers. The PHYs answer only
        # 1 ms after the board reset, which a short first clear can precede.
        hold = max(builder.start_ns, POWER_UP_ANSWER_NS) + 300000
        gen.link_events_cleared(builder, hold - 25000)
        write(builder, hold, PHY_RESET, 0x04)
        builder.expect_irq.append([int(hold), int(hold + 50000)])
        release = hold + 300000
        gen.link_events_cleared(builder, release - 25000)
        write(builder, release, PHY_RESET, 0x00)
        answering = release + gen.SPI_WRITE_NS + 1000000
        gen.link_events_cleared(builder, release + 800000)
        builder.expect_irq.append([int(answering), int(answering + seen_ns)])

        # p1 tx B (line 7) drops its link and regains it
        dropped = answering + 600000
        for t_ns, up in ((dropped, False), (dropped + 600000, True)):
            phy_link(builder, t_ns, "p1b", "tx", up)
            builder.expect_irq.append([int(t_ns), int(t_ns + seen_ns)])

        # p1 rx B (line 5) is still silent when the registers are read back
        hold = dropped + 1200000
        gen.link_events_cleared(builder, hold - 25000)
        write(builder, hold, PHY_RESET, 0x20)
        builder.expect_irq.append([int(hold), int(hold + 50000)])
        release = hold + 300000
        write(builder, release, PHY_RESET, 0x00)
        keep_alive_until(builder, release + 400000)
        status = gen.LINKS_UP & ~((1 << 5) | (1 << 13)) | (1 << 29)
        gen.expect_link(builder, {2: (2, 1), 5: (1, 1), 7: (2, 1)}, status=status, events=1 << 5)
        builder.expect = dict(gen.LINES_CLEAN)
        return builder

    # L2: A PHY INTERRUPT LINE HELD LOW
    # PHY 2 of partition 0 is set to hold its interrupt until its status
    # register 19 is read. While it holds the line, a change at PHY 3 makes no
    # edge and must be found by the next periodic round, neither sooner nor
    # later. A software read of register 19 then releases the line, and the
    # next change makes an edge again. Each change falls 300 us or more after
    # a round starts, so that the interrupt's own read meets the bound.

    @gen.case("l2_int_held", "one PHY holding its bank's interrupt line low, a change at another PHY "
              "found by the periodic round, the line released by software over MDIO")
    def l2_int_held(seed=55):
        builder = gen.CaseBuilder("l2_int_held", seed, interval_cycles=(20000, 20000))
        poll_us = 1000
        gen.supervise(builder, silence_us=500, poll_us=poll_us, events=0xFFFF)
        light_traffic(builder, 600)

        def round_ns(number):
            return ROUND_ORIGIN_NS + number * poll_us * 1000

        first = int((builder.start_ns - ROUND_ORIGIN_NS) // (poll_us * 1000)) + 1
        write(builder, round_ns(first) + 400000, MDIO, mdio_frame(0, 2, 18, False, 0x0400))

        held = round_ns(first + 1) + 300000
        phy_link(builder, held, "p0a", "tx", False)
        builder.expect_irq.append([int(held), int(held + gen.PHY_SEEN_NS)])

        # The interrupt's reads end at p0's PHY 3, so the next rounds start at
        # p1's PHY 0. PHY 3 is read last in the round after next, and not before.
        hidden = round_ns(first + 2) + 300000
        phy_link(builder, hidden, "p0b", "tx", False)
        gen.link_events_cleared(builder, round_ns(first + 2) + 900000)
        seen = round_ns(first + 3) + 8 * MDIO_READ_NS
        builder.expect_irq.append([int(seen - 100000), int(seen + 100000)])

        write(builder, round_ns(first + 3) + 400000, MDIO, mdio_frame(0, 2, 19, True))
        returned = round_ns(first + 3) + 550000
        phy_link(builder, returned, "p0b", "tx", True)
        builder.expect_irq.append([int(returned), int(returned + gen.PHY_SEEN_NS)])

        again = round_ns(first + 4) + 300000
        phy_link(builder, again, "p0a", "tx", True)
        builder.expect_irq.append([int(again), int(again + gen.PHY_SEEN_NS)])

        keep_alive_until(builder, again + 500000)
        gen.expect_link(builder, {2: (2, 1), 3: (2, 1)}, status=gen.LINKS_UP, events=1 << 10)
        builder.expect_registers = [entry for entry in builder.expect_registers
                                    if entry[0] != gen.hex_word(gen.IRQ_STATUS)]
        builder.expect_registers.append([gen.hex_word(gen.IRQ_STATUS), "0x101", "0x103"])
        builder.expect = dict(gen.LINES_CLEAN)
        return builder

    # L3: A LINE WHOSE FRAMES GO TO ANOTHER GROUP
    # Line B of p0 and line A of p1 carry the partition's own packets, but to
    # a group that no register names, as from a switch port joined to the
    # wrong group. Supervision sees good frames and calls the line up, the
    # filter drops every frame, and the other line carries the feed alone.

    @gen.case("l3_other_group", "p0 line B and p1 line A sending every frame to another group, reported up "
              "and counted as filtered, the feed taken from the other line")
    def l3_other_group(seed=56):
        builder = gen.CaseBuilder("l3_other_group", seed, interval_cycles=(20000, 20000))
        gen.supervise(builder, silence_us=500, poll_us=200, events=0xFFFF)
        flows = light_traffic(builder, 900)
        gen.keep_alive(builder, 2 * gen.interval_ns(20000) + 200000)

        expect = dict(gen.LINES_CLEAN, duplicates=0)
        for partition, line in ((0, 1), (1, 0)):
            config = builder.configs[partition]
            traffic = builder.traffic[partition]
            group = config.in_group[line] + 0x100
            frames = traffic.frames[line]
            for number, (t_ns, flags, data) in enumerate(frames):
                payload = data[gen.feed.PAYLOAD_OFFSET:]
                frames[number] = (t_ns, flags, traffic.frame_bytes(line, payload, group=group))
            names = ["p%da" % partition, "p%db" % partition]
            expect["p%d.filtered" % partition] = len(frames)
            expect["p%d.rx%s_frames" % (partition, "ab"[line])] = gen.line_frames(builder, names[line])
            expect["p%d.rx%s_frames" % (partition, "ab"[1 - line])] = gen.line_frames(builder, names[1 - line])
            expect["p%d.live_orders" % partition] = len(flows[partition].live)
        builder.expect = expect
        gen.expect_link(builder, {}, status=gen.LINKS_UP, events=0xFF00)
        return builder
