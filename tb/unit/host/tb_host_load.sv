// host_top under the latency budget's worst load: full datagrams and 64-read requests
`timescale 1ns / 1ps
`default_nettype none

module tb_host_load;

    // clocks and resets
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg core_reset = 1'b1;
    reg rx_reset = 1'b1;
    reg tx_reset = 1'b1;

    always #6.6667 core_clk = ~core_clk;
    always #4.0004 rx_clk = ~rx_clk;
    always #4.0 tx_clk = ~tx_clk;

    reg  [7:0]   rx_data = 8'd0;
    reg          rx_dv = 1'b0;
    wire [7:0]   tx_data;
    wire         tx_en;
    wire         tx_er;

    wire [3:0]   desc_ready;
    wire [3:0]   data_ready;
    wire [3:0]   result_sent;
    wire [3:0]   datagram_done;
    reg  [703:0] data = 704'd0;

    wire [3:0]   reg_req;
    wire         reg_we;
    wire [5:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire [7:0]   lane_control;
    wire [3:0]   inject_single;
    wire [3:0]   inject_double;
    wire         flash_clk, flash_cs_n, flash_mosi, reload_n;

    // Every lane always has a 64-result fragment waiting.
    localparam [63:0] FULL_FRAGMENT = {4'd1, 1'b0, 7'd64, 4'd0, 16'h0A00, 32'd0};

    host_top dut (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .pll_locked(1'b1),
        .clock_present(4'hF),
        .lane_active(4'hF),
        .rx_clk(rx_clk),
        .rx_reset(rx_reset),
        .rx_data(rx_data),
        .rx_dv(rx_dv),
        .rx_er(1'b0),
        .tx_clk(tx_clk),
        .tx_reset(tx_reset),
        .tx_data(tx_data),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .desc_valid(4'hF),
        .desc_ready(desc_ready),
        .desc({4{FULL_FRAGMENT}}),
        .data_valid(4'hF),
        .data_ready(data_ready),
        .data(data),
        .result_sent(result_sent),
        .datagram_done(datagram_done),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(128'd0),
        .lane_control(lane_control),
        .inject_single(inject_single),
        .inject_double(inject_double),
        .flash_clk(flash_clk),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(1'b1),
        .reload_n(reload_n)
    );

    always @(posedge core_clk)
        data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    integer errors = 0;

    task fail(input [8*100-1:0] message);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    localparam [47:0] CARD_MAC = 48'h0200_0000_DA66;
    localparam [31:0] CARD_IP = 32'hC0A8_0A02;
    localparam [31:0] CARD_ID = 32'hDA66_0002;
    localparam [47:0] HOST_MAC = 48'h0A1B_2C3D_4E5F;
    localparam [31:0] HOST_IP = 32'hC0A8_0A01;
    localparam [15:0] HOST_PORT = 16'd40001;
    localparam [47:0] SINK_MAC = 48'h0A1B_2C3D_4E60;
    localparam [31:0] SINK_IP = 32'hC0A8_0A09;
    localparam [15:0] SINK_PORT = 16'd50123;

    // steady state: frames measured after the warm-up, the MAC's gap, and
    // the bound on core clocks an operation
    localparam WARM_UP = 8;
    localparam MEASURED = 32;
    localparam GAP = 12;
    localparam CLOCKS_PER_OPERATION = 11;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ value[i]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // requests towards the card

    reg [7:0]  out_frame [0:1023];
    integer    out_length;
    reg [7:0]  op_code [0:63];
    reg [15:0] op_addr [0:63];
    reg [31:0] op_data [0:63];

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

    task build_request(input [15:0] tag, input integer count);
        integer i;
        integer udp_bytes;
        reg [31:0] sum;
        begin
            udp_bytes = 16 + 8 * count;
            for (i = 0; i < 1024; i = i + 1)
                out_frame[i] = 8'd0;
            put16(0, CARD_MAC[47:32]);
            put32(2, CARD_MAC[31:0]);
            put16(6, HOST_MAC[47:32]);
            put32(8, HOST_MAC[31:0]);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, 20 + udp_bytes);
            put16(18, tag);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put32(26, HOST_IP);
            put32(30, CARD_IP);
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {out_frame[i], out_frame[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
            put16(34, HOST_PORT);
            put16(36, 16'hDA00);
            put16(38, udp_bytes);
            put16(42, 16'hDA67);
            put16(44, tag);
            put16(46, count);
            for (i = 0; i < count; i = i + 1) begin
                out_frame[50 + 8 * i] = op_code[i];
                put16(52 + 8 * i, op_addr[i]);
                put32(54 + 8 * i, op_data[i]);
            end
            out_length = 50 + 8 * count;
            if (out_length < 60)
                out_length = 60;
        end
    endtask

    task send_frame;
        integer i;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 0; i < out_length; i = i + 1)
                crc = crc_byte(crc, out_frame[i]);
            crc = ~crc;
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

    // frames from the card, with the idle clocks before each

    localparam KIND_ANSWER = 1;
    localparam KIND_RESULTS = 2;

    reg [7:0]  in_bytes [0:1535];
    integer    in_length = 0;
    reg [31:0] in_crc;
    reg        in_frame = 1'b0;
    reg        after_sfd = 1'b0;
    integer    idle_run = 0;
    integer    tx_clocks = 0;
    integer    frame_start = 0;
    integer    frame_gap = 0;

    integer    frames = 0;
    integer    answers = 0;
    integer    results = 0;
    integer    first_answer = -1;
    integer    previous_kind = 0;
    integer    measured = 0;
    integer    gap_worst = 0;
    integer    gap_sum = 0;
    integer    window_start = 0;
    integer    window_end = 0;
    reg [15:0] next_tag = 16'h1000;
    integer    kind;
    integer    k;

    function [15:0] in16(input integer at);
        in16 = {in_bytes[at], in_bytes[at + 1]};
    endfunction

    function [31:0] in32(input integer at);
        in32 = {in16(at), in16(at + 2)};
    endfunction

    task check_answer;
        begin
            if (in16(36) != HOST_PORT || in16(38) != 8 + 8 + 8 * 64 || in16(44) != next_tag || in16(46) != 64)
                fail("answer with a wrong port, length, tag or count");
            for (k = 0; k < 64; k = k + 1)
                if (in_bytes[50 + 8 * k] != 8'd1 || in_bytes[51 + 8 * k] != 8'd0 ||
                    in16(52 + 8 * k) != 16'h0000 || in32(54 + 8 * k) != CARD_ID)
                    fail("answer operation is not a good read of ID");
            next_tag = next_tag + 1'b1;
        end
    endtask

    always @(posedge tx_clk) begin
        tx_clocks = tx_clocks + 1;
        if (tx_en) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                after_sfd = 1'b0;
                in_length = 0;
                in_crc = 32'hFFFFFFFF;
                frame_gap = idle_run;
                frame_start = tx_clocks;
            end
            if (tx_er)
                fail("transmit error byte");
            if (!after_sfd) begin
                after_sfd = tx_data == 8'hD5;
            end else begin
                if (in_length < 1536)
                    in_bytes[in_length] = tx_data;
                in_length = in_length + 1;
                in_crc = crc_byte(in_crc, tx_data);
            end
            idle_run = 0;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                if (in_crc != 32'hDEBB20E3)
                    fail("frame with a bad FCS");
                kind = 0;
                if (in16(34) == 16'hDA00) begin
                    kind = KIND_ANSWER;
                    if (in16(46) == 16'd64) begin
                        if (first_answer < 0)
                            first_answer = frames;
                        check_answer;
                        answers = answers + 1;
                    end
                end else if (in16(34) == 16'hDA01) begin
                    kind = KIND_RESULTS;
                    if (in16(38) != 8 + 20 + 22 * 64)
                        fail("results datagram that is not 64 results");
                    results = results + 1;
                end else begin
                    fail("frame that is neither an answer nor a results datagram");
                end

                // steady state: every gap is the MAC's own, and the kinds alternate
                if (first_answer >= 0 && frames >= first_answer + WARM_UP && measured < MEASURED) begin
                    if (measured == 0)
                        window_start = frame_start;
                    if (measured % 2 == 0)
                        window_end = frame_start;
                    measured = measured + 1;
                    gap_sum = gap_sum + frame_gap;
                    if (frame_gap > gap_worst)
                        gap_worst = frame_gap;
                    if (frame_gap > GAP)
                        $display("ERROR %0t: %0d idle clocks before frame %0d (%0s), %0d allowed", $time,
                                 frame_gap, frames, kind == KIND_ANSWER ? "answer" : "results", GAP);
                    if (kind == previous_kind)
                        fail("two frames of one kind in a row under load");
                end
                previous_kind = kind;
                frames = frames + 1;
            end
            idle_run = idle_run + 1;
        end
    end

    // core clocks from a load request's first operation byte to the answer
    // of its last bus access

    integer core_clocks = 0;
    integer rx_byte = 0;
    integer request_first = 0;
    integer acks_seen = 0;
    integer requests_timed = 0;
    integer build_worst = 0;
    integer build_sum = 0;

    always @(posedge core_clk) begin
        core_clocks = core_clocks + 1;
        if (dut.rx_valid && dut.rx_ready) begin
            if (rx_byte == 50) begin
                request_first = core_clocks;
                acks_seen = 0;
            end
            rx_byte = dut.rx_last ? 0 : rx_byte + 1;
        end
        if (dut.bus_ack) begin
            acks_seen = acks_seen + 1;
            if (acks_seen == 64) begin
                requests_timed = requests_timed + 1;
                build_sum = build_sum + core_clocks - request_first;
                if (core_clocks - request_first > build_worst)
                    build_worst = core_clocks - request_first;
            end
        end
    end

    // the host: configure, then keep three 64-read requests outstanding

    integer sent = 0;
    integer i;

    initial begin
        repeat (10) @(posedge core_clk);
        core_reset <= 1'b0;
        @(posedge rx_clk) rx_reset <= 1'b0;
        @(posedge tx_clk) tx_reset <= 1'b0;
        repeat (20) @(posedge core_clk);

        op_code[0] = 8'd2; op_addr[0] = 16'h0014; op_data[0] = {16'd0, SINK_MAC[47:32]};
        op_code[1] = 8'd2; op_addr[1] = 16'h0015; op_data[1] = SINK_MAC[31:0];
        op_code[2] = 8'd2; op_addr[2] = 16'h0016; op_data[2] = SINK_IP;
        op_code[3] = 8'd2; op_addr[3] = 16'h0017; op_data[3] = {16'd0, SINK_PORT};
        op_code[4] = 8'd2; op_addr[4] = 16'h0018; op_data[4] = 32'd1;
        build_request(16'h0C0F, 5);
        send_frame;

        for (i = 0; i < 64; i = i + 1) begin
            op_code[i] = 8'd1;
            op_addr[i] = 16'h0000;
            op_data[i] = i;
        end
        while (measured < MEASURED) begin
            if (sent < answers + 3) begin
                build_request(16'h1000 + sent, 64);
                send_frame;
                sent = sent + 1;
            end else begin
                @(posedge rx_clk);
            end
        end

        if (requests_timed == 0)
            fail("no request timed");
        $display("steady state: %0d frames, %0d answers and %0d results datagrams in all", measured, answers, results);
        $display("idle tx clocks before a frame: worst %0d, mean %0.2f, the MAC's gap %0d", gap_worst,
                 1.0 * gap_sum / measured, GAP);
        $display("answer and results frame pair: %0.2f us", (window_end - window_start) * 0.008 / ((measured - 1) / 2));
        $display("request of 64 operations: worst %0d core clocks, %0.2f an operation (mean %0.2f), %0d allowed",
                 build_worst, build_worst / 64.0, build_sum / 64.0 / requests_timed, CLOCKS_PER_OPERATION);
        if (gap_worst > GAP)
            fail("the port idles longer than the inter-frame gap under load");
        if (build_worst > 64 * CLOCKS_PER_OPERATION)
            fail("a request of 64 operations takes too many clocks");
        if (errors == 0)
            $display("PASS host_load: %0d frames measured", measured);
        else
            $display("FAIL host_load: %0d errors", errors);
        $finish;
    end

    initial begin
        #3_000_000;
        $display("FAIL host_load: timeout with %0d frames measured", measured);
        $finish;
    end

endmodule

`default_nettype wire
