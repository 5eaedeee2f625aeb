`timescale 1ns / 1ps
// Top-level testbench: one reference-model case driven through the FPGA pins.
module tb_top;

    // ================================================================
    // SETTINGS
    // ================================================================

    reg [8*512-1:0] case_dir;
    reg [8*512-1:0] out_dir;
    reg             xcheck_only;        // bring-up and idle only, for the four-state check
    reg             plant_deps;         // add a dependency that no run can meet
    reg             plant_x;            // force one control output unknown
    reg             plant_due;          // lose the last line of expect_due.txt
    reg             plant_budget;       // lane 0's tracker sees df_free one too high
    reg             plant_state;        // flip one bit of a lane 0 state write
    integer         limit_us;
    integer         latency_ns;         // completion latency limit

    initial begin
        xcheck_only = $test$plusargs("xcheck");
        plant_deps  = $test$plusargs("plant_deps");
        plant_x     = $test$plusargs("plant_x");
        plant_due   = $test$plusargs("plant_due");
        plant_budget = $test$plusargs("plant_budget");
        plant_state  = $test$plusargs("plant_state");
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "";
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = ".";
        if (!$value$plusargs("limit_us=%d", limit_us))
            limit_us = 20000;
        if (!$value$plusargs("latency_ns=%d", latency_ns))
            latency_ns = 20000;
    end

    // ================================================================
    // CLOCKS AND RESET BUTTON
    // ================================================================

    reg clk_osc   = 1'b0;
    reg btn_rst_n = 1'b1;

    always #20.0 clk_osc = ~clk_osc;

    // The button is pressed after time 0, so that every asynchronous reset sees an edge
    initial begin
        #10.0;
        btn_rst_n = 1'b0;
        #1000.0;
        btn_rst_n = 1'b1;
    end

    // ================================================================
    // DEVICE
    // ================================================================

    wire [3:0]  led;
    wire        phy0_rxc, phy0_rx_ctl, phy0_txc, phy0_tx_ctl, phy0_mdc, phy0_rst_n;
    wire [3:0]  phy0_rxd, phy0_txd;
    wire        phy1_rxc, phy1_rx_ctl, phy1_txc, phy1_tx_ctl, phy1_mdc, phy1_rst_n;
    wire [3:0]  phy1_rxd, phy1_txd;
    tri1        phy0_mdio, phy1_mdio;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        usb_clk;
    wire [7:0]  usb_d;
    wire        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

    top u_top (
        .clk_osc     (clk_osc),
        .btn_rst_n   (btn_rst_n),
        .led         (led),
        .phy0_rxc    (phy0_rxc),
        .phy0_rxd    (phy0_rxd),
        .phy0_rx_ctl (phy0_rx_ctl),
        .phy0_txc    (phy0_txc),
        .phy0_txd    (phy0_txd),
        .phy0_tx_ctl (phy0_tx_ctl),
        .phy0_mdc    (phy0_mdc),
        .phy0_mdio   (phy0_mdio),
        .phy0_rst_n  (phy0_rst_n),
        .phy0_int_n  (1'b1),
        .phy1_rxc    (phy1_rxc),
        .phy1_rxd    (phy1_rxd),
        .phy1_rx_ctl (phy1_rx_ctl),
        .phy1_txc    (phy1_txc),
        .phy1_txd    (phy1_txd),
        .phy1_tx_ctl (phy1_tx_ctl),
        .phy1_mdc    (phy1_mdc),
        .phy1_mdio   (phy1_mdio),
        .phy1_rst_n  (phy1_rst_n),
        .phy1_int_n  (1'b1),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq),
        .usb_clk     (usb_clk),
        .usb_d       (usb_d),
        .usb_rxf_n   (usb_rxf_n),
        .usb_txe_n   (usb_txe_n),
        .usb_rd_n    (usb_rd_n),
        .usb_wr_n    (usb_wr_n),
        .usb_oe_n    (usb_oe_n),
        .usb_siwu_n  (usb_siwu_n)
    );

    // ================================================================
    // PHYS
    // ================================================================

    reg  [31:0] released = 32'd0;       // sync points the host script has passed
    wire [31:0] reached0, reached1, frames0, frames1, cuts0, cuts1, port_errors0, port_errors1;
    wire        done0, done1;
    wire [31:0] soft_cuts0, soft_cuts1;
    wire        reset_request0, reset_request1;
    wire        srst_rx0, srst_rx1, srst_usb, srst_tx;

    // Soft resets of the domains, seen inside the device. The synthesized netlist keeps
    // no such names, so its build leaves them low and the reset cases cannot pass there.
`ifdef RTL_PROBES
    assign srst_rx0 = u_top.srst_rx0;
    assign srst_rx1 = u_top.srst_rx1;
    assign srst_usb = u_top.srst_usb;
    assign srst_tx  = u_top.srst_tx;
