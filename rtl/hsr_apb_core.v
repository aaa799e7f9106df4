// Core-domain side of the APB registers: CONTROL, STATUS, PAIRS, TESTS and the
// core's copy of CLEAR.
// A request is taken when the synchronised request toggle differs from the last
// one served, and the answer is held until the next request. While either domain
// is in reset we answer every open request at once with an error, so that neither
// side is left waiting and no request is served twice.

module hsr_apb_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // APB side
  input  wire        apb_rst_n,
  input  wire        request_toggle,
  input  wire        request_write,
  input  wire [2:0]  request_index,
  input  wire [31:0] request_data,
  output reg         ack_toggle,
  output reg  [31:0] response_data,
  output reg         response_error,

  // core state
  input  wire [3:0]  bus_stat_pairs,
  input  wire [23:0] tile_issued,
  input  wire        queue_empty,
  input  wire [3:0]  buffer_state,
  output reg  [31:0] clear_value,
  output reg         clear_held
);

  localparam [2:0] CLEAR = 3'd1;
  localparam [2:0] CONTROL = 3'd2;
  localparam [2:0] STATUS = 3'd3;
  localparam [2:0] PAIRS = 3'd4;
  localparam [2:0] TESTS = 3'd5;

  // Crossings from the APB side
  wire request_seen;
  wire apb_running;

  hsr_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  hsr_sync u_apb_reset_sync (
    .clk      (clk),
    .data_in  (apb_rst_n),
    .data_out (apb_running)
  );

  // Request decode
  // The held request fields are read only in the cycle after the synchronised
  // toggle has changed, by which time they have been stable for two cycles.
  wire [31:0] pairs_count;
  wire [31:0] tests_count;
  reg  [5:0]  tests_step;
  wire        flush = !rst_n || !apb_running;
  wire        serve = !flush && (request_seen != ack_toggle);
  wire        zero_counters = serve && request_write && (request_index == CONTROL) && request_data[0];
  wire        clear_write = serve && request_write && (request_index == CLEAR);
  reg  [31:0] read_data;
  reg         read_error;

  always @* begin
    read_data = 32'd0;
    read_error = 1'b0;
    case (request_index)
      CLEAR: read_data = 32'd0;
      CONTROL: read_data = 32'd0;
      STATUS: read_data = {26'd0, clear_held, queue_empty, buffer_state};
      PAIRS: read_data = pairs_count;
      TESTS: read_data = tests_count;
      default: read_error = 1'b1;
    endcase
  end

  // Handshake
  always @(posedge clk) begin
    if (flush || serve) begin
      ack_toggle <= request_seen;
    end
  end

  // The response registers load only for an open request, so an answer stays
  // as it is from its acknowledge until the next request, while the APB side
  // captures it, whatever reset comes in meanwhile.
  wire response_clock;

  hsr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serve || (flush && request_seen != ack_toggle)),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always @(posedge response_clock) begin
    if (flush) begin
      response_data <= 32'd0;
      response_error <= 1'b1;
    end else begin
      response_data <= request_write ? 32'd0 : read_data;
      response_error <= read_error;
    end
  end

  // Clear value
  // The core holds no value after its own reset until the APB side sends one.
  // Through an APB reset it keeps the value it holds, until the APB side sends
  // the reset value of CLEAR after its release.
  wire clear_clock;

  hsr_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_write),
    .test_enable (scan_en),
    .gated_clk   (clear_clock)
  );

  always @(posedge clear_clock) begin
    clear_value <= request_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_held <= 1'b0;
    end else if (clear_write) begin
      clear_held <= 1'b1;
    end
  end

  // Counters
  // Each counter is split into halves with the carry between them registered,
  // to keep the increment short. A read adds a pending carry to the upper half.
  // The eight issue counts come from the far spine registers, so they are added
  // in pairs into registers first and the four pair sums are added next. A
  // zeroing write clears these sums, the carries and both counters.
  reg [15:0] pair_sums;
  wire [5:0] issued_sum = {2'd0, pair_sums[3:0]} + {2'd0, pair_sums[7:4]} + {2'd0, pair_sums[11:8]} + {2'd0, pair_sums[15:12]};
  reg [15:0] pairs_low;
  reg [15:0] pairs_high;
  reg        pairs_carry;
  reg [15:0] tests_low;
  reg [15:0] tests_high;
  reg        tests_carry;

  always @(posedge clk) begin
    if (!rst_n || zero_counters) begin
      pairs_low <= 16'd0;
      pairs_high <= 16'd0;
      pairs_carry <= 1'b0;
      tests_low <= 16'd0;
      tests_high <= 16'd0;
      tests_carry <= 1'b0;
      tests_step <= 6'd0;
      pair_sums <= 16'd0;
    end else begin
      {pairs_carry, pairs_low} <= {1'b0, pairs_low} + {13'd0, bus_stat_pairs};
      pairs_high <= pairs_high + {15'd0, pairs_carry};
      {tests_carry, tests_low} <= {1'b0, tests_low} + {11'd0, tests_step};
      tests_high <= tests_high + {15'd0, tests_carry};
      tests_step <= issued_sum;
      pair_sums <= {{1'b0, tile_issued[23:21]} + {1'b0, tile_issued[20:18]},
                    {1'b0, tile_issued[17:15]} + {1'b0, tile_issued[14:12]},
                    {1'b0, tile_issued[11:9]} + {1'b0, tile_issued[8:6]},
                    {1'b0, tile_issued[5:3]} + {1'b0, tile_issued[2:0]}};
    end
  end

  assign pairs_count = {pairs_high + {15'd0, pairs_carry}, pairs_low};
  assign tests_count = {tests_high + {15'd0, tests_carry}, tests_low};

endmodule
