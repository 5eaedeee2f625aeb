// FPDU framer of the MPA unit, which classifies each 4-byte group and issues the CRC beats.
module mpa_frame (
    input              clk,
    input              rst_n,
    input              srst,

    input              adv,

    // pass set-up, one pulse, fields of the context at the first byte
    input              pass_start,
    input      [13:0]  pass_group,     // fpdu_off / 4
    input      [1:0]   pass_rest,      // fpdu_off mod 4
    input      [159:0] pass_hdr,
    input      [4:0]   pass_hdr_cnt,
    input              pass_hdr_ok,
    input      [10:0]  pass_mk_in,
    input              pass_lead,      // the FPDU at the first byte began with a marker
    input              pass_part,
    input      [16:0]  pass_part_len,
    input      [31:0]  pass_crc,       // seed of the first beat, and R when none is fed
    input      [11:0]  pass_unmarked,  // bytes of the pass that are not marker bytes
    input      [31:0]  pass_fpdu_seq,
    input              pass_budget_en, // the pass may end at most pass_budget FPDUs
    input      [7:0]   pass_budget,

    // aligned word
    input              w_valid,
    input      [63:0]  w_data,
    input      [7:0]   w_mask,
    input              w_mk,
    input              w_next_mk,
    input      [31:0]  w_seq,

    // CRC stream beat
    output             s_valid,
    output             s_load,
    output     [31:0]  s_seed,
    output     [63:0]  s_data,
    output     [7:0]   s_mask,
    output             s_push,         // read the register two cycles later for an FPDU end

    // word record for the strip
    output reg         f_valid,
    output reg [63:0]  f_data,
    output reg [2:0]   f_pay_first,
    output reg [3:0]   f_pay_count,
    output reg         f_piece,
    output reg [15:0]  f_piece_pos,    // FPDU offset of the piece's first byte
    output reg [11:0]  f_piece_room,   // unmarked bytes of the pass from the piece's first byte
    output reg         f_end,
    output reg [31:0]  f_end_seq,
    output reg [31:0]  f_check,        // received CRC bytes, inverted, XORed into their places
    output reg         f_pop,          // R comes from the result queue
    output reg         f_part,
    output reg [16:0]  f_part_len,
    output reg [159:0] f_hdr,
    output reg         f_tagged,
    output reg [15:0]  f_pay_end,      // ULPDU_Length + 2
    output reg [31:0]  f_fpdu_seq,

    // state after the last word, for the returned context
    output     [15:0]  st_fpdu_off,
    output     [159:0] st_hdr,
    output     [4:0]   st_hdr_cnt,
    output     [10:0]  st_mk_in,
    output             st_part,
    output     [16:0]  st_part_len,
    output     [31:0]  st_check,
    output             st_fed,
    output     [31:0]  st_rbase,
    output             st_stop,
    output     [2:0]   st_err,
    output             st_ptr_bad,
    output             st_cut,         // the budget stopped the pass at a CRC field
    output     [31:0]  st_cut_seq,
    output     [31:0]  st_err_seq      // first byte of the FPDU with the error
);

    // ------------------------------------------------------------------
    // STATE
    // ------------------------------------------------------------------

    reg [13:0]  group;        // next group of the FPDU, markers not counted
    reg [1:0]   rest;         // bytes of an unfinished group at a pass end
    reg [159:0] hdr;
    reg [4:0]   hdr_cnt;
    reg         hdr_ok;
    reg [10:0]  mk_in;
    reg         lead;         // this FPDU began with a marker
    reg         part;
    reg [16:0]  part_len;
    reg [31:0]  check;
    reg         fed;          // a beat of this FPDU was fed in this pass
    reg         load_pend;
    reg [31:0]  seed;
    reg [31:0]  rbase;        // R of this FPDU when no beat is fed
    reg         piece_on;
    reg [11:0]  unmarked;
    reg [31:0]  fpdu_seq;
    reg         stop;
    reg [2:0]   err;
    reg         ptr_bad;      // FPDUPTR mismatch inside this FPDU
    reg         budget_en;
    reg [7:0]   budget_left;  // FPDU ends the pass may still produce
    reg         cut;
    reg [31:0]  cut_seq;
    reg [31:0]  err_seq;

    // ------------------------------------------------------------------
    // HEADER-DERIVED VALUES, one cycle behind hdr
    // ------------------------------------------------------------------

    reg         tagged_fpdu;
    reg [2:0]   hdr_groups;   // 4 tagged, 5 untagged
    reg [15:0]  pay_end;
    reg [2:0]   crc_gap;      // bit n: group lies n groups before G - 1
    reg [13:0]  pay_group;    // pay_end / 4
    reg [13:0]  pay_group_m1;
    reg [1:0]   pay_rest;
    reg         len_bad;

    wire [15:0] ulpdu_len  = {hdr[7:0], hdr[15:8]};
    wire        hdr_tagged = hdr[23];
    wire [16:0] end_17     = {1'b0, ulpdu_len} + 17'd2;
    /* verilator lint_off UNUSEDSIGNAL */ // bit 14 is set only by lengths that len_bad rejects
    wire [14:0] crc_g_15   = end_17[16:2] + {14'd0, |end_17[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tagged_fpdu       <= 1'b0;
            hdr_groups   <= 3'd4;
            pay_end      <= 16'd0;
            pay_group    <= 14'd0;
            pay_group_m1 <= 14'd0;
            pay_rest     <= 2'd0;
            len_bad      <= 1'b0;
        end else begin
            tagged_fpdu       <= hdr_tagged;
            hdr_groups   <= hdr_tagged ? 3'd4 : 3'd5;
            pay_end      <= end_17[15:0];
            pay_group    <= end_17[15:2];
            pay_group_m1 <= end_17[15:2] - 14'd1;
            pay_rest     <= end_17[1:0];
            len_bad      <= (ulpdu_len < (hdr_tagged ? 16'd14 : 16'd18)) || (ulpdu_len > 16'd65524);
        end
    end

    // ------------------------------------------------------------------
    // GROUP CLASSIFICATION
    // ------------------------------------------------------------------

    function [2:0] count4;
        input [3:0] m;
        count4 = {2'd0, m[0]} + {2'd0, m[1]} + {2'd0, m[2]} + {2'd0, m[3]};
    endfunction

    function [3:0] head_bytes;    // bytes 0 to n-1 of a group
        input [1:0] n;
        case (n)
            2'd0:    head_bytes = 4'b0000;
            2'd1:    head_bytes = 4'b0001;
            2'd2:    head_bytes = 4'b0011;
            default: head_bytes = 4'b0111;
        endcase
    endfunction

    function [1:0] low_pos;       // lowest set bit, 3 when none of bits 2:0
        input [2:0] m;
        low_pos = m[0] ? 2'd0 : m[1] ? 2'd1 : m[2] ? 2'd2 : 2'd3;
    endfunction

    function [1:0] end_pos;       // one past the highest set bit of an unfinished group
        input [2:0] m;
        end_pos = m[2] ? 2'd3 : m[1] ? 2'd2 : m[0] ? 2'd1 : 2'd0;
    endfunction

    wire [3:0] lo_mask = w_mask[3:0];
    wire       lo_any  = |lo_mask;
    wire       budget_out = budget_en && (budget_left == 8'd0);

    // low group
    // A marker at group 0 is the first part of the FPDU that follows it. It is fed and
    // counted like any marker inside an FPDU, but a bad FPDUPTR there stops the pass at
    // once because nothing of that FPDU has been sent.
    wire lo_marker = w_mk && lo_any;
    wire lo_inside = lo_marker && (group != 14'd0);
    wire lo_fpdu   = lo_any && !w_mk;
    wire q_ge4     = |group[13:2];
    wire q_ge3     = (group >= 14'd3) && (group != 14'h3FFF);   // group + 1 is 4 or more
    wire lo_header = (group < {11'd0, hdr_groups});
    wire lo_crc    = q_ge4 && crc_gap[0];
    wire lo_done   = lo_fpdu && lo_mask[3];
    wire lo_end    = lo_done && lo_crc;

    // high group: index 0 after an FPDU end, group + 1 after a finished low group
    wire        hi_fresh   = lo_end;
    wire        hi_next    = lo_done && !lo_crc;
    wire [13:0] hi_group   = hi_fresh ? 14'd0 : hi_next ? group + 14'd1 : group;
    wire        hi_ge4     = !hi_fresh && (hi_next ? q_ge3 : q_ge4);
    wire        hi_header  = hi_fresh || (hi_group < {11'd0, hdr_groups});
    wire        hi_crc     = !hi_fresh && hi_ge4 &&
                             (hi_next ? crc_gap[1] : crc_gap[0]);
    // A CRC field that the budget does not allow ends the pass at its first byte,
    // so a high CRC group is dropped from the word before anything uses it.
    wire        hi_cut     = budget_out && hi_crc && (|w_mask[7:4]);
    wire [3:0]  hi_mask    = hi_cut ? 4'h0 : w_mask[7:4];
    wire        hi_any     = |hi_mask;
    wire        hi_done    = hi_any && hi_mask[3];
    wire        hi_end     = hi_done && hi_crc;

    // payload bytes of a body group
    wire lo_pay_full = (group < pay_group);
    wire lo_pay_part = (group == pay_group);
    wire hi_pay_full = hi_next ? (group < pay_group_m1) : (group < pay_group);
    wire hi_pay_part = hi_next ? (group == pay_group_m1) : (group == pay_group);

    wire [3:0] lo_pay = (lo_fpdu && !lo_header && !lo_crc) ?
                        lo_mask & (lo_pay_full ? 4'hF : lo_pay_part ? head_bytes(pay_rest) : 4'h0) : 4'h0;
    wire [3:0] hi_pay = (hi_any && !hi_header && !hi_crc) ?
                        hi_mask & (hi_pay_full ? 4'hF : hi_pay_part ? head_bytes(pay_rest) : 4'h0) : 4'h0;

    // ------------------------------------------------------------------
    // CHECKS
    // ------------------------------------------------------------------

    // With hdr_ok set every header byte before the current one is held, so only a
    // pass that started behind a missing header byte can reach group 4 without one.
    // A tagged header is complete at 16 bytes, so a fragment whose context holds just
    // those is framed without capture and keeps its hdr_cnt.
    wire        chk_len   = (lo_fpdu && q_ge4) || (hi_any && !hi_fresh && hi_ge4);
    wire        hdr_full  = hdr_ok || (hdr_tagged && (hdr_cnt >= 5'd16));
    wire        miss_hdr  = chk_len && !hdr_full;
    wire        bad_len   = chk_len && len_bad;

    wire [15:0] ptr_seen  = {w_data[23:16], w_data[31:26], 2'b00};
    wire [15:0] ptr_want  = lo_inside ? ({group, 2'b00} + {5'd0, mk_in}) : 16'd0;
    wire        ptr_whole = lo_marker && (lo_mask == 4'hF);
    wire        ptr_miss  = ptr_whole && (ptr_seen != ptr_want);
    // A sender may count from the ULPDU_Length behind the leading marker.
    wire        ptr_alt   = lead && ({ptr_seen[15:2] + 14'd1, 2'b00} == ptr_want);

    wire take      = adv && w_valid && !stop;
    wire lo_cut    = budget_out && lo_fpdu && lo_crc;
    wire err_now   = !lo_cut && (miss_hdr || bad_len || (ptr_miss && !lo_inside));
    wire ptr_later = ptr_miss && lo_inside && !ptr_alt;
    wire end_any   = lo_end || hi_end;
    wire end_stop  = end_any && (ptr_bad || ptr_later) && !lo_end;
    wire lo_stop   = lo_end && ptr_bad;
    wire live      = take && !err_now && !lo_cut;

    // fpdu_seq holds the ULPDU_Length, 4 bytes after a leading marker, and the word
    // that ends an FPDU moves it on, so the error's FPDU is taken before that word.
    wire [31:0] cur_first = fpdu_seq - {29'd0, lead, 2'b00};

    // ------------------------------------------------------------------
    // CRC BEAT
    // ------------------------------------------------------------------

    wire lo_feed = lo_marker || (lo_fpdu && !lo_crc);
    wire hi_feed = hi_any && !hi_crc;
    wire [7:0] feed_mask = {hi_feed ? hi_mask : 4'h0, (lo_feed && !lo_stop) ? lo_mask : 4'h0};
    wire       beat      = live && !lo_stop && (feed_mask != 8'd0);

    wire       new_beat  = hi_fresh;                 // the beat is the next FPDU's first
    assign s_valid = beat;
    assign s_load  = new_beat || load_pend;
    assign s_seed  = new_beat ? 32'hFFFFFFFF : seed;
    assign s_data  = w_data;
    assign s_mask  = feed_mask;

    // The last fed beat before the CRC field is the one whose register is R. A
    // marker may still sit between the last pad group and the CRC field, so a beat
    // that ends on the group before the CRC field is not the last one when the next
    // word starts with a marker.
    wire        no_end   = !lo_end && !hi_end;
    wire [13:0] grp_next = group + {13'd0, lo_done} + {13'd0, hi_done};
    wire        at_crc   = (grp_next > 14'd3) && no_end &&
                           ((lo_done && hi_done) ? crc_gap[2] :
                            (lo_done || hi_done) ? crc_gap[1] : crc_gap[0]);
    // In the word after an FPDU's first group the derived values still belong to
    // the previous FPDU. The next group can then be the CRC field only for the
    // shortest FPDU (ULPDU_Length 14), which is read straight from hdr.
    reg  hdr_stale;
    wire short_now  = ({hdr[7:0], hdr[15:8]} <= 16'd14);
    wire crc_next   = hdr_stale ? ((grp_next == 14'd4) && no_end && short_now) : at_crc;
    assign s_push = beat && !new_beat && ((hi_crc && lo_feed) || (crc_next && !w_next_mk));

    // ------------------------------------------------------------------
    // HEADER CAPTURE
    // ------------------------------------------------------------------

    wire [4:0] lo_at = {group == 14'd4, group == 14'd3, group == 14'd2, group == 14'd1, group == 14'd0};
    wire [4:0] hi_at = {hi_group == 14'd4, hi_group == 14'd3, hi_group == 14'd2, hi_group == 14'd1,
                        hi_group == 14'd0};

    reg [159:0] hdr_next;
    integer j;
    always @(*) begin
        hdr_next = hdr;
        for (j = 0; j < 20; j = j + 1) begin
            if (lo_fpdu && hdr_ok && lo_at[j / 4] && lo_mask[j % 4])
                hdr_next[8*j +: 8] = w_data[8*(j % 4) +: 8];
            if (hi_any && (hdr_ok || hi_fresh) && hi_at[j / 4] && hi_mask[j % 4])
                hdr_next[8*j +: 8] = w_data[32 + 8*(j % 4) +: 8];
        end
    end

    // ------------------------------------------------------------------
    // NEXT STATE
    // ------------------------------------------------------------------

    wire [13:0] group_after = hi_end ? 14'd0 : hi_done ? hi_group + 14'd1 : hi_group;
    wire [1:0]  rest_after  = (hi_any && !hi_mask[3]) ? end_pos(hi_mask[2:0]) :
                              (!hi_any && lo_fpdu && !lo_mask[3]) ? end_pos(lo_mask[2:0]) :
                              (!hi_any && !lo_any) ? rest : 2'd0;
    wire        ok_after    = end_any ? 1'b1 : hdr_ok;
    wire [4:0]  cnt_after   = (group_after > 14'd4) ? 5'd20 :
                              (group_after == 14'd4) ? 5'd16 + {3'd0, rest_after} :
                              {group_after[2:0], rest_after};

    wire [3:0]  mk_bytes    = lo_marker ? {1'b0, count4(lo_mask)} : 4'd0;
    wire [3:0]  unmk_bytes  = (lo_fpdu ? {1'b0, count4(lo_mask)} : 4'd0) + {1'b0, count4(hi_mask)};
    wire [3:0]  fed_lo      = (lo_feed && !hi_fresh) ? {1'b0, count4(lo_mask)} : 4'd0;
    wire [3:0]  fed_hi      = (hi_feed && !hi_fresh) ? {1'b0, count4(hi_mask)} : 4'd0;
    wire [16:0] part_sum    = part_len + {13'd0, fed_lo} + {13'd0, fed_hi};

    // received CRC bytes, inverted
    wire [31:0] lo_rx  = ~w_data[31:0]  & {{8{lo_mask[3]}}, {8{lo_mask[2]}}, {8{lo_mask[1]}}, {8{lo_mask[0]}}};
    wire [31:0] hi_rx  = ~w_data[63:32] & {{8{hi_mask[3]}}, {8{hi_mask[2]}}, {8{hi_mask[1]}}, {8{hi_mask[0]}}};
    wire [31:0] check_sum = check ^ ((lo_fpdu && lo_crc) ? lo_rx : 32'd0) ^ ((hi_any && hi_crc) ? hi_rx : 32'd0);

    // payload range of the word
    wire [7:0] pay_mask  = {hi_pay, lo_pay};
    wire       pay_any   = |pay_mask;
    wire [2:0] pay_first = pay_mask[0] ? 3'd0 : pay_mask[1] ? 3'd1 : pay_mask[2] ? 3'd2 :
                           pay_mask[3] ? 3'd3 : pay_mask[4] ? 3'd4 : pay_mask[5] ? 3'd5 :
                           pay_mask[6] ? 3'd6 : 3'd7;
    wire [3:0] pay_count = {1'b0, count4(lo_pay)} + {1'b0, count4(hi_pay)};
    wire       piece_lo  = |lo_pay;
    wire [15:0] piece_pos = piece_lo ? {group, pay_first[1:0]} : {hi_group, pay_first[1:0]};
    wire [11:0] piece_room = unmarked - ((!piece_lo && lo_fpdu) ? {9'd0, count4(lo_mask)} : 12'd0);

    // ------------------------------------------------------------------
    // CRC GROUP DISTANCE
    // ------------------------------------------------------------------

    // The next cycle's G - 1 is known from hdr, so its distance from the next group is
    // decoded one cycle early. This keeps the 14-bit compares off the path from the
    // word's groups to the FPDU end and the enables that it drives.
    function [2:0] near_from;
        input [4:0] near;
        input [1:0] step;
        case (step)
            2'd0:    near_from = near[2:0];
            2'd1:    near_from = near[3:1];
            default: near_from = near[4:2];
        endcase
    endfunction

    wire [13:0] crc_group_next = crc_g_15[13:0];
    wire [13:0] gap_word       = crc_group_next - group;
    wire [13:0] gap_pass       = crc_group_next - pass_group;
    wire [4:0]  word_near      = {gap_word == 14'd4, gap_word == 14'd3, gap_word == 14'd2,
                                  gap_word == 14'd1, gap_word == 14'd0};
    wire [4:0]  zero_near      = {crc_group_next == 14'd4, crc_group_next == 14'd3, crc_group_next == 14'd2,
                                  crc_group_next == 14'd1, crc_group_next == 14'd0};
    wire [2:0]  pass_near      = {gap_pass == 14'd2, gap_pass == 14'd1, gap_pass == 14'd0};

    // group_after is group + step, or step after an FPDU end
    wire        moves    = !srst && !pass_start && take && !lo_cut;
    wire [1:0]  step     = hi_end ? 2'd0 : {1'b0, hi_next} + {1'b0, hi_done};
    wire [2:0]  gap_next = (!srst && pass_start) ? pass_near :
                           !moves ? word_near[2:0] :
                           (lo_end || hi_end) ? near_from(zero_near, step) : near_from(word_near, step);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            crc_gap <= 3'd0;
        else
            crc_gap <= gap_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hdr_stale <= 1'b0;
        else if (adv || pass_start)
            hdr_stale <= take && ((lo_fpdu && lo_at[0]) || (hi_any && hi_at[0]));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group     <= 14'd0;
            rest      <= 2'd0;
            hdr       <= 160'd0;
            hdr_cnt   <= 5'd0;
            hdr_ok    <= 1'b0;
            mk_in     <= 11'd0;
            lead      <= 1'b0;
            part      <= 1'b0;
            part_len  <= 17'd0;
            check     <= 32'd0;
            fed       <= 1'b0;
            load_pend <= 1'b0;
            seed      <= 32'd0;
            rbase     <= 32'd0;
            piece_on  <= 1'b0;
            unmarked  <= 12'd0;
            fpdu_seq  <= 32'd0;
            stop      <= 1'b0;
            err       <= 3'd0;
            ptr_bad   <= 1'b0;
            budget_en   <= 1'b0;
            budget_left <= 8'd0;
            cut         <= 1'b0;
            cut_seq     <= 32'd0;
            err_seq     <= 32'd0;
        end else if (srst) begin
            stop      <= 1'b0;
            err       <= 3'd0;
            ptr_bad   <= 1'b0;
            load_pend <= 1'b0;
        end else if (pass_start) begin
            group     <= pass_group;
            rest      <= pass_rest;
            hdr       <= pass_hdr;
            hdr_cnt   <= pass_hdr_cnt;
            hdr_ok    <= pass_hdr_ok;
            mk_in     <= pass_mk_in;
            lead      <= pass_lead;
            part      <= pass_part;
            part_len  <= pass_part_len;
            check     <= 32'd0;
            fed       <= 1'b0;
            load_pend <= 1'b1;
            seed      <= pass_crc;
            rbase     <= pass_crc;
            piece_on  <= 1'b0;
            unmarked  <= pass_unmarked;
            fpdu_seq  <= pass_fpdu_seq;
            stop      <= 1'b0;
            err       <= 3'd0;
            ptr_bad   <= 1'b0;
            budget_en   <= pass_budget_en;
            budget_left <= pass_budget;
            cut         <= 1'b0;
        end else if (take) begin
            // An error ends the pass and the returned context is then the order's
            // own, so the state may take the word regardless. Only a budget stop,
            // which returns the context, holds it.
            if (err_now) begin
                stop    <= 1'b1;
                err     <= miss_hdr ? 3'd3 : bad_len ? 3'd1 : 3'd2;
                err_seq <= cur_first;
            end else if (lo_stop || end_stop) begin
                stop    <= 1'b1;
                err     <= 3'd2;
                err_seq <= cur_first;
            end
            if (lo_cut) begin
                stop    <= 1'b1;
                cut     <= 1'b1;
                cut_seq <= w_seq + {30'd0, low_pos(lo_mask[2:0])};
            end else begin
                hdr      <= hdr_next;
                hdr_ok   <= ok_after;
                hdr_cnt  <= ok_after ? cnt_after : hdr_cnt;
                unmarked <= unmarked - {8'd0, unmk_bytes};
                group    <= group_after;
                rest     <= rest_after;
                if (end_any)
                    budget_left <= budget_left - 8'd1;
                if (hi_cut) begin
                    stop    <= 1'b1;
                    cut     <= 1'b1;
                    cut_seq <= w_seq + 32'd4 + {30'd0, low_pos(w_mask[6:4])};
                end
                if (hi_end) begin
                    mk_in     <= 11'd0;
                    lead      <= 1'b0;
                    part      <= 1'b0;
                    part_len  <= 17'd0;
                    check     <= 32'd0;
                    fed       <= 1'b0;
                    load_pend <= 1'b1;
                    seed      <= 32'hFFFFFFFF;
                    rbase     <= 32'hFFFFFFFF;
                    piece_on  <= 1'b0;
                    ptr_bad   <= 1'b0;
                    fpdu_seq  <= w_seq + 32'd8;
                end else if (lo_end) begin
                    mk_in     <= 11'd0;
                    lead      <= 1'b0;
                    part      <= 1'b0;
                    part_len  <= 17'd0;
                    check     <= 32'd0;
                    fed       <= hi_any;
                    load_pend <= !hi_any;
                    seed      <= 32'hFFFFFFFF;
                    rbase     <= 32'hFFFFFFFF;
                    piece_on  <= 1'b0;
                    ptr_bad   <= 1'b0;
                    fpdu_seq  <= w_seq + 32'd4;
                end else begin
                    if (group == 14'd0 && rest == 2'd0)
                        fpdu_seq <= w_seq + (lo_fpdu ? 32'd0 : 32'd4);
                    mk_in     <= mk_in + {7'd0, mk_bytes};
                    lead      <= lead || (lo_marker && (group == 14'd0));
                    part_len  <= part ? part_sum : part_len;
                    check     <= check_sum;
                    fed       <= fed || beat;
                    load_pend <= load_pend && !beat;
                    piece_on  <= piece_on || pay_any;
                    ptr_bad   <= ptr_bad || ptr_later;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // WORD RECORD
    // ------------------------------------------------------------------

    wire rec_end = (lo_end && !lo_stop) || (hi_end && !end_stop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid      <= 1'b0;
            f_data       <= 64'd0;
            f_pay_first  <= 3'd0;
            f_pay_count  <= 4'd0;
            f_piece      <= 1'b0;
            f_piece_pos  <= 16'd0;
            f_piece_room <= 12'd0;
            f_end        <= 1'b0;
            f_end_seq    <= 32'd0;
            f_check      <= 32'd0;
            f_pop        <= 1'b0;
            f_part       <= 1'b0;
            f_part_len   <= 17'd0;
            f_hdr        <= 160'd0;
            f_tagged     <= 1'b0;
            f_pay_end    <= 16'd0;
            f_fpdu_seq   <= 32'd0;
        end else if (srst) begin
            f_valid <= 1'b0;
        end else if (adv) begin
            f_valid      <= w_valid;
            f_data       <= w_data;
            f_pay_first  <= pay_first;
            f_pay_count  <= live && !lo_stop ? pay_count : 4'd0;
            f_piece      <= live && !lo_stop && pay_any && !piece_on;
            f_piece_pos  <= piece_pos;
            f_piece_room <= piece_room;
            f_end        <= live && rec_end;
            f_end_seq    <= w_seq + (lo_end ? 32'd4 : 32'd8);
            f_check      <= check_sum;
            f_pop        <= fed || (beat && !new_beat);
            f_part       <= part;
            f_part_len   <= part_sum;
            f_hdr        <= {hdr_next[159:32], hdr[31:0]};
            f_tagged     <= tagged_fpdu;
            f_pay_end    <= pay_end;
            f_fpdu_seq   <= fpdu_seq;
        end
    end

`ifndef SYNTHESIS
    // GAP CHECK
    // crc_gap stands in for comparing group with G - 1, G - 2 and G - 3. Every cycle it
    // is compared with those compares on a copy of G - 1, and a mismatch ends the run.
    reg [13:0] crc_group_ref;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            crc_group_ref <= 14'h3FFF;
        else
            crc_group_ref <= crc_group_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (rst_n && crc_gap !== {group == crc_group_ref - 14'd2, group == crc_group_ref - 14'd1,
                                  group == crc_group_ref}) begin
            $display("ERROR %m: crc_gap %b at group %0d, G - 1 %0d", crc_gap, group, crc_group_ref);
            $finish;
        end
    end
`endif

    assign st_fpdu_off = {group, rest};
    assign st_hdr      = hdr;
    assign st_hdr_cnt  = hdr_cnt;
    assign st_mk_in    = mk_in;
    assign st_part     = part;
    assign st_part_len = part_len;
    assign st_check    = check;
    assign st_fed      = fed;
    assign st_rbase    = rbase;
    assign st_stop     = stop;
    assign st_err      = err;
    assign st_ptr_bad  = ptr_bad;
    assign st_cut      = cut;
    assign st_cut_seq  = cut_seq;
    assign st_err_seq  = (stop && !cut) ? err_seq : cur_first;

endmodule
