// Completion queue shared by both lanes, with overflow accounting and a host drain port.
module cq_queue (
    input              clk,
    input              rst_n,           // power-on only, a core soft reset keeps the queue
    input              clear,           // host command: empty the queue and clear the counts

    // LANE POSTS
    input              p0_valid,
    output             p0_ready,
    input      [143:0] p0_entry,
    input              p1_valid,
    output             p1_ready,
    input      [143:0] p1_entry,

    // HOST DRAIN
    output     [9:0]   dr_count,        // entries held, 0 to 512
    input              dr_rd_en,
    input      [8:0]   dr_rd_index,     // offset from the oldest entry
    output     [143:0] dr_rd_data,      // one cycle after dr_rd_en
    input              dr_advance,
    input      [9:0]   dr_advance_n,    // entries to remove, clipped to dr_count

    // STATUS
    output     [9:0]   head,            // read pointer
    output     [9:0]   tail,            // write pointer
    output reg         overflow,
    output reg [31:0]  lost,
    output             posted           // an entry was written this cycle
);

    // ARBITRATION
    // Round robin between the lanes. A full queue still takes the post and counts it lost.
    reg  last_one;

    wire pick_one = p1_valid && (!p0_valid || !last_one);
    assign p0_ready = p0_valid && !pick_one;
    assign p1_ready = pick_one;

    wire         post  = p0_valid || p1_valid;
    wire [143:0] entry = pick_one ? p1_entry : p0_entry;

    // POINTERS
    reg  [9:0] wr_ptr;
    reg  [9:0] rd_ptr;
    wire [9:0] count = wr_ptr - rd_ptr;
    wire       full  = count == 10'd512;
    wire       write = post && !full;
    wire [9:0] drop  = !dr_advance ? 10'd0 : (dr_advance_n > count) ? count : dr_advance_n;

    assign dr_count = count;
    assign head     = rd_ptr;
    assign tail     = wr_ptr;
    assign posted   = write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr   <= 10'd0;
            rd_ptr   <= 10'd0;
            last_one <= 1'b0;
            overflow <= 1'b0;
            lost     <= 32'd0;
        end else if (clear) begin
            wr_ptr   <= 10'd0;
            rd_ptr   <= 10'd0;
            overflow <= 1'b0;
            lost     <= 32'd0;
        end else begin
            if (post)
                last_one <= pick_one;
            if (write)
                wr_ptr <= wr_ptr + 10'd1;
            rd_ptr <= rd_ptr + drop;
            if (post && full) begin
                overflow <= 1'b1;
                if (lost != 32'hFFFF_FFFF)
                    lost <= lost + 32'd1;
            end
        end
    end

    // STORAGE
    wire [8:0] rd_addr = rd_ptr[8:0] + dr_rd_index;

    mem_sdp #(
        .ADDR_W (9),
        .DATA_W (144)
    ) u_mem (
        .wclk  (clk),
        .we    (write),
        .waddr (wr_ptr[8:0]),
        .wdata (entry),
        .rclk  (clk),
        .re    (dr_rd_en),
        .raddr (rd_addr),
        .rdata (dr_rd_data)
    );

endmodule
