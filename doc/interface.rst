======================
Registers and USB port
======================

The host sees the subsystem through the FT232H bridge. It sends commands over the
synchronous FIFO, reads and writes 32-bit registers in the core domain, reads and writes
the SDRAM that stands in for host memory, drains completion entries and reads trace
records. Every multi-byte field goes least significant byte first.

USB bridge protocol
===================

A command is an opcode byte followed by its arguments. Every command gets exactly one
response, which starts with the opcode with bit 7 set. The bridge runs one command at
a time, in the order the bytes arrive, and starts on the next opcode only after the
whole response has been queued. Byte 0x00 in place of an opcode is a no-op and gets no
response.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 44

   * - Opcode
     - Command
     - Arguments
     - Response
   * - 0x01
     - register write
     - address (2), data (4)
     - 0x81, status (1)
   * - 0x02
     - register read
     - address (2)
     - 0x82, status (1), data (4)
   * - 0x03
     - memory write
     - word address (3), count (2), count x data (4)
     - 0x83, status (1)
   * - 0x04
     - memory read
     - word address (3), count (2)
     - 0x84, status (1), then count x data (4) only when status is 0
   * - 0x05
     - completion drain
     - maximum entries (2)
     - 0x85, entries n (2), n x entry (18)
   * - 0x06
     - trace read
     - first record (2), count (2)
     - 0x86, status (1), then count x record (18) only when status is 0
   * - other
     -
     - none
     - 0xFF, 0x04

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - address outside the map; for memory commands a count above 1,024 or words past
       word address 0xFFFFFF; for a trace read a count of 0 or above 1,024, or records
       past the last one held
   * - 2
     - timeout: the register bus gave no acknowledge within 65,535 usb cycles (1.09 ms),
       or for a memory command the SDRAM port did not finish a 256-word chunk within the
       same time
   * - 3
     - trace capture still running

Rules that verification needs:

- Register read data is 0 when the status is not 0. A register write that timed out
  was not applied unless the core took it in the last cycles before the timeout. A
  write to a read-only register is accepted with status 0 and changes nothing.
- Memory counts are 1 to 1,024, and 0 means 1,024. A memory write always takes its
  count x 4 data bytes, also when its status is 1 or 2, so the framing of the next
  command is kept. It is done in chunks of at most 256 words, in address order.
  After a timeout the remaining chunks are not written, and chunks written before
  stay written. A usb soft reset that cuts a memory write writes a chunk whole if all
  its data had arrived and its SDRAM request was raised before the reset, and nothing
  of a chunk whose data had not all arrived. A memory read sends its data only with
  status 0. Its status is that of its first chunk; should a later chunk time out, that
  chunk and the rest read as zero.
- A drain sends ``n = min(maximum, entries held when the command reaches the queue)``
  entries, oldest first, each 18 bytes of the 144-bit entry. Every entry sent has left
  the queue. A drain whose register-bus request times out sends n = 0. A maximum of 0
  gives n = 0.
- A usb soft reset in the middle of a drain loses all n entries of that drain. Those
  not yet sent leave the queue at the latest when the next drain command reaches it,
  which then counts only the entries behind them, or at a CQ_CLEAR write. CQ_COUNT
  and CQ_HEAD show them as held until then. Should the core answer a drain after its
  register-bus request timed out, that drain's entries are lost the same way.
- A command cut by a usb soft reset sends nothing more, and the next response starts
  with its opcode with bit 7 set. A register write that the core took before the reset
  is applied, and the result of a register access cut by the reset is never given to
  a later command.
- A trace read sends records ``first`` to ``first + count - 1``, counted from the
  oldest record held, each 18 bytes of the 144-bit record.

Registers
=========

