// Brickyard-HSR hidden-surface-removal macro

module hsr_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         apb_clk,
  input  wire         apb_rst_n,

  input  wire         prim_valid,
  output wire         prim_ready,
  input  wire [255:0] prim_data,
  input  wire         prim_load,
  input  wire         prim_same,
  input  wire         prim_last,

  input  wire         depth_ld_valid,
  output wire         depth_ld_ready,
  input  wire [127:0] depth_ld_data,

  output wire         depth_st_valid,
  input  wire         depth_st_ready,
  output wire [127:0] depth_st_data,

  output wire         vis_valid,
  input  wire         vis_ready,
  output wire [263:0] vis_data,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 1 and 0 of the byte address are ignored.
  input  wire [7:0]   apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_en,
  input  wire         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 18 to 16 join the top's own chains, which the flow stitches.
  input  wire [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [18:0]  scan_out
);

  localparam LANES = 4;

  // Resets
  wire core_reset_n;
  wire apb_reset_n;

  hsr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  hsr_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_pin_n (apb_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (apb_reset_n)
  );

  // Hub
  wire          hub_prim_ready;
  wire          start_valid;
  wire          start_buffer;
  wire          start_load;
  wire          start_same;
  wire          start_ready;
  wire [3:0]    buffer_state;
  wire          summary_wr_valid;
  wire          summary_wr_buffer;
  wire [5:0]    summary_wr_mt;
  wire [23:0]   summary_wr_zmin;
  wire [23:0]   summary_wr_zmax;
  wire [7:0]    bus_pair_valid;
  wire [7:0]    bus_pair_accept;
  wire          bus_pair_end;
  wire [255:0]  bus_pair_record;
  wire [7:0]    bus_pair_tag;
  wire [2:0]    bus_pair_row;
  wire          bus_pair_buffer;
  wire [7:0]    bus_pair_credit;
  wire [3:0]    bus_stat_pairs;
  wire          queue_empty;

  hsr_hub u_hub (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .prim_valid        (prim_valid),
    .prim_ready_q      (hub_prim_ready),
    .prim_data         (prim_data),
    .prim_load         (prim_load),
    .prim_same         (prim_same),
    .prim_last         (prim_last),
    .start_valid       (start_valid),
    .start_buffer      (start_buffer),
    .start_load        (start_load),
    .start_same        (start_same),
    .start_ready       (start_ready),
    .buffer_state      (buffer_state),
    .summary_wr_valid  (summary_wr_valid),
    .summary_wr_buffer (summary_wr_buffer),
    .summary_wr_mt     (summary_wr_mt),
    .summary_wr_zmin   (summary_wr_zmin),
    .summary_wr_zmax   (summary_wr_zmax),
    .bus_pair_valid    (bus_pair_valid),
    .bus_pair_accept   (bus_pair_accept),
    .bus_pair_end      (bus_pair_end),
    .bus_pair_record   (bus_pair_record),
    .bus_pair_tag      (bus_pair_tag),
    .bus_pair_row      (bus_pair_row),
    .bus_pair_buffer   (bus_pair_buffer),
    .bus_pair_credit   (bus_pair_credit),
    .bus_stat_pairs    (bus_stat_pairs),
    .queue_empty       (queue_empty)
  );

  // The ready flop sits in the hub, and the reset gate is its one cell before the pin.
  assign prim_ready = hub_prim_ready && core_reset_n;

  // Sample store and drain
  wire [7:0]    store_fill_grant;
  wire [7:0]    store_fill_valid;
  wire [1:0]    store_fill_pair;
  wire [255:0]  store_fill_data;
  wire [7:0]    spine_fill_req;
  wire [7:0]    spine_fill_req_fill;
  wire [47:0]   spine_fill_req_mt;
  wire [7:0]    spine_fill_req_buffer;
  wire [1:0]    spine_evict_valid;
  wire [3:0]    spine_evict_pair;
  wire [11:0]   spine_evict_mt;
  wire [1:0]    spine_evict_buffer;
  wire [511:0]  spine_evict_data;
  wire [7:0]    spine_flushed;
  wire [23:0]   spine_issued;
  wire [31:0]   clear_value;
  wire          clear_held;
  wire          drain_start;
  wire          drain_request;
  wire [8:0]    drain_word;
  wire          drain_grant;
  wire [127:0]  drain_data;
  wire          drain_done;

  hsr_sample_store u_store (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .start_valid       (start_valid),
    .start_buffer      (start_buffer),
    .start_load        (start_load),
    .start_same        (start_same),
    .start_ready       (start_ready),
    .clear_value       (clear_value),
    .clear_held        (clear_held),
    .buffer_state      (buffer_state),
    .summary_wr_valid  (summary_wr_valid),
    .summary_wr_buffer (summary_wr_buffer),
    .summary_wr_mt     (summary_wr_mt),
    .summary_wr_zmin   (summary_wr_zmin),
    .summary_wr_zmax   (summary_wr_zmax),
    .depth_ld_valid    (depth_ld_valid),
    .depth_ld_ready    (depth_ld_ready),
    .depth_ld_data     (depth_ld_data),
    .fill_req          (spine_fill_req),
    .fill_req_fill     (spine_fill_req_fill),
    .fill_req_mt       (spine_fill_req_mt),
    .fill_req_buffer   (spine_fill_req_buffer),
    .fill_grant        (store_fill_grant),
    .fill_valid        (store_fill_valid),
    .fill_pair         (store_fill_pair),
    .fill_data         (store_fill_data),
    .evict_valid       (spine_evict_valid),
    .evict_pair        (spine_evict_pair),
    .evict_mt          (spine_evict_mt),
    .evict_buffer      (spine_evict_buffer),
    .evict_data        (spine_evict_data),
    .pair_flushed      (spine_flushed),
    .drain_start       (drain_start),
    .drain_request     (drain_request),
    .drain_word        (drain_word),
    .drain_grant       (drain_grant),
    .drain_data        (drain_data),
    .drain_done        (drain_done)
  );

  hsr_vis_out u_vis (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .drain_start    (drain_start),
    .drain_request  (drain_request),
    .drain_word     (drain_word),
    .drain_grant    (drain_grant),
    .drain_data     (drain_data),
    .drain_done     (drain_done),
    .depth_st_valid (depth_st_valid),
    .depth_st_ready (depth_st_ready),
    .depth_st_data  (depth_st_data),
    .vis_valid      (vis_valid),
    .vis_ready      (vis_ready),
    .vis_data       (vis_data)
  );

  // Registers
  wire          request_toggle;
  wire          request_write;
  wire [2:0]    request_index;
  wire [31:0]   request_data;
  wire          ack_toggle;
  wire [31:0]   response_data;
  wire          response_error;

  hsr_apb_regs #(
    .LANES (LANES)
  ) u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_reset_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[7:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_rst_n     (core_reset_n),
    .clear_held     (clear_held),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .response_data  (response_data),
    .response_error (response_error)
  );

  hsr_apb_core u_apb_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .apb_rst_n      (apb_reset_n),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .response_data  (response_data),
    .response_error (response_error),
    .bus_stat_pairs (bus_stat_pairs),
    .tile_issued    (spine_issued),
    .queue_empty    (queue_empty),
    .buffer_state   (buffer_state),
    .clear_value    (clear_value),
    .clear_held     (clear_held)
  );

  // Spines
  wire [3:0]    upper_pair_valid;
  wire [3:0]    upper_pair_accept;
  wire          upper_pair_end;
  wire [255:0]  upper_pair_record;
  wire [7:0]    upper_pair_tag;
  wire [2:0]    upper_pair_row;
  wire          upper_pair_buffer;
  wire [3:0]    upper_fill_grant;
  wire [3:0]    upper_fill_valid;
  wire [1:0]    upper_fill_pair;
  wire [255:0]  upper_fill_data;

  wire [3:0]    right_pair_valid;
  wire [3:0]    right_pair_accept;
  wire          right_pair_end;
  wire [255:0]  right_pair_record;
  wire [7:0]    right_pair_tag;
  wire [2:0]    right_pair_row;
  wire          right_pair_buffer;
  wire [3:0]    right_fill_grant;
  wire [3:0]    right_fill_valid;
  wire [1:0]    right_fill_pair;
  wire [255:0]  right_fill_data;

  wire [7:0]    tile_pair_credit;
  wire [23:0]   tile_pair_issued;
  wire [7:0]    tile_pair_flushed;
  wire [7:0]    tile_fill_req;
  wire [7:0]    tile_fill_req_fill;
  wire [47:0]   tile_fill_req_mt;
  wire [7:0]    tile_fill_req_buffer;
  wire [7:0]    tile_evict_valid;
  wire [15:0]   tile_evict_pair;
  wire [47:0]   tile_evict_mt;
  wire [7:0]    tile_evict_buffer;
  wire [2047:0] tile_evict_data;

  hsr_spine u_spine_upper (
    .clk                 (core_clk),
    .pair_valid_in       (bus_pair_valid[3:0]),
    .pair_accept_in      (bus_pair_accept[3:0]),
    .pair_end_in         (bus_pair_end),
    .pair_record_in      (bus_pair_record),
    .pair_tag_in         (bus_pair_tag),
    .pair_row_in         (bus_pair_row),
    .pair_buffer_in      (bus_pair_buffer),
    .pair_valid_out      (upper_pair_valid),
    .pair_accept_out     (upper_pair_accept),
    .pair_end_out        (upper_pair_end),
    .pair_record_out     (upper_pair_record),
    .pair_tag_out        (upper_pair_tag),
    .pair_row_out        (upper_pair_row),
    .pair_buffer_out     (upper_pair_buffer),
    .fill_grant_in       (store_fill_grant[3:0]),
    .fill_valid_in       (store_fill_valid[3:0]),
    .fill_pair_in        (store_fill_pair),
    .fill_data_in        (store_fill_data),
    .fill_grant_out      (upper_fill_grant),
    .fill_valid_out      (upper_fill_valid),
    .fill_pair_out       (upper_fill_pair),
    .fill_data_out       (upper_fill_data),
    .pair_credit_in      (tile_pair_credit[3:0]),
    .pair_issued_in      (tile_pair_issued[11:0]),
    .pair_flushed_in     (tile_pair_flushed[3:0]),
    .pair_credit_out     (bus_pair_credit[3:0]),
    .pair_issued_out     (spine_issued[11:0]),
    .pair_flushed_out    (spine_flushed[3:0]),
    .fill_req_in         (tile_fill_req[3:0]),
    .fill_req_fill_in    (tile_fill_req_fill[3:0]),
    .fill_req_mt_in      (tile_fill_req_mt[23:0]),
    .fill_req_buffer_in  (tile_fill_req_buffer[3:0]),
    .fill_req_out        (spine_fill_req[3:0]),
    .fill_req_fill_out   (spine_fill_req_fill[3:0]),
    .fill_req_mt_out     (spine_fill_req_mt[23:0]),
    .fill_req_buffer_out (spine_fill_req_buffer[3:0]),
    .evict_valid_in      (tile_evict_valid[3:0]),
    .evict_pair_in       (tile_evict_pair[7:0]),
    .evict_mt_in         (tile_evict_mt[23:0]),
    .evict_buffer_in     (tile_evict_buffer[3:0]),
    .evict_data_in       (tile_evict_data[1023:0]),
    .evict_valid_out     (spine_evict_valid[0]),
    .evict_pair_out      (spine_evict_pair[1:0]),
    .evict_mt_out        (spine_evict_mt[5:0]),
    .evict_buffer_out    (spine_evict_buffer[0]),
    .evict_data_out      (spine_evict_data[255:0])
  );

  hsr_spine u_spine_right (
    .clk                 (core_clk),
    .pair_valid_in       (bus_pair_valid[7:4]),
    .pair_accept_in      (bus_pair_accept[7:4]),
    .pair_end_in         (bus_pair_end),
    .pair_record_in      (bus_pair_record),
    .pair_tag_in         (bus_pair_tag),
    .pair_row_in         (bus_pair_row),
    .pair_buffer_in      (bus_pair_buffer),
    .pair_valid_out      (right_pair_valid),
    .pair_accept_out     (right_pair_accept),
    .pair_end_out        (right_pair_end),
    .pair_record_out     (right_pair_record),
    .pair_tag_out        (right_pair_tag),
    .pair_row_out        (right_pair_row),
    .pair_buffer_out     (right_pair_buffer),
    .fill_grant_in       (store_fill_grant[7:4]),
    .fill_valid_in       (store_fill_valid[7:4]),
    .fill_pair_in        (store_fill_pair),
    .fill_data_in        (store_fill_data),
    .fill_grant_out      (right_fill_grant),
    .fill_valid_out      (right_fill_valid),
    .fill_pair_out       (right_fill_pair),
    .fill_data_out       (right_fill_data),
    .pair_credit_in      (tile_pair_credit[7:4]),
    .pair_issued_in      (tile_pair_issued[23:12]),
    .pair_flushed_in     (tile_pair_flushed[7:4]),
    .pair_credit_out     (bus_pair_credit[7:4]),
    .pair_issued_out     (spine_issued[23:12]),
    .pair_flushed_out    (spine_flushed[7:4]),
    .fill_req_in         (tile_fill_req[7:4]),
    .fill_req_fill_in    (tile_fill_req_fill[7:4]),
    .fill_req_mt_in      (tile_fill_req_mt[47:24]),
    .fill_req_buffer_in  (tile_fill_req_buffer[7:4]),
    .fill_req_out        (spine_fill_req[7:4]),
    .fill_req_fill_out   (spine_fill_req_fill[7:4]),
    .fill_req_mt_out     (spine_fill_req_mt[47:24]),
    .fill_req_buffer_out (spine_fill_req_buffer[7:4]),
    .evict_valid_in      (tile_evict_valid[7:4]),
    .evict_pair_in       (tile_evict_pair[15:8]),
    .evict_mt_in         (tile_evict_mt[47:24]),
    .evict_buffer_in     (tile_evict_buffer[7:4]),
    .evict_data_in       (tile_evict_data[2047:1024]),
    .evict_valid_out     (spine_evict_valid[1]),
    .evict_pair_out      (spine_evict_pair[3:2]),
    .evict_mt_out        (spine_evict_mt[11:6]),
    .evict_buffer_out    (spine_evict_buffer[1]),
    .evict_data_out      (spine_evict_data[511:256])
  );

  // Tiles
  hsr_tile u_tile0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (upper_pair_valid[0]),
    .pair_end        (upper_pair_end),
    .pair_accept     (upper_pair_accept[0]),
    .pair_record     (upper_pair_record),
    .pair_tag        (upper_pair_tag),
    .pair_row        (upper_pair_row),
    .pair_buffer     (upper_pair_buffer),
    .pair_column     (3'd0),
    .pair_credit     (tile_pair_credit[0]),
    .pair_issued     (tile_pair_issued[2:0]),
    .pair_flushed    (tile_pair_flushed[0]),
    .fill_req        (tile_fill_req[0]),
    .fill_req_fill   (tile_fill_req_fill[0]),
    .fill_req_mt     (tile_fill_req_mt[5:0]),
    .fill_req_buffer (tile_fill_req_buffer[0]),
    .fill_grant      (upper_fill_grant[0]),
    .fill_valid      (upper_fill_valid[0]),
    .fill_pair       (upper_fill_pair),
    .fill_data       (upper_fill_data),
    .evict_valid     (tile_evict_valid[0]),
    .evict_pair      (tile_evict_pair[1:0]),
    .evict_mt        (tile_evict_mt[5:0]),
    .evict_buffer    (tile_evict_buffer[0]),
    .evict_data      (tile_evict_data[255:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  hsr_tile u_tile1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (upper_pair_valid[1]),
    .pair_end        (upper_pair_end),
    .pair_accept     (upper_pair_accept[1]),
    .pair_record     (upper_pair_record),
    .pair_tag        (upper_pair_tag),
    .pair_row        (upper_pair_row),
    .pair_buffer     (upper_pair_buffer),
    .pair_column     (3'd1),
    .pair_credit     (tile_pair_credit[1]),
    .pair_issued     (tile_pair_issued[5:3]),
    .pair_flushed    (tile_pair_flushed[1]),
    .fill_req        (tile_fill_req[1]),
    .fill_req_fill   (tile_fill_req_fill[1]),
    .fill_req_mt     (tile_fill_req_mt[11:6]),
    .fill_req_buffer (tile_fill_req_buffer[1]),
    .fill_grant      (upper_fill_grant[1]),
    .fill_valid      (upper_fill_valid[1]),
    .fill_pair       (upper_fill_pair),
    .fill_data       (upper_fill_data),
    .evict_valid     (tile_evict_valid[1]),
    .evict_pair      (tile_evict_pair[3:2]),
    .evict_mt        (tile_evict_mt[11:6]),
    .evict_buffer    (tile_evict_buffer[1]),
    .evict_data      (tile_evict_data[511:256]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  hsr_tile u_tile2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (upper_pair_valid[2]),
    .pair_end        (upper_pair_end),
    .pair_accept     (upper_pair_accept[2]),
    .pair_record     (upper_pair_record),
    .pair_tag        (upper_pair_tag),
    .pair_row        (upper_pair_row),
    .pair_buffer     (upper_pair_buffer),
    .pair_column     (3'd2),
    .pair_credit     (tile_pair_credit[2]),
    .pair_issued     (tile_pair_issued[8:6]),
    .pair_flushed    (tile_pair_flushed[2]),
    .fill_req        (tile_fill_req[2]),
    .fill_req_fill   (tile_fill_req_fill[2]),
    .fill_req_mt     (tile_fill_req_mt[17:12]),
    .fill_req_buffer (tile_fill_req_buffer[2]),
    .fill_grant      (upper_fill_grant[2]),
    .fill_valid      (upper_fill_valid[2]),
    .fill_pair       (upper_fill_pair),
    .fill_data       (upper_fill_data),
    .evict_valid     (tile_evict_valid[2]),
    .evict_pair      (tile_evict_pair[5:4]),
    .evict_mt        (tile_evict_mt[17:12]),
    .evict_buffer    (tile_evict_buffer[2]),
    .evict_data      (tile_evict_data[767:512]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  hsr_tile u_tile3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (upper_pair_valid[3]),
    .pair_end        (upper_pair_end),
    .pair_accept     (upper_pair_accept[3]),
    .pair_record     (upper_pair_record),
    .pair_tag        (upper_pair_tag),
    .pair_row        (upper_pair_row),
    .pair_buffer     (upper_pair_buffer),
    .pair_column     (3'd3),
    .pair_credit     (tile_pair_credit[3]),
    .pair_issued     (tile_pair_issued[11:9]),
    .pair_flushed    (tile_pair_flushed[3]),
    .fill_req        (tile_fill_req[3]),
    .fill_req_fill   (tile_fill_req_fill[3]),
    .fill_req_mt     (tile_fill_req_mt[23:18]),
    .fill_req_buffer (tile_fill_req_buffer[3]),
    .fill_grant      (upper_fill_grant[3]),
    .fill_valid      (upper_fill_valid[3]),
    .fill_pair       (upper_fill_pair),
    .fill_data       (upper_fill_data),
    .evict_valid     (tile_evict_valid[3]),
    .evict_pair      (tile_evict_pair[7:6]),
    .evict_mt        (tile_evict_mt[23:18]),
    .evict_buffer    (tile_evict_buffer[3]),
    .evict_data      (tile_evict_data[1023:768]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  hsr_tile u_tile4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (right_pair_valid[0]),
    .pair_end        (right_pair_end),
    .pair_accept     (right_pair_accept[0]),
    .pair_record     (right_pair_record),
    .pair_tag        (right_pair_tag),
    .pair_row        (right_pair_row),
    .pair_buffer     (right_pair_buffer),
    .pair_column     (3'd4),
    .pair_credit     (tile_pair_credit[4]),
    .pair_issued     (tile_pair_issued[14:12]),
    .pair_flushed    (tile_pair_flushed[4]),
    .fill_req        (tile_fill_req[4]),
    .fill_req_fill   (tile_fill_req_fill[4]),
    .fill_req_mt     (tile_fill_req_mt[29:24]),
    .fill_req_buffer (tile_fill_req_buffer[4]),
    .fill_grant      (right_fill_grant[0]),
    .fill_valid      (right_fill_valid[0]),
    .fill_pair       (right_fill_pair),
    .fill_data       (right_fill_data),
    .evict_valid     (tile_evict_valid[4]),
    .evict_pair      (tile_evict_pair[9:8]),
    .evict_mt        (tile_evict_mt[29:24]),
    .evict_buffer    (tile_evict_buffer[4]),
    .evict_data      (tile_evict_data[1279:1024]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  hsr_tile u_tile5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (right_pair_valid[1]),
    .pair_end        (right_pair_end),
    .pair_accept     (right_pair_accept[1]),
    .pair_record     (right_pair_record),
    .pair_tag        (right_pair_tag),
    .pair_row        (right_pair_row),
    .pair_buffer     (right_pair_buffer),
    .pair_column     (3'd5),
    .pair_credit     (tile_pair_credit[5]),
    .pair_issued     (tile_pair_issued[17:15]),
    .pair_flushed    (tile_pair_flushed[5]),
    .fill_req        (tile_fill_req[5]),
    .fill_req_fill   (tile_fill_req_fill[5]),
    .fill_req_mt     (tile_fill_req_mt[35:30]),
    .fill_req_buffer (tile_fill_req_buffer[5]),
    .fill_grant      (right_fill_grant[1]),
    .fill_valid      (right_fill_valid[1]),
    .fill_pair       (right_fill_pair),
    .fill_data       (right_fill_data),
    .evict_valid     (tile_evict_valid[5]),
    .evict_pair      (tile_evict_pair[11:10]),
    .evict_mt        (tile_evict_mt[35:30]),
    .evict_buffer    (tile_evict_buffer[5]),
    .evict_data      (tile_evict_data[1535:1280]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  hsr_tile u_tile6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (right_pair_valid[2]),
    .pair_end        (right_pair_end),
    .pair_accept     (right_pair_accept[2]),
    .pair_record     (right_pair_record),
    .pair_tag        (right_pair_tag),
    .pair_row        (right_pair_row),
    .pair_buffer     (right_pair_buffer),
    .pair_column     (3'd6),
    .pair_credit     (tile_pair_credit[6]),
    .pair_issued     (tile_pair_issued[20:18]),
    .pair_flushed    (tile_pair_flushed[6]),
    .fill_req        (tile_fill_req[6]),
    .fill_req_fill   (tile_fill_req_fill[6]),
    .fill_req_mt     (tile_fill_req_mt[41:36]),
    .fill_req_buffer (tile_fill_req_buffer[6]),
    .fill_grant      (right_fill_grant[2]),
    .fill_valid      (right_fill_valid[2]),
    .fill_pair       (right_fill_pair),
    .fill_data       (right_fill_data),
    .evict_valid     (tile_evict_valid[6]),
    .evict_pair      (tile_evict_pair[13:12]),
    .evict_mt        (tile_evict_mt[41:36]),
    .evict_buffer    (tile_evict_buffer[6]),
    .evict_data      (tile_evict_data[1791:1536]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  hsr_tile u_tile7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .pair_valid      (right_pair_valid[3]),
    .pair_end        (right_pair_end),
    .pair_accept     (right_pair_accept[3]),
    .pair_record     (right_pair_record),
    .pair_tag        (right_pair_tag),
    .pair_row        (right_pair_row),
    .pair_buffer     (right_pair_buffer),
    .pair_column     (3'd7),
    .pair_credit     (tile_pair_credit[7]),
    .pair_issued     (tile_pair_issued[23:21]),
    .pair_flushed    (tile_pair_flushed[7]),
    .fill_req        (tile_fill_req[7]),
    .fill_req_fill   (tile_fill_req_fill[7]),
    .fill_req_mt     (tile_fill_req_mt[47:42]),
    .fill_req_buffer (tile_fill_req_buffer[7]),
    .fill_grant      (right_fill_grant[3]),
    .fill_valid      (right_fill_valid[3]),
    .fill_pair       (right_fill_pair),
    .fill_data       (right_fill_data),
    .evict_valid     (tile_evict_valid[7]),
    .evict_pair      (tile_evict_pair[15:14]),
    .evict_mt        (tile_evict_mt[47:42]),
    .evict_buffer    (tile_evict_buffer[7]),
    .evict_data      (tile_evict_data[2047:1792]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  assign scan_out[18:16] = 3'd0;

endmodule
