# Full-length runs at line rate

`make long` builds the top-level testbench with Verilator 5.046 in the asic wrapper form
only, under `tb/long/tb_long.v`, which instances `tb_top` and adds probes of the SDRAM
pins, the lanes' write crossings, the completion queue and the host drain. It generates
six runs with `tb/long/gen_long.py` into `build/long/runs` and runs them three at a time
with `tb/long/run_long.py`. Every run carries at least 2,000 frames a port at line rate
and is judged as a top-level case is: the SDRAM image, the completions and every drop
counter must equal the reference model's, every completion entry must be posted within
20 µs of the last byte of its frame at the pins, and the testbench and its models must
report no error. Each figure is then compared with the specification's (section
"Budgets"). The figures below are from commit 83c631a with the testbench edits of this
change, and `rtl/` is that of 83c631a.

## Making the build fit

The first attempt inlined every host task of `host_ops.vh` into one initial-block
coroutine. Verilator wrote a single C++ file of 1.5 GB, `verilator_bin` grew to 22 GB and
`cc1plus` to 18 GB before the machine stopped it. Every task of `host_ops.vh` now carries
`/*verilator no_inline_task*/`, and the build passes `-Wno-IMPURE`, the warning that such
a task uses module variables. The line register of the case readers is 256 characters,
inside Verilator's string limit.

The build then ran, but no case line was read. Verilator 5.046 takes the leading NUL
bytes of a packed string as characters in `$sscanf`, and returns -1 rather than the
count of conversions when the input ends before the format. `tb/long/patch_scanf.py`
copies the runtime's `verilated.cpp` into the build folder with those two places changed
to the reading of Icarus and IEEE 1800, and fails if either place is not found.

| Build of `tb_top` | First attempt | Now |
|---|---|---|
| generated C++ | one file of 1.5 GB | 12 MB |
| Verilator | 22 GB, stopped | 7 s, 97 MB |
| C++ compile, two jobs | 18 GB, stopped | 33 s, largest process 0.3 GB |

With these changes the 30 cases of the CI list run in the Verilator build in 51 s (three
at a time), against 384 s in Icarus. 28 pass, `r3_crc_split_offsets` misses
only its latency as listed, and `top_core_reset_wrap` fails (below).

## Runs

| Run | Traffic | Frames a port | Entries | Covers |
|---|---|---|---|---|
| `bulk` | 1,518-byte frames, 1,360 bytes of RDMA Write and a zero-length Send each | 2,000 | 4,000 | R15 |
| `min_frames` | minimum frames, 6-byte in-order segments of 24-byte FPDUs | 2,400 | 10 | Lane rate budget |
| `small_fpdus` | frames of 24-byte and of 20-byte tagged FPDUs in turn, each closed by a Send | 2,000 | 4,000 | R13, R14, R15 |
| `replay_under_load` | port 0: 340 rounds of `PARK_MAX_BYTES` parked bytes replayed behind a hole; port 1: small-FPDU frames | 2,040 and 2,000 | 2,340 | S6 |
| `sdram_mix` | port 0 bulk, port 1 scattered small FPDUs, host readback of 128 words in every poll | 2,000 | 4,000 | SDRAM budget |
| `completion_drain` | a 1,300-byte Write and four zero-length Sends a frame, queue held by the host, then drained | 2,000 | 16,000 | R12, drain rate budget |

The generator's parameters are at the top of `gen_long.py`. Each run of full frames is
sent in two halves of 1,000 frames with a host barrier between them, because the
testbench host stops waiting for its ports 25 ms after a barrier and 2,000 full frames
take 24.6 ms. The wire figures leave the pause at the barrier out.

## RTL of cac51bc

The runs were made again on the RTL of cac51bc (the shared limit of parked bytes and
deferred entries, the registered done fields of the tracker, the reset copies of the
sdram and rx blocks and the registered ready level of the SDRAM controller), from a
checkout of that commit. All six pass (`long: 6 runs, 0 failed or not caught in 473
s`, beside the out-of-context runs, the model runs and the four place-and-route seeds)
and the planted faults in `min_frames` are caught. No run parks and defers together
up to the shared limit. The figures are those of c048ea0 but for `sdram_mix`, whose
host readback moved 157,208 words where it moved 157,336 (156.0 MB/s delivered against
156.1); the readback follows the host's polls, and the cause of the difference was
not looked into:

