=============
Design review
=============

The architecture was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row is a fault that
was shown with a failing case. Rows R1 to R16 come from the first review of the plan,
rows S1 to S6 from a second reading of the plan and the requirements, and rows from
R17 on were failing cases found while the units were designed, by their unit tests,
by the two tracker models and by the budget runs. Rows R29 to R35 come from a review of
the area changes (the tracker's stepped SECDED words, the completion poster's block RAM
lists, the SDRAM write data in block RAM, the counter engine and the register slices)
by working cases through them. Rows from R36 on are faults that later top-level cases,
unit tests and routed runs showed in the RTL, the testbench models and the flow. The
last column names the unit test
check (``tb/unit/<name>`` and the check), the top-level case (``tests/cases/<case>``) or
the run that covers the row. Every check and case named there passes in both wrapper
forms unless the row says otherwise. A listed miss is a check that exists and fails for
a reason given in the unit's ``KNOWN_MISSES``.

The top-level testbench drives each case at the FPGA pins, with the PHY models on
drifting clocks. It compares the memory, the completion order of each connection and
the counters with the reference model, and at every completion queue write it checks
that the memory the entry depends on is already written, and it times every entry from
the last byte of its frame at the pins against the 20 µs limit.

Severity is "breaks" when a requirement is broken, "degrades" when a budget or margin
is lost, and "cosmetic" when only a document or a margin statement was wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A segment of a long RDMA Write is delayed while a following last Read
       Response and two Sends arrive. Their completions are posted while the Write's
       bytes are still missing, and Send N+1 can precede Send N.
     - breaks
     - Completions are posted in sequence order per connection. Entries beyond the
       in-order edge wait in a per-lane deferred queue until the edge passes them.
     - case ``r1_completion_order``; ``tb/unit/cq`` ``deferral_order``;
       ``tb/unit/tracker`` ``deferral``
   * - R2
     - Arrival order 44, 46, 47, 45 of the worked 64 KB Write, with an unmarked
       88-byte Send between two Write FPDUs. A predicted fragment destination writes
       84 bytes past the end of the buffer.
     - breaks
     - No prediction. A leading fragment whose header is unknown is parked and
       replayed when the hole closes.
     - case ``r2_unmarked_send_between``
   * - R3
     - A segment ends inside a 4-byte group, so word-granular CRC masks fail a good
       FPDU. The combine used the wrong exponent.
     - breaks
     - Byte masks. An earlier part is multiplied by x^(8n), n being the bytes that
       follow it, and the parts are XORed.
     - ``tb/unit/crc32c`` split points and fragment combines; ``tb/unit/crc_spec``;
       ``tb/unit/mpa`` ``fragment_r3_combine``; ``tb/unit/tracker``
       ``fragment_combine``; case ``r3_crc_split_offsets``
   * - R4
     - A two-FPDU Send written whole overwrites payload with the second header. A
       Send and a Read Request with equal MSN share a buffer.
     - breaks
     - Untagged payload goes to the buffer of its QN and MSN at offset MO. Header
       fields go in the completion entry.
     - cases ``r4_two_fpdu_send_orders``, ``r4_send_and_readreq_same_msn``;
       ``tb/unit/place`` ``untagged_ok``
   * - R5
     - One 1,460-byte segment of the worked Write delayed at each of its 44
       positions: 17 positions lose bytes and wait for a retransmission.
     - breaks
     - Each lane parks unknown-destination fragments in four 2 KB slots and replays
       them when the hole closes. A drop only when no slot is free, or when the counted
       parked bytes would pass the limit that the latency budget sets (R26, R70).
     - cases ``r5_single_segment_delays`` (all 47 positions, none dropped),
       ``r5_slot_exhaustion``;
       ``tb/unit/mpa`` ``park_replay``; ``tb/unit/tracker`` ``single_delays``,
       ``parking_limits``
   * - R6
     - The frame FIFO's committed pointer jumps a whole frame, two Gray bits change
       at once, and a sample between them replays stale words.
     - breaks
     - Commits cross as a frame counter in Gray code that steps by one per frame
       (see R17).
     - ``tb/unit/rx_shell`` Gray assertions in every run, drifting-clock frames;
       every top-level case
   * - R7
     - An STag is invalidated between an FPDU header and its retransmitted
       continuation, which is then placed from saved context.
     - breaks
     - Every piece that places tagged bytes reads and checks the STag entry. A fence
       register per lane tells the host when older segments have drained.
     - ``tb/unit/place`` ``invalidate_between``; ``tb/unit/cq`` and
       ``tb/unit/host`` ``fence``; the fence at every synchronisation point of the
       top-level cases
   * - R8
     - A core reset 50 cycles after a Send's write-back clears its pending
       completion, and the retransmission is trimmed as a duplicate.
     - breaks
     - The completion queue survives a core reset. State entries carry a reset epoch
       that only power-on clears; an older epoch puts the connection in error.
     - cases ``top_core_reset``, ``top_core_reset_many`` (259 resets);
       ``tb/unit/cq`` ``srst_keeps_queue``; ``tb/unit/tracker`` ``epoch``,
       ``epoch_wrap``
   * - R9
     - A core reset during a state write-back leaves the write enable high at release
       and an all-zero word, a valid codeword, is written.
     - breaks
     - The lane clock gate stays open in reset, write address and data have no reset,
       check bits are inverted.
     - ``tb/unit/secded`` all-zero word; ``tb/unit/tracker``
       ``reset_in_write_back``, ``ecc_all_zero``; tracker pipeline model, which fails
       with ``BUG_R9`` planted
   * - R10
     - An sdram reset drops the write the controller had already taken.
     - breaks
     - A write leaves the crossing FIFO only when its WRITE command is issued.
     - ``tb/unit/sdram`` ``srst``; case ``top_sdram_reset``
   * - R11
     - A connection id is torn down and re-created while an old segment is in
       flight, and the old write-back overwrites the new state.
     - breaks
     - Host commands run through the owning lane's tracker in order. State and lookup
       entries carry a generation and a stale write-back is discarded.
     - tracker pipeline model; ``tb/unit/tracker`` ``recreate_in_flight``
   * - R12
     - Zero-length Sends at line rate on both ports fill the completion queue in
       67 us and a stalling queue stops both lanes.
     - breaks
     - A full queue never stalls a lane. It sets an overflow flag and counts lost
       entries.
     - case ``r12_small_sends_no_drain``; ``tb/unit/cq`` ``overflow``;
       ``tb/unit/host`` ``drain_full``
   * - R13
     - Frames of 24-byte FPDUs give one FPDU every 10 cycles, each with an STag read.
       A lane built for 33 cycles a segment runs at a third of line rate.
     - breaks
     - Each lane accepts one FPDU every 8 core cycles, sustained.
     - case ``r13_small_fpdus_line_rate`` (8 frames a port); full-length run
       ``small_fpdus`` of ``make long`` (runs/long), 2,000 frames a port with one
       FPDU every 8.6 cycles in the densest frames and no drop, on commits 83c631a
       and a40961e; ``tb/unit/mpa`` ``throughput_24_byte``; ``tb/unit/place``
       ``small_fpdu_rate``
   * - R14
     - Scattered 4-byte tagged writes are row misses of 9 cycles each and take 71% of
       the SDRAM.
     - degrades
     - Bank look-ahead and auto-precharge. The SDRAM is budgeted in activations.
     - ``tb/unit/sdram`` ``scattered``, ``scattered_bank``
   * - R15
     - The latency estimate gave the SDRAM to one lane.
     - degrades
     - Latency is derived with both ports at line rate, refresh and a host burst.
     - specification, section "Latency"; every top-level case times its entries at
       the pins. The full-length runs of ``make long`` on commit a40961e give
       11.53 µs for bulk frames and 8.74 µs for small FPDUs (11.42 and 7.65 µs in
       runs/long, commit 83c631a). The worst alignment of both ports with refresh and
       host bursts was not searched
   * - R16
     - The state needs about 555 bits, more than eight (72,64) words give.
     - degrades
     - Four Hsiao (144,135) words give 540 data bits in the same 32 blocks.
     - specification, section "Connection state layout"; ``tb/unit/secded``
   * - S1
     - A Send arrives before the RDMA Write segment ahead of it. When the hole closes
       the Send's entry is posted at once, while the Write's payload may still be
       queued for the SDRAM. A zero-length Send in order has the same fault.
     - breaks
     - When the edge passes an entry, it takes the lane's latest write tag, after the
       write-combining buffer is flushed, and is posted only when the SDRAM domain has
       acknowledged that tag.
     - case ``send_after_write_ack_order`` and the write-dependency check of every
       case; ``tb/unit/cq`` ``send_waits_write``, ``zero_length_send_waits``
   * - S2
     - A Send with MO 1 MB into a 4 KB receive buffer, or with an MSN that has no
       posted buffer, is written into unrelated memory with a normal completion.
     - breaks
     - A receive-buffer table (base, size, ring, posted MSN limit) per connection and
       QN. QN, MSN, MO and length are checked before any write; a failure is a
       protection fault with no write.
     - case ``untagged_buffer_faults``; ``tb/unit/place`` ``untagged_faults``
   * - S3
     - Segments 1, 3, 5, 2, 4 each holding one FPDU. With one island, segment 5 is
       dropped and its message waits for a retransmission.
     - breaks
     - Islands are records in a shared pool, up to four per connection, linked from
       the connection state.
     - case ``five_segment_reorder``; ``tb/unit/tracker`` ``islands``, ``shuffled``
   * - S4
     - An asynchronously asserted soft reset arrives just before an sdram edge, the
       controller's outputs change inside the setup window of the crossing FIFO's read
       pointer, and the pointer captures a wrong value.
     - breaks
     - Soft and clock-loss resets are synchronized to their own domain and applied
       synchronously. Only power-on asserts asynchronously, and it clears the pointers
       too.
     - ``rst_sync`` in every domain; cases ``top_core_reset``, ``top_rx_clock_stop``,
       ``top_sdram_reset``; ``tb/unit/rx_shell``,
       ``tb/unit/sdram`` ``srst``, ``tb/unit/host`` ``core_reset``, ``usb_reset``
   * - S5
     - A deferred entry of a torn-down connection is posted for the next user of the
       id, or stays in the queue and fills it.
     - breaks
     - Deferred entries, parked fragments and island records carry connection and
       generation. Teardown discards them before it is acknowledged.
     - case ``teardown_with_deferred``; ``tb/unit/cq`` ``teardown_discard``,
       ``generation``; ``tb/unit/tracker`` ``destroy_in_flight``
   * - S6
     - The latency budget omits the replay of parked fragments; with a full replay
       behind a small-FPDU segment it exceeds 20 us.
     - breaks
     - The TCP checksum is summed as the frame arrives, so the segment passes the lane
       once. The bytes parked per hole are limited so that replay fits the budget.
     - specification, section "Latency"; case ``park_replay_latency`` passes on
       memory, entries and counters, but its latency is not measured
   * - R17
     - The frame FIFO publishes commits through a word counter that steps once per rx
       cycle toward the commit point. After a 1,518-byte frame it steps 190 times, so
       the frame reaches the core domain 1.5 us after its last byte.
     - degrades
     - Commits are published through a frame descriptor FIFO whose Gray pointer steps
       by one per committed frame.
     - ``tb/unit/rx_shell`` minimum and maximum frame visible within the latency
       limit (5 core cycles measured)
   * - R18
     - The MPA unit's locate read a marker word beyond the parser's write pointer,
       because the test caught only a read at the pointer itself, and framed stale
       bytes.
     - breaks
     - Distances are measured from the parser's free pointer, and only words that hold
       bytes of the pass wait for the write pointer.
     - ``tb/unit/mpa`` ``parser_pointer_framed``, ``parser_pointer_park``,
       ``parser_pointer_locate``
   * - R19
     - A piece parked whole ends at an island that begins at a header. The joint asks
       for a boundary context that parked bytes cannot give.
     - breaks
     - The parked bytes become the island's parked start, and the joint is checked
       when the replay reaches it.
     - message model; case ``mc1_parked_joins_header_island``
   * - R20
     - A fully parked island holds the FIN. After the last replay the edge stands one
       byte before the island's end.
     - breaks
     - Taking a fully parked island moves the edge to its end, past the FIN.
     - message model; case ``mc2_parked_fin_island``; ``tb/unit/tracker`` ``fin``
   * - R21
     - Two fully parked islands touch, and the edge replays the upper island's slot
       as part of the lower one.
     - breaks
     - Only slots inside island 0 are replayed.
     - message model; case ``mc3_touching_parked_islands``
   * - R22
     - A piece parked while the edge header was incomplete, a fragment island above it,
       then a piece between them: extending the parked island meets the fragment
       island with no part to combine.
     - breaks
     - The fragment rule comes before "extend parked".
     - message model; case ``mc4_fragment_before_extend_parked``
   * - R23
     - A segment looked up before a re-create reaches the entry after a core reset.
       With the epoch checked first it writes a connection error into an entry of a
       generation it does not own.
     - breaks
     - An older lookup generation is discarded before the epoch is checked.
     - tracker pipeline model, and with ``BUG_EPOCH_FIRST`` planted it fails;
       ``tb/unit/tracker`` ``newer_lookup_generation``
   * - R24
     - The connection error for a stale epoch keeps the island list. The reset freed
       the records, another connection takes one, and a later destroy frees it under
       that connection.
     - breaks
     - The stale-epoch write clears ``isl_cnt``.
     - tracker pipeline model, and with ``BUG_EPOCH_LINKS`` planted it fails;
       ``tb/unit/tracker`` ``epoch``
   * - R25
     - Both ports at line rate with 24-byte FPDUs whose buffers all lie in one bank take
       71% of the SDRAM, against the 63% worst case that R14 gives.
     - degrades
     - None. Placement still fits and 28% is left for host access.
     - ``tb/unit/sdram`` ``scattered_bank``
   * - R26
     - The worked Write with a segment delayed behind the next one: at 7 of its 47
       positions (7, 12, 20, 25, 30, 38 and 43) the segment that arrives first parks
       more than the lane's 896-byte limit (a whole 1,460-byte segment at 12 and 25),
       and its bytes wait for a retransmission.
     - breaks
     - A parked part counts its bytes in full only where they can hold FPDU ends: on a
       connection with markers a part over 516 bytes counts 516 plus 3/8 of the rest
       (a whole segment 870), against the same ``PARK_MAX_BYTES`` of 896. With the
       flush of R77 the replay cases stay within 20 µs.
     - cases ``r26_whole_segment_parked`` and ``r5_single_segment_delays`` (all 47
       positions); ``tb/unit/tracker`` ``park_count_516``, ``park_count_517``,
       ``park_count_518``, ``park_count_1460``, ``park_count_unmarked``
   * - R27
     - A segment dropped at admission (lookup miss, duplicate, stale epoch) is freed by
       the tracker while the parser still writes its payload. The parser's free pointer
       passes its write address, the buffer reads as full and the lane stops for good.
     - breaks
     - A release beyond the written words is owed until they are written.
     - cases ``frame_and_stag_faults``, ``teardown_with_deferred``,
       ``top_core_reset``
   * - R28
     - The lane clock gates map to DCCA buffers in the FPGA. nextpnr then times the
       gated logic as a clock of its own, and the 20.6 ns paths between it and the
       core clock go unchecked against the 20 ns period.
     - breaks
     - The FPGA form of a gate passes the clock on, and the gated logic holds its
       registers and memory ports with the gate's enable in both forms.
     - every unit test and top-level case in both forms, and the netlist smoke test.
       In the routed full-design runs (runs/pnr) the tracker lanes are timed as part of
       the core clock, which reached 51.7 MHz on commit 010dca7 (seed 4) and 49.5 MHz
       against 50 on commit 13e0e48 (seed 1), its worst path in the MPA framer.
   * - R29
     - After the area changes, a 6-byte segment that extends an island costs
       ``24 + L`` cycles (42 at ``L`` = 18) and an in-order one behind an island
       ``21 + L``, against 33.6 a minimum frame. About 800 such frames at line rate
       overflow the frame FIFO, lose 48 placed bytes and post the Send behind the hole
       after 103 µs.
     - breaks
     - CLASS reads the island record and a finished done goes from APPLY through one
       list step to write-back; both cost ``14 + L``.
     - ``tb/unit/tracker`` ``turn_extend``, ``turn_inorder_island``; cases
       ``min_frames_extend_line_rate``, ``min_frames_inorder_line_rate``
   * - R30
     - After every fifteenth core soft reset the completion poster cleared its list
       table for 1,025 cycles and took nothing, 20.5 µs, so entries made due then
       were posted 21.7 µs after their frames.
     - breaks
     - Stale table words are scrubbed in idle and reset cycles, and a new epoch is
       entered only after a full lap. The epoch is 12 bits, so the 2,048 scrub cycles
       that two laps need always lie within the 4,094 resets before a reuse, and no
       stall remains.
     - ``tb/unit/cq`` ``reset_first_cycle``, ``packed_resets`` (4,095 one-cycle
       resets, at most 4 cycles to the handshake); cases ``top_core_reset_wrap``
       (fifteen resets close together) and ``top_core_reset_many`` (259 resets), which
       stay far below an epoch reuse
   * - R31
     - The top-level testbench kept 8 scenario events and dropped further ones without
       an error, so a case with 15 resets ran 8.
     - degrades
     - The table holds 512 (``top_core_reset_many`` loads 260) and a case with more
       fails on loading.
     - ``top_core_reset_wrap``, and with ``+event_limit=8`` it fails
   * - R32
     - The SDRAM host acknowledge rises two sdram cycles before the last host WRITE
       leaves its I/O register.
     - cosmetic
     - None. The usb synchronizer adds two usb cycles; stated in "Host port".
     - read and probed in ``tb/unit/sdram``; no committed check
   * - R33
     - With the register slices, ``tk_ready`` means taken by the slice. A fence message
       in the slice just after an order's done can leave ``df_free`` one too high.
     - degrades
     - ``df_free`` leaves out every word held in either slice that will take a deferred
       entry, from the first cycle the slice offers it.
     - ``tb/unit/cq`` ``claims_counted``, which fails on the RTL before the fix. Case
       ``top_fence_defer_budget`` passes, but its check at every work order never
       met a fence message in the slice just after an order's done, so it does not
       reach the fault
   * - R34
     - The block RAM table sums to 178 and synthesis keeps 172.
     - cosmetic
     - The frame FIFO's two time memories were removed from the RTL and the
       receive-buffer table stores only the 62 bits read (7 blocks). The three island
       pool slices without a reader are stated in "Block RAM".
     - whole-design synthesis (``scripts/synth.sh``); receive shell out of context (6
       DP16KD a port)
   * - R35
     - A FENCE written while the lane's previous fence is busy reads done when the
       previous one ends.
     - degrades
     - The fence sequencer runs one fence at a time and stays busy until the completion
       unit's busy flag has risen and fallen for it. A request while it is busy is
       queued, and FENCE reads its busy flag.
     - case ``top_fence_again`` writes FENCE while the lane's fence is busy and
       passes, but its traffic did not reach the timing window of the fault; every
       top-level case fences both lanes before its final checks
   * - R36
     - ``r3_crc_split_offsets``: lane 1 gets each 64-byte FPDU as three minimum
       frames and needs seven work orders for them, so frames queue and an entry
       takes 66.85 µs.
     - breaks
     - Fragment islands run through the CRC field, a run of segments of one
       connection bypasses the state read, and the sequencer steps are shorter
       (specification, sections "Pipeline" and "Lane rate").
     - case ``r3_crc_split_offsets`` (1.90 µs); ``tb/unit/tracker``
       ``turn_split_fpdu``, ``turn_frag_join``. ``turn_park_replay`` (39.2 cycles a
       segment) and ``turn_two_conns_split`` (39.1) stay listed misses
   * - R37
     - A fragment or an extend stops at the edge FPDU's CRC field and the rest is
       located as a new piece, so the CRC field takes a parking slot that the rules
       do not use.
     - degrades
     - Fragments and extends run through the CRC field and keep the closed part.
     - ``tb/unit/tracker`` ``frag_close_merge``
   * - R38
     - A FIN at the edge is taken only when the connection has no island.
     - degrades
     - The FIN rule applies with islands present.
     - ``tb/unit/tracker`` ``fin_edge_islands``
   * - R39
     - A segment with two dropped pieces of one class counts one drop.
     - breaks
     - Piece classes pulse once per piece, two cycles after the deciding step.
     - ``tb/unit/tracker`` ``defer_two_pieces``
   * - R40
     - A framing-error entry carries the segment's sequence number, not the start of
       the failing FPDU.
     - breaks
     - The entry carries the start of the FPDU in progress at the order's first byte.
       A framing error in a later FPDU of the same order was still named by that
       first FPDU until the fix of R57.
     - ``tb/unit/tracker`` ``framing_error_start``
   * - R41
     - The tracker unit test fails ``fin`` (a held FIN's entry arrives as a defer
       message) and ``deferral`` (the MPA unit counts every FPDU end against the
       budget, the model only ends that make an entry).
     - cosmetic
     - The rules now state both: the held FIN's entry is a defer message, and every
       FPDU end of a pass counts against ``wo_fpdu_max``. The checks follow them.
     - ``tb/unit/tracker`` ``fin``, ``deferral``
   * - R42
     - The 8-bit reset epoch saturates after 255 core soft resets. Connections
       created after the 256th reset still match it after three more resets, and
       their segments are placed.
     - breaks
     - A background sweep retires old epochs to 255, and the advance waits while a
       sweep lags (STATUS bit 4).
     - ``tb/unit/tracker`` ``epoch_wrap``; case ``top_core_reset_many``
   * - R43
     - An empty segment with a non-zero buffer offset frees a segment-buffer word
       that it never held, which can stop the lane. In ``tracker_drop_classes`` lane 0
       stopped after an empty FIN and RST.
     - breaks
     - An empty segment frees no buffer word.
     - ``tb/unit/tracker`` ``free_order``, ``rst_outside``; case
       ``tracker_drop_classes``
   * - R44
     - SYN and RST drops share one class, so ``drop_rst`` never counts.
     - breaks
     - The RST drop has its own pulse, ``cnt_pulse`` bit 20.
     - ``tb/unit/tracker`` ``rst_outside``; ``tb/unit/host`` ``counters``; case
       ``tracker_drop_classes``
   * - R45
     - A marker with FPDUPTR 0 is read as lying between two FPDUs and outside both
       CRCs.
     - breaks
     - The marker is part of the FPDU it begins and covered by its CRC.
     - case ``fpdus_begin_at_markers``; ``tests/ref`` ``MarkerAtFpduStartTest``;
       ``tb/unit/mpa`` ``split_marker_at_start``, ``locate_marker_at_start``
   * - R46
     - No register reaches the MDIO engines, so the host cannot manage the PHYs.
     - breaks
     - Registers MDIO0_CMD to MDIO1_STATUS (0x0050 to 0x0053).
     - case ``top_mdio``; ``tb/unit/host`` ``mdio``
   * - R47
     - Inserts take the first free way. At half load 27 of 1,024 inserts fail and
       the host must move entries.
     - degrades
     - Breadth-first relocating insert over at most three moves, with the failure
       bound stated (specification, section "Capacity").
     - ``tb/unit/lookup`` capacity test, 1,024 random tuples on each of 20 seeds;
       search test ``three_move_insert``, ``four_move_insert_refused``,
       ``reset_in_three_move_insert``; ``tests/ref`` ``LookupCapacityTest``
   * - R48
     - The DP16KD simulation model loses one of two writes made by both ports in one
       time step (Icarus, static task storage), so the FPGA form can pass or fail
       for the model's reason.
     - degrades
     - The model's read and write routines are automatic.
     - ``tb/unit/lookup`` capacity test ``power_on_clear`` in the FPGA form
   * - R49
     - In the routed full design the SDRAM bank timers (sdram 124.2 MHz) and the
       frame FIFO's fit and memory enable logic (rx1 107.0 MHz, rx0 124.97 MHz) miss
       125 MHz, and the trace memory's path into the bridge's transmit selection sets
       the usb clock (75.0 MHz against 60).
     - breaks
     - Each path is registered (job flags, room flags and data write, trace read
       register).
     - out-of-context runs (runs/ooc): SDRAM path 161.6, 176.1 and 178.2 MHz on
       seeds 1 to 3 against 167, receive port 197.3 to 202.1 MHz against 167, bridge
       with trace 116.4 to 127.8 MHz against 80; routed full design of de496f2, seed 1
       (runs/pnr): sdram 134.7, rx0 156.2, rx1 149.1, usb 99.0 MHz
   * - R50
     - Hold was estimated on direct register-to-register nets with an assumed
       0.25 ns skew, so a routed design could pass with a hold violation.
     - degrades
     - The place-and-route summary takes nextpnr's own hold analysis and fails when
       it cannot tell that the analysis ran.
     - ``tests/cases/pnr_summary`` ``bad_hold``, ``bad_no_hold``, ``bad_old_nextpnr``
   * - R51
     - Trace capture, each domain's soft reset alone, and an rx clock stop with a
       check of the state entries are not tested at the top level.
     - degrades
     - A top-level case for each. The trace, state-entry and resent-frame checks
       each fail on a planted fault (``make -C tb/top plants``).
     - cases ``top_trace_capture``, ``top_rx0_soft_reset``, ``top_rx1_soft_reset``,
       ``top_usb_reset``, ``top_tx_reset``, ``top_rx1_clock_stop``,
       ``top_rx_clock_stop``
   * - R52
     - An edge that holds 16 to 19 bytes of a tagged header, then a fragment behind
       it: the MPA unit asked for 20 header bytes, so the fragment was a framing
       error (type 7, code 2) on a good stream, and every later segment of the
       connection was dropped.
     - breaks
     - A tagged header is complete at 16 bytes in the MPA unit, as in the rules.
     - case ``tagged_head_then_fragment``; ``tb/unit/mpa`` ``fragment_tagged_head``,
       ``err_header_short``; ``tb/unit/tracker`` ``random_order_s1`` to ``_s3``;
       cases ``min_frames_random_order_s1`` to ``_s3``
   * - R53
     - The case generator put one connection's receive buffers over another
       connection's tagged region, so the expected memory image depended on which
       lane wrote last, which the specification leaves free.
     - degrades
     - Receive buffers lie below both tagged regions.
     - cases ``min_frames_random_order_s1`` to ``_s3``; ``make ref`` checks that the
       committed cases are what the generator writes
   * - R54
     - From power-on until the first arm, TRACE_CTRL bit 1, TRACE_HELD and TRACE_LOST
       read unknown, because the trace capture registers on the gated clock had no
       power-on reset. An address outside the map read the decode group's register
       (0x0038 read DATA0, 0x0200 read ID) instead of 0.
     - degrades
     - The capture registers take the power-on reset, and a read outside the map
       returns 0.
     - cases ``top_register_reset_values``, ``top_host_sweep``
   * - R55
     - A lookup entry is replaced with a newer generation while the state entry keeps
       the old one. The first segment posts a code 4 connection error, and so does
       every later segment of that lookup entry, because the error keeps the state's
       generation and the generation check came before the ``err`` check. A driver
       gets one type 7 entry for each segment instead of one for the error.
     - degrades
     - The ``err`` check comes before code 4 (section "Admission", steps 6 and 7), so
       later segments count ``drop_conn_err``. The code 4 write still keeps the
       state's generation, so a segment never sets a generation that the host
       did not create.
     - case ``tracker_generation_drops`` (four segments after the replace, fails on
       the RTL of cf1e1d8); ``tb/unit/tracker`` ``newer_lookup_generation``;
       ``tests/ref`` ``GenerationTest``
   * - R56
     - A FIN is taken at the edge, then the peer sends RSTs in the window. The
       tracker took every one as an abort and posted a type 6 entry each time, while
       the reference model counted all of them in ``drop_rst``, as if the closed
       connection could not be aborted. No case sent one.
     - degrades
     - An RST in the window aborts a connection that a FIN has closed, as TCP does in
       CLOSE_WAIT, and sets the entry's ``aborted`` bit. An RST on an aborted
       connection counts ``drop_rst``, so an abort posts one entry (section "TCP
       control segments").
     - case ``tracker_rst_after_fin`` (fails on the RTL of cf1e1d8);
       ``tb/unit/tracker`` ``rst_after_fin``; ``tests/ref``
       ``FaultTest.test_rst_after_fin``
   * - R57
     - A segment begins inside one FPDU and holds a malformed FPDU after it. The
       type 7 entry names the first FPDU, because the done message returned the
       order's context and not the place of the error. The reference model names the
       malformed FPDU, by its ULPDU_Length and not its first byte when a marker
       leads it.
     - degrades
     - With ``dn_err`` 1 to 3 the done message's ``dn_seq_start`` carries the first
       byte of the FPDU in which the framer found the error, and the tracker takes
       the entry's ``msn`` from it. The model names the FPDU's first byte, its
       leading marker included.
     - case ``tracker_framing_error_later_fpdu`` (fails on the RTL of cf1e1d8);
       ``tb/unit/tracker`` ``framing_error_later_fpdu``; ``tb/unit/mpa``
       ``err_length_*``, ``err_pointer_*``, ``err_header_missing``,
       ``err_header_short``; ``tests/ref``
       ``FaultTest.test_framing_error_names_its_fpdu``
   * - R58
     - Eight clock nets took the eight global networks that reach fabric inputs, and
       nextpnr-ecp5 left the DCCA-driven core reset (16,150 LSR inputs) with no wire at
       all while it reported the routing complete, so every routed image since the
       reset was put on a DCCA had no core power-on reset. A design with eight clocks
       and such a reset shows it in seconds.
     - breaks
     - The MAC transmit side runs on the ``sdram`` clock net and ``tx_shift`` comes from
       PLL 1, so seven clock nets leave the eighth fabric network to the reset. The
       place-and-route summary fails when a net with a load carries no routing.
     - ``tests/scripts/test_pnr_summary.py`` (``bad_unrouted``, eight and seven clocks
       through nextpnr-ecp5); every full-design run in runs/pnr from then on
   * - R59
     - In the routed full design of 285a0b3, seed 1, lane 1's write crossing was placed
       beside its lane, 66 rows from the SDRAM controller, and the sdram clock reached
       121.7 MHz against 125. The path ran from the crossing's queue (``staged``) into
       the controller's ``b_last``, 1.48 ns of logic and 6.74 ns of routing. Out of
       context the placer keeps the crossings near the controller, so the runs there
       did not show it.
     - breaks
     - The head of each lane's queue moved into ``wr_head`` beside the controller.
       Every net between a crossing and its head runs from a register to a landing
       register, filled against credits, and the takes come from the controller's own
       per-lane registers. Write data waits two cycles longer (``DELAY`` = 5).
     - ``tb/unit/sdram`` (every test, with the credit and take checks); every top-level
       case; out-of-context runs (runs/ooc/sdram.md, section "Head queues beside the
       controller"): 171.9, 172.2 and 168.6 MHz on seeds 1 to 3, and with the
       crossings held in the middle of the die (``sdram_ooc.sh <seed> far``) 103.5 to
       108.9 MHz before and 164.7 to 175.6 MHz after, and the check there that every
       crossing-to-head net runs register to register. In the routed seed 2 of the
       landing RTL (runs/pnr/full_design.md) no crossing path limits the sdram clock.
   * - R60
     - A lane burst whose beats skip a word, or run past the end of a row, is written
       with the bank and row of its first beat and the column of each beat, so a word
       lands at the wrong address. Nothing checked the rule.
     - degrades
     - A check at the crossing's write side ends a simulation run on any beat that is
       not the next word of its burst's row.
     - live in ``tb/unit/sdram`` and every top-level case; ``tb/unit/sdram``
       ``planted_burst``, which passes only when the check stops a burst with a
       skipped word
   * - R61
     - The 32 state SRAM blocks, which both lanes read and write 576 bits at a time
       each way, gathered over about 40 columns of one block RAM row inside one lane's
       area. A bounding-box demand estimate put every seed's peak on that row, and two
       of four seeds of 285a0b3 did not route within two hours.
     - degrades
     - The floorplan fixes the state and pool blocks along the middle row between the
       lanes, and the tracker keeps the same bits of all four words in each block pair
       and registers its island values once at CLASS.
     - ``scripts/routing_demand.py`` on the placements; runs/pnr/full_design.md (landing
       RTL: one of four seeds routed within two hours, so the release bar is still
       missed); CI applies the floorplan to the packed design
   * - R62
     - In seeds 2 and 3 of the landing RTL the sdram domain's soft reset synchronizer
       was placed 59 and 71 rows from the controller, and the reset net (3.30 and
       3.52 ns) with the command choice after it set the sdram clock at 108.3 and
       104.7 MHz. On seed 3 rx1's power-on reset synchronizer sat across the die from
       rx1's logic (a 6.30 ns net, 108.9 MHz).
     - degrades
     - Each block of the sdram and rx domains takes its resets from a register copy of
       its own, the soft-reset synchronizers are cleared by the raw power-on reset, and
       the controller's ready level leaves from a register. The rx clocks then close at
       128.3 to 149.0 MHz; the controller's one copy still cannot sit beside all of its
       logic, and seed 2 of cac51bc misses sdram at 115.0 MHz.
     - runs/pnr/full_design.md (seeds 2 and 3 of c55d03d; seeds 1 to 3 of c04791f;
       seeds 2 and 4 of c048ea0; the trial of c518870 and the four seeds of cac51bc)
   * - R63
     - In the same run the frame FIFOs' abort nets reached cells across the die, and
       FIFO 0's data memory was split between block RAM rows 22 and 70 once row 46
       held the tracker's blocks: rx0 124.1 and rx1 120.5 MHz against 125.
     - degrades
     - The frame FIFO's rx logic takes its resets from a register copy beside it (R62),
       so the abort no longer starts at a generator across the die; its blocks stay
       where the placer puts them.
     - runs/pnr/full_design.md (seed 2 of c55d03d; seeds 1 to 3 of c04791f; seeds 2
       and 4 of c048ea0; the trial of c518870 and the four seeds of cac51bc)
   * - R64
     - The edge takes a fragment island that holds the ends of FPDUs 0 and 1 and then
       replays the parked island behind it. The replay's entries at the edge reach the
       acknowledge wait before the island's edge release, so the Sends of FPDUs 2 to 5
       are posted ahead of those of FPDUs 0 and 1.
     - breaks
     - Within one edge advance, the release of a taken island or a replayed slot is sent
       before the next replay or combine order.
     - cases ``edge_release_before_replay``, ``edge_release_random_order``;
       ``tb/unit/tracker`` ``release_before_replay`` and the check that no edge FPDU
       end finds a deferred entry the edge has passed
   * - R65
     - A piece that extends a fully parked island holds a marker, while the lane's four
       slots and the connection's four islands are in use. Its locate frames the bytes
       from the located header and defers their FPDU ends, and only then is its leading
       part refused for want of an island. The deferred entries are posted, and posted
       again when the piece is resent.
     - breaks
     - Such a piece is refused at DECIDE, before any order, when it may need an island
       (no free slot, or the whole piece over the parked-byte limit) and none is free.
     - case ``refused_extend_parked_posts_once``; ``tb/unit/tracker``
       ``extend_parked_no_island``; the message model with the planted fault
       ``extend_parked_island_late``
   * - R66
     - A tagged Read Response with ULPDU_Length 65,522 and markers is 66,040 bytes as
       sent. With a one-byte hole 499 bytes in, the fragment's CRC part is 65,536
       bytes, which 16-bit part lengths carry as 0, and the good FPDU is reported as a
       CRC error.
     - breaks
     - Part lengths are 17 bits in the FPDU context, the island record, the work
       order, the done message, the framer and the combine.
     - case ``crc_part_64k``; ``tb/unit/crc32c`` combines of 65,536 to 131,071 bytes;
       ``tb/unit/crc_spec`` ``combine_len_over_16_bits``; ``tb/unit/mpa``
       ``combine_long_part``, ``fragment_long_part``; ``tb/unit/tracker``
       ``long_part_h500``, ``long_part_h499``, ``long_part_h100``
   * - R67
     - A usb soft reset cuts a drain of 300 entries. The FIFO fills, the usb side reads
       nothing until it has the next drain's mark, and the core side answers no request
       until the cut drain has moved every entry, so the next drain and every later
       register access end with status 2 until power-on. A counter read cut by the same
       reset answers the next register request with its own data.
     - breaks
     - The core side answers every drain request within 6 cycles and removes a cut
       drain's unmoved entries from the queue; CQ_CLEAR also ends a cut drain. The
       register crossing takes a request's tag when the access starts.
     - case ``top_usb_reset_in_drain``; ``tb/unit/host`` ``drain_cut``,
       ``usb_cut_access``
   * - R68
     - PORT_ENABLE is cleared and set again while frames pass. The speed bridge pops the
       words offered while the lane is disabled and the parser never sees them, so a
       frame that straddles a toggle reaches the parser with words missing, and after
       a few toggles the lane stops for good (8 segments of 47).
     - breaks
     - The bridge pops only words that the enabled parser takes. Frames wait in the
       frame FIFO while the lane is disabled, and a frame that finds it full is dropped
       and counted in ``rx_no_fit``.
     - cases ``top_port_enable_toggle``, ``top_port_enable_toggle_crc``
   * - R69
     - A usb soft reset cuts a response after its header. The next response takes its
       bytes from the word, entry or record source at the stale position and begins
       ``52 50`` instead of ``82 00``. In the reset's first cycle WR# (or RD#) is still
       low, so the FT232H can take a byte.
     - breaks
     - The engine's byte source and position are reset with its state. The pin
       registers take the reset one cycle early, from ``srst_next`` of ``rst_sync``.
     - cases ``top_usb_reset_cuts_response``, ``top_usb_reset_in_drain`` (with the
       testbench's strobe check); ``tb/unit/host`` ``usb_cut_data``
   * - R70
     - 2,048 parked bytes of Sends of 0 and 4 bytes behind a 1,440-byte hole: about 133
       entries fall due with the closing frame, and the last is posted 22.2 µs after
       it. The budget counted parked bytes at the bulk rate, while every FPDU that
       makes an entry takes about 7 cycles.
     - breaks
     - The replay case of the latency budget counts entries at the measured 7 to 7.3
       cycles each, and the parked-byte limit is set from it (section "Latency" of the
       specification, runs/latency/parking_limit.md).
     - case ``latency_replay_small_sends`` (the same 2,048 bytes offered: the
       1,400-byte segment is refused and sent again, worst entry 13.54 µs);
       ``latency_replay_two_connections`` (the lane's limit parked);
       runs/latency/parking_limit.md
   * - R71
     - SOFT_RESET bit 2 held for 1.31 ms. The soft reset cleared the refresh timer and
       the owed refreshes and issued no AUTO REFRESH, so the row due when the hold
       began went about 65.6 ms between refreshes.
     - breaks
     - Refresh continues through an sdram soft reset: the timer and the debt are kept,
       the banks are precharged, and each refresh is issued as it falls due.
     - case ``top_sdram_reset_long`` (the SDRAM model's refresh check); ``tb/unit/sdram``
       ``srst_hold``
   * - R72
     - Five Sends and a drain of 2: CQ_HEAD and CQ_TAIL read 0 and 0, while CQ_COUNT
       reads 5 and then 3.
     - breaks
     - The queue's read and write pointers are wired to CQ_HEAD and CQ_TAIL.
     - case ``top_cq_pointers``; ``tb/unit/cq`` pointer checks
   * - R73
     - An FPDU led by the marker at F carries a wrong FPDUPTR in that marker. The pass
       starts from a boundary context on a marker position, the 11-bit difference
       ``0 - 4`` wraps, and the type 7 entry names F - 2048.
     - breaks
     - The pass's first FPDU start is computed in 32 bits.
     - case ``framing_error_leading_marker``; ``tb/unit/mpa``
       ``err_pointer_at_start_order``; ``tb/unit/tracker``
       ``framing_error_leading_marker``
   * - R74
     - A zero-length segment with FIN that no island reaches is dropped as
       ``drop_fin``, and its trace record carries class 5 instead of 8.
     - degrades
     - The default class is set before the FIN decision.
     - case ``trace_fin_drop_class``; ``tb/unit/tracker`` ``fin_drop_trace``
   * - R75
     - The release checks could not fail. The seed script judged seed 1 with ``grep
       -L``, which exits 0 when the file holds a match; ``make pnr`` took the status of
       ``tee``; and a pin table with phy0_rxc at 62.5 MHz passed the constraint checks.
     - degrades
     - ``scripts/pnr_release.py`` judges the release rule from the four summaries,
       ``scripts/pnr.sh`` takes the summary's own status, and ``scripts/gen_pins.py``
       checks every pin clock against the specification's clock table.
     - CI steps ``pnr-release`` (six summary sets, five must fail),
       ``constraints/clocks`` and ``constraints/bad-table-rejected``; planted-fault row
       6 (a pin clock halved in ``constr/pins.csv``)
   * - R76
     - Two connections of one lane, each with 1,024 parked bytes of zero-length Sends,
       close their holes in back-to-back frames. The second connection's entries wait
       for the first one's replay, and the last comes 22.33 µs after its frame, 35.08
       µs with four connections.
     - breaks
     - ``PARK_MAX_BYTES`` bounds the parked bytes of the lane, all its connections
       together. Each connection still adds its own closing segment and replay order,
       so four connections of zero-length Read Responses sharing 1,024 bytes took
       20.21 µs; the limit is 896 bytes, with which they took 19.40 µs, and 12.46 µs
       with the flush of R77.
     - case ``latency_replay_two_connections``; runs/latency/parking_limit.md
   * - R77
     - A whole marked segment parked behind a closing segment of 71 zero-length Read
       Responses. The closing entries take 7 cycles each, because every entry's flush
       of the write path walked four states even with no byte held, and the parked
       Read Response's 957 payload bytes are then written at 4 bytes a cycle before
       the 25 entries behind it. The last entry takes 21.12 µs.
     - breaks
     - A flush that finds no byte held is acknowledged in the next cycle, and one with
       bytes held skips the states it does not need, so a zero-length entry takes 4
       cycles (80 ns). The worst replay case measured is then a whole marked segment
       behind a segment of 4-byte Read Responses, 18.68 µs.
     - cases ``latency_replay_counted_limit`` and ``latency_replay_marked_data``;
       ``tb/unit/place`` flush checks; runs/latency/parking_limit.md
   * - R78
     - A whole marked segment parked (870 counted bytes) ahead of a located segment of
       64 zero-length Read Responses with L set, which fills the lane's deferred store.
       The segment that closes the hole makes 149 entries due: the edge releases the 64
       deferred entries only after the replay, about 5 cycles each, and the last is
       posted about 24 µs after the closing segment. Nothing bounded the replay and the
       release together.
     - breaks
     - The deferred store shares ``PARK_MAX_BYTES`` with the parked bytes, each stored
       entry counting ``DEFER_WEIGHT`` (14) bytes: an order beyond the edge may end
       only the entries left under the limit, a located leading part parks only beside
       the FPDU ends of its own pass, and a FIN is held in an island only with room for
       its entry. With nothing parked a lane still defers 64 entries.
     - cases ``latency_replay_deferred_release`` (18.74 µs), ``latency_replay_counted_limit``
       and ``tracker_drop_classes``; ``tb/unit/tracker`` ``shared_budget``,
       ``park_limit_entries``, ``park_beside_entries``, ``park_limit_located``,
       ``park_limit_own_entries``, ``park_beside_own_entries``, ``fin_shared_limit``,
       ``fin_beside_parked``; reference model tests of the shared limit;
       runs/latency/parking_limit.md
