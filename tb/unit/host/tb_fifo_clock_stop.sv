// frame_fifo with one clock stopped across a reset of either side or both
`timescale 1ns / 1ps
`default_nettype none

// The stopped clock is the write clock (STOP_WRITE) or the read clock. Each
// case first passes frames and leaves one committed frame unread, then stops
// the clock, resets one side or both through reset_sync chains as the card
// does, and runs the clock again. After that only the frames written
// afterwards may come out, and they must come out whole.
module stop_bench #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 12,
    parameter CLOSE_ON_CLEAR = 1,
    parameter OUTPUT_REGISTER = 0,
    parameter real WRITE_HALF = 4.0,
    parameter real READ_HALF = 6.6667,
    parameter STOP_WRITE = 1
) (
    input  wire    start,
    output reg     done,
    output integer errors
);

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_run = 1'b1;
    reg rd_run = 1'b1;

    always #(WRITE_HALF) if (wr_run) wr_clk = ~wr_clk;
    always #(READ_HALF) if (rd_run) rd_clk = ~rd_clk;

    // resets as in the card, asserted at once and released on the own clock
    reg  wr_cause = 1'b1;
    reg  rd_cause = 1'b1;
    wire wr_reset, rd_reset;

    reset_sync wr_sync (.clk(wr_clk), .reset_in(wr_cause), .reset_out(wr_reset));
    reset_sync rd_sync (.clk(rd_clk), .reset_in(rd_cause), .reset_out(rd_reset));

    reg             wr_valid = 1'b0;
    reg [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    reg             wr_commit = 1'b0;
    reg             rd_ready = 1'b0;
    wire            wr_ready, rd_valid, rd_last;
    wire [WIDTH-1:0] rd_data;

    frame_fifo #(
        .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .FRAMES_LOG2(4),
        .CLOSE_ON_CLEAR(CLOSE_ON_CLEAR), .OUTPUT_REGISTER(OUTPUT_REGISTER)
    ) fifo (
        .wr_clk(wr_clk), .wr_reset(wr_reset), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_commit(wr_commit), .wr_drop(1'b0),
        .rd_clk(rd_clk), .rd_reset(rd_reset), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_last(rd_last)
    );

    // every beat the reader takes, in order
    reg [WIDTH:0] taken [0:4095];
    integer       taken_count = 0;

    always @(posedge rd_clk)
        if (rd_valid && rd_ready) begin
            taken[taken_count] = {rd_last, rd_data};
            taken_count = taken_count + 1;
        end

    // expected beats of the frames written after the event
    reg [WIDTH:0] expected [0:4095];
    integer       expected_count = 0;

    function [WIDTH-1:0] word(input integer tag, input integer frame, input integer index);
        word = (tag * 97 + frame * 31 + index * 7 + 1) & ((1 << WIDTH) - 1);
    endfunction

    // one frame, a word a clock whenever the FIFO takes it
    integer write_clocks;

    task write_frame(input integer tag, input integer frame, input integer length, input integer expect_out);
        integer index;
        begin
            for (index = 0; index < length; index = index + 1) begin
                @(negedge wr_clk);
                wr_valid = 1'b1;
                wr_data = word(tag, frame, index);
                wr_commit = index == length - 1;
                write_clocks = 0;
                @(posedge wr_clk);
                while (!wr_ready) begin
                    write_clocks = write_clocks + 1;
                    if (write_clocks == 2000) begin
                        errors = errors + 1;
                        $display("ERROR %0t: %m write of case %0d frame %0d refused for 2000 clocks", $time, tag, frame);
                        disable write_frame;
                    end
                    @(posedge wr_clk);
                end
                if (expect_out) begin
                    expected[expected_count] = {index == length - 1, word(tag, frame, index)};
                    expected_count = expected_count + 1;
                end
            end
            @(negedge wr_clk);
            wr_valid = 1'b0;
            wr_commit = 1'b0;
        end
    endtask

    // wr_ready must stay low while the read clock is stopped after a reset
    reg watch_refusal = 1'b0;

    always @(posedge wr_clk)
        if (watch_refusal && wr_ready) begin
            errors = errors + 1;
            if (errors < 10)
                $display("ERROR %0t: %m write side ready before the read side has cleared", $time);
        end

    // Cases: 0 resets both sides, 1 the side whose clock keeps running, 2 the
    // side whose clock stops.
    task run_case(input integer which);
        integer frame, index, first, wait_clocks;
        begin
            // traffic before the event, all read
            rd_ready = 1'b1;
            first = taken_count;
            for (frame = 0; frame < 3; frame = frame + 1)
                write_frame(10 + which, frame, 6 + 5 * frame, 0);
            wait_clocks = 0;
            while (taken_count - first < 33 && wait_clocks < 2000) begin
                @(posedge rd_clk);
                wait_clocks = wait_clocks + 1;
            end
            if (taken_count - first != 33) begin
                errors = errors + 1;
                $display("ERROR %0t: %m case %0d: %0d beats before the event, 33 written", $time, which,
                         taken_count - first);
            end

            // one committed frame left unread
            rd_ready = 1'b0;
            write_frame(20 + which, 0, 9, 0);
            repeat (20) @(posedge rd_clk);

            // stop a clock, reset, and run it again
            first = taken_count;
            expected_count = 0;
            #50;
            if (STOP_WRITE)
                wr_run = 1'b0;
            else
                rd_run = 1'b0;
            #200;
            if (which == 0 || (which == 1) == !STOP_WRITE)
                wr_cause = 1'b1;
            if (which == 0 || (which == 1) == (STOP_WRITE != 0))
                rd_cause = 1'b1;
            #2000;
            wr_cause = 1'b0;
            rd_cause = 1'b0;
            rd_ready = 1'b1;
            if (!STOP_WRITE)
                watch_refusal = 1'b1;
            #8000;
            watch_refusal = 1'b0;
            wr_run = 1'b1;
            rd_run = 1'b1;
            rd_ready = 1'b1;
            #2000;
            if (taken_count != first) begin
                errors = errors + 1;
                $display("ERROR %0t: %m case %0d: %0d beats came out after the event with nothing written",
                         $time, which, taken_count - first);
            end

            // new frames, which must come out alone and whole
            for (frame = 0; frame < 3; frame = frame + 1)
                write_frame(30 + which, frame, 4 + 7 * frame, 1);
            wait_clocks = 0;
            while (taken_count - first < expected_count && wait_clocks < 4000) begin
                @(posedge rd_clk);
                wait_clocks = wait_clocks + 1;
            end
            repeat (50) @(posedge rd_clk);
            if (taken_count - first != expected_count) begin
                errors = errors + 1;
                $display("ERROR %0t: %m case %0d: %0d beats after the event, %0d written", $time, which,
                         taken_count - first, expected_count);
            end
            for (index = 0; index < expected_count && first + index < taken_count; index = index + 1)
                if (taken[first + index] !== expected[index]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR %0t: %m case %0d beat %0d: last and data %h, expected %h", $time,
                                 which, index, taken[first + index], expected[index]);
                end
            $display("%m case %0d: %0d beats after the event, %0d errors so far", which,
                     taken_count - first, errors);
        end
    endtask

    integer which;

    initial begin
        errors = 0;
        done = 1'b0;
        wait (start);
        #100;
        wr_cause = 1'b0;
        rd_cause = 1'b0;
        #500;
        for (which = 0; which < 3; which = which + 1)
            run_case(which);
        done = 1'b1;
    end

endmodule

module tb_fifo_clock_stop;

    reg     start_write = 1'b0;
    reg     start_read = 1'b0;
    wire    done_write, done_read;
    integer errors_write, errors_read;

    // the receive FIFO's shape and clocks, its write clock (RXC) stopping
    stop_bench #(.WIDTH(8), .DEPTH_LOG2(12), .CLOSE_ON_CLEAR(1), .OUTPUT_REGISTER(0),
                 .WRITE_HALF(4.0), .READ_HALF(6.6667), .STOP_WRITE(1))
        write_stop (.start(start_write), .done(done_write), .errors(errors_write));

    // the transmit FIFO's shape and clocks, its read clock stopping
    stop_bench #(.WIDTH(16), .DEPTH_LOG2(10), .CLOSE_ON_CLEAR(0), .OUTPUT_REGISTER(1),
                 .WRITE_HALF(6.6667), .READ_HALF(4.0), .STOP_WRITE(0))
        read_stop (.start(start_read), .done(done_read), .errors(errors_read));

    reg [8*40-1:0] test;

    initial begin
        if (!$value$plusargs("TEST=%s", test))
            test = "fifo_stop_write";
        if (test == "fifo_stop_write") begin
            start_write = 1'b1;
            wait (done_write);
            if (errors_write == 0)
                $display("PASS fifo_stop_write: no old frame after a stopped write clock, new frames whole");
            else
                $display("FAIL fifo_stop_write: %0d errors", errors_write);
        end else if (test == "fifo_stop_read") begin
            start_read = 1'b1;
            wait (done_read);
            if (errors_read == 0)
                $display("PASS fifo_stop_read: no old frame after a stopped read clock, new frames whole");
            else
                $display("FAIL fifo_stop_read: %0d errors", errors_read);
        end else begin
            $display("FAIL %0s: unknown test", test);
        end
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL %0s: time-out", test);
        $finish;
    end

endmodule

`default_nettype wire
