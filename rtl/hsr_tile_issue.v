// Sample issue to the lanes.
// The samples of the selected words form one list in order of n, and lane l
// takes list entry LANES*cursor + l each cycle. A pair never shares a cycle
// with the next, and an empty mask still takes one cycle. The pair's setup
// values move to the lane register in its first cycle, which frees the entry.
module hsr_tile_issue #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_enable,

    input  wire               entry_valid,
    input  wire               entry_go,
    input  wire               entry_accept,
    input  wire [7:0]         entry_tag,
    input  wire [7:0]         entry_mask,
    input  wire [650:0]       entry_edge,
    input  wire [346:0]       entry_depth,
    output wire               entry_last,

    output reg  [LANES-1:0]   lane_valid,
    output reg  [LANES*7-1:0] lane_select,
    output reg  [LANES*2-1:0] lane_position,
    output reg                pair_accept,
    output reg  [7:0]         pair_tag,
    output reg  [650:0]       pair_edge,
    output reg  [346:0]       pair_depth,
    output reg  [2:0]         pair_issued
);

    localparam [6:0] LANE_COUNT = LANES[6:0];

    reg  [3:0] cursor;
    reg        starting;
    reg  [3:0] pair_count;
    wire       issuing = entry_valid && entry_go;

    // Rank of every selected word among them, each a balanced bit count
    function [3:0] ones;
        input [7:0] bits;
        reg [1:0] pair0;
        reg [1:0] pair1;
        reg [1:0] pair2;
        reg [1:0] pair3;
        begin
            pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
            pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
            pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
            pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
            ones = ({2'b00, pair0} + {2'b00, pair1}) + ({2'b00, pair2} + {2'b00, pair3});
        end
    endfunction

    wire [3:0] count = ones(entry_mask);
    reg  [31:0] rank;
    integer     w;

    always @* begin
        for (w = 0; w < 8; w = w + 1)
            rank[4*w +: 4] = ones(entry_mask & ~(8'hff << w));
    end

    // Lane assignment, one-hot select of words 1 to 7 per lane
    wire [6:0] first_position = {3'd0, cursor} * LANE_COUNT;

    reg [LANES-1:0]   next_valid;
    reg [LANES*7-1:0] next_select;
    reg [LANES*2-1:0] next_position;
    reg [6:0]         position;
    integer           lane;
    integer           word;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            position = first_position + lane[6:0];
            next_valid[lane] = issuing && position[6:2] < {1'b0, count};
            next_position[lane*2 +: 2] = position[1:0];
            for (word = 1; word < 8; word = word + 1)
                next_select[lane*7+word-1] = entry_mask[word] && {1'b0, rank[4*word +: 4]} == position[6:2];
        end
    end

    // Last cycle of the pair
    //
    // The first cycle is the last when the whole list fits, which needs at
    // most one word for LANES of 4 or more and none below. Later cycles
    // compare with the word count registered in the first cycle. Both keep
    // the count itself off the path that frees the setup stages.
    wire fits = LANES >= 4 ? (entry_mask & (entry_mask - 8'd1)) == 8'd0 : entry_mask == 8'd0;
    wire last = starting ? fits : first_position + LANE_COUNT >= {1'b0, pair_count, 2'b00};

    assign entry_last = issuing && last;

    // Sample tests, counted from the lanes' E1 stage one cycle after issue
    reg [2:0] valid_count;
    integer   index;

    always @* begin
        valid_count = 3'd0;
        for (index = 0; index < LANES; index = index + 1)
            valid_count = valid_count + {2'd0, lane_valid[index]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cursor <= 4'd0;
            starting <= 1'b1;
            lane_valid <= {LANES{1'b0}};
            pair_issued <= 3'd0;
        end else begin
            if (issuing) begin
                cursor <= last ? 4'd0 : cursor + 4'd1;
                starting <= last;
            end
            lane_valid <= next_valid;
            pair_issued <= pair_accept ? 3'd0 : valid_count;
        end
    end

    always @(posedge clk) begin
        if (starting)
            pair_count <= count;
        lane_select <= next_select;
        lane_position <= next_position;
    end

    // Pair values for the lanes
    wire pair_clk;

    hsr_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (issuing && starting),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_accept <= entry_accept;
        pair_tag <= entry_tag;
        pair_edge <= entry_edge;
        pair_depth <= entry_depth;
    end

endmodule
