`default_nettype none

// One compare engine serves every node of a tree level. For the requested
// node we read the head and the entry behind it from both child queues and
// compare every pairing that the next move can need, and the last stage only
// picks one of those results by what the engine did on the previous clock.
// That keeps the compare out of the one loop, so a node can win on
// consecutive clocks. The ordered levels read one word a side and keep the
// heads in registers, so a request for the node just ahead reads the
// entries behind its heads and the move decides which of them it keeps.
module merge_engine #(
    parameter LEVEL = 0,
    parameter PW    = 2,
    parameter LEAF  = 0,
    parameter DUAL  = 0,
    parameter ORDERED = 0,
    parameter W     = 67,
    parameter NB    = (LEVEL > 0) ? LEVEL : 1,
    parameter AW    = NB + PW - 1 + ORDERED,
    parameter GB    = (LEVEL >= 2) ? LEVEL - 1 : 1
) (
    input  wire            clk,
    input  wire            clear,
    input  wire [5:0]      leaf_last_run,
    input  wire [6:0]      leaf_last_length,

    // the two candidates are always the children of one parent, node0 even
    input  wire            req_valid,
    input  wire [NB-1:0]   req_node0,
    input  wire [NB-1:0]   req_node1,
    input  wire            req_pick,
    input  wire            req_dual,
    input  wire [GB-1:0]   next_group,

    output wire [4*AW-1:0] rd_addr_next,
    output wire [4*AW-1:0] rd_addr,
    input  wire [4*W-1:0]  rd_data,

    output wire            wr_valid,
    output wire            wr_dual,
    output wire [NB-1:0]   wr_node,
    output wire [1:0]      wr_slot,
    output wire [W-1:0]    wr_data0,
    output wire [W-1:0]    wr_data1,

    output wire            pop_valid,
    output wire [NB-1:0]   next_node,
    output wire            pop_right,

    output wire [1:0]      refill_valid,
    output wire [11:0]     refill_addr0,
    output wire [11:0]     refill_addr1,

    output wire [1:0]      active
);

    // width of a count of records taken, which at the leaves counts a whole run
    localparam HW = LEAF ? 8 : PW;

    localparam [PW-2:0] ONE_R = 1;
    localparam [PW-1:0] ONE_S = 1;
    localparam TW = (HW > 7) ? 7 : HW;
    localparam [HW-1:0] ONE_H = 1;
    localparam [HW-1:0] TWO_H = 2;

    // child reads: left even, left odd, right even, right odd (one word a side
    // on an ordered level, in the even places)

    reg            r_valid;
    reg  [NB-1:0]  r_node;
    reg            r_dual;
    reg  [1:0]     r_parity;
    reg  [3:0]     r_end;

    reg            c_valid;
    // kept, so that the leaf engine's refill copy is not merged back into it
    (* keep *)
    reg  [NB-1:0]  c_node;
    reg            c_dual;
    reg            c_same;
    reg  [1:0]     c_parity;

    reg  [6:0]     final_left;

    wire take_left;

    // address stage
    wire [GB-1:0] group;
    generate
        if (LEVEL >= 2) begin : grouped
            assign group = req_node0[NB-1:1];
        end else begin : single
            assign group = {GB{1'b0}};
        end
    endgenerate

    // Per-node bookkeeping lives in small RAMs, even and odd nodes apart so
    // that one address gives both nodes of a pair. A node reads as fresh
    // until its first write after a clear, since a RAM cannot be cleared at once.
    localparam BW = 2 * HW + 2 * (PW - 1) + 2;
    localparam ND = 2 << GB;
    localparam [BW-1:0] FRESH = {2'b00, ONE_R, ONE_R, {2*HW{1'b0}}};

    localparam BOOK = (LEVEL >= 2) ? 1 << GB : 1;

    reg  [BW-1:0] book_even [0:BOOK-1];
    reg  [BW-1:0] book_odd  [0:BOOK-1];
    reg  [ND-1:0] written;
    reg  [1:0]    written_ahead;

    wire [BW-1:0] group_even = written_ahead[0] ? book_even[group] : FRESH;
    wire [BW-1:0] group_odd = written_ahead[1] ? book_odd[group] : FRESH;
    wire [4*HW-1:0] group_heads = {group_odd[2*HW-1:0], group_even[2*HW-1:0]};
    wire [4*(PW-1)-1:0] group_incs = {group_odd[2*HW +: 2*(PW-1)], group_even[2*HW +: 2*(PW-1)]};
    wire unused_group_tails = ^{group_odd[BW-1:BW-2], group_even[BW-1:BW-2]};

    // Each candidate is worked out for either outcome of the move now in the
    // last stage, and that move and the parent's pick then choose at the end.
    reg  [16*AW-1:0] cand_addr;
    reg  [7:0]       cand_parity;
    reg  [15:0]      cand_end;

    integer j;
    integer s;
    integer outcome;
    reg  [NB-1:0]   node;
    reg  [TW-1:0]   taken;
    reg             full_run;
    reg             last_run;
    reg  [6:0]      taken_wide;
    reg  [1:0]      stay_ends;
    reg  [1:0]      moved_ends;
    reg             same_node;
    reg             behind;
    reg  [2*AW+2:0] stay;
    reg  [2*AW+2:0] moved;
    reg  [2*AW+2:0] chosen;

    always @* begin
        cand_addr = {16*AW{1'b0}};
        cand_parity = 8'd0;
        cand_end = 16'd0;
        for (j = 0; j < 2; j = j + 1) begin
            node = (j == 1) ? req_node1 : req_node0;
            same_node = c_valid && (c_node == node);
            behind = (ORDERED != 0) && r_valid && (r_node == node);
            for (s = 0; s < 2; s = s + 1) begin
                taken = group_heads[(2 * j + s) * HW +: TW];
                taken_wide = 7'd0;
                taken_wide[TW-1:0] = taken;
                full_run = is_full({node, s[0]}, leaf_last_run);
                last_run = is_last({node, s[0]}, leaf_last_run);
                if (full_run) begin
                    stay_ends = {taken_wide[6] || taken_wide[5:0] == 6'd63, taken_wide[6]};
                    moved_ends = {taken_wide[6] || taken_wide[5:1] == 5'd31, stay_ends[1]};
                end else if (last_run) begin
                    stay_ends = {final_left <= 7'd1, final_left == 7'd0};
                    moved_ends = {final_left <= 7'd2, final_left <= 7'd1};
                end else begin
                    stay_ends = 2'b11;
                    moved_ends = 2'b11;
                end
                stay = child_reads(node, taken[PW-1:0], group_incs[(2 * j + s) * (PW - 1) +: PW - 1], 1'b0, behind, stay_ends);
                moved = child_reads(node, taken[PW-1:0], group_incs[(2 * j + s) * (PW - 1) +: PW - 1], 1'b1, behind, moved_ends);
                // outcome 0: the last stage takes the left child, 1: the right
                for (outcome = 0; outcome < 2; outcome = outcome + 1) begin
                    chosen = (same_node && outcome == s) ? moved : stay;
                    cand_addr[(2 * j + outcome) * 4 * AW + 2 * s * AW +: 2 * AW] = chosen[2*AW-1:0];
                    cand_parity[(2 * j + outcome) * 2 + s] = chosen[2*AW];
                    cand_end[(2 * j + outcome) * 4 + 2 * s +: 2] = chosen[2*AW+2:2*AW+1];
                end
            end
        end
    end

    wire [1:0] choice = {req_pick, !take_left};

    // Reads of one child as {odd end, even end, head parity, odd address, even
    // address}. The row after the head row is kept with each count, so an
    // address is one multiplexer away from the table. An ordered queue is
    // read once a side, with whole slots, at the head or at the entry behind
    // it when the node is the one just ahead. Its head parity is always even
    // and its odd address is zero.
    localparam RW = AW - NB;

    function [2*AW+2:0] child_reads;
        input [NB-1:0] node_index;
        input [PW-1:0] taken_count;
        input [PW-2:0] row_next;
        input          step;
        input          after_head;
        input [1:0]    ends_now;
        // each instance uses one of the two address styles and leaves bits of the other
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [PW-1:0] even_wide;
        reg   [PW-1:0] odd_wide;
        reg   [PW-1:0] head_slot;
        reg   [PW-1:0] next_slot;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   [RW-1:0] even_row;
        reg   [RW-1:0] odd_row;
        reg            head_odd;
        begin
            even_wide = {1'b0, (taken_count[0] || step) ? row_next : taken_count[PW-1:1]};
            odd_wide = {1'b0, (taken_count[0] && step) ? row_next : taken_count[PW-1:1]};
            head_slot = taken_count + {{(PW - 1){1'b0}}, step};
            next_slot = head_slot + ONE_S;
            if (ORDERED != 0) begin
                head_odd = 1'b0;
                even_row = after_head ? next_slot[RW-1:0] : head_slot[RW-1:0];
                odd_row = {RW{1'b0}};
                child_reads = {ends_now, head_odd, {NB{1'b0}}, odd_row, node_index, even_row};
            end else begin
                head_odd = taken_count[0] ^ step;
                even_row = even_wide[RW-1:0];
                odd_row = odd_wide[RW-1:0];
                child_reads = {head_odd ? {ends_now[0], ends_now[1]} : ends_now, head_odd,
                               node_index, odd_row, node_index, even_row};
            end
        end
    endfunction

    // The parent's pick comes from the level above and is the later select.
    // Only the leaf engine's addresses go to block RAM with its slow set-up,
    // so only there is the select built from cells, and the inner levels
    // leave it to synthesis, which merges it with the candidates.
    generate
        if (LEAF != 0) begin : cell_address
            merge_mux4 #(.W(4 * AW)) address_select (
                .data        ({cand_addr[2 * 4 * AW +: 4 * AW], cand_addr[3 * 4 * AW +: 4 * AW],
                               cand_addr[0 +: 4 * AW], cand_addr[4 * AW +: 4 * AW]}),
                .low_select  (take_left),
                .high_select (take_left),
                .top_select  (req_pick),
                .out         (rd_addr_next)
            );
        end else begin : plain_address
            wire [4*AW-1:0] left_pair = take_left ? cand_addr[0 +: 4 * AW] : cand_addr[4 * AW +: 4 * AW];
            wire [4*AW-1:0] right_pair = take_left ? cand_addr[2 * 4 * AW +: 4 * AW] : cand_addr[3 * 4 * AW +: 4 * AW];

            assign rd_addr_next = req_pick ? right_pair : left_pair;
        end
    endgenerate

    wire [NB-1:0] node_next = req_pick ? req_node1 : req_node0;

    // Each bank's read address is a kept register of its own. The node bits
    // are equal in all four, and merged into one flop they drove every
    // distributed-RAM bank of the queue below from one place.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : read_address
            if (LEAF == 0 && (ORDERED == 0 || bank[0] == 1'b0)) begin : kept
                (* keep *)
                reg [AW-1:0] address;

                always @(posedge clk)
                    address <= rd_addr_next[bank * AW +: AW];

                assign rd_addr[bank * AW +: AW] = address;

`ifndef YOSYS
                // A copy's node must never leave the read stage's node. The
                // equivalence proof reads this file without SYNTHESIS, so the
                // check is kept from every Yosys read.
                always @(posedge clk)
                    if (address[AW-1:RW] !== r_node)
                        $fatal(1, "merge_engine: read address copy %0d holds node %0d, not %0d",
                               bank, address[AW-1:RW], r_node);
