// One lane of the reassembly tracker: state read, admission, piece sequencer and write-back.
module tracker_lane #(
    parameter LANE = 0
) (
    input              clk,
    input              rst_n,
    input              srst,
    input              run,              // the lane's clock enable, high with every lane edge
    input      [7:0]   epoch,
    input              hold,             // epoch advance held: take no item
    input              peer_we,          // the other lane writes the state SRAM in this cycle
    output reg         sc_wrap,          // the state sweep passed its last entry

    // SEGMENT DESCRIPTOR
    input              sd_valid,
    output             sd_ready,
    input      [31:0]  sd_seq,
    input      [10:0]  sd_pay_len,
    input      [8:0]   sd_buf_addr,
    input      [2:0]   sd_buf_off,
    input      [5:0]   sd_flags,         // URG, ACK, PSH, RST, SYN, FIN
    input              sd_hit,
    input      [9:0]   sd_conn,
    input      [7:0]   sd_gen,

    // HOST COMMAND
    input              hc_valid,
    output             hc_ready,
    input      [2:0]   hc_op,
    input      [9:0]   hc_conn,
    input      [7:0]   hc_gen,
    input      [1:0]   hc_sel,
    input      [71:0]  hc_arg,
    output reg         hc_done,
    output reg [2:0]   hc_status,
    output reg [134:0] hc_rdata,
    output reg [7:0]   hc_ecc,

    // STATE SRAM PORT
    output             st_en,
    output             st_we,
    output     [9:0]   st_addr,
    output     [575:0] st_wdata,
    input      [575:0] st_rdata,

    // ISLAND POOL PORT
    output             pl_en,
    output             pl_we,
    output     [7:0]   pl_addr,
    output     [323:0] pl_wdata,
    output             pl_part,          // write the closed part's slices alone
    // The destroy scan matches a record by connection alone, and bits 269:261 and
    // 323:320 are spare.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [323:0] pl_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    // WORK ORDER
    output reg         wo_valid,
    input              wo_ready,
    output reg [2:0]   wo_kind,
    output     [9:0]   wo_conn,
    output     [7:0]   wo_gen,
    output reg [31:0]  wo_seq,
    output reg [10:0]  wo_len,
    output reg [11:0]  wo_src,
    output reg [8:0]   wo_mk_phase,
    output             wo_mk_en,
    output             wo_crc_en,
    output reg [255:0] wo_ctx,
    output reg [1:0]   wo_slot,
    output reg [7:0]   wo_tag,
    output reg         wo_beyond,
    output reg [31:0]  wo_part_crc,
    output reg [16:0]  wo_part_len,
    output reg [7:0]   wo_fpdu_max,

    // DONE MESSAGE
    input              dn_valid,
    output             dn_ready,
    input              dn_ok,
    input      [2:0]   dn_err,
    input      [31:0]  dn_seq_start,
    input      [31:0]  dn_seq_end,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [255:0] dn_ctx,           // bits 255:242 are spare
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0]  dn_frag_crc,
    input      [16:0]  dn_frag_len,
    input      [7:0]   dn_fpdus,

    // COMPLETIONS UNIT
    output reg         tk_valid,
    input              tk_ready,
    output reg [2:0]   tk_op,
    output     [9:0]   tk_conn,
    output     [7:0]   tk_gen,
    output reg [31:0]  tk_seq,
    output             tk_good,
    output reg [143:0] tk_entry,
    input      [6:0]   df_free,

    // SEGMENT BUFFER, RECEIVE-BUFFER TABLE
    output reg         sb_free,
    output reg [8:0]   sb_free_words,
    output reg         rb_valid,
    output reg [10:0]  rb_addr,
    output reg [71:0]  rb_data,

    // COUNTERS AND TRACE
    output reg [20:0]  cnt_pulse,
    output reg [10:0]  cnt_dup_bytes,
    output reg         tr_valid,
    output reg [127:0] tr_record
);

    // HOST OPERATIONS
    localparam OP_CREATE  = 3'd0;
    localparam OP_MODIFY  = 3'd1;
    localparam OP_DESTROY = 3'd2;
    localparam OP_READ    = 3'd3;
    localparam OP_RBWRITE = 3'd4;
    localparam OP_FENCE   = 3'd5;

    // COMPLETIONS UNIT MESSAGES
    localparam TK_EDGE    = 3'd0;
    localparam TK_VERDICT = 3'd1;
    localparam TK_DISCARD = 3'd2;
    localparam TK_POST    = 3'd3;
    localparam TK_DEFER   = 3'd4;

    // WORK ORDER KINDS
    localparam WO_FRAMED  = 3'd0;
    localparam WO_LOCATE  = 3'd1;
    localparam WO_FRAG    = 3'd2;
    localparam WO_PARK    = 3'd3;
    localparam WO_REPLAY  = 3'd4;
    localparam WO_COMBINE = 3'd6;

    // COUNTER BITS, drop classes 0 to 15
    localparam [3:0] C_DUP      = 4'd0;
    localparam [3:0] C_ECC      = 4'd1;
    localparam [3:0] C_NO_STATE = 4'd2;
    localparam [3:0] C_EPOCH    = 4'd3;
    localparam [3:0] C_STALE    = 4'd4;
    localparam [3:0] C_GEN      = 4'd5;
    localparam [3:0] C_CONN_ERR = 4'd6;
    localparam [3:0] C_SYN      = 4'd7;
    localparam [3:0] C_FIN      = 4'd8;
    localparam [3:0] C_CLOSED   = 4'd9;
    localparam [3:0] C_RANGE    = 4'd10;
    localparam [3:0] C_ISL_FULL = 4'd11;
    localparam [3:0] C_POOL     = 4'd12;
    localparam [3:0] C_PARK     = 4'd13;
    localparam [3:0] C_LIMIT    = 4'd14;
    localparam [3:0] C_DEFER    = 4'd15;
    localparam [4:0] C_CORR     = 5'd16;
    localparam [4:0] C_ADMIT    = 5'd17;
    localparam [4:0] C_COMMAND  = 5'd18;
    localparam [4:0] C_DUPBYTES = 5'd19;
    localparam [4:0] C_RST      = 5'd20;

    // SEQUENCER STATES
    localparam Q_IDLE   = 5'd0;
    localparam Q_PIECE  = 5'd1;
    localparam Q_DECIDE = 5'd2;
    localparam Q_ORDER  = 5'd4;
    localparam Q_WAIT   = 5'd5;
    localparam Q_ADV    = 5'd6;
    localparam Q_TAKE   = 5'd7;
    localparam Q_FIN    = 5'd8;
    localparam Q_MSG    = 5'd9;
    localparam Q_SCAN   = 5'd10;
    localparam Q_WB     = 5'd11;
    localparam Q_REL    = 5'd12;
    localparam Q_CLASS  = 5'd13;
    localparam Q_APPLY  = 5'd14;
    localparam Q_LDEC   = 5'd16;
    localparam Q_PORD   = 5'd17;
    localparam Q_EMSG   = 5'd18;
    localparam Q_FRAG   = 5'd19;
    localparam Q_JPOOL  = 5'd20;
    localparam Q_JORD   = 5'd21;
    localparam Q_CORD   = 5'd22;
    localparam Q_ISL    = 5'd23;
    localparam Q_FRONT  = 5'd24;
    localparam Q_ADM    = 5'd25;
    localparam Q_SCRUB  = 5'd26;

    // island list steps
    localparam I_INSERT = 3'd0;
    localparam I_REMOVE = 3'd1;
    localparam I_LEFT   = 3'd2;
    localparam I_NOP    = 3'd3;
    localparam I_REBASE = 3'd4;
    localparam I_SETR   = 3'd5;

    // piece rule of the order in flight
    localparam R_EDGE   = 3'd0;
    localparam R_EXTEND = 3'd1;
    localparam R_LOCATE = 3'd2;
    localparam R_PARK   = 3'd3;
    localparam R_REPLAY = 3'd4;
    localparam R_FRAG   = 3'd5;
    localparam R_JOIN   = 3'd6;
    localparam R_COMBINE = 3'd7;

    // Serial comparison of sequence numbers, a before b.
    function seq_before;
        input [31:0] a;
        input [31:0] b;
        reg   [31:0] d;
        begin
            d = b - a;
            seq_before = (d != 32'd0) && !d[31];
        end
    endfunction

    // ======================================================================
    // INPUT REGISTER
    // ======================================================================

    reg         in_valid;
    reg         in_cmd;
    reg  [2:0]  in_op;
    reg  [9:0]  in_conn;
    reg  [7:0]  in_gen;
    reg  [1:0]  in_sel;
    reg  [71:0] in_arg;
    reg  [31:0] in_seq;
    reg  [10:0] in_len;
    reg  [11:0] in_src;
    reg  [5:0]  in_flags;
    reg         in_hit;

    // A command is taken only in a cycle in which the lookup offers no descriptor, so
    // every segment looked up before a remove reaches the lane ahead of the destroy.
    assign sd_ready = !srst && !in_valid && !hold;
    assign hc_ready = !srst && !in_valid && !sd_valid && !hold;

    // ======================================================================
    // FRONT: READ AND DECODE
    // ======================================================================

    reg  [4:0]   sq_state;
    reg  [9:0]   sq_conn;
    reg          wr_en;
    reg  [9:0]   wr_addr;
    reg  [575:0] wr_data;

    wire sq_idle  = (sq_state == Q_IDLE);
    wire in_fence = in_cmd && (in_op == OP_FENCE);

    // One item at a time from its read to its write. A read waits for the write of the
    // item before it, so it always returns what that item wrote. A segment of the
    // connection whose item is in WB takes the working copy instead (bypass), and the
    // write is left to the last item of such a run.
    wire bypass;
    wire rd_go    = in_valid && !in_fence && !srst && sq_idle && !wr_en;
    wire fence_go = in_valid && in_fence && !srst && sq_idle && !wr_en;

    // STATE SWEEP
    // An idle lane reads one entry after another and rewrites an entry of its own that
    // carries an older epoch with the retired value 255, so that no epoch value is still
    // held when the register comes back to it. A read in a cycle in which the other lane
    // writes the same entry would return undefined data, so it waits for any write of the
    // other lane, which keeps the address comparison out of the read enable.
    // The sweep starts only after 16 cycles without an item or a reset, so that traffic
    // with shorter gaps never waits for a sweep step, and the first state write after a
    // reset still comes from an item. Once started, steps follow each other.
    reg  [9:0]   sc_addr;
    reg  [3:0]   sc_rest;
    reg          sq_scrub;          // the sequencer holds a sweep step, not an item
    wire sc_go    = !in_valid && !srst && sq_idle && !wr_en && (sc_rest == 4'd0) && !peer_we;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sc_rest <= 4'hF;
        else if (run)
            sc_rest <= (srst || in_valid || (!sq_idle && !sq_scrub)) ? 4'hF :
                       sc_rest - {3'd0, sc_rest != 4'd0};
    end

    assign st_en    = rd_go || sc_go || wr_en;
    assign st_we    = wr_en;
    assign st_addr  = wr_en ? wr_addr : in_valid ? in_conn : sc_addr;
    assign st_wdata = wr_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else if (run) begin
            if (srst) begin
                in_valid <= 1'b0;
            end else if (!in_valid && !hold) begin
                in_valid <= sd_valid || hc_valid;
            end else if (rd_go || bypass || fence_go) begin
                in_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (run) begin
            if (!in_valid && !hold && sd_valid) begin
                in_cmd   <= 1'b0;
                in_op    <= 3'd0;
                in_conn  <= sd_hit ? sd_conn : 10'd0;
                in_gen   <= sd_gen;
                in_seq   <= sd_seq;
                in_len   <= sd_pay_len;
                in_src   <= {sd_buf_addr, sd_buf_off};
                in_flags <= sd_flags;
                in_hit   <= sd_hit;
            end else if (!in_valid && !hold && hc_valid) begin
                in_cmd   <= 1'b1;
                in_op    <= hc_op;
                in_conn  <= hc_conn;
                in_gen   <= hc_gen;
                in_sel   <= hc_sel;
                in_arg   <= hc_arg;
                in_seq   <= 32'd0;
                in_len   <= 11'd0;
                in_src   <= 12'd0;
                in_flags <= 6'd0;
                in_hit   <= 1'b0;
            end
        end
    end

    // DECODE
    // The four words pass one decoder in the order 0, 2, 3, 1, because admission needs
    // word 0, the island comparison words 2 and 3 and the first order word 1. Each word
    // is registered before the decoder, since the macro's output delay and the
    // correction do not fit one cycle. The port holds the read data meanwhile, because
    // it is not used again before the item's write.
    reg  [3:0]   fetch;             // word on its way into dec_code, in decode order
    reg  [3:0]   ld;                // word in the decoder, in decode order
    reg  [143:0] dec_code;
    reg  [3:0]   ent_ue;
    reg  [3:0]   ent_corr;
    reg          dec_done;
    wire [134:0] dec_data;
    wire         dec_corr;
    wire         dec_ue;

    secded_dec u_dec (
        .code          (dec_code),
        .data          (dec_data),
        .corrected     (dec_corr),
        .uncorrectable (dec_ue)
    );

    wire [539:0] dec_wide = {4{dec_data}};   // entry bit d of the word in the decoder at d
    wire [1:0]   dec_word = {ld[1] | ld[2], ld[2] | ld[3]};
    wire         ue_any   = |ent_ue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch    <= 4'd0;
            ld       <= 4'd0;
            ent_ue   <= 4'd0;
            ent_corr <= 4'd0;
            dec_done <= 1'b0;
        end else if (run) begin
            if (srst) begin
                fetch    <= 4'd0;
                ld       <= 4'd0;
                dec_done <= 1'b0;
            end else begin
                fetch <= {fetch[2:0], rd_go || sc_go};
                ld    <= fetch;
                if (rd_go || sc_go) begin
                    ent_ue   <= 4'd0;
                    dec_done <= 1'b0;
                end
                if (rd_go || bypass)
                    ent_corr <= 4'd0;
                if (|ld) begin
                    ent_ue[dec_word]   <= dec_ue;
                    ent_corr[dec_word] <= dec_corr;
                end
                if (ld[3])
                    dec_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (run && (|fetch))
            dec_code <= ({144{fetch[0]}} & st_rdata[143:0])   | ({144{fetch[1]}} & st_rdata[431:288]) |
                        ({144{fetch[2]}} & st_rdata[575:432]) | ({144{fetch[3]}} & st_rdata[287:144]);
    end

    // ======================================================================
    // SEQUENCER
    // ======================================================================

    // working copy of the entry
    reg          ws_valid;
    reg  [7:0]   ws_epoch;
    reg  [7:0]   ws_gen;
    reg          ws_err;
    reg  [2:0]   ws_ecode;
    reg          ws_mk_en;
    reg          ws_crc_en;
    reg  [8:0]   ws_mk_base;
    reg          ws_closed;
    reg          ws_fin_isl;
    reg  [2:0]   ws_isl_cnt;
    reg  [31:0]  ws_rcv;
    reg  [222:0] ws_ctx;            // fpdu_off, hdr_cnt, hdr, crc, mk_in_fpdu
    reg  [19:0]  il [0:3];
    reg  [19:0]  ir [0:3];
    reg  [7:0]   irec [0:3];
    reg  [3:0]   ilpark;
    reg  [3:0]   irknown;
    reg  [3:0]   ipart;
    reg  [43:0]  ws_rsvd;           // window and spare

    // item
    reg          sq_cmd;
    reg  [2:0]   sq_op;
    reg  [7:0]   sq_gen;            // generation of the lookup or the command
    reg          sq_hit;
    reg  [1:0]   sq_sel;
    reg  [71:0]  sq_arg;
    reg  [31:0]  sq_seq;
    reg  [10:0]  sq_len;
    reg  [11:0]  sq_src;
    reg  [5:0]   sq_flags;
    reg  [31:0]  sq_end;
    reg  [31:0]  pos;
    reg          do_write;
    reg  [2:0]   status;
    reg  [20:0]  pulses;
    reg  [15:10] piece_pulse;      // piece drops, one pulse each as decided
    reg  [10:0]  dup_bytes;
    reg  [3:0]   tr_class;
    reg          tr_drop;
    reg          class_set;
    reg          post;
    reg  [143:0] post_entry;
    reg          discard;
    reg          took_island;
    reg          rel_slots;
    reg          scan_after;
    reg  [1:0]   wb_word;

    // ADMISSION FIELDS
    wire [7:0]   gen_diff  = ws_gen - sq_gen;
    wire         older     = (gen_diff != 8'd0) && !gen_diff[7];
    wire         seg_syn   = sq_flags[1];
    wire         seg_rst   = sq_flags[2];
    wire         seg_fin   = sq_flags[0];
    wire [31:0]  rst_off   = sq_seq - ws_rcv;
    wire         rst_in    = (rst_off < 32'h00100000);
    wire         rst_take  = rst_in && !ws_rsvd[33];   // not aborted by an earlier RST
    wire         has_new   = seq_before(ws_rcv, sq_end) || (seg_fin && !seq_before(sq_end, ws_rcv));

    // A segment that word 0 admits goes on to its first piece while words 1 to 3 are
    // decoded. Their error flags are all known at its first DECIDE, before any order.
    wire         fast_ok   = !sq_cmd && sq_hit && !ent_ue[0] && ws_valid && !older &&
                             (ws_epoch == epoch) && (ws_gen == sq_gen) && !ws_err &&
                             !seg_syn && !seg_rst && !(ws_closed && has_new);

    // piece in flight
    reg  [2:0]   rule;
    reg  [31:0]  piece_end;
    reg  [7:0]   new_rec;
    reg  [31:0]  off_pos;
    reg  [31:0]  off_end;
    reg          cl_in_island;
    reg  [19:0]  cl_skip_to;
    reg  [1:0]   cl_next_isl;
    reg          cl_at_right;
    reg  [1:0]   cl_right_of;
    reg  [31:0]  cl_b_off;
    reg          cl_rknown;
    reg  [7:0]   cl_right_rec;      // island whose right the piece starts at
    reg          cl_right_part;
    reg  [19:0]  cl_up_left;        // island above the one whose right the piece starts at
    reg          cl_up_in;
    reg          cl_up_lpark;
    reg          cl_up_part;
    reg  [19:0]  cl_next_left;      // the next island up from the piece
    reg          cl_next_in;
    reg          cl_next_lpark;
    reg          cl_next_part;
    reg          first_piece;
    reg          seg_lost;          // a byte of the segment was dropped
    reg          defer_fin;

    // island list step
    reg  [2:0]   iop_kind;
    reg  [1:0]   iop_k;
    reg          iop_merge;
    reg  [19:0]  iop_d;
    reg  [4:0]   iop_next;
    reg  [19:0]  e_left;
    reg  [19:0]  e_right;
    reg  [7:0]   e_rec;
    reg          e_lpark;
    reg          e_rknown;
    reg          e_part;

    // fragment of the edge FPDU
    reg  [11:0]  cl_mk;             // marker bytes between the edge and the piece
    reg          cl_small;
    reg  [15:0]  cl_frag_off;
    reg          cl_frag_in;        // the piece starts inside the edge FPDU
    reg          cl_may_refuse;     // the piece holds a whole marker, so its leading part may be refused
    reg          cl_fin_block;
    reg          cl_fin_top;
    reg  [9:0]   cl_frag_mk;
    reg          edge_hdr_ok;
    reg  [16:0]  edge_room;         // bytes as sent from the edge to the edge FPDU's end
    reg          jn_new;            // joining a new fragment piece, not an island
    reg  [1:0]   jn_y;
    reg  [16:0]  jn_plen;
    reg  [31:0]  jn_pcrc;
    reg  [19:0]  jn_left;
    reg          take_comb;
    reg          take_ctx;
    reg  [49:0]  cl_vpart;          // vpart_ok, vpart_len, vpart of the record an extend reads
    reg  [49:0]  rv_part;           // the same fields for the record written
    reg          jy_final;          // the upper island of a join holds a closed part
    reg  [31:0]  jy_crc;
    reg          cb_final;          // the edge combine gives V
    reg          verdict;
    reg          verdict_good;
    reg          dirty;             // a bypassed item left its write to the next one

    // locate in flight
    reg          lx_ext;            // the piece extends a fully parked island
    reg  [19:0]  lx_a_off;
    reg  [10:0]  lx_park_len;
    reg  [10:0]  lx_park_count;
    reg          lx_refused;
    reg          dq_found;
    reg  [10:0]  dq_lead;
    reg  [9:0]   ldec_room;         // park_room less 14 for each FPDU end of the pass
    reg  [12:0]  ldec_room_marked;
    reg  [31:0]  dq_fpdu;           // first byte of the FPDU at the done's end
    reg  [31:0]  err_fpdu;          // the FPDU that a framing error of the order names
    reg          dq_mkonly;

    // PARKING SLOTS
    reg  [3:0]   sl_valid;
    reg  [9:0]   sl_conn [0:3];
    reg  [7:0]   sl_gen [0:3];
    reg  [31:0]  sl_seq [0:3];
    reg  [10:0]  sl_len [0:3];
    reg  [10:0]  sl_count [0:3];    // the slot's bytes as PARK_MAX_BYTES counts them
    reg          pk_free_any;
    reg  [1:0]   pk_free_idx;
    reg  [9:0]   park_room;         // counted bytes the lane may still park
    reg  [12:0]  park_room_marked;  // limit on 3 n for a marked part over 516 bytes
    reg  [6:0]   park_defer;        // deferred entries counted beside the slots
    reg  [9:0]   slot_room;         // 896 - S
    reg  [6:0]   defer_cut;         // entries of the store that the slots take
    reg          rp_hit;            // a slot of the connection begins at the edge
    reg  [1:0]   rp_idx;
    reg  [10:0]  rp_len;

    // done in application
    reg          dq_ok;
    reg          dq_frame_err;
    reg  [31:0]  dq_seq_start;
    reg  [31:0]  dq_seq_end;
    reg  [241:0] dq_ctx;
    reg  [31:0]  dq_frag_crc;
    reg  [16:0]  dq_frag_len;
    reg  [19:0]  dq_end_off;
    reg  [19:0]  dq_start_off;
    reg          dq_short;
    reg          dq_boundary;

    // pool
    reg  [8:0]   fresh;             // records handed out since reset, taken in index order
    reg  [7:0]   fl_wptr;
    reg  [7:0]   fl_rptr;
    reg  [8:0]   fl_count;
    reg          fl_head_ok;        // fl_head holds the oldest freed record
    wire [7:0]   fl_head;
    reg          al_en;             // a record is taken, applied at the next edge
    reg          fr_en;             // pool_addr is freed: pool write with used 0, then the list
    reg  [7:0]   rl_rec [0:3];      // records to free one by one
    reg  [2:0]   rl_cnt;
    reg          pool_rd;
    reg          pool_wr;
    reg          pool_part;
    reg  [7:0]   pool_addr;
    reg  [8:0]   scan_idx;
    reg  [1:0]   scan_chk;
    reg  [7:0]   scan_rec0;
    reg  [7:0]   scan_rec1;

    assign pl_en    = pool_rd || pool_wr || fr_en;
    assign pl_we    = pool_wr || fr_en;
    assign pl_addr  = pool_addr;

    assign dn_ready = !srst;

    assign wo_conn     = sq_conn;
    assign wo_gen      = ws_gen;
    assign wo_mk_en    = ws_mk_en;
    assign wo_crc_en   = ws_crc_en;

    assign tk_conn = sq_conn;
    assign tk_gen  = ws_gen;
    assign tk_good = verdict_good;

    // FREE RECORDS
    // Records never taken since reset come from a counter, freed ones from a list in
    // order of release. Only the records below the counter have been written with a used
    // bit since reset, so the destroy scan trusts the bit on those alone.
    mem_sdp #(
        .ADDR_W (8),
        .DATA_W (8)
    ) u_free (
        .wclk  (clk),
        .we    (run && fr_en && !srst),
        .waddr (fl_wptr),
        .wdata (pool_addr),
        .rclk  (clk),
        .re    (run),
        .raddr (fl_rptr),
        .rdata (fl_head)
    );

    wire        fresh_left   = !fresh[8];
    wire [7:0]  free_idx     = fresh_left ? fresh[7:0] : fl_head;
    wire        free_idx_any = fresh_left || fl_head_ok;
    wire        fl_pop       = al_en && !fresh_left;
    wire        scan_hit     = scan_chk[1] && ({1'b0, scan_rec1} < fresh) && pl_rdata[0] &&
                               (pl_rdata[10:1] == sq_conn);

    // PARKING SLOT SEARCH
    // Registered every cycle. The table changes only at a park decision, a replay done,
    // a FIN at the edge and a release, each at least one cycle before a result is used.
    reg  [3:0]  sl_mine;
    reg  [12:0] lane_sum;
    reg         sl_free_any;
    reg  [1:0]  sl_free_idx;
    reg         sl_edge_any;
    reg  [1:0]  sl_edge_idx;
    integer s;
    always @(*) begin
        lane_sum    = 13'd0;
        sl_free_any = 1'b0;
        sl_free_idx = 2'd0;
        sl_edge_any = 1'b0;
        sl_edge_idx = 2'd0;
        for (s = 3; s >= 0; s = s - 1) begin
            sl_mine[s] = sl_valid[s] && (sl_conn[s] == sq_conn) && (sl_gen[s] == ws_gen);
            if (!sl_valid[s]) begin
                sl_free_any = 1'b1;
                sl_free_idx = s[1:0];
            end
            if (sl_mine[s] && (sl_seq[s] == ws_rcv)) begin
                sl_edge_any = 1'b1;
                sl_edge_idx = s[1:0];
            end
        end
        for (s = 0; s < 4; s = s + 1)
            if (sl_valid[s])
                lane_sum = lane_sum + {2'd0, sl_count[s]};
    end

    // PIECE DECISION
    // Offsets are taken from rcv_nxt, so islands compare on 20 bits once the piece is
    // known to lie inside the island range.
    reg        in_island;
    reg [19:0] skip_to;
    reg        has_next;
    reg [1:0]  next_isl;
    reg        at_right;
    reg [1:0]  right_of;
    reg        right_known;
    integer i;
    integer j;
    integer n;
    integer k;
    integer ib;
    reg [3:0]  isl_below;       // the piece starts below island i
    always @(*) begin
        for (ib = 0; ib < 4; ib = ib + 1)
            isl_below[ib] = (off_pos[19:0] < il[ib]);
    end
    always @(*) begin
        in_island = 1'b0;
        skip_to   = 20'd0;
        has_next  = 1'b0;
        next_isl  = ws_isl_cnt[1:0];
        at_right  = 1'b0;
        right_of  = 2'd0;
        right_known = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (i < ws_isl_cnt) begin
                if (!isl_below[i] && (off_pos[19:0] < ir[i])) begin
                    in_island = 1'b1;
                    skip_to   = ir[i];
                end
                if (isl_below[i]) begin
                    has_next = 1'b1;
                    next_isl = i[1:0];
                end
                if (ir[i] == off_pos[19:0]) begin
                    at_right    = 1'b1;
                    right_of    = i[1:0];
                    right_known = irknown[i];
                end
            end
        end
    end

    wire        pos_done    = (off_pos == off_end);
    wire        edge_at_isl = (ws_isl_cnt != 3'd0) && (il[0] == 20'd0);
    wire        pos_behind  = off_pos[31];
    wire        pos_far     = !pos_behind && (off_pos[31:20] != 12'd0);
    wire [19:0] next_left   = il[next_isl];
    wire [1:0]  up_isl      = right_of + 2'd1;
    wire        end_first   = !has_next || (off_end[31:20] == 12'd0 && off_end[19:0] <= next_left);
    wire [31:0] b_off       = end_first ? off_end : {12'd0, next_left};
    // DECIDE, the replay and the take share one adder for the edge plus an offset, with
    // the addend chosen by state. DECIDE adds the right of the island that holds the
    // piece, or the piece's end.
    wire [31:0] rcv_addend  = (sq_state == Q_ADV)  ? {21'd0, rp_len} :
                              (sq_state == Q_TAKE) ? {12'd0, ir[0]} :
                              cl_in_island         ? {12'd0, cl_skip_to} : cl_b_off;
    wire [31:0] rcv_sum     = ws_rcv + rcv_addend;
    wire        end_ahead   = !off_end[31] && (off_end != 32'd0);
    wire        skip_inside = (off_end[31:20] != 12'd0) || (off_end[19:0] > cl_skip_to);
    // duplicate bytes of the piece, from off_pos to the edge, the island's right or the end
    wire [10:0] dup_to      = pos_behind ? (end_ahead ? 11'd0 : off_end[10:0]) :
                              skip_inside ? cl_skip_to[10:0] : off_end[10:0];
    wire [10:0] dup_next    = dup_bytes + dup_to - off_pos[10:0];
    // Pieces are at most 1,500 bytes and lie inside the island range, so only the low
    // bits of these differences are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] piece_len_w = cl_b_off - off_pos;
    wire [31:0] seg_off_w   = pos - sq_seq;
    wire [10:0] piece_len   = piece_len_w[10:0];
    wire [11:0] seg_off     = seg_off_w[11:0];
    wire        ctx_boundary = (ws_ctx[15:0] == 16'd0) && (ws_ctx[20:16] == 5'd0);
    wire        dn_boundary  = (dn_ctx[15:0] == 16'd0) && (dn_ctx[20:16] == 5'd0);

    // done offsets
    wire [31:0] dn_end_w     = dn_seq_end - ws_rcv;
    wire [31:0] dn_start_w   = dn_seq_start - ws_rcv;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [19:0] dn_end_off   = dn_end_w[19:0];
    wire [19:0] dn_start_off = dn_start_w[19:0];
    wire        dn_short     = dn_seq_end != piece_end;
    // the done ends the segment, which holds no FIN and leaves no message to send
    wire        seg_over     = (dq_seq_end == sq_end) && !sq_flags[0] && !post && !discard && !took_island;
    // The island that an extend or a locate meets is the one CLASS found, and CLASS
    // does not run again before the done is applied.
    wire [1:0]  isl_sel      = cl_right_of;
    wire [1:0]  lx_idx       = cl_right_of;
    // The islands above the piece and their left ends are registered at CLASS, so every
    // meet test of APPLY shares one comparison with each.
    wire        end_at_up    = (dq_end_off == cl_up_left);
    wire        end_at_next  = (dq_end_off == cl_next_left);
    wire        ext_meets_up = cl_up_in && end_at_up && !cl_up_lpark;
    wire        dn_frame_err = !dn_ok && (dn_err != 3'd5) && (dn_err != 3'd6) && (dn_err != 3'd7);
    wire [10:0] dn_lead      = dn_seq_start[10:0] - wo_seq[10:0];

    // FPDU START OF A FRAMING ERROR
    // The FPDU in progress at a context began at seq - fpdu_off - mk_in_fpdu. A done with
    // a pass error names the failing FPDU in dn_seq_start, and a locate the header it
    // found, while any other error falls back to the order's first FPDU.
    // Both are registered with the done, so APPLY reads no subtraction.
    wire [31:0] dn_fpdu      = dn_seq_end - {16'd0, dn_ctx[15:0]} - {21'd0, dn_ctx[223:213]};
    wire [31:0] wo_fpdu      = wo_seq - {16'd0, wo_ctx[15:0]} - {21'd0, wo_ctx[223:213]};
    wire [31:0] edge_fpdu    = ws_rcv - {16'd0, ws_ctx[15:0]} - {22'd0, ws_ctx[222:213]};
    wire        dn_pass_err  = !dn_ok && (dn_err != 3'd0) && (dn_err < 3'd4);
    wire [8:0]  dn_mk_gap    = dn_seq_start[8:0] - ws_mk_base;

    // EDGE FPDU
    // Header bytes 0 and 1 are ULPDU_Length and byte 2 holds the T bit. The marker bytes
    // in [rcv_nxt, a) are f(phase + gap) - f(phase), f(y) = 4 floor(y / 512) + min(y mod 512, 4).
    wire [15:0] edge_ulen     = {ws_ctx[28:21], ws_ctx[36:29]};
    wire        edge_hdr_full = ws_ctx[20:16] >= (ws_ctx[44] ? 5'd16 : 5'd20);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] edge_len_sum  = {1'b0, edge_ulen} + 17'd9;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16:0] edge_len_w    = {edge_len_sum[16:2], 2'b00};
    wire [8:0]  edge_phase    = ws_rcv[8:0] - ws_mk_base;
    wire [17:0] gap_end       = {9'd0, edge_phase} + off_pos[17:0];
    wire [11:0] mk_to_end     = {1'b0, gap_end[17:9], 2'b00} + ((gap_end[8:0] < 9'd4) ? {9'd0, gap_end[2:0]} : 12'd4);
    wire [11:0] mk_to_edge    = (edge_phase < 9'd4) ? {9'd0, edge_phase[2:0]} : 12'd4;
    wire [11:0] gap_mk        = ws_mk_en ? (mk_to_end - mk_to_edge) : 12'd0;
    wire        frag_hit      = edge_hdr_ok && cl_small && cl_frag_in;
    wire [17:0] gap_data      = {1'b0, off_pos[16:0]} - {6'd0, cl_mk};
    // the first marker position at or after the piece start, as the locate finds it
    wire [8:0]  first_mk      = ws_mk_base - pos[8:0];
    wire        no_marker     = !ws_mk_en || ({2'd0, first_mk} + 11'd4 > piece_len);
    // Orders at the edge, fragments and locates carry the edge context, a fragment with
    // its offsets advanced through the gap and a zero register.
    wire        frag_sel      = (sq_state == Q_DECIDE) && (off_pos != 32'd0) && frag_hit;
    wire [255:0] edge_ctx_out = {14'd0, 17'd0, frag_sel, 1'b0,
                                 frag_sel ? cl_frag_mk : ws_ctx[222:213],
                                 frag_sel ? 32'd0 : ws_ctx[212:181], ws_ctx[180:16],
                                 frag_sel ? cl_frag_off : ws_ctx[15:0]};
    wire [31:0]  rec_crc_sel  = (sq_state == Q_CORD) ? ws_ctx[212:181] :
                                (sq_state == Q_JORD) ? jn_pcrc : pl_rdata[231:200];
    wire [255:0] rec_ctx_out  = {14'd0, pl_rdata[260:232], rec_crc_sel, pl_rdata[199:19]};

    // FIN AND THE HIGHEST ISLAND
    wire [1:0]  top_isl      = ws_isl_cnt[1:0] - 2'd1;
    wire [19:0] top_right    = ir[top_isl];
    wire        fin_block    = !off_end[31] && ((off_end[31:20] != 12'd0) || (off_end[19:0] >= top_right));
    wire        fin_at_top   = (off_end[31:20] == 12'd0) && (off_end[19:0] == top_right);

    // LOCATE DECISIONS
    localparam [12:0] PARK_MAX_BYTES  = 13'd896;
    localparam [10:0] PARK_FULL_COUNT = 11'd516;
    localparam [13:0] PARK_COUNT_BIAS = 14'd2587;   // 5 x 516 + 7
    localparam [12:0] PARK_MARKED_MAX = 13'd4588;   // 8 x (896 - 516) + 3 x 516

    // What a parked part counts against PARK_MAX_BYTES: its length, or with markers and
    // over 516 bytes 516 + ceil(3 (n - 516) / 8), which is (3 n + 2587) / 8 rounded down.
    function [10:0] park_count;
        input        marked;
        input [10:0] len;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [13:0] scaled;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            scaled     = {2'd0, len, 1'b0} + {3'd0, len} + PARK_COUNT_BIAS;
            park_count = (marked && len > PARK_FULL_COUNT) ? scaled[13:3] : len;
        end
    endfunction

    // The part would take the lane's counted bytes S over PARK_MAX_BYTES. A marked part
    // of n > 516 bytes fits exactly when 3 n <= 4588 - 8 S, so both limits are registered
    // from the slot table and each test is one comparison of the part's length.
    function park_over;
        input        marked;
        input [10:0] len;
        input [9:0]  room;
        input [12:0] room_marked;
        reg   [12:0] len3;
        begin
            len3      = {1'b0, len, 1'b0} + {2'd0, len};
            park_over = (marked && len > PARK_FULL_COUNT) ? (len3 > room_marked) : (len > {1'b0, room});
        end
    endfunction

    // SHARED LIMIT
    // Each stored deferred entry takes 14 of PARK_MAX_BYTES, so the limits are set on
    // S + 14 D. D is held from DECIDE until the locate's park decision, so that decision
    // counts the store as the order found it, without the order's own entries.
    wire [12:0] park_total     = lane_sum + {2'd0, park_defer, 4'd0} - {5'd0, park_defer, 1'b0};
    wire [9:0]  room_full      = PARK_MAX_BYTES[9:0] - park_total[9:0];
    wire [12:0] room_marked    = PARK_MARKED_MAX - {park_total[9:0], 3'd0};
    wire        room_none      = park_total >= PARK_MAX_BYTES;
    wire        room_no_marked = park_total > {3'd0, PARK_MARKED_MAX[12:3]};
    wire        slots_full     = lane_sum >= PARK_MAX_BYTES;
    wire        defer_hold     = (sq_state == Q_ORDER) || (sq_state == Q_WAIT) || (sq_state == Q_LDEC);

    // floor(x / 14) as (x * 4682) / 65536, exact for x up to 896
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] slot_room_scaled = {1'b0, slot_room, 12'd0} + {4'd0, slot_room, 9'd0} +
                                   {7'd0, slot_room, 6'd0} + {10'd0, slot_room, 3'd0} +
                                   {12'd0, slot_room, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  defer_budget     = (df_free > defer_cut) ? df_free - defer_cut : 7'd0;

    // A leading part that holds only the marker in front of the header is not parked.
    // The allowance is used only where the part is dq_lead, so it is tested on dq_lead.
    wire [10:0] ldec_park_len = (dq_found && dq_mkonly && dq_lead <= 11'd4) ? 11'd0 : dq_lead;
    // Each FPDU end of the locate's own pass may have taken a deferred entry, so the
    // leading part is parked only beside 14 bytes for each of them. The limits are
    // registered with the done.
    wire [11:0] dn_cost          = {dn_fpdus, 4'd0} - {3'd0, dn_fpdus, 1'b0};
    wire [14:0] dn_cost_marked   = {dn_cost, 3'd0};
    wire        ldec_over     = park_over(ws_mk_en, dq_lead, ldec_room, ldec_room_marked);
    wire        ext_meets     = !dq_short && ext_meets_up && !cl_up_part;
    wire        new_meets     = !dq_short && cl_next_in && end_at_next && !cl_next_lpark && !cl_next_part;
    wire        lx_keeps      = !(lx_refused && (!dq_found || dq_seq_start == piece_end));
    wire        lx_joint_bad  = lx_keeps && dq_found && !dq_boundary &&
                                ((lx_ext && !lx_refused) ? ext_meets : new_meets);
    wire        frag_meets    = !dq_short && cl_next_in && end_at_next;
    wire [19:0] new_left      = lx_refused ? dq_start_off : lx_a_off;
    wire        new_lpark     = !lx_refused && (lx_park_len != 11'd0);
    wire [7:0]  new_rec_sel   = lx_ext ? free_idx : new_rec;

    // ISLAND LIST STEP
    // Every change to the list passes one step: insert at iop_k, remove iop_k (a merge
    // keeps its left end), set the left or the right end of iop_k, or rebase. Removes and
    // rebases subtract iop_d from the offsets they keep.
    wire [79:0] isl_left;
    wire [79:0] isl_right;
    wire [31:0] isl_rec;
    wire [3:0]  isl_lpark;
    wire [3:0]  isl_rknown;
    wire [3:0]  isl_part;
    wire [19:0] isl_d = (iop_kind == I_REMOVE || iop_kind == I_REBASE) ? iop_d : 20'd0;

    genvar gi;
    generate
        for (gi = 0; gi < 4; gi = gi + 1) begin : g_isl
            localparam P = (gi == 0) ? 0 : gi - 1;
            localparam U = (gi == 3) ? 3 : gi + 1;
            wire at_k      = (iop_k == gi);
            wire above;
            if (gi == 0) begin : g_first
                assign above = 1'b0;
            end else begin : g_next
                assign above = (iop_k < gi);
            end
            wire from_prev = (iop_kind == I_INSERT) && above;
            wire from_up_r = (iop_kind == I_REMOVE) && (above || at_k) && (gi < 3);
            wire from_up_l = (iop_kind == I_REMOVE) && (above || (at_k && !iop_merge)) && (gi < 3);
            wire put       = at_k && (iop_kind == I_INSERT);
            wire put_l     = at_k && (iop_kind == I_INSERT || iop_kind == I_LEFT);
            wire put_r     = at_k && (iop_kind == I_INSERT || iop_kind == I_SETR);
            // a replay moves island 0's left end with the edge
            wire keep_l0   = (gi == 0) && (rule == R_REPLAY) && (iop_kind == I_REBASE);

            wire [19:0] src_l = from_prev ? il[P] : from_up_l ? il[U] : put_l ? e_left : il[gi];
            wire [19:0] src_r = from_prev ? ir[P] : from_up_r ? ir[U] : put_r ? e_right : ir[gi];

            assign isl_left[20*gi +: 20]  = src_l - (keep_l0 ? 20'd0 : isl_d);
            assign isl_right[20*gi +: 20] = src_r - isl_d;
            assign isl_rec[8*gi +: 8]     = from_prev ? irec[P] : from_up_r ? irec[U] : put ? e_rec : irec[gi];
            assign isl_lpark[gi]          = from_prev ? ilpark[P] : from_up_l ? ilpark[U] : put_l ? e_lpark : ilpark[gi];
            assign isl_rknown[gi]         = from_prev ? irknown[P] : from_up_r ? irknown[U] : put ? e_rknown : irknown[gi];
            assign isl_part[gi]           = from_prev ? ipart[P] : from_up_l ? ipart[U] : put_l ? e_part : ipart[gi];
        end
    endgenerate

    // STATE IMAGE
    reg [539:0] ws_image;
    always @(*) begin
        ws_image = 540'd0;
        ws_image[0]       = ws_valid;
        ws_image[8:1]     = ws_epoch;
        ws_image[16:9]    = ws_gen;
        ws_image[17]      = ws_err;
        ws_image[20:18]   = ws_ecode;
        ws_image[21]      = ws_mk_en;
        ws_image[22]      = ws_crc_en;
        ws_image[31:23]   = ws_mk_base;
        ws_image[32]      = ws_closed;
        ws_image[33]      = ws_fin_isl;
        ws_image[36:34]   = ws_isl_cnt;
        ws_image[68:37]   = ws_rcv;
        ws_image[291:69]  = ws_ctx;
        for (j = 0; j < 4; j = j + 1)
            if (j < ws_isl_cnt)
                ws_image[292 + 51*j +: 51] = {ipart[j], irknown[j], ilpark[j], irec[j], ir[j], il[j]};
        ws_image[539:496] = ws_rsvd;
    end

    wire         wb_last = !(do_write || dirty) || (wb_word == 2'd3);
    wire         msg_none = !tk_valid && !discard && !verdict && !took_island && !post &&
                            !defer_fin && !scan_after;
    // the next item is a segment of the same connection, and the entry holds no error flag
    assign       bypass  = in_valid && !in_cmd && in_hit && (in_conn == sq_conn) &&
                           !sq_cmd && !sq_scrub && sq_hit && !ue_any && (sq_state == Q_WB) && !srst;
    // A list step that leads straight to the write-back changes only words 2 and 3, so it
    // encodes word 0, or word 1 after an extend, whose APPLY changed no word and encoded
    // word 0. Every APPLY loads word 0, and a later write-back that needs it again
    // encodes it anew.
    wire         isl_wb  = (sq_state == Q_ISL) && (iop_next == Q_WB) && (iop_kind != I_INSERT);
    wire         wb_load_word = (sq_state == Q_WB) || (sq_state == Q_APPLY) || isl_wb;
    wire [143:0] enc_code;

    secded_enc u_enc (
        .data (ws_image[135*wb_word +: 135]),
        .code (enc_code)
    );

    // record written for an island
    // A join's combine clears the part, which stays open with both lengths unless the
    // upper island's part was closed.
    wire [17:0]  rec_part  = (rule == R_JOIN && !jy_final) ? {jn_plen, 1'b1} : dq_ctx[241:224];
    wire [323:0] rec_image = {4'd0, rv_part, 9'd0, rec_part, dq_ctx[223:0], ws_gen, sq_conn, !fr_en};
    // the closed part of a fragment order or of an extend of a fragment island
    wire [49:0]  dn_vpart  = {1'b1, dq_frag_len, dq_frag_crc};
    wire [49:0]  ext_vpart = cl_vpart[49] ? cl_vpart :
                             (cl_right_part && !dq_ctx[224]) ? dn_vpart : 50'd0;
    assign pl_wdata = rec_image;
    assign pl_part  = pool_part;

    // completion entries
    wire [143:0] ent_ecc   = {4'd5, 4'd0, LANE[0], sq_conn, 4'd0, 1'b0, 8'd0, 16'd0, sq_seq, 32'd0, 32'd0};
    wire [143:0] ent_rst   = {4'd6, 4'd0, LANE[0], sq_conn, 4'd0, 1'b0, 8'd0, 16'd0, sq_seq, 32'd0, 26'd0, sq_flags};
    wire [143:0] ent_fin   = {4'd6, 4'd0, LANE[0], sq_conn, 4'd0, 1'b0, 8'd0, 16'd0, sq_end, 32'd0, 26'd0, sq_flags};

    task conn_error;
        input [2:0]  code;
        input        free_list;
        input [9:0]  conn;
        input [31:0] msn;
        begin
            ws_err      <= 1'b1;
            ws_ecode    <= code;
            ws_isl_cnt  <= 3'd0;
            do_write    <= 1'b1;
            post        <= 1'b1;
            post_entry  <= {4'd7, 1'b0, code, LANE[0], conn, 4'd0, 1'b0, 8'd0, 16'd0,
                            msn, 32'd0, 32'd0};
            pulses[{1'b0, C_CONN_ERR}] <= 1'b1;
            tr_drop     <= 1'b1;
            tr_class    <= 4'd6;
            // A stale epoch means the reset already reclaimed records and entries.
            if (code != 3'd1) begin
                discard   <= 1'b1;
                rel_slots <= 1'b1;
            end
            for (n = 0; n < 4; n = n + 1)
                rl_rec[n] <= irec[n];
            rl_cnt <= free_list ? ws_isl_cnt : 3'd0;
        end
    endtask

    // the island records that the entry read lists
    task release_read;
        begin
            for (n = 0; n < 4; n = n + 1)
                rl_rec[n] <= irec[n];
            rl_cnt <= ws_isl_cnt;
        end
    endtask

    // item taken from the input register
    task take_item;
        begin
            sq_conn     <= in_conn;
            sq_cmd      <= in_cmd;
            sq_op       <= in_op;
            sq_gen      <= in_gen;
            sq_hit      <= in_hit;
            sq_sel      <= in_sel;
            sq_arg      <= in_arg;
            sq_seq      <= in_seq;
            sq_len      <= in_len;
            sq_src      <= in_src;
            sq_flags    <= in_flags;
            sq_end      <= in_seq + {21'd0, in_len};
            pos         <= in_seq;
            do_write    <= 1'b0;
            status      <= 3'd0;
            pulses      <= 21'd0;
            dup_bytes   <= 11'd0;
            tr_class    <= 4'd0;
            tr_drop     <= 1'b0;
            class_set   <= 1'b0;
            post        <= 1'b0;
            discard     <= 1'b0;
            took_island <= 1'b0;
            scan_after  <= 1'b0;
            first_piece <= 1'b1;
            seg_lost    <= 1'b0;
            defer_fin   <= 1'b0;
            rel_slots   <= 1'b0;
            verdict     <= 1'b0;
            sq_scrub    <= 1'b0;
        end
    endtask

    // Classes 10 to 15 count pieces, so they pulse as each piece is decided, and a
    // segment with two dropped pieces counts two.
    task drop_seg;
        input [3:0] cls;
        begin
            if (cls >= C_RANGE)
                piece_pulse[cls] <= 1'b1;
            else
                pulses[{1'b0, cls}] <= 1'b1;
            tr_drop     <= 1'b1;
            tr_class    <= cls;
        end
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sq_state     <= Q_IDLE;
            wo_valid     <= 1'b0;
            tk_valid     <= 1'b0;
            pool_rd      <= 1'b0;
            pool_wr      <= 1'b0;
            fresh        <= 9'd0;
            fl_wptr      <= 8'd0;
            fl_rptr      <= 8'd0;
            fl_count     <= 9'd0;
            fl_head_ok   <= 1'b0;
            al_en        <= 1'b0;
            fr_en        <= 1'b0;
            rl_cnt       <= 3'd0;
            for (n = 0; n < 4; n = n + 1)
                rl_rec[n] <= 8'd0;
            wb_word      <= 2'd0;
            wr_en        <= 1'b0;
            sq_conn      <= 10'd0;
            sq_cmd       <= 1'b0;
            sq_scrub     <= 1'b0;
            sc_addr      <= 10'd0;
            sq_op        <= 3'd0;
            sq_sel       <= 2'd0;
            sq_gen       <= 8'd0;
            sq_hit       <= 1'b0;
            sq_arg       <= 72'd0;
            sq_seq       <= 32'd0;
            sq_len       <= 11'd0;
            sq_src       <= 12'd0;
            sq_flags     <= 6'd0;
            sq_end       <= 32'd0;
            pos          <= 32'd0;
            do_write     <= 1'b0;
            status       <= 3'd0;
            pulses       <= 21'd0;
            piece_pulse  <= 6'd0;
            dup_bytes    <= 11'd0;
            tr_class     <= 4'd0;
            tr_drop      <= 1'b0;
            class_set    <= 1'b0;
            post         <= 1'b0;
            post_entry   <= 144'd0;
            discard      <= 1'b0;
            took_island  <= 1'b0;
            scan_after   <= 1'b0;
            ws_valid     <= 1'b0;
            ws_epoch     <= 8'd0;
            ws_gen       <= 8'd0;
            ws_err       <= 1'b0;
            ws_ecode     <= 3'd0;
            ws_mk_en     <= 1'b0;
            ws_crc_en    <= 1'b0;
            ws_mk_base   <= 9'd0;
            ws_closed    <= 1'b0;
            ws_fin_isl   <= 1'b0;
            ws_isl_cnt   <= 3'd0;
            ws_rcv       <= 32'd0;
            ws_ctx       <= 223'd0;
            ws_rsvd      <= 44'd0;
            for (n = 0; n < 4; n = n + 1) begin
                il[n]      <= 20'd0;
                ir[n]      <= 20'd0;
                irec[n]    <= 8'd0;
                ilpark[n]  <= 1'b0;
                irknown[n] <= 1'b0;
                ipart[n]   <= 1'b0;
            end
            rule         <= R_EDGE;
            piece_end    <= 32'd0;
            new_rec      <= 8'd0;
            off_pos      <= 32'd0;
            off_end      <= 32'd0;
            cl_in_island <= 1'b0;
            cl_skip_to   <= 20'd0;
            cl_next_isl  <= 2'd0;
            cl_at_right  <= 1'b0;
            cl_right_of  <= 2'd0;
            cl_b_off     <= 32'd0;
            dq_ok        <= 1'b0;
            dq_frame_err <= 1'b0;
            dq_seq_start <= 32'd0;
            dq_seq_end   <= 32'd0;
            dq_ctx       <= 242'd0;
            dq_end_off   <= 20'd0;
            dq_start_off <= 20'd0;
            dq_short     <= 1'b0;
            dq_boundary  <= 1'b0;
            wo_kind      <= 3'd0;
            wo_seq       <= 32'd0;
            wo_len       <= 11'd0;
            wo_src       <= 12'd0;
            wo_mk_phase  <= 9'd0;
            wo_ctx       <= 256'd0;
            wo_tag       <= 8'd0;
            wo_beyond    <= 1'b0;
            wo_fpdu_max  <= 8'd0;
            pool_addr    <= 8'd0;
            tk_op        <= 3'd0;
            tk_seq       <= 32'd0;
            tk_entry     <= 144'd0;
            scan_idx     <= 9'd0;
            scan_chk     <= 2'd0;
            scan_rec0    <= 8'd0;
            scan_rec1    <= 8'd0;
            cl_rknown    <= 1'b0;
            cl_right_rec <= 8'd0;
            cl_right_part <= 1'b0;
            cl_up_left   <= 20'd0;
            cl_up_in     <= 1'b0;
            cl_up_lpark  <= 1'b0;
            cl_up_part   <= 1'b0;
            cl_next_left <= 20'd0;
            cl_next_in   <= 1'b0;
            cl_next_lpark <= 1'b0;
            cl_next_part <= 1'b0;
            first_piece  <= 1'b0;
            seg_lost     <= 1'b0;
            defer_fin    <= 1'b0;
            rel_slots    <= 1'b0;
            lx_ext       <= 1'b0;
            lx_a_off     <= 20'd0;
            lx_park_len  <= 11'd0;
            lx_park_count <= 11'd0;
            lx_refused   <= 1'b0;
            dq_found     <= 1'b0;
            dq_lead      <= 11'd0;
            ldec_room    <= 10'd0;
            ldec_room_marked <= 13'd0;
            dq_fpdu      <= 32'd0;
            err_fpdu     <= 32'd0;
            dq_mkonly    <= 1'b0;
            wo_slot      <= 2'd0;
            wo_part_crc  <= 32'd0;
            wo_part_len  <= 17'd0;
            cl_vpart     <= 50'd0;
            rv_part      <= 50'd0;
            jy_final     <= 1'b0;
            jy_crc       <= 32'd0;
            pool_part    <= 1'b0;
            cb_final     <= 1'b0;
            verdict      <= 1'b0;
            verdict_good <= 1'b0;
            dirty        <= 1'b0;
            dq_frag_crc  <= 32'd0;
            dq_frag_len  <= 17'd0;
            cl_mk        <= 12'd0;
            cl_small     <= 1'b0;
            cl_frag_off  <= 16'd0;
            cl_frag_mk   <= 10'd0;
            edge_hdr_ok  <= 1'b0;
            edge_room    <= 17'd0;
            cl_frag_in   <= 1'b0;
            cl_may_refuse <= 1'b0;
            cl_fin_block <= 1'b0;
            cl_fin_top   <= 1'b0;
            jn_new       <= 1'b0;
            jn_y         <= 2'd0;
            jn_plen      <= 17'd0;
            jn_pcrc      <= 32'd0;
            jn_left      <= 20'd0;
            take_comb    <= 1'b0;
            take_ctx     <= 1'b0;
            iop_kind     <= 3'd0;
            iop_k        <= 2'd0;
            iop_merge    <= 1'b0;
            iop_d        <= 20'd0;
            iop_next     <= 5'd0;
            e_left       <= 20'd0;
            e_right      <= 20'd0;
            e_rec        <= 8'd0;
            e_lpark      <= 1'b0;
            e_rknown     <= 1'b0;
            e_part       <= 1'b0;
            sl_valid     <= 4'd0;
            for (n = 0; n < 4; n = n + 1) begin
                sl_conn[n] <= 10'd0;
                sl_gen[n]  <= 8'd0;
                sl_seq[n]  <= 32'd0;
                sl_len[n]  <= 11'd0;
                sl_count[n] <= 11'd0;
            end
            pk_free_any  <= 1'b0;
            pk_free_idx  <= 2'd0;
            park_room    <= PARK_MAX_BYTES[9:0];
            park_room_marked <= PARK_MARKED_MAX;
            park_defer   <= 7'd0;
            slot_room    <= PARK_MAX_BYTES[9:0];
            defer_cut    <= 7'd0;
            rp_hit       <= 1'b0;
            rp_idx       <= 2'd0;
            rp_len       <= 11'd0;
        end else if (run) begin
            if (srst) begin
                sq_state <= Q_IDLE;
                wo_valid <= 1'b0;
                tk_valid <= 1'b0;
                pool_rd  <= 1'b0;
                pool_wr  <= 1'b0;
                pool_part <= 1'b0;
                fresh      <= 9'd0;
                fl_wptr    <= 8'd0;
                fl_rptr    <= 8'd0;
                fl_count   <= 9'd0;
                fl_head_ok <= 1'b0;
                al_en      <= 1'b0;
                fr_en      <= 1'b0;
                rl_cnt     <= 3'd0;
                wb_word  <= 2'd0;
                wr_en    <= 1'b0;
                dirty    <= 1'b0;
                sl_valid <= 4'd0;
                pk_free_any <= 1'b0;
                rp_hit   <= 1'b0;
                piece_pulse <= 6'd0;
            end else begin
                pool_rd  <= 1'b0;
                pool_wr  <= 1'b0;
                pool_part <= 1'b0;
                wr_en    <= 1'b0;
                fr_en        <= 1'b0;
                al_en        <= 1'b0;
                piece_pulse  <= 6'd0;
                if (al_en && fresh_left)
                    fresh <= fresh + 9'd1;
                if (fl_pop)
                    fl_rptr <= fl_rptr + 8'd1;
                if (fr_en)
                    fl_wptr <= fl_wptr + 8'd1;
                fl_count   <= fl_count + {8'd0, fr_en} - {8'd0, fl_pop};
                fl_head_ok <= (fl_count != 9'd0) && !fl_pop;
                pk_free_any  <= sl_free_any;
                pk_free_idx  <= sl_free_idx;
                park_room    <= room_none ? 10'd0 : room_full;
                park_room_marked <= room_no_marked ? 13'd0 : room_marked;
                if (!defer_hold)
                    park_defer <= 7'd64 - df_free;
                slot_room    <= slots_full ? 10'd0 : PARK_MAX_BYTES[9:0] - lane_sum[9:0];
                defer_cut    <= 7'd64 - slot_room_scaled[22:16];
                rp_hit       <= sl_edge_any;
                rp_idx       <= sl_edge_idx;
                rp_len       <= sl_len[sl_edge_idx];
                edge_hdr_ok  <= edge_hdr_full;
                edge_room    <= edge_len_w - {1'b0, ws_ctx[15:0]};

                // DECODED WORDS INTO THE WORKING COPY
                if (ld[0]) begin
                    ws_valid     <= dec_wide[0];
                    ws_epoch     <= dec_wide[8:1];
                    ws_gen       <= dec_wide[16:9];
                    ws_err       <= dec_wide[17];
                    ws_ecode     <= dec_wide[20:18];
                    ws_mk_en     <= dec_wide[21];
                    ws_crc_en    <= dec_wide[22];
                    ws_mk_base   <= dec_wide[31:23];
                    ws_closed    <= dec_wide[32];
                    ws_fin_isl   <= dec_wide[33];
                    ws_isl_cnt   <= (dec_wide[36:34] > 3'd4) ? 3'd4 : dec_wide[36:34];
                    ws_rcv       <= dec_wide[68:37];
                    ws_ctx[65:0] <= dec_wide[134:69];
                end
                if (ld[3])
                    ws_ctx[200:66] <= dec_wide[269:135];
                if (ld[1]) begin
                    ws_ctx[222:201] <= dec_wide[291:270];
                    for (n = 0; n < 2; n = n + 1) begin
                        il[n]      <= dec_wide[292 + 51*n +: 20];
                        ir[n]      <= dec_wide[312 + 51*n +: 20];
                        irec[n]    <= dec_wide[332 + 51*n +: 8];
                        ilpark[n]  <= dec_wide[340 + 51*n];
                        irknown[n] <= dec_wide[341 + 51*n];
                        ipart[n]   <= dec_wide[342 + 51*n];
                    end
                    il[2][10:0] <= dec_wide[404:394];
                end
                if (ld[2]) begin
                    il[2][19:11] <= dec_wide[413:405];
                    for (n = 2; n < 4; n = n + 1) begin
                        if (n == 3)
                            il[n]  <= dec_wide[292 + 51*n +: 20];
                        ir[n]      <= dec_wide[312 + 51*n +: 20];
                        irec[n]    <= dec_wide[332 + 51*n +: 8];
                        ilpark[n]  <= dec_wide[340 + 51*n];
                        irknown[n] <= dec_wide[341 + 51*n];
                        ipart[n]   <= dec_wide[342 + 51*n];
                    end
                    ws_rsvd <= dec_wide[539:496];
                end

                // A verdict is offered from APPLY and taken while the edge takes the island.
                if (tk_valid && tk_ready && tk_op == TK_VERDICT) begin
                    tk_valid <= 1'b0;
                    verdict  <= 1'b0;
                end

                case (sq_state)

                // ADMISSION
                Q_IDLE: if (rd_go) begin
                    take_item;
                    sq_state <= Q_FRONT;
                end else if (sc_go) begin
                    sq_conn     <= sc_addr;
                    sq_cmd      <= 1'b0;
                    sq_scrub    <= 1'b1;
                    do_write    <= 1'b0;
                    pulses      <= 21'd0;
                    sq_state    <= Q_FRONT;
                end

                Q_FRONT: if (ld[0]) sq_state <= sq_scrub ? Q_SCRUB : Q_ADM;

                // SWEEP DECISION
                // Only the lane named in the entry retires it, and an entry with an
                // uncorrectable word is left to the ECC rule of the next segment.
                Q_SCRUB: if (dec_done) begin
                    if (!ue_any && ws_valid && ws_rsvd[32] == LANE[0] && ws_epoch != epoch &&
                        ws_epoch != 8'hFF) begin
                        ws_epoch <= 8'hFF;
                        do_write <= 1'b1;
                    end
                    sq_state <= Q_WB;
                end

                // ADMISSION
                // Only a segment that word 0 admits leaves before the whole entry is decoded.
                Q_ADM: if (!dec_done) begin
                    if (fast_ok) begin
                        pulses[C_ADMIT] <= 1'b1;
                        do_write <= 1'b1;
                        sq_state <= Q_PIECE;
                    end
                end else begin
                    sq_state    <= Q_WB;

                    if (!sq_cmd) begin
                        pulses[C_ADMIT] <= sq_hit;
                        if (!sq_hit) begin
                            // lookup miss, buffer freed only
                        end else if (ue_any) begin
                            ws_valid   <= 1'b1;
                            ws_epoch   <= epoch;
                            ws_gen     <= sq_gen;
                            ws_err     <= 1'b1;
                            ws_ecode   <= 3'd0;
                            ws_mk_en   <= 1'b0;
                            ws_crc_en  <= 1'b0;
                            ws_mk_base <= 9'd0;
                            ws_closed  <= 1'b0;
                            ws_fin_isl <= 1'b0;
                            ws_isl_cnt <= 3'd0;
                            ws_rcv     <= 32'd0;
                            ws_ctx     <= 223'd0;
                            ws_rsvd    <= {11'd0, LANE[0], 32'd0};
                            do_write   <= 1'b1;
                            post       <= 1'b1;
                            post_entry <= ent_ecc;
                            discard    <= 1'b1;
                            rel_slots  <= 1'b1;
                            drop_seg(C_ECC);
                        end else if (!ws_valid) begin
                            drop_seg(C_NO_STATE);
                        end else if (older) begin
                            drop_seg(C_STALE);
                        end else if (ws_epoch != epoch) begin
                            ws_epoch <= epoch;
                            conn_error(3'd1, 1'b0, sq_conn, sq_seq);
                            pulses[{1'b0, C_EPOCH}] <= 1'b1;
                            pulses[{1'b0, C_CONN_ERR}] <= 1'b0;
                            tr_class <= C_EPOCH;
                        end else if (ws_err) begin
                            // also for a newer lookup entry, because code 4 keeps the state's gen
                            drop_seg(C_CONN_ERR);
                        end else if (ws_gen != sq_gen) begin
                            conn_error(3'd4, 1'b0, sq_conn, sq_seq);
                            release_read;
                            pulses[{1'b0, C_GEN}] <= 1'b1;
                            pulses[{1'b0, C_CONN_ERR}] <= 1'b0;
                            tr_class <= C_GEN;
                        end else if (seg_syn) begin
                            drop_seg(C_SYN);
                        end else if (seg_rst) begin
                            if (rst_take) begin
                                release_read;
                                ws_isl_cnt <= 3'd0;
                                ws_closed  <= 1'b1;
                                ws_rsvd[33] <= 1'b1;
                                do_write   <= 1'b1;
                                discard    <= 1'b1;
                                rel_slots  <= 1'b1;
                                post       <= 1'b1;
                                post_entry <= ent_rst;
                                tr_class   <= 4'd6;
                            end else begin
                                // RST drops have their own pulse and share trace class 7 with SYN
                                pulses[C_RST] <= 1'b1;
                                tr_drop       <= 1'b1;
                                tr_class      <= C_SYN;
                            end
                        end else if (ws_closed && has_new) begin
                            drop_seg(C_CLOSED);
                        end else begin
                            // every word is in the working copy, so CLASS can follow
                            do_write <= 1'b1;
                            off_pos  <= pos - ws_rcv;
                            off_end  <= sq_end - ws_rcv;
                            sq_state <= Q_CLASS;
                        end
                    end else begin
                        pulses[C_COMMAND] <= 1'b1;
                        case (sq_op)
                        OP_CREATE: begin
                            if (ws_valid && !ue_any && (ws_epoch == epoch))
                                release_read;
                            ws_valid   <= 1'b1;
                            ws_epoch   <= epoch;
                            ws_gen     <= sq_gen;
                            ws_err     <= 1'b0;
                            ws_ecode   <= 3'd0;
                            ws_mk_en   <= sq_arg[32];
                            ws_crc_en  <= sq_arg[33];
                            ws_mk_base <= sq_arg[8:0];
                            ws_closed  <= 1'b0;
                            ws_fin_isl <= 1'b0;
                            ws_isl_cnt <= 3'd0;
                            ws_rcv     <= sq_arg[31:0];
                            ws_ctx     <= {10'd0, 32'hFFFFFFFF, 160'd0, 5'd0, 16'd0};
                            ws_rsvd    <= {11'd0, LANE[0], 32'd0};
                            do_write   <= 1'b1;
                            discard    <= ws_valid && !ue_any;
                            rel_slots  <= 1'b1;
                        end
                        OP_MODIFY: begin
                            if (ue_any)
                                status <= 3'd3;
                            else if (!ws_valid)
                                status <= 3'd2;
                            else if (ws_gen != sq_gen)
                                status <= 3'd1;
                            else if (ws_epoch != epoch)
                                status <= 3'd5;
                            else begin
                                ws_mk_en  <= sq_arg[32];
                                ws_crc_en <= sq_arg[33];
                                ws_rsvd   <= {ws_rsvd[43:32], sq_arg[31:0]};
                                do_write  <= 1'b1;
                            end
                        end
                        OP_DESTROY: begin
                            if (ue_any || (ws_valid && ws_gen == sq_gen)) begin
                                ws_valid   <= 1'b0;
                                ws_isl_cnt <= 3'd0;
                                if (ue_any) begin
                                    ws_gen   <= sq_gen;
                                    ws_epoch <= epoch;
                                end
                                do_write   <= 1'b1;
                                discard    <= 1'b1;
                                rel_slots  <= 1'b1;
                                // An entry rewritten after an uncorrectable error lost its list.
                                if (ue_any || (ws_err && ws_ecode == 3'd0 && ws_epoch == epoch))
                                    scan_after <= 1'b1;
                                else if (ws_epoch == epoch)
                                    release_read;
                            end else if (!ws_valid) begin
                                status <= 3'd2;
                            end else begin
                                status <= 3'd1;
                            end
                        end
                        OP_READ: begin
                            status <= ue_any ? 3'd3 : 3'd0;
                        end
                        OP_RBWRITE: begin
                        end
                        default: status <= 3'd4;
                        endcase
                        if (sq_op == OP_DESTROY || sq_op == OP_CREATE)
                            sq_state <= Q_REL;
                    end
                    if (!sq_cmd && sq_hit && !ue_any && ws_valid && !older &&
                        (ws_epoch != epoch || (ws_gen != sq_gen && !ws_err) || (seg_rst && rst_take)))
                        sq_state <= Q_REL;
                    if (!sq_cmd && sq_hit && ue_any)
                        sq_state <= Q_REL;
                end

                // PIECE OFFSETS
                // A segment whose last piece has been applied goes to the messages, or to the
                // write-back when it has none, unless it carries a FIN, which needs the
                // comparisons of CLASS.
                Q_PIECE: begin
                    off_pos  <= pos - ws_rcv;
                    off_end  <= sq_end - ws_rcv;
                    if (class_set && (pos == sq_end) && !sq_flags[0])
                        sq_state <= msg_none ? Q_WB : Q_MSG;
                    else
                        sq_state <= Q_CLASS;
                end

                // ISLAND COMPARISON
                Q_CLASS: begin
                    cl_in_island <= in_island;
                    cl_skip_to   <= skip_to;
                    cl_next_isl  <= next_isl;
                    cl_at_right  <= at_right;
                    cl_right_of  <= right_of;
                    cl_rknown    <= right_known;
                    cl_right_rec <= irec[right_of];
                    cl_right_part <= ipart[right_of];
                    cl_up_left   <= il[up_isl];
                    cl_up_in     <= ({1'b0, right_of} + 3'd1) < ws_isl_cnt;
                    cl_up_lpark  <= ilpark[up_isl];
                    cl_up_part   <= ipart[up_isl];
                    cl_next_left <= next_left;
                    cl_next_in   <= has_next;
                    cl_next_lpark <= ilpark[next_isl];
                    cl_next_part <= ipart[next_isl];
                    cl_b_off     <= b_off;
                    cl_mk        <= gap_mk;
                    cl_small     <= (off_pos[31:17] == 15'd0);
                    cl_fin_block <= fin_block;
                    cl_fin_top   <= fin_at_top;
                    sq_state     <= (off_pos == 32'd0) ? Q_DECIDE : Q_FRAG;
                    // The record of an island that the piece may extend is read here, so its
                    // context is on the pool port at DECIDE. An unused read has no effect.
                    // An edge piece reads island 0's record instead, for the combine that
                    // follows when the edge reaches a fragment island.
                    if (at_right && right_known) begin
                        pool_rd   <= 1'b1;
                        pool_addr <= irec[right_of];
                    end else if (off_pos == 32'd0 && ws_isl_cnt != 3'd0 && ipart[0]) begin
                        pool_rd   <= 1'b1;
                        pool_addr <= irec[0];
                    end
                end

                // EDGE CONTEXT AT THE PIECE
                Q_FRAG: begin
                    cl_frag_off <= ws_ctx[15:0] + gap_data[15:0];
                    cl_frag_mk  <= ws_ctx[222:213] + cl_mk[9:0];
                    cl_frag_in  <= gap_data < {1'b0, edge_room};
                    cl_may_refuse <= !no_marker;
                    sq_state    <= Q_DECIDE;
                end

                // PIECE RULE
                // A word that turned out uncorrectable after a fast admission sends the item
                // back to admission. Nothing has been issued or counted for it yet.
                Q_DECIDE: if (ue_any) begin
                    sq_state <= Q_ADM;
                end else begin
                    first_piece <= 1'b0;
                    if (first_piece && ws_fin_isl && cl_fin_block) begin
                        // bytes after a FIN held in an island
                        drop_seg(C_CLOSED);
                        sq_state <= Q_MSG;
                    end else if (pos_done) begin
                        sq_state <= Q_FIN;
                    end else if (pos_behind) begin
                        // bytes before the edge are duplicates
                        if (end_ahead) begin
                            dup_bytes <= dup_next;
                            pos       <= ws_rcv;
                        end else begin
                            dup_bytes <= dup_next;
                            pos       <= sq_end;
                        end
                        pulses[C_DUPBYTES] <= 1'b1;
                        sq_state <= Q_PIECE;
                    end else if (pos_far) begin
                        drop_seg(C_RANGE);
                        seg_lost <= 1'b1;
                        pos      <= sq_end;
                        sq_state <= Q_PIECE;
                    end else if (cl_in_island) begin
                        if (skip_inside) begin
                            dup_bytes <= dup_next;
                            pos       <= rcv_sum;
                        end else begin
                            dup_bytes <= dup_next;
                            pos       <= sq_end;
                        end
                        pulses[C_DUPBYTES] <= 1'b1;
                        sq_state <= Q_PIECE;
                    end else if (off_pos != 32'd0 && cl_b_off[31:20] != 12'd0) begin
                        // an island may not reach past the 20-bit offsets of the entry
                        drop_seg(C_RANGE);
                        seg_lost <= 1'b1;
                        pos      <= rcv_sum;
                        sq_state <= Q_PIECE;
                    end else begin
                        piece_end   <= rcv_sum;
                        wo_seq      <= pos;
                        wo_len      <= piece_len;
                        wo_src      <= sq_src + seg_off;
                        wo_mk_phase <= pos[8:0] - ws_mk_base;
                        wo_tag      <= wo_tag + 8'd1;
                        wo_fpdu_max <= {1'b0, defer_budget};
                        lx_ext      <= cl_at_right && !cl_rknown;
                        lx_a_off    <= off_pos[19:0];
                        wo_ctx      <= edge_ctx_out;
                        if (!class_set) begin
                            class_set <= 1'b1;
                            tr_class  <= (off_pos == 32'd0) ? 4'd0 :
                                         (cl_at_right && cl_rknown) ? 4'd1 :
                                         frag_hit ? 4'd3 : cl_at_right ? 4'd2 : 4'd4;
                        end
                        if (off_pos == 32'd0) begin
                            rule      <= R_EDGE;
                            wo_kind   <= WO_FRAMED;
                            wo_beyond <= 1'b0;
                            wo_valid  <= 1'b1;
                            sq_state  <= Q_ORDER;
                        end else if (cl_at_right && cl_rknown) begin
                            rule        <= R_EXTEND;
                            wo_kind     <= WO_FRAMED;
                            wo_beyond   <= 1'b1;
                            cl_vpart    <= cl_right_part ? pl_rdata[319:270] : 50'd0;
                            wo_ctx      <= rec_ctx_out;
                            wo_part_crc <= pl_rdata[231:200];
                            wo_part_len <= pl_rdata[260:244];
                            wo_valid    <= 1'b1;
                            sq_state    <= Q_ORDER;
                        end else if ((frag_hit || !(cl_at_right && !cl_rknown) || cl_may_refuse) &&
                                     (ws_isl_cnt == 3'd4 || !free_idx_any)) begin
                            // A piece at the right of a fully parked island needs a record
                            // when its leading part may be refused, because the locate frames
                            // and defers before the parking allowance is known.
                            drop_seg((ws_isl_cnt == 3'd4) ? C_ISL_FULL : C_POOL);
                            seg_lost <= 1'b1;
                            pos      <= rcv_sum;
                            sq_state <= Q_PIECE;
                        end else if (frag_hit) begin
                            // the edge FPDU continues here
                            rule        <= R_FRAG;
                            new_rec     <= free_idx;
                            wo_kind     <= WO_FRAG;
                            wo_beyond   <= 1'b1;
                            wo_valid    <= 1'b1;
                            sq_state    <= Q_ORDER;
                        end else begin
                            // A piece at the right of a fully parked island takes a record
                            // only when its leading part is refused.
                            rule      <= R_LOCATE;
                            new_rec   <= free_idx;
                            wo_kind   <= WO_LOCATE;
                            wo_beyond <= 1'b1;
                            wo_valid  <= 1'b1;
                            sq_state  <= Q_ORDER;
                            // A piece without a whole marker can only be parked, so the
                            // locate's answer (no header, dn_err 6) is taken without the order.
                            if (no_marker) begin
                                wo_valid     <= 1'b0;
                                dq_ok        <= 1'b0;
                                dq_frame_err <= 1'b0;
                                dq_seq_start <= rcv_sum;
                                dq_seq_end   <= rcv_sum;
                                dq_start_off <= cl_b_off[19:0];
                                dq_end_off   <= cl_b_off[19:0];
                                dq_short     <= 1'b0;
                                dq_found     <= 1'b0;
                                dq_lead      <= piece_len;
                                ldec_room    <= park_room;
                                ldec_room_marked <= park_room_marked;
                                dq_mkonly    <= 1'b0;
                                sq_state     <= Q_LDEC;
                            end
                        end
                    end
                end

                // COMBINE ORDER CONTEXT
                // A combine carries the record's context with the register to be extended,
                // and the record's closed part (V_part) when it has one.
                Q_CORD, Q_JORD: begin
                    if (!pool_rd) begin
                        wo_ctx      <= rec_ctx_out;
                        wo_part_crc <= pl_rdata[319] ? pl_rdata[301:270] : pl_rdata[231:200];
                        wo_part_len <= pl_rdata[319] ? pl_rdata[318:302] : pl_rdata[260:244];
                        cb_final    <= pl_rdata[319];
                        jy_final    <= pl_rdata[319];
                        jy_crc      <= pl_rdata[231:200];
                        wo_valid    <= 1'b1;
                        sq_state    <= Q_ORDER;
                        rule        <= (sq_state == Q_CORD) ? R_COMBINE : R_JOIN;
                        wo_kind     <= WO_COMBINE;
                        wo_seq      <= ws_rcv;
                        wo_len      <= 11'd0;
                        wo_beyond   <= (sq_state == Q_JORD);
                        wo_tag      <= wo_tag + 8'd1;
                        if (sq_state == Q_JORD)
                            jn_plen <= jn_plen + (pl_rdata[319] ? pl_rdata[318:302] : pl_rdata[260:244]);
                    end
                end

                Q_ORDER: begin
                    if (wo_ready) begin
                        wo_valid <= 1'b0;
                        sq_state <= Q_WAIT;
                    end
                end

                // DONE
                // The done is registered first, and applied in the next cycle.
                Q_WAIT: if (dn_valid) begin
                    dq_ok        <= dn_ok;
                    dq_frame_err <= dn_frame_err || ((rule == R_REPLAY) && !dn_ok);
                    dq_seq_start <= dn_seq_start;
                    dq_seq_end   <= dn_seq_end;
                    dq_ctx       <= dn_ctx[241:0];
                    dq_frag_crc  <= dn_frag_crc;
                    dq_frag_len  <= dn_frag_len;
                    dq_end_off   <= dn_end_off;
                    dq_start_off <= dn_start_off;
                    dq_short     <= dn_short;
                    dq_boundary  <= dn_boundary;
                    dq_found     <= dn_ok;
                    dq_lead      <= dn_lead;
                    ldec_room    <= ({2'd0, park_room} > dn_cost) ? park_room - dn_cost[9:0] : 10'd0;
                    ldec_room_marked <= ({2'd0, park_room_marked} > dn_cost_marked) ?
                                        park_room_marked - dn_cost_marked[12:0] : 13'd0;
                    dq_fpdu      <= dn_fpdu;
                    err_fpdu     <= (rule == R_LOCATE || dn_pass_err) ? dn_seq_start : wo_fpdu;
                    dq_mkonly    <= ws_mk_en && (dn_mk_gap == 9'd4);
                    sq_state     <= (rule == R_LOCATE) ? Q_LDEC : Q_APPLY;
                end

                // PARKING ALLOWANCE
                // Counted on the leading part that the locate returned, before it is stored.
                Q_LDEC: begin
                    lx_park_len <= ldec_park_len;
                    lx_park_count <= park_count(ws_mk_en, dq_lead);
                    lx_refused  <= (ldec_park_len != 11'd0) && (!pk_free_any || ldec_over);
                    if (!dq_frame_err && ldec_park_len != 11'd0) begin
                        if (!pk_free_any)
                            drop_seg(C_PARK);
                        else if (ldec_over)
                            drop_seg(C_LIMIT);
                    end
                    sq_state <= Q_APPLY;
                end

                Q_APPLY: begin
                    sq_state <= Q_PIECE;
                    iop_next <= Q_PIECE;
                    iop_kind <= I_NOP;
                    if (dq_frame_err) begin
                        conn_error(3'd2, 1'b1, sq_conn, err_fpdu);
                        sq_state <= Q_REL;
                    end else if (rule == R_EDGE || rule == R_REPLAY || rule == R_COMBINE) begin
                        // The edge moves and island offsets follow it. A replay moves island 0's
                        // left with the edge, and a combine ends where it began.
                        // The islands are rebased in the list step, which also gives the slot
                        // search its cycle to see the new edge.
                        ws_rcv   <= dq_seq_end;
                        ws_ctx   <= dq_ctx[222:0];
                        iop_kind <= I_REBASE;
                        iop_d    <= dq_end_off;
                        iop_next <= Q_ADV;
                        if (rule == R_COMBINE) begin
                            // V settles the pending end, and the take loads the record's
                            // context. An open part continues from the combined register.
                            take_comb    <= !cb_final;
                            verdict      <= cb_final && ws_crc_en;
                            verdict_good <= (dq_frag_crc == 32'd0);
                            tk_valid     <= cb_final && ws_crc_en;
                            tk_op        <= TK_VERDICT;
                            sq_state     <= Q_TAKE;
                        end else if (rule == R_REPLAY) begin
                            sl_valid[wo_slot] <= 1'b0;
                            took_island       <= 1'b1;
                            sq_state          <= Q_ISL;
                        end else begin
                            pos <= dq_seq_end;
                            // A segment that ends here with nothing else to do goes straight to
                            // the write, which keeps the same-connection turnaround in budget.
                            // Below an island that the edge does not reach, the rebase is its
                            // only list step.
                            if (ws_isl_cnt != 3'd0) begin
                                sq_state <= Q_ISL;
                                if (seg_over && dq_end_off != il[0])
                                    iop_next <= Q_WB;
                                // CLASS read the fragment island's record
                                if (dq_end_off == il[0] && ipart[0] && irknown[0] && !ilpark[0])
                                    iop_next <= Q_CORD;
                            end else if (seg_over) begin
                                sq_state <= Q_WB;
                            end
                        end
                    end else if (rule == R_EXTEND) begin
                        iop_kind <= I_SETR;
                        iop_k    <= isl_sel;
                        e_right  <= dq_end_off;
                        sq_state <= Q_ISL;
                        // Word 0 was encoded in this cycle and word 1 follows in the list step.
                        if (seg_over && !ext_meets_up) begin
                            iop_next <= Q_WB;
                            wb_word  <= 2'd1;
                        end
                        pos <= dq_short ? piece_end : dq_seq_end;
                        if (dq_short) begin
                            piece_pulse[C_DEFER] <= 1'b1;
                            seg_lost <= 1'b1;
                        end
                        rv_part     <= ext_vpart;
                        pool_wr     <= 1'b1;
                        pool_addr   <= cl_right_rec;
                        // The island now reaches the next one. One that begins with parked
                        // bytes stays separate, a fragment island joins through a combine,
                        // and any other begins at a header.
                        if (ext_meets_up) begin
                            if (cl_right_part && cl_up_part) begin
                                pool_wr  <= 1'b0;
                                jn_new   <= 1'b0;
                                jn_y     <= isl_sel + 2'd1;
                                jn_plen  <= dq_ctx[241:225];
                                jn_pcrc  <= dq_ctx[212:181];
                                sq_state <= Q_JPOOL;
                            end else if (!dq_boundary) begin
                                conn_error(3'd2, 1'b1, sq_conn, dq_fpdu);
                                sq_state <= Q_REL;
                            end else begin
                                iop_kind  <= I_REMOVE;
                                iop_k     <= isl_sel;
                                iop_merge <= 1'b1;
                                iop_d     <= 20'd0;
                                sq_state  <= Q_ISL;
                                // A closed part moves into the upper record, which keeps the
                                // context at its right.
                                if (cl_right_part) begin
                                    pool_part <= 1'b1;
                                    pool_addr <= irec[isl_sel + 2'd1];
                                end
                            end
                        end
                    end else if (rule == R_FRAG) begin
                        // A budget that stops the pass at the CRC field leaves the rest of
                        // the piece to drop_defer_full, as for an extend.
                        pos     <= dq_short ? piece_end : dq_seq_end;
                        rv_part <= dq_ctx[224] ? 50'd0 : dn_vpart;
                        if (dq_short) begin
                            piece_pulse[C_DEFER] <= 1'b1;
                            seg_lost <= 1'b1;
                        end
                        if (dq_seq_end != wo_seq) begin
                            if (frag_meets && cl_next_part) begin
                                // both lie in the edge FPDU: the parts combine and the island joins
                                jn_new   <= 1'b1;
                                jn_y     <= cl_next_isl;
                                jn_plen  <= dq_ctx[241:225];
                                jn_pcrc  <= dq_ctx[212:181];
                                jn_left  <= lx_a_off;
                                sq_state <= Q_JPOOL;
                            end else if (frag_meets && !cl_next_lpark && !dq_boundary) begin
                                conn_error(3'd2, 1'b1, sq_conn, dq_fpdu);
                                sq_state <= Q_REL;
                            end else if (frag_meets && !cl_next_lpark) begin
                                // the part closed and the island above begins at the next header
                                iop_kind <= I_LEFT;
                                iop_k    <= cl_next_isl;
                                e_left   <= lx_a_off;
                                e_lpark  <= 1'b0;
                                e_part    <= 1'b1;
                                pool_wr   <= 1'b1;
                                pool_part <= 1'b1;
                                pool_addr <= irec[cl_next_isl];
                                sq_state  <= Q_ISL;
                            end else begin
                                pool_wr       <= 1'b1;
                                pool_addr     <= new_rec;
                                al_en         <= 1'b1;
                                iop_kind      <= I_INSERT;
                                iop_k         <= cl_next_isl;
                                e_left        <= lx_a_off;
                                e_right       <= dq_end_off;
                                e_rec         <= new_rec;
                                e_lpark       <= 1'b0;
                                e_rknown      <= 1'b1;
                                e_part        <= 1'b1;
                                sq_state      <= Q_ISL;
                                if (seg_over)
                                    iop_next <= Q_WB;
                            end
                        end
                    end else if (rule == R_JOIN) begin
                        // the joined part goes into the upper island's record
                        pool_wr   <= 1'b1;
                        pool_addr <= irec[jn_y];
                        iop_kind  <= jn_new ? I_LEFT : I_REMOVE;
                        iop_k     <= jn_new ? jn_y : jn_y - 2'd1;
                        iop_merge <= 1'b1;
                        iop_d     <= 20'd0;
                        e_left    <= jn_left;
                        e_lpark   <= 1'b0;
                        e_part    <= 1'b1;
                        sq_state  <= Q_ISL;
                        // A closed upper part stays closed, and its record keeps the context
                        // at its right.
                        rv_part   <= jy_final ? {1'b1, jn_plen, dq_frag_crc} : 50'd0;
                        if (jy_final)
                            dq_ctx[212:181] <= jy_crc;
                    end else if (rule == R_LOCATE) begin
                        pos      <= piece_end;
                        rv_part  <= 50'd0;
                        sq_state <= Q_ISL;
                        if (dq_short) begin
                            piece_pulse[C_DEFER] <= 1'b1;
                            seg_lost <= 1'b1;
                        end
                        if (lx_refused)
                            seg_lost <= 1'b1;
                        if (lx_joint_bad) begin
                            conn_error(3'd2, 1'b1, sq_conn, dq_fpdu);
                            sq_state <= Q_REL;
                        end else if (!lx_keeps) begin
                            // nothing of the piece is kept
                        end else if (lx_ext && !lx_refused) begin
                            // parked and framed bytes join the fully parked island, which the
                            // island above merges into unless it begins with parked bytes
                            iop_kind        <= I_SETR;
                            iop_k           <= lx_idx;
                            e_right         <= dq_end_off;
                            irknown[lx_idx] <= dq_found;
                            pool_wr         <= dq_found && !ext_meets;
                            pool_addr       <= cl_right_rec;
                            if (ext_meets) begin
                                iop_kind  <= I_REMOVE;
                                iop_k     <= lx_idx;
                                iop_merge <= 1'b1;
                                iop_d     <= 20'd0;
                            end
                        end else if (new_meets) begin
                            // the island above grows down over the piece
                            iop_kind <= I_LEFT;
                            iop_k    <= cl_next_isl;
                            e_left   <= new_left;
                            e_lpark  <= new_lpark;
                            e_part   <= 1'b0;
                        end else begin
                            pool_wr           <= 1'b1;
                            pool_addr         <= new_rec_sel;
                            al_en             <= 1'b1;
                            iop_kind          <= I_INSERT;
                            iop_k             <= cl_next_isl;
                            e_left            <= new_left;
                            e_right           <= dq_end_off;
                            e_rec             <= new_rec_sel;
                            e_lpark           <= new_lpark;
                            e_rknown          <= dq_found;
                            e_part            <= 1'b0;
                        end
                        // leading part to a slot
                        if (!lx_joint_bad && new_lpark) begin
                            sl_valid[pk_free_idx] <= 1'b1;
                            sl_conn[pk_free_idx]  <= sq_conn;
                            sl_gen[pk_free_idx]   <= ws_gen;
                            sl_seq[pk_free_idx]   <= wo_seq;
                            sl_len[pk_free_idx]   <= lx_park_len;
                            sl_count[pk_free_idx] <= lx_park_count;
                            wo_slot               <= pk_free_idx;
                            iop_next              <= Q_PORD;
                        end
                    end else begin
                        // park done; a slot that could not be filled holds nothing
                        if (!dq_ok)
                            sl_valid[wo_slot] <= 1'b0;
                    end
                end

                // ISLAND LIST
                // Inserts, merges and takes share this one step, which keeps the sources of
                // every island field few. A merge keeps the lower island's left end and the
                // upper one's right end and record, and frees the lower record.
                Q_ISL: begin
                    sq_state <= iop_next;
                    take_ctx <= 1'b0;
                    if (isl_wb)
                        wb_word <= wb_word + 2'd1;
                    if (take_ctx)
                        ws_ctx <= dq_ctx[222:0];
                    for (n = 0; n < 4; n = n + 1) begin
                        il[n]      <= isl_left[20*n +: 20];
                        ir[n]      <= isl_right[20*n +: 20];
                        irec[n]    <= isl_rec[8*n +: 8];
                    end
                    ilpark  <= isl_lpark;
                    irknown <= isl_rknown;
                    ipart   <= isl_part;
                    if (iop_kind == I_INSERT)
                        ws_isl_cnt <= ws_isl_cnt + 3'd1;
                    if (iop_kind == I_REMOVE) begin
                        fr_en      <= 1'b1;
                        pool_addr  <= irec[iop_k];
                        ws_isl_cnt <= ws_isl_cnt - 3'd1;
                    end
                end

                // PARK ORDER
                // The locate left wo_seq, wo_src and wo_mk_phase at the piece's first byte.
                Q_PORD: begin
                    rule     <= R_PARK;
                    wo_kind  <= WO_PARK;
                    wo_len   <= lx_park_len;
                    wo_tag   <= wo_tag + 8'd1;
                    wo_valid <= 1'b1;
                    sq_state <= Q_ORDER;
                end

                // EDGE ADVANCE
                Q_ADV: begin
                    if (edge_at_isl) begin
                        if (took_island && ((ilpark[0] && rp_hit && ir[0] != 20'd0) ||
                                            (irknown[0] && ipart[0]))) begin
                            // The move so far is released before a replay or combine order, so
                            // that no entry at the edge overtakes the entries it releases.
                            sq_state <= Q_EMSG;
                        end else if (ilpark[0] && rp_hit && ir[0] != 20'd0) begin
                            // parked bytes at the edge, replayed in sequence order
                            rule        <= R_REPLAY;
                            wo_kind     <= WO_REPLAY;
                            wo_seq      <= ws_rcv;
                            wo_len      <= rp_len;
                            wo_src      <= 12'd0;
                            wo_slot     <= rp_idx;
                            wo_mk_phase <= ws_rcv[8:0] - ws_mk_base;
                            wo_ctx      <= edge_ctx_out;
                            wo_beyond   <= 1'b0;
                            wo_tag      <= wo_tag + 8'd1;
                            wo_fpdu_max <= {1'b0, df_free};
                            piece_end   <= rcv_sum;
                            wo_valid    <= 1'b1;
                            sq_state    <= Q_ORDER;
                        end else if (!irknown[0]) begin
                            // a fully parked island ends at its right, after its FIN if it holds one
                            sq_state <= Q_TAKE;
                        end else if (ipart[0]) begin
                            // a fragment island: its part is combined with the edge register
                            pool_rd   <= 1'b1;
                            pool_addr <= irec[0];
                            sq_state  <= Q_CORD;
                        end else if (!ctx_boundary) begin
                            conn_error(3'd2, 1'b1, sq_conn, edge_fpdu);
                            sq_state <= Q_REL;
                        end else begin
                            pool_rd   <= 1'b1;
                            pool_addr <= irec[0];
                            sq_state  <= Q_TAKE;
                        end
                    end else if (took_island) begin
                        sq_state <= Q_EMSG;
                    end else begin
                        sq_state <= Q_PIECE;
                    end
                end

                // The edge takes island 0. Its record gives the context at its right, unless
                // the island is fully parked or the combine has already rebuilt it.
                Q_TAKE: begin
                    if (!pool_rd) begin
                        ws_rcv      <= rcv_sum;
                        // The record's context reaches the edge through dq_ctx in the list step,
                        // which keeps the working copy's sources few.
                        if (irknown[0] && !take_comb) begin
                            dq_ctx[222:0] <= pl_rdata[241:19];
                            take_ctx      <= 1'b1;
                        end
                        take_comb   <= 1'b0;
                        took_island <= 1'b1;
                        if (ws_isl_cnt == 3'd1 && ws_fin_isl) begin
                            ws_closed  <= 1'b1;
                            ws_fin_isl <= 1'b0;
                        end
                        iop_kind  <= I_REMOVE;
                        iop_k     <= 2'd0;
                        iop_merge <= 1'b0;
                        iop_d     <= ir[0];
                        iop_next  <= Q_ADV;
                        sq_state  <= Q_ISL;
                    end
                end

                // COMBINE ORDERS
                Q_JPOOL: begin
                    pool_rd   <= 1'b1;
                    pool_addr <= irec[jn_y];
                    sq_state  <= Q_JORD;
                end

                // EDGE RELEASE
                // Sent before the next order, so that entries at the edge never overtake
                // the deferred entries that the move releases.
                // A verdict goes first, so the pending end it settles is released good.
                Q_EMSG: begin
                    if (tk_valid) begin
                        if (tk_ready) begin
                            tk_valid <= 1'b0;
                            if (tk_op == TK_VERDICT) begin
                                verdict <= 1'b0;
                            end else begin
                                took_island <= 1'b0;
                                sq_state    <= edge_at_isl ? Q_ADV : Q_PIECE;
                            end
                        end
                    end else if (verdict) begin
                        tk_valid <= 1'b1;
                        tk_op    <= TK_VERDICT;
                    end else begin
                        tk_valid <= 1'b1;
                        tk_op    <= TK_EDGE;
                        tk_seq   <= ws_rcv;
                    end
                end

                // FIN
                Q_FIN: begin
                    sq_state <= Q_MSG;
                    // The duplicate class goes first, so that a FIN drop below replaces it.
                    if (!class_set && !tr_drop) begin
                        pulses[{1'b0, C_DUP}] <= !sq_flags[0];
                        tr_class      <= 4'd5;
                    end
                    if (sq_flags[0]) begin
                        if (ws_rcv == sq_end) begin
                            // The edge passes the FIN whatever islands lie beyond, and their
                            // offsets follow it. Their parked bytes can never be replayed, so
                            // the slots go back to the lane at once.
                            ws_rcv     <= sq_end + 32'd1;
                            ws_closed  <= 1'b1;
                            post       <= 1'b1;
                            post_entry <= ent_fin;
                            for (n = 0; n < 4; n = n + 1)
                                if (sl_conn[n] == sq_conn)
                                    sl_valid[n] <= 1'b0;
                            if (ws_isl_cnt != 3'd0) begin
                                rule     <= R_EDGE;
                                iop_kind <= I_REBASE;
                                iop_d    <= 20'd1;
                                iop_next <= Q_MSG;
                                sq_state <= Q_ISL;
                            end
                        end else if (!seg_lost && ws_isl_cnt != 3'd0 && cl_fin_top && !ws_fin_isl &&
                                     defer_budget != 7'd0) begin
                            // held by the highest island until the edge passes it
                            iop_kind   <= I_SETR;
                            iop_k      <= top_isl;
                            e_right    <= top_right + 20'd1;
                            iop_next   <= Q_MSG;
                            sq_state   <= Q_ISL;
                            ws_fin_isl <= 1'b1;
                            defer_fin  <= 1'b1;
                        end else if (!seq_before(sq_end, ws_rcv)) begin
                            drop_seg(C_FIN);
                        end
                    end
                end

                // RELEASE LIST
                // One record a cycle, each a pool write and a list entry.
                Q_REL: begin
                    if (rl_cnt != 3'd0) begin
                        fr_en     <= 1'b1;
                        pool_addr <= rl_rec[rl_cnt[1:0] - 2'd1];
                        rl_cnt <= rl_cnt - 3'd1;
                    end else begin
                        if (rel_slots)
                            for (n = 0; n < 4; n = n + 1)
                                if (sl_conn[n] == sq_conn)
                                    sl_valid[n] <= 1'b0;
                        rel_slots <= 1'b0;
                        sq_state  <= Q_MSG;
                    end
                end

                // COMPLETIONS UNIT
                // Discard first, then the edge release, then the entries to post and defer.
                Q_MSG: begin
                    if (tk_valid) begin
                        if (tk_ready) begin
                            tk_valid <= 1'b0;
                            if (tk_op == TK_DISCARD)
                                discard <= 1'b0;
                            else if (tk_op == TK_VERDICT)
                                verdict <= 1'b0;
                            else if (tk_op == TK_EDGE)
                                took_island <= 1'b0;
                            else if (tk_op == TK_DEFER)
                                defer_fin <= 1'b0;
                            else
                                post <= 1'b0;
                        end
                    end else if (discard) begin
                        tk_valid <= 1'b1;
                        tk_op    <= TK_DISCARD;
                        tk_seq   <= ws_rcv;
                    end else if (verdict) begin
                        tk_valid <= 1'b1;
                        tk_op    <= TK_VERDICT;
                    end else if (took_island) begin
                        tk_valid <= 1'b1;
                        tk_op    <= TK_EDGE;
                        tk_seq   <= ws_rcv;
                    end else if (post) begin
                        tk_valid <= 1'b1;
                        tk_op    <= TK_POST;
                        tk_seq   <= ws_rcv;
                        tk_entry <= post_entry;
                    end else if (defer_fin) begin
                        tk_valid <= 1'b1;
                        tk_op    <= TK_DEFER;
                        tk_seq   <= sq_end + 32'd1;
                        tk_entry <= ent_fin;
                    end else if (scan_after) begin
                        scan_idx <= 9'd0;
                        scan_chk <= 2'd0;
                        sq_state <= Q_SCAN;
                    end else begin
                        sq_state <= Q_WB;
                    end
                end

                // POOL SCAN
                // One record read a cycle, checked two cycles later, for an entry without a
                // list. A record that is freed takes the port for its write, and the reads
                // wait that cycle.
                Q_SCAN: begin
                    if (scan_hit) begin
                        fr_en     <= 1'b1;
                        pool_addr <= scan_rec1;
                    end else if (!scan_idx[8]) begin
                        pool_rd   <= 1'b1;
                        pool_addr <= scan_idx[7:0];
                        scan_idx  <= scan_idx + 9'd1;
                    end
                    scan_chk  <= {scan_chk[0], !scan_hit && !scan_idx[8]};
                    scan_rec0 <= scan_idx[7:0];
                    scan_rec1 <= scan_rec0;
                    if (scan_idx[8] && scan_chk == 2'd0)
                        sq_state <= Q_WB;
                end

                // WRITE-BACK
                // The encoder takes one word a cycle, and an item that writes nothing passes
                // in one cycle.
                Q_WB: if (bypass) begin
                    take_item;
                    dirty    <= dirty || do_write;
                    wb_word  <= 2'd0;
                    sq_state <= Q_ADM;
                end else begin
                    wb_word <= wb_word + 2'd1;
                    if (wb_last && sq_scrub)
                        sc_addr <= sc_addr + 10'd1;
                    if (wb_last) begin
                        wr_en    <= do_write || dirty;
                        dirty    <= 1'b0;
                        wb_word  <= 2'd0;
                        sq_state <= Q_IDLE;
                    end
                end

                default: sq_state <= Q_IDLE;
                endcase
            end
        end
    end

    // Write address and data have no reset. After a soft reset they hold the last
    // write, and the enable, which is reset, decides alone whether an edge writes.
    always @(posedge clk) begin
        if (run) begin
            if (wb_load_word) begin
                wr_addr <= sq_conn;
                for (k = 0; k < 4; k = k + 1)
                    if (wb_word == k[1:0])
                        wr_data[144*k +: 144] <= enc_code;
            end
        end
    end

    // ======================================================================
    // WRITE-BACK OUTPUTS
    // ======================================================================

    wire wb_done = (sq_state == Q_WB) && (wb_last || bypass) && !srst;
    wire wb_load = wb_done && !sq_scrub;
    wire sc_load = wb_done && sq_scrub;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hc_done   <= 1'b0;
            sb_free   <= 1'b0;
            rb_valid  <= 1'b0;
            cnt_pulse <= 21'd0;
            tr_valid  <= 1'b0;
            sc_wrap   <= 1'b0;
        end else if (run) begin
            if (srst) begin
                hc_done   <= 1'b0;
                sb_free   <= 1'b0;
                rb_valid  <= 1'b0;
                cnt_pulse <= 21'd0;
                tr_valid  <= 1'b0;
                sc_wrap   <= 1'b0;
            end else begin
                sc_wrap   <= sc_load && (sq_conn == 10'h3FF);
                hc_done   <= (wb_load && sq_cmd) || fence_go;
                sb_free   <= wb_load && !sq_cmd;
                rb_valid  <= wb_load && sq_cmd && (sq_op == OP_RBWRITE);
                cnt_pulse <= (wb_load ? (pulses | ({20'd0, |ent_corr} << C_CORR)) : 21'd0) | {2'b0, fence_go, 18'd0} |
                             {5'd0, piece_pulse, 10'd0};
                tr_valid  <= wb_load;
            end
        end
    end

    wire [2:0]  tr_event = sq_cmd ? 3'd4 : tr_drop ? 3'd3 : 3'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] sb_words = {8'd0, sq_src[2:0]} + sq_len + 11'd7;   // rounded up to words
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  sb_count = (sq_len == 11'd0) ? 8'd0 : sb_words[10:3];   // an empty segment holds no word

    always @(posedge clk) begin
        if (run) begin
            if (wb_load || fence_go) begin
                hc_status     <= fence_go ? 3'd0 : status;
                hc_ecc        <= {ent_ue, ent_corr};
                sb_free_words <= {1'b0, sb_count};
                rb_addr       <= {sq_conn, sq_sel[0]};
                rb_data       <= sq_arg;
                cnt_dup_bytes <= dup_bytes;
                tr_record     <= {LANE[0], tr_event, sq_conn, tr_class, sq_seq, sq_len, ws_rcv,
                                  ws_isl_cnt, ws_err, ws_ecode, status, ws_gen, 17'd0};
            end
            if ((|ld) && sq_cmd && (sq_op == OP_READ) && (dec_word == sq_sel))
                hc_rdata <= dec_data;
        end
    end

endmodule
