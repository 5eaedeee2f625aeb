import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SETS = os.path.join(ROOT, "tests", "cases", "pnr_release")
REPORTS = os.path.join(ROOT, "tests", "cases", "pnr_summary")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import pnr_release  # noqa: E402


def release(name):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pnr_release.py"),
                          os.path.join(SETS, name)], capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def summary_of(case):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pnr_summary.py"),
                          os.path.join(REPORTS, case)], capture_output=True, text=True)
    return run.stdout


class ReleaseRuleTest(unittest.TestCase):

    def test_committed_and_one_other_seed_meet(self):
        status, text = release("meets")
        self.assertEqual(status, 0, text)
        self.assertIn("seed 2: NOT MET", text)
        self.assertIn("seed 4: no summary", text)
        self.assertIn("release rule met: committed seed 1 and seed 3", text)

    def test_committed_seed_missing_a_clock_fails(self):
        status, text = release("committed_clock_missed")
        self.assertEqual(status, 1, text)
        self.assertIn("seed 1 (committed): NOT MET", text)
        self.assertIn("clock $glbnet$clk_core at 44.0 MHz against 50.0 MHz", text)
        self.assertIn("the committed seed 1 does not meet it", text)

    def test_only_committed_seed_meeting_fails(self):
        status, text = release("only_committed")
        self.assertEqual(status, 1, text)
        self.assertIn("crossing net over its bound", text)
        self.assertIn("1 loaded nets without routing", text)
        self.assertIn("no seed other than the committed seed 1 meets it", text)

    def test_hold_violation_fails(self):
        status, text = release("hold_violation")
        self.assertEqual(status, 1, text)
        self.assertIn("seed 2: NOT MET", text)
        self.assertIn("1 hold violations", text)
        self.assertIn("hold analysis not known to have run", text)

    def test_seed_without_summary_fails(self):
        status, text = release("committed_no_summary")
        self.assertEqual(status, 1, text)
        self.assertIn("seed 1 (committed): no summary", text)
        self.assertEqual(text.count(": met"), 3, text)

    def test_error_line_fails(self):
        # The committed seed's summary reads met except for one ERROR line added to it.
        status, text = release("error_line")
        self.assertEqual(status, 1, text)
        self.assertIn("ERROR: no crossing bound for", text)
        self.assertIn("the committed seed 1 does not meet it", text)


class SummaryFormTest(unittest.TestCase):
    """Every summary that scripts/pnr_summary.py writes for the committed reports is read
    in full, and only the good one is met."""

    def test_every_summary_is_read(self):
        for case in sorted(os.listdir(REPORTS)):
            clocks, misses = pnr_release.judge(summary_of(case))
            self.assertTrue(clocks, case)
            self.assertFalse([m for m in misses if "not understood" in m], case)
            if case == "good":
                self.assertEqual(misses, [], case)
            else:
                self.assertNotEqual(misses, [], case)

    def test_unknown_line_is_not_met(self):
        text = summary_of("good") + "Warning: something new\n"
        clocks, misses = pnr_release.judge(text)
        self.assertIn("line 14 not understood: Warning: something new", misses)

    def test_run_without_report_is_not_met(self):
        clocks, misses = pnr_release.judge("missing build/pnr/seed1/report.json\n")
        self.assertIn("no clock figures", misses)
        self.assertIn("no hold count", misses)


class PnrScriptTest(unittest.TestCase):
    """scripts/pnr.sh takes its status from the summary, not from the text it shows."""

    def summary_only(self, case):
        folder = tempfile.mkdtemp()
        try:
            for name in os.listdir(os.path.join(REPORTS, case)):
                shutil.copy(os.path.join(REPORTS, case, name), folder)
            run = subprocess.run(["bash", os.path.join(ROOT, "scripts", "pnr.sh"), "--summary-only",
                                  folder], capture_output=True, text=True)
            with open(os.path.join(folder, "summary.txt")) as handle:
                written = handle.read()
        finally:
            shutil.rmtree(folder)
        return run.returncode, run.stdout, written

    def test_good_summary_passes(self):
        status, text, written = self.summary_only("good")
        self.assertEqual(status, 0, text)
        self.assertEqual(text, written)

    def test_failing_summary_fails(self):
        for case, message in (("bad_hold", "1 hold violations reported by nextpnr"),
                              ("bad_unrouted", "1 loaded nets carry no routing"),
                              ("bad_crossing", "1 crossing nets over their bound"),
                              ("bad_clock", "misses 50.0 MHz")):
            status, text, written = self.summary_only(case)
            self.assertEqual(status, 1, case)
            self.assertIn(message, written, case)

    def test_missing_report_fails(self):
        folder = tempfile.mkdtemp()
        try:
            run = subprocess.run(["bash", os.path.join(ROOT, "scripts", "pnr.sh"), "--summary-only",
                                  folder], capture_output=True, text=True)
        finally:
            shutil.rmtree(folder)
        self.assertEqual(run.returncode, 1)
        self.assertIn("report.json", run.stdout)


if __name__ == "__main__":
    unittest.main()
