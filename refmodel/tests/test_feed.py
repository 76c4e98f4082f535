import random
import struct
import unittest

from mboref import feed


class ChecksumTest(unittest.TestCase):
    def test_crc32_check_value(self):
        # Check value of the IEEE 802.3 CRC-32 over the ASCII digits 1 to 9
        self.assertEqual(feed.crc32(b"123456789"), 0xCBF43926)

    def test_fcs_residue(self):
        # A frame followed by its own FCS leaves the fixed CRC-32 residue
        data = bytes(range(60))
        self.assertEqual(feed.crc32(data + feed.fcs(data)), 0x2144DF1C)

    def test_ones_complement_sum_rfc1071(self):
        # Worked example of RFC 1071, section 3
        self.assertEqual(feed.ones_sum(bytes.fromhex("0001f203f4f5f6f7")), 0xDDF2)
        self.assertEqual(feed.ip_checksum(bytes.fromhex("0001f203f4f5f6f7")), 0x220D)

    def test_ip_header_checksum(self):
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(feed.ip_checksum(header), 0xB861)

    def test_multicast_mac(self):
        self.assertEqual(feed.multicast_mac(feed.ip_value("239.3.0.1")).hex(":"), "01:00:5e:03:00:01")
        self.assertEqual(feed.multicast_mac(feed.ip_value("239.131.0.1")).hex(":"), "01:00:5e:03:00:01")


class RoundTripTest(unittest.TestCase):
    def test_frame_fields(self):
        messages = [feed.full_add(7, 1, -5, 100), feed.full_delete(9)]
        payload = feed.feed_payload(3, 2, (1 << 40) + 5, 99, messages)
        data = feed.udp_frame(feed.multicast_mac(0xEF010003), b"\x02" * 6, 0x0A010003, 0xEF010003,
                              40000, 30003, payload)
        frame = feed.Frame(data)
        self.assertIsNone(frame.error)
        self.assertEqual((frame.version_ihl, frame.ttl, frame.protocol, frame.frag), (0x45, 16, 17, 0x4000))
        self.assertTrue(frame.ip_checksum_ok())
        self.assertEqual(frame.udp_length, frame.expected_udp_length())
        self.assertEqual((frame.partition, frame.count, frame.seq, frame.word12), (3, 2, (1 << 40) + 5, 99))
        self.assertEqual(frame.messages(), messages)
        self.assertEqual(feed.parse_full(messages[0]), (feed.MT_ADD, 1, 7, -5, 100))

    def test_heartbeat_packet_holds_one_message(self):
        payload = feed.feed_payload(0, 0, 12, 0, [feed.full_heartbeat()])
        data = feed.udp_frame(b"\x01" * 6, b"\x02" * 6, 1, 2, 3, 4, payload)
        frame = feed.Frame(data)
        self.assertEqual(frame.udp_length, 8 + 16 + 32)
        self.assertEqual(frame.expected_udp_length(), frame.udp_length)

    def test_conflated_messages(self):
        rng = random.Random(1)
        for _ in range(200):
            kind = rng.choice([feed.CT_ADD, feed.CT_REPLACE, feed.CT_REDUCE])
            fields = (rng.randrange(2), rng.randrange(2), rng.getrandbits(32), rng.randint(-(1 << 31), (1 << 31) - 1),
                      rng.getrandbits(32), rng.getrandbits(40))
            raw = feed.conflated_order(kind, *fields)
            self.assertEqual(len(raw), 32)
            message = feed.Conflated(raw)
            self.assertEqual((message.type, message.side, message.flags, message.order_id, message.price,
                              message.qty, message.stamp), (kind,) + fields)
        end = feed.Conflated(feed.interval_end(5, 7, 11, (1 << 33) + 1))
        self.assertEqual((end.flags, end.interval, end.count, end.last_seq), (5, 7, 11, (1 << 33) + 1))
        gap = feed.Conflated(feed.status_gap(2, 100, 17))
        self.assertEqual((gap.code, gap.gaps, gap.gap_first, gap.gap_lost), (2, 2, 100, 17))
        self.assertEqual(feed.conflated_delete(0xDEADBEEF), struct.pack(">B3xI24x", 0x14, 0xDEADBEEF))
        self.assertEqual(feed.status_book_reset()[:2], b"\x16\x01")
