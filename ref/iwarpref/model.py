"""Receive-path model: expected host memory, completion entries and counters."""

from .crc import crc32c_raw
from .net import parse_frame, SYN, FIN, RST
from . import wire
from .wire import FpduLayout, Header, fpdu_start, fpdu_first, MARKER_PERIOD, MARKER_BYTES

# LIMITS
ISL_MAX = 4                # islands per connection
ISL_POOL = 256             # island records per lane
ISL_RANGE = 1048575        # highest right - rcv_nxt of an island
PARK_SLOTS = 4             # per lane
PARK_SLOT_BYTES = 2048
PARK_MAX_BYTES = 896       # counted parked bytes per lane
PARK_FULL_COUNT = 516      # a marked part counts this much in full, 3/8 of the rest
DEFER_DEPTH = 64           # deferred entries per lane
DEFER_WEIGHT = 14          # counted bytes that a deferred entry takes of PARK_MAX_BYTES
CQ_DEPTH = 512
ULPDU_MAX = 65524

PARSER_COUNTERS = (
    "drop_fcs", "drop_ethertype", "drop_ip_header", "drop_ip_checksum", "drop_ip_fragment",
    "drop_not_tcp", "drop_tcp_checksum", "drop_no_payload", "drop_lookup_miss",
)
TRACKER_COUNTERS = (
    "drop_ecc", "drop_no_state", "drop_epoch", "drop_stale_gen", "drop_gen", "drop_conn_err",
    "drop_syn", "drop_rst", "drop_fin", "drop_closed", "drop_range", "drop_isl_full",
    "drop_pool_empty", "drop_park_slot", "drop_park_limit", "drop_defer_full",
    "dup_seg", "dup_bytes",
)
LANE_COUNTERS = PARSER_COUNTERS + TRACKER_COUNTERS
GLOBAL_COUNTERS = ("cq_lost", "cq_overflow")
DROP_COUNTERS = tuple(name for name in LANE_COUNTERS if name.startswith("drop_"))

# COMPLETION TYPES AND CODES
T_UNTAGGED, T_READ_RESPONSE, T_CRC, T_PROTECTION, T_ECC, T_TCP, T_CONN = 1, 2, 3, 4, 5, 6, 7
P_STAG_INVALID, P_KEY, P_RIGHTS, P_OWNER, P_RANGE, P_MSN, P_MO, P_QN = 1, 2, 3, 4, 5, 6, 7, 8
C_EPOCH, C_FRAMING, C_ISLANDS, C_GENERATION = 1, 2, 3, 4

MASK32 = 0xFFFFFFFF
HOST_MASK = (1 << 26) - 1  # host memory is 64 MB


def serial_delta(a, b):
    """b - a as a signed 32-bit distance."""
    delta = (b - a) & MASK32
    return delta - (1 << 32) if delta >= 1 << 31 else delta


class Completion:
    FIELDS = ("type", "code", "lane", "conn", "opcode", "last", "qn", "length", "msn", "mo", "stag")

    def __init__(self, **fields):
        for name in self.FIELDS:
            setattr(self, name, fields.get(name, 0))
        self.index = None   # position in the connection's own order, set when posted
        self.due = None     # (port, frame index) that made the entry due

    def encode(self):
        value = (self.type & 0xF) << 140 | (self.code & 0xF) << 136 | (self.lane & 1) << 135
        value |= (self.conn & 0x3FF) << 125 | (self.opcode & 0xF) << 121 | (self.last & 1) << 120
        value |= (self.qn & 0xFF) << 112 | (self.length & 0xFFFF) << 96
        value |= (self.msn & MASK32) << 64 | (self.mo & MASK32) << 32 | (self.stag & MASK32)
        return value

    @classmethod
    def decode(cls, value):
        return cls(type=value >> 140 & 0xF, code=value >> 136 & 0xF, lane=value >> 135 & 1,
                   conn=value >> 125 & 0x3FF, opcode=value >> 121 & 0xF, last=value >> 120 & 1,
                   qn=value >> 112 & 0xFF, length=value >> 96 & 0xFFFF, msn=value >> 64 & MASK32,
                   mo=value >> 32 & MASK32, stag=value & MASK32)

    def hex(self):
        return "%036x" % self.encode()

    def describe(self):
        return " ".join("%s=%x" % (name, getattr(self, name)) for name in self.FIELDS)

    def __eq__(self, other):
        return isinstance(other, Completion) and self.encode() == other.encode()

    def __repr__(self):
        return "Completion(%s)" % self.describe()


