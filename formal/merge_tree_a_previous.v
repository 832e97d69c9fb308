// merge_tree and merge_engine as they were with head and next ports on the ordered levels, the engine's modules renamed, kept as the reference for formal/merge_tree_a_equiv.sh and formal/merge_engine_a_equiv.sh
`default_nettype none

// Merges the sorted runs of one run-buffer bank through a 64-leaf tree of
// queues with one compare engine per level. Leaf queues are primed from the
// bank's port B while it fills. At start we fill the 62 inner queues level by
// level, and then the root takes one record a clock while every move refills
// the queue it emptied, at the leaves by a run-buffer read.
module merge_tree (
    input  wire         clk,
    input  wire         reset,

    input  wire         start,
    input  wire         start_bank,
    input  wire [12:0]  start_records,
    input  wire [6:0]   start_runs,

    input  wire         prime_run,
    input  wire         prime_bank,
    input  wire [5:0]   prime_index,

    output reg  [1:0]   rb_a_en,
    output reg  [23:0]  rb_a_addr,
    input  wire [127:0] rb_a_rdata,
    input  wire [1:0]   rb_a_corrected,
    input  wire [1:0]   rb_a_uncorrectable,
    output reg  [1:0]   rb_b_en,
    output reg  [23:0]  rb_b_addr,
    input  wire [127:0] rb_b_rdata,
    input  wire [1:0]   rb_b_corrected,
    input  wire [1:0]   rb_b_uncorrectable,

    output wire         out_valid,
    input  wire         out_ready,
    output wire         out_end,
    output wire [63:0]  out_data,

    output wire         busy,
    output reg          ecc_error,
    output reg          ecc_corrected
);

    localparam W = 67;

    localparam IDLE  = 4'd0;
    localparam WAIT  = 4'd1;
    localparam FILL5 = 4'd2;
    localparam FILL4 = 4'd3;
    localparam FILL3 = 4'd4;
    localparam FILL2 = 4'd5;
    localparam FILL1 = 4'd6;
    localparam RUN   = 4'd7;
    localparam LAST  = 4'd8;
    localparam DRAIN = 4'd9;

    reg  [3:0]  state;
    reg  [5:1]  fill;
    reg  [5:0]  count;
    reg         pending;
    reg         merge_bank;
    reg  [12:0] records;
    reg  [6:0]  last_length;
    reg  [5:0]  last_run;
    reg         next_bank;
    reg  [12:0] next_records;
    reg  [5:0]  next_last_run;
    reg         clear;
    reg  [12:0] issued;
    reg  [12:0] delivered;
    reg  [10:0] prime_left [0:1];

    wire        quiet;
    wire        root_request;
    wire        prime_settled;

    // a start into an idle tree goes straight on, one that finds it draining waits
    wire        start_taken = start && !busy;
    wire        load_bank = pending ? next_bank : start_bank;
    wire [12:0] load_records = pending ? next_records : start_records;
    wire [5:0]  load_last_run = pending ? next_last_run : start_runs[5:0] - 6'd1;
    wire        out_fire = out_valid && out_ready;

    // control
    always @(posedge clk) begin
        clear <= 1'b0;
        if (reset) begin
            state <= IDLE;
            fill <= 5'b00000;
            pending <= 1'b0;
            merge_bank <= 1'b0;
            records <= 13'd0;
            last_length <= 7'd0;
            last_run <= 6'd0;
            next_bank <= 1'b0;
            next_records <= 13'd0;
            next_last_run <= 6'd0;
            count <= 6'd0;
        end else begin
            // a new start may come while the last merge still drains
            if (start_taken) begin
                pending <= 1'b1;
                next_bank <= start_bank;
                next_records <= start_records;
                next_last_run <= start_runs[5:0] - 6'd1;
            end

            case (state)
                IDLE, DRAIN: begin
                    if (quiet)
                        state <= IDLE;
                    if (quiet && (pending || start_taken)) begin
                        pending <= 1'b0;
                        clear <= 1'b1;
                        count <= 6'd0;
                        merge_bank <= load_bank;
                        records <= load_records;
                        last_run <= load_last_run;
                        last_length <= (load_records[5:0] == 6'd0) ? 7'd64 : {1'b0, load_records[5:0]};
                        state <= (load_records == 13'd0) ? LAST : WAIT;
                    end
                end
                WAIT:
                    if (prime_settled) begin
                        state <= FILL5;
                        fill <= 5'b10000;
                    end
                // Level 5 moves two entries per request while it fills, which
                // halves the longest fill. Each pass visits every node once, so
                // no node comes twice in a row, which a double move could not bypass.
                FILL5: begin
                    count <= count + 6'd1;
                    if (count == 6'd63) begin
                        count <= 6'd0;
                        state <= FILL4;
                        fill <= 5'b01000;
                    end
                end
                FILL4: begin
                    count <= count + 6'd1;
                    if (count == 6'd63) begin
                        count <= 6'd0;
                        state <= FILL3;
                        fill <= 5'b00100;
                    end
                end
                FILL3: begin
                    count <= count + 6'd1;
                    if (count == 6'd31) begin
                        count <= 6'd0;
                        state <= FILL2;
                        fill <= 5'b00010;
                    end
                end
                FILL2: begin
                    count <= count + 6'd1;
                    if (count == 6'd15) begin
                        count <= 6'd0;
                        state <= FILL1;
                        fill <= 5'b00001;
                    end
                end
                FILL1: begin
                    count <= count + 6'd1;
                    if (count == 6'd7) begin
                        count <= 6'd0;
                        state <= RUN;
                        fill <= 5'b00000;
                    end
                end
                RUN:
                    if (out_fire && delivered + 13'd1 == records)
                        state <= LAST;
                LAST:
                    if (out_ready)
                        state <= DRAIN;
                default:
                    state <= IDLE;
            endcase
        end
    end

    assign busy = pending || (state != IDLE && state != DRAIN);

    // engines
    /* verilator lint_off PINCONNECTEMPTY */
    // outputs left open are ones that a level has no use for
    wire [4*8-1:0] e5_addr_next;
    wire [4*8-1:0] e5_addr_unused;
    wire [4*W-1:0] e5_data;
    wire           e5_wr_valid;
    wire           e5_wr_dual;
    wire [4:0]     e5_wr_node;
    wire [1:0]     e5_wr_slot;
    wire [W-1:0]   e5_wr_data0;
    wire [W-1:0]   e5_wr_data1;
    wire [1:0]     e5_refill_valid;
    wire [11:0]    e5_refill_addr0;
    wire [11:0]    e5_refill_addr1;
    wire [1:0]     e5_active;

    wire [4*5-1:0] e4_addr;
    wire [4*W-1:0] e4_data;
    wire           e4_wr_valid;
    wire           e4_wr_dual;
    wire [3:0]     e4_wr_node;
    wire [1:0]     e4_wr_slot;
    wire [W-1:0]   e4_wr_data0;
    wire [W-1:0]   e4_wr_data1;
    wire           e4_pop_valid;
    wire [3:0]     e4_next_node;
    wire           e4_pop_right;
    wire [1:0]     e4_active;

    wire [4*4-1:0] e3_addr;
    wire [4*W-1:0] e3_data;
    wire           e3_wr_valid;
    wire           e3_wr_dual;
    wire [2:0]     e3_wr_node;
    wire [1:0]     e3_wr_slot;
    wire [W-1:0]   e3_wr_data0;
    wire [W-1:0]   e3_wr_data1;
    wire           e3_pop_valid;
    wire [2:0]     e3_next_node;
    wire           e3_pop_right;
    wire [1:0]     e3_active;

    wire [4*4-1:0] e2_addr;
    wire [4*W-1:0] e2_data;
    wire           e2_wr_valid;
    wire           e2_wr_dual;
    wire [1:0]     e2_wr_node;
    wire [1:0]     e2_wr_slot;
    wire [W-1:0]   e2_wr_data0;
    wire [W-1:0]   e2_wr_data1;
    wire           e2_pop_valid;
    wire [1:0]     e2_next_node;
    wire           e2_pop_right;
    wire [1:0]     e2_active;

    wire [4*3-1:0] e1_addr;
    wire [4*W-1:0] e1_data;
    wire           e1_wr_valid;
    wire           e1_wr_dual;
    wire [0:0]     e1_wr_node;
    wire [1:0]     e1_wr_slot;
    wire [W-1:0]   e1_wr_data0;
    wire [W-1:0]   e1_wr_data1;
    wire           e1_pop_valid;
    wire [0:0]     e1_next_node;
    wire           e1_pop_right;
    wire [1:0]     e1_active;

    wire [4*2-1:0] e0_addr;
    wire [4*W-1:0] e0_data;
    wire           e0_wr_valid;
    wire [W-1:0]   e0_wr_data0;
    wire           e0_pop_valid;
    wire           e0_pop_right;
    wire [1:0]     e0_active;

    // Each level keeps its own copy of the parent's node, loaded a clock
    // ahead from the parent's read stage, so that its table lookup starts at a
    // nearby register. Fill requests run a clock behind the fill state to match.
    reg  [5:1] fill_q;
    reg        prime_pick;
    reg  [3:0] base5;
    reg  [2:0] base4;
    reg  [1:0] base3;
    reg  [0:0] base2;

    // the engines also take the next base, for their lookahead
    wire [3:0] base5_next = fill[5] ? count[4:1] : e4_next_node;
    wire [2:0] base4_next = fill[4] ? count[3:1] : e3_next_node;
    wire [1:0] base3_next = fill[3] ? count[2:1] : e2_next_node;
    wire [0:0] base2_next = fill[2] ? count[1:1] : e1_next_node;

    always @(posedge clk) begin
        fill_q <= reset ? 5'b00000 : fill;
        prime_pick <= count[0];
        base5 <= base5_next;
        base4 <= base4_next;
        base3 <= base3_next;
        base2 <= base2_next;
    end

    merge_engine_a_previous #(.LEVEL(5), .PW(4), .LEAF(1), .DUAL(1), .W(W)) engine5 (
        .clk              (clk),
        .clear            (clear || reset),
        .leaf_last_run    (last_run),
        .leaf_last_length (last_length),
        .req_valid        (fill_q[5] || e4_pop_valid),
        .req_node0        ({base5, 1'b0}),
        .req_node1        ({base5, 1'b1}),
        .req_pick         (fill_q[5] ? prime_pick : e4_pop_right),
        .req_dual         (fill_q[5]),
        .next_group       (base5_next),
        .rd_addr_next     (e5_addr_next),
        .rd_addr          (e5_addr_unused),
        .rd_data          (e5_data),
        .wr_valid         (e5_wr_valid),
        .wr_dual          (e5_wr_dual),
        .wr_node          (e5_wr_node),
        .wr_slot          (e5_wr_slot),
        .wr_data0         (e5_wr_data0),
        .wr_data1         (e5_wr_data1),
        .pop_valid        (),
        .next_node        (),
        .pop_right        (),
        .refill_valid     (e5_refill_valid),
        .refill_addr0     (e5_refill_addr0),
        .refill_addr1     (e5_refill_addr1),
        .active           (e5_active)
    );

    merge_queue_ram #(.QB(4), .NBW(5), .W(W)) queues5 (
        .clk      (clk),
        .wr_valid (e5_wr_valid),
        .wr_dual  (e5_wr_dual),
        .wr_node  (e5_wr_node),
        .wr_slot  (e5_wr_slot),
        .wr_data0 (e5_wr_data0),
        .wr_data1 (e5_wr_data1),
        .rd_addr  (e4_addr),
        .rd_data  (e4_data)
    );

    merge_engine_a_previous #(.LEVEL(4), .W(W)) engine4 (
        .clk              (clk),
        .clear            (clear || reset),
        .leaf_last_run    (6'd0),
        .leaf_last_length (7'd0),
        .req_valid        (fill_q[4] || e3_pop_valid),
        .req_node0        ({base4, 1'b0}),
        .req_node1        ({base4, 1'b1}),
        .req_pick         (fill_q[4] ? prime_pick : e3_pop_right),
        .req_dual         (1'b0),
        .next_group       (base4_next),
        .rd_addr_next     (),
        .rd_addr          (e4_addr),
        .rd_data          (e4_data),
        .wr_valid         (e4_wr_valid),
        .wr_dual          (e4_wr_dual),
        .wr_node          (e4_wr_node),
        .wr_slot          (e4_wr_slot),
        .wr_data0         (e4_wr_data0),
        .wr_data1         (e4_wr_data1),
        .pop_valid        (e4_pop_valid),
        .next_node        (e4_next_node),
        .pop_right        (e4_pop_right),
        .refill_valid     (),
        .refill_addr0     (),
        .refill_addr1     (),
        .active           (e4_active)
    );

    merge_queue_ram #(.QB(3), .NBW(4), .W(W)) queues4 (
        .clk      (clk),
        .wr_valid (e4_wr_valid),
        .wr_dual  (e4_wr_dual),
        .wr_node  (e4_wr_node),
        .wr_slot  (e4_wr_slot),
        .wr_data0 (e4_wr_data0),
        .wr_data1 (e4_wr_data1),
        .rd_addr  (e3_addr),
        .rd_data  (e3_data)
    );

    merge_engine_a_previous #(.LEVEL(3), .W(W)) engine3 (
        .clk              (clk),
        .clear            (clear || reset),
        .leaf_last_run    (6'd0),
        .leaf_last_length (7'd0),
        .req_valid        (fill_q[3] || e2_pop_valid),
        .req_node0        ({base3, 1'b0}),
        .req_node1        ({base3, 1'b1}),
        .req_pick         (fill_q[3] ? prime_pick : e2_pop_right),
        .req_dual         (1'b0),
        .next_group       (base3_next),
        .rd_addr_next     (),
        .rd_addr          (e3_addr),
        .rd_data          (e3_data),
        .wr_valid         (e3_wr_valid),
        .wr_dual          (e3_wr_dual),
        .wr_node          (e3_wr_node),
        .wr_slot          (e3_wr_slot),
        .wr_data0         (e3_wr_data0),
        .wr_data1         (e3_wr_data1),
        .pop_valid        (e3_pop_valid),
        .next_node        (e3_next_node),
        .pop_right        (e3_pop_right),
        .refill_valid     (),
        .refill_addr0     (),
        .refill_addr1     (),
        .active           (e3_active)
    );

    merge_queue_ram #(.QB(2), .NBW(3), .ORDERED(1), .W(W)) queues3 (
        .clk      (clk),
        .wr_valid (e3_wr_valid),
        .wr_dual  (e3_wr_dual),
        .wr_node  (e3_wr_node),
        .wr_slot  (e3_wr_slot),
        .wr_data0 (e3_wr_data0),
        .wr_data1 (e3_wr_data1),
        .rd_addr  (e2_addr),
        .rd_data  (e2_data)
    );

    merge_engine_a_previous #(.LEVEL(2), .ORDERED(1), .W(W)) engine2 (
        .clk              (clk),
        .clear            (clear || reset),
        .leaf_last_run    (6'd0),
        .leaf_last_length (7'd0),
        .req_valid        (fill_q[2] || e1_pop_valid),
        .req_node0        ({base2, 1'b0}),
        .req_node1        ({base2, 1'b1}),
        .req_pick         (fill_q[2] ? prime_pick : e1_pop_right),
        .req_dual         (1'b0),
        .next_group       (base2_next),
        .rd_addr_next     (),
        .rd_addr          (e2_addr),
        .rd_data          (e2_data),
        .wr_valid         (e2_wr_valid),
        .wr_dual          (e2_wr_dual),
        .wr_node          (e2_wr_node),
        .wr_slot          (e2_wr_slot),
        .wr_data0         (e2_wr_data0),
        .wr_data1         (e2_wr_data1),
        .pop_valid        (e2_pop_valid),
        .next_node        (e2_next_node),
        .pop_right        (e2_pop_right),
        .refill_valid     (),
        .refill_addr0     (),
        .refill_addr1     (),
        .active           (e2_active)
    );

    merge_queue_ram #(.QB(1), .NBW(2), .ORDERED(1), .W(W)) queues2 (
        .clk      (clk),
        .wr_valid (e2_wr_valid),
        .wr_dual  (e2_wr_dual),
        .wr_node  (e2_wr_node),
        .wr_slot  (e2_wr_slot),
        .wr_data0 (e2_wr_data0),
        .wr_data1 (e2_wr_data1),
        .rd_addr  (e1_addr),
        .rd_data  (e1_data)
    );

    merge_engine_a_previous #(.LEVEL(1), .ORDERED(1), .W(W)) engine1 (
        .clk              (clk),
        .clear            (clear || reset),
        .leaf_last_run    (6'd0),
        .leaf_last_length (7'd0),
        .req_valid        (fill_q[1] || e0_pop_valid),
        .req_node0        (1'b0),
        .req_node1        (1'b1),
        .req_pick         (fill_q[1] ? prime_pick : e0_pop_right),
        .req_dual         (1'b0),
        .next_group       (1'b0),
        .rd_addr_next     (),
        .rd_addr          (e1_addr),
        .rd_data          (e1_data),
        .wr_valid         (e1_wr_valid),
        .wr_dual          (e1_wr_dual),
        .wr_node          (e1_wr_node),
        .wr_slot          (e1_wr_slot),
        .wr_data0         (e1_wr_data0),
        .wr_data1         (e1_wr_data1),
        .pop_valid        (e1_pop_valid),
        .next_node        (e1_next_node),
        .pop_right        (e1_pop_right),
        .refill_valid     (),
        .refill_addr0     (),
        .refill_addr1     (),
        .active           (e1_active)
    );

    merge_queue_ram #(.QB(1), .NBW(1), .W(W)) queues1 (
        .clk      (clk),
        .wr_valid (e1_wr_valid),
        .wr_dual  (e1_wr_dual),
        .wr_node  (e1_wr_node),
        .wr_slot  (e1_wr_slot),
        .wr_data0 (e1_wr_data0),
        .wr_data1 (e1_wr_data1),
        .rd_addr  (e0_addr),
        .rd_data  (e0_data)
    );

    merge_engine_a_previous #(.LEVEL(0), .W(W)) engine0 (
        .clk              (clk),
        .clear            (clear || reset),
        .leaf_last_run    (6'd0),
        .leaf_last_length (7'd0),
        .req_valid        (root_request),
        .req_node0        (1'b0),
        .req_node1        (1'b1),
        .req_pick         (1'b0),
        .req_dual         (1'b0),
        .next_group       (1'b0),
        .rd_addr_next     (),
        .rd_addr          (e0_addr),
        .rd_data          (e0_data),
        .wr_valid         (e0_wr_valid),
        .wr_dual          (),
        .wr_node          (),
        .wr_slot          (),
        .wr_data0         (e0_wr_data0),
        .wr_data1         (),
        .pop_valid        (e0_pop_valid),
        .next_node        (),
        .pop_right        (e0_pop_right),
        .refill_valid     (),
        .refill_addr0     (),
        .refill_addr1     (),
        .active           (e0_active)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // output queue behind the root
    reg  [63:0] out_queue [0:7];
    reg  [2:0]  out_write;
    reg  [2:0]  out_read;
    reg  [3:0]  out_count;

    wire        queue_pop = out_fire && state == RUN;
    wire [3:0]  root_flight = {3'd0, e0_active[0]} + {3'd0, e0_active[1]};

    assign root_request = state == RUN && issued != records && out_count + root_flight < 4'd8;

    // configured to zero, as the device starts
    integer slot;
    initial
        for (slot = 0; slot < 8; slot = slot + 1)
            out_queue[slot] = 64'd0;

    always @(posedge clk) begin
        if (e0_wr_valid)
            out_queue[out_write] <= {e0_wr_data0[63:32], ~e0_wr_data0[31], e0_wr_data0[30:0]};
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            out_write <= 3'd0;
            out_read <= 3'd0;
            out_count <= 4'd0;
            issued <= 13'd0;
            delivered <= 13'd0;
        end else begin
            if (e0_wr_valid)
                out_write <= out_write + 3'd1;
            if (queue_pop) begin
                out_read <= out_read + 3'd1;
                delivered <= delivered + 13'd1;
            end
            out_count <= out_count + {3'd0, e0_wr_valid} - {3'd0, queue_pop};
            if (root_request)
                issued <= issued + 13'd1;
        end
    end

    assign out_valid = (state == RUN && out_count != 4'd0) || state == LAST;
    assign out_end = state == LAST;
    // the end beat carries whatever the queue shows, the fold ignores it
    assign out_data = out_queue[out_read];

    always @(posedge clk) begin
        if (reset || clear) begin
            ecc_error <= 1'b0;
            ecc_corrected <= 1'b0;
        end else begin
            ecc_corrected <= e0_wr_valid && e0_wr_data0[66];
            if (e0_wr_valid && e0_wr_data0[65])
                ecc_error <= 1'b1;
        end
    end

    // priming jobs, one per completed run
    reg  [6:0]  job_queue [0:3];
    reg  [1:0]  job_write;
    reg  [1:0]  job_read;
    reg  [2:0]  job_count;
    reg         job_active;
    reg         job_bank;
    reg  [5:0]  job_run;
    reg  [3:0]  job_step;

    // skid buffer room, less the priming words still in flight
    reg  [3:0]  skid_count;
    reg  [3:0]  prime_room;

    // Once the merge of its bank waits, the job of the final run stops at the
    // run's length. A short final run right behind a full one would otherwise
    // hold the start for 16 reads that nothing uses.
    wire        job_cut = job_active && state == WAIT && job_bank == merge_bank && job_run == last_run
                          && {3'd0, job_step} >= last_length;
    wire [10:0] job_rest = 11'd16 - {7'd0, job_step};
    // Priming holds off while levels 5 and 4 fill. The double moves of the
    // level 5 fill refill through port B of the merging bank, the last of
    // them early in the level 4 fill, and port B must read one bank a clock.
    wire        prime_issue = job_active && !job_cut && prime_room != 4'd0 && state != FILL5 && state != FILL4;

    // While a merge waits for its own bank to finish priming, port A of that
    // bank is idle, so we read two steps a clock. Port A takes the even slot
    // and goes straight to the leaf set, since no refill can be under way
    // before the merge. Port B takes the odd slot through the skid buffer.
    // The odd words never share a leaf group with the even ones, so the
    // buffer drains beside port A. With the parities the other way round, an
    // odd word read before the start would block the buffer's head until
    // every pair had landed.
    wire        prime_pair = prime_issue && state == WAIT && job_bank == merge_bank && !job_step[0];
    wire        job_take = !job_active && job_count != 3'd0;
    wire [3:0]  prime_slot = {job_step[3:1], job_step[0] | prime_pair};
    wire        prime_write;
    wire        prime_write_bank;
    wire [11:0] paired;

    always @(posedge clk) begin
        if (prime_run)
            job_queue[job_write] <= {prime_bank, prime_index};
    end

    always @(posedge clk) begin
        if (reset) begin
            job_write <= 2'd0;
            job_read <= 2'd0;
            job_count <= 3'd0;
            job_active <= 1'b0;
            job_bank <= 1'b0;
            job_run <= 6'd0;
            job_step <= 4'd0;
            prime_left[0] <= 11'd0;
            prime_left[1] <= 11'd0;
        end else begin
            if (prime_run)
                job_write <= job_write + 2'd1;
            job_count <= job_count + {2'd0, prime_run} - {2'd0, job_take};
            if (job_take) begin
                job_read <= job_read + 2'd1;
                job_active <= 1'b1;
                {job_bank, job_run} <= job_queue[job_read];
                job_step <= 4'd0;
            end else if (job_cut) begin
                job_active <= 1'b0;
            end else if (prime_issue) begin
                job_step <= job_step + (prime_pair ? 4'd2 : 4'd1);
                if (job_step == 4'd15 || (prime_pair && job_step == 4'd14))
                    job_active <= 1'b0;
            end
            prime_left[0] <= prime_left[0] + ((prime_run && !prime_bank) ? 11'd16 : 11'd0)
                             - ((prime_write && !prime_write_bank) ? 11'd1 : 11'd0)
                             - ((paired[11] && !paired[10]) ? 11'd1 : 11'd0)
                             - ((job_cut && !job_bank) ? job_rest : 11'd0);
            prime_left[1] <= prime_left[1] + ((prime_run && prime_bank) ? 11'd16 : 11'd0)
                             - ((prime_write && prime_write_bank) ? 11'd1 : 11'd0)
                             - ((paired[11] && paired[10]) ? 11'd1 : 11'd0)
                             - ((job_cut && job_bank) ? job_rest : 11'd0);
        end
    end

    // The merge may leave WAIT in the clock that writes its bank's last
    // priming words, since the first leaf read comes two clocks later.
    wire [1:0]  own_writes = {1'b0, prime_write && prime_write_bank == merge_bank}
                           + {1'b0, paired[11] && paired[10] == merge_bank};
    assign prime_settled = prime_left[merge_bank] == {9'd0, own_writes}
                           && !(job_cut && job_bank == merge_bank) && !(prime_run && prime_bank == merge_bank);

    // run-buffer requests
    always @(posedge clk) begin
        if (reset) begin
            rb_a_en <= 2'b00;
            rb_b_en <= 2'b00;
        end else begin
            rb_a_en <= (e5_refill_valid[0] || prime_pair) ? (merge_bank ? 2'b10 : 2'b01) : 2'b00;
            rb_b_en[0] <= (e5_refill_valid[1] && !merge_bank) || (prime_issue && !job_bank);
            rb_b_en[1] <= (e5_refill_valid[1] && merge_bank) || (prime_issue && job_bank);
        end
        rb_a_addr <= e5_refill_valid[0] ? {e5_refill_addr0, e5_refill_addr0}
                                        : {2{job_run, 2'b00, job_step}};
        rb_b_addr[11:0] <= (e5_refill_valid[1] && !merge_bank) ? e5_refill_addr1 : {job_run, 2'b00, prime_slot};
        rb_b_addr[23:12] <= (e5_refill_valid[1] && merge_bank) ? e5_refill_addr1 : {job_run, 2'b00, prime_slot};
    end

    // responses, RB_LATENCY clocks behind the request registers
    localparam RB_LATENCY = 3;
    localparam PIPE = 12 * (RB_LATENCY + 1);

    reg  [PIPE-1:0] refill_a_pipe;
    reg  [PIPE-1:0] refill_b_pipe;
    reg  [PIPE-1:0] prime_pipe;
    reg  [PIPE-1:0] pair_pipe;

    always @(posedge clk) begin
        if (reset) begin
            refill_a_pipe <= {PIPE{1'b0}};
            refill_b_pipe <= {PIPE{1'b0}};
            prime_pipe <= {PIPE{1'b0}};
            pair_pipe <= {PIPE{1'b0}};
        end else begin
            refill_a_pipe <= {refill_a_pipe[PIPE-13:0], e5_refill_valid[0], merge_bank,
                              e5_refill_addr0[11:6], e5_refill_addr0[3:0]};
            refill_b_pipe <= {refill_b_pipe[PIPE-13:0], e5_refill_valid[1], merge_bank,
                              e5_refill_addr1[11:6], e5_refill_addr1[3:0]};
            prime_pipe <= {prime_pipe[PIPE-13:0], prime_issue, job_bank, job_run, prime_slot};
            pair_pipe <= {pair_pipe[PIPE-13:0], prime_pair, job_bank, job_run, job_step};
        end
    end

    reg     refill_flight;
    integer stage;

    always @* begin
        refill_flight = 1'b0;
        for (stage = 0; stage <= RB_LATENCY; stage = stage + 1)
            refill_flight = refill_flight || refill_a_pipe[12 * stage + 11] || refill_b_pipe[12 * stage + 11];
    end

    wire [11:0] refill_a = refill_a_pipe[PIPE-1 -: 12];
    wire [11:0] refill_b = refill_b_pipe[PIPE-1 -: 12];
    wire [11:0] primed = prime_pipe[PIPE-1 -: 12];
    assign paired = pair_pipe[PIPE-1 -: 12];

    // The run buffer shows zeros for a bank that was not read, and each
    // port reads one bank a clock, so the banks are ORed instead of
    // multiplexed. That lets the OR share a LUT with the lane select below.
    wire [63:0] a_data = rb_a_rdata[127:64] | rb_a_rdata[63:0];
    wire        a_cor = |rb_a_corrected;
    wire        a_bad = |rb_a_uncorrectable;
    wire [63:0] b_data = rb_b_rdata[127:64] | rb_b_rdata[63:0];
    wire        b_cor = |rb_b_corrected;
    wire        b_bad = |rb_b_uncorrectable;

    // priming words wait here when a refill holds their leaf group
    reg  [76:0] skid [0:7];
    reg  [2:0]  skid_write;
    reg  [2:0]  skid_read;
    wire [2:0]  skid_after = reset ? 3'd0 : skid_read + 3'd1;
    // the head's bank and group come from the flops below, the slot behind
    // it gives only those
    /* verilator lint_off UNUSEDSIGNAL */
    wire [76:0] skid_head = skid[skid_read];
    wire [76:0] skid_behind = skid[skid_after];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (primed[11])
            skid[skid_write] <= {primed[10:0], b_cor, b_bad, b_data};
    end

    // The head's bank and leaf group are kept in flops as well, so the take
    // below does not wait for a RAM read. The flops follow the entry under
    // the read pointer on every clock, empty or not and through reset, and a
    // word written there in the same clock is taken from the write side.
    reg         head_bank;
    reg  [1:0]  head_group;

    // Leaf set writes go out on two lanes. Port A brings refills and paired
    // priming reads, both of the merging bank, and port B brings the second
    // refill of a double move. Priming words from the skid buffer take the
    // second lane when it is free and their group is not being written.
    wire        first_valid = refill_a[11] || paired[11];
    wire [10:0] first_meta = refill_a[11] ? refill_a[10:0] : paired[10:0];
    wire [1:0]  first_group = {first_meta[4], first_meta[0]};
    wire [8:0]  first_addr = {first_meta[10:5], first_meta[3:1]};
    wire [65:0] first_word = {a_cor, a_bad, a_data};

    wire        skid_valid = skid_count != 4'd0;
    wire [1:0]  skid_group = head_group;
    wire        second_valid = refill_b[11] || (skid_valid && !(first_valid && first_group == skid_group));
    wire [1:0]  second_group = refill_b[11] ? {refill_b[4], refill_b[0]} : skid_group;
    wire [8:0]  second_addr = refill_b[11] ? {refill_b[10:5], refill_b[3:1]}
                                           : {head_bank, skid_head[75:71], skid_head[69:67]};
    wire [65:0] second_word = refill_b[11] ? {b_cor, b_bad, b_data} : skid_head[65:0];
    wire        skid_taken = skid_valid && !refill_b[11] && !(first_valid && first_group == skid_group);

    reg  [3:0]   leaf_wr_en;
    reg  [35:0]  leaf_wr_addr;
    reg  [287:0] leaf_wr_data;
    reg  [65:0]  lane_word;
    integer      g;

    always @* begin
        for (g = 0; g < 4; g = g + 1) begin
            leaf_wr_en[g] = (first_valid && first_group == g[1:0]) || (second_valid && second_group == g[1:0]);
            leaf_wr_addr[g * 9 +: 9] = (first_valid && first_group == g[1:0]) ? first_addr : second_addr;
            lane_word = (first_valid && first_group == g[1:0]) ? first_word : second_word;
            leaf_wr_data[g * 72 +: 72] = {5'd0, lane_word[65:64], 1'b0,
                                         lane_word[63:32], ~lane_word[31], lane_word[30:0]};
        end
    end

    assign prime_write = skid_taken;
    assign prime_write_bank = head_bank;

    // head flops
    wire        head_moves = reset || skid_taken;
    wire        head_written = primed[11] && skid_write == (head_moves ? skid_after : skid_read);

    always @(posedge clk) begin
        if (head_written)
            {head_bank, head_group} <= {primed[10], primed[4], primed[0]};
        else if (head_moves)
            {head_bank, head_group} <= {skid_behind[76], skid_behind[70], skid_behind[66]};
    end

    always @(posedge clk) begin
        if (reset) begin
            skid_write <= 3'd0;
            skid_read <= 3'd0;
            skid_count <= 4'd0;
            prime_room <= 4'd8;
        end else begin
            if (primed[11])
                skid_write <= skid_write + 3'd1;
            if (skid_taken)
                skid_read <= skid_read + 3'd1;
            skid_count <= skid_count + {3'd0, primed[11]} - {3'd0, skid_taken};
            prime_room <= prime_room - {3'd0, prime_issue} + {3'd0, skid_taken};
        end
    end

    wire [287:0] leaf_rd_data;
    wire [35:0]  leaf_rd_addr = {merge_bank, e5_addr_next[31:24], merge_bank, e5_addr_next[23:16],
                                 merge_bank, e5_addr_next[15:8], merge_bank, e5_addr_next[7:0]};

    merge_leaf_ram leaves (
        .clk     (clk),
        .wr_en   (leaf_wr_en),
        .wr_addr (leaf_wr_addr),
        .wr_data (leaf_wr_data),
        .rd_addr (leaf_rd_addr),
        .rd_data (leaf_rd_data)
    );

    wire unused_bits = ^{leaf_rd_data[287:283], leaf_rd_data[215:211], leaf_rd_data[143:139],
                         leaf_rd_data[71:67], e0_wr_data0[64], start_runs[6]};

    assign e5_data = {leaf_rd_data[216 +: W], leaf_rd_data[144 +: W], leaf_rd_data[72 +: W], leaf_rd_data[0 +: W]};

    assign quiet = e0_active == 2'b00 && e1_active == 2'b00 && e2_active == 2'b00
                && e3_active == 2'b00 && e4_active == 2'b00 && e5_active == 2'b00
                && !refill_flight
                && rb_a_en == 2'b00;

endmodule

`default_nettype wire

