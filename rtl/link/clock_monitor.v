// Link clock presence seen from the core clock
//
// A free-running divider in the link domain makes a square wave at sclk / 4,
// with an edge every 16 ns, which we bring into the core domain through two
// flops and watch for edges. The clock counts as lost when more than
// LOST_CLOCKS core clocks pass without an edge (9 clocks, 120 ns, by default),
// and as present again on the edge after PRESENT_EDGES edges in a row, each
// arriving within that time-out (about 0.3 us).
`default_nettype none

module clock_monitor #(
    parameter LOST_CLOCKS   = 8,
    parameter PRESENT_EDGES = 16
) (
    input  wire link_clk,
    input  wire core_clk,
    input  wire core_reset,
    output wire present,
    output wire present_lane,
    output reg  lost
);

    // present_lane is a second flop loaded exactly as present, for lane
    // control far from the pins; present serves the link reset, the LED and
    // the host. Both flops are kept, since synthesis merges equal flops
    // (flow/synth.tcl).
    (* keep *) reg present_flop;
    (* keep *) reg present_copy;

    assign present = present_flop;
    assign present_lane = present_copy;

    // Link-side divider
    // No reset here on purpose: the link domain is held in reset until the
    // clock is seen, so a reset divider would never start. We rely on the
    // power-up value instead.
    /* verilator lint_off PROCASSINIT */
    reg [1:0] divider = 2'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge link_clk)
        divider <= divider + 2'd1;

    // Core-side edge detect
    wire toggle_synced;
    reg  toggle_last;

    sync_bits #(.WIDTH(1)) u_toggle_sync (
        .clk (core_clk),
        .in  (divider[1]),
        .out (toggle_synced)
    );

    wire edge_seen = toggle_synced ^ toggle_last;

    // Timeout and edge run, both parameters at most 31
    reg [4:0] quiet_clocks;
    reg [4:0] edge_run;

    always @(posedge core_clk) begin
        toggle_last <= toggle_synced;
        lost        <= 1'b0;

        if (core_reset) begin
            quiet_clocks <= 5'd0;
            edge_run     <= 5'd0;
            present_flop <= 1'b0;
            present_copy <= 1'b0;
        end else if (edge_seen) begin
            quiet_clocks <= 5'd0;
            if (edge_run != PRESENT_EDGES[4:0])
                edge_run <= edge_run + 5'd1;
            else begin
                present_flop <= 1'b1;
                present_copy <= 1'b1;
            end
        end else if (quiet_clocks != LOST_CLOCKS[4:0]) begin
            quiet_clocks <= quiet_clocks + 5'd1;
        end else begin
            edge_run <= 5'd0;
            if (present_flop)
                lost <= 1'b1;
            present_flop <= 1'b0;
            present_copy <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // the two flops must never differ
    always @(posedge core_clk)
        if (present_copy !== present_flop)
            $fatal(1, "clock_monitor: present and its copy differ");
`endif

endmodule

`default_nettype wire
