// CRC32c of one lane: masked 64-bit stream fold and the partial-FPDU combine.
module crc32c_unit (
    input         clk,
    input         rst_n,

    input         s_valid,
    input         s_load,
    input  [31:0] s_seed,
    input  [63:0] s_data,
    input  [7:0]  s_mask,
    output [31:0] s_crc,

    input         c_req,
    input  [31:0] c_crc,
    input  [16:0] c_len,
    output        c_busy,
    output        c_done,
    output [31:0] c_result,

    output        k_en,
    output [4:0]  k_addr,
    input  [31:0] k_data
);

    localparam [31:0] POLY_REFLECTED = 32'h82F63B78;
    localparam [31:0] POLY_NORMAL    = 32'h1EDC6F41;

    // Column b of the zero-seeded fold of 8 bytes: fold[32*b+31:32*b]
    function [2047:0] fold_matrix;
        input [31:0] poly;
        integer b, p;
        reg [31:0] state;
        begin
            fold_matrix = 2048'd0;
            for (b = 0; b < 64; b = b + 1) begin
                state = 32'd0;
                for (p = 0; p < 64; p = p + 1) begin
                    if (state[0] ^ (p == b))
                        state = (state >> 1) ^ poly;
                    else
                        state = state >> 1;
                end
                fold_matrix[32*b +: 32] = state;
            end
        end
    endfunction

    // x^d mod P for d = 32 to 62, normal bit order: reduce[32*(d-32)+31:32*(d-32)]
    function [991:0] reduce_matrix;
        input [31:0] poly;
        integer d;
        reg [31:0] power;
        begin
            reduce_matrix = 992'd0;
            power = poly;
            for (d = 32; d < 63; d = d + 1) begin
                reduce_matrix[32*(d-32) +: 32] = power;
                if (power[31])
                    power = (power << 1) ^ poly;
                else
                    power = power << 1;
            end
        end
    endfunction

    localparam [2047:0] FOLD   = fold_matrix(POLY_REFLECTED);
    localparam [991:0]  REDUCE = reduce_matrix(POLY_NORMAL);

    genvar i, j;

    // STREAM STAGE 1

    // Leading zero bytes leave a zero register at zero, so a beat of n bytes
    // shifted up to end at byte 7 folds like a full word from a zero seed.
    wire [63:0] byte_enable;
    reg  [2:0]  last_byte;
    reg  [3:0]  byte_count;
    integer     k;

    for (i = 0; i < 8; i = i + 1) begin : g_enable
        assign byte_enable[8*i +: 8] = {8{s_mask[i]}};
    end

    always @(*) begin
        last_byte  = 3'd0;
        byte_count = 4'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (s_mask[k])
                last_byte = k[2:0];
            byte_count = byte_count + {3'd0, s_mask[k]};
        end
    end

    wire [63:0] present = s_data & byte_enable;

    reg        beat_valid;
    reg        beat_load;
    reg [31:0] beat_seed;
    reg [63:0] beat_bytes;
    reg [3:0]  beat_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_load  <= 1'b0;
            beat_seed  <= 32'd0;
            beat_bytes <= 64'd0;
            beat_count <= 4'd0;
        end else begin
            beat_valid <= s_valid;
            beat_load  <= s_load;
            beat_seed  <= s_seed;
            beat_bytes <= present << {~last_byte, 3'b000};
            beat_count <= byte_count;
        end
    end

    // STREAM STAGE 2

    // The register enters as if XORed into the first four present bytes. With
    // fewer than four bytes its upper bytes shift past the fold unreduced.
    reg  [31:0] stream_crc;
    wire [31:0] start_state = beat_load ? beat_seed : stream_crc;
    wire [95:0] placed      = {start_state, 64'd0} >> {beat_count, 3'b000};
    wire [63:0] fold_input  = placed[63:0] ^ beat_bytes;
    wire [31:0] folded;

    for (i = 0; i < 32; i = i + 1) begin : g_fold
        wire [63:0] taps;
        for (j = 0; j < 64; j = j + 1) begin : g_tap
            assign taps[j] = FOLD[32*j + i];
        end
        assign folded[i] = ^(fold_input & taps);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stream_crc <= 32'hFFFFFFFF;
        else if (beat_valid)
            stream_crc <= placed[95:64] ^ folded;
    end

    assign s_crc = stream_crc;

    // COMBINE
    // One table constant per set bit of the length, lowest first, one product a cycle.
    reg        busy;
    reg        done;
    reg [16:0] pending;       // length bits not yet issued to the table
    reg        table_valid;   // k_data holds a constant this cycle
    reg        factor_valid;
    reg [31:0] factor;
    reg [31:0] product;

    reg [4:0]  lowest_bit;
    integer    m;
    always @(*) begin
        lowest_bit = 5'd0;
        for (m = 16; m >= 0; m = m - 1)
            if (pending[m])
                lowest_bit = m[4:0];
    end

    wire issue  = busy && (pending != 17'd0);
    wire finish = busy && !issue && !table_valid;

    // Polynomial product of two reflected registers, reduced by the table above
    wire [31:0] mul_a, mul_b, mul_result;
    wire [62:0] full_product;
    wire [31:0] reduced;

    for (i = 0; i < 32; i = i + 1) begin : g_reverse
        assign mul_a[i]         = product[31-i];
        assign mul_b[i]         = factor[31-i];
        assign mul_result[31-i] = reduced[i];
    end

    for (i = 0; i < 63; i = i + 1) begin : g_product
        wire [31:0] terms;
        for (j = 0; j < 32; j = j + 1) begin : g_term
            if (i - j >= 0 && i - j < 32) begin : g_used
                assign terms[j] = mul_a[j] & mul_b[i-j];
            end else begin : g_none
                assign terms[j] = 1'b0;
            end
        end
        assign full_product[i] = ^terms;
    end

    for (i = 0; i < 32; i = i + 1) begin : g_reduce
        wire [30:0] taps;
        for (j = 0; j < 31; j = j + 1) begin : g_tap
            assign taps[j] = REDUCE[32*j + i];
        end
        assign reduced[i] = full_product[i] ^ ^(full_product[62:32] & taps);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            done         <= 1'b0;
            pending      <= 17'd0;
            table_valid  <= 1'b0;
            factor_valid <= 1'b0;
            factor       <= 32'd0;
            product      <= 32'd0;
        end else begin
            done <= 1'b0;
            if (!busy) begin
                if (c_req) begin
                    busy    <= 1'b1;
                    pending <= c_len;
                    product <= c_crc;
                end
            end else begin
                if (issue)
                    pending <= pending & (pending - 17'd1);
                table_valid  <= issue;
                factor_valid <= table_valid;
                if (table_valid)
                    factor <= k_data;
                if (factor_valid)
                    product <= mul_result;
                if (finish) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    assign c_busy   = busy;
    assign c_done   = done;
    assign c_result = product;
    assign k_en     = issue;
    assign k_addr   = lowest_bit;

endmodule
