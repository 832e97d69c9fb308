// Planted faults for link_align's own checks, run beside tb_link_align as a second top
`timescale 1ns / 1ps
`default_nettype none

module tb_link_align_plant;

    // +PLANT=match inverts the lock match and +PLANT=five raises every five
    // flag, for two clocks of the lock step. No two training words in a row
    // are both 5, so the five fault always shows.
    string fault;

    initial begin
        if ($value$plusargs("PLANT=%s", fault)) begin
            wait (tb_link_align.dut.lock_checked === 1'b1);
            @(negedge tb_link_align.sclk);
            if (fault == "match")
                force tb_link_align.dut.matched = !tb_link_align.dut.word_matched;
            else if (fault == "five")
                force tb_link_align.dut.five = 8'hFF;
            else
                $fatal(1, "tb_link_align_plant: unknown fault %s", fault);
            repeat (2) @(negedge tb_link_align.sclk);
            release tb_link_align.dut.matched;
            release tb_link_align.dut.five;
        end
    end

endmodule

`default_nettype wire
