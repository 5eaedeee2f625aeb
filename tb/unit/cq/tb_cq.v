// Completion testbench: placement, posting and the queue, with a write sink that acknowledges late.
`timescale 1ns/1ps
module tb_cq;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;
    reg srst  = 1'b0;

    // PLACEMENT PORTS
    reg          pe_valid = 1'b0;
    wire         pe_ready;
    reg          pe_beat = 1'b0;
    reg  [1:0]   pe_kind = 2'd0;
    reg  [9:0]   pe_conn = 10'd0;
    reg  [7:0]   pe_gen = 8'd1;
    reg  [3:0]   pe_opcode = 4'd0;
    reg  [31:0]  pe_stag = 32'd0;
    reg  [63:0]  pe_to = 64'd0;
    reg  [31:0]  pe_qn = 32'd0;
    reg  [31:0]  pe_msn = 32'd0;
    reg  [31:0]  pe_mo = 32'd0;
    reg  [15:0]  pe_len = 16'd0;
    reg          pe_last = 1'b0;
    reg  [31:0]  pe_end_seq = 32'd0;
    reg  [31:0]  pe_fpdu_seq = 32'd0;
    reg          pe_crc_ok = 1'b1;
    reg          pe_crc_pend = 1'b0;
    reg          pe_beyond = 1'b0;
    reg  [63:0]  pb_data = 64'd0;
    reg  [3:0]   pb_count = 4'd0;
    reg          pb_last = 1'b0;
    wire [9:0]   pl_wtag;
    wire         pl_idle;
    reg          st_we = 1'b0;
    reg  [9:0]   st_index = 10'd0;
    reg  [143:0] st_wdata = 144'd0;
    wire         rq_req;
    wire [10:0]  rq_addr;
    wire         rq_grant;
    wire [71:0]  rq_rdata;
    reg          h0_we = 1'b0;
    reg  [10:0]  h0_addr = 11'd0;
    reg  [71:0]  h0_wdata = 72'd0;
    wire         wr_valid;
    reg          wr_ready = 1'b1;
    wire [23:0]  wr_addr;
    wire [31:0]  wr_data;
    wire [3:0]   wr_be;
    wire         wr_last;
    reg  [9:0]   wr_ack = 10'd0;

    // PLACEMENT TO COMPLETIONS
    wire         fe_valid, fe_ready;
    wire [9:0]   fe_conn;
    wire [7:0]   fe_gen;
    wire [3:0]   fe_opcode;
    wire         fe_last, fe_tagged, fe_term;
    wire [31:0]  fe_stag;
    wire [7:0]   fe_qn;
    wire [31:0]  fe_msn, fe_mo;
    wire [15:0]  fe_len;
    wire [31:0]  fe_end_seq, fe_fpdu_seq;
    wire         fe_crc_ok, fe_crc_pend, fe_beyond;
    wire [3:0]   fe_fault;
    wire         fl_req, fl_ack;
    wire [9:0]   fl_wtag;
    wire         pg_valid;
    wire [9:0]   pg_conn;
    wire [15:0]  fault_lost;

    // FPDU END OFFERED DIRECTLY
    // In direct mode the testbench drives the poster's FPDU end port itself, so an end
    // can be offered in the first cycle after a soft reset.
    reg          direct = 1'b0;
    reg          d_valid = 1'b0;
    reg  [9:0]   d_conn = 10'd0;
    reg  [31:0]  d_msn = 32'd0;
    reg  [31:0]  d_end_seq = 32'd0;
    reg          d_beyond = 1'b0;
    wire         post_fe_ready;
    wire         p_valid    = direct ? d_valid : fe_valid;
    wire [9:0]   p_conn     = direct ? d_conn : fe_conn;
    wire [7:0]   p_gen      = direct ? 8'd1 : fe_gen;
    wire [3:0]   p_opcode   = direct ? 4'd3 : fe_opcode;
    wire         p_last     = direct ? 1'b1 : fe_last;
    wire         p_tagged   = direct ? 1'b0 : fe_tagged;
    wire         p_term     = direct ? 1'b0 : fe_term;
    wire [31:0]  p_stag     = direct ? 32'd0 : fe_stag;
    wire [7:0]   p_qn       = direct ? 8'd0 : fe_qn;
    wire [31:0]  p_msn      = direct ? d_msn : fe_msn;
    wire [31:0]  p_mo       = direct ? 32'd0 : fe_mo;
    wire [15:0]  p_len      = direct ? 16'd8 : fe_len;
    wire [31:0]  p_end_seq  = direct ? d_end_seq : fe_end_seq;
    wire [31:0]  p_fpdu_seq = direct ? d_end_seq - 32'd32 : fe_fpdu_seq;
    wire         p_crc_ok   = direct ? 1'b1 : fe_crc_ok;
    wire         p_crc_pend = direct ? 1'b0 : fe_crc_pend;
    wire         p_beyond   = direct ? d_beyond : fe_beyond;
    wire [3:0]   p_fault    = direct ? 4'd0 : fe_fault;

    assign fe_ready = post_fe_ready && !direct;

    // TRACKER AND QUEUE
    reg          tk_valid = 1'b0;
    wire         tk_ready;
    reg  [2:0]   tk_op = 3'd0;
    reg  [9:0]   tk_conn = 10'd0;
    reg  [7:0]   tk_gen = 8'd1;
    reg  [31:0]  tk_seq = 32'd0;
    reg          tk_good = 1'b0;
    reg  [143:0] tk_entry = 144'd0;
    wire [6:0]   df_free;
    wire         cq_valid, cq_ready;
    wire [143:0] cq_entry;
    wire         fence_busy;
    wire [15:0]  defer_lost;
    reg          p1_valid = 1'b0;
    wire         p1_ready;
    reg  [143:0] p1_entry = 144'd0;
    wire [9:0]   dr_count;
    wire [9:0]   cq_head, cq_tail;
    reg          dr_rd_en = 1'b0;
    reg  [8:0]   dr_rd_index = 9'd0;
    wire [143:0] dr_rd_data;
    reg          dr_advance = 1'b0;
    reg  [9:0]   dr_advance_n = 10'd0;
    reg          cq_clear = 1'b0;
    wire         cq_overflow;
    wire [31:0]  cq_lost;
    wire         cq_posted;

    ddp_place u_place (
        .clk (clk), .rst_n (rst_n), .srst (srst),
        .pe_valid (pe_valid), .pe_ready (pe_ready), .pe_beat (pe_beat), .pe_kind (pe_kind),
        .pe_conn (pe_conn), .pe_gen (pe_gen), .pe_opcode (pe_opcode), .pe_stag (pe_stag),
        .pe_to (pe_to), .pe_qn (pe_qn), .pe_msn (pe_msn), .pe_mo (pe_mo), .pe_len (pe_len),
        .pe_last (pe_last), .pe_end_seq (pe_end_seq), .pe_fpdu_seq (pe_fpdu_seq),
        .pe_crc_ok (pe_crc_ok), .pe_crc_pend (pe_crc_pend), .pe_beyond (pe_beyond),
        .pb_data (pb_data), .pb_count (pb_count), .pb_last (pb_last),
        .pl_wtag (pl_wtag), .pl_idle (pl_idle),
        .st_we (st_we), .st_index (st_index), .st_wdata (st_wdata),
        .rq_req (rq_req), .rq_addr (rq_addr), .rq_grant (rq_grant), .rq_rdata (rq_rdata),
        .fe_valid (fe_valid), .fe_ready (fe_ready), .fe_conn (fe_conn), .fe_gen (fe_gen),
        .fe_opcode (fe_opcode), .fe_last (fe_last), .fe_tagged (fe_tagged), .fe_term (fe_term),
        .fe_stag (fe_stag), .fe_qn (fe_qn), .fe_msn (fe_msn), .fe_mo (fe_mo), .fe_len (fe_len),
        .fe_end_seq (fe_end_seq), .fe_fpdu_seq (fe_fpdu_seq), .fe_crc_ok (fe_crc_ok),
        .fe_crc_pend (fe_crc_pend), .fe_beyond (fe_beyond), .fe_fault (fe_fault),
        .fl_req (fl_req), .fl_ack (fl_ack), .fl_wtag (fl_wtag),
        .pg_valid (pg_valid), .pg_conn (pg_conn),
        .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_addr (wr_addr), .wr_data (wr_data),
        .wr_be (wr_be), .wr_last (wr_last), .wr_ack (wr_ack),
        .fault_lost (fault_lost)
    );

    wire [71:0] rq_rdata_b;

    rq_table u_rq (
        .clk (clk),
        .l0_req (rq_req), .l0_addr (rq_addr), .l0_grant (rq_grant), .l0_rdata (rq_rdata),
        .h0_we (h0_we), .h0_addr (h0_addr), .h0_wdata (h0_wdata),
        .l1_req (1'b0), .l1_addr (11'd0), .l1_grant (), .l1_rdata (rq_rdata_b),
        .h1_we (1'b0), .h1_addr (11'd0), .h1_wdata (72'd0)
    );

    cq_post #(
        .LANE (0)
    ) u_post (
        .clk (clk), .rst_n (rst_n), .srst (srst),
        .fe_valid (p_valid), .fe_ready (post_fe_ready), .fe_conn (p_conn), .fe_gen (p_gen),
        .fe_opcode (p_opcode), .fe_last (p_last), .fe_tagged (p_tagged), .fe_term (p_term),
        .fe_stag (p_stag), .fe_qn (p_qn), .fe_msn (p_msn), .fe_mo (p_mo), .fe_len (p_len),
        .fe_end_seq (p_end_seq), .fe_fpdu_seq (p_fpdu_seq), .fe_crc_ok (p_crc_ok),
        .fe_crc_pend (p_crc_pend), .fe_beyond (p_beyond), .fe_fault (p_fault),
        .fl_req (fl_req), .fl_ack (fl_ack), .fl_wtag (fl_wtag),
        .pg_valid (pg_valid), .pg_conn (pg_conn),
        .tk_valid (tk_valid), .tk_ready (tk_ready), .tk_op (tk_op), .tk_conn (tk_conn),
        .tk_gen (tk_gen), .tk_seq (tk_seq), .tk_good (tk_good), .tk_entry (tk_entry),
        .df_free (df_free),
        .wr_ack (wr_ack),
        .cq_valid (cq_valid), .cq_ready (cq_ready), .cq_entry (cq_entry),
        .fence_busy (fence_busy), .defer_lost (defer_lost)
    );

    cq_queue u_queue (
        .clk (clk), .rst_n (rst_n), .clear (cq_clear),
        .p0_valid (cq_valid), .p0_ready (cq_ready), .p0_entry (cq_entry),
        .p1_valid (p1_valid), .p1_ready (p1_ready), .p1_entry (p1_entry),
        .dr_count (dr_count), .dr_rd_en (dr_rd_en), .dr_rd_index (dr_rd_index),
        .dr_rd_data (dr_rd_data), .dr_advance (dr_advance), .dr_advance_n (dr_advance_n),
        .head (cq_head), .tail (cq_tail),
        .overflow (cq_overflow), .lost (cq_lost), .posted (cq_posted)
    );

    `include "place_tasks.vh"

    // ------------------------------------------------------------------
    // ACKNOWLEDGE MODEL
    // ------------------------------------------------------------------

    // A burst is in memory once acknowledged; its bytes then turn from written to acked.
    reg [23:0] burst_first [0:1023];
    reg [23:0] burst_end   [0:1023];
    reg        ack_hold = 1'b0;
    integer    ack_count = 0;
    integer    rec_count = 0;
    reg        rec_open = 1'b0;
    integer    a;

    always @(posedge clk) begin
        if (wr_valid && wr_ready) begin
            if (!rec_open)
                burst_first[rec_count % 1024] = wr_addr;
            burst_end[rec_count % 1024] = wr_addr;
            rec_open = !wr_last;
            if (wr_last)
                rec_count = rec_count + 1;
        end
    end

    always @(posedge clk) begin
        if (!ack_hold && ack_count < rec_count && ($random & 1)) begin
            for (a = {burst_first[ack_count % 1024], 2'b00};
                 a < {burst_end[ack_count % 1024], 2'b00} + 4; a = a + 1)
                if (a < MEM_BYTES && mem_state[a][0])
                    mem_state[a] = 2'b11;
            ack_count = ack_count + 1;
        end
        wr_ack <= ack_count[9:0];
    end

    // ------------------------------------------------------------------
    // DEPENDENCY CHECK AT EACH POST
    // ------------------------------------------------------------------

    integer dep_lo = 0, dep_hi = 0, dep_errors = 0, dep_posts = 0;

    always @(posedge clk) begin
        if (cq_posted && cq_valid && cq_ready) begin
            dep_posts = dep_posts + 1;
            for (a = dep_lo; a < dep_hi; a = a + 1)
                if (mem_state[a] != 2'b11)
                    dep_errors = dep_errors + 1;
        end
    end

    // ------------------------------------------------------------------
    // DRAIN
    // ------------------------------------------------------------------

    reg [143:0] got [0:2047];
    integer     got_count;
    reg         drain_on = 1'b0;
    reg  [1:0]  drain_step = 2'd0;
    wire        drain_wait = drain_step != 2'd0;

    // read the oldest entry, take it two edges later, then advance by one
    always @(posedge clk) begin
        dr_rd_en   <= 1'b0;
        dr_advance <= 1'b0;
        case (drain_step)
            2'd0: begin
                if (drain_on && dr_count != 10'd0) begin
                    dr_rd_en    <= 1'b1;
                    dr_rd_index <= 9'd0;
                    drain_step  <= 2'd1;
                end
            end
            2'd1: drain_step <= 2'd2;
            2'd2: begin
                got[got_count] = dr_rd_data;
                got_count = got_count + 1;
                dr_advance   <= 1'b1;
                dr_advance_n <= 10'd1;
                drain_step   <= 2'd3;
            end
            default: drain_step <= 2'd0;
        endcase
    end

    // read the whole queue without draining it
    task peek_all;
        integer n;
        begin
            got_count = 0;
            for (n = 0; n < dr_count; n = n + 1) begin
                dr_rd_en    <= 1'b1;
                dr_rd_index <= n[8:0];
                @(posedge clk);
                dr_rd_en    <= 1'b0;
                @(posedge clk);
                got[n] = dr_rd_data;
                got_count = n + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // TASKS
    // ------------------------------------------------------------------

    function [143:0] ent;
        input [3:0]  kind;
        input [3:0]  code;
        input [9:0]  conn;
        input [3:0]  opcode;
        input [7:0]  qn;
        input [15:0] length;
        input [31:0] msn;
        input [31:0] mo;
        input [31:0] stag;
        begin
            ent = {kind, code, 1'b0, conn, opcode, 1'b1, qn, length, msn, mo, stag};
        end
    endfunction

    // the tracker speaks only after the MPA unit's done, which waits for pl_idle
    task wait_idle;
        begin
            @(posedge clk);
            while (pe_valid || !pl_idle)
                @(posedge clk);
            @(posedge clk);
        end
    endtask

    task tk;
        input [2:0]   op;
        input [9:0]   conn;
        input [7:0]   gen;
        input [31:0]  seq;
        input         good;
        input [143:0] entry;
        begin
            tk_op    <= op;
            tk_conn  <= conn;
            tk_gen   <= gen;
            tk_seq   <= seq;
            tk_good  <= good;
            tk_entry <= entry;
            wait_idle;
            tk_valid <= 1'b1;
            @(posedge clk);
            while (!tk_ready)
                @(posedge clk);
            tk_valid <= 1'b0;
        end
    endtask

    // Send FPDU end of MSN msn; beyond goes to the deferred store
    task send_end;
        input [9:0]  conn;
        input [31:0] msn;
        input [15:0] len;
        input [31:0] end_seq;
        input        beyond;
        begin
            fpdu_end(conn, 8'd1, 4'd3, 1'b1, 32'd0, 64'd0, 32'd0, msn, 32'd0, len,
                     end_seq - 32'd24 - len, end_seq, 1'b1, 1'b0, beyond);
        end
    endtask

    task wait_cycles;
        input integer n;
        begin
            repeat (n) @(posedge clk);
        end
    endtask

    task settle;
        integer n;
        begin
            n = 0;
            while (n < 40000 && !(pl_idle && !fe_valid && !cq_valid && !tk_valid &&
                                  ack_count == rec_count && dr_count == 0 && !drain_wait)) begin
                @(posedge clk);
                n = n + 1;
            end
            repeat (30) @(posedge clk);
        end
    endtask

    // deferred Send end straight into the poster, held until taken; cycles counts the
    // cycles of the offer, the handshake cycle included
    integer cycles, worst;

    task offer_end;
        input [9:0]  conn;
        input [31:0] msn;
        input [31:0] end_seq;
        begin
            d_conn    <= conn;
            d_msn     <= msn;
            d_end_seq <= end_seq;
            d_beyond  <= 1'b1;
            d_valid   <= 1'b1;
            cycles = 0;
            @(posedge clk);
            cycles = 1;
            while (!post_fe_ready && cycles < 3000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            d_valid <= 1'b0;
        end
    endtask

    // soft reset for hold cycles, then an end offered in the first cycle after it
    task reset_then_offer;
        input [4:0]  hold;
        input [9:0]  conn;
        input [31:0] msn;
        input [31:0] end_seq;
        begin
            srst <= 1'b1;
            repeat (hold) @(posedge clk);
            srst <= 1'b0;
            offer_end(conn, msn, end_seq);
            if (cycles > worst)
                worst = cycles;
        end
    endtask

    integer passed, failed, plant, test_no, planted;
    reg [8*24-1:0] test_name;

    task check;
        input ok;
        input [8*64-1:0] what;
        begin
            if (!ok) begin
                $display("FAIL %0s: %0s", test_name, what);
                failed = failed + 1;
            end else begin
                passed = passed + 1;
            end
        end
    endtask

    task start;
        input integer number;
        input [8*24-1:0] name;
        begin
            test_no   = number;
            test_name = name;
            planted   = (plant == number) ? 1 : 0;
            drain_on  = 1'b1;
            settle;
            srst <= 1'b1;
            repeat (20) @(posedge clk);
            srst <= 1'b0;
            sink_clear;
            got_count  = 0;
            dep_lo     = 0;
            dep_hi     = 0;
            dep_errors = 0;
            dep_posts  = 0;
            @(posedge clk);
        end
    endtask

    function got_is;
        input integer index;
        input [143:0] value;
        begin
            got_is = (index < got_count) && (got[index] === value);
        end
    endfunction

    // ------------------------------------------------------------------
    // TESTS
    // ------------------------------------------------------------------

    localparam OP_EDGE = 3'd0, OP_VERDICT = 3'd1, OP_DISCARD = 3'd2, OP_POST = 3'd3,
               OP_DEFER = 3'd4, OP_FENCE = 3'd5;

    integer i, n, seen0, seen1, ok;
    reg [143:0] e;

    initial begin
        passed = 0;
        failed = 0;
        pattern = 0;
        rand_beats = 0;
        sink_ready_pct = 100;
        got_count = 0;
        if (!$value$plusargs("plant=%d", plant))
            plant = -1;
        sink_clear;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // 1 in-order Sends post in order with their header fields
        start(1, "inorder_sends");
        host_rbuf(10'd4, 1'b0, 1'b1, 26'h1000, 5'd8, 4'd2, 32'd4);
        for (i = 1; i <= 3; i = i + 1) begin
            piece(1'b0, 10'd4, 32'd0, 64'd0, 32'd0, i, 32'd0, 16'd20, 32'h100 * i, 26'h1000 + 256 * i);
            send_end(10'd4, i, 16'd20, 32'h100 * i + 44, 1'b0);
        end
        settle;
        check(got_count == 3, "three entries");
        check(got_is(0, ent(1, 0, 4, 3, 0, 20, 1 + planted, 0, 0)), "first entry");
        check(got_is(1, ent(1, 0, 4, 3, 0, 20, 2, 0, 0)) && got_is(2, ent(1, 0, 4, 3, 0, 20, 3, 0, 0)),
              "later entries in order");
        check(image_errors(0) == 0, "Send payload placed");

        // 2 a Send entry waits for the earlier Write's data
        start(2, "send_waits_write");
        host_stag(32'h0000_0105, 1'b1, 8'h05, 1'b1, 10'd5, 26'h4000, 32'd4096, 64'd0);
        host_rbuf(10'd5, 1'b0, 1'b1, 26'h8000, 5'd8, 4'd2, 32'd4);
        ack_hold = 1'b1;
        piece(1'b1, 10'd5, 32'h0000_0105, 64'd0, 0, 0, 0, 16'd1000, 32'h100, 26'h4000);
        fpdu_end(10'd5, 8'd1, 4'd0, 1'b1, 32'h0000_0105, 64'd0, 0, 0, 0, 16'd1000, 32'h100,
                 32'h500, 1'b1, 1'b0, 1'b0);
        dep_lo = 26'h4000;
        dep_hi = 26'h4000 + 1000 + planted;
        piece(1'b0, 10'd5, 32'd0, 64'd0, 32'd0, 1, 32'd0, 16'd8, 32'h500, 26'h8000 + 256);
        send_end(10'd5, 1, 16'd8, 32'h500 + 32, 1'b0);
        wait_cycles(300);
        check(dr_count == 0 && got_count == 0, "no entry before the acknowledge");
        ack_hold = 1'b0;
        settle;
        check(got_count == 1 && dep_posts == 1, "entry posted after the acknowledge");
        check(dep_errors == 0, "Write data in memory when the entry is written");

        // 3 a zero-length Send waits too
        start(3, "zero_length_send_waits");
        host_rbuf(10'd5, 1'b0, 1'b1, 26'h8000, 5'd8, 4'd2, 32'd4);
        ack_hold = 1'b1;
        piece(1'b1, 10'd5, 32'h0000_0105, 64'd1000, 0, 0, 0, 16'd500, 32'h100, 26'h4000 + 1000);
        fpdu_end(10'd5, 8'd1, 4'd0, 1'b1, 32'h0000_0105, 64'd1000, 0, 0, 0, 16'd500, 32'h100,
                 32'h500, 1'b1, 1'b0, 1'b0);
        dep_lo = 26'h4000 + 1000;
        dep_hi = 26'h4000 + 1500 + planted;
        send_end(10'd5, 2, 16'd0, 32'h600, 1'b0);
        wait_cycles(300);
        check(dr_count == 0 && got_count == 0, "no entry before the acknowledge");
        ack_hold = 1'b0;
        settle;
        check(got_count == 1 && got_is(0, ent(1, 0, 5, 3, 0, 0, 2, 0, 0)), "zero-length entry");
        check(dep_errors == 0, "Write data in memory when the entry is written");

        // 4 deferred entries leave in sequence order when the edge passes them
        start(4, "deferral_order");
        send_end(10'd6, 3, 16'd8, 32'd300, 1'b1);
        send_end(10'd6, 1, 16'd8, 32'd100, 1'b1);
        send_end(10'd7, 1, 16'd8, 32'd150, 1'b1);
        send_end(10'd6, 2, 16'd8, 32'd200, 1'b1);
        wait_cycles(50);
        check(got_count == 0 && df_free == 7'd60, "four entries held");
        tk(OP_EDGE, 10'd6, 8'd1, 32'd250, 1'b0, 144'd0);
        wait_cycles(50);
        check(got_count == 2 && got_is(0, ent(1, 0, 6, 3, 0, 8, 1, 0, 0)) &&
              got_is(1, ent(1, 0, 6, 3, 0, 8, 2 + planted, 0, 0)), "edge 250 posts MSN 1 and 2");
        tk(OP_EDGE, 10'd6, 8'd1, 32'd400, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd7, 8'd1, 32'd150, 1'b0, 144'd0);
        settle;
        check(got_count == 4 && got_is(2, ent(1, 0, 6, 3, 0, 8, 3, 0, 0)) &&
              got_is(3, ent(1, 0, 7, 3, 0, 8, 1, 0, 0)), "later edges post the rest");
        check(df_free == 7'd64, "store empty");

        // 5 pending CRC verdicts
        start(5, "crc_verdicts");
        fpdu_end(10'd8, 8'd1, 4'd3, 1'b1, 32'd0, 64'd0, 0, 1, 0, 16'd8, 32'd50, 32'd100,
                 1'b0, 1'b1, 1'b1);
        fpdu_end(10'd9, 8'd1, 4'd0, 1'b0, 32'h0000_0105, 64'd0, 0, 0, 0, 16'd8, 32'd50, 32'd100,
                 1'b0, 1'b1, 1'b1);
        fpdu_end(10'd10, 8'd1, 4'd3, 1'b1, 32'd0, 64'd0, 0, 7, 0, 16'd8, 32'd60, 32'd100,
                 1'b0, 1'b1, 1'b1);
        tk(OP_VERDICT, 10'd8, 8'd1, 32'd0, 1'b1, 144'd0);
        tk(OP_VERDICT, 10'd9, 8'd1, 32'd0, 1'b1, 144'd0);
        tk(OP_VERDICT, 10'd10, 8'd1, 32'd0, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd8, 8'd1, 32'd200, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd9, 8'd1, 32'd200, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd10, 8'd1, 32'd200, 1'b0, 144'd0);
        settle;
        check(got_count == 2, "two entries");
        check(got_is(0, ent(1, 0, 8, 3, 0, 8, 1, 0, 0)), "good Send posts its entry");
        check(got_is(1, ent(3, 0, 10, 3, 0, 8, 60 + planted, 0, 0)), "bad CRC posts type 3");
        check(df_free == 7'd64, "store empty");

        // 6 teardown discards the connection's deferred entries
        start(6, "teardown_discard");
        for (i = 1; i <= 3; i = i + 1)
            send_end(10'd11, i, 16'd8, 32'd100 * i, 1'b1);
        send_end(10'd12, 1, 16'd8, 32'd100, 1'b1);
        wait_cycles(20);
        check(df_free == 7'd60, "four entries held");
        ok = 0;
        fork
            tk(OP_DISCARD, 10'd11, 8'd1, 32'd0, 1'b0, 144'd0);
            begin
                @(posedge clk);
                while (!(pg_valid && pg_conn == 10'd11))
                    @(posedge clk);
                ok = 1;
            end
        join
        wait_cycles(2);
        check(ok == 1 && df_free == 7'd63 + planted, "three freed, purge sent to placement");
        tk(OP_EDGE, 10'd11, 8'd1, 32'd1000, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd12, 8'd1, 32'd1000, 1'b0, 144'd0);
        settle;
        check(got_count == 1 && got_is(0, ent(1, 0, 12, 3, 0, 8, 1, 0, 0)), "only the other connection posts");

        // 7 an entry of another generation is never posted
        start(7, "generation");
        send_end(10'd13, 1, 16'd8, 32'd100, 1'b1);
        send_end(10'd13, 2, 16'd8, 32'd200, 1'b1);
        tk(OP_EDGE, 10'd13, 8'd2, 32'd150, 1'b0, 144'd0);
        wait_cycles(30);
        check(got_count == 0 + planted && df_free == 7'd63, "older generation dropped at the edge");
        tk(OP_EDGE, 10'd13, 8'd1, 32'd250, 1'b0, 144'd0);
        settle;
        check(got_count == 1 && got_is(0, ent(1, 0, 13, 3, 0, 8, 2, 0, 0)), "current generation posts");

        // 8 a full store loses the next entry and counts it
        start(8, "store_full");
        for (i = 0; i < 64; i = i + 1)
            send_end(10'd14, i, 16'd8, 32'd1000 + 32 * (i ^ 5), 1'b1);
        wait_idle;
        check(df_free == 7'd0 && defer_lost == 16'd0, "64 entries held");
        send_end(10'd14, 64, 16'd8, 32'd9000, 1'b1);
        wait_idle;
        check(defer_lost == 16'd1, "65th entry counted");
        tk(OP_EDGE, 10'd14, 8'd1, 32'd10000, 1'b0, 144'd0);
        settle;
        ok = (got_count == 64);
        for (i = 0; i < 64; i = i + 1)
            if (ok && got[i][95:64] != ((i ^ 5) + planted))
                ok = 0;
        check(ok, "all 64 posted in sequence order");

        // 9 overflow keeps the first 512 entries and counts the rest exactly
        start(9, "overflow");
        drain_on = 1'b0;
        n = cq_head;
        check(cq_tail == cq_head, "head and tail equal while empty");
        host_rbuf(10'd15, 1'b0, 1'b1, 26'h0, 5'd6, 4'd15, 32'd1000);
        for (i = 1; i <= 600; i = i + 1)
            send_end(10'd15, i, 16'd0, 32'd24 * i, 1'b0);
        wait_cycles(200);
        check(dr_count == 10'd512 && cq_overflow, "queue full and overflow set");
        check(cq_lost == 88 + planted, "88 lost");
        check(cq_head == n[9:0] && cq_tail == n[9:0] + 10'd512, "tail 512 ahead of head");
        peek_all;
        ok = (got_count == 512);
        for (i = 0; i < 512; i = i + 1)
            if (ok && got[i][95:64] != i + 1)
                ok = 0;
        check(ok, "first 512 entries kept in order");
        cq_clear <= 1'b1;
        @(posedge clk);
        cq_clear <= 1'b0;
        @(posedge clk);
        check(dr_count == 0 && !cq_overflow && cq_lost == 0, "host clear empties the queue");
        check(cq_head == 10'd0 && cq_tail == 10'd0, "host clear returns both pointers to 0");
        got_count = 0;

        // 10 fence completes when earlier data is acknowledged
        start(10, "fence");
        ack_hold = 1'b1;
        piece(1'b1, 10'd5, 32'h0000_0105, 64'd2000, 0, 0, 0, 16'd300, 32'h100, 26'h4000 + 2000);
        fpdu_end(10'd5, 8'd1, 4'd0, 1'b1, 32'h0000_0105, 64'd2000, 0, 0, 0, 16'd300, 32'h100,
                 32'h500, 1'b1, 1'b0, 1'b0);
        tk(OP_FENCE, 10'd0, 8'd0, 32'd0, 1'b0, 144'd0);
        wait_cycles(200);
        check(fence_busy, "fence held while data is unacknowledged");
        ack_hold = 1'b0;
        i = 0;
        while (fence_busy && i < 2000) begin
            @(posedge clk);
            i = i + 1;
        end
        for (a = 26'h4000 + 2000; a < 26'h4000 + 2300 + planted; a = a + 1)
            if (fence_busy || mem_state[a] != 2'b11)
                i = 5000;
        check(i < 2000, "fence completes with the data in memory");

        // 11 a tracker entry keeps its place among the FPDU entries
        start(11, "tracker_post");
        host_rbuf(10'd4, 1'b0, 1'b1, 26'h1000, 5'd8, 4'd2, 32'd4);
        send_end(10'd4, 1, 16'd0, 32'd100, 1'b0);
        e = ent(6, 0, 4, 0, 0, 0, 100, 0, 6'h01);
        tk(OP_POST, 10'd4, 8'd1, 32'd0, 1'b0, e);
        send_end(10'd4, 2, 16'd0, 32'd200, 1'b0);
        tk(OP_DEFER, 10'd4, 8'd1, 32'd301, 1'b0, ent(6, 0, 4, 0, 0, 0, 300, 0, 6'h01));
        send_end(10'd4, 3, 16'd0, 32'd280, 1'b1);
        tk(OP_EDGE, 10'd4, 8'd1, 32'd301, 1'b0, 144'd0);
        settle;
        check(got_count == 5, "five entries");
        check(got_is(0, ent(1, 0, 4, 3, 0, 0, 1, 0, 0)) && got_is(1, e) &&
              got_is(2, ent(1, 0, 4, 3, 0, 0, 2 + planted, 0, 0)), "posted entry between the Sends");
        check(got_is(3, ent(1, 0, 4, 3, 0, 0, 3, 0, 0)) &&
              got_is(4, ent(6, 0, 4, 0, 0, 0, 300, 0, 6'h01)), "deferred FIN after the last Send");

        // 12 both lanes share the queue fairly
        start(12, "arbitration");
        host_rbuf(10'd4, 1'b0, 1'b1, 26'h1000, 5'd8, 4'd15, 32'd1000);
        p1_entry <= ent(1, 0, 10'd999, 3, 0, 0, 0, 0, 0) | (144'd1 << 135);
        p1_valid <= 1'b1;
        for (i = 1; i <= 100; i = i + 1)
            send_end(10'd4, i, 16'd0, 32'd24 * i, 1'b0);
        p1_valid <= 1'b0;
        settle;
        seen0 = 0;
        seen1 = 0;
        ok = 1;
        for (i = 0; i < got_count; i = i + 1) begin
            if (got[i][135]) begin
                seen1 = seen1 + 1;
            end else begin
                seen0 = seen0 + 1;
                if (got[i][95:64] != seen0)
                    ok = 0;
            end
        end
        check(ok && seen0 == 100 + planted, "every lane 0 entry posted in order");
        check(seen1 > 100 && cq_lost == 0, "lane 1 kept posting");

        // 13 a soft reset of the lane keeps the queue
        start(13, "srst_keeps_queue");
        drain_on = 1'b0;
        host_rbuf(10'd4, 1'b0, 1'b1, 26'h1000, 5'd8, 4'd15, 32'd1000);
        for (i = 1; i <= 5; i = i + 1)
            send_end(10'd4, i, 16'd0, 32'd24 * i, 1'b0);
        wait_cycles(100);
        n = dr_count;
        srst <= 1'b1;
        wait_cycles(20);
        srst <= 1'b0;
        wait_cycles(5);
        peek_all;
        check(n == 5 && dr_count == 5 + planted, "count kept");
        check(got_is(0, ent(1, 0, 4, 3, 0, 0, 1, 0, 0)) && got_is(4, ent(1, 0, 4, 3, 0, 0, 5, 0, 0)),
              "entries kept");
        drain_on = 1'b1;
        wait_cycles(40);

        // 14 a list left at a soft reset stays gone through a whole turn of the list epochs
        start(14, "reset_epochs");
        send_end(10'd21, 7, 16'd8, 32'd500, 1'b1);
        ok = 1;
        for (n = 0; n < 15; n = n + 1) begin
            send_end(10'd20, 1, 16'd8, 32'd100, 1'b1);
            send_end(10'd20, 2, 16'd8, 32'd200, 1'b1);
            i = 0;
            while (df_free != 7'd62 - (n == 0) && i < 3000) begin
                @(posedge clk);
                i = i + 1;
            end
            if (i == 3000)
                ok = 0;
            srst <= 1'b1;
            repeat (3) @(posedge clk);
            srst <= 1'b0;
            repeat (2) @(posedge clk);
            if (df_free != 7'd64)
                ok = 0;
        end
        check(ok, "entries held before each reset, none after");
        tk(OP_EDGE, 10'd21, 8'd1, 32'd1000, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd20, 8'd1, 32'd1000, 1'b0, 144'd0);
        settle;
        check(got_count == 0 + planted, "no entry from before a reset posts");
        send_end(10'd21, 8, 16'd8, 32'd600, 1'b1);
        tk(OP_EDGE, 10'd21, 8'd1, 32'd1000, 1'b0, 144'd0);
        settle;
        check(got_count == 1 && got_is(0, ent(1, 0, 21, 3, 0, 8, 8, 0, 0)) && df_free == 7'd64,
              "a new entry of the connection posts alone");

        // 15 each verdict settles the first pending end of the list
        start(15, "verdicts_in_list");
        send_end(10'd22, 1, 16'd8, 32'd100, 1'b1);
        fpdu_end(10'd22, 8'd1, 4'd3, 1'b1, 32'd0, 64'd0, 0, 2, 0, 16'd8, 32'd150, 32'd200,
                 1'b0, 1'b1, 1'b1);
        send_end(10'd22, 3, 16'd8, 32'd300, 1'b1);
        fpdu_end(10'd22, 8'd1, 4'd3, 1'b1, 32'd0, 64'd0, 0, 4, 0, 16'd8, 32'd320, 32'd350,
                 1'b0, 1'b1, 1'b1);
        tk(OP_VERDICT, 10'd22, 8'd1, 32'd0, 1'b0, 144'd0);
        tk(OP_VERDICT, 10'd22, 8'd1, 32'd0, 1'b1, 144'd0);
        tk(OP_EDGE, 10'd22, 8'd1, 32'd400, 1'b0, 144'd0);
        settle;
        check(got_count == 4 && got_is(0, ent(1, 0, 22, 3, 0, 8, 1, 0, 0)) &&
              got_is(1, ent(3, 0, 22, 3, 0, 8, 150 + planted, 0, 0)), "bad verdict on the second entry");
        check(got_is(2, ent(1, 0, 22, 3, 0, 8, 3, 0, 0)) && got_is(3, ent(1, 0, 22, 3, 0, 8, 4, 0, 0)),
              "good verdict on the fourth entry");

        // 16 an FPDU end offered in the first cycle after each of fifteen resets is taken at
        // once, and the list its connection had in the same epoch fifteen resets earlier is gone
        start(16, "reset_first_cycle");
        wait_cycles(2100);
        direct <= 1'b1;
        offer_end(10'd23, 32'd99, 32'd900);
        worst = 0;
        for (n = 0; n < 15; n = n + 1) begin
            wait_cycles(300);
            reset_then_offer(5'd20, 10'd23, 32'd100 + n, 32'd1000 + 32'd100 * n);
        end
        direct <= 1'b0;
        $display("MEASURE reset_first_cycle: worst %0d cycles from the first cycle after a reset to the handshake", worst);
        check(worst + 10 * planted <= 4, "taken within 4 cycles after every reset");
        tk(OP_EDGE, 10'd23, 8'd1, 32'd3000, 1'b0, 144'd0);
        settle;
        check(got_count == 1 && got_is(0, ent(1, 0, 23, 3, 0, 8, 114 + planted, 0, 0)) && df_free == 7'd64,
              "only the entry of the last epoch posts");

        // 17 resets of one cycle each, 4,095 of them, so that the list epoch comes round to
        // the one in which connection 24 made its list: the unit never waits, and the old
        // list is gone when the epoch is entered again
        start(17, "packed_resets");
        direct <= 1'b1;
        offer_end(10'd24, 32'd199, 32'd900);
        worst = 0;
        for (n = 0; n < 4095; n = n + 1)
            reset_then_offer(5'd1, 10'd25, 32'd200 + n, 32'd1000 + 32'd100 * n);
        offer_end(10'd24, 32'd7000, 32'd950);
        if (cycles > worst)
            worst = cycles;
        direct <= 1'b0;
        $display("MEASURE packed_resets: worst %0d cycles from the first cycle after a reset to the handshake", worst);
        check(worst + 10 * planted <= 4, "taken within 4 cycles after every reset");
        tk(OP_EDGE, 10'd24, 8'd1, 32'd3000, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd25, 8'd1, 32'd500000, 1'b0, 144'd0);
        settle;
        check(got_count == 2 && got_is(0, ent(1, 0, 24, 3, 0, 8, 7000 + planted, 0, 0)) &&
              got_is(1, ent(1, 0, 25, 3, 0, 8, 200 + 4094, 0, 0)) && df_free == 7'd64,
              "only the entries of the last epoch post");

        // 18 a word that will take a deferred entry is left out of df_free from the first
        // cycle it is offered, and counted exactly once while it is served
        start(18, "claims_counted");
        direct <= 1'b1;
        d_conn    <= 10'd26;
        d_msn     <= 32'd1;
        d_end_seq <= 32'd500;
        d_beyond  <= 1'b1;
        d_valid   <= 1'b1;
        ok = 1;
        @(posedge clk);
        while (!post_fe_ready) begin
            if (df_free != 7'd63 + planted)
                ok = 0;
            @(posedge clk);
        end
        d_valid <= 1'b0;
        @(posedge clk);
        check(ok == 1 && df_free == 7'd63, "deferred end counted from its offer");
        direct <= 1'b0;
        tk_op    <= OP_DEFER;
        tk_conn  <= 10'd27;
        tk_gen   <= 8'd1;
        tk_seq   <= 32'd700;
        tk_entry <= ent(6, 0, 27, 0, 0, 0, 700, 0, 6'h01);
        wait_idle;
        tk_valid <= 1'b1;
        ok = 1;
        @(posedge clk);
        while (!tk_ready) begin
            if (df_free != 7'd62)
                ok = 0;
            @(posedge clk);
        end
        tk_valid <= 1'b0;
        @(posedge clk);
        check(ok == 1 && df_free == 7'd62, "deferred tracker entry counted from its offer");
        tk(OP_EDGE, 10'd26, 8'd1, 32'd1000, 1'b0, 144'd0);
        tk(OP_EDGE, 10'd27, 8'd1, 32'd1000, 1'b0, 144'd0);
        settle;
        check(got_count == 2 && df_free == 7'd64, "both released");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #400_000_000;
        $display("FAIL watchdog: simulation did not finish");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
