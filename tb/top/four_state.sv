// Four-state run of the card with traffic: outputs and handshakes known after reset (Icarus)
`default_nettype none
`timescale 1ns / 1ps

module four_state;

    localparam int LANES = 4;

    // board clocks
    logic ref_clk = 1'b0;
    logic host_clk = 1'b0;
    logic reset_n = 1'b0;

    always #20.0 ref_clk = ~ref_clk;
    always #4.0 host_clk = ~host_clk;

    // pins
    wire        reload_n;
    wire [7:0]  led;
    wire [3:0]  link_clk;
    wire [31:0] link_data;
    wire [3:0]  link_status;
    wire        rgmii_rxc;
    wire [3:0]  rgmii_rxd;
    wire        rgmii_rx_ctl;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    wire        flash_cs_n;
    wire        flash_mosi;
    wire        flash_miso;
    wire        flash_wp_n;
    wire        flash_hold_n;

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

    // The senders run from time zero at slightly different rates, so every
    // link domain leaves reset on its own.
    task automatic start_senders();
        links[0].sender.ppm = 100.0;
        links[1].sender.ppm = -150.0;
        links[2].sender.ppm = 60.0;
        links[3].sender.ppm = -90.0;
        links[0].sender.start = 1'b1;
        links[1].sender.start = 1'b1;
        links[2].sender.start = 1'b1;
        links[3].sender.start = 1'b1;
    endtask

    task automatic load_case(input string folder);
        links[0].sender.engine.load({folder, "/lane0_stream.hex"});
        links[1].sender.engine.load({folder, "/lane1_stream.hex"});
        links[2].sender.engine.load({folder, "/lane2_stream.hex"});
        links[3].sender.engine.load({folder, "/lane3_stream.hex"});
        host.scoreboard.load(folder);
    endtask

    // watched signals
    localparam int OUTPUTS = 23;

    wire [OUTPUTS - 1:0] outputs = {link_status, rgmii_txc, rgmii_tx_ctl, rgmii_txd, flash_cs_n, flash_mosi,
                                    reload_n, led, phy_reset_n, mdc};

    string output_names [0:OUTPUTS - 1] = '{
        "link_status[3]", "link_status[2]", "link_status[1]", "link_status[0]", "rgmii_txc", "rgmii_tx_ctl",
        "rgmii_txd[3]", "rgmii_txd[2]", "rgmii_txd[1]", "rgmii_txd[0]", "flash_cs_n", "flash_mosi", "reload_n",
        "led[7]", "led[6]", "led[5]", "led[4]", "led[3]", "led[2]", "led[1]", "led[0]", "phy_reset_n", "mdc"};

    // A count is watched through its XOR, which is unknown if any bit is.
    localparam int LANE_SIGNALS = 25;

    string lane_names [0:LANE_SIGNALS - 1] = '{
        "record FIFO rd_valid", "record FIFO rd_ready", "control train_request", "control former_start",
        "control former_abort", "control merge_start", "control event_valid", "control credits",
        "control epoch", "run former in_ready", "run former wr_en", "run former run_done",
        "run former part_done", "merge out_valid", "merge out_end", "merge busy", "fold in_ready",
        "fold res_valid", "fold res_end", "framer res_ready", "framer event_ready", "framer desc_valid",
        "framer data_valid", "framer unsent_datagrams", "lane_active"};

