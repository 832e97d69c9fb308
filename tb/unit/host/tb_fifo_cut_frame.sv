`timescale 1ns/1ps
// A frame cut by the read side's reset, dropped inside the clear, then a whole frame
module tb_fifo_cut_frame;
    reg wr_clk = 0;
    reg rd_clk = 0;
    always #4 wr_clk = ~wr_clk;
    always #6.667 rd_clk = ~rd_clk;

    reg        wr_reset = 1;
    reg        rd_reset = 1;
    reg        wr_valid = 0;
    reg        wr_commit = 0;
    reg        wr_drop = 0;
    reg  [7:0] wr_data = 0;
    wire       wr_ready;
    wire       rd_valid;
    wire       rd_last;
    wire [7:0] rd_data;

    frame_fifo #(.WIDTH(8), .DEPTH_LOG2(12), .FRAMES_LOG2(4), .CLOSE_ON_CLEAR(1)) dut (
        .wr_clk(wr_clk), .wr_reset(wr_reset), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_commit(wr_commit), .wr_drop(wr_drop),
        .rd_clk(rd_clk), .rd_reset(rd_reset), .rd_valid(rd_valid), .rd_ready(1'b1),
        .rd_data(rd_data), .rd_last(rd_last));

    // frames read, with the first byte and length of the last
    integer beats = 0;
    integer frames = 0;
    integer last_length = 0;
    reg [7:0] first_byte;
    reg [7:0] last_first;

    always @(posedge rd_clk)
        if (rd_valid) begin
            if (beats == 0)
                first_byte = rd_data;
            beats = beats + 1;
            if (rd_last) begin
                frames = frames + 1;
                last_length = beats;
                last_first = first_byte;
                beats = 0;
            end
        end

    // Written as mac_rx does: a byte a clock whatever wr_ready says, then a
    // commit, or a drop if any byte was refused. cut_at starts a read-side
    // reset of 300 clocks at that byte, so the frame ends inside the clear.
    task send(input integer length, input [7:0] tag, input integer cut_at, output reg refused);
        integer i;
        begin
            refused = 1'b0;
            for (i = 0; i < length; i = i + 1) begin
                @(posedge wr_clk) #0.1;
                if (i == cut_at)
                    fork
                        begin
                            @(posedge rd_clk) #0.1 rd_reset = 1'b1;
                            repeat (300) @(posedge rd_clk);
                            #0.1 rd_reset = 1'b0;
                        end
                    join_none
                wr_valid = 1'b1;
                wr_data = tag + i[7:0];
                #7.8 if (!wr_ready) refused = 1'b1;
            end
            @(posedge wr_clk) #0.1 wr_valid = 1'b0;
            if (refused)
                wr_drop = 1'b1;
            else
                wr_commit = 1'b1;
            @(posedge wr_clk) #0.1;
            wr_drop = 1'b0;
            wr_commit = 1'b0;
        end
    endtask

    reg refused_a;
    reg refused_b;
    reg refused_c;
    integer errors = 0;

    initial begin
        repeat (5) @(posedge rd_clk);
        #0.1 rd_reset = 1'b0;
        repeat (5) @(posedge wr_clk);
        #0.1 wr_reset = 1'b0;
        wait (wr_ready);
        repeat (3) @(posedge wr_clk);

        send(100, 8'h10, -1, refused_a);
        repeat (300) @(posedge wr_clk);
        if (refused_a || frames != 1) begin
            $display("ERROR frame A: refused %0d, frames read %0d", refused_a, frames);
            errors = errors + 1;
        end

        send(100, 8'h40, 50, refused_b);
        if (!refused_b) begin
            $display("ERROR frame B was not cut by the reset");
            errors = errors + 1;
        end
        wait (!rd_reset);
        wait (wr_ready);
        repeat (3) @(posedge wr_clk);

        send(80, 8'h80, -1, refused_c);
        repeat (400) @(posedge wr_clk);
        if (refused_c || frames != 2 || last_length != 80 || last_first != 8'h80) begin
            $display("ERROR frame C: refused %0d, frames read %0d (A and C make 2), last %0d bytes from %h",
                     refused_c, frames, last_length, last_first);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS fifo_cut_frame: the frame after one dropped inside the clear arrives whole");
        else
            $display("FAIL fifo_cut_frame: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL fifo_cut_frame: time-out");
        $finish;
    end
endmodule
