// merge_engine against merge_engine_ref, clock by clock, at every tree level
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
            engine_lockstep #(.LEVEL(2), .ORDERED(1), .SEED(64'h9999_AAAA_BBBB_CCCC)) pair (
                .clk(clk), .done(done), .errors(errors[2]), .missing(missing[2]));
        end
        if (LEVELS[1]) begin : level1
            engine_lockstep #(.LEVEL(1), .ORDERED(1), .SEED(64'hDDDD_EEEE_FFFF_0001)) pair (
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
