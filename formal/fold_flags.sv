// Beat and push flags of the fold against the compares and registers they replace
`default_nettype none

module fold_flags (
    input wire        clk,
    input wire        reset,
    input wire        in_valid,
    input wire        in_end,
    input wire [63:0] in_data,
    input wire        drop,
    input wire [3:0]  drop_status,
    input wire        res_ready
);

    wire in_ready;
    wire res_valid;
    wire res_end;
    wire [31:0] res_key;
    wire [15:0] res_count;
    wire [63:0] res_sum;
    wire [31:0] res_min;
    wire [31:0] res_max;
    wire [12:0] end_records;
    wire [12:0] end_results;
    wire [3:0]  end_status;

    fold dut (
        .clk(clk), .reset(reset),
        .in_valid(in_valid), .in_ready(in_ready), .in_end(in_end), .in_data(in_data),
        .drop(drop), .drop_status(drop_status),
        .res_valid(res_valid), .res_ready(res_ready), .res_end(res_end),
        .res_key(res_key), .res_count(res_count), .res_sum(res_sum),
        .res_min(res_min), .res_max(res_max),
        .end_records(end_records), .end_results(end_results), .end_status(end_status)
    );

    // from reset
    reg started = 1'b0;
    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (reset);

    // group compares of the form before
    wire same_key_before  = dut.open && dut.key == dut.group_key;
    wire same_value_before = dut.value == dut.group_last;

    // flags of a spare beat against the beat in the register
    wire spare_key_as_beat   = !dut.beat_end && dut.spare_data[63:32] == dut.beat_data[63:32];
    wire spare_value_as_beat = dut.spare_data[31:0] == dut.beat_data[31:0];

    always @(*)
        if (started) begin
            if (!reset && dut.beat_valid) begin
                flag_same_key: assert (dut.beat_same_key == same_key_before);
                if (same_key_before)
                    flag_same_value: assert (dut.beat_same_value == same_value_before);
                flag_closes: assert (dut.beat_closes == (dut.beat_end || !dut.beat_same_key));
            end

            // push flags against the beat registers they copy, and the queue's two flags
            if (!reset) begin
                queue_state: assert (dut.queue_any || !dut.queue_full);
                flag_live: assert (dut.beat_live == (dut.beat_valid && dut.open && !dut.suppress));
            end

            // Invariant for the induction. The spare loads only while it is
            // empty, fills only behind a beat that the register keeps, and
            // leaves before that beat changes, so its flags always compare
            // it with the register. Without this an induction trace can
            // start from a spare with flags of its own that has waited
            // behind a full queue for any number of clocks.
            spare_key_held: assert (!dut.spare_valid || dut.spare_same_key == spare_key_as_beat);
            spare_value_held: assert (!dut.spare_valid || dut.spare_same_value == spare_value_as_beat);
        end

endmodule

`default_nettype wire
