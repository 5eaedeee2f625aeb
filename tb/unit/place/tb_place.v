// Placement unit testbench: table checks, fault records, alignment, combining, flush and rate.
`timescale 1ns/1ps
module tb_place;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;
    reg srst  = 1'b0;

    // DUT PORTS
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
    wire         fe_valid;
    reg          fe_ready = 1'b1;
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
    reg          fl_req = 1'b0;
    wire         fl_ack;
    wire [9:0]   fl_wtag;
    reg          pg_valid = 1'b0;
    reg  [9:0]   pg_conn = 10'd0;
    wire         wr_valid;
    reg          wr_ready = 1'b1;
    wire [23:0]  wr_addr;
    wire [31:0]  wr_data;
    wire [3:0]   wr_be;
    wire         wr_last;
    wire [9:0]   wr_ack;
    wire [15:0]  fault_lost;

    ddp_place dut (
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
        .clk      (clk),
        .l0_req   (rq_req),
        .l0_addr  (rq_addr),
        .l0_grant (rq_grant),
        .l0_rdata (rq_rdata),
        .h0_we    (h0_we),
        .h0_addr  (h0_addr),
        .h0_wdata (h0_wdata),
        .l1_req   (1'b0),
        .l1_addr  (11'd0),
        .l1_grant (),
        .l1_rdata (rq_rdata_b),
        .h1_we    (1'b0),
        .h1_addr  (11'd0),
        .h1_wdata (72'd0)
    );

    `include "place_tasks.vh"

    // acknowledge: bursts taken, four cycles late
    reg [9:0] ack_pipe [0:3];
    always @(posedge clk) begin
        ack_pipe[0] <= sink_bursts[9:0];
        ack_pipe[1] <= ack_pipe[0];
        ack_pipe[2] <= ack_pipe[1];
        ack_pipe[3] <= ack_pipe[2];
    end
    assign wr_ack = rst_n ? ack_pipe[3] : 10'd0;

    // ------------------------------------------------------------------
    // FPDU END LOG
    // ------------------------------------------------------------------

    integer    fe_count;
    reg [3:0]  fe_log_fault [0:1023];
    reg [9:0]  fe_log_conn  [0:1023];
    reg        fe_log_term  [0:1023];
    integer    fe_ready_pct;

    always @(posedge clk) begin
        if (fe_valid && fe_ready) begin
            fe_log_fault[fe_count] = fe_fault;
            fe_log_conn[fe_count]  = fe_conn;
            fe_log_term[fe_count]  = fe_term;
            fe_count = fe_count + 1;
        end
        fe_ready <= (($random & 32'h7FFF_FFFF) % 100) < fe_ready_pct;
    end

    // ------------------------------------------------------------------
    // FLUSH MONITOR AND BURST TAGS
    // ------------------------------------------------------------------

    // The write-path state at the rise of fl_req is sampled only to confirm that a test
    // reached the case it names.
    integer    cycle = 0;
    integer    fl_rise_cycle;
    integer    fl_cycles;               // fl_req rising to fl_ack, both included
    reg        fl_req_seen = 1'b0;
    reg        fl_rise_held;            // residual word, stage register or open burst
    reg        fl_rise_res;
    reg        fl_rise_open;
    reg        fl_rise_beat;            // a payload beat offered to the write path
    reg        fl_rise_idle;
    reg  [9:0] fl_rise_tag;
    integer    fl_rise_issued;          // bursts of the test that left the write port
    reg  [9:0] flush_tag;               // fl_wtag with fl_ack
    reg        flush_at_beat = 1'b0;    // raise fl_req at the edge that takes the next beat

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (fl_req && !fl_req_seen) begin
            fl_rise_cycle = cycle;
            fl_rise_res   = dut.u_write.res_valid;
            fl_rise_open  = dut.u_write.ob_open;
            fl_rise_held  = dut.u_write.res_valid || dut.u_write.p_valid || dut.u_write.ob_open;
            fl_rise_beat  = dut.u_write.bt_valid;
            fl_rise_idle  = pl_idle;
            fl_rise_tag   = pl_wtag;
            fl_rise_issued = test_bursts;
        end
        if (fl_ack)
            fl_cycles = cycle - fl_rise_cycle + 1;
        fl_req_seen <= fl_req;
        if (flush_at_beat && pe_valid && pe_ready && pe_beat) begin
            fl_req        <= 1'b1;
            flush_at_beat = 1'b0;
        end
    end

    // Each byte written keeps the tag of its burst, counted as the lane counts closed
    // bursts, because bursts leave in the order they were closed.
    reg [9:0] byte_tag [0:MEM_BYTES-1];
    reg [9:0] burst_tag;                // tag of the last burst issued
    integer   tag_byte;

    always @(posedge clk) begin
        if (wr_valid && wr_ready) begin
            for (tag_byte = 0; tag_byte < 4; tag_byte = tag_byte + 1)
                if (wr_be[tag_byte] && {wr_addr, 2'b00} + tag_byte < MEM_BYTES)
                    byte_tag[{wr_addr, 2'b00} + tag_byte] = burst_tag + 10'd1;
            if (wr_last)
                burst_tag = burst_tag + 10'd1;
        end
    end

    // bytes of [first, first + count) unwritten or in a burst after tag
    function integer bytes_after;
        input integer first;
        input integer count;
        input [9:0]   tag;
        integer a;
        reg [9:0] d;
        begin
            bytes_after = 0;
            for (a = first; a < first + count; a = a + 1) begin
                d = byte_tag[a] - tag;
                if (!mem_state[a][0] || (d != 10'd0 && d < 10'd512))
                    bytes_after = bytes_after + 1;
            end
        end
    endfunction

    // bytes of [first, first + count) unwritten or in a burst at or before tag
    function integer bytes_covered;
        input integer first;
        input integer count;
        input [9:0]   tag;
        integer a;
        reg [9:0] d;
        begin
            bytes_covered = 0;
            for (a = first; a < first + count; a = a + 1) begin
                d = byte_tag[a] - tag;
                if (!mem_state[a][0] || d == 10'd0 || d >= 10'd512)
                    bytes_covered = bytes_covered + 1;
            end
        end
    endfunction

    task flush;
        begin
            fl_req <= 1'b1;
            @(posedge clk);
            while (!fl_ack)
                @(posedge clk);
            flush_tag = fl_wtag;
            fl_req <= 1'b0;
        end
    endtask

    function integer tag_step;
        input [9:0] later;
        input [9:0] earlier;
        begin
            tag_step = (later - earlier) & 10'h3FF;
        end
    endfunction

    // ------------------------------------------------------------------
    // CHECKING
    // ------------------------------------------------------------------

    integer passed, failed, plant, test_no;
    integer planted;                    // 1 in the test whose expectation is corrupted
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
            planted   = (plant == number) ? 1 : 0;
            test_name = name;
            srst      <= 1'b1;
            repeat (20) @(posedge clk);
            srst      <= 1'b0;
            sink_clear;
            fe_count  = 0;
            @(posedge clk);
        end
    endtask

    task settle;
        integer n;
        begin
            n = 0;
            while (n < 20000 && !(pl_idle && !wr_valid && !fe_valid && wr_ack == pl_wtag)) begin
                @(posedge clk);
                n = n + 1;
            end
            repeat (10) @(posedge clk);
        end
    endtask

    // tagged piece of a one-piece RDMA Write FPDU followed by its end
    task write_fpdu;
        input [9:0]  conn;
        input [31:0] stag;
        input [63:0] to;
        input [15:0] len;
        input [31:0] fseq;
        input integer exp_addr;
        begin
            if (len != 0)
                piece(1'b1, conn, stag, to, 32'd0, 32'd0, 32'd0, len, fseq, exp_addr);
            fpdu_end(conn, 8'd1, 4'd0, 1'b1, stag, to, 32'd0, 32'd0, 32'd0, len, fseq,
                     fseq + len + 20, 1'b1, 1'b0, 1'b0);
        end
    endtask

    task send_fpdu;
        input [9:0]  conn;
        input [31:0] qn;
        input [31:0] msn;
        input [31:0] mo;
        input [15:0] len;
        input [31:0] fseq;
        input integer exp_addr;
        begin
            if (len != 0)
                piece(1'b0, conn, 32'd0, 64'd0, qn, msn, mo, len, fseq, exp_addr);
            fpdu_end(conn, 8'd1, 4'd3, 1'b1, 32'd0, 64'd0, qn, msn, mo, len, fseq,
                     fseq + len + 24, 1'b1, 1'b0, 1'b0);
        end
    endtask

    function fe_is;
        input integer index;
        input [3:0]   fault;
        begin
            fe_is = (index < fe_count) && (fe_log_fault[index] == fault);
        end
    endfunction

    // ------------------------------------------------------------------
    // TESTS
    // ------------------------------------------------------------------

    integer i, t0, t1, addr, w;
    reg [31:0] stag;

    initial begin
        passed = 0;
        failed = 0;
        pattern = 0;
        rand_beats = 0;
        sink_ready_pct = 100;
        fe_ready_pct = 100;
        if (!$value$plusargs("plant=%d", plant))
            plant = -1;
        sink_clear;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // 1 bulk write, unaligned, random beat sizes and back-pressure
        start(1, "bulk_unaligned");
        rand_beats = 1;
        sink_ready_pct = 60;
        stag = 32'h0000_0533;
        host_stag(stag, 1'b1, 8'h33, 1'b1, 10'd7, 26'h1003, 32'd5000, 64'h0000_0001_0001_0000);
        piece(1'b1, 10'd7, stag, 64'h0000_0001_0001_0064, 0, 0, 0, 16'd1500, 32'h100, 26'h1003 + 100 + planted);
        fpdu_end(10'd7, 8'd1, 4'd0, 1'b1, stag, 64'h0000_0001_0001_0064, 0, 0, 0, 16'd1500,
                 32'h100, 32'h700, 1'b1, 1'b0, 1'b0);
        settle;
        check(image_errors(0) == 0, "memory image");
        check(sink_rule_errors == 0 && sink_double == 0, "burst rules and single writes");
        check(fe_is(0, 4'd0) && fe_count == 1, "end event without fault");
        rand_beats = 0;
        sink_ready_pct = 100;

        // 2 a burst never crosses a 2 KB row
        start(2, "row_split");
        stag = 32'h0000_0611;
        host_stag(stag, 1'b1, 8'h11, 1'b1, 10'd3, 26'h07F1, 32'd4096, 64'd0);
        write_fpdu(10'd3, stag, 64'd0, 16'd3000, 32'h200, 26'h07F1 + planted);
        settle;
        check(image_errors(0) == 0, "memory image");
        check(sink_rule_errors == 0 && sink_double == 0, "bursts inside one row");
        check(test_bursts >= 3, "split at row ends");

        // 3 STag faults, codes 1 to 5, nothing written
        start(3, "stag_faults");
        host_stag(32'h0000_0701, 1'b0, 8'h01, 1'b1, 10'd2, 26'h2000, 32'd100, 64'd0);
        host_stag(32'h0000_0802, 1'b1, 8'h02, 1'b1, 10'd2, 26'h2000, 32'd100, 64'd1000);
        host_stag(32'h0000_0903, 1'b1, 8'h03, 1'b0, 10'd2, 26'h2000, 32'd100, 64'd0);
        host_stag(32'h0000_0A04, 1'b1, 8'h04, 1'b1, 10'd9, 26'h2000, 32'd100, 64'd0);
        write_fpdu(10'd2, 32'h0000_0701, 64'd0, 16'd16, 32'h10, -1);
        write_fpdu(10'd2, 32'h0004_0802, 64'd1000, 16'd16, 32'h20, -1);
        write_fpdu(10'd2, 32'h0000_0855, 64'd1000, 16'd16, 32'h30, -1);
        write_fpdu(10'd2, 32'h0000_0903, 64'd0, 16'd16, 32'h40, -1);
        write_fpdu(10'd2, 32'h0000_0A04, 64'd0, 16'd16, 32'h50, -1);
        write_fpdu(10'd2, 32'h0000_0802, 64'd999, 16'd16, 32'h60, -1);
        write_fpdu(10'd2, 32'h0000_0802, 64'd1090, 16'd11, 32'h70, -1);
        write_fpdu(10'd2, 32'h0000_0802, 64'd1090, 16'd10, 32'h80, 26'h2000 + 90);
        settle;
        check(fe_is(0, 4'd1 + planted), "valid bit clear gives code 1");
        check(fe_is(1, 4'd1), "STag bits 31:18 give code 1");
        check(fe_is(2, 4'd2), "key mismatch gives code 2");
        check(fe_is(3, 4'd3), "no remote write gives code 3");
        check(fe_is(4, 4'd4), "other owner gives code 4");
        check(fe_is(5, 4'd5), "TO below the region gives code 5");
        check(fe_is(6, 4'd5), "TO past the region end gives code 5");
        check(fe_is(7, 4'd0), "last byte of the region passes");
        check(image_errors(0) == 0, "only the passing piece is written");

        // 4 invalidate between two pieces of one FPDU
        start(4, "invalidate_between");
        stag = 32'h0000_0B21;
        host_stag(stag, 1'b1, 8'h21, 1'b1, 10'd4, 26'h3000, 32'd1000, 64'd0);
        piece(1'b1, 10'd4, stag, 64'd0, 0, 0, 0, 16'd64, 32'h1000, 26'h3000);
        host_stag(stag, 1'b0, 8'h21, 1'b1, 10'd4, 26'h3000, 32'd1000, 64'd0);
        piece(1'b1, 10'd4, stag, 64'd64, 0, 0, 0, 16'd64, 32'h1000, planted ? 26'h3000 + 64 : -1);
        fpdu_end(10'd4, 8'd1, 4'd0, 1'b1, stag, 64'd0, 0, 0, 0, 16'd128, 32'h1000, 32'h1094,
                 1'b1, 1'b0, 1'b0);
        settle;
        check(image_errors(0) == 0, "first piece placed, second not");
        check(fe_is(0, 4'd1), "end posts code 1");

        // 5 a failed piece is remembered across other traffic and a later validation
        start(5, "fault_record");
        stag = 32'h0000_0C22;
        host_stag(stag, 1'b0, 8'h22, 1'b1, 10'd5, 26'h4000, 32'd1000, 64'd0);
        host_stag(32'h0000_0D23, 1'b1, 8'h23, 1'b1, 10'd6, 26'h5000, 32'd1000, 64'd0);
        piece(1'b1, 10'd5, stag, 64'd0, 0, 0, 0, 16'd40, 32'h2000, -1);
        write_fpdu(10'd6, 32'h0000_0D23, 64'd0, 16'd40, 32'h3000, 26'h5000);
        host_stag(stag, 1'b1, 8'h22, 1'b1, 10'd5, 26'h4000, 32'd1000, 64'd0);
        piece(1'b1, 10'd5, stag, 64'd40, 0, 0, 0, 16'd40, 32'h2000, 26'h4000 + 40);
        fpdu_end(10'd5, 8'd1, 4'd0, 1'b1, stag, 64'd0, 0, 0, 0, 16'd80, 32'h2000, 32'h2064,
                 1'b1, 1'b0, 1'b0);
        settle;
        check(fe_is(0, 4'd0) && fe_log_conn[0] == 10'd6, "other connection clean");
        check(fe_is(1, 4'd1 + planted), "remembered code 1");
        check(image_errors(0) == 0, "second piece placed");
        check(fault_lost == 16'd0, "no record lost");

        // 6 untagged placement into the posted buffer, QN 0 and QN 1
        start(6, "untagged_ok");
        host_rbuf(10'd9, 1'b0, 1'b1, 26'h20000, 5'd8, 4'd2, 32'd5);
        host_rbuf(10'd9, 1'b1, 1'b1, 26'h21000, 5'd6, 4'd0, 32'd2);
        send_fpdu(10'd9, 0, 2, 10, 16'd50, 32'h4000, 26'h20000 + 2 * 256 + 10 + 256 * planted);
        send_fpdu(10'd9, 0, 4, 0, 16'd256, 32'h4100, 26'h20000 + 0 * 256);
        send_fpdu(10'd9, 1, 1, 0, 16'd28, 32'h4200, 26'h21000);
        settle;
        check(image_errors(0) == 0, "buffers written at MSN and MO");
        check(fe_is(0, 0) && fe_is(1, 0) && fe_is(2, 0), "no fault");

        // 7 receive-buffer faults, codes 6 to 8, and a Terminate
        start(7, "untagged_faults");
        host_rbuf(10'd10, 1'b0, 1'b1, 26'h22000, 5'd8, 4'd2, 32'd5);
        host_rbuf(10'd10, 1'b1, 1'b0, 26'h23000, 5'd8, 4'd2, 32'd5);
        send_fpdu(10'd10, 0, 5, 0, 16'd8, 32'h10, -1);
        send_fpdu(10'd10, 0, 0, 0, 16'd8, 32'h20, -1);
        send_fpdu(10'd10, 1, 2, 0, 16'd8, 32'h30, -1);
        send_fpdu(10'd10, 0, 3, 250, 16'd7, 32'h40, -1);
        send_fpdu(10'd10, 3, 1, 0, 16'd8, 32'h50, -1);
        send_fpdu(10'd10, 2, 1, 0, 16'd8, 32'h60, -1);
        send_fpdu(10'd10, 0, 1, 248, 16'd8, 32'h70, 26'h22000 + 256 + 248);
        settle;
        check(fe_is(0, 4'd6), "MSN at the limit gives code 6");
        check(fe_is(1, 4'd6), "MSN below the ring gives code 6");
        check(fe_is(2, 4'd6), "record not valid gives code 6");
        check(fe_is(3, 4'd7 - planted), "MO past the buffer gives code 7");
        check(fe_is(4, 4'd8), "QN 3 gives code 8");
        check(fe_is(5, 4'd0) && fe_log_term[5], "Terminate is not placed and not a fault");
        check(fe_is(6, 4'd0), "last bytes of the buffer pass");
        check(image_errors(0) == 0, "only the passing Send is written");

        // 8 zero-length FPDUs are checked at their end
        start(8, "zero_length");
        host_stag(32'h0000_0E31, 1'b1, 8'h31, 1'b1, 10'd11, 26'h6000, 32'd100, 64'd0);
        host_rbuf(10'd11, 1'b0, 1'b1, 26'h24000, 5'd8, 4'd2, 32'd3);
        write_fpdu(10'd11, 32'h0000_0E31, 64'd100, 16'd0, 32'h10, -1);
        write_fpdu(10'd11, 32'h0000_0E32, 64'd0, 16'd0, 32'h20, -1);
        send_fpdu(10'd11, 0, 2, 0, 16'd0, 32'h30, -1);
        send_fpdu(10'd11, 0, 3, 0, 16'd0, 32'h40, -1);
        settle;
        check(fe_is(0, 4'd0), "zero-length Write at the region end passes");
        check(fe_is(1, 4'd2 + planted), "zero-length Write with a bad key");
        check(fe_is(2, 4'd0), "zero-length Send with a posted MSN");
        check(fe_is(3, 4'd6), "zero-length Send without a posted MSN");
        check(image_errors(0) == 0 && test_bursts == 0, "nothing written");

        // 9 contiguous FPDUs are combined into one burst
        start(9, "combining");
        stag = 32'h0000_0F41;
        host_stag(stag, 1'b1, 8'h41, 1'b1, 10'd12, 26'h8002, 32'd4096, 64'd0);
        write_fpdu(10'd12, stag, 64'd0, 16'd101, 32'h100, 26'h8002);
        write_fpdu(10'd12, stag, 64'd101, 16'd99, 32'h200, 26'h8002 + 101);
        write_fpdu(10'd12, stag, 64'd200, 16'd2, 32'h300, 26'h8002 + 200);
        settle;
        check(image_errors(0) == 0, "memory image");
        check(test_bursts == 1 + planted && sink_double == 0, "one burst, every byte once");

        // 10 flush returns a tag that covers everything accepted before it
        start(10, "flush_tag");
        stag = 32'h0000_1051;
        sink_ready_pct = 30;
        host_stag(stag, 1'b1, 8'h51, 1'b1, 10'd13, 26'h9000, 32'd8192, 64'd0);
        t0 = pl_wtag;
        for (i = 0; i < 6; i = i + 1)
            write_fpdu(10'd13, stag, 64'd512 * i, 16'd300, 32'h100 * i, 26'h9000 + 512 * i);
        fl_req <= 1'b1;
        @(posedge clk);
        while (!fl_ack)
            @(posedge clk);
        w = fl_wtag;
        fl_req <= 1'b0;
        i = 0;
        while (i < 5000 && wr_ack != w[9:0]) begin
            @(posedge clk);
            i = i + 1;
        end
        check(wr_ack == w[9:0] && image_errors(0) == 0, "data in memory when the tag is acknowledged");
        check(((w - t0) & 1023) == 6 + planted && test_bursts == 6, "one burst per scattered FPDU");
        settle;
        sink_ready_pct = 100;

        // 11 sustained rate of 24-byte tagged FPDUs at scattered addresses
        start(11, "small_fpdu_rate");
        stag = 32'h0000_1161;
        host_stag(stag, 1'b1, 8'h61, 1'b1, 10'd14, 26'h10000, 32'h10000, 64'd0);
        t0 = $time;
        for (i = 0; i < 200; i = i + 1) begin
            addr = (i * 328) & 32'hFFFC;
            write_fpdu(10'd14, stag, addr, 16'd4, 32'h1000 + 24 * i, 26'h10000 + addr);
        end
        t1 = $time;
        settle;
        $display("MEASURE small_fpdu_rate: %0d cycles for 200 FPDUs", (t1 - t0) / 20);
        check((t1 - t0) / 20 <= (planted ? 4 : 8) * 200, "at most 8 cycles per FPDU");
        check(image_errors(0) == 0 && sink_double == 0, "memory image");

        // 12 a soft reset in mid-burst leaves the write tag equal to the crossing's count
        start(12, "srst_tag");
        stag = 32'h0000_1271;
        sink_ready_pct = 20;
        host_stag(stag, 1'b1, 8'h71, 1'b1, 10'd15, 26'hA000, 32'd8192, 64'd0);
        fork : srst_race
            begin
                write_fpdu(10'd15, stag, 64'd0, 16'd2000, 32'h100, -1);
                disable srst_race;
            end
            begin
                repeat (150) @(posedge clk);
                while (!(wr_valid && !wr_last && sink_open))
                    @(posedge clk);
                srst <= 1'b1;
                @(posedge clk);
                disable srst_race;
            end
        join
        pe_valid <= 1'b0;
        // the crossing closes a burst that a soft reset cut short
        if (sink_open)
            sink_bursts = sink_bursts + 1;
        sink_open = 1'b0;
        repeat (20) @(posedge clk);
        srst <= 1'b0;
        repeat (10) @(posedge clk);
        check(pl_wtag == sink_bursts[9:0] + planted, "tag resumes from the issued count");
        write_fpdu(10'd15, stag, 64'd4000, 16'd100, 32'h2000, -1);
        settle;
        check(pl_wtag == sink_bursts[9:0], "tag still matches after new writes");
        sink_ready_pct = 100;

        // 13 a flush that finds no byte held is acknowledged in the next cycle
        start(13, "flush_nothing_held");
        stag = 32'h0000_1381;
        sink_ready_pct = 10;
        host_stag(stag, 1'b1, 8'h81, 1'b1, 10'd16, 26'hB000, 32'd8192, 64'd0);
        burst_tag = pl_wtag;
        t0 = pl_wtag;
        for (i = 0; i < 4; i = i + 1)
            write_fpdu(10'd16, stag, 64'd512 * i, 16'd100, 32'h100 * i, 26'hB000 + 512 * i);
        while (!pl_idle)
            @(posedge clk);
        flush;
        $display("MEASURE flush_nothing_held: %0d cycles from fl_req to fl_ack", fl_cycles);
        check(!fl_rise_held && fl_rise_idle, "nothing held and pl_idle at the flush");
        check(fl_rise_issued < 4, "closed bursts still queued at the flush");
        check(fl_cycles == 2 + planted, "fl_ack in the cycle after fl_req rises");
        check(flush_tag == fl_rise_tag && tag_step(flush_tag, t0) == 4, "fl_wtag is the last closed burst");
        i = 0;
        while (i < 5000 && wr_ack != flush_tag) begin
            @(posedge clk);
            i = i + 1;
        end
        check(wr_ack == flush_tag && image_errors(0) == 0, "data in memory when the tag is acknowledged");
        settle;
        check(test_bursts == 4 && burst_tag == flush_tag, "flush closes no burst of its own");
        sink_ready_pct = 100;

        // 14 a flush with a residual word held pushes it, closes the burst and counts it
        start(14, "flush_residual_held");
        stag = 32'h0000_1491;
        fe_ready_pct = 0;
        host_stag(stag, 1'b1, 8'h91, 1'b1, 10'd17, 26'hC000, 32'd8192, 64'd0);
        burst_tag = pl_wtag;
        // The first end event waits in the output register and the second in the input
        // register, so the unit is never idle and keeps the residual word.
        write_fpdu(10'd17, stag, 64'd0, 16'd40, 32'h100, 26'hC000);
        piece(1'b1, 10'd17, stag, 64'd1024, 0, 0, 0, 16'd13, 32'h200, 26'hC000 + 1024);
        fpdu_end(10'd17, 8'd1, 4'd0, 1'b1, stag, 64'd1024, 0, 0, 0, 16'd13, 32'h200, 32'h221,
                 1'b1, 1'b0, 1'b0);
        repeat (6) @(posedge clk);
        flush;
        $display("MEASURE flush_residual_held: %0d cycles from fl_req to fl_ack", fl_cycles);
        check(fl_rise_res && fl_rise_open, "residual word and open burst held at the flush");
        check(tag_step(flush_tag, fl_rise_tag) == 1 + planted && pl_wtag == flush_tag, "fl_wtag counts the burst closed");
        fe_ready_pct = 100;
        settle;
        check(image_errors(0) == 0 && sink_double == 0, "memory image");
        check(bytes_after(26'hC000, 40, flush_tag) == 0 && bytes_after(26'hC000 + 1024, 13, flush_tag) == 0,
              "every byte before the flush at or below fl_wtag");
        check(fe_count == 2, "both end events passed on");

        // 15 a flush with only an open burst held closes it and counts it
        start(15, "flush_open_burst_held");
        stag = 32'h0000_15A1;
        fe_ready_pct = 0;
        host_stag(stag, 1'b1, 8'hA1, 1'b1, 10'd18, 26'hD000, 32'd8192, 64'd0);
        burst_tag = pl_wtag;
        write_fpdu(10'd18, stag, 64'd0, 16'd40, 32'h100, 26'hD000);
        piece(1'b1, 10'd18, stag, 64'd1024, 0, 0, 0, 16'd16, 32'h200, 26'hD000 + 1024);
        fpdu_end(10'd18, 8'd1, 4'd0, 1'b1, stag, 64'd1024, 0, 0, 0, 16'd16, 32'h200, 32'h224,
                 1'b1, 1'b0, 1'b0);
        repeat (6) @(posedge clk);
        flush;
        $display("MEASURE flush_open_burst_held: %0d cycles from fl_req to fl_ack", fl_cycles);
        check(!fl_rise_res && fl_rise_open && fl_rise_held, "open burst held, no residual word at the flush");
        check(tag_step(flush_tag, fl_rise_tag) == 1 + planted && pl_wtag == flush_tag, "fl_wtag counts the burst closed");
        fe_ready_pct = 100;
        settle;
        check(image_errors(0) == 0 && sink_double == 0, "memory image");
        check(bytes_after(26'hD000, 40, flush_tag) == 0 && bytes_after(26'hD000 + 1024, 16, flush_tag) == 0,
              "every byte before the flush at or below fl_wtag");
        check(fe_count == 2, "both end events passed on");

        // 16 a beat offered with a flush that finds nothing held is not covered by its tag
        start(16, "flush_beat_same_cycle");
        stag = 32'h0000_16B1;
        host_stag(stag, 1'b1, 8'hB1, 1'b1, 10'd19, 26'hE000, 32'd8192, 64'd0);
        burst_tag = pl_wtag;
        write_fpdu(10'd19, stag, 64'd0, 16'd40, 32'h100, 26'hE000);
        settle;
        flush_at_beat = 1'b1;
        piece(1'b1, 10'd19, stag, 64'd1024, 0, 0, 0, 16'd6, 32'h200, 26'hE000 + 1024);
        while (!fl_ack)
            @(posedge clk);
        flush_tag = fl_wtag;
        fl_req <= 1'b0;
        fpdu_end(10'd19, 8'd1, 4'd0, 1'b1, stag, 64'd1024, 0, 0, 0, 16'd6, 32'h200, 32'h21A,
                 1'b1, 1'b0, 1'b0);
        $display("MEASURE flush_beat_same_cycle: %0d cycles from fl_req to fl_ack", fl_cycles);
        check(fl_rise_beat && !fl_rise_held, "beat and flush meet with nothing held");
        check(fl_cycles == 2, "fl_ack in the cycle after fl_req rises");
        check(flush_tag == fl_rise_tag, "fl_wtag is the last closed burst");
        settle;
        check(image_errors(0) == 0 && sink_double == 0, "memory image");
        check(bytes_after(26'hE000, 40, flush_tag) == 0, "earlier FPDU at or below fl_wtag");
        check(bytes_covered(26'hE000 + 1024, 6, flush_tag + planted) == 0, "beat written under a later tag");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    // watchdog
    initial begin
        #200_000_000;
        $display("FAIL watchdog: simulation did not finish");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
