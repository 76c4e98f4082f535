import unittest

from mboref.engine import packets
from mboref.feed import CT_ADD, CT_DELETE, CT_INTERVAL, CT_REDUCE, CT_REPLACE, CT_STATUS, feed_payload
from mboref.registers import ASK_BASE, BID_BASE, MAX_MSGS, PARTITION_BASE

from .helpers import Script

ADD, REPLACE, REDUCE, DELETE = CT_ADD, CT_REPLACE, CT_REDUCE, CT_DELETE
BID = 97000
ASK = 97100


def settled(*orders):
    """A script whose orders are clean after one boundary."""
    script = Script()
    stamps = [script.add(*order) for order in orders]
    script.seal()
    return script, stamps


class AddDeleteTest(unittest.TestCase):
    def test_add_publishes_add_with_stamp(self):
        script = Script()
        stamp = script.add(1, 0, BID, 10)
        self.assertEqual(script.body(), [(ADD, 1, BID, 10, stamp)])

    def test_add_then_delete_vanishes(self):
        script = Script()
        script.add(1, 0, BID, 10)
        script.delete(1)
        self.assertEqual(script.body(), [])

    def test_delete_of_existing_order(self):
        script, _ = settled((1, 0, BID, 10))
        script.delete(1)
        self.assertEqual(script.body(), [(DELETE, 1)])

    def test_delete_then_add_becomes_replace_at_new_level(self):
        for side, old, new in ((0, BID, BID + 3), (0, BID, BID - 3), (1, ASK, ASK - 3), (1, ASK, ASK + 3)):
            script, _ = settled((1, side, old, 10), (2, side, old, 20))
            script.delete(1)
            stamp = script.add(1, side, new, 7)
            script.delete(2)
            self.assertEqual(script.body(), sorted(
                [(REPLACE, 1, new, 7, stamp), (DELETE, 2)],
                key=lambda item: (new - old) * (1 if side else -1) * (1 if item[0] == REPLACE else -1)))

    def test_delete_then_add_on_the_other_side(self):
        script, _ = settled((1, 0, BID, 10))
        script.delete(1)
        stamp = script.add(1, 1, ASK, 5)
        messages = script.seal()
        self.assertEqual((messages[0].type, messages[0].side, messages[0].price, messages[0].stamp),
                         (REPLACE, 1, ASK, stamp))

    def test_replace_then_delete_moves_to_head(self):
        script, _ = settled((1, 0, BID, 10), (2, 0, BID + 1, 10))
        script.delete(2)
        script.amend(1, BID + 1, 10)
        script.delete(1)
        self.assertEqual(script.body(), [(DELETE, 1), (DELETE, 2)])

    def test_reduce_then_delete_keeps_position(self):
        script, _ = settled((1, 0, BID, 10), (2, 0, BID, 10))
        script.amend(1, BID, 5)
        script.amend(2, BID, 5)
        script.delete(1)
        self.assertEqual(script.body()[0:2], [(REDUCE, 2, BID, 5, 2), (DELETE, 1)])


class AmendTest(unittest.TestCase):
    def test_reduction_of_clean_order(self):
        script, stamps = settled((1, 0, BID, 10))
        script.amend(1, BID, 4)
        self.assertEqual(script.body(), [(REDUCE, 1, BID, 4, stamps[0])])

    def test_same_quantity_counts_as_reduce(self):
        script, stamps = settled((1, 0, BID, 10))
        script.amend(1, BID, 10)
        self.assertEqual(script.body(), [(REDUCE, 1, BID, 10, stamps[0])])

    def test_increase_is_replace(self):
        script, _ = settled((1, 0, BID, 10))
        stamp = script.amend(1, BID, 11)
        self.assertEqual(script.body(), [(REPLACE, 1, BID, 11, stamp)])

    def test_price_change_is_replace_at_new_level(self):
        script, _ = settled((1, 1, ASK, 10))
        stamp = script.amend(1, ASK + 5, 3)
        self.assertEqual(script.body(), [(REPLACE, 1, ASK + 5, 3, stamp)])

    def test_amends_of_pending_add_merge(self):
        script = Script()
        script.add(1, 0, BID, 10)
        script.add(2, 0, BID, 10)
        stamp = script.amend(1, BID - 1, 30)
        script.amend(1, BID - 1, 20)
        script.amend(2, BID, 9)
        self.assertEqual(script.body(), [(ADD, 2, BID, 9, 2), (ADD, 1, BID - 1, 20, stamp)])

    def test_pending_reduce_raised_becomes_replace_at_tail(self):
        script, _ = settled((1, 0, BID, 10), (2, 0, BID, 10))
        script.amend(1, BID, 5)
        script.add(3, 0, BID, 1)
        stamp = script.amend(1, BID, 50)
        self.assertEqual(script.body(), [(ADD, 3, BID, 1, 4), (REPLACE, 1, BID, 50, stamp)])

    def test_pending_replace_reduced_keeps_kind_and_place(self):
        script, _ = settled((1, 0, BID, 10))
        stamp = script.amend(1, BID, 20)
        script.add(2, 0, BID, 1)
        script.amend(1, BID, 15)
        self.assertEqual(script.body(), [(REPLACE, 1, BID, 15, stamp), (ADD, 2, BID, 1, stamp + 1)])

    def test_repeated_reprices_publish_once(self):
        script, _ = settled((1, 0, BID, 10))
        for step in range(30):
            stamp = script.amend(1, BID - step % 7, 10 + step)
        self.assertEqual(script.body(), [(REPLACE, 1, BID - 29 % 7, 39, stamp)])


