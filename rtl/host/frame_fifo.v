// Asynchronous frame FIFO
`default_nettype none

// Frames are written one entry at a time and become visible to the reader
// only when committed, so the writer can still drop a frame half way (a bad
// FCS). The data pointer crosses as Gray code for the free space, and each
// committed frame leaves its end pointer in a small ring whose Gray-coded
// count tells the reader that a whole frame is ready. A reset on either side
// clears both sides, also while the other side's clock is stopped, and
// neither side leaves its clear before the other has cleared. A frame cut
// by the other side's reset is finished off on our side: the writer's
// remaining words are thrown away up to its commit, and with CLOSE_ON_CLEAR
// the reader gets one empty last beat.
module frame_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 12,
    parameter FRAMES_LOG2 = 4,
    parameter CLOSE_ON_CLEAR = 0,
    parameter OUTPUT_REGISTER = 0
) (
    input  wire             wr_clk,
    input  wire             wr_reset,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,
    input  wire             wr_drop,

    input  wire             rd_clk,
    input  wire             rd_reset,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_last
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam FRAMES = 1 << FRAMES_LOG2;
    localparam PW = DEPTH_LOG2 + 1;
    localparam FW = FRAMES_LOG2 + 1;

    // Synthesis does not infer the block RAM's output register, so with
    // OUTPUT_REGISTER the cell is instantiated (one DP16KD, DEPTH_LOG2 of 10
    // and WIDTH up to 18). Simulation and the equivalence proof keep the
    // inferred form, which behaves the same at the ports.
`ifdef SYNTHESIS
    localparam SYNTHESIS_RUN = 1;
