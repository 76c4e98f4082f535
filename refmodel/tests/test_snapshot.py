import random
import unittest

from mboref.book import FullBook, Joiner, compare
from mboref.engine import Engine
from mboref.feed import Conflated
from mboref.registers import PartitionConfig
from mboref.snapshot import SN_END, SN_ORDER, SN_START, Cycler, SnapshotMessage, cycle_end, cycle_start, snapshot_order

from .test_book import random_ops


class MessageTest(unittest.TestCase):
    def test_round_trip(self):
        order = SnapshotMessage(snapshot_order(1, True, 77, -9, 1 << 30, (1 << 40) - 1, 12345))
        self.assertEqual((order.type, order.side, order.flags, order.order_id, order.price, order.qty, order.stamp,
                          order.valid_at), (SN_ORDER, 1, 1, 77, -9, 1 << 30, (1 << 40) - 1, 12345))
        start = SnapshotMessage(cycle_start(3, 99))
        self.assertEqual((start.type, start.cycle, start.valid_at), (SN_START, 3, 99))
        end = SnapshotMessage(cycle_end(3, 1000, 150))
        self.assertEqual((end.type, end.cycle, end.count, end.valid_at), (SN_END, 3, 1000, 150))
        for raw in (order.raw, start.raw, end.raw):
            self.assertEqual(len(raw), 32)


class CarelessCycler(Cycler):
    def readable(self, order_id):
        return True


def joiner_run(seed, skip_pending=True):
    """Mismatches of a late joiner against the full book, for one random stream."""
    rng = random.Random(seed)
    engine = Engine(PartitionConfig(0))
    full = FullBook()
    cycler = Cycler(engine) if skip_pending else CarelessCycler(engine)
    joiner = Joiner()
    join_at = rng.randint(0, 300)
    checked = 0
    mismatches = []
    ops = random_ops(rng, 900, ids=30, prices=list(range(97995, 98005)), start=1)
    for index, op in enumerate(ops):
        engine.apply(op)
        full.apply(op)
        if index % 3 == 0:
            for raw in cycler.step(rng.choice([512, 4096, 16384])):
                if index >= join_at:
                    joiner.snapshot(SnapshotMessage(raw))
        if rng.random() < 0.06:
            first_seq, messages = engine.seal(op.last)
            if index >= join_at:
                for offset, raw in enumerate(messages):
                    joiner.conflated(first_seq + offset, Conflated(raw))
                if joiner.ready:
                    checked += 1
                    mismatches += compare(joiner.orders, full.orders)
    return checked, mismatches


class JoinerTest(unittest.TestCase):
    def test_joiner_holds_the_full_book(self):
        checked = 0
        for seed in range(120):
            count, mismatches = joiner_run(seed)
            self.assertEqual(mismatches, [], "seed %d" % seed)
            checked += count
        self.assertGreater(checked, 500)

    def test_reading_pending_orders_breaks_the_joiner(self):
        broken = sum(1 for seed in range(120) if joiner_run(seed, skip_pending=False)[1])
        self.assertGreater(broken, 0)
