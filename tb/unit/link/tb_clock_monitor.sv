// Clock monitor: present rises after a run of link clock edges and falls
// within the time-out after the link clock stops; present_lane, its copy for
// lane control, equals present in every clock. +PLANT forces the copy apart
// from present, and the monitor's own check must then stop the run.
`timescale 1ns/1ps
`default_nettype none

module tb_clock_monitor;

    reg core_clk = 1'b0;
    reg link_clk = 1'b0;
    reg core_reset = 1'b1;
    reg link_running = 1'b0;
    wire present;
    wire present_lane;
    wire lost;

    clock_monitor dut (
        .link_clk(link_clk),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .present(present),
        .present_lane(present_lane),
        .lost(lost)
    );

    always #6.667 core_clk = ~core_clk;
    always #4 if (link_running) link_clk = ~link_clk;

    integer errors = 0;
    integer count;
    integer round;

    initial begin
        repeat (4) @(posedge core_clk);
        core_reset = 1'b0;
        if ($test$plusargs("PLANT")) begin
            link_running = 1'b1;
            wait (present === 1'b1);
            @(negedge core_clk);
            force dut.present_copy = 1'b0;
            repeat (4) @(posedge core_clk);
            $display("FAIL clock_monitor: planted difference not caught");
            $finish;
        end
        for (round = 0; round < 3; round = round + 1) begin
            link_running = 1'b1;
            count = 0;
            while (present !== 1'b1 && count < 200) begin
                @(posedge core_clk);
                count = count + 1;
            end
            if (present !== 1'b1) begin
                $display("FAIL clock_monitor: present not seen with the link clock running");
                errors = errors + 1;
            end
            repeat (50) @(posedge core_clk);
            link_running = 1'b0;
            count = 0;
            while (present !== 1'b0 && count < 50) begin
                @(posedge core_clk);
                count = count + 1;
            end
            // time-out of 9 core clocks plus two synchronizer flops and a divider half period
            if (present !== 1'b0 || count > 16) begin
                $display("FAIL clock_monitor: present still %b %0d clocks after the link clock stopped", present, count);
                errors = errors + 1;
            end
        end
        if (errors == 0) $display("PASS clock_monitor");
        $finish;
    end

    // the copy equals present at every core clock edge (checked here as well
    // as in the monitor)
    always @(posedge core_clk)
        if (!$test$plusargs("PLANT") && present_lane !== present && !core_reset) begin
            $display("FAIL clock_monitor: present_lane %b, present %b", present_lane, present);
            errors = errors + 1;
        end

endmodule

`default_nettype wire