`else
    localparam SYNTHESIS_RUN = 0;
`endif
    localparam USE_CELL = SYNTHESIS_RUN != 0 && OUTPUT_REGISTER != 0 && DEPTH_LOG2 == 10 && WIDTH <= 18;

    // Each binary bit is the XOR of the Gray bits at and above it, taken
    // straight from the Gray bits rather than from the binary bit above, so
    // that no bit waits for the one above it.
    function [FW-1:0] count_from_gray(input [FW-1:0] gray);
        integer i;
        begin
            for (i = 0; i < FW; i = i + 1)
                count_from_gray[i] = ^(gray >> i);
        end
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [PW-1:0]    frame_ends [0:FRAMES-1];

    // clear handshake
    // The other side's reset sets our hold at once, because its clock may be
    // stopped, and the hold ends two of our clocks after that reset. Our own
    // reset sets the other side's hold and through it our ack hold, which
    // ends two clocks after the other side's hold, once that side has taken
    // its clear and its pointers are no longer stale. The ack hold covers our
    // own reset as well, which keeps each clear an OR of two flops.
    reg [1:0] wr_hold;
    reg [1:0] rd_hold;
    reg [1:0] wr_hold_ack;
    reg [1:0] rd_hold_ack;
    wire      wr_held = wr_hold[1];
    wire      rd_held = rd_hold[1];

    always @(posedge wr_clk or posedge rd_reset)
        if (rd_reset)
            wr_hold <= 2'b11;
        else
            wr_hold <= {wr_hold[0], 1'b0};

    always @(posedge rd_clk or posedge wr_reset)
        if (wr_reset)
            rd_hold <= 2'b11;
        else
            rd_hold <= {rd_hold[0], 1'b0};

    always @(posedge wr_clk or posedge rd_held)
        if (rd_held)
            wr_hold_ack <= 2'b11;
        else
            wr_hold_ack <= {wr_hold_ack[0], 1'b0};

    always @(posedge rd_clk or posedge wr_held)
        if (wr_held)
            rd_hold_ack <= 2'b11;
        else
            rd_hold_ack <= {rd_hold_ack[0], 1'b0};

    wire wr_clear = wr_hold[1] | wr_hold_ack[1];
    wire rd_clear = rd_hold[1] | rd_hold_ack[1];

    reg [PW-1:0] rd_pointer_gray;
    reg [FW-1:0] rd_frames_gray;

    // write side
    reg [PW-1:0] wr_pointer;
    reg [PW-1:0] wr_frame_start;
    reg [FW-1:0] wr_frames;
    reg [FW-1:0] wr_frames_gray;
    reg [PW-1:0] rd_pointer_gray_meta, rd_pointer_gray_seen;
    reg [FW-1:0] rd_frames_gray_meta, rd_frames_gray_seen;

    // The free space is judged from pointers a clock old and keeps one entry
    // and one ring slot in hand, so no Gray decoding or subtraction sits in
    // front of wr_ready.
    reg           data_space;
    reg           ring_space;
    reg           frame_open;
    reg           discard;
    reg  [PW-1:0] rd_pointer_seen;
    reg  [FW-1:0] rd_frames_seen;
    // only the low part is compared
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [PW-1:0] wr_pointer_up;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [FW-1:0] ring_used = wr_frames - rd_frames_seen;

    // Below DEPTH - 1 means a clear top bit and not all ones below it. The
    // data count's top bit is the pointers' top bits and the borrow of their
    // low parts, and its low part is all ones when the write pointer plus one
    // (wr_pointer_up) meets the read pointer, so one LUT follows the
    // compare's carry chain. The ring's count is written out as bits, so
    // synthesis does not put a second carry chain behind the subtraction.
    wire [DEPTH_LOG2-1:0] wr_low = wr_pointer[DEPTH_LOG2-1:0];
    wire [DEPTH_LOG2-1:0] rd_low = rd_pointer_seen[DEPTH_LOG2-1:0];
    wire data_top   = wr_pointer[PW-1] ^ rd_pointer_seen[PW-1] ^ (wr_low < rd_low);
    wire data_full  = wr_pointer_up[DEPTH_LOG2-1:0] == rd_low;
    wire data_below = !data_top && !data_full;
    wire ring_below = !ring_used[FW-1] && !(&ring_used[FW-2:0]);

    assign wr_ready = !wr_clear && (discard || (data_space && ring_space));

    // The register updates below are overridden by the clear, so they take
    // the write and commit terms without it (the _open forms), which keeps
    // the other side's reset off the pointer's adder. The memories take the
    // full terms.
    wire          write_open = wr_valid && !discard && data_space && ring_space;
    wire          write = write_open && !wr_clear;
    wire [PW-1:0] wr_next_open = wr_pointer + {{(PW-1){1'b0}}, write_open};
    wire [PW-1:0] wr_up_next_open = write_open ? wr_pointer + {{(PW-2){1'b0}}, 2'd2} : wr_pointer + 1'b1;
    wire          commit_open = wr_commit && ring_space && !discard && (frame_open || write_open);
    wire          commit = commit_open && !wr_clear;

    always @(posedge wr_clk)
        if (commit)
            frame_ends[wr_frames[FRAMES_LOG2-1:0]] <= wr_next_open;

    // The read pointer's decode is built from kept parities of four Gray
    // bits each. Left to itself, synthesis shares the XORs between the bits
    // and ends with a chain of up to seven LUTs.
    localparam GROUPS = (PW + 3) / 4;

    wire [4*GROUPS-1:0] pointer_code = {{(4*GROUPS-PW){1'b0}}, rd_pointer_gray_seen};
    (* keep *) wire [GROUPS-1:0] group_parity;
    wire [PW-1:0]       pointer_decoded;

    genvar group, bit_index;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : groups
            assign group_parity[group] = ^pointer_code[4*group +: 4];
        end
        for (bit_index = 0; bit_index < PW; bit_index = bit_index + 1) begin : decode
            localparam TOP = 4 * (bit_index / 4) + 3;
            assign pointer_decoded[bit_index] = ^pointer_code[TOP:bit_index] ^ ^(group_parity >> (bit_index / 4 + 1));
        end
    endgenerate

    always @(posedge wr_clk) begin
        rd_pointer_seen <= pointer_decoded;
        rd_frames_seen <= count_from_gray(rd_frames_gray_seen);
        data_space <= data_below;
        ring_space <= ring_below;
        if (wr_clear) begin
            // a commit or drop inside the clear ends the cut frame there
            discard <= !wr_reset && !wr_commit && !wr_drop && (discard || frame_open);
            data_space <= 1'b0;
            ring_space <= 1'b0;
            frame_open <= 1'b0;
            rd_pointer_seen <= {PW{1'b0}};
            rd_frames_seen <= {FW{1'b0}};
            wr_pointer <= {PW{1'b0}};
            wr_pointer_up <= {{(PW-1){1'b0}}, 1'b1};
            wr_frame_start <= {PW{1'b0}};
            wr_frames <= {FW{1'b0}};
            wr_frames_gray <= {FW{1'b0}};
            rd_pointer_gray_meta <= {PW{1'b0}};
            rd_pointer_gray_seen <= {PW{1'b0}};
            rd_frames_gray_meta <= {FW{1'b0}};
            rd_frames_gray_seen <= {FW{1'b0}};
        end else begin
            rd_pointer_gray_meta <= rd_pointer_gray;
            rd_pointer_gray_seen <= rd_pointer_gray_meta;
            rd_frames_gray_meta <= rd_frames_gray;
            rd_frames_gray_seen <= rd_frames_gray_meta;

            if (wr_commit || wr_drop)
                discard <= 1'b0;

            // A commit that finds the ring full drops the frame instead.
            if (commit_open) begin
                wr_pointer <= wr_next_open;
                wr_pointer_up <= wr_up_next_open;
                wr_frame_start <= wr_next_open;
                wr_frames <= wr_frames + 1'b1;
                frame_open <= 1'b0;
            end else if (wr_drop || wr_commit) begin
                wr_pointer <= wr_frame_start;
                wr_pointer_up <= wr_frame_start + 1'b1;
                frame_open <= 1'b0;
            end else begin
                wr_pointer <= wr_next_open;
                wr_pointer_up <= wr_up_next_open;
                if (write_open)
                    frame_open <= 1'b1;
            end
            wr_frames_gray <= wr_frames ^ (wr_frames >> 1);
        end
    end

    // read side
    reg [PW-1:0]    rd_pointer;
    reg [PW-1:0]    rd_after;
    reg [PW-1:0]    rd_after_next;
    reg [FW-1:0]    rd_frames;
    reg [FW-1:0]    rd_frames_code;
    reg [FW-1:0]    wr_frames_gray_meta, wr_frames_gray_seen;
    reg [PW-1:0]    frame_end;
    reg             at_end;
    reg             started;
    reg             first_end;
    reg             in_frame;
    reg [WIDTH-1:0] head;
    reg             head_valid;
    reg             head_last;
    reg [WIDTH-1:0] out_data;
    reg             out_valid;
    reg             out_last;
    reg             delivering;
    reg             closing;

    wire          advance = !out_valid || rd_ready;
    wire          fetch = in_frame && !closing && (!head_valid || advance);
    wire          start = !in_frame && rd_frames_code != wr_frames_gray_seen;
    wire          out_load = !rd_clear && advance && !closing;
    wire [PW-1:0] start_end = frame_ends[rd_frames[FRAMES_LOG2-1:0]];

    // The reader's compares are worked out a clock ahead. rd_after and
    // rd_after_next hold the pointer plus one and plus two, last_entry says
    // that the next fetch takes the frame's last entry, and rd_frames_code is
    // the frame count in Gray code, so that it meets the writer's count
    // without a decode. Each flop is loaded on every clock from the
    // registers that it stands for, never from itself, which is what lets
    // the equivalence proof pin it down. In the clock after a start the
    // frame end comes from the ring, and that compare has its own flop
    // (first_end), so the ring read is not followed by a mux.
    // Both codes are ready before start is known, so start picks one with a
    // single LUT level.
    wire [FW-1:0] rd_frames_up = rd_frames + 1'b1;
    wire [FW-1:0] rd_frames_code_next = start ? rd_frames_up ^ (rd_frames_up >> 1) : rd_frames ^ (rd_frames >> 1);

    // rd_after against the ring's frame end, two bits to a kept LUT, so that
    // the compare stays three LUTs deep behind the ring read
    localparam PAIRS = (PW + 1) / 2;

    wire [2*PAIRS-1:0] after_bits = {{(2*PAIRS-PW){1'b0}}, rd_after};
    wire [2*PAIRS-1:0] ring_bits = {{(2*PAIRS-PW){1'b0}}, start_end};
    (* keep *) wire [PAIRS-1:0] pair_equal;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pairs
            assign pair_equal[pair] = after_bits[2*pair +: 2] == ring_bits[2*pair +: 2];
        end
    endgenerate
    wire          last_entry = started ? first_end : at_end;

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_after <= {{(PW-1){1'b0}}, 1'b1};
            rd_after_next <= {{(PW-2){1'b0}}, 2'd2};
            at_end <= 1'b0;
            started <= 1'b0;
            rd_frames_code <= {FW{1'b0}};
        end else begin
            rd_after <= rd_pointer + {{(PW-2){1'b0}}, fetch ? 2'd2 : 2'd1};
            rd_after_next <= rd_pointer + {{(PW-2){1'b0}}, fetch ? 2'd3 : 2'd2};
            at_end <= fetch ? rd_after_next == frame_end : rd_after == frame_end;
            started <= start;
            rd_frames_code <= rd_frames_code_next;
        end
        first_end <= &pair_equal;
    end

    // data path
    generate
        if (USE_CELL) begin : ebr
`ifdef SYNTHESIS
            // One DP16KD in 1K x 18 with its output register, which takes the
            // place of out_data. The array latch is head (CEB) and the output
            // register loads with out_data's enable (OCEB). Note that the
            // latch alone has a clock-to-out of about 5 ns at speed grade 7.
            wire [17:0] write_word = {{(18 - WIDTH){1'b0}}, wr_data};
            wire [17:0] read_word;
            wire [9:0]  write_address = wr_pointer[9:0];
            wire [9:0]  read_address = rd_pointer[9:0];

            DP16KD #(
                .DATA_WIDTH_A(18),
                .DATA_WIDTH_B(18),
                .REGMODE_A("NOREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .GSR("DISABLED")
            ) memory_block (
                .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(write_address[9]), .ADA12(write_address[8]), .ADA11(write_address[7]),
                .ADA10(write_address[6]), .ADA9(write_address[5]), .ADA8(write_address[4]),
                .ADA7(write_address[3]), .ADA6(write_address[2]), .ADA5(write_address[1]),
                .ADA4(write_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
                .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]),
                .DIA14(write_word[14]), .DIA13(write_word[13]), .DIA12(write_word[12]),
                .DIA11(write_word[11]), .DIA10(write_word[10]), .DIA9(write_word[9]),
                .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
                .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]),
                .DIA2(write_word[2]), .DIA1(write_word[1]), .DIA0(write_word[0]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

                .CLKB(rd_clk), .CEB(fetch), .OCEB(out_load), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(read_address[9]), .ADB12(read_address[8]), .ADB11(read_address[7]),
                .ADB10(read_address[6]), .ADB9(read_address[5]), .ADB8(read_address[4]),
                .ADB7(read_address[3]), .ADB6(read_address[2]), .ADB5(read_address[1]),
                .ADB4(read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .DOB17(read_word[17]), .DOB16(read_word[16]), .DOB15(read_word[15]),
                .DOB14(read_word[14]), .DOB13(read_word[13]), .DOB12(read_word[12]),
                .DOB11(read_word[11]), .DOB10(read_word[10]), .DOB9(read_word[9]),
                .DOB8(read_word[8]), .DOB7(read_word[7]), .DOB6(read_word[6]),
                .DOB5(read_word[5]), .DOB4(read_word[4]), .DOB3(read_word[3]),
                .DOB2(read_word[2]), .DOB1(read_word[1]), .DOB0(read_word[0])
            );

            always @*
                out_data = read_word[WIDTH-1:0];
`endif
        end else begin : inferred
            always @(posedge wr_clk)
                if (write)
                    memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (fetch)
                    head <= memory[rd_pointer[DEPTH_LOG2-1:0]];

            always @(posedge rd_clk)
                if (out_load)
                    out_data <= head;
        end
    endgenerate

    // control
    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready)
            delivering <= !rd_last;

        if (rd_clear) begin
            closing <= CLOSE_ON_CLEAR != 0 && !rd_reset && (closing || delivering);
            delivering <= 1'b0;
            rd_pointer <= {PW{1'b0}};
            rd_pointer_gray <= {PW{1'b0}};
            rd_frames <= {FW{1'b0}};
            rd_frames_gray <= {FW{1'b0}};
            wr_frames_gray_meta <= {FW{1'b0}};
            wr_frames_gray_seen <= {FW{1'b0}};
            frame_end <= {PW{1'b0}};
            in_frame <= 1'b0;
            head_valid <= 1'b0;
            head_last <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else begin
            wr_frames_gray_meta <= wr_frames_gray;
            wr_frames_gray_seen <= wr_frames_gray_meta;

            if (fetch) begin
                rd_pointer <= rd_after;
                head_last <= last_entry;
                if (last_entry)
                    in_frame <= 1'b0;
            end
            rd_pointer_gray <= rd_pointer ^ (rd_pointer >> 1);

            if (start) begin
                frame_end <= start_end;
                rd_frames <= rd_frames_up;
                in_frame <= 1'b1;
            end
            rd_frames_gray <= rd_frames ^ (rd_frames >> 1);

            if (fetch)
                head_valid <= 1'b1;
            else if (advance && !closing)
                head_valid <= 1'b0;

            if (out_load) begin
                out_valid <= head_valid;
                out_last <= head_last;
            end

            if (closing && rd_ready)
                closing <= 1'b0;
        end
    end

    assign rd_valid = !rd_clear && (closing || out_valid);
    assign rd_data = closing ? {WIDTH{1'b0}} : out_data;
    assign rd_last = closing || out_last;

endmodule

`default_nettype wire
