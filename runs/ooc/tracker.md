# Reassembly tracker, out-of-context timing at 67 MHz

Both lanes, the state SRAM and the island pool were placed and routed together through
`reasm_tracker`, with the FPGA form of `mem_tdp`:

    scripts/ooc/run_ooc.sh reasm_tracker rtl/reasm_tracker.v rtl/tracker_lane.v \
        rtl/state_sram.v rtl/tracker_pool.v rtl/secded_enc.v rtl/secded_dec.v \
        rtl/wrap/fpga/mem_tdp.v rtl/wrap/fpga/ebr_tile.v scripts/ooc/clk_gate_ooc.v

The script runs yosys `synth_ecp5 -nowidelut` and nextpnr-ecp5 `--85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 67`, seed 1 unless `SEED` is set.

The lane clock gates are replaced by `scripts/ooc/clk_gate_ooc.v`, a wire. With the
FPGA form (DCCA) nextpnr placed the design and then aborted while routing the two
DCCA-driven global clocks (exit 134, twice, no message in the log). The gate enable
path and the DCCA insertion delay are therefore not timed here and must be checked in
the full-design run.

## Runs

The first netlist took 28,808 LUT4. Its used map of 256 island records was written at
about twenty places, each a 256-way decoder, and its lowest-free search was a 256-deep
priority chain; placement estimated 26 MHz. Frees now go through a release list and
one free port, and the search is two levels of 16. The second run failed at 56.4 MHz
on the path from the state SRAM's output through the SECDED decoder (4.1 ns clock to
out, 17.7 ns in all). The read data is now registered before the decoders, which costs
one cycle of the same-connection turnaround (29 cycles with an MPA latency of 18,
against 33). The piece decision and the application of a done were split into two
cycles each before the second run.

Run 3 met timing at 72.7 MHz with the lowest-free search into the free index as its
critical path (13.75 ns, 10.66 ns of it routing). Run 4 added the island range check
of a piece's end. Run 5 registers the search's group flags, which costs no latency
because a locate takes its record at least three cycles after the map last gained a
used record. Its critical path is now the SECDED decoder from the registered read data
into the uncorrectable flag, 13.03 ns, of which 10.30 ns is routing.

| Run | Change | Seed | Fmax (MHz) | LUT4 | FF | CCU2C | DP16KD |
|---|---|---|---|---|---|---|---|
| 1 | first RTL, DCCA gates | 1 | 26 (placement estimate; router aborted) | 28,808 | 8,166 | 1,096 | 47 |
| 2 | single free port, two-level search, split decision and done | 1 | 56.4 (fail) | 17,687 | 9,072 | 984 | 47 |
| 3 | read data registered before the decoders | 1 | 72.7 | 17,656 | 10,226 | 984 | 47 |
| 4 | range check of a piece's end | 1 | 72.9 | 17,597 | 10,226 | 984 | 47 |
| 5 | search group flags registered (final) | 1 | 76.7 | 17,526 | 10,258 | 984 | 47 |
| 5 | the same | 2 | 77.2 | 17,526 | 10,258 | 984 | 47 |

Report lines of the final run, seed 1 and seed 2:

    reasm_tracker: clock clk 76.7 MHz against 67 MHz, meets
    reasm_tracker: CCU2C 984, DP16KD 47, LUT4 17526, TRELLIS_FF 10258; placed TRELLIS_COMB 19892, DP16KD 47
    reasm_tracker: clock clk 77.2 MHz against 67 MHz, meets

## Parking, replay and fragments

