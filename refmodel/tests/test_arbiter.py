import struct
import unittest

from mboref import feed
from mboref.arbiter import OP_ADD, OP_DELETE, OP_GAP, OP_OTHER, Arbitration, LineFrame, accept
from mboref.registers import PartitionConfig

CONFIG = PartitionConfig(1)


def frame(seq, messages, line=0, count=None, partition=1, group=None, port=30001):
    count = len(messages) if count is None else count
    payload = feed.feed_payload(partition, count, seq, 0, messages)
    group = CONFIG.in_group[line] if group is None else group
    return feed.udp_frame(feed.multicast_mac(group), b"\x02" * 6, 1, group, 5, port, payload)


def line_frames(line, *items):
    return [LineFrame(t_ns, flags, data, line) for t_ns, flags, data in items]


def adds(first, count):
    return [feed.full_add(first + i, 0, 100, 1) for i in range(count)]


class FilterTest(unittest.TestCase):
    def dropped(self, data, line=0, flags=()):
        packet, reason = accept(LineFrame(0, set(flags), data, line), CONFIG, line)
        return packet is None

    def test_good_frame_accepted(self):
        self.assertFalse(self.dropped(frame(5, adds(0, 3))))
        self.assertFalse(self.dropped(frame(5, adds(0, 3), line=1), line=1))

    def test_filters(self):
        good = frame(5, adds(0, 3))
        self.assertTrue(self.dropped(good, flags=["badfcs"]))
        self.assertTrue(self.dropped(good, flags=["runt"]))
        self.assertTrue(self.dropped(frame(5, adds(0, 3), line=1)))
        self.assertTrue(self.dropped(frame(5, adds(0, 3), port=30000)))
        self.assertTrue(self.dropped(frame(5, adds(0, 3), partition=0)))
        self.assertTrue(self.dropped(frame(5, adds(0, 3), count=4)))
        self.assertTrue(self.dropped(frame(5, [feed.full_heartbeat()] * 2, count=0)))
        for offset, value in ((12, b"\x86\xdd"), (14, b"\x46"), (14, b"\x55"), (23, b"\x06")):
            data = bytearray(good)
            data[offset:offset + len(value)] = value
            self.assertTrue(self.dropped(bytes(data)), offset)
        self.assertTrue(self.dropped(good[:50]))

    def test_heartbeat_packet_accepted(self):
        self.assertFalse(self.dropped(frame(9, [feed.full_heartbeat()], count=0)))


class MergeTest(unittest.TestCase):
    def test_lines_fill_each_other(self):
        a = line_frames(0, (0, ".", frame(1, adds(1, 2))), (2000, ".", frame(5, adds(5, 2))))
        b = line_frames(1, (500, ".", frame(1, adds(1, 2), line=1)), (1500, ".", frame(3, adds(3, 2), line=1)))
        arbitration = Arbitration(CONFIG, a, b)
        self.assertEqual([op.seq for op in arbitration.ops], [1, 2, 3, 4, 5, 6])
        self.assertEqual(arbitration.counters["duplicates"], 2)
        self.assertEqual(arbitration.counters["gaps"], 0)

    def test_true_gap_and_heartbeat_gap(self):
        a = line_frames(0, (0, ".", frame(10, adds(0, 2))), (100, ".", frame(15, adds(5, 1))),
                        (200, ".", frame(20, [feed.full_heartbeat()], count=0)))
        arbitration = Arbitration(CONFIG, a, [])
        kinds = [(op.type, op.seq, op.last) for op in arbitration.ops]
        self.assertEqual(kinds, [(OP_ADD, 10, 10), (OP_ADD, 11, 11), (OP_GAP, 12, 14), (OP_ADD, 15, 15),
                                 (OP_GAP, 16, 19)])
        self.assertEqual(arbitration.ops[2].qty, 3)
        self.assertEqual(arbitration.last_seq(), 19)

    def test_first_packet_sets_the_start(self):
        a = line_frames(0, (100, ".", frame(50, adds(0, 2))), (300, ".", frame(48, adds(0, 6))))
        arbitration = Arbitration(CONFIG, a, [])
        self.assertEqual([op.seq for op in arbitration.ops], [50, 51, 52, 53])

    def test_message_types(self):
        messages = [feed.full_add(1, 3, 100, 1), feed.full_delete(1), feed.full_message(feed.MT_EXECUTE, 1),
                    feed.full_message(0x77, 1)]
        arbitration = Arbitration(CONFIG, line_frames(0, (0, ".", frame(1, messages))), [])
        self.assertEqual([op.type for op in arbitration.ops], [OP_ADD, OP_DELETE, OP_OTHER, OP_OTHER])
        self.assertEqual(arbitration.ops[0].side, 1)
        self.assertEqual(arbitration.counters["unsupported"], 2)

    def test_signed_price(self):
        arbitration = Arbitration(CONFIG, line_frames(0, (0, ".", frame(1, [feed.full_add(1, 0, -3, 1)]))), [])
        self.assertEqual(arbitration.ops[0].price, -3)
        self.assertEqual(struct.unpack(">i", feed.full_add(1, 0, -3, 1)[8:12])[0], -3)
