# Parked bytes and completion latency

These runs set `PARK_MAX_BYTES`. Each is a case built for the run and not kept, run at
the pins in the top-level testbench (asic form, `run_cases.py --latency`,
`+limit_us=4000`), with the worst entry taken from its latency listing. Every
connection is on lane 0, without markers, CRC on, receive buffers posted.

## Cost of an entry

When every FPDU makes a completion entry, the entries set the pace, not the bytes. One
connection, a hole that one segment closes, the parked bytes behind it in segments of
up to 1,400 bytes, and port 1 at line rate with frames of sixty 24-byte tagged FPDUs
(frames of sixty zero-length Sends changed the results by under 0.01 µs). The rows
over 1,024 parked bytes ran on the RTL with the limit at 2,048 bytes a connection
(c55d03d), the others with the limit at 1,024 (commit 48b2298).

| FPDUs | Segment (bytes) | Parked (bytes) | Entries | Per entry, segment and replay (ns) | Worst (µs) |
|---|---|---|---|---|---|
| zero-length Read Responses | 1,460 | 1,020 | 124 | 140.0, 145.7 | 18.93 |
| zero-length Read Responses | 1,460 | 1,460 | 146 | 140.0, 148.5 | 22.39 |
| zero-length Sends | 1,440 | 1,024 | 102 | 146.1, 141.0 | 15.88 |
| zero-length Sends | 1,440 | 1,536 | 124 | 140.0, 145.4 | 19.18 |
| zero-length Sends | 1,440 | 2,048 | 145 | 145.8, 144.5 | 22.26 |
| Sends of 0 and 4 bytes in turn | 1,440 | 2,048 | 134 | 160.0, 151.5 | 22.16 |
| Sends of 4 bytes | 1,440 | 1,024 | 88 | 167.1, 160.0 | 15.90 |

The per-entry figures are the mean spacing of the queue writes over the segment's
entries and over the replayed ones.

## Several connections of one lane

The first connection's hole (1,440 bytes of Sends or 1,460 of Read Responses) closes
with a full frame, and each other connection's hole of one FPDU with a one-FPDU frame
right behind it; port 1 idle. Sends and Read Responses (L set) carry 0 or 4 payload
bytes, the 4-byte ones only to make the parked bytes exact.

With the limit per connection (commit 48b2298, 1,024 bytes each):

| FPDUs | Connections | Parked (bytes each) | Entries | Worst (µs) |
|---|---|---|---|---|
| Sends | 2 | 1,024 | 145 | 22.33 |
| Sends | 4 | 1,024 | 231 | 35.08 |

With the limit per lane at 1,024 bytes (commit b00106e):

| FPDUs | Connections | Parked (bytes each) | Entries | Worst (µs) |
|---|---|---|---|---|
| Sends | 2 | 512, 512 | 103 | 16.36 |
| Sends | 2 | 1,024, 0 | 103 | 15.99 |
| Sends | 2 | 0, 1,024 | 103 | 15.83 |
| Sends | 4 | 256 each | 103 | 17.18 |
| Read Responses | 2 | 512, 512 | 124 | 19.38 |
| Read Responses | 2 | 1,024, 0 | 125 | 19.04 |
| Read Responses | 2 | 0, 1,024 | 125 | 18.88 |
| Read Responses | 4 | 256 each | 124 | 20.21 (also in the fpga form) |
| full deferred store, then a replay | 1 | 1,024 | 108 | 16.97 |

Four connections of Read Responses missed 20 µs by 0.21 µs: the sharing holds the
total replay to what one connection could park alone, but each connection adds its own
closing segment and replay order, about 0.4 µs each.

With the limit per lane at 896 bytes (commit c04791f, the RTL that is routed):

| FPDUs | Connections | Parked (bytes each) | Entries | Worst (µs) |
|---|---|---|---|---|
| Read Responses | 4 | 224 each | 120 | 19.40 |
| Read Responses | 2 | 448, 448 | 118 | 18.50 |
| Read Responses | 2 | 896, 0 | 118 | 18.12 |
| Read Responses | 2 | 0, 896 | 118 | 17.96 |
| Sends | 4 | 224 each | 99 | 16.44 |
| full deferred store, then a replay | 1 | 896 | 108 | 15.64 |

In the deferred-store row a 2-byte segment closes a hole inside the edge FPDU of a
connection of zero-length Sends, its fragment island releases 64 deferred entries
(`DEFER_DEPTH`), and the parked bytes behind that island are replayed.

## Not run

The 896-byte runs are in the asic form only, with port 1 idle; the other lane's load
moved the single-connection results by under 0.01 µs. Read Responses with other
payload mixes, and more than one frame closing holes on both lanes at once, were not
run.

## Counted parked bytes and the flush of the write path

A parked part now counts against `PARK_MAX_BYTES` by the rule of the specification
(section "Parking and replay"): in full without markers or up to 516 bytes, otherwise
516 plus 3/8 of the rest, so a whole 1,460-byte segment of a marked stream counts 870.
The first case built for it, a marked whole segment behind a closing segment of 71
zero-length Read Responses (now `latency_replay_counted_limit`), missed on the tracker
with the count:

    worst 21118.5 conn 3 index 26 type 2 port 0 frame 7
    exceeded 11

A probe of the lane's handshakes showed where the time went. Every completion entry
took 7 cycles in the completion unit, 5 of them in the flush of the placement write
path, which walked four states even when it held no byte, and the parked Read
Response's 957 payload bytes were then written at 4 bytes a cycle, the first burst
only after its 127 words had filled, before the entries behind them could post:

    entry 1 70 ... 221040.0 11354.4
    entry 1 71 ... 228400.0 18714.4

