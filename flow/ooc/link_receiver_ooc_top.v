// Link receiver without its capture cells, for out-of-context area and timing
//
// The ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F cells of link_capture must sit on
// pins, so nextpnr cannot pack them out of context. They hold no LUTs or flops,
// so we leave them out and bring the gearbox nibbles in as ports instead.
`default_nettype none

module link_receiver_ooc_top (
    input  wire        sclk,
    input  wire        link_reset,
    input  wire        train_request,
    input  wire [31:0] nibbles,
    output wire [7:0]  delay_loadn,
    output wire [7:0]  delay_move,
    output wire        delay_direction,
    output wire [7:0]  alignwd,
    output wire        aligned,

    input  wire        core_clk,
    input  wire        core_reset,
    output wire        fifo_valid,
    input  wire        fifo_ready,
    output wire [71:0] fifo_data
);

    wire [31:0] word;

    link_align align (
        .sclk(sclk),
        .reset(link_reset),
        .train_request(train_request),
        .nibbles(nibbles),
        .delay_loadn(delay_loadn),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .alignwd(alignwd),
        .word(word),
        .aligned(aligned)
    );

    wire        fifo_write;
    wire [71:0] fifo_write_data;
    wire        fifo_commit;
    wire        fifo_rollback;
    wire [9:0]  fifo_free;

    link_framer framer (
        .sclk(sclk),
        .reset(link_reset),
        .aligned(aligned),
        .word(word),
        .fifo_write(fifo_write),
        .fifo_data(fifo_write_data),
        .fifo_commit(fifo_commit),
        .fifo_rollback(fifo_rollback),
        .fifo_free(fifo_free)
    );

    record_fifo records (
        .wr_clk(sclk),
        .wr_reset(link_reset),
        .wr_en(fifo_write),
        .wr_data(fifo_write_data),
        .wr_commit(fifo_commit),
        .wr_rollback(fifo_rollback),
        .wr_free(fifo_free),
        .rd_clk(core_clk),
        .rd_reset(core_reset),
        .rd_valid(fifo_valid),
        .rd_ready(fifo_ready),
        .rd_data(fifo_data)
    );

endmodule

`default_nettype wire
