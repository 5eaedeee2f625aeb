// SDR SDRAM controller with bank look-ahead, auto-precharge bursts and registered I/O.
module sdram_ctrl #(
    parameter CL        = 3,        // CAS latency
    parameter CAPTURE   = 4,        // read data capture edge after the READ launch edge
    parameter T_RCD     = 3,
    parameter T_RP      = 3,
    parameter T_RAS     = 6,
    parameter T_RC      = 9,
    parameter T_RRD     = 2,
    parameter T_WR      = 2,
    parameter T_RFC     = 9,
    parameter T_MRD     = 2,
    parameter T_REFI    = 960,      // 7.68 us between refresh ticks
    parameter T_POWERUP = 12500     // 100 us
) (
    input             clk,
    input             clk_out,      // shifted copy of clk for the SDRAM CLK pin
    input             rst_n,
    input             srst,
    output            ready,

    // JOBS
    input             job_valid,
    output            job_ready,
    input      [1:0]  job_src,
    input             job_write,
    input      [23:0] job_addr,

    // BEATS OF THE CURRENT JOB
    // The source sees a beat taken one cycle after it was used, so the head and the beat
    // after it are both offered. Data follows four cycles after the take.
    output     [1:0]  cur_src,
    input      [23:0] beat_addr,
    input      [31:0] beat_data,
    input      [3:0]  beat_be,
    input      [23:0] second_addr,
    input      [31:0] second_data,  // unused
    input      [3:0]  second_be,    // unused
    input      [11:0] views_next,   // per source, next cycle: head valid and last, second valid and last
    output reg        beat_take,
    output reg [1:0]  take_src,
    output reg        take_last,
    output reg [1:0]  lane_take,    // beat_take of each lane, for its crossing alone
    output reg [1:0]  lane_take_last,

    // READ DATA
    output            rd_valid,
    output reg [31:0] rd_data,

    // SDRAM PINS
    output            sdram_clk,
    output            sdram_cke,
    output            sdram_cs_n,
    output            sdram_ras_n,
    output            sdram_cas_n,
    output            sdram_we_n,
    output     [1:0]  sdram_ba,
    output     [12:0] sdram_a,
    output     [3:0]  sdram_dqm,
    inout      [31:0] sdram_dq
);

    // cs_n, ras_n, cas_n, we_n
    localparam [3:0] CMD_INHIBIT   = 4'b1111;
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    // Burst length 1, sequential, programmed CAS latency, burst writes
    localparam [12:0] MODE = {6'd0, CL[2:0], 4'd0};

    localparam [2:0] S_POWERUP   = 3'd0;
    localparam [2:0] S_PRECHARGE = 3'd1;
    localparam [2:0] S_REFRESH1  = 3'd2;
    localparam [2:0] S_REFRESH2  = 3'd3;
    localparam [2:0] S_MODE      = 3'd4;
    localparam [2:0] S_RUN       = 3'd5;
    localparam [2:0] S_HOLD      = 3'd6;    // in soft reset, banks precharged

    localparam [4:0] AP_WRITE = T_WR + T_RP - 1;
    localparam [4:0] AP_READ  = T_RP;
    localparam DELAY    = 5;        // command stages that wait for the write data
    localparam RD_DEPTH = CAPTURE + 3 + DELAY;

    // INITIALIZATION
    reg [2:0]  state;
    reg        in_run;              // state is S_RUN
    reg        ready_q;             // state is S_RUN outside a soft reset, registered
    reg [13:0] powerup_count;
    reg        powered;             // power-up wait done once since power-on
    reg [4:0]  lock;                // no command while nonzero
    reg        run_free;            // in_run and lock_free

    // REFRESH
    reg [9:0]  refi_count;
    reg [2:0]  ref_debt;
    reg        accept_ok;           // running with no refresh owed, as of the last cycle
    reg        accept_free;         // accept_ok and no next job

    // JOBS
    reg        cur_valid, cur_active, cur_write;
    reg [1:0]  cur_src_q, cur_bank;
    reg [12:0] cur_row;
    reg        nxt_valid, nxt_active, nxt_write;
    reg [1:0]  nxt_src, nxt_bank;
    reg [12:0] nxt_row;

    // BANK AND BUS TIMERS
    reg [4:0]  act_wait [0:3];
    reg [2:0]  rcd_wait [0:3];
    reg [3:0]  ras_wait [0:3];
    reg [2:0]  rrd_wait;
    reg [2:0]  rtw_wait;            // READ to WRITE bus turnaround
    reg [2:0]  wr_wait;             // write recovery before PRECHARGE ALL

    // Each timer keeps the flags that the command choice needs in registers of their own
    reg  [3:0] act_free, rcd_free, ras_free;
    reg        rrd_free, rtw_free, lock_free;
    reg        nxt_match;           // the next job opens the row of the current one

    // Flags of the banks of the current and next job, kept equal to the bank flags above
    // selected by cur_bank and nxt_bank, so that no bank multiplexer feeds the command choice
    reg        cur_act_free;        // act_free[cur_bank]
    reg        cur_rcd_free;        // rcd_free[cur_bank]
    reg        cur_ap_free;         // auto-precharge allowed for the current job's direction
    reg        nxt_act_free;        // act_free[nxt_bank]

    // BEAT IN USE
    // The valid and last flags of the beat in use come from registers here, loaded from the
    // sources' next-cycle flags, so that the command choice starts from local registers.
    reg         b_valid;
    reg         b_last;
    wire        skip     = beat_take & (take_src == cur_src_q);
    wire [8:0]  b_column = skip ? second_addr[8:0] : beat_addr[8:0];

    // COMMAND CHOICE
    wire running   = run_free & ~srst;
    wire bank_eq   = nxt_bank == cur_bank;
    wire same_bank = cur_valid & bank_eq;
    wire nxt_hit   = nxt_match & cur_active & nxt_valid;
    wire col_ap    = b_last & ~nxt_hit;

    // do_act_cur needs an inactive current job and do_col an active one, so the column
    // command only has to give way to the next job's ACTIVE
    wire act_cur_ok = cur_valid & ~cur_active & cur_act_free & rrd_free;
    wire act_nxt_ok = nxt_valid & ~nxt_active & ~same_bank & nxt_act_free & rrd_free;
    wire do_act_cur = running & act_cur_ok;
    wire do_act_nxt = running & ~act_cur_ok & act_nxt_ok;
    // The keep holds do_col as one net. Without it synthesis folds its terms into the
    // timers and the beat flags and puts it several LUTs ahead of their registers.
    (* keep *)
    wire do_col     = running & cur_valid & cur_active & ~act_nxt_ok &
                      cur_rcd_free & b_valid & (~cur_write | rtw_free) &
                      (~col_ap | cur_ap_free);
    wire do_ref     = running & (ref_debt != 3'd0) & ~cur_valid & ~nxt_valid & (&act_free);
    wire do_act     = running & (act_cur_ok | act_nxt_ok);
    wire [1:0] act_bank = act_cur_ok ? cur_bank : nxt_bank;
    wire finish     = do_col & b_last;
    wire promote    = finish | ~cur_valid;

    // PRECHARGE ALL and the refreshes owed are also issued while the soft reset is held
    wire idle_cmd    = ~srst & lock_free;
    wire init_pre    = lock_free & (state == S_PRECHARGE) & (&ras_free) & (wr_wait == 3'd0);
    wire init_ref    = idle_cmd & ((state == S_REFRESH1) | (state == S_REFRESH2)) & (&act_free);
    wire init_mode   = idle_cmd & (state == S_MODE);
    wire hold_ref    = lock_free & (state == S_HOLD) & (ref_debt != 3'd0) & (&act_free);
    wire ref_cmd     = do_ref | init_ref | hold_ref;

    assign ready     = ready_q;
    assign job_ready = accept_free & ~srst;
    assign cur_src   = cur_src_q;

    // READY LEVEL
    // The level crosses into the core domain, so it leaves from a register of its own and
    // no logic lies between the reset copy and the synchronizer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= (state == S_RUN) & ~srst;
    end

    // INITIALIZATION SEQUENCE
    // A soft reset closes the open rows with PRECHARGE ALL and waits in S_HOLD, where the
    // refreshes keep falling due and are issued. Its end repeats the rest of the sequence
    // without the power-up wait, so the contents are kept.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_POWERUP;
            in_run        <= 1'b0;
            powerup_count <= T_POWERUP[13:0];
            powered       <= 1'b0;
        end else if (srst) begin
            in_run        <= 1'b0;
            powerup_count <= T_POWERUP[13:0];
            if (!powered)
                state <= S_POWERUP;
            else if (init_pre || state == S_HOLD)
                state <= S_HOLD;
            else
                state <= S_PRECHARGE;
        end else begin
            if (init_mode)
                in_run <= 1'b1;
            case (state)
                S_POWERUP:
                    if (powerup_count == 14'd0) begin
                        state   <= S_PRECHARGE;
                        powered <= 1'b1;
                    end else begin
                        powerup_count <= powerup_count - 14'd1;
                    end
                S_PRECHARGE: if (init_pre)  state <= S_REFRESH1;
                S_REFRESH1:  if (init_ref)  state <= S_REFRESH2;
                S_REFRESH2:  if (init_ref)  state <= S_MODE;
                S_MODE:      if (init_mode) state <= S_RUN;
                S_HOLD:      state <= S_REFRESH1;
                default:     ;
            endcase
        end
    end

    reg [4:0] lock_next;

    // The lock runs through a soft reset, which ends neither tRFC nor tRP
    always @(*) begin
        if (init_pre)
            lock_next = T_RP - 1;
        else if (ref_cmd)
            lock_next = T_RFC - 1;
        else if (init_mode)
            lock_next = T_MRD - 1;
        else if (!lock_free)
            lock_next = lock - 5'd1;
        else
            lock_next = 5'd0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock      <= 5'd0;
            lock_free <= 1'b1;
            run_free  <= 1'b0;
        end else begin
            lock      <= lock_next;
            lock_free <= lock_next == 5'd0;
            run_free  <= ~srst & (in_run | init_mode) & (lock_next == 5'd0);
        end
    end

    // REFRESH TIMER
    // Runs from the end of the power-up wait on, and neither the timer nor the debt is
    // cleared by a soft reset. Every AUTO REFRESH pays one refresh owed.
    wire refi_tick = powered & (refi_count == T_REFI - 1);

    // A new job is refused from the cycle a refresh falls due. After the refresh the first
    // job is taken one cycle late, which keeps the debt count out of the accept path.
    wire accept_next = ~srst & (state == S_RUN) & (ref_debt == 3'd0) & ~refi_tick;
    wire nxt_next    = ~srst & ((job_valid & job_ready) | (nxt_valid & ~promote));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_ok   <= 1'b0;
            accept_free <= 1'b0;
        end else begin
            accept_ok   <= accept_next;
            accept_free <= accept_next & ~nxt_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refi_count <= 10'd0;
            ref_debt   <= 3'd0;
        end else begin
            if (!powered || refi_tick)
                refi_count <= 10'd0;
            else
                refi_count <= refi_count + 10'd1;

            if (refi_tick && !ref_cmd && ref_debt != 3'd7)
                ref_debt <= ref_debt + 3'd1;
            else if (ref_cmd && !refi_tick && ref_debt != 3'd0)
                ref_debt <= ref_debt - 3'd1;
        end
    end

    // CURRENT AND NEXT JOB
    // The next job's row is opened while the current job bursts. When the next job hits
    // the row that is open, the current job ends without auto-precharge and hands it over.
    wire job_match = (job_addr[10:9] == cur_bank) & (job_addr[23:11] == cur_row);
    wire nxt_same  = (nxt_bank == cur_bank) & (nxt_row == cur_row);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid  <= 1'b0;
            cur_active <= 1'b0;
            cur_write  <= 1'b0;
            cur_src_q  <= 2'd0;
            cur_bank   <= 2'd0;
            cur_row    <= 13'd0;
            nxt_valid  <= 1'b0;
            nxt_active <= 1'b0;
            nxt_write  <= 1'b0;
            nxt_src    <= 2'd0;
            nxt_bank   <= 2'd0;
            nxt_row    <= 13'd0;
            nxt_match  <= 1'b0;
        end else if (srst) begin
            cur_valid  <= 1'b0;
            cur_active <= 1'b0;
            nxt_valid  <= 1'b0;
            nxt_active <= 1'b0;
            nxt_match  <= 1'b0;
        end else begin
            // A job taken beside the current one is compared at once, so that a lane's next
            // burst in the same row is matched before the current burst ends. Otherwise the
            // match is cleared for the cycle after a job moves up, which can only delay a
            // row hand-over, never make a wrong one.
            nxt_match <= ~promote & ((job_valid & job_ready) ? job_match : nxt_same);

            if (promote) begin
                cur_valid  <= nxt_valid;
                cur_active <= nxt_active | do_act_nxt | (finish & nxt_hit);
                cur_write  <= nxt_write;
                cur_src_q  <= nxt_src;
                cur_bank   <= nxt_bank;
                cur_row    <= nxt_row;
                nxt_valid  <= 1'b0;
            end else begin
                if (do_act_cur)
                    cur_active <= 1'b1;
                if (do_act_nxt)
                    nxt_active <= 1'b1;
            end

            if (job_valid && job_ready) begin
                nxt_valid  <= 1'b1;
                nxt_active <= 1'b0;
                nxt_write  <= job_write;
                nxt_src    <= job_src;
                nxt_bank   <= job_addr[10:9];
                nxt_row    <= job_addr[23:11];
            end
        end
    end

    // TIMERS
    // Timers run through a soft reset, so the PRECHARGE ALL that follows it still honours
    // the commands that were already on their way to the pins.

    // Next-cycle flags of each bank when no command lands on it
    localparam AP_WRITE_ON_ACT = (T_RAS - 1 <= T_WR);
    localparam AP_READ_ON_ACT  = (T_RAS - 1 <= 1);
    wire [3:0] act_idle, rcd_idle, ap_write_idle, ap_read_idle;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire       act_here = do_act & (act_bank == b);
            wire       ap_here  = do_col & col_ap & (cur_bank == b);
            wire [4:0] ap_wait  = cur_write ? AP_WRITE : AP_READ;
            wire       keep_dec = cur_write ? (act_wait[b] > AP_WRITE) : (act_wait[b] > AP_READ);
            wire [4:0] act_dec  = act_free[b] ? 5'd0 : act_wait[b] - 5'd1;
            // do_col is the deepest term, so it makes the last choice. It never comes with
            // an ACTIVE, which needs an inactive current job or the column command's bank.
            wire [4:0] act_col  = (col_ap && cur_bank == b && !keep_dec) ? ap_wait : act_dec;
            wire [4:0] act_next = do_col ? act_col : act_here ? T_RC - 1 : act_dec;
            wire [2:0] rcd_next = act_here ? T_RCD - 1 : rcd_free[b] ? 3'd0 : rcd_wait[b] - 3'd1;
            wire [3:0] ras_next = act_here ? T_RAS - 1 : ras_free[b] ? 4'd0 : ras_wait[b] - 4'd1;

            // The flags compare the present counts with constants, not the next counts
            assign act_idle[b]      = act_wait[b] <= 5'd1;
            assign rcd_idle[b]      = rcd_wait[b] <= 3'd1;
            assign ap_write_idle[b] = ras_wait[b] <= T_WR + 1;
            assign ap_read_idle[b]  = ras_wait[b] <= 4'd2;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    act_wait[b] <= 5'd0;
                    rcd_wait[b] <= 3'd0;
                    ras_wait[b] <= 4'd0;
                    act_free[b] <= 1'b1;
                    rcd_free[b] <= 1'b1;
                    ras_free[b] <= 1'b1;
                end else begin
                    act_wait[b] <= act_next;
                    rcd_wait[b] <= rcd_next;
                    ras_wait[b] <= ras_next;
                    act_free[b] <= ~act_here & ~ap_here & act_idle[b];
                    rcd_free[b] <= ~act_here & rcd_idle[b];
                    ras_free[b] <= ~act_here & (ras_wait[b] <= 4'd1);
                end
            end
        end
    endgenerate

    // JOB FLAGS
    // The job moving up takes the flags of its bank. Only the next job's ACTIVE or the
    // current job's auto-precharge can land on that bank in the same cycle, because a
    // move up excludes do_act_cur. A job that stays can only see its own ACTIVE or column
    // command, because do_act_nxt never opens the current job's bank.
    wire move_up = ~srst & promote;
    wire job_accept = job_valid & job_ready;
    wire [1:0] accept_bank = job_addr[10:9];
    wire [3:0] act_here_any = {4{do_act}} & (4'b0001 << act_bank);
    wire [3:0] ap_here_any  = {4{do_col & col_ap}} & (4'b0001 << cur_bank);

    wire up_act_free   = ~do_act_nxt & ~(do_col & col_ap & bank_eq) & act_idle[nxt_bank];
    wire up_rcd_free   = ~do_act_nxt & rcd_idle[nxt_bank];
    wire up_ap_free    = do_act_nxt ? (nxt_write ? AP_WRITE_ON_ACT : AP_READ_ON_ACT)
                                    : (nxt_write ? ap_write_idle[nxt_bank] : ap_read_idle[nxt_bank]);
    wire stay_act_free = ~do_act_cur & ~(do_col & col_ap) & act_idle[cur_bank];
    wire stay_rcd_free = ~do_act_cur & rcd_idle[cur_bank];
    wire stay_ap_free  = do_act_cur ? (cur_write ? AP_WRITE_ON_ACT : AP_READ_ON_ACT)
                                    : (cur_write ? ap_write_idle[cur_bank] : ap_read_idle[cur_bank]);

    // A job taken now may name any bank, so its flag is built from the bank vectors
    wire accept_act_free = ~act_here_any[accept_bank] & ~ap_here_any[accept_bank] & act_idle[accept_bank];
    wire keep_act_free   = ~act_here_any[nxt_bank] & ~ap_here_any[nxt_bank] & act_idle[nxt_bank];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_act_free <= 1'b1;
            cur_rcd_free <= 1'b1;
            cur_ap_free  <= 1'b1;
            nxt_act_free <= 1'b1;
        end else begin
            cur_act_free <= move_up ? up_act_free : stay_act_free;
            cur_rcd_free <= move_up ? up_rcd_free : stay_rcd_free;
            cur_ap_free  <= move_up ? up_ap_free : stay_ap_free;
            nxt_act_free <= job_accept ? accept_act_free : keep_act_free;
        end
    end

    wire [2:0] rrd_next = do_act ? T_RRD - 1 : rrd_free ? 3'd0 : rrd_wait - 3'd1;
    wire [2:0] rtw_next = (do_col & ~cur_write) ? CL + 1 : rtw_free ? 3'd0 : rtw_wait - 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rrd_wait <= 3'd0;
            rtw_wait <= 3'd0;
            wr_wait  <= 3'd0;
            rrd_free <= 1'b1;
            rtw_free <= 1'b1;
        end else begin
            rrd_wait <= rrd_next;
            rtw_wait <= rtw_next;
            rrd_free <= ~do_act & (rrd_wait <= 3'd1);
            rtw_free <= ~(do_col & ~cur_write) & (rtw_wait <= 3'd1);

            if (do_col && cur_write)
                wr_wait <= T_WR - 1;
            else if (wr_wait != 3'd0)
                wr_wait <= wr_wait - 3'd1;
        end
    end

    // COMMAND REGISTER
    // Neither these stages nor the I/O registers see the soft reset, so a command that
    // was chosen before the reset still reaches the pins.
    reg [3:0]  cmd_q;
    reg [1:0]  ba_q;
    reg [12:0] a_q;
    reg [31:0] dq_q;
    reg [3:0]  dqm_q;
    reg        oe_q;

    reg [3:0]  cmd_next;
    reg [1:0]  ba_next;
    reg [12:0] a_next;

    // Bank and address are don't-care with NOP and REFRESH, so outside ACTIVE they follow
    // the state alone and the column commands' choice does not reach them
    wire [12:0] a_other  = in_run ? {2'b00, col_ap, 1'b0, b_column} :
                           (state == S_MODE) ? MODE : 13'h0400;
    wire [1:0]  ba_other = in_run ? cur_bank : 2'b00;

    always @(*) begin
        cmd_next = CMD_NOP;
        ba_next  = (do_act & ~act_cur_ok) ? nxt_bank : ba_other;
        a_next   = do_act ? (act_cur_ok ? cur_row : nxt_row) : a_other;
        if (do_act)
            cmd_next = CMD_ACTIVE;
        else if (do_col)
            cmd_next = cur_write ? CMD_WRITE : CMD_READ;
        else if (ref_cmd)
            cmd_next = CMD_REFRESH;
        else if (init_pre)
            cmd_next = CMD_PRECHARGE;
        else if (init_mode)
            cmd_next = CMD_MODE;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_q <= CMD_INHIBIT;
            oe_q  <= 1'b0;
        end else begin
            cmd_q <= cmd_next;
            oe_q  <= do_col & cur_write;
        end
    end

    always @(posedge clk) begin
        ba_q <= ba_next;
        a_q  <= a_next;
    end

    // DATA DELAY
    // Write data is read from its source only after the take, and arrives DELAY cycles
    // after the command register. Every command waits as long, so that the distances
    // between commands, and the bus turnaround, stay as chosen.
    reg [4*DELAY-1:0]  cmd_d;
    reg [DELAY-1:0]    oe_d;
    reg [15*DELAY-1:0] addr_d;      // bank, address

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_d <= {DELAY{CMD_INHIBIT}};
            oe_d  <= {DELAY{1'b0}};
        end else begin
            cmd_d <= {cmd_d[4*DELAY-5:0], cmd_q};
            oe_d  <= {oe_d[DELAY-2:0], oe_q};
        end
    end

    always @(posedge clk) begin
        addr_d <= {addr_d[15*DELAY-16:0], ba_q, a_q};
        dq_q   <= beat_data;
        dqm_q  <= oe_d[DELAY-2] ? ~beat_be : 4'b0000;
    end

    wire [3:0]  cmd_out = cmd_d[4*DELAY-1 -: 4];
    wire        oe_out  = oe_d[DELAY-1];
    wire [14:0] addr_out = addr_d[15*DELAY-1 -: 15];

    // I/O REGISTERS
    // Every register here is placed in an I/O cell. DQ goes through BB cells, whose
    // tristate input T is driven straight from a register, one a bit, because an I/O cell
    // cannot share its tristate register with another pin and nextpnr does not pack a
    // register that drives an inferred tristate through an inverter. The keep on that
    // process stops yosys from merging the 32 copies.
    (* syn_useioff *) reg        io_cke;
    (* syn_useioff *) reg        io_cs_n;
    (* syn_useioff *) reg        io_ras_n;
    (* syn_useioff *) reg        io_cas_n;
    (* syn_useioff *) reg        io_we_n;
    (* syn_useioff *) reg [1:0]  io_ba;
    (* syn_useioff *) reg [12:0] io_a;
    (* syn_useioff *) reg [3:0]  io_dqm;
    (* syn_useioff *) reg [31:0] io_dq;
    (* syn_useioff *) reg [31:0] io_t;      // 1 releases DQ
    (* syn_useioff *) reg [31:0] io_dq_in;
    wire [31:0] dq_pad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            io_cke   <= 1'b0;
            io_cs_n  <= 1'b1;
            io_ras_n <= 1'b1;
            io_cas_n <= 1'b1;
            io_we_n  <= 1'b1;
        end else begin
            io_cke   <= 1'b1;
            io_cs_n  <= cmd_out[3];
            io_ras_n <= cmd_out[2];
            io_cas_n <= cmd_out[1];
            io_we_n  <= cmd_out[0];
        end
    end

    always @(posedge clk) begin
        io_ba  <= addr_out[14:13];
        io_a   <= addr_out[12:0];
        io_dqm <= dqm_q;
    end

    // The three registers of one DQ cell must share clock and reset to be packed together
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            io_dq    <= 32'd0;
            io_dq_in <= 32'd0;
        end else begin
            io_dq    <= dq_q;
            io_dq_in <= dq_pad;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_dq
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    io_t[i] <= 1'b1;
                else
                    io_t[i] <= ~oe_out;
            end

            BB u_dq (
                .I (io_dq[i]),
                .T (io_t[i]),
                .O (dq_pad[i]),
                .B (sdram_dq[i])
            );
        end
    endgenerate

    assign sdram_cke   = io_cke;
    assign sdram_cs_n  = io_cs_n;
    assign sdram_ras_n = io_ras_n;
    assign sdram_cas_n = io_cas_n;
    assign sdram_we_n  = io_we_n;
    assign sdram_ba    = io_ba;
    assign sdram_a     = io_a;
    assign sdram_dqm   = io_dqm;

    // The forwarded clock leaves through an output DDR register like the data, so both
    // see the same output delay and only the PLL phase sets their relation.
    ODDRX1F u_clk_out (
        .SCLK (clk_out),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

    // READ RETURN
    // A READ chosen in cycle d reaches the pins at edge d+2+DELAY, its data is captured
    // CAPTURE edges later and leaves here one register later.
    reg [RD_DEPTH-1:0] rd_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_pipe <= {RD_DEPTH{1'b0}};
        else if (srst)
            rd_pipe <= {RD_DEPTH{1'b0}};
        else
            rd_pipe <= {rd_pipe[RD_DEPTH-2:0], do_col & ~cur_write};
    end

    always @(posedge clk)
        rd_data <= io_dq_in;

    assign rd_valid = rd_pipe[RD_DEPTH-1];

    // FLAGS OF THE BEAT IN USE
    function [3:0] view_of;
        input [11:0] views;
        input [1:0]  src;
        begin
            case (src)
                2'd0:    view_of = views[3:0];
                2'd1:    view_of = views[7:4];
                default: view_of = views[11:8];
            endcase
        end
    endfunction

    wire [3:0] view_cur = view_of(views_next, cur_src_q);
    wire [3:0] view_nxt = view_of(views_next, nxt_src);
    wire       same_src = nxt_src == cur_src_q;

    // Both outcomes of the column command are prepared, and do_col, the deepest term,
    // only picks one. A column command promotes the next job when it ends the current
    // one, and then skips the next job's head beat if the source is the same.
    wire       valid_col  = (b_last | ~cur_valid) ? (same_src ? view_nxt[2] : view_nxt[0]) : view_cur[2];
    wire       last_col   = (b_last | ~cur_valid) ? (same_src ? view_nxt[3] : view_nxt[1]) : view_cur[3];
    wire       valid_idle = cur_valid ? view_cur[0] : view_nxt[0];
    wire       last_idle  = cur_valid ? view_cur[1] : view_nxt[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_last  <= 1'b0;
        end else if (srst) begin
            b_valid <= 1'b0;
            b_last  <= 1'b0;
        end else begin
            b_valid <= do_col ? valid_col : valid_idle;
            b_last  <= do_col ? last_col : last_idle;
        end
    end

    // TAKE
    // Not cleared by a soft reset, because the beat it reports has gone to the pins. The
    // lanes' copies drive nothing but the landing registers in the crossings, so that
    // no logic shared with this side can be pulled towards a crossing placed far away.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_take      <= 1'b0;
            take_src       <= 2'd0;
            take_last      <= 1'b0;
            lane_take      <= 2'b00;
            lane_take_last <= 2'b00;
        end else begin
            beat_take      <= do_col;
            take_src       <= cur_src_q;
            take_last      <= b_last;
            lane_take      <= {do_col & (cur_src_q == 2'd1), do_col & (cur_src_q == 2'd0)};
            lane_take_last <= {do_col & b_last & (cur_src_q == 2'd1), do_col & b_last & (cur_src_q == 2'd0)};
        end
    end

`ifndef SYNTHESIS
    // JOB FLAG CHECK
    // The job flags stand in for bank multiplexers in the command choice. Every cycle
    // they are compared with the bank flags they replace, and a mismatch ends the run.
    reg [3:0] ap_write_ref, ap_read_ref;
    integer   bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ap_write_ref <= 4'b1111;
            ap_read_ref  <= 4'b1111;
        end else begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                ap_write_ref[bank] <= act_here_any[bank] ? AP_WRITE_ON_ACT : ap_write_idle[bank];
                ap_read_ref[bank]  <= act_here_any[bank] ? AP_READ_ON_ACT : ap_read_idle[bank];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (rst_n &&
            (cur_act_free !== act_free[cur_bank] || cur_rcd_free !== rcd_free[cur_bank] ||
             nxt_act_free !== act_free[nxt_bank] || accept_free !== (accept_ok & ~nxt_valid) ||
             run_free !== (in_run & lock_free) ||
             cur_ap_free !== (cur_write ? ap_write_ref[cur_bank] : ap_read_ref[cur_bank]))) begin
            $display("ERROR %m: job flags differ from the bank flags");
            $finish;
        end
    end
`endif

    // Bank and row of a beat come from its job, and the column of a job from its beats
    wire unused_addr = &{1'b0, beat_addr[23:9], second_addr[23:9], job_addr[8:0], second_data, second_be};

endmodule
