`default_nettype none

// Two banks of 4,096 x 72 run memory behind a Hsiao SECDED code. Port A of
// each bank reads or writes and port B only reads. A read comes out three
// clocks after its request: the block RAM, a register after the bank's
// address-block multiplexer, and the corrected word.
module run_buffer (
    input  wire         clk,
    input  wire         reset,

    input  wire [1:0]   a_en,
    input  wire [1:0]   a_we,
    input  wire [23:0]  a_addr,
    input  wire [127:0] a_wdata,
    output wire [127:0] a_rdata,
    output wire [1:0]   a_corrected,
    output wire [1:0]   a_uncorrectable,

    input  wire [1:0]   b_en,
    input  wire [23:0]  b_addr,
    output wire [127:0] b_rdata,
    output wire [1:0]   b_corrected,
    output wire [1:0]   b_uncorrectable,

    input  wire         inject_single,
    input  wire         inject_double
);

    // error injection
    reg single_pending;
    reg double_pending;
    wire any_write = |(a_en & a_we);

    always @(posedge clk) begin
        if (reset) begin
            single_pending <= 1'b0;
            double_pending <= 1'b0;
        end else if (any_write) begin
            single_pending <= inject_single;
            double_pending <= inject_double;
        end else begin
            single_pending <= single_pending | inject_single;
            double_pending <= double_pending | inject_double;
        end
    end

    wire [71:0] flip = double_pending ? 72'h3 : single_pending ? 72'h1 : 72'h0;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            wire [63:0] wdata = a_wdata[64 * bank +: 64];
            wire [7:0]  check;

            secded_enc encode (
                .data  (wdata),
                .check (check)
            );

            // A word is never read in the clock that writes it, so the
            // collision logic Yosys would add for read-first ports is not wanted.
            (* no_rw_check *)
            reg [71:0] memory [0:4095];

            // Block RAM configures to zero, which is a valid codeword, and the
            // merge reads words past the end of a short run.
            integer word;
            initial
                for (word = 0; word < 4096; word = word + 1)
                    memory[word] = 72'd0;
            reg [71:0] a_word;
            reg [71:0] b_word;

            always @(posedge clk) begin
                if (a_en[bank]) begin
                    if (a_we[bank])
                        memory[a_addr[12 * bank +: 12]] <= {check, wdata} ^ flip;
                    a_word <= memory[a_addr[12 * bank +: 12]];
                end
            end

            always @(posedge clk) begin
                if (b_en[bank])
                    b_word <= memory[b_addr[12 * bank +: 12]];
            end

            // after the address-block multiplexer
            reg [71:0] a_code;
            reg [71:0] b_code;
            always @(posedge clk) begin
                a_code <= a_word;
                b_code <= b_word;
            end

            wire [63:0] a_fixed;
            wire [63:0] b_fixed;
            wire        a_single;
            wire        b_single;
            wire        a_double;
            wire        b_double;

            secded_dec decode_a (
                .code          (a_code),
                .data          (a_fixed),
                .corrected     (a_single),
                .uncorrectable (a_double)
            );

            secded_dec decode_b (
                .code          (b_code),
                .data          (b_fixed),
                .corrected     (b_single),
                .uncorrectable (b_double)
            );

            // A port that did not read this bank shows zeros, so that a
            // reader can OR the banks together.
            reg        a_read;
            reg        b_read;
            reg        a_read_code;
            reg        b_read_code;
            always @(posedge clk) begin
                a_read <= a_en[bank] && !a_we[bank];
                b_read <= b_en[bank];
                a_read_code <= a_read;
                b_read_code <= b_read;
            end

            reg [63:0] a_out;
            reg [63:0] b_out;
            reg        a_cor;
            reg        b_cor;
            reg        a_bad;
            reg        b_bad;
            always @(posedge clk) begin
                if (a_read_code) begin
                    a_out <= a_fixed;
                    a_cor <= a_single;
                    a_bad <= a_double;
                end else begin
                    a_out <= 64'd0;
                    a_cor <= 1'b0;
                    a_bad <= 1'b0;
                end
                if (b_read_code) begin
                    b_out <= b_fixed;
                    b_cor <= b_single;
                    b_bad <= b_double;
                end else begin
                    b_out <= 64'd0;
                    b_cor <= 1'b0;
                    b_bad <= 1'b0;
                end
            end

            assign a_rdata[64 * bank +: 64] = a_out;
            assign b_rdata[64 * bank +: 64] = b_out;
            assign a_corrected[bank] = a_cor;
            assign b_corrected[bank] = b_cor;
            assign a_uncorrectable[bank] = a_bad;
            assign b_uncorrectable[bank] = b_bad;
        end
    endgenerate

endmodule

`default_nettype wire
