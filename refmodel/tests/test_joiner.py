import unittest

from mboref.feed import conflated_delete, conflated_order, feed_payload, mac_from_registers, status_book_reset, \
    udp_frame, multicast_mac
from mboref.joiner import LateJoiner, SnapshotStream, compare_books, split_frames
from mboref.registers import PartitionConfig
from mboref.snapshot import snapshot_address
from mboref.snapshot import cycle_end, cycle_start, snapshot_order


def order(kind, order_id, qty, stamp):
    return conflated_order(kind, 0, False, order_id, 100, qty, stamp)


class LateJoinerTest(unittest.TestCase):
    def test_cycle_and_buffered_messages(self):
        joiner = LateJoiner("j")
        joiner.conflated(10, order(0x11, 1, 5, 9))
        joiner.conflated(11, order(0x11, 2, 6, 11))
        joiner.snapshot(1, cycle_start(0, 9))
        joiner.snapshot(2, snapshot_order(0, False, 1, 100, 5, 9, 10))
        joiner.conflated(12, order(0x13, 1, 4, 9))
        self.assertIsNone(joiner.snapshot(3, cycle_end(0, 1, 12)))
        self.assertTrue(joiner.live)
        # 10 is covered by order 1's tag, 11 and 12 are applied
        self.assertEqual(joiner.orders, {1: (0, 100, 4, 9), 2: (0, 100, 6, 11)})

    def test_second_copy_replaces_the_first(self):
        joiner = LateJoiner("j")
        joiner.conflated(5, order(0x11, 7, 1, 5))
        joiner.snapshot(1, cycle_start(3, 4))
        joiner.snapshot(2, snapshot_order(0, False, 7, 100, 3, 2, 4))
        joiner.snapshot(3, snapshot_order(0, False, 7, 101, 3, 2, 5))
        joiner.snapshot(4, cycle_end(3, 2, 5))
        self.assertEqual(joiner.orders, {7: (0, 101, 3, 2)})

    def test_cycle_that_starts_too_early_is_skipped(self):
        joiner = LateJoiner("j")
        joiner.conflated(20, order(0x11, 1, 5, 20))
        joiner.snapshot(1, cycle_start(0, 18))
        joiner.snapshot(2, cycle_end(0, 0, 25))
        self.assertFalse(joiner.live)

    def test_gap_and_book_reset_start_again(self):
        joiner = LateJoiner("j")
        joiner.conflated(3, order(0x11, 1, 5, 3))
        joiner.conflated(5, conflated_delete(1))
        self.assertEqual(joiner.first, 5)
        joiner.conflated(6, status_book_reset())
        self.assertEqual((joiner.first, joiner.buffer), (7, []))
        joiner.snapshot(1, cycle_start(0, 6))
        joiner.snapshot(3, cycle_end(0, 0, 6))
        self.assertFalse(joiner.live)

    def test_count_mismatch_is_reported(self):
        joiner = LateJoiner("j")
        joiner.conflated(1, order(0x11, 1, 5, 1))
        joiner.snapshot(1, cycle_start(0, 0))
        self.assertIn("count", joiner.snapshot(2, cycle_end(0, 3, 1)))

    def test_compare_books(self):
        self.assertEqual(compare_books({1: (0, 1, 1, 1)}, {1: (0, 1, 1, 1)}), [])
        self.assertTrue(compare_books({}, {1: (0, 1, 1, 1)}))


class SnapshotStreamTest(unittest.TestCase):
    def frame(self, seq, cycle, messages, partition=0):
        group, port = snapshot_address(PartitionConfig(partition))
        payload = feed_payload(partition, len(messages), seq, cycle, messages)
        return udp_frame(multicast_mac(group), mac_from_registers(0x02AA, 0xBB000000), 0x0A00000A, group, port, port,
                         payload)

    def stream(self):
        group, port = snapshot_address(PartitionConfig(0))
        return SnapshotStream("p0", 0, group, port, 0x0A00000A, mac_from_registers(0x02AA, 0xBB000000), 45)

    def test_good_frames(self):
        stream = self.stream()
        messages = stream.frame(0, self.frame(1, 0, [cycle_start(0, 0), snapshot_order(0, False, 1, 100, 1, 1, 0)]))
        messages += stream.frame(1, self.frame(3, 0, [cycle_end(0, 1, 0)]))
        self.assertEqual([seq for seq, _ in messages], [1, 2, 3])
        self.assertEqual((stream.problems, stream.cycles_ended), ([], 1))

    def test_bad_frames(self):
        stream = self.stream()
        stream.frame(0, self.frame(2, 0, [cycle_start(0, 0)]))
        stream.frame(1, self.frame(3, 1, [snapshot_order(0, False, 1, 100, 1, 1, 0), cycle_start(1, 0)]))
        text = " ".join(stream.problems)
        for expected in ("snapshot sequence 2", "cycle start inside the frame", "header cycle"):
            self.assertIn(expected, text)

    def test_split(self):
        class Frame:
            def __init__(self, data):
                self.data = data
        snapshot = Frame(self.frame(1, 0, [cycle_start(0, 0)]))
        other = Frame(self.frame(1, 0, [cycle_start(0, 0)], partition=1))
        self.assertEqual(split_frames([snapshot, other], PartitionConfig(0)), ([other], [snapshot]))


if __name__ == "__main__":
    unittest.main()
