// CRC-32/MPEG-2 step over one 32-bit word, most significant bit first
`default_nettype none

module crc32_word #(
    parameter ZERO_WORDS = 0
) (
    input  wire [31:0] crc_in,
    input  wire [31:0] data,
    output wire [31:0] crc_out
);

    localparam [31:0] POLY = 32'h04C1_1DB7;

    // With the word as wide as the register, the word simply XORs into it
    // and the step is linear. Output bit i is then the parity of the input
    // bits marked in row i of the step matrix, which synthesis builds as one
    // balanced XOR tree per bit instead of a chain of 32 shifts. ZERO_WORDS
    // more steps over zero words can be folded into the same matrix.
    function [31:0] matrix_row(input [4:0] out_bit);
        integer in_bit;
        integer n;
        reg [31:0] column;
        begin
            for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
                column = 32'd1 << in_bit;
                for (n = 0; n < 32 * (ZERO_WORDS + 1); n = n + 1)
                    column = {column[30:0], 1'b0} ^ (column[31] ? POLY : 32'd0);
                matrix_row[in_bit] = column[out_bit];
            end
        end
    endfunction

    wire [31:0] register_in = crc_in ^ data;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_bit
            localparam [31:0] ROW = matrix_row(i);
            assign crc_out[i] = ^(register_in & ROW);
        end
    endgenerate

endmodule

`default_nettype wire
