=========================================
iWARP receive subsystem prototype: design
=========================================

The prototype is one LFE5U-85F-8BG381 (ECP5-85, speed grade 8, CABGA381) holding the
iWARP receive subsystem and a thin FPGA shell around it. Two RGMII gigabit ports each
feed a 64-bit lane at 50 MHz. A lane parses the Ethernet, IPv4 and TCP headers, looks
up the connection, reads and updates the connection's reassembly state, realigns the
stream to the MPA framing, strips markers, checks the CRC32c of every FPDU and places
tagged and untagged payload into a 32-bit SDR SDRAM that stands in for host memory.
A USB FIFO bridge (FT232H, synchronous FIFO mode) carries register access, SDRAM
access, completion drain and trace readout.

The subsystem (everything in ``rtl/`` outside ``rtl/shell``) is ASIC RTL in
Verilog-2005. Every memory and clock gate is instanced through a wrapper in
``rtl/wrap``, which has an ASIC form (behavioral model) and an FPGA form (DP16KD
block RAM, clock enable). The two forms have the same module names and ports, and a build picks one
folder. The subsystem needs no divided clock. The shell (``rtl/shell``) holds the MACs,
frame FIFOs, speed bridges, clock-loss detectors, SDRAM arbiter and controller, USB
bridge engine, PLLs and I/O cells, and is FPGA only.

Wire formats follow RFC 5044 (Marker PDU Aligned Framing for TCP), RFC 5041 (Direct
Data Placement over Reliable Transports) and RFC 5040 (A Remote Direct Memory Access
Protocol Specification). Markers and CRC are enabled per connection.

.. contents::
   :depth: 2
   :local:

Units and data flow
===================

Each lane is a chain of units joined by valid and ready handshakes in the core clock
domain. A transfer happens in a cycle where both ``valid`` and ``ready`` are high.
``valid`` never depends on ``ready`` in the same cycle, and a source holds its data
stable while ``valid`` is high and ``ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - MAC receive and frame FIFO
     - ``rgmii_rx``, ``frame_fifo``
     - RGMII capture, preamble and FCS check, 64-bit packing, the checksum sum,
       store-and-forward FIFO with commit and roll-back (rx clock)
   * - Speed bridge, clock loss
     - ``speed_bridge``, ``clk_loss``
     - core-side read of committed frames as lane words; rx clock watch
   * - Parser
     - ``seg_parser``
     - header parse, checksum verdict, segment buffer, segment descriptor
   * - Lookup
     - ``conn_lookup``
     - two-choice hashed lookup of the 4-tuple, shared by both lanes and the host
   * - Tracker
     - ``reasm_tracker`` (``tracker_lane``, ``state_sram``, ``tracker_pool``)
     - read-modify-write of the connection state, classification against the
       in-order edge and the islands, work orders, host connection commands
   * - MPA unit
     - ``mpa_unit`` (``mpa_shift``, ``mpa_locate``, ``mpa_frame``, ``mpa_strip``,
       ``mpa_park``)
     - realignment shifter, marker locator, FPDU framer, marker strip, parking buffer
   * - CRC
     - ``crc32c_unit``, ``crc32c_consts``
     - 64-bit CRC32c with byte masks and the partial-FPDU combine
   * - Placement
     - ``ddp_place`` (``place_write``), ``rq_table``
     - STag and receive-buffer checks, write-combining buffer, write requests
   * - Completions
     - ``cq_post``, ``cq_queue``
     - deferred store, acknowledge wait and fence per lane, shared completion queue
   * - Write crossing
     - ``wr_cross``
     - placement writes into the SDRAM clock, write acknowledge back
   * - SDRAM arbiter and controller
     - ``wr_arbiter``, ``sdram_ctrl``
     - lane and host jobs, bank look-ahead, auto-precharge, refresh (sdram clock)
   * - Host block
     - ``usb_bridge``, ``reg_cross``, ``host_regs``, ``cq_drain``, ``trace_buf``
     - FT232H FIFO engine, command protocol, register crossing and block,
       completion drain, trace capture

Interfaces and data formats
===========================

Bit 0 is the least significant bit. A byte stream is packed little-endian into words:
the first byte of the stream is bits 7:0. Header fields taken from the wire keep
network byte order inside the stream and are converted where they are parsed. Sequence
numbers are compared in 32-bit serial arithmetic (RFC 1982 style), ``a`` before ``b``
when ``(b - a) mod 2^32`` lies in 1 to 2^31 - 1. A range ``[a, b)`` holds the bytes
``a`` to ``b - 1``.

Lane word (speed bridge to parser)
----------------------------------

One frame is a run of lane words from ``first`` to ``last``. The frame metadata is
valid with the ``first`` word and held until ``last``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Width
     - Meaning
   * - ``lw_data``
     - 64
     - frame bytes from the destination MAC address on, FCS removed
   * - ``lw_keep``
     - 8
     - byte enables, contiguous from bit 0, all ones except on the ``last`` word
   * - ``lw_first``, ``lw_last``
     - 1, 1
     - frame boundaries
   * - ``lw_len``
     - 11
     - frame length in bytes without FCS (60 to 1,518 with one VLAN tag)
   * - ``lw_sum``
     - 16
     - one's complement sum of the frame taken as big-endian 16-bit words from byte
       offset 14 to the end, an odd last byte padded with zero, computed in the rx
       clock domain as the frame arrives (0x0000 and 0xFFFF both stand for zero)
   * - ``lw_time``
     - 16
     - zero, because no unit uses an arrival time (section "Speed bridge")

The checksum sum lets the parser decide the IPv4 header and TCP checksums as soon as
the headers have passed, without buffering the frame first (section "Parser").

Segment descriptor (parser to lookup to tracker)
------------------------------------------------

A descriptor is sent for every TCP segment that passes the parser's checks (section
"Parser"). It travels as one 173-bit vector (``sd_desc`` from the parser, ``lk0_desc``
and ``lk1_desc`` from the lookup, unchanged).

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 172:141
     - ``src_ip``
     - remote IPv4 address
   * - 140:109
     - ``dst_ip``
     - local IPv4 address
   * - 108:93
     - ``src_port``
     - remote TCP port
   * - 92:77
     - ``dst_port``
     - local TCP port
   * - 76:45
     - ``seq``
     - sequence number of the first payload byte (the header's sequence number, plus
       one when SYN is set)
   * - 44:34
     - ``pay_len``
     - payload length in bytes, 0 to 1,460
   * - 33:25
     - ``buf_addr``
     - segment buffer word of the first payload byte
   * - 24:22
     - ``buf_off``
     - byte offset of the first payload byte in that word, always 2 or 6
   * - 21:16
     - ``tcp_flags``
     - URG, ACK, PSH, RST, SYN, FIN (bits 21 to 16)
   * - 15:0
     - ``time``
     - ``lw_time`` of the frame

The lookup adds, beside the unchanged descriptor:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Width
     - Meaning
   * - ``hit``
     - 1
     - a connection of this lane matched the 4-tuple
   * - ``conn``
     - 10
     - connection id, meaningful with ``hit``
   * - ``lk_gen``
     - 8
     - generation of the lookup entry, compared with the state entry's ``gen``

Segment buffer (parser to MPA unit)
-----------------------------------