Registers are 32 bits at 16-bit word addresses. Bits not listed read as 0 and ignore
writes. Reset values are those after power-on. Access types: RO read only, RW read and
write, W1C write one to clear, WO write only (reads 0), W/R a write starts an action
and a read returns status.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 12 57

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x44445052
     - design identifier
   * - 0x0001
     - VERSION
     - RO
     - 0x00010000
     - major version in bits 31:16, minor in 15:0
   * - 0x0002
     - SCRATCH
     - RW
     - 0
     - no effect
   * - 0x0003
     - SOFT_RESET
     - RW
     - 0
     - bit 0 core: writing 1 starts one core soft reset (reads 0). Bit 1 usb: writing 1
       starts a usb soft reset 1,024 core cycles later and reads 1 until then. Bits 2
       sdram, 3 tx, 4 rx0, 5 rx1: the domain is held in soft reset while the bit is 1.
       Bits 6, 7: PHY 0 and PHY 1 reset pins asserted while 1
   * - 0x0004
     - STATUS
     - RO
     -
     - bit 0 PLL 0 locked, 1 PLL 1 locked, 2 rx0 clock lost, 3 rx1 clock lost, 4 reset
       epoch advance waiting (``epoch_hold``), 5 SDRAM controller ready (1 once the
       power-on initialization is done, 0 from the start of an sdram soft reset until
       its re-initialization has ended). A PLL that loses lock resets every domain,
       so bits 0 and 1 read 1 whenever the block answers. Bit 4 reads 1 after a core
       soft reset that found a lane's state sweep 254 resets behind. The lanes then
       take no segment and no table command until the sweeps have caught up, 26,640
       core cycles (533 µs) at most, so segments wait in front of them as behind any
       other stall and a tracker command ends within its 65,535-cycle limit
   * - 0x0005
     - CLOCK_LOSS
     - W1C
     - 0
     - bits 0, 1: a loss of the rx0, rx1 clock began since the bit was last cleared;
       power-on counts as one, so both read 1 once the block answers. A write of 1
       during a loss clears the bit until the next loss begins; STATUS bits 2 and 3
       give the present state
   * - 0x0006
     - PORT_ENABLE
     - RW
     - 0
     - bit i enables lane i, and may be written at any time. While the bit is 0 the lane
       takes no word from its port and no segment or tracker command, and its tracker
       clock gate is closed except during a core soft reset or while STATUS bit 4 is 1.
       Nothing is dropped or reset. A frame in progress when the bit falls stops
       between two words and continues whole when it is set again, segments past the
       port wait in the lane, and frames that arrive meanwhile wait whole in the port's
       frame FIFO (five maximum or 128 minimum frames). A frame that finds the FIFO full
       is dropped and counted in ``rx_no_fit``. Frames that arrive after power-on,
       before the bit is first set, wait in the same way. A fence for the lane stays
       busy until the bit is set, and a tracker command for the lane waits for it up to
       the command limit (result 15)
   * - 0x0007
     - CYCLE_LO
     - RO
     - 0
     - core cycles since power-on, bits 31:0. A read copies bits 63:32 into CYCLE_HI
   * - 0x0008
     - CYCLE_HI
     - RO
     - 0
     - bits 63:32 of the count, as copied by the last CYCLE_LO read
   * - 0x0009
     - FENCE
     - W/R
     - 0
     - writing 1 to bit i sends a fence request to lane i. Bit i reads 1 from the write
       until every segment that entered lane i before the request has been placed and
       acknowledged. A request written while the lane's fence is busy is queued and
       runs when that fence ends, and the bit reads 1 until the queued fence has ended
       too. Further requests while one is queued join it
   * - 0x000A
     - COUNTER_CLEAR
     - WO
     -
     - writing 1 to bit i clears every counter of lane i (0x0100 + 32 i to + 31)

Completion queue
----------------

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 12 57

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0010
     - CQ_HEAD
     - RO
     - 0
     - read pointer, 10 bits; the oldest entry is in slot ``head mod 512``
   * - 0x0011
     - CQ_TAIL
     - RO
     - 0
     - write pointer, 10 bits
   * - 0x0012
     - CQ_COUNT
     - RO
     - 0
     - entries held, ``(tail - head) mod 1024``, 0 to 512
   * - 0x0013
     - CQ_STATUS
     - W1C
     - 0
     - bit 0 overflow: an entry was lost since the bit was last cleared
   * - 0x0014
     - CQ_LOST
     - RO
     - 0
     - entries lost to a full queue, saturating at 2^32 - 1
   * - 0x0015
     - CQ_CLEAR
     - WO
     -
     - writing 1 to bit 0 empties the queue and clears CQ_LOST and the overflow bit

