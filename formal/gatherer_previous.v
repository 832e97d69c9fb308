// gatherer as it was before the retiming, brought to the 22-byte result, kept as the reference for formal/module_equiv.sh
// Result gatherer: one datagram payload per turn from the four lanes
`default_nettype none

// We serve the lanes round robin, one datagram per turn. A turn takes the
// lane's descriptor, sends the 20-byte datagram header built from it, the
// lane number and our own datagram number for that lane, then exactly the
// results it states, as 16-bit words towards host_if. A new turn starts only
// while result_enable is set, and a datagram once started always finishes.
// Each lane's descriptor and result land in a slot of ours first, and both
// readies and the pulses back to the lane are registered, because the lanes
// sit across the device from us.
module gatherer (
    input  wire         clk,
    input  wire         reset,
    input  wire         result_enable,

    input  wire [3:0]   desc_valid,
    output reg  [3:0]   desc_ready,
    input  wire [255:0] desc,
    input  wire [3:0]   data_valid,
    output reg  [3:0]   data_ready,
    input  wire [703:0] data,
    output reg  [3:0]   result_sent,
    output reg  [3:0]   datagram_done,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [15:0]  out_data,
    output reg          out_last,
    output reg  [11:0]  out_length
);

    localparam [1:0] S_IDLE = 2'd0;
    localparam [1:0] S_HEADER = 2'd1;
    localparam [1:0] S_RESULTS = 2'd2;

    reg [1:0]   state;
    reg [1:0]   lane;
    reg [63:0]  descriptor;
    reg [15:0]  number;
    reg [3:0]   word;
    reg [6:0]   results_left;
    reg [159:0] rest;
    reg [15:0]  datagrams [0:3];

    wire advance = !out_valid || out_ready;

    // lane slots
    reg  [3:0]   desc_held;
    reg  [255:0] desc_slot;
    reg  [3:0]   data_held;
    reg  [703:0] data_slot;
    reg  [3:0]   desc_pop;
    reg  [3:0]   data_pop;

    wire [3:0] desc_push = desc_valid & desc_ready;
    wire [3:0] data_push = data_valid & data_ready;
    wire [3:0] desc_kept = (desc_held & ~desc_pop) | desc_push;
    wire [3:0] data_kept = (data_held & ~data_pop) | data_push;

    always @(posedge clk) begin
        if (reset) begin
            desc_held  <= 4'd0;
            data_held  <= 4'd0;
            desc_ready <= 4'd0;
            data_ready <= 4'd0;
        end else begin
            desc_held  <= desc_kept;
            data_held  <= data_kept;
            desc_ready <= ~desc_kept;
            data_ready <= ~data_kept;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : slots
            always @(posedge clk) begin
                if (desc_push[slot])
                    desc_slot[64 * slot +: 64] <= desc[64 * slot +: 64];
                if (data_push[slot])
                    data_slot[176 * slot +: 176] <= data[176 * slot +: 176];
            end
        end
    endgenerate

    // round robin from the lane after the last one served
    reg [1:0] pick;
    reg [1:0] candidate;
    reg       found;
    integer   k;

    always @(*) begin
        pick = lane;
        found = 1'b0;
        for (k = 3; k >= 0; k = k - 1) begin
            candidate = lane + 2'd1 + k[1:0];
            if (desc_held[candidate]) begin
                pick = candidate;
                found = 1'b1;
            end
        end
    end

    wire start = state == S_IDLE && advance && result_enable && found;

    wire [63:0]  picked = desc_slot[64 * pick +: 64];
    wire [175:0] result = data_slot[176 * lane +: 176];

    // header words
    wire [3:0] kind = descriptor[63:60];
    wire       final_results = kind == 4'd1 && descriptor[59];
    reg [15:0] header_word;

    always @(*)
        case (word)
            4'd0: header_word = 16'hDA66;
            4'd1: header_word = {4'd0, kind, 6'd0, lane};
            4'd2: header_word = number;
            4'd3: header_word = descriptor[47:32];
            4'd4: header_word = kind == 4'd1 ? {10'd0, descriptor[31:26]} : descriptor[31:16];
            4'd5: header_word = {9'd0, descriptor[58:52]};
            4'd6: header_word = {7'd0, descriptor[59], 4'd0, descriptor[51:48]};
            4'd7: header_word = 16'h0200;
            4'd8: header_word = final_results ? {3'd0, descriptor[25:13]} : 16'd0;
            4'd9: header_word = final_results ? {3'd0, descriptor[12:0]} : 16'd0;
            default: header_word = 16'd0;
        endcase

    wire take_result = state == S_RESULTS && advance && word == 4'd0 && data_held[lane];

    always @(*) begin
        desc_pop = 4'd0;
        data_pop = 4'd0;
        if (start)
            desc_pop[pick] = 1'b1;
        if (take_result)
            data_pop[lane] = 1'b1;
    end

    // A datagram is done when its descriptor is taken without results, or
    // when its last result is taken. The lane counts it unsent until then.
    always @(posedge clk) begin
        if (reset) begin
            result_sent   <= 4'd0;
            datagram_done <= 4'd0;
        end else begin
            result_sent   <= data_pop;
            datagram_done <= 4'd0;
            if (start && picked[58:52] == 7'd0)
                datagram_done[pick] <= 1'b1;
            if (take_result && results_left == 7'd1)
                datagram_done[lane] <= 1'b1;
        end
    end

    integer i;

    always @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            lane <= 2'd3;
            descriptor <= 64'd0;
            number <= 16'd0;
            word <= 4'd0;
            results_left <= 7'd0;
            rest <= 160'd0;
            out_valid <= 1'b0;
            out_data <= 16'd0;
            out_last <= 1'b0;
            out_length <= 12'd0;
            for (i = 0; i < 4; i = i + 1)
                datagrams[i] <= 16'd0;
        end else if (advance) begin
            case (state)
                S_IDLE: begin
                    out_valid <= 1'b0;
                    out_last <= 1'b0;
                    if (start) begin
                        state <= S_HEADER;
                        lane <= pick;
                        descriptor <= picked;
                        number <= datagrams[pick];
                        datagrams[pick] <= datagrams[pick] + 1'b1;
                        results_left <= picked[58:52];
                        out_length <= 12'd20 + 12'd22 * {5'd0, picked[58:52]};
                        word <= 4'd0;
                    end
                end

                S_HEADER: begin
                    out_valid <= 1'b1;
                    out_data <= header_word;
                    out_last <= word == 4'd9 && results_left == 7'd0;
                    word <= word + 1'b1;
                    if (word == 4'd9) begin
                        word <= 4'd0;
                        state <= results_left == 7'd0 ? S_IDLE : S_RESULTS;
                    end
                end

                default:
                    if (word == 4'd0) begin
                        out_valid <= data_held[lane];
                        out_last <= 1'b0;
                        if (data_held[lane]) begin
                            out_data <= result[175:160];
                            rest <= result[159:0];
                            word <= 4'd1;
                        end
                    end else begin
                        out_valid <= 1'b1;
                        out_data <= rest[159:144];
                        rest <= {rest[143:0], 16'd0};
                        out_last <= word == 4'd10 && results_left == 7'd1;
                        word <= word + 1'b1;
                        if (word == 4'd10) begin
                            word <= 4'd0;
                            results_left <= results_left - 1'b1;
                            if (results_left == 7'd1)
                                state <= S_IDLE;
                        end
                    end
            endcase
        end
    end

endmodule

`default_nettype wire
