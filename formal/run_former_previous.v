// run_former as it was before its retiming, kept for the equivalence proof in formal/run_former_equiv.sh
// Run former: sorts a partition into runs of 64 in the filling bank
//
// Records go through a streaming bitonic sorter of 4 and four streaming
// merges (4 + 4 up to 32 + 32), one record per clock, and leave as sorted
// runs written at 64 r .. 64 r + 63. After the last record we feed four
// padding entries, which sort after every record and are never written, to
// push the final group out of the sorter, then let the merges drain.
`default_nettype none

module run_former (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire        start_bank,
    /* verilator lint_off SYMRSVDWORD */
    // port name from the unit contract
    input  wire        abort,
    /* verilator lint_on SYMRSVDWORD */

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        in_last,
    input  wire        in_empty,

    output wire        wr_en,
    output reg         wr_bank,
    output reg  [11:0] wr_addr,
    output reg  [63:0] wr_data,

    output wire        run_done,
    output reg  [5:0]  run_index,
    output reg         part_done,
    output reg  [12:0] part_records,
    output reg  [6:0]  part_runs
);

    localparam IDLE  = 2'd0;
    localparam FILL  = 2'd1;
    localparam FLUSH = 2'd2;

    // The network sorts groups of 4 and the merges do the rest. The sorter's
    // latency sets the flush: each compare stage adds its pair distance plus
    // a register, so a group of 16 leaves 36 clocks after it enters against
    // 7 for a group of 4, while a merge stage adds one clock. Groups of 4 also
    // need about half the flip-flops (1,644 against 3,103 after synth_ecp5).
    localparam SORT_LEVELS   = 2;
    localparam NETWORK_DELAY = (2 << SORT_LEVELS) - SORT_LEVELS - 2;
    localparam MERGES        = 6 - SORT_LEVELS;

    // padding: end flag set, sorts after {32'hFFFF_FFFF, 32'h7FFF_FFFF}
    localparam [64:0] PADDING = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF};

    reg [1:0]  state;
    reg        bank;
    reg        pending;
    reg        pending_bank;
    reg [12:0] records;
    reg [4:0]  padding_left;
    reg        full;
    reg        zero;
    reg [12:0] final_position;

    // control
    wire flush_end  = (state == FLUSH) && part_done;
    wire want_start = start || (pending && !abort);
    wire begin_fill = ((state == IDLE || state == FILL) && start) || (flush_end && want_start);
    wire discard    = (state == FILL) && (start || abort);
    wire restart    = discard && !start;

    // We clear the sorter, the merges and their counters one clock late to
    // keep this wide net off the start path. The first record reaches the
    // sorter a clock after that, and the writes of the clock in between are
    // masked.
    reg clear;

    always @(posedge clk)
        clear <= reset || begin_fill || restart;

    assign in_ready = (state == FILL) && !start && !abort;

    // An empty beat ends a partition whose last block had no records. The
    // lane aborts an oversize partition, and until then we drop its extra
    // records rather than let the addresses wrap.
    wire beat   = in_valid && in_ready;
    wire accept = beat && !in_empty && !full;
    wire ending = beat && in_last;
    wire inject = (state == FLUSH) && padding_left != 5'd0;

    // Flags on the record count, loaded on every clock from the count's
    // next value to keep its compares off the accept and flush paths. The
    // zero flag includes the wrap from 8191 so that it tracks the count in
    // every state.
    wire emptied = reset || begin_fill;

    always @(posedge clk) begin
        full           <= !emptied && (accept ? records == 13'd4095 : records == 13'd4096);
        zero           <= emptied || (accept ? records == 13'h1FFF : records == 13'd0);
        final_position <= emptied ? 13'h1FFF : (accept ? records : records - 13'd1);
    end

    always @(posedge clk) begin
        if (reset) begin
            state        <= IDLE;
            bank         <= 1'b0;
            pending      <= 1'b0;
            records      <= 13'd0;
            padding_left <= 5'd0;
        end else if (begin_fill) begin
            state   <= FILL;
            bank    <= start ? start_bank : pending_bank;
            pending <= 1'b0;
            records <= 13'd0;
        end else if (restart) begin
            state <= IDLE;
        end else if (ending) begin
            state        <= FLUSH;
            records      <= records + {12'd0, accept};
            padding_left <= (zero && !accept) ? 5'd0 : NETWORK_DELAY[4:0];
        end else if (flush_end) begin
            state   <= IDLE;
            pending <= 1'b0;
        end else begin
            if (accept)
                records <= records + 13'd1;
            if (inject)
                padding_left <= padding_left - 5'd1;

            // a start during the flush waits for it, an abort withdraws it
            if (state == FLUSH)
                pending <= want_start;
        end
    end

    // Only a start in a flush that is not ending can be held back, and
    // naming that case alone keeps begin_fill off this enable.
    always @(posedge clk)
        if (reset)
            pending_bank <= 1'b0;
        else if (state == FLUSH && !part_done && start)
            pending_bank <= start_bank;

    wire known = (state == FLUSH);

    // sorter input, with the value's sign bit flipped for an unsigned compare
    reg        sort_valid;
    reg [64:0] sort_data;

    always @(posedge clk) begin
        if (reset)
            sort_valid <= 1'b0;
        else
            sort_valid <= accept || inject;

        if (accept)
            sort_data <= {1'b0, in_data[63:32], ~in_data[31], in_data[30:0]};
        else
            sort_data <= PADDING;
    end

    // sorted groups
    wire        sorted_valid;
    wire [64:0] sorted_data;

    bitonic16 #(.WIDTH(65), .LEVELS(SORT_LEVELS)) sorter (
        .clk(clk),
        .clear(clear),
        .in_valid(sort_valid),
        .in_data(sort_data),
        .out_valid(sorted_valid),
        .out_data(sorted_data)
    );

    // Positions below zero are left over from the last partition.
    reg  [13:0] sorted_position;
    reg         first_done;

    wire sorted_real = sorted_valid && !sorted_position[13] && !sorted_data[64];

    // Each done flag rises in the clock after the stage's last entry
    // arrives. A short final run waits on it, so it must not lag further.
    always @(posedge clk)
        if (clear) begin
            sorted_position <= -NETWORK_DELAY;
            first_done      <= 1'b0;
        end else begin
            if (sorted_valid)
                sorted_position <= sorted_position + 14'd1;
            first_done <= known && !sorted_position[13] &&
                          (sorted_position[12:0] >= records ||
                           (sorted_valid && sorted_position[12:0] == final_position));
        end

    // merges up to runs of 64
    wire        merge_valid [0:MERGES];
    wire [63:0] merge_data  [0:MERGES];
    wire        merge_done  [0:MERGES-1];

    assign merge_valid[0] = sorted_real;
    assign merge_data[0]  = sorted_data[63:0];
    assign merge_done[0]  = first_done;

    genvar stage;
    generate
        for (stage = 0; stage < MERGES; stage = stage + 1) begin : merges
            merge2_stream #(.RUN_BITS(SORT_LEVELS + stage)) merge (
                .clk(clk),
                .clear(clear),
                .in_valid(merge_valid[stage]),
                .in_data(merge_data[stage]),
                .in_done(merge_done[stage]),
                .out_valid(merge_valid[stage + 1]),
                .out_data(merge_data[stage + 1])
            );

            if (stage + 1 < MERGES) begin : count
                reg [12:0] passed;
                reg        done;

                always @(posedge clk)
                    if (clear) begin
                        passed <= 13'd0;
                        done   <= 1'b0;
                    end else begin
                        if (merge_valid[stage + 1])
                            passed <= passed + 13'd1;
                        done <= known && (passed == records ||
                                          (merge_valid[stage + 1] && passed == final_position));
                    end

                assign merge_done[stage + 1] = done;
            end
        end
    endgenerate

    wire        run_valid = merge_valid[MERGES];
    wire [63:0] run_data  = merge_data[MERGES];
    reg  [12:0] written;

    wire last_entry = known && written == final_position;
    wire empty_end  = ending && zero && !accept;

    always @(posedge clk)
        if (clear)
            written <= 13'd0;
        else if (run_valid)
            written <= written + 13'd1;

    // write port and run reports
    reg write_q;
    reg run_done_q;

    // The lane's start and abort arrive through a register, so the entry
    // written in that clock may still belong to the partition being thrown
    // away. We hold back its write and its run report, because the merge
    // tree would queue a priming job for the run.
    assign wr_en    = write_q && !discard;
    assign run_done = run_done_q && !discard;

    always @(posedge clk) begin
        if (reset) begin
            write_q    <= 1'b0;
            run_done_q <= 1'b0;
            part_done  <= 1'b0;
        end else begin
            write_q    <= run_valid && !discard && !clear;
            run_done_q <= run_valid && !discard && !clear && (written[5:0] == 6'd63 || last_entry);
            part_done  <= (run_valid && last_entry) || empty_end;
        end

        wr_bank      <= bank;
        wr_addr      <= written[11:0];
        wr_data      <= {run_data[63:32], ~run_data[31], run_data[30:0]};
        run_index    <= written[11:6];
        part_records <= records;
        part_runs    <= records[12:6] + {6'd0, records[5:0] != 6'd0};
    end

endmodule

`default_nettype wire