`endif
            end else begin : plain
                reg [AW-1:0] address;

                always @(posedge clk)
                    address <= rd_addr_next[bank * AW +: AW];

                assign rd_addr[bank * AW +: AW] = address;
            end
        end
    endgenerate

    always @(posedge clk) begin
        r_valid <= req_valid && !clear;
        r_node <= node_next;
        r_dual <= req_dual;
        r_parity <= cand_parity[choice * 2 +: 2];
        r_end <= (LEAF != 0) ? cand_end[choice * 4 +: 4] : 4'b0000;
    end

    // read stage, all four pairings
    wire [W-1:0] word_0;
    wire [W-1:0] word_1;
    wire [W-1:0] word_2;
    wire [W-1:0] word_3;
    generate
        if (LEAF != 0) begin : leaf_words
            // leaf entries carry no end flag, the taken count gives it
            wire unused_end = ^{rd_data[3 * W + 64], rd_data[2 * W + 64], rd_data[W + 64], rd_data[64]};
            assign word_0 = {rd_data[65 +: W - 65], r_end[0], rd_data[0 +: 64]};
            assign word_1 = {rd_data[W + 65 +: W - 65], r_end[1], rd_data[W +: 64]};
            assign word_2 = {rd_data[2 * W + 65 +: W - 65], r_end[2], rd_data[2 * W +: 64]};
            assign word_3 = {rd_data[3 * W + 65 +: W - 65], r_end[3], rd_data[3 * W +: 64]};
        end else begin : inner_words
            wire unused_end = ^r_end;
            assign word_0 = rd_data[0 +: W];
            assign word_1 = rd_data[W +: W];
            assign word_2 = rd_data[2 * W +: W];
            assign word_3 = rd_data[3 * W +: W];
        end
    endgenerate

    // Left is at or below right when right minus left does not borrow. The
    // carries go straight to their flops, and keeping them stops synthesis
    // from merging the parity multiplexers into the chains. Leaf words come
    // from block RAM with a slow clock to out, so at the leaves each compare
    // is split in halves and the carry select waits for the move stage.
    localparam CW = (LEAF != 0) ? 3 : 1;

    // carries that select not below, {high_left, high_right, low} when split
    localparam [2:0] CLEARED = 3'b100;
    localparam [CW-1:0] NOT_BELOW = CLEARED[CW-1:0];

    wire [4*CW-1:0] carries;

    // On an ordered level the second compare takes the held left head
    // against the fresh right word and the third the fresh left word
    // against the held right head, the pairs after a move on the same node
    // took the right or the left side.
    wire [64:0] left_1;
    wire [64:0] right_1;
    wire [64:0] left_2;
    wire [64:0] right_2;

    merge_compare #(.SPLIT(LEAF)) compare_0 (.left(word_0[64:0]), .right(word_2[64:0]), .carries(carries[0 +: CW]));
    merge_compare #(.SPLIT(LEAF)) compare_1 (.left(left_1), .right(right_1), .carries(carries[CW +: CW]));
    merge_compare #(.SPLIT(LEAF)) compare_2 (.left(left_2), .right(right_2), .carries(carries[2 * CW +: CW]));

    // an ordered level never needs next against next
    generate
        if (ORDERED != 0) begin : no_next_pair
            assign carries[3 * CW +: CW] = NOT_BELOW;
        end else begin : next_pair
            merge_compare #(.SPLIT(LEAF)) compare_3 (.left(word_1[64:0]), .right(word_3[64:0]), .carries(carries[3 * CW +: CW]));
        end
    endgenerate

    // Clearing the loop state keeps an idle engine from cycling unknowns in
    // four-state simulation, since the address it reads follows its own move.
    reg  [4*CW-1:0] c_carries;
    wire            same_next = c_valid && (c_node == r_node);

    always @(posedge clk) begin
        if (clear) begin
            c_same <= 1'b0;
            c_carries <= {4{NOT_BELOW}};
            c_parity <= 2'b00;
        end else begin
            c_same <= same_next;
            c_carries <= carries;
            c_parity <= r_parity;
        end
    end

    always @(posedge clk) begin
        c_valid <= r_valid && !clear;
        c_node <= r_node;
        c_dual <= r_dual;
    end

    // carry select of the split compares
    wire [3:0] c_below;
    genvar pair_index;
    generate
        for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin : selects
            wire [CW-1:0] carry = c_carries[pair_index * CW +: CW];

            if (LEAF != 0) begin : split
                assign c_below[pair_index] = carry[0] ? carry[1] : !carry[2];
            end else begin : whole
                assign c_below[pair_index] = carry[0];
            end
        end
    endgenerate

    // Move stage. Each side's parity, flipped when the move just before took
    // from that side of the same node, is registered as a pick, so the move
    // is one multiplexer of the compare results after the flops. The move
    // drives well over a hundred loads, so the picks and that multiplexer
    // are kept in four copies, each with its own share of the loads. The
    // copies load the same values on every clock. An ordered level has two
    // more, one for the enables of each head register.
    localparam COPIES = (ORDERED != 0) ? 6 : 4;
    localparam FOR_ADDRESS = 0;
    localparam FOR_POP = 1;
    localparam FOR_WRITE = 2;
    localparam FOR_COUNTS = 3;
    localparam FOR_LEFT_HEAD = 4;
    localparam FOR_RIGHT_HEAD = 5;

    wire [COPIES-1:0] move_left;
    wire [COPIES-1:0] pick_left;
    wire [COPIES-1:0] pick_right;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
            (* keep *)
            reg  left_pick;
            (* keep *)
            reg  right_pick;
            wire decided;
            wire take = (copy == FOR_POP) ? !decided : decided;

            // the pop copy comes out inverted for its one load, pop_right
            merge_mux4 #(.W(1), .INVERT(copy == FOR_POP ? 1 : 0)) decide (
                .data        (c_below),
                .low_select  (right_pick),
                .high_select (right_pick),
                .top_select  (left_pick),
                .out         (decided)
            );

            always @(posedge clk) begin
                if (clear) begin
                    left_pick <= 1'b0;
                    right_pick <= 1'b0;
                end else begin
                    left_pick <= r_parity[0] ^ (same_next && take);
                    right_pick <= r_parity[1] ^ (same_next && !take);
                end
            end

            assign move_left[copy] = take;
            assign pick_left[copy] = left_pick;
            assign pick_right[copy] = right_pick;
        end
    endgenerate

    assign take_left = move_left[FOR_ADDRESS];

    wire         write_left = move_left[FOR_WRITE];
    wire         book_left = move_left[FOR_COUNTS];
    wire         unused_picks = ^{pick_left[FOR_ADDRESS], pick_right[FOR_ADDRESS], pick_left[FOR_POP], pick_right[FOR_POP],
                                  pick_left[FOR_COUNTS], pick_right[FOR_COUNTS]};

    wire         left_pick = pick_left[FOR_WRITE];
    wire         right_pick = pick_right[FOR_WRITE];
    wire         dual = (DUAL != 0) && c_dual;

    // A double move only comes on an empty queue while level 5 fills. Its
    // first entry goes to the even bank and the odd bank takes the second.
    // No node comes twice in a row then, so the first move is the head
    // compare and every pick of the second word comes from registers. Only a
    // single move puts the loop's own result on the odd word.
    wire c_00 = c_below[{c_parity[0], c_parity[1]}];
    wire c_10 = c_below[{~c_parity[0], c_parity[1]}];
    wire c_01 = c_below[{c_parity[0], ~c_parity[1]}];
    wire dual_left = c_00;
    wire second_left = c_00 ? c_10 : c_01;

    generate
        if (ORDERED != 0) begin : held_heads
            // The heads of the node in the move stage. A request for another
            // node loads both fresh words, and one right behind the same node
            // keeps the head on the side that the move did not take. The
            // same-node test is registered a clock early, so that each enable
            // is one LUT after its copy of the move.
            reg          r_same;
            reg  [W-1:0] head_left;
            reg  [W-1:0] head_right;

            always @(posedge clk) begin
                r_same <= r_valid && !clear && (r_node == node_next);
                if (!r_same || move_left[FOR_LEFT_HEAD])
                    head_left <= word_0;
                if (!r_same || !move_left[FOR_RIGHT_HEAD])
                    head_right <= word_2;
            end

            assign left_1 = head_left[64:0];
            assign right_1 = word_2[64:0];
            assign left_2 = word_0[64:0];
            assign right_2 = head_right[64:0];

            assign wr_data0 = write_left ? head_left : head_right;
            assign wr_data1 = wr_data0;

            wire unused_ordered = ^{word_1, word_3, left_pick, right_pick, dual_left, second_left,
                                    pick_left[FOR_LEFT_HEAD], pick_right[FOR_LEFT_HEAD],
                                    pick_left[FOR_RIGHT_HEAD], pick_right[FOR_RIGHT_HEAD]};
        end else begin : read_words
            reg  [W-1:0] c_word_0;
            reg  [W-1:0] c_word_1;
            reg  [W-1:0] c_word_2;
            reg  [W-1:0] c_word_3;

            always @(posedge clk) begin
                c_word_0 <= word_0;
                c_word_1 <= word_1;
                c_word_2 <= word_2;
                c_word_3 <= word_3;
            end

            assign left_1 = word_0[64:0];
            assign right_1 = word_3[64:0];
            assign left_2 = word_1[64:0];
            assign right_2 = word_2[64:0];

            // Every written word is one of the four read words. The parities
            // pick within each side and the move picks the side, so each bit
            // is two LUTs and a PFUMX with the move itself on the fast select.
            wire [4*W-1:0] c_words = {c_word_1, c_word_0, c_word_3, c_word_2};

            merge_mux4 #(.W(W)) first_word (
                .data        (c_words),
                .low_select  (right_pick),
                .high_select (left_pick),
                .top_select  (write_left),
                .out         (wr_data0)
            );

            if (DUAL != 0) begin : odd_bank
                wire odd_left = dual ? c_parity[0] ^ dual_left : left_pick;
                wire odd_right = dual ? c_parity[1] ^ !dual_left : right_pick;
                wire odd_top = dual ? second_left : write_left;

                merge_mux4 #(.W(W)) odd_word (
                    .data        (c_words),
                    .low_select  (odd_right),
                    .high_select (odd_left),
                    .top_select  (odd_top),
                    .out         (wr_data1)
                );
            end else begin : one_bank
                wire unused_dual = ^{dual_left, second_left};

                assign wr_data1 = wr_data0;
            end
        end
    endgenerate

    wire [1:0]   left_moves = {1'b0, book_left} + {1'b0, dual && second_left};
    wire [1:0]   right_moves = {1'b0, !book_left} + {1'b0, dual && !second_left};

    // The counts of the node's two children are looked up with the
    // candidates in the address stage, so each table has one read port. A
    // move on the same node that was two clocks ahead wrote after that read,
    // and the move just ahead writes after the next one, so both are taken
    // from what they wrote instead.
    reg  [BW-1:0] looked_early;
    reg           stale_early;
    reg  [BW-1:0] looked;
    reg  [BW-1:0] wrote;

    wire [BW-1:0]   pair = c_same ? wrote : looked;
    wire [HW-1:0]   left_taken = pair[HW-1:0];
    wire [HW-1:0]   right_taken = pair[HW +: HW];
    wire [PW-2:0]   left_row = pair[2*HW +: PW - 1];
    wire [PW-2:0]   right_row = pair[2*HW+PW-1 +: PW - 1];
    wire [1:0]      slot = pair[BW-1:BW-2];

    // New counts are added up before the move is known, which only picks one.
    wire [HW-1:0] left_sum = step_count(left_taken, left_moves);
    wire [HW-1:0] right_sum = step_count(right_taken, right_moves);
    wire [PW-2:0] left_row_next = step_row(left_row, left_taken[0], left_moves);
    wire [PW-2:0] right_row_next = step_row(right_row, right_taken[0], right_moves);

    function [HW-1:0] step_count;
        input [HW-1:0] taken_count;
        input [1:0]    moves;
        begin
            case (moves)
                2'd1: step_count = taken_count + ONE_H;
                2'd2: step_count = taken_count + TWO_H;
                default: step_count = taken_count;
            endcase
        end
    endfunction

    // the row after the head row moves on once the head leaves an odd slot
    function [PW-2:0] step_row;
        input [PW-2:0] row_next;
        input          odd;
        input [1:0]    moves;
        begin
            step_row = (moves == 2'd2 || (moves == 2'd1 && odd)) ? row_next + ONE_R : row_next;
        end
    endfunction

    wire [HW-1:0] left_new;
    wire [HW-1:0] right_new;

    wire [1:0]    slot_new = slot + {dual, !dual};
    wire [BW-1:0] pair_new = {slot_new, right_row_next, left_row_next, right_new, left_new};

    wire [GB-1:0] c_half;
    generate
        if (LEVEL >= 2) begin : halves
            assign c_half = c_node[NB-1:1];
        end else begin : no_halves
            assign c_half = {GB{1'b0}};
        end
    endgenerate

    always @(posedge clk) begin
        if (c_valid && !c_node[0])
            book_even[c_half] <= pair_new;
        if (c_valid && c_node[0])
            book_odd[c_half] <= pair_new;
    end

    always @(posedge clk) begin
        if (clear)
            written <= {ND{1'b0}};
        else if (c_valid)
            written[{c_half, c_node[0]}] <= 1'b1;
    end

    // The written bits of the next pair are read a clock early from the
    // group the tree loads next, with this clock's own write and clear
    // applied, so they are what the vector will hold then.
    wire write_next = c_valid && c_half == next_group;

    always @(posedge clk) begin
        written_ahead[0] <= !clear && (written[{next_group, 1'b0}] || (write_next && !c_node[0]));
        written_ahead[1] <= !clear && (written[{next_group, 1'b1}] || (write_next && c_node[0]));
    end

    always @(posedge clk) begin
        looked_early <= req_pick ? group_odd : group_even;
        stale_early <= c_valid && c_node == node_next;
        looked <= stale_early ? wrote : looked_early;
        wrote <= pair_new;
    end

    assign wr_valid = c_valid;
    assign wr_dual = dual;
    assign wr_node = c_node;
    assign wr_slot = slot;

    assign pop_valid = c_valid;
    assign next_node = r_node;
    assign pop_right = !move_left[FOR_POP];

    assign active = {c_valid, r_valid};

    generate
        if (LEAF != 0) begin : leaf_state
            // a run stops counting at 64, past its end in any case
            assign left_new = left_taken[6] ? left_taken : left_sum;
            assign right_new = right_taken[6] ? right_taken : right_sum;

            // The refill side reads its own copy of the move stage's node,
            // because the node register also drives the queue writes and the
            // tables, and that net was the longest wire of the refill path.
            (* keep *)
            reg  [NB-1:0] refill_node;

            always @(posedge clk)
                refill_node <= r_node;

            // the first move frees slot k of its run, which takes record k+16
            wire [NB:0] first = {refill_node, !book_left};
            wire [NB:0] second = {refill_node, !second_left};
            wire        left_full = is_full({refill_node, 1'b0}, leaf_last_run);
            wire        right_full = is_full({refill_node, 1'b1}, leaf_last_run);
            wire        left_last = is_last({refill_node, 1'b0}, leaf_last_run);
            wire        right_last = is_last({refill_node, 1'b1}, leaf_last_run);
            wire        unused_top = left_taken[7] ^ right_taken[7];

            // both sides are worked out before the move picks one
            wire        left_fetch = left_full ? left_taken[6:0] < 7'd48 : left_last && final_left > 7'd16;
            wire        right_fetch = right_full ? right_taken[6:0] < 7'd48 : right_last && final_left > 7'd16;
            wire        left_fetch_next = left_full ? left_taken[6:0] < 7'd47 : left_last && final_left > 7'd17;
            wire        right_fetch_next = right_full ? right_taken[6:0] < 7'd47 : right_last && final_left > 7'd17;

            // the final run may be short, so it keeps its own count
            wire [1:0]  last_moves = left_last ? left_moves : right_last ? right_moves : 2'd0;
            wire [6:0]  final_less_one = (final_left > 7'd1) ? final_left - 7'd1 : 7'd0;
            wire [6:0]  final_less_two = (final_left > 7'd2) ? final_left - 7'd2 : 7'd0;
            always @(posedge clk) begin
                if (clear)
                    final_left <= leaf_last_length;
                else if (c_valid && last_moves != 2'd0)
                    final_left <= last_moves[1] ? final_less_two : final_less_one;
            end
            wire [5:0]  left_record = left_taken[5:0] + 6'd16;
            wire [5:0]  right_record = right_taken[5:0] + 6'd16;

            assign refill_valid[0] = c_valid && (book_left ? left_fetch : right_fetch);
            assign refill_valid[1] = c_valid && dual && (second_left ? (dual_left ? left_fetch_next : left_fetch)
                                                                     : (dual_left ? right_fetch : right_fetch_next));
            assign refill_addr0 = {first, book_left ? left_record : right_record};
            assign refill_addr1 = {second, second_left ? (dual_left ? left_record + 6'd1 : left_record)
                                                       : (dual_left ? right_record : right_record + 6'd1)};
        end else begin : inner_state
            wire unused_leaf = ^{leaf_last_run, leaf_last_length};
            always @(posedge clk)
                final_left <= 7'd0;
            assign left_new = left_sum;
            assign right_new = right_sum;
            assign refill_valid = 2'b00;
            assign refill_addr0 = 12'd0;
            assign refill_addr1 = 12'd0;
        end
    endgenerate

    // runs below the final one are full, those above it are empty
    function is_full;
        input [NB:0] child;
        input [5:0]  last;
        begin
            is_full = (LEAF != 0) && {{(6 - NB){1'b0}}, child} < {1'b0, last};
        end
    endfunction

    function is_last;
        input [NB:0] child;
        input [5:0]  last;
        begin
            is_last = (LEAF != 0) && {{(6 - NB){1'b0}}, child} == {1'b0, last};
        end
    endfunction

endmodule

`default_nettype wire

