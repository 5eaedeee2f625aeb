// Reassembly tracker of both lanes with the shared state SRAM, island pool and epoch register.
module reasm_tracker (
    input              clk,
    input              rst_n,
    input              srst,
    input      [1:0]   lane_en,          // port enabled, opens the lane clock
    input              test_en,
    output     [7:0]   epoch,
    output             epoch_hold,

    // SEGMENT DESCRIPTORS, lane 1 in the upper half
    input      [1:0]   sd_valid,
    output     [1:0]   sd_ready,
    input      [63:0]  sd_seq,
    input      [21:0]  sd_pay_len,
    input      [17:0]  sd_buf_addr,
    input      [5:0]   sd_buf_off,
    input      [11:0]  sd_flags,
    input      [1:0]   sd_hit,
    input      [19:0]  sd_conn,
    input      [15:0]  sd_gen,

    // HOST COMMANDS, lane 1 in the upper half
    input      [1:0]   hc_valid,
    output     [1:0]   hc_ready,
    input      [5:0]   hc_op,
    input      [19:0]  hc_conn,
    input      [15:0]  hc_gen,
    input      [3:0]   hc_sel,
    input      [143:0] hc_arg,
    output     [1:0]   hc_done,
    output     [5:0]   hc_status,
    output     [269:0] hc_rdata,
    output     [15:0]  hc_ecc,

    // WORK ORDERS, lane 1 in the upper half
    output     [1:0]   wo_valid,
    input      [1:0]   wo_ready,
    output     [5:0]   wo_kind,
    output     [19:0]  wo_conn,
    output     [15:0]  wo_gen,
    output     [63:0]  wo_seq,
    output     [21:0]  wo_len,
    output     [23:0]  wo_src,
    output     [17:0]  wo_mk_phase,
    output     [1:0]   wo_mk_en,
    output     [1:0]   wo_crc_en,
    output     [511:0] wo_ctx,
    output     [3:0]   wo_slot,
    output     [15:0]  wo_tag,
    output     [1:0]   wo_beyond,
    output     [63:0]  wo_part_crc,
    output     [33:0]  wo_part_len,
    output     [15:0]  wo_fpdu_max,

    // DONE MESSAGES, lane 1 in the upper half
    input      [1:0]   dn_valid,
    output     [1:0]   dn_ready,
    input      [1:0]   dn_ok,
    input      [5:0]   dn_err,
    input      [63:0]  dn_seq_start,
    input      [63:0]  dn_seq_end,
    input      [511:0] dn_ctx,
    input      [63:0]  dn_frag_crc,
    input      [33:0]  dn_frag_len,
    input      [15:0]  dn_fpdus,

    // COMPLETIONS UNIT, lane 1 in the upper half
    output     [1:0]   tk_valid,
    input      [1:0]   tk_ready,
    output     [5:0]   tk_op,
    output     [19:0]  tk_conn,
    output     [15:0]  tk_gen,
    output     [63:0]  tk_seq,
    output     [1:0]   tk_good,
    output     [287:0] tk_entry,
    input      [13:0]  df_free,

    // SEGMENT BUFFER, RECEIVE-BUFFER TABLE, lane 1 in the upper half
    output     [1:0]   sb_free,
    output     [17:0]  sb_free_words,
    output     [1:0]   rb_valid,
    output     [21:0]  rb_addr,
    output     [143:0] rb_data,

    // COUNTERS AND TRACE, lane 1 in the upper half
    output     [41:0]  cnt_pulse,
    output     [21:0]  cnt_dup_bytes,
    output     [1:0]   tr_valid,
    output     [255:0] tr_record
);

    // RESET EPOCH
    // An advance that would reuse a value still held by an entry waits, and the lanes
    // then take no item and keep their clocks open, so the sweeps run back to back.
    wire [1:0] lane_sc_wrap;
    wire [1:0] sweep_end;

    tracker_epoch u_epoch (
        .clk       (clk),
        .rst_n     (rst_n),
        .srst      (srst),
        .sweep_end (sweep_end),
        .epoch     (epoch),
        .hold      (epoch_hold)
    );

    // LANE CLOCKS
    // The gate stays open while the core is in soft reset, so the synchronous reset of
    // the write enable takes effect before the lane stops.
    wire [1:0] lane_clk;
    reg  [1:0] lane_ran;         // the lane clock had an edge at the start of this cycle

    // The lane logic also holds its state while its enable is low, so the FPGA form,
    // whose gate keeps the clock running, behaves as the gated ASIC form does.
    wire [1:0] lane_run = lane_en | {2{srst | test_en | epoch_hold}};

    clk_gate u_gate0 (
        .clk     (clk),
        .en      (lane_run[0]),
        .test_en (test_en),
        .gclk    (lane_clk[0])
    );

    clk_gate u_gate1 (
        .clk     (clk),
        .en      (lane_run[1]),
        .test_en (test_en),
        .gclk    (lane_clk[1])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_ran <= 2'b00;
        else
            lane_ran <= lane_run;
    end

    // STATE SRAM AND ISLAND POOL
    wire [1:0]    st_en;
    wire [1:0]    st_we;
    wire [1:0]    lane_st_en;
    wire [1:0]    lane_st_we;
    wire [1:0]    lane_pl_en;
    wire [1:0]    lane_pl_we;
    wire [1:0]    pl_part;
    wire [19:0]   st_addr;
    wire [1151:0] st_wdata;
    wire [1151:0] st_rdata;
    wire [1:0]    pl_en;
    wire [1:0]    pl_we;

    assign st_en = lane_st_en & lane_run;
    assign st_we = lane_st_we & lane_run;
    assign pl_en = lane_pl_en & lane_run;
    assign pl_we = lane_pl_we & lane_run;
    wire [15:0]   pl_addr;
    wire [647:0]  pl_wdata;
    wire [647:0]  pl_rdata;

    state_sram u_state (
        .clk_a   (lane_clk[0]),
        .en_a    (st_en[0]),
        .we_a    (st_we[0]),
        .addr_a  (st_addr[9:0]),
        .wdata_a (st_wdata[575:0]),
        .rdata_a (st_rdata[575:0]),
        .clk_b   (lane_clk[1]),
        .en_b    (st_en[1]),
        .we_b    (st_we[1]),
        .addr_b  (st_addr[19:10]),
        .wdata_b (st_wdata[1151:576]),
        .rdata_b (st_rdata[1151:576])
    );

    tracker_pool u_pool (
        .clk_a   (lane_clk[0]),
        .en_a    (pl_en[0]),
        .we_a    (pl_we[0]),
        .part_a  (pl_part[0]),
        .addr_a  ({1'b0, pl_addr[7:0]}),
        .wdata_a (pl_wdata[323:0]),
        .rdata_a (pl_rdata[323:0]),
        .clk_b   (lane_clk[1]),
        .en_b    (pl_en[1]),
        .we_b    (pl_we[1]),
        .part_b  (pl_part[1]),
        .addr_b  ({1'b1, pl_addr[15:8]}),
        .wdata_b (pl_wdata[647:324]),
        .rdata_b (pl_rdata[647:324])
    );

    // LANES
    // Ready and one-cycle outputs seen by units on the ungated core clock are qualified:
    // a ready only while the next lane edge will come, a pulse only in the cycle after
    // the lane edge that made it.
    wire [1:0]  lane_sd_ready;
    wire [1:0]  lane_hc_ready;
    wire [1:0]  lane_hc_done;
    wire [41:0] lane_cnt_pulse;
    wire [1:0]  lane_tr_valid;
    wire [1:0]  lane_wo_valid;
    wire [1:0]  lane_tk_valid;
    wire [1:0]  lane_dn_ready;
    wire [1:0]  lane_sb_free;
    wire [1:0]  lane_rb_valid;

    // A valid or ready toward the core clock is given only while the lane takes an
    // edge at the end of the cycle, so no transfer happens that the lane would miss.
    assign wo_valid  = lane_wo_valid & lane_run;
    assign tk_valid  = lane_tk_valid & lane_run;
    assign dn_ready  = lane_dn_ready & lane_run;
    assign sb_free   = lane_sb_free & lane_ran;
    assign rb_valid  = lane_rb_valid & lane_ran;

    assign sd_ready  = lane_sd_ready & lane_en;
    assign hc_ready  = lane_hc_ready & lane_en;
    assign hc_done   = lane_hc_done & lane_ran;
    assign cnt_pulse = lane_cnt_pulse & {{21{lane_ran[1]}}, {21{lane_ran[0]}}};
    assign sweep_end = lane_sc_wrap & lane_ran;
    assign tr_valid  = lane_tr_valid & lane_ran;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_lane
            tracker_lane #(
                .LANE          (i)
            ) u_lane (
                .clk           (lane_clk[i]),
                .rst_n         (rst_n),
                .srst          (srst),
                .run           (lane_run[i]),
                .epoch         (epoch),
                .hold          (epoch_hold),
                .peer_we       (lane_st_we[1 - i]),
                .sc_wrap       (lane_sc_wrap[i]),
                .st_en         (lane_st_en[i]),
                .st_we         (lane_st_we[i]),
                .st_addr       (st_addr[10*i +: 10]),
                .st_wdata      (st_wdata[576*i +: 576]),
                .st_rdata      (st_rdata[576*i +: 576]),
                .pl_en         (lane_pl_en[i]),
                .pl_we         (lane_pl_we[i]),
                .pl_part       (pl_part[i]),
                .pl_addr       (pl_addr[8*i +: 8]),
                .pl_wdata      (pl_wdata[324*i +: 324]),
                .pl_rdata      (pl_rdata[324*i +: 324]),
                .sd_valid      (sd_valid[i]),
                .sd_ready      (lane_sd_ready[i]),
                .sd_seq        (sd_seq[32*i +: 32]),
                .sd_pay_len    (sd_pay_len[11*i +: 11]),
                .sd_buf_addr   (sd_buf_addr[9*i +: 9]),
                .sd_buf_off    (sd_buf_off[3*i +: 3]),
                .sd_flags      (sd_flags[6*i +: 6]),
                .sd_hit        (sd_hit[i]),
                .sd_conn       (sd_conn[10*i +: 10]),
                .sd_gen        (sd_gen[8*i +: 8]),
                .hc_valid      (hc_valid[i]),
                .hc_ready      (lane_hc_ready[i]),
                .hc_op         (hc_op[3*i +: 3]),
                .hc_conn       (hc_conn[10*i +: 10]),
                .hc_gen        (hc_gen[8*i +: 8]),
                .hc_sel        (hc_sel[2*i +: 2]),
                .hc_arg        (hc_arg[72*i +: 72]),
                .hc_done       (lane_hc_done[i]),
                .hc_status     (hc_status[3*i +: 3]),
                .hc_rdata      (hc_rdata[135*i +: 135]),
                .hc_ecc        (hc_ecc[8*i +: 8]),
                .wo_valid      (lane_wo_valid[i]),
                .wo_ready      (wo_ready[i]),
                .wo_kind       (wo_kind[3*i +: 3]),
                .wo_conn       (wo_conn[10*i +: 10]),
                .wo_gen        (wo_gen[8*i +: 8]),
                .wo_seq        (wo_seq[32*i +: 32]),
                .wo_len        (wo_len[11*i +: 11]),
                .wo_src        (wo_src[12*i +: 12]),
                .wo_mk_phase   (wo_mk_phase[9*i +: 9]),
                .wo_mk_en      (wo_mk_en[i]),
                .wo_crc_en     (wo_crc_en[i]),
                .wo_ctx        (wo_ctx[256*i +: 256]),
                .wo_slot       (wo_slot[2*i +: 2]),
                .wo_tag        (wo_tag[8*i +: 8]),
                .wo_beyond     (wo_beyond[i]),
                .wo_part_crc   (wo_part_crc[32*i +: 32]),
                .wo_part_len   (wo_part_len[17*i +: 17]),
                .wo_fpdu_max   (wo_fpdu_max[8*i +: 8]),
                .dn_valid      (dn_valid[i]),
                .dn_ready      (lane_dn_ready[i]),
                .dn_ok         (dn_ok[i]),
                .dn_err        (dn_err[3*i +: 3]),
                .dn_seq_start  (dn_seq_start[32*i +: 32]),
                .dn_seq_end    (dn_seq_end[32*i +: 32]),
                .dn_ctx        (dn_ctx[256*i +: 256]),
                .dn_frag_crc   (dn_frag_crc[32*i +: 32]),
                .dn_frag_len   (dn_frag_len[17*i +: 17]),
                .dn_fpdus      (dn_fpdus[8*i +: 8]),
                .tk_valid      (lane_tk_valid[i]),
                .tk_ready      (tk_ready[i]),
                .tk_op         (tk_op[3*i +: 3]),
                .tk_conn       (tk_conn[10*i +: 10]),
                .tk_gen        (tk_gen[8*i +: 8]),
                .tk_seq        (tk_seq[32*i +: 32]),
                .tk_good       (tk_good[i]),
                .tk_entry      (tk_entry[144*i +: 144]),
                .df_free       (df_free[7*i +: 7]),
                .sb_free       (lane_sb_free[i]),
                .sb_free_words (sb_free_words[9*i +: 9]),
                .rb_valid      (lane_rb_valid[i]),
                .rb_addr       (rb_addr[11*i +: 11]),
                .rb_data       (rb_data[72*i +: 72]),
                .cnt_pulse     (lane_cnt_pulse[21*i +: 21]),
                .cnt_dup_bytes (cnt_dup_bytes[11*i +: 11]),
                .tr_valid      (lane_tr_valid[i]),
                .tr_record     (tr_record[128*i +: 128])
            );
        end
    endgenerate

endmodule

