import unittest

from mboref import check

WINDOW = [1000, 101000, 102000]


def failures(falls, rises, **summary):
    report = check.Report()
    check.check_irq_falls(report, [WINDOW], dict(summary, irq_n_falls_ns=falls, irq_n_rises_ns=rises))
    return report.failures


class IrqFallTest(unittest.TestCase):
    """An expected irq_n fall passes only inside its window, with the line high before it."""

    def test_fall_inside_the_window(self):
        self.assertEqual(failures([101500], [110000]), [])
        self.assertEqual(failures([500, 101000], [900, 120000]), [])

    def test_early_fall(self):
        found = failures([100900], [110000])
        self.assertTrue(found and "before the earliest allowed fall" in found[0], found)

    def test_late_or_missing_fall(self):
        self.assertTrue(failures([102100], []))
        self.assertTrue(failures([], []))

    def test_low_from_an_earlier_fall(self):
        found = failures([500], [])
        self.assertTrue(found and "already low" in found[0], found)

    def test_missing_fields_fail(self):
        report = check.Report()
        check.check_irq_falls(report, [WINDOW], {"registers": {}})
        self.assertTrue(report.failures)

    def test_emulated_output_is_noted(self):
        report = check.Report()
        check.check_irq_falls(report, [WINDOW], {"emulated": True})
        self.assertEqual(report.failures, [])
        self.assertTrue(report.notes)


if __name__ == "__main__":
    unittest.main()