The write path now acknowledges a flush that finds nothing held in the next cycle,
skips the residual step when there is no residual word and acknowledges with the
close. A zero-length entry then takes 4 cycles (80 ns) and one that writes data 7
cycles (140 ns, about 1.5 cycles less than before). The same case took 16.30 µs.

The runs below are on the RTL of commit e77eee3 (tracker with the count, the new
flush), asic form, port 1 carrying the frames of `latency_small_fpdus_line_rate`
unless it says otherwise, with cases built for the run and not kept. "RR n" is a Read
Response with L set and n payload bytes; every one makes a type 2 entry.

| Closing segment | Parked | Counted | Entries due | Worst (µs) |
|---|---|---|---|---|
| 58 RR 4, a long RR's header (markers) | 1,460: the long RR's payload, 25 RR 0 | 870 | 84 | 18.56 |
| 58 RR 4, a long RR's header (markers) | 1,440: the long RR's payload, 19 RR 4 | 863 | 78 | 18.42 |
| 50 RR 8, a long RR's header (markers) | 1,440: the long RR's payload, 19 RR 4 | 863 | 70 | 17.30 |
| 70 RR 0, a long RR's header (markers) | 1,444: the long RR's payload, 23 RR 0 | 864 | 94 | 15.96 |
| 70 RR 0, a long RR's header (markers) | 1,440: the long RR's payload, 19 RR 4 | 863 | 90 | 16.54 |
| a 1,300-byte Write, a long RR's header (markers, port 1 bulk) | 1,460: the long RR's payload | 870 | 1 | 17.98 |
| 60 RR 4 (no markers) | 888: 37 RR 4 | 888 | 97 | 15.39 |
| 73 RR 0 (no markers) | 880: 44 RR 0 | 880 | 117 | 10.89 |
| 52 Sends of 4 bytes (no markers) | 896: 32 Sends of 4 bytes | 896 | 84 | 13.50 |
| 60 Sends of 0 bytes (no markers) | 888: 37 Sends of 0 bytes | 888 | 97 | 9.35 |
| four connections, 73 RR 0 and three of 1 RR 0 (no markers) | 220 each: 11 RR 0 | 880 | 120 | 12.46 |
| four connections, a Write and a long RR's header, three of 40 bytes (no markers, port 1 bulk) | 224 each: a long RR's payload | 896 | 4 | 12.83 |

The first row's leading Write holds 124 bytes. With 100 bytes it gave 18.54 µs, in the
asic and the fpga form, and with 128 bytes 18.46 µs. The committed case
`latency_replay_marked_data`, written from the budget's description with 59 entries
in its closing segment and a 961-byte Read Response in the parked one, takes 18.68 µs
in both forms (19.90 µs with the old flush), the worst case found, 1.3 µs inside the
20 µs limit. The 3/8 weight of the rule was set with these runs, and no other
weight was tried.

The design review's worked Write with every one of its 47 single-segment delays
(`r5_single_segment_delays`, each lane's Write delaying every other position) passes
at the pins in both forms with no drop.

Not run: the full deferred store ahead of a replay (15.64 µs before these changes),
Sends with markers, and holes closing on both lanes at once. The runs of the earlier
sections were made on the RTL before the count and the flush change.

## Deferred entries behind a replay

The runs above left out a full deferred store released by the same edge move as the
replay. The case `latency_replay_deferred_release` (written from the specification's
description) parks a marked whole segment (870 counted bytes), then sends a located
segment of 64 zero-length Read Responses with L set behind it, the Write, the segment
that closes the hole about 40 µs later and the rest of the stream, with port 1 at line
rate. On the RTL of e63dd10 the 64 FPDU ends were all deferred, and the edge released
them only after the replay, about 5 cycles an entry; the last was posted 24.82 µs
after the closing segment's last byte (asic form). The case itself fails there on its
counters, because it sends the cut bytes again under the new rule:

    drop_defer_full 0: expected 1, found 0
    dup_seg 0: expected 0, found 1
    dup_bytes 0: expected 0, found 1252

The lane now keeps `S + 14 D <= 896` (specification, section "Parking and replay"). The
weight of 14 follows from the costs measured here: a released entry takes the lane at
most 5 cycles (100 ns) to post, and 14 counted bytes of a marked part stand for 37
payload bytes, about 190 ns of writes at 4 bytes a cycle, so no mix is slower than the
most parked bytes alone, and with nothing parked a full store of 64 entries still fits.
With 870 counted, the located segment's pass may end one FPDU and is cut at the next
CRC field. On the RTL of 529ee67, in both forms:

    worst 18735.4 conn 1 index 85 type 2 port 0 frame 3
    entries 218

The worst entry is the deferred entry released behind the replay, 0.06 µs after
`latency_replay_marked_data`'s 18.68 µs, 1.26 µs inside the limit. The first form of
the limit (c4f72a7) tested a located leading part against the store as its order
found it: a version of `latency_replay_counted_limit` whose second connection's piece
ended with the FPDU that holds its marker parked 26 bytes beside that FPDU's deferred
entry, and the lane held 910. The park test now also counts the FPDU ends of the
locate's own pass (529ee67), and that case ends both pieces at the CRC field instead.

Not run: a parked part of a connection without markers beside the deferred entries
that the limit allows (the unmarked runs above leave more than 4 µs), and the
weight's effect on other payload mixes.
