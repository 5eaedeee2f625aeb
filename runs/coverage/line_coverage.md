# Line coverage of the RTL by the top-level cases

`make coverage` builds the top-level testbench (`tb_top`, asic wrapper form) with
Verilator 5.046 `--coverage-line`, runs every case folder of `tests/cases` through
`tb/top/run_cases.py`, merges their coverage files with `verilator_coverage --write`
and counts lines with `tb/long/coverage_table.py`. The figures below come from commit
6172fcf with the two cases `top_host_sweep` and `top_register_reset_values` and their
host tasks in `tb/top/host_ops.vh` added to the working tree. `rtl/` is that of 6172fcf.

We count a source line when a Verilator line or branch point stands for it, and take it
as covered when every such point was reached in at least one instance of the module.
Both lanes of the tracker, placement and MPA unit therefore count as one. This is the
`verilator_coverage --annotate` view with lines marked `%` or `~` (partly reached) taken
as uncovered, except that the annotation keeps instances apart. Continuous assignments
carry no line points in Verilator, so files made only of assignments and instances show
none.

## RTL of cac51bc

`make coverage` was run again on the RTL of cac51bc (the shared limit of parked bytes
and deferred entries, the tracker's registered done fields, the reset copies and the
registered ready level), from a checkout of that commit with 70 cases. All 70 pass in
the Verilator build with no listed miss (`top asic: 70 passed, 0 failed`, 135 s), and
the total is 92.9%, 5,287 of 5,694 lines, against the 90% target. The tracker is at
89.2% (1,166 of 1,307 lines), the completion unit at 88.3%, the MPA unit at 92.1%, the
write path at 98.1% and the reset copies at 100%. The uncovered lines listed further
down were taken from an earlier run and were not listed again.

## RTL of c048ea0

