# Full-design place and route

Every run here is `make pnr-seeds` (scripts/pnr_seeds.sh and scripts/pnr.sh): yosys
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer
static` with router1, no allow-fail option, seeds 1 to 4 side by side on one core each.
The summary lines below come from scripts/pnr_summary.py on the run's own report.
From commit f0374a4 on, `--pre-place constr/floorplan.py` fixes the tracker's state SRAM
and island pool blocks (below).

## RTL of cac51bc

The RTL of cac51bc adds to the reset-copy trial the shared limit of parked bytes and
deferred entries in the tracker (with its done fields registered) and the SDRAM
controller's registered ready level. Its netlist has 44,303 LUT4, 5,110 CCU2C, 29,288
flip-flops and 177 DP16KD and places in 58,693 logic cells. `make pnr-seeds` from a
checkout of cac51bc, `PNR_TIMEOUT=9000`, beside the clean-checkout CI for its first 17
minutes and then the out-of-context, model, full-length, coverage and netlist runs.

| Seed | Wall time (routing) | core (50) | sdram (125) | rx0 (125) | rx1 (125) | usb (60) | Release rule |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 2,541 s (2,027 s) | 56.4 | 126.1 | 144.8 | 140.0 | 77.9 | met |
| 2 | 2,876 s (2,391 s) | 55.9 | 115.0 | 148.6 | 131.1 | 79.7 | not met |
| 3 | 3,153 s (2,738 s) | 51.2 | 126.5 | 138.4 | 142.3 | 85.3 | met |
| 4 | 2,221 s (1,765 s) | 55.8 | 130.2 | 149.0 | 128.3 | 82.0 | met |

Every seed routed with no hold violation, no loaded net without routing and all 1,058
crossing nets inside their bounds (worst 6.42 ns of 8.0 on seed 2), and every bitstream
packed. The release rule is met, and `make pnr-seeds` passes:

    release rule met: committed seed 1 and seeds 3, 4

Seed 2 misses sdram on the controller's reset copy. The controller's logic lies along
the SDRAM pins over about 55 rows (its copy's loads run from row 38 to row 93), so one
copy cannot sit beside all of it, and the placer left it at row 42:

    Info:   clk-to-q  0.40  0.40 Source u_rst_sdram.srst_TRELLIS_FF_DI_1.Q
    Info:    routing  2.13  2.52 Net u_arbiter.pick_host_..._Q[2] (123,42) -> (123,81)
    Info: 2.19 ns logic, 6.50 ns routing

A copy for each part of the controller, or the reset taken out of the command choice,
is the next step; neither was made, because the rule is met and either would change
what was routed here.

The core clock came to 51.2 to 56.4 MHz, against 62.0 to 65.2 on the trial. Its worst
path now starts at the completion unit's FPDU-end register slice, runs through the
free count of the deferred store (`df_free`) into the tracker's budget of the shared
limit (the FIN hold test and the order budget) and on into the write-back encoder's
inputs. It crosses from one unit into another, so the out-of-context runs do not see
it. On seed 3:

    Info:   clk-to-q  0.40  0.40 Source u_subsystem.g_lane[0].s_fe_tagged_TRELLIS_FF_Q.Q
    Info:    routing  2.11  8.99 Net u_subsystem.u_tracker.g_lane[0].u_lane.fin_at_top_..._CCU2C_...
    Info: 4.09 ns logic, 15.45 ns routing

Placement of seed 1 is `placement_cac51bc_seed1.png`.

## Reset copies, RTL of c518870

A trial of the fixes of R62 and R63 on the RTL of c048ea0, before the tracker changes
of the shared limit: each block of the sdram, rx0 and rx1 domains takes its resets from
a register copy of its own (`rst_copy`), and the soft-reset synchronizers are cleared
by the raw power-on reset. Its netlist has 44,051 LUT4, 29,039 flip-flops and 177
DP16KD and places in 58,245 logic cells. `make pnr-seeds`, `PNR_TIMEOUT=9000`, beside
out-of-context runs, top-level runs and a clean-checkout CI.

| Seed | Wall time (routing) | core (50) | sdram (125) | rx0 (125) | rx1 (125) | usb (60) | Release rule |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 2,084 s (1,718 s) | 62.0 | 128.2 | 159.7 | 136.0 | 64.6 | met |
| 2 | 1,840 s (1,513 s) | 65.2 | 133.4 | 148.1 | 138.2 | 78.5 | met |
| 3 | 2,638 s (2,254 s) | 62.2 | 128.1 | 131.9 | 146.3 | 73.2 | met |
| 4 | 2,054 s (1,703 s) | 64.6 | 122.0 | 159.2 | 136.1 | 69.2 | not met |

Every seed routed with no hold violation, no loaded net without routing and all 1,224
crossing nets inside their bounds (worst 6.13 ns of 8.0 on seed 3). The rx clocks gained
12 to 48 MHz, and routing took 1,513 to 2,254 s against 2,114 to 7,063 s on c048ea0.
`scripts/pnr_release.py` found the rule met on the committed seed and seeds 2 and 3.
The rx paths left are short nets at the pins and the frame FIFO's own counters, for
example on seed 1:

    Info:    routing  3.23  3.62 Net g_rx[1].u_fifo.abort_..._Q[1] (6,85) -> (40,59)
    Info:    routing  3.55  7.36 Net g_rx[1].u_fifo.drop_no_fit (40,59) -> (98,40)
    Info: 0.57 ns logic, 6.78 ns routing

Seed 4 missed sdram (122.0 MHz) on the controller's reset copy, which the placer left
beside the generator 40 rows from the controller, with the command logic behind it:

    Info:   clk-to-q  0.40  0.40 Source u_rst_sdram.srst_TRELLIS_FF_DI_1.Q
    Info:    routing  2.17  2.57 Net u_arbiter.pick_host_..._Q[2] (121,39) -> (121,79)
    Info: 2.02 ns logic, 6.18 ns routing

Among that copy's loads was the gate of the controller's ready level, which crossed
combinationally into the core domain's synchronizer in the register block; the level
is now registered inside the controller (1c32cc5), so the copy's loads are the
controller's alone. The usb clock came to 64.6 MHz on seed 1 on a path from the bridge
engine through the trace buffer's read enables across the die and back (5.09 and
5.14 ns nets), which had met at 81.6 to 90.1 MHz on c048ea0; it was not changed.
Placement of seed 1 is `placement_c518870_seed1.png`.

## RTL of c048ea0

The RTL of c048ea0 (run from a checkout of e77eee3) adds the counted parked bytes of
the tracker, the shorter flush of the placement write path and the framer's CRC group
distance to c04791f, and none of the timing fixes proposed under R62 and R63. Its
netlist has 43,947 LUT4, 4,939 CCU2C, 29,025 flip-flops and 177 DP16KD and places in
58,155 logic cells. `make pnr-seeds` ran with `PNR_TIMEOUT=8400`. Its synthesis shared
the machine with the clean-checkout CI (load about 40), and its routing with the
out-of-context runs, `make long`, `make coverage`, the netlist smoke test and a second
clean-checkout CI.

| Seed | Wall time (routing) | core (50) | sdram (125) | rx0 (125) | rx1 (125) | usb (60) | Release rule |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 7,524 s (7,063 s) | 61.7 | 127.6 | 111.6 | 110.9 | 81.6 | not met |
| 2 | 3,351 s (2,948 s) | 64.4 | 105.4 | 115.7 | 124.3 | 90.1 | not met |
| 3 | 8,400 s, stopped | | | | | | not routed: 15,367 arcs over capacity after 7,900 s of routing |
| 4 | 2,568 s (2,114 s) | 63.4 | 125.2 | 124.5 | 115.3 | 83.4 | not met |

Seeds 1, 2 and 4 routed with no hold violation, no loaded net without routing and all
1,060 crossing nets inside their bounds (worst 5.98 ns of 8.0 on seed 4), and their
bitstreams packed. Seed 3 had not routed when `PNR_TIMEOUT` stopped it, and its summary
fails for want of a report. Routing took far longer than on c04791f (960 to 2,051 s):
seed 1's overused arcs fell only from about 24,000 to 15,000 between 4,100 and
6,300 s of routing, and then to none by 7,063 s. No
seed meets every clock, so the release rule is not met, and `make pnr-seeds` says so
and fails:

    seed 3: NOT MET
      line 1 not understood: missing build/pnr/seed3/report.json
    release rule NOT MET: the committed seed 1 does not meet it

The misses have the causes of R62 and R63, as on c04791f. On seed 2 the sdram path
starts at the domain's soft reset synchronizer, rx0's at its soft reset synchronizer
through the frame FIFO's abort net across the die, and rx1's at its power-on reset
synchronizer:

    Info:   clk-to-q  0.40  0.40 Source u_rst_sdram.srst_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.49 Source u_sdram.g_bank[2].act_next_LUT4_Z_2_B_TRELLIS_FF_Q.DI
    Info: 2.02 ns logic, 7.47 ns routing
    Info:   clk-to-q  0.40  0.40 Source u_rst_rx0.u_soft.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_DI.Q
    Info:    routing  5.56  5.96 Net g_rx[0].u_fifo.abort_LUT4_Z_D[0] (84,5) -> (6,61)
    Info: 1.29 ns logic, 7.35 ns routing
    Info:   clk-to-q  0.40  0.40 Source u_rst_rx1.por_sync_TRELLIS_FF_DI.Q
    Info:      setup  0.29  8.05 Source u_rst_rx1.u_soft.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_DI.LSR
    Info: 0.86 ns logic, 7.18 ns routing

Seed 1 meets sdram (127.6) and misses rx0 and rx1 on the same two paths (7.66 and
8.15 ns of routing). On seed 4 sdram is met (125.2) and rx0 misses by 0.5 MHz on the same abort net
(5.72 ns from (84,5) to (7,60)), and rx1 by 9.7 MHz on its power-on reset synchronizer
(3.18 ns to (31,45), then 4.63 ns to (94,85)). The core clock reaches 61.7 to 64.4 MHz,
with the tracker's encoder input at the end of its critical path on seeds 2 and 4. Placement of seed 4
is `placement_c048ea0_seed4.png`.

## RTL of c04791f

The RTL of c04791f carries the mends of the defects found at the pins (edge release
before a replay, refusal of an extend of a parked island at DECIDE, 17-bit CRC parts,
the drain and usb reset mends with the usb pins idle from a reset's first cycle,
PORT_ENABLE holding frames, refresh through an sdram soft reset, CQ_HEAD and CQ_TAIL,
the lane's parked-byte limit of 896) and none of the timing fixes proposed under R62
and R63, so the floorplan and the shell's reset and abort nets are those of c55d03d.
Its netlist has 43,930 LUT4, 4,939 CCU2C, 28,975 flip-flops and 177 DP16KD and places in
57,848 logic cells. `make pnr-seeds` ran with `PNR_TIMEOUT=8400` on a machine of 15
cores, with the clean-checkout CI, `make long`, `make coverage` and the netlist smoke
test beside it for its first 40 minutes (load about 7). The machine is faster than the
one of the earlier runs, so the times are not comparable with theirs.

| Seed | Wall time (routing) | core (50) | sdram (125) | rx0 (125) | rx1 (125) | usb (60) | Release rule |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,926 s (1,656 s) | 59.3 | 119.3 | 117.9 | 121.0 | 81.9 | not met |
| 2 | 1,503 s (1,189 s) | 59.2 | 116.5 | 114.6 | 120.9 | 76.9 | not met |
| 3 | 2,323 s (2,051 s) | 61.2 | 95.9 | 118.4 | 118.8 | 85.4 | not met |
| 4 | 1,296 s (960 s) | 58.1 | 128.1 | 147.6 | 135.9 | 76.2 | met |

Every seed routed, with no hold violation, no loaded net without routing and all 1,218
crossing nets inside their bounds (worst 7.14 ns of 8.0 on seed 3), and every bitstream
packed. Seed 4 meets every clock. The committed seed does not, so the release rule is
not met, and `make pnr-seeds` says so and fails:

    seed 4: met
      $glbnet$clk_core                                58.1 MHz of  50.0
      $glbnet$clk_sdram                              128.1 MHz of 125.0
      $glbnet$phy0_rxc$TRELLIS_IO_IN                 147.6 MHz of 125.0
      $glbnet$phy1_rxc$TRELLIS_IO_IN                 135.9 MHz of 125.0
      $glbnet$usb_clk$TRELLIS_IO_IN                   76.2 MHz of  60.0
    release rule NOT MET: the committed seed 1 does not meet it

The misses have the causes of R62 and R63 on every seed that misses. The sdram path
starts at the domain's soft reset synchronizer, placed 53 to 67 rows from the
controller; rx0's at the frame FIFO's abort, a 5.2 to 5.5 ns net across the die; rx1's
at its power-on reset synchronizer or its frame FIFO's abort. From seed 1:

    Info:   clk-to-q  0.40  0.40 Source u_rst_sdram.srst_TRELLIS_FF_Q.Q
    Info:    routing  3.35  3.75 Net srst_sdram (121,21) -> (123,84)
    Info: 1.84 ns logic, 6.55 ns routing
    Info:   clk-to-q  0.40  0.40 Source g_rx[0].u_fifo.commit_..._TRELLIS_FF_Q.Q
    Info:    routing  5.50  5.89 Net g_rx[0].u_fifo.abort_LUT4_Z_D[0] (83,9) -> (8,57)
    Info: 1.29 ns logic, 7.19 ns routing
    Info:   clk-to-q  0.40  0.40 Source u_rst_rx1.por_sync_TRELLIS_FF_DI.Q
    Info:    routing  2.88  3.28 Net u_rst_rx1.por_sync_TRELLIS_FF_DI_Q (94,20) -> (43,33)
    Info: 0.86 ns logic, 7.40 ns routing

Every seed routed, in 960 to 2,051 s of routing; on c55d03d, on the slower machine,
two of four had not routed in two hours. The core clock is 58 to 61 MHz, with the MPA
unit's FPDU start now three 32-bit additions in one cycle. Placement of seed 1 is
`placement_c04791f_seed1.png`.

## RTL of c55d03d

The RTL of c55d03d adds the seven-clock shell, the SDRAM head queues, the tracker's
registered island values and state bit placement, the lookup's list shifts and the rule
fixes; the floorplan fixes the tracker's 50 shared blocks in row 46. Its netlist has
43,695 LUT4, 4,894 CCU2C, 28,943 flip-flops and 177 DP16KD, and places in 57,491 logic
cells (69%). `make pnr-seeds` ran with `PNR_TIMEOUT=8400`, so that each seed had two
hours of routing after its placement of about ten minutes. For its first 20 minutes of
routing the machine also ran the clean-checkout CI (load average 27 on 15 cores), and
later `make long`, `make coverage` and the netlist smoke test (load about 7).

| Seed | Routing | core (50) | sdram (125) | rx0 (125) | rx1 (125) | usb (60) |
|---|---|---|---|---|---|---|
| 1 | 14,990 arcs left after 7,154 s, not routed in two hours | | | | | |
| 2 | routed in 3,914 s | 56.5 | 108.3 | 124.1 | 120.5 | 85.0 |
| 3 | routed in 7,226 s, 26 s over two hours | 63.3 | 104.7 | 118.3 | 108.9 | 83.8 |
| 4 | 14,832 arcs left after 7,175 s, not routed in two hours | | | | | |

Arcs left during routing (router1's own count), against the same points of 285a0b3:

| Seed | 1,800 s | 3,500 s | 5,300 s | 7,200 s | 285a0b3 at 1,800 s |
|---|---|---|---|---|---|
| 1 | 77,593 (1,607 s) | 28,810 | 19,191 | 14,990 | 19,542 |
| 2 | 40,069 (1,616 s) | 14,719 | routed | routed | 139,978 |
| 3 | 73,681 (1,608 s) | 24,153 | 19,012 | 3,203 (7,196 s), routed at 7,226 s | 99,368 |
| 4 | 71,477 (1,610 s) | 28,408 | 18,641 | 14,832 | 44,636 |

Seed 2, which had 90,395 arcs left after 5,769 s on 285a0b3, routed in 3,914 s. Seeds
1, 3 and 4 each came within about 19,000 arcs by 5,300 s and then cleared a few
thousand arcs in each further ten minutes; seed 3 cleared its last 3,203 in 30 s and
finished 26 s after the two hours. Seeds 1 and 4 were stopped by the run's time limit
after 7,786 and 7,838 s of routing with 14,993 and 14,833 arcs left, a few dozen fewer
than at two hours.
The times are not comparable with those of 285a0b3, whose seeds ran on a quieter
machine. The release rule is not met: one seed of four routed within two hours (seed
3 a little after), and both routed seeds miss the sdram and rx clocks. Seed 1, the
committed seed, did not route.

From the summary of seed 2:

    Clocks
      clock                                            target   achieved result
      $glbnet$clk_core                                   50.0       56.5 met
      $glbnet$clk_sdram                                 125.0      108.3 MISSED
      $glbnet$phy0_rxc$TRELLIS_IO_IN                    125.0      124.1 MISSED
      $glbnet$phy1_rxc$TRELLIS_IO_IN                    125.0      120.5 MISSED
      $glbnet$usb_clk$TRELLIS_IO_IN                      60.0       85.0 met
    Hold (nextpnr-ecp5 min-delay analysis of the routed design)
      0 violations
    Routing of loaded nets
      0 nets without routing
    Clock-crossing nets: 1008, each bounded by the faster clock's period
       5.510 ns of  8.0  u_sdram.a_next_..._Z[8] (usb -> sdram)

| Clock | Worst path | Logic | Routing |
|---|---|---|---|
| core, 56.5 MHz | rx0 speed bridge into parser 0's payload length | 3.35 ns | 14.34 ns |
| sdram, 108.3 MHz | the sdram domain's soft reset (`srst_sdram`, tile 122,21) across 59 rows into the controller's next-command logic (tile 124,80), then seven LUTs | 2.02 ns | 7.22 ns, 3.30 ns of it the reset net |
| rx1, 120.5 MHz | frame FIFO 1's abort, from its control at the left edge (3,81) to cells at (64,60) and (97,31) | 0.75 ns | 7.55 ns |
| rx0, 124.1 MHz | frame FIFO 0's abort, a 5.27 ns net from (85,5) to (6,50) | 1.12 ns | 6.94 ns |
| usb, 85.0 MHz | bridge argument register across the top edge and back | 1.75 ns | 10.01 ns |

Seed 3 misses the same clocks on the same kind of path: sdram 104.7 MHz from
`srst_sdram` (3.52 ns from 123,9 to 123,80), rx1 108.9 MHz from rx1's power-on reset
synchronizer (`u_rst_rx1.por_sync`, placed at 91,5, a 6.30 ns net to 4,89), and rx0
118.3 MHz from frame FIFO 0's abort (a 4.80 ns net); core 63.3 and usb 83.8 MHz meet.
Its hold and routing checks are clean and its bitstream packed.

The sdram misses come from the domain's soft reset, whose synchronizer the placer put
59 and 71 rows from the controller; a register of the reset beside the controller is
the fix. The domain resets of `top.v` are not tied to the logic they reset, and the
same holds for rx1's power-on reset on seed 3.
The head queues removed the crossing path that missed on 285a0b3: no path from a
crossing reaches the controller's logic. The rx misses come from the frame FIFOs'
abort nets, which reach cells placed across the die (loads at 64,60 and 97,31 for
FIFO 1). FIFO 0's data memory was split between rows 22 and 70, because row 46, the
nearest to its pins after row 22, now holds the tracker's blocks. Fixing the frame
FIFOs' blocks next to their pins in the floorplan, or registering the abort ahead of
its loads, is the next step. Neither change was made, because both change what was
routed here.

The bounding-box estimate of the routed seed-2 placement gives a half perimeter of
516,185 and a p99 block of 200.6 (peak 227.4 at 52,44 on the fixed row), against
607,886 and 253.1 for seed 2 of 285a0b3. Placement picture:
`placement_c55d03d_seed2.png` (purple tracker, orange MPA units, red placement, blue
completion posting, green host block, cyan lookup, pink parsers, yellow SDRAM path).

## The core reset was never routed

The routed JSON of seed 1 of 285a0b3 has no wire on `rst_core_glb`, the DCCA output
that drives 16,150 flip-flop LSR inputs, and nextpnr-ecp5 0.11.1 reported the routing
complete. Its global router gave the eight fabric-capable global networks to the eight
clock nets (`Routing globals` lists `clk_sdram_out` on global 0 to `clk_core` on global
7) and then skipped the reset without a message. Every routed image since the reset went
onto a DCCA (13e0e48, de496f2, 285a0b3 and the trials between) therefore had no core
power-on reset. A design with eight pin clocks and a DCCA-driven reset
(`tests/cases/pnr_summary_globals`) shows the same in eight seconds; with seven clocks
the reset is routed on global 7.

The fix (design review R58) keeps the design to seven clock nets: the MAC transmit side
runs on the `sdram` net and `tx_shift` comes from PLL 1. On the netlist of 285a0b3 with
that change, seed 1 logs `routing clock net rst_core_glb using global 7`.
`scripts/pnr_summary.py` now reads the routed JSON and fails when a net with a load
carries no routing; it flags `rst_core_glb` on the old seed-1 result and nothing else.

## Floorplan of the tracker's shared memories

The state SRAM (32 blocks) and the island pool (18) are read and written by both lanes,
two ports of 576 and 324 data bits each way. `scripts/routing_demand.py` spreads each
non-global net's weighted half perimeter over its bounding box and averages it over
4 x 4 tile blocks. On the four placements of 285a0b3 it orders the seeds as routing did,
and the peaks of every seed sit on the block RAM rows (y = 46 or 70) that hold the state
SRAM:

| Placement | Half perimeter | p99 block | max block | densest at (x, y) | routing |
|---|---|---|---|---|---|
| 285a0b3 seed 1 | 542,731 | 186.8 | 236.0 | 52, 44 | routed, 2,970 s |
| 285a0b3 seed 4 | 589,141 | 225.2 | 242.7 | 44, 68 | routed, 4,500 s |
| 285a0b3 seed 3 | 570,593 | 235.9 | 274.9 | 64, 44 | 35,056 arcs left at 5,817 s |
| 285a0b3 seed 2 | 607,886 | 253.1 | 309.1 | 68, 68 | 90,395 arcs left at 5,769 s |

Left free, the placer gathers the 32 state blocks over about 40 columns of one row. We
tried three pre-place scripts on 285a0b3 with the seven-clock change (placement only,
`--no-route`, then the estimate):

| Placement, seed | Half perimeter | p99 | max |
|---|---|---|---|
| free, seed 2 | 585,397 | 227.3 | 261.1 |
| state and pool blocks fixed along row 46, lanes free, seed 2 | 517,381 | 205.4 | 241.0 |
| the same with each lane's units held in one half of the die, seed 2 | 609,082 | 205.4 | 239.6 |
| free, seed 3 | 569,963 | 212.2 | 226.0 |
| state and pool blocks fixed along row 46, seed 3 | 522,005 | 215.9 | 240.4 |

A region for the blocks themselves (instead of fixed sites) left the static placer with
30% block RAM overlap and its legaliser had not finished after 20 minutes, so the blocks
are fixed. Holding the lanes in halves raised the half perimeter by 18% and lowered the
placer's core estimate from 44 to 35 MHz, and was dropped. Fixing the blocks lowered the
half perimeter by 8 to 12% on both seeds and the p99 by 10% on seed 2, while seed 3's
peak rose by 6%. Routed from the two seed-2 placements side by side (router1, same
load):

| Arcs processed | free: left, time | fixed blocks: left, time |
|---|---|---|
| 200,000 | 137,242 at 416 s | 142,714 at 341 s |
| 300,000 | 101,929 at 957 s | 97,630 at 753 s |
| 400,000 | 68,878 at 1,617 s | 63,143 at 1,419 s |
| 490,000 and 500,000 | 43,574 at 2,401 s | 35,187 at 2,318 s |

Both runs were stopped there to free the machine for the runs of the landing RTL.

We kept the fixed blocks (`constr/floorplan.py`). The trial placed them in groups of
the four slices that fed one word multiplexer; the tracker change that followed puts
the same bits of all four words in each pair of slices, so the committed script places
the slices in order, a pool slice after each pair.


The landing RTL adds to de496f2 the tracker's bypass, CRC-part and epoch-sweep changes,
the relocating lookup insert, the MDIO registers and the register fixes. Its netlist
has 44,347 LUT4, 4,985 CCU2C, 28,582 flip-flops and 177 DP16KD, and places in 58,357
logic cells (70%). `make pnr-seeds` ran with `PNR_TIMEOUT=8100`, so that each seed had
at least two hours of routing after its placement (787 to 842 s of the static placer
on a machine shared with the CI runs and four runs of a470622).

| Seed | Placement (s) | Routing | core (50) | sdram (125) | rx0 (125) | rx1 (125) | usb (60) |
|---|---|---|---|---|---|---|---|
| 1 | 788 | routed in 2,970 s | 62.99 | 121.70 | 162.10 | 143.86 | 86.85 |
| 2 | 842 | 90,395 arcs left after 5,769 s, not routed | | | | | |
| 3 | 802 | 35,056 arcs left after 5,817 s, not routed | | | | | |
| 4 | 817 | routed in 4,500 s | 54.03 | 138.06 | 151.45 | 148.43 | 92.34 |

Seeds 2 and 3 were still routing at the last commit of this change and had used most
of their two hours; at the rate of their last 20 minutes neither would finish inside
them. The run was stopped with the session, so no summary of them exists.

The RTL of a470622, which lacks only the trace registers' power-on reset and the zero
read outside the register map, was placed and routed on the same four seeds 30 minutes
earlier, beside the CI runs. None of its seeds routed within the limit: when they were
stopped after 7,255 to 7,448 s of routing, 10,751 (seed 1), 66,873, 15,453 and
34,265 arcs were left. The two sets differ by a few hundred cells, so the spread between
seeds, and the load of the machine, weigh as much as the netlist here.

Seed 1, the committed seed, routed to the end in 2,970 s of router1 and the bitstream
packed:

    Clocks
      clock                                            target   achieved result
      $glbnet$clk_core                                   50.0       63.0 met
      $glbnet$clk_sdram                                 125.0      121.7 MISSED
      $glbnet$phy0_rxc$TRELLIS_IO_IN                    125.0      162.1 met
      $glbnet$phy1_rxc$TRELLIS_IO_IN                    125.0      143.9 met
      $glbnet$usb_clk$TRELLIS_IO_IN                      60.0       86.9 met
    Hold (nextpnr-ecp5 min-delay analysis of the routed design)
      0 violations
    Clock-crossing nets: 1126, each bounded by the faster clock's period
      11.674 ns of 16.0  u_subsystem.u_drain.g_sync[9].u_wr.d_..._Z[20] (usb -> core)

| Clock | Worst path | Logic | Routing |
|---|---|---|---|
| core, 63.0 MHz | lane 1 completion poster's entry store output into the enable of `pos` | 6.89 ns | 8.98 ns |
| sdram, 121.7 MHz | lane 1's write-crossing queue (`staged`, tile 84,77) into the controller's `b_last` (tile 124,9) | 1.48 ns | 6.74 ns, 4.74 ns of it one net |
| rx1, 143.9 MHz | frame FIFO read-pointer synchronizer into the fit arithmetic | 2.19 ns | 4.76 ns |
| usb, 86.9 MHz | bridge argument register into the transmit selection | 3.57 ns | 7.94 ns |

The sdram clock misses because lane 1's write crossing, whose read side runs on the
sdram clock, was placed beside its lane in the middle of the die, 66 rows from the
controller on the right edge. A register between the crossing's head and the
controller's burst decision, or a region constraint that keeps the crossings' read side
near the controller, is the fix; neither is in this RTL. The core clock, which missed
by 0.4 MHz on de496f2 on the MPA framer, meets with 26% to spare on this seed; its worst
path is now in the completion poster. Placement picture:
`placement_285a0b3_seed1.png`.

## Shell paths registered: commit de496f2, seed 1 routed

This run checked the shell's registered paths (SDRAM per-job bank flags, frame FIFO fit
flags and data write, trace read register) on the whole device before the tracker and
lookup changes went in. Its netlist has 41,053 LUT4 and 174 DP16KD, 54,621 placed logic
cells (65%). Seeds 1 and 2 were started side by side; seed 1 routed to the end in
4,551 s of router1 and the bitstream packed. Seed 2 was stopped after 2,767 s with
45,767 arcs left, to free its core for the runs of the landing RTL.

    Clocks
      clock                                            target   achieved result
      $glbnet$clk_core                                   50.0       49.6 MISSED
      $glbnet$clk_sdram                                 125.0      134.7 met
      $glbnet$phy0_rxc$TRELLIS_IO_IN                    125.0      156.2 met
      $glbnet$phy1_rxc$TRELLIS_IO_IN                    125.0      149.1 met
      $glbnet$usb_clk$TRELLIS_IO_IN                      60.0       99.0 met
    Hold (nextpnr-ecp5 min-delay analysis of the routed design)
      0 violations
    Clock-crossing nets: 1318, each bounded by the faster clock's period

The sdram, rx0, rx1 and usb clocks, which missed or nearly missed on 13e0e48 (124.2,
125.0, 107.0 and 75.0 MHz), now meet with 8 to 25% to spare. The core clock still
misses by 0.4 MHz on the MPA framer: its worst path runs from the shifter's word mask
through the framer's header logic to `o_beyond` and back, 2.73 ns of logic and 17.41 ns
of routing, with nets that cross 61 columns of the die. Placement picture:
`placement_de496f2_seed1.png`.

## Landing design: commit 13e0e48, seed 1 routed

The RTL of the landing commit (13e0e48; later commits change only documents, scripts
and testbenches) adds the tracker's shorter turnaround, the completion poster's reset
scrub and the core reset on a DCCA. Its netlist has 40,742 LUT4, 4,719 CCU2C and 172
DP16KD, 54,062 placed logic cells (64%). Seed 1, the committed seed, routed to the end
in 4,047 s of router1 and the bitstream packed. From its summary:

    Clocks
      clock                                            target   achieved result
      $glbnet$clk_core                                   50.0       49.5 MISSED
      $glbnet$clk_sdram                                 125.0      124.2 MISSED
      $glbnet$phy0_rxc$TRELLIS_IO_IN                    125.0      125.0 MISSED
      $glbnet$phy1_rxc$TRELLIS_IO_IN                    125.0      107.0 MISSED
      $glbnet$usb_clk$TRELLIS_IO_IN                      60.0       75.0 met
    Hold (direct register-to-register nets, skew 0.25 ns assumed)
      worst slack 0.547 ns on u_sdram.ba_q[0] to u_sdram.addr_d_TRELLIS_FF_Q_16
    Clock-crossing nets: 1046, each bounded by the faster clock's period
       5.206 ns of  8.0  u_usb.host_write_..._LUT4_B_Z[5] (usb -> sdram)

rx0 reaches 124.97 MHz, which the summary rounds to 125.0 and still counts as missed.

| Clock | Path | Logic | Routing |
|---|---|---|---|
| core, 49.5 MHz | MPA framer, from `piece_pos` | 4.04 ns | 16.14 ns |
| sdram, 124.2 MHz | soft reset into the bank timers (`act_next`) | 2.56 ns | 5.50 ns |
| rx1, 107.0 MHz | frame FIFO write pointer into the no-fit count enable | 2.02 ns | 7.33 ns |
| rx0, 125.0 MHz | frame FIFO write pointer into the data memory enable | 2.35 ns | 5.65 ns |
| usb, 75.0 MHz | trace memory output into the transmit mux | 5.88 ns | 7.45 ns |

Placement estimates (MHz) and routing, all four seeds:

| Seed | core | sdram | rx0 | rx1 | usb | routing |
|---|---|---|---|---|---|---|
| 1 | 36.1 | 103.5 | 114.0 | 94.6 | 68.9 | complete, 4,047 s |
| 2 | 37.9 | 105.5 | 105.4 | 116.1 | 57.8 | 19,000 arcs left at 4,150 s |
| 3 | 41.0 | 84.5 | 121.7 | 122.7 | 63.3 | 37,900 arcs left at 4,140 s |
| 4 | 41.0 | 86.8 | 113.1 | 93.5 | 60.2 | 18,000 arcs left at 4,220 s |

Routing again gave a core clock about 37% above the placer's estimate (36.1 to 49.5 MHz). The placement
picture is `placement_13e0e48_seed1.png`.

## Second attempt: commit 010dca7, seed 4 routed

Between the two attempts the tracker, the completion poster, the host block and the
SDRAM write path were rebuilt for area (runs/ooc/tracker.md, place_cq.md, host.md,
sdram.md), and register slices now cut the combinational handshake that ran from
placement through the completion poster into the tracker.

| Netlist | LUT4 | CCU2C | TRELLIS_COMB placed | DP16KD | TRELLIS_FF |
|---|---|---|---|---|---|
| c0ac6cb (first attempt) | 57,322 | 5,048 | 71,306 (85%) | 164 | 32,534 |
| 010dca7 (this attempt) | 40,579 | 4,734 | 53,945 (64%) | 172 | 26,446 |

The requirements plan about 47,500 LUTs and 129 block RAMs. The LUT4 count is under the
plan and the placed logic cells (a carry cell takes two) are over it, by 6,445. The
block RAMs are 43 over the plan (specification, section "Block RAM").

Seed 4 routed to the end in 6,846 s of router1 and the bitstream packed. From its
summary:

    Clocks
      clock                                            target   achieved result
      $glbnet$clk_core                                   50.0       51.7 met
      $glbnet$clk_sdram                                 125.0      110.7 MISSED
      $glbnet$phy0_rxc$TRELLIS_IO_IN                    125.0      121.8 MISSED
      $glbnet$phy1_rxc$TRELLIS_IO_IN                    125.0       97.0 MISSED
      $glbnet$usb_clk$TRELLIS_IO_IN                      60.0       75.8 met
    Hold (direct register-to-register nets, skew 0.25 ns assumed)
      worst slack 0.547 ns on u_sdram.addr_d[22] to u_sdram.addr_d_TRELLIS_FF_Q_39
    Clock-crossing nets: 1046, each bounded by the faster clock's period
      12.744 ns of 16.0  u_subsystem.u_drain.g_sync[9].u_wr.d_TRELLIS_FF_DI_Q_LUT4_D_Z[10] (usb -> core)
       4.905 ns of  8.0  u_arbiter.ack_q_LUT4_A_Z_CCU2C_S0_S1_LUT4_B_Z[2] (usb -> sdram)

The transmit clocks (tx and its shifted copy) drive only output registers and have no
register-to-register path to report. The critical paths, from the log:

| Clock | Path | Logic | Routing |
|---|---|---|---|
| core, 51.7 MHz | MPA framer, FPDU end sum into the payload-end compare | 2.91 ns | 16.43 ns |
| sdram, 110.7 MHz | controller bank timers, `lock_next` through `act_next` (10 LUTs) | 2.56 ns | 6.48 ns |
| rx1, 97.0 MHz | frame FIFO write pointer into the no-fit test | 2.02 ns | 8.29 ns |
| rx0, 121.8 MHz | the same path in port 0 | 2.02 ns | 6.20 ns |
| usb, 75.8 MHz | trace memory output (4.26 ns clock to out) into the transmit mux | 5.70 ns | 7.49 ns |

Routing dominates every path. Out of context the SDRAM controller closed 156 to 171 MHz
and the receive port above 167 MHz, so the misses come from placement spread across
the die, not from logic depth. The placer estimated 40.2 MHz for core on this seed, and
routing gave 51.7, about a quarter faster.

The other seeds did not finish. Seeds 2 and 3 were stopped after about 2,900 s of
routing to free cores for the trials below, with 65,000 and 64,000 arcs left. Seed 1
still had 31,700 arcs left after 7,100 s. Remaining arcs against routing time:

| Seed | 600 s | 1,200 s | 2,400 s | 3,600 s | end |
|---|---|---|---|---|---|
| 1 | 136,000 | 102,000 | 74,000 | 55,000 | 31,700 at 7,100 s, still running |
| 2 | 134,000 | 103,000 | 71,000 | 56,000 | stopped |
| 4 | | | | | routed at 6,846 s |

Placement estimates (MHz):

| Seed | core | sdram | rx0 | rx1 | usb |
|---|---|---|---|---|---|
| 1 | 41.3 | 101.2 | 106.5 | 95.2 | 63.2 |
| 2 | 44.9 | 90.7 | 119.0 | 114.5 | 61.3 |
| 3 | 43.7 | 93.3 | 112.3 | 90.9 | 57.6 |
| 4 | 40.2 | 89.2 | 102.4 | 80.9 | 67.2 |

The placement picture is `placement_010dca7_seed4.png` (purple tracker, orange MPA
units, red placement, blue completion posting, green host block, cyan lookup, pink
parsers, yellow SDRAM path).

## Where routing congests

A bounding-box demand estimate of a seed 1 placement of commit 13e0e48 (cell places
dumped by a pre-route script, each net's half perimeter spread over its box, global
nets left out) gives 8 x 8-tile blocks a median demand of 66 and a maximum of 177. The
six densest blocks, 150 to 177, all hold the tracker lanes, 250 to 470 of their cells
each. The tracker alone routed in 640 s out of context with 2.15 routing passes per
arc, against 1.15 for the MPA unit, so its own connectivity, not the fill of the
die, sets the routing time.

## Trials on the same design

- Router2 (`--router router2 --threads 2`, seed 1, a netlist with the core reset on a
  global buffer) brought overused wires from 80,659 to 20,639 in eight iterations and
  then stalled between 20,600 and 21,600 for three more; it was stopped.
- The heap placer with `--placer-heap-beta 0.65` (maximum density 65%) estimated core
  45.3, sdram 87.7, rx0 74.5, rx1 68.8 and usb 58.9 MHz, worse on the port clocks than
  the static placer, and it routed no faster; it was stopped after 650 s of routing.
- The core power-on reset drove 15,487 flip-flop LSR inputs through one fabric
  inverter. Putting it on a DCCA (commit 7a0c27b) removed about 10,000 arcs, but
  nextpnr gives its eight fabric globals to the eight clocks first, so the reset is
  routed by router1 through the global wires, and seeds 1 and 2 followed the same
  trajectory as without it.

## First attempt: commit c0ac6cb, nothing routed

The netlist had 57,322 LUT4 and 5,048 CCU2C, 71,306 placed logic cells (85%), with
the tracker alone covering the lower third of the die
(`placement_first_attempt_seed1.png`). Placement estimated core 33.9 to 44.2 MHz on
the four seeds. Router1 on seed 1 still had 30,600 arcs left after 6,700 s (107,000
at 1,000 s), router2 stalled between 31,700 and 39,300 overused wires, and the runs
were stopped with the session. An earlier note called router1's figures overused
wires; they are arcs left to route.

## Units out of context

| Unit | Target | Result | Record |
|---|---|---|---|
| MPA unit with its CRC unit | 67 MHz | 73.7 to 76.2 MHz | mpa.md |
| CRC pair with the shared table | 67 MHz | 128.2 to 133.9 MHz | crc32c.md |
| tracker, both lanes (commit 13e0e48) | 67 MHz | 68.4 MHz | tracker.md |

## Open

- On the landing RTL (285a0b3) seed 4 meets every clock and hold, but the committed
  seed 1 misses sdram by 3.3 MHz on the placement of lane 1's write crossing, and two
  of four seeds did not route within two hours, so the release rule is not met.
- The earlier netlists' results (13e0e48, 010dca7) are kept above; on both every
  routed seed missed at least one clock.