class StagEntry:
    def __init__(self, valid, key, rw, owner, base, length, to_base):
        self.valid, self.key, self.rw, self.owner = valid, key, rw, owner
        self.base, self.length, self.to_base = base, length, to_base


class RbufRecord:
    def __init__(self, valid, base, buf_log2, ring_log2, msn_limit):
        self.valid, self.base, self.buf_log2 = valid, base, buf_log2
        self.ring_log2, self.msn_limit = ring_log2, msn_limit


class Island:
    def __init__(self, left, right):
        self.left = left
        self.right = right
        self.parked = []     # (lo, hi) runs at the left end, one parking slot each
        self.context = None  # ULPDU_Length position of the FPDU at right, when known
        self.part = False    # begins with a fragment of the edge FPDU
        self.fin = False     # ends with a FIN


class Fpdu:
    def __init__(self, start, header, markers):
        self.start = start
        self.header = header
        self.layout = FpduLayout(start, header.ulpdu_length, markers)
        self.positions = wire.data_positions(start, header.logical_length - 4, markers)
        self.fault = None       # (sequence of the failing piece, code)
        self.deferred = False


def park_count(conn, length):
    """What a parked part of `length` bytes counts against PARK_MAX_BYTES. On a
    connection with markers only one stretch of at most 515 bytes can hold FPDU ends,
    and the other bytes cost only their pass through the lane."""
    if not conn.markers or length <= PARK_FULL_COUNT:
        return length
    return PARK_FULL_COUNT + (3 * (length - PARK_FULL_COUNT) + 7) // 8


class Lane:
    def __init__(self, index):
        self.index = index
        self.counters = dict.fromkeys(LANE_COUNTERS, 0)
        self.segments = 0        # descriptors sent to the lookup, the counter segment
        self.islands_used = 0
        self.slots = []          # (conn, lo, hi, count) of every parking slot in use
        self.deferred_used = 0
        self.peak = dict.fromkeys(("islands", "slots", "deferred", "parked_bytes", "counted_bytes",
                                   "conn_islands"), 0)

    @property
    def slots_used(self):
        return len(self.slots)

    @property
    def parked_bytes(self):
        return sum(hi - lo for _, lo, hi, _ in self.slots)

    @property
    def counted_bytes(self):
        return sum(count for _, _, _, count in self.slots)

    @property
    def defer_room(self):
        """Entries the lane may still defer. The deferred store and the parked bytes
        share PARK_MAX_BYTES, a deferred entry counting DEFER_WEIGHT bytes, because the
        edge move that replays a parked part also releases the entries behind it."""
        shared = (PARK_MAX_BYTES - self.counted_bytes) // DEFER_WEIGHT - self.deferred_used
        return max(0, min(DEFER_DEPTH - self.deferred_used, shared))

    def note(self, conn):
        """Track the highest resource use, for reports only."""
        peak = self.peak
        peak["islands"] = max(peak["islands"], self.islands_used)
        peak["slots"] = max(peak["slots"], self.slots_used)
        peak["deferred"] = max(peak["deferred"], self.deferred_used)
        peak["parked_bytes"] = max(peak["parked_bytes"], self.parked_bytes)
        peak["counted_bytes"] = max(peak["counted_bytes"], self.counted_bytes)
        peak["conn_islands"] = max(peak["conn_islands"], len(conn.islands))


class Connection:
    def __init__(self, cid, lane, gen, key, s0, markers, crc):
        self.id, self.lane, self.gen, self.key = cid, lane, gen, key
        self.s0 = s0
        self.markers, self.crc = markers, crc
        self.data = bytearray()
        self.have = bytearray()
        self.placed = bytearray()
        self.edge = 0
        self.edge_fpdu = fpdu_start(0, markers)
        self.islands = []
        self.fpdus = {}
        self.error = False
        self.closed = False
        self.aborted = False
        self.fin_entries = {}   # end offset -> deferred TCP control entry
        self.entries = 0
        self.stale = False      # the entry was last written before a core soft reset

    def grow(self, size):
        if size > len(self.data):
            extra = size - len(self.data)
            self.data += bytes(extra)
            self.have += bytes(extra)
            self.placed += bytes(extra)

    def received(self, lo, hi):
        if lo < 0 or hi > len(self.have):
            return False
        return self.have.find(0, lo, hi) < 0

    def seq(self, offset):
        return (self.s0 + offset) & MASK32


class FramingError(Exception):
    def __init__(self, start):
        Exception.__init__(self, start)
        self.start = start


