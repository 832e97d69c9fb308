// Block-committing asynchronous FIFO between a link domain and the core
//
// The writer appends entries at a tentative pointer, then either commits
// them (the committed pointer jumps forward) or rolls them back. Because a
// commit can move the pointer by up to 65 entries, the Gray pointer that
// the reader sees walks towards the committed pointer one entry per write
// clock, so it never changes more than one bit at a time. Both sides reset
// their pointers while either side is in reset, and the read side shows
// nothing until both are out.
`default_nettype none

module record_fifo #(
    parameter ADDR_BITS   = 9,
    parameter WIDTH       = 72,
    parameter CHECK_SPACE = 1
) (
    // write side, link clock
    input  wire                 wr_clk,
    input  wire                 wr_reset,
    input  wire                 wr_en,
    input  wire [WIDTH-1:0]     wr_data,
    input  wire                 wr_commit,
    input  wire                 wr_rollback,
    output reg  [ADDR_BITS:0]   wr_free,

    // read side, core clock
    input  wire                 rd_clk,
    input  wire                 rd_reset,
    output wire                 rd_valid,
    input  wire                 rd_ready,
    output wire [WIDTH-1:0]     rd_data
);

    localparam DEPTH = 1 << ADDR_BITS;
    localparam PW    = ADDR_BITS + 1;

    function [PW-1:0] to_gray(input [PW-1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    // Each bit is the parity of the Gray bits above it, so the decode is a
    // shallow XOR tree rather than a ripple through every bit.
    function [PW-1:0] from_gray(input [PW-1:0] gray);
        integer i;
        for (i = 0; i < PW; i = i + 1)
            from_gray[i] = ^(gray >> i);
    endfunction

    // Cross resets
    wire rd_reset_at_wr, wr_reset_at_rd;

    reset_sync #(.STAGES(3)) u_rd_reset_at_wr (
        .clk       (wr_clk),
        .reset_in  (rd_reset),
        .reset_out (rd_reset_at_wr)
    );

    reset_sync #(.STAGES(3)) u_wr_reset_at_rd (
        .clk       (rd_clk),
        .reset_in  (wr_reset),
        .reset_out (wr_reset_at_rd)
    );

    wire wr_side_reset = wr_reset | rd_reset_at_wr;
    wire rd_side_reset = rd_reset | wr_reset_at_rd;

    // Storage
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // Pointers
    reg  [PW-1:0] rd_ptr;
    reg  [PW-1:0] rd_gray;
    reg  [PW-1:0] wr_ptr;
    reg  [PW-1:0] committed_ptr;
    reg  [PW-1:0] published_ptr;
    reg  [PW-1:0] published_gray;
    wire [PW-1:0] rd_gray_at_wr;

    // The free count is worked out from a registered copy of the read
    // pointer, one clock older than the synchronizer's output, so it can
    // only read low. Both outcomes of the write are added up beside each
    // other, and the write then picks one, which keeps the free count's
    // loop to a single adder. The space flag comes from the registered
    // count less this clock's write, which reads low by whatever the read
    // side or a rollback freed in this clock, and keeps the adder out of
    // the flag's path.
    reg  [PW-1:0] free_limit;
    reg           wr_space;

    // The pointers take the step without the reset, since every register
    // that the step feeds is reset in the same clock. The reset comes from
    // a synchronizer of the other clock's reset, which can sit far from
    // here, and so stays off the pointer adder. The block RAM's write keeps
    // the reset, and the memory is written as formal/record_fifo_previous.v
    // writes it.
    wire [PW-1:0] write_at     = wr_rollback ? committed_ptr : wr_ptr;
    wire          write_step   = wr_en && wr_space;
    wire          write_now    = write_step && !wr_side_reset;
    wire [PW-1:0] wr_ptr_after = write_at + {{(PW-1){1'b0}}, write_step};
    wire [PW-1:0] free_kept    = free_limit - write_at;
    wire [PW-1:0] free_taken   = free_limit + ~write_at;
    wire [PW-1:0] free_after   = write_step ? free_taken : free_kept;

    always @(posedge wr_clk) begin
        if (write_now)
            memory[write_at[ADDR_BITS-1:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        if (wr_side_reset) begin
            wr_ptr         <= {PW{1'b0}};
            committed_ptr  <= {PW{1'b0}};
            published_ptr  <= {PW{1'b0}};
            published_gray <= {PW{1'b0}};
            wr_free        <= {PW{1'b0}};
            wr_space       <= 1'b0;
            free_limit     <= DEPTH[PW-1:0];
        end else begin
            wr_ptr <= wr_ptr_after;
            if (wr_commit)
                committed_ptr <= wr_ptr_after;

            if (published_ptr != committed_ptr) begin
                published_ptr  <= published_ptr + 1'b1;
                published_gray <= to_gray(published_ptr + 1'b1);
            end

            free_limit <= from_gray(rd_gray_at_wr) ^ DEPTH[PW-1:0];
            wr_free    <= free_after;
            wr_space   <= (wr_free[PW-1:1] != {(PW-1){1'b0}}) || (wr_free[0] && !write_step);
        end
    end

`ifndef SYNTHESIS
    // The framer reserves room before it writes, so in the card a refused
    // write is a fault. A test that writes at random turns the check off.
    always @(posedge wr_clk)
        if (CHECK_SPACE != 0 && wr_en && !wr_side_reset && !wr_space)
            $fatal(1, "record_fifo: write refused for lack of space");