`define LANE_WATCH(l) { \
        dut.core.lanes[l].records.rd_valid, dut.core.lanes[l].records.rd_ready, \
        dut.core.lanes[l].lane.control.train_request, dut.core.lanes[l].lane.control.former_start, \
        dut.core.lanes[l].lane.control.former_abort, dut.core.lanes[l].lane.control.merge_start, \
        dut.core.lanes[l].lane.control.event_valid, ^dut.core.lanes[l].lane.control.credits, \
        ^dut.core.lanes[l].lane.control.epoch, \
        dut.core.lanes[l].lane.former.in_ready, dut.core.lanes[l].lane.former.wr_en, \
        dut.core.lanes[l].lane.former.run_done, dut.core.lanes[l].lane.former.part_done, \
        dut.core.lanes[l].lane.tree.out_valid, dut.core.lanes[l].lane.tree.out_end, \
        dut.core.lanes[l].lane.tree.busy, dut.core.lanes[l].lane.duplicate_drop.in_ready, \
        dut.core.lanes[l].lane.duplicate_drop.res_valid, dut.core.lanes[l].lane.duplicate_drop.res_end, \
        dut.core.lanes[l].lane.framer.res_ready, dut.core.lanes[l].lane.framer.event_ready, \
        dut.core.lanes[l].lane.framer.desc_valid, dut.core.lanes[l].lane.framer.data_valid, \
        ^dut.core.lanes[l].lane.framer.unsent_datagrams, dut.core.lanes[l].lane.lane_active}

    wire [LANE_SIGNALS - 1:0] lane_watch [0:LANES - 1];
    assign lane_watch[0] = `LANE_WATCH(0);
    assign lane_watch[1] = `LANE_WATCH(1);
    assign lane_watch[2] = `LANE_WATCH(2);
    assign lane_watch[3] = `LANE_WATCH(3);

    localparam int GATHER_SIGNALS = 8;

    string gather_names [0:GATHER_SIGNALS - 1] = '{
        "desc_ready", "data_ready", "result_sent", "datagram_done", "out_valid", "out_last", "out_length",
        "result_enable"};

    wire [GATHER_SIGNALS - 1:0] gather_watch = {
        ^dut.core.host.gather.desc_ready, ^dut.core.host.gather.data_ready, ^dut.core.host.gather.result_sent,
        ^dut.core.host.gather.datagram_done, dut.core.host.gather.out_valid, dut.core.host.gather.out_last,
        ^dut.core.host.gather.out_length, dut.core.host.gather.result_enable};

    // checks
    function automatic bit unknown(input logic value);
        return value !== 1'b0 && value !== 1'b1;
    endfunction

    int errors = 0;
    bit checking = 1'b0;
    bit reported [0:OUTPUTS - 1];
    bit lane_reported [0:LANES - 1][0:LANE_SIGNALS - 1];
    bit gather_reported [0:GATHER_SIGNALS - 1];

    // The pins are sampled every nanosecond, half-way between the integer
    // times, so that a single RGMII nibble of 4 ns cannot slip between two
    // samples.
    initial begin
        #0.5;
        forever begin
            if (checking)
                for (int i = 0; i < OUTPUTS; i++)
                    if (unknown(outputs[i]) && !reported[i]) begin
                        reported[i] = 1'b1;
                        errors++;
                        $display("%t four_state: output %s is %b", $realtime, output_names[OUTPUTS - 1 - i],
                                 outputs[i]);
                    end
            #1.0;
        end
    end

    always @(posedge dut.core_clk)
        if (checking) begin
            for (int l = 0; l < LANES; l++)
                for (int i = 0; i < LANE_SIGNALS; i++)
                    if (unknown(lane_watch[l][i]) && !lane_reported[l][i]) begin
                        lane_reported[l][i] = 1'b1;
                        errors++;
                        $display("%t four_state: lane %0d %s is %b", $realtime, l,
                                 lane_names[LANE_SIGNALS - 1 - i], lane_watch[l][i]);
                    end
            for (int i = 0; i < GATHER_SIGNALS; i++)
                if (unknown(gather_watch[i]) && !gather_reported[i]) begin
                    gather_reported[i] = 1'b1;
                    errors++;
                    $display("%t four_state: gatherer %s is %b", $realtime, gather_names[GATHER_SIGNALS - 1 - i],
                             gather_watch[i]);
                end
        end

    // The clocks must have run in the window, so that a stopped clock cannot
    // pass as a quiet card.
    int core_clocks = 0;
    int txc_edges = 0;

    always @(posedge dut.core_clk)
        if (checking)
            core_clocks++;

    always @(posedge rgmii_txc)
        if (checking)
            txc_edges++;

    // merge beats taken by the fold, per lane
`define FOLD_BEAT(l) (dut.core.lanes[l].lane.tree.out_valid === 1'b1 && \
                      dut.core.lanes[l].lane.duplicate_drop.in_ready === 1'b1)

    wire [LANES - 1:0] fold_beat = {`FOLD_BEAT(3), `FOLD_BEAT(2), `FOLD_BEAT(1), `FOLD_BEAT(0)};
    int fold_beats [0:LANES - 1] = '{0, 0, 0, 0};

    always @(posedge dut.core_clk)
        if (checking)
            for (int l = 0; l < LANES; l++)
                if (fold_beat[l])
                    fold_beats[l]++;

    // planted faults
    //
    // PLANT_TRAFFIC_X puts back the unknown that an unreset end flag of the
    // fold's second queue slot held after reset. It stays hidden until a
    // partition leaves a one-entry queue, so only traffic can show it.
    // The end flag is the slot's top bit, whatever the width of the result.
    // Icarus resolves the width only at run time.
    task automatic plant_traffic_x();
        int end_flag;
        end_flag = $bits(dut.core.lanes[0].lane.duplicate_drop.queue_next) - 1;
        $display("%t four_state: planting x on the fold's queue_next[%0d] in every lane", $realtime, end_flag);
        dut.core.lanes[0].lane.duplicate_drop.queue_next[end_flag] = 1'bx;
        dut.core.lanes[1].lane.duplicate_drop.queue_next[end_flag] = 1'bx;
        dut.core.lanes[2].lane.duplicate_drop.queue_next[end_flag] = 1'bx;
        dut.core.lanes[3].lane.duplicate_drop.queue_next[end_flag] = 1'bx;
    endtask

    // main
    string case_folder;
    bit    traffic;
    real   settle_us;
    real   window_us;
    real   tail_us;
    int    timeout_us;
    real   released_at;

    initial begin
        traffic = !$test$plusargs("NO_TRAFFIC");
        if (traffic && !$value$plusargs("CASE=%s", case_folder))
            $fatal(1, "FAIL four_state: no +CASE=folder");
        if (!$value$plusargs("SETTLE_US=%f", settle_us))
            settle_us = 2.0;
        if (!$value$plusargs("WINDOW_US=%f", window_us))
            window_us = 10.0;
        if (!$value$plusargs("TAIL_US=%f", tail_us))
            tail_us = 20.0;
        if (!$value$plusargs("TIMEOUT_US=%d", timeout_us))
            timeout_us = 400;

        if (traffic)
            load_case(case_folder);
        start_senders();

        #1000.0;
        reset_n = 1'b1;

        // the core leaves reset once the PLL has locked
        while (dut.core_reset !== 1'b0 && $realtime < 20000.0)
            @(posedge dut.core_clk);
        if (dut.core_reset !== 1'b0) begin
            $display("FAIL four_state: core still in reset at %0.1f us", $realtime / 1000.0);
            $finish;
        end
        released_at = $realtime;
        $display("%t four_state: core reset released", $realtime);

        #(settle_us * 1000.0);
        checking = 1'b1;
        if ($test$plusargs("PLANT_TRAFFIC_X"))
            plant_traffic_x();

        if ($test$plusargs("PLANT_FAULT")) begin
            #1000.0;
            $display("%t four_state: planting X on led[3] and lane 2 merge out_valid", $realtime);
            force dut.led[3] = 1'bx;
            force dut.core.lanes[2].lane.tree.out_valid = 1'bx;
            #(window_us * 1000.0);
        end else if (traffic) begin
            host.configure(4'hF);
            while (!host.scoreboard.done() && $realtime < timeout_us * 1000.0)
                #1000.0;
            if (!host.scoreboard.done()) begin
                errors++;
                $display("four_state: time-out after %0d us with reports missing", timeout_us);
            end
            #(tail_us * 1000.0);
        end else
            #(window_us * 1000.0);
        checking = 1'b0;

        $display("%0d core clocks and %0d rgmii_txc edges checked from %0.1f us after reset release to %0.1f us",
                 core_clocks, txc_edges, settle_us, ($realtime - released_at) / 1000.0);
        if (core_clocks < 100 || txc_edges < 100) begin
            errors++;
            $display("four_state: clocks did not run in the window");
        end
        if (traffic && !$test$plusargs("PLANT_FAULT"))
            check_traffic();
        if (errors != 0)
            $display("FAIL four_state: %0d errors", errors);
        else
            $display("PASS four_state at %0.1f us", $realtime / 1000.0);
        $finish;
    end

    // Every lane must have passed records through its fold and given its
    // results at the pins. The scoreboard also compares their contents with
    // the model.
    task automatic check_traffic();
        host.scoreboard.final_check();
        for (int l = 0; l < LANES; l++) begin
            $display("lane %0d: %0d fold beats, %0d result datagrams, %0d partitions sent", l, fold_beats[l],
                     host.scoreboard.good_by_lane[l], sender_partitions(l));
            if (host.scoreboard.good_by_lane[l] == 0 || fold_beats[l] == 0) begin
                errors++;
                $display("four_state: lane %0d gave no result datagram", l);
            end
        end
        errors += host.errors + host.scoreboard.errors;
    endtask

    function automatic int sender_partitions(input int l);
        case (l)
            0: return links[0].sender.engine.partitions_sent;
            1: return links[1].sender.engine.partitions_sent;
            2: return links[2].sender.engine.partitions_sent;
            default: return links[3].sender.engine.partitions_sent;
        endcase
    endfunction

    // hard stop well past the time-out
    initial begin
        #1;
        #(2.0 * timeout_us * 1000.0 + 100000.0);
        $display("FAIL four_state: simulation did not end");
        $finish;
    end

endmodule

`default_nettype wire
