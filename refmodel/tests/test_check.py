import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from unittest import mock

from mboref import check, emulate, gen
from mboref.engine import Engine
from mboref.feed import CT_ADD, Frame

PACKAGE_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read(path):
    with open(path) as handle:
        return [row.split() for row in handle.read().splitlines() if row.strip()]


def write(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(row) + "\n")


class CheckerTest(unittest.TestCase):
    """The checker passes a correct output and fails each kind of damage."""

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="mboref-")
        cls.cases = {}
        for name in ("basic", "core_reset", "core_reset_busy", "sram_flip", "heartbeats"):
            directory = gen.CASES[name][2]().write(os.path.join(cls.root, "cases"))
            out = os.path.join(cls.root, "good", name)
            emulate.emulate(directory, out)
            cls.cases[name] = (directory, out)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def damaged(self, name):
        directory, out = self.cases[name]
        copy = tempfile.mkdtemp(prefix="out-", dir=self.root)
        shutil.rmtree(copy)
        shutil.copytree(out, copy)
        return directory, copy

    def failures(self, directory, out):
        return check.run(directory, out).failures

    def assertFails(self, directory, out, text):
        failures = self.failures(directory, out)
        self.assertTrue(failures, "no failure reported")
        self.assertTrue(any(text in failure for failure in failures), failures)

    def both(self, out, line, edit):
        for side in "ab":
            path = os.path.join(out, "%s%s.txt" % (line, side))
            rows = read(path)
            edit(rows)
            write(path, rows)

    def test_good_outputs_pass(self):
        for name, (directory, out) in self.cases.items():
            self.assertEqual(self.failures(directory, out), [], name)

    def test_one_byte_changed(self):
        directory, out = self.damaged("basic")

        def edit(rows):
            data = bytearray.fromhex(rows[3][2])
            data[58 + 16 + 13] ^= 0x01
            rows[3][2] = data.hex()
        self.both(out, "p0", edit)
        self.assertFails(directory, out, "model gives")

    def test_frame_missing(self):
        directory, out = self.damaged("basic")
        self.both(out, "p1", lambda rows: rows.pop(2))
        self.assertFails(directory, out, "expected")

    def test_level_reordered(self):
        directory, out = self.damaged("basic")
        rows = read(os.path.join(out, "p0a.txt"))
        target = None
        for index, row in enumerate(rows):
            data = bytes.fromhex(row[2])
            messages = Frame(data).messages()
            for number in range(len(messages) - 1):
                first, second = messages[number], messages[number + 1]
                if first[0] == second[0] == CT_ADD and first[1:2] == second[1:2] and first[8:12] == second[8:12]:
                    target = (index, number)
                    break
            if target:
                break
        self.assertIsNotNone(target)

        def edit(rows):
            data = bytearray.fromhex(rows[target[0]][2])
            start = 58 + 32 * target[1]
            data[start:start + 64] = data[start + 32:start + 64] + data[start:start + 32]
            rows[target[0]][2] = data.hex()
        self.both(out, "p0", edit)
        self.assertFails(directory, out, "placed ahead")
        self.assertFails(directory, out, "model gives")

    def test_a_and_b_differ(self):
        directory, out = self.damaged("basic")
        path = os.path.join(out, "p0b.txt")
        rows = read(path)
        data = bytearray.fromhex(rows[1][2])
        data[-1] ^= 0x80
        rows[1][2] = data.hex()
        write(path, rows)
        self.assertFails(directory, out, "differs between A and B")

    def test_bad_fcs_flag(self):
        directory, out = self.damaged("basic")
        path = os.path.join(out, "p1a.txt")
        rows = read(path)
        rows[0][1] = "0"
        write(path, rows)
        self.assertFails(directory, out, "bad FCS")

    def test_skew(self):
        directory, out = self.damaged("basic")
        path = os.path.join(out, "p1b.txt")
        rows = read(path)
        rows[4][0] = str(int(rows[4][0]) + 1500)
        write(path, rows)
        self.assertFails(directory, out, "skew")

    def test_ip_checksum(self):
        directory, out = self.damaged("basic")

        def edit(rows):
            data = bytearray.fromhex(rows[0][2])
            data[24] ^= 0x10
            rows[0][2] = data.hex()
        self.both(out, "p0", edit)
        self.assertFails(directory, out, "IPv4 header checksum")

    def test_output_cut_short(self):
        directory, out = self.damaged("basic")
        self.both(out, "p0", lambda rows: rows.__delitem__(slice(len(rows) // 2, None)))
        self.assertFails(directory, out, "input runs to sequence")

    def test_missing_files(self):
        directory, out = self.damaged("basic")
        os.remove(os.path.join(out, "p1b.txt"))
        self.assertFails(directory, out, "cannot read")
        directory, out = self.damaged("basic")
        os.remove(os.path.join(out, "summary.json"))
        self.assertFails(directory, out, "cannot read")

    def test_testbench_error(self):
        directory, out = self.damaged("basic")
        path = os.path.join(out, "summary.json")
        with open(path) as handle:
            summary = json.load(handle)
        summary["error"] = "timeout"
        with open(path, "w") as handle:
            json.dump(summary, handle)
        self.assertFails(directory, out, "testbench error")

    def test_expected_counter(self):
        directory, out = self.damaged("sram_flip")
        path = os.path.join(out, "summary.json")
        with open(path) as handle:
            summary = json.load(handle)
        summary["registers"]["0x01cc"] = 0
        with open(path, "w") as handle:
            json.dump(summary, handle)
        self.assertFails(directory, out, "ecc_corrected")

    def test_no_restart_after_core_reset(self):
        directory, out = self.damaged("core_reset")
        with open(os.path.join(directory, "case.json")) as handle:
            reset_ns = json.load(handle)["events"][0]["t_ns"]
        self.both(out, "p0", lambda rows: rows.__delitem__(
            slice(min(i for i, row in enumerate(rows) if int(row[0]) > reset_ns), None)))
        self.assertFails(directory, out, "not followed by a restart")

    def test_heartbeat_sequence(self):
        directory, out = self.damaged("heartbeats")

        def edit(rows):
            for row in rows:
                data = bytearray.fromhex(row[2])
                if data[44:46] == b"\x00\x00":
                    data[53] ^= 0x01
                    row[2] = data.hex()
                    return
        self.both(out, "p1", edit)
        self.assertFails(directory, out, "heartbeat")

    def test_case_that_depends_on_timing(self):
        directory, out = self.cases["basic"]
        copy = os.path.join(self.root, "late_fill")
        shutil.copytree(directory, copy)
        a_rows = read(os.path.join(copy, "p0a.txt"))
        b_rows = read(os.path.join(copy, "p0b.txt"))
        late = b_rows[5]
        late[0] = str(int(late[0]) + 300000)
        del a_rows[5]
        write(os.path.join(copy, "p0a.txt"), a_rows)
        write(os.path.join(copy, "p0b.txt"), b_rows)
        self.assertFails(copy, out, "not timing-free")

    def test_command_exit_codes(self):
        directory, out = self.cases["basic"]
        environment = dict(os.environ, PYTHONPATH=PACKAGE_ROOT)
        good = subprocess.run([sys.executable, "-m", "mboref.check", directory, out],
                              env=environment, capture_output=True, text=True)
        self.assertEqual(good.returncode, 0, good.stdout)
        self.assertIn("all checks passed", good.stdout)
        missing = subprocess.run([sys.executable, "-m", "mboref.check", directory, out + "-none"],
                                 env=environment, capture_output=True, text=True)
        self.assertNotEqual(missing.returncode, 0)
        self.assertIn("checks failed", missing.stdout)


class DamagedRecordTest(unittest.TestCase):
    """A case that names uncorrectable records is checked against a flush that drops them."""

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="mboref-damage-")
        cls.directory = gen.CASES["flush_fatal_links"][2]().write(os.path.join(cls.root, "cases"))
        with open(os.path.join(cls.directory, "case.json")) as handle:
            cls.targets = {entry["order"] for entry in json.load(handle)["damaged_records"]}

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def output(self, name, damage=True, keep_order=False):
        """Emulated output marked as a testbench run, with the named records dropped or not."""
        targets = self.targets if damage else set()

        class Damaging(Engine):
            def seal(self, last_seq, flags=0):
                for order_id in targets & set(self.pending):
                    self.damage(order_id)
                if keep_order:
                    self._flush_order = lambda level: [order_id for order_id in self.levels[level]
                                                       if order_id not in self.damaged]
                    for order_id in list(self.damaged):
                        self.live.pop(order_id, None)
                        self.counters["ecc_fatal"] += 1
                return super().seal(last_seq, flags)

        out = os.path.join(self.root, name)
        with mock.patch.object(emulate, "Engine", Damaging):
            emulate.emulate(self.directory, out)
        path = os.path.join(out, "summary.json")
        with open(path) as handle:
            summary = json.load(handle)
        summary["emulated"] = False
        with open(path, "w") as handle:
            json.dump(summary, handle)
        return out

    def test_dropping_flush_passes(self):
        self.assertEqual(check.run(self.directory, self.output("good")).failures, [])

    def test_flush_that_publishes_the_record_fails(self):
        failures = check.run(self.directory, self.output("published", damage=False)).failures
        self.assertTrue(any("model gives" in failure for failure in failures), failures)
        self.assertTrue(any("counter ecc_fatal is 0" in failure for failure in failures), failures)

    def test_records_behind_kept_in_list_order_fail(self):
        failures = check.run(self.directory, self.output("list_order", keep_order=True)).failures
        self.assertTrue(any("model gives" in failure for failure in failures), failures)