`default_nettype none

// One compare engine serves every node of a tree level. For the requested
// node we read the head and the entry behind it from both child queues and
// compare every pairing that the next move can need, and the last stage only
// picks one of those results by what the engine did on the previous clock.
// That keeps the compare out of the one loop, so a node can win on
// consecutive clocks.
module merge_engine_a_previous #(
    parameter LEVEL = 0,
    parameter PW    = 2,
    parameter LEAF  = 0,
    parameter DUAL  = 0,
    parameter ORDERED = 0,
    parameter W     = 67,
    parameter NB    = (LEVEL > 0) ? LEVEL : 1,
    parameter AW    = NB + PW - 1 + ORDERED,
    parameter GB    = (LEVEL >= 2) ? LEVEL - 1 : 1
) (
    input  wire            clk,
    input  wire            clear,
    input  wire [5:0]      leaf_last_run,
    input  wire [6:0]      leaf_last_length,

    // the two candidates are always the children of one parent, node0 even
    input  wire            req_valid,
    input  wire [NB-1:0]   req_node0,
    input  wire [NB-1:0]   req_node1,
    input  wire            req_pick,
    input  wire            req_dual,
    input  wire [GB-1:0]   next_group,

    output wire [4*AW-1:0] rd_addr_next,
    output reg  [4*AW-1:0] rd_addr,
    input  wire [4*W-1:0]  rd_data,

    output wire            wr_valid,
    output wire            wr_dual,
    output wire [NB-1:0]   wr_node,
    output wire [1:0]      wr_slot,
    output wire [W-1:0]    wr_data0,
    output wire [W-1:0]    wr_data1,

    output wire            pop_valid,
    output wire [NB-1:0]   next_node,
    output wire            pop_right,

    output wire [1:0]      refill_valid,
    output wire [11:0]     refill_addr0,
    output wire [11:0]     refill_addr1,

    output wire [1:0]      active
);

    // width of a count of records taken, which at the leaves counts a whole run
    localparam HW = LEAF ? 8 : PW;

    localparam [PW-2:0] ONE_R = 1;
    localparam [PW-1:0] ONE_S = 1;
    localparam TW = (HW > 7) ? 7 : HW;
    localparam [HW-1:0] ONE_H = 1;
    localparam [HW-1:0] TWO_H = 2;

    // child reads: left even, left odd, right even, right odd (head and next of
    // each side on an ordered level)

    reg            r_valid;
    reg  [NB-1:0]  r_node;
    reg            r_dual;
    reg  [1:0]     r_parity;
    reg  [3:0]     r_end;

    reg            c_valid;
    reg  [NB-1:0]  c_node;
    reg            c_dual;
    reg            c_same;
    reg  [1:0]     c_parity;
    reg  [W-1:0]   c_word_0;
    reg  [W-1:0]   c_word_1;
    reg  [W-1:0]   c_word_2;
    reg  [W-1:0]   c_word_3;

    reg  [6:0]     final_left;

    wire take_left;

    // address stage
    wire [GB-1:0] group;
    generate
        if (LEVEL >= 2) begin : grouped
            assign group = req_node0[NB-1:1];
        end else begin : single
            assign group = {GB{1'b0}};
        end
    endgenerate

    // Per-node bookkeeping lives in small RAMs, even and odd nodes apart so
    // that one address gives both nodes of a pair. A node reads as fresh
    // until its first write after a clear, since a RAM cannot be cleared at once.
    localparam BW = 2 * HW + 2 * (PW - 1) + 2;
    localparam ND = 2 << GB;
    localparam [BW-1:0] FRESH = {2'b00, ONE_R, ONE_R, {2*HW{1'b0}}};

    localparam BOOK = (LEVEL >= 2) ? 1 << GB : 1;

    reg  [BW-1:0] book_even [0:BOOK-1];
    reg  [BW-1:0] book_odd  [0:BOOK-1];
    reg  [ND-1:0] written;
    reg  [1:0]    written_ahead;

    wire [BW-1:0] group_even = written_ahead[0] ? book_even[group] : FRESH;
    wire [BW-1:0] group_odd = written_ahead[1] ? book_odd[group] : FRESH;
    wire [4*HW-1:0] group_heads = {group_odd[2*HW-1:0], group_even[2*HW-1:0]};
    wire [4*(PW-1)-1:0] group_incs = {group_odd[2*HW +: 2*(PW-1)], group_even[2*HW +: 2*(PW-1)]};
    wire unused_group_tails = ^{group_odd[BW-1:BW-2], group_even[BW-1:BW-2]};

    // Each candidate is worked out for either outcome of the move now in the
    // last stage, and that move and the parent's pick then choose at the end.
    reg  [16*AW-1:0] cand_addr;
    reg  [7:0]       cand_parity;
    reg  [15:0]      cand_end;

    integer j;
    integer s;
    integer outcome;
    reg  [NB-1:0]   node;
    reg  [TW-1:0]   taken;
    reg             full_run;
    reg             last_run;
    reg  [6:0]      taken_wide;
    reg  [1:0]      stay_ends;
    reg  [1:0]      moved_ends;
    reg             same_node;
    reg  [2*AW+2:0] stay;
    reg  [2*AW+2:0] moved;
    reg  [2*AW+2:0] chosen;

    always @* begin
        cand_addr = {16*AW{1'b0}};
        cand_parity = 8'd0;
        cand_end = 16'd0;
        for (j = 0; j < 2; j = j + 1) begin
            node = (j == 1) ? req_node1 : req_node0;
            same_node = c_valid && (c_node == node);
            for (s = 0; s < 2; s = s + 1) begin
                taken = group_heads[(2 * j + s) * HW +: TW];
                taken_wide = 7'd0;
                taken_wide[TW-1:0] = taken;
                full_run = is_full({node, s[0]}, leaf_last_run);
                last_run = is_last({node, s[0]}, leaf_last_run);
                if (full_run) begin
                    stay_ends = {taken_wide[6] || taken_wide[5:0] == 6'd63, taken_wide[6]};
                    moved_ends = {taken_wide[6] || taken_wide[5:1] == 5'd31, stay_ends[1]};
                end else if (last_run) begin
                    stay_ends = {final_left <= 7'd1, final_left == 7'd0};
                    moved_ends = {final_left <= 7'd2, final_left <= 7'd1};
                end else begin
                    stay_ends = 2'b11;
                    moved_ends = 2'b11;
                end
                stay = child_reads(node, taken[PW-1:0], group_incs[(2 * j + s) * (PW - 1) +: PW - 1], 1'b0, stay_ends);
                moved = child_reads(node, taken[PW-1:0], group_incs[(2 * j + s) * (PW - 1) +: PW - 1], 1'b1, moved_ends);
                // outcome 0: the last stage takes the left child, 1: the right
                for (outcome = 0; outcome < 2; outcome = outcome + 1) begin
                    chosen = (same_node && outcome == s) ? moved : stay;
                    cand_addr[(2 * j + outcome) * 4 * AW + 2 * s * AW +: 2 * AW] = chosen[2*AW-1:0];
                    cand_parity[(2 * j + outcome) * 2 + s] = chosen[2*AW];
                    cand_end[(2 * j + outcome) * 4 + 2 * s +: 2] = chosen[2*AW+2:2*AW+1];
                end
            end
        end
    end

    wire [1:0] choice = {req_pick, !take_left};

    // Reads of one child as {odd end, even end, head parity, odd address, even
    // address}. The row after the head row is kept with each count, so an
    // address is one multiplexer away from the table. An ordered queue has a
    // head port and a next port instead of parity banks, so its head parity
    // is always even and we address whole slots.
    localparam RW = AW - NB;

    function [2*AW+2:0] child_reads;
        input [NB-1:0] node_index;
        input [PW-1:0] taken_count;
        input [PW-2:0] row_next;
        input          step;
        input [1:0]    ends_now;
        // each instance uses one of the two address styles and leaves bits of the other
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [PW-1:0] even_wide;
        reg   [PW-1:0] odd_wide;
        reg   [PW-1:0] head_slot;
        reg   [PW-1:0] next_slot;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   [RW-1:0] even_row;
        reg   [RW-1:0] odd_row;
        reg            head_odd;
        begin
            even_wide = {1'b0, (taken_count[0] || step) ? row_next : taken_count[PW-1:1]};
            odd_wide = {1'b0, (taken_count[0] && step) ? row_next : taken_count[PW-1:1]};
            head_slot = taken_count + {{(PW - 1){1'b0}}, step};
            next_slot = head_slot + ONE_S;
            if (ORDERED != 0) begin
                head_odd = 1'b0;
                even_row = head_slot[RW-1:0];
                odd_row = next_slot[RW-1:0];
            end else begin
                head_odd = taken_count[0] ^ step;
                even_row = even_wide[RW-1:0];
                odd_row = odd_wide[RW-1:0];
            end
            child_reads = {head_odd ? {ends_now[0], ends_now[1]} : ends_now, head_odd,
                           node_index, odd_row, node_index, even_row};
        end
    endfunction

    // The parent's pick comes from the level above and is the later select.
    // Only the leaf engine's addresses go to block RAM with its slow set-up,
    // so only there is the select built from cells, and the inner levels
    // leave it to synthesis, which merges it with the candidates.
    generate
        if (LEAF != 0) begin : cell_address
            merge_mux4_a_previous #(.W(4 * AW)) address_select (
                .data        ({cand_addr[2 * 4 * AW +: 4 * AW], cand_addr[3 * 4 * AW +: 4 * AW],
                               cand_addr[0 +: 4 * AW], cand_addr[4 * AW +: 4 * AW]}),
                .low_select  (take_left),
                .high_select (take_left),
                .top_select  (req_pick),
                .out         (rd_addr_next)
            );
        end else begin : plain_address
            wire [4*AW-1:0] left_pair = take_left ? cand_addr[0 +: 4 * AW] : cand_addr[4 * AW +: 4 * AW];
            wire [4*AW-1:0] right_pair = take_left ? cand_addr[2 * 4 * AW +: 4 * AW] : cand_addr[3 * 4 * AW +: 4 * AW];

            assign rd_addr_next = req_pick ? right_pair : left_pair;
        end
    endgenerate

    always @(posedge clk) begin
        rd_addr <= rd_addr_next;
        r_valid <= req_valid && !clear;
        r_node <= req_pick ? req_node1 : req_node0;
        r_dual <= req_dual;
        r_parity <= cand_parity[choice * 2 +: 2];
        r_end <= (LEAF != 0) ? cand_end[choice * 4 +: 4] : 4'b0000;
    end

    // read stage, all four pairings
    wire [W-1:0] word_0;
    wire [W-1:0] word_1;
    wire [W-1:0] word_2;
    wire [W-1:0] word_3;
    generate
        if (LEAF != 0) begin : leaf_words
            // leaf entries carry no end flag, the taken count gives it
            wire unused_end = ^{rd_data[3 * W + 64], rd_data[2 * W + 64], rd_data[W + 64], rd_data[64]};
            assign word_0 = {rd_data[65 +: W - 65], r_end[0], rd_data[0 +: 64]};
            assign word_1 = {rd_data[W + 65 +: W - 65], r_end[1], rd_data[W +: 64]};
            assign word_2 = {rd_data[2 * W + 65 +: W - 65], r_end[2], rd_data[2 * W +: 64]};
            assign word_3 = {rd_data[3 * W + 65 +: W - 65], r_end[3], rd_data[3 * W +: 64]};
        end else begin : inner_words
            wire unused_end = ^r_end;
            assign word_0 = rd_data[0 +: W];
            assign word_1 = rd_data[W +: W];
            assign word_2 = rd_data[2 * W +: W];
            assign word_3 = rd_data[3 * W +: W];
        end
    endgenerate

    // Left is at or below right when right minus left does not borrow. The
    // carries go straight to their flops, and keeping them stops synthesis
    // from merging the parity multiplexers into the chains. Leaf words come
    // from block RAM with a slow clock to out, so at the leaves each compare
    // is split in halves and the carry select waits for the move stage.
    localparam CW = (LEAF != 0) ? 3 : 1;

    // carries that select not below, {high_left, high_right, low} when split
    localparam [2:0] CLEARED = 3'b100;
    localparam [CW-1:0] NOT_BELOW = CLEARED[CW-1:0];

    wire [4*CW-1:0] carries;

    merge_compare_a_previous #(.SPLIT(LEAF)) compare_0 (.left(word_0[64:0]), .right(word_2[64:0]), .carries(carries[0 +: CW]));
    merge_compare_a_previous #(.SPLIT(LEAF)) compare_1 (.left(word_0[64:0]), .right(word_3[64:0]), .carries(carries[CW +: CW]));
    merge_compare_a_previous #(.SPLIT(LEAF)) compare_2 (.left(word_1[64:0]), .right(word_2[64:0]), .carries(carries[2 * CW +: CW]));

    // an ordered level never needs next against next
    generate
        if (ORDERED != 0) begin : no_next_pair
            assign carries[3 * CW +: CW] = NOT_BELOW;
        end else begin : next_pair
            merge_compare_a_previous #(.SPLIT(LEAF)) compare_3 (.left(word_1[64:0]), .right(word_3[64:0]), .carries(carries[3 * CW +: CW]));
        end
    endgenerate

    // Clearing the loop state keeps an idle engine from cycling unknowns in
    // four-state simulation, since the address it reads follows its own move.
    reg  [4*CW-1:0] c_carries;
    wire            same_next = c_valid && (c_node == r_node);

    always @(posedge clk) begin
        if (clear) begin
            c_same <= 1'b0;
            c_carries <= {4{NOT_BELOW}};
            c_parity <= 2'b00;
        end else begin
            c_same <= same_next;
            c_carries <= carries;
            c_parity <= r_parity;
        end
    end

    always @(posedge clk) begin
        c_valid <= r_valid && !clear;
        c_node <= r_node;
        c_dual <= r_dual;
        c_word_0 <= word_0;
        c_word_1 <= word_1;
        c_word_2 <= word_2;
        c_word_3 <= word_3;
    end

    // carry select of the split compares
    wire [3:0] c_below;
    genvar pair_index;
    generate
        for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin : selects
            wire [CW-1:0] carry = c_carries[pair_index * CW +: CW];

            if (LEAF != 0) begin : split
                assign c_below[pair_index] = carry[0] ? carry[1] : !carry[2];
            end else begin : whole
                assign c_below[pair_index] = carry[0];
            end
        end
    endgenerate

    // Move stage. Each side's parity, flipped when the move just before took
    // from that side of the same node, is registered as a pick, so the move
    // is one multiplexer of the compare results after the flops. The move
    // drives well over a hundred loads, so the picks and that multiplexer
    // are kept in four copies, each with its own share of the loads. The
    // copies load the same values on every clock.
    localparam COPIES = 4;
    localparam FOR_ADDRESS = 0;
    localparam FOR_POP = 1;
    localparam FOR_WRITE = 2;
    localparam FOR_COUNTS = 3;

    wire [COPIES-1:0] move_left;
    wire [COPIES-1:0] pick_left;
    wire [COPIES-1:0] pick_right;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
            (* keep *)
            reg  left_pick;
            (* keep *)
            reg  right_pick;
            wire decided;
            wire take = (copy == FOR_POP) ? !decided : decided;

            // the pop copy comes out inverted for its one load, pop_right
            merge_mux4_a_previous #(.W(1), .INVERT(copy == FOR_POP ? 1 : 0)) decide (
                .data        (c_below),
                .low_select  (right_pick),
                .high_select (right_pick),
                .top_select  (left_pick),
                .out         (decided)
            );

            always @(posedge clk) begin
                if (clear) begin
                    left_pick <= 1'b0;
                    right_pick <= 1'b0;
                end else begin
                    left_pick <= r_parity[0] ^ (same_next && take);
                    right_pick <= r_parity[1] ^ (same_next && !take);
                end
            end

            assign move_left[copy] = take;
            assign pick_left[copy] = left_pick;
            assign pick_right[copy] = right_pick;
        end
    endgenerate

    assign take_left = move_left[FOR_ADDRESS];

    wire         write_left = move_left[FOR_WRITE];
    wire         book_left = move_left[FOR_COUNTS];
    wire         unused_picks = ^{pick_left[FOR_ADDRESS], pick_right[FOR_ADDRESS], pick_left[FOR_POP], pick_right[FOR_POP],
                                  pick_left[FOR_COUNTS], pick_right[FOR_COUNTS]};

    // Every written word is one of the four read words. The parities pick
    // within each side and the move picks the side, so each bit is two LUTs
    // and a PFUMX with the move itself on the fast select.
    wire         left_pick = pick_left[FOR_WRITE];
    wire         right_pick = pick_right[FOR_WRITE];
    wire         dual = (DUAL != 0) && c_dual;
    wire [4*W-1:0] c_words = {c_word_1, c_word_0, c_word_3, c_word_2};

    merge_mux4_a_previous #(.W(W)) first_word (
        .data        (c_words),
        .low_select  (right_pick),
        .high_select (left_pick),
        .top_select  (write_left),
        .out         (wr_data0)
    );

    // A double move only comes on an empty queue while level 5 fills. Its
    // first entry goes to the even bank and the odd bank takes the second.
    // No node comes twice in a row then, so the first move is the head
    // compare and every pick of the second word comes from registers. Only a
    // single move puts the loop's own result on the odd word.
    wire c_00 = c_below[{c_parity[0], c_parity[1]}];
    wire c_10 = c_below[{~c_parity[0], c_parity[1]}];
    wire c_01 = c_below[{c_parity[0], ~c_parity[1]}];
    wire dual_left = c_00;
    wire second_left = c_00 ? c_10 : c_01;

    generate
        if (DUAL != 0) begin : odd_bank
            wire odd_left = dual ? c_parity[0] ^ dual_left : left_pick;
            wire odd_right = dual ? c_parity[1] ^ !dual_left : right_pick;
            wire odd_top = dual ? second_left : write_left;

            merge_mux4_a_previous #(.W(W)) odd_word (
                .data        (c_words),
                .low_select  (odd_right),
                .high_select (odd_left),
                .top_select  (odd_top),
                .out         (wr_data1)
            );
        end else begin : one_bank
            wire unused_dual = ^{dual_left, second_left};

            assign wr_data1 = wr_data0;
        end
    endgenerate

    wire [1:0]   left_moves = {1'b0, book_left} + {1'b0, dual && second_left};
    wire [1:0]   right_moves = {1'b0, !book_left} + {1'b0, dual && !second_left};

    // The counts of the node's two children are looked up with the
    // candidates in the address stage, so each table has one read port. A
    // move on the same node that was two clocks ahead wrote after that read,
    // and the move just ahead writes after the next one, so both are taken
    // from what they wrote instead.
    reg  [BW-1:0] looked_early;
    reg           stale_early;
    reg  [BW-1:0] looked;
    reg  [BW-1:0] wrote;

    wire [BW-1:0]   pair = c_same ? wrote : looked;
    wire [HW-1:0]   left_taken = pair[HW-1:0];
    wire [HW-1:0]   right_taken = pair[HW +: HW];
    wire [PW-2:0]   left_row = pair[2*HW +: PW - 1];
    wire [PW-2:0]   right_row = pair[2*HW+PW-1 +: PW - 1];
    wire [1:0]      slot = pair[BW-1:BW-2];

    // New counts are added up before the move is known, which only picks one.
    wire [HW-1:0] left_sum = step_count(left_taken, left_moves);
    wire [HW-1:0] right_sum = step_count(right_taken, right_moves);
    wire [PW-2:0] left_row_next = step_row(left_row, left_taken[0], left_moves);
    wire [PW-2:0] right_row_next = step_row(right_row, right_taken[0], right_moves);

    function [HW-1:0] step_count;
        input [HW-1:0] taken_count;
        input [1:0]    moves;
        begin
            case (moves)
                2'd1: step_count = taken_count + ONE_H;
                2'd2: step_count = taken_count + TWO_H;
                default: step_count = taken_count;
            endcase
        end
    endfunction

    // the row after the head row moves on once the head leaves an odd slot
    function [PW-2:0] step_row;
        input [PW-2:0] row_next;
        input          odd;
        input [1:0]    moves;
        begin
            step_row = (moves == 2'd2 || (moves == 2'd1 && odd)) ? row_next + ONE_R : row_next;
        end
    endfunction

    wire [HW-1:0] left_new;
    wire [HW-1:0] right_new;

    wire [1:0]    slot_new = slot + {dual, !dual};
    wire [BW-1:0] pair_new = {slot_new, right_row_next, left_row_next, right_new, left_new};

    wire [GB-1:0] c_half;
    generate
        if (LEVEL >= 2) begin : halves
            assign c_half = c_node[NB-1:1];
        end else begin : no_halves
            assign c_half = {GB{1'b0}};
        end
    endgenerate

    always @(posedge clk) begin
        if (c_valid && !c_node[0])
            book_even[c_half] <= pair_new;
        if (c_valid && c_node[0])
            book_odd[c_half] <= pair_new;
    end

    always @(posedge clk) begin
        if (clear)
            written <= {ND{1'b0}};
        else if (c_valid)
            written[{c_half, c_node[0]}] <= 1'b1;
    end

    // The written bits of the next pair are read a clock early from the
    // group the tree loads next, with this clock's own write and clear
    // applied, so they are what the vector will hold then.
    wire write_next = c_valid && c_half == next_group;

    always @(posedge clk) begin
        written_ahead[0] <= !clear && (written[{next_group, 1'b0}] || (write_next && !c_node[0]));
        written_ahead[1] <= !clear && (written[{next_group, 1'b1}] || (write_next && c_node[0]));
    end

    wire [NB-1:0] node_next = req_pick ? req_node1 : req_node0;

    always @(posedge clk) begin
        looked_early <= req_pick ? group_odd : group_even;
        stale_early <= c_valid && c_node == node_next;
        looked <= stale_early ? wrote : looked_early;
        wrote <= pair_new;
    end

    assign wr_valid = c_valid;
    assign wr_dual = dual;
    assign wr_node = c_node;
    assign wr_slot = slot;

    assign pop_valid = c_valid;
    assign next_node = r_node;
    assign pop_right = !move_left[FOR_POP];

    assign active = {c_valid, r_valid};

    generate
        if (LEAF != 0) begin : leaf_state
            // a run stops counting at 64, past its end in any case
            assign left_new = left_taken[6] ? left_taken : left_sum;
            assign right_new = right_taken[6] ? right_taken : right_sum;

            // the first move frees slot k of its run, which takes record k+16
            wire [NB:0] first = {c_node, !book_left};
            wire [NB:0] second = {c_node, !second_left};
            wire        left_full = is_full({c_node, 1'b0}, leaf_last_run);
            wire        right_full = is_full({c_node, 1'b1}, leaf_last_run);
            wire        left_last = is_last({c_node, 1'b0}, leaf_last_run);
            wire        right_last = is_last({c_node, 1'b1}, leaf_last_run);
            wire        unused_top = left_taken[7] ^ right_taken[7];

            // both sides are worked out before the move picks one
            wire        left_fetch = left_full ? left_taken[6:0] < 7'd48 : left_last && final_left > 7'd16;
            wire        right_fetch = right_full ? right_taken[6:0] < 7'd48 : right_last && final_left > 7'd16;
            wire        left_fetch_next = left_full ? left_taken[6:0] < 7'd47 : left_last && final_left > 7'd17;
            wire        right_fetch_next = right_full ? right_taken[6:0] < 7'd47 : right_last && final_left > 7'd17;

            // the final run may be short, so it keeps its own count
            wire [1:0]  last_moves = left_last ? left_moves : right_last ? right_moves : 2'd0;
            wire [6:0]  final_less_one = (final_left > 7'd1) ? final_left - 7'd1 : 7'd0;
            wire [6:0]  final_less_two = (final_left > 7'd2) ? final_left - 7'd2 : 7'd0;
            always @(posedge clk) begin
                if (clear)
                    final_left <= leaf_last_length;
                else if (c_valid && last_moves != 2'd0)
                    final_left <= last_moves[1] ? final_less_two : final_less_one;
            end
            wire [5:0]  left_record = left_taken[5:0] + 6'd16;
            wire [5:0]  right_record = right_taken[5:0] + 6'd16;

            assign refill_valid[0] = c_valid && (book_left ? left_fetch : right_fetch);
            assign refill_valid[1] = c_valid && dual && (second_left ? (dual_left ? left_fetch_next : left_fetch)
                                                                     : (dual_left ? right_fetch : right_fetch_next));
            assign refill_addr0 = {first, book_left ? left_record : right_record};
            assign refill_addr1 = {second, second_left ? (dual_left ? left_record + 6'd1 : left_record)
                                                       : (dual_left ? right_record : right_record + 6'd1)};
        end else begin : inner_state
            wire unused_leaf = ^{leaf_last_run, leaf_last_length};
            always @(posedge clk)
                final_left <= 7'd0;
            assign left_new = left_sum;
            assign right_new = right_sum;
            assign refill_valid = 2'b00;
            assign refill_addr0 = 12'd0;
            assign refill_addr1 = 12'd0;
        end
    endgenerate

    // runs below the final one are full, those above it are empty
    function is_full;
        input [NB:0] child;
        input [5:0]  last;
        begin
            is_full = (LEAF != 0) && {{(6 - NB){1'b0}}, child} < {1'b0, last};
        end
    endfunction

    function is_last;
        input [NB:0] child;
        input [5:0]  last;
        begin
            is_last = (LEAF != 0) && {{(6 - NB){1'b0}}, child} == {1'b0, last};
        end
    endfunction

endmodule

`default_nettype wire

