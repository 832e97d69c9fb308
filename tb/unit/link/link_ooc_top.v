// Aligner and framer of one link together, for out-of-context timing of the link domain
`default_nettype none

module link_ooc_top (
    input  wire        sclk,
    input  wire        reset,
    input  wire        train_request,
    input  wire [31:0] nibbles,
    output wire [7:0]  delay_loadn,
    output wire [7:0]  delay_move,
    output wire        delay_direction,
    output wire [7:0]  alignwd,
    output wire        aligned,
    output wire        fifo_write,
    output wire [71:0] fifo_data,
    output wire        fifo_commit,
    output wire        fifo_rollback,
    input  wire [9:0]  fifo_free
);

    wire [31:0] word;

    link_align u_align (
        .sclk            (sclk),
        .reset           (reset),
        .train_request   (train_request),
        .nibbles         (nibbles),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .alignwd         (alignwd),
        .word            (word),
        .aligned         (aligned)
    );

    link_framer u_framer (
        .sclk          (sclk),
        .reset         (reset),
        .aligned       (aligned),
        .word          (word),
        .fifo_write    (fifo_write),
        .fifo_data     (fifo_data),
        .fifo_commit   (fifo_commit),
        .fifo_rollback (fifo_rollback),
        .fifo_free     (fifo_free)
    );

endmodule

`default_nettype wire
