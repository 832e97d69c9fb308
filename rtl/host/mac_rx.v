// Ethernet receive: preamble, FCS check and frame commit into the receive FIFO
`default_nettype none

// We strip the preamble and SFD and push the frame bytes into the receive
// FIFO four bytes behind the wire, so the FCS never enters the FIFO. When
// rx_dv falls the frame is committed if its FCS checks and its length is
// 64 to 1,518 bytes, and dropped otherwise, also after rx_er or an overflow.
module mac_rx (
    input  wire       clk,
    input  wire       reset,

    input  wire [7:0] rx_data,
    input  wire       rx_dv,
    input  wire       rx_er,

    output reg        fifo_valid,
    input  wire       fifo_ready,
    output reg  [7:0] fifo_data,
    output reg        fifo_commit,
    output reg        fifo_drop
);

    localparam [1:0] S_IDLE = 2'd0;
    localparam [1:0] S_PREAMBLE = 2'd1;
    localparam [1:0] S_DATA = 2'd2;
    localparam [1:0] S_SKIP = 2'd3;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ value[i]) ? {1'b0, crc_byte[31:1]} ^ 32'hEDB88320
                                                     : {1'b0, crc_byte[31:1]};
        end
    endfunction

    reg [1:0]  state;
    reg [31:0] crc;
    reg [31:0] delay;
    reg [10:0] count;
    reg        bad;
    reg        past_header;
    reg        too_long;
    reg        length_ok;

    wire overflow = fifo_valid && !fifo_ready;

    // The length compares are kept as flags for the count that the next
    // clock will hold, so no count compare sits in front of the drop and
    // push decisions. Each flag is loaded on every clock from the count and
    // never from itself.
    wire counting = rx_dv && count != 11'h7FF;

    always @(posedge clk) begin
        fifo_valid <= 1'b0;
        fifo_commit <= 1'b0;
        fifo_drop <= 1'b0;

        if (reset) begin
            state <= S_IDLE;
            crc <= 32'hFFFFFFFF;
            delay <= 32'd0;
            count <= 11'd0;
            bad <= 1'b0;
            past_header <= 1'b0;
            too_long <= 1'b0;
            length_ok <= 1'b0;
            fifo_data <= 8'd0;
        end else begin
            if (state != S_DATA) begin
                past_header <= 1'b0;
                too_long <= 1'b0;
                length_ok <= 1'b0;
            end else if (counting) begin
                past_header <= count >= 11'd3;
                too_long <= count >= 11'd1518;
                length_ok <= count >= 11'd63 && count <= 11'd1517;
            end else begin
                past_header <= count >= 11'd4;
                too_long <= count > 11'd1518;
                length_ok <= count >= 11'd64 && count <= 11'd1518;
            end

            case (state)
                S_IDLE, S_PREAMBLE:
                    if (!rx_dv)
                        state <= S_IDLE;
                    else if (rx_er)
                        state <= S_SKIP;
                    else if (rx_data == 8'hD5)
                        state <= S_DATA;
                    else if (rx_data == 8'h55)
                        state <= S_PREAMBLE;
                    else
                        state <= S_SKIP;

                S_DATA:
                    if (rx_dv) begin
                        crc <= crc_byte(crc, rx_data);
                        delay <= {delay[23:0], rx_data};
                        if (count != 11'h7FF)
                            count <= count + 1'b1;

                        // stop writing once the frame is lost anyway
                        if (rx_er || overflow || too_long)
                            bad <= 1'b1;
                        else if (past_header && !bad) begin
                            fifo_valid <= 1'b1;
                            fifo_data <= delay[31:24];
                        end
                    end else begin
                        if (bad || overflow || !length_ok || crc != CRC_RESIDUE)
                            fifo_drop <= 1'b1;
                        else
                            fifo_commit <= 1'b1;
                        state <= S_IDLE;
                    end

                default:
                    if (!rx_dv)
                        state <= S_IDLE;
            endcase

            if (state != S_DATA) begin
                crc <= 32'hFFFFFFFF;
                count <= 11'd0;
                bad <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
