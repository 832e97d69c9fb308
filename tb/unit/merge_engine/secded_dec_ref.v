// Behavioural reference for secded_dec, the decoder as it was before the LUT-instance form
`default_nettype none

// Hsiao (72,64) correction of one codeword {check, data}
module secded_dec_ref (
    input  wire [71:0] code,
    output wire [63:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

`include "secded_columns.vh"

    localparam [511:0] COLUMNS = secded_table(64);

    wire [7:0] check;

    secded_enc recompute (
        .data  (code[63:0]),
        .check (check)
    );

    wire [7:0] syndrome = check ^ code[71:64];

    // Each bit compares the syndrome with its own column in parallel. A loop
    // that accumulated one hit flag over the 64 compares mapped to eleven
    // LUT levels, the longest path out of context.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : flips
            assign data[bit_index] = code[bit_index] ^ (syndrome == COLUMNS[bit_index * 8 +: 8]);
        end
    endgenerate

    // The flags are plain functions of the eight syndrome bits, so they
    // come from a table. A single flipped check bit leaves the data alone.
    function [255:0] correctable_table;
        input integer unused;
        integer value;
        integer column;
        begin
            correctable_table = 256'd0;
            for (value = 0; value < 8; value = value + 1)
                correctable_table[1 << value] = 1'b1;
            for (column = 0; column < 64; column = column + 1)
                correctable_table[COLUMNS[column * 8 +: 8]] = 1'b1;
        end
    endfunction

    localparam [255:0] CORRECTABLE = correctable_table(0);
    localparam [255:0] UNCORRECTABLE = ~CORRECTABLE & ~256'd1;

    assign corrected = CORRECTABLE[syndrome];
    assign uncorrectable = UNCORRECTABLE[syndrome];

endmodule

`default_nettype wire