`default_nettype none

// Four-to-one multiplexer with its own select for each half and one for the
// halves. For synthesis we build each bit from two LUT4s and a PFUMX, because
// the -nowidelut mapping spends three LUT4s on it.
// it lives in the engine's file so that the card's file list stays as it is
/* verilator lint_off DECLFILENAME */
module merge_mux4 #(
    parameter W = 1,
    parameter INVERT = 0
) (
    input  wire [4*W-1:0] data,
    input  wire           low_select,
    input  wire           high_select,
    input  wire           top_select,
    output wire [W-1:0]   out
);

`ifdef SYNTHESIS
    localparam [15:0] TABLE = (INVERT != 0) ? 16'h3535 : 16'hCACA;

    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : bits
            wire low;
            wire high;

            LUT4 #(.INIT(TABLE)) low_lut (.A(data[i]), .B(data[W + i]), .C(low_select), .D(1'b0), .Z(low));
            LUT4 #(.INIT(TABLE)) high_lut (.A(data[2 * W + i]), .B(data[3 * W + i]), .C(high_select), .D(1'b0), .Z(high));
            PFUMX halves (.ALUT(high), .BLUT(low), .C0(top_select), .Z(out[i]));
        end
    endgenerate
`else
    wire [W-1:0] low = low_select ? data[W +: W] : data[0 +: W];
    wire [W-1:0] high = high_select ? data[3 * W +: W] : data[2 * W +: W];

    assign out = (top_select ? high : low) ^ {W{INVERT != 0}};
`endif

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire

