// Block parser and CRC check of one link, writing good blocks to the record FIFO
//
// After alignment we wait for a sync word, then take the header, the key and
// value words and the CRC word, writing header and records into the FIFO as
// we go. The block is committed when its CRC matches and rolled back when it
// doesn't, so the core only ever sees good blocks. Everything else is
// reported as an event entry: 1 CRC-bad block, 2 framing lost, 3 aligned,
// 4 block lost to a full FIFO.
`default_nettype none

module link_framer (
    input  wire        sclk,
    input  wire        reset,
    input  wire        aligned,
    input  wire [31:0] word,

    output reg         fifo_write,
    output reg  [71:0] fifo_data,
    output reg         fifo_commit,
    output reg         fifo_rollback,
    input  wire [9:0]  fifo_free
);

    localparam [31:0] IDLE_WORD  = 32'hC5C5_C5C5;
    localparam [31:0] SYNC_WORD  = 32'h1DF7_A0B3;
    localparam [9:0]  BLOCK_ROOM = 10'd65;

    localparam [3:0] KIND_RECORD = 4'd0,
                     KIND_HEADER = 4'd1,
                     KIND_EVENT  = 4'd2;

    localparam [3:0] EVENT_CRC_BAD = 4'd1,
                     EVENT_FRAMING = 4'd2,
                     EVENT_ALIGNED = 4'd3,
                     EVENT_FULL    = 4'd4;

    localparam [2:0] F_OFF     = 3'd0,
                     F_BETWEEN = 3'd1,
                     F_HUNT    = 3'd2,
                     F_HEADER  = 3'd3,
                     F_RECORD  = 3'd4,
                     F_CRC     = 3'd5,
                     F_SKIP    = 3'd6;

    // Parser state, with the two states that steer the CRC also kept as flags
    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg         at_header;
    reg         at_record;
    reg         at_crc;

    reg         aligned_last;
    reg         block_seen;
    reg         block_open;
    reg  [31:0] key;
    reg  [7:0]  words_left;
    reg         words_one;
    reg         words_zero;
    reg  [4:1]  pending;
    reg  [4:1]  pending_next;
    reg         pending_any;

    // Word decode, one clock ahead of the parser
    reg  [31:0] word_in;
    reg         word_idle;
    reg         word_sync;
    reg         count_bad;
    reg         count_zero;

    always @(posedge sclk) begin
        word_in    <= word;
        word_idle  <= (word == IDLE_WORD);
        word_sync  <= (word == SYNC_WORD);
        count_bad  <= (word[6:0] > 7'd64);
        count_zero <= (word[6:0] == 7'd0);
    end

    // CRC residue, the CRC register XORed with the word beside it, so a good
    // block leaves zero after its CRC word. Between blocks it is preloaded
    // for a header. With A the 32-bit step of the CRC, a record word gives
    // residue(n) = A^2 residue(n-2) ^ A word(n-1) ^ word(n). The loop thus
    // spans two registers, and the first one needs only a 16-input parity
    // per bit, taken over each half of the residue.
    reg  [31:0] residue;
    reg  [31:0] word_advanced;
    reg  [31:0] residue_low;
    reg  [31:0] residue_high;
    reg  [3:0]  residue_zero;
    wire [31:0] word_step;
    wire [31:0] low_twice;
    wire [31:0] high_twice;
    wire [31:0] header_preset;

    crc32_word u_word_step (
        .crc_in  (word),
        .data    (32'd0),
        .crc_out (word_step)
    );

    crc32_word #(
        .ZERO_WORDS (1)
    ) u_low_twice (
        .crc_in  ({16'd0, residue[15:0]}),
        .data    (32'd0),
        .crc_out (low_twice)
    );

    crc32_word #(
        .ZERO_WORDS (1)
    ) u_high_twice (
        .crc_in  ({residue[31:16], 16'd0}),
        .data    (32'd0),
        .crc_out (high_twice)
    );

    crc32_word u_header_preset (
        .crc_in  (32'hFFFF_FFFF),
        .data    (32'd0),
        .crc_out (header_preset)
    );

    always @(posedge sclk) begin
        word_advanced <= word_step;
        residue_low   <= low_twice;
        residue_high  <= high_twice;
    end

    wire [31:0] residue_next = word
                             ^ (at_record ? residue_low ^ residue_high : 32'd0)
                             ^ ((at_header || at_record) ? word_advanced : 32'd0)
                             ^ (at_record ? 32'd0 : at_header ? header_preset : 32'hFFFF_FFFF);

    // The zero test is split by byte and registered with the residue, so the
    // verdict at the CRC word is a single gate
    always @(posedge sclk) begin
        residue         <= residue_next;
        residue_zero[0] <= (residue_next[7:0] == 8'd0);
        residue_zero[1] <= (residue_next[15:8] == 8'd0);
        residue_zero[2] <= (residue_next[23:16] == 8'd0);
        residue_zero[3] <= (residue_next[31:24] == 8'd0);
    end

    wire crc_good = &residue_zero;

    // Room, worked out a clock early. fifo_free does not yet hold the write
    // issued last clock, and we allow for one more write in this clock, so
    // the figure can be one entry low but never high.
    reg  room_entry;
    reg  room_space;
    wire room_block = room_space && !pending_any;

    always @(posedge sclk) begin
        room_entry <= (fifo_free >= 10'd2 + {9'd0, fifo_write});
        room_space <= (fifo_free >= BLOCK_ROOM + 10'd1 + {9'd0, fifo_write});
    end

    wire [6:0] header_count = word_in[6:0];

    // Parser
    always @(*) begin
        state_next = state;
        if (!aligned) begin
            state_next = F_OFF;
        end else begin
            case (state)
            F_OFF:     state_next = F_BETWEEN;
            F_BETWEEN: if (word_sync)
                           state_next = F_HEADER;
                       else if (!word_idle && block_seen)
                           state_next = F_HUNT;
            F_HUNT:    if (word_sync)
                           state_next = F_HEADER;
            F_HEADER:  if (count_bad)
                           state_next = F_HUNT;
                       else if (!room_block)
                           state_next = F_SKIP;
                       else if (count_zero)
                           state_next = F_CRC;
                       else
                           state_next = F_RECORD;
            F_RECORD:  if (words_one)
                           state_next = F_CRC;
            F_CRC:     state_next = F_BETWEEN;
            F_SKIP:    if (words_zero)
                           state_next = F_BETWEEN;
            default:   state_next = F_OFF;
            endcase
        end
    end

    // Event raised this clock, written on the next one if there is room.
    // No block entry can be due in that clock, so the two never collide.
    reg [3:0] event_code;
    reg [3:0] event_held;
    reg       held_any;

    always @(*) begin
        event_code = 4'd0;
        if (aligned && !aligned_last)
            event_code = EVENT_ALIGNED;
        else if (aligned) begin
            case (state)
            F_BETWEEN: if (!word_idle && !word_sync && block_seen)
                           event_code = EVENT_FRAMING;
            F_HEADER:  if (count_bad)
                           event_code = EVENT_CRC_BAD;
                       else if (!room_block)
                           event_code = EVENT_FULL;
            F_CRC:     if (!crc_good)
                           event_code = EVENT_CRC_BAD;
            default:   event_code = 4'd0;
            endcase
        end
    end

    // Oldest pending event first: aligned, framing, CRC, full
    reg [3:0] pending_code;

    always @(*) begin
        if (pending[3])
            pending_code = EVENT_ALIGNED;
        else if (pending[2])
            pending_code = EVENT_FRAMING;
        else if (pending[1])
            pending_code = EVENT_CRC_BAD;
        else
            pending_code = EVENT_FULL;
    end

    // Events go in between blocks only, each committed on its own. The
    // flags held_any and pending_any stand for event_held and pending being
    // nonzero, registered beside them, so the write decision is one gate
    // after room_entry on the link clock's longest path.
    wire       event_write = room_entry && (held_any || (pending_any && !block_open));
    wire [3:0] event_entry = held_any ? event_held : pending_code;

    // FIFO entry. The key is zero outside a record, and headers and events
    // are only written outside one, so the upper half needs no multiplexer.
    always @(posedge sclk) begin
        if (!at_record)
            key <= 32'd0;
        else if (!words_left[0])
            key <= word_in;

        fifo_data[71:68] <= event_write ? KIND_EVENT : at_header ? KIND_HEADER : KIND_RECORD;
        fifo_data[67:32] <= {4'd0, key};
        if (event_write)
            fifo_data[31:0] <= {28'd0, event_entry};
        else
            fifo_data[31:0] <= word_in;
    end

    // Key words land on even counts, value words on odd ones. The two flags
    // beside the counter are its terminal counts one clock early.
    always @(posedge sclk) begin
        fifo_write    <= 1'b0;
        fifo_commit   <= 1'b0;
        fifo_rollback <= 1'b0;
        aligned_last  <= aligned;
        state         <= reset ? F_OFF : state_next;
        at_header     <= !reset && (state_next == F_HEADER);
        at_record     <= !reset && (state_next == F_RECORD);
        at_crc        <= !reset && (state_next == F_CRC);

        if (reset) begin
            aligned_last <= 1'b0;
            block_seen   <= 1'b0;
            block_open   <= 1'b0;
        end else if (!aligned) begin
            fifo_rollback <= block_open;
            block_open    <= 1'b0;
        end else begin
            case (state)
            F_OFF: block_seen <= 1'b0;

            F_HEADER: begin
                block_seen <= 1'b1;
                words_left <= {header_count, 1'b0};
                words_one  <= 1'b0;
                words_zero <= count_zero;
                if (!count_bad && room_block) begin
                    block_open <= 1'b1;
                    fifo_write <= 1'b1;
                end
            end

            F_RECORD, F_SKIP: begin
                words_left <= words_left - 8'd1;
                words_one  <= (words_left == 8'd2);
                words_zero <= words_one;
                if (state == F_RECORD && words_left[0])
                    fifo_write <= 1'b1;
            end

            default: ;
            endcase

            if (at_crc) begin
                block_open <= 1'b0;
                if (crc_good)
                    fifo_commit <= 1'b1;
                else
                    fifo_rollback <= 1'b1;
            end
        end

        if (!reset && event_write) begin
            fifo_write  <= 1'b1;
            fifo_commit <= 1'b1;
        end
    end

    // The event codes as one-hot masks, since an indexed write into
    // pending[4:1] cost an adder on the link clock's longest path
    wire [4:1] held_bit = {event_held == 4'd4, event_held == 4'd3, event_held == 4'd2, event_held == 4'd1};
    wire [4:1] oldest_bit = pending[3] ? 4'b0100 : pending[2] ? 4'b0010 : pending[1] ? 4'b0001 : 4'b1000;

    always @(*) begin
        pending_next = pending;
        if (reset)
            pending_next = 4'd0;
        else if (held_any && !room_entry)
            pending_next = pending | held_bit;
        else if (!held_any && event_write)
            pending_next = pending & ~oldest_bit;
    end

    always @(posedge sclk) begin
        event_held  <= reset ? 4'd0 : event_code;
        held_any    <= !reset && (event_code != 4'd0);
        pending     <= pending_next;
        pending_any <= (pending_next != 4'd0);
    end

`ifndef SYNTHESIS
    // the flags must never leave the registers that they stand for
    always @(posedge sclk)
        if (held_any !== (event_held != 4'd0) || pending_any !== (pending != 4'd0)
                || at_crc !== (state == F_CRC))
            $fatal(1, "link_framer: a flag left its register (held %b %h, pending %b %h, crc %b %0d)",
                   held_any, event_held, pending_any, pending, at_crc, state);
`endif

endmodule

`default_nettype wire
