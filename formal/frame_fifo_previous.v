// frame_fifo as it was before the reader's compares were worked out a clock ahead, kept as the reference for formal/module_equiv.sh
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
    parameter CLOSE_ON_CLEAR = 0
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

    // Each binary bit is the XOR of the Gray bits at and above it, taken
    // straight from the Gray bits rather than from the binary bit above, so
    // that no bit waits for the one above it (two LUT levels, not a chain).
    function [PW-1:0] pointer_from_gray(input [PW-1:0] gray);
        integer i;
        begin
            for (i = 0; i < PW; i = i + 1)
                pointer_from_gray[i] = ^(gray >> i);
        end
    endfunction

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
    wire [PW-1:0] data_used = wr_pointer - rd_pointer_seen;
    wire [FW-1:0] ring_used = wr_frames - rd_frames_seen;

    assign wr_ready = !wr_clear && (discard || (data_space && ring_space));

    // The register updates below are overridden by the clear, so they take
    // the write and commit terms without it (the _open forms), which keeps
    // the other side's reset off the pointer's adder. The memories take the
    // full terms.
    wire          write_open = wr_valid && !discard && data_space && ring_space;
    wire          write = write_open && !wr_clear;
    wire [PW-1:0] wr_next_open = wr_pointer + {{(PW-1){1'b0}}, write_open};
    wire          commit_open = wr_commit && ring_space && !discard && (frame_open || write_open);
    wire          commit = commit_open && !wr_clear;

    always @(posedge wr_clk)
        if (write)
            memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

    always @(posedge wr_clk)
        if (commit)
            frame_ends[wr_frames[FRAMES_LOG2-1:0]] <= wr_next_open;

    always @(posedge wr_clk) begin
        rd_pointer_seen <= pointer_from_gray(rd_pointer_gray_seen);
        rd_frames_seen <= count_from_gray(rd_frames_gray_seen);
        data_space <= data_used < DEPTH[PW-1:0] - 1'b1;
        ring_space <= ring_used < FRAMES[FW-1:0] - 1'b1;
        if (wr_clear) begin
            // a commit or drop inside the clear ends the cut frame there
            discard <= !wr_reset && !wr_commit && !wr_drop && (discard || frame_open);
            data_space <= 1'b0;
            ring_space <= 1'b0;
            frame_open <= 1'b0;
            rd_pointer_seen <= {PW{1'b0}};
            rd_frames_seen <= {FW{1'b0}};
            wr_pointer <= {PW{1'b0}};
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
                wr_frame_start <= wr_next_open;
                wr_frames <= wr_frames + 1'b1;
                frame_open <= 1'b0;
            end else if (wr_drop || wr_commit) begin
                wr_pointer <= wr_frame_start;
                frame_open <= 1'b0;
            end else begin
                wr_pointer <= wr_next_open;
                if (write_open)
                    frame_open <= 1'b1;
            end
            wr_frames_gray <= wr_frames ^ (wr_frames >> 1);
        end
    end

    // read side
    reg [PW-1:0]    rd_pointer;
    reg [FW-1:0]    rd_frames;
    reg [FW-1:0]    wr_frames_gray_meta, wr_frames_gray_seen;
    reg [PW-1:0]    frame_end;
    reg             in_frame;
    reg [WIDTH-1:0] head;
    reg             head_valid;
    reg             head_last;
    reg [WIDTH-1:0] out_data;
    reg             out_valid;
    reg             out_last;
    reg             delivering;
    reg             closing;

    wire [FW-1:0] wr_frames_seen = count_from_gray(wr_frames_gray_seen);
    // The block RAM output goes through one more register before the
    // reader sees it, to keep its clock-to-out away from the reader's logic.
    wire          advance = !out_valid || rd_ready;
    wire          fetch = in_frame && !closing && (!head_valid || advance);
    wire [PW-1:0] rd_next = rd_pointer + 1'b1;

    always @(posedge rd_clk)
        if (fetch)
            head <= memory[rd_pointer[DEPTH_LOG2-1:0]];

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
                rd_pointer <= rd_next;
                head_last <= rd_next == frame_end;
                if (rd_next == frame_end)
                    in_frame <= 1'b0;
            end
            rd_pointer_gray <= rd_pointer ^ (rd_pointer >> 1);

            if (!in_frame && rd_frames != wr_frames_seen) begin
                frame_end <= frame_ends[rd_frames[FRAMES_LOG2-1:0]];
                rd_frames <= rd_frames + 1'b1;
                in_frame <= 1'b1;
            end
            rd_frames_gray <= rd_frames ^ (rd_frames >> 1);

            if (fetch)
                head_valid <= 1'b1;
            else if (advance && !closing)
                head_valid <= 1'b0;

            if (advance && !closing) begin
                out_valid <= head_valid;
                out_data <= head;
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