`default_nettype none

// left <= right on the 65-bit compare word, as one carry or three
/* verilator lint_off DECLFILENAME */
module merge_compare #(
    parameter SPLIT = 0
) (
    input  wire [64:0]        left,
    input  wire [64:0]        right,
    (* keep *)
    output wire [2*SPLIT:0]   carries
);

    generate
        if (SPLIT != 0) begin : halves
            // The two upper chains run beside the lower one, and the lower
            // carry only picks between them. They are kept apart on purpose,
            // since sharing them would rebuild the long chain.
            wire [32:0] low = {1'b1, right[31:0]} - {1'b0, left[31:0]};
            (* keep *)
            wire [33:0] high_right = {1'b1, right[64:32]} - {1'b0, left[64:32]};
            (* keep *)
            wire [33:0] high_left = {1'b1, left[64:32]} - {1'b0, right[64:32]};
            wire unused_sums = ^{low[31:0], high_right[32:0], high_left[32:0]};

            // Each top bit carries out when its first operand is the larger or
            // equal. Left is below when low[32] ? high_right[33] : !high_left[33],
            // which the engine works out after its register.
            assign carries = {high_left[33], high_right[33], low[32]};
        end else begin : chain
            // the one in the top bit turns the borrow into the carry
            wire [65:0] difference = {1'b1, right} - {1'b0, left};
            wire unused_difference = ^difference[64:0];

            assign carries = difference[65];
        end
    endgenerate

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
