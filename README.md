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
| `make netlist` | the smoke test on the synthesized netlist: three cases side by side, or the 44 cases that read no internal signal with `NETLIST_CASES=all` |
| `make release` | all of the above from a clean checkout |

## Status

Test results below come from commit f9bae5c, whose clean checkout passed `make ci` (45
steps, 0 failed, 17 minutes; two place-and-route runs shared the machine for its first
seven minutes; the longest steps were the fpga-form top level, 957 s, and synthesis,
706 s). Later commits change documents and run records only. The RTL and constraints have not
changed since c55d03d, whose netlist the place-and-route runs below used. Timing
figures of units name their own run records in `runs/ooc/`, model runs are in
`runs/model/`, the full-length runs in `runs/long/` and the coverage in
`runs/coverage/`.

Met:

- Specification, interface description and design review table (`doc/`, rows to R63),
  with every format, rule, table, clock crossing and budget, the floorplan, and the
  open points at the end of the specification.
- Both Murphi models run to completion under five minutes (`make model`, records in
  `runs/model/`): the message model of one connection's rules under the marker
  reading (1.33 M states, 16 s) and the pipeline model of the tracker, with its
  stepped read and write-back, bypass, state sweep, island free list and register
  slices, run in three configurations (10.8 M states in 163 s, 4.6 M in 65 s, 12.0 M in
  140 s). Each of twelve planted faults is caught. The tracker changes since then
  changed no stall, bypass or step, and the models were not run again.
- Reference model and traffic generator with 84 tests of its own, among them the
  lookup's capacity model (`ref/lookup_capacity.py`, which gives the failure bounds of
  the specification), and the case folders of `tests/cases`.
- The whole receive path at full size (both 64-bit lanes, 1,024 connections) and the
  shell, lint clean in both wrapper forms.
- The top-level testbench at the pins passes all 52 of its cases in both wrapper
  forms, with no listed miss. Among them: minimum frames at line rate on both ports in
  random orders within the reordering depth (three seeds), FPDUs split over minimum
  frames (`r3_crc_split_offsets`), FPDUs that begin at a marker, 259 core soft resets,
  every tracker drop class, the lookup and state generation drops with several
  segments after a code 4 error, an RST after a FIN, framing errors in a later FPDU of
  an order, island pool exhaustion, trace capture on every trigger kind, each clock
  domain's reset alone with an access in its first cycle, rx clock stops with a read
  of every used state entry, PHY management against an MDIO PHY model, a second FENCE
  while one is busy, and a sweep of the registers, bridge commands and table-command
  results. Every completion entry is timed from the last byte of its frame at the
  pins against 20 µs. Every unit testbench passes in both forms; the tracker's keeps
  two listed rate misses (below). `top_core_reset_wrap` now behaves alike in Icarus and
  Verilator.
- Lookup: a breadth-first relocating insert of up to three moves; 1,024 random tuples
  on twenty seeds, directed three-move and refused four-move inserts, and a core reset
  in every cycle of such inserts (`tb/unit/lookup`). 2,354 LUT4 against its 3,000.
- The SDRAM path: head queues beside the controller, so no path from a write crossing
  has logic after its first register; every write burst's addresses are checked to be
  consecutive in every test that builds the crossing.
- Out-of-context timing against 67 MHz for the 50 MHz units: tracker 74.4, 74.8 and
  71.3 MHz (2.25 to 2.30 routing passes per arc), MPA unit 72.2 (one seed, with the
  framing-error position), CRC pair 128 to 134, parser 103 to 108, lookup 79.0, 88.6
  and 94.5, placement 90 to 98, completion posting 75.4 and 79.0, register block 106.7.
  Against 167 MHz for the 125 MHz units: receive MAC and frame FIFO 197 to 202, SDRAM
  path 171.9, 172.2 and 168.6 (170.9, 175.6 and 164.7 with the crossings held in the
  middle of the die). USB engine with the trace buffer 116 to 128 against 80.
- Synthesis (c55d03d): 43,695 LUT4, 4,894 CCU2C, 208 TRELLIS_DPR16X4, 28,943 flip-
  flops and 177 DP16KD, against the 47,500 LUTs and 129 block RAMs planned. Packing
  for the LFE5U-85F-8BG381 with every pin on its planned ball and I/O standard, and the
  floorplan applied to the packed design. No control output is unknown after reset in a
  four-state run (`make -C tb/top xcheck`) of this RTL.
- The place-and-route summary takes hold from nextpnr-ecp5's own min-delay analysis of
  the routed design and fails when it cannot tell that the analysis ran, and it fails
  when a net with a load has no routing (shown on nextpnr itself with eight clocks and
  a buffered reset).
- Full-length runs at line rate in Verilator on this RTL (`make long`,
  `runs/long/line_rate.md`): both ports at 125 MB/s of 1,500-byte frames (224.9 MB/s
  placed), minimum frames, small FPDUs (one every 9.3 cycles offered, 8.6 in the
  densest frame), parking and replay under load, an SDRAM mix with host readback (79.8%
  of busy SDRAM cycles move a word) and the completion drain (2.33 million entries a
  second), 2,000 or more frames a port each. All six pass with no unexpected drop; the
  worst entry is 19.34 µs (replay under load).
- Line coverage of this RTL by the top-level cases, 92.7% against 90%
  (`runs/coverage/line_coverage.md`).
- The smoke test on the synthesized netlist of this RTL (`make netlist`, from the
  synthesis that CI packs): `write_inorder`, `five_segment_reorder` and
  `r4_send_and_readreq_same_msn` match their memory image, completions and counters.
