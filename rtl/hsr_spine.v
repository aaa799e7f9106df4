// Spine register stage between the hub and one arm of four tiles.
// Every signal to or from a tile passes exactly one flop here. Only one swap runs
// at a time, so the four tiles' evict beats are merged before the flops and the
// arm returns a single evict bus.

module hsr_spine (
  input  wire          clk,

  // pair bus towards the tiles
  input  wire [3:0]    pair_valid_in,
  input  wire [3:0]    pair_accept_in,
  input  wire          pair_end_in,
  input  wire [255:0]  pair_record_in,
  input  wire [7:0]    pair_tag_in,
  input  wire [2:0]    pair_row_in,
  input  wire          pair_buffer_in,
  output reg  [3:0]    pair_valid_out,
  output reg  [3:0]    pair_accept_out,
  output reg           pair_end_out,
  output reg  [255:0]  pair_record_out,
  output reg  [7:0]    pair_tag_out,
  output reg  [2:0]    pair_row_out,
  output reg           pair_buffer_out,

  // fill towards the tiles
  input  wire [3:0]    fill_grant_in,
  input  wire [3:0]    fill_valid_in,
  input  wire [1:0]    fill_pair_in,
  input  wire [255:0]  fill_data_in,
  output reg  [3:0]    fill_grant_out,
  output reg  [3:0]    fill_valid_out,
  output reg  [1:0]    fill_pair_out,
  output reg  [255:0]  fill_data_out,

  // status from the tiles
  input  wire [3:0]    pair_credit_in,
  input  wire [11:0]   pair_issued_in,
  input  wire [3:0]    pair_flushed_in,
  output reg  [3:0]    pair_credit_out,
  output reg  [11:0]   pair_issued_out,
  output reg  [3:0]    pair_flushed_out,

  // swap requests from the tiles
  input  wire [3:0]    fill_req_in,
  input  wire [3:0]    fill_req_fill_in,
  input  wire [23:0]   fill_req_mt_in,
  input  wire [3:0]    fill_req_buffer_in,
  output reg  [3:0]    fill_req_out,
  output reg  [3:0]    fill_req_fill_out,
  output reg  [23:0]   fill_req_mt_out,
  output reg  [3:0]    fill_req_buffer_out,

  // evict beats from the tiles, merged
  input  wire [3:0]    evict_valid_in,
  input  wire [7:0]    evict_pair_in,
  input  wire [23:0]   evict_mt_in,
  input  wire [3:0]    evict_buffer_in,
  input  wire [1023:0] evict_data_in,
  output reg           evict_valid_out,
  output reg  [1:0]    evict_pair_out,
  output reg  [5:0]    evict_mt_out,
  output reg           evict_buffer_out,
  output reg  [255:0]  evict_data_out
);

  // Evict merge
  // A tile's fields count only while its evict_valid is high.
  reg [1:0]   merged_pair;
  reg [5:0]   merged_mt;
  reg         merged_buffer;
  reg [255:0] merged_data;
  integer     tile;

  always @* begin
    merged_pair = 2'd0;
    merged_mt = 6'd0;
    merged_buffer = 1'b0;
    merged_data = 256'd0;
    for (tile = 0; tile < 4; tile = tile + 1) begin
      merged_pair = merged_pair | ({2{evict_valid_in[tile]}} & evict_pair_in[2*tile +: 2]);
      merged_mt = merged_mt | ({6{evict_valid_in[tile]}} & evict_mt_in[6*tile +: 6]);
      merged_buffer = merged_buffer | (evict_valid_in[tile] & evict_buffer_in[tile]);
      merged_data = merged_data | ({256{evict_valid_in[tile]}} & evict_data_in[256*tile +: 256]);
    end
  end

  // Register stage
  always @(posedge clk) begin
    pair_valid_out <= pair_valid_in;
    pair_accept_out <= pair_accept_in;
    pair_end_out <= pair_end_in;
    pair_record_out <= pair_record_in;
    pair_tag_out <= pair_tag_in;
    pair_row_out <= pair_row_in;
    pair_buffer_out <= pair_buffer_in;

    fill_grant_out <= fill_grant_in;
    fill_valid_out <= fill_valid_in;
    fill_pair_out <= fill_pair_in;
    fill_data_out <= fill_data_in;

    pair_credit_out <= pair_credit_in;
    pair_issued_out <= pair_issued_in;
    pair_flushed_out <= pair_flushed_in;

    fill_req_out <= fill_req_in;
    fill_req_fill_out <= fill_req_fill_in;
    fill_req_mt_out <= fill_req_mt_in;
    fill_req_buffer_out <= fill_req_buffer_in;

    evict_valid_out <= |evict_valid_in;
    evict_pair_out <= merged_pair;
    evict_mt_out <= merged_mt;
    evict_buffer_out <= merged_buffer;
    evict_data_out <= merged_data;
  end

endmodule
