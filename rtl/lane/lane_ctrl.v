// Lane control: banks, credits, epochs, sequence checking and reports
//
// We read the record FIFO one entry a clock through a registered entry and
// a spare, and register the entry's decodes and its compares with the lane
// state beside it, so each flag equals its compare of the present entry and
// state on every clock that reads it. Records of a good partition go on to
// the run former, while headers and events, taken only with the report slot
// free, drive the bank table and the expected sequence number. Bank releases
// reach the credit count a clock later, and a credit is granted once at most
// one datagram is unsent. The former's start and abort leave through
// registers.
`default_nettype none

module lane_ctrl #(
    parameter LOST_LIMIT = 16,
    parameter HELLO_LIMIT = 3750
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         fifo_valid,
    output wire         fifo_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    // bits 67:64 are zero in every entry
    input  wire [71:0]  fifo_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         link_aligned,
    input  wire         clock_present,
    output reg          train_request,
    input  wire [1:0]   lane_control,

    output reg          former_start,
    output reg          former_start_bank,
    output reg          former_abort,
    output reg          former_valid,
    input  wire         former_ready,
    output wire [63:0]  former_data,
    output reg          former_last,
    output reg          former_empty,
    input  wire         part_done,
    input  wire [12:0]  part_records,
    input  wire [6:0]   part_runs,

    output reg          merge_start,
    output reg          merge_bank,
    output reg  [12:0]  merge_records,
    output reg  [6:0]   merge_runs,
    input  wire         merge_busy,
    input  wire         merge_ecc_error,
    output reg  [15:0]  merge_seq,
    output wire         merge_drop,
    output wire [3:0]   merge_drop_status,
    input  wire         merge_reported,
    input  wire [3:0]   merge_status,

    input  wire [5:0]   unsent_datagrams,
    input  wire         result_offered,
    input  wire         result_taken,
    input  wire         datagram_taken,
    input  wire [2:0]   ecc_corrected_reads,
    input  wire [2:0]   ecc_uncorrectable_reads,

    output reg          event_valid,
    input  wire         event_ready,
    output reg  [63:0]  event_desc,

    output wire [1:0]   link_state,
    output reg  [5:0]   epoch,
    output reg  [7:0]   credits,
    output wire         lane_active,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    output reg  [31:0]  reg_rdata
);

    localparam [1:0] BANK_FREE    = 2'd0;
    localparam [1:0] BANK_FILLING = 2'd1;
    localparam [1:0] BANK_FULL    = 2'd2;
    localparam [1:0] BANK_MERGING = 2'd3;

    localparam [1:0] PART_NONE     = 2'd0;
    localparam [1:0] PART_ACTIVE   = 2'd1;
    localparam [1:0] PART_SKIPPING = 2'd2;

    localparam [3:0] TYPE_DROP      = 4'd2;
    localparam [3:0] TYPE_RESTART   = 4'd3;
    localparam [3:0] TYPE_RESTARTED = 4'd4;

    localparam [3:0] REASON_CRC       = 4'd1;
    localparam [3:0] REASON_GAP       = 4'd2;
    localparam [3:0] REASON_OVERSIZE  = 4'd3;
    localparam [3:0] REASON_FRAMING   = 4'd4;
    localparam [3:0] REASON_CLOCK     = 4'd5;
    localparam [3:0] REASON_CREDIT    = 4'd6;
    localparam [3:0] REASON_ECC       = 4'd7;
    localparam [3:0] REASON_UNSEEN    = 4'd8;

    // input stage
    reg         entry_valid;
    (* keep *) reg [35:0] entry;
    (* keep *) reg [63:0] entry_data;
    reg         spare_valid;
    reg  [67:0] spare;
    reg         take;

    wire entry_free = !entry_valid || take;

    // The load enable reaches about 120 flops, so the entry with its flags
    // and each half of the former's copy get their own enable, each from its
    // own kept copy of entry_valid so that synthesis cannot merge them. A
    // copy is loaded on every clock, and it holds one exactly when
    // entry_valid is held.
    (* keep *) reg entry_valid_fields;
    (* keep *) reg entry_valid_low;
    (* keep *) reg entry_valid_high;

    wire entry_valid_next = !reset && (!entry_free || spare_valid || fifo_valid);

    always @(posedge clk) begin
        entry_valid_fields <= entry_valid_next;
        entry_valid_low    <= entry_valid_next;
        entry_valid_high   <= entry_valid_next;
    end

    wire entry_load      = !entry_valid_fields || take;
    wire entry_load_low  = !entry_valid_low || take;
    wire entry_load_high = !entry_valid_high || take;

    assign fifo_ready = !spare_valid;

    wire [35:0] source = spare_valid ? {spare[67:64], spare[31:0]} : {fifo_data[71:68], fifo_data[31:0]};

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (entry_free) begin
            entry_valid <= spare_valid || fifo_valid;
            spare_valid <= 1'b0;
        end else if (fifo_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

        if (entry_load)
            entry <= source;
        if (entry_load_low)
            entry_data[31:0] <= spare_valid ? spare[31:0] : fifo_data[31:0];
        if (entry_load_high)
            entry_data[63:32] <= spare_valid ? spare[63:32] : fifo_data[63:32];
        if (!spare_valid)
            spare <= {fifo_data[71:68], fifo_data[63:0]};
    end

    // entry fields
    wire [3:0]  kind       = entry[35:32];
    wire [15:0] seq        = entry[31:16];
    wire        is_hello   = entry[15];
    wire        first      = entry[14];
    wire        last       = entry[13];
    wire [5:0]  index      = entry[12:7];
    wire [6:0]  count      = entry[6:0];

    // fields of the next entry
    wire [15:0] source_seq   = source[31:16];
    wire [5:0]  source_index = source[12:7];
    wire        source_last  = source[13];

    // entry decodes, taken every clock from the entry held next
    function [11:0] decode(input [3:0] entry_kind, input hello_bit, input opening, input closing, input [6:0] size);
        reg [3:0] code;
        begin
            code   = size[3:0];
            decode = {entry_kind == 4'd0,
                      entry_kind == 4'd1,
                      entry_kind == 4'd2,
                      entry_kind == 4'd1 && hello_bit,
                      entry_kind == 4'd1 && !hello_bit && opening,
                      !closing && size != 7'd64,
                      size == 7'd0,
                      closing && size == 7'd0,
                      entry_kind == 4'd2 && code == 4'd1,
                      entry_kind == 4'd2 && code == 4'd2,
                      entry_kind == 4'd2 && code == 4'd3,
                      code == 4'd1 || code == 4'd4};
        end
    endfunction

    reg is_record;
    reg is_header;
    reg is_event;
    reg hello_header;
    reg header_first;
    reg short_block;
    reg empty_block;
    reg empty_final;
    reg crc_event;
    reg framing_event;
    reg aligned_event;
    reg bad_block;

    always @(posedge clk)
        {is_record, is_header, is_event, hello_header, header_first, short_block, empty_block, empty_final,
         crc_event, framing_event, aligned_event, bad_block} <=
            entry_load ? decode(source[35:32], source[15], source[14], source[13], source[6:0]) :
                         decode(kind, is_hello, first, last, count);

    // lane state
    reg         active;
    reg  [3:0]  request_clocks;
    reg         force_pending;
    reg         enable_last;
    reg  [4:0]  lost_clocks;
    reg         lost_full;
    reg  [11:0] hello_clocks;
    reg         hello_full;
    reg  [1:0]  pending;
    reg         hello_seen;
    reg  [7:0]  base;
    reg  [15:0] expected;
    reg         expected_valid;
    reg  [1:0]  bank_state [0:1];

    // partition in progress
    reg  [1:0]  part;
    reg  [15:0] part_seq;
    reg         part_bank;
    reg  [5:0]  next_index;
    reg  [12:0] part_total;
    reg  [6:0]  block_left;
    reg         block_final;
    reg         empty_due;

    // flush and merge
    reg         full_waiting;
    reg         full_bank;
    reg  [12:0] full_records;
    reg  [6:0]  full_runs;
    reg         merge_running;

    // later reports of a decision that reports more than once
    reg         second_valid;
    reg  [63:0] second_desc;
    reg         third_valid;
    reg  [63:0] third_desc;

    // reports of the last decision, on their way to the report slot
    reg         staged_valid;
    reg         staged_drop;
    reg  [63:0] staged_drop_desc;
    reg         staged_first;
    reg         staged_second;
    reg  [63:0] staged_first_desc;
    reg  [63:0] staged_second_desc;

    // The epoch survives a core reset, so a sender can never see an old
    // number come back. Its power-up value comes from the configuration.
    initial epoch = 6'd0;

    // sequence arithmetic, modulo 2^16 for numbers and 2^8 for credits
    // The header checks are flags set a clock early (see below). A credit
    // room is a margin plus ~seq, where ~seq stands for -seq - 1, and the
    // credit is there while the room is below 128.
    reg         same_part;
    reg         index_gap;
    reg         is_ahead;
    reg         is_behind;
    reg         first_room;
    reg         last_room;
    wire [15:0] ahead        = seq - expected;
    wire [12:0] total_after  = part_total + {6'd0, count};
    // Every block before the one checked held 64 records, so the partition
    // grows past 4,096 exactly when it already holds 4,096 and the block is
    // not empty. This keeps the total's adder out of the header checks.
    wire        oversize     = part_total[12] && !empty_block;

    wire free_bank = bank_state[0] == BANK_FREE ? 1'b0 : 1'b1;

    function [63:0] drop_desc(input [15:0] low, input [15:0] high, input [3:0] reason);
        drop_desc = {TYPE_DROP, 1'b0, 7'd0, reason, low, high, 16'd0};
    endfunction

    // Every use of the clock monitor's flag reads this copy, so the monitor's
    // flop in the link's region drives one flop here and no decision. Lane
    // control therefore sees a lost or returned clock one clock later. The
    // copy resets to absent, as the monitor does, and is kept so that
    // synthesis cannot fold it back.
    (* keep *) reg present;

    always @(posedge clk)
        present <= reset ? 1'b0 : clock_present;

    // training causes
    // The causes held in lane state and the free report slot are flags
    // taken from next values, so the decision sees one flop for each instead
    // of the terms behind it.
    wire enable       = lane_control[0];
    reg  report_free;
    reg  held_cause;
    wire train_cause  = !present || !enable || held_cause;

    // decisions for this clock
    reg         beat;
    reg         train;
    reg         drop;
    reg  [3:0]  drop_reason;
    reg         skip_rest;
    reg         open_partition;
    reg         next_block;
    reg         new_epoch;
    reg         take_hello;
    reg         report1;
    reg  [63:0] report1_desc;
    reg  [15:0] report1_numbers;
    reg         report2;
    reg  [63:0] report2_desc;
    reg  [15:0] report2_numbers;
    reg         numbers_skipped;
    reg         refund;

    always @(*) begin
        take            = 1'b0;
        beat            = 1'b0;
        train           = 1'b0;
        drop            = 1'b0;
        drop_reason     = REASON_FRAMING;
        skip_rest       = 1'b0;
        open_partition  = 1'b0;
        next_block      = 1'b0;
        new_epoch       = 1'b0;
        take_hello      = 1'b0;
        report1         = 1'b0;
        report1_desc    = 64'd0;
        report1_numbers = 16'd0;
        report2         = 1'b0;
        report2_desc    = 64'd0;
        report2_numbers = 16'd0;
        numbers_skipped = 1'b0;
        refund          = 1'b0;

        former_valid = 1'b0;
        former_last  = 1'b0;
        former_empty = 1'b0;

        if (train_cause && (active || part != PART_NONE)) begin
            // wait for the report slot, the drop may need it
            train       = report_free;
            drop        = report_free && part == PART_ACTIVE;
            drop_reason = present ? REASON_FRAMING : REASON_CLOCK;

        end else if (force_pending) begin
            // a forced training while already training restarts the alignment
            train = 1'b1;

        end else if (!active) begin
            // a finished session's entries are discarded
            take = entry_valid;
            new_epoch = entry_valid && aligned_event && !train_request && !train_cause;

        end else if (empty_due) begin
            former_valid = 1'b1;
            former_last  = 1'b1;
            former_empty = 1'b1;
            beat = former_ready;

        end else if (entry_valid && is_record) begin
            if (part == PART_ACTIVE) begin
                former_valid = 1'b1;
                former_last  = block_final && block_left == 7'd1;
                beat = former_ready;
                take = former_ready;
            end else begin
                take = 1'b1;
            end

        end else if (entry_valid && report_free) begin
            take = 1'b1;

            if (is_event) begin
                if (bad_block && part == PART_ACTIVE) begin
                    drop        = 1'b1;
                    drop_reason = REASON_CRC;
                    skip_rest   = 1'b1;
                end else begin
                    // Lost framing, an unasked alignment, or a bad block we
                    // cannot place: the hello after training settles numbers.
                    train = 1'b1;
                    drop  = part == PART_ACTIVE;
                end

            end else if (hello_header) begin
                if (hello_seen) begin
                    train = 1'b1;
                    drop  = part == PART_ACTIVE;
                end else begin
                    take_hello = 1'b1;
                    if (expected_valid && first) begin
                        report1         = 1'b1;
                        report1_desc    = {TYPE_RESTART, 1'b0, 7'd0, 4'd0, expected - 16'd1, seq, 16'd0};
                    end else if (expected_valid && is_ahead) begin
                        report1         = 1'b1;
                        report1_desc    = drop_desc(expected, seq - 16'd1, REASON_UNSEEN);
                        report1_numbers = ahead;
                    end
                end

            end else if (is_header && !hello_seen) begin
                train = 1'b1;

            end else if (header_first) begin
                // A partition still in progress lost its last block. It is
                // dropped in the same decision that checks the new header,
                // because its credit reaches the count only a clock later.
                drop        = part == PART_ACTIVE;
                drop_reason = REASON_GAP;
                if (is_behind) begin
                    train = 1'b1;
                end else begin
                    if (is_ahead) begin
                        report1         = 1'b1;
                        report1_desc    = drop_desc(expected, seq - 16'd1, REASON_UNSEEN);
                        report1_numbers = ahead;
                        numbers_skipped = 1'b1;
                    end
                    if (!first_room || !last_room) begin
                        // a partition without its credit ends the epoch
                        report2         = 1'b1;
                        report2_desc    = drop_desc(seq, seq, REASON_CREDIT);
                        report2_numbers = 16'd1;
                        train           = 1'b1;
                    end else if (short_block) begin
                        // dropped before it takes a bank, so its credit
                        // returns as if the bank had been released
                        report2         = 1'b1;
                        report2_desc    = drop_desc(seq, seq, REASON_GAP);
                        report2_numbers = 16'd1;
                        skip_rest       = 1'b1;
                        refund          = 1'b1;
                    end else begin
                        open_partition = 1'b1;
                    end
                end

            end else if (is_header && part == PART_ACTIVE && same_part) begin
                if (!last_room) begin
                    drop        = 1'b1;
                    drop_reason = REASON_CREDIT;
                    train       = 1'b1;
                end else if (index_gap || short_block) begin
                    drop        = 1'b1;
                    drop_reason = REASON_GAP;
                    skip_rest   = !last;
                end else if (oversize) begin
                    drop        = 1'b1;
                    drop_reason = REASON_OVERSIZE;
                    skip_rest   = !last;
                end else begin
                    next_block = 1'b1;
                end

            end else if (is_header && part == PART_SKIPPING && same_part) begin
                skip_rest = !last;

            end else begin
                train = 1'b1;
                drop  = part == PART_ACTIVE;
                drop_reason = REASON_GAP;
            end
        end
    end

    // The former reads its own copy of the entry, so the entry register can
    // sit by the header checks while the copy sits by the former.
    assign former_data = entry_data;

    // next bank table
    reg [1:0]  bank_next [0:1];
    integer    b;

    always @(*) begin
        for (b = 0; b < 2; b = b + 1)
            bank_next[b] = bank_state[b];

        if (merge_reported)
            bank_next[merge_bank] = BANK_FREE;
        if (drop)
            bank_next[part_bank] = BANK_FREE;
        if (open_partition)
            bank_next[free_bank] = BANK_FILLING;
        if (beat && (empty_due || former_last))
            bank_next[part_bank] = BANK_FULL;
        if (merge_start)
            bank_next[merge_bank] = BANK_MERGING;
    end

    // Releases of one clock join the pending count in the next, which keeps
    // the header checks and the bank table out of the credit adder. Two
    // banks never owe more than two credits. Only a sender that skips
    // numbers it never had credit for reaches the cap, which is taken before
    // the decision picks it to keep the compare off the decision's paths.
    reg  [1:0] released;
    reg  [1:0] released_skipped;
    wire [1:0] ahead_capped = ahead > 16'd2 ? 2'd2 : ahead[1:0];

    always @(posedge clk) begin
        if (reset || new_epoch) begin
            released         <= 2'd0;
            released_skipped <= 2'd0;
        end else begin
            released         <= {1'b0, merge_reported} + {1'b0, drop} + {1'b0, refund};
            released_skipped <= numbers_skipped ? ahead_capped : 2'd0;
        end
    end

    wire [2:0] pending_sum  = {1'b0, pending} + {1'b0, released} + {1'b0, released_skipped};
    wire [1:0] pending_next = pending_sum > 3'd2 ? 2'd2 : pending_sum[1:0];

    // An epoch starts only while the lane is inactive, when nothing can be
    // dropped, opened or closed, so the free count needs only the table and
    // a final datagram queued in the same clock.
    wire [7:0] free_banks = {7'd0, bank_state[0] == BANK_FREE} + {7'd0, bank_state[1] == BANK_FREE};
    wire [7:0] free_next  = free_banks + {7'd0, merge_reported};
    // The framer counts a descriptor a clock after it is pushed, and it pushes
    // at most one a clock. With one datagram unsent we therefore grant only
    // in a clock where neither a fold beat nor a report is offered, since
    // either could push a descriptor now. Using the offers instead of the
    // framer's ready keeps the framer's logic off the credit path, and a
    // credit held back this way comes a clock later.
    wire       unsent_ok  = unsent_datagrams == 6'd0 ||
                            (unsent_datagrams == 6'd1 && !result_offered && !event_valid && !staged_valid);
    reg        released_owed;
    reg        pending_owed;
    wire       waiting    = released_owed || pending_owed;
    wire       grant      = waiting && unsent_ok;

    // Whether a credit is owed is taken from next values, so the grant waits
    // only on the unsent count. The releases of this clock's decision load a
    // flop of their own, apart from the count, which keeps the decision one
    // LUT from a flop. None of them comes with a new epoch, and skipped
    // numbers are always at least one, because is_ahead holds its compare.
    always @(posedge clk) begin
        released_owed <= !reset && (merge_reported && !new_epoch || drop || refund || numbers_skipped);
        pending_owed  <= !reset && !new_epoch && (grant ? pending_next > 2'd1 : pending_next != 2'd0);
    end

    wire [7:0] credits_up   = credits + 8'd1;
    wire [7:0] credits_next = new_epoch ? free_next : grant ? credits_up : credits;
    wire [7:0] base_next    = take_hello ? seq[7:0] : base;

    // A margin, the first number past the credits, is summed from flops for
    // a kept count and for a hello, and one of them goes on to the room
    // adder. The grant enters a room as the adder's carry, so each credit
    // flag is the top bit of one sum. The final block's room takes a margin
    // one less, or for a kept entry the number after the header's, which
    // comes to the same.
    wire [7:0] kept         = credits + base;
    wire [7:0] hello        = credits + seq[7:0];

    // Header checks of the next clock. Each is taken for every pair of a next
    // entry (loaded or kept) and a next state value, and this clock's
    // decision only picks one, so the compares start from flip-flops. The
    // branches follow the state updates below, reset included, which keeps
    // every flag equal to its compare on every clock.

    // A number is ahead when its distance is nonzero and below 2^15. The
    // nonzero test compares the operands directly, so it runs beside the
    // subtraction, and only the distance's sign is read.
    function ahead_of(input differs, input backward);
        ahead_of = differs && !backward;
    endfunction

    wire [15:0] seq_up        = seq + 16'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] source_step   = source_seq - seq;
    wire [15:0] source_stride = source_seq + ~seq;
    wire [15:0] source_ahead  = source_seq - expected;

    function room_ok(input [7:0] margin, input [7:0] number, input carry);
        reg [7:0] room;
        begin
            room    = margin + ~number + {7'd0, carry};
            room_ok = !room[7];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        // partition number
        if (reset)
            same_part <= entry_load ? source_seq == 16'd0 : seq == 16'd0;
        // an opening or a refund never comes with a training
        else if (open_partition || refund)
            same_part <= source_seq == seq;
        else
            same_part <= entry_load ? source_seq == part_seq : seq == part_seq;

        // block index
        if (reset || open_partition)
            index_gap <= entry_load ? source_index != 6'd1 : index != 6'd1;
        else if (next_block)
            index_gap <= source_index != index + 6'd1;
        else
            index_gap <= entry_load ? source_index != next_index : index != next_index;

        // expected number
        if (reset) begin
            is_ahead  <= entry_load ? ahead_of(source_seq != 16'd0, source_seq[15]) : ahead_of(seq != 16'd0, seq[15]);
            is_behind <= entry_load ? source_seq[15] : seq[15];
        end else if (open_partition || report2) begin
            is_ahead  <= ahead_of(source_seq != seq_up, source_stride[15]);
            is_behind <= source_stride[15];
        end else if (take_hello) begin
            is_ahead  <= ahead_of(source_seq != seq, source_step[15]);
            is_behind <= source_step[15];
        end else begin
            is_ahead  <= entry_load ? ahead_of(source_seq != expected, source_ahead[15]) :
                                      ahead_of(seq != expected, ahead[15]);
            is_behind <= entry_load ? source_ahead[15] : ahead[15];
        end
    end

    // credit rooms of the next clock
    // The rooms are read only in an active lane after its epoch's hello, and
    // taking the hello loads them afresh. A reset, an inactive lane and a new
    // epoch therefore need no margin of their own, and the rooms equal their
    // compares only from the hello on. An active lane loads a hello only to
    // take it, so the hello's flags pick its margin rather than the decision,
    // and the load enable picks a room only in the last LUT.
    wire       hello_load  = entry_valid && hello_header && !hello_seen;
    wire [7:0] load_margin = hello_load ? hello : kept;
    wire [7:0] load_less   = hello_load ? hello - 8'd1 : kept - 8'd1;

    // last_room holds the final block's room with the entry's last bit
    // folded in, so the decision reads one flag for the pair.
    always @(posedge clk) begin
        first_room <= entry_load ? room_ok(load_margin, source_seq[7:0], grant) : room_ok(kept, seq[7:0], grant);
        last_room  <= entry_load ? !source_last || room_ok(load_less, source_seq[7:0], grant) :
                                   !last || room_ok(kept, seq_up[7:0], grant);
    end

    // lane state, banks and credits
    always @(posedge clk) begin
        if (reset) begin
            active         <= 1'b0;
            train_request  <= 1'b1;
            request_clocks <= 4'd0;
            force_pending  <= 1'b0;
            enable_last    <= 1'b1;
            lost_clocks    <= 5'd0;
            lost_full      <= 1'b0;
            hello_clocks   <= 12'd0;
            hello_full     <= 1'b0;
            credits        <= 8'd0;
            pending        <= 2'd0;
            hello_seen     <= 1'b0;
            base           <= 8'd0;
            expected       <= 16'd0;
            expected_valid <= 1'b0;
            bank_state[0]  <= BANK_FREE;
            bank_state[1]  <= BANK_FREE;
            part           <= PART_NONE;
            part_seq       <= 16'd0;
            part_bank      <= 1'b0;
            next_index     <= 6'd1;
            part_total     <= 13'd0;
            block_left     <= 7'd0;
            block_final    <= 1'b0;
            empty_due      <= 1'b0;
        end else begin
            bank_state[0] <= bank_next[0];
            bank_state[1] <= bank_next[1];

            // force training, and a fresh alignment when the lane is enabled again
            enable_last <= enable;
            if (lane_control[1] || (enable && !enable_last))
                force_pending <= 1'b1;
            else if (train)
                force_pending <= 1'b0;

            // The request stays up while the link clock is absent and for 15
            // clocks after it returns, which covers the link domain's reset
            // release and its synchronizer. We raise it on every stop, in
            // training too, because that reset clears the link's memory of an
            // earlier request. It falls once the link shows it has restarted.
            if (train || !present) begin
                train_request  <= 1'b1;
                request_clocks <= 4'd0;
            end else if (train_request) begin
                if (request_clocks != 4'd15)
                    request_clocks <= request_clocks + 4'd1;
                else if (!link_aligned)
                    train_request <= 1'b0;
            end

            // The full flags are set with the count's last step, which keeps
            // the counts' compares out of the training decision. A training
            // clears both counts a clock later through active, which the
            // time-outs wait for anyway, so the decision reaches neither.
            if (!active || link_aligned) begin
                lost_clocks <= 5'd0;
                lost_full   <= 1'b0;
            end else if (lost_clocks != LOST_LIMIT[4:0]) begin
                lost_clocks <= lost_clocks + 5'd1;
                lost_full   <= lost_clocks == LOST_LIMIT[4:0] - 5'd1;
            end

            if (!active || hello_seen) begin
                hello_clocks <= 12'd0;
                hello_full   <= 1'b0;
            end else if (hello_clocks != HELLO_LIMIT[11:0]) begin
                hello_clocks <= hello_clocks + 12'd1;
                hello_full   <= hello_clocks == HELLO_LIMIT[11:0] - 12'd1;
            end

            if (train) begin
                active     <= 1'b0;
                hello_seen <= 1'b0;
            end
            if (new_epoch) begin
                active     <= 1'b1;
                epoch      <= epoch + 6'd1;
                hello_seen <= 1'b0;
            end

            // credits, counted afresh from the next bank table at an epoch
            credits <= credits_next;
            if (new_epoch)
                pending <= 2'd0;
            else if (grant)
                pending <= pending_next - 2'd1;
            else
                pending <= pending_next;

            // numbers
            base <= base_next;
            if (take_hello) begin
                hello_seen     <= 1'b1;
                expected       <= seq;
                expected_valid <= 1'b1;
            end
            if (open_partition || report2)
                expected <= seq + 16'd1;

            // partition in progress
            if (train) begin
                part       <= PART_NONE;
                empty_due  <= 1'b0;
                block_left <= 7'd0;
            end else if (open_partition) begin
                part        <= PART_ACTIVE;
                part_seq    <= seq;
                part_bank   <= free_bank;
                next_index  <= 6'd1;
                part_total  <= {6'd0, count};
                block_left  <= count;
                block_final <= last;
                empty_due   <= empty_final;
            end else if (next_block) begin
                next_index  <= index + 6'd1;
                part_total  <= total_after;
                block_left  <= count;
                block_final <= last;
                empty_due   <= empty_final;
            end else if (report2) begin
                part      <= skip_rest ? PART_SKIPPING : PART_NONE;
                part_seq  <= seq;
            end else if (drop) begin
                part <= skip_rest ? PART_SKIPPING : PART_NONE;
            end else if (is_header && take && part == PART_SKIPPING) begin
                part <= skip_rest ? PART_SKIPPING : PART_NONE;
            end else if (beat) begin
                if (!empty_due)
                    block_left <= block_left - 7'd1;
                if (empty_due || former_last) begin
                    part      <= PART_NONE;
                    empty_due <= 1'b0;
                end
            end else if (take && is_record) begin
                block_left <= block_left - 7'd1;
            end
        end
    end

    // held causes and the report slot, from next values
    wire force_next      = lane_control[1] || (enable && !enable_last) || (force_pending && !train);
    wire active_next     = new_epoch || (active && !train);
    wire hello_seen_next = take_hello || (hello_seen && !train && !new_epoch);
    wire lost_full_next  = active && !link_aligned &&
                           (lost_clocks != LOST_LIMIT[4:0] ? lost_clocks == LOST_LIMIT[4:0] - 5'd1 : lost_full);
    wire hello_full_next = active && !hello_seen &&
                           (hello_clocks != HELLO_LIMIT[11:0] ? hello_clocks == HELLO_LIMIT[11:0] - 12'd1 : hello_full);

    always @(posedge clk) begin
        // a sender that rebooted just after we turned active never saw a request
        held_cause  <= !reset && (force_next || (active_next && lost_full_next) ||
                                  (active_next && !hello_seen_next && hello_full_next));
        report_free <= !reset && !drop && !report1 && !report2 && !staged_valid && !second_valid && !third_valid &&
                       (!event_valid || event_ready);
    end

    // former controls, registered to keep the header checks off the former's paths
    always @(posedge clk) begin
        if (reset) begin
            former_start <= 1'b0;
            former_abort <= 1'b0;
        end else begin
            former_start <= open_partition;
            former_abort <= drop;
        end
        former_start_bank <= free_bank;
    end

    // flush, then the merge once the tree is idle
    always @(posedge clk) begin
        if (reset) begin
            full_waiting  <= 1'b0;
            full_bank     <= 1'b0;
            full_records  <= 13'd0;
            full_runs     <= 7'd0;
            merge_start   <= 1'b0;
            merge_bank    <= 1'b0;
            merge_records <= 13'd0;
            merge_runs    <= 7'd0;
            merge_running <= 1'b0;
        end else begin
            merge_start <= 1'b0;

            if (beat && (empty_due || former_last))
                full_bank <= part_bank;

            if (part_done) begin
                full_waiting <= 1'b1;
                full_records <= part_records;
                full_runs    <= part_runs;
            end

            if (full_waiting && !merge_busy && !merge_start && !merge_running) begin
                full_waiting  <= 1'b0;
                merge_start   <= 1'b1;
                merge_bank    <= full_bank;
                merge_records <= full_records;
                merge_runs    <= full_runs;
                merge_running <= 1'b1;
            end else if (merge_reported) begin
                merge_running <= 1'b0;
            end
        end
    end

    // merge_seq follows the flushing partition into the merge
    reg [15:0] flush_seq;
    always @(posedge clk) begin
        if (reset) begin
            flush_seq <= 16'd0;
            merge_seq <= 16'd0;
        end else begin
            if (beat && (empty_due || former_last))
                flush_seq <= part_seq;
            if (full_waiting && !merge_busy && !merge_start && !merge_running)
                merge_seq <= flush_seq;
        end
    end

    assign merge_drop        = merge_ecc_error;
    assign merge_drop_status = REASON_ECC;

    // reports, the lane-restarted record first after a reset
    // A decision's reports wait a clock in the staged registers before they
    // reach the report slot, so the header checks drive only their data
    // inputs and never the slot's enables. A report is decided only while the
    // slot and the staged registers are empty, so the two never meet.
    always @(posedge clk) begin
        if (reset) begin
            staged_valid  <= 1'b0;
            staged_drop   <= 1'b0;
            staged_first  <= 1'b0;
            staged_second <= 1'b0;
        end else begin
            staged_valid  <= drop || report1 || report2;
            staged_drop   <= drop;
            staged_first  <= report1;
            staged_second <= report2;
        end
        staged_drop_desc   <= drop_desc(part_seq, part_seq, drop_reason);
        staged_first_desc  <= report1_desc;
        staged_second_desc <= report2_desc;
    end

    always @(posedge clk) begin
        if (reset) begin
            event_valid  <= 1'b1;
            event_desc   <= {TYPE_RESTARTED, 60'd0};
            second_valid <= 1'b0;
            second_desc  <= 64'd0;
            third_valid  <= 1'b0;
            third_desc   <= 64'd0;
        end else if (staged_valid) begin
            event_valid  <= 1'b1;
            event_desc   <= staged_drop ? staged_drop_desc : staged_first ? staged_first_desc : staged_second_desc;
            second_valid <= staged_drop ? staged_first || staged_second : staged_first && staged_second;
            second_desc  <= staged_drop && staged_first ? staged_first_desc : staged_second_desc;
            third_valid  <= staged_drop && staged_first && staged_second;
            third_desc   <= staged_second_desc;
        end else if (event_valid && event_ready) begin
            event_valid  <= second_valid;
            event_desc   <= second_desc;
            second_valid <= third_valid;
            second_desc  <= third_desc;
            third_valid  <= 1'b0;
        end
    end

    assign link_state  = {1'b0, active};
    assign lane_active = active;

    // counters
    localparam COUNTERS = 11;

    reg  [15:0] amount  [0:COUNTERS - 1];
    // A lost clock counts only once the clock was seen since reset, since
    // the monitor shows it absent for some edges after every core reset.
    reg         present_last;
    reg         reported_good;

    // The drop count adds up to three terms, which come late from the
    // decision. They are registered apart and summed a clock later, and the
    // clear of that counter waits a clock more to match.
    reg  [15:0] drops_first;
    reg  [15:0] drops_second;
    reg         drops_final;

    always @(posedge clk) begin
        drops_first  <= reset ? 16'd0 : report1_numbers;
        drops_second <= reset ? 16'd0 : report2_numbers + {15'd0, drop};
        drops_final  <= !reset && merge_reported && merge_status != 4'd0;
    end

    always @(*) begin
        reported_good = merge_reported && merge_status == 4'd0;
        amount[0]  = {15'd0, beat && !empty_due};
        amount[1]  = {15'd0, reported_good};
        amount[2]  = drops_first + drops_second + {15'd0, drops_final};
        amount[3]  = {15'd0, take && crc_event};
        amount[4]  = {15'd0, take && framing_event};
        amount[5]  = {15'd0, new_epoch};
        amount[6]  = {13'd0, ecc_corrected_reads};
        amount[7]  = {13'd0, ecc_uncorrectable_reads};
        amount[8]  = {15'd0, result_taken};
        amount[9]  = {15'd0, datagram_taken};
        amount[10] = {15'd0, present_last && !present};
    end

    // counter words in LUT RAM, one incrementer taken in turn
    // DROPS keeps a flop counter, because its steps reach 16 bits. The other
    // ten counters keep their low six bits in flops, which take every step,
    // and their upper 26 bits in a 16 x 26 LUT RAM, addressed by the low
    // four bits of their offsets. A carry flag holds a wrap of the low bits
    // that the word has not taken yet. In every clock one counter adds its
    // carry into its word, in the order of the offsets. A read takes the RAM
    // for the counter it reads and answers with its word plus carry above
    // its low bits, as a flop counter would, and the turn waits a clock.
    // The low bits leave without an adder, so the read's select of the flops
    // and the RAM's incrementer run side by side.
    reg  [25:0] words [0:15];
    reg  [3:0]  turn;
    wire [95:0] low_slots;
    wire [15:0] carry_slots;
    wire [15:0] marked_slots;
    reg  [31:0] drops_count;

    wire        reading     = reg_req && !reg_we;
    wire [3:0]  slot        = reading ? reg_addr[3:0] : turn;
    wire [25:0] slot_word   = words[slot];
    wire [25:0] slot_next   = slot_word + 26'd1;
    wire        slot_carry  = carry_slots[slot];
    wire        slot_marked = marked_slots[slot];
    wire [25:0] slot_high   = slot_marked ? {25'd0, slot_carry} : slot_carry ? slot_next : slot_word;
    wire [31:0] slot_count  = {slot_high, low_slots[6 * slot +: 6]};

    always @(posedge clk)
        if (!reading)
            words[turn] <= slot_high;

    always @(posedge clk)
        if (reset)
            turn <= 4'h8;
        else if (!reading)
            case (turn)
                4'h2:    turn <= 4'h8;
                4'h9:    turn <= 4'hB;
                default: turn <= turn + 4'd1;
            endcase

    // unused slots
    assign low_slots[6 * 3 +: 30] = 30'd0;
    assign low_slots[6 * 10 +: 6] = 6'd0;
    assign carry_slots[7:3]       = 5'd0;
    assign carry_slots[10]        = 1'b0;
    assign marked_slots[7:3]      = 5'd0;
    assign marked_slots[10]       = 1'b0;

`ifndef SYNTHESIS
    // each counter's value as a read would return it, for testbenches
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] counter [0:COUNTERS - 1];
    /* verilator lint_on UNUSEDSIGNAL */
