// host_top testbench at the GMII bytes, with four lane models
`timescale 1ns / 1ps
`default_nettype none

module tb_host;

    // clocks and resets
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg core_reset = 1'b1;
    reg rx_reset = 1'b1;
    reg tx_reset = 1'b1;

    always #6.6667 core_clk = ~core_clk;
    // receive clock 100 ppm slow against the transmit clock
    always #4.0004 rx_clk = ~rx_clk;
    always #4.0 tx_clk = ~tx_clk;

    reg  [7:0]   rx_data = 8'd0;
    reg          rx_dv = 1'b0;
    reg          rx_er = 1'b0;
    wire [7:0]   tx_data;
    wire         tx_en;
    wire         tx_er;

    reg  [3:0]   desc_valid;
    wire [3:0]   desc_ready;
    reg  [255:0] desc;
    reg  [3:0]   data_valid;
    wire [3:0]   data_ready;
    reg  [703:0] data;
    wire [3:0]   result_sent;
    wire [3:0]   datagram_done;

    wire [3:0]   reg_req;
    wire         reg_we;
    wire [5:0]   reg_addr;
    wire [31:0]  reg_wdata;
    reg  [127:0] reg_rdata;
    reg  [127:0] lane_answer;
    wire [7:0]   lane_control;
    wire [3:0]   inject_single;
    wire [3:0]   inject_double;

    wire flash_clk, flash_cs_n, flash_mosi, reload_n;

    host_top dut (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .pll_locked(1'b1),
        .clock_present(4'b1010),
        .lane_active(4'b0110),
        .rx_clk(rx_clk),
        .rx_reset(rx_reset),
        .rx_data(rx_data),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .tx_clk(tx_clk),
        .tx_reset(tx_reset),
        .tx_data(tx_data),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc(desc),
        .data_valid(data_valid),
        .data_ready(data_ready),
        .data(data),
        .result_sent(result_sent),
        .datagram_done(datagram_done),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .lane_control(lane_control),
        .inject_single(inject_single),
        .inject_double(inject_double),
        .flash_clk(flash_clk),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(1'b1),
        .reload_n(reload_n)
    );

    // ------------------------------------------------------------------
    // bookkeeping

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*120-1:0] message);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    task expect_equal(input [63:0] got, input [63:0] want, input [8*60-1:0] what);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR %0t: %0s is %h, expected %h", $time, what, got, want);
            end
        end
    endtask

    localparam [47:0] CARD_MAC = 48'h0200_0000_DA66;
    localparam [31:0] CARD_ID = 32'hDA66_0002;
    localparam [31:0] CARD_IP = 32'hC0A8_0A02;
    localparam [47:0] HOST_MAC = 48'h0A1B_2C3D_4E5F;
    localparam [31:0] HOST_IP = 32'hC0A8_0A01;
    localparam [15:0] HOST_PORT = 16'd40001;
    localparam [47:0] SINK_MAC = 48'h0A1B_2C3D_4E60;
    localparam [31:0] SINK_IP = 32'hC0A8_0A09;
    localparam [15:0] SINK_PORT = 16'd50123;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ value[i]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // ------------------------------------------------------------------
    // frames towards the card

    reg [7:0] out_frame [0:2047];
    integer   out_length;

    task put16(input integer at, input [15:0] value);
        begin
            out_frame[at] = value[15:8];
            out_frame[at + 1] = value[7:0];
        end
    endtask

    task put32(input integer at, input [31:0] value);
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    task put48(input integer at, input [47:0] value);
        begin
            put16(at, value[47:32]);
            put32(at + 2, value[31:0]);
        end
    endtask

    task build_arp(input [47:0] destination, input [47:0] sender_mac, input [31:0] sender_ip,
                   input [31:0] target_ip, input [15:0] opcode);
        integer i;
        begin
            for (i = 0; i < 60; i = i + 1)
                out_frame[i] = 8'd0;
            put48(0, destination);
            put48(6, sender_mac);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            put16(18, 16'h0604);
            put16(20, opcode);
            put48(22, sender_mac);
            put32(28, sender_ip);
            put48(32, 48'd0);
            put32(38, target_ip);
            out_length = 60;
        end
    endtask

    // register operations of the next request
    reg [7:0]  op_code [0:63];
    reg [15:0] op_addr [0:63];
    reg [31:0] op_data [0:63];

    task build_request(input [47:0] destination, input [31:0] destination_ip, input [15:0] port,
                       input [15:0] tag, input integer count);
        integer i;
        integer udp_bytes;
        reg [31:0] sum;
        begin
            udp_bytes = 8 + 8 + 8 * count;
            for (i = 0; i < 2048; i = i + 1)
                out_frame[i] = 8'd0;
            put48(0, destination);
            put48(6, HOST_MAC);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, 20 + udp_bytes);
            put16(18, tag ^ 16'h5A5A);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, HOST_IP);
            put32(30, destination_ip);
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {out_frame[i], out_frame[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
            put16(34, HOST_PORT);
            put16(36, port);
            put16(38, udp_bytes);
            put16(40, 16'h1234);
            put16(42, 16'hDA67);
            put16(44, tag);
            put16(46, count);
            put16(48, 16'd0);
            for (i = 0; i < count; i = i + 1) begin
                out_frame[50 + 8 * i] = op_code[i];
                out_frame[51 + 8 * i] = 8'hEE;
                put16(52 + 8 * i, op_addr[i]);
                put32(54 + 8 * i, op_data[i]);
            end
            out_length = 50 + 8 * count;
            if (out_length < 60)
                out_length = 60;
        end
    endtask

    // send with preamble and FCS, then the minimum gap
    task send_frame(input bad_fcs);
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < out_length; i = i + 1)
                crc = crc_byte(crc, out_frame[i]);
            crc = ~crc;
            if (bad_fcs)
                crc = crc ^ 32'h0000_0100;
            for (i = 0; i < 8; i = i + 1) begin
                @(posedge rx_clk);
                rx_dv <= 1'b1;
                rx_data <= i == 7 ? 8'hD5 : 8'h55;
            end
            for (i = 0; i < out_length + 4; i = i + 1) begin
                @(posedge rx_clk);
                rx_data <= i < out_length ? out_frame[i] : crc[8 * (i - out_length) +: 8];
            end
            @(posedge rx_clk);
            rx_dv <= 1'b0;
            rx_data <= 8'd0;
            repeat (11) @(posedge rx_clk);
        end
    endtask

    // ------------------------------------------------------------------
    // frames from the card

    localparam MAX_FRAMES = 512;
    reg [7:0] in_bytes [0:MAX_FRAMES * 1536 - 1];
    integer   in_length [0:MAX_FRAMES - 1];
    integer   in_gap [0:MAX_FRAMES - 1];
    integer   in_count = 0;
    integer   in_taken = 0;
    integer   cut_frames = 0;
    integer   cut_allowed = 0;
    reg       frame_error = 1'b0;
    integer   capture_length = 0;
    integer   idle_run = 0;
    reg [31:0] capture_crc;
    reg        in_frame = 1'b0;
    reg        after_sfd = 1'b0;

    // A frame cut by a reset (bad FCS, error byte or runt) is counted and
    // allowed only where a test expects it.
    always @(posedge tx_clk) begin
        if (tx_er && tx_en)
            frame_error = 1'b1;
        if (tx_en) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                frame_error = 1'b0;
                after_sfd = 1'b0;
                capture_length = 0;
                capture_crc = 32'hFFFFFFFF;
                if (in_count < MAX_FRAMES)
                    in_gap[in_count] = idle_run;
            end
            if (!after_sfd) begin
                if (tx_data == 8'hD5)
                    after_sfd = 1'b1;
                else if (tx_data != 8'h55)
                    fail("bad preamble byte");
            end else begin
                if (capture_length < 1536 && in_count < MAX_FRAMES)
                    in_bytes[in_count * 1536 + capture_length] = tx_data;
                capture_length = capture_length + 1;
                capture_crc = crc_byte(capture_crc, tx_data);
            end
            idle_run = 0;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                if (capture_crc != 32'hDEBB20E3 || capture_length < 64 || frame_error) begin
                    cut_frames = cut_frames + 1;
                    if (cut_frames > cut_allowed)
                        fail("frame from the card with a bad FCS, an error byte or under 64 bytes");
                end else begin
                    if (in_count < MAX_FRAMES)
                        in_length[in_count] = capture_length - 4;
                    in_count = in_count + 1;
                end
            end
            idle_run = idle_run + 1;
        end
    end

    function [7:0] in_byte(input integer frame, input integer at);
        in_byte = in_bytes[frame * 1536 + at];
    endfunction

    function [15:0] in16(input integer frame, input integer at);
        in16 = {in_bytes[frame * 1536 + at], in_bytes[frame * 1536 + at + 1]};
    endfunction

    function [31:0] in32(input integer frame, input integer at);
        in32 = {in16(frame, at), in16(frame, at + 2)};
    endfunction

    function [47:0] in48(input integer frame, input integer at);
        in48 = {in16(frame, at), in32(frame, at + 2)};
    endfunction

    // wait for the next frame from the card, or give up after a time
    integer frame;

    task next_frame(input integer timeout_us);
        integer waited;
        begin
            waited = 0;
            while (in_count <= in_taken && waited < timeout_us * 125) begin
                @(posedge tx_clk);
                waited = waited + 1;
            end
            if (in_count <= in_taken) begin
                fail("no frame from the card in time");
                frame = -1;
            end else begin
                frame = in_taken;
                in_taken = in_taken + 1;
            end
        end
    endtask

    task expect_silence(input integer time_us);
        begin
            repeat (time_us * 125) @(posedge tx_clk);
            checks = checks + 1;
            if (in_count != in_taken) begin
                fail("unexpected frame from the card");
                in_taken = in_count;
            end
        end
    endtask

    // IPv4 and UDP header checks shared by replies and results
    task check_ip(input integer f, input [47:0] mac, input [31:0] ip, input [15:0] source_port,
                  input [15:0] port, input integer payload);
        integer i;
        reg [31:0] sum;
        begin
            expect_equal(in48(f, 0), mac, "destination MAC");
            expect_equal(in48(f, 6), CARD_MAC, "source MAC");
            expect_equal(in16(f, 12), 16'h0800, "ethertype");
            expect_equal(in16(f, 14), 16'h4500, "IPv4 version and length");
            expect_equal(in16(f, 16), 28 + payload, "IPv4 total length");
            expect_equal(in16(f, 20), 16'h4000, "IPv4 flags");
            expect_equal(in_byte(f, 23), 8'd17, "IPv4 protocol");
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + in16(f, i);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            expect_equal(sum, 32'hFFFF, "IPv4 header checksum");
            expect_equal(in32(f, 26), CARD_IP, "source IP");
            expect_equal(in32(f, 30), ip, "destination IP");
            expect_equal(in16(f, 34), source_port, "UDP source port");
            expect_equal(in16(f, 36), port, "UDP destination port");
            expect_equal(in16(f, 38), 8 + payload, "UDP length");
            expect_equal(in16(f, 40), 16'h0000, "UDP checksum");
            if (in_length[f] < 42 + payload || (in_length[f] > 42 + payload && in_length[f] != 60))
                fail("frame length does not match the UDP length");
        end
    endtask

    // a reply must answer the request last built, with the given read data
    reg [1:0]  want_status [0:63];
    reg [31:0] want_data [0:63];

    task check_reply(input [15:0] tag, input integer count);
        integer i;
        begin
            next_frame(200);
            if (frame >= 0) begin
                check_ip(frame, HOST_MAC, HOST_IP, 16'hDA00, HOST_PORT, 8 + 8 * count);
                expect_equal(in16(frame, 42), 16'hDA67, "reply magic");
                expect_equal(in16(frame, 44), tag, "reply tag");
                expect_equal(in16(frame, 46), count, "reply operation count");
                expect_equal(in16(frame, 48), 16'd0, "reply reserved");
                for (i = 0; i < count; i = i + 1) begin
                    expect_equal(in_byte(frame, 50 + 8 * i), op_code[i], "reply opcode");
                    expect_equal(in_byte(frame, 51 + 8 * i), want_status[i], "reply status");
                    expect_equal(in16(frame, 52 + 8 * i), op_addr[i], "reply address");
                    if (in32(frame, 54 + 8 * i) !== want_data[i]) $display("operation %0d", i);
                    expect_equal(in32(frame, 54 + 8 * i), want_data[i], "reply data");
                end
            end
        end
    endtask

    task operation(input integer i, input [7:0] code, input [15:0] address, input [31:0] value,
                   input [1:0] status, input [31:0] answer);
        begin
            op_code[i] = code;
            op_addr[i] = address;
            op_data[i] = value;
            want_status[i] = status;
            want_data[i] = answer;
        end
    endtask

    // ------------------------------------------------------------------
    // lane models: register answers one clock after the strobe, and queues
    // of descriptors and results

    reg [15:0] lane_writes [0:3];
    reg [5:0]  lane_write_addr [0:3];
    reg [31:0] lane_write_data [0:3];
    integer    lane_reads [0:3];
    integer    training_pulses [0:3];
    integer    single_pulses [0:3];
    integer    double_pulses [0:3];

    function [31:0] lane_value(input integer lane, input [5:0] address);
        lane_value = 32'hC0DE_0000 | (lane << 8) | address;
    endfunction

    integer l;
    integer m;
    integer n_lane;

    initial
        for (l = 0; l < 4; l = l + 1) begin
            lane_writes[l] = 0;
            lane_reads[l] = 0;
            training_pulses[l] = 0;
            single_pulses[l] = 0;
            double_pulses[l] = 0;
        end

    always @(posedge core_clk)
        for (m = 0; m < 4; m = m + 1) begin
            // a lane registers the request, then answers a clock later
            lane_answer[32 * m +: 32] <= reg_req[m] ? lane_value(m, reg_addr) : 32'hXXXXXXXX;
            reg_rdata[32 * m +: 32] <= lane_answer[32 * m +: 32];
            if (reg_req[m]) begin
                if (reg_we) begin
                    lane_writes[m] = lane_writes[m] + 1;
                    lane_write_addr[m] = reg_addr;
                    lane_write_data[m] = reg_wdata;
                end else begin
                    lane_reads[m] = lane_reads[m] + 1;
                end
            end
            if (lane_control[2 * m + 1])
                training_pulses[m] = training_pulses[m] + 1;
            if (inject_single[m])
                single_pulses[m] = single_pulses[m] + 1;
            if (inject_double[m])
                double_pulses[m] = double_pulses[m] + 1;
        end

    // The host's units and the lanes take the core reset one flop later, as
    // the flops of the host reset tree do in host_top.
    reg host_reset = 1'b1;

    always @(posedge core_clk)
        host_reset <= core_reset;

    // Force training and ECC injection reach the lanes as one-clock pulses
    // exactly two clocks after the write's bus_req, each on its own lane.
    reg [11:0] pulses_due [1:2];
    reg [11:0] pulses_asked;
    wire [11:0] pulses_seen = {lane_control[7], lane_control[5], lane_control[3], lane_control[1],
                               inject_double, inject_single};

    initial begin
        pulses_due[1] = 12'd0;
        pulses_due[2] = 12'd0;
    end

    always @(posedge core_clk) begin
        pulses_asked = 12'd0;
        if (dut.bus_req && dut.bus_we && dut.bus_addr == 16'h0020) begin
            pulses_asked[dut.bus_wdata[1:0]] = dut.bus_wdata[4];
            pulses_asked[4 + dut.bus_wdata[1:0]] = dut.bus_wdata[5];
        end
        if (dut.bus_req && dut.bus_we && dut.bus_addr[15:8] == 8'h01 && dut.bus_addr[5:0] == 6'h00)
            pulses_asked[8 + dut.bus_addr[7:6]] = dut.bus_wdata[1];

        if (host_reset) begin
            pulses_due[1] <= 12'd0;
            pulses_due[2] <= 12'd0;
        end else begin
            if (pulses_due[2] != 12'd0)
                checks = checks + 1;
            if (pulses_seen !== pulses_due[2]) begin
                errors = errors + 1;
                $display("ERROR %0t: lane pulses %b (training, double, single), expected %b",
                         $time, pulses_seen, pulses_due[2]);
            end
            pulses_due[1] <= pulses_asked;
            pulses_due[2] <= pulses_due[1];
        end
    end

    localparam QUEUE = 64;
    localparam RESULTS = 4096;

    reg [63:0]  lane_descs [0:3][0:QUEUE - 1];
    integer     lane_desc_count [0:3];
    integer     lane_desc_next [0:3];
    reg [175:0] lane_results [0:3][0:RESULTS - 1];
    integer     lane_result_count [0:3];
    integer     lane_result_next [0:3];
    integer     data_stall_percent = 0;

    initial
        for (l = 0; l < 4; l = l + 1) begin
            lane_desc_count[l] = 0;
            lane_desc_next[l] = 0;
            lane_result_count[l] = 0;
            lane_result_next[l] = 0;
        end

    always @(posedge core_clk) begin
        for (n_lane = 0; n_lane < 4; n_lane = n_lane + 1) begin
            if (desc_valid[n_lane] && desc_ready[n_lane])
                lane_desc_next[n_lane] = lane_desc_next[n_lane] + 1;
            if (data_valid[n_lane] && data_ready[n_lane])
                lane_result_next[n_lane] = lane_result_next[n_lane] + 1;
        end
        for (n_lane = 0; n_lane < 4; n_lane = n_lane + 1) begin
            desc_valid[n_lane] <= lane_desc_next[n_lane] < lane_desc_count[n_lane];
            desc[64 * n_lane +: 64] <= lane_descs[n_lane][lane_desc_next[n_lane] % QUEUE];
            // A stalled result stays valid once offered. The lanes share the
            // core reset, so an offer ends there.
            if (host_reset)
                data_valid[n_lane] <= 1'b0;
            else if (!(data_valid[n_lane] && !data_ready[n_lane]))
                data_valid[n_lane] <= lane_result_next[n_lane] < lane_result_count[n_lane] &&
                                 ($urandom % 100) >= data_stall_percent;
            data[176 * n_lane +: 176] <= lane_results[n_lane][lane_result_next[n_lane] % RESULTS];
        end
    end

    // Gatherer slots, rebuilt from what the lane sees. A slot fills on a
    // push and empties on the gatherer's take, which result_sent reports a
    // clock later for a result and the rise of desc_ready for a descriptor.
    // A ready must be high exactly while its slot is empty, and
    // datagram_done must come in the clock after the take of a descriptor
    // without results or of the last result of a results descriptor. The
    // indices follow the lane model's numbering.
    integer     desc_pushed [0:3];
    integer     results_pushed [0:3];
    reg [3:0]   desc_held_model;
    reg [3:0]   data_held_model;
    reg [3:0]   desc_push_before;
    reg [3:0]   data_push_before;
    integer     slot_index [0:3];
    integer     open_index [0:3];
    integer     open_left [0:3];
    integer     datagrams_done [0:3];
    integer     results_taken [0:3];
    integer     desc_takes = 0;
    integer     result_takes = 0;
    integer     done_pulses = 0;
    integer     sent_pulses = 0;
    reg         reset_before = 1'b1;
    reg [63:0]  slot_desc;
    reg         done_wanted;
    reg         desc_take;
    integer     s_lane;

    initial
        for (s_lane = 0; s_lane < 4; s_lane = s_lane + 1) begin
            desc_pushed[s_lane] = 0;
            results_pushed[s_lane] = 0;
            slot_index[s_lane] = 0;
            open_index[s_lane] = 0;
            open_left[s_lane] = 0;
            datagrams_done[s_lane] = 0;
            results_taken[s_lane] = 0;
        end

    always @(posedge core_clk) begin
        if (host_reset) begin
            desc_held_model = 4'd0;
            data_held_model = 4'd0;
            desc_push_before = 4'd0;
            data_push_before = 4'd0;
        end else begin
            for (s_lane = 0; s_lane < 4; s_lane = s_lane + 1) begin
                // a reset drops whatever the lane had offered
                if (reset_before) begin
                    desc_pushed[s_lane] = lane_desc_next[s_lane];
                    results_pushed[s_lane] = lane_result_next[s_lane];
                    datagrams_done[s_lane] = lane_desc_next[s_lane];
                    results_taken[s_lane] = lane_result_next[s_lane];
                    open_left[s_lane] = 0;
                end
                if (result_sent[s_lane])
                    sent_pulses = sent_pulses + 1;
                if (datagram_done[s_lane])
                    done_pulses = done_pulses + 1;
                done_wanted = 1'b0;

                // descriptor slot
                desc_take = desc_held_model[s_lane] && desc_ready[s_lane];
                if (desc_take) begin
                    desc_takes = desc_takes + 1;
                    slot_desc = lane_descs[s_lane][slot_index[s_lane] % QUEUE];
                    if (open_left[s_lane] != 0)
                        fail("descriptor taken with results of the previous one still due");
                    if (slot_desc[58:52] == 7'd0) begin
                        done_wanted = 1'b1;
                        datagrams_done[s_lane] = slot_index[s_lane] + 1;
                    end else begin
                        open_index[s_lane] = slot_index[s_lane];
                        open_left[s_lane] = slot_desc[58:52];
                    end
                end
                desc_held_model[s_lane] = (desc_held_model[s_lane] && !desc_take) || desc_push_before[s_lane];
                if (!reset_before) begin
                    if (desc_ready[s_lane] && desc_held_model[s_lane])
                        fail("desc_ready high in the clock after a push");
                    if (!desc_ready[s_lane] && !desc_held_model[s_lane])
                        fail("desc_ready low with the descriptor slot empty");
                end

                // result slot
                if (result_sent[s_lane]) begin
                    result_takes = result_takes + 1;
                    if (!data_held_model[s_lane])
                        fail("result_sent without a result in the slot a clock before");
                    if (open_left[s_lane] == 0) begin
                        fail("result taken with no results descriptor open");
                    end else begin
                        results_taken[s_lane] = results_taken[s_lane] + 1;
                        open_left[s_lane] = open_left[s_lane] - 1;
                        if (open_left[s_lane] == 0) begin
                            if (done_wanted)
                                fail("two datagrams of one lane finished in one clock");
                            done_wanted = 1'b1;
                            datagrams_done[s_lane] = open_index[s_lane] + 1;
                        end
                    end
                end
                data_held_model[s_lane] = (data_held_model[s_lane] && !result_sent[s_lane]) ||
                                          data_push_before[s_lane];
                if (!reset_before) begin
                    if (data_ready[s_lane] && data_held_model[s_lane])
                        fail("data_ready high while the result slot is full");
                    if (!data_ready[s_lane] && !data_held_model[s_lane])
                        fail("data_ready low with the result slot empty");
                end

                if (datagram_done[s_lane] && !done_wanted)
                    fail("datagram_done with no datagram finished a clock before");
                if (!datagram_done[s_lane] && done_wanted)
                    fail("datagram_done missing a clock after a datagram finished");

                // pushes of this clock fill the slots for the next
                desc_push_before[s_lane] = desc_valid[s_lane] && desc_ready[s_lane];
                data_push_before[s_lane] = data_valid[s_lane] && data_ready[s_lane];
                if (desc_push_before[s_lane]) begin
                    slot_index[s_lane] = desc_pushed[s_lane];
                    desc_pushed[s_lane] = desc_pushed[s_lane] + 1;
                end
                if (data_push_before[s_lane])
                    results_pushed[s_lane] = results_pushed[s_lane] + 1;
            end
        end
        reset_before = host_reset;
    end

    // The gatherer's words: ten of header, with the format in word 7, then
    // eleven for each result, and the length that it gives the host side.
    integer     gather_words = 0;
    integer     gather_datagrams = 0;
    reg [15:0]  gather_header [0:9];

    always @(posedge core_clk)
        if (host_reset) begin
            gather_words = 0;
        end else if (dut.gather.out_valid && dut.gather.out_ready) begin
            if (gather_words < 10)
                gather_header[gather_words] = dut.gather.out_data;
            gather_words = gather_words + 1;
            if (dut.gather.out_last) begin
                if (gather_words != 10 + 11 * gather_header[5])
                    fail("gatherer words do not make 10 of header and 11 a result");
                if (gather_header[7] !== 16'h0200)
                    fail("gatherer header word 7 is not 16'h0200");
                if (dut.gather.out_length !== 20 + 22 * gather_header[5])
                    fail("gatherer length is not 20 bytes and 22 a result");
                gather_datagrams = gather_datagrams + 1;
                gather_words = 0;
            end
        end

    // every descriptor and result offered has been finished, and nothing
    // waits in a slot
    task check_slots_empty;
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                expect_equal(datagrams_done[lane], lane_desc_count[lane], "descriptors finished by datagram_done");
                expect_equal(results_taken[lane], lane_result_count[lane], "results reported by result_sent");
                expect_equal(desc_pushed[lane], lane_desc_count[lane], "descriptors pushed");
                expect_equal(results_pushed[lane], lane_result_count[lane], "results pushed");
                expect_equal({desc_held_model[lane], data_held_model[lane]}, 2'b00, "slots left full");
            end
        end
    endtask

    // descriptor fields in the lane's packing
    function [63:0] make_desc(input [3:0] kind, input last, input [6:0] count, input [3:0] status,
                              input [15:0] sequence_number, input [15:0] second, input [12:0] records,
                              input [12:0] results);
        begin
            make_desc = {kind, last, count, status, sequence_number, 32'd0};
            if (kind == 4'd1)
                make_desc[31:0] = {second[5:0], records, results};
            else
                make_desc[31:16] = second;
        end
    endfunction

    // expected datagrams in the order the lanes pushed them
    integer datagram_number [0:3];

    task queue_datagram(input integer lane, input [63:0] descriptor);
        integer i;
        begin
            lane_descs[lane][lane_desc_count[lane] % QUEUE] = descriptor;
            for (i = 0; i < descriptor[58:52]; i = i + 1) begin
                lane_results[lane][lane_result_count[lane] % RESULTS] =
                    {$urandom, $urandom, $urandom, $urandom, $urandom, 16'h0} >> 16;
                lane_result_count[lane] = lane_result_count[lane] + 1;
            end
            lane_desc_count[lane] = lane_desc_count[lane] + 1;
        end
    endtask

    // check one results datagram against the lane's queues
    integer checked_desc [0:3];
    integer checked_result [0:3];

    task check_datagram(input integer f, input integer lane);
        reg [63:0] d;
        integer i;
        integer count;
        reg [175:0] r;
        begin
            d = lane_descs[lane][checked_desc[lane] % QUEUE];
            count = d[58:52];
            check_ip(f, SINK_MAC, SINK_IP, 16'hDA01, SINK_PORT, 20 + 22 * count);
            expect_equal(in16(f, 42), 16'hDA66, "datagram magic");
            expect_equal(in_byte(f, 44), d[63:60], "datagram type");
            expect_equal(in_byte(f, 45), lane, "datagram lane");
            expect_equal(in16(f, 46), datagram_number[lane], "datagram number");
            expect_equal(in16(f, 48), d[47:32], "datagram sequence");
            expect_equal(in16(f, 50), d[63:60] == 4'd1 ? {10'd0, d[31:26]} : d[31:16], "datagram fragment or number");
            expect_equal(in16(f, 52), count, "datagram result count");
            expect_equal(in_byte(f, 54), {7'd0, d[59]}, "datagram flags");
            expect_equal(in_byte(f, 55), {4'd0, d[51:48]}, "datagram status");
            expect_equal(in_byte(f, 56), 8'd2, "datagram format byte");
            expect_equal(in_byte(f, 57), 8'd0, "datagram byte 15");
            expect_equal(in16(f, 58), d[63:60] == 4'd1 && d[59] ? {3'd0, d[25:13]} : 16'd0, "datagram total records");
            expect_equal(in16(f, 60), d[63:60] == 4'd1 && d[59] ? {3'd0, d[12:0]} : 16'd0, "datagram total results");
            for (i = 0; i < count; i = i + 1) begin
                r = lane_results[lane][checked_result[lane] % RESULTS];
                expect_equal({in32(f, 62 + 22 * i), in16(f, 66 + 22 * i)}, r[175:128], "result key and count");
                expect_equal({in32(f, 68 + 22 * i), in32(f, 72 + 22 * i)}, r[127:64], "result sum");
                expect_equal(in32(f, 76 + 22 * i), r[63:32], "result minimum");
                expect_equal(in32(f, 80 + 22 * i), r[31:0], "result maximum");
                checked_result[lane] = checked_result[lane] + 1;
            end
            checks = checks + 1;
            if (datagrams_done[lane] <= checked_desc[lane])
                fail("datagram on the wire before its datagram_done");
            if (results_taken[lane] < checked_result[lane])
                fail("datagram on the wire before result_sent for each of its results");
            checked_desc[lane] = checked_desc[lane] + 1;
            datagram_number[lane] = datagram_number[lane] + 1;
        end
    endtask

    // next lane in round robin among those with datagrams left
    integer last_lane = 3;

    function integer next_lane(input integer after);
        integer k;
        integer candidate;
        begin
            next_lane = -1;
            for (k = 4; k >= 1; k = k - 1) begin
                candidate = (after + k) % 4;
                if (checked_desc[candidate] < lane_desc_count[candidate])
                    next_lane = candidate;
            end
        end
    endfunction

    task check_results_in_order(input integer how_many);
        integer n;
        integer lane;
        begin
            for (n = 0; n < how_many; n = n + 1) begin
                next_frame(400);
                if (frame < 0)
                    n = how_many;
                else begin
                    lane = next_lane(last_lane);
                    if (in16(frame, 36) != SINK_PORT || lane < 0) begin
                        fail("expected a result datagram");
                    end else begin
                        expect_equal(in_byte(frame, 45), lane, "round robin lane");
                        check_datagram(frame, lane);
                        last_lane = lane;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // common steps

    // An answer is pending only once it is whole, so datagrams that the
    // enable lets through can leave ahead of it. They are checked here and
    // counted in results_before_reply.
    integer results_before_reply;

    task configure_results(input enable);
        reg seen;
        begin
            operation(0, 8'd2, 16'h0014, {16'd0, SINK_MAC[47:32]}, 2'd0, {16'd0, SINK_MAC[47:32]});
            operation(1, 8'd2, 16'h0015, SINK_MAC[31:0], 2'd0, SINK_MAC[31:0]);
            operation(2, 8'd2, 16'h0016, SINK_IP, 2'd0, SINK_IP);
            operation(3, 8'd2, 16'h0017, {16'd0, SINK_PORT}, 2'd0, {16'd0, SINK_PORT});
            operation(4, 8'd2, 16'h0018, {31'd0, enable}, 2'd0, {31'd0, enable});
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0C0F, 5);
            send_frame(1'b0);
            results_before_reply = 0;
            seen = 1'b0;
            while (!seen) begin
                next_frame(200);
                if (frame < 0) begin
                    seen = 1'b1;
                end else if (!enable || in16(frame, 36) == HOST_PORT) begin
                    in_taken = in_taken - 1;
                    check_reply(16'h0C0F, 5);
                    seen = 1'b1;
                end else begin
                    check_result_frame(frame);
                    results_before_reply = results_before_reply + 1;
                end
            end
        end
    endtask

    task test_arp;
        begin
            build_arp(48'hFFFF_FFFF_FFFF, HOST_MAC, HOST_IP, CARD_IP, 16'd1);
            send_frame(1'b0);
            next_frame(50);
            if (frame >= 0) begin
                expect_equal(in48(frame, 0), HOST_MAC, "ARP destination MAC");
                expect_equal(in48(frame, 6), CARD_MAC, "ARP source MAC");
                expect_equal(in16(frame, 12), 16'h0806, "ARP ethertype");
                expect_equal(in16(frame, 14), 16'h0001, "ARP hardware type");
                expect_equal(in16(frame, 16), 16'h0800, "ARP protocol type");
                expect_equal(in16(frame, 18), 16'h0604, "ARP sizes");
                expect_equal(in16(frame, 20), 16'h0002, "ARP reply opcode");
                expect_equal(in48(frame, 22), CARD_MAC, "ARP sender MAC");
                expect_equal(in32(frame, 28), CARD_IP, "ARP sender IP");
                expect_equal(in48(frame, 32), HOST_MAC, "ARP target MAC");
                expect_equal(in32(frame, 38), HOST_IP, "ARP target IP");
                expect_equal(in_length[frame], 60, "ARP reply length with padding");
            end

            // unicast to our MAC also works
            build_arp(CARD_MAC, SINK_MAC, SINK_IP, CARD_IP, 16'd1);
            send_frame(1'b0);
            next_frame(50);
            if (frame >= 0)
                expect_equal(in32(frame, 38), SINK_IP, "ARP target IP");

            // another address, an ARP reply and a foreign MAC are ignored
            build_arp(48'hFFFF_FFFF_FFFF, HOST_MAC, HOST_IP, CARD_IP + 1, 16'd1);
            send_frame(1'b0);
            build_arp(48'hFFFF_FFFF_FFFF, HOST_MAC, HOST_IP, CARD_IP, 16'd2);
            send_frame(1'b0);
            build_arp(SINK_MAC, HOST_MAC, HOST_IP, CARD_IP, 16'd1);
            send_frame(1'b0);
            expect_silence(30);
        end
    endtask

    task test_registers;
        integer before_writes;
        integer i;
        begin
            before_writes = lane_writes[2];
            operation(0, 8'd1, 16'h0000, 32'd0, 2'd0, CARD_ID);
            operation(1, 8'd2, 16'h0002, 32'h1234_5678, 2'd0, 32'h1234_5678);
            operation(2, 8'd1, 16'h0002, 32'd0, 2'd0, 32'h1234_5678);
            operation(3, 8'd1, 16'h0013, 32'd0, 2'd1, 32'd0);
            operation(4, 8'd3, 16'h0002, 32'hCAFE_F00D, 2'd2, 32'hCAFE_F00D);
            operation(5, 8'd1, 16'h0003, 32'd0, 2'd0, 32'h0000_06A1);
            operation(6, 8'd1, 16'h0141, 32'd0, 2'd0, 32'hC0DE_0101);
            operation(7, 8'd2, 16'h0188, 32'h0000_0001, 2'd0, 32'h0000_0001);
            operation(8, 8'd1, 16'h01D2, 32'd0, 2'd0, 32'hC0DE_0312);
            operation(9, 8'd1, 16'h0103, 32'd0, 2'd1, 32'd0);
            operation(10, 8'd2, 16'h0200, 32'h5555_5555, 2'd1, 32'h5555_5555);
            operation(11, 8'd1, 16'h0010, 32'd0, 2'd0, {16'd0, CARD_MAC[47:32]});
            operation(12, 8'd1, 16'h0012, 32'd0, 2'd0, CARD_IP);
            operation(13, 8'd2, 16'h0020, 32'h0000_0022, 2'd0, 32'h0000_0022);
            operation(14, 8'd2, 16'h0100, 32'h0000_0003, 2'd0, 32'h0000_0003);
            operation(15, 8'd1, 16'h0100, 32'd0, 2'd0, 32'h0000_0001);
            operation(16, 8'd0, 16'h0000, 32'h0000_0000, 2'd2, 32'd0);
            operation(17, 8'd1, 16'h0042, 32'd0, 2'd0, 32'd0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'hBEEF, 18);
            send_frame(1'b0);
            check_reply(16'hBEEF, 18);
            expect_equal(lane_writes[2] - before_writes, 1, "lane 2 writes");
            expect_equal(lane_write_addr[2], 6'h08, "lane 2 write offset");
            expect_equal(lane_write_data[2], 32'h1, "lane 2 write data");
            expect_equal(single_pulses[2], 0, "single-error injections on lane 2");
            expect_equal(double_pulses[2], 1, "double-error injections on lane 2");
            expect_equal(training_pulses[0], 1, "training requests on lane 0");
            expect_equal(lane_control, 8'h55, "lane control levels");

            // a request of one operation is padded to the minimum frame
            operation(0, 8'd1, 16'h0001, 32'd0, 2'd0, 32'd0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0001, 1);
            send_frame(1'b0);
            check_reply(16'h0001, 1);

            // a request of 64 operations, all reads of SCRATCH
            for (i = 0; i < 64; i = i + 1)
                operation(i, 8'd1, 16'h0002, i, 2'd0, 32'h1234_5678);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0040, 64);
            send_frame(1'b0);
            check_reply(16'h0040, 64);

            // bad magic, 65 operations and a UDP length too short are ignored
            operation(0, 8'd2, 16'h0002, 32'hDEAD_0001, 2'd0, 32'd0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0002, 1);
            put16(42, 16'hDA68);
            send_frame(1'b0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0003, 1);
            put16(46, 16'd65);
            send_frame(1'b0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0004, 1);
            put16(38, 16'd23);
            send_frame(1'b0);
            expect_silence(30);
            operation(0, 8'd1, 16'h0002, 32'd0, 2'd0, 32'h1234_5678);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0005, 1);
            send_frame(1'b0);
            check_reply(16'h0005, 1);
        end
    endtask

    task test_bad_fcs;
        begin
            operation(0, 8'd2, 16'h0002, 32'hBAD0_0FC5, 2'd0, 32'hBAD0_0FC5);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0BAD, 1);
            send_frame(1'b1);
            expect_silence(30);
            operation(0, 8'd1, 16'h0002, 32'd0, 2'd0, 32'd0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h600D, 1);
            send_frame(1'b0);
            check_reply(16'h600D, 1);
        end
    endtask

    task test_filter;
        begin
            operation(0, 8'd2, 16'h0002, 32'h0BAD_0BAD, 2'd0, 32'h0BAD_0BAD);
            build_request(SINK_MAC, CARD_IP, 16'hDA00, 16'h0F01, 1);
            send_frame(1'b0);
            build_request(48'hFFFF_FFFF_FFFF, CARD_IP, 16'hDA00, 16'h0F02, 1);
            send_frame(1'b0);
            build_request(CARD_MAC, CARD_IP + 1, 16'hDA00, 16'h0F03, 1);
            send_frame(1'b0);
            build_request(CARD_MAC, CARD_IP, 16'hDA01, 16'h0F04, 1);
            send_frame(1'b0);
            // a corrupted IPv4 header checksum
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0F05, 1);
            put16(24, 16'h0000);
            send_frame(1'b0);
            // a fragment
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0F06, 1);
            put16(20, 16'h2000);
            put16(24, 16'h0000);
            send_frame(1'b0);
            expect_silence(30);
            operation(0, 8'd1, 16'h0002, 32'd0, 2'd0, 32'd0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0F07, 1);
            send_frame(1'b0);
            check_reply(16'h0F07, 1);
        end
    endtask

    task test_gatherer;
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                datagram_number[lane] = 0;
                checked_desc[lane] = 0;
                checked_result[lane] = 0;
            end
            data_stall_percent = 30;
            // lane 0: two full fragments and a short final one
            queue_datagram(0, make_desc(4'd1, 1'b0, 7'd64, 4'd0, 16'h0100, 16'd0, 13'd0, 13'd0));
            queue_datagram(0, make_desc(4'd1, 1'b0, 7'd64, 4'd0, 16'h0100, 16'd1, 13'd0, 13'd0));
            queue_datagram(0, make_desc(4'd1, 1'b1, 7'd3, 4'd0, 16'h0100, 16'd2, 13'd4096, 13'd131));
            // lane 1: zero-result final datagrams, one good and one dropped in the merge
            queue_datagram(1, make_desc(4'd1, 1'b1, 7'd0, 4'd0, 16'h0200, 16'd0, 13'd0, 13'd0));
            queue_datagram(1, make_desc(4'd1, 1'b1, 7'd0, 4'd7, 16'h0201, 16'd0, 13'd1000, 13'd0));
            queue_datagram(1, make_desc(4'd1, 1'b1, 7'd1, 4'd0, 16'h0202, 16'd0, 13'd1, 13'd1));
            // lane 2: a drop report and a sender restart
            queue_datagram(2, make_desc(4'd2, 1'b0, 7'd0, 4'd8, 16'h0300, 16'h0304, 13'd0, 13'd0));
            queue_datagram(2, make_desc(4'd3, 1'b0, 7'd0, 4'd0, 16'h0304, 16'h7000, 13'd0, 13'd0));
            // lane 3: lane restarted, then a single-result partition
            queue_datagram(3, make_desc(4'd4, 1'b0, 7'd0, 4'd0, 16'd0, 16'd0, 13'd0, 13'd0));
            queue_datagram(3, make_desc(4'd1, 1'b1, 7'd1, 4'd0, 16'h0400, 16'd0, 13'd64, 13'd1));

            // Nothing leaves while RESULT_ENABLE is clear. Each lane's first
            // descriptor and result still move into the gatherer's slots.
            configure_results(1'b0);
            expect_silence(20);
            for (lane = 0; lane < 4; lane = lane + 1) begin
                expect_equal(lane_desc_next[lane], 1, "descriptors in the slot while disabled");
                expect_equal(lane_result_next[lane], lane == 2 ? 0 : 1, "results in the slot while disabled");
            end
            expect_equal(done_pulses + sent_pulses, 0, "pulses while disabled");

            configure_results(1'b1);
            check_results_in_order(10 - results_before_reply);

            // more once the first are done, including the datagram counter
            // running on from where it was
            for (lane = 0; lane < 4; lane = lane + 1)
                queue_datagram(lane, make_desc(4'd1, 1'b1, 7'd2, 4'd0, 16'h0500 + lane, 16'd0, 13'd2, 13'd2));
            check_results_in_order(4);
            expect_silence(20);
            data_stall_percent = 0;
            expect_equal(gather_datagrams, 14, "datagrams counted at the gatherer's output");
        end
    endtask

    // one result datagram in round-robin order
    task check_result_frame(input integer f);
        integer lane;
        begin
            lane = next_lane(last_lane);
            if (in16(f, 36) != SINK_PORT || lane < 0) begin
                fail("expected a result datagram");
            end else begin
                expect_equal(in_byte(f, 45), lane, "round robin lane");
                check_datagram(f, lane);
                last_lane = lane;
            end
        end
    endtask

    // write RESULT_ENABLE while results flow, checking them until the reply
    task set_enable(input enable, input [15:0] tag);
        reg seen;
        begin
            operation(0, 8'd2, 16'h0018, {31'd0, enable}, 2'd0, {31'd0, enable});
            build_request(CARD_MAC, CARD_IP, 16'hDA00, tag, 1);
            send_frame(1'b0);
            seen = 1'b0;
            while (!seen) begin
                next_frame(400);
                if (frame < 0) begin
                    seen = 1'b1;
                end else if (in16(frame, 36) == HOST_PORT) begin
                    in_taken = in_taken - 1;
                    check_reply(tag, 1);
                    seen = 1'b1;
                end else begin
                    check_result_frame(frame);
                end
            end
        end
    endtask

    // With the gatherer stopped the lanes hold valid high on full slots for
    // thousands of clocks. The slots must take no further word, and every
    // descriptor and result must still leave exactly once and in order.
    task hold_stopped(input integer hold_clocks);
        integer lane;
        integer takes_before;
        integer pushes_before;
        integer pushes;
        begin
            // let a datagram already started finish
            repeat (2000) @(posedge core_clk);
            takes_before = desc_takes + result_takes;
            pushes_before = 0;
            for (lane = 0; lane < 4; lane = lane + 1)
                pushes_before = pushes_before + lane_desc_next[lane] + lane_result_next[lane];
            repeat (hold_clocks) @(posedge core_clk);
            expect_equal(desc_takes + result_takes - takes_before, 0, "gatherer takes while stopped");
            pushes = 0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                pushes = pushes + lane_desc_next[lane] + lane_result_next[lane];
                if (lane_desc_next[lane] < lane_desc_count[lane]) begin
                    expect_equal({desc_valid[lane], desc_ready[lane], desc_held_model[lane]}, 3'b101,
                                 "descriptor valid, ready and slot while stopped");
                end
                if (lane_result_next[lane] < lane_result_count[lane] && data_valid[lane])
                    expect_equal({data_ready[lane], data_held_model[lane]}, 2'b01,
                                 "result ready and slot while stopped");
            end
            expect_equal(pushes - pushes_before, 0, "lane words pushed while stopped");
            while (in_taken < in_count) begin
                next_frame(1);
                check_result_frame(frame);
            end
            $display("stopped for %0d clocks after %0d datagrams and %0d results", hold_clocks,
                     desc_takes, result_takes);
        end
    endtask

    task test_gatherer_stall;
        integer lane;
        integer n;
        integer left;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                datagram_number[lane] = 0;
                checked_desc[lane] = 0;
                checked_result[lane] = 0;
            end
            data_stall_percent = 20;
            configure_results(1'b0);
            for (n = 0; n < 6; n = n + 1) begin
                queue_datagram(0, make_desc(4'd1, n == 5, n == 5 ? 7'd7 : 7'd64, 4'd0, 16'h0A00, n, 13'd900, 13'd327));
                queue_datagram(1, make_desc(4'd1, 1'b1, n[0] ? 7'd1 : 7'd0, 4'd0, 16'h0B00 + n, 16'd0, 13'd1, {12'd0, n[0]}));
                queue_datagram(2, n[0] ? make_desc(4'd1, 1'b1, 7'd45, 4'd0, 16'h0C00 + n, 16'd0, 13'd50, 13'd45)
                                       : make_desc(4'd2, 1'b0, 7'd0, 4'd1, 16'h0C00 + n, 16'h0C00 + n, 13'd0, 13'd0));
                queue_datagram(3, make_desc(4'd1, n == 5, 7'd17 * n[1:0], 4'd0, 16'h0D00, n, 13'd200, 13'd102));
            end

            // stopped from the start, so the slots fill once and stay full
            hold_stopped(3000);

            // cleared and set again twice while datagrams flow
            for (n = 0; n < 2; n = n + 1) begin
                set_enable(1'b1, 16'h5700 + 2 * n);
                repeat (1500 + 300 * n) @(posedge core_clk);
                set_enable(1'b0, 16'h5701 + 2 * n);
                hold_stopped(2500 + 1000 * n);
            end

            set_enable(1'b1, 16'h5710);
            left = 0;
            for (lane = 0; lane < 4; lane = lane + 1)
                left = left + lane_desc_count[lane] - checked_desc[lane];
            check_results_in_order(left);
            expect_silence(20);
            data_stall_percent = 0;
            $display("%0d datagrams and %0d results taken, %0d datagram_done and %0d result_sent pulses",
                     desc_takes, result_takes, done_pulses, sent_pulses);
        end
    endtask

    // full datagrams on every lane must leave back to back at line rate,
    // and a register request in the middle must not wait long
    task test_back_to_back;
        integer lane;
        integer n;
        integer first;
        integer results_between;
        integer sent_at;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                datagram_number[lane] = 0;
                checked_desc[lane] = 0;
                checked_result[lane] = 0;
            end
            configure_results(1'b1);
            first = in_count;
            for (n = 0; n < 6; n = n + 1)
                for (lane = 0; lane < 4; lane = lane + 1)
                    queue_datagram(lane, make_desc(4'd1, n == 5, 7'd64, 4'd0, 16'h0600 + lane, n, 13'd384, 13'd384));

            // wait for a few frames, then ask for a register
            while (in_count < first + 3)
                @(posedge tx_clk);
            operation(0, 8'd1, 16'h0000, 32'd0, 2'd0, CARD_ID);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0B2B, 1);
            send_frame(1'b0);
            sent_at = in_count;
            results_between = -1;
            n = 0;
            while (n < 24 || results_between < 0) begin
                next_frame(400);
                if (frame < 0)
                    n = 99;
                else if (in16(frame, 36) == HOST_PORT) begin
                    in_taken = in_taken - 1;
                    results_between = frame - sent_at;
                    check_reply(16'h0B2B, 1);
                end else begin
                    lane = next_lane(last_lane);
                    expect_equal(in_byte(frame, 45), lane, "round robin lane");
                    check_datagram(frame, lane);
                    last_lane = lane;
                    if (frame > first)
                        expect_equal(in_gap[frame], 12, "gap before a result frame");
                    n = n + 1;
                end
            end
            checks = checks + 1;
            // at most the frame on the wire, a complete one in the FIFO
            // and the one being written may go first
            if (results_between < 0 || results_between > 3)
                fail("register reply waited too long behind results");
            $display("reply left after %0d result frames that started after the request", results_between);

            // eight requests back to back on the wire, answered in order
            for (n = 0; n < 8; n = n + 1) begin
                operation(0, 8'd2, 16'h0002, n, 2'd0, n);
                build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'h0B00 + n, 1);
                send_frame(1'b0);
            end
            for (n = 0; n < 8; n = n + 1) begin
                operation(0, 8'd2, 16'h0002, n, 2'd0, n);
                check_reply(16'h0B00 + n, 1);
            end
        end
    endtask

    // each clock domain reset alone in mid-traffic, then used in the first
    // clock after the reset ends
    task pulse_rx_reset;
        begin
            @(posedge rx_clk) rx_reset <= 1'b1;
            repeat (3) @(posedge rx_clk);
            rx_reset <= 1'b0;
        end
    endtask

    task test_resets;
        integer i;
        integer lane;
        integer base;
        integer got;
        integer last_number;
        begin
            // receive reset in the middle of a request on the wire
            operation(0, 8'd2, 16'h0002, 32'h0000_0A0A, 2'd0, 32'h0000_0A0A);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'hA001, 1);
            fork
                send_frame(1'b0);
                begin
                    repeat (40) @(posedge rx_clk);
                    pulse_rx_reset;
                end
            join
            expect_silence(20);

            // a frame starting in the first clock after the reset ends
            operation(0, 8'd1, 16'h0002, 32'd0, 2'd0, 32'h0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'hA002, 1);
            @(posedge rx_clk) rx_reset <= 1'b1;
            repeat (3) @(posedge rx_clk);
            rx_reset <= 1'b0;
            rx_dv <= 1'b1;
            rx_data <= 8'h55;
            send_frame(1'b0);
            check_reply(16'hA002, 1);

            // receive reset while the core is still reading a long request:
            // the operations cut off are answered as bad opcodes
            for (i = 0; i < 64; i = i + 1)
                operation(i, 8'd1, 16'h0000, i, 2'd0, CARD_ID);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'hA003, 64);
            send_frame(1'b0);
            repeat (120) @(posedge core_clk);
            pulse_rx_reset;
            next_frame(200);
            if (frame >= 0) begin
                in_taken = in_taken - 1;
                got = 0;
                for (i = 0; i < 64; i = i + 1)
                    if (in_byte(frame, 50 + 8 * i) == 8'd1)
                        got = i + 1;
                $display("long request cut after %0d operations", got);
                checks = checks + 1;
                if (got == 0 || got == 64)
                    fail("receive reset did not cut the request");
                for (i = got; i < 64; i = i + 1)
                    operation(i, 8'd0, 16'h0000, 32'd0, 2'd2, 32'd0);
                // an operation cut in its middle is answered with status 2 and
                // not carried out, so it echoes its own data instead of the ID
                if (in_byte(frame, 51 + 8 * (got - 1)) == 8'd2) begin
                    checks = checks + 1;
                    if (in32(frame, 54 + 8 * (got - 1)) == CARD_ID)
                        fail("an operation cut in its middle was carried out");
                    operation(got - 1, 8'd1, 16'h0000, in32(frame, 54 + 8 * (got - 1)), 2'd2,
                              in32(frame, 54 + 8 * (got - 1)));
                end
                check_reply(16'hA003, 64);
            end
            operation(0, 8'd1, 16'h0000, 32'd0, 2'd0, CARD_ID);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'hA004, 1);
            send_frame(1'b0);
            check_reply(16'hA004, 1);

            // transmit reset while results are on the wire: the frame on
            // the wire and those waiting are lost, later ones are whole
            for (lane = 0; lane < 4; lane = lane + 1) begin
                datagram_number[lane] = 0;
                checked_desc[lane] = lane_desc_count[lane];
                checked_result[lane] = lane_result_count[lane];
            end
            configure_results(1'b1);
            base = lane_desc_count[0];
            for (i = 0; i < 8; i = i + 1)
                queue_datagram(0, make_desc(4'd1, i == 7, 7'd64, 4'd0, 16'h0700, i, 13'd512, 13'd512));
            while (in_count < in_taken + 2)
                @(posedge tx_clk);
            repeat (300) @(posedge tx_clk);
            cut_allowed = cut_frames + 1;
            @(posedge tx_clk) tx_reset <= 1'b1;
            repeat (3) @(posedge tx_clk);
            tx_reset <= 1'b0;
            got = 0;
            last_number = -1;
            next_frame(100);
            while (frame >= 0) begin
                i = in16(frame, 46);
                checks = checks + 1;
                if (i <= last_number)
                    fail("datagram numbers out of order after a transmit reset");
                last_number = i;
                // line the checker up with the datagram that arrived
                checked_desc[0] = base + i;
                checked_result[0] = lane_result_count[0] - 64 * (8 - i);
                datagram_number[0] = i;
                check_datagram(frame, 0);
                got = got + 1;
                if (i == 7)
                    frame = -1;
                else
                    next_frame(100);
            end
            $display("%0d of 8 datagrams arrived around the transmit reset, %0d frames cut", got, cut_frames);
            checks = checks + 1;
            if (last_number != 7 || got >= 8)
                fail("transmit reset lost nothing or lost the last datagram");

            // core reset in mid-traffic clears the registers and counters
            for (i = 0; i < 4; i = i + 1)
                queue_datagram(1, make_desc(4'd1, i == 3, 7'd64, 4'd0, 16'h0800, i, 13'd256, 13'd256));
            repeat (3000) @(posedge core_clk);
            cut_allowed = cut_frames + 1;
            @(posedge core_clk) core_reset <= 1'b1;
            repeat (3) @(posedge core_clk);
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_desc_next[lane] = lane_desc_count[lane];
                lane_result_next[lane] = lane_result_count[lane];
            end
            core_reset <= 1'b0;
            // the frame on the wire may end cut, anything committed before
            // the reset may still leave whole
            repeat (4000) @(posedge tx_clk);
            in_taken = in_count;
            operation(0, 8'd1, 16'h0002, 32'd0, 2'd0, 32'd0);
            operation(1, 8'd1, 16'h0018, 32'd0, 2'd0, 32'd0);
            operation(2, 8'd1, 16'h0016, 32'd0, 2'd0, 32'd0);
            build_request(CARD_MAC, CARD_IP, 16'hDA00, 16'hA005, 3);
            send_frame(1'b0);
            check_reply(16'hA005, 3);
            // the datagram counter starts from zero again
            for (lane = 0; lane < 4; lane = lane + 1) begin
                datagram_number[lane] = 0;
                checked_desc[lane] = lane_desc_count[lane];
                checked_result[lane] = lane_result_count[lane];
            end
            last_lane = 3;
            configure_results(1'b1);
            queue_datagram(2, make_desc(4'd1, 1'b1, 7'd2, 4'd0, 16'h0900, 16'd0, 13'd2, 13'd2));
            check_results_in_order(1);
            cut_allowed = cut_frames;
        end
    endtask

    // ------------------------------------------------------------------

    reg [8*32-1:0] test_name;

    initial begin
        desc_valid = 4'd0;
        data_valid = 4'd0;
        desc = 256'd0;
        data = 704'd0;
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "host_all";

        repeat (10) @(posedge core_clk);
        core_reset <= 1'b0;
        @(posedge rx_clk) rx_reset <= 1'b0;
        @(posedge tx_clk) tx_reset <= 1'b0;
        repeat (20) @(posedge core_clk);

        if (test_name == "host_arp" || test_name == "host_all") test_arp;
        if (test_name == "host_registers" || test_name == "host_all") test_registers;
        if (test_name == "host_bad_fcs" || test_name == "host_all") test_bad_fcs;
        if (test_name == "host_filter" || test_name == "host_all") test_filter;
        if (test_name == "host_gatherer" || test_name == "host_all") test_gatherer;
        if (test_name == "host_back_to_back" || test_name == "host_all") test_back_to_back;
        if (test_name == "host_resets" || test_name == "host_all") test_resets;
        if (test_name == "host_gatherer_stall" || test_name == "host_all") test_gatherer_stall;
        check_slots_empty;

        if (checks == 0)
            fail("no checks ran");
        if (errors == 0)
            $display("PASS %0s: %0d checks", test_name, checks);
        else
            $display("FAIL %0s: %0d errors in %0d checks", test_name, errors, checks);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL %0s: timeout", test_name);
        $finish;
    end

endmodule

`default_nettype wire
