// Control frame buffer: register answers and ARP replies waiting to be sent
`default_nettype none

// Entries are written a word at a time and reach the reader only when
// committed, so the reader never starts on a half entry. The writer waits for
// room for a whole entry before its first word. Room also caps the committed
// entries not yet taken, which bounds how long a new answer can wait behind
// older ones. One DP16KD of 1,024 words.
module control_buffer (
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
    // meanwhile, so a stale room errs on the safe side. The entry fits when
    // the words in use plus those it needs, less one more than the depth,
    // come out negative, so room reads the sign of one sum and no compare.
    wire [PW-1:0] used = write_pointer - read_pointer;
    wire [PW+1:0] over = {2'b0, used} + {{(PW - 7){1'b0}}, need} - (DEPTH + 1);

    always @(posedge clk) begin
        room <= reserve && !room && over[PW+1] && waiting < ENTRIES;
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
