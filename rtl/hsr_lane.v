// Depth-test lane.
// E1 moves edges and depth from word 0 to the issued word, E2 gives coverage
// and the clamped depth, R reads the stored depth and C compares and writes.
// Every lane's C result is forwarded to any R stage that holds the same
// sample, so a pair can hit a sample one cycle after the pair before it.
module hsr_lane #(
    parameter LANES = 4,
    parameter LANE = 0
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               issue_valid,
    input  wire [7:1]         issue_select,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]         issue_position,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [650:0]       pair_edge,
    input  wire [346:0]       pair_depth,
    input  wire               e2_accept,
    input  wire               c_accept,

    output wire [4:0]         read_sample,
    input  wire [23:0]        read_data,

    input  wire [LANES-1:0]    forward_valid,
    input  wire [LANES-1:0]    forward_pass,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [LANES*5-1:0]  forward_sample,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [LANES*24-1:0] forward_depth,

    output wire               write_valid,
    output wire               write_pass,
    output wire [4:0]         write_sample,
    output wire [23:0]        write_depth,
    output wire               busy
);

    // At four lanes, lane l always takes position l of its word, so it only
    // ever holds samples 4w + l, and only its own writes can forward to it.
    localparam FIXED = LANES == 4;
    localparam LOW = FIXED ? 2 : 0;
    localparam [LANES-1:0] SOURCES = FIXED ? 1 << LANE : {LANES{1'b1}};
    localparam [1:0] OWN_POSITION = LANE[1:0];

    wire [1:0] position = FIXED ? OWN_POSITION : issue_position;

    // E1: edges and depth at the sample, the word-0 value of this position
    // plus the step to the selected word
    wire [2:0] edge_pass;
    wire [2:0] word;

    assign word[2] = |issue_select[7:4];
    assign word[1] = issue_select[7] || issue_select[6] || issue_select[3] || issue_select[2];
    assign word[0] = issue_select[7] || issue_select[5] || issue_select[3] || issue_select[1];

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_edge
            wire [216:0] edge_values = pair_edge[217*g +: 217];
            wire [24:0]  first = edge_values[25*position +: 25];
            wire [16:0]  a = edge_values[116:100];
            wire [16:0]  b = edge_values[133:117];
            wire [20:0]  a4b2 = edge_values[154:134];
            wire [20:0]  a4b4 = edge_values[175:155];
            wire [19:0]  b6 = edge_values[195:176];
            wire [20:0]  a4b6 = edge_values[216:196];
            wire [24:0]  step = ({25{issue_select[1]}} & {{6{a[16]}}, a, 2'd0})
                              | ({25{issue_select[2]}} & {{7{b[16]}}, b, 1'b0})
                              | ({25{issue_select[3]}} & {{4{a4b2[20]}}, a4b2})
                              | ({25{issue_select[4]}} & {{6{b[16]}}, b, 2'd0})
                              | ({25{issue_select[5]}} & {{4{a4b4[20]}}, a4b4})
                              | ({25{issue_select[6]}} & {{5{b6[19]}}, b6})
                              | ({25{issue_select[7]}} & {{4{a4b6[20]}}, a4b6});

            // Only the sign is used.
            // verilator lint_off UNUSEDSIGNAL
            wire [24:0] value = first + step;
            // verilator lint_on UNUSEDSIGNAL

            assign edge_pass[g] = !value[24];
        end
    endgenerate

    wire [39:0] depth_first = pair_depth[40*position +: 40];
    wire [28:0] depth_a = pair_depth[188:160];
    wire [28:0] depth_b = pair_depth[217:189];
    wire [31:0] depth_a4b2 = pair_depth[249:218];
    wire [31:0] depth_a4b4 = pair_depth[281:250];
    wire [31:0] depth_b6 = pair_depth[313:282];
    wire [32:0] depth_a4b6 = pair_depth[346:314];
    wire [39:0] depth_step = ({40{issue_select[1]}} & {{6{depth_a[28]}}, depth_a, 5'd0})
                           | ({40{issue_select[2]}} & {{7{depth_b[28]}}, depth_b, 4'd0})
                           | ({40{issue_select[3]}} & {{5{depth_a4b2[31]}}, depth_a4b2, 3'd0})
                           | ({40{issue_select[4]}} & {{6{depth_b[28]}}, depth_b, 5'd0})
                           | ({40{issue_select[5]}} & {{5{depth_a4b4[31]}}, depth_a4b4, 3'd0})
                           | ({40{issue_select[6]}} & {{5{depth_b6[31]}}, depth_b6, 3'd0})
                           | ({40{issue_select[7]}} & {{4{depth_a4b6[32]}}, depth_a4b6, 3'd0});

    // Bits below 2^6 only carry into the depth.
    // verilator lint_off UNUSEDSIGNAL
    wire [39:0] depth_sum = depth_first + depth_step;
    // verilator lint_on UNUSEDSIGNAL

    reg        e2_valid;
    reg [4:0]  e2_sample;
    reg [2:0]  e2_edge_pass;
    reg [33:0] e2_depth;

    always @(posedge clk) begin
        if (!rst_n)
            e2_valid <= 1'b0;
        else
            e2_valid <= issue_valid;
    end

    always @(posedge clk) begin
        e2_sample <= {word, position};
        e2_edge_pass <= edge_pass;
        e2_depth <= depth_sum[39:6];
    end

    // E2: coverage and clamp to 0 .. 0xffffff
    wire        below = e2_depth[33];
    wire        above = |e2_depth[32:24];
    wire [23:0] depth = below ? 24'd0 : above ? 24'hffffff : e2_depth[23:0];

    reg        r_valid;
    reg [4:0]  r_sample;
    reg [23:0] r_depth;

    always @(posedge clk) begin
        if (!rst_n)
            r_valid <= 1'b0;
        else
            r_valid <= e2_valid && (e2_accept || &e2_edge_pass);
    end

    always @(posedge clk) begin
        r_sample <= e2_sample;
        r_depth <= depth;
    end

    assign read_sample = r_sample;

    // R: stored depth, or the depth that C writes this cycle
    reg [LANES-1:0] forward_hit;
    reg [23:0]      forward_value;
    integer         lane;

    always @* begin
        forward_value = 24'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            forward_hit[lane] = SOURCES[lane] && forward_valid[lane] && forward_pass[lane] && forward_sample[lane*5 + LOW +: 5 - LOW] == r_sample[4:LOW];
            if (forward_hit[lane])
                forward_value = forward_value | forward_depth[lane*24 +: 24];
        end
    end

    wire [23:0] stored = |forward_hit ? forward_value : read_data;

    reg        c_valid;
    reg [4:0]  c_sample;
    reg [23:0] c_depth;
    reg [23:0] c_stored;

    always @(posedge clk) begin
        if (!rst_n)
            c_valid <= 1'b0;
        else
            c_valid <= r_valid;
    end

    always @(posedge clk) begin
        c_sample <= r_sample;
        c_depth <= r_depth;
        c_stored <= stored;
    end

    // C: strictly less passes, so a tie keeps the earlier primitive
    assign write_valid = c_valid;
    assign write_pass = c_accept || c_depth < c_stored;
    assign write_sample = c_sample;
    assign write_depth = c_depth;

    assign busy = issue_valid || e2_valid || r_valid;

endmodule
