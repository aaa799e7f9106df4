// Sample register file of the resident micro-tile
module hsr_sample_regs #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                test_enable,

    input  wire [LANES-1:0]    write_valid,
    input  wire [LANES-1:0]    write_enable,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [LANES*5-1:0]  write_sample,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [LANES*32-1:0] write_data,

    // verilator lint_off UNUSEDSIGNAL
    input  wire [LANES*5-1:0]  read_sample,
    // verilator lint_on UNUSEDSIGNAL
    output wire [LANES*24-1:0] read_data,

    input  wire                fill_enable,
    input  wire [1:0]          fill_pair,
    input  wire [255:0]        fill_data,

    input  wire [1:0]          evict_pair,
    output wire [255:0]        evict_data
);

    // At four lanes, lane l only ever writes and reads entries 4w + l, so each
    // entry has one write source and each read port selects from eight.
    localparam FIXED = LANES == 4;
    localparam LOW = FIXED ? 2 : 0;

    wire [31:0] entry_value [0:31];
    wire [23:0] entry_depth [0:31];

    // Entries
    //
    // The data select uses write_valid and the sample number only, so the
    // late compare result reaches the entry through its clock gate alone.
    // Lane entry % LANES is the default source.
    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
            localparam [4:0] SAMPLE = entry;
            localparam DEFAULT_LANE = entry % LANES;
            localparam [LANES-1:0] SOURCES = FIXED ? 1 << DEFAULT_LANE : {LANES{1'b1}};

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
                    lane_hit[lane] = SOURCES[lane] && write_valid[lane] && write_sample[lane*5 + LOW +: 5 - LOW] == SAMPLE[4:LOW];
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
            localparam [4:0] PORT = port;

            wire [4:0] sample = FIXED ? {read_sample[port*5+2 +: 3], PORT[1:0]} : read_sample[port*5 +: 5];

            assign read_data[port*24 +: 24] = entry_depth[sample];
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
