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


if __name__ == "__main__":
    unittest.main()
