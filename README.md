# flagstaff-ddp

Pre-silicon FPGA prototype of an RDMA NIC's iWARP receive subsystem on an
LFE5U-85F-8BG381 (ECP5-85, speed grade 8, CABGA381). Two RGMII gigabit ports feed
64-bit lanes at 50 MHz that parse TCP/IPv4, look up one of 1,024 connections, track
out-of-order reassembly in a SECDED state SRAM, strip MPA markers, check CRC32c,
validate STags and place payload into an SDR SDRAM standing in for host memory. A USB
FIFO bridge (FT232H) carries registers, completions, SDRAM access and trace.

The subsystem is ASIC RTL in Verilog-2005. Every memory and clock gate is instanced
through a wrapper in `rtl/wrap` with an ASIC form (behavioral model) and an FPGA form
(DP16KD block RAM, clock enable), and the tests run in both forms. The shell carries
the core power-on reset on a DCCA global buffer, and keeps to seven clock nets so that
nextpnr-ecp5 has a fabric-capable global network left for it.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, data formats, rules, tables, clocks, resets, pins, budgets |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | records of model-checking, out-of-context and place-and-route runs |

## Build and test

The test command is

    make ci

which CI runs through `bash .ci/run`. It lints the RTL, runs the reference model's
own tests, every unit testbench and the top-level testbench in both wrapper forms,
synthesizes the whole design with `synth_ecp5`, packs it with `nextpnr-ecp5
--pack-only` for the device and applies the floorplan (`constr/floorplan.py`) to it, and
runs the planted-fault checks. It ends with a line `N passed, M failed`.

It needs yosys, nextpnr-ecp5, Icarus Verilog, Verilator and Python 3 on PATH. The
build folder is `build/`. Testbench builds are redone when the content of their inputs
or their build command changes, not their dates (`tb/common/stamp.mk`), and synthesis
likewise (`scripts/synth.sh`).

Outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi models of the tracker (installs nothing: needs `rumur` from Debian) |
| `make ooc` | out-of-context timing of each unit |
| `make pnr SEED=n` | full-device place and route on one seed, with the summary and a placement picture |
| `make pnr-seeds` | the committed seed and three others side by side, judged against the release rule by `scripts/pnr_release.py` |
| `make long` | full-length line-rate runs of the whole design in Verilator (`runs/long/`) |
| `make coverage` | line coverage of the RTL by the top-level cases in Verilator (`runs/coverage/`) |
| `make netlist` | the smoke test on the synthesized netlist: three cases side by side, or every case that reads no internal signal with `NETLIST_CASES=all` |
| `make release` | all of the above from a clean checkout |

## Status

Test results below come from commit cac51bc, whose clean checkout passed `make ci` (47
steps, 0 failed, 17 minutes on a 15-core machine with four place-and-route seeds
beside it; the longest steps were the fpga-form top level, 1,005 s, the asic-form top
level, 832 s, and synthesis, 773 s). Later commits change documents, run records and
the code of the case generator, which writes the same cases. The RTL and constraints
have not changed since cac51bc. The place-and-route
runs, the out-of-context runs, the model runs, the netlist smoke test, the full-length
runs, the four-state run and the coverage used checkouts of cac51bc. Timing
figures of units name their own run records in `runs/ooc/`, model runs are in
`runs/model/`, the parking-limit runs in `runs/latency/`, the full-length runs in
`runs/long/` and the coverage in `runs/coverage/`.

Met:

- Specification, interface description and design review table (`doc/`, rows to R78),
  with every format, rule, table, clock crossing and budget, the floorplan, and the
  open points at the end of the specification.
- Both Murphi models run to completion under five minutes (`make model`, records in
  `runs/model/`): the message model of one connection's rules under the marker
  reading (1.31 M states, 10 s, with the refusal of an extend of a parked island at
  DECIDE) and the pipeline model of the tracker, with its stepped read and write-back,
  bypass, state sweep, island free list and register slices, run in three
  configurations (10.8 M states in 48 s, 4.6 M in 20 s, 12.0 M in 41 s on a checkout
  of cac51bc). Each of thirteen planted faults is caught. The models were not changed
  for the tracker's later parking rules (the edge release ahead of a replay, the
  refusal at DECIDE, slots freed at a FIN, the counted parked bytes and their shared
  limit with the deferred entries), which they do not hold.
