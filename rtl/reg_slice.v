// One-entry register slice that cuts every combinational path of a valid/ready handshake.
module reg_slice #(
    parameter W = 8
) (
    input              clk,
    input              srst,

    input              in_valid,
    output             in_ready,
    input  [W-1:0]     in_data,

    output             out_valid,
    input              out_ready,
    output [W-1:0]     out_data
);

    reg          full;
    reg  [W-1:0] data;

    // Half rate: a word is taken only while the slice is empty, so ready is a flop.
    assign in_ready  = !full && !srst;
    assign out_valid = full;
    assign out_data  = data;

    always @(posedge clk) begin
        if (srst)
            full <= 1'b0;
        else if (full)
            full <= !out_ready;
        else
            full <= in_valid;
    end

    // DATA HOLD
    always @(posedge clk) begin
        if (!full && in_valid)
            data <= in_data;
    end

endmodule
