import json
import os
from collections import Counter

from .arbiter import message_op
from .engine import Engine
from .registers import OCC_THRESHOLD, STASH_THRESHOLD


def register(gen):
    """Directed cases of the order store with a full stash, of the ladder's edge levels, of annexed orders
    at the rated input and of uncorrectable records met by the flush."""

    feed = gen.feed

    # CLOSED REGIONS
    # The alternate offset is linear in the remainder and takes each value for
    # r and r ^ 0x7FFF. With remainders spanning offsets o1 to o4, every ID
    # built from a bucket of B ^ span(o1..o4) and a remainder of the span of
    # the first k of them (less the two of offset 0) has both buckets in one
    # coset of span(o1..ok). An entry never leaves its coset, so no walk ever
    # reaches a slot of another coset.

    def span(values):
        members = [0]
        for value in values:
            members += [member ^ value for member in members]
        return members

    def closed_region(clusters, inner):
        """Sixteen claimed buckets and, for each coset of the inner offsets, the IDs that stay in it."""
        rng = clusters.rng
        while True:
            bases = [rng.randrange(1, 0x7FFF) for _ in range(4)]
            offsets = [gen.alternate_offset(value) for value in bases]
            if 1 in offsets or len(set(span(offsets))) != 16:
                continue
            origin = rng.randrange(gen.BUCKETS)
            if clusters.claim(*[origin ^ value for value in span(offsets)]):
                break
        remainders = [value for value in span(bases[:inner] + [0x7FFF]) if value not in (0, 0x7FFF)]
        cosets = []
        for shift in span(offsets[inner:]):
            members = [origin ^ shift ^ value for value in span(offsets[:inner])]
            identifiers = []
            for bucket in members:
                for value in remainders:
                    order = gen.unpermute((bucket << 15) | value)
                    if not set(gen.buckets(order)[:2]) <= set(members):
                        raise RuntimeError("closed_region: ID %d leaves its coset" % order)
                    identifiers.append(order)
            cosets.append(identifiers)
        return cosets

    def region_add(flow, rng, order):
        side = rng.randrange(2)
        return flow.add(order, side, flow.price(side), rng.randint(1, 500))

    def send_batch(traffic, pending, messages, idle_ns):
        """One packet whose last message reaches the cap, then quiet until its flush has ended."""
        for number, message in enumerate(messages):
            if pending.note(message) != (number == len(messages) - 1):
                raise RuntimeError("store cases: the cap does not fall on the last message of a batch")
        traffic.packet(messages)
        traffic.idle(idle_ns)

    def stash_registers(partition):
        """A cap of 16 and no pressure boundaries."""
        return [(partition, gen.PENDING_CAP, 16), (partition, OCC_THRESHOLD, 0), (partition, STASH_THRESHOLD, 0)]

    BATCH_IDLE_NS = 200000

    # FULL STASH, DELETE OF A STASH ORDER
    # The region is four cosets of four buckets, each with the 24 IDs that stay
    # in it, so 32 orders fill the table and 64 the stash. A cap of 16 and a 1 s
    # timer seal each batch whole. Order X is the only order of coset Q0 in the
    # first batch. The second batch lists seven more Q0 orders, which fill Q0,
    # and then an eighth, whose walk finds no empty slot and whose path can
    # pass no clean order but X, so X goes to the stash. Q0 is never freed
    # again, so X stays there. Its delete needs a slot for the open record,
    # and the only stash entry to be had is the one that it vacates itself.

    @gen.case("stash_full_delete", "a delete of an order in a full stash whose buckets lie in a full region of "
              "clean orders, then adds that reach the cap")
    def stash_full_delete(seed=70):
        builder = gen.CaseBuilder("stash_full_delete", seed, interval_cycles=(gen.SLOW_INTERVAL, 90000),
                                  registers=stash_registers(0), tail_ns=300000)
        flow = builder.flow(0)
        traffic = builder.traffic[0]
        pending = gen.PendingCount(builder.configs[0])
        clusters = gen.Clusters(builder.rng)
        cosets = [list(identifiers) for identifiers in closed_region(clusters, 2)]
        for identifiers in cosets:
            builder.rng.shuffle(identifiers)
        target = cosets[0][0]

        # Orders per batch from cosets Q0 to Q3. Those of Q0 come last in each
        # packet, so that the order that evicts X is the cap message and no
        # seal can fall while its walk is retried.
        plan = [(1, 5, 5, 5), (8, 3, 3, 2), (4, 4, 4, 4), (4, 4, 4, 4), (4, 4, 4, 4), (3, 4, 4, 5)]
        taken = [0, 0, 0, 0]
        for counts in plan:
            batch = []
            for number in (1, 2, 3, 0):
                batch += cosets[number][taken[number]:taken[number] + counts[number]]
                taken[number] += counts[number]
            send_batch(traffic, pending, [region_add(flow, builder.rng, order) for order in batch],
                       BATCH_IDLE_NS)
        if taken != [24, 24, 24, 24]:
            raise RuntimeError("stash_full_delete: the batches add %s orders per coset" % taken)

        closing = [flow.delete(target)] + [region_add(flow, builder.rng, clusters.random_id()) for _ in range(15)]
        send_batch(traffic, pending, closing, 0)
        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update({"p0.live_orders": len(flow.live), "p0.stash_peak": 64, "protocol_errors": 0,
                               "ecc_fatal": 0, "msgs_lost": 0})
        return builder

    # FULL STASH, FREED SLOT OUT OF REACH
    # The region is two cosets of eight buckets, 48 orders each. The cap seals
    # the six batches of eight orders per coset, so the last batch's orders of
    # coset C1 are in the table. Then the timer is set to 3,000 cycles, and
    # each packet deletes one of them and adds a new order of coset C0. The
    # slot that the flush frees lies in C1, where no walk from C0 can reach
    # it, and the stash is full. The add is placed only once a stash order of
    # C1 has drained into that slot. Four adds outside the region bring the
    # pending records to the cap, so that the last interval is sealed even
    # where the timer write is not modelled.

    @gen.case("stash_full_drain", "deletes that free a slot out of reach of the add in the same packet, with the "
              "stash full")
    def stash_full_drain(seed=71):
        builder = gen.CaseBuilder("stash_full_drain", seed, interval_cycles=(90000, gen.SLOW_INTERVAL),
                                  registers=stash_registers(1), tail_ns=300000)
        flow = builder.flow(1)
        traffic = builder.traffic[1]
        pending = gen.PendingCount(builder.configs[1])
        clusters = gen.Clusters(builder.rng)
        near, far = [list(identifiers) for identifiers in closed_region(clusters, 3)]
        builder.rng.shuffle(near)
        builder.rng.shuffle(far)

        last = []
        for number in range(6):
            last = far[8 * number:8 * number + 8]
            batch = near[8 * number:8 * number + 8] + last
            builder.rng.shuffle(batch)
            send_batch(traffic, pending, [region_add(flow, builder.rng, order) for order in batch], BATCH_IDLE_NS)

        address = gen.PARTITION_BASE[1] + gen.INTERVAL_CYCLES
        builder.events.append({"t_ns": int(traffic.t_ns), "type": "write", "address": gen.hex_word(address),
                               "value": gen.hex_word(3000)})
        traffic.idle(50000)
        newcomers = near[48:54]
        for victim, newcomer in zip(last, newcomers):
            messages = [flow.delete(victim), region_add(flow, builder.rng, newcomer)]
            for message in messages:
                pending.note(message)
            traffic.packet(messages)
            traffic.idle(100000)
        send_batch(traffic, pending, [region_add(flow, builder.rng, clusters.random_id()) for _ in range(4)], 0)
        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update({"p1.live_orders": len(flow.live), "protocol_errors": 0, "ecc_fatal": 0,
                               "msgs_lost": 0})
        return builder

    # EDGE LEVELS AT THE RATED INPUT
    # Every record of this traffic lies at ladder index 0 or 1 of its side, and
    # a record at index 0 may have an annex. A partition gets 45-message frames
    # back to back on both lines for 2.5 ms, inside its first interval.

    def edge_traffic(builder, partition, clusters, opening=()):
        """Rated edge-level traffic after the opening messages, and the live orders at its end."""
        config = builder.configs[partition]
        rng = builder.rng
        pool = [clusters.random_id() for _ in range(40)]
        live = {}
        prices = {0: (config.bid_base, config.bid_base - 1), 1: (config.ask_base, config.ask_base + 1)}

        def order_state():
            side = rng.randrange(2)
            return side, rng.choice(prices[side]), rng.randint(1, 500)

        def next_message():
            roll = rng.random()
            idle = [order for order in pool if order not in live]
            if roll < 0.10 and idle:
                order = rng.choice(idle)
                live[order] = list(order_state())
                return feed.full_add(order, *live[order])
            if roll < 0.15 and live:
                order = rng.choice(sorted(live))
                del live[order]
                return feed.full_delete(order)
            if roll < 0.98 and live:
                order = rng.choice(sorted(live))
                state = live[order]
                if rng.random() < 0.05:
                    state[2] = rng.randint(1, state[2])
                else:
                    state[1] = rng.choice(prices[state[0]])
                    state[2] = rng.randint(1, 500)
                return feed.full_amend(order, state[1], state[2])
            if roll < 0.99 and idle:
                return feed.full_amend(rng.choice(idle), prices[0][0], 5)
            if roll < 0.99 and live:
                order = rng.choice(sorted(live))
                return feed.full_add(order, *live[order])
            side = rng.randrange(2)
            return feed.full_message(0x09, rng.choice(pool), side, prices[side][0], 1)

        traffic = builder.traffic[partition]
        end_ns = traffic.t_ns + 2500000
        messages = list(opening)
        while traffic.t_ns < end_ns:
            messages += [next_message() for _ in range(gen.RATED_PACKET - len(messages))]
            traffic.packet(messages)
            messages = []

        # The first seal closes all of it
        if traffic.t_ns > gen.first_seal_ns(builder, partition) - 100000:
            raise RuntimeError("%s: the traffic runs into the first seal" % builder.name)
        return live

    def edge_tail_ns(builder, partitions):
        """Run on until 300 us after the last first seal."""
        seal_ns = max(gen.first_seal_ns(builder, partition) for partition in partitions)
        return seal_ns - max(builder.traffic[partition].t_ns for partition in partitions) + 300000

    @gen.case("edge_level_rate", "amend-heavy traffic at the rated input on ladder indexes 0 and 1 of both sides")
    def edge_level_rate(seed=72):
        builder = gen.CaseBuilder("edge_level_rate", seed, interval_cycles=(30000, 900000), tail_ns=None)
        clusters = gen.Clusters(builder.rng)
        edge_traffic(builder, 1, clusters)
        builder.tail_ns = edge_tail_ns(builder, [1])

        light = builder.flow(0)
        builder.traffic[0].send(light.burst(100, add=0.6), per_packet=10, spacing_ns=50000)
        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update({"msgs_lost": 0, "ecc_fatal": 0})
        return builder

    # EDGE LEVELS WITH AN ANNEX ON EACH SIDE
    # The same traffic on both partitions, and the first frame of each starts
    # with a bid and an ask outside the ladder that nothing touches again. They
    # sit on the edge levels with an annex each until the first seal, so every
    # side has an annex for the whole traffic. Partition 0 places them beyond
    # index 0, on the level the traffic uses, and partition 1 beyond index 4,095.

    @gen.case("edge_annex_rate", "rated edge-level traffic on both partitions while each side holds an annexed "
              "order outside its ladder")
    def edge_annex_rate(seed=75):
        builder = gen.CaseBuilder("edge_annex_rate", seed, interval_cycles=(900000, 900000), tail_ns=None)
        clusters = gen.Clusters(builder.rng)
        for partition, offset in ((0, -3), (1, 5000)):
            config = builder.configs[partition]
            bid, ask = config.bid_base - offset, config.ask_base + offset
            if not (config.level(0, bid)[1] and config.level(1, ask)[1]):
                raise RuntimeError("edge_annex_rate: %d and %d lie inside the ladders" % (bid, ask))
            opening = [feed.full_add(clusters.random_id(), 0, bid, builder.rng.randint(1, 500)),
                       feed.full_add(clusters.random_id(), 1, ask, builder.rng.randint(1, 500))]
            live = edge_traffic(builder, partition, clusters, opening)
            builder.expect["p%d.outside_ladder" % partition] = len(opening)
            builder.expect["p%d.live_orders" % partition] = len(live) + len(opening)
        builder.tail_ns = edge_tail_ns(builder, [0, 1])

        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update({"msgs_lost": 0, "ecc_fatal": 0})
        return builder

    # ANNEXED ORDERS AT THE RATED INPUT
    # Amend-heavy traffic on orders outside the ladder or of quantity 2^24 and
    # more, so that most messages meet a pending record with an annex. Each
    # side uses two prices, 40 IDs share a partition, and 45-message frames run
    # back to back on both lines for 2.5 ms inside the first interval. A raise
    # wraps modulo 2^32. One that wraps to a lower quantity keeps the order's
    # place, and one that wraps to zero is a protocol error.

    def annex_traffic(builder, partition, clusters, prices, quantity):
        """Rated traffic on the given prices, checked against the reference model."""
        rng = builder.rng
        pool = [clusters.random_id() for _ in range(40)]
        live = {}
        mix = Counter()

        def next_message():
            roll = rng.random()
            idle = [order for order in pool if order not in live]
            if roll < 0.10 and idle:
                order = rng.choice(idle)
                side = rng.randrange(2)
                live[order] = [side, rng.choice(prices[side]), quantity()]
                mix["add"] += 1
                return feed.full_add(order, *live[order])
            if roll < 0.15 and live:
                order = rng.choice(sorted(live))
                del live[order]
                mix["delete"] += 1
                return feed.full_delete(order)
            if roll < 0.98 and live:
                order = rng.choice(sorted(live))
                side, price, qty = live[order]
                if rng.random() < 0.05:
                    live[order][2] = rng.randint(1, qty)
                    mix["amend keeping place"] += 1
                elif rng.random() < 0.5:
                    live[order][1] = prices[side][1] if price == prices[side][0] else prices[side][0]
                    mix["amend to the other price"] += 1
                else:
                    raised = (qty + rng.randint(1, 100)) & 0xFFFFFFFF
                    if raised == 0:
                        mix["raise wrapped to zero"] += 1
                        return feed.full_amend(order, price, 0)
                    live[order][2] = raised
                    mix["raise" if raised > qty else "raise wrapped"] += 1
                return feed.full_amend(order, *live[order][1:])
            if roll < 0.99 and idle:
                mix["amend of an idle ID"] += 1
                return feed.full_amend(rng.choice(idle), prices[0][0], quantity())
            if roll < 0.99 and live:
                order = rng.choice(sorted(live))
                mix["add of a live ID"] += 1
                return feed.full_add(order, *live[order])
            side = rng.randrange(2)
            mix["unsupported"] += 1
            return feed.full_message(0x09, rng.choice(pool), side, prices[side][0], 1)

        traffic = builder.traffic[partition]
        end_ns = traffic.t_ns + 2500000
        while traffic.t_ns < end_ns:
            traffic.packet([next_message() for _ in range(gen.RATED_PACKET)])
        if traffic.t_ns > gen.first_seal_ns(builder, partition) - 100000:
            raise RuntimeError("%s: the traffic runs into the first seal" % builder.name)

        # Reference replay
        engine = Engine(builder.configs[partition])
        for seq, message in sorted(traffic.history.items()):
            engine.apply(message_op(seq, message))
        held = {order: [state.side, state.price, state.qty] for order, state in engine.live.items()}
        errors = mix["raise wrapped to zero"] + mix["amend of an idle ID"] + mix["add of a live ID"]
        if held != live or engine.counters["protocol_errors"] != errors:
            raise RuntimeError("%s: the reference model ends p%d with another book or error count"
                               % (builder.name, partition))
        builder.expect["p%d.live_orders" % partition] = len(live)
        builder.expect["p%d.outside_ladder" % partition] = engine.counters["outside_ladder"]

    @gen.case("annex_outside_rate", "rated amend-heavy traffic on orders outside the ladder of their side, each "
              "with an annex, on both partitions")
    def annex_outside_rate(seed=76):
        builder = gen.CaseBuilder("annex_outside_rate", seed, interval_cycles=(900000, 900000), tail_ns=None)
        clusters = gen.Clusters(builder.rng)

        # Partition 0 lies beyond index 0, partition 1 beyond index 4,095
        for partition, offsets in ((0, (-9, -10)), (1, (5000, 5001))):
            config = builder.configs[partition]
            prices = {0: tuple(config.bid_base - offset for offset in offsets),
                      1: tuple(config.ask_base + offset for offset in offsets)}
            for side in (0, 1):
                if not all(config.level(side, price)[1] for price in prices[side]):
                    raise RuntimeError("annex_outside_rate: %s lie inside the ladder" % (prices[side],))
            annex_traffic(builder, partition, clusters, prices, lambda: builder.rng.randint(1, 1000))
        builder.tail_ns = edge_tail_ns(builder, [0, 1])

        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update({"msgs_lost": 0, "ecc_fatal": 0})
        return builder

    @gen.case("annex_qty_rate", "rated amend-heavy traffic inside both ladders on orders added with quantities "
              "of 2^24 - 2 to 2^32 - 1, on both partitions")
    def annex_qty_rate(seed=77):
        builder = gen.CaseBuilder("annex_qty_rate", seed, interval_cycles=(900000, 900000), tail_ns=None)
        clusters = gen.Clusters(builder.rng)
        rng = builder.rng

        # Equal shares of four groups. 0xFFFFFF needs no annex but is the
        # quantity that a record with an annex stores, and 0xFFFFFE lies just
        # below it.
        groups = [(0xFFFFFE, 0xFFFFFE), (0xFFFFFF, 0xFFFFFF), (1 << 24, (1 << 24) + 999),
                  (0xFFFFFFFD, 0xFFFFFFFF)]

        def quantity():
            return rng.randint(*rng.choice(groups))

        for partition, indexes in ((0, (1, 2)), (1, (2000, 2001))):
            config = builder.configs[partition]
            prices = {side: tuple(gen.level_price(config, side, index) for index in indexes) for side in (0, 1)}
            for side in (0, 1):
                if [config.level(side, price) for price in prices[side]] != [(index, False) for index in indexes]:
                    raise RuntimeError("annex_qty_rate: %s are not ladder indexes %s" % (prices[side], indexes))
            annex_traffic(builder, partition, clusters, prices, quantity)
        builder.tail_ns = edge_tail_ns(builder, [0, 1])

        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update({"msgs_lost": 0, "ecc_fatal": 0})
        return builder

    # UNCORRECTABLE RECORD IN THE FLUSH
    # Six adds at ask index 5 and six at ask index 9 in the open interval, each
    # order alone in its bucket pair and so in way 0 of its primary bucket.
    # After the last append two bits of the third record of index 5 are
    # flipped, in next and prev (word 1) or in index and quantity (word 2).
    # The flush publishes nothing for that record, counts it in ECC_FATAL and
    # frees its slot. The records ahead of it come in list order, and those
    # behind it are popped from the tail backwards. Later messages on the lost
    # order are protocol errors. The case file names the order and a sequence
    # number of its interval for the checker. The other partition gets light
    # traffic.

    def damaged_flush(name, seed, partition, flips):
        builder = DamageBuilder(gen, name, seed, interval_cycles=(20000, 20000))
        config = builder.configs[partition]
        flow = builder.flow(partition)
        traffic = builder.traffic[partition]
        clusters = gen.Clusters(builder.rng)
        traffic.t_ns = gen.interval_start(builder, partition, traffic.t_ns)

        first = [clusters.random_id() for _ in range(6)]
        second = [clusters.random_id() for _ in range(6)]
        messages = [flow.add(order, 1, config.ask_base + 5, builder.rng.randint(1, 500)) for order in first]
        messages += [flow.add(order, 1, config.ask_base + 9, builder.rng.randint(1, 500)) for order in second]
        traffic.packet(messages)
        traffic.idle(20000)

        damaged = first[2]
        slot = gen.buckets(damaged)[0] << 1
        for word, bit in flips:
            builder.events.append({"t_ns": int(traffic.t_ns), "type": "sram_flip", "sram": partition,
                                   "word": gen.sram_word(slot, word), "bit": bit})
        builder.damaged.append({"partition": partition, "order": damaged, "seq": traffic.seq - 1})
        del flow.live[damaged]
        flow.ids.remove(damaged)
        flow.where = {order: index for index, order in enumerate(flow.ids)}

        # Later intervals touch the lost order and both levels again
        gen.settle(builder, partition)
        later = [feed.full_amend(damaged, config.ask_base + 5, 10), flow.amend(first[4], config.ask_base + 5, 1),
                 flow.delete(first[3]), flow.amend(second[0], config.ask_base + 5, 600), feed.full_delete(damaged)]
        traffic.packet(later + flow.burst(20, add=0.6))
        gen.settle(builder, partition)
        traffic.packet(flow.burst(20, add=0.5))

        light = builder.flow(1 - partition)
        builder.traffic[1 - partition].send(light.burst(40, add=0.7), per_packet=10, spacing_ns=100000)
        builder.expect.update(gen.LINES_CLEAN)
        builder.expect.update({"msgs_lost": 0})
        return builder

    @gen.case("flush_fatal_links", "a pending record with a double error in its links met by the flush")
    def flush_fatal_links(seed=73):
        return damaged_flush("flush_fatal_links", seed, 0, ((1, 20), (1, 3)))

    @gen.case("flush_fatal_fields", "a pending record with a double error in its index and quantity met by "
              "the flush")
    def flush_fatal_fields(seed=74):
        return damaged_flush("flush_fatal_fields", seed, 1, ((2, 30), (2, 4)))


class DamageBuilder:
    """Case builder that also names the records the flush must drop as uncorrectable."""

    def __new__(cls, gen, *args, **options):
        class Builder(gen.CaseBuilder):
            def write(self, root):
                directory = super().write(root)
                path = os.path.join(directory, "case.json")
                with open(path) as handle:
                    spec = json.load(handle)
                spec["damaged_records"] = self.damaged
                with open(path, "w") as handle:
                    json.dump(spec, handle, indent=2)
                    handle.write("\n")
                return directory

        builder = Builder(*args, **options)
        builder.damaged = []
        return builder
