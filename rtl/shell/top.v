// FPGA top level: pins, PLLs, domain resets and the receive shell around the subsystem.
module top (
    input         clk_osc,
    input         btn_rst_n,
    output [3:0]  led,

    input         phy0_rxc,
    input  [3:0]  phy0_rxd,
    input         phy0_rx_ctl,
    output        phy0_txc,
    output [3:0]  phy0_txd,
    output        phy0_tx_ctl,
    output        phy0_mdc,
    inout         phy0_mdio,
    output        phy0_rst_n,
    input         phy0_int_n,

    input         phy1_rxc,
    input  [3:0]  phy1_rxd,
    input         phy1_rx_ctl,
    output        phy1_txc,
    output [3:0]  phy1_txd,
    output        phy1_tx_ctl,
    output        phy1_mdc,
    inout         phy1_mdio,
    output        phy1_rst_n,
    input         phy1_int_n,

    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [1:0]  sdram_ba,
    output [12:0] sdram_a,
    output [3:0]  sdram_dqm,
    inout  [31:0] sdram_dq,

    input         usb_clk,
    inout  [7:0]  usb_d,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n
);

    // ================================================================
    // CLOCKS
    // ================================================================

    wire clk_core;
    wire clk_tx;
    wire clk_tx_shift;
    wire clk_sdram;
    wire clk_sdram_out;
    wire lock_core;
    wire lock_mem;
    wire clk_rx0 = phy0_rxc;
    wire clk_rx1 = phy1_rxc;
    wire clk_usb = usb_clk;

    pll_core u_pll_core (
        .clk_osc      (clk_osc),
        .clk_core     (clk_core),
        .locked       (lock_core)
    );

    // The MAC transmit side runs on the SDRAM clock. nextpnr-ecp5 gives its eight
    // fabric-capable global networks to clock nets first and leaves a further global
    // net that drives fabric unrouted without a message, so the design keeps to seven
    // clock nets and the core reset takes the eighth.
    // SDRAM clock pin 3.0 ns after the controller clock, from the SDRAM I/O budget
    pll_mem #(
        .OUT_SHIFT (15)
    ) u_pll_mem (
        .clk_osc       (clk_osc),
        .clk_sdram     (clk_sdram),
        .clk_sdram_out (clk_sdram_out),
        .clk_tx_shift  (clk_tx_shift),
        .locked        (lock_mem)
    );

    assign clk_tx = clk_sdram;

    // ================================================================
    // REGISTER BLOCK CONNECTIONS
    // ================================================================

    // Soft reset requests, one per domain, from the register block (core domain)
    wire       soft_req_core;
    wire       soft_req_tx;
    wire       soft_req_sdram;
    wire       soft_req_usb;
    wire [1:0] soft_req_rx;
    wire [1:0] phy_reset_req;

    // PHY management commands, 27 bits a PHY
    wire [1:0]  mdio_start;
    wire [53:0] mdio_cmd;

    // ================================================================
    // RESETS
    // ================================================================

    wire por_n = lock_core & lock_mem & btn_rst_n;
    wire [1:0] rx_lost;

    wire rst_n_core,  srst_core;
    wire rst_n_tx,    srst_tx;
    wire rst_n_sdram, srst_sdram;
    wire rst_n_usb,   srst_usb,   srst_next_usb;
    wire rst_n_rx0_gen, srst_rx0_gen;
    wire rst_n_rx1_gen, srst_rx1_gen;

    wire rst_n_core_sync;
    wire rst_core_glb;

    rst_sync u_rst_core (
        .clk       (clk_core),
        .por_n     (por_n),
        .soft_req  (soft_req_core),
        .rst_n     (rst_n_core_sync),
        .srst      (srst_core),
        .srst_next ()
    );

    // The core power-on reset reaches about 15,000 flip-flops, so it rides a global
    // net. It is inverted in front of the buffer, so every flip-flop's LSR is driven
    // by the global itself and not by a fabric inverter behind it.
    DCCA u_rst_core_glb (
        .CLKI (~rst_n_core_sync),
        .CE   (1'b1),
        .CLKO (rst_core_glb)
    );

    assign rst_n_core = ~rst_core_glb;

    rst_sync u_rst_tx (
        .clk       (clk_tx),
        .por_n     (por_n),
        .soft_req  (soft_req_tx),
        .rst_n     (rst_n_tx),
        .srst      (srst_tx),
        .srst_next ()
    );

    rst_sync u_rst_sdram (
        .clk       (clk_sdram),
        .por_n     (por_n),
        .soft_req  (soft_req_sdram),
        .rst_n     (rst_n_sdram),
        .srst      (srst_sdram),
        .srst_next ()
    );

    // The sdram and rx blocks take their resets from registered copies, so that the
    // generator's nets are short or carry a whole cycle to a single register.
    wire rst_n_sd_sub,  srst_sd_sub;
    wire rst_n_sd_arb,  srst_sd_arb;
    wire rst_n_sd_ctrl, srst_sd_ctrl;

    rst_copy u_rst_sd_sub (
        .clk      (clk_sdram),
        .rst_n_in (rst_n_sdram),
        .srst_in  (srst_sdram),
        .rst_n    (rst_n_sd_sub),
        .srst     (srst_sd_sub)
    );

    rst_copy u_rst_sd_arb (
        .clk      (clk_sdram),
        .rst_n_in (rst_n_sdram),
        .srst_in  (srst_sdram),
        .rst_n    (rst_n_sd_arb),
        .srst     (srst_sd_arb)
    );

    rst_copy u_rst_sd_ctrl (
        .clk      (clk_sdram),
        .rst_n_in (rst_n_sdram),
        .srst_in  (srst_sdram),
        .rst_n    (rst_n_sd_ctrl),
        .srst     (srst_sd_ctrl)
    );

    rst_sync u_rst_usb (
        .clk       (clk_usb),
        .por_n     (por_n),
        .soft_req  (soft_req_usb),
        .rst_n     (rst_n_usb),
        .srst      (srst_usb),
        .srst_next (srst_next_usb)
    );

    rst_sync u_rst_rx0 (
        .clk       (clk_rx0),
        .por_n     (por_n),
        .soft_req  (soft_req_rx[0] | rx_lost[0]),
        .rst_n     (rst_n_rx0_gen),
        .srst      (srst_rx0_gen),
        .srst_next ()
    );

    rst_sync u_rst_rx1 (
        .clk       (clk_rx1),
        .por_n     (por_n),
        .soft_req  (soft_req_rx[1] | rx_lost[1]),
        .rst_n     (rst_n_rx1_gen),
        .srst      (srst_rx1_gen),
        .srst_next ()
    );

    // ================================================================
    // CORE TIME
    // ================================================================

    reg [23:0] core_count;

    always @(posedge clk_core or negedge rst_n_core) begin
        if (!rst_n_core)
            core_count <= 24'd0;
        else
            core_count <= core_count + 24'd1;
    end

    // ================================================================
    // RECEIVE PORTS
    // ================================================================

    // Lane words to the subsystem parsers, lane 0 in bits of index 0
    wire [1:0]   lw_valid;
    wire [1:0]   lw_ready;
    wire [127:0] lw_data;
    wire [15:0]  lw_keep;
    wire [1:0]   lw_first;
    wire [1:0]   lw_last;
    wire [21:0]  lw_len;
    wire [31:0]  lw_sum;

    // Frame FIFO drop counters to the register block
    wire [31:0]  cnt_rx_bad;
    wire [31:0]  cnt_rx_no_fit;
    wire [31:0]  cnt_rx_abort;

    wire [1:0]   clk_rx  = {clk_rx1, clk_rx0};
    wire [1:0]   rst_n_rx_gen = {rst_n_rx1_gen, rst_n_rx0_gen};
    wire [1:0]   srst_rx_gen  = {srst_rx1_gen, srst_rx0_gen};
    wire [1:0]   rst_n_rx;                  // MAC copies
    wire [1:0]   srst_rx;
    wire         srst_rx0 = srst_rx[0];
    wire         srst_rx1 = srst_rx[1];
    wire [7:0]   rgmii_rxd = {phy1_rxd, phy0_rxd};
    wire [1:0]   rgmii_rx_ctl = {phy1_rx_ctl, phy0_rx_ctl};

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_rx
            wire        word_valid;
            wire [63:0] word_data;
            wire        frame_end;
            wire        frame_good;
            wire [10:0] frame_len;
            wire [15:0] frame_sum;
            wire        frame_busy;
            wire        desc_valid;
            wire [10:0] desc_len;
            wire [15:0] desc_sum;
            wire        rd_req;
            wire [63:0] rd_data;
            wire        frame_done;
            wire        fifo_rst_n;
            wire        fifo_srst;

            rst_copy u_rst_mac (
                .clk      (clk_rx[p]),
                .rst_n_in (rst_n_rx_gen[p]),
                .srst_in  (srst_rx_gen[p]),
                .rst_n    (rst_n_rx[p]),
                .srst     (srst_rx[p])
            );

            rst_copy u_rst_fifo (
                .clk      (clk_rx[p]),
                .rst_n_in (rst_n_rx_gen[p]),
                .srst_in  (srst_rx_gen[p]),
                .rst_n    (fifo_rst_n),
                .srst     (fifo_srst)
            );

            rgmii_rx u_mac (
                .clk_rx       (clk_rx[p]),
                .rst_n        (rst_n_rx[p]),
                .srst         (srst_rx[p]),
                .rgmii_rxd    (rgmii_rxd[4*p +: 4]),
                .rgmii_rx_ctl (rgmii_rx_ctl[p]),
                .word_valid   (word_valid),
                .word_data    (word_data),
                .frame_end    (frame_end),
                .frame_good   (frame_good),
                .frame_len    (frame_len),
                .frame_sum    (frame_sum),
                .frame_busy   (frame_busy)
            );

            frame_fifo u_fifo (
                .clk_rx      (clk_rx[p]),
                .rx_rst_n    (fifo_rst_n),
                .rx_srst     (fifo_srst),
                .word_valid  (word_valid),
                .word_data   (word_data),
                .frame_end   (frame_end),
                .frame_good  (frame_good),
                .frame_len   (frame_len),
                .frame_sum   (frame_sum),
                .frame_busy  (frame_busy),
                .clk_core    (clk_core),
                .core_rst_n  (rst_n_core),
                .desc_valid  (desc_valid),
                .desc_len    (desc_len),
                .desc_sum    (desc_sum),
                .rd_req      (rd_req),
                .rd_data     (rd_data),
                .frame_done  (frame_done),
                .cnt_bad     (cnt_rx_bad[16*p +: 16]),
                .cnt_no_fit  (cnt_rx_no_fit[16*p +: 16]),
                .cnt_abort   (cnt_rx_abort[16*p +: 16])
            );

            speed_bridge u_bridge (
                .clk_core   (clk_core),
                .rst_n      (rst_n_core),
                .srst       (srst_core),
                .desc_valid (desc_valid),
                .desc_len   (desc_len),
                .desc_sum   (desc_sum),
                .rd_req     (rd_req),
                .rd_data    (rd_data),
                .frame_done (frame_done),
                .lw_valid   (lw_valid[p]),
                .lw_ready   (lw_ready[p]),
                .lw_data    (lw_data[64*p +: 64]),
                .lw_keep    (lw_keep[8*p +: 8]),
                .lw_first   (lw_first[p]),
                .lw_last    (lw_last[p]),
                .lw_len     (lw_len[11*p +: 11]),
                .lw_sum     (lw_sum[16*p +: 16])
            );

            clk_loss u_loss (
                .clk_rx     (clk_rx[p]),
                .rx_rst_n   (rst_n_rx_gen[p]),
                .clk_core   (clk_core),
                .core_rst_n (rst_n_core),
                .lost       (rx_lost[p])
            );
        end
    endgenerate

    // ================================================================
    // TRANSMIT PORTS
    // ================================================================

    // The receive-only prototype sends idle, but the pins are driven through the
    // same output cells that a transmit path would use.
    rgmii_tx u_tx0 (
        .clk_tx       (clk_tx),
        .clk_tx_shift (clk_tx_shift),
        .rst_n        (rst_n_tx),
        .srst         (srst_tx),
        .tx_en        (1'b0),
        .tx_er        (1'b0),
        .tx_data      (8'd0),
        .rgmii_txd    (phy0_txd),
        .rgmii_tx_ctl (phy0_tx_ctl),
        .rgmii_txc    (phy0_txc)
    );

    rgmii_tx u_tx1 (
        .clk_tx       (clk_tx),
        .clk_tx_shift (clk_tx_shift),
        .rst_n        (rst_n_tx),
        .srst         (srst_tx),
        .tx_en        (1'b0),
        .tx_er        (1'b0),
        .tx_data      (8'd0),
        .rgmii_txd    (phy1_txd),
        .rgmii_tx_ctl (phy1_tx_ctl),
        .rgmii_txc    (phy1_txc)
    );

    // ================================================================
    // PHY MANAGEMENT
    // ================================================================

    wire [1:0]  mdio_busy;
    wire [31:0] mdio_rdata;
    wire [1:0]  mdio_o;
    wire [1:0]  mdio_oe;
    wire [1:0]  mdc;
    wire [1:0]  mdio_pin_in = {phy1_mdio, phy0_mdio};

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_mdio
            // A core soft reset leaves a frame to finish, because a PHY left inside a
            // cut frame would take the next preamble as the rest of it.
            mdio u_mdio (
                .clk      (clk_core),
                .rst_n    (rst_n_core),
                .srst     (1'b0),
                .start    (mdio_start[p]),
                .write    (!mdio_cmd[27*p + 26]),
                .phy_addr (mdio_cmd[27*p + 21 +: 5]),
                .reg_addr (mdio_cmd[27*p + 16 +: 5]),
                .wdata    (mdio_cmd[27*p +: 16]),
                .busy     (mdio_busy[p]),
                .rdata    (mdio_rdata[16*p +: 16]),
                .mdc      (mdc[p]),
                .mdio_o   (mdio_o[p]),
                .mdio_oe  (mdio_oe[p]),
                .mdio_i   (mdio_pin_in[p])
            );
        end
    endgenerate

    assign phy0_mdc   = mdc[0];
    assign phy1_mdc   = mdc[1];
    assign phy0_mdio  = mdio_oe[0] ? mdio_o[0] : 1'bz;
    assign phy1_mdio  = mdio_oe[1] ? mdio_o[1] : 1'bz;
    assign phy0_rst_n = rst_n_core_sync & ~phy_reset_req[0];
    assign phy1_rst_n = rst_n_core_sync & ~phy_reset_req[1];

    // ================================================================
    // SUBSYSTEM
    // ================================================================

    wire         rb_start;
    wire         rb_space;
    wire         rb_write;
    wire [15:0]  rb_addr;
    wire [31:0]  rb_wdata;
    wire         rb_done;
    wire [1:0]   rb_status;
    wire [31:0]  rb_rdata;
    wire         dr_flush;
    wire [9:0]   dr_mark;
    wire         dr_flushing;
    wire         dr_entry_valid;
    wire [143:0] dr_entry;
    wire         dr_entry_take;
    wire         tr_running;
    wire [12:0]  tr_held;
    wire         tr_rd_en;
    wire [11:0]  tr_rd_index;
    wire [143:0] tr_rd_data;

    wire [1:0]   wq_beat_valid;
    wire [19:0]  wq_beat_entry;
    wire [1:0]   wq_burst_valid;
    wire [29:0]  wq_burst_start;
    wire [63:0]  wq_data;
    wire [7:0]   wq_be;
    wire [1:0]   wq_take;
    wire [1:0]   wq_take_last;
    wire         sdram_ready;

    ddp_subsystem u_subsystem (
        .clk            (clk_core),
        .rst_n          (rst_n_core),
        .srst           (srst_core),
        .test_en        (1'b0),
        .usb_clk        (clk_usb),
        .usb_rst_n      (rst_n_usb),
        .usb_srst       (srst_usb),
        .sd_clk         (clk_sdram),
        .sd_rst_n       (rst_n_sd_sub),
        .sd_srst        (srst_sd_sub),
        .lw_valid       (lw_valid),
        .lw_ready       (lw_ready),
        .lw_data        (lw_data),
        .lw_keep        (lw_keep),
        .lw_first       (lw_first),
        .lw_last        (lw_last),
        .lw_len         (lw_len),
        .lw_sum         (lw_sum),
        .lw_time        (32'd0),                // no unit uses an arrival time
        .u_start        (rb_start),
        .u_space        (rb_space),
        .u_write        (rb_write),
        .u_addr         (rb_addr),
        .u_wdata        (rb_wdata),
        .u_done         (rb_done),
        .u_status       (rb_status),
        .u_rdata        (rb_rdata),
        .u_flush        (dr_flush),
        .u_mark         (dr_mark),
        .u_flushing     (dr_flushing),
        .u_entry_valid  (dr_entry_valid),
        .u_entry        (dr_entry),
        .u_entry_take   (dr_entry_take),
        .u_tr_running   (tr_running),
        .u_tr_held      (tr_held),
        .u_tr_rd_en     (tr_rd_en),
        .u_tr_rd_index  (tr_rd_index),
        .u_tr_rd_data   (tr_rd_data),
        .wq_beat_valid  (wq_beat_valid),
        .wq_beat_entry  (wq_beat_entry),
        .wq_burst_valid (wq_burst_valid),
        .wq_burst_start (wq_burst_start),
        .wq_data        (wq_data),
        .wq_be          (wq_be),
        .wq_take        (wq_take),
        .wq_take_last   (wq_take_last),
        .soft_req_core  (soft_req_core),
        .soft_req_usb   (soft_req_usb),
        .soft_req_sdram (soft_req_sdram),
        .soft_req_tx    (soft_req_tx),
        .soft_req_rx    (soft_req_rx),
        .phy_reset      (phy_reset_req),
        .lock_core      (lock_core),
        .lock_mem       (lock_mem),
        .rx_lost        (rx_lost),
        .sdram_ready    (sdram_ready),
        .time_now       (),
        .rx_bad         (cnt_rx_bad),
        .rx_no_fit      (cnt_rx_no_fit),
        .rx_abort       (cnt_rx_abort),
        .mdio_start     (mdio_start),
        .mdio_cmd       (mdio_cmd),
        .mdio_busy      (mdio_busy),
        .mdio_rdata     (mdio_rdata)
    );

    // ================================================================
    // SDRAM ARBITER AND CONTROLLER
    // ================================================================

    wire         host_req;
    wire         host_write;
    wire [23:0]  host_addr;
    wire [7:0]   host_count;
    wire         host_ack;
    wire         host_busy;
    wire         host_wbuf_we;
    wire [7:0]   host_wbuf_addr;
    wire [31:0]  host_wbuf_data;
    wire [7:0]   host_rbuf_addr;
    wire [31:0]  host_rbuf_data;

    wire         job_valid;
    wire         job_ready;
    wire [1:0]   job_src;
    wire         job_write;
    wire [23:0]  job_addr;
    wire [1:0]   cur_src;
    wire [23:0]  beat_addr;
    wire [31:0]  beat_data;
    wire [3:0]   beat_be;
    wire [23:0]  second_addr;
    wire [31:0]  second_data;
    wire [3:0]   second_be;
    wire [11:0]  views_next;
    wire         beat_take;
    wire [1:0]   take_src;
    wire         take_last;
    wire [1:0]   lane_take;
    wire [1:0]   lane_take_last;
    wire         rd_valid;
    wire [31:0]  rd_data;

    wr_arbiter u_arbiter (
        .clk            (clk_sdram),
        .rst_n          (rst_n_sd_arb),
        .srst           (srst_sd_arb),
        .l0_beat_valid  (wq_beat_valid[0]),
        .l0_beat_entry  (wq_beat_entry[9:0]),
        .l0_burst_valid (wq_burst_valid[0]),
        .l0_burst_start (wq_burst_start[14:0]),
        .l0_data        (wq_data[31:0]),
        .l0_be          (wq_be[3:0]),
        .l0_take        (wq_take[0]),
        .l0_take_last   (wq_take_last[0]),
        .l1_beat_valid  (wq_beat_valid[1]),
        .l1_beat_entry  (wq_beat_entry[19:10]),
        .l1_burst_valid (wq_burst_valid[1]),
        .l1_burst_start (wq_burst_start[29:15]),
        .l1_data        (wq_data[63:32]),
        .l1_be          (wq_be[7:4]),
        .l1_take        (wq_take[1]),
        .l1_take_last   (wq_take_last[1]),
        .job_valid      (job_valid),
        .job_ready      (job_ready),
        .job_src        (job_src),
        .job_write      (job_write),
        .job_addr       (job_addr),
        .cur_src        (cur_src),
        .beat_addr      (beat_addr),
        .beat_data      (beat_data),
        .beat_be        (beat_be),
        .second_addr    (second_addr),
        .second_data    (second_data),
        .second_be      (second_be),
        .views_next     (views_next),
        .beat_take      (beat_take),
        .take_src       (take_src),
        .take_last      (take_last),
        .lane_take      (lane_take),
        .lane_take_last (lane_take_last),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .usb_clk        (clk_usb),
        .usb_rst_n      (rst_n_usb),
        .host_req       (host_req),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_count     (host_count),
        .host_ack       (host_ack),
        .host_busy      (host_busy),
        .host_wbuf_we   (host_wbuf_we),
        .host_wbuf_addr (host_wbuf_addr),
        .host_wbuf_data (host_wbuf_data),
        .host_rbuf_addr (host_rbuf_addr),
        .host_rbuf_data (host_rbuf_data)
    );

    sdram_ctrl u_sdram (
        .clk         (clk_sdram),
        .clk_out     (clk_sdram_out),
        .rst_n       (rst_n_sd_ctrl),
        .srst        (srst_sd_ctrl),
        .ready       (sdram_ready),
        .job_valid   (job_valid),
        .job_ready   (job_ready),
        .job_src     (job_src),
        .job_write   (job_write),
        .job_addr    (job_addr),
        .cur_src     (cur_src),
        .beat_addr   (beat_addr),
        .beat_data   (beat_data),
        .beat_be     (beat_be),
        .second_addr (second_addr),
        .second_data (second_data),
        .second_be   (second_be),
        .views_next  (views_next),
        .beat_take   (beat_take),
        .take_src    (take_src),
        .take_last   (take_last),
        .lane_take   (lane_take),
        .lane_take_last (lane_take_last),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // ================================================================
    // USB BRIDGE
    // ================================================================

    wire [7:0] usbc_d_o;
    wire       usbc_d_oe;

    usb_bridge u_usb (
        .clk            (clk_usb),
        .rst_n          (rst_n_usb),
        .srst           (srst_usb),
        .srst_next      (srst_next_usb),
        .usb_d_i        (usb_d),
        .usb_d_o        (usbc_d_o),
        .usb_d_oe       (usbc_d_oe),
        .usb_rxf_n      (usb_rxf_n),
        .usb_txe_n      (usb_txe_n),
        .usb_rd_n       (usb_rd_n),
        .usb_wr_n       (usb_wr_n),
        .usb_oe_n       (usb_oe_n),
        .usb_siwu_n     (usb_siwu_n),
        .rb_start       (rb_start),
        .rb_space       (rb_space),
        .rb_write       (rb_write),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_done        (rb_done),
        .rb_status      (rb_status),
        .rb_rdata       (rb_rdata),
        .host_req       (host_req),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_count     (host_count),
        .host_ack       (host_ack),
        .host_busy      (host_busy),
        .host_wbuf_we   (host_wbuf_we),
        .host_wbuf_addr (host_wbuf_addr),
        .host_wbuf_data (host_wbuf_data),
        .host_rbuf_addr (host_rbuf_addr),
        .host_rbuf_data (host_rbuf_data),
        .dr_flush       (dr_flush),
        .dr_mark        (dr_mark),
        .dr_flushing    (dr_flushing),
        .dr_entry_valid (dr_entry_valid),
        .dr_entry       (dr_entry),
        .dr_entry_take  (dr_entry_take),
        .tr_running     (tr_running),
        .tr_held        (tr_held),
        .tr_rd_en       (tr_rd_en),
        .tr_rd_index    (tr_rd_index),
        .tr_rd_data     (tr_rd_data)
    );

    assign usb_d = usbc_d_oe ? usbc_d_o : 8'bz;

    // ================================================================
    // LEDS
    // ================================================================

    assign led = {core_count[23], ~rx_lost[1], ~rx_lost[0], lock_core & lock_mem};

endmodule
