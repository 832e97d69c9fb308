// Behavioural stand-in for card_top, used to check the testbench itself
//
// It trains and frames every link at the pins, grants credits a little after
// each partition's final block, answers ARP and register requests, and sends
// the reference model's expected datagrams for the partitions it received.
// With +PLANT_FAULT it plants one fault in its datagrams, which the
// scoreboard must see.
`default_nettype none
`timescale 1ns / 1ps

module card_standin (
    input  wire        ref_clk,
    input  wire        reset_n,
    output wire        reload_n,
    output wire [7:0]  led,
    input  wire [3:0]  link_clk,
    input  wire [31:0] link_data,
    output wire [3:0]  link_status,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output logic [3:0] rgmii_txd,
    output logic       rgmii_tx_ctl,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n
);
    import tb_pkg::*;

    localparam int LANES = 4;

    wire core_clk;
    wire tx_clk;
    wire tx_clk90;
    wire locked;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(4)
    ) pll (
        .CLKI(ref_clk), .CLKFB(core_clk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(tx_clk), .CLKOS2(tx_clk90), .CLKOS3(),
        .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    USRMCLK flash_clock (.USRMCLKI(1'b0), .USRMCLKTS(1'b0));

    // names that the reset test reaches into, not used here
    wire       core_reset = ~locked;
    wire [3:0] core_reset_lane = {4{~locked}};
    wire       tx_reset = ~locked;
    wire       rx_reset = ~reset_n;
    wire [3:0] lane_reset = 4'h0;
    wire [3:0] lane_sclk = link_clk;

    assign reload_n = 1'b1;
    assign led = 8'h00;
    assign mdc = 1'b0;
    assign mdio = 1'bz;
    assign phy_reset_n = reset_n;
    assign flash_cs_n = 1'b1;
    assign flash_mosi = 1'b0;
    assign flash_wp_n = 1'b1;
    assign flash_hold_n = 1'b1;

    scoreboard #(.LANES(LANES)) expect_store ();

    // +PLANT_FAULT or +PLANT_FAULT=maximum, minimum, format, split or merge
    string plant;
    bit plant_done = 1'b0;
    bit loaded = 1'b0;
    int link_errors = 0;
    int partitions_done [0:LANES-1];
    int datagrams_sent [0:LANES-1];
    int done_seq [0:LANES*256-1];
    int done_head [0:LANES-1];
    int done_tail [0:LANES-1];

    initial begin
        string folder;
        plant = "";
        if (!$value$plusargs("PLANT_FAULT=%s", plant) && $test$plusargs("PLANT_FAULT"))
            plant = "maximum";
        for (int l = 0; l < LANES; l++) begin
            partitions_done[l] = 0;
            datagrams_sent[l] = 0;
            done_head[l] = 0;
            done_tail[l] = 0;
        end
        if ($value$plusargs("CASE=%s", folder)) begin
            expect_store.quiet = 1;
            expect_store.load(folder);
            loaded = 1'b1;
        end
    end

    // links
    logic [3:0] status_bit;
    assign link_status = status_bit;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane++) begin : links
            logic [31:0] pair_bits [0:7];
            bit          aligned = 1'b0;
            int          bit_count = 0;
            int          credits = 2;
            real         credit_due [0:255];
            int          credit_head = 0;
            int          credit_tail = 0;

            // parser
            int          expect_words = 0;
            bit          in_block = 1'b0;
            bit          hello = 1'b0;
            logic [31:0] header;
            logic [31:0] crc;

            always @(link_clk[lane]) begin : capture
                logic [31:0] word;
                bit all_training;
                all_training = 1'b1;
                for (int p = 0; p < 8; p++) begin
                    pair_bits[p] = {pair_bits[p][30:0], link_data[8 * lane + p]};
                    if (pair_bits[p] != 32'h0FF0_5A3C)
                        all_training = 1'b0;
                end
                bit_count++;
                if (!aligned) begin
                    if (all_training) begin
                        aligned = 1'b1;
                        bit_count = 0;
                    end
                end else if (bit_count % 4 == 0) begin
                    for (int p = 0; p < 8; p++)
                        word[4 * p +: 4] = pair_bits[p][3:0];
                    take_word(word);
                end
            end

            task automatic take_word(input logic [31:0] word);
                if (!in_block) begin
                    if (word == SYNC_WORD) begin
                        in_block = 1'b1;
                        expect_words = -1;
                    end
                    return;
                end
                if (expect_words == -1) begin
                    header = word;
                    hello = word[15];
                    crc = crc32_word(32'hFFFF_FFFF, word);
                    expect_words = hello ? 0 : 2 * int'(word[6:0]);
                    return;
                end
                if (expect_words > 0) begin
                    crc = crc32_word(crc, word);
                    expect_words--;
                    return;
                end
                in_block = 1'b0;
                if (word != crc) begin
                    link_errors++;
                    $display("%t stand-in lane %0d: CRC %08x, computed %08x", $realtime, lane, word, crc);
                    return;
                end
                if (!hello && header[13]) begin
                    done_seq[lane * 256 + done_tail[lane] % 256] = int'(header[31:16]);
                    done_tail[lane]++;
                    credit_due[credit_tail % 256] = $realtime + 2000.0;
                    credit_tail++;
                end
            endtask

            // status word, one bit per core clock
            logic [49:0] status_shift;
            int          status_left = 0;
            int          status_words = 0;
            logic        rd = 1'b0;

            always @(posedge core_clk) begin : status_out
                logic [50:0] coded;
                if (credit_head != credit_tail && credit_due[credit_head % 256] <= $realtime) begin
                    credit_head++;
                    credits++;
                end
                // a few training requests go out before the link counts as up
                if (status_left == 0) begin
                    status_words++;
                    coded = status_bits(aligned && status_words > 4 ? STATE_ACTIVE : STATE_TRAINING,
                                        5 + lane, credits, rd);
                    rd = coded[50];
                    status_shift = coded[49:0];
                    status_left = 50;
                end
                status_bit[lane] <= status_shift[49];
                status_shift = {status_shift[48:0], 1'b0};
                status_left--;
            end
        end
    endgenerate

    // host port receive
    logic [7:0] rx_frame [0:2047];
    int rx_length = 0;
    logic [3:0] rx_low;
    logic rx_dv_low;

    always @(posedge rgmii_rxc) begin
        rx_low <= rgmii_rxd;
        rx_dv_low <= rgmii_rx_ctl;
    end

    always @(negedge rgmii_rxc) begin
        if (rx_dv_low) begin
            if (rx_length < 2048)
                rx_frame[rx_length] = {rgmii_rxd, rx_low};
            rx_length++;
        end else if (rx_length > 0) begin
            take_frame();
            rx_length = 0;
        end
    end

    // registers
    logic [31:0] scratch = 32'h0;
    logic [47:0] dest_mac = 48'h0;
    logic [31:0] dest_ip = 32'h0;
    logic [15:0] dest_port = 16'h0;
    bit          result_enable = 1'b0;
    logic [47:0] card_mac = 48'h02_00_00_00_DA_66;
    logic [31:0] card_ip = 32'hC0A8_0A02;

    function automatic logic [15:0] rx16(input int at);
        return {rx_frame[at], rx_frame[at + 1]};
    endfunction

    function automatic logic [31:0] rx32(input int at);
        return {rx16(at), rx16(at + 2)};
    endfunction

    function automatic logic [47:0] rx48(input int at);
        return {rx16(at), rx32(at + 2)};
    endfunction

    task automatic take_frame();
        logic [7:0] opcode;
        logic [15:0] address;
        logic [31:0] data;
        logic [7:0] status;
        int count;

        // ARP request for our address
        if (rx16(20) == 16'h0806 && rx16(28) == 16'h0001 && rx32(46) == card_ip) begin
            start_frame(rx48(14), 16'h0806);
            put16(14, 16'h0001); put16(16, 16'h0800); put8(18, 8'd6); put8(19, 8'd4);
            put16(20, 16'h0002); put48(22, card_mac); put32(28, card_ip);
            put48(32, rx48(30)); put32(38, rx32(36));
            queue_frame(42);
            return;
        end
        if (rx16(20) != 16'h0800 || rx16(44) != 16'hDA00 || rx16(50) != 16'hDA67)
            return;

        count = rx16(54);
        start_udp(rx48(14), rx32(34), 16'hDA00, rx16(42));
        put16(42, 16'hDA67); put16(44, rx16(52)); put16(46, 16'(count)); put16(48, 16'h0);
        for (int i = 0; i < count; i++) begin
            opcode = rx_frame[58 + 8 * i];
            address = rx16(60 + 8 * i);
            data = rx32(62 + 8 * i);
            register_operation(opcode, address, data, status);
            put8(50 + 8 * i, opcode);
            put8(51 + 8 * i, status);
            put16(52 + 8 * i, address);
            put32(54 + 8 * i, data);
        end
        finish_udp(8 + 8 * count);
    endtask

    task automatic register_operation(input logic [7:0] opcode, input logic [15:0] address,
                                      inout logic [31:0] data, output logic [7:0] status);
        int l;
        int offset;
        status = 8'd0;
        if (opcode != 8'd1 && opcode != 8'd2) begin
            status = 8'd2;
            return;
        end
        if (address >= 16'h0100 && address < 16'h0200) begin
            l = (address - 16'h0100) / 16'h40;
            offset = (address - 16'h0100) % 16'h40;
            case (offset)
                'h00, 'h01, 'h02: if (opcode == 1) data = 0;
                'h09: if (opcode == 1) data = partitions_done[l]; else partitions_done[l] = 0;
                'h11: if (opcode == 1) data = datagrams_sent[l]; else datagrams_sent[l] = 0;
                default: status = 8'd1;
            endcase
            return;
        end
        case (address)
            16'h0000: if (opcode == 1) data = CARD_ID;
            16'h0002: if (opcode == 1) data = scratch; else scratch = data;
            16'h0014: if (opcode == 1) data = {16'h0, dest_mac[47:32]}; else dest_mac[47:32] = data[15:0];
            16'h0015: if (opcode == 1) data = dest_mac[31:0]; else dest_mac[31:0] = data;
            16'h0016: if (opcode == 1) data = dest_ip; else dest_ip = data;
            16'h0017: if (opcode == 1) data = {16'h0, dest_port}; else dest_port = data[15:0];
            16'h0018: if (opcode == 1) data = {31'h0, result_enable}; else result_enable = data[0];
            default: status = 8'd1;
        endcase
    endtask

    // host port transmit
    logic [7:0] tx_frame [0:1599];
    logic [7:0] tx_bytes [$];
    int         tx_lengths [$];
    logic [47:0] udp_mac;
    logic [31:0] udp_ip;
    logic [15:0] udp_source;
    logic [15:0] udp_destination;
    int identification = 0;

    task automatic put8(input int at, input logic [7:0] value);
        tx_frame[at] = value;
    endtask

    task automatic put16(input int at, input logic [15:0] value);
        tx_frame[at] = value[15:8];
        tx_frame[at + 1] = value[7:0];
    endtask

    task automatic put32(input int at, input logic [31:0] value);
        put16(at, value[31:16]);
        put16(at + 2, value[15:0]);
    endtask

    task automatic put48(input int at, input logic [47:0] value);
        put16(at, value[47:32]);
        put32(at + 2, value[31:0]);
    endtask

    task automatic start_frame(input logic [47:0] destination, input logic [15:0] ethertype);
        put48(0, destination);
        put48(6, card_mac);
        put16(12, ethertype);
    endtask

    task automatic start_udp(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] source,
                             input logic [15:0] destination);
        udp_mac = mac;
        udp_ip = ip;
        udp_source = source;
        udp_destination = destination;
    endtask

    task automatic finish_udp(input int payload_length);
        logic [159:0] ip_header;
        start_frame(udp_mac, 16'h0800);
        ip_header = {8'h45, 8'h00, 16'(28 + payload_length), 16'(identification), 16'h4000,
                     8'd64, 8'd17, 16'h0000, card_ip, udp_ip};
        ip_header[79:64] = ip_checksum(ip_header);
        identification++;
        for (int i = 0; i < 20; i++)
            tx_frame[14 + i] = ip_header[159 - 8 * i -: 8];
        put16(34, udp_source);
        put16(36, udp_destination);
        put16(38, 16'(8 + payload_length));
        put16(40, 16'h0);
        queue_frame(42 + payload_length);
    endtask

    task automatic queue_frame(input int length);
        logic [31:0] crc;
        while (length < 60) begin
            tx_frame[length] = 8'h00;
            length++;
        end
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < length; i++)
            crc = fcs_byte(crc, tx_frame[i]);
        crc = ~crc;
        for (int i = 0; i < 4; i++)
            tx_frame[length + i] = crc[8 * i +: 8];
        for (int i = 0; i < 7; i++)
            tx_bytes.push_back(8'h55);
        tx_bytes.push_back(8'hD5);
        for (int i = 0; i < length + 4; i++)
            tx_bytes.push_back(tx_frame[i]);
        tx_lengths.push_back(length + 12);
    endtask

    // RGMII transmit, TXC is the 90-degree copy so every edge is mid-nibble
    assign rgmii_txc = tx_clk90;
    int   tx_left = 0;
    int   tx_gap = 0;
    logic [7:0] tx_byte;
    logic tx_enable = 1'b0;

    always @(posedge tx_clk) begin
        tx_enable = 1'b0;
        if (tx_left > 0) begin
            tx_byte = tx_bytes.pop_front();
            tx_enable = 1'b1;
            tx_left--;
            if (tx_left == 0)
                tx_gap = 12;
        end else if (tx_gap > 0)
            tx_gap--;
        else if (tx_lengths.size() > 0) begin
            tx_left = tx_lengths.pop_front() - 1;
            tx_byte = tx_bytes.pop_front();
            tx_enable = 1'b1;
        end
        rgmii_txd <= tx_byte[3:0];
        rgmii_tx_ctl <= tx_enable;
    end

    always @(negedge tx_clk) begin
        rgmii_txd <= tx_byte[7:4];
        rgmii_tx_ctl <= tx_enable;
    end

    // datagrams: link reports first, then results of each finished partition
    int link_sent [0:LANES-1];
    int result_sent [0:LANES-1];
    int number [0:LANES-1];

    initial begin
        for (int l = 0; l < LANES; l++) begin
            link_sent[l] = 0;
            result_sent[l] = 0;
            number[l] = 0;
        end
    end

    always @(posedge core_clk) begin : gatherer
        int at;
        int next_at;
        logic [63:0] descriptor;
        logic [63:0] next;
        if (loaded && result_enable && tx_lengths.size() < 2) begin
            for (int l = 0; l < LANES; l++) begin
                if (link_sent[l] < expect_store.link_total[l]) begin
                    at = l * expect_store.EXPECT_WORDS +
                         expect_store.link_queue[l * expect_store.EXPECT_WORDS + link_sent[l]];
                    link_sent[l]++;
                    send_datagram(l, at);
                end else if (done_head[l] != done_tail[l] && result_sent[l] < expect_store.result_total[l]) begin
                    at = l * expect_store.EXPECT_WORDS +
                         expect_store.result_queue[l * expect_store.EXPECT_WORDS + result_sent[l]];
                    descriptor = expect_store.expected[at][63:0];
                    if (int'(descriptor[47:32]) != done_seq[l * 256 + done_head[l] % 256]) begin
                        link_errors++;
                        $display("stand-in lane %0d: received partition %0d, expected %0d", l,
                                 done_seq[l * 256 + done_head[l] % 256], descriptor[47:32]);
                    end
                    result_sent[l]++;
                    next = 64'h0;
                    if (result_sent[l] < expect_store.result_total[l]) begin
                        next_at = l * expect_store.EXPECT_WORDS +
                                  expect_store.result_queue[l * expect_store.EXPECT_WORDS + result_sent[l]];
                        next = expect_store.expected[next_at][63:0];
                    end
                    if (plant == "merge" && !plant_done && !descriptor[59] && descriptor[58:52] == 7'd64 &&
                        next[59] && next[58:52] == 7'd1 && next[47:32] == descriptor[47:32]) begin
                        // 65 results in one datagram
                        plant_done = 1'b1;
                        result_sent[l]++;
                        send_merged(l, at, next_at);
                        descriptor = next;
                    end else
                        send_datagram(l, at);
                    if (descriptor[59]) begin
                        done_head[l]++;
                        partitions_done[l]++;
                    end
                end
            end
        end
    end

    // datagram header, format 2
    task automatic put_header(input int l, input logic [63:0] d, input int count, input bit last,
                              input logic [15:0] fragment);
        bit results;
        results = d[63:60] == 4'd1;
        start_udp(dest_mac, dest_ip, 16'hDA01, dest_port);
        put16(42, 16'hDA66);
        put8(44, {4'h0, d[63:60]});
        put8(45, 8'(l));
        put16(46, 16'(number[l]));
        put16(48, d[47:32]);
        put16(50, results ? fragment : d[31:16]);
        put16(52, 16'(count));
        put8(54, results ? {7'h0, last} : 8'h0);
        put8(55, results && !last ? 8'h0 : {4'h0, d[51:48]});
        put8(56, 8'd2);
        put8(57, 8'd0);
        put16(58, results && last ? {3'h0, d[25:13]} : 16'h0);
        put16(60, results && last ? {3'h0, d[12:0]} : 16'h0);
    endtask

    task automatic put_result(input int slot, input int at);
        for (int b = 0; b < 22; b++)
            tx_frame[62 + 22 * slot + b] = expect_store.expected[at][175 - 8 * b -: 8];
    endtask

    task automatic send_datagram(input int l, input int at);
        logic [63:0] d;
        int count;
        bit last;
        logic [15:0] fragment;
        d = expect_store.expected[at][63:0];
        count = d[63:60] == 4'd1 ? int'(d[58:52]) : 0;
        last = d[59];
        fragment = {10'h0, d[31:26]};

        // A full final fragment closed on its own last result, followed by an
        // empty final one, as a framer without the deferred close would send.
        if (plant == "split" && !plant_done && d[63:60] == 4'd1 && last && count == 64) begin
            plant_done = 1'b1;
            put_header(l, d, count, 1'b0, fragment);
            for (int i = 0; i < count; i++)
                put_result(i, at + 1 + i);
            send_frame(l, count);
            put_header(l, d, 0, 1'b1, fragment + 16'd1);
            send_frame(l, 0);
            return;
        end

        put_header(l, d, count, last, fragment);
        for (int i = 0; i < count; i++)
            put_result(i, at + 1 + i);
        if (!plant_done && l == 1 && number[l] >= 3 && count > 0 && (plant == "maximum" || plant == "minimum")) begin
            plant_done = 1'b1;
            tx_frame[62 + 22 * (count - 1) + (plant == "maximum" ? 21 : 17)] ^= 8'h04;
        end
        if (!plant_done && plant == "format" && d[63:60] == 4'd4 && l == 2) begin
            plant_done = 1'b1;
            tx_frame[56] = 8'd0;
        end
        send_frame(l, count);
    endtask

    task automatic send_merged(input int l, input int at, input int next_at);
        logic [63:0] next;
        next = expect_store.expected[next_at][63:0];
        put_header(l, next, 65, 1'b1, {10'h0, next[31:26]} - 16'd1);
        for (int i = 0; i < 64; i++)
            put_result(i, at + 1 + i);
        put_result(64, next_at + 1);
        send_frame(l, 65);
    endtask

    task automatic send_frame(input int l, input int count);
        number[l]++;
        datagrams_sent[l]++;
        finish_udp(20 + 22 * count);
    endtask

endmodule

`default_nettype wire
