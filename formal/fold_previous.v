// fold as it was before its queue count and push came from flags, kept as the reference for formal/module_equiv.sh
// Duplicate drop and fold: one result per key from the sorted merge output
//
// Records arrive sorted on {key, value}, so a duplicate pair is always next
// to its twin, a key change closes a group and a group's values ascend in
// signed order. We keep the open group's key, first and last value (its
// minimum and maximum), distinct count and 64-bit sum, and emit the group
// when the next key arrives or at the end beat, followed by an end beat with
// the partition's totals. Beats enter through a register and a spare, and
// results leave through a two-entry queue, so a record is taken every clock
// unless the framer holds the queue full.
`default_nettype none

module fold (
    input  wire        clk,
    input  wire        reset,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire        in_end,
    input  wire [63:0] in_data,

    input  wire        drop,
    input  wire [3:0]  drop_status,

    output wire        res_valid,
    input  wire        res_ready,
    output wire        res_end,
    output wire [31:0] res_key,
    output wire [15:0] res_count,
    output wire [63:0] res_sum,
    output wire [31:0] res_min,
    output wire [31:0] res_max,
    output wire [12:0] end_records,
    output wire [12:0] end_results,
    output wire [3:0]  end_status
);

    // open group
    reg        open;
    reg [31:0] group_key;
    reg [31:0] group_first;
    reg [31:0] group_last;
    // A partition holds at most 4,096 records, so the count needs 13 bits
    // and the sum of distinct values stays within 44 bits signed.
    reg [12:0] group_count;
    reg [43:0] group_sum;

    // partition totals
    reg [12:0] records;
    reg [12:0] results;
    reg        dropped;
    reg        closing;
    reg [3:0]  closing_status;

    // output queue, entries are {end, key, count, sum, minimum, maximum}
    reg [1:0]   queued;
    reg [153:0] queue_head;
    reg [153:0] queue_next;

    // Input register and spare. The merge tree's output queue is placed far
    // from here, so its beat and the drop flag beside it are registered
    // before any compare, and in_ready comes from the spare alone.
    reg        beat_valid;
    reg        beat_end;
    reg [63:0] beat_data;
    reg        beat_drop;
    reg [3:0]  beat_status;
    reg        spare_valid;
    reg        spare_end;
    reg [63:0] spare_data;
    reg        spare_drop;
    reg [3:0]  spare_status;

    // How each beat stands to the one before it in the stream, worked out
    // as it enters the register or the spare: the group's key and last
    // value are always those of the last data beat taken, so a beat is in
    // the open group when the beat before it was a data beat with its key,
    // and a duplicate when it also had its value. The group registers'
    // enables then wait on no compare.
    reg        beat_same_key;
    reg        beat_same_value;
    reg        spare_same_key;
    reg        spare_same_value;

    // The end entry goes out while the next partition's first beat comes in,
    // so a partition costs no extra clock.
    wire take      = beat_valid && queued != 2'd2;
    wire beat_free = !beat_valid || take;

    wire in_key_as_beat    = in_data[63:32] == beat_data[63:32];
    wire in_value_as_beat  = in_data[31:0] == beat_data[31:0];
    wire in_key_as_group   = in_data[63:32] == group_key;
    wire in_value_as_group = in_data[31:0] == group_last;

    assign in_ready = !spare_valid;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (beat_free) begin
            beat_valid  <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

        if (beat_free) begin
            beat_end    <= spare_valid ? spare_end : in_end;
            beat_data   <= spare_valid ? spare_data : in_data;
            beat_drop   <= spare_valid ? spare_drop : drop;
            beat_status <= spare_valid ? spare_status : drop_status;
            // the beat before an input beat is the one in the register, or
            // with the register empty the last one taken
            if (spare_valid) begin
                beat_same_key   <= spare_same_key;
                beat_same_value <= spare_same_value;
            end else if (beat_valid) begin
                beat_same_key   <= !beat_end && in_key_as_beat;
                beat_same_value <= in_value_as_beat;
            end else begin
                beat_same_key   <= open && in_key_as_group;
                beat_same_value <= in_value_as_group;
            end
        end
        // the spare fills only while the register holds a beat
        if (!spare_valid) begin
            spare_end        <= in_end;
            spare_data       <= in_data;
            spare_drop       <= drop;
            spare_status     <= drop_status;
            spare_same_key   <= !beat_end && in_key_as_beat;
            spare_same_value <= in_value_as_beat;
        end
    end

    wire [31:0] key   = beat_data[63:32];
    wire [31:0] value = beat_data[31:0];

    wire same_key  = beat_same_key;
    wire duplicate = beat_same_key && beat_same_value;

`ifndef SYNTHESIS
    // the flags must say what the compares with the group would say
    always @(posedge clk)
        if (!reset && beat_valid && (same_key !== (open && key == group_key)
                || (same_key && duplicate !== (value == group_last))))
            $fatal(1, "fold: beat flags differ from the group compare");
