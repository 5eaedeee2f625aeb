// Independent MPA unit testbench: scripted work orders against events and done messages from the reference model.
//
// A planted bad input shows the testbench failing: +plant=<check> flips bit 0 of the
// expected dn_tag of every done message of that check (`make planted` uses discard).
`timescale 1ns/1ps
module tb_mpa;

    localparam MAX_CHECKS = 96;
    localparam MAX_EVENTS = 16384;
    localparam MAX_DONES  = 4096;
    localparam MAX_BYTES  = 1 << 18;
    localparam HANG       = 20000;     // cycles without a transfer
    localparam ORDER_MAX  = 10000;     // cycles from acceptance to the done message

    // GLOBAL CHECK IDS
    localparam C_PE_HOLD = 0, C_DN_HOLD = 1, C_WO_IDLE = 2, C_WO_RETURN = 3, C_DONE_AFTER = 4;
    localparam C_WTAG = 5, C_BEATS_FULL = 6, C_SRST_QUIET = 7;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;
    reg srst  = 1'b0;
    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT PORTS
    reg          wo_valid = 1'b0;
    wire         wo_ready;
    reg  [2:0]   wo_kind = 3'd0;
    reg  [9:0]   wo_conn = 10'd0;
    reg  [7:0]   wo_gen = 8'd0;
    reg  [31:0]  wo_seq = 32'd0;
    reg  [10:0]  wo_len = 11'd0;
    reg  [11:0]  wo_src = 12'd0;
    reg  [8:0]   wo_mk_phase = 9'd0;
    reg          wo_mk_en = 1'b0;
    reg          wo_crc_en = 1'b0;
    reg  [255:0] wo_ctx = 256'd0;
    reg  [1:0]   wo_slot = 2'd0;
    reg  [7:0]   wo_tag = 8'd0;
    reg          wo_beyond = 1'b0;
    reg  [31:0]  wo_part_crc = 32'd0;
    reg  [16:0]  wo_part_len = 17'd0;
    reg  [7:0]   wo_fpdu_max = 8'd0;

    wire         dn_valid;
    reg          dn_ready = 1'b0;
    wire [7:0]   dn_tag;
    wire         dn_ok;
    wire [2:0]   dn_err;
    wire [31:0]  dn_seq_start;
    wire [31:0]  dn_seq_end;
    wire [255:0] dn_ctx;
    wire [31:0]  dn_frag_crc;
    wire [16:0]  dn_frag_len;
    wire [7:0]   dn_fpdus;
    wire [9:0]   dn_last_wtag;

    wire         pe_valid;
    reg          pe_ready = 1'b0;
    wire         pe_beat;
    wire [1:0]   pe_kind;
    wire [9:0]   pe_conn;
    wire [7:0]   pe_gen;
    wire [3:0]   pe_opcode;
    wire [31:0]  pe_stag;
    wire [63:0]  pe_to;
    wire [31:0]  pe_qn, pe_msn, pe_mo;
    wire [15:0]  pe_len;
    wire         pe_last;
    wire [31:0]  pe_end_seq, pe_fpdu_seq;
    wire         pe_crc_ok, pe_crc_pend, pe_beyond;
    wire [63:0]  pb_data;
    wire [3:0]   pb_count;
    wire         pb_last;

    reg  [9:0]   pl_wtag = 10'd0;
    wire         pl_idle;

    wire         sb_re;
    wire [8:0]   sb_raddr;
    reg  [71:0]  sb_rdata = 72'd0;
    reg  [8:0]   sb_wptr = 9'd0;
    reg  [8:0]   sb_fptr = 9'd1;

    wire         k_en;
    wire [4:0]   k_addr;
    wire [31:0]  k_data;

    mpa_unit u_dut (
        .clk (clk), .rst_n (rst_n), .srst (srst),
        .wo_valid (wo_valid), .wo_ready (wo_ready), .wo_kind (wo_kind), .wo_conn (wo_conn),
        .wo_gen (wo_gen), .wo_seq (wo_seq), .wo_len (wo_len), .wo_src (wo_src),
        .wo_mk_phase (wo_mk_phase), .wo_mk_en (wo_mk_en), .wo_crc_en (wo_crc_en),
        .wo_ctx (wo_ctx), .wo_slot (wo_slot), .wo_tag (wo_tag), .wo_beyond (wo_beyond),
        .wo_part_crc (wo_part_crc), .wo_part_len (wo_part_len), .wo_fpdu_max (wo_fpdu_max),
        .dn_valid (dn_valid), .dn_ready (dn_ready), .dn_tag (dn_tag), .dn_ok (dn_ok),
        .dn_err (dn_err), .dn_seq_start (dn_seq_start), .dn_seq_end (dn_seq_end), .dn_ctx (dn_ctx),
        .dn_frag_crc (dn_frag_crc), .dn_frag_len (dn_frag_len), .dn_fpdus (dn_fpdus),
        .dn_last_wtag (dn_last_wtag),
        .pe_valid (pe_valid), .pe_ready (pe_ready), .pe_beat (pe_beat), .pe_kind (pe_kind),
        .pe_conn (pe_conn), .pe_gen (pe_gen), .pe_opcode (pe_opcode), .pe_stag (pe_stag),
        .pe_to (pe_to), .pe_qn (pe_qn), .pe_msn (pe_msn), .pe_mo (pe_mo), .pe_len (pe_len),
        .pe_last (pe_last), .pe_end_seq (pe_end_seq), .pe_fpdu_seq (pe_fpdu_seq),
        .pe_crc_ok (pe_crc_ok), .pe_crc_pend (pe_crc_pend), .pe_beyond (pe_beyond),
        .pb_data (pb_data), .pb_count (pb_count), .pb_last (pb_last),
        .pl_wtag (pl_wtag), .pl_idle (pl_idle),
        .sb_re (sb_re), .sb_raddr (sb_raddr), .sb_rdata (sb_rdata), .sb_wptr (sb_wptr), .sb_fptr (sb_fptr),
        .k_en (k_en), .k_addr (k_addr), .k_data (k_data)
    );

    crc32c_consts u_consts (
        .clk (clk),
        .k0_en (k_en), .k0_addr (k_addr), .k0_data (k_data),
        .k1_en (1'b0), .k1_addr (5'd0), .k1_data ()
    );

    // SEGMENT BUFFER
    // sb_wptr follows the last word written. In drip mode the words of the next
    // segment are written one every drip_rate cycles after its order is presented, as
    // a parser that is still receiving the frame would, and hold other bytes before.
    reg [63:0] sbuf [0:511];
    always @(posedge clk)
        if (sb_re)
            sb_rdata <= {$random, sbuf[sb_raddr]};

    reg        drip_next = 1'b0, drip_on = 1'b0;
    integer    drip_rate = 1, drip_n = 0, drip_i = 0, drip_wait = 0;
    reg [8:0]  drip_addr [0:511];
    reg [63:0] drip_data [0:511];

    always @(negedge clk)
        if (drip_on) begin
            if (drip_i >= drip_n)
                drip_on = 1'b0;
            else if (drip_wait > 0)
                drip_wait = drip_wait - 1;
            else begin
                sbuf[drip_addr[drip_i]] = drip_data[drip_i];
                sb_wptr = drip_addr[drip_i] + 9'd1;
                drip_i = drip_i + 1;
                drip_wait = drip_rate - 1;
            end
        end

    // CHECK BOOKKEEPING
    reg [8*40-1:0] names [0:MAX_CHECKS-1];
    integer compares [0:MAX_CHECKS-1];
    integer errors   [0:MAX_CHECKS-1];
    integer check_count;
    reg [8*40-1:0] plant_name;
    reg            plant_on;

    task automatic note;
        input integer check;
        input         good;
        begin
            compares[check] = compares[check] + 1;
            if (good !== 1'b1)
                errors[check] = errors[check] + 1;
        end
    endtask

    // EXPECTED EVENTS, PAYLOAD BYTES AND DONE MESSAGES
    reg [7:0]   ev_check [0:MAX_EVENTS-1];
    integer     ev_order [0:MAX_EVENTS-1];
    reg [1:0]   ev_kind [0:MAX_EVENTS-1];
    reg [9:0]   ev_conn [0:MAX_EVENTS-1];
    reg [7:0]   ev_gen [0:MAX_EVENTS-1];
    reg [3:0]   ev_opcode [0:MAX_EVENTS-1];
    reg [31:0]  ev_stag [0:MAX_EVENTS-1];
    reg [63:0]  ev_to [0:MAX_EVENTS-1];
    reg [31:0]  ev_qn [0:MAX_EVENTS-1];
    reg [31:0]  ev_msn [0:MAX_EVENTS-1];
    reg [31:0]  ev_mo [0:MAX_EVENTS-1];
    reg [15:0]  ev_len [0:MAX_EVENTS-1];
    reg         ev_last [0:MAX_EVENTS-1];
    reg [31:0]  ev_end_seq [0:MAX_EVENTS-1];
    reg [31:0]  ev_fpdu_seq [0:MAX_EVENTS-1];
    reg         ev_crc_ok [0:MAX_EVENTS-1];
    reg         ev_pend [0:MAX_EVENTS-1];
    reg         ev_beyond [0:MAX_EVENTS-1];
    reg [15:0]  ev_mask [0:MAX_EVENTS-1];
    integer     ev_bytes [0:MAX_EVENTS-1];
    integer     ev_head = 0, ev_tail = 0;

    reg [7:0]   bytes [0:MAX_BYTES-1];
    integer     byte_tail = 0;

    reg [7:0]   dq_check [0:MAX_DONES-1];
    integer     dq_order [0:MAX_DONES-1];
    reg [7:0]   dq_tag [0:MAX_DONES-1];
    reg         dq_ok [0:MAX_DONES-1];
    reg [2:0]   dq_err [0:MAX_DONES-1];
    reg [31:0]  dq_seq_start [0:MAX_DONES-1];
    reg [31:0]  dq_seq_end [0:MAX_DONES-1];
    reg [31:0]  dq_frag_crc [0:MAX_DONES-1];
    reg [16:0]  dq_frag_len [0:MAX_DONES-1];
    reg [7:0]   dq_fpdus [0:MAX_DONES-1];
    reg [3:0]   dq_flags [0:MAX_DONES-1];
    reg [255:0] dq_ctx [0:MAX_DONES-1];
    reg [255:0] dq_mask [0:MAX_DONES-1];
    integer     dq_head = 0, dq_tail = 0;

    // ORDER STATE SEEN BY THE MONITOR
    integer order_num = 0;          // orders issued
    integer order_check = 0;        // check of the last order
    reg     order_busy = 1'b0;      // accepted, done not yet taken
    reg     kill_window = 1'b0;     // events of an order that srst will cut are ignored
    integer remaining = 0;          // payload bytes left in the current piece
    integer byte_ptr = 0;
    integer piece_check = 0;
    integer progress = 0;           // cycle of the last transfer
    integer accept_cycle = 0;

    // TRAFFIC SHAPING
    integer pe_pct = 100, dn_pct = 100, busy_pct = 0;
    integer busy = 0;
    assign pl_idle = (busy == 0);

    always @(negedge clk) begin
        pe_ready <= ($urandom % 100) < pe_pct;
        dn_ready <= ($urandom % 100) < dn_pct;
    end

    // THROUGHPUT WINDOW
    integer t_orders = 0, t_limit = 0, t_start = -1, t_fpdus = 0;

    // MONITOR
    reg         pe_stall = 1'b0, dn_stall = 1'b0;
    reg [511:0] pe_snap;
    reg [511:0] dn_snap;
    reg         dn_valid_prev = 1'b0, pl_idle_prev = 1'b1, srst_prev = 1'b0;
    reg         done_taken_prev = 1'b0;
    wire [511:0] pe_now = {pe_beat, pe_kind, pe_conn, pe_gen, pe_opcode, pe_stag, pe_to, pe_qn,
                           pe_msn, pe_mo, pe_len, pe_last, pe_end_seq, pe_fpdu_seq, pe_crc_ok,
                           pe_crc_pend, pe_beyond, pb_data, pb_count, pb_last};
    wire [511:0] dn_now = {dn_tag, dn_ok, dn_err, dn_seq_start, dn_seq_end, dn_ctx, dn_frag_crc,
                           dn_frag_len, dn_fpdus, dn_last_wtag};
    integer i, e, d, cyc;
    reg good;
    reg [15:0] m;

    always @(posedge clk) if (rst_n) begin
        // valid held with stable data while not ready
        if (pe_stall && !srst && !srst_prev) begin
            if (!(pe_valid === 1'b1 && pe_now === pe_snap) && errors[C_PE_HOLD] < 4)
                $display("%0d %0s: event changed while stalled: valid %b, was %h now %h", cycle,
                         names[order_check], pe_valid, pe_snap, pe_now);
            note(C_PE_HOLD, pe_valid === 1'b1 && pe_now === pe_snap);
        end
        if (dn_stall && !srst && !srst_prev) begin
            if (!(dn_valid === 1'b1 && dn_now === dn_snap) && errors[C_DN_HOLD] < 4)
                $display("%0d %0s: done message changed while stalled", cycle, names[order_check]);
            note(C_DN_HOLD, dn_valid === 1'b1 && dn_now === dn_snap);
        end
        pe_stall <= pe_valid && !pe_ready && !srst;
        dn_stall <= dn_valid && !dn_ready && !srst;
        pe_snap  <= pe_now;
        dn_snap  <= dn_now;

        // quiet while the soft reset is applied
        if (srst && srst_prev)
            note(C_SRST_QUIET, pe_valid === 1'b0 && dn_valid === 1'b0 && sb_re === 1'b0 && wo_ready === 1'b0);
        srst_prev <= srst;

        if (order_busy && !(dn_valid && dn_ready) && !srst) begin
            if (wo_ready !== 1'b0 && errors[C_WO_IDLE] < 4)
                $display("%0d %0s: wo_ready high while the order is in progress", cycle, names[order_check]);
            note(C_WO_IDLE, wo_ready === 1'b0);
        end
        if (done_taken_prev && !srst)
            note(C_WO_RETURN, wo_ready === 1'b1);
        done_taken_prev <= 1'b0;

        // placement model: busy for a while after taking an event, the write tag moves at the end
        if (busy > 0) begin
            busy <= busy - 1;
            if (busy == 1)
                pl_wtag <= pl_wtag + 10'd1;
        end
        if (pe_valid && pe_ready && busy == 0 && ($urandom % 100) < busy_pct)
            busy <= 1 + $urandom % 6;

        // event or payload beat
        if (pe_valid === 1'b1 && pe_ready && !kill_window) begin
            progress = cycle;
            if (pe_beat) begin
                good = remaining > 0 && pb_count >= 1 && pb_count <= 8 && pb_count <= remaining;
                for (i = 0; i < 8; i = i + 1)
                    if (good && i < pb_count && pb_data[8*i +: 8] !== bytes[byte_ptr + i])
                        good = 1'b0;
                if (good) begin
                    remaining = remaining - pb_count;
                    byte_ptr  = byte_ptr + pb_count;
                    good = (pb_last === (remaining == 0));
                end
                if (good !== 1'b1 && errors[piece_check] < 4)
                    $display("%0d %0s: beat count %0d last %b data %h, %0d bytes expected", cycle,
                             names[piece_check], pb_count, pb_last, pb_data, remaining);
                note(piece_check, good);
                if (remaining > 0 || !pb_last)
                    note(C_BEATS_FULL, pb_count == 4'd8);
                if (pb_last)
                    remaining = 0;
            end else begin
                if (ev_head < ev_tail && ev_order[ev_head] == order_num) begin
                    e = ev_head;
                    ev_head = ev_head + 1;
                    m = ev_mask[e];
                    good = remaining == 0 &&
                        (!m[0]  || pe_kind === ev_kind[e]) &&
                        (!m[1]  || pe_conn === ev_conn[e]) &&
                        (!m[2]  || pe_gen === ev_gen[e]) &&
                        (!m[3]  || pe_opcode === ev_opcode[e]) &&
                        (!m[4]  || pe_stag === ev_stag[e]) &&
                        (!m[5]  || pe_to === ev_to[e]) &&
                        (!m[6]  || pe_qn === ev_qn[e]) &&
                        (!m[7]  || pe_msn === ev_msn[e]) &&
                        (!m[8]  || pe_mo === ev_mo[e]) &&
                        (!m[9]  || pe_len === ev_len[e]) &&
                        (!m[10] || pe_last === ev_last[e]) &&
                        (!m[11] || pe_end_seq === ev_end_seq[e]) &&
                        (!m[12] || pe_fpdu_seq === ev_fpdu_seq[e]) &&
                        (!m[13] || pe_crc_ok === ev_crc_ok[e]) &&
                        (!m[14] || pe_crc_pend === ev_pend[e]) &&
                        (!m[15] || pe_beyond === ev_beyond[e]);
                    if (good !== 1'b1 && errors[ev_check[e]] < 4) begin
                        $display("%0d %0s: event kind %0d conn %h gen %h op %h stag %h to %h qn %h msn %h mo %h len %0d last %b end %h fpdu %h ok %b pend %b beyond %b",
                                 cycle, names[ev_check[e]], pe_kind, pe_conn, pe_gen, pe_opcode, pe_stag, pe_to,
                                 pe_qn, pe_msn, pe_mo, pe_len, pe_last, pe_end_seq, pe_fpdu_seq, pe_crc_ok,
                                 pe_crc_pend, pe_beyond);
                        $display("%0d %0s: expected kind %0d conn %h gen %h op %h stag %h to %h qn %h msn %h mo %h len %0d last %b end %h fpdu %h ok %b pend %b beyond %b (mask %h, %0d bytes left)",
                                 cycle, names[ev_check[e]], ev_kind[e], ev_conn[e], ev_gen[e], ev_opcode[e], ev_stag[e],
                                 ev_to[e], ev_qn[e], ev_msn[e], ev_mo[e], ev_len[e], ev_last[e], ev_end_seq[e],
                                 ev_fpdu_seq[e], ev_crc_ok[e], ev_pend[e], ev_beyond[e], m, remaining);
                    end
                    note(ev_check[e], good);
                    if (pe_kind != 2'd2) begin
                        remaining   = ev_len[e];
                        byte_ptr    = ev_bytes[e];
                        piece_check = ev_check[e];
                    end else
                        remaining = 0;
                    if (pe_kind == 2'd2 && t_orders > 0)
                        t_fpdus = t_fpdus + 1;
                end else begin
                    if (errors[order_check] < 4)
                        $display("%0d %0s: unexpected event kind %0d len %0d end %h", cycle,
                                 names[order_check], pe_kind, pe_len, pe_end_seq);
                    note(order_check, 1'b0);
                end
            end
        end

        // done message
        if (dn_valid && !dn_valid_prev && !kill_window)
            note(C_WTAG, pl_idle_prev);
        if (dn_valid === 1'b1 && dn_ready && !kill_window) begin
            progress = cycle;
            done_taken_prev <= 1'b1;
            // events of this order not sent
            good = remaining == 0;
            while (ev_head < ev_tail && ev_order[ev_head] <= order_num) begin
                if (errors[ev_check[ev_head]] < 4)
                    $display("%0d %0s: event kind %0d len %0d end %h missing at the done message", cycle,
                             names[ev_check[ev_head]], ev_kind[ev_head], ev_len[ev_head], ev_end_seq[ev_head]);
                note(ev_check[ev_head], 1'b0);
                ev_head = ev_head + 1;
                good = 1'b0;
            end
            note(C_DONE_AFTER, good);
            remaining = 0;
            note(C_WTAG, dn_last_wtag === pl_wtag);
            while (dq_head < dq_tail && dq_order[dq_head] < order_num) begin
                note(dq_check[dq_head], 1'b0);
                dq_head = dq_head + 1;
            end
            if (dq_head < dq_tail && dq_order[dq_head] == order_num) begin
                d = dq_head;
                dq_head = dq_head + 1;
                good = dn_tag === dq_tag[d] && dn_ok === dq_ok[d] && dn_err === dq_err[d] &&
                       dn_fpdus === dq_fpdus[d] && dn_seq_start === dq_seq_start[d] &&
                       ((dn_ctx ^ dq_ctx[d]) & dq_mask[d]) === 256'd0 &&
                       (!dq_flags[d][0] || dn_frag_crc === dq_frag_crc[d]) &&
                       (!dq_flags[d][1] || dn_frag_len === dq_frag_len[d]) &&
                       (!dq_flags[d][2] || dn_seq_end === dq_seq_end[d]);
                if (good !== 1'b1 && errors[dq_check[d]] < 4) begin
                    $display("%0d %0s: done tag %h ok %b err %0d fpdus %0d start %h end %h frag %h/%0d ctx %h", cycle,
                             names[dq_check[d]], dn_tag, dn_ok, dn_err, dn_fpdus, dn_seq_start, dn_seq_end,
                             dn_frag_crc, dn_frag_len, dn_ctx);
                    $display("%0d %0s: expected tag %h ok %b err %0d fpdus %0d start %h end %h frag %h/%0d ctx %h (flags %h)", cycle,
                             names[dq_check[d]], dq_tag[d], dq_ok[d], dq_err[d], dq_fpdus[d], dq_seq_start[d],
                             dq_seq_end[d], dq_frag_crc[d], dq_frag_len[d], dq_ctx[d], dq_flags[d]);
                    $display("%0d %0s: context differs in %h", cycle, names[dq_check[d]],
                             (dn_ctx ^ dq_ctx[d]) & dq_mask[d]);
                end
                note(dq_check[d], good);
            end else begin
                if (errors[order_check] < 4)
                    $display("%0d %0s: unexpected done tag %h", cycle, names[order_check], dn_tag);
                note(order_check, 1'b0);
            end
            if (t_orders > 0) begin
                t_orders = t_orders - 1;
                if (t_orders == 0) begin
                    cyc = cycle - t_start + 1;
                    $display("MEASURE %0s: %0d cycles for %0d FPDU ends, %0d.%02d cycles an FPDU", names[order_check],
                             cyc, t_fpdus, cyc / (t_fpdus ? t_fpdus : 1), (100 * cyc / (t_fpdus ? t_fpdus : 1)) % 100);
                    if (t_limit > 0)
                        note(order_check, t_fpdus > 0 && cyc * 100 <= t_limit * t_fpdus);
                end
            end
        end
        // order in progress from acceptance to its done message, or to a soft reset
        if (srst || (dn_valid && dn_ready))
            order_busy <= 1'b0;
        else if (wo_valid && wo_ready) begin
            order_busy <= 1'b1;
            accept_cycle = cycle;
        end
        if (order_busy && !kill_window && cycle - accept_cycle > ORDER_MAX) begin
            $display("%0d %0s: order still running after %0d cycles", cycle, names[order_check], ORDER_MAX);
            note(order_check, 1'b0);
            finish_run("an order did not end");
        end
        dn_valid_prev <= dn_valid && !srst;
        pl_idle_prev  <= pl_idle;
    end

    // DRIVER
    integer fd, status, count, n, kill_delay, kill_hold, waited;
    reg [8*8-1:0]  token;
    reg [8*256-1:0] line;
    reg [8*256-1:0] path;
    reg [7:0]   f_check, f_tag, f_fpdus;
    reg [3:0]   f_kind, f_flags, f_opcode, f_mk, f_crc, f_slot, f_beyond, f_last, f_ok, f_pend, f_err;
    reg [9:0]   f_conn;
    reg [7:0]   f_gen;
    reg [31:0]  f_seq, f_seq_end, f_stag, f_qn, f_msn, f_mo, f_end, f_fpdu_seq, f_part_crc, f_frag_crc;
    reg [15:0]  f_len, f_mask;
    reg [16:0]  f_part_len, f_frag_len;
    reg [7:0]   f_budget;
    reg [11:0]  f_src;
    reg [8:0]   f_phase, f_addr;
    reg [63:0]  f_to, f_data;
    reg [255:0] f_ctx, f_ctx_mask;
    reg         kill_pending = 1'b0, first_after_reset = 1'b0;

    task finish_run;
        input [8*80-1:0] why;
        integer passed, failed, c;
        begin
            if (why != 0)
                $display("FAIL run: %0s", why);
            passed = 0;
            failed = 0;
            for (c = 0; c < check_count; c = c + 1)
                if (compares[c] > 0 && errors[c] == 0 && why == 0) begin
                    $display("PASS %0s (%0d compares)", names[c], compares[c]);
                    passed = passed + 1;
                end else begin
                    $display("FAIL %0s (%0d of %0d compares wrong%0s)", names[c], errors[c], compares[c],
                             compares[c] == 0 ? ", not exercised" : "");
                    failed = failed + 1;
                end
            $display("%0d passed, %0d failed", passed, failed);
            $finish_and_return(failed != 0);
        end
    endtask

    task wait_quiet;
        begin
            waited = 0;
            while ((order_busy || dq_head < dq_tail || ev_head < ev_tail) && waited < HANG) begin
                @(negedge clk);
                waited = cycle - progress;
            end
            if (waited >= HANG) begin
                $display("%0d %0s: no progress for %0d cycles", cycle, names[order_check], HANG);
                note(order_check, 1'b0);
                finish_run("the unit stopped");
            end
        end
    endtask

    initial begin
        for (n = 0; n < 512; n = n + 1)
            sbuf[n] = {$random, $random};
        for (n = 0; n < MAX_CHECKS; n = n + 1) begin
            compares[n] = 0;
            errors[n] = 0;
            names[n] = "";
        end
        plant_on = $value$plusargs("plant=%s", plant_name);
        if (!$value$plusargs("script=%s", path)) begin
            $display("FAIL setup: +script=<file> missing");
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("FAIL setup: %0s not readable", path);
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        status = $fgets(line, fd);
        status = $fscanf(fd, "%d", check_count);
        if (status != 1 || check_count > MAX_CHECKS) begin
            $display("FAIL setup: %0d checks, the testbench holds %0d", check_count, MAX_CHECKS);
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        for (n = 0; n < check_count; n = n + 1)
            status = $fscanf(fd, " N %h %s", f_check, names[n]);

        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        progress = cycle;

        forever begin
            token = 0;
            status = $fscanf(fd, " %s", token);
            if (status != 1) begin
                $display("FAIL setup: script ends without its end record");
                finish_run("script truncated");
            end
            case (token)
            "X": status = $fscanf(fd, " %d %d %d", pe_pct, dn_pct, busy_pct);
            "Q": wait_quiet;
            "W": begin
                status = $fscanf(fd, " %h %h", f_addr, f_data);
                if (drip_next) begin
                    // the parser's pointers before it writes the segment's first word
                    if (drip_n == 0) begin
                        sb_fptr = f_addr;
                        sb_wptr = f_addr;
                    end
                    sbuf[f_addr] = ~f_data;
                    drip_addr[drip_n] = f_addr;
                    drip_data[drip_n] = f_data;
                    drip_n = drip_n + 1;
                end else begin
                    sbuf[f_addr] = f_data;
                    sb_wptr = f_addr + 9'd1;
                    sb_fptr = f_addr + 9'd2;
                end
            end
            "G": begin
                status = $fscanf(fd, " %d", drip_rate);
                while (drip_on)
                    @(negedge clk);
                drip_next = 1'b1;
                drip_n = 0;
                drip_i = 0;
                drip_wait = 0;
            end
            "K": begin
                status = $fscanf(fd, " %d %d", kill_delay, kill_hold);
                kill_pending = 1'b1;
            end
            "T": begin
                status = $fscanf(fd, " %d %d", t_orders, t_limit);
                t_start = -1;
                t_fpdus = 0;
            end
            "O": begin
                status = $fscanf(fd, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", f_check, f_kind,
                                 f_conn, f_gen, f_seq, f_len, f_src, f_phase, f_mk, f_crc, f_slot, f_tag,
                                 f_beyond, f_part_crc, f_part_len, f_budget, f_ctx);
                if (status != 17)
                    finish_run("unreadable order record");
                if (!first_after_reset)
                    @(negedge clk);
                if (drip_next) begin
                    drip_next = 1'b0;
                    drip_on   = 1'b1;
                end
                wo_valid    = 1'b1;
                wo_kind     = f_kind;
                wo_conn     = f_conn;
                wo_gen      = f_gen;
                wo_seq      = f_seq;
                wo_len      = f_len;
                wo_src      = f_src;
                wo_mk_phase = f_phase;
                wo_mk_en    = f_mk;
                wo_crc_en   = f_crc;
                wo_slot     = f_slot;
                wo_tag      = f_tag;
                wo_beyond   = f_beyond;
                wo_part_crc = f_part_crc;
                wo_part_len = f_part_len;
                wo_fpdu_max = f_budget;
                wo_ctx      = f_ctx;
                waited = 0;
                @(posedge clk);
                if (first_after_reset)
                    note(f_check, wo_ready === 1'b1);
                first_after_reset = 1'b0;
                while (wo_ready !== 1'b1 && waited < HANG) begin
                    @(posedge clk);
                    waited = cycle - progress;
                end
                if (waited >= HANG) begin
                    $display("%0d %0s: order not accepted for %0d cycles", cycle, names[f_check], HANG);
                    note(f_check, 1'b0);
                    finish_run("the unit stopped");
                end
                progress = cycle;
                order_num   = order_num + 1;
                order_check = f_check;
                if (t_orders > 0 && t_start < 0)
                    t_start = cycle;
                wo_valid <= 1'b0;
                if (kill_pending) begin
                    kill_window = 1'b1;
                    repeat (kill_delay) @(negedge clk);
                    srst = 1'b1;
                    repeat (kill_hold) @(negedge clk);
                    srst = 1'b0;
                    kill_window = 1'b0;
                    kill_pending = 1'b0;
                    remaining = 0;
                    first_after_reset = 1'b1;
                end
            end
            "P": begin
                status = $fscanf(fd, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", f_check, f_kind,
                                 f_conn, f_gen, f_opcode, f_stag, f_to, f_qn, f_msn, f_mo, f_len, f_last,
                                 f_end, f_fpdu_seq, f_ok, f_pend, f_beyond, f_mask);
                if (status != 18)
                    finish_run("unreadable event record");
                ev_check[ev_tail] = f_check;   ev_order[ev_tail] = order_num;
                ev_kind[ev_tail] = f_kind;     ev_conn[ev_tail] = f_conn;
                ev_gen[ev_tail] = f_gen;       ev_opcode[ev_tail] = f_opcode;
                ev_stag[ev_tail] = f_stag;     ev_to[ev_tail] = f_to;
                ev_qn[ev_tail] = f_qn;         ev_msn[ev_tail] = f_msn;
                ev_mo[ev_tail] = f_mo;         ev_len[ev_tail] = f_len;
                ev_last[ev_tail] = f_last;     ev_end_seq[ev_tail] = f_end;
                ev_fpdu_seq[ev_tail] = f_fpdu_seq;
                ev_crc_ok[ev_tail] = f_ok;     ev_pend[ev_tail] = f_pend;
                ev_beyond[ev_tail] = f_beyond; ev_mask[ev_tail] = f_mask;
                ev_bytes[ev_tail] = byte_tail;
                ev_tail = ev_tail + 1;
            end
            "Y": begin
                status = $fscanf(fd, " %h %h", count, f_data);
                for (n = 0; n < count; n = n + 1)
                    bytes[byte_tail + n] = f_data[8*n +: 8];
                byte_tail = byte_tail + count;
            end
            "D": begin
                status = $fscanf(fd, " %h %h %h %h %h %h %h %h %h %h %h %h", f_check, f_tag, f_ok, f_err,
                                 f_seq, f_seq_end, f_frag_crc, f_frag_len, f_fpdus, f_flags, f_ctx, f_ctx_mask);
                if (status != 12)
                    finish_run("unreadable done record");
                dq_check[dq_tail] = f_check;   dq_order[dq_tail] = order_num;
                dq_tag[dq_tail] = (plant_on && names[f_check] == plant_name) ? f_tag ^ 8'd1 : f_tag;
                dq_ok[dq_tail] = f_ok;         dq_err[dq_tail] = f_err;
                dq_seq_start[dq_tail] = f_seq; dq_frag_crc[dq_tail] = f_frag_crc;
                dq_seq_end[dq_tail] = f_seq_end;
                dq_frag_len[dq_tail] = f_frag_len;
                dq_fpdus[dq_tail] = f_fpdus;   dq_flags[dq_tail] = f_flags;
                dq_ctx[dq_tail] = f_ctx;       dq_mask[dq_tail] = f_ctx_mask;
                dq_tail = dq_tail + 1;
            end
            "E": begin
                wait_quiet;
                repeat (10) @(negedge clk);
                finish_run(0);
            end
            default: finish_run("unknown script record");
            endcase
        end
    end

endmodule
