// Unit testbench of run_former, test chosen with +TEST=<name>
`timescale 1ns / 1ps
`default_nettype none

module tb_run_former;

    localparam FLUSH_LIMIT = 72;
    localparam MAX_RECORDS = 1 << 18;
    localparam MAX_PARTS   = 512;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    reg         start = 1'b0;
    reg         start_bank = 1'b0;
    reg         abort = 1'b0;
    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [63:0] in_data = 64'd0;
    reg         in_last = 1'b0;
    reg         in_empty = 1'b0;

    wire        wr_en;
    wire        wr_bank;
    wire [11:0] wr_addr;
    wire [63:0] wr_data;
    wire        run_done;
    wire [5:0]  run_index;
    wire        part_done;
    wire [12:0] part_records;
    wire [6:0]  part_runs;

    run_former dut (
        .clk(clk),
        .reset(reset),
        .start(start),
        .start_bank(start_bank),
        .abort(abort),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_last(in_last),
        .in_empty(in_empty),
        .wr_en(wr_en),
        .wr_bank(wr_bank),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .run_done(run_done),
        .run_index(run_index),
        .part_done(part_done),
        .part_records(part_records),
        .part_runs(part_runs)
    );

    // bookkeeping
    integer cycle = 0;
    integer errors = 0;
    integer parts_checked = 0;
    integer worst_flush = 0;
    integer stalls = 0;
    reg     count_stalls = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    reg [63:0] stimulus [0:MAX_RECORDS-1];
    integer    stimulus_used = 0;

    integer part_base  [0:MAX_PARTS-1];
    integer part_size  [0:MAX_PARTS-1];
    integer part_end   [0:MAX_PARTS-1];
    reg     part_bank  [0:MAX_PARTS-1];
    integer part_count = 0;

    // partitions started and not yet reported, oldest first
    integer open_parts [$];

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // random numbers, the same under every simulator
    reg [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

    function automatic [31:0] random32;
        input integer unused;
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 7);
            rng = rng ^ (rng << 17);
            random32 = rng[63:32];
        end
    endfunction

    function automatic [63:0] sort_key(input [63:0] record);
        sort_key = {record[63:32], ~record[31], record[30:0]};
    endfunction

    // write monitor
    reg [63:0] seen [0:4095];
    reg        seen_flag [0:4095];
    integer    next_run = 0;
    integer    a, r, i, j, run_size, id;
    reg [63:0] expected [0:63];
    reg [63:0] swap_value;

    initial
        for (a = 0; a < 4096; a = a + 1)
            seen_flag[a] = 1'b0;

    always @(negedge clk) begin
        if (!reset) begin
            if (wr_en) begin
                if (open_parts.size() == 0) begin
                    fail($sformatf("write to %0d with no partition open", wr_addr));
                end else begin
                    id = open_parts[0];
                    if (wr_bank !== part_bank[id])
                        fail($sformatf("write to bank %0d, partition %0d fills bank %0d", wr_bank, id, part_bank[id]));
                    if ({20'd0, wr_addr} >= part_size[id])
                        fail($sformatf("write to %0d beyond %0d records", wr_addr, part_size[id]));
                    if (seen_flag[wr_addr])
                        fail($sformatf("second write to %0d", wr_addr));
                    seen[wr_addr] = wr_data;
                    seen_flag[wr_addr] = 1'b1;
                end
            end

            if (run_done) begin
                if (open_parts.size() == 0) begin
                    fail("run_done with no partition open");
                end else begin
                    id = open_parts[0];
                    if ({26'd0, run_index} != next_run)
                        fail($sformatf("run_done %0d, expected %0d", run_index, next_run));
                    run_size = part_size[id] - 64 * run_index;
                    if (run_size > 64)
                        run_size = 64;
                    for (i = 0; i < run_size; i = i + 1)
                        if (!seen_flag[64 * run_index + i])
                            fail($sformatf("run_done %0d before entry %0d was written", run_index, i));
                    next_run = next_run + 1;
                end
            end

            if (part_done) begin
                if (open_parts.size() == 0) begin
                    fail("part_done with no partition open");
                end else begin
                    id = open_parts.pop_front();
                    check_partition(id);
                end
            end
        end
    end

    task automatic check_partition(input integer id);
        integer n, runs, flush, mismatches;
        begin
            n = part_size[id];
            runs = (n + 63) / 64;
            if ({19'd0, part_records} != n)
                fail($sformatf("part_records %0d, expected %0d", part_records, n));
            if ({25'd0, part_runs} != runs)
                fail($sformatf("part_runs %0d, expected %0d", part_runs, runs));
            if (next_run != runs)
                fail($sformatf("%0d runs reported, expected %0d", next_run, runs));

            mismatches = 0;
            for (r = 0; r < runs; r = r + 1) begin
                run_size = n - 64 * r;
                if (run_size > 64)
                    run_size = 64;
                for (i = 0; i < run_size; i = i + 1)
                    expected[i] = stimulus[part_base[id] + 64 * r + i];
                for (i = 1; i < run_size; i = i + 1)
                    for (j = i; j > 0 && sort_key(expected[j - 1]) > sort_key(expected[j]); j = j - 1) begin
                        swap_value = expected[j];
                        expected[j] = expected[j - 1];
                        expected[j - 1] = swap_value;
                    end
                for (i = 0; i < run_size; i = i + 1)
                    if (!seen_flag[64 * r + i] || seen[64 * r + i] !== expected[i]) begin
                        mismatches = mismatches + 1;
                        if (mismatches <= 5)
                            fail($sformatf("partition %0d run %0d entry %0d: got %h, expected %h",
                                           id, r, i, seen[64 * r + i], expected[i]));
                    end
            end

            flush = cycle - part_end[id];
            if (flush > worst_flush)
                worst_flush = flush;
            if (flush > FLUSH_LIMIT)
                fail($sformatf("flush of %0d clocks for %0d records", flush, n));

            for (a = 0; a < 4096; a = a + 1)
                seen_flag[a] = 1'b0;
            next_run = 0;
            parts_checked = parts_checked + 1;
        end
    endtask

    // Nothing leaves in the clock of a start or abort during a fill, and no
    // merge queue takes more than its run besides the head.
    wire [2:0] stored_0a = dut.merges[0].merge.write_a - dut.merges[0].merge.read_a;
    wire [2:0] stored_0b = dut.merges[0].merge.write_b - dut.merges[0].merge.read_b;
    wire [3:0] stored_1a = dut.merges[1].merge.write_a - dut.merges[1].merge.read_a;
    wire [3:0] stored_1b = dut.merges[1].merge.write_b - dut.merges[1].merge.read_b;
    wire [4:0] stored_2a = dut.merges[2].merge.write_a - dut.merges[2].merge.read_a;
    wire [4:0] stored_2b = dut.merges[2].merge.write_b - dut.merges[2].merge.read_b;
    wire [5:0] stored_3a = dut.merges[3].merge.write_a - dut.merges[3].merge.read_a;
    wire [5:0] stored_3b = dut.merges[3].merge.write_b - dut.merges[3].merge.read_b;

    always @(posedge clk)
        if (!reset) begin
            if (dut.state == 2'd1 && (start || abort) && (wr_en || run_done))
                fail("write or run report in the clock of a start or abort");
            if (stored_0a > 4 || stored_0b > 4 || stored_1a > 8 || stored_1b > 8 ||
                stored_2a > 16 || stored_2b > 16 || stored_3a > 32 || stored_3b > 32)
                fail("merge queue beyond one run");
        end

    // stimulus
    localparam PAT_RANDOM    = 0;
    localparam PAT_SORTED    = 1;
    localparam PAT_REVERSE   = 2;
    localparam PAT_EQUAL     = 3;
    localparam PAT_FEW       = 4;
    localparam PAT_R9        = 5;
    localparam PAT_ZERO      = 6;
    localparam PAT_R9_ZERO   = 7;
    localparam PAT_SIGNS     = 8;

    function automatic [63:0] make_record(input integer pattern, input integer index, input integer n);
        reg [31:0] key, value, position;
        begin
            position = index;
            key = random32(0);
            value = random32(0);
            case (pattern)
                PAT_SORTED:  make_record = {32'd7 + position / 32'd3, position - 32'd2000};
                PAT_REVERSE: make_record = {32'hF000_0000 - position / 32'd5, 32'd5000 - position};
                PAT_EQUAL:   make_record = 64'h0000_0042_FFFF_FFF0;
                PAT_FEW:     make_record = {{29'd0, key[2:0]}, {30'd0, value[1:0]} - 32'd1};
                PAT_R9:      make_record = 64'hFFFF_FFFF_7FFF_FFFF;
                PAT_ZERO:    make_record = 64'd0;
                PAT_R9_ZERO: make_record = key[0] ? 64'hFFFF_FFFF_7FFF_FFFF : (key[1] ? 64'd0 : {key, value});
                PAT_SIGNS:   make_record = {key[31] ? 32'hFFFF_FFFF : 32'd0, value[0] ? 32'h8000_0000 | value : value & 32'h7FFF_FFFF};
                default:     make_record = {key, value};
            endcase
        end
    endfunction

    integer rate_percent = 100;

    task automatic pulse_start(input reg bank);
        begin
            @(negedge clk);
            start = 1'b1;
            start_bank = bank;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    // records sent past the checked size, for the oversize case
    integer extra = 0;

    // Sends one partition. The start pulse may be early, while the previous
    // partition is still flushing. With use_empty the partition ends with a
    // beat that carries no record.
    task automatic send_partition(input integer size, input integer pattern, input integer use_empty,
                                  output integer id);
        integer sent, k, n;
        begin
            n = size + extra;
            id = part_count;
            part_count = part_count + 1;
            part_base[id] = stimulus_used;
            part_size[id] = size;
            part_bank[id] = id[0];
            for (k = 0; k < n; k = k + 1)
                stimulus[stimulus_used + k] = make_record(pattern, k, n);
            stimulus_used = stimulus_used + n;
            if (stimulus_used + 4096 >= MAX_RECORDS)
                stimulus_used = 0;
            open_parts.push_back(id);

            pulse_start(part_bank[id]);

            sent = 0;
            while (sent < n) begin
                @(negedge clk);
                if (!in_valid && (random32(0) % 100) < rate_percent) begin
                    in_valid = 1'b1;
                    in_data = stimulus[part_base[id] + sent];
                    in_last = (sent == n - 1) && use_empty == 0;
                end
                #1;
                if (count_stalls && in_valid && !in_ready)
                    stalls = stalls + 1;
                if (in_valid && in_ready) begin
                    sent = sent + 1;
                    if (sent == n && use_empty == 0)
                        part_end[id] = cycle + 1;
                    @(posedge clk);
                    #1;
                    in_valid = 1'b0;
                    in_last = 1'b0;
                end
            end

            if (use_empty != 0 || n == 0) begin
                @(negedge clk);
                in_valid = 1'b1;
                in_last = 1'b1;
                in_empty = 1'b1;
                in_data = 64'hDEAD_BEEF_DEAD_BEEF;
                #1;
                while (!in_ready) begin
                    @(negedge clk);
                    #1;
                end
                part_end[id] = cycle + 1;
                @(posedge clk);
                #1;
                in_valid = 1'b0;
                in_last = 1'b0;
                in_empty = 1'b0;
            end
        end
    endtask

    task automatic wait_idle;
        integer guard;
        begin
            guard = 0;
            while (open_parts.size() != 0 && guard < 20000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (open_parts.size() != 0)
                fail("partition never reported");
            repeat (3) @(negedge clk);
        end
    endtask

    task automatic run_alone(input integer n, input integer pattern, input integer use_empty);
        integer id;
        begin
            send_partition(n, pattern, use_empty, id);
            wait_idle();
        end
    endtask

    // tests
    integer sizes [0:9];
    integer s, p, id0, id1, k;
    reg [8*32-1:0] test_name;

    initial begin
        sizes[0] = 0;    sizes[1] = 1;    sizes[2] = 15;   sizes[3] = 16;   sizes[4] = 17;
        sizes[5] = 63;   sizes[6] = 64;   sizes[7] = 65;   sizes[8] = 4095; sizes[9] = 4096;

        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "former_sizes";

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (2) @(negedge clk);

        case (test_name)
            "former_sizes": begin
                // every listed size, full rate and link rate
                for (s = 0; s < 10; s = s + 1)
                    run_alone(sizes[s], PAT_RANDOM, 0);
                rate_percent = 81;
                for (s = 0; s < 10; s = s + 1)
                    run_alone(sizes[s], PAT_RANDOM, 0);
                for (k = 0; k < 20; k = k + 1) begin
                    rate_percent = 50 + random32(0) % 51;
                    run_alone(1 + random32(0) % 4096, PAT_RANDOM, 0);
                end

                // every remainder modulo 64, for the worst flush
                rate_percent = 100;
                for (k = 129; k <= 256; k = k + 1)
                    run_alone(k, PAT_RANDOM, 0);
            end

            "former_patterns": begin
                for (p = PAT_SORTED; p <= PAT_FEW; p = p + 1) begin
                    run_alone(4096, p, 0);
                    run_alone(65, p, 0);
                    run_alone(200, p, 0);
                end
                run_alone(3000, PAT_SIGNS, 0);
            end

            "former_r9": begin
                for (p = PAT_R9; p <= PAT_R9_ZERO; p = p + 1)
                    for (s = 1; s < 10; s = s + 1)
                        run_alone(sizes[s], p, 0);
            end

            "former_rate": begin
                // with records always offered, every record after the start
                // must be taken on its own clock
                count_stalls = 1'b1;
                for (p = PAT_RANDOM; p <= PAT_FEW; p = p + 1)
                    run_alone(4096, p, 0);
                run_alone(64, PAT_RANDOM, 0);
                run_alone(65, PAT_RANDOM, 0);
                count_stalls = 1'b0;
                if (stalls != 0)
                    fail($sformatf("%0d clocks with a record offered and not taken", stalls));
            end

            "former_empty_end": begin
                for (s = 0; s < 10; s = s + 1)
                    run_alone(sizes[s], PAT_RANDOM, 1);
                rate_percent = 70;
                for (s = 0; s < 10; s = s + 1)
                    run_alone(sizes[s], PAT_RANDOM, 1);
            end

            "former_oversize": begin
                // records past 4,096 are dropped, with and without an empty end
                extra = 5;
                run_alone(4096, PAT_RANDOM, 0);
                run_alone(4096, PAT_REVERSE, 1);
                extra = 0;
                run_alone(70, PAT_RANDOM, 0);
            end

            "former_back_to_back": begin
                // next start arrives during the flush and waits for it
                rate_percent = 100;
                for (k = 0; k < 12; k = k + 1) begin
                    s = (k % 3 == 0) ? 0 : 1 + random32(0) % 700;
                    send_partition(s, PAT_RANDOM, k % 2, id0);
                end
                send_partition(4096, PAT_FEW, 0, id0);
                send_partition(4095, PAT_REVERSE, 0, id0);
                wait_idle();
            end

            "former_abort": begin
                // abort in mid-partition, then a clean partition
                send_partition_partial(2000, 700);
                run_alone(100, PAT_RANDOM, 0);
                send_partition_partial(300, 64);
                run_alone(4096, PAT_RANDOM, 0);

                // abort withdraws a start that waits for the flush, and the
                // flushing partition still completes
                send_partition(500, PAT_RANDOM, 0, id0);
                pulse_start(1'b1);
                @(negedge clk);
                abort = 1'b1;
                @(negedge clk);
                abort = 1'b0;
                wait_idle();
                repeat (200) @(negedge clk);
                if (in_ready)
                    fail("former still takes records after the withdrawn start");
                run_alone(130, PAT_RANDOM, 0);
            end

            default: fail({"unknown test ", test_name});
        endcase

        repeat (20) @(negedge clk);
        if (open_parts.size() != 0)
            fail("partitions left open");
        $display("%0s: %0d partitions, worst flush %0d clocks, %0d stalls, %0d errors",
                 test_name, parts_checked, worst_flush, stalls, errors);
        if (errors == 0)
            $display("PASS %0s", test_name);
        else
            $display("FAIL %0s", test_name);
        $finish;
    end

    // Sends part of a partition and aborts it. Runs already written stay
    // in the bank, and nothing of the partition may be written afterwards.
    task automatic send_partition_partial(input integer n, input integer stop_at);
        integer id, sent;
        begin
            id = part_count;
            part_count = part_count + 1;
            part_base[id] = stimulus_used;
            part_size[id] = n;
            part_bank[id] = id[0];
            for (sent = 0; sent < n; sent = sent + 1)
                stimulus[stimulus_used + sent] = make_record(PAT_RANDOM, sent, n);
            stimulus_used = stimulus_used + n;
            open_parts.push_back(id);
            pulse_start(part_bank[id]);

            sent = 0;
            while (sent < stop_at) begin
                @(negedge clk);
                in_valid = 1'b1;
                in_data = stimulus[part_base[id] + sent];
                #1;
                if (in_ready) begin
                    sent = sent + 1;
                    @(posedge clk);
                    #1;
                    in_valid = 1'b0;
                end
            end
            // from the clock that takes the abort on, no write may appear
            @(negedge clk);
            abort = 1'b1;
            #1;
            void'(open_parts.pop_back());
            for (sent = 0; sent < 4096; sent = sent + 1)
                seen_flag[sent] = 1'b0;
            next_run = 0;
            @(negedge clk);
            abort = 1'b0;
            repeat (300) @(negedge clk);
        end
    endtask

    initial begin
        #200_000_000;
        $display("FAIL time-out");
        $finish;
    end

endmodule

`default_nettype wire
