import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "ref"))

from iwarpref import model as m  # noqa: E402
from iwarpref import wire  # noqa: E402
from iwarpref.crc import crc32c_bytes  # noqa: E402
from iwarpref.net import FIN, RST, SYN, ACK, build_frame  # noqa: E402
from iwarpref.traffic import Case, pattern  # noqa: E402

STAG = 0x00000105
RBUF = 0x00200000


def setup(markers=True, crc=True, lane=0):
    case = Case("test", [])
    tx = case.connection(1, lane, markers=markers, crc=crc)
    case.stag(STAG, base=0x00100000, length=0x40000, owner=1)
    case.rbuf(1, 0, base=RBUF, buf_log2=12, ring_log2=4, msn_limit=17)
    case.rbuf(1, 1, base=0x00300000, buf_log2=6, ring_log2=2, msn_limit=5)
    case.sync()
    return case, tx


def mixed_stream(tx, seed, messages=8):
    generator = random.Random(seed)
    to = 0
    for index in range(messages):
        kind = generator.randrange(5)
        if kind == 0:
            size = generator.randrange(0, 3000)
            tx.write(STAG, to, pattern(seed * 100 + index, size),
                     max_payload=generator.choice([100, 512, 1024]))
            to += size
        elif kind == 1:
            tx.send(pattern(seed * 100 + index, generator.randrange(0, 2500)),
                    max_payload=generator.choice([300, 1000]))
        elif kind == 2:
            tx.read_request(1, 2, 3, 4, 5)
        elif kind == 3:
            size = generator.randrange(1, 2000)
            tx.read_response(STAG, to, pattern(seed * 100 + index, size))
            to += size
        else:
            tx.send(b"", opcode=wire.OP_SEND_SE_INVALIDATE, inv_stag=0x777)


def random_cuts(tx, generator, largest=1460):
    segments = []
    position = 0
    end = len(tx.stream.data)
    while position < end:
        length = min(generator.randrange(1, largest + 1), end - position)
        segments.append((position, length))
        position += length
    return segments


def outcome(model):
    return model.memory, [entry.hex() for entry in model.completions]


def reference(seed, markers=True, crc=True):
    case, tx = setup(markers, crc)
    mixed_stream(tx, seed)
    tx.emit(tx.cut())
    return outcome(case.finish())


class SegmentationTest(unittest.TestCase):

    def test_every_split_offset(self):
        """Two FPDUs split at every offset: in order, tail first and with a middle hole."""
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 61))
        tx.send(pattern(2, 37))
        tx.stream.close()
        end = len(tx.stream.data)
        whole_case, whole = setup()
        whole.stream = tx.stream
        whole.emit([(0, end)])
        expected = outcome(whole_case.finish())
        for split in range(1, end):
            for order in ((0, 1), (1, 0)):
                case, sender = setup()
                sender.stream = tx.stream
                parts = [(0, split), (split, end - split)]
                sender.emit([parts[i] for i in order])
                self.assertEqual(outcome(case.finish()), expected, (split, order))
            for middle in range(split + 1, end, 7):
                case, sender = setup()
                sender.stream = tx.stream
                sender.emit([(0, split), (middle, end - middle), (split, middle - split)])
                model = case.finish()
                self.assertEqual(outcome(model), expected, (split, middle))
                self.assertEqual(model.drops(), 0)

    def test_split_offsets_without_markers_or_crc(self):
        for markers, crc in ((False, True), (True, False), (False, False)):
            case, tx = setup(markers, crc)
            tx.write(STAG, 0, pattern(3, 700))
            end = len(tx.stream.data)
            expected = None
            for split in range(1, end, 13):
                case, sender = setup(markers, crc)
                sender.stream = tx.stream
                sender.emit([(split, end - split), (0, split)])
                result = outcome(case.finish())
                expected = expected or result
                self.assertEqual(result, expected)
            self.assertEqual(len(expected[0]), 700)