The lane now carries the whole out-of-order procedure: a table of four parking slots,
park and replay orders, fragment orders with the edge context advanced through the gap,
combine orders at the edge and between two fragment islands, a FIN held in the highest
island and the merges after a locate. From run 6 on the runs use the unit flow's file
list, every file of `rtl` with the FPGA wrappers, so the lane clock gates are the FPGA
form's enables. Run 6 is run 5's RTL with that list.

    FREQ=67 bash scripts/ooc/run_ooc.sh reasm_tracker $(ls rtl/*.v rtl/wrap/fpga/*.v)

Run 7, the first complete version, closed at 74.5 MHz but took 24,212 LUT4, 6,415 more
than run 6. Most of the growth was in the island list, because every merge, insert and
take wrote the 4 x 51 island fields from its own branch and each field had about
fourteen sources. Run 8 moves inserts, merges and takes into one sequencer step with its
own operation register, and gives the work order context and the record write one
source each. That costs one cycle on a locate, a merge and an edge take. It brought the
lanes to 20,798 LUT4 but missed at 65.6 MHz: the check of a segment's end against the
highest island's right (FIN held in an island) sat ahead of the piece rule at DECIDE,
a 15.24 ns path from `ws_isl_cnt` through the island mux and a carry chain into the
work order enables, 12.04 ns of it routing. Run 9 registers the FIN comparisons at
CLASS and the fragment's "inside the edge FPDU" test in the new FRAG step, which only
pieces beyond the edge pass through.

| Run | Change | Seed | Fmax (MHz) | LUT4 | FF | CCU2C | DP16KD |
|---|---|---|---|---|---|---|---|
| 6 | run 5's RTL, unit flow file list | 1 | 75.3 | 17,797 | 10,258 | 984 | 47 |
| 7 | parking, replay, fragments, combine, FIN in an island | 1 | 74.5 | 24,212 | 11,372 | 1,306 | 47 |
| 8 | one island list step, single context sources | 1 | 65.6 (fail) | 20,798 | 10,914 | 1,307 | 47 |
| 9 | FIN and fragment comparisons registered (final) | 1 | 70.9 | 20,674 | 10,920 | 1,343 | 47 |
| 9 | the same | 2 | 68.4 | 20,674 | 10,920 | 1,343 | 47 |

Report lines of run 9, seed 1 and seed 2:

    reasm_tracker: clock clk 70.9 MHz against 67 MHz, meets
    reasm_tracker: CCU2C 1343, DP16KD 47, LUT4 20674, TRELLIS_FF 10920; placed TRELLIS_COMB 23950, DP16KD 47
    reasm_tracker: clock clk 68.4 MHz against 67 MHz, meets

On seed 1 the critical path runs from the registered FIN comparison through the piece
rule into the work order enables, 14.1 ns of which 11.4 ns is routing. Seed 2 keeps
only 1.4 MHz of margin, so the piece rule at DECIDE is the next path to split.

## Against the budget

The requirements estimate 7,000 LUTs for both trackers. Run 5 takes 17,526, two and a
half times that. A `-noflatten` synthesis of one lane (run 3's RTL) gives 8,509 LUT4,
of which the four SECDED decoders take 2,096 and the four encoders 692, so the error
correction of the two lanes alone is 5,576. The rest of a lane is about 5,700: the working copy of the
540-bit entry with its many sources, the 256-context order and record muxes, the
island shift and rebase logic and the used map. This is a known miss. Ways to reduce
it, none tried: two decoders a lane used over two cycles (about 760 LUT4 a lane,
one more cycle), and keeping islands in the working copy as a packed field updated by
one shared shifter.

Run 9 adds 2,877 LUT4 to run 6 for both lanes. Synthesised alone, one lane grows from
8,898 to 10,519 LUT4. Disabling one feature at a time in run 8's RTL showed about 700
LUT4 a lane for the fragment rule with its joins and combines and about 200 for the
replay. The pool still takes 15 of its 18 blocks, because the record's vpart fields
stay zero: a fragment island stops at the edge FPDU's CRC field and the edge combines
its part, so no closed part is ever stored. With the state SRAM's 32, the tracker uses
47 blocks against the 50 of the specification's block table.

## Not done

Runs 6 to 8 on seed 1 only. No full-design run was made with this RTL.

## Area cut: one decoder and encoder, a free list, one island step

The whole design did not route at 85% logic fill, and the tracker took 23,360
combinational cells (LUT4 and two per CCU2C) in the flattened synthesis of
`reasm_tracker`. We cut it in steps, running the tracker unit test in both wrapper forms
after each and measuring one lane (`tracker_lane`, flattened) with the same yosys flow.

- One SECDED decoder and one encoder a lane. The read data is taken from the port one
  word a cycle in the order 0, 2, 3, 1 and decoded straight into the working copy. A
  segment that word 0 admits goes on to PIECE, and an uncorrectable flag of a later
  word, known by its first DECIDE, sends it back to admission. The write-back encodes
  one word a cycle into the write data register. The front no longer holds an item
  while the sequencer works, so the same-connection check, the admission copy of the
  entry and the 576-bit decode register went, and read state takes its word from the
  decoder instead of a 4:1 mux of 135 bits. The first try wrote the write data
  register through a variable part select, which yosys built as a shifter, and saved
  only 415 cells a lane until each word got its own enable.
- A free list instead of the used map. Records not taken since reset come from a
  counter, freed ones from a 256 x 8 `mem_sdp` in the lane. A free writes the record
  with `used` 0, and the destroy scan trusts that bit below the counter, which the
  unit test had never reached before. A new check (`ecc_late_word`) now corrupts word
  2 of an entry with islands, so the late flag and the scan both run. It fails, as it
  should, with the DECIDE redirect removed.
- One island list step. Inserts, removes, merges, takes, the rebase after an edge
  move, and the right end of an extend or a held FIN pass one datapath with one
  subtractor per field, where the rebase and the remove had 14 and every branch wrote
  the fields itself.
- Sharing. CLASS derives "inside" and "next" from one comparison per island, the
  extend and locate index is CLASS's own, and the context an edge take loads from the
  pool reaches the working copy through `dq_ctx`. That last change alone took 452 LUT4
  a lane, because the pool data had been a fifth source of the 223-bit edge context.

| Step (one lane, flattened) | LUT4 | CCU2C | Cells |
|---|---|---|---|
| before | 10,362 | 669 | 11,700 |
| one decoder and one encoder | 10,011 | 637 | 11,285 |
| free list | 8,582 | 644 | 9,870 |
| one island list step | 7,601 | 584 | 8,769 |
| CLASS comparisons, item fields | 7,342 | 584 | 8,510 |
| edge take through `dq_ctx` | 6,890 | 584 | 8,058 |

Two tries did not pay and were left out: registering the decoder output saved 105
LUT4 a lane for one more cycle of turnaround, and passing an extend order's record
context through `dq_ctx` as well cost 33 LUT4 more.

Both lanes, flattened, before and after (`synth_ecp5 -nowidelut -top reasm_tracker`):

| | LUT4 | CCU2C | TRELLIS_DPR16X4 | Cells | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| before (run 9 RTL) | 20,674 | 1,343 | 0 | 23,360 | 10,920 | 47 |
| after | 13,854 | 1,172 | 0 | 16,198 | 7,578 | 49 |

The cut is 7,162 cells, 31%, against the 10,360 that the share of 13,000 needed. The
target is missed by 3,198 cells. The rest of a lane is about 2,000 cells of SECDED
(decoder 524, its 4:1 word mux 433, encoder and image mux about 600), the island
step (about 850), the working copy's wide sources and the piece arithmetic (`pos`,
`ws_rcv`, `cl_b_off` and the duplicate count, about 1,000), and the order context.
The next candidates are one shared adder for the piece offsets and keeping island
fields above `isl_cnt` zero so that the image needs no mask.

The same-connection turnaround grew from `11 + L` to `14 + L` cycles, 32 for `L` = 18
against the 33 of a minimum frame. The unit test's 54 segments of one connection took
1,428 cycles before and 1,590 after, 28 to 31 cycles between reads for MPA latencies
of 14 to 17. Different connections no longer overlap in the front, so they take the
same `14 + L`.

Run 10 is this RTL out of context, with the unit flow's file list:

    FREQ=67 bash scripts/ooc/run_ooc.sh reasm_tracker $(ls rtl/*.v rtl/wrap/fpga/*.v)

Seed 2 was placed and routed by nextpnr-ecp5 directly on the same netlist, with the
script's options and `--seed 2`.

| Run | Change | Seed | Fmax (MHz) | LUT4 | FF | CCU2C | DP16KD | placed TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| 9 | before | 1 | 70.9 | 20,674 | 10,920 | 1,343 | 47 | 23,950 |
| 10 | one decoder and encoder, free list, island step (final) | 1 | 72.9 | 13,854 | 7,578 | 1,172 | 49 | 16,740 |
| 10 | the same | 2 | 75.8 | 13,854 | 7,578 | 1,172 | 49 | 16,740 |

Report lines of run 10, seed 1, and the nextpnr line of seed 2:

    reasm_tracker: clock clk 72.9 MHz against 67 MHz, meets
    reasm_tracker: CCU2C 1172, DP16KD 49, LUT4 13854, TRELLIS_FF 7578; placed TRELLIS_COMB 16740, DP16KD 49
    Info: Max frequency for clock 'clk': 75.84 MHz (PASS at 67.00 MHz)

On both seeds the critical path runs from lane 1's pool read data through the destroy
scan's record check into the pool address enable, 13.72 ns on seed 1 with 7.47 ns of
routing. The decoder now feeds the working copy's multiplexers instead of a register,
and that path did not come out as the critical one.

The unit test passes 23 of its 25 checks in both forms with the two listed misses,
and the top-level cases pass, 24 of 24 in each form. The pipeline model was not run
again, and the lane clock gates are again not timed here.

## Same-connection turnaround

Minimum frames of one connection at line rate arrive every 33.6 core cycles. A 6-byte
segment that extended an island took `24 + L` cycles from read to read, and an in-order
segment below an island took `21 + L`, 42 and 39 at `L` = 18. The extend read its
island record at DECIDE and waited two cycles for it, and both kinds then went from
the list step through PIECE, CLASS, FRAG, DECIDE, FIN and the message step before the
write-back. At the top level a run of 700 extends on port 0 overflowed the frame FIFO,
lost frames and posted its Send entry after 103.00 µs.

The fix has three parts:

- CLASS reads the record of the island whose `right` the piece starts at, so an extend
  order is registered at DECIDE with the record's context, one cycle after an order
  at the edge because the piece passes FRAG;
- a done that ends a segment without FIN or waiting message goes from APPLY through
  the one list step to the write-back, for an extend whose island does not meet the
  next one and for an in-order piece whose edge does not reach island 0;
- that list step encodes a word of the write-back, word 0 after a rebase and word 1
  after an extend, whose APPLY has already encoded word 0. Both steps change words 2
  and 3 only.

All three kinds now take `14 + L`. The unit test counts each order at an MPA latency
of 18 and allows 33 cycles a segment (`W` record of `tests/cases/tracker_vectors`).

| Segments of 6 bytes | before, at `L` = 18 | after, at `L` = 18 | after, measured |
|---|---|---|---|
| in order, 54 | 1,728 (32.0 each) | 1,728 (32.0 each) | 1,590 |
| extending island 0, 50 | 2,100 (42.0 each), fails | 1,600 (32.0 each) | 1,474 |
| in order below an island, 50 | 1,950 (39.0 each), fails | 1,600 (32.0 each) | 1,470 |

The top-level cases `min_frames_extend_line_rate` and `min_frames_inorder_line_rate`
pass in both forms. A probe on the tracker read of lane 0 (not committed) gave a mean
of 33.42 cycles between reads over 798 extends and 33.61 over 899 in-order segments,
which is the frame spacing, and a frame FIFO `no_fit_count` of 0 on both ports. On the
RTL before the fix the extend case fails with a 103.00 µs entry and 49 differences.
The worst entry of every other case is unchanged, `r3_crc_split_offsets` included
(66.85 µs).

Both lanes, flattened (`synth_ecp5 -nowidelut -top reasm_tracker`, same yosys):

| | LUT4 | CCU2C | TRELLIS_DPR16X4 | Cells | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| before | 13,771 | 1,168 | 0 | 16,107 | 7,578 | 49 |
| after | 13,795 | 1,172 | 0 | 16,139 | 7,580 | 49 |

The fix costs 32 cells. The RTL before the fix gives 16,107 cells here, 91 fewer than
the 16,198 recorded for run 10. We did not look for the cause.

Run 11 is this RTL out of context, seed 1, with the unit flow's file list. It met 67 MHz
with 0.3 ns to spare. The critical path is the one of run 10, lane 1's pool read data
into the enable of `pool_addr`, now 14.62 ns (6.42 ns logic, 8.20 ns routing), because
the CLASS read adds a term to that enable. Another seed was not run, and the router took
about 45 minutes on a loaded machine.

| Run | Change | Seed | Fmax (MHz) | LUT4 | FF | CCU2C | DP16KD | placed TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| 10 | before | 1 | 72.9 | 13,854 | 7,578 | 1,172 | 49 | 16,740 |
| 11 | record read at CLASS, direct write-back after the list step | 1 | 68.4 | 13,795 | 7,580 | 1,172 | 49 | 16,681 |

    reasm_tracker: clock clk 68.4 MHz against 67 MHz, meets
    reasm_tracker: CCU2C 1172, DP16KD 49, LUT4 13795, TRELLIS_FF 7580; placed TRELLIS_COMB 16681, DP16KD 49

The unit test passes 26 of its 28 checks in both forms with the two listed misses, the
top-level cases pass, 28 of 28 and the listed miss in each form, and the lint is clean.
The pipeline model was not run again.

## Line rate in every arrival order and the CRC part as the rules give it

A lane held one item from its state read to its write and spent 14 cycles of its own
on every segment (read, fetch, decode, admission, piece offsets, CLASS, DECIDE, APPLY,
four encode steps and the write), so a single-piece segment took `14 + L` and any
segment with a second order was over the 33 cycles of a minimum frame. In
`r3_crc_split_offsets` lane 1 gets each FPDU as head, tail and middle. The tail's
fragment stopped at the edge FPDU's CRC field, which was then located and parked, and
the middle needed a framed order, a combine and a replay of the parked field: seven
orders for three frames and an entry after 66.85 µs.

The fix, in the order it was made:

- The CRC part follows the rules. Fragment orders and extends of fragment islands run
  with the deferred store's budget and pass through the CRC field. The MPA unit's
  `dn_frag_crc` and `dn_frag_len` (wired through `reasm_tracker` and
  `ddp_subsystem`) give `V_part`, which the record keeps in `vpart`, `vpart_len` and
  `vpart_ok`. The edge combine then gives `V`, sent as a verdict message (`tk_op` 1)
  ahead of the edge release. A part that closes in front of an island that begins at
  a header moves into that island's record. The fields now lie in bits 318:270, the
  pool's last three slices, which `tracker_pool` writes alone on `pl_part`, so that
  move needs no read. The split FPDU takes four orders.
- Bypass. A segment of the connection whose item is in WB is taken in that cycle
  without a read and starts at ADM. The write is left to the last item of the run.
- Shorter steps. A bypassed item registers its offsets at ADM and goes to CLASS. A
  segment whose last piece has been applied goes from PIECE to WB, or to the
  messages. A fragment that forms an island writes back from its list step. CLASS
  reads island 0's record for a piece at the edge, so the edge combine is registered
  three cycles after the framed order's done, and the verdict is offered at the
  combine's APPLY and taken while the edge takes the island.
- A piece without a whole marker goes to the park decision without a locate order.

Tracker unit test, `make -C tb/unit/tracker test`, cycles with every order that
passes segment bytes counted at `L` = 18 (the `W` checks; the last five are new, and
"before" is the committed RTL run with the new vectors and the committed lane binding,
before the two-connection checks were written):

| Check | Segments | Orders before | Before | Orders after | After | Allowed |
|---|---|---|---|---|---|---|
| `turn_inorder_l18` | 54 | 54 | 1,728 | 54 | 1,304 | 1,782 |
| `turn_extend` | 50 | 50 | 1,600 | 50 | 1,306 | 1,650 |
| `turn_inorder_island` | 50 | 50 | 1,600 | 50 | 1,257 | 1,650 |
| `turn_split_fpdu` | 30 | 70 | 1,790 | 40 | 938 | 990 |
| `turn_frag_join` | 40 | 56 | 1,808 | 56 | 1,304 | 1,320 |
| `turn_park_replay` | 20 | 40 | 1,100 | 30 | 778 | 660 |
| `turn_two_conns_inorder` | 108 | | | 108 | 3,456 | 3,564 |
| `turn_two_conns_split` | 60 | | | 80 | 2,340 | 1,980 |

    MEASURE turn_split_fpdu: 30 segments in 908 cycles, 40 orders (30 passing bytes), 938 cycles at an MPA latency of 18 (990 allowed)
    MEASURE turn_frag_join: 40 segments in 1305 cycles, 56 orders (40 passing bytes), 1304 cycles at an MPA latency of 18 (1320 allowed)
    MEASURE turn_park_replay: 20 segments in 818 cycles, 30 orders (20 passing bytes), 778 cycles at an MPA latency of 18 (660 allowed)
    MEASURE turn_two_conns_split: 60 segments in 2280 cycles, 80 orders (60 passing bytes), 2340 cycles at an MPA latency of 18 (1980 allowed)

`turn_park_replay` stays a listed miss of the unit test: each swapped pair needs a
park, a framed order and a replay in series, 77 cycles at `L` = 18 against 66. Closing
it needs the MPA unit to take an order before the previous one's done, or a locate
that parks its own leading part, and neither was tried. A new check,
`frag_close_merge`, covers a closed part that moves into an island beginning at a
header, as a new fragment and as an extend. With the move's record write removed it
fails with four wrong CRC verdicts.

`turn_two_conns_split` is listed as well: when two connections alternate segment by
segment every segment reads its entry, 8 cycles more than a bypassed one, and FPDUs in
three take 39 cycles a segment. Overlapping the next item's read with the sequencer
would need a second working copy and was not tried.

The pipeline model was not run again and has no bypass (section "Model checks" of the
specification).

Tests of this RTL: `make -C tb/unit/tracker test` passes 30 of 34 checks in both forms
with the four listed misses (`deferral`, `fin`, `turn_park_replay`,
`turn_two_conns_split`), and `make -C tb/unit/tracker planted` catches its planted
expectation. `make -C tb/top test JOBS=3` passes all 30 cases in each form with
`tb/top/KNOWN_MISSES` empty; `r3_crc_split_offsets` takes 1.92 µs in both (66.85 µs
before). `bash scripts/lint.sh` is clean. The MPA unit was not changed, and its test
was not run.

## Area and routing demand with the changes above

Run 12 is the RTL of the section above, out of context with the unit flow's file list,
on three seeds side by side. Seed 1 ran through the script, seeds 2 and 3 through
nextpnr-ecp5 directly on the same netlist with the script's options and `--seed`.
Routing passes per arc are router1's last `(re-)routed arcs` count over the arcs it set
out to route.

    FREQ=67 bash scripts/ooc/run_ooc.sh reasm_tracker $(ls rtl/*.v rtl/wrap/fpga/*.v)

| Run | Seed | Fmax (MHz) | LUT4 | FF | CCU2C | DP16KD | placed TRELLIS_COMB | Arcs | Passes per arc | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| 11 | 1 | 68.4 | 13,795 | 7,580 | 1,172 | 49 | 16,681 | | 2.15 (`runs/pnr/full_design.md`) | 640 |
| 11, again | 1 | 68.4 | 13,795 | 7,580 | 1,172 | 49 | 16,681 | 70,131 | 2.80 | 3,168 |
| 12 | 1 | 79.2 | 14,878 | 7,940 | 1,200 | 52 | 17,844 | 74,743 | 2.49 | 1,638 |
| 12 | 2 | 75.1 | 14,878 | 7,940 | 1,200 | 52 | 17,844 | 74,779 | 2.27 | 1,280 |
| 12 | 3 | 79.7 | 14,878 | 7,940 | 1,200 | 52 | 17,844 | 74,680 | 2.36 | 706 |

    reasm_tracker: clock clk 79.2 MHz against 67 MHz, meets
    reasm_tracker: CCU2C 1200, DP16KD 52, LUT4 14878, TRELLIS_FF 7940; placed TRELLIS_COMB 17844, DP16KD 52
    Info: Max frequency for clock 'clk': 75.09 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 79.69 MHz (PASS at 67.00 MHz)

Run 11 was routed again on the committed RTL, in the same hours as run 12, to compare
the passes per arc on one machine and one nextpnr. It gave the recorded 68.4 MHz and
critical path (pool read data into the enable of `pool_addr`, 6.42 ns logic and
8.20 ns routing) but needed 2.80 passes per arc, not the 2.15 recorded, so the two
figures of run 12 against 2.80 are the comparison that holds. The route times were
taken on a machine with a load average of 20 to 35 and say little.
On seeds 1 and 2 the critical path runs from lane 0's `off_pos` (CLASS's input)
through the piece rule into the enables of the work order and drop registers, 12.63
and 13.31 ns with 10.61 and 11.12 ns of routing. On seed 3 it is lane 1's SECDED
decoder from `dec_code` into the uncorrectable flag, 12.55 ns with 10.17 ns of routing.

The pool now keeps all 18 of its slices, because the closed part of a fragment island
lies in the last three, so the tracker takes 52 blocks (32 state SRAM, 18 pool, 2 free
lists) where run 11 took 49.

Where the logic goes. A synthesis that keeps the hierarchy (`synth_ecp5 -nowidelut
-noflatten -top reasm_tracker`, same files) gives per module:

| Module | LUT4 before | CCU2C before | FF before | LUT4 after | CCU2C after | FF after |
|---|---|---|---|---|---|---|
| `tracker_lane`, lane 0 | 6,202 | 584 | 3,784 | 6,676 | 598 | 3,964 |
| `tracker_lane`, lane 1 | 6,133 | 584 | 3,784 | 6,636 | 598 | 3,964 |
| `secded_dec`, one a lane | 524 | | | 524 | | |
| `secded_enc`, one a lane | 173 | | | 173 | | |
| `tracker_pool` | | | | 2 | | |
| `reasm_tracker` glue | 75 | 4 | 12 | 75 | 4 | 12 |
| total | 13,804 | 1,172 | 7,580 | 14,783 | 1,200 | 7,940 |

Trial syntheses of one lane, flattened, with one part removed at a time from the new
RTL (not kept):

| Lane | LUT4 | CCU2C | FF |
|---|---|---|---|
| committed RTL | 6,982 | 584 | 3,784 |
| new RTL | 7,383 | 598 | 3,964 |
| without the bypass | 7,438 | 594 | 3,963 |
| without the closed part (no `vpart` read or written) | 7,210 | 598 | 3,817 |
| without the park decision that skips the locate | 7,286 | 581 | 3,964 |
| without the mask of island fields above `isl_cnt` in the write image | 7,459 | 594 | 3,964 |

So the closed part of the rules costs 173 LUT4 and 147 flip-flops a lane, the park
decision without a locate 131 cells, and the bypass nothing that synthesis shows. The
mask of the write image, named earlier as a candidate, saves nothing. The lanes grew
by about 1,100 cells in all, 7%, and no cut was made in this step, so the tracker
stays at about two and a half times the 7,000 LUTs of its row.

The island fields are the tracker's widest fan-out. Read from the RTL: each of the
eight `left` and `right` offsets (20 bits) feeds the four CLASS comparisons against
`off_pos` and `off_end`, the meet tests of APPLY (`ext_meets_up`, `ext_meets`,
`new_meets`, `frag_meets`), the edge advance (`il[0]`, `ir[0]`), the FIN test of the
highest island, the list step with three sources each and the write image, about ten
loads per bit, all in words 2 and 3 of the entry. The critical path of seeds 1 and 2
starts at `off_pos`, the other side of those comparisons, and that of seed 3 runs
through the SECDED decoder's XOR trees. The restructures this points to, holding the
islands as a list that one comparator walks, or reading the four words from separate
addresses so that the 4:1 word multiplexer goes, were not tried.

## Island fields read once, state bits placed by word position

The lanes are the densest region of the full-device placement, and out of context they
needed two to two and a half routing passes per arc against 1.15 for the MPA unit. Two
structures stood out in `tracker_lane`:

- The island fields (left and right of four islands, words 2 and 3 of the entry) had
  about ten loads per bit: the CLASS comparisons, three 4:1 multiplexers at APPLY for
  the island above the extended one (`il[isl_sel + 1]` and again `il[lx_up]`, which
  synthesis kept apart) and for the next island (`il[ins_at]`), the edge advance, the
  FIN test, the list step and the write image.
- The 4:1 word multiplexer in front of each lane's decoder took its 576 inputs from all
  32 macros of the state SRAM, because word `w` lay in macros `8w` to `8w + 7`.

We changed the RTL in steps, ran the tracker unit test after each and measured one lane
flattened (`synth_ecp5 -nowidelut -top tracker_lane`, cells are LUT4 and two per
CCU2C). A step was kept only when it paid.

- Bit placement. `state_sram` puts bit `p` of all four words in the same macro. Macros
  `2m` and `2m + 1` hold bits `9m` to `9m + 8` of every word, and only bit `9m + 4` is
  split between the two. Every input of a lane's word multiplexer, and every word of
  its write data register, now lies in one macro or its neighbour. The ports keep the
  logical layout, so the lanes, the testbenches and the planted ECC fault see no
  change, and the lane synthesizes to the same cells.
- Islands registered at CLASS. Beside its comparisons, CLASS registers the left end and
  the `lpark` and `part` flags of the next island up and of the island above the one at
  whose right the piece starts, and the record and `part` flag of that island. APPLY
  tests an extend, a locate and a fragment against these registers with one comparator
  for each left end. The insert position is CLASS's own next-island index, so its copy
  registered at DECIDE went. The registers hold because no list step runs between a
  piece's CLASS and its APPLY.
- One adder for the edge plus an offset. DECIDE (the end of the piece or of the island
  that holds it), the replay end at the edge advance and the take of island 0 each had
  a 32-bit adder on `ws_rcv`. The addend is now chosen by state.
- One adder for the duplicate bytes of a piece, where DECIDE had three.

| Step (one lane, flattened) | LUT4 | CCU2C | Cells | TRELLIS_FF |
|---|---|---|---|---|
| committed RTL (cf1e1d8) | 7,710 | 651 | 9,012 | 3,986 |
| bit placement in the state SRAM | 7,710 | 651 | 9,012 | 3,986 |
| islands registered at CLASS, shared meet comparisons | 7,601 | 647 | 8,895 | 4,028 |
| one adder for the edge plus an offset | 7,653 | 603 | 8,859 | 4,028 |
| record and part flag of the island at the piece's start registered at CLASS | 7,545 | 604 | 8,753 | 4,037 |
| one adder for the duplicate bytes | 7,551 | 591 | 8,733 | 4,037 |

These did not pay and were taken out again:

- summing the two short terms of a framing error's FPDU start before the 32-bit
  subtraction (34 cells more);
- subtracting each island field where it is held and shifting after, instead of
  shifting first (108 cells more);
- registering at CLASS the records of the island above and of the next island as well
  (48 cells more), because each moves a multiplexer without removing one;
- writing the island fields above `isl_cnt` unmasked (11 cells more), as found before.

Trial syntheses of the final lane with one part cut out (not kept, the function is
broken on purpose) show where the bulk stays. The list step's eight subtractors take
405 cells, the image multiplexer in front of the encoder 405, and the word multiplexer
in front of the decoder at least 354. One subtractor per field is the floor while every
field moves in one step, and the two multiplexers stay while one decoder and one
encoder serve four words, so none of the three goes without a change to the state
layout or to the pipeline's cycles.

Both lanes, flattened (`synth_ecp5 -nowidelut -top reasm_tracker`, the unit flow's file
list):

| | LUT4 | CCU2C | Cells | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| committed RTL (cf1e1d8) | 15,511 | 1,328 | 18,167 | 8,018 | 52 |
| after | 15,196 | 1,209 | 17,614 | 8,120 | 52 |

The committed RTL is 633 LUT4 above run 12 because the epoch sweep and the rule fixes
came after that run. With the hierarchy kept, the lanes go from 7,001 and 6,958 LUT4
(647 and 651 CCU2C) to 6,757 and 6,770 (591 each), beside the decoder (524) and encoder
(173) of each lane, and the cut is 553 cells for both lanes, 3%. The tracker stays at
about two and a half times the 7,000 LUTs of its row.

Run 13 places and routes both lanes out of context, before (the committed RTL, cf1e1d8)
and after, on seeds 1 to 3. Seed 1 ran through the script, seeds 2 and 3 through
nextpnr-ecp5 directly on the same netlist with the script's options and `--seed`. All
six ran in the same hour on a machine with a load average of 30 to 35, so the route
times compare with each other and with nothing else.

    FREQ=67 bash scripts/ooc/run_ooc.sh reasm_tracker $(ls rtl/*.v rtl/wrap/fpga/*.v)

| Run | Seed | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | placed TRELLIS_COMB | Arcs | Passes per arc | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| 13, before | 1 | 74.1 | 15,511 | 1,328 | 8,018 | 52 | 18,789 | 77,540 | 2.82 | 3,752 |
| 13, before | 2 | 73.7 | 15,511 | 1,328 | 8,018 | 52 | 18,789 | 77,544 | 2.68 | 2,199 |
| 13, before | 3 | 75.3 | 15,511 | 1,328 | 8,018 | 52 | 18,789 | 77,529 | 3.03 | 3,820 |
| 13, after | 1 | 74.4 | 15,196 | 1,209 | 8,120 | 52 | 18,196 | 76,211 | 2.27 | 538 |
| 13, after | 2 | 74.8 | 15,196 | 1,209 | 8,120 | 52 | 18,196 | 76,359 | 2.25 | 534 |
| 13, after | 3 | 71.3 | 15,196 | 1,209 | 8,120 | 52 | 18,196 | 76,417 | 2.30 | 614 |
| 13, after without the bit placement | 1 | 74.7 | 15,222 | 1,208 | 8,120 | 52 | 18,220 | 76,130 | 2.38 | 766 |

    reasm_tracker: clock clk 74.4 MHz against 67 MHz, meets
    reasm_tracker: CCU2C 1209, DP16KD 52, LUT4 15196, TRELLIS_FF 8120; placed TRELLIS_COMB 18196, DP16KD 52
    Info: Max frequency for clock 'clk': 74.76 MHz (PASS at 67.00 MHz)

The routing passes per arc fall from 2.68 to 3.03 to 2.25 to 2.30, and the router
needs a quarter to a third of the time. The last row is the new lane with the old bit
placement, on seed 1 only. It puts 2.82 to 2.38 of that seed's gain in the lane and
2.38 to 2.27 in the bit placement, which one seed cannot settle. Every seed meets
67 MHz. On seeds 1 and 3 the critical path is the one of runs 10 and 11, lane 0's pool
read data through the destroy scan's record check into the enable of `pool_addr`
(13.44 ns, 5.72 ns logic and 7.72 ns routing on seed 1). On seed 2 it runs from
`dec_code` through the SECDED decoder, 13.38 ns of which 10.82 ns is routing, because
that seed placed the decoder 51 columns from its input register.

Tests of this RTL: `make -C tb/unit/tracker test` passes 40 of its 42 checks in both
forms with the two listed misses (`turn_park_replay`, `turn_two_conns_split`), and every
MEASURE line gives the same cycles as the committed RTL. `make -C tb/unit/tracker
planted` catches its planted expectation. `make -C tb/top test JOBS=3` passes all 50
cases in each form with `tb/top/KNOWN_MISSES` empty, and `bash scripts/lint.sh` is
clean. A bit placement with two bits of a word on one macro bit, planted in a copy of
`state_sram`, failed the unit test at once (a payload beat without a piece header),
but the testbench then ran on without ending and was stopped after 30 minutes.

Not done: the pipeline model was not run again, because no stall, bypass or step
changed. No full-design place and route was made with this RTL, so its effect on the
seeds that did not route is not known.

## Counted parked bytes

A parked part now counts against `PARK_MAX_BYTES` by the rule of the specification
(section "Parking and replay"), where every parked byte counted before. We kept the
count out of DECIDE and LDEC as far as the cycles allow:

- Each slot keeps its count (`sl_count`) beside its length, which the replay still
  uses. The count is registered at LDEC (`lx_park_count`) and written with the slot at
  APPLY.
- The sum of the valid slots' counts gives two limits registered every cycle, in place
  of the old `park_sum`: `896 - S` and `4588 - 8 S`, each at least 0. A marked part of
  `n > 516` bytes fits exactly when `3 n <= 4588 - 8 S`, so the test of a piece that
  extends a fully parked island (registered at FRAG) and the park test after a locate
  each compare `n` or `3 n` with a register. Against the old sum and compare, each
  test has one adder more (`3 n`) in front of its comparison.
- No sequencer step was added. Every MEASURE line of the unit test gives the same
  cycles as the committed RTL.

Run 14 places and routes both lanes out of context, before (the committed RTL, f768ab2)
and after, on seeds 1 to 3. Each netlist was synthesized once with the script's yosys
command and the unit flow's file list, and nextpnr-ecp5 ran on it with the script's
options (`--out-of-context --placer static --freq 67`) and `--seed 1`, `2` and `3`, the
three seeds side by side.

| Run | Seed | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | placed TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| 14, before | 1 | 70.8 | 15,342 | 1,234 | 8,138 | 52 | 18,412 |
| 14, before | 2 | 77.0 | 15,342 | 1,234 | 8,138 | 52 | 18,412 |
| 14, before | 3 | 73.8 | 15,342 | 1,234 | 8,138 | 52 | 18,412 |
| 14, after | 1 | 71.4 | 15,590 | 1,322 | 8,266 | 52 | 18,900 |
| 14, after | 2 | 68.2 | 15,590 | 1,322 | 8,266 | 52 | 18,900 |
| 14, after | 3 | 69.5 | 15,590 | 1,322 | 8,266 | 52 | 18,900 |

    Info: Max frequency for clock 'clk': 71.40 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 68.21 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 69.48 MHz (PASS at 67.00 MHz)

Every seed meets 67 MHz. No critical path passes through the new logic. On seeds 1 and
2 it is the known path from the pool's read data through the destroy scan's record
check into the enable of lane 1's `pool_addr` (14.01 ns with 7.76 ns of routing, and
14.66 ns with 8.60 ns):

    Info:   clk-to-q  4.26  4.26 Source u_pool.g_slice[0].u_mem.g_bank[0].g_column[0].u_tile.u_ebr.DOB0
    Info:      setup  0.00  14.66 Source g_lane[1].u_lane.pool_addr_TRELLIS_FF_Q_6.CE

On seed 3 it runs from lane 0's `ws_rcv` through a 32-bit carry chain of admission
into the enable of a working-copy register, 14.39 ns with 10.75 ns of routing. Before,
seed 1 ended at the enable of `wo_beyond` (14.13 ns), seed 2 was the pool path (12.99
ns) and seed 3 the `ws_rcv` path (13.55 ns). The 8.8 MHz that seed 2 lost are on the
pool path, which the change does not touch. nextpnr reports only the worst path, so
the slack of the new comparisons themselves is not known.

The change costs 248 LUT4, 88 CCU2C and 128 flip-flops for both lanes. Sharing the
`3 n` adder between the LDEC test and the count was tried and left out, because it
took 49 LUT4 and 8 CCU2C more.

Tests of this RTL: `make -C tb/unit/tracker test` passes 49 of its 51 checks in both
forms with the two listed misses, on vectors regenerated from the reference model
(they came out unchanged). `make -C tb/top test JOBS=3` passes all 66 cases in each
form, with `r5_single_segment_delays` and `tracker_drop_classes` regenerated from
the reference model, the two cases that the model's count changes. `bash
scripts/lint.sh` is clean.

Not done: the Murphi models were not run again. The message model still counts its
parked cells in full against its own limit of 6 cells and does not hold the count. No
full-design place and route was made with this RTL.
