import filecmp
import os
import shutil
import tempfile
import unittest

from mboref import check, emulate, gen


class CaseFilesTest(unittest.TestCase):
    """Committed cases are exactly what the generator writes, and a correct output passes them."""

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="mboref-gen-")
        cls.names = [name for name, (kind, _, _) in gen.CASES.items() if kind != "full"]
        for name in cls.names:
            gen.CASES[name][2]().write(cls.root)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def test_generator_is_deterministic(self):
        again = tempfile.mkdtemp(prefix="mboref-again-", dir=self.root)
        for name in ("basic", "bad_frames", "sram_flip"):
            gen.CASES[name][2]().write(again)
            comparison = filecmp.dircmp(os.path.join(self.root, name), os.path.join(again, name))
            self.assertEqual(comparison.diff_files + comparison.left_only + comparison.right_only, [], name)

    def test_committed_cases_are_current(self):
        for name in self.names:
            committed = os.path.join(gen.CI_DIR, name)
            self.assertTrue(os.path.isdir(committed), "%s is not in tests/cases" % name)
            fresh = os.path.join(self.root, name)
            files = sorted(os.listdir(fresh))
            self.assertEqual(sorted(os.listdir(committed)), files, name)
            match, mismatch, errors = filecmp.cmpfiles(fresh, committed, files, shallow=False)
            self.assertEqual(mismatch + errors, [], name)

    def test_emulated_outputs_pass(self):
        for name in self.names:
            out = os.path.join(self.root, "out", name)
            emulate.emulate(os.path.join(self.root, name), out)
            self.assertEqual(check.run(os.path.join(self.root, name), out).failures, [], name)
