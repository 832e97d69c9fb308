// Unit testbench of merge2_stream at every RUN_BITS of the former, test chosen with +TEST=<name>
`timescale 1ns / 1ps
`default_nettype none

// One stage with its own stimulus and a model of its queues. The model keeps
// every entry since the last clear with the clock it arrived and the clock
// it left, and gets each clock's outputs from the visibility rules below,
// not from the stage's registers.
module merge2_check #(
    parameter RUN_BITS = 2,
    parameter [63:0] SEED = 64'h1
) (
    input  wire       clk,
    input  wire       run,
    input  wire [2:0] test
);

    localparam RUN = 1 << RUN_BITS;

    localparam TEST_TIES   = 3'd0;
    localparam TEST_BYPASS = 3'd1;
    localparam TEST_SHORT  = 3'd2;
    localparam TEST_RANDOM = 3'd3;

    reg        clear = 1'b1;
    reg        in_valid = 1'b0;
    reg [63:0] in_data = 64'd0;
    reg        in_done = 1'b0;
    wire       out_valid;
    wire [63:0] out_data;

    merge2_stream #(.RUN_BITS(RUN_BITS)) dut (
        .clk(clk),
        .clear(clear),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_done(in_done),
        .out_valid(out_valid),
        .out_data(out_data)
    );

    integer errors = 0;
    integer now = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR RUN_BITS=%0d clock %0d: %s", RUN_BITS, now, message);
        end
    endtask

    // random numbers, the same under every simulator
    reg [63:0] rng = SEED;

    function automatic [63:0] random64(input integer unused);
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 7);
            rng = rng ^ (rng << 17);
            random64 = rng;
        end
    endfunction

    function automatic integer below(input integer limit);
        reg [63:0] value;
        begin
            value = random64(0);
            below = {1'b0, value[62:32]} % limit;
        end
    endfunction

    // model
    localparam SPAN = 4096;
    reg [63:0] value_a [0:SPAN-1];
    integer    arrive_a [0:SPAN-1];
    integer    count_a, first_a;
    reg [63:0] value_b [0:SPAN-1];
    reg        stored_b [0:SPAN-1];
    integer    count_b, first_b;
    integer    arrived, taken_a, taken_b;

    // cases the changed logic decides, counted where they happen
    integer ties = 0;
    integer bypass_wins = 0;
    integer bypass_held = 0;
    integer from_memory_b = 0;
    integer short_ends = 0;
    integer clears_busy = 0;

    reg        expect_valid = 1'b0;
    reg [63:0] expect_data = 64'd0;

    task automatic model_reset;
        begin
            count_a = 0; first_a = 0;
            count_b = 0; first_b = 0;
            arrived = 0; taken_a = 0; taken_b = 0;
        end
    endtask

    initial model_reset();

    // An entry of A shows at the head two clocks after it arrives, once
    // every entry before it has left. An entry of B shows in the clock it
    // arrives when nothing older waits in B, and otherwise in the clock
    // after the one before it leaves, which it always has by the time it
    // is the oldest.
    task automatic model_clock;
        reg        to_b, a_valid, b_valid, a_empty, b_empty, a_done, b_done;
        reg        take_a, take_b, falls, a_first;
        reg [63:0] head_a, head_b;
        begin
            to_b    = ((arrived / RUN) % 2) == 1;
            falls   = in_valid && to_b && first_b == count_b;
            a_valid = first_a < count_a && arrive_a[first_a] + 2 <= now;
            b_valid = first_b < count_b || falls;
            head_a  = value_a[first_a % SPAN];
            head_b  = first_b < count_b ? value_b[first_b % SPAN] : in_data;
            a_empty = first_a == count_a;
            b_empty = first_b == count_b;
            a_done  = taken_a >= RUN || (in_done && a_empty);
            b_done  = taken_b >= RUN || (in_done && b_empty);
            a_first = head_a <= head_b;

            take_a = !a_done && a_valid && (b_done || (b_valid && a_first));
            take_b = !b_done && b_valid && (a_done || (a_valid && !a_first));

            expect_valid = !clear && (take_a || take_b);
            expect_data  = take_a ? head_a : head_b;

            if (!a_done && !b_done && a_valid && b_valid && head_a == head_b)
                ties = ties + 1;
            if (falls && take_b)
                bypass_wins = bypass_wins + 1;
            if (falls && !take_b && !clear)
                bypass_held = bypass_held + 1;
            if (take_b && first_b < count_b && stored_b[first_b % SPAN])
                from_memory_b = from_memory_b + 1;

            if (clear) begin
                if (count_a != first_a || count_b != first_b)
                    clears_busy = clears_busy + 1;
                model_reset();
            end else begin
                if (take_a)
                    first_a = first_a + 1;
                if (take_b && !falls)
                    first_b = first_b + 1;
                if (in_valid && !to_b) begin
                    value_a[count_a % SPAN] = in_data;
                    arrive_a[count_a % SPAN] = now;
                    count_a = count_a + 1;
                end
                // an entry that finds B busy passes through its memory,
                // unless the head leaves in this clock and it loads at once
                if (in_valid && to_b && !(falls && take_b)) begin
                    value_b[count_b % SPAN] = in_data;
                    stored_b[count_b % SPAN] = !falls && !(take_b && first_b == count_b);
                    count_b = count_b + 1;
                end
                if (in_valid && to_b && falls && take_b) begin
                    count_b = count_b + 1;
                    first_b = first_b + 1;
                end
                if (in_valid)
                    arrived = arrived + 1;

                // the pair ends in the clock that brings both counts to a full run
                taken_a = taken_a + (take_a ? 1 : 0);
                taken_b = taken_b + (take_b ? 1 : 0);
                if (taken_a >= RUN && taken_b >= RUN) begin
                    taken_a = 0;
                    taken_b = 0;
                end
                if (in_done && (take_a || take_b) && first_a == count_a && first_b == count_b &&
                    (taken_a != 0 || taken_b != 0))
                    short_ends = short_ends + 1;

                // each queue holds one run besides its head
                if (count_a - first_a > RUN + 1 || count_b - first_b > RUN + 1)
                    fail("queue beyond one run and its head");
            end
        end
    endtask

    // stimulus plan: one partition of sorted runs, sometimes cut short by a clear
    localparam MAX_ENTRIES = 24 * 32;
    reg [63:0] entries [0:MAX_ENTRIES-1];
    integer    count, sent, rate, done_at, done_delay, clear_at, idle, age;
    integer    pool, short_size;
    reg [63:0] base;
    integer    i, j, run_start, run_end;
    reg [63:0] swap_value;

    function automatic [63:0] draw(input integer index);
        reg [63:0] value;
        reg [31:0] pick;
        begin
            value = random64(0);
            pick  = below(6);
            case (pool)
                0: draw = base;
                1: draw = base + {63'd0, value[40]};
                2: draw = pick == 0 ? 64'd0 : pick == 5 ? 64'hFFFF_FFFF_FFFF_FFFF : base + {32'd0, pick};
                // runs of A high and runs of B low, or the other way round
                3: draw = {(index / RUN) % 2 == 0, value[62:0]};
                4: draw = {(index / RUN) % 2 == 1, value[62:0]};
                5: draw = {base[63:32], value[31:0]};
                default: draw = value;
            endcase
        end
    endfunction

    task automatic plan;
        begin
            base = random64(0);
            rate = below(3) == 0 ? 100 : 30 + below(71);
            count = below(MAX_ENTRIES + 1);
            case (test)
                TEST_TIES:   pool = below(3);
                TEST_BYPASS: pool = 3 + below(2);
                TEST_SHORT: begin
                    pool = below(7);
                    count = short_size;
                    short_size = short_size == 3 * RUN + 1 ? 0 : short_size + 1;
                end
                default:     pool = below(7);
            endcase
            for (i = 0; i < count; i = i + 1)
                entries[i] = draw(i);
            for (run_start = 0; run_start < count; run_start = run_start + RUN) begin
                run_end = run_start + RUN;
                if (run_end > count)
                    run_end = count;
                for (i = run_start + 1; i < run_end; i = i + 1)
                    for (j = i; j > run_start && entries[j - 1] > entries[j]; j = j - 1) begin
                        swap_value = entries[j];
                        entries[j] = entries[j - 1];
                        entries[j - 1] = swap_value;
                    end
            end
            done_delay = below(4) == 0 ? below(4) : 0;
            done_at = -1;
            clear_at = (test == TEST_RANDOM && below(6) == 0) ? below(count + 2 * RUN + 2) : -1;
            sent = 0;
            idle = 0;
            age = 0;
        end
    endtask

    initial begin
        short_size = 0;
        #1;
        plan();
    end

    // Inputs change on the falling edge, the model steps the same clock, and
    // the outputs are checked on the next falling edge.
    always @(negedge clk) if (run) begin
        if (out_valid !== expect_valid)
            fail($sformatf("out_valid %b, expected %b", out_valid, expect_valid));
        else if (expect_valid && out_data !== expect_data)
            fail($sformatf("out_data %h, expected %h", out_data, expect_data));

        clear = 1'b0;
        age = age + 1;
        if (clear_at >= 0 && age > clear_at) begin
            clear = 1'b1;
            in_done = 1'b0;
            in_valid = below(3) == 0;
            in_data = random64(0);
            plan();
        end else begin
            in_valid = 1'b0;
            if (sent < count && below(100) < rate) begin
                in_valid = 1'b1;
                in_data = entries[sent];
                sent = sent + 1;
                if (sent == count)
                    done_at = age + 1 + done_delay;
            end else if (count == 0 && done_at < 0) begin
                done_at = age + done_delay;
            end
            if (done_at >= 0 && age >= done_at)
                in_done = 1'b1;
            if (in_done && !out_valid && !expect_valid)
                idle = idle + 1;
            else
                idle = 0;
            if (idle > 2 * RUN + 4) begin
                if (count_a != first_a || count_b != first_b)
                    fail("entries left after the partition ended");
                clear = 1'b1;
                in_done = 1'b0;
                plan();
            end
        end

        model_clock();
        now = now + 1;
    end

endmodule

module tb_merge2_stream;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        run = 1'b0;
    reg  [2:0] test = 3'd0;
    reg  [8*32-1:0] test_name;
    integer    clocks, errors;

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : stages
            merge2_check #(.RUN_BITS(stage + 2), .SEED(64'h2545_F491_4F6C_DD1D + 64'd104729 * stage)) check (
                .clk(clk),
                .run(run),
                .test(test)
            );
        end
    endgenerate

    initial begin
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "merge_random";
        if (!$value$plusargs("CLOCKS=%d", clocks))
            clocks = 40000;
        case (test_name)
            "merge_ties":   test = 3'd0;
            "merge_bypass": test = 3'd1;
            "merge_short":  test = 3'd2;
            "merge_random": test = 3'd3;
            default: begin
                $display("FAIL unknown test %0s", test_name);
                $finish;
            end
        endcase

        run = 1'b1;
        repeat (clocks) @(posedge clk);
        @(negedge clk);
        #1;
        run = 1'b0;

        // every stage must have met the cases its test aims at
        errors = 0;
        `define STAGE_REPORT(s) \
            $display("RUN_BITS %0d: %0d ties, %0d bypass wins, %0d bypass entries held, %0d B heads from memory, %0d short ends, %0d busy clears, %0d errors", \
                     s + 2, stages[s].check.ties, stages[s].check.bypass_wins, stages[s].check.bypass_held, \
                     stages[s].check.from_memory_b, stages[s].check.short_ends, stages[s].check.clears_busy, stages[s].check.errors); \
            errors = errors + stages[s].check.errors; \
            case (test) \
                3'd0: if (stages[s].check.ties == 0) errors = errors + 1; \
                3'd1: if (stages[s].check.bypass_wins == 0 || stages[s].check.bypass_held == 0 || stages[s].check.from_memory_b == 0) errors = errors + 1; \
                3'd2: if (stages[s].check.short_ends == 0) errors = errors + 1; \
                default: if (stages[s].check.clears_busy == 0 || stages[s].check.ties == 0 || stages[s].check.bypass_wins == 0) errors = errors + 1; \
            endcase
        `STAGE_REPORT(0)
        `STAGE_REPORT(1)
        `STAGE_REPORT(2)
        `STAGE_REPORT(3)
        `undef STAGE_REPORT

        if (errors == 0)
            $display("PASS %0s", test_name);
        else
            $display("FAIL %0s", test_name);
        $finish;
    end

endmodule

`default_nettype wire
