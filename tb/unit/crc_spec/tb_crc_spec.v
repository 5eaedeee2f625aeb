// Independent CRC32c unit testbench: both lanes on one constants table, vectors from the reference model.
//
// A planted bad input shows the testbench failing: +plant=<check> flips bit 0 of every
// expected value of that check (for example `make planted`, which uses split_chain_5).
`timescale 1ns/1ps
module tb_crc_spec;

    localparam MAX_CHECKS = 64;
    localparam MAX_STREAM = 16384;
    localparam MAX_COMBINE = 1024;
    localparam MAX_CAPTURES = 256;
    localparam COMBINE_TIMEOUT = 64;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;

    // VECTORS
    reg [147:0] stream_vec  [0:MAX_STREAM-1];    // check, flags, seed, data, mask, expected
    reg [127:0] combine_vec [0:MAX_COMBINE-1];   // check, flags, crc, length, xor, expected
    reg [8*40-1:0] names    [0:MAX_CHECKS-1];
    integer check_count, stream_count, combine_count, capture_total;

    // RESULTS, index lane * MAX_CHECKS + check
    integer compares [0:2*MAX_CHECKS-1];
    integer errors   [0:2*MAX_CHECKS-1];
    integer combine_cycles_max [0:1];
    reg [1:0] lane_done = 2'b00;

    reg [8*40-1:0] plant_name;
    reg            plant_on;

    // SHARED CONSTANTS TABLE
    wire [1:0]  k_en;
    wire [9:0]  k_addr;
    wire [63:0] k_data;

    crc32c_consts u_consts (
        .clk     (clk),
        .k0_en   (k_en[0]),
        .k0_addr (k_addr[4:0]),
        .k0_data (k_data[31:0]),
        .k1_en   (k_en[1]),
        .k1_addr (k_addr[9:5]),
        .k1_data (k_data[63:32])
    );

    // GLOBAL CHECK IDS, as the vector generator numbers them
    localparam C_RESET = 0, C_TIMING = 1, C_BUSY = 2, C_IGNORED = 3, C_HOLD = 4;

    task automatic count;
        input integer lane;
        input integer check;
        input         good;
        begin
            compares[lane * MAX_CHECKS + check] = compares[lane * MAX_CHECKS + check] + 1;
            if (good !== 1'b1)
                errors[lane * MAX_CHECKS + check] = errors[lane * MAX_CHECKS + check] + 1;
        end
    endtask

    function [31:0] planted;
        input [31:0] value;
        input [7:0]  check;
        begin
            planted = (plant_on && names[check] == plant_name) ? value ^ 32'd1 : value;
        end
    endfunction

    // LANES
    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_lane
            reg         s_valid = 1'b0;
            reg         s_load = 1'b0;
            reg  [31:0] s_seed = 32'd0;
            reg  [63:0] s_data = 64'd0;
            reg  [7:0]  s_mask = 8'd0;
            wire [31:0] s_crc;
            reg         c_req = 1'b0;
            reg  [31:0] c_crc = 32'd0;
            reg  [16:0] c_len = 17'd0;
            wire        c_busy, c_done;
            wire [31:0] c_result;
            reg         junk = 1'b0;
            reg  [31:0] captured [0:MAX_CAPTURES-1];
            integer     capture_count;

            crc32c_unit u_crc (
                .clk      (clk),
                .rst_n    (rst_n),
                .s_valid  (s_valid),
                .s_load   (s_load),
                .s_seed   (s_seed),
                .s_data   (s_data),
                .s_mask   (s_mask),
                .s_crc    (s_crc),
                .c_req    (c_req),
                .c_crc    (c_crc),
                .c_len    (c_len),
                .c_busy   (c_busy),
                .c_done   (c_done),
                .c_result (c_result),
                .k_en     (k_en[l]),
                .k_addr   (k_addr[5*l +: 5]),
                .k_data   (k_data[32*l +: 32])
            );

            // Random beats on the stream port while the combine runs, never checked
            always @(negedge clk)
                if (junk) begin
                    s_valid <= $random;
                    s_load  <= $random;
                    s_seed  <= $random;
                    s_data  <= {$random, $random};
                    s_mask  <= 8'hFF >> ($random & 7);
                end

            integer i, j, n, slot, expected_cycles;
            reg     done_seen;
            reg [147:0] line;
            reg [127:0] op;
            reg [31:0]  expected, result;

            initial begin
                capture_count = 0;
                @(posedge rst_n);
                repeat (3) @(negedge clk);
                count(l, C_RESET, s_crc === 32'hFFFFFFFF);

                // STREAM: the register after beat i is checked in cycle i + 2
                for (i = 0; i < stream_count + 2; i = i + 1) begin
                    @(negedge clk);
                    if (i >= 2) begin
                        line   = stream_vec[i - 2];
                        expected = planted(line[31:0], line[147:140]);
                        slot   = l * MAX_CHECKS + line[147:140];
                        compares[slot] = compares[slot] + 1;
                        if (s_crc !== expected) begin
                            if (errors[slot] < 3)
                                $display("lane%0d %0s: line %0d s_crc %h, expected %h", l,
                                         names[line[147:140]], i - 2, s_crc, expected);
                            errors[slot] = errors[slot] + 1;
                        end
                        if (line[138]) begin
                            captured[capture_count] = s_crc;
                            capture_count = capture_count + 1;
                        end
                    end
                    if (i < stream_count) begin
                        line    = stream_vec[i];
                        s_valid = line[136];
                        s_load  = line[137];
                        s_seed  = line[135:104];
                        s_data  = line[103:40];
                        s_mask  = line[39:32];
                    end else begin
                        s_valid = 1'b0;
                        s_load  = 1'b0;
                        s_mask  = 8'd0;
                    end
                end

                // COMBINE: lane 0 forward, lane 1 backward, stream port busy meanwhile.
                // Every other request goes in the cycle of the previous c_done, the
                // others after a pause in which c_result must hold. Requests made
                // while c_busy carry other values and must be ignored.
                junk = 1'b1;
                combine_cycles_max[l] = 0;
                @(negedge clk);
                for (j = 0; j < combine_count; j = j + 1) begin
                    op = combine_vec[l ? combine_count - 1 - j : j];
                    slot = l * MAX_CHECKS + op[127:120];
                    compares[slot] = compares[slot] + 1;
                    if (j % 2 == 1) begin
                        result = c_result;
                        repeat (1 + j % 3) begin
                            @(negedge clk);
                            count(l, C_HOLD, c_result === result);
                        end
                    end
                    c_req = 1'b1;
                    c_crc = op[116] ? captured[op[91:84]] : op[115:84];
                    c_len = op[80:64];
                    expected_cycles = 3;
                    for (n = 0; n < 17; n = n + 1)
                        expected_cycles = expected_cycles + c_len[n];
                    if (c_len == 17'd0)
                        expected_cycles = 2;
                    n = 0;
                    done_seen = 1'b0;
                    while (!done_seen && n < COMBINE_TIMEOUT) begin
                        @(negedge clk);
                        n = n + 1;
                        done_seen = c_done === 1'b1;
                        c_req = 1'b0;
                        if (!done_seen) begin
                            count(l, C_BUSY, c_busy === 1'b1);
                            if (($random & 3) == 0) begin
                                c_req = 1'b1;
                                c_crc = $random;
                                c_len = $random;
                                count(l, C_IGNORED, 1'b1);
                            end
                        end else
                            count(l, C_BUSY, c_busy === 1'b0);
                    end
                    if (n > combine_cycles_max[l])
                        combine_cycles_max[l] = n;
                    count(l, C_TIMING, n == expected_cycles);
                    if (n != expected_cycles && errors[l * MAX_CHECKS + C_TIMING] <= 3)
                        $display("lane%0d combine_timing: length %0d done after %0d cycles, expected %0d", l,
                                 op[83:64], n, expected_cycles);
                    result = c_result ^ (op[117] ? captured[op[39:32]] : op[63:32]);
                    expected = planted(op[31:0], op[127:120]);
                    if (c_done !== 1'b1 || result !== expected) begin
                        if (errors[slot] < 3)
                            $display("lane%0d %0s: combine len %0d done %b after %0d cycles, result %h, expected %h",
                                     l, names[op[127:120]], op[83:64], c_done, n, result, expected);
                        errors[slot] = errors[slot] + 1;
                    end
                    c_req = 1'b0;
                end
                junk = 1'b0;
                lane_done[l] = 1'b1;
            end
        end
    endgenerate

    // FILES
    integer fd, k, status, passed, failed;
    reg [8*200-1:0] text;
    reg [8*256-1:0] dir;

    initial begin
        if (!$value$plusargs("vectors=%s", dir)) begin
            $display("FAIL setup: +vectors=<dir> missing");
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        plant_on = $value$plusargs("plant=%s", plant_name);
        fd = $fopen({dir, "/names.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL setup: %0s/names.txt not readable", dir);
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        status = $fgets(text, fd);
        status = $fscanf(fd, "%d %d %d %d", check_count, stream_count, combine_count, capture_total);
        if (status != 4 || check_count > MAX_CHECKS || stream_count > MAX_STREAM || combine_count > MAX_COMBINE ||
            capture_total > MAX_CAPTURES) begin
            $display("FAIL setup: bad counts in names.txt");
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        for (k = 0; k < check_count; k = k + 1)
            status = $fscanf(fd, "%s", names[k]);
        $fclose(fd);
        for (k = 0; k < 2 * MAX_CHECKS; k = k + 1) begin
            compares[k] = 0;
            errors[k]   = 0;
        end
        stream_vec[stream_count - 1]   = 148'bx;
        combine_vec[combine_count - 1] = 128'bx;
        $readmemh({dir, "/stream.hex"}, stream_vec, 0, stream_count - 1);
        $readmemh({dir, "/combine.hex"}, combine_vec, 0, combine_count - 1);
        if (^stream_vec[stream_count - 1] === 1'bx || ^combine_vec[combine_count - 1] === 1'bx) begin
            $display("FAIL setup: vector files shorter than names.txt says");
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
    end

    // REPORT
    integer lane;
    initial begin
        fork
            begin
                wait (lane_done == 2'b11);
            end
            begin
                #(20 * (MAX_STREAM + 2 * MAX_COMBINE * (COMBINE_TIMEOUT + 4)) * 2);
                $display("FAIL timeout: lanes done %b", lane_done);
            end
        join_any
        passed = 0;
        failed = 0;
        for (lane = 0; lane < 2; lane = lane + 1)
            for (k = 0; k < check_count; k = k + 1) begin
                if (compares[lane * MAX_CHECKS + k] > 0 && errors[lane * MAX_CHECKS + k] == 0 && lane_done[lane]) begin
                    $display("PASS lane%0d/%0s (%0d compares)", lane, names[k], compares[lane * MAX_CHECKS + k]);
                    passed = passed + 1;
                end else begin
                    $display("FAIL lane%0d/%0s (%0d of %0d compares wrong%0s)", lane, names[k],
                             errors[lane * MAX_CHECKS + k], compares[lane * MAX_CHECKS + k],
                             lane_done[lane] ? "" : ", lane did not finish");
                    failed = failed + 1;
                end
            end
        $display("MEASURE combine request to done, at most %0d and %0d cycles", combine_cycles_max[0], combine_cycles_max[1]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish_and_return(failed != 0);
    end

endmodule
