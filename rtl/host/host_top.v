// Host side of the card: MAC, frame FIFOs, host interface, gatherer, registers and flash
`default_nettype none

module host_top (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         pll_locked,
    input  wire [3:0]   clock_present,
    input  wire [3:0]   lane_active,

    input  wire         rx_clk,
    input  wire         rx_reset,
    input  wire [7:0]   rx_data,
    input  wire         rx_dv,
    input  wire         rx_er,
    input  wire         tx_clk,
    input  wire         tx_reset,
    output wire [7:0]   tx_data,
    output wire         tx_en,
    output wire         tx_er,

    input  wire [3:0]   desc_valid,
    output wire [3:0]   desc_ready,
    input  wire [255:0] desc,
    input  wire [3:0]   data_valid,
    output wire [3:0]   data_ready,
    input  wire [703:0] data,
    output wire [3:0]   result_sent,
    output wire [3:0]   datagram_done,

    output wire [3:0]   reg_req,
    output wire         reg_we,
    output wire [5:0]   reg_addr,
    output wire [31:0]  reg_wdata,
    input  wire [127:0] reg_rdata,
    output wire [7:0]   lane_control,
    output wire [3:0]   inject_single,
    output wire [3:0]   inject_double,

    output wire         flash_clk,
    output wire         flash_cs_n,
    output wire         flash_mosi,
    input  wire         flash_miso,
    output wire         reload_n
);

    // The host's copy of the core reset loads one kept flop for each group
    // below, so no single net runs from the synchronizer to every host
    // register. The lanes' copies pass one flop as well (card_core), so the
    // host and the lanes still leave reset on the same clock.
    (* keep = "true" *) reg reset_registers;
    (* keep = "true" *) reg reset_interface;
    (* keep = "true" *) reg reset_gatherer;
    (* keep = "true" *) reg reset_flash;
    (* keep = "true" *) reg reset_transmit;

    always @(posedge core_clk) begin
        reset_registers <= core_reset;
        reset_interface <= core_reset;
        reset_gatherer <= core_reset;
        reset_flash <= core_reset;
        reset_transmit <= core_reset;
    end

`ifndef SYNTHESIS
    wire [4:0] reset_leaves = {reset_registers, reset_interface, reset_gatherer, reset_flash,
                               reset_transmit};

    always @(posedge core_clk)
        if (reset_leaves !== {5{reset_leaves[0]}})
            $fatal(1, "host_top: flops of the host reset tree differ (%b)", reset_leaves);
