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
the core power-on reset on a DCCA global buffer.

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
--pack-only` for the device, and runs the planted-fault checks. It ends with a line
`N passed, M failed`.

It needs yosys, nextpnr-ecp5, Icarus Verilog, Verilator and Python 3 on PATH. The
build folder is `build/`.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi models of the tracker (installs nothing: needs `rumur` from Debian) |
| `make ooc` | out-of-context timing of each unit |
| `make pnr SEED=n` | full-device place and route on one seed, with the summary and a placement picture |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make release` | all of the above from a clean checkout |

## Status

Test results below come from commit befa1ab, whose clean checkout passed `make ci`
(43 steps, 0 failed, about 13 minutes). Synthesis figures come from commit 13e0e48,
whose RTL is the same, and so do the routed
full-design figures (`runs/pnr/full_design.md`, which also keeps the runs of earlier
netlists). Timing figures of units name their own run records in
`runs/ooc/`, model runs are in `runs/model/`.

Met:

- Specification, interface description and design review table (`doc/`), with every
  format, rule, table, clock crossing and budget, and the open points at the end of the
  specification.
- Both Murphi models run to completion under five minutes (`make model`): the message
  model of one connection's rules (1.27 M states, 12 s) and the pipeline model of the
  tracker's read-modify-write (28.8 M states, 74 s). Their counterexamples are fixed in
  the rules, and the message model's are reference-model cases (`mc1` to `mc4`).
- Reference model and traffic generator with 66 tests of its own, and 30 case folders,
  among them those of review rows R1 to R5, R12, R13 and S1 to S6.
- The whole receive path at full size (both 64-bit lanes, 1,024 connections) and the
  shell, lint clean with `-Wall` in both wrapper forms.
- The top-level testbench at the pins passes 28 cases in both wrapper forms, with one
  listed miss: both ports with PHY models on drifting clocks, resegmented and reordered
  RDMA Writes with markers, the arrival orders of R2 and R5, the model's
  counterexamples, minimum frames at line rate, faults, core resets (fifteen in one
  case), an rx clock stop and an SDRAM reset in mid-traffic. It times every completion
  entry from the last byte of its frame at the pins; the worst passing case is 19.0 µs
  (replay under load) against the 20 µs limit. Every unit testbench passes in both
  forms; the tracker's keeps two listed misses (below).
- Out-of-context timing against 67 MHz for the 50 MHz units: MPA unit 74 to 76 MHz,
  CRC pair 128 to 134, tracker 68.4, parser 103 to 108, lookup 96 to 97, placement 90
  to 98, completion posting 78, register block 107. The receive MAC and frame FIFO
  meet 167 MHz for their 125 MHz clock, the USB engine 124 MHz against 80.
- Synthesis (13e0e48): 40,742 LUT4, 4,719 CCU2C, 208 TRELLIS_DPR16X4, 26,488 flip-flops
  and 172 DP16KD, against the 47,500 LUTs and 129 block RAMs planned. Packing for the
  LFE5U-85F-8BG381 with every pin on its planned ball and I/O standard; the smoke test
  passes on the synthesized netlist, and no control output is unknown after reset in a
  four-state run.
- Full-device place and route of the landing RTL routed to the end on the committed
  seed (1) in 4,047 s and the bitstream packed: usb 75.0 MHz against 60, worst
  estimated hold slack +0.55 ns, every one of 1,046 clock-crossing nets inside its
  bound. The netlist of 010dca7 also routed, on seed 4, with core 51.7 MHz.
- Planted faults: rows drawn by `scripts/mutate.py`, one in the constraints, each caught.

Open:

- On the routed committed seed, core (49.5 MHz against 50), sdram (124.2 against
  125), rx0 (124.97 against 125) and rx1 (107.0 against 125) miss, and seeds 2 to 4
  had not finished routing at landing, so the release rule for place and route is not
  met.
- The full-length Verilator runs at line rate are not written.
- Line coverage is not measured.

## Known issues

