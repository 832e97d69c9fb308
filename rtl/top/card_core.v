// Card core: framing and record FIFOs of the four links, the lanes and the host side
`default_nettype none

module card_core (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire [3:0]   core_reset_lane,
    input  wire         pll_locked,

    input  wire [3:0]   lane_sclk,
    output wire [3:0]   lane_reset,
    input  wire [127:0] lane_word,
    input  wire [3:0]   lane_aligned,
    output wire [3:0]   lane_train_request,
    output wire [3:0]   lane_status,

    input  wire         rx_clk,
    input  wire         rx_reset,
    input  wire [7:0]   rx_data,
    input  wire         rx_dv,
    input  wire         rx_er,
    input  wire         tx_clk,
    input  wire         tx_reset,
    output wire [7:0]   tx_data,
    output wire         tx_en,
    output wire         tx_er,

    output wire         mdc,
    output wire         mdio_o,
    output wire         mdio_oe,
    input  wire         mdio_i,
    output wire         phy_reset_n,

    output wire         flash_clk,
    output wire         flash_cs_n,
    output wire         flash_mosi,
    input  wire         flash_miso,
    output wire         reload_n,
    output wire [7:0]   led
);

    // lane streams towards the host side
    wire [3:0]   desc_valid;
    wire [3:0]   desc_ready;
    wire [255:0] desc;
    wire [3:0]   data_valid;
    wire [3:0]   data_ready;
    wire [3:0]   result_sent;
    wire [3:0]   datagram_done;
    wire [703:0] data;

    // register bus towards the lanes
    wire [3:0]   reg_req;
    wire         reg_we;
    wire [5:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire [127:0] reg_rdata;
    wire [7:0]   lane_control;
    wire [3:0]   inject_single;
    wire [3:0]   inject_double;

    wire [3:0]   clock_present;
    wire [3:0]   lane_active;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : lanes
            wire sclk = lane_sclk[index];

            // The lane's copy of the core reset passes one kept flop, the
            // same stage that the host's copy passes in host_top, so the
            // lanes and the host leave reset on the same clock.
            wire core_reset_in = core_reset_lane[index];
            (* keep = "true" *) reg core_reset_copy;

            always @(posedge core_clk)
                core_reset_copy <= core_reset_in;

`ifndef SYNTHESIS
            always @(posedge core_clk)
                if (core_reset_copy !== host.reset_registers)
                    $fatal(1, "card_core: lane %0d leaves reset apart from the host (%b, host %b)",
                           index, core_reset_copy, host.reset_registers);
`endif

            // link clock presence, and the link domain held in reset without
            // it; lane control takes its own copy of the flag
            wire present;
            wire present_lane;

            clock_monitor monitor (
                .link_clk(sclk),
                .core_clk(core_clk),
                .core_reset(core_reset_copy),
                .present(present),
                .present_lane(present_lane),
                /* verilator lint_off PINCONNECTEMPTY */
                .lost()
                /* verilator lint_on PINCONNECTEMPTY */
            );
            assign clock_present[index] = present;

            // two copies of the last stage: one for the framer and record
            // FIFO here, one for the capture and aligner beside the pins
            wire link_reset;

            // The synchronizer's copy sets the link reset at once, also while
            // a loss of PLL lock stops the core clock, and the lane's flop
            // holds it until the lane leaves reset.
            reset_sync #(.COPIES(2)) link_reset_sync (
                .clk(sclk),
                .reset_in(core_reset_in | core_reset_copy | ~present),
                .reset_out({lane_reset[index], link_reset})
            );

            // framing, CRC and the record FIFO into the core
            wire        fifo_write;
            wire [71:0] fifo_write_data;
            wire        fifo_commit;
            wire        fifo_rollback;
            wire [9:0]  fifo_free;
            wire        fifo_valid;
            wire        fifo_ready;
            wire [71:0] fifo_data;

            link_framer framer (
                .sclk(sclk),
                .reset(link_reset),
                .aligned(lane_aligned[index]),
                .word(lane_word[32 * index +: 32]),
                .fifo_write(fifo_write),
                .fifo_data(fifo_write_data),
                .fifo_commit(fifo_commit),
                .fifo_rollback(fifo_rollback),
                .fifo_free(fifo_free)
            );

            record_fifo records (
                .wr_clk(sclk),
                .wr_reset(link_reset),
                .wr_en(fifo_write),
                .wr_data(fifo_write_data),
                .wr_commit(fifo_commit),
                .wr_rollback(fifo_rollback),
                .wr_free(fifo_free),
                .rd_clk(core_clk),
                .rd_reset(core_reset_copy),
                .rd_valid(fifo_valid),
                .rd_ready(fifo_ready),
                .rd_data(fifo_data)
            );

            wire aligned_core;
            sync_bits #(.WIDTH(1)) aligned_sync (.clk(core_clk), .in(lane_aligned[index]), .out(aligned_core));

            lane #(.LANE(index)) lane (
                .clk(core_clk),
                .rst(core_reset_copy),
                .fifo_valid(fifo_valid),
                .fifo_ready(fifo_ready),
                .fifo_data(fifo_data),
                .link_aligned(aligned_core),
                .clock_present(present_lane),
                .train_request(lane_train_request[index]),
                .status_bit(lane_status[index]),
                .lane_control(lane_control[2 * index +: 2]),
                .inject_single(inject_single[index]),
                .inject_double(inject_double[index]),
                .reg_req(reg_req[index]),
                .reg_we(reg_we),
                .reg_addr(reg_addr),
                .reg_wdata(reg_wdata),
                .reg_rdata(reg_rdata[32 * index +: 32]),
                .desc_valid(desc_valid[index]),
                .desc_ready(desc_ready[index]),
                .desc(desc[64 * index +: 64]),
                .data_valid(data_valid[index]),
                .data_ready(data_ready[index]),
                .data(data[176 * index +: 176]),
                .result_sent(result_sent[index]),
                .datagram_done(datagram_done[index]),
                .lane_active(lane_active[index])
            );
        end
    endgenerate

    host_top host (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .pll_locked(pll_locked),
        .clock_present(clock_present),
        .lane_active(lane_active),
        .rx_clk(rx_clk),
        .rx_reset(rx_reset),
        .rx_data(rx_data),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .tx_clk(tx_clk),
        .tx_reset(tx_reset),
        .tx_data(tx_data),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc(desc),
        .data_valid(data_valid),
        .data_ready(data_ready),
        .data(data),
        .result_sent(result_sent),
        .datagram_done(datagram_done),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .lane_control(lane_control),
        .inject_single(inject_single),
        .inject_double(inject_double),
        .flash_clk(flash_clk),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .reload_n(reload_n)
    );

    // management interface held idle, PHY released with the core
    assign mdc = 1'b0;
    assign mdio_o = 1'b1;
    assign mdio_oe = 1'b0;
    assign phy_reset_n = ~core_reset;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = mdio_i;
    /* verilator lint_on UNUSEDSIGNAL */

    assign led = {clock_present, lane_active};

endmodule

`default_nettype wire
