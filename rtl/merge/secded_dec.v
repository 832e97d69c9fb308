`default_nettype none

// Hsiao (72,64) correction of one codeword {check, data}
module secded_dec (
    input  wire [71:0] code,
    output wire [63:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

`include "secded_columns.vh"

    localparam [511:0] COLUMNS = secded_table(64);

    wire [7:0] syndrome;

`ifdef SYNTHESIS
    // Each syndrome bit is the parity of 27 code bits, built here as a tree
    // of three LUT levels. Left to itself, synthesis shares parts of the
    // eight trees and ends a level deeper.
    genvar row;
    genvar group;
    generate
        for (row = 0; row < 8; row = row + 1) begin : trees
            localparam [63:0] MASK = secded_row(row[2:0]);
            // 27 taps and a zero for the last LUT's spare input
            wire [27:0] bits;
            wire [6:0]  first;
            wire [1:0]  second;

            genvar index;
            for (index = 0; index < 26; index = index + 1) begin : taps
                assign bits[index] = code[set_bit(MASK, index)];
            end
            assign bits[26] = code[64 + row];
            assign bits[27] = 1'b0;

            for (group = 0; group < 7; group = group + 1) begin : firsts
                LUT4 #(.INIT(16'h6996)) parity (
                    .A(bits[4 * group]), .B(bits[4 * group + 1]), .C(bits[4 * group + 2]),
                    .D(bits[4 * group + 3]), .Z(first[group]));
            end

            LUT4 #(.INIT(16'h6996)) low (.A(first[0]), .B(first[1]), .C(first[2]), .D(first[3]), .Z(second[0]));
            LUT4 #(.INIT(16'h6996)) high (.A(first[4]), .B(first[5]), .C(first[6]), .D(1'b0), .Z(second[1]));
            LUT4 #(.INIT(16'h6996)) last (.A(second[0]), .B(second[1]), .C(1'b0), .D(1'b0), .Z(syndrome[row]));
        end
    endgenerate

    // index of the set bit of mask that has count set bits below it
    function integer set_bit;
        input [63:0] mask;
        input integer count;
        integer position;
        integer seen;
        begin
            set_bit = 0;
            seen = 0;
            for (position = 0; position < 64; position = position + 1)
                if (mask[position]) begin
                    if (seen == count)
                        set_bit = position;
                    seen = seen + 1;
                end
        end
    endfunction
`else
    wire [7:0] check;

    secded_enc recompute (
        .data  (code[63:0]),
        .check (check)
    );

    assign syndrome = check ^ code[71:64];
`endif

    // Each bit compares the syndrome with its own column in parallel. A loop
    // that accumulated one hit flag over the 64 compares mapped to eleven
    // LUT levels, the longest path out of context.
    genvar bit_index;
`ifdef SYNTHESIS
    // Each half of the syndrome is matched once per value, and each bit
    // flips in one LUT4 on the two matches of its column. Matches that no
    // column uses are removed by synthesis.
    wire [15:0] low_match;
    wire [15:0] high_match;

    genvar half_value;
    generate
        for (half_value = 0; half_value < 16; half_value = half_value + 1) begin : syndrome_values
            LUT4 #(.INIT(16'd1 << half_value)) low (
                .A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]), .D(syndrome[3]), .Z(low_match[half_value]));
            LUT4 #(.INIT(16'd1 << half_value)) high (
                .A(syndrome[4]), .B(syndrome[5]), .C(syndrome[6]), .D(syndrome[7]), .Z(high_match[half_value]));
        end

        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : flips
            localparam [7:0] COLUMN = COLUMNS[bit_index * 8 +: 8];

            LUT4 #(.INIT(16'h6A6A)) flip (
                .A(code[bit_index]), .B(low_match[COLUMN[3:0]]), .C(high_match[COLUMN[7:4]]), .D(1'b0),
                .Z(data[bit_index]));
        end
    endgenerate
`else
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : flips
            assign data[bit_index] = code[bit_index] ^ (syndrome == COLUMNS[bit_index * 8 +: 8]);
        end
    endgenerate
`endif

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

`ifdef SYNTHESIS
    // Each flag is a LUT6 of the form yosys builds for wide LUTs: four LUT4s,
    // two PFUMX on syndrome bit 6 and an L6MUX21 on bit 7. Each LUT4 takes two
    // syndrome bits and two features of the other four, which are LUT4s too.
    // Two features cover the four cases only for the bit split below, which
    // follows the rotated columns of the code. It lists the LUT4's two bits
    // for each value of syndrome[7:6], from 3 down to 0.
    localparam [31:0] LUT_BITS = {4'd3, 4'd0, 4'd1, 4'd0, 4'd1, 4'd0, 4'd5, 4'd0};

    flag_lut #(.TABLE(CORRECTABLE), .LUT_BITS(LUT_BITS)) correct_flag (.syndrome(syndrome), .flag(corrected));
    flag_lut #(.TABLE(UNCORRECTABLE), .LUT_BITS(LUT_BITS)) error_flag (.syndrome(syndrome), .flag(uncorrectable));
`else
    assign corrected = CORRECTABLE[syndrome];
    assign uncorrectable = UNCORRECTABLE[syndrome];
