// FT232H synchronous FIFO engine with the bridge command parser and response builder.
module usb_bridge #(
    parameter TIMEOUT = 65535           // usb cycles a memory chunk or a drain entry may take
) (
    input              clk,             // FT232H CLKOUT
    input              rst_n,
    input              srst,
    input              srst_next,

    // FT232H PINS
    input      [7:0]   usb_d_i,
    output     [7:0]   usb_d_o,
    output             usb_d_oe,
    input              usb_rxf_n,
    input              usb_txe_n,
    output             usb_rd_n,
    output             usb_wr_n,
    output             usb_oe_n,
    output             usb_siwu_n,

    // REGISTER BUS
    output reg         rb_start,
    output             rb_space,
    output             rb_write,
    output     [15:0]  rb_addr,        // the drain's maximum count for the bridge control space
    output     [31:0]  rb_wdata,
    input              rb_done,
    input      [1:0]   rb_status,
    input      [31:0]  rb_rdata,

    // SDRAM HOST PORT
    output reg         host_req,
    output reg         host_write,
    output reg [23:0]  host_addr,
    output reg [7:0]   host_count,      // words minus one
    input              host_ack,
    input              host_busy,       // a request, perhaps withdrawn, still uses the buffers
    output reg         host_wbuf_we,
    output reg [7:0]   host_wbuf_addr,
    output reg [31:0]  host_wbuf_data,
    output     [7:0]   host_rbuf_addr,
    input      [31:0]  host_rbuf_data,

    // COMPLETION DRAIN
    output reg         dr_flush,
    output reg [9:0]   dr_mark,
    input              dr_flushing,
    input              dr_entry_valid,
    input      [143:0] dr_entry,
    output             dr_entry_take,

    // TRACE READOUT
    input              tr_running,
    input      [12:0]  tr_held,
    output             tr_rd_en,
    output     [11:0]  tr_rd_index,
    input      [143:0] tr_rd_data
);

    // ================================================================
    // PIN REGISTERS
    // ================================================================

    // Inputs are taken on the falling edge of CLKOUT. The FT232H changes its outputs
    // from 1 ns after the rising edge, earlier than the clock reaches a rising-edge input
    // register, so the falling edge is the one with margin on both sides.
    (* syn_useioff *) reg [7:0] pin_d_in;
    (* syn_useioff *) reg       pin_rxf_n;
    (* syn_useioff *) reg       pin_txe_n;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_d_in  <= 8'd0;
            pin_rxf_n <= 1'b1;
            pin_txe_n <= 1'b1;
        end else begin
            pin_d_in  <= usb_d_i;
            pin_rxf_n <= usb_rxf_n;
            pin_txe_n <= usb_txe_n;
        end
    end

    (* syn_useioff *) reg [7:0] pin_d_out;
    (* syn_useioff *) reg       pin_rd_n;
    (* syn_useioff *) reg       pin_wr_n;
    (* syn_useioff *) reg       pin_oe_n;
    (* syn_useioff *) reg       pin_siwu_n;
    reg                         pin_drive;

    // Copies of the strobes for the logic, so that the I/O registers drive only their pins
    // Active-high shadows of the strobe pins: a plain copy would be merged with the
    // pin register, which then could not be packed into its I/O cell.
    reg rd_on, wr_on, oe_on;

    assign usb_d_o    = pin_d_out;
    assign usb_d_oe   = pin_drive;
    assign usb_rd_n   = pin_rd_n;
    assign usb_wr_n   = pin_wr_n;
    assign usb_oe_n   = pin_oe_n;
    assign usb_siwu_n = pin_siwu_n;

    // ================================================================
    // BYTE QUEUES
    // ================================================================

    // Receive: a byte read in a cycle lands one edge later, and RD# decided on this edge
    // reads one more, so RD# is only asserted while two places stay free.
    reg  [7:0] rx_byte [0:3];
    reg  [1:0] rx_rd, rx_wr;
    reg  [2:0] rx_count;
    reg  [7:0] tx_byte [0:3];
    reg  [1:0] tx_rd, tx_wr;
    reg  [2:0] tx_count;

    wire       got      = rd_on & ~pin_rxf_n & oe_on;
    wire       sent     = wr_on & ~pin_txe_n;
    wire       rx_valid = rx_count != 3'd0;
    wire [7:0] rx_head  = rx_byte[rx_rd];
    reg        rx_pop;
    reg        tx_push;
    reg  [7:0] tx_in;
    wire       tx_room  = tx_count != 3'd4;
    wire       tx_pop;

    wire [2:0] rx_next  = rx_count + {2'd0, got} - {2'd0, rx_pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_rd    <= 2'd0;
            rx_wr    <= 2'd0;
            rx_count <= 3'd0;
            tx_rd    <= 2'd0;
            tx_wr    <= 2'd0;
            tx_count <= 3'd0;
        end else if (srst) begin
            rx_rd    <= 2'd0;
            rx_wr    <= 2'd0;
            rx_count <= 3'd0;
            tx_rd    <= 2'd0;
            tx_wr    <= 2'd0;
            tx_count <= 3'd0;
        end else begin
            if (got) begin
                rx_byte[rx_wr] <= pin_d_in;
                rx_wr          <= rx_wr + 2'd1;
            end
            if (rx_pop)
                rx_rd <= rx_rd + 2'd1;
            rx_count <= rx_next;

            if (tx_push) begin
                tx_byte[tx_wr] <= tx_in;
                tx_wr          <= tx_wr + 2'd1;
            end
            if (tx_pop)
                tx_rd <= tx_rd + 2'd1;
            tx_count <= tx_count + {2'd0, tx_push} - {2'd0, tx_pop};
        end
    end

    // ================================================================
    // BUS DIRECTION
    // ================================================================

    localparam [2:0] M_IDLE   = 3'd0;
    localparam [2:0] M_WRITE  = 3'd1;
    localparam [2:0] M_TURN_R = 3'd2;     // bus released, OE# next
    localparam [2:0] M_OPEN   = 3'd3;     // OE# low, RD# from the next cycle
    localparam [2:0] M_READ   = 3'd4;

    reg  [2:0] mode;
    reg        unflushed;               // bytes written since the last SIWU# strobe
    wire       engine_idle;

    wire pin_free  = ~wr_on | sent;     // the output register can take a byte
    wire tx_any    = tx_count != 3'd0;
    wire want_read = ~pin_rxf_n & ~tx_any & pin_free;

    assign tx_pop = (mode == M_WRITE) & pin_free & tx_any;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode       <= M_IDLE;
            pin_d_out  <= 8'd0;
            pin_drive  <= 1'b0;
            pin_rd_n <= 1'b1;
            rd_on   <= 1'b0;
            pin_wr_n <= 1'b1;
            wr_on   <= 1'b0;
            pin_oe_n <= 1'b1;
            oe_on   <= 1'b0;
            pin_siwu_n <= 1'b1;
            unflushed  <= 1'b0;
        end else if (srst || srst_next) begin
            // Pins idle from the edge at which srst rises, so that no strobe is low in
            // the first cycle of the reset and no byte moves while it lasts.
            mode       <= M_IDLE;
            pin_drive  <= 1'b0;
            pin_rd_n <= 1'b1;
            rd_on   <= 1'b0;
            pin_wr_n <= 1'b1;
            wr_on   <= 1'b0;
            pin_oe_n <= 1'b1;
            oe_on   <= 1'b0;
            pin_siwu_n <= 1'b1;
            unflushed  <= 1'b0;
        end else begin
            pin_siwu_n <= 1'b1;
            if (sent)
                unflushed <= 1'b1;

            case (mode)
                M_IDLE: begin
                    if (tx_any) begin
                        mode      <= M_WRITE;
                        pin_drive <= 1'b1;
                    end else if (!pin_rxf_n) begin
                        mode     <= M_OPEN;
                        pin_oe_n <= 1'b0;
                        oe_on   <= 1'b1;
                    end else if (unflushed && engine_idle) begin
                        pin_siwu_n <= 1'b0;
                        unflushed  <= 1'b0;
                    end
                end

                M_WRITE: begin
                    if (tx_pop) begin
                        pin_d_out <= tx_byte[tx_rd];
                        pin_wr_n <= 1'b0;
                        wr_on   <= 1'b1;
                    end else if (pin_free) begin
                        pin_wr_n <= 1'b1;
                        wr_on   <= 1'b0;
                        if (!tx_any) begin
                            mode      <= want_read ? M_TURN_R : M_IDLE;
                            pin_drive <= 1'b0;
                        end
                    end
                end

                M_TURN_R: begin
                    mode     <= M_OPEN;
                    pin_oe_n <= 1'b0;
                    oe_on   <= 1'b1;
                end

                M_OPEN: begin
                    if (tx_any || pin_rxf_n) begin
                        mode     <= M_IDLE;
                        pin_oe_n <= 1'b1;
                        oe_on   <= 1'b0;
                    end else begin
                        mode     <= M_READ;
                        pin_rd_n <= ~(rx_next <= 3'd2);
                        rd_on   <= (rx_next <= 3'd2);
                    end
                end

                // Leaving read mode: the byte of a strobe in the last cycle is still taken
                M_READ: begin
                    if (tx_any || (pin_rxf_n && ~rd_on)) begin
                        mode     <= M_IDLE;
                        pin_rd_n <= 1'b1;
                        rd_on   <= 1'b0;
                        pin_oe_n <= 1'b1;
                        oe_on   <= 1'b0;
                    end else begin
                        pin_rd_n <= ~(~pin_rxf_n & (rx_next <= 3'd2));
                        rd_on   <= ~pin_rxf_n & (rx_next <= 3'd2);
                    end
                end

                default: mode <= M_IDLE;
            endcase
        end
    end

    // ================================================================
    // COMMAND ENGINE
    // ================================================================

    localparam [4:0] E_OP       = 5'd0;
    localparam [4:0] E_ARG      = 5'd1;
    localparam [4:0] E_EXEC     = 5'd2;
    localparam [4:0] E_SEND     = 5'd3;
    localparam [4:0] E_REG      = 5'd4;
    localparam [4:0] E_MW_DATA  = 5'd5;
    localparam [4:0] E_MEM_REQ  = 5'd6;
    localparam [4:0] E_MEM_WAIT = 5'd7;
    localparam [4:0] E_MW_NEXT  = 5'd8;
    localparam [4:0] E_MR_HEAD  = 5'd9;
    localparam [4:0] E_MR_FETCH = 5'd10;
    localparam [4:0] E_MR_LATCH = 5'd11;
    localparam [4:0] E_MR_NEXT  = 5'd12;
    localparam [4:0] E_DR_WAIT  = 5'd13;
    localparam [4:0] E_DR_NEXT  = 5'd14;
    localparam [4:0] E_TR_FETCH = 5'd15;
    localparam [4:0] E_TR_LATCH = 5'd16;
    localparam [4:0] E_TR_NEXT  = 5'd17;
    localparam [4:0] E_RR_DATA  = 5'd18;

    localparam [7:0] OP_REG_WRITE = 8'h01;
    localparam [7:0] OP_REG_READ  = 8'h02;
    localparam [7:0] OP_MEM_WRITE = 8'h03;
    localparam [7:0] OP_MEM_READ  = 8'h04;
    localparam [7:0] OP_DRAIN     = 8'h05;
    localparam [7:0] OP_TRACE     = 8'h06;

    reg  [4:0]   state;
    reg  [4:0]   ret;                   // state after E_SEND
    reg  [7:0]   opcode;
    reg  [47:0]  args;
    reg  [2:0]   arg_count;
    reg  [2:0]   arg_need;
    reg  [23:0]  out;                   // header bytes to send, least significant first
    reg  [4:0]   out_left;
    reg  [1:0]   out_src;               // where the bytes come from
    reg  [4:0]   out_pos;               // next byte of a word, entry or record
    reg          taking;                // a drain entry is being sent
    reg  [1:0]   status;
    reg  [15:0]  timer;

    // memory commands
    reg  [23:0]  mem_addr;              // first word of the next chunk
    reg  [16:0]  words_left;            // words of the command not yet moved
    reg  [8:0]   chunk;                 // words in the current chunk
    reg  [7:0]   word_index;
    reg  [1:0]   byte_index;
    reg  [23:0]  word_acc;
    reg          mem_ok;                // no error so far, SDRAM accesses go ahead
    reg          first_chunk;

    // drain and trace
    reg  [15:0]  items_left;
    reg  [11:0]  record;

    wire         expired    = timer == TIMEOUT[15:0];
    wire [16:0]  mem_count  = (args[39:24] == 16'd0) ? 17'd1024 : {1'b0, args[39:24]};
    wire [24:0]  mem_end    = {1'b0, args[23:0]} + {8'd0, mem_count};
    wire         mem_bad    = (mem_count > 17'd1024) || (mem_end > 25'h100_0000);
    wire [8:0]   next_chunk = (words_left > 17'd256) ? 9'd256 : words_left[8:0];
    wire [15:0]  tr_first   = args[15:0];
    wire [15:0]  tr_count   = args[31:16];
    wire [16:0]  tr_end     = {1'b0, tr_first} + {1'b0, tr_count};
    wire         tr_bad     = (tr_count == 16'd0) || (tr_count > 16'd1024) || (tr_end > {4'd0, tr_held});

    assign engine_idle    = state == E_OP && !rx_valid;
    assign rb_space       = opcode == OP_DRAIN;
    assign rb_write       = opcode == OP_REG_WRITE;
    assign rb_addr        = args[15:0];
    assign rb_wdata       = args[47:16];
    assign host_rbuf_addr = word_index;
    assign dr_entry_take  = state == E_DR_NEXT && taking;
    assign tr_rd_en       = state == E_TR_FETCH;
    assign tr_rd_index    = record;

    // BYTE SOURCES
    // Words, entries and records are sent from where they are held: the register crossing
    // keeps its read data until the next access, the read buffer keeps its word while its
    // address stands, the drain keeps its entry until it is taken, and the trace buffer
    // keeps its registered output until the next read. That output comes two cycles after
    // the read, at the first byte of E_SEND.
    localparam [1:0] SRC_OUT    = 2'd0;
    localparam [1:0] SRC_WORD   = 2'd1;
    localparam [1:0] SRC_ENTRY  = 2'd2;
    localparam [1:0] SRC_RECORD = 2'd3;

    wire [143:0] big       = (out_src == SRC_ENTRY) ? dr_entry : tr_rd_data;
    wire [7:0]   big_byte  = big[out_pos * 8 +: 8];
    wire [31:0]  word      = (opcode == OP_REG_READ) ? rb_rdata : host_rbuf_data;
    wire [7:0]   word_byte = word[out_pos[1:0] * 8 +: 8];

    always @(*) begin
        rx_pop  = 1'b0;
        tx_push = 1'b0;
        case (out_src)
            SRC_OUT:  tx_in = out[7:0];
            SRC_WORD: tx_in = word_byte;
            default:  tx_in = big_byte;
        endcase
        case (state)
            E_OP:      rx_pop = rx_valid;
            E_ARG:     rx_pop = rx_valid;
            E_MW_DATA: rx_pop = rx_valid && words_left != 17'd0 && chunk != 9'd256 && !host_busy;
            E_SEND:    tx_push = tx_room && out_left != 5'd0;
            default:   ;
        endcase
    end

    integer b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= E_OP;
            ret            <= E_OP;
            opcode         <= 8'd0;
            args           <= 48'd0;
            arg_count      <= 3'd0;
            arg_need       <= 3'd0;
            out            <= 24'd0;
            out_src        <= SRC_OUT;
            out_pos        <= 5'd0;
            taking         <= 1'b0;
            out_left       <= 5'd0;
            status         <= 2'd0;
            timer          <= 16'd0;
            mem_addr       <= 24'd0;
            words_left     <= 17'd0;
            chunk          <= 9'd0;
            word_index     <= 8'd0;
            byte_index     <= 2'd0;
            word_acc       <= 24'd0;
            mem_ok         <= 1'b0;
            first_chunk    <= 1'b0;
            items_left     <= 16'd0;
            record         <= 12'd0;
            rb_start       <= 1'b0;
            host_req       <= 1'b0;
            host_write     <= 1'b0;
            host_addr      <= 24'd0;
            host_count     <= 8'd0;
            host_wbuf_we   <= 1'b0;
            host_wbuf_addr <= 8'd0;
            host_wbuf_data <= 32'd0;
            dr_flush       <= 1'b0;
            dr_mark        <= 10'd0;
        end else if (srst) begin
            // header states send from out and leave the byte source alone
            state        <= E_OP;
            ret          <= E_OP;
            out          <= 24'd0;
            out_left     <= 5'd0;
            out_src      <= SRC_OUT;
            out_pos      <= 5'd0;
            taking       <= 1'b0;
            rb_start     <= 1'b0;
            host_req     <= 1'b0;
            host_wbuf_we <= 1'b0;
            dr_flush     <= 1'b0;
        end else begin
            rb_start     <= 1'b0;
            host_wbuf_we <= 1'b0;
            dr_flush     <= 1'b0;

            if (tx_push) begin
                out      <= {8'd0, out[23:8]};
                out_left <= out_left - 5'd1;
                out_pos  <= out_pos + 5'd1;
            end

            case (state)
                // OPCODE
                E_OP: begin
                    if (rx_valid) begin
                        opcode    <= rx_head;
                        arg_count <= 3'd0;
                        case (rx_head)
                            8'h00:        ;
                            OP_REG_WRITE: begin arg_need <= 3'd6; state <= E_ARG; end
                            OP_REG_READ:  begin arg_need <= 3'd2; state <= E_ARG; end
                            OP_MEM_WRITE: begin arg_need <= 3'd5; state <= E_ARG; end
                            OP_MEM_READ:  begin arg_need <= 3'd5; state <= E_ARG; end
                            OP_DRAIN:     begin arg_need <= 3'd2; state <= E_ARG; end
                            OP_TRACE:     begin arg_need <= 3'd4; state <= E_ARG; end
                            default: begin
                                out      <= {8'd0, 8'h04, 8'hFF};
                                out_left <= 5'd2;
                                ret      <= E_OP;
                                state    <= E_SEND;
                            end
                        endcase
                    end
                end

                E_ARG: begin
                    if (rx_valid) begin
                        for (b = 0; b < 6; b = b + 1)
                            if (arg_count == b[2:0])
                                args[b * 8 +: 8] <= rx_head;
                        arg_count <= arg_count + 3'd1;
                        if (arg_count + 3'd1 == arg_need)
                            state <= E_EXEC;
                    end
                end

                E_EXEC: begin
                    timer <= 16'd0;
                    case (opcode)
                        OP_REG_WRITE, OP_REG_READ, OP_DRAIN: begin
                            rb_start <= 1'b1;
                            state    <= E_REG;
                        end

                        OP_MEM_WRITE, OP_MEM_READ: begin
                            mem_addr    <= args[23:0];
                            words_left  <= mem_count;
                            mem_ok      <= !mem_bad;
                            status      <= mem_bad ? 2'd1 : 2'd0;
                            chunk       <= 9'd0;
                            byte_index  <= 2'd0;
                            first_chunk <= 1'b1;
                            if (opcode == OP_MEM_WRITE) begin
                                state <= E_MW_DATA;
                            end else if (mem_bad) begin
                                out      <= {8'd0, 8'h01, 8'h84};
                                out_left <= 5'd2;
                                ret      <= E_OP;
                                state    <= E_SEND;
                            end else begin
                                state <= E_MEM_REQ;
                            end
                        end

                        default: begin
                            // trace read: capture running, then range
                            record     <= tr_first[11:0];
                            items_left <= tr_count;
                            out        <= {8'd0, 6'd0, tr_running ? 2'd3 : (tr_bad ? 2'd1 : 2'd0), 8'h86};
                            out_left   <= 5'd2;
                            ret        <= (tr_running || tr_bad) ? E_OP : E_TR_FETCH;
                            state      <= E_SEND;
                        end
                    endcase
                end

                E_SEND: begin
                    if (out_left == 5'd0 || (out_left == 5'd1 && tx_push)) begin
                        state   <= ret;
                        out_src <= SRC_OUT;
                    end
                end

                // REGISTER BUS AND DRAIN START
                E_REG: begin
                    if (rb_done) begin
                        if (opcode == OP_DRAIN) begin
                            items_left <= (rb_status == 2'd0) ? rb_rdata[15:0] : 16'd0;
                            dr_flush   <= rb_status == 2'd0;
                            dr_mark    <= rb_rdata[25:16];
                            out        <= {(rb_status == 2'd0) ? rb_rdata[15:0] : 16'd0, 8'h85};
                            out_left   <= 5'd3;
                            ret        <= E_DR_WAIT;
                            timer      <= 16'd0;
                        end else if (opcode == OP_REG_READ) begin
                            out      <= {8'd0, 6'd0, rb_status, 8'h82};
                            out_left <= 5'd2;
                            ret      <= E_RR_DATA;
                        end else begin
                            out      <= {8'd0, 6'd0, rb_status, 8'h81};
                            out_left <= 5'd2;
                            ret      <= E_OP;
                        end
                        state <= E_SEND;
                    end
                end

                E_RR_DATA: begin
                    out_src  <= SRC_WORD;
                    out_pos  <= 5'd0;
                    out_left <= 5'd4;
                    ret      <= E_OP;
                    state    <= E_SEND;
                end

                // MEMORY WRITE DATA
                E_MW_DATA: begin
                    if (rx_pop) begin
                        byte_index <= byte_index + 2'd1;
                        word_acc   <= {rx_head, word_acc[23:8]};
                        if (byte_index == 2'd3) begin
                            host_wbuf_we   <= mem_ok;
                            host_wbuf_addr <= chunk[7:0];
                            host_wbuf_data <= {rx_head, word_acc};
                            chunk          <= chunk + 9'd1;
                            words_left     <= words_left - 17'd1;
                        end
                    end else if (chunk != 9'd0 && (chunk == 9'd256 || words_left == 17'd0)) begin
                        // a full chunk, or the last one
                        if (mem_ok) begin
                            timer <= 16'd0;
                            state <= E_MEM_REQ;
                        end else begin
                            chunk <= 9'd0;
                        end
                    end else if (words_left == 17'd0) begin
                        out      <= {8'd0, 6'd0, status, 8'h83};
                        out_left <= 5'd2;
                        ret      <= E_OP;
                        state    <= E_SEND;
                    end
                end

                // SDRAM REQUEST, BOTH DIRECTIONS
                E_MEM_REQ: begin
                    timer <= expired ? timer : timer + 16'd1;
                    if (!host_ack && !host_busy) begin
                        host_req   <= 1'b1;
                        host_write <= opcode == OP_MEM_WRITE;
                        host_addr  <= mem_addr;
                        if (opcode == OP_MEM_WRITE) begin
                            host_count <= chunk[7:0] - 8'd1;
                        end else begin
                            host_count <= next_chunk[7:0] - 8'd1;
                            chunk      <= next_chunk;
                        end
                        timer <= 16'd0;
                        state <= E_MEM_WAIT;
                    end else if (expired) begin
                        mem_ok <= 1'b0;
                        status <= 2'd2;
                        state  <= (opcode == OP_MEM_WRITE) ? E_MW_NEXT : E_MR_HEAD;
                        if (opcode == OP_MEM_READ)
                            chunk <= next_chunk;
                    end
                end

                E_MEM_WAIT: begin
                    timer <= expired ? timer : timer + 16'd1;
                    if (host_ack || expired) begin
                        host_req <= 1'b0;
                        if (!host_ack) begin
                            mem_ok <= 1'b0;
                            status <= 2'd2;
                        end
                        state <= (opcode == OP_MEM_WRITE) ? E_MW_NEXT : E_MR_HEAD;
                    end
                end

                E_MW_NEXT: begin
                    mem_addr <= mem_addr + {15'd0, chunk};
                    chunk    <= 9'd0;
                    state    <= E_MW_DATA;
                end

                // MEMORY READ DATA
                // A chunk that fails after the header has gone out is sent as zeros, and
                // the header carries the status of the first chunk only.
                E_MR_HEAD: begin
                    word_index <= 8'd0;
                    if (first_chunk) begin
                        first_chunk <= 1'b0;
                        out         <= {8'd0, 6'd0, status, 8'h84};
                        out_left    <= 5'd2;
                        ret         <= (status == 2'd0) ? E_MR_FETCH : E_OP;
                        state       <= E_SEND;
                    end else begin
                        state <= E_MR_FETCH;
                    end
                end

                E_MR_FETCH: state <= E_MR_LATCH;

                E_MR_LATCH: begin
                    out      <= 24'd0;
                    out_src  <= mem_ok ? SRC_WORD : SRC_OUT;
                    out_pos  <= 5'd0;
                    out_left <= 5'd4;
                    ret      <= E_MR_NEXT;
                    state    <= E_SEND;
                end

                E_MR_NEXT: begin
                    word_index <= word_index + 8'd1;
                    words_left <= words_left - 17'd1;
                    if ({1'b0, word_index} + 9'd1 != chunk) begin
                        state <= E_MR_FETCH;
                    end else if (words_left == 17'd1) begin
                        state <= E_OP;
                    end else begin
                        mem_addr <= mem_addr + {15'd0, chunk};
                        timer    <= 16'd0;
                        state    <= mem_ok ? E_MEM_REQ : E_MR_HEAD;
                        if (!mem_ok)
                            chunk <= (words_left - 17'd1 > 17'd256) ? 9'd256 : words_left[8:0] - 9'd1;
                    end
                end

                // COMPLETION ENTRIES
                // Once an entry has not come within the time limit, it and the rest of
                // the announced entries are sent as zeros without waiting again.
                E_DR_WAIT: begin
                    timer <= expired ? timer : timer + 16'd1;
                    if (items_left == 16'd0) begin
                        state <= E_OP;
                    end else if (dr_entry_valid && !dr_flushing) begin
                        out_src  <= SRC_ENTRY;
                        out_pos  <= 5'd0;
                        taking   <= 1'b1;
                        out_left <= 5'd18;
                        ret      <= E_DR_NEXT;
                        state    <= E_SEND;
                    end else if (expired) begin
                        out      <= 24'd0;
                        out_src  <= SRC_OUT;
                        taking   <= 1'b0;
                        out_left <= 5'd18;
                        ret      <= E_DR_NEXT;
                        state    <= E_SEND;
                    end
                end

                E_DR_NEXT: begin
                    taking     <= 1'b0;
                    items_left <= items_left - 16'd1;
                    timer      <= expired ? timer : 16'd0;
                    state      <= E_DR_WAIT;
                end

                // TRACE RECORDS
                E_TR_FETCH: state <= E_TR_LATCH;

                E_TR_LATCH: begin
                    out_src  <= SRC_RECORD;
                    out_pos  <= 5'd0;
                    out_left <= 5'd18;
                    ret      <= E_TR_NEXT;
                    state    <= E_SEND;
                end

                E_TR_NEXT: begin
                    record     <= record + 12'd1;
                    items_left <= items_left - 16'd1;
                    state      <= (items_left == 16'd1) ? E_OP : E_TR_FETCH;
                end

                default: state <= E_OP;
            endcase
        end
    end

endmodule
