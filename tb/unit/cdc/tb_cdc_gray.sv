// Gray pointers of the record and frame FIFOs move one bit a clock unless the reader is cleared
`timescale 1ns/1ps
`default_nettype none

module tb_cdc_gray;

    localparam real LINK_HALF = 4.0;
    localparam real CORE_HALF = 6.667;
    localparam real RGMII_HALF = 4.0;

    reg link_clk = 0;
    reg core_clk = 0;
    reg rx_clk = 0;
    reg tx_clk = 0;

    always #(LINK_HALF) link_clk = ~link_clk;
    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RGMII_HALF) rx_clk = ~rx_clk;
    initial begin
        #1.3;
        forever #(RGMII_HALF * 1.0001) tx_clk = ~tx_clk;
    end

    // resets come out of reset synchronizers, as on the card
    reg link_cause = 1;
    reg core_cause = 1;
    reg rx_cause = 1;
    reg tx_cause = 1;
    wire link_reset, core_reset, rx_reset, tx_reset;

    reset_sync link_sync (.clk(link_clk), .reset_in(link_cause), .reset_out(link_reset));
    reset_sync core_sync (.clk(core_clk), .reset_in(core_cause), .reset_out(core_reset));
    reset_sync rx_sync (.clk(rx_clk), .reset_in(rx_cause), .reset_out(rx_reset));
    reset_sync tx_sync (.clk(tx_clk), .reset_in(tx_cause), .reset_out(tx_reset));

    // record FIFO, link to core
    reg         record_write = 0;
    reg  [71:0] record_data = 0;
    reg         record_commit = 0;
    reg         record_rollback = 0;
    reg         record_ready = 0;
    wire [9:0]  record_free;
    wire        record_valid;
    wire [71:0] record_out;

    // writes come at random, so the FIFO refuses some
    record_fifo #(.CHECK_SPACE(0)) records (
        .wr_clk(link_clk), .wr_reset(link_reset), .wr_en(record_write), .wr_data(record_data),
        .wr_commit(record_commit), .wr_rollback(record_rollback), .wr_free(record_free),
        .rd_clk(core_clk), .rd_reset(core_reset), .rd_valid(record_valid), .rd_ready(record_ready),
        .rd_data(record_out)
    );

    always @(posedge link_clk) begin
        record_write <= $urandom % 4 != 0;
        record_data <= {$urandom, $urandom, $urandom};
        record_commit <= $urandom % 24 == 0;
        record_rollback <= $urandom % 97 == 0;
    end

    always @(posedge core_clk)
        record_ready <= $urandom % 3 != 0;

    // frame FIFOs, rx to core and core to tx
    reg        rx_valid = 0;
    reg  [7:0] rx_data = 0;
    reg        rx_commit = 0;
    reg        rx_drop = 0;
    wire       rx_ready;
    reg        rx_take = 0;
    wire       rx_out_valid, rx_out_last;
    wire [7:0] rx_out;

    frame_fifo #(.WIDTH(8), .DEPTH_LOG2(12), .FRAMES_LOG2(4), .CLOSE_ON_CLEAR(1)) receive (
        .wr_clk(rx_clk), .wr_reset(rx_reset), .wr_valid(rx_valid), .wr_ready(rx_ready), .wr_data(rx_data),
        .wr_commit(rx_commit), .wr_drop(rx_drop),
        .rd_clk(core_clk), .rd_reset(core_reset), .rd_valid(rx_out_valid), .rd_ready(rx_take),
        .rd_data(rx_out), .rd_last(rx_out_last)
    );

    always @(posedge rx_clk) begin
        rx_valid <= $urandom % 5 != 0;
        rx_data <= $urandom;
        rx_commit <= $urandom % 64 == 0;
        rx_drop <= $urandom % 300 == 0;
    end

    reg         tx_valid = 0;
    reg  [15:0] tx_data = 0;
    reg         tx_last = 0;
    wire        tx_ready;
    reg         tx_take = 0;
    wire        tx_out_valid, tx_out_last;
    wire [15:0] tx_out;

    frame_fifo #(.WIDTH(16), .DEPTH_LOG2(10), .FRAMES_LOG2(4)) transmit (
        .wr_clk(core_clk), .wr_reset(core_reset), .wr_valid(tx_valid), .wr_ready(tx_ready), .wr_data(tx_data),
        .wr_commit(tx_valid && tx_ready && tx_last), .wr_drop(1'b0),
        .rd_clk(tx_clk), .rd_reset(tx_reset), .rd_valid(tx_out_valid), .rd_ready(tx_take),
        .rd_data(tx_out), .rd_last(tx_out_last)
    );

    always @(posedge core_clk) begin
        if (!tx_valid || tx_ready) begin
            tx_valid <= $urandom % 3 != 0;
            tx_data <= $urandom;
            tx_last <= $urandom % 40 == 0;
        end
        rx_take <= $urandom % 4 != 0;
    end

    always @(posedge tx_clk)
        tx_take <= $urandom % 2 == 0;

    // Gray step checks, one clock of the source side at a time
    integer steps = 0;
    integer jumps = 0;
    integer errors = 0;

    function integer changed(input [12:0] old_value, input [12:0] new_value);
        integer i;
        begin
            changed = 0;
            for (i = 0; i < 13; i = i + 1)
                changed = changed + (old_value[i] != new_value[i]);
        end
    endfunction

    task judge(input [8*24-1:0] name, input [12:0] old_value, input [12:0] new_value, input reader_clear);
        integer bits;
        begin
            bits = changed(old_value, new_value);
            if (bits == 1)
                steps = steps + 1;
            if (bits > 1) begin
                jumps = jumps + 1;
                if (!reader_clear) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR %0t %0s moved %0d bits (%h to %h) while the reader runs",
                                 $time, name, bits, old_value, new_value);
                end
            end
        end
    endtask

    reg [12:0] published_last = 0;
    reg [12:0] record_read_last = 0;
    reg [12:0] rx_frames_last = 0;
    reg [12:0] rx_read_last = 0;
    reg [12:0] rx_count_last = 0;
    reg [12:0] tx_frames_last = 0;
    reg [12:0] tx_read_last = 0;
    reg [12:0] tx_count_last = 0;

    always @(posedge link_clk) begin
        #0.5;
        judge("record write pointer", published_last, {3'd0, records.published_gray}, records.rd_side_reset);
        published_last = {3'd0, records.published_gray};
    end

    always @(posedge core_clk) begin
        #0.5;
        judge("record read pointer", record_read_last, {3'd0, records.rd_gray}, records.wr_side_reset);
        record_read_last = {3'd0, records.rd_gray};
        judge("rx read pointer", rx_read_last, receive.rd_pointer_gray, receive.wr_clear);
        rx_read_last = receive.rd_pointer_gray;
        judge("rx read count", rx_count_last, {8'd0, receive.rd_frames_gray}, receive.wr_clear);
        rx_count_last = {8'd0, receive.rd_frames_gray};
        judge("tx write count", tx_frames_last, {8'd0, transmit.wr_frames_gray}, transmit.rd_clear);
        tx_frames_last = {8'd0, transmit.wr_frames_gray};
    end

    always @(posedge rx_clk) begin
        #0.5;
        judge("rx write count", rx_frames_last, {8'd0, receive.wr_frames_gray}, receive.rd_clear);
        rx_frames_last = {8'd0, receive.wr_frames_gray};
    end

    always @(posedge tx_clk) begin
        #0.5;
        judge("tx read pointer", tx_read_last, {2'd0, transmit.rd_pointer_gray}, transmit.wr_clear);
        tx_read_last = {2'd0, transmit.rd_pointer_gray};
        judge("tx read count", tx_count_last, {8'd0, transmit.rd_frames_gray}, transmit.wr_clear);
        tx_count_last = {8'd0, transmit.rd_frames_gray};
    end

    // resets of one domain at a time, at random moments in traffic
    integer round;

    initial begin
        #200;
        {link_cause, core_cause, rx_cause, tx_cause} = 4'b0000;
        for (round = 0; round < 200; round = round + 1) begin
            #($urandom % 4000 + 500);
            case ($urandom % 4)
                0: link_cause = 1;
                1: core_cause = 1;
                2: rx_cause = 1;
                default: tx_cause = 1;
            endcase
            #($urandom % 60 + 1);
            {link_cause, core_cause, rx_cause, tx_cause} = 4'b0000;
        end
        #2000;
        if (errors == 0 && steps > 10000 && jumps > 100)
            $display("PASS tb_cdc_gray: %0d single-bit steps, %0d reset jumps, all with the reader cleared",
                     steps, jumps);
        else
            $display("FAIL tb_cdc_gray: %0d errors, %0d steps, %0d jumps", errors, steps, jumps);
        $finish;
    end

endmodule

`default_nettype wire
