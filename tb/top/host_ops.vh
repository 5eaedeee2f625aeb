// Host side of the top-level testbench, included into tb_top.

    // ================================================================
    // REGISTER MAP
    // ================================================================

    localparam [15:0] A_ID         = 16'h0000;
    localparam [15:0] A_VERSION    = 16'h0001;
    localparam [15:0] A_SOFT_RESET = 16'h0003;
    localparam [15:0] A_STATUS     = 16'h0004;
    localparam [15:0] A_CLOCK_LOSS = 16'h0005;
    localparam [15:0] A_PORTS      = 16'h0006;
    localparam [15:0] A_FENCE      = 16'h0009;
    localparam [15:0] A_CQ_COUNT   = 16'h0012;
    localparam [15:0] A_CQ_STATUS  = 16'h0013;
    localparam [15:0] A_CQ_LOST    = 16'h0014;
    localparam [15:0] A_CMD        = 16'h0020;
    localparam [15:0] A_CMD_STATUS = 16'h0021;
    localparam [15:0] A_DATA       = 16'h0030;
    localparam [15:0] A_COUNTERS   = 16'h0100;
    localparam [15:0] A_VALUES     = 16'h0140;

    localparam [31:0] ID_VALUE     = 32'h4444_5052;

    localparam [2:0] T_LOOKUP  = 3'd0;
    localparam [2:0] T_TRACKER = 3'd1;
    localparam [2:0] T_STAG    = 3'd2;
    localparam [2:0] T_RBUF    = 3'd3;

    localparam [3:0] LK_WRITE  = 4'd0;
    localparam [3:0] LK_INSERT = 4'd1;
    localparam [3:0] LK_REMOVE = 4'd2;
    localparam [3:0] TK_CREATE  = 4'd0;
    localparam [3:0] TK_DESTROY = 4'd2;

    // Tracker command window: argument in bits 71:0, generation in 79:72
    localparam ARG_AT = 0;
    localparam GEN_AT = 72;

    localparam RESPONSE_WAIT = 120000;  // usb cycles, above the bridge's own 65,535-cycle timeout

    reg [8*160-1:0] msg;
    reg             finishing = 1'b0;

    // ================================================================
    // USB COMMANDS
    // ================================================================

    reg [7:0]  rsp_byte;
    reg [7:0]  rd_status;
    reg [31:0] rd_data;

    task usb_get; /*verilator no_inline_task*/
        reg ok;
        begin
            u_ft.get(rsp_byte, ok, RESPONSE_WAIT);
            if (!ok) begin
                fail("the bridge sent no response");
                finish_run;
            end
        end
    endtask

    task usb_expect; /*verilator no_inline_task*/
        input [7:0] opcode;
        begin
            usb_get;
            if (rsp_byte !== opcode) begin
                $sformat(msg, "response opcode %h, expected %h", rsp_byte, opcode);
                fail(msg);
                finish_run;
            end
        end
    endtask

    task usb_get32; /*verilator no_inline_task*/
        output [31:0] value;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                usb_get;
                value[8*k +: 8] = rsp_byte;
            end
        end
    endtask

    task reg_read; /*verilator no_inline_task*/
        input [15:0] addr;
        begin
            u_ft.put(8'h02);
            u_ft.put16(addr);
            usb_expect(8'h82);
            usb_get;
            rd_status = rsp_byte;
            usb_get32(rd_data);
            if (rd_status != 8'd0) begin
                $sformat(msg, "register read of %h: status %0d", addr, rd_status);
                fail(msg);
            end
        end
    endtask

    task reg_write; /*verilator no_inline_task*/
        input [15:0] addr;
        input [31:0] data;
        begin
            u_ft.put(8'h01);
            u_ft.put16(addr);
            u_ft.put32(data);
            usb_expect(8'h81);
            usb_get;
            if (rsp_byte != 8'd0) begin
                $sformat(msg, "register write of %h: status %0d", addr, rsp_byte);
                fail(msg);
            end
        end
    endtask

    // ================================================================
    // TABLE COMMANDS
    // ================================================================

    reg [31:0] window [0:7];
    reg [7:0]  window_known = 8'd0;
    reg [255:0] window_next;

    // Writes only the data registers whose contents change
    task window_load; /*verilator no_inline_task*/
        input [255:0] value;
        input [3:0]   words;
        integer k;
        begin
            for (k = 0; k < words; k = k + 1)
                if (!window_known[k] || window[k] !== value[32*k +: 32]) begin
                    reg_write(A_DATA + k, value[32*k +: 32]);
                    window[k] = value[32*k +: 32];
                    window_known[k] = 1'b1;
                end
        end
    endtask

    reg [3:0] cmd_result;

    task table_cmd; /*verilator no_inline_task*/
        input [2:0]  target;
        input        lane;
        input [3:0]  op;
        input [10:0] index;
        integer tries;
        begin
            reg_write(A_CMD, {13'd0, index, op, lane, target});
            tries = 0;
            rd_data = 32'd1;
            while (rd_data[0] && tries < 400) begin
                reg_read(A_CMD_STATUS);
                tries = tries + 1;
            end
            if (rd_data[0])
                fail("table command still busy after 400 status reads");
            if (rd_data[1])
                fail("table command refused");
            cmd_result = rd_data[7:4];
        end
    endtask

    task table_expect; /*verilator no_inline_task*/
        input [2:0]  target;
        input        lane;
        input [3:0]  op;
        input [10:0] index;
        begin
            table_cmd(target, lane, op, index);
            if (cmd_result != 4'd0) begin
                $sformat(msg, "table command target %0d op %0d index %h lane %0d: result %0d",
                         target, op, index, lane, cmd_result);
                fail(msg);
            end
        end
    endtask

    // ================================================================
    // CASE FILES
    // ================================================================

    integer         setup_fd = 0;
    reg [8*512-1:0] path;
    reg [8*256-1:0] line;
    reg [8*16-1:0]  word;
    integer         status, count;

    // WRITE DEPENDENCIES
    localparam MAX_DEPS = 16384;
    integer dep_total = 0;
    integer dep_conn  [0:MAX_DEPS-1];
    integer dep_index [0:MAX_DEPS-1];
    integer dep_addr  [0:MAX_DEPS-1];
    integer dep_len   [0:MAX_DEPS-1];
    reg     dep_used  [0:MAX_DEPS-1];
    integer post_index [0:1023];
    integer dep_checked = 0;
    integer dep_missing = 0;

    // DUE FRAMES
    localparam MAX_DUE = 16384;
    integer due_total = 0;
    integer due_conn  [0:MAX_DUE-1];
    integer due_index [0:MAX_DUE-1];
    integer due_type  [0:MAX_DUE-1];
    integer due_port  [0:MAX_DUE-1];
    integer due_frame [0:MAX_DUE-1];
    reg     due_used  [0:MAX_DUE-1];
    integer due_cursor [0:1023];        // next line that may belong to the connection

    // SCENARIO EVENTS
    localparam EV_CORE_RESET  = 1;
    localparam EV_SDRAM_RESET = 2;
    localparam EV_USB_RESET   = 3;
    localparam EV_TX_RESET    = 4;
    localparam EV_MDIO        = 5;
    localparam EV_FENCE_AGAIN = 6;
    localparam EV_TRACE_PEEK  = 7;
    localparam EV_FENCE_STORM = 8;
    localparam EV_PORT_TOGGLE = 9;
    localparam EV_DRAIN_AFTER_CUT = 10;
    localparam EV_TRACE_ARM   = 11;     // this and the kinds below run at their sync point,
    localparam EV_TRACE_READ  = 12;     // before the ports are released
    localparam EV_TRACE_RESET = 13;
    localparam EV_HOST_SWEEP  = 14;
    localparam EV_RESET_VALUES = 15;
    localparam EV_DRAIN_CUT   = 16;
    localparam EV_USB_CUT     = 17;
    localparam EV_MEMORY_FILL = 18;
    localparam EV_SDRAM_HOLD  = 19;
    localparam EV_CQ_POINTERS = 20;
    localparam MAX_EVENTS = 512;
    integer ev_total = 0;
    integer ev_kind  [0:MAX_EVENTS-1];
    integer ev_sync  [0:MAX_EVENTS-1];
    integer ev_delay [0:MAX_EVENTS-1];
    integer ev_hold  [0:MAX_EVENTS-1];
    real    ev_due   [0:MAX_EVENTS-1];  // negative until the sync point is passed
    reg     ev_done  [0:MAX_EVENTS-1];
    integer ev_arg   [0:MAX_EVENTS-1];
    integer ev_arg2  [0:MAX_EVENTS-1];
    integer event_limit = MAX_EVENTS;   // lowered by a plusarg to show the overflow check
    reg     state_check = 1'b0;         // read every live state entry at the end
    reg     sweep_end = 1'b0;           // counter and queue clears after the final checks

    // CONNECTIONS AS THE HOST KNOWS THEM
    reg       conn_live [0:1023];
    reg       conn_lane [0:1023];
    reg [7:0] conn_gen  [0:1023];

    integer k_init;
    initial
        for (k_init = 0; k_init < 1024; k_init = k_init + 1) begin
            post_index[k_init] = 0;
            due_cursor[k_init] = 0;
            conn_live[k_init] = 1'b0;
            conn_lane[k_init] = 1'b0;
            conn_gen[k_init] = 8'd0;
        end

    integer first_expected = 0;         // first byte address of the expected image

    task open_case; /*verilator no_inline_task*/
        integer fd, a0, a1, a2, a3, a4, a5;
        begin
            if (!xcheck_only) begin
                $sformat(path, "%0s/setup.txt", case_dir);
                setup_fd = $fopen(path, "r");
                if (setup_fd == 0) begin
                    fail("cannot open setup.txt of the case");
                    finish_run;
                end

                $sformat(path, "%0s/expect_deps.txt", case_dir);
                fd = $fopen(path, "r");
                if (fd == 0) begin
                    fail("cannot open expect_deps.txt of the case");
                end else begin
                    while (!$feof(fd)) begin
                        line = 0;
                        status = $fgets(line, fd);
                        if (status > 0 && line[8*status-1 -: 8] != "#") begin
                            count = $sscanf(line, "%h %h %h %h %h", a0, a1, a2, a3, a4);
                            if (count == 5 && dep_total >= MAX_DEPS) begin
                                fail("expect_deps.txt holds more lines than the testbench keeps");
                            end else if (count == 5) begin
                                dep_used[dep_total]  = 1'b0;
                                dep_conn[dep_total]  = a1;
                                dep_index[dep_total] = a2;
                                dep_addr[dep_total]  = a3;
                                dep_len[dep_total]   = a4;
                                dep_total = dep_total + 1;
                            end else if (count > 0) begin
                                fail("expect_deps.txt line not understood");
                            end
                        end
                    end
                    $fclose(fd);
                end

                $sformat(path, "%0s/expect_due.txt", case_dir);
                fd = $fopen(path, "r");
                if (fd == 0) begin
                    fail("cannot open expect_due.txt of the case");
                end else begin
                    while (!$feof(fd)) begin
                        line = 0;
                        status = $fgets(line, fd);
                        if (status > 0 && line[8*status-1 -: 8] != "#") begin
                            count = $sscanf(line, "%h %h %h %h %h %h", a0, a1, a2, a3, a4, a5);
                            if (count == 6 && due_total >= MAX_DUE) begin
                                fail("expect_due.txt holds more lines than the testbench keeps");
                            end else if (count == 6) begin
                                due_used[due_total]  = 1'b0;
                                due_conn[due_total]  = a1;
                                due_index[due_total] = a2;
                                due_type[due_total]  = a3;
                                due_port[due_total]  = a4;
                                due_frame[due_total] = a5;
                                due_total = due_total + 1;
                            end else if (count > 0) begin
                                fail("expect_due.txt line not understood");
                            end
                        end
                    end
                    $fclose(fd);
                    // The planted fault loses the last line, so its entry finds no partner
                    if (plant_due && due_total > 0)
                        due_total = due_total - 1;
                end

                $sformat(path, "%0s/expect_memory.txt", case_dir);
                fd = $fopen(path, "r");
                first_expected = 0;
                if (fd != 0) begin
                    status = 0;
                    while (!$feof(fd) && status != 2) begin
                        line = 0;
                        count = $fgets(line, fd);
                        if (count > 0 && line[8*count-1 -: 8] != "#")
                            status = $sscanf(line, "%h %s", first_expected, word);
                    end
                    $fclose(fd);
                end

                if (!$value$plusargs("event_limit=%d", event_limit) || event_limit > MAX_EVENTS)
                    event_limit = MAX_EVENTS;
                $sformat(path, "%0s/events.txt", case_dir);
                fd = $fopen(path, "r");
                if (fd != 0) begin
                    while (!$feof(fd)) begin
                        line = 0;
                        status = $fgets(line, fd);
                        word = 0;
                        count = $sscanf(line, "%s %h %h %h %h", word, a0, a1, a2, a3);
                        if (count <= 0 || word == "#" || line[8*status-1 -: 8] == "#") begin
                            // comment or blank
                        end else if (word == "core_reset" && count == 3) begin
                            add_event(EV_CORE_RESET, a0, a1, 0);
                        end else if (word == "sdram_reset" && count == 4) begin
                            add_event(EV_SDRAM_RESET, a0, a1, a2);
                        end else if (word == "usb_reset" && count == 3) begin
                            add_event(EV_USB_RESET, a0, a1, 0);
                        end else if (word == "tx_reset" && count == 4) begin
                            add_event(EV_TX_RESET, a0, a1, a2);
                        end else if (word == "mdio" && count == 3) begin
                            add_event(EV_MDIO, a0, a1, 0);
                        end else if (word == "trace_arm" && count == 5) begin
                            add_event(EV_TRACE_ARM, a0, 0, a1);
                            ev_arg[ev_total - 1] = a2;
                            ev_arg2[ev_total - 1] = a3;
                        end else if (word == "trace_peek" && count == 3) begin
                            add_event(EV_TRACE_PEEK, a0, a1, 0);
                        end else if (word == "trace_read" && count == 2) begin
                            add_event(EV_TRACE_READ, a0, 0, 0);
                        end else if (word == "trace_reset" && count == 2) begin
                            add_event(EV_TRACE_RESET, a0, 0, 0);
                        end else if (word == "fence_storm" && count == 4) begin
                            add_event(EV_FENCE_STORM, a0, a1, a2);
                        end else if (word == "fence_again" && count == 4) begin
                            add_event(EV_FENCE_AGAIN, a0, a1, a2);
                        end else if (word == "host_sweep" && count == 5) begin
                            add_event(EV_HOST_SWEEP, a0, 0, a1);
                            ev_arg[ev_total - 1] = a2;
                            ev_arg2[ev_total - 1] = a3;
                        end else if (word == "reset_values" && count == 2) begin
                            add_event(EV_RESET_VALUES, a0, 0, 0);
                        end else if (word == "port_toggle" && count == 5) begin
                            add_event(EV_PORT_TOGGLE, a0, a1, a2);
                            ev_arg[ev_total - 1] = a3;
                        end else if (word == "drain_cut" && count == 3) begin
                            add_event(EV_DRAIN_CUT, a0, 0, a1);
                        end else if (word == "drain_after_cut" && count == 5) begin
                            add_event(EV_DRAIN_AFTER_CUT, a0, a1, 0);
                            ev_arg[ev_total - 1] = a2;
                            ev_arg2[ev_total - 1] = a3;
                        end else if (word == "usb_cut" && count == 4) begin
                            add_event(EV_USB_CUT, a0, 0, a2);
                            ev_arg[ev_total - 1] = a1;
                        end else if (word == "memory_fill" && count == 5) begin
                            add_event(EV_MEMORY_FILL, a0, 0, 0);
                            ev_arg[ev_total - 1] = a1;
                            ev_arg2[ev_total - 1] = a2;
                            ev_hold[ev_total - 1] = a3;
                        end else if (word == "sdram_hold" && count == 3) begin
                            add_event(EV_SDRAM_HOLD, a0, 0, a1);
                        end else if (word == "cq_pointers" && count == 5) begin
                            add_event(EV_CQ_POINTERS, a0, 0, a3);
                            ev_arg[ev_total - 1] = a1;
                            ev_arg2[ev_total - 1] = a2;
                        end else if (word == "check_state" && count == 1) begin
                            state_check = 1'b1;
                        end else if (word != "rx_stop" && word != "rx_reset") begin
                            fail("events.txt line not understood");
                        end
                    end
                    $fclose(fd);
                end
            end
        end
    endtask

    task add_event; /*verilator no_inline_task*/
        input integer kind;
        input integer sync_point;
        input integer delay;
        input integer hold;
        begin
            if (ev_total >= event_limit) begin
                fail("events.txt holds more events than the testbench keeps");
            end else begin
                ev_kind[ev_total]  = kind;
                ev_sync[ev_total]  = sync_point;
                ev_delay[ev_total] = delay;
                ev_hold[ev_total]  = hold;
                ev_due[ev_total]   = -1.0;
                ev_done[ev_total]  = 1'b0;
                ev_total = ev_total + 1;
            end
        end
    endtask

    // ================================================================
    // BRING-UP
    // ================================================================

    task bring_up; /*verilator no_inline_task*/
        integer tries;
        begin
            #10000.0;
            x_watch = 1'b1;

            reg_read(A_ID);
            if (rd_data !== ID_VALUE) begin
                $sformat(msg, "ID reads %h", rd_data);
                fail(msg);
            end

            // PLLs locked, SDRAM ready, both receive clocks present
            tries = 0;
            rd_data = 32'd0;
            while ((rd_data & 32'h2F) != 32'h23 && tries < 2000) begin
                #1000.0;
                reg_read(A_STATUS);
                tries = tries + 1;
            end
            if ((rd_data & 32'h2F) != 32'h23) begin
                $sformat(msg, "STATUS reads %h after bring-up", rd_data);
                fail(msg);
            end
            $display("%t bring-up: STATUS %h", $realtime, rd_data);

            // Loss flags raised while the receive clocks started are cleared
            reg_write(A_CLOCK_LOSS, 32'h3);
            reg_read(A_CLOCK_LOSS);
            if (rd_data[1:0] != 2'b00)
                fail("CLOCK_LOSS does not clear after bring-up");
            reg_write(A_PORTS, 32'h3);
        end
    endtask

    // ================================================================
    // COMPLETIONS
    // ================================================================

    localparam MAX_ENTRIES = 16384;
    reg [143:0] drained [0:MAX_ENTRIES-1];
    integer     drained_total = 0;
    integer     drain_got;
    reg         cq_hold = 1'b0;

    task cq_drain; /*verilator no_inline_task*/
        input [15:0] max;
        reg [15:0]  n;
        begin
            u_ft.put(8'h05);
            u_ft.put16(max);
            usb_expect(8'h85);
            usb_get;
            n[7:0] = rsp_byte;
            usb_get;
            n[15:8] = rsp_byte;
            if (n > max)
                fail("drain returned more entries than asked for");
            drain_entries(n);
        end
    endtask

    task drain_entries; /*verilator no_inline_task*/
        input [15:0] n;
        reg [143:0] entry;
        integer i, b;
        begin
            for (i = 0; i < n; i = i + 1) begin
                for (b = 0; b < 18; b = b + 1) begin
                    usb_get;
                    entry[8*b +: 8] = rsp_byte;
                end
                if (drained_total < MAX_ENTRIES)
                    drained[drained_total] = entry;
                drained_total = drained_total + 1;
`ifndef CQ_PATH
                check_deps(entry, 1'b1);
`endif
            end
            drain_got = n;
        end
    endtask

    // ================================================================
    // WRITE DEPENDENCIES
    // ================================================================

    // Every byte that the model lists for a connection's entry must have been written to
    // the SDRAM when the entry is posted. With CQ_PATH the post is seen at the completion
    // queue write, otherwise only when the entry is drained. The model counts entries per
    // connection lifetime, so the count restarts when the host creates the id again. A
    // post takes the connection's unused lines, in file order, as long as they carry its
    // index.
    reg planted_once = 1'b0;

    task check_deps; /*verilator no_inline_task*/
        input [143:0] entry;
        input         stored;
        integer conn, index, d, b, address;
        reg [3:0] flags;
        reg       stop;
        begin
            conn  = entry[134:125];
            index = post_index[conn];
            post_index[conn] = index + 1;
            stop = 1'b0;
            for (d = 0; d < dep_total && !stop; d = d + 1)
                if (dep_conn[d] == conn && !dep_used[d]) begin
                    if (dep_index[d] != index) begin
                        stop = 1'b1;
                    end else begin
                        dep_used[d] = 1'b1;
                        for (b = 0; b < dep_len[d] && stored; b = b + 1) begin
                            address = dep_addr[d] + b;
                            flags = u_mem.written[address >> 2];
                            dep_checked = dep_checked + 1;
                            if (flags[address & 3] !== 1'b1) begin
                                dep_missing = dep_missing + 1;
                                if (dep_missing <= 5) begin
                                    $sformat(msg, "entry %0d of connection %0d posted before byte %h was written",
                                             index, conn, address);
                                    fail(msg);
                                end
                            end
                        end
                    end
                end
            if (plant_deps && stored && !planted_once) begin
                planted_once = 1'b1;
                flags = u_mem.written[26'h3FFFFFC >> 2];
                if (flags[0] !== 1'b1)
                    fail("planted dependency: byte 03fffffc not written before the first entry");
            end
        end
    endtask

    // ================================================================
    // LATENCY
    // ================================================================

    // Each entry taken by the completion queue is paired with the frame that the model
    // says made it due, by its place in the connection's order, and timed from the last
    // byte of that frame's segment at the pins to the queue's clock edge. An entry taken
    // while the queue is full is timed in the same way before it is dropped.
    integer     lat_entries  = 0;
    integer     lat_exceeded = 0;
    integer     lat_unpaired = 0;
    real        lat_worst    = -1.0;
    integer     lat_worst_line = 0;
    integer     lat_fd = 0;

    task check_latency; /*verilator no_inline_task*/
        input [143:0] entry;
        integer conn, k, seen;
        real    pin, latency;
        begin
            conn = entry[134:125];
            k = due_cursor[conn];
            while (k < due_total && due_conn[k] != conn)
                k = k + 1;
            if (k >= due_total) begin
                lat_unpaired = lat_unpaired + 1;
                $sformat(msg, "latency: entry %0d of connection %0d has no due frame", post_index[conn], conn);
                fail(msg);
            end else begin
                due_cursor[conn] = k + 1;
                due_used[k] = 1'b1;
                seen = due_port[k] ? u_port1.stamped : u_port0.stamped;
                if (due_index[k] != post_index[conn] || due_type[k] != entry[143:140]) begin
                    lat_unpaired = lat_unpaired + 1;
                    $sformat(msg, "latency: entry %0d type %0d of connection %0d meets due line %0d type %0d",
                             post_index[conn], entry[143:140], conn, due_index[k], due_type[k]);
                    fail(msg);
                end else if (due_frame[k] >= seen) begin
                    lat_unpaired = lat_unpaired + 1;
                    $sformat(msg, "latency: entry %0d of connection %0d posted before port %0d frame %0d reached the pins",
                             post_index[conn], conn, due_port[k], due_frame[k]);
                    fail(msg);
                end else begin
                    pin = due_port[k] ? u_port1.pin_time[due_frame[k]] : u_port0.pin_time[due_frame[k]];
                    latency = $realtime - pin;
                    lat_entries = lat_entries + 1;
                    if (latency > lat_worst) begin
                        lat_worst = latency;
                        lat_worst_line = k;
                    end
                    if (lat_fd != 0)
                        $fwrite(lat_fd, "entry %0d %0d %0d %0d %0d %0.1f %0.1f %0.1f\n", conn, due_index[k],
                                due_type[k], due_port[k], due_frame[k], pin, $realtime, latency);
                    if (latency > latency_ns) begin
                        lat_exceeded = lat_exceeded + 1;
                        $sformat(msg, "latency: entry %0d of connection %0d took %0.1f ns from port %0d frame %0d, limit %0d ns",
                                 post_index[conn], conn, latency, due_port[k], due_frame[k], latency_ns);
                        fail(msg);
                    end
                end
            end
        end
    endtask

`ifdef CQ_PATH
    initial begin
        #1.0;
        if (!xcheck_only) begin
            $sformat(path, "%0s/latency_entries.txt", out_dir);
            lat_fd = $fopen(path, "w");
        end
    end

    always @(posedge `CQ_PATH.clk)
        if (`CQ_PATH.post === 1'b1) begin
            if (!xcheck_only)
                check_latency(`CQ_PATH.entry);
            check_deps(`CQ_PATH.entry, `CQ_PATH.write === 1'b1);
        end
`endif

    // Summary for run_cases.py, after a check that every due line has met its entry
    task write_latency; /*verilator no_inline_task*/
        integer fd, k, missing;
        begin
            $sformat(path, "%0s/latency.txt", out_dir);
            fd = $fopen(path, "w");
`ifdef CQ_PATH
            missing = 0;
            for (k = 0; k < due_total; k = k + 1)
                if (!due_used[k])
                    missing = missing + 1;
            if (missing != 0) begin
                $sformat(msg, "latency: %0d expected entries were never posted", missing);
                fail(msg);
            end
            if (lat_fd != 0)
                $fclose(lat_fd);
            $fwrite(fd, "limit_ns %0d\n", latency_ns);
            $fwrite(fd, "entries %0d\n", lat_entries);
            $fwrite(fd, "exceeded %0d\n", lat_exceeded);
            $fwrite(fd, "unpaired %0d\n", lat_unpaired);
            $fwrite(fd, "missing %0d\n", missing);
            if (lat_entries == 0)
                $fwrite(fd, "worst none\n");
            else
                $fwrite(fd, "worst %0.1f conn %0d index %0d type %0d port %0d frame %0d\n", lat_worst,
                        due_conn[lat_worst_line], due_index[lat_worst_line], due_type[lat_worst_line],
                        due_port[lat_worst_line], due_frame[lat_worst_line]);
`else
            $fwrite(fd, "not measured: the completion queue write is not visible in this build\n");
`endif
            $fclose(fd);
        end
    endtask

    // ================================================================
    // BARRIERS
    // ================================================================

    localparam real POLL_NS    = 2000.0;
    localparam real BARRIER_NS = 5.0e5;

    reg [1:0] rx_reset_done = 2'b00;    // rx soft resets that the ports asked for and got

    // One step of a wait: due events, then the completion drain. An idle step sleeps no
    // later than the next due event, so that an event fires at its own time and not at
    // whichever poll follows it.
    task host_step; /*verilator no_inline_task*/
        integer e;
        real wake;
        begin
            if (reset_request0 && !rx_reset_done[0])
                rx_soft_reset(0);
            if (reset_request1 && !rx_reset_done[1])
                rx_soft_reset(1);
            for (e = 0; e < ev_total; e = e + 1)
                if (!ev_done[e] && ev_due[e] >= 0.0 && $realtime >= ev_due[e]) begin
                    ev_done[e] = 1'b1;
                    run_event(e);
                end
            drain_got = 0;
            if (!cq_hold)
                cq_drain(16'd64);
`ifdef HOST_STEP_HOOK
            `HOST_STEP_HOOK;
`endif
            if (drain_got == 0) begin
                wake = POLL_NS;
                for (e = 0; e < ev_total; e = e + 1)
                    if (!ev_done[e] && ev_due[e] >= 0.0 && ev_due[e] - $realtime < wake)
                        wake = ev_due[e] - $realtime;
                if (wake > 0.0)
                    #(wake);
            end
        end
    endtask

    task wait_ports; /*verilator no_inline_task*/
        input integer point;            // -1 waits for the end of both frame files
        real start;
        begin
            start = $realtime;
            while (!((point < 0) ? (done0 && done1)
                                 : ((reached0 > point || done0) && (reached1 > point || done1)))
                   && $realtime - start < 50.0 * BARRIER_NS)
                host_step;
            if ($realtime - start >= 50.0 * BARRIER_NS)
                fail("ports did not reach the barrier");
        end
    endtask

    // Frames put on a port's wire that the lane has accounted for: passed on to the lookup
    // or dropped by the MAC or the parser
    integer accounted;

    task lane_accounted; /*verilator no_inline_task*/
        input lane;
        integer k;
        begin
            accounted = 0;
            for (k = 0; k < 8; k = k + 1) begin
                reg_read(A_COUNTERS + 32 * lane + k);
                accounted = accounted + rd_data;
            end
            for (k = 0; k < 3; k = k + 1) begin
                reg_read(A_VALUES + 8 * lane + k);
                accounted = accounted + rd_data;
            end
        end
    endtask

    // A lane that missed one barrier gets a short wait at the later ones, so that a stalled
    // lane costs one time-out per run
    reg [1:0] lane_stalled = 2'b00;

    task wait_drained; /*verilator no_inline_task*/
        integer lane, sent;
        real start, limit;
        begin
            for (lane = 0; lane < 2; lane = lane + 1) begin
                sent = lane ? frames1 : frames0;
                limit = lane_stalled[lane] ? BARRIER_NS / 10.0 : BARRIER_NS;
                start = $realtime;
                lane_accounted(lane);
                while (accounted < sent && $realtime - start < limit) begin
                    host_step;
                    lane_accounted(lane);
                end
                if (accounted != sent) begin
                    lane_stalled[lane] = 1'b1;
                    $sformat(msg, "lane %0d: %0d frames sent, %0d accounted for", lane, sent, accounted);
                    fail(msg);
                end
            end
            fence(2'b11);
        end
    endtask

    localparam real FENCE_NS = 200000.0;

    task fence; /*verilator no_inline_task*/
        input [1:0] lanes;
        real start;
        begin
            reg_write(A_FENCE, {30'd0, lanes});
            start = $realtime;
            reg_read(A_FENCE);
            while ((rd_data[1:0] & lanes) != 2'b00 &&
                   $realtime - start < ((lanes & lane_stalled) != 2'b00 ? FENCE_NS / 10.0 : FENCE_NS)) begin
                host_step;
                reg_read(A_FENCE);
            end
            if ((rd_data[1:0] & lanes) != 2'b00) begin
                lane_stalled = lane_stalled | lanes;
                fail("fence did not complete");
            end
        end
    endtask

    // ================================================================
    // SCENARIO EVENTS
    // ================================================================

    task arm_events; /*verilator no_inline_task*/
        input integer point;
        integer e;
        begin
            for (e = 0; e < ev_total; e = e + 1)
                if (ev_sync[e] == point)
                    ev_due[e] = $realtime + ev_delay[e];
        end
    endtask

    // ================================================================
    // DOMAIN RESETS
    // ================================================================

    task rx_soft_reset; /*verilator no_inline_task*/
        input integer port;
        real hold;
        begin
            rx_reset_done[port] = 1'b1;
            hold = port ? u_port1.reset_hold : u_port0.reset_hold;
            $display("%t event: rx%0d soft reset for %0.0f ns", $realtime, port, hold);
            reg_write(A_SOFT_RESET, 32'h10 << port);
            #(hold);
            reg_write(A_SOFT_RESET, 32'h0);
        end
    endtask

    // The bridge must leave RD#, WR# and OE# high while its domain is in reset
    integer usb_reset_strobes = 0;

    always @(posedge usb_clk)
        if (srst_usb === 1'b1 && (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1)) begin
            usb_reset_strobes = usb_reset_strobes + 1;
            if (usb_reset_strobes <= 3)
                fail("a USB FIFO strobe is low during the usb soft reset");
        end

    real usb_first_read = 0.0;

    always @(posedge usb_clk)
        if (usb_first_read < 0.0 && usb_rd_n === 1'b0)
            usb_first_read = $realtime;

    // The command bytes are queued while the usb domain is in reset, so that RXF# is low
    // in the first cycle after it.
    task usb_soft_reset; /*verilator no_inline_task*/
        real start, released_at;
        begin
            $display("%t event: usb soft reset", $realtime);
            reg_write(A_SOFT_RESET, 32'h2);
            reg_read(A_SOFT_RESET);
            if (!rd_data[1])
                fail("SOFT_RESET bit 1 reads 0 before the usb soft reset has started");
            start = $realtime;
            while (srst_usb !== 1'b1 && $realtime - start < 40000.0)
                #(10.0);
            if (srst_usb !== 1'b1) begin
                fail("the usb soft reset did not start within 40 us of its write");
            end else begin
                $display("%t usb soft reset started", $realtime);
                u_ft.put(8'h02);
                u_ft.put16(A_ID);
                @(negedge srst_usb);
                released_at = $realtime;
                usb_first_read = -1.0;
                usb_expect(8'h82);
                usb_get;
                rd_status = rsp_byte;
                usb_get32(rd_data);
                if (rd_status != 8'd0 || rd_data !== ID_VALUE)
                    fail("register read queued during the usb soft reset");
                $display("%t usb soft reset released at %0.1f ns, first RD# %0.1f ns later, the queued read was served",
                         $realtime, released_at, usb_first_read - released_at);
                reg_read(A_SOFT_RESET);
                if (rd_data[1])
                    fail("SOFT_RESET bit 1 still reads 1 after the usb soft reset");
            end
            window_known = 8'd0;
        end
    endtask

    // TX_CTL stays low, because the prototype only sends idle
    integer tx_ctl_high = 0;

    always @(posedge clk_osc)
        if (x_watch && (phy0_tx_ctl !== 1'b0 || phy1_tx_ctl !== 1'b0)) begin
            tx_ctl_high = tx_ctl_high + 1;
            if (tx_ctl_high <= 3)
                fail("TX_CTL is not low");
        end

    real tx_released_at = -1.0;
    real txc_after = -1.0;

    always @(negedge srst_tx) begin
        tx_released_at = $realtime;
        txc_after = -1.0;
    end

    always @(phy0_txc)
        if (tx_released_at >= 0.0 && txc_after < 0.0)
            txc_after = $realtime;

    task tx_soft_reset; /*verilator no_inline_task*/
        input integer hold;
        real start;
        begin
            $display("%t event: tx soft reset for %0d ns", $realtime, hold);
            reg_write(A_SOFT_RESET, 32'h8);
            start = $realtime;
            while (srst_tx !== 1'b1 && $realtime - start < 2000.0)
                #(1.0);
            if (srst_tx !== 1'b1)
                fail("the tx soft reset did not start");
            tx_released_at = -1.0;
            #(hold);
            reg_write(A_SOFT_RESET, 32'h0);
            start = $realtime;
            while (srst_tx !== 1'b0 && $realtime - start < 2000.0)
                #(1.0);
            #(10.0);
            if (srst_tx !== 1'b0 || tx_released_at < 0.0)
                fail("the tx soft reset did not end");
            else if (txc_after < 0.0 || txc_after - tx_released_at > 8.0)
                fail("TXC does not run in the first cycle after the tx soft reset");
            else
                $display("%t tx soft reset released, TXC edge %0.2f ns later", $realtime, txc_after - tx_released_at);
        end
    endtask

    // ================================================================
    // PHY MANAGEMENT
    // ================================================================

    localparam [15:0] A_MDIO_CMD    = 16'h0050;   // + 2 x port
    localparam [15:0] A_MDIO_STATUS = 16'h0051;
    localparam        MDIO_POLLS    = 200;

    reg [31:0] mdio_status;

    function [31:0] mdio_cmd;
        input        read;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] data;
        begin
            mdio_cmd = {5'd0, read, phy, register, data};
        end
    endfunction

    task mdio_wait; /*verilator no_inline_task*/
        input integer port;
        integer polls;
        begin
            polls = 0;
            mdio_status = 32'h8000_0000;
            while (mdio_status[31] && polls < MDIO_POLLS) begin
                reg_read(A_MDIO_STATUS + 2 * port);
                mdio_status = rd_data;
                polls = polls + 1;
            end
            if (mdio_status[31]) begin
                $sformat(msg, "MDIO%0d still busy after %0d status reads", port, MDIO_POLLS);
                fail(msg);
            end
        end
    endtask

    task mdio_access; /*verilator no_inline_task*/
        input integer port;
        input [31:0]  command;
        begin
            reg_write(A_MDIO_CMD + 2 * port, command);
            mdio_wait(port);
            if (mdio_status[30]) begin
                $sformat(msg, "MDIO%0d command %h refused", port, command);
                fail(msg);
            end
        end
    endtask

    task mdio_check; /*verilator no_inline_task*/
        integer port;
        reg [4:0]  phy;
        reg [15:0] value, other, id2;
        begin
            $display("%t event: PHY management", $realtime);
            for (port = 0; port < 2; port = port + 1) begin
                phy = port ? MDIO_ADDRESS1 : MDIO_ADDRESS0;
                value = 16'h1DE1 ^ (port << 8);
                other = 16'h0C00 | port;
                id2 = port ? PHY_ID2 + 16'd1 : PHY_ID2;

                // A write, and a second one while it is busy, which is refused
                reg_write(A_MDIO_CMD + 2 * port, mdio_cmd(1'b0, phy, 5'd4, value));
                reg_write(A_MDIO_CMD + 2 * port, mdio_cmd(1'b0, phy, 5'd9, other));
                reg_read(A_MDIO_STATUS + 2 * port);
                if (rd_data[31:30] != 2'b11) begin
                    $sformat(msg, "MDIO%0d status %h after a command written while busy", port, rd_data);
                    fail(msg);
                end
                mdio_wait(port);
                if (!mdio_status[30])
                    fail("the refused MDIO command is not shown in the status");
                if ((port ? u_mdio1.regs[9] : u_mdio0.regs[9]) == other)
                    fail("an MDIO command written while busy reached the PHY");
                if ((port ? u_mdio1.regs[4] : u_mdio0.regs[4]) != value) begin
                    $sformat(msg, "PHY %0d register 4 holds %h after the MDIO write of %h", port,
                             port ? u_mdio1.regs[4] : u_mdio0.regs[4], value);
                    fail(msg);
                end

                // Read back, which also clears the refused flag
                mdio_access(port, mdio_cmd(1'b1, phy, 5'd4, 16'd0));
                if (mdio_status[15:0] != value) begin
                    $sformat(msg, "MDIO%0d read of register 4: %h, %h written", port, mdio_status[15:0], value);
                    fail(msg);
                end

                // Identifier registers
                mdio_access(port, mdio_cmd(1'b1, phy, 5'd2, 16'd0));
                if (mdio_status[15:0] != PHY_ID1) begin
                    $sformat(msg, "MDIO%0d read of register 2: %h, expected %h", port, mdio_status[15:0], PHY_ID1);
                    fail(msg);
                end
                mdio_access(port, mdio_cmd(1'b1, phy, 5'd3, 16'd0));
                if (mdio_status[15:0] != id2) begin
                    $sformat(msg, "MDIO%0d read of register 3: %h, expected %h", port, mdio_status[15:0], id2);
                    fail(msg);
                end

                // No PHY answers at this address, so the pull-up gives all ones
                mdio_access(port, mdio_cmd(1'b1, 5'd7, 5'd2, 16'd0));
                if (mdio_status[15:0] != 16'hFFFF) begin
                    $sformat(msg, "MDIO%0d read from an absent PHY: %h", port, mdio_status[15:0]);
                    fail(msg);
                end
            end
            if (u_mdio0.reads + u_mdio1.reads != 6 || u_mdio0.writes + u_mdio1.writes != 2) begin
                $sformat(msg, "MDIO PHY models saw %0d reads and %0d writes, expected 6 and 2",
                         u_mdio0.reads + u_mdio1.reads, u_mdio0.writes + u_mdio1.writes);
                fail(msg);
            end
        end
    endtask

    task sync_events; /*verilator no_inline_task*/
        input integer point;
        integer e;
        begin
            for (e = 0; e < ev_total; e = e + 1)
                if (!ev_done[e] && ev_sync[e] == point && ev_kind[e] >= EV_TRACE_ARM) begin
                    ev_done[e] = 1'b1;
                    run_event(e);
                end
        end
    endtask

    // ================================================================
    // TRACE
    // ================================================================

    localparam [15:0] A_TRACE_CTRL    = 16'h0040;
    localparam [15:0] A_TRACE_TRIGGER = 16'h0041;
    localparam [15:0] A_TRACE_PRE     = 16'h0042;
    localparam [15:0] A_TRACE_POST    = 16'h0043;
    localparam [15:0] A_TRACE_HELD    = 16'h0044;
    localparam [15:0] A_TRACE_LOST    = 16'h0045;
    localparam        MAX_TRACE       = 4096;

    // Expected records, one list a lane in the lane's order: {event, conn, class, seq, len, edge}
    reg [91:0] trace_expected [0:1][0:MAX_TRACE-1];
    integer    trace_total [0:1];
    integer    trace_floor [0:1];       // first expected record that a later capture may match
    reg        trace_loaded = 1'b0;
    reg [143:0] trace_records [0:MAX_TRACE-1];
    reg [31:0] trace_trigger;
    integer    trace_pre, trace_post;
    integer    trace_captures = 0;

    task trace_load; /*verilator no_inline_task*/
        integer fd, a0, a1, a2, a3, a4, a5, a6;
        begin
            trace_total[0] = 0;
            trace_total[1] = 0;
            trace_floor[0] = 0;
            trace_floor[1] = 0;
            $sformat(path, "%0s/expect_trace.txt", case_dir);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail("cannot open expect_trace.txt of the case");
            end else begin
                while (!$feof(fd)) begin
                    line = 0;
                    status = $fgets(line, fd);
                    if (status > 0 && line[8*status-1 -: 8] != "#") begin
                        count = $sscanf(line, "%h %h %h %h %h %h %h", a0, a1, a2, a3, a4, a5, a6);
                        if (count == 7 && a0 < 2 && trace_total[a0] < MAX_TRACE) begin
                            trace_expected[a0][trace_total[a0]] = {a1[2:0], a2[9:0], a3[3:0], a4[31:0],
                                                                   a5[10:0], a6[31:0]};
                            trace_total[a0] = trace_total[a0] + 1;
                        end else if (count > 0) begin
                            fail("expect_trace.txt line not understood");
                        end
                    end
                end
                $fclose(fd);
            end
            trace_loaded = 1'b1;
        end
    endtask

    function [91:0] trace_fields;
        input [143:0] record;
        begin
            trace_fields = {record[126:124], record[123:114], record[113:110], record[109:78],
                            record[77:67], record[66:35]};
        end
    endfunction

    function trace_matches;
        input [143:0] record;
        input [31:0]  trigger;
        begin
            trace_matches = (!trigger[3] || record[126:124] == trigger[2:0]) &&
                            (!trigger[5] || record[127] == trigger[4]) &&
                            (!trigger[16] || record[123:114] == trigger[15:6]);
        end
    endfunction

    task trace_arm; /*verilator no_inline_task*/
        input integer trigger, pre, post;
        begin
            if (!trace_loaded)
                trace_load;
            trace_trigger = trigger;
            trace_pre = pre;
            trace_post = post;
            $display("%t event: trace armed, trigger %h, pre %0d, post %0d", $realtime, trigger, pre, post);
            reg_write(A_TRACE_TRIGGER, trigger);
            reg_write(A_TRACE_PRE, pre);
            reg_write(A_TRACE_POST, post);
            reg_write(A_TRACE_CTRL, 32'h1);
            reg_read(A_TRACE_CTRL);
            if (rd_data[1:0] != 2'b01) begin
                $sformat(msg, "TRACE_CTRL reads %h after arming", rd_data);
                fail(msg);
            end
            reg_read(A_TRACE_LOST);
            if (rd_data != 32'd0)
                fail("TRACE_LOST not cleared by arming");
        end
    endtask

    // Sends a trace read and takes its response; records only with status 0
    reg [7:0] trace_status;

    task trace_fetch; /*verilator no_inline_task*/
        input [15:0] first;
        input [15:0] number;
        integer i, b;
        reg [143:0] record;
        begin
            u_ft.put(8'h06);
            u_ft.put16(first);
            u_ft.put16(number);
            usb_expect(8'h86);
            usb_get;
            trace_status = rsp_byte;
            if (trace_status == 8'd0)
                for (i = 0; i < number; i = i + 1) begin
                    for (b = 0; b < 18; b = b + 1) begin
                        usb_get;
                        record[8*b +: 8] = rsp_byte;
                    end
                    if (first + i < MAX_TRACE)
                        trace_records[first + i] = record;
                end
        end
    endtask

    // A read while the capture runs is answered with status 3 and no records
    task trace_peek; /*verilator no_inline_task*/
        begin
            reg_read(A_TRACE_CTRL);
            if (!rd_data[0]) begin
                fail("trace capture ended before the read while capturing");
            end else begin
                trace_fetch(16'd0, 16'd1);
                if (trace_status != 8'd3) begin
                    $sformat(msg, "trace read while capturing: status %0d", trace_status);
                    fail(msg);
                end
                reg_read(A_TRACE_CTRL);
                if (!rd_data[0])
                    fail("trace capture ended during the read while capturing");
                $display("%t trace read while capturing: status %0d", $realtime, trace_status);
            end
        end
    endtask

    task trace_read; /*verilator no_inline_task*/
        integer held, k, lane, at, first, trigger_at, matched, extra;
        reg [91:0] got;
        reg stopped;
        begin
            trace_captures = trace_captures + 1;
            reg_read(A_TRACE_CTRL);
            stopped = 1'b0;
            if (rd_data[0]) begin
                // Fewer records than asked for: the host stops the capture
                stopped = 1'b1;
                reg_write(A_TRACE_CTRL, 32'h2);
                reg_read(A_TRACE_CTRL);
            end
            if (rd_data[1:0] != 2'b10) begin
                $sformat(msg, "capture %0d: TRACE_CTRL reads %h, expected stopped and triggered",
                         trace_captures, rd_data);
                fail(msg);
            end
            reg_read(A_TRACE_LOST);
            if (rd_data != 32'd0) begin
                $sformat(msg, "capture %0d: TRACE_LOST %0d", trace_captures, rd_data);
                fail(msg);
            end
            reg_read(A_TRACE_HELD);
            held = rd_data;
            if (held == 0 || held > MAX_TRACE || (!stopped && held > trace_pre + trace_post) ||
                (!stopped && held < trace_post)) begin
                $sformat(msg, "capture %0d: TRACE_HELD %0d with pre %0d and post %0d", trace_captures,
                         held, trace_pre, trace_post);
                fail(msg);
                held = (held > MAX_TRACE) ? MAX_TRACE : held;
            end

            // Read in pieces of at most 1,024 records, then one past the end
            for (first = 0; first < held; first = first + 1024) begin
                trace_fetch(first, (held - first > 1024) ? 1024 : held - first);
                if (trace_status != 8'd0) begin
                    $sformat(msg, "capture %0d: trace read status %0d", trace_captures, trace_status);
                    fail(msg);
                end
            end
            trace_fetch(held, 16'd1);
            if (trace_status != 8'd1)
                fail("a trace read past the last record held is not refused");

            // The trigger is the first matching record, and the post records end with it
            trigger_at = -1;
            for (k = 0; k < held && trigger_at < 0; k = k + 1)
                if (trace_matches(trace_records[k], trace_trigger))
                    trigger_at = k;
            if (trigger_at < 0 || (!stopped && trigger_at != held - trace_post) || trigger_at > trace_pre) begin
                $sformat(msg, "capture %0d: first trigger match at record %0d of %0d, post %0d", trace_captures,
                         trigger_at, held, trace_post);
                fail(msg);
            end

            // Each lane's records are consecutive decisions of the model, from the first one on
            matched = 0;
            extra = 0;
            for (lane = 0; lane < 2; lane = lane + 1) begin
                at = -1;
                for (k = 0; k < held; k = k + 1)
                    if (trace_records[k][127] == lane) begin
                        got = trace_fields(trace_records[k]);
                        if (got[91:89] != 3'd0 && got[91:89] != 3'd3) begin
                            extra = extra + 1;
                        end else begin
                            if (at < 0) begin
                                at = trace_floor[lane];
                                while (at < trace_total[lane] && trace_expected[lane][at] != got)
                                    at = at + 1;
                            end
                            if (at >= trace_total[lane] || trace_expected[lane][at] != got) begin
                                $sformat(msg, "capture %0d record %0d lane %0d: %h, the model has %h", trace_captures,
                                         k, lane, got, at < trace_total[lane] ? trace_expected[lane][at] : 92'd0);
                                fail(msg);
                                at = -1;
                            end else begin
                                matched = matched + 1;
                                at = at + 1;
                                trace_floor[lane] = at;
                            end
                        end
                    end
            end
            $display("%t capture %0d: %0d records held, trigger at %0d, %0d match the model, %0d of other events",
                     $realtime, trace_captures, held, trigger_at, matched, extra);
        end
    endtask

    // A core soft reset clears and disarms the trace
    task trace_reset; /*verilator no_inline_task*/
        begin
            reg_read(A_TRACE_HELD);
            if (rd_data == 32'd0)
                fail("no trace records held before the core soft reset");
            $display("%t event: core soft reset with %0d trace records held", $realtime, rd_data);
            reg_write(A_SOFT_RESET, 32'h1);
            reg_read(A_ID);
            if (rd_data !== ID_VALUE)
                fail("register read after the core soft reset");
            window_known = 8'd0;
            reg_read(A_TRACE_CTRL);
            if (rd_data[1:0] != 2'b00)
                fail("TRACE_CTRL not cleared by the core soft reset");
            reg_read(A_TRACE_HELD);
            if (rd_data != 32'd0)
                fail("TRACE_HELD not cleared by the core soft reset");
            reg_read(A_TRACE_LOST);
            if (rd_data != 32'd0)
                fail("TRACE_LOST not cleared by the core soft reset");
            trace_fetch(16'd0, 16'd1);
            if (trace_status != 8'd1)
                fail("a trace read after the core soft reset is not refused");
        end
    endtask

    // ================================================================
    // SECOND FENCE WHILE BUSY
    // ================================================================

    // The SDRAM is held in reset so that the lane's first fence stays busy. A second fence
    // is written once more segments have entered the lane, and when its bit reads 0,
    // every byte that the model places with those segments must be in the SDRAM.
    localparam MAX_PLACED = 4096;
    integer placed_total = 0;
    integer placed_frame [0:MAX_PLACED-1];
    integer placed_addr  [0:MAX_PLACED-1];
    integer placed_len   [0:MAX_PLACED-1];
    integer placed_port  [0:MAX_PLACED-1];

    task fence_placed_load; /*verilator no_inline_task*/
        integer fd, a0, a1, a2, a3;
        begin
            $sformat(path, "%0s/expect_fence.txt", case_dir);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail("cannot open expect_fence.txt of the case");
            end else begin
                while (!$feof(fd)) begin
                    line = 0;
                    status = $fgets(line, fd);
                    if (status > 0 && line[8*status-1 -: 8] != "#") begin
                        count = $sscanf(line, "%h %h %h %h", a0, a1, a2, a3);
                        if (count == 4 && placed_total < MAX_PLACED) begin
                            placed_port[placed_total]  = a0;
                            placed_frame[placed_total] = a1;
                            placed_addr[placed_total]  = a2;
                            placed_len[placed_total]   = a3;
                            placed_total = placed_total + 1;
                        end else if (count > 0) begin
                            fail("expect_fence.txt line not understood");
                        end
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    // Bytes of the port's frames before frame `frames` that the SDRAM does not hold yet
    function integer unplaced;
        input integer port, frames;
        integer i, b, address;
        reg [3:0] flags;
        begin
            unplaced = 0;
            for (i = 0; i < placed_total; i = i + 1)
                if (placed_port[i] == port && placed_frame[i] < frames)
                    for (b = 0; b < placed_len[i]; b = b + 1) begin
                        address = placed_addr[i] + b;
                        flags = u_mem.written[address >> 2];
                        if (flags[address & 3] !== 1'b1)
                            unplaced = unplaced + 1;
                    end
        end
    endfunction

    task fence_again; /*verilator no_inline_task*/
        input integer lane;
        integer entered, first_count, polls, missing;
        real start;
        begin
            fence_placed_load;
            $display("%t event: second fence on lane %0d with the SDRAM held in reset", $realtime, lane);
            reg_write(A_SOFT_RESET, 32'h4);
            reg_read(A_COUNTERS + 32 * lane);
            first_count = rd_data;
            reg_write(A_FENCE, 32'h1 << lane);
            reg_read(A_FENCE);
            if (!rd_data[lane])
                fail("the first fence was done at once, so the case does not reach a second fence while busy");

            // Two more segments enter the lane
            start = $realtime;
            entered = first_count;
            while (entered < first_count + 2 && $realtime - start < 100000.0) begin
                #(POLL_NS);
                reg_read(A_COUNTERS + 32 * lane);
                entered = rd_data;
            end
            if (entered < first_count + 2)
                fail("no further segment entered the lane while the SDRAM was in reset");
            reg_write(A_FENCE, 32'h1 << lane);
            reg_write(A_SOFT_RESET, 32'h0);
            $display("%t second fence written after %0d segments (%0d at the first)", $realtime, entered,
                     first_count);

            // The planted fault holds the fence to segments that enter after its write
            if ($test$plusargs("plant_fence"))
                entered = entered + 8;

            // The bit may read 0 only once the segments counted before the write are placed.
            // The SDRAM is looked at when the response has arrived, after the register was
            // read, so a byte placed in between is not held against the fence.
            polls = 0;
            rd_data = 32'hFFFF_FFFF;
            start = $realtime;
            while (rd_data[lane] && $realtime - start < FENCE_NS) begin
                reg_read(A_FENCE);
                polls = polls + 1;
            end
            missing = unplaced(lane, entered);
            if (rd_data[lane]) begin
                fail("the second fence did not complete");
            end else if (missing != 0) begin
                $sformat(msg, "the second fence read done with %0d bytes of its %0d segments not placed",
                         missing, entered);
                fail(msg);
            end
            $display("%t second fence done after %0d reads, %0d bytes of its segments not placed then",
                     $realtime, polls, missing);
            reg_read(A_STATUS);
            polls = 0;
            while (!rd_data[5] && polls < 100) begin
                reg_read(A_STATUS);
                polls = polls + 1;
            end
            if (!rd_data[5])
                fail("SDRAM controller not ready after its soft reset");
        end
    endtask

    task run_event; /*verilator no_inline_task*/
        input integer e;
        reg [7:0] st;
        reg [3:0] flags;
        integer k, bad;
        begin
            if (ev_kind[e] == EV_CORE_RESET) begin
                $display("%t event: core soft reset", $realtime);
                reg_write(A_SOFT_RESET, 32'h1);
                // This read waits in the crossing and runs in the first cycle after the reset
                reg_read(A_ID);
                if (rd_data !== ID_VALUE)
                    fail("register read after the core soft reset");
                window_known = 8'd0;
            end else if (ev_kind[e] == EV_USB_RESET) begin
                usb_soft_reset;
            end else if (ev_kind[e] == EV_TX_RESET) begin
                tx_soft_reset(ev_hold[e]);
            end else if (ev_kind[e] == EV_MDIO) begin
                mdio_check;
            end else if (ev_kind[e] == EV_TRACE_PEEK) begin
                trace_peek;
            end else if (ev_kind[e] == EV_TRACE_ARM) begin
                trace_arm(ev_hold[e], ev_arg[e], ev_arg2[e]);
            end else if (ev_kind[e] == EV_TRACE_READ) begin
                trace_read;
            end else if (ev_kind[e] == EV_TRACE_RESET) begin
                trace_reset;
            end else if (ev_kind[e] == EV_FENCE_STORM) begin
                $display("%t event: %0d FENCE writes back to back", $realtime, ev_hold[e]);
                for (k = 0; k < ev_hold[e]; k = k + 1)
                    reg_write(A_FENCE, 32'h3);
            end else if (ev_kind[e] == EV_FENCE_AGAIN) begin
                fence_again(ev_hold[e]);
            end else if (ev_kind[e] == EV_HOST_SWEEP) begin
                host_sweep(ev_hold[e], ev_arg[e], ev_arg2[e]);
            end else if (ev_kind[e] == EV_RESET_VALUES) begin
                check_reset_values;
            end else if (ev_kind[e] == EV_PORT_TOGGLE) begin
                port_toggle(ev_arg[e], ev_hold[e]);
            end else if (ev_kind[e] == EV_DRAIN_CUT) begin
                drain_cut(ev_hold[e]);
            end else if (ev_kind[e] == EV_DRAIN_AFTER_CUT) begin
                drain_after_cut(ev_arg[e], ev_arg2[e]);
            end else if (ev_kind[e] == EV_USB_CUT) begin
                usb_cut(ev_arg[e], ev_hold[e]);
            end else if (ev_kind[e] == EV_MEMORY_FILL) begin
                memory_fill(ev_arg[e], ev_arg2[e], ev_hold[e]);
            end else if (ev_kind[e] == EV_SDRAM_HOLD) begin
                sdram_hold(ev_hold[e]);
            end else if (ev_kind[e] == EV_CQ_POINTERS) begin
                cq_pointers(ev_arg[e], ev_arg2[e], ev_hold[e]);
            end else begin
                $display("%t event: sdram soft reset for %0d ns", $realtime, ev_hold[e]);
                reg_write(A_SOFT_RESET, 32'h4);
                #(ev_hold[e]);
                reg_write(A_SOFT_RESET, 32'h0);
                // A host read right after the release, of a word that lanes have placed
                // before the reset, or of the first expected word when none is placed yet
                k = first_expected >> 2;
                flags = u_mem.written[k];
                while (flags != 4'hF && k < (first_expected >> 2) + 4096) begin
                    k = k + 1;
                    flags = u_mem.written[k];
                end
                if (flags != 4'hF)
                    k = first_expected >> 2;
                u_ft.put(8'h04);
                u_ft.put24(k);
                u_ft.put16(16'd1);
                usb_expect(8'h84);
                usb_get;
                st = rsp_byte;
                if (st != 8'd0) begin
                    fail("memory read after the sdram soft reset: bad status");
                end else begin
                    usb_get32(rd_data);
                    if (flags == 4'hF && rd_data !== u_mem.mem[k])
                        fail("memory read after the sdram soft reset: wrong data");
                end
                reg_read(A_STATUS);
                bad = 0;
                while (!rd_data[5] && bad < 100) begin
                    reg_read(A_STATUS);
                    bad = bad + 1;
                end
                if (!rd_data[5])
                    fail("SDRAM controller not ready after its soft reset");
            end
        end
    endtask

    // ================================================================
    // HOST OPERATIONS
    // ================================================================

    task op_conn; /*verilator no_inline_task*/
        input integer id, lane, gen;
        input [31:0]  remote_ip, local_ip;
        input [15:0]  remote_port, local_port;
        input [31:0]  rcv_nxt, s0;
        input integer markers, crc;
        reg [71:0] arg;
        begin
            if (rcv_nxt !== s0)
                fail("conn with rcv_nxt other than S0, which create cannot set");
            if (post_index[id] != 0 && !cq_hold)
                drain_all;
            post_index[id] = 0;
            conn_live[id] = 1'b1;
            conn_lane[id] = lane;
            conn_gen[id]  = gen;

            window_next = 256'd0;
            window_next[107:0] = {1'b1, gen[7:0], lane[0], remote_ip, local_ip, remote_port,
                                  local_port, 2'b00};
            window_load(window_next, 4);
            table_expect(T_LOOKUP, 1'b0, LK_WRITE, id);

            arg = {38'd0, crc[0], markers[0], s0};
            window_next = 256'd0;
            window_next[ARG_AT +: 72] = arg;
            window_next[GEN_AT +: 8]  = gen[7:0];
            window_load(window_next, 8);
            table_expect(T_TRACKER, lane[0], TK_CREATE, id);

            table_expect(T_LOOKUP, 1'b0, LK_INSERT, id);
        end
    endtask

    task op_stag; /*verilator no_inline_task*/
        input [31:0] stag;
        input        valid;
        input [7:0]  key;
        input        rw;
        input [9:0]  owner;
        input [31:0] base;
        input [31:0] length;
        input [63:0] to_base;
        begin
            window_next = 256'd0;
            window_next[143:0] = {2'b00, to_base, length, base[25:0], owner, rw, key, valid};
            window_load(window_next, 5);
            table_expect(T_STAG, 1'b0, 4'd0, {1'b0, stag[17:8]});
        end
    endtask

    task op_rbuf; /*verilator no_inline_task*/
        input integer id;
        input         qn;
        input         valid;
        input [31:0]  base;
        input [4:0]   buf_log2;
        input [3:0]   ring_log2;
        input [31:0]  msn_limit;
        begin
            if (!conn_live[id])
                fail("rbuf for a connection that the host has not created");
            if (base[5:0] != 6'd0)
                fail("rbuf base not a multiple of 64");
            window_next = 256'd0;
            window_next[71:0] = {10'd0, msn_limit, ring_log2, buf_log2, base[25:6], valid};
            window_load(window_next, 3);
            table_expect(T_RBUF, conn_lane[id], 4'd0, 2 * id + qn);
        end
    endtask

    task op_destroy; /*verilator no_inline_task*/
        input integer id;
        begin
            if (!conn_live[id])
                fail("destroy of a connection that the host has not created");
            table_expect(T_LOOKUP, 1'b0, LK_REMOVE, id);
            window_next = 256'd0;
            window_next[GEN_AT +: 8] = conn_gen[id];
            window_load(window_next, 8);
            table_expect(T_TRACKER, conn_lane[id], TK_DESTROY, id);
            fence(conn_lane[id] ? 2'b10 : 2'b01);
            conn_live[id] = 1'b0;
        end
    endtask

    task drain_all; /*verilator no_inline_task*/
        integer empty;
        begin
            empty = 0;
            while (empty < 2) begin
                cq_drain(16'd512);
                if (drain_got == 0) begin
                    empty = empty + 1;
                    #(5000.0);
                end else begin
                    empty = 0;
                end
            end
        end
    endtask

    // ================================================================
    // SCRIPT
    // ================================================================

    reg [63:0] field [0:10];

    task run_script; /*verilator no_inline_task*/
        reg ended;
        begin
            ended = 1'b0;
            while (!ended) begin
                line = 0;
                status = $fgets(line, setup_fd);
                word = 0;
                count = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h", word, field[0], field[1], field[2],
                                field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10]);
                if (status == 0) begin
                    fail("setup.txt ends without an end line");
                    ended = 1'b1;
                end else if (count <= 0 || line[8*status-1 -: 8] == "#") begin
                    // comment or blank
                end else if (word == "conn" && count == 12) begin
                    op_conn(field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10]);
                end else if (word == "stag" && count == 9) begin
                    op_stag(field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7]);
                end else if (word == "rbuf" && count == 8) begin
                    op_rbuf(field[0], field[1], field[2], field[3], field[4], field[5], field[6]);
                end else if (word == "destroy" && count == 2) begin
                    op_destroy(field[0]);
                end else if (word == "state_create" && count == 7) begin
                    op_state_create(field[0], field[1], field[2], field[3], field[4], field[5]);
                end else if (word == "state_destroy" && count == 2) begin
                    op_state_destroy(field[0]);
                end else if (word == "lookup_replace" && count == 8) begin
                    op_lookup_replace(field[0], field[1], field[2], field[3], field[4], field[5], field[6]);
                end else if (word == "cqhold" && count == 1) begin
                    cq_hold = 1'b1;
                end else if (word == "sync" && count == 2) begin
                    $display("%t sync %0d: waiting for the ports", $realtime, field[0]);
                    wait_ports(field[0]);
                    wait_drained;
                    sync_events(field[0]);
                    released = field[0] + 1;
                    arm_events(field[0]);
                    $display("%t sync %0d passed", $realtime, field[0]);
                end else if (word == "end" && count == 1) begin
                    $display("%t end: waiting for the ports", $realtime);
                    wait_ports(-1);
                    wait_drained;
                    ended = 1'b1;
                end else begin
                    $sformat(msg, "setup.txt line not understood: %0s", line);
                    fail(msg);
                    ended = 1'b1;
                end
            end
            drain_all;
            check_host_reads;
            read_counters;
            if (sweep_end)
                host_sweep_end;
            check_resend(0);
            check_resend(1);
            if (state_check)
                check_state;
        end
    endtask

    // The frame resent after an rx soft reset starts in the first rx cycle after it
    task check_resend; /*verilator no_inline_task*/
        input integer port;
        real released_at, resent_at;
        begin
            released_at = port ? u_port1.released_at : u_port0.released_at;
            resent_at = port ? u_port1.resent_at : u_port0.resent_at;
            if (released_at >= 0.0) begin
                $display("%t port %0d: first RXC edge of the resent frame %0.2f ns after the release",
                         $realtime, port, resent_at - released_at);
                if (!(port ? u_port1.first_edge_valid : u_port0.first_edge_valid))
                    fail("the frame after the rx soft reset did not start in its first cycle");
            end
        end
    endtask

    // ================================================================
    // STATE ENTRIES
    // ================================================================

    // ECC corrections that the tracker pulses, counted in the testbench because no
    // register shows them
    integer ecc_corrections = 0;

`ifdef RTL_PROBES
    always @(posedge u_top.clk_core)
        ecc_corrections = ecc_corrections + (u_top.u_subsystem.u_tracker.cnt_pulse[16] === 1'b1)
                          + (u_top.u_subsystem.u_tracker.cnt_pulse[36] === 1'b1);
`endif

    // Every word of every live connection, read with the tracker's read-state command,
    // must decode without a correction or an uncorrectable flag
    localparam [3:0] TK_READ_LOAD = 4'b1011;

    task check_state; /*verilator no_inline_task*/
        integer id, w, read;
        reg [7:0] flags;
        begin
            read = 0;
            for (id = 0; id < 1024; id = id + 1)
                if (conn_live[id])
                    for (w = 0; w < 4; w = w + 1) begin
                        window_next = 256'd0;
                        window_next[GEN_AT +: 8] = conn_gen[id];
                        window_next[81:80] = w;
                        window_load(window_next, 3);
                        table_expect(T_TRACKER, conn_lane[id], TK_READ_LOAD, id);
                        window_known = 8'd0;
                        reg_read(A_DATA + 4);
                        flags = rd_data[14:7];
                        read = read + 1;
                        if (flags != 8'd0) begin
                            $sformat(msg, "state entry %0d word %0d: ECC flags %b", id, w, flags);
                            fail(msg);
                        end
                    end
            $display("%t state check: %0d words read, %0d ECC corrections pulsed", $realtime, read,
                     ecc_corrections);
`ifdef RTL_PROBES
            if (ecc_corrections != 0)
                fail("the tracker corrected a state entry");
`else
            fail("ECC corrections are not visible in this build");
`endif
        end
    endtask

    // ================================================================
    // FOUR-STATE CHECK RUN
    // ================================================================

    task xcheck_run; /*verilator no_inline_task*/
        integer k;
        begin
            reg_read(A_VERSION);
            u_ft.put(8'h03);
            u_ft.put24(24'h000100);
            u_ft.put16(16'd16);
            for (k = 0; k < 16; k = k + 1)
                u_ft.put32(32'h1234_0000 + k);
            usb_expect(8'h83);
            usb_get;
            if (rsp_byte != 8'd0)
                fail("memory write status");
            u_ft.put(8'h04);
            u_ft.put24(24'h000100);
            u_ft.put16(16'd16);
            usb_expect(8'h84);
            usb_get;
            if (rsp_byte != 8'd0)
                fail("memory read status");
            for (k = 0; k < 16; k = k + 1) begin
                usb_get32(rd_data);
                if (rd_data !== 32'h1234_0000 + k)
                    fail("memory read data");
            end
            cq_drain(16'd8);
            fence(2'b11);
            #(100000.0);
        end
    endtask

    // ================================================================
    // RESULTS
    // ================================================================

    // Reads a subset of the expected image through the bridge's memory read, from the
    // first, two middle and the last line, and compares it with the SDRAM model.
    integer host_read_words = 0;

    task check_host_reads; /*verilator no_inline_task*/
        integer fd, lines, pick, n, k, b, words, first_word, bad;
        reg [31:0]   address;
        reg [8*80-1:0] run;
        reg [31:0]   value;
        reg [3:0]    flags;
        begin
            $sformat(path, "%0s/expect_memory.txt", case_dir);
            lines = 0;
            fd = $fopen(path, "r");
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    line = 0;
                    status = $fgets(line, fd);
                    if (status > 0 && line[8*status-1 -: 8] != "#" &&
                        $sscanf(line, "%h %s", address, run) == 2)
                        lines = lines + 1;
                end
                $fclose(fd);
            end
            bad = 0;
            for (pick = 0; pick < 4 && lines > 0; pick = pick + 1) begin
                n = (pick == 3) ? lines - 1 : (pick * lines) / 3;
                fd = $fopen(path, "r");
                k = -1;
                while (k < n && !$feof(fd)) begin
                    line = 0;
                    status = $fgets(line, fd);
                    run = 0;
                    if (status > 0 && line[8*status-1 -: 8] != "#" &&
                        $sscanf(line, "%h %s", address, run) == 2)
                        k = k + 1;
                end
                $fclose(fd);
                b = 0;
                while (b < 80 && run[8*b +: 8] != 8'd0)
                    b = b + 1;
                // The longest run of words that the SDRAM model holds whole, from the first
                // such word of the line on, so that no unknown byte crosses the bridge
                first_word = (address + 3) >> 2;
                words = 0;
                k = ((address + b / 2) >> 2) - first_word;
                flags = u_mem.written[first_word];
                while (k > 0 && flags != 4'hF) begin
                    first_word = first_word + 1;
                    k = k - 1;
                    flags = u_mem.written[first_word];
                end
                while (words < k && flags == 4'hF) begin
                    words = words + 1;
                    flags = u_mem.written[first_word + words];
                end
                if (words != 0) begin
                    u_ft.put(8'h04);
                    u_ft.put24(first_word);
                    u_ft.put16(words);
                    usb_expect(8'h84);
                    usb_get;
                    if (rsp_byte != 8'd0)
                        fail("memory read of the expected image: bad status");
                    else
                        for (k = 0; k < words; k = k + 1) begin
                            usb_get32(value);
                            if (value !== u_mem.mem[first_word + k])
                                bad = bad + 1;
                        end
                    host_read_words = host_read_words + words;
                end
            end
            if (bad != 0) begin
                $sformat(msg, "host memory read: %0d words differ from the SDRAM", bad);
                fail(msg);
            end
        end
    endtask

    // COUNTERS
    function [8*20-1:0] counter_name;
        input integer index;
        begin
            case (index)
                1:  counter_name = "drop_ethertype";
                2:  counter_name = "drop_not_tcp";
                3:  counter_name = "drop_ip_fragment";
                4:  counter_name = "drop_ip_checksum";
                5:  counter_name = "drop_tcp_checksum";
                6:  counter_name = "drop_ip_header";
                7:  counter_name = "drop_no_payload";
                8:  counter_name = "drop_lookup_miss";
                9:  counter_name = "drop_ecc";
                10: counter_name = "drop_no_state";
                11: counter_name = "drop_epoch";
                12: counter_name = "drop_stale_gen";
                13: counter_name = "drop_gen";
                14: counter_name = "drop_conn_err";
                15: counter_name = "drop_syn";
                16: counter_name = "drop_rst";
                17: counter_name = "drop_fin";
                18: counter_name = "drop_closed";
                19: counter_name = "drop_range";
                20: counter_name = "drop_isl_full";
                21: counter_name = "drop_pool_empty";
                22: counter_name = "drop_park_slot";
                23: counter_name = "drop_park_limit";
                24: counter_name = "drop_defer_full";
                25: counter_name = "dup_seg";
                26: counter_name = "dup_bytes";
                default: counter_name = "unknown";
            endcase
        end
    endfunction

    reg [31:0] counter_value [0:63];
    reg [31:0] value_regs    [0:15];
    reg [31:0] cq_lost_value;
    reg        cq_overflow_value;
    reg [1:0]  clock_loss_value;
    reg        counters_read = 1'b0;

    task read_counters; /*verilator no_inline_task*/
        integer lane, k;
        begin
            for (lane = 0; lane < 2; lane = lane + 1) begin
                for (k = 0; k < 27; k = k + 1) begin
                    reg_read(A_COUNTERS + 32 * lane + k);
                    counter_value[32 * lane + k] = rd_data;
                end
                for (k = 0; k < 5; k = k + 1) begin
                    reg_read(A_VALUES + 8 * lane + k);
                    value_regs[8 * lane + k] = rd_data;
                end
            end
            reg_read(A_CQ_LOST);
            cq_lost_value = rd_data;
            reg_read(A_CQ_STATUS);
            cq_overflow_value = rd_data[0];
            reg_read(A_CLOCK_LOSS);
            clock_loss_value = rd_data[1:0];
            reg_read(A_CQ_COUNT);
            if (rd_data != 32'd0)
                fail("completion queue not empty after the final drain");
            counters_read = 1'b1;

            // Counts that the case files do not carry
            for (lane = 0; lane < 2; lane = lane + 1) begin
                if (value_regs[8 * lane + 1] != 0) begin
                    $sformat(msg, "lane %0d: rx_no_fit %0d", lane, value_regs[8 * lane + 1]);
                    fail(msg);
                end
                if (value_regs[8 * lane + 2] != (lane ? cuts1 + soft_cuts1 : cuts0 + soft_cuts0)) begin
                    $sformat(msg, "lane %0d: rx_abort %0d, %0d frames were cut", lane,
                             value_regs[8 * lane + 2], lane ? cuts1 + soft_cuts1 : cuts0 + soft_cuts0);
                    fail(msg);
                end
                if (clock_loss_value[lane] != ((lane ? cuts1 : cuts0) != 0)) begin
                    $sformat(msg, "lane %0d: CLOCK_LOSS bit %0d", lane, clock_loss_value[lane]);
                    fail(msg);
                end
                if (value_regs[8 * lane + 3] != 0 || value_regs[8 * lane + 4] != 0) begin
                    $sformat(msg, "lane %0d: fault_lost %0d, defer_lost %0d", lane,
                             value_regs[8 * lane + 3], value_regs[8 * lane + 4]);
                    fail(msg);
                end
            end
        end
    endtask

    task write_dumps; /*verilator no_inline_task*/
        integer fd, k, lane;
        begin
            $sformat(path, "%0s/memory.txt", out_dir);
            u_mem.dump_image(path);

            $sformat(path, "%0s/completions.txt", out_dir);
            fd = $fopen(path, "w");
            for (k = 0; k < drained_total && k < MAX_ENTRIES; k = k + 1)
                $fwrite(fd, "%036h\n", drained[k]);
            $fclose(fd);

            if (counters_read) begin
                $sformat(path, "%0s/counters.txt", out_dir);
                fd = $fopen(path, "w");
                for (lane = 0; lane < 2; lane = lane + 1) begin
                    $fwrite(fd, "segment %0d %0d\n", lane, counter_value[32 * lane]);
                    $fwrite(fd, "drop_fcs %0d %0d\n", lane, value_regs[8 * lane]);
                    for (k = 1; k < 27; k = k + 1)
                        $fwrite(fd, "%0s %0d %0d\n", counter_name(k), lane, counter_value[32 * lane + k]);
                end
                $fwrite(fd, "cq_lost - %0d\n", cq_lost_value);
                $fwrite(fd, "cq_overflow - %0d\n", cq_overflow_value);
                $fclose(fd);
            end
        end
    endtask

    task finish_run; /*verilator no_inline_task*/
        integer fd;
        begin
            if (!finishing) begin
                finishing = 1'b1;
                if (!xcheck_only) begin
                    write_dumps;
                    write_latency;
                end
                u_mem.check_refresh_rate;
                if (u_mem.errors != 0) begin
                    $sformat(msg, "SDRAM model: %0d errors", u_mem.errors);
                    fail(msg);
                end
                if (u_mdio0.errors + u_mdio1.errors != 0) begin
                    $sformat(msg, "MDIO PHY models: %0d errors", u_mdio0.errors + u_mdio1.errors);
                    fail(msg);
                end
                if (u_ft.errors != 0) begin
                    $sformat(msg, "FT232H model: %0d errors", u_ft.errors);
                    fail(msg);
                end
                if (contention != 0)
                    fail("DQ driven from both sides");
                if (port_errors0 + port_errors1 != 0)
                    fail("port driver errors");
                if (x_errors != 0) begin
                    $sformat(msg, "%0d samples with an unknown control output", x_errors);
                    fail(msg);
                end
                if (drained_total > MAX_ENTRIES)
                    fail("more completion entries than the testbench keeps");

                if (x_data != 0)
                    $display("%t note: %0d samples with an unknown address or data output", $realtime, x_data);
                $display("%t done: %0d entries drained, %0d dependency bytes checked, %0d words read back, %0d writes, %0d refreshes",
                         $realtime, drained_total, dep_checked, host_read_words, u_mem.writes, u_mem.refreshes);
`ifdef RTL_PROBES
                $display("%t deferred store budget: %0d samples, %0d with a deferring end uncounted, %0d too high, %0d orders kept an earlier budget",
                         $realtime, budget_samples, budget_windows, budget_errors, budget_kept);
`else
                $display("%t not checked in this build: the deferred store budget, ECC corrections and the soft resets, which need RTL_PROBES",
                         $realtime);
`endif
`ifndef CQ_PATH
                $display("%t not checked in this build: latency, and write dependencies at the post (only at the drain), which need CQ_PATH",
                         $realtime);
`endif
                $display("tb_top: %0d errors", errors);
                $sformat(path, "%0s/result.txt", out_dir);
                fd = $fopen(path, "w");
                $fwrite(fd, "%0s %0d\n", errors == 0 ? "PASS" : "FAIL", errors);
                $fclose(fd);
                $finish(0);
            end
        end
    endtask

    // ================================================================
    // HOST SWEEP
    // ================================================================

    localparam [31:0] VERSION_VALUE      = 32'h0001_0000;
    localparam [15:0] A_SCRATCH          = 16'h0002;
    localparam [15:0] A_CYCLE_LO         = 16'h0007;
    localparam [15:0] A_CYCLE_HI         = 16'h0008;
    localparam [15:0] A_COUNTER_CLEAR    = 16'h000A;
    localparam [15:0] A_CQ_HEAD          = 16'h0010;
    localparam [15:0] A_CQ_TAIL          = 16'h0011;
    localparam [15:0] A_CQ_CLEAR         = 16'h0015;
    localparam [15:0] A_CMD_RESULT       = 16'h0022;
    localparam [3:0]  LK_READ            = 4'd3;
    localparam [3:0]  TK_MODIFY          = 4'd1;
    localparam [3:0]  TK_RBWRITE         = 4'd4;
    localparam [3:0]  TK_FENCE           = 4'd5;

    reg [31:0] sweep_value;

    // Register access that takes any status, for addresses outside the map
    task reg_read_any; /*verilator no_inline_task*/
        input [15:0] addr;
        begin
            u_ft.put(8'h02);
            u_ft.put16(addr);
            usb_expect(8'h82);
            usb_get;
            rd_status = rsp_byte;
            usb_get32(rd_data);
        end
    endtask

    task reg_write_any; /*verilator no_inline_task*/
        input [15:0] addr;
        input [31:0] data;
        begin
            u_ft.put(8'h01);
            u_ft.put16(addr);
            u_ft.put32(data);
            usb_expect(8'h81);
            usb_get;
            rd_status = rsp_byte;
        end
    endtask

    task expect_reg; /*verilator no_inline_task*/
        input [15:0] addr;
        input [31:0] value;
        begin
            reg_read_any(addr);
            if (rd_status !== 8'd0 || rd_data !== value) begin
                $sformat(msg, "register %h reads %h with status %0d, expected %h", addr, rd_data,
                         rd_status, value);
                fail(msg);
            end
        end
    endtask

    task expect_unmapped; /*verilator no_inline_task*/
        input [15:0] addr;
        begin
            reg_read_any(addr);
            if (rd_status !== 8'd1 || rd_data !== 32'd0) begin
                $sformat(msg, "unmapped read of %h: status %0d, data %h", addr, rd_status, rd_data);
                fail(msg);
            end
            reg_write_any(addr, 32'hFFFF_FFFF);
            if (rd_status !== 8'd1) begin
                $sformat(msg, "unmapped write of %h: status %0d", addr, rd_status);
                fail(msg);
            end
        end
    endtask

    task expect_result; /*verilator no_inline_task*/
        input [2:0]  target;
        input        lane;
        input [3:0]  op;
        input [10:0] index;
        input [3:0]  result;
        begin
            table_cmd(target, lane, op, index);
            if (cmd_result !== result) begin
                $sformat(msg, "table command target %0d op %0d index %h: result %0d, expected %0d",
                         target, op, index, cmd_result, result);
                fail(msg);
            end
        end
    endtask

    // REGISTERS
    task sweep_registers; /*verilator no_inline_task*/
        integer k;
        reg [31:0] first;
        begin
            $display("%t host sweep: registers", $realtime);
            expect_reg(A_ID, ID_VALUE);
            expect_reg(A_VERSION, VERSION_VALUE);
            expect_reg(A_SCRATCH, 32'd0);
            reg_write(A_SCRATCH, 32'hA5C3_0F96);
            expect_reg(A_SCRATCH, 32'hA5C3_0F96);
            reg_write(A_SCRATCH, 32'd0);
            expect_reg(A_SOFT_RESET, 32'd0);
            reg_read(A_STATUS);
            if ((rd_data & 32'hFFFF_FFEF) != 32'h23)
                fail("STATUS other than both PLLs locked, no clock lost and SDRAM ready");
            expect_reg(A_CLOCK_LOSS, 32'd0);
            expect_reg(A_PORTS, 32'd3);

            // Read-only registers ignore writes and answer with status 0
            reg_write(A_ID, 32'd0);
            reg_write(A_VERSION, 32'd0);
            expect_reg(A_ID, ID_VALUE);
            expect_reg(A_VERSION, VERSION_VALUE);

            reg_read(A_CYCLE_LO);
            first = rd_data;
            expect_reg(A_CYCLE_HI, 32'd0);
            reg_read(A_CYCLE_LO);
            if (rd_data <= first || first == 32'd0)
                fail("CYCLE_LO does not advance");
            expect_reg(A_FENCE, 32'd0);
            expect_reg(A_COUNTER_CLEAR, 32'd0);

            // Completion queue, empty here
            reg_read(A_CQ_HEAD);
            first = rd_data;
            expect_reg(A_CQ_TAIL, first);
            expect_reg(A_CQ_COUNT, 32'd0);
            expect_reg(A_CQ_STATUS, 32'd0);
            expect_reg(A_CQ_LOST, 32'd0);
            expect_reg(A_CQ_CLEAR, 32'd0);
            reg_write(A_CQ_STATUS, 32'h1);
            expect_reg(A_CQ_STATUS, 32'd0);

            reg_read(A_CMD_STATUS);
            if (rd_data[0])
                fail("CMD_STATUS busy with no command running");
            reg_read(A_CMD_RESULT);

            // Data window
            for (k = 0; k < 8; k = k + 1)
                reg_write(A_DATA + k, 32'h1111_1111 * (k + 1) ^ 32'h8000_0001);
            for (k = 0; k < 8; k = k + 1)
                expect_reg(A_DATA + k, 32'h1111_1111 * (k + 1) ^ 32'h8000_0001);
            window_known = 8'd0;

            // Trace configuration; the capture registers are read in check_reset_values
            expect_reg(A_TRACE_TRIGGER, 32'd0);
            expect_reg(A_TRACE_PRE, 32'd0);
            expect_reg(A_TRACE_POST, 32'd4096);
            reg_write(A_TRACE_TRIGGER, 32'hFFFF_FFFF);
            reg_write(A_TRACE_PRE, 32'hFFFF_FFFF);
            reg_write(A_TRACE_POST, 32'd291);
            expect_reg(A_TRACE_TRIGGER, 32'h0001_FFFF);
            expect_reg(A_TRACE_PRE, 32'd4095);
            expect_reg(A_TRACE_POST, 32'd291);
            reg_write(A_TRACE_TRIGGER, 32'd0);
            reg_write(A_TRACE_PRE, 32'd0);
            reg_write(A_TRACE_POST, 32'd4096);
            expect_reg(A_TRACE_POST, 32'd4096);

            for (k = 0; k < 4; k = k + 1)
                expect_reg(A_MDIO_CMD + k, 32'd0);

            // Spare counters and the five value registers of each lane
            for (k = 27; k < 32; k = k + 1) begin
                expect_reg(A_COUNTERS + k, 32'd0);
                expect_reg(A_COUNTERS + 32 + k, 32'd0);
            end
            for (k = 0; k < 5; k = k + 1) begin
                expect_reg(A_VALUES + k, 32'd0);
                expect_reg(A_VALUES + 8 + k, 32'd0);
            end

            // Outside the map
            expect_unmapped(16'h000B);
            expect_unmapped(16'h000F);
            expect_unmapped(16'h0016);
            expect_unmapped(16'h001F);
            expect_unmapped(16'h0023);
            expect_unmapped(16'h0046);
            expect_unmapped(16'h0054);
            expect_unmapped(16'h0060);
            expect_unmapped(16'h00FF);
            expect_unmapped(16'h0145);
            expect_unmapped(16'h014F);
            expect_unmapped(16'h0150);
            expect_unmapped(16'h01FF);
            expect_unmapped(16'hFFFF);
        end
    endtask

    // BRIDGE COMMANDS
    task memory_write; /*verilator no_inline_task*/
        input [23:0]  address;
        input [15:0]  count;
        input [31:0]  seed;
        input [7:0]   status;
        integer k, words;
        begin
            words = (count == 16'd0) ? 1024 : count;
            u_ft.put(8'h03);
            u_ft.put24(address);
            u_ft.put16(count);
            for (k = 0; k < words; k = k + 1)
                u_ft.put32(seed ^ (k * 32'h0101_0101) ^ (k << 20));
            usb_expect(8'h83);
            usb_get;
            if (rsp_byte !== status) begin
                $sformat(msg, "memory write of %0d words at %h: status %0d, expected %0d", words,
                         address, rsp_byte, status);
                fail(msg);
            end
        end
    endtask

    task memory_check; /*verilator no_inline_task*/
        input [23:0]  address;
        input [15:0]  count;
        input [31:0]  seed;
        integer k, words, bad;
        reg [31:0] value;
        begin
            words = (count == 16'd0) ? 1024 : count;
            u_ft.put(8'h04);
            u_ft.put24(address);
            u_ft.put16(count);
            usb_expect(8'h84);
            usb_get;
            bad = 0;
            if (rsp_byte !== 8'd0) begin
                fail("memory read back: bad status");
            end else begin
                for (k = 0; k < words; k = k + 1) begin
                    usb_get32(value);
                    if (value !== (seed ^ (k * 32'h0101_0101) ^ (k << 20)) ||
                        value !== u_mem.mem[address + k])
                        bad = bad + 1;
                end
            end
            if (bad != 0) begin
                $sformat(msg, "memory read back of %0d words at %h: %0d differ", words, address, bad);
                fail(msg);
            end
        end
    endtask

    task memory_refused; /*verilator no_inline_task*/
        input [23:0]  address;
        input [15:0]  count;
        begin
            u_ft.put(8'h04);
            u_ft.put24(address);
            u_ft.put16(count);
            usb_expect(8'h84);
            usb_get;
            if (rsp_byte !== 8'd1) begin
                $sformat(msg, "memory read of %h count %0d: status %0d, expected 1", address, count,
                         rsp_byte);
                fail(msg);
            end
        end
    endtask

    task trace_refused; /*verilator no_inline_task*/
        input [15:0] first;
        input [15:0] count;
        begin
            u_ft.put(8'h06);
            u_ft.put16(first);
            u_ft.put16(count);
            usb_expect(8'h86);
            usb_get;
            if (rsp_byte !== 8'd1) begin
                $sformat(msg, "trace read of %0d records from %0d: status %0d, expected 1", count,
                         first, rsp_byte);
                fail(msg);
            end
        end
    endtask

    task sweep_bridge; /*verilator no_inline_task*/
        input [23:0] address;
        begin
            $display("%t host sweep: bridge commands", $realtime);

            // Across a 256-word chunk boundary, overwritten by the case's traffic later
            memory_write(address, 16'd260, 32'h5A00_00C3, 8'd0);
            memory_check(address, 16'd260, 32'h5A00_00C3);

            // Refused ranges keep the framing of the next command
            memory_write(24'hFFFFFF, 16'd2, 32'd0, 8'd1);
            memory_refused(24'hFFFFFF, 16'd2);
            memory_refused(24'h000000, 16'd1025);
            expect_reg(A_ID, ID_VALUE);

            // No-op bytes, then opcodes outside the table
            u_ft.put(8'h00);
            u_ft.put(8'h00);
            expect_reg(A_ID, ID_VALUE);
            u_ft.put(8'h07);
            usb_expect(8'hFF);
            usb_expect(8'h04);
            u_ft.put(8'h80);
            usb_expect(8'hFF);
            usb_expect(8'h04);
            u_ft.put(8'hFF);
            usb_expect(8'hFF);
            usb_expect(8'h04);
            expect_reg(A_ID, ID_VALUE);

            // Trace reads refused on the count alone; a read past the records held is in
            // check_reset_values
            trace_refused(16'd0, 16'd0);
            trace_refused(16'd0, 16'd1025);

            // A drain of at most 0 entries
            u_ft.put(8'h05);
            u_ft.put16(16'd0);
            usb_expect(8'h85);
            usb_get;
            sweep_value[7:0] = rsp_byte;
            usb_get;
            sweep_value[15:8] = rsp_byte;
            if (sweep_value[15:0] !== 16'd0)
                fail("a drain of at most 0 entries sent some");
        end
    endtask

    // TABLE COMMANDS
    // Connection ids 700 and 701 are used by no case, and their lookup tuples are
    // matched by no frame.
    task sweep_tables; /*verilator no_inline_task*/
        input integer conn;
        input [31:0]  record_lo;
        input [31:0]  record_hi;
        reg [107:0] key;
        reg [31:0]  buckets;
        integer w;
        begin
            $display("%t host sweep: table commands", $realtime);

            // Lookup: insert, present, read back, remove, absent, invalid key
            key = {1'b1, 8'd5, 1'b0, 32'h0A00_00F0, 32'h0A00_0002, 16'h5000, 16'h1000, 2'b00};
            window_next = 256'd0;
            window_next[107:0] = key;
            window_load(window_next, 4);
            expect_result(T_LOOKUP, 1'b0, LK_WRITE, 11'd700, 4'd0);
            expect_result(T_LOOKUP, 1'b0, LK_INSERT, 11'd700, 4'd0);
            reg_read(A_CMD_RESULT);
            buckets = rd_data;
            expect_result(T_LOOKUP, 1'b0, LK_INSERT, 11'd700, 4'd3);
            window_next = 256'd0;
            window_next[127:108] = 20'hABCDE;
            window_load(window_next, 4);
            expect_result(T_LOOKUP, 1'b0, LK_READ, 11'd700, 4'd0);
            window_known = 8'd0;
            window_next[107:0] = key;
            for (w = 0; w < 4; w = w + 1)
                expect_reg(A_DATA + w, window_next[32*w +: 32]);
            reg_read(A_CMD_RESULT);
            if (rd_data[25:0] !== buckets[25:0])
                fail("CMD_RESULT of a lookup read names other buckets than the insert");
            expect_result(T_LOOKUP, 1'b0, LK_REMOVE, 11'd700, 4'd0);
            expect_result(T_LOOKUP, 1'b0, LK_REMOVE, 11'd700, 4'd2);
            key[107] = 1'b0;
            window_next = 256'd0;
            window_next[107:0] = key;
            window_load(window_next, 4);
            expect_result(T_LOOKUP, 1'b0, LK_WRITE, 11'd701, 4'd0);
            expect_result(T_LOOKUP, 1'b0, LK_INSERT, 11'd701, 4'd4);

            // Unknown targets and ops leave CMD_STATUS not busy
            expect_result(3'd4, 1'b0, 4'd0, 11'd0, 4'd8);
            expect_result(3'd7, 1'b1, 4'd0, 11'd0, 4'd8);
            expect_result(T_LOOKUP, 1'b0, 4'd4, 11'd700, 4'd8);
            expect_result(T_STAG, 1'b0, 4'd1, 11'd0, 4'd8);
            expect_result(T_RBUF, 1'b0, 4'd2, 11'd0, 4'd8);

            // Tracker: create, read state, modify, generation and validity checks
            window_next = 256'd0;
            window_next[ARG_AT +: 72] = {38'd0, 1'b1, 1'b1, 32'h1234_5678};
            window_next[GEN_AT +: 8]  = 8'd5;
            window_load(window_next, 8);
            expect_result(T_TRACKER, 1'b0, TK_CREATE, 11'd700, 4'd0);
            expect_result(T_TRACKER, 1'b0, TK_CREATE, 11'd700, 4'd0);
            for (w = 0; w < 4; w = w + 1) begin
                window_next[81:80] = w;
                window_load(window_next, 8);
                expect_result(T_TRACKER, 1'b0, TK_READ_LOAD, 11'd700, 4'd0);
                window_known = 8'd0;
                reg_read(A_DATA + 4);
                if (rd_data[14:7] != 8'd0) begin
                    $sformat(msg, "state entry 700 word %0d: ECC flags %b", w, rd_data[14:7]);
                    fail(msg);
                end
            end
            window_next = 256'd0;
            window_next[ARG_AT +: 72] = {38'd0, 1'b0, 1'b0, 32'h0000_FFFF};
            window_next[GEN_AT +: 8]  = 8'd5;
            window_load(window_next, 8);
            expect_result(T_TRACKER, 1'b0, TK_MODIFY, 11'd700, 4'd0);
            window_next[GEN_AT +: 8]  = 8'd6;
            window_load(window_next, 8);
            expect_result(T_TRACKER, 1'b0, TK_MODIFY, 11'd700, 4'd1);
            expect_result(T_TRACKER, 1'b0, TK_DESTROY, 11'd700, 4'd1);
            expect_result(T_TRACKER, 1'b0, 4'd6, 11'd700, 4'd4);
            expect_result(T_TRACKER, 1'b0, 4'd7, 11'd700, 4'd4);
            expect_result(T_TRACKER, 1'b0, TK_FENCE, 11'd700, 4'd0);
            window_next[GEN_AT +: 8]  = 8'd5;
            window_load(window_next, 8);
            expect_result(T_TRACKER, 1'b0, TK_DESTROY, 11'd700, 4'd0);
            expect_result(T_TRACKER, 1'b0, TK_MODIFY, 11'd700, 4'd2);
            expect_result(T_TRACKER, 1'b0, TK_DESTROY, 11'd700, 4'd2);
            fence(2'b01);

            // The receive-buffer record of the connection's QN 0 is made invalid through the
            // table port and written again through its tracker, so that its Sends find it
            window_next = 256'd0;
            window_load(window_next, 3);
            expect_result(T_RBUF, conn_lane[conn], 4'd0, 2 * conn, 4'd0);
            window_next[ARG_AT +: 72] = {8'd0, record_hi, record_lo};
            window_next[GEN_AT +: 8]  = conn_gen[conn];
            window_next[81:80]        = 2'd0;
            window_load(window_next, 8);
            expect_result(T_TRACKER, conn_lane[conn], TK_RBWRITE, conn, 4'd0);
        end
    endtask

    task host_sweep; /*verilator no_inline_task*/
        input integer conn;
        input [31:0]  record_lo;
        input [31:0]  record_hi;
        begin
            sweep_registers;
            sweep_bridge(first_expected >> 2);
            sweep_tables(conn, record_lo, record_hi);
            sweep_lookup_full;
            sweep_end = 1'b1;
        end
    endtask

    // After the final checks: counter clear per lane, and a CQ_STATUS and CQ_CLEAR pair that
    // must leave the lost count of the run and then clear it
    task host_sweep_end; /*verilator no_inline_task*/
        integer k;
        reg [31:0] segments1;
        begin
            $display("%t host sweep: counter and queue clears", $realtime);
            reg_read(A_COUNTERS);
            if (rd_data == 32'd0)
                fail("lane 0 counted no segment");
            reg_read(A_COUNTERS + 32);
            segments1 = rd_data;
            reg_write(A_COUNTER_CLEAR, 32'h1);
            for (k = 0; k < 27; k = k + 1)
                expect_reg(A_COUNTERS + k, 32'd0);
            expect_reg(A_COUNTERS + 32, segments1);
            reg_write(A_COUNTER_CLEAR, 32'h2);
            for (k = 0; k < 27; k = k + 1)
                expect_reg(A_COUNTERS + 32 + k, 32'd0);

            reg_write(A_CQ_STATUS, 32'h1);
            expect_reg(A_CQ_STATUS, 32'd0);
            expect_reg(A_CQ_LOST, cq_lost_value);
            reg_write(A_CQ_CLEAR, 32'h1);
            expect_reg(A_CQ_LOST, 32'd0);
            expect_reg(A_CQ_COUNT, 32'd0);
            reg_read(A_CQ_HEAD);
            expect_reg(A_CQ_TAIL, rd_data);
        end
    endtask

    // Trace capture registers before the first arm, and read data of addresses outside
    // the map that share a decode group with a mapped register
    task check_reset_values; /*verilator no_inline_task*/
        integer k;
        begin
            $display("%t host check: trace reset values and unmapped read data", $realtime);
            expect_reg(A_TRACE_CTRL, 32'd0);
            expect_reg(A_TRACE_HELD, 32'd0);
            expect_reg(A_TRACE_LOST, 32'd0);
            trace_refused(16'd0, 16'd1);
            for (k = 0; k < 8; k = k + 1)
                reg_write(A_DATA + k, 32'h0F0F_0F0F << k);
            window_known = 8'd0;
            expect_unmapped(16'h0038);
            expect_unmapped(16'h003F);
            expect_unmapped(16'h0200);
            expect_unmapped(16'h8000);
        end
    endtask

    // Five key entries whose hashes share both buckets (lookup_keys.txt). The fifth insert
    // finds the four ways full and searches for a move that cannot exist, which leaves
    // time for a second CMD write while it runs.
    task sweep_lookup_full; /*verilator no_inline_task*/
        integer fd, n, k, tries;
        integer ids [0:4];
        reg [107:0] keys [0:4];
        reg [31:0]  command;
        reg [31:0]  id_read;
        reg [107:0] key_read;
        begin
            $display("%t host sweep: lookup insert into full ways", $realtime);
            $sformat(path, "%0s/lookup_keys.txt", case_dir);
            fd = $fopen(path, "r");
            n = 0;
            if (fd == 0) begin
                fail("cannot open lookup_keys.txt of the case");
            end else begin
                while (!$feof(fd)) begin
                    line = 0;
                    status = $fgets(line, fd);
                    if (status > 0 && line[8*status-1 -: 8] != "#" &&
                        $sscanf(line, "%h %h", id_read, key_read) == 2 && n < 5) begin
                        ids[n] = id_read;
                        keys[n] = key_read;
                        n = n + 1;
                    end
                end
                $fclose(fd);
            end
            if (n != 5)
                fail("lookup_keys.txt does not hold five keys");

            for (k = 0; k < n; k = k + 1) begin
                window_next = 256'd0;
                window_next[107:0] = keys[k];
                window_load(window_next, 4);
                expect_result(T_LOOKUP, 1'b0, LK_WRITE, ids[k], 4'd0);
                if (k < 4)
                    expect_result(T_LOOKUP, 1'b0, LK_INSERT, ids[k], 4'd0);
            end

            // The second write must be refused and leave CMD as the first wrote it
            if (n == 5) begin
                command = {13'd0, ids[4][10:0], LK_INSERT, 1'b0, T_LOOKUP};
                reg_write(A_CMD, command);
                reg_write(A_CMD, {13'd0, ids[0][10:0], LK_REMOVE, 1'b0, T_LOOKUP});
                expect_reg(A_CMD, command);
                tries = 0;
                rd_data = 32'd1;
                while (rd_data[0] && tries < 400) begin
                    reg_read(A_CMD_STATUS);
                    tries = tries + 1;
                end
                if (rd_data[1:0] !== 2'b10 || rd_data[7:4] !== 4'd1) begin
                    $sformat(msg, "insert into full ways with a CMD write while busy: CMD_STATUS %h",
                             rd_data);
                    fail(msg);
                end
                expect_result(T_LOOKUP, 1'b0, LK_READ, ids[4], 4'd2);
                window_known = 8'd0;
            end

            for (k = 0; k < 4 && k < n; k = k + 1) begin
                expect_result(T_LOOKUP, 1'b0, LK_READ, ids[k], 4'd0);
                window_known = 8'd0;
                expect_result(T_LOOKUP, 1'b0, LK_REMOVE, ids[k], 4'd0);
            end
        end
    endtask

    // ================================================================
    // STATE AND LOOKUP ENTRIES THAT DISAGREE
    // ================================================================

    task op_state_create; /*verilator no_inline_task*/
        input integer id, lane, gen;
        input [31:0]  s0;
        input integer markers, crc;
        begin
            if (conn_live[id] && conn_lane[id] != lane)
                fail("state_create moves a live connection to the other lane");
            if (post_index[id] != 0 && !cq_hold)
                drain_all;
            post_index[id] = 0;
            window_next = 256'd0;
            window_next[ARG_AT +: 72] = {38'd0, crc[0], markers[0], s0};
            window_next[GEN_AT +: 8]  = gen[7:0];
            window_load(window_next, 8);
            table_expect(T_TRACKER, lane[0], TK_CREATE, id);
            conn_live[id] = 1'b1;
            conn_lane[id] = lane;
            conn_gen[id]  = gen;
        end
    endtask

    task op_state_destroy; /*verilator no_inline_task*/
        input integer id;
        begin
            if (!conn_live[id])
                fail("state_destroy of a connection without a valid state entry");
            window_next = 256'd0;
            window_next[GEN_AT +: 8] = conn_gen[id];
            window_load(window_next, 8);
            table_expect(T_TRACKER, conn_lane[id], TK_DESTROY, id);
            fence(conn_lane[id] ? 2'b10 : 2'b01);
            conn_live[id] = 1'b0;
        end
    endtask

    task op_lookup_replace; /*verilator no_inline_task*/
        input integer id, lane, gen;
        input [31:0]  remote_ip, local_ip;
        input [15:0]  remote_port, local_port;
        begin
            table_expect(T_LOOKUP, 1'b0, LK_REMOVE, id);
            window_next = 256'd0;
            window_next[107:0] = {1'b1, gen[7:0], lane[0], remote_ip, local_ip, remote_port,
                                  local_port, 2'b00};
            window_load(window_next, 4);
            table_expect(T_LOOKUP, 1'b0, LK_WRITE, id);
            table_expect(T_LOOKUP, 1'b0, LK_INSERT, id);
        end
    endtask

    // ================================================================
    // PORT ENABLE TOGGLES
    // ================================================================

    // A hold of 0 queues the clearing and the setting write back to back
    task port_toggle; /*verilator no_inline_task*/
        input integer lane;
        input integer hold;
        reg [31:0] cleared;
        integer k;
        begin
            $display("%t event: PORT_ENABLE bit %0d cleared for %0d ns", $realtime, lane, hold);
            cleared = 32'h3 & ~(32'h1 << lane);
            if (hold == 0) begin
                u_ft.put(8'h01);
                u_ft.put16(A_PORTS);
                u_ft.put32(cleared);
                u_ft.put(8'h01);
                u_ft.put16(A_PORTS);
                u_ft.put32(32'h3);
                for (k = 0; k < 2; k = k + 1) begin
                    usb_expect(8'h81);
                    usb_get;
                    if (rsp_byte != 8'd0) begin
                        $sformat(msg, "register write of PORT_ENABLE: status %0d", rsp_byte);
                        fail(msg);
                    end
                end
            end else begin
                reg_write(A_PORTS, cleared);
                #(hold);
                reg_write(A_PORTS, 32'h3);
            end
        end
    endtask

    // ================================================================
    // USB SOFT RESETS THAT CUT A RESPONSE
    // ================================================================

    // The usb soft reset starts 1,024 core cycles (20.5 us) after the write that asks for
    // it. The host judges the cut at the pins, so it waits well past that point.
    localparam real USB_CUT_NS = 30000.0;

    // The host takes the drain's bytes as they come until the reset has cut it, then
    // drops them, as a host that has lost its framing would.
    task drain_cut; /*verilator no_inline_task*/
        input integer held;
        integer polls, got, late;
        reg [15:0] n;
        reg ok;
        real start;
        begin
            polls = 0;
            reg_read(A_CQ_COUNT);
            while (rd_data != held && polls < 100) begin
                #(POLL_NS);
                reg_read(A_CQ_COUNT);
                polls = polls + 1;
            end
            if (rd_data != held) begin
                $sformat(msg, "CQ_COUNT reads %0d before the cut drain, expected %0d", rd_data, held);
                fail(msg);
            end

            $display("%t event: usb soft reset in a drain of %0d entries", $realtime, held);
            reg_write(A_SOFT_RESET, 32'h2);
            start = $realtime;
            u_ft.put(8'h05);
            u_ft.put16(held);
            usb_expect(8'h85);
            usb_get;
            n[7:0] = rsp_byte;
            usb_get;
            n[15:8] = rsp_byte;
            if (n != held) begin
                $sformat(msg, "the drain to be cut answered n = %0d, expected %0d", n, held);
                fail(msg);
            end
            got = 0;
            while ($realtime - start < USB_CUT_NS) begin
                u_ft.get(rsp_byte, ok, 1);
                got = got + ok;
            end
            #(2000.0);
            got = got + u_ft.pending(0);
            u_ft.purge;
            #(3000.0);
            late = u_ft.pending(0);
            u_ft.purge;
            if (got >= 18 * held) begin
                $sformat(msg, "the usb soft reset did not cut the drain: all %0d entry bytes arrived", got);
                fail(msg);
            end
            if (late != 0) begin
                $sformat(msg, "%0d bytes of the cut drain arrived after the usb soft reset", late);
                fail(msg);
            end
            $display("%t the usb soft reset cut the drain after %0d entry bytes, the host dropped them",
                     $realtime, got);
            window_known = 8'd0;
        end
    endtask

    // After the cut drain: a drain that must return exactly the entries posted since, and
    // register accesses that must answer with status 0. A register bus that no longer
    // answers would cost 1.09 ms a read for the rest of the run, so the run ends there.
    task drain_after_cut; /*verilator no_inline_task*/
        input integer max;
        input integer wanted;
        reg [7:0]  opcode;
        reg [15:0] n;
        integer bad;
        real start, took;
        begin
            $display("%t event: drain of at most %0d after the cut drain", $realtime, max);
            start = $realtime;
            u_ft.put(8'h05);
            u_ft.put16(max);
            usb_get;
            opcode = rsp_byte;
            took = $realtime - start;
            usb_get;
            n[7:0] = rsp_byte;
            usb_get;
            n[15:8] = rsp_byte;
            if (opcode == 8'h85 && n <= max)
                drain_entries(n);
            drain_got = n;
            if (opcode != 8'h85 || n != wanted) begin
                $sformat(msg, "the drain after the cut drain answered %h, n = %0d after %0.1f us, expected 85 and the %0d entries posted since",
                         opcode, n, took / 1000.0, wanted);
                fail(msg);
            end
            if (opcode != 8'h85) begin
                #(5000.0);
                u_ft.purge;
            end
            bad = 0;
            reg_read_any(A_ID);
            if (rd_status !== 8'd0 || rd_data !== ID_VALUE) begin
                $sformat(msg, "register read of ID after the cut drain: status %0d, data %h", rd_status, rd_data);
                fail(msg);
                bad = bad + 1;
            end
            reg_write_any(A_SCRATCH, 32'h3C5A_96E1);
            if (rd_status !== 8'd0) begin
                $sformat(msg, "register write of SCRATCH after the cut drain: status %0d", rd_status);
                fail(msg);
                bad = bad + 1;
            end
            reg_read_any(A_SCRATCH);
            if (rd_status !== 8'd0 || rd_data !== 32'h3C5A_96E1) begin
                $sformat(msg, "register read of SCRATCH after the cut drain: status %0d, data %h", rd_status, rd_data);
                fail(msg);
                bad = bad + 1;
            end
            if (bad != 0) begin
                fail("register accesses fail after the cut drain, the run ends here");
                finish_run;
            end
            reg_write(A_SCRATCH, 32'd0);
        end
    endtask

    // Region written by memory_fill
    integer filled_address = 0;
    integer filled_count = 0;
    integer filled_seed = 0;

    // The host lets the FT232H take only `keep` bytes of the response, so that the reset
    // finds the engine at that byte. Kind 0 is a register read of ID, kind 1 a memory read
    // of 1,024 words of the region that memory_fill wrote.
    reg [47:0] id_bytes;

    task usb_cut; /*verilator no_inline_task*/
        input integer kind;
        input integer keep;
        integer sent, late, k;
        reg ok;
        real start;
        begin
            $display("%t event: usb soft reset after %0d bytes of a %0s", $realtime, keep,
                     kind ? "memory read of 1,024 words" : "register read of ID");
            if (kind && filled_count != 1024)
                fail("usb_cut of a memory read needs a memory_fill of 1,024 words first");
            reg_write(A_SOFT_RESET, 32'h2);
            start = $realtime;
            u_ft.tx_room = keep;
            if (kind) begin
                u_ft.put(8'h04);
                u_ft.put24(filled_address);
                u_ft.put16(16'd0);
            end else begin
                u_ft.put(8'h02);
                u_ft.put16(A_ID);
            end
            #(USB_CUT_NS - ($realtime - start));
            sent = u_ft.pending(0);
            u_ft.tx_room = 1024;
            #(3000.0);
            late = u_ft.pending(0) - sent;
            if (sent != keep) begin
                $sformat(msg, "%0d bytes of the response before the usb soft reset, expected %0d", sent, keep);
                fail(msg);
            end
            if (late != 0) begin
                $sformat(msg, "%0d bytes of the cut response arrived after the usb soft reset", late);
                fail(msg);
            end
            u_ft.purge;

            // With the bus quiet, a register read of ID must be answered byte for byte
            u_ft.put(8'h02);
            u_ft.put16(A_ID);
            id_bytes = 48'hxx_xx_xx_xx_xx_xx;
            ok = 1'b1;
            for (k = 0; k < 6 && ok; k = k + 1) begin
                u_ft.get(rsp_byte, ok, 2000);
                if (ok)
                    id_bytes[47 - 8*k -: 8] = rsp_byte;
            end
            #(5000.0);
            late = u_ft.pending(0);
            u_ft.purge;
            if (id_bytes !== 48'h82_00_52_50_44_44) begin
                $sformat(msg, "register read of ID after the cut: %h %h %h %h %h %h, expected 82 00 52 50 44 44",
                         id_bytes[47:40], id_bytes[39:32], id_bytes[31:24], id_bytes[23:16], id_bytes[15:8],
                         id_bytes[7:0]);
                fail(msg);
            end
            if (late != 0) begin
                $sformat(msg, "%0d bytes followed the response of the register read of ID after the cut", late);
                fail(msg);
            end
            window_known = 8'd0;
        end
    endtask

    // ================================================================
    // SDRAM SOFT RESET HELD LONG
    // ================================================================

    task memory_fill; /*verilator no_inline_task*/
        input integer address;
        input integer count;
        input integer seed;
        begin
            $display("%t event: memory write of %0d words at %h", $realtime, count, address);
            memory_write(address, count, seed, 8'd0);
            filled_address = address;
            filled_count = count;
            filled_seed = seed;
        end
    endtask

    // The region that memory_fill wrote must read back unchanged after the hold
    task sdram_hold; /*verilator no_inline_task*/
        input integer hold;
        integer polls;
        begin
            $display("%t event: sdram soft reset held for %0d ns", $realtime, hold);
            if (filled_count == 0)
                fail("sdram_hold needs a memory_fill first");
            reg_write(A_SOFT_RESET, 32'h4);
            #(hold);
            reg_write(A_SOFT_RESET, 32'h0);
            memory_check(filled_address, filled_count, filled_seed);
            polls = 0;
            reg_read(A_STATUS);
            while (!rd_data[5] && polls < 100) begin
                reg_read(A_STATUS);
                polls = polls + 1;
            end
            if (!rd_data[5])
                fail("SDRAM controller not ready after its soft reset");
            $display("%t sdram soft reset released, %0d words read back", $realtime, filled_count);
        end
    endtask

    // ================================================================
    // COMPLETION QUEUE POINTERS
    // ================================================================

    task cq_expect; /*verilator no_inline_task*/
        input [9:0] head;
        input [9:0] tail;
        input [8*24-1:0] when;
        reg [31:0] got_head, got_tail;
        begin
            reg_read(A_CQ_HEAD);
            got_head = rd_data;
            reg_read(A_CQ_TAIL);
            got_tail = rd_data;
            reg_read(A_CQ_COUNT);
            if (got_head !== head || got_tail !== tail || rd_data !== ((tail - head) & 10'h3FF)) begin
                $sformat(msg, "%0s: CQ_HEAD, CQ_TAIL, CQ_COUNT read %0d, %0d, %0d, expected %0d, %0d, %0d", when,
                         got_head, got_tail, rd_data, head, tail, (tail - head) & 10'h3FF);
                fail(msg);
            end
        end
    endtask

    task cq_pointers; /*verilator no_inline_task*/
        input integer head;
        input integer tail;
        input integer count;
        begin
            $display("%t event: completion queue pointers around a drain of %0d", $realtime, count);
            fence(2'b11);
            cq_expect(head, tail, "before the drain");
            cq_drain(count);
            if (drain_got != count) begin
                $sformat(msg, "a drain of %0d returned %0d entries", count, drain_got);
                fail(msg);
            end
            cq_expect(head + count, tail, "after the drain");
        end
    endtask
