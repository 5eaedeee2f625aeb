import os
import shutil
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "ref"))

from iwarpref import casefile  # noqa: E402
from iwarpref.model import Completion, T_TCP  # noqa: E402
from iwarpref.net import ACK, FIN  # noqa: E402
from iwarpref.traffic import Case, pattern  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
STAG = 0x00000105


def setup():
    case = Case("test", [])
    tx = case.connection(1, 0)
    case.stag(STAG, base=0x00100000, length=0x40000, owner=1)
    case.rbuf(1, 0, base=0x00200000, buf_log2=12, ring_log2=4, msn_limit=17)
    case.sync()
    return case, tx


def holding(segments, offset):
    return next(i for i, (start, length) in enumerate(segments) if start <= offset < start + length)


def frame_counts(directory):
    """Frames in each port's file of a case."""
    return [sum(1 for item in casefile.read_frames(os.path.join(directory, name)) if item[0] == "frame")
            for name in casefile.FRAMES]


class DueFrameTest(unittest.TestCase):
    """The frame that makes each entry due: the one with the FPDU's last byte, or the one
    that closes the hole in front of it."""

    def test_in_order_entries_are_due_with_their_last_byte(self):
        case, tx = setup()
        tx.send(pattern(1, 3000), max_payload=1000)
        tx.write(STAG, 0, pattern(2, 2000))
        tx.send(pattern(3, 10))
        segments = tx.cut(700)
        tx.emit(segments)
        model = case.finish()
        sends = [end for start, end, ulpdu in tx.stream.fpdus if not ulpdu[0] & 0x80]
        self.assertEqual([e.due for e in model.completions],
                         [(0, holding(segments, end - 1)) for end in sends])
        self.assertEqual([e.index for e in model.completions], list(range(len(sends))))

    def test_deferred_entries_are_due_with_the_hole(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(4, 4000))
        hole = len(tx.stream.data)
        tx.send(pattern(5, 800))
        tx.send(pattern(6, 800))
        segments = tx.cut(end=hole - 500) + [(hole - 500, 500)] + tx.cut(start=hole)
        late = holding(segments, hole - 1)
        order = [i for i in range(len(segments)) if i != late] + [late]
        tx.emit([segments[i] for i in order])
        model = case.finish()
        self.assertEqual([e.due for e in model.completions], [(0, len(segments) - 1)] * 2)

    def test_fin_and_ports_counted_apart(self):
        case = Case("test", [])
        a = case.connection(1, 0)
        b = case.connection(2, 1, remote_ip=0x0A000003, remote_port=0x4001)
        case.rbuf(1, 0, base=0x00200000, buf_log2=12, ring_log2=2, msn_limit=5)
        case.rbuf(2, 0, base=0x00210000, buf_log2=12, ring_log2=2, msn_limit=5)
        case.sync()
        a.send(pattern(7, 2000))
        b.send(pattern(8, 100))
        b.emit(b.cut(), flags=ACK | FIN)
        a.emit(a.cut(600))
        model = case.finish()
        due = {(e.conn, e.type, e.index): e.due for e in model.completions}
        self.assertEqual(due, {(2, 1, 0): (1, 0), (2, T_TCP, 1): (1, 0),
                               (1, 1, 0): (0, 1), (1, 1, 1): (0, 3)})

    def test_due_file_round_trip_and_bad_input(self):
        case, tx = setup()
        tx.send(pattern(9, 100))
        tx.emit(tx.cut())
        model = case.finish()
        with tempfile.TemporaryDirectory() as work:
            casefile.write_expected(work, model)
            path = os.path.join(work, casefile.EXPECT_DUE)
            self.assertEqual(casefile.read_due(path), [(0, 1, 0, 1, 0, 0)])
            with open(path, "a") as out:
                out.write("0 1 1 1 0\n")
            with self.assertRaises(casefile.CaseError):
                casefile.read_due(path)
        with self.assertRaises(casefile.CaseError):
            casefile.due_lines([Completion(type=1, conn=1)])

    def test_committed_cases_pair_every_entry(self):
        names = sorted(n for n in os.listdir(CASES)
                       if os.path.isfile(os.path.join(CASES, n, casefile.SETUP)))
        self.assertGreater(len(names), 20)
        for name in names:
            self.assertEqual(due_problems(os.path.join(CASES, name)), [], name)

    def test_bad_due_file_is_caught(self):
        with tempfile.TemporaryDirectory() as work:
            copy = os.path.join(work, "case")
            shutil.copytree(os.path.join(CASES, "r1_completion_order"), copy)
            path = os.path.join(copy, casefile.EXPECT_DUE)
            with open(path) as handle:
                lines = handle.read().splitlines()
            fields = lines[1].split()
            fields[3] = "7"
            lines[1] = " ".join(fields)
            with open(path, "w") as out:
                out.write("\n".join(lines[:-1]) + "\n")
            self.assertEqual(len(due_problems(copy)), 2)


def cut_drain_entries(directory):
    """Entries that a drain cut by a usb reset takes from the queue, the first ones
    posted (the events line drain_cut <lane> <count in hex>); they are timed but never
    read."""
    path = os.path.join(directory, "events.txt")
    if not os.path.exists(path):
        return 0
    with open(path) as handle:
        return sum(int(line.split()[2], 16) for line in handle if line.startswith("drain_cut "))


def due_problems(directory):
    """Every expected entry of a case, the top-level reset cases too, needs one due line
    of the same lane, connection and type, numbered in the connection's own order (from
    0 again after the id is created anew), on a frame that exists. Entries lost to a cut
    drain come first and keep their due lines."""
    entries = casefile.read_completions(os.path.join(directory, casefile.EXPECT_COMPLETIONS))
    due = casefile.read_due(os.path.join(directory, casefile.EXPECT_DUE))
    counts = frame_counts(directory)
    lost = cut_drain_entries(directory)
    problems = []
    if len(due) != lost + len(entries):
        problems.append("%d due lines for %d entries" % (len(due), lost + len(entries)))
    last = {}
    for number, (lane, conn, index, kind, port, frame) in enumerate(due):
        if number >= lost:
            entry = entries[number - lost] if number - lost < len(entries) else None
            if entry is None or (lane, conn, kind) != (entry.lane, entry.conn, entry.type):
                problems.append("line %d belongs to another entry" % number)
        if index not in (0, last.get(conn, -1) + 1):
            problems.append("line %d is out of the connection's order" % number)
        if frame >= counts[port]:
            problems.append("line %d names a frame that port %d does not send" % (number, port))
        last[conn] = index
    return problems

if __name__ == "__main__":
    unittest.main()
