// Pair register hold in the issue stage
//
// While a pair issues past its first cycle, the lane register must already
// hold the entry's values, so a load in those cycles cannot change it.

module hsr_tile_pair_hold (
    input wire         clk,
    input wire         rst_n,
    input wire         issuing,
    input wire         starting,
    input wire         entry_accept,
    input wire [7:0]   entry_tag,
    input wire [650:0] entry_edge,
    input wire [346:0] entry_depth,
    input wire         pair_accept,
    input wire [7:0]   pair_tag,
    input wire [650:0] pair_edge,
    input wire [346:0] pair_depth
);

    // Check window
    //
    // Checks start one edge after starting is seen high, not at reset. Reset
    // sets starting, so every trace after reset is still covered, and the
    // base case needs no reset and swap sequence before the first pair.
    reg armed = 1'b0;
    reg reset_seen = 1'b0;
    reg issued = 1'b0;

    always @(posedge clk) begin
        if (starting)
            armed <= 1'b1;
        if (!rst_n)
            reset_seen <= 1'b1;
        issued <= issuing;
    end

    always @* begin
        if (armed) begin
            // A started pair issued at the last edge. It looks back one edge
            // so that an entry that moves mid-pair fails the hold checks
            // first.
            pair_unbroken: assert (starting || issued);

            // Lane register against the entry
            if (issuing && !starting) begin
                hold_accept: assert (pair_accept == entry_accept);
                hold_tag: assert (pair_tag == entry_tag);
                hold_edge: assert (pair_edge == entry_edge);
                hold_depth: assert (pair_depth == entry_depth);
            end
        end

        // Later cycles of a pair after reset
        mid_pair: cover (reset_seen && issuing && !starting);
    end

endmodule

bind hsr_tile_issue hsr_tile_pair_hold u_pair_hold (
    .clk          (clk),
    .rst_n        (rst_n),
    .issuing      (issuing),
    .starting     (starting),
    .entry_accept (entry_accept),
    .entry_tag    (entry_tag),
    .entry_edge   (entry_edge),
    .entry_depth  (entry_depth),
    .pair_accept  (pair_accept),
    .pair_tag     (pair_tag),
    .pair_edge    (pair_edge),
    .pair_depth   (pair_depth)
);

// Tile in function mode
//
// The outputs stay open, so logic that reaches no check is dropped.
module hsr_tile_pair_hold_top (
    input wire         core_clk,
    input wire         core_rst_n,
    input wire         pair_valid,
    input wire         pair_end,
    input wire         pair_accept,
    input wire [255:0] pair_record,
    input wire [7:0]   pair_tag,
    input wire [2:0]   pair_row,
    input wire         pair_buffer,
    input wire [2:0]   pair_column,
    input wire         fill_grant,
    input wire         fill_valid,
    input wire [1:0]   fill_pair,
    input wire [255:0] fill_data,
    input wire [1:0]   scan_in
);

    hsr_tile u_tile (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .pair_valid      (pair_valid),
        .pair_end        (pair_end),
        .pair_accept     (pair_accept),
        .pair_record     (pair_record),
        .pair_tag        (pair_tag),
        .pair_row        (pair_row),
        .pair_buffer     (pair_buffer),
        .pair_column     (pair_column),
        .fill_grant      (fill_grant),
        .fill_valid      (fill_valid),
        .fill_pair       (fill_pair),
        .fill_data       (fill_data),
        .scan_en         (1'b0),
        .scan_in         (scan_in),
        .pair_credit     (),
        .pair_issued     (),
        .pair_flushed    (),
        .fill_req        (),
        .fill_req_fill   (),
        .fill_req_mt     (),
        .fill_req_buffer (),
        .evict_valid     (),
        .evict_pair      (),
        .evict_mt        (),
        .evict_buffer    (),
        .evict_data      (),
        .scan_out        ()
    );

endmodule
