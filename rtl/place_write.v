// Placement write path of one lane: byte alignment, write combining, burst forming and the write tag.
module place_write #(
    parameter MAX_DWORDS = 64       // longest burst, in 8-byte words
) (
    input             clk,
    input             rst_n,
    input             srst,

    // PAYLOAD BEATS
    input             bt_valid,
    output            bt_ready,
    input      [25:0] bt_addr,      // destination byte address of the first byte
    input      [63:0] bt_data,
    input      [3:0]  bt_count,     // 1 to 8 bytes from byte 0
    input             nx_valid,     // the next piece starts in nx_dword
    input      [22:0] nx_dword,

    // FLUSH
    input             fl_req,       // held until fl_ack
    output reg        fl_ack,
    output     [9:0]  fl_wtag,
    input             idle,         // nothing pending upstream, close the open burst

    // STATUS
    output            empty,        // no byte held ahead of a closed burst
    output     [9:0]  wtag,         // bursts closed, modulo 1,024

    // WRITE REQUESTS
    output            wr_valid,
    input             wr_ready,
    output     [23:0] wr_addr,
    output     [31:0] wr_data,
    output     [3:0]  wr_be,
    output            wr_last,
    input      [9:0]  wr_ack
);

    localparam [3:0] DSC_DEPTH = 4'd8;
    localparam [6:0] MAX_RUN   = MAX_DWORDS;

    // ------------------------------------------------------------------
    // TAGS
    // ------------------------------------------------------------------

    reg  [9:0] close_tag;           // bursts closed in this lane
    reg  [9:0] issue_tag;           // bursts whose last beat went to the crossing
    reg        drain_mid;           // a burst is partly issued

    // Keep fewer than 512 bursts between close and acknowledge, so that the 10-bit
    // acknowledge compare in the completions never wraps.
    wire [9:0] unacked = close_tag - wr_ack;
    reg        tag_room;

    assign wtag    = close_tag;
    assign fl_wtag = close_tag;

    // ------------------------------------------------------------------
    // RESIDUAL WORD AND ALIGNER
    // ------------------------------------------------------------------

    reg         res_valid;
    reg  [22:0] res_addr;           // byte address bits 25:3
    reg  [63:0] res_data;
    reg  [7:0]  res_be;

    reg         p_valid;            // word on its way to the burst stage
    reg  [22:0] p_addr;
    reg  [63:0] p_data;
    reg  [7:0]  p_be;
    reg         p_ok;               // the burst stage has room for two more words

    localparam FL_IDLE  = 2'd0;
    localparam FL_RES   = 2'd1;
    localparam FL_CLOSE = 2'd2;

    reg  [1:0]  fl_state;
    reg         fl_by_req;

    wire [22:0]  bt_dword = bt_addr[25:3];
    wire [2:0]   bt_off   = bt_addr[2:0];
    wire         res_far  = res_valid && (res_addr != bt_dword);

    // A piece that starts away from the residual word first pushes the residual out,
    // early when the next piece's address is known before its first beat.
    wire         nx_far   = nx_valid && res_valid && (res_addr != nx_dword);
    wire         res_push = ((bt_valid && res_far) || (!bt_valid && nx_far)) && p_ok &&
                            (fl_state == FL_IDLE);
    assign bt_ready = p_ok && (fl_state == FL_IDLE) && !res_far && !srst;
    wire         bt_take  = bt_valid && bt_ready;

    wire [7:0]   count_mask = (bt_count >= 4'd8) ? 8'hFF : ((8'd1 << bt_count[2:0]) - 8'd1);
    wire [127:0] sh_data    = {64'd0, bt_data} << {bt_off, 3'b000};
    wire [15:0]  sh_be      = {8'd0, count_mask} << bt_off;

    reg  [63:0]  low_data;
    integer      i;
    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            low_data[8*i +: 8] = sh_be[i] ? sh_data[8*i +: 8] :
                                 res_valid ? res_data[8*i +: 8] : 8'd0;
    end

    wire [7:0]   low_be    = (res_valid ? res_be : 8'd0) | sh_be[7:0];
    wire         low_full  = (low_be == 8'hFF) || (sh_be[15:8] != 8'd0);

    wire         fl_res    = (fl_state == FL_RES) && res_valid && p_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_addr  <= 23'd0;
            res_data  <= 64'd0;
            res_be    <= 8'd0;
            p_valid   <= 1'b0;
            p_addr    <= 23'd0;
            p_data    <= 64'd0;
            p_be      <= 8'd0;
        end else if (srst) begin
            res_valid <= 1'b0;
            p_valid   <= 1'b0;
        end else begin
            p_valid <= 1'b0;

            if (bt_take) begin
                if (low_full) begin
                    p_valid   <= 1'b1;
                    p_addr    <= bt_dword;
                    p_data    <= low_data;
                    p_be      <= low_be;
                    res_valid <= sh_be[15:8] != 8'd0;
                    res_addr  <= bt_dword + 23'd1;
                    res_data  <= sh_data[127:64];
                    res_be    <= sh_be[15:8];
                end else begin
                    res_valid <= 1'b1;
                    res_addr  <= bt_dword;
                    res_data  <= low_data;
                    res_be    <= low_be;
                end
            end else if (res_push || fl_res) begin
                p_valid   <= 1'b1;
                p_addr    <= res_addr;
                p_data    <= res_data;
                p_be      <= res_be;
                res_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // BURST STAGE
    // ------------------------------------------------------------------

    reg         ob_open;
    reg  [22:0] ob_start;
    reg         ob_skip_lo;         // the first word of the burst is the upper half
    reg  [22:0] ob_last;
    reg         ob_last_hi;         // the last dword's upper half holds bytes
    reg  [6:0]  ob_dwords;

    reg  [9:0]  buf_wr;             // data buffer pointers, one more bit than the address
    reg  [9:0]  buf_rd;
    wire [9:0]  buf_count = buf_wr - buf_rd;

    reg  [31:0] dsc_mem [0:7];
    reg  [3:0]  dsc_wr;
    reg  [3:0]  dsc_rd;
    wire [3:0]  dsc_count = dsc_wr - dsc_rd;

    wire        row_same = p_addr[22:8] == ob_last[22:8];
    wire        p_cont   = ob_open && (p_addr == ob_last + 23'd1) && row_same && ob_last_hi &&
                           (p_be[3:0] != 4'd0) && (ob_dwords != MAX_RUN);

    wire        fl_close = (fl_state == FL_CLOSE) && !p_valid && ob_open && tag_room &&
                           (dsc_count != DSC_DEPTH);
    wire        p_close  = p_valid && ob_open && !p_cont;
    wire        dsc_push = p_close || fl_close;
    wire [7:0]  ob_words = {ob_dwords, 1'b0} - {7'd0, ob_skip_lo} - {7'd0, !ob_last_hi};

    always @(posedge clk) begin
        if (dsc_push)
            dsc_mem[dsc_wr[2:0]] <= {ob_words, ob_start, ob_skip_lo};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ob_open    <= 1'b0;
            ob_start   <= 23'd0;
            ob_skip_lo <= 1'b0;
            ob_last    <= 23'd0;
            ob_last_hi <= 1'b0;
            ob_dwords  <= 7'd0;
            buf_wr     <= 10'd0;
            dsc_wr     <= 4'd0;
        end else if (srst) begin
            ob_open <= 1'b0;
            buf_wr  <= 10'd0;
            dsc_wr  <= 4'd0;
        end else begin
            if (p_valid) begin
                buf_wr     <= buf_wr + 10'd1;
                ob_last    <= p_addr;
                ob_last_hi <= p_be[7:4] != 4'd0;
                if (p_cont) begin
                    ob_dwords <= ob_dwords + 7'd1;
                end else begin
                    ob_open    <= 1'b1;
                    ob_start   <= p_addr;
                    ob_skip_lo <= p_be[3:0] == 4'd0;
                    ob_dwords  <= 7'd1;
                end
            end else if (fl_close) begin
                ob_open <= 1'b0;
            end
            if (dsc_push)
                dsc_wr <= dsc_wr + 4'd1;
        end
    end

    // Room is judged a cycle ahead with a margin of two words, because a word can be in
    // the stage register and another in the aligner when the figure is registered.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_ok     <= 1'b0;
            tag_room <= 1'b1;
        end else begin
            p_ok     <= !srst && (buf_count < 10'd509) && (dsc_count < DSC_DEPTH - 4'd2) &&
                        (unacked < 10'd500);
            tag_room <= unacked < 10'd500;
        end
    end

    // ------------------------------------------------------------------
    // DATA BUFFER
    // ------------------------------------------------------------------

    wire        buf_re;
    wire [71:0] buf_rdata;

    mem_sdp #(
        .ADDR_W (9),
        .DATA_W (72)
    ) u_buf (
        .wclk  (clk),
        .we    (p_valid),
        .waddr (buf_wr[8:0]),
        .wdata ({p_be, p_data}),
        .rclk  (clk),
        .re    (buf_re),
        .raddr (buf_rd[8:0]),
        .rdata (buf_rdata)
    );

    // ------------------------------------------------------------------
    // DRAIN
    // ------------------------------------------------------------------

    // The word on offer is read straight from the buffer's output register, which holds
    // its value until the next read.
    reg         cur_valid;
    reg         d_active;
    reg  [23:0] d_addr;
    reg  [7:0]  d_left;

    wire [31:0] dsc_head  = dsc_mem[dsc_rd[2:0]];
    wire        dsc_valid = dsc_count != 4'd0;

    assign wr_valid = d_active && cur_valid && !srst;
    assign wr_addr  = d_addr;
    assign wr_data  = d_addr[0] ? buf_rdata[63:32] : buf_rdata[31:0];
    assign wr_be    = d_addr[0] ? buf_rdata[71:68] : buf_rdata[67:64];
    assign wr_last  = d_left == 8'd1;

    wire        beat_go  = wr_valid && wr_ready;
    wire        consumed = beat_go && (d_addr[0] || wr_last);
    wire        buf_have = buf_count != 10'd0;
    assign buf_re = !srst && buf_have && (!cur_valid || consumed);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid <= 1'b0;
            d_active  <= 1'b0;
            d_addr    <= 24'd0;
            d_left    <= 8'd0;
            buf_rd    <= 10'd0;
            dsc_rd    <= 4'd0;
            drain_mid <= 1'b0;
        end else if (srst) begin
            cur_valid <= 1'b0;
            d_active  <= 1'b0;
            buf_rd    <= 10'd0;
            dsc_rd    <= 4'd0;
            drain_mid <= 1'b0;
        end else begin
            if (buf_re) begin
                cur_valid <= 1'b1;
                buf_rd    <= buf_rd + 10'd1;
            end else if (consumed) begin
                cur_valid <= 1'b0;
            end

            if (!d_active) begin
                if (dsc_valid) begin
                    d_active <= 1'b1;
                    d_addr   <= dsc_head[23:0];
                    d_left   <= dsc_head[31:24];
                    dsc_rd   <= dsc_rd + 4'd1;
                end
            end else if (beat_go) begin
                d_addr    <= d_addr + 24'd1;
                d_left    <= d_left - 8'd1;
                drain_mid <= !wr_last;
                if (wr_last)
                    d_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // WRITE TAG
    // ------------------------------------------------------------------

    // A soft reset drops the closed bursts still held here, and the crossing closes a
    // partly issued burst with a masked beat. Both counts then restart from the issued one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_tag <= 10'd0;
            issue_tag <= 10'd0;
        end else if (srst) begin
            close_tag <= issue_tag + {9'd0, drain_mid};
            issue_tag <= issue_tag + {9'd0, drain_mid};
        end else begin
            if (dsc_push)
                close_tag <= close_tag + 10'd1;
            if (beat_go && wr_last)
                issue_tag <= issue_tag + 10'd1;
        end
    end

    // ------------------------------------------------------------------
    // FLUSH
    // ------------------------------------------------------------------

    wire held = res_valid || p_valid || ob_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fl_state  <= FL_IDLE;
            fl_by_req <= 1'b0;
            fl_ack    <= 1'b0;
        end else if (srst) begin
            fl_state  <= FL_IDLE;
            fl_by_req <= 1'b0;
            fl_ack    <= 1'b0;
        end else begin
            fl_ack <= 1'b0;
            case (fl_state)
                // With nothing held, every byte taken is in a closed burst already.
                FL_IDLE: begin
                    if (fl_req && !fl_ack && !held) begin
                        fl_ack    <= 1'b1;
                    end else if (fl_req && !fl_ack) begin
                        fl_state  <= res_valid ? FL_RES : FL_CLOSE;
                        fl_by_req <= 1'b1;
                    end else if (idle && !bt_valid && held) begin
                        fl_state  <= res_valid ? FL_RES : FL_CLOSE;
                        fl_by_req <= 1'b0;
                    end
                end
                FL_RES: begin
                    if (!res_valid || fl_res)
                        fl_state <= FL_CLOSE;
                end
                FL_CLOSE: begin
                    if (!p_valid && (!ob_open || fl_close)) begin
                        fl_ack   <= fl_by_req;
                        fl_state <= FL_IDLE;
                    end
                end
                default: fl_state <= FL_IDLE;
            endcase
        end
    end

    assign empty = !held && (fl_state == FL_IDLE);

endmodule
