import os
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")


def check(table, *options):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "gen_pins.py"), table]
                         + list(options), capture_output=True, text=True, cwd=ROOT)
    return run.returncode, run.stdout + run.stderr


class ClockTableTest(unittest.TestCase):

    def test_committed_table_passes(self):
        status, text = check("constr/pins.csv")
        self.assertEqual(status, 0, text)

    def test_slowed_receive_clock_fails(self):
        status, text = check(os.path.join(CASES, "pins_slow_clock.csv"))
        self.assertEqual(status, 1, text)
        self.assertIn("phy0_rxc: 62.5 MHz, the specification's clock table gives 125 MHz for rx0", text)
        self.assertIn("FAIL, 1 errors", text)

    def test_clock_missing_from_pin_table_fails(self):
        status, text = check(os.path.join(CASES, "pins_no_usb_clock.csv"))
        self.assertEqual(status, 1, text)
        self.assertIn("clock usb (60 MHz on ball B11) of the specification's clock table "
                      "has no clock row in the pin table", text)

    def test_bad_clock_table_fails(self):
        status, text = check("constr/pins.csv", "--spec", os.path.join(CASES, "clock_table_bad.rst"))
        self.assertEqual(status, 1, text)
        self.assertIn("clock table row 2: frequency not understood: '50'", text)
        self.assertIn("usb_clk: clock on ball B11, which the specification's clock table does not name", text)
        self.assertIn("FAIL, 2 errors", text)

    def test_missing_clock_section_fails(self):
        status, text = check("constr/pins.csv", "--spec", os.path.join(ROOT, "README.md"))
        self.assertEqual(status, 1, text)
        self.assertIn("no single section 'Clocks, PLL settings and resets'", text)


if __name__ == "__main__":
    unittest.main()
