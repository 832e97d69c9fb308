// Reset synchronizer, asserted asynchronously and released on the clock
//
// COPIES > 1 repeats the last stage: every copy loads the same stage before
// it, so all copies are set together and released on the same clock edge,
// and each can be placed beside its own loads. Each copy is a register of
// its own with keep, since synthesis merges equal bits of one register.
`default_nettype none

module reset_sync #(
    parameter STAGES = 3,
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              reset_in,
    output wire [COPIES-1:0] reset_out
);

    // all stages but the last
    (* async_reg = "true" *) reg [STAGES-2:0] chain;

    always @(posedge clk or posedge reset_in) begin
        if (reset_in)
            chain <= {(STAGES - 1){1'b1}};
        else
            chain <= chain << 1;
    end

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : chain_copy
            (* async_reg = "true", keep = "true" *) reg last;

            always @(posedge clk or posedge reset_in) begin
                if (reset_in)
                    last <= 1'b1;
                else
                    last <= chain[STAGES-2];
            end

            assign reset_out[copy] = last;
        end
    endgenerate

`ifndef SYNTHESIS
    // The copies must never differ: the blocks that they reset leave reset
    // in the same clock.
    always @(posedge clk)
        if (reset_out !== {COPIES{reset_out[0]}})
            $fatal(1, "reset_sync: copies of the last stage differ (%b)", reset_out);
`endif

endmodule

`default_nettype wire
