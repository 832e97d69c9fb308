// merge_engine against merge_engine_ref at every tree level, the ordered levels through a model of their child queues
`timescale 1ns / 1ps
`default_nettype none

module engine_lockstep #(
    parameter LEVEL = 5,
    parameter PW = 2,
    parameter LEAF = 0,
    parameter DUAL = 0,
    parameter ORDERED = 0,
    parameter [63:0] SEED = 64'h1234_5678_9ABC_DEF1
) (
    input  wire clk,
    input  wire done,
    output integer errors,
    output integer missing
);
    localparam W = 67;
    localparam NB = (LEVEL > 0) ? LEVEL : 1;
    localparam GB = (LEVEL >= 2) ? LEVEL - 1 : 1;
    localparam AW = NB + PW - 1 + ORDERED;
    localparam BOOK = (LEVEL >= 2) ? 1 << GB : 1;

    reg [63:0] state = SEED;

    function automatic [63:0] xorshift(input [63:0] value);
        reg [63:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 7);
            xorshift = mixed ^ (mixed << 17);
        end
    endfunction

    // stimulus
    reg            clear = 1'b1;
    reg  [5:0]     last_run = 6'd40;
    reg  [6:0]     last_length = 7'd20;
    reg            req_valid = 1'b0;
    reg            req_pick = 1'b0;
    reg            req_dual = 1'b0;
    reg  [GB-1:0]  base = 0;
    reg  [GB-1:0]  base_next = 0;
    reg  [4*W-1:0] rd_data = 0;

    // The tree loads its base register from base_next, so the engine sees
    // next_group one clock before the request that uses it.
    wire [NB-1:0] node0;
    wire [NB-1:0] node1;
    wire [GB-1:0] next_group;

    generate
        if (LEVEL >= 2) begin : pairs
            assign node0 = {base, 1'b0};
            assign node1 = {base, 1'b1};
            assign next_group = base_next;
        end else begin : single_pair
            wire unused_base = ^{base, base_next};

            assign node0 = 1'b0;
            assign node1 = 1'b1;
            assign next_group = 1'b0;
        end
    endgenerate

    wire [4*AW-1:0] ref_addr_next, dut_addr_next, ref_addr, dut_addr;
    wire            ref_wr_valid, dut_wr_valid, ref_wr_dual, dut_wr_dual;
    wire            ref_pop_valid, dut_pop_valid, ref_pop_right, dut_pop_right;
    wire [NB-1:0]   ref_wr_node, dut_wr_node, ref_next_node, dut_next_node;
    wire [1:0]      ref_wr_slot, dut_wr_slot, ref_refill, dut_refill, ref_active, dut_active;
    wire [W-1:0]    ref_data0, dut_data0, ref_data1, dut_data1;
    wire [11:0]     ref_refill0, dut_refill0, ref_refill1, dut_refill1;

    merge_engine_ref #(.LEVEL(LEVEL), .PW(PW), .LEAF(LEAF), .DUAL(DUAL), .ORDERED(ORDERED), .W(W)) reference (
        .clk              (clk),
        .clear            (clear),
        .leaf_last_run    (last_run),
        .leaf_last_length (last_length),
        .req_valid        (req_valid),
        .req_node0        (node0),
        .req_node1        (node1),
        .req_pick         (req_pick),
        .req_dual         (req_dual),
        .rd_addr_next     (ref_addr_next),
        .rd_addr          (ref_addr),
        .rd_data          (rd_data),
        .wr_valid         (ref_wr_valid),
        .wr_dual          (ref_wr_dual),
        .wr_node          (ref_wr_node),
        .wr_slot          (ref_wr_slot),
        .wr_data0         (ref_data0),
        .wr_data1         (ref_data1),
        .pop_valid        (ref_pop_valid),
        .next_node        (ref_next_node),
        .pop_right        (ref_pop_right),
        .refill_valid     (ref_refill),
        .refill_addr0     (ref_refill0),
        .refill_addr1     (ref_refill1),
        .active           (ref_active)
    );

    merge_engine #(.LEVEL(LEVEL), .PW(PW), .LEAF(LEAF), .DUAL(DUAL), .ORDERED(ORDERED), .W(W)) dut (
        .clk              (clk),
        .clear            (clear),
        .leaf_last_run    (last_run),
        .leaf_last_length (last_length),
        .req_valid        (req_valid),
        .req_node0        (node0),
        .req_node1        (node1),
        .req_pick         (req_pick),
        .req_dual         (req_dual),
        .next_group       (next_group),
        .rd_addr_next     (dut_addr_next),
        .rd_addr          (dut_addr),
        .rd_data          (rd_data),
        .wr_valid         (dut_wr_valid),
        .wr_dual          (dut_wr_dual),
        .wr_node          (dut_wr_node),
        .wr_slot          (dut_wr_slot),
        .wr_data0         (dut_data0),
        .wr_data1         (dut_data1),
        .pop_valid        (dut_pop_valid),
        .next_node        (dut_next_node),
        .pop_right        (dut_pop_right),
        .refill_valid     (dut_refill),
        .refill_addr0     (dut_refill0),
        .refill_addr1     (dut_refill1),
        .active           (dut_active)
    );

    // Each half of a compare word is one of three fixed values in three
    // cases out of four, so equal keys and equal halves are common.
    function automatic [W-1:0] word(input [63:0] first, input [63:0] second);
        reg [32:0] high;
        reg [31:0] low;
        begin
            case (first[1:0])
                2'd0: high = 33'd0;
                2'd1: high = 33'd1;
                2'd2: high = {1'b1, 32'hFFFF_FFFF};
                default: high = second[32:0];
            endcase
            case (first[3:2])
                2'd0: low = 32'd0;
                2'd1: low = 32'hFFFF_FFFF;
                2'd2: low = 32'd5;
                default: low = second[63:32];
            endcase
            word = {first[5:4], high, low};
        end
    endfunction

    integer clock = 0;
    integer index;
    reg [63:0] random;

    // inputs change just after the edge
    always @(posedge clk) begin
        state = xorshift(state);
        random = state;
        clear <= (random[6:0] < 7'd3) || clock < 2;
        if (random[6:0] < 7'd3) begin
            last_run <= random[13:8];
            last_length <= random[20:14];
        end
        req_valid <= random[21] || random[22];
        req_pick <= random[23];
        req_dual <= (DUAL != 0) && random[24] && random[25];
        base <= base_next;
        if (!(random[26] && random[27]))
            base_next <= random[40 +: GB];

        for (index = 0; index < 4; index = index + 1) begin
            state = xorshift(state);
            rd_data[index * W +: W] <= word(state, xorshift(state));
        end
        clock <= clock + 1;
    end

    // compare
    initial begin
        errors = 0;
        missing = 1;
    end

    task automatic check(input string name, input [511:0] expected, input [511:0] actual);
        if (expected !== actual) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR level %0d clock %0d: %s reference %0h engine %0h", LEVEL, clock, name, expected, actual);
        end
    endtask

    integer entry;

    always @(negedge clk) begin
        if (clock > 3) begin
            check("rd_addr_next", ref_addr_next, dut_addr_next);
            check("rd_addr", ref_addr, dut_addr);
            check("wr_valid", ref_wr_valid, dut_wr_valid);
            check("wr_dual", ref_wr_dual, dut_wr_dual);
            check("wr_node", ref_wr_node, dut_wr_node);
            check("wr_slot", ref_wr_slot, dut_wr_slot);
            check("wr_data0", ref_data0, dut_data0);
            check("wr_data1", ref_data1, dut_data1);
            check("pop_valid", ref_pop_valid, dut_pop_valid);
            check("next_node", ref_next_node, dut_next_node);
            check("pop_right", ref_pop_right, dut_pop_right);
            check("refill_valid", ref_refill, dut_refill);
            check("refill_addr0", ref_refill0, dut_refill0);
            check("refill_addr1", ref_refill1, dut_refill1);
            check("active", ref_active, dut_active);

            check("r_parity", reference.r_parity, dut.r_parity);
            check("r_end", reference.r_end, dut.r_end);
            check("r_node", reference.r_node, dut.r_node);
            check("c_same", reference.c_same, dut.c_same);
            check("c_parity", reference.c_parity, dut.c_parity);
            check("c_below", reference.c_below, dut.c_below);
            check("take_left", reference.take_left, dut.take_left);
            check("move_left", {4{reference.take_left}}, dut.move_left);
            check("pick_left", {4{reference.left_pick}}, dut.pick_left);
            check("pick_right", {4{reference.right_pick}}, dut.pick_right);
            check("looked", reference.looked, dut.looked);
            check("wrote", reference.wrote, dut.wrote);
            check("final_left", reference.final_left, dut.final_left);
            check("written", reference.written, dut.written);
            check("written_ahead", {reference.written[{reference.group, 1'b1}], reference.written[{reference.group, 1'b0}]},
                  dut.written_ahead);
            check("group_even", reference.group_even, dut.group_even);
            check("group_odd", reference.group_odd, dut.group_odd);
            for (entry = 0; entry < BOOK; entry = entry + 1) begin
                check("book_even", reference.book_even[entry], dut.book_even[entry]);
                check("book_odd", reference.book_odd[entry], dut.book_odd[entry]);
            end
        end
    end

    // coverage
    integer same = 0;
    integer alternate = 0;
    integer after_idle = 0;
    integer clear_mid = 0;
    integer dual = 0;
    integer dual_split = 0;
    integer ahead_write = 0;
    integer first_write = 0;
    integer took_left = 0;
    integer took_right = 0;
    reg     moved = 1'b0;
    reg     reported = 1'b0;

    wire    move = reference.c_valid && !clear;
    wire    ahead = move && reference.c_half == next_group;

    always @(negedge clk) begin
        if (move) begin
            if (reference.c_same)
                same = same + 1;
            if (!reference.c_same && moved)
                alternate = alternate + 1;
            if (!moved)
                after_idle = after_idle + 1;
            if (reference.dual)
                dual = dual + 1;
            if (reference.dual && reference.second_left != reference.take_left)
                dual_split = dual_split + 1;
            if (reference.take_left)
                took_left = took_left + 1;
            else
                took_right = took_right + 1;
        end
        if (ahead)
            ahead_write = ahead_write + 1;
        if (ahead && !reference.written[{reference.c_half, reference.c_node[0]}])
            first_write = first_write + 1;
        if (clear && (reference.r_valid || reference.c_valid))
            clear_mid = clear_mid + 1;
        moved = move;

        if (done && !reported) begin
            reported = 1'b1;
            missing = (same == 0) + (alternate == 0) + (after_idle == 0) + (clear_mid == 0) + (ahead_write == 0)
                    + (first_write == 0) + (took_left == 0) + (took_right == 0);
            if (DUAL != 0)
                missing = missing + (dual == 0) + (dual_split == 0);
            $display("LEVEL %0d clocks=%0d errors=%0d same=%0d alternate=%0d after_idle=%0d clear_mid=%0d dual=%0d dual_split=%0d ahead_write=%0d first_write=%0d left=%0d right=%0d",
                     LEVEL, clock, errors, same, alternate, after_idle, clear_mid, dual, dual_split, ahead_write,
                     first_write, took_left, took_right);
            if (missing != 0)
                $display("FAIL level %0d: %0d coverage counters are zero", LEVEL, missing);
        end
    end
endmodule


// The ordered levels read one word a side and hold their heads, so their
// read ports differ from the reference's. Both engines read one model of
// the child queues instead, refilled as the level below would refill it,
// and every move is also checked against the heads of that model.
module ordered_bench #(
    parameter LEVEL = 2,
    parameter [63:0] SEED = 64'h9999_AAAA_BBBB_CCCC
) (
    input  wire clk,
    input  wire done,
    output integer errors,
    output integer missing
);
    localparam W = 67;
    localparam PW = 2;
    localparam NB = LEVEL;
    localparam GB = (LEVEL >= 2) ? LEVEL - 1 : 1;
    localparam AW = NB + PW;
    localparam BOOK = (LEVEL >= 2) ? 1 << GB : 1;
    localparam NODES = 1 << NB;
    localparam CHILDREN = 2 * NODES;
    localparam ENTRIES = 1 << AW;
    localparam COPIES = 6;

    // word patterns, chosen at each clear
    localparam MODE_RANDOM = 0;
    localparam MODE_ALTERNATE = 1;
    localparam MODE_LEFT_HELD = 2;
    localparam MODE_RIGHT_HELD = 3;
    localparam MODE_END = 4;

    reg [63:0] state = SEED;

    function automatic [63:0] xorshift(input [63:0] value);
        reg [63:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 7);
            xorshift = mixed ^ (mixed << 17);
        end
    endfunction

    // stimulus
    reg            clear = 1'b1;
    reg  [2:0]     mode = MODE_ALTERNATE;
    reg            req_valid = 1'b0;
    reg            req_pick = 1'b0;
    reg  [GB-1:0]  base = 0;
    reg  [GB-1:0]  base_next = 0;

    wire [NB-1:0] node0;
    wire [NB-1:0] node1;
    wire [GB-1:0] next_group;

    generate
        if (LEVEL >= 2) begin : pairs
            assign node0 = {base, 1'b0};
            assign node1 = {base, 1'b1};
            assign next_group = base_next;
        end else begin : single_pair
            wire unused_base = ^{base, base_next};

            assign node0 = 1'b0;
            assign node1 = 1'b1;
            assign next_group = 1'b0;
        end
    endgenerate

    wire [NB-1:0] node_asked = req_pick ? node1 : node0;

    // child queues, one memory a side addressed {node, slot} as in merge_queue_ram
    reg  [W-1:0] left_memory [0:ENTRIES-1];
    reg  [W-1:0] right_memory [0:ENTRIES-1];

    wire [4*AW-1:0] ref_addr_next, dut_addr_next, ref_addr, dut_addr;
    wire [4*W-1:0]  ref_data = {right_memory[ref_addr[3 * AW +: AW]], right_memory[ref_addr[2 * AW +: AW]],
                                left_memory[ref_addr[AW +: AW]], left_memory[ref_addr[0 +: AW]]};
    // as merge_tree connects it, with the next places zero
    wire [4*W-1:0]  dut_data = {{W{1'b0}}, right_memory[dut_addr[2 * AW +: AW]],
                                {W{1'b0}}, left_memory[dut_addr[0 +: AW]]};

    wire            ref_wr_valid, dut_wr_valid, ref_wr_dual, dut_wr_dual;
    wire            ref_pop_valid, dut_pop_valid, ref_pop_right, dut_pop_right;
    wire [NB-1:0]   ref_wr_node, dut_wr_node, ref_next_node, dut_next_node;
    wire [1:0]      ref_wr_slot, dut_wr_slot, ref_refill, dut_refill, ref_active, dut_active;
    wire [W-1:0]    ref_data0, dut_data0, ref_data1, dut_data1;
    wire [11:0]     ref_refill0, dut_refill0, ref_refill1, dut_refill1;

    merge_engine_ref #(.LEVEL(LEVEL), .ORDERED(1), .W(W)) reference (
        .clk              (clk),
        .clear            (clear),
        .leaf_last_run    (6'd0),
        .leaf_last_length (7'd0),
        .req_valid        (req_valid),
        .req_node0        (node0),
        .req_node1        (node1),
        .req_pick         (req_pick),
        .req_dual         (1'b0),
        .rd_addr_next     (ref_addr_next),
        .rd_addr          (ref_addr),
        .rd_data          (ref_data),
        .wr_valid         (ref_wr_valid),
        .wr_dual          (ref_wr_dual),
        .wr_node          (ref_wr_node),
        .wr_slot          (ref_wr_slot),
        .wr_data0         (ref_data0),
        .wr_data1         (ref_data1),
        .pop_valid        (ref_pop_valid),
        .next_node        (ref_next_node),
        .pop_right        (ref_pop_right),
        .refill_valid     (ref_refill),
        .refill_addr0     (ref_refill0),
        .refill_addr1     (ref_refill1),
        .active           (ref_active)
    );

    merge_engine #(.LEVEL(LEVEL), .ORDERED(1), .W(W)) dut (
        .clk              (clk),
        .clear            (clear),
        .leaf_last_run    (6'd0),
        .leaf_last_length (7'd0),
        .req_valid        (req_valid),
        .req_node0        (node0),
        .req_node1        (node1),
        .req_pick         (req_pick),
        .req_dual         (1'b0),
        .next_group       (next_group),
        .rd_addr_next     (dut_addr_next),
        .rd_addr          (dut_addr),
        .rd_data          (dut_data),
        .wr_valid         (dut_wr_valid),
        .wr_dual          (dut_wr_dual),
        .wr_node          (dut_wr_node),
        .wr_slot          (dut_wr_slot),
        .wr_data0         (dut_data0),
        .wr_data1         (dut_data1),
        .pop_valid        (dut_pop_valid),
        .next_node        (dut_next_node),
        .pop_right        (dut_pop_right),
        .refill_valid     (dut_refill),
        .refill_addr0     (dut_refill0),
        .refill_addr1     (dut_refill1),
        .active           (dut_active)
    );

    // Each half of a compare word is one of three fixed values in three
    // cases out of four, so equal keys, equal halves and end flags are common.
    function automatic [W-1:0] random_word(input [63:0] first, input [63:0] second);
        reg [32:0] high;
        reg [31:0] low;
        begin
            case (first[1:0])
                2'd0: high = 33'd0;
                2'd1: high = 33'd1;
                2'd2: high = {1'b1, 32'hFFFF_FFFF};
                default: high = second[32:0];
            endcase
            case (first[3:2])
                2'd0: low = 32'd0;
                2'd1: low = 32'hFFFF_FFFF;
                2'd2: low = 32'd5;
                default: low = second[63:32];
            endcase
            random_word = {first[5:4], high, low};
        end
    endfunction

    // Entry k of a child in the directed patterns, as {corrected,
    // uncorrectable, end, key}. Alternate: the sides win in turn. Left held:
    // the right side wins five times while the flagged left head waits.
    // End: the left side ends after one record and its end word waits
    // while the right side drains, then wins against the larger right end.
    function automatic [W-1:0] pattern_word(input integer pattern, input integer side, input integer index);
        reg [63:0] key;
        reg [1:0]  flags;
        reg        last;
        begin
            key = 64'd0;
            flags = 2'b00;
            last = 1'b0;
            case (pattern)
                MODE_ALTERNATE: begin
                    key = 4 * index + (side != 0 ? 3 : 1);
                    flags = index[1:0] ^ side[1:0];
                end
                MODE_LEFT_HELD, MODE_RIGHT_HELD: begin
                    if ((side == 0) == (pattern == MODE_LEFT_HELD)) begin
                        key = 45 + 10 * index;
                        flags = {1'b1, index[0]};
                    end else begin
                        key = 10 * index;
                    end
                end
                default: begin
                    if (side == 0) begin
                        key = (index == 0) ? 64'd5 : 64'd7;
                        last = index != 0;
                        flags = 2'b01;
                    end else begin
                        key = (index < 6) ? 10 * (index + 1) : 64'd9;
                        last = index >= 6;
                        flags = 2'b10;
                    end
                end
            endcase
            pattern_word = {flags, last, key};
        end
    endfunction

    // Model of each child queue ({node, side}). The words written since the
    // last clear wait in a list until a move takes them, and a move's refill
    // lands at the end of the second clock after it, as the level below
    // writes it. A clear writes four new entries into every child at once.
    reg  [W-1:0]      listed [0:8*CHILDREN-1];
    integer           pushed [0:CHILDREN-1];
    integer           popped [0:CHILDREN-1];
    integer           writes [0:CHILDREN-1];
    integer           out_slot [0:NODES-1];
    reg  [CHILDREN-1:0] refill_due [0:3];
    reg  [2:0]        fill_mode = MODE_ALTERNATE;

    task automatic write_child(input integer child);
        reg [W-1:0] value;
        integer     address;
        begin
            if (fill_mode == MODE_RANDOM) begin
                state = xorshift(state);
                value = random_word(state, xorshift(state));
            end else begin
                value = pattern_word(fill_mode, child % 2, writes[child]);
            end
            address = (child / 2) * 4 + writes[child] % 4;
            if (child % 2 == 0)
                left_memory[address] <= value;
            else
                right_memory[address] <= value;
            listed[8 * child + pushed[child] % 8] = value;
            pushed[child] = pushed[child] + 1;
            writes[child] = writes[child] + 1;
        end
    endtask

    // directed script, one entry a clock, then random requests
    localparam SCRIPT_MAX = 1024;
    reg     script_clear [0:SCRIPT_MAX-1];
    reg     script_valid [0:SCRIPT_MAX-1];
    integer script_node [0:SCRIPT_MAX-1];
    integer script_mode [0:SCRIPT_MAX-1];
    integer script_length = 0;

    task automatic step(input clear_bit, input valid_bit, input integer node, input integer pattern);
        begin
            script_clear[script_length] = clear_bit;
            script_valid[script_length] = valid_bit;
            script_node[script_length] = node % NODES;
            script_mode[script_length] = pattern;
            script_length = script_length + 1;
        end
    endtask

    task automatic ask(input integer node);
        step(1'b0, 1'b1, node, 0);
    endtask

    task automatic idle(input integer clocks);
        integer k;
        for (k = 0; k < clocks; k = k + 1)
            step(1'b0, 1'b0, 0, 0);
    endtask

    task automatic restart(input integer pattern);
        begin
            step(1'b1, 1'b0, 0, pattern);
            idle(1);
        end
    endtask

    integer length;
    integer node;
    integer k;

    initial begin
        for (k = 0; k < CHILDREN; k = k + 1) begin
            pushed[k] = 0;
            popped[k] = 0;
            writes[k] = 0;
        end
        for (k = 0; k < NODES; k = k + 1)
            out_slot[k] = 0;
        for (k = 0; k < 4; k = k + 1)
            refill_due[k] = {CHILDREN{1'b0}};
        for (k = 0; k < ENTRIES; k = k + 1) begin
            left_memory[k] = {W{1'b0}};
            right_memory[k] = {W{1'b0}};
        end

        // same-node runs of one to four clocks, apart and back to back
        step(1'b1, 1'b0, 0, MODE_ALTERNATE);
        restart(MODE_ALTERNATE);
        for (length = 1; length <= 4; length = length + 1)
            for (node = 0; node < NODES; node = node + 1) begin
                for (k = 0; k < length; k = k + 1)
                    ask(node);
                idle(2);
            end
        for (length = 1; length <= 4; length = length + 1)
            for (node = 0; node < NODES; node = node + 1)
                for (k = 0; k < length; k = k + 1)
                    ask(node);
        idle(3);

        // a node that returns two clocks later, after another node or an idle clock
        for (node = 0; node < NODES; node = node + 1) begin
            ask(node);
            ask(node + 1);
            ask(node);
            idle(1);
            ask(node);
            ask(node);
            idle(1);
            ask(node);
            ask(node + NODES / 2);
            ask(node);
            ask(node);
            idle(2);
        end

        // a request in the clock after a clear, to the node that the clear cut off
        for (node = 0; node < NODES; node = node + 1) begin
            ask(node);
            ask(node);
            step(1'b1, 1'b1, node, MODE_ALTERNATE);
            ask(node);
            ask(node);
            ask(node);
            idle(2);
        end

        // held heads with their flags and end bits, one node at a time and interleaved
        restart(MODE_LEFT_HELD);
        for (node = 0; node < NODES; node = node + 1)
            for (k = 0; k < 10; k = k + 1)
                ask(node);
        restart(MODE_RIGHT_HELD);
        for (k = 0; k < 20; k = k + 1)
            ask(k % 2);
        idle(2);
        restart(MODE_END);
        for (node = 0; node < NODES; node = node + 1)
            for (k = 0; k < 12; k = k + 1)
                ask(node);
        restart(MODE_RANDOM);
    end

    // Stimulus changes just after the edge, and the model takes the moves
    // and refills of the clock that ends there.
    integer clock = 0;
    integer index;
    integer child;
    integer next_step;
    integer move_node;
    reg [63:0] random;
    reg [W-1:0] left_head;
    reg [W-1:0] right_head;
    reg         expect_left;

    // coverage state, kept with the model
    integer run_node = -1;
    integer run_length = 0;
    reg     run_alternates = 1'b0;
    reg     run_left = 1'b0;
    reg     moved_before = 1'b0;
    integer moved_node_1 = -1;
    integer moved_node_2 = -1;
    reg     took_left_before = 1'b0;
    integer streak = 0;
    reg [3:0] clear_history = 4'd0;
    integer runs [1:4];
    integer returns = 0;
    integer after_clear = 0;
    integer held_flags = 0;
    integer held_end = 0;
    integer held_long = 0;
    integer model_errors = 0;

    initial
        for (k = 1; k <= 4; k = k + 1)
            runs[k] = 0;

    task automatic model_error(input string message);
        begin
            model_errors = model_errors + 1;
            if (model_errors <= 10)
                $display("ERROR level %0d clock %0d: %s", LEVEL, clock, message);
        end
    endtask

    task automatic close_run;
        begin
            if (run_node >= 0 && run_alternates && run_length <= 4)
                runs[run_length] = runs[run_length] + 1;
            run_node = -1;
            run_length = 0;
        end
    endtask

    always @(posedge clk) begin
        // the move of this clock against the model
        if (dut_wr_valid === 1'b1 && clock > 1) begin
            move_node = dut_wr_node;
            if (pushed[2 * move_node] == popped[2 * move_node] || pushed[2 * move_node + 1] == popped[2 * move_node + 1]) begin
                model_error($sformatf("move on node %0d with an empty child in the model", move_node));
            end else begin
                left_head = listed[8 * (2 * move_node) + popped[2 * move_node] % 8];
                right_head = listed[8 * (2 * move_node + 1) + popped[2 * move_node + 1] % 8];
                expect_left = left_head[64:0] <= right_head[64:0];
                if (dut_data0 !== (expect_left ? left_head : right_head))
                    model_error($sformatf("node %0d wrote %0h, heads %0h and %0h", move_node, dut_data0, left_head, right_head));
                if (dut_pop_right !== !expect_left)
                    model_error($sformatf("node %0d popped the %0s child", move_node, dut_pop_right ? "right" : "left"));
                if (dut_wr_slot !== out_slot[move_node] % 4)
                    model_error($sformatf("node %0d wrote slot %0d, expected %0d", move_node, dut_wr_slot, out_slot[move_node] % 4));
                child = 2 * move_node + (expect_left ? 0 : 1);
                popped[child] = popped[child] + 1;
                out_slot[move_node] = out_slot[move_node] + 1;
                if (!clear)
                    refill_due[(clock + 2) % 4][child] = 1'b1;

                // runs, returns and held heads
                if (moved_before && moved_node_1 == move_node) begin
                    run_length = run_length + 1;
                    run_alternates = run_alternates && (expect_left != run_left);
                    if (expect_left != took_left_before) begin
                        if (dut_data0[66:65] != 2'b00)
                            held_flags = held_flags + 1;
                        if (dut_data0[64])
                            held_end = held_end + 1;
                        if (streak >= 4 && dut_data0[66:65] != 2'b00)
                            held_long = held_long + 1;
                        streak = 1;
                    end else begin
                        streak = streak + 1;
                    end
                end else begin
                    close_run;
                    run_node = move_node;
                    run_length = 1;
                    run_alternates = 1'b1;
                    streak = 1;
                end
                run_left = expect_left;
                took_left_before = expect_left;
                if (moved_node_2 == move_node && moved_node_1 != move_node)
                    returns = returns + 1;
                if (clear_history[2])
                    after_clear = after_clear + 1;
            end
        end else begin
            close_run;
        end
        moved_node_2 = moved_node_1;
        moved_node_1 = (dut_wr_valid === 1'b1) ? dut_wr_node : -1;
        moved_before = dut_wr_valid === 1'b1;
        clear_history = {clear_history[2:0], clear};

        // refills that land at this edge, or four new entries a child after a clear
        if (clear) begin
            fill_mode = mode;
            for (child = 0; child < CHILDREN; child = child + 1) begin
                pushed[child] = popped[child];
                writes[child] = 0;
                for (index = 0; index < 4; index = index + 1)
                    write_child(child);
            end
            for (index = 0; index < 4; index = index + 1)
                refill_due[index] = {CHILDREN{1'b0}};
            for (index = 0; index < NODES; index = index + 1)
                out_slot[index] = 0;
        end else begin
            for (child = 0; child < CHILDREN; child = child + 1)
                if (refill_due[clock % 4][child])
                    write_child(child);
            refill_due[clock % 4] = {CHILDREN{1'b0}};
        end

        // next clock's request
        next_step = clock + 1;
        state = xorshift(state);
        random = state;
        if (next_step < script_length) begin
            clear <= script_clear[next_step];
            mode <= script_mode[next_step][2:0];
            req_valid <= script_valid[next_step];
            req_pick <= script_node[next_step][0];
        end else begin
            clear <= random[6:0] < 7'd3;
            mode <= MODE_RANDOM;
            req_valid <= random[21] || random[22];
            if (random[23])
                req_pick <= random[24];
        end
        base <= base_next;
        if (next_step + 1 < script_length)
            base_next <= script_node[next_step + 1][GB:1];
        else if (!(random[26] && random[27]))
            base_next <= random[40 +: GB];
        clock <= clock + 1;
    end

    // clock-by-clock checks against the reference
    initial errors = 0;

    task automatic check(input string name, input [511:0] expected, input [511:0] actual);
        if (expected !== actual) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR level %0d clock %0d: %s reference %0h engine %0h", LEVEL, clock, name, expected, actual);
        end
    endtask

    // The engine reads the entry behind each head when the request is for
    // the node in its read stage, and the head otherwise.
    wire         behind = reference.r_valid && reference.r_node == node_asked;
    wire [AW-1:0] left_read = behind ? ref_addr_next[AW +: AW] : ref_addr_next[0 +: AW];
    wire [AW-1:0] right_read = behind ? ref_addr_next[3 * AW +: AW] : ref_addr_next[2 * AW +: AW];
    wire [W-1:0] left_word = reference.left_pick ? reference.c_word_1 : reference.c_word_0;
    wire [W-1:0] right_word = reference.right_pick ? reference.c_word_3 : reference.c_word_2;

    integer entry;
    reg     valid_before = 1'b0;

    always @(negedge clk) begin
        if (clock > 3) begin
            check("rd_addr_next", {{AW{1'b0}}, right_read, {AW{1'b0}}, left_read}, dut_addr_next);
            check("wr_valid", ref_wr_valid, dut_wr_valid);
            check("wr_dual", ref_wr_dual, dut_wr_dual);
            check("wr_node", ref_wr_node, dut_wr_node);
            check("wr_slot", ref_wr_slot, dut_wr_slot);
            // The held heads need not match the reference's words on a clock
            // without a move, and nothing uses the move or the word then.
            if (ref_wr_valid) begin
                check("wr_data0", ref_data0, dut_data0);
                check("wr_data1", ref_data1, dut_data1);
                check("pop_right", ref_pop_right, dut_pop_right);
                check("take_left", reference.take_left, dut.take_left);
                check("move_left", {COPIES{reference.take_left}}, dut.move_left);
            end
            if (valid_before)
                check("wrote", reference.wrote, dut.wrote);
            check("pop_valid", ref_pop_valid, dut_pop_valid);
            check("next_node", ref_next_node, dut_next_node);
            check("refill_valid", ref_refill, dut_refill);
            check("refill_addr0", ref_refill0, dut_refill0);
            check("refill_addr1", ref_refill1, dut_refill1);
            check("active", ref_active, dut_active);

            check("r_parity", reference.r_parity, dut.r_parity);
            check("r_node", reference.r_node, dut.r_node);
            check("c_same", reference.c_same, dut.c_same);
            check("c_parity", reference.c_parity, dut.c_parity);
            check("pick_left", {COPIES{reference.left_pick}}, dut.pick_left);
            check("pick_right", {COPIES{reference.right_pick}}, dut.pick_right);
            check("r_same", reference.c_valid && reference.c_node == reference.r_node, dut.held_heads.r_same);
            if (reference.c_valid) begin
                check("head_left", left_word, dut.held_heads.head_left);
                check("head_right", right_word, dut.held_heads.head_right);
            end
            check("looked", reference.looked, dut.looked);
            check("written", reference.written, dut.written);
            check("written_ahead", {reference.written[{reference.group, 1'b1}], reference.written[{reference.group, 1'b0}]},
                  dut.written_ahead);
            check("group_even", reference.group_even, dut.group_even);
            check("group_odd", reference.group_odd, dut.group_odd);
            for (entry = 0; entry < BOOK; entry = entry + 1) begin
                check("book_even", reference.book_even[entry], dut.book_even[entry]);
                check("book_odd", reference.book_odd[entry], dut.book_odd[entry]);
            end
        end
        valid_before = ref_wr_valid;
    end

    // coverage, as in engine_lockstep, and the cases of the held heads
    integer same = 0;
    integer alternate = 0;
    integer after_idle = 0;
    integer clear_mid = 0;
    integer ahead_write = 0;
    integer first_write = 0;
    integer took_left = 0;
    integer took_right = 0;
    reg     moved = 1'b0;
    reg     reported = 1'b0;

    wire    move = reference.c_valid && !clear;
    wire    ahead = move && reference.c_half == next_group;

    always @(negedge clk) begin
        if (move) begin
            if (reference.c_same)
                same = same + 1;
            if (!reference.c_same && moved)
                alternate = alternate + 1;
            if (!moved)
                after_idle = after_idle + 1;
            if (reference.take_left)
                took_left = took_left + 1;
            else
                took_right = took_right + 1;
        end
        if (ahead)
            ahead_write = ahead_write + 1;
        if (ahead && !reference.written[{reference.c_half, reference.c_node[0]}])
            first_write = first_write + 1;
        if (clear && (reference.r_valid || reference.c_valid))
            clear_mid = clear_mid + 1;
        moved = move;

        if (done && !reported) begin
            reported = 1'b1;
            errors = errors + model_errors;
            missing = (same == 0) + (alternate == 0) + (after_idle == 0) + (clear_mid == 0) + (ahead_write == 0)
                    + (first_write == 0) + (took_left == 0) + (took_right == 0)
                    + (runs[1] == 0) + (runs[2] == 0) + (runs[3] == 0) + (runs[4] == 0) + (returns == 0)
                    + (after_clear == 0) + (held_flags == 0) + (held_end == 0) + (held_long == 0);
            $display("LEVEL %0d clocks=%0d errors=%0d model_errors=%0d same=%0d alternate=%0d after_idle=%0d clear_mid=%0d ahead_write=%0d first_write=%0d left=%0d right=%0d",
                     LEVEL, clock, errors - model_errors, model_errors, same, alternate, after_idle, clear_mid,
                     ahead_write, first_write, took_left, took_right);
            $display("LEVEL %0d runs=%0d/%0d/%0d/%0d returns=%0d after_clear=%0d held_flags=%0d held_end=%0d held_long=%0d",
                     LEVEL, runs[1], runs[2], runs[3], runs[4], returns, after_clear, held_flags, held_end, held_long);
            if (missing != 0)
                $display("FAIL level %0d: %0d coverage counters are zero", LEVEL, missing);
        end
    end
endmodule

module tb_merge_engine #(
    parameter [5:0] LEVELS = 6'b111111
);
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg     done = 1'b0;
    integer clocks;
    integer errors [0:5];
    integer missing [0:5];
    integer total_errors;
    integer total_missing;
    integer level;

    // parameters as merge_tree sets them
    generate
        if (LEVELS[5]) begin : level5
            engine_lockstep #(.LEVEL(5), .PW(4), .LEAF(1), .DUAL(1), .SEED(64'h0123_4567_89AB_CDEF)) pair (
                .clk(clk), .done(done), .errors(errors[5]), .missing(missing[5]));
        end
        if (LEVELS[4]) begin : level4
            engine_lockstep #(.LEVEL(4), .SEED(64'h1111_2222_3333_4444)) pair (
                .clk(clk), .done(done), .errors(errors[4]), .missing(missing[4]));
        end
        if (LEVELS[3]) begin : level3
            engine_lockstep #(.LEVEL(3), .SEED(64'h5555_6666_7777_8888)) pair (
                .clk(clk), .done(done), .errors(errors[3]), .missing(missing[3]));
        end
        if (LEVELS[2]) begin : level2
            ordered_bench #(.LEVEL(2), .SEED(64'h9999_AAAA_BBBB_CCCC)) pair (
                .clk(clk), .done(done), .errors(errors[2]), .missing(missing[2]));
        end
        if (LEVELS[1]) begin : level1
            ordered_bench #(.LEVEL(1), .SEED(64'hDDDD_EEEE_FFFF_0001)) pair (
                .clk(clk), .done(done), .errors(errors[1]), .missing(missing[1]));
        end
        if (LEVELS[0]) begin : level0
            engine_lockstep #(.LEVEL(0), .SEED(64'h2468_ACE0_1357_9BDF)) pair (
                .clk(clk), .done(done), .errors(errors[0]), .missing(missing[0]));
        end
    endgenerate

    initial begin
        if (!$value$plusargs("CLOCKS=%d", clocks))
            clocks = 200000;
        repeat (clocks) @(posedge clk);
        done = 1'b1;
        repeat (2) @(posedge clk);

        total_errors = 0;
        total_missing = 0;
        for (level = 0; level < 6; level = level + 1)
            if (LEVELS[level]) begin
                total_errors = total_errors + errors[level];
                total_missing = total_missing + missing[level];
            end
        if (LEVELS == 6'd0)
            $display("FAIL lockstep: no level selected");
        else if (total_errors == 0 && total_missing == 0)
            $display("PASS lockstep: levels %b, %0d clocks", LEVELS, clocks);
        else
            $display("FAIL lockstep: %0d mismatches, %0d coverage counters zero", total_errors, total_missing);
        $finish;
    end
endmodule

`default_nettype wire
