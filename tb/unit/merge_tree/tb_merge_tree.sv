// Unit testbench of merge_tree with run_buffer, test chosen with +TEST=<name>
`timescale 1ns / 1ps
`default_nettype none

module tb_merge_tree;

    localparam BUDGET_OVERHEAD = 204;
    localparam RESET_CLOCKS = 10;

    // The flush allows 20 clocks to prime the final run, so we start a merge
    // that long after the final prime_run and the budget starts there.
    localparam PRIME_ALLOWANCE = 20;

    // lane_ctrl raises merge_start two clocks after the former's final run_done
    localparam CARD_START_DELAY = 2;

    localparam PATTERN_RANDOM   = 0;
    localparam PATTERN_SORTED   = 1;
    localparam PATTERN_REVERSE  = 2;
    localparam PATTERN_EQUAL    = 3;
    localparam PATTERN_R9       = 4;
    localparam PATTERN_EXTREMES = 5;
    localparam INJECT_SINGLE = 1;
    localparam INJECT_DOUBLE = 2;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    // run-former side of port A
    reg         write_en = 1'b0;
    reg         write_bank = 1'b0;
    reg  [11:0] write_addr = 12'd0;
    reg  [63:0] write_data = 64'd0;
    reg         inject_single = 1'b0;
    reg         inject_double = 1'b0;

    // tree control
    reg         start = 1'b0;
    reg         start_bank = 1'b0;
    reg  [12:0] start_records = 13'd0;
    reg  [6:0]  start_runs = 7'd0;
    reg         prime_run = 1'b0;
    reg         prime_bank = 1'b0;
    reg  [5:0]  prime_index = 6'd0;
    reg         out_ready = 1'b1;

    wire        out_valid;
    wire        out_end;
    wire [63:0] out_data;
    wire        busy;
    wire        ecc_error;
    wire        ecc_corrected;

    wire [1:0]   tree_a_en;
    wire [23:0]  tree_a_addr;
    wire [1:0]   tree_b_en;
    wire [23:0]  tree_b_addr;
    wire [63:0]  a_rdata;
    wire         a_corrected;
    wire         a_uncorrectable;
    wire [63:0]  b_rdata;
    wire         b_corrected;
    wire         b_uncorrectable;

    // port A belongs to the former on the filling bank and to the tree on the merging bank
    wire [1:0]   write_select = write_en ? (write_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]   a_en = write_select | tree_a_en;
    wire [23:0]  a_addr = {write_select[1] ? write_addr : tree_a_addr[23:12],
                           write_select[0] ? write_addr : tree_a_addr[11:0]};

    run_buffer buffer (
        .clk             (clk),
        .reset           (reset),
        .a_en            (a_en),
        .a_we            (write_select),
        .a_addr          (a_addr),
        .a_wdata         ({write_data, write_data}),
        .a_rdata         (a_rdata),
        .a_corrected     (a_corrected),
        .a_uncorrectable (a_uncorrectable),
        .b_en            (tree_b_en),
        .b_addr          (tree_b_addr),
        .b_rdata         (b_rdata),
        .b_corrected     (b_corrected),
        .b_uncorrectable (b_uncorrectable),
        .inject_single   (inject_single),
        .inject_double   (inject_double)
    );

    merge_tree dut (
        .clk                (clk),
        .reset              (reset),
        .start              (start),
        .start_bank         (start_bank),
        .start_records      (start_records),
        .start_runs         (start_runs),
        .prime_run          (prime_run),
        .prime_bank         (prime_bank),
        .prime_index        (prime_index),
        .rb_a_en            (tree_a_en),
        .rb_a_addr          (tree_a_addr),
        .rb_a_rdata         (a_rdata),
        .rb_a_corrected     (a_corrected),
        .rb_a_uncorrectable (a_uncorrectable),
        .rb_b_en            (tree_b_en),
        .rb_b_addr          (tree_b_addr),
        .rb_b_rdata         (b_rdata),
        .rb_b_corrected     (b_corrected),
        .rb_b_uncorrectable (b_uncorrectable),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_end            (out_end),
        .out_data           (out_data),
        .busy               (busy),
        .ecc_error          (ecc_error),
        .ecc_corrected      (ecc_corrected)
    );

    // bookkeeping
    string  test_name = "";
    integer cycle = 0;
    integer errors = 0;
    integer budget_misses = 0;
    integer partitions_done = 0;
    string  clock_list = "";

    always @(posedge clk)
        cycle <= cycle + 1;

    // Tasks read state just after the edge, because the simulators differ on
    // whether a task resumed by the edge sees the values from before it.
    task automatic tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
        end
    endtask

    // end-of-test findings are printed however many errors came before
    task automatic fail_always(input string message);
        begin
            errors = errors + 1;
            $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
        end
    endtask

    // random numbers, the same under every simulator
    function automatic [63:0] xorshift(input [63:0] state);
        reg [63:0] next;
        begin
            next = state ^ (state << 13);
            next = next ^ (next >> 7);
            xorshift = next ^ (next << 17);
        end
    endfunction

    reg [63:0] data_state = 64'h9E37_79B9_7F4A_7C15;
    reg [63:0] gap_state = 64'hD1B5_4A32_D192_ED03;
    reg [63:0] ready_state = 64'h8CB9_2BA7_2F3D_8DD7;

    task automatic draw(output [63:0] value);
        begin
            data_state = xorshift(data_state);
            value = data_state;
        end
    endtask

    function automatic [64:0] order_word(input [63:0] record);
        order_word = {1'b0, record[63:32], record[31:0] ^ 32'h8000_0000};
    endfunction

    // partition images, one per bank, kept until the bank is filled again
    reg [63:0] layout [0:8191];
    reg [63:0] expected [0:8191];
    reg [63:0] scratch [0:4095];
    integer    bank_records [0:1];
    integer    bank_write_gap [0:1];
    integer    inject_address [0:7];
    integer    inject_kind [0:7];
    reg        bank_double [0:1];
    integer    bank_singles [0:1];
    integer    bank_primed_cycle [0:1];
    integer    planted_singles = 0;
    integer    start_delay = PRIME_ALLOWANCE;

    initial begin
        bank_records[0] = 0;
        bank_records[1] = 0;
        bank_primed_cycle[0] = -PRIME_ALLOWANCE;
        bank_primed_cycle[1] = -PRIME_ALLOWANCE;
        for (int k = 0; k < 8; k = k + 1) begin
            inject_address[k] = -1;
            inject_kind[k] = 0;
        end
    end

    // heap sort of scratch[low .. low+count-1] by the compare word
    task automatic sift(input integer low, input integer root, input integer count);
        integer parent, child;
        reg [63:0] value;
        begin
            parent = root;
            child = 2 * parent + 1;
            while (child < count) begin
                if (child + 1 < count && order_word(scratch[low + child + 1]) > order_word(scratch[low + child]))
                    child = child + 1;
                if (order_word(scratch[low + child]) > order_word(scratch[low + parent])) begin
                    value = scratch[low + parent];
                    scratch[low + parent] = scratch[low + child];
                    scratch[low + child] = value;
                    parent = child;
                    child = 2 * parent + 1;
                end else begin
                    child = count;
                end
            end
        end
    endtask

    task automatic sort_scratch(input integer low, input integer count);
        integer k;
        reg [63:0] value;
        begin
            for (k = count / 2 - 1; k >= 0; k = k - 1)
                sift(low, k, count);
            for (k = count - 1; k > 0; k = k - 1) begin
                value = scratch[low];
                scratch[low] = scratch[low + k];
                scratch[low + k] = value;
                sift(low, 0, k);
            end
        end
    endtask

    function automatic integer run_length(input integer records, input integer run);
        run_length = (records - 64 * run > 64) ? 64 : records - 64 * run;
    endfunction

    function automatic integer run_count(input integer records);
        run_count = (records + 63) / 64;
    endfunction

    // One partition into the image of a bank. Runs are sorted as the run
    // former leaves them, and the expected stream is the whole partition sorted.
    task automatic make_partition(input integer bank, input integer records, input integer pattern,
                                  input integer key_span, input integer value_span);
        integer i, r, position;
        reg [63:0] value;
        reg [31:0] key;
        reg [31:0] data;
        begin
            for (i = 0; i < records; i = i + 1) begin
                draw(value);
                key = (key_span == 0) ? value[63:32] : value[63:32] % key_span;
                data = (value_span == 0) ? value[31:0] : (value[31:0] % value_span) - value_span / 2;
                case (pattern)
                    PATTERN_EQUAL:
                        scratch[i] = {32'h1357_9BDF, 32'hFFFF_FFFE};
                    PATTERN_R9:
                        case (value[2:0])
                            3'd0, 3'd1: scratch[i] = {32'hFFFF_FFFF, 32'h7FFF_FFFF};
                            3'd2, 3'd3: scratch[i] = 64'd0;
                            3'd4:       scratch[i] = {32'hFFFF_FFFF, data};
                            3'd5:       scratch[i] = {32'd0, data};
                            default:    scratch[i] = {key, data};
                        endcase
                    PATTERN_EXTREMES:
                        scratch[i] = value[0] ? {32'hFFFF_FFFF, 32'h7FFF_FFFF} : 64'd0;
                    default:
                        scratch[i] = {key, data};
                endcase
            end

            if (pattern == PATTERN_SORTED || pattern == PATTERN_REVERSE) begin
                sort_scratch(0, records);
                for (i = 0; i < records; i = i + 1)
                    expected[4096 * bank + i] = scratch[i];
                // reverse order puts the largest records in run 0 and the smallest in the short final run
                position = records;
                for (r = 0; r < run_count(records); r = r + 1) begin
                    if (pattern == PATTERN_REVERSE)
                        position = position - run_length(records, r);
                    else
                        position = 64 * r;
                    for (i = 0; i < run_length(records, r); i = i + 1)
                        layout[4096 * bank + 64 * r + i] = scratch[position + i];
                end
            end else begin
                for (r = 0; r < run_count(records); r = r + 1)
                    sort_scratch(64 * r, run_length(records, r));
                for (i = 0; i < records; i = i + 1)
                    layout[4096 * bank + i] = scratch[i];
                sort_scratch(0, records);
                for (i = 0; i < records; i = i + 1)
                    expected[4096 * bank + i] = scratch[i];
            end

            bank_records[bank] = records;
            bank_double[bank] = 1'b0;
            bank_singles[bank] = 0;
            for (i = 0; i < 4; i = i + 1)
                inject_address[4 * bank + i] = -1;
        end
    endtask

    task automatic plant_error(input integer bank, input integer slot, input integer address, input integer kind);
        begin
            inject_address[4 * bank + slot] = address;
            inject_kind[4 * bank + slot] = kind;
            if (kind == INJECT_DOUBLE) begin
                bank_double[bank] = 1'b1;
            end else begin
                bank_singles[bank] = bank_singles[bank] + 1;
                planted_singles = planted_singles + 1;
            end
        end
    endtask

    // Write a bank as the run former does, a record a clock with optional idle
    // clocks, and prime each run in the clock that writes its last entry.
    task automatic fill_bank(input integer bank);
        integer i, k;
        reg [31:0] roll;
        begin
            for (i = 0; i < bank_records[bank]; i = i + 1) begin
                if (bank_write_gap[bank] > 0) begin
                    gap_state = xorshift(gap_state);
                    roll = gap_state[31:0];
                    while (roll % 1000 < bank_write_gap[bank]) begin
                        write_en <= 1'b0;
                        prime_run <= 1'b0;
                        tick;
                        gap_state = xorshift(gap_state);
                        roll = gap_state[31:0];
                    end
                end

                // the injection pulse gets a clock of its own, so it lands on this record
                for (k = 0; k < 4; k = k + 1)
                    if (inject_address[4 * bank + k] == i) begin
                        write_en <= 1'b0;
                        prime_run <= 1'b0;
                        inject_single <= inject_kind[4 * bank + k] == INJECT_SINGLE;
                        inject_double <= inject_kind[4 * bank + k] == INJECT_DOUBLE;
                        tick;
                        inject_single <= 1'b0;
                        inject_double <= 1'b0;
                    end

                write_en <= 1'b1;
                write_bank <= bank[0];
                write_addr <= i[11:0];
                write_data <= layout[4096 * bank + i];
                prime_run <= (i % 64 == 63) || (i == bank_records[bank] - 1);
                prime_bank <= bank[0];
                prime_index <= i[11:6];
                tick;
            end
            write_en <= 1'b0;
            prime_run <= 1'b0;
            bank_primed_cycle[bank] = (bank_records[bank] == 0) ? -PRIME_ALLOWANCE : cycle - 1;
        end
    endtask

    // back-pressure, in tenths of a percent of clocks with out_ready high
    integer ready_permille = 1000;

    always @(posedge clk) begin
        ready_state <= xorshift(ready_state);
        out_ready <= ready_permille >= 1000 || ready_state[31:0] % 1000 < ready_permille;
    end

    // output monitor
    reg         merge_open = 1'b0;
    reg         merge_bank = 1'b0;
    integer     merge_records = 0;
    integer     received = 0;
    integer     start_cycle = 0;
    integer     first_cycle = -1;
    integer     end_cycle = 0;
    integer     stall_clocks = 0;
    integer     ready_low_clocks = 0;
    integer     merges_done = 0;
    integer     corrected_pulses = 0;
    reg         error_at_end = 1'b0;
    reg         check_data = 1'b1;
    reg         held = 1'b0;
    reg  [63:0] held_data = 64'd0;
    reg         held_end = 1'b0;
    integer     mismatches = 0;
    integer     unknown_clocks = 0;
    string      unknown_text = "";
    integer     last_prime_cycle [0:1];

    initial begin
        last_prime_cycle[0] = 0;
        last_prime_cycle[1] = 0;
    end

    always @(posedge clk) begin
        if (!reset) begin
            // reduction XOR rather than $isunknown, which Icarus gets wrong on a concatenation
            if (^{out_valid, busy, ecc_error, ecc_corrected, tree_a_en, tree_b_en} === 1'bx) begin
                if (unknown_clocks == 0)
                    unknown_text = $sformatf("cycle %0d, out_valid %b busy %b ecc_error %b ecc_corrected %b rb_a_en %b rb_b_en %b",
                                              cycle, out_valid, busy, ecc_error, ecc_corrected, tree_a_en, tree_b_en);
                unknown_clocks <= unknown_clocks + 1;
            end

            if (prime_run)
                last_prime_cycle[prime_bank] <= cycle;

            if (|(write_select & tree_a_en))
                fail($sformatf("tree reads port A of bank %0d while the former writes it", write_bank));

            // the tree ORs the two banks of a port, so it reads one bank a clock
            if (tree_b_en === 2'b11)
                fail("tree reads port B of both banks in one clock");

            // port A is the tree's only on the bank that it is merging
            if (|(tree_a_en & ~(merge_open ? (merge_bank ? 2'b10 : 2'b01) : 2'b00)))
                fail($sformatf("tree reads port A (rb_a_en %b) outside the merge of that bank", tree_a_en));

            if (ecc_corrected === 1'b1)
                corrected_pulses <= corrected_pulses + 1;

            if (start) begin
                if (merge_open)
                    fail("start before the previous end beat");
                merge_open <= 1'b1;
                merge_bank <= start_bank;
                merge_records <= {19'd0, start_records};
                received <= 0;
                start_cycle <= cycle;
                first_cycle <= -1;
                stall_clocks <= 0;
                ready_low_clocks <= 0;
                mismatches <= 0;
            end

            if (merge_open && busy !== 1'b1)
                fail("busy low before the end beat");

            if (merge_open && !out_ready)
                ready_low_clocks <= ready_low_clocks + 1;

            if (out_valid && out_ready) begin
                if (!merge_open) begin
                    fail("output beat with no merge running");
                end else if (out_end) begin
                    if (received != merge_records)
                        fail($sformatf("end beat after %0d of %0d records", received, merge_records));
                    merge_open <= 1'b0;
                    end_cycle <= cycle;
                    error_at_end <= ecc_error;
                    merges_done <= merges_done + 1;
                end else if (received >= merge_records) begin
                    fail($sformatf("record %h beyond the %0d records of the partition", out_data, merge_records));
                end else begin
                    if (^out_data === 1'bx)
                        fail($sformatf("unknown data in record %0d", received));
                    else if (check_data && out_data !== expected[4096 * merge_bank + received]) begin
                        mismatches <= mismatches + 1;
                        if (mismatches < 5)
                            fail($sformatf("record %0d is %h, expected %h", received, out_data,
                                           expected[4096 * merge_bank + received]));
                        else
                            errors = errors + 1;
                    end
                    if (received == 0)
                        first_cycle <= cycle;
                    received <= received + 1;
                end
            end else if (merge_open && out_ready && received > 0 && received < merge_records) begin
                stall_clocks <= stall_clocks + 1;
            end

            if (held && (out_valid !== 1'b1 || out_data !== held_data || out_end !== held_end))
                fail("output beat changed or withdrawn before it moved");
            held <= out_valid && !out_ready;
            held_data <= out_data;
            held_end <= out_end;
        end
    end

    task automatic wait_idle(input integer limit);
        integer waited;
        begin
            waited = 0;
            while (busy !== 1'b0 && waited < limit) begin
                tick;
                waited = waited + 1;
            end
            if (busy !== 1'b0)
                fail($sformatf("busy still high after %0d clocks", limit));
        end
    endtask

    // Start the merge of one bank and follow it to the end beat. The budget
    // applies only while out_ready stays high. A double error leaves one
    // record wrong, so then only the count and the flags are checked.
    task automatic run_merge(input integer bank, input integer label);
        integer records, limit, waited, done_before, clocks, budget;
        string  verdict;
        string  budget_text;
        begin
            records = bank_records[bank];
            wait_idle(20000);
            while (cycle - bank_primed_cycle[bank] < start_delay)
                tick;
            done_before = merges_done;
            check_data = !bank_double[bank];
            start <= 1'b1;
            start_bank <= bank[0];
            start_records <= records[12:0];
            start_runs <= 7'(run_count(records));
            tick;
            start <= 1'b0;

            limit = 4 * (records + BUDGET_OVERHEAD) * 1000 / ready_permille + 2000;
            waited = 0;
            while (merges_done == done_before && waited < limit) begin
                tick;
                waited = waited + 1;
            end

            if (merges_done == done_before) begin
                fail($sformatf("partition %0d of %0d records: no end beat within %0d clocks (%0d records out)",
                               label, records, limit, received));
                $display("MERGE %s part=%0d bank=%0d records=%0d clocks=timeout budget=- first=- stalls=-",
                         test_name, label, bank, records);
                clock_list = {clock_list, " timeout"};
                merge_open = 1'b0;
            end else begin
                clocks = end_cycle - start_cycle;
                budget = records + BUDGET_OVERHEAD;
                verdict = "";
                budget_text = "-";
                if (ready_low_clocks == 0) begin
                    budget_text = $sformatf("%0d", budget);
                    if (clocks > budget) begin
                        budget_misses = budget_misses + 1;
                        verdict = " OVER BUDGET";
                        fail($sformatf("partition %0d of %0d records took %0d merge clocks, budget %0d",
                                       label, records, clocks, budget));
                    end
                end

                if (error_at_end !== bank_double[bank])
                    fail($sformatf("ecc_error %b at the end beat, expected %b", error_at_end, bank_double[bank]));

                $display("MERGE %s part=%0d bank=%0d records=%0d clocks=%0d budget=%s from_prime=%0d first=%0d stalls=%0d ecc_error=%b%s",
                         test_name, label, bank, records, clocks,
                         budget_text, records == 0 ? clocks : end_cycle - last_prime_cycle[bank],
                         first_cycle < 0 ? -1 : first_cycle - start_cycle, stall_clocks, error_at_end, verdict);
                clock_list = {clock_list, $sformatf(" %0d", clocks)};
            end
            partitions_done = partitions_done + 1;
            tick;
        end
    endtask

    // fill, then merge, nothing overlapped
    integer fill_gap = 0;

    task automatic one_partition(input integer bank, input integer records, input integer pattern,
                                 input integer key_span, input integer value_span);
        begin
            make_partition(bank, records, pattern, key_span, value_span);
            bank_write_gap[bank] = fill_gap;
            fill_bank(bank);
            run_merge(bank, partitions_done);
        end
    endtask

    // Each partition fills its bank while the previous one merges from the
    // other bank, as in a lane at full rate.
    integer pingpong_records [0:7];
    integer pingpong_pattern [0:7];
    integer pingpong_key_span [0:7];
    integer pingpong_gap [0:7];
    integer pingpong_inject_address [0:15];
    integer pingpong_inject_kind [0:15];
    reg     pingpong_filled [0:7];
    reg     pingpong_merged [0:7];

    initial
        for (int k = 0; k < 16; k = k + 1) begin
            pingpong_inject_address[k] = -1;
            pingpong_inject_kind[k] = 0;
        end

    task automatic pingpong(input integer count);
        integer p;
        begin
            for (p = 0; p < count; p = p + 1) begin
                pingpong_filled[p] = 1'b0;
                pingpong_merged[p] = 1'b0;
            end
            fork
                begin : writer
                    integer w;
                    for (w = 0; w < count; w = w + 1) begin
                        if (w >= 2)
                            while (!pingpong_merged[w - 2])
                                tick;
                        tick;
                        make_partition(w % 2, pingpong_records[w], pingpong_pattern[w], pingpong_key_span[w], 0);
                        for (int k = 0; k < 2; k = k + 1)
                            if (pingpong_inject_address[2 * w + k] >= 0)
                                plant_error(w % 2, k, pingpong_inject_address[2 * w + k], pingpong_inject_kind[2 * w + k]);
                        bank_write_gap[w % 2] = pingpong_gap[w];
                        fill_bank(w % 2);
                        pingpong_filled[w] = 1'b1;
                    end
                end
                begin : merger
                    integer m;
                    for (m = 0; m < count; m = m + 1) begin
                        while (!pingpong_filled[m])
                            tick;
                        tick;
                        run_merge(m % 2, partitions_done);
                        pingpong_merged[m] = 1'b1;
                    end
                end
            join
        end
    endtask

    // tests
    integer size_index;
    integer short_sizes [0:6];
    integer timeout_clocks = 4000000;

    initial begin
        if (!$value$plusargs("TEST=%s", test_name)) begin
            $display("FAIL (none): no +TEST=<name> given");
            $finish;
        end

        repeat (RESET_CLOCKS) tick;
        reset <= 1'b0;
        repeat (20) tick;

        // Block RAM holds zeros after configuration. We give both banks and
        // both leaf sets the same start by filling and priming each bank with
        // a partition of zero records that is never merged. Without it, Icarus
        // starts these memories unknown and the merge of sentinels goes unknown.
        if (!$test$plusargs("NO_SCRUB")) begin
            for (int bank = 0; bank < 2; bank = bank + 1) begin
                for (int i = 0; i < 4096; i = i + 1)
                    layout[4096 * bank + i] = 64'd0;
                bank_records[bank] = 4096;
                bank_write_gap[bank] = 0;
                fill_bank(bank);
            end
            repeat (200) tick;
            bank_records[0] = 0;
            bank_records[1] = 0;
        end

        if (test_name == "merge_sorted") begin
            one_partition(0, 4096, PATTERN_SORTED, 0, 0);
            one_partition(1, 4096, PATTERN_SORTED, 64, 256);
        end else if (test_name == "merge_card") begin
            // the start as the lane gives it, with records at the link's rate
            start_delay = CARD_START_DELAY;
            fill_gap = 186;
            one_partition(0, 4096, PATTERN_SORTED, 0, 0);
            one_partition(1, 4096, PATTERN_REVERSE, 0, 0);
            one_partition(0, 4096, PATTERN_EQUAL, 0, 0);
            one_partition(1, 4096, PATTERN_RANDOM, 0, 0);
            one_partition(0, 4096, PATTERN_RANDOM, 64, 256);
            one_partition(1, 4033, PATTERN_RANDOM, 0, 0);
            fill_gap = 0;
            one_partition(0, 4096, PATTERN_SORTED, 0, 0);
            one_partition(1, 4096, PATTERN_REVERSE, 0, 0);
            one_partition(0, 65, PATTERN_RANDOM, 0, 0);
        end else if (test_name == "merge_reverse") begin
            one_partition(0, 4096, PATTERN_REVERSE, 0, 0);
            one_partition(1, 1000, PATTERN_REVERSE, 0, 0);
        end else if (test_name == "merge_equal") begin
            one_partition(0, 4096, PATTERN_EQUAL, 0, 0);
            one_partition(1, 100, PATTERN_EQUAL, 0, 0);
        end else if (test_name == "merge_random") begin
            one_partition(0, 4096, PATTERN_RANDOM, 0, 0);
            one_partition(1, 4096, PATTERN_RANDOM, 16, 8);
            one_partition(0, 3001, PATTERN_RANDOM, 0, 0);
            one_partition(1, 4096, PATTERN_RANDOM, 1, 0);
        end else if (test_name == "merge_short") begin
            short_sizes[0] = 0;
            short_sizes[1] = 1;
            short_sizes[2] = 63;
            short_sizes[3] = 64;
            short_sizes[4] = 65;
            short_sizes[5] = 127;
            short_sizes[6] = 1000;
            for (size_index = 0; size_index < 7; size_index = size_index + 1)
                one_partition(size_index % 2, short_sizes[size_index], PATTERN_RANDOM, 0, 0);
        end else if (test_name == "merge_r9") begin
            one_partition(0, 4096, PATTERN_R9, 0, 0);
            one_partition(1, 65, PATTERN_EXTREMES, 0, 0);
            one_partition(0, 1000, PATTERN_EXTREMES, 0, 0);
            one_partition(1, 4096, PATTERN_R9, 4, 4);
        end else if (test_name == "merge_backpressure") begin
            ready_permille = 500;
            one_partition(0, 4096, PATTERN_RANDOM, 0, 0);
            ready_permille = 900;
            one_partition(1, 4096, PATTERN_SORTED, 0, 0);
            ready_permille = 100;
            one_partition(0, 1000, PATTERN_RANDOM, 32, 0);
            ready_permille = 500;
            one_partition(1, 65, PATTERN_RANDOM, 0, 0);
            ready_permille = 1000;
        end else if (test_name == "merge_pingpong") begin
            // gap 186 per mille is the link's record rate against the core clock
            pingpong_records[0] = 4096; pingpong_pattern[0] = PATTERN_RANDOM;  pingpong_key_span[0] = 0;  pingpong_gap[0] = 0;
            pingpong_records[1] = 4096; pingpong_pattern[1] = PATTERN_SORTED;  pingpong_key_span[1] = 0;  pingpong_gap[1] = 0;
            pingpong_records[2] = 4096; pingpong_pattern[2] = PATTERN_REVERSE; pingpong_key_span[2] = 0;  pingpong_gap[2] = 186;
            pingpong_records[3] = 4096; pingpong_pattern[3] = PATTERN_RANDOM;  pingpong_key_span[3] = 64; pingpong_gap[3] = 186;
            pingpong_records[4] = 1000; pingpong_pattern[4] = PATTERN_RANDOM;  pingpong_key_span[4] = 0;  pingpong_gap[4] = 0;
            pingpong_records[5] = 4096; pingpong_pattern[5] = PATTERN_EQUAL;   pingpong_key_span[5] = 0;  pingpong_gap[5] = 0;
            pingpong(6);
        end else if (test_name == "merge_ecc") begin
            // one error read while priming, one on a refill
            make_partition(0, 4096, PATTERN_RANDOM, 0, 0);
            plant_error(0, 0, 64 * 3 + 5, INJECT_SINGLE);
            plant_error(0, 1, 64 * 10 + 40, INJECT_SINGLE);
            ecc_partition(0);

            make_partition(1, 4096, PATTERN_RANDOM, 0, 0);
            plant_error(1, 0, 64 * 20 + 50, INJECT_DOUBLE);
            ecc_partition(1);

            make_partition(0, 4096, PATTERN_RANDOM, 0, 0);
            plant_error(0, 0, 64 * 7 + 2, INJECT_DOUBLE);
            ecc_partition(0);

            make_partition(1, 4096, PATTERN_RANDOM, 0, 0);
            ecc_partition(1);

            // errors primed into the idle set must not show in the merge running beside them
            pingpong_records[0] = 4096; pingpong_pattern[0] = PATTERN_RANDOM; pingpong_key_span[0] = 0; pingpong_gap[0] = 0;
            pingpong_records[1] = 4096; pingpong_pattern[1] = PATTERN_RANDOM; pingpong_key_span[1] = 0; pingpong_gap[1] = 0;
            pingpong_records[2] = 4096; pingpong_pattern[2] = PATTERN_RANDOM; pingpong_key_span[2] = 0; pingpong_gap[2] = 0;
            pingpong_inject_address[2] = 64 * 2 + 3;   pingpong_inject_kind[2] = INJECT_DOUBLE;
            pingpong_inject_address[3] = 64 * 5 + 1;   pingpong_inject_kind[3] = INJECT_SINGLE;
            pingpong_inject_address[4] = 64 * 30 + 20; pingpong_inject_kind[4] = INJECT_SINGLE;
            pingpong(3);
        end else begin
            $display("FAIL %s: unknown test", test_name);
            $finish;
        end

        repeat (50) tick;
        if (out_valid !== 1'b0)
            fail_always("output valid after the last end beat");
        if (corrected_pulses != planted_singles)
            fail_always($sformatf("ecc_corrected pulsed %0d times in the test for %0d single-bit errors",
                                  corrected_pulses, planted_singles));
        if (unknown_clocks != 0)
            fail_always($sformatf("unknown control outputs in %0d clocks, first at %s", unknown_clocks, unknown_text));

        if (errors == 0)
            $display("PASS %s: %0d partitions, merge clocks%s", test_name, partitions_done, clock_list);
        else
            $display("FAIL %s: %0d errors, %0d budget misses, %0d partitions, merge clocks%s",
                     test_name, errors, budget_misses, partitions_done, clock_list);
        $finish;
    end

    // fill and merge one bank with planted errors
    task automatic ecc_partition(input integer bank);
        integer pulses_before, pulses;
        begin
            pulses_before = corrected_pulses;
            bank_write_gap[bank] = 0;
            fill_bank(bank);
            run_merge(bank, partitions_done);
            repeat (20) tick;
            pulses = corrected_pulses - pulses_before;
            $display("ECC %s part=%0d singles=%0d doubles=%0d ecc_corrected=%0d ecc_error=%b",
                     test_name, partitions_done - 1, bank_singles[bank], bank_double[bank] ? 1 : 0,
                     pulses, error_at_end);
            if (pulses != bank_singles[bank])
                fail($sformatf("ecc_corrected pulsed %0d times for %0d single-bit errors", pulses, bank_singles[bank]));
        end
    endtask

    initial begin
        if ($value$plusargs("TIMEOUT=%d", timeout_clocks)) begin end
        repeat (timeout_clocks) @(posedge clk);
        $display("FAIL %s: simulation limit of %0d clocks reached", test_name, timeout_clocks);
        $finish;
    end

endmodule

`default_nettype wire