- Reference model and traffic generator with 91 tests of its own, among them the
  design review's zero-drop check of the single-segment delays and the lookup's
  capacity model (`ref/lookup_capacity.py`), and the case folders of `tests/cases`.
- The whole receive path at full size (both 64-bit lanes, 1,024 connections) and the
  shell, lint clean in both wrapper forms.
- The top-level testbench at the pins passes all 70 of its cases in both wrapper
  forms, with no listed miss. Among them: all 47 single-segment delays of the design
  review's worked Write and the delay of its segment 12 behind 13, each placed without
  a drop or a retransmission; minimum frames at line rate on both ports in
  random orders within the reordering depth (three seeds), FPDUs split over minimum
  frames, FPDUs that begin at a marker, a 66,040-byte Read Response whose CRC part
  passes 65,535 bytes, completions in order after the edge takes an island and replays
  a parked one, a refused extend of a parked island posted once, the replay cases of
  the latency budget (small Sends, two connections, a whole marked segment parked
  behind entries that write data, 18.68 µs, and the same with a located segment of 64
  entries behind it, cut by the shared limit to one deferred entry, 18.74 µs) timed
  against 20 µs, 259
  core soft resets, every tracker drop class, each clock domain's reset alone with an
  access in its first cycle, a long sdram soft reset with the SDRAM model's refresh
  check, usb soft resets that cut a drain and cut responses, PORT_ENABLE toggled in
  traffic, CQ_HEAD and CQ_TAIL, rx clock stops, PHY management, and a sweep of the
  registers, bridge commands and table-command results. Every completion entry is
  timed from the last byte of its frame at the pins against 20 µs. Every unit
  testbench passes in both forms; the tracker's keeps two listed rate misses (below).
- Lookup: a breadth-first relocating insert of up to three moves (`tb/unit/lookup`),
  2,354 LUT4 against its 3,000 (c55d03d).
- The SDRAM path: head queues beside the controller, refresh through an sdram soft
  reset of any length, and every write burst's addresses checked to be consecutive.
- Out-of-context timing of every unit against 67 MHz for the 50 MHz units (`make ooc`
  passes, seed 1, `runs/ooc/units_cac51bc.md`): tracker 71.6 MHz (71.8 and 72.0 on
  seeds 2 and 3), MPA unit 82.9, CRC pair 136.0, parser 102.1, lookup 82.7, placement
  91.5, completion posting 79.2, register block 105.9. Against 167 MHz for the 125 MHz
  units: receive MAC and frame FIFO 197.3, SDRAM path 168.9; USB engine with the trace
  buffer 127.2 against 80.
- Synthesis: 44,303 LUT4, 5,110 CCU2C, 208 TRELLIS_DPR16X4, 29,288 flip-flops and
  177 DP16KD, against the 47,500 LUTs and 129 block RAMs planned. Packing
  for the LFE5U-85F-8BG381 with every pin on its planned ball and I/O standard, and the
  floorplan applied to the packed design. No control output is unknown after reset in a
  four-state run (`make -C tb/top xcheck`) of this RTL, and a planted unknown output is
  caught.
- The place-and-route checks fail on a failing summary: `scripts/pnr_release.py`
  judges the release rule from the four seeds' summaries (CI shows five bad sets
  refused), `scripts/pnr.sh` takes the summary's own status, and the summary takes
  hold from nextpnr-ecp5's min-delay analysis and fails on a loaded net without
  routing. Every pin clock of the pin table is checked against the specification's
  clock table.
