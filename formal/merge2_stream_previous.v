// merge2_stream as it was before its retiming, kept for the equivalence proof in formal/run_former_equiv.sh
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
    wire to_b   = arrived[RUN_BITS];
    wire push_a = in_valid && !to_b;
    wire push_b = in_valid && to_b;

    always @(posedge clk)
        if (clear)
            arrived <= {(RUN_BITS + 1){1'b0}};
        else if (in_valid)
            arrived <= arrived + 1'b1;

    // Each queue is a distributed RAM behind a head register, with pointers
    // one bit wider than the address. Queue B shows an entry that arrives
    // while it is empty at its head in the same clock, so the entry can win
    // on the clock it arrives. This keeps the last pair of a partition from
    // waiting a clock in each stage. Run 2q+2 then starts to arrive no
    // earlier than run 2q can move again, and each queue holds one run
    // besides its head. Without the bypass queue A would need one entry
    // more than a run. These depths hold only because nothing downstream
    // ever stalls the merge, which has no ready input for that reason.
    //
    // The block RAM budget is spoken for, so the queues stay in LUTs.
    (* ram_style = "distributed" *)
    reg [63:0] memory_a [0:RUN-1];
    (* ram_style = "distributed" *)
    reg [63:0] memory_b [0:RUN-1];

    reg [RUN_BITS:0] write_a, read_a, write_b, read_b;
    reg              held_a, held_b;
    reg [63:0]       head_a, head_b;

    always @(posedge clk) begin
        if (push_a)
            memory_a[write_a[RUN_BITS-1:0]] <= in_data;
        if (push_b)
            memory_b[write_b[RUN_BITS-1:0]] <= in_data;
    end

    // The empty flags are loaded on every clock from the pointers' next
    // values, so that no pointer compare sits in front of the merge decision.
    reg none_a, none_b;

    wire [RUN_BITS:0] filled_a = push_a ? write_a + 1'b1 : write_a;
    wire [RUN_BITS:0] filled_b = push_b ? write_b + 1'b1 : write_b;
    wire [RUN_BITS:0] after_a  = read_a + 1'b1;
    wire [RUN_BITS:0] after_b  = read_b + 1'b1;

    wire fall_b = push_b && none_b && !held_b;

    wire        a_valid = held_a;
    wire        b_valid = held_b || fall_b;
    wire [63:0] b_first;

    // merge decision
    reg [RUN_BITS:0] a_taken, b_taken;

    wire a_done  = a_taken[RUN_BITS] || (in_done && !held_a && none_a);
    wire b_done  = b_taken[RUN_BITS] || (in_done && !held_b && none_b);
    wire a_alone = !a_done && a_valid && b_done;
    wire b_alone = !b_done && b_valid && a_done;
    wire contest = !a_done && !b_done && a_valid && b_valid;

    // B's head is its register or the entry arriving now, both straight
    // from flip-flops, so we pick it before the compare and need one carry
    // chain. We write the compare as a strict less-than, because a <= makes
    // synthesis add a 64-bit equality tree of LUTs behind the chain. The
    // done flags ride above the heads in the compared words, so the chain's
    // result is the output select as it stands (a done A never wins, a done
    // B always loses). In a contest neither flag is set and pick_a is the
    // plain compare. What it steers is written as settled terms ANDed with
    // it, so the chain's result is a gate or two from the head enables.
    wire pick_a = !({1'b0, b_done, b_first} < {a_done, 1'b0, head_a});

    wire take_a = a_alone || (contest && pick_a);
    wire take_b = b_alone || (contest && !pick_a);

    // head loads
    wire load_a_always = !none_a && (!held_a || a_alone);
    wire load_a_won    = !none_a && contest;
    wire fill_b        = !none_b || push_b;
    wire load_b_always = fill_b && (!held_b || b_alone);
    wire load_b_won    = fill_b && contest;

    wire advance_a = load_a_always || (load_a_won && pick_a);
    wire advance_b = load_b_always || (load_b_won && !pick_a);

    // The read step comes late from the compare, so it only chooses between
    // two compares made from settled pointers.
    wire none_a_next = clear || (advance_a ? filled_a == after_a : filled_a == read_a);
    wire none_b_next = clear || (advance_b ? filled_b == after_b : filled_b == read_b);

    always @(posedge clk) begin
        none_a <= none_a_next;
        none_b <= none_b_next;
    end

    // An entry that falls through and wins at once leaves B empty, and
    // every other advance fills the head. A head load with nothing stored
    // can only be the arriving entry, so the data select needs no compare.
    wire consumed_b = fall_b && take_b;

    // The compare's result loads 128 head flops. Each quarter of the heads
    // has its own copies of the held and empty flags, loaded from the flags'
    // next values on every clock, so that its B select and its load enables
    // are built from flops of its own and are not merged back into one net.
    wire held_a_next = !clear && (advance_a || (held_a && !take_a));
    wire held_b_next = !clear && ((advance_b && !consumed_b) || (held_b && !take_b));

    wire [63:0] queue_out_a = memory_a[read_a[RUN_BITS-1:0]];
    wire [63:0] queue_out_b = memory_b[read_b[RUN_BITS-1:0]];

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : parts
            (* keep *) reg held_a_copy;
            (* keep *) reg held_b_copy;
            (* keep *) reg none_a_copy;
            (* keep *) reg none_b_copy;

            wire load_a = !none_a_copy && (!held_a_copy || take_a);
            wire load_b = (!none_b_copy || push_b) && (!held_b_copy || take_b);

            always @(posedge clk) begin
                held_a_copy <= held_a_next;
                held_b_copy <= held_b_next;
                none_a_copy <= none_a_next;
                none_b_copy <= none_b_next;

                if (load_a)
                    head_a[16 * part +: 16] <= queue_out_a[16 * part +: 16];
                if (load_b)
                    head_b[16 * part +: 16] <= none_b_copy ? in_data[16 * part +: 16] : queue_out_b[16 * part +: 16];
            end

            assign b_first[16 * part +: 16] = held_b_copy ? head_b[16 * part +: 16] : in_data[16 * part +: 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (clear) begin
            write_a <= {(RUN_BITS + 1){1'b0}};
            read_a  <= {(RUN_BITS + 1){1'b0}};
            write_b <= {(RUN_BITS + 1){1'b0}};
            read_b  <= {(RUN_BITS + 1){1'b0}};
        end else begin
            if (push_a)
                write_a <= write_a + 1'b1;
            if (push_b)
                write_b <= write_b + 1'b1;
            if (advance_a)
                read_a <= after_a;
            if (advance_b)
                read_b <= after_b;
        end

        held_a <= held_a_next;
        held_b <= held_b_next;
    end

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

        // one of the two queues takes in every contest
        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= a_alone || b_alone || contest;

        out_data <= pick_a ? head_a : b_first;
    end

endmodule

`default_nettype wire
