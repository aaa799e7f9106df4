// Accept mask reads in the classification sequencer
//
// mutant_mask is the register as it would be if it loaded in every cycle. The
// mask is read only by a verdict past index 0. The classifier gives a record's
// verdicts in four cycles back to back, so such a verdict always follows one in
// the cycle before, and both registers hold the same value when it reads them.

module hsr_hub_accept_mask (
    input wire       clk,
    input wire       rst_n,
    input wire       verdict_valid,
    input wire [1:0] verdict_index,
    input wire [7:0] accept_placed,
    input wire [7:0] accept_mask
);

    // Check window
    //
    // Checks start seven edges after the first state, which has no reset. By
    // then the verdict stages hold what the edge stage issued, back to the
    // record's first verdict. Reset can come at any edge, so every trace after
    // reset is still covered.
    reg [2:0] age = 3'd0;
    reg       reset_seen = 1'b0;
    reg       entry_seen = 1'b0;
    reg [7:0] mutant_mask;

    always @(posedge clk) begin
        if (age != 3'd7)
            age <= age + 3'd1;
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && verdict_valid && verdict_index == 2'd3)
            entry_seen <= 1'b1;
        mutant_mask <= ((verdict_index == 2'd0) ? 8'd0 : mutant_mask) | accept_placed;
    end

    wire armed = age == 3'd7;
    wire mask_read = verdict_valid && verdict_index != 2'd0;

    always @* begin
        if (armed && mask_read)
            mask_agrees: assert (mutant_mask == accept_mask);

        // An entry written after reset, then a cycle where the two differ
        entry_written: cover (reset_seen && verdict_valid && verdict_index == 2'd3 && accept_mask != 8'd0);
        masks_apart: cover (entry_seen && !verdict_valid && mutant_mask != accept_mask);
    end

endmodule

bind hsr_classify_seq hsr_hub_accept_mask u_accept_mask (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .verdict_valid (verdict_valid),
    .verdict_index (verdict_index),
    .accept_placed (accept_placed),
    .accept_mask   (accept_mask)
);

// Hub in function mode
//
// The outputs stay open, so logic that reaches no check is dropped.
module hsr_hub_accept_mask_top (
    input wire         core_clk,
    input wire         rst_n,
    input wire         prim_valid,
    input wire [255:0] prim_data,
    input wire         prim_load,
    input wire         prim_same,
    input wire         prim_last,
    input wire         start_ready,
    input wire [3:0]   buffer_state,
    input wire         summary_wr_valid,
    input wire         summary_wr_buffer,
    input wire [5:0]   summary_wr_mt,
    input wire [23:0]  summary_wr_zmin,
    input wire [23:0]  summary_wr_zmax,
    input wire [7:0]   bus_pair_credit
);

    hsr_hub u_hub (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .prim_valid        (prim_valid),
        .prim_ready_q      (),
        .prim_data         (prim_data),
        .prim_load         (prim_load),
        .prim_same         (prim_same),
        .prim_last         (prim_last),
        .start_valid       (),
        .start_buffer      (),
        .start_load        (),
        .start_same        (),
        .start_ready       (start_ready),
        .buffer_state      (buffer_state),
        .summary_wr_valid  (summary_wr_valid),
        .summary_wr_buffer (summary_wr_buffer),
        .summary_wr_mt     (summary_wr_mt),
        .summary_wr_zmin   (summary_wr_zmin),
        .summary_wr_zmax   (summary_wr_zmax),
        .bus_pair_valid    (),
        .bus_pair_accept   (),
        .bus_pair_end      (),
        .bus_pair_record   (),
        .bus_pair_tag      (),
        .bus_pair_row      (),
        .bus_pair_buffer   (),
        .bus_pair_credit   (bus_pair_credit),
        .bus_stat_pairs    (),
        .queue_empty       ()
    );

endmodule