class ReorderTest(unittest.TestCase):

    def test_shuffled_equals_in_order(self):
        """Any arrival order, with every segment sent again in order afterwards, gives the
        in-order memory image and completions. Orders that drop nothing match without
        the retransmission."""
        clean = 0
        for seed in range(60):
            markers, crc = seed % 3 != 2, seed % 4 != 3
            expected = reference(seed // 4, markers, crc)
            case, tx = setup(markers, crc)
            mixed_stream(tx, seed // 4)
            generator = random.Random(seed)
            segments = random_cuts(tx, generator)
            order = segments[:]
            generator.shuffle(order)
            tx.emit(order)
            model = case.finish()
            if model.drops() == 0:
                clean += 1
                self.assertEqual(outcome(model), expected, seed)
            case, tx = setup(markers, crc)
            mixed_stream(tx, seed // 4)
            tx.emit(order + segments)
            self.assertEqual(outcome(case.finish()), expected, seed)
        self.assertGreater(clean, 5)

    def test_duplicates_change_nothing(self):
        expected = reference(9)
        case, tx = setup()
        mixed_stream(tx, 9)
        segments = tx.cut(700)
        tx.emit(segments + segments[::2] + [(segments[1][0] + 10, 100)])
        model = case.finish()
        self.assertEqual(outcome(model), expected)
        self.assertEqual(model.lanes[0].counters["dup_seg"], len(segments[::2]) + 1)

    def test_entries_wait_for_the_edge(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(4, 4000))
        hole = len(tx.stream.data)
        tx.send(pattern(5, 800))
        tx.send(pattern(6, 800))
        segments = tx.cut(end=hole - 500) + [(hole - 500, 500)] + tx.cut(start=hole)
        tx.emit(segments[:-3] + segments[-2:])
        model = case.finish()
        self.assertEqual(model.completions, [])
        self.assertEqual(model.lanes[0].deferred_used, 2)
        model.receive(0, _frame(tx, segments[-3]))
        self.assertEqual([e.msn for e in model.completions], [1, 2])
        self.assertEqual(model.lanes[0].deferred_used, 0)


def shared_limit_setup():
    """Connection 1 with markers and connection 2 without on lane 0. Bytes of
    connection 2's first FPDU behind a hole over its header park whole and count one
    for each byte."""
    case = Case("shared_limit", [])
    tx = case.connection(1, 0)
    case.stag(STAG, base=0x00100000, length=0x40000, owner=1)
    parker = case.connection(2, 0, markers=False, remote_port=0x4002)
    case.stag(0x00000209, base=0x00200000, length=0x2000, owner=2)
    case.sync()
    tx.write(STAG, 0, pattern(1, 1000))
    parker.write(0x00000209, 0, pattern(2, 4000), max_payload=4096)
    return case, tx, parker


def _frame(tx, segment):
    offset, length = segment
    return build_frame(tx.flow, tx.s0 + offset, bytes(tx.stream.data[offset:offset + length]))


def counters(model, lane=0):
    return {k: v for k, v in model.lanes[lane].counters.items() if v}


class FaultTest(unittest.TestCase):

    def test_frame_faults(self):
        for fault, counter in (("fcs", "drop_fcs"), ("ip_checksum", "drop_ip_checksum"),
                               ("tcp_checksum", "drop_tcp_checksum"),
                               ("ip_fragment", "drop_ip_fragment"), ("not_tcp", "drop_not_tcp")):
            case, tx = setup()
            tx.write(STAG, 0, pattern(1, 100))
            tx.emit(tx.cut(), faults={0: (fault,)})
            model = case.finish()
            self.assertEqual(counters(model), {counter: 1})
            self.assertEqual(model.memory, {})

    def test_unknown_connection_and_wrong_lane(self):
        case, tx = setup()
        stranger = case.connection(2, 0, remote_port=0x999, create=False)
        stranger.write(STAG, 0, pattern(1, 100))
        stranger.emit(stranger.cut())
        tx.write(STAG, 0, pattern(1, 100))
        tx.emit(tx.cut(), port=1)
        model = case.finish()
        self.assertEqual(counters(model), {"drop_lookup_miss": 1})
        self.assertEqual(counters(model, 1), {"drop_lookup_miss": 1})

    def test_mpa_crc_error(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 100), crc_error_index=0)
        tx.send(pattern(2, 50), crc_error_index=0)
        tx.emit(tx.cut())
        model = case.finish()
        self.assertEqual([(e.type, e.opcode) for e in model.completions], [(3, 0), (3, 3)])
        self.assertEqual(model.completions[0].msn, 0x10000004)
        self.assertEqual(len(model.memory), 150)  # placed as received

    def test_protection_faults(self):
        for stag, to, code in ((0x0004FF05, 0, m.P_STAG_INVALID), (0x000001AA, 0, m.P_KEY),
                               (0x00000266, 0, m.P_RIGHTS), (0x00000377, 0, m.P_OWNER),
                               (STAG, 0x3FFF0, m.P_RANGE)):
            case, tx = setup()
            case.stag(0x00000266, base=0x00500000, length=4096, owner=1, rw=0)
            case.stag(0x00000377, base=0x00600000, length=4096, owner=2)
            tx.write(stag, to, pattern(1, 100))
            tx.emit(tx.cut())
            model = case.finish()
            self.assertEqual([(e.type, e.code, e.stag) for e in model.completions], [(4, code, stag)])
            self.assertEqual(model.memory, {})

    def test_receive_buffer_faults(self):
        ulpdu = wire.untagged_ulpdu
        for raw, kind in ((ulpdu(wire.OP_SEND, True, 0, 1, 4090, bytes(7)), (4, m.P_MO)),
                          (ulpdu(wire.OP_SEND, True, 0, 17, 0, bytes(7)), (4, m.P_MSN)),
                          (ulpdu(wire.OP_SEND, True, 0, 0xFFFFFFFF, 0, b""), (4, m.P_MSN)),
                          (ulpdu(wire.OP_SEND, True, 5, 1, 0, bytes(7)), (4, m.P_QN)),
                          (wire.terminate_ulpdu(1), (1, 1)),
                          (ulpdu(wire.OP_SEND, True, 0, 16, 4089, bytes(7)), (1, 0))):
            case, tx = setup()
            tx.raw(raw)
            tx.emit(tx.cut())
            model = case.finish()
            self.assertEqual([(e.type, e.code) for e in model.completions], [kind])
            self.assertEqual(len(model.memory), 7 if kind == (1, 0) else 0)

    def test_framing_error(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 100))
        tx.raw(wire.control(True, True, 0) + bytes(4))   # ULPDU_Length 6, shorter than a header
        tx.write(STAG, 200, pattern(2, 100))
        tx.emit(tx.cut(150))
        model = case.finish()
        self.assertEqual([(e.type, e.code) for e in model.completions], [(7, m.C_FRAMING)])
        self.assertEqual(len(model.memory), 100)
        self.assertGreaterEqual(counters(model)["drop_conn_err"], 1)

    def test_framing_error_names_its_fpdu(self):
        """The entry names the malformed FPDU's first byte, its leading marker included,
        when the segment begins inside the FPDU in front of it."""
        for lead in (False, True):
            case, tx = setup()
            if lead:
                tx.write(STAG, 0, pattern(1, 512 - 24), max_payload=4096)
            else:
                tx.write(STAG, 0, pattern(1, 300))
            tx.raw(wire.control(True, True, 0) + bytes(4))
            start = tx.stream.fpdus[-1][0]
            tx.write(STAG, 1000, pattern(2, 100))
            tx.emit([(0, 100), (100, len(tx.stream.data) - 100)])
            model = case.finish()
            first = start - 4 if lead else start
            self.assertEqual(wire.is_marker(first), lead)
            self.assertEqual([(e.type, e.code, e.msn) for e in model.completions],
                             [(7, m.C_FRAMING, (tx.s0 + first) & m.MASK32)])

    def test_tcp_control(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 100))
        tx.emit(tx.cut(), flags=ACK | FIN)
        tx.emit([(0, 10)], flags=ACK | SYN)
        model = case.finish()
        self.assertEqual([(e.type, e.msn, e.stag) for e in model.completions],
                         [(6, 0x10000004 + 120, ACK | FIN)])
        self.assertEqual(counters(model), {"drop_syn": 1})

        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 3000))
        segments = tx.cut()
        tx.emit(segments[:1] + segments[2:])
        tx.emit([(segments[1][0], 0)], flags=ACK | RST)
        tx.emit(segments[1:2])
        model = case.finish()
        self.assertEqual([e.type for e in model.completions], [6])
        self.assertEqual(model.lanes[0].islands_used, 0)
        self.assertEqual(counters(model), {"drop_closed": 1})

    def test_rst_after_fin(self):
        """A FIN's close still takes an RST in the window, once: a second RST and one
        outside the window count drop_rst."""
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 3000))
        segments = tx.cut(1000)
        tx.emit(segments[2:3])
        tx.emit(segments[:1], flags=ACK | FIN)
        fin = segments[0][1]
        tx.emit([(fin, 0)], flags=ACK | RST)
        tx.emit([(fin + 1, 0)], flags=ACK | RST)
        tx.emit([(fin + 1, 0)], flags=ACK | RST)
        model = case.finish()
        conn = model.connections[1]
        self.assertTrue(conn.aborted)
        self.assertEqual([(e.type, e.msn, e.stag) for e in model.completions],
                         [(6, conn.seq(fin), ACK | FIN), (6, conn.seq(fin + 1), ACK | RST)])
        self.assertEqual(model.lanes[0].islands_used, 0)
        self.assertEqual(counters(model), {"drop_rst": 2})

    def test_fin_at_the_edge_with_an_island_beyond(self):
        """A FIN at the edge moves the edge past it whatever islands lie beyond."""
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 3000))
        segments = tx.cut(1000)
        tx.emit(segments[2:3])
        tx.emit(segments[:1], flags=ACK | FIN)
        model = case.finish()
        conn = model.connections[1]
        self.assertTrue(conn.closed)
        self.assertEqual(conn.edge, segments[0][1] + 1)
        self.assertEqual([(e.type, e.msn) for e in model.completions],
                         [(6, conn.seq(segments[0][1]))])
        self.assertEqual(len(conn.islands), 1)

    def test_island_limits(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 12000))
        segments = tx.cut(1000)
        tx.emit(segments[0:1] + segments[2:11:2])   # five separate islands
        model = case.finish()
        # the leading fragments of the islands pass PARK_MAX_BYTES once
        self.assertEqual(counters(model), {"drop_isl_full": 1, "drop_park_limit": 1})
        self.assertEqual(len(model.connections[1].islands), m.ISL_MAX)

    def test_parking_limits(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 12000))
        segments = tx.cut(1460)
        # two segments behind a one-segment hole park no more than PARK_MAX_BYTES
        limits = []
        for index in range(1, len(segments) - 2):
            case, tx2 = setup()
            tx2.stream = tx.stream
            tx2.emit(segments[:index] + segments[index + 1:index + 3])
            model = case.finish()
            limits.append((model.peaks()["parked_bytes"], counters(model)))
        for parked, found in limits:
            self.assertLessEqual(parked, m.PARK_MAX_BYTES)
            self.assertTrue(set(found) <= {"drop_park_limit"})

    def test_park_slots(self):
        case = Case("slots", [])
        senders = []
        for cid in range(1, 6):
            tx = case.connection(cid, 0, remote_port=0x4000 + cid)
            case.stag((cid << 8) | 1, base=cid << 20, length=8192, owner=cid)
            # short FPDUs keep the four leading fragments inside the lane's parking limit
            tx.write((cid << 8) | 1, 0, pattern(cid, 4096), max_payload=100)
            senders.append(tx)
        case.sync()
        for tx in senders:
            segments = tx.cut()
            tx.emit(segments[:1] + segments[2:3])
        model = case.finish()
        self.assertEqual(counters(model), {"drop_park_slot": 1})
        self.assertEqual(model.lanes[0].slots_used, m.PARK_SLOTS)

    def test_park_limit_per_lane(self):
        # 600 parked bytes of one connection leave too little for another of its lane
        case = Case("lane_limit", [])
        senders = []
        for cid in (1, 2):
            tx = case.connection(cid, 0, remote_port=0x4000 + cid)
            case.stag((cid << 8) | 1, base=cid << 20, length=8192, owner=cid)
            tx.write((cid << 8) | 1, 0, pattern(cid, 100))
            tx.write((cid << 8) | 1, 4096, pattern(cid + 10, 4000), max_payload=4096)
            senders.append(tx)
        case.sync()
        for tx in senders:
            segments = tx.cut_at([100, 1560, 2160])
            tx.emit(segments[:1] + segments[2:3])
        model = case.finish()
        self.assertEqual(counters(model), {"drop_park_limit": 1})
        self.assertEqual(model.lanes[0].parked_bytes, 600)

    def test_fin_frees_parked_slots(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(3, 100))
        tx.write(STAG, 4096, pattern(4, 4000), max_payload=4096)
        segments = tx.cut_at([100, 1560, 2160])
        tx.emit(segments[:1] + segments[2:3])
        tx.emit([(100, 0)], flags=ACK | FIN)
        model = case.finish()
        self.assertEqual(model.lanes[0].slots_used, 0)
        self.assertEqual(model.lanes[0].parked_bytes, 0)

    def test_deferred_budget(self):
        """With nothing parked a lane may defer floor(896 / 14) = 64 entries, the whole
        store, so the piece that would end a 65th FPDU is cut at its CRC field."""
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 1000))
        for index in range(m.DEFER_DEPTH + 40):
            tx.send(b"")
        segments = tx.cut(700)
        # the edge holds the Write's header, so the pieces behind the hole are fragments
        # of the Write and nothing is parked
        tx.emit([(0, 100)] + segments[1:4])
        model = case.finish()
        lane = model.lanes[0]
        self.assertEqual(m.PARK_MAX_BYTES // m.DEFER_WEIGHT, m.DEFER_DEPTH)
        self.assertEqual(counters(model), {"drop_defer_full": 1})
        self.assertEqual((lane.counted_bytes, lane.deferred_used), (0, m.DEFER_DEPTH))
        tx.emit(segments)
        model = case.finish()
        self.assertEqual(len(model.completions), m.DEFER_DEPTH + 40)

    def test_park_refused_by_deferred_entries(self):
        """Ten stored entries take 140 of the lane's 896 bytes, so a part of 757 bytes
        without markers is refused and one of 756 parks (756 + 14 x 10 = 896)."""
        for length, refused in ((757, True), (756, False)):
            case, tx, parker = shared_limit_setup()
            for index in range(9):
                tx.read_response(STAG, 0, b"")
            tx.emit([(0, 100), (200, len(tx.stream.data) - 200)])
            parker.emit([(100, length)])
            model = case.finish()
            lane = model.lanes[0]
            self.assertEqual(lane.deferred_used, 10)     # the Write's pending end and nine
            self.assertEqual(counters(model), {"drop_park_limit": 1} if refused else {})
            self.assertEqual(lane.counted_bytes, 0 if refused else length)

    def test_pass_cut_by_parked_bytes(self):
        """With 800 bytes counted an order beyond the edge may end floor(96 / 14) = 6
        FPDUs, so a piece with ten FPDU ends stops at the CRC field of the seventh."""
        case, tx, parker = shared_limit_setup()
        for index in range(9):
            tx.read_response(STAG, 0, b"")
        end = len(tx.stream.data)
        parker.emit([(100, 800)])
        tx.emit([(0, 100), (200, end - 200)])
        model = case.finish()
        lane = model.lanes[0]
        stop = tx.stream.fpdus[6][1] - 4
        self.assertEqual(counters(model), {"drop_defer_full": 1})
        self.assertEqual((lane.counted_bytes, lane.deferred_used), (800, 6))
        self.assertEqual([(i.left, i.right) for i in model.connections[1].islands], [(200, stop)])
        tx.emit([(100, 100), (stop, end - stop)])
        parker.emit(parker.cut())
        model = case.finish()
        self.assertEqual([e.type for e in model.completions], [m.T_READ_RESPONSE] * 9)
        self.assertEqual(model.lanes[0].deferred_used, 0)

    def test_fin_refused_by_parked_bytes(self):
        """A FIN held in an island takes one more entry. With the Write's pending end
        stored, 869 counted bytes leave floor(27 / 14) - 1 = 0 entries and 868 leave 1."""
        for length, refused in ((869, True), (868, False)):
            case, tx, parker = shared_limit_setup()
            end = len(tx.stream.data)
            tx.emit([(0, 100), (200, end - 200)])
            parker.emit([(100, length)])
            tx.emit([(end, 0)], flags=ACK | FIN)
            model = case.finish()
            lane = model.lanes[0]
            self.assertEqual(lane.counted_bytes, length)
            self.assertEqual(lane.deferred_used, 1 if refused else 2)
            self.assertEqual(counters(model), {"drop_fin": 1} if refused else {})

    def test_budget_counts_every_end(self):
        """Tagged FPDUs that make no entry still take the budget, because their CRC field
        decides whether they make one."""
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 1000))
        for index in range(m.DEFER_DEPTH - 4):
            tx.send(b"")
        tx.write(STAG, 1000, pattern(2, 40 * 64), max_payload=64)
        segments = tx.cut_at([100, 200, 1460])
        segments = segments[:3] + tx.cut(1460, segments[3][0])
        tx.emit(segments[:1] + segments[2:])
        model = case.finish()
        self.assertGreaterEqual(counters(model)["drop_defer_full"], 1)
        self.assertLessEqual(model.lanes[0].deferred_used, m.DEFER_DEPTH)
        tx.emit(segments)
        model = case.finish()
        self.assertEqual(len(model.completions), m.DEFER_DEPTH - 4)

    def test_fin_with_deferred_store_full(self):
        """A FIN at the top island needs a deferred entry, and without one it is dropped."""
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 1000))
        for index in range(m.DEFER_DEPTH - 1):
            tx.send(b"")
        ends = [end for _, end, _ in tx.stream.fpdus]
        segments = tx.cut_at([100, 500, ends[33]])
        tx.emit(segments[:1] + segments[2:3])
        tx.emit(segments[3:], flags=ACK | FIN)
        model = case.finish()
        self.assertEqual(model.lanes[0].deferred_used, m.DEFER_DEPTH)
        self.assertEqual(counters(model), {"drop_fin": 1})
        tx.emit(segments[1:2])
        tx.emit(segments[3:], flags=ACK | FIN)
        model = case.finish()
        self.assertEqual(len(model.completions), m.DEFER_DEPTH)
        self.assertEqual(model.completions[-1].type, m.T_TCP)
        self.assertTrue(model.connections[1].closed)

    def test_piece_joining_an_island_needs_a_record(self):
        """A piece that would join the island on its right still needs a free island."""
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 12000))
        starts = [start for start, _, _ in tx.stream.fpdus]
        segments = tx.cut_at(starts)
        tx.emit(segments[0:2] + segments[3:10:2])
        piece = (starts[4] - 40, 40)
        self.assertFalse(any(wire.marker_overlap(p) for p in range(piece[0], starts[4])))
        tx.emit([piece])
        model = case.finish()
        self.assertEqual(counters(model), {"drop_isl_full": 1})
        self.assertEqual([i.left for i in model.connections[1].islands], starts[2:9:2])

    def test_extend_parked_needs_a_record_before_the_locate(self):
        """A piece that extends a fully parked island and may find no parking slot is
        dropped before its locate when no island is free, so nothing of it is framed."""
        case = Case("extend_parked", [])
        senders = []
        for cid in range(1, 5):
            tx = case.connection(cid, 0, remote_port=0x4000 + cid)
            case.rbuf(cid, 0, base=cid << 16, buf_log2=12, ring_log2=4, msn_limit=17)
            for index in range(8):
                tx.send(pattern(cid * 10 + index, 1000))
            senders.append(tx)
        case.sync()
        a = senders[0]
        starts = [start for start, _, _ in a.stream.fpdus]
        # a fully parked island behind an incomplete edge header, three located islands,
        # and one parked piece of each other connection, so the four slots are taken
        # within the lane's parking limit
        a.emit([(0, 10), (600, 400)] + [(starts[k], 600) for k in (3, 5, 7)])
        for tx in senders[1:]:
            tx.emit([(600, 150)])
        model = case.finish()
        self.assertEqual(model.lanes[0].slots_used, m.PARK_SLOTS)
        self.assertEqual(len(model.connections[1].islands), m.ISL_MAX)
        placed = len(model.memory)
        # the piece holds the marker that locates FPDU 1 at starts[1]
        a.emit([(1000, 1200)])
        model = case.finish()
        self.assertEqual(counters(model), {"drop_isl_full": 1})
        self.assertEqual(len(model.memory), placed)
        for tx in senders:
            tx.emit(tx.cut())
        model = case.finish()
        self.assertEqual(len(model.completions), 32)
        self.assertEqual(len({entry.hex() for entry in model.completions}), 32)

    def test_fragment_behind_a_short_tagged_head(self):
        """A tagged header is complete at 16 bytes and an untagged one at 20, so a piece
        inside the edge FPDU is a fragment from then on and is parked before."""
        for tagged, held, fragment in ((True, 15, False), (True, 16, True), (True, 19, True),
                                       (False, 16, False), (False, 19, False), (False, 20, True)):
            with self.subTest(tagged=tagged, held=held):
                case, tx = setup()
                if tagged:
                    tx.write(STAG, 0, pattern(1, 1000), max_payload=1000)
                else:
                    tx.send(pattern(1, 1000), max_payload=1000)
                tx.emit([(0, 4 + held), (300, 200)])
                model = case.finish()
                events = [event[1:] for event in model.trace if event[0] == 1]
                at_edge = max(0, held - 16) if tagged else 0
                if fragment:
                    self.assertEqual(events, [("fragment", 300, 500)])
                    self.assertEqual(len(model.memory), at_edge + 200)
                else:
                    self.assertEqual(events, [("park", 300, 500)])
                    self.assertEqual(len(model.memory), at_edge)
                tx.emit(tx.cut(start=4 + held))
                model = case.finish()
                self.assertEqual(len(model.memory), 1000)
                self.assertEqual(model.drops(), 0)
                self.assertNotIn(7, [entry.type for entry in model.completions])

    def test_marker_before_header_is_not_parked(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 488))
        tx.write(STAG, 488, pattern(2, 600))
        self.assertEqual(tx.stream.fpdus[0][:2], (4, 512))
        end = len(tx.stream.data)
        tx.emit([(512, end - 512), (0, 512)])
        model = case.finish()
        self.assertEqual(model.peaks()["slots"], 0)
        self.assertNotIn("park", [event[1] for event in model.trace])
        self.assertEqual(len(model.memory), 1088)
        self.assertEqual(model.drops(), 0)

    def test_tagged_address_wraps_at_64_mb(self):
        case, tx = setup()
        case.stag(0x00000777, base=(1 << 26) - 16, length=64, owner=1)
        tx.write(0x00000777, 0, pattern(1, 40))
        tx.send(pattern(2, 10))
        tx.emit(tx.cut())
        model = case.finish()
        written = sorted(a for a in model.memory if not RBUF <= a < RBUF + 0x10000)
        self.assertEqual(written, list(range(24)) + list(range((1 << 26) - 16, 1 << 26)))
        self.assertEqual([d[3:] for d in model.deps], [(0, 24), (RBUF + 4096, 10),
                                                       ((1 << 26) - 16, 16)])

    def test_range(self):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 100))
        case.frame(0, build_frame(tx.flow, tx.s0 + m.ISL_RANGE, bytes(10)))
        self.assertEqual(counters(case.finish()), {"drop_range": 1})

    def test_completion_queue_overflow(self):
        case, tx = setup()
        case.hold_cq()
        case.rbuf(1, 0, base=RBUF, buf_log2=6, ring_log2=10, msn_limit=1000)
        for _ in range(600):
            tx.send(b"")
        tx.emit(tx.cut())
        model = case.finish()
        self.assertEqual(model.counters, {"cq_lost": 600 - m.CQ_DEPTH, "cq_overflow": 1})

    def test_teardown_discards(self):
        case, tx = setup()
        tx.send(pattern(1, 900))
        tx.send(pattern(2, 900))
        tx.write(STAG, 0, pattern(3, 3000))
        segments = tx.cut(700)
        tx.emit(segments[:1] + segments[2:4] + segments[5:])
        case.sync()
        case.destroy(1)
        model = case.finish()
        lane = model.lanes[0]
        self.assertEqual((lane.islands_used, lane.slots_used, lane.deferred_used), (0, 0, 0))
        self.assertEqual(model.completions, [])


