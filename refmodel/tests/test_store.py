import random
import unittest

from mboref import store


class HashTest(unittest.TestCase):
    def test_permutation_inverts(self):
        rng = random.Random(2)
        for order_id in [0, 1, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(2000)]:
            self.assertEqual(store.unpermute(store.permute(order_id)), order_id)

    def test_permutation_is_a_bijection_on_a_block(self):
        images = {store.permute(order_id) for order_id in range(1 << 16)}
        self.assertEqual(len(images), 1 << 16)

    def test_alternate_bucket_rebuilds_primary(self):
        rng = random.Random(3)
        for _ in range(2000):
            order_id = rng.getrandbits(32)
            primary, alternate, remainder = store.buckets(order_id)
            self.assertNotEqual(primary, alternate)
            self.assertEqual(alternate ^ store.alternate_offset(remainder), primary)
            self.assertEqual(store.unpermute((primary << 15) | remainder), order_id)

    def test_annex_uses_another_pair(self):
        primary, _, _ = store.buckets(1234)
        annex, _, _ = store.buckets(1234, annex=True)
        self.assertEqual(primary ^ annex, store.ANNEX_BUCKET_XOR)


class EccTest(unittest.TestCase):
    def test_positions(self):
        self.assertEqual(store.POSITIONS[:5], [3, 5, 6, 7, 9])
        self.assertEqual(store.POSITIONS[-1], 143)

    def test_zero_data_has_zero_check(self):
        self.assertEqual(store.check_bits(0), 0)

    def test_single_errors_are_corrected(self):
        rng = random.Random(4)
        data = rng.getrandbits(135)
        check = store.check_bits(data)
        for bit in range(135):
            self.assertEqual(store.decode(data ^ (1 << bit), check), (data, "corrected"))
        for bit in range(9):
            self.assertEqual(store.decode(data, check ^ (1 << bit)), (data, "corrected"))

    def test_double_errors_are_detected(self):
        rng = random.Random(5)
        for _ in range(300):
            data = rng.getrandbits(135)
            check = store.check_bits(data)
            first, second = rng.sample(range(144), 2)
            bad_data, bad_check = data, check
            for bit in (first, second):
                if bit < 135:
                    bad_data ^= 1 << bit
                else:
                    bad_check ^= 1 << (bit - 135)
            self.assertEqual(store.decode(bad_data, bad_check)[1], "uncorrectable")

    def test_slot_words(self):
        data = (0x5A << 127) | 0x123456789
        words = store.slot_words(data)
        self.assertEqual(words[0] >> 27, store.check_bits(data))
        self.assertEqual(words[3], 0x123456789)
        self.assertEqual(((words[0] & 0x7FFFFFF) << 108) | (words[1] << 72) | (words[2] << 36) | words[3], data)


class OccupancyTest(unittest.TestCase):
    def identifier(self, bucket, remainder):
        return store.unpermute((bucket << 15) | remainder)

    def test_insert_takes_the_less_full_bucket(self):
        primary, remainder = 1000, 0x1234
        alternate = primary ^ store.alternate_offset(remainder)
        first = self.identifier(primary, remainder)
        partner = self.identifier(primary, remainder ^ 0x7FFF)
        fill = store.Occupancy()

        # Primary on a tie, then the emptier alternate although the primary has room
        fill.insert(first)
        self.assertEqual((fill.home[first], fill.way[first]), (primary, 0))
        fill.insert(partner)
        self.assertEqual((fill.home[partner], fill.way[partner]), (alternate, 0))

        # A third ID homed in the primary bucket, whose other bucket holds one entry too
        other = 0x0456
        spare = primary ^ store.alternate_offset(other)
        blocker = self.identifier(spare, 0x2222)
        third = self.identifier(primary, other)
        fill.insert(blocker)
        self.assertEqual(fill.home[blocker], spare)
        fill.insert(third)
        self.assertEqual((fill.home[third], fill.way[third]), (primary, 1))
        self.assertEqual(fill.moves, 0)

    def test_freed_way_is_taken_again(self):
        primary, remainder = 2000, 0x0777
        members = [self.identifier(primary, remainder), self.identifier(primary, remainder ^ 0x7FFF)]
        alternate = primary ^ store.alternate_offset(remainder)
        members += [self.identifier(alternate, remainder), self.identifier(alternate, remainder ^ 0x7FFF)]
        fill = store.Occupancy()
        for order in members:
            fill.insert(order)
        self.assertEqual(sorted((fill.home[order], fill.way[order]) for order in members),
                         sorted([(primary, 0), (primary, 1), (alternate, 0), (alternate, 1)]))
        vacated = (fill.home[members[0]], fill.way[members[0]])
        fill.remove(members[0])
        fill.insert(members[0])
        self.assertEqual((fill.home[members[0]], fill.way[members[0]]), vacated)