`default_nettype none

// Four-to-one multiplexer with its own select for each half and one for the
// halves. For synthesis we build each bit from two LUT4s and a PFUMX, because
// the -nowidelut mapping spends three LUT4s on it.
// it lives in the engine's file so that the card's file list stays as it is
/* verilator lint_off DECLFILENAME */
module merge_mux4_a_previous #(
    parameter W = 1,
    parameter INVERT = 0
) (
    input  wire [4*W-1:0] data,
    input  wire           low_select,
    input  wire           high_select,
    input  wire           top_select,
    output wire [W-1:0]   out
);

`ifdef SYNTHESIS
    localparam [15:0] TABLE = (INVERT != 0) ? 16'h3535 : 16'hCACA;

    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : bits
            wire low;
            wire high;

            LUT4 #(.INIT(TABLE)) low_lut (.A(data[i]), .B(data[W + i]), .C(low_select), .D(1'b0), .Z(low));
            LUT4 #(.INIT(TABLE)) high_lut (.A(data[2 * W + i]), .B(data[3 * W + i]), .C(high_select), .D(1'b0), .Z(high));
            PFUMX halves (.ALUT(high), .BLUT(low), .C0(top_select), .Z(out[i]));
        end
    endgenerate
`else
    wire [W-1:0] low = low_select ? data[W +: W] : data[0 +: W];
    wire [W-1:0] high = high_select ? data[3 * W +: W] : data[2 * W +: W];

    assign out = (top_select ? high : low) ^ {W{INVERT != 0}};
`endif

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire

