// secded_dec in its LUT-instance form against secded_dec_ref
`timescale 1ns / 1ps
`default_nettype none

module tb_secded_dec;
    reg  [63:0] data = 64'd0;
    reg  [71:0] code = 72'd0;
    wire [7:0]  check;

    wire [63:0] ref_data;
    wire        ref_corrected;
    wire        ref_uncorrectable;
    wire [63:0] dut_data;
    wire        dut_corrected;
    wire        dut_uncorrectable;

    secded_enc encoder (.data(data), .check(check));

    secded_dec_ref reference (
        .code          (code),
        .data          (ref_data),
        .corrected     (ref_corrected),
        .uncorrectable (ref_uncorrectable)
    );

    secded_dec dut (
        .code          (code),
        .data          (dut_data),
        .corrected     (dut_corrected),
        .uncorrectable (dut_uncorrectable)
    );

    reg [63:0] state = 64'h0F1E_2D3C_4B5A_6978;

    function automatic [63:0] xorshift(input [63:0] value);
        reg [63:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 7);
            xorshift = mixed ^ (mixed << 17);
        end
    endfunction

    integer errors = 0;
    integer words = 0;
    integer clean = 0;
    integer single = 0;
    integer double = 0;
    integer syndromes = 0;

    // 0 clean, 1 single-bit error, 2 double-bit error, 3 syndrome only
    task automatic decode(input [71:0] value, input integer kind);
        begin
            code = value;
            #1;
            words = words + 1;
            if ({dut_data, dut_corrected, dut_uncorrectable} !== {ref_data, ref_corrected, ref_uncorrectable}) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR code %h: reference %h %b %b decoder %h %b %b", value, ref_data, ref_corrected,
                             ref_uncorrectable, dut_data, dut_corrected, dut_uncorrectable);
            end

            // the reference itself on the cases with a known answer
            if ((kind == 0 && {ref_data, ref_corrected, ref_uncorrectable} !== {data, 2'b00})
                    || (kind == 1 && {ref_data, ref_corrected, ref_uncorrectable} !== {data, 2'b10})
                    || (kind == 2 && {ref_corrected, ref_uncorrectable} !== 2'b01)) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR code %h: reference decodes %h %b %b, data was %h", value, ref_data, ref_corrected,
                             ref_uncorrectable, data);
            end
        end
    endtask

    task automatic next_word;
        begin
            state = xorshift(state);
            data = state;
            #1;
        end
    endtask

    integer word;
    integer first;
    integer second;
    integer value;

    initial begin
        // error-free words, with all zeros and all ones first
        for (word = 0; word < 1002; word = word + 1) begin
            if (word < 2) begin
                data = {64{word[0]}};
                #1;
            end else begin
                next_word;
            end
            decode({check, data}, 0);
            clean = clean + 1;
        end

        // every single-bit error
        for (word = 0; word < 200; word = word + 1) begin
            next_word;
            for (first = 0; first < 72; first = first + 1) begin
                decode({check, data} ^ (72'd1 << first), 1);
                single = single + 1;
            end
        end

        // every double-bit error
        for (word = 0; word < 20; word = word + 1) begin
            next_word;
            for (first = 0; first < 72; first = first + 1)
                for (second = first + 1; second < 72; second = second + 1) begin
                    decode({check, data} ^ (72'd1 << first) ^ (72'd1 << second), 2);
                    double = double + 1;
                end
        end

        // every syndrome, set through the check byte
        for (word = 0; word < 16; word = word + 1) begin
            next_word;
            for (value = 0; value < 256; value = value + 1) begin
                decode({check ^ value[7:0], data}, 3);
                syndromes = syndromes + 1;
            end
        end

        $display("SECDED words=%0d clean=%0d single=%0d double=%0d syndromes=%0d errors=%0d", words, clean, single,
                 double, syndromes, errors);
        if (errors == 0)
            $display("PASS secded: %0d words", words);
        else
            $display("FAIL secded: %0d mismatches", errors);
        $finish;
    end
endmodule

`default_nettype wire
