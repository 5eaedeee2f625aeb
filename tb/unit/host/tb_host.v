`timescale 1ns / 1ps
// Host unit testbench: FT232H model, bridge, register block, completion drain, trace and SDRAM host access.
module tb_host;

    // RUN SETTINGS
    reg [8*24-1:0] only;                // run one test by name, all when empty
    reg            plant;
    real           t_out;               // FPGA output register to FT232H pin
    integer        passed, failed, checks_failed;

    initial begin
        if (!$value$plusargs("test=%s", only))
            only = "";
        plant = $test$plusargs("plant");
        if (!$value$plusargs("t_out=%f", t_out))
            t_out = 5.0;
        passed = 0;
        failed = 0;
        checks_failed = 0;
    end

    // ================================================================
    // CLOCKS AND RESETS
    // ================================================================

    reg  core_clk = 1'b0;
    reg  sd_clk = 1'b0;
    reg  sd_clk_out = 1'b0;
    wire usb_clk;

    always #10.0 core_clk = ~core_clk;
    always #4.0 sd_clk = ~sd_clk;
    always @(sd_clk) sd_clk_out <= #3.0 sd_clk;

    wire ctrl_ready;
    reg  por_n = 1'b0;
    reg  force_core_soft = 1'b0;
    wire soft_req_core, soft_req_usb, soft_req_sdram, soft_req_tx;
    wire [1:0] soft_req_rx, phy_reset, port_enable;
    wire core_rst_n, core_srst, sd_rst_n, sd_srst, usb_rst_n, usb_srst, usb_srst_next;

    rst_sync u_core_rst (.clk(core_clk), .por_n(por_n), .soft_req(soft_req_core | force_core_soft),
                         .rst_n(core_rst_n), .srst(core_srst));
    rst_sync u_sd_rst   (.clk(sd_clk),   .por_n(por_n), .soft_req(soft_req_sdram),
                         .rst_n(sd_rst_n),   .srst(sd_srst));
    rst_sync u_usb_rst  (.clk(usb_clk),  .por_n(por_n), .soft_req(soft_req_usb),
                         .rst_n(usb_rst_n),  .srst(usb_srst), .srst_next(usb_srst_next));

    // ================================================================
    // FT232H AND BRIDGE
    // ================================================================

    wire [7:0] usb_d;
    wire       usb_rxf_n, usb_txe_n;
    wire [7:0] d_o;
    wire       d_oe, rd_n, wr_n, oe_n, siwu_n;
    reg  [7:0] pin_d = 8'd0;
    reg        pin_oe = 1'b0, pin_rd_n = 1'b1, pin_wr_n = 1'b1, pin_oe_n = 1'b1, pin_siwu_n = 1'b1;

    // Board and output delay of the FPGA pins
    always @(d_o or d_oe or rd_n or wr_n or oe_n or siwu_n) begin
        pin_d      <= #(t_out) d_o;
        pin_oe     <= #(t_out) d_oe;
        pin_rd_n   <= #(t_out) rd_n;
        pin_wr_n   <= #(t_out) wr_n;
        pin_oe_n   <= #(t_out) oe_n;
        pin_siwu_n <= #(t_out) siwu_n;
    end

    assign usb_d = pin_oe ? pin_d : 8'bz;

    ft232h_model u_ft (
        .clkout    (usb_clk),
        .d         (usb_d),
        .rxf_n     (usb_rxf_n),
        .txe_n     (usb_txe_n),
        .rd_n      (pin_rd_n),
        .wr_n      (pin_wr_n),
        .oe_n      (pin_oe_n),
        .siwu_n    (pin_siwu_n),
        .dut_drive (pin_oe)
    );

    wire         rb_start, rb_space, rb_write, rb_done;
    wire [15:0]  rb_addr;
    wire [31:0]  rb_wdata, rb_rdata;
    wire [1:0]   rb_status;
    wire         host_req, host_write, host_ack, host_wbuf_we;
    wire [23:0]  host_addr;
    wire [7:0]   host_count, host_wbuf_addr, host_rbuf_addr;
    wire [31:0]  host_wbuf_data, host_rbuf_data;
    wire         dr_flush, dr_flushing, dr_entry_valid, dr_entry_take;
    wire [9:0]   dr_mark;
    wire [143:0] dr_entry;
    wire         tr_u_running, tr_rd_en;
    wire [12:0]  tr_u_held;
    wire [11:0]  tr_rd_index;
    wire [143:0] tr_rd_data;

    usb_bridge #(.TIMEOUT(4000)) u_bridge (
        .clk(usb_clk), .rst_n(usb_rst_n), .srst(usb_srst), .srst_next(usb_srst_next),
        .usb_d_i(usb_d), .usb_d_o(d_o), .usb_d_oe(d_oe), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(rd_n), .usb_wr_n(wr_n), .usb_oe_n(oe_n), .usb_siwu_n(siwu_n),
        .rb_start(rb_start), .rb_space(rb_space), .rb_write(rb_write), .rb_addr(rb_addr),
        .rb_wdata(rb_wdata), .rb_done(rb_done), .rb_status(rb_status), .rb_rdata(rb_rdata),
        .host_req(host_req), .host_write(host_write), .host_addr(host_addr), .host_count(host_count),
        .host_ack(host_ack), .host_busy(1'b0), .host_wbuf_we(host_wbuf_we), .host_wbuf_addr(host_wbuf_addr),
        .host_wbuf_data(host_wbuf_data), .host_rbuf_addr(host_rbuf_addr), .host_rbuf_data(host_rbuf_data),
        .dr_flush(dr_flush), .dr_mark(dr_mark), .dr_flushing(dr_flushing), .dr_entry_valid(dr_entry_valid),
        .dr_entry(dr_entry), .dr_entry_take(dr_entry_take),
        .tr_running(tr_u_running), .tr_held(tr_u_held), .tr_rd_en(tr_rd_en), .tr_rd_index(tr_rd_index),
        .tr_rd_data(tr_rd_data)
    );

    // ================================================================
    // REGISTER BUS AND REGISTER BLOCK
    // ================================================================

    localparam REG_TIMEOUT = 3000;

    wire        c_valid, c_space, c_write, c_done, c_error;
    wire [15:0] c_addr;
    wire [31:0] c_wdata, c_rdata;

    reg_cross #(.TIMEOUT(REG_TIMEOUT)) u_cross (
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .usb_srst(usb_srst),
        .u_start(rb_start), .u_space(rb_space), .u_write(rb_write), .u_addr(rb_addr), .u_wdata(rb_wdata),
        .u_busy(), .u_done(rb_done), .u_status(rb_status), .u_rdata(rb_rdata),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .core_srst(core_srst),
        .c_valid(c_valid), .c_space(c_space), .c_write(c_write), .c_addr(c_addr), .c_wdata(c_wdata),
        .c_done(c_done), .c_error(c_error), .c_rdata(c_rdata)
    );

    // Unit-side stimulus and stubs, core domain
    reg  [7:0]    parser_cnt0 = 8'd0, parser_cnt1 = 8'd0;
    reg  [1:0]    lookup_miss = 2'd0;
    reg  [20:0]   tracker_cnt0 = 21'd0, tracker_cnt1 = 21'd0;
    reg  [10:0]   dup_bytes0 = 11'd0, dup_bytes1 = 11'd0;
    reg  [1:0]    rx_lost = 2'd0;
    reg  [1:0]    fence_busy = 2'd0;

    wire          drain_go, drain_ack;
    wire [15:0]   drain_max, drain_n;
    wire [9:0]    drain_mark;
    wire [15:0]   time_now;
    wire [1:0]    fence_req;
    wire [1:0]    mdio_start, mdio_busy;
    wire [53:0]   mdio_cmd;
    wire [31:0]   mdio_rdata;
    wire          cq_clear;
    wire [9:0]    cq_count, cq_head, cq_tail;
    wire [31:0]   cq_lost;
    wire          hc_valid, tc_unused;
    reg           hc_ready = 1'b0, hc_done = 1'b0;
    wire [1:0]    hc_op;
    wire [9:0]    hc_conn;
    wire [107:0]  hc_wdata;
    reg  [2:0]    hc_status = 3'd0;
    reg  [107:0]  hc_rdata = 108'd0;
    wire [1:0]    tc_valid;
    reg  [1:0]    tc_ready = 2'b00, tc_done = 2'b00;
    wire [3:0]    tc_op;
    wire [9:0]    tc_conn;
    wire [255:0]  tc_data;
    reg  [7:0]    tc_status = 8'd0;
    reg  [511:0]  tc_rdata = 512'd0;
    wire          st_we;
    wire [9:0]    st_index;
    wire [143:0]  st_wdata;
    wire [1:0]    rb_we;
    wire [10:0]   rb_addr_t;
    wire [71:0]   rb_wdata_t;
    wire          trace_arm, trace_stop, trig_event_en, trig_lane, trig_lane_en, trig_conn_en;
    wire [2:0]    trig_event;
    wire [9:0]    trig_conn;
    wire [11:0]   trace_pre;
    wire [12:0]   trace_post;
    wire          trace_running, trace_triggered;
    wire [12:0]   trace_held;
    wire [31:0]   trace_lost;

    host_regs #(.CMD_TIMEOUT(400)) u_regs (
        .clk(core_clk), .rst_n(core_rst_n), .srst(core_srst),
        .c_valid(c_valid), .c_space(c_space), .c_write(c_write), .c_addr(c_addr), .c_wdata(c_wdata),
        .c_done(c_done), .c_error(c_error), .c_rdata(c_rdata),
        .drain_go(drain_go), .drain_max(drain_max), .drain_ack(drain_ack), .drain_n(drain_n),
        .drain_mark(drain_mark),
        .soft_req_core(soft_req_core), .soft_req_usb(soft_req_usb), .soft_req_sdram(soft_req_sdram),
        .soft_req_tx(soft_req_tx), .soft_req_rx(soft_req_rx), .phy_reset(phy_reset),
        .port_enable(port_enable), .lock_core(1'b1), .lock_mem(1'b1), .rx_lost(rx_lost),
        .epoch_full(1'b0), .sdram_ready(ctrl_ready), .time_now(time_now),
        .fence_req(fence_req), .fence_busy(fence_busy),
        .mdio_start(mdio_start), .mdio_cmd(mdio_cmd), .mdio_busy(mdio_busy), .mdio_rdata(mdio_rdata),
        .parser_cnt0(parser_cnt0), .parser_cnt1(parser_cnt1), .lookup_miss(lookup_miss),
        .tracker_cnt0(tracker_cnt0), .tracker_cnt1(tracker_cnt1), .dup_bytes0(dup_bytes0),
        .dup_bytes1(dup_bytes1), .rx_bad({16'd22, 16'd11}), .rx_no_fit({16'd24, 16'd13}),
        .rx_abort({16'd26, 16'd15}), .fault_lost0(16'd17), .fault_lost1(16'd28),
        .defer_lost0(16'd19), .defer_lost1(16'd30),
        .cq_head(cq_head), .cq_tail(cq_tail), .cq_count(cq_count), .cq_lost(cq_lost),
        .cq_clear(cq_clear),
        .hc_valid(hc_valid), .hc_ready(hc_ready), .hc_op(hc_op), .hc_conn(hc_conn), .hc_wdata(hc_wdata),
        .hc_done(hc_done), .hc_status(hc_status), .hc_where(2'd2), .hc_bucket1(10'h34C),
        .hc_bucket2(10'h1F5), .hc_rdata(hc_rdata),
        .tc_valid(tc_valid), .tc_ready(tc_ready), .tc_op(tc_op), .tc_conn(tc_conn), .tc_data(tc_data),
        .tc_done(tc_done), .tc_status(tc_status), .tc_rdata(tc_rdata),
        .st_we(st_we), .st_index(st_index), .st_wdata(st_wdata),
        .rb_we(rb_we), .rb_addr(rb_addr_t), .rb_wdata(rb_wdata_t),
        .trace_arm(trace_arm), .trace_stop(trace_stop), .trig_event(trig_event),
        .trig_event_en(trig_event_en), .trig_lane(trig_lane), .trig_lane_en(trig_lane_en),
        .trig_conn(trig_conn), .trig_conn_en(trig_conn_en), .trace_pre(trace_pre), .trace_post(trace_post),
        .trace_running(trace_running), .trace_triggered(trace_triggered), .trace_held(trace_held),
        .trace_lost(trace_lost)
    );

    // ================================================================
    // COMPLETION QUEUE AND DRAIN
    // ================================================================

    reg          post_valid = 1'b0;
    reg  [143:0] post_entry = 144'd0;
    wire         post_ready;
    wire         dr_rd_en, dr_advance;
    wire [8:0]   dr_rd_index;
    wire [9:0]   dr_advance_n;
    wire [143:0] dr_rd_data;

    cq_queue u_cq (
        .clk(core_clk), .rst_n(core_rst_n), .clear(cq_clear),
        .p0_valid(post_valid), .p0_ready(post_ready), .p0_entry(post_entry),
        .p1_valid(1'b0), .p1_ready(), .p1_entry(144'd0),
        .dr_count(cq_count), .dr_rd_en(dr_rd_en), .dr_rd_index(dr_rd_index), .dr_rd_data(dr_rd_data),
        .dr_advance(dr_advance), .dr_advance_n(dr_advance_n),
        .head(cq_head), .tail(cq_tail), .overflow(), .lost(cq_lost), .posted()
    );

    cq_drain u_drain (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .clear(cq_clear),
        .go(drain_go), .go_max(drain_max), .go_ack(drain_ack), .go_n(drain_n), .go_mark(drain_mark),
        .dr_count(cq_count), .dr_rd_en(dr_rd_en), .dr_rd_index(dr_rd_index), .dr_rd_data(dr_rd_data),
        .dr_advance(dr_advance), .dr_advance_n(dr_advance_n),
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .usb_srst(usb_srst),
        .u_flush(dr_flush), .u_mark(dr_mark), .u_flushing(dr_flushing),
        .u_entry_valid(dr_entry_valid), .u_entry(dr_entry), .u_entry_take(dr_entry_take)
    );

    // ================================================================
    // PHY MANAGEMENT
    // ================================================================

    // The engines as the shell instances them, each with a clause 22 PHY stub at its own
    // address (PHY 0 at 3, PHY 1 at 1) and a pull-up on the line.
    wire [1:0]  mdc, mdio_o, mdio_oe, phy_drive, phy_dout;
    wire [1:0]  mdio_line = {(mdio_oe[1] ? mdio_o[1] : 1'b1) & (phy_drive[1] ? phy_dout[1] : 1'b1),
                             (mdio_oe[0] ? mdio_o[0] : 1'b1) & (phy_drive[0] ? phy_dout[0] : 1'b1)};

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_mdio
            mdio u_mdio (
                .clk(core_clk), .rst_n(core_rst_n), .srst(1'b0),
                .start(mdio_start[g]), .write(!mdio_cmd[27*g + 26]), .phy_addr(mdio_cmd[27*g + 21 +: 5]),
                .reg_addr(mdio_cmd[27*g + 16 +: 5]), .wdata(mdio_cmd[27*g +: 16]),
                .busy(mdio_busy[g]), .rdata(mdio_rdata[16*g +: 16]),
                .mdc(mdc[g]), .mdio_o(mdio_o[g]), .mdio_oe(mdio_oe[g]), .mdio_i(mdio_line[g])
            );

            mdio_stub #(.ADDR(g == 0 ? 5'd3 : 5'd1)) u_phy (
                .mdc(mdc[g]), .line(mdio_line[g]), .master_oe(mdio_oe[g]),
                .drive(phy_drive[g]), .dout(phy_dout[g])
            );
        end
    endgenerate

    // ================================================================
    // TRACE
    // ================================================================

    reg  [1:0]   ev_valid = 2'b00;
    reg  [126:0] ev_record0 = 127'd0, ev_record1 = 127'd0;

    trace_buf u_trace (
        .clk(core_clk), .rst_n(core_rst_n), .srst(core_srst), .test_en(1'b0),
        .arm(trace_arm), .stop(trace_stop), .trig_event(trig_event), .trig_event_en(trig_event_en),
        .trig_lane(trig_lane), .trig_lane_en(trig_lane_en), .trig_conn(trig_conn),
        .trig_conn_en(trig_conn_en), .pre_depth(trace_pre), .post_count(trace_post),
        .running(trace_running), .triggered(trace_triggered), .held(trace_held), .lost(trace_lost),
        .time_now(time_now), .ev_valid(ev_valid), .ev_record0(ev_record0), .ev_record1(ev_record1),
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .u_running(tr_u_running), .u_held(tr_u_held),
        .u_rd_en(tr_rd_en), .u_rd_index(tr_rd_index), .u_rd_data(tr_rd_data)
    );

    // ================================================================
    // SDRAM HOST PORT
    // ================================================================

    // Stands in for the SDRAM arbiter's host port: request and acknowledge through two-flop
    // synchronizers, a 256-word write buffer and read buffer, and host memory behind them.
    // host_stall keeps a request from ever being served.
    reg  [31:0] wbuf [0:255];
    reg  [31:0] rbuf [0:255];
    reg  [31:0] hmem [0:262143];
    reg  [31:0] rbuf_q = 32'd0;
    reg  [1:0]  req_meta = 2'b00, ack_meta = 2'b00;
    reg         ack_q = 1'b0;
    reg         host_stall = 1'b0;
    integer     served = 0;

    always @(posedge usb_clk) begin
        if (host_wbuf_we)
            wbuf[host_wbuf_addr] <= host_wbuf_data;
        rbuf_q   <= rbuf[host_rbuf_addr];
        ack_meta <= {ack_meta[0], ack_q};
    end

    assign host_rbuf_data = rbuf_q;
    assign host_ack       = ack_meta[1];

    always @(posedge sd_clk) begin : host_port
        integer n, w;
        req_meta <= {req_meta[0], host_req};
        if (!req_meta[1])
            ack_q <= 1'b0;
        else if (!ack_q && !host_stall) begin
            n = host_count + 1;
            repeat (8 + n + ($unsigned($random) % 32)) @(posedge sd_clk);
            for (w = 0; w < n; w = w + 1) begin
                if (host_write)
                    hmem[(host_addr + w) % 262144] = wbuf[w];
                else
                    rbuf[w] = hmem[(host_addr + w) % 262144];
            end
            served = served + 1;
            ack_q <= 1'b1;
        end
    end

    reg ctrl_ready_q = 1'b0;

    initial #3000 ctrl_ready_q = 1'b1;

    assign ctrl_ready = ctrl_ready_q;

    // ================================================================
    // UNIT STUBS
    // ================================================================

    // Lookup: takes a command after two cycles, answers six later. Write stores the key
    // entry, read returns it, insert and remove answer status 0 and 2.
    reg [107:0] key_store [0:1023];
    integer     hc_phase;

    initial hc_phase = 0;

    always @(posedge core_clk) begin
        hc_ready <= 1'b0;
        hc_done  <= 1'b0;
        if (hc_phase == 0 && hc_valid) begin
            hc_phase <= 1;
        end else if (hc_phase == 1) begin
            hc_ready <= 1'b1;
            hc_phase <= 2;
        end else if (hc_phase >= 2 && hc_phase < 8) begin
            hc_phase <= hc_phase + 1;
        end else if (hc_phase == 8) begin
            hc_done  <= 1'b1;
            hc_phase <= 0;
            case (u_regs.cmd_op[1:0])
                2'd0: begin key_store[hc_conn] <= hc_wdata; hc_status <= 3'd0; hc_rdata <= hc_wdata; end
                2'd1: hc_status <= 3'd0;
                2'd2: hc_status <= 3'd2;
                default: begin hc_status <= 3'd0; hc_rdata <= key_store[hc_conn]; end
            endcase
        end
    end

    // Tracker lane 0 answers with status op + 1 and, for read ops, the window inverted.
    // Lane 1 never takes a command unless tk1_alive is set.
    reg tk1_alive = 1'b0;

    always @(posedge core_clk) begin
        tc_ready <= 2'b00;
        tc_done  <= 2'b00;
        if (tc_valid[0] && !tc_ready[0]) begin
            tc_ready[0]     <= 1'b1;
            tc_status[3:0]  <= tc_op + 4'd1;
            tc_rdata[255:0] <= ~tc_data;
        end
        if (tc_ready[0])
            tc_done[0] <= 1'b1;
        if (tc_valid[1] && !tc_ready[1] && tk1_alive)
            tc_ready[1] <= 1'b1;
        if (tc_ready[1])
            tc_done[1] <= 1'b1;
    end

    // STag and receive-buffer writes are recorded
    reg [143:0] stag_seen;
    reg [9:0]   stag_index_seen;
    integer     stag_writes, rb_writes;
    reg [71:0]  rb_seen;
    reg [10:0]  rb_addr_seen;
    reg [1:0]   rb_lane_seen;

    initial begin
        stag_writes = 0;
        rb_writes   = 0;
    end

    always @(posedge core_clk) begin
        if (st_we) begin
            stag_writes     = stag_writes + 1;
            stag_seen       = st_wdata;
            stag_index_seen = st_index;
        end
        if (rb_we != 2'b00) begin
            rb_writes    = rb_writes + 1;
            rb_seen      = rb_wdata_t;
            rb_addr_seen = rb_addr_t;
            rb_lane_seen = rb_we;
        end
    end

    // Fence: the completion unit shows busy from 5 cycles after the request for 200 cycles
    integer fence_age [0:1];

    initial begin
        fence_age[0] = -1;
        fence_age[1] = -1;
    end

    always @(posedge core_clk) begin : fence_stub
        integer k;
        for (k = 0; k < 2; k = k + 1) begin
            if (fence_req[k])
                fence_age[k] = 0;
            else if (fence_age[k] >= 0)
                fence_age[k] = fence_age[k] + 1;
            fence_busy[k] <= fence_age[k] >= 5 && fence_age[k] < 205;
            if (fence_age[k] >= 205)
                fence_age[k] = -1;
        end
    end

    // Accesses that the core side finishes after the usb side has given up on them
    integer late_takes;

    initial late_takes = 0;

    always @(posedge core_clk)
        if (c_done && !u_cross.req)
            late_takes = late_takes + 1;

    // The counter sweep must take every counter at least once in any 54 core cycles
    integer sweep_age [0:63];
    integer sweep_misses;

    initial begin : sweep_init
        integer k;
        sweep_misses = 0;
        for (k = 0; k < 64; k = k + 1)
            sweep_age[k] = 0;
    end

    always @(posedge core_clk) begin : sweep_watch
        integer k;
        if (core_rst_n) begin
            for (k = 0; k < 64; k = k + 1) begin
                if (k % 32 <= 26) begin
                    if (u_regs.sweep == k)
                        sweep_age[k] = 0;
                    else
                        sweep_age[k] = sweep_age[k] + 1;
                    if (sweep_age[k] == 54) begin
                        sweep_misses = sweep_misses + 1;
                        if (sweep_misses <= 3)
                            $display("%t   counter %0d not taken by the sweep for 54 cycles", $realtime, k);
                    end
                end
            end
        end
    end

    // ================================================================
    // HOST SIDE HELPERS
    // ================================================================

    localparam GET_LIMIT = 400000;

    reg test_ok;

    task check;
        input        ok;
        input [8*64-1:0] what;
        begin
            if (!ok) begin
                test_ok = 1'b0;
                checks_failed = checks_failed + 1;
                $display("%t   FAIL: %0s", $realtime, what);
            end
        end
    endtask

    task get_byte;
        output [7:0] value;
        reg ok;
        begin
            u_ft.get(value, ok, GET_LIMIT);
            if (!ok) begin
                check(1'b0, "no response byte");
                value = 8'hEE;
            end
        end
    endtask

    task get16;
        output [15:0] value;
        reg [7:0] b0, b1;
        begin
            get_byte(b0);
            get_byte(b1);
            value = {b1, b0};
        end
    endtask

    task get32;
        output [31:0] value;
        reg [15:0] h0, h1;
        begin
            get16(h0);
            get16(h1);
            value = {h1, h0};
        end
    endtask

    task get144;
        output [143:0] value;
        integer k;
        reg [7:0] b;
        begin
            for (k = 0; k < 18; k = k + 1) begin
                get_byte(b);
                value[8*k +: 8] = b;
            end
        end
    endtask

    task reg_write;
        input  [15:0] addr;
        input  [31:0] data;
        output [7:0]  status;
        reg    [7:0]  op;
        begin
            u_ft.put(8'h01);
            u_ft.put16(addr);
            u_ft.put32(data);
            get_byte(op);
            get_byte(status);
            check(op == 8'h81, "register write response opcode");
        end
    endtask

    task reg_read;
        input  [15:0] addr;
        output [7:0]  status;
        output [31:0] data;
        reg    [7:0]  op;
        begin
            u_ft.put(8'h02);
            u_ft.put16(addr);
            get_byte(op);
            get_byte(status);
            get32(data);
            check(op == 8'h82, "register read response opcode");
        end
    endtask

    task expect_read;
        input [15:0] addr;
        input [31:0] expected;
        input [8*64-1:0] what;
        reg   [7:0]  status;
        reg   [31:0] data;
        begin
            reg_read(addr, status, data);
            check(status == 8'd0, what);
            check(data == expected, what);
            if (data !== expected)
                $display("      read 0x%04h: 0x%08h, expected 0x%08h", addr, data, expected);
        end
    endtask

    task expect_write;
        input [15:0] addr;
        input [31:0] data;
        reg   [7:0]  status;
        begin
            reg_write(addr, data, status);
            check(status == 8'd0, "register write status");
        end
    endtask

    task begin_test;
        input [8*24-1:0] name;
        begin
            test_ok = 1'b1;
            $display("%t TEST %0s", $realtime, name);
        end
    endtask

    task end_test;
        input [8*24-1:0] name;
        begin
            if (test_ok) begin
                passed = passed + 1;
                $display("%t PASS %0s", $realtime, name);
            end else begin
                failed = failed + 1;
                $display("%t FAIL %0s", $realtime, name);
            end
        end
    endtask

    function selected;
        input [8*24-1:0] name;
        begin
            selected = (only == "") || (only == name);
        end
    endfunction

    function [143:0] entry_of;
        input integer n;
        reg [15:0] k;
        begin
            k = n;
            entry_of = {k, 16'hA5A5, ~k, 32'h1234_5678 + n, 32'hDEAD_BEEF, 16'd0, k};
        end
    endfunction

    function [126:0] event_of;
        input [2:0]  kind;
        input [9:0]  conn;
        input [31:0] seq;
        begin
            event_of = {kind, conn, 4'd3, seq, 11'd64, seq + 32'd64, 35'h5_0000_0001};
        end
    endfunction

    // ================================================================
    // REGISTER MAP CONSTANTS
    // ================================================================

    localparam [15:0] R_ID = 16'h0000, R_VERSION = 16'h0001, R_SCRATCH = 16'h0002, R_SOFT = 16'h0003;
    localparam [15:0] R_STATUS = 16'h0004, R_STICKY = 16'h0005, R_PORTS = 16'h0006;
    localparam [15:0] R_CYCLE_LO = 16'h0007, R_CYCLE_HI = 16'h0008, R_FENCE = 16'h0009;
    localparam [15:0] R_CNT_CLEAR = 16'h000A;
    localparam [15:0] R_CQ_HEAD = 16'h0010, R_CQ_TAIL = 16'h0011, R_CQ_COUNT = 16'h0012;
    localparam [15:0] R_CQ_STATUS = 16'h0013, R_CQ_LOST = 16'h0014, R_CQ_CTRL = 16'h0015;
    localparam [15:0] R_CMD = 16'h0020, R_CMD_STAT = 16'h0021, R_CMD_RES = 16'h0022, R_DATA = 16'h0030;
    localparam [15:0] R_TR_CTRL = 16'h0040, R_TR_TRIG = 16'h0041, R_TR_PRE = 16'h0042;
    localparam [15:0] R_TR_POST = 16'h0043, R_TR_HELD = 16'h0044, R_TR_LOST = 16'h0045;
    localparam [15:0] R_MDIO0_CMD = 16'h0050, R_MDIO0_ST = 16'h0051;
    localparam [15:0] R_MDIO1_CMD = 16'h0052, R_MDIO1_ST = 16'h0053;

    // ================================================================
    // TESTS
    // ================================================================

    `include "host_tests.vh"

    initial begin
        #200;
        por_n = 1'b1;
        repeat (40) @(posedge usb_clk);

        if (selected("registers"))      t_registers;
        if (selected("unknown_opcode")) t_unknown_opcode;
        if (selected("out_of_map"))     t_out_of_map;
        if (selected("flow_control"))   t_flow_control;
        if (selected("counters"))       t_counters;
        if (selected("counters_rate"))  t_counters_rate;
        if (selected("tables"))         t_tables;
        if (selected("fence"))          t_fence;
        if (selected("mdio"))           t_mdio;
        if (selected("drain_empty"))    t_drain_empty;
        if (selected("drain_full"))     t_drain_full;
        if (selected("trace"))          t_trace;
        if (selected("trace_running"))  t_trace_running;
        if (selected("trace_lost"))     t_trace_lost;
        if (selected("memory"))         t_memory;
        if (selected("mem_timeout"))    t_mem_timeout;
        if (selected("reg_timeout"))    t_reg_timeout;
        if (selected("late_take"))      t_late_take;
        if (selected("core_reset"))     t_core_reset;
        if (selected("usb_reset"))      t_usb_reset;
        if (selected("drain_cut"))      t_drain_cut;
        if (selected("usb_cut_data"))   t_usb_cut_data;
        if (selected("usb_cut_access")) t_usb_cut_access;
        if (plant)                      t_planted;

        check_model;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    task check_model;
        begin
            if (u_ft.errors != 0) begin
                $display("FAIL pin protocol: %0d FT232H model errors", u_ft.errors);
                failed = failed + 1;
            end else begin
                $display("PASS pin protocol (%0d bytes in, %0d out, %0d SIWU# strobes)",
                         u_ft.bytes_read, u_ft.bytes_written, u_ft.siwu_strobes);
                passed = passed + 1;
            end
            if (g_mdio[0].u_phy.errors + g_mdio[1].u_phy.errors != 0) begin
                $display("FAIL MDIO pins: %0d PHY stub errors", g_mdio[0].u_phy.errors + g_mdio[1].u_phy.errors);
                failed = failed + 1;
            end else begin
                $display("PASS MDIO pins");
                passed = passed + 1;
            end
            if (sweep_misses != 0) begin
                $display("FAIL counter sweep: %0d counters waited 54 cycles", sweep_misses);
                failed = failed + 1;
            end else begin
                $display("PASS counter sweep");
                passed = passed + 1;
            end
        end
    endtask

    // Watchdog
    initial begin
        #50_000_000;
        $display("FAIL watchdog: simulation ran past 50 ms");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule

