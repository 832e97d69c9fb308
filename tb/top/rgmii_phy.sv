// PHY side of the RGMII pins, GMII bytes toward the host model
`default_nettype none
`timescale 1ns / 1ps

module rgmii_phy (
    // host side
    input  wire        host_clk,
    input  wire [7:0]  host_data,
    input  wire        host_dv,
    input  wire        host_er,
    output logic [7:0] card_data,
    output logic       card_en,
    output logic       card_er,

    // pins
    output logic       rgmii_rxc,
    output logic [3:0] rgmii_rxd,
    output logic       rgmii_rx_ctl,
    input  wire        rgmii_txc,
    input  wire  [3:0] rgmii_txd,
    input  wire        rgmii_tx_ctl
);

    // The PHY delays its receive clock by 2 ns, a quarter period, so the
    // card sees every RXC edge in the middle of its nibble.
    // A PHY in reset or without link may stop RXC, which the testbench
    // sets with rxc_stopped. RXC then holds its level.
    real clock_delay = 2.0;
    bit  rxc_stopped = 1'b0;

    always @(host_clk)
        if (!rxc_stopped)
            rgmii_rxc <= #(clock_delay) host_clk;

    logic [7:0] byte_out;
    logic       dv_out;
    logic       er_out;

    always @(posedge host_clk) begin
        byte_out <= host_data;
        dv_out <= host_dv;
        er_out <= host_er;
        rgmii_rxd <= host_data[3:0];
        rgmii_rx_ctl <= host_dv;
    end

    always @(negedge host_clk) begin
        rgmii_rxd <= byte_out[7:4];
        rgmii_rx_ctl <= dv_out ^ er_out;
    end

    // transmit pins, rising edge carries the low nibble and TX_EN
    logic [3:0] low;
    logic       enable;

    always @(posedge rgmii_txc) begin
        low <= rgmii_txd;
        enable <= rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        card_data <= {rgmii_txd, low};
        card_en <= enable === 1'b1;
        card_er <= enable === 1'b1 && (enable ^ rgmii_tx_ctl) === 1'b1;
    end

endmodule

`default_nettype wire
