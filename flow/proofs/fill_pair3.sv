// Fill write of sample entry 25 in tile 6
//
// mutant_value is the entry as it would be if every fill beat wrote it, not
// only the beat of word pair 3. The two differ only between a swap's first
// fill beat and its last, and no pair or evict reads the entry in that window:
// the store sends the beats in order 0 to 3, and the tile either waits in its
// fill state for them or has no micro-tile resident.

module hsr_top_fill_pair3 #(
    parameter LANES = 4
) (
    input wire               clk,
    input wire               rst_n,
    input wire [1:0]         state,
    input wire [1:0]         beat,
    input wire               resident_valid,
    input wire               fill_req,
    input wire               evict_active,
    input wire [1:0]         evict_read_pair,
    input wire               fill_beat,
    input wire [1:0]         fill_beat_pair,
    input wire [31:0]        fill_word,
    input wire [LANES-1:0]   lane_write,
    input wire [31:0]        lane_value,
    input wire [31:0]        value,
    input wire [LANES-1:0]   issue_valid,
    input wire [LANES-1:0]   e2_valid,
    input wire [LANES-1:0]   r_valid,
    input wire [LANES-1:0]   c_valid,
    input wire [LANES*5-1:0] r_sample,
    input wire               store_rst_n,
    input wire               store_busy,
    input wire [4:0]         stage_valid,
    input wire [14:0]        stage_tile,
    input wire               reader_active,
    input wire [2:0]         reader_tile
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] FILL = 2'd3;

    // Check window
    //
    // Checks start one edge after the tile's reset pin register is seen low a
    // cycle after the store's reset. Both sides then start clean, and every
    // trace after reset is covered.
    reg        armed = 1'b0;
    reg        store_reset_last = 1'b0;
    reg        filled = 1'b0;
    reg        apart_last;
    reg [31:0] mutant_value;
    wire       apart = mutant_value != value;

    always @(posedge clk) begin
        store_reset_last <= !store_rst_n;
        if (!rst_n && store_reset_last)
            armed <= 1'b1;
        if (armed && fill_beat && fill_beat_pair == 2'd3 && state == FILL)
            filled <= 1'b1;
        apart_last <= apart;
        if (fill_beat || |lane_write)
            mutant_value <= fill_beat ? fill_word : lane_value;
    end

    // Lane reads of the entry
    wire    lanes_busy = |{issue_valid, e2_valid, r_valid, c_valid};
    reg     lane_read;
    integer lane;

    always @* begin
        lane_read = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1)
            lane_read = lane_read || (r_valid[lane] && r_sample[lane*5 +: 5] == 5'd25);
    end

    // Swaps of tile 6 granted and not yet read out
    reg [5:0] swap_at;
    integer   stage;

    always @* begin
        for (stage = 0; stage < 5; stage = stage + 1)
            swap_at[stage] = stage_valid[stage] && stage_tile[3*stage +: 3] == 3'd6;
        swap_at[5] = reader_active && reader_tile == 3'd6;
    end

    always @* begin
        if (armed) begin
            // Reads of the entry
            evict_agrees: assert (!(evict_active && evict_read_pair == 2'd3) || !apart);
            lane_agrees: assert (!lane_read || !apart);

            // Apart only while nothing reads
            apart_unread: assert (!apart || state == FILL || !resident_valid);
            lanes_quiet: assert (!lanes_busy || (state == IDLE && resident_valid));

            // Beats from the store
            //
            // A short core reset can leave the store granting a request that
            // the tile made before its own reset. Those beats reach a tile with
            // no micro-tile resident, which reads no entry before its next fill.
            beats_placed: assert (!fill_beat || state == FILL || !resident_valid);
            beats_in_order: assert (!(fill_beat && state == FILL) || fill_beat_pair == beat);
            request_held: assert (!fill_req || state == REQUEST);

            // Swaps of tile 6 in the store
            swap_single: assert ((swap_at & (swap_at - 6'd1)) == 6'd0);
            swap_busy: assert (store_busy == |swap_at);
        end

        // Entry apart after a fill beat, a swap's last beat, then a lane read
        entry_apart: cover (armed && apart && !apart_last && state == FILL);
        fill_done: cover (filled && state == IDLE && resident_valid);
        entry_read: cover (filled && lane_read);
    end

endmodule

bind hsr_top hsr_top_fill_pair3 u_fill_pair3 (
    .clk             (core_clk),
    .rst_n           (u_tile6.rst_n),
    .state           (u_tile6.u_ctrl.state),
    .beat            (u_tile6.u_ctrl.beat),
    .resident_valid  (u_tile6.u_ctrl.resident_valid),
    .fill_req        (u_tile6.u_ctrl.fill_req),
    .evict_active    (u_tile6.u_ctrl.evict_active),
    .evict_read_pair (u_tile6.u_ctrl.evict_read_pair),
    .fill_beat       (u_tile6.u_sample_regs.fill_enable),
    .fill_beat_pair  (u_tile6.u_sample_regs.fill_pair),
    .fill_word       (u_tile6.u_sample_regs.fill_data[63:32]),
    .lane_write      (u_tile6.u_sample_regs.g_entry[25].lane_hit & u_tile6.u_sample_regs.write_enable),
    .lane_value      (u_tile6.u_sample_regs.g_entry[25].lane_value),
    .value           (u_tile6.u_sample_regs.g_entry[25].value),
    .issue_valid     (u_tile6.u_issue.lane_valid),
    .e2_valid        ({u_tile6.g_lane[3].u_lane.e2_valid, u_tile6.g_lane[2].u_lane.e2_valid,
                       u_tile6.g_lane[1].u_lane.e2_valid, u_tile6.g_lane[0].u_lane.e2_valid}),
    .r_valid         ({u_tile6.g_lane[3].u_lane.r_valid, u_tile6.g_lane[2].u_lane.r_valid,
                       u_tile6.g_lane[1].u_lane.r_valid, u_tile6.g_lane[0].u_lane.r_valid}),
    .c_valid         ({u_tile6.g_lane[3].u_lane.c_valid, u_tile6.g_lane[2].u_lane.c_valid,
                       u_tile6.g_lane[1].u_lane.c_valid, u_tile6.g_lane[0].u_lane.c_valid}),
    .r_sample        (u_tile6.read_sample),
    .store_rst_n     (u_store.rst_n),
    .store_busy      (u_store.busy_tiles[6]),
    .stage_valid     (u_store.stage_valid),
    .stage_tile      (u_store.stage_tile),
    .reader_active   (u_store.reader_active),
    .reader_tile     (u_store.reader_tile)
);

// Macro in function mode
//
// The outputs stay open, so logic that reaches no check is dropped.
module hsr_top_fill_pair3_top (
    input wire         core_clk,
    input wire         core_rst_n,
    input wire         apb_clk,
    input wire         apb_rst_n,
    input wire         prim_valid,
    input wire [255:0] prim_data,
    input wire         prim_load,
    input wire         prim_same,
    input wire         prim_last,
    input wire         depth_ld_valid,
    input wire [127:0] depth_ld_data,
    input wire         depth_st_ready,
    input wire         vis_ready,
    input wire         apb_psel,
    input wire         apb_penable,
    input wire         apb_pwrite,
    input wire [7:0]   apb_paddr,
    input wire [31:0]  apb_pwdata,
    input wire [18:0]  scan_in
);

    hsr_top u_top (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .apb_clk        (apb_clk),
        .apb_rst_n      (apb_rst_n),
        .prim_valid     (prim_valid),
        .prim_ready     (),
        .prim_data      (prim_data),
        .prim_load      (prim_load),
        .prim_same      (prim_same),
        .prim_last      (prim_last),
        .depth_ld_valid (depth_ld_valid),
        .depth_ld_ready (),
        .depth_ld_data  (depth_ld_data),
        .depth_st_valid (),
        .depth_st_ready (depth_st_ready),
        .depth_st_data  (),
        .vis_valid      (),
        .vis_ready      (vis_ready),
        .vis_data       (),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (),
        .apb_pready     (),
        .apb_pslverr    (),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (scan_in),
        .scan_out       ()
    );

endmodule