def marker_start_stream(tx):
    """FPDUs sized so that the first three and the closing Send begin at a marker
    position. The third holds a marker in its payload, and the fourth ends at one."""
    tx.write(STAG, 0, pattern(11, 488))                       # [0, 512)
    tx.write(STAG, 488, pattern(12, 488))                     # [512, 1024)
    tx.write(STAG, 976, pattern(13, 700))                     # [1024, 1752), marker at 1536
    position = len(tx.stream.data)
    size = next(n for n in range(600) if wire.FpduLayout(position, 14 + n).end == 2048)
    tx.write(STAG, 1676, pattern(14, size))                   # [1752, 2048)
    tx.send(pattern(15, 40))                                  # [2048, 2116)
    tx.stream.close()
    return [(0, 512), (512, 1024), (1024, 1752), (1752, 2048), (2048, 2116)]


class MarkerAtFpduStartTest(unittest.TestCase):
    """A marker at an FPDU's first byte (FPDUPTR 0) belongs to that FPDU and its CRC."""

    def test_stream_layout_and_crc(self):
        case, tx = setup()
        bounds = marker_start_stream(tx)
        data = bytes(tx.stream.data)
        self.assertEqual([(s, e) for s, e, _ in tx.stream.fpdus],
                         [(first + (4 if first % 512 == 0 else 0), end) for first, end in bounds])
        for first, end in bounds:
            sent = data[end - 4:end]
            self.assertEqual(sent, crc32c_bytes(data[first:end - 4]), (first, end))
            if first % 512 == 0:
                self.assertEqual(data[first:first + 4], bytes(4))
                self.assertNotEqual(sent, crc32c_bytes(data[first + 4:end - 4]))
        # a marker inside an FPDU that begins at a marker counts from that marker
        self.assertEqual(data[1536:1540], bytes([0, 0, 2, 0]))

    def test_any_arrival_order_checks_good(self):
        case, tx = setup()
        marker_start_stream(tx)
        end = len(tx.stream.data)

        def swap(segments):
            pairs = [segments[i:i + 2][::-1] for i in range(0, len(segments), 2)]
            return [segment for pair in pairs for segment in pair]
        orders = [[(0, end)], swap(tx.cut(300)), tx.cut_at([2, 514, 1030, 1540, 2050]),
                  swap(tx.cut_at([512, 1024, 1536, 2048])), swap(tx.cut_at([700, 1028, 1600])),
                  swap(tx.cut_at([1, 1536, 1700]))]
        expected = None
        for segments in orders:
            case, sender = setup()
            sender.stream = tx.stream
            sender.emit(segments)
            model = case.finish()
            self.assertEqual(model.drops(), 0, segments)
            self.assertNotIn(m.T_CRC, [entry.type for entry in model.completions], segments)
            expected = expected or outcome(model)
            self.assertEqual(outcome(model), expected, segments)
        fourth = len(tx.stream.fpdus[3][2]) - wire.TAGGED_HEADER
        self.assertEqual(len(expected[0]), 488 + 488 + 700 + fourth + 40)

    def test_pointer_counted_from_ulpdu_length(self):
        """A sender that counts FPDUPTR from the ULPDU_Length field of an FPDU that begins
        at a marker gives its later markers 4 less. Located from those markers, the FPDU
        still begins at its leading marker."""
        case, tx = setup()
        marker_start_stream(tx)
        expected = None
        for from_length in (False, True):
            case, sender = setup()
            sender.stream = wire.MpaStream(pointer_from_length=from_length)
            marker_start_stream(sender)
            data = bytes(sender.stream.data)
            self.assertEqual(data[1536:1540], bytes([0, 0, 2, 0]) if not from_length
                             else bytes([0, 0, 1, 0xFC]))
            self.assertEqual([f[:2] for f in sender.stream.fpdus], [f[:2] for f in tx.stream.fpdus])
            # the last segment comes after the hole closes, because parking it too would
            # take the lane past PARK_MAX_BYTES
            segments = sender.cut_at([1026, 1600])
            sender.emit([segments[1], segments[0], segments[2]])
            model = case.finish()
            self.assertEqual(model.drops(), 0)
            self.assertIn((1, "park", 1026, 1600), model.trace)
            self.assertNotIn(m.T_CRC, [entry.type for entry in model.completions])
            expected = expected or outcome(model)
            self.assertEqual(outcome(model), expected)

    def test_crc_without_the_marker_fails(self):
        """A peer that leaves the leading marker out of the CRC fails the check."""
        case, tx = setup()
        bounds = marker_start_stream(tx)
        first, end = bounds[1]
        tx.stream.data[end - 4:end] = crc32c_bytes(bytes(tx.stream.data[first + 4:end - 4]))
        cuts = tx.cut(256)
        for segments in ([(0, len(tx.stream.data))], [cuts[3]] + cuts[:3] + cuts[4:]):
            case, sender = setup()
            sender.stream = tx.stream
            sender.emit(segments)
            model = case.finish()
            crc = [entry for entry in model.completions if entry.type == m.T_CRC]
            self.assertEqual([entry.msn for entry in crc], [0x10000000 + first + 4], segments)


