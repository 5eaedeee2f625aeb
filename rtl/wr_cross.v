// Placement write crossing of one lane from the core clock into the SDRAM clock, with its write acknowledge.
module wr_cross (
    // CORE DOMAIN
    input         core_clk,
    input         core_rst_n,
    input         core_srst,
    input         wr_valid,
    output        wr_ready,
    input  [23:0] wr_addr,
    input  [31:0] wr_data,
    input  [3:0]  wr_be,
    input         wr_last,
    output [9:0]  wr_tag,       // bursts written, modulo 1,024
    output [9:0]  wr_ack,       // bursts whose last WRITE has been issued

    // SDRAM DOMAIN
    input         sd_clk,
    input         sd_rst_n,
    input         sd_srst,
    output        head_valid,
    output [23:0] head_addr,    // bank and row of the head burst, column of the head beat
    output [31:0] head_data,    // beat taken two cycles before, zero otherwise
    output [3:0]  head_be,
    output [23:0] second_addr,  // column of the beat after the head in bits 8:0
    output [31:0] second_data,  // always zero
    output [3:0]  second_be,    // always zero
    output [3:0]  view_next,    // next cycle: head valid, head last, second valid, second last
    output        next_valid,   // the following burst has crossed whole
    output [23:0] next_addr,    // its bank and row, column zero
    output [1:0]  whole,        // complete bursts not yet issued, at most 2
    input         take          // head beat issued in the previous cycle
);

    localparam ENTRY_W = 10;        // last, column
    localparam LAUNCH  = 3;         // issued count to the launch of its WRITE, in cycles

    function [9:0] gray_to_bin;
        input [9:0] gray;
        integer i;
        begin
            gray_to_bin[9] = gray[9];
            for (i = 8; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
        end
    endfunction

    // CROSSING REGISTERS
    reg  [9:0] write_gray;          // core: beats written
    reg  [9:0] burst_gray;          // core: bursts written
    reg  [9:0] commit_gray;         // sdram: beats issued
    reg  [9:0] ack_gray;            // sdram: bursts issued
    wire [9:0] write_gray_sync;
    wire [9:0] burst_gray_sync;
    wire [9:0] commit_gray_sync;
    wire [9:0] ack_gray_sync;

    genvar g;
    generate
        for (g = 0; g < 10; g = g + 1) begin : g_sync
            sync_bit u_write  (.clk(sd_clk),   .rst_n(sd_rst_n),   .d(write_gray[g]),  .q(write_gray_sync[g]));
            sync_bit u_burst  (.clk(sd_clk),   .rst_n(sd_rst_n),   .d(burst_gray[g]),  .q(burst_gray_sync[g]));
            sync_bit u_commit (.clk(core_clk), .rst_n(core_rst_n), .d(commit_gray[g]), .q(commit_gray_sync[g]));
            sync_bit u_ack    (.clk(core_clk), .rst_n(core_rst_n), .d(ack_gray[g]),    .q(ack_gray_sync[g]));
        end
    endgenerate

    // WRITE SIDE
    // A core soft reset can cut a burst short. The partial burst is then closed with a
    // masked beat, so that the next burst is not merged into it on the SDRAM side.
    reg  [9:0]  write_ptr;
    reg  [9:0]  burst_count;
    reg         open;               // beats of an unfinished burst are in the FIFO
    reg         stale;              // open burst left by a core soft reset, not yet closed
    reg  [23:0] open_addr;

    wire [9:0] commit_ptr_core = gray_to_bin(commit_gray_sync);
    wire       full            = (write_ptr - commit_ptr_core) == 10'd512;
    wire       need_close      = open & (core_srst | stale);
    wire       close           = need_close & ~full;
    wire       accept          = wr_valid & wr_ready;
    wire       push            = accept | close;
    wire       push_last       = close | (accept & wr_last);
    wire [9:0] burst_next      = burst_count + 10'd1;
    wire [9:0] write_next      = write_ptr + 10'd1;

    assign wr_ready = ~full & ~core_srst & ~stale;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_ptr   <= 10'd0;
            write_gray  <= 10'd0;
            burst_count <= 10'd0;
            burst_gray  <= 10'd0;
            open        <= 1'b0;
            stale       <= 1'b0;
            open_addr   <= 24'd0;
        end else begin
            if (push) begin
                write_ptr  <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end
            if (push_last) begin
                burst_count <= burst_next;
                burst_gray  <= burst_next ^ (burst_next >> 1);
            end
            if (push)
                open <= ~push_last;
            if (accept)
                open_addr <= wr_addr;
            stale <= need_close & full;
        end
    end

    wire [ENTRY_W-1:0] entry_in = close ? {1'b1, open_addr[8:0]} : {wr_last, wr_addr[8:0]};
    wire [35:0]        beat_in  = close ? 36'd0 : {wr_be, wr_data};
    wire [14:0]        start_in = close ? open_addr[23:9] : wr_addr[23:9];

    assign wr_tag = burst_count;
    assign wr_ack = gray_to_bin(ack_gray_sync);

    // FIFO MEMORIES
    // Columns and last flags are prefetched into the beat queue, and the bank and row of
    // each burst, written with its last beat, into the burst queue. Data and byte enables
    // are read only when their WRITE has been issued, so they never wait in registers.
    reg  [9:0]         fetch_ptr;
    reg  [9:0]         burst_ptr;   // next burst start to fetch
    wire               fetch, fetch_burst;
    wire [ENTRY_W-1:0] entry_out;
    wire [14:0]        start_out;
    reg  [9:0]         commit_ptr;
    wire [35:0]        beat_out;

    mem_sdp #(
        .ADDR_W (9),
        .DATA_W (ENTRY_W)
    ) u_mem (
        .wclk  (core_clk),
        .we    (push),
        .waddr (write_ptr[8:0]),
        .wdata (entry_in),
        .rclk  (sd_clk),
        .re    (fetch),
        .raddr (fetch_ptr[8:0]),
        .rdata (entry_out)
    );

    mem_sdp #(
        .ADDR_W (9),
        .DATA_W (36)
    ) u_data (
        .wclk  (core_clk),
        .we    (push),
        .waddr (write_ptr[8:0]),
        .wdata (beat_in),
        .rclk  (sd_clk),
        .re    (take),
        .raddr (commit_ptr[8:0]),
        .rdata (beat_out)
    );

    // A FIFO never holds more than 512 bursts, so a start is not overwritten before its
    // burst has been issued
    mem_sdp #(
        .ADDR_W (9),
        .DATA_W (15)
    ) u_start (
        .wclk  (core_clk),
        .we    (push_last),
        .waddr (burst_count[8:0]),
        .wdata (start_in),
        .rclk  (sd_clk),
        .re    (fetch_burst),
        .raddr (burst_ptr[8:0]),
        .rdata (start_out)
    );

    // READ SIDE
    // Beats are fetched as soon as they have crossed, burst starts once the whole burst
    // has crossed, and a burst is offered as a job only when its start is queued. The
    // commit pointer and the issued count move only when a WRITE has been issued and only
    // power-on clears them. A soft reset rewinds both fetch pointers to them. A take that
    // arrives with the soft reset belongs to a WRITE chosen before it, which still reaches
    // the pins, so it counts.
    reg  [9:0] ack_count;           // bursts issued
    reg  [9:0] issue_gray;

    wire       room, burst_room;
    wire       head_last;
    wire [9:0] commit_next = commit_ptr + 10'd1;
    wire [9:0] ack_next    = ack_count + 10'd1;

    // Whether a further beat or burst start has crossed is registered for both outcomes
    // of this cycle's fetch, so that the fetch itself stays one gate deep
    reg        beats_left, bursts_left;
    reg  [9:0] write_seen;          // crossed write pointer, binary
    reg  [9:0] burst_seen;          // crossed count of bursts written, binary
    wire [9:0] fetch_inc  = fetch_ptr + 10'd1;
    wire [9:0] burst_inc  = burst_ptr + 10'd1;

    assign fetch       = ~sd_srst & room & beats_left;
    assign fetch_burst = ~sd_srst & burst_room & bursts_left;

    always @(posedge sd_clk or negedge sd_rst_n) begin
        if (!sd_rst_n) begin
            commit_ptr   <= 10'd0;
            commit_gray  <= 10'd0;
            ack_count    <= 10'd0;
            issue_gray   <= 10'd0;
            fetch_ptr    <= 10'd0;
            burst_ptr    <= 10'd0;
            beats_left   <= 1'b0;
            bursts_left  <= 1'b0;
            write_seen   <= 10'd0;
            burst_seen   <= 10'd0;
        end else begin
            write_seen   <= gray_to_bin(write_gray_sync);
            burst_seen   <= gray_to_bin(burst_gray_sync);
            beats_left   <= ~sd_srst & (fetch ? write_seen != fetch_inc : write_seen != fetch_ptr);
            bursts_left  <= ~sd_srst & (fetch_burst ? burst_seen != burst_inc : burst_seen != burst_ptr);

            if (take) begin
                commit_ptr  <= commit_next;
                commit_gray <= commit_next ^ (commit_next >> 1);
            end
            if (take & head_last) begin
                ack_count  <= ack_next;
                issue_gray <= ack_next ^ (ack_next >> 1);
            end

            if (sd_srst)
                fetch_ptr <= take ? commit_next : commit_ptr;
            else if (fetch)
                fetch_ptr <= fetch_inc;

            if (sd_srst)
                burst_ptr <= (take & head_last) ? ack_next : ack_count;
            else if (fetch_burst)
                burst_ptr <= burst_inc;
        end
    end

    // ACKNOWLEDGE
    // The issued count is published LAUNCH cycles late, at the edge that launches the
    // WRITE from its I/O register, so that a burst counted in wr_ack is in the SDRAM.
    // The stages are plain copies and keep the Gray property.
    reg [10*LAUNCH-11:0] launch_gray;

    always @(posedge sd_clk or negedge sd_rst_n) begin
        if (!sd_rst_n) begin
            launch_gray <= {10*LAUNCH-10{1'b0}};
            ack_gray    <= 10'd0;
        end else begin
            launch_gray <= {launch_gray[10*LAUNCH-21:0], issue_gray};
            ack_gray    <= launch_gray[10*LAUNCH-11 -: 10];
        end
    end

    // BEAT DATA
    // Zero except in the cycle after a read, so that the arbiter can OR its sources
    reg        taken;
    reg [35:0] beat_q;

    always @(posedge sd_clk or negedge sd_rst_n) begin
        if (!sd_rst_n)
            taken <= 1'b0;
        else
            taken <= take;
    end

    always @(posedge sd_clk)
        beat_q <= taken ? beat_out : 36'd0;

    assign head_data   = beat_q[31:0];
    assign head_be     = beat_q[35:32];
    assign second_data = 32'd0;
    assign second_be   = 4'd0;

    // BEAT QUEUE
    wire                 count_one, count_two;
    wire [2*ENTRY_W-1:0] entries;
    wire                 last1 = entries[2*ENTRY_W-1];

    beat_queue #(
        .W     (ENTRY_W),
        .DEPTH (8)
    ) u_queue (
        .clk       (sd_clk),
        .rst_n     (sd_rst_n),
        .clear     (sd_srst),
        .fetch     (fetch),
        .rdata     (entry_out),
        .take      (take),
        .room      (room),
        .one       (count_one),
        .two       (count_two),
        .entries   (entries),
        .one_next  (view_next[0]),
        .two_next  (view_next[2]),
        .last0_next(view_next[1]),
        .last1_next(view_next[3])
    );

    assign head_last = entries[ENTRY_W-1];

    // BURST QUEUE
    wire        burst_one, burst_two;
    wire [29:0] starts;             // bank and row of the head burst and of the next
    wire [3:0]  burst_flags;

    beat_queue #(
        .W     (15),
        .DEPTH (4)
    ) u_bursts (
        .clk       (sd_clk),
        .rst_n     (sd_rst_n),
        .clear     (sd_srst),
        .fetch     (fetch_burst),
        .rdata     (start_out),
        .take      (take & head_last),
        .room      (burst_room),
        .one       (burst_one),
        .two       (burst_two),
        .entries   (starts),
        .one_next  (burst_flags[0]),
        .two_next  (burst_flags[1]),
        .last0_next(burst_flags[2]),
        .last1_next(burst_flags[3])
    );

    assign head_valid  = count_one;
    assign head_addr   = {starts[14:0], entries[8:0]};
    assign second_addr = {starts[14:0], entries[ENTRY_W +: 9]};
    assign next_valid  = burst_two;
    assign next_addr   = {starts[29:15], 9'd0};
    assign whole       = burst_two ? 2'd2 : burst_one ? 2'd1 : 2'd0;

    // Burst starts carry no last flag, and the beat queue's second flag is not needed here
    wire unused_queue = &{1'b0, burst_flags, count_two, last1};

endmodule

// Prefetch queue in front of a memory with one cycle of read latency.
/* verilator lint_off DECLFILENAME */
module beat_queue #(
    parameter W     = 10,
    parameter DEPTH = 8,            // entries, 3 to 8
    parameter LAST  = W - 1         // bit that marks the last beat of a burst
) (
    input              clk,
    input              rst_n,
    input              clear,       // synchronous flush
    input              fetch,       // memory read issued this cycle
    input  [W-1:0]     rdata,       // read data, one cycle after fetch
    input              take,        // head entry consumed
    output             room,        // a read may be issued this cycle
    output             one,         // count is at least one
    output             two,         // count is at least two
    output [2*W-1:0]   entries,     // head entry and the one after it

    // NEXT CYCLE
    output             one_next,
    output             two_next,
    output             last0_next,  // LAST bit of the head entry
    output             last1_next   // LAST bit of the entry after it
);

    // Read data is registered once before it enters the queue, because the block RAM
    // output is slow and the next-cycle flags above are used far away. Both counts are
    // one-hot, because the entry enables, the flags and the fetch depend on take and
    // must stay shallow.
    reg  [W-1:0]   entry [0:DEPTH-1];
    reg  [W-1:0]   staged;
    reg  [DEPTH:0] level;           // entries held
    reg  [DEPTH:0] used;            // entries held and reads on their way
    reg            fetched;         // rdata is valid
    reg            staged_valid;

    wire [DEPTH:0]   level_down = {1'b0, level[DEPTH:1]};
    wire [DEPTH:0]   kept       = take ? level_down : level;
    wire [DEPTH:0]   level_next = staged_valid ? {kept[DEPTH-1:0], 1'b0} : kept;

    // The consumer takes an entry one cycle after it has used it, so a queue that is read
    // every cycle holds one used entry and two more are on their way from the memory.
    wire [DEPTH:0] used_up   = {used[DEPTH-1:0], 1'b0};
    wire [DEPTH:0] used_down = {1'b0, used[DEPTH:1]};

    assign room = ~used[DEPTH];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched      <= 1'b0;
            staged_valid <= 1'b0;
            level        <= {{DEPTH{1'b0}}, 1'b1};
            used         <= {{DEPTH{1'b0}}, 1'b1};
        end else if (clear) begin
            fetched      <= 1'b0;
            staged_valid <= 1'b0;
            level        <= {{DEPTH{1'b0}}, 1'b1};
            used         <= {{DEPTH{1'b0}}, 1'b1};
        end else begin
            fetched      <= fetch;
            staged_valid <= fetched;
            level        <= level_next;
            if (fetch & ~take)
                used <= used_up;
            else if (take & ~fetch)
                used <= used_down;
        end
    end

    integer i;
    always @(posedge clk) begin
        if (fetched)
            staged <= rdata;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (staged_valid && kept[i])
                entry[i] <= staged;
            else if (take && i < DEPTH - 1)
                entry[i] <= entry[(i + 1) % DEPTH];
        end
    end

    assign entries = {entry[1], entry[0]};
    assign one     = ~level[0];
    assign two     = ~level[0] & ~level[1];

    assign one_next   = ~level_next[0];
    assign two_next   = ~level_next[0] & ~level_next[1];
    assign last0_next = (staged_valid & kept[0]) ? staged[LAST] :
                        take ? entry[1][LAST] : entry[0][LAST];
    assign last1_next = (staged_valid & kept[1]) ? staged[LAST] :
                        take ? entry[2][LAST] : entry[1][LAST];

endmodule
/* verilator lint_on DECLFILENAME */
