// Register bus crossing from the usb clock into the core clock, request and acknowledge with held data.
module reg_cross #(
    parameter TIMEOUT = 65535,      // usb cycles without an acknowledge before status 2
    parameter GUARD   = 8           // usb cycles between dropping a request and loading the next one
) (
    // USB DOMAIN
    input             usb_clk,
    input             usb_rst_n,
    input             usb_srst,
    input             u_start,      // one cycle, arguments held until u_done
    input             u_space,      // 0 host registers, 1 bridge control
    input             u_write,
    input      [15:0] u_addr,
    input      [31:0] u_wdata,
    output            u_busy,
    output reg        u_done,
    output reg [1:0]  u_status,     // 0 done, 1 address outside the map, 2 timeout
    output reg [31:0] u_rdata,

    // CORE DOMAIN
    input             core_clk,
    input             core_rst_n,
    input             core_srst,
    output            c_valid,      // held until c_done
    output            c_space,
    output            c_write,
    output     [15:0] c_addr,
    output     [31:0] c_wdata,
    input             c_done,
    input             c_error,
    input      [31:0] c_rdata
);

    localparam [2:0] U_IDLE  = 3'd0;
    localparam [2:0] U_QUIET = 3'd1;
    localparam [2:0] U_LOAD  = 3'd2;
    localparam [2:0] U_REQ   = 3'd3;
    localparam [2:0] U_RETRY = 3'd4;

    // HELD REQUEST, USB DOMAIN
    reg        req;
    reg        tag;
    reg        h_space;
    reg        h_write;
    reg [15:0] h_addr;
    reg [31:0] h_wdata;

    // HELD RESPONSE, CORE DOMAIN
    reg        ack;
    reg        ack_tag;
    reg        ack_error;
    reg [31:0] ack_rdata;

    wire req_sync;
    wire ack_sync;

    sync_bit u_req_sync (.clk(core_clk), .rst_n(core_rst_n), .d(req), .q(req_sync));
    sync_bit u_ack_sync (.clk(usb_clk),  .rst_n(usb_rst_n),  .d(ack), .q(ack_sync));

    // ================================================================
    // USB SIDE
    // ================================================================

    // A request that timed out can still be served late. Its acknowledge then carries
    // the old tag, so the side drops the request, waits for the acknowledge to fall and
    // raises the same request again.
    reg [2:0]  state;
    reg [15:0] timer;
    reg [3:0]  quiet;

    wire expired = timer == TIMEOUT[15:0];

    assign u_busy = state != U_IDLE;

    always @(posedge usb_clk or negedge usb_rst_n) begin
        if (!usb_rst_n) begin
            state    <= U_IDLE;
            req      <= 1'b0;
            tag      <= 1'b0;
            h_space  <= 1'b0;
            h_write  <= 1'b0;
            h_addr   <= 16'd0;
            h_wdata  <= 32'd0;
            timer    <= 16'd0;
            quiet    <= 4'd0;
            u_done   <= 1'b0;
            u_status <= 2'd0;
            u_rdata  <= 32'd0;
        end else if (usb_srst) begin
            state  <= U_IDLE;
            req    <= 1'b0;
            quiet  <= 4'd0;
            u_done <= 1'b0;
        end else begin
            u_done <= 1'b0;
            if (!req && quiet != GUARD[3:0])
                quiet <= quiet + 4'd1;

            case (state)
                U_IDLE: begin
                    timer <= 16'd0;
                    if (u_start)
                        state <= U_QUIET;
                end

                // wait for the previous acknowledge to fall and for the guard time
                U_QUIET: begin
                    timer <= expired ? timer : timer + 16'd1;
                    if (!ack_sync && quiet == GUARD[3:0]) begin
                        state <= U_LOAD;
                    end else if (expired) begin
                        state    <= U_IDLE;
                        u_done   <= 1'b1;
                        u_status <= 2'd2;
                        u_rdata  <= 32'd0;
                    end
                end

                U_LOAD: begin
                    tag     <= ~tag;
                    h_space <= u_space;
                    h_write <= u_write;
                    h_addr  <= u_addr;
                    h_wdata <= u_wdata;
                    state   <= U_RETRY;
                end

                U_RETRY: begin
                    timer <= expired ? timer : timer + 16'd1;
                    if (!ack_sync && quiet == GUARD[3:0]) begin
                        req   <= 1'b1;
                        state <= U_REQ;
                    end else if (expired) begin
                        state    <= U_IDLE;
                        u_done   <= 1'b1;
                        u_status <= 2'd2;
                        u_rdata  <= 32'd0;
                    end
                end

                U_REQ: begin
                    timer <= expired ? timer : timer + 16'd1;
                    if (ack_sync && ack_tag == tag) begin
                        req      <= 1'b0;
                        quiet    <= 4'd0;
                        state    <= U_IDLE;
                        u_done   <= 1'b1;
                        u_status <= ack_error ? 2'd1 : 2'd0;
                        u_rdata  <= ack_rdata;
                    end else if (ack_sync) begin
                        req   <= 1'b0;
                        quiet <= 4'd0;
                        state <= U_RETRY;
                    end else if (expired) begin
                        req      <= 1'b0;
                        quiet    <= 4'd0;
                        state    <= U_IDLE;
                        u_done   <= 1'b1;
                        u_status <= 2'd2;
                        u_rdata  <= 32'd0;
                    end
                end

                default: state <= U_IDLE;
            endcase
        end
    end

    // ================================================================
    // CORE SIDE
    // ================================================================

    // Only power-on clears the acknowledge. A core soft reset abandons an access that
    // has not finished, and the still raised request starts it again afterwards.
    // The tag is taken when the access starts. A usb soft reset can load the next request
    // while an access it cut is still running, and that access must not answer it.
    reg busy;
    reg busy_tag;

    assign c_valid = busy & ~core_srst;
    assign c_space = h_space;
    assign c_write = h_write;
    assign c_addr  = h_addr;
    assign c_wdata = h_wdata;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy      <= 1'b0;
            busy_tag  <= 1'b0;
            ack       <= 1'b0;
            ack_tag   <= 1'b0;
            ack_error <= 1'b0;
            ack_rdata <= 32'd0;
        end else if (core_srst) begin
            busy <= 1'b0;
            if (!req_sync)
                ack <= 1'b0;
        end else if (busy) begin
            if (c_done) begin
                busy      <= 1'b0;
                ack       <= 1'b1;
                ack_tag   <= busy_tag;
                ack_error <= c_error;
                ack_rdata <= c_rdata;
            end
        end else if (ack) begin
            if (!req_sync)
                ack <= 1'b0;
        end else if (req_sync) begin
            busy     <= 1'b1;
            busy_tag <= tag;
        end
    end

endmodule
