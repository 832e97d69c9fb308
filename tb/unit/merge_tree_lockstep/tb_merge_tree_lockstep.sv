// merge_tree beside merge_tree_ref, each with its own run buffer, output streams compared beat by beat
`timescale 1ns / 1ps
`default_nettype none

module tb_merge_tree_lockstep;

    localparam RESET_CLOCKS = 10;
    localparam REPORT_LIMIT = 20;
    localparam ERROR_LIMIT = 200;
    localparam MISMATCH_LIMIT = 50;
    localparam WAIT_LIMIT = 2000000;

    // states of merge_tree_ref
    localparam [3:0] IDLE  = 4'd0;
    localparam [3:0] WAIT  = 4'd1;
    localparam [3:0] FILL5 = 4'd2;
    localparam [3:0] FILL4 = 4'd3;
    localparam [3:0] FILL3 = 4'd4;
    localparam [3:0] FILL2 = 4'd5;
    localparam [3:0] FILL1 = 4'd6;
    localparam [3:0] RUN   = 4'd7;
    localparam [3:0] LAST  = 4'd8;
    localparam [3:0] DRAIN = 4'd9;

    // record patterns
    localparam RANDOM     = 0;
    localparam DUPLICATES = 1;
    localparam FEW        = 2;
    localparam EQUAL      = 3;
    localparam EXTREMES   = 4;
    localparam SORTED     = 5;
    localparam REVERSE    = 6;
    localparam STREAKS    = 7;
    localparam SEGMENTS   = 8;
    localparam ROUND      = 9;
    localparam SPREAD     = 10;
    localparam PATTERNS   = 11;

    // out_ready modes
    localparam READY_HIGH   = 0;
    localparam READY_RANDOM = 1;
    localparam READY_BURSTS = 2;
    localparam READY_STALLS = 3;

    // what follows a reset in mid-merge
    localparam START_OTHER = 0;
    localparam START_EMPTY = 1;
    localparam PRIME_FIRST = 2;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg     reset = 1'b1;
    integer clock = 0;

    always @(posedge clk)
        clock <= clock + 1;

    // run-former side of port A, shared by both buffers
    reg         write_en = 1'b0;
    reg         write_bank = 1'b0;
    reg  [11:0] write_addr = 12'd0;
    reg  [63:0] write_data = 64'd0;
    reg         inject_single = 1'b0;
    reg         inject_double = 1'b0;

    reg         start = 1'b0;
    reg         start_bank = 1'b0;
    reg  [12:0] start_records = 13'd0;
    reg  [6:0]  start_runs = 7'd0;
    reg         prime_run = 1'b0;
    reg         prime_bank = 1'b0;
    reg  [5:0]  prime_index = 6'd0;

    // Holding the end beat needs out_ready low in the clock the reference
    // enters LAST, so the hold looks at its state directly.
    reg         ready_drawn = 1'b1;
    reg         hold_end = 1'b0;
    wire        out_ready = ready_drawn && !(hold_end && reference.state == LAST);

    wire [1:0]  write_select = write_en ? (write_bank ? 2'b10 : 2'b01) : 2'b00;

    // reference side
    wire [1:0]   ref_rb_a_en;
    wire [23:0]  ref_rb_a_addr;
    wire [1:0]   ref_rb_b_en;
    wire [23:0]  ref_rb_b_addr;
    wire [127:0] ref_a_rdata;
    wire [1:0]   ref_a_corrected;
    wire [1:0]   ref_a_uncorrectable;
    wire [127:0] ref_b_rdata;
    wire [1:0]   ref_b_corrected;
    wire [1:0]   ref_b_uncorrectable;
    wire         ref_out_valid;
    wire         ref_out_end;
    wire [63:0]  ref_out_data;
    wire         ref_busy;
    wire         ref_ecc_error;
    wire         ref_ecc_corrected;

    run_buffer_ref #(
        .REQUEST_STAGE (0)
    ) ref_buffer (
        .clk             (clk),
        .reset           (reset),
        .a_en            (write_select | ref_rb_a_en),
        .a_we            (write_select),
        .a_addr          ({write_select[1] ? write_addr : ref_rb_a_addr[23:12],
                           write_select[0] ? write_addr : ref_rb_a_addr[11:0]}),
        .a_wdata         ({write_data, write_data}),
        .a_rdata         (ref_a_rdata),
        .a_corrected     (ref_a_corrected),
        .a_uncorrectable (ref_a_uncorrectable),
        .b_en            (ref_rb_b_en),
        .b_addr          (ref_rb_b_addr),
        .b_rdata         (ref_b_rdata),
        .b_corrected     (ref_b_corrected),
        .b_uncorrectable (ref_b_uncorrectable),
        .inject_single   (inject_single),
        .inject_double   (inject_double)
    );

    merge_tree_ref reference (
        .clk                (clk),
        .reset              (reset),
        .start              (start),
        .start_bank         (start_bank),
        .start_records      (start_records),
        .start_runs         (start_runs),
        .prime_run          (prime_run),
        .prime_bank         (prime_bank),
        .prime_index        (prime_index),
        .rb_a_en            (ref_rb_a_en),
        .rb_a_addr          (ref_rb_a_addr),
        .rb_a_rdata         (ref_a_rdata),
        .rb_a_corrected     (ref_a_corrected),
        .rb_a_uncorrectable (ref_a_uncorrectable),
        .rb_b_en            (ref_rb_b_en),
        .rb_b_addr          (ref_rb_b_addr),
        .rb_b_rdata         (ref_b_rdata),
        .rb_b_corrected     (ref_b_corrected),
        .rb_b_uncorrectable (ref_b_uncorrectable),
        .out_valid          (ref_out_valid),
        .out_ready          (out_ready),
        .out_end            (ref_out_end),
        .out_data           (ref_out_data),
        .busy               (ref_busy),
        .ecc_error          (ref_ecc_error),
        .ecc_corrected      (ref_ecc_corrected)
    );

    // side under test
    wire [1:0]   dut_rb_a_en;
    wire [23:0]  dut_rb_a_addr;
    wire [1:0]   dut_rb_b_en;
    wire [23:0]  dut_rb_b_addr;
    wire [63:0]  dut_a_rdata;
    wire         dut_a_corrected;
    wire         dut_a_uncorrectable;
    wire [63:0]  dut_b_rdata;
    wire         dut_b_corrected;
    wire         dut_b_uncorrectable;
    wire         dut_out_valid;
    wire         dut_out_end;
    wire [63:0]  dut_out_data;
    wire         dut_busy;
    wire         dut_ecc_error;
    wire         dut_ecc_corrected;

    run_buffer dut_buffer (
        .clk             (clk),
        .reset           (reset),
        .a_en            (write_select | dut_rb_a_en),
        .a_we            (write_select),
        .a_addr          ({write_select[1] ? write_addr : dut_rb_a_addr[23:12],
                           write_select[0] ? write_addr : dut_rb_a_addr[11:0]}),
        .a_wdata         ({write_data, write_data}),
        .a_rdata         (dut_a_rdata),
        .a_corrected     (dut_a_corrected),
        .a_uncorrectable (dut_a_uncorrectable),
        .b_en            (dut_rb_b_en),
        .b_addr          (dut_rb_b_addr),
        .b_rdata         (dut_b_rdata),
        .b_corrected     (dut_b_corrected),
        .b_uncorrectable (dut_b_uncorrectable),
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
        .rb_a_en            (dut_rb_a_en),
        .rb_a_addr          (dut_rb_a_addr),
        .rb_a_rdata         (dut_a_rdata),
        .rb_a_corrected     (dut_a_corrected),
        .rb_a_uncorrectable (dut_a_uncorrectable),
        .rb_b_en            (dut_rb_b_en),
        .rb_b_addr          (dut_rb_b_addr),
        .rb_b_rdata         (dut_b_rdata),
        .rb_b_corrected     (dut_b_corrected),
        .rb_b_uncorrectable (dut_b_uncorrectable),
        .out_valid          (dut_out_valid),
        .out_ready          (out_ready),
        .out_end            (dut_out_end),
        .out_data           (dut_out_data),
        .busy               (dut_busy),
        .ecc_error          (dut_ecc_error),
        .ecc_corrected      (dut_ecc_corrected)
    );

    // bookkeeping
    string  scenario = "reset";
    integer label = -1;
    integer errors = 0;
    integer mismatches = 0;
    integer mismatch_clocks = 0;
    integer coverage_misses = 0;
    reg     differ;
    reg     long_mode = 1'b0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT)
                $display("ERROR clock %0d: %s (%s, partition %0d)", clock, message, scenario, label);
        end
    endtask

    // Tasks act just after the edge, so they see the values of the clock
    // that has just begun, and what they drive is sampled at its end.
    task automatic tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // Output streams. Each tree's beats are queued as they move and the two
    // queues are compared in order, because the tree under test reads the
    // run buffer a clock later and may move a beat later than the reference.
    // An end beat carries ecc_error and the number of ecc_corrected pulses
    // since the one before.
    reg  [64:0] ref_stream [$];
    reg  [64:0] dut_stream [$];
    integer     ref_pulses = 0;
    integer     dut_pulses = 0;
    integer     beats_compared = 0;
    integer     beats_dropped = 0;

    function automatic [64:0] stream_beat(input end_beat, input [63:0] data, input ecc_error, input integer pulses);
        begin
            if (end_beat)
                stream_beat = {1'b1, ecc_error, 31'd0, 32'(pulses)};
            else
                stream_beat = {1'b0, data};
        end
    endfunction

    function automatic string beat_text(input [64:0] beat);
        begin
            if (beat[64])
                beat_text = $sformatf("end beat (ecc_error %b, %0d corrected)", beat[63], beat[31:0]);
            else
                beat_text = $sformatf("record %0h", beat[63:0]);
        end
    endfunction

    always @(negedge clk) begin
        differ = 1'b0;
        if (reset) begin
            beats_dropped = beats_dropped + ref_stream.size() + dut_stream.size();
            ref_stream.delete();
            dut_stream.delete();
            ref_pulses = 0;
            dut_pulses = 0;
        end else begin
            if (ref_ecc_corrected)
                ref_pulses = ref_pulses + 1;
            if (dut_ecc_corrected)
                dut_pulses = dut_pulses + 1;
            if (ref_out_valid && out_ready) begin
                ref_stream.push_back(stream_beat(ref_out_end, ref_out_data, ref_ecc_error, ref_pulses));
                if (ref_out_end)
                    ref_pulses = 0;
            end
            if (dut_out_valid && out_ready) begin
                dut_stream.push_back(stream_beat(dut_out_end, dut_out_data, dut_ecc_error, dut_pulses));
                if (dut_out_end)
                    dut_pulses = 0;
            end
            while (ref_stream.size() > 0 && dut_stream.size() > 0) begin
                if (ref_stream[0] !== dut_stream[0]) begin
                    differ = 1'b1;
                    mismatches = mismatches + 1;
                    if (mismatches <= REPORT_LIMIT)
                        $display("ERROR clock %0d: beat %0d is %s in merge_tree_ref and %s in merge_tree (%s, partition %0d)",
                                 clock, beats_compared, beat_text(ref_stream[0]), beat_text(dut_stream[0]), scenario, label);
                end
                beats_compared = beats_compared + 1;
                void'(ref_stream.pop_front());
                void'(dut_stream.pop_front());
            end
        end
        if (differ) begin
            mismatch_clocks = mismatch_clocks + 1;
            if (mismatch_clocks == MISMATCH_LIMIT) begin
                $display("FAIL lockstep: stopped after %0d clocks with a mismatch, %0d beat mismatches, first beats above",
                         mismatch_clocks, mismatches);
                $finish;
            end
        end
    end

    // random numbers, the same on every run with the same seed
    function automatic [63:0] xorshift(input [63:0] value);
        reg [63:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 7);
            xorshift = mixed ^ (mixed << 17);
        end
    endfunction

    reg [63:0] data_state = 64'h6A09_E667_F3BC_C908;
    reg [63:0] control_state = 64'hBB67_AE85_84CA_A73B;
    reg [63:0] ready_state = 64'h3C6E_F372_FE94_F82B;

    task automatic draw(output [63:0] value);
        begin
            data_state = xorshift(data_state);
            value = data_state;
        end
    endtask

    // a choice below limit
    function automatic integer choose(input integer limit);
        begin
            control_state = xorshift(control_state);
            choose = (limit <= 1) ? 0 : int'(control_state[31:0] % limit);
        end
    endfunction

    function automatic [63:0] order_word(input [63:0] record);
        order_word = {record[63:32], record[31:0] ^ 32'h8000_0000};
    endfunction

    function automatic [63:0] scramble(input [63:0] record);
        reg [63:0] mixed;
        begin
            mixed = (record ^ (record >> 31)) * 64'h9E37_79B9_7F4A_7C15;
            scramble = mixed ^ (mixed >> 29);
        end
    endfunction

    function automatic string pattern_name(input integer pattern);
        case (pattern)
            RANDOM:     pattern_name = "random";
            DUPLICATES: pattern_name = "duplicates";
            FEW:        pattern_name = "few";
            EQUAL:      pattern_name = "equal";
            EXTREMES:   pattern_name = "extremes";
            SORTED:     pattern_name = "sorted";
            REVERSE:    pattern_name = "reverse";
            STREAKS:    pattern_name = "streaks";
            SEGMENTS:   pattern_name = "segments";
            ROUND:      pattern_name = "round";
            SPREAD:     pattern_name = "spread";
            default:    pattern_name = "?";
        endcase
    endfunction

    function automatic string ready_name(input integer mode);
        case (mode)
            READY_HIGH:   ready_name = "high";
            READY_RANDOM: ready_name = "random";
            READY_BURSTS: ready_name = "bursts";
            READY_STALLS: ready_name = "stalls";
            default:      ready_name = "?";
        endcase
    endfunction

    // partition images, one per bank
    reg  [63:0] layout [0:8191];
    reg  [1:0]  flaw [0:8191];
    integer     bank_records [0:1];
    integer     bank_pattern [0:1];
    reg  [63:0] bank_hash [0:1];
    integer     bank_singles [0:1];
    integer     bank_doubles [0:1];
    integer     bank_primed [0:1];
    reg         bank_intact [0:1];

    initial
        for (int bank = 0; bank < 2; bank = bank + 1) begin
            bank_records[bank] = 0;
            bank_pattern[bank] = RANDOM;
            bank_hash[bank] = 64'd0;
            bank_singles[bank] = 0;
            bank_doubles[bank] = 0;
            bank_primed[bank] = 0;
            bank_intact[bank] = 1'b1;
        end

    function automatic integer run_length(input integer records, input integer run);
        run_length = (records - 64 * run >= 64) ? 64 : (records > 64 * run ? records - 64 * run : 0);
    endfunction

    // Segments give each of the six leaf-index bits a rule for a stretch of
    // the merged order. Bit 5 is the root's pick, bit 4 the side that engine
    // 1 takes, bit 3 that of engine 2, and so on down to the leaf pair.
    localparam RULE_RANDOM = 0;
    localparam RULE_ZERO = -1;
    localparam RULE_ONE = -2;

    integer segment_length [0:31];
    integer segment_rule [0:31][0:5];
    integer segments = 0;

    task automatic add_segment(input integer length, input integer rule5, input integer rule4, input integer rule3,
                               input integer rule2, input integer rule1, input integer rule0);
        begin
            segment_length[segments] = length;
            segment_rule[segments][5] = rule5;
            segment_rule[segments][4] = rule4;
            segment_rule[segments][3] = rule3;
            segment_rule[segments][2] = rule2;
            segment_rule[segments][1] = rule1;
            segment_rule[segments][0] = rule0;
            segments = segments + 1;
        end
    endtask

    // Engine 1 serves node 0 for the first 1,900 records of a full
    // partition. Its side is held for 300 to 400 moves while engine 2
    // alternates every 1, 2, 3 and 4 moves, then it alternates every move,
    // and on node 1 every 2, 3 and 4 moves. The root alternates at the end.
    task automatic streak_segments;
        begin
            segments = 0;
            add_segment(400, RULE_ZERO, RULE_ZERO, 1, 2, 3, 4);
            add_segment(300, RULE_ZERO, RULE_ONE, 2, 3, 4, 1);
            add_segment(300, RULE_ZERO, RULE_ZERO, 3, 4, 1, 2);
            add_segment(300, RULE_ZERO, RULE_ONE, 4, 1, 2, 3);
            add_segment(600, RULE_ZERO, 1, 2, RULE_RANDOM, RULE_RANDOM, RULE_RANDOM);
            add_segment(400, RULE_ONE, 2, 1, 3, RULE_RANDOM, RULE_RANDOM);
            add_segment(400, RULE_ONE, 3, 4, 2, RULE_RANDOM, RULE_RANDOM);
            add_segment(400, RULE_ONE, 4, 3, 1, RULE_RANDOM, RULE_RANDOM);
            add_segment(500, 1, 2, 3, 4, RULE_RANDOM, RULE_RANDOM);
            add_segment(4096, 2, 1, RULE_RANDOM, RULE_RANDOM, RULE_RANDOM, RULE_RANDOM);
        end
    endtask

    function automatic integer random_rule(input integer roll);
        case (roll)
            0, 1:    random_rule = RULE_RANDOM;
            2:       random_rule = RULE_ZERO;
            3:       random_rule = RULE_ONE;
            8:       random_rule = 8;
            default: random_rule = roll - 3;
        endcase
    endfunction

    task automatic random_segments;
        begin
            segments = 0;
            while (segments < 31)
                add_segment(1 + choose(300), random_rule(choose(9)), random_rule(choose(9)), random_rule(choose(9)),
                            random_rule(choose(9)), random_rule(choose(9)), random_rule(choose(9)));
            add_segment(4096, RULE_RANDOM, RULE_RANDOM, RULE_RANDOM, RULE_RANDOM, RULE_RANDOM, RULE_RANDOM);
        end
    endtask

    function automatic integer bit_reverse(input integer value);
        integer b;
        begin
            bit_reverse = 0;
            for (b = 0; b < 6; b = b + 1)
                if (value[b])
                    bit_reverse = bit_reverse | (1 << (5 - b));
        end
    endfunction

    // leaf whose next record comes next in the merged order
    integer room [0:63];
    integer filled [0:63];

    function automatic integer nearest_leaf(input integer wanted);
        integer leaf, best;
        begin
            best = -1;
            for (leaf = 0; leaf < 64; leaf = leaf + 1)
                if (room[leaf] > 0 && (best < 0 || (leaf ^ wanted) < (best ^ wanted)))
                    best = leaf;
            nearest_leaf = best;
        end
    endfunction

    task automatic segment_leaf(input integer position, input integer records, output integer leaf);
        integer segment, first, length, b, rule;
        reg [63:0] value;
        begin
            segment = 0;
            first = 0;
            length = (segment_length[0] * records + 4095) / 4096;
            while (segment < segments - 1 && position >= first + length) begin
                first = first + length;
                segment = segment + 1;
                length = (segment_length[segment] * records + 4095) / 4096;
            end
            draw(value);
            leaf = 0;
            for (b = 0; b < 6; b = b + 1) begin
                rule = segment_rule[segment][b];
                if (rule == RULE_ONE || (rule == RULE_RANDOM && value[b]) || (rule > 0 && ((position - first) / rule) % 2 == 1))
                    leaf = leaf | (1 << b);
            end
        end
    endtask

    // insertion sort of one run by the compare word
    task automatic sort_run(input integer base, input integer length);
        integer i, j;
        reg [63:0] value;
        begin
            for (i = 1; i < length; i = i + 1) begin
                value = layout[base + i];
                j = i - 1;
                while (j >= 0 && order_word(layout[base + j]) > order_word(value)) begin
                    layout[base + j + 1] = layout[base + j];
                    j = j - 1;
                end
                layout[base + j + 1] = value;
            end
        end
    endtask

    task automatic random_record(input integer pattern, output [63:0] record);
        reg [63:0] value;
        begin
            draw(value);
            case (pattern)
                DUPLICATES:
                    record = {28'd0, value[35:32], 29'd0, value[2:0]};
                FEW:
                    case (value[1:0])
                        2'd0:    record = {32'h0000_1000, 32'h0000_0001};
                        2'd1:    record = {32'h0000_1000, 32'hFFFF_FFFF};
                        default: record = {32'h0000_2000, 32'h0000_0000};
                    endcase
                EQUAL:
                    record = {32'h2468_ACE0, 32'h8000_0005};
                EXTREMES:
                    case (value[35:34])
                        2'd0:    record = {32'hFFFF_FFFF, 32'h7FFF_FFFF};
                        2'd1:    record = 64'd0;
                        2'd2:    record = {32'hFFFF_FFFF, value[31:0]};
                        default: record = {32'd0, value[31:0]};
                    endcase
                default:
                    record = value;
            endcase
        end
    endtask

    // One partition into the image of a bank. Patterns from SORTED on fix
    // the leaf of every position of the merged order and give the keys in
    // that order, the others draw records and sort each run.
    task automatic build(input integer bank, input integer records, input integer pattern,
                         input integer single_permille, input integer double_permille);
        integer run, runs, i, leaf, wanted, base, roll;
        reg [63:0] value;
        reg [31:0] first_key;
        begin
            base = 4096 * bank;
            runs = (records + 63) / 64;
            for (run = 0; run < 64; run = run + 1) begin
                room[run] = run_length(records, run);
                filled[run] = 0;
            end

            if (pattern >= SORTED) begin
                if (pattern == STREAKS)
                    streak_segments;
                else if (pattern == SEGMENTS)
                    random_segments;
                draw(value);
                first_key = value[31:0] % 32'hFFFF_E000;
                for (i = 0; i < records; i = i + 1) begin
                    case (pattern)
                        SORTED:  wanted = 0;
                        REVERSE: wanted = 63;
                        ROUND:   wanted = i % runs;
                        SPREAD:  wanted = bit_reverse(i % 64);
                        default: segment_leaf(i, records, wanted);
                    endcase
                    leaf = nearest_leaf(wanted);
                    draw(value);
                    layout[base + 64 * leaf + filled[leaf]] = {first_key + i[31:0], value[31:0]};
                    room[leaf] = room[leaf] - 1;
                    filled[leaf] = filled[leaf] + 1;
                end
            end else begin
                for (i = 0; i < records; i = i + 1)
                    random_record(pattern, layout[base + i]);
                for (run = 0; run < runs; run = run + 1)
                    sort_run(base + 64 * run, run_length(records, run));
            end

            bank_records[bank] = records;
            bank_pattern[bank] = pattern;
            bank_hash[bank] = 64'd0;
            bank_singles[bank] = 0;
            bank_doubles[bank] = 0;
            for (i = 0; i < records; i = i + 1) begin
                bank_hash[bank] = bank_hash[bank] + scramble(layout[base + i]);
                roll = choose(1000);
                flaw[base + i] = (roll < double_permille) ? 2'd2 : (roll < double_permille + single_permille) ? 2'd1 : 2'd0;
                if (flaw[base + i] == 2'd2)
                    bank_doubles[bank] = bank_doubles[bank] + 1;
                if (flaw[base + i] == 2'd1)
                    bank_singles[bank] = bank_singles[bank] + 1;
            end
        end
    endtask

    // Write a bank as the run former does, a record a clock with idle
    // clocks at random, and prime each run in the clock of its last write.
    // The injection for a record is given with the write before it, and
    // the run buffer keeps it through idle clocks.
    integer write_gap = 0;
    integer records_written = 0;

    task automatic idle_writer;
        begin
            write_en = 1'b0;
            prime_run = 1'b0;
            inject_single = 1'b0;
            inject_double = 1'b0;
        end
    endtask

    task automatic fill(input integer bank);
        integer i, base, records;
        begin
            base = 4096 * bank;
            records = bank_records[bank];
            bank_intact[bank] = 1'b1;
            records_written = 0;
            if (records > 0 && flaw[base] != 2'd0) begin
                while (reset)
                    tick;
                inject_single = flaw[base] == 2'd1;
                inject_double = flaw[base] == 2'd2;
                tick;
                idle_writer;
            end
            for (i = 0; i < records; i = i + 1) begin
                while (reset || choose(1000) < write_gap) begin
                    idle_writer;
                    tick;
                end
                write_en = 1'b1;
                write_bank = bank[0];
                write_addr = i[11:0];
                write_data = layout[base + i];
                inject_single = i + 1 < records && flaw[base + i + 1] == 2'd1;
                inject_double = i + 1 < records && flaw[base + i + 1] == 2'd2;
                prime_run = i % 64 == 63 || i == records - 1;
                prime_bank = bank[0];
                prime_index = 6'(i / 64);
                tick;
                records_written = i + 1;
            end
            idle_writer;
            bank_primed[bank] = clock - 1;
        end
    endtask

    // out_ready
    integer ready_mode = READY_HIGH;
    integer ready_permille = 1000;
    integer burst_left = 0;
    integer stall_left = 0;

    always @(posedge clk) begin
        ready_state = xorshift(ready_state);
        case (ready_mode)
            READY_RANDOM:
                ready_drawn <= ready_state[31:0] % 1000 < ready_permille;
            READY_BURSTS:
                if (burst_left == 0) begin
                    ready_drawn <= !ready_drawn;
                    burst_left = 1 + int'(ready_state[37:32]) % 40;
                end else begin
                    burst_left = burst_left - 1;
                end
            READY_STALLS:
                if (stall_left > 0) begin
                    ready_drawn <= 1'b0;
                    stall_left = stall_left - 1;
                end else if (ready_state[42:32] % 1500 == 0) begin
                    ready_drawn <= 1'b0;
                    stall_left = 200 + int'(ready_state[61:50]) % 2800;
                end else begin
                    ready_drawn <= ready_state[31:0] % 1000 < ready_permille;
                end
            default:
                ready_drawn <= 1'b1;
        endcase
    end

    // scoreboard on the reference outputs
    reg         merge_open = 1'b0;
    integer     merge_bank = 0;
    integer     merge_records = 0;
    integer     merge_start_clock = 0;
    reg         merge_checked = 1'b0;
    integer     merge_singles = 0;
    integer     merge_doubles = 0;
    reg  [63:0] merge_hash = 64'd0;
    integer     received = 0;
    integer     corrected_pulses = 0;
    reg  [63:0] received_hash = 64'd0;
    reg  [63:0] previous_word = 64'd0;
    reg         order_broken = 1'b0;
    integer     merges_ended = 0;
    integer     merges_checked = 0;
    integer     merges_aborted = 0;
    integer     last_merge_clocks = 0;

    // port coverage
    reg         reset_before = 1'b1;
    reg         end_before = 1'b0;
    integer     starts_after_reset = 0;
    integer     starts_after_end = 0;
    integer     starts_draining = 0;
    integer     primes_after_reset = 0;
    integer     ends_held = 0;
    integer     stall_run = 0;
    integer     longest_stall = 0;
    integer     long_stalls = 0;
    integer     corrected_total = 0;
    integer     error_merges = 0;
    integer     resets_in [0:9];
    integer     size_done [0:9];
    integer     sizes [0:9];

    initial begin
        for (int k = 0; k < 10; k = k + 1) begin
            resets_in[k] = 0;
            size_done[k] = 0;
        end
        sizes[0] = 0;
        sizes[1] = 1;
        sizes[2] = 16;
        sizes[3] = 17;
        sizes[4] = 127;
        sizes[5] = 128;
        sizes[6] = 129;
        sizes[7] = 2048;
        sizes[8] = 4095;
        sizes[9] = 4096;
    end

    task automatic end_merge;
        integer k;
        begin
            if (received != merge_records)
                fail($sformatf("end beat after %0d of %0d records", received, merge_records));
            if (merge_checked) begin
                if (merge_doubles == 0 && received_hash != merge_hash)
                    fail("records out are not the records of the partition");
                if (corrected_pulses != merge_singles)
                    fail($sformatf("ecc_corrected pulsed %0d times for %0d single-bit errors", corrected_pulses, merge_singles));
                if (ref_ecc_error !== (merge_doubles != 0))
                    fail($sformatf("ecc_error %b at the end beat with %0d double-bit errors", ref_ecc_error, merge_doubles));
                merges_checked = merges_checked + 1;
                for (k = 0; k < 10; k = k + 1)
                    if (merge_records == sizes[k])
                        size_done[k] = size_done[k] + 1;
            end
            if (ref_ecc_error)
                error_merges = error_merges + 1;
            merge_open = 1'b0;
            merges_ended = merges_ended + 1;
            last_merge_clocks = clock - merge_start_clock;
        end
    endtask

    always @(negedge clk) begin
        if (|(write_select & ref_rb_a_en))
            fail($sformatf("tree reads port A (rb_a_en %b) of a bank that the former writes", ref_rb_a_en));
        if (ref_rb_b_en == 2'b11)
            fail("tree reads port B of both banks in one clock");
        if (|(write_select & dut_rb_a_en))
            fail($sformatf("tree under test reads port A (rb_a_en %b) of a bank that the former writes", dut_rb_a_en));
        if (dut_rb_b_en == 2'b11)
            fail("tree under test reads port B of both banks in one clock");

        if (reset) begin
            if (!reset_before)
                resets_in[reference.state] = resets_in[reference.state] + 1;
            if (merge_open) begin
                merge_open = 1'b0;
                merges_ended = merges_ended + 1;
                merges_aborted = merges_aborted + 1;
            end
        end else begin
            if (prime_run && reset_before)
                primes_after_reset = primes_after_reset + 1;

            if (start && !ref_busy) begin
                if (reset_before)
                    starts_after_reset = starts_after_reset + 1;
                if (end_before)
                    starts_after_end = starts_after_end + 1;
                if (reference.state == DRAIN && !reference.quiet)
                    starts_draining = starts_draining + 1;
                if (int'(start_records) != bank_records[start_bank])
                    fail("start_records differs from the partition in the bank");
                merge_open = 1'b1;
                merge_bank = int'(start_bank);
                merge_records = int'(start_records);
                merge_start_clock = clock;
                merge_checked = bank_intact[start_bank];
                merge_hash = bank_hash[start_bank];
                merge_singles = bank_singles[start_bank];
                merge_doubles = bank_doubles[start_bank];
                received = 0;
                received_hash = 64'd0;
                previous_word = 64'd0;
                order_broken = 1'b0;
                corrected_pulses = 0;
            end

            if (ref_ecc_corrected) begin
                corrected_pulses = corrected_pulses + 1;
                corrected_total = corrected_total + 1;
            end

            if (ref_out_valid && !out_ready) begin
                stall_run = stall_run + 1;
                if (stall_run == 1000)
                    long_stalls = long_stalls + 1;
                if (stall_run > longest_stall)
                    longest_stall = stall_run;
            end else begin
                stall_run = 0;
            end

            if (ref_out_valid && ref_out_end && !out_ready && !end_before)
                ends_held = ends_held + 1;

            if (ref_out_valid && out_ready) begin
                if (!merge_open) begin
                    fail("output beat with no merge running");
                end else if (ref_out_end) begin
                    end_merge;
                end else begin
                    if (received >= merge_records)
                        fail($sformatf("record %0h beyond the %0d records", ref_out_data, merge_records));
                    else if (merge_checked && merge_doubles == 0 && received > 0 && !order_broken
                             && order_word(ref_out_data) < previous_word) begin
                        fail($sformatf("record %0d (%0h) is below the one before", received, ref_out_data));
                        order_broken = 1'b1;
                    end
                    previous_word = order_word(ref_out_data);
                    received_hash = received_hash + scramble(ref_out_data);
                    received = received + 1;
                end
            end
        end
        end_before = !reset && ref_out_valid && ref_out_end && out_ready;
        reset_before = reset;
    end

    // Engine coverage on the reference, at engines 1 and 2, which read the
    // ordered queues. A move is counted in the clock of its move stage.
    integer last_node [1:2];
    integer before_node [1:2];
    reg     last_valid [1:2];
    reg     before_valid [1:2];
    reg     side [1:2];
    integer side_run [1:2];
    reg     side_changed [1:2];
    integer streak [1:2];
    integer longest [1:2];
    integer moves_same [1:2];
    integer moves_switch [1:2];
    integer moves_after_idle [1:2];
    integer moves_return [1:2];
    integer moves_gap [1:2];
    integer moves_tie [1:2];
    integer moves_corrected [1:2];
    integer moves_uncorrectable [1:2];
    integer resets_busy [1:2];
    integer alternate [1:2][1:4];

    initial
        for (int e = 1; e <= 2; e = e + 1) begin
            last_node[e] = 0;
            before_node[e] = 0;
            last_valid[e] = 1'b0;
            before_valid[e] = 1'b0;
            side[e] = 1'b0;
            side_run[e] = 0;
            side_changed[e] = 1'b0;
            streak[e] = 0;
            longest[e] = 0;
            moves_same[e] = 0;
            moves_switch[e] = 0;
            moves_after_idle[e] = 0;
            moves_return[e] = 0;
            moves_gap[e] = 0;
            moves_tie[e] = 0;
            moves_corrected[e] = 0;
            moves_uncorrectable[e] = 0;
            resets_busy[e] = 0;
            for (int k = 1; k <= 4; k = k + 1)
                alternate[e][k] = 0;
        end

    task automatic observe(input integer e, input bit valid, input integer node, input bit left, input bit active,
                           input [66:0] left_word, input [66:0] right_word, input [66:0] written);
        begin
            if (reset && active)
                resets_busy[e] = resets_busy[e] + 1;
            if (valid && !reset) begin
                if (last_valid[e] && last_node[e] == node) begin
                    moves_same[e] = moves_same[e] + 1;
                    streak[e] = streak[e] + 1;
                    if (left == side[e]) begin
                        side_run[e] = side_run[e] + 1;
                    end else begin
                        if (side_changed[e] && side_run[e] <= 4)
                            alternate[e][side_run[e]] = alternate[e][side_run[e]] + 1;
                        side_changed[e] = 1'b1;
                        side[e] = left;
                        side_run[e] = 1;
                    end
                end else begin
                    if (last_valid[e])
                        moves_switch[e] = moves_switch[e] + 1;
                    else
                        moves_after_idle[e] = moves_after_idle[e] + 1;
                    if (before_valid[e] && before_node[e] == node) begin
                        if (last_valid[e])
                            moves_return[e] = moves_return[e] + 1;
                        else
                            moves_gap[e] = moves_gap[e] + 1;
                    end
                    streak[e] = 1;
                    side[e] = left;
                    side_run[e] = 1;
                    side_changed[e] = 1'b0;
                end
                if (streak[e] > longest[e])
                    longest[e] = streak[e];
                if (!left_word[64] && left_word[64:0] == right_word[64:0])
                    moves_tie[e] = moves_tie[e] + 1;
                if (written[66])
                    moves_corrected[e] = moves_corrected[e] + 1;
                if (written[65])
                    moves_uncorrectable[e] = moves_uncorrectable[e] + 1;
            end
            before_valid[e] = last_valid[e] && !reset;
            before_node[e] = last_node[e];
            last_valid[e] = valid && !reset;
            last_node[e] = node;
        end
    endtask

    always @(negedge clk) begin
        observe(1, reference.engine1.c_valid, int'(reference.engine1.c_node), reference.engine1.take_left,
                reference.engine1.active != 2'b00,
                reference.engine1.left_pick ? reference.engine1.c_word_1 : reference.engine1.c_word_0,
                reference.engine1.right_pick ? reference.engine1.c_word_3 : reference.engine1.c_word_2,
                reference.engine1.wr_data0);
        observe(2, reference.engine2.c_valid, int'(reference.engine2.c_node), reference.engine2.take_left,
                reference.engine2.active != 2'b00,
                reference.engine2.left_pick ? reference.engine2.c_word_1 : reference.engine2.c_word_0,
                reference.engine2.right_pick ? reference.engine2.c_word_3 : reference.engine2.c_word_2,
                reference.engine2.wr_data0);
    end

    // Start the merge of a bank once the tree is free and the final run has
    // been primed for delay clocks.
    task automatic begin_merge(input integer bank, input integer delay);
        integer waited;
        begin
            waited = 0;
            while ((ref_busy !== 1'b0 || dut_busy !== 1'b0 || reset || clock < bank_primed[bank] + delay)
                   && waited < WAIT_LIMIT) begin
                tick;
                waited = waited + 1;
            end
            if (waited >= WAIT_LIMIT)
                fail("the tree stays busy");
            start = 1'b1;
            start_bank = bank[0];
            start_records = 13'(bank_records[bank]);
            start_runs = 7'((bank_records[bank] + 63) / 64);
            tick;
            start = 1'b0;
        end
    endtask

    task automatic finish_merge(input integer ended_before);
        integer waited;
        begin
            waited = 0;
            while (merges_ended == ended_before && waited < WAIT_LIMIT) begin
                tick;
                waited = waited + 1;
            end
            if (merges_ended == ended_before)
                fail($sformatf("no end beat within %0d clocks, %0d records out", WAIT_LIMIT, received));

            // the tree under test may move its end beat later
            waited = 0;
            while (dut_busy !== 1'b0 && !reset && waited < WAIT_LIMIT) begin
                tick;
                waited = waited + 1;
            end
            if (waited >= WAIT_LIMIT)
                fail("the tree under test gives no end beat");
        end
    endtask

    task automatic set_ready(input integer mode, input integer permille);
        begin
            ready_mode = mode;
            ready_permille = permille;
        end
    endtask

    // Partitions planned for one pass. Each fills its bank while the one
    // before merges from the other bank, as in a lane at full rate.
    localparam PLAN_SIZE = 64;

    integer plan_records [0:PLAN_SIZE-1];
    integer plan_pattern [0:PLAN_SIZE-1];
    integer plan_bank [0:PLAN_SIZE-1];
    integer plan_gap [0:PLAN_SIZE-1];
    integer plan_delay [0:PLAN_SIZE-1];
    integer plan_single [0:PLAN_SIZE-1];
    integer plan_double [0:PLAN_SIZE-1];
    integer plan_ready [0:PLAN_SIZE-1];
    integer plan_permille [0:PLAN_SIZE-1];
    reg     plan_written [0:PLAN_SIZE-1];
    reg     plan_merged [0:PLAN_SIZE-1];
    integer plans = 0;
    integer next_bank = 0;
    integer partitions = 0;

    task automatic plan(input integer records, input integer pattern, input integer ready, input integer permille,
                        input integer gap, input integer delay, input integer single_permille, input integer double_permille);
        begin
            plan_records[plans] = records;
            plan_pattern[plans] = pattern;
            plan_bank[plans] = next_bank;
            plan_gap[plans] = gap;
            plan_delay[plans] = delay;
            plan_single[plans] = single_permille;
            plan_double[plans] = double_permille;
            plan_ready[plans] = ready;
            plan_permille[plans] = permille;
            plans = plans + 1;
            next_bank = 1 - next_bank;
        end
    endtask

    // writer and merger processes
    integer fills_queued = 0;
    integer fills_done = 0;
    integer merges_queued = 0;
    integer merges_done = 0;

    // We use two processes instead of fork, which Verilator 5.046 does not
    // compile in an initial block this long, and every fill goes through
    // the writer, since each call of a task is inlined. Both wake in the
    // time step that queues their work, so a fill queued just after a reset
    // writes in the first clock after it.
    initial begin : writer
        integer w, earlier, previous;
        forever begin
            wait (fills_done < fills_queued);
            w = fills_done;
            previous = -1;
            for (earlier = 0; earlier < w; earlier = earlier + 1)
                if (plan_bank[earlier] == plan_bank[w])
                    previous = earlier;
            if (previous >= 0)
                while (!plan_merged[previous])
                    tick;
            build(plan_bank[w], plan_records[w], plan_pattern[w], plan_single[w], plan_double[w]);
            write_gap = plan_gap[w];
            fill(plan_bank[w]);
            plan_written[w] = 1'b1;
            fills_done = fills_done + 1;
        end
    end

    initial begin : merger
        integer m, ended;
        forever begin
            wait (merges_done < merges_queued);
            m = merges_done;
            while (!plan_written[m])
                tick;
            set_ready(plan_ready[m], plan_permille[m]);
            ended = merges_ended;
            begin_merge(plan_bank[m], plan_delay[m]);
            label = partitions;
            finish_merge(ended);
            $display("PART %0d %s bank=%0d records=%0d pattern=%s ready=%s/%0d gap=%0d delay=%0d ecc=%0d/%0d clocks=%0d",
                     partitions, scenario, plan_bank[m], plan_records[m], pattern_name(plan_pattern[m]),
                     ready_name(plan_ready[m]), plan_permille[m], plan_gap[m], plan_delay[m],
                     bank_singles[plan_bank[m]], bank_doubles[plan_bank[m]], last_merge_clocks);
            partitions = partitions + 1;
            plan_merged[m] = 1'b1;
            merges_done = merges_done + 1;
        end
    end

    task automatic queue_plan(input integer merges);
        begin
            for (int p = 0; p < plans; p = p + 1) begin
                plan_written[p] = 1'b0;
                plan_merged[p] = 1'b0;
            end
            fills_done = 0;
            merges_done = 0;
            fills_queued = plans;
            merges_queued = merges;
        end
    endtask

    task automatic run_plan(input string name);
        begin
            scenario = name;
            queue_plan(plans);
            wait (merges_done == merges_queued);
            set_ready(READY_HIGH, 1000);
            plans = 0;
        end
    endtask

    // fill a bank and wait until its last run is written
    task automatic write_bank_now(input integer bank, input integer records, input integer pattern,
                                  input integer single_permille, input integer double_permille);
        begin
            plans = 0;
            next_bank = bank;
            plan(records, pattern, READY_HIGH, 1000, 0, 2, single_permille, double_permille);
            queue_plan(0);
            wait (fills_done == fills_queued);
            plans = 0;
        end
    endtask

    task automatic merge_now(input integer bank, input integer delay);
        integer ended;
        begin
            ended = merges_ended;
            begin_merge(bank, delay);
            label = partitions;
            partitions = partitions + 1;
            finish_merge(ended);
        end
    endtask

    // blocking, so that a task acting in the same clock already sees it
    task automatic pulse_reset(input integer length);
        begin
            reset = 1'b1;
            repeat (length) tick;
            reset = 1'b0;
        end
    endtask

    // Reset in mid-merge. The other bank is filled and primed first, so
    // that its merge can start in the first clock after the reset, since a
    // reset leaves the leaf sets as they were.
    integer victim = 0;

    task automatic reset_case(input [3:0] phase, input integer offset, input integer length, input integer follow,
                              input integer pattern);
        integer other, waited, ended;
        begin
            other = 1 - victim;
            scenario = $sformatf("reset in state %0d +%0d for %0d", phase, offset, length);
            write_bank_now(other, sizes[4 + choose(6)], choose(PATTERNS), 10, 0);
            repeat (40) tick;

            write_bank_now(victim, (phase == RUN || phase == FILL1) ? 4096 : 2048, pattern, 10, 2);
            if (choose(2) == 1)
                set_ready(READY_RANDOM, 700);
            hold_end = phase == LAST && offset > 0;
            ended = merges_ended;
            begin_merge(victim, 1);
            label = partitions;
            partitions = partitions + 1;

            // only DRAIN comes after the end beat
            waited = 0;
            while (reference.state != phase && (phase == DRAIN || merges_ended == ended) && waited < WAIT_LIMIT) begin
                tick;
                waited = waited + 1;
            end
            if (reference.state != phase)
                fail("the tree never reached the state for the reset");
            repeat (offset) tick;
            pulse_reset(length);
            hold_end = 1'b0;
            bank_intact[victim] = 1'b0;
            set_ready(READY_HIGH, 1000);

            // the first clock after the reset
            case (follow)
                START_EMPTY: begin
                    bank_records[victim] = 0;
                    bank_primed[victim] = clock;
                    merge_now(victim, 0);
                end
                PRIME_FIRST: begin
                    write_bank_now(victim, 1, RANDOM, 0, 0);
                    merge_now(victim, 2);
                end
                default: ;
            endcase
            merge_now(other, 0);
            victim = other;
        end
    endtask

    // Reset while the other bank primes beside a merge. The merge of the
    // other bank then runs on leaf entries that were never primed, so only
    // the lockstep compare applies to it, and the bank is written again.
    task automatic reset_priming(input integer at_record);
        integer other, ended;
        begin
            other = 1 - victim;
            scenario = $sformatf("reset while priming, record %0d", at_record);
            write_bank_now(victim, 4096, SEGMENTS, 0, 0);
            begin_merge(victim, 2);
            label = partitions;
            partitions = partitions + 1;

            plans = 0;
            next_bank = other;
            plan(4096, RANDOM, READY_HIGH, 1000, 0, 2, 10, 0);
            records_written = 0;
            queue_plan(0);
            while (fills_done == 0 && records_written < at_record)
                tick;
            pulse_reset(1);
            bank_intact[victim] = 1'b0;
            bank_records[victim] = 0;
            bank_primed[victim] = clock;
            merge_now(victim, 0);
            wait (fills_done == fills_queued);
            plans = 0;
            bank_intact[other] = 1'b0;
            merge_now(other, 2);

            write_bank_now(other, 4096, RANDOM, 0, 0);
            merge_now(other, 2);
            victim = other;
        end
    endtask

    task automatic random_plan(input integer count);
        integer k, roll, records, ready, permille, single_permille, double_permille;
        begin
            for (k = 0; k < count; k = k + 1) begin
                records = (choose(2) == 0) ? sizes[choose(10)] : choose(4097);
                roll = choose(20);
                ready = (roll < 6) ? READY_HIGH : (roll < 13) ? READY_RANDOM : (roll < 17) ? READY_BURSTS : READY_STALLS;
                permille = 50 + choose(951);
                if (ready == READY_RANDOM && records > 1000 && permille < 300)
                    permille = 300 + permille;
                single_permille = 0;
                double_permille = 0;
                roll = choose(10);
                if (roll < 2) begin
                    single_permille = 10;
                    double_permille = 3;
                end else if (roll < 4) begin
                    single_permille = 20;
                end
                if (choose(5) == 0)
                    next_bank = 1 - next_bank;
                roll = choose(8);
                plan(records, choose(PATTERNS), ready, permille, (roll < 4) ? 0 : (roll < 6) ? 186 : 500,
                     (roll == 7) ? 1 + choose(60) : (roll == 6) ? 20 : 2, single_permille, double_permille);
                if (plans == PLAN_SIZE)
                    run_plan("random");
            end
            if (plans > 0)
                run_plan("random");
        end
    endtask

    // coverage report, a count below its least fails
    task automatic need(input string name, input integer count, input integer least);
        begin
            if (count < least) begin
                coverage_misses = coverage_misses + 1;
                $display("ERROR coverage: %s is %0d, at least %0d needed", name, count, least);
            end
        end
    endtask

    task automatic report_coverage;
        string line;
        begin
            for (int e = 1; e <= 2; e = e + 1) begin
                $display("COVER engine%0d longest=%0d same=%0d switch=%0d after_idle=%0d return=%0d gap=%0d alternate=%0d/%0d/%0d/%0d tie=%0d corrected=%0d uncorrectable=%0d reset_busy=%0d",
                         e, longest[e], moves_same[e], moves_switch[e], moves_after_idle[e], moves_return[e], moves_gap[e],
                         alternate[e][1], alternate[e][2], alternate[e][3], alternate[e][4], moves_tie[e], moves_corrected[e], moves_uncorrectable[e],
                         resets_busy[e]);
                need($sformatf("engine%0d same", e), moves_same[e], 1);
                need($sformatf("engine%0d switch", e), moves_switch[e], 1);
                need($sformatf("engine%0d after_idle", e), moves_after_idle[e], 1);
                need($sformatf("engine%0d return", e), moves_return[e], 1);
                need($sformatf("engine%0d gap", e), moves_gap[e], 1);
                for (int k = 1; k <= 4; k = k + 1)
                    need($sformatf("engine%0d alternate every %0d", e, k), alternate[e][k], 1);
                need($sformatf("engine%0d tie", e), moves_tie[e], 1);
                need($sformatf("engine%0d corrected", e), moves_corrected[e], 1);
                need($sformatf("engine%0d uncorrectable", e), moves_uncorrectable[e], 1);
                need($sformatf("engine%0d reset_busy", e), resets_busy[e], 1);
            end
            need("engine1 longest", longest[1], 2000);
            need("engine2 longest", longest[2], 1000);

            line = "";
            for (int k = 0; k < 10; k = k + 1)
                line = {line, $sformatf(" %0d:%0d", sizes[k], size_done[k])};
            $display("COVER sizes%s", line);
            for (int k = 0; k < 10; k = k + 1)
                need($sformatf("checked merges of %0d records", sizes[k]), size_done[k], 1);

            line = "";
            for (int k = 1; k < 10; k = k + 1)
                line = {line, $sformatf(" %0d:%0d", k, resets_in[k])};
            $display("COVER resets by state%s", line);
            for (int k = 1; k < 10; k = k + 1)
                need($sformatf("resets in state %0d", k), resets_in[k], 1);

            $display("COVER ports primes_after_reset=%0d starts_after_reset=%0d starts_after_end=%0d starts_draining=%0d ends_held=%0d longest_stall=%0d long_stalls=%0d corrected=%0d error_merges=%0d",
                     primes_after_reset, starts_after_reset, starts_after_end, starts_draining, ends_held, longest_stall, long_stalls,
                     corrected_total, error_merges);
            need("prime_run in the first clock after a reset", primes_after_reset, 1);
            need("starts in the first clock after a reset", starts_after_reset, 1);
            need("starts in the clock after an end beat", starts_after_end, 1);
            need("starts while the tree drains", starts_draining, 1);
            need("end beats held", ends_held, 1);
            need("stalls of 1,000 clocks or more", long_stalls, 1);
            need("ecc_corrected pulses", corrected_total, 1);
            need("merges ending with ecc_error", error_merges, 1);
        end
    endtask

    // test sequence
    integer seed = 0;
    integer soak = 1000;
    integer timeout_clocks = 40000000;
    integer pattern_index;
    integer size_index;

    initial begin
        if ($value$plusargs("SEED=%d", seed)) begin
            data_state = data_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
            control_state = control_state ^ (64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
            ready_state = ready_state ^ (64'(seed) * 64'h1656_67B1_9E37_79F9);
        end
        if ($test$plusargs("LONG")) begin
            long_mode = 1'b1;
            soak = 10000;
        end
        if ($value$plusargs("SOAK=%d", soak)) begin end
        $display("SEED %0d, %0s mode, %0d random partitions", seed, long_mode ? "long" : "short", soak);

        repeat (RESET_CLOCKS) tick;
        reset = 1'b0;

        // A first partition of one record is written from the first clock
        // after reset and starts two clocks after its prime_run.
        scenario = "first clock";
        write_bank_now(0, 1, RANDOM, 0, 0);
        merge_now(0, 2);
        write_bank_now(1, 0, RANDOM, 0, 0);
        merge_now(1, 0);

        // every size with the plain patterns, filled beside the merge before
        for (pattern_index = 0; pattern_index < 4; pattern_index = pattern_index + 1)
            for (size_index = 0; size_index < 10; size_index = size_index + 1)
                plan(sizes[size_index], (pattern_index == 0) ? RANDOM : (pattern_index == 1) ? SORTED :
                     (pattern_index == 2) ? REVERSE : EQUAL, READY_HIGH, 1000, (size_index % 2 == 1) ? 186 : 0, 2, 0, 0);
        run_plan("sizes");

        // streaks and alternation at engines 1 and 2
        for (pattern_index = STREAKS; pattern_index <= SPREAD; pattern_index = pattern_index + 1) begin
            plan(4096, pattern_index, READY_HIGH, 1000, 0, 2, 0, 0);
            plan(4095, pattern_index, READY_HIGH, 1000, 186, 2, 0, 0);
            plan(2048, pattern_index, READY_HIGH, 1000, 0, 20, 0, 0);
            plan(129, pattern_index, READY_HIGH, 1000, 0, 2, 0, 0);
            plan(4096, pattern_index, READY_RANDOM, 800, 0, 2, 0, 0);
            plan(2048, pattern_index, READY_BURSTS, 1000, 0, 2, 0, 0);
        end
        run_plan("streaks");

        // ties, duplicates and the extreme records
        for (pattern_index = DUPLICATES; pattern_index <= EXTREMES; pattern_index = pattern_index + 1) begin
            plan(4096, pattern_index, READY_HIGH, 1000, 0, 2, 0, 0);
            plan(2048, pattern_index, READY_RANDOM, 600, 0, 2, 0, 0);
            plan(127, pattern_index, READY_HIGH, 1000, 0, 2, 0, 0);
        end
        run_plan("ties");

        // back-pressure
        plan(4096, RANDOM, READY_RANDOM, 500, 0, 2, 0, 0);
        plan(4096, STREAKS, READY_RANDOM, 900, 0, 2, 0, 0);
        plan(1000, SEGMENTS, READY_RANDOM, 100, 0, 2, 0, 0);
        plan(2048, SORTED, READY_BURSTS, 1000, 0, 2, 0, 0);
        plan(4096, STREAKS, READY_STALLS, 950, 0, 2, 0, 0);
        plan(4096, REVERSE, READY_STALLS, 700, 0, 2, 0, 0);
        plan(129, ROUND, READY_RANDOM, 300, 0, 2, 0, 0);
        run_plan("back-pressure");

        // ECC flags, on equal records too, where the tie rule orders them
        plan(4096, RANDOM, READY_HIGH, 1000, 0, 2, 20, 0);
        plan(4096, EQUAL, READY_HIGH, 1000, 0, 2, 30, 0);
        plan(4096, STREAKS, READY_RANDOM, 800, 0, 2, 20, 2);
        plan(2048, FEW, READY_HIGH, 1000, 0, 2, 40, 0);
        plan(17, EQUAL, READY_HIGH, 1000, 0, 2, 200, 0);
        plan(129, SPREAD, READY_HIGH, 1000, 0, 2, 100, 20);
        plan(4096, EQUAL, READY_BURSTS, 1000, 186, 2, 10, 1);
        plan(16, RANDOM, READY_HIGH, 1000, 0, 2, 300, 0);

        // An empty partition right behind uncorrectable errors takes its end
        // beat before ecc_error clears, which the scoreboard reports.
        plan(2048, RANDOM, READY_HIGH, 1000, 0, 2, 0, 3);
        plan(0, RANDOM, READY_HIGH, 1000, 0, 2, 0, 0);
        run_plan("ecc");

        // the same bank twice in a row, and starts at other delays
        plan(4096, SEGMENTS, READY_HIGH, 1000, 0, 2, 0, 0);
        next_bank = 1 - next_bank;
        plan(4096, ROUND, READY_HIGH, 1000, 0, 1, 0, 0);
        plan(2048, STREAKS, READY_HIGH, 1000, 0, 20, 0, 0);
        next_bank = 1 - next_bank;
        plan(128, SORTED, READY_HIGH, 1000, 0, 1, 0, 0);
        plan(0, RANDOM, READY_HIGH, 1000, 0, 0, 0, 0);
        plan(0, RANDOM, READY_HIGH, 1000, 0, 0, 0, 0);
        plan(1, RANDOM, READY_HIGH, 1000, 0, 1, 0, 0);
        plan(4096, SPREAD, READY_HIGH, 1000, 0, 45, 0, 0);
        run_plan("banks and starts");

        // resets in mid-merge
        reset_case(WAIT, 0, 1, START_OTHER, STREAKS);
        reset_case(FILL5, 0, 1, START_OTHER, STREAKS);
        reset_case(FILL5, 37, 3, START_EMPTY, STREAKS);
        reset_case(FILL4, 11, 1, PRIME_FIRST, STREAKS);
        reset_case(FILL3, 5, 1, START_OTHER, STREAKS);
        reset_case(FILL2, 0, 1, START_OTHER, STREAKS);
        reset_case(FILL2, 3, 2, START_OTHER, STREAKS);
        reset_case(FILL2, 9, 1, PRIME_FIRST, STREAKS);
        reset_case(FILL1, 0, 1, START_OTHER, STREAKS);
        reset_case(FILL1, 1, 1, START_EMPTY, STREAKS);
        reset_case(FILL1, 6, 3, START_OTHER, STREAKS);
        reset_case(RUN, 0, 1, START_OTHER, STREAKS);
        reset_case(RUN, 1, 1, START_OTHER, STREAKS);
        reset_case(RUN, 2, 1, PRIME_FIRST, STREAKS);
        reset_case(RUN, 700, 1, START_OTHER, STREAKS);
        reset_case(RUN, 2500, 4, START_OTHER, STREAKS);
        reset_case(LAST, 5, 1, START_OTHER, STREAKS);
        reset_case(LAST, 0, 1, START_OTHER, STREAKS);
        reset_case(DRAIN, 0, 1, START_OTHER, STREAKS);
        reset_case(DRAIN, 2, 1, START_EMPTY, STREAKS);
        reset_priming(700);
        for (int k = 0; k < (long_mode ? 300 : 40); k = k + 1)
            reset_case(WAIT + 4'(choose(9)), choose(40), 1 + choose(3), choose(3), choose(PATTERNS));

        // random partitions
        random_plan(soak);

        repeat (100) tick;
        scenario = "end";
        if (ref_out_valid !== 1'b0 || dut_out_valid !== 1'b0)
            fail("output valid after the last end beat");
        if (ref_stream.size() != 0 || dut_stream.size() != 0)
            fail($sformatf("%0d beats of merge_tree_ref and %0d of merge_tree left unmatched",
                           ref_stream.size(), dut_stream.size()));
        report_coverage;
        $display("TOTAL clocks=%0d partitions=%0d checked=%0d aborted=%0d beats=%0d dropped=%0d mismatches=%0d",
                 clock, partitions, merges_checked, merges_aborted, beats_compared, beats_dropped, mismatches);
        if (mismatches == 0 && beats_compared > 0)
            $display("PASS lockstep: %0d clocks, %0d partitions, %0d output beats equal in order", clock, partitions,
                     beats_compared);
        else
            $display("FAIL lockstep: %0d of %0d output beats differ", mismatches, beats_compared);
        if (coverage_misses == 0)
            $display("PASS coverage: every count reached");
        else
            $display("FAIL coverage: %0d counts short", coverage_misses);
        if (errors == 0)
            $display("PASS scoreboard: %0d merges checked against their partitions", merges_checked);
        else
            $display("FAIL scoreboard: %0d errors on the reference outputs", errors);
        $finish;
    end

    initial begin
        if ($test$plusargs("LONG"))
            timeout_clocks = 400000000;
        if ($value$plusargs("TIMEOUT=%d", timeout_clocks)) begin end
        repeat (timeout_clocks) @(posedge clk);
        $display("FAIL lockstep: simulation limit of %0d clocks reached (%s)", timeout_clocks, scenario);
        $finish;
    end

endmodule

`default_nettype wire