Only power-on and CQ_CLEAR reset the queue. A core soft reset keeps it.

After power-on each lane's completion unit clears its table of deferred lists, one
connection a cycle, and accepts nothing for 1,025 core cycles (20.5 µs). Segments
arriving meanwhile wait in the lane, as they do behind any other stall. After a core
soft reset it clears the lists left by older resets in the background, and work offered
in the first cycle after the reset ends is taken at most 2 cycles later than usual,
however many resets come before it and however close together.

Table commands
--------------

One mechanism writes and reads the lookup, tracker, STag and receive-buffer tables. The
host fills the data window, writes CMD, and polls CMD_STATUS until busy is 0.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 12 57

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0020
     - CMD
     - RW
     - 0
     - writing starts a command: bits 2:0 target, bit 3 lane, bits 7:4 op, bits 18:8
       index. A write while busy is refused and leaves CMD unchanged
   * - 0x0021
     - CMD_STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 a CMD write was refused since the last accepted one, bits 7:4
       result of the last command
   * - 0x0022
     - CMD_RESULT
     - RO
     - 0
     - lookup commands: bits 9:0 bucket 1, bits 25:16 bucket 2, bits 31:30 where the id
       sits (bit 31 bucket 2, bit 30 the way); 0 for other targets
   * - 0x0030 to 0x0037
     - DATA0 to DATA7
     - RW
     - 0
     - data window, 256 bits; DATAk holds window bits 32k + 31 to 32k

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 44

   * - Target
     - Ops
     - Index
     - Window and result
   * - 0 lookup
     - 0 write key entry, 1 insert, 2 remove, 3 read
     - connection id
     - window bits 107:0 are the key entry. Result is the lookup's status (0 done,
       1 no free way within three moves, tables unchanged, 2 not in either bucket,
       3 already in a bucket, 4 key entry not valid). Read loads the stored entry into
       bits 107:0 and keeps the rest. An insert whose four ways are full moves up to
       three resident connections and takes up to 511 core cycles (10.2 µs) in the
       lookup, against 7 for the other lookup commands
   * - 1 tracker of the lane in bit 3
     - bits 2:0 the tracker's command (0 create, 1 modify, 2 destroy, 3 read state,
       4 write receive-buffer record, 5 fence); bit 3 set loads the result
     - connection id
     - window bits 71:0 are the command's argument, bits 79:72 the generation and bits
       81:80 the word select. Result is the tracker's status (0 done, 1 generation
       differs, 2 entry not valid, 3 uncorrectable entry, 4 reserved op, 5 epoch older
       than the register), given when the command has taken full effect. With bit 3
       set the window is loaded with the read data word in bits 134:0 and the ECC
       flags in bits 142:135
   * - 2 STag
     - 0 write
     - STag bits 17:8
     - window bits 143:0, written into both lanes' copies in the same cycle; result 0
   * - 3 receive buffer, lane in bit 3
     - 0 write
     - 2 x connection + QN
     - window bits 61:0 through the owning lane's port (record bits 71:62 are spare
       and not stored); result 0

Further results: 8 unknown target or op (nothing done), 14 cut by a core soft reset,
15 the unit neither took nor finished the command within 65,535 core cycles (1.3 ms),
after which the request is withdrawn.

A connection's state must be created (tracker op 0) before its lookup entry is
inserted. A segment that reaches a state entry never written since power-on takes the
uncorrectable-entry rule (``drop_ecc`` and a type 5 entry).

A lookup insert cut by a core soft reset has either made all of its moves and placed
the id or changed nothing. A read of the id (lookup op 3) tells which.

