// frame_fifo against its previous form, clock by clock on random traffic
`timescale 1ns / 1ps
`default_nettype none

// One FIFO and its previous form side by side on the same inputs. Every
// output is compared on every clock of its side, rd_data whenever rd_valid.
module fifo_pair #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 12,
    parameter FRAMES_LOG2 = 4,
    parameter CLOSE_ON_CLEAR = 0,
    parameter OUTPUT_REGISTER = 0,
    parameter real WRITE_HALF = 4.0,
    parameter real READ_HALF = 6.6667,
    parameter integer SEED = 1
) (
    input  wire     run,
    output integer  errors,
    output integer  beats,
    output integer  frames,
    output integer  resets,
    output integer  full_clocks
);

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;

    always #(WRITE_HALF) wr_clk = ~wr_clk;
    always #(READ_HALF) rd_clk = ~rd_clk;

    reg             wr_reset = 1'b1;
    reg             rd_reset = 1'b1;
    reg             wr_valid = 1'b0;
    reg [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    reg             wr_commit = 1'b0;
    reg             wr_drop = 1'b0;
    reg             rd_ready = 1'b0;

    wire             wr_ready, wr_ready_previous;
    wire             rd_valid, rd_valid_previous;
    wire [WIDTH-1:0] rd_data, rd_data_previous;
    wire             rd_last, rd_last_previous;

    frame_fifo #(
        .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .FRAMES_LOG2(FRAMES_LOG2),
        .CLOSE_ON_CLEAR(CLOSE_ON_CLEAR), .OUTPUT_REGISTER(OUTPUT_REGISTER)
    ) fifo (
        .wr_clk(wr_clk), .wr_reset(wr_reset), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_commit(wr_commit), .wr_drop(wr_drop),
        .rd_clk(rd_clk), .rd_reset(rd_reset), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_last(rd_last)
    );

    frame_fifo_previous #(
        .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .FRAMES_LOG2(FRAMES_LOG2),
        .CLOSE_ON_CLEAR(CLOSE_ON_CLEAR)
    ) previous (
        .wr_clk(wr_clk), .wr_reset(wr_reset), .wr_valid(wr_valid), .wr_ready(wr_ready_previous),
        .wr_data(wr_data), .wr_commit(wr_commit), .wr_drop(wr_drop),
        .rd_clk(rd_clk), .rd_reset(rd_reset), .rd_valid(rd_valid_previous), .rd_ready(rd_ready),
        .rd_data(rd_data_previous), .rd_last(rd_last_previous)
    );

    integer seed_write = SEED;
    integer seed_read = SEED + 1000;

    initial begin
        errors = 0;
        beats = 0;
        frames = 0;
        resets = 0;
        full_clocks = 0;
    end

    function integer chance(input integer roll, input integer percent_tenths);
        chance = ((roll & 32'h7FFFFFFF) % 1000) < percent_tenths;
    endfunction

    // Traffic comes in phases of 3,000 write clocks, so that the FIFO runs
    // full, runs dry and sees bursts of short frames. Rates are in tenths
    // of a percent.
    integer write_rate = 600;
    integer commit_rate = 30;
    integer drop_rate = 5;
    integer read_rate = 900;
    integer phase_clocks = 0;
    integer reset_wait = 0;
    integer roll;

    // write side
    always @(negedge wr_clk) begin
        if (run) begin
            if (wr_ready !== wr_ready_previous) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR %0t: %m wr_ready %b, previous form %b", $time, wr_ready, wr_ready_previous);
            end

            if (wr_valid && !wr_ready && !wr_reset)
                full_clocks = full_clocks + 1;

            phase_clocks = phase_clocks + 1;
            if (phase_clocks == 3000) begin
                phase_clocks = 0;
                roll = ($random(seed_write) & 32'h7FFFFFFF) % 6;
                case (roll)
                    0: begin write_rate = 900; commit_rate = 2; read_rate = 0; end
                    1: begin write_rate = 300; commit_rate = 100; read_rate = 1000; end
                    2: begin write_rate = 1000; commit_rate = 400; read_rate = 500; end
                    3: begin write_rate = 800; commit_rate = 10; read_rate = 1000; end
                    4: begin write_rate = 600; commit_rate = 30; read_rate = 200; end
                    default: begin write_rate = 0; commit_rate = 0; read_rate = 1000; end
                endcase
                drop_rate = commit_rate / 6;
            end

            wr_valid = chance($random(seed_write), write_rate);
            wr_data = $random(seed_write);
            wr_commit = chance($random(seed_write), commit_rate);
            wr_drop = !wr_commit && chance($random(seed_write), drop_rate);

            // about one reset of either side in 20,000 clocks, one to four clocks long
            if (reset_wait > 0) begin
                reset_wait = reset_wait - 1;
                if (reset_wait == 0)
                    wr_reset = 1'b0;
            end else if (chance($random(seed_write), 1) && (($random(seed_write) & 32'h7FFFFFFF) % 20 == 0)) begin
                wr_reset = 1'b1;
                reset_wait = 1 + ($random(seed_write) & 32'h7FFFFFFF) % 4;
                resets = resets + 1;
            end
        end
    end

    // read side
    integer read_wait = 0;

    always @(negedge rd_clk) begin
        if (run) begin
            if (rd_valid !== rd_valid_previous || rd_last !== rd_last_previous ||
                    (rd_valid && rd_data !== rd_data_previous)) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR %0t: %m valid %b last %b data %h, previous form %b %b %h", $time,
                             rd_valid, rd_last, rd_data, rd_valid_previous, rd_last_previous, rd_data_previous);
            end
            if (rd_valid && rd_ready) begin
                beats = beats + 1;
                if (rd_last)
                    frames = frames + 1;
            end

            rd_ready = chance($random(seed_read), read_rate);

            if (read_wait > 0) begin
                read_wait = read_wait - 1;
                if (read_wait == 0)
                    rd_reset = 1'b0;
            end else if (chance($random(seed_read), 1) && (($random(seed_read) & 32'h7FFFFFFF) % 20 == 0)) begin
                rd_reset = 1'b1;
                read_wait = 1 + ($random(seed_read) & 32'h7FFFFFFF) % 4;
                resets = resets + 1;
            end
        end
    end

    // both sides start in reset
    initial begin
        repeat (6) @(posedge wr_clk);
        wr_reset = 1'b0;
    end

    initial begin
        repeat (6) @(posedge rd_clk);
        rd_reset = 1'b0;
    end

endmodule

module tb_fifo_lockstep;

    reg run = 1'b0;
    reg [8*32-1:0] test_name;

    integer transmit_errors, transmit_beats, transmit_frames, transmit_resets, transmit_full;
    integer receive_errors, receive_beats, receive_frames, receive_resets, receive_full;

    // the transmit FIFO (core clock in, tx_clk out) and the receive FIFO (rx_clk in, core clock out)
    fifo_pair #(
        .WIDTH(16), .DEPTH_LOG2(10), .FRAMES_LOG2(4), .CLOSE_ON_CLEAR(0), .OUTPUT_REGISTER(1),
        .WRITE_HALF(6.6667), .READ_HALF(4.0), .SEED(11)
    ) transmit (
        .run(run), .errors(transmit_errors), .beats(transmit_beats), .frames(transmit_frames),
        .resets(transmit_resets), .full_clocks(transmit_full)
    );

    fifo_pair #(
        .WIDTH(8), .DEPTH_LOG2(12), .FRAMES_LOG2(4), .CLOSE_ON_CLEAR(1), .OUTPUT_REGISTER(0),
        .WRITE_HALF(4.0004), .READ_HALF(6.6667), .SEED(23)
    ) receive (
        .run(run), .errors(receive_errors), .beats(receive_beats), .frames(receive_frames),
        .resets(receive_resets), .full_clocks(receive_full)
    );

    // A run that moved too little traffic proves nothing, so it fails.
    localparam integer MINIMUM_FRAMES = 500;

    initial begin
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "fifo_lockstep";
        #1;
        run = 1'b1;
        #1500000;
        run = 1'b0;
        $display("transmit: %0d beats, %0d frames, %0d resets, %0d clocks full, %0d mismatches",
                 transmit_beats, transmit_frames, transmit_resets, transmit_full, transmit_errors);
        $display("receive: %0d beats, %0d frames, %0d resets, %0d clocks full, %0d mismatches",
                 receive_beats, receive_frames, receive_resets, receive_full, receive_errors);
        if (transmit_errors + receive_errors > 0)
            $display("FAIL %0s: %0d mismatches against the previous form", test_name,
                     transmit_errors + receive_errors);
        else if (transmit_frames < MINIMUM_FRAMES || receive_frames < MINIMUM_FRAMES ||
                 transmit_resets == 0 || receive_resets == 0 || transmit_full == 0 || receive_full == 0)
            $display("FAIL %0s: too little traffic", test_name);
        else
            $display("PASS %0s: %0d and %0d frames equal to the previous form", test_name,
                     transmit_frames, receive_frames);
        $finish;
    end

endmodule

`default_nettype wire
