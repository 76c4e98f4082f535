import json
import os
import shutil
import tempfile
import unittest

from mboref import check, emulate, gen
from mboref.arbiter import accept
from mboref.case import Case


class PinnedRestartTest(unittest.TestCase):
    """A restart point given by the case replaces the checker's search."""

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="mboref-restart-")
        cls.directory = gen.CASES["core_reset"][2]().write(os.path.join(cls.root, "cases"))
        cls.out = os.path.join(cls.root, "out")
        emulate.emulate(cls.directory, cls.out)
        case = Case(cls.directory)
        reset_ns = case.core_resets()[0]
        config = case.configs[0]
        cls.after = [accept(frame, config, 0)[0].seq for frame in case.lines["p0a"] if frame.t_ns > reset_ns]

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def pinned(self, seq):
        directory = os.path.join(self.root, "pinned")
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        shutil.copytree(self.directory, directory)
        path = os.path.join(directory, "case.json")
        with open(path) as handle:
            spec = json.load(handle)
        spec["restart_seq"] = {"p0": [seq]}
        with open(path, "w") as handle:
            json.dump(spec, handle)
        return check.run(directory, self.out).failures

    def test_first_packet_after_the_reset(self):
        self.assertEqual(check.run(self.directory, self.out).failures, [])
        self.assertEqual(self.pinned(self.after[0]), [])

    def test_later_packet_fails(self):
        self.assertTrue(self.pinned(self.after[1]))


class PartitionEnableTest(unittest.TestCase):
    """A P_CTRL write of 0 and the write of 1 after it restart that partition alone."""

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="mboref-enable-")
        cls.directory = gen.CASES["arb_disable_mid_frame"][2]().write(os.path.join(cls.root, "cases"))
        cls.out = os.path.join(cls.root, "out")
        emulate.emulate(cls.directory, cls.out)
        cls.case = Case(cls.directory)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def writes(self, address):
        return [event["t_ns"] for event in self.case.events
                if event["type"] == "write" and int(event["address"], 0) == address]

    def test_each_partition_restarts_at_its_own_disable(self):
        for partition, base in ((0, 0x0100), (1, 0x0200)):
            disable, enable = self.writes(base)
            self.assertEqual(self.case.restarts(partition), [(disable, enable)])

    def test_emulated_output_passes(self):
        self.assertEqual(check.run(self.directory, self.out).failures, [])

    def test_output_that_does_not_restart_fails(self):
        out = os.path.join(self.root, "cut")
        shutil.copytree(self.out, out)
        enable = self.writes(0x0200)[1]
        for side in "ab":
            path = os.path.join(out, "p1%s.txt" % side)
            with open(path) as handle:
                rows = [row for row in handle if int(row.split()[0]) < enable]
            with open(path, "w") as handle:
                handle.writelines(rows)
        failures = check.run(self.directory, out).failures
        self.assertTrue(any(failure.startswith("p1: 1 resets or disables were not followed") for failure in failures),
                        failures)
        self.assertFalse(any(failure.startswith("p0") for failure in failures), failures)


if __name__ == "__main__":
    unittest.main()
