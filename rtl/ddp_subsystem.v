// iWARP receive subsystem: two lanes, the shared tables, completions, registers and trace.
module ddp_subsystem (
    // CORE DOMAIN
    input              clk,
    input              rst_n,
    input              srst,
    input              test_en,

    // USB DOMAIN
    input              usb_clk,
    input              usb_rst_n,
    input              usb_srst,

    // SDRAM DOMAIN
    input              sd_clk,
    input              sd_rst_n,
    input              sd_srst,

    // LANE WORDS, lane 1 in the upper half
    input      [1:0]   lw_valid,
    output     [1:0]   lw_ready,
    input      [127:0] lw_data,
    input      [15:0]  lw_keep,
    input      [1:0]   lw_first,
    input      [1:0]   lw_last,
    input      [21:0]  lw_len,
    input      [31:0]  lw_sum,
    input      [31:0]  lw_time,

    // REGISTER BUS, USB DOMAIN
    input              u_start,
    input              u_space,
    input              u_write,
    input      [15:0]  u_addr,
    input      [31:0]  u_wdata,
    output             u_done,
    output     [1:0]   u_status,
    output     [31:0]  u_rdata,

    // COMPLETION DRAIN, USB DOMAIN
    input              u_flush,
    input      [9:0]   u_mark,
    output             u_flushing,
    output             u_entry_valid,
    output     [143:0] u_entry,
    input              u_entry_take,

    // TRACE READOUT, USB DOMAIN
    output             u_tr_running,
    output     [12:0]  u_tr_held,
    input              u_tr_rd_en,
    input      [11:0]  u_tr_rd_index,
    output     [143:0] u_tr_rd_data,

    // WRITE QUEUES, SDRAM DOMAIN, lane 1 in the upper half
    output     [1:0]   wq_beat_valid,
    output     [19:0]  wq_beat_entry,
    output     [1:0]   wq_burst_valid,
    output     [29:0]  wq_burst_start,
    output     [63:0]  wq_data,
    output     [7:0]   wq_be,
    input      [1:0]   wq_take,
    input      [1:0]   wq_take_last,

    // SHELL STATUS AND CONTROL, CORE DOMAIN
    output             soft_req_core,
    output             soft_req_usb,
    output             soft_req_sdram,
    output             soft_req_tx,
    output     [1:0]   soft_req_rx,
    output     [1:0]   phy_reset,
    input              lock_core,
    input              lock_mem,
    input      [1:0]   rx_lost,
    input              sdram_ready,
    output     [15:0]  time_now,
    input      [31:0]  rx_bad,
    input      [31:0]  rx_no_fit,
    input      [31:0]  rx_abort,

    // PHY MANAGEMENT, CORE DOMAIN, PHY 1 in the upper half
    output     [1:0]   mdio_start,
    output     [53:0]  mdio_cmd,           // write data 15:0, register 20:16, PHY 25:21, read 26
    input      [1:0]   mdio_busy,
    input      [31:0]  mdio_rdata
);

    genvar l;

    // ================================================================
    // CONTROL FROM THE REGISTER BLOCK
    // ================================================================

    wire [1:0] port_enable;
    wire [1:0] fence_req;
    wire [1:0] fence_busy;

    // ================================================================
    // PARSERS
    // ================================================================

    wire [1:0]   sd_valid;
    wire [1:0]   sd_ready;
    wire [345:0] sd_desc;
    wire [1:0]   sb_re;
    wire [17:0]  sb_raddr;
    wire [143:0] sb_rdata;
    wire [17:0]  sb_wptr;
    wire [17:0]  sb_fptr;
    wire [1:0]   sb_free;
    wire [17:0]  sb_free_words;
    wire [15:0]  parser_cnt;

    generate
        for (l = 0; l < 2; l = l + 1) begin : g_parser
            wire parser_ready;

            // A disabled port gates both sides of the handshake, so the bridge keeps its
            // words and the frame FIFO holds whole frames until the port is enabled again.
            assign lw_ready[l] = parser_ready && port_enable[l];

            seg_parser u_parser (
                .clk           (clk),
                .rst_n         (rst_n),
                .srst          (srst),
                .lw_valid      (lw_valid[l] && port_enable[l]),
                .lw_ready      (parser_ready),
                .lw_data       (lw_data[64*l +: 64]),
                .lw_keep       (lw_keep[8*l +: 8]),
                .lw_first      (lw_first[l]),
                .lw_last       (lw_last[l]),
                .lw_len        (lw_len[11*l +: 11]),
                .lw_sum        (lw_sum[16*l +: 16]),
                .lw_time       (lw_time[16*l +: 16]),
                .sd_valid      (sd_valid[l]),
                .sd_ready      (sd_ready[l]),
                .sd_desc       (sd_desc[173*l +: 173]),
                .sb_re         (sb_re[l]),
                .sb_raddr      (sb_raddr[9*l +: 9]),
                .sb_rdata      (sb_rdata[72*l +: 72]),
                .sb_wptr       (sb_wptr[9*l +: 9]),
                .sb_fptr       (sb_fptr[9*l +: 9]),
                .sb_free       (sb_free[l]),
                .sb_free_words (sb_free_words[9*l +: 9]),
                .cnt_pulse     (parser_cnt[8*l +: 8])
            );
        end
    endgenerate

    // ================================================================
    // CONNECTION LOOKUP
    // ================================================================

    wire [1:0]   lk_valid;
    wire [1:0]   lk_ready;
    wire [345:0] lk_desc;
    wire [1:0]   lk_hit;
    wire [19:0]  lk_conn;
    wire [15:0]  lk_gen;
    wire [1:0]   lookup_miss;

    wire         hl_valid;
    wire         hl_ready;
    wire [1:0]   hl_op;
    wire [9:0]   hl_conn;
    wire [107:0] hl_wdata;
    wire         hl_done;
    wire [2:0]   hl_status;
    wire [107:0] hl_rdata;
    wire [9:0]   hl_bucket1;
    wire [9:0]   hl_bucket2;
    wire [1:0]   hl_where;

    conn_lookup u_lookup (
        .clk        (clk),
        .rst_n      (rst_n),
        .srst       (srst),
        .lane_srst  (2'b00),
        .sd0_valid  (sd_valid[0]),
        .sd0_ready  (sd_ready[0]),
        .sd0_desc   (sd_desc[172:0]),
        .sd1_valid  (sd_valid[1]),
        .sd1_ready  (sd_ready[1]),
        .sd1_desc   (sd_desc[345:173]),
        .lk0_valid  (lk_valid[0]),
        .lk0_ready  (lk_ready[0]),
        .lk0_desc   (lk_desc[172:0]),
        .lk0_hit    (lk_hit[0]),
        .lk0_conn   (lk_conn[9:0]),
        .lk0_gen    (lk_gen[7:0]),
        .lk1_valid  (lk_valid[1]),
        .lk1_ready  (lk_ready[1]),
        .lk1_desc   (lk_desc[345:173]),
        .lk1_hit    (lk_hit[1]),
        .lk1_conn   (lk_conn[19:10]),
        .lk1_gen    (lk_gen[15:8]),
        .hc_valid   (hl_valid),
        .hc_ready   (hl_ready),
        .hc_op      (hl_op),
        .hc_conn    (hl_conn),
        .hc_wdata   (hl_wdata),
        .hc_done    (hl_done),
        .hc_status  (hl_status),
        .hc_rdata   (hl_rdata),
        .hc_bucket1 (hl_bucket1),
        .hc_bucket2 (hl_bucket2),
        .hc_where   (hl_where),
        .miss_pulse (lookup_miss)
    );

    // ================================================================
    // REASSEMBLY TRACKER, BOTH LANES
    // ================================================================

    // descriptor fields of each lane
    wire [63:0] td_seq;
    wire [21:0] td_pay_len;
    wire [17:0] td_buf_addr;
    wire [5:0]  td_buf_off;
    wire [11:0] td_flags;

    generate
        for (l = 0; l < 2; l = l + 1) begin : g_desc
            /* verilator lint_off UNUSEDSIGNAL */ // the tuple and time stay in the lookup
            wire [172:0] desc = lk_desc[173*l +: 173];
            /* verilator lint_on UNUSEDSIGNAL */
            assign td_seq[32*l +: 32]     = desc[76:45];
            assign td_pay_len[11*l +: 11] = desc[44:34];
            assign td_buf_addr[9*l +: 9]  = desc[33:25];
            assign td_buf_off[3*l +: 3]   = desc[24:22];
            assign td_flags[6*l +: 6]     = desc[21:16];
        end
    endgenerate

    wire [1:0]   tc_valid;
    wire [1:0]   tc_ready;
    wire [9:0]   tc_conn;
    /* verilator lint_off UNUSEDSIGNAL */ // op bit 3 only selects the result; the window holds 82 bits
    wire [3:0]   tc_op;
    wire [255:0] tc_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]   tc_done;
    wire [5:0]   hc_status;
    wire [269:0] hc_rdata;
    wire [15:0]  hc_ecc;

    wire [1:0]   wo_valid;
    wire [1:0]   wo_ready;
    wire [5:0]   wo_kind;
    wire [19:0]  wo_conn;
    wire [15:0]  wo_gen;
    wire [63:0]  wo_seq;
    wire [21:0]  wo_len;
    wire [23:0]  wo_src;
    wire [17:0]  wo_mk_phase;
    wire [1:0]   wo_mk_en;
    wire [1:0]   wo_crc_en;
    wire [511:0] wo_ctx;
    wire [3:0]   wo_slot;
    wire [15:0]  wo_tag;
    wire [1:0]   wo_beyond;
    wire [63:0]  wo_part_crc;
    wire [33:0]  wo_part_len;
    wire [15:0]  wo_fpdu_max;

    wire [1:0]   dn_valid;
    wire [1:0]   dn_ready;
    wire [1:0]   dn_ok;
    wire [5:0]   dn_err;
    wire [63:0]  dn_seq_start;
    wire [63:0]  dn_seq_end;
    wire [511:0] dn_ctx;
    wire [63:0]  dn_frag_crc;
    wire [33:0]  dn_frag_len;
    wire [15:0]  dn_fpdus;

    wire [1:0]   tk_valid;
    wire [1:0]   tk_ready;
    wire [5:0]   tk_op;
    wire [1:0]   trk_tk_valid;
    wire [1:0]   trk_tk_ready;
    wire [5:0]   trk_tk_op;
    wire [1:0]   trk_hc_valid;
    wire [1:0]   trk_hc_ready;
    wire [5:0]   trk_hc_op;
    wire [1:0]   trk_hc_done;
    wire [19:0]  tk_conn;
    wire [15:0]  tk_gen;
    wire [63:0]  tk_seq;
    wire [1:0]   tk_good;
    wire [287:0] tk_entry;
    wire [13:0]  df_free;

    wire [1:0]   rb_valid;
    wire [21:0]  rb_addr;
    wire [143:0] rb_data;

    wire [41:0]  tracker_cnt;
    wire [21:0]  tracker_dup_bytes;
    wire [1:0]   tr_valid;
    /* verilator lint_off UNUSEDSIGNAL */ // bit 127 of each record is the lane, which the trace adds
    wire [255:0] tr_record;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         epoch_hold;

    // FENCE
    // A write of the FENCE register sends a fence command through the lane's tracker,
    // in order with its segments, and once the tracker has drained it sends the fence
    // message to the completion poster, which is busy until every entry and write
    // before it is acknowledged. The sequencer stays busy until the poster's busy flag
    // has risen and fallen for its own message, and a request that arrives meanwhile
    // waits in pending, so the register never reads done for a fence that has not run.
    // The host's table commands wait while the fence passes the tracker, and the
    // tracker's done for the fence is not passed to the command registers.
    localparam [2:0] OP_FENCE = 3'd5;
    localparam [2:0] F_IDLE   = 3'd0;
    localparam [2:0] F_CMD    = 3'd1;
    localparam [2:0] F_DRAIN  = 3'd2;
    localparam [2:0] F_POST   = 3'd3;
    localparam [2:0] F_TAKEN  = 3'd4;
    localparam [2:0] F_BUSY   = 3'd5;

    wire [1:0] fence_host_busy;

    generate
        for (l = 0; l < 2; l = l + 1) begin : g_fence
            reg  [2:0] state;
            reg        pending;
            reg        cmd_out;             // a host command is in the tracker
            wire       inject    = (state == F_POST) && !trk_tk_valid[l];
            wire       host_turn = (state == F_IDLE || state == F_TAKEN || state == F_BUSY) &&
                                   !pending && !fence_req[l];

            // The tracker takes a new item while the previous one runs, so a host
            // command's done can arrive while the fence command waits in F_DRAIN.
            wire       fence_done = trk_hc_done[l] && !cmd_out && (state == F_DRAIN);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state   <= F_IDLE;
                    pending <= 1'b0;
                    cmd_out <= 1'b0;
                end else if (srst) begin
                    state   <= F_IDLE;
                    pending <= 1'b0;
                    cmd_out <= 1'b0;
                end else begin
                    if (tc_valid[l] && tc_ready[l])
                        cmd_out <= 1'b1;
                    else if (trk_hc_done[l] && cmd_out)
                        cmd_out <= 1'b0;

                    if (fence_req[l])
                        pending <= 1'b1;

                    case (state)
                        F_IDLE:  if (pending || fence_req[l]) begin
                                     state   <= F_CMD;
                                     pending <= 1'b0;
                                 end
                        F_CMD:   if (trk_hc_ready[l])
                                     state <= F_DRAIN;
                        F_DRAIN: if (fence_done)
                                     state <= F_POST;
                        F_POST:  if (inject && tk_ready[l])
                                     state <= F_TAKEN;
                        F_TAKEN: if (fence_busy[l])
                                     state <= F_BUSY;
                        default: if (!fence_busy[l])
                                     state <= F_IDLE;
                    endcase
                end
            end

            assign fence_host_busy[l]     = pending || (state != F_IDLE);

            assign trk_hc_valid[l]        = (state == F_CMD) || (host_turn && tc_valid[l]);
            assign trk_hc_op[3*l +: 3]    = (state == F_CMD) ? OP_FENCE : tc_op[2:0];
            assign tc_ready[l]            = host_turn && trk_hc_ready[l];
            assign tc_done[l]             = trk_hc_done[l] && !fence_done;

            assign tk_valid[l]            = trk_tk_valid[l] || inject;
            assign tk_op[3*l +: 3]        = inject ? OP_FENCE : trk_tk_op[3*l +: 3];
            assign trk_tk_ready[l]        = tk_ready[l] && !inject;
        end
    endgenerate

    // Host command window: bits 71:0 the argument, bits 79:72 the generation, bits
    // 81:80 the word or QN select.
    reasm_tracker u_tracker (
        .clk           (clk),
        .rst_n         (rst_n),
        .srst          (srst),
        .lane_en       (port_enable),
        .test_en       (test_en),
        .epoch         (),
        .epoch_hold    (epoch_hold),
        .sd_valid      (lk_valid),
        .sd_ready      (lk_ready),
        .sd_seq        (td_seq),
        .sd_pay_len    (td_pay_len),
        .sd_buf_addr   (td_buf_addr),
        .sd_buf_off    (td_buf_off),
        .sd_flags      (td_flags),
        .sd_hit        (lk_hit),
        .sd_conn       (lk_conn),
        .sd_gen        (lk_gen),
        .hc_valid      (trk_hc_valid),
        .hc_ready      (trk_hc_ready),
        .hc_op         ({trk_hc_op[5:3], trk_hc_op[2:0]}),
        .hc_conn       ({tc_conn, tc_conn}),
        .hc_gen        ({tc_data[79:72], tc_data[79:72]}),
        .hc_sel        ({tc_data[81:80], tc_data[81:80]}),
        .hc_arg        ({tc_data[71:0], tc_data[71:0]}),
        .hc_done       (trk_hc_done),
        .hc_status     (hc_status),
        .hc_rdata      (hc_rdata),
        .hc_ecc        (hc_ecc),
        .wo_valid      (wo_valid),
        .wo_ready      (wo_ready),
        .wo_kind       (wo_kind),
        .wo_conn       (wo_conn),
        .wo_gen        (wo_gen),
        .wo_seq        (wo_seq),
        .wo_len        (wo_len),
        .wo_src        (wo_src),
        .wo_mk_phase   (wo_mk_phase),
        .wo_mk_en      (wo_mk_en),
        .wo_crc_en     (wo_crc_en),
        .wo_ctx        (wo_ctx),
        .wo_slot       (wo_slot),
        .wo_tag        (wo_tag),
        .wo_beyond     (wo_beyond),
        .wo_part_crc   (wo_part_crc),
        .wo_part_len   (wo_part_len),
        .wo_fpdu_max   (wo_fpdu_max),
        .dn_valid      (dn_valid),
        .dn_ready      (dn_ready),
        .dn_ok         (dn_ok),
        .dn_err        (dn_err),
        .dn_seq_start  (dn_seq_start),
        .dn_seq_end    (dn_seq_end),
        .dn_ctx        (dn_ctx),
        .dn_frag_crc   (dn_frag_crc),
        .dn_frag_len   (dn_frag_len),
        .dn_fpdus      (dn_fpdus),
        .tk_valid      (trk_tk_valid),
        .tk_ready      (trk_tk_ready),
        .tk_op         (trk_tk_op),
        .tk_conn       (tk_conn),
        .tk_gen        (tk_gen),
        .tk_seq        (tk_seq),
        .tk_good       (tk_good),
        .tk_entry      (tk_entry),
        .df_free       (df_free),
        .sb_free       (sb_free),
        .sb_free_words (sb_free_words),
        .rb_valid      (rb_valid),
        .rb_addr       (rb_addr),
        .rb_data       (rb_data),
        .cnt_pulse     (tracker_cnt),
        .cnt_dup_bytes (tracker_dup_bytes),
        .tr_valid      (tr_valid),
        .tr_record     (tr_record)
    );

    // ================================================================
    // MPA UNITS, PLACEMENT AND COMPLETION POSTING PER LANE
    // ================================================================

    wire [1:0]   k_en;
    wire [9:0]   k_addr;
    wire [63:0]  k_data;

    wire [1:0]   rq_req;
    wire [21:0]  rq_addr;
    wire [1:0]   rq_grant;
    wire [143:0] rq_rdata;

    wire         st_we;
    wire [9:0]   st_index;
    wire [143:0] st_wdata;
    wire [1:0]   rb_host_we;
    wire [10:0]  rb_host_addr;
    wire [71:0]  rb_host_wdata;

    wire [1:0]   wr_valid;
    wire [1:0]   wr_ready;
    wire [47:0]  wr_addr;
    wire [63:0]  wr_data;
    wire [7:0]   wr_be;
    wire [1:0]   wr_last;
    wire [19:0]  wr_ack;

    wire [1:0]   cq_valid;
    wire [1:0]   cq_ready;
    wire [287:0] cq_entry;

    wire [31:0]  fault_lost;
    wire [31:0]  defer_lost;

    generate
        for (l = 0; l < 2; l = l + 1) begin : g_lane
            // MPA to placement
            wire        pe_valid;
            wire        pe_ready;
            wire        pe_beat;
            wire [1:0]  pe_kind;
            wire [9:0]  pe_conn;
            wire [7:0]  pe_gen;
            wire [3:0]  pe_opcode;
            wire [31:0] pe_stag;
            wire [63:0] pe_to;
            wire [31:0] pe_qn;
            wire [31:0] pe_msn;
            wire [31:0] pe_mo;
            wire [15:0] pe_len;
            wire        pe_last;
            wire [31:0] pe_end_seq;
            wire [31:0] pe_fpdu_seq;
            wire        pe_crc_ok;
            wire        pe_crc_pend;
            wire        pe_beyond;
            wire [63:0] pb_data;
            wire [3:0]  pb_count;
            wire        pb_last;
            wire [9:0]  pl_wtag;
            wire        pl_idle;

            // placement to completions
            wire        fe_valid;
            wire        fe_ready;
            wire [9:0]  fe_conn;
            wire [7:0]  fe_gen;
            wire [3:0]  fe_opcode;
            wire        fe_last;
            wire        fe_tagged;
            wire        fe_term;
            wire [31:0] fe_stag;
            wire [7:0]  fe_qn;
            wire [31:0] fe_msn;
            wire [31:0] fe_mo;
            wire [15:0] fe_len;
            wire [31:0] fe_end_seq;
            wire [31:0] fe_fpdu_seq;
            wire        fe_crc_ok;
            wire        fe_crc_pend;
            wire        fe_beyond;
            wire [3:0]  fe_fault;
            wire        fl_req;
            wire        fl_ack;
            wire [9:0]  fl_wtag;
            wire        pg_valid;
            wire [9:0]  pg_conn;

            mpa_unit u_mpa (
                .clk          (clk),
                .rst_n        (rst_n),
                .srst         (srst),
                .wo_valid     (wo_valid[l]),
                .wo_ready     (wo_ready[l]),
                .wo_kind      (wo_kind[3*l +: 3]),
                .wo_conn      (wo_conn[10*l +: 10]),
                .wo_gen       (wo_gen[8*l +: 8]),
                .wo_seq       (wo_seq[32*l +: 32]),
                .wo_len       (wo_len[11*l +: 11]),
                .wo_src       (wo_src[12*l +: 12]),
                .wo_mk_phase  (wo_mk_phase[9*l +: 9]),
                .wo_mk_en     (wo_mk_en[l]),
                .wo_crc_en    (wo_crc_en[l]),
                .wo_ctx       (wo_ctx[256*l +: 256]),
                .wo_slot      (wo_slot[2*l +: 2]),
                .wo_tag       (wo_tag[8*l +: 8]),
                .wo_beyond    (wo_beyond[l]),
                .wo_part_crc  (wo_part_crc[32*l +: 32]),
                .wo_part_len  (wo_part_len[17*l +: 17]),
                .wo_fpdu_max  (wo_fpdu_max[8*l +: 8]),
                .dn_valid     (dn_valid[l]),
                .dn_ready     (dn_ready[l]),
                .dn_tag       (),
                .dn_ok        (dn_ok[l]),
                .dn_err       (dn_err[3*l +: 3]),
                .dn_seq_start (dn_seq_start[32*l +: 32]),
                .dn_seq_end   (dn_seq_end[32*l +: 32]),
                .dn_ctx       (dn_ctx[256*l +: 256]),
                .dn_frag_crc  (dn_frag_crc[32*l +: 32]),
                .dn_frag_len  (dn_frag_len[17*l +: 17]),
                .dn_fpdus     (dn_fpdus[8*l +: 8]),
                .dn_last_wtag (),
                .pe_valid     (pe_valid),
                .pe_ready     (pe_ready),
                .pe_beat      (pe_beat),
                .pe_kind      (pe_kind),
                .pe_conn      (pe_conn),
                .pe_gen       (pe_gen),
                .pe_opcode    (pe_opcode),
                .pe_stag      (pe_stag),
                .pe_to        (pe_to),
                .pe_qn        (pe_qn),
                .pe_msn       (pe_msn),
                .pe_mo        (pe_mo),
                .pe_len       (pe_len),
                .pe_last      (pe_last),
                .pe_end_seq   (pe_end_seq),
                .pe_fpdu_seq  (pe_fpdu_seq),
                .pe_crc_ok    (pe_crc_ok),
                .pe_crc_pend  (pe_crc_pend),
                .pe_beyond    (pe_beyond),
                .pb_data      (pb_data),
                .pb_count     (pb_count),
                .pb_last      (pb_last),
                .pl_wtag      (pl_wtag),
                .pl_idle      (pl_idle),
                .sb_re        (sb_re[l]),
                .sb_raddr     (sb_raddr[9*l +: 9]),
                .sb_rdata     (sb_rdata[72*l +: 72]),
                .sb_wptr      (sb_wptr[9*l +: 9]),
                .sb_fptr      (sb_fptr[9*l +: 9]),
                .k_en         (k_en[l]),
                .k_addr       (k_addr[5*l +: 5]),
                .k_data       (k_data[32*l +: 32])
            );

            ddp_place u_place (
                .clk         (clk),
                .rst_n       (rst_n),
                .srst        (srst),
                .pe_valid    (pe_valid),
                .pe_ready    (pe_ready),
                .pe_beat     (pe_beat),
                .pe_kind     (pe_kind),
                .pe_conn     (pe_conn),
                .pe_gen      (pe_gen),
                .pe_opcode   (pe_opcode),
                .pe_stag     (pe_stag),
                .pe_to       (pe_to),
                .pe_qn       (pe_qn),
                .pe_msn      (pe_msn),
                .pe_mo       (pe_mo),
                .pe_len      (pe_len),
                .pe_last     (pe_last),
                .pe_end_seq  (pe_end_seq),
                .pe_fpdu_seq (pe_fpdu_seq),
                .pe_crc_ok   (pe_crc_ok),
                .pe_crc_pend (pe_crc_pend),
                .pe_beyond   (pe_beyond),
                .pb_data     (pb_data),
                .pb_count    (pb_count),
                .pb_last     (pb_last),
                .pl_wtag     (pl_wtag),
                .pl_idle     (pl_idle),
                .st_we       (st_we),
                .st_index    (st_index),
                .st_wdata    (st_wdata),
                .rq_req      (rq_req[l]),
                .rq_addr     (rq_addr[11*l +: 11]),
                .rq_grant    (rq_grant[l]),
                .rq_rdata    (rq_rdata[72*l +: 72]),
                .fe_valid    (fe_valid),
                .fe_ready    (fe_ready),
                .fe_conn     (fe_conn),
                .fe_gen      (fe_gen),
                .fe_opcode   (fe_opcode),
                .fe_last     (fe_last),
                .fe_tagged   (fe_tagged),
                .fe_term     (fe_term),
                .fe_stag     (fe_stag),
                .fe_qn       (fe_qn),
                .fe_msn      (fe_msn),
                .fe_mo       (fe_mo),
                .fe_len      (fe_len),
                .fe_end_seq  (fe_end_seq),
                .fe_fpdu_seq (fe_fpdu_seq),
                .fe_crc_ok   (fe_crc_ok),
                .fe_crc_pend (fe_crc_pend),
                .fe_beyond   (fe_beyond),
                .fe_fault    (fe_fault),
                .fl_req      (fl_req),
                .fl_ack      (fl_ack),
                .fl_wtag     (fl_wtag),
                .pg_valid    (pg_valid),
                .pg_conn     (pg_conn),
                .wr_valid    (wr_valid[l]),
                .wr_ready    (wr_ready[l]),
                .wr_addr     (wr_addr[24*l +: 24]),
                .wr_data     (wr_data[32*l +: 32]),
                .wr_be       (wr_be[4*l +: 4]),
                .wr_last     (wr_last[l]),
                .wr_ack      (wr_ack[10*l +: 10]),
                .fault_lost  (fault_lost[16*l +: 16])
            );

            // HANDSHAKE SLICES INTO THE COMPLETION POSTER
            // The poster's ready depends on the offered event, and placement and the
            // tracker sit apart on the die, so both inputs enter through a register slice.
            wire         s_fe_valid;
            wire         s_fe_ready;
            wire [9:0]   s_fe_conn;
            wire [7:0]   s_fe_gen;
            wire [3:0]   s_fe_opcode;
            wire         s_fe_last;
            wire         s_fe_tagged;
            wire         s_fe_term;
            wire [31:0]  s_fe_stag;
            wire [7:0]   s_fe_qn;
            wire [31:0]  s_fe_msn;
            wire [31:0]  s_fe_mo;
            wire [15:0]  s_fe_len;
            wire [31:0]  s_fe_end_seq;
            wire [31:0]  s_fe_fpdu_seq;
            wire         s_fe_crc_ok;
            wire         s_fe_crc_pend;
            wire         s_fe_beyond;
            wire [3:0]   s_fe_fault;

            reg_slice #(
                .W (216)
            ) u_fe_slice (
                .clk       (clk),
                .srst      (srst),
                .in_valid  (fe_valid),
                .in_ready  (fe_ready),
                .in_data   ({fe_conn, fe_gen, fe_opcode, fe_last, fe_tagged, fe_term, fe_stag,
                             fe_qn, fe_msn, fe_mo, fe_len, fe_end_seq, fe_fpdu_seq, fe_crc_ok,
                             fe_crc_pend, fe_beyond, fe_fault}),
                .out_valid (s_fe_valid),
                .out_ready (s_fe_ready),
                .out_data  ({s_fe_conn, s_fe_gen, s_fe_opcode, s_fe_last, s_fe_tagged, s_fe_term,
                             s_fe_stag, s_fe_qn, s_fe_msn, s_fe_mo, s_fe_len, s_fe_end_seq,
                             s_fe_fpdu_seq, s_fe_crc_ok, s_fe_crc_pend, s_fe_beyond, s_fe_fault})
            );

            wire         s_tk_valid;
            wire         s_tk_ready;
            wire [2:0]   s_tk_op;
            wire [9:0]   s_tk_conn;
            wire [7:0]   s_tk_gen;
            wire [31:0]  s_tk_seq;
            wire         s_tk_good;
            wire [143:0] s_tk_entry;

            reg_slice #(
                .W (198)
            ) u_tk_slice (
                .clk       (clk),
                .srst      (srst),
                .in_valid  (tk_valid[l]),
                .in_ready  (tk_ready[l]),
                .in_data   ({tk_op[3*l +: 3], tk_conn[10*l +: 10], tk_gen[8*l +: 8],
                             tk_seq[32*l +: 32], tk_good[l], tk_entry[144*l +: 144]}),
                .out_valid (s_tk_valid),
                .out_ready (s_tk_ready),
                .out_data  ({s_tk_op, s_tk_conn, s_tk_gen, s_tk_seq, s_tk_good, s_tk_entry})
            );

            cq_post #(
                .LANE (l)
            ) u_post (
                .clk         (clk),
                .rst_n       (rst_n),
                .srst        (srst),
                .fe_valid    (s_fe_valid),
                .fe_ready    (s_fe_ready),
                .fe_conn     (s_fe_conn),
                .fe_gen      (s_fe_gen),
                .fe_opcode   (s_fe_opcode),
                .fe_last     (s_fe_last),
                .fe_tagged   (s_fe_tagged),
                .fe_term     (s_fe_term),
                .fe_stag     (s_fe_stag),
                .fe_qn       (s_fe_qn),
                .fe_msn      (s_fe_msn),
                .fe_mo       (s_fe_mo),
                .fe_len      (s_fe_len),
                .fe_end_seq  (s_fe_end_seq),
                .fe_fpdu_seq (s_fe_fpdu_seq),
                .fe_crc_ok   (s_fe_crc_ok),
                .fe_crc_pend (s_fe_crc_pend),
                .fe_beyond   (s_fe_beyond),
                .fe_fault    (s_fe_fault),
                .fl_req      (fl_req),
                .fl_ack      (fl_ack),
                .fl_wtag     (fl_wtag),
                .pg_valid    (pg_valid),
                .pg_conn     (pg_conn),
                .tk_valid    (s_tk_valid),
                .tk_ready    (s_tk_ready),
                .tk_op       (s_tk_op),
                .tk_conn     (s_tk_conn),
                .tk_gen      (s_tk_gen),
                .tk_seq      (s_tk_seq),
                .tk_good     (s_tk_good),
                .tk_entry    (s_tk_entry),
                .df_free     (df_free[7*l +: 7]),
                .wr_ack      (wr_ack[10*l +: 10]),
                .cq_valid    (cq_valid[l]),
                .cq_ready    (cq_ready[l]),
                .cq_entry    (cq_entry[144*l +: 144]),
                .fence_busy  (fence_busy[l]),
                .defer_lost  (defer_lost[16*l +: 16])
            );

            // WRITE CROSSING INTO THE SDRAM DOMAIN
            wr_cross u_cross (
                .core_clk    (clk),
                .core_rst_n  (rst_n),
                .core_srst   (srst),
                .wr_valid    (wr_valid[l]),
                .wr_ready    (wr_ready[l]),
                .wr_addr     (wr_addr[24*l +: 24]),
                .wr_data     (wr_data[32*l +: 32]),
                .wr_be       (wr_be[4*l +: 4]),
                .wr_last     (wr_last[l]),
                .wr_tag      (),
                .wr_ack      (wr_ack[10*l +: 10]),
                .sd_clk      (sd_clk),
                .sd_rst_n    (sd_rst_n),
                .sd_srst     (sd_srst),
                .beat_valid  (wq_beat_valid[l]),
                .beat_entry  (wq_beat_entry[10*l +: 10]),
                .burst_valid (wq_burst_valid[l]),
                .burst_start (wq_burst_start[15*l +: 15]),
                .take_data   (wq_data[32*l +: 32]),
                .take_be     (wq_be[4*l +: 4]),
                .take        (wq_take[l]),
                .take_last   (wq_take_last[l])
            );
        end
    endgenerate

    // ================================================================
    // SHARED TABLES
    // ================================================================

    crc32c_consts u_consts (
        .clk     (clk),
        .k0_en   (k_en[0]),
        .k0_addr (k_addr[4:0]),
        .k0_data (k_data[31:0]),
        .k1_en   (k_en[1]),
        .k1_addr (k_addr[9:5]),
        .k1_data (k_data[63:32])
    );

    // A record write comes from the owning lane's tracker (ordered with its segments)
    // or from the register block's direct path; the host runs one command at a time,
    // so the two never meet.
    rq_table u_rq (
        .clk      (clk),
        .l0_req   (rq_req[0]),
        .l0_addr  (rq_addr[10:0]),
        .l0_grant (rq_grant[0]),
        .l0_rdata (rq_rdata[71:0]),
        .h0_we    (rb_valid[0] | rb_host_we[0]),
        .h0_addr  (rb_valid[0] ? rb_addr[10:0] : rb_host_addr),
        .h0_wdata (rb_valid[0] ? rb_data[71:0] : rb_host_wdata),
        .l1_req   (rq_req[1]),
        .l1_addr  (rq_addr[21:11]),
        .l1_grant (rq_grant[1]),
        .l1_rdata (rq_rdata[143:72]),
        .h1_we    (rb_valid[1] | rb_host_we[1]),
        .h1_addr  (rb_valid[1] ? rb_addr[21:11] : rb_host_addr),
        .h1_wdata (rb_valid[1] ? rb_data[143:72] : rb_host_wdata)
    );

    // ================================================================
    // COMPLETION QUEUE AND DRAIN
    // ================================================================

    wire         cq_clear;
    wire [9:0]   cq_head;
    wire [9:0]   cq_tail;
    wire [9:0]   dr_count;
    wire         dr_rd_en;
    wire [8:0]   dr_rd_index;
    wire [143:0] dr_rd_data;
    wire         dr_advance;
    wire [9:0]   dr_advance_n;
    /* verilator lint_off UNUSEDSIGNAL */ // the register block keeps its own flag from cq_lost
    wire         cq_overflow;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]  cq_lost;

    cq_queue u_cq (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (cq_clear),
        .p0_valid     (cq_valid[0]),
        .p0_ready     (cq_ready[0]),
        .p0_entry     (cq_entry[143:0]),
        .p1_valid     (cq_valid[1]),
        .p1_ready     (cq_ready[1]),
        .p1_entry     (cq_entry[287:144]),
        .dr_count     (dr_count),
        .dr_rd_en     (dr_rd_en),
        .dr_rd_index  (dr_rd_index),
        .dr_rd_data   (dr_rd_data),
        .dr_advance   (dr_advance),
        .dr_advance_n (dr_advance_n),
        .head         (cq_head),
        .tail         (cq_tail),
        .overflow     (cq_overflow),
        .lost         (cq_lost),
        .posted       ()
    );

    wire         drain_go;
    wire [15:0]  drain_max;
    wire         drain_ack;
    wire [15:0]  drain_n;
    wire [9:0]   drain_mark;

    cq_drain u_drain (
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .clear          (cq_clear),
        .go             (drain_go),
        .go_max         (drain_max),
        .go_ack         (drain_ack),
        .go_n           (drain_n),
        .go_mark        (drain_mark),
        .dr_count       (dr_count),
        .dr_rd_en       (dr_rd_en),
        .dr_rd_index    (dr_rd_index),
        .dr_rd_data     (dr_rd_data),
        .dr_advance     (dr_advance),
        .dr_advance_n   (dr_advance_n),
        .usb_clk        (usb_clk),
        .usb_rst_n      (usb_rst_n),
        .usb_srst       (usb_srst),
        .u_flush        (u_flush),
        .u_mark         (u_mark),
        .u_flushing     (u_flushing),
        .u_entry_valid  (u_entry_valid),
        .u_entry        (u_entry),
        .u_entry_take   (u_entry_take)
    );

    // ================================================================
    // TRACE
    // ================================================================

    wire         trace_arm;
    wire         trace_stop;
    wire [2:0]   trig_event;
    wire         trig_event_en;
    wire         trig_lane;
    wire         trig_lane_en;
    wire [9:0]   trig_conn;
    wire         trig_conn_en;
    wire [11:0]  trace_pre;
    wire [12:0]  trace_post;
    wire         trace_running;
    wire         trace_triggered;
    wire [12:0]  trace_held;
    wire [31:0]  trace_lost;

    trace_buf u_trace (
        .clk             (clk),
        .rst_n           (rst_n),
        .srst            (srst),
        .test_en         (test_en),
        .arm             (trace_arm),
        .stop            (trace_stop),
        .trig_event      (trig_event),
        .trig_event_en   (trig_event_en),
        .trig_lane       (trig_lane),
        .trig_lane_en    (trig_lane_en),
        .trig_conn       (trig_conn),
        .trig_conn_en    (trig_conn_en),
        .pre_depth       (trace_pre),
        .post_count      (trace_post),
        .running         (trace_running),
        .triggered       (trace_triggered),
        .held            (trace_held),
        .lost            (trace_lost),
        .time_now        (time_now),
        .ev_valid        (tr_valid),
        .ev_record0      (tr_record[126:0]),
        .ev_record1      (tr_record[254:128]),
        .usb_clk         (usb_clk),
        .usb_rst_n       (usb_rst_n),
        .u_running       (u_tr_running),
        .u_held          (u_tr_held),
        .u_rd_en         (u_tr_rd_en),
        .u_rd_index      (u_tr_rd_index),
        .u_rd_data       (u_tr_rd_data)
    );

    // ================================================================
    // REGISTERS
    // ================================================================

    wire         c_valid;
    wire         c_space;
    wire         c_write;
    wire [15:0]  c_addr;
    wire [31:0]  c_wdata;
    wire         c_done;
    wire         c_error;
    wire [31:0]  c_rdata;

    reg_cross u_reg_cross (
        .usb_clk    (usb_clk),
        .usb_rst_n  (usb_rst_n),
        .usb_srst   (usb_srst),
        .u_start    (u_start),
        .u_space    (u_space),
        .u_write    (u_write),
        .u_addr     (u_addr),
        .u_wdata    (u_wdata),
        .u_busy     (),
        .u_done     (u_done),
        .u_status   (u_status),
        .u_rdata    (u_rdata),
        .core_clk   (clk),
        .core_rst_n (rst_n),
        .core_srst  (srst),
        .c_valid    (c_valid),
        .c_space    (c_space),
        .c_write    (c_write),
        .c_addr     (c_addr),
        .c_wdata    (c_wdata),
        .c_done     (c_done),
        .c_error    (c_error),
        .c_rdata    (c_rdata)
    );

    host_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .srst            (srst),
        .c_valid         (c_valid),
        .c_space         (c_space),
        .c_write         (c_write),
        .c_addr          (c_addr),
        .c_wdata         (c_wdata),
        .c_done          (c_done),
        .c_error         (c_error),
        .c_rdata         (c_rdata),
        .drain_go        (drain_go),
        .drain_max       (drain_max),
        .drain_ack       (drain_ack),
        .drain_n         (drain_n),
        .drain_mark      (drain_mark),
        .soft_req_core   (soft_req_core),
        .soft_req_usb    (soft_req_usb),
        .soft_req_sdram  (soft_req_sdram),
        .soft_req_tx     (soft_req_tx),
        .soft_req_rx     (soft_req_rx),
        .phy_reset       (phy_reset),
        .port_enable     (port_enable),
        .lock_core       (lock_core),
        .lock_mem        (lock_mem),
        .rx_lost         (rx_lost),
        .epoch_full      (epoch_hold),
        .sdram_ready     (sdram_ready),
        .time_now        (time_now),
        .fence_req       (fence_req),
        .fence_busy      (fence_host_busy),
        .mdio_start      (mdio_start),
        .mdio_cmd        (mdio_cmd),
        .mdio_busy       (mdio_busy),
        .mdio_rdata      (mdio_rdata),
        .parser_cnt0     (parser_cnt[7:0]),
        .parser_cnt1     (parser_cnt[15:8]),
        .lookup_miss     (lookup_miss),
        .tracker_cnt0    (tracker_cnt[20:0]),
        .tracker_cnt1    (tracker_cnt[41:21]),
        .dup_bytes0      (tracker_cnt[19] ? tracker_dup_bytes[10:0] : 11'd0),
        .dup_bytes1      (tracker_cnt[40] ? tracker_dup_bytes[21:11] : 11'd0),
        .rx_bad          (rx_bad),
        .rx_no_fit       (rx_no_fit),
        .rx_abort        (rx_abort),
        .fault_lost0     (fault_lost[15:0]),
        .fault_lost1     (fault_lost[31:16]),
        .defer_lost0     (defer_lost[15:0]),
        .defer_lost1     (defer_lost[31:16]),
        .cq_head         (cq_head),
        .cq_tail         (cq_tail),
        .cq_count        (dr_count),
        .cq_lost         (cq_lost),
        .cq_clear        (cq_clear),
        .hc_valid        (hl_valid),
        .hc_ready        (hl_ready),
        .hc_op           (hl_op),
        .hc_conn         (hl_conn),
        .hc_wdata        (hl_wdata),
        .hc_done         (hl_done),
        .hc_status       (hl_status),
        .hc_where        (hl_where),
        .hc_bucket1      (hl_bucket1),
        .hc_bucket2      (hl_bucket2),
        .hc_rdata        (hl_rdata),
        .tc_valid        (tc_valid),
        .tc_ready        (tc_ready),
        .tc_op           (tc_op),
        .tc_conn         (tc_conn),
        .tc_data         (tc_data),
        .tc_done         (tc_done),
        .tc_status       ({1'b0, hc_status[5:3], 1'b0, hc_status[2:0]}),
        .tc_rdata        ({113'd0, hc_ecc[15:8], hc_rdata[269:135],
                           113'd0, hc_ecc[7:0], hc_rdata[134:0]}),
        .st_we           (st_we),
        .st_index        (st_index),
        .st_wdata        (st_wdata),
        .rb_we           (rb_host_we),
        .rb_addr         (rb_host_addr),
        .rb_wdata        (rb_host_wdata),
        .trace_arm       (trace_arm),
        .trace_stop      (trace_stop),
        .trig_event      (trig_event),
        .trig_event_en   (trig_event_en),
        .trig_lane       (trig_lane),
        .trig_lane_en    (trig_lane_en),
        .trig_conn       (trig_conn),
        .trig_conn_en    (trig_conn_en),
        .trace_pre       (trace_pre),
        .trace_post      (trace_post),
        .trace_running   (trace_running),
        .trace_triggered (trace_triggered),
        .trace_held      (trace_held),
        .trace_lost      (trace_lost)
    );

endmodule
