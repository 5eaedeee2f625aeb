// Unit testbench of crc32c_unit and the shared constant table against a bitwise software CRC32c.
`timescale 1ns / 1ps
module tb_crc32c;

    `include "check.vh"

    localparam [31:0] POLY = 32'h82F63B78;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #10 clk = ~clk;

    // DUT
    // Two lanes on the shared table.
    reg         s_valid [0:1];
    reg         s_load  [0:1];
    reg  [31:0] s_seed  [0:1];
    reg  [63:0] s_data  [0:1];
    reg  [7:0]  s_mask  [0:1];
    wire [31:0] s_crc   [0:1];
    reg         c_req   [0:1];
    reg  [31:0] c_crc   [0:1];
    reg  [16:0] c_len   [0:1];
    wire        c_busy  [0:1];
    wire        c_done  [0:1];
    wire [31:0] c_result[0:1];
    wire        k_en    [0:1];
    wire [4:0]  k_addr  [0:1];
    wire [31:0] k_data  [0:1];

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            crc32c_unit u_crc (
                .clk      (clk),
                .rst_n    (rst_n),
                .s_valid  (s_valid[lane]),
                .s_load   (s_load[lane]),
                .s_seed   (s_seed[lane]),
                .s_data   (s_data[lane]),
                .s_mask   (s_mask[lane]),
                .s_crc    (s_crc[lane]),
                .c_req    (c_req[lane]),
                .c_crc    (c_crc[lane]),
                .c_len    (c_len[lane]),
                .c_busy   (c_busy[lane]),
                .c_done   (c_done[lane]),
                .c_result (c_result[lane]),
                .k_en     (k_en[lane]),
                .k_addr   (k_addr[lane]),
                .k_data   (k_data[lane])
            );
        end
    endgenerate

    crc32c_consts u_consts (
        .clk     (clk),
        .k0_en   (k_en[0]),
        .k0_addr (k_addr[0]),
        .k0_data (k_data[0]),
        .k1_en   (k_en[1]),
        .k1_addr (k_addr[1]),
        .k1_data (k_data[1])
    );

    // SOFTWARE REFERENCE
    function [31:0] ref_byte;
        input [31:0] state;
        input [7:0]  value;
        integer i;
        begin
            state = state ^ {24'd0, value};
            for (i = 0; i < 8; i = i + 1)
                state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
            ref_byte = state;
        end
    endfunction

    function [31:0] ref_beat;
        input [31:0] state;
        input [63:0] data;
        input [7:0]  mask;
        integer i;
        begin
            for (i = 0; i < 8; i = i + 1)
                if (mask[i])
                    state = ref_byte(state, data[8*i +: 8]);
            ref_beat = state;
        end
    endfunction

    // Product of reflected registers, shift-and-add over the bits of a
    function [31:0] ref_multiply;
        input [31:0] a;
        input [31:0] b;
        integer i;
        begin
            ref_multiply = 32'd0;
            for (i = 31; i >= 0; i = i - 1) begin
                if (a[i])
                    ref_multiply = ref_multiply ^ b;
                b = b[0] ? ((b >> 1) ^ POLY) : (b >> 1);
            end
        end
    endfunction

    // x^(8n) by square and multiply, reflected (x^0 is bit 31)
    function [31:0] ref_power;
        input [16:0] n;
        reg   [31:0] square;
        integer i;
        begin
            ref_power = 32'h80000000;
            square    = 32'h00800000;
            for (i = 0; i < 17; i = i + 1) begin
                if (n[i])
                    ref_power = ref_multiply(ref_power, square);
                square = ref_multiply(square, square);
            end
        end
    endfunction

    function [31:0] ref_zeros;
        input [31:0] state;
        input [16:0] n;
        integer i;
        begin
            for (i = 0; i < n; i = i + 1)
                state = ref_byte(state, 8'd0);
            ref_zeros = state;
        end
    endfunction

    // STREAM DRIVER AND LATENCY CHECK
    // Each call is one cycle of lane 0. Before driving, s_crc must equal the
    // reference register of two cycles earlier, which checks the fixed latency.
    reg  [7:0]  message [0:4095];
    reg  [31:0] ref_state;
    reg  [31:0] expect_1, expect_2;
    integer     seed;
    integer     gap_percent;

    task cycle;
        input        valid;
        input        load;
        input [31:0] seed_value;
        input [63:0] data;
        input [7:0]  mask;
        begin
            @(negedge clk);
            check_word("stream latency", s_crc[0], expect_2 ^ (planted("latency") ? 32'd1 : 32'd0));
            expect_2 = expect_1;
            s_valid[0] = valid;
            s_load[0]  = load;
            s_seed[0]  = seed_value;
            s_data[0]  = data;
            s_mask[0]  = mask;
            if (valid)
                ref_state = ref_beat(load ? seed_value : ref_state, data, mask);
            expect_1 = ref_state;
        end
    endtask

    task idle;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                cycle(1'b0, $random(seed), $random(seed), {$random(seed), $random(seed)}, $random(seed));
        end
    endtask

    // Feed message[first +: count] starting at byte lane offset, loading
    // seed_value with the first beat. Idle cycles are mixed in at gap_percent.
    task feed;
        input integer    offset;
        input integer    first;
        input integer    count;
        input [31:0]     seed_value;
        integer lane_byte, taken, beat_first;
        reg     [63:0] data;
        reg     [7:0]  mask;
        begin
            taken      = 0;
            lane_byte  = offset;
            beat_first = 1;
            while (taken < count) begin
                data = {$random(seed), $random(seed)};
                mask = 8'd0;
                while (lane_byte < 8 && taken < count) begin
                    data[8*lane_byte +: 8] = message[first + taken];
                    mask[lane_byte] = 1'b1;
                    lane_byte = lane_byte + 1;
                    taken = taken + 1;
                end
                cycle(1'b1, beat_first, beat_first ? seed_value : {$random(seed)}, data, mask);
                beat_first = 0;
                lane_byte = 0;
                if (($random(seed) & 32'h7FFFFFFF) % 100 < gap_percent)
                    idle(1 + ((($random(seed)) & 32'h7FFFFFFF) % 3));
            end
        end
    endtask

    task fill_message;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                message[i] = $random(seed);
        end
    endtask

    function [31:0] ref_message;
        input [31:0]  state;
        input integer first;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                state = ref_byte(state, message[first + i]);
            ref_message = state;
        end
    endfunction

    // COMBINE DRIVER
    integer max_cycles;

    task automatic combine;
        input integer    which;
        input [31:0]     value;
        input [16:0]     length;
        output [31:0]    result;
        integer waited, bits, i;
        begin
            @(negedge clk);
            c_req[which] = 1'b1;
            c_crc[which] = value;
            c_len[which] = length;
            @(negedge clk);
            c_req[which] = 1'b0;
            c_crc[which] = $random(seed);
            c_len[which] = $random(seed);
            waited = 1;
            check_bit("combine busy", c_busy[which], 1'b1);
            while (!c_done[which] && waited < 40) begin
                @(negedge clk);
                waited = waited + 1;
            end
            result = c_result[which];
            bits = 0;
            for (i = 0; i < 17; i = i + 1)
                bits = bits + length[i];
            if (waited > max_cycles)
                max_cycles = waited;
            check_word("combine cycles", waited,
                       ((bits == 0) ? 2 : bits + 3) + (planted("cycles") ? 1 : 0));
            check_bit("combine done", c_done[which], 1'b1);
            @(negedge clk);
            check_bit("combine done pulse", c_done[which], 1'b0);
        end
    endtask

    task combine_check;
        input integer which;
        input [31:0]  value;
        input [16:0]  length;
        reg   [31:0]  result, want;
        begin
            combine(which, value, length, result);
            want = ref_multiply(value, ref_power(length));
            if (length <= 17'd2048 || (length >= 17'd65535 && length <= 17'd66040))
                check_word("combine zeros", want, ref_zeros(value, length));
            check_word("combine", result, want ^ (planted("combine") ? 32'd1 : 32'd0));
        end
    endtask

    // TEST SEQUENCE
    integer start, split, resume, total, hole_start, hole_end, n, which;
    reg [31:0] saved, prefix_reg, fragment_reg, hole_reg, joined, result0, result1, want0, want1;
    reg [16:0] len0, len1;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        gap_percent = 0;
        max_cycles  = 0;
        ref_state   = 32'hFFFFFFFF;
        expect_1    = 32'hFFFFFFFF;
        expect_2    = 32'hFFFFFFFF;
        for (n = 0; n < 2; n = n + 1) begin
            s_valid[n] = 1'b0;
            s_load[n]  = 1'b0;
            s_seed[n]  = 32'd0;
            s_data[n]  = 64'd0;
            s_mask[n]  = 8'd0;
            c_req[n]   = 1'b0;
            c_crc[n]   = 32'd0;
            c_len[n]   = 17'd0;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Known answers: "123456789" and the iSCSI examples of RFC 3720, appendix B.4,
        // whose CRC bytes on the wire are the final CRC least significant byte first
        message[0] = "1"; message[1] = "2"; message[2] = "3"; message[3] = "4"; message[4] = "5";
        message[5] = "6"; message[6] = "7"; message[7] = "8"; message[8] = "9";
        feed(3, 0, 9, 32'hFFFFFFFF);
        idle(2);
        check_word("known answer", s_crc[0] ^ 32'hFFFFFFFF, 32'hE3069283 ^ (planted("known") ? 32'd1 : 32'd0));
        for (n = 0; n < 32; n = n + 1) message[n] = 8'h00;
        feed(5, 0, 32, 32'hFFFFFFFF);
        idle(2);
        check_word("known answer", s_crc[0] ^ 32'hFFFFFFFF, 32'h8A9136AA);
        for (n = 0; n < 32; n = n + 1) message[n] = 8'hFF;
        feed(0, 0, 32, 32'hFFFFFFFF);
        idle(2);
        check_word("known answer", s_crc[0] ^ 32'hFFFFFFFF, 32'h62A8AB43);
        for (n = 0; n < 32; n = n + 1) message[n] = n;
        feed(7, 0, 32, 32'hFFFFFFFF);
        idle(2);
        check_word("known answer", s_crc[0] ^ 32'hFFFFFFFF, 32'h46DD794E);

        // Every start offset, every split offset mod 8, every resume offset
        for (start = 0; start < 8; start = start + 1)
            for (split = 8; split < 16; split = split + 1)
                for (resume = 0; resume < 8; resume = resume + 1) begin
                    total = 17 + (($random(seed) & 32'h7FFFFFFF) % 64);
                    fill_message(total);
                    gap_percent = (resume & 1) ? 30 : 0;
                    feed(start, 0, split, 32'hFFFFFFFF);
                    idle(2);
                    saved = s_crc[0];
                    check_word("split saved", saved, ref_message(32'hFFFFFFFF, 0, split)
                               ^ (planted("stream") ? 32'd1 : 32'd0));
                    feed(resume, split, total - split, saved);
                    idle(2);
                    check_word("split whole", s_crc[0], ref_message(32'hFFFFFFFF, 0, total));
                end

        // Back-to-back FPDUs with no idle cycle, reloading on a beat that follows another
        gap_percent = 0;
        for (n = 0; n < 200; n = n + 1) begin
            total = 1 + (($random(seed) & 32'h7FFFFFFF) % 40);
            fill_message(total);
            feed(($random(seed) & 32'h7FFFFFFF) % 8, 0, total, 32'hFFFFFFFF);
        end
        idle(2);

        // Single-byte and empty beats, the register held on idle cycles
        for (n = 0; n < 64; n = n + 1)
            cycle(1'b1, n == 0, 32'hFFFFFFFF, {$random(seed), $random(seed)}, 8'd1 << (n % 8));
        cycle(1'b1, 1'b0, 32'd0, {$random(seed), $random(seed)}, 8'h00);
        idle(4);

        // Fragment beyond a hole, combined when the hole closes
        for (n = 0; n < 150; n = n + 1) begin
            total      = 24 + (($random(seed) & 32'h7FFFFFFF) % 1000);
            hole_start = 1 + (($random(seed) & 32'h7FFFFFFF) % (total - 2));
            hole_end   = hole_start + 1 + (($random(seed) & 32'h7FFFFFFF) % (total - hole_start - 1));
            fill_message(total);
            gap_percent = 10;
            feed(($random(seed) & 32'h7FFFFFFF) % 8, 0, hole_start, 32'hFFFFFFFF);
            idle(2);
            prefix_reg = s_crc[0];
            feed(($random(seed) & 32'h7FFFFFFF) % 8, hole_end, total - hole_end, 32'h00000000);
            idle(2);
            fragment_reg = s_crc[0];
            feed(($random(seed) & 32'h7FFFFFFF) % 8, hole_start, hole_end - hole_start, prefix_reg);
            idle(2);
            hole_reg = s_crc[0];
            combine(0, hole_reg, total - hole_end, joined);
            check_word("fragment joined", joined ^ fragment_reg, ref_message(32'hFFFFFFFF, 0, total));
        end

        // Combine alone: every power of two, edges and random lengths on both lanes.
        // A part can be a whole FPDU with markers, up to 66,040 bytes.
        for (which = 0; which < 2; which = which + 1) begin
            combine_check(which, $random(seed), 17'd0);
            combine_check(which, $random(seed), 17'd1);
            combine_check(which, $random(seed), 17'hFFFF);
            combine_check(which, $random(seed), 17'h10000);
            combine_check(which, $random(seed), 17'd66040);
            combine_check(which, $random(seed), 17'h1FFFF);
            combine_check(which, 32'hFFFFFFFF, 17'd1460);
            combine_check(which, 32'h00000000, 17'd777);
            for (n = 0; n < 17; n = n + 1)
                combine_check(which, $random(seed), 17'd1 << n);
            for (n = 0; n < 100; n = n + 1)
                combine_check(which, $random(seed), (n < 50) ? ($random(seed) & 17'h007FF) : $random(seed));
        end

        // Both lanes on the table in the same cycles
        for (n = 0; n < 20; n = n + 1) begin
            len0 = $random(seed);
            len1 = $random(seed);
            want0 = $random(seed);
            want1 = $random(seed);
            fork
                combine(0, want0, len0, result0);
                combine(1, want1, len1, result1);
            join
            check_word("combine lane 0", result0, ref_multiply(want0, ref_power(len0)));
            check_word("combine lane 1", result1, ref_multiply(want1, ref_power(len1)));
        end

        $display("longest combine: %0d cycles from c_req to c_done", max_cycles);
        check_done;
    end

    initial check_watchdog(64'd20_000_000);

endmodule