- Place and route of cac51bc (`make pnr-seeds` with the floorplan, static placer,
  router1, `PNR_TIMEOUT=9000`, `runs/pnr/full_design.md`, placement
  `runs/pnr/placement_cac51bc_seed1.png`): all four seeds routed, in 1,765 to 2,738 s
  of routing, with no hold violation, no loaded net without routing and every one of
  the 1,058 crossing nets inside its bound, and every bitstream packed. The release
  rule is met on the committed seed 1 and on seeds 3 and 4; seed 2 misses sdram.

  | Seed | core (50) | sdram (125) | rx0 (125) | rx1 (125) | usb (60) |
  |---|---|---|---|---|---|
  | 1 (committed) | 56.4 | 126.1 | 144.8 | 140.0 | 77.9 |
  | 2 | 55.9 | 115.0, missed | 148.6 | 131.1 | 79.7 |
  | 3 | 51.2 | 126.5 | 138.4 | 142.3 | 85.3 |
  | 4 | 55.8 | 130.2 | 149.0 | 128.3 | 82.0 |

  No ECO or hand patch was used, and none is kept in the tree.
- Full-length runs at line rate in Verilator on this RTL (`make long`,
  `runs/long/line_rate.md`): both ports at 125 MB/s of 1,500-byte frames (224.9 MB/s
  placed), minimum frames, small FPDUs (one every 9.3 cycles offered, 8.6 in the
  densest frame), parking and replay of the lane's limit under load, an SDRAM mix with
  host readback (79.8% of busy SDRAM cycles move a word) and the completion drain (2.33
  million entries a second), 2,000 or more frames a port each. All six pass with no
  unexpected drop; the worst entry is 13.27 µs (replay under load).
- Line coverage of this RTL by 70 top-level cases, 92.9% against 90%
  (`runs/coverage/line_coverage.md`).
- The smoke test on the synthesized netlist of this RTL (`make netlist`):
  `write_inorder`, `five_segment_reorder` and `r4_send_and_readreq_same_msn` match
  their memory image, completions and counters (804 s with three jobs).
- Planted faults: rows drawn by `scripts/mutate.py` (one in the LPF and one in a pin
  clock of the pin table), each caught, and planted faults for the top-level latency,
  dependency, trace, fence, state and rx-reset checks, the SDRAM burst rule, the lookup
  search, the floorplan, the release rule and the tracker unit test's run limit.

Open:

- Two tracker rate checks miss the 33 cycles a segment at an MPA latency of 18: a
  parked FPDU and the one before it swapped (39.2 cycles a segment) and two
  connections that alternate with FPDUs split in three (39.1). At the pins a swapped
  pair of 24-byte FPDUs in 82-byte frames takes 46.2 cycles a segment; the random
  minimum-frame orders pass, because they do not hold these patterns back to back.
- Area: the design synthesizes to 44,303 LUT4 and 5,110 CCU2C against the 47,500 LUTs
  planned, and 177 DP16KD against 129, and places in 58,693 logic cells. The tracker
  is 15,887 LUT4 and 1,404 CCU2C for both lanes out of context
  (`runs/ooc/units_cac51bc.md`) against its 7,000.

## Known issues

- Place and route margins: seed 2 of cac51bc misses sdram (115.0 MHz) on the SDRAM
  controller's reset copy, which cannot sit beside all of the controller's logic,
  spread along the SDRAM pins over about 55 rows (design review R62); the seeds that
  meet it do so by 1.1 to 5.2 MHz. The core clock fell from 62.0 to 65.2 MHz on the
  reset-copy trial to 51.2 to 56.4 MHz: its worst path runs from the completion unit's
  FPDU-end slice through `df_free` into the tracker's budget of the shared limit and on
  into the write-back encoder, a path between units that the out-of-context runs do
  not see. The usb clock came to 64.6 MHz on one seed of the trial (77.9 to 85.3 on
  cac51bc) on a path through the trace buffer's read enables across the die. None of
  these was changed after the final runs.
- Tracker rate: see Open. The tracker's list step subtractors, the encoder's input
  multiplexer and the decoder's word multiplexer (about 400 cells a lane each) cannot
  go without changing the state layout or the pipeline's cycles.