| Run | Placed (MB/s) | SDRAM delivered (MB/s) | Words per busy SDRAM cycle | Refreshes (periods of 7.81 µs) | Worst latency (µs) |
|---|---|---|---|---|---|
| `bulk` | 224.9 | 224.5 | 98.5% | 3,154 (3,100) | 11.55 |
| `min_frames` | 2.9 | 3.9 | 31.9% | 210 (206) | 1.26 |
| `small_fpdus` | 19.4 | 19.4 | 26.3% | 3,171 (3,117) | 8.74 |
| `replay_under_load` | 88.3 | 88.1 | 70.4% | 3,187 (3,134) | 13.27 |
| `sdram_mix` | 130.6 | 156.0 | 79.8% | 3,188 (3,134) | 10.55 |
| `completion_drain` | 213.3 | 212.9 | 98.4% | 3,179 (3,125) | 11.49 |

`sdram_mix` read back its words in 1,387 reads, none wrong, and the drain moved 512
entries at 2.33 million a second.

## RTL of c048ea0

The runs were made again on the RTL of c048ea0 (parked parts counted against
`PARK_MAX_BYTES`, the shorter flush of the placement write path, the framer's CRC group
distance), from a checkout of da56a1a. `parked_round` is unchanged: a Send whose
parked bytes stay within 896, which now count less than 896 on its connection with
markers. All six pass (`make long`, 627 s with the four place-and-route seeds beside
it) and the planted faults in `min_frames` are caught.

| Run | Placed (MB/s) | SDRAM delivered (MB/s) | Words per busy SDRAM cycle | Refreshes (periods of 7.81 µs) | Worst latency (µs) |
|---|---|---|---|---|---|
| `bulk` | 224.9 | 224.5 | 98.5% | 3,154 (3,100) | 11.55 |
| `min_frames` | 2.9 | 3.9 | 31.9% | 210 (206) | 1.26 |
| `small_fpdus` | 19.4 | 19.4 | 26.3% | 3,171 (3,117) | 8.74 |
| `replay_under_load` | 88.3 | 88.1 | 70.4% | 3,187 (3,134) | 13.27 |
| `sdram_mix` | 130.6 | 156.1 | 79.8% | 3,188 (3,134) | 10.55 |
| `completion_drain` | 213.3 | 212.9 | 98.4% | 3,179 (3,125) | 11.49 |

The shorter flush moves the runs little, because their entries each follow a frame's
writes: the worst entry of `replay_under_load` went from 13.35 to 13.27 µs, and the
mean of its first and last 100 entries on port 0 is 9.91 and 13.09 µs, so the step
noted below is still there. `sdram_mix` read back 157,336 words over the bridge in
1,388 reads, none wrong, and the drain moved 512 entries at 2.33 million a second.

## RTL of c04791f

The runs were made again on commit c04791f (the lane's parked-byte limit of 896 bytes,
the 17-bit CRC parts, PORT_ENABLE holding frames, refresh through an sdram soft reset,
the drain and usb reset mends). `parked_round` in `gen_long.py` now parks the most
bytes a Send size can reach within `PARK_MAX_BYTES` (896 bytes a round, where a
run with the limit parked 2,048 before). All six pass (`long: 6 runs, 0 failed or not
caught in 118 s`, on a machine about four times faster than the earlier runs) and the
planted faults in `min_frames` are caught.

| Run | Placed (MB/s) | SDRAM delivered (MB/s) | Words per busy SDRAM cycle | Refreshes (periods of 7.81 µs) | Worst latency (µs) |
|---|---|---|---|---|---|
| `bulk` | 224.9 | 224.5 | 98.5% | 3,154 (3,100) | 11.55 |
| `min_frames` | 2.9 | 3.9 | 31.9% | 210 (206) | 1.32 |
| `small_fpdus` | 19.4 | 19.4 | 27.0% | 3,171 (3,117) | 8.75 |
| `replay_under_load` | 88.3 | 88.1 | 70.4% | 3,187 (3,134) | 13.35 |
| `sdram_mix` | 130.6 | 156.0 | 79.8% | 3,190 (3,136) | 10.55 |
| `completion_drain` | 213.3 | 212.9 | 98.4% | 3,179 (3,125) | 11.49 |