class ErrorTest(unittest.TestCase):
    def test_errors_change_nothing(self):
        script, _ = settled((1, 0, BID, 10), (2, 0, BID, 10))
        script.delete(2)
        script.add(1, 0, BID, 10)
        script.add(3, 0, BID, 0)
        script.delete(9)
        script.amend(9, BID, 1)
        script.amend(1, BID, 0)
        script.amend(2, BID, 1)
        script.other()
        self.assertEqual(script.body(), [(DELETE, 2)])
        self.assertEqual(script.engine.counters["protocol_errors"], 6)


class FlushOrderTest(unittest.TestCase):
    def test_levels_in_price_priority(self):
        script = Script()
        script.add(1, 1, ASK + 2, 1)
        script.add(2, 0, BID - 2, 1)
        script.add(3, 1, ASK, 1)
        script.add(4, 0, BID, 1)
        self.assertEqual([item[1] for item in script.body()], [4, 2, 3, 1])

    def test_head_group_before_tail_group(self):
        script, _ = settled((1, 0, BID, 10), (2, 0, BID, 10), (3, 0, BID, 10))
        script.add(4, 0, BID, 1)
        script.amend(1, BID, 5)
        script.delete(2)
        script.amend(3, BID, 11)
        body = script.body()
        self.assertEqual([item[:2] for item in body], [(DELETE, 2), (REDUCE, 1), (ADD, 4), (REPLACE, 3)])

    def test_status_messages_and_interval_end(self):
        script = Script()
        messages = script.seal()
        self.assertEqual([(m.type, m.code) for m in messages[:1]], [(CT_STATUS, 1)])
        self.assertEqual((messages[1].type, messages[1].interval, messages[1].count), (CT_INTERVAL, 0, 1))
        script.add(1, 0, BID, 1)
        script.gap(5)
        script.add(2, 0, BID, 1)
        script.gap(3)
        messages = script.seal(flags=3)
        self.assertEqual((messages[0].type, messages[0].code, messages[0].gaps, messages[0].gap_first,
                          messages[0].gap_lost), (CT_STATUS, 2, 2, 2, 8))
        end = messages[-1]
        self.assertEqual((end.interval, end.flags, end.count, end.last_seq), (1, 3, 3, 10))
        self.assertEqual(script.engine.next_seq, 1 + 2 + 4)


class LadderTest(unittest.TestCase):
    def test_outside_prices_share_edge_levels(self):
        base = PARTITION_BASE[0]
        script = Script([(base + BID_BASE, 1000), (base + ASK_BASE, 2000)])
        script.add(1, 0, 1005, 1)
        script.add(2, 0, 1001, 1)
        script.add(3, 0, 1000, 1)
        script.add(4, 0, 1000 - 4095, 1)
        script.add(5, 0, 1000 - 5000, 1)
        script.add(6, 1, 1999, 1)
        script.add(7, 1, 2000 + 4096, 1)
        script.add(8, 1, -7, 1)
        messages = script.seal()[1:-1]
        self.assertEqual([(m.order_id, m.flags) for m in messages],
                         [(1, 1), (2, 1), (3, 0), (4, 0), (5, 1), (6, 1), (8, 1), (7, 1)])


class DamagedRecordTest(unittest.TestCase):
    def test_damaged_record_is_dropped_and_the_rest_reversed(self):
        script = Script()
        for order_id in range(1, 7):
            script.add(order_id, 1, ASK, order_id)
        script.add(7, 1, ASK + 1, 7)
        self.assertTrue(script.engine.damage(3))
        messages = script.seal()[1:-1]
        self.assertEqual([m.order_id for m in messages], [1, 2, 6, 5, 4, 7])
        self.assertEqual(script.engine.dropped, [3])
        self.assertEqual(script.engine.reordered, {4, 5, 6})
        self.assertEqual(script.engine.counters["ecc_fatal"], 1)
        self.assertNotIn(3, script.engine.live)

    def test_later_messages_on_the_lost_order_are_errors(self):
        script = Script()
        script.add(1, 0, BID, 5)
        script.add(2, 0, BID, 6)
        script.engine.damage(2)
        script.seal()
        script.amend(2, BID, 4)
        script.delete(2)
        self.assertEqual(script.body(), [])
        self.assertEqual(script.engine.counters["protocol_errors"], 2)

    def test_only_an_open_record_can_be_damaged(self):
        script, _ = settled((1, 0, BID, 10))
        self.assertFalse(script.engine.damage(1))
        self.assertFalse(script.engine.damage(9))


class FramingTest(unittest.TestCase):
    def test_frames_split_at_max_msgs(self):
        base = PARTITION_BASE[0]
        script = Script([(base + MAX_MSGS, 4)])
        for order_id in range(9):
            script.add(order_id, 0, BID, 1)
        first_seq, messages = script.engine.seal(script.seq - 1)
        payloads = packets(script.config, 0, first_seq, messages)
        self.assertEqual(len(messages), 11)
        self.assertEqual([len(payload) for payload in payloads], [16 + 128, 16 + 128, 16 + 96])
        self.assertEqual(payloads[1], feed_payload(0, 4, 5, 0, messages[4:8]))
        self.assertEqual(messages[-1][0], CT_INTERVAL)
