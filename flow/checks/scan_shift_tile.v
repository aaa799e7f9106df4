// hsr_tile as the top's shift simulation sees it: one inverting scan flop a chain

module hsr_tile (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         pair_valid,
    input  wire         pair_end,
    input  wire         pair_accept,
    input  wire [255:0] pair_record,
    input  wire [7:0]   pair_tag,
    input  wire [2:0]   pair_row,
    input  wire         pair_buffer,
    input  wire [2:0]   pair_column,
    output wire         pair_credit,
    output wire [2:0]   pair_issued,
    output wire         pair_flushed,
    output wire         fill_req,
    output wire         fill_req_fill,
    output wire [5:0]   fill_req_mt,
    output wire         fill_req_buffer,
    input  wire         fill_grant,
    input  wire         fill_valid,
    input  wire [1:0]   fill_pair,
    input  wire [255:0] fill_data,
    output wire         evict_valid,
    output wire [1:0]   evict_pair,
    output wire [5:0]   evict_mt,
    output wire         evict_buffer,
    output wire [255:0] evict_data,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    reg [1:0] chain_flop;

    always @(posedge core_clk) if (scan_en) chain_flop <= ~scan_in;

    assign scan_out = chain_flop;

    assign pair_credit = 1'b0;
    assign pair_issued = 3'd0;
    assign pair_flushed = 1'b0;
    assign fill_req = 1'b0;
    assign fill_req_fill = 1'b0;
    assign fill_req_mt = 6'd0;
    assign fill_req_buffer = 1'b0;
    assign evict_valid = 1'b0;
    assign evict_pair = 2'd0;
    assign evict_mt = 6'd0;
    assign evict_buffer = 1'b0;
    assign evict_data = 256'd0;

endmodule
