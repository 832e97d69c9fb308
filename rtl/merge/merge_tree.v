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
    input  wire [63:0]  rb_a_rdata,
    input  wire         rb_a_corrected,
    input  wire         rb_a_uncorrectable,
    output reg  [1:0]   rb_b_en,
    output reg  [23:0]  rb_b_addr,
    input  wire [63:0]  rb_b_rdata,
    input  wire         rb_b_corrected,
    input  wire         rb_b_uncorrectable,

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

    merge_engine #(.LEVEL(5), .PW(4), .LEAF(1), .DUAL(1), .W(W)) engine5 (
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

    merge_engine #(.LEVEL(4), .W(W)) engine4 (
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

    merge_engine #(.LEVEL(3), .W(W)) engine3 (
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

    // Engines 2 and 1 hold their heads and read one word a side, so the
    // queues' next ports are left unread and synthesis drops their copy.
    wire [4*W-1:0] q3_data;

    merge_queue_ram #(.QB(2), .NBW(3), .ORDERED(1), .W(W)) queues3 (
        .clk      (clk),
        .wr_valid (e3_wr_valid),
        .wr_dual  (e3_wr_dual),
        .wr_node  (e3_wr_node),
        .wr_slot  (e3_wr_slot),
        .wr_data0 (e3_wr_data0),
        .wr_data1 (e3_wr_data1),
        .rd_addr  (e2_addr),
        .rd_data  (q3_data)
    );

    assign e2_data = {{W{1'b0}}, q3_data[2 * W +: W], {W{1'b0}}, q3_data[0 +: W]};

    merge_engine #(.LEVEL(2), .ORDERED(1), .W(W)) engine2 (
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

    wire [4*W-1:0] q2_data;

    merge_queue_ram #(.QB(1), .NBW(2), .ORDERED(1), .W(W)) queues2 (
        .clk      (clk),
        .wr_valid (e2_wr_valid),
        .wr_dual  (e2_wr_dual),
        .wr_node  (e2_wr_node),
        .wr_slot  (e2_wr_slot),
        .wr_data0 (e2_wr_data0),
        .wr_data1 (e2_wr_data1),
        .rd_addr  (e1_addr),
        .rd_data  (q2_data)
    );

    assign e1_data = {{W{1'b0}}, q2_data[2 * W +: W], {W{1'b0}}, q2_data[0 +: W]};

    wire unused_next_ports = ^{q3_data[3 * W +: W], q3_data[W +: W], q2_data[3 * W +: W], q2_data[W +: W]};

    merge_engine #(.LEVEL(1), .ORDERED(1), .W(W)) engine1 (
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

    merge_engine #(.LEVEL(0), .W(W)) engine0 (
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

    // An empty partition goes to its end beat in the clock that raises
    // clear, so the flag is also cleared as the merge begins. Otherwise the
    // end beat would carry the previous partition's uncorrectable error.
    wire merge_begins = (state == IDLE || state == DRAIN) && quiet && (pending || start_taken);

    always @(posedge clk) begin
        if (reset || clear) begin
            ecc_error <= 1'b0;
            ecc_corrected <= 1'b0;
        end else begin
            ecc_corrected <= e0_wr_valid && e0_wr_data0[66];
            if (merge_begins)
                ecc_error <= 1'b0;
            else if (e0_wr_valid && e0_wr_data0[65])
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
    localparam RB_LATENCY = 4;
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
            skid[skid_write] <= {primed[10:0], rb_b_corrected, rb_b_uncorrectable, rb_b_rdata};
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
    wire [65:0] first_word = {rb_a_corrected, rb_a_uncorrectable, rb_a_rdata};

    wire        skid_valid = skid_count != 4'd0;
    wire [1:0]  skid_group = head_group;
    wire        second_valid = refill_b[11] || (skid_valid && !(first_valid && first_group == skid_group));
    wire [1:0]  second_group = refill_b[11] ? {refill_b[4], refill_b[0]} : skid_group;
    wire [8:0]  second_addr = refill_b[11] ? {refill_b[10:5], refill_b[3:1]}
                                           : {head_bank, skid_head[75:71], skid_head[69:67]};
    wire [65:0] second_word = refill_b[11] ? {rb_b_corrected, rb_b_uncorrectable, rb_b_rdata} : skid_head[65:0];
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
