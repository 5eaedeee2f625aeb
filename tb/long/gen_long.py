#!/usr/bin/env python3
"""Generate the full-length line-rate runs into a build folder."""

import argparse
import bisect
import json
import multiprocessing
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "ref"))

from gen_cases import (PARK_MAX_BYTES, PARK_TAIL, bulk_frames, frames_ending_in_sends,  # noqa: E402
                       loaded_connection, small_fpdu_frames)
from iwarpref import wire  # noqa: E402
from iwarpref.traffic import Case, pattern  # noqa: E402

FRAMES = 2000             # frames a port in every run
MIN_FRAMES = 2400         # 6-byte segments a port in the minimum-frame run
REPLAY_ROUNDS = 340       # park and replay rounds on port 0, about six frames each
DRAIN_SENDS = 4           # zero-length Sends a frame in the completion run
READBACK_WORDS = 128      # words the host reads back in every poll of the SDRAM run

DEPS_KEPT = 3             # dependency lines kept for each entry, the last ones written
MAX_DEPS = 16384          # dependency lines the testbench keeps

RUNS = {}


def densest(tx, segments):
    """The most FPDUs that end inside one segment."""
    ends = sorted(end for _, end, _ in tx.stream.fpdus)
    return max(bisect.bisect_right(ends, start + length) - bisect.bisect_right(ends, start)
               for start, length in segments)


