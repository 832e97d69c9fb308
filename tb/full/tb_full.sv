// Full-length rate runs of card_core with 32-bit link words
`default_nettype none
`timescale 1ns / 1fs

`ifndef LANE_CORE
`define LANE_CORE(l) dut.lanes[l].lane
`endif

module tb_full;
    import tb_pkg::*;

    localparam int LANES = 4;
    localparam int STREAM_WORDS = 1 << 22;
    localparam int EXPECT_WORDS = 1 << 18;

    // format maximum at a nominal 125 MHz word clock, records per second
    localparam real FORMAT_MAXIMUM = 125.0e6 * 128.0 / 131.0 / 2.0;

    // merge budget is n + 204 clocks, flush at most 150
    localparam int MERGE_OVERHEAD = 204;
    localparam int FLUSH_CLOCKS = 150;

    // Host port at full rate and the latency of a sparse partition as the
    // specification derives them, printed beside the measured figures
    localparam real PORT_DERIVED_MBPS = 89.1;
    localparam real LATENCY_DERIVED_US = 150.3;
    localparam real LATENCY_QUIET_US = 124.5;

    string run_name;
    string case_folder;
    int    timeout_us;
    int    bringup_us;
    int    align_words;
    real   rate_floor;
    bit    full_rate;
    bit    merge_budget;
    real   latency_bound_us;
    int    failing_lane;
    int    events_wanted;
    real   recovery_bound_us;
    int    window_partitions;
    int    poll_us;
    int    reboot_stop_words;
    int    reboot_stop_first;

    // Training words that a rebooting sender sends before its clock stops.
    // The card must see lost framing first, as the model expects. The lane
    // has to read that event out of the record FIFO before the clock loss
    // empties it, and it can wait behind a whole block for about 1.1 us, so
    // we give it 2 us.
    localparam int REBOOT_STOP_LEAD = 250;

    // Clock offsets are in ppm of the period, and the PLL outputs share the
    // reference's. We keep time in femtoseconds because at 1 ps an offset of
    // 100 ppm on a 4 ns half period rounds away.
    real ref_ppm = 40.0;
    real host_ppm = -60.0;
    real lane_ppm [0:3];
    real core_period = 13.3333333 * (1.0 + 40.0 * 1.0e-6);

    logic core_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic rx_clk = 1'b0;

    initial forever #(6.6666667 * (1.0 + ref_ppm * 1.0e-6)) core_clk = ~core_clk;
    initial forever #(4.0 * (1.0 + ref_ppm * 1.0e-6)) tx_clk = ~tx_clk;
    initial forever #(4.0 * (1.0 + host_ppm * 1.0e-6)) rx_clk = ~rx_clk;

    logic core_reset = 1'b1;
    logic tx_reset = 1'b1;
    logic rx_reset = 1'b1;

    // card_core
    logic [3:0]   lane_sclk = 4'h0;
    wire  [3:0]   lane_reset;
    logic [127:0] lane_word = 128'h0;
    logic [3:0]   lane_training_word = 4'h0;
    logic [3:0]   lane_aligned = 4'h0;
    wire  [3:0]   lane_train_request;
    wire  [3:0]   lane_status;
    wire  [7:0]   rx_data;
    wire          rx_dv;
    wire          rx_er;
    wire  [7:0]   tx_data;
    wire          tx_en;
    wire          tx_er;
    wire          mdc;
    wire          mdio_o;
    wire          mdio_oe;
    wire          phy_reset_n;
    wire          flash_clk;
    wire          flash_cs_n;
    wire          flash_mosi;
    wire          reload_n;
    wire  [7:0]   led;

    card_core dut (
        .core_clk(core_clk), .core_reset(core_reset), .core_reset_lane({4{core_reset}}), .pll_locked(1'b1),
        .lane_sclk(lane_sclk), .lane_reset(lane_reset), .lane_word(lane_word),
        .lane_aligned(lane_aligned), .lane_train_request(lane_train_request), .lane_status(lane_status),
        .rx_clk(rx_clk), .rx_reset(rx_reset), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .tx_clk(tx_clk), .tx_reset(tx_reset), .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(1'b1), .phy_reset_n(phy_reset_n),
        .flash_clk(flash_clk), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1),
        .reload_n(reload_n), .led(led)
    );

    gmii_host #(.LANES(LANES), .EXPECT_WORDS(EXPECT_WORDS)) host (
        .host_clk(rx_clk), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .card_clk(tx_clk), .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er)
    );

    // Host port load: bytes on the transmit pins (preamble to FCS) and
    // frames, sampled whenever another results datagram has reached the
    // scoreboard. The window runs from the first results datagram to the
    // last, so the bring-up and the drain are left out.
    longint port_bytes = 0;
    longint port_frames = 0;
    bit     port_in_frame = 1'b0;
    int     port_results_seen = 0;
    int     port_first_datagrams = 0;
    int     port_last_datagrams = 0;
    longint port_first_bytes = 0;
    longint port_last_bytes = 0;
    longint port_first_frames = 0;
    longint port_last_frames = 0;
    int     port_first_results = 0;
    int     port_last_results = 0;
    real    port_first_time = 0.0;
    real    port_last_time = 0.0;

    always @(posedge tx_clk) begin : port_load
        int datagrams;
        if (tx_en) begin
            port_bytes++;
            if (!port_in_frame)
                port_frames++;
        end
        port_in_frame = tx_en;
        datagrams = host.scoreboard.results_datagrams[0] + host.scoreboard.results_datagrams[1] +
                    host.scoreboard.results_datagrams[2] + host.scoreboard.results_datagrams[3];
        if (datagrams != port_results_seen) begin
            if (port_results_seen == 0) begin
                port_first_time = $realtime;
                port_first_bytes = port_bytes;
                port_first_frames = port_frames;
                port_first_datagrams = datagrams;
                port_first_results = host.scoreboard.results;
            end
            port_results_seen = datagrams;
            port_last_time = $realtime;
            port_last_bytes = port_bytes;
            port_last_frames = port_frames;
            port_last_datagrams = datagrams;
            port_last_results = host.scoreboard.results;
        end
    end

    task automatic port_summary();
        real seconds;
        real pins;
        real wire_rate;
        real datagram_rate;
        seconds = (port_last_time - port_first_time) * 1.0e-9;
        if (seconds <= 0.0) begin
            miss("host port: fewer than two results datagrams, no rate measured");
            return;
        end
        pins = (port_last_bytes - port_first_bytes) / seconds;
        wire_rate = (port_last_bytes - port_first_bytes + 12 * (port_last_frames - port_first_frames)) / seconds;
        datagram_rate = (port_last_datagrams - port_first_datagrams) / seconds;
        $display("tb: host port %0.2f MB/s on the transmit pins, %0.2f MB/s with the inter-frame gap, derived %0.1f MB/s at full rate with 64 results a partition",
                 pins / 1.0e6, wire_rate / 1.0e6, PORT_DERIVED_MBPS);
        $display("tb: host port %0.0f results datagrams/s, %0.2f MB/s of results, %0d results datagrams and %0d frames in %0.1f us",
                 datagram_rate, 22.0 * (port_last_results - port_first_results) / seconds / 1.0e6,
                 port_last_datagrams - port_first_datagrams, port_last_frames - port_first_frames, seconds * 1.0e6);
    endtask

    // link events per lane, seen at the sender
    int     lane_events [0:3] = '{0, 0, 0, 0};
    int     lane_clock_stops [0:3] = '{0, 0, 0, 0};
    int     lane_bad_blocks [0:3] = '{0, 0, 0, 0};
    int     lane_reboots [0:3] = '{0, 0, 0, 0};
    longint lane_records_sent [0:3] = '{0, 0, 0, 0};

    int errors = 0;

    task automatic miss(input string text);
        errors++;
        $display("miss %s", text);
    endtask

    // senders, link receivers and lane figures, one set per lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane++) begin : links
            sender_engine #(.LANE(lane), .STREAM_WORDS(STREAM_WORDS)) engine ();

            bit start = 1'b0;

            // One word per sclk rising edge, and no edge while the sender
            // holds its clock stopped. The word changes just after the edge,
            // as link_rx's output register would.
            initial begin : word_clock
                real half;
                bit valid;
                logic [31:0] word;
                longint records_before;
                bit in_before;
                wait (start);
                half = 4.0 * (1.0 + lane_ppm[lane] * 1.0e-6);
                forever begin
                    records_before = engine.records_sent;
                    in_before = engine.in_partition;
                    engine.next_word(valid, word);
                    note_credits();
                    watch_word(valid, word, records_before, in_before);
                    if (valid) begin
                        lane_sclk[lane] = 1'b1;
                        lane_word[32 * lane +: 32] <= word;
                        lane_training_word[lane] <= engine.training;
                        #(half);
                        lane_sclk[lane] = 1'b0;
                        #(half);
                    end else
                        #(2.0 * half);
                end
            end

            // Spare per partition: how long the credit for a final block was
            // in hand when the block started. Credit counts are kept modulo
            // 256, and the time of each count is its latest arrival. Inside a
            // task Verilator 5.046 finds the sender only by its full path from
            // the generate scope, so the tasks name it links[lane].engine.
            real    credit_time [0:255];
            int     credits_seen = 0;
            int     finals_seen = 0;
            int     spares = 0;
            real    spare_total = 0.0;
            real    spare_least = 1.0e12;

            task automatic note_credits();
                real spare;
                while (credits_seen != links[lane].engine.credits) begin
                    credits_seen = (credits_seen + 1) & 255;
                    credit_time[credits_seen] = $realtime;
                end
                if (links[lane].engine.partitions_sent != finals_seen) begin
                    finals_seen = links[lane].engine.partitions_sent;
                    if (links[lane].engine.started > 1) begin
                        spare = ($realtime - credit_time[(links[lane].engine.started + 1) & 255]) / 1000.0;
                        spares++;
                        spare_total += spare;
                        if (spare < spare_least)
                            spare_least = spare;
                    end
                end
            endtask

            `include "lane_events.svh"

            // sender word watch
            int          illegal_words = 0;
            bit          stopped = 1'b0;
            real         stop_began = 0.0;
            int          reboot_stop_countdown = 0;
            bit          restart_last = 1'b1;
            bit          in_block = 1'b0;
            bit          header_next = 1'b0;
            int          block_left = 0;
            logic [31:0] block_crc;

            // sender state at the previous word
            real    last_block_seen = 0.0;
            int     hellos_seen = 0;

            task automatic watch_word(input bit valid, input logic [31:0] word, input longint records_before,
                                      input bit in_before);
                int last;
                lane_records_sent[lane] = links[lane].engine.records_sent;

                if (links[lane].engine.restart_flag && !restart_last) begin
                    lane_reboots[lane]++;
                    open_event(EVENT_REBOOT);
                    if (reboot_stop_words > 0 && lane_reboots[lane] >= reboot_stop_first)
                        reboot_stop_countdown = REBOOT_STOP_LEAD;
                end
                restart_last = links[lane].engine.restart_flag;

                // clock stop of a rebooting sender
                if (valid && reboot_stop_countdown > 0) begin
                    reboot_stop_countdown--;
                    if (reboot_stop_countdown == 0)
                        links[lane].engine.clock_stop = reboot_stop_words;
                end

                if (links[lane].engine.hellos != hellos_seen) begin
                    hellos_seen = links[lane].engine.hellos;
                    if (hello_count < 64)
                        hello_time[hello_count] = $realtime;
                    hello_count++;
                end

                if (!in_before && links[lane].engine.in_partition) begin
                    if (starts < LOG_LIMIT) begin
                        start_time[starts] = $realtime;
                        start_records[starts] = records_before;
                        start_seq[starts] = links[lane].engine.current_seq;
                    end
                    starts++;
                end
                if (links[lane].engine.last_block_time != last_block_seen) begin
                    last_block_seen = links[lane].engine.last_block_time;
                    if (ends < LOG_LIMIT) begin
                        end_time[ends] = last_block_seen;
                        end_records[ends] = links[lane].engine.records_sent;
                    end
                    ends++;
                end

                if (!valid) begin
                    if (!stopped) begin
                        stopped = 1'b1;
                        stop_began = $realtime;
                        lane_clock_stops[lane]++;
                        open_event(EVENT_CLOCK);
                    end
                    return;
                end
                if (stopped) begin
                    stopped = 1'b0;
                    last = lane_events[lane] - 1;
                    if (last >= 0 && last < EVENT_LIMIT) begin
                        event_reference[last] = $realtime;
                        stop_length[last] += ($realtime - stop_began) / 1000.0;
                    end
                end

                // block framing and CRC, outside training
                if (links[lane].engine.training) begin
                    in_block = 1'b0;
                    return;
                end
                if (!in_block) begin
                    if (word == SYNC_WORD) begin
                        in_block = 1'b1;
                        header_next = 1'b1;
                    end else if (word != IDLE_WORD) begin
                        illegal_words++;
                        open_event(EVENT_FRAMING);
                    end
                end else if (header_next) begin
                    header_next = 1'b0;
                    block_left = 2 * int'(word[6:0]) + 1;
                    block_crc = crc32_word(32'hFFFF_FFFF, word);
                end else begin
                    block_left--;
                    if (block_left > 0)
                        block_crc = crc32_word(block_crc, word);
                    else begin
                        in_block = 1'b0;
                        if (word != block_crc) begin
                            lane_bad_blocks[lane]++;
                            open_event(EVENT_CRC);
                        end
                    end
                end
            endtask

            // link_rx stand-in with link_align's rule: a request seen since
            // reset arms the alignment, which then runs to lock whatever the
            // request does, and a rising edge starts it again
            logic [1:0] request_sync = 2'b00;
            logic       request_last = 1'b0;
            logic       armed = 1'b0;
            int         training_run = 0;
            int         alignments = 0;

            wire request = request_sync[1];
            wire restart = lane_reset[lane] || (request && !request_last);

            always @(posedge lane_sclk[lane]) begin
                request_sync <= {request_sync[0], lane_train_request[lane]};
                request_last <= request;
                if (lane_reset[lane])
                    armed <= 1'b0;
                else if (request)
                    armed <= 1'b1;

                if (restart) begin
                    lane_aligned[lane] <= 1'b0;
                    training_run <= 0;
                end else if (armed && !lane_aligned[lane]) begin
                    training_run <= lane_training_word[lane] ? training_run + 1 : 0;
                    if (lane_training_word[lane] && training_run + 1 >= align_words) begin
                        lane_aligned[lane] <= 1'b1;
                        alignments++;
                    end
                end
            end

            // status pair sampled at the card's own bit rate
            always @(posedge core_clk)
                engine.status_bit(lane_status[lane]);

            // merge clocks and flush per partition
            int     merges = 0;
            longint merge_total = 0;
            int     merge_longest = 0;
            int     merge_shortest = 1 << 30;
            int     merge_over = -(1 << 30);
            int     merge_now = 0;
            longint merge_stalls = 0;
            int     merge_records = 0;
            bit     merging = 1'b0;
            int     flush_now = 0;
            int     flush_longest = 0;
            longint flush_total = 0;
            real    last_record_time = 0.0;
            real    part_done_time = 0.0;
            real    fifo_total = 0.0;
            real    former_total = 0.0;
            real    priming_total = 0.0;

            always @(posedge core_clk) begin
                if (`LANE_CORE(lane).former_valid && `LANE_CORE(lane).former_ready && `LANE_CORE(lane).former_last)
                    last_record_time = $realtime;
                if (`LANE_CORE(lane).part_done)
                    part_done_time = $realtime;

                if (`LANE_CORE(lane).merge_start) begin
                    fifo_total += (last_record_time - engine.last_block_time) / core_period;
                    former_total += (part_done_time - last_record_time) / core_period;
                    priming_total += ($realtime - part_done_time) / core_period;
                    merging = 1'b1;
                    merge_now = 0;
                    merge_records = int'(`LANE_CORE(lane).merge_records);
                    flush_now = int'(($realtime - engine.last_block_time) / core_period);
                    flush_total += flush_now;
                    if (flush_now > flush_longest)
                        flush_longest = flush_now;
                end
                if (merging && `LANE_CORE(lane).merge_busy) begin
                    merge_now++;
                    if (`LANE_CORE(lane).tree_valid && !`LANE_CORE(lane).tree_ready)
                        merge_stalls++;
                end else if (merging && merge_now > 0) begin
                    merging = 1'b0;
                    $display("merge lane %0d: %0d records in %0d clocks, flush %0d clocks", lane, merge_records,
                             merge_now, flush_now);
                    merges++;
                    merge_total += merge_now;
                    if (merge_now > merge_longest)
                        merge_longest = merge_now;
                    if (merge_now < merge_shortest)
                        merge_shortest = merge_now;
                    if (merge_now - merge_records - MERGE_OVERHEAD > merge_over)
                        merge_over = merge_now - merge_records - MERGE_OVERHEAD;
                end
            end

            // records and results of every partition, from the fold's end beat
            int part_records [0:65535];
            int part_results [0:65535];

            always @(posedge core_clk)
                if (`LANE_CORE(lane).res_valid && `LANE_CORE(lane).res_ready && `LANE_CORE(lane).res_end) begin
                    part_records[int'(`LANE_CORE(lane).merge_seq)] = int'(`LANE_CORE(lane).end_records);
                    part_results[int'(`LANE_CORE(lane).merge_seq)] = int'(`LANE_CORE(lane).end_results);
                end

            bit ever_active = 1'b0;
            real latency_worst = 0.0;
            int  latency_sparse = 0;

            always @(posedge core_clk)
                if (led[lane])
                    ever_active = 1'b1;

            task automatic summary();
                real seconds;
                real rate;
                real percent;
                real latency;
                real sparse_total;
                real sparse_worst;
                real dense_worst;
                int  sparse;
                int  dense;
                int  base;

                seconds = (links[lane].engine.last_block_time - links[lane].engine.first_block_time) * 1.0e-9;
                rate = seconds > 0.0 ? links[lane].engine.records_sent / seconds : 0.0;
                percent = 100.0 * rate * (1.0 + lane_ppm[lane] * 1.0e-6) / FORMAT_MAXIMUM;
                $display("lane %0d: %0.2f M records/s, %0.2f %% of the format maximum at this lane's clock (%0.0f ppm on the period), %0d partitions, %0d records in %0.1f us",
                         lane, rate / 1.0e6, percent, lane_ppm[lane], links[lane].engine.partitions_sent, links[lane].engine.records_sent,
                         seconds * 1.0e6);
                $display("lane %0d: merge clocks %0d / %0.1f / %0d (min / mean / max) over %0d merges, worst %0d against n + %0d",
                         lane, merges > 0 ? merge_shortest : 0, merges > 0 ? 1.0 * merge_total / merges : 0.0,
                         merge_longest, merges, merges > 0 ? merge_over : 0, MERGE_OVERHEAD);
                $display("lane %0d: merge output held by the fold %0d clocks in all", lane, merge_stalls);
                $display("lane %0d: flush %0.1f clocks mean, %0d max; mean %0.1f to the last record out of the FIFO, %0.1f in the former, %0.1f to merge start",
                         lane, merges > 0 ? 1.0 * flush_total / merges : 0.0, flush_longest,
                         merges > 0 ? fifo_total / merges : 0.0, merges > 0 ? former_total / merges : 0.0,
                         merges > 0 ? priming_total / merges : 0.0);
                $display("lane %0d: spare before final blocks %0.2f us least, %0.2f us mean over %0d partitions",
                         lane, spares > 0 ? spare_least : 0.0, spares > 0 ? spare_total / spares : 0.0, spares);
                $display("lane %0d: credit wait %0d words (%0.2f us) before first blocks, %0d words (%0.2f us) before final blocks",
                         lane, links[lane].engine.first_waits, links[lane].engine.first_waits * 0.008, links[lane].engine.last_waits, links[lane].engine.last_waits * 0.008);

                // last record in to final datagram out
                sparse = 0;
                dense = 0;
                sparse_total = 0.0;
                sparse_worst = 0.0;
                dense_worst = 0.0;
                base = lane * 65536;
                for (int seq = 0; seq < 65536; seq++)
                    if (host.scoreboard.by_results[base + seq]) begin
                        latency = (host.scoreboard.final_time[base + seq] - links[lane].engine.final_block_time[seq]) / 1000.0;
                        if (part_records[seq] > 0 && 64 * part_results[seq] <= part_records[seq]) begin
                            sparse++;
                            sparse_total += latency;
                            if (latency > sparse_worst)
                                sparse_worst = latency;
                        end else begin
                            dense++;
                            if (latency > dense_worst)
                                dense_worst = latency;
                        end
                    end
                $display("lane %0d: latency %0d sparse partitions, mean %0.1f us, worst %0.1f us; %0d dense, worst %0.1f us",
                         lane, sparse, sparse > 0 ? sparse_total / sparse : 0.0, sparse_worst, dense, dense_worst);
                latency_worst = sparse_worst;
                latency_sparse = sparse;
                $display("lane %0d: %0d alignments, %0d hellos, %0d trainings, status words %0d good, %0d bad",
                         lane, alignments, links[lane].engine.hellos, links[lane].engine.trainings, links[lane].engine.words_good, links[lane].engine.words_bad);

                // against the targets of this run
                if (links[lane].engine.partitions_sent == 0)
                    miss($sformatf("lane %0d: no partition sent", lane));
                if (lane != failing_lane && percent < rate_floor)
                    miss($sformatf("lane %0d: rate %0.2f %% of the format maximum, floor %0.2f %%", lane, percent, rate_floor));
                if (full_rate && links[lane].engine.first_waits + links[lane].engine.last_waits > 0)
                    miss($sformatf("lane %0d: sender waited %0d words for credits", lane, links[lane].engine.first_waits + links[lane].engine.last_waits));
                if (merge_budget && merges > 0 && merge_over > 0)
                    miss($sformatf("lane %0d: a merge took %0d clocks over n + %0d", lane, merge_over, MERGE_OVERHEAD));
                if (merge_budget && flush_longest > FLUSH_CLOCKS)
                    miss($sformatf("lane %0d: flush of %0d clocks, target %0d", lane, flush_longest, FLUSH_CLOCKS));
                if (sparse_worst > latency_bound_us)
                    miss($sformatf("lane %0d: sparse partition latency %0.1f us, bound %0.1f us", lane, sparse_worst, latency_bound_us));
            endtask
        end
    endgenerate

    task automatic latency_summary();
        real worst;
        int  sparse;
        worst = links[0].latency_worst;
        if (links[1].latency_worst > worst) worst = links[1].latency_worst;
        if (links[2].latency_worst > worst) worst = links[2].latency_worst;
        if (links[3].latency_worst > worst) worst = links[3].latency_worst;
        sparse = links[0].latency_sparse + links[1].latency_sparse + links[2].latency_sparse + links[3].latency_sparse;
        if (sparse > 0)
            $display("tb: sparse partition latency worst %0.1f us over %0d partitions, derived %0.1f us (%0.1f us without register answers), bound %0.1f us",
                     worst, sparse, LATENCY_DERIVED_US, LATENCY_QUIET_US, latency_bound_us);
    endtask

    task automatic load_case();
        links[0].engine.load({case_folder, "/lane0_stream.hex"});
        links[1].engine.load({case_folder, "/lane1_stream.hex"});
        links[2].engine.load({case_folder, "/lane2_stream.hex"});
        links[3].engine.load({case_folder, "/lane3_stream.hex"});
        host.scoreboard.load(case_folder);
    endtask

    function automatic bit senders_finished();
        return links[0].engine.finished() && links[1].engine.finished() &&
               links[2].engine.finished() && links[3].engine.finished();
    endfunction

    function automatic bit all_came_up();
        return links[0].ever_active && links[1].ever_active && links[2].ever_active && links[3].ever_active;
    endfunction

    `include "register_poll.svh"
    `include "register_load.svh"

    // Round and idle time of the port while lane 0's results leave: the
    // interval between lane 1's results datagrams, and the gaps between
    // frames beyond the 12-byte inter-frame gap.
    real round_last = 0.0;
    real round_total = 0.0;
    real round_longest = 0.0;
    int  rounds = 0;
    int  round_seen = 0;
    real gap_total = 0.0;
    real gap_longest = 0.0;
    real gap_from = 0.0;
    real window_from = 0.0;
    real window_to = 0.0;
    int  window_frames = 0;
    int  window_answers_from = 0;
    int  window_answers_to = 0;
    int  window_results_from = 0;
    int  window_results_to = 0;
    bit  window_frame = 1'b0;
    real frame_ended = 0.0;

    function automatic bit in_window();
        return host.scoreboard.result_next[0] >= 1 && host.scoreboard.result_next[0] < host.scoreboard.result_total[0];
    endfunction

    always @(posedge tx_clk) begin : port_window
        real gap;
        if (tx_en && !window_frame) begin
            if (in_window() && frame_ended > window_from) begin
                gap = $realtime - frame_ended - 96.0;
                gap_total += gap > 0.0 ? gap : 0.0;
                if (gap > gap_longest)
                    gap_longest = gap;
                window_frames++;
            end
        end else if (!tx_en && window_frame)
            frame_ended = $realtime;
        window_frame = tx_en;

        if (in_window()) begin
            if (window_from == 0.0) begin
                window_from = $realtime;
                window_answers_from = host.responses;
                window_results_from = host.scoreboard.results_datagrams[1] + host.scoreboard.results_datagrams[2] +
                                      host.scoreboard.results_datagrams[3] + host.scoreboard.results_datagrams[0];
                round_seen = host.scoreboard.results_datagrams[1];
                round_last = $realtime;
            end
            window_to = $realtime;
            window_answers_to = host.responses;
            window_results_to = host.scoreboard.results_datagrams[1] + host.scoreboard.results_datagrams[2] +
                                host.scoreboard.results_datagrams[3] + host.scoreboard.results_datagrams[0];
            if (host.scoreboard.results_datagrams[1] != round_seen) begin
                round_seen = host.scoreboard.results_datagrams[1];
                rounds++;
                round_total += $realtime - round_last;
                if ($realtime - round_last > round_longest)
                    round_longest = $realtime - round_last;
                round_last = $realtime;
            end
        end
    end

    task automatic window_summary();
        real span;
        span = window_to - window_from;
        if (span <= 0.0 || rounds == 0) begin
            miss("port window: lane 0 sent fewer than two results datagrams, or lane 1 none among them");
            return;
        end
        $display("tb: port window of %0.1f us while lane 0's results leave: %0d results frames, %0d register answers",
                 span / 1000.0, window_results_to - window_results_from, window_answers_to - window_answers_from);
        $display("tb: round %0.2f us mean, %0.2f us longest over %0d turns of lane 1, derived 66.56 us with register answers",
                 round_total / rounds / 1000.0, round_longest / 1000.0, rounds);
        $display("tb: port idle %0.2f us beyond the inter-frame gap (%0.2f %% of the window), longest %0.0f ns, over %0d frames",
                 gap_total / 1000.0, 100.0 * gap_total / span, gap_longest, window_frames);
    endtask

    initial begin
        if (!$value$plusargs("RUN=%s", run_name))
            $fatal(1, "FAIL: no +RUN=name");
        if (!$value$plusargs("CASE=%s", case_folder))
            $fatal(1, "FAIL %s: no +CASE=folder", run_name);
        if (!$value$plusargs("TIMEOUT_US=%d", timeout_us))
            timeout_us = 100000;
        if (!$value$plusargs("BRINGUP_US=%d", bringup_us))
            bringup_us = 500;

        // A clean link locks 7,825 to 7,832 words after the request in the
        // link_align unit test, so we take 7,824 training words in a row.
        if (!$value$plusargs("ALIGN_WORDS=%d", align_words))
            align_words = 7824;

        // targets, in percent of the format maximum and microseconds
        if (!$value$plusargs("RATE_FLOOR=%f", rate_floor))
            rate_floor = 0.0;
        full_rate = $test$plusargs("FULL_RATE");
        merge_budget = $test$plusargs("MERGE_BUDGET");
        if (!$value$plusargs("LATENCY_US=%f", latency_bound_us))
            latency_bound_us = 200.0;

        // one lane that fails, the events it must show, and the bound from an
        // event to its first good result
        if (!$value$plusargs("FAILING_LANE=%d", failing_lane))
            failing_lane = -1;
        if (!$value$plusargs("EVENTS=%d", events_wanted))
            events_wanted = 0;
        if (!$value$plusargs("RECOVERY_US=%f", recovery_bound_us))
            recovery_bound_us = 370.0;
        if (!$value$plusargs("WINDOW_PARTITIONS=%d", window_partitions))
            window_partitions = 8;
        if (!$value$plusargs("REBOOT_STOP_WORDS=%d", reboot_stop_words))
            reboot_stop_words = 0;
        if (!$value$plusargs("REBOOT_STOP_FIRST=%d", reboot_stop_first))
            reboot_stop_first = 1;
        if (!$value$plusargs("POLL_US=%d", poll_us))
            poll_us = 0;
        if (!$value$plusargs("REGISTER_LOAD=%d", load_outstanding))
            load_outstanding = 0;

        lane_ppm[0] = 100.0;
        lane_ppm[1] = -150.0;
        lane_ppm[2] = 60.0;
        lane_ppm[3] = -90.0;

        $display("tb: %s, case %s, alignment after %0d training words", run_name, case_folder, align_words);
        load_case();
        links[0].start = 1'b1;
        links[1].start = 1'b1;
        links[2].start = 1'b1;
        links[3].start = 1'b1;

        // resets, each released on its own clock
        #200;
        @(posedge core_clk) core_reset <= 1'b0;
        @(posedge tx_clk) tx_reset <= 1'b0;
        @(posedge rx_clk) rx_reset <= 1'b0;
        #1000;
        host.configure(4'hF);
        polling = poll_us > 0;
        loading = load_outstanding > 0;

        while (!host.scoreboard.done() && $realtime < timeout_us * 1000.0) begin
            #10000;
            if (!all_came_up() && $realtime > bringup_us * 1000.0) begin
                for (int l = 0; l < LANES; l++)
                    $display("tb: lane %0d %s, request %0d, aligned %0d", l,
                             led[l] ? "active" : "not active", lane_train_request[l], lane_aligned[l]);
                miss($sformatf("a lane was never active within %0d us of reset", bringup_us));
                break;
            end
            if ($rtoi($realtime) % 1000000 < 10000)
                $display("tb: %0.0f us, partitions sent %0d %0d %0d %0d, good %0d", $realtime / 1000.0,
                         links[0].engine.partitions_sent, links[1].engine.partitions_sent,
                         links[2].engine.partitions_sent, links[3].engine.partitions_sent,
                         host.scoreboard.partitions_good);
        end
        if (!host.scoreboard.done()) begin
            errors++;
            $display("%t tb: reports missing at %0.0f us", $realtime, $realtime / 1000.0);
        end else
            #20000;

        if (poll_us > 0)
            final_registers();
        if (load_outstanding > 0) begin
            final_load();
            window_summary();
        end
        host.scoreboard.final_check();
        links[0].summary();
        links[1].summary();
        links[2].summary();
        links[3].summary();
        port_summary();
        latency_summary();

        // link events: only the failing lane may have them, and it must have
        // exactly the ones that the case plants
        case (failing_lane)
            0: links[0].failure_summary();
            1: links[1].failure_summary();
            2: links[2].failure_summary();
            3: links[3].failure_summary();
            default: ;
        endcase
        for (int l = 0; l < LANES; l++) begin
            if (l == failing_lane) begin
                $display("lane %0d: %0d events (%0d clock stops, %0d reboots, %0d CRC-bad blocks), %0d good partitions, %0d numbers dropped",
                         l, lane_events[l], lane_clock_stops[l], lane_reboots[l], lane_bad_blocks[l],
                         host.scoreboard.good_by_lane[l], host.scoreboard.dropped_by_lane[l]);
                if (lane_events[l] != events_wanted)
                    miss($sformatf("lane %0d: %0d link events, the case plants %0d", l, lane_events[l], events_wanted));
            end else if (lane_events[l] != 0)
                miss($sformatf("lane %0d: %0d link events on a lane that should not fail", l, lane_events[l]));
        end

        if (!senders_finished()) begin
            errors++;
            $display("tb: a sender still holds traffic");
        end
        errors += host.errors + host.scoreboard.errors;
        if (errors != 0)
            $fatal(1, "FAIL %s: %0d errors at %0.1f us", run_name, errors, $realtime / 1000.0);
        $display("PASS %s at %0.1f us", run_name, $realtime / 1000.0);
        $finish;
    end

endmodule

`default_nettype wire
