// One lane's core: control, run former, run buffer, merge tree, fold and framer
`default_nettype none

/* verilator lint_off UNUSEDPARAM */
// LANE names the instance for the reader; the gatherer adds the lane number
module lane #(
    parameter LANE = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire         clk,
    input  wire         rst,

    input  wire         fifo_valid,
    output wire         fifo_ready,
    input  wire [71:0]  fifo_data,

    input  wire         link_aligned,
    input  wire         clock_present,
    output wire         train_request,
    output wire         status_bit,

    input  wire [1:0]   lane_control,
    input  wire         inject_single,
    input  wire         inject_double,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // lane registers are read-only or cleared by a write of any value
    input  wire [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  reg_rdata,

    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [63:0]  desc,
    output wire         data_valid,
    input  wire         data_ready,
    output wire [175:0] data,
    input  wire         result_sent,
    input  wire         datagram_done,

    output wire         lane_active
);

    // The core reset and the register bus arrive from the host across the
    // device, so the lane registers its own copies. They are kept, since
    // synthesis would otherwise merge the four lanes' copies into one.
    (* keep *)
    reg         reset;
    (* keep *)
    reg         bus_req;
    (* keep *)
    reg         bus_we;
    (* keep *)
    reg  [5:0]  bus_addr;

    always @(posedge clk) begin
        reset <= rst;
        bus_req <= reg_req;
        bus_we <= reg_we;
        bus_addr <= reg_addr;
    end

    // control to the former
    wire        former_start;
    wire        former_start_bank;
    wire        former_abort;
    wire        former_valid;
    wire        former_ready;
    wire [63:0] former_data;
    wire        former_last;
    wire        former_empty;

    // former outputs
    wire        wr_en;
    wire        wr_bank;
    wire [11:0] wr_addr;
    wire [63:0] wr_data;
    wire        run_done;
    wire [5:0]  run_index;
    wire        part_done;
    wire [12:0] part_records;
    wire [6:0]  part_runs;

    // merge tree
    wire        merge_start;
    wire        merge_bank;
    wire [12:0] merge_records;
    wire [6:0]  merge_runs;
    wire        merge_busy;
    wire        merge_ecc_error;
    wire [15:0] merge_seq;
    wire        merge_drop;
    wire [3:0]  merge_drop_status;

    wire [1:0]   tree_a_en;
    wire [23:0]  tree_a_addr;
    wire [1:0]   tree_b_en;
    wire [23:0]  tree_b_addr;
    wire [63:0]  rb_a_rdata;
    wire         rb_a_corrected;
    wire         rb_a_uncorrectable;
    wire [63:0]  rb_b_rdata;
    wire         rb_b_corrected;
    wire         rb_b_uncorrectable;

    wire        tree_valid;
    wire        tree_ready;
    wire        tree_end;
    wire [63:0] tree_data;

    // fold to framer
    wire        res_valid;
    wire        res_ready;
    wire        res_end;
    wire [31:0] res_key;
    wire [15:0] res_count;
    wire [63:0] res_sum;
    wire [31:0] res_min;
    wire [31:0] res_max;
    wire [12:0] end_records;
    wire [12:0] end_results;
    wire [3:0]  end_status;

    wire        event_valid;
    wire        event_ready;
    wire [63:0] event_desc;
    wire [5:0]  unsent_datagrams;

    wire [1:0]  link_state;
    wire [5:0]  epoch;
    wire [7:0]  credits;

    // The framer queues the final descriptor on the clock it takes the end beat.
    wire merge_reported = res_valid && res_ready && res_end;

    // ECC counts from the run buffer, four clocks behind each read request
    reg [3:0] a_read_delay;
    reg [3:0] b_read_delay;

    always @(posedge clk) begin
        if (reset) begin
            a_read_delay <= 4'd0;
            b_read_delay <= 4'd0;
        end else begin
            a_read_delay <= {a_read_delay[2:0], |tree_a_en};
            b_read_delay <= {b_read_delay[2:0], |tree_b_en};
        end
    end

    wire a_corrected_read     = a_read_delay[3] && rb_a_corrected;
    wire b_corrected_read     = b_read_delay[3] && rb_b_corrected;
    wire a_uncorrectable_read = a_read_delay[3] && rb_a_uncorrectable;
    wire b_uncorrectable_read = b_read_delay[3] && rb_b_uncorrectable;

    wire [2:0] ecc_corrected_reads = {2'd0, a_corrected_read} + {2'd0, b_corrected_read};
    wire [2:0] ecc_uncorrectable_reads = {2'd0, a_uncorrectable_read} + {2'd0, b_uncorrectable_read};

    lane_ctrl control (
        .clk(clk),
        .reset(reset),
        .fifo_valid(fifo_valid),
        .fifo_ready(fifo_ready),
        .fifo_data(fifo_data),
        .link_aligned(link_aligned),
        .clock_present(clock_present),
        .train_request(train_request),
        .lane_control(lane_control),
        .former_start(former_start),
        .former_start_bank(former_start_bank),
        .former_abort(former_abort),
        .former_valid(former_valid),
        .former_ready(former_ready),
        .former_data(former_data),
        .former_last(former_last),
        .former_empty(former_empty),
        .part_done(part_done),
        .part_records(part_records),
        .part_runs(part_runs),
        .merge_start(merge_start),
        .merge_bank(merge_bank),
        .merge_records(merge_records),
        .merge_runs(merge_runs),
        .merge_busy(merge_busy),
        .merge_ecc_error(merge_ecc_error),
        .merge_seq(merge_seq),
        .merge_drop(merge_drop),
        .merge_drop_status(merge_drop_status),
        .merge_reported(merge_reported),
        .merge_status(end_status),
        .unsent_datagrams(unsent_datagrams),
        .result_offered(res_valid),
        .result_taken(result_sent),
        .datagram_taken(datagram_done),
        .ecc_corrected_reads(ecc_corrected_reads),
        .ecc_uncorrectable_reads(ecc_uncorrectable_reads),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_desc(event_desc),
        .link_state(link_state),
        .epoch(epoch),
        .credits(credits),
        .lane_active(lane_active),
        .reg_req(bus_req),
        .reg_we(bus_we),
        .reg_addr(bus_addr),
        .reg_rdata(reg_rdata)
    );

    status_tx status (
        .clk(clk),
        .reset(reset),
        .state(link_state),
        .epoch(epoch),
        .credits(credits),
        .status_bit(status_bit)
    );

    run_former former (
        .clk(clk),
        .reset(reset),
        .start(former_start),
        .start_bank(former_start_bank),
        .abort(former_abort),
        .in_valid(former_valid),
        .in_ready(former_ready),
        .in_data(former_data),
        .in_last(former_last),
        .in_empty(former_empty),
        .wr_en(wr_en),
        .wr_bank(wr_bank),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .run_done(run_done),
        .run_index(run_index),
        .part_done(part_done),
        .part_records(part_records),
        .part_runs(part_runs)
    );

    // Port A writes the filling bank and reads the merging one. The bank
    // table keeps the two apart, so the enables never meet on one bank.
    wire [1:0]   write_en = {2{wr_en}} & {wr_bank, ~wr_bank};
    wire [1:0]   rb_a_en  = tree_a_en | write_en;
    wire [23:0]  rb_a_addr = {write_en[1] ? wr_addr : tree_a_addr[23:12],
                              write_en[0] ? wr_addr : tree_a_addr[11:0]};

    run_buffer buffer (
        .clk(clk),
        .reset(reset),
        .a_en(rb_a_en),
        .a_we(write_en),
        .a_addr(rb_a_addr),
        .a_wdata({wr_data, wr_data}),
        .a_rdata(rb_a_rdata),
        .a_corrected(rb_a_corrected),
        .a_uncorrectable(rb_a_uncorrectable),
        .b_en(tree_b_en),
        .b_addr(tree_b_addr),
        .b_rdata(rb_b_rdata),
        .b_corrected(rb_b_corrected),
        .b_uncorrectable(rb_b_uncorrectable),
        .inject_single(inject_single),
        .inject_double(inject_double)
    );

    merge_tree tree (
        .clk(clk),
        .reset(reset),
        .start(merge_start),
        .start_bank(merge_bank),
        .start_records(merge_records),
        .start_runs(merge_runs),
        .prime_run(run_done),
        .prime_bank(wr_bank),
        .prime_index(run_index),
        .rb_a_en(tree_a_en),
        .rb_a_addr(tree_a_addr),
        .rb_a_rdata(rb_a_rdata),
        .rb_a_corrected(rb_a_corrected),
        .rb_a_uncorrectable(rb_a_uncorrectable),
        .rb_b_en(tree_b_en),
        .rb_b_addr(tree_b_addr),
        .rb_b_rdata(rb_b_rdata),
        .rb_b_corrected(rb_b_corrected),
        .rb_b_uncorrectable(rb_b_uncorrectable),
        .out_valid(tree_valid),
        .out_ready(tree_ready),
        .out_end(tree_end),
        .out_data(tree_data),
        .busy(merge_busy),
        .ecc_error(merge_ecc_error),
        /* verilator lint_off PINCONNECTEMPTY */
        // corrected reads are counted from the run buffer flags instead
        .ecc_corrected()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    fold duplicate_drop (
        .clk(clk),
        .reset(reset),
        .in_valid(tree_valid),
        .in_ready(tree_ready),
        .in_end(tree_end),
        .in_data(tree_data),
        .drop(merge_drop),
        .drop_status(merge_drop_status),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_end(res_end),
        .res_key(res_key),
        .res_count(res_count),
        .res_sum(res_sum),
        .res_min(res_min),
        .res_max(res_max),
        .end_records(end_records),
        .end_results(end_results),
        .end_status(end_status)
    );

    result_framer framer (
        .clk(clk),
        .reset(reset),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_end(res_end),
        .res_key(res_key),
        .res_count(res_count),
        .res_sum(res_sum),
        .res_min(res_min),
        .res_max(res_max),
        .end_records(end_records),
        .end_results(end_results),
        .end_status(end_status),
        .part_seq(merge_seq),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_desc(event_desc),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc(desc),
        .data_valid(data_valid),
        .data_ready(data_ready),
        .data(data),
        .datagram_done(datagram_done),
        .unsent_datagrams(unsent_datagrams)
    );

endmodule

`default_nettype wire
