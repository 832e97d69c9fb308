// Link receive path at the pins: sender model, link_rx, link_framer, record_fifo, clock_monitor
`timescale 1ps / 1ps
`default_nettype none

module tb_link_rx;

    localparam [31:0] IDLE_WORD = 32'hC5C5_C5C5;
    localparam [31:0] SYNC_WORD = 32'h1DF7_A0B3;
    localparam [31:0] PATTERN   = 32'h0FF0_5A3C;

    // Test selection and link conditions
    string  test_name;
    integer seed;
    integer ppm;
    integer max_skew_ps;
    integer errors = 0;
    integer checked = 0;
    real    ui_ps;
    real    skew_ps [0:7];

    initial begin
        if (!$value$plusargs("TEST=%s", test_name)) test_name = "link_blocks";
        if (!$value$plusargs("SEED=%d", seed)) seed = 1;
        if (!$value$plusargs("PPM=%d", ppm)) ppm = 100;
        if (!$value$plusargs("SKEW=%d", max_skew_ps)) max_skew_ps = 500;
    end

    // Card clocks
    reg core_clk = 1'b0;
    reg core_reset = 1'b1;

    always #6667 core_clk = ~core_clk;

    // Sender
    reg          link_clk_pin = 1'b0;
    reg  [7:0]   link_data_pin = 8'h00;
    reg          clock_running = 1'b1;
    reg          sender_training = 1'b1;
    logic [31:0] word_queue [$];
    integer      train_index = 0;

    function automatic [31:0] training_word(input integer index);
        reg [3:0] nibble;
        begin
            nibble = PATTERN[31 - 4*index -: 4];
            training_word = {8{nibble}};
        end
    endfunction

    function automatic [31:0] next_word();
        if (sender_training) begin
            next_word   = training_word(train_index);
            train_index = (train_index + 1) % 8;
        end else if (word_queue.size() != 0) begin
            next_word = word_queue.pop_front();
        end else begin
            next_word = IDLE_WORD;
        end
    endfunction

    initial begin : sender
        integer      bit_number;
        integer      pair;
        integer      jitter;
        integer      skew_seed;
        real         next_time;
        logic [31:0] current;

        #1;
        ui_ps = 2000.0 * (1.0 + ppm * 1.0e-6);
        skew_seed = seed;
        for (pair = 0; pair < 8; pair = pair + 1)
            skew_ps[pair] = (max_skew_ps == 0) ? 0.0 : $urandom(skew_seed) % (max_skew_ps + 1);
        $display("sender: UI %0.4f ps (%0d ppm), skew ps %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f",
                 ui_ps, ppm, skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3],
                 skew_ps[4], skew_ps[5], skew_ps[6], skew_ps[7]);

        bit_number = 0;
        next_time  = 1000.0;
        current    = 32'd0;
        forever begin
            #(next_time - $realtime);
            if (clock_running) begin
                if (bit_number % 4 == 0)
                    current = next_word();
                link_clk_pin <= (bit_number % 2 == 0);
                for (pair = 0; pair < 8; pair = pair + 1) begin
                    // 0 to 60 ps of jitter on top of the skew, never a negative delay
                    jitter = $urandom_range(60);
                    link_data_pin[pair] <= #(skew_ps[pair] + jitter) current[4*pair + 3 - (bit_number % 4)];
                end
                bit_number = bit_number + 1;
            end else begin
                link_clk_pin <= 1'b0;
            end
            next_time = next_time + ui_ps;
        end
    end

    // Design under test
    wire        sclk;
    wire        link_reset;
    reg         train_request = 1'b1;
    wire [31:0] word;
    wire        aligned;
    wire        fifo_write, fifo_commit, fifo_rollback;
    wire [71:0] fifo_data;
    wire [9:0]  fifo_free;
    wire        rd_valid;
    reg         rd_ready = 1'b0;
    wire [71:0] rd_data;
    wire        clock_present, clock_lost;

    link_rx u_rx (
        .link_clk      (link_clk_pin),
        .link_data     (link_data_pin),
        .sclk          (sclk),
        .reset         (link_reset),
        .train_request (train_request),
        .word          (word),
        .aligned       (aligned)
    );

    link_framer u_framer (
        .sclk          (sclk),
        .reset         (link_reset),
        .aligned       (aligned),
        .word          (word),
        .fifo_write    (fifo_write),
        .fifo_data     (fifo_data),
        .fifo_commit   (fifo_commit),
        .fifo_rollback (fifo_rollback),
        .fifo_free     (fifo_free)
    );

    record_fifo u_fifo (
        .wr_clk      (sclk),
        .wr_reset    (link_reset),
        .wr_en       (fifo_write),
        .wr_data     (fifo_data),
        .wr_commit   (fifo_commit),
        .wr_rollback (fifo_rollback),
        .wr_free     (fifo_free),
        .rd_clk      (core_clk),
        .rd_reset    (core_reset),
        .rd_valid    (rd_valid),
        .rd_ready    (rd_ready),
        .rd_data     (rd_data)
    );

    clock_monitor u_monitor (
        .link_clk   (sclk),
        .core_clk   (core_clk),
        .core_reset (core_reset),
        .present    (clock_present),
        .lost       (clock_lost)
    );

    // The core holds the link domain in reset while its clock is absent
    reset_sync #(.STAGES(3)) u_link_reset (
        .clk       (sclk),
        .reset_in  (core_reset || !clock_present),
        .reset_out (link_reset)
    );

    // Reader with random stalls, checking every entry in order
    logic [71:0] expected [$];
    reg          reading = 1'b1;
    integer      ready_percent = 80;

    always @(posedge core_clk) begin
        rd_ready <= reading && ($urandom_range(99) < ready_percent);
        if (core_reset && rd_valid) begin
            errors = errors + 1;
            $display("%0t: FIFO shows an entry during core reset", $time);
        end
        if (rd_valid && rd_ready) begin
            checked = checked + 1;
            if (expected.size() == 0) begin
                errors = errors + 1;
                $display("%0t: unexpected entry %h", $time, rd_data);
            end else begin
                if (rd_data !== expected[0]) begin
                    errors = errors + 1;
                    $display("%0t: entry %h, expected %h", $time, rd_data, expected[0]);
                end
                void'(expected.pop_front());
            end
        end
    end

    // Reference CRC-32/MPEG-2, bit by bit
    function automatic [31:0] crc_step(input [31:0] crc, input [31:0] data, input integer bits);
        integer i;
        reg     feedback;
        begin
            for (i = bits - 1; i >= 0; i = i - 1) begin
                feedback = crc[31] ^ data[i];
                crc      = {crc[30:0], 1'b0};
                if (feedback)
                    crc = crc ^ 32'h04C1_1DB7;
            end
            crc_step = crc;
        end
    endfunction

    // The framer's two-word CRC loop against a bit-serial CRC of the words
    // that it parses, checked at every CRC word. The state flags that steer
    // the loop must match the parser state.
    logic [31:0] reference_crc = 32'd0;
    integer      crc_checks = 0;

    always @(posedge sclk) begin
        if (!link_reset) begin
            if (u_framer.at_header !== (u_framer.state == u_framer.F_HEADER)
                    || u_framer.at_record !== (u_framer.state == u_framer.F_RECORD)) begin
                errors = errors + 1;
                $display("%0t: framer flags %b %b in state %0d", $time, u_framer.at_header,
                         u_framer.at_record, u_framer.state);
            end
            if (u_framer.state == u_framer.F_CRC) begin
                crc_checks = crc_checks + 1;
                if (u_framer.crc_good !== (u_framer.word_in == reference_crc)) begin
                    errors = errors + 1;
                    $display("%0t: framer CRC verdict %b, word %h, reference %h", $time,
                             u_framer.crc_good, u_framer.word_in, reference_crc);
                end
            end
        end
        if (u_framer.state == u_framer.F_HEADER)
            reference_crc <= crc_step(32'hFFFF_FFFF, u_framer.word_in, 32);
        else if (u_framer.state == u_framer.F_RECORD)
            reference_crc <= crc_step(reference_crc, u_framer.word_in, 32);
    end

    function automatic [71:0] event_entry(input [3:0] code);
        event_entry = {4'd2, 64'd0, code};
    endfunction

    // Block builder: queue the words and, for a block we expect to pass, its entries
    task automatic send_block(input [15:0] partition, input integer count, input integer fault,
                              input bit expect_entries);
        logic [31:0] header, crc, key, value;
        integer      i;
        begin
            header = {partition, 1'b0, 1'b1, 1'b1, 6'd0, count[6:0]};
            crc    = crc_step(32'hFFFF_FFFF, header, 32);
            word_queue.push_back(fault == 2 ? SYNC_WORD ^ 32'h0000_0100 : SYNC_WORD);
            word_queue.push_back(header);
            if (expect_entries)
                expected.push_back({4'd1, 36'd0, header});
            for (i = 0; i < count; i = i + 1) begin
                key   = $urandom;
                value = $urandom;
                crc   = crc_step(crc, key, 32);
                crc   = crc_step(crc, value, 32);
                word_queue.push_back(key);
                word_queue.push_back(value);
                if (expect_entries)
                    expected.push_back({4'd0, 4'd0, key, value});
            end
            word_queue.push_back(fault == 1 ? crc ^ 32'h0000_0001 : crc);
            word_queue.push_back(IDLE_WORD);
            word_queue.push_back(IDLE_WORD);
        end
    endtask

    task automatic wait_words_sent();
        while (word_queue.size() != 0)
            #1000;
        #2000000;
    endtask

    task automatic wait_drained(input integer timeout_ns);
        integer waited;
        begin
            waited = 0;
            while (expected.size() != 0 && waited < timeout_ns) begin
                #1000;
                waited = waited + 1;
            end
            if (expected.size() != 0) begin
                errors = errors + 1;
                $display("%0t: %0d expected entries never arrived", $time, expected.size());
                expected.delete();
            end
        end
    endtask

    // Core side of training: request, wait for alignment, release, sender leaves training
    task automatic train_link(input integer timeout_us);
        real started;
        begin
            started         = $realtime;
            train_request   = 1'b1;
            sender_training = 1'b1;
            expected.push_back(event_entry(4'd3));
            while (!aligned && ($realtime - started) < timeout_us * 1.0e6)
                #1000;
            if (!aligned) begin
                errors = errors + 1;
                $display("%0t: no alignment within %0d us", $time, timeout_us);
                $display("FAIL %s: %0d errors", test_name, errors);
                $finish;
            end
            $display("%0t: aligned after %0.1f us", $time, ($realtime - started) / 1.0e6);
            #200000;
            train_request = 1'b0;
            #1500000;
            sender_training = 1'b0;
            #500000;
        end
    endtask

    // Idle words must reach the framer unchanged once aligned
    integer idle_words = 0;
    integer bad_words  = 0;

    always @(posedge sclk) begin
        if (aligned && !train_request && !sender_training && word_queue.size() == 0) begin
            if (word == IDLE_WORD)
                idle_words = idle_words + 1;
        end
    end

    initial begin : main
        integer i;

        #1;
        void'($urandom(seed));
        #100000;
        core_reset = 1'b0;

        if (test_name == "link_train") begin
            train_link(200);
            #4000000;
            if (idle_words < 400) begin
                errors = errors + 1;
                $display("only %0d idle words seen after alignment", idle_words);
            end
            if (!aligned) begin
                errors = errors + 1;
                $display("aligned dropped without cause");
            end
        end else if (test_name == "link_blocks") begin
            train_link(200);
            send_block(16'd7, 0, 0, 1);
            send_block(16'd8, 1, 0, 1);
            send_block(16'd8, 64, 0, 1);
            for (i = 0; i < 6; i = i + 1)
                send_block(16'd9, $urandom_range(64), 0, 1);
            wait_words_sent();
            wait_drained(20000);
        end else if (test_name == "link_crc") begin
            train_link(200);
            send_block(16'd1, 64, 0, 1);
            send_block(16'd2, 64, 1, 0);
            expected.push_back(event_entry(4'd1));
            send_block(16'd3, 5, 0, 1);
            // a count of 65 cannot be a block
            word_queue.push_back(SYNC_WORD);
            word_queue.push_back({16'd4, 3'b011, 6'd0, 7'd65});
            expected.push_back(event_entry(4'd1));
            word_queue.push_back(IDLE_WORD);
            send_block(16'd5, 3, 0, 1);
            wait_words_sent();
            wait_drained(20000);
        end else if (test_name == "link_framing") begin
            train_link(200);
            send_block(16'd1, 4, 0, 1);
            send_block(16'd2, 10, 2, 0);
            expected.push_back(event_entry(4'd2));
            send_block(16'd3, 6, 0, 1);
            wait_words_sent();
            wait_drained(20000);
        end else if (test_name == "link_full") begin
            reading = 1'b0;
            train_link(200);
            for (i = 0; i < 7; i = i + 1)
                send_block(i[15:0], 64, 0, 1);
            send_block(16'd7, 64, 0, 0);
            expected.push_back(event_entry(4'd4));
            wait_words_sent();
            // the read side holds two entries, its output register and the spare
            if (u_fifo.wr_free != 10'd57) begin
                errors = errors + 1;
                $display("FIFO free %0d with reading stopped, expected 57", u_fifo.wr_free);
            end
            reading = 1'b1;
            wait_drained(20000);
            send_block(16'd8, 64, 0, 1);
            wait_words_sent();
            wait_drained(20000);
        end else if (test_name == "link_clock") begin
            train_link(200);
            send_block(16'd1, 20, 0, 1);
            wait_words_sent();
            wait_drained(20000);

            // Forwarded clock stops for 5 us. It must count as lost within
            // 0.2 us and as present again after at most 0.5 us.
            clock_running = 1'b0;
            #200000;
            if (clock_present) begin
                errors = errors + 1;
                $display("clock still present 0.2 us after it stopped");
            end
            #800000;
            if (rd_valid) begin
                errors = errors + 1;
                $display("FIFO not empty while the link domain is in reset");
            end
            #4000000;
            clock_running = 1'b1;
            #500000;
            if (!clock_present) begin
                errors = errors + 1;
                $display("clock not present 0.5 us after it returned");
            end
            #1500000;

            train_link(200);
            send_block(16'd2, 64, 0, 1);
            send_block(16'd3, 2, 0, 1);
            wait_words_sent();
            wait_drained(20000);
        end else if (test_name == "link_core_reset") begin
            train_link(200);
            send_block(16'd1, 30, 0, 1);
            wait_words_sent();
            wait_drained(20000);
            send_block(16'd2, 64, 0, 0);
            #300000;
            core_reset = 1'b1;
            #1000000;
            core_reset = 1'b0;
            wait_words_sent();
            expected.delete();
            train_link(200);
            send_block(16'd3, 64, 0, 1);
            wait_words_sent();
            wait_drained(20000);
        end else begin
            errors = errors + 1;
            $display("unknown test %s", test_name);
        end

        $display("%0d entries checked, %0d CRC verdicts checked", checked, crc_checks);
        if (test_name != "link_train" && crc_checks == 0) begin
            errors = errors + 1;
            $display("no CRC verdict was checked");
        end
        if (errors == 0 && checked + idle_words > 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

    initial begin
        #1000000000;
        $display("FAIL %s: time-out", test_name);
        $finish;
    end

endmodule

`default_nettype wire