`small_fpdus` offers one FPDU every 9.3 cycles on average and 8.6 in the densest frame.
`sdram_mix` read back 157,336 words over the bridge in 1,388 reads, none wrong. The
drain moved 512 entries at 2.33 million a second. `replay_under_load` places less than
before because each round parks 896 bytes instead of 2,048; its worst entry is 13.35 µs,
and the mean of its first 100 entries on port 0 is 9.99 µs and of its last 100 13.14
µs, so the step noted below is still there, smaller.

## RTL of c55d03d

The runs were made again on commit 84a66f7, whose `rtl/` is that of c55d03d (the
tracker's registered island values and state bit placement, the lookup's list shifts,
the SDRAM head queues, the seven-clock shell and the rule fixes). All six pass (`long:
6 runs, 0 failed or not caught in 558 s`) and the planted faults in `min_frames` are
caught.

| Run | Placed (MB/s) | SDRAM delivered (MB/s) | Words per busy SDRAM cycle | Refreshes (periods of 7.81 µs) | Worst latency (µs) |
|---|---|---|---|---|---|
| `bulk` | 224.9 | 224.5 | 98.5% | 3,154 (3,100) | 11.55 |
| `min_frames` | 2.9 | 3.9 | 31.9% | 210 (206) | 1.32 |
| `small_fpdus` | 19.4 | 19.4 | 27.0% | 3,171 (3,117) | 8.79 |
| `replay_under_load` | 100.2 | 100.1 | 73.1% | 3,187 (3,134) | 19.34 |
| `sdram_mix` | 130.6 | 156.0 | 79.8% | 3,188 (3,134) | 10.53 |
| `completion_drain` | 213.3 | 212.9 | 98.4% | 3,179 (3,125) | 11.49 |

`small_fpdus` offers one FPDU every 9.3 cycles on average and 8.6 in the densest frame,
with the mean latency of the first and last 100 entries at 7.46 and 7.41 µs.
`sdram_mix` read back 157,336 words over the bridge in 1,388 reads, none wrong. The
drain moved 512 entries at 2.33 million a second. `replay_under_load` is again the
closest to the limit, 19.34 µs, 0.66 µs from it; the mean of its first 100 entries on
port 0 is 13.32 µs and of its last 100 19.11 µs, the step noted below.

## Earlier landing RTL

The runs were made again on commit fb989f0, whose `rtl/` is that of a470622 (the tracker
with its bypass and epoch sweep, the relocating lookup insert, the shell's registered
paths). All six pass (`long: 6 runs, 0 failed or not caught in 608 s`) and the planted
faults are caught.

| Run | Placed (MB/s) | SDRAM delivered (MB/s) | Words per busy SDRAM cycle | Refreshes (periods of 7.81 µs) | Worst latency (µs) |
|---|---|---|---|---|---|
| `bulk` | 224.9 | 224.5 | 98.4% | 3,154 (3,100) | 11.53 |
| `min_frames` | 2.9 | 3.9 | 32.0% | 210 (206) | 1.32 |
| `small_fpdus` | 19.4 | 19.4 | 26.0% | 3,170 (3,117) | 8.74 |
| `replay_under_load` | 100.2 | 100.1 | 69.2% | 3,187 (3,133) | 19.38 |
| `sdram_mix` | 130.6 | 156.1 | 77.6% | 3,187 (3,134) | 10.47 |
| `completion_drain` | 213.3 | 212.9 | 98.3% | 3,179 (3,125) | 11.47 |

`small_fpdus` still offers one FPDU every 9.3 cycles on average and 8.6 in the densest
frame, with the mean latency of the first and last 100 entries at 7.42 and 7.29 µs.
`sdram_mix` read back 157,548 words over the bridge, none wrong. The drain moved 512
entries at 2.34 million a second. `replay_under_load` is the closest to the limit,
19.38 µs, 0.62 µs from it, and its step from about 13 µs to 19 µs part way through the
run is still there. The sections below describe the first runs, on 83c631a.

## Figures

All six runs pass (`long: 6 runs, 0 failed or not caught in 478 s`, from a clean build
folder). Both ports carry 125.0 MB/s in every run, no frame is lost and no drop counter
moves.

