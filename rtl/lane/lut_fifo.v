// First-word-fall-through FIFO in distributed RAM with a registered head
`default_nettype none

module lut_fifo #(
    parameter WIDTH  = 64,
    parameter DEPTH  = 32,
    parameter ADDR   = 5,
    parameter BYPASS = 0
) (
    input  wire             clk,
    input  wire             clear,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,

    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output reg              held_valid,
    output reg  [WIDTH-1:0] held_data,

    output wire [ADDR:0]    stored,
    output wire             empty
);

    // The block RAM budget is spoken for, so we keep these queues in LUTs.
    (* ram_style = "distributed" *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // The pointers carry one bit more than the address, so their difference
    // is the fill level. A pop then only enables flip-flops and never feeds
    // an adder.
    reg [ADDR:0]    write_pointer;
    reg [ADDR:0]    read_pointer;

    assign stored = write_pointer - read_pointer;

    // With BYPASS an entry pushed into an empty queue shows at the head in
    // the same clock, and moves into the head register unless it is popped
    // at once. Either way we also write it to the RAM and step both
    // pointers, which keeps the write enable off the pop path. The head
    // register is also an output, so a reader can compare against it and
    // the incoming entry side by side.
    wire none      = write_pointer == read_pointer;
    wire fall      = BYPASS != 0 && push && none && !held_valid;
    wire head_free = !held_valid || pop;
    wire load      = !none && head_free;
    wire direct    = BYPASS != 0 && push && none && head_free;
    wire advance   = load || direct;
    wire consumed  = fall && pop;

    assign head_valid = held_valid || fall;
    assign head_data  = (BYPASS != 0 && !held_valid) ? push_data : held_data;
    assign empty      = !held_valid && none;

    always @(posedge clk)
        if (push)
            memory[write_pointer[ADDR-1:0]] <= push_data;

    always @(posedge clk) begin
        if (advance)
            held_data <= direct ? push_data : memory[read_pointer[ADDR-1:0]];

        if (clear) begin
            write_pointer <= {(ADDR + 1){1'b0}};
            read_pointer  <= {(ADDR + 1){1'b0}};
            held_valid    <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (advance)
                read_pointer <= read_pointer + 1'b1;
            if (advance && !consumed)
                held_valid <= 1'b1;
            else if (pop)
                held_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