`endif

    sync_bits #(.WIDTH(PW)) u_rd_gray_sync (
        .clk (wr_clk),
        .in  (rd_gray),
        .out (rd_gray_at_wr)
    );

    // Read side
    wire [PW-1:0] wr_gray_at_rd;
    wire [PW-1:0] wr_ptr_at_rd = from_gray(wr_gray_at_rd);

    sync_bits #(.WIDTH(PW)) u_wr_gray_sync (
        .clk (rd_clk),
        .in  (published_gray),
        .out (wr_gray_at_rd)
    );

    // The block RAM's own read register feeds an output register and a
    // spare in fabric, so its 4 ns clock-to-out never leaves this unit. We
    // fetch only when the word in flight is sure of a slot, which keeps one
    // entry a clock with rd_ready high.
    reg              ram_valid;
    reg  [WIDTH-1:0] ram_word;
    reg              out_valid;
    reg  [WIDTH-1:0] out_word;
    reg              spare_valid;
    reg  [WIDTH-1:0] spare_word;

    wire       rd_empty = (rd_ptr == wr_ptr_at_rd);
    wire       rd_pop   = out_valid && rd_ready;
    wire [1:0] held     = {1'b0, out_valid} + {1'b0, spare_valid} + {1'b0, ram_valid} - {1'b0, rd_pop};
    wire       rd_fetch = !rd_side_reset && !rd_empty && held <= 2'd1;
    wire       out_free = !out_valid || rd_ready;

    always @(posedge rd_clk) begin
        if (rd_fetch)
            ram_word <= memory[rd_ptr[ADDR_BITS-1:0]];
    end

    always @(posedge rd_clk) begin
        if (out_free)
            out_word <= spare_valid ? spare_word : ram_word;
        if (out_free ? spare_valid : !spare_valid)
            spare_word <= ram_word;
    end

    always @(posedge rd_clk) begin
        if (rd_side_reset) begin
            rd_ptr      <= {PW{1'b0}};
            rd_gray     <= {PW{1'b0}};
            ram_valid   <= 1'b0;
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (rd_fetch) begin
                rd_ptr  <= rd_ptr + 1'b1;
                rd_gray <= to_gray(rd_ptr + 1'b1);
            end
            ram_valid <= rd_fetch;

            if (out_free) begin
                out_valid   <= spare_valid || ram_valid;
                spare_valid <= spare_valid && ram_valid;
            end else if (ram_valid) begin
                spare_valid <= 1'b1;
            end
        end
    end

    assign rd_valid = out_valid && !rd_side_reset;
    assign rd_data  = out_word;

endmodule

`default_nettype wire