class CompletionFormatTest(unittest.TestCase):

    def test_encode_decode(self):
        entry = m.Completion(type=4, code=7, lane=1, conn=1023, opcode=3, last=1, qn=0xAB,
                             length=0xFFFF, msn=0x89ABCDEF, mo=0x01234567, stag=0xFEDCBA98)
        self.assertEqual(m.Completion.decode(entry.encode()), entry)
        self.assertEqual(entry.hex()[:4], "47ff")
        self.assertEqual(len(entry.hex()), 36)


if __name__ == "__main__":
    unittest.main()


class CoreResetTest(unittest.TestCase):

    def test_any_number_of_core_resets(self):
        """A connection last written N core soft resets ago finds a stale epoch at its next
        segment for every N of at least 1, posts one type 7 code 1 entry and counts
        drop_epoch, and its later segments count drop_conn_err."""
        for resets in (1, 254, 255, 256, 300):
            case, tx = setup()
            tx.send(pattern(1, 3000))
            segments = tx.cut(1000)
            tx.emit(segments)
            frames = [item[2] for item in case.ports[0] if item[0] == "frame"]
            case.ports[0][:] = [item for item in case.ports[0] if item[0] != "frame"]
            model = case.finish()
            for frame in frames[:2]:
                model.receive(0, frame)
            self.assertEqual([e.type for e in model.completions], [m.T_UNTAGGED])
            for _ in range(resets):
                model.core_reset()
            model.receive(0, frames[2])
            model.receive(0, frames[2])
            self.assertEqual([(e.type, e.code, e.msn) for e in model.completions[1:]],
                             [(m.T_CONN, m.C_EPOCH, (tx.s0 + segments[2][0]) & m.MASK32)])
            self.assertEqual(counters(model), {"drop_epoch": 1, "drop_conn_err": 1})
            self.assertEqual(model.lanes[0].deferred_used, 0)