- Latency: the worst replay case found, a whole marked segment parked behind a
  segment of Read Responses that each write 4 bytes with the one deferred entry that
  the shared limit then allows released behind it, takes 18.74 µs (1.26 µs margin,
  `latency_replay_deferred_release`; 18.68 µs without the entry,
  `latency_replay_marked_data`; `runs/latency/parking_limit.md`). The weight of 3/8
  with which a marked part's bytes past 516 count, and the 14 bytes that a deferred
  entry counts, were set from those runs and the measured costs of an entry and a
  payload byte, not derived from a bound; not every payload mix was tried, and Sends
  with markers and holes closing on both lanes at once were not run. A sender whose
  markers disagree with its framing is argued, not run: its replay stops at the first
  disagreeing marker, so its entries also lie in one stretch.
- The shared limit makes a lane that holds many parked bytes cut the passes of its
  out-of-order segments early (`drop_defer_full`, with 870 counted bytes after one
  FPDU end), and the cut bytes wait for a retransmission. A piece that extends a fully
  parked island and holds a whole marker now always needs a free island record, and is
  dropped without one (`drop_isl_full`, `drop_pool_empty`); no case was built for
  that drop. A connection whose hole is never filled keeps its parked bytes, and with
  them part of the lane's limit, until FIN, RST, an error, teardown or a core reset,
  so it can starve parking for the other connections of its lane. A single-segment
  delay of a connection without markers is refused when the early segment's parked
  bytes exceed 896.
- The shorter flush made `latency_small_fpdus_line_rate` slower: its worst entry went
  from 7.66 to 8.69 µs (both forms; the old write path on the same RTL gives 7.66 µs).
  From the fourth frame on, each lane's Send waits 1.5 µs instead of 0.3 µs for the
  acknowledge of its last burst. A probe of the SDRAM jobs shows both lanes' scattered
  single-word writes still queued then, about 68 ns each: the idle flushes no longer
  stall the lane pass, so the lanes offer their writes faster than the SDRAM takes
  them and the backlog is left at the frame's end. It stays inside the small-FPDU
  budget of 11.1 µs, whose SDRAM row (0.3 µs) it exceeds; not looked into further.
- APPLY's meet tests use island values that CLASS registered. The tracker unit
  testbench asserts that no list step runs between the two for an extend, a locate or a
  fragment; the top-level testbench does not watch it.
- A FENCE written while a fence is busy is queued. The top-level case for it
  (`top_fence_again`) and the `df_free` assertion (`top_fence_defer_budget`) pass, but
  neither case reached the timing window of the faults they guard against, so they show
  no fault, not its absence.
- Marker reading: a marker at an FPDU's first byte is taken as part of that FPDU and
  its CRC, as a public protocol dissector reads it; the text of RFC 5044, sections 4.1 to
  4.4, was not at hand. Whether a later marker in such an FPDU counts FPDUPTR from the
  leading marker or from ULPDU_Length is open: we send the first and accept both, so a
  marker whose pointer is exactly 4 too small in such an FPDU is not caught. A marker
  65,536 bytes or more after its FPDU's start (possible with ULPDU_MAX) cannot carry
  the distance in FPDUPTR; the framer compares the pointer modulo 2^16, and the
  specification does not say what such a marker means.
- The reference model checks no FPDUPTR, only ULPDU_Length, so no top-level case
  compares a wrong marker pointer with a prediction. `framing_error_leading_marker`
  therefore pairs its wrong pointer with a wrong length, and the tracker unit test adds
  the pointer error's entry by hand.
- Trace: the format lists events that the RTL never emits (the spec says which), the
  tracing model gives no record for a segment that carries a FIN except an empty FIN
  dropped whole, and a segment that drops one piece and places another is recorded
  with either class.
