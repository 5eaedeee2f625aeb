#!/usr/bin/env python3
"""Generate the reference-model test cases under tests/cases/."""

import argparse
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from iwarpref import casefile, trace, wire  # noqa: E402
from iwarpref.model import CQ_DEPTH, DEFER_DEPTH, DEFER_WEIGHT  # noqa: E402
from iwarpref.model import PARK_MAX_BYTES, park_count  # noqa: E402
from iwarpref.net import ACK, FIN, PSH, RST, SYN, build_frame, fcs, parse_frame  # noqa: E402
from iwarpref.traffic import MSS, Case, pattern  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = {}

KB = 1024
STAG_A = 0x00000105   # index 1, key 05
STAG_B = 0x00000209
STAG_C = 0x0000030C


def case(function):
    CASES[function.__name__] = function
    return function


def segment_holding(segments, offset):
    return next(i for i, (start, length) in enumerate(segments) if start <= offset < start + length)


def delayed(segments, index, by):
    """Arrival order with segment index sent after the next `by` segments."""
    order = list(range(len(segments)))
    order.remove(index)
    order.insert(min(index + by, len(segments) - 1), index)
    return [segments[i] for i in order]


# IN ORDER

@case
def write_inorder(full):
    c = Case("write_inorder", [
        "An 8 KB RDMA Write in 1,460-byte segments, in order, on lane 0, with markers",
        "and CRC. Every byte lands in the STag's region and no completion is posted.",
    ])
    tx = c.connection(1, 0)
    c.stag(STAG_A, base=0x00100000, length=16 * KB, owner=1)
    c.sync()
    tx.write(STAG_A, 0, pattern(1, 8 * KB))
    tx.emit(tx.cut())
    return c


@case
def send_variants(full):
    c = Case("send_variants", [
        "Every untagged message kind in order on lane 1 behind a VLAN tag: Send, Send",
        "with Invalidate, Send with Solicited Event, Send with Solicited Event and",
        "Invalidate, a three-FPDU Send with Solicited Event, a Read Request and a",
        "Terminate. Each FPDU posts a type 1 entry with its opcode, L bit, MSN and MO,",
        "and the Invalidate STag where the opcode carries one.",
    ])
    a = c.connection(4, 1, remote_ip=0x0A000009, remote_port=0x4100, vlan=0x0123)
    c.rbuf(4, 0, base=0x00500000, buf_log2=11, ring_log2=3, msn_limit=9)
    c.rbuf(4, 1, base=0x00510000, buf_log2=6, ring_log2=2, msn_limit=5)
    c.sync()
    a.send(pattern(160, 333))
    a.send(pattern(161, 64), opcode=wire.OP_SEND_INVALIDATE, inv_stag=0x00012345)
    a.send(pattern(162, 1), opcode=wire.OP_SEND_SE)
    a.send(b"", opcode=wire.OP_SEND_SE_INVALIDATE, inv_stag=0x0003FF77)
    a.send(pattern(163, 1500), max_payload=512, opcode=wire.OP_SEND_SE)
    a.read_request(0x00000C01, 0x123456789A, 65536, 0x00000D02, 0xBCDE)
    a.raw(wire.terminate_ulpdu(1, 0x01020304, pattern(164, 28)))
    a.emit(a.cut(900))
    return c


@case
def frame_and_stag_faults(full):
    c = Case("frame_and_stag_faults", [
        "Frame, checksum, lookup and STag faults on both lanes, each counted or posted once.",
        "Lane 0 carries good RDMA Writes between a bad FCS, a bad IPv4 header checksum, a",
        "bad TCP checksum, an IPv4 fragment, a UDP datagram, an ARP frame, an IPv4 header",
        "with IHL 4, an empty ACK, a frame for an unknown connection, a duplicate segment",
        "and a VLAN-tagged connection's Write with TCP timestamps and IPv4 options. Lane 1",
        "carries one Write per protection fault code 1 to 5, an MPA CRC error, and a",
        "Read Response whose last FPDU posts type 2.",
    ])
    a = c.connection(1, 0)
    b = c.connection(2, 1, remote_ip=0x0A000003, remote_port=0x4001)
    v = c.connection(3, 0, remote_ip=0x0A000004, remote_port=0x4002, vlan=0x0064)
    c.stag(STAG_A, base=0x00100000, length=64 * KB, owner=1)
    c.stag(STAG_B, base=0x00200000, length=8 * KB, to_base=0x10000, owner=2)
    c.stag(0x00000410, base=0x00300000, length=4 * KB, owner=2, rw=0)
    c.stag(0x00000514, base=0x00310000, length=4 * KB, owner=1)
    c.stag(0x00000618, base=0x00320000, length=4 * KB, owner=2, valid=0)
    c.stag(STAG_C, base=0x00400000, length=16 * KB, owner=3)
    c.sync()

    # lane 0: parser and lookup faults between good segments
    a.write(STAG_A, 0, pattern(10, 6000))
    segments = a.cut(1000)
    a.emit(segments[:1])
    a.emit(segments[1:2], faults={0: ("fcs",)})
    a.emit(segments[1:2], faults={0: ("ip_checksum",)})
    a.emit(segments[1:2], faults={0: ("tcp_checksum",)})
    a.emit(segments[1:2], faults={0: ("ip_fragment",)})
    a.emit(segments[1:2], faults={0: ("not_tcp",)})
    arp = bytes.fromhex("ffffffffffff020000000001" "0806") + bytes(46)
    c.frame(0, arp + fcs(arp))
    good = build_frame(a.flow, a.s0 + segments[1][0], bytes(a.stream.data[segments[1][0]:
                                                                     sum(segments[1])]))
    short_ihl = good[:14] + bytes([0x44]) + good[15:-4]
    c.frame(0, short_ihl + fcs(short_ihl))
    a.emit(segments[1:3])
    a.emit([(segments[3][0], 0)])
    stranger = c.connection(9, 0, remote_ip=0x0A0000FE, remote_port=0x5000, create=False)
    stranger.write(STAG_A, 0x8000, pattern(11, 500))
    stranger.emit(stranger.cut())
    a.emit(segments[2:3])
    a.emit(segments[3:])
    v.write(STAG_C, 0, pattern(12, 3000))
    timestamps = bytes.fromhex("0101080a0000100000002000")
    segments = v.cut(1400)
    v.emit(segments[:1], tcp_options=timestamps)
    v.emit(segments[1:2], ip_options=bytes.fromhex("01010100"))
    v.emit(segments[2:])

    # lane 1: protection faults, CRC error, Read Response
    b.write(STAG_B, 0x10000, pattern(20, 700))
    b.write(0x0004FF05, 0x10000, pattern(21, 64))                 # code 1, index unused
    b.write(STAG_B & ~0xFF | 0x77, 0x10000, pattern(22, 64))      # code 2, key
    b.write(0x00000410, 0, pattern(23, 64))                       # code 3, no write right
    b.write(0x00000514, 0, pattern(24, 64))                       # code 4, other owner
    b.write(STAG_B, 0x10000 + 8 * KB - 10, pattern(25, 64))        # code 5, past the end
    b.write(0x00000618, 0, pattern(26, 64))                       # code 1, entry not valid
    b.write(STAG_B, 0x10400, pattern(27, 300), crc_error_index=0)  # CRC error
    b.read_response(STAG_B, 0x10800, pattern(28, 2500))
    b.emit(b.cut())
    return c


# DESIGN REVIEW CASES

@case
def r1_completion_order(full):
    c = Case("r1_completion_order", [
        "Completions are posted in sequence order per connection. Lane 0: a 6 KB RDMA",
        "Write, a 1 KB Read Response with L set and two Sends. The segment with the",
        "Write's last bytes arrives after the Read Response and both Sends, so their",
        "entries wait in the deferred queue and post in order when the hole closes.",
        "Lane 1: three Sends where the segment ending Send 2 is delayed behind Send 3.",
    ])
    a = c.connection(1, 0)
    b = c.connection(2, 1, remote_ip=0x0A000003, remote_port=0x4001)
    c.stag(STAG_A, base=0x00100000, length=16 * KB, owner=1)
    c.rbuf(1, 0, base=0x00200000, buf_log2=12, ring_log2=2, msn_limit=5)
    c.rbuf(2, 0, base=0x00210000, buf_log2=12, ring_log2=2, msn_limit=5)
    c.sync()
    a.write(STAG_A, 0, pattern(30, 6 * KB))
    tail = len(a.stream.data)
    a.read_response(STAG_A, 8 * KB, pattern(31, KB))
    a.send(pattern(32, 300))
    a.send(pattern(33, 200))
    segments = a.cut(end=tail - 900) + [(tail - 900, 900)] + a.cut(start=tail)
    hole = segment_holding(segments, tail - 1)
    a.emit(delayed(segments, hole, len(segments)))

    b.send(pattern(34, 700))
    b.send(pattern(35, 700))
    send2_end = len(b.stream.data)
    b.send(pattern(36, 700))
    segments = b.cut(1000)
    b.emit(delayed(segments, segment_holding(segments, send2_end - 1), 1))
    return c


def r2_geometry():
    """Write A of n FPDUs, an 88-byte Send, then Write B, such that one 1,460-byte
    segment holds the whole Send with no marker in it and the next segment starts
    inside Write B's first FPDU, past its header."""
    for fpdus in range(4, 48):
        for trim in range(0, 1024, 4):
            stream = wire.MpaStream()
            length = fpdus * 1024 - trim
            stream.append_all(wire.write_ulpdus(STAG_A, 0, bytes(length), 1024))
            send_start = len(stream.data)
            stream.append(wire.untagged_ulpdu(wire.OP_SEND, True, 0, 1, 0, bytes(64)))
            send_end = len(stream.data)
            if send_end - send_start != 88:
                continue
            if any(wire.marker_overlap(p) for p in range(send_start, send_end)):
                continue
            b_start = wire.fpdu_start(send_end)
            k = send_start // 1460
            if (send_end - 1) // 1460 != k or k < 2:
                continue
            next_start = (k + 1) * 1460
            # far enough past the header that the parked fragment stays within the
            # lane's parked-byte limit
            if b_start + 200 < next_start < b_start + 600:
                return length, k
    raise RuntimeError("no geometry found")


@case
def r2_unmarked_send_between(full):
    length, k = r2_geometry()
    c = Case("r2_unmarked_send_between", [
        "An 88-byte Send that holds no marker lies between two RDMA Writes. The segment",
        "that holds it (%d) arrives after the two that follow it, so their leading" % k,
        "fragment belongs to an FPDU whose header is in the hole. The fragment is parked",
        "and replayed, the Send lands in its receive buffer and nothing is written past",
        "either Write's region.",
    ])
    a = c.connection(1, 0)
    c.stag(STAG_A, base=0x00100000, length=length, owner=1)
    c.stag(STAG_B, base=0x00180000, length=3 * KB, owner=1)
    c.rbuf(1, 0, base=0x00200000, buf_log2=7, ring_log2=2, msn_limit=5)
    c.sync()
    a.write(STAG_A, 0, pattern(40, length))
    a.send(pattern(41, 64))
    a.write(STAG_B, 0, pattern(42, 3 * KB))
    segments = a.cut()
    a.emit(delayed(segments, k, 2))
    return c


def _split_points(stream, start, end, index):
    """A split offset inside [start, end), inside its marker when the FPDU holds one."""
    markers = [p for p in range(start, end) if wire.is_marker(p)]
    if markers:
        return markers[0] + 1 + index % 3
    return None


@case
def r3_crc_split_offsets(full):
    c = Case("r3_crc_split_offsets", [
        "One FPDU split at every byte offset, in the header, in a marker, in the pad and",
        "in the CRC field. Lane 0 delivers each FPDU in order as two segments. Lane 1",
        "delivers the head with the complete header first, then the tail, then the",
        "middle, so the tail is placed at once as a fragment of the edge FPDU and its CRC",
        "part is combined when the hole closes. Every sixteenth FPDU has a bad CRC.",
    ])
    a = c.connection(1, 0)
    b = c.connection(2, 1, remote_ip=0x0A000003, remote_port=0x4001)
    c.stag(STAG_A, base=0x00100000, length=64 * KB, owner=1)
    c.stag(STAG_B, base=0x00200000, length=64 * KB, owner=2)
    c.sync()
    payload = 41   # 16 + 41 + 3 pad + 4 CRC = 64 bytes without markers
    to = 0
    splits = []
    offset = 1
    index = 0
    while offset < 64:
        start = len(a.stream.data)
        bad = index % 16 == 15
        a.write(STAG_A, to, pattern(50 + index, payload), crc_error_index=0 if bad else None)
        b.write(STAG_B, to, pattern(50 + index, payload), crc_error_index=0 if bad else None)
        end = len(a.stream.data)
        inside = _split_points(a.stream, start, end, index)
        if inside is not None:
            point = inside
        else:
            point = start + offset
            offset += 1
        splits.append((start, point, end))
        to += payload
        index += 1
    for start, point, end in splits:
        a.emit([(start, point - start), (point, end - point)])
        head = start + 20
        if point <= head:
            b.emit([(start, point - start), (point, end - point)])
        else:
            b.emit([(start, head - start), (point, end - point), (head, point - head)])
    return c


