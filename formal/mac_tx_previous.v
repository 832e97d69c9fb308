// mac_tx as it was before the FIFO's ready came from a flop, kept as the reference for formal/module_equiv.sh
// Ethernet transmit: preamble, padding, FCS and inter-frame gap
`default_nettype none

// A frame starts only when the transmit FIFO shows a committed frame, so the
// 16-bit words (first byte in 15:8) never run dry at the wire's byte rate.
// Frames shorter than 60 bytes are padded with zeros, the FCS follows, and
// exactly 12 idle bytes separate the FCS from the next preamble.
module mac_tx (
    input  wire        clk,
    input  wire        reset,

    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [15:0] fifo_data,
    input  wire        fifo_last,

    output reg  [7:0]  tx_data,
    output reg         tx_en,
    output reg         tx_er
);

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_PREAMBLE = 3'd1;
    localparam [2:0] S_DATA = 3'd2;
    localparam [2:0] S_PAD = 3'd3;
    localparam [2:0] S_FCS = 3'd4;
    localparam [2:0] S_GAP = 3'd5;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ value[i]) ? {1'b0, crc_byte[31:1]} ^ 32'hEDB88320
                                                     : {1'b0, crc_byte[31:1]};
        end
    endfunction

    reg [2:0]  state;
    reg [3:0]  step;
    reg        low_byte;
    reg [5:0]  count;
    reg [31:0] crc;
    reg        crc_pending;
    reg [15:0] word;
    reg        word_last;

    // The block RAM's clock-to-out leaves no room for the CRC behind it, so
    // the word is taken into a register one word ahead and each byte enters
    // the CRC one clock after it goes out.
    wire [31:0] crc_now = crc_pending ? crc_byte(crc, tx_data) : crc;
    wire        take_word = (state == S_PREAMBLE && step == 4'd7) ||
                            (state == S_DATA && low_byte && !word_last);

    assign fifo_ready = take_word;

    always @(posedge clk) begin
        if (reset) begin
            state <= S_GAP;
            step <= 4'd0;
            low_byte <= 1'b0;
            count <= 6'd0;
            crc <= 32'hFFFFFFFF;
            crc_pending <= 1'b0;
            word <= 16'd0;
            word_last <= 1'b0;
            tx_data <= 8'd0;
            tx_en <= 1'b0;
            tx_er <= 1'b0;
        end else begin
            crc <= crc_now;
            crc_pending <= 1'b0;
            tx_er <= take_word && !fifo_valid;
            if (take_word) begin
                word <= fifo_data;
                word_last <= fifo_last;
            end

            case (state)
                S_IDLE: begin
                    tx_en <= 1'b0;
                    tx_data <= 8'd0;
                    if (fifo_valid) begin
                        state <= S_PREAMBLE;
                        step <= 4'd0;
                    end
                end

                S_PREAMBLE: begin
                    tx_en <= 1'b1;
                    tx_data <= step == 4'd7 ? 8'hD5 : 8'h55;
                    step <= step + 1'b1;
                    crc <= 32'hFFFFFFFF;
                    count <= 6'd0;
                    low_byte <= 1'b0;
                    if (step == 4'd7)
                        state <= S_DATA;
                end

                // A committed frame only runs dry when a reset on the core
                // side empties the FIFO, and then we end it with an error.
                S_DATA: begin
                    tx_en <= 1'b1;
                    tx_data <= low_byte ? word[7:0] : word[15:8];
                    crc_pending <= 1'b1;
                    if (count != 6'd63)
                        count <= count + 1'b1;
                    low_byte <= !low_byte;
                    if (low_byte && word_last) begin
                        step <= 4'd0;
                        state <= count < 6'd59 ? S_PAD : S_FCS;
                    end else if (take_word && !fifo_valid) begin
                        step <= 4'd0;
                        state <= S_GAP;
                    end
                end

                S_PAD: begin
                    tx_en <= 1'b1;
                    tx_data <= 8'd0;
                    crc_pending <= 1'b1;
                    count <= count + 1'b1;
                    if (count == 6'd59)
                        state <= S_FCS;
                end

                S_FCS: begin
                    tx_en <= 1'b1;
                    tx_data <= ~crc_now[7:0];
                    crc <= {8'd0, crc_now[31:8]};
                    step <= step + 1'b1;
                    if (step == 4'd3) begin
                        step <= 4'd0;
                        state <= S_GAP;
                    end
                end

                default: begin
                    tx_en <= 1'b0;
                    tx_data <= 8'd0;
                    step <= step + 1'b1;
                    if (step == 4'd10)
                        state <= S_IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
