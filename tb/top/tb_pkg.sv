// Shared testbench functions: CRCs, 8b/10b, link and status constants
`default_nettype none
`timescale 1ns / 1ps

package tb_pkg;

    localparam logic [31:0] IDLE_WORD = 32'hC5C5_C5C5;
    localparam logic [31:0] SYNC_WORD = 32'h1DF7_A0B3;

    // ID register, bits 15:0 the datagram format
    localparam logic [31:0] CARD_ID = 32'hDA66_0002;

    localparam int STATE_TRAINING = 0;
    localparam int STATE_ACTIVE = 1;

    // K28.5, bit a first
    localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
    localparam logic [9:0] COMMA_PLUS = 10'b1100000101;

    function automatic logic [31:0] training_word(input int phase);
        logic [3:0] nibble;
        nibble = 32'h0FF0_5A3C >> (4 * (7 - phase));
        return {8{nibble}};
    endfunction

    // CRC-32/MPEG-2 of one word, MSB first
    function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
        int i;
        for (i = 31; i >= 0; i--)
            crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ word[i]) ? 32'h04C1_1DB7 : 32'h0);
        return crc;
    endfunction

    // CRC-8 of the status word, polynomial 0x07, MSB first
    function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
        int i;
        crc = crc ^ data;
        for (i = 0; i < 8; i++)
            crc = {crc[6:0], 1'b0} ^ (crc[7] ? 8'h07 : 8'h00);
        return crc;
    endfunction

    function automatic logic [7:0] status_crc(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
        return crc8_byte(crc8_byte(crc8_byte(8'hFF, a), b), c);
    endfunction

    // Ethernet FCS, reflected, one byte
    function automatic logic [31:0] fcs_byte(input logic [31:0] crc, input logic [7:0] data);
        int i;
        crc = crc ^ {24'h0, data};
        for (i = 0; i < 8; i++)
            crc = {1'b0, crc[31:1]} ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
        return crc;
    endfunction

    function automatic int ones(input logic [5:0] code);
        int i;
        int count;
        count = 0;
        for (i = 0; i < 6; i++)
            count += code[i];
        return count;
    endfunction

    // 8b/10b encoder, returns {new rd, code with bit a as MSB}, rd 1 is positive
    function automatic logic [10:0] encode_8b10b(input logic [7:0] data, input logic k, input logic rd);
        logic [5:0] six;
        logic [3:0] four;
        logic [4:0] x;
        logic [2:0] y;
        int weight;

        if (k)
            return rd ? {1'b0, COMMA_PLUS} : {1'b1, COMMA_MINUS};

        x = data[4:0];
        y = data[7:5];
        case (x)
            5'd0:  six = 6'b100111;
            5'd1:  six = 6'b011101;
            5'd2:  six = 6'b101101;
            5'd3:  six = 6'b110001;
            5'd4:  six = 6'b110101;
            5'd5:  six = 6'b101001;
            5'd6:  six = 6'b011001;
            5'd7:  six = 6'b111000;
            5'd8:  six = 6'b111001;
            5'd9:  six = 6'b100101;
            5'd10: six = 6'b010101;
            5'd11: six = 6'b110100;
            5'd12: six = 6'b001101;
            5'd13: six = 6'b101100;
            5'd14: six = 6'b011100;
            5'd15: six = 6'b010111;
            5'd16: six = 6'b011011;
            5'd17: six = 6'b100011;
            5'd18: six = 6'b010011;
            5'd19: six = 6'b110010;
            5'd20: six = 6'b001011;
            5'd21: six = 6'b101010;
            5'd22: six = 6'b011010;
            5'd23: six = 6'b111010;
            5'd24: six = 6'b110011;
            5'd25: six = 6'b100110;
            5'd26: six = 6'b010110;
            5'd27: six = 6'b110110;
            5'd28: six = 6'b001110;
            5'd29: six = 6'b101110;
            5'd30: six = 6'b011110;
            default: six = 6'b101011;
        endcase
        weight = ones(six);
        if (rd && (weight != 3 || x == 5'd7))
            six = ~six;
        if (weight != 3)
            rd = ~rd;

        case (y)
            3'd0: four = 4'b1011;
            3'd1: four = 4'b1001;
            3'd2: four = 4'b0101;
            3'd3: four = 4'b1100;
            3'd4: four = 4'b1101;
            3'd5: four = 4'b1010;
            3'd6: four = 4'b0110;
            default:
                if ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                    (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14)))
                    four = 4'b0111;
                else
                    four = 4'b1110;
        endcase
        weight = ones({2'b0, four}) - 2;
        if (rd && (weight != 0 || y == 3'd3))
            four = ~four;
        if (weight != 0)
            rd = ~rd;

        return {rd, six, four};
    endfunction

    // the 50 status bits in send order, bit 49 first, and the new rd
    function automatic logic [50:0] status_bits(input int state, input int epoch, input int credits,
                                                input logic rd);
        logic [7:0] chars [5];
        logic [10:0] coded;
        logic [49:0] bits;
        int i;

        chars[0] = 8'hBC;
        chars[1] = {state[1:0], epoch[5:0]};
        chars[2] = credits[7:0];
        chars[3] = 8'h00;
        chars[4] = status_crc(chars[1], chars[2], chars[3]);
        for (i = 0; i < 5; i++) begin
            coded = encode_8b10b(chars[i], i == 0, rd);
            rd = coded[10];
            bits[49 - 10 * i -: 10] = coded[9:0];
        end
        return {rd, bits};
    endfunction

    // IPv4 header checksum over 20 bytes held MSB first
    function automatic logic [15:0] ip_checksum(input logic [159:0] header);
        logic [31:0] sum;
        int i;
        sum = 0;
        for (i = 0; i < 10; i++)
            sum += header[159 - 16 * i -: 16];
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        return ~sum[15:0];
    endfunction

endpackage

`default_nettype wire
