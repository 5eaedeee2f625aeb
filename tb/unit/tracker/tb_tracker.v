// Independent tracker testbench: lane 0 tracker with the MPA unit, models of the parser buffer, placement and completions.
//
// A planted bad input shows the testbench failing: +plant=<check> adds one to every
// expected counter increase of that check (`make planted` uses duplicates).
`timescale 1ns/1ps
module tb_tracker;

    localparam MAX_CHECKS = 80;
    localparam MAX_LOG    = 8192;       // events and messages of one section
    localparam MAX_BYTES  = 1 << 20;
    localparam MAX_FPDUS  = 4096;
    localparam HANG       = 20000;
    integer    run_limit  = 600000;     // +run_limit=N
    localparam COUNTERS   = 21;
    localparam DEFER      = 64;

    // GLOBAL CHECK IDS
    localparam C_MSG_HOLD = 0, C_FREE = 1, C_END_ONCE = 2, C_PLACED_ONCE = 3;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;
    reg srst  = 1'b0;
    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // DESCRIPTORS
    reg          sd_valid = 1'b0;
    wire         sd_ready;
    reg  [31:0]  sd_seq = 32'd0;
    reg  [10:0]  sd_pay_len = 11'd0;
    reg  [8:0]   sd_buf_addr = 9'd0;
    reg  [2:0]   sd_buf_off = 3'd0;
    reg  [5:0]   sd_flags = 6'd0;
    reg          sd_hit = 1'b0;
    reg  [9:0]   sd_conn = 10'd0;
    reg  [7:0]   sd_gen = 8'd0;
    wire         sb_free;
    wire [8:0]   sb_free_words;

    // WORK ORDERS AND DONE MESSAGES
    wire         wo_valid, wo_ready;
    wire [2:0]   wo_kind;
    wire [9:0]   wo_conn;
    wire [7:0]   wo_gen;
    wire [31:0]  wo_seq;
    wire [10:0]  wo_len;
    wire [11:0]  wo_src;
    wire [8:0]   wo_mk_phase;
    wire         wo_mk_en, wo_crc_en;
    wire [255:0] wo_ctx;
    wire [1:0]   wo_slot;
    wire [7:0]   wo_tag;
    wire         wo_beyond;
    wire [31:0]  wo_part_crc;
    wire [16:0]  wo_part_len;
    wire [7:0]   wo_fpdu_max;
    wire         dn_valid, dn_ready;
    wire [7:0]   dn_tag;
    wire         dn_ok;
    wire [2:0]   dn_err;
    wire [31:0]  dn_seq_start, dn_seq_end;
    wire [255:0] dn_ctx;
    wire [31:0]  dn_frag_crc;
    wire [16:0]  dn_frag_len;
    wire [7:0]   dn_fpdus;
    wire [9:0]   dn_last_wtag;

    // FPDU EVENTS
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
    wire [8:0]   sb_fptr;
    wire         k_en;
    wire [4:0]   k_addr;
    wire [31:0]  k_data;

    // COMPLETION UNIT MESSAGES
    wire         tk_valid;
    reg          tk_ready = 1'b0;
    wire [2:0]   tk_op;
    wire [9:0]   tk_conn;
    wire [7:0]   tk_gen;
    wire [31:0]  tk_seq;
    wire         tk_good;
    wire [143:0] tk_entry;
    reg  [6:0]   df_free = DEFER;

    // HOST COMMANDS AND COUNTERS
    reg          hc_valid = 1'b0;
    wire         hc_ready;
    reg  [2:0]   hc_op = 3'd0;
    reg  [9:0]   hc_conn = 10'd0;
    reg  [7:0]   hc_gen = 8'd0;
    reg  [1:0]   hc_sel = 2'd0;
    reg  [71:0]  hc_arg = 72'd0;
    wire         hc_done;
    wire [2:0]   hc_status;
    wire [20:0]  cnt_pulse;
    wire [10:0]  cnt_dup_bytes;

    // STATE SRAM PORT B, USED TO CORRUPT ENTRIES
    reg          tb_st_en = 1'b0;
    reg          tb_st_we = 1'b0;
    reg  [9:0]   tb_st_addr = 10'd0;
    reg  [575:0] tb_st_wdata = 576'd0;
    wire [575:0] tb_st_rdata;

`include "tracker_bind.vh"

    mpa_unit u_mpa (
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

    // CHECK BOOKKEEPING
    reg [8*40-1:0] names [0:MAX_CHECKS-1];
    integer compares [0:MAX_CHECKS-1];
    integer errors   [0:MAX_CHECKS-1];
    integer check_count;
    reg [8*40-1:0] plant_name;
    reg            plant_on;
    integer        section = 0;         // check of the script section being run
    integer        progress = 0;        // cycle of the last transfer anywhere

    task automatic note;
        input integer check;
        input         good;
        begin
            compares[check] = compares[check] + 1;
            if (good !== 1'b1)
                errors[check] = errors[check] + 1;
        end
    endtask

    task automatic complain;
        input integer check;
        input [8*120-1:0] text;
        begin
            if (errors[check] < 6)
                $display("%0d %0s: %0s", cycle, names[check], text);
            note(check, 1'b0);
        end
    endtask

    // SEGMENT BUFFER
    // Words are allocated in order as the parser does, and the tracker must free them
    // in descriptor order with each descriptor's word count.
    reg [71:0] sbuf [0:511];
    integer    sb_head = 0, sb_used = 0;
    assign sb_fptr = sb_head[8:0] - sb_used[8:0];   // oldest word still in use
    integer    free_words [0:1023];
    integer    free_head = 0, free_tail = 0;

    always @(posedge clk)
        if (sb_re)
            sb_rdata <= sbuf[sb_raddr];

    // TURNAROUND WINDOW
    // From the first descriptor taken after an M or W record to the release of the last
    // segment it counts. W figures each order that passes segment bytes (framed, locate
    // that finds a header, fragment, replay) as if the MPA unit took 18 cycles. Park,
    // discard, combine and a locate without a usable marker keep their own time, which
    // the placement unit does not lengthen.
    integer t_stop = -1;
    integer t_end = -1;
    integer t_orders = 0;
    integer t_all = 0;
    integer t_mpa = 0;
    integer t_taken = 0;
    integer t_open = 0;
    reg     t_norm = 1'b0;
    reg [2:0] t_kind = 3'd0;
    always @(posedge clk) if (rst_n && !srst) begin
        if (wo_valid && wo_ready) begin
            t_taken = cycle;
            t_kind  = wo_kind;
        end
        if (dn_valid && dn_ready && t_open != 0 && t_end < 0) begin
            t_all = t_all + 1;
            if (t_kind == 3'd0 || (t_kind == 3'd1 && dn_ok) || t_kind == 3'd2 || t_kind == 3'd4) begin
                t_mpa = t_mpa + cycle - t_taken;
                t_orders = t_orders + 1;
            end
        end
    end

    always @(posedge clk) if (rst_n && !srst && sb_free === 1'b1) begin
        progress = cycle;
        if (free_head == free_tail) begin
            complain(C_FREE, "sb_free without a descriptor to free");
        end else begin
            note(C_FREE, sb_free_words == free_words[free_head % 1024]);
            if (sb_free_words != free_words[free_head % 1024])
                $display("%0d free of %0d words, expected %0d", cycle, sb_free_words, free_words[free_head % 1024]);
            sb_used = sb_used - free_words[free_head % 1024];
            free_head = free_head + 1;
            if (free_head == t_stop)
                t_end = cycle;
        end
    end

    // PLACEMENT MODEL AND EVENT LOG
    integer pe_pct = 100, busy_pct = 0, tk_pct = 100;
    integer busy = 0;
    assign pl_idle = (busy == 0);

    integer ev_n = 0;
    reg [1:0]  ev_kind [0:MAX_LOG-1];
    reg [9:0]  ev_conn [0:MAX_LOG-1];
    reg [7:0]  ev_gen [0:MAX_LOG-1];
    reg [3:0]  ev_opcode [0:MAX_LOG-1];
    reg [31:0] ev_fpdu [0:MAX_LOG-1];
    reg [31:0] ev_end [0:MAX_LOG-1];
    reg [31:0] ev_base [0:MAX_LOG-1];      // TO bits 31:0 or MO of the piece's first byte
    reg [15:0] ev_len [0:MAX_LOG-1];
    reg        ev_ok [0:MAX_LOG-1];
    reg        ev_pend [0:MAX_LOG-1];
    reg        ev_beyond [0:MAX_LOG-1];
    reg        ev_deferred [0:MAX_LOG-1];
    integer    ev_time [0:MAX_LOG-1];
    integer    ev_byte [0:MAX_LOG-1];
    integer    ev_got [0:MAX_LOG-1];
    reg [7:0]  log_bytes [0:MAX_BYTES-1];
    integer    log_n = 0;
    integer    piece = -1;
    integer    i;

    always @(negedge clk) begin
        pe_ready <= ($urandom % 100) < pe_pct;
        tk_ready <= ($urandom % 100) < tk_pct;
    end

    always @(posedge clk) if (rst_n) begin
        if (srst) begin
            busy  <= 0;
            piece = -1;
        end else begin
            if (busy > 0) begin
                busy <= busy - 1;
                if (busy == 1)
                    pl_wtag <= pl_wtag + 10'd1;
            end
            if (pe_valid && pe_ready && busy == 0 && ($urandom % 100) < busy_pct)
                busy <= 1 + $urandom % 6;
        end

        if (!srst && pe_valid === 1'b1 && pe_ready) begin
            progress = cycle;
            if (pe_beat) begin
                if (piece < 0) begin
                    complain(C_PLACED_ONCE, "payload beat without a piece header");
                end else begin
                    for (i = 0; i < 8; i = i + 1)
                        if (i < pb_count) begin
                            log_bytes[log_n % MAX_BYTES] = pb_data[8*i +: 8];
                            log_n = log_n + 1;
                        end
                    ev_got[piece] = ev_got[piece] + pb_count;
                    if (pb_last)
                        piece = -1;
                end
            end else if (ev_n < MAX_LOG) begin
                ev_kind[ev_n]   = pe_kind;
                ev_conn[ev_n]   = pe_conn;
                ev_gen[ev_n]    = pe_gen;
                ev_opcode[ev_n] = pe_opcode;
                ev_fpdu[ev_n]   = pe_fpdu_seq;
                ev_end[ev_n]    = pe_end_seq;
                ev_base[ev_n]   = pe_kind == 2'd1 ? pe_mo : pe_to[31:0];
                ev_len[ev_n]    = pe_len;
                ev_ok[ev_n]     = pe_crc_ok;
                ev_pend[ev_n]   = pe_crc_pend;
                ev_beyond[ev_n] = pe_beyond;
                ev_time[ev_n]   = cycle;
                ev_byte[ev_n]   = log_n;
                ev_got[ev_n]    = 0;
                piece = pe_kind == 2'd2 ? -1 : ev_n;
                ev_deferred[ev_n] = 1'b0;
                if (pe_kind == 2'd2)
                    defer_end(pe_conn, pe_gen, pe_end_seq, pe_opcode, pe_last, pe_crc_ok, pe_crc_pend, pe_beyond);
                ev_n = ev_n + 1;
            end else
                complain(section, "event log full");
        end
    end

    // COMPLETION UNIT MODEL
    // Deferred entries as the completion unit keeps them: an FPDU end beyond the edge
    // that makes an entry, every pending end, and the FIN entries the tracker defers.
    reg [9:0]  df_conn [0:DEFER-1];
    reg [7:0]  df_gen [0:DEFER-1];
    reg [31:0] df_seq [0:DEFER-1];
    reg        df_used [0:DEFER-1];
    integer    df_count = 0, df_lost = 0;

    function seq_before;                     // a before b in serial arithmetic
        input [31:0] a, b;
        reg   [31:0] d;
        begin
            d = b - a;
            seq_before = d != 0 && d < 32'h80000000;
        end
    endfunction

    task defer_add;
        input [9:0] conn;
        input [7:0] gen;
        input [31:0] seq;
        integer k, slot;
        begin
            slot = -1;
            for (k = 0; k < DEFER; k = k + 1)
                if (!df_used[k] && slot < 0)
                    slot = k;
            if (slot < 0) begin
                df_lost = df_lost + 1;
                complain(section, "deferred entry lost: the store is full (wo_fpdu_max not kept)");
            end else begin
                df_used[slot] = 1'b1;
                df_conn[slot] = conn;
                df_gen[slot]  = gen;
                df_seq[slot]  = seq;
                df_count = df_count + 1;
            end
        end
    endtask

    task defer_end;
        input [9:0] conn;
        input [7:0] gen;
        input [31:0] seq;
        input [3:0] opcode;
        input last, ok, pend, beyond;
        reg makes;
        begin
            makes = !(opcode == 4'd0 || opcode == 4'd2) || !ok || (opcode == 4'd2 && last);
            if (pend || (beyond && makes)) begin
                defer_add(conn, gen, seq);
                ev_deferred[ev_n] = 1'b1;
            end
        end
    endtask

    integer tk_n = 0;
    reg [2:0]   tm_op [0:MAX_LOG-1];
    reg [9:0]   tm_conn [0:MAX_LOG-1];
    reg [7:0]   tm_gen [0:MAX_LOG-1];
    reg [31:0]  tm_seq [0:MAX_LOG-1];
    reg         tm_good [0:MAX_LOG-1];
    reg [143:0] tm_entry [0:MAX_LOG-1];
    integer     tm_time [0:MAX_LOG-1];
    reg [31:0]  last_edge [0:1023];
    reg         edge_known [0:1023];
    integer     k;

    always @(posedge clk) if (rst_n) begin
        if (srst) begin
            for (k = 0; k < DEFER; k = k + 1)
                df_used[k] = 1'b0;
            df_count = 0;
        end else if (tk_valid === 1'b1 && tk_ready) begin
            progress = cycle;
            if (tk_n < MAX_LOG) begin
                tm_op[tk_n]    = tk_op;
                tm_conn[tk_n]  = tk_conn;
                tm_gen[tk_n]   = tk_gen;
                tm_seq[tk_n]   = tk_seq;
                tm_good[tk_n]  = tk_good;
                tm_entry[tk_n] = tk_entry;
                tm_time[tk_n]  = cycle;
                tk_n = tk_n + 1;
            end else
                complain(section, "message log full");
            case (tk_op)
            3'd0: begin
                if (edge_known[tk_conn] && seq_before(tk_seq, last_edge[tk_conn]))
                    complain(section, "edge moved back");
                last_edge[tk_conn]  = tk_seq;
                edge_known[tk_conn] = 1'b1;
                for (k = 0; k < DEFER; k = k + 1)
                    if (df_used[k] && df_conn[k] == tk_conn && !seq_before(tk_seq, df_seq[k])) begin
                        df_used[k] = 1'b0;
                        df_count = df_count - 1;
                    end
            end
            3'd2:
                for (k = 0; k < DEFER; k = k + 1)
                    if (df_used[k] && df_conn[k] == tk_conn) begin
                        df_used[k] = 1'b0;
                        df_count = df_count - 1;
                    end
            3'd4: defer_add(tk_conn, tk_gen, tk_seq);
            default: ;
            endcase
        end
        df_free <= DEFER - df_count;
    end

    // ENDS AT THE EDGE
    // An FPDU end at the edge finds no deferred entry of its connection that the edge has
    // passed, because every edge move releases its entries before the next order.
    integer dk;
    always @(posedge clk) if (rst_n && !srst && pe_valid === 1'b1 && pe_ready && !pe_beat &&
                              pe_kind == 2'd2 && !pe_beyond) begin
        for (dk = 0; dk < DEFER; dk = dk + 1)
            if (df_used[dk] && df_conn[dk] == pe_conn && df_gen[dk] == pe_gen &&
                !seq_before(pe_end_seq, df_seq[dk]))
                complain(section, "FPDU end at the edge ahead of a deferred entry that the edge passed");
    end

    // ORDER BUDGET
    // An O record gives the wo_fpdu_max of the next order beyond the edge that passes
    // segment bytes (framed, locate or fragment).
    integer budget_expect = -1;
    integer budget_check = 0;
    always @(posedge clk) if (rst_n && !srst && budget_expect >= 0 && wo_valid === 1'b1 && wo_ready === 1'b1 &&
                              wo_beyond === 1'b1 && wo_kind <= 3'd2) begin
        if (wo_fpdu_max !== budget_expect[7:0]) begin
            if (errors[budget_check] < 6)
                $display("%0d %0s: order budget %0d, expected %0d", cycle, names[budget_check], wo_fpdu_max,
                         budget_expect);
            note(budget_check, 1'b0);
        end else
            note(budget_check, 1'b1);
        budget_expect = -1;
    end

    // LAST TRACE RECORD
    reg [127:0] tr_last = 128'd0;
    always @(posedge clk)
        if (rst_n && tr_valid === 1'b1)
            tr_last <= tr_record;

    // EPOCH HOLD
    // The lanes sweep while an advance waits, which counts as progress.
    integer hold_start = 0;
    always @(posedge clk) if (rst_n) begin
        if (epoch_hold === 1'b1) begin
            progress = cycle;
            if (hold_start == 0)
                hold_start = cycle;
        end else if (hold_start != 0) begin
            $display("MEASURE epoch advance held for %0d cycles", cycle - hold_start);
            hold_start = 0;
        end
    end

    // HANDSHAKE HOLD
    reg          tk_stall = 1'b0;
    reg  [255:0] tk_snap;
    wire [255:0] tk_now = {tk_op, tk_conn, tk_gen, tk_seq, tk_good, tk_entry};

    always @(posedge clk) if (rst_n) begin
        if (tk_stall && !srst)
            note(C_MSG_HOLD, tk_valid === 1'b1 && tk_now === tk_snap);
        tk_stall <= tk_valid && !tk_ready && !srst;
        tk_snap  <= tk_now;
        if (wo_valid && wo_ready)
            progress = cycle;
    end

    // EXPECTATIONS OF ONE SECTION
    integer    fx_n = 0;
    reg [9:0]  fx_conn [0:MAX_FPDUS-1];
    reg [7:0]  fx_gen [0:MAX_FPDUS-1];
    reg [31:0] fx_fpdu [0:MAX_FPDUS-1];
    reg [31:0] fx_end [0:MAX_FPDUS-1];
    reg        fx_good [0:MAX_FPDUS-1];
    reg        fx_whole [0:MAX_FPDUS-1];     // the stream holds the FPDU whole, so it must end
    reg [15:0] fx_len [0:MAX_FPDUS-1];
    reg [31:0] fx_base [0:MAX_FPDUS-1];
    integer    fx_byte [0:MAX_FPDUS-1];
    reg [7:0]  fx_bytes [0:MAX_BYTES-1];
    reg        fx_placed [0:MAX_BYTES-1];
    integer    fx_bytes_n = 0;

    integer    ex_n = 0;
    reg [9:0]  ex_conn [0:63];
    reg [31:0] ex_seq [0:63];
    integer    ex_lsb [0:63];
    integer    ex_width [0:63];

    integer     te_n = 0;
    reg [3:0]   te_type [0:63];
    reg [3:0]   te_code [0:63];
    reg [9:0]   te_conn [0:63];
    reg [31:0]  te_msn [0:63];
    reg [31:0]  te_stag [0:63];
    reg         te_all [0:63];

    // Counter n counts pulses of trace class n, 16 the corrected state reads, 19 the trimmed
    // bytes, 20 the RST drops
    integer    counter_expect [0:COUNTERS-1];
    integer    counter_now [0:COUNTERS-1];
    integer    counter_last [0:COUNTERS-1];
    reg        counters_given;

    always @(posedge clk) if (rst_n && !srst) begin
        for (k = 0; k < 17; k = k + 1)
            if (cnt_pulse[k] === 1'b1)
                counter_now[k] = counter_now[k] + 1;
        if (cnt_pulse[19] === 1'b1)
            counter_now[19] = counter_now[19] + cnt_dup_bytes;
        if (cnt_pulse[20] === 1'b1)
            counter_now[20] = counter_now[20] + 1;
    end
    integer    inject_n = 0;
    reg [9:0]  inject_conn [0:15];

    // SECDED CHECK OF AN INJECTED ENTRY
    // Data bit d of the entry lies in codeword d / 135, bit d mod 135
    reg  [575:0] entry_word = 576'd0;
    wire [539:0] entry_data;
    wire [3:0]   entry_corrected, entry_uncorrectable;
    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_dec
            secded_dec u_dec (
                .code          (entry_word[144*w +: 144]),
                .data          (entry_data[135*w +: 135]),
                .corrected     (entry_corrected[w]),
                .uncorrectable (entry_uncorrectable[w])
            );
        end
    endgenerate

    // STATE ENTRY ACCESS ON PORT B, with the lane idle
    task state_read;
        input [9:0] conn;
        begin
            @(negedge clk);
            tb_st_en   = 1'b1;
            tb_st_we   = 1'b0;
            tb_st_addr = conn;
            @(negedge clk);
            tb_st_en   = 1'b0;
            entry_word = tb_st_rdata;
            #1;
        end
    endtask

    task state_write;
        input [9:0]   conn;
        input [575:0] word;
        begin
            @(negedge clk);
            tb_st_en    = 1'b1;
            tb_st_we    = 1'b1;
            tb_st_addr  = conn;
            tb_st_wdata = word;
            @(negedge clk);
            tb_st_en    = 1'b0;
            tb_st_we    = 1'b0;
        end
    endtask

    // VERDICT OF A SECTION
    integer f, e, t, n, found, matched, offset, first_after;
    reg     good, any;

    task verify;
        integer fx_first;
        begin
            if (budget_expect >= 0) begin
                complain(section, "no order beyond the edge carried the budget of an O record");
                budget_expect = -1;
            end

            // FPDU ends: once each, with the expected CRC verdict
            for (f = 0; f < fx_n; f = f + 1) if (fx_whole[f]) begin
                found = 0;
                for (e = 0; e < ev_n; e = e + 1)
                    if (ev_kind[e] == 2'd2 && ev_conn[e] == fx_conn[f] && ev_gen[e] == fx_gen[f] &&
                        ev_fpdu[e] == fx_fpdu[f]) begin
                        found = found + 1;
                        good = ev_end[e] == fx_end[f];
                        if (ev_pend[e]) begin
                            // the first verdict for the connection after the pending end
                            matched = 0;
                            for (t = 0; t < tk_n; t = t + 1)
                                if (!matched && tm_op[t] == 3'd1 && tm_conn[t] == fx_conn[f] &&
                                    tm_gen[t] == fx_gen[f] && tm_time[t] >= ev_time[e]) begin
                                    matched = 1;
                                    good = good && tm_good[t] == fx_good[f];
                                end
                            good = good && matched;
                        end else
                            good = good && ev_ok[e] == fx_good[f];
                        if (good !== 1'b1)
                            complain(section, "FPDU end with a wrong end or CRC verdict");
                        else
                            note(section, 1'b1);

                        // an end that the completion unit defers is released by a later edge move
                        if (ev_deferred[e]) begin
                            matched = 0;
                            for (t = 0; t < tk_n; t = t + 1)
                                if (tm_op[t] == 3'd0 && tm_conn[t] == fx_conn[f] && tm_time[t] >= ev_time[e] &&
                                    !seq_before(tm_seq[t], fx_end[f]))
                                    matched = 1;
                            if (!matched)
                                complain(section, "deferred FPDU end never passed by an edge move");
                            else
                                note(section, 1'b1);
                        end
                    end
                if (found != 1) begin
                    if (errors[C_END_ONCE] < 6)
                        $display("%0d %0s: FPDU %h of connection %h ended %0d times", cycle, names[section],
                                 fx_fpdu[f], fx_conn[f], found);
                    note(C_END_ONCE, 1'b0);
                end else
                    note(C_END_ONCE, 1'b1);
            end

            // payload pieces: every byte once, with its value
            for (e = 0; e < ev_n; e = e + 1)
                if (ev_kind[e] != 2'd2) begin
                    matched = -1;
                    for (f = 0; f < fx_n; f = f + 1)
                        if (ev_conn[e] == fx_conn[f] && ev_gen[e] == fx_gen[f] && ev_fpdu[e] == fx_fpdu[f])
                            matched = f;
                    any = 1'b0;
                    for (f = 0; f < fx_n; f = f + 1)
                        if (ev_conn[e] == fx_conn[f] && ev_gen[e] == fx_gen[f])
                            any = 1'b1;
                    if (matched < 0) begin
                        if (any)
                            complain(C_PLACED_ONCE, "piece of an FPDU that the stream does not hold whole");
                    end else begin
                        f = matched;
                        offset = ev_base[e] - fx_base[f];
                        good = ev_got[e] == ev_len[e] && offset >= 0 && offset + ev_len[e] <= fx_len[f];
                        for (n = 0; good && n < ev_len[e]; n = n + 1) begin
                            if (fx_placed[fx_byte[f] + offset + n])
                                good = 1'b0;
                            fx_placed[fx_byte[f] + offset + n] = 1'b1;
                            if (log_bytes[(ev_byte[e] + n) % MAX_BYTES] !== fx_bytes[fx_byte[f] + offset + n])
                                good = 1'b0;
                        end
                        if (good !== 1'b1) begin
                            if (errors[C_PLACED_ONCE] < 6)
                                $display("%0d %0s: piece of FPDU %h at offset %0d, %0d bytes (%0d beats bytes) wrong or placed twice",
                                         cycle, names[section], fx_fpdu[f], offset, ev_len[e], ev_got[e]);
                            note(C_PLACED_ONCE, 1'b0);
                        end else
                            note(C_PLACED_ONCE, 1'b1);
                    end
                end
            for (f = 0; f < fx_n; f = f + 1) if (fx_whole[f]) begin
                good = 1'b1;
                for (n = 0; n < fx_len[f]; n = n + 1)
                    if (!fx_placed[fx_byte[f] + n])
                        good = 1'b0;
                if (good !== 1'b1)
                    complain(section, "FPDU payload not placed whole");
            end

            // entry fields read back on port B: the edge, and the fields a case names
            for (f = 0; f < ex_n; f = f + 1) begin
                state_read(ex_conn[f]);
                good = entry_uncorrectable === 4'd0 &&
                       ((entry_data >> ex_lsb[f]) & ((540'd1 << ex_width[f]) - 540'd1)) === ex_seq[f];
                if (good !== 1'b1 && errors[section] < 6)
                    $display("%0d %0s: entry of connection %h bits %0d+%0d hold %h, expected %h", cycle,
                             names[section], ex_conn[f], ex_lsb[f], ex_width[f],
                             (entry_data >> ex_lsb[f]) & ((540'd1 << ex_width[f]) - 540'd1), ex_seq[f]);
                note(section, good);
            end

            // the tracker's own completion entries, in order
            // A FIN held in an island goes to the deferred store and counts as posted once
            // a later edge move of its connection passes its end.
            n = 0;
            for (t = 0; t < tk_n; t = t + 1)
                if (tm_op[t] == 3'd3 || tm_op[t] == 3'd4) begin
                    good = n < te_n && tm_entry[t][143:140] == te_type[n] && tm_entry[t][134:125] == te_conn[n] &&
                           (!te_all[n] || (tm_entry[t][139:136] == te_code[n] && tm_entry[t][95:64] == te_msn[n] &&
                                           tm_entry[t][31:0] == te_stag[n]));
                    if (tm_op[t] == 3'd4) begin
                        matched = 0;
                        for (f = t + 1; f < tk_n; f = f + 1)
                            if (tm_op[f] == 3'd0 && tm_conn[f] == tm_conn[t] && tm_gen[f] == tm_gen[t] &&
                                !seq_before(tm_seq[f], tm_seq[t]))
                                matched = 1;
                        good = good && matched;
                    end
                    if (good !== 1'b1 && errors[section] < 6)
                        $display("%0d %0s: entry %h posted, expected type %0d code %0d conn %h msn %h", cycle,
                                 names[section], tm_entry[t], te_type[n], te_code[n], te_conn[n], te_msn[n]);
                    note(section, good);
                    n = n + 1;
                end
            if (n < te_n)
                complain(section, "tracker entry not posted");

            // counters
            if (counters_given)
                for (f = 0; f < COUNTERS; f = f + 1)
                    if (f <= 16 || f >= 19) begin
                        good = counter_now[f] - counter_last[f] ==
                               counter_expect[f] + (plant_on && names[section] == plant_name);
                        if (good !== 1'b1 && errors[section] < 6)
                            $display("%0d %0s: counter %0d rose by %0d, expected %0d", cycle, names[section], f,
                                     counter_now[f] - counter_last[f], counter_expect[f]);
                        note(section, good);
                        counter_last[f] = counter_now[f];
                    end

            // entries that had bits flipped were rewritten as clean codewords
            for (f = 0; f < inject_n; f = f + 1) begin
                state_read(inject_conn[f]);
                good = entry_corrected === 4'd0 && entry_uncorrectable === 4'd0;
                if (good !== 1'b1)
                    complain(section, "state entry still holds a corrected bit after its write-back");
                else
                    note(section, 1'b1);
            end

            ev_n = 0;
            tk_n = 0;
            log_n = 0;
            fx_n = 0;
            fx_bytes_n = 0;
            ex_n = 0;
            te_n = 0;
            inject_n = 0;
            counters_given = 1'b0;
        end
    endtask

    // QUIET LANE
    integer waited;
    task quiesce;
        begin
            waited = 0;
            while ((sd_valid || free_head != free_tail || wo_valid || pe_valid || dn_valid || tk_valid ||
                    hc_valid || cycle - progress < 64) && cycle - progress < HANG)
                @(negedge clk);
            if (cycle - progress >= HANG) begin
                complain(section, "the lane did not become idle");
                finish_run("the tracker stopped");
            end
        end
    endtask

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
            $display("run of %0d cycles", cycle);
            $display("%0d passed, %0d failed", passed, failed);
            $finish_and_return(failed != 0);
        end
    endtask

    // RUN LIMIT
    // A failed check can leave the lane waiting on something that no HANG loop watches,
    // so the whole run has a cycle limit, about three times a passing run (196,726).
    initial
        if ($value$plusargs("run_limit=%d", run_limit))
            $display("cycle limit %0d", run_limit);

    always @(posedge clk)
        if (cycle == run_limit)
            finish_run("the run passed its cycle limit");

    // ISLAND VALUES REGISTERED AT CLASS
    // The meet tests of an extend, a locate and a fragment (rules 1, 2 and 5) in APPLY
    // (14) use island fields that CLASS (13) registered, which is right only while no list
    // step (23) runs between the two.
    reg list_step_since_class = 1'b0;
    always @(posedge clk) begin
        if (u_dut.sq_state == 5'd13)
            list_step_since_class <= 1'b0;
        else if (u_dut.sq_state == 5'd23)
            list_step_since_class <= 1'b1;
        if (u_dut.sq_state == 5'd14 && list_step_since_class &&
            (u_dut.rule == 3'd1 || u_dut.rule == 3'd2 || u_dut.rule == 3'd5))
            complain(section, "an extend, locate or fragment applied after a list step that followed CLASS");
    end

    // SOFT RESET
    task soft_reset;
        input integer hold;
        input integer quiet;
        integer c;
        begin
            srst = 1'b1;
            for (c = 0; c < hold; c = c + 1) begin
                @(negedge clk);
                if (c > 0) begin
                    good = sd_ready !== 1'b1 && wo_valid !== 1'b1 && tk_valid !== 1'b1 && hc_ready !== 1'b1 &&
                           !(`STATE_WE);
                    if (good !== 1'b1)
                        complain(section, "port active or state written while the soft reset is applied");
                    else
                        note(section, 1'b1);
                end
            end
            srst = 1'b0;
            sb_used = 0;
            free_head = free_tail;
            for (c = 0; c < quiet; c = c + 1) begin
                @(negedge clk);
                if (`STATE_WE)
                    complain(section, "state SRAM written in the cycles after the soft reset");
                else
                    note(section, 1'b1);
            end
            progress = cycle;
        end
    endtask

    // DRIVER
    integer fd, status, count, value, words, j, hold, quiet, t_count, t_limit, t_start;
    reg [8*8-1:0]   token;
    reg [8*256-1:0] line;
    reg [8*256-1:0] path;
    reg [7:0]   f_check, f_gen, f_flags;
    reg [3:0]   f_op, f_mk, f_crc, f_type, f_code, f_good, f_all, f_status;
    reg [9:0]   f_conn;
    reg [31:0]  f_seq, f_end, f_s0, f_msn, f_stag, f_base;
    reg [15:0]  f_len;
    reg [63:0]  f_data;
    reg [2:0]   buf_off;
    reg [8:0]   buf_addr;
    reg [7:0]   payload [0:2047];

    initial begin
        for (j = 0; j < MAX_CHECKS; j = j + 1) begin
            compares[j] = 0;
            errors[j] = 0;
            names[j] = "";
        end
        for (j = 0; j < DEFER; j = j + 1)
            df_used[j] = 1'b0;
        for (j = 0; j < 1024; j = j + 1)
            edge_known[j] = 1'b0;
        for (j = 0; j < 512; j = j + 1)
            sbuf[j] = {8'h00, $random, $random};
        for (j = 0; j < COUNTERS; j = j + 1) begin
            counter_last[j] = 0;
            counter_now[j] = 0;
            counter_expect[j] = 0;
        end
        counters_given = 1'b0;
        t_count = 0;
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
        for (j = 0; j < check_count; j = j + 1)
            status = $fscanf(fd, " N %h %s", f_check, names[j]);

        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        progress = cycle;

        forever begin
            token = 0;
            status = $fscanf(fd, " %s", token);
            if (status != 1)
                finish_run("script ends without its end record");
            case (token)
            "X": status = $fscanf(fd, " %d %d %d", pe_pct, busy_pct, tk_pct);
            "Q": quiesce;
            "C": begin
                status = $fscanf(fd, " %h %h %h %h %h %h %h %h", f_check, f_op, f_conn, f_gen, f_mk, f_crc, f_s0,
                                 f_status);
                section = f_check;
                @(negedge clk);
                hc_valid = 1'b1;
                hc_op    = f_op;
                hc_conn  = f_conn;
                hc_gen   = f_gen;
                hc_sel   = 2'd0;
                hc_arg   = {38'd0, f_crc[0], f_mk[0], f_s0};
                @(posedge clk);
                while (hc_ready !== 1'b1 && cycle - progress < HANG)
                    @(posedge clk);
                @(negedge clk);
                hc_valid = 1'b0;
                while (hc_done !== 1'b1 && cycle - progress < HANG)
                    @(negedge clk);
                if (cycle - progress >= HANG) begin
                    complain(section, "host command not acknowledged");
                    finish_run("the tracker stopped");
                end
                if (f_status < 8) begin
                    if (hc_status !== f_status[2:0] && errors[section] < 6)
                        $display("%0d %0s: host command status %0d, expected %0d", cycle, names[section],
                                 hc_status, f_status);
                    note(section, hc_status === f_status[2:0]);
                end
                progress = cycle;
                edge_known[f_conn] = 1'b0;
            end
            "S": begin
                status = $fscanf(fd, " %h %h %h %h %h %h %h", f_check, f_conn, f_gen, f_good, f_seq, f_len, f_flags);
                section = f_check;
                for (j = 0; j < f_len; j = j + 8) begin
                    status = $fscanf(fd, " Y %h %h", count, f_data);
                    for (n = 0; n < count; n = n + 1)
                        payload[j + n] = f_data[8*n +: 8];
                end

                // buffer words as the parser writes them, with their byte marks
                buf_off = ($urandom % 2) ? 3'd2 : 3'd6;
                words = f_len == 0 ? 0 : (buf_off + f_len + 7) / 8;
                while (sb_used + words > 511 && cycle - progress < HANG)
                    @(negedge clk);
                buf_addr = sb_head;
                for (j = 0; j < words; j = j + 1)
                    sbuf[(sb_head + j) % 512] = {8'h00, $random, $random};
                for (j = 0; j < f_len; j = j + 1) begin
                    n = (sb_head + (buf_off + j) / 8) % 512;
                    sbuf[n][8*((buf_off + j) % 8) +: 8] = payload[j];
                    sbuf[n][64 + (buf_off + j) % 8] = 1'b1;
                end
                sb_head = (sb_head + words) % 512;
                sb_wptr = sb_head;
                sb_used = sb_used + words;
                free_words[free_tail % 1024] = words;
                free_tail = free_tail + 1;

                @(negedge clk);
                sd_valid    = 1'b1;
                sd_hit      = f_good[0];
                sd_conn     = f_conn;
                sd_gen      = f_gen;
                sd_seq      = f_seq;
                sd_pay_len  = f_len[10:0];
                sd_buf_addr = buf_addr;
                sd_buf_off  = buf_off;
                sd_flags    = f_flags[5:0];
                @(posedge clk);
                while (sd_ready !== 1'b1 && cycle - progress < HANG)
                    @(posedge clk);
                if (cycle - progress >= HANG) begin
                    complain(section, "descriptor not accepted");
                    finish_run("the tracker stopped");
                end
                progress = cycle;
                if (t_count > 0 && t_start < 0) begin
                    t_start = cycle;
                    t_open = 1;
                end
                @(negedge clk);
                sd_valid = 1'b0;
            end
            "F": begin
                status = $fscanf(fd, " %h %h %h %h %h %h %h %h %h", f_check, f_conn, f_gen, f_seq, f_end, f_good,
                                 f_len, f_base, f_all);
                fx_whole[fx_n] = f_all[0];
                fx_conn[fx_n] = f_conn;
                fx_gen[fx_n]  = f_gen;
                fx_fpdu[fx_n] = f_seq;
                fx_end[fx_n]  = f_end;
                fx_good[fx_n] = f_good[0];
                fx_len[fx_n]  = f_len;
                fx_base[fx_n] = f_base;
                fx_byte[fx_n] = fx_bytes_n;
                for (j = 0; j < f_len; j = j + 8) begin
                    status = $fscanf(fd, " Y %h %h", count, f_data);
                    for (n = 0; n < count; n = n + 1) begin
                        fx_bytes[fx_bytes_n] = f_data[8*n +: 8];
                        fx_placed[fx_bytes_n] = 1'b0;
                        fx_bytes_n = fx_bytes_n + 1;
                    end
                end
                fx_n = fx_n + 1;
            end
            "E", "A": begin
                // E: rcv_nxt, bits 68:37 of the entry; A: any field given by its bits
                if (token == "E") begin
                    status = $fscanf(fd, " %h %h %h", f_check, f_conn, f_seq);
                    ex_lsb[ex_n]   = 37;
                    ex_width[ex_n] = 32;
                end else
                    status = $fscanf(fd, " %h %h %d %d %h", f_check, f_conn, ex_lsb[ex_n], ex_width[ex_n], f_seq);
                ex_conn[ex_n] = f_conn;
                ex_seq[ex_n]  = f_seq;
                ex_n = ex_n + 1;
            end
            "T": begin
                status = $fscanf(fd, " %h %h %h %h %h %h %h", f_check, f_type, f_code, f_conn, f_msn, f_stag, f_all);
                te_type[te_n] = f_type;
                te_code[te_n] = f_code;
                te_conn[te_n] = f_conn;
                te_msn[te_n]  = f_msn;
                te_stag[te_n] = f_stag;
                te_all[te_n]  = f_all[0];
                te_n = te_n + 1;
            end
            "D": begin
                // event and class of the last trace record, once the lane is quiet
                status = $fscanf(fd, " %h %h %h", f_check, f_type, f_code);
                section = f_check;
                quiesce;
                if (tr_last[126:124] !== f_type[2:0] || tr_last[113:110] !== f_code[3:0])
                    complain(section, "trace record with the wrong event or class");
                else
                    note(section, 1'b1);
            end
            "O": begin
                status = $fscanf(fd, " %h %d", f_check, value);
                section = f_check;
                budget_check = f_check;
                budget_expect = value;
            end
            "K": begin
                status = $fscanf(fd, " %h %d %d", f_check, n, value);
                counter_expect[n] = value;
                counters_given = 1'b1;
            end
            "V": begin
                status = $fscanf(fd, " %h", f_check);
                section = f_check;
                quiesce;
                if (t_count > 0) begin
                    if (t_start < 0 || t_end < 0) begin
                        complain(section, "turnaround window not closed");
                    end else if (t_norm) begin
                        value = t_end - t_start - t_mpa + 18 * t_orders;
                        $display("MEASURE %0s: %0d segments in %0d cycles, %0d orders (%0d passing bytes), %0d cycles at an MPA latency of 18 (%0d allowed)",
                                 names[section], t_count, t_end - t_start, t_all, t_orders, value, t_count * t_limit);
                        note(section, value <= t_count * t_limit);
                    end else begin
                        $display("MEASURE %0s: %0d segments in %0d cycles", names[section],
                                 t_count, t_end - t_start);
                        note(section, t_end - t_start <= t_count * t_limit);
                    end
                    t_count = 0;
                    t_open = 0;
                end
                verify;
            end
            "R": begin
                status = $fscanf(fd, " %d", hold);
                soft_reset(hold, 0);
                @(negedge clk);                    // released for one cycle at least
            end
            "U": begin
                status = $fscanf(fd, " %h %d", f_check, quiet);
                section = f_check;
                // srst in the cycle of a state write-back
                while (!(`STATE_WE) && cycle - progress < HANG)
                    @(negedge clk);
                soft_reset(16, quiet);
            end
            "B", "Z": begin
                if (token == "B")
                    status = $fscanf(fd, " %h %h %d", f_check, f_conn, n);
                else
                    status = $fscanf(fd, " %h %h", f_check, f_conn);
                section = f_check;
                state_read(f_conn);
                if (token == "B") begin
                    state_write(f_conn, entry_word ^ (576'd1 << n));
                    inject_conn[inject_n] = f_conn;
                    inject_n = inject_n + 1;
                end else
                    state_write(f_conn, 576'd0);
            end
            "M", "W": begin
                status = $fscanf(fd, " %h %d %d", f_check, t_count, t_limit);
                t_norm   = token == "W";
                t_start  = -1;
                t_end    = -1;
                t_stop   = free_tail + t_count;
                t_orders = 0;
                t_all    = 0;
                t_mpa    = 0;
                t_open   = 0;
            end
            "P": begin
                quiesce;
                finish_run(0);
            end
            default: finish_run("unknown script record");
            endcase
        end
    end

endmodule
