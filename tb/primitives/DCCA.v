// Simulation model of the ECP5 DCCA clock buffer with glitch-free enable.
module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);

    reg enable_q;

    // A CE tied high passes the input straight through from configuration on, which the
    // core reset buffer relies on, since its input may never fall before it is needed.
    initial enable_q = 1'b1;

    always @(negedge CLKI)
        enable_q <= CE;

    assign CLKO = CLKI & enable_q;

endmodule