The segment buffer of a lane is 512 x 72. Bits 63:0 of a word hold the lane word as it
arrived and bits 71:64 mark the payload bytes in it. Byte ``i`` of a descriptor's
payload lies in word ``buf_addr + (buf_off + i) / 8``, byte ``(buf_off + i) mod 8``,
modulo 512. A descriptor uses ``(buf_off + pay_len + 7) / 8`` words, and none when
``pay_len`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Signal
     - Width
     - Dir
     - Meaning
   * - ``sb_re``, ``sb_raddr``
     - 1, 9
     - in
     - read port, driven by the MPA unit
   * - ``sb_rdata``
     - 72
     - out
     - read data one cycle after ``sb_re``
   * - ``sb_wptr``
     - 9
     - out
     - address after the last word that may be read
   * - ``sb_fptr``
     - 9
     - out
     - free pointer, the oldest word still in use
   * - ``sb_free``, ``sb_free_words``
     - 1, 9
     - in
     - release of one descriptor's words, in descriptor order, by the tracker

The tracker may release a descriptor before the parser has written its last words,
for example a segment it drops at admission. The parser then moves ``sb_fptr`` no
further than its write address and keeps the rest of the release owed until those
words are written, so ``sb_fptr`` never passes the write address.

Word ``buf_addr + j`` of a descriptor may be read when ``j < (sb_wptr - buf_addr) mod
512``. The pointer only moves forward, in the cycle of the write. While a segment's
verdict is open it stays at the segment's first word, and it jumps to the write
address when the descriptor is sent. A reader measures distances from ``sb_fptr``,
because no live word lies before it: word ``w`` has been written when ``(w - sb_fptr)
mod 512 < (sb_wptr - sb_fptr) mod 512``.

Work order (tracker to MPA unit)
--------------------------------

A work order tells the MPA unit which bytes of a segment to process and the framing
context at the first of them. A segment may produce several orders (pieces cut at
island bounds, a locate followed by a park, a replay of parked bytes, a combine).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``wo_kind``
     - 3
     - 0 framed, 1 locate, 2 fragment, 3 park, 4 replay, 5 discard, 6 combine,
       7 reserved (section "MPA unit")
   * - ``wo_conn``, ``wo_gen``
     - 10, 8
     - connection and generation
   * - ``wo_seq``
     - 32
     - sequence number of the first byte to process
   * - ``wo_len``
     - 11
     - bytes to process
   * - ``wo_src``
     - 12
     - segment buffer word address and byte offset of ``wo_seq`` (9 + 3); not used
       by a replay, which finds its bytes from the slot tag
   * - ``wo_mk_phase``
     - 9
     - ``(wo_seq - S0) mod 512``, the distance from the last marker position
   * - ``wo_mk_en``, ``wo_crc_en``
     - 1, 1
     - markers and CRC in use on the connection
   * - ``wo_ctx``
     - 256
     - FPDU context at ``wo_seq`` (below)
   * - ``wo_slot``
     - 2
     - parking slot for park and replay
   * - ``wo_tag``
     - 8
     - tracker sequence tag, returned in ``dn_tag``
   * - ``wo_beyond``
     - 1
     - the bytes lie beyond the in-order edge, copied to ``pe_beyond``
   * - ``wo_part_crc``, ``wo_part_len``
     - 32, 17
     - combine: the CRC part and its length in bytes as sent
   * - ``wo_fpdu_max``
     - 8
     - for ``wo_beyond`` 1: the most FPDU end events the order may send (the entries
       that the lane may still defer, section "Parking and replay")

FPDU context
------------

The FPDU context (``wo_ctx``, ``dn_ctx``, the edge context of the state entry and the
island record's context) is the state that lets processing resume at any byte of an
FPDU.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``fpdu_off``
     - offset in the current FPDU, in bytes as sent with markers removed, counted from
       the first byte of ULPDU_Length
   * - 20:16
     - ``hdr_cnt``
     - header bytes held in ``hdr``, 0 to 20
   * - 180:21
     - ``hdr``
     - the FPDU's first 20 bytes (ULPDU_Length, DDP control, RDMAP control and the
       tagged or untagged header) in wire order, byte 0 in bits 28:21
   * - 212:181
     - ``crc``
     - running CRC32c register of the FPDU, before final inversion; inside the CRC
       field, ``R XOR C'`` of the bytes received so far (section "CRC parts")
   * - 223:213
     - ``mk_in_fpdu``
     - marker bytes already counted inside this FPDU, a leading marker included, at
       most 516
   * - 224
     - ``part``
     - the FPDU's CRC is being folded as a part from a zero register
   * - 241:225
     - ``part_len``
     - bytes as sent folded into the part
   * - 255:242
     - spare
     - zero

A context is a boundary when ``fpdu_off = 0``, ``hdr_cnt = 0`` and ``mk_in_fpdu = 0``.
It then says that an FPDU begins at the context's sequence number, and its ``crc`` is
taken as ``0xFFFFFFFF``. The FPDU in progress at a context began at sequence number
``seq - fpdu_off - mk_in_fpdu``, its first byte ``F`` (section "Markers and FPDUPTR").

MPA done message (MPA unit to tracker)
--------------------------------------

One done message answers every work order. It follows the order's last event, once the
placement unit has accepted it and reports ``pl_idle``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``dn_tag``
     - 8
     - the work order's ``wo_tag``
   * - ``dn_ok``
     - 1
     - 0 on a framing error, a locate without a usable marker, a slot mismatch or
       kind 7
   * - ``dn_err``
     - 3
     - 0 none, 1 ULPDU_Length out of range, 2 FPDUPTR mismatch, 3 header bytes
       missing, 4 order out of phase, 5 slot tag mismatch, 6 no usable marker,
       7 reserved kind
   * - ``dn_seq_start``
     - 32
     - ``wo_seq``, or the first byte of the located FPDU for a locate (``wo_seq +
       wo_len`` when none was found); with ``dn_err`` 1 to 3, the first byte ``F``
       of the FPDU in which the pass found the error
   * - ``dn_seq_end``
     - 32
     - ``wo_seq + wo_len``, or the first byte of the CRC field where the FPDU budget
       stopped the pass
   * - ``dn_ctx``
     - 256
     - context after the last byte of the pass; ``wo_ctx`` on an error, park and
       discard; for a combine, ``wo_ctx`` with ``crc`` replaced by the result and
       ``part``, ``part_len`` cleared
   * - ``dn_frag_crc``, ``dn_frag_len``
     - 32, 17
     - the CRC part folded by the order and its length in bytes as sent; the combine
       result for a combine; zero when no part was folded
   * - ``dn_fpdus``
     - 8
     - FPDU end events sent by the order
   * - ``dn_last_wtag``
     - 10
     - ``pl_wtag`` when the done was formed, covering every write of the order

FPDU events (MPA unit to placement)
-----------------------------------

The MPA unit sends the placement unit one stream of transfers: piece headers, payload
beats and FPDU end events, in stream order. ``pe_beat`` tells them apart.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``pe_valid``, ``pe_ready``
     - 1, 1
     - handshake, one transfer each
   * - ``pe_beat``
     - 1
     - 1 for a payload beat, 0 for a piece header or an FPDU end event
   * - ``pe_kind``
     - 2
     - 0 tagged piece header, 1 untagged piece header, 2 FPDU end
   * - ``pe_conn``, ``pe_gen``
     - 10, 8
     - connection and generation
   * - ``pe_opcode``
     - 4
     - RDMAP opcode
   * - ``pe_stag``
     - 32
     - STag (tagged) or the Invalidate STag field (untagged)
   * - ``pe_to``
     - 64
     - tagged offset of the piece's first byte; the header's TO on an end event
   * - ``pe_qn``, ``pe_msn``, ``pe_mo``
     - 32, 32, 32
     - untagged QN and MSN; MO of the piece's first byte, the header's MO on an end
       event
   * - ``pe_len``
     - 16
     - piece: payload bytes of this FPDU in this order; end: ``ULPDU_Length + 2 - H``,
       the FPDU's whole payload
   * - ``pe_last``
     - 1
     - DDP L bit
   * - ``pe_end_seq``
     - 32
     - end: the sequence number just after the FPDU's CRC field; piece: 0
   * - ``pe_fpdu_seq``
     - 32
     - sequence number of the FPDU's ULPDU_Length
   * - ``pe_crc_ok``
     - 1
     - end: the CRC32c matched, or CRC is disabled
   * - ``pe_crc_pend``
     - 1
     - end: the FPDU's CRC is a part that the tracker completes when the hole closes
   * - ``pe_beyond``
     - 1
     - the order's ``wo_beyond``, so the completion is deferred
   * - ``pb_data``
     - 64
     - beat: payload bytes packed from byte 0, markers stripped
   * - ``pb_count``
     - 4
     - beat: valid bytes, 1 to 8
   * - ``pb_last``
     - 1
     - beat: last beat of the piece

Fields that do not belong to a transfer's kind carry other values and must be ignored
(``pe_to`` shares bits with ``pe_qn``, ``pe_msn`` and with ``pb_data``). Bytes of
``pb_data`` at and above ``pb_count`` are undefined. ``H`` is the header length, 16
tagged and 20 untagged, counted from ULPDU_Length.

FPDU end (placement to completions)
-----------------------------------

The placement unit passes every FPDU end event on to the lane's completion unit with
the protection result of the FPDU's pieces.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``fe_valid``, ``fe_ready``
     - 1, 1
     - handshake
   * - ``fe_conn``, ``fe_gen``, ``fe_opcode``, ``fe_last``
     - 10, 8, 4, 1
     - as the end event
   * - ``fe_tagged``
     - 1
     - the opcode is RDMA Write or Read Response
   * - ``fe_term``
     - 1
     - a Terminate (QN 2), not placed
   * - ``fe_stag``, ``fe_qn``, ``fe_msn``
     - 32, 8, 32
     - STag or Invalidate STag, QN bits 7:0, MSN
   * - ``fe_mo``
     - 32
     - MO, or TO bits 31:0 when tagged
   * - ``fe_len``, ``fe_end_seq``, ``fe_fpdu_seq``
     - 16, 32, 32
     - as the end event
   * - ``fe_crc_ok``, ``fe_crc_pend``, ``fe_beyond``
     - 1, 1, 1
     - as the end event
   * - ``fe_fault``
     - 4
     - 0, or the protection fault code of the FPDU's lowest failing piece

The completion unit also drives two requests into the placement unit:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Signal
     - Width
     - Dir
     - Meaning
   * - ``fl_req``, ``fl_ack``
     - 1, 1
     - in, out
     - flush of the write-combining buffer, held until the one-cycle acknowledge
   * - ``fl_wtag``
     - 10
     - out
     - with ``fl_ack``: the write tag of the last burst closed, covering every byte
       accepted before the flush
   * - ``pg_valid``, ``pg_conn``
     - 1, 10
     - in
     - free every fault record of a connection (teardown)
   * - ``pl_wtag``, ``pl_idle``
     - 10, 1
     - out
     - the current write tag, and the placement unit holds no accepted event whose
       writes are not yet issued (read by the MPA unit)

Tracker messages (tracker to completions)
-----------------------------------------

The tracker drives ``tk_valid`` with the fields below and holds them until
``tk_ready``. The messages reach the completion unit through a one-entry register slice
(section "Completions"), so ``tk_ready`` means that the slice has taken the message, not
that it has taken effect. The order of the tracker's messages against the FPDU end
events of its lane still holds because the slice is refilled one cycle after it
empties: a waiting message is offered to the idle completion unit one cycle before the
next FPDU end of a later work order can be. A full-rate slice would break this.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - ``tk_op``
     - Fields
     - Action
   * - 0 edge
     - ``tk_conn``, ``tk_gen``, ``tk_seq`` (new edge)
     - entries of the connection and generation with ``end_seq`` at or before
       ``tk_seq`` leave the deferred store for the acknowledge wait
   * - 1 verdict
     - ``tk_conn``, ``tk_gen``, ``tk_good``
     - settle the connection's pending end
   * - 2 discard
     - ``tk_conn``
     - free every deferred entry of the connection and its fault records
   * - 3 post
     - ``tk_entry`` (144)
     - post a complete entry through the acknowledge wait (types 5 to 7, FIN at the
       edge, RST)
   * - 4 defer
     - ``tk_conn``, ``tk_gen``, ``tk_seq`` (end), ``tk_entry``
     - insert an entry into the deferred store (FIN at the top of an island)
   * - 5 fence
     - none
     - start the lane's fence (section "Completions")

``df_free`` (7 bits, 0 to 64) returns the deferred store's free count less every word
that the unit's two register slices have taken and that will take a deferred entry
(an FPDU end beyond the edge or pending, a defer message) but is not yet counted. A
word is left out from the first cycle in which the slice offers it until the unit has
linked it, so ``df_free`` never counts a slot that a word already acknowledged will
use, whatever the unit is busy with.

Placement write request (lane to write crossing)
------------------------------------------------

Writes leave a lane as beats of one 32-bit word each. Consecutive beats up to one with
``wr_last = 1`` form one burst within one SDRAM row and have consecutive word
addresses.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - handshake
   * - ``wr_addr``
     - 24
     - word address (byte address bits 25:2), host memory is 64 MB
   * - ``wr_data``
     - 32
     - data, byte 0 in bits 7:0
   * - ``wr_be``
     - 4
     - byte enables
   * - ``wr_last``
     - 1
     - last beat of the burst

The crossing FIFO entry is these 61 bits (bits 60:0) of a 72-bit word, zero above.

Write tag and acknowledge
-------------------------

Each lane counts the bursts it closes modulo 1,024 (``pl_wtag``), and the write
crossing counts the bursts written into it (``wr_tag``) and the bursts whose last
WRITE command has been issued to the SDRAM (``wr_ack``). All three are binary in the
core domain; ``wr_ack`` crosses in Gray code (section "Clock crossings"). A burst with
tag ``W`` is in memory, and a host read that follows sees it, when ``(wr_ack - W) mod
1024 < 512``. The lane keeps fewer than 500 bursts closed and not acknowledged, so the
comparison never wraps with the crossing's 512 entries added.

Completion entry
----------------

A completion entry is 144 bits, stored as one word of the completion queue and read
by the host as 18 bytes, least significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Bits
     - Field
     - Meaning
   * - 143:140
     - ``type``
     - 1 untagged message, 2 Read Response complete, 3 CRC error, 4 protection
       fault, 5 state ECC error, 6 TCP control, 7 connection error
   * - 139:136
     - ``code``
     - detail of the type, listed below
   * - 135
     - ``lane``
     - receiving lane
   * - 134:125
     - ``conn``
     - connection id
   * - 124:121
     - ``opcode``
     - RDMAP opcode of the FPDU
   * - 120
     - ``last``
     - DDP L bit
   * - 119:112
     - ``qn``
     - QN bits 7:0 of an untagged FPDU, otherwise zero
   * - 111:96
     - ``length``
     - payload length of the FPDU in bytes
   * - 95:64
     - ``msn``
     - MSN for type 1; 0 for type 2; sequence number of the FPDU's ULPDU_Length for
       types 3 and 4; for type 6 the FIN's sequence number, or the RST's ``seq``;
       for type 7 the FPDU start of a framing error, otherwise the segment's ``seq``
   * - 63:32
     - ``mo``
     - MO of an untagged FPDU, TO bits 31:0 of a tagged one
   * - 31:0
     - ``stag``
     - STag of a tagged FPDU, Invalidate STag of opcodes 4 and 6, TCP flags in
       bits 5:0 for type 6, otherwise zero

Codes for type 1: 1 Terminate, otherwise 0. Codes for type 4 (protection fault): 1
STag invalid, 2 STag key mismatch, 3 no remote write right, 4 STag owned by another
connection, 5 TO range outside the region, 6 receive buffer not posted (MSN outside
the posted range, or record not valid), 7 MO and length outside the receive buffer, 8
QN not supported. Codes for type 7 (connection error) are those of section
"Connection errors". Code 0 is used where a type has no detail. Which FPDU end makes
which entry is given in section "Completions".

Trace record
------------

Trace capture writes one 144-bit record per decision of either lane. Each tracker lane
offers one record at the write-back of every segment and every host command (a fence has
none), so the RTL produces events 0, 3 and 4 only. Codes 1, 2, 5 and 6 are kept in the
format and are not produced (case ``top_trace_capture`` reads the records back).

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Bits
     - Field
     - Meaning
   * - 143:128
     - ``time``
     - core cycle count, low 16 bits, when the event entered its lane's slot
   * - 127
     - ``lane``
     - lane
   * - 126:124
     - ``event``
     - 0 segment classified, 3 segment dropped whole, 4 host command. Not produced:
       1 FPDU end, 2 completion posted, 5 ECC correction, 6 write acknowledge
   * - 123:114
     - ``conn``
     - connection id
   * - 113:110
     - ``class``
     - event 0: class of the first piece (0 in order, 1 extend, 2 extend parked,
       3 fragment, 4 locate, 5 duplicate, 6 control), and 5 for a segment without a
       new byte, also when it carries a FIN, taken or not (a taken FIN shows in
       ``edge``); event 3: the drop class of section "Counters", 7 for a SYN or an RST
   * - 109:78
     - ``seq``
     - sequence number of the first byte
   * - 77:67
     - ``len``
     - length
   * - 66:35
     - ``edge``
     - in-order edge after the decision
   * - 34:0
     - ``detail``
     - ``isl_cnt`` (34:32), ``err`` (31), ``err_code`` (30:28), the tracker's status
       (27:25) and ``gen`` (24:17) after the decision, 16:0 zero

A lane offers records bits 126:0 (``ev_record``), and the trace adds time and lane.

Parser
======

Each lane has its own parser (``seg_parser``). It takes the lane words of one frame at a
time, parses Ethernet with at most one 802.1Q tag (TPID 0x8100), IPv4 with options and
TCP with options, and decides both checksums from ``lw_sum`` as soon as the headers are
parsed. The payload is written into the segment buffer as it arrives, and the segment
descriptor goes to the lookup when the verdict is known, usually long before the frame
ends. The MPA unit may read a descriptor's words as far as ``sb_wptr``, so a long
segment streams through without waiting for its last byte.

Header parsing
--------------

The IPv4 header starts at byte 14, or 18 behind a VLAN tag. We count the headers in
4-byte groups from the IPv4 header. Every group then ends in byte 1 or byte 5 of a lane
word, so each word completes exactly two groups and a field is taken from one of two
fixed lane positions. The TCP header starts at group IHL, and its data offset sits in
group IHL + 3. Options are skipped, never interpreted.

Lane words are written to the buffer as they are, without realignment. The first
payload byte lies at frame offset ``14 + 4 * (vlan + IHL + offset)``, so ``buf_off`` is
always 2 or 6. Header words and bytes past the IPv4 total length are not written.

Checksum arithmetic
-------------------

``lw_sum`` (S) is the one's complement sum of the frame from byte 14 to its end. We use
three facts:

- A correct IPv4 header sums to 0xFFFF, which is zero in one's complement, so once the
  header checksum has been checked the IPv4 header need not be removed from S.
- A VLAN tag adds its TCI and inner EtherType (V) to S, and these are subtracted.
- Bytes past the IPv4 total length (Ethernet padding of a short frame, or any trailing
  bytes) are summed as they sit in the 16-bit grid counted from byte 14 (P), and
  subtracted. After an odd total length the first such byte is the low half of the
  word that holds the last TCP byte, which is exactly the zero pad that the TCP
  checksum puts there.

The TCP segment is good when

``S - V - P + src[31:16] + src[15:0] + dst[31:16] + dst[15:0] + 6 + tcp_len = 0xFFFF``

in one's complement arithmetic, where subtraction adds the complement and ``tcp_len``
is the IPv4 total length less ``4 * IHL``. The IPv4 header is good when its ``2 * IHL``
words sum to 0xFFFF. Both sums are kept as plain binary sums below 2^28, and the one's
complement result is that sum modulo 0xFFFF, with 0xFFFF standing for zero, so both
forms of a zero ``lw_sum`` are accepted.

Drops and counters
------------------

Every frame gives exactly one pulse on ``cnt_pulse``: either bit 0 for a descriptor, or
the bit of the first failing check in this order. The register block counts them as
lane counters 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 64

   * - Order
     - Bit
     - Counter
     - The frame fails when
   * - 1
     - 1
     - ``drop_ethertype``
     - the EtherType after at most one VLAN tag is not 0x0800 (a second tag fails here)
   * - 2
     - 6
     - ``drop_header``
     - the IP version is not 4, IHL is below 5, the total length is below ``4 * IHL``,
       or ``14 + 4 * vlan + total length`` exceeds ``lw_len``
   * - 3
     - 4
     - ``drop_ip_checksum``
     - the IPv4 header does not sum to 0xFFFF
   * - 4
     - 3
     - ``drop_ip_fragment``
     - MF is set or the fragment offset is not zero
   * - 5
     - 2
     - ``drop_not_tcp``
     - the protocol is not 6
   * - 6
     - 6
     - ``drop_header``
     - the TCP length is below 20, the data offset is below 5 or ``4 * offset`` exceeds
       the TCP length
   * - 7
     - 5
     - ``drop_tcp_checksum``
     - the TCP checksum fails
   * - 8
     - 7
     - ``drop_no_payload``
     - the payload is empty and none of SYN, FIN and RST is set
   * -
     - 0
     - ``segment``
     - a descriptor is sent

Segment buffer use
------------------

The parser allocates buffer words in order and keeps at most 511 in use, so that a
distance of 0 from ``buf_addr`` to ``sb_wptr`` always means that nothing has been
written. When a payload word finds 511 words in use, ``lw_ready`` goes low until the
tracker frees space, and the frame FIFO absorbs the stall. A segment that is dropped
after some of its words were written returns them by moving the write address back to
the segment's first word.

Timing
------

The parser takes one lane word per cycle. The verdict is taken in the cycle after the
word that completes TCP header bytes 12 to 15, and the descriptor goes out in that
cycle if the output register is free. For a frame without VLAN tag and options that
is word 6. Payload words reach the buffer one cycle after they are accepted.

A frame that has bytes past its IPv4 total length needs their sum. Its verdict is
taken three cycles after its last word, and the lane input is held meanwhile. Every
frame also holds the input after its last word until its descriptor has been sent or
the frame has been dropped. A padded 64-byte frame therefore takes 11 cycles against
the 33 cycles that it occupies at line rate, and a 1,518-byte frame takes 190 cycles
against 617.

Ports and reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``lw_*``
     -
     - in
     - lane words (section "Lane word")
   * - ``sd_valid``, ``sd_ready``
     - 1, 1
     - out, in
     - descriptor handshake
   * - ``sd_desc``
     - 173
     - out
     - descriptor
   * - ``sb_*``
     -
     -
     - segment buffer ports (section "Segment buffer")
   * - ``cnt_pulse``
     - 8
     - out
     - counter pulses as listed above

A soft reset drops the frame in progress and the pending descriptor and empties the
buffer. ``lw_ready`` and ``sd_valid`` are low while it is asserted, and the first lane
word can be taken in the first cycle after it.

The subsystem gates both ``lw_valid`` and ``lw_ready`` of a lane with the lane's
PORT_ENABLE bit, so no word moves while the bit is 0. The speed bridge keeps the word it
offers, a frame in progress goes on with that word when the bit is set again, and later
frames wait in the frame FIFO. Only a frame that finds the FIFO full is lost, and it is
counted in ``cnt_no_fit`` (``rx_no_fit`` in the register description).

Connection lookup
=================

One lookup engine (``conn_lookup``) serves both lanes and the host. It keeps the
4-tuple of every connection in a key table indexed by connection id and finds it
through a bucket table of 1,024 buckets of two ways. Two hash functions pick two
candidate buckets for a tuple, so a tuple lives in one of four ways. The engine runs
one operation at a time, and every operation takes six cycles, so the tables always
appear to an operation as the previous one left them. An insert that finds its four
ways full moves resident connections to their other bucket, so 1,024 connections fit
in the 2,048 ways except for the rare sets of section "Capacity".

Tables
------

Both tables are ``mem_tdp`` memories with both ports used by the engine.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Table
     - Bits
     - Field
   * - key, 1024 x 108
     - 107
     - valid
   * -
     - 106:99
     - ``lk_gen``
   * -
     - 98
     - lane
   * -
     - 97:66
     - remote IPv4 address
   * -
     - 65:34
     - local IPv4 address
   * -
     - 33:18
     - remote port
   * -
     - 17:2
     - local port
   * -
     - 1:0
     - spare, zero
   * - bucket, 1024 x 36
     - 17:0
     - way 0: valid (17), tag (16:10), connection id (9:0)
   * -
     - 35:18
     - way 1, same layout

Bits 98:2 of a key entry are the 97-bit hash key {lane, remote address, local address,
remote port, local port}. A lane forms its key from its own lane number and the
descriptor's ``src_ip``, ``dst_ip``, ``src_port`` and ``dst_port``. ``h`` is the CRC-32C
of the key taken as 13 bytes, most significant byte first and each byte fed least
significant bit first (the reflected register, polynomial 0x82F63B78), with the lane in
bit 0 of the first byte and zeros above it, initial value all ones and no final
inversion. Bucket 1 is ``h[9:0]``, bucket 2 is ``h[19:10]`` and the tag is
``h[26:20]``. Each hash bit is a fixed XOR of key bits, computed in one cycle. For example, lane 1 with remote address
10.0.0.1, local address 10.0.0.2, remote port 4791 and local port 5000 gives
``h = 0xF097D74C``, bucket 1 0x34C, bucket 2 0x1F5 and tag 0x09.

Lookup
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - 0
     - hash of the key taken with the descriptor
   * - 1
     - read bucket 1 on port A and bucket 2 on port B
   * - 2
     - compare the four tags with valid ways
   * - 3
     - read the key entries of the two bucket 1 ways
   * - 4
     - compare them; read the key entries of the two bucket 2 ways
   * - 5
     - compare them; load the lane's result register

The descriptor goes into the lane's result register when the lane is granted, because
that register is empty then, and the result fields follow in cycle 5.

A way hits when its tag matches and its key entry is valid and equal to the key. The
first hit in the order bucket 1 way 0, way 1, bucket 2 way 0, way 1 gives ``conn`` and
``lk_gen``. A miss is passed on with ``hit`` 0, so that the tracker frees the segment's
buffer space with a discard order, and it pulses the lane's bit of ``miss_pulse``
(lane counter 8, ``drop_lookup_miss``).

The engine chooses its next operation in the last cycle of the running one, or in any
idle cycle. It serves lane 0, lane 1 and the host in turn, starting after the last one
served and skipping those with nothing to do. A lane counts as waiting when its
descriptor is valid, its result register is empty and it is not in reset. With both
lanes and the host waiting all the time, each lane is served once every 18 cycles,
which is the worst case and well inside the 33 cycles of a minimum frame. An insert
that searches takes one host turn for each probe, so this holds while it runs. A lane
alone is served once every 8 cycles, because its result register must be empty before
its next operation starts.

Host operations
---------------

The register block issues one command at a time. It holds ``hc_valid`` and the
arguments until ``hc_ready``, and the results appear with a one-cycle ``hc_done`` and
stay until the next ``hc_done``. A command is one host operation, except an insert that
searches, which takes one more operation for each probe (section "Relocating insert").
Between two host operations the engine serves at most one operation of each lane, so
``hc_ready`` follows ``hc_valid`` within 12 cycles once the power-on bucket clear is
over, and ``hc_done`` comes at these times, counted from the cycle in which
``hc_ready`` is high:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - ``hc_done`` (core cycles)
   * - write, remove, read, insert into a free way, any failure before a search
     - 7
   * - insert with ``P`` probes, neither lane waiting
     - ``7 + 6P``
   * - insert with ``P`` probes, both lanes waiting
     - at most ``7 + 18P``
   * - longest insert, ``P`` = 28, both lanes waiting
     - 511 (10.2 µs)

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``hc_valid``, ``hc_ready``
     - 1, 1
     - in, out
     - command handshake
   * - ``hc_op``
     - 2
     - in
     - 0 write key entry, 1 insert, 2 remove, 3 read
   * - ``hc_conn``
     - 10
     - in
     - connection id
   * - ``hc_wdata``
     - 108
     - in
     - key entry (write only)
   * - ``hc_done``
     - 1
     - out
     - command complete
   * - ``hc_status``
     - 3
     - out
     - 0 done, 1 no free way within three moves, 2 not in either bucket, 3 already in
       a bucket, 4 key entry not valid
   * - ``hc_where``
     - 2
     - out
     - way that holds or received the id: bit 1 for bucket 2, bit 0 the way; 0 when
       the status is not 0 or 3
   * - ``hc_bucket1``, ``hc_bucket2``
     - 10, 10
     - out
     - the two buckets of the stored key (zero for a write)
   * - ``hc_rdata``
     - 108
     - out
     - the stored key entry (the written one for a write)

- Write key entry writes ``hc_wdata`` at ``hc_conn`` and touches no bucket.
- Insert reads the stored key entry of ``hc_conn`` and hashes it. It fails with status
  4 when the entry is not valid, and with status 3 when a way of either bucket already
  holds the id. Otherwise it writes ``{1, tag, hc_conn}`` into the first free way of
  bucket 1, then bucket 2. When all four ways are full it searches for a free way
  within three moves. It returns status 0 with ``hc_where`` naming the way that
  received the id, or status 1 with both bucket numbers when the search finds none,
  and then both tables are unchanged.
- Remove hashes the stored key entry and clears the first way that holds the id, or
  returns status 2.
- Read returns the stored key entry and where the id sits, or status 2.

Remove, read and the search find an id through its stored key, so a connection must
be removed before its key entry is given a different 4-tuple or lane. Rewriting the
entry with a new ``lk_gen`` or valid bit in place is allowed at any time, and an id
whose entry is not valid is still moved by a search.

Operations never overlap, so a lookup sees a host command entirely or not at all, and
an insert that searches is no exception (section "Relocating insert"). Which of two
requests waiting in the same cycle goes first follows the turn order, so the order
between a host command and a lane's lookup is free. A remove that meets a stream of
lookups of its connection gives hits up to some point and misses after it, never a
hit after a miss, and an insert gives misses and then hits. Segments already past the
lookup carry the old ``lk_gen``, which the tracker compares with the state entry.

Relocating insert
-----------------

The four ways of the new id are its home ways. A resident id's alternate bucket is
bucket 2 of its stored key when the id sits in bucket 1 of that key, and bucket 1
otherwise. A probe takes one resident way, reads the key entry of its id, hashes it and
reads the alternate bucket. One probe is one host operation:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Action
   * - 0
     - read the key entry of the probed id
   * - 1
     - take its key
   * - 2
     - hash it
   * - 3
     - read both of its buckets and pick the alternate one
   * - 4
     - look for a free way, way 0 before way 1
   * - 5
     - write the first buckets of a found path

The search is breadth first, at most three levels and 28 probes, in this order:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Probe
     - Way probed
   * - ``i``, 0 to 3
     - home way ``i``, in the order bucket 1 way 0, way 1, bucket 2 way 0, way 1
   * - ``4 + 2i + w``
     - way ``w`` of the alternate bucket of home way ``i`` (the middle bucket)
   * - ``12 + 2j + w``
     - way ``w`` of the alternate bucket of the way of probe ``4 + j`` (the far bucket),
       ``j`` from 0 to 7

The first probe whose alternate bucket has a free way ends the search. Its id moves
into the first free way of that bucket, every other way on the path from home way
``i`` takes the id of the way before it on the path, and the new id takes home way
``i``, which ``hc_where`` reports. A moved way keeps its stored tag. An insert found
at probe 0 to 3 moves one id, at probe 4 to 11 two and at probe 12 to 27 three. When
probe 27 finds no free way the insert returns status 1. Probes are made even where a
bucket or an id repeats, so a failing insert always makes 28 probes.

The search only reads. The writes of the path are made in the last cycle of its last
probe and the cycle after it, on both bucket ports:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Moves
     - Cycle 5 of the last probe
     - The cycle after
   * - 1
     - alternate bucket, home bucket
     - none
   * - 2
     - alternate bucket, middle bucket
     - home bucket
   * - 3
     - alternate bucket, far bucket
     - middle bucket, home bucket

The cycle after is cycle 0 of the next operation, and no operation reads a bucket
before its cycle 1, so every lookup sees the buckets as they were before the insert or
as they are after it. A resident connection is therefore never missed while entries
move, and the lanes keep their rate. The first path found is a shortest one, so its
buckets are distinct and no cycle writes one bucket on both ports.

A core soft reset first asserted in any cycle of the command up to cycle 5 of its last
probe leaves both tables unchanged, because the search only reads and the writes of
cycle 5 are not made under reset. The writes of the cycle after are made even under a
core soft reset, so a reset first asserted there finds the insert complete. A cut
insert is therefore complete or absent, never leaves an id in two ways, and gets no
``hc_done``. The host learns the outcome by reading the id, which returns status 0 with
its way or status 2, or by inserting it again, which returns status 3 or runs the
insert afresh.

Capacity
--------

With 1,024 ids and 2,048 ways the table is at most half full, but no search can store
every set of tuples. The hash is a fixed, linear CRC, so a set that defeats it is easy
to build (five tuples with the same two buckets, as in the lookup unit test), and the
fifth insert then returns status 1. What the design gives is a failure rate for tuples
that are not chosen against the hash, which we state for 1,024 random tuples inserted
one after the other:

- A set that no placement can store. The likeliest one is three tuples whose two
  buckets are one and the same bucket, with probability 1,024 · C(1,024, 3) · 2^-60,
  about 1.6 · 10^-7. Five tuples confined to two buckets add about 4 · 10^-9.
- A set that fits but needs more than three moves for some insert. None was found in
  50,000 sets (the table below), so this rate is below 6 · 10^-5 at 95% confidence. A
  trial with the search cut to two levels failed 3 of the 5.1 million inserts of seeds
  0 to 4,999, the three that need three moves.

Every figure of this section is printed by ``python3 ref/lookup_capacity.py --full``,
and the run that gave them is recorded in runs/model/lookup_capacity.md. The script
draws each set with Python's ``random`` seeded 0 to 49,999 (0 to 4,999 for the other
two trials), each tuple as lane, remote address, local address, remote port and local
port, with a repeated tuple drawn again (the /16 trial draws its local address, local
port and remote /16 once a set). It hashes each tuple as section "Tables" gives
and inserts the set as the engine does, with the search of section "Relocating
insert". ``make ref`` checks its hash against the bitwise CRC and its table against the
lookup unit test's model after every insert of two sets, one of them with a
three-move insert, and runs a short version of the three trials.

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - 1,024 tuples a set
     - Sets
     - Sets with status 1
     - Inserts with 1 move
     - 2 moves
     - 3 moves
   * - random lane, addresses and ports
     - 50,000
     - 0
     - 1,148,320
     - 17,508
     - 22
   * - random lane, one local address and port, remote addresses in one /16, random
       remote ports
     - 5,000
     - 0
     - 115,144
     - 1,730
     - 4

A failed insert changes nothing. The host can leave that connection to software, whose
segments then miss and count in ``drop_lookup_miss``, or remove a connection and try
again.

Lane ports and resets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``sd0_*``, ``sd1_*``
     -
     - in
     - descriptors from the lanes' parsers (``valid``, ``ready``, ``desc``)
   * - ``lk0_valid``, ``lk0_ready``
     - 1, 1
     - out, in
     - lane 0 result handshake, and the same for lane 1
   * - ``lk0_desc``
     - 173
     - out
     - the descriptor, unchanged
   * - ``lk0_hit``, ``lk0_conn``, ``lk0_gen``
     - 1, 10, 8
     - out
     - result
   * - ``lane_srst``
     - 2
     - in
     - soft reset of each lane, synchronous
   * - ``miss_pulse``
     - 2
     - out
     - one pulse per miss, bit 0 for lane 0

After power-on the engine clears all 1,024 buckets, two per cycle, and serves nothing
for those 512 cycles, because the bucket memory holds no defined value after power-up.
A core soft reset abandons the running operation and the result registers and keeps
both tables. A host command cut by it has either been written completely or not at
all, and it gets no ``hc_done``. An insert that searches writes as section "Relocating
insert" describes, and every other command writes one table word in one cycle.
``lane_srst[i]``
takes lane ``i`` out of the turn order, empties its result register and discards the
result of any of its operations that was running. Lane ports and ``hc_done`` are low
while their reset is asserted.

Reassembly tracker
==================

The tracker keeps, for each connection, the in-order edge (``rcv_nxt``) with the FPDU
context at the edge, and up to four islands of received bytes beyond it. Every byte
that arrives beyond the edge is placed at once if its framing can be worked out, from
the context of the island it extends, from the FPDU at the edge, or from a marker.
Only bytes whose FPDU header is unknown are held back, in a parking slot, until the
edge reaches them. Completions of FPDUs beyond the edge wait in the lane's deferred
store and are posted in sequence order once the edge has passed them and their data
is in memory.

We give the rules as a procedure that the tracker runs on each segment descriptor and
each host command, in the order the lane receives them. The reference model follows
the procedure step by step. The pipeline that carries it out is described after the
rules.

Terms
-----

- S0 is the sequence number of the connection's first marker, the first byte of full
  operation. The first FPDU begins at S0, and its ULPDU_Length is at S0 + 4 with markers
  enabled, at S0 without. The state keeps ``mk_base = S0 mod 512``.
- The edge FPDU is the FPDU that holds ``rcv_nxt``, or the FPDU that begins there.
  Its end ``E_end`` is the sequence number after its CRC field. ``E_end`` is known
  once the edge context holds ULPDU_Length (``hdr_cnt >= 2``), and the header is
  complete once ``hdr_cnt >= H`` (16 tagged, 20 untagged, from the T bit).
- An island is a range ``[left, right)`` beyond the edge whose bytes have all been
  taken: placed, folded into a CRC part or parked. Islands never overlap, are kept
  sorted by ``left`` in state positions 0 to ``isl_cnt - 1``, and
  ``rcv_nxt < left < right``. Two islands touch (``right`` of one equals ``left`` of
  the next) only in the cases given under "Joints".
- A gap is a range of bytes not yet taken between the edge and the highest island.
- A piece is one run of a segment's untaken bytes, cut at the edge and at island
  bounds (see "Trimming").
- The FPDU context is that of section "FPDU context".

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Name
     - Value
     - Meaning
   * - ``ISL_MAX``
     - 4
     - islands per connection
   * - ``ISL_POOL``
     - 256
     - island records per lane (512 in the shared pool)
   * - ``ISL_RANGE``
     - 1,048,575
     - highest ``right - rcv_nxt`` of an island (20-bit offsets in the state)
   * - ``PARK_SLOTS``
     - 4
     - parking slots per lane, 2 KB each
   * - ``PARK_MAX_BYTES``
     - 896
     - counted parked bytes per lane, all its connections together (section "Parking
       and replay"), set by the replay case of the latency budget
   * - ``DEFER_DEPTH``
     - 64
     - deferred store entries per lane
   * - ``DEFER_WEIGHT``
     - 14
     - counted bytes that each entry of the deferred store takes of ``PARK_MAX_BYTES``
   * - ``ACKW_DEPTH``
     - 16
     - acknowledge-wait entries per lane
   * - ``MIN_FPDU``
     - 20
     - bytes of the smallest FPDU without markers
   * - ``ULPDU_MAX``
     - 65,524
     - largest legal ULPDU_Length

Markers and FPDUPTR
-------------------

These are the rules of RFC 5044, sections 4.1 to 4.4, as the tracker, the MPA unit and
the reference model apply them.

- An FPDU is ULPDU_Length (2 bytes, big-endian), the ULPDU (ULPDU_Length bytes: the DDP
  header and payload), 0 to 3 pad bytes so that the FPDU without markers is a multiple
  of 4 bytes, and the 4-byte CRC, with the markers that fall among them. ULPDU_Length
  counts neither markers, pad nor CRC, and the pad depends on ULPDU_Length alone.
- A marker is 4 bytes, 16 reserved bits then the 16-bit FPDUPTR, both big-endian.
  Markers begin at every sequence number ``m`` with ``(m - S0) mod 512 = 0``.
- An FPDU that would begin at a marker position ``m`` begins with that marker, and its
  ULPDU_Length begins at ``m + 4``. Every marker therefore lies inside exactly one FPDU,
  and the first marker, at S0, is the first 4 bytes of the first FPDU of full
  operation.
- We write ``F`` for an FPDU's first byte as sent: its leading marker if it has one,
  its ULPDU_Length otherwise. The FPDU ends at ``E_end``, after its CRC field, and the
  next FPDU's ``F`` is ``E_end``. FPDU lengths as sent, ``E_end - F``, count every
  marker inside the FPDU, the leading one included.
- FPDUPTR is the number of bytes in the TCP stream from ``F`` of the FPDU that holds
  the marker to the first byte of the marker. Its two low bits are treated as zero. A
  leading marker holds 0, and any other marker holds ``m - F``.
- A sender that counts FPDUPTR from the ULPDU_Length field instead gives the later
  markers of an FPDU with a leading marker ``m - F - 4``, which is 508 mod 512. Both
  values are accepted.
- So a marker at ``m`` locates ``F = m - FPDUPTR``, or ``m - FPDUPTR - 4`` when
  FPDUPTR mod 512 is 508. The ULPDU_Length lies at ``F + 4`` when ``F`` is a marker
  position and at ``F`` otherwise. No FPDU begins 4 bytes after a marker position,
  because the marker there would be the last 4 bytes of the FPDU before, so the two
  cases never meet.
- FPDUs without markers are multiples of 4 bytes and markers are 4 bytes, so markers,
  FPDU boundaries, CRC fields and the first payload byte of every FPDU lie on the
  4-byte grid of S0. Segments need not.
- The CRC of an FPDU covers every byte from ``F`` up to the CRC field: the leading
  marker, ULPDU_Length, the ULPDU, the pad and every marker among them, including one
  that falls between the pad and the CRC field.

For example, tagged FPDUs with 488, 488 and 700 payload bytes sent from S0 occupy
``[S0, S0 + 512)``, ``[S0 + 512, S0 + 1024)`` and ``[S0 + 1024, S0 + 1752)``. Each begins
with a marker that holds FPDUPTR 0, the marker at ``S0 + 1536`` holds 512 (508 from a
sender that counts from ULPDU_Length), and the first CRC covers ``[S0, S0 + 508)``.

The context at ``F`` is a boundary. Inside a leading marker the context has
``fpdu_off`` 0, ``hdr_cnt`` 0, ``mk_in_fpdu`` set to the marker bytes taken and
``crc`` the register after them, and it is not a boundary. The MPA unit checks every
marker that a pass holds whole against the context: a leading marker must hold
FPDUPTR 0, and any other must hold ``4q + mk_in_fpdu`` (the FPDU's bytes as sent before
the marker), or 4 less in an FPDU with a leading marker. A mismatch is a framing error.

Admission
---------

The tracker reads the connection's state entry and applies the first rule that
matches. A dropped segment frees its buffer space with a discard order and counts
once, in the counter named (section "Counters").

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Condition
     - Action
   * - 1
     - lookup miss (``hit`` 0)
     - discard only; counted by the lookup
   * - 2
     - uncorrectable ECC error in the entry
     - post type 5, write the entry back with ``valid`` 1, ``err`` 1, ``err_code``
       0, ``gen = lk_gen``, ``epoch`` current and every other field zero, discard
       the connection's deferred entries, free its parking slots; count ``drop_ecc``
   * - 3
     - ``valid`` is 0
     - count ``drop_no_state``
   * - 4
     - ``lk_gen`` differs from ``gen`` and ``(gen - lk_gen) mod 256`` lies in 1 to
       127 (an older lookup entry)
     - count ``drop_stale_gen``; nothing is written
   * - 5
     - ``epoch`` differs from the epoch register
     - connection error, code 1, written with the current epoch and ``isl_cnt`` 0,
       without releasing any island record, slot or deferred entry, because the
       reset that changed the epoch already freed them; count ``drop_epoch``
   * - 6
     - ``err`` is 1
     - count ``drop_conn_err``
   * - 7
     - ``lk_gen`` differs from ``gen`` otherwise (a newer lookup entry)
     - connection error, code 4; count ``drop_gen``
   * - 8
     - SYN set
     - count ``drop_syn``
   * - 9
     - RST set
     - see "TCP control segments"
   * - 10
     - ``closed`` is 1 and the segment holds a byte or a FIN at or after ``rcv_nxt``
     - count ``drop_closed``
   * - 11
     - otherwise
     - trim and process the pieces

The older lookup generation is checked before the epoch. With the epoch first, a
segment looked up before a re-create that reaches the entry after a core reset would
write a connection error into an entry whose generation it does not own (pipeline
model, counterexample 1 of section "Model checks"). Code 4 follows the epoch check, so
its release of island records never touches records that a reset has reclaimed.

Code 4 also follows the ``err`` check. The code 4 write keeps the state's ``gen``, so
every later segment of the newer lookup entry still finds the generations unequal,
and with code 4 first each of them would post another type 7 entry. With ``err``
first they count ``drop_conn_err``, and one connection error posts one entry. We
did not let the code 4 write take ``lk_gen`` instead. Then a segment of a readable
entry would write a generation that the host never created, a lookup entry more
than 127 generations old would take over a live connection, and destroy and modify
would have to name a generation that the host did not give. As it stands, only
create and the rewrite of an uncorrectable entry set ``gen``, and the stale
write-back protection of R11 rests on create alone.

Trimming
--------

Bytes before ``rcv_nxt`` and bytes inside an island are duplicates. They are removed,
and what remains of ``[seq, seq + pay_len)`` is cut into pieces at every island bound.
The pieces are processed in increasing order, each against the state that the
previous piece left. A segment whose bytes are all duplicates (and that carries no
new FIN) counts ``dup_seg``. A segment without payload never counts ``dup_seg``.
Trimmed bytes add to ``dup_bytes``.

A piece ``[a, b)`` has a left neighbour when ``a = rcv_nxt`` (the edge) or when ``a``
is the ``right`` of an island, and a right neighbour when ``b`` is the ``left`` of an
island.

Piece rules
-----------

The first rule that matches gives the piece its work order. ``wo_beyond`` is 1 for
every order except those at the edge.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Rule
     - Condition
     - Order and result
   * - in order
     - ``a = rcv_nxt``
     - kind 0 with the edge context. The edge moves to where the pass ended and takes
       the returned context. Then "Edge advance" runs.
   * - extend
     - ``a`` is the ``right`` of island ``i`` and ``rknown`` is 1
     - kind 0 with the island's record context. ``right`` moves to where the pass
       ended and the record takes the returned context, with the final CRC part if
       the pass closed the edge FPDU.
   * - fragment
     - the edge header is complete and ``a < E_end``
     - kind 2 with the edge context advanced to ``a`` (``fpdu_off`` and
       ``mk_in_fpdu`` counted through the gap, ``crc`` 0, ``part`` 1,
       ``part_len`` 0). The piece is placed at once and forms a new island with
       ``part`` 1, even when ``a`` is the ``right`` of a fully parked island.
   * - extend parked
     - ``a`` is the ``right`` of island ``i`` and ``rknown`` is 0
     - as "locate". Parked bytes, and framed bytes when ``h = a``, join island
       ``i``. Framed bytes behind a dropped leading part form a new island.
   * - locate
     - otherwise
     - kind 1. The MPA unit returns the first byte ``h`` of the first located FPDU
       in ``[a, b]`` and places ``[h, b)``. ``[a, h)``, or the whole piece when no
       FPDU was found, is then parked with a kind 3 order if parking is allowed and
       dropped otherwise. A piece that holds no whole marker, or any piece of a
       connection without markers, gets no locate order, because its answer can only
       be that no FPDU was found. It goes to the park decision with ``h = b``.

The fragment rule comes before "extend parked" because a fully parked island inside
the edge FPDU (parked while the edge header was still incomplete) must not absorb a
piece whose header is known by then. The two islands touch, and the edge replays the
parked one before it combines the fragment's part.

Three decisions are taken before the order is issued, from the state alone, so that
nothing placed ever has to be taken back and every entry is posted once:

- A piece needs a free island unless it is in order or extends an island. It needs one
  even when it will join the island on its right. Without one it is dropped, as
  ``drop_isl_full`` when ``isl_cnt = ISL_MAX`` and as ``drop_pool_empty`` when the lane
  has no free record. A new island takes a record from the lane's free list and tags it
  with ``conn`` and ``gen``.
- A piece that extends a fully parked island needs a free island when its leading
  part may be refused, because the framed bytes behind a refused part form a new
  island. The locate order frames those bytes and defers their FPDU ends before ``h``
  is known, and each of those ends counts against the park test, so every such piece
  that holds a whole marker needs one. It is dropped without an order when it finds
  no island, even if the locate would have found ``h = a``. A piece without a whole
  marker gets no locate and never needs one.
- Parking is allowed when a slot is free and the lane's counted bytes, the count of
  the leading part ``h - a`` and ``DEFER_WEIGHT`` for each entry of the lane's deferred
  store and for each FPDU end of the locate's own pass stay within ``PARK_MAX_BYTES``
  (section "Parking and replay"). The lane's counted bytes sum over all its valid slots, whichever
  connection holds them, so the replay work that one lane can owe is bounded however
  many connections close their holes together. The test is made when the
  locate order has returned ``h``, before the park order is issued, so it counts only
  bytes that would be stored. It is the one decision taken after an order, and the
  island test above makes sure that its outcome never needs an island that is not
  there. Bytes that may not be parked are dropped as
  ``drop_park_slot`` or ``drop_park_limit``, and the island then begins at ``h``.
- A piece that would leave an island with ``right - rcv_nxt > ISL_RANGE`` is dropped
  (``drop_range``).

Because ``h`` is an FPDU's first byte, the leading marker of a located FPDU is framed
with it and never parked. No FPDU begins 4 bytes after a marker position, so the
tracker's test for a leading part that holds only the marker in front of ``h``
(``a >= h - 4`` with ``h - 4`` a marker position) is never met.

Joints
------

When a piece ends at the ``left`` of island ``Y``, the island ``X`` that the piece
formed or extended meets ``Y``. The first case that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Result
   * - ``Y`` begins with parked bytes
     - ``X`` and ``Y`` stay separate and touch.
   * - ``Y`` is a fragment island
     - ``X`` is a fragment island as well (both lie in the edge FPDU). A kind 6
       order combines ``X``'s open part with ``Y``'s part, and ``Y`` merges into
       ``X``.
   * - ``X`` is fully parked
     - ``X``'s parked bytes become the parked start of ``Y``, and ``Y`` merges into
       ``X``. The joint is checked when the replay reaches it.
   * - otherwise
     - ``Y`` begins at a header, so the context at ``b`` must be a boundary, or the
       connection has a framing error. ``Y`` merges into ``X``.

Merging keeps the lower island's record and frees the upper one. Two islands touch
only in the first case, or when a fully parked island lies under a fragment island.

Edge advance
------------

After every order at the edge, and after every merge that moves the edge, the tracker
repeats while island 0 exists and ``rcv_nxt = left``:

1. If island 0 begins with parked bytes, replay them, one kind 4 order per slot in
   sequence order. Only slots that lie inside island 0 are replayed, because the slot
   of a touching island may begin where island 0 ends. Each replay runs with the edge
   context and moves the edge, and island 0's ``left``, to its end. The slot is freed
   when its done returns.
2. A fully parked island (``rknown`` 0) ends there: the edge stands at its ``right``,
   or one before it when the island holds the FIN, in which case the edge moves past
   the FIN. Its record is freed.
3. If island 0 has ``part`` 1, a kind 6 order combines the edge context with the
   island's part (see "CRC parts").
4. Otherwise island 0 begins at a header (after its parked bytes, if any), and the
   edge context must be a boundary, or the connection has a framing error.
5. Take the island: ``rcv_nxt = right``, the edge context is the record's context,
   the record is freed and the remaining islands move down one position.

The island offsets in the state are relative to ``rcv_nxt`` and are rebased whenever
the edge moves. Every edge move releases the deferred entries that it passes (see
"Deferred completions") before the next order is issued, so they join the acknowledge
wait ahead of the entries that the edge produces after it. Within the loop this means
that the edge release of a take or a replay goes out before the replay or combine
order that follows it.

CRC parts
---------

The CRC of an FPDU split by a hole is assembled from parts. With ``R(A)`` the CRC32c
register after the bytes ``A`` from the initial value ``0xFFFFFFFF``, and ``R0(B)``
the register after ``B`` from zero,

``R(A || B) = R(A) * x^(8 |B|) mod P  XOR  R0(B)``

where ``|B|`` counts bytes as sent, markers inside the FPDU included (a leading marker
too). A part can hold a whole FPDU, which is up to 66,040 bytes as sent with
ULPDU_Length 65,524 and markers, so every part length is carried in 17 bits. The check
value is ``V = R XOR C'`` with ``R`` taken after the last pad byte and ``C'`` the
bitwise inverse of the received CRC field, and the CRC is good exactly when ``V = 0``.
An order that ends inside the CRC field returns ``R`` with the received bytes already
XORed in, and the next order XORs the rest.

- A fragment order folds the FPDU from a zero register, so its part is ``R0(B)`` and
  ``part_len = |B|``. Extending the island continues the same part. When the island
  reaches the FPDU's CRC field, the received field is folded in, and at the FPDU end
  the part becomes ``V_part = R0(B) XOR C'`` with ``V = R(A) * x^(8 |B|) XOR
  V_part``. The MPA unit sends that FPDU's end event with ``pe_crc_ok`` 0 and
  ``pe_crc_pend`` 1 and returns ``V_part`` in ``dn_frag_crc``. ``dn_ctx.part = 0``
  tells the tracker that the part is final.
- A piece placed as a fragment that reaches a fragment island combines with it: the
  new part is ``R0(P) * x^(8 |Q|) XOR Q`` and the lengths add, where ``P`` is the
  piece's part and ``Q`` the island's. The combine is a kind 6 order with
  ``wo_ctx.crc = R0(P)``.
- When the hole closes, the framed order that fills it ends at the first byte of the
  part with ``dn_ctx.crc`` holding the register of everything before it. The combine
  order (``wo_part_crc``, ``wo_part_len`` from the island) then gives ``V`` if the
  part holds the CRC field (``part`` clear in the record's context), which is the
  verdict of the pending end event, or the running register of the FPDU otherwise,
  from which framing continues. A part that starts inside the CRC field has length 0.

Only the edge FPDU can have a part, and every fragment island begins inside it, so
each fragment island holds exactly one part.

The tracker keeps a closed part in the island's record (``vpart``, ``vpart_len``,
``vpart_ok``, section "Island record"), and the record's context is then the context
at the island's right, as for any other island. Three cases move or settle it:

- A join with an island whose part is closed gives a closed part,
  ``R0(P) * x^(8 |Q|) XOR V_part(Q)``, with the lengths added.
- A part that closes where the next island begins at a header moves into that
  island's record when the two merge, because the upper record keeps the context at
  the right.
- At the edge the combine with a closed part gives ``V``. The tracker sends it as a
  verdict message (``tk_op`` 1, ``tk_good`` when ``V`` is 0) before the edge release
  that passes the pending end, and the take loads the record's context into the edge.

Parking and replay
------------------

Bytes are parked only when their FPDU header is unknown: the leading bytes ``[a, h)``
of a located piece, or a whole piece with no header found. A park (kind 3) takes one
of the lane's four slots and tags it with ``conn``, ``gen``, ``seq`` and ``len``.
Parked bytes always lie at the left end of an island, and a fully parked island holds
nothing else. They are replayed only when the edge reaches them (step 1 of "Edge
advance"), in sequence order. A replay is an order at the edge, so its FPDU ends are
in order and its completions go straight to the acknowledge wait.

A slot is freed by its replay, by a park order that fails, and for every slot of the
connection by a FIN taken at the edge, an RST that aborts, a connection error other
than code 1, an uncorrectable state entry, a create and a destroy. A core reset frees
every slot. A connection whose hole is never filled keeps its parked bytes, and with
them part of the lane's ``PARK_MAX_BYTES``, until one of these happens.

``PARK_MAX_BYTES`` bounds the replay work that a lane can owe when holes close. That
work is the completion entries the replay makes and the payload it writes. On a
connection with markers most parked bytes cannot hold an FPDU end. Every whole marker
in a parked part ``[a, h)`` points before ``a``, or the locate would have found a
header in the part. Where the replay's framing agrees with a marker, the FPDU that
holds the marker began before ``a``, so no FPDU ends between ``a`` and that marker.
Where it disagrees, the replay stops there with a framing error. FPDU ends can
therefore lie only in one stretch: before the first whole marker, between two
neighbouring ones, or after the last. Such a stretch is at most 515 bytes, and every
516 bytes of a stream hold a whole marker. The other bytes belong to one FPDU, which
makes one entry at most. They pass through the lane at 8 bytes a cycle and their
payload is written at 4, while the lane makes the stretch's entries. We set their
weight at 3/8 with the replay runs of section "Latency", whose worst case with it, a
whole marked segment behind a segment of entries that each write data, with the one
deferred entry that the shared limit below allows beside it, keeps 1.26 µs of the
20 µs. Each slot therefore counts its ``n`` parked bytes as

- ``n`` on a connection without markers, or when ``n <= 516``;
- ``516 + ceil(3 (n - 516) / 8)`` otherwise (870 for a whole 1,460-byte segment).

The deferred store shares the limit. The edge move that replays a parked part also
releases the deferred entries behind it, and both come after the closing segment's own
entries, so the lane bounds them together. Each entry held in the lane's deferred store
counts ``DEFER_WEIGHT`` bytes, and with ``S`` the counted bytes of the lane's slots and
``D`` its stored entries the lane keeps ``S + 14 D <= 896``. A full store alone takes
the whole limit, so a lane with nothing parked defers as many entries as before.

- A leading part is parked only if its count fits in ``896 - S - 14 (D + E)``, with
  ``D`` taken when the piece's order was issued and ``E`` the FPDU ends that the
  order's own pass sent (``dn_fpdus``), each of which may have taken an entry.
- An order beyond the edge may end ``min(64 - D, floor((896 - S) / 14) - D)`` FPDUs,
  at least 0 (section "Deferred completions"), with ``S`` and ``D`` taken when the
  order is issued.
- A FIN is held in an island only when that number is at least 1.

The weight follows from the costs measured at the pins. A released entry takes the
lane at most 5 cycles (100 ns) to post, while 14 counted bytes of a marked part stand
for 37 bytes of payload, about 190 ns of writes at 4 bytes a cycle. With a weight of
14 the slowest mix is therefore the most parked bytes alone. The park test counts
``E`` rather than the entries the pass stored, because the done message gives it
exactly, so the test does not depend on when the completion unit links the entries.

A part of any length up to a whole segment fits an otherwise empty lane when the
connection has markers, so every single-segment delay of a marked stream parks. A
connection without markers counts every byte, so a single-segment delay of such a
connection is refused (``drop_park_limit``) whenever the early segment's parked bytes
exceed 896.

The tracker keeps each slot's count beside its length. The count is taken from the
leading part in the cycle of the park decision and written with the slot. From the sum
``S`` of the counts of the valid slots the tracker registers two limits every cycle:
``896 - S`` and ``4588 - 8 S``, each at least 0. A marked part of ``n > 516`` bytes
fits exactly when ``3 n <= 4588 - 8 S``, and any other part when ``n <= 896 - S``, so
both tests of section "Piece rules" compare the part's length with a registered limit.
The slot table changes at least one cycle before either test reads the limits.

Deferred completions
--------------------

Every FPDU end event that makes a completion (section "Completions"), and every
pending end of the edge FPDU, produces an entry. An event with ``pe_beyond`` 0 goes to
the lane's acknowledge wait. An event with ``pe_beyond`` 1 goes to the lane's deferred
store, tagged with ``conn``, ``gen`` and ``pe_end_seq``. The pending end of the edge
FPDU is always stored, even for an FPDU that would post nothing when good, and is
resolved when the combine gives ``V``: it posts type 3 if ``V`` is not zero, its own
entry if the FPDU completes normally, and nothing otherwise.

- When an edge move of connection ``c`` passes ``end_seq`` (``rcv_nxt`` at or after
  it), the entries of ``c`` and its current ``gen`` with that ``end_seq`` leave the
  store in ``end_seq`` order and join the acknowledge wait, behind every entry that
  the same edge move produced at the edge.
- On joining, an entry takes the tag ``W`` of the last write that the lane has issued,
  after the placement unit has flushed its write-combining buffer. It is posted to the
  completion queue when the write acknowledge covers ``W``. The acknowledge wait posts
  in order. When it is full the lane stalls, and it never drops.
- An order beyond the edge carries a budget, ``wo_fpdu_max``, the number of entries
  that the lane may still defer: the free entries of the store, less what the parked
  bytes take of the shared limit (section "Parking and replay"). The tracker issues it only after every earlier order
  of the lane has returned its done, so the budget depends on the segment order alone.
  Every FPDU end of the pass counts against the budget, whether it makes an entry or
  not, because a tagged FPDU makes one only when its CRC fails or its placement check
  faults, and neither is known before the pass has taken its CRC field. The pass stops
  at the first byte of the CRC field of the FPDU whose end would exceed the budget, the
  island ends there, and the bytes after it count as ``drop_defer_full``, once for each
  piece cut short.

A teardown, an RST or a connection error removes the connection's entries from the
store. An entry of an older generation is never posted.

TCP control segments
--------------------

FIN occupies the sequence number after the payload, ``f = seq + pay_len``. The tracker
looks at it after the segment's last piece, and takes it only where the byte before
it has been taken:

- at the edge (``rcv_nxt = f``): the edge moves to ``f + 1`` whatever islands lie
  beyond, ``closed`` is set and a type 6 entry (``msn = f``, flags in ``stag``) joins
  the acknowledge wait behind the data's entries. The islands keep their records and
  deferred entries until the connection is torn down, but the connection's parking
  slots are freed at once, because their bytes can never be replayed and would
  otherwise hold the lane's ``PARK_MAX_BYTES``. Later segments with bytes at or after
  the edge count ``drop_closed``;
- at the ``right`` of the highest island, when ``fin_isl`` is 0 and the lane may
  still defer an entry (section "Parking and replay"): ``right`` moves to ``f + 1``, ``fin_isl`` is set and the type 6
  entry goes to the deferred store with ``end_seq = f + 1``. The edge sets ``closed``
  when it passes ``f + 1``;
- a FIN already taken is a duplicate;
- anywhere else the FIN is dropped (``drop_fin``) and awaits retransmission.

A piece that lies after a FIN held in an island counts ``drop_closed``.

An RST whose ``seq`` lies in ``[rcv_nxt, rcv_nxt + ISL_RANGE]`` aborts the connection:
its island records, parked slots and deferred entries are released, ``closed`` and
``aborted`` are set and a type 6 entry (``msn = seq``, flags in ``stag``) joins the
acknowledge wait. An RST on an aborted connection, and any other RST, counts
``drop_rst`` (pulse bit 20, section "Counters").

A connection that a FIN has closed still takes an RST, because TCP accepts one in
CLOSE_WAIT. The driver has seen the FIN's entry and may still be sending, and only the
RST's entry tells it that the peer has gone. After a FIN at the edge ``rcv_nxt`` is
``f + 1``, which is the sequence number of the peer's RST. A peer answers every
segment of ours that reaches it after the abort with another RST. Those count
``drop_rst`` because of ``aborted``, and one abort posts one entry.

Connection errors
-----------------

A connection error releases the connection's island records, parking slots and
deferred entries (except for code 1), sets ``err`` and ``err_code``, and posts one
type 7 entry through the acknowledge wait. The entry's ``msn`` is the sequence number
of the FPDU start for a framing error and the segment's ``seq`` otherwise. Later
segments count ``drop_conn_err`` until the host re-creates the connection.

The FPDU start is its first byte ``F``, a leading marker included. For a done with
``dn_err`` 1 to 3 it is ``dn_seq_start``, which names the FPDU in which the pass found
the error, even when that FPDU lies after the one in progress at the order's first
byte. Otherwise the tracker finds it from the context at hand, ``seq - fpdu_off -
mk_in_fpdu`` (section "FPDU context"): the context at the end of the done for a joint
that disagrees, the edge context when the edge reaches island 0, and for a done with
``dn_err`` 4 the order's own context at ``wo_seq``, or the located header for a
locate.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Cause
   * - 1
     - the entry's reset epoch is older than the epoch register
   * - 2
     - framing error: ``dn_ok`` 0 with ``dn_err`` 1 to 4, or a joint that disagrees
   * - 3
     - not produced by these rules: every island shortage is a counted drop
   * - 4
     - the lookup entry's generation is newer than the state entry's

A locate that finds no usable marker (``dn_err`` 6) is not an error. The piece is
parked or dropped.

Connection state layout
-----------------------

The state entry is four Hsiao (144,135) SECDED words, 540 data bits (section
"SECDED"). The words are read and written together, one 576-bit access. Data bit ``d``
lies in word ``d / 135``, data bit ``d mod 135``, and word ``w`` is bits ``144w`` to
``144w + 143`` of the access. In the 32 macros of ``state_sram``, macros ``2m`` and
``2m + 1`` hold bits ``9m`` to ``9m + 8`` of all four words, with bit ``9m + 4`` of words
0 and 1 in the first and of words 2 and 3 in the second. Each lane takes the words one
at a time through a 4:1 multiplexer, whose inputs for one bit then come from one macro
or its neighbour. Every island lives in the pool, the
first one too, because the edge context (255 bits with ``rcv_nxt``) leaves no room for
a second context of 242 bits. Island bounds are held in the entry as offsets from
``rcv_nxt``, so classification needs this one read, and the records carry only what a
piece that touches the island needs.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Field
     - Width
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - 0
     - the entry holds a connection
   * - ``epoch``
     - 8
     - 8:1
     - the epoch register when the entry was written, 255 once a sweep retired it
   * - ``gen``
     - 8
     - 16:9
     - generation, set by create
   * - ``err``
     - 1
     - 17
     - the connection is in error
   * - ``err_code``
     - 3
     - 20:18
     - code of the type 7 entry posted
   * - ``mk_en``, ``crc_en``
     - 1, 1
     - 21, 22
     - markers and CRC in use
   * - ``mk_base``
     - 9
     - 31:23
     - S0 mod 512
   * - ``closed``
     - 1
     - 32
     - the edge passed a FIN, or an RST was taken
   * - ``fin_isl``
     - 1
     - 33
     - the highest island ends with a FIN
   * - ``isl_cnt``
     - 3
     - 36:34
     - islands in use, 0 to 4
   * - ``rcv_nxt``
     - 32
     - 68:37
     - in-order edge
   * - ``fpdu_off``
     - 16
     - 84:69
     - edge context
   * - ``hdr_cnt``
     - 5
     - 89:85
     - edge context
   * - ``hdr``
     - 160
     - 249:90
     - edge context, byte 0 in bits 97:90
   * - ``crc``
     - 32
     - 281:250
     - edge context
   * - ``mk_in_fpdu``
     - 10
     - 291:282
     - edge context (at most 516, so the context's eleventh bit is always zero)
   * - island ``i`` ``left``
     - 20
     - 311+51i:292+51i
     - ``left - rcv_nxt``
   * - island ``i`` ``right``
     - 20
     - 331+51i:312+51i
     - ``right - rcv_nxt``
   * - island ``i`` ``rec``
     - 8
     - 339+51i:332+51i
     - record index in the lane's half of the pool
   * - island ``i`` ``lpark``
     - 1
     - 340+51i
     - the island begins with parked bytes
   * - island ``i`` ``rknown``
     - 1
     - 341+51i
     - the record holds the context at ``right``
   * - island ``i`` ``part``
     - 1
     - 342+51i
     - the island begins with a fragment of the edge FPDU
   * - ``window``
     - 32
     - 527:496
     - reserved for the window check of the second release, zero
   * - ``lane``
     - 1
     - 528
     - the lane that created the entry, which alone sweeps it
   * - ``aborted``
     - 1
     - 529
     - an RST was taken
   * - spare
     - 10
     - 539:530
     - zero

The sum is 37 control bits, 255 edge bits (32 + 16 + 5 + 160 + 32 + 10), 204 island
bits (4 x 51), 32 reserved, the lane and ``aborted`` bits and 10 spare: 540. Island
fields above ``isl_cnt`` are zero.

Island record
-------------

The pool is 512 records of 324 bits, true dual port, lane 0 on port A with records 0
to 255 and lane 1 on port B with records 256 to 511, so the lanes never meet in the
pool. The entry names a record by its 8-bit index in the lane's half.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Field
     - Width
     - Bits
     - Meaning
   * - ``used``
     - 1
     - 0
     - record allocated
   * - ``conn``, ``gen``
     - 10, 8
     - 10:1, 18:11
     - owner tag
   * - ``ctx``
     - 242
     - 260:19
     - context at ``right``, bits 241:0 of the FPDU context (``fpdu_off`` to
       ``part_len``)
   * - spare
     - 9
     - 269:261
     - zero
   * - ``vpart``
     - 32
     - 301:270
     - ``V_part`` once the edge FPDU's end has been framed in the island
   * - ``vpart_len``
     - 17
     - 318:302
     - length of that part
   * - ``vpart_ok``
     - 1
     - 319
     - ``vpart`` is final
   * - spare
     - 4
     - 323:320
     - zero

The closed part lies in the pool's last three 18-bit slices (bits 323:270). A part that
moves into another island's record is written there alone (``pl_part``), so the
record it joins needs no read.

The records do not repeat ``left`` and ``right``. With them a record would need 375
bits, more than the pool's 324, and the state entry holds them already.

Each lane hands out records from two places. A counter gives the records that have not
been taken since the last reset, in index order, and a free list (``mem_sdp`` of 256 x 8
in the lane) gives the records freed since, oldest first. The counter is used until it
reaches 256. A new island reads its record index at DECIDE, or at APPLY when a locate
extends a fully parked island, and the index is taken when the island's record is
written at APPLY. The next index is ready four cycles after a take, before the next
DECIDE can use it.

A record is freed when the sequencer drops the island that names it: when the edge
takes the island, when two islands merge, when a locate finds nothing, on RST, on a
connection error other than code 1, and on create and destroy. A free writes the
record with ``used`` 0 in one cycle of the pool port and appends the index to the free
list. A soft reset restarts the counter and empties the list, so every record is free
again, and the list needs no clearing because only its pointers are read.

The destroy scan frees a record when its ``used`` bit is set, its tag names the
connection and its index lies below the counter. Every record below the counter has
been written since the last reset, with ``used`` 1 when it was taken and 0 when it was
freed, so the bit is exact there. Records at and above the counter are free whatever
their stored bit says.

Deferred entry
--------------

A deferred entry is the 144-bit completion entry with ``gen`` (8), ``end_seq`` (32),
the distance back to the FPDU start (``end_seq - fpdu_seq``, 18, which a type 3 entry
needs) and the flags ``pend`` (the pending end of the edge FPDU) and ``post_ok``
(whether a good verdict posts the entry). The store word that holds it is given in
section "Completions".

Host commands
-------------

Commands that set up, change or tear down a connection go from the register block to
the owning lane's tracker and are served in order with that lane's segments. Each gets
one ``hc_done`` pulse with a status once it has taken full effect, including the
release of the connection's island records, parking slots and deferred entries on a
teardown.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Op
     - Command
     - Effect
   * - 0
     - create
     - Writes the whole entry: ``valid`` 1, ``gen``, the epoch register, ``mk_en``,
       ``crc_en``, ``mk_base = S0 mod 512``, ``rcv_nxt = S0`` (with markers, the
       first marker is then taken as the first bytes of the edge), a boundary context
       and no islands. Records listed by a valid entry of the current epoch are freed,
       and a valid entry's deferred entries are discarded.
   * - 1
     - modify
     - Rewrites ``mk_en``, ``crc_en`` and ``window``. Needs ``valid``, the same
       ``gen`` and the current epoch.
   * - 2
     - destroy
     - Needs ``valid`` and the same ``gen``, or an uncorrectable entry. Waits for every
       order of the connection to return its done, frees the listed records if the
       epoch is current, frees the connection's parking slots, discards its deferred
       entries, scans the pool for an entry that lost its list (uncorrectable, or
       ``err`` with code 0), and writes ``valid`` 0 with ``gen`` kept.
   * - 3
     - read state
     - Returns data word ``hc_sel`` of the corrected entry and the ECC flags of all
       four words. Writes nothing.
   * - 4
     - write receive-buffer record
     - Sends ``hc_arg`` as the record of (``conn``, QN ``hc_sel[0]``) on ``rb_*`` in
       WR. Earlier segments of the connection have returned their done by then.
   * - 5
     - fence
     - Done when the sequencer is idle and no state write is pending.
   * - 6, 7
     - reserved
     - Status 4, no effect.

Entries already in the acknowledge wait when a connection is destroyed are complete
and are posted. Two entries need care on destroy. An entry whose epoch is older than
the epoch register holds records, slots and deferred entries that the core reset
already reclaimed, so destroy frees nothing but the entry itself. An entry rewritten
after an uncorrectable ECC error has lost its island list, so destroy frees every used
record of the lane's half of the pool that carries the connection's tag (256 reads).

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``hc_valid``, ``hc_ready``
     - 1, 1
     - in, out
     - command handshake
   * - ``hc_op``
     - 3
     - in
     - operation
   * - ``hc_conn``, ``hc_gen``
     - 10, 8
     - in
     - connection and generation
   * - ``hc_sel``
     - 2
     - in
     - data word for read state, QN in bit 0 for a record
   * - ``hc_arg``
     - 72
     - in
     - create: S0 in bits 31:0, ``mk_en`` bit 32, ``crc_en`` bit 33. Modify:
       ``window`` in bits 31:0, ``mk_en`` bit 32, ``crc_en`` bit 33. Record: all bits
   * - ``hc_done``
     - 1
     - out
     - one-cycle pulse
   * - ``hc_status``
     - 3
     - out
     - 0 done, 1 generation differs, 2 entry not valid, 3 uncorrectable entry,
       4 reserved op, 5 epoch older than the register
   * - ``hc_rdata``
     - 135
     - out
     - read state: the data word
   * - ``hc_ecc``
     - 8
     - out
     - read state: corrected flags in bits 3:0, uncorrectable in bits 7:4

The host moves a connection between lanes only in this order, so that the other lane
never holds an item of the connection:

1. remove the lookup entry and wait for the remove to complete;
2. destroy the connection on the old lane and wait for ``hc_done``;
3. fence the old lane and wait for ``hc_done``;
4. create the connection on the new lane.

The lookup completes a remove only after every earlier lookup has left for its result
register, and the tracker takes a command only in a cycle without a descriptor, so
every segment looked up before the remove is ahead of the destroy. The order matters
because a read on one port in the cycle in which the other port writes the same
address returns undefined data, and an entry that then decodes as uncorrectable would
be rewritten by the wrong lane.

Reset epoch and core soft reset
-------------------------------

The epoch register is 8 bits in the core domain (``tracker_epoch``), reset only by
power-on. It runs from 0 to 254 and wraps to 0. The value 255 is never taken, because
it marks an entry that a state sweep has retired. The register advances in the first
cycle after a core soft reset ends, unless the advance has to wait (below). A segment
that finds an epoch other than the register's, 255 included, writes the connection
error (code 1) with the current epoch and ``isl_cnt`` 0 and releases nothing. The
island list must be cleared because the reset freed every island record: an entry of
the current epoch linked to a free record would let another connection take the
record, and a later destroy of the first connection would free it under the second
(pipeline model, counterexample 2).

A state entry last written N core soft resets ago gives these results:

- N = 0: the epoch matches and the segment is processed by the rules;
- N of 1 or more, for every N: the entry holds an older value or 255, never the
  register's. The first segment that passes steps 1 to 4 of "Admission" counts
  ``drop_epoch``, posts one type 7 entry with code 1 and ``msn`` the segment's
  ``seq``, and rewrites the entry with the current epoch, ``err`` 1, ``err_code`` 1
  and no islands. Later segments count ``drop_conn_err`` until the host re-creates the
  connection. A modify returns status 5 only until that first segment has rewritten the
  entry, and 0 after it. A destroy frees nothing but the entry;
- a segment offered while an advance waits is not taken until the advance is made, and
  then counts as arriving after it.

The reference model's ``core_reset`` gives these results for any number of resets. A
case must reset the core only while no segment is in flight, because entries still in
the acknowledge wait are lost.

State sweep
~~~~~~~~~~~

Each lane sweeps the state SRAM so that every epoch value is retired from the entries
before the register comes back to it. Once the lane has held no item for 16 cycles
(IN empty, sequencer idle), it reads the next entry of its sweep, entries 0 to 1,023
in turn, and decodes it as it would for an item, and it goes on step by step while no
item arrives. It rewrites the entry with ``epoch`` 255
and every other field as read when all four words decode, ``valid`` is 1, the entry's
``lane`` bit names this lane and ``epoch`` is neither the register's value nor 255.
Otherwise it writes nothing. The rewrite passes the write-back like an item's, so a
correctable error is corrected on the way. Create and the uncorrectable rewrite set
``lane``, and no other write changes it.

- Only the lane named in the entry rewrites it, and a sweep step is an item of that
  lane's sequencer, so no item of the lane reads the entry between the step's read and
  write. The other lane never writes an entry that is valid and names this lane,
  because a connection is destroyed on its old lane before it is created on the new
  one (section "Host commands").
- A sweep read waits in a cycle in which the other lane writes, because a read of the
  entry being written returns undefined data, which could decode as an entry of this
  lane. Waiting for any write keeps the address comparison out of the read enable.
- A step takes 8 cycles from read to read when it writes nothing and 12 when it
  rewrites. An item that arrives during a step waits for it, 12 cycles at most, and
  traffic whose gaps are shorter than 16 cycles never meets a step.
- The 16 cycles count from the end of a core soft reset as well, so the first state
  write after release still comes from an item. The sweep keeps its position across
  resets, and power-on starts it at entry 0.

The epoch block keeps two ages per lane, in advances of the register: ``age_run``
since the start of the lane's pass in progress, and ``age_done`` since the start of
the pass that finished last. When a pass leaves entry 1,023, ``age_done`` takes
``age_run`` and ``age_run`` restarts at 0. Both start at 0 at power-on and saturate at
255.

Every valid entry that names lane L and holds an epoch other than 255 holds one of the
``age_done[L] + 1`` values from ``register - age_done[L]`` to ``register``, modulo 255.
Let the last finished pass of L start while the register held ``s``. The pass read
every entry at a time when the register held some ``r`` at or after ``s``. An entry
that was then valid, named L and held neither ``r`` nor 255 was retired. Any other
entry held ``r``, or was invalid, uncorrectable or named the other lane, and every
write since (an item, a create, an uncorrectable rewrite, a create on L after a move)
used the register's value at that time, at or after ``r``. An entry that was
uncorrectable and has not been written since still decodes as uncorrectable, and a
segment then takes the ECC rule, which comes before the epoch check. Entries never
written since power-on are reached by no segment, because the lookup names only
created connections.

The advance from ``c`` to ``c + 1`` modulo 255 therefore reuses no value that an entry
holds while both ``age_done`` values are 253 or less: the held values are at most 254
consecutive ones ending at ``c``, and the ring has 255.

When a core soft reset ends with an ``age_done`` of 254, the advance waits and
``epoch_hold`` is high. The lanes take no descriptor and no command, and their clock
gates stay open even for a disabled port, so both sweeps run back to back on idle
lanes. The lanes must be held because the entries that were written in the current
epoch before the reset are stale, and nothing tells them apart until the register
moves. The pass in progress finishes, the next one starts and finishes without an
advance between, and the advance then has room. During the wait the other lane writes
at most once in 12 cycles, so a sweep read waits at most one cycle for it and a step
takes at most 13. The wait therefore ends within 16 + 2 x 1,024 x 13 = 26,640 core
cycles (533 µs) of the last reset, or within one pass when the pass in progress
started within the last 253 advances. A core soft reset during the wait restarts the
sweeps' 16 quiet cycles, the wait goes on, and one advance follows. The wait can only
come when 254 resets fall within one pass of the slower lane, that is with a busy
lane, whose sweep uses only idle cycles, or with a port disabled, because on an idle
lane a pass takes 8,192 to 12,288 cycles. In the tracker unit test's ``epoch_wrap``
case, 255 resets five cycles apart held the advance for 12,938 cycles (commit
a40961e).

Core soft reset
~~~~~~~~~~~~~~~

A core soft reset clears the deferred stores, the acknowledge waits and the tracker's
parking slot allocation, and every island record is free again. State entries keep
their contents.
The lane clock gate is enabled by ``lane_en | srst | epoch_hold``, so it stays open
while the core is in soft reset and every synchronous reset takes effect. At the first
edge with ``srst`` high:

- IN, the decode steps and the sequencer are emptied. An order in the MPA unit is
  lost with the unit's own reset, and no done is expected;
- the write enable clears. A write whose ``we`` was already high in that cycle
  completes at that edge, because address, data and enable were loaded together in
  the cycle before;
- the write address and data registers have no reset, so no edge can write a zero
  word, and the inverted check bits make an all-zero word uncorrectable in any case;
- the record counter and the free list restart.

While ``srst`` is high, ``sd_ready`` and ``hc_ready`` are low and every output pulse is
low. After release an item can be taken in cycle 0 and read in cycle 1. A command is
admitted once all four words are decoded, in cycle 7. Every entry then holds an older
epoch, so a modify writes nothing, and a create waiting through the reset writes in
cycle 14 at the earliest. The sweep writes in cycle 27 at the earliest. No state write
happens in cycles 0 to 11 after release.

Counters
--------

Every counter is 32 bits per lane, saturating, and cleared by power-on or by the host.
The class column is the trace ``class`` of event 3 (drop) and, except for
``drop_rst``, the bit of the tracker's ``cnt_pulse``. The register map is in the
register description.

Classes 1 to 9 and 0 count segments. Each pulses once, in WR, for the segment that the
rule decided. Classes 10 to 15 count pieces, and a segment can drop several. Each of
them pulses for one cycle as the piece is decided, two cycles after the deciding step
(DECIDE, the parking allowance after a locate, or APPLY), so a segment with two
dropped pieces of one class gives two pulses. Decisions are at least one cycle apart,
so pulses of one class never merge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Counter
     - Class
     - Counts
   * - ``drop_ecc``
     - 1
     - segments that read an uncorrectable state entry
   * - ``drop_no_state``
     - 2
     - segments of a connection with ``valid`` 0
   * - ``drop_epoch``
     - 3
     - segments that found a stale reset epoch
   * - ``drop_stale_gen``
     - 4
     - segments with an older lookup generation
   * - ``drop_gen``
     - 5
     - segments with a newer lookup generation
   * - ``drop_conn_err``
     - 6
     - segments of a connection in error, and segments that caused a framing error
   * - ``drop_syn``
     - 7
     - SYN segments
   * - ``drop_rst``
     - 7
     - RST segments outside the accepted range or on an aborted connection, counted
       from ``cnt_pulse`` bit 20. The trace record gives them class 7, as it gives SYN
       drops
   * - ``drop_fin``
     - 8
     - FINs not taken
   * - ``drop_closed``
     - 9
     - segments with bytes after a FIN
   * - ``drop_range``
     - 10
     - pieces beyond ``ISL_RANGE``
   * - ``drop_isl_full``
     - 11
     - pieces that needed a fifth island
   * - ``drop_pool_empty``
     - 12
     - pieces that found no free island record
   * - ``drop_park_slot``
     - 13
     - leading fragments that found no free parking slot
   * - ``drop_park_limit``
     - 14
     - leading fragments that would take the lane's counted parked bytes, with its
       deferred entries, over ``PARK_MAX_BYTES``
   * - ``drop_defer_full``
     - 15
     - pieces cut short by the deferred budget
   * - ``dup_seg``, ``dup_bytes``
     - 0
     - all-duplicate segments and trimmed bytes (trace event 0)

``cnt_pulse`` bits 16 to 20 are an ECC correction, a segment admitted, a host command,
``cnt_dup_bytes`` valid and an RST dropped.

Pipeline
--------

Each lane has its own tracker pipeline (``tracker_lane``), and both share one state
SRAM (``state_sram``, 1024 x 576) and one island pool (``tracker_pool``, 512 x 324).
Lane 0 uses port A of both memories and lane 1 port B. A connection is owned by
exactly one lane, the lane that created it, and only that lane writes its entry.

An item, a segment descriptor or a host command, passes three parts in order:

- the front, which reads the state entry and passes its four SECDED words through one
  decoder into the working copy;
- the sequencer, which runs admission, issues the item's work orders one by one,
  applies each done message to the working copy and decides what follows;
- the write-back, which passes the four words of the working copy through one encoder
  into the write data register, writes the entry and acknowledges a command.

The lane holds one item at a time in the sequencer. A read is issued once the
sequencer is idle and no write is pending, so it always returns what the item before
it wrote, whatever its connection. The one exception is the bypass below, which never
reads. The MPA unit takes one order at a time (``wo_ready`` is high only while it is
idle), so a lane never has more than one order outstanding, and ``wo_fpdu_max`` is
``df_free`` sampled at DECIDE less the registered ``defer_cut``, ``64 - floor((896 -
S) / 14)``, at least 0.

The bypass keeps the working copy for the next segment of the same connection. In any
cycle of WB it takes the item in IN straight into the sequencer when all of these
hold:

- the item in WB is a segment with a lookup hit;
- no word of its entry was uncorrectable;
- IN holds a segment descriptor with a lookup hit and the same ``conn``.

The bypassed item starts at ADM in the next cycle with all four words in the working
copy and no corrected flag. The item that leaves WB writes nothing. It sets ``dirty``
when it would have written, and a later item with ``dirty`` set writes the entry even
when it changes nothing itself, so the write of a run of bypassed items is made once,
by its last item. The leaving item still releases its buffer and sends its counter
pulses and trace record in that cycle, as it would in WR. A command, a lookup miss,
another connection or an empty IN ends the run. While a run lasts the state SRAM holds
an older copy of the entry, and only the owning lane ever reads it, in the next read
after the run's write. A core soft reset during a run loses the run's changes with the
item in the sequencer, as it loses that item's own, and the entry keeps its older
epoch, so the next segment of the connection finds a stale epoch either way.

The words are decoded in the order 0, 2, 3, 1. Word 0 holds every field that the
admission of a segment reads apart from the error flags of the other words, words 2 and
3 hold the islands that CLASS compares, and word 1 holds the middle of the edge context
that the first order carries. A segment that word 0 admits therefore goes on to PIECE
while the other words are decoded. Their uncorrectable flags are all known at its first
DECIDE, and an uncorrectable word sends the item back to admission before anything is
issued or counted, where it takes the ECC rule. Every other item is admitted once the
whole entry is decoded.

Cycles count from the cycle in which the state read is issued. The table follows a
segment that word 0 admits and that ends at the edge in one piece.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Action
   * - -1
     - IN
     - The input register holds the item. It takes a descriptor when one is offered,
       and a host command only in a cycle in which no descriptor is offered.
   * - 0
     - RD
     - The read of entry ``conn`` is issued when the issue conditions below hold.
   * - 1
     - FETCH
     - Word 0 of the read data is registered as it leaves the memory. Words 2, 3 and
       1 follow in cycles 2 to 4, taken from the port, which holds its read data until
       the item's write.
   * - 2 to 5
     - DECODE
     - One word a cycle is decoded, corrected and loaded into the working copy, with
       its corrected and uncorrectable flags.
   * - 3
     - ADM
     - Admission on word 0. Other items wait here until cycle 6.
   * - 4
     - PIECE
     - Offsets of the next untaken byte and of the segment end from ``rcv_nxt``.
   * - 5
     - CLASS
     - The offsets are compared with the islands (inside one, at the right of one, the
       next island up) and the end of the piece is chosen. The record of an island
       whose ``right`` is the piece's first byte is read from the pool. A piece at the
       edge reads the record of island 0 instead when island 0 is a fragment island.
       The left ends and flags of the next island up and of the island above the one
       at whose right the piece starts are registered, so that APPLY tests whether a
       done meets an island against these registers alone.
   * - 6
     - DECIDE
     - The piece rule is chosen and the work order registered. An extend takes its
       context from the record read at CLASS. A combine between two islands reads the
       pool in its own step and is registered two cycles later. A piece without a
       whole marker that would take a locate goes to the park decision without an
       order (see "Piece rules").
   * - 7
     - ORD
     - ``wo_valid`` is high until the MPA unit takes the order.
   * - 7 + L
     - DONE
     - ``dn_valid`` is taken (``dn_ready`` is high outside reset) and the done is
       registered with its offsets from ``rcv_nxt``.
   * - 8 + L
     - APPLY
     - The done is applied to the working copy, and the island record of an extended
       or new island is written on the pool port.
   * - 9 + L to 12 + L
     - WB
     - One word of the working copy a cycle is encoded into the write data register.
       The address and the write enable are set in the last of these cycles.
   * - 13 + L
     - WR
     - ``we`` is high on the lane's port and the entry is written at the end of the
       cycle. ``hc_done``, ``sb_free``, ``rb_valid``, ``tr_valid`` and ``cnt_pulse``
       are high in this cycle.

``L`` counts cycles from the cycle in which the order is taken to the cycle in which
``dn_valid`` is high. For a framed order of one or two aligned words the MPA unit
gives 17 or 18 (section "MPA unit"), so an item that reads its entry and ends at the
edge in one piece is followed by the next read in cycle 14 + L, 32 cycles after its
own for ``L`` = 18.

A bypassed item skips RD, FETCH, DECODE and PIECE. Its cycles count from the WB cycle
in which it is taken, and the table follows the same segment.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Action
   * - 0
     - WB
     - The item before leaves WB without a write and the descriptor in IN is taken.
   * - 1
     - ADM
     - Admission on the whole working copy. The offsets of the piece are registered
       in the same cycle.
   * - 2
     - CLASS
     - As above.
   * - 3
     - DECIDE
     - As above. A piece beyond the edge passes FRAG first, so DECIDE is in cycle 4.
   * - 4
     - ORD
     - ``wo_valid`` is high until the MPA unit takes the order.
   * - 4 + L
     - DONE
     - As above.
   * - 5 + L
     - APPLY
     - As above.
   * - 6 + L
     - WB
     - The next bypass, or the write-back of the run in cycles 6 + L to 9 + L and
       its write in cycle 10 + L.

A done that ends the segment goes straight to the write-back when the segment carries
no FIN and no message waits (discard, verdict, edge release or post). Four kinds of
segment take this path:

- in order with no island: APPLY is followed by WB, as in the tables;
- in order below an island that the edge does not reach: the list step rebases the
  islands in cycle 9 + L (6 + L bypassed) and encodes word 0 in the same cycle,
  because a rebase changes only words 2 and 3, and WB encodes words 1 to 3;
- an extend: the piece lies beyond the edge and passes FRAG. APPLY encodes word 0,
  which an extend leaves unchanged, the list step that moves the island's ``right``
  encodes word 1, and WB encodes words 2 and 3;
- a fragment that forms a new island: its list step inserts the island and encodes
  nothing, because ``isl_cnt`` in word 0 changes, and WB encodes all four words.

Every APPLY loads word 0 into the write data register. A write-back that follows any
other path encodes all four words again. A done that leaves more to do goes to PIECE
(another piece, 3 cycles to the next order at the edge and 4 beyond it), to the edge
advance or to the completion messages. At PIECE a segment whose last byte has been
taken and that carries no FIN goes to the messages, or to WB when none waits, without
CLASS and DECIDE. Every change to the island list passes one list step. An item that
writes nothing, and whose run has nothing to write, spends one cycle in WB. A host
command issues no order. It goes from admission to WB, so a modify writes in cycle 12,
or through the release list and the completion messages for create and destroy.

When the edge reaches a fragment island, the steps after the framed order's done are
fixed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle after DONE
     - Action
   * - 1
     - APPLY moves the edge to the island's ``left``.
   * - 2
     - The list step rebases the islands.
   * - 3
     - The combine order is registered from the record that CLASS read (``wo_ctx``
       from the record with the edge register as ``crc``, ``wo_part_crc`` and
       ``wo_part_len`` from ``vpart`` and ``vpart_len`` when ``vpart_ok`` is set, from
       the context's part otherwise).
   * - 4 + Lc
     - The combine's done (``Lc`` is 6 plus the CRC unit's combine time, section
       "MPA unit").
   * - 5 + Lc
     - APPLY. With a closed part the verdict message (``tk_op`` 1, ``tk_good`` for
       ``V`` = 0) is offered now and is taken while the edge takes the island.
   * - 6 + Lc to 8 + Lc
     - The take (record context into the edge unless the part is still open), its list
       step and the edge advance, which finds nothing more at the edge.
   * - 9 + Lc
     - The edge release message is offered once the verdict has been taken.

Any other island at the edge goes through the edge advance step, which reads the
pool in its own cycle: a fully parked island is replayed and taken, and an island that
begins at a header is taken, 4 cycles for each island taken. A replay or combine order
that follows a take or a replay in the same advance waits until the edge message of
the move so far has been taken (section "Edge advance").

A read is issued in cycle 0 only when all of these hold:

- the sequencer is idle;
- ``we`` of the lane's port is low, because a port reads or writes in a cycle and the
  entry being written may be the one to read;
- ``srst`` is low.

FETCH and DECODE, PIECE, CLASS and DECIDE, and DONE and APPLY are separate cycles for
timing: the memory's output delay and the SECDED correction together took 17.7 ns,
and each of the others holds one carry chain between registers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Stall
     - Cause and end
   * - IN holds
     - the sequencer is busy with an item or a sweep step and the bypass does not take
       the item, ``we`` is high in that cycle, or an epoch advance waits
   * - command waits
     - a descriptor is offered in the same cycle
   * - ADM holds
     - an item other than a segment that word 0 admits waits for the whole entry
   * - ORD holds
     - ``wo_ready`` low
   * - completion messages
     - each message waits for ``tk_ready``; the edge release also waits for a verdict
       offered at APPLY
   * - fence
     - waits in IN until the sequencer is idle and no write is pending
   * - destroy after an uncorrectable rewrite
     - scans the lane's 256 pool records, one a cycle, 258 cycles and one more for
       each record it frees

Messages to the completion unit
-------------------------------

Messages of one item go in this order, each held until ``tk_ready``: discard
(``tk_op`` 2, on destroy, create over a valid entry, RST, an uncorrectable rewrite and
connection errors other than code 1), then verdict (``tk_op`` 1, after an edge combine
with a closed part, ``tk_good`` when ``V`` is 0), then edge (``tk_op`` 0, after the
edge took an island, with the new ``rcv_nxt``, and inside the edge advance before a
replay or combine order), then post (``tk_op`` 3, type 5, type 6
for a FIN at the edge or an RST, type 7). An end event reaches the completion unit
before the MPA unit returns the order's done, because the done waits for ``pl_idle``,
so ``df_free`` already counts it.

Ports
-----

The top (``reasm_tracker``) carries each lane port twice, lane 0 in the lower half of
every vector. The descriptor, work order and done fields are those of section
"Interfaces and data formats".

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``srst``
     - 1
     - in
     - core clock, power-on reset, core soft reset
   * - ``lane_en``
     - 2
     - in
     - port enabled; opens the lane clock gate
   * - ``test_en``
     - 1
     - in
     - clock gate test enable
   * - ``epoch``, ``epoch_hold``
     - 8, 1
     - out
     - epoch register, and the flag that an advance waits for the state sweep
   * - ``sd_*``
     -
     - in
     - ``valid``, ``ready`` (out), ``seq``, ``pay_len``, ``buf_addr``, ``buf_off``,
       ``flags``, and ``hit``, ``conn``, ``gen`` of the lookup result
   * - ``hc_*``
     -
     -
     - host commands, above
   * - ``wo_*``, ``dn_*``
     -
     -
     - work order out and done in; ``dn_frag_crc`` and ``dn_frag_len`` give the closed
       part of a fragment order or an extend and the result of a combine,
       ``dn_fpdus`` counts against a locate's park test, and ``dn_last_wtag`` is not
       taken
   * - ``tk_*``, ``df_free``
     -
     -
     - completion messages (section "Tracker messages")
   * - ``sb_free``, ``sb_free_words``
     - 1, 9
     - out
     - segment buffer release in WR, or in the WB cycle of a bypass, in descriptor
       order
   * - ``rb_valid``, ``rb_addr``, ``rb_data``
     - 1, 11, 72
     - out
     - receive-buffer record write, address ``{conn, qn}``
   * - ``cnt_pulse``
     - 21
     - out
     - counter pulses (section "Counters")
   * - ``cnt_dup_bytes``
     - 11
     - out
     - bytes trimmed as duplicates
   * - ``tr_valid``, ``tr_record``
     - 1, 128
     - out
     - trace record bits 127:0, in WR or at a bypass; event 0, 3 (drop) or 4
       (command)

Only the tracker lanes run on the gated lane clock. The units around them (parser,
lookup, MPA unit, placement, completions, register block, trace) run on the core clock,
so every signal between them is qualified on the core side:

- ``sd_ready`` and ``hc_ready`` by ``lane_en``. The gate also opens during a core soft
  reset and while ``epoch_hold`` is high, and in those cycles the lane's own readies
  are low;
- ``wo_valid``, ``tk_valid`` and ``dn_ready`` by the gate's enable, so a transfer
  happens only at a lane edge;
- the one-cycle outputs ``hc_done``, ``tr_valid``, ``cnt_pulse``, ``sb_free`` and
  ``rb_valid``, and the sweep's wrap, by a flag saying that the lane clock had an edge
  at the start of the cycle.

A lane whose port is disabled therefore stops between two edges with every handshake
paused, and the units around it wait. It goes on from the same state at its next edge,
without a reset.

Model checks
------------

Two Murphi models check the tracker outside CI (``make model``, rumur, verifier built
with ``gcc -O2 -mcx16``). The run records are ``runs/model/tracker_msg.md`` and
``runs/model/tracker_pipe.md``.

The message model (``model/tracker_msg.m``) checks the rules above on one connection.
The stream is scaled to 4-byte cells with a marker every 8 cells and holds three Send
FPDUs, then a FIN. The first two begin at a marker position, so each begins with a
leading marker (FPDUPTR 0) that its CRC covers, and the third holds a marker inside its
payload. Ten fixed segments, originals and resent ones with
other cuts, arrive in any order and any number of times: 1 [0, 3), 2 [3, 9), 3 [9,
15), 4 [15, 19), 5 [4, 5), 6 [6, 12), 7 [5, 6), 8 [2, 6), 9 [16, 19) and 10 [12, 17),
where 4 and 9 carry the FIN. The lane has two islands, two parking slots of at most 6
cells in all, two deferred entries and a four-entry acknowledge wait, and the island
pool may be empty at any classification. Any FPDU may carry a bad CRC, and the host
may destroy the connection between segments. It asserts:

- ownership: a payload cell is placed once, never while it is parked, and parked
  cells were never placed;
- data: every pass starts with the context that the stream has at that cell, a locate
  frames from the first cell of the located FPDU (its leading marker where it has
  one), and every CRC verdict, assembled or not, equals the stream's, which covers
  the FPDU from its first cell;
- order: completions are posted in sequence order, each only when every payload cell
  of its FPDU and of all FPDUs before it has been acknowledged by the SDRAM;
- messages: a done without an outstanding order, a second end event of an FPDU, a
  replay of a slot that does not hold the cells, a full deferred store, an edge
  that passes an unresolved part and a located piece that needs an island after its
  order was issued are errors, and so is reading any idle field;
- progress: from every reachable state the run can still end with the FIN passed and
  all four completions posted, or with the connection destroyed, everything it held
  released and the acknowledge wait drained.

Each of its 27 cover points must be reached, or the run fails. The final run explores
1,313,936 states in 10 s on three threads (run record). With the island need of an
extend-parked piece left to after the locate, the run fails within a few thousand
states: segment 5 is parked, segment 2 parks [3, 4) and takes the second slot, and
its piece [5, 9) locates FPDU 2, finds no slot for [5, 8) and has no island left for
[8, 9).

The model leaves out the reset epoch, generations other than the destroy, RST, SYN,
framing errors in the stream, connection errors, ECC errors, ``ISL_RANGE``, protection
faults, segments cut inside a 4-byte group or inside a marker, a CRC field split
across segments and the stall of a full acknowledge wait. A locate takes the located FPDU from the stream, so the FPDUPTR
values, the marker checks and a sender that counts FPDUPTR from ULPDU_Length are not
checked here, and no FPDU of the stream holds both a leading and a later marker. Work orders run one at
a time, as the rules require for orders beyond the edge. An edge move releases its
deferred entries in the same step, so the order of an edge message against a replay
that follows it in the edge advance is left to the testbenches.

It found four faults in earlier versions of the rules. Each is now a rule above and a
case of the reference model:

.. list-table::
   :header-rows: 1
   :widths: 8 48 44

   * - Case
     - Failing case
     - Rule
   * - mc1
     - A piece without a header, parked whole, ends at an island that begins at a
       header. The joint demanded a boundary context that a parked piece cannot have.
     - Joints, case "``X`` is fully parked"
   * - mc2
     - A fully parked island holds the FIN. After the last replay the edge stood one
       before the island's ``right``.
     - Edge advance, step 2
   * - mc3
     - Two fully parked islands touch. The edge replayed the upper island's slot as if
       it belonged to the lower one.
     - Edge advance, step 1 (slots inside island 0 only)
   * - mc4
     - A piece parked while the edge header was incomplete, then a fragment island
       above it, then a piece between them. Extending the parked island met the
       fragment island with no part to combine.
     - Piece rules, fragment before "extend parked"

The pipeline model (``model/tracker_pipe.m``) follows the pipeline of section
"Pipeline" cycle by cycle: the read in cycle 0, the four words fetched from the held
port data in the order 0, 2, 3, 1 and decoded one a cycle, admission on word 0 in
cycle 3 or on the whole entry in cycle 6, PIECE, CLASS, FRAG and DECIDE, the order,
the done registered and applied a cycle later, the list step, the edge advance and
take, the release list, the completion messages and the write-back of one word a
cycle. Each path records which words it changes and which it encodes, so the model
knows whether the write data register holds every word of the working copy. It also
holds the bypass with its run flag, the state sweep with its 16 idle cycles and the
retired epoch, the island free list (the counter, the list memory, its registered head
and the take at APPLY), the pool port, and the two register slices in front of the
completion unit with ``df_free``. The MPA unit takes one order at a time, ends up to
``wo_fpdu_max`` FPDUs into the end slice and returns its done after any delay. The
completion unit of lane 0 serves one slice word at a time in place, FPDU ends first,
and takes any number of cycles for it.

The model has two lanes, two connections, one island per connection, one island
record and one deferred entry per lane, two generations and one core soft reset. It
runs in three configurations, because together they exceed the time limit:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Contents
   * - lanes
     - connection 0 moves between the lanes by the procedure of section "Host
       commands" and is re-created in place, segments in order, below an island,
       beyond the edge and of the other generation
   * - pool
     - connection 1 beside connection 0 on lane 0, sharing the island record, the
       deferred store and the completion unit; no segment below an island and no
       re-create in place
   * - sweep
     - as lanes with both state sweeps running, without segments below an island and
       re-creates in place, and with the completion unit of lane 0 ending every
       operation in its first cycle

It asserts:

- ownership: only the owning lane writes an entry, a sweep rewrites only an entry that
  names its lane, a segment changes only an entry of its own generation or an
  uncorrectable one, no read meets a write of the same entry on the other port, the
  pool port serves one access a cycle, a record is taken only when free and is the one
  read at DECIDE, and the used map matches the entries whenever a lane is quiet;
- data: the port data is not replaced during the stepped read, no write-back follows
  another write to the same entry after the read of its run, and every word written
  was encoded after its last change;
- order: the deferred store never overflows the budget, entries of one connection
  carry one generation, an FPDU end at the edge is never served before an edge
  message that the tracker sent before issuing its order, and a command is
  acknowledged once, after its write;
- deadlock: a lane that holds work moves within 3 cycles unless it waits for the MPA
  unit, a slice or the completion unit, and every state has a successor;
- reset: no state write in the first 12 cycles after release.

Each of its 22 cover points must be reached in every run. The runs explore 4.6 to 12
million states each, within 165 s on three threads (run record). With the
faults of the run record planted one at a time (a closed clock gate in reset, a read
while the sequencer is busy, the epoch before the generation, the code 1 write keeping
its island list, a stale encode on the extend path, a free list head still valid after
a pop, ``df_free`` counting the end slice as free, a sweep read beside the other
lane's write and a bypass of another connection), every one fails.

The model leaves out the entry's contents beyond generation, epoch, lane, error flag
and island links, the rules' pieces beyond one per segment, fragment islands with
their combine and verdict message, joins, parking and replay, the FIN, ECC errors
other than the all-zero entry at power-on and the uncorrectable word found after a
fast admission, the destroy's pool scan, read state, modify and receive-buffer
records, the acknowledge wait and the hold of the epoch advance. With two
generations every mismatch is an older lookup entry, so code 4 (admission step 7) is
never reached. The completion unit of lane 1 ends every operation in its first cycle.
A reset lasts one cycle. The watchdog stands in for a liveness property, which did
not finish within the time limit in earlier versions, so a lane that waits forever on
a done that the MPA unit never returns is not caught.

It found two faults in earlier versions of the rules, both now rules above: the epoch
was checked before the older lookup generation (section "Admission"), and the code 1
write kept the island list (section "Reset epoch and core soft reset"). The pipeline
with the bypass, the sweep and the register slices gave no counterexample.

MPA unit
========

The MPA unit of a lane executes the tracker's work orders. It reads a segment's
payload from the segment buffer (or a parked fragment from its own parking buffer),
realigns it to the connection's marker grid, finds FPDU boundaries, feeds the CRC unit,
strips markers and headers, and sends payload pieces and FPDU end events to the
placement unit. It returns one done message per work order with the FPDU context after
the last processed byte. The tracker decides what each segment needs, and the MPA unit
keeps no connection state between orders apart from the parking slot tags.

The unit processes one work order at a time. It is built from five blocks:

- the realignment shifter (``mpa_shift``), which turns buffer words into words aligned
  to S0;
- the marker locator (``mpa_locate``), which reads the markers of a segment and finds
  the first FPDU header they point to;
- the FPDU framer (``mpa_frame``), which classifies every 4-byte group, captures the
  header, issues the CRC beats and detects FPDU ends;
- the marker strip (``mpa_strip``), which packs the payload bytes of each piece into
  beats and forms the events;
- the parking buffer (``mpa_park``), four 2 KB slots with their tags.

``mpa_unit`` holds the order sequencer, the done message and the CRC unit instance.
The wire format it relies on is that of section "Markers and FPDUPTR". Because every
FPDU, marker, CRC field and first payload byte begins on the 4-byte grid of S0, the
datapath works on 4-byte groups, and only the start and end of a work order and the
end of the payload fall inside a group.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``srst``
     - 1
     - in
     - lane clock, power-on reset, synchronous soft reset
   * - ``wo_valid``, ``wo_ready``
     - 1
     - in, out
     - work order handshake; ``wo_ready`` is high only while the unit is idle
   * - ``wo_*``
     -
     - in
     - work order (section "Work order")
   * - ``dn_valid``, ``dn_ready``, ``dn_*``
     -
     - out, in, out
     - done message (section "MPA done message")
   * - ``pe_*``, ``pb_*``
     -
     - out
     - FPDU events (section "FPDU events")
   * - ``pl_wtag``, ``pl_idle``
     - 10, 1
     - in
     - from the placement unit
   * - ``sb_re``, ``sb_raddr``, ``sb_rdata``, ``sb_wptr``, ``sb_fptr``
     - 1, 9, 72, 9, 9
     - out, out, in, in, in
     - segment buffer (section "Segment buffer"); bits 63:0 of the data are used
   * - ``k_en``, ``k_addr``, ``k_data``
     - 1, 5, 32
     - out, out, in
     - read port of the shared CRC constant table, data one cycle after the address

Work order kinds
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - Action
   * - 0 framed
     - Frame ``wo_len`` bytes from the segment buffer starting at ``wo_seq``, with
       the FPDU context ``wo_ctx`` at ``wo_seq``.
   * - 1 locate
     - Read the markers inside the segment, take the first one that points at an
       FPDU whose first byte is at or after ``wo_seq`` and frame from that byte to the
       end of the order. Bytes ahead of it are not processed.
   * - 2 fragment
     - Like framed, but the first FPDU's CRC is folded from a zero register as a part
       (section "CRC parts"). Later FPDUs of the order are checked normally.
   * - 3 park
     - Copy ``wo_len`` bytes from the segment buffer into slot ``wo_slot`` and tag
       the slot. No events.
   * - 4 replay
     - Like framed, with the bytes read from slot ``wo_slot``. Frees the slot.
   * - 5 discard
     - Nothing is read. The done message follows at once.
   * - 6 combine
     - Return ``wo_ctx.crc * x^(8 * wo_part_len) mod P`` XOR ``wo_part_crc``.
   * - 7 reserved
     - Treated as discard with ``dn_ok`` 0 and ``dn_err`` 7.

Datapath
--------

A pass is the run of bytes that one order frames, from its first framed byte to
``wo_seq + wo_len``. The datapath moves one word per cycle through seven stages. A
stage holds its word while the stage behind it is stalled, and every stage stalls
together.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A
     - Address. Issues one read per cycle, ``sb_raddr`` (or the parking buffer
       address) counting up from word ``(a - p) / 8`` and wrapping at 512, where ``a``
       is the buffer byte address of the pass's first byte and ``p`` its S0 phase.
       That word can lie just before the segment; its bytes are masked.
   * - R
     - Read data. The memory's output register.
   * - S
     - Realignment shifter. Rotates the pair {this word, previous word} right by
       ``d = (a - p) mod 8`` bytes, giving a word whose byte ``b`` has S0 phase ``b``.
       The byte mask marks the bytes of the pass, and bit ``mk`` marks a word whose
       bytes 0 to 3 are a marker (S0 word index mod 64 = 0, markers enabled). The
       shift amount is constant for the pass, so the mux selects come from flops.
   * - F
     - Framer. Classifies the two groups of the word (below), captures header bytes,
       issues one CRC beat, checks markers and FPDU lengths, and records the payload
       byte range, piece start and FPDU end.
   * - E1
     - Marker strip. Moves the payload bytes of the word to the fill position of the
       beat being built, with one byte rotator whose amount is
       ``(fill - first payload byte) mod 8``. Markers, headers, pad and CRC are never
       copied, so stripping a marker only changes the rotation by 4.
   * - E2
     - Event sequencer. Sends the word's entries in order, one per cycle: piece
       header, payload beats (at most two), FPDU end event. A word that needs more
       than one entry stalls the stages behind it for the extra cycles.
   * - O
     - Output buffer, four entries, drives ``pe_*`` and ``pb_*``. Stages A to E2
       stall when it holds three or more entries.

The parser writes a segment's payload while the lane reads it, so stage A issues the
read of a word that holds a byte of the pass only when ``sb_wptr`` has passed it, by
the rule of section "Segment buffer". Words before the pass's first byte or after its
last byte are read without waiting, because their bytes are masked and the parser may
not write them until the next frame arrives. A park starts its copy only when the
parser has written the piece's last word. A read that waits inserts an empty word,
which the stages behind it carry like any other bubble.

The CRC unit takes its beat from stage F. The register after the last beat before a
CRC field is read two cycles after that beat into a four-entry result queue, because
the CRC unit does not stall and the next FPDU's first beat may follow at once. Stage E2
takes the result from the queue when it forms the FPDU's end event. At the end of a
pass no beat follows, so the register is read directly for the returned context.

Group classification
--------------------

The framer keeps ``q``, the index of the next 4-byte group of the current FPDU counted
without markers, and derives from the captured header the FPDU length ``G`` in groups,
``G = (ULPDU_Length + 2 + pad + 4) / 4``, the payload end offset ``ULPDU_Length + 2``
and the header length ``H`` (16 tagged, 20 untagged, from the T bit of the DDP control
byte). A group of the word is:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Group
     - Condition
     - CRC beat, payload
   * - marker inside an FPDU
     - ``mk`` word, low group, ``q > 0``
     - fed, not copied
   * - leading marker
     - ``mk`` word, low group, ``q = 0``
     - fed, not copied
   * - header
     - ``q < H / 4``
     - fed, captured
   * - payload
     - ``H / 4 <= q`` and ``4q < ULPDU_Length + 2``
     - fed, bytes below the payload end copied
   * - pad
     - ``4q >= ULPDU_Length + 2`` and ``q < G - 1``
     - fed, not copied
   * - CRC field
     - ``q = G - 1``
     - not fed, XORed into the check value

A group advances ``q`` when its byte 3 is in the pass, and the CRC group resets ``q`` to
0. The first header group gives ``G`` one cycle after it passes stage F. Groups 1 to 3
of an FPDU are header groups whatever the length, so the earliest group that needs
``G`` (group 4) is at least two words later and the framer never waits for it.

Because the CRC field is not fed and a marker only ever starts a word, the bytes fed
from one word always belong to one FPDU and are contiguous, so one CRC beat a word is
enough. A leading marker and the FPDU's first group share a beat. The first beat of an
FPDU carries ``s_load`` with seed ``0xFFFFFFFF``. The first beat of a pass that starts
inside an FPDU carries ``s_load`` with ``wo_ctx.crc`` (0 for a fragment order). A
boundary context ignores its ``crc`` field.

Header capture
--------------

Header bytes (offsets 0 to 19) are written into ``hdr`` at their offset, so
ULPDU_Length and the DDP and RDMAP headers may be split over any number of orders. A
pass that starts inside an FPDU captures only if ``hdr_cnt`` equals ``min(fpdu_off,
20)``, that is if no header byte is missing. Reaching group 4 of an FPDU without a
complete header (``hdr_cnt >= H``) is a framing error (``dn_err`` 3). A fragment order
can carry the edge context of a tagged FPDU whose head held only 16 to 19 bytes. Its
header is complete, so the pass is framed without capture and ``hdr_cnt`` stays as
given until the FPDU ends.

ULPDU_Length must lie between ``H - 2`` and 65,524. The framer checks it at the word
that holds the FPDU's group 4, the earliest group that is not always a header group,
so no payload or end event of a bad FPDU is ever sent. A missing header byte is found
at the same word.

Marker checks
-------------

Marker positions are fixed by ``wo_mk_phase``: stage S flags S0 word index 0 mod 64,
and the framer never reads a marker's contents to find it. Every marker that the pass
holds whole is checked against the framing: a leading marker must hold FPDUPTR 0, and
a marker inside an FPDU must hold ``4q + mk_in_fpdu``, or 4 less when the FPDU began
with a marker (section "Markers and FPDUPTR"). A marker split between two orders is not
checked. Marker bytes add to ``mk_in_fpdu``, byte by byte, the leading marker's too, so
an order may end inside a marker. A pass that starts inside an FPDU takes the FPDU as
led by a marker when its first byte ``F = wo_seq - fpdu_off - mk_in_fpdu`` is a marker
position, and then gives ``pe_fpdu_seq`` as ``F + 4``.

A mismatch is a framing error (``dn_err`` 2), handled so that a piece header is never
left without its bytes:

- a leading marker stops the pass at its word, and nothing of that word is sent;
- a marker inside an FPDU lets the pass run on to that FPDU's CRC field, so the rest
  of its payload in the order is sent. The pass stops there without the FPDU's end
  event. If the order ends first, the done message reports the error.

A framed order must start in phase: outside a marker, ``wo_mk_phase mod 4`` must equal
``fpdu_off mod 4``. Otherwise the order ends at once with a framing error (``dn_err``
4). With ``wo_mk_en`` low no word is flagged and nothing is checked.

A framing error stops the pass. Events already sent stay sent, the FPDU in progress
gets no end event, and the tracker puts the connection in error (type 7, code 2). The
done message names that FPDU in ``dn_seq_start`` by its first byte ``F``, its leading
marker included. The framer keeps the sequence number of the FPDU's ULPDU_Length and
whether a marker led it, and takes ``F`` from them in the word that raises the error,
before the word that ends the FPDU moves them on to the next one.

Locate
------

A locate order reads the markers that lie whole inside the segment. The first
candidate is at byte offset ``(512 - wo_mk_phase) mod 512`` of the order, the others
follow every 512 bytes while ``offset + 4 <= wo_len``. For each candidate, in order,
the locator reads the two buffer words that hold it through stages A to S and takes
FPDUPTR from bytes 2 and 3 of the aligned word. Stage F does not see these words. The
located FPDU's first byte is at offset ``offset - FPDUPTR``, or 4 bytes lower when
FPDUPTR mod 512 is 508 (section "Markers and FPDUPTR"). The first candidate whose FPDU
begins at offset 0 or later wins, and the pass then frames from that byte with a fresh
boundary context, so a leading marker is fed into the FPDU's CRC. That byte never lies
after the candidate, so the pass holds at least the candidate marker.

When the segment holds no whole marker, when no candidate points inside it, or when
``wo_mk_en`` is low, the locate ends with ``dn_ok`` 0 and ``dn_err`` 6, ``dn_seq_start``
is ``wo_seq + wo_len``, ``dn_ctx`` is ``wo_ctx`` and no event is sent. The tracker then
parks the segment or drops it.

CRC handling
------------

The unit folds parts and combines them as section "CRC parts" gives. A fragment order
sets ``part`` in the context and folds its first FPDU from a zero register. At that
FPDU's end it sends the end event with ``pe_crc_ok`` 0 and ``pe_crc_pend`` 1 and
returns ``dn_frag_crc = V_part`` and ``dn_frag_len``. If the order ends first, the
returned context keeps ``part`` set, and a later framed or replay order continues the
part. A combine order returns ``crc * x^(8 * len) mod P XOR part`` in ``dn_frag_crc``
and in ``dn_ctx.crc`` with ``part`` cleared. With ``wo_crc_en`` low the unit feeds the
CRC unit as usual, ignores the result and reports ``pe_crc_ok`` 1 and ``pe_crc_pend``
0.

FPDU budget
-----------

An order with ``wo_beyond`` 1 may send at most ``wo_fpdu_max`` FPDU end events. When
the pass reaches the first byte of a CRC field and the order has already sent that many
end events, the pass stops there. The FPDU's payload in the order has been sent, its
end event is not, and the order ends normally (``dn_ok`` 1) with ``dn_seq_end`` at the
CRC field's first byte and the context there (``fpdu_off`` at the CRC field, ``crc``
holding ``R``). A pass that starts inside a CRC field with a budget of 0 stops at its
first byte. Orders with ``wo_beyond`` 0 have no budget.

Events
------

Events leave in stream order. For each FPDU that the pass touches:

1. a piece header (``pe_kind`` 0 tagged or 1 untagged) before the first payload byte
   of the FPDU in this order,
2. the payload beats, the last one flagged ``pb_last``,
3. an FPDU end event (``pe_kind`` 2) if the last byte of the FPDU's CRC field is in
   this order.

An FPDU without payload bytes in the order (a zero-length FPDU, or an order that holds
only its pad or CRC) sends no piece header. The end event of FPDU ``n`` always precedes
any event of FPDU ``n + 1``. There is one piece per FPDU per order, because stripping
markers leaves the payload contiguous. An FPDU that spans several orders gets one piece
from each order that holds some of its payload, and its end event from the order that
holds the last CRC byte. When the CRC field lies in a later segment than the payload,
the later order sends only the end event, with the header fields taken from
``wo_ctx.hdr`` and ``pe_len`` the FPDU's whole payload length.

Parking buffer
--------------

The parking buffer is one ``mem_sdp`` of 1024 x 64. Slot ``s`` is words ``256 s`` to
``256 s + 255``. A park copies the buffer words that hold the order's bytes, unchanged,
starting at slot word 0, so byte ``i`` of the order lies at slot byte ``b + i`` with
``b = wo_src[2:0]``. It copies one word a cycle, at most 189 words for 1,500 bytes. The
slot tag is kept in flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - slot holds parked bytes
   * - ``conn``, ``gen``
     - 10, 8
     - connection and generation of the park order
   * - ``seq``, ``len``
     - 32, 11
     - sequence range of the parked bytes
   * - ``boff``
     - 3
     - byte offset of the first parked byte in slot word 0

A replay must match ``valid``, ``conn`` and ``gen``, and ``[wo_seq, wo_seq + wo_len)``
must lie inside the tagged range. It reads slot byte ``boff + wo_seq - seq`` onwards
through the same stages as a framed order. A mismatch ends the order with ``dn_ok`` 0
and ``dn_err`` 5 and leaves the slot as it was. Otherwise the slot's ``valid`` clears
when the replay's done message is taken, framing error or not. A park whose bytes would
run past the slot (``wo_src[2:0] + wo_len > 2048``) copies nothing and ends with
``dn_err`` 5. The tracker owns slot allocation, so a park overwrites whatever the slot
held, and a torn-down connection's stale tag can never match a replay of the new
generation.

Throughput and latency
----------------------

Stage F takes one aligned word a cycle while nothing stalls. A pass of ``n`` bytes
starting at S0 phase ``p`` is ``w = (p + n + 7) / 8`` aligned words and reads ``w + 1``
buffer words, one more because the shifter needs the next word. Extra cycles come from
words that need more than one entry (at most two extra), from ``pe_ready`` low and from
``pl_idle`` low at the end of the order.

- Bulk payload moves 8 bytes a cycle, 400 MB/s, which is also the replay rate. A
  framed 1,460-byte order takes 205 cycles from acceptance to ``dn_valid``.
- A 1,460-byte order of 20-byte FPDUs (72 FPDUs) takes 196 cycles, 2.7 cycles an FPDU,
  and one of 24-byte FPDUs (60 FPDUs) takes 277 to 291 cycles, under 5 cycles an FPDU,
  inside the budget of 8.

The intervals below hold with ``pe_ready`` and ``pl_idle`` high. They were measured in
the MPA unit test and follow from the stage counts.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - Cycles
   * - work order accepted to the first read (framed, fragment, replay)
     - 6
   * - work order accepted to the first pass read of a locate
     - 15, plus 7 for each rejected candidate
   * - first read to the first aligned word in stage F
     - 3
   * - word in stage F to its first entry at ``pe_valid``
     - 3
   * - last event transfer to ``dn_valid``
     - 3 or 4
   * - discard accepted to ``dn_valid``
     - 3
   * - locate without a usable marker accepted to ``dn_valid``
     - 6, plus 7 for each rejected candidate
   * - combine accepted to ``dn_valid``
     - 6 plus the CRC unit's combine time
   * - park of ``w`` buffer words accepted to ``dn_valid``
     - ``w + 6``

``dn_valid`` rises in the cycle after the unit, with its stages empty, sees ``pl_idle``
high. ``wo_ready`` returns in the cycle after the done message is taken.

Soft reset
----------

``srst`` returns the sequencer to idle, empties every stage, the output buffer and the
CRC result queue, and holds ``dn_valid``, ``pe_valid``, ``wo_ready`` and ``sb_re`` low
while it is asserted. An order in progress is lost without a done message. A work order
offered while ``srst`` is asserted is taken in the first cycle after it ends. The slot
tags and the parked bytes are kept. The tracker frees its slots on a core reset and
never replays them, and the next park of a slot overwrites its tag. The CRC unit has no
soft reset, and the first beat of the next pass reloads its register.

CRC unit and SECDED
===================

CRC32c unit
-----------

Each lane has one ``crc32c_unit``. It folds the FPDU stream into a running CRC32c
register, 64 bits a cycle, and multiplies a stored register by ``x^(8n) mod P`` when a
hole closes. The polynomial is 0x1EDC6F41, processed reflected (0x82F63B78), byte 0 of
a beat first and bit 0 of each byte first.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_valid``
     - in
     - 1
     - a beat is present this cycle
   * - ``s_load``
     - in
     - 1
     - with ``s_valid``: the register is set to ``s_seed`` before this beat is folded
   * - ``s_seed``
     - in
     - 32
     - all ones for a new FPDU, a stored register otherwise, zero for a fragment
   * - ``s_data``, ``s_mask``
     - in
     - 64, 8
     - beat bytes (byte 0 in bits 7:0) and their byte mask, set bits contiguous
   * - ``s_crc``
     - out
     - 32
     - register after the beat presented two cycles earlier, held on idle cycles
   * - ``c_req``
     - in
     - 1
     - starts a combine, ignored while ``c_busy``
   * - ``c_crc``, ``c_len``
     - in
     - 32, 17
     - register to advance and the number of zero bytes to advance it by
   * - ``c_busy``
     - out
     - 1
     - from the cycle after ``c_req`` to the cycle before ``c_done``
   * - ``c_done``, ``c_result``
     - out
     - 1, 32
     - one-cycle pulse; ``c_result`` holds until the next request
   * - ``k_en``, ``k_addr``, ``k_data``
     - out, out, in
     - 1, 5, 32
     - read port of the shared table, data one cycle after the address

A beat presented in cycle t is visible on ``s_crc`` from cycle t + 2. Beats of one FPDU
can follow each other every cycle, since stage 2 feeds its own result back. A beat with
``s_load`` set and an empty mask only loads the seed. The register is the pre-inversion
state, and the FPDU's CRC is its complement. After reset the register is all ones.

The CRC field is sent least significant byte of the complemented register first, the
iSCSI convention that RFC 5044, section 4.4, takes over (RFC 3720, appendix B.4: 32
zero bytes give the field bytes aa 36 91 8a, the complement of register 0x756EC955). In
a lane word, packed little-endian, the four CRC bytes therefore read as ``~register``
directly. Folding the field into the register as well leaves the residue 0xB798B438 for
every good FPDU.

The fold works on whole words. In stage 1 the present bytes are masked and shifted up
so that the last one lands in byte 7, and the aligned 64-bit beat is registered.
Leading zero bytes do not change a zero register, so this word folds exactly like the
present bytes alone from a zero seed. In stage 2 the start register (``s_seed`` or the
running value) is shifted down by ``8n`` bits, n being the number of present bytes,
into a 96-bit field above the word. Its low part XORed into the word is the register's
contribution to the first four bytes, and its part that does not reach the word is what
a reflected CRC shifts out unreduced when fewer than four bytes follow. One 64-to-32
XOR matrix then folds the word.

The combine computes ``c_result = c_crc * x^(8 * c_len) mod P``, the register after
``c_len`` zero bytes with no initial value or final inversion. For a prefix register R1
and a later part of n bytes whose register R2 was computed from a zero seed, the
register of the whole is ``combine(R1, n) ^ R2``. The unit multiplies by the table
constant ``x^(8 * 2^k)`` for each set bit k of ``c_len``, one multiplication a cycle: a
table read is issued per set bit, lowest first, its data is registered, and the 32 x 32
carry-less product is reduced by a fixed matrix. ``c_done`` is asserted exactly
``popcount(c_len) + 3`` cycles after the cycle of ``c_req``, or 2 cycles after it when
``c_len`` is zero. A part length of at most 66,040 has at most 16 set bits, so a combine
takes at most 19 cycles. A new request is accepted in
the ``c_done`` cycle.

``crc32c_consts`` holds ``x^(8 * 2^k) mod P`` for k = 0 to 31 as reflected registers,
with two read ports, one per lane. Entries 17 to 31 are not read by a 17-bit length.
It is generated with its contents by ``scripts/gen_crc_consts.py``, which also checks
the constants against a bytewise CRC of zero bytes, and it instances ``mem_rom``.

SECDED
------

``secded_enc`` and ``secded_dec`` implement a Hsiao (144,135) code. The code word is
``{~check[8:0], data[134:0]}``. The check bits are stored inverted, so an all-zero word
gives syndrome 0x1FF, which matches no column, and reads as uncorrectable.

The parity check matrix has odd-weight columns only: the nine unit columns of the check
bits, all 84 weight-3 columns and 51 weight-5 columns. The weight-5 columns are picked
greedily for the smallest largest row weight, which leaves 56 or 57 data bits per row.
``scripts/gen_hsiao.py`` writes both modules and with ``--check`` fails when they are
stale.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Syndrome
     - ``corrected``
     - ``uncorrectable``
     - ``data``
   * - zero
     - 0
     - 0
     - as stored
   * - a data column
     - 1
     - 0
     - that bit flipped
   * - a unit column
     - 1
     - 0
     - as stored (check bit error)
   * - any other
     - 0
     - 1
     - as stored

Every double error gives an even-weight nonzero syndrome and is flagged. Three or more
errors can be miscorrected, as with any SECDED code. The encoder takes 173 LUT4 and the
decoder 524 LUT4 in yosys ``synth_ecp5 -nowidelut``.

Placement
=========

Each lane has its own placement unit (``ddp_place``). It takes the MPA unit's FPDU
events, checks every payload piece against the lane's copy of the STag table or
against the receive-buffer table (section "Host tables"), and writes the bytes of the
pieces that pass into host memory through a write-combining buffer. FPDU end events
pass through it to the lane's completion unit with the fault code of the FPDU attached.
The write path (``place_write``) aligns payload to the destination, forms bursts and
keeps the lane's write tag.

Check pipeline
--------------

A piece header is checked in three cycles. The table read is issued in the cycle after
the header is taken, the entry fields are compared and the tagged offset is subtracted
in the next, and the range compare and destination address follow in the third. The
payload beats of the piece wait behind the header and then move at one beat a cycle.
An FPDU end event whose FPDU has payload needs no table read and leaves in the cycle
after it is taken. An end event of a zero-length FPDU is checked like a piece of
length 0 and leaves a cycle after its check.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycles in the unit, no back-pressure
   * - piece header (read, compare, range)
     - 3
   * - payload beat
     - 1
   * - FPDU end with payload
     - 1
   * - FPDU end of a zero-length FPDU
     - 4

A 24-byte tagged FPDU (header, one beat of 4 bytes, end) therefore takes 5 cycles and a
20-byte FPDU takes 4, inside the lane's budget of 8 cycles an FPDU. The placement unit
test measures 1,000 cycles for 200 back-to-back 24-byte FPDUs at scattered addresses.
Bulk payload enters the write path at 8 bytes a cycle (400 MB/s).

STag check
----------

A tagged piece of ``n`` bytes at tagged offset ``TO`` reads entry ``STag[17:8]`` of the
lane's STag table copy (port A lane reads, port B host writes). The checks run in this
order and the first failure gives the protection fault code:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Failing condition
   * - 1
     - STag bits 31:18 not zero, or ``valid`` clear
   * - 2
     - ``key`` differs from STag bits 7:0
   * - 3
     - ``rw`` clear
   * - 4
     - ``owner`` differs from the piece's connection
   * - 5
     - ``TO < to_base``, or ``TO - to_base + n > length`` (65-bit subtract, no wrap)

A passing piece is written at ``base + (TO - to_base)``, modulo 64 MB. The end event
carries no T bit, so the unit takes an end event as tagged when its opcode is RDMA
Write or Read Response (RFC 5040, section 4.1; see "Open points").

Receive-buffer check
--------------------

The receive-buffer table is one ``mem_tdp`` in ``rq_table``, instanced once for the
subsystem. Port A serves lane 0 and port B lane 1, and each port carries both the
lane's reads and the host writes to the records of the lane's connections. A host write
takes its port for one cycle and the lane read waits. An untagged piece with message
sequence number ``MSN``, offset ``MO`` and ``n`` bytes reads record ``{conn, QN[0]}``
and is checked in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Failing condition
   * - 8
     - QN is neither 0, 1 nor 2 (no read is made)
   * - 6
     - record not valid, or ``msn_limit - MSN`` (32-bit) is 0 or above ``2^ring_log2``
   * - 7
     - ``MO + n > 2^buf_log2`` (33-bit)

A passing piece is written at ``base * 64 + (MSN mod 2^ring_log2) * 2^buf_log2 + MO``.
A Terminate (QN 2) is not placed and is not a fault, and its end event carries
``fe_term``.

Fault records
-------------

Pieces of one FPDU can come in different work orders, and the end event comes with the
order that holds the last CRC byte. A piece that fails therefore leaves a record
``{conn, gen, fpdu_seq, code, position}`` in an 8-entry table. A later failing piece
of the same FPDU replaces the code when it lies earlier in the FPDU (TO, or MO for
untagged), so the FPDU's code is that of its lowest failing piece. The end event looks
its FPDU up, takes the code and frees the record. The completion unit's teardown of a
connection frees its records (``pg_valid``). A fault with every record in use
overwrites the records in turn and counts ``fault_lost``. The overwritten FPDU then
ends without a fault entry although bytes of it were not written.

Pieces that pass are placed even when another piece of the same FPDU fails, and a
piece that passes is never undone by a later table write. An FPDU whose pieces all
passed posts no protection fault, whatever the table holds when its end arrives.

Host table writes
-----------------

The host writes an STag entry into both lanes' copies in the same cycle. A lane never
issues its STag read in a cycle in which the host writes its copy, so the order is
fixed by cycles:

- a piece whose read is issued after the host's write cycle is checked against the new
  entry, on both wrapper forms;
- a piece whose read was issued before it is checked against the old entry and its
  bytes are still written, up to 4 KB of them buffered in the lane;
- only a fence taken after the write shows the host that no byte checked against the
  old entry remains in flight.

An invalidation between two pieces of one FPDU (design review R7) leaves the first
piece placed and the second unwritten, and the FPDU ends with a protection fault of
code 1. The register block writes a receive-buffer record only through the port of the
connection's lane. A write through the other port in the cycle of a read of the same
record is not ordered, and the FPGA form then returns undefined read data.

Write path
----------

The aligner shifts each beat to its destination byte offset and merges it into a
residual 8-byte word. A word whose last byte is filled, or whose bytes spill into the
next word, goes to the burst stage. A piece that starts in another word pushes the
residual out first, early when the piece's address is known before its first beat. A
piece that starts in the residual word (the previous piece ended inside it) is merged
into it, so two FPDUs that meet inside a 32-bit word write it once.

The burst stage appends a word to the open burst when it follows the last word, lies in
the same 2 KB SDRAM row (word address bits 23:9), the burst holds fewer than 64 words
of 8 bytes, and no 32-bit half between them is empty. Otherwise the open burst is
closed and the word starts a new one. Closed bursts are queued as descriptors (start
word address, word count, eight entries) over a data buffer of 512 x 72 (``mem_sdp``,
64 data bits and 8 byte enables), and the drain sends them out as placement write
requests, one 32-bit beat a cycle, the first and last beats trimmed to the halves that
hold bytes. The buffer absorbs a lane pass at 8 bytes a cycle while the drain moves 4,
which is 200 MB/s a lane, above the port's 125 MB/s.

The open burst is closed when a word that does not continue it arrives, on a flush
request from the completion unit (``fl_req``), and when the unit is idle (no event held
and ``pe_valid`` low).

The write tag counts closed bursts modulo 1,024 (``pl_wtag``). Bursts leave the lane in
the order they were closed, so a closed burst with tag ``W`` becomes burst ``W`` of the
crossing's count, and the acknowledge rule of section "Write tag and acknowledge"
applies. A flush closes the open burst and returns the tag of the last closed burst
(``fl_wtag`` with ``fl_ack``). When the unit holds no byte, every byte it has taken is
in a closed burst already, and the flush is acknowledged in the next cycle. Otherwise
the residual word is pushed, the burst is closed, and the acknowledge follows the
close. ``pl_idle`` is high when the unit holds no event, no end
event waits for the completion unit, and no byte is held ahead of a closed burst.

A core soft reset drops the bursts still queued in the lane. The write crossing closes
a burst that the reset cut short with a masked beat (section "Write crossing"), so both
tag counters restart from the count of bursts issued, plus one when a burst was cut.
Only power-on clears them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``pe_*``, ``pb_*``
     -
     - in
     - FPDU events
   * - ``pl_wtag``, ``pl_idle``
     - 10, 1
     - out
     - write tag and idle condition
   * - ``st_we``, ``st_index``, ``st_wdata``
     - 1, 10, 144
     - in
     - host STag write, applied to both lanes at once
   * - ``rq_req``, ``rq_addr``, ``rq_grant``, ``rq_rdata``
     - 1, 11, 1, 72
     - out, out, in, in
     - receive-buffer read: held until granted, data the cycle after the grant
   * - ``fe_*``
     -
     - out
     - FPDU end (section "FPDU end")
   * - ``fl_req``, ``fl_ack``, ``fl_wtag``, ``pg_valid``, ``pg_conn``
     -
     -
     - flush and record purge (section "FPDU end")
   * - ``wr_*``
     -
     - out
     - placement write request
   * - ``wr_ack``
     - 10
     - in
     - acknowledge count from the crossing, binary
   * - ``fault_lost``
     - 16
     - out
     - saturating count of overwritten fault records

``rq_table`` has per lane ``lN_req``, ``lN_addr``, ``lN_grant``, ``lN_rdata`` and the
host write ``hN_we``, ``hN_addr``, ``hN_wdata``.

Completions
===========

Each lane has a completion unit (``cq_post``) and both share the completion queue
(``cq_queue``). The completion unit turns FPDU end events into entries, holds those
beyond the in-order edge in the deferred store until the tracker reports that the edge
has passed them, makes every entry wait until the SDRAM has acknowledged the lane's
writes before it, and posts entries to the queue in order.

The FPDU end events from placement and the tracker's messages each enter the unit
through a one-entry register slice (``reg_slice``) in ``ddp_subsystem``. The unit's
ready depends on the event it is offered, and placement, the tracker and the unit sit
far apart on the die, so without the slices one combinational path ran from placement
through the unit into the tracker. A slice takes a word only while it is empty, so
each stream moves at most one word every two cycles, well above one FPDU event in 8
cycles. Both streams gain the same one cycle of latency when the unit is idle. Under
backpressure each slice holds one word more than before.

A slice acknowledges a word when it takes it, before the unit has served it, and two
rules keep the tracker's view right:

- ``df_free`` leaves out every word held in the slices that will take a deferred entry,
  so the free count that the tracker samples never includes a slot already promised.
- A slice that has just been emptied offers nothing in the next cycle. When the unit
  returns to IDLE after serving an FPDU end, a tracker message already held is
  therefore served before the next FPDU end, so an edge message still comes before the
  end events of the work order that the tracker issued after it.

Entries
-------

An FPDU end makes an entry when its CRC failed, a piece faulted, the FPDU is untagged,
or it is the last Read Response FPDU (L set). The first match gives the type. The other
fields are filled as section "Completion entry" gives. The tracker posts its own
entries (types 5, 6 and 7) complete.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Condition
     - Type
     - Code
     - ``msn`` field
   * - ``fe_crc_ok`` 0 and not pending
     - 3
     - 0
     - ``fpdu_seq``
   * - a piece faulted
     - 4
     - fault
     - ``fpdu_seq``
   * - untagged
     - 1
     - 1 for QN 2
     - MSN
   * - Read Response with L set
     - 2
     - 0
     - 0

Store, lists and acknowledge wait
---------------------------------

Every entry, at the edge or beyond it, is written once into a slot of the lane's
store and stays in that slot until it is posted or dropped. The store has 96 slots in
two ``mem_sdp`` memories that are always read together at the same address. The entry
memory (128 x 176) is written only when a slot is taken. The link memory (128 x 36)
holds the fields that the lists change and is rewritten in place.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Memory
     - Bits
     - Field
   * - entry
     - 143:0
     - the entry
   * - entry
     - 175:144
     - ``end_seq``
   * - link
     - 17:0
     - ``end_seq - fpdu_seq``, enough for the largest FPDU with its markers
   * - link
     - 25:18
     - ``gen``
   * - link
     - 26
     - ``post_ok``, 1 for every entry that is not a pending end
   * - link
     - 27
     - CRC bad, set by a bad verdict
   * - link
     - 28
     - ``pend``, cleared by the verdict
   * - link
     - 35:29
     - next slot of the connection's list

An entry whose ``pend``, CRC bad and ``post_ok`` bits are all clear is void and is
dropped when the edge passes it. Only a good verdict for an FPDU that makes no entry
when good leaves an entry so.

The deferred entries of one connection form a list sorted by ``end_seq`` and linked
through the next-slot field. The list table (``mem_sdp``, 1024 x 26, one word per
connection) holds the list's head slot (13:7), tail slot (6:0) and epoch (25:14). A
list exists only while its epoch equals the unit's epoch register, and epoch 0 marks an
empty list. The table is read in the cycle in which an operation starts and written at
most once, in its last cycle. In the other cycles the table scrub of section "Resets and
limits" may use it.

After a reset, free slots are handed out by a counter in number order. Once all 96
have been used, they come from the free list (``mem_sdp``, 128 x 7), a FIFO to which
posted and dropped entries return their slots. A walk that drops entries has the free
list's write port first, and a posted slot waits in a register for it. At most 64
deferred entries, 16 ring entries and that one waiting slot hold slots at once, 81 of
the 96, so a slot is always free when an entry needs one.

The acknowledge-wait ring is a 16-entry register file of slot and write tag.

- An entry at the edge flushes the placement write path, takes the returned tag ``W``,
  is written into a free slot and enters the ring. It waits while the ring is full,
  and that stalls the lane.
- An entry beyond the edge, and every pending end (``fe_crc_pend``), is written into a
  free slot and linked into its connection's list. The first entry of a list only
  writes the table. Otherwise the tail's link word is read, and an entry at or after
  the tail is appended by rewriting the tail's next slot. An earlier entry walks the
  list from its head at one cycle an entry. The walk reads the next word before its
  compare is known, which keeps the compare off the read address path.
- The ring head is posted when the acknowledge count has reached its ``W``. Reading the
  slot and offering the entry takes 3 cycles, so a lane posts at most one entry every
  3 cycles.

A pending end is stored with the entry that a good CRC would post, and the tracker's
verdict (``tk_op`` 1) walks the connection's list to the first pending entry and
rewrites its link word. A good verdict posts that entry, or nothing when the FPDU makes
no entry when good. A bad verdict turns it into type 3 with ``msn = fpdu_seq``. An
entry whose verdict has not come when the edge passes it posts as type 3. The rules
never let that happen, because the combine settles the verdict before the edge takes
the fragment island. The type 3 form is made when the entry is posted, from the flags
and the two sequence fields of its slot.

When the tracker reports an edge move of connection ``c`` to ``e``, the unit walks
``c``'s list from the head. Each entry with ``end_seq`` at or before ``e`` leaves the
list. It enters the ring when its generation equals the message's and it is not void,
and its slot is freed otherwise. The first entry that enters the ring flushes the write
path for its tag, and the later ones of the same move reuse it. The walk stops at the
first entry after ``e``, which becomes the list head. A beyond entry that finds 64
deferred entries in the store is lost and counted in ``defer_lost``, which the
tracker's budget (``wo_fpdu_max``) is meant to prevent. A discard (``tk_op`` 2) walks
the list and frees every slot.

The operations take the cycles below, counted from the first cycle in which the
request is offered to its handshake, both included, when neither the store nor the
ring is full. ``F`` is the flush handshake, from ``fl_req`` rising to ``fl_ack``
inclusive, 2 cycles when the write path holds no byte.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Operation
     - Cycles
   * - FPDU end that makes no entry, or an unknown ``tk_op``
     - 1
   * - entry at the edge (FPDU end or post message)
     - 1 + ``F``
   * - deferred entry: first of its list, or lost to a full store
     - 2
   * - deferred entry after the tail
     - 3
   * - deferred entry that becomes the head
     - 4
   * - deferred entry in front of the ``k``-th entry, ``k`` at least 2
     - 5 + ``k``
   * - edge, verdict or discard of a connection without a list
     - 2
   * - edge that releases ``n`` entries
     - 2 + ``n``, 1 more when an entry stays, ``F`` + 1 more when one is kept
   * - verdict settling the ``j``-th entry, or ``j`` entries and none pending
     - 2 + ``j``
   * - discard of ``n`` entries
     - 2 + ``n``
   * - fence
     - 1 + ``F``

A request offered in a cycle in which the table scrub clears a word starts one cycle
later, which happens at most once for each list that a soft reset left behind.

An FPDU end therefore takes 3 cycles when it is appended to its list and 6 at the
edge with an empty write path, within the 8 cycles a lane has for each FPDU. An end
that lands behind the head and in front of later entries of its connection, as when a
lower island gains FPDUs after a higher one, walks the list and takes more than 8
cycles from the fourth entry on.

The unit serves one FPDU end or one tracker message at a time, and an FPDU end waiting
at the same time goes first. It relies on this ordering by the tracker:

- a message caused by an order is sent after the order's done message, which the MPA
  unit sends only with ``pl_idle`` high, so every end event of the order has been
  served first;
- an edge message is acknowledged before the tracker issues the next work order of the
  lane, because later end events at the edge would otherwise overtake the entries
  that the edge releases;
- a destroy is acknowledged to the host only after its discard message is.

Fence
-----

The fence register of a lane tells the host that every segment that entered the lane
before the fence request has been placed and acknowledged. The request reaches the
completion unit in order with the lane's segments, after every earlier work order has
returned its done message. The unit flushes the write path, records the returned tag
and the ring position, and keeps ``fence_busy`` high until the acknowledge count has
reached the tag and every ring entry ahead of the fence has been posted. A second
fence message while one is pending moves the mark to the newer one, which the fence
sequencer below never sends. Bytes held in a parking slot are not placed until their
hole closes, so the fence does not wait for them, and deferred entries stay deferred.

A write of the FENCE register starts the lane's fence in the subsystem's fence
sequencer, which runs one fence at a time:

- it sends a fence command (op 5) into the lane's tracker, in order with the segments,
  and holds the host's table commands for that lane meanwhile;
- when the tracker reports the fence done (its pipeline is empty), it sends the fence
  message (``tk_op`` 5) to the completion unit in a cycle in which the tracker sends
  none;
- it then waits until the unit's ``fence_busy`` has risen and fallen, and host table
  commands run meanwhile.

The register block reads the sequencer's busy flag, which is high from the cycle after
the request to the end of that wait. A request that arrives while the sequencer is busy
is kept in a pending bit and starts when the sequencer is idle again, and requests
while one is pending join it, so the FENCE bit never reads 0 for a request whose fence
has not run. The tracker takes a new item while the previous one runs, so a host
command can finish after the fence command has been sent. The sequencer keeps a flag
for a host command in the tracker, gives the first done to that command and takes the
next as the fence's, and passes no fence done to the command registers.

Completion queue
----------------

The queue is 512 x 144 (``mem_sdp``) with its pointers in flip-flops. Only power-on or
the host's clear command resets the pointers, the overflow flag and the lost count. A
core soft reset leaves them and the contents alone.

The two lanes' posts are arbitrated round robin, one post a cycle, so a lane waits at
most one cycle. A post into a full queue is taken, dropped and counted: ``lost`` goes
up by one (saturating at 2^32 - 1) and ``overflow`` is set. The host drain port reads by
offset from the oldest entry and removes entries by count.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``p0_*``, ``p1_*``
     - 1, 1, 144
     - in, out, in
     - lane posts, valid, ready and entry
   * - ``dr_count``
     - 10
     - out
     - entries held, 0 to 512
   * - ``dr_rd_en``, ``dr_rd_index``
     - 1, 9
     - in
     - read the entry at this offset from the oldest
   * - ``dr_rd_data``
     - 144
     - out
     - the entry, one cycle after ``dr_rd_en``, held until the next read
   * - ``dr_advance``, ``dr_advance_n``
     - 1, 10
     - in
     - remove this many of the oldest entries, clipped to ``dr_count``
   * - ``clear``
     - 1
     - in
     - host command: empty the queue, clear ``overflow`` and ``lost``
   * - ``overflow``, ``lost``
     - 1, 32
     - out
     - overflow flag and lost-entry count
   * - ``posted``
     - 1
     - out
     - an entry is written this cycle (trace and latency taps)

A post and a drain in the same cycle both take effect. The post is judged against the
count at the start of the cycle, so a post into a full queue is lost even when the host
removes entries in that cycle. The new entry is counted from the next cycle, and a read
of offsets below ``dr_count`` never meets the slot being written.

Resets and limits
-----------------

A core soft reset empties the deferred store, the ring and the fence, and the placement
unit drops its fault records, its events and the bursts it has not yet issued. The
completion queue, the write tag counters and the table contents are kept. Entries that
were waiting in the store or the ring are lost with the reset, and the reset epoch then
puts the affected connections in error (design review R8).

The completion unit empties its lists by moving its list epoch on, in the first cycle
after ``srst`` falls, and its slot counter, free list and ring pointers restart. The
epoch runs from 1 to 4,095 and then starts again at 1, so the table words that lists
wrote in an epoch must be gone before that epoch is entered again. A scrub removes them
in the background:

- The scrub reads one table word in every cycle in which no operation uses the table:
  in IDLE with nothing offered, in ``Q_PUSH`` and ``Q_FENCE`` (entries at the edge and
  fences, which do not use the table), in ``Q_EPOCH`` and while ``srst`` is high. In the
  next cycle it writes epoch 0 into the word when the word's epoch is neither 0 nor the
  current one. A lap is the reads of words 0 to 1,023 in order.
- An operation reads its word in its last IDLE cycle and writes it at most once, in its
  last cycle, and the scrub does not read in between. Every state in which the scrub
  reads is followed by one in which no operation writes the table, so no operation
  changes a word between the scrub's read and its write. One address register serves
  the write port for both. A request offered in the cycle of a scrub write starts one
  cycle later, because its own read of the table may meet that write.
- ``lap_epoch`` holds the epoch in which the running lap began and ``done_epoch`` the
  one in which the last finished lap began. ``Q_EPOCH`` enters the next epoch ``e``
  only when ``e`` differs from ``done_epoch``. Otherwise it waits, and when the running
  lap also began in ``e``, it starts a new lap at word 0.

A word of an older use of ``e`` is never taken as live. The epochs current since the
last finished lap began run from ``done_epoch`` up to the current one, and since the
unit does not enter ``done_epoch`` again, there are at most 4,095 of them and each
appears once. If ``e`` is not ``done_epoch``, it has not been current since that lap
began. Its words were all written before the lap, the lap judged each of them against
another epoch and cleared it, and no word of ``e`` can be written while ``e`` is not
current. So when ``e`` is entered, every word that carries it belongs to a list made in
it. A new lap takes over ``done_epoch`` only when it finishes, and it began later, so
the argument carries over.

A soft reset would make the unit wait only when no whole lap fitted between it and the
4,094th soft reset before it, that is when fewer than 2,048 scrub cycles lay between
the two. Every soft reset lasts at least one cycle and the scrub reads a word in each
cycle of it, so 4,094 resets bring at least 4,094 scrub cycles, and the wait cannot
happen (design review R30).

A request offered in the first cycle after a reset takes the cycles of the table above
and at most 2 more (``Q_EPOCH`` and one scrub write), 4 for a deferred entry that starts
its list, however many resets came before. The cq unit test ``reset_first_cycle``
checks this after each of fifteen resets 300 cycles apart, and ``packed_resets`` after
each of 4,095 resets of one cycle in a row, so that the epoch comes round to the one in
which a list was made and that list must be gone.

After a power-on reset the epoch register holds 4,095, ``done_epoch`` is 1 and the unit
waits in ``Q_EPOCH``. Until the first epoch is entered the scrub clears every word
whatever it holds, because the contents of the memory are undefined at power-on. The
first lap ends after 1,024 cycles and epoch 1 is entered, so the unit takes nothing for
1,025 cycles (20.5 µs) after ``rst_n`` is released. Nothing is lost if traffic arrives
earlier, because the lane waits as for any other stall.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Limit
     - Value
     - When reached
   * - deferred entries per lane
     - 64
     - entry lost, ``defer_lost``
   * - acknowledge-wait ring per lane
     - 16
     - the lane stalls
   * - fault records per lane
     - 8
     - oldest overwritten, ``fault_lost``
   * - bursts closed and not acknowledged
     - 500
     - the write path stalls
   * - completion queue
     - 512
     - entry lost, ``lost`` and ``overflow``

Host tables
===========

The lookup tables are given in section "Connection lookup" and the connection state in
section "Connection state layout". The host writes the two placement tables below
through the register block's table commands.

STag table
----------

Each lane has its own copy of the STag table, 1024 x 144, written by the host into
both copies with one command. An STag's index is bits 17:8 and its key bits 7:0. An
STag with any of bits 31:18 set is invalid. The checks are those of section "STag
check".

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - region is valid
   * - 8:1
     - ``key``
     - STag key that must match bits 7:0
   * - 9
     - ``rw``
     - remote write allowed (RDMA Write and Read Response)
   * - 19:10
     - ``owner``
     - connection that may use the STag
   * - 45:20
     - ``base``
     - host memory byte address of the region's first byte
   * - 77:46
     - ``length``
     - region length in bytes
   * - 141:78
     - ``to_base``
     - tagged offset of the region's first byte
   * - 143:142
     - spare
     - zero

Receive-buffer table
--------------------

Untagged messages are placed into receive buffers that the host posts per connection
and queue. The table holds one 72-bit record for each connection and QN 0 (Send) and
QN 1 (Read Request), 2048 records, addressed ``{conn, QN[0]}``, shared by both lanes on
the two ports of one true dual-port memory. Only bits 61:0 are stored (2048 x 62), and
bits 71:62 read as 0. A connection's records are written only through its owning
lane's port. The checks are those of section "Receive-buffer check". The host posts
buffers by advancing ``msn_limit``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - the queue is set up
   * - 20:1
     - ``base``
     - byte address bits 25:6 of buffer 0
   * - 25:21
     - ``buf_log2``
     - buffer size is ``2^buf_log2`` bytes, 6 to 20
   * - 29:26
     - ``ring_log2``
     - the ring holds ``2^ring_log2`` buffers
   * - 61:30
     - ``msn_limit``
     - first MSN that is not posted
   * - 71:62
     - spare
     - not stored

SDRAM controller
================

Host memory is 64 MB of SDR SDRAM on a 32-bit bus, two x16 parts side by side, run from
the 125 MHz ``sdram`` clock. Three modules make up the path from the lanes to the pins:

- ``wr_cross`` (one per lane, subsystem RTL) carries the lane's placement write beats
  from the core clock into the sdram clock and returns the write acknowledge.
- ``wr_head`` (one per lane, shell, inside ``wr_arbiter``) holds the head of the lane's
  queue beside the controller.
- ``wr_arbiter`` (shell) turns the lanes' bursts and the host's memory requests into
  jobs, lanes in round robin above the host.
- ``sdram_ctrl`` (shell) initializes and refreshes the SDRAM and turns jobs into
  commands, with bank look-ahead and auto-precharge. Its pins are registered in the I/O
  cells and its clock leaves through an ``ODDRX1F``.

A word address is 24 bits (byte address bits 25:2) and maps to the SDRAM as row, bank
and column, so that 2 KB blocks in order fall into banks 0, 1, 2, 3 in turn.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Word address bits
     - SDRAM
     - Note
   * - 23:11
     - row A12-A0
     - 8,192 rows
   * - 10:9
     - bank BA1-BA0
     -
   * - 8:0
     - column A8-A0
     - 512 words of 4 bytes in a row

Part and timing
---------------

We designed for the Micron MT48LC16M16A2 (256 Mb, 4 M x 16 x 4 banks). The cycle counts
below meet the -6A, -7E and -75 speed grades at 125 MHz with CAS latency 3, so any of
the three can be fitted. The figures in ns are those of the -75 column of the part's
data sheet (Electrical Characteristics and Recommended AC Operating Conditions), the
slowest of the three. The board part is not chosen yet, so the choice is an assumption.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Parameter
     - Part (-75)
     - Cycles
     - Controller parameter and rule
   * - tRCD
     - 20 ns
     - 3
     - ``T_RCD``
   * - tRP
     - 20 ns
     - 3
     - ``T_RP``
   * - tRAS
     - 44 ns
     - 6
     - ``T_RAS``. An auto precharge is taken to start tWR after its WRITE (one cycle
       after its READ), and that start must be at least tRAS after the ACTIVE.
   * - tRC
     - 66 ns
     - 9
     - ``T_RC``
   * - tRRD
     - 15 ns
     - 2
     - ``T_RRD``
   * - tWR
     - 1 clock + 7.5 ns with auto precharge, 15 ns otherwise
     - 2
     - ``T_WR``
   * - tRFC
     - 66 ns
     - 9
     - ``T_RFC``
   * - tMRD
     - 2 clocks
     - 2
     - ``T_MRD``
   * - refresh
     - 8,192 rows in 64 ms (7.8125 µs)
     - 960
     - ``T_REFI``, one refresh owed every 7.68 µs
   * - power-up wait
     - 100 µs
     - 12,500
     - ``T_POWERUP``
   * - CAS latency
     - 3 (tCK(3) 7.5 ns)
     - 3
     - ``CL``

The mode register is written with burst length 1, sequential bursts, CAS latency 3 and
programmed-length writes (A12-A0 = 0x030, BA = 0). Every READ and WRITE therefore moves
one word, and a burst of the controller is a run of column commands in one row.

Commands
--------

The controller holds a current job and a next job. A job is a run of words in one row:
a placement burst, the rest of a burst after a soft reset, or a host chunk. Each cycle
it issues one command, in this order of preference:

1. an initialization command, when the sequence below is running;
2. ACTIVE for the current job, when its bank is free;
3. ACTIVE for the next job, when its bank differs from the current job's and is free;
4. READ or WRITE of the current job's next word, once tRCD has passed;
5. AUTO REFRESH, when a refresh is owed and both jobs are done.

Putting the next job's ACTIVE ahead of the current job's column commands costs one
cycle in the burst and hides tRCD. The last word of a job is written or read with
auto-precharge, unless the next job opens the same row, in which case the row passes to
it open. A job's bank is free once tRC has passed since its last ACTIVE and tRP since
its last precharge began.

Each bank keeps its timers and the flags derived from them in registers. The choice
above does not select a bank's flags by the job's bank. Each job carries copies of the
flags of its own bank (free for ACTIVE, tRCD passed, auto-precharge allowed for its
direction), loaded when the job is taken or moves up and updated by the commands of the
same cycle, and a registered flag tells whether a next job can be taken. In simulation
the controller compares every copy with the bank flag it stands for in every cycle and
stops the run on a difference, so every unit and top-level test checks them.

After power-on the controller waits 100 µs with CKE high and NOPs, then issues
PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER. Refreshes then fall due every
960 cycles, also through an sdram soft reset (section "Resets"). The timer keeps
running while a refresh waits, and up to seven can be owed, so the rate holds on
average. Every AUTO REFRESH pays one that is owed, those of the initialization
included. While one is owed no new job is taken, the two jobs in hand finish, and the
refresh follows. A job is at most one row (512 words), so a refresh waits at most about
1,040 cycles.

A READ to WRITE change needs CL + 2 = 5 cycles between the commands, so that the SDRAM
has released DQ before the FPGA drives it (see "SDRAM I/O timing budget"). WRITE to
READ needs no gap. DQM is driven only with WRITE (the inverted byte enables). It is low
otherwise, so it never masks read data. Read data is captured in the DQ input registers
at the fourth edge after the READ left its output register (``CAPTURE`` = CL + 1) and
returned one register later, twelve cycles after the controller chose the READ.

Write data is not held in registers while a WRITE waits. Its source reads it from block
RAM when the WRITE has been chosen, so it reaches the controller five cycles after the
command register. Two of the five are landing registers, one for the take at the
crossing and one for the data in ``wr_head``, because a crossing can be placed far from
the controller. Every command, with its bank and address, passes five more registers
(``DELAY``) on its way to the I/O cells, so that data and command leave together. All
commands are delayed alike, so the spacing chosen above, and the bus turnaround, hold
at the pins.

Write crossing
--------------

Each lane has a ``wr_cross``, a FIFO of 512 beats with its write port on the core clock
and its read port on the sdram clock. A beat is stored in two ``mem_sdp`` of 512 words,
one for the last flag and column (10 bits) and one for the data and byte enables (36
bits). A third ``mem_sdp`` of 512 x 15 holds the bank and row of each burst, written with
the burst's last beat at the count of bursts written. All beats of a burst share them, so
the beats themselves carry only their column. Four Gray counters cross, each through one
``sync_bit`` per bit:

- the write pointer (core to sdram), one step per written beat;
- the count of bursts written (core to sdram), one step per last beat;
- the commit pointer (sdram to core), one step per issued beat, for the full test;
- the count of bursts issued (sdram to core), the write acknowledge.

On the sdram side, columns and last flags are fetched as soon as they have crossed, and
burst starts once their burst has crossed whole. Each is registered after the block RAM
and sent to the lane's head queues in ``wr_head`` (below), while the crossing holds a
credit for it. A burst is offered as a job only when its start is in the head, so a
WRITE stream never waits on the core clock.

Data and byte enables are read from block RAM at the commit pointer when the take has
landed in the crossing's own register, one cycle after the controller's take, and held
in a register for one cycle. That register is zero in every other cycle, so the arbiter
merges its three sources with an OR after the landing register in ``wr_head``.

A beat leaves the FIFO only when its WRITE has been chosen and placed in the command
register, which an sdram soft reset does not clear, so the WRITE reaches the pins. The
commit pointer and the issued count move two cycles later, when the take has landed,
and only power-on clears them. A soft reset of the sdram domain empties the head queues,
restores the crossing's credits and rewinds its fetch pointers to the commit pointer and
the issued count, so every beat not yet issued is issued after the reset, including
those that were waiting in the head queues.

A core soft reset can cut a burst short, which would leave the FIFO with beats that the
next burst would be taken to continue. While the core soft reset is asserted,
``wr_cross`` closes such a burst with one extra beat (the last beat's address, byte
enables 0, ``wr_last`` 1). The close counts as a burst, so the lane takes its write tag
from ``wr_tag``, which only power-on clears.

The issued count is copied through three registers before it crosses (``LAUNCH`` = 4
cycles in all), so the acknowledge count moves at the edge that launches the burst's
last WRITE from its I/O register, and the SDRAM samples the WRITE within 8 ns of it. The
count reaches the core side through two core flip-flops, at least 20 ns later, so a
burst counted in ``wr_ack`` is in the SDRAM. The SDRAM unit test checks the launch edge
exactly, against the commands seen at the controller's pins.

The burst rule of the write request (section "Placement write request") is checked in
simulation at the crossing's write side. A beat accepted inside a burst must have the
word address of the beat before it plus one, in the same row, and any other ends the
run with an error. The check is live in every unit and top-level test that builds
``wr_cross``, and the SDRAM unit test ``planted_burst`` passes only when a burst with a
skipped word makes it fire.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port (``wr_cross``)
     - Width
     - Clock
     - Meaning
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - core
     - beat handshake. ``wr_ready`` is low while the FIFO is full, while the core soft
       reset is asserted and until a cut burst has been closed.
   * - ``wr_addr``, ``wr_data``, ``wr_be``, ``wr_last``
     - 24, 32, 4, 1
     - core
     - placement write request beat
   * - ``wr_tag``
     - 10
     - core
     - bursts written, closes included, binary. The tag of a burst is the value after
       its last beat.
   * - ``wr_ack``
     - 10
     - core
     - bursts issued to the SDRAM, binary, from the Gray count
   * - ``beat_valid``, ``beat_entry``
     - 1, 10
     - sdram
     - a queued beat for the beat head queue: last flag in bit 9, column in bits 8:0.
       Both come from registers and are sent only against a credit.
   * - ``burst_valid``, ``burst_start``
     - 1, 15
     - sdram
     - the bank and row of a burst that has crossed whole, for the burst head queue,
       from registers and against a credit
   * - ``take_data``, ``take_be``
     - 32, 4
     - sdram
     - data and byte enables of the beat taken three cycles before, zero otherwise
   * - ``take``, ``take_last``
     - 1, 1
     - sdram
     - the head beat was issued in the previous cycle, and it was the last of its
       burst. ``take`` returns a beat credit and ``take_last`` a burst credit. Both
       come from the controller's per-lane registers (``lane_take``,
       ``lane_take_last``), which drive nothing else.

Head queues
-----------

``wr_head`` keeps the head of one lane's queue beside the controller. A crossing is
placed beside its lane, which can be far from the controller at the SDRAM pins (in the
routed full design of 285a0b3, seed 1, lane 1's crossing lay 66 rows from it, see
design review R59). Every signal that comes from a crossing therefore ends at a landing
register in ``wr_head`` with no logic in front of it, and every signal that goes back
ends at a landing register in the crossing. The route between the two may then take a
whole sdram cycle, and the queues, flags and job choice that the controller reads start
from registers beside it.

``wr_head`` holds a beat queue of 8 entries (last flag and column) and a burst queue of
4 entries (bank and row), each filled from its landing register and counted one-hot,
because the entry enables and the next-cycle flags depend on the take and must stay a
gate or two deep. It offers the arbiter and the controller the same view as a queue
inside the crossing would: the first two beats with their next-cycle valid and last
flags, the bank and row of the first two bursts, and the count of whole bursts held
(0, 1 or 2 for two or more). The controller reads the first two beats, and the arbiter
the first two burst starts, the second for the bank look-ahead.

The crossing sends an entry only while it holds a credit for it, 8 for beats and 4 for
bursts, and every take returns one. A beat that the controller uses in cycle c is
taken from the head queue at the end of c+1, the take lands in the crossing in c+2,
and the freed credit allows a fetch in c+3. The fetched entry is read from block RAM in
c+4, sent in c+5 and landed in c+6, and is in the queue from c+7. A stream of one beat a
cycle therefore needs the six entries of that loop and the two that the controller
reads, eight in all. With six beat entries the 256-word bulk test took 300 cycles a
burst against 258.5. Burst starts go round the same loop. A scattered one-word write
takes about 5 cycles, so besides the two starts that the arbiter reads about two are on
their way, and four entries keep the scattered figures of section "SDRAM throughput".

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port (``wr_head``)
     - Width
     - Meaning
   * - ``beat_valid``, ``beat_entry``, ``burst_valid``, ``burst_start``, ``data``,
       ``be``
     - 1, 10, 1, 15, 32, 4
     - from the crossing's ports of the same meaning, each into a landing register
   * - ``head_valid``, ``head_addr``, ``second_addr``
     - 1, 24, 24
     - the first two beats, with their columns in bits 8:0. ``head_addr`` bits 23:9
       are the bank and row of the head burst. ``second_addr`` bits 23:9 are not used.
   * - ``view_next``
     - 4
     - valid and last flags of the first two beats for the next cycle
   * - ``head_data``, ``head_be``
     - 32, 4
     - data and byte enables of the beat taken four cycles before, zero otherwise
   * - ``next_valid``, ``next_addr``
     - 1, 24
     - the burst after the head burst has crossed whole, and its bank and row in bits
       23:9 (bits 8:0 zero)
   * - ``whole``
     - 2
     - burst starts held, 0, 1 or 2 for two or more
   * - ``take``, ``take_last``
     - 1, 1
     - the head beat was issued in the previous cycle, decoded from the controller's
       ``beat_take`` and ``take_src``, and the controller's last flag of it

The head queues hold copies. An entry leaves the crossing only when the take of its
WRITE lands there, and the take of every chosen WRITE is sent, also when an sdram soft
reset follows in the next cycle. The soft reset empties the head queues and restores
the crossing's credits, and the crossing rewinds its fetch pointers, so the contents of
the head queues count as still queued and are fetched again after the reset (design
review R10). This needs the soft reset to outlast the round trip of the loop above, six
cycles, and ``rst_sync`` holds it for at least 17.

Two checks in ``wr_head`` end a simulation run with an error: a push into a full head
queue or a take from an empty one, which a wrong credit count gives, and a take whose
last flag from the controller differs from the head entry's, after which the crossing
and ``wr_head`` would count bursts differently. With the crossing given 9 beat
credits in a scratch copy, the SDRAM unit test ``bulk`` stopped with ``push into a full
queue``, and with the controller's last flag tied to 0 for lane 0 ``random`` stopped
with the take error.

Arbiter
-------

``wr_arbiter`` offers the controller one job at a time. A lane's job starts at the head
of its queue when none of its jobs is with the controller, and at the start of its
second queued burst when one is, so consecutive bursts of one lane overlap too. Lanes
alternate when both have a job. A host chunk goes first when no lane had a job in the
previous cycle or when four lane jobs (``HOST_AGE``) have passed it while it waited. A
host chunk is at most 16 words (``HOST_CHUNK``) and never crosses a row, so placement
waits for at most one chunk, and the host waits for at most four lane jobs per chunk.

The choice is registered and offered in the following cycle, so the controller accepts
a job from registers alone. After a grant the offer is withdrawn for one cycle and
chosen again, because the grant changes the state it was chosen from. A lane's offer of
its second burst stays right when its current job ends meanwhile, because that burst
then moves to the head. A host offer is masked while ``host_req`` is low, so a withdrawn
request gets no further chunk. The controller compares a job taken beside a running one
with the running job's row at once, so a lane's next burst in the same row is matched in
time for the row hand-over. With a single lane writing 16-word bursts through one row,
the offer of the next burst is accepted in the cycle before the current burst's last
WRITE, which is just in time and leaves no margin.

The chunk length is computed in two registered steps from the address and the words
left, and a chunk is offered only once it follows both. The controller refuses new jobs
from the cycle in which a refresh falls due, and takes the first job after a refresh one
cycle late, which keeps the refresh count out of its accept path.

Host port
---------

The USB bridge reaches the SDRAM through the host port of ``wr_arbiter``, whose request
side runs on the usb clock. A request reads or writes 1 to 256 consecutive words.
``wr_arbiter`` holds a 256-word write buffer and a 256-word read buffer (two
``mem_sdp``), and the request crosses by a four-phase handshake with held fields. Like
the lanes' data, a host word is read from the write buffer when its WRITE has been
chosen, so host WRITEs never wait for data.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port (usb clock)
     - Width
     - Dir
     - Meaning
   * - ``host_wbuf_we``, ``host_wbuf_addr``, ``host_wbuf_data``
     - 1, 8, 32
     - in
     - write buffer, word ``n`` of a write request at address ``n``
   * - ``host_req``
     - 1
     - in
     - request, raised with the fields below held
   * - ``host_write``, ``host_addr``, ``host_count``
     - 1, 24, 8
     - in
     - write or read, first word address, words minus one
   * - ``host_ack``
     - 1
     - out
     - request done, synchronized to usb
   * - ``host_busy``
     - 1
     - out
     - the SDRAM side is serving a request and using the buffers, synchronized
   * - ``host_rbuf_addr``, ``host_rbuf_data``
     - 8, 32
     - in, out
     - read buffer, word ``n`` at address ``n``, data one usb cycle after the address

The requester follows these rules:

1. For a write, fill the write buffer before raising ``host_req``.
2. Raise ``host_req`` only while ``host_ack`` and ``host_busy`` are low. Hold the
   fields and the write buffer from then until ``host_ack`` is high.
3. ``host_ack`` high means that every word of a write has been chosen for the SDRAM, so
   any later read returns it, or that the read buffer holds every word of a read. The
   acknowledge register rises two sdram cycles before the last WRITE leaves its I/O
   register, and the usb synchronizer adds at least two usb cycles, so ``host_ack`` is
   seen after that WRITE has been launched.
4. Lower ``host_req`` after ``host_ack``. The read buffer keeps its words until the next
   request is raised.
5. A request may be withdrawn by lowering ``host_req`` before ``host_ack``, for example
   after a timeout. The SDRAM side then hands out no further chunk, finishes the one it
   has started and ends without an acknowledge. A withdrawn write leaves any prefix of
   its words written. The buffers may be touched again once ``host_busy`` is low.

An sdram soft reset in the middle of a request restarts it from its first word after
the reset, with the request still raised. Writing a word twice with the same data is
harmless, and a read fills the buffer again before its acknowledge. Only power-on
clears the acknowledge register, so no request is acknowledged twice. While the sdram
domain is in reset, requests wait.

Pins
----

``sdram_ctrl`` drives the SDRAM pins directly from registers marked ``syn_useioff``,
which nextpnr-ecp5 packs into the I/O cells. DQ passes through ``BB`` cells
instantiated in ``sdram_ctrl``. Their tristate input ``T`` (1 releases the pad) comes
straight from a register, one for each bit: an I/O cell cannot share its tristate
register with another pin, and nextpnr does not pack a register that reaches an
inferred tristate through the inverter it inserts. The output, tristate and input
registers of one DQ cell share clock and reset, which packing requires. ``CLK`` leaves
through an ``ODDRX1F`` clocked by ``sdram_out`` (D0 = 1, D1 = 0), so the forwarded clock
sees the same output path as the data. Command outputs are preset to the inhibit
command, and CKE is cleared and DQ released while ``rst_n`` is low.
``scripts/ooc/sdram_ooc.sh`` places ``sdram_ctrl`` with the SDRAM balls of
``constr/top.lpf`` and fails unless all 57 pins use their I/O logic.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port (``sdram_ctrl``)
     - Width
     - Meaning
   * - ``clk``, ``clk_out``
     - 1, 1
     - ``sdram`` and ``sdram_out``
   * - ``rst_n``, ``srst``
     - 1, 1
     - power-on and soft reset of the sdram domain
   * - ``ready``
     - 1
     - initialization done (STATUS bit 5 after a synchronizer)
   * - ``sdram_clk``, ``sdram_cke``
     - 1, 1
     - forwarded clock, clock enable
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 1 each
     - command
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - 2, 13, 4
     - bank, address, byte masks (DQM3 for DQ31-24)
   * - ``sdram_dq``
     - 32
     - data, inout

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - power-on
     - everything, followed by the full initialization with the 100 µs wait
   * - sdram soft
     - jobs, head queues, the crossings' credits and host progress are cleared.
       Crossing pointers, the acknowledge counts, the host acknowledge, the output
       registers, the bank timers, the refresh timer and the refreshes owed are kept, and
       commands already chosen reach the pins. During the reset, PRECHARGE ALL is
       issued once tRAS and tWR of those commands have passed, which closes any open
       row, and then every refresh that falls due, one every 960 cycles as in
       operation. When the reset
       ends, two AUTO REFRESH and LOAD MODE REGISTER follow at once, then work resumes
       where the commit pointers stand. Refresh never stops, so the contents are kept
       however long the reset is held.
   * - core soft
     - ``wr_ready`` is low and a cut burst is closed as described above
   * - usb soft
     - the request synchronizers on the usb side. A request left raised is served.

SDRAM I/O timing budget
-----------------------

All SDRAM signals leave and enter through I/O registers, so the budget depends only on
pad delays, the board and the ``sdram_out`` phase, not on routing. Both clocks come from
PLL 1, ``sdram_out`` lagging ``sdram`` by ``OUT_SHIFT`` x 0.2 ns. The forwarded clock and
the commands leave through the same kind of output register and buffer, so a write sees
only their difference. A read sees the whole round trip. The figures for the FPGA and
the board are assumed: we did not find the ECP5 pin-to-pin figures (tCO, input setup
and hold for LVCMOS33) in any source we could search, and the board is not laid out.

.. list-table::
   :header-rows: 1
   :widths: 52 10 10 28

   * - Figure
     - Min (ns)
     - Max (ns)
     - Source
   * - I/O register clock to pad, LVCMOS33, 8 mA, fast slew (``t_out``)
     - 2.5
     - 4.0
     - assumed
   * - skew between outputs of banks 2 and 3 at one corner
     -
     - 0.4
     - assumed
   * - pad to input register (``t_in``)
     - 0.5
     - 1.0
     - assumed
   * - input register setup and hold at the I/O cell
     - 0.4
     - 0.4
     - assumed
   * - skew between ``sdram`` and ``sdram_out`` at the I/O cells (``dg``)
     - -0.2
     - 0.2
     - assumed
   * - board trace, any signal (``b``)
     - 0.3
     - 0.5
     - assumed
   * - clock to signal trace mismatch
     -
     - 0.2
     - assumed
   * - SDRAM input setup (tAS, tCMS, tDS) and hold (tAH, tCMH, tDH)
     - 1.5, 0.8
     -
     - part data sheet
   * - SDRAM tAC(3), tOH, tLZ, tHZ(3)
     - 3.0 (tOH), 1.0 (tLZ)
     - 5.4 (tAC, tHZ)
     - part data sheet

Times are taken from the ``sdram`` edge at the I/O registers that launches a command.
The SDRAM samples it at ``E = phase + dg + t_out + b``, the forwarded edge of the same
cycle.

- Write setup at the SDRAM. The clock must trail the signals by tAS:
  ``phase >= 1.5 + 0.4 + 0.2 + 0.2 = 2.3 ns``.
- Write hold at the SDRAM. The next launch, 8 ns later, must stay clear by tAH:
  ``phase <= 8 - 0.8 - 0.4 - 0.2 - 0.2 = 6.4 ns``.
- Read setup at the FPGA. Data is valid at the input register from
  ``E + 16 + tAC + b + t_in`` and is captured at 32 ns:
  ``phase + 0.2 + 4.0 + 0.5 + 21.4 + 0.5 + 1.0 + 0.4 <= 32``, so ``phase <= 4.0 ns``.
- Read hold at the FPGA. Data stays until ``E + 24 + tOH + b + t_in``:
  ``phase - 0.2 + 2.5 + 0.3 + 27.0 + 0.3 + 0.5 >= 32.4``, so ``phase >= 2.0 ns``.

Together these leave 2.3 to 4.0 ns. We set ``OUT_SHIFT`` = 15, a phase of 3.0 ns
(135 degrees), which leaves 0.7 ns of write setup, 3.4 ns of write hold, 1.0 ns of read
setup and 1.0 ns of read hold. The read window takes the full spread of the round trip
across corners and gives no credit for input and output delays tracking each other.
Capture at edge 3 would need a phase below -4.0 ns and capture at edge 5 a phase above
10.0 ns, both outside the write window, so edge 4 is the only choice. If the real
figures move the window, the phase can be moved in 0.2 ns steps without changing the
RTL.

Bus turnaround follows from the same figures. After a READ the SDRAM releases DQ by
``E + 24 + tHZ``, at most 37.1 ns after the launch. A WRITE launched five cycles after
the READ drives the bus from 42.8 ns at the earliest, 5.7 ns later. Four cycles would
overlap by 2.3 ns, so the controller keeps READ and WRITE five cycles apart. After a
WRITE the FPGA releases DQ by 12.5 ns, and the SDRAM cannot drive before
``8 + E + 16 + tLZ``, at least 30.6 ns after that WRITE.

The SDRAM unit test runs the model at three delay settings with the 3.0 ns phase, the
same delay on the clock and on the signals, and the model drives unknown read data
outside its ``tAC`` to ``tOH`` window:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Setting
     - ``t_out + b``
     - ``b + t_in``
     - Test
   * - fast
     - 2.8 ns
     - 0.8 ns
     - ``random_fast``
   * - nominal
     - 3.65 ns
     - 1.15 ns
     - every other test
   * - slow
     - 4.5 ns
     - 1.5 ns
     - ``random_slow``

SDRAM throughput
----------------

The bus moves 500 MB/s at 125 MHz. Refresh takes about 12 cycles in 960 (1.3%). The
figures below were measured by the SDRAM unit test, which fills both crossing FIFOs
while the sdram domain is held in soft reset and counts the cycles that the controller
takes to empty them. It releases the reset just after a refresh, so each count starts
early in a refresh interval, as after power-on. The test fails when a figure exceeds
the bound given.

.. list-table::
   :header-rows: 1
   :widths: 42 16 16 14 12

   * - Traffic
     - Cycles a burst
     - Bound
     - Activations
     - Efficiency
   * - both lanes, 256-word bursts in order
     - 258.5
     - 260
     - 1 a burst
     - 99%
   * - both lanes, 16-word bursts in order
     - 17.3
     - 17.6
     - 1 a burst
     - 93%
   * - one lane, 16-word bursts through one row
     - 16.3
     - 16.5
     - 1 in 32 bursts
     - 99%
   * - both lanes, scattered 5-word writes, random banks
     - 7.6
     - 8.0
     - 1 a burst
     - 66%
   * - both lanes, scattered 2-word writes, random banks
     - 5.1
     - 5.5
     - 1 a burst
     - 39%
   * - both lanes, scattered 1-word writes, random banks
     - 5.0
     - 5.5
     - 1 a burst
     - 20%
   * - both lanes, scattered 5-word writes, one bank
     - 12.1
     - 12.5
     - 1 a burst
     - 41%
   * - both lanes, scattered 2-word writes, one bank
     - 9.1
     - 9.5
     - 1 a burst
     - 22%
   * - both lanes, scattered 1-word writes, one bank
     - 9.1
     - 9.5
     - 1 a burst
     - 11%

Each drain of the test includes two cycles of landing registers (section "Head
queues"), one for the first burst start and one for the last take, which shows as 0.5
cycles a burst in the 256-word figure.

A scattered write is always a row miss and costs one activation. When its bank differs
from the previous write's, its ACTIVE overlaps the previous write, and an n-word write
costs n + 1 cycles. When it hits the previous write's bank, the ACTIVE waits for that
write's auto precharge (tWR + tRP = 5 cycles) and then tRCD, so it costs n + 7 cycles,
and at least tRC (9 cycles) for one or two words. With random banks one write in four
hits the previous bank, which gives about n + 2.5 cycles.

For bulk data 350 MB/s at 70% holds with margin (93 to 99%). Placed payload is at most
250 MB/s (62.5 M words a second), which takes 54% of the cycles in 16-word bursts and
50% in long ones.

The worst placement traffic is both ports at line rate with 24-byte FPDUs of 4 payload
bytes, 9.75 M writes a second of one or two words (design review R13 and R14). With
random banks it takes 9.75 M x 5.1 = 50 M cycles a second, 40% of the SDRAM. When every
write lands in one bank, a pattern the host can cause by placing all buffers there, it
takes 9.75 M x 9.1 = 88 M cycles, 71%. Placement still fits, and 28% is left for host
access after refresh. A host chunk of 16 words waits for at most four lane jobs, so the
host gets at least one chunk in every five jobs even then.

A placement burst waits for at most one host chunk (16 + 7 cycles, 0.18 µs) and one
refresh (about 0.1 µs), together about 0.3 µs, inside the 0.4 µs that the latency budget
gives them, plus the other lane's burst. A burst is written only once its last beat has crossed, so its write ends
about its length x 8 ns after its last beat arrives. The head queues add three sdram
cycles (24 ns) to that, one for the landing register of the burst start and two for the
command stages that wait for the landed data, and the write acknowledge moves with the
last WRITE.

USB bridge
==========

The host reaches the subsystem through an FT232H in its 245 synchronous FIFO mode. The
FT232H drives CLKOUT at 60 MHz, and the bridge engine (``usb_bridge``) runs on that
clock. It moves bytes between the FT232H and two small byte queues, parses one command
at a time and builds its response. Register accesses cross into the core domain
through ``reg_cross``, SDRAM accesses go to the host port of the SDRAM arbiter,
completion entries arrive through ``cq_drain``, and trace records are read from the
trace memory, whose read port runs on the usb clock, through one output register.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Module
     - Clock
     - Job
   * - ``usb_bridge``
     - usb
     - FIFO pin engine, command parser, response builder (shell, FPGA only)
   * - ``reg_cross``
     - usb, core
     - register bus crossing, request and acknowledge with held data, timeout
   * - ``host_regs``
     - core
     - register block
   * - ``cq_drain``
     - core, usb
     - completion drain, Gray-pointer FIFO of 512 x 36 into the usb domain
   * - ``trace_buf``
     - core, gated core, usb
     - trace capture and its usb-side readout

Protocol
--------

A command is an opcode byte followed by its arguments, multi-byte fields least
significant byte first. Every command gets exactly one response, which begins with the
opcode with bit 7 set. The bridge runs one command at a time, in the order the bytes
arrive. Byte 0x00 in place of an opcode is a no-op and gets no response. The status
codes and the rules that verification needs are given in the register description.

.. list-table::
   :header-rows: 1
   :widths: 12 16 34 38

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

Memory counts are 1 to 1,024, and 0 means 1,024. Status 0 is success, 1 an address
outside the map, 2 a timeout, 3 trace capture still running.

FIFO pin engine
---------------

The FT232H changes RXF#, TXE# and its data outputs from 1 ns after the rising edge of
CLKOUT. A rising-edge input register sees the edge only after the clock insertion
delay, later than that, so the engine registers D, RXF# and TXE# on the falling edge
and uses them on the next rising edge. Outputs are registered on the rising edge. The
paths from the falling-edge registers into the engine have half a cycle, 8.3 ns.

A byte moves across the bus at a rising edge of CLKOUT where RD# and RXF# are both low
(read) or WR# and TXE# are both low (write). The engine knows both halves of that
condition on the same edge, because it drove RD# or WR# itself and sampled RXF# or TXE#
half a cycle before, so it needs no prediction of the flags:

- A read byte is taken on every edge where RD#, RXF# and OE# were low in the cycle
  before. RD# stays low only while two places of the 4-byte receive queue are free,
  one for the byte taken on this edge and one for the byte of the next strobe.
- A written byte stays in the output register with WR# low until an edge finds TXE#
  low. The next byte of the 4-byte transmit queue is loaded on that edge.

The bus turns around in two cycles each way. From writing to reading, the engine
releases D, then drives OE# low, then RD# low one cycle later, which gives the FT232H a
full cycle between OE# and RD#. From reading to writing, RD# and OE# rise together, and
D is driven one cycle later. A byte strobed in the last read cycle is still taken. The
engine writes whenever a response byte is waiting and reads otherwise, so a command
cannot be starved by its own response.

After the last byte of a response has been accepted and no command byte is waiting,
the engine pulls SIWU# low for one cycle, so that the FT232H sends a short packet at
once instead of waiting for its latency timer.

Bus timing budget
-----------------

The figures marked (a) are assumed. The FT232H figures are those of its data sheet
(FT245 synchronous FIFO interface timing) as we use them here, to be confirmed against
the data sheet. The ECP5 figures are pin-to-pin values for an I/O register on the
primary clock and are to be replaced by the routed design's own figures. All times are
measured at the pins from a rising edge of CLKOUT at the FT232H.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Min (ns)
     - Max (ns)
     - Source
   * - CLKOUT period
     - 16.67
     - 16.67
     - FT232H
   * - CLKOUT to RXF#, TXE#, D valid
     - 1.0
     - 7.15
     - FT232H (a)
   * - OE# low to D driven
     - 1.0
     - 7.15
     - FT232H (a)
   * - RD#, WR#, OE#, D setup before CLKOUT
     - 8.0
     -
     - FT232H (a)
   * - RD#, WR#, OE#, D hold after CLKOUT
     - 0.0
     -
     - FT232H (a)
   * - board trace, each signal and CLKOUT
     - 0.3
     - 0.5
     - board (a)
   * - ECP5 clock pin to output pin, I/O register
     - 2.0
     - 5.5
     - ECP5 (a)
   * - ECP5 input register setup, at the pins
     -
     - 0.0
     - ECP5 (a)
   * - ECP5 input register hold, at the pins
     -
     - 2.7
     - ECP5 (a)

Inputs to the FPGA (D, RXF#, TXE#) are taken on the falling edge, which reaches the
FPGA clock pin at 8.33 + 0.5 = 8.83 ns (late case) or 8.63 ns (early case).

- Setup: data is valid at the FPGA pin by 7.15 + 0.5 = 7.65 ns, which leaves
  8.63 - 7.65 - 0.0 = 0.98 ns.
- Hold: data changes at the FPGA pin no earlier than 16.67 + 1.0 + 0.3 = 17.97 ns,
  which leaves 17.97 - 8.83 - 2.7 = 6.44 ns.

A rising-edge capture would have a hold slack of 1.0 + 0.3 - 0.5 - 2.7 = -1.9 ns, so
the falling edge is needed unless an input delay is added.

Outputs from the FPGA (RD#, WR#, OE#, D, SIWU#) are launched on the rising edge.

- Setup: the output reaches the FT232H by 0.5 + 5.5 + 0.5 = 6.5 ns, and the FT232H
  needs it by 16.67 - 8.0 = 8.67 ns, which leaves 2.17 ns.
- Hold: the output changes at the FT232H no earlier than 0.3 + 2.0 + 0.3 = 2.6 ns after
  the edge that launched it, against a hold of 0.0 ns.

The input setup slack of about 1 ns is the tightest figure, and it rests on the
FT232H's 7.15 ns maximum. If the routed design's input figures are worse, the remedy is
a fixed input delay (DELAYG) with a rising-edge capture, or a PLL copy of CLKOUT that
removes the insertion delay. Both change only the shell. Out of context, the engine's
paths from a falling-edge register to a rising-edge register take at most 4.05 ns
against the 8.33 ns half cycle (``runs/ooc/host.md``).

Register bus crossing
---------------------

``reg_cross`` carries one access at a time with a four-phase handshake. The usb side
loads address, write data, the space bit and a new one-bit tag into held registers,
raises ``req`` one cycle later, and waits for ``ack``. The core side starts the access
when the synchronized ``req`` is high and copies the tag at that moment. When the
access ends, it holds the read data, the error bit and that tag in its own registers
and raises ``ack``. The usb side takes the result when the synchronized ``ack`` is high
with the current tag, drops ``req``, and before the next access waits until ``ack`` has
fallen and 8 usb cycles have passed since ``req`` fell.

An access that gets no acknowledge within 65,535 usb cycles (1.09 ms) ends with status
2, and ``req`` falls. A core domain in soft reset serves nothing, so an access waits
through a soft reset of normal length and only times out when the core is held in
reset. If the core takes a timed-out request late, its acknowledge carries the old
tag, and the usb side drops the request, waits for the acknowledge to fall and raises
its own request again. A core soft reset abandons an access that has not finished, and
the request, still raised, starts it again after the reset. Only power-on clears the
acknowledge, so an access is never acknowledged twice.

A usb soft reset drops ``req`` but cannot stop an access that the core has already
started. A counter read waits up to 54 core cycles for the sweep, long enough for the
usb side to come out of reset and load the next request, which changes the held
address under the running read. The tag is copied at the start so that this read still
ends with the old tag. The usb side drops it like a late acknowledge and runs its own
request afterwards.

Counter engine
--------------

``host_regs`` keeps the 27 counters of each lane (the register description's counter
table) in the counter memory, ``mem_sdp`` of 64 x 32, one word per counter at
``32 x lane + index``. Beside each word it keeps a pending count in flip-flops, 6 bits
for each of the 26 pulse counters and 17 bits for ``dup_bytes``. A pulse adds one to
its pending count and ``dup_bytes`` adds its byte count.

A sweep visits index 0 to 26 of lane 0, then of lane 1, one counter a cycle, and never
waits. In the cycle it visits a counter (the take), the counter's pending count moves
into a holding register, the pending count restarts from zero and the memory word is
read. The pulse of the take cycle goes with the take (for ``dup_bytes`` it stays in the
pending count). In the next cycle the memory word plus the taken count, saturated at
2^32 - 1, is written back.

Every counter is taken exactly once in any 54 consecutive cycles. Between two takes a
pending count gains at most one in each of the 53 cycles between them, so it never
exceeds 53 against the 63 that 6 bits hold, and the ``dup_bytes`` pending count never
exceeds 54 x 2,047 = 110,538 against 131,071. This holds for any pulse pattern, a pulse
on every counter in every cycle included, so the rates that the lanes actually produce
need no separate bound. For reference, a parser counts once per frame of at least 8
lane words, the lookup once per descriptor and the tracker once per write-back.

A counter read waits for the sweep to take its counter, at most 54 cycles, and returns
the sum written in the following cycle. The value therefore holds every pulse up to
the take, and a pulse in the cycle of the read is in this value or the next. Reads of
index 27 to 31 return 0 at once.

COUNTER_CLEAR zeroes the lane's pending counts and the taken count of the lane in the
cycle of the write, so a pulse in that cycle is dropped. For the next 55 cycles every
write-back of that lane adds the taken count to zero instead of to the memory word,
which rewrites all 27 words of the lane, and a read in that time returns the count
since the clear. Power-on starts both lanes with the same round, so the memory needs
no initial contents. The pending counts are reset synchronously, power-on included, so
that the reset and the take share the flip-flops' reset input and each increment is a
plain carry chain.

The unit test ``counters_rate`` pulses every counter of both lanes in every cycle, with
``dup_bytes`` at 2,047 a cycle, for at least 2,000 cycles while reads and a lane clear
run, and checks every count exactly. A monitor in the testbench fails the run if any
counter goes 54 cycles without a take.

Memory commands
---------------

The engine splits a memory command into chunks of at most 256 words and runs each
through the arbiter's host port by the rules of section "Host port": for a write it
fills the write buffer with the chunk, raises ``host_req`` with the fields held and
drops the request when ``host_ack`` is high; for a read it raises the request first and
reads the chunk from the read buffer after the acknowledge. Before each request it
waits for ``host_ack`` to be low. A chunk that is not acknowledged within 65,535 usb
cycles ends the command with status 2, and the request is withdrawn.

Completion drain
----------------

The drain command asks the core side of ``cq_drain``, through the register bus with the
space bit set and ``max`` in the address field, for up to ``max`` entries. The core side
answers with ``n``, the smaller of ``max`` and the queue count, and with the FIFO word
position at which the answer was given. It then reads the entries from the head of the
queue, removes each from the queue, and writes it to the FIFO as four 36-bit words, 7
core cycles an entry. A request is answered as soon as the entry being written is
complete in the FIFO, at most 6 core cycles after it arrives.

The usb side first skips FIFO words up to the returned position, one word a cycle, so
that words left by a drain that a usb soft reset cut short are dropped. It then
assembles each entry from four words and hands it to the engine, which sends it as 18
bytes. The engine sends an entry's 18 bytes one a cycle while TXE# allows and then
waits 7 usb cycles while the next entry's four words are read from the FIFO, so with
TXE# low throughout it moves an entry every 25 usb cycles (about 43 MB/s, 2.4 million
entries a second). The drain is therefore limited by the FT232H's 40 MB/s, about 2.2
million entries a second.

The core side has only the power-on reset, like the completion queue, so a usb soft
reset does not stop a drain. The usb side reads at most one entry ahead, so a cut drain
longer than the FIFO (128 entries) stops with the FIFO full and entries still to move.
The engine starts a drain only after it has finished the previous one, so a request
that finds entries still to move comes after the usb side gave that drain up (a usb
soft reset, or the engine's entry time limit). The core side then removes those
entries from the queue in the answer cycle and takes ``n`` from the entries behind
them. A CQ_CLEAR write also ends a drain that still has entries to move.

A usb soft reset in the middle of a drain therefore loses every entry of that drain.
Entries already in the FIFO are skipped by the next drain, and entries not yet moved
are removed by the next drain request or by CQ_CLEAR. Until then CQ_COUNT still counts
them.

Trace capture
-------------

``trace_buf`` records one 144-bit record a cycle into 4096 x 144 (two ``mem_sdp`` of
2048 x 144). The capture registers and the memory write port run on a gated core clock
(``clk_gate``) that is open while capture is armed and during a core soft reset, and
closed otherwise.

Each lane offers at most one event a cycle (``ev_valid``, 127 record bits). An event
waits in its lane's one-entry slot, and one slot is written a cycle, the lanes
alternating when both are full. An event whose slot is still full is lost and counted.
The record gets the low 16 bits of the core cycle count when the event enters its slot,
and the lane bit from the slot.

Arming clears the buffer state and the lost count. Records are written into a ring. The
first record that matches every enabled trigger field (event, lane, connection) is the
trigger, and with no field enabled the first record is. Capture stops after ``post``
records counted from the trigger, or when the host stops it. The buffer then holds the
last ``min(written before the trigger, pre)`` records before the trigger and the records
from the trigger on, at most 4,096 in all. Record 0 of a trace read is the oldest one
held. While capture runs, a trace read returns status 3.

A record read on the usb side reaches the engine two cycles after ``u_rd_en``, through
a register behind the memory output, and stays until the next read. The engine sends
its first byte in that second cycle, so the register costs no time per record.

Resets
------

- usb soft reset: the engine, the byte queues, the pins (D released, RD#, WR#, OE#,
  SIWU# high) and the usb sides of the crossings return to idle. The pin registers take
  the reset one cycle early, from ``srst_next`` of the domain's ``rst_sync``, so that no
  strobe is low in the first cycle of the reset and no byte moves while it lasts. A command cut by it is dropped, except that a memory write chunk whose data had all arrived and whose SDRAM
  request was raised before the reset is written whole, because a request left raised
  is served (section "Resets" of the SDRAM controller). Nothing of a chunk whose data
  had not all arrived is written. The engine's byte source is reset with its state,
  because the header states load only the header bytes and their count, so the next
  response starts with its opcode with bit 7 set. A register access or a drain that
  the core has already taken still runs to its end in the core domain (sections
  "Register bus crossing" and "Completion drain"). Crossing pointers and the
  acknowledge registers keep their values. The register block starts this reset 1,024
  core cycles after the write that asks for it, so that the write's response can leave
  first.
- core soft reset: ``host_regs`` ends a running table command with status 14, clears
  the fence states and serves no register access until the reset ends. The trace is
  cleared and disarmed. Control registers, counters, the completion queue and the
  drain keep their state. The core soft reset bit clears itself.

Receive shell
=============

Each port has its own MAC, frame FIFO, speed bridge and clock-loss detector. The MAC
and the write side of the FIFO run on the PHY receive clock, the read side and the
bridge on ``core``.

Receive MAC
-----------

``rgmii_rx`` captures RXD and RX_CTL with IDDRX1F cells clocked by RXC itself, since
the PHYs are strapped for their internal receive clock delay. The rising-edge nibble is
bits 3:0 of a byte and the falling-edge nibble bits 7:4. RX_CTL gives RX_DV on the
rising edge and RX_DV xor RX_ER on the falling edge.

A frame starts with at least one preamble byte (0x55) followed by the SFD (0xD5). The
MAC then packs the bytes little-endian into 64-bit words and writes a word every eight
bytes, with a last partial word after RX_DV falls. The FCS bytes are written like the
others. The FCS is checked by running the CRC-32 over the whole frame, FCS included,
and comparing the register with the residue 0xDEBB20E3. A frame is good when the
residue matches, RX_ER was never raised with RX_DV, and it has 64 to 1,522 bytes with
its FCS. Words stop after 1,528 bytes, so a long frame cannot fill the FIFO.

The checksum sum ``lw_sum`` is built as the bytes arrive. The bytes pass a four-byte
delay line first, so the FCS never reaches the sum, and bytes from offset 14 on are
added as big-endian 16-bit words. The carry out of each addition is added in the next
cycle, and the two cycles after the frame fold the rest. The MAC reports the frame
(good, length without FCS, sum) three rx cycles after the end of RX_DV reaches its
state machine, which is itself three rx cycles behind the pins.

Frame FIFO
----------

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Memory
     - Size
     - Clocks
     - Contents
   * - data
     - 1024 x 72
     - rx, core
     - frame words, bits 71:64 unused
   * - descriptor
     - 128 x 38
     - rx, core
     - end pointer (11), length without FCS (11), ``lw_sum`` (16)

The write side keeps a write pointer and a commit pointer, both with a wrap bit. At the
end of a good frame the FIFO commits it when every word fitted and a descriptor entry
is free: the commit pointer takes the write pointer, the descriptor is written and the
descriptor write pointer steps by one. Otherwise the write pointer returns to the commit
pointer and the frame is counted. Words that find the FIFO full are dropped and the
frame is later counted as not fitting.

The room tests are registered flags, computed for the write pointers of the next cycle
against the read pointers returned in this one, which pass a register after their
Gray-to-binary conversion. The data full flag stops word writes, and the fit flag holds
the commit rule, no word of this frame dropped and a descriptor entry free. A read
pointer only moves on, so a flag built from an older one can refuse a word or a frame
one or two cycles early but never accepts one without room. The data write is
registered as well and reaches the memory one rx cycle after the word. The word is
read only after its frame's commit has crossed into the core domain, at least two rx
edges later. With ``ASSERTIONS`` defined, the FIFO checks in simulation that no word
and no descriptor is written without room against the pointers of that cycle.

Commits reach the core domain through the descriptor write pointer in Gray code, which
steps once per committed frame. Committed frames are at least 66 rx cycles apart (64
bytes, one preamble byte and the SFD), so the pointer never moves twice within one core
cycle. Publishing per frame costs one rx and two core cycles (design review R6, R17).

In the core domain the speed bridge sees the head descriptor with its length and sum
from the cycle after its commit becomes visible. It reads the frame's words one per
cycle, and at the last word it moves the read pointer to the frame's end pointer and
drops the descriptor. That jump skips a word that holds only FCS bytes. The read pointer
that returns to the rx domain is a copy that follows the real one by one word per core
cycle, so its Gray code changes in one bit per step. The descriptor read pointer returns
the same way. With ``ASSERTIONS`` defined, the FIFO checks in simulation that each Gray
bus changes in at most one bit per clock of its source domain.

The 1,024 words hold five maximum frames or 128 minimum frames, which is also the
descriptor count, so small frames fill both at once. A frame that does not fit is
dropped whole.

Speed bridge
------------

``speed_bridge`` turns the head frame into lane words. It loads ``lw_len`` and
``lw_sum`` from the descriptor and holds them until ``lw_last``. No unit uses an arrival
time, so the shell drives ``lw_time`` with zero. ``lw_keep`` is all ones except on the
last word, which has ``lw_len`` mod 8 bytes (eight when the length is a multiple of
eight). Reads are issued ahead into a two-word buffer, so the bridge delivers a word
every cycle while ``lw_ready`` is high. It starts the next frame only after the last
word of the current one has left, which costs three cycles a frame. In the receive shell
unit test 128 queued minimum frames drained in 1,405 core cycles, 11 a frame, against
the 33 core cycles that a minimum frame occupies on the wire, and the descriptor of a
minimum or maximum frame was valid at the bridge at most six core cycles (120 ns) after
its last FCS byte at the pins.

Counters and resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts (16 bits, wrapping, cleared only at power-on)
   * - ``cnt_bad``
     - frames with a bad FCS, RX_ER, or fewer than 64 or more than 1,522 bytes
   * - ``cnt_no_fit``
     - good frames dropped because the data or descriptor memory was full
   * - ``cnt_abort``
     - frames cut by an rx reset (soft or clock loss)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on the port
   * - ``rst_n`` (power-on)
     - clears every pointer and counter in its own domain
   * - rx ``srst``
     - the MAC returns to idle, the write pointer returns to the commit pointer and a
       frame in progress is counted in ``cnt_abort``. Committed frames stay and drain.
   * - core ``srst``
     - the bridge empties its buffer and holds ``lw_valid`` low. A frame that it has
       started is skipped to its end, so the next frame starts clean. Pointers stay.

A frame cut by a clock loss is rolled back when the clock returns. The rx reset request
is applied about three rx cycles after the first edge, before the MAC can finish the
cut frame, so the frame is counted as an abort. After a reset ends inside a frame, the
MAC ignores the rest of that frame because it has no preamble.

Clock loss
----------

``clk_loss`` watches the rx clock from the core domain. In the rx domain a three-bit
counter runs on RXC, and its top bit holds each level for four rx cycles (32 ns),
longer than a core cycle, so the core domain sees every edge. The bit crosses through a
two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Parameter
     - Value
     - Use
   * - ``LOSS_CYCLES``
     - 64
     - core cycles without an edge that declare the clock lost (1.28 µs)
   * - ``GAP_CYCLES``
     - 8
     - a longer gap while lost restarts the steady count
   * - ``STEADY_CYCLES``
     - 1024
     - core cycles of steady edges before the loss is released (20.5 µs)

``lost`` is set at power-on and drives the soft reset request of the rx domain. While
the clock is stopped the request waits in the rx reset synchronizer. When the clock
returns, the rx domain is reset at once and stays in reset until ``lost`` clears and 16
more rx cycles have passed. The core side of the FIFO keeps draining committed frames
throughout, and the other port is not involved. In the receive shell unit test loss was
declared 66 core cycles after the last RXC edge (the test allows 60 to 72, depending on
where the divided bit stood) and released 1,028 core cycles after the clock returned.
Bursts of 300 core cycles of clock did not release it.

Pin and bank plan
=================

The design uses 110 of the 205 user balls of the CABGA381 package. Each interface stays
on one side of the die, so that each bank carries a single VCCIO: the PHYs at 2.5 V on
the left, the SDRAM and the bridge at 3.3 V on the right and top.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 46 10

   * - Side
     - Banks
     - VCCIO
     - Interface
     - Pins
   * - left
     - 7
     - 2.5 V
     - PHY 0: RGMII, MDC, MDIO, reset, interrupt
     - 16
   * - left
     - 6
     - 2.5 V
     - PHY 1: same
     - 16
   * - right
     - 2, 3
     - 3.3 V
     - SDRAM: DQ 32, A 13, BA 2, DQM 4, CS_n, RAS_n, CAS_n, WE_n, CKE, CLK
     - 57
   * - top
     - 0
     - 3.3 V
     - FT232H FIFO (15), oscillator
     - 16
   * - top
     - 1
     - 3.3 V
     - reset button, 4 LEDs
     - 5
   * - bottom
     - 8
     - 3.3 V
     - configuration only
     - 0

The balls were taken from the Trellis device database of the LFE5U-85F, package
CABGA381. The clock inputs sit on balls that reach the primary clock network or a PLL
directly. The RGMII receive signals of each port share the DQS group of their clock
ball (LDQ41 for PHY 0, LDQ53 for PHY 1). We left the PLL input pairs and the VREF balls
of every bank free, so a later board can still bring in a reference clock or a
referenced standard. Address, command and clock outputs of the SDRAM use nine PCLK and
GR_PCLK balls of banks 2 and 3, whose special functions only matter for inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 12 8 14

   * - Signal
     - Balls, most significant bit first
     - Bank
     - Standard
     - Dir
     - Special function
   * - ``clk_osc``
     - A6
     - 0
     - LVCMOS33
     - in
     - ULC_GPLL1T_IN
   * - ``phy0_rxc``
     - F2
     - 7
     - LVCMOS25
     - in
     - PCLKT7_0
   * - ``phy0_rxd[3:0]``
     - C1 D2 D1 E1
     - 7
     - LVCMOS25
     - in
     -
   * - ``phy0_rx_ctl``
     - C2
     - 7
     - LVCMOS25
     - in
     -
   * - ``phy0_txc``
     - A2
     - 7
     - LVCMOS25
     - out
     -
   * - ``phy0_txd[3:0]``
     - B4 C3 A3 B3
     - 7
     - LVCMOS25
     - out
     -
   * - ``phy0_tx_ctl``
     - C4
     - 7
     - LVCMOS25
     - out
     -
   * - ``phy0_mdc``, ``phy0_mdio``
     - D3, E3
     - 7
     - LVCMOS25
     - out, inout
     -
   * - ``phy0_rst_n``, ``phy0_int_n``
     - F4, F5
     - 7
     - LVCMOS25
     - out, in
     -
   * - ``phy1_rxc``
     - H2
     - 6
     - LVCMOS25
     - in
     - PCLKT6_0
   * - ``phy1_rxd[3:0]``
     - K2 K1 J1 H1
     - 6
     - LVCMOS25
     - in
     -
   * - ``phy1_rx_ctl``
     - K3
     - 6
     - LVCMOS25
     - in
     -
   * - ``phy1_txc``
     - L1
     - 6
     - LVCMOS25
     - out
     -
   * - ``phy1_txd[3:0]``
     - M3 M1 L3 L2
     - 6
     - LVCMOS25
     - out
     -
   * - ``phy1_tx_ctl``
     - M4
     - 6
     - LVCMOS25
     - out
     -
   * - ``phy1_mdc``, ``phy1_mdio``
     - N1, N3
     - 6
     - LVCMOS25
     - out, inout
     -
   * - ``phy1_rst_n``, ``phy1_int_n``
     - N4, N5
     - 6
     - LVCMOS25
     - out, in
     -
   * - ``sdram_dq[31:16]``
     - R20 R18 R17 R16 P20 P19 P18 P17 N20 N19 N18 N17 N16 M18 M17 L17
     - 3
     - LVCMOS33
     - inout
     -
   * - ``sdram_dq[15:0]``
     - H16 G18 G16 F20 F19 F18 F17 F16 E20 E19 E18 E17 E16 D19 D18 C20
     - 2
     - LVCMOS33
     - inout
     -
   * - ``sdram_dqm[3:0]``
     - T18 T16 H18 H17
     - 3, 2
     - LVCMOS33
     - out
     -
   * - ``sdram_a[12]``
     - T19
     - 3
     - LVCMOS33
     - out
     -
   * - ``sdram_a[11:0]``
     - K20 K19 J20 J19 J18 G19 K18 K17 K16 J17 J16 H20
     - 2
     - LVCMOS33
     - out
     - K20 PCLKC2_0, K19 PCLKC2_1, J20 PCLKT2_0, J19 PCLKT2_1, J18 GR_PCLK2_0,
       G19 GR_PCLK2_1
   * - ``sdram_ba[1:0]``
     - U17 T20
     - 3
     - LVCMOS33
     - out
     -
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``
     - U18, U19, U20
     - 3
     - LVCMOS33
     - out
     -
   * - ``sdram_we_n``, ``sdram_cke``, ``sdram_clk``
     - L16, L18, L19
     - 3
     - LVCMOS33
     - out
     - GR_PCLK3_0, GR_PCLK3_1, PCLKT3_0
   * - ``usb_clk``
     - B11
     - 0
     - LVCMOS33
     - in
     - PCLKT0_0
   * - ``usb_d[7:0]``
     - C10 C9 C8 C7 B9 B8 A8 A7
     - 0
     - LVCMOS33
     - inout
     -
   * - ``usb_rxf_n``, ``usb_txe_n``
     - D6, D7
     - 0
     - LVCMOS33
     - in
     -
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - D8, D9, D10, E6
     - 0
     - LVCMOS33
     - out
     -
   * - ``btn_rst_n``
     - A12
     - 1
     - LVCMOS33
     - in
     -
   * - ``led[3:0]``
     - A16 A15 A14 A13
     - 1
     - LVCMOS33
     - out
     -

The pin table ``constr/pins.csv`` is the source of these assignments, one row per pin,
with its drive, slew rate and pull mode. ``scripts/gen_pins.py`` checks it against the
Trellis database and writes ``constr/top.lpf``. The check fails when a ball is not a
user I/O of the package, when the bank or special function in the table disagrees with
the database, when an interface leaves its banks or changes its pin count, when an I/O
standard does not match its bank's VCCIO, when a clock input is not on a PCLKT or PLL
input ball, when a drive strength is set on a 2.5 V pin, or when a ball or signal
appears twice. It also reads the clock table of section "Clocks, PLL settings and
resets" and fails when a clock input's frequency differs from it, when a clock on a
ball is in one table and not the other, or when a row of that table cannot be read.
``scripts/check_pins.sh`` runs the check on the committed table,
compares the regenerated LPF with the committed one, and feeds
``tests/cases/pins_bad.csv`` (five planted faults) to the check, which must reject it
with each fault named.

Outputs to the SDRAM and the FT232H use 8 mA and fast slew, LEDs 4 mA and slow slew.
RGMII outputs use fast slew and PHY management and reset slow slew, both at the default
drive, because nextpnr sets DRIVE only on 3.3 V pins. Inputs without an external driver
at reset (``int_n``, ``mdio``, ``usb_rxf_n``, ``usb_txe_n``, ``btn_rst_n``) have the
internal pull-up. Data and clock inputs have no pull. The LPF gives a frequency to
every clock that enters on a pin: ``clk_osc`` 25 MHz, ``phy0_rxc`` and ``phy1_rxc``
125 MHz, ``usb_clk`` 60 MHz. nextpnr derives the PLL output clocks from the
``clk_osc`` constraint.

Floorplan
---------

The placer is left free except for the tracker's two shared memories.
``constr/floorplan.py``, run by nextpnr-ecp5 before placement (``--pre-place``), fixes
the 32 state SRAM blocks and the 18 island pool blocks in the block RAM row at y = 46, the
middle of the four rows (22, 46, 70 and 82), and the placer puts the two lanes above and
below it. Both lanes read and write every one of those blocks, so their data nets (two
ports of 576 and 324 bits, each way) are the densest wiring of the design. Left free,
the placer gathered the blocks in a row inside one lane's area, and a bounding-box
estimate of the routing demand put the die's peak there (runs/pnr/full_design.md). The
blocks follow the row in slice order, each pair of state slices (which hold the same
bits of all four words) followed by one pool slice, so a state word multiplexer takes
its inputs from one pair. The script fails when it does not find all 50 blocks, and the
CI packing step applies it to the synthesized design. Other logic, the clock-crossing
registers and the I/O registers are placed by the tools.

Clocks, PLL settings and resets
===============================

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``osc``
     - 25 MHz
     - oscillator, ball A6 (ULC_GPLL1T_IN)
     - PLL reference
   * - ``core``
     - 50 MHz
     - PLL 0, CLKOP
     - subsystem, speed bridge read side, register block
   * - ``tx``
     - 125 MHz
     - PLL 1, CLKOP (the ``sdram`` net)
     - MAC transmit (idle pattern)
   * - ``tx_shift``
     - 125 MHz, 2.0 ns (90 degrees) after ``tx``
     - PLL 1, CLKOS2
     - TXC pins only, through ODDRX1F
   * - ``sdram``
     - 125 MHz
     - PLL 1, CLKOP
     - SDRAM controller, arbiter, read side of the write crossing FIFOs
   * - ``sdram_out``
     - 125 MHz, 3.0 ns after ``sdram``
     - PLL 1, CLKOS
     - SDRAM CLK pin only, through ODDRX1F
   * - ``rx0``, ``rx1``
     - 125 MHz
     - PHY RXC on PCLKT7_0 (F2) and PCLKT6_0 (H2)
     - MAC receive, write side of the frame FIFOs
   * - ``usb``
     - 60 MHz
     - FT232H CLKOUT on PCLKT0_0 (B11)
     - bridge engine, host side of the crossings

Two clock gates are derived from ``core`` and stay in its domain: one per lane
(enabled by ``lane_en | srst | epoch_hold``, so it is open while the lane is in reset
and while the reset epoch waits) and one for trace capture (open while armed and
during a core soft reset). In the FPGA form
``clk_gate`` passes the clock on, and the logic behind it holds through the same enable,
because nextpnr does not time a DCCA-gated clock against the clock it came from.

PLL settings
------------

Two EHXPLLL take the 25 MHz oscillator. Both use CLKOP as feedback, so CLKOP is in
phase with the reference. The ECP5 data sheet (sysCLOCK PLL timing) allows an input of
8 to 400 MHz, a phase detector input of 3.125 to 400 MHz, a VCO of 400 to 800 MHz and
outputs of 3.125 to 400 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - PLL 0 (``pll_core``)
     - PLL 1 (``pll_mem``)
   * - CLKI_DIV, CLKFB_DIV
     - 1, 2
     - 1, 5
   * - phase detector input
     - 25 MHz
     - 25 MHz
   * - VCO
     - 500 MHz (CLKOP_DIV 10 x 50 MHz)
     - 625 MHz (CLKOP_DIV 5 x 125 MHz)
   * - CLKOP
     - ``core`` 50 MHz, DIV 10, CPHASE 9, FPHASE 0
     - ``sdram`` and ``tx`` 125 MHz, DIV 5, CPHASE 4, FPHASE 0
   * - CLKOS
     - disabled
     - ``sdram_out`` 125 MHz, DIV 5, CPHASE 4 + OUT_SHIFT / 8, FPHASE OUT_SHIFT mod 8
   * - CLKOS2
     - disabled
     - ``tx_shift`` 125 MHz, DIV 5, CPHASE 5, FPHASE 2
   * - phase step (CPHASE, FPHASE)
     - 2 ns, 0.25 ns
     - 1.6 ns, 0.2 ns

A CPHASE of DIV - 1 with FPHASE 0 is zero phase. Each CPHASE step above that delays the
output by one VCO cycle and each FPHASE step by an eighth of one. ``tx_shift`` is one
VCO cycle and two eighths (2.0 ns, 90 degrees) after ``tx``. The phase of ``core``
against ``tx`` and ``sdram`` is not used, because every path between those domains goes
through a synchronizer.

The MAC transmit side shares the ``sdram`` clock net, so the design has seven clock
nets on global networks. nextpnr-ecp5 0.11 routes the global networks in the reverse
order of their buffers' creation and gives each clock net the lowest free network,
which takes networks 0 to 7, the only ones that reach fabric inputs, before it comes to
the DCCA of the core reset. With eight clock nets it left that reset, 16,150
flip-flop LSR inputs, without any wire and still reported the routing complete (design
review R58). The transmit domain keeps its own reset (``rst_sync`` on ``tx``).
``sdram_out`` is delayed by ``OUT_SHIFT`` x 0.2 ns after ``sdram`` (parameter of
``pll_mem``, 0 to 39). The SDRAM I/O timing budget sets ``OUT_SHIFT`` to 15, 3.0 ns
(see "Open points").

PLL 0 was set by hand at a VCO of 500 MHz, which 50 MHz divides, with room for a
125 MHz output (DIV 4) should the transmit side need its own clock again. For PLL 1,
``ecppll -i 25 -o 125 --clkout1 125 --phase1 180`` gives the dividers above. nextpnr-ecp5
derives 50 MHz for ``core`` and 125 MHz for ``sdram``, ``sdram_out`` and ``tx_shift`` in
the full-design runs (runs/pnr).

Resets
------

Every domain has two resets, made by its own ``rst_sync``. ``rst_n`` is the power-on
reset (both PLL locks and the reset button), asserted asynchronously and released
synchronously through two flip-flops. It is the only reset of the crossing FIFO
pointers, the epoch register and the write and acknowledge counts, and with the host's
clear command the only reset of the completion queue.
The core domain's ``rst_n`` reaches about 16,000 flip-flops, so the shell carries it on
a global net through a DCCA, inverted in front of the buffer so that every flip-flop's
LSR input is driven by the global itself. It takes the eighth fabric-capable global
network, which is why the design keeps to seven clock nets (see "PLL settings"). A global reaches only clock, reset and enable
inputs, so logic that needs power-on as data (the counter engine's pending counts, the
PHY reset pins) takes it from a flop of its own or from the synchronizer directly.

In the ``sdram``, ``rx0`` and ``rx1`` domains each block takes both resets from a
register copy of its own (``rst_copy``), one cycle behind the domain's ``rst_sync``:
the SDRAM controller, the write arbiter with its head queues, the subsystem's write
crossings, each MAC and each frame FIFO. The placer puts each copy beside the block it
resets, so the generator's nets reach only the copies, with a whole cycle each. Every
block of a domain sees the same delay, and the testbench's view of an rx soft reset is
the MAC's copy. The clock-loss detector's rx side keeps the generator's ``rst_n``.

``srst`` is the domain's soft reset, from its soft reset register bit or, for ``rx0``
and ``rx1``, from the clock-loss detector. The request is synchronized into its own
domain, through a synchronizer cleared by the raw power-on reset so that no timed path
runs into it from the generator's ``rst_n``, and applied synchronously, so a soft reset never changes a register inside the
setup window of a running clock. A request for a domain whose clock is stopped is held
until the clock runs, and the reset is applied for at least 16 cycles after the
request drops. While ``srst`` is asserted the domain's ports hold ``ready`` and
``valid`` low, so no port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Effect of its soft reset
   * - ``rx0``, ``rx1``
     - The frame in progress is rolled back and counted in ``cnt_abort``, committed
       frames drain, the other port and connection state are not touched (section
       "Receive shell").
   * - ``core``
     - Parser, lookup operation, tracker pipelines, MPA units, placement events and
       queued bursts, deferred stores, acknowledge waits, fences and trace are cleared.
       The completion queue, the counters, the state SRAM, island pool contents, lookup,
       STag and receive-buffer tables are kept. The epoch register advances, so every
       connection with state of the old epoch goes to error on its next segment
       (section "Reset epoch and core soft reset"). A burst cut by the reset is closed
       in the write crossing.
   * - ``sdram``
     - The controller closes the open rows, goes on refreshing while the reset is held
       and re-initializes the SDRAM afterwards with contents kept, and every beat not
       yet issued is issued afterwards; the lanes see back-pressure meanwhile (section
       "SDRAM controller").
   * - ``usb``
     - The bridge engine, its byte queues, its pins and the usb sides of the crossings
       return to idle; a command in progress is dropped (section "USB bridge").
   * - ``tx``
     - The transmit idle pattern restarts. Nothing else is affected.

A PLL that loses lock resets every domain.

Clock crossings
===============

Every signal that passes between clock domains is listed below. Each crossing is a
two-flop ``sync_bit`` per bit, a Gray counter with a ``sync_bit`` per bit that steps at
most once per source cycle, or data held stable by a handshake. Block RAM contents that
are written on one clock and read on another are read only after the pointer or flag
that covers them has crossed. The bound on the routed delay from the source register
to the first flip-flop follows three rules:

- a Gray bus: every bit under the period of the faster of the two clocks, so the bits
  skew by less than one period and a sample sees at most one bit in flight;
- a single synchronized bit: under the period of the destination clock;
- held data: under the shortest time from the data becoming stable to its first
  possible sample, given per row.

The out-of-context runs report the longest routed crossing paths of the receive port
(``runs/ooc/shell.md``: 1.19 ns core to rx, 1.12 ns rx to core) and of the SDRAM path
(``runs/ooc/sdram.md``: 1.0 to 1.2 ns). The other rows have not been measured, and no
full-design run has reported them yet.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - Signal or bus (per port or lane where doubled)
     - From, to
     - Synchronizer or handshake
     - Bound on routed delay
   * - frame FIFO descriptor write pointer, 8 bits
     - rx, core
     - Gray, one step per committed frame
     - 8 ns
   * - frame FIFO word read pointer (returned copy), 11 bits
     - core, rx
     - Gray, one step per core cycle at most
     - 8 ns
   * - frame FIFO descriptor read pointer, 8 bits
     - core, rx
     - Gray, one step per frame
     - 8 ns
   * - frame FIFO ``cnt_bad``, ``cnt_no_fit``, ``cnt_abort``, 16 bits each
     - rx, core
     - Gray, one step per frame at most
     - 8 ns
   * - frame FIFO data and descriptor memories
     - rx, core
     - none; read only after the descriptor write pointer has crossed
     - not timed, inside the block RAM
   * - ``clk_loss`` divided rx clock bit
     - rx, core
     - ``sync_bit``; each level lasts 32 ns
     - 20 ns
   * - rx soft reset request (clock loss or register bit)
     - core, rx
     - ``rst_sync`` (``sync_bit``), held until the clock runs
     - 8 ns
   * - tx soft reset request
     - core, tx
     - ``rst_sync``
     - 8 ns
   * - sdram soft reset request
     - core, sdram
     - ``rst_sync``
     - 8 ns
   * - usb soft reset request
     - core, usb
     - ``rst_sync``, a pulse of 4 core cycles (80 ns)
     - 16 ns
   * - power-on reset (PLL locks and reset button)
     - none, every domain
     - asynchronous assertion, release through two flip-flops in ``rst_sync``
     - not timed (asynchronous source)
   * - ``wr_cross`` write pointer, 10 bits
     - core, sdram
     - Gray, one step per written beat
     - 8 ns
   * - ``wr_cross`` bursts written, 10 bits
     - core, sdram
     - Gray, one step per last beat
     - 8 ns
   * - ``wr_cross`` commit pointer, 10 bits
     - sdram, core
     - Gray, one step per issued beat
     - 8 ns
   * - ``wr_cross`` bursts issued (write acknowledge), 10 bits
     - sdram, core
     - Gray, one step per issued burst
     - 8 ns
   * - ``wr_cross`` FIFO memories (beat, write data, burst start)
     - core, sdram
     - none; an entry of any of the three is read only after its write pointer has crossed
     - not timed, inside the block RAM
   * - ``host_req``
     - usb, sdram
     - ``sync_bit``
     - 8 ns
   * - ``host_write``, ``host_addr``, ``host_count``
     - usb, sdram
     - held from the rise of ``host_req`` until ``host_ack``
     - 8 ns, the shortest time from ``host_req`` reaching its first flip-flop to the
       fields being sampled
   * - ``host_ack``, ``host_busy``
     - sdram, usb
     - ``sync_bit`` each
     - 16 ns
   * - host write and read buffers
     - usb and sdram
     - none; used only between the handshake's steps
     - not timed, inside the block RAM
   * - ``reg_cross`` ``req``
     - usb, core
     - ``sync_bit``
     - 20 ns
   * - ``reg_cross`` ``ack``
     - core, usb
     - ``sync_bit``
     - 16 ns
   * - ``reg_cross`` request fields and tag
     - usb, core
     - held from one usb cycle before ``req`` rises until ``ack`` is seen or a usb soft
       reset drops ``req``; the core samples the tag once, when it starts the access
     - 16 ns
   * - ``reg_cross`` response fields and tag
     - core, usb
     - held from ``ack`` rising until ``req`` falls
     - 16 ns
   * - ``cq_drain`` write pointer, 10 bits
     - core, usb
     - Gray, one step per core cycle at most
     - 16 ns
   * - ``cq_drain`` read pointer, 10 bits
     - usb, core
     - Gray, one step per usb cycle at most
     - 16 ns
   * - ``cq_drain`` FIFO memory, 512 x 36
     - core, usb
     - none; a word is read only after the write pointer has crossed
     - not timed, inside the block RAM
   * - ``trace_buf`` running flag
     - core, usb
     - ``sync_bit``; falls one core cycle after capture ends
     - 16 ns
   * - ``trace_buf`` held count and oldest record
     - core, usb
     - held; read only while the synchronized flag is low
     - 16 ns
   * - ``trace_buf`` memory
     - gated core, usb
     - none; read only while capture is stopped
     - not timed, inside the block RAM
   * - PLL lock flags
     - none, core
     - ``sync_bit`` in ``host_regs``
     - 20 ns
   * - SDRAM controller ready
     - sdram, core
     - ``sync_bit`` in ``host_regs``
     - 20 ns
   * - MDIO input
     - pin, core
     - ``sync_bit`` in ``mdio``
     - not timed (asynchronous source)

Wrappers
========

Every memory is a ``mem_tdp`` (true dual port), ``mem_sdp`` (one write port, one read
port) or ``mem_rom``, and every clock gate a ``clk_gate``. Both forms have read latency
1, hold their read data on a write cycle and while the port is disabled, and give an
undefined read result for a read and a write of one address on the two ports in the
same cycle, which callers must not depend on. The ASIC forms in ``rtl/wrap/asic`` are
behavioral models. The FPGA forms in ``rtl/wrap/fpga`` have the same ports and
parameters, and are built from ``ebr_tile``, one DP16KD with buses for its pins, with
``WRITEMODE`` NORMAL, ``REGMODE`` NOREG and ``GSR`` DISABLED. ``clk_gate`` passes the
clock on (see "Clocks").

The tile shape is chosen per memory: the shape with the fewest blocks, and of equals the
one with the fewest banks, so a memory no deeper than its shape is never banked.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Wrapper
     - Shapes
   * - ``mem_tdp``
     - 1024 x 18 (byte enables AD[1:0] held high), 2048 x 9, 4096 x 4, 8192 x 2,
       16384 x 1
   * - ``mem_sdp``
     - 512 x 36 pseudo dual-port (byte enables AD[3:0] held high), then the shapes of
       ``mem_tdp``, port A writing and port B reading
   * - ``mem_rom``
     - 1024 x 18 only, contents from the ``INIT`` parameter through ``INITVAL``, at most
       1024 words

A banked memory enables only the addressed bank, so the other banks keep their read
latches, and a register per read port holds the bank of that port's last read and
selects the output. The read data therefore holds through writes and disabled cycles as
in a single tile. The 36-bit mode is instanced as DP16KD with ``DATA_WIDTH_A`` and
``DATA_WIDTH_B`` of 36, the way yosys maps an inferred memory, and not as PDPW16KD:
nextpnr renames the PDPW16KD outputs ``DO[17:0]`` to ``DOB`` and ``DO[35:18]`` to
``DOA``, while yosys connects the low half to ``DOA``, so the two routes cannot both
return the written halves in place, and the yosys route is the one that every inferred
36-bit memory takes.

yosys ships DP16KD only as a blackbox, so FPGA-form simulations use the behavioral
model ``tb/primitives/DP16KD.v``. It models the widths 1 to 36, byte enables, chip
selects, the three write modes, the output register and the INITVAL layout (INITVAL_k
chunk j holds the 18-bit word 16k + j in bits 20j + 17 to 20j). Collisions between the
ports are resolved in simulation order.

Budgets
=======

The figures below are derived from the requirements and from the unit designs in this
document. Where a figure comes from a run, the run is named. The requirements' per-unit
LUT and block figures are estimates (47,500 LUTs and 129 blocks in all, on a device of
83,640 LUT4 and 208 DP16KD), so the design is neither padded nor cut to them, and
where it differs the arithmetic is given.

Lane rate
---------

A port delivers 125 MB/s and a lane moves 8 bytes per core cycle at 50 MHz, 400 MB/s.
A minimum Ethernet frame occupies 84 byte times on the wire (64 bytes, 8 of preamble
and SFD, 12 of inter-frame gap), which is 672 ns or 33.6 core cycles, so every unit in
a lane must accept one segment every 33 core cycles, sustained, and the tracker must
turn one connection's state around in that time. FPDUs set a tighter limit. A
zero-length tagged FPDU is 20 bytes (2 of ULPDU_Length, 14 of DDP tagged header, 4 of
CRC), 160 ns at line rate, so the MPA unit and the placement unit accept one FPDU every
8 core cycles, sustained, each with its STag read and range check.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Unit
     - Rate
     - Budget
   * - parser
     - 11 cycles a padded 64-byte frame, 190 a 1,518-byte frame
     - 33, 617
   * - lookup
     - one lookup a lane every 18 cycles, both lanes and the host busy, also while an
       insert searches
     - 33
   * - tracker
     - 24 to 32 cycles a segment of one connection by the kind of its orders, 38.5 for
       a parked and replayed pair, 32 for single pieces of alternating connections
       (below)
     - 33
   * - MPA unit
     - 2.7 cycles a 20-byte FPDU, under 5 a 24-byte FPDU
     - 8
   * - placement
     - 4 cycles a 20-byte FPDU, 5 a 24-byte FPDU
     - 8
   * - completion unit
     - 2 cycles an FPDU end without entry, 4 a deferred entry appended to its list, 7 an
       entry at the edge (each with the cycle of the register slice)
     - 8
   * - speed bridge
     - 11 cycles a minimum frame
     - 33

The tracker's rate is set by its orders, each taking ``L`` cycles in the MPA unit
(``L`` = 16 + ``w`` for a framed order of ``w`` aligned words, at least 18, so 18 for one
or two words and 20 for the four words that the smallest FPDUs span from lane offset 6,
``Lc`` = 6 plus the CRC
unit's combine time for a combine, 9 for a part of 2 bytes, ``Lp`` = ``w + 6`` for a
park of ``w`` buffer words), and by the sequencer's own steps around them (section
"Pipeline"). A run of segments of one connection passes the bypass, so each of them
but the first starts at ADM. We count cycles from the WB cycle of the segment before
to the WB cycle of the segment itself.
A run that begins on an idle lane can first wait for the state sweep step in
progress (section "Reset epoch and core soft reset"), up to 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 36 10 30 24

   * - Segments of one connection
     - Orders
     - Cycles (``L`` = 18)
     - Per segment
   * - in order, no island
     - 1
     - ``6 + L`` = 24
     - 24
   * - in order below an island that the edge does not reach
     - 1
     - ``7 + L`` = 25
     - 25
   * - extend, or a fragment that forms a new island
     - 1
     - ``8 + L`` = 26
     - 26
   * - an FPDU in three: head with its first 20 bytes, tail, then middle (fragment,
       framed and combine at the edge)
     - 4 for 3
     - ``(6 + L) + (8 + L) + (16 + L + Lc)`` = 93
     - 31
   * - five pieces of one FPDU in the order a, a + 2, a + 4, a + 3, a + 1 (two
       fragments, an extend that joins with a combine, an edge that combines)
     - 7 for 5
     - ``(6 + L) + 2 (8 + L) + (14 + L + Lc) + (16 + L + Lc)`` = 160
     - 32
   * - two FPDUs swapped, each one segment without a marker (park, then framed,
       replay and take)
     - 3 for 2
     - ``(12 + Lp) + (18 + 2 L)`` = 77
     - 38.5
   * - first segment after a command or a segment of another connection
     -
     - 8 more, for RD, FETCH and DECODE (``14 + L`` in order)
     -

All kinds but the swapped pair fit the 33 cycles of a minimum frame. The swapped pair
needs three orders in series for two segments, so it misses by 11 cycles a pair, and
so does every order of arrival that parks and replays at that rate. At the pins a
swapped pair of 24-byte FPDUs in 82-byte frames takes 46.2 cycles a segment. The
figures hold
for a run of one connection. A segment that reads its entry adds 8 cycles, so the
multi-order kinds above exceed 33 when two connections alternate segment by segment
(the FPDU in three takes 39 a segment). Single-piece segments of alternating
connections take ``14 + L`` = 32.

The tracker unit test measures each kind with segments of 6 to 32 bytes. Its ``W``
checks count every order that passes segment bytes (framed, fragment, replay, a locate
that finds a header) as if the MPA unit took 18 cycles, keep the measured time of park,
discard, combine and a locate without a marker, and allow 33 cycles a segment. The
figures come from the unit test at commit a40961e (``make -C tb/unit/tracker test
FORM=asic``). Each is 5 cycles above the run recorded in ``runs/ooc/tracker.md``
(section "Line rate in every arrival order and the CRC part as the rules give it"),
which was made before the state sweep, because the first segment of each check now
waits for a sweep step.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Check
     - Segments
     - Measured (cycles)
     - At ``L`` = 18 (cycles)
   * - ``turn_inorder_l18``, in order, no island
     - 54
     - 1,171
     - 1,309 (24.2 each)
   * - ``turn_extend``, extending island 0 across a hole at the edge
     - 50
     - 1,185
     - 1,311 (26.2 each)
   * - ``turn_inorder_island``, in order below an island
     - 50
     - 1,132
     - 1,262 (25.2 each)
   * - ``turn_split_fpdu``, ten FPDUs in three
     - 30
     - 913
     - 943 (31.4 each)
   * - ``turn_frag_join``, eight groups of five
     - 40
     - 1,310
     - 1,309 (32.7 each)
   * - ``turn_park_replay``, ten swapped pairs (listed miss)
     - 20
     - 823
     - 783 (39.2 each)
   * - ``turn_two_conns_inorder``, two connections alternating, single pieces
     - 108
     - 3,185
     - 3,461 (32.0 each)
   * - ``turn_two_conns_split``, two connections alternating, FPDUs in three (listed
       miss)
     - 60
     - 2,285
     - 2,345 (39.1 each)

The top-level cases ``min_frames_inorder_line_rate`` and ``min_frames_extend_line_rate``
send minimum frames of one connection at line rate, in order and extending an island,
and lose no frame, and ``r3_crc_split_offsets`` sends each FPDU of lane 1 as head,
tail and middle and meets its latency limit. The FPDU rate lies inside one order and
does not pass through the tracker, which sees one done per order whatever the FPDU
count.

Block RAM
---------

Every memory is built from DP16KD blocks (18 Kbit). The table counts blocks at the
shape that the FPGA form of the wrapper picks (section "Wrappers").

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 28

   * - Memory
     - Organisation
     - Blocks
     - Requirements row (blocks)
   * - frame FIFO data, one per port
     - 1024 x 72
     - 8
     - MAC, frame FIFO (16)
   * - frame FIFO descriptor, one per port
     - 128 x 38
     - 4
     - MAC, frame FIFO
   * - segment buffer, one per lane
     - 512 x 72
     - 4
     - parser (4)
   * - key table and bucket table
     - 1024 x 108, 1024 x 36
     - 8
     - lookup (8)
   * - state SRAM
     - 1024 x 576
     - 32
     - tracker (32)
   * - island pool
     - 512 x 324, 18 slices of 512 x 18, every slice read
     - 18
     - none
   * - island free list, one per lane
     - 256 x 8
     - 2
     - none
   * - parking buffer, one per lane
     - 1024 x 64
     - 8
     - MPA unit (8)
   * - CRC constants
     - 32 x 32, two read ports
     - 2
     - CRC (1)
   * - STag table, one copy per lane
     - 1024 x 144
     - 16
     - placement (20)
   * - write-combining buffer, one per lane
     - 512 x 72
     - 4
     - placement
   * - receive-buffer table
     - 2048 x 62
     - 7
     - none
   * - completion store, list table and free list, one set per lane
     - 128 x 176, 128 x 36, 1024 x 26, 128 x 7
     - 18
     - none
   * - write crossing FIFO, one per lane
     - 512 x 10, 512 x 36, 512 x 15
     - 6
     - SDRAM controller (4)
   * - SDRAM host write and read buffers
     - 256 x 32, two
     - 2
     - SDRAM controller
   * - completion queue
     - 512 x 144
     - 4
     - host (36)
   * - completion drain FIFO
     - 512 x 36
     - 1
     - host
   * - counter memory
     - 64 x 32
     - 1
     - host
   * - trace buffer
     - 4096 x 144
     - 32
     - host
   * - total
     -
     - 177
     - 129, of 208

The requirements estimate 129 blocks. The design uses 48 more:

- the island pool (18), the receive-buffer table (7) and the completion stores with
  their list tables and free lists (18), which the design review added (rows S2, S3 and
  R1), 43 blocks;
- the frame FIFO's descriptor memories (4), against 8 blocks of transmit FIFO that the
  receive-only prototype does not need, 4 fewer;
- the SDRAM host buffers (2), the burst start memories of the write crossings (2), the
  drain FIFO (1), the counter memory (1) and the second block of the CRC constant table
  (1), which a 32-bit word read on two ports in one cycle needs, 7 blocks;
- the tracker's free lists of island records (2), which replace a used map of 256
  flip-flops and its search in each lane, 2 blocks.

That is 129 + 43 - 4 + 7 + 2 = 177, which leaves 31 of the 208 blocks free. The
completion unit's list table and free list take three blocks a lane in place of the
64-slot search in flip-flops, which cost about 2,200 LUT4 a lane. The list table is
1024 x 26 and not 1024 x 18 because its 12-bit reset epoch removes the wait after
close soft resets (design review R30). The counts
follow from the organisations by the wrapper's shape rule, and the wrapper alone was
checked with yosys ``synth_ecp5`` for the state SRAM, STag table, receive-buffer table,
frame FIFO data, completion queue, trace buffer and CRC table. Synthesis removes a
block whose outputs nothing reads. At commit 010dca7 the table summed to 178 and
synthesis kept 172: both frame FIFO time memories, three of the island pool's 18
slices and one of the receive-buffer table's 8 had no reader. The time memories are
gone from the RTL, the receive-buffer table stores only the 62 bits that placement
reads, in 7 blocks, and the pool's last three slices now hold the closed part of a
fragment island (section "Island record"), which the tracker reads.

Logic
-----

The units placed and routed alone give these LUT4 counts (out-of-context runs, records
in ``runs/ooc``). The requirements rows are for both lanes or ports where the unit is
doubled.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Measured LUT4
     - Requirements
     - Run
   * - receive port, two (MAC, frame FIFO, speed bridge, clock loss)
     - 1,022 (511 each)
     - 4,000
     - ``shell.md``
   * - parser, two
     - 2,374 (1,187 each)
     - 5,000
     - ``front.md``
   * - lookup
     - 2,354
     - 3,000
     - ``front.md``
   * - MPA unit with its CRC unit, two
     - 12,024 (6,012 each)
     - 16,000 (12,000 + 4,000)
     - ``mpa.md``
   * - placement, two
     - 4,780 (2,390 each)
     - 6,000
     - ``place_cq.md``
   * - completion unit, two
     - 1,386 (693 each)
     - in the host row
     - ``place_cq.md``
   * - SDRAM crossings, heads, arbiter and controller
     - 1,606
     - 2,500
     - ``sdram.md``
   * - host block (registers, bridge engine, trace, drain, register crossing)
     - 3,786
     - 4,000
     - ``host.md`` (trace, drain and crossing synthesized only)
   * - tracker, two lanes
     - 15,196 and 1,209 CCU2C
     - 7,000
     - ``tracker.md``

The measured units other than the tracker come to 29,332 LUT4 against 40,500 that the
requirements give the same rows (47,500 less the tracker's 7,000). The host block and
the completion units together (5,172 against the host row's 4,000) are over their row.
The lookup, MPA, placement, parser, receive and SDRAM rows are under, and the lookup's
relocating insert takes about 490 LUT4 of its 2,354. In the host
block the register block (section "Counter engine") takes 2,052 LUT4 and 246 CCU2C.
Trial syntheses with one part removed at a time put about 930 logic cells (a CCU2C
counted as two) in the counters, about 580 in the loading of the 256-bit data window
and about 550 in the read multiplexer.

The tracker, with 17,614 combinational cells (LUT4 and two per CCU2C), is about two
and a half times its row. A lane has one SECDED decoder and one encoder stepped over
the four words, where four of each took 2 x 4 x (524 + 173) = 5,576 LUT4, and it takes
island records from a free list in block RAM, where a used map and its search took
about 1,400 LUT4. A synthesis that keeps the hierarchy gives the lanes 6,757 and 6,770
LUT4 and 591 CCU2C each of their own besides the decoder (524) and the encoder (173).
By the trial syntheses of ``runs/ooc/tracker.md`` the word multiplexer in front of the
decoder takes at least 354 cells of a lane, the image multiplexer in front of the
encoder 405 and the subtractors of the island list step 405. By earlier ones the piece
arithmetic takes about 1,000, the closed CRC part of the rules 173 LUT4 and 147
flip-flops, and the park decision without a locate 131 cells. The bypass costs nothing that synthesis shows. The rest is the
working copy of the entry with its sources and the order context.

The whole design synthesizes to 40,742 LUT4 and 4,719 CCU2C (commit 13e0e48), under
the 47,500 LUTs of the requirements. Placed, with a carry cell taking two logic cells,
it is 54,062 logic cells, 64% of the device, and 6,562 over the plan.

SDRAM
-----

Section "SDRAM throughput" gives the measured figures. Bulk traffic reaches 93% (16-word
bursts) to 99% (256-word bursts) against the 70% that the requirements assume, so 350
MB/s holds with margin. A scattered 5-word write takes 7.6 cycles against the about 8 of
design review R14. The worst small-write pattern (both ports at line rate with 24-byte
FPDUs) takes 40% of the SDRAM with random banks and 71% when every write lands in one
bank, against the about 63% worst case of R14. The one-bank pattern misses that figure
(design review R25), placement still fits, and 28% is left for host access. In the
full-length runs of ``make long`` on commit a40961e the controller moved a word in 98.4%
of its busy cycles with bulk traffic and in 77.6% with bulk on one port, scattered small
FPDUs on the other and host readback (77.0% in runs/long/line_rate.md, commit 83c631a).
The pins cannot offer more than about 290 MB/s, so 350 MB/s at saturation was not shown.

Completion drain rate
---------------------

The FT232H carries at most about 40 MB/s in synchronous FIFO mode. A drain response
holds 18 bytes per entry and 3 bytes of header per command, so the bridge drains about
2.2 million entries a second. Each port at line rate posts one entry per untagged
message, so the queue overflows when messages arrive more often than one per 113 byte
times on each port (125 MB/s / 1.1 million per second). Smaller messages at line rate
on both ports overflow the queue. That is a stated limit, not a stall: the queue sets
its overflow flag and counts the lost entries (design review R12). The full-length
run ``completion_drain`` drained 512 held entries at 2.34 million a second on commits
83c631a and a40961e, with the FT232H model holding off 10% of its cycles.

Latency
-------

Latency is measured from the last byte, at the RGMII pins, of the segment that makes a
completion due, to the cycle in which the completion entry is written into the
completion queue, with both ports at line rate. The requirements limit it to 20 µs.

The lane reads each committed frame exactly once. The TCP checksum is summed in the rx
clock domain as the frame arrives, so the parser knows the verdict when the headers
have passed and streams the payload on to the MPA unit without a second pass over the
frame. Three cases bound the latency.

* Bulk. Both ports carry 1,518-byte frames of RDMA Write FPDUs and a frame on each
  port commits in the same cycle. Each lane streams 1,460 bytes at 400 MB/s, and the
  SDRAM writes both lanes' 2,920 bytes at its bulk rate.
* Small FPDUs. Both ports carry frames of sixty 24-byte tagged FPDUs, each placing 4
  bytes at a scattered address. A lane is budgeted 8 core cycles per FPDU, 9.6 µs for
  the frame, and every FPDU costs the SDRAM one activation.
* Replay. The completing segment closes a hole, and the lane holds the most parked
  bytes the rules allow behind it. The segment is full of Read Responses with L set
  and 4 payload bytes (24-byte FPDUs, each a type 2 entry that writes data), 59 of
  them, and ends with the header of a long Read Response. On a connection with markers
  the whole next segment, 1,460 bytes that count 870, is parked behind it: the long
  Read Response's payload up to a few bytes past the last whole marker, then 25
  zero-length Read Responses. The other lane keeps its small-FPDU load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term (µs)
     - Bulk
     - Small FPDUs
     - Replay
   * - RGMII capture, FCS check, commit
     - 0.04
     - 0.04
     - 0.04
   * - commit crossing into the core domain
     - 0.06
     - 0.06
     - 0.06
   * - header parse, lookup, tracker read-modify-write
     - 0.5
     - 0.5
     - 0.5
   * - lane pass of the segment
     - 3.7
     - 9.6
     - 8.3
   * - replay of parked bytes through the lane
     - 0
     - 0
     - 9.0
   * - SDRAM writes not hidden under the lane pass
     - 2.8
     - 0.3
     - 0
   * - one refresh and one host burst
     - 0.4
     - 0.4
     - 0.4
   * - acknowledge crossing, deferred queue, queue write
     - 0.2
     - 0.2
     - 0.2
   * - total
     - 7.7
     - 11.1
     - 18.5

The SDRAM terms use a bulk rate of about 450 MB/s and about 64 ns per scattered
single-word write. The head queues (section "Head queues") add three sdram cycles,
24 ns, from a burst's last beat to its acknowledge, which the acknowledge row of
0.2 µs takes.

The replay column uses costs measured at the pins, not a byte rate. An entry whose
FPDU writes no byte takes 4 core cycles (80 ns), because the flush of the write path
then finds nothing held (section "Write path"). An entry that writes data takes 7
cycles (140 ns), so the 59 entries of the segment take 8.3 µs. Payload is written at 4
bytes a cycle, 200 MB/s a lane, and a burst only once its last beat has crossed, so the
replay's long Read Response is written about 7.5 µs after the segment's last entry. The
25 entries of the last stretch have been made meanwhile and follow within 1.5 µs. The
case ``latency_replay_marked_data`` takes 18.68 µs. The deferred entries that the same
edge move releases are posted behind the replay, about 5 cycles (100 ns) each, and the
shared limit (section "Parking and replay") lets a lane that holds those 870 counted
bytes store one of them. ``latency_replay_deferred_release``, which offers 64 such
entries in a located segment behind the parked one, keeps that one and takes
18.74 µs. With payload alone (a segment of Write payload in front of a whole
parked segment of one Read Response) it took 17.98 µs. On a connection without markers
the parked bytes count in full, and the entries set the pace: 896 bytes of the same
4-byte Read Responses behind a segment of 60 took 15.39 µs, and zero-length ones
10.89 µs.

``PARK_MAX_BYTES`` counts the parked bytes of the whole lane, because when the holes
of several connections of one lane close in back-to-back frames, the later
connections' entries wait for the earlier ones' replays. It is the lane's replay
backlog that must be bounded, and with the lane-wide limit it is never more than one
connection could park alone. Each further connection still adds a closing segment and
a replay order of its own. Four connections sharing the limit took 12.46 µs with
zero-length Read Responses and 12.83 µs with Read Response payload.

A lane that is still replaying when the next frame commits delays that frame. A full
frame follows the completing one 12.3 µs later, and its own 59 entries take 8.3 µs
after the replay ends, so it completes within about 15 µs.

The figures come from runs at the pins in the top-level testbench, asic form, with
cases built for them and not kept (runs/latency/parking_limit.md). The cases
``latency_replay_counted_limit``, ``latency_replay_marked_data`` and
``latency_replay_two_connections`` keep three of their patterns, and
``latency_replay_deferred_release`` adds the deferred entries behind the replay.

The unit measurements since this budget was drawn move its terms both ways. The first
two rows together measured 0.1 µs in the receive shell unit test. The front (parser
verdict at word 6, a lookup that may wait 18 cycles for its turn, tracker read to
order in 7 cycles, first read of the MPA unit 6 cycles later) can take about 40
cycles, 0.8 µs, against the 0.5 µs row. The lane pass of a small-FPDU frame measures
about 6 µs (277 to 291 MPA cycles, 5 placement cycles an FPDU) against the 9.6 µs
row. The SDRAM is faster than assumed for bulk (465 to 495 MB/s) and for scattered
writes with random banks (40 ns), and slower when all writes land in one bank
(73 ns). The top-level measurements below show more for bulk frames, because the
estimate leaves out the lane's own write drain.

Measured latency
~~~~~~~~~~~~~~~~

The top-level testbench times every completion entry of every case. The reference
model names the frame that makes each entry due, which is the frame that carries the
FPDU's last byte or the one that closes the hole in front of it (``expect_due.txt``).
The port driver stamps the time at which the last byte of each frame's TCP segment is
complete at the RGMII pins, the RXC edge that samples its high nibble, so the pad and
FCS bytes behind it count against the limit. The testbench pairs every entry that the
completion queue takes, one that a full queue drops included, with its due line by its
place in the connection's order, and takes the queue's clock edge as its end. A case
fails when an entry takes more than 20 µs, when an entry finds no due line or one of
another type, when it is posted before its frame has reached the pins, and when a due
line is never met. The top-level test target shows the check failing with a planted
limit of 0.1 µs and with one due line taken away.

Three cases carry the traffic of the budget on both ports at line rate, eight frames a
port, and end every frame with a zero-length Send so that each frame makes one entry
due. We split their worst entries at the lane's handshakes (speed bridge word, work
order, done message, completion post) in a probe of the same simulation. The split
was made on an earlier RTL than the table of cases below, whose run of commit a40961e
gives 11.42, 7.62 and 19.07 µs for the three cases.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term (µs)
     - Bulk
     - Small FPDUs
     - Replay
   * - last byte at the pins to the first lane word
     - 0.24
     - 0.24
     - 0.23
   * - first lane word to the work order (parser, lookup, tracker)
     - 0.58
     - 0.58
     - 0.46
   * - lane pass of the segment
     - 4.20
     - 6.50
     - 5.32
   * - replay of the parked bytes
     - 0
     - 0
     - 6.26
   * - end of the last pass to the queue write (write drain, SDRAM, acknowledge)
     - 6.28
     - 0.18
     - 6.78
   * - total
     - 11.30
     - 7.50
     - 19.05

The bulk case comes from ``latency_bulk_line_rate`` (1,360 bytes of RDMA Write and a
Send in each frame, lane 1, frame 1), the small-FPDU case from
``latency_small_fpdus_line_rate`` (59 tagged 24-byte FPDUs and a Send, lane 1, frame
0) and the replay case from ``latency_replay_under_load`` (lane 0, frame 4).

The wait for the write acknowledge is the term that the derivation misses. A lane
passes bulk payload at 8 bytes a cycle, but its write path drains at 4 bytes a cycle
(200 MB/s, section "Write path"), and a burst is written only once its last beat has
crossed. When the bulk pass ends, lane 1 still holds about 850 bytes, which take
4.3 µs to drain into the write crossing, and the last burst is acknowledged 1.9 µs
after its last beat. The entry thus waits 6.3 µs (6.8 µs after the replay), against
the 3.4 µs that the derivation gives the bulk case's SDRAM, refresh and acknowledge
rows together. The small-FPDU frame writes 4 bytes an FPDU, far below the drain rate,
and its lane pass of 6.5 µs makes up most of its latency.

The replay column of the split was measured with the earlier limit of 2,048 parked
bytes, a whole 1,460-byte segment and 588 more bytes of one 2,028-byte Send, which
replays at the bulk rate. The cases park ``PARK_MAX_BYTES`` of one Send in two
segments, and their worst entries are those of the table below.

In ``r3_crc_split_offsets`` lane 1 receives every 64-byte FPDU as three minimum frames
(head, tail, middle). The tracker needs four orders for them (framed, fragment through
the CRC field, framed and combine at the edge) and keeps the connection's working copy
from one frame to the next (section "Pipeline"), so the frames no longer queue, and the
worst entry takes 1.90 µs (commit a40961e). Before, with seven orders for the three
frames, it took 66.85 µs (commit 13e0e48).

The worst entry of every case is listed below with the port and frame number that made
it due, from the top-level test of the clean-checkout CI of commit cac51bc (``make -C
tb/top test``, asic form). Both wrapper forms give the same worst entry in every case.

.. list-table::
   :header-rows: 1
   :widths: 34 40 8 9 9

   * - Case
     - Traffic
     - Entries
     - Worst (µs)
     - Port, frame
   * - ``crc_part_64k``
     - 66,040-byte Read Responses, CRC parts of 65,536 bytes and more
     - 2
     - 10.05
     - 0, 47
   * - ``edge_release_before_replay``
     - take of an island, then replay of a parked one
     - 10
     - 2.80
     - 0, 4
   * - ``edge_release_random_order``
     - minimum frames shuffled, takes before replays
     - 120
     - 4.65
     - 1, 47
   * - ``five_segment_reorder``
     - arrival order 1, 3, 5, 2, 4 on lane 0
     - 3
     - 9.40
     - 0, 4
   * - ``fpdus_begin_at_markers``
     - FPDUs that begin at a marker, both lanes
     - 10
     - 3.23
     - 1, 5
   * - ``frame_and_stag_faults``
     - frame, lookup and STag faults on both lanes
     - 8
     - 9.54
     - 1, 2
   * - ``framing_error_leading_marker``
     - wrong FPDUPTR in an FPDU's leading marker
     - 4
     - 6.84
     - 1, 1
   * - ``latency_bulk_line_rate``
     - bulk frames at line rate on both ports
     - 16
     - 11.45
     - 1, 2
   * - ``latency_replay_counted_limit``
     - a marked whole segment parked behind 71 zero-length Read Responses, a
       second connection at the limit
     - 159
     - 16.30
     - 0, 9
   * - ``latency_replay_deferred_release``
     - a marked whole segment parked behind 59 Read Responses of 4 bytes, a
       deferred entry released behind its replay
     - 218
     - 18.74
     - 0, 3
   * - ``latency_replay_marked_data``
     - a marked whole segment parked behind 59 Read Responses of 4 bytes
     - 93
     - 18.68
     - 0, 2
   * - ``latency_replay_small_sends``
     - 2,048 bytes of small Sends behind a hole, 1,400 refused and sent again
     - 142
     - 10.54
     - 0, 3
   * - ``latency_replay_two_connections``
     - two connections' holes closed back to back
     - 135
     - 9.59
     - 0, 3
   * - ``latency_replay_under_load``
     - 896 parked bytes replayed, small FPDUs on port 1
     - 9
     - 13.18
     - 0, 4
   * - ``latency_small_fpdus_line_rate``
     - small-FPDU frames at line rate on both ports
     - 16
     - 8.69
     - 1, 4
   * - ``mc1_parked_joins_header_island``
     - message model counterexample 1
     - 8
     - 5.25
     - 0, 7
   * - ``mc2_parked_fin_island``
     - message model counterexample 2
     - 4
     - 4.16
     - 0, 4
   * - ``mc3_touching_parked_islands``
     - message model counterexample 3
     - 4
     - 5.31
     - 0, 6
   * - ``mc4_fragment_before_extend_parked``
     - message model counterexample 4
     - 4
     - 3.34
     - 0, 6
   * - ``min_frames_extend_line_rate``
     - minimum frames extending an island at line rate
     - 2
     - 3.93
     - 0, 800
   * - ``min_frames_inorder_line_rate``
     - minimum frames in order at line rate
     - 2
     - 1.14
     - 0, 407
   * - ``min_frames_random_order_s1``
     - minimum frames shuffled, seed 1
     - 18
     - 10.44
     - 0, 209
   * - ``min_frames_random_order_s2``
     - minimum frames shuffled, seed 2
     - 5
     - 8.93
     - 0, 192
   * - ``min_frames_random_order_s3``
     - minimum frames shuffled, seed 3
     - 10
     - 8.28
     - 1, 224
   * - ``park_replay_latency``
     - 896 parked bytes replayed, port 1 idle
     - 1
     - 13.07
     - 0, 4
   * - ``r12_small_sends_no_drain``
     - zero-length Sends at line rate, queue full
     - 700
     - 6.16
     - 1, 3
   * - ``r13_small_fpdus_line_rate``
     - small FPDUs at line rate, RDMA Writes only
     - 0
     - no entry
     -
   * - ``r1_completion_order``
     - entries deferred behind a hole
     - 6
     - 8.83
     - 1, 2
   * - ``r26_whole_segment_parked``
     - the worked Write with segment 13 ahead of 12
     - 0
     - no entry
     -
   * - ``r2_unmarked_send_between``
     - fragment parked behind an unmarked Send
     - 1
     - 8.33
     - 0, 4
   * - ``r3_crc_split_offsets``
     - FPDUs split at every offset, lane 1 out of order
     - 8
     - 1.81
     - 1, 33
   * - ``r4_send_and_readreq_same_msn``
     - Sends and Read Requests in one frame
     - 4
     - 3.93
     - 0, 0
   * - ``r4_two_fpdu_send_orders``
     - two-FPDU Send in both orders
     - 4
     - 9.70
     - 0, 1
   * - ``r5_single_segment_delays``
     - 64 KB Writes with one segment delayed
     - 0
     - no entry
     -
   * - ``r5_slot_exhaustion``
     - five parked fragments on lane 0
     - 5
     - 7.22
     - 0, 15
   * - ``refused_extend_parked_posts_once``
     - refused extend of a parked island
     - 48
     - 7.69
     - 0, 13
   * - ``send_after_write_ack_order``
     - Sends behind an 8 KB Write
     - 3
     - 6.66
     - 0, 7
   * - ``send_variants``
     - every untagged message kind
     - 9
     - 6.69
     - 1, 1
   * - ``tagged_head_then_fragment``
     - tagged header, then a fragment of its FPDU
     - 0
     - no entry
     -
   * - ``teardown_with_deferred``
     - teardown with a deferred entry, re-create
     - 2
     - 9.62
     - 0, 5
   * - ``top_core_reset``
     - core soft reset in mid-traffic
     - 6
     - 10.54
     - 0, 11
   * - ``top_core_reset_many``
     - 259 core soft resets in two groups
     - 10
     - 8.91
     - 1, 2
   * - ``top_core_reset_wrap``
     - fifteen core soft resets, the last in mid-traffic
     - 4
     - 8.64
     - 0, 1
   * - ``top_cq_pointers``
     - CQ_HEAD, CQ_TAIL and CQ_COUNT around a drain
     - 5
     - 4.59
     - 0, 0
   * - ``top_fence_again``
     - FENCE written while the lane's fence is busy
     - 0
     - no entry
     -
   * - ``top_fence_defer_budget``
     - FENCE writes among deferring FPDU ends
     - 256
     - 6.72
     - 1, 23
   * - ``top_host_sweep``
     - registers, bridge commands, table-command results
     - 3
     - 8.76
     - 0, 1
   * - ``top_mdio``
     - MDIO frames on both PHYs under traffic
     - 2
     - 9.41
     - 1, 9
   * - ``top_port_enable_toggle``
     - PORT_ENABLE toggled under line-rate Writes
     - 1
     - 8.24
     - 0, 46
   * - ``top_port_enable_toggle_crc``
     - the same with CRC
     - 1
     - 8.30
     - 0, 46
   * - ``top_register_reset_values``
     - register values at power-on
     - 1
     - 3.38
     - 0, 0
   * - ``top_rx0_soft_reset``
     - rx0 soft reset in mid-frame
     - 2
     - 9.98
     - 0, 6
   * - ``top_rx1_clock_stop``
     - rx clock stop on port 1
     - 2
     - 9.69
     - 1, 6
   * - ``top_rx1_soft_reset``
     - rx1 soft reset in mid-frame
     - 2
     - 9.98
     - 1, 6
   * - ``top_rx_clock_stop``
     - rx clock stop on port 0
     - 2
     - 9.69
     - 0, 6
   * - ``top_sdram_reset``
     - SDRAM soft reset in mid-traffic
     - 2
     - 9.97
     - 0, 11
   * - ``top_sdram_reset_long``
     - sdram soft reset held 250 µs
     - 4
     - 10.40
     - 1, 7
   * - ``top_trace_capture``
     - four trace captures under traffic
     - 0
     - no entry
     -
   * - ``top_tx_reset``
     - tx soft reset under traffic
     - 2
     - 10.37
     - 0, 6
   * - ``top_usb_reset``
     - usb soft reset under traffic
     - 2
     - 10.37
     - 0, 6
   * - ``top_usb_reset_cuts_response``
     - usb soft resets that cut responses
     - 1
     - 4.37
     - 0, 0
   * - ``top_usb_reset_in_drain``
     - usb soft reset that cuts a drain of 300
     - 305
     - 6.88
     - 0, 3
   * - ``trace_fin_drop_class``
     - trace of an empty FIN dropped as drop_fin
     - 1
     - 7.30
     - 0, 6
   * - ``tracker_drop_classes``
     - every tracker drop class, parser drops
     - 108
     - 10.12
     - 1, 4
   * - ``tracker_framing_error_later_fpdu``
     - framing errors in a later FPDU of an order
     - 4
     - 5.43
     - 1, 0
   * - ``tracker_generation_drops``
     - lookup and state generation drops
     - 1
     - 1.17
     - 1, 2
   * - ``tracker_island_pool_empty``
     - island records of lane 1 exhausted
     - 0
     - no entry
     -
   * - ``tracker_rst_after_fin``
     - RST after a FIN
     - 5
     - 10.06
     - 0, 1
   * - ``untagged_buffer_faults``
     - receive-buffer faults on lane 0
     - 9
     - 6.50
     - 0, 0
   * - ``write_inorder``
     - 8 KB RDMA Write in order
     - 0
     - no entry
     -

These are short cases of at most a few hundred frames a port, and those that keep both
ports at line rate (the three above, ``r12_small_sends_no_drain`` and
``r13_small_fpdus_line_rate``) last eight frames a port. Cases that carry only RDMA
Writes post no entry and measure nothing.

The full-length runs (``make long``, Verilator, asic form) carry at least 2,000 frames a
port at line rate and are judged as a case is, latency included. The figures below come
from the RTL of cac51bc (runs/long/line_rate.md). All six pass, with both ports at 125.0
MB/s and no drop.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Run
     - Traffic
     - Worst (µs)
   * - ``bulk``
     - 1,518-byte frames, RDMA Write and a zero-length Send each
     - 11.55
   * - ``min_frames``
     - minimum frames of 24-byte FPDUs in order
     - 1.26
   * - ``small_fpdus``
     - frames of 24-byte and of 20-byte tagged FPDUs, each closed by a Send
     - 8.74
   * - ``replay_under_load``
     - up to 896 parked bytes replayed on port 0, round after round, small FPDUs on
       port 1
     - 13.27
   * - ``sdram_mix``
     - bulk on port 0, scattered small FPDUs on port 1, host readback
     - 10.55
   * - ``completion_drain``
     - a Write and four zero-length Sends a frame, queue held, then drained
     - 11.49

The mean latency of the replay run's first 100 entries on port 0 is 9.91 µs and of its
last 100 13.09 µs, so later rounds take longer than the first ones, and the cause was not looked
into. The runs use the testbench's own clock offsets of the two ports, so the worst
alignment of both ports' frames with refresh, host bursts and the other lane's bursts has
not been searched.

Verification
============

The testbenches check the RTL against a Python reference model, the tracker rules are
model-checked (section "Model checks"), and every review finding maps to a test, case
or run (table below).

Reference model
---------------

The reference model is a Python package (``ref/iwarpref``, standard library only) that
plays both ends of the wire. Its transmit side builds iWARP traffic for the
testbenches, and its receive side predicts what the subsystem must leave behind: the
host memory image, the completion entries of every connection in order, and the drop
counters of each lane. ``ref/gen_cases.py`` writes one directory per case under
``tests/cases``, and ``ref/compare.py`` checks a testbench's dump of a run against the
case.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``crc.py``
     - CRC32c, and the ``x^(8n)`` shift and combine of partial-FPDU registers
   * - ``wire.py``
     - RDMAP and DDP headers, MPA framing with pad, markers and CRC, marker geometry
   * - ``net.py``
     - Ethernet (optional VLAN tag), IPv4 and TCP framing, checksums, FCS, parsing
   * - ``traffic.py``
     - connections, messages, segmentation and frames of one case
   * - ``model.py``
     - the receive path: lookup, tracker, parking, placement, completions, counters
   * - ``casefile.py``
     - case files: writing, reading, and running a case through the model
   * - ``compare.py``
     - comparison of a testbench dump with a case

The model's own tests run with ``python3 -m unittest discover -s tests/ref -t .`` (73
tests at commit a40961e, about 8 s). The cases are regenerated with ``python3
ref/gen_cases.py`` (all cases) or with case names as arguments. ``--full --out
build/cases`` writes the full-size variants.

The generator follows RFC 5040, RFC 5041 and RFC 5044 with the wire facts of section
"Markers and FPDUPTR" and the CRC byte order of section "CRC32c unit". The DDP control
byte holds T, L, four reserved bits and DV = 1, and the RDMAP control byte holds RV = 1,
two reserved bits and the opcode (RFC 5041, section 4.1, and RFC 5040, section 4.1).
Opcodes are 0 RDMA Write, 1 Read Request, 2 Read Response, 3 Send, 4 Send with
Invalidate, 5 Send with Solicited Event, 6 Send with Solicited Event and Invalidate,
7 Terminate. Sends use QN 0, Read Requests QN 1 (28 bytes of payload), Terminate QN 2,
and MSN starts at 1 on every queue (RFC 5041, section 4.3). Pad bytes are zero, and the
CRC field is zero when CRC is disabled. Frames are Ethernet II with at most one 802.1Q
tag, IPv4 and TCP with ACK and PSH, options only where a case says so, and frames
shorter than 60 bytes are padded.

The model runs a case's host operations and frames in the order that the
synchronisation points allow (port 0's frames before port 1's between two points) and
applies the rules of this specification to each frame. The tracker follows the
out-of-order rules step by step, and every park, fragment, joint, replay, island taken
by the edge and FIN taken is appended to ``Model.trace``, which the model tests read.
The model places bytes when the rules place them and does not model time, so it
predicts the final memory, the order of each connection's entries and the counters,
but not the order between connections. The write-acknowledge wait is reduced to its
visible effect, the list in ``expect_deps.txt``, and latency to the frame whose
processing makes each entry due, the list in ``expect_due.txt``, which the top-level
testbench times.

Where this specification leaves a point to the model, it decides as follows:

- placement never waits for the CRC, so an FPDU whose CRC fails has its payload placed
  where its checks pass and posts type 3 in place of its normal entry;
- a Send with Invalidate does not touch the STag table, the host invalidates after it
  reads the entry;
- the host drains the completion queue continuously unless the case says ``cqhold``,
  and then holds it to the end, so the entries kept are the first 512 posted;
- fault records are unlimited, and every case sends its faulted FPDUs in order, so no
  case holds more than eight open at once;
- the model takes an FPDU as tagged from its T bit (see "Open points"); the generator
  never sends an FPDU whose T bit and opcode disagree.

The model cannot produce ECC errors or reset epochs, and it does not check every whole
marker against the framing, because the generator never corrupts a marker. It keeps
the generation of each lookup entry apart from that of the state entry, so the
keywords ``state_create``, ``state_destroy`` and ``lookup_replace`` give admission
steps 3, 4 and 7. A code 4 error keeps the state's generation, and later segments of
the newer lookup entry count ``drop_conn_err`` at step 6, as in the tracker.

Case files
----------

A case is a directory ``tests/cases/<name>`` holding eight text files. The first line
of each file says that it is generated and by which script, and the description of the
case follows as comment lines at the top of ``setup.txt``. Every number in
``setup.txt`` and the frame files is hexadecimal without a prefix. Lines that begin with
``#`` are comments, and ``#`` may also start a trailing comment in the expected files.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``setup.txt``
     - host operations and synchronisation points, in order
   * - ``frames_p0.txt``, ``frames_p1.txt``
     - frames for port 0 and port 1, with their gaps and synchronisation points
   * - ``expect_memory.txt``
     - every host memory byte that the run must write, with its final value
   * - ``expect_completions.txt``
     - completion entries in the model's posting order
   * - ``expect_counters.txt``
     - every counter with its final value
   * - ``expect_deps.txt``
     - memory that must already be written when a completion entry is posted
   * - ``expect_due.txt``
     - for every completion entry, the frame whose processing makes it due

The top-level cases of the reset tests (``top_core_reset``, ``top_rx_clock_stop``,
``top_sdram_reset``) also hold ``events.txt``, the resets and clock stops to apply.

A testbench reads ``setup.txt`` a line at a time (``$fgets``), skips comments and splits
the line with ``$sscanf``. Connection ids, STags and addresses are given as the host
writes them through the register block.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Keyword
     - Fields
     - Action
   * - ``conn``
     - id lane generation remote_ip local_ip remote_port local_port rcv_nxt s0
       markers crc
     - create the connection: lookup insert and state initialisation
   * - ``stag``
     - stag valid key rw owner base length to_base
     - write the STag entry at index ``stag[17:8]`` in both lanes' copies
   * - ``rbuf``
     - conn qn valid base buf_log2 ring_log2 msn_limit
     - write the receive-buffer record; ``base`` is a byte address, a multiple of 64
   * - ``destroy``
     - id
     - tear the connection down and remove its lookup entry
   * - ``state_create``
     - id lane generation s0 markers crc
     - tracker create alone, over whatever the state entry holds; the lookup entry
       keeps its generation
   * - ``state_destroy``
     - id
     - tracker destroy alone; the lookup entry stays
   * - ``lookup_replace``
     - id lane generation remote_ip local_ip remote_port local_port
     - remove the lookup entry and insert it again with this generation; the state
       entry is not touched
   * - ``cqhold``
     -
     - stop draining the completion queue until the end of the run
   * - ``sync``
     - n
     - barrier, see below
   * - ``end``
     -
     - wait for both ports to finish and both lanes to drain, then drain and dump

The model starts every connection with ``rcv_nxt`` equal to ``s0``. The remote side is
the sender of the frames, so a frame's source address and port are the connection's
remote address and port.

Each frame file is a sequence of records:

.. code-block:: text

   sync 0
   frame c 5ee
   02 00 00 00 00 02 02 00 00 00 00 01 08 00 45 00
   ...
   end

``frame GAP LENGTH`` is followed by exactly ``LENGTH`` bytes as two-digit hexadecimal
tokens, 16 to a line (``$fscanf`` with ``%h``). The bytes run from the destination MAC
address through the FCS, and the PHY model adds the preamble and SFD. ``GAP`` is the
idle time before the next frame's preamble in byte times, 12 (``c``) at line rate. A
frame with a bad FCS or checksum is meant, and is listed among the case's faults.

``sync n`` appears in the setup and in both frame files. A port stops at its ``sync n``
until the host script has passed its own ``sync n``. The host script waits at ``sync n``
until both ports have reached theirs (or their end) and both lanes have drained, which
the fence register shows. Every case begins with ``sync 0`` after the first host
operations, so no frame is sent before the connections exist.

Expected results
----------------

The testbench dumps three files into a directory of its own and runs
``python3 ref/compare.py tests/cases/<name> <dump directory>``. The tool prints
``<name>: PASS`` and exits with 0, or lists the differences (at most 20) and ends with
``<name>: FAIL, N differences`` and exit status 1. A missing file or a line it cannot
parse is exit status 2 with the file and line number.

- Memory. ``expect_memory.txt`` and the dump's ``memory.txt`` hold lines of a byte
  address (8 hexadecimal digits) and a run of bytes as one hexadecimal string, at most
  32 bytes a line. The expected file lists exactly the bytes that the run writes. The
  dump lists every byte written during the run, with its final value (the SDRAM model
  keeps a written flag per byte). A byte written but not listed is a difference (a
  write outside a region), and so is a listed byte that was never written.
- Completions. One entry per line as 36 hexadecimal digits, bits 143 to 0 of the entry.
  The dump's ``completions.txt`` lists the entries in the order the host drained them.
  Within a connection the order must be exactly that of the expected file, and across
  connections any interleaving is accepted. When the expected counters set
  ``cq_overflow``, the dump must hold exactly 512 entries and each connection's entries
  must be a prefix of its expected entries.
- Counters. One counter per line: name, lane (``0``, ``1``, or ``-`` for the host block)
  and the decimal value. The dump must hold exactly the counters the case lists: per
  lane ``segment``, ``drop_fcs``, ``drop_ethertype``, ``drop_ip_header``,
  ``drop_ip_checksum``, ``drop_ip_fragment``, ``drop_not_tcp``, ``drop_tcp_checksum``,
  ``drop_no_payload``, ``drop_lookup_miss``, the tracker counters of section
  "Counters", and for the host ``cq_lost`` and ``cq_overflow``. ``drop_ip_header`` is
  the register description's ``drop_header``.
- Write dependencies. Each line of ``expect_deps.txt`` is ``lane conn index address
  length``: before the connection's entry number ``index`` (counted from 0 in the
  connection's own order) is written into the completion queue, the bytes ``[address,
  address + length)`` must already be in the SDRAM. A testbench checks it at the
  completion queue write, against the SDRAM model's written flags.
- Due frames. Each line of ``expect_due.txt`` is ``lane conn index type port frame``.
  The connection's entry number ``index``, counted as in ``expect_deps.txt``, has
  completion type ``type`` and is due with frame number ``frame`` of port ``port``,
  counted from 0 in the port's frame file. The top-level testbench times the entry
  from that frame (section "Latency") and writes ``latency.txt``, its summary, and
  ``latency_entries.txt``, one line per entry, into its dump directory.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Contents
   * - ``write_inorder``
     - 8 KB RDMA Write in order, the first case to bring a testbench up
   * - ``send_variants``
     - every untagged message kind (opcodes 1 and 3 to 7) in order behind a VLAN tag
   * - ``frame_and_stag_faults``
     - every parser and lookup drop, a duplicate, a VLAN-tagged connection, protection
       fault codes 1 to 5, an MPA CRC error, a Read Response (type 2)
   * - ``r1_completion_order``
     - entries of a Read Response and two Sends beyond a hole post in order
   * - ``r2_unmarked_send_between``
     - arrival order k, k+2, k+1 around an 88-byte Send without a marker
   * - ``r3_crc_split_offsets``
     - one FPDU split at every byte offset, in order and as a fragment with a CRC
       combine, with bad CRCs among them
   * - ``r4_two_fpdu_send_orders``
     - a two-FPDU Send in both orders
   * - ``r4_send_and_readreq_same_msn``
     - a Send and a Read Request with equal MSN
   * - ``r5_single_segment_delays``
     - the worked 64 KB Write once on each lane with single segments delayed, at the
       even positions on lane 0 and the odd ones on lane 1
   * - ``r5_slot_exhaustion``
     - a fifth fragment finds no parking slot and is counted
   * - ``r12_small_sends_no_drain``
     - completion queue overflow with both lanes at line rate
   * - ``r13_small_fpdus_line_rate``
     - frames of 20-byte and 24-byte FPDUs at line rate on both ports
   * - ``r26_whole_segment_parked``
     - the worked 64 KB Write with segment 13 ahead of segment 12, a whole segment
       without a locatable header parked (counting 870) and replayed, no drop
   * - ``send_after_write_ack_order``
     - Send entries wait for the earlier Write's data (``expect_deps.txt``)
   * - ``untagged_buffer_faults``
     - receive-buffer faults, codes 6 to 8, and a Terminate
   * - ``five_segment_reorder``
     - arrival order 1, 3, 5, 2, 4 with two islands at once
   * - ``teardown_with_deferred``
     - teardown discards a deferred entry and a parked fragment
   * - ``park_replay_latency``
     - ``PARK_MAX_BYTES`` of a Send parked in two segments behind a small-FPDU frame
       and replayed when the frame closes the hole
   * - ``latency_replay_two_connections``
     - two connections of lane 0 close their holes in back-to-back frames with the
       lane's parked bytes at ``PARK_MAX_BYTES``; the second connection's park is
       refused
   * - ``latency_replay_counted_limit``
     - a parked segment of a connection with markers, counting 870, whose replay ends
       26 FPDUs with entries behind a closing frame of 71 zero-length Read Responses;
       a second connection of lane 0 parks the 26 bytes left, a third is refused and
       sent again, and port 1 carries small FPDUs at line rate
   * - ``latency_replay_deferred_release``
     - the stream of ``latency_replay_marked_data`` with 64 zero-length Read Responses
       in a located segment behind the parked one, whose pass the shared limit cuts
       after one FPDU (``drop_defer_full``); the closing segment makes 86 entries due,
       the last of them the deferred entry released behind the replay, and the cut
       bytes are sent again
   * - ``latency_replay_marked_data``
     - a parked segment of a connection with markers, counting 870, whose replay
       writes a 961-byte Read Response and ends 25 zero-length ones, behind a closing
       frame of 59 Read Responses that each write 4 bytes at a scattered address; port
       1 carries small FPDUs at line rate
   * - ``latency_bulk_line_rate``
     - both ports at line rate, each frame 1,360 bytes of RDMA Write and a zero-length
       Send
   * - ``latency_small_fpdus_line_rate``
     - both ports at line rate, each frame 59 tagged 24-byte FPDUs and a zero-length
       Send
   * - ``latency_replay_under_load``
     - ``park_replay_latency`` on lane 0 while port 1 carries the frames of
       ``latency_small_fpdus_line_rate``
   * - ``mc1_parked_joins_header_island``
     - a piece parked whole joins an island that begins at a header
   * - ``mc2_parked_fin_island``
     - the edge takes a fully parked island that holds the FIN
   * - ``mc3_touching_parked_islands``
     - two islands that begin with parked bytes touch
   * - ``mc4_fragment_before_extend_parked``
     - a fragment beside a fully parked island inside the edge FPDU
   * - ``min_frames_inorder_line_rate``
     - 900 minimum frames of one connection at line rate on port 0, in order
   * - ``min_frames_extend_line_rate``
     - the same stream behind one held segment, so that 700 minimum frames each extend
       the island at line rate
   * - ``top_core_reset``, ``top_rx_clock_stop``, ``top_sdram_reset``
     - a core soft reset, an rx clock stop and an sdram soft reset in mid-traffic
   * - ``top_core_reset_wrap``
     - fifteen core soft resets close together, the last while both ports send
   * - ``top_core_reset_many``
     - 256 core soft resets, then three more; a connection written before each group
       and touched after it posts the epoch error, one created after it works
   * - ``min_frames_random_order_s1`` to ``_s3``
     - about 240 minimum frames a port at line rate, shuffled within windows of up to
       six segments, with fragments, parks, replays, joints, islands taken by the edge
       and CRC combines (counted in each case's description) and no drop
   * - ``fpdus_begin_at_markers``
     - six FPDUs, the first after S0 among them, begin at a marker with FPDUPTR 0, in
       order on lane 0 and out of order on lane 1, one with a bad CRC
   * - ``tracker_drop_classes``
     - every tracker drop class that the model produces except ``drop_pool_empty``,
       and every parser drop on lane 1
   * - ``tracker_island_pool_empty``
     - 65 connections with four fragment islands each exhaust the lane's 256 island
       records
   * - ``tracker_generation_drops``
     - a state entry destroyed behind its lookup entry, a lookup generation older and
       one newer than the state's (four segments after the newer one, one type 7 entry
       and three ``drop_conn_err``), then the older lookup entry replaced and used
   * - ``tracker_rst_after_fin``
     - RSTs after a FIN that the edge took: two outside the window, one that aborts
       the connection, two more in the window after the abort, on lane 0, and an
       abort that releases an island held beyond the FIN on lane 1
   * - ``tracker_framing_error_later_fpdu``
     - a malformed FPDU behind the FPDU in progress at a segment's first byte, in order
       on lane 0 (once led by a marker) and found by a locate on lane 1; each entry
       names the malformed FPDU's first byte
   * - ``top_host_sweep``
     - every register at its reset value, RW registers read back and addresses outside
       the map; bridge memory commands over a 256-word chunk, refused ranges, no-op
       bytes and unknown opcodes; lookup results 0 to 4, tracker results 0, 1, 2 and
       4 and result 8, an insert into four full ways while a second CMD write is
       refused, and a receive-buffer record written through the tracker; counter and
       queue clears at the end
   * - ``top_register_reset_values``
     - the trace capture registers at power-on, before any arm or core soft reset, and
       addresses outside the map that share a decode group with mapped registers

The full-size variants hold 1,200 Sends per connection in ``r12_small_sends_no_drain`` and 200 frames per port in
``r13_small_fpdus_line_rate`` and in the latency cases that load a port. The worked
example of the design review gives 47 segments, not 44: with ULPDU_Length 1,038 the 64
FPDUs take 67,344 bytes of sequence space (1,044 bytes each plus 132 markers), which is
46 full segments and one of 184 bytes. Delayed behind the next segment, the segment
that arrives first parks 28 to 1,460 bytes at every position but the last, whose delay
leaves the order unchanged. At positions 12 and 25 (counted from 0) it holds no
locatable header and is parked whole, and at 7, 20, 30, 38 and 43 its leading fragment
is 908 to 1,040 bytes. These seven parts count 663 to 870 against ``PARK_MAX_BYTES``
(section "Parking and replay"), so no position drops a byte. ``r5_single_segment_delays``
delays all 47 positions in two Writes, one a lane. A Write never delays two
neighbouring segments, so each delay finds the edge at the delayed segment, no island
and no parked byte, as a single delay would, and the generator checks that every park
matches that of the single delay. ``r26_whole_segment_parked`` holds position 12 alone.
Only the reference model has run the full-size variants.

The message model's cases send its stream at full scale: 512-byte markers, a cell
boundary ``n`` at byte ``64 n`` from S0, except just after a marker (cells 1, 9 and 17
at bytes 4, 516 and 1,028), inside an FPDU header (cells 2, 10 and 14 at bytes 16, 528
and 844) and at a CRC field (cells 7, 12 and 18 at bytes 508, 828 and 1,212). The Sends
carry 484, 292 and 356 payload bytes, the third FPDU holds the marker at byte 1,024,
and the FIN is at byte 1,216. To get an arrival order on this stream, the earlier rule
was restored in a copy of the model, with the island pool never exhausted, and rumur
run on it. Every run failed, and the segments of its trace, in order, are the arrival
order of the case. Segments that the trace does not need are then sent to finish the
stream.

.. list-table::
   :header-rows: 1
   :widths: 10 34 32 24

   * - Case
     - Earlier rule restored
     - Failure
     - Arrival order
   * - ``mc1``
     - a joint demands a boundary context
     - the joint's boundary check, 17,688 states
     - 8, 10, 1, 3 (then 2, 4)
   * - ``mc2``
     - the edge stays where the last replay of a fully parked island ended
     - an added check that the edge reaches the island's right, 7,251 states
     - 6, 9, 1, 2, 10
   * - ``mc3``
     - the edge replays any slot that begins at the edge
     - "parked island with a gap", 25,450 states
     - 10, 4, 5, 1, 8, 3, 2
   * - ``mc4``
     - "extend parked" before "fragment"
     - "fragment island met by a plain island", 10,132 states
     - 5, 1, 6, 7 (then 2, 10, 4)

In the message model the first counterexample needs segment 10's leading CRC cell to be
refused, which its park limit of 6 cells does. At full scale the same bytes are far
below ``PARK_MAX_BYTES``, so ``mc1`` fills the lane's other three parking slots with
three connections and the leading bytes are refused as ``drop_park_slot``. Segment 3
covers them again, so nothing is lost. Connection 2 of the same case, on lane 1, sends
segment 10 cut at the header it locates, which reaches the same joint without a refusal.
Each ``mc`` case is also run through the model with the earlier rule restored (a
subclass in the model tests), which must break the property the counterexample broke.

Every counter of the register map must count in at least one top-level case, with the
value that the model expects. The table lists the cases whose ``expect_counters.txt``
holds a value above zero.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Cases
   * - ``segment``
     - every case, on each lane that carries a frame the parser passes. The model
       counts every frame that it does not drop as a parser drop. The stale frames
       that ``tb/top/gen_top_cases.py`` leaves out of the model's run of the core
       reset cases are added to it
   * - ``drop_ethertype``, ``drop_not_tcp``, ``drop_ip_fragment``,
       ``drop_ip_checksum``, ``drop_tcp_checksum``, ``drop_header``,
       ``drop_no_payload``
     - ``frame_and_stag_faults`` (lane 0), ``tracker_drop_classes`` (lane 1)
   * - ``drop_lookup_miss``
     - ``frame_and_stag_faults`` (lane 0); ``top_core_reset_wrap``,
       ``top_core_reset_many``, ``tracker_drop_classes`` (lane 1)
   * - ``drop_ecc``
     - none; an uncorrectable state entry cannot be made at the pins, and the model
       produces no ECC error. The tracker unit test counts it
   * - ``drop_no_state``, ``drop_stale_gen``
     - ``tracker_generation_drops`` (lane 0)
   * - ``drop_gen``
     - ``tracker_generation_drops`` (lane 1)
   * - ``drop_epoch``, ``drop_conn_err``
     - ``top_core_reset``, ``top_core_reset_wrap``, ``top_core_reset_many`` (both
       lanes); ``drop_conn_err`` also ``tracker_generation_drops`` (lane 1) and
       ``tracker_framing_error_later_fpdu`` (both lanes)
   * - ``drop_syn``, ``drop_rst``, ``drop_fin``, ``drop_closed``, ``drop_range``,
       ``drop_isl_full``, ``drop_park_limit``
     - ``tracker_drop_classes`` (lane 0); ``drop_rst`` and ``drop_closed`` also
       ``tracker_rst_after_fin`` (lane 0)
   * - ``drop_pool_empty``
     - ``tracker_island_pool_empty`` (lane 1)
   * - ``drop_park_slot``
     - ``r5_slot_exhaustion``, ``mc1_parked_joins_header_island`` (lane 0)
   * - ``drop_defer_full``
     - ``tracker_drop_classes`` (lane 1)
   * - ``dup_seg``, ``dup_bytes``
     - ``frame_and_stag_faults``, ``teardown_with_deferred`` (lane 0),
       ``tracker_drop_classes`` (lane 1); ``dup_bytes`` also in the ``mc`` cases,
       ``r5_slot_exhaustion`` and ``tracker_island_pool_empty``
   * - ``drop_fcs``
     - ``frame_and_stag_faults`` (lane 0), ``tracker_drop_classes`` (lane 1)
   * - ``rx_abort``
     - ``top_rx_clock_stop`` (lane 0), against the frames that the testbench cut
   * - ``rx_no_fit``, ``fault_lost``, ``defer_lost``
     - none; the model does not predict them and the testbench requires 0 in every
       case. The ``rx_shell`` and ``cq`` unit tests count ``rx_no_fit`` and
       ``defer_lost``, and no test makes ``fault_lost`` count
   * - ``cq_lost``, ``cq_overflow``
     - ``r12_small_sends_no_drain``

Testbenches
-----------

Every unit testbench runs in both wrapper forms (``make -C tb/unit/<name> test
FORM=asic|fpga``), passes only when the simulator exits with status 0 and its last
verdict line reads ``<N> passed, 0 failed`` with N above zero, and has a planted
target in which a corrupted expectation must make it fail. A unit whose RTL does not
yet do everything its test asks lists the failing checks with a reason in its
``KNOWN_MISSES`` file, and the run passes only when exactly those fail. The top-level
testbench (``tb/top``) drives the pins through PHY, MDIO, SDRAM and FT232H models, runs
the cases through ``tb/top/run_cases.py`` and judges each with ``ref/compare.py``. With
``--latency`` it also judges the case's ``latency.txt`` (section "Latency"), and a
missing or unreadable file fails the case. CI runs every case of ``tests/cases`` that
has a ``setup.txt`` in both wrapper forms with the latency check, 46 cases at commit
a40961e. The cases listed in ``tb/top/KNOWN_MISSES`` must fail and every other case
must pass. A reason that begins with ``latency:`` lets its case fail on latency alone.

Every testbench build is keyed on content: the Icarus builds of ``tb/top`` and of the
units, the netlist build and both Verilator builds of ``tb/long``. A build depends on a
stamp file alone. The stamp holds a hash of the names and contents of the build's
inputs (sources, include files and models) and of its build command with every flag,
and it is rewritten only when that hash changes (``tb/common/stamp.mk``). A file that is
touched but not changed rebuilds nothing, and an edited comment rebuilds. The parser,
lookup and ``rx_shell`` testbenches compile on every run and have no stamp. No stamp
holds the installed tools, so a new simulator version does not force a rebuild.

In the asic form at commit a40961e (``make -C tb/top test FORM=asic``, 884 s with three
jobs), 43 cases passed and the three ``min_frames_random_order`` cases failed. Two
faults caused that. The MPA unit took a tagged header as complete only at 20 bytes, so
a fragment behind an edge that held 16 to 19 header bytes was a framing error (design
review R52), and the case generator gave one connection receive buffers that overlapped
another connection's tagged region, so the expected image depended on which lane wrote
last (R53). With both fixed the three cases pass, and ``tb/top/KNOWN_MISSES`` is empty
from commit 285a0b3 on. The README names the commit of the last full run.

Outside CI, the four-state run after reset (``make -C tb/top xcheck``) passes on the
landing RTL (285a0b3).

The netlist smoke test (``make netlist``, part of ``make release``) simulates the Verilog
netlist that ``scripts/synth.sh`` writes from the same synthesis as the one that CI packs,
with the ECP5 cell models of yosys. 44 of the 50 cases read no internal signal and can
run on it. The rx, tx and usb soft reset cases and the two rx clock stop cases cannot,
because their checks wait on the domains' soft resets or count the tracker's ECC
corrections, and the netlist keeps none of these names. The netlist build has no
deferred store budget check and no completion queue probe either, so it measures no
latency and checks write dependencies only as entries are drained, and every log of
the build says so. A case takes a quarter of an hour or more on the netlist, against
half a minute on the RTL, and the Icarus build of the netlist about 18 minutes. The
target therefore runs three cases side by side (``write_inorder``,
``five_segment_reorder`` and ``r4_send_and_readreq_same_msn``), and ``NETLIST_CASES=all``
runs all 44, which we estimate at four to five hours with three jobs.

We ran the three cases of the target and three more on the netlist of the landing RTL
(285a0b3) with the testbench of this change, three at a time on a shared machine
(``make -C tb/top netlist`` with ``NETLIST_CASES`` and ``NETLIST_JOBS`` set). Each
matched its memory image, completions and counters, reported no testbench error and
ended at the same simulated time as on the RTL. A case took 13 to 28 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Simulated (µs)
     - Result on the netlist
   * - ``write_inorder``
     - 319.6
     - passes
   * - ``five_segment_reorder``
     - 296.9
     - passes
   * - ``r4_send_and_readreq_same_msn``
     - 252.6
     - passes
   * - ``r1_completion_order``
     - 325.1
     - passes
   * - ``untagged_buffer_faults``
     - 259.0
     - passes
   * - ``top_core_reset``
     - 504.1
     - passes

The other 38 cases that can run on the netlist were not run. On the netlist of the
landing RTL (c55d03d, synthesized by the clean-checkout CI of 26c02c9) the three cases of
the target pass again (``top netlist: 3 passed, 0 failed``, 1,272 s with three jobs).

The earlier run on the netlist of 285a0b3 failed on the two ``segment`` counter lines
only, because make had kept a testbench build that predated the line that writes them.

The Verilator build of the top-level testbench (``tb/long``, used by ``make long`` and
``make coverage``) now runs the same simulation as Icarus. Two things in the FT232H
model made the host's steps differ between them. The model drew its throttle from
``$random``, which Verilator implements with a generator of its own, and the host's byte
reads woke on the CLKOUT edge, in the same time step as the model's cycle, which the two
simulators order differently. Each moved the host by whole bridge cycles. The host also
fired a scenario event only at its first 2 µs poll after the due time. In the run of
runs/long/line_rate.md the last reset of ``top_core_reset_wrap`` landed 1.3 µs after its
barrier in Icarus and 3.4 µs after it in Verilator, where it met other frames than the
model expects. The model now computes the IEEE 1364 ``$random`` sequence itself, the
host's reads wait on an event at the end of the model's cycle, and an idle host sleeps
no later than the next due event.

With the testbench of this change and the RTL of 285a0b3, all 50 cases pass in Icarus
(``make -C tb/top test FORM=asic``, 1,165 s with two jobs on a shared machine) and in the
Verilator build (``tb/top/run_cases.py`` on ``Vtb_long``, 123 s with two jobs), and every
case has the same worst latency in both. The logs agree line for line in 46 cases. In the
four cases with a state check the Verilator log counts 0 words read where Icarus counts
8 at the same time, so the reads take place and only the count differs. Its cause was
not looked into. ``top_core_reset_wrap`` passes in both with the FT232H holding off 0 to
30% of its cycles (13 settings of ``+usb_stall``) and gives the same log in both at
each setting we compared (0, 4 and 30%). The earlier testbench failed it in Verilator at
4% and at 30%.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Unit test
     - Content
   * - ``rx_shell``
     - case frames, bad frames, drifting clocks, FIFO full, rx and core soft resets,
       clock stop inside a frame and while idle, commit latency; Gray assertions live
   * - ``parser``
     - generated frames for every drop reason and descriptor field, buffer wrap and
       back-pressure
   * - ``lookup``
     - 1,024 inserts with a deliberate five-key collision (relocations of one and two
       moves, a failed search), both lanes and the host at once, removes, retries,
       generation changes, resets. A capacity test inserts 1,024 distinct random
       4-tuples on each of 20 seeds (``CAPACITY_SEEDS``, ``CAPACITY_TUPLES``), looks
       every one up, then refuses a fifth tuple of a full bucket pair with no entry
       moved, and checks the bucket clear of every power-on reset after the first
   * - ``tracker``
     - reference-model segments through the tracker with the MPA unit: in order,
       islands, parking, fragments, a closed part merging into an island that begins
       at a header, deferral, FIN, generations, epoch, ECC (one word uncorrectable
       after admission, then the pool scan), reset in write-back, the 33-cycle rate in
       order, extending an island, below an island, for FPDUs in three, for a join
       and an edge combine, for swapped pairs and for two connections that alternate
   * - ``mpa``
     - every order kind, splits at markers, headers and CRC fields, the parser pointer,
       locate cases, fragment and combine, park and replay, every framing error, the
       FPDU budget, soft reset, throughput
   * - ``crc32c``, ``crc_spec``
     - RFC 3720 appendix B.4 examples, every start offset, split point and resume
       offset, fragments combined when the hole closes, every power-of-two combine,
       latency and cycle counts; ``crc_spec`` is an independent test from the
       specification's vectors
   * - ``secded``
     - the all-zero word, every single-bit error of 24 words, every double error of 4
       words and 400 random pairs for each of 20 more
   * - ``wrap``
     - one random sequence on 10 ``mem_tdp`` and 8 ``mem_sdp`` shapes against a
       reference array, then the read traces of the two forms compared
   * - ``place``
     - the placement tests of section "Placement": alignment, rows, every fault code,
       invalidation between pieces, fault records, zero-length FPDUs, combining,
       flush tag, small-FPDU rate, soft reset
   * - ``cq``
     - posting order, waits for the write acknowledge, deferral order, CRC verdicts,
       teardown and generations, a full store, queue overflow and pointers, fence,
       arbitration, soft reset
   * - ``sdram``
     - random traffic at three delay settings, scattered and bulk throughput with
       bounds, soft resets, a soft reset held for 1.31 ms from a cycle with a row open
       (``srst_hold``), host access under full load, a planted flipped byte, and a
       planted burst with a skipped word that the burst rule check must stop
   * - ``host``
     - registers, protocol errors, flow control, counters, table commands, fence,
       drain, trace, memory access and timeouts, core and usb resets, a usb reset that
       cuts a drain of 300, a response in its data phase or a counter read, pin protocol

The tracker unit test passes 37 of its 39 checks at commit a40961e in the asic form,
and two are listed misses: ``turn_park_replay`` takes 78.3 cycles at ``L`` = 18 for a
swapped pair against 66, and ``turn_two_conns_split`` 39.1 a segment against 33
(section "Lane rate"). The fpga form gives the same result.

The MPA unit test has no listed miss.

Test plan
---------

Every row of the design review and every counterexample of the message model maps to
the tests below. "Passes" means that the unit check or top-level case passes against
the RTL in both wrapper forms. "Listed miss" means that the check exists and fails for
the reason in ``KNOWN_MISSES``. Rows R29 on are not repeated here, and the design
review table names the checks, cases and runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Row
     - Test or case
     - Run against the RTL
   * - R1
     - case ``r1_completion_order``; ``cq`` ``deferral_order``; ``tracker``
       ``deferral``
     - pass
   * - R2
     - case ``r2_unmarked_send_between``
     - passes
   * - R3
     - ``crc32c`` split points and fragment combines; ``crc_spec``; ``mpa``
       ``fragment_r3_combine``; case ``r3_crc_split_offsets``; ``tracker``
       ``fragment_combine``
     - pass; the case's worst entry takes 1.90 µs (section "Latency")
   * - R4
     - cases ``r4_two_fpdu_send_orders``, ``r4_send_and_readreq_same_msn``; ``place``
       ``untagged_ok``
     - pass
   * - R5
     - cases ``r5_single_segment_delays``, ``r5_slot_exhaustion``; ``mpa``
       ``park_replay``; ``tracker`` ``single_delays``, ``parking_limits``
     - pass; all 47 positions, none dropped
   * - R6
     - ``rx_shell`` Gray assertions in every run and drifting-clock frames; every
       top-level case
     - pass
   * - R7
     - ``place`` ``invalidate_between``; ``cq`` and ``host`` ``fence``; the fence at
       every synchronisation point of the top-level cases
     - pass
   * - R8
     - cases ``top_core_reset``, ``top_core_reset_many``; ``cq`` ``srst_keeps_queue``;
       ``tracker`` ``epoch``, ``epoch_wrap``
     - pass
   * - R9
     - ``secded`` all-zero word; ``tracker`` ``reset_in_write_back``, ``ecc_all_zero``;
       pipeline model with ``BUG_R9``
     - pass; the model fails as it must with the fault planted
   * - R10
     - ``sdram`` ``srst``; case ``top_sdram_reset``
     - pass
   * - R11
     - pipeline model; ``tracker`` ``recreate_in_flight``
     - pass
   * - R12
     - case ``r12_small_sends_no_drain``; ``cq`` ``overflow``; ``host`` ``drain_full``
     - pass
   * - R13
     - case ``r13_small_fpdus_line_rate``; full-length run ``small_fpdus`` of
       ``make long``; ``mpa`` ``throughput_24_byte``, ``throughput_zero_length``;
       ``place`` ``small_fpdu_rate``
     - pass; the case sends 8 frames a port, the full-length run 2,000 with no drop
       (commit a40961e)
   * - R14
     - ``sdram`` ``scattered``, ``scattered_bank``
     - passes
   * - R15
     - section "Latency"; every top-level case timed at the pins; cases
       ``latency_bulk_line_rate``, ``latency_small_fpdus_line_rate``; full-length runs
       ``bulk`` and ``small_fpdus`` of ``make long``
     - pass; the full-length runs take 11.53 and 8.74 µs at worst (commit a40961e)
   * - R16
     - section "Connection state layout"; ``secded``
     - passes
   * - R17
     - ``rx_shell`` minimum and maximum frame visible within the latency limit
     - passes
   * - S1
     - case ``send_after_write_ack_order``; ``cq`` ``send_waits_write``,
       ``zero_length_send_waits``
     - pass; every case also checks its write dependencies
   * - S2
     - case ``untagged_buffer_faults``; ``place`` ``untagged_faults``
     - pass
   * - S3
     - case ``five_segment_reorder``; ``tracker`` ``islands``, ``shuffled``
     - pass
   * - S4
     - ``rst_sync`` in every domain; cases ``top_core_reset``, ``top_rx_clock_stop``,
       ``top_sdram_reset``; ``rx_shell``, ``sdram`` ``srst``, ``host`` ``core_reset``,
       ``usb_reset``, ``drain_cut``, ``usb_cut_data`` and ``usb_cut_access``
     - pass
   * - S5
     - case ``teardown_with_deferred``; ``cq`` ``teardown_discard``, ``generation``;
       ``tracker`` ``destroy_in_flight``
     - pass
   * - S6
     - section "Latency"; cases ``park_replay_latency``, ``latency_replay_under_load``;
       full-length run ``replay_under_load`` of ``make long``
     - pass; the full-length run takes 19.38 µs at worst (commit a40961e)
   * - R18
     - ``mpa`` ``parser_pointer_framed``, ``parser_pointer_park``,
       ``parser_pointer_locate``
     - passes
   * - R19 to R22
     - cases ``mc1_parked_joins_header_island``, ``mc2_parked_fin_island``,
       ``mc3_touching_parked_islands``, ``mc4_fragment_before_extend_parked``; message
       model; ``tracker`` ``fin``
     - pass
   * - R23, R24
     - pipeline model with ``BUG_EPOCH_FIRST`` and ``BUG_EPOCH_LINKS``; ``tracker``
       ``epoch``, ``newer_lookup_generation``
     - pass; the model fails with each fault planted
   * - R25
     - ``sdram`` ``scattered_bank``
     - passes (bound 9.5 cycles a 2-word write)
   * - R26
     - cases ``r26_whole_segment_parked``, ``r5_single_segment_delays``; ``tracker``
       ``park_count_516``, ``park_count_517``, ``park_count_518``, ``park_count_1460``,
       ``park_count_unmarked``
     - pass
   * - R27
     - cases ``frame_and_stag_faults``, ``teardown_with_deferred``, ``top_core_reset``
     - pass
   * - R28
     - every unit test and top-level case in both forms; the netlist smoke test;
       full-design place and route
     - tests pass. In the routed full designs (runs/pnr) the tracker lanes are timed
       with the core clock, 51.7 MHz on commit 010dca7 (seed 4) and 49.5 MHz against
       50 on commit 13e0e48 (seed 1)
   * - mc1 to mc4
     - the cases of rows R19 to R22
     - pass

The full-length runs at line rate (``make long``) and the line coverage of the RTL by
the top-level cases (``make coverage``) are recorded in runs/long/line_rate.md and
runs/coverage/line_coverage.md. Line coverage is below its 90% target ("Open points").

Open points
===========

These points are not settled. Each gives the readings that the design holds today.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Point
     - Readings
   * - Marker at an FPDU's first byte
     - We take a marker with FPDUPTR 0 as the first 4 bytes of the FPDU that follows
       it, covered by that FPDU's CRC (section "Markers and FPDUPTR"). A public
       protocol dissector reads it the same way. The MPA unit, the reference model
       and every vector follow this reading. The sentences of RFC 5044, sections 4.1
       to 4.4, were not at hand when it was taken, so it rests on the definition of
       FPDUPTR and the dissector. One question remains open: whether a later marker
       in such an FPDU counts FPDUPTR from the leading marker or from the
       ULPDU_Length field. We send the first and accept both.
   * - Tagged or untagged at the FPDU end
     - The MPA unit takes the header length, and the reference model the message kind,
       from the T bit of the DDP control byte. The placement unit takes an end event as
       tagged when its opcode is RDMA Write or Read Response, because the event carries
       no T bit. The two agree for every FPDU whose T bit matches its opcode, and no
       case sends one that does not.
   * - Lookup insertion
     - The relocating insert (section "Relocating insert") passes the lookup unit test
       and its capacity test, which inserts 1,024 random tuples on each of 20 seeds,
       looks every one up and checks that a refused insert moves nothing. Its search
       test builds inserts that need exactly three moves and one that needs four and is
       refused, and cuts an insert with a core soft reset in every cycle. Section
       "Capacity" bounds the failure rate for tuples that are not chosen against the
       hash. A set chosen against it still fails, and the host must then leave a
       connection to software. The unit takes 2,354 LUT4 against the 3,000 of its
       requirements row (runs/ooc/front.md, section "Area of the lookup").
   * - SDRAM path timing margin
     - With the head queues beside the controller (section "Head queues"), the write
       crossings, arbiter and controller close at 171.9, 172.2 and 168.6 MHz out of
       context on seeds 1 to 3 (runs/ooc/sdram.md), over the 167 MHz margin target for
       a 125 MHz unit, and at 170.9, 175.6 and 164.7 MHz with the crossings held in the
       middle of the die. The third of those misses the margin by 2.3 MHz on a path
       inside the controller. With refresh kept through a soft reset the path closes at
       175.6 MHz on seed 1 (commit 66eb92b). The routed full designs are in
       runs/pnr/full_design.md.
   * - Latency at line rate
     - Every top-level case times its entries from the last segment byte at the pins
       (section "Latency"). The full-length runs of ``make long`` carry at least
       2,000 frames a port (runs/long/line_rate.md). The replay case of the budget
       comes to 18.5 µs, and its committed cases ``latency_replay_marked_data`` and
       ``latency_replay_deferred_release`` take 18.68 and 18.74 µs, 1.26 µs inside the
       limit. The 3/8 weight of the parking count and the weight of 14 of a deferred
       entry rest on those runs and on measured costs
       (runs/latency/parking_limit.md), not on a bound. The
       worst alignment of the two ports with refresh and host bursts was not searched.
       Out-of-order minimum frames that park and replay need more tracker time than
       they take on the wire (section "Lane rate").
   * - Line coverage
     - The record (runs/coverage/line_coverage.md) gives 92.9% of the RTL's lines
       covered by the top-level cases against the 90% target on the RTL of cac51bc,
       which is met. The lines
       not reached are listed there with the reason, mostly time-outs that need a
       domain stalled for 65,535 cycles and uncorrectable state words that cannot be
       made at the pins.