`make coverage` was run again on the RTL of c048ea0 (parked parts counted, the shorter
flush of the write path, the framer's CRC group distance), from a checkout of da56a1a
with 68 cases (`latency_replay_marked_data` came later). All 68 pass in the Verilator
build with no listed miss (`top asic: 68 passed, 0 failed`, 101 s), and the total is
92.8%, 5,256 of 5,666 lines, against the 90% target. The tracker is at 89.2% (1,151 of
1,291 lines), the MPA unit at 92.1% and the write path at 98.1%. The uncovered lines
listed further down were taken from an earlier run and were not listed again.

## RTL of c04791f

`make coverage` was run again on commit c04791f (the mends of the edge release, the
refused extend of a parked island, the 17-bit CRC parts, the drain and usb resets,
PORT_ENABLE, refresh through an sdram soft reset, CQ_HEAD and CQ_TAIL, and the lane's
parked-byte limit). All 66 cases pass in the Verilator build with no listed miss, and
the total is 92.8%, 5,228 of 5,633 lines, against the 90% target. The uncovered lines
listed further down were taken from an earlier run and were not listed again.

Commit cd42679

| Unit | Lines | Covered | Percent |
|---|---|---|---|
| rtl/conn_lookup.v | 266 | 254 | 95.5 |
| rtl/cq_drain.v | 91 | 90 | 98.9 |
| rtl/cq_post.v | 369 | 326 | 88.3 |
| rtl/cq_queue.v | 24 | 22 | 91.7 |
| rtl/crc32c_consts.v | 0 | 0 | no line points |
| rtl/crc32c_unit.v | 82 | 59 | 72.0 |
| rtl/ddp_place.v | 180 | 168 | 93.3 |
| rtl/ddp_subsystem.v | 32 | 32 | 100.0 |
| rtl/host_regs.v | 403 | 392 | 97.3 |
| rtl/mpa_frame.v | 232 | 219 | 94.4 |
| rtl/mpa_locate.v | 38 | 38 | 100.0 |
| rtl/mpa_park.v | 41 | 41 | 100.0 |
| rtl/mpa_shift.v | 93 | 93 | 100.0 |
| rtl/mpa_strip.v | 185 | 185 | 100.0 |
| rtl/mpa_unit.v | 303 | 279 | 92.1 |
| rtl/place_write.v | 156 | 154 | 98.7 |
| rtl/reasm_tracker.v | 4 | 4 | 100.0 |
| rtl/reg_cross.v | 100 | 75 | 75.0 |
| rtl/reg_slice.v | 9 | 9 | 100.0 |
| rtl/rq_table.v | 0 | 0 | no line points |
| rtl/rst_sync.v | 16 | 16 | 100.0 |
| rtl/secded_dec.v | 0 | 0 | no line points |
| rtl/secded_enc.v | 0 | 0 | no line points |
| rtl/seg_parser.v | 264 | 258 | 97.7 |
| rtl/state_sram.v | 0 | 0 | no line points |
| rtl/sync_bit.v | 7 | 7 | 100.0 |
| rtl/trace_buf.v | 85 | 71 | 83.5 |
| rtl/tracker_epoch.v | 25 | 22 | 88.0 |
| rtl/tracker_lane.v | 1275 | 1135 | 89.0 |
| rtl/tracker_pool.v | 0 | 0 | no line points |
| rtl/wr_cross.v | 115 | 106 | 92.2 |
| rtl/shell/clk_loss.v | 23 | 23 | 100.0 |
| rtl/shell/frame_fifo.v | 112 | 110 | 98.2 |
| rtl/shell/mdio.v | 46 | 39 | 84.8 |
| rtl/shell/pll_core.v | 0 | 0 | no line points |
| rtl/shell/pll_mem.v | 0 | 0 | no line points |
| rtl/shell/rgmii_rx.v | 103 | 92 | 89.3 |
| rtl/shell/rgmii_tx.v | 13 | 13 | 100.0 |
| rtl/shell/sdram_ctrl.v | 290 | 285 | 98.3 |
| rtl/shell/speed_bridge.v | 59 | 59 | 100.0 |
| rtl/shell/top.v | 7 | 7 | 100.0 |
| rtl/shell/usb_bridge.v | 387 | 358 | 92.5 |
| rtl/shell/wr_arbiter.v | 139 | 134 | 96.4 |
| rtl/shell/wr_head.v | 34 | 28 | 82.4 |
| rtl/wrap/asic/clk_gate.v | 3 | 3 | 100.0 |
| rtl/wrap/asic/mem_rom.v | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_sdp.v | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_tdp.v | 10 | 10 | 100.0 |
| total | 5633 | 5228 | 92.8 |

## RTL of c55d03d

`make coverage` was run again on commit 84a66f7, whose `rtl/` is that of c55d03d (the
tracker's registered island values and state bit placement, the lookup's list shifts,
the SDRAM head queues, the seven-clock shell and the rule fixes). All 52 cases pass in
the Verilator build with no listed miss, and the total is 92.7%, 5,202 of 5,614 lines,
against the 90% target. The uncovered lines listed further down were taken from an
earlier run and were not listed again.

| Unit | Lines | Covered | Percent |
|---|---|---|---|
| rtl/conn_lookup.v | 266 | 254 | 95.5 |
| rtl/cq_drain.v | 86 | 85 | 98.8 |
| rtl/cq_post.v | 369 | 326 | 88.3 |
| rtl/cq_queue.v | 24 | 22 | 91.7 |
| rtl/crc32c_consts.v | 0 | 0 | no line points |
| rtl/crc32c_unit.v | 82 | 59 | 72.0 |
| rtl/ddp_place.v | 180 | 168 | 93.3 |
| rtl/ddp_subsystem.v | 32 | 32 | 100.0 |
| rtl/host_regs.v | 403 | 392 | 97.3 |
| rtl/mpa_frame.v | 232 | 219 | 94.4 |
| rtl/mpa_locate.v | 38 | 38 | 100.0 |
| rtl/mpa_park.v | 41 | 41 | 100.0 |
| rtl/mpa_shift.v | 93 | 93 | 100.0 |
| rtl/mpa_strip.v | 185 | 185 | 100.0 |
| rtl/mpa_unit.v | 303 | 279 | 92.1 |
| rtl/place_write.v | 156 | 154 | 98.7 |
| rtl/reasm_tracker.v | 4 | 4 | 100.0 |
| rtl/reg_cross.v | 98 | 73 | 74.5 |
| rtl/reg_slice.v | 9 | 9 | 100.0 |
| rtl/rq_table.v | 0 | 0 | no line points |
| rtl/rst_sync.v | 16 | 16 | 100.0 |
| rtl/secded_dec.v | 0 | 0 | no line points |
| rtl/secded_enc.v | 0 | 0 | no line points |
| rtl/seg_parser.v | 264 | 258 | 97.7 |
| rtl/state_sram.v | 0 | 0 | no line points |
| rtl/sync_bit.v | 7 | 7 | 100.0 |
| rtl/trace_buf.v | 85 | 71 | 83.5 |
| rtl/tracker_epoch.v | 25 | 22 | 88.0 |
| rtl/tracker_lane.v | 1268 | 1126 | 88.8 |
| rtl/tracker_pool.v | 0 | 0 | no line points |
| rtl/wr_cross.v | 115 | 106 | 92.2 |
| rtl/shell/clk_loss.v | 23 | 23 | 100.0 |
| rtl/shell/frame_fifo.v | 112 | 110 | 98.2 |
| rtl/shell/mdio.v | 46 | 39 | 84.8 |
| rtl/shell/pll_core.v | 0 | 0 | no line points |
| rtl/shell/pll_mem.v | 0 | 0 | no line points |
| rtl/shell/rgmii_rx.v | 103 | 92 | 89.3 |
| rtl/shell/rgmii_tx.v | 13 | 13 | 100.0 |
| rtl/shell/sdram_ctrl.v | 290 | 285 | 98.3 |
| rtl/shell/speed_bridge.v | 59 | 59 | 100.0 |
| rtl/shell/top.v | 7 | 7 | 100.0 |
| rtl/shell/usb_bridge.v | 382 | 348 | 91.1 |
| rtl/shell/wr_arbiter.v | 139 | 134 | 96.4 |
| rtl/shell/wr_head.v | 34 | 28 | 82.4 |
| rtl/wrap/asic/clk_gate.v | 3 | 3 | 100.0 |
| rtl/wrap/asic/mem_rom.v | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_sdp.v | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_tdp.v | 10 | 10 | 100.0 |
| total | 5,614 | 5,202 | 92.7 |

## Earlier landing RTL

`make coverage` was run again on commit 692f85e, whose `rtl/` is the landing RTL
(285a0b3: the merged tracker, the relocating lookup insert, the trace registers'
power-on reset and the zero read outside the register map). All 49 cases pass with
no listed miss, and the total is 92.1%, 5,105 of 5,542 lines, against the 90% target.
The tracker's new paths (bypass, epoch sweep, closed CRC part) added lines. The
uncovered lines listed further down were taken from the earlier run and were not
listed again.

| Unit | Lines | Covered | Percent |
|---|---|---|---|
| rtl/conn_lookup.v | 274 | 262 | 95.6 |
| rtl/cq_drain.v | 86 | 85 | 98.8 |
| rtl/cq_post.v | 369 | 326 | 88.3 |
| rtl/cq_queue.v | 24 | 22 | 91.7 |
| rtl/crc32c_consts.v | 0 | 0 | no line points |
| rtl/crc32c_unit.v | 82 | 59 | 72.0 |
| rtl/ddp_place.v | 180 | 168 | 93.3 |
| rtl/ddp_subsystem.v | 32 | 32 | 100.0 |
| rtl/host_regs.v | 403 | 392 | 97.3 |
| rtl/mpa_frame.v | 228 | 214 | 93.9 |
| rtl/mpa_locate.v | 38 | 38 | 100.0 |
| rtl/mpa_park.v | 41 | 41 | 100.0 |
| rtl/mpa_shift.v | 93 | 93 | 100.0 |
| rtl/mpa_strip.v | 185 | 185 | 100.0 |
| rtl/mpa_unit.v | 303 | 277 | 91.4 |
| rtl/place_write.v | 156 | 154 | 98.7 |
| rtl/reasm_tracker.v | 4 | 4 | 100.0 |
| rtl/reg_cross.v | 98 | 73 | 74.5 |
| rtl/reg_slice.v | 9 | 9 | 100.0 |
| rtl/rq_table.v | 0 | 0 | no line points |
| rtl/rst_sync.v | 16 | 16 | 100.0 |
| rtl/secded_dec.v | 0 | 0 | no line points |
| rtl/secded_enc.v | 0 | 0 | no line points |
| rtl/seg_parser.v | 264 | 258 | 97.7 |
| rtl/state_sram.v | 0 | 0 | no line points |
| rtl/sync_bit.v | 7 | 7 | 100.0 |
| rtl/trace_buf.v | 85 | 71 | 83.5 |
| rtl/tracker_epoch.v | 25 | 22 | 88.0 |
| rtl/tracker_lane.v | 1242 | 1070 | 86.2 |
| rtl/tracker_pool.v | 0 | 0 | no line points |
| rtl/wr_cross.v | 108 | 104 | 96.3 |
| rtl/shell/clk_loss.v | 23 | 23 | 100.0 |
| rtl/shell/frame_fifo.v | 112 | 110 | 98.2 |
| rtl/shell/mdio.v | 46 | 39 | 84.8 |
| rtl/shell/pll_core.v | 0 | 0 | no line points |
| rtl/shell/pll_mem.v | 0 | 0 | no line points |
| rtl/shell/rgmii_rx.v | 103 | 92 | 89.3 |
| rtl/shell/rgmii_tx.v | 13 | 13 | 100.0 |
| rtl/shell/sdram_ctrl.v | 286 | 281 | 98.3 |
| rtl/shell/speed_bridge.v | 59 | 59 | 100.0 |
| rtl/shell/top.v | 7 | 7 | 100.0 |
| rtl/shell/usb_bridge.v | 382 | 348 | 91.1 |
| rtl/shell/wr_arbiter.v | 134 | 126 | 94.0 |
| rtl/wrap/asic/clk_gate.v | 3 | 3 | 100.0 |
| rtl/wrap/asic/mem_rom.v | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_sdp.v | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_tdp.v | 10 | 10 | 100.0 |
| total | 5542 | 5105 | 92.1 |

## Result

The first run, below, was made before the last tracker and lookup changes.

The total is 92.5% against the 90% target, which is met, and `make coverage` passes.
5,063 of 5,475 lines are covered. In the same run 42 cases pass and 6 miss as listed in
`tb/top/KNOWN_MISSES`, among them `top_register_reset_values` (below). A listed miss
still runs to its end, so its lines count.

The two new cases added 190 lines. The same build without them (same commit, 46 cases)
gave 4,873 lines, 89.0%.

| Unit | Lines | Before | After | Percent after |
|---|---|---|---|---|
| rtl/conn_lookup.v | 274 | 191 | 262 | 95.6 |
| rtl/cq_drain.v | 86 | 85 | 85 | 98.8 |
| rtl/cq_post.v | 369 | 326 | 326 | 88.3 |
| rtl/cq_queue.v | 24 | 17 | 22 | 91.7 |
| rtl/crc32c_consts.v | 0 | 0 | 0 | no line points |
| rtl/crc32c_unit.v | 82 | 59 | 59 | 72.0 |
| rtl/ddp_place.v | 180 | 168 | 168 | 93.3 |
| rtl/ddp_subsystem.v | 32 | 31 | 31 | 96.9 |
| rtl/host_regs.v | 403 | 349 | 392 | 97.3 |
| rtl/mpa_frame.v | 228 | 216 | 216 | 94.7 |
| rtl/mpa_locate.v | 38 | 38 | 38 | 100.0 |
| rtl/mpa_park.v | 41 | 41 | 41 | 100.0 |
| rtl/mpa_shift.v | 93 | 93 | 93 | 100.0 |
| rtl/mpa_strip.v | 185 | 185 | 185 | 100.0 |
| rtl/mpa_unit.v | 303 | 279 | 279 | 92.1 |
| rtl/place_write.v | 156 | 154 | 154 | 98.7 |
| rtl/reasm_tracker.v | 15 | 15 | 15 | 100.0 |
| rtl/reg_cross.v | 98 | 72 | 73 | 74.5 |
| rtl/reg_slice.v | 9 | 9 | 9 | 100.0 |
| rtl/rq_table.v | 0 | 0 | 0 | no line points |
| rtl/rst_sync.v | 16 | 16 | 16 | 100.0 |
| rtl/secded_dec.v | 0 | 0 | 0 | no line points |
| rtl/secded_enc.v | 0 | 0 | 0 | no line points |
| rtl/seg_parser.v | 264 | 258 | 258 | 97.7 |
| rtl/state_sram.v | 0 | 0 | 0 | no line points |
| rtl/sync_bit.v | 7 | 7 | 7 | 100.0 |
| rtl/trace_buf.v | 74 | 69 | 69 | 93.2 |
| rtl/tracker_lane.v | 1200 | 1020 | 1038 | 86.5 |
| rtl/tracker_pool.v | 0 | 0 | 0 | no line points |
| rtl/wr_cross.v | 108 | 104 | 104 | 96.3 |
| rtl/shell/clk_loss.v | 23 | 23 | 23 | 100.0 |
| rtl/shell/frame_fifo.v | 112 | 110 | 110 | 98.2 |
| rtl/shell/mdio.v | 46 | 39 | 39 | 84.8 |
| rtl/shell/pll_core.v | 0 | 0 | 0 | no line points |
| rtl/shell/pll_mem.v | 0 | 0 | 0 | no line points |
| rtl/shell/rgmii_rx.v | 103 | 92 | 92 | 89.3 |
| rtl/shell/rgmii_tx.v | 13 | 13 | 13 | 100.0 |
| rtl/shell/sdram_ctrl.v | 286 | 281 | 281 | 98.3 |
| rtl/shell/speed_bridge.v | 59 | 59 | 59 | 100.0 |
| rtl/shell/top.v | 7 | 7 | 7 | 100.0 |
| rtl/shell/usb_bridge.v | 382 | 298 | 348 | 91.1 |
| rtl/shell/wr_arbiter.v | 134 | 124 | 126 | 94.0 |
| rtl/wrap/asic/clk_gate.v | 3 | 3 | 3 | 100.0 |
| rtl/wrap/asic/mem_rom.v | 6 | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_sdp.v | 6 | 6 | 6 | 100.0 |
| rtl/wrap/asic/mem_tdp.v | 10 | 10 | 10 | 100.0 |
| total | 5475 | 4873 | 5063 | 92.5 |

## New cases

`top_host_sweep` checks host commands against the register and bridge tables of the
interface description before the traffic of both lanes starts: registers at their reset
values and read back, writes to read-only registers, addresses outside the map, a
260-word memory write and read over a chunk boundary, refused memory ranges, no-op
bytes, unknown opcodes, refused trace reads, a drain of 0 entries, lookup results 0 to
4, tracker results 0, 1, 2 and 4, result 8 for unknown targets and ops, and a second
CMD write refused while an insert into four full ways searches. It then makes connection
1's receive-buffer record invalid and writes it again through the tracker, and after
the final checks clears each lane's counters and the completion queue. It passes in
both wrapper forms in Icarus, in 62 s (asic) and 90 s (fpga) on a machine with a load
average of about 29 on 15 cores, where `top_mdio` took 93 s (fpga). In Verilator it
takes 8 s.

Two of its checks were seen to fail on a planted input, run by hand on copies of the
case folder (not a CI step). With one key bit of the fifth colliding key flipped, so
that its buckets differ, the insert succeeds at once, the second CMD write is
accepted, and the case fails with five errors. With the valid bit of the rewritten
receive-buffer record cleared, the first Send of connection 1 posts an entry of type 4
where the model expects type 1, and the case fails with seven errors.

`top_register_reset_values` is a listed miss. It found two faults, both against the
register table:

- The trace capture registers on the trace's gated clock (`trace_buf.v`: trigger seen,
  pre and post counts, write pointer, lost count) have no power-on reset and are cleared
  only by an arm or a core soft reset. From power-on TRACE_CTRL bit 1, TRACE_HELD and
  TRACE_LOST read unknown in Icarus, and a trace read of one record answers an unknown
  status byte. Verilator starts these flops at 0, so its run misses only on the second
  fault.
