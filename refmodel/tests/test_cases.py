import os
import random
import shutil
import tempfile
import unittest
from unittest import mock

from mboref import emulate, gen, store
from mboref.case import Case
from mboref.registers import P_CTRL, PARTITION_BASE

# Worked out here from the harness and the specification, not taken from the generator
CLEAR_NS = 262144 * 4 / 90e6 * 1e9      # four writes per slot at 90 MHz
FAST_CLEAR_NS = 8192 * 2 / 90e6 * 1e9   # the directory's two intervals of 8,192 levels, one a cycle
WRITE_NS = (1 + 2 * 56 + 1 + 2) * 100   # one SPI write frame at 5 MHz
SETUP_NS = 1000 + 3 * 13200 + 2 * 2000  # board reset and three STATUS polls
FIFO_WORDS = 4096


def clear_windows(case):
    """Table clears of a case: (start, end, RX FIFO words that may arrive on a line)."""
    enables = [number for number, (address, value) in enumerate(case.registers)
               if address in [base + P_CTRL for base in PARTITION_BASE] and value & 1]
    start = SETUP_NS + (enables[-1] + 1) * WRITE_NS
    windows = [(0, start + (FAST_CLEAR_NS if case.fast_clear else CLEAR_NS), 0)]
    for reset_ns in case.core_resets():
        release = reset_ns + 2 * WRITE_NS
        windows.append((reset_ns, release + CLEAR_NS, FIFO_WORDS))
    return windows


def clear_violations(case_dir):
    case = Case(case_dir)
    problems = []
    for name, frames in case.lines.items():
        for start, end, allowed in clear_windows(case):
            words = sum((len(frame.data) + 3) // 4 for frame in frames if start <= frame.t_ns < end)
            if words > allowed:
                problems.append("%s: %d words between %d and %d ns" % (name, words, start, end))
    return problems


class ClearTimingTest(unittest.TestCase):
    def test_committed_cases_wait_for_the_clear(self):
        for name, (kind, _, _) in gen.CASES.items():
            if kind == "full":
                continue
            self.assertEqual(clear_violations(os.path.join(gen.CI_DIR, name)), [], name)

    def test_a_case_without_the_clear_is_caught(self):
        root = tempfile.mkdtemp(prefix="mboref-clear-")
        try:
            with mock.patch.object(gen, "TABLE_CLEAR_NS", 0):
                directory = gen.CASES["basic"][2]().write(root)
            self.assertNotEqual(clear_violations(directory), [])
            with mock.patch.object(gen, "FAST_CLEAR_NS", 0):
                directory = gen.CASES["vanish_merge"][2]().write(root)
            self.assertNotEqual(clear_violations(directory), [])
        finally:
            shutil.rmtree(root)

    def test_basic_alone_keeps_the_full_first_clear(self):
        slow = [name for name, (kind, _, build) in gen.CASES.items() if kind != "full" and not build().fast_clear]
        self.assertEqual(slow, ["basic"])
        self.assertFalse(gen.CaseBuilder("full_churn", 1).fast_clear)


class PendingCapTest(unittest.TestCase):
    def test_cap_boundaries_are_counted(self):
        builder = gen.CASES["r1_pending_cap"][2]()
        self.assertGreaterEqual(builder.expect["p0.pressure"], 5)
        root = tempfile.mkdtemp(prefix="mboref-cap-")
        try:
            directory = builder.write(root)
            frames, counters = emulate.emulate_segment(Case(directory).configs[0], Case(directory),
                                                       None, None, builder.run_us() * 1000)
            self.assertEqual(counters["pressure"], builder.expect["p0.pressure"])
        finally:
            shutil.rmtree(root)


class PlacementTest(unittest.TestCase):
    def test_partner_shares_the_bucket_pair(self):
        rng = random.Random(5)
        for _ in range(200):
            order = rng.getrandbits(32)
            partner = gen.same_pair_partner(order)
            self.assertNotEqual(partner, order)
            self.assertEqual(store.buckets(partner)[:2], store.buckets(order)[:2])

    def test_clusters_take_the_planned_moves(self):
        clusters = gen.Clusters(random.Random(7))
        inserts = []
        for depth in (1, 2, 1, 2):
            inserts += clusters.cluster(depth)[0]
        self.assertEqual(clusters.moves, 6)
        gen.check_moves(inserts, 6)
        with self.assertRaises(RuntimeError):
            gen.check_moves(inserts, 5)
        with self.assertRaises(RuntimeError):
            gen.check_moves(inserts[:-1], 6)

    def test_occupancy_moves_along_the_shortest_path(self):
        clusters = gen.Clusters(random.Random(8))
        plan, _ = clusters.cluster(2)
        fill = store.Occupancy()
        for order in plan:
            fill.insert(order)
        self.assertEqual(fill.moves, 2)
        for order in plan:
            self.assertIn(fill.home[order], store.buckets(order)[:2])