`default_nettype none

// left <= right on the 65-bit compare word, as one carry or three
/* verilator lint_off DECLFILENAME */
module merge_compare_a_previous #(
    parameter SPLIT = 0
) (
    input  wire [64:0]        left,
    input  wire [64:0]        right,
    (* keep *)
    output wire [2*SPLIT:0]   carries
);

    generate
        if (SPLIT != 0) begin : halves
            // The two upper chains run beside the lower one, and the lower
            // carry only picks between them. They are kept apart on purpose,
            // since sharing them would rebuild the long chain.
            wire [32:0] low = {1'b1, right[31:0]} - {1'b0, left[31:0]};
            (* keep *)
            wire [33:0] high_right = {1'b1, right[64:32]} - {1'b0, left[64:32]};
            (* keep *)
            wire [33:0] high_left = {1'b1, left[64:32]} - {1'b0, right[64:32]};
            wire unused_sums = ^{low[31:0], high_right[32:0], high_left[32:0]};

            // Each top bit carries out when its first operand is the larger or
            // equal. Left is below when low[32] ? high_right[33] : !high_left[33],
            // which the engine works out after its register.
            assign carries = {high_left[33], high_right[33], low[32]};
        end else begin : chain
            // the one in the top bit turns the borrow into the carry
            wire [65:0] difference = {1'b1, right} - {1'b0, left};
            wire unused_difference = ^difference[64:0];

            assign carries = difference[65];
        end
    endgenerate

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
