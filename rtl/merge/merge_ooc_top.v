`default_nettype none

// Run buffer and merge tree wired as in a lane, for out-of-context timing
module merge_ooc_top (
    input  wire        clk,
    input  wire        reset,

    input  wire        write_en,
    input  wire        write_bank,
    input  wire [11:0] write_addr,
    input  wire [63:0] write_data,
    input  wire        inject_single,
    input  wire        inject_double,

    input  wire        start,
    input  wire        start_bank,
    input  wire [12:0] start_records,
    input  wire [6:0]  start_runs,
    input  wire        prime_run,
    input  wire        prime_bank,
    input  wire [5:0]  prime_index,

    output wire        out_valid,
    input  wire        out_ready,
    output wire        out_end,
    output wire [63:0] out_data,
    output wire        busy,
    output wire        ecc_error,
    output wire        ecc_corrected
);

    wire [1:0]   tree_a_en;
    wire [23:0]  tree_a_addr;
    wire [1:0]   tree_b_en;
    wire [23:0]  tree_b_addr;
    wire [63:0]  a_rdata;
    wire         a_corrected;
    wire         a_uncorrectable;
    wire [63:0]  b_rdata;
    wire         b_corrected;
    wire         b_uncorrectable;

    // port A writes the filling bank and reads the merging one
    wire [1:0]   write_select = write_en ? (write_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]   a_en = write_select | tree_a_en;
    wire [23:0]  a_addr = {write_select[1] ? write_addr : tree_a_addr[23:12],
                           write_select[0] ? write_addr : tree_a_addr[11:0]};

    run_buffer buffer (
        .clk             (clk),
        .reset           (reset),
        .a_en            (a_en),
        .a_we            (write_select),
        .a_addr          (a_addr),
        .a_wdata         ({write_data, write_data}),
        .a_rdata         (a_rdata),
        .a_corrected     (a_corrected),
        .a_uncorrectable (a_uncorrectable),
        .b_en            (tree_b_en),
        .b_addr          (tree_b_addr),
        .b_rdata         (b_rdata),
        .b_corrected     (b_corrected),
        .b_uncorrectable (b_uncorrectable),
        .inject_single   (inject_single),
        .inject_double   (inject_double)
    );

    merge_tree tree (
        .clk                (clk),
        .reset              (reset),
        .start              (start),
        .start_bank         (start_bank),
        .start_records      (start_records),
        .start_runs         (start_runs),
        .prime_run          (prime_run),
        .prime_bank         (prime_bank),
        .prime_index        (prime_index),
        .rb_a_en            (tree_a_en),
        .rb_a_addr          (tree_a_addr),
        .rb_a_rdata         (a_rdata),
        .rb_a_corrected     (a_corrected),
        .rb_a_uncorrectable (a_uncorrectable),
        .rb_b_en            (tree_b_en),
        .rb_b_addr          (tree_b_addr),
        .rb_b_rdata         (b_rdata),
        .rb_b_corrected     (b_corrected),
        .rb_b_uncorrectable (b_uncorrectable),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_end            (out_end),
        .out_data           (out_data),
        .busy               (busy),
        .ecc_error          (ecc_error),
        .ecc_corrected      (ecc_corrected)
    );

endmodule

`default_nettype wire