`endif

    // offsets 0x08 .. 0x12, and 0x28 .. 0x32 to read and restart
    // Amounts and clears are registered first, so a clear still lands on the
    // increments of its own clock. A restarting read answers with the count
    // before its clock, and a clock later the counter restarts from the two
    // steps that the answer does not hold, so no increment is lost.
    //
    // In the LUT RAM a clear or a restart sets the low bits alone and marks
    // the counter. A marked counter's word counts as zero, so its old word
    // is never added, and its next turn writes the word afresh.
    genvar c;
    generate
        for (c = 0; c < COUNTERS; c = c + 1) begin : counters
            localparam STEP_BITS = c == 2 ? 16 : (c == 6 || c == 7) ? 3 : 1;

            reg                   clear_write;
            reg                   cleared;
            reg                   restart;
            reg [STEP_BITS - 1:0] step;
            reg [STEP_BITS - 1:0] held;
            wire                  clear_now = reset || (reg_req && reg_we && reg_addr == 6'h08 + c);
            wire                  restart_now = reg_req && !reg_we && reg_addr == 6'h28 + c;

            always @(posedge clk) begin
                clear_write <= clear_now;
                cleared <= (c == 2) ? reset || clear_write : clear_now;
                restart <= restart_now && !reset;
                step    <= reset ? {STEP_BITS{1'b0}} : amount[c][STEP_BITS - 1:0];
                held    <= step;
            end

            if (c == 2) begin : flops
                always @(posedge clk)
                    if (reset || cleared)
                        drops_count <= 32'd0;
                    else if (restart)
                        drops_count <= {16'd0, held} + {16'd0, step};
                    else
                        drops_count <= drops_count + {16'd0, step};

`ifndef SYNTHESIS
                assign counter[c] = drops_count;
