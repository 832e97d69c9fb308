// Result framer: the lane's result queue, descriptor queue and datagram cuts
//
// Results from the fold go into a queue of 512 in five block RAMs side by
// side (512 x 36 each, 153 of the 180 bits used), one a clock. We keep 13
// bits of the count and 44 of the sum and widen them again on the way out.
// A fragment of 64 results is closed by the partition's next result, which
// opens the next fragment, or by the end beat, which closes the last one
// with the totals and status, so a descriptor is pushed once its results are
// all queued. Event descriptors from lane_ctrl join the same descriptor
// queue between datagrams, and we count descriptors until the gatherer
// reports them done.
`default_nettype none

module result_framer #(
    parameter FRAGMENT = 64
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         res_valid,
    output wire         res_ready,
    input  wire         res_end,
    input  wire [31:0]  res_key,
    input  wire [15:0]  res_count,
    input  wire [63:0]  res_sum,
    input  wire [31:0]  res_min,
    input  wire [31:0]  res_max,
    input  wire [12:0]  end_records,
    input  wire [12:0]  end_results,
    input  wire [3:0]   end_status,
    input  wire [15:0]  part_seq,

    input  wire         event_valid,
    output wire         event_ready,
    input  wire [63:0]  event_desc,

    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [63:0]  desc,

    output wire         data_valid,
    input  wire         data_ready,
    output reg  [175:0] data,
    input  wire         datagram_done,

    output reg  [5:0]   unsent_datagrams
);

    localparam [3:0] TYPE_RESULTS = 4'd1;

    // fragments
    reg [6:0] fragment_count;
    reg [5:0] fragment_index;
    reg       fragment_full;

    wire closes = res_end || fragment_full;

    // Both room flags are registered, so res_ready and event_ready, which
    // lane_ctrl and the fold act on in the same clock, come from flops. A
    // flag is set from the level after this clock's push and ignores this
    // clock's pop, so room shows a clock late after a pop but never early.
    wire [4:0] descriptors_stored;
    reg        descriptor_room;
    reg  [9:0] queued;
    reg        queue_room;

    assign res_ready   = queue_room && (!closes || descriptor_room);
    assign event_ready = descriptor_room && !(res_valid && closes);

    wire take_result = res_valid && res_ready;
    wire store       = take_result && !res_end;
    wire close       = take_result && closes;
    wire take_event  = event_valid && event_ready;
    wire pushed      = close || take_event;

    always @(posedge clk)
        if (reset) begin
            descriptor_room <= 1'b0;
            queue_room      <= 1'b0;
        end else begin
            descriptor_room <= descriptors_stored < 5'd15 || (descriptors_stored == 5'd15 && !pushed);
            queue_room      <= queued < 10'd511 || (queued == 10'd511 && !store);
        end

    // The count needs no select, since a full fragment holds FRAGMENT results
    // whichever beat closes it.
    wire [63:0] results_desc = {TYPE_RESULTS, res_end, fragment_count,
                                res_end ? end_status : 4'd0, part_seq, fragment_index,
                                res_end ? end_records : 13'd0, res_end ? end_results : 13'd0};

    // A full fragment stays open until the next beat, so that a partition of
    // exactly FRAGMENT results leaves in one datagram and no final fragment
    // is sent empty after a full one. The result that closes a fragment is
    // stored as the first of the next.
    always @(posedge clk)
        if (reset) begin
            fragment_count <= 7'd0;
            fragment_index <= 6'd0;
            fragment_full  <= 1'b0;
        end else if (close) begin
            fragment_count <= {6'd0, !res_end};
            fragment_index <= res_end ? 6'd0 : fragment_index + 6'd1;
            fragment_full  <= !res_end && FRAGMENT == 1;
        end else if (store) begin
            fragment_count <= fragment_count + 7'd1;
            fragment_full  <= fragment_count == FRAGMENT - 1;
        end

    // descriptor queue, deep enough for the results queue's eight full
    // fragments and final descriptors of two partitions, with room for
    // event reports on top
    wire        desc_pop = desc_valid && desc_ready;

    // the stored count gives the room, so the empty flag stays open
    /* verilator lint_off PINCONNECTEMPTY */
    lut_fifo #(.WIDTH(64), .DEPTH(16), .ADDR(4)) descriptors (
        .clk(clk),
        .clear(reset),
        .push(pushed),
        .push_data(close ? results_desc : event_desc),
        .pop(desc_pop),
        .head_valid(desc_valid),
        .head_data(desc),
        .held_valid(),
        .held_data(),
        .stored(descriptors_stored),
        .empty()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // result queue
    reg [152:0] queue [0:511];
    reg [8:0]   write_pointer;
    reg [8:0]   read_pointer;
    reg [9:0]   unread;
    reg         fetching;
    reg [152:0] fetched;
    reg [1:0]   buffered;
    reg [152:0] data_next;

    wire take_data = data_valid && data_ready;

    // Keep two results ahead of the gatherer, since a read takes a clock.
    wire fetch = unread != 10'd0 &&
                 ({1'b0, buffered} + {2'b00, fetching} - {2'b00, take_data}) < 3'd2;

    always @(posedge clk)
        if (store)
            queue[write_pointer] <= {res_key, res_count[12:0], res_sum[43:0], res_min, res_max};

`ifndef SYNTHESIS
    // A count above 4,096 or a sum outside 44 bits would be cut short in the
    // queue without a trace, so we stop the run instead.
    always @(posedge clk)
        if (!reset && store && (res_count[15:13] != 3'd0 || res_sum[63:43] != {21{res_sum[43]}}))
            $fatal(1, "result_framer: count %0d or sum %0d does not fit the queue word", res_count,
                   $signed(res_sum));
`endif

    // record as sent, count widened and sum sign-extended
    function [175:0] widen(input [152:0] word);
        widen = {word[152:121], 3'd0, word[120:108], {20{word[107]}}, word[107:0]};
    endfunction

    always @(posedge clk)
        if (fetch)
            fetched <= queue[read_pointer];

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            unread        <= 10'd0;
            queued        <= 10'd0;
            fetching      <= 1'b0;
            buffered      <= 2'd0;
        end else begin
            if (store)
                write_pointer <= write_pointer + 9'd1;
            if (fetch)
                read_pointer <= read_pointer + 9'd1;
            unread   <= unread + {9'd0, store} - {9'd0, fetch};
            queued   <= queued + {9'd0, store} - {9'd0, take_data};
            fetching <= fetch;
            buffered <= buffered + {1'b0, fetching} - {1'b0, take_data};
        end

        // two-entry output buffer behind the block RAM
        if (take_data) begin
            data <= widen((buffered == 2'd2) ? data_next : fetched);
            if (buffered == 2'd2 && fetching)
                data_next <= fetched;
        end else if (fetching) begin
            if (buffered == 2'd0)
                data <= widen(fetched);
            else
                data_next <= fetched;
        end
    end

    assign data_valid = buffered != 2'd0;

    // A descriptor counts as unsent from its push until the gatherer's
    // registered done pulse, which comes a clock after it takes the
    // descriptor without results, or its last result.
    always @(posedge clk)
        if (reset)
            unsent_datagrams <= 6'd0;
        else
            unsent_datagrams <= unsent_datagrams + {5'd0, pushed} - {5'd0, datagram_done};

endmodule

`default_nettype wire
