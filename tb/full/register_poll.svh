// Register polling of the full-length runs, included inside the testbench module

    // register traffic, as a host polls the lane counters

    localparam int         COUNTERS = 11;
    localparam logic [5:0] FIRST_COUNTER = 6'h08;
    localparam int         RECORDS = 0;
    localparam int         PARTITIONS = 1;
    localparam int         DROPS = 2;
    localparam int         CRC_ERRORS = 3;
    localparam int         FRAMING_LOSSES = 4;
    localparam int         TRAININGS = 5;
    localparam int         ECC_UNCORRECTABLE = 7;
    localparam int         RESULTS = 8;
    localparam int         DATAGRAMS = 9;
    localparam int         CLOCK_LOSSES = 10;

    logic [31:0] counter_now [0:3][0:COUNTERS-1];
    logic [31:0] counter_last [0:3][0:COUNTERS-1];
    logic [31:0] counter_base [0:3][0:COUNTERS-1];
    logic [31:0] lane_status_now [0:3];
    logic [31:0] expected_seq_now [0:3];
    logic [31:0] card_status_now;
    logic [31:0] scratch = 32'h0;
    bit          baseline_taken = 1'b0;
    bit          polling = 1'b0;
    bit          poll_busy = 1'b0;
    int          polls = 0;
    int          poll_writes = 0;
    int          poll_misses = 0;
    int          training_polls [0:3] = '{0, 0, 0, 0};

    function automatic logic [15:0] lane_register(input int l, input logic [5:0] offset);
        return 16'(16'h0100 + 16'h40 * l + offset);
    endfunction

    task automatic poll_miss(input string text);
        poll_misses++;
        errors++;
        if (poll_misses <= 10)
            $display("miss %s", text);
    endtask

    // SCRATCH, STATUS, and per lane LANE_STATUS, EXPECTED_SEQ and the
    // counters, all in one request, with a SCRATCH write first when asked
    task automatic read_registers(input bit write_scratch, output bit ok);
        int n;
        int at;

        n = 0;
        if (write_scratch) begin
            scratch = $urandom;
            host.op_code[n] = 8'd2; host.op_address[n] = 16'h0002; host.op_data[n] = scratch; n++;
            poll_writes++;
        end
        host.op_code[n] = 8'd1; host.op_address[n] = 16'h0002; host.op_data[n] = 32'h0; n++;
        host.op_code[n] = 8'd1; host.op_address[n] = 16'h0003; host.op_data[n] = 32'h0; n++;
        for (int l = 0; l < LANES; l++) begin
            host.op_code[n] = 8'd1; host.op_address[n] = lane_register(l, 6'h01); host.op_data[n] = 32'h0; n++;
            host.op_code[n] = 8'd1; host.op_address[n] = lane_register(l, 6'h02); host.op_data[n] = 32'h0; n++;
            for (int c = 0; c < COUNTERS; c++) begin
                host.op_code[n] = 8'd1;
                host.op_address[n] = lane_register(l, FIRST_COUNTER + 6'(c));
                host.op_data[n] = 32'h0;
                n++;
            end
        end
        host.op_count = n;
        host.register_request();

        ok = 1'b1;
        for (int i = 0; i < n; i++)
            if (host.op_status[i] != 0) begin
                poll_miss($sformatf("register %04x gave status %0d at %0.1f us", host.op_address[i],
                                    host.op_status[i], $realtime / 1000.0));
                ok = 1'b0;
            end
        if (!ok)
            return;

        at = write_scratch ? 1 : 0;
        if (host.op_data[at] !== scratch)
            poll_miss($sformatf("SCRATCH reads %08x, last written %08x", host.op_data[at], scratch));
        card_status_now = host.op_data[at + 1];
        at += 2;
        for (int l = 0; l < LANES; l++) begin
            lane_status_now[l] = host.op_data[at];
            expected_seq_now[l] = host.op_data[at + 1];
            at += 2;
            for (int c = 0; c < COUNTERS; c++) begin
                counter_now[l][c] = host.op_data[at];
                at++;
            end
        end
    endtask

    // Counters never fall, since nothing clears them here. Once every lane
    // has come up, the lanes that do not fail must stay active and keep
    // their error and training counts.
    task automatic check_poll();
        for (int l = 0; l < LANES; l++) begin
            if (baseline_taken)
                for (int c = 0; c < COUNTERS; c++)
                    if (counter_now[l][c] < counter_last[l][c])
                        poll_miss($sformatf("lane %0d counter %02x fell from %0d to %0d", l,
                                            FIRST_COUNTER + 6'(c), counter_last[l][c], counter_now[l][c]));
            if (baseline_taken && l != failing_lane) begin
                for (int c = 0; c < COUNTERS; c++)
                    if ((c == DROPS || c == CRC_ERRORS || c == FRAMING_LOSSES || c == TRAININGS ||
                         c == CLOCK_LOSSES || c == ECC_UNCORRECTABLE) && counter_now[l][c] != counter_base[l][c])
                        poll_miss($sformatf("lane %0d counter %02x moved from %0d to %0d at %0.1f us", l,
                                            FIRST_COUNTER + 6'(c), counter_base[l][c], counter_now[l][c],
                                            $realtime / 1000.0));
                if (lane_status_now[l][1:0] != 2'd1)
                    poll_miss($sformatf("lane %0d LANE_STATUS %08x at %0.1f us", l, lane_status_now[l],
                                        $realtime / 1000.0));
            end
            if (baseline_taken && lane_status_now[l][1:0] != 2'd1)
                training_polls[l]++;
            for (int c = 0; c < COUNTERS; c++)
                counter_last[l][c] = counter_now[l][c];
        end
        if (!baseline_taken && all_came_up()) begin
            baseline_taken = 1'b1;
            for (int l = 0; l < LANES; l++)
                for (int c = 0; c < COUNTERS; c++)
                    counter_base[l][c] = counter_now[l][c];
            $display("tb: register baseline at %0.1f us, poll %0d", $realtime / 1000.0, polls);
        end
    endtask

    initial begin : register_traffic
        real next_at;
        bit  ok;
        wait (polling);
        next_at = $realtime;
        while (polling) begin
            poll_busy = 1'b1;
            read_registers(polls % 10 == 9, ok);
            if (ok)
                check_poll();
            poll_busy = 1'b0;
            polls++;
            next_at += poll_us * 1000.0;
            if (next_at > $realtime)
                #(next_at - $realtime);
        end
    end

    // counters at the end against the scoreboard and the senders
    task automatic final_registers();
        bit ok;
        int clock_losses;
        int crc_errors;

        polling = 1'b0;
        wait (!poll_busy);
        read_registers(1'b0, ok);
        if (!ok)
            return;
        $display("tb: register traffic of %0d polls every %0d us, %0d with a SCRATCH write", polls, poll_us, poll_writes);
        for (int l = 0; l < LANES; l++) begin
            clock_losses = int'(counter_now[l][CLOCK_LOSSES] - counter_base[l][CLOCK_LOSSES]);
            crc_errors = int'(counter_now[l][CRC_ERRORS] - counter_base[l][CRC_ERRORS]);
            $display("lane %0d: RECORDS %0d, PARTITIONS %0d, DROPS %0d, CRC_ERRORS +%0d, FRAMING_LOSSES +%0d, TRAININGS +%0d, CLOCK_LOSSES +%0d, RESULTS %0d, DATAGRAMS %0d; %0d polls saw it training",
                     l, counter_now[l][RECORDS], counter_now[l][PARTITIONS], counter_now[l][DROPS], crc_errors,
                     counter_now[l][FRAMING_LOSSES] - counter_base[l][FRAMING_LOSSES],
                     counter_now[l][TRAININGS] - counter_base[l][TRAININGS], clock_losses,
                     counter_now[l][RESULTS], counter_now[l][DATAGRAMS], training_polls[l]);
            if (counter_now[l][PARTITIONS] != 32'(host.scoreboard.good_by_lane[l]))
                miss($sformatf("lane %0d PARTITIONS %0d, %0d good partitions reported", l,
                               counter_now[l][PARTITIONS], host.scoreboard.good_by_lane[l]));
            if (counter_now[l][DROPS] != 32'(host.scoreboard.dropped_by_lane[l]))
                miss($sformatf("lane %0d DROPS %0d, %0d numbers reported dropped", l, counter_now[l][DROPS],
                               host.scoreboard.dropped_by_lane[l]));
            if (counter_now[l][DATAGRAMS] != 32'(host.scoreboard.next_number[l]))
                miss($sformatf("lane %0d DATAGRAMS %0d, %0d datagrams received", l, counter_now[l][DATAGRAMS],
                               host.scoreboard.next_number[l]));
            if (l != failing_lane && 64'(counter_now[l][RECORDS]) != lane_records_sent[l])
                miss($sformatf("lane %0d RECORDS %0d, %0d records sent", l, counter_now[l][RECORDS],
                               lane_records_sent[l]));
            if (counter_now[l][ECC_UNCORRECTABLE] != 32'h0)
                miss($sformatf("lane %0d ECC_UNCORRECTABLE %0d", l, counter_now[l][ECC_UNCORRECTABLE]));
            if (!baseline_taken)
                continue;
            if (clock_losses != lane_clock_stops[l])
                miss($sformatf("lane %0d CLOCK_LOSSES +%0d for %0d clock stops", l, clock_losses,
                               lane_clock_stops[l]));
            if (lane_bad_blocks[l] == 0 ? crc_errors != 0 : crc_errors < 1 || crc_errors > lane_bad_blocks[l])
                miss($sformatf("lane %0d CRC_ERRORS +%0d for %0d CRC-bad blocks sent", l, crc_errors,
                               lane_bad_blocks[l]));
        end
    endtask