`endif

    // Drop is held for the rest of a partition. We sample it only with a
    // beat, so a flag left over from the last partition does no harm, and
    // ignore our own latch while the last end entry waits.
    wire suppress = (dropped && !closing) || beat_drop;

    wire emit_group = take && open && !suppress && (beat_end || !same_key);
    wire emit_end   = closing && queued != 2'd2;
    wire push       = emit_group || emit_end;

    wire [153:0] group_entry = {1'b0, group_key, group_count, group_sum, group_first, group_last};
    wire [153:0] end_entry   = {1'b1, 32'd0, 13'd0, 14'd0, closing_status, results, records, 64'd0};
    wire [153:0] entry       = emit_end ? end_entry : group_entry;

    wire pop = res_valid && res_ready;

    always @(posedge clk) begin
        if (reset) begin
            open     <= 1'b0;
            records  <= 13'd0;
            results  <= 13'd0;
            dropped  <= 1'b0;
            closing  <= 1'b0;
        end else begin
            if (emit_end) begin
                closing <= 1'b0;
                dropped <= 1'b0;
                records <= 13'd0;
                results <= 13'd0;
            end

            if (beat_valid && beat_drop)
                dropped <= 1'b1;

            if (take && beat_end) begin
                open           <= 1'b0;
                closing        <= 1'b1;
                closing_status <= suppress ? beat_status : 4'd0;
            end else if (take) begin
                records <= (emit_end ? 13'd0 : records) + 13'd1;
                open    <= 1'b1;
            end

            if (emit_group)
                results <= results + 13'd1;
        end

        if (take && !beat_end) begin
            if (!same_key) begin
                group_key   <= key;
                group_first <= value;
                group_last  <= value;
                group_count <= 13'd1;
                group_sum   <= {{12{value[31]}}, value};
            end else if (!duplicate) begin
                group_last  <= value;
                group_count <= group_count + 13'd1;
                group_sum   <= group_sum + {{12{value[31]}}, value};
            end
        end
    end

    // output queue
    always @(posedge clk) begin
        if (reset) begin
            queued <= 2'd0;
        end else begin
            case ({push, pop})
                2'b10: queued <= queued + 2'd1;
                2'b01: queued <= queued - 2'd1;
                default: ;
            endcase
        end

        // An empty slot loads the entry whether or not it is pushed, which
        // keeps push off the enables of 306 payload bits.
        if (queued == 2'd0 || pop)
            queue_head[152:0] <= queued == 2'd2 ? queue_next[152:0] : entry[152:0];
        if (queued == 2'd1 && !pop)
            queue_next[152:0] <= entry[152:0];

        // End flags still change only on a push or pop, so res_end is what
        // it was before on every clock, offered or not.
        case ({push, pop})
            2'b10: begin
                if (queued == 2'd0)
                    queue_head[153] <= entry[153];
                else
                    queue_next[153] <= entry[153];
            end
            2'b01: queue_head[153] <= queue_next[153];
            2'b11: queue_head[153] <= queued == 2'd1 ? entry[153] : queue_next[153];
            default: ;
        endcase

        // Both end flags are reset, not only the head's. A pop from a
        // one-entry queue copies queue_next[153] into the head, so without
        // its reset res_end would be unknown between offers.
        if (reset) begin
            queue_head[153] <= 1'b0;
            queue_next[153] <= 1'b0;
        end
    end

    assign res_valid   = queued != 2'd0;
    assign res_end     = queue_head[153];
    assign res_key     = queue_head[152:121];
    assign res_count   = {3'd0, queue_head[120:108]};
    assign res_sum     = {{20{queue_head[107]}}, queue_head[107:64]};
    assign res_min     = queue_head[63:32];
    assign res_max     = queue_head[31:0];
    assign end_records = queue_head[76:64];
    assign end_results = queue_head[89:77];
    assign end_status  = queue_head[93:90];

endmodule

`default_nettype wire