def emit_halves(c, streams):
    """Emit each sender's segments in two halves with a host barrier between them. The
    testbench host gives up on its ports 25 ms after a barrier, and 2,000 full frames take
    24.6 ms."""
    for tx, segments in streams:
        tx.emit(segments[:len(segments) // 2])
    c.sync()
    for tx, segments in streams:
        tx.emit(segments[len(segments) // 2:])
    return [len(tx.stream.fpdus) for tx, _ in streams]


def run(function):
    RUNS[function.__name__] = function
    return function


def alternating_fpdu_frames(tx, stag, frames):
    """Frames of 24-byte tagged FPDUs (4 bytes at a scattered address) and frames of
    20-byte zero-length ones, in turn, each closed by a zero-length Send."""
    def fill(frame, limit):
        index = 0
        while len(tx.stream.data) + 2 * 28 <= limit:
            if frame % 2 == 0:
                to = ((frame * 60 + index) * 0x1234C) & 0xFFFFFC
                tx.write(stag, to, pattern(frame * 100 + index, 4))
            else:
                tx.write(stag, 0, b"")
            index += 1
    return frames_ending_in_sends(tx, frames, fill)


@run
def bulk(c):
    """Both ports at line rate with 1,518-byte frames, each with 1,360 bytes of RDMA Write
    in two FPDUs and a zero-length Send."""
    senders = [loaded_connection(c, cid, lane, FRAMES) for cid, lane in ((1, 0), (2, 1))]
    c.sync()
    fpdus = emit_halves(c, [(tx, bulk_frames(tx, stag, FRAMES)) for tx, stag in senders])
    return {"readback_words": 0, "fpdus": fpdus}


@run
def min_frames(c):
    """Minimum frames at line rate on both ports, each a 6-byte in-order segment of one
    connection a port carrying 24-byte tagged FPDUs, with a zero-length Send after every
    hundredth FPDU."""
    senders = []
    for cid, lane in ((1, 0), (2, 1)):
        tx = c.connection(cid, lane, remote_ip=0x0A000100 + cid, remote_port=0x4000 + cid)
        stag = (cid << 8) | 0x4C
        c.stag(stag, base=0x01000000 * cid, length=0x01000000, owner=cid)
        sends = MIN_FRAMES * 6 // (100 * 28) + 2
        c.rbuf(cid, 0, base=0x00800000 * cid, buf_log2=6, ring_log2=8, msn_limit=sends + 1)
        to = 0
        while len(tx.stream.data) < MIN_FRAMES * 6:
            for _ in range(100):
                tx.write(stag, to, pattern(to + cid, 4), max_payload=4)
                to += 4
            tx.send(b"")
        senders.append(tx)
    c.sync()
    for tx in senders:
        tx.emit(tx.cut(6, 0, MIN_FRAMES * 6))
    return {"readback_words": 0, "fpdus": [len(tx.stream.fpdus) for tx in senders]}


@run
def small_fpdus(c):
    """Both ports at line rate with frames of 24-byte and of 20-byte FPDUs in turn, each
    frame closed by a zero-length Send."""
    senders = [loaded_connection(c, cid, lane, FRAMES) for cid, lane in ((1, 0), (2, 1))]
    c.sync()
    streams = [(tx, alternating_fpdu_frames(tx, stag, FRAMES)) for tx, stag in senders]
    most = [densest(tx, segments) for tx, segments in streams]
    fpdus = emit_halves(c, streams)
    return {"readback_words": 0, "fpdus": fpdus, "densest_frame_fpdus": most}


def parked_round(a, stag, base):
    """One round of park_replay_latency at region offset base: PARK_MAX_BYTES parked
    behind a hole that a frame of small tagged FPDUs closes."""
    a.write(stag, base, pattern(base + 150, 2 * 1024))
    first = len(a.stream.data)
    to = base + 0x1000
    while len(a.stream.data) < first + 1180:
        a.write(stag, to, pattern(to, 4))
        to += 64
    header = wire.fpdu_start(len(a.stream.data))
    held = header + 20
    # the most parked bytes that a Send size can reach, a marker's width at most short
    # of the limit
    ends = {}
    for size in range(0, 4000, 4):
        probe = wire.MpaStream()
        probe.data = bytearray(a.stream.data)
        probe.append_all(wire.send_ulpdus(1, bytes(size), 4096))
        ends.setdefault(wire.fpdu_start(len(probe.data)), size)
    reachable = [end for end in ends if held + PARK_MAX_BYTES - 8 <= end <= held + PARK_MAX_BYTES]
    if not reachable:
        raise RuntimeError("no Send size puts the next header at the target")
    target = max(reachable)
    size = ends[target]
    a.send(pattern(base + 151, size), max_payload=4096)
    a.write(stag, base + 0x2000, pattern(base + 152, 2 * 1024))
    return first, held, target - PARK_TAIL


@run
def replay_under_load(c):
    """Port 0 repeats the park and replay of PARK_MAX_BYTES behind a hole, round after
    round, while port 1 carries small-FPDU frames at line rate."""
    a = c.connection(1, 0, remote_ip=0x0A000101, remote_port=0x4001)
    stag_a = 0x0000014D
    c.stag(stag_a, base=0x01000000, length=0x01000000, owner=1)
    c.rbuf(1, 0, base=0x00800000, buf_log2=12, ring_log2=8, msn_limit=REPLAY_ROUNDS + 1)
    tx, stag = loaded_connection(c, 2, 1, FRAMES)
    c.sync()
    segments = []
    for round_index in range(REPLAY_ROUNDS):
        begin = len(a.stream.data)
        first, held, split = parked_round(a, stag_a, round_index * 0x4000)
        lead, hole, park1, park2, rest = a.cut_at([first, held, split, split + 1460],
                                                  start=begin)
        segments += [lead, park1, park2, hole, rest]
    fpdus = emit_halves(c, [(a, segments), (tx, small_fpdu_frames(tx, stag, FRAMES))])
    return {"readback_words": 0, "fpdus": fpdus}


@run
def sdram_mix(c):
    """Bulk frames on port 0 and scattered small-FPDU frames on port 1 at line rate, while
    the host reads placed data back over the bridge in every poll."""
    bulk_tx, bulk_stag = loaded_connection(c, 1, 0, FRAMES)
    small_tx, small_stag = loaded_connection(c, 2, 1, FRAMES)
    c.sync()
    fpdus = emit_halves(c, [(bulk_tx, bulk_frames(bulk_tx, bulk_stag, FRAMES)),
                            (small_tx, small_fpdu_frames(small_tx, small_stag, FRAMES))])
    return {"readback_words": READBACK_WORDS, "fpdus": fpdus}


@run
def completion_drain(c):
    """Both ports at line rate with frames of a 1,300-byte RDMA Write and four zero-length
    Sends while the host holds the completion queue. The queue keeps 512 entries and
    counts every later one as lost, and the final drain times the bridge."""
    c.hold_cq()
    senders = [loaded_connection(c, cid, lane, FRAMES * DRAIN_SENDS) for cid, lane in ((1, 0), (2, 1))]
    c.sync()
    streams = []
    for tx, stag in senders:
        def fill(frame, limit, tx=tx, stag=stag):
            tx.write(stag, frame * 0x800, pattern(500 + frame, 1300))
            for _ in range(DRAIN_SENDS - 1):
                tx.send(b"")
        streams.append((tx, frames_ending_in_sends(tx, FRAMES, fill)))
    fpdus = emit_halves(c, streams)
    return {"readback_words": 0, "fpdus": fpdus}


def thin_deps(directory):
    """Keep the last DEPS_KEPT lines of each entry's write dependencies, because a
    small-FPDU frame makes 59 lines an entry and the testbench keeps 16,384."""
    path = os.path.join(directory, "expect_deps.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    groups = {}
    order = []
    for line in lines:
        if line and not line.startswith("#"):
            key = tuple(line.split()[1:3])
            if key not in groups:
                groups[key] = []
                order.append(key)
            groups[key].append(line)
    kept = [line for key in order for line in groups[key][-DEPS_KEPT:]]
    if len(kept) > MAX_DEPS:
        raise SystemExit("%s: %d dependency lines after thinning" % (path, len(kept)))
    with open(path, "w") as handle:
        handle.write("\n".join(comments + kept) + "\n")
    return len(kept), sum(len(group) for group in groups.values())


def generate(name, out):
    case = Case("long_" + name, [line.strip() for line in RUNS[name].__doc__.splitlines()])
    settings = RUNS[name](case)
    directory = os.path.join(out, name)
    case.write(directory)
    kept, total = thin_deps(directory)
    model = case.model
    settings.update({
        "frames": [sum(1 for item in port if item[0] == "frame") for port in case.ports],
        "wire_bytes": [sum(len(item[2]) + 8 + item[1] for item in port if item[0] == "frame")
                       for port in case.ports],
        "entries": len(model.completions),
        "placed_bytes": len(model.memory),
        "deps_kept": [kept, total],
    })
    with open(os.path.join(directory, "run.json"), "w") as handle:
        json.dump(settings, handle, indent=1)
    return "%-18s frames %s, %d entries, %d bytes placed, %d drops, %d of %d dependency lines" \
        % (name, settings["frames"], settings["entries"], settings["placed_bytes"], model.drops(),
           kept, total)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to generate (default all)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    names = args.names or sorted(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error("unknown run %s" % name)
    with multiprocessing.Pool(args.jobs) as pool:
        for line in pool.starmap(generate, [(name, args.out) for name in names]):
            print(line)


if __name__ == "__main__":
    main()
