# Tracker message model runs

We checked the out-of-order rules with `model/tracker_msg.m` (one connection, three
Send FPDUs and a FIN in a stream of 4-byte cells, ten segments in any order and any
number of times, two islands, two parking slots, two deferred entries, a four-entry
acknowledge wait, any FPDU with a bad CRC, host destroy between segments). Rumur
v2025.02.02, verifier built with `gcc -O2 -mcx16`.

## Island need of an extend-parked piece

The model tested the parking allowance at the classification, on the whole piece,
while the rules and the RTL test it after the locate, on the leading part `[a, h)`.
The RTL also decided only after the locate whether a piece that extends a fully
parked island needs an island, so a refused piece had already been framed and its
FPDU ends deferred when it was dropped, and the resent FPDUs posted their entries a
second time. The model could not show this, because under its own parking test the
island need was known before the order.

The model now follows the rules as settled:

- the parking allowance is tested when the locate's done returns `h`, on `h - a`;
- a piece that extends a fully parked island needs an island when it holds a marker
  cell and either no slot is free or the parked cells plus the whole piece pass
  `PARK_MAX`, and without one it is dropped before the locate;
- `finish_locate` asserts "piece needs an island after its order" when a located piece
  needs an island that the classification did not secure (the pool choice made there
  is kept in `p_pool`);
- a cover point "extend of a parked island dropped" was added, 27 in all.

    MODEL_THREADS=3 bash scripts/run_model.sh model/tracker_msg.m
    PASS tracker_msg: 1313936 states, 3362928 rules fired in 10s. (10 s wall)

All 27 cover points are hit; the new one 1,404 times. With the island need of an
extend-parked piece taken out of the classification (planted fault
`extend_parked_island_late`, the order of the earlier RTL), the run fails:

    PASS extend_parked_island_late: planted fault found (Assertion failed:
    build/model/faults/extend_parked_island_late.m:624.5-75: piece needs an island
    after its order), 5049 states, 8231 rules fired in 0s.

Its trace: segment 5 ([4, 5)) is parked whole, segment 2 parks [3, 4) in the second
slot, and its piece [5, 9) extends the parked island, locates FPDU 2 at cell 8, finds
no slot for [5, 8) and has no island left for [8, 9).

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| parking tested on the whole piece at classification (before) | 1,327,812 | 3,400,724 | 16 s | pass |
| parking on the leading part, island need before the locate (after) | 1,313,936 | 3,362,928 | 10 s | pass |
| after, with the island need left to after the locate (planted) | 5,049 | 8,231 | 0 s | fail, as required |

The pipeline model was not run again. It leaves out parking and replay and holds one
island per connection, so neither this rule nor the edge message that the edge advance
now sends before a replay or combine order reaches it. Its planted faults were run
(`scripts/model_faults.sh`, all caught).

## Leading markers

The rules now take a marker at an FPDU's first byte (FPDUPTR 0) as part of that FPDU
and its CRC. The model was changed to match:

- FPDUs 1 and 2 begin at cells 0 and 8 with their leading marker, FPDU 3 begins at
  cell 13 without one and holds the marker at cell 16. The boundaries are cells 0, 8,
  13 and 19, and the cells after a leading marker carry a context inside the FPDU
  with no header cell taken.
- A locate returns the first cell of the FPDU that the marker names, the leading
  marker itself for cells 0 and 8, and frames from there. The leading part of a
  located piece no longer holds the marker.
- The CRC of an FPDU is taken from its first cell, so a verdict is good only when the
  pass, or the assembled parts, started at the leading marker.
- Two cover points were added, "FPDU located at its leading marker" and "FPDU located
  by a marker inside it".

The segment cuts are unchanged. Segment 2 ([3,9)) now parks [3,8) and frames the
leading marker of FPDU 2, so an island can end with a known context that holds no
header cell yet.

    MODEL_THREADS=3 bash scripts/run_model.sh model/tracker_msg.m
    PASS tracker_msg: 1327812 states, 3400724 rules fired in 16s. (16 s wall)

The run explores 1,327,812 states (581 bits each) in 16 s on three threads, proves
the progress property (every state can still reach the end of the stream or a
drained destroy), and hits all 26 cover points. The rarest are "fragment beside a
parked island" (12 times), "FPDU located at its leading marker" (104), "FPDU located
by a marker inside it" (328) and "leading cells parked" (420). No counterexample was
found under the new reading.

## Counterexamples

Four counterexamples were faults in an earlier version of the rules, and each fix is
now a rule of the specification ("Reassembly tracker", section "Model checks", which
names the rule for each case).

1. Found at 1,863 states. Segment [5,13) was located at its header and became an
   island, then [4,7) held no marker and was parked whole, ending at that island's
   left. The join asked for a boundary context, which parked cells cannot give.
   Fix: parked cells that reach an island become its parked start, and the joint is
   checked when the replay reaches it.
