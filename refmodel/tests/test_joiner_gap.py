import json
import os
import shutil
import tempfile
import unittest
from unittest import mock

from mboref import check, emulate, gen, joiner
from mboref.arbiter import LineFrame
from mboref.feed import CT_ADD, CT_DELETE, CT_INTERVAL, CT_REDUCE, CT_REPLACE, CT_STATUS, ST_BOOK_RESET, Conflated, \
    Frame, conflated_order, feed_payload, full_add, full_amend, interval_end, multicast_mac, status_book_reset, \
    udp_frame
from mboref.registers import PartitionConfig
from mboref.snapshot import cycle_end, cycle_start, snapshot_address, snapshot_order

from tests.test_check import read, write

B_DELAY_NS = 100


def published(rows):
    """Conflated messages as (sequence, message) in the order sent, and how many were sent up to each row.

    The sequence numbers start again at 1 after a core reset.
    """
    messages = []
    sent = []
    for row in rows:
        parsed = Frame(bytes.fromhex(row[2]))
        if parsed.count:
            messages += [(parsed.seq + index, Conflated(raw)) for index, raw in enumerate(parsed.messages())]
        sent.append(len(messages))
    return messages, sent


def snapshot_rows(rows, config, cycles, left_out=None):
    """Snapshot frames of a cycler that reads the published book, beside these conflated rows.

    A cycle given as rows [r0, r1, ..., rn] starts after row r0, reads one
    slice of the order IDs after each of r1 to rn-1 and ends after rn. An
    order read after a row carries the state that every message numbered up
    to that row gives, so messages lost later on the wire count as well.
    ``left_out`` is a (cycle, order ID) that the cycle does not send or count.
    """
    messages, upto = published(rows)
    times = [int(row[0]) for row in rows]
    ids = sorted({message.order_id for _, message in messages if hasattr(message, "order_id")})
    steps = []
    for number, positions in enumerate(cycles):
        slices = len(positions) - 2
        steps.append((positions[0], number, "start", None))
        for index, row in enumerate(positions[1:-1]):
            steps.append((row, number, "read", ids[index * len(ids) // slices:(index + 1) * len(ids) // slices]))
        steps.append((positions[-1], number, "end", None))

    group, port = snapshot_address(config)
    limit = min(config.max_msgs, joiner.SNAPSHOT_FRAME_MSGS)
    book = {}
    applied = 0
    snap_seq = 1
    counts = {}
    t_ns = 0
    result = []
    for row, cycle, kind, chosen in sorted(steps, key=lambda step: step[:2]):
        while applied < upto[row]:
            message = messages[applied][1]
            applied += 1
            if message.type in (CT_ADD, CT_REPLACE, CT_REDUCE):
                book[message.order_id] = message
            elif message.type == CT_DELETE:
                book.pop(message.order_id, None)
            elif message.type == CT_STATUS and message.code == ST_BOOK_RESET:
                book = {}
        tag = messages[applied - 1][0] if applied else 0
        if kind == "start":
            batch = [cycle_start(cycle, tag)]
            counts[cycle] = 0
        elif kind == "end":
            batch = [cycle_end(cycle, counts[cycle], tag)]
        else:
            batch = [snapshot_order(book[order_id].side, book[order_id].flags, order_id, book[order_id].price,
                                    book[order_id].qty, book[order_id].stamp, tag)
                     for order_id in chosen if order_id in book and (cycle, order_id) != left_out]
            counts[cycle] += len(batch)

        # Halfway to the next conflated frame
        following = times[row + 1] if row + 1 < len(times) else times[row] + 20000
        t_ns = max(t_ns + 1, (times[row] + following) // 2)
        for first in range(0, len(batch), limit):
            chunk = batch[first:first + limit]
            payload = feed_payload(config.partition_id, len(chunk), snap_seq, cycle, chunk)
            data = udp_frame(multicast_mac(group), config.out_src_mac, config.out_src_ip, group, port, port, payload)
            result.append((t_ns, data))
            snap_seq += len(chunk)
            t_ns += 1
    return result


class Recorder(joiner.LateJoiner):
    """A late joiner that keeps what happened to it, for the tests to read."""

    made = []

    def __init__(self, name):
        self.history = []
        super().__init__(name)
        Recorder.made.append(self)

    def conflated(self, seq, raw):
        was_live = self.live
        gaps = self.conflated_gaps
        super().conflated(seq, raw)
        if self.conflated_gaps != gaps:
            self.history.append(("gap", seq, was_live))
        if raw[0] == CT_INTERVAL and self.live:
            self.history.append(("interval end", seq, None))

    def snapshot(self, snap_seq, raw):
        was_live = self.live
        problem = super().snapshot(snap_seq, raw)
        if self.live and not was_live:
            self.history.append(("live", self.start_tag, None))
        return problem


class Deaf(joiner.LateJoiner):
    """A late joiner that does not look at the conflated sequence numbers."""

    def conflated(self, seq, raw):
        self.next_conflated = None
        super().conflated(seq, raw)


class GapCase(unittest.TestCase):
    """Emulated output of a case with snapshot frames added and p0's conflated frames dropped in a tx reset."""

    name = None
    cycles = {}
    joiners = 0

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="mboref-joiner-gap-")
        cls.case_dir = gen.CASES[cls.name][2]().write(os.path.join(cls.root, "cases"))
        cls.good = os.path.join(cls.root, "good")
        emulate.emulate(cls.case_dir, cls.good)
        cls.rows = {line: read(os.path.join(cls.good, line + "a.txt")) for line in ("p0", "p1")}
        cls.snapshot = {line: snapshot_rows(cls.rows[line], PartitionConfig(partition), cls.cycles[line])
                        for partition, line in enumerate(("p0", "p1"))}

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def setUp(self):
        Recorder.made = []

    def output(self, lost=(), change=None, snapshot=None):
        """Case and output with p0's rows in ``lost`` dropped inside a tx reset.

        ``change(line, rows)`` may edit an output's conflated rows, and
        ``snapshot`` replaces p0's snapshot frames.
        """
        work = tempfile.mkdtemp(prefix="run-", dir=self.root)
        case_dir, out = os.path.join(work, "case"), os.path.join(work, "out")
        shutil.copytree(self.case_dir, case_dir)
        shutil.copytree(self.good, out)

        # Frames are lost, so the output must not read as emulated
        with open(os.path.join(out, "summary.json")) as handle:
            summary = json.load(handle)
        summary.pop("emulated", None)
        with open(os.path.join(out, "summary.json"), "w") as handle:
            json.dump(summary, handle)

        path = os.path.join(case_dir, "case.json")
        with open(path) as handle:
            spec = json.load(handle)
        spec["events"] = [event for event in spec["events"] if event.get("domain") != "tx"]
        if lost:
            rows = self.rows["p0"]
            after = min(index for index in range(lost[-1] + 1, len(rows)) if Frame(bytes.fromhex(rows[index][2])).count)
            asserted, released = int(rows[lost[0]][0]) - 1000, int(rows[after][0]) - 3000
            spec["events"].append({"t_ns": asserted - gen.SPI_WRITE_NS, "type": "reset", "domain": "tx",
                                   "for_ns": released - asserted, "conflated_loss": [0]})
        spec["joiners"] = self.joiners
        with open(path, "w") as handle:
            json.dump(spec, handle)

        for line in ("p0", "p1"):
            kept = [list(row) for index, row in enumerate(self.rows[line]) if line != "p0" or index not in lost]
            if change:
                change(line, kept)
            frames = snapshot if snapshot is not None and line == "p0" else self.snapshot[line]
            for side, delay in (("a", 0), ("b", B_DELAY_NS)):
                merged = [(int(row[0]) + delay, row[1], row[2]) for row in kept]
                merged += [(t_ns + delay, "1", data.hex()) for t_ns, data in frames]
                merged.sort(key=lambda row: row[0])
                write(os.path.join(out, "%s%s.txt" % (line, side)),
                      [(str(t_ns), flags, data) for t_ns, flags, data in merged])
        return case_dir, out

    def run_check(self, case_dir, out, joiner_class=Recorder):
        with mock.patch.object(joiner, "LateJoiner", joiner_class):
            return check.run(case_dir, out, "upgrade")

    def assertFails(self, report, text):
        self.assertTrue(any(text in failure for failure in report.failures), report.failures)

    def assertNoted(self, report, text):
        self.assertTrue(any(text in note for note in report.notes), report.notes)

    def resumed(self, lost):
        """First conflated number after p0's rows in ``lost``."""
        following = [Frame(bytes.fromhex(row[2])) for row in self.rows["p0"][lost[-1] + 1:]]
        return next(parsed.seq for parsed in following if parsed.count)

    def restarted_and_compared(self, lost):
        """Joiners of p0 start again at the gap and are live again only from a cycle that starts after it.

        Returns the number of joiners live before the gap and of those
        that joined after it and went live.
        """
        resumed = self.resumed(lost)
        before, after = 0, 0
        for made in Recorder.made:
            if not made.name.startswith("p0 "):
                continue
            gaps = [entry for entry in made.history if entry[0] == "gap"]
            self.assertLessEqual(len(gaps), 1, made.name)
            if not gaps:
                after += made.live and made.compared > 0
                continue
            self.assertEqual((gaps[0][1], made.first), (resumed, resumed), made.name)
            history = made.history[made.history.index(gaps[0]) + 1:]
            lives = [entry for entry in history if entry[0] == "live"]
            self.assertTrue(lives, made.name)
            self.assertGreaterEqual(lives[0][1] + 1, resumed, made.name)
            self.assertTrue([entry for entry in history if entry[0] == "interval end"], made.name)
            before += gaps[0][2]
        return before, after


class TxResetGapTest(GapCase):
    """reset_tx_gap: p0 sends interval 1 in rows 1 to 45 and interval 2 in rows 46 to 63, p1 in 1 to 22 and 23 to 38."""

    name = "reset_tx_gap"
    cycles = {"p0": [[1, 3, 6, 9], [12, 15, 18, 24, 27, 30], [33, 36, 39, 42], [47, 50, 53, 56, 58],
                     [59, 61, 62, 63]],
              "p1": [[0, 3, 6, 9], [10, 13, 16, 19], [24, 27, 30, 33], [34, 35, 36, 37]]}
    joiners = 9
    inside = [21, 22]               # during cycle 1, messages 903 to 992
    end = [44, 45]                  # the last two frames of interval 1 and its end

    # INPUTS THAT PASS

    def test_without_a_gap(self):
        report = self.run_check(*self.output())
        self.assertEqual(report.failures, [])
        self.assertNoted(report, "p0: 5 snapshot cycles ended")
        self.assertFalse([made.name for made in Recorder.made if made.conflated_gaps])

    def test_gap_inside_an_interval(self):
        report = self.run_check(*self.output(self.inside))
        self.assertEqual(report.failures, [])
        self.assertNoted(report, "discarded conflated messages 903 to 992")
        self.assertNoted(report, "p0: conflated messages 903 to 992 not received, joiners compared after them with "
                                 "the full book, taking the input from sequence 1")
        self.assertEqual(self.restarted_and_compared(self.inside), (2, 5))

    def test_gap_that_takes_an_interval_end(self):
        report = self.run_check(*self.output(self.end))
        self.assertEqual(report.failures, [])
        self.assertNoted(report, "end of interval 1 was lost")
        self.assertEqual(self.restarted_and_compared(self.end), (6, 2))

    def test_first_frame_lost(self):
        report = self.run_check(*self.output([0]))
        self.assertEqual(report.failures, [])
        self.assertNoted(report, "p0: conflated messages 1 to 2 not received, joiners compared after them with the "
                                 "full book, taking the input from sequence 1")

    # INPUTS THAT FAIL

    def test_joiner_that_does_not_restart(self):
        report = self.run_check(*self.output(self.inside), joiner_class=Deaf)
        self.assertFails(report, "p0 joiner from 0 ns: interval end 1 (sequence 2003): 90 orders missing")

    def test_joiner_that_does_not_restart_at_a_lost_end(self):
        report = self.run_check(*self.output(self.end), joiner_class=Deaf)
        self.assertFails(report, "p0 joiner from 0 ns: interval end 2 (sequence 2800): 45 orders missing")

    def test_changed_message_after_the_gap(self):
        changed = []

        def change(line, rows):
            if line != "p0" or changed:
                return
            for row in rows:
                parsed = Frame(bytes.fromhex(row[2]))
                if parsed.word12 != 2 or not parsed.count or parsed.seq < 2600:
                    continue
                for number, raw in enumerate(parsed.messages()):
                    if raw[0] in (CT_ADD, CT_REPLACE, CT_REDUCE):
                        data = bytearray.fromhex(row[2])
                        data[58 + 32 * number + 12] ^= 0x01
                        row[2] = data.hex()
                        changed.append(Conflated(raw).order_id)
                        return
        report = self.run_check(*self.output(self.inside, change))
        self.assertFails(report, "model gives")
        self.assertFails(report, "interval end 2 (sequence 2800): order %d held as" % changed[0])

    def test_order_left_out_of_the_cycle_after_the_gap(self):
        # An order added by a lost message and named by no later message
        messages = dict(published(self.rows["p0"])[0])
        later = {message.order_id for seq, message in messages.items() if seq > 992 and hasattr(message, "order_id")}
        order_id = next(messages[seq].order_id for seq in range(903, 993) if messages[seq].order_id not in later)
        frames = snapshot_rows(self.rows["p0"], PartitionConfig(0), self.cycles["p0"], left_out=(2, order_id))
        report = self.run_check(*self.output(self.inside, snapshot=frames))
        self.assertFails(report, "interval end 1 (sequence 2003): 1 orders missing, first [%d]" % order_id)


class CoreResetGapTest(GapCase):
    """core_reset: after the core reset p0 sends interval 1 in rows 9 and 10 and interval 2 in rows 11 to 13."""

    name = "core_reset"
    cycles = {"p0": [[1, 2, 3, 4], [8, 9, 10, 10], [13, 13, 13, 13]],
              "p1": [[1, 2, 3, 4], [7, 8, 9, 10], [11, 11, 11, 11]]}
    joiners = 0

    def test_gap_after_an_interval_end_that_covers_input(self):
        report = self.run_check(*self.output([12]))
        self.assertEqual(report.failures, [])
        self.assertNoted(report, "p0: conflated messages 138 to 182 not received, joiners compared after them with "
                                 "the full book, taking the input from sequence 578")
        self.assertTrue([made for made in Recorder.made if made.name.startswith("p0 ") and made.conflated_gaps
                         and made.compared])

    def test_joiner_that_does_not_restart(self):
        report = self.run_check(*self.output([12]), joiner_class=Deaf)
        self.assertFails(report, "p0 joiner from 0 ns: interval end 2 (sequence 191)")

    def test_gap_before_any_input_is_covered(self):
        report = self.run_check(*self.output([9]))
        self.assertFails(report, "p0: joiners are not compared after conflated messages 3 to 47")

    def test_book_reset_lost(self):
        report = self.run_check(*self.output([8]))
        self.assertFails(report, "p0: joiners are not compared after conflated messages 1 to 2")


class InputCase:
    def __init__(self, config, messages):
        payload = feed_payload(config.partition_id, len(messages), 1, 0, messages)
        group = config.in_group[0]
        data = udp_frame(multicast_mac(group), bytes(6), 1, group, 40000, config.in_port, payload)
        self.lines = {"p0a": [LineFrame(1000, set(), data, 0)], "p0b": []}

    def core_resets(self):
        return []


class ReferenceTest(unittest.TestCase):
    def test_book_after_a_gap_starts_from_the_interval_end(self):
        # The amend of an order not yet added is ignored, which it would not be if the
        # add published before the gap were taken into the starting book
        config = PartitionConfig(0)
        reference = joiner.Reference(InputCase(config, [full_amend(7, 100, 5), full_add(7, 0, 101, 3),
                                                        full_add(8, 0, 101, 4)]), config)
        reference.message(10, 1, status_book_reset())
        reference.message(11, 2, interval_end(0, 0, 1, 0))
        reference.message(20, 3, conflated_order(CT_ADD, 0, False, 7, 101, 3, 2))
        self.assertEqual(reference.book, {7: (0, 101, 3, 2)})
        reference.message(30, 5, interval_end(0, 1, 2, 3))
        self.assertEqual(reference.book, {7: (0, 101, 3, 2), 8: (0, 101, 4, 3)})
        self.assertEqual(reference.gaps, [(4, 4, 1)])


if __name__ == "__main__":
    unittest.main()
