// Link sender of one node at the word level, with its status-word receiver
`default_nettype none
`timescale 1ns / 1ps

module sender_engine #(
    parameter int LANE = 0,
    parameter int STREAM_WORDS = 1 << 18
) ();
    import tb_pkg::*;

    // stream opcodes, as the case generator writes them
    localparam int OP_END = 0;
    localparam int OP_BLOCK = 1;
    localparam int OP_RAW = 2;
    localparam int OP_CLOCK = 3;
    localparam int OP_HOLD = 4;
    localparam int OP_RESTART = 5;
    localparam int OP_PARTITION = 6;
    localparam int OP_LOST = 7;
    localparam int OP_EARLY = 8;

    localparam int BLOCK_FIRST = 1;
    localparam int BLOCK_LAST = 2;

    logic [31:0] stream [0:STREAM_WORDS-1];
    int stream_length;

    // sender state
    int          pos;
    bit          training;
    int          phase;
    bit          seen_training;
    bit          restart_flag;
    bit          last_epoch_valid;
    int          last_epoch;
    int          epoch;
    int          credits;
    int          started;
    bit          in_partition;
    bit          announced;
    int          current_seq;
    int          next_seq;
    logic [31:0] out [$];
    int          clock_stop;
    int          hold;
    int          idle_left;
    int          gap;
    bit          early;

    // counts for the reports
    longint word_times;
    longint first_waits;
    longint last_waits;
    int     partitions_sent;
    int     lost_finals;
    int     uncredited;
    int     abandoned;
    int     hellos;
    int     trainings;
    longint records_sent;
    real    first_block_time;
    real    last_block_time;
    real    final_block_time [0:65535];
    bit     closing;
    int     closing_seq;

    // status receiver
    logic [10:0] decode_table [0:2047];
    logic [9:0]  shift;
    bit          aligned;
    int          bit_count;
    int          char_count;
    logic        rd;
    logic [7:0]  chars [0:3];
    bit          previous_valid;
    logic [23:0] previous;
    bit          status_new;
    int          status_state;
    int          status_epoch;
    int          status_credits;
    int          words_good;
    int          words_bad;
    int          words_accepted;

    bit trace;

    initial begin : setup
        int code;
        int value;
        logic [10:0] coded;

        for (code = 0; code < 2048; code++)
            decode_table[code] = 11'h0;
        for (code = 0; code < 2; code++)
            for (value = 0; value < 256; value++) begin
                coded = encode_8b10b(value[7:0], 1'b0, code[0]);
                decode_table[{code[0], coded[9:0]}] = {1'b1, coded[10], 1'b0, value[7:0]};
            end
        decode_table[{1'b0, COMMA_MINUS}] = {1'b1, 1'b1, 1'b1, 8'hBC};
        decode_table[{1'b1, COMMA_PLUS}] = {1'b1, 1'b0, 1'b1, 8'hBC};

        trace = $test$plusargs("TRACE");
        gap = 0;
        reset_sender();
        stream_length = 0;
        shift = 10'h0;
        aligned = 1'b0;
        previous_valid = 1'b0;
        status_new = 1'b0;
        words_good = 0;
        words_bad = 0;
        words_accepted = 0;
        word_times = 0;
        first_waits = 0;
        last_waits = 0;
        partitions_sent = 0;
        lost_finals = 0;
        uncredited = 0;
        abandoned = 0;
        hellos = 0;
        trainings = 0;
        records_sent = 0;
        first_block_time = -1.0;
        last_block_time = 0.0;
        closing = 1'b0;
    end

    task automatic reset_sender();
        pos = 0;
        training = 1'b1;
        phase = 0;
        seen_training = 1'b0;
        restart_flag = 1'b1;
        last_epoch_valid = 1'b0;
        last_epoch = 0;
        epoch = -1;
        credits = 0;
        started = 0;
        in_partition = 1'b0;
        announced = 1'b0;
        current_seq = 0;
        next_seq = 0;
        out.delete();
        clock_stop = 0;
        hold = 0;
        idle_left = 0;
        early = 1'b0;
    endtask

    // Stream loading. An entry is a control word with the opcode in 31:28,
    // then for a block the first and last flags in 27:26 and the word count
    // in 25:0, for raw words the count in 27:0, for a clock stop or hold the
    // word count, and for a partition or a restart a sequence number. A lost
    // final block (op 7) and an early block (op 8) are the control word alone.
    task automatic load(input string path);
        int i;
        int op;
        for (i = 0; i < STREAM_WORDS; i++)
            stream[i] = 32'hFFFF_FFFF;
        $readmemh(path, stream);
        if (stream[0] == 32'hFFFF_FFFF)
            $fatal(1, "lane %0d: nothing read from %s", LANE, path);

        // walk the entries up to the end marker
        stream_length = STREAM_WORDS;
        i = 0;
        forever begin
            if (i >= STREAM_WORDS)
                $fatal(1, "lane %0d: %s has no end marker within %0d words", LANE, path, STREAM_WORDS);
            op = int'(stream[i][31:28]);
            if (op > OP_EARLY)
                $fatal(1, "lane %0d: %s word %0d is not an entry: %08x", LANE, path, i, stream[i]);
            if (op == OP_END)
                break;
            i += entry_length(i);
        end
        stream_length = i + 1;
        next_seq = first_sequence();
    endtask

    function automatic int op_at(input int at);
        if (at >= stream_length)
            return OP_END;
        return int'(stream[at][31:28]);
    endfunction

    function automatic int count_at(input int at);
        if (op_at(at) == OP_BLOCK)
            return int'(stream[at][25:0]);
        return int'(stream[at][27:0]);
    endfunction

    function automatic int flags_at(input int at);
        return int'(stream[at][27:26]);
    endfunction

    function automatic int argument_at(input int at);
        return int'(stream[at][27:0]);
    endfunction

    function automatic int entry_length(input int at);
        case (op_at(at))
            OP_BLOCK, OP_RAW: return 1 + count_at(at);
            default: return 1;
        endcase
    endfunction

    function automatic int first_sequence();
        int at;
        at = 0;
        while (at < stream_length && op_at(at) != OP_PARTITION)
            at += entry_length(at);
        return at < stream_length ? argument_at(at) & 16'hFFFF : 0;
    endfunction

    function automatic bit credit_at_least(input int have, input int needed);
        return ((have - needed) & 8'hFF) < 8'h80;
    endfunction

    // sender rules

    function automatic int next_partition_seq();
        if (announced)
            return current_seq;
        if (op_at(pos) == OP_PARTITION)
            return argument_at(pos) & 16'hFFFF;
        return next_seq;
    endfunction

    task automatic abandon();
        if (in_partition) begin
            abandoned++;
            if (trace)
                $display("%t lane %0d: partition %0d abandoned", $realtime, LANE, current_seq);
            while (op_at(pos) != OP_PARTITION && op_at(pos) != OP_RESTART && op_at(pos) != OP_END)
                pos += entry_length(pos);
            in_partition = 1'b0;
        end
        out.delete();
        closing = 1'b0;
    endtask

    task automatic enter_training();
        abandon();
        training = 1'b1;
        credits = 0;
        started = 0;
        hold = 0;
    endtask

    task automatic reboot();
        abandon();
        announced = 1'b0;
        training = 1'b1;
        seen_training = 1'b0;
        restart_flag = 1'b1;
        last_epoch_valid = 1'b0;
        credits = 0;
        started = 0;
        hold = 0;
    endtask

    task automatic send_hello(input int new_epoch);
        int seq;
        logic [31:0] header;

        seq = next_partition_seq();
        header = {seq[15:0], 1'b1, restart_flag, 14'h0};
        out.delete();
        out.push_back(SYNC_WORD);
        out.push_back(header);
        out.push_back(crc32_word(32'hFFFF_FFFF, header));
        if (trace)
            $display("%t lane %0d: hello %0d restart %0d epoch %0d", $realtime, LANE, seq, restart_flag, new_epoch);
        hellos++;
        restart_flag = 1'b0;
        last_epoch_valid = 1'b1;
        last_epoch = new_epoch;
        epoch = new_epoch;
        started = 0;
        training = 1'b0;
    endtask

    task automatic take_status(input int state, input int new_epoch, input int new_credits);
        if (state == STATE_TRAINING) begin
            seen_training = 1'b1;
            if (!training) begin
                trainings++;
                enter_training();
            end
            return;
        end
        if (state != STATE_ACTIVE)
            return;
        if (training) begin
            if (seen_training && (!last_epoch_valid || new_epoch != last_epoch))
                send_hello(new_epoch);
        end else if (new_epoch != epoch) begin
            enter_training();
            send_hello(new_epoch);
        end
        credits = new_credits;
    endtask

    // one word time, valid low while the forwarded clock is stopped
    task automatic next_word(output bit valid, output logic [31:0] word);
        word_times++;
        valid = 1'b1;
        if (status_new) begin
            status_new = 1'b0;
            take_status(status_state, status_epoch, status_credits);
        end

        if (clock_stop > 0) begin
            clock_stop--;
            valid = 1'b0;
            word = 32'h0;
            return;
        end
        if (training) begin
            word = training_word(phase);
            phase = (phase + 1) % 8;
            return;
        end
        if (out.size() > 0) begin
            word = out.pop_front();
            if (closing && out.size() == 0) begin
                closing = 1'b0;
                final_block_time[closing_seq] = $realtime;
                last_block_time = $realtime;
            end
            return;
        end
        if (hold > 0) begin
            hold--;
            word = IDLE_WORD;
            return;
        end
        stream_word(valid, word);
    endtask

    task automatic stream_word(output bit valid, output logic [31:0] word);
        int op;
        int count;
        int flags;
        int i;

        valid = 1'b1;
        forever begin
            op = op_at(pos);
            count = count_at(pos);
            case (op)
                OP_END: begin
                    word = IDLE_WORD;
                    return;
                end

                OP_PARTITION: begin
                    current_seq = argument_at(pos) & 16'hFFFF;
                    announced = 1'b1;
                    pos++;
                end

                OP_BLOCK: begin
                    flags = flags_at(pos);
                    if (idle_left > 0) begin
                        idle_left--;
                        word = IDLE_WORD;
                        return;
                    end
                    if ((flags & BLOCK_FIRST) != 0 && !credit_at_least(credits, started + 1)) begin
                        if (!early) begin
                            first_waits++;
                            word = IDLE_WORD;
                            return;
                        end
                        uncredited++;
                    end else if ((flags & BLOCK_LAST) != 0 && !credit_at_least(credits, started + 2)) begin
                        if (!early) begin
                            last_waits++;
                            word = IDLE_WORD;
                            return;
                        end
                        uncredited++;
                    end
                    if (early)
                        $display("%t lane %0d: block of partition %0d sent at count %0d, partition %0d of the epoch",
                                 $realtime, LANE, current_seq, credits, started);
                    early = 1'b0;
                    if ((flags & BLOCK_FIRST) != 0) begin
                        in_partition = 1'b1;
                        announced = 1'b0;
                        next_seq = (current_seq + 1) & 16'hFFFF;
                    end
                    if ((flags & BLOCK_LAST) != 0) begin
                        partitions_sent++;
                        started++;
                        in_partition = 1'b0;
                        closing = 1'b1;
                        closing_seq = current_seq;
                    end
                    if (first_block_time < 0.0)
                        first_block_time = $realtime;
                    records_sent += (count - 3) / 2;
                    idle_left = gap > 0 ? $urandom_range(gap, 0) : 0;
                    for (i = 1; i <= count; i++)
                        out.push_back(stream[pos + i]);
                    pos += 1 + count;
                    word = out.pop_front();
                    return;
                end

                OP_RAW: begin
                    for (i = 1; i <= count; i++)
                        out.push_back(stream[pos + i]);
                    pos += 1 + count;
                    word = out.size() > 0 ? out.pop_front() : IDLE_WORD;
                    return;
                end

                OP_CLOCK: begin
                    clock_stop = argument_at(pos) - 1;
                    pos++;
                    valid = 1'b0;
                    word = 32'h0;
                    return;
                end

                // The final block never leaves, but the partition counts as
                // started, so the next one is partition k + 1 of the epoch.
                OP_LOST: begin
                    lost_finals++;
                    started++;
                    in_partition = 1'b0;
                    pos++;
                end

                OP_EARLY: begin
                    early = 1'b1;
                    pos++;
                end

                OP_HOLD: begin
                    hold = argument_at(pos) - 1;
                    pos++;
                    word = IDLE_WORD;
                    return;
                end

                OP_RESTART: begin
                    if (trace)
                        $display("%t lane %0d: sender restart", $realtime, LANE);
                    reboot();

                    // A reboot at the end of the stream has no partition
                    // after it, so its hello takes this number.
                    next_seq = argument_at(pos) & 16'hFFFF;
                    pos++;
                    word = training_word(phase);
                    phase = (phase + 1) % 8;
                    return;
                end

                default:
                    $fatal(1, "lane %0d: unknown stream entry %08x at word %0d", LANE, stream[pos], pos);
            endcase
        end
    endtask

    // A hold still waits for the card's training request, so it counts as traffic.
    function automatic bit finished();
        return op_at(pos) == OP_END && out.size() == 0 && !training && clock_stop == 0 && hold == 0;
    endfunction

    // Status receiver. We align on the K28.5 comma only, and after the first
    // word every word must open with the comma that fits our running
    // disparity, so a shifted copy can never be taken.
    task automatic status_bit(input logic value);
        logic [10:0] entry;
        logic [23:0] word;

        shift = {shift[8:0], value};
        if (!aligned) begin
            if (shift == COMMA_MINUS || shift == COMMA_PLUS) begin
                aligned = 1'b1;
                rd = shift == COMMA_MINUS;
                bit_count = 0;
                char_count = 0;
            end
            return;
        end

        bit_count++;
        if (bit_count < 10)
            return;
        bit_count = 0;

        entry = decode_table[{rd, shift}];
        if (char_count == 4) begin
            // comma of the next word
            if (!entry[10] || !entry[8]) begin
                status_bad();
                return;
            end
            rd = entry[9];
            char_count = 0;
            return;
        end
        if (!entry[10] || entry[8]) begin
            status_bad();
            return;
        end
        rd = entry[9];
        chars[char_count] = entry[7:0];
        char_count++;
        if (char_count < 4)
            return;

        if (status_crc(chars[0], chars[1], chars[2]) != chars[3]) begin
            status_bad();
            return;
        end
        words_good++;
        word = {chars[0], chars[1], chars[2]};
        if (previous_valid && word == previous) begin
            words_accepted++;
            status_new = 1'b1;
            status_state = int'(chars[0][7:6]);
            status_epoch = int'(chars[0][5:0]);
            status_credits = int'(chars[1]);
        end
        previous_valid = 1'b1;
        previous = word;
    endtask

    task automatic status_bad();
        words_bad++;
        previous_valid = 1'b0;
        aligned = 1'b0;
    endtask

endmodule

`default_nettype wire