`endif
            end else begin : in_ram
                localparam [3:0] SLOT = 4'd8 + c;

                reg  [5:0] low_bits;
                reg        carry;
                reg        marked;
                wire [6:0] low_sum = {1'b0, low_bits} + {{7 - STEP_BITS{1'b0}}, step};
                wire       turn_here = !reading && turn == SLOT;

                always @(posedge clk)
                    if (reset || cleared) begin
                        low_bits <= 6'd0;
                        carry    <= 1'b0;
                        marked   <= 1'b1;
                    end else if (restart) begin
                        low_bits <= {{6 - STEP_BITS{1'b0}}, held} + {{6 - STEP_BITS{1'b0}}, step};
                        carry    <= 1'b0;
                        marked   <= 1'b1;
                    end else begin
                        low_bits <= low_sum[5:0];
                        carry    <= low_sum[6] || (carry && !turn_here);
                        if (turn_here)
                            marked <= 1'b0;
                    end

                assign low_slots[6 * SLOT +: 6] = low_bits;
                assign carry_slots[SLOT]        = carry;
                assign marked_slots[SLOT]       = marked;

`ifndef SYNTHESIS
                assign counter[c] = {(marked ? 26'd0 : words[SLOT]) + {25'd0, carry}, low_bits};

                // A second wrap before the turn would be lost.
                always @(posedge clk)
                    if (!reset && !cleared && !restart && carry && !turn_here && low_sum[6])
                        $fatal(1, "lane_ctrl: counter %0d wrapped its low bits twice between turns", c);
`endif
            end
        end
    endgenerate

    always @(posedge clk)
        present_last <= reset ? 1'b0 : present;

    // register reads, one clock after the request
    wire [31:0] lane_status = {10'd0, present, link_aligned,
                               bank_state[1], bank_state[0], credits, epoch, link_state};

    always @(posedge clk) begin
        reg_rdata <= 32'd0;
        if (reg_req && !reg_we) begin
            case (reg_addr)
                6'h01: reg_rdata <= lane_status;
                6'h02: reg_rdata <= {15'd0, expected_valid, expected};
                6'h0A, 6'h2A: reg_rdata <= drops_count;
                6'h08, 6'h09, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F, 6'h10, 6'h11, 6'h12,
                6'h28, 6'h29, 6'h2B, 6'h2C, 6'h2D, 6'h2E, 6'h2F, 6'h30, 6'h31, 6'h32:
                    reg_rdata <= slot_count;
                default: reg_rdata <= 32'd0;
            endcase
        end
    end

endmodule

`default_nettype wire
