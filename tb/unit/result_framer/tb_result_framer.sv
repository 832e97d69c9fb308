// Unit testbench of result_framer, test chosen with +TEST=<name>
`timescale 1ns / 1ps
`default_nettype none
// random numbers are cut to their field widths on purpose
/* verilator lint_off WIDTHTRUNC */

module tb_result_framer;

    localparam MAX = 1 << 16;
    localparam FRAGMENT = 64;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    reg          res_valid = 1'b0;
    wire         res_ready;
    reg          res_end = 1'b0;
    reg  [31:0]  res_key = 32'd0;
    reg  [15:0]  res_count = 16'd0;
    reg  [63:0]  res_sum = 64'd0;
    reg  [31:0]  res_min = 32'd0;
    reg  [31:0]  res_max = 32'd0;
    reg  [12:0]  end_records = 13'd0;
    reg  [12:0]  end_results = 13'd0;
    reg  [3:0]   end_status = 4'd0;
    reg  [15:0]  part_seq = 16'd0;
    reg          event_valid = 1'b0;
    wire         event_ready;
    reg  [63:0]  event_desc = 64'd0;
    wire         desc_valid;
    reg          desc_ready = 1'b0;
    wire [63:0]  desc;
    wire         data_valid;
    reg          data_ready = 1'b0;
    wire [175:0] data;
    reg          datagram_done = 1'b0;
    wire [5:0]   unsent_datagrams;

    result_framer dut (
        .clk(clk),
        .reset(reset),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_end(res_end),
        .res_key(res_key),
        .res_count(res_count),
        .res_sum(res_sum),
        .res_min(res_min),
        .res_max(res_max),
        .end_records(end_records),
        .end_results(end_results),
        .end_status(end_status),
        .part_seq(part_seq),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_desc(event_desc),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc(desc),
        .data_valid(data_valid),
        .data_ready(data_ready),
        .data(data),
        .datagram_done(datagram_done),
        .unsent_datagrams(unsent_datagrams)
    );

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    reg [63:0] rng = 64'hD1B5_4A32_D192_ED03;

    function automatic [31:0] random32(input integer unused);
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 7);
            rng = rng ^ (rng << 17);
            random32 = rng[63:32];
        end
    endfunction

    // expected streams, a result as sent: key, count, sum, minimum, maximum
    reg [175:0] want_result [0:MAX-1];
    integer     results_sent = 0;
    integer     results_checked = 0;

    reg [63:0]  want_desc [0:MAX-1];
    integer     descs_expected = 0;
    integer     descs_checked = 0;

    reg [63:0]  want_event [0:MAX-1];
    integer     events_sent = 0;
    integer     events_checked = 0;

    // Datagrams pushed less done pulses. A pulse is counted at the edge
    // that ends its clock, as the framer counts it.
    integer     model_unsent = 0;
    integer     results_claimed = 0;
    integer     max_unsent = 0;

    always @(negedge clk)
        if (!reset) begin
            if (unsent_datagrams !== model_unsent[5:0])
                fail($sformatf("unsent_datagrams %0d, expected %0d", unsent_datagrams, model_unsent));
            if (model_unsent > max_unsent)
                max_unsent = model_unsent;
        end

    // Room flags are registered and must never let a queue overflow, and
    // lane_ctrl grants credits on the rule that a descriptor is pushed only
    // in a clock where a result or an event is offered.
    integer most_stored = 0;

    always @(posedge clk)
        if (!reset) begin
            if (dut.pushed && dut.descriptors_stored == 5'd16)
                fail("descriptor pushed into a full descriptor queue");
            if (dut.store && dut.queued == 10'd512)
                fail("result stored into a full result queue");
            if (dut.pushed && !res_valid && !event_valid)
                fail("descriptor pushed with neither a result nor an event offered");
            if (int'(dut.descriptors_stored) > most_stored)
                most_stored = int'(dut.descriptors_stored);
        end

    // done pulse, one clock after the take that finishes a datagram
    reg     done_due = 1'b0;
    integer done_pulses = 0;

    always @(posedge clk) begin
        if (datagram_done) begin
            done_pulses = done_pulses + 1;
            model_unsent = model_unsent - 1;
            if (model_unsent < 0)
                fail("datagram_done with no datagram pushed");
        end
        datagram_done <= done_due && !reset;
        done_due = 1'b0;
    end

    task automatic finish_datagram;
        begin
            if (done_due)
                fail("gatherer model finishes two datagrams in one clock");
            done_due = 1'b1;
        end
    endtask

    // Gatherer. By default it takes a descriptor and then its results
    // straight from the framer. With slotted set it works like the real
    // gatherer instead: one descriptor slot and one result slot, each
    // refilled whenever empty, so results move ahead of their descriptor,
    // and the datagram is finished from the slots.
    integer take_percent = 100;
    integer eager = 0;
    integer slotted = 0;
    integer remaining = 0;
    integer hold_gatherer = 0;
    reg     took_desc, took_data, desc_first;
    integer count_field;

    reg     desc_slot_full = 1'b0;
    reg     data_slot_full = 1'b0;
    reg     desc_was_full, data_was_full;
    integer desc_slot_count = 0;

    always @(negedge clk) begin
        desc_was_full = desc_slot_full;
        data_was_full = data_slot_full;
        if (hold_gatherer != 0 || reset) begin
            desc_ready = 1'b0;
            data_ready = 1'b0;
        end else if (slotted != 0) begin
            desc_ready = !desc_slot_full;
            data_ready = !data_slot_full;
        end else if (eager != 0) begin
            // Takes the next descriptor with the last result of the current
            // one, or with its own first result. A descriptor without
            // results waits a clock after a last result, because that
            // would finish two datagrams in one clock.
            data_ready = remaining >= 1 && (random32(0) % 100) < take_percent;
            desc_ready = (remaining == 0 ||
                          (remaining == 1 && data_ready && data_valid && desc_valid && desc[58:52] != 7'd0)) &&
                         (random32(0) % 100) < take_percent;
            if (remaining == 0 && desc_ready && desc_valid && desc[58:52] != 7'd0)
                data_ready = (random32(0) % 100) < take_percent;
        end else begin
            desc_ready = remaining == 0 && (random32(0) % 100) < take_percent;
            data_ready = remaining != 0 && (random32(0) % 100) < take_percent;
        end
        #1;
        took_desc = desc_valid && desc_ready;
        took_data = data_valid && data_ready;

        if (slotted != 0) begin
            if (took_data) begin
                check_result();
                data_slot_full = 1'b1;
            end
            if (took_desc) begin
                check_descriptor();
                desc_slot_count = count_field;
                desc_slot_full = 1'b1;
            end

            // one take from the slots a clock, as the real gatherer
            if (hold_gatherer == 0 && (random32(0) % 100) < take_percent) begin
                if (remaining == 0 && desc_was_full) begin
                    desc_slot_full = 1'b0;
                    remaining = desc_slot_count;
                    if (remaining == 0)
                        finish_datagram();
                end else if (remaining != 0 && data_was_full) begin
                    data_slot_full = 1'b0;
                    remaining = remaining - 1;
                    if (remaining == 0)
                        finish_datagram();
                end
            end
        end else begin
            desc_first = took_data && remaining == 0;

            if (took_data && !took_desc && remaining == 0)
                fail("result taken with no descriptor open");

            if (took_data && remaining != 0) begin
                check_result();
                remaining = remaining - 1;
                if (remaining == 0)
                    finish_datagram();
            end

            if (took_desc) begin
                check_descriptor();
                remaining = count_field;
                if (desc_first) begin
                    check_result();
                    remaining = remaining - 1;
                end
                if (remaining == 0)
                    finish_datagram();
            end
        end
    end

    task automatic check_descriptor;
        begin
            count_field = {25'd0, desc[58:52]};
            if (desc[63:60] == 4'd1) begin
                if (descs_checked >= descs_expected)
                    fail($sformatf("results descriptor %h not expected", desc));
                else if (desc !== want_desc[descs_checked])
                    fail($sformatf("descriptor %0d: %h, expected %h", descs_checked, desc, want_desc[descs_checked]));
                descs_checked = descs_checked + 1;
            end else begin
                if (events_checked >= events_sent)
                    fail($sformatf("event descriptor %h not expected", desc));
                else if (desc !== want_event[events_checked])
                    fail($sformatf("event %0d: %h, expected %h", events_checked, desc, want_event[events_checked]));
                events_checked = events_checked + 1;
            end

            results_claimed = results_claimed + count_field;
            if (results_claimed > results_sent)
                fail($sformatf("descriptor for %0d results with only %0d queued", count_field,
                               results_sent - (results_claimed - count_field)));
        end
    endtask

    task automatic check_result;
        reg [175:0] want;
        begin
            want = want_result[results_checked % MAX];
            if (results_checked >= results_sent)
                fail("result not expected");
            else begin
                if (data[175:64] !== want[175:64])
                    fail($sformatf("result %0d: key %h count %0d sum %h, expected %h %0d %h", results_checked,
                                   data[175:144], data[143:128], data[127:64], want[175:144], want[143:128],
                                   want[127:64]));
                if (data[63:32] !== want[63:32])
                    fail($sformatf("result %0d: minimum %h, expected %h", results_checked, data[63:32], want[63:32]));
                if (data[31:0] !== want[31:0])
                    fail($sformatf("result %0d: maximum %h, expected %h", results_checked, data[31:0], want[31:0]));
            end
            results_checked = results_checked + 1;
        end
    endtask

    // events from lane_ctrl
    integer event_percent = 0;

    always @(negedge clk) begin
        if (!reset && !event_valid && (random32(0) % 1000) < event_percent) begin
            event_valid = 1'b1;
            event_desc = {random32(0), random32(0)};
            event_desc[63:60] = 4'd2 + {2'd0, event_desc[61:60]} % 4'd3;
            event_desc[59:52] = 8'd0;
        end
        #1;
        if (event_valid && event_ready) begin
            want_event[events_sent] = event_desc;
            events_sent = events_sent + 1;
            model_unsent = model_unsent + 1;
            @(posedge clk);
            #1;
            event_valid = 1'b0;
        end
    end

    // fold side
    integer valid_percent = 100;
    integer stalls = 0;
    integer count_stalls = 0;
    integer accepted = 0;

    task automatic send_beat(input reg is_end);
        begin
            while (1) begin
                @(negedge clk);
                if ((random32(0) % 100) < valid_percent)
                    break;
            end
            res_valid = 1'b1;
            res_end = is_end;
            #1;
            while (!res_ready) begin
                if (count_stalls != 0)
                    stalls = stalls + 1;
                @(negedge clk);
                #1;
            end
            accepted = accepted + 1;
            @(posedge clk);
            #1;
            res_valid = 1'b0;
            res_end = 1'b0;
        end
    endtask

    // A sum of at most 4,096 distinct 32-bit values lies in [-2^43, 2^43),
    // and one result in eight takes an end of that range or of the count.
    integer overflow = 0;

    task automatic draw_result;
        reg [31:0] pick;
        reg [63:0] wide;
        begin
            pick = random32(0);
            res_key = random32(0);
            res_count = 1 + random32(0) % 4096;
            wide = {random32(0), random32(0)};
            res_sum = {{20{wide[43]}}, wide[43:0]};
            res_min = random32(0);
            res_max = random32(0);
            case (pick[2:0])
                3'd0: res_sum = {{21{1'b1}}, 43'd0};
                3'd1: res_sum = {{21{1'b0}}, {43{1'b1}}};
                3'd2: res_count = 16'd4096;
                3'd3: res_count = 16'd1;
                default: ;
            endcase
            case (pick[5:3])
                3'd0: res_min = 32'h8000_0000;
                3'd1: res_max = 32'h7FFF_FFFF;
                3'd2: {res_min, res_max} = {32'h8000_0000, 32'h7FFF_FFFF};
                3'd3: res_max = res_min;
                default: ;
            endcase
            if (overflow == 1)
                res_count = 16'd8192;
            else if (overflow == 2)
                res_sum = 64'd1 << 43;
        end
    endtask

    // A full fragment of 64 is closed by the partition's next result, in the
    // clock that takes it, or by the end beat, which makes it the final one.
    integer fragments_last = 0;

    task automatic send_partition(input integer results, input [3:0] status);
        integer k, fragment, in_fragment;
        reg [12:0] records;
        reg closing;
        begin
            part_seq = random32(0);
            records = results + random32(0) % (4097 - results);
            fragment = 0;
            in_fragment = 0;
            for (k = 0; k < results; k = k + 1) begin
                draw_result();
                want_result[results_sent % MAX] = {res_key, res_count, res_sum, res_min, res_max};
                results_sent = results_sent + 1;
                closing = in_fragment == FRAGMENT;
                if (closing) begin
                    want_desc[descs_expected] = {4'd1, 1'b0, 7'd64, 4'd0, part_seq, fragment[5:0], 26'd0};
                    descs_expected = descs_expected + 1;
                    fragment = fragment + 1;
                    in_fragment = 0;
                end
                send_beat(1'b0);
                if (closing)
                    model_unsent = model_unsent + 1;
                in_fragment = in_fragment + 1;
            end
            fragments_last = fragment + 1;
            end_records = records;
            end_results = results;
            end_status = status;
            res_key = 32'hBAD0_BAD0;
            want_desc[descs_expected] = {4'd1, 1'b1, in_fragment[6:0], status, part_seq, fragment[5:0],
                                         records, end_results};
            descs_expected = descs_expected + 1;
            send_beat(1'b1);
            model_unsent = model_unsent + 1;
        end
    endtask

    // fragments of the partition just sent, counted from the descriptors
    // expected, which follow the rule above
    task automatic expect_fragments(input integer count);
        begin
            if (fragments_last != count)
                fail($sformatf("partition sent in %0d fragments, expected %0d", fragments_last, count));
        end
    endtask

    task automatic drain;
        integer guard;
        begin
            guard = 0;
            while ((descs_checked < descs_expected || results_checked < results_sent ||
                    events_checked < events_sent || event_valid || remaining != 0 ||
                    desc_slot_full || data_slot_full || done_due || datagram_done) && guard < 200000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (descs_checked < descs_expected || results_checked < results_sent || events_checked < events_sent)
                fail($sformatf("left over: %0d descriptors, %0d results, %0d events",
                               descs_expected - descs_checked, results_sent - results_checked,
                               events_sent - events_checked));
            if (remaining != 0 || desc_slot_full || data_slot_full)
                fail($sformatf("gatherer model stuck with %0d results open", remaining));
        end
    endtask

    integer k, first_stall;
    reg [8*32-1:0] test_name;

    initial begin
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "framer_sizes";

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (2) @(negedge clk);

        case (test_name)
            "framer_sizes": begin
                // 64 results leave in one fragment, 65 in two, 128 in two,
                // 4,096 in 64 with indices 0 to 63, and no results in a
                // final fragment of its own
                send_partition(0, 4'd0);
                send_partition(1, 4'd0);
                send_partition(63, 4'd0);
                send_partition(64, 4'd0);
                expect_fragments(1);
                send_partition(65, 4'd7);
                expect_fragments(2);
                send_partition(127, 4'd0);
                send_partition(128, 4'd0);
                expect_fragments(2);
                send_partition(129, 4'd0);
                expect_fragments(3);
                send_partition(64, 4'd7);
                expect_fragments(1);
                send_partition(4096, 4'd0);
                expect_fragments(64);
                send_partition(0, 4'd7);
                expect_fragments(1);
                send_partition(4095, 4'd0);
                expect_fragments(64);
            end

            "framer_random": begin
                event_percent = 20;
                for (k = 0; k < 40; k = k + 1) begin
                    valid_percent = 30 + random32(0) % 71;
                    take_percent = 10 + random32(0) % 91;
                    eager = (k % 3 == 0) ? 1 : 0;
                    send_partition((k % 4 == 0) ? random32(0) % 3 : random32(0) % 700, random32(0) % 9);
                end
            end

            "framer_events": begin
                // event reports crowding in between datagrams
                event_percent = 600;
                take_percent = 50;
                for (k = 0; k < 10; k = k + 1)
                    send_partition(random32(0) % 300, 4'd0);
                eager = 1;
                for (k = 0; k < 10; k = k + 1)
                    send_partition(random32(0) % 300, 4'd0);
            end

            "framer_overlap": begin
                // an eager gatherer takes a descriptor on the clock of the
                // last result before it, or with its own first result
                eager = 1;
                for (k = 0; k < 30; k = k + 1) begin
                    take_percent = (k < 10) ? 100 : 60 + random32(0) % 41;
                    send_partition((k % 3 == 0) ? 1 : ((k % 3 == 1) ? 65 + (k % 2) * 63 : random32(0) % 4), 4'd0);
                end
            end

            "framer_full": begin
                // with the gatherer stopped the queue takes exactly 512
                hold_gatherer = 1;
                fork
                    send_partition(1000, 4'd0);
                    begin
                        repeat (2000) @(negedge clk);
                        if (accepted != 512)
                            fail($sformatf("queue took %0d results, expected 512", accepted));
                        hold_gatherer = 0;
                    end
                join
            end

            "framer_descriptors_full": begin
                // with the gatherer stopped, events fill the descriptor queue
                // and its head register, 17 in all
                hold_gatherer = 1;
                event_percent = 1000;
                repeat (300) @(negedge clk);
                if (events_sent != 17)
                    fail($sformatf("descriptor queue took %0d events, expected 17", events_sent));
                event_percent = 0;
                hold_gatherer = 0;
            end

            "framer_rate": begin
                // one result a clock in, with the gatherer always ready
                count_stalls = 1;
                send_partition(4096, 4'd0);
                eager = 1;
                send_partition(2000, 4'd0);
                count_stalls = 0;
                if (stalls != 0)
                    fail($sformatf("%0d clocks with a result refused", stalls));
            end

            "framer_slots": begin
                // a gatherer with its own slots takes results ahead of their
                // descriptor, and finishes datagrams well after the take
                slotted = 1;
                event_percent = 20;
                for (k = 0; k < 40; k = k + 1) begin
                    valid_percent = 30 + random32(0) % 71;
                    take_percent = (k < 8) ? 100 : 10 + random32(0) % 91;
                    send_partition((k % 4 == 0) ? random32(0) % 3 : random32(0) % 400, random32(0) % 9);
                end
            end

            // The framer must stop the run on a count or sum wider than its
            // queue word, so these two never reach PASS.
            "framer_count_overflow": begin
                send_partition(20, 4'd0);
                overflow = 1;
                send_partition(3, 4'd0);
            end

            "framer_sum_overflow": begin
                send_partition(20, 4'd0);
                overflow = 2;
                send_partition(3, 4'd0);
            end

            default: fail({"unknown test ", test_name});
        endcase

        event_percent = 0;
        drain();
        repeat (10) @(negedge clk);
        if (desc_valid || data_valid)
            fail($sformatf("output left over, %0d results open", remaining));
        if (unsent_datagrams != 0)
            fail($sformatf("unsent_datagrams %0d at the end", unsent_datagrams));
        if (done_pulses != descs_checked + events_checked)
            fail($sformatf("%0d done pulses for %0d descriptors", done_pulses, descs_checked + events_checked));
        $display("%0s: %0d results, %0d descriptors, %0d events, at most %0d unsent, %0d stored, %0d stalls, %0d errors",
                 test_name, results_checked, descs_checked, events_checked, max_unsent, most_stored, stalls, errors);
        if (errors == 0)
            $display("PASS %0s", test_name);
        else
            $display("FAIL %0s", test_name);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL time-out");
        $finish;
    end

endmodule

`default_nettype wire
