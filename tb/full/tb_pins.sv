// Full-partition link failure run of card_top at its pins
`default_nettype none
`timescale 1ns / 1ps

module tb_pins;
    import tb_pkg::*;

    localparam int LANES = 4;

    // format maximum at a nominal 125 MHz word clock, records per second
    localparam real FORMAT_MAXIMUM = 125.0e6 * 128.0 / 131.0 / 2.0;

    string run_name;
    string case_folder;
    int    timeout_us;
    int    seed;
    real   rate_floor;
    bit    full_rate;
    int    failing_lane;
    int    events_wanted;
    real   recovery_bound_us;
    int    window_partitions;
    int    poll_us;

    // board clocks, as in the top-level testbench
    real ref_ppm = 40.0;
    real host_ppm = -60.0;
    real lane_ppm [0:3] = '{100.0, -150.0, 60.0, -90.0};
    logic ref_clk = 1'b0;
    logic host_clk = 1'b0;

    initial forever #(20.0 * (1.0 + ref_ppm * 1.0e-6)) ref_clk = ~ref_clk;
    initial forever #(4.0 * (1.0 + host_ppm * 1.0e-6)) host_clk = ~host_clk;

    // pins
    logic        reset_n = 1'b0;
    wire         reload_n;
    wire  [7:0]  led;
    wire  [3:0]  link_clk;
    wire  [31:0] link_data;
    wire  [3:0]  link_status;
    wire         rgmii_rxc;
    wire  [3:0]  rgmii_rxd;
    wire         rgmii_rx_ctl;
    wire         rgmii_txc;
    wire  [3:0]  rgmii_txd;
    wire         rgmii_tx_ctl;
    wire         mdc;
    wire         mdio;
    wire         phy_reset_n;
    wire         flash_cs_n;
    wire         flash_mosi;
    wire         flash_miso;
    wire         flash_wp_n;
    wire         flash_hold_n;
    wire         flash_clk;

    pullup (mdio);
    pullup (flash_miso);

    card_top dut (
        .ref_clk(ref_clk), .reset_n(reset_n), .reload_n(reload_n), .led(led),
        .link_clk(link_clk), .link_data(link_data), .link_status(link_status),
        .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
    );

    assign flash_clk = dut.flash_clock.CCLK;

    spi_flash #(.SIZE_BYTES(1 << 22)) flash (
        .sck(flash_clk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
        .wp_n(flash_wp_n), .hold_n(flash_hold_n)
    );

    // host
    wire [7:0] host_data;
    wire       host_dv;
    wire       host_er;
    wire [7:0] card_data;
    wire       card_en;
    wire       card_er;

    gmii_host #(.LANES(LANES), .EXPECT_WORDS(1 << 16)) host (
        .host_clk(host_clk), .rx_data(host_data), .rx_dv(host_dv), .rx_er(host_er),
        .card_clk(rgmii_txc), .tx_data(card_data), .tx_en(card_en), .tx_er(card_er)
    );

    rgmii_phy phy (
        .host_clk(host_clk), .host_data(host_data), .host_dv(host_dv), .host_er(host_er),
        .card_data(card_data), .card_en(card_en), .card_er(card_er),
        .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl)
    );

    int errors = 0;

    task automatic miss(input string text);
        errors++;
        $display("miss %s", text);
    endtask

    int     lane_events [0:3] = '{0, 0, 0, 0};
    int     lane_clock_stops [0:3] = '{0, 0, 0, 0};
    int     lane_bad_blocks [0:3] = '{0, 0, 0, 0};
    longint lane_records_sent [0:3] = '{0, 0, 0, 0};

    // link senders, and the link events seen at the forwarded clock pin
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane++) begin : links
            link_sender #(.LANE(lane)) sender (
                .link_clk(link_clk[lane]),
                .link_data(link_data[8 * lane +: 8]),
                .link_status(link_status[lane])
            );

            `include "lane_events.svh"

            // A stop shows as a gap between rising edges of the forwarded
            // clock, which are 4 ns apart while it runs. We log it when the
            // clock comes back.
            real    last_edge = -1.0;
            longint records_previous = 0;
            bit     in_previous = 1'b0;
            real    last_block_seen = 0.0;
            int     hellos_seen = 0;

            always @(posedge link_clk[lane]) begin
                if (last_edge >= 0.0 && $realtime - last_edge > 100.0) begin
                    lane_clock_stops[lane]++;
                    open_event(EVENT_CLOCK);
                    if (lane_events[lane] <= EVENT_LIMIT) begin
                        event_start[lane_events[lane] - 1] = last_edge;
                        event_reference[lane_events[lane] - 1] = $realtime;
                        stop_length[lane_events[lane] - 1] = ($realtime - last_edge) / 1000.0;
                    end
                end
                last_edge = $realtime;

                if (sender.engine.hellos != hellos_seen) begin
                    hellos_seen = sender.engine.hellos;
                    if (hello_count < 64)
                        hello_time[hello_count] = $realtime;
                    hello_count++;
                end
                if (sender.engine.in_partition && !in_previous) begin
                    if (starts < LOG_LIMIT) begin
                        start_time[starts] = $realtime;
                        start_records[starts] = records_previous;
                        start_seq[starts] = sender.engine.current_seq;
                    end
                    starts++;
                end
                if (sender.engine.last_block_time != last_block_seen) begin
                    last_block_seen = sender.engine.last_block_time;
                    if (ends < LOG_LIMIT) begin
                        end_time[ends] = last_block_seen;
                        end_records[ends] = sender.engine.records_sent;
                    end
                    ends++;
                end
                in_previous = sender.engine.in_partition;
                records_previous = sender.engine.records_sent;
                lane_records_sent[lane] = sender.engine.records_sent;
            end

            // Inside a task Verilator 5.046 finds the sender only by its full
            // path from the generate scope.
            task automatic summary();
                real seconds;
                real rate;
                real percent;
                longint waits;

                seconds = (links[lane].sender.engine.last_block_time - links[lane].sender.engine.first_block_time) * 1.0e-9;
                rate = seconds > 0.0 ? links[lane].sender.engine.records_sent / seconds : 0.0;
                percent = 100.0 * rate * (1.0 + lane_ppm[lane] * 1.0e-6) / FORMAT_MAXIMUM;
                waits = links[lane].sender.engine.first_waits + links[lane].sender.engine.last_waits;
                $display("lane %0d: %0.2f M records/s, %0.2f %% of the format maximum, %0d partitions, %0d records in %0.1f us, credit wait %0d words, %0d hellos, %0d abandoned",
                         lane, rate / 1.0e6, percent, links[lane].sender.engine.partitions_sent, links[lane].sender.engine.records_sent,
                         seconds * 1.0e6, waits, links[lane].sender.engine.hellos, links[lane].sender.engine.abandoned);
                if (links[lane].sender.engine.partitions_sent == 0)
                    miss($sformatf("lane %0d: no partition sent", lane));
                if (lane != failing_lane && percent < rate_floor)
                    miss($sformatf("lane %0d: rate %0.2f %% of the format maximum, floor %0.2f %%", lane, percent,
                                   rate_floor));
                if (full_rate && waits > 0)
                    miss($sformatf("lane %0d: sender waited %0d words for credits", lane, waits));
            endtask
        end
    endgenerate

    function automatic bit all_came_up();
        return led[3:0] === 4'hF;
    endfunction

    function automatic bit senders_finished();
        return links[0].sender.engine.finished() && links[1].sender.engine.finished() &&
               links[2].sender.engine.finished() && links[3].sender.engine.finished();
    endfunction

    `include "register_poll.svh"

    task automatic set_up_lanes();
        links[0].sender.ppm = lane_ppm[0];
        links[1].sender.ppm = lane_ppm[1];
        links[2].sender.ppm = lane_ppm[2];
        links[3].sender.ppm = lane_ppm[3];
        for (int p = 0; p < 8; p++) begin
            links[0].sender.skew[p] = 0.001 * $urandom_range(500, 0);
            links[1].sender.skew[p] = 0.001 * $urandom_range(500, 0);
            links[2].sender.skew[p] = 0.001 * $urandom_range(500, 0);
            links[3].sender.skew[p] = 0.001 * $urandom_range(500, 0);
        end
        links[1].sender.skew[0] = 0.0;
        links[1].sender.skew[7] = 0.5;
    endtask

    initial begin
        real limit;

        if (!$value$plusargs("RUN=%s", run_name))
            $fatal(1, "FAIL: no +RUN=name");
        if (!$value$plusargs("CASE=%s", case_folder))
            $fatal(1, "FAIL %s: no +CASE=folder", run_name);
        if (!$value$plusargs("TIMEOUT_US=%d", timeout_us))
            timeout_us = 3000;
        if (!$value$plusargs("SEED=%d", seed))
            seed = 1;
        if (!$value$plusargs("RATE_FLOOR=%f", rate_floor))
            rate_floor = 0.0;
        full_rate = $test$plusargs("FULL_RATE");
        if (!$value$plusargs("FAILING_LANE=%d", failing_lane))
            failing_lane = -1;
        if (!$value$plusargs("EVENTS=%d", events_wanted))
            events_wanted = 0;
        if (!$value$plusargs("RECOVERY_US=%f", recovery_bound_us))
            recovery_bound_us = 370.0;
        if (!$value$plusargs("WINDOW_PARTITIONS=%d", window_partitions))
            window_partitions = 8;
        if (!$value$plusargs("POLL_US=%d", poll_us))
            poll_us = 0;
        void'($urandom(seed));
        $display("tb: %s at the pins, case %s", run_name, case_folder);

        set_up_lanes();
        links[0].sender.engine.load({case_folder, "/lane0_stream.hex"});
        links[1].sender.engine.load({case_folder, "/lane1_stream.hex"});
        links[2].sender.engine.load({case_folder, "/lane2_stream.hex"});
        links[3].sender.engine.load({case_folder, "/lane3_stream.hex"});
        host.scoreboard.load(case_folder);
        links[0].sender.start = 1'b1;
        links[1].sender.start = 1'b1;
        links[2].sender.start = 1'b1;
        links[3].sender.start = 1'b1;

        #1000;
        reset_n = 1'b1;
        #4000;
        host.configure(4'hF);
        polling = poll_us > 0;

        limit = timeout_us * 1000.0;
        while (!host.scoreboard.done() && $realtime < limit) begin
            #10000;
            if ($rtoi($realtime) % 100000 < 10000)
                $display("tb: %0.0f us, partitions sent %0d %0d %0d %0d, good %0d", $realtime / 1000.0,
                         links[0].sender.engine.partitions_sent, links[1].sender.engine.partitions_sent,
                         links[2].sender.engine.partitions_sent, links[3].sender.engine.partitions_sent,
                         host.scoreboard.partitions_good);
        end
        if (!host.scoreboard.done())
            miss($sformatf("reports missing at %0.0f us", $realtime / 1000.0));
        else begin
            while (!senders_finished() && $realtime < limit)
                #1000;
            #20000;
        end

        if (poll_us > 0)
            final_registers();
        host.scoreboard.final_check();
        links[0].summary();
        links[1].summary();
        links[2].summary();
        links[3].summary();
        case (failing_lane)
            0: links[0].failure_summary();
            1: links[1].failure_summary();
            2: links[2].failure_summary();
            3: links[3].failure_summary();
            default: ;
        endcase
        for (int l = 0; l < LANES; l++) begin
            if (l == failing_lane) begin
                $display("lane %0d: %0d events (%0d clock stops), %0d good partitions, %0d numbers dropped", l,
                         lane_events[l], lane_clock_stops[l], host.scoreboard.good_by_lane[l],
                         host.scoreboard.dropped_by_lane[l]);
                if (lane_events[l] != events_wanted)
                    miss($sformatf("lane %0d: %0d link events, the case plants %0d", l, lane_events[l], events_wanted));
            end else if (lane_events[l] != 0)
                miss($sformatf("lane %0d: %0d link events on a lane that should not fail", l, lane_events[l]));
        end

        if (!senders_finished())
            miss("a sender still holds traffic");
        errors += host.errors + host.scoreboard.errors + flash.protocol_errors;
        if (errors != 0)
            $fatal(1, "FAIL %s: %0d errors at %0.1f us", run_name, errors, $realtime / 1000.0);
        $display("PASS %s at %0.1f us", run_name, $realtime / 1000.0);
        $finish;
    end

    // hard stop well past the run's own time-out
    initial begin
        #1;
        #(2.0 * timeout_us * 1000.0 + 100000.0);
        $fatal(1, "FAIL %s: simulation did not end", run_name);
    end

endmodule

`default_nettype wire