`else
    assign {srst_rx0, srst_rx1, srst_usb, srst_tx} = 4'b0000;
`endif

    port_driver #(.PORT(0)) u_port0 (
        .rxc      (phy0_rxc),
        .rxd      (phy0_rxd),
        .rx_ctl   (phy0_rx_ctl),
        .released (released),
        .reached  (reached0),
        .done     (done0),
        .frames   (frames0),
        .cuts     (cuts0),
        .soft_cuts (soft_cuts0),
        .reset_request (reset_request0),
        .rx_srst  (srst_rx0),
        .errors   (port_errors0)
    );

    port_driver #(.PORT(1)) u_port1 (
        .rxc      (phy1_rxc),
        .rxd      (phy1_rxd),
        .rx_ctl   (phy1_rx_ctl),
        .released (released),
        .reached  (reached1),
        .done     (done1),
        .frames   (frames1),
        .cuts     (cuts1),
        .soft_cuts (soft_cuts1),
        .reset_request (reset_request1),
        .rx_srst  (srst_rx1),
        .errors   (port_errors1)
    );

    // PHY management, one PHY on each MDIO bus at its own address
    localparam [4:0]  MDIO_ADDRESS0 = 5'd1;
    localparam [4:0]  MDIO_ADDRESS1 = 5'd3;
    localparam [15:0] PHY_ID1       = 16'h0A5A;
    localparam [15:0] PHY_ID2       = 16'hC3E1;

    mdio_phy_model #(.ADDRESS(MDIO_ADDRESS0), .ID1(PHY_ID1), .ID2(PHY_ID2)) u_mdio0 (
        .mdc  (phy0_mdc),
        .mdio (phy0_mdio)
    );

    mdio_phy_model #(.ADDRESS(MDIO_ADDRESS1), .ID1(PHY_ID1), .ID2(PHY_ID2 + 16'd1)) u_mdio1 (
        .mdc  (phy1_mdc),
        .mdio (phy1_mdio)
    );

    // ================================================================
    // FT232H
    // ================================================================

    // The FPGA's strobes reach the FT232H T_OUT after their clock edge. D is one net shared
    // by both sides. The FPGA may drive it only once the FT232H has seen OE# high at a CLKOUT
    // edge, which is when the FT232H has released the bus, and the model's contention and
    // setup checks take that as the FPGA's drive.
    localparam real T_OUT = 5.0;

    reg  ft_rd_n = 1'b1, ft_wr_n = 1'b1, ft_oe_n = 1'b1, ft_siwu_n = 1'b1;
    reg  oe_high_seen = 1'b0;
    wire fpga_may_drive = ft_oe_n && oe_high_seen;

    always @(usb_rd_n or usb_wr_n or usb_oe_n or usb_siwu_n) begin
        ft_rd_n   <= #(T_OUT) usb_rd_n;
        ft_wr_n   <= #(T_OUT) usb_wr_n;
        ft_oe_n   <= #(T_OUT) usb_oe_n;
        ft_siwu_n <= #(T_OUT) usb_siwu_n;
    end

    always @(posedge usb_clk)
        oe_high_seen <= ft_oe_n;

    // The FT232H holds RXF# and TXE# high in a share of the cycles where it could move a
    // byte, so the bridge's flow control is always in use
    integer usb_stall;

    initial begin
        if (!$value$plusargs("usb_stall=%d", usb_stall))
            usb_stall = 10;
        #1.0;
        u_ft.rx_stall = usb_stall;
        u_ft.tx_stall = usb_stall;
    end

    ft232h_model #(.DEPTH(262144)) u_ft (
        .clkout    (usb_clk),
        .d         (usb_d),
        .rxf_n     (usb_rxf_n),
        .txe_n     (usb_txe_n),
        .rd_n      (ft_rd_n),
        .wr_n      (ft_wr_n),
        .oe_n      (ft_oe_n),
        .siwu_n    (ft_siwu_n),
        .dut_drive (fpga_may_drive)
    );

    // ================================================================
    // SDRAM
    // ================================================================

    // Board and pad delays of the I/O budget: every FPGA output, the forwarded clock
    // included, reaches the SDRAM d_out after its register edge, and read data reaches the
    // FPGA's input registers d_in after it leaves the SDRAM. DQ is split into an FPGA side
    // and a memory side. The FPGA is taken to drive DQ whenever its side of the net is not
    // floating while the memory's delayed drive is off.
    real d_out, d_in;

    initial begin
        if (!$value$plusargs("d_out=%f", d_out))
            d_out = 3.65;
        if (!$value$plusargs("d_in=%f", d_in))
            d_in = 1.15;
    end

    reg         m_clk = 1'b0, m_cke = 1'b0, m_cs_n = 1'b1, m_ras_n = 1'b1, m_cas_n = 1'b1;
    reg         m_we_n = 1'b1;
    reg  [1:0]  m_ba = 2'd0;
    reg  [12:0] m_a = 13'd0;
    reg  [3:0]  m_dqm = 4'd0;
    reg  [31:0] m_drive = 32'd0, m_value = 32'd0;
    reg  [3:0]  f_en = 4'd0;
    reg  [31:0] f_value = 32'd0;
    wire [31:0] mem_dq;
    reg  [31:0] fpga_drive;

    always @(sdram_clk) m_clk <= #(d_out) sdram_clk;

    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or
             sdram_a or sdram_dqm) begin
        m_cke   <= #(d_out) sdram_cke;
        m_cs_n  <= #(d_out) sdram_cs_n;
        m_ras_n <= #(d_out) sdram_ras_n;
        m_cas_n <= #(d_out) sdram_cas_n;
        m_we_n  <= #(d_out) sdram_we_n;
        m_ba    <= #(d_out) sdram_ba;
        m_a     <= #(d_out) sdram_a;
        m_dqm   <= #(d_out) sdram_dqm;
    end

    integer bit_index;

    always @(sdram_dq or f_en) begin
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            fpga_drive[bit_index] = !f_en[bit_index / 8] && sdram_dq[bit_index] !== 1'bz;
        m_drive <= #(d_out) fpga_drive;
        m_value <= #(d_out) sdram_dq;
    end

    always @(u_mem.out_en or u_mem.out_val) begin
        f_en    <= #(d_in) u_mem.out_en;
        f_value <= #(d_in) u_mem.out_val;
    end

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_dq
            assign mem_dq[g]   = m_drive[g] ? m_value[g] : 1'bz;
            assign sdram_dq[g] = f_en[g / 8] ? f_value[g] : 1'bz;
        end
    endgenerate

    sdram_model u_mem (
        .clk   (m_clk),
        .cke   (m_cke),
        .cs_n  (m_cs_n),
        .ras_n (m_ras_n),
        .cas_n (m_cas_n),
        .we_n  (m_we_n),
        .ba    (m_ba),
        .a     (m_a),
        .dqm   (m_dqm),
        .dq    (mem_dq)
    );

    integer contention = 0;

    always @(m_drive or u_mem.out_en)
        if (m_drive != 32'd0 && u_mem.out_en != 4'd0) begin
            contention = contention + 1;
            if (contention <= 5)
                $display("%t ERROR FPGA and SDRAM drive DQ together", $realtime);
        end

    // ================================================================
    // ERRORS
    // ================================================================

    integer errors = 0;

    task fail;
        input [8*160-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("%t ERROR %0s", $realtime, what);
        end
    endtask

    // ================================================================
    // UNKNOWN CONTROL OUTPUTS
    // ================================================================

    // Strobes, enables, clocks and resets are checked on both edges of the oscillator from
    // 10 us on, when the PLLs have locked and every domain has left its power-on reset.
    // Address and data outputs are only counted, because they are don't-care until the
    // strobes use them. A tri-stated MDIO reads high through its pull-up, so X there means
    // it is driven unknown.
    wire [31:0] control_outputs = {
        led,
        phy0_txc, phy0_tx_ctl, phy0_mdc, phy0_rst_n,
        phy1_txc, phy1_tx_ctl, phy1_mdc, phy1_rst_n,
        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm,
        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,
        phy0_mdio, phy1_mdio
    };
    wire [22:0] data_outputs = {phy0_txd, phy1_txd, sdram_ba, sdram_a};

    reg     x_watch = 1'b0;
    integer x_errors = 0;
    integer x_data = 0;

    initial begin
        if (plant_x) begin
            #20000.0;
            force u_top.usb_siwu_n = 1'bx;
        end
    end

    always @(clk_osc)
        if (x_watch) begin
            if ((^control_outputs) === 1'bx) begin
                x_errors = x_errors + 1;
                if (x_errors <= 5)
                    $display("%t ERROR unknown control output: %b", $realtime, control_outputs);
            end
            if ((^data_outputs) === 1'bx)
                x_data = x_data + 1;
        end

    // ================================================================
    // DEFERRED STORE BUDGET
    // ================================================================

    // Whenever a tracker lane samples df_free for a work order's FPDU budget, the budget
    // (df_free less the entries that the parked bytes take, defer_cut) must leave room
    // for every deferring FPDU end that placement has already handed on, whether it
    // waits in the register slice, at the poster's input or in its insert. A fence
    // message that holds the poster can delay such an end past the sample. An order is
    // taken as a sample when its budget equals what the tracker's df_free and defer_cut
    // gave in the cycle before, because park, combine and join orders keep the budget
    // of their segment's DECIDE.
    integer budget_errors = 0;
    integer budget_samples = 0;
    integer budget_windows = 0;         // samples with a deferring end still uncounted
    integer budget_kept = 0;            // orders with a budget other than the last df_free

`ifdef RTL_PROBES
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_budget
            wire       clk_core = u_top.clk_core;
            wire       in_valid = u_top.u_subsystem.g_lane[g].fe_valid;
            wire       in_ready = u_top.u_subsystem.g_lane[g].fe_ready;
            wire       in_posts = u_top.u_subsystem.g_lane[g].fe_fault != 4'd0 ||
                                  !u_top.u_subsystem.g_lane[g].fe_tagged ||
                                  (u_top.u_subsystem.g_lane[g].fe_opcode == 4'd2 &&
                                   u_top.u_subsystem.g_lane[g].fe_last);
            wire       in_defers = (u_top.u_subsystem.g_lane[g].fe_crc_pend ||
                                    !u_top.u_subsystem.g_lane[g].fe_crc_ok || in_posts) &&
                                   (u_top.u_subsystem.g_lane[g].fe_beyond ||
                                    u_top.u_subsystem.g_lane[g].fe_crc_pend);
            wire       at_valid  = u_top.u_subsystem.g_lane[g].s_fe_valid;
            wire       at_ready  = u_top.u_subsystem.g_lane[g].s_fe_ready;
            wire       at_defers = u_top.u_subsystem.g_lane[g].u_post.fe_defers;
            wire       linking   = u_top.u_subsystem.g_lane[g].u_post.link_new &&
                                   u_top.u_subsystem.g_lane[g].u_post.src_fe;
            wire [6:0] df_free   = u_top.u_subsystem.g_lane[g].u_post.df_free;
            wire [6:0] seen_free = u_top.u_subsystem.u_tracker.g_lane[g].u_lane.df_free;
            wire [7:0] tag       = u_top.u_subsystem.u_tracker.g_lane[g].u_lane.wo_tag;
            wire [7:0] budget    = u_top.u_subsystem.u_tracker.g_lane[g].u_lane.wo_fpdu_max;
            wire [6:0] cut       = u_top.u_subsystem.u_tracker.g_lane[g].u_lane.defer_cut;

            reg        linked = 1'b0;       // the end at the poster's input has its entry
            reg        known = 1'b0;
            reg [7:0]  last_tag;
            integer    pending, room, last_room, last_pending;
            reg [7:0]  last_free;
            reg [8*160-1:0] text;

            always @(posedge clk_core) begin
                if (known && tag != last_tag && budget != last_free)
                    budget_kept = budget_kept + 1;
                if (known && tag != last_tag && budget == last_free) begin
                    budget_samples = budget_samples + 1;
                    if (last_pending != 0)
                        budget_windows = budget_windows + 1;
                    if (budget > last_room) begin
                        budget_errors = budget_errors + 1;
                        if (budget_errors <= 5) begin
                            $sformat(text, "lane %0d: work order budget %0d, but only %0d deferred entries may be taken",
                                     g, budget, last_room);
                            fail(text);
                        end
                    end
                end
                pending = (at_valid && at_defers && !linked) + (in_valid && !in_ready && in_defers);
                room = df_free - pending - cut;
                if (room < 0)
                    room = 0;
                last_pending = pending;
                last_room = room;
                last_free = (seen_free > cut) ? {1'b0, seen_free - cut} : 8'd0;
                last_tag = tag;
                known = u_top.rst_n_core === 1'b1;
                if (at_valid && at_ready)
                    linked = 1'b0;
                else if (linking)
                    linked = 1'b1;
            end
        end
    endgenerate
`endif

`ifdef RTL_PROBES
    wire [6:0] planted_free = u_top.u_subsystem.g_lane[0].u_post.df_free + 7'd1;

    initial begin
        #1.0;
        if (plant_budget)
            force u_top.u_subsystem.u_tracker.g_lane[0].u_lane.df_free = planted_free;
    end

    // One data bit of every state write after port 0's last frame is inverted on its way
    // into the SRAM, which leaves a single-bit error in the entries that the last segments
    // write back
    reg [575:0] planted_word;

    always @(negedge u_top.u_subsystem.u_tracker.u_state.clk_a)
        if (plant_state && done0 &&
            u_top.u_subsystem.u_tracker.u_state.en_a === 1'b1 &&
            u_top.u_subsystem.u_tracker.u_state.we_a === 1'b1) begin
            planted_word = u_top.u_subsystem.u_tracker.u_state.wdata_a ^ 576'h20;
            force u_top.u_subsystem.u_tracker.u_state.wdata_a = planted_word;
            @(posedge u_top.u_subsystem.u_tracker.u_state.clk_a);
            #1.0;
            release u_top.u_subsystem.u_tracker.u_state.wdata_a;
            $display("%t planted: state write bit 5 inverted", $realtime);
        end
`endif

    // ================================================================
    // HOST
    // ================================================================

`include "host_ops.vh"

    // ================================================================
    // RUN
    // ================================================================

    initial begin
        #(limit_us * 1000.0);
        fail("simulation time limit reached");
        finish_run;
    end

    initial begin
        $timeformat(-9, 1, " ns", 12);
        open_case;
        bring_up;

        if (xcheck_only)
            xcheck_run;
        else
            run_script;

        finish_run;
    end

endmodule
