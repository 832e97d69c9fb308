// host_if and its control_buffer as they were before the header word came from decoded group flags, the frame kind from a load flag and the room from one sum, kept as the reference for formal/host_if_equiv.sh
// Host interface: ARP, IPv4/UDP, register requests and frame arbitration
`default_nettype none

// The receive side parses one frame at a time from the receive FIFO. A
// register request runs its bus operations in order, one at a time, while the
// next operation's bytes are read, and its answer is built in the control
// buffer together with the addresses that its header needs. An ARP request
// for our address leaves a reply there as well. The transmit side writes whole
// frames into the transmit FIFO and starts a control frame only once it is
// whole in the buffer, taking a control frame and a result datagram in turn
// when both wait, so neither can starve the other and no frame is cut.
module host_if (
    input  wire        clk,
    input  wire        reset,

    input  wire [47:0] card_mac,
    input  wire [31:0] card_ip,
    input  wire [47:0] dest_mac,
    input  wire [31:0] dest_ip,
    input  wire [15:0] dest_port,

    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire [7:0]  rx_data,
    input  wire        rx_last,

    output reg         tx_valid,
    input  wire        tx_ready,
    output reg  [15:0] tx_data,
    output reg         tx_last,

    input  wire        result_valid,
    output wire        result_ready,
    input  wire [15:0] result_data,
    input  wire        result_last,
    input  wire [11:0] result_length,

    output reg         bus_req,
    output reg         bus_we,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire [1:0]  bus_status,
    output reg         request_cut
);

    localparam [15:0] ETHERTYPE_IPV4 = 16'h0800;
    localparam [15:0] ETHERTYPE_ARP = 16'h0806;
    localparam [15:0] REQUEST_PORT = 16'hDA00;
    localparam [15:0] RESULT_PORT = 16'hDA01;
    localparam [15:0] REQUEST_MAGIC = 16'hDA67;

    // receive side

    localparam [2:0] R_HEADER = 3'd0;
    localparam [2:0] R_DRAIN = 3'd1;
    localparam [2:0] R_ROOM = 3'd2;
    localparam [2:0] R_ENTRY = 3'd3;
    localparam [2:0] R_OPERATION = 3'd4;

    reg [2:0]  rx_state;
    reg [5:0]  position;
    reg [55:0] window;
    reg        frame_done;
    reg        reply_arp;

    reg        to_us;
    reg        broadcast;
    reg [15:0] ethertype;
    reg [47:0] peer_mac;
    reg        arp_fields;
    reg        ip_fields;
    reg [15:0] ip_sum;
    reg [31:0] peer_ip;
    reg [15:0] peer_port;
    reg [15:0] udp_length;
    reg [15:0] tag;
    reg [15:0] operations;
    reg [3:0]  entry_step;

    // operation reader
    reg [2:0]  step;
    reg [6:0]  operations_left;
    reg [63:0] operation;
    reg        operation_cut;
    reg        next_full;
    reg        next_cut;

    // bus access
    reg        executing;
    reg        skipping;
    reg [4:0]  skip_delay;
    reg [7:0]  bus_opcode;

    // answer words
    reg        answer_busy;
    reg [1:0]  answer_step;
    reg [6:0]  answers_left;
    reg [7:0]  answer_opcode;
    reg [15:0] answer_addr;
    reg [7:0]  answer_status;
    reg [31:0] answer_data;

    // control buffer towards the transmit side
    wire        ctrl_ready;
    wire        ctrl_take;
    wire        ctrl_read;
    wire [15:0] ctrl_word;

    // The reader takes the next operation's first byte in the clock that the
    // bus side takes the one before, so a byte a clock keeps flowing.
    wire reader_go = !next_full || !executing;

    assign rx_ready = rx_state == R_HEADER || (rx_state == R_DRAIN && !frame_done) ||
                      (rx_state == R_OPERATION && !frame_done && reader_go);

    wire        take = rx_valid && rx_ready;
    wire [63:0] seen = {window[55:0], rx_data};
    wire [16:0] sum_wide = {1'b0, ip_sum} + {1'b0, seen[15:0]};

    wire arp_match = to_us || broadcast;
    wire arp_good = ethertype == ETHERTYPE_ARP && arp_match && arp_fields && seen[31:0] == card_ip;
    wire request_good = ethertype == ETHERTYPE_IPV4 && to_us && ip_fields && ip_sum == 16'hFFFF &&
                        operations >= 16'd1 && operations <= 16'd64 &&
                        udp_length >= {operations[12:0], 3'd0} + 16'd16;

    // operation fields: opcode, ignored status, address, data
    wire [7:0]  opcode = operation[63:56];
    wire [15:0] operation_addr = operation[47:32];
    wire [31:0] operation_data = operation[31:0];
    wire        opcode_known = opcode == 8'd1 || opcode == 8'd2;
    wire        operation_byte = frame_done || rx_valid;
    wire        start_operation = next_full && !executing;
    wire        carry_out = opcode_known && !next_cut;
    wire        bus_done = executing && (bus_ack || skip_delay[4]);

    // Entry words: kind and count, destination MAC, IPv4 address and port,
    // then our own MAC and IPv4 address as they stand when the request is
    // parsed, then the answer's 8-byte header. An ARP reply ends after the
    // addresses, and for ARP peer_mac and peer_ip hold the sender named in
    // the ARP fields.
    wire        entry_last = reply_arp ? entry_step == 4'd11 : entry_step == 4'd15;
    wire [8:0]  entry_words = reply_arp ? 9'd12 : {operations[6:0], 2'd0} + 9'd16;

    reg [15:0] entry_word;

    always @(*)
        case (entry_step)
            4'd0: entry_word = {reply_arp, 8'd0, operations[6:0]};
            4'd1: entry_word = peer_mac[47:32];
            4'd2: entry_word = peer_mac[31:16];
            4'd3: entry_word = peer_mac[15:0];
            4'd4: entry_word = peer_ip[31:16];
            4'd5: entry_word = peer_ip[15:0];
            4'd6: entry_word = peer_port;
            4'd7: entry_word = card_mac[47:32];
            4'd8: entry_word = card_mac[31:16];
            4'd9: entry_word = card_mac[15:0];
            4'd10: entry_word = card_ip[31:16];
            4'd11: entry_word = card_ip[15:0];
            4'd12: entry_word = REQUEST_MAGIC;
            4'd13: entry_word = tag;
            4'd14: entry_word = operations;
            default: entry_word = 16'd0;
        endcase

    reg [15:0] answer_word;

    always @(*)
        case (answer_step)
            2'd0: answer_word = {answer_opcode, answer_status};
            2'd1: answer_word = answer_addr;
            2'd2: answer_word = answer_data[31:16];
            default: answer_word = answer_data[15:0];
        endcase

    wire        buffer_room;
    wire        buffer_write = rx_state == R_ENTRY || answer_busy;
    wire [15:0] buffer_data = answer_busy ? answer_word : entry_word;
    wire        buffer_commit = (rx_state == R_ENTRY && reply_arp && entry_last) ||
                                (answer_busy && answer_step == 2'd3 && answers_left == 7'd1);

    always @(posedge clk) begin
        bus_req <= 1'b0;
        request_cut <= 1'b0;

        if (reset) begin
            rx_state <= R_HEADER;
            position <= 6'd0;
            frame_done <= 1'b0;
            reply_arp <= 1'b0;
            next_full <= 1'b0;
            executing <= 1'b0;
            skip_delay <= 5'd0;
            answer_busy <= 1'b0;
            answers_left <= 7'd0;
            bus_we <= 1'b0;
            request_cut <= 1'b0;
        end else begin
            // bus access of the next operation, strictly after the one before
            skip_delay <= {skip_delay[3:0], start_operation && !carry_out};
            if (start_operation) begin
                next_full <= 1'b0;
                executing <= 1'b1;
                skipping <= !carry_out;
                bus_opcode <= opcode;
                bus_we <= opcode == 8'd2;
                bus_addr <= operation_addr;
                bus_wdata <= operation_data;
                if (carry_out)
                    bus_req <= 1'b1;
                else
                    request_cut <= next_cut;
            end

            // An operation cut short or with an unknown opcode is answered
            // with status 2 and no bus access. It still waits five clocks, as
            // long as a bus access, so its answer words never overlap those
            // of the operation before.
            if (bus_done) begin
                executing <= 1'b0;
                answer_busy <= 1'b1;
                answer_step <= 2'd0;
                answer_opcode <= bus_opcode;
                answer_addr <= bus_addr;
                answer_status <= skipping ? 8'd2 : {6'd0, bus_status};
                answer_data <= !skipping && bus_opcode == 8'd1 ? bus_rdata : bus_wdata;
            end

            if (answer_busy) begin
                answer_step <= answer_step + 1'b1;
                if (answer_step == 2'd3) begin
                    answer_busy <= 1'b0;
                    answers_left <= answers_left - 1'b1;
                end
            end

            case (rx_state)
                R_HEADER:
                    if (take) begin
                        window <= seen[55:0];
                        position <= position + 1'b1;

                        case (position)
                            6'd5: begin
                                to_us <= seen[47:0] == card_mac;
                                broadcast <= &seen[47:0];
                            end
                            6'd11: peer_mac <= seen[47:0];
                            6'd13: ethertype <= seen[15:0];
                            6'd14: ip_fields <= rx_data == 8'h45;
                            6'd21: begin
                                arp_fields <= seen == 64'h0001_0800_0604_0001;
                                if (seen[13:0] != 14'd0)
                                    ip_fields <= 1'b0;
                            end
                            6'd23: if (rx_data != 8'd17) ip_fields <= 1'b0;
                            6'd27: if (ethertype == ETHERTYPE_ARP) peer_mac <= seen[47:0];
                            6'd29: peer_ip <= seen[31:0];
                            6'd31: if (ethertype == ETHERTYPE_ARP) peer_ip <= seen[31:0];
                            6'd33: if (seen[31:0] != card_ip) ip_fields <= 1'b0;
                            6'd35: peer_port <= seen[15:0];
                            6'd37: if (seen[15:0] != REQUEST_PORT) ip_fields <= 1'b0;
                            6'd39: udp_length <= seen[15:0];
                            6'd43: if (seen[15:0] != REQUEST_MAGIC) ip_fields <= 1'b0;
                            6'd45: tag <= seen[15:0];
                            6'd47: operations <= seen[15:0];
                            default: ;
                        endcase

                        // IPv4 header checksum over bytes 14 to 33
                        if (position == 6'd13)
                            ip_sum <= 16'd0;
                        else if (position >= 6'd15 && position <= 6'd33 && position[0])
                            ip_sum <= sum_wide[15:0] + {15'd0, sum_wide[16]};

                        // decisions, or a new frame after one that ended early
                        if (position == 6'd13 && seen[15:0] != ETHERTYPE_ARP && seen[15:0] != ETHERTYPE_IPV4) begin
                            reply_arp <= 1'b0;
                            frame_done <= rx_last;
                            rx_state <= R_DRAIN;
                        end else if (position == 6'd41 && ethertype == ETHERTYPE_ARP) begin
                            reply_arp <= arp_good;
                            frame_done <= rx_last;
                            rx_state <= R_DRAIN;
                        end else if (position == 6'd49) begin
                            reply_arp <= 1'b0;
                            frame_done <= rx_last;
                            if (request_good) begin
                                operations_left <= operations[6:0];
                                answers_left <= operations[6:0];
                                entry_step <= 4'd0;
                                rx_state <= R_ROOM;
                            end else begin
                                rx_state <= R_DRAIN;
                            end
                        end else if (rx_last) begin
                            position <= 6'd0;
                        end
                    end

                // Wait for the frame's end and for the last answer to be
                // whole in the buffer before starting on the next frame, so
                // that its operations see every write of this one.
                R_DRAIN: begin
                    if (take && rx_last)
                        frame_done <= 1'b1;
                    if (frame_done && answers_left == 7'd0) begin
                        if (reply_arp) begin
                            entry_step <= 4'd0;
                            rx_state <= R_ROOM;
                        end else begin
                            frame_done <= 1'b0;
                            position <= 6'd0;
                            rx_state <= R_HEADER;
                        end
                    end
                end

                // room for the whole entry, or the request waits in the
                // receive FIFO
                R_ROOM:
                    if (buffer_room)
                        rx_state <= R_ENTRY;

                R_ENTRY: begin
                    entry_step <= entry_step + 1'b1;
                    if (entry_last) begin
                        if (reply_arp) begin
                            reply_arp <= 1'b0;
                            frame_done <= 1'b0;
                            position <= 6'd0;
                            rx_state <= R_HEADER;
                        end else begin
                            step <= 3'd0;
                            operation_cut <= 1'b0;
                            rx_state <= R_OPERATION;
                        end
                    end
                end

                // A request cut short reads its missing bytes as zero. An
                // operation that lost any byte is answered with status 2 and
                // not carried out. Inside a frame the receive FIFO has a byte
                // ready in every clock, so a missing byte before the frame's
                // end means an rx reset is clearing the FIFO, and the empty
                // last beat that follows must not count as the byte.
                default:
                    if (reader_go) begin
                        if (!frame_done && !rx_valid)
                            operation_cut <= 1'b1;
                        if (operation_byte) begin
                            operation <= {operation[55:0], frame_done ? 8'd0 : rx_data};
                            if (frame_done)
                                operation_cut <= 1'b1;
                            if (take && rx_last)
                                frame_done <= 1'b1;
                            step <= step + 1'b1;
                            if (step == 3'd7) begin
                                next_full <= 1'b1;
                                next_cut <= operation_cut || frame_done;
                                operation_cut <= 1'b0;
                                operations_left <= operations_left - 1'b1;
                                if (operations_left == 7'd1)
                                    rx_state <= R_DRAIN;
                            end
                        end
                    end
            endcase
        end
    end

    control_buffer_previous buffer (
        .clk(clk),
        .reset(reset),
        .reserve(rx_state == R_ROOM),
        .need(entry_words),
        .room(buffer_room),
        .write(buffer_write),
        .write_data(buffer_data),
        .commit(buffer_commit),
        .ready(ctrl_ready),
        .take(ctrl_take),
        .read(ctrl_read),
        .read_data(ctrl_word)
    );

    // transmit side

    localparam [2:0] T_IDLE = 3'd0;
    localparam [2:0] T_LOAD = 3'd1;
    localparam [2:0] T_SUM = 3'd2;
    localparam [2:0] T_HEADER = 3'd3;
    localparam [2:0] T_PAYLOAD = 3'd4;

    localparam [1:0] KIND_ARP = 2'd0;
    localparam [1:0] KIND_REPLY = 2'd1;
    localparam [1:0] KIND_RESULTS = 2'd2;

    reg [2:0]  tx_state;
    reg [1:0]  kind;
    reg        favour_ctrl;
    reg [4:0]  index;
    reg [3:0]  load_step;
    reg [6:0]  entry_count;
    reg [8:0]  words_left;
    reg [1:0]  sum_step;

    reg [47:0] source_mac;
    reg [31:0] source_ip;
    reg [47:0] target_mac;
    reg [31:0] target_ip;
    reg [15:0] source_port;
    reg [15:0] target_port;
    reg [15:0] ip_length;
    reg [15:0] udp_total;
    reg [15:0] ip_id;
    reg [17:0] sum_fixed;
    reg [17:0] sum_addresses;
    reg [18:0] sum_total;
    reg [16:0] sum_folded;
    reg [15:0] checksum;

    wire tx_free = !tx_valid || tx_ready;
    wire grant_ctrl = ctrl_ready && (favour_ctrl || !result_valid);
    wire grant_results = result_valid && !grant_ctrl;

    // An entry is read a word a clock: its twelve words of kind and
    // addresses while loading, then for an answer the first payload word,
    // which waits in the buffer's output until the header is out, and one
    // more for every payload word sent but the last.
    assign ctrl_take = tx_state == T_IDLE && grant_ctrl;
    assign ctrl_read = (tx_state == T_LOAD && (load_step != 4'd12 || kind == KIND_REPLY)) ||
                       (tx_state == T_PAYLOAD && kind == KIND_REPLY && tx_free && words_left != 9'd1);
    assign result_ready = tx_state == T_PAYLOAD && kind == KIND_RESULTS && tx_free;

    reg [15:0] header_word;

    always @(*)
        case (index)
            5'd0: header_word = target_mac[47:32];
            5'd1: header_word = target_mac[31:16];
            5'd2: header_word = target_mac[15:0];
            5'd3: header_word = source_mac[47:32];
            5'd4: header_word = source_mac[31:16];
            5'd5: header_word = source_mac[15:0];
            5'd6: header_word = kind == KIND_ARP ? ETHERTYPE_ARP : ETHERTYPE_IPV4;
            default:
                if (kind == KIND_ARP)
                    case (index)
                        5'd7: header_word = 16'h0001;
                        5'd8: header_word = 16'h0800;
                        5'd9: header_word = 16'h0604;
                        5'd10: header_word = 16'h0002;
                        5'd11: header_word = source_mac[47:32];
                        5'd12: header_word = source_mac[31:16];
                        5'd13: header_word = source_mac[15:0];
                        5'd14: header_word = source_ip[31:16];
                        5'd15: header_word = source_ip[15:0];
                        5'd16: header_word = target_mac[47:32];
                        5'd17: header_word = target_mac[31:16];
                        5'd18: header_word = target_mac[15:0];
                        5'd19: header_word = target_ip[31:16];
                        default: header_word = target_ip[15:0];
                    endcase
                else
                    case (index)
                        5'd7: header_word = 16'h4500;
                        5'd8: header_word = ip_length;
                        5'd9: header_word = ip_id;
                        5'd10: header_word = 16'h4000;
                        5'd11: header_word = 16'h4011;
                        5'd12: header_word = checksum;
                        5'd13: header_word = source_ip[31:16];
                        5'd14: header_word = source_ip[15:0];
                        5'd15: header_word = target_ip[31:16];
                        5'd16: header_word = target_ip[15:0];
                        5'd17: header_word = source_port;
                        5'd18: header_word = target_port;
                        5'd19: header_word = udp_total;
                        default: header_word = 16'h0000;
                    endcase
        endcase

    always @(posedge clk) begin
        if (reset) begin
            tx_state <= T_IDLE;
            kind <= KIND_ARP;
            favour_ctrl <= 1'b0;
            index <= 5'd0;
            load_step <= 4'd0;
            sum_step <= 2'd0;
            ip_id <= 16'd0;
            tx_valid <= 1'b0;
            tx_data <= 16'd0;
            tx_last <= 1'b0;
        end else begin
            case (tx_state)
                T_IDLE: begin
                    if (tx_free)
                        tx_valid <= 1'b0;
                    source_mac <= card_mac;
                    source_ip <= card_ip;
                    ip_length <= {4'd0, result_length} + 16'd28;
                    udp_total <= {4'd0, result_length} + 16'd8;
                    index <= 5'd0;
                    load_step <= 4'd0;
                    sum_step <= 2'd0;
                    if (grant_ctrl) begin
                        tx_state <= T_LOAD;
                    end else if (grant_results) begin
                        kind <= KIND_RESULTS;
                        target_mac <= dest_mac;
                        target_ip <= dest_ip;
                        source_port <= RESULT_PORT;
                        target_port <= dest_port;
                        tx_state <= T_SUM;
                    end
                end

                // entry words, a clock behind their reads
                T_LOAD: begin
                    if (tx_free)
                        tx_valid <= 1'b0;
                    load_step <= load_step + 1'b1;
                    if (load_step == 4'd1) begin
                        kind <= ctrl_word[15] ? KIND_ARP : KIND_REPLY;
                        entry_count <= ctrl_word[6:0];
                        source_port <= REQUEST_PORT;
                    end else if (load_step != 4'd0) begin
                        {target_mac, target_ip, target_port, source_mac, source_ip} <=
                            {target_mac[31:0], target_ip, target_port, source_mac, source_ip, ctrl_word};
                    end

                    // lengths a clock later, away from the block RAM's output
                    if (load_step == 4'd2) begin
                        ip_length <= {6'd0, entry_count, 3'd0} + 16'd36;
                        udp_total <= {6'd0, entry_count, 3'd0} + 16'd16;
                        words_left <= {entry_count, 2'd0} + 9'd4;
                    end
                    if (load_step == 4'd12)
                        tx_state <= kind == KIND_ARP ? T_HEADER : T_SUM;
                end

                // header checksum in four short steps
                T_SUM: begin
                    if (tx_free)
                        tx_valid <= 1'b0;
                    sum_step <= sum_step + 1'b1;
                    case (sum_step)
                        2'd0: begin
                            sum_fixed <= 18'h0C511 + {2'd0, ip_length} + {2'd0, ip_id};
                            sum_addresses <= {2'd0, source_ip[31:16]} + {2'd0, source_ip[15:0]} +
                                             {2'd0, target_ip[31:16]} + {2'd0, target_ip[15:0]};
                        end
                        2'd1: sum_total <= {1'b0, sum_fixed} + {1'b0, sum_addresses};
                        2'd2: sum_folded <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
                        default: begin
                            checksum <= ~(sum_folded[15:0] + {15'd0, sum_folded[16]});
                            tx_state <= T_HEADER;
                        end
                    endcase
                end

                T_HEADER:
                    if (tx_free) begin
                        tx_valid <= 1'b1;
                        tx_data <= header_word;
                        tx_last <= kind == KIND_ARP && index == 5'd20;
                        index <= index + 1'b1;
                        if (index == 5'd20) begin
                            if (kind == KIND_ARP) begin
                                favour_ctrl <= 1'b0;
                                tx_state <= T_IDLE;
                            end else begin
                                tx_state <= T_PAYLOAD;
                            end
                        end
                    end

                default:
                    if (tx_free) begin
                        if (kind == KIND_REPLY) begin
                            tx_valid <= 1'b1;
                            tx_data <= ctrl_word;
                            tx_last <= words_left == 9'd1;
                            words_left <= words_left - 1'b1;
                        end else begin
                            tx_valid <= result_valid;
                            tx_data <= result_data;
                            tx_last <= result_last;
                        end
                        if (kind == KIND_REPLY ? words_left == 9'd1 : result_valid && result_last) begin
                            favour_ctrl <= kind == KIND_RESULTS;
                            ip_id <= ip_id + 1'b1;
                            tx_state <= T_IDLE;
                        end
                    end
            endcase
        end
    end

endmodule

`default_nettype wire

