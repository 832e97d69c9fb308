// Behavioural DP16KD for netlist simulation: every port width, NOREG and OUTREG outputs, no GSR or cascading
`default_nettype none
`timescale 1ns / 1ps
// verilator lint_off DECLFILENAME
// the cell keeps the device's module name
// verilator lint_off UNUSEDPARAM
// GSR, ASYNC_RESET_RELEASE and INIT_DATA only matter at configuration
// verilator lint_off WIDTHEXPAND
// string parameters are compared with literals of other lengths
// verilator lint_off MULTIDRIVEN
// both ports write the array, as in the device

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
                DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
                DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // verilator lint_off UNUSEDSIGNAL
    // each helper below looks at part of its argument

    localparam [20479:0] INITIAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // Byte b of the array is half b % 2 of the 18-bit word b / 2, which is
    // where the INITVAL rows and the 9-bit mode put it. The 1, 2 and 4-bit
    // modes use bits 7:0 of each byte and never the ninth bit.
    reg [8:0] memory [0:2047];

    integer i;

    initial begin
        for (i = 0; i < 2048; i = i + 1)
            memory[i] = INITIAL[(i / 2) * 20 + (i % 2) * 9 +: 9];
        if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B) ||
            (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")) begin
            $display("DP16KD model: widths %0d/%0d with %0s/%0s are not modelled", DATA_WIDTH_A, DATA_WIDTH_B,
                     REGMODE_A, REGMODE_B);
            $finish;
        end
    end

    function legal_width;
        input integer width;
        legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    function [2:0] decode;
        input [39:0] code;
        decode = {code[23:16] == "1", code[15:8] == "1", code[7:0] == "1"};
    endfunction

    function [10:0] first_byte;
        input integer width;
        input [13:0] address;
        case (width)
            1, 2, 4, 9: first_byte = address[13:3];
            18: first_byte = {address[13:4], 1'b0};
            default: first_byte = {address[13:5], 2'b00};
        endcase
    endfunction

    // bit offset of a narrow word inside its byte
    function [2:0] bit_offset;
        input integer width;
        input [13:0] address;
        case (width)
            1: bit_offset = address[2:0];
            2: bit_offset = {address[2:1], 1'b0};
            4: bit_offset = {address[2], 2'b00};
            default: bit_offset = 3'd0;
        endcase
    endfunction

    function [3:0] byte_enables;
        input integer width;
        input [13:0] address;
        case (width)
            18: byte_enables = {2'b00, address[1:0]};
            36: byte_enables = address[3:0];
            default: byte_enables = 4'b0001;
        endcase
    endfunction

    // port pins
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

    // A 36-bit write port takes its upper half on the B data pins.
    wire [35:0] write_a = DATA_WIDTH_A == 36 ? {data_in_b, data_in_a} : {18'd0, data_in_a};
    wire [35:0] write_b = {18'd0, data_in_b};

    wire [10:0] base_a = first_byte(DATA_WIDTH_A, address_a);
    wire [10:0] base_b = first_byte(DATA_WIDTH_B, address_b);
    wire [3:0]  enable_a = byte_enables(DATA_WIDTH_A, address_a);
    wire [3:0]  enable_b = byte_enables(DATA_WIDTH_B, address_b);
    wire [2:0]  offset_a = bit_offset(DATA_WIDTH_A, address_a);
    wire [2:0]  offset_b = bit_offset(DATA_WIDTH_B, address_b);
    wire        narrow_a = DATA_WIDTH_A < 9;
    wire        narrow_b = DATA_WIDTH_B < 9;
    wire [7:0]  narrow_mask_a = ((8'd1 << DATA_WIDTH_A) - 8'd1) << offset_a;
    wire [7:0]  narrow_mask_b = ((8'd1 << DATA_WIDTH_B) - 8'd1) << offset_b;

    // Bytes past the port's width read as zero, so a 9-bit port never
    // indexes past the array.
    wire [35:0] wide_a = {DATA_WIDTH_A == 36 ? {memory[base_a + 11'd3], memory[base_a + 11'd2]} : 18'd0,
                          DATA_WIDTH_A >= 18 ? memory[base_a + 11'd1] : 9'd0, memory[base_a]};
    wire [35:0] wide_b = {DATA_WIDTH_B == 36 ? {memory[base_b + 11'd3], memory[base_b + 11'd2]} : 18'd0,
                          DATA_WIDTH_B >= 18 ? memory[base_b + 11'd1] : 9'd0, memory[base_b]};
    wire [7:0]  narrow_old_a = (memory[base_a][7:0] & narrow_mask_a) >> offset_a;
    wire [7:0]  narrow_old_b = (memory[base_b][7:0] & narrow_mask_b) >> offset_b;
    wire [35:0] old_a = narrow_a ? {28'd0, narrow_old_a} : wide_a;
    wire [35:0] old_b = narrow_b ? {28'd0, narrow_old_b} : wide_b;

    wire [35:0] mask_a = narrow_a ? {28'd0, narrow_mask_a >> offset_a} :
                         {{9{enable_a[3]}}, {9{enable_a[2]}}, {9{enable_a[1]}}, {9{enable_a[0]}}};
    wire [35:0] mask_b = narrow_b ? {28'd0, narrow_mask_b >> offset_b} :
                         {{9{enable_b[3]}}, {9{enable_b[2]}}, {9{enable_b[1]}}, {9{enable_b[0]}}};
    wire [35:0] new_a = (write_a & mask_a) | (old_a & ~mask_a);
    wire [35:0] new_b = (write_b & mask_b) | (old_b & ~mask_b);
    wire [8:0]  narrow_byte_a = {memory[base_a][8], (memory[base_a][7:0] & ~narrow_mask_a) |
                                 ((write_a[7:0] << offset_a) & narrow_mask_a)};
    wire [8:0]  narrow_byte_b = {memory[base_b][8], (memory[base_b][7:0] & ~narrow_mask_b) |
                                 ((write_b[7:0] << offset_b) & narrow_mask_b)};

    reg [35:0] read_a;
    reg [35:0] read_b;
    // verilator lint_on UNUSEDSIGNAL

    initial begin
        read_a = 36'd0;
        read_b = 36'd0;
    end

    // port A
    integer k;

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a)
            read_a <= 36'd0;
        else begin
            if (CEA && select_a && WEA) begin
                if (narrow_a)
                    memory[base_a] <= narrow_byte_a;
                else
                    for (k = 0; k < 4; k = k + 1)
                        if (enable_a[k])
                            memory[base_a + k[10:0]] <= write_a[9 * k +: 9];
            end
            if (RSTA)
                read_a <= 36'd0;
            else if (CEA && select_a) begin
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    read_a <= old_a;
                else if (WRITEMODE_A == "WRITETHROUGH")
                    read_a <= new_a;
            end
        end

    // port B
    integer m;

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b)
            read_b <= 36'd0;
        else begin
            if (CEB && select_b && WEB) begin
                if (narrow_b)
                    memory[base_b] <= narrow_byte_b;
                else
                    for (m = 0; m < 4; m = m + 1)
                        if (enable_b[m])
                            memory[base_b + m[10:0]] <= write_b[9 * m +: 9];
            end
            if (RSTB)
                read_b <= 36'd0;
            else if (CEB && select_b) begin
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    read_b <= old_b;
                else if (WRITEMODE_B == "WRITETHROUGH")
                    read_b <= new_b;
            end
        end

    // Output registers (OUTREG) load the array latch under OCE, and RST
    // clears them (with OCE in SYNC mode, at once in ASYNC mode).
    reg [35:0] register_a;
    reg [35:0] register_b;

    initial begin
        register_a = 36'd0;
        register_b = 36'd0;
    end

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a)
            register_a <= 36'd0;
        else if (OCEA)
            register_a <= RSTA ? 36'd0 : read_a;

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b)
            register_b <= 36'd0;
        else if (OCEB)
            register_b <= RSTB ? 36'd0 : read_b;

    wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : read_a;
    wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : read_b;

    // A 36-bit read port drives both sets of output pins.
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule

// verilator lint_on MULTIDRIVEN
// verilator lint_on WIDTHEXPAND
// verilator lint_on UNUSEDPARAM
// verilator lint_on DECLFILENAME
`default_nettype wire
