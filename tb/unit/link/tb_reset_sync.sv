// Reset synchronizer: asynchronous set, release after STAGES clocks on a
// clock edge, and every copy of the last stage equal in every clock.
// +PLANT forces one copy low while the others are high; the synchronizer's
// own check must then stop the run, and the run script expects that.
`timescale 1ns/1ps
`default_nettype none

module tb_reset_sync;

    localparam STAGES = 3;
    localparam COPIES = 3;

    reg clk = 1'b0;
    reg reset_in = 1'b0;
    wire [COPIES-1:0] reset_out;

    reset_sync #(.STAGES(STAGES), .COPIES(COPIES)) dut (
        .clk(clk),
        .reset_in(reset_in),
        .reset_out(reset_out)
    );

    always #4 clk = ~clk;

    integer errors = 0;
    integer count;
    integer round;
    integer seed = 1;

    task automatic expect_all(input value, input [8*32-1:0] what);
        if (reset_out !== {COPIES{value}}) begin
            $display("FAIL reset_sync: %0s: reset_out %b", what, reset_out);
            errors = errors + 1;
        end
    endtask

    initial begin
        if ($test$plusargs("PLANT")) begin
            #1 reset_in = 1'b1;
            repeat (2) @(posedge clk);
            #1 force dut.chain_copy[1].last = 1'b0;
            repeat (4) @(posedge clk);
            $display("FAIL reset_sync: planted difference not caught");
            $finish;
        end
        for (round = 0; round < 20; round = round + 1) begin
            // asserted at a random point of the clock, without waiting for an edge
            #($urandom(seed) % 8 + 1);
            reset_in = 1'b1;
            #0.1;
            expect_all(1'b1, "asynchronous set");
            #($urandom(seed) % 20 + 1);
            reset_in = 1'b0;
            // held for STAGES - 1 rising edges, released on the STAGES-th
            count = 0;
            while (reset_out[0] === 1'b1 && count < 10) begin
                @(posedge clk);
                #0.1;
                count = count + 1;
                if (reset_out[0] === 1'b1) expect_all(1'b1, "held");
            end
            expect_all(1'b0, "released");
            if (count != STAGES) begin
                $display("FAIL reset_sync: released after %0d edges, not %0d", count, STAGES);
                errors = errors + 1;
            end
            repeat ($urandom(seed) % 5 + 1) @(posedge clk);
            #0.1;
            expect_all(1'b0, "stays released");
        end
        if (errors == 0) $display("PASS reset_sync");
        $finish;
    end

endmodule

`default_nettype wire
