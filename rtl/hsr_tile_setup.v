// Per-pair setup of edges, depth plane and word mask.
// We evaluate the edges and the plane at the four samples of word 0 and keep
// the step from word 0 to every other word, so a lane needs one lookup and one
// add. The word mask tests the largest edge value of each word box. Each of
// the three stages holds one pair and moves up when the next one is free.
module hsr_tile_setup (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,

    input  wire          head_valid,
    input  wire          head_end,
    input  wire          head_accept,
    input  wire [255:0]  head_record,
    input  wire [7:0]    head_tag,
    input  wire [2:0]    head_row,
    input  wire          head_buffer,
    input  wire [2:0]    column,
    output wire          head_take,

    output reg           entry_valid,
    output reg           entry_end,
    output reg           entry_accept,
    output reg  [7:0]    entry_tag,
    output reg           entry_buffer,
    output reg  [5:0]    entry_mt,
    output reg  [7:0]    entry_mask,
    output wire [650:0]  entry_edge,
    output wire [346:0]  entry_depth,
    input  wire          entry_done
);

    // Stage flow, written flat to keep entry_done one gate from every enable
    reg  s1_valid;
    reg  s2_valid;
    wire ready3 = !entry_valid || entry_done;
    wire ready2 = !s2_valid || !entry_valid || entry_done;
    wire ready1 = !s1_valid || !s2_valid || !entry_valid || entry_done;
    wire load2 = ready2 && s1_valid;
    wire load3 = ready3 && s2_valid;

    assign head_take = ready1 && head_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            if (ready1)
                s1_valid <= head_valid;
            if (ready2)
                s2_valid <= s1_valid;
            if (ready3)
                entry_valid <= s2_valid;
        end
    end

    // Stage clocks
    wire s1_clk;
    wire s2_clk;
    wire s3_clk;

    hsr_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (head_take),
        .test_enable (test_enable),
        .gated_clk   (s1_clk)
    );

    hsr_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (load2),
        .test_enable (test_enable),
        .gated_clk   (s2_clk)
    );

    hsr_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (load3),
        .test_enable (test_enable),
        .gated_clk   (s3_clk)
    );

    // Pair fields
    reg       s1_end;
    reg       s1_accept;
    reg [7:0] s1_tag;
    reg       s1_buffer;
    reg [5:0] s1_mt;
    reg       s2_end;
    reg       s2_accept;
    reg [7:0] s2_tag;
    reg       s2_buffer;
    reg [5:0] s2_mt;

    always @(posedge s1_clk) begin
        s1_end <= head_end;
        s1_accept <= head_accept;
        s1_tag <= head_tag;
        s1_buffer <= head_buffer;
        s1_mt <= {head_row, column};
    end

    always @(posedge s2_clk) begin
        s2_end <= s1_end;
        s2_accept <= s1_accept;
        s2_tag <= s1_tag;
        s2_buffer <= s1_buffer;
        s2_mt <= s1_mt;
    end

    wire [2:0] mx = column;
    wire [2:0] my = head_row;

    // Edges
    wire [23:0] edge_inside;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_edge
            wire [16:0] a = head_record[58*g +: 17];
            wire [16:0] b = head_record[58*g+17 +: 17];
            wire [23:0] c = head_record[58*g+34 +: 24];

            // Stage 1: E at sample 1 of word 0, (i, j) = (8*mx, 8*my), and at
            // the largest corner of the word-0 box, both in carry-save form
            wire [24:0] a25 = {{8{a[16]}}, a};
            wire [24:0] b25 = {{8{b[16]}}, b};
            wire [24:0] a_pos = a[16] ? 25'd0 : a25;
            wire [24:0] b_pos = b[16] ? 25'd0 : b25;
            wire [24:0] column1 = mx[0] ? {a25[21:0], 3'd0} : 25'd0;
            wire [24:0] column2 = mx[1] ? {a25[20:0], 4'd0} : 25'd0;
            wire [24:0] column4 = mx[2] ? {a25[19:0], 5'd0} : 25'd0;
            wire [24:0] row1 = my[0] ? {b25[21:0], 3'd0} : 25'd0;
            wire [24:0] row2 = my[1] ? {b25[20:0], 4'd0} : 25'd0;
            wire [24:0] row4 = my[2] ? {b25[19:0], 5'd0} : 25'd0;
            wire [24:0] c25 = {c[23], c};
            wire [24:0] column_sum;
            wire [24:0] column_carry;
            wire [24:0] row_sum;
            wire [24:0] row_carry;
            wire [24:0] corner_sum;
            wire [24:0] corner_carry;
            wire [24:0] partial_sum;
            wire [24:0] partial_carry;
            wire [24:0] position_sum;
            wire [24:0] position_carry;
            wire [24:0] offset_sum;
            wire [24:0] offset_carry;
            wire [24:0] base_sum;
            wire [24:0] base_carry;
            wire [24:0] largest_partial_sum;
            wire [24:0] largest_partial_carry;
            wire [24:0] largest_sum;
            wire [24:0] largest_carry;

            hsr_tile_csa #(.WIDTH(25)) u_column (.a(column1), .b(column2), .c(column4), .sum(column_sum), .carry(column_carry));
            hsr_tile_csa #(.WIDTH(25)) u_row (.a(row1), .b(row2), .c(row4), .sum(row_sum), .carry(row_carry));
            hsr_tile_csa #(.WIDTH(25)) u_corner (.a(a_pos), .b({a_pos[23:0], 1'b0}), .c(b_pos), .sum(corner_sum), .carry(corner_carry));
            hsr_tile_csa #(.WIDTH(25)) u_partial (.a(column_sum), .b(column_carry), .c(row_sum), .sum(partial_sum), .carry(partial_carry));
            hsr_tile_csa #(.WIDTH(25)) u_offset (.a(c25), .b(corner_sum), .c(corner_carry), .sum(offset_sum), .carry(offset_carry));
            hsr_tile_csa #(.WIDTH(25)) u_position (.a(partial_sum), .b(partial_carry), .c(row_carry), .sum(position_sum), .carry(position_carry));
            hsr_tile_csa #(.WIDTH(25)) u_base (.a(position_sum), .b(position_carry), .c(c25), .sum(base_sum), .carry(base_carry));
            hsr_tile_csa #(.WIDTH(25)) u_largest_partial (.a(position_sum), .b(position_carry), .c(offset_sum), .sum(largest_partial_sum), .carry(largest_partial_carry));
            hsr_tile_csa #(.WIDTH(25)) u_largest (.a(largest_partial_sum), .b(largest_partial_carry), .c(offset_carry), .sum(largest_sum), .carry(largest_carry));

            // Stage 1: slope combinations (a3b is 3A + B, a4b6 is 4A + 6B)
            wire [19:0] a3b_sum;
            wire [19:0] a3b_carry;
            wire [20:0] a4b6_sum;
            wire [20:0] a4b6_carry;

            hsr_tile_csa #(.WIDTH(20)) u_a3b (.a({{3{a[16]}}, a}), .b({{2{a[16]}}, a, 1'b0}), .c({{3{b[16]}}, b}), .sum(a3b_sum), .carry(a3b_carry));
            hsr_tile_csa #(.WIDTH(21)) u_a4b6 (.a({{2{a[16]}}, a, 2'd0}), .b({{3{b[16]}}, b, 1'b0}), .c({{2{b[16]}}, b, 2'd0}), .sum(a4b6_sum), .carry(a4b6_carry));

            reg [24:0] s1_base_sum;
            reg [24:0] s1_base_carry;
            reg [24:0] s1_largest_sum;
            reg [24:0] s1_largest_carry;
            reg [16:0] s1_a;
            reg [16:0] s1_b;
            reg [17:0] s1_ab;
            reg [19:0] s1_a3b;
            reg [19:0] s1_b6;
            reg [20:0] s1_a4b2;
            reg [20:0] s1_a4b4;
            reg [20:0] s1_a4b6;

            always @(posedge s1_clk) begin
                s1_base_sum <= base_sum;
                s1_base_carry <= base_carry;
                s1_largest_sum <= largest_sum;
                s1_largest_carry <= largest_carry;
                s1_a <= a;
                s1_b <= b;
                s1_ab <= {a[16], a} + {b[16], b};
                s1_a3b <= a3b_sum + a3b_carry;
                s1_b6 <= {{2{b[16]}}, b, 1'b0} + {b[16], b, 2'd0};
                s1_a4b2 <= {{2{a[16]}}, a, 2'd0} + {{3{b[16]}}, b, 1'b0};
                s1_a4b4 <= {{2{a[16]}}, a, 2'd0} + {{2{b[16]}}, b, 2'd0};
                s1_a4b6 <= a4b6_sum + a4b6_carry;
            end

            // Stage 2: word-0 samples, E = base + A*di + B*dj
            wire [24:0] step_ab = {{7{s1_ab[17]}}, s1_ab};
            wire [24:0] step_a3b = {{5{s1_a3b[19]}}, s1_a3b};
            wire [24:0] step_a2 = {{7{s1_a[16]}}, s1_a, 1'b0};
            wire [24:0] first0_sum;
            wire [24:0] first0_carry;
            wire [24:0] first2_sum;
            wire [24:0] first2_carry;
            wire [24:0] first3_sum;
            wire [24:0] first3_carry;

            hsr_tile_csa #(.WIDTH(25)) u_first0 (.a(s1_base_sum), .b(s1_base_carry), .c(step_ab), .sum(first0_sum), .carry(first0_carry));
            hsr_tile_csa #(.WIDTH(25)) u_first2 (.a(s1_base_sum), .b(s1_base_carry), .c(step_a3b), .sum(first2_sum), .carry(first2_carry));
            hsr_tile_csa #(.WIDTH(25)) u_first3 (.a(s1_base_sum), .b(s1_base_carry), .c(step_a2), .sum(first3_sum), .carry(first3_carry));

            reg [24:0] s2_largest;
            reg [24:0] s2_first0;
            reg [24:0] s2_first1;
            reg [24:0] s2_first2;
            reg [24:0] s2_first3;
            reg [16:0] s2_a;
            reg [16:0] s2_b;
            reg [19:0] s2_b6;
            reg [20:0] s2_a4b2;
            reg [20:0] s2_a4b4;
            reg [20:0] s2_a4b6;

            always @(posedge s2_clk) begin
                s2_largest <= s1_largest_sum + s1_largest_carry;
                s2_first0 <= first0_sum + first0_carry;
                s2_first1 <= s1_base_sum + s1_base_carry;
                s2_first2 <= first2_sum + first2_carry;
                s2_first3 <= first3_sum + first3_carry;
                s2_a <= s1_a;
                s2_b <= s1_b;
                s2_b6 <= s1_b6;
                s2_a4b2 <= s1_a4b2;
                s2_a4b4 <= s1_a4b4;
                s2_a4b6 <= s1_a4b6;
            end

            // Stage 3: word mask. The largest corner of word w's box is the
            // word-0 corner plus the step to word w.
            wire [24:0] step [0:7];

            assign step[0] = 25'd0;
            assign step[1] = {{6{s2_a[16]}}, s2_a, 2'd0};
            assign step[2] = {{7{s2_b[16]}}, s2_b, 1'b0};
            assign step[3] = {{4{s2_a4b2[20]}}, s2_a4b2};
            assign step[4] = {{6{s2_b[16]}}, s2_b, 2'd0};
            assign step[5] = {{4{s2_a4b4[20]}}, s2_a4b4};
            assign step[6] = {{5{s2_b6[19]}}, s2_b6};
            assign step[7] = {{4{s2_a4b6[20]}}, s2_a4b6};

            genvar w;
            for (w = 0; w < 8; w = w + 1) begin : g_word
                // Only the sign is used.
                // verilator lint_off UNUSEDSIGNAL
                wire [24:0] largest = s2_largest + step[w];
                // verilator lint_on UNUSEDSIGNAL

                assign edge_inside[8*g+w] = !largest[24];
            end

            reg [216:0] s3_edge;

            always @(posedge s3_clk) begin
                s3_edge <= {s2_a4b6, s2_b6, s2_a4b4, s2_a4b2, s2_b, s2_a, s2_first3, s2_first2, s2_first1, s2_first0};
            end

            assign entry_edge[217*g +: 217] = s3_edge;
        end
    endgenerate

    // Depth plane, stage 1: A*x0 + B*y0 with x0 = 64*mx + 4, y0 = 64*my + 4
    wire [21:0] plane_a = head_record[195:174];
    wire [21:0] plane_b = head_record[217:196];
    wire [34:0] plane_c = head_record[252:218];
    wire [2:0]  plane_shift = head_record[255:253];

    wire [31:0] plane_column1 = mx[0] ? {{4{plane_a[21]}}, plane_a, 6'd0} : 32'd0;
    wire [31:0] plane_column2 = mx[1] ? {{3{plane_a[21]}}, plane_a, 7'd0} : 32'd0;
    wire [31:0] plane_column4 = mx[2] ? {{2{plane_a[21]}}, plane_a, 8'd0} : 32'd0;
    wire [31:0] plane_row1 = my[0] ? {{4{plane_b[21]}}, plane_b, 6'd0} : 32'd0;
    wire [31:0] plane_row2 = my[1] ? {{3{plane_b[21]}}, plane_b, 7'd0} : 32'd0;
    wire [31:0] plane_row4 = my[2] ? {{2{plane_b[21]}}, plane_b, 8'd0} : 32'd0;
    wire [31:0] plane_column_sum;
    wire [31:0] plane_column_carry;
    wire [31:0] plane_row_sum;
    wire [31:0] plane_row_carry;
    wire [31:0] plane_column_a_sum;
    wire [31:0] plane_column_a_carry;
    wire [31:0] plane_row_b_sum;
    wire [31:0] plane_row_b_carry;
    wire [31:0] plane_partial_sum;
    wire [31:0] plane_partial_carry;
    wire [31:0] plane_origin_sum;
    wire [31:0] plane_origin_carry;

    hsr_tile_csa #(.WIDTH(32)) u_plane_column (.a(plane_column1), .b(plane_column2), .c(plane_column4), .sum(plane_column_sum), .carry(plane_column_carry));
    hsr_tile_csa #(.WIDTH(32)) u_plane_row (.a(plane_row1), .b(plane_row2), .c(plane_row4), .sum(plane_row_sum), .carry(plane_row_carry));
    hsr_tile_csa #(.WIDTH(32)) u_plane_column_a (.a(plane_column_sum), .b(plane_column_carry), .c({{8{plane_a[21]}}, plane_a, 2'd0}), .sum(plane_column_a_sum), .carry(plane_column_a_carry));
    hsr_tile_csa #(.WIDTH(32)) u_plane_row_b (.a(plane_row_sum), .b(plane_row_carry), .c({{8{plane_b[21]}}, plane_b, 2'd0}), .sum(plane_row_b_sum), .carry(plane_row_b_carry));
    hsr_tile_csa #(.WIDTH(32)) u_plane_partial (.a(plane_column_a_sum), .b(plane_column_a_carry), .c(plane_row_b_sum), .sum(plane_partial_sum), .carry(plane_partial_carry));
    hsr_tile_csa #(.WIDTH(32)) u_plane_origin (.a(plane_partial_sum), .b(plane_partial_carry), .c(plane_row_b_carry), .sum(plane_origin_sum), .carry(plane_origin_carry));

    // Depth plane, stage 1: slope combinations
    wire [24:0] plane_a25 = {{3{plane_a[21]}}, plane_a};
    wire [24:0] plane_b25 = {{3{plane_b[21]}}, plane_b};
    wire [24:0] plane_a3b_sum;
    wire [24:0] plane_a3b_carry;
    wire [25:0] plane_a4b6_sum;
    wire [25:0] plane_a4b6_carry;

    hsr_tile_csa #(.WIDTH(25)) u_plane_a3b (.a(plane_a25), .b({plane_a25[23:0], 1'b0}), .c(plane_b25), .sum(plane_a3b_sum), .carry(plane_a3b_carry));
    hsr_tile_csa #(.WIDTH(26)) u_plane_a4b6 (.a({{2{plane_a[21]}}, plane_a, 2'd0}), .b({{3{plane_b[21]}}, plane_b, 1'b0}), .c({{2{plane_b[21]}}, plane_b, 2'd0}), .sum(plane_a4b6_sum), .carry(plane_a4b6_carry));

    reg [31:0] s1_plane_origin_sum;
    reg [31:0] s1_plane_origin_carry;
    reg [21:0] s1_plane_a;
    reg [21:0] s1_plane_b;
    reg [22:0] s1_plane_ab;
    reg [24:0] s1_plane_a3b;
    reg [24:0] s1_plane_b6;
    reg [24:0] s1_plane_a4b2;
    reg [24:0] s1_plane_a4b4;
    reg [25:0] s1_plane_a4b6;
    reg [35:0] s1_plane_c;
    reg [2:0]  s1_plane_shift;

    // The half step for rounding (+32) is folded into the constant here.
    always @(posedge s1_clk) begin
        s1_plane_origin_sum <= plane_origin_sum;
        s1_plane_origin_carry <= plane_origin_carry;
        s1_plane_a <= plane_a;
        s1_plane_b <= plane_b;
        s1_plane_ab <= {plane_a[21], plane_a} + {plane_b[21], plane_b};
        s1_plane_a3b <= plane_a3b_sum + plane_a3b_carry;
        s1_plane_b6 <= {plane_b25[23:0], 1'b0} + {plane_b25[22:0], 2'd0};
        s1_plane_a4b2 <= {plane_a25[22:0], 2'd0} + {plane_b25[23:0], 1'b0};
        s1_plane_a4b4 <= {plane_a25[22:0], 2'd0} + {plane_b25[22:0], 2'd0};
        s1_plane_a4b6 <= plane_a4b6_sum + plane_a4b6_carry;
        s1_plane_c <= {plane_c[34], plane_c} + 36'd32;
        s1_plane_shift <= plane_shift;
    end

    // Depth plane, stage 2: A*x + B*y at the word-0 samples and the word
    // steps shifted by e
    wire [31:0] plane_step0 = {{6{s1_plane_ab[22]}}, s1_plane_ab, 3'd0};
    wire [31:0] plane_step2 = {{4{s1_plane_a3b[24]}}, s1_plane_a3b, 3'd0};
    wire [31:0] plane_step3 = {{6{s1_plane_a[21]}}, s1_plane_a, 4'd0};
    wire [31:0] plane_first0_sum;
    wire [31:0] plane_first0_carry;
    wire [31:0] plane_first2_sum;
    wire [31:0] plane_first2_carry;
    wire [31:0] plane_first3_sum;
    wire [31:0] plane_first3_carry;

    hsr_tile_csa #(.WIDTH(32)) u_plane_first0 (.a(s1_plane_origin_sum), .b(s1_plane_origin_carry), .c(plane_step0), .sum(plane_first0_sum), .carry(plane_first0_carry));
    hsr_tile_csa #(.WIDTH(32)) u_plane_first2 (.a(s1_plane_origin_sum), .b(s1_plane_origin_carry), .c(plane_step2), .sum(plane_first2_sum), .carry(plane_first2_carry));
    hsr_tile_csa #(.WIDTH(32)) u_plane_first3 (.a(s1_plane_origin_sum), .b(s1_plane_origin_carry), .c(plane_step3), .sum(plane_first3_sum), .carry(plane_first3_carry));

    reg [31:0] s2_plane_sum0;
    reg [31:0] s2_plane_sum1;
    reg [31:0] s2_plane_sum2;
    reg [31:0] s2_plane_sum3;
    reg [28:0] s2_plane_a;
    reg [28:0] s2_plane_b;
    reg [31:0] s2_plane_b6;
    reg [31:0] s2_plane_a4b2;
    reg [31:0] s2_plane_a4b4;
    reg [32:0] s2_plane_a4b6;
    reg [35:0] s2_plane_c;
    reg [2:0]  s2_plane_shift;

    always @(posedge s2_clk) begin
        s2_plane_sum0 <= plane_first0_sum + plane_first0_carry;
        s2_plane_sum1 <= s1_plane_origin_sum + s1_plane_origin_carry;
        s2_plane_sum2 <= plane_first2_sum + plane_first2_carry;
        s2_plane_sum3 <= plane_first3_sum + plane_first3_carry;
        s2_plane_a <= {{7{s1_plane_a[21]}}, s1_plane_a} << s1_plane_shift;
        s2_plane_b <= {{7{s1_plane_b[21]}}, s1_plane_b} << s1_plane_shift;
        s2_plane_b6 <= {{7{s1_plane_b6[24]}}, s1_plane_b6} << s1_plane_shift;
        s2_plane_a4b2 <= {{7{s1_plane_a4b2[24]}}, s1_plane_a4b2} << s1_plane_shift;
        s2_plane_a4b4 <= {{7{s1_plane_a4b4[24]}}, s1_plane_a4b4} << s1_plane_shift;
        s2_plane_a4b6 <= {{7{s1_plane_a4b6[25]}}, s1_plane_a4b6} << s1_plane_shift;
        s2_plane_c <= s1_plane_c;
        s2_plane_shift <= s1_plane_shift;
    end

    // Depth plane, stage 3: V + 32 at the word-0 samples
    wire [39:0] plane_c40 = {{4{s2_plane_c[35]}}, s2_plane_c};

    reg [39:0]  s3_plane_first0;
    reg [39:0]  s3_plane_first1;
    reg [39:0]  s3_plane_first2;
    reg [39:0]  s3_plane_first3;
    reg [186:0] s3_plane_step;

    always @(posedge s3_clk) begin
        s3_plane_first0 <= ({{8{s2_plane_sum0[31]}}, s2_plane_sum0} << s2_plane_shift) + plane_c40;
        s3_plane_first1 <= ({{8{s2_plane_sum1[31]}}, s2_plane_sum1} << s2_plane_shift) + plane_c40;
        s3_plane_first2 <= ({{8{s2_plane_sum2[31]}}, s2_plane_sum2} << s2_plane_shift) + plane_c40;
        s3_plane_first3 <= ({{8{s2_plane_sum3[31]}}, s2_plane_sum3} << s2_plane_shift) + plane_c40;
        s3_plane_step <= {s2_plane_a4b6, s2_plane_b6, s2_plane_a4b4, s2_plane_a4b2, s2_plane_b, s2_plane_a};
    end

    assign entry_depth = {s3_plane_step, s3_plane_first3, s3_plane_first2, s3_plane_first1, s3_plane_first0};

    // Stage 3: word mask
    //
    // An accepted pair covers the micro-tile, so it takes all eight words.
    always @(posedge s3_clk) begin
        entry_end <= s2_end;
        entry_accept <= s2_accept;
        entry_tag <= s2_tag;
        entry_buffer <= s2_buffer;
        entry_mt <= s2_mt;
        entry_mask <= s2_accept ? 8'hff : edge_inside[7:0] & edge_inside[15:8] & edge_inside[23:16];
    end

endmodule