- Planted faults: rows drawn by `scripts/mutate.py`, one in the constraints, each caught,
  and planted faults for the top-level latency, dependency, trace, fence, state and
  rx-reset checks, the SDRAM burst rule, the lookup search, the floorplan and the
  tracker unit test's run limit.

Open:

- Place and route of the landing RTL (c55d03d, `make pnr-seeds` with the floorplan,
  static placer, router1, `runs/pnr/full_design.md`): seed 2 routed in 3,914 s and seed
  3 in 7,226 s, 26 s over the two hours. Both meet core (56.5 and 63.3 MHz) and usb
  (85.0 and 83.8) and miss sdram (108.3 and 104.7), rx0 (124.1 and 118.3) and rx1
  (120.5 and 108.9), on domain reset nets and the frame FIFOs' abort nets placed across
  the die. Both show no hold violation, no loaded net without routing and every crossing
  net inside its bound, and both bitstreams packed. Seeds 1 (the committed seed) and 4
  had 14,990 and 14,832 arcs left after two hours of routing. The release rule (every
  clock on the committed seed and on one other, all four seeds routed within two hours)
  is not met.
- Two tracker rate checks miss the 33 cycles a segment at an MPA latency of 18: a
  parked FPDU and the one before it swapped (39.2 cycles a segment) and two
  connections that alternate with FPDUs split in three (39.1). At the pins the random
  minimum-frame orders pass, because they do not hold these patterns back to back.
- Area: the design synthesizes to 43,695 LUT4 and 4,894 CCU2C against the 47,500 LUTs
  planned and places in 57,491 logic cells (69% of the device, a carry cell counting
  two), and 177 DP16KD against 129. The tracker is 17,614 logic cells
  against its 7,000 (`runs/ooc/tracker.md`).

## Known issues

- Place and route: one seed of four routed within two hours and a second 26 s after,
  and both miss the sdram and rx clocks (above). Every routed image before this change
  had no core power-on reset, because nextpnr left the reset's global net without a
  wire; the summary now fails on that. The sdram misses come from the domain's soft
  reset synchronizer placed 59 and 71 rows from the controller, the rx misses from
  rx1's power-on reset synchronizer and the frame FIFOs' abort nets placed across the
  die, frame FIFO 0's memory split between two block RAM rows once the floorplan took
  the middle row (design review R62, R63). A register of each domain reset beside its
  logic, and frame FIFO blocks fixed next to their pins, are the next fixes; neither is
  in the landing RTL, which is the one routed. Seeds 1 and 4 stalled near 15,000 arcs
  in the tracker's densest blocks.
- Tracker rate: see Open. The tracker is 15,196 LUT4 and 1,209 CCU2C for both lanes
  (17,614 logic cells, `runs/ooc/tracker.md`) against its 7,000-LUT row. The
  restructure of this change cut 553 cells and brought its routing passes per arc out
  of context from 2.68-3.03 to 2.25-2.30; the list step's subtractors, the encoder's
  input multiplexer and the decoder's word multiplexer (about 400 cells a lane each)
  cannot go without changing the state layout or the pipeline's cycles.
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
  marker whose pointer is exactly 4 too small in such an FPDU is not caught.
- The trace record format lists events that the RTL never emits; the spec says which.
- Counters without a top-level case that predicts them: `drop_ecc`, because an
  uncorrectable state entry cannot be made at the pins (the tracker unit test counts
  it), and `rx_no_fit`, `fault_lost` and `defer_lost`, which the reference model does
  not predict and the testbench requires to stay 0.
- The Murphi models do not hold the code 4 error (the pipeline model has two
  generations, so every mismatch is an older one) or the `aborted` bit of an RST after
  a FIN; the reference model, the unit test and the top-level cases cover both.
- A framer error raised in the same word as an order's budget cut is not reported.
- The lookup's reset-in-insert sweep runs with both lanes idle, on one three-move
  layout and one refused layout. The failure bounds are estimates from the likeliest
  patterns, not an exhaustive count, and a set of tuples chosen to collide always
  defeats a fixed hash.
- The SDRAM arbiter's host write buffer output is not registered (4.26 ns clock to out);
  in one out-of-context run with the crossings held far away it set the sdram clock at
  156.7 MHz. The head queue depths are set in both `wr_cross` and `wr_head` and must
  match; too many credits is caught by an assertion, too few only shows as lower
  throughput.
- The replay run's latency steps from about 13 µs to 19 µs part way through the run and
  stays there; the cause was not looked into. Its margin is 0.62 µs.
- The full-length runs are in the asic form only; Verilator is two-state, so unknown
  values are checked in Icarus only. In Verilator the state check of the four cases
  that use it reports 0 words read where Icarus reports 8; the reads happen, the count
  is wrong, and the cause was not looked into.
- The SDRAM efficiency of the full-length runs is words per busy cycle; the pins cannot
  offer 350 MB/s, so the delivered bandwidth at saturation is not shown.
- The netlist smoke test: a netlist case takes 13 to 28 minutes here, so `make netlist`
  runs three cases. They pass on the netlist of the landing RTL (1,272 s with three
  jobs); the other 41 cases that can run there were not run on it. The six cases that read internal signals
  (`RTL_PROBES`: rx, tx and usb soft resets, rx clock stops) cannot run on the netlist,
  and there the deferred-store budget, ECC corrections, soft resets and latency are not
  checked (the log says so).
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
- The committed R5 case holds 6 of the 47 single-segment delay positions; the full set
  (`python3 ref/gen_cases.py --full`) has been run through the reference model only.
