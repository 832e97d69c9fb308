// Self-checking testbench of the card at its pins
`default_nettype none
`timescale 1ns / 1ps

// Flash time limits of the card under test, in core clocks: 100 us for a page
// program and 600 us for an erase, a few times the flash model's 20 and
// 200 us, so that a flash stuck busy times out within a run. They reach
// flash_ctrl because its source is read after this file. The netlist keeps
// the card's own limits.
`ifndef NETLIST
`define FLASH_PROGRAM_LIMIT 7500
`define FLASH_ERASE_LIMIT 45000
`endif

module tb_top;
    import tb_pkg::*;

    localparam int LANES = 4;

    string test_name;
    string case_folder;
    int    timeout_us;
    int    seed;

    // board clocks, each with its own ppm offset
    real ref_ppm = 40.0;
    real host_ppm = -60.0;
    logic ref_clk = 1'b0;
    logic host_clk = 1'b0;
    bit ref_running = 1'b1;

    initial forever begin
        #(20.0 * (1.0 + ref_ppm * 1.0e-6));
        if (ref_running)
            ref_clk = ~ref_clk;
    end

    initial forever begin
        #(4.0 * (1.0 + host_ppm * 1.0e-6));
        host_clk = ~host_clk;
    end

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

    // Internal probes exist only in the RTL of the card, not in the card's
    // stand-in nor in the synthesized netlist.
