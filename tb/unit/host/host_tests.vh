// Test cases of the host unit testbench, included into tb_host.

    // ================================================================
    // SHARED STEPS
    // ================================================================

    task quiet_bridge;
        input integer cycles;
        begin
            repeat (cycles) @(posedge usb_clk);
            check(u_ft.pending(0) == 0, "no bytes without a command");
        end
    endtask

    task wait_command;
        output [31:0] stat;
        integer tries;
        reg [7:0] status;
        begin
            tries = 0;
            stat  = 32'h1;
            while (stat[0] && tries < 60) begin
                reg_read(R_CMD_STAT, status, stat);
                tries = tries + 1;
            end
            check(!stat[0], "table command finished");
        end
    endtask

    task run_command;
        input  [31:0] command;
        output [3:0]  result;
        reg    [31:0] stat;
        begin
            expect_write(R_CMD, command);
            wait_command(stat);
            result = stat[7:4];
        end
    endtask

    task drain;
        input  [15:0] max;
        output [15:0] n;
        reg    [7:0]  op;
        begin
            u_ft.put(8'h05);
            u_ft.put16(max);
            get_byte(op);
            get16(n);
            check(op == 8'h85, "drain response opcode");
        end
    endtask

    task trace_read_head;
        input  [15:0] first;
        input  [15:0] count;
        output [7:0]  status;
        reg    [7:0]  op;
        begin
            u_ft.put(8'h06);
            u_ft.put16(first);
            u_ft.put16(count);
            get_byte(op);
            get_byte(status);
            check(op == 8'h86, "trace read response opcode");
        end
    endtask

    task mem_write;
        input  [23:0] addr;
        input  integer count;
        input  [31:0] seed_value;
        output [7:0]  status;
        integer k;
        reg [7:0] op;
        begin
            u_ft.put(8'h03);
            u_ft.put24(addr);
            u_ft.put16(count[15:0]);
            for (k = 0; k < ((count == 0) ? 1024 : count); k = k + 1)
                u_ft.put32(seed_value ^ (k * 32'h0101_0033));
            get_byte(op);
            get_byte(status);
            check(op == 8'h83, "memory write response opcode");
        end
    endtask

    task mem_read_check;
        input [23:0] addr;
        input integer count;
        input [31:0] seed_value;
        integer k, bad;
        reg [7:0]  op, status;
        reg [31:0] word;
        begin
            u_ft.put(8'h04);
            u_ft.put24(addr);
            u_ft.put16(count[15:0]);
            get_byte(op);
            get_byte(status);
            check(op == 8'h84, "memory read response opcode");
            check(status == 8'd0, "memory read status");
            bad = 0;
            if (status == 8'd0) begin
                for (k = 0; k < ((count == 0) ? 1024 : count); k = k + 1) begin
                    get32(word);
                    if (word !== (seed_value ^ (k * 32'h0101_0033))) begin
                        bad = bad + 1;
                        if (bad <= 3)
                            $display("      word %0d: 0x%08h, expected 0x%08h", k, word,
                                     seed_value ^ (k * 32'h0101_0033));
                    end
                end
            end
            check(bad == 0, "memory read data");
        end
    endtask

    // ================================================================
    // REGISTERS
    // ================================================================

    task t_registers;
        reg [7:0]  status;
        reg [31:0] lo1, lo2, hi;
        begin
            begin_test("registers");
            expect_read(R_ID, 32'h4444_5052, "ID");
            expect_read(R_VERSION, 32'h0001_0000, "version");
            expect_write(R_SCRATCH, 32'hCAFE_F00D);
            expect_read(R_SCRATCH, 32'hCAFE_F00D, "scratch");
            expect_write(R_SCRATCH, 32'h0000_0001);
            expect_read(R_SCRATCH, 32'h0000_0001, "scratch again");

            // no-op bytes get no response
            u_ft.put(8'h00);
            u_ft.put(8'h00);
            quiet_bridge(200);

            // port enables drive the lane clock gate enables
            expect_write(R_PORTS, 32'h3);
            check(port_enable == 2'b11, "port enables out");
            expect_read(R_PORTS, 32'h3, "port enables");
            expect_write(R_PORTS, 32'h1);
            check(port_enable == 2'b01, "port enable lane 0 only");

            // level soft resets
            expect_write(R_SOFT, 32'h0000_0030);
            check(soft_req_rx == 2'b11 && !soft_req_sdram, "rx soft resets out");
            expect_read(R_SOFT, 32'h0000_0030, "soft reset levels");
            expect_write(R_SOFT, 32'h0000_00C8);
            check(phy_reset == 2'b11 && soft_req_tx && soft_req_rx == 2'b00, "phy and tx resets out");
            expect_write(R_SOFT, 32'h0);
            check(phy_reset == 2'b00 && !soft_req_tx, "resets released");

            // clock loss: live bit and sticky bit, write one to clear
            @(posedge core_clk) rx_lost <= 2'b10;
            repeat (4) @(posedge core_clk);
            reg_read(R_STATUS, status, lo1);
            check(lo1[3:2] == 2'b10 && lo1[1:0] == 2'b11, "status shows rx1 clock lost, PLLs locked");
            @(posedge core_clk) rx_lost <= 2'b00;
            expect_read(R_STICKY, 32'h2, "sticky loss of rx1");
            expect_write(R_STICKY, 32'h2);
            expect_read(R_STICKY, 32'h0, "sticky cleared");

            // cycle counter: the low read latches the high word
            reg_read(R_CYCLE_LO, status, lo1);
            reg_read(R_CYCLE_HI, status, hi);
            reg_read(R_CYCLE_LO, status, lo2);
            check(hi == 32'd0 && lo2 > lo1 && lo2 - lo1 < 32'd2000, "cycle counter moves");
            end_test("registers");
        end
    endtask

    task t_unknown_opcode;
        reg [7:0] op, status;
        begin
            begin_test("unknown_opcode");
            u_ft.put(8'h07);
            get_byte(op);
            get_byte(status);
            check(op == 8'hFF && status == 8'h04, "opcode 0x07");
            u_ft.put(8'h82);
            get_byte(op);
            get_byte(status);
            check(op == 8'hFF && status == 8'h04, "opcode 0x82");
            u_ft.put(8'h00);
            quiet_bridge(100);
            expect_read(R_ID, 32'h4444_5052, "command after unknown opcodes");
            end_test("unknown_opcode");
        end
    endtask

    task t_out_of_map;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            begin_test("out_of_map");
            reg_read(16'h0054, status, data);
            check(status == 8'd1 && data == 32'd0, "read 0x0054");
            reg_read(16'h0145, status, data);
            check(status == 8'd1, "read 0x0145");
            reg_read(16'hFFFF, status, data);
            check(status == 8'd1, "read 0xFFFF");
            reg_write(16'h1000, 32'h1234, status);
            check(status == 8'd1, "write 0x1000");
            reg_write(R_ID, 32'h1234, status);
            check(status == 8'd0, "write to a read-only register is accepted");
            expect_read(R_ID, 32'h4444_5052, "ID unchanged");
            end_test("out_of_map");
        end
    endtask

    task t_flow_control;
        integer k;
        reg [31:0] value;
        begin
            begin_test("flow_control");
            u_ft.rx_stall = 40;
            u_ft.tx_stall = 40;
            u_ft.tx_room  = 3;
            for (k = 0; k < 16; k = k + 1) begin
                value = 32'h9E37_79B9 * (k + 1);
                expect_write(R_SCRATCH, value);
                expect_read(R_SCRATCH, value, "scratch under stalls");
            end
            u_ft.rx_stall = 0;
            u_ft.tx_stall = 0;
            u_ft.tx_room  = 1024;
            end_test("flow_control");
        end
    endtask

    // ================================================================
    // COUNTERS
    // ================================================================

    task t_counters;
        integer k, r;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            begin_test("counters");
            fork
                begin
                    for (k = 0; k < 600; k = k + 1) begin
                        @(posedge core_clk);
                        parser_cnt0[0]    <= 1'b1;
                        parser_cnt1[5]    <= (k % 3) == 0;
                        lookup_miss[1]    <= k < 7;
                        tracker_cnt0[0]   <= (k % 12) == 1;
                        dup_bytes0        <= ((k % 12) == 1) ? 11'd100 : 11'd0;
                        tracker_cnt1[1]   <= k == 599;
                        tracker_cnt0[1]   <= 1'b1;
                        tracker_cnt0[7]   <= (k % 4) == 0;
                        tracker_cnt0[20]  <= (k % 5) == 0;
                        tracker_cnt1[20]  <= k == 3;
                        dup_bytes1        <= (k % 2) ? 11'd2047 : 11'd0;
                    end
                    @(posedge core_clk);
                    parser_cnt0     <= 8'd0;
                    parser_cnt1     <= 8'd0;
                    lookup_miss     <= 2'd0;
                    tracker_cnt0    <= 21'd0;
                    tracker_cnt1    <= 21'd0;
                    dup_bytes0      <= 11'd0;
                    dup_bytes1      <= 11'd0;
                end
                begin
                    // reads in the middle of the pulses
                    for (r = 0; r < 6; r = r + 1)
                        reg_read(16'h0100, status, data);
                end
            join
            repeat (200) @(posedge core_clk);
            expect_read(16'h0100, 32'd600, "lane 0 segment");
            expect_read(16'h0109, 32'd600, "lane 0 drop_ecc");
            expect_read(16'h0119, 32'd50, "lane 0 dup_seg");
            expect_read(16'h010F, 32'd150, "lane 0 drop_syn");
            expect_read(16'h0110, 32'd120, "lane 0 drop_rst");
            expect_read(16'h012F, 32'd0, "lane 1 drop_syn");
            expect_read(16'h0130, 32'd1, "lane 1 drop_rst");
            expect_read(16'h011A, 32'd5000, "lane 0 dup_bytes");
            expect_read(16'h0125, 32'd200, "lane 1 drop_tcp_checksum");
            expect_read(16'h0128, 32'd7, "lane 1 drop_lookup_miss");
            expect_read(16'h0129, 32'd1, "lane 1 drop_ecc");
            expect_read(16'h013A, 32'd614100, "lane 1 dup_bytes");
            expect_read(16'h0101, 32'd0, "lane 0 drop_ethertype");
            expect_read(16'h011F, 32'd0, "lane 0 reserved");

            // values
            expect_read(16'h0140, 32'd11, "lane 0 rx_bad");
            expect_read(16'h0141, 32'd13, "lane 0 rx_no_fit");
            expect_read(16'h0142, 32'd15, "lane 0 rx_abort");
            expect_read(16'h0143, 32'd17, "lane 0 fault_lost");
            expect_read(16'h0144, 32'd19, "lane 0 defer_lost");
            expect_read(16'h0148, 32'd22, "lane 1 rx_bad");
            expect_read(16'h014C, 32'd30, "lane 1 defer_lost");

            // clear lane 0 only
            expect_write(R_CNT_CLEAR, 32'h1);
            expect_read(16'h0100, 32'd0, "lane 0 cleared");
            expect_read(16'h011A, 32'd0, "lane 0 bytes cleared");
            expect_read(16'h0125, 32'd200, "lane 1 kept");
            @(posedge core_clk) parser_cnt0[0] <= 1'b1;
            @(posedge core_clk) parser_cnt0[0] <= 1'b0;
            expect_read(16'h0100, 32'd1, "lane 0 counts after clear");
            expect_write(R_CNT_CLEAR, 32'h3);
            expect_read(16'h0125, 32'd0, "lane 1 cleared");
            end_test("counters");
        end
    endtask

    // Every counter of both lanes pulses in every cycle and dup_bytes adds 2,047 a cycle,
    // the most the inputs can carry. Reads and a lane 0 clear run meanwhile, and every
    // count must come out exact.
    task t_counters_rate;
        integer k, n, low, high, clear_low, clear_high, lane0, bad;
        reg        reads_done;
        reg [7:0]  status;
        reg [15:0] addr;
        reg [31:0] data;
        begin
            begin_test("counters_rate");
            expect_write(R_CNT_CLEAR, 32'h3);
            n          = 0;
            reads_done = 1'b0;
            fork
                begin
                    while (!reads_done || n < 2000) begin
                        @(posedge core_clk);
                        parser_cnt0  <= 8'hFF;
                        parser_cnt1  <= 8'hFF;
                        lookup_miss  <= 2'b11;
                        tracker_cnt0 <= 21'h1FFFFF;
                        tracker_cnt1 <= 21'h1FFFFF;
                        dup_bytes0   <= 11'd2047;
                        dup_bytes1   <= 11'd2047;
                        n = n + 1;
                    end
                    @(posedge core_clk);
                    parser_cnt0  <= 8'd0;
                    parser_cnt1  <= 8'd0;
                    lookup_miss  <= 2'd0;
                    tracker_cnt0 <= 21'd0;
                    tracker_cnt1 <= 21'd0;
                    dup_bytes0   <= 11'd0;
                    dup_bytes1   <= 11'd0;
                end
                begin
                    // A read holds the pulses sampled before its command and none after its
                    // response, less those before the lane 0 clear once that has been written
                    clear_low  = 0;
                    clear_high = 0;
                    for (k = 0; k < 16; k = k + 1) begin
                        addr = 16'h0100 + 32 * (k % 2) + (k * 7) % 27;
                        low  = n - 1;
                        reg_read(addr, status, data);
                        high = n;
                        if (addr[5] == 1'b0) begin
                            low  = low - clear_high;
                            high = high - clear_low + ((k > 9) ? 1 : 0);
                        end
                        if (low < 0)
                            low = 0;
                        if (addr[4:0] == 5'd26) begin
                            low  = 2047 * low;
                            high = 2047 * high;
                        end
                        check(status == 8'd0 && data >= low && data <= high, "read during pulses");
                        if (!(data >= low && data <= high))
                            $display("      read 0x%04h: %0d, expected %0d to %0d", addr, data, low, high);
                        if (k == 9) begin
                            clear_low = n;
                            expect_write(R_CNT_CLEAR, 32'h1);
                            clear_high = n;
                        end
                    end
                    reads_done = 1'b1;
                end
            join
            repeat (200) @(posedge core_clk);

            // lane 1 holds every pulse, lane 0 every pulse after its clear
            reg_read(16'h0100, status, data);
            lane0 = data;
            check(lane0 >= n - clear_high && lane0 <= n - clear_low + 1, "lane 0 count after the clear");
            bad = 0;
            for (k = 0; k < 32; k = k + 1) begin
                reg_read(16'h0100 + k, status, data);
                if (status != 8'd0 || data != ((k == 26) ? 2047 * lane0 : (k > 26) ? 0 : lane0)) begin
                    bad = bad + 1;
                    $display("      lane 0 counter %0d: %0d", k, data);
                end
                reg_read(16'h0120 + k, status, data);
                if (status != 8'd0 || data != ((k == 26) ? 2047 * n : (k > 26) ? 0 : n)) begin
                    bad = bad + 1;
                    $display("      lane 1 counter %0d: %0d, expected %0d", k, data, n);
                end
            end
            check(bad == 0, "every counter exact after pulses in every cycle");
            $display("      %0d pulse cycles, lane 0 cleared after %0d", n, n - lane0);
            expect_write(R_CNT_CLEAR, 32'h3);
            end_test("counters_rate");
        end
    endtask

    // ================================================================
    // TABLE COMMANDS
    // ================================================================

    task t_tables;
        integer k;
        reg [3:0]  result;
        reg [31:0] data, stat;
        reg [7:0]  status;
        begin
            begin_test("tables");
            for (k = 0; k < 8; k = k + 1)
                expect_write(R_DATA + k, 32'h1111_1111 * (k + 1));
            reg_write(R_DATA + 8, 32'h1, status);
            check(status == 8'd1, "window has eight words");

            // lookup: write key entry, read it back into a cleared window, remove
            run_command({13'd0, 11'h155, 4'd0, 1'b0, 3'd0}, result);
            check(result == 4'd0, "lookup write status");
            expect_read(R_CMD_RES, {2'd2, 4'd0, 10'h1F5, 6'd0, 10'h34C}, "lookup where and buckets");
            for (k = 0; k < 4; k = k + 1)
                expect_write(R_DATA + k, 32'd0);
            run_command({13'd0, 11'h155, 4'd3, 1'b0, 3'd0}, result);
            check(result == 4'd0, "lookup read status");
            expect_read(R_DATA + 0, 32'h1111_1111, "lookup read word 0");
            expect_read(R_DATA + 2, 32'h3333_3333, "lookup read word 2");
            expect_read(R_DATA + 3, 32'h0000_0444, "lookup read word 3, 108 bits");
            run_command({13'd0, 11'h155, 4'd2, 1'b0, 3'd0}, result);
            check(result == 4'd2, "lookup remove status passed through");

            // STag: one write into both lanes' copies
            expect_write(R_DATA + 0, 32'hABCD_0001);
            expect_write(R_DATA + 4, 32'h0000_BEEF);
            k = stag_writes;
            run_command({13'd0, 11'h3A5, 4'd0, 1'b0, 3'd2}, result);
            check(result == 4'd0 && stag_writes == k + 1, "STag write");
            check(stag_index_seen == 10'h3A5 && stag_seen[31:0] == 32'hABCD_0001 &&
                  stag_seen[143:128] == 16'hBEEF, "STag index and entry");

            // receive buffer through lane 1
            k = rb_writes;
            run_command({13'd0, 11'h7FE, 4'd0, 1'b1, 3'd3}, result);
            check(result == 4'd0 && rb_writes == k + 1 && rb_lane_seen == 2'b10, "receive-buffer write lane 1");
            check(rb_addr_seen == 11'h7FE && rb_seen[31:0] == 32'hABCD_0001, "receive-buffer record");

            // tracker lane 0: a read op returns into the window, a write op leaves it
            run_command({13'd0, 11'h012, 4'd9, 1'b0, 3'd1}, result);
            check(result == 4'd10, "tracker read status");
            expect_read(R_DATA + 0, ~32'hABCD_0001, "tracker read word 0");
            expect_read(R_DATA + 7, ~(32'h1111_1111 * 8), "tracker read word 7");
            run_command({13'd0, 11'h012, 4'd2, 1'b0, 3'd1}, result);
            check(result == 4'd3, "tracker write status");
            expect_read(R_DATA + 7, ~(32'h1111_1111 * 8), "window kept by a write op");

            // tracker lane 1 never answers: timeout, and a second command meanwhile is refused
            expect_write(R_CMD, {13'd0, 11'h012, 4'd2, 1'b1, 3'd1});
            expect_write(R_CMD, {13'd0, 11'h013, 4'd2, 1'b0, 3'd1});
            reg_read(R_CMD_STAT, status, stat);
            check(stat[1:0] == 2'b11, "busy and refused");
            wait_command(stat);
            check(stat[7:4] == 4'd15, "tracker timeout status");
            expect_read(R_CMD, {13'd0, 11'h012, 4'd2, 1'b1, 3'd1}, "refused command not taken");

            // unknown target and op
            run_command({13'd0, 11'h0, 4'd0, 1'b0, 3'd5}, result);
            check(result == 4'd8, "unknown target");
            run_command({13'd0, 11'h0, 4'd1, 1'b0, 3'd2}, result);
            check(result == 4'd8, "STag read not supported");
            reg_read(R_DATA + 0, status, data);
            end_test("tables");
        end
    endtask

    task t_fence;
        begin
            begin_test("fence");
            expect_read(R_FENCE, 32'h0, "no fence pending");
            expect_write(R_FENCE, 32'h1);
            expect_read(R_FENCE, 32'h1, "lane 0 fence pending");
            #6000;
            expect_read(R_FENCE, 32'h0, "lane 0 fence done");
            expect_write(R_FENCE, 32'h3);
            expect_read(R_FENCE, 32'h3, "both fences pending");
            #6000;
            expect_read(R_FENCE, 32'h0, "both done");
            end_test("fence");
        end
    endtask

    // ================================================================
    // PHY MANAGEMENT
    // ================================================================

    task wait_mdio;
        input  [15:0] status_addr;
        output [31:0] data;
        integer tries;
        reg [7:0] status;
        begin
            tries = 0;
            data  = 32'h8000_0000;
            while (data[31] && tries < 200) begin
                reg_read(status_addr, status, data);
                tries = tries + 1;
            end
            check(!data[31], "MDIO frame finished");
        end
    endtask

    // Busy lasts from the accepted write to the end of the frame: 64 MDC periods of 24
    // core cycles and the few cycles of the start and the handshake.
    integer mdio_busy_cycles;

    always @(posedge core_clk)
        if (u_regs.mdio_state0 != 2'd0)
            mdio_busy_cycles = mdio_busy_cycles + 1;

    task t_mdio;
        reg [7:0]  status;
        reg [31:0] data;
        integer    cycles;
        begin
            begin_test("mdio");
            g_mdio[1].u_phy.regs[2] = 16'h0141;
            g_mdio[1].u_phy.regs[3] = 16'h0C24;
            expect_read(R_MDIO0_ST, 32'h0, "PHY 0 idle");
            expect_read(R_MDIO1_ST, 32'h0, "PHY 1 idle");

            // write PHY 3 register 5, then a refused second write
            mdio_busy_cycles = 0;
            expect_write(R_MDIO0_CMD, {5'd0, 1'b0, 5'd3, 5'd5, 16'hBEEF});
            reg_read(R_MDIO0_ST, status, data);
            check(data[31] && !data[30], "PHY 0 busy after the write");
            expect_write(R_MDIO0_CMD, {5'd0, 1'b1, 5'd3, 5'd6, 16'h1111});
            expect_read(R_MDIO0_CMD, {5'd0, 1'b0, 5'd3, 5'd5, 16'hBEEF}, "refused write leaves MDIO0_CMD");
            reg_read(R_MDIO0_ST, status, data);
            check(data[31] && data[30], "refused bit set");
            wait_mdio(R_MDIO0_ST, data);
            check(g_mdio[0].u_phy.regs[5] == 16'hBEEF, "PHY 0 register 5 written");
            check(g_mdio[0].u_phy.frames == 1, "one frame on PHY 0");
            cycles = mdio_busy_cycles;
            $display("      MDIO write busy for %0d core cycles", cycles);
            check(cycles >= 1536 && cycles <= 1545, "busy for one frame");
            check(data[15:0] == 16'h0000, "a write frame leaves the read data");

            // read it back; the accepted write clears the refused bit
            expect_write(R_MDIO0_CMD, {5'd0, 1'b1, 5'd3, 5'd5, 16'h0000});
            wait_mdio(R_MDIO0_ST, data);
            check(data == 32'h0000_BEEF, "PHY 0 register 5 read back, refused bit clear");

            // PHY 1 on its own pins; a frame to another PHY address gets no answer
            expect_write(R_MDIO1_CMD, {5'd0, 1'b1, 5'd1, 5'd2, 16'h0000});
            wait_mdio(R_MDIO1_ST, data);
            check(data == 32'h0000_0141, "PHY 1 register 2");
            expect_write(R_MDIO1_CMD, {5'd0, 1'b0, 5'd1, 5'd9, 16'h5A5A});
            wait_mdio(R_MDIO1_ST, data);
            check(data == 32'h0000_0141 && g_mdio[1].u_phy.regs[9] == 16'h5A5A, "PHY 1 write keeps the read data");
            expect_write(R_MDIO1_CMD, {5'd0, 1'b1, 5'd4, 5'd2, 16'h0000});
            wait_mdio(R_MDIO1_ST, data);
            check(data == 32'h0000_FFFF, "no PHY at address 4 reads the pull-up");
            expect_read(R_MDIO0_ST, 32'h0000_BEEF, "PHY 0 status unchanged");

            // a core soft reset in mid-frame lets the frame finish
            expect_write(R_MDIO1_CMD, {5'd0, 1'b1, 5'd1, 5'd3, 16'h0000});
            #8000;
            expect_write(R_SOFT, 32'h1);
            reg_read(R_MDIO1_ST, status, data);
            check(data[31], "frame still running after the core reset");
            wait_mdio(R_MDIO1_ST, data);
            check(data == 32'h0000_0C24, "read across the core reset completes");
            expect_write(R_MDIO1_CMD, {5'd0, 1'b1, 5'd1, 5'd2, 16'h0000});
            wait_mdio(R_MDIO1_ST, data);
            check(data == 32'h0000_0141, "next frame after the core reset");
            check(mdc == 2'b00 && mdio_oe == 2'b00, "MDC low and MDIO released between frames");
            end_test("mdio");
        end
    endtask

    // ================================================================
    // COMPLETION DRAIN
    // ================================================================

    task post_entries;
        input integer first;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                @(posedge core_clk);
                post_valid <= 1'b1;
                post_entry <= entry_of(first + k);
            end
            @(posedge core_clk);
            post_valid <= 1'b0;
        end
    endtask

    task drain_check;
        input  [15:0] max;
        input  integer expect_n;
        input  integer first;
        reg    [15:0]  n;
        reg    [143:0] entry;
        integer k, bad;
        begin
            drain(max, n);
            check(n == expect_n, "drain count");
            if (n != expect_n)
                $display("      drained %0d, expected %0d", n, expect_n);
            bad = 0;
            for (k = 0; k < n; k = k + 1) begin
                get144(entry);
                if (entry !== entry_of(first + k)) begin
                    bad = bad + 1;
                    if (bad <= 3)
                        $display("      entry %0d: %h", k, entry);
                end
            end
            check(bad == 0, "drained entries in order");
        end
    endtask

    task t_drain_empty;
        begin
            begin_test("drain_empty");
            expect_read(R_CQ_COUNT, 32'd0, "queue empty");
            drain_check(16'd10, 0, 0);
            drain_check(16'd0, 0, 0);
            quiet_bridge(200);
            end_test("drain_empty");
        end
    endtask

    task t_drain_full;
        begin
            begin_test("drain_full");
            expect_write(R_CQ_CTRL, 32'h1);
            post_entries(0, 515);
            expect_read(R_CQ_COUNT, 32'd512, "queue full");
            expect_read(R_CQ_LOST, 32'd3, "three entries lost");
            expect_read(R_CQ_STATUS, 32'd1, "overflow flag");
            expect_read(R_CQ_TAIL, 32'd512, "tail");
            expect_read(R_CQ_HEAD, 32'd0, "head");
            drain_check(16'd5, 5, 0);
            expect_read(R_CQ_COUNT, 32'd507, "five drained");
            expect_read(R_CQ_HEAD, 32'd5, "head after five");
            drain_check(16'd1000, 507, 5);
            expect_read(R_CQ_COUNT, 32'd0, "all drained");
            expect_write(R_CQ_STATUS, 32'h1);
            expect_read(R_CQ_STATUS, 32'd0, "overflow cleared by writing one");
            expect_read(R_CQ_LOST, 32'd3, "lost count kept");
            expect_write(R_CQ_CTRL, 32'h1);
            expect_read(R_CQ_LOST, 32'd0, "lost count cleared by the queue clear");
            post_entries(1000, 3);
            drain_check(16'd10, 3, 1000);
            end_test("drain_full");
        end
    endtask

    // ================================================================
    // TRACE
    // ================================================================

    task inject;
        input [1:0]   lanes;
        input [126:0] record0;
        input [126:0] record1;
        input integer gap;
        begin
            @(posedge core_clk);
            ev_valid   <= lanes;
            ev_record0 <= record0;
            ev_record1 <= record1;
            @(posedge core_clk);
            ev_valid <= 2'b00;
            repeat (gap) @(posedge core_clk);
        end
    endtask

    task expect_record;
        input [143:0] got;
        input         lane;
        input [2:0]   kind;
        input [9:0]   conn;
        input [31:0]  seq;
        input [8*32-1:0] what;
        begin
            check(got[127] == lane && got[126:124] == kind && got[123:114] == conn &&
                  got[109:78] == seq, what);
            if (!(got[127] == lane && got[126:124] == kind && got[123:114] == conn && got[109:78] == seq))
                $display("      lane %0d event %0d conn %h seq %0d", got[127], got[126:124],
                         got[123:114], got[109:78]);
        end
    endtask

    task t_trace;
        integer k;
        reg [7:0]   status;
        reg [143:0] record [0:7];
        begin
            begin_test("trace");
            // event 2, lane 1, connection 0x155, all three matched
            expect_write(R_TR_TRIG, {15'd0, 1'b1, 10'h155, 1'b1, 1'b1, 1'b1, 3'd2});
            expect_write(R_TR_PRE, 32'd3);
            expect_write(R_TR_POST, 32'd5);
            expect_write(R_TR_CTRL, 32'h1);
            wait (trace_running);
            for (k = 0; k < 5; k = k + 1)
                inject(2'b01, event_of(3'd0, k, k), 127'd0, 3);
            inject(2'b01, event_of(3'd2, 10'h155, 100), 127'd0, 3);        // lane 0, no trigger
            inject(2'b10, 127'd0, event_of(3'd2, 10'h155, 200), 3);        // trigger
            inject(2'b11, event_of(3'd1, 10'h001, 300), event_of(3'd1, 10'h002, 400), 4);
            inject(2'b11, event_of(3'd1, 10'h001, 301), event_of(3'd1, 10'h002, 401), 4);
            inject(2'b11, event_of(3'd1, 10'h001, 302), event_of(3'd1, 10'h002, 402), 4);
            expect_read(R_TR_CTRL, 32'h2, "stopped after the trigger");
            expect_read(R_TR_HELD, 32'd8, "three before, five from the trigger");
            expect_read(R_TR_LOST, 32'd0, "none lost");

            trace_read_head(16'd0, 16'd8, status);
            check(status == 8'd0, "trace read status");
            for (k = 0; k < 8; k = k + 1)
                get144(record[k]);
            expect_record(record[0], 1'b0, 3'd0, 10'd3, 32'd3, "record 0");
            expect_record(record[1], 1'b0, 3'd0, 10'd4, 32'd4, "record 1");
            expect_record(record[2], 1'b0, 3'd2, 10'h155, 32'd100, "record 2");
            expect_record(record[3], 1'b1, 3'd2, 10'h155, 32'd200, "record 3, the trigger");
            expect_record(record[4], 1'b0, 3'd1, 10'h001, 32'd300, "record 4");
            expect_record(record[5], 1'b1, 3'd1, 10'h002, 32'd400, "record 5");
            expect_record(record[6], 1'b0, 3'd1, 10'h001, 32'd301, "record 6");
            expect_record(record[7], 1'b1, 3'd1, 10'h002, 32'd401, "record 7");
            check(record[7][143:128] - record[0][143:128] < 16'd200 &&
                  record[7][143:128] != record[0][143:128], "time stamps advance");

            trace_read_head(16'd2, 16'd3, status);
            check(status == 8'd0, "partial read status");
            for (k = 0; k < 3; k = k + 1)
                get144(record[k]);
            expect_record(record[0], 1'b0, 3'd2, 10'h155, 32'd100, "partial record 0");
            expect_record(record[2], 1'b0, 3'd1, 10'h001, 32'd300, "partial record 2");

            trace_read_head(16'd6, 16'd3, status);
            check(status == 8'd1, "read past the held records");
            trace_read_head(16'd0, 16'd0, status);
            check(status == 8'd1, "count 0");
            quiet_bridge(100);
            end_test("trace");
        end
    endtask

    task t_trace_running;
        reg [7:0]   status;
        reg [143:0] record;
        begin
            begin_test("trace_running");
            expect_write(R_TR_TRIG, {15'd0, 1'b1, 10'h3FF, 3'd0, 3'd0});
            expect_write(R_TR_PRE, 32'd16);
            expect_write(R_TR_CTRL, 32'h1);
            inject(2'b01, event_of(3'd0, 10'h7, 7), 127'd0, 2);
            trace_read_head(16'd0, 16'd1, status);
            check(status == 8'd3, "read while capturing");
            quiet_bridge(100);
            expect_read(R_TR_CTRL, 32'h1, "still running");
            expect_write(R_TR_CTRL, 32'h2);
            expect_read(R_TR_CTRL, 32'h0, "stopped by the host");
            expect_read(R_TR_HELD, 32'd1, "the pre-trigger record is held");
            trace_read_head(16'd0, 16'd1, status);
            check(status == 8'd0, "read after the stop");
            get144(record);
            expect_record(record, 1'b0, 3'd0, 10'h7, 32'd7, "the held record");
            end_test("trace_running");
        end
    endtask

    task t_trace_lost;
        integer k, held, lost;
        reg [7:0]   status;
        reg [31:0]  data;
        reg [143:0] record;
        reg [31:0]  next0, next1;
        begin
            begin_test("trace_lost");
            expect_write(R_TR_TRIG, {15'd0, 1'b1, 10'h3FF, 3'd0, 3'd0});
            expect_write(R_TR_PRE, 32'd4095);
            expect_write(R_TR_CTRL, 32'h1);
            wait (trace_running);
            @(posedge core_clk);
            for (k = 0; k < 10; k = k + 1) begin
                ev_valid   <= 2'b11;
                ev_record0 <= event_of(3'd0, 10'h10, k);
                ev_record1 <= event_of(3'd0, 10'h11, 1000 + k);
                @(posedge core_clk);
            end
            ev_valid <= 2'b00;
            repeat (10) @(posedge core_clk);
            expect_write(R_TR_CTRL, 32'h2);
            reg_read(R_TR_HELD, status, data);
            held = data;
            reg_read(R_TR_LOST, status, data);
            lost = data;
            check(held + lost == 20, "every event recorded or counted lost");
            check(lost > 0, "contention loses events");
            trace_read_head(16'd0, held, status);
            check(status == 8'd0, "read of all held");
            next0 = 0;
            next1 = 1000;
            for (k = 0; k < held; k = k + 1) begin
                get144(record);
                if (record[127]) begin
                    check(record[109:78] >= next1, "lane 1 records in order");
                    next1 = record[109:78] + 1;
                end else begin
                    check(record[109:78] >= next0, "lane 0 records in order");
                    next0 = record[109:78] + 1;
                end
            end
            end_test("trace_lost");
        end
    endtask

    // ================================================================
    // MEMORY
    // ================================================================

    task wait_sdram;
        integer tries;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            tries = 0;
            data  = 32'd0;
            while (!data[5] && tries < 400) begin
                reg_read(R_STATUS, status, data);
                tries = tries + 1;
            end
            check(data[5], "SDRAM ready");
        end
    endtask

    task t_memory;
        reg [7:0] status, op;
        begin
            begin_test("memory");
            wait_sdram;
            mem_write(24'h000100, 8, 32'h0BAD_F00D, status);
            check(status == 8'd0, "write 8 words");
            mem_read_check(24'h000100, 8, 32'h0BAD_F00D);
            mem_write(24'h0101F0, 300, 32'h5555_0000, status);
            check(status == 8'd0, "write 300 words, two chunks");
            mem_read_check(24'h0101F0, 300, 32'h5555_0000);
            mem_write(24'h020000, 0, 32'h7777_1234, status);
            check(status == 8'd0, "write 1,024 words");
            mem_read_check(24'h020000, 0, 32'h7777_1234);

            // outside the 64 MB: the data is taken and dropped, the read returns no data
            mem_write(24'hFFFFFF, 2, 32'h1, status);
            check(status == 8'd1, "write past the end");
            u_ft.put(8'h04);
            u_ft.put24(24'hFFFFF0);
            u_ft.put16(16'd32);
            get_byte(op);
            get_byte(status);
            check(op == 8'h84 && status == 8'd1, "read past the end");
            u_ft.put(8'h04);
            u_ft.put24(24'h0);
            u_ft.put16(16'd1025);
            get_byte(op);
            get_byte(status);
            check(op == 8'h84 && status == 8'd1, "count above 1,024");
            quiet_bridge(200);
            expect_read(R_ID, 32'h4444_5052, "framing kept");
            end_test("memory");
        end
    endtask

    task t_mem_timeout;
        reg [7:0]  status, op;
        reg [31:0] word;
        integer    k, w, bad;
        begin
            begin_test("mem_timeout");
            wait_sdram;
            host_stall = 1'b1;
            mem_write(24'h000200, 4, 32'h4444_0000, status);
            check(status == 8'd2, "write to a port that does not answer");
            u_ft.put(8'h04);
            u_ft.put24(24'h000200);
            u_ft.put16(16'd4);
            get_byte(op);
            get_byte(status);
            check(op == 8'h84 && status == 8'd2, "read from a port that does not answer, no data");
            quiet_bridge(200);
            host_stall = 1'b0;
            mem_write(24'h000200, 4, 32'h4444_0000, status);
            check(status == 8'd0, "write after the port answers again");
            mem_read_check(24'h000200, 4, 32'h4444_0000);

            // a later chunk that times out reads as zeros behind a status of 0
            mem_write(24'h001000, 300, 32'h2222_0000, status);
            check(status == 8'd0, "300 words for the split read");
            k = served;
            u_ft.put(8'h04);
            u_ft.put24(24'h001000);
            u_ft.put16(16'd300);
            wait (served == k + 1);
            host_stall = 1'b1;
            get_byte(op);
            get_byte(status);
            check(op == 8'h84 && status == 8'd0, "status of the first chunk");
            bad = 0;
            for (w = 0; w < 300; w = w + 1) begin
                get32(word);
                if (word !== ((w < 256) ? (32'h2222_0000 ^ (w * 32'h0101_0033)) : 32'd0))
                    bad = bad + 1;
            end
            check(bad == 0, "first chunk read, second chunk zeros");
            host_stall = 1'b0;
            expect_read(R_ID, 32'h4444_5052, "framing kept after the split read");
            end_test("mem_timeout");
        end
    endtask

    // ================================================================
    // RESETS AND TIMEOUT
    // ================================================================

    task t_reg_timeout;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            begin_test("reg_timeout");
            expect_write(R_SCRATCH, 32'h600D_CAFE);
            @(posedge core_clk) force_core_soft <= 1'b1;
            reg_read(R_ID, status, data);
            check(status == 8'd2 && data == 32'd0, "read while the core is held in reset");
            reg_write(R_SCRATCH, 32'h0BAD_0BAD, status);
            check(status == 8'd2, "write while the core is held in reset");
            @(posedge core_clk) force_core_soft <= 1'b0;
            expect_read(R_ID, 32'h4444_5052, "read after the reset");
            expect_read(R_SCRATCH, 32'h600D_CAFE, "timed-out write did not happen, scratch kept");
            end_test("reg_timeout");
        end
    endtask

    // The core is let out of reset just before the usb side gives up, at a sweep of
    // offsets, so that some reads are taken after the usb side has given up on them.
    task t_late_take;
        integer offset, late0;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            begin_test("late_take");
            expect_write(R_SCRATCH, 32'h5CA7_C400);
            late0 = late_takes;
            for (offset = 2; offset < 60; offset = offset + 3) begin
                @(posedge core_clk) force_core_soft <= 1'b1;
                fork
                    reg_read(R_SCRATCH, status, data);
                    begin
                        wait (u_cross.timer == REG_TIMEOUT - offset);
                        @(posedge core_clk) force_core_soft <= 1'b0;
                    end
                join
                check(status == 8'd2 || (status == 8'd0 && data == 32'h5CA7_C400), "late read");
                expect_read(R_ID, 32'h4444_5052, "the read after it gets its own data");
            end
            check(late_takes > late0, "a read was taken after its timeout");
            $display("      %0d reads taken after their timeout", late_takes - late0);
            end_test("late_take");
        end
    endtask

    task t_core_reset;
        reg [7:0] status;
        begin
            begin_test("core_reset");
            expect_write(R_CQ_CTRL, 32'h1);
            post_entries(2000, 2);
            expect_write(R_SCRATCH, 32'h1357_9BDF);
            expect_write(R_TR_TRIG, {15'd0, 1'b1, 10'h3FF, 3'd0, 3'd0});
            expect_write(R_TR_CTRL, 32'h1);
            @(posedge core_clk) parser_cnt1[1] <= 1'b1;
            @(posedge core_clk) parser_cnt1[1] <= 1'b0;
            expect_write(R_SOFT, 32'h1);
            // the next access waits in the crossing and runs in the first cycle after the reset
            expect_read(R_ID, 32'h4444_5052, "first access after the core reset");
            expect_read(R_SCRATCH, 32'h1357_9BDF, "scratch kept");
            expect_read(R_TR_CTRL, 32'h0, "trace cleared");
            expect_read(R_TR_HELD, 32'h0, "no trace records");
            expect_read(R_CQ_COUNT, 32'd2, "completion queue kept");
            expect_read(16'h0121, 32'd1, "counter kept");
            drain_check(16'd2, 2, 2000);
            end_test("core_reset");
        end
    endtask

    task t_usb_reset;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            begin_test("usb_reset");
            expect_write(R_SOFT, 32'h2);
            // a command cut by the reset is dropped
            u_ft.put(8'h02);
            u_ft.put(8'h00);
            wait (usb_srst);
            wait (!usb_srst);
            repeat (4) @(posedge usb_clk);
            expect_read(R_ID, 32'h4444_5052, "read after the usb reset");
            reg_read(R_SOFT, status, data);
            check(data[1] == 1'b0, "usb reset no longer pending");
            end_test("usb_reset");
        end
    endtask

    // Waits for the usb soft reset to pass, then drops what the cut command left at the
    // host. No byte of it can follow once the reset has ended.
    task pass_usb_reset;
        integer k;
        begin
            k = 0;
            while (!usb_srst && k < 3000) begin
                @(posedge usb_clk);
                k = k + 1;
            end
            check(usb_srst, "usb soft reset started");
            u_ft.tx_room = 1024;
            wait (!usb_srst);
            @(posedge usb_clk);
            u_ft.from_head = u_ft.from_tail;
        end
    endtask

    // A drain of 300 held back by the FT232H and cut by a usb soft reset: its entries are
    // lost, and the next drain returns only the entries posted after it
    task t_drain_cut;
        reg [15:0] n;
        begin
            begin_test("drain_cut");
            expect_write(R_CQ_CTRL, 32'h1);
            post_entries(3000, 300);
            expect_read(R_CQ_COUNT, 32'd300, "300 held");
            expect_write(R_SOFT, 32'h2);
            drain(16'd300, n);
            check(n == 16'd300, "the cut drain announces 300");
            pass_usb_reset;
            post_entries(4000, 5);
            drain_check(16'd20, 5, 4000);
            expect_read(R_CQ_COUNT, 32'd0, "cut drain's entries gone");
            expect_read(R_CQ_HEAD, 32'd305, "head");
            expect_read(R_CQ_TAIL, 32'd305, "tail");
            expect_read(R_ID, 32'h4444_5052, "register access after the cut drain");

            // the same with the rest of the cut drain removed by a queue clear
            post_entries(3000, 300);
            expect_write(R_SOFT, 32'h2);
            drain(16'd400, n);
            check(n == 16'd300, "the second cut drain announces 300");
            pass_usb_reset;
            expect_write(R_CQ_CTRL, 32'h1);
            post_entries(5000, 3);
            drain_check(16'd20, 3, 5000);
            quiet_bridge(200);
            end_test("drain_cut");
        end
    endtask

    // A usb soft reset cuts a response in its data phase, with the FT232H taking no byte
    // or only the header. The next response must start with its own opcode.
    task t_usb_cut_data;
        integer kind;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            begin_test("usb_cut_data");
            wait_sdram;
            expect_write(R_CQ_CTRL, 32'h1);
            post_entries(6000, 8);
            expect_write(R_TR_TRIG, 32'd0);
            expect_write(R_TR_PRE, 32'd0);
            expect_write(R_TR_POST, 32'd8);
            expect_write(R_TR_CTRL, 32'h1);
            wait (trace_running);
            repeat (8)
                inject(2'b01, event_of(3'd1, 10'h21, 32'd77), 127'd0, 2);
            repeat (20) @(posedge core_clk);
            expect_read(R_TR_HELD, 32'd8, "eight records held");

            for (kind = 0; kind < 4; kind = kind + 1) begin
                expect_write(R_SOFT, 32'h2);
                case (kind)
                    0: begin
                        u_ft.tx_room = 0;
                        u_ft.put(8'h02);
                        u_ft.put16(R_ID);
                    end
                    1: begin
                        u_ft.tx_room = 2;
                        u_ft.put(8'h04);
                        u_ft.put24(24'h000400);
                        u_ft.put16(16'd0);
                    end
                    2: begin
                        u_ft.tx_room = 2;
                        u_ft.put(8'h06);
                        u_ft.put16(16'd0);
                        u_ft.put16(16'd8);
                    end
                    default: begin
                        u_ft.tx_room = 3;
                        u_ft.put(8'h05);
                        u_ft.put16(16'd4);
                    end
                endcase
                pass_usb_reset;
                reg_read(R_ID, status, data);
                check(status == 8'd0 && data == 32'h4444_5052, "register read after the cut response");
                if (data != 32'h4444_5052)
                    $display("      after cut %0d: status %0d data 0x%08h", kind, status, data);
            end
            quiet_bridge(200);
            end_test("usb_cut_data");
        end
    endtask

    // A usb soft reset cuts a counter read while the core waits for the sweep, and the
    // next read is loaded into the crossing before the cut access ends. It must get its
    // own data. The read is sent at a sweep of times before the reset.
    integer cut_start_tag, cut_served;

    initial begin
        cut_start_tag = -1;
        cut_served    = 0;
    end

    always @(posedge core_clk) begin
        if (c_valid && cut_start_tag < 0)
            cut_start_tag = u_cross.tag;
        if (c_done) begin
            if (cut_start_tag >= 0 && u_cross.tag != cut_start_tag)
                cut_served = cut_served + 1;
            cut_start_tag = -1;
        end
    end

    task t_usb_cut_access;
        integer wait_left, position, served0;
        reg [15:0] addr;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            begin_test("usb_cut_access");
            expect_write(R_SCRATCH, 32'h7E57_AB1E);
            served0 = cut_served;
            for (wait_left = 40; wait_left >= 10; wait_left = wait_left - 2) begin
                expect_write(R_SOFT, 32'h2);
                wait (u_regs.usb_wait == wait_left);
                position = ({26'd0, u_regs.sweep[5]} * 27 + u_regs.sweep[4:0] + 5) % 54;
                addr = 16'h0100 + (position / 27) * 32 + position % 27;
                u_ft.put(8'h02);
                u_ft.put16(addr);
                pass_usb_reset;
                reg_read(R_SCRATCH, status, data);
                check(status == 8'd0 && data == 32'h7E57_AB1E, "read after the cut counter read");
                if (data != 32'h7E57_AB1E)
                    $display("      usb_wait %0d: status %0d data 0x%08h", wait_left, status, data);
            end
            check(cut_served > served0, "a cut access ended after the next one was loaded");
            $display("      %0d cut accesses ended after the next one was loaded", cut_served - served0);
            quiet_bridge(200);
            end_test("usb_cut_access");
        end
    endtask

    // The expected ID is wrong on purpose, so this test must fail
    task t_planted;
        begin
            begin_test("planted");
            expect_read(R_ID, 32'hDEAD_BEEF, "planted wrong ID");
            end_test("planted");
        end
    endtask
