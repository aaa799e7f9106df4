// Sample register file of the resident micro-tile
module hsr_sample_regs #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                test_enable,

    input  wire [LANES-1:0]    write_valid,
    input  wire [LANES-1:0]    write_enable,
    input  wire [LANES*5-1:0]  write_sample,
    input  wire [LANES*32-1:0] write_data,

    input  wire [LANES*5-1:0]  read_sample,
    output wire [LANES*24-1:0] read_data,

    input  wire                fill_enable,
    input  wire [1:0]          fill_pair,
    input  wire [255:0]        fill_data,

    input  wire [1:0]          evict_pair,
    output wire [255:0]        evict_data
);

    wire [31:0] entry_value [0:31];
    wire [23:0] entry_depth [0:31];

    // Entries
    //
    // The data select uses write_valid and the sample number only, so the
    // late compare result reaches the entry through its clock gate alone.
    // Lane entry % LANES is the default source. At LANES = 4 it is the only
    // lane that can write the entry, and the select folds away.
    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
            localparam [4:0] SAMPLE = entry;
            localparam DEFAULT_LANE = entry % LANES;

            reg  [LANES-1:0] lane_hit;
            reg  [31:0]      lane_value;
            reg  [31:0]      value;
            wire             fill_hit;
            wire             enable;
            wire             gated_clk;
            integer          lane;

            always @* begin
                lane_value = write_data[DEFAULT_LANE*32 +: 32];
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    lane_hit[lane] = write_valid[lane] && write_sample[lane*5 +: 5] == SAMPLE;
                    if (lane_hit[lane])
                        lane_value = write_data[lane*32 +: 32];
                end
            end

            assign fill_hit = fill_enable && fill_pair == SAMPLE[4:3];
            assign enable = fill_hit || |(lane_hit & write_enable);

            hsr_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (fill_enable)
                    value <= fill_data[(entry % 8)*32 +: 32];
                else
                    value <= lane_value;
            end

            assign entry_value[entry] = value;
            assign entry_depth[entry] = value[23:0];
        end
    endgenerate

    // Lane read ports, depth only
    genvar port;
    generate
        for (port = 0; port < LANES; port = port + 1) begin : g_read
            assign read_data[port*24 +: 24] = entry_depth[read_sample[port*5 +: 5]];
        end
    endgenerate

    // Evict read port, words 2p and 2p+1
    genvar offset;
    generate
        for (offset = 0; offset < 8; offset = offset + 1) begin : g_evict
            localparam [2:0] OFFSET = offset;

            assign evict_data[offset*32 +: 32] = entry_value[{evict_pair, OFFSET}];
        end
    endgenerate

endmodule
