// Hub of hsr_top: intake, classification, queue and dispatch.
// Records from the primitive port go into the ring, are classified row by row
// against the micro-tile bounds and leave for the tiles as queue entries in
// submission order. The sample store answers the screen-tile starts and writes the
// bounds, and the tiles' credits pace dispatch.

module hsr_hub (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // primitive port
  input  wire         prim_valid,
  output wire         prim_ready_q,
  input  wire [255:0] prim_data,
  input  wire         prim_load,
  input  wire         prim_same,
  input  wire         prim_last,

  // sample store
  output wire         start_valid,
  output wire         start_buffer,
  output wire         start_load,
  output wire         start_same,
  input  wire         start_ready,
  input  wire [3:0]   buffer_state,
  input  wire         summary_wr_valid,
  input  wire         summary_wr_buffer,
  input  wire [5:0]   summary_wr_mt,
  input  wire [23:0]  summary_wr_zmin,
  input  wire [23:0]  summary_wr_zmax,

  // pair bus
  output wire [7:0]   bus_pair_valid,
  output wire [7:0]   bus_pair_accept,
  output wire         bus_pair_end,
  output wire [255:0] bus_pair_record,
  output wire [7:0]   bus_pair_tag,
  output wire [2:0]   bus_pair_row,
  output wire         bus_pair_buffer,
  input  wire [7:0]   bus_pair_credit,

  // status
  output wire [3:0]   bus_stat_pairs,
  output wire         queue_empty
);

  // Intake and the ring
  wire [15:0]  tile_base;
  wire [15:0]  tile_count;
  wire [1:0]   tile_closed;
  wire         retire;
  wire         dispatch_read;
  wire [7:0]   dispatch_addr;
  wire         classify_read;
  wire [7:0]   classify_addr;
  wire         classify_grant;
  wire [255:0] store_data;

  hsr_prim_in u_prim_in (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .prim_valid     (prim_valid),
    .prim_ready_q   (prim_ready_q),
    .prim_data      (prim_data),
    .prim_load      (prim_load),
    .prim_same      (prim_same),
    .prim_last      (prim_last),
    .start_valid    (start_valid),
    .start_buffer   (start_buffer),
    .start_load     (start_load),
    .start_same     (start_same),
    .start_ready    (start_ready),
    .tile_base      (tile_base),
    .tile_count     (tile_count),
    .tile_closed    (tile_closed),
    .retire         (retire),
    .dispatch_read  (dispatch_read),
    .dispatch_addr  (dispatch_addr),
    .classify_read  (classify_read),
    .classify_addr  (classify_addr),
    .classify_grant (classify_grant),
    .store_data     (store_data)
  );

  // Classification
  wire [2:0]  stage_enable;
  wire [2:0]  row;
  wire        row_skip;
  wire [65:0] edge_min;
  wire [65:0] edge_max;
  wire [50:0] edge_step;
  wire [33:0] depth_min;
  wire [33:0] depth_max;
  wire [28:0] depth_step;
  wire        classify_start;
  wire        summary_read;
  wire [5:0]  summary_addr;
  wire [47:0] even_bounds;
  wire [47:0] odd_bounds;
  wire        bound_load;
  wire [1:0]  bound_index;
  wire        verdict_valid;
  wire [1:0]  verdict_index;
  // verilator lint_off UNUSEDSIGNAL
  // Classifier 1 runs in step with classifier 0, so its valid and index go unused.
  wire        odd_verdict_valid;
  wire [1:0]  odd_verdict_index;
  // verilator lint_on UNUSEDSIGNAL
  wire [1:0]  verdict_pair;
  wire [1:0]  verdict_accept;
  wire [7:0]  queue_count;
  wire        queue_write;
  wire [36:0] queue_entry;

  hsr_classify_seq u_classify_seq (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .start_taken    (start_valid && start_ready),
    .start_buffer   (start_buffer),
    .buffer_state   (buffer_state),
    .tile_base      (tile_base),
    .tile_count     (tile_count),
    .tile_closed    (tile_closed),
    .read_request   (classify_read),
    .read_addr      (classify_addr),
    .read_grant     (classify_grant),
    .stage_enable   (stage_enable),
    .row            (row),
    .row_skip       (row_skip),
    .classify_start (classify_start),
    .summary_read   (summary_read),
    .summary_addr   (summary_addr),
    .bound_load     (bound_load),
    .bound_index    (bound_index),
    .verdict_valid  (verdict_valid),
    .verdict_index  (verdict_index),
    .verdict_pair   (verdict_pair),
    .verdict_accept (verdict_accept),
    .queue_count    (queue_count),
    .queue_write    (queue_write),
    .queue_entry    (queue_entry)
  );

  hsr_classify_setup u_classify_setup (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .record       (store_data),
    .row          (row),
    .edge_min     (edge_min),
    .edge_max     (edge_max),
    .edge_step    (edge_step),
    .row_skip     (row_skip),
    .depth_min    (depth_min),
    .depth_max    (depth_max),
    .depth_step   (depth_step)
  );

  hsr_summary u_summary (
    .core_clk     (core_clk),
    .write_valid  (summary_wr_valid),
    .write_buffer (summary_wr_buffer),
    .write_mt     (summary_wr_mt),
    .write_zmin   (summary_wr_zmin),
    .write_zmax   (summary_wr_zmax),
    .read_enable  (summary_read),
    .read_addr    (summary_addr),
    .even_bounds  (even_bounds),
    .odd_bounds   (odd_bounds)
  );

  hsr_classify #(
    .COLUMN (0)
  ) u_classify0 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .start          (classify_start),
    .edge_min       (edge_min),
    .edge_max       (edge_max),
    .edge_step      (edge_step),
    .depth_min      (depth_min),
    .depth_max      (depth_max),
    .depth_step     (depth_step),
    .bound_load     (bound_load),
    .bound_index    (bound_index),
    .bound_data     (even_bounds),
    .verdict_valid  (verdict_valid),
    .verdict_index  (verdict_index),
    .verdict_pair   (verdict_pair[0]),
    .verdict_accept (verdict_accept[0])
  );

  hsr_classify #(
    .COLUMN (1)
  ) u_classify1 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .start          (classify_start),
    .edge_min       (edge_min),
    .edge_max       (edge_max),
    .edge_step      (edge_step),
    .depth_min      (depth_min),
    .depth_max      (depth_max),
    .depth_step     (depth_step),
    .bound_load     (bound_load),
    .bound_index    (bound_index),
    .bound_data     (odd_bounds),
    .verdict_valid  (odd_verdict_valid),
    .verdict_index  (odd_verdict_index),
    .verdict_pair   (verdict_pair[1]),
    .verdict_accept (verdict_accept[1])
  );

  // Queue and dispatch
  wire        entry_valid;
  wire [36:0] entry;
  wire        entry_taken;
  wire        dispatch_idle;

  hsr_queue u_queue (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .write_valid   (queue_write),
    .write_entry   (queue_entry),
    .count         (queue_count),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_taken   (entry_taken),
    .dispatch_idle (dispatch_idle),
    .queue_empty   (queue_empty)
  );

  hsr_dispatch u_dispatch (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_taken     (entry_taken),
    .idle            (dispatch_idle),
    .store_read      (dispatch_read),
    .store_addr      (dispatch_addr),
    .store_data      (store_data),
    .retire          (retire),
    .bus_pair_valid  (bus_pair_valid),
    .bus_pair_accept (bus_pair_accept),
    .bus_pair_end    (bus_pair_end),
    .bus_pair_record (bus_pair_record),
    .bus_pair_tag    (bus_pair_tag),
    .bus_pair_row    (bus_pair_row),
    .bus_pair_buffer (bus_pair_buffer),
    .bus_pair_credit (bus_pair_credit),
    .bus_stat_pairs  (bus_stat_pairs)
  );

endmodule