Trace
-----

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 12 57

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0040
     - TRACE_CTRL
     - W/R
     - 0
     - write bit 0 = 1 arms (clears the buffer and TRACE_LOST, and restarts a running
       capture), bit 1 = 1 stops. A write with both bits set arms, and the capture runs.
       Read: bit 0 running, bit 1 triggered
   * - 0x0041
     - TRACE_TRIGGER
     - RW
     - 0
     - bits 2:0 event, bit 3 match the event, bit 4 lane, bit 5 match the lane,
       bits 15:6 connection, bit 16 match the connection
   * - 0x0042
     - TRACE_PRE
     - RW
     - 0
     - records kept from before the trigger, 0 to 4,095
   * - 0x0043
     - TRACE_POST
     - RW
     - 4096
     - records from the trigger on, the trigger record included, 1 to 4,096 (0 means
       4,096); capture stops when they are written. The register reads back the value
       written, so a written 0 reads 0
   * - 0x0044
     - TRACE_HELD
     - RO
     - 0
     - records held, ``min(4096, min(written before the trigger, PRE) + written from
       the trigger on)``, final once capture has stopped
   * - 0x0045
     - TRACE_LOST
     - RO
     - 0
     - events lost because their lane's slot was still full, saturating

Each tracker lane offers one record when a segment or a host command other than a fence
leaves it, with event 0 (segment classified), 3 (segment dropped whole) or 4 (host
command). No other event code is produced, so a trigger on any other code never matches.
A record matches the trigger when every enabled field matches. With no field enabled the
first record is the trigger. Every event offered while capture runs is either written or
counted in TRACE_LOST. A core soft reset clears and disarms the trace.

PHY management
--------------

Each PHY has its own clause 22 management master on its MDC and MDIO pins. A write to
MDIOn_CMD starts one frame, and the host polls MDIOn_STATUS until busy is 0.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 12 57

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0050
     - MDIO0_CMD
     - RW
     - 0
     - bits 15:0 write data, bits 20:16 register address, bits 25:21 PHY address, bit 26
       operation (1 read, 0 write). Writing starts one frame on PHY 0's MDC and MDIO. A
       write while busy is refused and leaves MDIO0_CMD unchanged
   * - 0x0051
     - MDIO0_STATUS
     - RO
     - 0
     - bit 31 busy, bit 30 a write to MDIO0_CMD was refused since the last accepted one,
       bits 15:0 the data of the last read frame that ended
   * - 0x0052
     - MDIO1_CMD
     - RW
     - 0
     - as MDIO0_CMD, for PHY 1
   * - 0x0053
     - MDIO1_STATUS
     - RO
     - 0
     - as MDIO0_STATUS, for PHY 1

MDC runs at 50 MHz / 24 = 2.08 MHz, high for 12 core cycles and low for 12, and stays
low between frames. A frame is 32 preamble ones followed by the 32-bit clause 22 frame,
64 MDC periods or 1,536 core cycles (30.7 µs). Busy reads 1 for 1,538 core cycles
(30.8 µs) from the accepted write. Bits 15:0 change only when a read frame ends, so a
write frame leaves them unchanged. A read of an address that no PHY answers returns
0xFFFF from the pull-up.

The master changes MDIO at the clock edge at which MDC falls, 240 ns before the next
rising edge. In a read it releases MDIO from the first turnaround bit on, and it
samples each of the 16 data bits at the rising MDC edge through a two-flop
synchronizer, so the PHY must drive the bit from at least 2 core cycles (40 ns) before
that edge. MDIO is released between frames and needs the board's pull-up.

A core soft reset does not stop PHY management. A frame in progress runs to its end on
the pins, a read's data is taken when it ends, and both registers of each PHY keep
their values. The frame is not cut because a PHY left inside a cut frame would take
the next frame's preamble as the rest of it, and a cut write would then be completed
with ones. A write to MDIOn_CMD waiting in the crossing is taken in the first cycle
after the reset and refused when the frame is still running.

Counters
--------

