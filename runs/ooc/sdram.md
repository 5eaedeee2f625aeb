# SDRAM path, out-of-context timing against 167 MHz

The two write crossings, the arbiter and the controller were placed and routed together
with `scripts/ooc/sdram_ooc.sh` (yosys `synth_ecp5`, nextpnr-ecp5 `--85k --package
CABGA381 --speed 8 --out-of-context --placer static`), with the FPGA forms of `mem_sdp`.
The script wires the four modules as the top level will, drops the `syn_useioff`
attributes and the clock `ODDRX1F` (an out-of-context block has no I/O cells) and turns
the DQ tristate into logic. Clocks are constrained by a pre-pack script: `sd_clk`
167 MHz, a third above 125 MHz, `core_clk` 67 MHz and `usb_clk` 80 MHz. The script
fails on any clock below its target or missing from the report. It takes the seed as
its argument and writes to `build/ooc/sdram/seed<N>`, so two seeds can run side by side.

## First closure attempt (before)

The first run failed at 93.9 MHz. The worst path left the FIFO block RAM (4.26 ns
clock to out without its output register), took the beat's last flag into the count of
bursts left to fetch and ended at the fetch pointer enable. The fetch now follows the
crossed write pointer alone, and a separate crossed count of whole bursts decides
when a burst may start.

At 119.6 MHz the worst path was the host chunk length (subtract, compare, add). The
length is now registered one cycle ahead.

The next paths ran from the command choice through the take signal to the shift enables
of every queue entry, across the die from the controller to the crossing (routing 7.4 of
9.4 ns). The controller now registers its take, and the source drops a beat one cycle
after it was used. The controller reads the first two queued beats and skips the one it
has just used. Its own valid and last flags of the beat in use are registers, loaded
from the sources' next-cycle flags, and the queue registers read data once before
storing it, so that no flag depends on the block RAM output. The bank timers keep their
flags in registers that compare the present counts with constants, and the count of
whole bursts compares two precomputed differences, the take only choosing between them.

Registering the arbiter's look-ahead to the second burst of a lane broke the hand-over
of an open row between consecutive bursts of one lane (32 activations instead of 1 in
the single-lane test) and gave no gain, so it was undone. Letting the host's grant look
at the lanes of the previous cycle first moved the result by noise only and was undone
too. After DQ moved to `BB` cells (below), seed 1 fell to 121.1 MHz on the path from a
lane's queue through the job choice to the host grant, so that change went back in,
and it lifted the worst seed to 128.9 MHz. The last wrapper edit alone moved seed 1 to
126.4 MHz.

