// Out-of-context top of the CRC: both lanes' units on the shared constant table.
module crc32c_pair (
    input         clk,
    input         rst_n,

    input  [1:0]  s_valid,
    input  [1:0]  s_load,
    input  [63:0] s_seed,
    input  [127:0] s_data,
    input  [15:0] s_mask,
    output [63:0] s_crc,

    input  [1:0]  c_req,
    input  [63:0] c_crc,
    input  [33:0] c_len,
    output [1:0]  c_busy,
    output [1:0]  c_done,
    output [63:0] c_result
);

    wire [1:0]  k_en;
    wire [9:0]  k_addr;
    wire [63:0] k_data;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            crc32c_unit u_crc (
                .clk      (clk),
                .rst_n    (rst_n),
                .s_valid  (s_valid[lane]),
                .s_load   (s_load[lane]),
                .s_seed   (s_seed[32*lane +: 32]),
                .s_data   (s_data[64*lane +: 64]),
                .s_mask   (s_mask[8*lane +: 8]),
                .s_crc    (s_crc[32*lane +: 32]),
                .c_req    (c_req[lane]),
                .c_crc    (c_crc[32*lane +: 32]),
                .c_len    (c_len[17*lane +: 17]),
                .c_busy   (c_busy[lane]),
                .c_done   (c_done[lane]),
                .c_result (c_result[32*lane +: 32]),
                .k_en     (k_en[lane]),
                .k_addr   (k_addr[5*lane +: 5]),
                .k_data   (k_data[32*lane +: 32])
            );
        end
    endgenerate

    crc32c_consts u_consts (
        .clk     (clk),
        .k0_en   (k_en[0]),
        .k0_addr (k_addr[4:0]),
        .k0_data (k_data[31:0]),
        .k1_en   (k_en[1]),
        .k1_addr (k_addr[9:5]),
        .k1_data (k_data[63:32])
    );

endmodule
