// Read side of record_fifo: order, rollback, one entry a clock and the output stage
`timescale 1ns / 1ps
`default_nettype none

module tb_record_fifo;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    always #4 wr_clk = ~wr_clk;
    always #6.667 rd_clk = ~rd_clk;

    reg         wr_reset = 1'b1;
    reg         rd_reset = 1'b1;
    reg         wr_en = 1'b0;
    reg  [71:0] wr_data = 72'd0;
    reg         wr_commit = 1'b0;
    reg         wr_rollback = 1'b0;
    wire [9:0]  wr_free;
    wire        rd_valid;
    reg         rd_ready = 1'b0;
    wire [71:0] rd_data;

    record_fifo dut (
        .wr_clk(wr_clk), .wr_reset(wr_reset), .wr_en(wr_en), .wr_data(wr_data),
        .wr_commit(wr_commit), .wr_rollback(wr_rollback), .wr_free(wr_free),
        .rd_clk(rd_clk), .rd_reset(rd_reset), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data)
    );

    integer failures = 0;

    task automatic fail(input [8*80-1:0] message);
        begin
            if (failures < 20)
                $display("FAIL %0t: %0s", $time, message);
            failures = failures + 1;
        end
    endtask

    // committed entries, in order
    reg [71:0] expected [0:65535];
    integer    committed = 0;
    integer    received = 0;
    integer    serial = 0;
    integer    percent = 100;

    // reader
    always @(posedge rd_clk) begin
        if (rd_reset) begin
            if (rd_valid)
                fail("entry shown during the read-side reset");
        end else begin
            if (rd_valid && rd_ready) begin
                if (received >= committed)
                    fail("entry read that was never committed");
                else if (rd_data !== expected[received % 65536])
                    fail("entry out of order or corrupted");
                received = received + 1;
            end

            // a word from the block RAM must always find a slot
            if (dut.ram_valid && dut.spare_valid && dut.out_valid && !rd_ready)
                fail("output stage full with a word in flight");
        end
        rd_ready <= ($urandom % 100) < percent;
    end

    // writer: one block of n entries, then a commit or a rollback
    task automatic block(input integer n, input integer keep);
        integer i;
        begin
            @(posedge wr_clk);
            while (wr_free < 10'd65)
                @(posedge wr_clk);
            for (i = 0; i < n; i = i + 1) begin
                wr_en   <= 1'b1;
                wr_data <= {8'd0, serial[31:0], 32'hC0DE_0000 | i[15:0]};
                if (keep != 0)
                    expected[(committed + i) % 65536] = {8'd0, serial[31:0], 32'hC0DE_0000 | i[15:0]};
                serial = serial + 1;
                @(posedge wr_clk);
            end
            wr_en       <= 1'b0;
            wr_commit   <= keep != 0;
            wr_rollback <= keep == 0;
            @(posedge wr_clk);
            if (keep != 0)
                committed = committed + n;
            wr_commit   <= 1'b0;
            wr_rollback <= 1'b0;
        end
    endtask

    task automatic wait_drained();
        integer guard;
        begin
            guard = 0;
            while (received != committed && guard < 100000) begin
                @(posedge rd_clk);
                guard = guard + 1;
            end
            if (received != committed)
                fail("committed entries never read");
        end
    endtask

    integer k, gaps, run;

    initial begin
        repeat (6) @(posedge rd_clk);
        wr_reset = 1'b0;
        rd_reset = 1'b0;
        repeat (10) @(posedge rd_clk);

        // random blocks and rollbacks against a random reader
        percent = 60;
        for (k = 0; k < 300; k = k + 1)
            block(1 + $urandom % 65, ($urandom % 5) != 0);
        wait_drained();

        // Seven full blocks wait, then the reader takes one entry every
        // clock and must find one every clock.
        percent = 0;
        for (k = 0; k < 7; k = k + 1)
            block(65, 1);
        repeat (20) @(posedge rd_clk);
        percent = 100;
        @(posedge rd_clk);
        while (!rd_ready)
            @(posedge rd_clk);
        gaps = 0;
        run = 0;
        while (received != committed && run < 2000) begin
            @(posedge rd_clk);
            #1;
            if (received != committed && !rd_valid)
                gaps = gaps + 1;
            run = run + 1;
        end
        // the first clock after ready rises waits on the output stage
        if (gaps > 1)
            fail("reader waited while entries were committed");
        $display("full-rate read: %0d entries, %0d clocks without one", 7 * 65, gaps);

        // a read-side reset in mid-read empties the FIFO
        percent = 0;
        for (k = 0; k < 3; k = k + 1)
            block(65, 1);
        repeat (20) @(posedge rd_clk);
        percent = 50;
        repeat (40) @(posedge rd_clk);
        rd_reset = 1'b1;
        repeat (6) @(posedge rd_clk);
        rd_reset = 1'b0;
        repeat (20) @(posedge rd_clk);
        if (rd_valid)
            fail("entry left after a read-side reset");
        received = committed;
        block(10, 1);
        block(20, 1);
        wait_drained();

        if (failures != 0)
            $fatal(1, "FAIL record_fifo: %0d failures", failures);
        $display("PASS record_fifo: %0d entries read", received);
        $finish;
    end

    initial begin
        #20000000;
        $fatal(1, "FAIL record_fifo: time-out");
    end

endmodule

`default_nettype wire
