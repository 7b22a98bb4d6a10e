"""scripts/clock_figures.py on the made-up design.json and SDC files of
tests/cases/clock_figures, and on the project's own pair."""

import json
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock_figures.py"
CASES = ROOT / "tests" / "cases" / "clock_figures"
GOOD = ["-DPDAF_CORE_PERIOD=8.0", "-DPDAF_CORE_SETUP_UNCERTAINTY=0.24",
        "-DPDAF_RD_PERIOD=8.333", "-DPDAF_RD_SETUP_UNCERTAINTY=0.25",
        "-DPDAF_SCAN_PERIOD=40.0", "-DPDAF_SCAN_SETUP_UNCERTAINTY=1.2"]


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


class GoodTest(unittest.TestCase):
    def test_good_pair(self):
        result = run("--design", CASES / "design.json", "--sdc", CASES / "good.sdc")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.split(), GOOD)
        self.assertEqual(result.stderr, "")

    def test_sdc_from_design_json(self):
        result = run("--design", CASES / "design.json")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.split(), GOOD)

    def test_project_pair(self):
        # The project's own design.json and SDC agree, and every period is design.json's.
        result = run()
        self.assertEqual(result.returncode, 0, result.stderr)
        options = dict(option[2:].split("=", 1) for option in result.stdout.split())
        clocks = json.loads((ROOT / "design.json").read_text())["clocks"]
        self.assertEqual(len(options), 2 * len(clocks))
        core = next(clock for clock in clocks if clock["port"] == "clk_core")
        self.assertEqual(float(options["PDAF_CORE_PERIOD"]), core["period_ns"])
        self.assertIn("PDAF_CORE_SETUP_UNCERTAINTY", options)


class BadTest(unittest.TestCase):
    def fails(self, sdc, message, design="design.json"):
        result = run("--design", CASES / design, "--sdc", CASES / sdc)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(result.stdout, "")
        self.assertIn(message, result.stderr)

    def test_period_mismatch_fails(self):
        self.fails("period_mismatch.sdc", "clock clk_core: create_clock -period 8.474 at ")

    def test_missing_setup_uncertainty_fails(self):
        self.fails("no_setup_uncertainty.sdc", "no set_clock_uncertainty -setup line for clock clk_core")

    def test_missing_create_clock_fails(self):
        self.fails("no_create_clock.sdc", "no create_clock on port clk_rd")

    def test_clock_missing_from_design_json_fails(self):
        self.fails("extra_clock.sdc", "creates clocks on clk_reg, which ")

    def test_two_periods_fail(self):
        self.fails("two_periods.sdc", "create_clock period of clk_core differs among its lines")

    def test_unparsed_period_fails(self):
        self.fails("unparsed_period.sdc", "'$core_period' does not parse as a number")

    def test_unparsed_uncertainty_fails(self):
        self.fails("unparsed_uncertainty.sdc", "'[expr {0.03 * 8.0}]' does not parse as a number")

    def test_text_period_in_design_json_fails(self):
        self.fails("good.sdc", "clock clk_core period_ns '8.0' does not parse as a number",
                   design="design_text_period.json")

    def test_missing_sdc_fails(self):
        self.fails("absent.sdc", "cannot read ")


if __name__ == "__main__":
    unittest.main()