| Run | Placed (MB/s) | SDRAM delivered (MB/s) | Words per busy SDRAM cycle | Refreshes (periods of 7.81 µs) | Worst latency (µs) |
|---|---|---|---|---|---|
| `bulk` | 224.9 | 224.5 | 98.4% | 3,154 (3,101) | 11.42 |
| `min_frames` | 2.9 | 3.9 | 32.0% | 210 (206) | 1.34 |
| `small_fpdus` | 19.4 | 19.4 | 30.6% | 3,171 (3,117) | 7.65 |
| `replay_under_load` | 100.2 | 100.1 | 69.2% | 3,187 (3,134) | 19.21 |
| `sdram_mix` | 130.6 | 153.0 | 77.0% | 3,189 (3,135) | 10.51 |
| `completion_drain` | 213.3 | 212.9 | 98.3% | 3,179 (3,125) | 11.36 |

Against the budgets:

- Lane rate. In `small_fpdus` each lane takes 131,000 FPDUs, one every 9.3 core cycles on
  average and one every 8.6 cycles in the densest frame of 20-byte FPDUs, against the
  8 cycles of the budget. The mean latency of the first and of the last 100 Send entries is
  7.18 and 7.17 µs on port 0, so no backlog builds up. A lane slower than the wire by 0.1
  cycle an FPDU would be 130 µs behind after 1,000 frames. `min_frames` keeps both
  lanes at one 64-byte frame every 672 ns for 2,400 frames with nothing lost.
- SDRAM. The pins cannot offer the SDRAM more than about 290 MB/s (both ports and the
  bridge), so 350 MB/s cannot be delivered in a run. `sdram_mix` delivers 153.0 MB/s,
  with 138,848 words read back over the bridge inside the traffic window (22.7 MB/s, of
  138,976 words in 1,226 reads, none wrong). While the controller had work (a job offered or a command other than NOP) it moved a
  word in 77.0% of the cycles, 385 MB/s at full load, against 70% and 350 MB/s. Bulk
  traffic moves 98.4%. The largest write-crossing backlog was 184 beats (bulk), and no
  lane was ever refused a beat.
- Completion drain rate. `completion_drain` posts 16,000 entries while the host holds
  the queue. The queue keeps 512 and counts 15,488 lost, as the model predicts, and
  every entry, lost ones too, is timed. The final drain moves the 512 entries at 2.34
  million a second against about 2.2 million, with the FT232H model holding off 10% of
  its cycles.
- Latency. The worst entry of every run is inside 20 µs. `replay_under_load` comes
  closest at 19.21 µs, 0.79 µs from the limit. Its first 84 rounds take 12.2 µs and
  every later round 19.0 to 19.2 µs, with no growth over the run. The cause of the step
  was not looked into.

The run script also runs `min_frames` with a changed word in the readback comparison, a
latency limit of 0.1 µs and one due line lost, and requires all three checks to fail
(`planted faults in min_frames: caught`).

## Failed or not checked

- `top_core_reset_wrap` fails in the Verilator build and passes in Icarus. Two
  `drop_conn_err` counts (11 against 13) and the sequence numbers of two completion
  entries of type 7 differ. The host fires a scenario event at its first poll after the due
  time, and polls every 2 µs between bridge transactions, so the last core soft reset
  lands 1.3 µs after its barrier in Icarus (402,642 ns) and 3.4 µs after it in
  Verilator (405,926 ns), where it meets other frames than the model expects. The case
  depends on the host's timing and not only on the pins.
- Verilator is two-state, so the testbench's unknown-output checks cannot fire in this
  build. They rest on the four-state Icarus runs.
- The FPGA wrapper form was not built in Verilator.
- A small-FPDU frame makes 59 write-dependency lines an entry, and the testbench keeps
  16,384, so the generator keeps the last three lines of each entry (8,000 of 120,000 in
  `sdram_mix`). The earlier bytes of each frame are compared in the final image only.
- The SDRAM efficiency figure is words per busy cycle, not delivered bandwidth at
  saturation, which the pins cannot reach.
- The drain rate is measured over one drain of 512 entries.
- Both ports use the testbench's own clock offsets (+50 and -80 ppm, drifting). Other
  alignments of the two ports, refresh and host bursts were not searched.
