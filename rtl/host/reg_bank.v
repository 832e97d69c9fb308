// Register bank: global registers, lane and flash forwarding, bus answers
`default_nettype none

`ifndef BUILD_ID
`define BUILD_ID 32'h00000000
`endif

// 1'b1 simulates the golden image
`ifndef IMAGE_MARKER
`define IMAGE_MARKER 1'b0
`endif

// Every access is answered on the fifth clock after bus_req. The request is
// decoded and registered first, so the lane and flash strobes leave a flop.
// Flash data comes back one clock later. A lane registers the request on
// its side of the device and answers two clocks after the strobe, and we
// register every lane's answer before the answer multiplexer, so the long
// routes between host and lanes run from flop to flop.
// Lane offsets are forwarded except LANE_CONTROL, which lives here.
//
// Writes to the registers kept here are registered once and land a clock
// after bus_req. The pulses for the lanes (force training, ECC injection)
// are decoded from the request into flops of their own and leave from a
// second flop, so no decode is shared between a local register and a flop
// that the placer pulls towards a lane.
module reg_bank (
    input  wire         clk,
    input  wire         reset,

    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [15:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,
    output reg  [1:0]   bus_status,

    input  wire         pll_locked,
    input  wire [3:0]   clock_present,
    input  wire [3:0]   lane_active,

    output wire [47:0]  card_mac,
    output wire [31:0]  card_ip,
    output wire [47:0]  dest_mac,
    output wire [31:0]  dest_ip,
    output wire [15:0]  dest_port,
    output wire         result_enable,

    output reg  [3:0]   reg_req,
    output reg          reg_we,
    output reg  [5:0]   reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [127:0] reg_rdata,
    output reg  [7:0]   lane_control,
    output reg  [3:0]   inject_single,
    output reg  [3:0]   inject_double,

    output reg          flash_req,
    output reg          flash_we,
    output reg  [6:0]   flash_addr,
    output reg  [31:0]  flash_wdata,
    input  wire [31:0]  flash_rdata
);

    localparam [1:0] FROM_HERE = 2'd0;
    localparam [1:0] FROM_LANE = 2'd1;
    localparam [1:0] FROM_FLASH = 2'd2;

    reg [15:0] card_mac_high;
    reg [31:0] card_mac_low;
    reg [31:0] card_ip_value;
    reg [15:0] dest_mac_high;
    reg [31:0] dest_mac_low;
    reg [31:0] dest_ip_value;
    reg [15:0] dest_port_value;
    reg        result_enable_value;
    reg [31:0] scratch;
    reg [3:0]  lane_enable;
    reg [1:0]  pll_sync;
    wire       golden_image;

    assign card_mac = {card_mac_high, card_mac_low};
    assign card_ip = card_ip_value;
    assign dest_mac = {dest_mac_high, dest_mac_low};
    assign dest_ip = dest_ip_value;
    assign dest_port = dest_port_value;
    assign result_enable = result_enable_value;

    // Image marker for STATUS bit 12. The flop has no reset or enable and
    // keeps its configuration value (REGSET), which the flash image build
    // sets in the golden bitstream alone, so both images share one placement
    // and routing. Synthesis folds a flop that loads its own output into a
    // constant, hence the cell. Its GSR is enabled, unlike every other flop,
    // because that is how the build finds its word.
`ifdef SYNTHESIS
    TRELLIS_FF #(
        .GSR("ENABLED"),
        .CEMUX("1"),
        .REGSET(`IMAGE_MARKER ? "SET" : "RESET")
    ) image_marker (
        .CLK(clk),
        .LSR(1'b0),
        .CE(1'b1),
        .DI(golden_image),
        .Q(golden_image)
    );
`else
    reg image_marker;

    initial image_marker = `IMAGE_MARKER;

    always @(posedge clk)
        image_marker <= image_marker;

    assign golden_image = image_marker;
`endif

    // decode
    wire       lane_range = bus_addr[15:8] == 8'h01;
    wire [1:0] lane_index = bus_addr[7:6];
    wire [5:0] offset = bus_addr[5:0];
    wire       lane_control_hit = lane_range && offset == 6'h00;
    wire       lane_forward = lane_range && (offset == 6'h01 || offset == 6'h02 ||
                              (offset >= 6'h08 && offset <= 6'h12) ||
                              (offset >= 6'h28 && offset <= 6'h32));
    wire       flash_hit = bus_addr == 16'h0040 || bus_addr == 16'h0041 || bus_addr == 16'h0042 ||
                           bus_addr == 16'h0043 || bus_addr == 16'h0044 ||
                           bus_addr[15:6] == 10'h002;

    reg [31:0] local_data;
    reg        local_hit;

    always @(*) begin
        local_hit = 1'b1;
        local_data = 32'd0;
        case (bus_addr)
            16'h0000: local_data = 32'hDA660002;
            16'h0001: local_data = `BUILD_ID;
            16'h0002: local_data = scratch;
            16'h0003: local_data = {19'd0, golden_image, lane_active, clock_present, 3'd0, pll_sync[1]};
            16'h0010: local_data = {16'd0, card_mac_high};
            16'h0011: local_data = card_mac_low;
            16'h0012: local_data = card_ip_value;
            16'h0014: local_data = {16'd0, dest_mac_high};
            16'h0015: local_data = dest_mac_low;
            16'h0016: local_data = dest_ip_value;
            16'h0017: local_data = {16'd0, dest_port_value};
            16'h0018: local_data = {31'd0, result_enable_value};
            16'h0020: local_data = 32'd0;
            default: begin
                local_hit = lane_control_hit;
                local_data = lane_control_hit ? {31'd0, lane_enable[lane_index]} : 32'd0;
            end
        endcase
    end

    wire write = bus_req && bus_we;

    // registered write
    reg        write_valid;
    reg [15:0] write_address;
    reg [31:0] write_data;

    wire       write_lane_control = write_address[15:8] == 8'h01 && write_address[5:0] == 6'h00;
    wire [1:0] write_lane = write_address[7:6];

    // lane pulses, one flop before the outputs
    reg [3:0]  training_pulse;
    reg [3:0]  single_pulse;
    reg [3:0]  double_pulse;

    // first clock: strobes out, write registered
    reg        stage1;
    reg [1:0]  source1;
    reg [1:0]  lane1;
    reg [31:0] data1;
    reg        bad1;

    // second clock: flash data arrives
    reg        stage2;
    reg [1:0]  source2;
    reg [1:0]  lane2;
    reg [31:0] data2;
    reg        bad2;

    // third and fourth clocks: lane data arrives and is registered
    reg         stage3;
    reg         stage4;
    reg         from_lane3;
    reg         from_lane4;
    reg [1:0]   lane3;
    reg [1:0]   lane4;
    reg [31:0]  data3;
    reg [31:0]  data4;
    reg         bad3;
    reg         bad4;
    reg [127:0] lane_data;

    integer l;

    always @(posedge clk) begin
        pll_sync <= {pll_sync[0], pll_locked};

        reg_req <= 4'd0;
        flash_req <= 1'b0;

        stage1 <= bus_req;
        stage2 <= stage1;
        stage3 <= stage2;
        stage4 <= stage3;
        bus_ack <= stage4;

        if (bus_req) begin
            reg_we <= bus_we;
            reg_addr <= offset;
            reg_wdata <= bus_wdata;
            flash_we <= bus_we;
            flash_addr <= {bus_addr[7], bus_addr[5:0]};
            flash_wdata <= bus_wdata;
            lane1 <= lane_index;
            data1 <= local_data;
            bad1 <= !(local_hit || lane_forward || flash_hit);
            if (lane_forward) begin
                source1 <= FROM_LANE;
                reg_req[lane_index] <= 1'b1;
            end else if (flash_hit) begin
                source1 <= FROM_FLASH;
                flash_req <= 1'b1;
            end else begin
                source1 <= FROM_HERE;
            end
        end

        source2 <= source1;
        lane2 <= lane1;
        data2 <= data1;
        bad2 <= bad1;

        from_lane3 <= source2 == FROM_LANE;
        lane3 <= lane2;
        data3 <= source2 == FROM_FLASH ? flash_rdata : data2;
        bad3 <= bad2;

        from_lane4 <= from_lane3;
        lane4 <= lane3;
        data4 <= data3;
        bad4 <= bad3;
        lane_data <= reg_rdata;

        bus_rdata <= from_lane4 ? lane_data[32 * lane4 +: 32] : data4;
        bus_status <= bad4 ? 2'd1 : 2'd0;

        // lane pulses
        training_pulse <= 4'd0;
        single_pulse <= 4'd0;
        double_pulse <= 4'd0;
        if (write && bus_addr == 16'h0020) begin
            single_pulse[bus_wdata[1:0]] <= bus_wdata[4];
            double_pulse[bus_wdata[1:0]] <= bus_wdata[5];
        end
        if (write && lane_control_hit)
            training_pulse[lane_index] <= bus_wdata[1];

        // local writes, a clock after the request
        write_valid <= write;
        write_address <= bus_addr;
        write_data <= bus_wdata;

        if (write_valid)
            case (write_address)
                16'h0002: scratch <= write_data;
                16'h0010: card_mac_high <= write_data[15:0];
                16'h0011: card_mac_low <= write_data;
                16'h0012: card_ip_value <= write_data;
                16'h0014: dest_mac_high <= write_data[15:0];
                16'h0015: dest_mac_low <= write_data;
                16'h0016: dest_ip_value <= write_data;
                16'h0017: dest_port_value <= write_data[15:0];
                16'h0018: result_enable_value <= write_data[0];
                default:
                    if (write_lane_control)
                        lane_enable[write_lane] <= write_data[0];
            endcase

        // towards the lanes
        inject_single <= single_pulse;
        inject_double <= double_pulse;
        for (l = 0; l < 4; l = l + 1) begin
            lane_control[2 * l] <= lane_enable[l];
            lane_control[2 * l + 1] <= training_pulse[l];
        end

        if (reset) begin
            card_mac_high <= 16'h0200;
            card_mac_low <= 32'h0000DA66;
            card_ip_value <= 32'hC0A80A02;
            dest_mac_high <= 16'd0;
            dest_mac_low <= 32'd0;
            dest_ip_value <= 32'd0;
            dest_port_value <= 16'd0;
            result_enable_value <= 1'b0;
            scratch <= 32'd0;
            lane_enable <= 4'hF;
            lane_control <= 8'h55;
            reg_req <= 4'd0;
            flash_req <= 1'b0;
            inject_single <= 4'd0;
            inject_double <= 4'd0;
            write_valid <= 1'b0;
            training_pulse <= 4'd0;
            single_pulse <= 4'd0;
            double_pulse <= 4'd0;
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
            stage4 <= 1'b0;
            bus_ack <= 1'b0;
        end
    end

endmodule

`default_nettype wire