- The read data of an address outside the map is the read multiplexer's value, not 0.
  0x0038 and 0x003F return DATA0 and DATA7, because the data window's group checks only
  address bit 3, and 0x0200 and 0x8000 return ID, because bits 15:9 clear only the
  status.

## Uncovered lines

The 412 lines that no case reaches, by function, read from the annotated sources of
this run:

| Unit | Lines | Function not exercised |
|---|---|---|
| tracker_lane.v | 162 | uncorrectable state words (`ue_any`) and the pool scan that follows them or a destroy of an entry with error code 0 (1237-1260, 1344-1354, 1430-1431, 2067-2093); a segment of a stale generation (1267-1272); an RST inside the window (1278-1287); a modify of an uncorrectable or older-epoch entry (1325-1332); bytes behind a FIN island and island offsets past 20 bits (1434-1437, 1466-1471); joint and framing errors with code 2 (1690-1692, 1725-1728, 1783-1785, 1910-1912); fragments and extends cut by the defer budget or behind a refused leading part (1710-1716, 1730-1738, 1777-1806); verdict messages (1962-1975, 2037-2056) |
| cq_post.v | 43 | inserts that walk the deferred list out of order, verdict messages, a full deferred store, the scrub of a stale lap |
| reg_cross.v | 25 | register bus time-outs and the retry after a refused request |
| mpa_unit.v | 24 | order errors: phase, replay slot mismatch, parked span over 2,048 bytes, unknown kind, discard orders |
| crc32c_unit.v | 23 | `fold_matrix` and `reduce_matrix`, constant functions that Verilator evaluates while it elaborates |
| usb_bridge.v | 34 | memory and drain time-outs (598-616, 662-667, 672-698), the bus turn-around for a read that waits (230-243), default branches |
| conn_lookup.v | 12 | `hash_start`, a constant function (82-88); a lookup hit on a bucket written late by a relocation (300-301); a lookup cancelled by a lane soft reset (435-436); a relocation that finds a free way (509-510) |
| ddp_place.v | 12 | a new fault record while all records are held; a piece whose STag read must wait |
| mpa_frame.v | 12 | header errors: missing header, bad length |
| host_regs.v | 11 | table command time-out (750-757) and cut by a core soft reset (673-677), the saturating add at its ceiling |
| rgmii_rx.v | 11 | a preamble byte other than 0x55 and frames longer than the stop length |
| wr_arbiter.v | 8 | a host burst withdrawn before it ends, host ageing at its limit |
| mdio.v | 7 | the engine's core soft reset branch (51-57) |
| seg_parser.v | 6 | TCP checksum, header and empty-segment verdicts |
| other units | 22 | trace_buf (lost count at its ceiling), wr_cross, sdram_ctrl, place_write, frame_fifo, cq_queue (a drain larger than the count, the lost count at its ceiling), cq_drain, ddp_subsystem |

The 30 lines of constant functions (crc32c_unit.v, conn_lookup.v) cannot be reached at
run time in Verilator.

The time-out paths of the register crossing, the bridge and the table commands need a
stalled clock domain for 65,535 cycles (1.1 to 1.3 ms), which would make a case several
times longer than the other top-level cases in Icarus, so none was written. The
uncorrectable state errors need a corrupted state word, which no pin-level case can
produce, so their lines are left to the tracker and SECDED unit tests. A stale
generation and an RST inside the window are reachable at the pins but were not added in
this run.
