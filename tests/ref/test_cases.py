import filecmp
import os
import shutil
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "ref"))

import gen_cases  # noqa: E402
from iwarpref import casefile  # noqa: E402
from iwarpref.model import PARK_MAX_BYTES  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
FILES = (casefile.SETUP,) + casefile.FRAMES + (casefile.EXPECT_MEMORY, casefile.EXPECT_COMPLETIONS,
                                               casefile.EXPECT_COUNTERS, casefile.EXPECT_DEPS,
                                               casefile.EXPECT_DUE)


def stale_files(committed, fresh):
    """Files of a case that differ from a fresh generation, or are missing."""
    match, mismatch, errors = filecmp.cmpfiles(committed, fresh, FILES, shallow=False)
    return sorted(mismatch + errors)


class CommittedCasesTest(unittest.TestCase):
    """The committed cases are what the generator writes today, and running each case
    from its own files through the model reproduces its expected results."""

    @classmethod
    def setUpClass(cls):
        cls.work = tempfile.mkdtemp(prefix="ref_cases_")
        cls.models = {}
        for name, build in sorted(gen_cases.CASES.items()):
            built = build(False)
            built.write(os.path.join(cls.work, name))
            cls.models[name] = built.model

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.work)

    def test_cases_are_current(self):
        for name in sorted(gen_cases.CASES):
            committed = os.path.join(CASES, name)
            self.assertTrue(os.path.isdir(committed), "%s is not committed" % name)
            self.assertEqual(stale_files(committed, os.path.join(self.work, name)), [],
                             "%s differs from the generator; run ref/gen_cases.py" % name)

    def test_stale_case_is_detected(self):
        copy = os.path.join(self.work, "stale_copy")
        shutil.copytree(os.path.join(self.work, "write_inorder"), copy)
        with open(os.path.join(copy, casefile.EXPECT_MEMORY), "a") as out:
            out.write("0badc0de 00\n")
        os.remove(os.path.join(copy, casefile.EXPECT_DEPS))
        self.assertEqual(stale_files(copy, os.path.join(self.work, "write_inorder")),
                         [casefile.EXPECT_DEPS, casefile.EXPECT_MEMORY])

    def test_files_reproduce_expected_results(self):
        for name in sorted(gen_cases.CASES):
            directory = os.path.join(CASES, name)
            script, ports = casefile.read_case(directory)
            model = casefile.run(script, ports)
            again = os.path.join(self.work, name + "_rerun")
            os.makedirs(again, exist_ok=True)
            casefile.write_expected(again, model)
            for file in FILES[3:]:
                self.assertTrue(filecmp.cmp(os.path.join(directory, file), os.path.join(again, file),
                                            shallow=False), "%s/%s" % (name, file))

    def test_generated_header_and_description(self):
        for name in sorted(gen_cases.CASES):
            for file in FILES:
                with open(os.path.join(CASES, name, file)) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"), casefile.GENERATED)
            with open(os.path.join(CASES, name, casefile.SETUP)) as handle:
                lines = handle.read().splitlines()
            self.assertTrue(lines[1].startswith("# "), name)

    def test_review_cases_expectations(self):
        models = self.models
        for name in ("five_segment_reorder", "r13_small_fpdus_line_rate",
                     "r1_completion_order", "r2_unmarked_send_between", "r3_crc_split_offsets",
                     "r4_two_fpdu_send_orders", "park_replay_latency", "send_after_write_ack_order"):
            self.assertEqual(models[name].drops(), 0, name)
        self.assertEqual(models["five_segment_reorder"].peaks()["conn_islands"], 2)
        self.assertEqual(models["park_replay_latency"].peaks()["parked_bytes"], PARK_MAX_BYTES)
        self.assertEqual(models["r5_slot_exhaustion"].lanes[0].counters["drop_park_slot"], 1)
        self.assertEqual(models["r12_small_sends_no_drain"].counters["cq_overflow"], 1)
        teardown = models["teardown_with_deferred"]
        self.assertEqual([e.msn for e in teardown.completions], [1, 2])
        self.assertEqual([e.conn for e in teardown.completions], [5, 5])
        r1 = [(e.type, e.msn) for e in models["r1_completion_order"].completions if e.conn == 1]
        self.assertEqual(r1, [(2, 0), (1, 1), (1, 2)])

    def test_review_r5_delays_without_drop(self):
        for name, writes in (("r5_single_segment_delays", 2), ("r26_whole_segment_parked", 1)):
            model = self.models[name]
            self.assertEqual(model.drops(), 0, name)
            self.assertEqual(len(model.memory), 64 * 1024 * writes, name)

    def test_case_sizes(self):
        total = 0
        for name in sorted(gen_cases.CASES):
            for file in FILES:
                total += os.path.getsize(os.path.join(CASES, name, file))
        self.assertLess(total, 6 * 1024 * 1024)

    def test_frames_fit_ethernet(self):
        # frame lengths run from the destination address through the FCS, one VLAN
        # tag at most, so none may exceed 1,522 bytes and untagged ones 1,518
        import re
        for name in sorted(gen_cases.CASES):
            for file in casefile.FRAMES:
                with open(os.path.join(CASES, name, file)) as handle:
                    lengths = [int(m, 16) for m in
                               re.findall(r"^frame \w+ (\w+)", handle.read(), re.M)]
                for length in lengths:
                    self.assertLessEqual(length, 1522, "%s/%s" % (name, file))

    def test_bad_case_files_are_rejected(self):
        bad = os.path.join(self.work, "bad")
        os.makedirs(bad, exist_ok=True)
        with open(os.path.join(bad, "setup.txt"), "w") as out:
            out.write("conn 1 0\nend\n")
        with self.assertRaises(casefile.CaseError):
            casefile.read_setup(os.path.join(bad, "setup.txt"))
        with open(os.path.join(bad, "frames.txt"), "w") as out:
            out.write("frame c 4\n00 01 02\nend\n")
        with self.assertRaises(casefile.CaseError):
            casefile.read_frames(os.path.join(bad, "frames.txt"))


if __name__ == "__main__":
    unittest.main()
