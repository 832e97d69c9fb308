// Unit testbench of fold, test chosen with +TEST=<name>
`timescale 1ns / 1ps
`default_nettype none
// random numbers are cut to their field widths on purpose
/* verilator lint_off WIDTHTRUNC */

module tb_fold;

    localparam MAX_EXPECTED = 1 << 16;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg         in_end = 1'b0;
    reg  [63:0] in_data = 64'd0;
    reg         drop = 1'b0;
    reg  [3:0]  drop_status = 4'd7;

    wire        res_valid;
    reg         res_ready = 1'b0;
    wire        res_end;
    wire [31:0] res_key;
    wire [15:0] res_count;
    wire [63:0] res_sum;
    wire [31:0] res_min;
    wire [31:0] res_max;
    wire [12:0] end_records;
    wire [12:0] end_results;
    wire [3:0]  end_status;

    fold dut (
        .clk(clk),
        .reset(reset),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_end(in_end),
        .in_data(in_data),
        .drop(drop),
        .drop_status(drop_status),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_end(res_end),
        .res_key(res_key),
        .res_count(res_count),
        .res_sum(res_sum),
        .res_min(res_min),
        .res_max(res_max),
        .end_records(end_records),
        .end_results(end_results),
        .end_status(end_status)
    );

    integer cycle = 0;
    integer errors = 0;
    integer stalls = 0;
    integer checked = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    reg [63:0] rng = 64'h2545_F491_4F6C_DD1D;

    function automatic [31:0] random32(input integer unused);
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 7);
            rng = rng ^ (rng << 17);
            random32 = rng[63:32];
        end
    endfunction

    // expected output, one entry per beat: {end, key, count, sum, minimum,
    // maximum} as in the result, or {end, status, results, records} for an
    // end beat
    reg [176:0] expected [0:MAX_EXPECTED-1];
    integer     expected_written = 0;
    integer     expected_read = 0;

    task automatic expect_result(input [31:0] key, input [15:0] count, input [63:0] sum, input [31:0] minimum,
                                 input [31:0] maximum);
        begin
            expected[expected_written % MAX_EXPECTED] = {1'b0, key, count, sum, minimum, maximum};
            expected_written = expected_written + 1;
        end
    endtask

    task automatic expect_end(input [12:0] records, input [12:0] results, input [3:0] status);
        begin
            expected[expected_written % MAX_EXPECTED] = {1'b1, 146'd0, status, results, records};
            expected_written = expected_written + 1;
        end
    endtask

    // result side
    integer ready_percent = 100;
    integer minmax_checked = 0;
    reg [176:0] want;

    always @(negedge clk) begin
        res_ready = (random32(0) % 100) < ready_percent;
        #1;
        if (!reset && res_valid && res_ready) begin
            if (expected_read >= expected_written) begin
                fail("unexpected output beat");
            end else begin
                want = expected[expected_read % MAX_EXPECTED];
                expected_read = expected_read + 1;
                if (res_end !== want[176])
                    fail($sformatf("beat %0d: res_end %b, expected %b", expected_read - 1, res_end, want[176]));
                else if (want[176]) begin
                    if (end_records !== want[12:0] || end_results !== want[25:13] || end_status !== want[29:26])
                        fail($sformatf("end beat: records %0d results %0d status %0d, expected %0d %0d %0d",
                                       end_records, end_results, end_status, want[12:0], want[25:13], want[29:26]));
                end else begin
                    if ({res_key, res_count, res_sum} !== want[175:64])
                        fail($sformatf("result %0d: %h %0d %h, expected %h %0d %h", expected_read - 1,
                                       res_key, res_count, res_sum, want[175:144], want[143:128], want[127:64]));
                    if (res_min !== want[63:32])
                        fail($sformatf("result %0d key %h: res_min %0d, expected %0d", expected_read - 1, res_key,
                                       $signed(res_min), $signed(want[63:32])));
                    if (res_max !== want[31:0])
                        fail($sformatf("result %0d key %h: res_max %0d, expected %0d", expected_read - 1, res_key,
                                       $signed(res_max), $signed(want[31:0])));
                    minmax_checked = minmax_checked + 1;
                end
                checked = checked + 1;
            end
        end
    end

    // partitions are generated in sort order
    localparam MODE_MIXED  = 0;
    localparam MODE_SINGLE = 1;
    localparam MODE_ONE    = 2;
    localparam MODE_DUPS   = 3;
    localparam MODE_TOP    = 4;
    localparam MODE_BOTTOM = 5;
    localparam MODE_R9     = 6;
    localparam MODE_SAME   = 7;
    localparam MODE_EXTREMES = 8;

    reg [63:0] records [0:4095];
    integer    valid_percent = 100;
    integer    count_stalls = 0;

    task automatic make_partition(input integer n, input integer mode);
        integer k, left;
        reg [31:0] key, value, step, index, count;
        begin
            count = n;
            key = random32(0) % 1000;
            value = 32'h8000_0000 + random32(0) % 1000;
            left = 0;
            for (k = 0; k < n; k = k + 1) begin
                if (k > 0 && left == 0) begin
                    key = key + 1 + random32(0) % 5;
                    value = (mode == MODE_MIXED) ? random32(0) : 32'hFFFF_FF00 + random32(0) % 64;
                end
                if (left == 0) begin
                    case (mode)
                        MODE_SINGLE: left = 1;
                        MODE_ONE, MODE_TOP, MODE_BOTTOM, MODE_R9: left = n;
                        MODE_DUPS, MODE_SAME: left = 1 + random32(0) % 50;
                        default: left = 1 + random32(0) % 20;
                    endcase
                    if (mode == MODE_SAME && random32(0) % 4 == 0)
                        value = (random32(0) % 2) ? 32'h8000_0000 : 32'h7FFF_FFFF;
                end else begin
                    step = (mode == MODE_DUPS) ? ((random32(0) % 5 == 0) ? 32'd1 : 32'd0) :
                           (mode == MODE_SAME) ? 32'd0 : random32(0) % 3;
                    if ($signed(value + step) < $signed(value))
                        step = 32'd0;
                    value = value + step;
                end
                index = k;
                case (mode)
                    MODE_TOP:    records[k] = {32'hFFFF_FFFF, 32'h7FFF_FFFF - (count - 32'd1 - index)};
                    MODE_BOTTOM: records[k] = {32'd0, 32'h8000_0000 + index};
                    MODE_R9:     records[k] = (k < n / 3) ? 64'd0 : (k < n / 2 ? 64'h0000_0000_7FFF_FFFF :
                                              (k < 2 * n / 3 ? 64'hFFFF_FFFF_0000_0000 : 64'hFFFF_FFFF_7FFF_FFFF));
                    default:     records[k] = {key, value};
                endcase
                left = left - 1;
            end
        end
    endtask

    // Groups of values that run from -2^31 to 2^31 - 1, both ends repeated
    // at times, with other values between them in signed order.
    task automatic make_extremes(input integer n);
        integer k, left, size;
        reg [31:0] key, value;
        begin
            key = random32(0) % 1000;
            left = 0;
            size = 0;
            for (k = 0; k < n; k = k + 1) begin
                if (left == 0) begin
                    key = key + 1 + random32(0) % 5;
                    size = 2 + random32(0) % 20;
                    left = size;
                    value = 32'h8000_0000;
                end else if (left == 1 || (left == 2 && random32(0) % 3 == 0)) begin
                    value = 32'h7FFF_FFFF;
                end else if (!(value == 32'h8000_0000 && random32(0) % 3 == 0)) begin
                    value = value + 32'd1 + random32(0) % (32'hFFFF_FFFF / size);
                end
                records[k] = {key, value};
                left = left - 1;
            end
        end
    endtask

    // reference: results closed by records before drop_at are sent, with
    // the minimum and maximum taken in signed order
    task automatic expect_partition(input integer n, input integer drop_at);
        integer k, sent;
        reg [31:0] key, last, minimum, maximum;
        reg [15:0] count;
        reg [63:0] sum;
        reg        open;
        begin
            open = 1'b0;
            sent = 0;
            key = 0; last = 0; count = 0; sum = 0; minimum = 0; maximum = 0;
            for (k = 0; k < n; k = k + 1) begin
                if (open && records[k][63:32] == key) begin
                    if (records[k][31:0] != last) begin
                        count = count + 1;
                        sum = sum + {{32{records[k][31]}}, records[k][31:0]};
                        last = records[k][31:0];
                        if ($signed(last) < $signed(minimum))
                            minimum = last;
                        if ($signed(last) > $signed(maximum))
                            maximum = last;
                    end
                end else begin
                    if (open && k < drop_at) begin
                        expect_result(key, count, sum, minimum, maximum);
                        sent = sent + 1;
                    end
                    open = 1'b1;
                    key = records[k][63:32];
                    last = records[k][31:0];
                    minimum = last;
                    maximum = last;
                    count = 1;
                    sum = {{32{records[k][31]}}, records[k][31:0]};
                end
            end
            if (open && n < drop_at) begin
                expect_result(key, count, sum, minimum, maximum);
                sent = sent + 1;
            end
            expect_end(n[12:0], sent[12:0], drop_at <= n ? drop_status : 4'd0);
        end
    endtask

    // sends n records and the end beat, with drop raised from record
    // drop_at on (drop_at = n means on the end beat)
    task automatic send_partition(input integer n, input integer drop_at);
        integer k;
        begin
            expect_partition(n, drop_at);
            k = 0;
            while (k <= n) begin
                @(negedge clk);
                if (!in_valid && (random32(0) % 100) < valid_percent) begin
                    in_valid = 1'b1;
                    in_end = (k == n);
                    in_data = (k < n) ? records[k] : 64'hDEAD_DEAD_DEAD_DEAD;
                    drop = (k >= drop_at);
                end
                #1;
                if (count_stalls != 0 && in_valid && !in_ready)
                    stalls = stalls + 1;
                if (in_valid && in_ready) begin
                    k = k + 1;
                    @(posedge clk);
                    #1;
                    in_valid = 1'b0;
                    in_end = 1'b0;
                end
            end
            // the merge tree keeps its flag until the next merge starts
            if (drop_at <= n)
                repeat (3) @(negedge clk);
            drop = 1'b0;
        end
    endtask

    task automatic run(input integer n, input integer mode, input integer drop_at);
        begin
            make_partition(n, mode);
            send_partition(n, drop_at);
        end
    endtask

    task automatic drain;
        integer guard;
        begin
            guard = 0;
            while (expected_read < expected_written && guard < 100000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (expected_read < expected_written)
                fail($sformatf("%0d beats never came out", expected_written - expected_read));
        end
    endtask

    localparam NO_DROP = 1 << 20;

    integer k, m, n;
    reg [8*32-1:0] test_name;

    initial begin
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "fold_random";

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (2) @(negedge clk);

        case (test_name)
            "fold_random": begin
                for (k = 0; k < 40; k = k + 1) begin
                    valid_percent = 40 + random32(0) % 61;
                    ready_percent = 30 + random32(0) % 71;
                    n = (k % 5 == 0) ? random32(0) % 3 : 1 + random32(0) % 4096;
                    run(n, MODE_MIXED + k % 4, NO_DROP);
                end
            end

            "fold_sizes": begin
                for (m = MODE_MIXED; m <= MODE_DUPS; m = m + 1) begin
                    run(0, m, NO_DROP);
                    run(1, m, NO_DROP);
                    run(2, m, NO_DROP);
                    run(64, m, NO_DROP);
                    run(4096, m, NO_DROP);
                end
            end

            "fold_extremes": begin
                // largest and smallest possible sums, and R9 records with zeros
                run(4096, MODE_TOP, NO_DROP);
                run(4096, MODE_BOTTOM, NO_DROP);
                run(4096, MODE_R9, NO_DROP);
                run(7, MODE_R9, NO_DROP);
                ready_percent = 40;
                run(4096, MODE_R9, NO_DROP);
            end

            "fold_rate": begin
                // records offered every clock and results always taken: no
                // record may wait
                count_stalls = 1;
                run(4096, MODE_SINGLE, NO_DROP);
                run(4096, MODE_MIXED, NO_DROP);
                run(4096, MODE_DUPS, NO_DROP);
                run(100, MODE_SINGLE, NO_DROP);
                count_stalls = 0;
                if (stalls != 0)
                    fail($sformatf("%0d record beats waited", stalls));
            end

            "fold_backpressure": begin
                for (k = 0; k < 12; k = k + 1) begin
                    ready_percent = 5 + random32(0) % 30;
                    run(1 + random32(0) % 1500, k % 2 ? MODE_SINGLE : MODE_MIXED, NO_DROP);
                end
            end

            "fold_minmax": begin
                // a partition of one record, 4,096 groups of one, one group
                // of 4,096 records, groups of one value repeated, and groups
                // that hold both -2^31 and 2^31 - 1
                run(1, MODE_SINGLE, NO_DROP);
                run(4096, MODE_SINGLE, NO_DROP);
                run(4096, MODE_ONE, NO_DROP);
                run(4096, MODE_SAME, NO_DROP);
                run(2, MODE_SAME, NO_DROP);
                make_extremes(4096);
                send_partition(4096, NO_DROP);
                make_extremes(2);
                send_partition(2, NO_DROP);
                run(4096, MODE_TOP, NO_DROP);
                run(4096, MODE_BOTTOM, NO_DROP);
                ready_percent = 40;
                valid_percent = 70;
                make_extremes(3000);
                send_partition(3000, NO_DROP);
                run(1500, MODE_SAME, NO_DROP);
                // a drop inside an open group: the groups closed before it
                // keep their minimum and maximum, the open one is not sent
                make_extremes(2000);
                send_partition(2000, 1001);
                run(4096, MODE_ONE, 2048);
                run(300, MODE_SAME, 150);
                ready_percent = 100;
                valid_percent = 100;
                make_extremes(500);
                send_partition(500, NO_DROP);
            end

            "fold_drop": begin
                // drop raised in mid-partition, at the first record and on the end beat
                run(3000, MODE_SINGLE, 1234);
                run(500, MODE_MIXED, 0);
                run(300, MODE_MIXED, 300);
                drop_status = 4'd5;
                run(0, MODE_MIXED, 0);
                drop_status = 4'd7;
                run(800, MODE_DUPS, 400);
                run(200, MODE_MIXED, NO_DROP);
                ready_percent = 50;
                run(2000, MODE_MIXED, 1000);
                run(200, MODE_SINGLE, NO_DROP);
            end

            default: fail({"unknown test ", test_name});
        endcase

        drain();
        repeat (10) @(negedge clk);
        if (res_valid)
            fail("output left over");
        if (test_name == "fold_minmax" && minmax_checked < 5000)
            fail($sformatf("only %0d results checked", minmax_checked));
        $display("%0s: %0d beats checked, %0d results with minimum and maximum, %0d stalls, %0d errors", test_name,
                 checked, minmax_checked, stalls, errors);
        if (errors == 0)
            $display("PASS %0s", test_name);
        else
            $display("FAIL %0s", test_name);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL time-out");
        $finish;
    end

endmodule

`default_nettype wire
