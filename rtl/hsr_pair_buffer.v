// Pair bus pin registers and the two pair slots
module hsr_pair_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         pair_valid,
    input  wire         pair_end,
    input  wire         pair_accept,
    input  wire [255:0] pair_record,
    input  wire [7:0]   pair_tag,
    input  wire [2:0]   pair_row,
    input  wire         pair_buffer,
    input  wire [2:0]   pair_column,
    output reg          pair_credit,

    output reg          head_valid,
    output wire         head_end,
    output wire         head_accept,
    output wire [255:0] head_record,
    output wire [7:0]   head_tag,
    output wire [2:0]   head_row,
    output wire         head_buffer,
    output reg  [2:0]   column,
    input  wire         head_take
);

    localparam WIDTH = 270;

    // Pin registers
    //
    // The pin register is the second slot. It loads only with pair_valid, and
    // the credits guarantee that it has moved to the head before the next
    // entry arrives.
    reg             waiting;
    reg [WIDTH-1:0] arrive_entry;
    wire            arrive_clk;

    hsr_clock_gate u_arrive_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (test_enable),
        .gated_clk   (arrive_clk)
    );

    always @(posedge arrive_clk) begin
        arrive_entry <= {pair_end, pair_accept, pair_buffer, pair_row, pair_tag, pair_record};
    end

    always @(posedge clk) begin
        column <= pair_column;
    end

    // Head slot
    wire            move = waiting && (!head_valid || head_take);
    wire            head_clk;
    reg [WIDTH-1:0] head_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            head_valid <= 1'b0;
            pair_credit <= 1'b0;
        end else begin
            waiting <= pair_valid || (waiting && !move);
            head_valid <= move || (head_valid && !head_take);
            pair_credit <= head_take;
        end
    end

    hsr_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_entry <= arrive_entry;
    end

    assign head_end = head_entry[269];
    assign head_accept = head_entry[268];
    assign head_buffer = head_entry[267];
    assign head_row = head_entry[266:264];
    assign head_tag = head_entry[263:256];
    assign head_record = head_entry[255:0];

endmodule