2. Found at 102,247 states. A segment without a locatable header carried the FIN and
   was parked whole, so the island ended one past the last parked cell. After the
   replay the edge stood on the FIN. Fix: taking a fully parked island moves the edge
   to its right, past the FIN.
3. Found at 16,577 states. Two fully parked islands touched. The edge replayed the
   slot that began at the edge, which after the lower island's own slot was the upper
   island's, and moved past the lower island's right. Fix: only slots inside island 0
   are replayed.
4. Found at 85,412 states, after the stream was widened so that two fragment islands
   can meet. A piece was parked while the edge header was incomplete, the edge then
   took the header, a fragment island formed above the parked one, and a piece between
   them was parked onto the lower island because "extend parked" came before
   "fragment". The parked island then met the fragment island with no CRC part to
   combine. Fix: the fragment rule comes first, and the fragment island touches the
   parked one.

Three further failures were slips in the model itself: an unsigned underflow in the
island insert (823 states), a done message cleared after the park order it had just
sent, and an edge context overwritten after a parked island's replay (173,945 states).

## Size

The first complete model delivered segments through a two-entry network and let the
other connections take and return the island pool at any time. It explored 15.1
million states in 32 s, but rumur's liveness proof was still 7 million states short
when the 300 s limit stopped it, so the run failed. Segments now arrive only while the
tracker is idle, which loses nothing because the tracker takes one segment at a time,
and pool exhaustion is a choice made at each classification.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| two-entry network, pool toggled at any time | 15.1 M | not reported | over 300 s | fail (time limit, liveness unproved) |
| arrival at an idle tracker, pool chosen at classification | 247,260 | 600,324 | 3 s | pass |
| wider stream, ten segments, host destroy, markers between FPDUs | 1,268,808 | 3,257,468 | 12 s (15 threads) | pass |
| leading markers inside their FPDU | 1,327,812 | 3,400,724 | 16 s (3 threads) | pass |

The wider stream first missed the cover point "parked cells join an island's left",
and a tenth segment ([12,17)) was added to reach it.

## Planted faults

`scripts/model_faults.sh` applies each sed script in `model/faults` to a copy of the
model under build/ and requires the run to fail.

| Fault | Change | Found by |
|---|---|---|
| `no_flush_at_fpdu_end` | an FPDU end event no longer flushes the write-combining buffer | "completion before its data is in memory" |
| `locate_past_leading_marker` | a locate frames from the cell after a leading marker, as under the earlier reading | "context does not match the stream" |
| `leading_marker_outside_crc` | the CRC of an FPDU starts after its leading marker | "CRC verdict differs from the stream" |
| `extend_parked_island_late` | an extend of a fully parked island is issued whatever its island need | "piece needs an island after its order" |

    MODEL_THREADS=3 bash scripts/model_faults.sh
    PASS leading_marker_outside_crc: planted fault found (Assertion failed:
    build/model/faults/leading_marker_outside_crc.m:1128.5-70: CRC verdict differs from
    the stream), 3056 states, 4677 rules fired in 0s.
    PASS locate_past_leading_marker: planted fault found (Assertion failed:
    build/model/faults/locate_past_leading_marker.m:372.3-61: context does not match
    the stream), 65 states, 85 rules fired in 0s.
    PASS no_flush_at_fpdu_end: planted fault found (Assertion failed:
    build/model/faults/no_flush_at_fpdu_end.m:1131.7-98: completion before its data is
    in memory), 2771 states, 4173 rules fired in 0s.

Run without `--expect-fail` the same model makes the script exit 1. The state count
at which the error is found varies between runs with the thread schedule.

## Not checked

The model leaves out the reset epoch, generations other than one destroy, RST, SYN,
framing errors in the stream, connection errors, ECC errors, the reorder range,
protection faults, segment cuts inside a 4-byte group or a marker, a CRC field split
across segments and the stall of a full acknowledge wait. A locate takes the located
FPDU from the stream, so FPDUPTR values, the marker checks and a sender that counts
FPDUPTR from ULPDU_Length are left to the MPA unit's tests, and no FPDU of the stream
holds both a leading and a later marker. The pipeline timing of the tracker
is checked by the read-modify-write model, not here. That a located piece never meets a
fragment island follows from the piece rules (fragment islands lie inside the edge
FPDU, located pieces lie beyond it or arrive while its header is incomplete). The
model asserts it, and it held in every state explored.

## Run on cac51bc

`make model` on a checkout of cac51bc, model unchanged:

    PASS tracker_msg: 1313936 states, 3362928 rules fired in 10s. (10 s wall)

It counts every parked cell against its own limit and holds no deferred entry in the
limit, so the shared limit of parked bytes and deferred entries is checked by the
reference model, the tracker unit test and the top-level cases only.
