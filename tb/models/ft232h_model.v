`timescale 1ns / 1ps
// FT232H in 245 synchronous FIFO mode, seen from its FIFO pins, with host-side byte queues.
module ft232h_model #(
    parameter real T_HALF  = 8.333,     // CLKOUT 60 MHz
    parameter real T_CO    = 7.0,       // CLKOUT and OE# to outputs, data sheet maximum 7.15
    parameter real T_SETUP = 8.0,       // RD#, WR#, OE# and data before CLKOUT
    parameter      DEPTH   = 65536
) (
    output reg  clkout,
    inout [7:0] d,
    output reg  rxf_n,
    output reg  txe_n,
    input       rd_n,
    input       wr_n,
    input       oe_n,
    input       siwu_n,
    input       dut_drive               // monitor only: the FPGA drives D
);

    // HOST QUEUES
    // to_fpga: bytes the host has sent, read by the FPGA; from_fpga: bytes it wrote.
    reg [7:0] to_fpga   [0:DEPTH-1];
    reg [7:0] from_fpga [0:DEPTH-1];
    integer   to_head, to_tail, from_head, from_tail;

    // THROTTLE
    // Percent of cycles in which RXF# or TXE# is held high although the queue allows a
    // transfer, to exercise the FPGA's flow control. tx_room limits the device buffer.
    integer rx_stall;
    integer tx_stall;
    integer tx_room;
    integer seed;

    // The draws are the $random of IEEE 1364 written out, with the rounding and integer
    // conversion that Icarus uses, so that both simulators throttle in the same cycles.
    // The $random built into Verilator has a generator of its own, which moved the bridge's
    // transfers and with them every later host step.
    function integer random_draw;
        input integer unused;
        real fraction, value;
        begin
            if (seed == 0)
                seed = 259341593;
            seed = seed * 69069 + 1;
            fraction = 1.0 + seed[31:9] / 8388608.0;
            fraction = fraction + fraction * 0.00000011920928955078125;
            value = 4294967295.0 * (fraction - 1.0) - 2147483648.0;
            value = (value + 2147483648.0) / 4294967295.0 * 4294967296.0 - 2147483648.0;
            if (value >= 2147483648.0)
                random_draw = 32'h80000000;
            else if (value >= 0.0)
                random_draw = $rtoi(value);
            else
                random_draw = $rtoi(value - 1.0);
        end
    endfunction

    // CHECKS
    integer errors;
    integer siwu_strobes;
    integer bytes_read;
    integer bytes_written;

    initial begin
        clkout        = 1'b0;
        rxf_n         = 1'b1;
        txe_n         = 1'b1;
        to_head       = 0;
        to_tail       = 0;
        from_head     = 0;
        from_tail     = 0;
        rx_stall      = 0;
        tx_stall      = 0;
        tx_room       = 1024;
        seed          = 7;
        errors        = 0;
        siwu_strobes  = 0;
        bytes_read    = 0;
        bytes_written = 0;
    end

    always #(T_HALF) clkout = ~clkout;

    // DATA BUS
    reg  [7:0] head_byte;
    reg        drive;

    always @(oe_n) drive <= #(T_CO) ~oe_n;

    assign d = drive ? head_byte : 8'bz;

    // SETUP CHECK
    real last_change;

    initial last_change = 0.0;

    always @(rd_n or wr_n or oe_n)
        last_change = $realtime;

    always @(d)
        if (dut_drive)
            last_change = $realtime;

    // CYCLE
    // The host tasks wait on cycle_end and not on CLKOUT, so that a host step always follows
    // the cycle's queue updates. Woken by the edge itself, a step raced the cycle and the
    // two simulators ordered it differently.
    reg   held_rx, held_tx;
    event cycle_end;

    always @(posedge clkout) begin : cycle
        reg [7:0] sample;
        sample = d;

        if ($realtime - last_change < T_SETUP && $realtime != last_change && $realtime > 100.0) begin
            errors = errors + 1;
            if (errors <= 5)
                $display("%t ERROR ft232h: FIFO input changed %.2f ns before CLKOUT", $realtime,
                         $realtime - last_change);
        end

        if (drive && dut_drive) begin
            errors = errors + 1;
            if (errors <= 5)
                $display("%t ERROR ft232h: both sides drive D", $realtime);
        end

        // a byte leaves the receive queue when RD# meets RXF# low
        if (!rd_n && !rxf_n && !oe_n) begin
            to_head    = to_head + 1;
            bytes_read = bytes_read + 1;
        end

        // a byte enters the transmit queue when WR# meets TXE# low
        if (!wr_n && !txe_n) begin
            if (^sample === 1'bx) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("%t ERROR ft232h: written byte is %b", $realtime, sample);
            end
            from_fpga[from_tail % DEPTH] = sample;
            from_tail     = from_tail + 1;
            bytes_written = bytes_written + 1;
        end

        if (!siwu_n)
            siwu_strobes = siwu_strobes + 1;

        held_rx = rx_stall > 0 && ($unsigned(random_draw(0)) % 100) < rx_stall;
        held_tx = tx_stall > 0 && ($unsigned(random_draw(0)) % 100) < tx_stall;

        rxf_n     <= #(T_CO) (to_head == to_tail) || held_rx;
        txe_n     <= #(T_CO) (from_tail - from_head >= tx_room) || held_tx;
        head_byte <= #(T_CO) to_fpga[to_head % DEPTH];
        -> cycle_end;
    end

    // HOST TASKS
    task put;
        input [7:0] value;
        begin
            to_fpga[to_tail % DEPTH] = value;
            to_tail = to_tail + 1;
        end
    endtask

    task put16;
        input [15:0] value;
        begin
            put(value[7:0]);
            put(value[15:8]);
        end
    endtask

    task put24;
        input [23:0] value;
        begin
            put(value[7:0]);
            put(value[15:8]);
            put(value[23:16]);
        end
    endtask

    task put32;
        input [31:0] value;
        begin
            put16(value[15:0]);
            put16(value[31:16]);
        end
    endtask

    // Waits up to limit CLKOUT cycles for a byte; ok is 0 when none came
    task get;
        output [7:0] value;
        output       ok;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (from_head == from_tail && waited < limit) begin
                @(cycle_end);
                waited = waited + 1;
            end
            ok = from_head != from_tail;
            value = ok ? from_fpga[from_head % DEPTH] : 8'h00;
            if (ok)
                from_head = from_head + 1;
        end
    endtask

    // Drops every byte that the FPGA has written and the host has not read
    task purge;
        begin
            from_head = from_tail;
        end
    endtask

    function integer pending;
        input dummy;
        begin
            pending = from_tail - from_head;
        end
    endfunction

    function integer unread;
        input dummy;
        begin
            unread = to_tail - to_head;
        end
    endfunction

endmodule
