// Lane 0 of the tracker with its state SRAM, island pool and reset epoch register.
//
// The testbench builds lane 0 around tracker_lane: the state SRAM and the pool with
// port A on the lane, and the epoch register of the tracker with both sweep inputs on
// lane 0's sweep, as if lane 1 owned no entry. Port B of the state SRAM is the
// testbench's own and is used to read and corrupt entries.

    wire [7:0]   epoch;
    wire         epoch_hold;
    wire         sc_wrap;

    tracker_epoch u_epoch (
        .clk       (clk),
        .rst_n     (rst_n),
        .srst      (srst),
        .sweep_end ({2{sc_wrap}}),
        .epoch     (epoch),
        .hold      (epoch_hold)
    );

    wire         st_en, st_we;
    wire [9:0]   st_addr;
    wire [575:0] st_wdata, st_rdata;
    wire         is_en, is_we, is_part;
    wire [7:0]   is_addr;
    wire [323:0] is_wdata, is_rdata;
    wire         rb_valid;
    wire [10:0]  rb_addr;
    wire [71:0]  rb_data;
    wire         tr_valid;
    wire [127:0] tr_record;
    wire [134:0] hc_rdata;
    wire [7:0]   hc_ecc;

    tracker_lane #(
        .LANE (0)
    ) u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .srst          (srst),
        .run           (1'b1),
        .epoch         (epoch),
        .hold          (epoch_hold),
        .peer_we       (tb_st_en && tb_st_we),
        .sc_wrap       (sc_wrap),
        .sd_valid      (sd_valid),
        .sd_ready      (sd_ready),
        .sd_seq        (sd_seq),
        .sd_pay_len    (sd_pay_len),
        .sd_buf_addr   (sd_buf_addr),
        .sd_buf_off    (sd_buf_off),
        .sd_flags      (sd_flags),
        .sd_hit        (sd_hit),
        .sd_conn       (sd_conn),
        .sd_gen        (sd_gen),
        .hc_valid      (hc_valid),
        .hc_ready      (hc_ready),
        .hc_op         (hc_op),
        .hc_conn       (hc_conn),
        .hc_gen        (hc_gen),
        .hc_sel        (hc_sel),
        .hc_arg        (hc_arg),
        .hc_done       (hc_done),
        .hc_status     (hc_status),
        .hc_rdata      (hc_rdata),
        .hc_ecc        (hc_ecc),
        .st_en         (st_en),
        .st_we         (st_we),
        .st_addr       (st_addr),
        .st_wdata      (st_wdata),
        .st_rdata      (st_rdata),
        .pl_en         (is_en),
        .pl_we         (is_we),
        .pl_part       (is_part),
        .pl_addr       (is_addr),
        .pl_wdata      (is_wdata),
        .pl_rdata      (is_rdata),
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
        .tk_valid      (tk_valid),
        .tk_ready      (tk_ready),
        .tk_op         (tk_op),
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
        .cnt_pulse     (cnt_pulse),
        .cnt_dup_bytes (cnt_dup_bytes),
        .tr_valid      (tr_valid),
        .tr_record     (tr_record)
    );

    state_sram u_state (
        .clk_a   (clk),
        .en_a    (st_en),
        .we_a    (st_we),
        .addr_a  (st_addr),
        .wdata_a (st_wdata),
        .rdata_a (st_rdata),
        .clk_b   (clk),
        .en_b    (tb_st_en),
        .we_b    (tb_st_we),
        .addr_b  (tb_st_addr),
        .wdata_b (tb_st_wdata),
        .rdata_b (tb_st_rdata)
    );

    tracker_pool u_pool (
        .clk_a   (clk),
        .en_a    (is_en),
        .we_a    (is_we),
        .part_a  (is_part),
        .addr_a  ({1'b0, is_addr}),
        .wdata_a (is_wdata),
        .rdata_a (is_rdata),
        .clk_b   (clk),
        .en_b    (1'b0),
        .we_b    (1'b0),
        .part_b  (1'b0),
        .addr_b  (9'd0),
        .wdata_b (324'd0),
        .rdata_b ()
    );

  `define STATE_WE (st_en === 1'b1 && st_we === 1'b1)
