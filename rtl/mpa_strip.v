// Marker strip and event sequencer of the MPA unit.
module mpa_strip (
    input              clk,
    input              rst_n,
    input              srst,

    output             adv,

    input              pass_start,
    input      [31:0]  pass_crc,       // R of the pass's first FPDU when it feeds no beat
    input              crc_en,

    // word record from the framer
    input              f_valid,
    input      [63:0]  f_data,
    input      [2:0]   f_pay_first,
    input      [3:0]   f_pay_count,
    input              f_piece,
    input      [15:0]  f_piece_pos,
    input      [11:0]  f_piece_room,
    input              f_end,
    input      [31:0]  f_end_seq,
    input      [31:0]  f_check,
    input              f_pop,
    input              f_part,
    input      [16:0]  f_part_len,
    /* verilator lint_off UNUSEDSIGNAL */ // ULPDU_Length, versions and reserved bits are not event fields
    input      [159:0] f_hdr,
    /* verilator lint_on UNUSEDSIGNAL */
    input              f_tagged,
    input      [15:0]  f_pay_end,
    input      [31:0]  f_fpdu_seq,

    // CRC register
    input              s_push,
    input      [31:0]  s_crc,

    // events
    output             ev_valid,
    input              ev_ready,
    output             ev_beat,
    output     [1:0]   ev_kind,
    output     [3:0]   ev_opcode,
    output     [31:0]  ev_stag,
    output     [63:0]  ev_wide,        // TO, {MSN, QN} or beat data
    output     [31:0]  ev_mo,
    output     [15:0]  ev_len,
    output             ev_last,
    output     [31:0]  ev_end_seq,
    output     [31:0]  ev_fpdu_seq,
    output             ev_crc_ok,
    output             ev_crc_pend,
    output     [3:0]   ev_count,
    output             ev_beat_last,

    // order results
    output reg [7:0]   fpdus,
    output reg         frag_done,
    output reg [31:0]  frag_crc,
    output reg [16:0]  frag_len,
    output             busy
);

    // ------------------------------------------------------------------
    // HEADER FIELDS
    // ------------------------------------------------------------------

    function [31:0] be32;
        input [31:0] bytes;
        be32 = {bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24]};
    endfunction

    wire [31:0] hdr_stag   = be32(f_hdr[63:32]);
    wire [63:0] hdr_to     = {be32(f_hdr[95:64]), be32(f_hdr[127:96])};
    wire [31:0] hdr_qn     = be32(f_hdr[95:64]);
    wire [31:0] hdr_msn    = be32(f_hdr[127:96]);
    wire [31:0] hdr_mo     = be32(f_hdr[159:128]);
    wire [3:0]  hdr_opcode = f_hdr[27:24];
    wire        hdr_last   = f_hdr[22];
    wire [15:0] hdr_bytes  = f_tagged ? 16'd16 : 16'd20;

    // ------------------------------------------------------------------
    // STAGE E1: piece length, offsets and the byte packer
    // ------------------------------------------------------------------

    wire [15:0] fpdu_room  = f_pay_end - f_piece_pos;
    wire [15:0] piece_len  = (fpdu_room < {4'd0, f_piece_room}) ? fpdu_room : {4'd0, f_piece_room};
    wire [15:0] piece_off  = f_piece_pos - hdr_bytes;
    wire [63:0] piece_to   = hdr_to + {48'd0, piece_off};
    wire [31:0] piece_mo   = hdr_mo + {16'd0, piece_off};

    reg  [63:0] acc;
    reg  [2:0]  fill;
    reg  [15:0] left;

    wire [2:0]  fill_0  = f_piece ? 3'd0 : fill;
    wire [15:0] left_0  = f_piece ? piece_len : left;
    wire [2:0]  rot     = fill_0 - f_pay_first;
    wire [4:0]  sum     = {2'd0, fill_0} + {1'b0, f_pay_count};
    wire        moving  = (f_pay_count != 4'd0);
    wire        closing = moving && (left_0 == {12'd0, f_pay_count});

    reg [63:0] rotated;
    reg [63:0] merged;
    integer p;
    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            case (rot)
                3'd0:    rotated[8*p +: 8] = f_data[8*((p + 8) % 8) +: 8];
                3'd1:    rotated[8*p +: 8] = f_data[8*((p + 7) % 8) +: 8];
                3'd2:    rotated[8*p +: 8] = f_data[8*((p + 6) % 8) +: 8];
                3'd3:    rotated[8*p +: 8] = f_data[8*((p + 5) % 8) +: 8];
                3'd4:    rotated[8*p +: 8] = f_data[8*((p + 4) % 8) +: 8];
                3'd5:    rotated[8*p +: 8] = f_data[8*((p + 3) % 8) +: 8];
                3'd6:    rotated[8*p +: 8] = f_data[8*((p + 2) % 8) +: 8];
                default: rotated[8*p +: 8] = f_data[8*((p + 1) % 8) +: 8];
            endcase
            merged[8*p +: 8] = (p < fill_0) ? acc[8*p +: 8] : rotated[8*p +: 8];
        end
    end

    wire        full     = (sum >= 5'd8);
    wire        b1_take  = moving && (full || closing);
    wire [3:0]  b1_count = full ? 4'd8 : sum[3:0];
    wire        b1_last  = closing && (sum <= 5'd8);
    wire        b2_take  = closing && (sum > 5'd8);
    wire [3:0]  b2_count = sum[3:0] - 4'd8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc  <= 64'd0;
            fill <= 3'd0;
            left <= 16'd0;
        end else if (srst || pass_start) begin
            fill <= 3'd0;
            left <= 16'd0;
        end else if (adv && f_valid && moving) begin
            left <= left_0 - {12'd0, f_pay_count};
            if (closing) begin
                fill <= 3'd0;
            end else if (full) begin
                acc  <= rotated;
                fill <= sum[2:0];
            end else begin
                acc  <= merged;
                fill <= sum[2:0];
            end
        end
    end

    // E1 to E2 record
    reg        e_valid;
    reg [3:0]  e_pend;        // end, second beat, first beat, piece header
    reg        e_tagged;
    reg [3:0]  e_opcode;
    reg        e_last;
    reg [31:0] e_stag;
    reg [63:0] e_wide_piece;
    reg [63:0] e_wide_end;
    reg [31:0] e_mo_piece;
    reg [31:0] e_mo_end;
    reg [15:0] e_len;
    reg [15:0] e_pay_len;
    reg [31:0] e_end_seq;
    reg [31:0] e_fpdu_seq;
    reg [31:0] e_check;
    reg        e_pop;
    reg        e_part;
    reg [16:0] e_part_len;
    reg [63:0] e_b1_data;
    reg [3:0]  e_b1_count;
    reg        e_b1_last;
    reg [63:0] e_b2_data;
    reg [3:0]  e_b2_count;

    // ------------------------------------------------------------------
    // CRC RESULT QUEUE
    // ------------------------------------------------------------------

    // The CRC unit never stalls, so the register is taken exactly two cycles
    // after the beat that precedes a CRC field and queued until its end event.
    reg        push_1, push_2;
    reg [31:0] r_queue [0:3];
    reg [1:0]  r_head, r_tail;
    reg [2:0]  r_count;

    wire       r_empty = (r_count == 3'd0);
    wire [31:0] r_value = r_empty ? s_crc : r_queue[r_head];

    // ------------------------------------------------------------------
    // STAGE E2: one entry a cycle into the output buffer
    // ------------------------------------------------------------------

    reg  [2:0] o_count;
    wire       e_single = (e_pend == 4'b0000) || (e_pend == 4'b0001) || (e_pend == 4'b0010) ||
                          (e_pend == 4'b0100) || (e_pend == 4'b1000);
    assign adv = (o_count <= 3'd2) && (!e_valid || e_single);

    wire       o_space = (o_count != 3'd4);
    wire       emit    = e_valid && (e_pend != 4'b0000) && o_space;
    wire [3:0] pick    = e_pend[0] ? 4'b0001 : e_pend[1] ? 4'b0010 : e_pend[2] ? 4'b0100 : 4'b1000;
    wire       pop     = emit && pick[3] && e_pop;

    wire [31:0] r_used   = e_pop ? r_value : pass_crc;
    wire [31:0] verdict  = r_used ^ e_check;
    wire        crc_good = !crc_en || (!e_part && verdict == 32'd0);

    // output entry
    reg         n_beat;
    reg [1:0]   n_kind;
    reg [63:0]  n_wide;
    reg [31:0]  n_mo;
    reg [15:0]  n_len;
    reg [31:0]  n_end_seq;
    reg         n_crc_ok;
    reg         n_crc_pend;
    reg [3:0]   n_count;
    reg         n_beat_last;

    always @(*) begin
        n_beat      = 1'b0;
        n_kind      = e_tagged ? 2'd0 : 2'd1;
        n_wide      = e_wide_piece;
        n_mo        = e_mo_piece;
        n_len       = e_len;
        n_end_seq   = 32'd0;
        n_crc_ok    = 1'b0;
        n_crc_pend  = 1'b0;
        n_count     = 4'd0;
        n_beat_last = 1'b0;
        if (pick[1] || pick[2]) begin
            n_beat      = 1'b1;
            n_wide      = pick[1] ? e_b1_data : e_b2_data;
            n_count     = pick[1] ? e_b1_count : e_b2_count;
            n_beat_last = pick[1] ? e_b1_last : 1'b1;
        end else if (pick[3]) begin
            n_kind      = 2'd2;
            n_wide      = e_wide_end;
            n_mo        = e_mo_end;
            n_len       = e_pay_len;
            n_end_seq   = e_end_seq;
            n_crc_ok    = crc_good;
            n_crc_pend  = crc_en && e_part;
        end
    end

    localparam ENTRY_W = 1 + 2 + 4 + 32 + 64 + 32 + 16 + 1 + 32 + 32 + 1 + 1 + 4 + 1;

    wire [ENTRY_W-1:0] n_entry = {n_beat, n_kind, e_opcode, e_stag, n_wide, n_mo, n_len, e_last,
                                  n_end_seq, e_fpdu_seq, n_crc_ok, n_crc_pend, n_count, n_beat_last};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_valid      <= 1'b0;
            e_pend       <= 4'd0;
            e_tagged     <= 1'b0;
            e_opcode     <= 4'd0;
            e_last       <= 1'b0;
            e_stag       <= 32'd0;
            e_wide_piece <= 64'd0;
            e_wide_end   <= 64'd0;
            e_mo_piece   <= 32'd0;
            e_mo_end     <= 32'd0;
            e_len        <= 16'd0;
            e_pay_len    <= 16'd0;
            e_end_seq    <= 32'd0;
            e_fpdu_seq   <= 32'd0;
            e_check      <= 32'd0;
            e_pop        <= 1'b0;
            e_part       <= 1'b0;
            e_part_len   <= 17'd0;
            e_b1_data    <= 64'd0;
            e_b1_count   <= 4'd0;
            e_b1_last    <= 1'b0;
            e_b2_data    <= 64'd0;
            e_b2_count   <= 4'd0;
        end else if (srst) begin
            e_valid <= 1'b0;
            e_pend  <= 4'd0;
        end else if (adv) begin
            e_valid      <= f_valid && (f_piece || b1_take || f_end);
            e_pend       <= f_valid ? {f_end, b2_take, b1_take, f_piece} : 4'd0;
            e_tagged     <= f_tagged;
            e_opcode     <= hdr_opcode;
            e_last       <= hdr_last;
            e_stag       <= hdr_stag;
            e_wide_piece <= f_tagged ? piece_to : {hdr_msn, hdr_qn};
            e_wide_end   <= f_tagged ? hdr_to : {hdr_msn, hdr_qn};
            e_mo_piece   <= piece_mo;
            e_mo_end     <= hdr_mo;
            e_len        <= piece_len;
            e_pay_len    <= f_pay_end - hdr_bytes;
            e_end_seq    <= f_end_seq;
            e_fpdu_seq   <= f_fpdu_seq;
            e_check      <= f_check;
            e_pop        <= f_pop;
            e_part       <= f_part;
            e_part_len   <= f_part_len;
            e_b1_data    <= merged;
            e_b1_count   <= b1_count;
            e_b1_last    <= b1_last;
            e_b2_data    <= rotated;
            e_b2_count   <= b2_count;
        end else if (emit) begin
            e_pend <= e_pend & ~pick;
            if ((e_pend & ~pick) == 4'd0)
                e_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // CRC QUEUE AND ORDER RESULTS
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_1  <= 1'b0;
            push_2  <= 1'b0;
            r_head  <= 2'd0;
            r_tail  <= 2'd0;
            r_count <= 3'd0;
        end else if (srst || pass_start) begin
            push_1  <= 1'b0;
            push_2  <= 1'b0;
            r_head  <= 2'd0;
            r_tail  <= 2'd0;
            r_count <= 3'd0;
        end else begin
            push_1 <= s_push;
            push_2 <= push_1;
            if (push_2 && !(pop && r_empty))
                r_tail <= r_tail + 2'd1;
            if (pop && !r_empty)
                r_head <= r_head + 2'd1;
            case ({push_2 && !(pop && r_empty), pop && !r_empty})
                2'b10:   r_count <= r_count + 3'd1;
                2'b01:   r_count <= r_count - 3'd1;
                default: r_count <= r_count;
            endcase
        end
    end

    always @(posedge clk)
        if (push_2 && !(pop && r_empty))
            r_queue[r_tail] <= s_crc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fpdus     <= 8'd0;
            frag_done <= 1'b0;
            frag_crc  <= 32'd0;
            frag_len  <= 17'd0;
        end else if (srst || pass_start) begin
            fpdus     <= 8'd0;
            frag_done <= 1'b0;
            frag_crc  <= 32'd0;
            frag_len  <= 17'd0;
        end else if (emit && pick[3]) begin
            fpdus <= fpdus + 8'd1;
            if (e_part) begin
                frag_done <= 1'b1;
                frag_crc  <= verdict;
                frag_len  <= e_part_len;
            end
        end
    end

    // ------------------------------------------------------------------
    // STAGE O: output buffer
    // ------------------------------------------------------------------

    reg [ENTRY_W-1:0] o_entry [0:3];
    reg [1:0]         o_head, o_tail;
    wire              o_read = ev_valid && ev_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            o_head  <= 2'd0;
            o_tail  <= 2'd0;
            o_count <= 3'd0;
        end else if (srst) begin
            o_head  <= 2'd0;
            o_tail  <= 2'd0;
            o_count <= 3'd0;
        end else begin
            if (emit)
                o_tail <= o_tail + 2'd1;
            if (o_read)
                o_head <= o_head + 2'd1;
            case ({emit, o_read})
                2'b10:   o_count <= o_count + 3'd1;
                2'b01:   o_count <= o_count - 3'd1;
                default: o_count <= o_count;
            endcase
        end
    end

    always @(posedge clk)
        if (emit)
            o_entry[o_tail] <= n_entry;

    wire [ENTRY_W-1:0] o_out = o_entry[o_head];

    assign ev_valid     = (o_count != 3'd0);
    assign {ev_beat, ev_kind, ev_opcode, ev_stag, ev_wide, ev_mo, ev_len, ev_last,
            ev_end_seq, ev_fpdu_seq, ev_crc_ok, ev_crc_pend, ev_count, ev_beat_last} = o_out;

    assign busy = f_valid || e_valid || (o_count != 3'd0) || push_1 || push_2;

endmodule
