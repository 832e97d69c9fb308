// status_tx as it was before the retiming, kept as the reference for formal/module_equiv.sh
// Status word serializer: five 8b/10b characters, one bit per core clock
`default_nettype none

module status_tx (
    input  wire       clk,
    input  wire       reset,
    input  wire [1:0] state,
    input  wire [5:0] epoch,
    input  wire [7:0] credits,
    output wire       status_bit
);

    // CRC-8, polynomial 0x07, most significant bit first
    function [7:0] crc8_byte(input [7:0] crc, input [7:0] value);
        integer i;
        reg [7:0] c;
        begin
            c = crc ^ value;
            for (i = 0; i < 8; i = i + 1)
                c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
            crc8_byte = c;
        end
    endfunction

    // 5b/6b sub-block for rd- as abcdei, a in bit 5
    function [5:0] code6(input [4:0] x);
        case (x)
            5'd0:  code6 = 6'b100111;
            5'd1:  code6 = 6'b011101;
            5'd2:  code6 = 6'b101101;
            5'd3:  code6 = 6'b110001;
            5'd4:  code6 = 6'b110101;
            5'd5:  code6 = 6'b101001;
            5'd6:  code6 = 6'b011001;
            5'd7:  code6 = 6'b111000;
            5'd8:  code6 = 6'b111001;
            5'd9:  code6 = 6'b100101;
            5'd10: code6 = 6'b010101;
            5'd11: code6 = 6'b110100;
            5'd12: code6 = 6'b001101;
            5'd13: code6 = 6'b101100;
            5'd14: code6 = 6'b011100;
            5'd15: code6 = 6'b010111;
            5'd16: code6 = 6'b011011;
            5'd17: code6 = 6'b100011;
            5'd18: code6 = 6'b010011;
            5'd19: code6 = 6'b110010;
            5'd20: code6 = 6'b001011;
            5'd21: code6 = 6'b101010;
            5'd22: code6 = 6'b011010;
            5'd23: code6 = 6'b111010;
            5'd24: code6 = 6'b110011;
            5'd25: code6 = 6'b100110;
            5'd26: code6 = 6'b010110;
            5'd27: code6 = 6'b110110;
            5'd28: code6 = 6'b001110;
            5'd29: code6 = 6'b101110;
            5'd30: code6 = 6'b011110;
            default: code6 = 6'b101011;
        endcase
    endfunction

    // 3b/4b sub-block for rd- as fghj, f in bit 3
    function [3:0] code4(input [2:0] y);
        case (y)
            3'd0: code4 = 4'b1011;
            3'd1: code4 = 4'b1001;
            3'd2: code4 = 4'b0101;
            3'd3: code4 = 4'b1100;
            3'd4: code4 = 4'b1101;
            3'd5: code4 = 4'b1010;
            3'd6: code4 = 4'b0110;
            default: code4 = 4'b1110;
        endcase
    endfunction

    function unbalanced6(input [5:0] c);
        unbalanced6 = ({2'b00, c[5]} + {2'b00, c[4]} + {2'b00, c[3]} +
                       {2'b00, c[2]} + {2'b00, c[1]} + {2'b00, c[0]}) != 3'd3;
    endfunction

    function unbalanced4(input [3:0] c);
        unbalanced4 = ({2'b00, c[3]} + {2'b00, c[2]} + {2'b00, c[1]} + {2'b00, c[0]}) != 3'd2;
    endfunction

    // One data character: {new rd, abcdei fghj}. rd is 1 for positive.
    function [10:0] encode(input [7:0] value, input rd);
        reg [5:0] six;
        reg [3:0] four;
        reg       mid;
        reg       alternate;
        begin
            six = code6(value[4:0]);
            if (rd && (unbalanced6(six) || value[4:0] == 5'd7))
                six = ~six;
            mid = unbalanced6(six) ? ~rd : rd;

            // D.x.A7 keeps a run of five equal bits from forming across the sub-blocks
            alternate = value[7:5] == 3'd7 &&
                        ((!mid && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20)) ||
                         (mid && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14)));
            four = alternate ? 4'b0111 : code4(value[7:5]);
            if (mid && (unbalanced4(four) || value[7:5] == 3'd3))
                four = ~four;

            encode = {unbalanced4(four) ? ~mid : mid, six, four};
        end
    endfunction

    localparam [9:0] K28_5_NEGATIVE = 10'b0011111010;

    // word contents, latched at the comma
    reg [7:0] word_state;
    reg [7:0] word_credits;
    reg [7:0] word_crc;

    wire [7:0] crc_now = crc8_byte(crc8_byte(crc8_byte(8'hFF, {state, epoch}), credits), 8'h00);

    // next character to load and bit position in the current one
    reg [2:0] character;
    reg [3:0] bit_index;
    reg       rd;
    reg [9:0] shift;

    reg [7:0] next_data;
    always @(*) begin
        case (character)
            3'd1:    next_data = word_state;
            3'd2:    next_data = word_credits;
            3'd3:    next_data = 8'h00;
            default: next_data = word_crc;
        endcase
    end

    wire [10:0] next_code = encode(next_data, rd);

    always @(posedge clk) begin
        if (reset) begin
            character    <= 3'd0;
            bit_index    <= 4'd9;
            rd           <= 1'b0;
            shift        <= 10'd0;
            word_state   <= 8'd0;
            word_credits <= 8'd0;
            word_crc     <= 8'd0;
        end else if (bit_index != 4'd9) begin
            bit_index <= bit_index + 4'd1;
            shift     <= {shift[8:0], 1'b0};
        end else begin
            bit_index <= 4'd0;
            character <= character == 3'd4 ? 3'd0 : character + 3'd1;
            if (character == 3'd0) begin
                // K28.5 flips the disparity in both forms
                shift        <= rd ? ~K28_5_NEGATIVE : K28_5_NEGATIVE;
                rd           <= ~rd;
                word_state   <= {state, epoch};
                word_credits <= credits;
                word_crc     <= crc_now;
            end else begin
                shift <= next_code[9:0];
                rd    <= next_code[10];
            end
        end
    end

    assign status_bit = shift[9];

endmodule

`default_nettype wire
