import random
import unittest

from mboref.arbiter import OP_ADD, OP_AMEND, OP_DELETE, OP_GAP, OP_OTHER, Op
from mboref.book import FullBook, Subscriber, compare
from mboref.engine import Engine
from mboref.feed import Conflated, conflated_order
from mboref.registers import ASK_BASE, BID_BASE, PARTITION_BASE, PartitionConfig


def random_ops(rng, count, ids, prices, start):
    ops = []
    seq = start
    for _ in range(count):
        roll = rng.random()
        order_id = rng.randrange(ids)
        price = rng.choice(prices)
        qty = rng.choice([0, 1, 2, 3, 5, 8, 1 << 24, 0xFFFFFFFF]) if rng.random() < 0.05 else rng.randint(1, 9)
        if roll < 0.4:
            op = Op(OP_ADD, seq, rng.randrange(2), order_id, price, qty)
        elif roll < 0.65:
            op = Op(OP_DELETE, seq, 0, order_id)
        elif roll < 0.95:
            op = Op(OP_AMEND, seq, 0, order_id, price, qty)
        elif roll < 0.98:
            op = Op(OP_OTHER, seq)
        else:
            lost = rng.randint(1, 4)
            op = Op(OP_GAP, seq, qty=lost, last=seq + lost - 1)
        ops.append(op)
        seq = op.last + 1
    return ops


class SubscriberPropertyTest(unittest.TestCase):
    """For any input and any boundaries, the subscriber holds the full book at every boundary."""

    def run_stream(self, seed, ids, prices, writes=()):
        rng = random.Random(seed)
        config = PartitionConfig(0, writes)
        engine = Engine(config)
        full = FullBook()
        subscriber = Subscriber(strict=True)
        ops = random_ops(rng, rng.randint(50, 600), ids, prices, rng.choice([1, (1 << 32) - 100]))
        boundaries = 0
        for index, op in enumerate(ops):
            engine.apply(op)
            full.apply(op)
            if rng.random() < 0.08 or index == len(ops) - 1:
                _, messages = engine.seal(op.last)
                boundaries += 1
                for message in messages:
                    problems = subscriber.apply(Conflated(message))
                    self.assertEqual(problems, [], "seed %d" % seed)
                self.assertEqual(compare(subscriber.orders, full.orders), [], "seed %d" % seed)
        self.assertGreater(boundaries, 0)

    def test_random_streams_inside_ladder(self):
        for seed in range(150):
            self.run_stream(seed, ids=40, prices=list(range(97990, 98010)))

    def test_random_streams_with_few_ids(self):
        for seed in range(150, 250):
            self.run_stream(seed, ids=4, prices=[97998, 97999, 98000, 98001])

    def test_random_streams_outside_ladder(self):
        base = PARTITION_BASE[0]
        writes = [(base + BID_BASE, 10), (base + ASK_BASE, 5)]
        prices = [-5000, -4090, -4086, -4085, -1, 0, 4, 5, 6, 9, 10, 11, 4100, 4101, 9000]
        for seed in range(250, 400):
            self.run_stream(seed, ids=30, prices=prices, writes=writes)


class SubscriberStrictnessTest(unittest.TestCase):
    def test_out_of_order_add_is_reported(self):
        subscriber = Subscriber(strict=True)
        subscriber.apply(Conflated(conflated_order(0x11, 0, 0, 1, 100, 5, 20)))
        problems = subscriber.apply(Conflated(conflated_order(0x11, 0, 0, 2, 100, 5, 10)))
        self.assertEqual(len(problems), 1)

    def test_unknown_reduce_is_placed_by_a_joiner(self):
        joiner = Subscriber(strict=False)
        joiner.apply(Conflated(conflated_order(0x11, 0, 0, 1, 100, 5, 20)))
        self.assertEqual(joiner.apply(Conflated(conflated_order(0x13, 0, 0, 2, 100, 3, 10))), [])
        self.assertEqual(joiner.levels[(0, 100)], [(10, 2), (20, 1)])
        strict = Subscriber(strict=True)
        self.assertEqual(len(strict.apply(Conflated(conflated_order(0x13, 0, 0, 2, 100, 3, 10)))), 1)
