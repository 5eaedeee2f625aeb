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
