// Cycle reference for merge_leaf_ram, the file of commit defea69 with its merge modules renamed to *_ref
`default_nettype none

// Leaf queues, both sets, in four groups by leaf parity and slot parity
module merge_leaf_ram_ref (
    input  wire         clk,
    input  wire [3:0]   wr_en,
    input  wire [35:0]  wr_addr,
    input  wire [287:0] wr_data,
    input  wire [35:0]  rd_addr,
    output wire [287:0] rd_data
);

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : groups
            // The write always lands in a slot that the reader has already
            // left, so no collision logic is needed.
            (* no_rw_check *)
            reg [71:0] memory [0:511];
            reg [71:0] word;

            // configured to zero, as the block RAM is
            integer entry;
            initial
                for (entry = 0; entry < 512; entry = entry + 1)
                    memory[entry] = 72'd0;

            always @(posedge clk) begin
                if (wr_en[g])
                    memory[wr_addr[g * 9 +: 9]] <= wr_data[g * 72 +: 72];
                word <= memory[rd_addr[g * 9 +: 9]];
            end

            assign rd_data[g * 72 +: 72] = word;
        end
    endgenerate

endmodule

`default_nettype wire