@case
def r4_two_fpdu_send_orders(full):
    c = Case("r4_two_fpdu_send_orders", [
        "A 2,000-byte Send in two FPDUs of 1,000 payload bytes. Lane 0 receives them in",
        "order, lane 1 receives the second FPDU first. In both the payload is contiguous",
        "in the receive buffer at MO, no header byte is written, and the two type 1",
        "entries carry MO 0 and 1000.",
    ])
    a = c.connection(1, 0)
    b = c.connection(2, 1, remote_ip=0x0A000003, remote_port=0x4001)
    c.rbuf(1, 0, base=0x00200000, buf_log2=11, ring_log2=2, msn_limit=5)
    c.rbuf(2, 0, base=0x00300000, buf_log2=11, ring_log2=2, msn_limit=5)
    c.sync()
    for tx in (a, b):
        tx.send(pattern(60, 2000), max_payload=1000)
    first, second = a.stream.fpdus
    a.emit([(0, first[1]), (first[1], second[1] - first[1])])
    b.emit([(first[1], second[1] - first[1]), (0, first[1])])
    return c


@case
def r4_send_and_readreq_same_msn(full):
    c = Case("r4_send_and_readreq_same_msn", [
        "A Send (QN 0) and a Read Request (QN 1) with the same MSN, twice. Each goes to",
        "the buffer of its own queue, and each posts a type 1 entry with its QN and MSN.",
    ])
    a = c.connection(1, 0)
    c.rbuf(1, 0, base=0x00200000, buf_log2=8, ring_log2=2, msn_limit=5)
    c.rbuf(1, 1, base=0x00201000, buf_log2=6, ring_log2=2, msn_limit=5)
    c.sync()
    a.send(pattern(70, 200))
    a.read_request(0x00000A01, 0x1000, 4096, 0x00000B02, 0x2000)
    a.send(pattern(71, 100))
    a.read_request(0x00000A03, 0x3000, 512, 0x00000B04, 0x4000)
    a.emit(a.cut())
    return c


def worked_write(c, cid, lane, base, seed):
    """The worked example: a 64 KB RDMA Write, ULPDU_Length 1,038, markers from S0."""
    tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
    stag = (cid << 8) | 0x5A
    c.stag(stag, base=base, length=64 * KB, owner=cid)
    tx.write(stag, 0, pattern(seed, 64 * KB), max_payload=1024)
    return tx


def parks(model, cid):
    return [(lo, hi) for conn, event, lo, hi in model.trace if conn == cid and event == "park"]


def single_delay_parks(position):
    """Parked ranges of the worked Write with only the segment at position delayed
    behind the next one."""
    probe = Case("probe", [])
    tx = worked_write(probe, 1, 0, 0, 0)
    probe.sync()
    tx.emit(delayed(tx.cut(), position, 1))
    return parks(probe.finish(), 1)


@case
def r5_single_segment_delays(full):
    probe = Case("probe", [])
    count = len(worked_write(probe, 1, 0, 0, 0).cut())
    positions = tuple(range(count))
    lanes = (positions[0::2], positions[1::2])
    c = Case("r5_single_segment_delays", textwrap.wrap(
        "The worked 64 KB RDMA Write (ULPDU_Length 1,038, 1,460-byte segments, %d of them) "
        "once on each lane, with single segments delayed behind the next one: every even "
        "position on lane 0 and every odd one on lane 1. A Write never delays two "
        "neighbouring segments, so each delay finds the edge at the delayed segment, no "
        "island and no parked byte, as a Write with that one delay would. The segment that "
        "arrives first parks up to 1,460 bytes, a whole segment with no locatable header at "
        "positions 12 and 25, and a part of a connection with markers counts at most 870 "
        "against PARK_MAX_BYTES (%s), so nothing is dropped and both Writes land whole."
        % (count, format(PARK_MAX_BYTES, ",")), 84))
    senders = [(worked_write(c, 16 + lane, lane, 0x00400000 + lane * 0x20000, 80 + lane), delays)
               for lane, delays in enumerate(lanes)]
    c.sync()
    for tx, delays in senders:
        order = tx.cut()
        for position in delays:
            order = delayed(order, position, 1)
        tx.emit(order)
    model = c.finish()
    for tx, delays in senders:
        assert parks(model, tx.cid) == [r for p in delays for r in single_delay_parks(p)], tx.cid
    return c


@case
def r26_whole_segment_parked(full):
    c = Case("r26_whole_segment_parked", textwrap.wrap(
        "A whole segment with no locatable header is parked. The worked 64 KB RDMA Write "
        "(ULPDU_Length 1,038, markers every 512 bytes from S0, CRC on) goes to one "
        "connection of lane 0 in 1,460-byte segments numbered from 0: segments 0 to 11, "
        "then 13, then 12, then the rest in order, none of them twice. Segment 13 lies "
        "inside an FPDU whose header is in segment 12, so it is parked whole, and its "
        "1,460 bytes count 870 against PARK_MAX_BYTES (%s). Segment 12 closes the hole, "
        "the slot is replayed, and the Write is placed whole with no drop."
        % format(PARK_MAX_BYTES, ","), 84))
    tx = worked_write(c, 1, 0, 0x00100000, 92)
    c.sync()
    segments = tx.cut()
    tx.emit(segments[:12] + [segments[13], segments[12]] + segments[14:])
    model = c.finish()
    assert parks(model, 1) == [(segments[13][0], sum(segments[13]))]
    assert model.peaks()["counted_bytes"] == 870
    return c


