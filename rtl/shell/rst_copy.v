// Registered copy of a domain's resets for one block, one cycle behind the generator.
module rst_copy (
    input      clk,
    input      rst_n_in,
    input      srst_in,
    output reg rst_n,
    output reg srst
);

    // Each copy stays a register of its own, so the placer can put it beside the block
    // it resets. Without keep, synthesis merges the copies of one domain into one.
    (* keep *)
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            rst_n <= 1'b0;
        else
            rst_n <= 1'b1;
    end

    (* keep *)
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            srst <= 1'b1;
        else
            srst <= srst_in;
    end

endmodule