- Counters without a top-level case that predicts them: `drop_ecc`, because an
  uncorrectable state entry cannot be made at the pins (the tracker unit test counts
  it, and no test shows that it frees the connection's parking slots), and
  `rx_no_fit`, `fault_lost` and `defer_lost`, which the reference model does not
  predict and the testbench requires to stay 0.
- The Murphi models do not hold the code 4 error, the `aborted` bit of an RST after a
  FIN, the slots freed at a FIN, the counted parked bytes or their shared limit with
  the deferred entries (the message model counts every parked cell against its own
  limit); the reference model, the unit test and the top-level cases cover them. The DECIDE test of an extend of a parked island stands
  for the park test only because the count never falls as a part grows, which the
  message model does not check for the count.
- A framer error raised in the same word as an order's budget cut is not reported.
- USB and completion drain: when the usb side holds no entry it reads ahead in the
  drain FIFO, and only the acknowledge's arrival at least two cycles before the next
  drain's first words keeps it from reading them before their mark; a late-resolving
  synchronizer could lose that race, and the drain would then run into its time
  limit. A core soft reset in the two cycles around a drain's answer leaves that
  drain running with no host waiting; its entries are lost at the next drain. A cut
  drain's unmoved entries stay in CQ_COUNT and CQ_HEAD until the next drain request
  or CQ_CLEAR.
- PORT_ENABLE: frames that arrive before the host first enables a port are held in the
  frame FIFO and processed when it is enabled. A tracker table command accepted before
  its lane is disabled for longer than the 65,535-cycle command limit ends with result
  15, and its late done can end a later tracker command on that lane early with the
  wrong status. A long sdram soft reset stalls both lanes, so at line rate the frame
  FIFOs fill and count `rx_no_fit`, and a host memory command then times out.
- The lookup's reset-in-insert sweep runs with both lanes idle, on one three-move
  layout and one refused layout. The failure bounds are estimates from the likeliest
  patterns, not an exhaustive count, and a set of tuples chosen to collide always
  defeats a fixed hash.
- The SDRAM arbiter's host write buffer output is not registered (4.26 ns clock to out);
  in one out-of-context run with the crossings held far away it set the sdram clock at
  156.7 MHz. The head queue depths are set in both `wr_cross` and `wr_head` and must
  match; too many credits is caught by an assertion, too few only shows as lower
  throughput.
- The full-length replay run's latency steps up part way through the run (mean of the
  first 100 entries 9.99 µs, of the last 100 13.14 µs) and stays there; the cause was
  not looked into.
- The full-length runs are in the asic form only; Verilator is two-state, so unknown
  values are checked in Icarus only. In Verilator the state check of the four cases
  that use it reports 0 words read where Icarus reports 8; the reads happen, the count
  is wrong, and the cause was not looked into.
- The SDRAM efficiency of the full-length runs is words per busy cycle; the pins cannot
  offer 350 MB/s, so the delivered bandwidth at saturation is not shown.
- The netlist smoke test: a netlist case takes 8 to 11 minutes here, so `make netlist`
  runs three cases. The other cases that can run there were not run on this netlist.
  The cases that read internal signals (`RTL_PROBES`: rx, tx and usb soft resets, rx
  clock stops) cannot run on the netlist, and there the deferred-store budget, ECC
  corrections, soft resets and latency are not checked (the log says so).
- Flow checks: a clock that nextpnr leaves out of its report is not noticed, only the
  four pin clocks are compared with the specification (not the PLL outputs, nor the
  summary's targets), the pin paragraph of the specification repeats the clock figures
  where no check reads them, and `scripts/check_pins.sh` is not a CI step (CI runs the
  same check through `scripts/check_constraints.sh`). Planted-fault row 4 plants in
  the generated LPF, where the regeneration diff catches any edit; row 6 plants in the
  pin table.
- Installed tool versions are not part of the content stamps of the builds.
- The I/O timing budgets of the SDRAM, the FT232H and the RGMII inputs use assumed
  figures, marked as such; nextpnr has no input-delay constraint, so the RGMII input
  capture is not timed.
- The PLL phase settings assume that CPHASE equal to the divider minus one is zero
  phase; this was not checked on hardware.
- In the FPGA form a clock gate passes the clock on and the gated logic holds through
  its enable; the ASIC form stops the clock. The forms were compared through the unit
  and top-level tests only.
- The parser still carries a frame time into the segment descriptor, which is now
  always zero since the frame FIFO's time memories were removed.
- The single-segment delays are run one Write a lane, each Write delaying every other
  position, so no two neighbouring segments are delayed at once. Delays of two or more
  segments in a row are covered only by the cases that name them.
