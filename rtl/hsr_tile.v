// Depth-test tile, hardened once and placed eight times.
// Pairs wait in two slots, go through setup and are issued to LANES lanes,
// which test and write the samples of the resident micro-tile. The control
// swaps micro-tiles with the sample store and flushes at an end entry.
module hsr_tile #(
    parameter LANES = 4
) (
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
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [1:0]   scan_out
);

    // Scan chains are stitched by the flow.
    assign scan_out = 2'b00;

    // Reset pin register
    reg rst_n;

    always @(posedge core_clk) begin
        rst_n <= core_rst_n;
    end

    // Pair slots
    wire         head_valid;
    wire         head_end;
    wire         head_accept;
    wire [255:0] head_record;
    wire [7:0]   head_tag;
    wire [2:0]   head_row;
    wire         head_buffer;
    wire [2:0]   column;
    wire         head_take;

    hsr_pair_buffer u_pair_buffer (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .pair_valid  (pair_valid),
        .pair_end    (pair_end),
        .pair_accept (pair_accept),
        .pair_record (pair_record),
        .pair_tag    (pair_tag),
        .pair_row    (pair_row),
        .pair_buffer (pair_buffer),
        .pair_column (pair_column),
        .pair_credit (pair_credit),
        .head_valid  (head_valid),
        .head_end    (head_end),
        .head_accept (head_accept),
        .head_record (head_record),
        .head_tag    (head_tag),
        .head_row    (head_row),
        .head_buffer (head_buffer),
        .column      (column),
        .head_take   (head_take)
    );

    // Setup
    wire         entry_valid;
    wire         entry_end;
    wire         entry_accept;
    wire [7:0]   entry_tag;
    wire         entry_buffer;
    wire [5:0]   entry_mt;
    wire [7:0]   entry_mask;
    wire [650:0] entry_edge;
    wire [346:0] entry_depth;
    wire         entry_last;
    wire         end_done;

    hsr_tile_setup u_setup (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_enable  (scan_en),
        .head_valid   (head_valid),
        .head_end     (head_end),
        .head_accept  (head_accept),
        .head_record  (head_record),
        .head_tag     (head_tag),
        .head_row     (head_row),
        .head_buffer  (head_buffer),
        .column       (column),
        .head_take    (head_take),
        .entry_valid  (entry_valid),
        .entry_end    (entry_end),
        .entry_accept (entry_accept),
        .entry_tag    (entry_tag),
        .entry_buffer (entry_buffer),
        .entry_mt     (entry_mt),
        .entry_mask   (entry_mask),
        .entry_edge   (entry_edge),
        .entry_depth  (entry_depth),
        .entry_done   (entry_last || end_done)
    );

    // Issue
    wire                 entry_go;
    wire [LANES-1:0]     issue_valid;
    wire [LANES*7-1:0]   issue_select;
    wire [LANES*2-1:0]   issue_position;
    wire                 pair_accept_e1;
    wire [7:0]           pair_tag_e1;
    wire [650:0]         pair_edge;
    wire [346:0]         pair_depth;

    hsr_tile_issue #(
        .LANES (LANES)
    ) u_issue (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .entry_valid   (entry_valid && !entry_end),
        .entry_go      (entry_go),
        .entry_accept  (entry_accept),
        .entry_tag     (entry_tag),
        .entry_mask    (entry_mask),
        .entry_edge    (entry_edge),
        .entry_depth   (entry_depth),
        .entry_last    (entry_last),
        .lane_valid    (issue_valid),
        .lane_select   (issue_select),
        .lane_position (issue_position),
        .pair_accept   (pair_accept_e1),
        .pair_tag      (pair_tag_e1),
        .pair_edge     (pair_edge),
        .pair_depth    (pair_depth),
        .pair_issued   (pair_issued)
    );

    // Pair fields along the lane stages
    reg       e2_accept;
    reg [7:0] e2_tag;
    reg       r_accept;
    reg [7:0] r_tag;
    reg       c_accept;
    reg [7:0] c_tag;

    always @(posedge core_clk) begin
        e2_accept <= pair_accept_e1;
        e2_tag <= pair_tag_e1;
        r_accept <= e2_accept;
        r_tag <= e2_tag;
        c_accept <= r_accept;
        c_tag <= r_tag;
    end

    // Lanes
    wire [LANES-1:0]    write_valid;
    wire [LANES-1:0]    write_pass;
    wire [LANES*5-1:0]  write_sample;
    wire [LANES*24-1:0] write_depth;
    wire [LANES*32-1:0] write_data;
    wire [LANES*5-1:0]  read_sample;
    wire [LANES*24-1:0] read_data;
    wire [LANES-1:0]    lane_busy;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            hsr_lane #(
                .LANES (LANES),
                .LANE  (lane)
            ) u_lane (
                .clk            (core_clk),
                .rst_n          (rst_n),
                .issue_valid    (issue_valid[lane]),
                .issue_select   (issue_select[lane*7 +: 7]),
                .issue_position (issue_position[lane*2 +: 2]),
                .pair_edge      (pair_edge),
                .pair_depth     (pair_depth),
                .e2_accept      (e2_accept),
                .c_accept       (c_accept),
                .read_sample    (read_sample[lane*5 +: 5]),
                .read_data      (read_data[lane*24 +: 24]),
                .forward_valid  (write_valid),
                .forward_pass   (write_pass),
                .forward_sample (write_sample),
                .forward_depth  (write_depth),
                .write_valid    (write_valid[lane]),
                .write_pass     (write_pass[lane]),
                .write_sample   (write_sample[lane*5 +: 5]),
                .write_depth    (write_depth[lane*24 +: 24]),
                .busy           (lane_busy[lane])
            );

            assign write_data[lane*32 +: 32] = {c_tag, write_depth[lane*24 +: 24]};
        end
    endgenerate

    // Sample registers
    wire         fill_beat;
    wire [1:0]   fill_beat_pair;
    wire [255:0] fill_beat_data;
    wire [1:0]   evict_read_pair;
    wire [255:0] evict_read_data;

    hsr_sample_regs #(
        .LANES (LANES)
    ) u_sample_regs (
        .clk          (core_clk),
        .test_enable  (scan_en),
        .write_valid  (write_valid),
        .write_enable (write_valid & write_pass),
        .write_sample (write_sample),
        .write_data   (write_data),
        .read_sample  (read_sample),
        .read_data    (read_data),
        .fill_enable  (fill_beat),
        .fill_pair    (fill_beat_pair),
        .fill_data    (fill_beat_data),
        .evict_pair   (evict_read_pair),
        .evict_data   (evict_read_data)
    );

    // Residency and swaps
    hsr_tile_ctrl u_ctrl (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .entry_valid     (entry_valid),
        .entry_end       (entry_end),
        .entry_buffer    (entry_buffer),
        .entry_mt        (entry_mt),
        .pipe_busy       (|lane_busy),
        .entry_go        (entry_go),
        .end_done        (end_done),
        .fill_req        (fill_req),
        .fill_req_fill   (fill_req_fill),
        .fill_req_mt     (fill_req_mt),
        .fill_req_buffer (fill_req_buffer),
        .fill_grant      (fill_grant),
        .fill_valid      (fill_valid),
        .fill_pair       (fill_pair),
        .fill_data       (fill_data),
        .evict_valid     (evict_valid),
        .evict_pair      (evict_pair),
        .evict_mt        (evict_mt),
        .evict_buffer    (evict_buffer),
        .evict_data      (evict_data),
        .pair_flushed    (pair_flushed),
        .fill_beat       (fill_beat),
        .fill_beat_pair  (fill_beat_pair),
        .fill_beat_data  (fill_beat_data),
        .evict_read_pair (evict_read_pair),
        .evict_read_data (evict_read_data)
    );

endmodule