class Model:
    def __init__(self):
        self.lanes = [Lane(0), Lane(1)]
        self.connections = {}
        self.lookup = {}
        self.lookup_gens = {}   # connection -> generation of its lookup entry
        self.stags = {}
        self.rbufs = {}
        self.memory = {}
        self.completions = []   # in posting order
        self.trace = []         # (conn, event, lo, hi) tracker decisions, for the tests
        self.deps = []          # (lane, conn, index, addr, length)
        self.pending_writes = {}
        self.cq_hold = False
        self.cq_posted_while_held = 0
        self.counters = dict.fromkeys(GLOBAL_COUNTERS, 0)
        self.frames_seen = [0, 0]
        self.frame = None       # (port, frame index) being processed

    # HOST OPERATIONS

    def create(self, cid, lane, gen, remote_ip, local_ip, remote_port, local_port, rcv_nxt, s0,
               markers=True, crc=True):
        if cid in self.connections:
            raise ValueError("connection %d exists" % cid)
        if rcv_nxt != s0:
            raise ValueError("the model starts every connection at S0")
        key = (lane, remote_ip, local_ip, remote_port, local_port)
        if key in self.lookup:
            raise ValueError("duplicate 4-tuple")
        self.connections[cid] = Connection(cid, lane, gen, key, s0, markers, crc)
        self.lookup[key] = cid
        self.lookup_gens[cid] = gen
        self.pending_writes[cid] = []

    def destroy(self, cid):
        conn = self.connections.pop(cid)
        del self.lookup[conn.key]
        del self.lookup_gens[cid]
        self.release(conn)
        self.pending_writes.pop(cid, None)

    def lookup_key(self, cid):
        return next(key for key, owner in self.lookup.items() if owner == cid)

    def state_create(self, cid, lane, gen, s0, markers=True, crc=True):
        """A tracker create alone, over the entry whatever it holds. The lookup entry
        keeps its own generation."""
        old = self.connections.get(cid)
        if old is not None:
            if old.lane != lane:
                raise ValueError("connection %d moves lanes without a destroy" % cid)
            self.release(old)
        self.connections[cid] = Connection(cid, lane, gen, self.lookup_key(cid), s0, markers, crc)
        self.pending_writes[cid] = []

    def state_destroy(self, cid):
        """A tracker destroy alone: the state entry is no longer valid and the lookup
        entry stays."""
        self.release(self.connections.pop(cid))
        self.pending_writes.pop(cid, None)

    def lookup_replace(self, cid, lane, gen, remote_ip, local_ip, remote_port, local_port):
        """Remove the connection's lookup entry and insert it again with generation gen."""
        del self.lookup[self.lookup_key(cid)]
        key = (lane, remote_ip, local_ip, remote_port, local_port)
        if key in self.lookup:
            raise ValueError("duplicate 4-tuple")
        self.lookup[key] = cid
        self.lookup_gens[cid] = gen
        conn = self.connections.get(cid)
        if conn is not None:
            conn.key = key

    def release(self, conn):
        """Free the connection's island records, parking slots and deferred entries."""
        lane = self.lanes[conn.lane]
        lane.islands_used -= len(conn.islands)
        lane.slots = [slot for slot in lane.slots if slot[0] != conn.id]
        conn.islands = []
        lane.deferred_used -= sum(1 for f in conn.fpdus.values() if f.deferred)
        lane.deferred_used -= len(conn.fin_entries)
        conn.fin_entries = {}
        for fpdu in conn.fpdus.values():
            fpdu.deferred = False

    def set_stag(self, stag, valid, key, rw, owner, base, length, to_base):
        self.stags[(stag >> 8) & 0x3FF] = StagEntry(valid, key, rw, owner, base, length, to_base)

    def set_rbuf(self, cid, qn, valid, base, buf_log2, ring_log2, msn_limit):
        self.rbufs[(cid, qn)] = RbufRecord(valid, base, buf_log2, ring_log2, msn_limit)

    def hold_cq(self):
        self.cq_hold = True

    def core_reset(self):
        """A core soft reset frees every island record, parking slot and deferred entry
        and leaves the state entries of an older epoch. The next segment of every
        connection then finds it stale, however many resets have passed. Entries still
        waiting for their acknowledge are lost in the design, so a case resets the core
        only while no segment is in flight."""
        for lane in self.lanes:
            lane.islands_used = 0
            lane.slots = []
            lane.deferred_used = 0
        for conn in self.connections.values():
            conn.islands = []
            conn.fin_entries = {}
            for fpdu in conn.fpdus.values():
                fpdu.deferred = False
            conn.stale = True

    # COMPLETIONS

    def post(self, conn, entry):
        """The entry is due with the frame being processed, which either carries the
        FPDU's last byte or closes the hole in front of it."""
        if self.cq_hold:
            self.cq_posted_while_held += 1
            if self.cq_posted_while_held > CQ_DEPTH:
                self.counters["cq_lost"] += 1
                self.counters["cq_overflow"] = 1
        index = conn.entries
        conn.entries += 1
        entry.index = index
        entry.due = self.frame
        self.completions.append(entry)
        for address, length in _merge_writes(self.pending_writes.get(conn.id, [])):
            self.deps.append((conn.lane, conn.id, index, address, length))
        self.pending_writes[conn.id] = []

    def write(self, conn, address, payload):
        """Host memory is 64 MB and a write past its end wraps to address 0."""
        address &= HOST_MASK
        for i, byte in enumerate(payload):
            self.memory[(address + i) & HOST_MASK] = byte
        if payload:
            first = min(len(payload), HOST_MASK + 1 - address)
            self.pending_writes[conn.id].append((address, first))
            if first < len(payload):
                self.pending_writes[conn.id].append((0, len(payload) - first))

    # FRAMES AND ADMISSION

    def receive(self, port, frame):
        self.frame = (port, self.frames_seen[port])
        self.frames_seen[port] += 1
        try:
            self.frame_arrived(port, frame)
        finally:
            self.frame = None

    def frame_arrived(self, port, frame):
        lane = self.lanes[port]
        segment, drop = parse_frame(frame)
        if drop:
            lane.counters[drop] += 1
            return
        lane.segments += 1
        key = (port, segment.src_ip, segment.dst_ip, segment.src_port, segment.dst_port)
        cid = self.lookup.get(key)
        if cid is None:
            lane.counters["drop_lookup_miss"] += 1
            return
        conn = self.connections.get(cid)
        if conn is None:
            lane.counters["drop_no_state"] += 1
            return
        lookup_gen = self.lookup_gens[cid]
        if 1 <= (conn.gen - lookup_gen) % 256 <= 127:
            lane.counters["drop_stale_gen"] += 1
            return
        if conn.stale:
            conn.stale = False
            conn.error = True
            lane.counters["drop_epoch"] += 1
            self.post(conn, Completion(type=T_CONN, code=C_EPOCH, lane=conn.lane, conn=conn.id,
                                       msn=segment.seq))
            return
        # The code 4 write keeps the state's generation, so the error check comes first
        # and later segments of the newer lookup entry count drop_conn_err.
        if conn.error:
            lane.counters["drop_conn_err"] += 1
            return
        if lookup_gen != conn.gen:
            self.release(conn)
            conn.error = True
            lane.counters["drop_gen"] += 1
            self.post(conn, Completion(type=T_CONN, code=C_GENERATION, lane=conn.lane, conn=conn.id,
                                       msn=segment.seq))
            return
        if segment.flags & SYN:
            lane.counters["drop_syn"] += 1
            return
        try:
            if segment.flags & RST:
                self.reset(conn, segment)
            else:
                self.segment(conn, segment)
        except FramingError as error:
            self.framing_error(conn, error.start)

    def reset(self, conn, segment):
        lane = self.lanes[conn.lane]
        offset = conn.edge + serial_delta(conn.seq(conn.edge), segment.seq)
        # A FIN's close still takes an RST, as TCP does in CLOSE_WAIT, and an abort
        # posts one entry.
        if conn.aborted or not conn.edge <= offset <= conn.edge + ISL_RANGE:
            lane.counters["drop_rst"] += 1
            return
        self.release(conn)
        conn.closed = True
        conn.aborted = True
        self.post(conn, Completion(type=T_TCP, lane=conn.lane, conn=conn.id, msn=segment.seq,
                                   stag=segment.flags))

    def framing_error(self, conn, start):
        """start is the ULPDU_Length of the FPDU with the error, and the entry names its
        first byte as sent, a leading marker included."""
        self.release(conn)
        conn.error = True
        self.lanes[conn.lane].counters["drop_conn_err"] += 1
        self.post(conn, Completion(type=T_CONN, code=C_FRAMING, lane=conn.lane, conn=conn.id,
                                   msn=conn.seq(fpdu_first(start, conn.markers))))

    def segment(self, conn, segment):
        lane = self.lanes[conn.lane]
        start = conn.edge + serial_delta(conn.seq(conn.edge), segment.seq)
        end = start + len(segment.payload)
        fin = bool(segment.flags & FIN)
        if conn.closed:
            if end > conn.edge or (fin and end >= conn.edge):
                lane.counters["drop_closed"] += 1
            else:
                lane.counters["dup_seg"] += 1
                lane.counters["dup_bytes"] += len(segment.payload)
            return
        highest = conn.islands[-1] if conn.islands else None
        if highest is not None and highest.fin and end > highest.right - 1:
            lane.counters["drop_closed"] += 1
            return
        conn.grow(max(end, conn.edge))

        # trimming
        pieces = []
        position = max(start, conn.edge)
        while position < end:
            position = conn.have.find(0, position, end)
            if position < 0:
                break
            run = conn.have.find(1, position, end)
            run = end if run < 0 else run
            pieces.append((position, run))
            position = run
        new = sum(b - a for a, b in pieces)
        lane.counters["dup_bytes"] += len(segment.payload) - new
        if not pieces and not (fin and end >= conn.edge):
            lane.counters["dup_seg"] += 1
            return

        payload = segment.payload
        for lo, hi in pieces:
            if conn.error:
                return
            chunk = payload[lo - start:hi - start]
            if lo == conn.edge:
                self.in_order(conn, lo, hi, chunk)
            else:
                self.out_of_order(conn, lo, hi, chunk)
        if fin:
            self.fin(conn, start, end, segment)
        lane.note(conn)

    def fin(self, conn, start, end, segment):
        lane = self.lanes[conn.lane]
        entry = Completion(type=T_TCP, lane=conn.lane, conn=conn.id, msn=conn.seq(end),
                           stag=segment.flags)
        whole = conn.received(max(start, 0), end) if end > start else True
        if whole and conn.edge == end:
            conn.edge = end + 1
            conn.grow(end + 1)
            conn.closed = True
            # parked bytes beyond the FIN are never replayed
            lane.slots = [slot for slot in lane.slots if slot[0] != conn.id]
            self.trace.append((conn.id, "fin_edge", end, end + 1))
            self.post(conn, entry)
            return
        highest = conn.islands[-1] if conn.islands else None
        if whole and highest is not None and highest.right == end and not highest.fin \
                and lane.defer_room > 0:
            highest.right = end + 1
            highest.fin = True
            self.trace.append((conn.id, "fin_island", end, end + 1))
            conn.grow(end + 1)
            conn.fin_entries[end + 1] = entry
            lane.deferred_used += 1
            return
        lane.counters["drop_fin"] += 1

    # IN ORDER AND EDGE ADVANCE

    def in_order(self, conn, lo, hi, chunk):
        conn.data[lo:hi] = chunk
        conn.have[lo:hi] = b"\1" * (hi - lo)
        conn.edge = hi
        self.advance(conn)

    def advance(self, conn):
        lane = self.lanes[conn.lane]
        while True:
            self.walk_edge(conn)
            if not conn.islands or conn.islands[0].left != conn.edge:
                return
            island = conn.islands[0]
            while True:
                slot = self.next_slot(conn, island)
                if slot is None:
                    break
                lane.slots.remove(slot)
                self.trace.append((conn.id, "replay", slot[1], slot[2]))
                conn.edge = island.left = slot[2]
                self.walk_edge(conn)
            conn.islands.pop(0)
            lane.islands_used -= 1
            self.take(conn, island)

    def next_slot(self, conn, island):
        """The parking slot that the edge replays next. Only a slot inside island 0
        qualifies, because the slot of a touching island begins where island 0 ends."""
        lane = self.lanes[conn.lane]
        return next((slot for slot in lane.slots if slot[0] == conn.id and slot[1] == conn.edge
                     and slot[1] < island.right), None)

    def take(self, conn, island):
        """The edge takes island 0. A fully parked island that holds the FIN leaves the
        edge at its right, past the FIN."""
        self.trace.append((conn.id, "take", island.left, island.right))
        conn.edge = island.right
        if island.fin:
            conn.closed = True

    def walk_edge(self, conn):
        """Place and finish the FPDUs below the edge, in order."""
        while True:
            fpdu = self.fpdu_at(conn, conn.edge_fpdu, conn.edge)
            if fpdu is None:
                break
            self.place(conn, fpdu, fpdu.start, min(conn.edge, fpdu.layout.end))
            if fpdu.layout.end > conn.edge:
                break
            self.finish(conn, fpdu)
            conn.edge_fpdu = fpdu.layout.next
        for end in sorted(e for e in conn.fin_entries if e <= conn.edge):
            self.lanes[conn.lane].deferred_used -= 1
            self.post(conn, conn.fin_entries.pop(end))

    def fpdu_at(self, conn, start, limit):
        """The FPDU whose ULPDU_Length is at start, if its header lies below limit."""
        fpdu = conn.fpdus.get(start)
        if fpdu is not None:
            return fpdu
        first = wire.data_positions(start, 3, conn.markers)
        if first[-1] >= limit or not all(conn.have[p] for p in first):
            return None
        needed = Header.needed(bytes(conn.data[p] for p in first))
        positions = wire.data_positions(start, needed, conn.markers)
        if positions[-1] >= limit or not all(conn.have[p] for p in positions):
            return None
        header = Header(bytes(conn.data[p] for p in positions))
        if header.payload_length < 0 or header.ulpdu_length > ULPDU_MAX:
            raise FramingError(start)
        fpdu = Fpdu(start, header, conn.markers)
        conn.fpdus[start] = fpdu
        return fpdu

    # PLACEMENT

    def place(self, conn, fpdu, lo, hi):
        """Place the received payload bytes of fpdu that lie in wire positions [lo, hi)."""
        header = fpdu.header
        first = 2 + header.header_length
        last = 2 + header.ulpdu_length
        positions = fpdu.positions
        have, placed = conn.have, conn.placed
        index = first
        while index < last:
            position = positions[index]
            if position < lo or position >= hi or not have[position] or placed[position]:
                index += 1
                continue
            run = index
            while run < last and lo <= positions[run] < hi and have[positions[run]] \
                    and not placed[positions[run]]:
                run += 1
            piece = bytes(conn.data[positions[k]] for k in range(index, run))
            for k in range(index, run):
                placed[positions[k]] = 1
            self.place_piece(conn, fpdu, index - first, piece)
            index = run

    def place_piece(self, conn, fpdu, offset, piece):
        header = fpdu.header
        code, address = self.check(conn, header, offset, len(piece))
        if code:
            sequence = conn.seq(fpdu.positions[2 + header.header_length + offset])
            if fpdu.fault is None or serial_delta(fpdu.fault[0], sequence) < 0:
                fpdu.fault = (sequence, code)
            return
        if address is not None:
            self.write(conn, address, piece)

    def check(self, conn, header, offset, length):
        """Return (fault code, host address) for a payload piece."""
        if header.tagged:
            stag = header.stag
            entry = self.stags.get((stag >> 8) & 0x3FF)
            to = header.to + offset
            if stag >> 18 or entry is None or not entry.valid:
                return P_STAG_INVALID, None
            if entry.key != stag & 0xFF:
                return P_KEY, None
            if not entry.rw:
                return P_RIGHTS, None
            if entry.owner != conn.id:
                return P_OWNER, None
            if to < entry.to_base or to + length > entry.to_base + entry.length:
                return P_RANGE, None
            return 0, entry.base + (to - entry.to_base)
        if header.qn == wire.QN_TERMINATE:
            return 0, None
        if header.qn not in (wire.QN_SEND, wire.QN_READ_REQUEST):
            return P_QN, None
        record = self.rbufs.get((conn.id, header.qn))
        if record is None or not record.valid:
            return P_MSN, None
        ring = 1 << record.ring_log2
        if not 0 < ((record.msn_limit - header.msn) & MASK32) <= ring:
            return P_MSN, None
        mo = header.mo + offset
        size = 1 << record.buf_log2
        if mo + length > size:
            return P_MO, None
        return 0, record.base + (header.msn % ring) * size + mo

    # FPDU END

    def finish(self, conn, fpdu):
        header = fpdu.header
        if fpdu.deferred:
            fpdu.deferred = False
            self.lanes[conn.lane].deferred_used -= 1
        if header.payload_length == 0 and fpdu.fault is None:
            code, _ = self.check(conn, header, 0, 0)
            if code:
                fpdu.fault = (conn.seq(fpdu.start), code)
        entry = self.entry(conn, fpdu)
        del conn.fpdus[fpdu.start]
        if entry is not None:
            self.post(conn, entry)

    def crc_ok(self, conn, fpdu):
        if not conn.crc:
            return True
        layout = fpdu.layout
        register = crc32c_raw(0xFFFFFFFF, conn.data[layout.first:layout.crc_position])
        sent = int.from_bytes(conn.data[layout.crc_position:layout.end], "little")
        return register ^ MASK32 == sent

    def entry(self, conn, fpdu):
        header = fpdu.header
        fields = dict(lane=conn.lane, conn=conn.id, opcode=header.opcode, last=int(header.last),
                      length=header.payload_length)
        if header.tagged:
            fields.update(mo=header.to & MASK32, stag=header.stag)
        else:
            invalidate = header.opcode in (wire.OP_SEND_INVALIDATE, wire.OP_SEND_SE_INVALIDATE)
            fields.update(qn=header.qn & 0xFF, mo=header.mo,
                          stag=header.inv_stag if invalidate else 0)
        start_seq = conn.seq(fpdu.start)
        if not self.crc_ok(conn, fpdu):
            return Completion(type=T_CRC, msn=start_seq, **fields)
        if fpdu.fault is not None:
            return Completion(type=T_PROTECTION, code=fpdu.fault[1], msn=start_seq, **fields)
        if not header.tagged:
            code = 1 if header.qn == wire.QN_TERMINATE else 0
            return Completion(type=T_UNTAGGED, code=code, msn=header.msn, **fields)
        if header.opcode == wire.OP_READ_RESPONSE and header.last:
            return Completion(type=T_READ_RESPONSE, **fields)
        return None

    def makes_entry(self, conn, fpdu, pending):
        """Whether an FPDU end framed beyond the edge takes a deferred entry.

        The pending end of the edge FPDU always does, because its CRC is only known when
        the hole closes.
        """
        header = fpdu.header
        if pending or not header.tagged or fpdu.fault is not None:
            return True
        if self.check(conn, header, 0, header.payload_length)[0]:
            return True
        if header.opcode == wire.OP_READ_RESPONSE and header.last:
            return True
        if header.payload_length == 0 and self.check(conn, header, 0, 0)[0]:
            return True
        return not self.crc_ok(conn, fpdu)

    # BEYOND THE EDGE

    def out_of_order(self, conn, lo, hi, chunk):
        """Take the piece [lo, hi) beyond the edge. Returns the end of what was taken."""
        lane = self.lanes[conn.lane]
        if hi - conn.edge > ISL_RANGE:
            lane.counters["drop_range"] += 1
            return lo
        left = next((i for i in conn.islands if i.right == lo), None)
        right = next((i for i in conn.islands if i.left == hi), None)

        # piece rule: extend, fragment, extend parked or locate
        context, fragment = self.piece_rule(conn, left, lo)
        if fragment:
            left = None
        parked = 0
        if context is None:
            # A piece that extends a fully parked island needs a record when its leading
            # part may be refused, because the locate frames and defers the rest before
            # the parking allowance is known. Any piece with a whole marker may be
            # refused, since the entries of its own pass count against the allowance.
            if left is not None and self.holds_marker(conn, lo, hi) and not self.record_free(conn):
                return lo
            context = self.locate(conn, lo, hi, chunk)
            parked = (hi if context is None else fpdu_first(context, conn.markers)) - lo

        # island record
        touch = right is not None and bool(right.parked)
        if left is None and not self.record_free(conn):
            return lo

        # pass, cut by the deferred budget
        first = lo + parked
        stored = lane.deferred_used
        conn.data[lo:hi] = chunk
        conn.have[lo:hi] = b"\1" * (hi - lo)
        stop, next_context, added, ends = hi, None, 0, 0
        if context is not None:
            budget = lane.defer_room
            stop, next_context, added, ends = self.framed_pass(conn, context, first, hi, budget)
            if stop < hi:
                conn.have[stop:hi] = bytes(hi - stop)
                lane.counters["drop_defer_full"] += 1
        lane.deferred_used += added

        # parking, decided after the pass: each of its FPDU ends may have taken an entry
        if parked:
            refused = self.park_refused(conn, parked, stored + ends)
            if refused:
                lane.counters[refused] += 1
                conn.have[lo:first] = bytes(parked)
                if first >= hi:
                    return lo
                # the rest of the piece is kept and its island begins at the FPDU
                lo, parked = first, 0
                if left is not None:
                    assert self.record_free(conn), "a record is held for a refusal"
                    left = None

        # island bookkeeping
        if left is not None:
            island = left
            island.right = stop
        else:
            island = Island(lo, stop)
            island.part = fragment
            conn.islands.append(island)
            conn.islands.sort(key=lambda i: i.left)
            lane.islands_used += 1
        if parked:
            island.parked.append((lo, lo + parked))
            lane.slots.append((conn.id, lo, lo + parked, park_count(conn, parked)))
            self.trace.append((conn.id, "park", lo, lo + parked))
        if fragment:
            self.trace.append((conn.id, "fragment", lo, stop))
        island.context = next_context

        # joint with the island to the right
        if right is not None and stop == hi:
            if touch:
                self.trace.append((conn.id, "touch", island.left, right.left))
            else:
                self.joint(conn, island, right, hi)
        return stop

    def piece_rule(self, conn, left, lo):
        """FPDU context at lo and whether the piece is a fragment, or (None, False) when
        the piece must be located. The fragment rule comes before "extend parked", so a
        fully parked island inside the edge FPDU never absorbs a piece whose header is
        known by then."""
        if left is not None and left.context is not None:
            return left.context, False
        edge_fpdu = self.fpdu_at(conn, conn.edge_fpdu, conn.edge)
        if edge_fpdu is not None and lo < edge_fpdu.layout.end:
            return conn.edge_fpdu, True
        return None, False

    def joint(self, conn, island, right, at):
        """The island meets the island on its right at `at`. A fully parked island has no
        context there: its parked bytes become the parked start of the merged island and
        the joint is checked when the edge replays them."""
        context = island.context
        if context is not None and not right.part and fpdu_first(context, conn.markers) != at:
            raise FramingError(context)
        self.trace.append((conn.id, "join", island.left, at))
        island.right = right.right
        island.context = right.context
        island.fin = right.fin
        conn.islands.remove(right)
        self.lanes[conn.lane].islands_used -= 1

    def record_free(self, conn):
        """A new island record is available, else the drop is counted."""
        lane = self.lanes[conn.lane]
        if len(conn.islands) >= ISL_MAX:
            lane.counters["drop_isl_full"] += 1
            return False
        if lane.islands_used >= ISL_POOL:
            lane.counters["drop_pool_empty"] += 1
            return False
        return True

    def park_refused(self, conn, length, deferred):
        """The counter that refuses to park `length` more bytes beside `deferred`
        entries, or None."""
        lane = self.lanes[conn.lane]
        if lane.slots_used >= PARK_SLOTS or length > PARK_SLOT_BYTES:
            return "drop_park_slot"
        if lane.counted_bytes + park_count(conn, length) \
                + DEFER_WEIGHT * deferred > PARK_MAX_BYTES:
            return "drop_park_limit"
        return None

    def holds_marker(self, conn, lo, hi):
        """[lo, hi) holds a whole marker, so a locate order is issued for it."""
        return conn.markers and lo + (-lo) % MARKER_PERIOD + MARKER_BYTES <= hi

    def locate(self, conn, lo, hi, chunk):
        """ULPDU_Length position of the first FPDU that a whole marker in [lo, hi)
        points to and that begins inside [lo, hi], or None. FPDUPTR leads back to the
        FPDU's first byte, which is a marker when the FPDU begins at a marker position.
        A sender that counts from the ULPDU_Length field of such an FPDU points 4 bytes
        past the marker, and that FPDU is found as well."""
        if not conn.markers:
            return None
        marker = lo + (-lo) % MARKER_PERIOD
        while marker + MARKER_BYTES <= hi:
            pointer = ((chunk[marker - lo + 2] << 8) | chunk[marker - lo + 3]) & ~3
            first = marker - pointer
            if pointer % MARKER_PERIOD == MARKER_PERIOD - MARKER_BYTES:
                first -= MARKER_BYTES
            if lo <= first <= hi:
                return fpdu_start(first, conn.markers)
            marker += MARKER_PERIOD
        return None

    def framed_pass(self, conn, start, lo, hi, budget):
        """Place [lo, hi) framed from the FPDU at start. Stop at the CRC field of the FPDU
        whose end would exceed the budget. Every end counts, because whether a tagged
        FPDU makes an entry is known only after its CRC field. Returns (stop, context,
        entries, ends)."""
        entries = ends = 0
        while start < hi:
            fpdu = self.fpdu_at(conn, start, hi)
            if fpdu is None:
                break
            layout = fpdu.layout
            if layout.end > hi:
                self.place(conn, fpdu, max(lo, start), hi)
                break
            if ends + 1 > budget:
                stop = max(lo, layout.crc_position)
                self.place(conn, fpdu, max(lo, start), stop)
                return stop, start, entries, ends
            ends += 1
            pending = not conn.received(layout.first, layout.end)
            if self.makes_entry(conn, fpdu, pending):
                entries += 1
                fpdu.deferred = True
            self.place(conn, fpdu, max(lo, start), layout.end)
            start = layout.next
        return hi, start, entries, ends

    # RESULTS

    def counter_lines(self):
        lines = []
        for lane in self.lanes:
            lines.append(("segment", str(lane.index), lane.segments))
            for name in LANE_COUNTERS:
                lines.append((name, str(lane.index), lane.counters[name]))
        for name in GLOBAL_COUNTERS:
            lines.append((name, "-", self.counters[name]))
        return lines

    def peaks(self):
        return {name: max(lane.peak[name] for lane in self.lanes) for name in self.lanes[0].peak}

    def drops(self):
        return sum(lane.counters[name] for lane in self.lanes for name in DROP_COUNTERS)


def _merge_writes(writes):
    merged = []
    for address, length in sorted(writes):
        if merged and address <= merged[-1][0] + merged[-1][1]:
            top = max(merged[-1][0] + merged[-1][1], address + length)
            merged[-1] = (merged[-1][0], top - merged[-1][0])
        else:
            merged.append((address, length))
    return merged
