// crc32_word against the CRC-32/MPEG-2 check value and a bit-serial reference,
// also with a zero word folded in
`timescale 1ns / 1ps
`default_nettype none

module tb_crc32_word;

    reg  [31:0] crc_in, data;
    wire [31:0] crc_out;
    wire [31:0] crc_two_words;
    integer     errors = 0;
    integer     i;

    crc32_word u_crc (
        .crc_in  (crc_in),
        .data    (data),
        .crc_out (crc_out)
    );

    crc32_word #(
        .ZERO_WORDS (1)
    ) u_crc_two_words (
        .crc_in  (crc_in),
        .data    (data),
        .crc_out (crc_two_words)
    );

    function automatic [31:0] serial(input [31:0] crc, input [31:0] value, input integer bits);
        integer b;
        begin
            for (b = bits - 1; b >= 0; b = b - 1)
                crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[b]) ? 32'h04C1_1DB7 : 32'd0);
            serial = crc;
        end
    endfunction

    initial begin
        // "123456789" gives the catalogued check value 0x0376E6E7
        crc_in = 32'hFFFF_FFFF;
        data   = "1234";
        #1 crc_in = crc_out;
        data   = "5678";
        #1 if (serial(crc_out, "9", 8) !== 32'h0376_E6E7) begin
            errors = errors + 1;
            $display("check value %h", serial(crc_out, "9", 8));
        end

        for (i = 0; i < 1000; i = i + 1) begin
            crc_in = $random;
            data   = $random;
            #1 if (crc_out !== serial(crc_in, data, 32)) begin
                errors = errors + 1;
                $display("crc %h data %h gives %h", crc_in, data, crc_out);
            end
            if (crc_two_words !== serial(serial(crc_in, data, 32), 32'd0, 32)) begin
                errors = errors + 1;
                $display("crc %h data %h and a zero word gives %h", crc_in, data, crc_two_words);
            end
        end

        if (errors == 0)
            $display("PASS crc_check");
        else
            $display("FAIL crc_check: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