Each lane has 32 counters at ``0x0100 + 32 x lane + index``, read only. They are 32
bits and saturate at 2^32 - 1. Only power-on and COUNTER_CLEAR reset them, and a core
soft reset keeps them. A counter counts the one-cycle pulses of its unit, and
``dup_bytes`` adds the byte count given with its pulse.

A counter read takes up to 56 core cycles, because the counters are folded from pending
counts into memory one at a time. The value read holds every pulse up to that fold. A
pulse in the same cycle as a COUNTER_CLEAR write is lost.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 56

   * - Index
     - Counter
     - Unit
     - Counts
   * - 0
     - ``segment``
     - parser
     - descriptors sent to the lookup
   * - 1
     - ``drop_ethertype``
     - parser
     - frames whose EtherType after at most one VLAN tag is not IPv4
   * - 2
     - ``drop_not_tcp``
     - parser
     - datagrams whose protocol is not TCP
   * - 3
     - ``drop_ip_fragment``
     - parser
     - IPv4 fragments
   * - 4
     - ``drop_ip_checksum``
     - parser
     - bad IPv4 header checksums
   * - 5
     - ``drop_tcp_checksum``
     - parser
     - bad TCP checksums
   * - 6
     - ``drop_header``
     - parser
     - malformed IPv4 or TCP headers
   * - 7
     - ``drop_no_payload``
     - parser
     - segments with no payload and none of SYN, FIN and RST
   * - 8
     - ``drop_lookup_miss``
     - lookup
     - segments that matched no connection of the lane
   * - 9 to 25
     - ``drop_ecc``, ``drop_no_state``, ``drop_epoch``, ``drop_stale_gen``,
       ``drop_gen``, ``drop_conn_err``, ``drop_syn``, ``drop_rst``, ``drop_fin``,
       ``drop_closed``, ``drop_range``, ``drop_isl_full``, ``drop_pool_empty``,
       ``drop_park_slot``, ``drop_park_limit``, ``drop_defer_full``, ``dup_seg``
     - tracker
     - in this order, one per class of the tracker's counter table. ``drop_syn``
       counts class 7 (SYN) and ``drop_rst`` the tracker's RST drop pulse.
       A segment without payload never counts ``dup_seg``
   * - 26
     - ``dup_bytes``
     - tracker
     - duplicate bytes trimmed
   * - 27 to 31
     -
     -
     - read 0, kept for the window-check counters of the second release

The frame FIFO, placement and completion units keep five counts of their own, which
read as 16-bit values at ``0x0140 + 8 x lane + k``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 56

   * - k
     - Counter
     - Unit
     - Counts
   * - 0
     - ``drop_fcs``
     - frame FIFO
     - frames with a bad FCS, a receive error or a bad length
   * - 1
     - ``rx_no_fit``
     - frame FIFO
     - good frames that found no room
   * - 2
     - ``rx_abort``
     - frame FIFO
     - frames cut by an rx reset
   * - 3
     - ``fault_lost``
     - placement
     - fault records overwritten before their FPDU end
   * - 4
     - ``defer_lost``
     - completions
     - deferred entries lost

Addresses not listed in these tables are outside the map (status 1).

Host block ports
================