// Control frame buffer: register answers and ARP replies waiting to be sent
`default_nettype none

// Entries are written a word at a time and reach the reader only when
// committed, so the reader never starts on a half entry. The writer waits for
// room for a whole entry before its first word. Room also caps the committed
// entries not yet taken, which bounds how long a new answer can wait behind
// older ones. One DP16KD of 1,024 words.
module control_buffer_previous (
    input  wire        clk,
    input  wire        reset,

    input  wire        reserve,
    input  wire [8:0]  need,
    output reg         room,
    input  wire        write,
    input  wire [15:0] write_data,
    input  wire        commit,

    output wire        ready,
    input  wire        take,
    input  wire        read,
    output reg  [15:0] read_data
);

    localparam DEPTH_LOG2 = 10;
    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PW = DEPTH_LOG2 + 1;
    localparam [1:0] ENTRIES = 2'd3;

    reg [15:0]   memory [0:DEPTH-1];
    reg [PW-1:0] write_pointer;
    reg [PW-1:0] read_pointer;
    reg [1:0]    waiting;

    assign ready = waiting != 2'd0;

    // Room is a clock old and is only high after a clock of reserve, so a
    // write or commit never races it. The reader only frees space and entries
    // meanwhile, so a stale room errs on the safe side.
    wire [PW-1:0] used = write_pointer - read_pointer;
    wire [PW:0]   after = {1'b0, used} + {{(PW - 8){1'b0}}, need};

    always @(posedge clk) begin
        room <= reserve && !room && after <= DEPTH && waiting < ENTRIES;
        if (reset) begin
            room <= 1'b0;
            write_pointer <= {PW{1'b0}};
            read_pointer <= {PW{1'b0}};
            waiting <= 2'd0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            if (read)
                read_pointer <= read_pointer + 1'b1;
            if (commit && !take)
                waiting <= waiting + 1'b1;
            else if (take && !commit)
                waiting <= waiting - 1'b1;
        end
    end

    always @(posedge clk)
        if (write)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    always @(posedge clk)
        if (read)
            read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

endmodule

`default_nettype wire
