import json
import os
import shutil
import tempfile
import unittest

from mboref import check, emulate, gen
from mboref.arbiter import OP_ADD, Op
from mboref.feed import Frame
from mboref.registers import PartitionConfig

from tests.test_check import read, write


def frames_of(out, line):
    """(row index, time, first sequence, count, interval) of each frame on an output."""
    result = []
    for index, row in enumerate(read(os.path.join(out, line + ".txt"))):
        parsed = Frame(bytes.fromhex(row[2]))
        result.append((index, int(row[0]), parsed.seq, parsed.count, parsed.word12))
    return result


class Arbitrated:
    def __init__(self, ops):
        self.ops = ops

    def last_seq(self):
        return self.ops[-1].last if self.ops else None


class ConflatedGapTest(unittest.TestCase):
    """Gaps in the conflated sequence pass only inside a tx reset that explains them."""

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="mboref-gap-")
        cls.case_dir = gen.CASES["reset_tx_gap"][2]().write(os.path.join(cls.root, "cases"))
        cls.good = os.path.join(cls.root, "good")
        emulate.emulate(cls.case_dir, cls.good)
        cls.frames = frames_of(cls.good, "p0a")

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def copies(self):
        work = tempfile.mkdtemp(prefix="run-", dir=self.root)
        case_dir, out = os.path.join(work, "case"), os.path.join(work, "out")
        shutil.copytree(self.case_dir, case_dir)
        shutil.copytree(self.good, out)
        # These copies stand for testbench output with frames lost, so they must not read as emulated
        path = os.path.join(out, "summary.json")
        with open(path) as handle:
            summary = json.load(handle)
        summary.pop("emulated", None)
        with open(path, "w") as handle:
            json.dump(summary, handle)
        return case_dir, out

    def interval_frames(self, interval):
        return [frame for frame in self.frames if frame[4] == interval and frame[3] > 0]

    def set_reset(self, case_dir, asserted, released, loss=(0,)):
        """Replace the case's tx reset by one asserted and released at the given times."""
        path = os.path.join(case_dir, "case.json")
        with open(path) as handle:
            spec = json.load(handle)
        t_ns = asserted - gen.SPI_WRITE_NS
        spec["events"] = [{"t_ns": t_ns, "type": "reset", "domain": "tx",
                           "for_ns": released - asserted, "conflated_loss": list(loss)}]
        with open(path, "w") as handle:
            json.dump(spec, handle)

    def drop(self, out, rows):
        for side in "ab":
            path = os.path.join(out, "p0%s.txt" % side)
            kept = [row for index, row in enumerate(read(path)) if index not in rows]
            write(path, kept)

    def lose(self, case_dir, out, lost):
        """Drop frames of p0 and put a tx reset around them."""
        after = min(frame for frame in self.frames if frame[0] > lost[-1][0])
        self.drop(out, {frame[0] for frame in lost})
        self.set_reset(case_dir, lost[0][1] - 1000, after[1] - 3000)

    def assertFails(self, report, text):
        self.assertTrue(any(text in failure for failure in report.failures), report.failures)

    # GAPS THAT PASS

    def test_reset_that_loses_nothing_passes_unmarked(self):
        case_dir, out = self.copies()
        frames = self.interval_frames(1)
        self.set_reset(case_dir, frames[20][1] - 1000, frames[20][1] + 20000, loss=())
        self.assertEqual(check.run(case_dir, out).failures, [])

    def test_gap_inside_an_interval(self):
        case_dir, out = self.copies()
        self.lose(case_dir, out, self.interval_frames(1)[20:22])
        report = check.run(case_dir, out)
        self.assertEqual(report.failures, [])
        self.assertTrue(any("discarded conflated messages 903 to 992" in note for note in report.notes),
                        report.notes)

    def test_lost_interval_end_is_placed(self):
        case_dir, out = self.copies()
        self.lose(case_dir, out, self.interval_frames(1)[-2:])
        report = check.run(case_dir, out)
        self.assertEqual(report.failures, [])
        self.assertTrue(any("end of interval 1 was lost" in note for note in report.notes), report.notes)

    # GAPS THAT FAIL

    def test_gap_outside_any_reset(self):
        case_dir, out = self.copies()
        lost = self.interval_frames(1)[20:22]
        self.drop(out, {frame[0] for frame in lost})
        later = self.interval_frames(2)[0][1]
        self.set_reset(case_dir, later + 1000, later + 20000)
        report = check.run(case_dir, out)
        self.assertFails(report, "starts at sequence 993, expected 903")
        self.assertFails(report, "left no gap in the conflated sequence")

    def test_frame_after_the_gap_starts_before_the_release(self):
        case_dir, out = self.copies()
        lost = self.interval_frames(1)[20:22]
        after = self.interval_frames(1)[22]
        self.drop(out, {frame[0] for frame in lost})
        self.set_reset(case_dir, lost[0][1] - 1000, after[1] + 5000)
        self.assertFails(check.run(case_dir, out), "starts at sequence")

    def test_marked_reset_that_loses_nothing(self):
        case_dir, out = self.copies()
        frames = self.interval_frames(1)
        self.set_reset(case_dir, frames[20][1] - 1000, frames[20][1] + 20000)
        self.assertFails(check.run(case_dir, out), "left no gap in the conflated sequence")

    def test_marked_reset_on_emulated_output_is_noted(self):
        case_dir, out = self.copies()
        shutil.rmtree(out)
        shutil.copytree(self.good, out)
        frames = self.interval_frames(1)
        self.set_reset(case_dir, frames[20][1] - 1000, frames[20][1] + 20000)
        report = check.run(case_dir, out)
        self.assertEqual(report.failures, [])
        self.assertTrue(any("not enforced on emulated output" in note for note in report.notes), report.notes)

    def test_gap_larger_than_the_tx_fifo(self):
        case_dir, out = self.copies()
        lost = self.interval_frames(1)[5:32]
        self.assertGreater(sum(frame[3] for frame in lost), check.TX_FIFO_MSGS + 2 * 45)
        self.lose(case_dir, out, lost)
        self.assertFails(check.run(case_dir, out), "starts at sequence")

    def test_two_interval_ends_lost(self):
        case_dir, out = self.copies()
        self.lose(case_dir, out, self.interval_frames(1)[-1:] + self.interval_frames(2))
        self.assertFails(check.run(case_dir, out), "one lost interval end, not 2")

    def test_changed_message_after_the_gap(self):
        case_dir, out = self.copies()
        self.lose(case_dir, out, self.interval_frames(1)[20:22])
        target = self.interval_frames(1)[23][0] - 2
        for side in "ab":
            path = os.path.join(out, "p0%s.txt" % side)
            rows = read(path)
            data = bytearray.fromhex(rows[target][2])
            data[58 + 12] ^= 0x01
            rows[target][2] = data.hex()
            write(path, rows)
        self.assertFails(check.run(case_dir, out), "model gives")

    def test_changed_message_before_a_lost_end(self):
        case_dir, out = self.copies()
        frames = self.interval_frames(1)
        self.lose(case_dir, out, frames[-2:])
        target = frames[-3][0]
        for side in "ab":
            path = os.path.join(out, "p0%s.txt" % side)
            rows = read(path)
            data = bytearray.fromhex(rows[target][2])
            data[58 + 12] ^= 0x01
            rows[target][2] = data.hex()
            write(path, rows)
        self.assertFails(check.run(case_dir, out), "no boundary up to sequence")


class StaleBookTest(unittest.TestCase):
    """After a gap the book may differ from the full book only in stale orders."""

    def checker(self):
        config = PartitionConfig(0)
        ops = [Op(OP_ADD, 1, 0, 7, 100, 10)]
        report = check.Report()
        segment = check.SegmentChecker(report, "p0", config, Arbitrated(ops), True)
        segment.full.orders = {7: (0, 100, 10, 1), 8: (0, 101, 5, 2)}
        segment.subscriber.orders = {8: (0, 101, 5, 2)}
        return report, segment

    def test_strict_before_a_gap(self):
        report, segment = self.checker()
        segment.judge_book(0)
        self.assertTrue(any("book differs" in failure for failure in report.failures), report.failures)

    def test_stale_order_may_differ(self):
        report, segment = self.checker()
        segment.stale = {7}
        segment.judge_book(0)
        self.assertEqual(report.failures, [])

    def test_other_order_may_not_differ(self):
        report, segment = self.checker()
        segment.stale = {7}
        segment.subscriber.orders[8] = (0, 101, 4, 2)
        segment.judge_book(0)
        self.assertTrue(any("outside the lost messages" in failure for failure in report.failures),
                        report.failures)


if __name__ == "__main__":
    unittest.main()