The register block and the trace buffer take these signals from the lanes and the
shell, all in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``parser_cntN``
     - 8
     - in
     - the parser's ``cnt_pulse``, counters 0 to 7
   * - ``lookup_miss``
     - 2
     - in
     - the lookup's ``miss_pulse``, counter 8 of each lane
   * - ``tracker_cntN``
     - 21
     - in
     - the tracker lane's ``cnt_pulse``: bits 1 to 7 count in 9 to 15, bit 20 (RST drop)
       in 16, bits 8 to 15 in 17 to 24 and bit 0 in 25. Bits 16 to 19 count nothing
       here
   * - ``dup_bytesN``
     - 11
     - in
     - bytes to add to ``dup_bytes`` in this cycle, 0 when none
   * - ``fence_req``, ``fence_busy``
     - 2, 2
     - out, in
     - fence request pulse to the lane's fence sequencer, and the sequencer's busy flag,
       high from the cycle after the request until the fence and any request queued
       behind it have ended
   * - ``tc_valid``, ``tc_ready``
     - 2, 2
     - out, in
     - tracker command handshake, one bit a lane; valid is held until ready
   * - ``tc_op``, ``tc_conn``, ``tc_data``
     - 4, 10, 256
     - out
     - command, held from valid until the next command
   * - ``tc_done``, ``tc_status``, ``tc_rdata``
     - 2, 8, 512
     - in
     - one-cycle done per lane, 4-bit status and 256-bit result per lane, valid with done
   * - ``mdio_start``, ``mdio_cmd``
     - 2, 54
     - out
     - one-cycle frame start per PHY, and each PHY's MDIOn_CMD bits 26:0, PHY 1 in
       bits 53:27, held while its frame runs
   * - ``mdio_busy``, ``mdio_rdata``
     - 2, 32
     - in
     - each engine's busy flag and read shift register, PHY 1 in the upper half
   * - ``ev_valid``, ``ev_record0``, ``ev_record1``
     - 2, 127, 127
     - in
     - trace events, at most one a lane a cycle: record bits 126:0 (event, connection,
       class, sequence, length, edge, detail); the trace adds time and lane

Where requests meet
===================

- Host STag write and a lane's STag read. The write goes into both copies in one cycle,
  and a lane read that would fall in that cycle waits one cycle. A piece whose read is
  issued after the write cycle is checked against the new entry, one issued before
  against the old one. A fence started after the write tells the host when no piece
  checked against the old entry is still on its way.
- Host receive-buffer write and a lane's record read. The write takes the lane's
  port for one cycle and the read waits, with the same outcome as for the STag table.
- Host lookup command and segment lookups. They never overlap, so a lookup sees a
  host command entirely or not at all. An insert that moves connections writes every
  bucket it changes in two consecutive cycles in which no lookup reads one, so a
  segment of a moved connection still hits. Which of the two waiting in the same cycle
  goes first is free.
- Host tracker command and segments of the same lane, on the state table. A command
  enters the lane's tracker in order with the segments and is acknowledged only when
  it has taken full effect. Its order against segments still in the parser or lookup
  is free.
- Lane posts and the host drain on the completion queue pointers. A post and an
  entry's removal in the same cycle both take effect. A post is judged against the
  count at the start of its cycle, so it is lost when the queue is full even while the
  drain removes an entry. A drain answers with the count when its request reaches the
  queue. Entries posted later wait for the next drain.
- CQ_CLEAR and a post in the same cycle: the post is dropped and not counted.
- CQ_STATUS write-one-to-clear and a new lost entry: the flag is set again from the
  cycle after the loss, so a loss close to the clear leaves the flag set.
- Counter read and a pulse of the same counter in the same cycle: the pulse is in the
  value read or in the next one, which is free. COUNTER_CLEAR and a pulse in the same
  cycle: the pulse is dropped.
- Trace read while capturing: status 3 and no records. Arming cannot meet a read,
  because the bridge runs one command at a time. A host stop and the last post-trigger
  record in the same cycle both end the capture, and TRACE_HELD counts every record
  written.
- CMD write while a command is busy: refused, bit 1 of CMD_STATUS set. The same holds
  for MDIOn_CMD while its frame runs, with bit 30 of MDIOn_STATUS.
- FENCE write while the lane's fence is busy: queued, as the FENCE row gives. The
  register never reads 0 for a fence that has not run. Host table commands for the lane
  wait while the fence passes the tracker and run while the fence waits for its
  acknowledges.
- Host memory access and lane placement on the same SDRAM word: the arbiter orders
  them, and the order is free. A host read reflects placed data only for bursts that
  the lane's write acknowledge has passed, which a fence shows.
- A write that asks for a core or usb soft reset gets its response before the reset
  starts. The register access after a core soft reset waits in the crossing and runs
  in the first cycle after the reset.