`endif

endmodule

`default_nettype wire

`ifdef SYNTHESIS
`default_nettype none

// one flag of the syndrome, in two LUT levels and two wide multiplexers
/* verilator lint_off DECLFILENAME */
module flag_lut #(
    parameter [255:0] TABLE = 256'd0,
    parameter [31:0]  LUT_BITS = 32'd0
) (
    input  wire [7:0] syndrome,
    output wire       flag
);

    wire [3:0] quarter;

    genvar case_index;
    generate
        for (case_index = 0; case_index < 4; case_index = case_index + 1) begin : cases
            localparam [3:0] FIRST = LUT_BITS[8 * case_index +: 4];
            localparam [3:0] SECOND = LUT_BITS[8 * case_index + 4 +: 4];
            localparam [15:0] OTHERS = other_bits(FIRST, SECOND);
            localparam [47:0] TABLES = split(TABLE, case_index[1:0], FIRST, SECOND, OTHERS);
            wire [1:0] feature;

            LUT4 #(.INIT(TABLES[15:0])) low_feature (
                .A(syndrome[OTHERS[2:0]]), .B(syndrome[OTHERS[6:4]]),
                .C(syndrome[OTHERS[10:8]]), .D(syndrome[OTHERS[14:12]]), .Z(feature[0]));
            LUT4 #(.INIT(TABLES[31:16])) high_feature (
                .A(syndrome[OTHERS[2:0]]), .B(syndrome[OTHERS[6:4]]),
                .C(syndrome[OTHERS[10:8]]), .D(syndrome[OTHERS[14:12]]), .Z(feature[1]));
            LUT4 #(.INIT(TABLES[47:32])) result (
                .A(syndrome[FIRST[2:0]]), .B(syndrome[SECOND[2:0]]), .C(feature[0]), .D(feature[1]), .Z(quarter[case_index]));
        end
    endgenerate

    wire low_half;
    wire high_half;

    PFUMX low_mux (.ALUT(quarter[1]), .BLUT(quarter[0]), .C0(syndrome[6]), .Z(low_half));
    PFUMX high_mux (.ALUT(quarter[3]), .BLUT(quarter[2]), .C0(syndrome[6]), .Z(high_half));
    L6MUX21 top_mux (.D0(low_half), .D1(high_half), .SD(syndrome[7]), .Z(flag));

    // the four syndrome bits below bit 6 that the LUT4 of a case does not take
    function [15:0] other_bits;
        input [3:0] first;
        input [3:0] second;
        integer position;
        integer count;
        begin
            other_bits = 16'd0;
            count = 0;
            for (position = 0; position < 6; position = position + 1)
                if (position[3:0] != first && position[3:0] != second) begin
                    other_bits[4 * count +: 4] = position[3:0];
                    count = count + 1;
                end
        end
    endfunction

    // Tables of the two features and the LUT4 of one case. Values of the
    // other four bits that give the same flags for all four values of the
    // LUT4's own bits share a class, and the features are the class number.
    function [47:0] split;
        input [255:0] table_bits;
        input [1:0]   case_value;
        input [3:0]   first;
        input [3:0]   second;
        input [15:0]  others;
        integer value;
        integer earlier;
        integer own;
        integer classes;
        integer position;
        integer found;
        reg [63:0] rows;
        reg [7:0]  syndrome_value;
        begin
            split = 48'd0;
            rows = 64'd0;
            classes = 0;
            for (value = 0; value < 16; value = value + 1) begin
                for (own = 0; own < 4; own = own + 1) begin
                    syndrome_value = {case_value, 6'd0};
                    syndrome_value = syndrome_value | ({7'd0, own[0]} << first) | ({7'd0, own[1]} << second);
                    for (position = 0; position < 4; position = position + 1)
                        syndrome_value = syndrome_value | ({7'd0, value[position]} << others[4 * position +: 4]);
                    rows[4 * value + own] = table_bits[syndrome_value];
                end
                found = classes;
                for (earlier = value - 1; earlier >= 0; earlier = earlier - 1)
                    if (rows[4 * earlier +: 4] == rows[4 * value +: 4])
                        found = split[earlier] + 2 * split[16 + earlier];
                if (found == classes) begin
                    for (own = 0; own < 4; own = own + 1)
                        split[32 + 4 * classes + own] = rows[4 * value + own];
                    classes = classes + 1;
                end
                split[value] = found[0];
                split[16 + value] = found[1];
            end
        end
    endfunction

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
`endif
