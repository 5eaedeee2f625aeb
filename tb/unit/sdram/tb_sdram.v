`timescale 1ns / 1ps
// Unit testbench of the write crossings, the SDRAM arbiter and controller against the SDRAM model.
module tb_sdram;

    localparam HOST_PAGES = 8;
    localparam LANE_PAGES = 32;

    // RUN SETTINGS
    reg [8*32-1:0] test;
    integer        seed;
    real           phase;           // sdram_out after sdram
    real           d_out;           // output register to SDRAM pin
    real           d_in;            // SDRAM pin to input register
    reg            flip;
    integer        errors;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "random";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("phase=%f", phase))
            phase = 3.0;
        if (!$value$plusargs("d_out=%f", d_out))
            d_out = 3.65;
        if (!$value$plusargs("d_in=%f", d_in))
            d_in = 1.15;
        flip = $test$plusargs("flip_expected");
        errors = 0;
    end

    // CLOCKS
    reg core_clk = 1'b0;
    reg sd_clk = 1'b0;
    reg sd_clk_out = 1'b0;
    reg usb_clk = 1'b0;

    always #10.0 core_clk = ~core_clk;
    always #4.0 sd_clk = ~sd_clk;
    always #8.333 usb_clk = ~usb_clk;
    always @(sd_clk) sd_clk_out <= #(phase) sd_clk;

    // RESETS
    reg por_n = 1'b0;
    reg core_soft = 1'b0;
    reg sd_soft = 1'b0;
    wire core_rst_n, core_srst, sd_rst_n, sd_srst, usb_rst_n, usb_srst;

    rst_sync u_core_rst (.clk(core_clk), .por_n(por_n), .soft_req(core_soft), .rst_n(core_rst_n), .srst(core_srst));
    rst_sync u_sd_rst   (.clk(sd_clk),   .por_n(por_n), .soft_req(sd_soft),   .rst_n(sd_rst_n),   .srst(sd_srst));
    rst_sync u_usb_rst  (.clk(usb_clk),  .por_n(por_n), .soft_req(1'b0),      .rst_n(usb_rst_n),  .srst(usb_srst));

    // LANES
    wire        l0_wr_valid, l0_wr_ready, l0_wr_last, l1_wr_valid, l1_wr_ready, l1_wr_last;
    wire [23:0] l0_wr_addr, l1_wr_addr;
    wire [31:0] l0_wr_data, l1_wr_data;
    wire [3:0]  l0_wr_be, l1_wr_be;
    wire [9:0]  l0_tag, l0_ack, l1_tag, l1_ack;

    lane_driver #(.LANE(0), .PAGES(LANE_PAGES)) u_lane0 (
        .clk(core_clk), .srst(core_srst),
        .wr_valid(l0_wr_valid), .wr_ready(l0_wr_ready), .wr_addr(l0_wr_addr),
        .wr_data(l0_wr_data), .wr_be(l0_wr_be), .wr_last(l0_wr_last),
        .wr_tag(l0_tag), .wr_ack(l0_ack)
    );

    lane_driver #(.LANE(1), .PAGES(LANE_PAGES)) u_lane1 (
        .clk(core_clk), .srst(core_srst),
        .wr_valid(l1_wr_valid), .wr_ready(l1_wr_ready), .wr_addr(l1_wr_addr),
        .wr_data(l1_wr_data), .wr_be(l1_wr_be), .wr_last(l1_wr_last),
        .wr_tag(l1_tag), .wr_ack(l1_ack)
    );

    // CROSSINGS
    wire        b0_valid, s0_valid, take0, take0_last, b1_valid, s1_valid, take1, take1_last;
    wire [9:0]  b0_entry, b1_entry;
    wire [14:0] s0_start, s1_start;
    wire [31:0] d0_data, d1_data;
    wire [3:0]  d0_be, d1_be;

    wr_cross u_x0 (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .core_srst(core_srst),
        .wr_valid(l0_wr_valid), .wr_ready(l0_wr_ready), .wr_addr(l0_wr_addr), .wr_data(l0_wr_data),
        .wr_be(l0_wr_be), .wr_last(l0_wr_last), .wr_tag(l0_tag), .wr_ack(l0_ack),
        .sd_clk(sd_clk), .sd_rst_n(sd_rst_n), .sd_srst(sd_srst),
        .beat_valid(b0_valid), .beat_entry(b0_entry), .burst_valid(s0_valid), .burst_start(s0_start),
        .take_data(d0_data), .take_be(d0_be), .take(take0), .take_last(take0_last)
    );

    wr_cross u_x1 (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .core_srst(core_srst),
        .wr_valid(l1_wr_valid), .wr_ready(l1_wr_ready), .wr_addr(l1_wr_addr), .wr_data(l1_wr_data),
        .wr_be(l1_wr_be), .wr_last(l1_wr_last), .wr_tag(l1_tag), .wr_ack(l1_ack),
        .sd_clk(sd_clk), .sd_rst_n(sd_rst_n), .sd_srst(sd_srst),
        .beat_valid(b1_valid), .beat_entry(b1_entry), .burst_valid(s1_valid), .burst_start(s1_start),
        .take_data(d1_data), .take_be(d1_be), .take(take1), .take_last(take1_last)
    );

    // ARBITER AND CONTROLLER
    wire        job_valid, job_ready, job_write, beat_take, take_last, rd_valid, ctrl_ready;
    wire [1:0]  job_src, cur_src, take_src;
    wire [23:0] job_addr, beat_addr, second_addr;
    wire [31:0] beat_data, second_data, rd_data;
    wire [3:0]  beat_be, second_be;
    wire [11:0] views_next;
    wire [1:0]  lane_take, lane_take_last;

    reg         host_req = 1'b0;
    reg         host_write = 1'b0;
    reg  [23:0] host_addr = 24'd0;
    reg  [7:0]  host_count = 8'd0;
    wire        host_ack, host_busy;
    reg         host_wbuf_we = 1'b0;
    reg  [7:0]  host_wbuf_addr = 8'd0;
    reg  [31:0] host_wbuf_data = 32'd0;
    reg  [7:0]  host_rbuf_addr = 8'd0;
    wire [31:0] host_rbuf_data;

    wr_arbiter u_arb (
        .clk(sd_clk), .rst_n(sd_rst_n), .srst(sd_srst),
        .l0_beat_valid(b0_valid), .l0_beat_entry(b0_entry), .l0_burst_valid(s0_valid),
        .l0_burst_start(s0_start), .l0_data(d0_data), .l0_be(d0_be), .l0_take(take0), .l0_take_last(take0_last),
        .l1_beat_valid(b1_valid), .l1_beat_entry(b1_entry), .l1_burst_valid(s1_valid),
        .l1_burst_start(s1_start), .l1_data(d1_data), .l1_be(d1_be), .l1_take(take1), .l1_take_last(take1_last),
        .job_valid(job_valid), .job_ready(job_ready), .job_src(job_src), .job_write(job_write),
        .job_addr(job_addr), .cur_src(cur_src), .beat_addr(beat_addr), .beat_data(beat_data),
        .beat_be(beat_be), .second_addr(second_addr), .second_data(second_data), .second_be(second_be),
        .views_next(views_next), .beat_take(beat_take), .take_src(take_src), .take_last(take_last),
        .lane_take(lane_take), .lane_take_last(lane_take_last),
        .rd_valid(rd_valid), .rd_data(rd_data),
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n),
        .host_req(host_req), .host_write(host_write), .host_addr(host_addr), .host_count(host_count),
        .host_ack(host_ack), .host_busy(host_busy), .host_wbuf_we(host_wbuf_we), .host_wbuf_addr(host_wbuf_addr),
        .host_wbuf_data(host_wbuf_data), .host_rbuf_addr(host_rbuf_addr), .host_rbuf_data(host_rbuf_data)
    );

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] fpga_dq;

    sdram_ctrl u_ctrl (
        .clk(sd_clk), .clk_out(sd_clk_out), .rst_n(sd_rst_n), .srst(sd_srst), .ready(ctrl_ready),
        .job_valid(job_valid), .job_ready(job_ready), .job_src(job_src), .job_write(job_write),
        .job_addr(job_addr), .cur_src(cur_src), .beat_addr(beat_addr), .beat_data(beat_data),
        .beat_be(beat_be), .second_addr(second_addr), .second_data(second_data), .second_be(second_be),
        .views_next(views_next), .beat_take(beat_take), .take_src(take_src), .take_last(take_last),
        .lane_take(lane_take), .lane_take_last(lane_take_last),
        .rd_valid(rd_valid), .rd_data(rd_data),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(fpga_dq)
    );

    // BOARD
    // Outputs reach the SDRAM d_out after their register edge and read data reaches the
    // input registers d_in after it leaves the SDRAM. The forwarded clock sees d_out too.
    reg         m_clk = 1'b0, m_cke = 1'b0, m_cs_n = 1'b1, m_ras_n = 1'b1, m_cas_n = 1'b1, m_we_n = 1'b1;
    reg  [1:0]  m_ba = 2'd0;
    reg  [12:0] m_a = 13'd0;
    reg  [3:0]  m_dqm = 4'd0;
    reg  [31:0] m_oe = 32'd0, m_val = 32'd0;
    reg  [3:0]  f_en = 4'd0;
    reg  [31:0] f_val = 32'd0;
    wire [31:0] mem_dq;

    always @(sdram_clk) m_clk <= #(d_out) sdram_clk;
    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or
             sdram_ba or sdram_a or sdram_dqm) begin
        m_cke   <= #(d_out) sdram_cke;
        m_cs_n  <= #(d_out) sdram_cs_n;
        m_ras_n <= #(d_out) sdram_ras_n;
        m_cas_n <= #(d_out) sdram_cas_n;
        m_we_n  <= #(d_out) sdram_we_n;
        m_ba    <= #(d_out) sdram_ba;
        m_a     <= #(d_out) sdram_a;
        m_dqm   <= #(d_out) sdram_dqm;
    end
    always @(u_ctrl.io_t or u_ctrl.io_dq) begin
        m_oe  <= #(d_out) ~u_ctrl.io_t;
        m_val <= #(d_out) u_ctrl.io_dq;
    end
    always @(u_mem.out_en or u_mem.out_val) begin
        f_en  <= #(d_in) u_mem.out_en;
        f_val <= #(d_in) u_mem.out_val;
    end

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_bus
            assign mem_dq[g]  = m_oe[g] ? m_val[g] : 1'bz;
            assign fpga_dq[g] = f_en[g / 8] ? f_val[g] : 1'bz;
        end
    endgenerate

    sdram_model u_mem (
        .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
        .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(mem_dq)
    );

    integer contention;
    initial contention = 0;
    always @(m_oe or u_mem.out_en)
        if (m_oe != 32'd0 && u_mem.out_en != 4'd0) begin
            contention = contention + 1;
            if (contention <= 5)
                $display("%t ERROR: FPGA and SDRAM drive DQ together", $realtime);
        end

    // The controller's registered flags of the beat in use must equal the flags that the
    // sources show
    reg [1:0] view_expect;
    integer   view_errors;
    initial view_errors = 0;
    always @(posedge sd_clk)
        if (u_ctrl.cur_valid && !sd_srst) begin
            case ({u_ctrl.cur_src_q, u_ctrl.skip})
                3'b000: view_expect = {u_arb.u_head0.count_one, u_arb.u_head0.head_last};
                3'b001: view_expect = {u_arb.u_head0.count_two, u_arb.u_head0.entries[19]};
                3'b010: view_expect = {u_arb.u_head1.count_one, u_arb.u_head1.head_last};
                3'b011: view_expect = {u_arb.u_head1.count_two, u_arb.u_head1.entries[19]};
                3'b100: view_expect = {u_arb.h_out, u_arb.c_one};
                default: view_expect = {u_arb.h_out & ~u_arb.c_one, u_arb.c_two};
            endcase
            if (view_expect[1] !== u_ctrl.b_valid ||
                (view_expect[1] && view_expect[0] !== u_ctrl.b_last)) begin
                view_errors = view_errors + 1;
                if (view_errors <= 5)
                    $display("%t ERROR: beat flags %b, sources show %b", $realtime,
                             {u_ctrl.b_valid, u_ctrl.b_last}, view_expect);
            end
        end

    // The arbiter ORs the sources' write data, so a source holds data only in its own
    // cycle, four after the take, and reads never coincide
    integer   data_errors;
    reg [3:0] read0 = 4'd0, read1 = 4'd0, read_host = 4'd0;
    initial data_errors = 0;
    always @(posedge sd_clk) begin
        if (por_n && ((read0[3] + read1[3] + read_host[3]) > 1 ||
                      (!read0[3] && {u_arb.l0_head_be, u_arb.l0_head_data} !== 36'd0) ||
                      (!read1[3] && {u_arb.l1_head_be, u_arb.l1_head_data} !== 36'd0) ||
                      (!read_host[3] && u_arb.host_late[71:36] !== 36'd0))) begin
            data_errors = data_errors + 1;
            if (data_errors <= 5)
                $display("%t ERROR: write data outside its cycle or from two sources", $realtime);
        end
        read0     <= {read0[2:0], take0};
        read1     <= {read1[2:0], take1};
        read_host <= {read_host[2:0], u_arb.host_take & u_arb.h_write};
    end

    // A lane's acknowledge count must move at the edge that launches its burst's last
    // WRITE from the I/O registers. Column commands are logged when chosen and matched
    // in order with the commands seen at the pins.
    reg  [2:0]  col_log [0:63];     // source, last
    integer     col_in, col_out, launched0, launched1, launch_errors;
    reg  [9:0]  ack_bin0, ack_bin1;
    integer     k;
    initial begin
        col_in = 0;
        col_out = 0;
        launched0 = 0;
        launched1 = 0;
        launch_errors = 0;
    end
    always @(negedge sd_clk) begin
        if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n) begin
            if (col_out == col_in) begin
                launch_errors = launch_errors + 1;
                $display("%t ERROR: column command at the pins that was never chosen", $realtime);
            end else begin
                if (!sdram_we_n && col_log[col_out % 64] == 3'b001)
                    launched0 = launched0 + 1;
                if (!sdram_we_n && col_log[col_out % 64] == 3'b011)
                    launched1 = launched1 + 1;
                col_out = col_out + 1;
            end
        end
        if (u_ctrl.do_col) begin
            col_log[col_in % 64] = {u_ctrl.cur_src_q, u_ctrl.b_last};
            col_in = col_in + 1;
        end
        ack_bin0[9] = u_x0.ack_gray[9];
        ack_bin1[9] = u_x1.ack_gray[9];
        for (k = 8; k >= 0; k = k - 1) begin
            ack_bin0[k] = ack_bin0[k + 1] ^ u_x0.ack_gray[k];
            ack_bin1[k] = ack_bin1[k + 1] ^ u_x1.ack_gray[k];
        end
        if (ack_bin0 !== launched0[9:0] || ack_bin1 !== launched1[9:0]) begin
            launch_errors = launch_errors + 1;
            if (launch_errors <= 5)
                $display("%t ERROR: acknowledge counts %0d and %0d, last WRITEs launched %0d and %0d",
                         $realtime, ack_bin0, ack_bin1, launched0 % 1024, launched1 % 1024);
        end
    end

    // PAGES
    // Every page is a {row, bank} of its own, so the lanes and the host never share a word
    // and their final contents do not depend on the order of arbitration.
    reg [14:0] pages [0:2*LANE_PAGES+HOST_PAGES-1];
    reg [14:0] host_page [0:HOST_PAGES-1];

    task choose_pages;
        input integer bank_mode;    // 0 random banks, 1 all in bank 0
        integer n, m;
        reg [14:0] p;
        reg        clash;
        begin
            n = 0;
            while (n < 2 * LANE_PAGES + HOST_PAGES) begin
                p = $random(seed);
                if (bank_mode == 1)
                    p[1:0] = 2'd0;
                clash = 1'b0;
                for (m = 0; m < n; m = m + 1)
                    if (pages[m] == p)
                        clash = 1'b1;
                if (!clash) begin
                    pages[n] = p;
                    n = n + 1;
                end
            end
            for (n = 0; n < LANE_PAGES; n = n + 1) begin
                u_lane0.page[n] = pages[n];
                u_lane1.page[n] = pages[LANE_PAGES + n];
            end
            for (n = 0; n < HOST_PAGES; n = n + 1)
                host_page[n] = pages[2 * LANE_PAGES + n];
        end
    endtask

    // HOST ACCESS
    localparam HOST_WORDS = HOST_PAGES * 512;
    reg [31:0] host_data [0:HOST_WORDS-1];
    reg        host_wr   [0:HOST_WORDS-1];
    integer    host_ops;
    integer    withdrawn_words;
    integer    host_max_wait;
    integer    hseed;
    integer    hi;

    initial begin
        host_ops = 0;
        withdrawn_words = 0;
        host_max_wait = 0;
        hseed = 77;
        for (hi = 0; hi < HOST_WORDS; hi = hi + 1) begin
            host_wr[hi] = 1'b0;
            host_data[hi] = 32'd0;
        end
    end

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t ERROR: %0s", $realtime, what);
        end
    endtask

    task host_handshake;
        input        write;
        input [23:0] addr;
        input [8:0]  count;
        real t0;
        integer waited;
        begin
            @(posedge usb_clk);
            host_write <= write;
            host_addr  <= addr;
            host_count <= count - 9'd1;
            @(posedge usb_clk);
            host_req <= 1'b1;
            t0 = $realtime;
            waited = 0;
            while (host_ack !== 1'b1 && waited < 12000) begin
                @(posedge usb_clk);
                waited = waited + 1;
            end
            if (waited >= 12000)
                fail("host request not acknowledged within 200 us");
            if ($rtoi($realtime - t0) > host_max_wait)
                host_max_wait = $rtoi($realtime - t0);
            host_req <= 1'b0;
            while (host_ack !== 1'b0)
                @(posedge usb_clk);
            host_ops = host_ops + 1;
        end
    endtask

    task host_write_words;
        input integer slot;
        input integer col;
        input integer count;
        integer n;
        reg [31:0] d;
        begin
            for (n = 0; n < count; n = n + 1) begin
                d = $random(hseed);
                @(posedge usb_clk);
                host_wbuf_we   <= 1'b1;
                host_wbuf_addr <= n;
                host_wbuf_data <= d;
                host_data[slot * 512 + col + n] = d;
            end
            @(posedge usb_clk);
            host_wbuf_we <= 1'b0;
            host_handshake(1'b1, {host_page[slot], col[8:0]}, count);
            for (n = 0; n < count; n = n + 1)
                host_wr[slot * 512 + col + n] = 1'b1;
        end
    endtask

    // A write withdrawn before its acknowledge, as after a timeout of the USB side. Once
    // host_busy is low the buffer is overwritten at once. Every word of the withdrawn
    // request must then hold its own data or nothing.
    task host_write_withdrawn;
        input integer slot;
        input integer col;
        input integer count;
        input integer hold_cycles;
        integer n, waited, word;
        reg [31:0] first_data [0:255];
        reg [23:0] addr;
        begin
            for (n = 0; n < count; n = n + 1) begin
                first_data[n] = $random(hseed);
                @(posedge usb_clk);
                host_wbuf_we   <= 1'b1;
                host_wbuf_addr <= n;
                host_wbuf_data <= first_data[n];
            end
            @(posedge usb_clk);
            host_wbuf_we <= 1'b0;
            host_write   <= 1'b1;
            host_addr    <= {host_page[slot], col[8:0]};
            host_count   <= count - 1;
            @(posedge usb_clk);
            host_req <= 1'b1;
            repeat (hold_cycles) @(posedge usb_clk);
            host_req <= 1'b0;
            waited = 0;
            while (host_busy !== 1'b0 && waited < 12000) begin
                @(posedge usb_clk);
                if (host_ack === 1'b1)
                    fail("withdrawn request acknowledged");
                waited = waited + 1;
            end
            if (waited >= 12000)
                fail("host_busy stays high after a withdrawn request");
            for (n = 0; n < 256; n = n + 1) begin
                @(posedge usb_clk);
                host_wbuf_we   <= 1'b1;
                host_wbuf_addr <= n;
                host_wbuf_data <= ~first_data[n % count];
            end
            @(posedge usb_clk);
            host_wbuf_we <= 1'b0;
            repeat (200) @(posedge sd_clk);
            for (n = 0; n < count; n = n + 1) begin
                word = slot * 512 + col + n;
                addr = {host_page[slot], col[8:0]} + n;
                if (u_mem.written[addr] != 4'd0) begin
                    if (u_mem.written[addr] != 4'hf || u_mem.mem[addr] !== first_data[n])
                        fail("withdrawn request wrote data that was not its own");
                    host_data[word] = first_data[n];
                    host_wr[word] = 1'b1;
                    withdrawn_words = withdrawn_words + 1;
                end
            end
        end
    endtask

    // Reads words and compares those whose value is known: host pages from the host
    // shadow, lane pages (slot -1 and -2 with a lane page number) from the lane's.
    task host_read_words;
        input integer owner;        // 0 host, 1 lane 0, 2 lane 1
        input integer slot;
        input integer col;
        input integer count;
        integer n, word, k;
        reg [14:0] p;
        reg [31:0] want;
        reg [3:0]  known;
        begin
            p = (owner == 0) ? host_page[slot] : (owner == 1) ? u_lane0.page[slot] : u_lane1.page[slot];
            host_handshake(1'b0, {p, col[8:0]}, count);
            for (n = 0; n < count; n = n + 1) begin
                @(posedge usb_clk);
                host_rbuf_addr <= n;
                @(posedge usb_clk);
                @(negedge usb_clk);
                word = slot * 512 + col + n;
                if (owner == 0) begin
                    want = host_data[word];
                    known = host_wr[word] ? 4'hf : 4'h0;
                end else if (owner == 1) begin
                    want = u_lane0.exp_data[word];
                    known = u_lane0.exp_wr[word];
                end else begin
                    want = u_lane1.exp_data[word];
                    known = u_lane1.exp_wr[word];
                end
                for (k = 0; k < 4; k = k + 1)
                    if (known[k] && host_rbuf_data[8*k +: 8] !== want[8*k +: 8]) begin
                        fail("host read returned wrong data");
                        if (errors <= 20)
                            $display("    owner %0d word %0d byte %0d: %h, expected %h",
                                     owner, word, k, host_rbuf_data, want);
                    end
            end
        end
    endtask

    task host_traffic;
        input integer ops;
        integer n, slot, col, count;
        begin
            for (n = 0; n < ops; n = n + 1) begin
                slot = ($random(hseed) & 32'h7fffffff) % HOST_PAGES;
                count = 1 + (($random(hseed) & 32'h7fffffff) % 256);
                col = ($random(hseed) & 32'h7fffffff) % (513 - count);
                if (n % 2 == 0)
                    host_write_words(slot, col, count);
                else
                    host_read_words(0, slot, col, count);
                repeat (($random(hseed) & 63)) @(posedge usb_clk);
            end
        end
    endtask

    // SOFT RESETS
    task sdram_soft_reset;
        begin
            @(posedge sd_clk);
            sd_soft <= 1'b1;
            repeat (3) @(posedge sd_clk);
            sd_soft <= 1'b0;
        end
    endtask

    integer resets_done;
    initial resets_done = 0;

    // LONG HOLD
    // The hold starts while the current job has a row open, and rows still open at the
    // pins during the hold are counted, so a hold that never met an open row fails.
    integer open_seen;
    integer open_now;
    integer ob;
    initial open_seen = 0;
    always @(posedge m_clk)
        if (sd_srst) begin
            open_now = 0;
            for (ob = 0; ob < 4; ob = ob + 1)
                open_now = open_now + u_mem.open[ob];
            if (open_now > open_seen)
                open_seen = open_now;
        end

    task sdram_hold;
        input integer hold_us;
        integer ref_start, ref_hold, ref_want;
        begin
            repeat (2000) @(posedge sd_clk);
            @(posedge sd_clk);
            while (!(u_ctrl.cur_valid && u_ctrl.cur_active && !u_ctrl.b_last && !sd_srst))
                @(posedge sd_clk);
            sd_soft <= 1'b1;
            @(posedge sd_srst);
            ref_start = u_mem.refreshes;
            repeat (hold_us) #1000;
            ref_hold = u_mem.refreshes - ref_start;
            ref_want = hold_us * 1000 / 7680 - 1;
            $display("MEASURE hold of %0d us: %0d refreshes, at least %0d wanted, %0d banks open at the pins after the reset began",
                     hold_us, ref_hold, ref_want, open_seen);
            if (ref_hold < ref_want)
                fail("too few refreshes while the soft reset was held");
            if (open_seen == 0)
                fail("no row was open when the soft reset began");
            for (ob = 0; ob < 4; ob = ob + 1)
                if (u_mem.open[ob])
                    fail("a row is still open at the end of the hold");
            sd_soft <= 1'b0;
            resets_done = resets_done + 1;
        end
    endtask

    task reset_pulser;
        input integer count;
        input integer spacing_ns;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                #(spacing_ns / 2 + (($random(seed) & 32'h7fffffff) % spacing_ns));
                sdram_soft_reset;
                resets_done = resets_done + 1;
            end
        end
    endtask

    // DRAIN AND MEASUREMENT
    task wait_drained;
        integer t;
        begin
            t = 0;
            while (t < 200000 && !(u_lane0.checked == u_lane0.bursts && u_lane1.checked == u_lane1.bursts &&
                                   l0_ack == u_lane0.tag_count && l1_ack == u_lane1.tag_count)) begin
                @(posedge core_clk);
                t = t + 1;
            end
            if (t == 200000)
                fail("lanes not drained within 4 ms");
        end
    endtask

    integer takes, cycles, acts;
    reg     measuring;
    initial begin
        measuring = 1'b0;
        takes = 0;
        cycles = 0;
        acts = 0;
    end
    always @(posedge sd_clk)
        if (measuring) begin
            cycles = cycles + 1;
            if (u_ctrl.do_col)
                takes = takes + 1;
            if (u_ctrl.cmd_next == 4'b0011)
                acts = acts + 1;
        end

    // Fills the crossing FIFOs while the SDRAM domain is in soft reset, then counts the
    // SDRAM cycles that the controller takes to empty them, and fails above a bound.
    task drain_measure;
        input integer mode;
        input integer lanes;
        input integer bursts_each;
        input integer len;
        input real    bound;        // cycles a burst, at most
        real cyc_per_burst, efficiency;
        begin
            sd_soft <= 1'b1;
            repeat (40) @(posedge sd_clk);
            fork
                u_lane0.run(mode, bursts_each, len);
                if (lanes == 2)
                    u_lane1.run(mode, bursts_each, len);
            join
            repeat (10) @(posedge core_clk);
            takes = 0;
            cycles = 0;
            acts = 0;

            // Refreshes go on during the reset. The release follows one of them, so that
            // the measurement starts early in a refresh interval, as after power-on.
            @(posedge sd_clk);
            while (!u_ctrl.refi_tick)
                @(posedge sd_clk);
            sd_soft <= 1'b0;
            @(posedge ctrl_ready);
            measuring = 1'b1;
            while (!(u_x0.burst_seen == u_x0.ack_count && u_x1.burst_seen == u_x1.ack_count))
                @(posedge sd_clk);
            measuring = 1'b0;
            cyc_per_burst = 1.0 * cycles / (lanes * bursts_each);
            efficiency = 1.0 * takes / cycles;
            $display("MEASURE %0s, %0d lane(s), %0d-beat bursts: %0d bursts, %0d activations in %0d cycles, %.2f cycles a burst (bound %.2f), efficiency %.3f",
                     mode == 2 ? "in order" : "scattered", lanes, len, lanes * bursts_each, acts, cycles,
                     cyc_per_burst, bound, efficiency);
            if (cyc_per_burst > bound)
                fail("SDRAM throughput below its bound");
        end
    endtask

    // MAIN
    integer fd, mismatches, total;
    reg [8*256-1:0] image;

    initial begin
        #1;
        choose_pages((test == "scattered_bank") ? 1 : 0);
        u_lane0.seed = seed * 3 + 1;
        u_lane1.seed = seed * 3 + 2;
        hseed = seed * 3 + 3;
        #100 por_n = 1'b1;
        @(posedge ctrl_ready);
        repeat (10) @(posedge core_clk);

        if (test == "random") begin
            u_lane0.stall_pct = 20;
            u_lane1.stall_pct = 20;
            fork
                u_lane0.run(0, 600, 0);
                u_lane1.run(0, 600, 0);
                host_traffic(12);
            join
        end else if (test == "scattered" || test == "scattered_bank") begin
            if (test == "scattered") begin
                drain_measure(1, 2, 100, 5, 8.0);
                drain_measure(1, 2, 250, 2, 5.5);
                drain_measure(1, 2, 500, 1, 5.5);
            end else begin
                drain_measure(1, 2, 100, 5, 12.5);
                drain_measure(1, 2, 250, 2, 9.5);
                drain_measure(1, 2, 500, 1, 9.5);
            end
        end else if (test == "bulk") begin
            drain_measure(2, 2, 2, 256, 260.0);
            drain_measure(2, 2, 32, 16, 17.6);
            drain_measure(2, 1, 32, 16, 16.5);
            fork
                u_lane0.run(2, 100, 64);
                u_lane1.run(2, 100, 64);
                host_traffic(4);
            join
        end else if (test == "srst") begin
            u_lane0.stall_pct = 10;
            u_lane1.stall_pct = 10;
            fork
                u_lane0.run(0, 700, 0);
                u_lane1.run(0, 700, 0);
                host_traffic(14);
                reset_pulser(6, 12000);
                begin
                    #30000;
                    @(posedge core_clk);
                    core_soft <= 1'b1;
                    @(posedge core_clk);
                    core_soft <= 1'b0;
                end
            join
            // requests withdrawn before their acknowledge, while lanes keep writing
            fork
                u_lane0.run(0, 100, 0);
                u_lane1.run(0, 100, 0);
                begin
                    host_write_withdrawn(5, 0, 200, 40);
                    host_write_words(5, 300, 100);
                    host_read_words(0, 5, 300, 100);
                    host_write_withdrawn(6, 10, 256, 5);
                end
            join
            $display("MEASURE withdrawn requests: %0d of 456 words written", withdrawn_words);

            // a request that arrives as a soft reset ends
            fork
                sdram_soft_reset;
                begin
                    @(negedge sd_srst);
                    host_write_words(1, 7, 33);
                end
            join
            host_read_words(0, 1, 7, 33);
        end else if (test == "srst_hold") begin
            fork
                u_lane0.run(2, 120, 64);
                u_lane1.run(2, 120, 64);
                begin
                    host_traffic(3);
                    sdram_hold(1310);
                    host_traffic(3);
                end
            join
        end else if (test == "host") begin
            fork
                u_lane0.run(1, 3000, 5);
                u_lane1.run(1, 3000, 5);
                begin
                    host_write_words(2, 0, 256);
                    host_read_words(0, 2, 0, 256);
                    host_write_words(3, 100, 256);
                    host_read_words(0, 3, 100, 256);
                end
            join
            $display("MEASURE host: longest request %0d ns", host_max_wait);
            if (host_max_wait > 60000)
                fail("host request took longer than 60 us under saturating placement");
        end else begin
            fail("unknown test");
        end

        wait_drained;
        repeat (20) @(posedge sd_clk);

        // read back some lane data through the host path
        host_read_words(1, 0, 0, 256);
        host_read_words(2, 3, 256, 256);

        // final image
        image = "expect_memory.txt";
        fd = $fopen(image, "w");
        $fwrite(fd, "# written by tb_sdram, expected memory of test %0s\n", test);
        u_lane0.write_image(fd, flip);
        u_lane1.write_image(fd, 1'b0);
        host_image(fd);
        $fclose(fd);
        u_mem.compare_image(image, mismatches);
        u_mem.dump_image("memory.txt");
        u_mem.check_refresh_rate;
        if (mismatches != 0)
            fail("final memory differs from the expected image");

        total = errors + u_lane0.errors + u_lane1.errors + u_mem.errors + contention + view_errors + data_errors +
                launch_errors;
        $display("SUMMARY %0s: %0d lane 0 bursts, %0d lane 1 bursts, %0d host requests, %0d soft resets, %0d refreshes, %0d image mismatches, %0d errors",
                 test, u_lane0.bursts, u_lane1.bursts, host_ops, resets_done, u_mem.refreshes, mismatches, total);
        if (total == 0)
            $display("PASS %0s", test);
        else
            $display("FAIL %0s", test);
        $finish;
    end

    task host_image;
        input integer fd;
        integer word, len;
        reg [25:0] byte_addr, start;
        integer c;
        begin
            len = 0;
            start = 0;
            for (word = 0; word < HOST_WORDS; word = word + 1)
                if (host_wr[word])
                    for (c = 0; c < 4; c = c + 1) begin
                        byte_addr = {host_page[word / 512], word[8:0], c[1:0]};
                        if (len != 0 && (byte_addr != start + len || byte_addr[4:0] == 5'd0)) begin
                            $fwrite(fd, "\n");
                            len = 0;
                        end
                        if (len == 0) begin
                            $fwrite(fd, "%08h ", byte_addr);
                            start = byte_addr;
                        end
                        $fwrite(fd, "%02h", host_data[word][8*c +: 8]);
                        len = len + 1;
                    end
            if (len != 0)
                $fwrite(fd, "\n");
        end
    endtask

    // WATCHDOG
    initial begin
        #20000000;
        $display("FAIL %0s: time limit", test);
        $finish;
    end

endmodule
