// Card top level: pins, clocks, resets, link capture and the core
`default_nettype none

module card_top (
    input  wire        ref_clk,
    input  wire        reset_n,
    output wire        reload_n,
    output wire [7:0]  led,

    input  wire [3:0]  link_clk,
    input  wire [31:0] link_data,
    output wire [3:0]  link_status,

    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n
);

    // PLL: VCO 750 MHz, 75 MHz core, 125 MHz transmit and its 90-degree copy
    wire core_clk;
    wire tx_clk;
    wire tx_clk90;
    wire pll_locked;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "75" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(3),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        // 1.5 VCO periods after CLKOS, which is 90 degrees of 125 MHz
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(5),
        .CLKOS2_FPHASE(4)
    ) pll (
        .CLKI(ref_clk),
        .CLKFB(core_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_clk),
        .CLKOS(tx_clk),
        .CLKOS2(tx_clk90),
        .LOCK(pll_locked)
    );

    // resets of the PLL and RGMII domains
    wire board_reset = ~reset_n;
    wire core_reset;
    wire [3:0] core_reset_lane;
    wire tx_reset;
    wire rx_reset;
    wire rx_clk;

    // one copy of the core reset's last stage for the host and one for each lane
    reset_sync #(.COPIES(5)) core_reset_sync (
        .clk(core_clk),
        .reset_in(board_reset | ~pll_locked),
        .reset_out({core_reset_lane, core_reset})
    );

    reset_sync tx_reset_sync (.clk(tx_clk), .reset_in(board_reset | ~pll_locked), .reset_out(tx_reset));
    reset_sync rx_reset_sync (.clk(rx_clk), .reset_in(board_reset), .reset_out(rx_reset));

    // link capture and alignment, one clock domain per lane
    wire [3:0]   lane_sclk;
    wire [3:0]   lane_reset;
    wire [127:0] lane_word;
    wire [3:0]   lane_aligned;
    wire [3:0]   lane_train_request;
    wire [3:0]   lane_status;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : links
            // the second link of each side takes its divider's synchronizer by hand
            link_rx #(
                .DIVIDER_BANK(lane == 1 ? 6 : lane == 3 ? 3 : 0)
            ) receiver (
                .link_clk(link_clk[lane]),
                .link_data(link_data[8 * lane +: 8]),
                .sclk(lane_sclk[lane]),
                .reset(lane_reset[lane]),
                .train_request(lane_train_request[lane]),
                .word(lane_word[32 * lane +: 32]),
                .aligned(lane_aligned[lane])
            );

            reg status_out;
            always @(posedge core_clk)
                status_out <= lane_status[lane];
            assign link_status[lane] = status_out;
        end
    endgenerate

    // RGMII cells
    wire [7:0] rx_data;
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] tx_data;
    wire       tx_en;
    wire       tx_er;

    rgmii_io rgmii (
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rx_clk(rx_clk),
        .rx_data(rx_data),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .tx_clk(tx_clk),
        .tx_clk90(tx_clk90),
        .tx_reset(tx_reset),
        .tx_data(tx_data),
        .tx_en(tx_en),
        .tx_er(tx_er)
    );

    // management and flash pins
    wire mdio_o;
    wire mdio_oe;
    wire flash_clk;

    assign mdio = mdio_oe ? mdio_o : 1'bz;
    assign flash_wp_n = 1'b1;
    assign flash_hold_n = 1'b1;

    USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

    card_core core (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_reset_lane(core_reset_lane),
        .pll_locked(pll_locked),
        .lane_sclk(lane_sclk),
        .lane_reset(lane_reset),
        .lane_word(lane_word),
        .lane_aligned(lane_aligned),
        .lane_train_request(lane_train_request),
        .lane_status(lane_status),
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
        .mdc(mdc),
        .mdio_o(mdio_o),
        .mdio_oe(mdio_oe),
        .mdio_i(mdio),
        .phy_reset_n(phy_reset_n),
        .flash_clk(flash_clk),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .reload_n(reload_n),
        .led(led)
    );

endmodule

`default_nettype wire
