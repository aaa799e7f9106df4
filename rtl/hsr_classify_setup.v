// Per record and row set-up for the two classifiers.
// From a record read out of the ring and the current row, three register stages
// form the three edges and the depth plane at the corners of micro-tile column 0,
// their steps from one column to the next, and whether any sample of the row can
// be covered at all. Edges are ready one stage before the depth, and each stage is
// clock-gated by the sequencer when it does not carry a classification read.

module hsr_classify_setup (
  input  wire         core_clk,
  input  wire         scan_en,
  input  wire [2:0]   stage_enable,
  input  wire [255:0] record,
  input  wire [2:0]   row,

  // edges, floor(E / 8) at the lowest and highest corner, and A per column
  output wire [65:0]  edge_min,
  output wire [65:0]  edge_max,
  output wire [50:0]  edge_step,
  output wire         row_skip,

  // depth, floor((V + 32) / 64) at the lowest and highest corner, and its step
  output wire [33:0]  depth_min,
  output wire [33:0]  depth_max,
  output wire [28:0]  depth_step
);

  wire [2:0] stage_clk;

  genvar stage;
  generate
    for (stage = 0; stage < 3; stage = stage + 1) begin : gates
      hsr_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (stage_enable[stage]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[stage])
      );
    end
  endgenerate

  // Edges
  // Stage 1 forms T = C + 8*B*my and 7*B. Stage 2 adds the A and B terms of the
  // corners, E = T + {0, 7}*B + {0, 7}*A, and the row's largest value with
  // {0, 63}*A for the skip. Only floor(E / 8) goes on, because the column step
  // 8*A leaves the three low bits alone and the sign is all that is needed.
  wire [2:0] row_out;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : edges
      wire [16:0] coeff_a = record[58 * k +: 17];
      wire [16:0] coeff_b = record[58 * k + 17 +: 17];
      wire [23:0] coeff_c = record[58 * k + 34 +: 24];
      wire [21:0] b_wide = {{5{coeff_b[16]}}, coeff_b};
      wire [24:0] b_row0 = row[0] ? {b_wide, 3'd0} : 25'd0;
      wire [24:0] b_row1 = row[1] ? {b_wide[20:0], 4'd0} : 25'd0;
      wire [24:0] b_row2 = row[2] ? {b_wide[19:0], 5'd0} : 25'd0;
      wire [19:0] b_short = {{3{coeff_b[16]}}, coeff_b};

      wire [24:0] t_sum;
      wire [24:0] t_carry;
      wire [24:0] t_sum2;
      wire [24:0] t_carry2;

      hsr_carry_save #(.WIDTH(25)) u_t0 (
        .a        ({coeff_c[23], coeff_c}),
        .b        (b_row0),
        .c        (b_row1),
        .carry_in (1'b0),
        .sum      (t_sum),
        .carry    (t_carry)
      );

      hsr_carry_save #(.WIDTH(25)) u_t1 (
        .a        (t_sum),
        .b        (t_carry),
        .c        (b_row2),
        .carry_in (1'b0),
        .sum      (t_sum2),
        .carry    (t_carry2)
      );

      // The B and A terms are split by sign here, so that stage 2 starts with
      // its adders.
      wire [19:0] b7 = {b_short[16:0], 3'd0} - b_short;

      reg  [24:0] s1_t;
      reg  [19:0] s1_b7_plus;
      reg  [19:0] s1_b7_minus;
      reg  [16:0] s1_a_plus;
      reg  [16:0] s1_a_minus;

      always @(posedge stage_clk[0]) begin
        s1_t <= t_sum2 + t_carry2;
        s1_b7_plus <= coeff_b[16] ? 20'd0 : b7;
        s1_b7_minus <= coeff_b[16] ? b7 : 20'd0;
        s1_a_plus <= coeff_a[16] ? 17'd0 : coeff_a;
        s1_a_minus <= coeff_a[16] ? coeff_a : 17'd0;
      end

      wire [24:0] a_plus = {8'd0, s1_a_plus};
      wire [24:0] a_minus = {{8{s1_a_minus[16]}}, s1_a_minus};
      wire [24:0] b7_plus = {5'd0, s1_b7_plus};
      wire [24:0] b7_minus = {{5{s1_b7_minus[19]}}, s1_b7_minus};

      // Each corner value is T + B term + 8A - A, the minus as the inverse and a
      // carry in. The highest corner and the row's largest value share T + 7B - A.
      wire [24:0] up_sum;
      wire [24:0] up_carry;
      wire [24:0] max_sum;
      wire [24:0] max_carry;
      wire [24:0] min_sum;
      wire [24:0] min_carry;
      wire [24:0] min_sum2;
      wire [24:0] min_carry2;
      wire [24:0] row_sum;
      wire [24:0] row_carry;

      hsr_carry_save #(.WIDTH(25)) u_up (
        .a        (s1_t),
        .b        (b7_plus),
        .c        (~a_plus),
        .carry_in (1'b1),
        .sum      (up_sum),
        .carry    (up_carry)
      );

      hsr_carry_save #(.WIDTH(25)) u_max (
        .a        (up_sum),
        .b        (up_carry),
        .c        ({a_plus[21:0], 3'd0}),
        .carry_in (1'b0),
        .sum      (max_sum),
        .carry    (max_carry)
      );

      hsr_carry_save #(.WIDTH(25)) u_row (
        .a        (up_sum),
        .b        (up_carry),
        .c        ({a_plus[18:0], 6'd0}),
        .carry_in (1'b0),
        .sum      (row_sum),
        .carry    (row_carry)
      );

      hsr_carry_save #(.WIDTH(25)) u_min0 (
        .a        (s1_t),
        .b        (b7_minus),
        .c        ({a_minus[21:0], 3'd0}),
        .carry_in (1'b0),
        .sum      (min_sum),
        .carry    (min_carry)
      );

      hsr_carry_save #(.WIDTH(25)) u_min1 (
        .a        (min_sum),
        .b        (min_carry),
        .c        (~a_minus),
        .carry_in (1'b1),
        .sum      (min_sum2),
        .carry    (min_carry2)
      );

      // verilator lint_off UNUSEDSIGNAL
      // The three low bits of a corner value only feed the carries, and of the
      // row's largest value only the sign is needed.
      wire [24:0] corner_max = max_sum + max_carry;
      wire [24:0] corner_min = min_sum2 + min_carry2;
      wire [24:0] row_max = row_sum + row_carry;
      // verilator lint_on UNUSEDSIGNAL

      reg  [21:0] s2_min;
      reg  [21:0] s2_max;
      reg  [16:0] s2_a;
      reg         s2_out;

      always @(posedge stage_clk[1]) begin
        s2_min <= corner_min[24:3];
        s2_max <= corner_max[24:3];
        s2_a <= s1_a_plus | s1_a_minus;
        s2_out <= row_max[24];
      end

      assign edge_min[22 * k +: 22] = s2_min;
      assign edge_max[22 * k +: 22] = s2_max;
      assign edge_step[17 * k +: 17] = s2_a;
      assign row_out[k] = s2_out;
    end
  endgenerate

  assign row_skip = |row_out;

  // Depth plane
  // With x in {4, 60} and y in {64my + 4, 64my + 60} at column 0, the lowest
  // corner of A*x + B*y is 4A + B*(64my + 4) plus 56A where A < 0 and 56B where
  // B < 0, and the highest takes the other signs. The rounding offset of 32 is
  // added to C in stage 1 so that stage 3 only drops six bits.
  wire [21:0] plane_a = record[174 +: 22];
  wire [21:0] plane_b = record[196 +: 22];
  wire [34:0] plane_c = record[218 +: 35];
  wire [2:0]  plane_shift = record[253 +: 3];
  wire [29:0] pb_wide = {{8{plane_b[21]}}, plane_b};
  wire [31:0] pb_row0 = row[0] ? {pb_wide[25:0], 6'd0} : 32'd0;
  wire [31:0] pb_row1 = row[1] ? {pb_wide[24:0], 7'd0} : 32'd0;
  wire [31:0] pb_row2 = row[2] ? {pb_wide[23:0], 8'd0} : 32'd0;
  wire [24:0] pa_short = {{3{plane_a[21]}}, plane_a};
  wire [24:0] pb_short = {{3{plane_b[21]}}, plane_b};

  wire [31:0] h_sum;
  wire [31:0] h_carry;
  wire [31:0] h_sum2;
  wire [31:0] h_carry2;

  hsr_carry_save #(.WIDTH(32)) u_h0 (
    .a        ({pb_wide, 2'd0}),
    .b        (pb_row0),
    .c        (pb_row1),
    .carry_in (1'b0),
    .sum      (h_sum),
    .carry    (h_carry)
  );

  hsr_carry_save #(.WIDTH(32)) u_h1 (
    .a        (h_sum),
    .b        (h_carry),
    .c        (pb_row2),
    .carry_in (1'b0),
    .sum      (h_sum2),
    .carry    (h_carry2)
  );

  reg  [31:0] s1_h;
  reg  [27:0] s1_a56;
  reg  [27:0] s1_b56;
  reg  [21:0] s1_pa;
  reg  [35:0] s1_c;
  reg  [2:0]  s1_shift;

  always @(posedge stage_clk[0]) begin
    s1_h <= h_sum2 + h_carry2;
    s1_a56 <= {pa_short[21:0], 6'd0} - {pa_short, 3'd0};
    s1_b56 <= {pb_short[21:0], 6'd0} - {pb_short, 3'd0};
    s1_pa <= plane_a;
    s1_c <= {plane_c[34], plane_c} + 36'd32;
    s1_shift <= plane_shift;
  end

  wire [29:0] pa_wide = {{8{s1_pa[21]}}, s1_pa};
  wire [31:0] a56_wide = {{4{s1_a56[27]}}, s1_a56};
  wire [31:0] b56_wide = {{4{s1_b56[27]}}, s1_b56};
  wire        pa_positive = !s1_pa[21];
  wire        pb_positive = !s1_b56[27];
  wire [31:0] a56_low = pa_positive ? 32'd0 : a56_wide;
  wire [31:0] a56_high = pa_positive ? a56_wide : 32'd0;
  wire [31:0] b56_low = pb_positive ? 32'd0 : b56_wide;
  wire [31:0] b56_high = pb_positive ? b56_wide : 32'd0;
  wire [31:0] low_sum;
  wire [31:0] low_carry;
  wire [31:0] low_sum2;
  wire [31:0] low_carry2;
  wire [31:0] high_sum;
  wire [31:0] high_carry;
  wire [31:0] high_sum2;
  wire [31:0] high_carry2;

  hsr_carry_save #(.WIDTH(32)) u_low0 (
    .a        ({pa_wide, 2'd0}),
    .b        (s1_h),
    .c        (a56_low),
    .carry_in (1'b0),
    .sum      (low_sum),
    .carry    (low_carry)
  );

  hsr_carry_save #(.WIDTH(32)) u_low1 (
    .a        (low_sum),
    .b        (low_carry),
    .c        (b56_low),
    .carry_in (1'b0),
    .sum      (low_sum2),
    .carry    (low_carry2)
  );

  hsr_carry_save #(.WIDTH(32)) u_high0 (
    .a        ({pa_wide, 2'd0}),
    .b        (s1_h),
    .c        (a56_high),
    .carry_in (1'b0),
    .sum      (high_sum),
    .carry    (high_carry)
  );

  hsr_carry_save #(.WIDTH(32)) u_high1 (
    .a        (high_sum),
    .b        (high_carry),
    .c        (b56_high),
    .carry_in (1'b0),
    .sum      (high_sum2),
    .carry    (high_carry2)
  );

  reg  [31:0] s2_low;
  reg  [31:0] s2_high;
  reg  [21:0] s2_pa;
  reg  [35:0] s2_c;
  reg  [2:0]  s2_shift;

  always @(posedge stage_clk[1]) begin
    s2_low <= low_sum2 + low_carry2;
    s2_high <= high_sum2 + high_carry2;
    s2_pa <= s1_pa;
    s2_c <= s1_c;
    s2_shift <= s1_shift;
  end

  wire [39:0] low_wide = {{8{s2_low[31]}}, s2_low};
  wire [39:0] high_wide = {{8{s2_high[31]}}, s2_high};
  wire [39:0] c_wide = {{4{s2_c[35]}}, s2_c};
  // verilator lint_off UNUSEDSIGNAL
  // The six fraction bits below the rounded depth only feed the carries.
  wire [39:0] v_low = (low_wide << s2_shift) + c_wide;
  wire [39:0] v_high = (high_wide << s2_shift) + c_wide;
  // verilator lint_on UNUSEDSIGNAL
  wire [28:0] step_wide = {{7{s2_pa[21]}}, s2_pa};

  reg  [33:0] s3_min;
  reg  [33:0] s3_max;
  reg  [28:0] s3_step;

  always @(posedge stage_clk[2]) begin
    s3_min <= v_low[39:6];
    s3_max <= v_high[39:6];
    s3_step <= step_wide << s2_shift;
  end

  assign depth_min = s3_min;
  assign depth_max = s3_max;
  assign depth_step = s3_step;

endmodule
