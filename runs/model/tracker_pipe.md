# Tracker pipeline model runs

We brought `model/tracker_pipe.m` to the pipeline as merged with the bypass: the
four-word stepped read from the held port data and the stepped write-back, the bypass
and its run flag, the state sweep, the island free list, the pool port, and the two
register slices in front of the completion unit with `df_free`. The section "Model
checks" of the specification lists what it holds and asserts. Rumur v2025.02.02,
verifier built with `gcc -O2 -mcx16`, three threads (`MODEL_THREADS=3`) on a shared
machine.

    MODEL_THREADS=3 bash scripts/run_model.sh model/tracker_pipe.m
    PASS tracker_pipe_lanes: 10774249 states, 30419266 rules fired in 163s. (163 s wall)
    PASS tracker_pipe_pool: 4591614 states, 13154930 rules fired in 65s. (65 s wall)
    PASS tracker_pipe_sweep: 12039734 states, 23724499 rules fired in 140s. (140 s wall)

No counterexample was found in the pipeline as built. All 22 cover points were reached
in every run, the rarest being "uncorrectable entry rewritten" (74 times in the lanes
run), "connection created on lane 1" (2,382) and "sweep retires an entry" (2,224 in
the sweep run).

| Run | Contents | States | Time |
|---|---|---|---|
| lanes | connection 0 moves between the lanes and is re-created in place, every segment kind | 10,774,249 | 163 s |
| pool | connection 1 beside connection 0 on lane 0, no segment below an island, no re-create in place | 4,591,614 | 65 s |
| sweep | as lanes with both state sweeps, no segment below an island, no re-create in place, lane 0's completion unit ends each operation in its first cycle | 12,039,734 | 140 s |

## A false counterexample

The first completion unit of the model took a word out of its slice when it started
the operation, so the slice could take the next word while the unit was still busy.
The model then found an FPDU end at the edge served before an edge message that the
tracker had sent before issuing the FPDU's order: the unit was busy with an earlier
FPDU end, the edge message waited in the tracker slice, the next order's FPDU end
entered the emptied end slice, and the unit, which takes an FPDU end first, served it
ahead of the message (864,632 states, one lane, no reset).

`cq_post` does not work that way. A slice keeps its word until the unit's operation
on it ends (`fe_ready` and `tk_ready` are `done` of the operation), so while the unit
serves an FPDU end the end slice is full and the next FPDU end waits in placement. When
the operation ends the slice is empty for a cycle, and the unit in IDLE finds only the
tracker's message. The model now serves each word in place, and the property holds.

## Sizes

The whole model, with connection 0 moving between the lanes, connection 1 on lane 0,
the sweep and the reset, did not finish within 300 s. Three configurations of the
same file, selected by the `-- config:` lines that `scripts/run_model.sh` applies, each
finish.

| Model | States | Time | Result |
|---|---|---|---|
| first version, slices emptied at the start of an operation, all in one run | over 30 M | stopped at 300 s | no result |
| same, one lane and one connection, no reset | 864,632 | 19 s, one thread | false counterexample (above) |
| words served in place, lanes and pool runs, before the merge (no bypass, no sweep) | 2.19 M and 4.28 M | 33 s and 66 s | pass |
| bypass added, pool run with every segment kind and re-create | 15.6 M | 257 s | no property failed, too close to the limit |
| pool run without segments below an island and re-creates | 4.59 M | 65 s | pass |
| sweep run with lane 0's completion unit free to take any time | over 22 M | stopped at 300 s | no result, also with the idle wait cut to 4 cycles |
| sweep run with that unit ending each operation in its first cycle (final) | 12.0 M | 140 s | pass |
| lanes run (final) | 10.8 M | 163 s | pass |

The environment's choices that act at a clock edge (the MPA unit ending an FPDU and
returning its done, the completion unit ending its operation) are parameters of the
clock rule, which removes the intermediate states between the rules and halved the
state count of the one-lane run.

## Planted faults

Each fault is a sed script in `model/faults` that switches one `BUG_` constant on,
and `scripts/model_faults.sh` requires the named run to fail.

| Fault | Run | Found by | States |
|---|---|---|---|
| `pipe_gate_closed_in_reset` (`BUG_R9`) | lanes | "state write in the first cycles after reset" | 3,870 |
| `pipe_read_while_busy` (`BUG_NO_HAZARD`) | lanes | read of an undefined field of the working copy | 2,645 |
| `pipe_epoch_before_generation` (`BUG_EPOCH_FIRST`) | lanes | "write-back with a stale generation" | 27,789 |
| `pipe_extend_skips_word_1` (`BUG_WB_STEP`) | lanes | "write-back of a word encoded before its last change" | 19,583 |
| `pipe_epoch_error_keeps_links` (`BUG_EPOCH_LINKS`) | pool | "island pool matches the links" | 263,104 |
| `pipe_free_head_after_pop` (`BUG_FREE_HEAD`) | pool | "free list holds a used record" | 111,208 |
| `pipe_df_free_without_slice` (`BUG_DF_SLICE`) | pool | "deferred store overflow" | 21,672 |
| `pipe_bypass_other_connection` (`BUG_BYPASS_CONN`) | pool | "host view of a live connection" | 148,444 |
| `pipe_sweep_ignores_peer_write` (`BUG_SWEEP_PEER`) | sweep | "port read data undefined" | 5,603 |

    MODEL_THREADS=3 bash scripts/model_faults.sh

ran all twelve faults of both models in 3 min 59 s, and each was found. The state
counts vary a little between runs with the thread schedule.

The fault of a read while the sequencer is busy is reported as a read of an undefined
field, because the new item overwrites the working copy of the one in the sequencer.

## Not checked

The model leaves out the entry's contents beyond generation, epoch, lane, error flag
and island links, the rules' pieces beyond one per segment, fragment islands with
their combine and verdict message, joins, parking and replay, the FIN, ECC errors
other than the all-zero entry at power-on and the uncorrectable word found after a
fast admission, the destroy's pool scan, read state, modify, receive-buffer records,
the acknowledge wait and the hold of the epoch advance. The completion unit of lane 1
ends every operation in its first cycle, and so does lane 0's in the sweep run. A
reset lasts one cycle. Segments below
an island and re-creates in place are left out of the pool and sweep runs. The
watchdog (3 cycles) stands in for a liveness property, so a lane that waits forever
on a done that the MPA unit never returns is not caught.

## Run on cac51bc

`make model` on a checkout of cac51bc (Rumur v2025.02.02 from Debian, `gcc -O2
-mcx16`), beside the out-of-context and full-length runs. The model files are
unchanged, so the runs give the same states; they do not hold the shared limit of
parked bytes and deferred entries or the other parking rules listed under "Not
checked".

    PASS tracker_pipe_lanes: 10774249 states, 30419266 rules fired in 48s. (48 s wall)
    PASS tracker_pipe_pool: 4591614 states, 13154930 rules fired in 20s. (20 s wall)
    PASS tracker_pipe_sweep: 12039734 states, 23724499 rules fired in 41s. (41 s wall)

Each of the thirteen planted faults of both models (`scripts/model_faults.sh`) was
found again.