class GenerationTest(unittest.TestCase):

    def run_with(self, change):
        case, tx = setup()
        tx.write(STAG, 0, pattern(1, 3000))
        segments = tx.cut(1000)
        tx.emit([segments[0], segments[2]])
        case.sync()
        change(case)
        case.sync()
        tx.emit(segments[1:2] * 2)
        return case.finish(), tx, segments

    def test_state_not_valid(self):
        model, tx, segments = self.run_with(lambda case: case.state_destroy(1))
        self.assertEqual(counters(model), {"drop_no_state": 2})
        self.assertEqual(model.completions, [])
        self.assertEqual(model.lanes[0].islands_used, 0)

    def test_older_lookup_generation(self):
        for state_gen in (2, 128):
            model, tx, segments = self.run_with(lambda case: case.state_create(1, 0, state_gen))
            self.assertEqual(counters(model), {"drop_stale_gen": 2})
            self.assertEqual(model.completions, [])

    def test_newer_lookup_generation(self):
        """The first segment of the newer lookup entry posts code 4 and the second counts
        drop_conn_err, because the error keeps the state's generation and the error check
        comes first. 129 lies 128 behind 1, which counts as newer."""
        for lookup_gen in (2, 129):
            model, tx, segments = self.run_with(
                lambda case: case.lookup_replace(1, 0, lookup_gen))
            self.assertEqual(counters(model), {"drop_gen": 1, "drop_conn_err": 1})
            seq = (tx.s0 + segments[1][0]) & m.MASK32
            self.assertEqual([(e.type, e.code, e.msn) for e in model.completions],
                             [(m.T_CONN, m.C_GENERATION, seq)])
            self.assertEqual(model.lanes[0].islands_used, 0)
