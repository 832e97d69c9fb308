`default_nettype none

// Output queues of one tree level, in parity banks or whole by side
module merge_queue_ram #(
    parameter QB  = 1,
    parameter NBW = 1,
    parameter ORDERED = 0,
    parameter W   = 67
) (
    input  wire                        clk,

    input  wire                        wr_valid,
    input  wire                        wr_dual,
    input  wire [NBW-1:0]              wr_node,
    input  wire [1:0]                  wr_slot,
    input  wire [W-1:0]                wr_data0,
    input  wire [W-1:0]                wr_data1,

    input  wire [4*(QB+1+ORDERED)-1:0] rd_addr,
    output wire [4*W-1:0]              rd_data
);

    localparam RB = QB + 1 + ORDERED;

    wire [QB-1:0] queue;
    generate
        if (NBW > 1) begin : deep
            assign queue = wr_node[NBW-1:1];
        end else begin : single
            assign queue = {QB{1'b0}};
        end
    endgenerate

    wire side = wr_node[0];

    // Four entries a queue, two in each parity bank. A refill can be read
    // three clocks after the move that asked for it, and the reader also
    // needs the entry behind the head, so four is enough. A double write
    // starts on an even slot, so both its entries share one row and the odd
    // bank takes the second word.
    //
    // An ordered level keeps each side whole. Engines 2 and 1 read it once
    // a side and hold the heads themselves, so the tree leaves the second
    // read port of each side unconnected and synthesis drops its copy.
    genvar b;
    generate
        if (ORDERED != 0) begin : ordered
            for (b = 0; b < 2; b = b + 1) begin : sides
                reg [W-1:0] memory [0:(4 << QB) - 1];

                // configured to zero, as the device starts
                integer entry;
                initial
                    for (entry = 0; entry < (4 << QB); entry = entry + 1)
                        memory[entry] = {W{1'b0}};

                always @(posedge clk)
                    if (wr_valid && side == b[0])
                        memory[{queue, wr_slot}] <= wr_data0;

                assign rd_data[2 * b * W +: W] = memory[rd_addr[2 * b * RB +: RB]];
                assign rd_data[(2 * b + 1) * W +: W] = memory[rd_addr[(2 * b + 1) * RB +: RB]];
            end

            wire unused_dual = ^{wr_dual, wr_data1};
        end else begin : parity
            for (b = 0; b < 4; b = b + 1) begin : banks
                wire         write = wr_valid && side == b[1] && (wr_slot[0] == b[0] || (wr_dual && b[0]));
                wire [W-1:0] word = b[0] ? wr_data1 : wr_data0;
                wire [QB:0]  read_row = rd_addr[b * RB +: RB];

                if (NBW == 1) begin : flops
                    // two entries a bank cost less as flops than as 16-deep RAM
                    (* ram_style = "logic" *)
                    reg  [W-1:0] memory [0:1];
                    wire         unused_row = ^{queue, read_row[QB:1]};

                    initial begin
                        memory[0] = {W{1'b0}};
                        memory[1] = {W{1'b0}};
                    end

                    always @(posedge clk)
                        if (write)
                            memory[wr_slot[1]] <= word;

                    assign rd_data[b * W +: W] = memory[read_row[0]];
                end else begin : lutram
                    reg [W-1:0] memory [0:(2 << QB) - 1];

                    // configured to zero, as the device starts
                    integer entry;
                    initial
                        for (entry = 0; entry < (2 << QB); entry = entry + 1)
                            memory[entry] = {W{1'b0}};

                    always @(posedge clk)
                        if (write)
                            memory[{queue, wr_slot[1]}] <= word;

                    assign rd_data[b * W +: W] = memory[read_row];
                end
            end
        end
    endgenerate

endmodule

`default_nettype wire
