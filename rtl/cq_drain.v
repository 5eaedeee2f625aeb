// Completion drain: moves entries from the completion queue to the usb clock through a Gray-pointer FIFO.
module cq_drain (
    // CORE DOMAIN
    input              core_clk,
    input              core_rst_n,      // power-on only, the drain lives as long as the queue
    input              clear,           // the queue was emptied by the host
    input              go,              // held until go_ack
    input      [15:0]  go_max,
    output reg         go_ack,
    output reg [15:0]  go_n,            // entries this drain will move
    output reg [9:0]   go_mark,         // FIFO word position before the first of them

    input      [9:0]   dr_count,
    output             dr_rd_en,
    output     [8:0]   dr_rd_index,
    input      [143:0] dr_rd_data,
    output             dr_advance,
    output     [9:0]   dr_advance_n,

    // USB DOMAIN
    input              usb_clk,
    input              usb_rst_n,
    input              usb_srst,
    input              u_flush,         // one cycle: skip words up to u_mark
    input      [9:0]   u_mark,
    output             u_flushing,
    output reg         u_entry_valid,
    output reg [143:0] u_entry,
    input              u_entry_take
);

    function [9:0] gray_to_bin;
        input [9:0] gray;
        integer i;
        begin
            gray_to_bin[9] = gray[9];
            for (i = 8; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
        end
    endfunction

    // CROSSING POINTERS
    reg  [9:0] wr_ptr, wr_gray;
    reg  [9:0] rd_ptr, rd_gray;
    wire [9:0] wr_gray_sync, rd_gray_sync;

    genvar g;
    generate
        for (g = 0; g < 10; g = g + 1) begin : g_sync
            sync_bit u_wr (.clk(usb_clk),  .rst_n(usb_rst_n),  .d(wr_gray[g]), .q(wr_gray_sync[g]));
            sync_bit u_rd (.clk(core_clk), .rst_n(core_rst_n), .d(rd_gray[g]), .q(rd_gray_sync[g]));
        end
    endgenerate

    // ================================================================
    // CORE SIDE
    // ================================================================

    localparam [1:0] C_IDLE = 2'd0;
    localparam [1:0] C_READ = 2'd1;
    localparam [1:0] C_TAKE = 2'd2;
    localparam [1:0] C_PUSH = 2'd3;

    reg  [1:0]   c_state;
    reg  [9:0]   left;
    reg  [1:0]   part;
    reg  [143:0] hold;

    wire [9:0] rd_ptr_core = gray_to_bin(rd_gray_sync);
    wire [9:0] used        = wr_ptr - rd_ptr_core;
    wire       room4       = used <= 10'd508;
    wire       push        = c_state == C_PUSH;
    wire [9:0] wr_next     = wr_ptr + 10'd1;

    // A request that finds entries of the previous drain still unmoved comes after the usb
    // side gave that drain up (a usb soft reset or its entry time limit). Those entries are
    // removed in the answer cycle, so the new drain starts behind them and never waits.
    wire        answer  = c_state == C_IDLE && go && !go_ack;
    wire        cut     = answer && left != 10'd0;
    wire [9:0]  after   = (clear || dr_count <= left) ? 10'd0 : dr_count - left;
    wire [15:0] give    = (go_max < {6'd0, after}) ? go_max : {6'd0, after};

    assign dr_rd_en     = c_state == C_READ;
    assign dr_rd_index  = 9'd0;
    assign dr_advance   = c_state == C_TAKE || cut;
    assign dr_advance_n = cut ? left : 10'd1;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            c_state <= C_IDLE;
            left    <= 10'd0;
            part    <= 2'd0;
            hold    <= 144'd0;
            go_ack  <= 1'b0;
            go_n    <= 16'd0;
            go_mark <= 10'd0;
            wr_ptr  <= 10'd0;
            wr_gray <= 10'd0;
        end else begin
            go_ack <= 1'b0;

            case (c_state)
                C_IDLE: begin
                    if (answer) begin
                        go_ack  <= 1'b1;
                        go_n    <= give;
                        go_mark <= wr_ptr;
                        left    <= give[9:0];
                    end else if (left != 10'd0 && room4) begin
                        c_state <= C_READ;
                    end
                end

                C_READ: c_state <= C_TAKE;

                C_TAKE: begin
                    hold    <= dr_rd_data;
                    part    <= 2'd0;
                    left    <= left - 10'd1;
                    c_state <= C_PUSH;
                end

                C_PUSH: begin
                    hold    <= {36'd0, hold[143:36]};
                    part    <= part + 2'd1;
                    wr_ptr  <= wr_next;
                    wr_gray <= wr_next ^ (wr_next >> 1);
                    if (part == 2'd3)
                        c_state <= C_IDLE;
                end

                default: c_state <= C_IDLE;
            endcase

            // nothing is left to move once the host has emptied the queue
            if (clear)
                left <= 10'd0;
        end
    end

    // FIFO STORAGE
    wire [35:0] word_out;
    wire        word_read;

    mem_sdp #(
        .ADDR_W (9),
        .DATA_W (36)
    ) u_fifo (
        .wclk  (core_clk),
        .we    (push),
        .waddr (wr_ptr[8:0]),
        .wdata (hold[35:0]),
        .rclk  (usb_clk),
        .re    (word_read),
        .raddr (rd_ptr[8:0]),
        .rdata (word_out)
    );

    // ================================================================
    // USB SIDE
    // ================================================================

    // Flushing steps the read pointer one word per cycle, so its Gray code changes one
    // bit at a time, as every crossing pointer must.
    reg        flushing;
    reg  [9:0] mark;
    reg  [2:0] issued;
    reg  [2:0] received;
    reg        pending;

    wire [9:0] wr_ptr_usb = gray_to_bin(wr_gray_sync);
    wire       avail      = wr_ptr_usb != rd_ptr;
    wire       skip       = flushing && rd_ptr != mark && avail;
    wire [9:0] rd_next    = rd_ptr + 10'd1;

    assign word_read  = ~usb_srst & ~flushing & ~u_flush & avail & ~u_entry_valid & (issued != 3'd4);
    assign u_flushing = flushing | u_flush;

    always @(posedge usb_clk or negedge usb_rst_n) begin
        if (!usb_rst_n) begin
            rd_ptr  <= 10'd0;
            rd_gray <= 10'd0;
        end else if (word_read || (skip && !usb_srst)) begin
            rd_ptr  <= rd_next;
            rd_gray <= rd_next ^ (rd_next >> 1);
        end
    end

    always @(posedge usb_clk or negedge usb_rst_n) begin
        if (!usb_rst_n) begin
            flushing      <= 1'b0;
            mark          <= 10'd0;
            issued        <= 3'd0;
            received      <= 3'd0;
            pending       <= 1'b0;
            u_entry_valid <= 1'b0;
            u_entry       <= 144'd0;
        end else if (usb_srst) begin
            flushing      <= 1'b0;
            issued        <= 3'd0;
            received      <= 3'd0;
            pending       <= 1'b0;
            u_entry_valid <= 1'b0;
        end else if (u_flush) begin
            flushing      <= 1'b1;
            mark          <= u_mark;
            issued        <= 3'd0;
            received      <= 3'd0;
            pending       <= 1'b0;
            u_entry_valid <= 1'b0;
        end else begin
            if (flushing && rd_ptr == mark)
                flushing <= 1'b0;

            pending <= word_read;
            if (word_read)
                issued <= issued + 3'd1;

            if (pending) begin
                u_entry  <= {word_out, u_entry[143:36]};
                received <= received + 3'd1;
                if (received == 3'd3)
                    u_entry_valid <= 1'b1;
            end

            if (u_entry_take && u_entry_valid) begin
                u_entry_valid <= 1'b0;
                issued        <= 3'd0;
                received      <= 3'd0;
            end
        end
    end

endmodule
