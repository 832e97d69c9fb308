// Host at the GMII byte level: ARP, register requests, result collection
`default_nettype none
`timescale 1ns / 1ps

module gmii_host #(
    parameter int LANES = 4,
    parameter int EXPECT_WORDS = 1 << 16
) (
    input  wire        host_clk,
    output logic [7:0] rx_data,
    output logic       rx_dv,
    output logic       rx_er,
    input  wire        card_clk,
    input  wire [7:0]  tx_data,
    input  wire        tx_en,
    input  wire        tx_er
);
    import tb_pkg::*;

    scoreboard #(.LANES(LANES), .EXPECT_WORDS(EXPECT_WORDS)) scoreboard ();

    // addresses
    logic [47:0] host_mac = 48'h02_00_00_00_00_01;
    logic [31:0] host_ip = 32'hC0A8_0A01;
    logic [15:0] register_source_port = 16'hC000;
    logic [15:0] result_port = 16'hC001;
    logic [47:0] card_mac = 48'h02_00_00_00_DA_66;
    logic [31:0] card_ip = 32'hC0A8_0A02;

    localparam logic [15:0] REGISTER_PORT = 16'hDA00;
    localparam logic [15:0] RESULT_SOURCE_PORT = 16'hDA01;

    int errors = 0;
    int frames_sent = 0;
    int frames_received = 0;
    int arp_replies = 0;
    logic [47:0] arp_mac;

    task automatic error(input string text);
        errors++;
        if (errors <= 20)
            $display("%t host: %s", $realtime, text);
    endtask

    // transmit
    logic [7:0] frame [0:1599];
    int frame_length;
    int identification = 0;

    initial begin
        rx_data = 8'h00;
        rx_dv = 1'b0;
        rx_er = 1'b0;
    end


    task automatic put8(input int at, input logic [7:0] value);
        frame[at] = value;
    endtask

    task automatic put16(input int at, input logic [15:0] value);
        frame[at] = value[15:8];
        frame[at + 1] = value[7:0];
    endtask

    task automatic put32(input int at, input logic [31:0] value);
        put16(at, value[31:16]);
        put16(at + 2, value[15:0]);
    endtask

    task automatic put48(input int at, input logic [47:0] value);
        put16(at, value[47:32]);
        put32(at + 2, value[31:0]);
    endtask

    // Sends frame[0 .. frame_length-1] with padding, FCS, preamble and the
    // inter-frame gap. A byte goes out after each rising edge of host_clk.
    task automatic send_frame();
        logic [31:0] crc;
        int i;
        while (frame_length < 60) begin
            frame[frame_length] = 8'h00;
            frame_length++;
        end
        crc = 32'hFFFF_FFFF;
        for (i = 0; i < frame_length; i++)
            crc = fcs_byte(crc, frame[i]);
        crc = ~crc;
        for (i = 0; i < 4; i++)
            frame[frame_length + i] = crc[8 * i +: 8];

        for (i = 0; i < 8 + frame_length + 4; i++) begin
            @(posedge host_clk);
            rx_dv <= 1'b1;
            rx_data <= i < 7 ? 8'h55 : i == 7 ? 8'hD5 : frame[i - 8];
        end
        @(posedge host_clk);
        rx_dv <= 1'b0;
        rx_data <= 8'h00;
        repeat (11) @(posedge host_clk);
        frames_sent++;
    endtask

    task automatic send_arp_request();
        put48(0, 48'hFFFF_FFFF_FFFF);
        put48(6, host_mac);
        put16(12, 16'h0806);
        put16(14, 16'h0001);
        put16(16, 16'h0800);
        put8(18, 8'd6);
        put8(19, 8'd4);
        put16(20, 16'h0001);
        put48(22, host_mac);
        put32(28, host_ip);
        put48(32, 48'h0);
        put32(38, card_ip);
        frame_length = 42;
        send_frame();
    endtask

    // UDP to the card with payload bytes frame[42 ..]
    task automatic send_udp(input logic [15:0] source_port, input logic [15:0] destination_port,
                            input int payload_length);
        logic [159:0] ip_header;
        put48(0, card_mac);
        put48(6, host_mac);
        put16(12, 16'h0800);
        ip_header = {8'h45, 8'h00, 16'(20 + 8 + payload_length), 16'(identification), 16'h4000,
                     8'd64, 8'd17, 16'h0000, host_ip, card_ip};
        ip_header[79:64] = ip_checksum(ip_header);
        identification++;
        for (int i = 0; i < 20; i++)
            frame[14 + i] = ip_header[159 - 8 * i -: 8];
        put16(34, source_port);
        put16(36, destination_port);
        put16(38, 16'(8 + payload_length));
        put16(40, 16'h0000);
        frame_length = 42 + payload_length;
        send_frame();
    endtask

    // register requests
    logic [7:0]  op_code [0:63];
    logic [15:0] op_address [0:63];
    logic [31:0] op_data [0:63];
    logic [7:0]  op_status [0:63];
    int          op_count;
    logic [15:0] tag = 16'h0100;

    logic [7:0] response [0:1499];
    int response_length;
    int responses = 0;
    int response_timeout_cycles = 20000;

    // Sends op_code/op_address/op_data[0 .. op_count-1] in one request and
    // waits for the answer, which fills op_status and op_data.
    task automatic register_request();
        int i;
        int answered;
        int waited;
        logic [15:0] got_tag;

        tag++;
        put16(42, 16'hDA67);
        put16(44, tag);
        put16(46, 16'(op_count));
        put16(48, 16'h0000);
        for (i = 0; i < op_count; i++) begin
            put8(50 + 8 * i, op_code[i]);
            put8(51 + 8 * i, 8'h00);
            put16(52 + 8 * i, op_address[i]);
            put32(54 + 8 * i, op_data[i]);
        end
        answered = responses;
        send_udp(register_source_port, REGISTER_PORT, 8 + 8 * op_count);

        waited = 0;
        while (responses == answered && waited < response_timeout_cycles) begin
            @(posedge host_clk);
            waited++;
        end
        if (responses == answered) begin
            error($sformatf("no answer to register request %0d", tag));
            for (i = 0; i < op_count; i++)
                op_status[i] = 8'hFF;
            return;
        end

        got_tag = {response[2], response[3]};
        if ({response[0], response[1]} != 16'hDA67 || got_tag != tag ||
            {response[4], response[5]} != 16'(op_count) || response_length != 8 + 8 * op_count) begin
            error($sformatf("register answer tag %0d count %0d length %0d to request %0d of %0d",
                            got_tag, {response[4], response[5]}, response_length, tag, op_count));
            return;
        end
        for (i = 0; i < op_count; i++) begin
            if (response[8 + 8 * i] != op_code[i] || {response[10 + 8 * i], response[11 + 8 * i]} != op_address[i])
                error($sformatf("register answer %0d echoes opcode %0d address %04x", i,
                                response[8 + 8 * i], {response[10 + 8 * i], response[11 + 8 * i]}));
            op_status[i] = response[9 + 8 * i];
            if (op_code[i] == 8'd2 && op_status[i] == 8'd0 &&
                {response[12 + 8 * i], response[13 + 8 * i], response[14 + 8 * i], response[15 + 8 * i]} != op_data[i])
                error($sformatf("write to %04x echoed different data", op_address[i]));
            op_data[i] = {response[12 + 8 * i], response[13 + 8 * i], response[14 + 8 * i], response[15 + 8 * i]};
        end
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        op_count = 1;
        op_code[0] = 8'd2;
        op_address[0] = address;
        op_data[0] = data;
        register_request();
        if (op_status[0] != 0)
            error($sformatf("write %08x to %04x gave status %0d", data, address, op_status[0]));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        op_count = 1;
        op_code[0] = 8'd1;
        op_address[0] = address;
        op_data[0] = 32'h0;
        register_request();
        if (op_status[0] != 0)
            error($sformatf("read of %04x gave status %0d", address, op_status[0]));
        data = op_data[0];
    endtask

    task automatic configure(input int lanes_enabled);
        int lane;
        send_arp_request();
        repeat (2000) begin
            if (arp_replies > 0)
                break;
            @(posedge host_clk);
        end
        if (arp_replies == 0)
            error("no ARP reply");
        else if (arp_mac != card_mac)
            error($sformatf("ARP reply gives MAC %012x", arp_mac));

        op_count = 5 + LANES;
        for (int i = 0; i < op_count; i++)
            op_code[i] = 8'd2;
        op_address[0] = 16'h0014;
        op_data[0] = {16'h0, host_mac[47:32]};
        op_address[1] = 16'h0015;
        op_data[1] = host_mac[31:0];
        op_address[2] = 16'h0016;
        op_data[2] = host_ip;
        op_address[3] = 16'h0017;
        op_data[3] = {16'h0, result_port};
        for (lane = 0; lane < LANES; lane++) begin
            op_address[4 + lane] = 16'(16'h0100 + 16'h40 * lane);
            op_data[4 + lane] = {31'h0, lanes_enabled[lane]};
        end
        op_address[4 + LANES] = 16'h0018;
        op_data[4 + LANES] = 32'h1;
        register_request();
        for (int i = 0; i < op_count; i++)
            if (op_status[i] != 0)
                error($sformatf("configuration write to %04x gave status %0d", op_address[i], op_status[i]));
    endtask

    // receive
    logic [7:0] received [0:2047];
    int received_length = 0;
    bit receiving = 1'b0;
    real frame_end;

    always @(posedge card_clk) begin
        if (tx_en) begin
            if (tx_er)
                error("transmit error during a frame");
            if (received_length < 2048)
                received[received_length] = tx_data;
            received_length++;
            receiving = 1'b1;
        end else if (receiving) begin
            receiving = 1'b0;
            frame_end = $realtime;
            take_frame();
            received_length = 0;
        end
    end

    function automatic logic [15:0] get16(input int at);
        return {received[at], received[at + 1]};
    endfunction

    function automatic logic [31:0] get32(input int at);
        return {get16(at), get16(at + 2)};
    endfunction

    function automatic logic [47:0] get48(input int at);
        return {get16(at), get32(at + 2)};
    endfunction

    task automatic take_frame();
        logic [31:0] crc;
        logic [159:0] ip_header;
        int length;
        int i;
        int udp_length;
        int payload;

        frames_received++;
        length = received_length;
        if (length < 8 + 64 || length > 8 + 1518) begin
            error($sformatf("frame of %0d bytes with preamble", length));
            return;
        end
        for (i = 0; i < 7; i++)
            if (received[i] != 8'h55) begin
                error("bad preamble");
                return;
            end
        if (received[7] != 8'hD5) begin
            error("bad start of frame");
            return;
        end
        crc = 32'hFFFF_FFFF;
        for (i = 8; i < length - 4; i++)
            crc = fcs_byte(crc, received[i]);
        crc = ~crc;
        if (crc != {received[length - 1], received[length - 2], received[length - 3], received[length - 4]}) begin
            error("bad FCS");
            return;
        end

        // Ethernet from byte 8
        if (get16(20) == 16'h0806) begin
            if (get16(28) == 16'h0002 && get32(46) == host_ip && get48(8) == host_mac) begin
                arp_replies++;
                arp_mac = get48(30);
                if (get32(36) != card_ip)
                    error($sformatf("ARP reply from IP %08x", get32(36)));
            end else
                error($sformatf("unexpected ARP operation %0d", get16(28)));
            return;
        end
        if (get16(20) != 16'h0800) begin
            error($sformatf("unexpected ethertype %04x", get16(20)));
            return;
        end
        if (get48(8) != host_mac || get48(14) != card_mac) begin
            error($sformatf("frame from %012x to %012x", get48(14), get48(8)));
            return;
        end

        // IPv4 at 22, UDP at 42
        for (i = 0; i < 20; i++)
            ip_header[159 - 8 * i -: 8] = received[22 + i];
        if (received[22] != 8'h45 || received[31] != 8'd17 || ip_checksum(ip_header) != 16'h0 ||
            get32(34) != card_ip || get32(38) != host_ip) begin
            error("bad IPv4 header");
            return;
        end
        udp_length = get16(46);
        payload = udp_length - 8;
        if (get16(24) != 16'(20 + udp_length) || 42 + udp_length > length - 4 || payload < 0) begin
            error($sformatf("IPv4 length %0d, UDP length %0d in a frame of %0d bytes", get16(24), udp_length, length));
            return;
        end

        if (get16(42) == REGISTER_PORT) begin
            if (get16(44) != register_source_port)
                error($sformatf("register answer to port %0d", get16(44)));
            for (i = 0; i < payload && i < 1500; i++)
                response[i] = received[50 + i];
            response_length = payload;
            responses++;
        end else if (get16(42) == RESULT_SOURCE_PORT) begin
            if (get16(44) != result_port)
                error($sformatf("datagram to port %0d", get16(44)));
            for (i = 0; i < payload && i < 1500; i++)
                scoreboard.datagram[i] = received[50 + i];
            scoreboard.take(payload);
        end else
            error($sformatf("datagram from port %0d", get16(42)));
    endtask

endmodule

`default_nettype wire