| Run | sd_clk (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|
| first RTL | 93.9 | 1,915 | 1,397 | 6 |
| fetch without the read data | 119.6 | 1,923 | 1,629 | 6 |
| registered host chunk length | 117.8 | 2,321 | 1,635 | 6 |
| timer flags in registers | 106.1 | 1,798 | 1,659 | 6 |
| take delayed inside the queue | 102.4 | 2,261 | 1,816 | 6 |
| take registered in the controller | 99.2 | 2,203 | 1,819 | 6 |
| whole-burst count registered | 133.0 | 2,268 | 1,805 | 6 |
| next-cycle beat flags, read data not yet registered, seeds 1 and 2 | 129.9, 118.9 | not recorded | not recorded | 6 |
| read data registered in the queue, seeds 1, 2, 3 | 141.6, 140.5, 134.9 | not recorded | not recorded | 6 |
| timer flags from constant compares, seeds 1 to 4 | 134.7, 136.3, 135.0, 137.6 | not recorded | not recorded | 6 |
| host grant on the lanes of the last cycle (first try), seeds 1 to 4 | 132.7, 136.7, 131.8, 131.9 | not recorded | not recorded | 6 |
| DQ through `BB` cells, seeds 1, 2, 3, 4 | 121.1, 147.0, 133.4, 136.5 | 2,602 | 2,311 | 6 |
| host grant on the lanes of the last cycle, seeds 1, 2, 3, 4 | 128.9, 136.4, 136.7, 131.4 | 2,602 | 2,312 | 6 |
| final RTL and script (one unused wrapper wire less), seeds 1, 2, 3, 4 | 126.4, 135.9, 138.7, 131.6 | 2,598 | 2,312 | 6 |

Results move by a few MHz between seeds and between small changes, so single runs
within about 5 MHz of each other are not told apart here.

Report lines of that RTL, seed 1:

```
PASS sdram_ooc: clock core_clk 117.2 MHz against 67.0 MHz
FAIL sdram_ooc: clock sd_clk 126.4 MHz against 167.0 MHz
PASS sdram_ooc: clock usb_clk 1416.4 MHz against 80.0 MHz
cells: CCU2C 176, DP16KD 6, L6MUX21 36, LUT4 2598, PFUMX 259, TRELLIS_FF 2312
PASS sdram_ooc: 57 of 57 SDRAM pins use their I/O logic
Info: 2.17 ns logic, 5.74 ns routing
```

### I/O register packing

The out-of-context run cannot show the I/O registers, so the script also places
`sdram_ctrl` alone with the SDRAM balls of `constr/top.lpf` and counts the IOLOGIC
cells. The first try failed:

```
ERROR: Failed to pack flipflop 'io_oe_TRELLIS_FF_Q_9' with 'syn_useioff' set into IOLOGIC.
```

yosys had first merged the 32 output-enable registers into one, which a `keep` on
their process stopped. Packing still failed, because nextpnr turns an inferred tristate
into an I/O cell with an inverter on `T`, and the register then no longer drives the
pin. DQ now goes through `BB` cells whose `T` comes straight from a register holding
the inverted enable, and the data, tristate and input registers of a DQ cell share
clock and reset. All 57 pins now use their I/O logic (`IOLOGIC: 57/224`). A copy of
the design whose 32 `BB` cells share one tristate register makes the check fail with the
packing error above.

### Result of the first attempt

The 167 MHz target is missed. The 125 MHz clock is met on all four seeds, with 1 to 11%
margin out of context, which is thin. The worst paths now start at the queues' registered flags or
the host request state, pass the arbiter's job choice and end at enables in the
controller or the arbiter, seven LUT levels at most with two thirds of the delay in
routing. Removing them would take the job offer out of the cycle in which it is
accepted, which needs a longer look-ahead in the queues to keep the row hand-over
between a lane's bursts. The full-design run will show whether the margin holds next to
the full lanes. The crossing paths (Gray registers to their first flops) routed in
1.0 to 1.2 ns here, against the 8 ns bound.

The LUT count is 2,598 against the 2,500 of the plan, for the two crossings, the
arbiter and the controller together, and the unit uses 6 block RAMs against 4: the two
256-word host buffers are not in the plan.

## Area and timing rework

The path was about 3,100 LUT4-equivalent cells (LUT4 + 2 x CCU2C) against the 2,500 of
the plan, and closed 126 to 139 MHz. Half of the area was the prefetch queues. Each
lane's queue held 8 beats of 61 bits (address, data, byte enables, last) as a shift
register, the host write queue 8 words of 32 bits, and the arbiter and controller
multiplexed both the head beat and the one after it. Most of those bits only wait.

We changed the data path and the job offer:

- Data and byte enables now live in a `mem_sdp` of their own and are read at the commit
  pointer in the cycle of the take, two cycles before they are needed. The host words
  are read from the write buffer the same way. Each source zeroes its data register
  outside the cycle after its read, so the arbiter ORs them. The controller delays every
  command by three registers (`DELAY`) to meet its data, and the crossing publishes its
  acknowledge three cycles late (`LAUNCH`) so that it still moves at the WRITE's launch
  edge. The SDRAM unit test now checks that edge exactly against the pins, and fails
  with `LAUNCH` set one cycle off.
- A third `mem_sdp` per lane (512 x 15) holds each burst's bank and row, written with
  its last beat. A four-entry burst queue gives the arbiter the head burst and the next
  one from registers, which replaces the scan of the beat queue for the next last flag.
  The beat queue keeps only last flag and column (10 bits).
- The arbiter registers its choice and offers it a cycle later. The controller matches
  a job taken beside a running one against its row at once, which keeps the row
  hand-over of one lane's bursts (1 activation in 32 bursts, as before).
- Shallow logic where the reports pointed: one-hot queue counts for the entry enables,
  next-cycle flags and fetch, the fetch availability registered for both outcomes,
  the host chunk length in two registered steps, a registered accept flag in the
  controller, and the beat flags and bank timers built so that `do_col` makes the last
  choice.

The throughput figures of the unit test did not change (bulk 258.0, 17.28 and 16.19
cycles a burst, scattered 7.62, 5.15, 4.98, one bank 12.09, 9.07, 9.08).

| Run | sd_clk seeds 1, 2, 3 (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|
| before (RTL of the first attempt, rerun) | 126.4, 135.9, 138.7 | 2,598 | 2,312 | 6 |
| data read at take, host queue removed | 148.0, 147.2, - | 1,713 | 1,596 | 6 |
| registered job offer, immediate row match | 135.6, 131.0, - | 1,696 | 1,615 | 6 |
| burst queue from its own memory | 144.9, 146.6, - | 1,538 | 1,549 | 8 |
| beat flags from count flags, `do_col` last | 155.1, 153.6, - | 1,564 | 1,555 | 8 |
| chunk length in two steps, accept flag | 150.6, 144.9, - | 1,570 | 1,567 | 8 |
| one-hot queue level | 149.6, 163.6, - | 1,594 | 1,583 | 8 |
| one-hot occupancy, registered fetch test | 162.9, 155.5, - | 1,643 | 1,560 | 8 |
| binary pointers registered before the test | 164.8, 168.4, - | 1,560 | 1,600 | 8 |
| address and bank outside ACTIVE from the state | 166.9, 168.8, - | 1,596 | 1,600 | 8 |
| bank timers with `do_col` last | 159.8, -, 157.3 | 1,600 | 1,600 | 8 |
| final RTL (write `done` from the count flag) | 157.6, 170.7, 156.1 | 1,558 | 1,600 | 8 |

The cell counts are those of the script's flattened synthesis of the whole path. As in
the first attempt, results move by several MHz between seeds and between changes that
leave the logic equal, so single runs within about 5 MHz are not told apart.

Report lines of the final RTL, seed 1:

```
PASS sdram_ooc: clock core_clk 130.2 MHz against 67.0 MHz
FAIL sdram_ooc: clock sd_clk 157.6 MHz against 167.0 MHz
PASS sdram_ooc: clock usb_clk 1283.7 MHz against 80.0 MHz
cells: CCU2C 161, DP16KD 8, L6MUX21 12, LUT4 1558, PFUMX 110, TRELLIS_FF 1600
PASS sdram_ooc: 57 of 57 SDRAM pins use their I/O logic
```

## Area

Each unit synthesized alone and flattened (`synth_ecp5 -nowidelut`), the crossing
counted twice. LUT4-equivalent is LUT4 + 2 x CCU2C.

| Unit | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DP16KD before | DP16KD after |
|---|---|---|---|---|---|---|---|---|
| `wr_cross`, each | 766 | 429 | 40 | 35 | 762 | 490 | 2 | 3 |
| `wr_arbiter` | 781 | 429 | 70 | 72 | 422 | 198 | 2 | 2 |
| `sdram_ctrl` | 385 | 361 | 33 | 35 | 381 | 446 | 0 | 0 |
| path, two crossings | 2,698 | 1,648 | 183 | 177 | 2,327 | 1,624 | 6 | 8 |

That is 3,064 LUT4-equivalent before and 2,002 after, against the 2,500 of the plan.
Kept hierarchical (`-noflatten`) the same path counts 3,172 before and 2,135 after.
No distributed RAM is used.

## Result

The area is under the plan's row. The 167 MHz target is met on one seed of three
(seed 2, 170.7 MHz) and missed on seeds 1 and 3 (157.6 and 156.1 MHz), so the script
still fails and the two-of-three goal is not reached.
The remaining paths all lie inside the controller's column choice: a bank timer flag,
selected by the current bank and the direction (`ap_free`, `rcd_free`), gates the column
command, which then chooses the command register, the beat flags and the bank timers,
six LUT levels with two thirds of the delay in routing. The next step is to keep the
current job's timer flags in registers of their own, selected when a job moves up, so
that the column choice starts from them. 125 MHz is met with 25% margin or more on
every seed.

## Registered job flags

In the routed full design (`runs/pnr/full_design.md`, seed 1 of the landing RTL) the
sdram clock reached 124.2 MHz against 125. Its worst path ran from the soft reset
through the command choice into the bank timers (`act_next`), ten LUT levels, 2.56 ns
logic and 5.50 ns routing. Out of context the same logic closed 157.6, 170.7 and
156.1 MHz, with the column command gated by a bank flag that the current bank and the
direction select.

We changed the controller in four steps, each run on seeds 1 to 3 side by side:

1. Each job carries copies of its bank's flags: `cur_act_free`, `cur_rcd_free`,
   `cur_ap_free` (for the job's direction) and `nxt_act_free`. They are loaded when a
   job is taken or moves up and updated by the commands of the same cycle, so the
   command choice reads registers instead of 4:1 selections. The per-bank
   auto-precharge flags are no longer needed. The column command only gives way to the
   next job's ACTIVE, because the current job's ACTIVE needs an inactive job and the
   column command an active one.
2. The bank timer takes `do_col` as its last choice (a column command never comes with
   an ACTIVE), and whether a next job can be taken is a register (`accept_free`) built
   from the next-cycle values of `accept_ok` and `nxt_valid`.
3. `in_run` and `lock_free` are one register (`run_free`), and the row and bank of an
   ACTIVE are chosen by the current job's ACTIVE condition without the soft reset and
   lock terms.
4. `do_col` is kept as one net (`keep`), so that synthesis builds the timers and beat
   flags around it instead of folding its terms into them.

Each copy equals the flag it stands for in every cycle. The controller compares them in
simulation every cycle (`ifndef SYNTHESIS`) and ends the run on a difference, so every
SDRAM unit test and every top-level case checks them. With `~do_act_cur` dropped from
the current job's tRCD copy in a scratch copy, the random test stopped at 101 µs with
`ERROR tb_sdram.u_ctrl: job flags differ from the bank flags`. The unit test passed
9 of 9 in both wrapper forms, with the throughput figures unchanged (bulk 258.00, 17.28
and 16.19 cycles a burst, scattered 7.62, 5.15, 4.98, one bank 12.09, 9.07, 9.08).

| Run | sd_clk seeds 1, 2, 3 (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|
| before (final RTL above) | 157.6, 170.7, 156.1 | 1,558 | 1,600 | 8 |
| 1. job flags | 165.5, 164.2, 159.5 | 1,646 | 1,596 | 8 |
| 2. `do_col` last in the timers, accept flag | 172.4, 163.9, 169.8 | 1,631 | 1,596 | 8 |
| 3. run flag, ACTIVE row by the current job's condition | 171.0, 173.1, 164.4 | 1,574 | 1,597 | 8 |
| 4. `do_col` kept (final) | 161.6, 176.1, 178.2 | 1,585 | 1,597 | 8 |

Report lines of the final RTL, seed 2:

```
PASS sdram_ooc: clock core_clk 126.6 MHz against 67.0 MHz
PASS sdram_ooc: clock sd_clk 176.1 MHz against 167.0 MHz
PASS sdram_ooc: clock usb_clk 1406.5 MHz against 80.0 MHz
cells: CCU2C 163, DP16KD 8, L6MUX21 16, LUT4 1585, PFUMX 126, TRELLIS_FF 1597
PASS sdram_ooc: 57 of 57 SDRAM pins use their I/O logic
```

The 167 MHz target is now met on two seeds of three (2 and 3) and missed on seed 1 at
161.6 MHz, whose worst path lies in a lane's write crossing, from the registered take
through the burst queue's entry enables (1.29 ns logic, 4.89 ns routing). The
controller's own worst paths on seeds 2 and 3 end at the beat flags and the address
register, 5.6 to 5.7 ns. As before, results move by about 5 MHz between seeds and
between equal logic, so steps 2 to 4 are not told apart from each other here. The
longest routed crossing path into a synchronizer was 1.26 ns. The full design was not
rerun.

## Head queues beside the controller

In the routed full design of 285a0b3 (`runs/pnr/full_design.md`, seed 1) the sdram clock
reached 121.7 MHz against 125. Lane 1's write crossing was placed beside its lane, 66 rows
from the controller at the right edge, and the worst path ran from the crossing's beat
queue (`staged`) into the controller's `b_last`: 1.48 ns of logic and 6.74 ns of routing,
4.74 ns of it one net. The out-of-context runs above never showed this, because the
placer is free there to put the crossings next to the controller.

We moved the head of each lane's queue to the controller's side and cut every path
between the two at registers:

- `wr_head` (new, two instances inside `wr_arbiter`) holds the beat queue (8 entries of
  last flag and column) and the burst queue (4 bank and row entries) that were inside
  `wr_cross`, and offers the arbiter and controller the same view as before. Whatever
  comes from a crossing lands in a register with no logic in front of it.
- `wr_cross` registers each fetched entry after the block RAM and sends it while it
  holds a credit. A take returns one. The takes land in registers of the crossing, so
  the commit pointer, the data read and the issued count move one cycle later, and
  `LAUNCH` goes from 3 to 4.
- The controller keeps per-lane copies of its take registers (`lane_take`,
  `lane_take_last`) that drive nothing but the crossings. With the take decoded by a
  shared LUT (first far run below) the placer pulled that LUT towards the crossing, and
  the path from the take register to `b_last` crossed the die twice.
- Write data lands once more in `wr_head`, so `DELAY` goes from 3 to 5. The host's
  write data is delayed by two registers to match, and its acknowledge by two cycles,
  so it still rises two cycles before the last WRITE leaves its I/O register.

To see the distance out of context, `sdram_ooc.sh` takes `far` as a second argument. It
keeps the registers and block RAMs of both crossings in a block of the die (x 70 to 95,
y 60 to 85) and those of the heads, arbiter and controller at the right edge (x 100 to
124, y 2 to 27), and writes to `build/ooc/sdram/seed<N>-far`. The script also checks on
syntheses of `wr_cross`, `wr_head` and `sdram_ctrl` alone that every bit between a
crossing's read side and its head runs from a flip-flop to flip-flop data inputs only,
and that the controller's take registers for the crossings load nothing inside it. With
`staged_valid <= push & ~clear` in `wr_head`, `take_in <= take & ~sd_srst` in
`wr_cross` and `lane_take[0]` added to the controller's `skip`, in a scratch copy, the
check failed:

```
  sdram_ctrl.lane_take also loads [('LUT4', 'C')]
  wr_cross.take loads [('LUT4', 'C')]
  wr_head.beat_valid loads [('LUT4', 'C')]
  wr_head.burst_valid loads [('LUT4', 'C')]
FAIL sdram_ooc: 4 crossing-to-head bits pass logic
```

The final RTL was placed and routed again with the finished script on seeds 1 to 3,
with the same figures and every check passing.

The before runs are the RTL and script of 285a0b3 rerun on this machine, with the same
`far` region code added to the script. Seeds 1 to 3 of each set ran side by side.

| Run | sd_clk seeds 1, 2, 3 (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|
| before (285a0b3) | 161.6, 176.1, 178.2 | 1,585 | 1,597 | 8 |
| before, far | 105.7, 103.5, 108.9 | 1,585 | 1,597 | 8 |
| head queues of 12 beats and 6 bursts | 164.9, 175.4, 166.6 | 1,768 | 1,999 | 8 |
| head queues of 8 beats and 4 bursts | 172.7, 177.1, 170.2 | 1,606 | 1,847 | 8 |
| the same, far (block RAMs free) | 105.7, -, - | 1,606 | 1,847 | 8 |
| lane take registers (final) | 171.9, 172.2, 168.6 | 1,587 | 1,851 | 8 |
| final, far | 170.9, 175.6, 164.7 | 1,587 | 1,851 | 8 |

The first far runs of the final RTL left the block RAMs free. Seed 1 reached 161.6 MHz,
because one of a crossing's block RAMs was placed 14 rows below the block and its
output (4.26 ns clock to out, no output register) took the rest of the cycle on the way
to the data register. Seed 3 reached 156.7 MHz on the same kind of path from the
arbiter's host write buffer, placed 29 rows from its register. The regions now hold
the block RAMs of their units too, which is where the crossings' memories sit in the
full design, next to the lanes that write them. The host write buffer has its write
port on the usb clock, so in the full design it can be pulled towards the bridge, and
its unregistered output then limits the sdram clock. That path is not changed here.

Worst sd_clk path of each run:

| Run | Seed | Worst path | Logic | Routing |
|---|---|---|---|---|
| before | 1 | controller take register into the burst queue's entry enables in `u_x0` | 1.29 ns | 4.89 ns |
| before | 2 | take register through `u_x0`'s queue flags into `b_last` | 1.68 ns | 4.00 ns |
| before | 3 | inside the controller, through the address choice (`a_next`) | 1.67 ns | 3.94 ns |
| before, far | 1 | take register, 2.88 ns to the crossing, its queue flags and back into the column choice | 1.67 ns | 7.80 ns |
| before, far | 2 | the same | 1.67 ns | 8.00 ns |
| before, far | 3 | take register, 2.65 ns to the crossing, its queue flags and back into `b_last` | 1.63 ns | 7.56 ns |
| final | 1 | controller column choice (`do_col`) into a bank timer | 1.96 ns | 3.86 ns |
| final | 2 | controller column choice from a beat flag into a job register | 1.68 ns | 4.13 ns |
| final | 3 | take register through lane 0's head queue flags into `b_last` | 1.63 ns | 4.30 ns |
| final, far | 1 | controller column choice into a controller register | 1.96 ns | 3.89 ns |
| final, far | 2 | the same | 1.50 ns | 4.19 ns |
| final, far | 3 | inside the controller, through the address choice (`a_next`) into a controller register | 1.60 ns | 4.47 ns |

Report lines of the final RTL, seed 3:

```
PASS sdram_ooc: clock core_clk 119.1 MHz against 67.0 MHz
PASS sdram_ooc: clock sd_clk 168.6 MHz against 167.0 MHz
PASS sdram_ooc: clock usb_clk 1412.4 MHz against 80.0 MHz
cells: CCU2C 165, DP16KD 8, L6MUX21 15, LUT4 1587, PFUMX 129, TRELLIS_FF 1851
PASS sdram_ooc: crossing-to-head nets run flip-flop to flip-flop
PASS sdram_ooc: 57 of 57 SDRAM pins use their I/O logic
```

The path is 254 flip-flops larger than before (the crossings' send registers, the
heads' landing registers, two command stages, the host data delay and the lane take
registers).
The LUT count is about the same, because the queues only moved. The SDRAM unit test
passes 10 of 10 in both wrapper forms, and the top-level cases 50 of 50 in both
(`make -C tb/top test`, three jobs, 1,252 s asic and 1,428 s fpga). The whole design
synthesizes to 44,392 LUT4, 4,990 CCU2C, 28,836 flip-flops and 177 DP16KD
(`make synth pack`, against 44,347, 4,985, 28,582 and 177 at 285a0b3) and packs. Its throughput figures are unchanged for
scattered writes (7.62, 5.15, 4.98; one bank 12.09, 9.07, 9.08 cycles a burst), and
each bulk drain counts two cycles more for the landing registers (258.50, 17.31 and
16.25 against 258.00, 17.28 and 16.19). With 6 beat entries the 256-word drain took
300 cycles a burst, so 8 is the least that keeps one beat a cycle. The head queues'
credit check stopped the `bulk` test with `push into a full queue` when the crossing was
given 9 beat credits against 8 entries, and the take check stopped `random` with
`take of beat 1, last 0, head last 1` when lane 0's head was given a last flag of 0,
both in scratch copies.

All three seeds now meet 167 MHz. With the crossings held far from the controller the
RTL of 285a0b3 gives 103.5 to 108.9 MHz, and the final RTL 164.7 to 175.6 MHz: seeds 1
and 2 meet 167 MHz and seed 3 misses it by 2.3 MHz on a path inside the controller,
which the crossings do not reach. The remaining worst paths lie inside the controller's
column choice, as before, with two thirds of their delay in routing. The full design
was not routed with this RTL, so the sdram figure on the committed seed is still to be
measured there.

## Refresh through an sdram soft reset

An sdram soft reset used to stop refresh and clear the refresh timer and the refreshes
owed, so a hold of more than about 1.1 ms broke the part's 64 ms rule, and a row left
open by the cut job stayed open through the hold. The controller now keeps the timer
and the debt, closes the open rows with PRECHARGE ALL during the reset and issues every
refresh that falls due from a hold state. The command choice gains one refresh term
and the lock one more load. Seed 1 with the same script, before and after:

| RTL | sd_clk (MHz) | core_clk (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| a27d96e | 171.9 | 133.3 | 1,587 | 1,851 | 8 |
| refresh through the soft reset | 175.6 | 130.9 | 1,589 | 1,852 | 8 |

```
PASS sdram_ooc: clock core_clk 130.9 MHz against 67.0 MHz
PASS sdram_ooc: clock sd_clk 175.6 MHz against 167.0 MHz
PASS sdram_ooc: clock usb_clk 1416.4 MHz against 80.0 MHz
cells: CCU2C 163, DP16KD 8, L6MUX21 15, LUT4 1589, PFUMX 131, TRELLIS_FF 1852
PASS sdram_ooc: crossing-to-head nets run flip-flop to flip-flop
PASS sdram_ooc: 57 of 57 SDRAM pins use their I/O logic
```

The worst path is still lane 1's head queue flags into the controller's `b_last`, and
the new terms are not on it. Seeds 2 and 3 and the far placement were not run.

The SDRAM unit test `srst_hold` holds the reset for 1.31 ms from a cycle in which a lane
burst has its row open. With the controller of a27d96e it fails with no refresh in the
hold, the model's `refresh interval exceeded` and a row still open at the end of the
hold. Now it passes with 171 refreshes in the hold (169 at least wanted, one every
7.68 µs). Because the timer no longer restarts with the reset, a refresh fell early in
two of the `bulk` drains, which took 262.00 and 16.75 cycles a burst against bounds of
260 and 16.5. The test now releases the reset just after a refresh, as the timer stood
after power-on, and the drains take 258.50, 17.31 and 16.25 cycles a burst as before.