// Clause 22 PHY stub: 32 preamble ones, then ST, OP, PHY and register address, turnaround
// and 16 data bits, sampled on rising MDC. Read data is driven 100 ns after rising MDC.
module mdio_stub #(
    parameter [4:0] ADDR = 5'd0
) (
    input      mdc,
    input      line,
    input      master_oe,
    output reg drive,
    output reg dout
);

    reg [15:0] regs [0:31];
    reg [12:0] header;                  // ST second bit, OP, PHY address, register address
    reg [15:0] data;
    reg        in_frame;
    reg        ours_read;
    integer    ones, index, errors, frames;

    initial begin
        drive    = 1'b0;
        dout     = 1'b1;
        in_frame = 1'b0;
        ones     = 0;
        errors   = 0;
        frames   = 0;
    end

    always @(posedge mdc) begin
        if (drive && master_oe)
            errors = errors + 1;

        if (!in_frame) begin
            if (line) begin
                ones = ones + 1;
            end else if (ones >= 32) begin
                in_frame = 1'b1;
                index    = 0;
                header   = 13'd0;
            end else begin
                ones = 0;
            end
        end else begin
            index = index + 1;
            if (index <= 13)
                header = {header[11:0], line};
            else if (index >= 16 && !ours_read)
                data = {data[14:0], line};

            if (index == 13) begin
                ours_read = header[11:10] == 2'b10 && header[9:5] == ADDR;
                if (!header[12] || header[11:10] == 2'b00 || header[11:10] == 2'b11)
                    errors = errors + 1;
                if (ours_read)
                    data = regs[header[4:0]];
            end else if (index == 14 && ours_read) begin
                #100;
                drive = 1'b1;
                dout  = 1'b0;
            end else if (index >= 15 && index < 31 && ours_read) begin
                #100;
                dout = data[15];
                data = {data[14:0], 1'b0};
            end else if (index == 31) begin
                #100;
                drive = 1'b0;
                if (header[11:10] == 2'b01 && header[9:5] == ADDR)
                    regs[header[4:0]] = data;
                in_frame = 1'b0;
                ones     = 0;
                frames   = frames + 1;
            end
        end
    end

endmodule
