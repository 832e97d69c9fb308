// Result and report checking against the reference model's expected reports
`default_nettype none
`timescale 1ns / 1ps

module scoreboard #(
    parameter int LANES = 4,
    parameter int EXPECT_WORDS = 1 << 16
) ();

    // format 2: 22-byte results, at most 64 a datagram
    localparam int FORMAT = 2;
    localparam int RESULT_BYTES = 22;
    localparam int RESULTS_PER_DATAGRAM = 64;
    localparam int MAX_DATAGRAM = 1500;

    // expected reports, one region of EXPECT_WORDS per lane
    logic [175:0] expected [0:LANES*EXPECT_WORDS-1];
    int result_queue [0:LANES*EXPECT_WORDS-1];
    int link_queue [0:LANES*EXPECT_WORDS-1];
    int result_total [0:LANES-1];
    int link_total [0:LANES-1];
    int result_next [0:LANES-1];
    int link_next [0:LANES-1];
    int next_number [0:LANES-1];
    bit loaded = 1'b0;

    // exactly-once accounting per lane and sequence number
    bit  accounted [0:LANES*65536-1];
    real final_time [0:LANES*65536-1];

    // Lenient mode is for resets: a partition may then be reported either
    // as expected or as dropped, and a lane may restart its numbering.
    bit lenient = 1'b0;
    bit want [0:LANES*65536-1];
    bit excused [0:LANES*65536-1];

    // Partitions that a test has corrupted in the run buffer with a double
    // error. Their final fragment must carry status 7 instead of 0.
    bit want_ecc_drop [0:LANES*65536-1];
    bit ecc_dropped [0:LANES*65536-1];
    int ecc_drops = 0;
    int fragment_results [0:LANES-1];

    logic [7:0] datagram [0:MAX_DATAGRAM-1];

    // Fragments of the partition that each lane is sending. A partition's
    // datagram count and fragment sizes are checked against the rule of 64
    // with the deferred close, apart from the model's expectation.
    int fragments_open [0:LANES-1];
    int fragment_seq [0:LANES-1];
    int partition_datagrams [0:LANES*65536-1];
    int partition_results [0:LANES*65536-1];
    int results_datagrams [0:LANES-1];

    int errors = 0;
    int datagrams = 0;
    int results = 0;
    int drops = 0;
    int restarts = 0;
    int lane_restarts = 0;
    int partitions_good = 0;
    int quiet = 0;

    // per lane, for tests that single out one lane
    int good_by_lane [0:LANES-1];
    int dropped_by_lane [0:LANES-1];
    bit by_results [0:LANES*65536-1];

    task automatic error(input string text);
        errors++;
        if (errors <= 20)
            $display("%t scoreboard: %s", $realtime, text);
    endtask

    // loading
    task automatic load(input string folder);
        int lane;
        int at;
        int base;
        int i;
        logic [63:0] descriptor;
        string path;

        for (i = 0; i < LANES * EXPECT_WORDS; i++)
            expected[i] = {176{1'b1}};
        for (lane = 0; lane < LANES; lane++) begin
            base = lane * EXPECT_WORDS;
            path = $sformatf("%s/lane%0d_expect.hex", folder, lane);
            $readmemh(path, expected, base, base + EXPECT_WORDS - 1);
            result_total[lane] = 0;
            link_total[lane] = 0;
            good_by_lane[lane] = 0;
            dropped_by_lane[lane] = 0;
            fragment_results[lane] = 0;
            fragments_open[lane] = 0;
            fragment_seq[lane] = -1;
            results_datagrams[lane] = 0;
            result_next[lane] = 0;
            link_next[lane] = 0;
            next_number[lane] = 0;

            at = 0;
            forever begin
                if (at >= EXPECT_WORDS)
                    $fatal(1, "scoreboard: %s has no end marker", path);
                descriptor = expected[base + at][63:0];
                if (descriptor == 64'hFFFF_FFFF_FFFF_FFFF)
                    $fatal(1, "scoreboard: %s ends without its end marker", path);
                if (descriptor != 64'h0 && (descriptor[63:60] < 4'd1 || descriptor[63:60] > 4'd4))
                    $fatal(1, "scoreboard: %s line %0d is not a descriptor: %016x", path, at + 1, descriptor);
                if (descriptor == 64'h0)
                    break;
                if (descriptor[63:60] == 4'd1) begin
                    result_queue[base + result_total[lane]] = at;
                    result_total[lane]++;
                    want[lane * 65536 + int'(descriptor[47:32])] = 1'b1;
                    at += 1 + int'(descriptor[58:52]);
                end else begin
                    link_queue[base + link_total[lane]] = at;
                    link_total[lane]++;
                    if (descriptor[63:60] == 4'd2)
                        mark_wanted(lane, int'(descriptor[47:32]), int'(descriptor[31:16]));
                    at++;
                end
            end
            $display("scoreboard: lane %0d expects %0d result and %0d link datagrams",
                     lane, result_total[lane], link_total[lane]);
        end
        loaded = 1'b1;
    endtask

    task automatic mark_wanted(input int lane, input int first, input int last);
        int seq;
        seq = first;
        forever begin
            want[lane * 65536 + seq] = 1'b1;
            if (seq == last)
                break;
            seq = (seq + 1) & 16'hFFFF;
        end
    endtask

    function automatic int field16(input int at);
        return {datagram[at], datagram[at + 1]};
    endfunction

    // Fragments run 0, 1, 2 within a partition, every one but the last holds
    // exactly 64 results, and the last closes a partition of n results in
    // max(1, ceil(n / 64)) datagrams. A reset may cut a partition short, so
    // the lenient mode checks only the fragment sizes.
    task automatic check_fragment(input int lane, input int seq, input int fragment, input int count,
                                  input bit last);
        int total;
        int want;
        if (!last && count != RESULTS_PER_DATAGRAM)
            error($sformatf("lane %0d: partition %0d fragment %0d holds %0d results and is not the last", lane, seq,
                            fragment, count));
        if (lenient)
            return;
        if (fragment == 0 || seq != fragment_seq[lane]) begin
            if (fragments_open[lane] != 0)
                error($sformatf("lane %0d: partition %0d left after %0d fragments without its final one", lane,
                                fragment_seq[lane], fragments_open[lane]));
            fragments_open[lane] = 0;
            fragment_seq[lane] = seq;
        end
        if (fragment != fragments_open[lane])
            error($sformatf("lane %0d: partition %0d fragment index %0d, expected %0d", lane, seq, fragment,
                            fragments_open[lane]));
        fragments_open[lane]++;
        if (last) begin
            total = field16(18);
            want = total == 0 ? 1 : (total + RESULTS_PER_DATAGRAM - 1) / RESULTS_PER_DATAGRAM;
            if (fragments_open[lane] != want)
                error($sformatf("lane %0d: partition %0d of %0d results in %0d datagrams, expected %0d", lane, seq,
                                total, fragments_open[lane], want));
            partition_datagrams[lane * 65536 + seq] = fragments_open[lane];
            partition_results[lane * 65536 + seq] = total;
            fragments_open[lane] = 0;
        end
    endtask

    // Every result on its own: a count of 1 to 4,096, the minimum at most the
    // maximum in signed order, and one distinct value giving the same sum,
    // minimum and maximum.
    task automatic check_result_fields(input int lane, input int seq, input int index, input logic [175:0] result);
        logic [15:0] count;
        logic [63:0] total;
        logic signed [31:0] minimum;
        logic signed [31:0] maximum;
        count = result[143:128];
        total = result[127:64];
        minimum = result[63:32];
        maximum = result[31:0];
        if (count == 0 || count > 4096)
            error($sformatf("lane %0d: partition %0d result %0d has count %0d", lane, seq, index, count));
        if (minimum > maximum)
            error($sformatf("lane %0d: partition %0d result %0d has minimum %0d above maximum %0d", lane, seq, index,
                            minimum, maximum));
        if (count == 1 && (minimum != maximum || total != {{32{minimum[31]}}, minimum}))
            error($sformatf("lane %0d: partition %0d result %0d of one value has sum %0d, minimum %0d, maximum %0d",
                            lane, seq, index, $signed(total), minimum, maximum));
    endtask

    function automatic bit done();
        int lane;
        if (!loaded)
            return 1'b0;
        for (lane = 0; lane < LANES; lane++)
            if (lenient) begin
                if (!lane_accounted(lane))
                    return 1'b0;
            end else if (result_next[lane] < result_total[lane] || link_next[lane] < link_total[lane])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit lane_accounted(input int lane);
        int seq;
        for (seq = 0; seq < 65536; seq++)
            if (want[lane * 65536 + seq] && !accounted[lane * 65536 + seq] && !excused[lane * 65536 + seq])
                return 1'b0;
        return 1'b1;
    endfunction

    // A core reset loses the partitions that were in the lane at the time,
    // and the lane-restarted report stands for them.
    task automatic excuse(input int lane, input int seq);
        if (want[lane * 65536 + seq] && !accounted[lane * 65536 + seq])
            excused[lane * 65536 + seq] = 1'b1;
    endtask

    task automatic expect_ecc_drop(input int lane, input int seq);
        if (!want[lane * 65536 + seq] || accounted[lane * 65536 + seq])
            error($sformatf("lane %0d: ECC drop announced for partition %0d, which has no results to come", lane,
                            seq));
        want_ecc_drop[lane * 65536 + seq] = 1'b1;
    endtask

    // The merge stops sending results once the error has left the tree, so
    // the final fragment holds only the results before it and may come
    // early. The model's later fragments of the partition are skipped.
    task automatic check_ecc_end(input int lane, input int at, input int count);
        logic [63:0] descriptor;
        int last_at;
        int probe_at;
        int records;
        int sent;
        descriptor = expected[at][63:0];
        last_at = at;
        for (int probe = result_next[lane]; probe < result_total[lane] && !expected[last_at][59]; probe++) begin
            probe_at = lane * EXPECT_WORDS + result_queue[lane * EXPECT_WORDS + probe];
            if (expected[probe_at][47:32] != descriptor[47:32])
                break;
            last_at = probe_at;
            result_next[lane] = probe + 1;
        end
        records = int'(expected[last_at][25:13]);
        sent = fragment_results[lane] + count;
        if (field16(6) != int'(descriptor[47:32]) || field16(8) != int'(descriptor[31:26]) ||
            count > int'(descriptor[58:52]) ||
            field16(16) != records || field16(18) != sent)
            error($sformatf("lane %0d: ECC drop of partition %0d in fragment %0d with %0d results and totals %0d/%0d, expected fragment %0d, at most %0d results and totals %0d/%0d",
                            lane, field16(6), field16(8), count, field16(16), field16(18), descriptor[31:26],
                            descriptor[58:52], records, sent));
    endtask

    task automatic account(input int lane, input int seq, input string what);
        if (accounted[lane * 65536 + seq])
            error($sformatf("lane %0d: partition %0d reported twice (%s)", lane, seq, what));
        else if (!want[lane * 65536 + seq])
            error($sformatf("lane %0d: partition %0d reported (%s) but never sent", lane, seq, what));
        accounted[lane * 65536 + seq] = 1'b1;
        final_time[lane * 65536 + seq] = $realtime;
    endtask

    // one datagram from the result port
    task automatic take(input int length);
        int type_code;
        int lane;
        int number;
        int count;
        int at;
        int i;
        int seq;
        int span;
        logic [63:0] descriptor;
        logic [175:0] result;
        logic [175:0] want_result;
        bit last;
        bit found;
        bit ecc_end;

        datagrams++;
        if (length < 20) begin
            error($sformatf("datagram of %0d bytes", length));
            return;
        end
        type_code = datagram[2];
        lane = datagram[3];
        number = field16(4);
        count = field16(10);
        last = datagram[12][0];

        if (field16(0) != 16'hDA66 || lane >= LANES || type_code < 1 || type_code > 4) begin
            error($sformatf("bad datagram header %02x%02x type %0d lane %0d",
                            datagram[0], datagram[1], type_code, lane));
            return;
        end
        if (datagram[14] != FORMAT || datagram[15] != 0)
            error($sformatf("lane %0d: datagram %0d of type %0d has format byte %0d and byte 15 %0d, expected %0d and 0",
                            lane, number, type_code, datagram[14], datagram[15], FORMAT));
        if (count > RESULTS_PER_DATAGRAM)
            error($sformatf("lane %0d: datagram %0d holds %0d results, at most %0d", lane, number, count,
                            RESULTS_PER_DATAGRAM));
        if (length != 20 + count * RESULT_BYTES) begin
            error($sformatf("lane %0d: %0d results in %0d bytes, %0d bytes a result", lane, count, length,
                            RESULT_BYTES));
            return;
        end
        if (type_code != 1 && (count != 0 || datagram[12] != 0)) begin
            error($sformatf("lane %0d: count or flags set in report datagram %0d", lane, number));
        end

        // datagram numbers run on from zero after a core reset
        if (type_code == 4 && lenient && number == 0)
            next_number[lane] = 0;
        if (number != next_number[lane])
            error($sformatf("lane %0d: datagram number %0d, expected %0d", lane, number, next_number[lane]));
        next_number[lane] = (number + 1) & 16'hFFFF;

        if (type_code == 1) begin
            results_datagrams[lane]++;
            check_fragment(lane, field16(6), field16(8), count, last);
            next_result(lane, field16(6), found, at);
            if (!found) begin
                error($sformatf("lane %0d: results of partition %0d not expected here", lane, field16(6)));
                return;
            end
            descriptor = expected[at][63:0];
            if (field16(8) == 0)
                fragment_results[lane] = 0;
            ecc_end = want_ecc_drop[lane * 65536 + field16(6)] && last && datagram[13] == 8'd7;
            if (ecc_end)
                check_ecc_end(lane, at, count);
            else if (field16(6) != int'(descriptor[47:32]) || field16(8) != int'(descriptor[31:26]) ||
                count != int'(descriptor[58:52]) || last != descriptor[59] ||
                datagram[13] != (last ? descriptor[51:48] : 4'd0) ||
                field16(16) != (last ? int'(descriptor[25:13]) : 0) ||
                field16(18) != (last ? int'(descriptor[12:0]) : 0))
                error($sformatf("lane %0d: datagram %0d header seq %0d fragment %0d count %0d flags %0d status %0d totals %0d/%0d, expected descriptor %016x",
                                lane, number, field16(6), field16(8), count, datagram[12], datagram[13],
                                field16(16), field16(18), descriptor));
            for (i = 0; i < count && i < int'(descriptor[58:52]); i++) begin
                result = 176'h0;
                for (int b = 0; b < RESULT_BYTES; b++)
                    result = {result[167:0], datagram[20 + i * RESULT_BYTES + b]};
                want_result = expected[at + 1 + i];
                check_result_fields(lane, field16(6), i, result);
                if (result[175:64] != want_result[175:64])
                    error($sformatf("lane %0d: partition %0d fragment %0d result %0d is key %08x count %0d sum %0d, expected %08x %0d %0d",
                                    lane, field16(6), field16(8), i, result[175:144], result[143:128],
                                    $signed(result[127:64]), want_result[175:144], want_result[143:128],
                                    $signed(want_result[127:64])));
                if (result[63:32] != want_result[63:32])
                    error($sformatf("lane %0d: partition %0d fragment %0d result %0d key %08x has minimum %0d, expected %0d",
                                    lane, field16(6), field16(8), i, result[175:144], $signed(result[63:32]),
                                    $signed(want_result[63:32])));
                if (result[31:0] != want_result[31:0])
                    error($sformatf("lane %0d: partition %0d fragment %0d result %0d key %08x has maximum %0d, expected %0d",
                                    lane, field16(6), field16(8), i, result[175:144], $signed(result[31:0]),
                                    $signed(want_result[31:0])));
            end
            results += count;
            fragment_results[lane] += count;
            if (ecc_end) begin
                drops++;
                ecc_drops++;
                dropped_by_lane[lane]++;
                ecc_dropped[lane * 65536 + field16(6)] = 1'b1;
                account(lane, field16(6), "ECC drop");
                $display("%t scoreboard: lane %0d partition %0d dropped with status %0d in fragment %0d, %0d results and %0d records in its totals",
                         $realtime, lane, field16(6), datagram[13], field16(8), field16(18), field16(16));
            end else if (last) begin
                if (want_ecc_drop[lane * 65536 + field16(6)])
                    error($sformatf("lane %0d: partition %0d gave status %0d, expected its ECC drop", lane,
                                    field16(6), datagram[13]));
                partitions_good++;
                good_by_lane[lane]++;
                by_results[lane * 65536 + field16(6)] = 1'b1;
                account(lane, field16(6), "results");
            end
        end else begin
            if (lenient && type_code == 2) begin
                // drops in lenient mode cover what was wanted and not yet seen
                seq = field16(6);
                span = (field16(8) - seq) & 16'hFFFF;
                for (i = 0; i <= span; i++)
                    account(lane, (seq + i) & 16'hFFFF, "drop");
                drops++;
                dropped_by_lane[lane] += span + 1;
                skip_link(lane, type_code, field16(6));
                return;
            end
            if (lenient && type_code == 4) begin
                lane_restarts++;
                skip_link(lane, type_code, 0);
                return;
            end
            if (link_next[lane] >= link_total[lane]) begin
                error($sformatf("lane %0d: unexpected report type %0d, seq %0d to %0d, status %0d",
                                lane, type_code, field16(6), field16(8), datagram[13]));
                return;
            end
            at = lane * EXPECT_WORDS + link_queue[lane * EXPECT_WORDS + link_next[lane]];
            link_next[lane]++;
            descriptor = expected[at][63:0];
            if (type_code != int'(descriptor[63:60]) || field16(6) != int'(descriptor[47:32]) ||
                field16(8) != int'(descriptor[31:16]) || datagram[13] != descriptor[51:48])
                error($sformatf("lane %0d: report type %0d seq %0d/%0d status %0d, expected descriptor %016x",
                                lane, type_code, field16(6), field16(8), datagram[13], descriptor));
            case (type_code)
                2: begin
                    drops++;
                    seq = field16(6);
                    span = (field16(8) - seq) & 16'hFFFF;
                    dropped_by_lane[lane] += span + 1;
                    for (i = 0; i <= span; i++)
                        account(lane, (seq + i) & 16'hFFFF, "drop");
                end
                3: restarts++;
                default: lane_restarts++;
            endcase
        end
        if (!quiet && $test$plusargs("TRACE"))
            $display("%t scoreboard: lane %0d datagram %0d type %0d seq %0d count %0d", $realtime,
                     lane, number, type_code, field16(6), count);
    endtask

    // Next results descriptor of the lane. In lenient mode we skip partitions
    // that a reset may have dropped, and their drop reports settle them.
    task automatic next_result(input int lane, input int seq, output bit found, output int at);
        int base;
        int probe;
        base = lane * EXPECT_WORDS;
        probe = result_next[lane];
        while (probe < result_total[lane]) begin
            at = base + result_queue[base + probe];
            if (int'(expected[at][47:32]) == seq || !lenient)
                break;
            probe++;
        end
        found = probe < result_total[lane];
        if (found)
            result_next[lane] = probe + 1;
    endtask

    task automatic skip_link(input int lane, input int type_code, input int seq);
        int base;
        int probe;
        logic [63:0] descriptor;
        base = lane * EXPECT_WORDS;
        for (probe = link_next[lane]; probe < link_total[lane]; probe++) begin
            descriptor = expected[base + link_queue[base + probe]][63:0];
            if (int'(descriptor[63:60]) == type_code && (type_code != 2 || int'(descriptor[47:32]) == seq)) begin
                link_next[lane] = probe + 1;
                return;
            end
        end
    endtask

    task automatic final_check();
        int lane;
        for (lane = 0; lane < LANES; lane++) begin
            if (lenient) begin
                if (!lane_accounted(lane))
                    error($sformatf("lane %0d: partitions never reported", lane));
            end else begin
                if (result_next[lane] < result_total[lane])
                    error($sformatf("lane %0d: %0d of %0d result datagrams missing", lane,
                                    result_total[lane] - result_next[lane], result_total[lane]));
                if (link_next[lane] < link_total[lane])
                    error($sformatf("lane %0d: %0d of %0d report datagrams missing", lane,
                                    link_total[lane] - link_next[lane], link_total[lane]));
            end
            for (int seq = 0; seq < 65536; seq++)
                if (want_ecc_drop[lane * 65536 + seq] && !ecc_dropped[lane * 65536 + seq])
                    error($sformatf("lane %0d: partition %0d was not dropped for its ECC error", lane, seq));
        end
        $display("scoreboard: %0d datagrams, %0d results, %0d good partitions, %0d drops, %0d sender restarts, %0d lane restarts, %0d errors",
                 datagrams, results, partitions_good, drops, restarts, lane_restarts, errors);
    endtask

endmodule

`default_nettype wire
