// Behavioural SPI NOR flash (single-bit SPI, mode 0 or 3)
//
// Program (0x02) and sector erase (0xD8) act when CS rises after whole
// bytes, hold the busy bit for their busy time and then clear the write
// enable. Whatever a real part would ignore (a command while busy, program
// or erase without write enable, an unknown opcode, CS rising mid-byte) is
// ignored here too and counted in protocol_errors for the testbench. While
// hold_busy is set (+FLASH_HOLD_BUSY, or by the testbench) the busy bit
// stays set past the busy time, as on a part that never finishes.
`default_nettype none
`timescale 1ns / 1ps
// verilator lint_off DECLFILENAME
// verilator lint_off BLKSEQ
// The cell keeps the device's module name, and a behavioural model relies on
// blocking assignments for its event order.

module spi_flash #(
    parameter integer SIZE_BYTES = 2097152,
    parameter real PROGRAM_TIME_NS = 20000.0,
    parameter real ERASE_TIME_NS = 200000.0,
    // clock to MISO valid, seen from the card's SCK flop when the routes are
    // folded in; zero drives MISO on the falling edge itself
    parameter real OUTPUT_DELAY_NS = 0.0,
    parameter INIT_FILE = ""
) (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output wire miso,
    // verilator lint_off UNUSEDSIGNAL
    // write protect and hold are not modelled
    input  wire wp_n,
    input  wire hold_n
    // verilator lint_on UNUSEDSIGNAL
);

    localparam [7:0] CMD_PROGRAM = 8'h02;
    localparam [7:0] CMD_READ = 8'h03;
    localparam [7:0] CMD_WRITE_DISABLE = 8'h04;
    localparam [7:0] CMD_STATUS = 8'h05;
    localparam [7:0] CMD_WRITE_ENABLE = 8'h06;
    localparam [7:0] CMD_ERASE = 8'hD8;

    reg [7:0] memory [0:SIZE_BYTES-1];
    reg [7:0] page [0:255];
    reg [255:0] page_written;

    reg        busy;
    reg        write_enable;
    reg        hold_busy;
    integer    protocol_errors;
    integer    programs;
    integer    erases;
    real       busy_time;
    event      busy_start;

    reg [7:0]  shift_in;
    reg [7:0]  shift_out;
    reg [7:0]  command;
    reg [23:0] address;
    integer    bit_count;
    integer    data_bytes;
    reg        command_ignored;
    reg        drive;
    reg        miso_bit;
    reg        miso_late;

    integer i;

    initial begin
        for (i = 0; i < SIZE_BYTES; i = i + 1)
            memory[i] = 8'hFF;
        if (INIT_FILE != "")
            $readmemh(INIT_FILE, memory);
        busy = 1'b0;
        write_enable = 1'b0;
        hold_busy = $test$plusargs("FLASH_HOLD_BUSY") != 0;
        protocol_errors = 0;
        programs = 0;
        erases = 0;
        busy_time = 0.0;
        drive = 1'b0;
        miso_bit = 1'b0;
        miso_late = 1'b0;
        bit_count = 0;
        data_bytes = 0;
        command = 8'h00;
        command_ignored = 1'b0;
        address = 24'h0;
    end

    wire [7:0] status = {6'b0, write_enable, busy};

    // command start
    always @(negedge cs_n) begin
        bit_count = 0;
        data_bytes = 0;
        command = 8'h00;
        command_ignored = 1'b0;
        page_written = 256'b0;
    end

    // input bits and byte handling
    always @(posedge sck) begin
        if (!cs_n) begin
            shift_in = {shift_in[6:0], mosi};
            bit_count = bit_count + 1;

            if (bit_count == 8) begin
                command = shift_in;
                if (busy && command != CMD_STATUS)
                    command_ignored = 1'b1;
                if (command == CMD_STATUS) begin
                    shift_out = status;
                    drive = 1'b1;
                end
            end else if (bit_count > 8 && bit_count % 8 == 0 && !command_ignored) begin
                if (bit_count <= 32) begin
                    address = {address[15:0], shift_in};
                    if (bit_count == 32 && command == CMD_READ) begin
                        shift_out = memory[{8'h00, address} % SIZE_BYTES];
                        drive = 1'b1;
                    end
                end else if (command == CMD_READ) begin
                    address = address + 24'd1;
                    shift_out = memory[{8'h00, address} % SIZE_BYTES];
                end else if (command == CMD_PROGRAM) begin
                    // bytes past the page end wrap to its start
                    page[({24'h0, address[7:0]} + data_bytes) % 256] = shift_in;
                    page_written[({24'h0, address[7:0]} + data_bytes) % 256] = 1'b1;
                    data_bytes = data_bytes + 1;
                end
            end
            if (bit_count > 8 && bit_count % 8 == 0 && command == CMD_STATUS)
                shift_out = status;
        end
    end

    // output bits
    always @(negedge sck) begin
        if (!cs_n && drive) begin
            miso_bit = shift_out[7];
            shift_out = {shift_out[6:0], 1'b0};
        end
    end

    // command end
    always @(posedge cs_n) begin : finish
        integer offset;
        reg [23:0] base;

        drive = 1'b0;
        if (bit_count > 0 && !command_ignored) begin
            if (bit_count % 8 != 0) begin
                if (command != CMD_READ && command != CMD_STATUS)
                    protocol_errors = protocol_errors + 1;
            end else begin
                case (command)
                    CMD_READ, CMD_STATUS: ;
                    CMD_WRITE_ENABLE:
                        if (bit_count == 8)
                            write_enable = 1'b1;
                    CMD_WRITE_DISABLE:
                        if (bit_count == 8)
                            write_enable = 1'b0;
                    CMD_PROGRAM:
                        if (!write_enable || bit_count < 40)
                            protocol_errors = protocol_errors + 1;
                        else begin
                            base = {address[23:8], 8'h00};
                            for (offset = 0; offset < 256; offset = offset + 1)
                                if (page_written[offset])
                                    memory[({8'h00, base} + offset) % SIZE_BYTES] =
                                        memory[({8'h00, base} + offset) % SIZE_BYTES] & page[offset];
                            programs = programs + 1;
                            busy = 1'b1;
                            busy_time = PROGRAM_TIME_NS;
                            -> busy_start;
                        end
                    CMD_ERASE:
                        if (!write_enable || bit_count != 32)
                            protocol_errors = protocol_errors + 1;
                        else begin
                            base = {address[23:16], 16'h0000};
                            for (offset = 0; offset < 65536; offset = offset + 1)
                                memory[({8'h00, base} + offset) % SIZE_BYTES] = 8'hFF;
                            erases = erases + 1;
                            busy = 1'b1;
                            busy_time = ERASE_TIME_NS;
                            -> busy_start;
                        end
                    default:
                        protocol_errors = protocol_errors + 1;
                endcase
            end
        end else if (command_ignored)
            protocol_errors = protocol_errors + 1;
    end

    // busy time
    always @(busy_start) begin
        // verilator lint_off ZERODLY
        #(busy_time);
        // verilator lint_on ZERODLY
        wait (!hold_busy);
        busy = 1'b0;
        write_enable = 1'b0;
    end

    always @(miso_bit)
        miso_late <= #(OUTPUT_DELAY_NS) miso_bit;

    assign miso = (!cs_n && drive) ? (OUTPUT_DELAY_NS > 0.0 ? miso_late : miso_bit) : 1'bz;

endmodule

// verilator lint_on BLKSEQ
// verilator lint_on DECLFILENAME
`default_nettype wire
