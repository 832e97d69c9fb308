// Probe for nextpnr's hold analysis, never part of the card
`default_nettype none

// A register pair sits across a clock that is delayed through a chain of
// LUTs in the fabric. With LATE_CAPTURE the capturing flop gets the late
// clock, which is a real hold hazard, and with LATE_LAUNCH the launching flop
// does, which is safe for hold. With neither, only the shift register on the
// undelayed global clock is left and no hold violation is expected.
module hold_probe #(
    parameter LATE_CAPTURE = 0,
    parameter LATE_LAUNCH = 0,
    parameter DELAY_STAGES = 8
) (
    input  wire clk,
    input  wire din,
    output wire dout,
    output wire dout_late
);

    // shift register on the global clock
    reg [7:0] stage;

    always @(posedge clk)
        stage <= {stage[6:0], din};

    assign dout = stage[7];

    // clock delayed through fabric LUTs
    wire [DELAY_STAGES:0] delayed;

    assign delayed[0] = clk;

`ifdef SYNTHESIS
    genvar i;
    generate
        for (i = 0; i < DELAY_STAGES; i = i + 1) begin : delay_chain
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(delayed[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[i + 1])
            );
        end
    endgenerate
`else
    assign delayed[DELAY_STAGES:1] = {DELAY_STAGES{clk}};
`endif

    // the clean variant builds no crossing and leaves the late clock unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire clk_late = delayed[DELAY_STAGES];
    /* verilator lint_on UNUSEDSIGNAL */

    // crossing under test
    generate
        if (LATE_CAPTURE != 0) begin : late_capture
            reg captured;

            always @(posedge clk_late)
                captured <= stage[7];

            assign dout_late = captured;
        end else if (LATE_LAUNCH != 0) begin : late_launch
            reg launched;
            reg landed;

            always @(posedge clk_late)
                launched <= din;

            always @(posedge clk)
                landed <= launched;

            assign dout_late = landed;
        end else begin : no_crossing
            assign dout_late = stage[3];
        end
    endgenerate

endmodule

`default_nettype wire