`endif

    // receive path
    wire       rx_push;
    wire       rx_push_ready;
    wire [7:0] rx_push_data;
    wire       rx_commit;
    wire       rx_drop;
    wire       rx_valid;
    wire       rx_ready;
    wire [7:0] rx_byte;
    wire       rx_last;

    mac_rx receiver (
        .clk(rx_clk),
        .reset(rx_reset),
        .rx_data(rx_data),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .fifo_valid(rx_push),
        .fifo_ready(rx_push_ready),
        .fifo_data(rx_push_data),
        .fifo_commit(rx_commit),
        .fifo_drop(rx_drop)
    );

    // two full frames, 2 EBR
    frame_fifo #(.WIDTH(8), .DEPTH_LOG2(12), .FRAMES_LOG2(4), .CLOSE_ON_CLEAR(1)) receive_fifo (
        .wr_clk(rx_clk),
        .wr_reset(rx_reset),
        .wr_valid(rx_push),
        .wr_ready(rx_push_ready),
        .wr_data(rx_push_data),
        .wr_commit(rx_commit),
        .wr_drop(rx_drop),
        .rd_clk(core_clk),
        .rd_reset(reset_interface),
        .rd_valid(rx_valid),
        .rd_ready(rx_ready),
        .rd_data(rx_byte),
        .rd_last(rx_last)
    );

    // transmit path, 2,048 bytes in one EBR
    wire        tx_valid;
    wire        tx_ready;
    wire [15:0] tx_word;
    wire        tx_last;
    wire        tx_pop_valid;
    wire        tx_pop_ready;
    wire [15:0] tx_pop_data;
    wire        tx_pop_last;

    // The frame FIFO's ready depends on its clear and its free space, and
    // through the host interface it would reach the gatherer and every
    // lane's result framer in the same clock. A register and a spare in
    // front of it give the host interface a ready from a flop.
    reg         fifo_in_valid;
    reg  [16:0] fifo_in;
    reg         fifo_spare_valid;
    reg  [16:0] fifo_spare;
    wire        fifo_in_ready;

    assign tx_ready = !fifo_spare_valid;

    always @(posedge core_clk) begin
        if (reset_transmit) begin
            fifo_in_valid    <= 1'b0;
            fifo_spare_valid <= 1'b0;
        end else if (!fifo_in_valid || fifo_in_ready) begin
            fifo_in_valid    <= fifo_spare_valid || tx_valid;
            fifo_spare_valid <= 1'b0;
        end else if (tx_valid && !fifo_spare_valid) begin
            fifo_spare_valid <= 1'b1;
        end

        if (!fifo_in_valid || fifo_in_ready)
            fifo_in <= fifo_spare_valid ? fifo_spare : {tx_last, tx_word};
        if (!fifo_spare_valid)
            fifo_spare <= {tx_last, tx_word};
    end

    frame_fifo #(.WIDTH(16), .DEPTH_LOG2(10), .FRAMES_LOG2(4), .OUTPUT_REGISTER(1)) transmit_fifo (
        .wr_clk(core_clk),
        .wr_reset(reset_transmit),
        .wr_valid(fifo_in_valid),
        .wr_ready(fifo_in_ready),
        .wr_data(fifo_in[15:0]),
        .wr_commit(fifo_in_valid && fifo_in_ready && fifo_in[16]),
        .wr_drop(1'b0),
        .rd_clk(tx_clk),
        .rd_reset(tx_reset),
        .rd_valid(tx_pop_valid),
        .rd_ready(tx_pop_ready),
        .rd_data(tx_pop_data),
        .rd_last(tx_pop_last)
    );

    mac_tx transmitter (
        .clk(tx_clk),
        .reset(tx_reset),
        .fifo_valid(tx_pop_valid),
        .fifo_ready(tx_pop_ready),
        .fifo_data(tx_pop_data),
        .fifo_last(tx_pop_last),
        .tx_data(tx_data),
        .tx_en(tx_en),
        .tx_er(tx_er)
    );

    // registers
    wire [47:0] card_mac;
    wire [31:0] card_ip;
    wire [47:0] dest_mac;
    wire [31:0] dest_ip;
    wire [15:0] dest_port;
    wire        result_enable;

    wire        bus_req;
    wire        bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    wire        flash_req;
    wire        flash_we;
    wire [6:0]  flash_addr;
    wire [31:0] flash_wdata;
    wire [31:0] flash_rdata;
    wire        request_cut;

    reg_bank registers (
        .clk(core_clk),
        .reset(reset_registers),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .bus_status(bus_status),
        .pll_locked(pll_locked),
        .clock_present(clock_present),
        .lane_active(lane_active),
        .card_mac(card_mac),
        .card_ip(card_ip),
        .dest_mac(dest_mac),
        .dest_ip(dest_ip),
        .dest_port(dest_port),
        .result_enable(result_enable),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .lane_control(lane_control),
        .inject_single(inject_single),
        .inject_double(inject_double),
        .flash_req(flash_req),
        .flash_we(flash_we),
        .flash_addr(flash_addr),
        .flash_wdata(flash_wdata),
        .flash_rdata(flash_rdata)
    );

    flash_ctrl flash (
        .clk(core_clk),
        .reset(reset_flash),
        .request_cut(request_cut),
        .reg_req(flash_req),
        .reg_we(flash_we),
        .reg_addr(flash_addr),
        .reg_wdata(flash_wdata),
        .reg_rdata(flash_rdata),
        .flash_clk(flash_clk),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .reload_n(reload_n)
    );

    // results
    wire        result_valid;
    wire        result_ready;
    wire [15:0] result_data;
    wire        result_last;
    wire [11:0] result_length;

    gatherer gather (
        .clk(core_clk),
        .reset(reset_gatherer),
        .result_enable(result_enable),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc(desc),
        .data_valid(data_valid),
        .data_ready(data_ready),
        .data(data),
        .result_sent(result_sent),
        .datagram_done(datagram_done),
        .out_valid(result_valid),
        .out_ready(result_ready),
        .out_data(result_data),
        .out_last(result_last),
        .out_length(result_length)
    );

    host_if host (
        .clk(core_clk),
        .reset(reset_interface),
        .card_mac(card_mac),
        .card_ip(card_ip),
        .dest_mac(dest_mac),
        .dest_ip(dest_ip),
        .dest_port(dest_port),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_data(rx_byte),
        .rx_last(rx_last),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_data(tx_word),
        .tx_last(tx_last),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_data(result_data),
        .result_last(result_last),
        .result_length(result_length),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .bus_status(bus_status),
        .request_cut(request_cut)
    );

endmodule

`default_nettype wire
