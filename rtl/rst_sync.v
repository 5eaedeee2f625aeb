// Reset generator for one clock domain: asynchronous power-on reset, synchronous soft reset.
module rst_sync #(
    parameter HOLD_CYCLES = 16
) (
    input      clk,
    input      por_n,       // power-on reset, asynchronous
    input      soft_req,    // soft or clock-loss reset request, any domain
    output     rst_n,       // asserted asynchronously, released synchronously
    output reg srst,        // synchronous soft reset
    output     srst_next    // srst of the next cycle
);

    (* async_reg = "true" *) reg [1:0] por_sync;
    wire soft_sync;
    reg  [4:0] hold;

    // POWER-ON
    always @(posedge clk or negedge por_n) begin
        if (!por_n)
            por_sync <= 2'b00;
        else
            por_sync <= {por_sync[0], 1'b1};
    end

    assign rst_n = por_sync[1];

    // SOFT
    // The synchronizer is cleared by the raw power-on reset, not by rst_n, so no timed
    // path runs from por_sync to it: the placer puts it beside the request's source.
    // The hold and srst registers below keep the domain in reset until rst_n is released.
    sync_bit u_soft (
        .clk   (clk),
        .rst_n (por_n),
        .d     (soft_req),
        .q     (soft_sync)
    );

    assign srst_next = soft_sync | (hold != 5'd0);

    // Hold the soft reset for HOLD_CYCLES after the request drops, so a request that
    // was raised while this clock was stopped is still applied for a full interval.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 5'd0;
            srst <= 1'b1;
        end else if (soft_sync) begin
            hold <= HOLD_CYCLES[4:0];
            srst <= 1'b1;
        end else if (hold != 5'd0) begin
            hold <= hold - 5'd1;
            srst <= 1'b1;
        end else begin
            srst <= 1'b0;
        end
    end

endmodule
