// lane_ctrl against simple models of the former, merge tree and framer
`timescale 1ns / 1ps
`default_nettype none

module tb_lane_ctrl;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #6.667 clk = ~clk;

    // record FIFO
    reg  [71:0] fifo_mem [0:16383];
    integer     fifo_head = 0;
    integer     fifo_tail = 0;
    wire        fifo_valid = fifo_head != fifo_tail;
    wire [71:0] fifo_data = fifo_mem[fifo_head % 16384];
    wire        fifo_ready;

    reg         link_aligned = 1'b0;
    reg         clock_present = 1'b1;
    wire        train_request;
    reg  [1:0]  lane_control = 2'b01;

    wire        former_start;
    wire        former_start_bank;
    wire        former_abort;
    wire        former_valid;
    wire        former_ready;
    wire [63:0] former_data;
    wire        former_last;
    wire        former_empty;
    reg         part_done = 1'b0;
    reg  [12:0] part_records = 13'd0;
    reg  [6:0]  part_runs = 7'd0;

    wire        merge_start;
    wire        merge_bank;
    wire [12:0] merge_records;
    wire [6:0]  merge_runs;
    reg         merge_busy = 1'b0;
    reg         merge_ecc_error = 1'b0;
    wire [15:0] merge_seq;
    wire        merge_drop;
    wire [3:0]  merge_drop_status;
    reg         merge_reported = 1'b0;
    reg  [3:0]  merge_status = 4'd0;

    reg  [5:0]  unsent = 6'd0;
    reg         result_offered = 1'b0;
    reg         fragment_push = 1'b0;
    reg         result_taken = 1'b0;
    wire        datagram_taken;

    wire        event_valid;
    reg         event_ready = 1'b1;
    wire [63:0] event_desc;
    wire [1:0]  link_state;
    wire [5:0]  epoch;
    wire [7:0]  credits;
    wire        lane_active;

    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [5:0]  reg_addr = 6'd0;
    wire [31:0] reg_rdata;

    localparam LOST_LIMIT  = 16;
    localparam HELLO_LIMIT = 3750;

    lane_ctrl #(.LOST_LIMIT(LOST_LIMIT), .HELLO_LIMIT(HELLO_LIMIT)) dut (
        .clk(clk), .reset(reset),
        .fifo_valid(fifo_valid), .fifo_ready(fifo_ready), .fifo_data(fifo_data),
        .link_aligned(link_aligned), .clock_present(clock_present),
        .train_request(train_request), .lane_control(lane_control),
        .former_start(former_start), .former_start_bank(former_start_bank),
        .former_abort(former_abort), .former_valid(former_valid), .former_ready(former_ready),
        .former_data(former_data), .former_last(former_last), .former_empty(former_empty),
        .part_done(part_done), .part_records(part_records), .part_runs(part_runs),
        .merge_start(merge_start), .merge_bank(merge_bank), .merge_records(merge_records),
        .merge_runs(merge_runs), .merge_busy(merge_busy), .merge_ecc_error(merge_ecc_error),
        .merge_seq(merge_seq), .merge_drop(merge_drop), .merge_drop_status(merge_drop_status),
        .merge_reported(merge_reported), .merge_status(merge_status),
        .unsent_datagrams(unsent), .result_offered(result_offered),
        .result_taken(result_taken), .datagram_taken(datagram_taken),
        .ecc_corrected_reads(3'd0), .ecc_uncorrectable_reads(3'd0),
        .event_valid(event_valid), .event_ready(event_ready), .event_desc(event_desc),
        .link_state(link_state), .epoch(epoch), .credits(credits), .lane_active(lane_active),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_rdata(reg_rdata)
    );

    integer failures = 0;

    task automatic fail(input [8*96-1:0] message);
        begin
            $display("FAIL %0t: %0s", $time, message);
            failures = failures + 1;
        end
    endtask

    always @(posedge clk)
        if (fifo_valid && fifo_ready)
            fifo_head <= fifo_head + 1;

    task automatic push(input [71:0] entry);
        begin
            fifo_mem[fifo_tail % 16384] = entry;
            fifo_tail = fifo_tail + 1;
        end
    endtask

    // run former model: one flush at a time, a start during the flush waits
    localparam F_IDLE = 0, F_FILL = 1, F_FLUSH = 2;
    integer    f_state = F_IDLE;
    integer    f_state_seen = F_IDLE;
    reg        f_bank = 1'b0;
    reg        f_pending = 1'b0;
    reg        f_pending_bank = 1'b0;
    integer    f_records = 0;
    integer    f_flush = 0;
    integer    records_seen = 0;

    // the DUT sees the model through nonblocking copies, as it would see flops
    assign former_ready = f_state_seen == F_FILL && !former_start && !former_abort;

    always @(posedge clk) begin
        part_done <= 1'b0;
        if (reset) begin
            f_state   = F_IDLE;
            f_pending = 1'b0;
        end else begin
            // The former takes a start or abort a clock after the lane
            // decides it, and writes nothing in that clock.
            if (f_state == F_FILL && dut.bank_state[f_bank] != 2'd1 && !former_abort && !former_start)
                fail("former fills a bank that is not filling");
            if (former_valid && former_ready) begin
                if (!former_empty) begin
                    f_records = f_records + 1;
                    records_seen = records_seen + 1;
                end
                if (former_last) begin
                    f_state = F_FLUSH;
                    f_flush = 12;
                end
            end else if (former_start && (f_state == F_IDLE || f_state == F_FILL)) begin
                f_state   = F_FILL;
                f_bank    = former_start_bank;
                f_records = 0;
            end else if (former_start) begin
                f_pending      = 1'b1;
                f_pending_bank = former_start_bank;
            end else if (former_abort && f_state == F_FILL) begin
                f_state = F_IDLE;
            end else if (former_abort) begin
                f_pending = 1'b0;
            end else if (f_state == F_FLUSH) begin
                f_flush = f_flush - 1;
                if (f_flush == 0) begin
                    part_done    <= 1'b1;
                    part_records <= f_records[12:0];
                    part_runs    <= f_records[12:6] + (f_records[5:0] != 0);
                    if (f_pending) begin
                        f_state   = F_FILL;
                        f_bank    = f_pending_bank;
                        f_records = 0;
                        f_pending = 1'b0;
                    end else begin
                        f_state = F_IDLE;
                    end
                end
            end
        end
        f_state_seen <= f_state;
    end

    // The former's start and abort leave through registers and bank
    // releases reach the credits a clock late. These hold in every clock.
    always @(posedge clk)
        if (!reset) begin
            if (dut.open_partition && dut.bank_state[dut.free_bank] != 2'd0)
                fail("partition opened on a bank that is not free");
            if (dut.new_epoch && (dut.drop || dut.open_partition || dut.beat))
                fail("epoch started in a clock that drops, opens or closes a partition");
            if (former_valid && former_ready && (former_start || former_abort))
                fail("record taken in the clock of a start or abort");
            if (dut.open_partition && (former_start || former_abort))
                fail("partition opened while the former takes a start or abort");
        end

    // staged reports and time-out flags
    integer staged_clocks = 0;
    integer staged_pairs = 0;
    integer lost_full_clocks = 0;
    integer hello_full_clocks = 0;

    always @(posedge clk)
        if (!reset) begin
            if (dut.staged_valid && (dut.event_valid || dut.second_valid))
                fail("staged report meets an occupied report slot");
            if (dut.lost_full !== (dut.lost_clocks == LOST_LIMIT))
                fail("lost_full disagrees with lost_clocks");
            if (dut.hello_full !== (dut.hello_clocks == HELLO_LIMIT))
                fail("hello_full disagrees with hello_clocks");

            if (dut.staged_valid)
                staged_clocks = staged_clocks + 1;
            if (dut.staged_valid && dut.staged_first && dut.staged_second)
                staged_pairs = staged_pairs + 1;
            if (dut.lost_full)
                lost_full_clocks = lost_full_clocks + 1;
            if (dut.hello_full)
                hello_full_clocks = hello_full_clocks + 1;
        end

    // length of the last active period in clocks
    integer active_run = 0;
    integer last_active_run = 0;

    always @(posedge clk)
        if (lane_active) begin
            active_run = active_run + 1;
        end else if (active_run != 0) begin
            last_active_run = active_run;
            active_run = 0;
        end

    // The gatherer stalls the report slot at random while this is set.
    reg event_stalls = 1'b0;

    always @(posedge clk)
        event_ready <= !event_stalls || $urandom % 4 == 0;

    // The oversize check leans on every earlier block of a partition holding
    // 64 records. Wherever a later block of the partition in progress is
    // checked, it must agree with the sum it stands for.
    integer oversize_checks = 0;

    always @(posedge clk)
        if (!reset && dut.take && dut.is_header && !dut.is_hello && !dut.first &&
            dut.part == 2'd1 && dut.seq == dut.part_seq) begin
            oversize_checks = oversize_checks + 1;
            if (dut.oversize !== ({1'b0, dut.part_total} + {7'd0, dut.count} > 14'd4096))
                fail("oversize check disagrees with the partition total");
            if (dut.part_total[5:0] != 6'd0)
                fail("a later block follows a block of fewer than 64 records");
        end

    // merge tree, fold and framer model: busy for the records plus priming,
    // then the final descriptor a few clocks later
    reg        m_busy = 1'b0;
    integer    m_left = 0;
    integer    m_report = 0;
    reg        m_bank = 1'b0;
    reg        hold_report = 1'b0;
    reg        release_report = 1'b0;
    integer    results_reported = 0;
    reg [15:0] reported_seq [0:255];

    // With fragments on, the fold offers results at random while the tree
    // is busy, and some of them close a 90-result fragment.
    // In lockstep a fragment closes in every busy clock and the gatherer
    // finishes whatever was pushed, so the unsent count stays where it is.
    reg        fragments = 1'b0;
    reg        lockstep = 1'b0;
    integer    fragments_pushed = 0;

    always @(posedge clk) begin
        merge_reported <= 1'b0;
        fragment_push  <= 1'b0;
        result_offered <= 1'b0;
        if (lockstep && m_busy && !reset) begin
            result_offered <= 1'b1;
            fragment_push  <= 1'b1;
            fragments_pushed = fragments_pushed + 1;
        end else if (fragments && m_busy && !reset && $urandom % 3 == 0) begin
            result_offered <= 1'b1;
            if ($urandom % 30 == 0) begin
                fragment_push <= 1'b1;
                fragments_pushed = fragments_pushed + 1;
            end
        end
        if (reset) begin
            m_busy = 1'b0;
            m_left     = 0;
            m_report   = 0;
        end else begin
            if (merge_start) begin
                if (m_busy)
                    fail("merge start while the tree is busy");
                m_busy = 1'b1;
                m_bank     = merge_bank;
                m_left     = merge_records + 30;
            end else if (m_busy) begin
                if (dut.bank_state[m_bank] != 2'd3)
                    fail("merge reads a bank that is not merging");
                m_left = m_left - 1;
                if (m_left == 0) begin
                    m_busy = 1'b0;
                    m_report   = 4;
                end
            end else if (m_report > 1) begin
                m_report = m_report - 1;
            end else if (m_report == 1 && (!hold_report || release_report)) begin
                m_report = 0;
                merge_reported <= 1'b1;
                result_offered <= 1'b1;
                merge_status   <= merge_ecc_error ? 4'd7 : 4'd0;
                reported_seq[results_reported % 256] = merge_seq;
                results_reported = results_reported + 1;
            end
        end
        merge_busy <= m_busy;
    end

    // Descriptor queue and gatherer. The gatherer finishes a datagram at
    // most once in 20 clocks. Its result_sent pulses come one a clock for up
    // to three results, the last beside datagram_done, and the framer model
    // counts a done pulse at the edge that ends its clock.
    integer events = 0;
    reg [63:0] event_log [0:255];
    integer gather_wait = 0;
    reg     gather_hold = 1'b0;
    reg     serving = 1'b0;
    integer serve_left = 0;
    reg     done_pulse = 1'b0;
    integer result_pulses = 0;
    integer datagram_pulses = 0;

    wire [5:0] pushes_now = {5'd0, event_valid && event_ready} + {5'd0, merge_reported} +
                            {5'd0, fragment_push};

    // In lockstep the gatherer finishes a datagram in every clock that
    // pushes one, faster than the real gatherer could, so that the unsent
    // count stays put while fragments close.
    wire lockstep_done = lockstep && unsent != 6'd0 && !done_pulse && pushes_now != 6'd0;

    assign datagram_taken = done_pulse || lockstep_done;

    always @(posedge clk) begin
        done_pulse   <= 1'b0;
        result_taken <= 1'b0;
        if (reset) begin
            unsent <= 6'd0;
            gather_wait = 0;
            serving = 1'b0;
            result_pulses = 0;
            datagram_pulses = 0;
        end else begin
            if (result_taken)
                result_pulses = result_pulses + 1;
            if (datagram_taken)
                datagram_pulses = datagram_pulses + 1;
            if (event_valid && event_ready) begin
                event_log[events % 256] = event_desc;
                events = events + 1;
            end
            gather_wait = gather_wait + 1;
            if (!serving && !lockstep && unsent > {5'd0, done_pulse} && gather_wait >= 20 && !gather_hold) begin
                serving = 1'b1;
                serve_left = $urandom % 4;
            end
            if (serving) begin
                if (serve_left != 0) begin
                    result_taken <= 1'b1;
                    serve_left = serve_left - 1;
                end
                if (serve_left == 0) begin
                    done_pulse <= 1'b1;
                    serving = 1'b0;
                    gather_wait = 0;
                end
            end
            unsent <= unsent + pushes_now - {5'd0, datagram_taken};
        end
    end

    // RESULTS and DATAGRAMS against the pulses given since the last reset
    // or clear, once the gatherer is quiet
    task automatic check_gatherer_counters();
        reg [31:0] value;
        integer n;
        begin
            n = 0;
            while ((unsent != 0 || serving || done_pulse || result_taken) && n < 50000) begin
                @(negedge clk);
                n = n + 1;
            end
            clocks(4);
            read_register(6'h10, value);
            expect_value("RESULTS", value, result_pulses);
            read_register(6'h11, value);
            expect_value("DATAGRAMS", value, datagram_pulses);
        end
    endtask

    // The credit rule: a credit rises only while at most one datagram is
    // unsent, counting the descriptors pushed in the clock of the grant.
    reg       over_before = 1'b0;
    reg [5:0] unsent_before_grant = 6'd0;
    reg       epoch_before_clock = 1'b0;
    reg [7:0] credits_before = 8'd0;
    integer   grants_checked = 0;
    integer   grants_with_one = 0;

    always @(negedge clk) begin
        if (!reset && credits != credits_before && !epoch_before_clock) begin
            grants_checked = grants_checked + 1;
            if (over_before)
                fail("credit granted with more than one datagram unsent");
        end
        if (!reset && credits != credits_before && !epoch_before_clock && !over_before &&
            unsent_before_grant == 6'd1)
            grants_with_one = grants_with_one + 1;
        over_before = unsent + (event_valid && event_ready) + merge_reported + fragment_push > 1;
        unsent_before_grant = unsent;
        epoch_before_clock = dut.new_epoch;
        credits_before = credits;
    end

    // link model: the request restarts the link, which drops aligned
    reg request_last = 1'b0;
    always @(posedge clk) begin
        request_last <= train_request;
        if (train_request && !request_last)
            link_aligned <= #40 1'b0;
    end

    // sender side helpers
    function automatic [71:0] header(input [15:0] seq, input hello, input first, input last,
                                     input [5:0] index, input [6:0] count);
        header = {4'd1, 4'd0, 32'd0, seq, hello, first, last, index, count};
    endfunction

    task automatic block(input [15:0] seq, input first, input last, input [5:0] index, input [6:0] count);
        integer i;
        begin
            push(header(seq, 1'b0, first, last, index, count));
            for (i = 0; i < count; i = i + 1)
                push({4'd0, 4'd0, $random, $random});
        end
    endtask

    task automatic send_event(input [3:0] code);
        push({4'd2, 4'd0, 60'd0, code});
    endtask

    task automatic hello(input [15:0] next, input restart);
        push(header(next, 1'b1, restart, 1'b0, 6'd0, 7'd0));
    endtask

    task automatic clocks(input integer n);
        repeat (n) @(posedge clk) #1;
    endtask

    // training: wait for the request to fall, then a new session
    task automatic align();
        integer n;
        begin
            n = 0;
            while (train_request && n < 200) begin
                @(posedge clk) #1;
                n = n + 1;
            end
            if (train_request)
                fail("training request never released");
            send_event(4'd3);
            clocks(3);
            link_aligned <= 1'b1;
            n = 0;
            while (!lane_active && n < 200) begin
                @(posedge clk) #1;
                n = n + 1;
            end
            if (!lane_active)
                fail("lane did not become active after alignment");
        end
    endtask

    task automatic wait_credits(input [7:0] wanted);
        integer n;
        begin
            n = 0;
            while (credits < wanted && n < 20000) begin
                @(posedge clk) #1;
                n = n + 1;
            end
            if (credits < wanted) begin
                $display("  credits %0d, wanted %0d", credits, wanted);
                fail("credit never granted");
            end
        end
    endtask

    // a partition of n records as the sender sends it, k counted from the hello
    task automatic partition(input [15:0] seq, input integer k, input integer n);
        integer blocks, i, count;
        begin
            blocks = (n + 63) / 64;
            if (blocks == 0)
                blocks = 1;
            wait_credits(k + 1);
            for (i = 0; i < blocks; i = i + 1) begin
                count = (i == blocks - 1) ? n - 64 * (blocks - 1) : 64;
                if (i == blocks - 1)
                    wait_credits(k + 2);
                block(seq, i == 0, i == blocks - 1, i[5:0], count[6:0]);
            end
        end
    endtask

    task automatic drain();
        integer n;
        begin
            n = 0;
            while ((fifo_head != fifo_tail || dut.entry_valid || dut.spare_valid || former_start || former_abort ||
                    merge_busy || m_report != 0 || f_state != F_IDLE || part_done ||
                    event_valid || dut.second_valid || dut.staged_valid || dut.full_waiting || dut.merge_start ||
                    dut.merge_running || dut.empty_due || dut.released != 2'd0) && n < 50000) begin
                @(negedge clk);
                n = n + 1;
            end
            clocks(40);
        end
    endtask

    task automatic wait_gatherer();
        integer n;
        begin
            n = 0;
            while ((merge_busy || m_report != 0 || unsent != 0) && n < 50000) begin
                @(negedge clk);
                n = n + 1;
            end
        end
    endtask

    // register access, data one clock after the request
    task automatic read_register(input [5:0] address, output [31:0] value);
        begin
            @(negedge clk);
            reg_req  = 1'b1;
            reg_we   = 1'b0;
            reg_addr = address;
            @(negedge clk);
            reg_req = 1'b0;
            value = reg_rdata;
        end
    endtask

    task automatic write_register(input [5:0] address);
        begin
            @(negedge clk);
            reg_req  = 1'b1;
            reg_we   = 1'b1;
            reg_addr = address;
            @(negedge clk);
            reg_req = 1'b0;
            reg_we  = 1'b0;
        end
    endtask

    // report checks against the event log
    integer checked = 0;

    task automatic expect_event(input [3:0] kind, input [3:0] reason, input [15:0] low, input [15:0] high);
        reg [63:0] d;
        begin
            if (checked >= events) begin
                $display("  missing report type %0d reason %0d %0d..%0d", kind, reason, low, high);
                fail("report missing");
            end else begin
                d = event_log[checked % 256];
                if (d[63:60] != kind || d[51:48] != reason || d[47:32] != low || d[31:16] != high) begin
                    $display("  got type %0d reason %0d %0d..%0d, wanted type %0d reason %0d %0d..%0d",
                             d[63:60], d[51:48], d[47:32], d[31:16], kind, reason, low, high);
                    fail("wrong report");
                end
                checked = checked + 1;
            end
        end
    endtask

    task automatic expect_no_more_events();
        begin
            if (events != checked) begin
                $display("  %0d unexpected reports, first type %0d reason %0d %0d..%0d", events - checked,
                         event_log[checked % 256][63:60], event_log[checked % 256][51:48],
                         event_log[checked % 256][47:32], event_log[checked % 256][31:16]);
                fail("unexpected report");
                checked = events;
            end
        end
    endtask

    task automatic expect_value(input [8*64-1:0] what, input [31:0] got, input [31:0] wanted);
        begin
            if (got !== wanted) begin
                $display("  %0s: %0d, wanted %0d", what, got, wanted);
                fail("value mismatch");
            end
        end
    endtask

    task automatic core_reset();
        begin
            @(negedge clk);
            reset = 1'b1;
            fifo_head = fifo_tail;
            clocks(4);
            @(negedge clk);
            reset = 1'b0;
            clocks(1);
        end
    endtask

    // Every number of an epoch gets a result or a report. We check that the
    // bank table ends free and that no credit is lost.
    task automatic expect_idle(input [7:0] wanted_credits);
        begin
            drain();
            if (dut.bank_state[0] != 2'd0 || dut.bank_state[1] != 2'd0)
                fail("banks not free at the end");
            expect_value("credits", credits, wanted_credits);
        end
    endtask

    // force training and start an epoch whose hello carries the given number
    task automatic fresh_epoch(input [15:0] next);
        begin
            lane_control[1] = 1'b1;
            clocks(1);
            lane_control[1] = 1'b0;
            clocks(10);
            align();
            hello(next, 1'b0);
            clocks(5);
            expect_value("credits at a fresh epoch", credits, 2);
        end
    endtask

    // A partition dropped at its first header returns its credit like a
    // released bank. Counted from the FIFO that takes three clocks (entry
    // register, pending count, grant), and a skipped number released beside
    // it is granted a clock later. We allow twice that.
    localparam REFUND_CLOCKS = 8;
    integer    refund_clocks = 0;

    task automatic expect_refund(input [7:0] wanted);
        integer n;
        begin
            n = 0;
            while (credits != wanted && n < REFUND_CLOCKS) begin
                @(posedge clk) #1;
                n = n + 1;
            end
            if (credits != wanted) begin
                $display("  credits %0d after %0d clocks, wanted %0d", credits, n, wanted);
                fail("credit of a dropped first block not returned");
            end
            if (n > refund_clocks)
                refund_clocks = n;
        end
    endtask

    // former starts, so a dropped first block is seen to open nothing
    integer starts_seen = 0;

    always @(posedge clk)
        if (former_start)
            starts_seen = starts_seen + 1;

    reg [31:0] value;
    reg [31:0] drops_before;
    integer    records_before;
    integer    starts_before;
    reg [5:0]  epoch_before;
    integer    results_before;
    integer    i;
    reg [8*32-1:0] test;
    integer    restart_sum;
    integer    restart_reads;
    reg        restarts_done;

    initial begin
        if (!$value$plusargs("TEST=%s", test))
            test = "all";

        // reset and the lane-restarted record
        clocks(4);
        @(negedge clk);
        reset = 1'b0;
        clocks(2);
        expect_event(4'd4, 4'd0, 16'd0, 16'd0);
        expect_value("state after reset", link_state, 0);
        expect_value("training request after reset", train_request, 1);

        // basic: four partitions of 10, 69, 0 and 64 records
        align();
        expect_value("credits at the first epoch", credits, 2);
        read_register(6'h02, value);
        expect_value("expected number before the hello", value[16], 0);
        hello(16'd100, 1'b0);
        partition(16'd100, 0, 10);
        partition(16'd101, 1, 69);
        partition(16'd102, 2, 0);
        partition(16'd103, 3, 64);
        expect_idle(8'd6);
        expect_no_more_events();
        expect_value("results reported", results_reported, 4);
        for (i = 0; i < 4; i = i + 1)
            expect_value("result number", reported_seq[i], 100 + i);
        read_register(6'h08, value);
        expect_value("RECORDS", value, 143);
        read_register(6'h09, value);
        expect_value("PARTITIONS", value, 4);
        read_register(6'h02, value);
        expect_value("EXPECTED_SEQ", value, 32'h1_0068);

        // RESULTS and DATAGRAMS count the gatherer's pulses, and a write
        // clears them
        check_gatherer_counters();
        if (datagram_pulses < 5)
            fail("fewer datagrams finished than pushed");
        write_register(6'h10);
        write_register(6'h11);
        result_pulses = 0;
        datagram_pulses = 0;
        read_register(6'h10, value);
        expect_value("RESULTS after clear", value, 0);
        read_register(6'h11, value);
        expect_value("DATAGRAMS after clear", value, 0);

        // counter cleared by a write, and a write with an increment leaves zero
        write_register(6'h08);
        read_register(6'h08, value);
        expect_value("RECORDS after clear", value, 0);
        block(16'd104, 1'b1, 1'b1, 6'd0, 7'd3);
        while (!(former_valid && former_ready))
            @(posedge clk) #1;
        reg_req  = 1'b1;
        reg_we   = 1'b1;
        reg_addr = 6'h08;
        @(posedge clk) #1;
        reg_req = 1'b0;
        reg_we = 1'b0;
        expect_idle(8'd7);
        read_register(6'h08, value);
        // the write lands on the first of the three records
        expect_value("RECORDS after clear with increments", value, 2);

        // bad CRC in the middle block drops that partition alone
        partition(16'd105, 5, 20);
        wait_credits(7);
        block(16'd106, 1'b1, 1'b0, 6'd0, 7'd64);
        send_event(4'd1);
        block(16'd106, 1'b0, 1'b1, 6'd2, 7'd5);
        partition(16'd107, 7, 1);
        expect_idle(8'd10);
        expect_event(4'd2, 4'd1, 16'd106, 16'd106);
        expect_no_more_events();
        read_register(6'h0B, value);
        expect_value("CRC_ERRORS", value, 1);

        // a bad block with no partition in progress forces training, and the
        // hello settles the number as a range
        send_event(4'd1);
        clocks(10);
        expect_value("state after an unplaced bad block", link_state, 0);
        align();
        hello(16'd109, 1'b0);
        partition(16'd109, 0, 3);
        expect_idle(8'd3);
        expect_event(4'd2, 4'd8, 16'd108, 16'd108);
        expect_no_more_events();

        // a second bad block while the partition is already dropped forces
        // training too, because it may hold the next partition's only block
        wait_credits(3);
        block(16'd110, 1'b1, 1'b0, 6'd0, 7'd64);
        send_event(4'd1);
        send_event(4'd1);
        clocks(200);
        expect_value("state after a bad block while skipping", link_state, 0);
        expect_event(4'd2, 4'd1, 16'd110, 16'd110);
        align();
        hello(16'd112, 1'b0);
        partition(16'd112, 0, 5);
        expect_idle(8'd3);
        expect_event(4'd2, 4'd8, 16'd111, 16'd111);
        expect_no_more_events();

        // the sender restarts: a restart record, numbers from the new value
        lane_control[1] = 1'b1;
        clocks(1);
        lane_control[1] = 1'b0;
        clocks(10);
        align();
        hello(16'd500, 1'b1);
        partition(16'd500, 0, 8);
        expect_idle(8'd3);
        expect_event(4'd3, 4'd0, 16'd112, 16'd500);
        expect_no_more_events();

        // A partition without its credit ends the epoch. With three credits,
        // 502 (k = 2) needs four before its only block.
        results_before = results_reported;
        block(16'd501, 1'b1, 1'b0, 6'd0, 7'd64);
        block(16'd501, 1'b0, 1'b1, 6'd1, 7'd1);
        clocks(5);
        block(16'd502, 1'b1, 1'b1, 6'd0, 7'd1);
        block(16'd503, 1'b1, 1'b1, 6'd0, 7'd1);
        drain();
        expect_value("state after a partition without credit", link_state, 0);
        expect_event(4'd2, 4'd6, 16'd502, 16'd502);
        align();
        hello(16'd504, 1'b0);
        expect_idle(8'd2);
        expect_event(4'd2, 4'd8, 16'd503, 16'd503);
        expect_value("results reported", results_reported, results_before + 1);
        expect_no_more_events();

        // clock lost in the middle of a partition
        wait_credits(1);
        block(16'd504, 1'b1, 1'b0, 6'd0, 7'd64);
        clocks(100);
        clock_present = 1'b0;
        link_aligned = 1'b0;

        // The lane registers clock_present before any use, so the request
        // rises on the second clock of the loss.
        clocks(1);
        expect_value("request one clock into the loss", train_request, 0);
        clocks(1);
        expect_value("request two clocks into the loss", train_request, 1);
        clocks(18);
        expect_value("state without a clock", link_state, 0);
        expect_event(4'd2, 4'd5, 16'd504, 16'd504);
        clock_present = 1'b1;

        // second stop once the request has fallen and the link is aligning
        i = 0;
        while (train_request && i < 200) begin
            @(posedge clk) #1;
            i = i + 1;
        end
        expect_value("request after the clock returned", train_request, 0);
        expect_value("clocks from the return to the request's fall", i, 17);
        clock_present = 1'b0;
        clocks(20);
        expect_value("request during a second stop", train_request, 1);
        clock_present = 1'b1;
        clocks(5);
        expect_value("request just after a second stop", train_request, 1);
        align();
        hello(16'd505, 1'b0);
        expect_idle(8'd2);
        read_register(6'h12, value);
        expect_value("CLOCK_LOSSES", value, 2);
        expect_no_more_events();

        // an alignment the lane did not ask for ends the epoch
        wait_credits(1);
        block(16'd505, 1'b1, 1'b0, 6'd0, 7'd64);
        send_event(4'd3);
        clocks(200);
        expect_value("state after an unasked alignment", link_state, 0);
        expect_event(4'd2, 4'd4, 16'd505, 16'd505);
        align();
        hello(16'd506, 1'b0);
        expect_idle(8'd2);
        expect_no_more_events();

        // A new epoch on the clock that queues a final datagram counts that
        // bank as free and drops nothing.
        hold_report = 1'b1;
        partition(16'd506, 0, 4);
        while (m_report != 1)
            @(posedge clk) #1;
        lane_control[1] = 1'b1;
        clocks(1);
        lane_control[1] = 1'b0;
        while (lane_active)
            @(posedge clk) #1;
        while (train_request)
            @(posedge clk) #1;
        // the lane reads the event a clock after the FIFO shows it
        @(negedge clk);
        release_report = 1'b1;
        send_event(4'd3);
        link_aligned <= 1'b1;
        @(posedge clk) #1;
        release_report = 1'b0;
        hold_report = 1'b0;
        @(negedge clk);
        if (!(merge_reported && dut.new_epoch))
            fail("final datagram and new epoch not on one clock");
        clocks(2);
        expect_value("credits at an epoch with a final datagram", credits, 2);
        hello(16'd507, 1'b0);
        expect_idle(8'd2);
        expect_no_more_events();

        // more than 4,096 records
        wait_credits(1);
        for (i = 0; i < 64; i = i + 1)
            block(16'd507, i == 0, 1'b0, i[5:0], 7'd64);
        block(16'd507, 1'b0, 1'b1, 6'd0, 7'd1);
        expect_idle(8'd3);
        expect_event(4'd2, 4'd3, 16'd507, 16'd507);
        expect_no_more_events();

        // 4,096 records with an empty final block is legal. Meanwhile RECORDS
        // is read and restarted at 0x28 every few clocks, and the answers must
        // add up to every record taken.
        results_before = results_reported;
        read_register(6'h28, value);
        restart_sum = 0;
        restart_reads = 0;
        restarts_done = 1'b0;
        fork
            begin
                partition(16'd508, 1, 4096);
                expect_idle(8'd4);
                restarts_done = 1'b1;
            end
            begin
                while (!restarts_done) begin
                    read_register(6'h28, value);
                    restart_sum = restart_sum + value;
                    restart_reads = restart_reads + 1;
                    clocks(1 + restart_reads % 4);
                end
            end
        join
        read_register(6'h28, value);
        restart_sum = restart_sum + value;
        expect_value("RECORDS summed over restarting reads", restart_sum, 4096);
        read_register(6'h08, value);
        expect_value("RECORDS after the last restarting read", value, 0);
        block(16'd509, 1'b1, 1'b0, 6'd0, 7'd64);
        for (i = 1; i < 64; i = i + 1)
            block(16'd509, 1'b0, 1'b0, i[5:0], 7'd64);
        wait_credits(4);
        block(16'd509, 1'b0, 1'b1, 6'd0, 7'd0);
        expect_idle(8'd5);
        expect_value("results reported", results_reported, results_before + 2);
        expect_no_more_events();

        // core reset: the epoch carries on and the first hello reports nothing.
        // The clock monitor resets with the core and shows the clock again
        // some edges later, which is not a lost clock.
        epoch_before = epoch;
        clock_present = 1'b0;
        core_reset();
        clocks(20);
        clock_present = 1'b1;
        expect_event(4'd4, 4'd0, 16'd0, 16'd0);
        align();
        expect_value("epoch after a core reset", epoch, epoch_before + 6'd1);
        hello(16'd900, 1'b0);
        partition(16'd900, 0, 2);
        expect_idle(8'd3);
        read_register(6'h02, value);
        expect_value("EXPECTED_SEQ after the first hello", value, 32'h1_0385);
        read_register(6'h12, value);
        expect_value("CLOCK_LOSSES after a core reset", value, 0);
        expect_no_more_events();
        check_gatherer_counters();

        // With two datagrams unsent the freed bank's credit waits
        gather_hold = 1'b1;
        wait_credits(2);
        block(16'd901, 1'b1, 1'b0, 6'd0, 7'd64);
        send_event(4'd1);
        block(16'd901, 1'b0, 1'b1, 6'd1, 7'd1);
        partition(16'd902, 2, 2);
        drain();
        expect_value("unsent datagrams while the gatherer waits", unsent, 2);
        expect_value("credits while two datagrams are unsent", credits, 4);
        gather_hold = 1'b0;
        expect_idle(8'd5);
        expect_event(4'd2, 4'd1, 16'd901, 16'd901);
        expect_no_more_events();

        // LANE_STATUS
        read_register(6'h01, value);
        expect_value("LANE_STATUS", value,
                     {10'd0, 1'b1, 1'b1, 4'd0, 8'd5, epoch, 2'd1});

        // Fragments close while the tree merges, and a waiting credit meets
        // them once the gatherer runs again.
        fragments = 1'b1;
        partition(16'd903, 3, 300);
        partition(16'd904, 4, 1000);
        partition(16'd905, 5, 64);
        partition(16'd906, 6, 2000);
        wait_gatherer();
        expect_idle(8'd9);
        gather_hold = 1'b1;
        partition(16'd907, 7, 500);
        fork
            partition(16'd908, 8, 700);
            begin
                clocks(3000);
                gather_hold = 1'b0;
            end
        join
        wait_gatherer();
        expect_idle(8'd11);
        fragments = 1'b0;
        expect_no_more_events();
        check_gatherer_counters();

        // A bank is dropped while another merge pushes a fragment every
        // clock with one datagram unsent. Its credit waits for the merge.
        gather_hold = 1'b1;
        partition(16'd909, 9, 5);
        wait_credits(12);
        expect_value("unsent datagrams before the lockstep merge", unsent, 1);
        lockstep = 1'b1;
        partition(16'd910, 10, 3000);
        i = 0;
        while (!merge_busy && i < 20000) begin
            @(posedge clk) #1;
            i = i + 1;
        end
        clocks(20);
        block(16'd911, 1'b1, 1'b0, 6'd0, 7'd64);
        send_event(4'd1);
        while (merge_busy)
            @(posedge clk) #1;
        expect_value("credits while fragments close every clock", credits, 12);
        clocks(20);
        lockstep = 1'b0;
        gather_hold = 1'b0;
        wait_gatherer();
        expect_idle(8'd14);
        expect_event(4'd2, 4'd1, 16'd911, 16'd911);
        expect_no_more_events();
        check_gatherer_counters();
        if (fragments_pushed == 0)
            fail("no fragment descriptor was pushed");
        if (grants_with_one == 0)
            fail("no credit was granted with one datagram unsent");

        // aligned low one clock short of the limit, then for the limit
        @(negedge clk);
        link_aligned = 1'b0;
        repeat (LOST_LIMIT - 1)
            @(negedge clk);
        link_aligned = 1'b1;
        clocks(40);
        expect_value("state after aligned low one clock short", link_state, 1);
        expect_value("request after aligned low one clock short", train_request, 0);
        @(negedge clk);
        link_aligned = 1'b0;
        i = 0;
        while (lane_active && i < 100) begin
            @(posedge clk) #1;
            i = i + 1;
        end
        // the lane leaves active in the clock after the last low sample
        expect_value("clocks from aligned low to training", i, LOST_LIMIT + 1);
        expect_value("request after the lost-link time-out", train_request, 1);

        // a hello just in time, then none at all
        align();
        clocks(HELLO_LIMIT - 20);
        hello(16'd912, 1'b0);
        clocks(100);
        expect_value("state after a late hello", link_state, 1);
        lane_control[1] = 1'b1;
        clocks(1);
        lane_control[1] = 1'b0;
        clocks(10);
        align();
        i = 0;
        while (lane_active && i < HELLO_LIMIT + 100) begin
            @(posedge clk) #1;
            i = i + 1;
        end
        clocks(1);
        expect_value("clocks active without a hello", last_active_run, HELLO_LIMIT + 1);
        expect_value("request after the hello time-out", train_request, 1);
        expect_no_more_events();

        // Reports of neighbouring entries, and two reports of one header,
        // while the gatherer stalls the slot.
        event_stalls = 1'b1;
        align();
        hello(16'd915, 1'b0);
        block(16'd916, 1'b1, 1'b0, 6'd0, 7'd64);
        wait_credits(3);
        block(16'd916, 1'b0, 1'b1, 6'd1, 7'd5);
        expect_idle(8'd4);
        expect_event(4'd2, 4'd8, 16'd912, 16'd914);
        expect_event(4'd2, 4'd8, 16'd915, 16'd915);
        expect_value("result number", reported_seq[(results_reported - 1) % 256], 916);

        block(16'd918, 1'b1, 1'b1, 6'd0, 7'd1);
        drain();
        expect_value("state after a final block without credit", link_state, 0);
        expect_event(4'd2, 4'd8, 16'd917, 16'd917);
        expect_event(4'd2, 4'd6, 16'd918, 16'd918);
        align();
        hello(16'd919, 1'b0);
        expect_idle(8'd2);
        event_stalls = 1'b0;
        expect_no_more_events();

        // A first block that is not the last and holds fewer than 64 records
        // is dropped before it takes a bank. Its number is reported alone
        // and its credit comes back, so the count runs two ahead of the
        // partitions started, as before the block.
        partition(16'd919, 0, 10);
        expect_idle(8'd3);
        read_register(6'h0A, drops_before);
        records_before = records_seen;
        starts_before = starts_seen;
        block(16'd920, 1'b1, 1'b0, 6'd0, 7'd5);
        expect_refund(8'd4);
        block(16'd920, 1'b0, 1'b1, 6'd1, 7'd3);
        expect_idle(8'd4);
        expect_value("state after a short first block", link_state, 1);
        expect_event(4'd2, 4'd2, 16'd920, 16'd920);
        expect_no_more_events();
        expect_value("records taken from a short first block", records_seen, records_before);
        expect_value("former starts for a short first block", starts_seen, starts_before);
        read_register(6'h0A, value);
        expect_value("DROPS for a short first block", value - drops_before, 1);

        results_before = results_reported;
        partition(16'd921, 2, 70);
        expect_idle(8'd5);
        expect_value("results after a short first block", results_reported, results_before + 1);
        expect_value("result number", reported_seq[(results_reported - 1) % 256], 921);
        expect_no_more_events();

        // The same header one number ahead. The skipped number and the
        // dropped block each return a credit.
        fresh_epoch(16'd922);
        read_register(6'h0A, drops_before);
        records_before = records_seen;
        starts_before = starts_seen;
        block(16'd923, 1'b1, 1'b0, 6'd0, 7'd63);
        expect_refund(8'd4);
        block(16'd923, 1'b0, 1'b0, 6'd1, 7'd64);
        block(16'd923, 1'b0, 1'b1, 6'd2, 7'd20);
        expect_idle(8'd4);
        expect_value("state after a short first block ahead", link_state, 1);
        expect_event(4'd2, 4'd8, 16'd922, 16'd922);
        expect_event(4'd2, 4'd2, 16'd923, 16'd923);
        expect_no_more_events();
        expect_value("records taken from a short first block ahead", records_seen, records_before);
        expect_value("former starts for a short first block ahead", starts_seen, starts_before);
        read_register(6'h0A, value);
        expect_value("DROPS for a short first block ahead", value - drops_before, 2);

        results_before = results_reported;
        partition(16'd924, 2, 64);
        expect_idle(8'd5);
        expect_value("results after a short first block ahead", results_reported, results_before + 1);
        expect_value("result number", reported_seq[(results_reported - 1) % 256], 924);
        expect_no_more_events();

        // An empty first block with one datagram already unsent. Its report
        // makes two, so the credit waits for the gatherer like any other.
        fresh_epoch(16'd925);
        wait_gatherer();
        gather_hold = 1'b1;
        partition(16'd925, 0, 10);
        expect_idle(8'd3);
        block(16'd926, 1'b1, 1'b0, 6'd0, 7'd0);
        block(16'd926, 1'b0, 1'b1, 6'd1, 7'd0);
        drain();
        expect_value("unsent datagrams behind a short first block", unsent, 2);
        expect_value("credits while its report is unsent", credits, 3);
        gather_hold = 1'b0;
        wait_gatherer();
        expect_idle(8'd4);
        expect_event(4'd2, 4'd2, 16'd926, 16'd926);
        expect_no_more_events();

        partition(16'd927, 2, 100);
        expect_idle(8'd5);
        expect_value("result number", reported_seq[(results_reported - 1) % 256], 927);
        expect_no_more_events();

        // A first block while a partition is filling means that the earlier
        // one lost its last block. It is dropped with reason 2, and the new
        // one is checked against the count before that drop's credit.
        fresh_epoch(16'd928);
        write_register(6'h08);
        results_before = results_reported;
        partition(16'd928, 0, 60);
        expect_idle(8'd3);
        block(16'd929, 1'b1, 1'b0, 6'd0, 7'd64);
        block(16'd929, 1'b0, 1'b0, 6'd1, 7'd64);
        clocks(1500);
        expect_value("credits before the next first block", credits, 3);
        block(16'd930, 1'b1, 1'b0, 6'd0, 7'd64);
        wait_credits(4);
        block(16'd930, 1'b0, 1'b1, 6'd1, 7'd36);
        partition(16'd931, 3, 30);
        expect_idle(8'd6);
        expect_value("state after a partition without its last block", link_state, 1);
        expect_event(4'd2, 4'd2, 16'd929, 16'd929);
        expect_no_more_events();
        expect_value("results after a partition without its last block", results_reported, results_before + 3);
        expect_value("result number", reported_seq[(results_reported - 2) % 256], 930);
        expect_value("result number", reported_seq[(results_reported - 1) % 256], 931);
        read_register(6'h08, value);
        expect_value("RECORDS after a partition without its last block", value, 318);

        // The same with the next first block sent one credit short while a
        // full partition merges. It is dropped for its credit, and the lane
        // trains.
        fresh_epoch(16'd932);
        partition(16'd932, 0, 4096);
        block(16'd933, 1'b1, 1'b0, 6'd0, 7'd64);
        clocks(20);
        expect_value("credits while the full partition merges", credits, 2);
        block(16'd934, 1'b1, 1'b0, 6'd0, 7'd64);
        drain();
        expect_value("state after a first block one credit short", link_state, 0);
        expect_event(4'd2, 4'd2, 16'd933, 16'd933);
        expect_event(4'd2, 4'd6, 16'd934, 16'd934);
        align();
        hello(16'd935, 1'b0);
        expect_idle(8'd2);
        expect_value("result number", reported_seq[(results_reported - 1) % 256], 932);
        expect_no_more_events();

        // A first block that also skips a number reports three times: the
        // partition cut short, the skipped number and the block itself,
        // which can never have its credit here, so the lane trains.
        event_stalls = 1'b1;
        partition(16'd935, 0, 10);
        expect_idle(8'd3);
        block(16'd936, 1'b1, 1'b0, 6'd0, 7'd64);
        clocks(20);
        block(16'd938, 1'b1, 1'b1, 6'd0, 7'd8);
        drain();
        expect_value("state after three reports of one header", link_state, 0);
        expect_event(4'd2, 4'd2, 16'd936, 16'd936);
        expect_event(4'd2, 4'd8, 16'd937, 16'd937);
        expect_event(4'd2, 4'd6, 16'd938, 16'd938);
        event_stalls = 1'b0;
        align();
        hello(16'd939, 1'b0);
        expect_idle(8'd2);
        expect_no_more_events();

        check_gatherer_counters();
        if (result_pulses == 0)
            fail("no result_sent pulse was given");

        // the checks above must have seen their cases
        if (staged_pairs == 0)
            fail("no header staged two reports");
        if (lost_full_clocks == 0 || hello_full_clocks == 0)
            fail("a time-out flag was never set");

        if (failures != 0)
            $fatal(1, "FAIL lane_ctrl: %0d failures", failures);
        $display("PASS lane_ctrl: %0d reports checked, %0d partitions merged, %0d credits checked (%0d with one datagram unsent), %0d oversize checks",
                 checked, results_reported, grants_checked, grants_with_one, oversize_checks);
        $display("  %0d clocks with a staged report (%0d with two), %0d with lost_full, %0d with hello_full",
                 staged_clocks, staged_pairs, lost_full_clocks, hello_full_clocks);
        $display("  credit of a dropped first block back within %0d clocks", refund_clocks);
        $display("  %0d result_sent and %0d datagram_done pulses since the core reset", result_pulses, datagram_pulses);
        $finish;
    end

    initial begin
        #20000000;
        $fatal(1, "FAIL lane_ctrl: time-out");
    end

endmodule

`default_nettype wire