@case
def r5_slot_exhaustion(full):
    c = Case("r5_slot_exhaustion", [
        "Five connections on lane 0 each get a segment whose leading fragment belongs to",
        "an FPDU whose header is still missing. The first four fill the lane's four",
        "parking slots. The fifth finds none: its fragment is dropped and counted",
        "(drop_park_slot), the rest of that segment is placed. The missing segments then",
        "arrive and the slots replay, and the fifth connection's dropped segment is",
        "retransmitted, so every Write and Send completes.",
    ])
    senders = []
    for cid in range(1, 6):
        tx = c.connection(cid, 0, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x33
        c.stag(stag, base=0x00100000 * cid, length=8 * KB, owner=cid)
        c.rbuf(cid, 0, base=0x00100000 * cid + 0x8000, buf_log2=10, ring_log2=2, msn_limit=5)
        tx.write(stag, 0, pattern(90 + cid, 4 * KB))
        tx.send(pattern(95 + cid, 600))
        senders.append(tx)
    c.sync()
    # 1,000-byte segments keep the four parked fragments within the lane's parked-byte
    # limit, so that the fifth is refused for want of a slot
    for tx in senders:
        segments = tx.cut(1000)
        tx.emit(segments[:1] + segments[2:3])
    for tx in senders:
        segments = tx.cut(1000)
        tx.emit(segments[1:2] + segments[3:])
    senders[-1].emit(senders[-1].cut(1000)[2:3])
    return c


@case
def r12_small_sends_no_drain(full):
    count = 1200 if full else 350
    c = Case("r12_small_sends_no_drain", [
        "Zero-length Sends (24-byte FPDUs, 60 to a frame) at line rate on both ports",
        "while the host does not drain the completion queue: %d entries per" % count,
        "connection against 512 queue entries. The lanes never stall: the queue keeps",
        "512 entries, sets cq_overflow and counts the lost ones exactly, and a Write",
        "after the Sends on each connection is still placed.",
    ])
    c.hold_cq()
    senders = []
    for cid, lane in ((1, 0), (2, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x21
        c.stag(stag, base=0x00100000 * cid, length=4 * KB, owner=cid)
        c.rbuf(cid, 0, base=0x00800000 * cid, buf_log2=6, ring_log2=12, msn_limit=count + 1)
        for _ in range(count):
            tx.send(b"")
        tx.write(stag, 0, pattern(100 + cid, 2 * KB))
        senders.append(tx)
    c.sync()
    for tx in senders:
        tx.emit(fpdu_segments(tx, 1460))
    assert 2 * count > CQ_DEPTH
    return c


def fpdu_segments(tx, size):
    """Segments of at most size bytes cut only at FPDU ends."""
    segments = []
    start = last = 0
    for _, end, _ in tx.stream.fpdus:
        if end - start > size and last > start:
            segments.append((start, last - start))
            start = last
        last = end
    segments.append((start, len(tx.stream.data) - start))
    return segments


@case
def r13_small_fpdus_line_rate(full):
    frames = 200 if full else 8
    c = Case("r13_small_fpdus_line_rate", [
        "Full frames (1,510 bytes) at line rate on both ports, each holding 60 tagged",
        "FPDUs of 24 bytes (4 payload bytes at a scattered address) or 72 zero-length",
        "FPDUs of 20 bytes, %d frames per port. Each lane must take one FPDU every 8 core" % frames,
        "cycles with its STag check, and nothing is dropped.",
    ])
    senders = []
    for cid, lane in ((1, 0), (2, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x42
        c.stag(stag, base=0x01000000 * cid, length=0x01000000, owner=cid)
        for frame in range(frames):
            for i in range(60 if frame % 2 == 0 else 72):
                if frame % 2 == 0:
                    to = ((frame * 60 + i) * 0x1234C) & 0xFFFFFC
                    tx.write(stag, to, pattern(frame * 100 + i, 4))
                else:
                    tx.write(stag, 0, b"")
        senders.append(tx)
    c.sync()
    for tx in senders:
        tx.emit(fpdu_segments(tx, 1460))
    return c


# SECOND REVIEW CASES

@case
def send_after_write_ack_order(full):
    c = Case("send_after_write_ack_order", [
        "A Send completion must not be posted before the RDMA Write data ahead of it is",
        "in memory. Lane 0: an 8 KB Write, a 700-byte Send and a zero-length Send, the segment",
        "holding the Write's end arrives last. Lane 1: a Write and a zero-length Send",
        "in order in one segment. expect_deps.txt lists the Write bytes each entry",
        "waits for.",
    ])
    a = c.connection(1, 0)
    b = c.connection(2, 1, remote_ip=0x0A000003, remote_port=0x4001)
    c.stag(STAG_A, base=0x00100000, length=8 * KB, owner=1)
    c.stag(STAG_B, base=0x00200000, length=KB, owner=2)
    c.rbuf(1, 0, base=0x00300000, buf_log2=10, ring_log2=2, msn_limit=5)
    c.rbuf(2, 0, base=0x00310000, buf_log2=9, ring_log2=2, msn_limit=5)
    c.sync()
    a.write(STAG_A, 0, pattern(110, 8 * KB))
    tail = len(a.stream.data)
    a.send(pattern(111, 700))
    a.send(b"")
    segments = a.cut(end=tail - 700) + [(tail - 700, 700)] + a.cut(start=tail)
    a.emit(delayed(segments, segment_holding(segments, tail - 1), len(segments)))
    b.write(STAG_B, 0, pattern(112, 700))
    b.send(b"")
    b.emit(b.cut())
    return c


@case
def untagged_buffer_faults(full):
    c = Case("untagged_buffer_faults", [
        "Receive-buffer checks, in order on lane 0: a good Send; MO 1 MB into a 4 KB",
        "buffer (code 7); MO and length one byte past the end (code 7); an MSN that is",
        "not posted (code 6); a zero-length Send to an unposted MSN (code 6); QN 3",
        "(code 8); a Terminate on QN 2 (type 1 code 1, not placed); a Read Request with",
        "its QN 1 record not valid (code 6); and a last good Send. A fault writes nothing.",
    ])
    a = c.connection(1, 0)
    c.rbuf(1, 0, base=0x00200000, buf_log2=12, ring_log2=2, msn_limit=4)
    c.rbuf(1, 1, base=0x00210000, buf_log2=6, ring_log2=2, msn_limit=5, valid=0)
    c.sync()
    untagged = wire.untagged_ulpdu
    a.send(pattern(120, 100), msn=1)
    a.raw(untagged(wire.OP_SEND, True, 0, 2, 0x100000, pattern(121, 100)))
    a.raw(untagged(wire.OP_SEND, True, 0, 2, 4000, pattern(122, 97)))
    a.raw(untagged(wire.OP_SEND, True, 0, 9, 0, pattern(123, 50)))
    a.raw(untagged(wire.OP_SEND, True, 0, 4, 0, b""))
    a.raw(untagged(wire.OP_SEND, True, 3, 1, 0, pattern(124, 40)))
    a.raw(wire.terminate_ulpdu(1, 0x12345678, pattern(125, 24)))
    a.read_request(0x00000A01, 0x1000, 4096, 0x00000B02, 0x2000)
    a.send(pattern(126, 300), msn=3)
    a.emit(a.cut(1000))
    return c


@case
def five_segment_reorder(full):
    c = Case("five_segment_reorder", [
        "Five segments of one FPDU each (Write, Send, Write, Send, Send, each holding a",
        "marker) arrive in the order 1, 3, 5, 2, 4. Segments 3 and 5 open two islands,",
        "nothing is dropped, and the three Send entries post in order.",
    ])
    a = c.connection(1, 0)
    c.stag(STAG_A, base=0x00100000, length=8 * KB, owner=1)
    c.rbuf(1, 0, base=0x00200000, buf_log2=11, ring_log2=2, msn_limit=5)
    c.sync()
    bounds = [a.write(STAG_A, 0, pattern(130, 1100), max_payload=2048),
              a.send(pattern(131, 900), max_payload=2048),
              a.write(STAG_A, 2048, pattern(132, 1000), max_payload=2048),
              a.send(pattern(133, 1200), max_payload=2048),
              a.send(pattern(134, 800), max_payload=2048)]
    edges = [0] + [end for _, end in bounds]
    segments = [(edges[i], edges[i + 1] - edges[i]) for i in range(5)]
    a.emit([segments[i] for i in (0, 2, 4, 1, 3)])
    return c


@case
def teardown_with_deferred(full):
    c = Case("teardown_with_deferred", [
        "Connection 5 holds a deferred Send entry in one island and a parked fragment in",
        "another when the host destroys it. The teardown discards both. Connection 5 is",
        "created again with generation 2 and a new S0 on the same 4-tuple. An old",
        "segment retransmitted afterwards is a duplicate for the new connection, its",
        "traffic completes normally, and the old Send entry and parked bytes never",
        "appear. The old island's Write FPDU had been placed at once and stays in memory.",
    ])
    old = c.connection(5, 0, gen=1, s0=0x10000000)
    c.stag(STAG_A, base=0x00100000, length=8 * KB, owner=5)
    c.rbuf(5, 0, base=0x00200000, buf_log2=10, ring_log2=2, msn_limit=5)
    c.sync()
    old.send(pattern(140, 900))
    send2 = old.send(pattern(141, 900))
    write = old.write(STAG_A, 0, pattern(142, 2 * KB))
    w2 = old.stream.fpdus[-1][0]
    segments = old.cut_at([300, send2[0], send2[1], write[0] + 600])
    assert w2 > write[0] + 600
    old.emit([segments[0], segments[2], segments[4]])
    c.sync()
    c.destroy(5)
    new = c.connection(5, 0, gen=2, s0=0x10100000)
    c.rbuf(5, 0, base=0x00200000, buf_log2=10, ring_log2=2, msn_limit=5)
    c.sync()
    old.emit([segments[1]], port=0)
    new.send(pattern(143, 200))
    new.write(STAG_A, 4 * KB, pattern(144, KB))
    new.send(pattern(145, 100))
    new.emit(new.cut())
    return c


@case
def park_replay_latency(full):
    c = Case("park_replay_latency", [
        "The replay bound of the latency budget. A connection parks the most bytes the",
        "rules allow (PARK_MAX_BYTES, %s): a segment of %d bytes inside a Send FPDU" % (
            format(PARK_MAX_BYTES, ","), PARK_MAX_BYTES - PARK_TAIL),
        "whose header is in the hole, then the leading %d bytes of the next segment," % PARK_TAIL,
        "which end the Send. The hole closes with a frame of small tagged FPDUs that ends",
        "with the Send's header, the parked bytes are replayed, and the Send's entry must",
        "appear within the latency limit of the last byte of that frame.",
    ])
    a = parked_send_setup(c)
    c.sync()
    parked_send(a)
    return c


def parked_send_setup(c):
    a = c.connection(1, 0)
    c.stag(STAG_A, base=0x00100000, length=64 * KB, owner=1)
    c.rbuf(1, 0, base=0x00200000, buf_log2=12, ring_log2=2, msn_limit=5)
    return a


PARK_TAIL = 588      # parked bytes of the segment that also holds the next header


def parked_send(a):
    """The traffic of park_replay_latency on connection a."""
    a.write(STAG_A, 0, pattern(150, 2 * KB))
    first = len(a.stream.data)
    to = 4 * KB
    while len(a.stream.data) < first + 1180:
        a.write(STAG_A, to, pattern(to, 4))
        to += 64
    header = wire.fpdu_start(len(a.stream.data))
    held = header + 20
    target = held + PARK_MAX_BYTES
    for size in range(0, 4000, 4):
        probe = wire.MpaStream()
        probe.data = bytearray(a.stream.data)
        probe.append_all(wire.send_ulpdus(1, bytes(size), 4096))
        if wire.fpdu_start(len(probe.data)) == target:
            break
    else:
        raise RuntimeError("no Send size puts the next header at the target")
    a.send(pattern(151, size), max_payload=4096)
    a.write(STAG_A, 32 * KB, pattern(152, 2 * KB))
    split = target - PARK_TAIL
    segments = a.cut_at([first, held, split, split + 1460])
    start, hole, park1, park2 = segments[:4]
    a.emit([start, park1, park2, hole] + segments[4:])


# LATENCY UNDER LOAD

def latency_frames(full):
    return 200 if full else 8


def loaded_connection(c, cid, lane, frames):
    """A connection with a scattered-write region and a receive queue for one zero-length
    Send a frame."""
    tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
    stag = (cid << 8) | 0x4C
    c.stag(stag, base=0x01000000 * cid, length=0x01000000, owner=cid)
    c.rbuf(cid, 0, base=0x00800000 * cid, buf_log2=6, ring_log2=8, msn_limit=frames + 1)
    return tx, stag


def frames_ending_in_sends(tx, frames, fill):
    """Segments of at most one MSS, each filled by fill(frame, limit) up to the stream
    offset limit and closed by a zero-length Send, so every frame makes one entry due."""
    segments = []
    for frame in range(frames):
        start = len(tx.stream.data)
        fill(frame, start + MSS)
        tx.send(b"")
        segments.append((start, len(tx.stream.data) - start))
        assert segments[-1][1] <= MSS, segments[-1]
    return segments


def small_fpdu_frames(tx, stag, frames):
    """Tagged FPDUs of 4 bytes at scattered addresses up to the frame's last FPDU."""
    def fill(frame, limit):
        index = 0
        # room for one more FPDU and the Send, each with a marker in front
        while len(tx.stream.data) + 2 * 28 <= limit:
            to = ((frame * 60 + index) * 0x1234C) & 0xFFFFFC
            tx.write(stag, to, pattern(frame * 100 + index, 4))
            index += 1
    return frames_ending_in_sends(tx, frames, fill)


def bulk_frames(tx, stag, frames):
    """An RDMA Write of 1,360 bytes in two FPDUs a frame."""
    def fill(frame, limit):
        tx.write(stag, frame * 0x800, pattern(300 + frame, 1360))
    return frames_ending_in_sends(tx, frames, fill)


@case
def latency_small_fpdus_line_rate(full):
    frames = latency_frames(full)
    c = Case("latency_small_fpdus_line_rate", [
        "Both ports at line rate with full frames of 24-byte tagged FPDUs (4 payload",
        "bytes at a scattered address) that each end with a zero-length Send, %d" % frames,
        "frames per port. Every Send entry waits for the scattered writes ahead of it,",
        "so each frame times the small-FPDU case of the latency budget.",
    ])
    senders = [loaded_connection(c, cid, lane, frames) for cid, lane in ((1, 0), (2, 1))]
    c.sync()
    for tx, stag in senders:
        tx.emit(small_fpdu_frames(tx, stag, frames))
    return c


@case
def latency_bulk_line_rate(full):
    frames = latency_frames(full)
    c = Case("latency_bulk_line_rate", [
        "Both ports at line rate with full frames that each hold 1,360 bytes of an RDMA",
        "Write in two FPDUs and end with a zero-length Send, %d frames per port. Every" % frames,
        "Send entry waits for the Write bytes ahead of it, so each frame times the bulk",
        "case of the latency budget.",
    ])
    senders = [loaded_connection(c, cid, lane, frames) for cid, lane in ((1, 0), (2, 1))]
    c.sync()
    for tx, stag in senders:
        tx.emit(bulk_frames(tx, stag, frames))
    return c


@case
def latency_replay_under_load(full):
    c = Case("latency_replay_under_load", [
        "The traffic of park_replay_latency on lane 0, %s parked bytes replayed" % (
            format(PARK_MAX_BYTES, ",")),
        "behind a frame of small tagged FPDUs, while port 1 carries the frames of",
        "latency_small_fpdus_line_rate at line rate. The replayed bytes share the SDRAM",
        "with the other lane's scattered writes, the replay case of the latency budget.",
    ])
    frames = latency_frames(full)
    a = parked_send_setup(c)
    tx, stag = loaded_connection(c, 2, 1, frames)
    c.sync()
    parked_send(a)
    tx.emit(small_fpdu_frames(tx, stag, frames))
    return c


# MODEL CHECK COUNTEREXAMPLES

# The message model's stream is three Sends and a FIN in 4-byte cells with a marker every
# 8 cells. At full scale a cell boundary n lies at byte 64n from S0, except where the
# stream needs it elsewhere: just after a marker (cells 1, 9, 17), inside an FPDU header
# (2, 10, 14) and at a CRC field (7, 12, 18).
CELL = {0: 0, 1: 4, 2: 16, 3: 192, 4: 256, 5: 320, 6: 384, 7: 508, 8: 512, 9: 516, 10: 528,
        11: 704, 12: 828, 13: 832, 14: 844, 15: 960, 16: 1024, 17: 1028, 18: 1212, 19: 1216}
CELL_SENDS = (484, 292, 356)          # payload bytes of the three Sends
MODEL_SEGMENTS = {1: (0, 3), 2: (3, 9), 3: (9, 15), 4: (15, 19), 5: (4, 5), 6: (6, 12),
                  7: (5, 6), 8: (2, 6), 9: (16, 19), 10: (12, 17)}
MODEL_FIN = (4, 9)
MODEL_CHECK_SEEDS = {"mc1_parked_joins_header_island": 180, "mc2_parked_fin_island": 190,
                     "mc3_touching_parked_islands": 200, "mc4_fragment_before_extend_parked": 210}


def cell_stream(c, cid, lane, seed):
    """The message model's stream at full scale on a new connection."""
    tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
    c.rbuf(cid, 0, base=0x00200000 + cid * 0x1000, buf_log2=9, ring_log2=2, msn_limit=5)
    for index, size in enumerate(CELL_SENDS):
        tx.send(pattern(seed + index, size))
    layout = [(start, end) for start, end, _ in tx.stream.fpdus]
    assert layout == [(CELL[1], CELL[8]), (CELL[9], CELL[13]), (CELL[13], CELL[19])], layout
    return tx


def model_segment(number, start=None):
    """Bytes of one of the message model's segments, optionally cut to begin at a cell."""
    a, b = MODEL_SEGMENTS[number]
    a = a if start is None else start
    return CELL[a], CELL[b] - CELL[a]


def send_model_segments(tx, arrivals):
    """Emit segments by model number; a (number, cell) pair cuts the segment at the cell."""
    for item in arrivals:
        number, start = item if isinstance(item, tuple) else (item, None)
        flags = ACK | PSH | FIN if number in MODEL_FIN else ACK | PSH
        tx.emit([model_segment(number, start)], flags=flags)


def slot_fillers(c, count, first_cid):
    """Connections on lane 0 that each hold one parking slot until they are completed."""
    fillers = []
    for cid in range(first_cid, first_cid + count):
        tx = c.connection(cid, 0, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x3C
        c.stag(stag, base=0x00100000 * cid, length=2 * KB, owner=cid)
        tx.write(stag, 0, pattern(170 + cid, 1500))
        fillers.append(tx)
    return fillers


@case
def mc1_parked_joins_header_island(full):
    c = Case("mc1_parked_joins_header_island", [
        "Message model counterexample 1: a piece without a header is parked whole and ends",
        "at an island that begins at a header. The parked bytes become the parked start",
        "of that island and the joint is checked when the edge replays them. The model's",
        "stream (three Sends and a FIN) is scaled to 512-byte markers. Connection 1 on",
        "lane 0 takes the model's arrival order 8, 10, 1, 3 while three other connections",
        "hold the lane's other parking slots, so segment 10's leading CRC bytes are",
        "refused (drop_park_slot) and its island begins at the header of Send 3, as the",
        "model's park limit did. Connection 2 on lane 1 takes the same order with",
        "segment 10 cut at that header. Segments 2 and 4 then close both streams, and",
        "every Send and the FIN complete in order.",
    ])
    seed = MODEL_CHECK_SEEDS[c.name]
    tx = cell_stream(c, 1, 0, seed)
    other = cell_stream(c, 2, 1, seed)
    fillers = slot_fillers(c, 3, 3)
    c.sync()
    # small parked pieces, so that the lane's parked bytes stay within the limit
    for filler in fillers:
        filler.emit(filler.cut(100)[1:2])
    send_model_segments(tx, (8, 10, 1, 3, 2, 4))
    for filler in fillers:
        segments = filler.cut(100)
        filler.emit(segments[:1] + segments[2:])
    send_model_segments(other, (8, (10, 13), 1, 3, 2, 4))
    return c


@case
def mc2_parked_fin_island(full):
    c = Case("mc2_parked_fin_island", [
        "Message model counterexample 2: a segment with no locatable header carries the",
        "FIN and is parked whole, so its island ends one past the last parked byte. The",
        "model's stream (three Sends and a FIN) is scaled to 512-byte markers, and its",
        "arrival order 6, 9, 1, 2, 10 is sent on lane 0. Taking the fully parked island",
        "must move the edge past the FIN, which posts its type 6 entry after the Sends.",
    ])
    tx = cell_stream(c, 1, 0, MODEL_CHECK_SEEDS[c.name])
    c.sync()
    send_model_segments(tx, (6, 9, 1, 2, 10))
    return c


@case
def mc3_touching_parked_islands(full):
    c = Case("mc3_touching_parked_islands", [
        "Message model counterexample 3: two islands that begin with parked bytes touch.",
        "The model's stream (three Sends and a FIN) is scaled to 512-byte markers, and",
        "its arrival order 10, 4, 5, 1, 8, 3, 2 is sent on lane 0. Segment 3 is parked",
        "whole and ends where segment 10's parked CRC bytes begin. When the edge reaches",
        "the lower island it replays only that island's slot, then takes the upper one.",
    ])
    tx = cell_stream(c, 1, 0, MODEL_CHECK_SEEDS[c.name])
    c.sync()
    send_model_segments(tx, (10, 4, 5, 1, 8, 3, 2))
    return c


@case
def mc4_fragment_before_extend_parked(full):
    c = Case("mc4_fragment_before_extend_parked", [
        "Message model counterexample 4: a piece parked while the edge header was",
        "incomplete, a fragment island above it, then the piece between them. The model's",
        "stream (three Sends and a FIN) is scaled to 512-byte markers, and its arrival",
        "order 5, 1, 6, 7 is sent on lane 0, then 2, 10 and 4. Segment 7 is placed at once",
        "as a fragment of the edge FPDU, joins the fragment island above it and touches",
        "the parked island below, and the CRC parts combine when the hole closes.",
    ])
    tx = cell_stream(c, 1, 0, MODEL_CHECK_SEEDS[c.name])
    c.sync()
    send_model_segments(tx, (5, 1, 6, 7, 2, 10, 4))
    return c


# SAME-CONNECTION TURNAROUND

MIN_FRAMES = 900


def min_frame_stream(c):
    """One connection on lane 0 carrying 24-byte tagged FPDUs (4 payload bytes), with a
    zero-length Send after every hundredth, enough for MIN_FRAMES 6-byte segments."""
    tx = c.connection(1, 0, remote_ip=0x0A000101, remote_port=0x4001)
    stag = 0x0000014C
    c.stag(stag, base=0x01000000, length=0x01000000, owner=1)
    c.rbuf(1, 0, base=0x00800000, buf_log2=6, ring_log2=8, msn_limit=64)
    c.sync()
    to = 0
    while len(tx.stream.data) < MIN_FRAMES * 6:
        for _ in range(100):
            tx.write(stag, to, pattern(to, 4), max_payload=4)
            to += 4
        tx.send(b"")
    return tx


@case
def min_frames_inorder_line_rate(full):
    c = Case("min_frames_inorder_line_rate", [
        "%d minimum frames at line rate on port 0, each a 6-byte segment of one" % MIN_FRAMES,
        "connection in sequence order. The tracker must turn the connection around",
        "within the 33.6 core cycles of a frame, so nothing is lost in the frame FIFO.",
    ])
    tx = min_frame_stream(c)
    tx.emit(tx.cut(6, 0, MIN_FRAMES * 6))
    return c


@case
def min_frames_extend_line_rate(full):
    c = Case("min_frames_extend_line_rate", [
        "Minimum frames at line rate on port 0 behind one held 6-byte segment of the",
        "same connection. A 600-byte segment locates a header, and each of the %d" % (MIN_FRAMES - 200),
        "6-byte segments after it extends the island, which must cost no more than",
        "the 33.6 core cycles of a frame. The held segment arrives last.",
    ])
    tx = min_frame_stream(c)
    head = tx.cut(6, 0, 600)
    order = head[:-1] + [(600, 600)] + tx.cut(6, 1200, MIN_FRAMES * 6) + head[-1:]
    tx.emit(order)
    return c


# MINIMUM FRAMES IN RANDOM ORDER

RANDOM_ORDER_FRAMES = 240
RANDOM_ORDER_SEEDS = (1, 2, 3)


def random_order_stream(c, cid, lane, rng, frames):
    """Tagged FPDUs of 4 to 100 payload bytes with a short Send in about one of four,
    enough for the given number of 6-byte segments."""
    tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
    stag = (cid << 8) | 0x6D
    c.stag(stag, base=0x01000000 * cid, length=0x100000, owner=cid)
    # The receive buffers lie below both tagged regions. Two connections that write one
    # address leave an image that depends on the order of the lanes' writes.
    c.rbuf(cid, 0, base=0x00400000 * cid, buf_log2=6, ring_log2=8, msn_limit=255)
    to = 0
    while len(tx.stream.data) < frames * 6 - 60:
        if rng.random() < 0.25:
            tx.send(pattern(rng.randrange(1 << 20), rng.choice((0, 4, 8, 20))))
        else:
            size = rng.choice((4, 8, 12, 16, 24, 32, 48, 64, 100))
            tx.write(stag, to, pattern(to, size), max_payload=size)
            to += size
    return tx


def window_order(rng, count, widest):
    """Segment indices shuffled within consecutive windows of 1 to widest segments."""
    order = []
    first = 0
    while first < count:
        width = min(rng.randint(1, widest), count - first)
        window = list(range(first, first + width))
        rng.shuffle(window)
        order += window
        first += width
    return order


def tracker_events(model):
    """Counts of the tracker's decisions in the model's trace. A combine is a fragment
    island that the edge takes or that a joint reaches."""
    counts = dict.fromkeys(("fragment", "park", "replay", "join", "take", "touch"), 0)
    fragments = set()
    combines = 0
    for conn, event, lo, hi in model.trace:
        if event in counts:
            counts[event] += 1
        if event == "fragment":
            fragments.add((conn, lo))
        elif (event == "take" and (conn, lo) in fragments) or \
                (event == "join" and (conn, hi) in fragments):
            combines += 1
    counts["combine"] = combines
    return counts


def min_frames_random_order(name, seed):
    rng = random.Random(seed)
    for attempt in range(200):
        c = Case(name, [])
        senders = [random_order_stream(c, cid, lane, random.Random(seed * 16 + cid),
                                       RANDOM_ORDER_FRAMES) for cid, lane in ((1, 0), (2, 1))]
        c.sync()
        for tx in senders:
            segments = tx.cut(6)
            tx.emit([segments[i] for i in window_order(rng, len(segments), 6)])
        model = c.finish()
        events = tracker_events(model)
        peaks = model.peaks()
        if model.drops() == 0 and all(events.values()) and peaks["conn_islands"] == 4:
            break
    else:
        raise RuntimeError("no arrival order within the limits for seed %d" % seed)
    frames = [sum(1 for item in port if item[0] == "frame") for port in c.ports]
    text = ("Minimum frames at line rate on both ports, %d and %d of them, each a segment "
            "of at most 6 bytes of one connection per port (Writes of 4 to 100 bytes and "
            "short Sends). Arrival order: the segments shuffled within windows of 1 to 6 "
            "(seed %d, attempt %d), which stays inside the rules' limits, so nothing is "
            "dropped and every entry must come within the latency limit. " % (tuple(frames) + (seed, attempt)))
    text += ("The model counts %(fragment)d fragments, %(park)d parks, %(replay)d replays, "
             "%(join)d joints where an extend reaches the next island, %(take)d islands taken "
             "by the edge, %(combine)d CRC combines and %(touch)d touching parked islands. " % events)
    text += ("Peaks: %(conn_islands)d islands a connection, %(slots)d parking slots a lane, "
             "%(parked_bytes)d parked bytes a lane." % peaks)
    c.description = textwrap.wrap(text, 84)
    return c


@case
def min_frames_random_order_s1(full):
    return min_frames_random_order("min_frames_random_order_s1", RANDOM_ORDER_SEEDS[0])


@case
def min_frames_random_order_s2(full):
    return min_frames_random_order("min_frames_random_order_s2", RANDOM_ORDER_SEEDS[1])


@case
def min_frames_random_order_s3(full):
    return min_frames_random_order("min_frames_random_order_s3", RANDOM_ORDER_SEEDS[2])


# FPDUS THAT BEGIN AT A MARKER

def fill_to_marker(tx, stag, rng, to, bad=False):
    """FPDUs that end exactly at the next marker, so the FPDU after them begins there
    with FPDUPTR 0. Returns the next free tagged offset."""
    position = len(tx.stream.data)
    start = wire.fpdu_start(position, tx.stream.markers)
    distance = position + wire.MARKER_PERIOD - position % wire.MARKER_PERIOD - start
    while True:
        cuts = sorted(rng.sample(range(7, distance // 4 - 6), rng.randint(0, 2)))
        edges = [0] + [4 * cut for cut in cuts] + [distance]
        sizes = [b - a for a, b in zip(edges, edges[1:])]
        if min(sizes) >= 28:
            break
    for index, size in enumerate(sizes):
        crc_error = 0 if bad and index == 0 else None
        if index % 2:
            tx.send(pattern(to + index, size - 24), max_payload=4096, crc_error_index=crc_error)
        else:
            tx.write(stag, to, pattern(to, size - 20), max_payload=4096, crc_error_index=crc_error)
            to += size - 20
    assert len(tx.stream.data) % wire.MARKER_PERIOD == 0
    return to


@case
def fpdus_begin_at_markers(full):
    c = Case("fpdus_begin_at_markers", [
        "FPDUs that begin at a marker with FPDUPTR 0: the first FPDU after S0 and the",
        "FPDU after every marker that the FPDUs before it end on, six in all, with one",
        "that straddles a marker in between. Each of them has its ULPDU_Length 4 bytes",
        "after the marker, and the second one of them has a bad CRC. Connection 1 on",
        "lane 0 gets the stream in order, cut at a marker, inside a marker, inside the",
        "ULPDU_Length behind it and inside the CRC field in front of one. Connection 2",
        "on lane 1 gets the same stream cut the same way, with the segment that begins at",
        "or holds each such marker sent before the segment in front of it, and the",
        "segment at 1,536 sent two segments early. Every FPDU's CRC is taken from the",
        "stream as sent, so every good FPDU posts its normal entry or none.",
    ])
    rng = random.Random(517)
    senders = []
    for cid, lane in ((1, 0), (2, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x50
        c.stag(stag, base=0x00100000 * cid, length=64 * KB, owner=cid)
        c.rbuf(cid, 0, base=0x00800000 * cid, buf_log2=10, ring_log2=4, msn_limit=15)
        senders.append((tx, stag))
    c.sync()
    for tx, stag in senders:
        rng.seed(517)
        to = fill_to_marker(tx, stag, rng, 0)                    # ends at 512
        to = fill_to_marker(tx, stag, rng, to, bad=True)         # ends at 1,024
        tx.write(stag, to, pattern(to, 600), max_payload=4096)   # straddles 1,536
        to = fill_to_marker(tx, stag, rng, to + 600)             # ends at 2,048
        to = fill_to_marker(tx, stag, rng, to)                   # ends at 2,560
        to = fill_to_marker(tx, stag, rng, to)                   # ends at 3,072
        tx.send(pattern(to, 40))
        tx.write(stag, to, pattern(to + 1, 200))

    starts = [start for start, _, _ in senders[0][0].stream.fpdus
              if start >= wire.MARKER_BYTES and wire.is_marker(start - wire.MARKER_BYTES)]
    assert [start - 4 for start in starts] == [0, 512, 1024, 2048, 2560, 3072], starts
    points = [512, 1026, 2048, 2048 + 5, 2560 - 2, 3072, 3072 + 3]
    points += [m + offset for m in (0, 512, 1024, 1536, 2048, 2560) for offset in (200, 390)]
    for tx, _ in senders:
        segments = tx.cut_at(points)
        if tx.lane == 0:
            tx.emit(segments)
            continue
        order = list(range(len(segments)))
        for m in (512, 1024, 2048, 2560, 3072):
            later = segment_holding(segments, m)
            earlier = later - 1
            order.remove(later)
            order.insert(order.index(earlier), later)
        moved = segment_holding(segments, 1536)
        order.remove(moved)
        order.insert(order.index(moved - 2), moved)
        tx.emit([segments[i] for i in order])
    return c


# COUNTERS NOT REACHED BY THE OTHER CASES

def far_frame(c, tx, offset, payload, flags=ACK | PSH):
    """A frame at any stream offset, with bytes that need not be in the stream."""
    tx.ip_id += 1
    c.frame(tx.lane, build_frame(tx.flow, tx.s0 + offset, payload, flags=flags, ip_id=tx.ip_id))


def parser_faults(c, tx, segment):
    """One frame per parser drop and an unknown 4-tuple, on the sender's port."""
    for fault in ("fcs", "ip_checksum", "tcp_checksum", "ip_fragment", "not_tcp"):
        tx.emit([segment], faults={0: (fault,)})
    arp = bytes.fromhex("ffffffffffff020000000001" "0806") + bytes(46)
    c.frame(tx.lane, arp + fcs(arp))
    good = build_frame(tx.flow, tx.s0 + segment[0], bytes(tx.stream.data[segment[0]:sum(segment)]))
    short_ihl = good[:14] + bytes([0x44]) + good[15:-4]
    c.frame(tx.lane, short_ihl + fcs(short_ihl))
    tx.emit([(segment[0], 0)])
    stranger = c.connection(60, tx.lane, remote_ip=0x0A0000FD, remote_port=0x5001, create=False)
    stranger.write(STAG_A, 0, pattern(400, 300))
    stranger.emit(stranger.cut())


@case
def tracker_drop_classes(full):
    c = Case("tracker_drop_classes", [])
    senders = {}
    for cid, lane in ((1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 1), (8, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000300 + cid, remote_port=0x4200 + cid)
        stag = (cid << 8) | 0x2B
        c.stag(stag, base=0x00100000 * cid, length=64 * KB, owner=cid)
        c.rbuf(cid, 0, base=0x00080000 * cid + 0x00800000, buf_log2=8, ring_log2=7, msn_limit=127)
        senders[cid] = (tx, stag)
    c.sync()

    # drop_syn
    tx, stag = senders[1]
    tx.write(stag, 0, pattern(401, 2000))
    tx.send(pattern(402, 100))
    segments = tx.cut()
    tx.emit(segments[:1], flags=ACK | PSH | SYN)
    tx.emit(segments)

    # drop_closed after a FIN taken at the edge
    tx, stag = senders[2]
    tx.write(stag, 0, pattern(403, 1500))
    tx.send(pattern(404, 60))
    end = len(tx.stream.data)
    segments = tx.cut()
    tx.emit(segments[:-1])
    tx.emit(segments[-1:], flags=ACK | PSH | FIN)
    far_frame(c, tx, end + 1, pattern(405, 40))

    # drop_fin: a FIN that ends at the edge while an island exists
    tx, stag = senders[3]
    tx.write(stag, 0, pattern(406, 1800))
    tx.send(pattern(407, 80))
    segments = tx.cut(700)
    tx.emit([segments[0], segments[2]])
    tx.emit(segments[:1], flags=ACK | PSH | FIN)
    tx.emit(segments[1:2])

    # drop_range
    tx, stag = senders[4]
    tx.write(stag, 0, pattern(408, 1200))
    tx.send(pattern(409, 30))
    segments = tx.cut(700)
    tx.emit(segments[:1])
    far_frame(c, tx, segments[1][0] + 0x100000, pattern(410, 200))
    tx.emit(segments[1:])

    # drop_isl_full: FPDUs that each hold a marker, one a segment, so that every
    # out-of-order segment locates its own header and parks nothing
    tx, stag = senders[5]
    tx.write(stag, 0, pattern(411, 11 * 600), max_payload=600)
    tx.send(pattern(412, 50))
    segments = fpdu_segments(tx, 1)
    first = [0, 2, 4, 6, 8, 10]
    tx.emit([segments[i] for i in first])
    tx.emit([segments[i] for i in range(len(segments)) if i not in first])
    tx.emit(segments[10:11])

    # drop_park_limit: two whole segments inside an FPDU whose header is in the hole,
    # the second over the limit
    tx, stag = senders[6]
    tx.write(stag, 0, pattern(413, 100))
    tx.write(stag, 4 * KB, pattern(414, 5000), max_payload=8192)
    tx.send(pattern(415, 64))
    segments = tx.cut_at([100, 1560, 2560, 4020])
    tx.emit([segments[0], segments[2], segments[3], segments[1]])
    tx.emit(segments[3:])

    # Empty segments last on lane 0: a FIN beyond a gap on an open connection (drop_fin),
    # an RST below the edge (drop_rst), then a Send of the RST's connection
    tx, stag = senders[4]
    tx.emit([(len(tx.stream.data) + 200, 0)], flags=ACK | FIN)
    tx, stag = senders[1]
    far_frame(c, tx, -1000, b"", flags=ACK | RST)
    start = len(tx.stream.data)
    tx.send(pattern(419, 200))
    tx.emit(tx.cut(start=start))

    # drop_defer_full on lane 1
    tx, stag = senders[7]
    write = tx.write(stag, 0, pattern(416, 2000))
    send_count = 100
    for _ in range(send_count):
        tx.send(b"")
    tx.write(stag, 8 * KB, pattern(417, 300))
    sends = fpdu_segments(tx, 1460)
    segments = tx.cut_at([1000, write[1]] + [start for start, _ in sends if start > write[1]])
    hole = segment_holding(segments, 1000)
    tx.emit(segments[:hole] + segments[hole + 1:] + [segments[hole]])
    tx.emit(segments[hole + 1:])

    # parser drops on lane 1 between good segments
    tx, stag = senders[8]
    tx.write(stag, 0, pattern(418, 3000))
    segments = tx.cut(1000)
    tx.emit(segments[:1])
    parser_faults(c, tx, segments[1])
    tx.emit(segments[1:])

    model = c.finish()
    drops = [{name: value for name, value in lane.counters.items()
              if value and name.startswith("drop_")} for lane in model.lanes]
    assert drops[0] == {"drop_syn": 1, "drop_rst": 1, "drop_fin": 1, "drop_closed": 2,
                        "drop_range": 1, "drop_isl_full": 1, "drop_park_limit": 1}
    assert drops[1] == {"drop_fcs": 1, "drop_ethertype": 1, "drop_ip_header": 1,
                        "drop_ip_checksum": 1, "drop_ip_fragment": 1, "drop_not_tcp": 1,
                        "drop_tcp_checksum": 1, "drop_no_payload": 1, "drop_lookup_miss": 1,
                        "drop_park_limit": 2, "drop_defer_full": 2}
    [(whole, whole_end)] = parks(model, 7)
    stream = senders[7][0].stream
    counted = park_count(stream, whole_end - whole)
    budget = (PARK_MAX_BYTES - counted) // DEFER_WEIGHT
    # the second segment's leading part ends where the FPDU that holds its marker begins
    lead = fpdu_holding(senders[7][0], whole_end + (-whole_end) % wire.MARKER_PERIOD)[0] - whole_end
    assert model.peaks()["deferred"] == budget
    assert counted + lead <= PARK_MAX_BYTES < counted + lead + DEFER_WEIGHT * budget
    c.description = textwrap.wrap(
        "Eight of the tracker's drop classes and every parser drop, each provoked by the "
        "traffic named. Lane 0: a data segment with SYN (drop_syn); bytes "
        "after a FIN that the edge took (drop_closed); a retransmitted segment with FIN "
        "that ends at the edge while an island lies beyond, so the edge takes the FIN "
        "and the missing segment that follows counts drop_closed; a segment 1 MB beyond "
        "the edge (drop_range); a fifth island (drop_isl_full); a whole segment to park "
        "when 1,000 bytes are parked (drop_park_limit); last, an empty FIN beyond a gap "
        "on an open connection (drop_fin), an empty RST below the edge (drop_rst) and a "
        "Send of the RST's connection behind them. Lane 1: %d zero-length Sends beyond a "
        "hole. The first segment behind the hole is parked whole and counts %d. The next "
        "one's pass may end floor((%d - %d) / %d) = %d FPDUs (drop_defer_full), and with "
        "those ends counted beside it at %d bytes each its %d-byte leading part is "
        "refused, although the parked bytes alone would take it (drop_park_limit). The "
        "third segment's leading part is refused as well, and its pass may end none "
        "(drop_defer_full). Then a bad "
        "FCS, bad IPv4 and TCP checksums, an IPv4 fragment, a UDP datagram, an ARP frame, "
        "an IPv4 header with IHL 4, an empty ACK and an unknown 4-tuple. Every dropped "
        "segment of a stream is sent again afterwards, so every Write and Send completes "
        "but those of the connection that the retransmitted FIN closes."
        % (send_count, counted, PARK_MAX_BYTES, counted, DEFER_WEIGHT, budget, DEFER_WEIGHT,
           lead), 84)
    return c


@case
def tracker_island_pool_empty(full):
    c = Case("tracker_island_pool_empty", [
        "The lane's 256 island records run out. 65 connections on lane 1 each get the",
        "first 32 bytes of a 1,000-byte Write FPDU in order, then four 6-byte segments",
        "inside it, which the edge FPDU's known header makes fragment islands. The first",
        "64 connections hold all 256 records, and the first fragment of the 65th finds",
        "none (drop_pool_empty). Each connection then gets the rest of its FPDU, the edge",
        "combines the fragments' CRC parts, and the dropped bytes arrive with the rest.",
    ])
    senders = []
    for number in range(65):
        cid = 100 + number
        tx = c.connection(cid, 1, remote_ip=0x0A000400 + number, remote_port=0x4300 + number)
        stag = (cid << 8) | 0x19
        c.stag(stag, base=0x01000000 + 0x1000 * number, length=KB, owner=cid)
        tx.write(stag, 0, pattern(500 + number, 1000), max_payload=1000)
        senders.append(tx)
    c.sync()
    for tx in senders:
        tx.emit([(0, 32)] + [(offset, 6) for offset in (200, 400, 600, 800)])
    for tx in senders:
        tx.emit(tx.cut(start=32))
    return c


@case
def tagged_head_then_fragment(full):
    c = Case("tagged_head_then_fragment", [
        "Four connections on lane 0 each get the leading marker and the first 16, 17, 18",
        "or 19 bytes of a 1,000-byte Write FPDU in order, then a segment from the middle",
        "of that FPDU. The tagged header is complete at 16 bytes, so the segment is placed",
        "at once as a fragment of the edge FPDU and raises no framing error. The rest of",
        "each FPDU then arrives and the edge combines the fragment's CRC part.",
    ])
    senders = []
    for number, held in enumerate((16, 17, 18, 19)):
        cid = 40 + number
        tx = c.connection(cid, 0, remote_ip=0x0A000500 + number, remote_port=0x4500 + number)
        stag = (cid << 8) | 0x2D
        c.stag(stag, base=0x02000000 + 0x1000 * number, length=KB, owner=cid)
        tx.write(stag, 0, pattern(600 + number, 1000), max_payload=1000)
        senders.append((tx, 4 + held))
    c.sync()
    for tx, head in senders:
        tx.emit([(0, head), (300, 200)])
    for tx, head in senders:
        tx.emit(tx.cut(start=head))
    return c


@case
def tracker_generation_drops(full):
    c = Case("tracker_generation_drops", textwrap.wrap(
        "Admission steps 3, 4, 6 and 7 with a lookup entry that disagrees with the state "
        "entry. A 3,000-byte Write of each of three connections is cut into 1,000-byte "
        "segments. Each connection gets the first, and connection 22 also the third, "
        "which makes an island. The host "
        "then destroys the state entry of connection 20 and keeps its lookup entry, "
        "creates connection 21 again with generation 2 while its lookup entry keeps "
        "generation 1, and replaces the lookup entry of connection 22 with generation 2 "
        "while its state keeps generation 1. The rest of each Write follows. Every "
        "remaining segment of connection 20 counts drop_no_state and every one of "
        "connection 21 drop_stale_gen, and neither writes anything. Connection 22 gets "
        "the rest of its Write and the third segment again. The first of them counts "
        "drop_gen, releases the island and posts a type 7 entry with code 4, and the "
        "others count drop_conn_err and post nothing, because the error keeps the "
        "state's generation. Connection 21's lookup entry is then "
        "replaced with generation 2, and a new 2,000-byte Write from S0 is placed.", 84))
    senders = {}
    for cid, lane in ((20, 0), (21, 0), (22, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000600 + cid, remote_port=0x4600 + cid)
        stag = (cid << 8) | 0x31
        c.stag(stag, base=0x00100000 * (cid - 16), length=64 * KB, owner=cid)
        tx.write(stag, 0, pattern(700 + cid, 3000))
        senders[cid] = (tx, tx.cut(1000))
    c.sync()
    for cid in (20, 21):
        tx, segments = senders[cid]
        tx.emit(segments[:1])
    tx, segments = senders[22]
    tx.emit([segments[0], segments[2]])
    c.sync()

    c.state_destroy(20)
    c.state_create(21, 0, 2)
    c.lookup_replace(22, 1, 2, remote_ip=0x0A000600 + 22, remote_port=0x4600 + 22)
    c.sync()
    for cid in (20, 21):
        tx, segments = senders[cid]
        tx.emit(segments[1:])
    tx, segments = senders[22]
    tx.emit(segments[1:] + segments[2:3])
    c.sync()

    c.lookup_replace(21, 0, 2, remote_ip=0x0A000600 + 21, remote_port=0x4600 + 21)
    c.sync()
    again = c.connection(21, 0, remote_ip=0x0A000600 + 21, remote_port=0x4600 + 21, create=False)
    again.write((21 << 8) | 0x31, 32 * KB, pattern(730, 2000))
    again.emit(again.cut(1000))
    return c


@case
def tracker_rst_after_fin(full):
    c = Case("tracker_rst_after_fin", textwrap.wrap(
        "RST segments on connections that a FIN has closed. Lane 0: a Write and a Send in "
        "order, the last segment with a FIN that the edge takes (type 6 entry). Then "
        "empty RSTs at the FIN's own sequence number and 1 MB past the edge, both outside "
        "the window (drop_rst), an empty RST at the sequence number after the FIN, which "
        "aborts the connection and posts a type 6 entry, the same RST again and one 1,000 "
        "bytes further on, both drop_rst because the connection is aborted, and a data "
        "segment after the FIN (drop_closed). Lane 1: a Write whose third segment comes "
        "first and makes an island, then the first segment with a FIN that the edge takes "
        "with the island still held, then an RST in the window, which releases the island "
        "and posts a type 6 entry.", 84))
    a = c.connection(24, 0, remote_ip=0x0A000618, remote_port=0x4618)
    b = c.connection(25, 1, remote_ip=0x0A000619, remote_port=0x4619)
    c.stag(0x0000182F, base=0x00800000, length=64 * KB, owner=24)
    c.stag(0x0000192F, base=0x00900000, length=64 * KB, owner=25)
    c.rbuf(24, 0, base=0x00A00000, buf_log2=8, ring_log2=4, msn_limit=15)
    c.sync()

    a.write(0x0000182F, 0, pattern(740, 1500))
    a.send(pattern(741, 60))
    end = len(a.stream.data)
    segments = a.cut()
    a.emit(segments[:-1])
    a.emit(segments[-1:], flags=ACK | PSH | FIN)
    far_frame(c, a, end, b"", flags=ACK | RST)
    far_frame(c, a, end + 1 + 0x100000, b"", flags=ACK | RST)
    far_frame(c, a, end + 1, b"", flags=ACK | RST)
    far_frame(c, a, end + 1, b"", flags=ACK | RST)
    far_frame(c, a, end + 1001, b"", flags=ACK | RST)
    far_frame(c, a, end + 1, pattern(742, 40))

    b.write(0x0000192F, 0, pattern(743, 3000))
    segments = b.cut(1000)
    b.emit(segments[2:3])
    b.emit(segments[:1], flags=ACK | PSH | FIN)
    far_frame(c, b, sum(segments[0]) + 1, b"", flags=ACK | RST)
    return c


@case
def tracker_framing_error_later_fpdu(full):
    c = Case("tracker_framing_error_later_fpdu", textwrap.wrap(
        "A framing error in the second FPDU that a segment holds, where the first is the "
        "FPDU in progress at the segment's first byte. Each stream has a malformed FPDU "
        "with ULPDU_Length 6 behind good Writes, and the type 7 entry with code 2 must "
        "name that FPDU's first byte, not the first FPDU's. Lane 0: connection 26 gets "
        "its segments in order, the second beginning inside the FPDU in front of the bad "
        "one. Connection 27 gets the same, with the bad FPDU beginning at a marker, so its "
        "first byte is the marker's. Lane 1: connection 28 gets the segment with the bad "
        "FPDU before the one in front of it, so the tracker locates a header from a "
        "marker and the error lies in a later FPDU of the same order. The rest of each "
        "stream follows and counts drop_conn_err.", 84))
    rng = random.Random(1028)
    bad = wire.control(True, True, wire.OP_WRITE) + bytes(4)
    senders = {}
    for cid, lane in ((26, 0), (27, 0), (28, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000600 + cid, remote_port=0x4600 + cid)
        stag = (cid << 8) | 0x37
        c.stag(stag, base=0x00100000 * (cid - 16), length=64 * KB, owner=cid)
        c.rbuf(cid, 0, base=0x00040000 * (cid - 16) + 0x00C00000, buf_log2=10, ring_log2=4,
               msn_limit=15)
        senders[cid] = (tx, stag)
    c.sync()

    tx, stag = senders[26]
    tx.write(stag, 0, pattern(750, 1000), max_payload=300)
    tx.raw(bad)
    tx.write(stag, 1000, pattern(751, 1500))
    tx.emit(tx.cut(1000))

    tx, stag = senders[27]
    fill_to_marker(tx, stag, rng, 0)
    tx.raw(bad)
    tx.write(stag, 4 * KB, pattern(752, 500))
    tx.emit(tx.cut_at([400, 1000]))

    tx, stag = senders[28]
    tx.write(stag, 0, pattern(753, 1500), max_payload=200)
    tx.raw(bad)
    tx.write(stag, 2 * KB, pattern(754, 500))
    segments = tx.cut(1000)
    tx.emit([segments[1], segments[0]] + segments[2:])
    return c


# EDGE ORDER, REFUSED PIECES, LONG CRC PARTS, REPLAY LATENCY

@case
def edge_release_before_replay(full):
    c = Case("edge_release_before_replay", textwrap.wrap(
        "Completions stay in sequence order when the edge takes a fragment island and "
        "then replays the parked island that touches it. One connection without markers "
        "on lane 0, one-FPDU Sends of 4 payload bytes (28-byte FPDUs). Segments, as "
        "offsets from S0: [0, 20) completes the edge header, [22, 56) forms a fragment "
        "island with the end of FPDU 0 and all of FPDU 1, [78, 190) is parked whole "
        "inside FPDU 2, [56, 78) extends the fragment island up to the parked one, and "
        "[20, 22) closes the edge hole. The entries of FPDUs 0 and 1, released by the "
        "take, must post ahead of those of FPDUs 2 to 5 from the replay. The rest of the "
        "stream follows in order.", 84))
    a = c.connection(1, 0, markers=False)
    c.rbuf(1, 0, base=0x00200000, buf_log2=4, ring_log2=4, msn_limit=16)
    c.sync()
    for index in range(10):
        a.send(pattern(800 + index, 4))
    assert [end - start for start, end, _ in a.stream.fpdus] == [28] * 10
    a.emit([(0, 20), (22, 34), (78, 112), (56, 22), (20, 2)] + a.cut(start=190))
    return c


RANDOM_TOUCHING_SEEDS = (5, 47)


def touching_order(c, cid, lane, seed):
    """Sixty one-FPDU Sends of 0 or 4 bytes without markers, cut into segments of 4 to
    40 bytes and shuffled within windows of 1 to 6 segments."""
    rng = random.Random(seed)
    tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid,
                      markers=False)
    c.rbuf(cid, 0, base=0x00200000 * cid, buf_log2=4, ring_log2=8, msn_limit=255)
    for index in range(60):
        tx.send(pattern(index, rng.choice((0, 4))))
    cuts = []
    position = 0
    while position < len(tx.stream.data):
        position += rng.randint(4, 40)
        cuts.append(position)
    segments = tx.cut_at(cuts)
    return tx, [segments[i] for i in window_order(rng, len(segments), 6)]


@case
def edge_release_random_order(full):
    c = Case("edge_release_random_order", [])
    orders = [touching_order(c, cid, lane, seed)
              for (cid, lane), seed in zip(((1, 0), (2, 1)), RANDOM_TOUCHING_SEEDS)]
    c.sync()
    for tx, order in orders:
        tx.emit(order)
    model = c.finish()
    assert model.drops() == 0
    for cid in (1, 2):
        steps = [(event, lo, hi) for conn, event, lo, hi in model.trace if conn == cid]
        assert any(first[0] == "take" and second[0] == "replay" and first[2] == second[1]
                   for first, second in zip(steps, steps[1:])), cid
    frames = [sum(1 for item in port if item[0] == "frame") for port in c.ports]
    c.description = textwrap.wrap(
        "Minimum frames at line rate on both ports, %d and %d of them, each a segment of "
        "4 to 40 bytes of one connection without markers per port, carrying sixty "
        "one-FPDU Sends of 0 or 4 bytes. Arrival order: the segments shuffled within "
        "windows of 1 to 6 (seeds %d and %d). On each connection the edge at least once "
        "takes an island whose FPDU ends wait in the deferred store and then replays "
        "a parked island that touches it, so the released entries must post ahead of "
        "the replay's." % (tuple(frames) + RANDOM_TOUCHING_SEEDS), 84)
    return c


def fpdu_holding(tx, position):
    """(first byte as sent, end) of the FPDU of tx's stream that holds position."""
    for start, end, _ in tx.stream.fpdus:
        first = wire.fpdu_first(start, tx.stream.markers)
        if first <= position < end:
            return first, end
    raise ValueError("no FPDU holds %d" % position)


@case
def refused_extend_parked_posts_once(full):
    c = Case("refused_extend_parked_posts_once", textwrap.wrap(
        "A piece that extends a fully parked island and is refused posts nothing. "
        "Connection 1 on lane 0 carries 120-byte one-FPDU Sends with markers. It gets "
        "three framed islands that begin at the FPDUs holding markers 2, 4 and 6, and a "
        "200-byte island parked whole between markers 7 and 8. Connection 2 of the same "
        "lane parks three pieces, so the lane's four slots and connection 1's four "
        "islands are in use. Then the piece that extends the parked island, holds marker "
        "8 and has FPDU ends after it arrives. Its leading part finds no free slot and its "
        "framed part no fifth island, so the piece is dropped and counted drop_isl_full, "
        "and nothing of it is framed or deferred. Connection 1's stream then arrives in order "
        "up to the parked island, a framed island begins at the FPDU holding marker 10, "
        "and the rest follows in order. Every Send posts its entry exactly once. "
        "Connection 2's Write then completes.", 84))
    a = c.connection(1, 0)
    b = c.connection(2, 0, remote_ip=0x0A000003, remote_port=0x4001)
    c.rbuf(1, 0, base=0x00200000, buf_log2=7, ring_log2=6, msn_limit=64)
    c.stag(STAG_B, base=0x00300000, length=4 * KB, owner=2)
    c.sync()
    for index in range(48):
        a.send(pattern(820 + index, 120))
    b.write(STAG_B, 0, pattern(819, 3 * KB))
    period = wire.MARKER_PERIOD

    framed = [fpdu_holding(a, marker * period) for marker in (2, 4, 6)]
    header = fpdu_holding(a, 8 * period)[0]
    right = header - 40
    parked = (right - 200, right)
    extend = (right, 1000)
    assert 7 * period + wire.MARKER_BYTES <= parked[0]
    assert right + 1000 >= 8 * period + wire.MARKER_BYTES
    assert any(right < end <= right + 1000 for _, end, _ in a.stream.fpdus)
    later = fpdu_holding(a, 10 * period)
    a.emit([(first, end - first) for first, end in framed] + [(parked[0], 200)])
    b.emit([(600, 100), (800, 100), (1100, 100)])
    a.emit([extend])
    a.emit(a.cut(end=parked[0]))
    a.emit([(later[0], later[1] - later[0])])
    a.emit(a.cut(start=right))
    b.emit(b.cut())
    model = c.finish()
    assert model.lanes[0].counters["drop_isl_full"] == 1 and model.peaks()["slots"] == 4
    return c


@case
def crc_part_64k(full):
    c = Case("crc_part_64k", textwrap.wrap(
        "CRC parts of 65,536 bytes and more. A tagged Read Response FPDU with L set and "
        "ULPDU_Length 65,522 is 66,040 bytes as sent with its markers, and a small Write "
        "in front of it puts its first byte F at S0 + 520, so every marker pointer in it "
        "is encodable. Connection 1 on lane 0 gets [F, F + 499), then the FPDU from "
        "F + 500 to its end in 1,460-byte segments, which form a fragment island, then "
        "the byte at F + 499. The island's CRC part is 65,536 bytes. Connection 2 on lane "
        "1 does the same with the hole at F + 100, a part of 65,935 bytes. Each good FPDU "
        "must post its type 2 entry.", 84))
    senders = []
    for cid, lane, hole in ((1, 0, 499), (2, 1, 100)):
        tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x64
        # Both regions hold the same bytes, so the memory image holds them once
        c.stag(stag, base=0x00100000, length=66 * KB, owner=cid)
        senders.append((tx, stag, hole))
    c.sync()
    for tx, stag, hole in senders:
        tx.write(stag, 64 * KB, pattern(840, 490), max_payload=4096)
        first = len(tx.stream.data)
        _, end = tx.read_response(stag, 0, pattern(841, 65508), max_payload=65508)
        assert first == 520 and end - first == 66040
        tx.emit([(0, first), (first, hole)] + tx.cut(start=first + hole + 1)
                + [(first + hole, 1)])
    return c


@case
def latency_replay_small_sends(full):
    c = Case("latency_replay_small_sends", textwrap.wrap(
        "An entry for every FPDU behind a hole. A connection without markers on lane 0 "
        "carries one-FPDU Sends of 0 or 4 payload bytes (24- and 28-byte FPDUs). Behind a "
        "1,440-byte hole 2,048 bytes arrive in segments of 1,400 and 648 bytes, more than "
        "the lane's PARK_MAX_BYTES (%s): the first is refused (drop_park_limit) and the "
        "second parked. The segment at S0 then closes the hole and the refused segment is "
        "sent again, with the parked one behind it, so every Send's entry must be posted "
        "within the latency limit of the frame that makes it due, while port 1 carries the "
        "frames of latency_small_fpdus_line_rate at line rate." % format(PARK_MAX_BYTES, ","),
        84))
    frames = latency_frames(full)
    a = c.connection(1, 0, markers=False)
    c.rbuf(1, 0, base=0x00200000, buf_log2=4, ring_log2=8, msn_limit=255)
    other, stag = loaded_connection(c, 2, 1, frames)
    c.sync()

    hole = 1440
    total = hole + 2048
    fpdus = total // 26
    longer = min((count for count in range(fpdus + 1) if (total - 28 * count) % 24 == 0),
                 key=lambda count: abs(2 * count - fpdus))
    sizes = [4] * longer + [0] * ((total - 28 * longer) // 24)
    random.Random(707).shuffle(sizes)
    assert len(sizes) < 255
    for index, size in enumerate(sizes):
        a.send(pattern(860 + index, size))
    assert len(a.stream.data) == total
    parked = a.cut(1400, hole)
    a.emit(parked + [(0, hole)] + parked)
    other.emit(small_fpdu_frames(other, stag, frames))
    return c


@case
def latency_replay_two_connections(full):
    c = Case("latency_replay_two_connections", textwrap.wrap(
        "The replay case of the latency budget on two connections of one lane, both "
        "without markers and carrying Sends of 0 and 4 bytes (24- and 28-byte FPDUs). "
        "Connection 1 parks %s bytes, PARK_MAX_BYTES, behind a 1,440-byte hole. Connection 2 then "
        "offers %s bytes behind a one-FPDU hole, which the lane's limit refuses "
        "(drop_park_limit). The two holes close in back-to-back frames, a full frame and "
        "then a one-FPDU frame, so connection 2's entry waits for connection 1's replay "
        "and must still be posted within the latency limit. Connection 2's refused bytes "
        "are sent again last." % (format(PARK_MAX_BYTES, ","), format(PARK_MAX_BYTES, ",")),
        84))
    first = c.connection(1, 0, markers=False, remote_ip=0x0A000101, remote_port=0x4001)
    second = c.connection(2, 0, markers=False, remote_ip=0x0A000102, remote_port=0x4002)
    for cid in (1, 2):
        c.rbuf(cid, 0, base=0x00200000 * cid, buf_log2=4, ring_log2=8, msn_limit=255)
    c.sync()

    hole = 1440
    longer = next(count for count in range(6) if (PARK_MAX_BYTES - 28 * count) % 24 == 0)
    for tx, lead in ((first, hole // 24), (second, 1)):
        for _ in range(lead):
            tx.send(b"")
        for index in range((PARK_MAX_BYTES - 28 * longer) // 24 + longer):
            tx.send(pattern(870 + index, 4 if index % 10 == 5 and index // 10 < longer else 0))
    parked = first.cut(1400, hole)
    refused = second.cut(1400, 24)
    assert len(first.stream.data) == hole + PARK_MAX_BYTES
    assert len(second.stream.data) == 24 + PARK_MAX_BYTES
    first.emit(parked)
    second.emit(refused)
    first.emit([(0, hole)])
    second.emit([(0, 24)])
    second.emit(refused)
    return c


def read_responses_to(tx, stag, limit, size=0):
    """Read Responses with L set and size payload bytes, at scattered offsets when they
    carry any, while the next one still ends at or before limit."""
    while True:
        to = (len(tx.stream.fpdus) * 0x1234C) & 0xFFFFFC if size else 0
        probe = wire.MpaStream()
        probe.data = bytearray(tx.stream.data)
        probe.append(wire.tagged_ulpdu(wire.OP_READ_RESPONSE, True, stag, to, bytes(size)))
        if len(probe.data) > limit:
            return len(tx.stream.data)
        tx.read_response(stag, to, pattern(to, size))


@case
def latency_replay_counted_limit(full):
    c = Case("latency_replay_counted_limit", [])
    frames = latency_frames(full)
    senders = []
    for cid in (1, 3, 4):
        tx = c.connection(cid, 0, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x7C
        c.stag(stag, base=0x00100000 * cid, length=4 * KB, owner=cid)
        senders.append((tx, stag))
    other, other_stag = loaded_connection(c, 2, 1, frames)
    c.sync()
    (first, stag), (second, second_stag), (third, third_stag) = senders

    # Connection 1. The hole and the parked segment follow a Write sized so that the
    # parked segment ends 508 bytes after its last whole marker, where the 25th
    # Read Response behind the long FPDU that holds that marker ends.
    size = next(size for size in range(0, 512, 4)
                if (wire.FpduLayout(4, 14 + size).end + 2 * MSS) % wire.MARKER_PERIOD == 508)
    first.write(stag, 0x800, pattern(890, size))
    hole = len(first.stream.data)
    parked = hole + MSS
    end = parked + MSS
    last_marker = end - 508
    read_responses_to(first, stag, parked - 2 - wire.TAGGED_HEADER)
    long_first = len(first.stream.data)
    assert wire.fpdu_start(long_first) + 2 + wire.TAGGED_HEADER <= parked
    long_size = next(size for size in range(MSS)
                     if wire.FpduLayout(wire.fpdu_start(long_first), 14 + size).end == last_marker + 8)
    first.read_response(stag, 0, pattern(891, long_size), max_payload=4096)
    assert read_responses_to(first, stag, end) == end

    # Connections 3 and 4 park right in front of the FPDU that holds their first marker
    # after S0: 3 the bytes that the lane has left, 4 one byte more. Both pieces end at
    # that FPDU's CRC field, so that their passes end no FPDU: an end of the pass counts
    # against the limit beside the leading part.
    counted = park_count(first.stream, MSS)
    left = PARK_MAX_BYTES - counted
    budget = left // DEFER_WEIGHT
    pieces = []
    for tx, tx_stag, length in ((second, second_stag, left), (third, third_stag, 1)):
        for _ in range(27):                        # one FPDU past the marker at S0 + 512
            tx.read_response(tx_stag, 0, b"")
        header, fpdu_end = fpdu_holding(tx, wire.MARKER_PERIOD)
        start = header - length
        edge = fpdu_holding(tx, start)[0]
        pieces.append((edge, start, fpdu_end, len(tx.stream.data)))
    (second_edge, second_start, second_stop, second_end), (third_edge, third_start, third_stop,
                                                            third_end) = pieces
    second_stop -= 4
    third_stop -= 4
    assert budget == 1 and third_stop >= wire.MARKER_PERIOD + wire.MARKER_BYTES

    first.emit([(0, hole)])
    second.emit([(0, second_edge)])
    third.emit([(0, third_edge)])
    first.emit([(parked, MSS)])
    second.emit([(second_start, second_stop - second_start)])
    third.emit([(third_start, third_stop - third_start)])
    closing = sum(1 for item in c.ports[0] if item[0] == "frame")
    first.emit([(hole, MSS)])
    second.emit([(second_edge, second_start - second_edge)])
    third.emit([(third_edge, third_start - third_edge), (third_start, third_end - third_start)])
    second.emit([(second_stop, second_end - second_stop)])
    other.emit(small_fpdu_frames(other, other_stag, frames))

    model = c.finish()
    assert parks(model, 1) == [(parked, end)] and parks(model, 4) == []
    assert parks(model, 3) == [(second_start, second_start + left)]
    assert model.drops() == model.lanes[0].counters["drop_park_limit"] == 1
    assert model.peaks()["counted_bytes"] == PARK_MAX_BYTES
    assert model.peaks()["deferred"] == 0
    due = [entry for entry in model.completions if entry.due == (0, closing)]
    in_hole = sum(1 for start, _, _ in first.stream.fpdus if hole <= start < long_first)
    replayed = sum(1 for _, fpdu_end, _ in first.stream.fpdus if parked < fpdu_end <= end)
    assert len(due) == in_hole + replayed and all(entry.type == 2 for entry in due)
    second_due = [entry for entry in model.completions if entry.due == (0, closing + 1)]
    ends = [fpdu_end for _, fpdu_end, _ in second.stream.fpdus
            if second_edge < fpdu_end <= second_stop]
    assert len(second_due) == len(ends) and all(entry.conn == 3 for entry in second_due)
    c.description = textwrap.wrap(
        "The replay case of the latency budget on a connection with markers, at the lane's "
        "counted limit. Connection 1 on lane 0 carries zero-length Read Responses with L "
        "set (20-byte FPDUs, each a type 2 entry) behind a Write of %d bytes. Its hole is "
        "a 1,460-byte segment of %d "
        "of them that ends with the first %d bytes of a Read Response with L set and %d "
        "payload bytes. That FPDU holds both whole markers of the next segment, which "
        "therefore has no locatable header and is parked whole, 1,460 bytes that count %d "
        "against PARK_MAX_BYTES (%s). Behind its last marker the parked segment holds "
        "zero-length Read Responses, so its replay ends %d FPDUs, each with an entry. "
        "Connection 3 then parks %d bytes, exactly what the lane has left, and connection "
        "4 offers one byte more, which is refused (drop_park_limit). Each entry of the "
        "deferred store also counts DEFER_WEIGHT (%d) bytes of the limit, so an order "
        "beyond the edge issued with %d bytes counted may end floor((%d - %d) / %d) = %d "
        "FPDU, and one issued with %s counted may end none, and every FPDU end of a "
        "locate's own pass counts %d bytes beside its leading part. The pieces of "
        "connections 3 and 4 therefore both end at the CRC field of the FPDU that holds "
        "their marker, so that their passes end no FPDU. Nothing but connection 4's "
        "refused byte has to be sent again, and the parked bytes refuse that byte without "
        "any deferred entry. The holes of connections "
        "1 and 3 close in back-to-back frames, the full one first, so connection 3's %d "
        "entries wait for the %d entries that connection 1's frame makes due and must "
        "still be posted within the latency limit. Connection 4's hole closes last and its "
        "refused segment is sent again, then the rest of connection 3's stream. Port 1 "
        "carries the frames of latency_small_fpdus_line_rate at line rate meanwhile."
        % (size, in_hole, parked - long_first, long_size, counted,
           format(PARK_MAX_BYTES, ","), replayed, left, DEFER_WEIGHT, counted,
           PARK_MAX_BYTES, counted, DEFER_WEIGHT, budget, PARK_MAX_BYTES, DEFER_WEIGHT,
           len(second_due), len(due)), 84, break_on_hyphens=False)
    return c


def marked_replay_stream(tx, stag):
    """A Write, a segment of Read Responses of 4 bytes that ends with the header of a long
    Read Response, and the next segment, which holds both of its whole markers inside
    that Read Response and ends 25 zero-length ones later. The Write is sized so that the
    second segment ends 508 bytes after its last whole marker, the longest stretch of
    FPDU ends that a parked part can hold. Returns (Write size, hole, parked, end, first
    byte of the long Read Response, its payload length)."""
    size = next(size for size in range(0, 512, 4)
                if (wire.FpduLayout(4, 14 + size).end + 2 * MSS) % wire.MARKER_PERIOD == 508)
    tx.write(stag, 0xFFF000, pattern(900, size))
    hole = len(tx.stream.data)
    parked = hole + MSS
    end = parked + MSS
    last_marker = end - 508
    read_responses_to(tx, stag, parked - 2 - wire.TAGGED_HEADER, 4)
    long_first = len(tx.stream.data)
    long_start = wire.fpdu_start(long_first)
    assert long_start + 2 + wire.TAGGED_HEADER <= parked
    long_size = next(size for size in range(MSS)
                     if wire.FpduLayout(long_start, 14 + size).end == last_marker + 8)
    tx.read_response(stag, 0xFFE000, pattern(901, long_size), max_payload=4096)
    assert read_responses_to(tx, stag, end) == end
    return size, hole, parked, end, long_first, long_size


@case
def latency_replay_marked_data(full):
    c = Case("latency_replay_marked_data", [])
    frames = latency_frames(full)
    tx = c.connection(1, 0, remote_ip=0x0A000101, remote_port=0x4001)
    stag = 0x0000017C
    c.stag(stag, base=0x01000000, length=0x01000000, owner=1)
    other, other_stag = loaded_connection(c, 2, 1, frames)
    c.sync()

    size, hole, parked, end, long_first, long_size = marked_replay_stream(tx, stag)

    tx.emit([(parked, MSS), (0, hole)])
    closing = sum(1 for item in c.ports[0] if item[0] == "frame")
    tx.emit([(hole, MSS)])
    other.emit(small_fpdu_frames(other, other_stag, frames))

    model = c.finish()
    assert parks(model, 1) == [(parked, end)]
    assert model.drops() == 0
    assert model.peaks()["counted_bytes"] == park_count(tx.stream, MSS) == 870
    due = [entry for entry in model.completions if entry.due == (0, closing)]
    in_hole = sum(1 for start, _, _ in tx.stream.fpdus if hole <= start < long_first)
    replayed = sum(1 for _, fpdu_end, _ in tx.stream.fpdus if parked < fpdu_end <= end)
    assert len(due) == in_hole + replayed and all(entry.type == 2 for entry in due)
    c.description = textwrap.wrap(
        "The replay case of the latency budget on a connection with markers whose closing "
        "segment is full of entries that write data. Connection 1 on lane 0 (markers and "
        "CRC) carries a %d-byte RDMA Write and then a 1,460-byte segment of %d Read "
        "Responses with L set and 4 payload bytes each (24-byte FPDUs, each a type 2 entry "
        "that writes 4 bytes at a scattered address), which ends with the first %d bytes "
        "of a Read Response with L set and %d payload bytes. That FPDU holds both whole "
        "markers of the next segment, the second just ahead of its CRC, so that segment "
        "has no locatable header and is parked whole, 1,460 bytes that count 870 against "
        "PARK_MAX_BYTES (%s). The rest of it is %d zero-length Read Responses with L set. "
        "The parked segment arrives first, then the Write, then the segment that closes "
        "the hole and makes %d entries due, all of which must be posted within the "
        "latency limit of its last byte. Port 1 carries the frames of "
        "latency_small_fpdus_line_rate at line rate meanwhile."
        % (size, in_hole, parked - long_first, long_size, format(PARK_MAX_BYTES, ","),
           replayed - 1, len(due)), 84)
    return c


def tagged_load(c):
    """Connection 2 on lane 1 with a region for scattered tagged writes."""
    tx = c.connection(2, 1, remote_ip=0x0A000102, remote_port=0x4002)
    stag = 0x0000024C
    c.stag(stag, base=0x02000000, length=0x01000000, owner=2)
    return tx, stag


def tagged_frames(tx, stag, frames):
    """Full frames of 4-byte tagged Writes at scattered addresses, every 60th FPDU a Read
    Response with L set."""
    segments = []
    count = 0
    for _ in range(frames):
        start = len(tx.stream.data)
        # room for one more FPDU with a marker in front
        while len(tx.stream.data) + 28 <= start + MSS:
            to = (count * 0x1234C) & 0xFFFFFC
            if count % 60 == 59:
                tx.read_response(stag, to, pattern(2000 + count, 4))
            else:
                tx.write(stag, to, pattern(2000 + count, 4))
            count += 1
        segments.append((start, len(tx.stream.data) - start))
    return segments


def wire_bytes(items):
    """Byte times of a port's frames on the wire, preamble and gap included."""
    return sum(8 + len(item[2]) + item[1] for item in items if item[0] == "frame")


@case
def latency_replay_deferred_release(full):
    c = Case("latency_replay_deferred_release", [])
    tx = c.connection(1, 0, remote_ip=0x0A000101, remote_port=0x4001)
    stag = 0x0000017C
    c.stag(stag, base=0x01000000, length=0x01000000, owner=1)
    other, other_stag = tagged_load(c)
    c.sync()

    # The stream of latency_replay_marked_data, then 64 zero-length Read Responses that
    # begin where its parked segment ends, then Read Responses with data
    size, hole, parked, end, long_first, long_size = marked_replay_stream(tx, stag)
    first_deferred = len(tx.stream.fpdus)
    located_end = read_responses_to(tx, stag, end + 1292)
    deferring = tx.stream.fpdus[first_deferred:]
    assert len(deferring) == DEFER_DEPTH and deferring[0][0] == end
    read_responses_to(tx, stag, located_end + MSS, 4)

    # The located segment may end this many FPDUs and stops at the next one's CRC field
    counted = park_count(tx.stream, MSS)
    budget = (PARK_MAX_BYTES - counted) // DEFER_WEIGHT
    start, fpdu_end, ulpdu = deferring[budget]
    cut = wire.FpduLayout(start, len(ulpdu)).crc_position
    assert counted == 870 and budget == 1 and cut == fpdu_end - 4

    # 5,000 byte times, 40 us, between the Write and the closing segment
    tx.emit([(parked, MSS), (end, located_end - end)])
    tx.emit([(0, hole)], gap=5000)
    closing = sum(1 for item in c.ports[0] if item[0] == "frame")
    tx.emit([(hole, MSS)])
    tx.emit([(cut, located_end - cut)])
    tx.emit(tx.cut(start=located_end))

    # port 1 runs at line rate until port 0 has sent its last frame
    frames = latency_frames(full)
    while True:
        probe = Case("probe", [])
        probe_tx, probe_stag = tagged_load(probe)
        probe_tx.emit(tagged_frames(probe_tx, probe_stag, frames))
        if wire_bytes(probe.ports[1]) >= wire_bytes(c.ports[0]):
            break
        frames += 1
    other.emit(tagged_frames(other, other_stag, frames))

    model = c.finish()
    assert parks(model, 1) == [(parked, end)]
    assert model.drops() == model.lanes[0].counters["drop_defer_full"] == 1
    assert model.peaks()["counted_bytes"] == counted and model.peaks()["deferred"] == budget
    due = [entry for entry in model.completions if entry.due == (0, closing)]
    in_hole = sum(1 for start, _, _ in tx.stream.fpdus if hole <= start < long_first)
    replayed = sum(1 for _, fpdu_end, _ in tx.stream.fpdus if parked < fpdu_end <= end)
    assert len(due) == in_hole + replayed + budget and all(entry.type == 2 for entry in due)
    resent = [entry for entry in model.completions if entry.due == (0, closing + 1)]
    assert len(resent) == DEFER_DEPTH - budget
    c.description = textwrap.wrap(
        "The replay case of the latency budget with a deferred entry released behind the "
        "replay. Connection 1 on lane 0 (markers and CRC) carries the stream of "
        "latency_replay_marked_data: a %d-byte RDMA Write, then a 1,460-byte segment of %d "
        "Read Responses with L set and 4 payload bytes each, which ends with the first %d "
        "bytes of a Read Response with L set and %d payload bytes. That FPDU holds both "
        "whole markers of the next segment, which is parked whole and counts %d against "
        "PARK_MAX_BYTES (%s). Behind it come %d zero-length Read Responses with L set, "
        "sent as one %s-byte segment right after the parked one and located at its first "
        "byte. Each entry of the deferred store counts DEFER_WEIGHT (%d) bytes of the same "
        "limit, so that pass may end floor((%d - %d) / %d) = %d FPDU and is cut at the CRC "
        "field of the next (drop_defer_full). The Write follows, and about 40 us later the "
        "segment that closes the hole, which makes %d entries due: %d of the hole, %d of "
        "the replay and the deferred entry that the edge releases behind the replay. All "
        "of them must be posted within the latency limit of its last byte. The cut bytes "
        "are then sent again, as a sender would retransmit them, and make the other %d "
        "entries due, and a segment of Read Responses with 4 payload bytes each follows "
        "in order. Port 1 carries %d full frames of 4-byte tagged Writes at scattered "
        "addresses at line rate, every 60th FPDU a Read Response with L set, until port 0 "
        "has sent its last frame."
        % (size, in_hole, parked - long_first, long_size, counted,
           format(PARK_MAX_BYTES, ","), DEFER_DEPTH, format(located_end - end, ","),
           DEFER_WEIGHT, PARK_MAX_BYTES, counted, DEFER_WEIGHT, budget, len(due), in_hole,
           replayed, len(resent), frames), 84)
    return c


@case
def framing_error_leading_marker(full):
    c = Case("framing_error_leading_marker", textwrap.wrap(
        "A framing error in an FPDU that begins with a marker, in a segment that begins "
        "at that marker. Good Writes and Sends end exactly at the marker F = S0 + 1024, "
        "and the FPDU led by the marker at F has ULPDU_Length 6, too short for its "
        "tagged header. On connection 1 (lane 0) that marker also holds FPDUPTR 8 "
        "instead of 0. On connection 2 (lane 1) the marker is right. The segment that "
        "begins at F carries a good Write after the bad FPDU. Each connection posts one "
        "type 7 entry with code 2 whose msn is F, and its later segments count "
        "drop_conn_err.", 84))
    rng = random.Random(1030)
    # The reference model checks no FPDUPTR, so the bad FPDU is also too short for its
    # header, which the model takes as the framing error.
    bad = wire.control(True, True, wire.OP_WRITE) + bytes(4)
    senders = []
    for cid, lane in ((1, 0), (2, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x6A
        c.stag(stag, base=0x00100000 * cid, length=64 * KB, owner=cid)
        c.rbuf(cid, 0, base=0x00800000 * cid, buf_log2=10, ring_log2=4, msn_limit=15)
        senders.append((tx, stag))
    c.sync()
    for tx, stag in senders:
        rng.seed(1030)
        to = fill_to_marker(tx, stag, rng, 0)
        to = fill_to_marker(tx, stag, rng, to)
        marker = len(tx.stream.data)
        assert marker == 2 * wire.MARKER_PERIOD
        tx.raw(bad)
        if tx.lane == 0:
            tx.stream.data[marker + 2:marker + 4] = (8).to_bytes(2, "big")
        tx.write(stag, to, pattern(to, 1500))
        tx.emit(tx.cut_at([400, marker, marker + 1000]))
    return c


class TracedCase(Case):
    """A case with trace captures: events.txt for the testbench and the expected records
    in expect_trace.txt."""

    def __init__(self, name, description, events):
        Case.__init__(self, name, description)
        self.events = events

    def write(self, directory):
        Case.write(self, directory)
        model = casefile.run(self.script, self.ports, FinTracingModel)
        trace.write_expected(os.path.join(directory, "expect_trace.txt"), model,
                             casefile.GENERATED)
        with open(os.path.join(directory, "events.txt"), "w") as out:
            out.write(casefile.GENERATED + "\n")
            for event in self.events:
                out.write(" ".join([event[0]] + ["%x" % value for value in event[1:]]) + "\n")


class FinTracingModel(trace.TracingModel):
    """The tracing model, with the record of an empty FIN segment that is dropped whole
    as drop_fin (event 3, class 8)."""

    def frame_arrived(self, port, frame):
        segment, drop = parse_frame(frame)
        before = dict(self.lanes[port].counters)
        super().frame_arrived(port, frame)
        if drop or segment.flags & (FIN | RST) != FIN or segment.payload:
            return
        cid = self.lookup.get((port, segment.src_ip, segment.dst_ip, segment.src_port,
                               segment.dst_port))
        grown = [name for name, value in self.lanes[port].counters.items()
                 if value != before[name]]
        if cid in self.connections and grown == ["drop_fin"]:
            conn = self.connections[cid]
            self.unclassified -= 1
            self.records.append(trace.Record(port, trace.EV_DROP, cid,
                                             trace.DROP_CLASSES["drop_fin"], segment.seq, 0,
                                             conn.seq(conn.edge)))


@case
def trace_fin_drop_class(full):
    c = TracedCase("trace_fin_drop_class", textwrap.wrap(
        "The trace record of a FIN that is not taken. Connection 1 on lane 0 gets the "
        "first of six segments of a Write, cut every 1,000 bytes, and then the third and "
        "fifth, which form islands beyond the edge. An empty segment with FIN at the "
        "stream's end, "
        "which no island reaches, counts drop_fin. A capture armed on event 3 with two "
        "records before the trigger must hold the two island segments and the FIN's "
        "record with event 3 and class 8. The missing segments then arrive, the last "
        "one with the FIN, which the edge takes.", 84),
        [("trace_arm", 0, 0x0000B, 2, 1), ("trace_read", 1)])
    a = c.connection(1, 0)
    c.stag(STAG_A, base=0x00100000, length=8 * KB, owner=1)
    c.sync()
    a.write(STAG_A, 0, pattern(880, 5800))
    segments = a.cut(1000)
    end = len(a.stream.data)
    a.emit([segments[0], segments[2], segments[4]])
    a.emit([(end, 0)], flags=ACK | FIN)
    c.sync()
    a.emit([segments[1], segments[3]])
    a.emit(segments[5:], flags=ACK | PSH | FIN)
    return c


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to generate (default all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--full", action="store_true", help="full-size variants")
    args = parser.parse_args()
    names = args.names or sorted(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        built = CASES[name](args.full)
        built.write(os.path.join(args.out, name))
        model = built.model
        peaks = model.peaks()
        print("%-34s %5d entries %7d bytes %3d drops  peak: %d islands/conn, %d slots, "
              "%d parked bytes, %d deferred"
              % (name, len(model.completions), len(model.memory), model.drops(),
                 peaks["conn_islands"], peaks["slots"], peaks["parked_bytes"], peaks["deferred"]))


if __name__ == "__main__":
    main()
