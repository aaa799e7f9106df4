// One classifier, for the four micro-tiles of one column parity in the current row.
// A started record is tested against columns COLUMN, COLUMN + 2, COLUMN + 4 and
// COLUMN + 6 in four cycles. Edges and depth are stepped from column to column in
// accumulators, the depth one cycle behind the edges. The micro-tile's bounds are
// picked, compared and updated over three stages, which is safe because each
// micro-tile comes round only every four cycles.

module hsr_classify #(
  parameter COLUMN = 0
) (
  input  wire        core_clk,
  input  wire        rst_n,

  // record from the set-up, edges with start and depth one cycle later
  input  wire        start,
  input  wire [65:0] edge_min,
  input  wire [65:0] edge_max,
  input  wire [50:0] edge_step,
  input  wire [33:0] depth_min,
  input  wire [33:0] depth_max,
  input  wire [28:0] depth_step,

  // bounds at the start of a row, {zmax, zmin}
  input  wire        bound_load,
  input  wire [1:0]  bound_index,
  input  wire [47:0] bound_data,

  output reg         verdict_valid,
  output reg  [1:0]  verdict_index,
  output reg         verdict_pair,
  output reg         verdict_accept
);

  // Edge accumulators
  // The accumulators load from the set-up whenever the previous record is done,
  // so that start only steers the few control flops.
  reg        edge_run;
  reg  [1:0] edge_index;
  wire       edge_free = !edge_run || (edge_index == 2'd3);
  wire [2:0] edge_out;
  wire [2:0] edge_inside;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      edge_run <= 1'b0;
      edge_index <= 2'd0;
    end else if (start) begin
      edge_run <= 1'b1;
      edge_index <= 2'd0;
    end else if (edge_run) begin
      edge_run <= (edge_index != 2'd3);
      edge_index <= edge_index + 2'd1;
    end
  end

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : edges
      wire [21:0] step_in = {{5{edge_step[17 * k + 16]}}, edge_step[17 * k +: 17]};
      wire [21:0] first = (COLUMN != 0) ? step_in : 22'd0;
      reg  [16:0] slope;
      reg  [21:0] low;
      reg  [21:0] high;
      wire [20:0] slope_wide = {{4{slope[16]}}, slope};
      wire [21:0] advance = {slope_wide, 1'b0};

      always @(posedge core_clk) begin
        if (edge_free) begin
          slope <= edge_step[17 * k +: 17];
        end
        low <= (edge_free ? edge_min[22 * k +: 22] : low) + (edge_free ? first : advance);
        high <= (edge_free ? edge_max[22 * k +: 22] : high) + (edge_free ? first : advance);
      end

      assign edge_out[k] = high[21];
      assign edge_inside[k] = !low[21];
    end
  endgenerate

  // Edge flags
  reg        flag_valid;
  reg  [1:0] flag_index;
  reg        flag_out;
  reg        flag_full;
  reg        depth_free;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      depth_free <= 1'b1;
    end else begin
      flag_valid <= edge_run;
      depth_free <= edge_free;
    end
  end

  always @(posedge core_clk) begin
    flag_index <= edge_index;
    flag_out <= |edge_out;
    flag_full <= &edge_inside;
  end

  // Depth accumulators, one cycle behind the edges
  reg  [28:0] depth_slope;
  reg  [33:0] depth_low;
  reg  [33:0] depth_high;
  wire [33:0] depth_step_wide = {{5{depth_step[28]}}, depth_step};
  wire [33:0] depth_first = (COLUMN != 0) ? depth_step_wide : 34'd0;
  wire [32:0] depth_slope_wide = {{4{depth_slope[28]}}, depth_slope};
  wire [33:0] depth_advance = {depth_slope_wide, 1'b0};

  always @(posedge core_clk) begin
    if (depth_free) begin
      depth_slope <= depth_step;
    end
    depth_low <= (depth_free ? depth_min : depth_low) + (depth_free ? depth_first : depth_advance);
    depth_high <= (depth_free ? depth_max : depth_high) + (depth_free ? depth_first : depth_advance);
  end

  // Round and clamp, and the micro-tile's bounds
  // The rounding offset is already in the accumulators, so a depth is their upper
  // bits clamped to 24. The bounds of the micro-tile are picked in the same cycle,
  // which is safe because its last update was made two cycles before.
  reg  [95:0] zmin_all;
  reg  [95:0] zmax_all;
  reg         z_valid;
  reg  [1:0]  z_index;
  reg         z_out;
  reg         z_full;
  reg  [23:0] z_low;
  reg  [23:0] z_high;
  reg  [23:0] z_min;
  reg  [23:0] z_max;
  wire [23:0] low_clamped = depth_low[33] ? 24'd0 : (|depth_low[32:24] ? 24'hffffff : depth_low[23:0]);
  wire [23:0] high_clamped = depth_high[33] ? 24'd0 : (|depth_high[32:24] ? 24'hffffff : depth_high[23:0]);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= flag_valid;
    end
  end

  always @(posedge core_clk) begin
    z_index <= flag_index;
    z_out <= flag_out;
    z_full <= flag_full;
    z_low <= low_clamped;
    z_high <= high_clamped;
    z_min <= zmin_all[24 * flag_index +: 24];
    z_max <= zmax_all[24 * flag_index +: 24];
  end

  // Verdict
  wire reject = z_out || (z_low >= z_max);
  reg  lower_min;
  reg  lower_max;
  reg  [23:0] new_low;
  reg  [23:0] new_high;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= z_valid;
    end
  end

  always @(posedge core_clk) begin
    verdict_index <= z_index;
    verdict_pair <= !reject;
    verdict_accept <= !reject && z_full && (z_high < z_min);
    lower_min <= !reject && (z_low < z_min);
    lower_max <= z_full && (z_high < z_max);
    new_low <= z_low;
    new_high <= z_high;
  end

  // Bounds update
  // The update lands one cycle after the verdict, still two cycles before the
  // micro-tile's bounds are picked for the next record.
  integer q;

  always @(posedge core_clk) begin
    for (q = 0; q < 4; q = q + 1) begin
      if (bound_load && bound_index == q[1:0]) begin
        zmin_all[24 * q +: 24] <= bound_data[23:0];
        zmax_all[24 * q +: 24] <= bound_data[47:24];
      end else if (verdict_valid && verdict_index == q[1:0]) begin
        if (lower_min) begin
          zmin_all[24 * q +: 24] <= new_low;
        end
        if (lower_max) begin
          zmax_all[24 * q +: 24] <= new_high;
        end
      end
    end
  end

endmodule
