// Four-state reset benches of hsr_tile and hsr_top, run by four_state.py
`timescale 1ps/1ps

// Each control output is sampled at the falling edge of its own clock. A
// line of the form below is printed for every sample that misses, up to a
// limit, and the last line gives the verdict.
//   four_state miss LEVEL TIME_PS PHASE PORT=VALUE

module four_state_tile_tb;

  localparam int HALF_PERIOD = 444;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 20;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  always #HALF_PERIOD core_clk = ~core_clk;

  // Idle inputs
  logic pair_valid = 1'b0;
  logic pair_end = 1'b0;
  logic pair_accept = 1'b0;
  logic [255:0] pair_record = '0;
  logic [7:0] pair_tag = '0;
  logic [2:0] pair_row = '0;
  logic pair_buffer = 1'b0;
  logic [2:0] pair_column = 3'd5;
  logic fill_grant = 1'b0;
  logic fill_valid = 1'b0;
  logic [1:0] fill_pair = '0;
  logic [255:0] fill_data = '0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;

  wire pair_credit;
  wire [2:0] pair_issued;
  wire pair_flushed;
  wire fill_req;
  wire fill_req_fill;
  wire [5:0] fill_req_mt;
  wire fill_req_buffer;
  wire evict_valid;
  wire [1:0] evict_pair;
  wire [5:0] evict_mt;
  wire evict_buffer;
  wire [255:0] evict_data;
  wire [1:0] scan_out;

  hsr_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pair_valid(pair_valid),
    .pair_end(pair_end),
    .pair_accept(pair_accept),
    .pair_record(pair_record),
    .pair_tag(pair_tag),
    .pair_row(pair_row),
    .pair_buffer(pair_buffer),
    .pair_column(pair_column),
    .pair_credit(pair_credit),
    .pair_issued(pair_issued),
    .pair_flushed(pair_flushed),
    .fill_req(fill_req),
    .fill_req_fill(fill_req_fill),
    .fill_req_mt(fill_req_mt),
    .fill_req_buffer(fill_req_buffer),
    .fill_grant(fill_grant),
    .fill_valid(fill_valid),
    .fill_pair(fill_pair),
    .fill_data(fill_data),
    .evict_valid(evict_valid),
    .evict_pair(evict_pair),
    .evict_mt(evict_mt),
    .evict_buffer(evict_buffer),
    .evict_data(evict_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int checks = 0;
  int misses = 0;

  task automatic expect_known(input string phase, input string port, input logic [2:0] value);
    checks++;
    if ($isunknown(value)) begin
      misses++;
      if (misses <= REPORT_LIMIT)
        $display("four_state miss tile %0t %s %s=%0b", $time, phase, port, value);
    end
  endtask

  // The interface specification gives no output values for a tile in reset,
  // so only the cycles after release are checked.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      expect_known("after_reset", "pair_credit", pair_credit);
      expect_known("after_reset", "pair_issued", pair_issued);
      expect_known("after_reset", "pair_flushed", pair_flushed);
      expect_known("after_reset", "fill_req", fill_req);
      expect_known("after_reset", "evict_valid", evict_valid);
    end
    if (misses == 0 && checks > 0)
      $display("four_state pass tile %0d checks", checks);
    else
      $display("four_state fail tile %0d of %0d checks missed", misses, checks);
    $finish;
  end

endmodule

module four_state_top_tb;

  localparam int CORE_HALF_PERIOD = 444;
  localparam int APB_HALF_PERIOD = 5000;
  localparam int RESET_APB_CYCLES = 8;
  localparam int CHECK_CYCLES = 20;
  localparam int REPORT_LIMIT = 20;

  // Both resets take effect two to three edges after the pin falls, so the
  // outputs that the interface holds low in reset are checked from the
  // fourth edge on.
  localparam int RESET_SETTLE = 3;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  initial begin
    #1234;
    forever #APB_HALF_PERIOD apb_clk = ~apb_clk;
  end

  // Idle inputs
  logic prim_valid = 1'b0;
  logic [255:0] prim_data = '0;
  logic prim_load = 1'b0;
  logic prim_same = 1'b0;
  logic prim_last = 1'b0;
  logic depth_ld_valid = 1'b0;
  logic [127:0] depth_ld_data = '0;
  logic depth_st_ready = 1'b1;
  logic vis_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = '0;

  wire prim_ready;
  wire depth_ld_ready;
  wire depth_st_valid;
  wire [127:0] depth_st_data;
  wire vis_valid;
  wire [263:0] vis_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [18:0] scan_out;

  hsr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_load(prim_load),
    .prim_same(prim_same),
    .prim_last(prim_last),
    .depth_ld_valid(depth_ld_valid),
    .depth_ld_ready(depth_ld_ready),
    .depth_ld_data(depth_ld_data),
    .depth_st_valid(depth_st_valid),
    .depth_st_ready(depth_st_ready),
    .depth_st_data(depth_st_data),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .vis_data(vis_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int checks = 0;
  int misses = 0;

  // Known, and low too where the interface says so
  task automatic expect_value(input string phase, input string port, input logic value, input bit low);
    checks++;
    if ($isunknown(value) || (low && value !== 1'b0)) begin
      misses++;
      if (misses <= REPORT_LIMIT)
        $display("four_state miss top %0t %s %s=%b", $time, phase, port, value);
    end
  endtask

  // Reset pins
  bit core_released = 0;
  bit apb_released = 0;
  initial begin
    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released = 1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1;
  end

  // Core domain
  bit core_done = 0;
  bit apb_done = 0;
  initial begin
    int edges;
    edges = 0;
    while (!core_released) begin
      @(negedge core_clk);
      edges++;
      if (edges > RESET_SETTLE && !core_released) begin
        expect_value("in_reset", "prim_ready", prim_ready, 1);
        expect_value("in_reset", "depth_ld_ready", depth_ld_ready, 1);
        expect_value("in_reset", "depth_st_valid", depth_st_valid, 1);
        expect_value("in_reset", "vis_valid", vis_valid, 1);
      end
    end
    // The core side runs on until the APB side is done too, so that the CLEAR
    // value's crossing after reset is watched as well.
    for (int cycle = 0; cycle < CHECK_CYCLES || !apb_done; cycle++) begin
      @(negedge core_clk);
      expect_value("after_reset", "prim_ready", prim_ready, 0);
      expect_value("after_reset", "depth_ld_ready", depth_ld_ready, 0);
      expect_value("after_reset", "depth_st_valid", depth_st_valid, 0);
      expect_value("after_reset", "vis_valid", vis_valid, 0);
    end
    core_done = 1;
  end

  // APB domain
  initial begin
    int edges;
    edges = 0;
    while (!apb_released) begin
      @(negedge apb_clk);
      edges++;
      if (edges > RESET_SETTLE && !apb_released)
        expect_value("in_reset", "apb_pready", apb_pready, 1);
    end
    repeat (CHECK_CYCLES) begin
      @(negedge apb_clk);
      expect_value("after_reset", "apb_pready", apb_pready, 0);
      expect_value("after_reset", "apb_pslverr", apb_pslverr, 0);
    end
    apb_done = 1;
  end

  initial begin
    wait (core_done && apb_done);
    if (misses == 0 && checks > 0)
      $display("four_state pass top %0d checks", checks);
    else
      $display("four_state fail top %0d of %0d checks missed", misses, checks);
    $finish;
  end

endmodule
