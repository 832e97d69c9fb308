// Streaming two-way merge of sorted runs of 2^RUN_BITS into runs twice as long
//
// Runs arrive one after another and alternate between two queues, so run
// 2q waits in queue A and run 2q+1 in queue B. We merge the heads of the
// two queues until both have given a full run, then move on to the next
// pair without a gap. The last pair of a partition may be short, which we
// see once in_done says every entry has arrived and a queue is empty.
`default_nettype none

module merge2_stream #(
    parameter RUN_BITS = 4
) (
    input  wire        clk,
    input  wire        clear,

    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_done,

    output reg         out_valid,
    output reg  [63:0] out_data
);

    localparam RUN = 1 << RUN_BITS;

    // input side
    reg [RUN_BITS:0] arrived;
    wire to_b = arrived[RUN_BITS];

    always @(posedge clk)
        if (clear)
            arrived <= {(RUN_BITS + 1){1'b0}};
        else if (in_valid)
            arrived <= arrived + 1'b1;

    wire take_a, take_b;

    // Queue B shows an entry that arrives while it is empty at its head in
    // the same clock, so the entry can win on the clock it arrives. This
    // keeps the last pair of a partition from waiting a clock in each stage.
    // Run 2q+2 then starts to arrive no earlier than run 2q can move again,
    // and each queue holds one run besides its head. Without the bypass
    // queue A would need one entry more than a run. These depths hold only
    // because nothing downstream ever stalls the merge, which has no ready
    // input for that reason.
    wire        a_valid, b_valid;
    wire [63:0] a_head, b_head;
    wire        a_empty, b_empty;

    // the fill level is not needed, since the queues cannot overflow
    /* verilator lint_off PINCONNECTEMPTY */
    lut_fifo #(.WIDTH(64), .DEPTH(RUN), .ADDR(RUN_BITS)) queue_a (
        .clk(clk),
        .clear(clear),
        .push(in_valid && !to_b),
        .push_data(in_data),
        .pop(take_a),
        .head_valid(a_valid),
        .head_data(a_head),
        .held_valid(),
        .held_data(),
        .stored(),
        .empty(a_empty)
    );

    lut_fifo #(.WIDTH(64), .DEPTH(RUN), .ADDR(RUN_BITS), .BYPASS(1)) queue_b (
        .clk(clk),
        .clear(clear),
        .push(in_valid && to_b),
        .push_data(in_data),
        .pop(take_b),
        .head_valid(b_valid),
        .head_data(b_head),
        .held_valid(),
        .held_data(),
        .stored(),
        .empty(b_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // merge
    reg [RUN_BITS:0] a_taken, b_taken;

    wire a_done = a_taken[RUN_BITS] || (in_done && a_empty);
    wire b_done = b_taken[RUN_BITS] || (in_done && b_empty);
    // B's head is either its register or the entry arriving now, and both
    // come from flip-flops. We pick it before the compare, so one carry
    // chain is left and its result meets a single gate before the enables.
    wire a_first = a_head <= b_head;

    // Everything but the compare is settled from registers first, so only
    // the take itself waits for the carry chain.
    wire a_alone = !a_done && a_valid && b_done;
    wire a_match = !a_done && a_valid && !b_done && b_valid;
    wire b_alone = !b_done && b_valid && a_done;
    wire b_match = !b_done && b_valid && !a_done && a_valid;

    assign take_a = a_alone || (a_match && a_first);
    assign take_b = b_alone || (b_match && !a_first);

    // the word is a don't-care in a clock that takes nothing
    wire pick_a = !a_done && (b_done || a_first);

    // Start the next pair on the clock the last entry leaves. Only one queue
    // can still be taking then, and it takes without a compare, so we build
    // the pair end from the alone terms and keep it off the carry chain.
    wire a_last   = a_taken == RUN - 1;
    wire b_last   = b_taken == RUN - 1;
    wire pair_end = (a_taken[RUN_BITS] && (b_taken[RUN_BITS] || (b_last && b_alone))) ||
                    (b_taken[RUN_BITS] && a_last && a_alone);

    always @(posedge clk) begin
        if (clear || pair_end) begin
            a_taken <= {(RUN_BITS + 1){1'b0}};
            b_taken <= {(RUN_BITS + 1){1'b0}};
        end else begin
            if (take_a)
                a_taken <= a_taken + 1'b1;
            if (take_b)
                b_taken <= b_taken + 1'b1;
        end

        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= take_a || take_b;

        out_data <= pick_a ? a_head : b_head;
    end

endmodule

`default_nettype wire