- Place and route takes over an hour of router1 a seed and not every seed finishes:
  of the landing RTL, seed 1 routed in 4,047 s and seeds 2 to 4 still had 18,000 to
  38,000 arcs left after 4,100 s; of 010dca7 only seed 4 of four routed, and router2
  stalls near 21,000 overused wires. Logic use is 64% of the device, and the tracker
  lanes are the densest region. The missed clocks are routing-dominated: the MPA
  framer (core, 16.1 of 20.2 ns routing), the SDRAM bank timers and the frame FIFO's
  no-fit and memory-enable logic (`runs/pnr/full_design.md`).
- Area: the placed design takes 53,945 logic cells (a carry cell counts two) against
  the 47,500 LUTs planned, and 172 DP16KD against 129; the tracker alone takes about
  16,100 logic cells against its 7,000 and is the largest overrun.
- `r3_crc_split_offsets` is a listed miss of the top-level test: lane 1 gets each
  64-byte FPDU as three minimum frames and needs seven work orders for them, so frames
  queue and its completion latency grows to 66.85 µs. The rules as written would still
  take about 2.9 µs against 2.4 µs of arrival.
- The latency derivation in the specification omits the lane's 4-byte write path
  drain; the measured bulk case is 11.3 µs against 7.7 µs derived, and the replay case
  19.0 µs against 17.4 µs, with 1 µs of margin. The worst alignment of both ports with
  refresh and host bursts has not been searched.
- The completion poster can still stall for up to 1,026 cycles when fifteen core soft
  resets fall within 2,048 idle cycles of the poster.
- A fence message that enters the poster's register slice just after an order's done
  can leave `df_free` one too high, so one deferred entry more than announced can be
  dropped and counted (read from the RTL, not simulated).
- A FENCE written while the lane's previous fence is still busy can read done when the
  previous one ends; `doc/interface.rst` tells the host to write it only while it reads
  0.
- Writes inside one SDRAM burst must have consecutive addresses, as the write-crossing
  format states; the write path takes bank and row from the burst's first beat, and no
  top-level check watches the rule.
- Tracker deviations from the rules: fragments and extends of fragment islands stop at
  the edge FPDU's CRC field and the rest is located as a new piece, so that CRC field
  can take a parking slot the rules would not use; a FIN at the edge is taken only when
  no islands exist; drop counters pulse at most once per segment; a framing-error entry
  carries the segment's sequence number rather than the FPDU start. An extend that
  reaches the next island, or an edge that reaches island 0, still takes more than the
  33-cycle segment budget.
- Tracker unit test, listed misses: `fin` (the testbench counts only post messages as
  the tracker's entries, the tracker sends a held FIN's entry as a defer message) and
  `deferral` (the MPA unit counts every FPDU end against the order's budget, the
  reference model only ends that make a deferred entry).
- The tracker pipeline model was not rerun after the tracker's read and write-back were
  stepped over four words; the specification lists the one read the model does not
  allow.
- A marker between two FPDUs is taken as covered by neither FPDU's CRC. That reading
  was not checked against the text of RFC 5044, and a public protocol dissector reads
  it the other way.
- The tracker counts SYN and RST drops in one class, so `drop_rst` always reads 0.
- Lookup inserts take the first free way; at half load 27 of 1,024 inserts fail and
  the host must move an entry. No relocating insert exists.
- The SDRAM path closes 167 MHz out of context on one seed of three (156.1 to 170.7).
- The I/O timing budgets of the SDRAM, the FT232H and the RGMII inputs use assumed
  figures, marked as such; nextpnr has no input-delay constraint, so the RGMII input
  capture is not timed.
- The MDIO engines are instanced but no register reaches them.
- The PLL phase settings assume that CPHASE equal to the divider minus one is zero
  phase; this was not checked on hardware.
- In the FPGA form a clock gate passes the clock on and the gated logic holds through
  its enable; the ASIC form stops the clock. The forms were compared through the unit
  and top-level tests only.
- Hold is checked by `scripts/pnr_summary.py` on direct register-to-register nets with
  an assumed 0.25 ns global skew, not by a full hold analysis, which nextpnr-ecp5 does
  not provide.
- The committed R5 case holds 6 of the 47 single-segment delay positions; the full set
  (`python3 ref/gen_cases.py --full`) has been run through the reference model only.
