// MPA unit of one lane, which executes the tracker's work orders.
module mpa_unit (
    input              clk,
    input              rst_n,
    input              srst,

    // work order
    input              wo_valid,
    output             wo_ready,
    input      [2:0]   wo_kind,
    input      [9:0]   wo_conn,
    input      [7:0]   wo_gen,
    input      [31:0]  wo_seq,
    input      [10:0]  wo_len,
    input      [11:0]  wo_src,
    input      [8:0]   wo_mk_phase,
    input              wo_mk_en,
    input              wo_crc_en,
    input      [255:0] wo_ctx,
    input      [1:0]   wo_slot,
    input      [7:0]   wo_tag,
    input              wo_beyond,
    input      [31:0]  wo_part_crc,
    input      [16:0]  wo_part_len,
    input      [7:0]   wo_fpdu_max,

    // done message
    output             dn_valid,
    input              dn_ready,
    output reg [7:0]   dn_tag,
    output reg         dn_ok,
    output reg [2:0]   dn_err,
    output reg [31:0]  dn_seq_start,
    output reg [31:0]  dn_seq_end,
    output reg [255:0] dn_ctx,
    output reg [31:0]  dn_frag_crc,
    output reg [16:0]  dn_frag_len,
    output reg [7:0]   dn_fpdus,
    output reg [9:0]   dn_last_wtag,

    // FPDU events
    output             pe_valid,
    input              pe_ready,
    output             pe_beat,
    output     [1:0]   pe_kind,
    output     [9:0]   pe_conn,
    output     [7:0]   pe_gen,
    output     [3:0]   pe_opcode,
    output     [31:0]  pe_stag,
    output     [63:0]  pe_to,
    output     [31:0]  pe_qn,
    output     [31:0]  pe_msn,
    output     [31:0]  pe_mo,
    output     [15:0]  pe_len,
    output             pe_last,
    output     [31:0]  pe_end_seq,
    output     [31:0]  pe_fpdu_seq,
    output             pe_crc_ok,
    output             pe_crc_pend,
    output             pe_beyond,
    output     [63:0]  pb_data,
    output     [3:0]   pb_count,
    output             pb_last,

    // placement status
    input      [9:0]   pl_wtag,
    input              pl_idle,

    // segment buffer read port
    output             sb_re,
    output     [8:0]   sb_raddr,
    /* verilator lint_off UNUSEDSIGNAL */ // bits 71:64 belong to the parser
    input      [71:0]  sb_rdata,
    input      [8:0]   sb_wptr,
    input      [8:0]   sb_fptr,
    /* verilator lint_on UNUSEDSIGNAL */

    // shared CRC constants table
    output             k_en,
    output     [4:0]   k_addr,
    input      [31:0]  k_data
);

    localparam KIND_FRAMED   = 3'd0;
    localparam KIND_LOCATE   = 3'd1;
    localparam KIND_FRAGMENT = 3'd2;
    localparam KIND_PARK     = 3'd3;
    localparam KIND_REPLAY   = 3'd4;
    localparam KIND_DISCARD  = 3'd5;
    localparam KIND_COMBINE  = 3'd6;

    localparam ST_IDLE    = 4'd0;
    localparam ST_SETUP   = 4'd1;
    localparam ST_PROBE   = 4'd2;
    localparam ST_PASS_A  = 4'd3;
    localparam ST_PASS_B  = 4'd4;
    localparam ST_PASS_C  = 4'd5;
    localparam ST_PASS    = 4'd6;
    localparam ST_PARK    = 4'd7;
    localparam ST_COMBINE = 4'd8;
    localparam ST_DRAIN   = 4'd9;
    localparam ST_DONE    = 4'd10;

    localparam ERR_PTR    = 3'd2;
    localparam ERR_PHASE  = 3'd4;
    localparam ERR_SLOT   = 3'd5;
    localparam ERR_MARKER = 3'd6;
    localparam ERR_KIND   = 3'd7;

    reg [3:0] state;

    // ------------------------------------------------------------------
    // ORDER
    // ------------------------------------------------------------------

    reg [2:0]   o_kind;
    reg [9:0]   o_conn;
    reg [7:0]   o_gen;
    reg [31:0]  o_seq;
    reg [10:0]  o_len;
    reg [11:0]  o_src;
    reg [8:0]   o_phase;
    reg         o_mk_en;
    reg         o_crc_en;
    reg [255:0] o_ctx;
    reg [1:0]   o_slot;
    reg [7:0]   o_tag;
    reg         o_beyond;
    reg [31:0]  o_part_crc;
    reg [16:0]  o_part_len;
    reg [7:0]   o_fpdu_max;

    wire accept = wo_valid && wo_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            o_kind     <= 3'd0;
            o_conn     <= 10'd0;
            o_gen      <= 8'd0;
            o_seq      <= 32'd0;
            o_len      <= 11'd0;
            o_src      <= 12'd0;
            o_phase    <= 9'd0;
            o_mk_en    <= 1'b0;
            o_crc_en   <= 1'b0;
            o_ctx      <= 256'd0;
            o_slot     <= 2'd0;
            o_tag      <= 8'd0;
            o_beyond   <= 1'b0;
            o_part_crc <= 32'd0;
            o_part_len <= 17'd0;
            o_fpdu_max <= 8'd0;
        end else if (accept) begin
            o_kind     <= wo_kind;
            o_conn     <= wo_conn;
            o_gen      <= wo_gen;
            o_seq      <= wo_seq;
            o_len      <= wo_len;
            o_src      <= wo_src;
            o_phase    <= wo_mk_phase;
            o_mk_en    <= wo_mk_en;
            o_crc_en   <= wo_crc_en;
            o_ctx      <= wo_ctx;
            o_slot     <= wo_slot;
            o_tag      <= wo_tag;
            o_beyond   <= wo_beyond;
            o_part_crc <= wo_part_crc;
            o_part_len <= wo_part_len;
            o_fpdu_max <= wo_fpdu_max;
        end
    end

    // context fields
    wire [15:0]  ctx_off      = o_ctx[15:0];
    wire [4:0]   ctx_hdr_cnt  = o_ctx[20:16];
    wire [159:0] ctx_hdr      = o_ctx[180:21];
    wire [31:0]  ctx_crc      = o_ctx[212:181];
    wire [10:0]  ctx_mk_in    = o_ctx[223:213];
    wire         ctx_part     = o_ctx[224];
    wire [16:0]  ctx_part_len = o_ctx[241:225];

    // ------------------------------------------------------------------
    // SUBMODULE WIRES
    // ------------------------------------------------------------------

    wire        adv;

    reg         run_start;
    reg         run_park;
    reg  [9:0]  run_word;
    reg  [2:0]  run_shift;
    reg  [8:0]  run_words;
    reg  [8:0]  run_first;
    reg  [8:0]  run_last;
    reg  [2:0]  run_phase;
    reg  [2:0]  run_end_phase;
    reg  [5:0]  run_index;
    reg  [31:0] run_seq;
    wire        run_busy;

    wire        shift_sb_re;
    wire [8:0]  shift_sb_raddr;
    wire        pk_re;
    wire [9:0]  pk_raddr;
    wire [63:0] pk_rdata;

    wire        w_valid, w_mk, w_next_mk;
    wire [63:0] w_data;
    wire [7:0]  w_mask;
    wire [31:0] w_seq;

    reg         probing;

    // ------------------------------------------------------------------
    // REALIGNMENT SHIFTER
    // ------------------------------------------------------------------

    mpa_shift u_shift (
        .clk           (clk),
        .rst_n         (rst_n),
        .srst          (srst),
        .adv           (adv),
        .run_start     (run_start),
        .run_park      (run_park),
        .run_word      (run_word),
        .run_shift     (run_shift),
        .run_words     (run_words),
        .run_phase     (run_phase),
        .run_end_phase (run_end_phase),
        .run_index     (run_index),
        .run_seq       (run_seq),
        .run_mk_en     (o_mk_en),
        .run_first     (run_first),
        .run_last      (run_last),
        .run_busy      (run_busy),
        .sb_wptr       (sb_wptr),
        .sb_fptr       (sb_fptr),
        .sb_re         (shift_sb_re),
        .sb_raddr      (shift_sb_raddr),
        .sb_rdata      (sb_rdata[63:0]),
        .pk_re         (pk_re),
        .pk_raddr      (pk_raddr),
        .pk_rdata      (pk_rdata),
        .w_valid       (w_valid),
        .w_data        (w_data),
        .w_mask        (w_mask),
        .w_mk          (w_mk),
        .w_next_mk     (w_next_mk),
        .w_seq         (w_seq)
    );

    // ------------------------------------------------------------------
    // MARKER LOCATOR
    // ------------------------------------------------------------------

    reg         locate_start;
    wire        probe;
    wire [10:0] probe_off;
    reg         probe_taken;
    wire        loc_found, loc_none;
    wire [10:0] loc_head;

    mpa_locate u_locate (
        .clk         (clk),
        .rst_n       (rst_n),
        .srst        (srst),
        .start       (locate_start),
        .len         (o_len),
        .phase       (o_phase),
        .mk_en       (o_mk_en),
        .probe       (probe),
        .probe_off   (probe_off),
        .probe_taken (probe_taken),
        .word_valid  (w_valid && probing),
        .word_data   (w_data[31:16]),
        .found       (loc_found),
        .none        (loc_none),
        .head_off    (loc_head)
    );

    // ------------------------------------------------------------------
    // FPDU FRAMER
    // ------------------------------------------------------------------

    reg          pass_start;
    reg  [13:0]  pass_group;
    reg  [1:0]   pass_rest;
    reg  [159:0] pass_hdr;
    reg  [4:0]   pass_hdr_cnt;
    reg          pass_hdr_ok;
    reg  [10:0]  pass_mk_in;
    reg          pass_lead;
    reg          pass_part;
    reg  [16:0]  pass_part_len;
    reg  [31:0]  pass_crc;
    reg  [11:0]  pass_unmarked;
    reg  [31:0]  pass_fpdu_seq;

    wire         s_valid, s_load, s_push;
    wire [31:0]  s_seed, s_crc;
    wire [63:0]  s_data;
    wire [7:0]   s_mask;

    wire         f_valid, f_piece, f_end, f_pop, f_part, f_tagged;
    wire [63:0]  f_data;
    wire [2:0]   f_pay_first;
    wire [3:0]   f_pay_count;
    wire [15:0]  f_piece_pos, f_pay_end;
    wire [16:0]  f_part_len;
    wire [11:0]  f_piece_room;
    wire [31:0]  f_end_seq, f_check, f_fpdu_seq;
    wire [159:0] f_hdr;

    wire [15:0]  st_fpdu_off;
    wire [16:0]  st_part_len;
    wire [159:0] st_hdr;
    wire [4:0]   st_hdr_cnt;
    wire [10:0]  st_mk_in;
    wire         st_part, st_fed, st_stop, st_ptr_bad, st_cut;
    wire [31:0]  st_cut_seq, st_err_seq;
    wire [31:0]  st_check, st_rbase;
    wire [2:0]   st_err;

    mpa_frame u_frame (
        .clk           (clk),
        .rst_n         (rst_n),
        .srst          (srst),
        .adv           (adv),
        .pass_start    (pass_start),
        .pass_group    (pass_group),
        .pass_rest     (pass_rest),
        .pass_hdr      (pass_hdr),
        .pass_hdr_cnt  (pass_hdr_cnt),
        .pass_hdr_ok   (pass_hdr_ok),
        .pass_mk_in    (pass_mk_in),
        .pass_lead     (pass_lead),
        .pass_part     (pass_part),
        .pass_part_len (pass_part_len),
        .pass_crc      (pass_crc),
        .pass_unmarked (pass_unmarked),
        .pass_fpdu_seq (pass_fpdu_seq),
        .pass_budget_en(o_beyond),
        .pass_budget   (o_fpdu_max),
        .w_valid       (w_valid && !probing),
        .w_data        (w_data),
        .w_mask        (w_mask),
        .w_mk          (w_mk),
        .w_next_mk     (w_next_mk),
        .w_seq         (w_seq),
        .s_valid       (s_valid),
        .s_load        (s_load),
        .s_seed        (s_seed),
        .s_data        (s_data),
        .s_mask        (s_mask),
        .s_push        (s_push),
        .f_valid       (f_valid),
        .f_data        (f_data),
        .f_pay_first   (f_pay_first),
        .f_pay_count   (f_pay_count),
        .f_piece       (f_piece),
        .f_piece_pos   (f_piece_pos),
        .f_piece_room  (f_piece_room),
        .f_end         (f_end),
        .f_end_seq     (f_end_seq),
        .f_check       (f_check),
        .f_pop         (f_pop),
        .f_part        (f_part),
        .f_part_len    (f_part_len),
        .f_hdr         (f_hdr),
        .f_tagged      (f_tagged),
        .f_pay_end     (f_pay_end),
        .f_fpdu_seq    (f_fpdu_seq),
        .st_fpdu_off   (st_fpdu_off),
        .st_hdr        (st_hdr),
        .st_hdr_cnt    (st_hdr_cnt),
        .st_mk_in      (st_mk_in),
        .st_part       (st_part),
        .st_part_len   (st_part_len),
        .st_check      (st_check),
        .st_fed        (st_fed),
        .st_rbase      (st_rbase),
        .st_stop       (st_stop),
        .st_err        (st_err),
        .st_ptr_bad    (st_ptr_bad),
        .st_cut        (st_cut),
        .st_cut_seq    (st_cut_seq),
        .st_err_seq    (st_err_seq)
    );

    // ------------------------------------------------------------------
    // MARKER STRIP AND EVENTS
    // ------------------------------------------------------------------

    wire        ev_valid, ev_beat, ev_last, ev_crc_ok, ev_crc_pend, ev_beat_last;
    wire [1:0]  ev_kind;
    wire [3:0]  ev_opcode, ev_count;
    wire [31:0] ev_stag, ev_mo, ev_end_seq, ev_fpdu_seq;
    wire [63:0] ev_wide;
    wire [15:0] ev_len;
    wire [7:0]  strip_fpdus;
    wire        frag_done;
    wire [31:0] frag_crc;
    wire [16:0] frag_len;
    wire        strip_busy;

    mpa_strip u_strip (
        .clk          (clk),
        .rst_n        (rst_n),
        .srst         (srst),
        .adv          (adv),
        .pass_start   (pass_start),
        .pass_crc     (pass_crc),
        .crc_en       (o_crc_en),
        .f_valid      (f_valid),
        .f_data       (f_data),
        .f_pay_first  (f_pay_first),
        .f_pay_count  (f_pay_count),
        .f_piece      (f_piece),
        .f_piece_pos  (f_piece_pos),
        .f_piece_room (f_piece_room),
        .f_end        (f_end),
        .f_end_seq    (f_end_seq),
        .f_check      (f_check),
        .f_pop        (f_pop),
        .f_part       (f_part),
        .f_part_len   (f_part_len),
        .f_hdr        (f_hdr),
        .f_tagged     (f_tagged),
        .f_pay_end    (f_pay_end),
        .f_fpdu_seq   (f_fpdu_seq),
        .s_push       (s_push),
        .s_crc        (s_crc),
        .ev_valid     (ev_valid),
        .ev_ready     (pe_ready),
        .ev_beat      (ev_beat),
        .ev_kind      (ev_kind),
        .ev_opcode    (ev_opcode),
        .ev_stag      (ev_stag),
        .ev_wide      (ev_wide),
        .ev_mo        (ev_mo),
        .ev_len       (ev_len),
        .ev_last      (ev_last),
        .ev_end_seq   (ev_end_seq),
        .ev_fpdu_seq  (ev_fpdu_seq),
        .ev_crc_ok    (ev_crc_ok),
        .ev_crc_pend  (ev_crc_pend),
        .ev_count     (ev_count),
        .ev_beat_last (ev_beat_last),
        .fpdus        (strip_fpdus),
        .frag_done    (frag_done),
        .frag_crc     (frag_crc),
        .frag_len     (frag_len),
        .busy         (strip_busy)
    );

    assign pe_valid    = ev_valid && !srst;
    assign pe_beat     = ev_beat;
    assign pe_kind     = ev_kind;
    assign pe_conn     = o_conn;
    assign pe_gen      = o_gen;
    assign pe_opcode   = ev_opcode;
    assign pe_stag     = ev_stag;
    assign pe_to       = ev_wide;
    assign pe_qn       = ev_wide[31:0];
    assign pe_msn      = ev_wide[63:32];
    assign pe_mo       = ev_mo;
    assign pe_len      = ev_len;
    assign pe_last     = ev_last;
    assign pe_end_seq  = ev_end_seq;
    assign pe_fpdu_seq = ev_fpdu_seq;
    assign pe_crc_ok   = ev_crc_ok;
    assign pe_crc_pend = ev_crc_pend;
    assign pe_beyond   = o_beyond;
    assign pb_data     = ev_wide;
    assign pb_count    = ev_count;
    assign pb_last     = ev_beat_last;

    // ------------------------------------------------------------------
    // CRC UNIT
    // ------------------------------------------------------------------

    reg         c_req;
    wire        c_busy, c_done;
    reg         c_sent;
    wire [31:0] c_result;

    crc32c_unit u_crc (
        .clk      (clk),
        .rst_n    (rst_n),
        .s_valid  (s_valid),
        .s_load   (s_load),
        .s_seed   (s_seed),
        .s_data   (s_data),
        .s_mask   (s_mask),
        .s_crc    (s_crc),
        .c_req    (c_req),
        .c_crc    (ctx_crc),
        .c_len    (o_part_len),
        .c_busy   (c_busy),
        .c_done   (c_done),
        .c_result (c_result),
        .k_en     (k_en),
        .k_addr   (k_addr),
        .k_data   (k_data)
    );

    // the register settles two cycles after a beat
    reg beat_1, beat_2;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_1 <= 1'b0;
            beat_2 <= 1'b0;
        end else begin
            beat_1 <= s_valid;
            beat_2 <= beat_1;
        end
    end

    // ------------------------------------------------------------------
    // PARKING BUFFER
    // ------------------------------------------------------------------

    reg        park_start;
    reg  [8:0] park_words;
    wire       park_busy, park_re;
    wire [8:0] park_raddr;
    reg        tag_set, tag_clear;

    wire        look_valid;
    wire [9:0]  look_conn;
    wire [7:0]  look_gen;
    wire [31:0] look_seq;
    wire [10:0] look_len;
    wire [2:0]  look_boff;

    mpa_park u_park (
        .clk         (clk),
        .rst_n       (rst_n),
        .srst        (srst),
        .park_start  (park_start),
        .park_slot   (o_slot),
        .park_word   (o_src[11:3]),
        .park_words  (park_words),
        .park_busy   (park_busy),
        .park_re     (park_re),
        .park_raddr  (park_raddr),
        .sb_rdata    (sb_rdata[63:0]),
        .tag_set     (tag_set),
        .tag_slot    (o_slot),
        .tag_conn_in (o_conn),
        .tag_gen_in  (o_gen),
        .tag_seq_in  (o_seq),
        .tag_len_in  (o_len),
        .tag_boff_in (o_src[2:0]),
        .tag_clear   (tag_clear),
        .look_slot   (o_slot),
        .look_valid  (look_valid),
        .look_conn   (look_conn),
        .look_gen    (look_gen),
        .look_seq    (look_seq),
        .look_len    (look_len),
        .look_boff   (look_boff),
        .pk_re       (pk_re),
        .pk_raddr    (pk_raddr),
        .pk_rdata    (pk_rdata)
    );

    assign sb_re    = (shift_sb_re || park_re) && !srst;
    assign sb_raddr = park_re ? park_raddr : shift_sb_raddr;

    // ------------------------------------------------------------------
    // SET-UP ARITHMETIC
    // ------------------------------------------------------------------

    // replay source and tag check
    wire [31:0] replay_skip   = o_seq - look_seq;
    wire [31:0] replay_end    = replay_skip + {21'd0, o_len};
    wire        replay_match  = look_valid && (look_conn == o_conn) && (look_gen == o_gen) &&
                            (replay_skip <= {21'd0, look_len}) && (replay_end <= {21'd0, look_len});
    wire [10:0] replay_byte   = {8'd0, look_boff} + replay_skip[10:0];

    // buffer byte of a candidate marker
    wire [11:0] probe_byte = o_src + {1'b0, probe_off};
    /* verilator lint_off UNUSEDSIGNAL */ // the low bits are the byte within the word
    wire [11:0] probe_end  = probe_byte + 12'd3;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  probe_last = probe_end[11:3];

    // phase check of a framed start
    wire        in_marker = o_mk_en && (o_phase < 9'd4);
    wire        phase_ok  = in_marker ? (ctx_off[1:0] == 2'd0) : (o_phase[1:0] == ctx_off[1:0]);

    // park check
    wire [11:0] park_span = {9'd0, o_src[2:0]} + {1'b0, o_len};

    // A park copies the whole piece at once, so it starts only when the parser has
    // written the piece's last word.
    /* verilator lint_off UNUSEDSIGNAL */ // the low bits are the byte within the word
    wire [11:0] park_end     = o_src + {1'b0, o_len} - 12'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  park_last    = park_end[11:3] - sb_fptr;
    wire [8:0]  park_ahead   = sb_wptr - sb_fptr;
    wire        park_written = (park_last < park_ahead);

    // first framed byte: offset in the order (step A)
    reg  [10:0] skip;
    reg  [10:0] pass_len;
    reg  [8:0]  pass_phase;
    reg  [12:0] pass_byte;         // source byte address: slot and byte, or buffer word and byte
    reg  [31:0] pass_seq;
    reg         fresh;             // frame from a located header

    // step B
    wire [12:0] base_byte  = pass_byte - {10'd0, pass_phase[2:0]};
    /* verilator lint_off UNUSEDSIGNAL */ // the low bits are the remainder of the word count
    wire [11:0] span       = {9'd0, pass_phase[2:0]} + {1'b0, pass_len} + 12'd7;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  end_phase  = pass_phase[2:0] + pass_len[2:0];
    /* verilator lint_off UNUSEDSIGNAL */ // the low bits are the byte within the word
    wire [11:0] pass_last  = pass_byte[11:0] + {1'b0, pass_len} - 12'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] mk_reach   = {3'd0, pass_phase} + {1'b0, pass_len};
    wire [2:0]  mk_head    = (pass_phase < 9'd4) ? pass_phase[2:0] : 3'd4;
    wire [2:0]  mk_tail    = (mk_reach[8:0] < 9'd4) ? mk_reach[2:0] : 3'd4;
    wire [11:0] mk_bytes   = o_mk_en ? ({7'd0, mk_reach[11:9], 2'b00} + {9'd0, mk_tail} - {9'd0, mk_head}) : 12'd0;

    wire        kind_frag  = (o_kind == KIND_FRAGMENT);
    wire        ctx_new    = (ctx_off == 16'd0) && (ctx_hdr_cnt == 5'd0) && (ctx_mk_in == 11'd0);

    // An FPDU whose first byte is a marker position begins with that marker, so its
    // ULPDU_Length lies 4 bytes after the first byte that the context counts back to.
    wire [8:0]  ctx_first  = pass_phase - ctx_off[8:0] - ctx_mk_in[8:0];
    wire [10:0] ctx_lead   = (o_mk_en && (ctx_first == 9'd0)) ? 11'd4 : 11'd0;
    wire [4:0]  ctx_expect = (ctx_off > 16'd20) ? 5'd20 : ctx_off[4:0];

    // ------------------------------------------------------------------
    // ORDER SEQUENCER
    // ------------------------------------------------------------------

    reg        err_set;
    reg [2:0]  err_code;
    reg        passed;             // a pass ran, its state is the result
    reg [31:0] seq_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= ST_IDLE;
            run_start     <= 1'b0;
            run_park      <= 1'b0;
            run_word      <= 10'd0;
            run_shift     <= 3'd0;
            run_words     <= 9'd0;
            run_first     <= 9'd0;
            run_last      <= 9'd0;
            run_phase     <= 3'd0;
            run_end_phase <= 3'd0;
            run_index     <= 6'd0;
            run_seq       <= 32'd0;
            probing       <= 1'b0;
            probe_taken   <= 1'b0;
            locate_start  <= 1'b0;
            pass_start    <= 1'b0;
            pass_group    <= 14'd0;
            pass_rest     <= 2'd0;
            pass_hdr      <= 160'd0;
            pass_hdr_cnt  <= 5'd0;
            pass_hdr_ok   <= 1'b0;
            pass_mk_in    <= 11'd0;
            pass_lead     <= 1'b0;
            pass_part     <= 1'b0;
            pass_part_len <= 17'd0;
            pass_crc      <= 32'd0;
            pass_unmarked <= 12'd0;
            pass_fpdu_seq <= 32'd0;
            skip          <= 11'd0;
            pass_len      <= 11'd0;
            pass_phase    <= 9'd0;
            pass_byte     <= 13'd0;
            pass_seq      <= 32'd0;
            fresh         <= 1'b0;
            park_start    <= 1'b0;
            park_words    <= 9'd0;
            tag_set       <= 1'b0;
            tag_clear     <= 1'b0;
            c_req         <= 1'b0;
            c_sent        <= 1'b0;
            err_set       <= 1'b0;
            err_code      <= 3'd0;
            passed        <= 1'b0;
            seq_start     <= 32'd0;
        end else if (srst) begin
            state        <= ST_IDLE;
            run_start    <= 1'b0;
            probing      <= 1'b0;
            probe_taken  <= 1'b0;
            locate_start <= 1'b0;
            pass_start   <= 1'b0;
            park_start   <= 1'b0;
            tag_set      <= 1'b0;
            tag_clear    <= 1'b0;
            c_req        <= 1'b0;
        end else begin
            run_start    <= 1'b0;
            probe_taken  <= 1'b0;
            locate_start <= 1'b0;
            pass_start   <= 1'b0;
            park_start   <= 1'b0;
            tag_set      <= 1'b0;
            tag_clear    <= 1'b0;
            c_req        <= 1'b0;

            case (state)
                ST_IDLE: begin
                    if (accept) begin
                        c_sent  <= 1'b0;
                        err_set <= 1'b0;
                        err_code <= 3'd0;
                        passed  <= 1'b0;
                        state   <= ST_SETUP;
                    end
                end

                ST_SETUP: begin
                    seq_start <= o_seq;
                    skip      <= 11'd0;
                    fresh     <= 1'b0;
                    case (o_kind)
                        KIND_FRAMED, KIND_FRAGMENT: begin
                            if (!phase_ok) begin
                                err_set  <= 1'b1;
                                err_code <= ERR_PHASE;
                                state    <= ST_DRAIN;
                            end else begin
                                state <= ST_PASS_A;
                            end
                        end
                        KIND_REPLAY: begin
                            if (!replay_match) begin
                                err_set  <= 1'b1;
                                err_code <= ERR_SLOT;
                                state    <= ST_DRAIN;
                            end else if (!phase_ok) begin
                                err_set  <= 1'b1;
                                err_code <= ERR_PHASE;
                                state    <= ST_DRAIN;
                            end else begin
                                state <= ST_PASS_A;
                            end
                        end
                        KIND_LOCATE: begin
                            locate_start <= 1'b1;
                            state        <= ST_PROBE;
                        end
                        KIND_PARK: begin
                            if (park_span > 12'd2048) begin
                                err_set  <= 1'b1;
                                err_code <= ERR_SLOT;
                                state    <= ST_DRAIN;
                            end else if (park_written) begin
                                park_start <= 1'b1;
                                park_words <= park_span[11:3] + {8'd0, |park_span[2:0]};
                                tag_set    <= 1'b1;
                                state      <= ST_PARK;
                            end
                        end
                        KIND_DISCARD: begin
                            state <= ST_DRAIN;
                        end
                        KIND_COMBINE: begin
                            state <= ST_COMBINE;
                        end
                        default: begin
                            err_set  <= 1'b1;
                            err_code <= ERR_KIND;
                            state    <= ST_DRAIN;
                        end
                    endcase
                end

                // one candidate marker at a time through the shifter
                ST_PROBE: begin
                    if (loc_found) begin
                        skip      <= loc_head;
                        seq_start <= o_seq + {21'd0, loc_head};
                        fresh     <= 1'b1;
                        probing   <= 1'b0;
                        state     <= ST_PASS_A;
                    end else if (loc_none) begin
                        err_set   <= 1'b1;
                        err_code  <= ERR_MARKER;
                        seq_start <= o_seq + {21'd0, o_len};
                        probing   <= 1'b0;
                        state     <= ST_DRAIN;
                    end else if (probe && !probe_taken && !run_busy) begin
                        probing       <= 1'b1;
                        probe_taken   <= 1'b1;
                        run_start     <= 1'b1;
                        run_park      <= 1'b0;
                        run_word      <= {1'b0, probe_byte[11:3]};
                        run_shift     <= probe_byte[2:0];
                        run_words     <= 9'd1;
                        run_first     <= probe_byte[11:3];
                        run_last      <= probe_last;
                        run_phase     <= 3'd0;
                        run_end_phase <= 3'd4;
                        run_index     <= 6'd0;
                        run_seq       <= o_seq + {21'd0, probe_off};
                    end
                end

                // step A: first byte of the pass
                ST_PASS_A: begin
                    pass_len   <= o_len - skip;
                    pass_phase <= o_phase + skip[8:0];
                    pass_seq   <= o_seq + {21'd0, skip};
                    pass_byte  <= (o_kind == KIND_REPLAY) ? {o_slot, replay_byte} :
                                  {1'b0, o_src + {1'b0, skip}};
                    state      <= ST_PASS_B;
                end

                // step B: run and pass set-up
                ST_PASS_B: begin
                    run_park      <= (o_kind == KIND_REPLAY);
                    run_word      <= base_byte[12:3];
                    run_shift     <= base_byte[2:0];
                    run_words     <= span[11:3];
                    run_first     <= pass_byte[11:3];
                    run_last      <= pass_last[11:3];
                    run_phase     <= pass_phase[2:0];
                    run_end_phase <= end_phase;
                    run_index     <= pass_phase[8:3];
                    run_seq       <= pass_seq - {29'd0, pass_phase[2:0]};
                    pass_unmarked <= {1'b0, pass_len} - mk_bytes;
                    if (fresh) begin
                        pass_group    <= 14'd0;
                        pass_rest     <= 2'd0;
                        pass_hdr      <= 160'd0;
                        pass_hdr_cnt  <= 5'd0;
                        pass_hdr_ok   <= 1'b1;
                        pass_mk_in    <= 11'd0;
                        pass_lead     <= 1'b0;
                        pass_part     <= 1'b0;
                        pass_part_len <= 17'd0;
                        pass_crc      <= 32'hFFFFFFFF;
                        pass_fpdu_seq <= pass_seq;
                    end else begin
                        pass_group    <= ctx_off[15:2];
                        pass_rest     <= ctx_off[1:0];
                        pass_hdr      <= ctx_hdr;
                        pass_hdr_cnt  <= ctx_hdr_cnt;
                        pass_hdr_ok   <= (ctx_hdr_cnt == ctx_expect);
                        pass_mk_in    <= ctx_mk_in;
                        pass_lead     <= (ctx_lead != 11'd0);
                        pass_part     <= kind_frag || ctx_part;
                        pass_part_len <= kind_frag ? 17'd0 : ctx_part_len;
                        pass_crc      <= kind_frag ? 32'd0 : ctx_new ? 32'hFFFFFFFF : ctx_crc;
                        // A boundary context on a marker position has mk_in 0 and lead 4, so
                        // the lead is added in 32 bits, never subtracted from mk_in.
                        pass_fpdu_seq <= pass_seq - {16'd0, ctx_off} - {21'd0, ctx_mk_in} + {21'd0, ctx_lead};
                    end
                    state <= ST_PASS_C;
                end

                ST_PASS_C: begin
                    passed <= 1'b1;
                    pass_start <= 1'b1;
                    if (pass_len != 11'd0)
                        run_start <= 1'b1;
                    state <= ST_PASS;
                end

                ST_PASS: begin
                    if (!run_start && !run_busy && !strip_busy && !beat_1 && !beat_2)
                        state <= ST_DRAIN;
                end

                ST_PARK: begin
                    if (!park_start && !park_busy)
                        state <= ST_DRAIN;
                end

                // A combine cut short by a soft reset may still be running, so the
                // request waits for the CRC unit to go idle and only a done that
                // follows this request counts.
                ST_COMBINE: begin
                    if (!c_sent && !c_busy) begin
                        c_req  <= 1'b1;
                        c_sent <= 1'b1;
                    end
                    if (c_sent && !c_req && c_done)
                        state <= ST_DRAIN;
                end

                ST_DRAIN: begin
                    if (pl_idle)
                        state <= ST_DONE;
                end

                default: begin
                    if (dn_ready) begin
                        if (o_kind == KIND_REPLAY && !(err_set && err_code == ERR_SLOT))
                            tag_clear <= 1'b1;
                        state <= ST_IDLE;
                    end
                end
            endcase
        end
    end

    assign wo_ready = (state == ST_IDLE) && !srst;

    // ------------------------------------------------------------------
    // DONE MESSAGE
    // ------------------------------------------------------------------

    wire [31:0]  end_crc   = (st_fed ? s_crc : st_rbase) ^ st_check;
    wire [255:0] pass_ctx  = {14'd0, st_part_len, st_part, st_mk_in, end_crc, st_hdr, st_hdr_cnt, st_fpdu_off};
    wire [31:0]  joined    = c_result ^ o_part_crc;
    wire [255:0] join_ctx  = {14'd0, 17'd0, 1'b0, o_ctx[223:213], joined, o_ctx[180:0]};
    wire         pass_bad  = passed && ((st_stop && !st_cut) || st_ptr_bad);

    reg          dn_hold;
    assign dn_valid = dn_hold && !srst;
    wire [2:0]   pass_err  = (st_stop && !st_cut) ? st_err : ERR_PTR;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dn_hold      <= 1'b0;
            dn_tag       <= 8'd0;
            dn_ok        <= 1'b0;
            dn_err       <= 3'd0;
            dn_seq_start <= 32'd0;
            dn_seq_end   <= 32'd0;
            dn_ctx       <= 256'd0;
            dn_frag_crc  <= 32'd0;
            dn_frag_len  <= 17'd0;
            dn_fpdus     <= 8'd0;
            dn_last_wtag <= 10'd0;
        end else if (srst) begin
            dn_hold <= 1'b0;
        end else if (state == ST_DRAIN && pl_idle) begin
            dn_hold      <= 1'b1;
            dn_tag       <= o_tag;
            dn_ok        <= !err_set && !pass_bad;
            dn_err       <= err_set ? err_code : pass_bad ? pass_err : 3'd0;
            dn_seq_start <= (pass_bad && !err_set) ? st_err_seq : seq_start;
            dn_seq_end   <= (passed && st_cut) ? st_cut_seq : o_seq + {21'd0, o_len};
            dn_fpdus     <= passed ? strip_fpdus : 8'd0;
            dn_last_wtag <= pl_wtag;
            if (o_kind == KIND_COMBINE) begin
                dn_ctx      <= join_ctx;
                dn_frag_crc <= joined;
                dn_frag_len <= o_part_len;
            end else if (passed && !err_set && !pass_bad) begin
                dn_ctx      <= pass_ctx;
                dn_frag_crc <= frag_done ? frag_crc : st_part ? end_crc : 32'd0;
                dn_frag_len <= frag_done ? frag_len : st_part ? st_part_len : 17'd0;
            end else begin
                dn_ctx      <= o_ctx;
                dn_frag_crc <= 32'd0;
                dn_frag_len <= 17'd0;
            end
        end else if (dn_hold && dn_ready) begin
            dn_hold <= 1'b0;
        end
    end

endmodule