`ifndef LOOPBACK
`ifndef NETLIST
`define PROBES
`endif
`endif

`ifdef LOOPBACK
    card_standin dut (
`else
    card_top dut (
`endif
        .ref_clk(ref_clk), .reset_n(reset_n), .reload_n(reload_n), .led(led),
        .link_clk(link_clk), .link_data(link_data), .link_status(link_status),
        .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
    );

    // The configuration clock leaves through USRMCLK, which has no pin.
    assign flash_clk = dut.flash_clock.CCLK;

    // Four megabytes, so the production area from 0x200000 has its own cells
    // instead of folding back onto the fallback image. MISO turns 30 ns after
    // the card's SCK flop falls: the routed paths to USRMCLK and back from
    // MISO at grade 7 with the assumed USRMCLK, board and flash figures
    // (doc/interface.rst, Flash read), more than the half period of 26.7 ns.
    spi_flash #(.SIZE_BYTES(1 << 22), .OUTPUT_DELAY_NS(30.0)) flash (
        .sck(flash_clk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
        .wp_n(flash_wp_n), .hold_n(flash_hold_n)
    );

    // link senders
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane++) begin : links
            link_sender #(.LANE(lane)) sender (
                .link_clk(link_clk[lane]),
                .link_data(link_data[8 * lane +: 8]),
                .link_status(link_status[lane])
            );
        end
    endgenerate

    // host
    wire [7:0] host_data;
    wire       host_dv;
    wire       host_er;
    wire [7:0] card_data;
    wire       card_en;
    wire       card_er;

    gmii_host #(.LANES(LANES)) host (
        .host_clk(host_clk), .rx_data(host_data), .rx_dv(host_dv), .rx_er(host_er),
        .card_clk(rgmii_txc), .tx_data(card_data), .tx_en(card_en), .tx_er(card_er)
    );

    rgmii_phy phy (
        .host_clk(host_clk), .host_data(host_data), .host_dv(host_dv), .host_er(host_er),
        .card_data(card_data), .card_en(card_en), .card_er(card_er),
        .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl)
    );

    // lane settings: ppm against nominal, per-pair skew up to 500 ps
    task automatic set_up_lanes();
        real lane_ppm [0:3];
        lane_ppm[0] = 100.0;
        lane_ppm[1] = -150.0;
        lane_ppm[2] = 60.0;
        lane_ppm[3] = -90.0;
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
        // the worst case on one lane: one pair early, one a full 500 ps late
        links[1].sender.skew[0] = 0.0;
        links[1].sender.skew[7] = 0.5;
    endtask

    task automatic load_case();
        links[0].sender.engine.load({case_folder, "/lane0_stream.hex"});
        links[1].sender.engine.load({case_folder, "/lane1_stream.hex"});
        links[2].sender.engine.load({case_folder, "/lane2_stream.hex"});
        links[3].sender.engine.load({case_folder, "/lane3_stream.hex"});
        host.scoreboard.load(case_folder);
    endtask

    task automatic start_senders();
        links[0].sender.start = 1'b1;
        links[1].sender.start = 1'b1;
        links[2].sender.start = 1'b1;
        links[3].sender.start = 1'b1;
    endtask

    function automatic bit senders_finished();
        return links[0].sender.engine.finished() && links[1].sender.engine.finished() &&
               links[2].sender.engine.finished() && links[3].sender.engine.finished();
    endfunction

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("%t tb: %s", $realtime, text);
    endtask

    task automatic wait_us(input real us);
        #(us * 1000.0);
    endtask

    // runs until every expected report has arrived, then a little longer to
    // catch extra ones
    task automatic wait_for_reports();
        real limit;
        limit = timeout_us * 1000.0;
        while (!host.scoreboard.done() && $realtime < limit)
            #1000;
        if (!host.scoreboard.done())
            fail($sformatf("time-out after %0d us with reports missing", timeout_us));
        else begin
            // a lane that retrains after its last fault still owes its hello
            while (!senders_finished() && $realtime < limit)
                #1000;
            wait_us(20.0);
        end
    endtask

    task automatic report_lanes();
        for (int l = 0; l < LANES; l++) begin
            case (l)
                0: show_lane(0, links[0].sender.engine.partitions_sent, links[0].sender.engine.abandoned,
                             links[0].sender.engine.hellos, links[0].sender.engine.first_waits + links[0].sender.engine.last_waits);
                1: show_lane(1, links[1].sender.engine.partitions_sent, links[1].sender.engine.abandoned,
                             links[1].sender.engine.hellos, links[1].sender.engine.first_waits + links[1].sender.engine.last_waits);
                2: show_lane(2, links[2].sender.engine.partitions_sent, links[2].sender.engine.abandoned,
                             links[2].sender.engine.hellos, links[2].sender.engine.first_waits + links[2].sender.engine.last_waits);
                default: show_lane(3, links[3].sender.engine.partitions_sent, links[3].sender.engine.abandoned,
                                   links[3].sender.engine.hellos, links[3].sender.engine.first_waits + links[3].sender.engine.last_waits);
            endcase
        end
    endtask

    task automatic show_lane(input int l, input int sent, input int lost, input int hellos, input longint waits);
        $display("lane %0d: %0d partitions sent, %0d abandoned, %0d hellos, %0d word times waiting for credit",
                 l, sent, lost, hellos, waits);
    endtask

    // register checks
    task automatic check_register(input logic [15:0] address, input logic [31:0] want, input string name);
        logic [31:0] value;
        host.read_register(address, value);
        if (value !== want)
            fail($sformatf("%s (%04x) reads %08x, expected %08x", name, address, value, want));
    endtask

    task automatic test_registers();
        logic [31:0] value;
        int lane_base;

        check_register(16'h0000, CARD_ID, "ID");
        host.write_register(16'h0002, 32'hA5C3_0F96);
        check_register(16'h0002, 32'hA5C3_0F96, "SCRATCH");

        // bad address and bad opcode in one request, between good ones
        host.op_count = 4;
        host.op_code[0] = 8'd1; host.op_address[0] = 16'h0000; host.op_data[0] = 0;
        host.op_code[1] = 8'd1; host.op_address[1] = 16'h0107; host.op_data[1] = 0;
        host.op_code[2] = 8'd7; host.op_address[2] = 16'h0002; host.op_data[2] = 0;
        host.op_code[3] = 8'd1; host.op_address[3] = 16'h0002; host.op_data[3] = 0;
        host.register_request();
        if (host.op_status[0] != 0 || host.op_data[0] != CARD_ID)
            fail("ID read beside bad operations");
        if (host.op_status[1] != 1)
            fail($sformatf("undefined lane offset gave status %0d", host.op_status[1]));
        if (host.op_status[2] != 2)
            fail($sformatf("opcode 7 gave status %0d", host.op_status[2]));
        if (host.op_status[3] != 0 || host.op_data[3] != 32'hA5C3_0F96)
            fail("SCRATCH read after bad operations");

        // counters after the traffic, then cleared by a write
        for (int l = 0; l < LANES; l++) begin
            lane_base = 16'h0100 + 16'h40 * l;
            host.read_register(16'(lane_base + 16'h09), value);
            if (value != lane_good_partitions(l))
                fail($sformatf("lane %0d PARTITIONS reads %0d, expected %0d", l, value, lane_good_partitions(l)));
            host.read_register(16'(lane_base + 16'h11), value);
            if (value != host.scoreboard.next_number[l])
                fail($sformatf("lane %0d DATAGRAMS reads %0d, expected %0d", l, value, host.scoreboard.next_number[l]));
            host.write_register(16'(lane_base + 16'h09), 32'h1234_5678);
            check_register(16'(lane_base + 16'h09), 32'h0, "PARTITIONS after clear");
        end
    endtask

    function automatic int lane_good_partitions(input int l);
        int count;
        int base;
        count = 0;
        base = l * host.scoreboard.EXPECT_WORDS;
        for (int i = 0; i < host.scoreboard.result_total[l]; i++)
            if (host.scoreboard.expected[base + host.scoreboard.result_queue[base + i]][59])
                count++;
        return count;
    endfunction

    // resets of one domain at a time, in mid-traffic
    task automatic excuse_in_flight();
        for (int seq = 0; seq < 65536; seq++) begin
            if (links[0].sender.engine.final_block_time[seq] > 0.0) host.scoreboard.excuse(0, seq);
            if (links[1].sender.engine.final_block_time[seq] > 0.0) host.scoreboard.excuse(1, seq);
            if (links[2].sender.engine.final_block_time[seq] > 0.0) host.scoreboard.excuse(2, seq);
            if (links[3].sender.engine.final_block_time[seq] > 0.0) host.scoreboard.excuse(3, seq);
        end
        if (links[0].sender.engine.in_partition) host.scoreboard.excuse(0, links[0].sender.engine.current_seq);
        if (links[1].sender.engine.in_partition) host.scoreboard.excuse(1, links[1].sender.engine.current_seq);
        if (links[2].sender.engine.in_partition) host.scoreboard.excuse(2, links[2].sender.engine.current_seq);
        if (links[3].sender.engine.in_partition) host.scoreboard.excuse(3, links[3].sender.engine.current_seq);
    endtask

    task automatic read_id_now(input string after);
        logic [31:0] value;
        host.read_register(16'h0000, value);
        if (value !== CARD_ID)
            fail($sformatf("ID read right after the %s reset gave %08x", after, value));
    endtask

    task automatic test_resets();
        logic [31:0] value;

        host.scoreboard.lenient = 1'b1;
        while (host.scoreboard.partitions_good < 8 && $realtime < timeout_us * 500.0)
            #1000;

        // one link domain
        $display("%t tb: link 2 reset", $realtime);
        force dut.lane_reset[2] = 1'b1;
        wait_us(1.0);
        @(posedge dut.lane_sclk[2]);
        release dut.lane_reset[2];
        wait_us(5.0);

        // receive domain, and a request whose first byte meets the first clock after it
        $display("%t tb: rx reset", $realtime);
        force dut.rx_reset = 1'b1;
        wait_us(1.0);
        @(posedge host_clk);
        release dut.rx_reset;
        read_id_now("receive");

        // transmit domain, with an answer waiting behind it
        $display("%t tb: tx reset", $realtime);
        fork
            begin
                wait_us(0.3);
                force dut.tx_reset = 1'b1;
                wait_us(2.0);
                @(posedge dut.tx_clk);
                release dut.tx_reset;
            end
            read_id_now("transmit");
        join

        // core domain
        $display("%t tb: core reset", $realtime);
        force dut.core_reset = 1'b1;
        force dut.core_reset_lane = 4'hf;
        excuse_in_flight();
        wait_us(2.0);
        @(posedge dut.core_clk);
        release dut.core_reset;
        release dut.core_reset_lane;
        read_id_now("core");
        host.configure(4'hF);
        host.read_register(16'h0002, value);

        wait_for_reports();
        if (host.scoreboard.lane_restarts < 2 * LANES)
            fail($sformatf("%0d lane-restarted reports, expected %0d", host.scoreboard.lane_restarts, 2 * LANES));
    endtask

    // protocol corner cases from the link and lane models

    function automatic int sender_hellos(input int l);
        case (l)
            0: return links[0].sender.engine.hellos;
            1: return links[1].sender.engine.hellos;
            2: return links[2].sender.engine.hellos;
            default: return links[3].sender.engine.hellos;
        endcase
    endfunction

    function automatic int sender_clock_stop(input int l);
        case (l)
            0: return links[0].sender.engine.clock_stop;
            1: return links[1].sender.engine.clock_stop;
            2: return links[2].sender.engine.clock_stop;
            default: return links[3].sender.engine.clock_stop;
        endcase
    endfunction

    task automatic stop_sender_clock(input int l, input int words);
        case (l)
            0: links[0].sender.engine.clock_stop = words;
            1: links[1].sender.engine.clock_stop = words;
            2: links[2].sender.engine.clock_stop = words;
            default: links[3].sender.engine.clock_stop = words;
        endcase
    endtask

    function automatic int good_since(input int l, input real since);
        int count;
        count = 0;
        for (int seq = 0; seq < 65536; seq++)
            if (host.scoreboard.by_results[l * 65536 + seq] && host.scoreboard.final_time[l * 65536 + seq] > since)
                count++;
        return count;
    endfunction

    task automatic expect_carry_on(input int l, input real since, input string what);
        int good;
        good = good_since(l, since);
        $display("lane %0d: %0d good partitions after the %s", l, good, what);
        if (good < 2)
            fail($sformatf("lane %0d gave %0d good partitions after the %s, expected at least 2", l, good, what));
    endtask

    task automatic wait_lane_active(input int l, input real limit_us, output real at);
        real limit;
        limit = $realtime + limit_us * 1000.0;
        while (led[l] !== 1'b1 && $realtime < limit)
            #100;
        at = $realtime;
        if (led[l] !== 1'b1)
            fail($sformatf("lane %0d not active within %0.0f us", l, limit_us));
    endtask

    function automatic logic [15:0] lane_register(input int l, input logic [5:0] offset);
        return 16'(16'h0100 + 16'h40 * l + offset);
    endfunction

    // A core reset lands after the first lane shows active and before that
    // lane's sender has answered with its hello.
    task automatic test_core_reset_before_hello();
        int target;
        real started;
        real reset_end;
        real active_at;

        host.scoreboard.lenient = 1'b1;
        while (!(led[0] === 1'b1 || led[1] === 1'b1 || led[2] === 1'b1 || led[3] === 1'b1) &&
               $realtime < timeout_us * 500.0)
            #10;
        target = led[0] === 1'b1 ? 0 : led[1] === 1'b1 ? 1 : led[2] === 1'b1 ? 2 : 3;
        if (led[target] !== 1'b1)
            fail("no lane went active");
        if (sender_hellos(target) != 0)
            fail($sformatf("lane %0d sender had sent its hello before the reset", target));

        $display("%t tb: lane %0d active, core reset before its hello", $realtime, target);
        force dut.core_reset = 1'b1;
        force dut.core_reset_lane = 4'hf;
        excuse_in_flight();
        wait_us(2.0);
        @(posedge dut.core_clk);
        release dut.core_reset;
        release dut.core_reset_lane;
        reset_end = $realtime;
        read_id_now("core");
        host.configure(4'hF);

        wait_lane_active(target, 200.0, active_at);
        $display("%t tb: lane %0d active again %0.1f us after the reset", $realtime, target,
                 (active_at - reset_end) / 1000.0);
        started = $realtime;

        wait_for_reports();
        if (host.scoreboard.lane_restarts != 2 * LANES)
            fail($sformatf("%0d lane-restarted reports, expected %0d", host.scoreboard.lane_restarts, 2 * LANES));
        if (host.scoreboard.dropped_by_lane[target] != 0)
            fail($sformatf("lane %0d dropped %0d numbers", target, host.scoreboard.dropped_by_lane[target]));
        if (host.scoreboard.good_by_lane[target] != host.scoreboard.result_total[target])
            fail($sformatf("lane %0d gave %0d good partitions of %0d", target, host.scoreboard.good_by_lane[target],
                           host.scoreboard.result_total[target]));
        for (int l = 0; l < LANES; l++)
            expect_carry_on(l, reset_end, "core reset");
    endtask

    // Lane 1 reboots as the card shows active, lane 3 once its sender has
    // read the first active status word and before the second, so neither
    // has sent its hello. The even lanes reboot from their streams right
    // after their first hello.
    task automatic reboot_lane_1();
        real active_at;
        wait_lane_active(1, 200.0, active_at);
        if (sender_hellos(1) != 0)
            fail("lane 1 sender had sent its hello before the reboot");
        $display("%t tb: lane 1 active, sender reboots", $realtime);
        links[1].sender.engine.reboot();
    endtask

    task automatic reboot_lane_3();
        while (!(links[3].sender.engine.previous_valid && links[3].sender.engine.previous[23:22] == 2'd1) &&
               $realtime < timeout_us * 500.0)
            #4;
        if (sender_hellos(3) != 0)
            fail("lane 3 sender had sent its hello before the reboot");
        $display("%t tb: lane 3 sender has read one active word, reboots", $realtime);
        links[3].sender.engine.reboot();
    endtask

    task automatic test_reboot_after_active();
        real rebooted_at;
        logic [31:0] value;

        fork
            reboot_lane_1();
            reboot_lane_3();
        join
        rebooted_at = $realtime;

        wait_for_reports();
        for (int l = 0; l < LANES; l++) begin
            if (sender_hellos(l) < (l % 2 == 0 ? 2 : 1))
                fail($sformatf("lane %0d sent %0d hellos after its reboot", l, sender_hellos(l)));
            if (led[l] !== 1'b1) begin
                host.read_register(lane_register(l, 6'h01), value);
                fail($sformatf("lane %0d not active at the end, LANE_STATUS %08x", l, value));
            end
        end
        for (int l = 0; l < LANES; l++)
            expect_carry_on(l, rebooted_at, "reboot");
    endtask

    // Each stop from the stream gets a second one behind it. The gap grows
    // from lane to lane, so the clock monitor sees the clock come back only
    // on the later lanes.
    int clock_gap_words [0:3] = '{10, 40, 100, 400};
    int clock_stops_added [0:3] = '{0, 0, 0, 0};
    real clock_last_stop = 0.0;

    task automatic double_clock_stops(input int l);
        forever begin
            while (sender_clock_stop(l) == 0)
                #8;
            while (sender_clock_stop(l) != 0)
                #8;
            #(8.0 * clock_gap_words[l]);
            stop_sender_clock(l, 40);
            clock_stops_added[l]++;
            if ($realtime > clock_last_stop)
                clock_last_stop = $realtime;
            while (sender_clock_stop(l) != 0)
                #8;
        end
    endtask

    task automatic test_double_clock_stop();
        logic [31:0] value;
        logic [31:0] losses_before [0:3];

        // counts from before the first training, which may include the start
        for (int l = 0; l < LANES; l++)
            host.read_register(lane_register(l, 6'h12), losses_before[l]);
        if (led[0] === 1'b1 || led[1] === 1'b1 || led[2] === 1'b1 || led[3] === 1'b1)
            fail("a lane was active before the clock monitors started");
        fork
            double_clock_stops(0);
            double_clock_stops(1);
            double_clock_stops(2);
            double_clock_stops(3);
        join_none

        wait_for_reports();
        for (int l = 0; l < LANES; l++) begin
            host.read_register(lane_register(l, 6'h12), value);
            value -= losses_before[l];
            $display("lane %0d: %0d double stops, CLOCK_LOSSES %0d, gap %0d words", l, clock_stops_added[l],
                     value, clock_gap_words[l]);
            if (clock_stops_added[l] == 0)
                fail($sformatf("lane %0d had no clock stop", l));
            if (value < clock_stops_added[l] || value > 2 * clock_stops_added[l])
                fail($sformatf("lane %0d CLOCK_LOSSES %0d for %0d double stops", l, value, clock_stops_added[l]));
            if (clock_gap_words[l] >= 100 && value != 2 * clock_stops_added[l])
                fail($sformatf("lane %0d CLOCK_LOSSES %0d, expected a loss for each of %0d stops", l, value,
                               2 * clock_stops_added[l]));
            expect_carry_on(l, clock_last_stop, "last clock stop");
        end
    endtask

    // LANE_CONTROL bit 1 twice, the second write while the lane is still in
    // the training that the first one started.
    task automatic test_force_training_twice();
        logic [31:0] value;
        real first_at;
        real second_at;
        real active_at;

        host.scoreboard.lenient = 1'b1;
        while (!(links[0].sender.engine.partitions_sent >= 1 && links[0].sender.engine.in_partition) &&
               $realtime < timeout_us * 500.0)
            #100;
        if (!links[0].sender.engine.in_partition)
            fail("lane 0 never in a partition");

        host.write_register(16'h0100, 32'h3);
        first_at = $realtime;
        wait_us(2.0);
        host.write_register(16'h0100, 32'h3);
        second_at = $realtime;
        $display("%t tb: lane 0 force training written twice, %0.1f us apart, lane %s", $realtime,
                 (second_at - first_at) / 1000.0, led[0] === 1'b1 ? "active" : "training");
        if (led[0] === 1'b1)
            fail("lane 0 still active after force training");

        wait_lane_active(0, 300.0, active_at);
        if (led[0] === 1'b1)
            $display("%t tb: lane 0 active again %0.1f us after the second write", $realtime,
                     (active_at - second_at) / 1000.0);
        else begin
            host.read_register(lane_register(0, 6'h01), value);
            $display("%t tb: lane 0 LANE_STATUS %08x (state %0d, aligned %0d)", $realtime, value, value[1:0],
                     value[20]);
        end
        wait_for_reports();
        expect_carry_on(0, second_at, "forced trainings");
    endtask

    // flash window
    localparam logic [15:0] FLASH_CMD = 16'h0040;
    localparam logic [15:0] FLASH_ADDR = 16'h0041;
    localparam logic [15:0] FLASH_STATUS = 16'h0042;
    localparam logic [15:0] FLASH_LEN = 16'h0043;
    localparam logic [15:0] RELOAD = 16'h0044;
    localparam logic [15:0] FLASH_DATA = 16'h0080;
    localparam logic [31:0] RELOAD_KEY = 32'h5245_4C44;

    localparam int PATTERN_PRODUCTION = 0;
    localparam int PATTERN_FALLBACK = 1;
    localparam int PATTERN_FALLBACK_NEW = 2;

    real reload_fell_at = -1.0;
    bit  reload_watched = 1'b0;

    always @(reload_n)
        if (reload_watched && reload_n !== 1'b1 && reload_fell_at < 0.0)
            reload_fell_at = $realtime;

    function automatic logic [7:0] page_byte(input int pattern, input int i);
        case (pattern)
            PATTERN_PRODUCTION: return 8'(i * 37 + 11);
            PATTERN_FALLBACK: return 8'(i) ^ 8'hA5;
            default: return 8'(255 - 3 * i);
        endcase
    endfunction

    function automatic logic [31:0] page_word(input int pattern, input int k);
        return {page_byte(pattern, 4 * k), page_byte(pattern, 4 * k + 1), page_byte(pattern, 4 * k + 2),
                page_byte(pattern, 4 * k + 3)};
    endfunction

    // images already in the flash, written straight into the model
    task automatic preload_page(input int base, input int pattern);
        for (int i = 0; i < 256; i++)
            flash.memory[base + i] = page_byte(pattern, i);
    endtask

    task automatic check_flash_page(input int base, input int pattern, input string what);
        int wrong;
        wrong = 0;
        for (int i = 0; i < 256; i++)
            if (flash.memory[base + i] !== page_byte(pattern, i))
                wrong++;
        if (wrong != 0)
            fail($sformatf("%s: %0d bytes of the flash page at %06x differ", what, wrong, base));
    endtask

    task automatic check_flash_erased(input int base, input string what);
        int wrong;
        wrong = 0;
        for (int i = 0; i < 65536; i++)
            if (flash.memory[base + i] !== 8'hFF)
                wrong++;
        if (wrong != 0)
            fail($sformatf("%s: %0d bytes of the sector at %06x not erased", what, wrong, base));
    endtask

    task automatic fill_page_buffer(input int pattern, input bit inverted);
        host.op_count = 64;
        for (int k = 0; k < 64; k++) begin
            host.op_code[k] = 8'd2;
            host.op_address[k] = FLASH_DATA + 16'(k);
            host.op_data[k] = inverted ? ~page_word(pattern, k) : page_word(pattern, k);
        end
        host.register_request();
        for (int k = 0; k < 64; k++)
            if (host.op_status[k] != 0)
                fail($sformatf("FLASH_DATA[%0d] write gave status %0d", k, host.op_status[k]));
    endtask

    task automatic check_page_buffer(input int pattern, input string what);
        int wrong;
        int first;
        host.op_count = 64;
        for (int k = 0; k < 64; k++) begin
            host.op_code[k] = 8'd1;
            host.op_address[k] = FLASH_DATA + 16'(k);
            host.op_data[k] = 32'h0;
        end
        host.register_request();
        wrong = 0;
        first = -1;
        for (int k = 0; k < 64; k++)
            if (host.op_status[k] != 0 || host.op_data[k] !== page_word(pattern, k)) begin
                if (first < 0)
                    first = k;
                wrong++;
            end
        if (wrong != 0)
            fail($sformatf("%s: %0d page buffer words differ, FLASH_DATA[%0d] reads %08x, expected %08x", what,
                           wrong, first, host.op_data[first], page_word(pattern, first)));
    endtask

    // FLASH_ADDR, FLASH_LEN and FLASH_CMD in one request, then FLASH_STATUS
    // at once, which still shows busy for any command that was accepted
    task automatic start_flash(input logic [31:0] command, input logic [31:0] address, input logic [31:0] length,
                               output logic [31:0] status);
        host.op_count = 4;
        host.op_code[0] = 8'd2; host.op_address[0] = FLASH_ADDR; host.op_data[0] = address;
        host.op_code[1] = 8'd2; host.op_address[1] = FLASH_LEN; host.op_data[1] = length;
        host.op_code[2] = 8'd2; host.op_address[2] = FLASH_CMD; host.op_data[2] = command;
        host.op_code[3] = 8'd1; host.op_address[3] = FLASH_STATUS; host.op_data[3] = 32'h0;
        host.register_request();
        for (int i = 0; i < 4; i++)
            if (host.op_status[i] != 0)
                fail($sformatf("flash command %08x: operation %0d gave status %0d", command, i, host.op_status[i]));
        status = host.op_data[3];
    endtask

    task automatic wait_flash(input string what, output logic [31:0] status);
        real began;
        real limit;
        began = $realtime;
        limit = $realtime + 2000000.0;
        host.read_register(FLASH_STATUS, status);
        while (status[0] === 1'b1 && $realtime < limit) begin
            wait_us(5.0);
            host.read_register(FLASH_STATUS, status);
        end
        if (status[0] !== 1'b0)
            fail($sformatf("%s: FLASH_STATUS %08x after 2 ms", what, status));
        $display("%t tb: %s done in %0.1f us, FLASH_STATUS %08x", $realtime, what, ($realtime - began) / 1000.0,
                 status);
    endtask

    // an accepted command shows busy at once and ends with want_status
    task automatic run_flash(input logic [31:0] command, input logic [31:0] address, input logic [31:0] length,
                             input string what, input logic [31:0] want_status);
        logic [31:0] status;
        start_flash(command, address, length, status);
        if (status !== 32'h1)
            fail($sformatf("%s: FLASH_STATUS %08x right after the command, expected busy alone", what, status));
        wait_flash(what, status);
        if (status !== want_status)
            fail($sformatf("%s: FLASH_STATUS %08x at the end, expected %08x", what, status, want_status));
    endtask

    task automatic read_flash_page(input int base, input int pattern, input string what);
        fill_page_buffer(pattern, 1'b1);
        run_flash(32'd1, base, 32'd256, what, 32'h0);
        check_page_buffer(pattern, what);
    endtask

    task automatic refuse_flash(input logic [31:0] command, input logic [31:0] address, input string what);
        logic [31:0] status;
        start_flash(command, address, 32'd256, status);
        if (status !== 32'h2)
            fail($sformatf("%s: FLASH_STATUS %08x, expected the error bit alone", what, status));
    endtask

    task automatic test_flash();
        logic [31:0] status;
        logic [31:0] value;
        int programs;
        int erases;
        real reload_sent;
        real reload_answered;

        // the card has a golden image and an older production image
        preload_page(24'h200000, PATTERN_FALLBACK);
        preload_page(24'h1FFF00, PATTERN_FALLBACK);
        flash.memory[24'h1FFFFF] = 8'h00;
        flash.memory[24'h1EFFFF] = 8'h3C;
        programs = flash.programs;
        erases = flash.erases;

        check_register(FLASH_STATUS, 32'h0, "FLASH_STATUS after reset");
        if (reload_n !== 1'b1)
            fail($sformatf("reload_n is %b after reset", reload_n));
        reload_watched = 1'b1;
        host.write_register(RELOAD, RELOAD_KEY ^ 32'h1);

        // flash status register
        host.write_register(FLASH_DATA, 32'hFFFF_FFFF);
        run_flash(32'd4, 32'h0, 32'd1, "status read", 32'h0);
        host.read_register(FLASH_DATA, value);
        if (value[31:24] !== 8'h00)
            fail($sformatf("flash status byte %02x, expected 00", value[31:24]));

        // Erase the last production sector. While it runs, writes to the
        // window must be ignored and raise the error bit, and FLASH_DATA
        // reads as zero until the erase ends.
        fill_page_buffer(PATTERN_PRODUCTION, 1'b0);
        start_flash(32'd3, 32'h001F_0000, 32'd256, status);
        if (status !== 32'h1)
            fail($sformatf("erase: FLASH_STATUS %08x right after the command, expected busy alone", status));

        host.op_count = 7;
        host.op_code[0] = 8'd2; host.op_address[0] = FLASH_CMD; host.op_data[0] = 32'd4;
        host.op_code[1] = 8'd2; host.op_address[1] = FLASH_ADDR; host.op_data[1] = 32'h00AB_CDEF;
        host.op_code[2] = 8'd2; host.op_address[2] = FLASH_DATA + 16'd5; host.op_data[2] = 32'hDEAD_BEEF;
        host.op_code[3] = 8'd1; host.op_address[3] = FLASH_STATUS; host.op_data[3] = 32'h0;
        host.op_code[4] = 8'd1; host.op_address[4] = FLASH_CMD; host.op_data[4] = 32'h0;
        host.op_code[5] = 8'd1; host.op_address[5] = FLASH_ADDR; host.op_data[5] = 32'h0;
        host.op_code[6] = 8'd1; host.op_address[6] = FLASH_DATA + 16'd5; host.op_data[6] = 32'h0;
        host.register_request();
        for (int i = 0; i < 7; i++)
            if (host.op_status[i] != 0)
                fail($sformatf("writes while busy: operation %0d gave status %0d", i, host.op_status[i]));
        if (host.op_data[3] !== 32'h3)
            fail($sformatf("FLASH_STATUS %08x after writes while busy, expected busy and error", host.op_data[3]));
        if (host.op_data[4] !== 32'h3)
            fail($sformatf("FLASH_CMD %08x after a write while busy, expected 00000003", host.op_data[4]));
        if (host.op_data[5] !== 32'h001F_0000)
            fail($sformatf("FLASH_ADDR %08x after a write while busy, expected 001F0000", host.op_data[5]));
        if (host.op_data[6] !== 32'h0)
            fail($sformatf("FLASH_DATA[5] %08x while busy, expected 00000000", host.op_data[6]));

        wait_flash("erase at 1F0000", status);
        if (status !== 32'h2)
            fail($sformatf("FLASH_STATUS %08x after the erase, expected the error bit held", status));
        erases++;
        if (flash.erases != erases)
            fail($sformatf("flash saw %0d erases, expected %0d", flash.erases, erases));
        check_flash_erased(24'h1F0000, "erase at 1F0000");
        check_flash_page(24'h200000, PATTERN_FALLBACK, "golden page after the production erase");
        if (flash.memory[24'h1EFFFF] !== 8'h3C)
            fail("erase at 1F0000 reached the sector below");

        // The buffer survives the erase and the ignored write. The page has
        // one read port, which the engine holds while a program runs, so
        // words away from the engine's must read as zero until it ends.
        host.read_register(FLASH_DATA + 16'd5, value);
        if (value !== page_word(PATTERN_PRODUCTION, 5))
            fail($sformatf("FLASH_DATA[5] %08x after the erase, expected %08x", value, page_word(PATTERN_PRODUCTION, 5)));

        // program and read back a production page
        start_flash(32'd2, 32'h001F_0100, 32'd256, status);
        if (status !== 32'h1)
            fail($sformatf("program at 1F0100: FLASH_STATUS %08x right after the command, expected busy alone", status));
        host.op_count = 4;
        host.op_code[0] = 8'd1; host.op_address[0] = FLASH_DATA;          host.op_data[0] = 32'h0;
        host.op_code[1] = 8'd1; host.op_address[1] = FLASH_DATA + 16'd37; host.op_data[1] = 32'h0;
        host.op_code[2] = 8'd1; host.op_address[2] = FLASH_DATA + 16'd63; host.op_data[2] = 32'h0;
        host.op_code[3] = 8'd1; host.op_address[3] = FLASH_STATUS;        host.op_data[3] = 32'h0;
        host.register_request();
        if (host.op_data[3] !== 32'h1)
            fail($sformatf("program at 1F0100: FLASH_STATUS %08x after the page reads, expected busy", host.op_data[3]));
        for (int i = 0; i < 3; i++)
            if (host.op_status[i] != 0 || host.op_data[i] !== 32'h0)
                fail($sformatf("FLASH_DATA read %0d during a program: status %0d, %08x, expected 00000000", i,
                               host.op_status[i], host.op_data[i]));
        wait_flash("program at 1F0100", status);
        if (status !== 32'h0)
            fail($sformatf("program at 1F0100: FLASH_STATUS %08x at the end, expected 00000000", status));
        host.read_register(FLASH_DATA + 16'd37, value);
        if (value !== page_word(PATTERN_PRODUCTION, 37))
            fail($sformatf("FLASH_DATA[37] %08x after the program, expected %08x", value, page_word(PATTERN_PRODUCTION, 37)));
        programs++;
        if (flash.programs != programs)
            fail($sformatf("flash saw %0d programs, expected %0d", flash.programs, programs));
        check_flash_page(24'h1F0100, PATTERN_PRODUCTION, "program at 1F0100");
        read_flash_page(32'h001F_0100, PATTERN_PRODUCTION, "read back at 1F0100");

        // the golden image and the jump page are refused without bit 31
        fill_page_buffer(PATTERN_FALLBACK_NEW, 1'b0);
        refuse_flash(32'd2, 32'h0020_0000, "program at 200000");
        refuse_flash(32'd3, 32'h0020_0000, "erase at 200000");
        refuse_flash(32'd2, 32'h003F_FF00, "program at 3FFF00");
        refuse_flash(32'd3, 32'h003F_0000, "erase at 3F0000");
        if (flash.programs != programs || flash.erases != erases)
            fail($sformatf("refused commands reached the flash: %0d programs, %0d erases", flash.programs,
                           flash.erases));
        check_flash_page(24'h200000, PATTERN_FALLBACK, "golden page after refusals");
        read_flash_page(32'h0020_0000, PATTERN_FALLBACK, "read of the golden page after refusals");

        // and allowed with it
        run_flash(32'h8000_0003, 32'h0020_0000, 32'd256, "erase at 200000 with bit 31", 32'h0);
        erases++;
        if (flash.erases != erases)
            fail($sformatf("flash saw %0d erases, expected %0d", flash.erases, erases));
        check_flash_erased(24'h200000, "erase at 200000 with bit 31");
        check_flash_page(24'h1F0100, PATTERN_PRODUCTION, "production page after the golden erase");
        fill_page_buffer(PATTERN_FALLBACK_NEW, 1'b0);
        run_flash(32'h8000_0002, 32'h0020_0000, 32'd256, "program at 200000 with bit 31", 32'h0);
        programs++;
        if (flash.programs != programs)
            fail($sformatf("flash saw %0d programs, expected %0d", flash.programs, programs));
        read_flash_page(32'h0020_0000, PATTERN_FALLBACK_NEW, "read back at 200000");

        // Reload. The response must leave first, and PROGRAMN falls 7,500
        // core clocks (100 us) after the write reaches the register bus,
        // which is somewhere between sending the request and its answer.
        if (reload_fell_at >= 0.0)
            fail($sformatf("reload_n went low at %0.1f us without the key", reload_fell_at / 1000.0));
        check_register(RELOAD, 32'h0, "RELOAD");
        reload_sent = $realtime;
        host.write_register(RELOAD, RELOAD_KEY);
        reload_answered = $realtime;
        if (reload_fell_at >= 0.0)
            fail($sformatf("reload_n went low %0.2f us after the RELOAD request was sent, before its answer",
                           (reload_fell_at - reload_sent) / 1000.0));

        start_flash(32'd4, 32'h0, 32'd1, status);
        if (status !== 32'h2)
            fail($sformatf("flash command after RELOAD: FLASH_STATUS %08x, expected the error bit alone", status));

        while (reload_fell_at < 0.0 && $realtime < reload_sent + 150000.0)
            #100;
        if (reload_fell_at < 0.0)
            fail("reload_n still high 150 us after RELOAD");
        else begin
            $display("%t tb: reload_n low %0.2f us after the RELOAD request, answer after %0.2f us", $realtime,
                     (reload_fell_at - reload_sent) / 1000.0, (reload_answered - reload_sent) / 1000.0);
            if (reload_fell_at < reload_sent + 99900.0 || reload_fell_at > reload_answered + 100100.0)
                fail($sformatf("reload_n low %0.2f us after the RELOAD request, expected 100 us",
                               (reload_fell_at - reload_sent) / 1000.0));
        end
        wait_us(10.0);
        if (reload_n !== 1'b0)
            fail("reload_n did not stay low");
    endtask

    // requests that meet on one address or resource

    localparam logic [15:0] SCRATCH = 16'h0002;
    localparam logic [15:0] CARD_IP = 16'h0012;
    localparam logic [15:0] DEST_PORT = 16'h0017;
    localparam logic [15:0] RESULT_ENABLE = 16'h0018;

    // every register answer as it arrives, operations flattened eight to an answer
    int          answer_count = 0;
    logic [15:0] answer_tag [0:255];
    int          answer_operations [0:255];
    logic [7:0]  answer_status [0:2047];
    logic [31:0] answer_data [0:2047];
    real         answer_time [0:255];

    int answers_base = 0;

    task automatic watch_answers();
        int seen;
        int slot;
        seen = host.responses;
        answers_base = seen;
        forever begin
            while (host.responses == seen)
                @(posedge host_clk);
            seen = host.responses;
            slot = answer_count % 256;
            answer_tag[slot] = {host.response[2], host.response[3]};
            answer_operations[slot] = (host.response_length - 8) / 8;
            for (int i = 0; i < 8 && i < answer_operations[slot]; i++) begin
                answer_status[8 * slot + i] = host.response[9 + 8 * i];
                answer_data[8 * slot + i] = {host.response[12 + 8 * i], host.response[13 + 8 * i],
                                             host.response[14 + 8 * i], host.response[15 + 8 * i]};
            end
            answer_time[slot] = $realtime;
            answer_count++;
        end
    endtask

    // The host's own request tasks return in the clock the answer arrives,
    // which can be before the watcher has taken it.
    task automatic catch_up_answers();
        while (answer_count != host.responses - answers_base)
            #10;
    endtask

    task automatic wait_answers(input int count, input real limit_us);
        real limit;
        limit = $realtime + limit_us * 1000.0;
        while (answer_count < count && $realtime < limit)
            #100;
    endtask

    // requests built by hand, so that a frame can carry anything
    int payload_length = 0;

    task automatic begin_request(input logic [15:0] tag, input int operations);
        host.put16(42 + payload_length, 16'hDA67);
        host.put16(44 + payload_length, tag);
        host.put16(46 + payload_length, 16'(operations));
        host.put16(48 + payload_length, 16'h0000);
        payload_length += 8;
    endtask

    task automatic add_operation(input logic [7:0] code, input logic [15:0] address, input logic [31:0] data);
        host.put8(42 + payload_length, code);
        host.put8(43 + payload_length, 8'h00);
        host.put16(44 + payload_length, address);
        host.put32(46 + payload_length, data);
        payload_length += 8;
    endtask

    task automatic send_request_frame();
        host.send_udp(host.register_source_port, 16'hDA00, payload_length);
        payload_length = 0;
    endtask

    task automatic expect_answer(input int slot, input logic [15:0] tag, input int operations, input string what);
        if (answer_tag[slot % 256] !== tag || answer_operations[slot % 256] != operations)
            fail($sformatf("%s: answer with tag %04x and %0d operations, expected tag %04x and %0d", what,
                           answer_tag[slot % 256], answer_operations[slot % 256], tag, operations));
        for (int i = 0; i < operations && i < 8; i++)
            if (answer_status[8 * (slot % 256) + i] !== 8'd0)
                fail($sformatf("%s: operation %0d gave status %0d", what, i, answer_status[8 * (slot % 256) + i]));
    endtask

    task automatic expect_data(input int slot, input int operation, input logic [31:0] want, input string what);
        if (answer_data[8 * (slot % 256) + operation] !== want)
            fail($sformatf("%s: operation %0d returned %08x, expected %08x", what, operation,
                           answer_data[8 * (slot % 256) + operation], want));
    endtask

    // One address four times in a request, a second request behind the
    // first in one frame, eight request frames back to back, two ARP
    // requests back to back, and a write to CARD_IP.
    task automatic test_host_requests();
        int first;
        int arp_before;
        int errors_before;
        logic [31:0] value;

        fork
            watch_answers();
        join_none
        #1;

        // one address, in order
        catch_up_answers();
        first = answer_count;
        begin_request(16'h7001, 5);
        add_operation(8'd2, SCRATCH, 32'h1111_0001);
        add_operation(8'd1, SCRATCH, 32'h0);
        add_operation(8'd2, SCRATCH, 32'h1111_0002);
        add_operation(8'd2, SCRATCH, 32'h1111_0003);
        add_operation(8'd1, SCRATCH, 32'h0);
        send_request_frame();
        wait_answers(first + 1, 100.0);
        if (answer_count != first + 1)
            fail($sformatf("%0d answers to one request", answer_count - first));
        expect_answer(first, 16'h7001, 5, "one address five times");
        expect_data(first, 1, 32'h1111_0001, "read after a write");
        expect_data(first, 4, 32'h1111_0003, "read after two writes");

        // a second request in the same frame is not carried out
        catch_up_answers();
        first = answer_count;
        begin_request(16'h7002, 2);
        add_operation(8'd2, SCRATCH, 32'h2222_0001);
        add_operation(8'd1, SCRATCH, 32'h0);
        begin_request(16'h7003, 1);
        add_operation(8'd2, SCRATCH, 32'h2222_0002);
        send_request_frame();
        wait_answers(first + 1, 100.0);
        wait_us(30.0);
        if (answer_count != first + 1)
            fail($sformatf("%0d answers to a frame holding two requests, expected 1", answer_count - first));
        expect_answer(first, 16'h7002, 2, "first of two requests in a frame");
        expect_data(first, 1, 32'h2222_0001, "first of two requests in a frame");
        check_register(SCRATCH, 32'h2222_0001, "SCRATCH after a frame holding two requests");

        // eight frames back to back, each reading what the one before wrote
        catch_up_answers();
        first = answer_count;
        for (int i = 0; i < 8; i++) begin
            begin_request(16'(16'h7100 + i), 2);
            add_operation(8'd1, SCRATCH, 32'h0);
            add_operation(8'd2, SCRATCH, 32'h3333_0000 + i);
            send_request_frame();
        end
        wait_answers(first + 8, 300.0);
        if (answer_count != first + 8)
            fail($sformatf("%0d answers to 8 frames back to back", answer_count - first));
        for (int i = 0; i < 8 && first + i < answer_count; i++) begin
            expect_answer(first + i, 16'(16'h7100 + i), 2, $sformatf("frame %0d of 8", i));
            expect_data(first + i, 0, i == 0 ? 32'h2222_0001 : 32'h3333_0000 + i - 1, $sformatf("frame %0d of 8", i));
        end

        // two ARP requests back to back get a reply each
        arp_before = host.arp_replies;
        host.send_arp_request();
        host.send_arp_request();
        wait_us(30.0);
        if (host.arp_replies != arp_before + 2)
            fail($sformatf("%0d ARP replies to two requests back to back", host.arp_replies - arp_before));

        wait_for_reports();

        // The answer to a CARD_IP write still comes from the old address,
        // and the host would count an answer from the new one as an error.
        errors_before = host.errors;
        host.write_register(CARD_IP, 32'hC0A8_0A03);
        if (host.errors != errors_before)
            fail("the answer to the CARD_IP write did not come from the old address");
        host.card_ip = 32'hC0A8_0A03;
        check_register(16'h0000, CARD_ID, "ID at the new card address");

        host.card_ip = 32'hC0A8_0A02;
        catch_up_answers();
        first = answer_count;
        begin_request(16'h7200, 1);
        add_operation(8'd1, 16'h0000, 32'h0);
        send_request_frame();
        wait_us(30.0);
        if (answer_count != first)
            fail("a request to the old card address was answered");

        host.card_ip = 32'hC0A8_0A03;
        errors_before = host.errors;
        host.write_register(CARD_IP, 32'hC0A8_0A02);
        if (host.errors != errors_before)
            fail("the answer to the second CARD_IP write did not come from the old address");
        host.card_ip = 32'hC0A8_0A02;
        host.read_register(16'h0000, value);
        if (value !== CARD_ID)
            fail($sformatf("ID reads %08x back at the first card address", value));
    endtask

    // RECORDS of lane 0 read and cleared while records stream in. A probe
    // finds the reads and clears that share their clock with an increment,
    // and adds up the increments after the latest clear.
    int          counter_reads_met = 0;
    int          counter_clears_met = 0;
    bit          counter_last_clear_met = 1'b0;
    longint      counter_since_clear = 0;
    longint      counter_total = 0;
    logic [31:0] counter_seen [$];

    task automatic probe_records_counter();
`ifdef PROBES
        forever begin
            @(negedge dut.core_clk);
            if (dut.core.lanes[0].lane.control.reg_req === 1'b1 &&
                dut.core.lanes[0].lane.control.reg_addr === 6'h08) begin
                if (dut.core.lanes[0].lane.control.reg_we === 1'b1) begin
                    counter_last_clear_met = dut.core.lanes[0].lane.control.amount[0] != 16'd0;
                    if (counter_last_clear_met)
                        counter_clears_met++;
                    counter_since_clear = -longint'(dut.core.lanes[0].lane.control.amount[0]);
                end else begin
                    counter_seen.push_back(dut.core.lanes[0].lane.control.counter[0]);
                    if (dut.core.lanes[0].lane.control.amount[0] != 16'd0)
                        counter_reads_met++;
                end
            end
            counter_since_clear += dut.core.lanes[0].lane.control.amount[0];
            counter_total += dut.core.lanes[0].lane.control.amount[0];
        end
`endif
    endtask

    task automatic test_counter_collision();
        logic [31:0] want;
        logic [31:0] value;
        int requests;

`ifdef LOOPBACK
        fail("t_counter_collision probes the card's lane control");
`endif
        fork
            probe_records_counter();
        join_none

        while (links[0].sender.engine.records_sent == 0 && $realtime < timeout_us * 500.0)
            #1000;

        // stop on a clear that met an increment, so the final count shows its fate
        requests = 0;
        while ((counter_reads_met < 8 || !counter_last_clear_met) && !senders_finished() &&
               $realtime < timeout_us * 500.0) begin
            host.op_count = 16;
            for (int i = 0; i < 16; i++) begin
                host.op_code[i] = i == 8 ? 8'd2 : 8'd1;
                host.op_address[i] = lane_register(0, 6'h08);
                host.op_data[i] = 32'h0;
            end
            host.register_request();
            requests++;
            for (int i = 0; i < 16; i++) begin
                if (host.op_status[i] != 0)
                    fail($sformatf("RECORDS operation %0d gave status %0d", i, host.op_status[i]));
                if (i == 8)
                    continue;
                if (counter_seen.size() == 0) begin
                    fail("a RECORDS read that the probe did not see");
                    continue;
                end
                want = counter_seen.pop_front();
                if (host.op_data[i] !== want)
                    fail($sformatf("RECORDS read %0d returned %0d, the counter held %0d before that clock", i,
                                   host.op_data[i], want));
                if (i != 0 && i != 9 && host.op_data[i] < host.op_data[i - 1])
                    fail($sformatf("RECORDS fell from %0d to %0d between two reads", host.op_data[i - 1],
                                   host.op_data[i]));
            end
        end
        $display("%t tb: %0d requests, %0d reads and %0d clears in the clock of an increment", $realtime,
                 requests, counter_reads_met, counter_clears_met);
        if (counter_reads_met == 0)
            fail("no RECORDS read met an increment");
        if (!counter_last_clear_met)
            fail("no RECORDS clear met an increment");

        // the increment in the clock of the last clear is lost, later ones count
        wait_for_reports();
        host.read_register(lane_register(0, 6'h08), value);
        $display("%t tb: RECORDS %0d at the end, %0d increments after the last clear, %0d in all", $realtime,
                 value, counter_since_clear, counter_total);
        if (value != counter_since_clear)
            fail($sformatf("RECORDS reads %0d at the end, expected the %0d increments after the clock of its clear",
                           value, counter_since_clear));
    endtask

    // RECORDS read and restarted at 0x28 while the traffic runs: the answers
    // must add up to every record that lane 0's sender put on the link.
    task automatic test_counter_restart();
        longint sum;
        int requests;
        logic [31:0] value;

        host.read_register(lane_register(0, 6'h28), value);
        sum = value;
        requests = 0;
        while (!senders_finished() && $realtime < timeout_us * 500.0) begin
            host.op_count = 16;
            for (int i = 0; i < 16; i++) begin
                host.op_code[i] = 8'd1;
                host.op_address[i] = lane_register(0, 6'h28);
                host.op_data[i] = 32'h0;
            end
            host.register_request();
            requests++;
            for (int i = 0; i < 16; i++) begin
                if (host.op_status[i] != 0)
                    fail($sformatf("RECORDS_RESTART operation %0d gave status %0d", i, host.op_status[i]));
                sum += host.op_data[i];
            end
        end
        wait_for_reports();
        host.read_register(lane_register(0, 6'h28), value);
        sum += value;
        $display("%t tb: %0d requests of 16 restarting reads, %0d records counted, %0d sent", $realtime,
                 requests, sum, links[0].sender.engine.records_sent);
        if (requests < 4)
            fail("too few restarting reads while the traffic ran");
        if (sum != links[0].sender.engine.records_sent)
            fail($sformatf("restarting reads of RECORDS add up to %0d, the sender sent %0d records", sum,
                           links[0].sender.engine.records_sent));
        host.read_register(lane_register(0, 6'h08), value);
        if (value != 0)
            fail($sformatf("RECORDS reads %0d after the last restarting read", value));
    endtask

    // RESULT_ENABLE cleared with datagrams queued in the lanes, then set again
    int  datagram_count = 0;
    real datagram_time [0:4095];

    task automatic watch_datagrams();
        int seen;
        seen = host.scoreboard.datagrams;
        forever begin
            while (host.scoreboard.datagrams == seen)
                @(posedge host_clk);
            seen = host.scoreboard.datagrams;
            datagram_time[datagram_count % 4096] = $realtime;
            datagram_count++;
        end
    endtask

    int result_pause_queued = 0;

    task automatic probe_queued_descriptors(input real end_time);
`ifdef PROBES
        while ($realtime < end_time) begin
            @(negedge dut.core_clk);
            // a lane's next descriptor waits in its queue or in the gatherer's slot
            if ((dut.core.desc_valid | dut.core.host.gather.desc_held) !== 4'h0)
                result_pause_queued++;
        end
`endif
    endtask

    task automatic test_result_enable_pause();
        int   count_before;
        int   after_answer;
        real  answered;
        real  resumed;
        logic [31:0] middle [0:3];
        logic [31:0] late [0:3];

        fork
            watch_datagrams();
        join_none

        while (host.scoreboard.partitions_good < 12 && $realtime < timeout_us * 500.0)
            #1000;
        host.write_register(RESULT_ENABLE, 32'h0);
        answered = $realtime;
        count_before = datagram_count;
        fork
            probe_queued_descriptors(answered + 150000.0);
        join_none
        $display("%t tb: RESULT_ENABLE cleared after %0d datagrams", $realtime, count_before);

        // credits stop once a lane holds more than one datagram
        wait_us(50.0);
        for (int l = 0; l < LANES; l++)
            host.read_register(lane_register(l, 6'h01), middle[l]);
        wait_us(100.0);
        for (int l = 0; l < LANES; l++) begin
            host.read_register(lane_register(l, 6'h01), late[l]);
            if (late[l][15:8] !== middle[l][15:8])
                fail($sformatf("lane %0d credit count rose from %0d to %0d with RESULT_ENABLE clear", l,
                               middle[l][15:8], late[l][15:8]));
        end

        after_answer = 0;
        for (int i = 0; i < datagram_count; i++)
            if (datagram_time[i % 4096] > answered)
                after_answer++;
        $display("%t tb: %0d datagrams after the answer, descriptors waiting in %0d core clocks", $realtime,
                 after_answer, result_pause_queued);
        if (after_answer > 1)
            fail($sformatf("%0d datagrams left after RESULT_ENABLE was cleared, at most 1 may", after_answer));
`ifdef PROBES
        if (result_pause_queued == 0)
            fail("no lane had a datagram queued while RESULT_ENABLE was clear");
`endif

        count_before = datagram_count;
        host.write_register(RESULT_ENABLE, 32'h1);
        resumed = $realtime;
        wait_for_reports();
        $display("%t tb: %0d datagrams after RESULT_ENABLE was set again", $realtime, datagram_count - count_before);
        if (datagram_count == count_before)
            fail("nothing left after RESULT_ENABLE was set again");
    endtask

    // A core reset while a results frame is on the wire past its UDP header
    task automatic test_core_reset_in_datagram();
        int  errors_before;
        int  frames_before;
        int  first;
        real limit;

        host.scoreboard.lenient = 1'b1;
        fork
            watch_answers();
        join_none

        while (host.scoreboard.partitions_good < 6 && $realtime < timeout_us * 500.0)
            #1000;
        limit = $realtime + 200000.0;
        while (!(host.receiving && host.received_length >= 56 && {host.received[42], host.received[43]} == 16'hDA01 &&
                 {host.received[46], host.received[47]} >= 16'd60) && $realtime < limit)
            #2;
        if (!host.receiving) begin
            fail("no results frame of two or more results to cut");
            return;
        end

        $display("%t tb: core reset in a lane %0d datagram, %0d bytes on the wire", $realtime, host.received[53],
                 host.received_length);
        errors_before = host.errors;
        frames_before = host.frames_received;
        force dut.core_reset = 1'b1;
        force dut.core_reset_lane = 4'hf;
        excuse_in_flight();

        // the frame ends at once and the host sees it as bad
        limit = $realtime + 2000.0;
        while (host.frames_received == frames_before && $realtime < limit)
            #2;
        if (host.frames_received == frames_before)
            fail("the frame on the wire did not end within 2 us of the core reset");
        else if (host.errors == errors_before)
            fail("the frame cut by the core reset reached the host as a good frame");
        else
            // those are the cut frame's own errors, which are the outcome we want
            host.errors = errors_before;

        // nothing is answered or sent while the core is in reset
        frames_before = host.frames_received;
        catch_up_answers();
        first = answer_count;
        begin_request(16'h7300, 1);
        add_operation(8'd1, 16'h0000, 32'h0);
        send_request_frame();
        wait_us(1.5);
        @(posedge dut.core_clk);
        release dut.core_reset;
        release dut.core_reset_lane;
        wait_us(20.0);
        if (host.frames_received != frames_before)
            fail($sformatf("%0d frames left the card during or right after the core reset",
                           host.frames_received - frames_before));
        if (answer_count != first)
            fail("a request sent during the core reset was answered");

        read_id_now("core");
        host.configure(4'hF);
        wait_for_reports();
        if (host.scoreboard.lane_restarts != 2 * LANES)
            fail($sformatf("%0d lane-restarted reports, expected %0d", host.scoreboard.lane_restarts, 2 * LANES));
    endtask

    // Force training while lane 0 fills a partition and merges the one before
    int   drop_seen_seq [0:63];
    int   drop_seen_last [0:63];
    int   drop_seen_reason [0:63];
    int   drop_seen_count = 0;

    task automatic watch_lane0_drops();
        int seen;
        seen = host.scoreboard.datagrams;
        forever begin
            while (host.scoreboard.datagrams == seen)
                @(posedge host_clk);
            seen = host.scoreboard.datagrams;
            if (host.scoreboard.datagram[2] == 8'd2 && host.scoreboard.datagram[3] == 8'd0 && drop_seen_count < 64) begin
                drop_seen_seq[drop_seen_count] = {host.scoreboard.datagram[6], host.scoreboard.datagram[7]};
                drop_seen_last[drop_seen_count] = {host.scoreboard.datagram[8], host.scoreboard.datagram[9]};
                drop_seen_reason[drop_seen_count] = host.scoreboard.datagram[13];
                drop_seen_count++;
            end
        end
    endtask

    bit force_filling = 1'b0;
    bit force_merging = 1'b0;
    bit force_seen = 1'b0;

    task automatic probe_force_pending();
`ifdef PROBES
        forever begin
            @(negedge dut.core_clk);
            if (dut.core.lanes[0].lane.control.force_pending === 1'b1 && !force_seen) begin
                force_seen = 1'b1;
                force_filling = dut.core.lanes[0].lane.control.part == 2'd1;
                force_merging = dut.core.lanes[0].lane.control.merge_running;
            end
        end
`endif
    endtask

    task automatic test_force_training_in_partition();
        logic [31:0] trainings_before;
        logic [31:0] trainings_after;
        logic [31:0] status_before;
        logic [31:0] status_after;
        int  target;
        int  merging;
        int  reason_four;
        real active_at;

        host.scoreboard.lenient = 1'b1;
        fork
            watch_lane0_drops();
            probe_force_pending();
        join_none

        while (!(led[0] === 1'b1 && links[0].sender.engine.hellos > 0) && $realtime < timeout_us * 500.0)
            #1000;
        host.read_register(lane_register(0, 6'h0D), trainings_before);
        host.read_register(lane_register(0, 6'h01), status_before);

        while (!(links[0].sender.engine.partitions_sent >= 2 && links[0].sender.engine.in_partition) &&
               $realtime < timeout_us * 500.0)
            #100;
        wait_us(3.0);
        if (!links[0].sender.engine.in_partition) begin
            fail("lane 0 sender not in a partition");
            return;
        end
        target = links[0].sender.engine.current_seq;
        merging = (target - 1) & 16'hFFFF;
        $display("%t tb: force training on lane 0 in partition %0d, partition %0d %s", $realtime, target,
                 merging, host.scoreboard.accounted[merging] ? "already reported" : "not yet reported");
        host.write_register(lane_register(0, 6'h00), 32'h3);

        wait_lane_active(0, 300.0, active_at);
        wait_for_reports();

`ifdef PROBES
        if (!force_seen || !force_filling)
            fail("lane 0 was not filling a partition when the force training arrived");
        if (!force_merging)
            $display("%t tb: note that lane 0 had no merge running at the force training", $realtime);
`endif
        reason_four = 0;
        for (int i = 0; i < drop_seen_count; i++) begin
            $display("lane 0 drop report %0d to %0d, reason %0d", drop_seen_seq[i], drop_seen_last[i],
                     drop_seen_reason[i]);
            if (drop_seen_seq[i] == target && drop_seen_last[i] == target && drop_seen_reason[i] == 4)
                reason_four++;
            else
                fail($sformatf("lane 0 drop report %0d to %0d with reason %0d, expected only %0d with reason 4",
                               drop_seen_seq[i], drop_seen_last[i], drop_seen_reason[i], target));
        end
        if (reason_four != 1)
            fail($sformatf("partition %0d reported dropped with reason 4 %0d times, expected once", target,
                           reason_four));
        if (!host.scoreboard.by_results[merging])
            fail($sformatf("partition %0d, sent before the force training, has no results", merging));

        host.read_register(lane_register(0, 6'h0D), trainings_after);
        host.read_register(lane_register(0, 6'h01), status_after);
        if (trainings_after - trainings_before != 1)
            fail($sformatf("TRAININGS rose by %0d, expected 1", trainings_after - trainings_before));
        if (status_after[7:2] !== 6'(status_before[7:2] + 1))
            fail($sformatf("epoch went from %0d to %0d, expected one step", status_before[7:2], status_after[7:2]));
        expect_carry_on(0, active_at, "force training");
    endtask

    // Register writes while a flash erase runs, then RELOAD during another erase
    real flash_select_end = 0.0;

    task automatic watch_flash_select();
        forever begin
            @(posedge flash_cs_n);
            flash_select_end = $realtime;
        end
    endtask

    task automatic test_flash_collisions();
        logic [31:0] status;
        int  erases;
        real reload_sent;
        real erase_end;

        reload_watched = 1'b1;
        erases = flash.erases;
        fork
            watch_flash_select();
        join_none

        // other registers answer as usual, FLASH_* writes are refused
        start_flash(32'd3, 32'h0000_0000, 32'd256, status);
        if (status !== 32'h1)
            fail($sformatf("erase at 000000: FLASH_STATUS %08x right after the command", status));
        host.op_count = 12;
        host.op_code[0] = 8'd2;  host.op_address[0] = SCRATCH;      host.op_data[0] = 32'h5A5A_0001;
        host.op_code[1] = 8'd1;  host.op_address[1] = SCRATCH;      host.op_data[1] = 32'h0;
        host.op_code[2] = 8'd2;  host.op_address[2] = FLASH_STATUS; host.op_data[2] = 32'hFFFF_FFFF;
        host.op_code[3] = 8'd1;  host.op_address[3] = FLASH_STATUS; host.op_data[3] = 32'h0;
        host.op_code[4] = 8'd2;  host.op_address[4] = DEST_PORT;    host.op_data[4] = {16'h0, host.result_port};
        host.op_code[5] = 8'd1;  host.op_address[5] = DEST_PORT;    host.op_data[5] = 32'h0;
        host.op_code[6] = 8'd2;  host.op_address[6] = FLASH_LEN;    host.op_data[6] = 32'h80;
        host.op_code[7] = 8'd1;  host.op_address[7] = FLASH_STATUS; host.op_data[7] = 32'h0;
        host.op_code[8] = 8'd1;  host.op_address[8] = FLASH_LEN;    host.op_data[8] = 32'h0;
        host.op_code[9] = 8'd2;  host.op_address[9] = SCRATCH;      host.op_data[9] = 32'h5A5A_0002;
        host.op_code[10] = 8'd1; host.op_address[10] = FLASH_STATUS; host.op_data[10] = 32'h0;
        host.op_code[11] = 8'd1; host.op_address[11] = SCRATCH;     host.op_data[11] = 32'h0;
        host.register_request();
        for (int i = 0; i < 12; i++)
            if (host.op_status[i] != 0)
                fail($sformatf("writes during an erase: operation %0d gave status %0d", i, host.op_status[i]));
        if (host.op_data[1] !== 32'h5A5A_0001)
            fail($sformatf("SCRATCH reads %08x during an erase", host.op_data[1]));
        if (host.op_data[3] !== 32'h1)
            fail($sformatf("FLASH_STATUS %08x after a write to it during an erase, expected busy alone",
                           host.op_data[3]));
        if (host.op_data[5] !== {16'h0, host.result_port})
            fail($sformatf("DEST_PORT reads %08x during an erase", host.op_data[5]));
        if (host.op_data[7] !== 32'h3)
            fail($sformatf("FLASH_STATUS %08x after a FLASH_LEN write during an erase, expected busy and error",
                           host.op_data[7]));
        if (host.op_data[8] !== 32'd256)
            fail($sformatf("FLASH_LEN reads %08x after a write during an erase, expected 00000100", host.op_data[8]));
        if (host.op_data[10] !== 32'h3)
            fail($sformatf("FLASH_STATUS %08x after a SCRATCH write, expected the error bit kept", host.op_data[10]));
        if (host.op_data[11] !== 32'h5A5A_0002)
            fail($sformatf("SCRATCH reads %08x during an erase", host.op_data[11]));
        wait_flash("erase at 000000", status);
        if (status !== 32'h2)
            fail($sformatf("FLASH_STATUS %08x after the erase, expected the error bit held", status));
        erases++;
        if (flash.erases != erases)
            fail($sformatf("flash saw %0d erases, expected %0d", flash.erases, erases));

        // RELOAD during an erase waits for its end
        start_flash(32'd3, 32'h0001_0000, 32'd256, status);
        if (status !== 32'h1)
            fail($sformatf("erase at 010000: FLASH_STATUS %08x right after the command", status));
        wait_us(20.0);
        host.op_count = 5;
        host.op_code[0] = 8'd2; host.op_address[0] = RELOAD;       host.op_data[0] = RELOAD_KEY;
        host.op_code[1] = 8'd1; host.op_address[1] = FLASH_STATUS; host.op_data[1] = 32'h0;
        host.op_code[2] = 8'd2; host.op_address[2] = FLASH_ADDR;   host.op_data[2] = 32'h0010_0000;
        host.op_code[3] = 8'd1; host.op_address[3] = FLASH_STATUS; host.op_data[3] = 32'h0;
        host.op_code[4] = 8'd1; host.op_address[4] = FLASH_ADDR;   host.op_data[4] = 32'h0;
        host.register_request();
        reload_sent = $realtime;
        for (int i = 0; i < 5; i++)
            if (host.op_status[i] != 0)
                fail($sformatf("RELOAD during an erase: operation %0d gave status %0d", i, host.op_status[i]));
        if (host.op_data[1] !== 32'h1)
            fail($sformatf("FLASH_STATUS %08x right after RELOAD, expected busy alone", host.op_data[1]));
        if (host.op_data[3] !== 32'h3)
            fail($sformatf("FLASH_STATUS %08x after a FLASH_ADDR write behind RELOAD, expected busy and error",
                           host.op_data[3]));
        if (host.op_data[4] !== 32'h0001_0000)
            fail($sformatf("FLASH_ADDR reads %08x after a refused write", host.op_data[4]));

        while (reload_fell_at < 0.0 && $realtime < reload_sent + 600000.0)
            #100;
        if (reload_fell_at < 0.0) begin
            fail("reload_n still high 600 us after RELOAD");
            return;
        end
        erase_end = flash_select_end;
        $display("%t tb: reload_n low %0.2f us after RELOAD was answered and %0.2f us after the erase's last poll",
                 $realtime, (reload_fell_at - reload_sent) / 1000.0, (reload_fell_at - erase_end) / 1000.0);
        if (erase_end < reload_sent)
            fail("no flash access after RELOAD, so the erase had ended before it");
        if (reload_fell_at - erase_end < 100000.0 || reload_fell_at - erase_end > 100300.0)
            fail($sformatf("reload_n low %0.2f us after the erase ended, expected 100.0 to 100.3 us",
                           (reload_fell_at - erase_end) / 1000.0));
        erases++;
        if (flash.erases != erases)
            fail($sformatf("flash saw %0d erases, expected %0d", flash.erases, erases));
        check_flash_erased(24'h010000, "erase at 010000 with RELOAD behind it");
        check_register(FLASH_STATUS, 32'h2, "FLASH_STATUS after the erase with RELOAD");
    endtask

    // A flash that stays busy. Program and erase end with the error bit once
    // their limit has passed, the flash is deselected, the next commands run
    // as usual, and a RELOAD behind a stuck program goes ahead after it.
    localparam real PROGRAM_LIMIT_US = 100.0;
    localparam real ERASE_LIMIT_US = 600.0;

    real flash_busy_at = 0.0;

    always @(posedge flash.busy)
        flash_busy_at = $realtime;

    // The busy time is judged between two status polls, so the poll under
    // way at the limit is the last, and it ends up to about 1.1 us later.
    task automatic check_stuck_end(input real limit_us, input string what);
        real took;
        took = (flash_select_end - flash_busy_at) / 1000.0;
        $display("%t tb: %s: flash busy for %0.2f us up to its last poll, limit %0.1f us", $realtime, what, took,
                 limit_us);
        if (took < limit_us || took > limit_us + 1.5)
            fail($sformatf("%s: last poll %0.2f us after the flash went busy, expected %0.1f to %0.1f us",
                           what, took, limit_us, limit_us + 1.5));
        if (flash_cs_n !== 1'b1)
            fail($sformatf("%s: flash still selected after the time-out", what));
        if (flash.busy !== 1'b1)
            fail($sformatf("%s: the flash model was not held busy", what));
    endtask

    task automatic test_flash_stuck();
        logic [31:0] status;
        logic [31:0] value;
        int programs;
        int erases;
        real stuck_end;

`ifdef PROBES
        $display("%t tb: flash limits %0d and %0d core clocks", $realtime, dut.core.host.flash.PROGRAM_LIMIT,
                 dut.core.host.flash.ERASE_LIMIT);
`endif
        reload_watched = 1'b1;
        programs = flash.programs;
        erases = flash.erases;
        fork
            watch_flash_select();
        join_none

        // program
        fill_page_buffer(PATTERN_PRODUCTION, 1'b0);
        flash.hold_busy = 1'b1;
        run_flash(32'd2, 32'h0000_0000, 32'd256, "program on a stuck flash", 32'h2);
        check_stuck_end(PROGRAM_LIMIT_US, "program on a stuck flash");
        programs++;
        if (flash.programs != programs)
            fail($sformatf("flash saw %0d programs, expected %0d", flash.programs, programs));
        flash.hold_busy = 1'b0;
        wait_us(1.0);

        run_flash(32'd4, 32'h0, 32'd1, "status read after the program time-out", 32'h0);
        host.read_register(FLASH_DATA, value);
        if (value[31:24] !== 8'h00)
            fail($sformatf("flash status byte %02x after the program time-out, expected 00", value[31:24]));
        fill_page_buffer(PATTERN_PRODUCTION, 1'b0);
        run_flash(32'd2, 32'h0000_0100, 32'd256, "program after the program time-out", 32'h0);
        programs++;
        check_flash_page(24'h000100, PATTERN_PRODUCTION, "program after the program time-out");

        // erase
        flash.hold_busy = 1'b1;
        run_flash(32'd3, 32'h0001_0000, 32'd256, "erase on a stuck flash", 32'h2);
        check_stuck_end(ERASE_LIMIT_US, "erase on a stuck flash");
        erases++;
        if (flash.erases != erases)
            fail($sformatf("flash saw %0d erases, expected %0d", flash.erases, erases));
        flash.hold_busy = 1'b0;
        wait_us(1.0);

        flash.memory[24'h02ABCD] = 8'h00;
        run_flash(32'd3, 32'h0002_0000, 32'd256, "erase after the erase time-out", 32'h0);
        erases++;
        check_flash_erased(24'h020000, "erase after the erase time-out");

        // RELOAD behind a stuck program
        if (reload_fell_at >= 0.0)
            fail("reload_n went low before RELOAD");
        fill_page_buffer(PATTERN_FALLBACK, 1'b0);
        flash.hold_busy = 1'b1;
        start_flash(32'd2, 32'h0000_0200, 32'd256, status);
        if (status !== 32'h1)
            fail($sformatf("program with RELOAD behind it: FLASH_STATUS %08x right after the command", status));
        host.write_register(RELOAD, RELOAD_KEY);
        wait_flash("program on a stuck flash with RELOAD behind it", status);
        if (status !== 32'h2)
            fail($sformatf("FLASH_STATUS %08x after the time-out with RELOAD behind it, expected 00000002", status));
        stuck_end = flash_select_end;
        check_stuck_end(PROGRAM_LIMIT_US, "program with RELOAD behind it");
        programs++;
        while (reload_fell_at < 0.0 && $realtime < stuck_end + 150000.0)
            #100;
        if (reload_fell_at < 0.0)
            fail("reload_n still high 150 us after the time-out");
        else begin
            $display("%t tb: reload_n low %0.2f us after the last poll of the stuck program", $realtime,
                     (reload_fell_at - stuck_end) / 1000.0);
            if (reload_fell_at - stuck_end < 100000.0 || reload_fell_at - stuck_end > 100300.0)
                fail($sformatf("reload_n low %0.2f us after the time-out, expected 100.0 to 100.3 us",
                               (reload_fell_at - stuck_end) / 1000.0));
        end
        flash.hold_busy = 1'b0;
        if (flash.programs != programs || flash.erases != erases)
            fail($sformatf("flash saw %0d programs and %0d erases, expected %0d and %0d", flash.programs,
                           flash.erases, programs, erases));
    endtask

    // Receive resets that cut a request writing the page buffer. The probe
    // forces the reset in the clock after the host interface has taken the
    // chosen byte, and the FIFO clears before it can take the next one,
    // because rx_clk is faster than core_clk.
    task automatic cut_after_byte(input int operations, input int index, input int byte_taken);
`ifdef PROBES
        forever begin
            @(negedge dut.core_clk);
            if (dut.core.host.host.rx_state === 3'd4 && dut.core.host.host.operations_left === 16'(operations - index) &&
                dut.core.host.host.step === 3'(byte_taken) && dut.core.host.host.rx_valid === 1'b1 &&
                dut.core.host.host.rx_ready === 1'b1)
                break;
        end
        @(posedge dut.core_clk);
        #1;
        $display("%t tb: rx reset after byte %0d of operation %0d", $realtime, byte_taken, index);
        force dut.rx_reset = 1'b1;
        wait_us(1.0);
        @(posedge host_clk);
        release dut.rx_reset;
`else
        fail("t_flash_cut probes the host interface");
`endif
    endtask

    // FLASH_DATA[0..63] from one pattern in one request, answered as cut
    // from operation cut_index on
    task automatic cut_page_write(input logic [15:0] tag, input int pattern, input int cut_index,
                                  input int byte_taken);
        int seen;
        real limit;
        int wrong;
        seen = host.responses;
        begin_request(tag, 64);
        for (int k = 0; k < 64; k++)
            add_operation(8'd2, FLASH_DATA + 16'(k), page_word(pattern, k));
        fork
            send_request_frame();
            cut_after_byte(64, cut_index, byte_taken);
        join
        limit = $realtime + 200000.0;
        while (host.responses == seen && $realtime < limit)
            @(posedge host_clk);
        if (host.responses == seen) begin
            fail($sformatf("no answer to the request cut at operation %0d", cut_index));
            return;
        end
        if ({host.response[2], host.response[3]} !== tag || host.response_length != 8 + 8 * 64)
            fail($sformatf("answer with tag %02x%02x and %0d bytes to the cut request", host.response[2],
                           host.response[3], host.response_length));
        wrong = 0;
        for (int k = 0; k < 64; k++)
            if (host.response[9 + 8 * k] !== (k < cut_index ? 8'd0 : 8'd2))
                wrong++;
        if (wrong != 0)
            fail($sformatf("cut at operation %0d: %0d statuses differ, operation %0d gave %0d", cut_index, wrong,
                           cut_index, host.response[9 + 8 * cut_index]));
    endtask

    task automatic check_page_words(input int first, input int last, input int pattern, input string what);
        int wrong;
        host.op_count = last - first + 1;
        for (int k = first; k <= last; k++) begin
            host.op_code[k - first] = 8'd1;
            host.op_address[k - first] = FLASH_DATA + 16'(k);
            host.op_data[k - first] = 32'h0;
        end
        host.register_request();
        wrong = 0;
        for (int k = first; k <= last; k++)
            if (host.op_status[k - first] != 0 || host.op_data[k - first] !== page_word(pattern, k))
                wrong++;
        if (wrong != 0)
            fail($sformatf("%s: %0d of FLASH_DATA[%0d..%0d] differ", what, wrong, first, last));
    endtask

    task automatic test_flash_cut();
        logic [31:0] status;
        int programs;

        programs = flash.programs;

        // Cut after the seventh byte of operation 20, where the empty last
        // beat would stand in for the eighth. Words 20 and on keep the old page.
        fill_page_buffer(PATTERN_PRODUCTION, 1'b0);
        cut_page_write(16'hC001, PATTERN_FALLBACK, 20, 6);
        check_page_words(0, 19, PATTERN_FALLBACK, "words written before the cut");
        check_page_words(20, 63, PATTERN_PRODUCTION, "words from the cut on");
        check_register(FLASH_STATUS, 32'h4, "FLASH_STATUS after the cut");

        // a program in a new request is refused and the flash is left alone
        start_flash(32'd2, 32'h0000_0300, 32'd256, status);
        if (status !== 32'h6)
            fail($sformatf("program after the cut: FLASH_STATUS %08x, expected stale and error", status));
        if (flash.programs != programs)
            fail($sformatf("a program after the cut reached the flash (%0d programs)", flash.programs));
        check_flash_erased(24'h000000, "sector after the refused program");

        // the page written again in full can be programmed
        fill_page_buffer(PATTERN_FALLBACK, 1'b0);
        check_register(FLASH_STATUS, 32'h2, "FLASH_STATUS after the rewrite");
        run_flash(32'd2, 32'h0000_0300, 32'd256, "program after the rewrite", 32'h0);
        programs++;
        check_flash_page(24'h000300, PATTERN_FALLBACK, "program after the rewrite");

        // cut inside an operation's data, then a full-page read fills the buffer
        cut_page_write(16'hC002, PATTERN_FALLBACK_NEW, 40, 3);
        check_page_words(39, 39, PATTERN_FALLBACK_NEW, "word before the second cut");
        check_page_words(40, 40, PATTERN_FALLBACK, "word at the second cut");
        start_flash(32'd2, 32'h0000_0400, 32'd256, status);
        if (status !== 32'h6)
            fail($sformatf("program after the second cut: FLASH_STATUS %08x, expected stale and error", status));
        preload_page(24'h000500, PATTERN_PRODUCTION);
        start_flash(32'd1, 32'h0000_0500, 32'd256, status);
        if (status !== 32'h5)
            fail($sformatf("full-page read after the second cut: FLASH_STATUS %08x, expected busy and stale", status));
        wait_flash("full-page read after the second cut", status);
        if (status !== 32'h0)
            fail($sformatf("FLASH_STATUS %08x after the full-page read, expected 00000000", status));
        run_flash(32'd2, 32'h0000_0400, 32'd256, "program after the full-page read", 32'h0);
        programs++;
        check_flash_page(24'h000400, PATTERN_PRODUCTION, "program after the full-page read");
        if (flash.programs != programs)
            fail($sformatf("flash saw %0d programs, expected %0d", flash.programs, programs));
        read_id_now("receive");
    endtask

    // Partitions dropped at their first header give their credits back, so
    // every sender ends two credits ahead of the partitions it started, still
    // in the epoch of its first hello.
    task automatic check_sender_credits(input int l, input int credits, input int started, input int hellos,
                                        input int trainings);
        $display("lane %0d: credit count %0d after %0d partitions in the epoch", l, credits, started);
        if (hellos != 1 || trainings != 0)
            fail($sformatf("lane %0d trained again (%0d hellos, %0d trainings)", l, hellos, trainings));
        if (credits != ((started + 2) & 8'hFF))
            fail($sformatf("lane %0d ends with credit count %0d, expected %0d", l, credits, (started + 2) & 8'hFF));
    endtask

    task automatic test_short_first_block();
        wait_for_reports();
        check_sender_credits(0, links[0].sender.engine.credits, links[0].sender.engine.started,
                             links[0].sender.engine.hellos, links[0].sender.engine.trainings);
        check_sender_credits(1, links[1].sender.engine.credits, links[1].sender.engine.started,
                             links[1].sender.engine.hellos, links[1].sender.engine.trainings);
        check_sender_credits(2, links[2].sender.engine.credits, links[2].sender.engine.started,
                             links[2].sender.engine.hellos, links[2].sender.engine.trainings);
        check_sender_credits(3, links[3].sender.engine.credits, links[3].sender.engine.started,
                             links[3].sender.engine.hellos, links[3].sender.engine.trainings);
    endtask

    // A first block behind a partition that lost its final block. Even lanes
    // send it at its own credit and must carry on without training, odd lanes
    // send it a credit early while a full partition merges.
    function automatic int sender_lost_finals(input int l);
        case (l)
            0: return links[0].sender.engine.lost_finals;
            1: return links[1].sender.engine.lost_finals;
            2: return links[2].sender.engine.lost_finals;
            default: return links[3].sender.engine.lost_finals;
        endcase
    endfunction

    function automatic int sender_uncredited(input int l);
        case (l)
            0: return links[0].sender.engine.uncredited;
            1: return links[1].sender.engine.uncredited;
            2: return links[2].sender.engine.uncredited;
            default: return links[3].sender.engine.uncredited;
        endcase
    endfunction

    function automatic int sender_trainings(input int l);
        case (l)
            0: return links[0].sender.engine.trainings;
            1: return links[1].sender.engine.trainings;
            2: return links[2].sender.engine.trainings;
            default: return links[3].sender.engine.trainings;
        endcase
    endfunction

    task automatic test_lost_last_block();
        logic [31:0] records;
        logic [31:0] trainings;
        bit          early;

        check_register(16'h0000, CARD_ID, "ID");
        wait_for_reports();
        for (int l = 0; l < LANES; l++) begin
            early = l % 2 == 1;
            host.read_register(lane_register(l, 6'h08), records);
            host.read_register(lane_register(l, 6'h0D), trainings);
            $display("lane %0d: RECORDS %0d, TRAININGS %0d, %0d hellos, %0d final blocks lost, %0d blocks without credit",
                     l, records, trainings, sender_hellos(l), sender_lost_finals(l), sender_uncredited(l));
            if (sender_lost_finals(l) != 1)
                fail($sformatf("lane %0d: the sender lost %0d final blocks, the case plants 1", l, sender_lost_finals(l)));
            if (sender_uncredited(l) != (early ? 1 : 0))
                fail($sformatf("lane %0d: %0d blocks went without their credit, the case plants %0d", l,
                               sender_uncredited(l), early ? 1 : 0));
            if (early) begin
                if (sender_hellos(l) != 2 || trainings != 2)
                    fail($sformatf("lane %0d: %0d hellos and TRAININGS %0d, expected one retraining", l,
                                   sender_hellos(l), trainings));
            end else begin
                if (sender_hellos(l) != 1 || sender_trainings(l) != 0 || trainings != 1)
                    fail($sformatf("lane %0d trained again (%0d hellos, TRAININGS %0d)", l, sender_hellos(l),
                                   trainings));
                if (records != 32'd318)
                    fail($sformatf("lane %0d: RECORDS reads %0d, expected 60 + 128 + 100 + 30 = 318", l, records));
            end
        end
    endtask

    // RXC stops across a reset. The requests that the receive FIFO took
    // before the reset must not be carried out or answered after it. With
    // pll_loss the core alone is reset, by stopping the reference until the
    // PLL loses lock, and the PHY stops RXC once phy_reset_n falls.
    localparam logic [31:0] SCRATCH_MARK = 32'h5CA7_C4ED;

    task automatic rxc_stop_round(input int round, input bit pll_loss);
        int  responses_before;
        int  frames_before;
        int  reset_ns;
        int  stop_ns;
        real limit;
        logic [31:0] value;

        reset_ns = $urandom_range(3000, 1000);
        stop_ns = $urandom_range(15000, 5000);

        host.write_register(SCRATCH, SCRATCH_MARK);
        check_register(16'h0000, CARD_ID, "ID before the reset");
        host.write_register(DEST_PORT, 32'h1234);
        wait_us(1.0);
        responses_before = host.responses;
        frames_before = host.frames_received;

        excuse_in_flight();
        if (pll_loss) begin
            ref_running = 1'b0;
            limit = $realtime + 2000.0;
            while (phy_reset_n !== 1'b0 && $realtime < limit)
                #10;
            if (phy_reset_n !== 1'b0)
                fail("phy_reset_n did not fall within 2 us of the reference stopping");
            @(posedge host_clk);
            #1 phy.rxc_stopped = 1'b1;
            #(reset_ns);
            ref_running = 1'b1;
            limit = $realtime + 20000.0;
            while (phy_reset_n !== 1'b1 && $realtime < limit)
                #10;
            if (phy_reset_n !== 1'b1)
                fail("phy_reset_n did not rise within 20 us of the reference returning");
        end else begin
            @(posedge host_clk);
            #1 phy.rxc_stopped = 1'b1;
            wait_us(0.5);
            reset_n = 1'b0;
            #(reset_ns);
            reset_n = 1'b1;
        end
        #(stop_ns);
        @(posedge host_clk);
        #1 phy.rxc_stopped = 1'b0;
        wait_us(20.0);

        $display("%t tb: round %0d, %s for %0.1f us, RXC back %0.1f us after; %0d answers and %0d frames since",
                 $realtime, round, pll_loss ? "reference stopped" : "reset_n low", reset_ns / 1000.0,
                 stop_ns / 1000.0, host.responses - responses_before, host.frames_received - frames_before);
        if (host.responses != responses_before)
            fail($sformatf("round %0d: %0d register answers left the card after the reset", round,
                           host.responses - responses_before));
        else if (host.frames_received != frames_before)
            fail($sformatf("round %0d: %0d frames left the card after the reset", round,
                           host.frames_received - frames_before));

        // a fresh request after the reset
        host.op_count = 2;
        host.op_code[0] = 8'd1; host.op_address[0] = SCRATCH; host.op_data[0] = 32'h0;
        host.op_code[1] = 8'd1; host.op_address[1] = DEST_PORT; host.op_data[1] = 32'h0;
        responses_before = host.responses;
        host.register_request();
        if (host.responses == responses_before)
            fail($sformatf("round %0d: no answer to a request after the reset", round));
        else if (host.op_status[0] != 0 || host.op_status[1] != 0)
            fail($sformatf("round %0d: reads after the reset gave status %0d and %0d", round, host.op_status[0],
                           host.op_status[1]));
        else begin
            $display("%t tb: round %0d, SCRATCH %08x and DEST_PORT %08x after the reset", $realtime, round,
                     host.op_data[0], host.op_data[1]);
            if (host.op_data[0] != 32'h0 || host.op_data[1] != 32'h0)
                fail($sformatf("round %0d: SCRATCH %08x and DEST_PORT %08x after the reset, expected 0 and 0", round,
                               host.op_data[0], host.op_data[1]));
        end
    endtask

    task automatic test_rxc_stop_reset();
        real limit;

        // the lane-restarted reports must be out before DEST_PORT moves
        limit = $realtime + 20000.0;
        while (host.scoreboard.lane_restarts < LANES && $realtime < limit)
            #100;
        host.scoreboard.lenient = 1'b1;

        for (int round = 1; round <= 6; round++)
            rxc_stop_round(round, round % 2 == 0);

        read_id_now("last");
        host.configure(4'hF);
        wait_for_reports();
        check_register(16'h0000, CARD_ID, "ID after the traffic");
    endtask

    // ECC injection while every lane carries traffic
    localparam logic [15:0] ECC_INJECT = 16'h0020;
    localparam logic [31:0] INJECT_SINGLE = 32'h10;
    localparam logic [31:0] INJECT_DOUBLE = 32'h20;

    function automatic bit sender_in_partition(input int l);
        case (l)
            0: return links[0].sender.engine.in_partition;
            1: return links[1].sender.engine.in_partition;
            2: return links[2].sender.engine.in_partition;
            default: return links[3].sender.engine.in_partition;
        endcase
    endfunction

    function automatic int sender_seq(input int l);
        case (l)
            0: return links[0].sender.engine.current_seq;
            1: return links[1].sender.engine.current_seq;
            2: return links[2].sender.engine.current_seq;
            default: return links[3].sender.engine.current_seq;
        endcase
    endfunction

    function automatic longint sender_records(input int l);
        case (l)
            0: return links[0].sender.engine.records_sent;
            1: return links[1].sender.engine.records_sent;
            2: return links[2].sender.engine.records_sent;
            default: return links[3].sender.engine.records_sent;
        endcase
    endfunction

    function automatic int sender_partitions(input int l);
        case (l)
            0: return links[0].sender.engine.partitions_sent;
            1: return links[1].sender.engine.partitions_sent;
            2: return links[2].sender.engine.partitions_sent;
            default: return links[3].sender.engine.partitions_sent;
        endcase
    endfunction

    int     fill_seq [0:3] = '{-1, -1, -1, -1};
    longint fill_first_record [0:3];

    task automatic watch_fills();
        forever begin
            #100;
            for (int l = 0; l < LANES; l++)
                if (sender_in_partition(l) && sender_seq(l) != fill_seq[l]) begin
                    fill_seq[l] = sender_seq(l);
                    fill_first_record[l] = sender_records(l);
                end
        end
    endtask

    // records sent into the partition under way, counted from its first block
    function automatic longint records_into_partition(input int l);
        if (!sender_in_partition(l) || sender_seq(l) != fill_seq[l])
            return -1;
        return sender_records(l) - fill_first_record[l];
    endfunction

    // The strobe reaches the run buffer before the answer leaves the card.
    // A sender still in the same partition after the answer therefore has
    // records of it still to be written, so the corrupted word is one of
    // that partition's, and it is written long before the next injection.
    task automatic inject_ecc(input int l, input logic [31:0] bits, input int seq);
        host.write_register(ECC_INJECT, bits | 32'(l));
        if (!sender_in_partition(l) || sender_seq(l) != seq)
            fail($sformatf("lane %0d left partition %0d before the ECC_INJECT write %02x was answered", l, seq,
                           bits | 32'(l)));
    endtask

    task automatic test_ecc_inject();
        int          singles_left [0:3];
        int          last_seq [0:3];
        longint      last_at [0:3];
        bit          drop_made [0:3];
        int          drop_seq [0:3];
        int          want_corrected [0:3];
        int          want_uncorrectable [0:3];
        int          want_drops [0:3];
        logic [31:0] corrected_early [0:3];
        logic [31:0] uncorrectable_early [0:3];
        logic [31:0] value;
        logic [31:0] restarted;
        longint      at;
        bit          acted;
        int          seq;

        // Lanes 0 and 2 get ten single errors, two a partition from their
        // second partition on. Lane 1 gets a double error in its third
        // partition, and lane 3 an injection with both bits in its fourth.
        singles_left = '{10, 0, 10, 0};
        want_corrected = '{10, 0, 10, 0};
        want_uncorrectable = '{0, 1, 0, 1};
        want_drops = '{0, 1, 0, 1};
        for (int l = 0; l < LANES; l++) begin
            last_seq[l] = -1;
            last_at[l] = 0;
            drop_made[l] = 1'b0;
            drop_seq[l] = -1;
        end
        fork
            watch_fills();
        join_none

        while ((singles_left[0] + singles_left[2] > 0 || !drop_made[1] || !drop_made[3]) && !senders_finished() &&
               $realtime < timeout_us * 500.0) begin
            acted = 1'b0;
            for (int l = 0; l < LANES && !acted; l++) begin
                at = records_into_partition(l);
                if (at < 200 || at > 1500)
                    continue;
                seq = sender_seq(l);
                if (singles_left[l] > 0 && sender_partitions(l) >= 1 &&
                        (seq != last_seq[l] || at >= last_at[l] + 700)) begin
                    $display("%t tb: lane %0d single injection into partition %0d after %0d of its records",
                             $realtime, l, seq, at);
                    inject_ecc(l, INJECT_SINGLE, seq);
                    singles_left[l]--;
                    last_seq[l] = seq;
                    last_at[l] = at;
                    acted = 1'b1;
                end else if (l % 2 == 1 && !drop_made[l] && sender_partitions(l) >= (l == 1 ? 2 : 3)) begin
                    if (l == 1)
                        $display("%t tb: lane 1 double-bit injection into partition %0d after %0d of its records",
                                 $realtime, seq, at);
                    else
                        $display("%t tb: lane 3 injection with both bits into partition %0d after %0d of its records",
                                 $realtime, seq, at);
                    host.scoreboard.expect_ecc_drop(l, seq);
                    inject_ecc(l, l == 1 ? INJECT_DOUBLE : INJECT_SINGLE | INJECT_DOUBLE, seq);
                    drop_made[l] = 1'b1;
                    drop_seq[l] = seq;
                    acted = 1'b1;
                end
            end
            if (!acted)
                #200;
        end
        for (int l = 0; l < LANES; l++)
            if (singles_left[l] != 0 || (l % 2 == 1 && !drop_made[l]))
                fail($sformatf("lane %0d: injections not all made before its traffic ended", l));
        $display("%t tb: injections made, lane 0 last in partition %0d, lane 2 in %0d", $realtime, last_seq[0],
                 last_seq[2]);

        // Restarting reads while the merges still run. Each answer goes
        // through value, because Icarus crashed when the host's task wrote
        // straight into an element of this task's array.
        for (int l = 0; l < LANES; l++) begin
            host.read_register(lane_register(l, 6'h2E), value);
            corrected_early[l] = value;
            host.read_register(lane_register(l, 6'h2F), value);
            uncorrectable_early[l] = value;
        end

        wait_for_reports();

        // Each corrupted word is read once, by its leaf queue's priming or
        // by one refill, because every run of these partitions is full.
        for (int l = 0; l < LANES; l++) begin
            host.read_register(lane_register(l, 6'h0E), value);
            host.read_register(lane_register(l, 6'h2E), restarted);
            $display("lane %0d: ECC_CORRECTED %0d (%0d before the end), expected %0d", l,
                     corrected_early[l] + value, corrected_early[l], want_corrected[l]);
            if (corrected_early[l] + value != want_corrected[l] || restarted != value)
                fail($sformatf("lane %0d ECC_CORRECTED %0d + %0d and restarting read %0d, expected %0d in all", l,
                               corrected_early[l], value, restarted, want_corrected[l]));
            host.read_register(lane_register(l, 6'h0F), value);
            host.read_register(lane_register(l, 6'h2F), restarted);
            $display("lane %0d: ECC_UNCORRECTABLE %0d (%0d before the end), expected %0d", l,
                     uncorrectable_early[l] + value, uncorrectable_early[l], want_uncorrectable[l]);
            if (uncorrectable_early[l] + value != want_uncorrectable[l] || restarted != value)
                fail($sformatf("lane %0d ECC_UNCORRECTABLE %0d + %0d and restarting read %0d, expected %0d in all",
                               l, uncorrectable_early[l], value, restarted, want_uncorrectable[l]));
            check_register(lane_register(l, 6'h0E), 32'h0, "ECC_CORRECTED after its restarting read");
            check_register(lane_register(l, 6'h0F), 32'h0, "ECC_UNCORRECTABLE after its restarting read");

            // drops and good partitions
            host.read_register(lane_register(l, 6'h0A), value);
            if (value != want_drops[l] || host.scoreboard.dropped_by_lane[l] != want_drops[l])
                fail($sformatf("lane %0d DROPS reads %0d and the host saw %0d, expected %0d", l, value,
                               host.scoreboard.dropped_by_lane[l], want_drops[l]));
            host.read_register(lane_register(l, 6'h09), value);
            if (value != lane_good_partitions(l) - want_drops[l] ||
                host.scoreboard.good_by_lane[l] != lane_good_partitions(l) - want_drops[l])
                fail($sformatf("lane %0d PARTITIONS reads %0d and the host saw %0d good, expected %0d", l, value,
                               host.scoreboard.good_by_lane[l], lane_good_partitions(l) - want_drops[l]));
        end
        if (host.scoreboard.ecc_drops != 2)
            fail($sformatf("%0d partitions dropped for ECC errors, expected 2", host.scoreboard.ecc_drops));
        for (int l = 1; l < LANES; l += 2)
            if (drop_seq[l] >= 0)
                expect_carry_on(l, host.scoreboard.final_time[l * 65536 + drop_seq[l]], "ECC drop");

        // the dropped banks gave their credits back
        check_sender_credits(0, links[0].sender.engine.credits, links[0].sender.engine.started,
                             links[0].sender.engine.hellos, links[0].sender.engine.trainings);
        check_sender_credits(1, links[1].sender.engine.credits, links[1].sender.engine.started,
                             links[1].sender.engine.hellos, links[1].sender.engine.trainings);
        check_sender_credits(2, links[2].sender.engine.credits, links[2].sender.engine.started,
                             links[2].sender.engine.hellos, links[2].sender.engine.trainings);
        check_sender_credits(3, links[3].sender.engine.credits, links[3].sender.engine.started,
                             links[3].sender.engine.hellos, links[3].sender.engine.trainings);
    endtask

    // ECC of short last runs
    //
    // A run's priming reads its first 16 slots, so a last run of 1 to 15
    // records can read slots that an earlier partition of the bank left
    // behind. The case puts each such partition two behind partitions that
    // fill those slots, and we plant single-bit errors there. ECC_INJECT
    // would corrupt whichever word is written next, which a register write
    // cannot time to one slot, so we flip bit 0 of the chosen word in the
    // block RAM right after its write. That is the word a single injection
    // leaves.
    localparam int SHORT_PARTITIONS = 32;
    localparam int SHORT_WORDS = 4096;

    int short_sizes [0:3][0:SHORT_PARTITIONS-1];
    int short_partitions [0:3];
    int short_planted [0:3];
    int short_own_reads [0:3];
    int short_stale_reads [0:3];

    task automatic load_short_sizes(input int l);
        logic [63:0] words [0:SHORT_WORDS-1];
        int at;

        for (int i = 0; i < SHORT_WORDS; i++)
            words[i] = 'x;
        $readmemh($sformatf("%s/lane%0d_partitions.hex", case_folder, l), words);
        short_partitions[l] = int'(words[0]);
        if ($isunknown(words[0]) || short_partitions[l] > SHORT_PARTITIONS) begin
            fail($sformatf("lane %0d: partitions file of %s unreadable or too long", l, case_folder));
            short_partitions[l] = 0;
        end
        at = 1;
        for (int k = 0; k < short_partitions[l]; k++) begin
            if (at >= SHORT_WORDS || $isunknown(words[at])) begin
                fail($sformatf("lane %0d: partitions file ends before partition %0d", l, k));
                short_partitions[l] = k;
                break;
            end
            short_sizes[l][k] = int'(words[at][47:0]);
            at += 1 + short_sizes[l][k];
        end
    endtask

    // a slot of partition k that the priming of a later partition reads past its end
    function automatic bit short_target(input int l, input int k, input int address);
        int size;
        int run;
        int length;

        for (int later = k + 1; later <= k + 2 && later < short_partitions[l]; later++) begin
            size = short_sizes[l][later];
            run = size / 64;
            length = size % 64;
            if (length != 0 && length < 16 && short_sizes[l][k] >= 64 * run + 16 &&
                    address >= 64 * run + length && address < 64 * run + 16)
                return 1'b1;
        end
        return 1'b0;
    endfunction

`ifdef PROBES
    `define SHORT_RUNS_LANE(n) \
        n: begin \
            write = dut.core.lanes[n].lane.former.wr_en; \
            write_bank = dut.core.lanes[n].lane.former.wr_bank; \
            write_address = dut.core.lanes[n].lane.former.wr_addr; \
            write_data = dut.core.lanes[n].lane.former.wr_data; \
            done = dut.core.lanes[n].lane.former.part_done; \
            read_enable = {dut.core.lanes[n].lane.tree.rb_b_en, dut.core.lanes[n].lane.tree.rb_a_en}; \
            read_address = {dut.core.lanes[n].lane.tree.rb_b_addr, dut.core.lanes[n].lane.tree.rb_a_addr}; \
        end

    `define SHORT_RUNS_WORD(n) \
        n: if (b == 0) begin \
            word = dut.core.lanes[n].lane.buffer.banks[0].memory[address]; \
            dut.core.lanes[n].lane.buffer.banks[0].memory[address] = word ^ 72'h1; \
        end else begin \
            word = dut.core.lanes[n].lane.buffer.banks[1].memory[address]; \
            dut.core.lanes[n].lane.buffer.banks[1].memory[address] = word ^ 72'h1; \
        end

    bit short_corrupt [0:3][0:1][0:4095];

    // The word reaches the block RAM two clocks after the former offers it.
    task automatic plant_short(input int l, input int b, input int address, input logic [63:0] data, input int k);
        logic [71:0] word;

        repeat (2) @(negedge dut.core_clk);
        case (l)
            `SHORT_RUNS_WORD(0)
            `SHORT_RUNS_WORD(1)
            `SHORT_RUNS_WORD(2)
            `SHORT_RUNS_WORD(3)
        endcase
        if (word[63:0] !== data)
            fail($sformatf("lane %0d: bank %0d word %0d holds %016x, not the %016x just written", l, b, address,
                           word[63:0], data));
        short_corrupt[l][b][address] = 1'b1;
        short_planted[l]++;
        $display("%t tb: lane %0d partition %0d, bit 0 of bank %0d word %0d (run %0d slot %0d) flipped", $realtime,
                 l, k, b, address, address / 64, address % 64);
    endtask

    task automatic watch_short_runs(input int l);
        bit          write;
        bit          write_bank;
        logic [11:0] write_address;
        logic [63:0] write_data;
        bit          done;
        logic [3:0]  read_enable;
        logic [47:0] read_address;
        int          partition;
        int          high [0:1];
        int          bank_partition [0:1];
        int          address;
        int          port;
        int          b;

        partition = 0;
        high = '{-1, -1};
        bank_partition = '{-1, -1};
        forever begin
            @(negedge dut.core_clk);
            case (l)
                `SHORT_RUNS_LANE(0)
                `SHORT_RUNS_LANE(1)
                `SHORT_RUNS_LANE(2)
                `SHORT_RUNS_LANE(3)
            endcase

            // writes go up from 0 in every partition, so the last one marks the end
            if (write) begin
                b = int'(write_bank);
                address = int'(write_address);
                if (address == 0)
                    bank_partition[b] = partition;
                high[b] = address;
                short_corrupt[l][b][address] = 1'b0;
                if (short_target(l, partition, address))
                    fork
                        plant_short(l, b, address, write_data, partition);
                    join_none
            end

            // reads of planted words, inside or past the end of the bank's partition
            for (int request = 0; request < 4; request++) begin
                if (!read_enable[request])
                    continue;
                port = request / 2;
                b = request % 2;
                address = int'(read_address[24 * port + 12 * b +: 12]);
                if (!short_corrupt[l][b][address])
                    continue;
                if (address <= high[b]) begin
                    short_own_reads[l]++;
                    continue;
                end
                short_stale_reads[l]++;
                $display("%t tb: lane %0d partition %0d (%0d records) reads bank %0d word %0d on port %s, %0d past its end",
                         $realtime, l, bank_partition[b], high[b] + 1, b, address, port ? "B" : "A",
                         address - high[b]);
            end

            if (done)
                partition++;
        end
    endtask
`endif

    task automatic test_ecc_short_runs();
        logic [31:0] value;
        int          reached;

`ifndef PROBES
        fail("t_ecc_short_runs plants its errors in the card's run buffers");
`else
        for (int l = 0; l < LANES; l++) begin
            load_short_sizes(l);
            short_planted[l] = 0;
            short_own_reads[l] = 0;
            short_stale_reads[l] = 0;
        end
        fork
            watch_short_runs(0);
            watch_short_runs(1);
            watch_short_runs(2);
            watch_short_runs(3);
        join_none

        wait_for_reports();

        // A planted word is read once inside its own partition and must
        // count once, however often a later short run reads it again.
        reached = 0;
        for (int l = 0; l < LANES; l++) begin
            $display("lane %0d: %0d words planted, %0d reads inside their partitions, %0d past the end of a later one",
                     l, short_planted[l], short_own_reads[l], short_stale_reads[l]);
            reached += short_stale_reads[l];
            if (short_planted[l] == 0)
                fail($sformatf("lane %0d: no word planted", l));
            if (short_own_reads[l] != short_planted[l])
                fail($sformatf("lane %0d: %0d planted words read %0d times inside their partitions", l,
                               short_planted[l], short_own_reads[l]));
            host.read_register(lane_register(l, 6'h0E), value);
            $display("lane %0d: ECC_CORRECTED %0d, expected %0d", l, value, short_planted[l]);
            if (value != short_planted[l])
                fail($sformatf("lane %0d ECC_CORRECTED reads %0d, expected %0d", l, value, short_planted[l]));
            check_register(lane_register(l, 6'h0F), 32'h0, "ECC_UNCORRECTABLE");
            check_register(lane_register(l, 6'h0A), 32'h0, "DROPS");
            host.read_register(lane_register(l, 6'h09), value);
            if (value != lane_good_partitions(l))
                fail($sformatf("lane %0d PARTITIONS reads %0d, expected %0d", l, value, lane_good_partitions(l)));
        end

        // The case must still reach the hazard, or it tests nothing.
        if (reached == 0)
            fail("no priming read past the end of a short run met a planted word");
`endif
    endtask

    function automatic bit traffic_test(input string name);
        return name == "t_smoke" || name == "t_merge_cases" || name == "t_r9" || name == "t_dense" ||
               name == "t_groups_r7" || name == "t_crc_errors" || name == "t_missed_sync" ||
               name == "t_link_loss" || name == "t_sender_restart" || name == "t_minmax_extremes" ||
               name == "t_minmax_single" || name == "t_fragment_boundary";
    endfunction

    // Partitions of exactly this many results must each have left in this
    // many datagrams, and the case must hold at least one on every lane in
    // lanes (a bit mask).
    task automatic check_partition_datagrams(input int count, input int want, input logic [3:0] lanes);
        int found;
        int index;
        for (int l = 0; l < LANES; l++) begin
            found = 0;
            for (int seq = 0; seq < 65536; seq++) begin
                index = l * 65536 + seq;
                if (!host.scoreboard.by_results[index] || host.scoreboard.partition_results[index] != count)
                    continue;
                found++;
                if (host.scoreboard.partition_datagrams[index] != want)
                    fail($sformatf("lane %0d: partition %0d of %0d results left in %0d datagrams, expected %0d", l,
                                   seq, count, host.scoreboard.partition_datagrams[index], want));
            end
            if (lanes[l] && found == 0)
                fail($sformatf("lane %0d: no partition of %0d results arrived", l, count));
            else if (found > 0)
                $display("lane %0d: %0d partitions of %0d results, %0d datagrams each expected", l, found, count,
                         want);
        end
    endtask

    task automatic test_traffic();
        check_register(16'h0000, CARD_ID, "ID");
        wait_for_reports();
        if (test_name == "t_fragment_boundary") begin
            check_partition_datagrams(64, 1, 4'hF);
            check_partition_datagrams(65, 2, 4'hF);
            check_partition_datagrams(128, 2, 4'hF);
            check_partition_datagrams(63, 1, 4'hE);
            check_partition_datagrams(127, 2, 4'hE);
            check_partition_datagrams(129, 3, 4'hC);
        end
        if (test_name == "t_dense") begin
            check_partition_datagrams(4096, 64, 4'h1);
            check_partition_datagrams(64, 1, 4'hE);
            if (host.scoreboard.results_datagrams[0] != 64)
                fail($sformatf("lane 0: %0d results datagrams, expected 64", host.scoreboard.results_datagrams[0]));
        end
    endtask

    // main
    initial begin
        if (!$value$plusargs("TEST=%s", test_name))
            $fatal(1, "FAIL: no +TEST=name");
        if (!$value$plusargs("CASE=%s", case_folder))
            $fatal(1, "FAIL %s: no +CASE=folder", test_name);
        if (!$value$plusargs("TIMEOUT_US=%d", timeout_us))
            timeout_us = 1000;
        if (!$value$plusargs("SEED=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $display("test %s, case %s", test_name, case_folder);

        set_up_lanes();
        load_case();

        // power-on reset, senders start training at once
        start_senders();
        wait_us(1.0);
        reset_n = 1'b1;
        wait_us(4.0);
        host.configure(4'hF);

        if (test_name == "t_resets")
            test_resets();
        else if (test_name == "t_core_reset_before_hello")
            test_core_reset_before_hello();
        else if (test_name == "t_reboot_after_active")
            test_reboot_after_active();
        else if (test_name == "t_double_clock_stop")
            test_double_clock_stop();
        else if (test_name == "t_force_training_twice")
            test_force_training_twice();
        else if (test_name == "t_host_requests")
            test_host_requests();
        else if (test_name == "t_counter_collision")
            test_counter_collision();
        else if (test_name == "t_counter_restart")
            test_counter_restart();
        else if (test_name == "t_result_enable_pause")
            test_result_enable_pause();
        else if (test_name == "t_core_reset_in_datagram")
            test_core_reset_in_datagram();
        else if (test_name == "t_force_training_in_partition")
            test_force_training_in_partition();
        else if (test_name == "t_short_first_block")
            test_short_first_block();
        else if (test_name == "t_lost_last_block")
            test_lost_last_block();
        else if (test_name == "t_rxc_stop_reset")
            test_rxc_stop_reset();
        else if (test_name == "t_ecc_inject")
            test_ecc_inject();
        else if (test_name == "t_ecc_short_runs")
            test_ecc_short_runs();
        else if (test_name == "t_flash_stuck") begin
            test_flash_stuck();
            wait_for_reports();
        end else if (test_name == "t_flash_cut") begin
            test_flash_cut();
            wait_for_reports();
        end else if (test_name == "t_flash_collisions") begin
            test_flash_collisions();
            wait_for_reports();
        end else if (test_name == "t_flash") begin
            test_flash();
            wait_for_reports();
        end else if (test_name == "t_registers") begin
            wait_for_reports();
            test_registers();
        end else if (traffic_test(test_name))
            test_traffic();
        else
            $fatal(1, "FAIL %s: unknown test", test_name);

        finish();
    end

    task automatic finish();
        host.scoreboard.final_check();
        report_lanes();
        if (!senders_finished())
            fail("a sender still holds traffic");
        errors += host.errors + host.scoreboard.errors + flash.protocol_errors;
`ifdef LOOPBACK
        errors += dut.link_errors;
`endif
        if (errors != 0)
            $fatal(1, "FAIL %s: %0d errors at %0.1f us", test_name, errors, $realtime / 1000.0);
        $display("PASS %s at %0.1f us", test_name, $realtime / 1000.0);
        $finish;
    endtask

    // hard stop well past the test's own time-out
    initial begin
        #1;
        #(2.0 * timeout_us * 1000.0 + 100000.0);
        $fatal(1, "FAIL %s: simulation did not end", test_name);
    end

endmodule

`default_nettype wire
