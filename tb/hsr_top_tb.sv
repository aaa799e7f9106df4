// Self-checking testbench of hsr_top
`timescale 1ns/1ps

module hsr_top_tb;

  localparam int MAX_RECORDS = 4096;
  localparam int MAX_TILES = 32;
  localparam int MAX_WORDS = 512 * MAX_TILES;
  localparam int MAX_BEATS = 64 * MAX_TILES;
  localparam int FAIL_LIMIT = 50;
  localparam int STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int APB_TIMEOUT = 40;
  localparam int CORE_ACCESS_LIMIT = 12;
  localparam int LANES = 4;
  localparam int PAIRS_PER_CYCLE = 8;
  localparam int TESTS_PER_CYCLE = 8 * LANES;

  localparam logic [7:0] CONFIG = 8'h00;
  localparam logic [7:0] CLEAR = 8'h04;
  localparam logic [7:0] CONTROL = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] PAIRS = 8'h10;
  localparam logic [7:0] TESTS = 8'h14;
  localparam logic [31:0] CLEAR_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0030;

  // Clocks and resets
  real period_ns;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges drift against core_clk.
  initial begin
    #3.217;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Design under test
  logic prim_valid = 1'b0;
  logic prim_ready;
  logic [255:0] prim_data = '0;
  logic prim_load = 1'b0;
  logic prim_same = 1'b0;
  logic prim_last = 1'b0;
  logic depth_ld_valid = 1'b0;
  logic depth_ld_ready;
  logic [127:0] depth_ld_data = '0;
  logic depth_st_valid;
  logic depth_st_ready = 1'b0;
  logic [127:0] depth_st_data;
  logic vis_valid;
  logic vis_ready = 1'b0;
  logic [263:0] vis_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [18:0] scan_out;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  // Run bookkeeping
  string test_name = "";
  int seed = 1;
  int fail_count = 0;
  bit finished = 1'b0;
  longint core_cycle = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in run %s", fail_count, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    fail_count++;
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
    if (fail_count >= FAIL_LIMIT)
      finish_run();
  endfunction

  // A case that cannot be read or does not exercise its test ends the run at once.
  task automatic case_error(input string message);
    fail(message);
    finish_run();
    forever
      @(posedge core_clk);
  endtask

  function automatic void info(input string message);
    if (!finished)
      $display("INFO %s", message);
  endfunction

  function automatic int unsigned random_below(input int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (bound == 0)
      return 0;
    return random_state[47:16] % bound;
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Case data
  logic [271:0] records [MAX_RECORDS];
  logic [128:0] load_words [MAX_WORDS];
  logic [128:0] store_words [MAX_WORDS];
  logic [264:0] vis_beats [MAX_BEATS];
  logic [32:0] clear_values [MAX_TILES];
  logic [32:0] meta [8];

  string case_name = "";
  int record_count = 0;
  int tile_count = 0;
  int loaded_count = 0;
  logic [31:0] expected_pairs;
  logic [31:0] expected_tests;
  longint tile_tests;
  int record_tile [MAX_RECORDS];
  bit record_opens [MAX_RECORDS];
  int tile_last_record [MAX_TILES];
  bit tile_loaded [MAX_TILES];
  bit tile_same [MAX_TILES];
  int loaded_tile [MAX_TILES];

  // Every array is filled with a marker bit above the data so that a short file is seen.
  task automatic load_case(input string name);
    string folder;
    int tile;
    int tag;
    bit opening;
    folder = {"tests/cases/top/", name, "/"};
    case_name = name;

    for (int i = 0; i < 8; i++)
      meta[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = {1'b1, 271'h0};
    for (int i = 0; i < MAX_WORDS; i++) begin
      load_words[i] = {1'b1, 128'h0};
      store_words[i] = {1'b1, 128'h0};
    end
    for (int i = 0; i < MAX_BEATS; i++)
      vis_beats[i] = {1'b1, 264'h0};
    for (int i = 0; i < MAX_TILES; i++)
      clear_values[i] = {1'b1, 32'h0};

    $readmemh({folder, "meta.hex"}, meta);
    for (int i = 0; i < 8; i++)
      if (meta[i][32])
        case_error($sformatf("case %s: meta.hex is missing or has fewer than 8 lines", name));
    if (meta[6][31:0] != 0 || meta[7][31:0] != 0)
      case_error($sformatf("case %s: meta.hex lines 6 and 7 are not zero", name));
    record_count = int'(meta[0][31:0]);
    tile_count = int'(meta[1][31:0]);
    loaded_count = int'(meta[2][31:0]);
    expected_pairs = meta[3][31:0];
    expected_tests = meta[4][31:0];
    tile_tests = longint'(meta[5][31:0]);
    if (record_count < 1 || record_count > MAX_RECORDS)
      case_error($sformatf("case %s: %0d records, the bench holds 1 to %0d", name, record_count, MAX_RECORDS));
    if (tile_count < 1 || tile_count > MAX_TILES || loaded_count > tile_count)
      case_error($sformatf("case %s: %0d screen tiles with %0d loaded, the bench holds up to %0d",
                           name, tile_count, loaded_count, MAX_TILES));

    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "depth_ld.hex"}, load_words);
    $readmemh({folder, "depth_st.hex"}, store_words);
    $readmemh({folder, "vis.hex"}, vis_beats);
    $readmemh({folder, "clear.hex"}, clear_values);

    // Line counts against meta
    for (int i = 0; i < record_count; i++)
      if (records[i][271:259] != 0)
        case_error($sformatf("case %s: records.hex line %0d is missing or has bits above 258", name, i));
    if (record_count < MAX_RECORDS && !records[record_count][271])
      case_error($sformatf("case %s: records.hex has more than %0d lines", name, record_count));
    for (int i = 0; i < 512 * loaded_count; i++)
      if (load_words[i][128])
        case_error($sformatf("case %s: depth_ld.hex has fewer than %0d lines", name, 512 * loaded_count));
    for (int i = 0; i < 512 * tile_count; i++)
      if (store_words[i][128])
        case_error($sformatf("case %s: depth_st.hex has fewer than %0d lines", name, 512 * tile_count));
    for (int i = 0; i < 64 * tile_count; i++)
      if (vis_beats[i][264])
        case_error($sformatf("case %s: vis.hex has fewer than %0d lines", name, 64 * tile_count));
    for (int i = 0; i < tile_count; i++)
      if (clear_values[i][32])
        case_error($sformatf("case %s: clear.hex has fewer than %0d lines", name, tile_count));

    // Screen tiles of the record stream
    tile = -1;
    tag = 0;
    opening = 1'b1;
    for (int i = 0; i < record_count; i++) begin
      if (opening) begin
        tile++;
        if (tile >= MAX_TILES)
          case_error($sformatf("case %s: more than %0d screen tiles", name, MAX_TILES));
        tile_loaded[tile] = records[i][257];
        tile_same[tile] = records[i][258];
        tag = 0;
      end
      record_tile[i] = tile;
      record_opens[i] = opening;
      tile_last_record[tile] = i;
      opening = records[i][256] || tag == 254;
      tag++;
    end
    if (tile + 1 != tile_count)
      case_error($sformatf("case %s: the records open %0d screen tiles, meta.hex gives %0d", name, tile + 1, tile_count));
    if (!opening)
      case_error($sformatf("case %s: the last record does not close its screen tile", name));
    tag = 0;
    for (int i = 0; i < tile_count; i++)
      if (tile_loaded[i]) begin
        loaded_tile[tag] = i;
        tag++;
      end
    if (tag != loaded_count)
      case_error($sformatf("case %s: %0d screen tiles are loaded, meta.hex gives %0d", name, tag, loaded_count));
    info($sformatf("case %s: %0d records, %0d screen tiles, %0d loaded", name, record_count, tile_count, loaded_count));
  endtask

  // Screen tile built by the bench
  // Flat planes over half-planes, so every sample follows from a few compares and
  // the samples that no record covers keep the clear value.
  function automatic logic [255:0] flat_record(input logic signed [16:0] edge_a, input logic signed [16:0] edge_b,
                                               input logic signed [23:0] edge_c, input logic [23:0] depth);
    logic [255:0] record;
    record = '0;
    record[16:0] = edge_a;
    record[33:17] = edge_b;
    record[57:34] = edge_c;
    record[252:218] = {5'd0, depth, 6'd0};
    return record;
  endfunction

  function automatic bit record_covers(input logic [255:0] record, input int i, input int j);
    longint value;
    for (int k = 0; k < 3; k++) begin
      value = longint'($signed(record[58 * k +: 17])) * i + longint'($signed(record[58 * k + 17 +: 17])) * j +
              longint'($signed(record[58 * k + 34 +: 24]));
      if (value < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [23:0] record_depth(input logic [255:0] record, input int i, input int j);
    longint value;
    value = (longint'($signed(record[195:174])) * (8 * i + 4) + longint'($signed(record[217:196])) * (8 * j + 4)) <<<
            record[255:253];
    value = (value + longint'($signed(record[252:218])) + 32) >>> 6;
    if (value < 0)
      return 24'h0;
    if (value > 64'hFF_FFFF)
      return 24'hFF_FFFF;
    return value[23:0];
  endfunction

  // Four records: the right half at depth 001000, none, the bottom rows one step
  // above the clear depth 00ff00 and the top rows one step below it.
  // The loops run to bounds held in variables. Verilator unrolls constant ones
  // here into a C++ file of 150 MB that takes far too long to compile.
  task automatic build_flat_case(input string name, input logic [31:0] clear);
    logic [7:0] tags [512 * 4];
    logic [23:0] depths [512 * 4];
    logic [23:0] depth;
    logic [263:0] beat;
    int mt;
    int n;
    int column;
    int row;
    int i;
    int j;

    case_name = name;
    records[0] = {16'h0000, flat_record(17'sd1, 17'sd0, -24'sd32, 24'h00_1000)};
    records[1] = {16'h0000, flat_record(17'sd0, 17'sd0, -24'sd1, 24'h00_0000)};
    records[2] = {16'h0000, flat_record(17'sd0, 17'sd1, -24'sd48, 24'h00_FF01)};
    records[3] = {16'h0001, flat_record(17'sd0, -17'sd1, 24'sd7, 24'h00_FEFF)};
    record_count = 4;
    tile_count = 1;
    loaded_count = 0;
    expected_pairs = 0;
    expected_tests = 0;
    for (int r = 0; r < record_count; r++) begin
      record_tile[r] = 0;
      record_opens[r] = r == 0;
    end
    tile_last_record[0] = record_count - 1;
    tile_loaded[0] = 1'b0;
    tile_same[0] = 1'b0;
    clear_values[0] = {1'b0, clear};

    // Every sample, micro-tile by micro-tile
    for (int sample = 0; sample < 2048 * tile_count; sample++) begin
      mt = sample / 32;
      n = sample % 32;
      column = 4 * (mt % 8) + 2 * ((n / 4) % 2) + (n % 4) / 2;
      row = 4 * (mt / 8) + n / 8;
      i = n % 2 == 0 ? 2 * column + 1 : 2 * column;
      j = n % 2 == 0 ? 2 * row + 1 : 2 * row;
      tags[sample] = clear[31:24];
      depths[sample] = clear[23:0];
      for (int r = 0; r < record_count; r++) begin
        depth = record_depth(records[r][255:0], i, j);
        if (record_covers(records[r][255:0], i, j) && depth < depths[sample]) begin
          tags[sample] = 8'(r);
          depths[sample] = depth;
        end
      end
    end

    // Depth words and visibility beats
    for (int address = 0; address < 512 * tile_count; address++)
      store_words[address] = {1'b0, tags[4 * address + 3], depths[4 * address + 3], tags[4 * address + 2], depths[4 * address + 2],
                              tags[4 * address + 1], depths[4 * address + 1], tags[4 * address], depths[4 * address]};
    for (int beat_index = 0; beat_index < 64 * tile_count; beat_index++) begin
      beat = '0;
      for (int sample = 32 * beat_index; sample < 32 * beat_index + 32; sample++) begin
        beat[8 * (sample % 32) +: 8] = tags[sample];
        if (tags[sample] != 8'hFF)
          beat[263] = 1'b1;
      end
      beat[261:256] = 6'(beat_index);
      beat[262] = beat_index == 63;
      vis_beats[beat_index] = {1'b0, beat};
    end
    info($sformatf("case %s: %0d records, 1 screen tile cleared with %h", name, record_count, clear));
  endtask

  // Traffic controls
  bit case_live = 1'b0;
  bit traffic_on = 1'b0;
  int hold_before_tile = MAX_TILES;
  int prim_gap_percent = 0;
  int load_gap_percent = 0;
  int store_ready_percent = 100;
  int vis_ready_percent = 100;
  bit queue_stall_armed = 1'b0;
  bit queue_stall_seen = 1'b0;
  int store_stall_left = 0;
  bit core_release_request = 1'b0;

  // Progress through the case
  int next_record = 0;
  int tiles_opened = 0;
  int tiles_offered = 0;
  int load_count = 0;
  int store_count = 0;
  int vis_count = 0;
  longint last_progress = 0;
  longint vis_end_cycle [MAX_TILES];
  longint tile_offer_cycle [MAX_TILES];
  longint tile_open_cycle [MAX_TILES];

  // CLEAR bookkeeping
  logic [31:0] clear_shadow = CLEAR_RESET;
  bit clear_busy = 1'b0;
  bit clear_frozen = 1'b0;
  bit clear_wanted = 1'b0;
  logic [31:0] clear_wanted_value = CLEAR_RESET;

  function automatic void reset_progress();
    next_record = 0;
    tiles_opened = 0;
    tiles_offered = 0;
    load_count = 0;
    store_count = 0;
    vis_count = 0;
    queue_stall_seen = 1'b0;
    store_stall_left = 0;
    last_progress = core_cycle;
    for (int i = 0; i < MAX_TILES; i++)
      vis_end_cycle[i] = 0;
  endfunction

  function automatic bit case_done();
    return next_record == record_count && load_count == 512 * loaded_count &&
           store_count == 512 * tile_count && vis_count == 64 * tile_count;
  endfunction

  // Port transfers
  function automatic void take_load_word();
    int tile;
    if (!case_live || load_count >= 512 * loaded_count) begin
      fail($sformatf("depth_ld word taken beyond the %0d words of case %s", 512 * loaded_count, case_name));
      return;
    end
    tile = loaded_tile[load_count / 512];
    if (tile >= tiles_opened)
      fail($sformatf("depth_ld word %0d of screen tile %0d taken before its first record was accepted",
                     load_count % 512, tile));
    if (load_count % 512 == 0 && tile > 0 && tile_same[tile] && store_count < 512 * tile)
      fail($sformatf("first depth_ld word of screen tile %0d (prim_same) taken with only %0d of %0d depth_st words accepted",
                     tile, store_count, 512 * tile));
    load_count++;
  endfunction

  function automatic void take_record();
    int tile;
    if (!case_live || next_record >= record_count) begin
      fail("record accepted when the bench offered none");
      return;
    end
    tile = record_tile[next_record];
    if (record_opens[next_record]) begin
      if (tile > 0 && tile_same[tile] && store_count < 512 * tile)
        fail($sformatf("first record of screen tile %0d (prim_same) accepted with only %0d of %0d depth_st words accepted",
                       tile, store_count, 512 * tile));
      tile_open_cycle[tile] = core_cycle;
      tiles_opened++;
    end
    next_record++;
  endfunction

  function automatic void check_store_word();
    int tile;
    if (!case_live || store_count >= 512 * tile_count) begin
      fail($sformatf("unexpected depth_st word %h", depth_st_data));
      return;
    end
    tile = store_count / 512;
    if (next_record <= tile_last_record[tile])
      fail($sformatf("depth_st word of screen tile %0d sent before its last record was accepted", tile));
    if (depth_st_data !== store_words[store_count][127:0])
      fail($sformatf("depth_st screen tile %0d word %0d: got %h expected %h",
                     tile, store_count % 512, depth_st_data, store_words[store_count][127:0]));
    store_count++;
  endfunction

  function automatic void check_vis_beat();
    int tile;
    if (!case_live || vis_count >= 64 * tile_count) begin
      fail($sformatf("unexpected visibility beat %h", vis_data));
      return;
    end
    tile = vis_count / 64;
    if (next_record <= tile_last_record[tile])
      fail($sformatf("visibility beat of screen tile %0d sent before its last record was accepted", tile));
    if (vis_data !== vis_beats[vis_count][263:0])
      fail($sformatf("vis screen tile %0d beat %0d: got %h expected %h",
                     tile, vis_count % 64, vis_data, vis_beats[vis_count][263:0]));
    if (vis_count % 64 == 63)
      vis_end_cycle[tile] = core_cycle;
    vis_count++;
  endfunction

  // Core domain monitor and drivers
  bit core_judged = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit store_pending = 1'b0;
  bit vis_pending = 1'b0;
  logic [127:0] store_pending_data;
  logic [263:0] vis_pending_data;

  always @(posedge core_clk) begin
    bit load_fire;
    bit prim_fire;
    bit store_fire;
    bit vis_fire;
    bit offer;
    int tile;
    int storing;

    core_cycle++;
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end

    // Outputs mean nothing until the first reset has acted.
    if (core_low_edges >= 3)
      core_judged = 1'b1;

    // Ports idle in core reset
    if (core_low_edges >= 3) begin
      if (prim_ready)
        fail("prim_ready high while the core reset is in effect");
      if (depth_ld_ready)
        fail("depth_ld_ready high while the core reset is in effect");
      if (depth_st_valid)
        fail("depth_st_valid high while the core reset is in effect");
      if (vis_valid)
        fail("vis_valid high while the core reset is in effect");
    end

    // Valid held with its data until taken
    if (core_high_edges >= 5) begin
      if (store_pending && (!depth_st_valid || depth_st_data !== store_pending_data))
        fail("depth_st_valid dropped or depth_st_data changed before the word was taken");
      if (vis_pending && (!vis_valid || vis_data !== vis_pending_data))
        fail("vis_valid dropped or vis_data changed before the beat was taken");
    end
    store_pending = depth_st_valid && !depth_st_ready;
    store_pending_data = depth_st_data;
    vis_pending = vis_valid && !vis_ready;
    vis_pending_data = vis_data;

    // Loads go first so that every rule sees the counts from before this edge.
    load_fire = depth_ld_valid && depth_ld_ready;
    prim_fire = prim_valid && prim_ready;
    store_fire = depth_st_valid && depth_st_ready;
    vis_fire = vis_valid && vis_ready;
    if (core_judged) begin
      if (load_fire)
        take_load_word();
      if (prim_fire)
        take_record();
      if (store_fire)
        check_store_word();
      if (vis_fire)
        check_vis_beat();
    end

    // Watchdogs
    if (load_fire || prim_fire || store_fire || vis_fire || !case_live)
      last_progress = core_cycle;
    if (core_cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("no transfer for %0d core cycles: %0d of %0d records, %0d of %0d depth_ld, %0d of %0d depth_st, %0d of %0d vis",
                     STALL_LIMIT, next_record, record_count, load_count, 512 * loaded_count,
                     store_count, 512 * tile_count, vis_count, 64 * tile_count));
      finish_run();
    end
    if (core_cycle > CYCLE_LIMIT) begin
      fail($sformatf("run longer than %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end

    // Core reset release, requested by the test sequence
    if (core_release_request) begin
      core_rst_n <= 1'b1;
      core_release_request = 1'b0;
    end

    // Primitive driver
    if (!prim_valid || prim_ready) begin
      offer = 1'b0;
      if (traffic_on && next_record < record_count) begin
        offer = 1'b1;
        if (record_opens[next_record]) begin
          tile = record_tile[next_record];
          if (tile >= hold_before_tile || clear_busy || clear_frozen)
            offer = 1'b0;
          else if (clear_values[tile][31:0] != clear_shadow) begin
            offer = 1'b0;
            clear_wanted_value = clear_values[tile][31:0];
            clear_wanted = 1'b1;
          end
        end
        if (offer && chance(prim_gap_percent))
          offer = 1'b0;
      end
      prim_valid <= offer;
      if (offer) begin
        prim_data <= records[next_record][255:0];
        prim_last <= records[next_record][256];
        prim_load <= records[next_record][257];
        prim_same <= records[next_record][258];
        if (record_opens[next_record] && record_tile[next_record] >= tiles_offered) begin
          tiles_offered = record_tile[next_record] + 1;
          tile_offer_cycle[record_tile[next_record]] = core_cycle;
        end
      end
    end

    // Tile memory, load side
    if (!depth_ld_valid || depth_ld_ready) begin
      offer = traffic_on && load_count < 512 * loaded_count && !chance(load_gap_percent);
      depth_ld_valid <= offer;
      if (offer)
        depth_ld_data <= load_words[load_count][127:0];
    end

    // Depth-store stall with three screen tiles queued
    if (queue_stall_armed && !queue_stall_seen && case_live && depth_st_valid) begin
      storing = store_count / 512;
      if (tiles_offered >= storing + 3) begin
        store_stall_left = 300 + random_below(200);
        queue_stall_seen = 1'b1;
        info($sformatf("depth_st_ready held low for %0d cycles while screen tile %0d drains and screen tile %0d waits",
                 store_stall_left, storing, storing + 2));
      end
    end

    // Tile memory, store side and pixel dispatcher
    if (store_stall_left > 0) begin
      store_stall_left--;
      depth_st_ready <= 1'b0;
      if (store_stall_left == 0 && vis_count / 64 == store_count / 512 && vis_count % 64 <= (store_count % 512) / 8)
        fail($sformatf("visibility stayed at beat %0d while depth_st was stalled at word %0d of the same screen tile",
                       vis_count % 64, store_count % 512));
    end else begin
      depth_st_ready <= core_judged && chance(store_ready_percent);
    end
    vis_ready <= core_judged && chance(vis_ready_percent);
  end

  // APB reset monitor
  int apb_low_edges = 0;

  always @(posedge apb_clk) begin
    if (apb_rst_n)
      apb_low_edges = 0;
    else
      apb_low_edges++;
    if (apb_low_edges >= 3 && apb_pready)
      fail("apb_pready high while the APB reset is in effect");
  end

  realtime ready_rise_time = 0.0;

  always @(posedge apb_pready)
    ready_rise_time = $realtime;

  // Probes of the APB channel
  // Sign-off builds define FUNCTIONAL, and sign-off also builds this bench on the
  // netlists, where these names do not exist and where the bench must not look
  // inside the design. The probes are therefore compiled by tb/run_bench.sh only.
`ifndef FUNCTIONAL
  logic probe_ack = 1'b0;
  logic probe_request = 1'b0;
  logic [31:0] held_data;
  logic held_error;
  bit answer_held = 1'b0;

  // Core answer held from its acknowledge until the next request
  always @(posedge core_clk) begin
    if (answer_held && (dut.u_apb_core.response_data !== held_data || dut.u_apb_core.response_error !== held_error)) begin
      fail($sformatf("core response changed from %h (error %b) to %h (error %b) between its acknowledge and the next request",
                     held_data, held_error, dut.u_apb_core.response_data, dut.u_apb_core.response_error));
      answer_held = 1'b0;
    end
    if (dut.u_apb.request_toggle !== probe_request)
      answer_held = 1'b0;
    if (dut.u_apb_core.ack_toggle !== probe_ack) begin
      answer_held = 1'b1;
      held_data = dut.u_apb_core.response_data;
      held_error = dut.u_apb_core.response_error;
    end
    probe_request = dut.u_apb.request_toggle;
    probe_ack = dut.u_apb_core.ack_toggle;
  end
`endif

  // Returns when the core acknowledges the access that is starting. The loop ends
  // at the apb_clk edge at which the request toggles, and without the probe we
  // take the acknowledge as three core_clk cycles later.
  task automatic wait_core_acknowledge();
    @(posedge apb_clk);
    while (!(apb_psel && apb_penable))
      @(posedge apb_clk);
`ifndef FUNCTIONAL
    @(dut.u_apb_core.ack_toggle);
`else
    repeat (3)
      @(posedge core_clk);
`endif
  endtask

  // APB master
  bit apb_busy = 1'b0;
  bit apb_abort = 1'b0;

  task automatic apb_acquire();
    @(posedge apb_clk);
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1'b1;
  endtask

  // Starts the setup phase in the cycle that begins at the current apb_clk edge. The
  // master drives 1 ns after each edge, because Verilator lets a flop sample a value
  // that a testbench process assigns at the same edge.
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int cycles,
                              output bit aborted);
    rdata = '0;
    error = 1'b0;
    cycles = 0;
    aborted = 1'b0;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge apb_clk);
    if (apb_abort) begin
      aborted = 1'b1;
    end else begin
      #1;
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_clk);
        if (apb_abort) begin
          aborted = 1'b1;
          break;
        end
        cycles++;
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (cycles >= APB_TIMEOUT) begin
          fail($sformatf("APB %s of offset %h not complete after %0d cycles",
                         access_kind(write), address, APB_TIMEOUT));
          aborted = 1'b1;
          break;
        end
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int cycles,
                            output bit aborted);
    apb_acquire();
    apb_transfer(write, address, wdata, rdata, error, cycles, aborted);
    apb_busy = 1'b0;
  endtask

  function automatic string access_kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address & 8'hFC)
      CONFIG: return "CONFIG";
      CLEAR: return "CLEAR";
      CONTROL: return "CONTROL";
      STATUS: return "STATUS";
      PAIRS: return "PAIRS";
      TESTS: return "TESTS";
      default: return $sformatf("offset %h", address);
    endcase
  endfunction

  function automatic bit core_register(input logic [7:0] address);
    logic [7:0] offset;
    offset = address & 8'hFC;
    return offset == CONTROL || offset == STATUS || offset == PAIRS || offset == TESTS;
  endfunction

  // A listed register accessed with the core running must answer without error,
  // APB registers in exactly two access cycles and core registers within the crossing limit.
  function automatic void check_access(input bit write, input logic [7:0] address, input bit error,
                                       input int cycles);
    bit crossing;
    crossing = core_register(address) || (write && (address & 8'hFC) == CLEAR);
    if (error)
      fail($sformatf("APB %s of %s gave pslverr", access_kind(write), register_name(address)));
    if (!crossing && cycles != 2)
      fail($sformatf("APB %s of %s took %0d access cycles, expected 2",
                     access_kind(write), register_name(address), cycles));
    if (crossing && (cycles < 2 || cycles > CORE_ACCESS_LIMIT))
      fail($sformatf("APB %s of %s took %0d access cycles, expected 2 to %0d",
                     access_kind(write), register_name(address), cycles, CORE_ACCESS_LIMIT));
  endfunction

  task automatic access_register(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    bit error;
    bit aborted;
    int cycles;
    apb_access(write, address, wdata, rdata, error, cycles, aborted);
    if (!aborted)
      check_access(write, address, error, cycles);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access_register(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("%s read %h, expected %h", register_name(address), value, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    access_register(1'b1, address, value, ignored);
  endtask

  // An access that must end with pslverr and read data 0 in the second access cycle
  task automatic expect_error(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              input string why);
    logic [31:0] value;
    bit error;
    bit aborted;
    int cycles;
    apb_access(write, address, wdata, value, error, cycles, aborted);
    if (aborted)
      return;
    if (!error)
      fail($sformatf("APB %s of %s %s: no pslverr", access_kind(write), register_name(address), why));
    if (cycles != 2)
      fail($sformatf("APB %s of %s %s took %0d access cycles, expected 2",
                     access_kind(write), register_name(address), why, cycles));
    if (!write && value !== 32'h0)
      fail($sformatf("APB read of %s %s returned %h, expected 0", register_name(address), why, value));
  endtask

  // The primitive driver opens no screen tile while a CLEAR write is in flight.
  task automatic write_clear(input logic [31:0] value, input bit on_request);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    int cycles;
    apb_acquire();
    if (on_request && (clear_frozen || value == clear_shadow)) begin
      apb_busy = 1'b0;
      return;
    end
    if (on_request)
      info($sformatf("CLEAR written with %h before screen tile %0d opens", value, record_tile[next_record]));
    clear_busy = 1'b1;
    apb_transfer(1'b1, CLEAR, value, ignored, error, cycles, aborted);
    apb_busy = 1'b0;
    if (!aborted)
      check_access(1'b1, CLEAR, error, cycles);
    clear_shadow = value;
    clear_busy = 1'b0;
  endtask

  // CLEAR writes asked for by the primitive driver before it opens a screen tile
  initial begin
    forever begin
      @(posedge apb_clk);
      if (clear_wanted && !clear_frozen) begin
        write_clear(clear_wanted_value, 1'b1);
        clear_wanted = 1'b0;
      end
    end
  end

  // Sequence helpers
  task automatic start_case(input string name, input int prim_gap, input int load_gap,
                            input int store_chance, input int vis_chance, input int hold);
    @(negedge core_clk);
    load_case(name);
    reset_progress();
    prim_gap_percent = prim_gap;
    load_gap_percent = load_gap;
    store_ready_percent = store_chance;
    vis_ready_percent = vis_chance;
    hold_before_tile = hold;
    case_live = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic wait_case_done();
    while (!case_done())
      @(posedge core_clk);
    repeat (64)
      @(posedge core_clk);
    info($sformatf("case %s complete at core cycle %0d", case_name, core_cycle));
  endtask

  task automatic check_counters();
    expect_read(PAIRS, expected_pairs);
    expect_read(TESTS, expected_tests);
  endtask

  task automatic release_hold();
    @(negedge core_clk);
    hold_before_tile = MAX_TILES;
  endtask

  task automatic wait_tiles_opened(input int count);
    while (tiles_opened < count)
      @(posedge core_clk);
  endtask

  // Once screen tile 1 has drained at full rate, the classifiers are far ahead of
  // the tiles, so entries wait in the queue while STATUS is read.
  bit queue_read_done = 1'b0;

  task automatic check_queue_busy();
    logic [31:0] value;
    while (vis_count < 128)
      @(posedge core_clk);
    access_register(1'b0, STATUS, 32'h0, value);
    info($sformatf("STATUS %h after screen tile 1 drained, with %0d of %0d vis beats sent", value, vis_count, 64 * tile_count));
    if (vis_count >= 64 * tile_count)
      fail("STATUS read with entries queued completed only after the last screen tile drained");
    else if (value[4])
      fail($sformatf("STATUS %h reads the pair queue empty while screen tile %0d still has entries to send", value, vis_count / 64));
    queue_read_done = 1'b1;
  endtask

  // Runs
  task automatic run_throughput(input string name, input string figure);
    longint cycles;
    real percent;
    start_case(name, 0, 0, 100, 100, MAX_TILES);
    if (tile_count < 3 || tile_tests == 0)
      case_error($sformatf("case %s: a throughput case needs 3 or more screen tiles and meta line 5", name));
    fork
      check_queue_busy();
    join_none
    wait_case_done();
    if (!queue_read_done)
      fail("STATUS was not read while entries waited in the queue");
    check_counters();
    cycles = vis_end_cycle[tile_count - 1] - vis_end_cycle[1];
    if (cycles <= 0) begin
      fail("throughput window is empty");
      return;
    end
    percent = 100.0 * real'(tile_tests) * real'(tile_count - 2) / (32.0 * real'(cycles));
    info($sformatf("%0d screen tiles of %0d sample tests in %0d core cycles", tile_count - 2, tile_tests, cycles));
    $display("FIGURE %s %0.1f", figure, percent);
  endtask

  task automatic run_mix();
    start_case("mix", 0, 0, 100, 100, MAX_TILES);
    wait_case_done();
    check_counters();
    expect_read(STATUS, STATUS_IDLE);
  endtask

  // During the stall the draining screen tile cannot finish, and the next one must
  // be filling or working in the other buffer.
  task automatic check_status_in_stall();
    logic [31:0] value;
    int draining;
    logic [1:0] draining_state;
    logic [1:0] next_state;
    while (!queue_stall_seen)
      @(posedge core_clk);
    draining = store_count / 512;
    access_register(1'b0, STATUS, 32'h0, value);
    if (store_stall_left == 0) begin
      fail("STATUS read did not complete inside the depth_st stall");
      return;
    end
    info($sformatf("STATUS %h with screen tile %0d draining into the stalled depth_st", value, draining));
    draining_state = draining % 2 == 0 ? value[1:0] : value[3:2];
    next_state = draining % 2 == 0 ? value[3:2] : value[1:0];
    if (draining_state != 2'd3 || (next_state != 2'd1 && next_state != 2'd2))
      fail($sformatf("STATUS %h while screen tile %0d drains into a stalled depth_st: expected draining and filling or working",
                     value, draining));
  endtask

  task automatic run_backpressure();
    string name;
    int prim_gap;
    int load_gap;
    int store_chance;
    int vis_chance;
    prim_gap = 10 + random_below(40);
    load_gap = 10 + random_below(40);
    store_chance = 50 + random_below(40);
    vis_chance = 50 + random_below(40);
    info($sformatf("gaps: prim %0d%%, depth_ld %0d%%; ready: depth_st %0d%%, vis %0d%%",
                   prim_gap, load_gap, store_chance, vis_chance));
    if (!$value$plusargs("case=%s", name))
      name = "backpressure";
    queue_stall_armed = 1'b1;
    start_case(name, prim_gap, load_gap, store_chance, vis_chance, MAX_TILES);
    if (tile_count < 3)
      case_error($sformatf("case %s: the depth_st stall needs 3 or more screen tiles", name));
    fork
      check_status_in_stall();
    join_none
    wait_case_done();
    if (!queue_stall_seen)
      fail("depth_st was never stalled with three screen tiles queued");
    check_counters();
    expect_read(STATUS, STATUS_IDLE);
  endtask

  // A core register read in the first APB cycle after the core reset may still end
  // with pslverr, but it must end within the crossing limit.
  task automatic read_after_core_release();
    logic [31:0] value;
    bit error;
    bit aborted;
    int cycles;
    apb_access(1'b0, PAIRS, 32'h0, value, error, cycles, aborted);
    if (aborted)
      return;
    if (cycles < 2 || cycles > CORE_ACCESS_LIMIT)
      fail($sformatf("PAIRS read right after the core reset took %0d access cycles", cycles));
    if (error && value !== 32'h0)
      fail($sformatf("PAIRS read right after the core reset gave pslverr with data %h", value));
    if (!error && value > expected_pairs)
      fail($sformatf("PAIRS read %h right after the core reset, more than the %h of the whole case",
                     value, expected_pairs));
    if (error)
      info($sformatf("PAIRS read right after the core reset: pslverr in %0d access cycles", cycles));
    else
      info($sformatf("PAIRS read right after the core reset: %h in %0d access cycles", value, cycles));
  endtask

  task automatic run_reset_core();
    logic [32:0] after_clear [MAX_TILES];
    int delay;
    for (int i = 0; i < MAX_TILES; i++)
      after_clear[i] = {1'b1, 32'h0};
    $readmemh("tests/cases/top/reset_core_after/clear.hex", after_clear);
    if (after_clear[0][32] || after_clear[0][31:0] == CLEAR_RESET)
      case_error("case reset_core_after: clear.hex must start with a CLEAR value other than ffffffff");

    // Mix traffic into the first drain
    start_case("mix", 0, 0, 100, 100, MAX_TILES);
    while (store_count == 0 && !case_done())
      @(posedge core_clk);
    delay = random_below(400);
    repeat (delay)
      @(posedge core_clk);
    clear_frozen = 1'b1;
    write_clear(after_clear[0][31:0], 1'b0);
    if (case_done())
      case_error("case mix ended before the core reset");

    // Core reset in mid-traffic
    @(negedge core_clk);
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    prim_valid = 1'b0;
    depth_ld_valid = 1'b0;
    info($sformatf("core_rst_n low at core cycle %0d after %0d records, %0d depth_ld, %0d depth_st, %0d vis",
             core_cycle, next_record, load_count, store_count, vis_count));

    // Register accesses in core reset
    repeat (6)
      @(posedge apb_clk);
    expect_error(1'b0, STATUS, 32'h0, "in core reset");
    expect_error(1'b0, PAIRS, 32'h0, "in core reset");
    expect_error(1'b1, CONTROL, 32'h1, "in core reset");
    expect_error(1'b0, TESTS, 32'h0, "in core reset");
    expect_read(CLEAR, after_clear[0][31:0]);
    expect_read(CONFIG, LANES);

    // Release with a record waiting
    @(negedge core_clk);
    case_live = 1'b0;
    load_case("reset_core_after");
    if (tile_loaded[0])
      case_error("case reset_core_after: screen tile 0 must be cleared to test the resent CLEAR value");
    if (clear_values[0][31:0] != after_clear[0][31:0])
      case_error("case reset_core_after: clear.hex changed while the bench ran");
    reset_progress();
    clear_wanted = 1'b0;
    clear_frozen = 1'b0;
    case_live = 1'b1;
    traffic_on = 1'b1;
    core_release_request = 1'b1;
    @(posedge core_clk);
    fork
      read_after_core_release();
    join_none
    @(negedge core_clk);
    if (!prim_valid)
      fail("bench did not offer the first record in the first cycle after the core reset");
    wait_case_done();
    check_counters();
    expect_read(STATUS, STATUS_IDLE);
  endtask

  logic [31:0] interrupted_value;
  bit interrupted_error;
  bit interrupted_aborted;
  bit interrupted_done = 1'b0;
  int interrupted_cycles;

  task automatic run_reset_apb();
    logic [31:0] value;
    bit error;
    bit aborted;
    int cycles;

    start_case("reset_apb_after", 0, 0, 100, 100, 1);
    if (tile_count < 2 || tile_loaded[1] || clear_values[1][31:0] != CLEAR_RESET || clear_values[0][31:0] != CLEAR_RESET)
      case_error("case reset_apb_after: needs CLEAR ffffffff throughout and a cleared screen tile 1");

    // Other CLEAR during screen tile 0
    wait_tiles_opened(1);
    write_clear(32'h3C40_0000, 1'b0);

    // APB reset in the middle of a PAIRS read
    interrupted_done = 1'b0;
    fork
      begin
        apb_access(1'b0, PAIRS, 32'h0, interrupted_value, interrupted_error, interrupted_cycles, interrupted_aborted);
        interrupted_done = 1'b1;
      end
    join_none
    @(posedge apb_clk);
    while (!(apb_psel && apb_penable))
      @(posedge apb_clk);
    if (interrupted_done)
      case_error("PAIRS read completed before the APB reset could be applied");
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    info($sformatf("apb_rst_n low in the access phase of a PAIRS read at core cycle %0d", core_cycle));
    repeat (6)
      @(posedge apb_clk);
    while (!interrupted_done)
      @(posedge apb_clk);
    if (!interrupted_aborted)
      fail("bench saw the interrupted PAIRS read complete");

    // Release with an access waiting
    apb_acquire();
    apb_abort = 1'b0;
    fork
      #1 apb_rst_n = 1'b1;
    join_none
    apb_transfer(1'b0, CLEAR, 32'h0, value, error, cycles, aborted);
    apb_busy = 1'b0;
    clear_shadow = CLEAR_RESET;
    if (!aborted) begin
      if (error)
        fail("first CLEAR read after the APB reset gave pslverr");
      if (value !== CLEAR_RESET)
        fail($sformatf("CLEAR read %h after the APB reset, expected %h", value, CLEAR_RESET));
      if (cycles > 6)
        fail($sformatf("first access after the APB reset took %0d access cycles", cycles));
    end
    access_register(1'b0, PAIRS, 32'h0, value);

    // Screen tile 1 opens only after the crossing limit, so the resent value
    // must be in the core by then.
    repeat (CORE_ACCESS_LIMIT)
      @(posedge apb_clk);
    access_register(1'b0, STATUS, 32'h0, value);
    if (!value[5])
      fail($sformatf("STATUS %h after the APB reset: the core does not hold the CLEAR value", value));
    release_hold();
    wait_case_done();
    check_counters();
    expect_read(STATUS, STATUS_IDLE);
  endtask

  task automatic start_flat_case(input string name, input logic [31:0] clear);
    @(negedge core_clk);
    build_flat_case(name, clear);
    reset_progress();
    prim_gap_percent = 0;
    load_gap_percent = 0;
    store_ready_percent = 100;
    vis_ready_percent = 100;
    hold_before_tile = MAX_TILES;
    case_live = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    @(negedge core_clk);
    case_live = 1'b0;
    traffic_on = 1'b0;
  endtask

  localparam logic [31:0] HELD_CLEAR = 32'h5C00_FF00;
  localparam int APB_RESET_HOLD = 20000;
  localparam int START_LIMIT = 4;

  longint apb_reset_cycle;
  longint apb_release_cycle;

  task automatic run_reset_apb_intake();
    // CLEAR in the core, both buffers free
    write_clear(HELD_CLEAR, 1'b0);
    expect_read(STATUS, STATUS_IDLE);

    // APB reset, released by its own process after the hold
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_reset_cycle = core_cycle;
    info($sformatf("apb_rst_n low at core cycle %0d for %0d core cycles", apb_reset_cycle, APB_RESET_HOLD));
    fork
      begin
        while (core_cycle - apb_reset_cycle < APB_RESET_HOLD)
          @(posedge core_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_release_cycle = core_cycle;
        info($sformatf("apb_rst_n high at core cycle %0d", apb_release_cycle));
      end
    join_none

    // Screen tile 0 while the APB domain is in reset
    repeat (5)
      @(posedge apb_clk);
    start_flat_case("reset_apb_intake", HELD_CLEAR);
    while (tiles_offered == 0)
      @(negedge core_clk);
    while (tiles_opened == 0 && core_cycle - tile_offer_cycle[0] < START_LIMIT)
      @(negedge core_clk);
    if (tiles_opened == 0)
      fail($sformatf("first record of screen tile 0 not accepted within %0d core_clk cycles of its offer with apb_rst_n low",
                     START_LIMIT));
    else
      info($sformatf("first record offered at core cycle %0d and accepted at %0d with apb_rst_n low",
                     tile_offer_cycle[0], tile_open_cycle[0]));
    wait_case_done();
    if (apb_rst_n)
      fail("screen tile 0 drained only after apb_rst_n was released");
    stop_traffic();

    // Reset value of CLEAR after the release
    wait (apb_rst_n);
    clear_shadow = CLEAR_RESET;
    fork
      expect_read(CLEAR, CLEAR_RESET);
      repeat (CORE_ACCESS_LIMIT + 4)
        @(posedge apb_clk);
    join
    expect_read(STATUS, STATUS_IDLE);
    start_flat_case("reset_apb_intake_after", CLEAR_RESET);
    wait_case_done();
    stop_traffic();
    expect_read(STATUS, STATUS_IDLE);
  endtask

  // The core reset takes effect at the third core_clk edge after the pin falls.
  // The APB side captures the answer at the apb_clk edge at which apb_pready
  // rises, two to three apb_clk cycles after the acknowledge.
  localparam int CORE_RESET_CYCLES = 8;

  task automatic run_reset_response();
    int offsets [6] = '{0, 5, 10, 15, 20, 25};
    logic [31:0] count;
    logic [31:0] first_count;
    realtime reset_effect;
    int landed;

    landed = 0;
    foreach (offsets[attempt]) begin
      // Screen tile, so that PAIRS holds a count
      start_flat_case("reset_response", clear_shadow);
      wait_case_done();
      stop_traffic();
      access_register(1'b0, PAIRS, 32'h0, count);
      if (attempt == 0)
        first_count = count;
      if (count == 0 || count != first_count)
        fail($sformatf("PAIRS read %h after screen tile %0d of the same records, expected %h and not 0",
                       count, attempt, first_count));

      // PAIRS read with a core reset after the acknowledge
      interrupted_done = 1'b0;
      fork
        begin
          apb_access(1'b0, PAIRS, 32'h0, interrupted_value, interrupted_error, interrupted_cycles, interrupted_aborted);
          interrupted_done = 1'b1;
        end
      join_none
      wait_core_acknowledge();
      repeat (offsets[attempt])
        @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      reset_effect = $realtime + 2.5 * period_ns;
      repeat (CORE_RESET_CYCLES)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      while (!interrupted_done)
        @(posedge apb_clk);

      if (reset_effect < ready_rise_time)
        landed++;
      if (interrupted_aborted)
        fail("PAIRS read under the core reset was aborted");
      else if (interrupted_cycles > CORE_ACCESS_LIMIT)
        fail($sformatf("PAIRS read under the core reset took %0d access cycles", interrupted_cycles));
      else if (interrupted_error ? interrupted_value !== 32'h0 : interrupted_value !== count)
        fail($sformatf("PAIRS read under the core reset gave %h (pslverr %b), expected %h or pslverr with 0",
                       interrupted_value, interrupted_error, count));
      info($sformatf("core reset %0d core_clk cycles after the acknowledge, in effect %0.3f ns %s the capture: PAIRS %h, pslverr %b",
                     offsets[attempt], reset_effect < ready_rise_time ? ready_rise_time - reset_effect : reset_effect - ready_rise_time,
                     reset_effect < ready_rise_time ? "before" : "after", interrupted_value, interrupted_error));
      repeat (CORE_ACCESS_LIMIT)
        @(posedge apb_clk);
    end
    if (landed == 0)
      fail("no core reset took effect between the acknowledge and the capture of the PAIRS read");

    // A normal case after the last core reset
    start_flat_case("reset_response", clear_shadow);
    wait_case_done();
    stop_traffic();
    expect_read(PAIRS, first_count);
    expect_read(STATUS, STATUS_IDLE);
  endtask

  task automatic run_apb();
    logic [31:0] value;

    // Register map out of reset
    repeat (CORE_ACCESS_LIMIT)
      @(posedge apb_clk);
    expect_read(CONFIG, LANES);
    expect_read(8'h03, LANES);
    expect_read(CLEAR, CLEAR_RESET);
    expect_read(CONTROL, 32'h0);
    expect_read(STATUS, STATUS_IDLE);
    expect_read(PAIRS, 32'h0);
    expect_read(TESTS, 32'h0);
    expect_error(1'b0, 8'h18, 32'h0, "(unlisted)");
    expect_error(1'b0, 8'h1C, 32'h0, "(unlisted)");
    expect_error(1'b0, 8'h40, 32'h0, "(unlisted)");
    expect_error(1'b0, 8'hFC, 32'h0, "(unlisted)");
    expect_error(1'b1, 8'h18, 32'h1, "(unlisted)");
    expect_error(1'b1, 8'h80, 32'hFFFF_FFFF, "(unlisted)");
    write_clear(32'h1234_5678, 1'b0);
    expect_read(CLEAR, 32'h1234_5678);
    expect_read(8'h06, 32'h1234_5678);
    expect_read(STATUS, STATUS_IDLE);

    // CLEAR change during screen tile 0
    start_case("apb", 0, 0, 100, 100, 1);
    if (tile_count < 2 || tile_loaded[0] || tile_loaded[1] || clear_values[0][31:0] == clear_values[1][31:0])
      case_error("case apb: screen tiles 0 and 1 must be cleared with different CLEAR values");
    wait_tiles_opened(1);
    access_register(1'b0, STATUS, 32'h0, value);
    if (value[1:0] == 2'd0)
      fail($sformatf("STATUS %h with screen tile 0 open: buffer 0 reads free", value));
    write_clear(clear_values[1][31:0], 1'b0);
    info($sformatf("CLEAR written with %h during screen tile 0, %0d records and %0d vis beats in",
                   clear_values[1][31:0], next_record, vis_count));
    if (vis_count != 0)
      case_error("the CLEAR write completed after screen tile 0 had drained");
    release_hold();
    wait_case_done();
    check_counters();

    // Counter clear
    write_register(CONTROL, 32'h0);
    check_counters();
    write_register(CONTROL, 32'h1);
    expect_read(PAIRS, 32'h0);
    expect_read(TESTS, 32'h0);
    expect_read(STATUS, STATUS_IDLE);
  endtask

  // The zeroing cycle of a CONTROL write cannot be seen at the ports. Whichever
  // cycle of the write it takes, it drops every pair counted before the read that
  // preceded the write and keeps every pair sent after the write completed.
  task automatic run_bounds();
    logic [31:0] pairs_before;
    logic [31:0] tests_before;
    logic [31:0] pairs_after;
    logic [31:0] tests_after;
    logic [31:0] pairs_end;
    logic [31:0] tests_end;
    longint read_start;
    longint write_start;
    longint write_end;
    longint pairs_read_end;
    longint tests_read_end;
    longint window;
    longint highest;
    longint lowest;

    // Verdicts at the bounds, counted exactly
    start_case("bounds", 0, 0, 100, 100, MAX_TILES);
    wait_case_done();
    check_counters();
    expect_read(STATUS, STATUS_IDLE);

    // The same case again, with CONTROL written in screen tile 0
    write_register(CONTROL, 32'h1);
    expect_read(PAIRS, 32'h0);
    start_case("bounds", 0, 0, 100, 100, MAX_TILES);
    pairs_before = 0;
    for (int attempt = 0; attempt < 100 && pairs_before == 0; attempt++) begin
      read_start = core_cycle;
      access_register(1'b0, PAIRS, 32'h0, pairs_before);
    end
    access_register(1'b0, TESTS, 32'h0, tests_before);
    write_start = core_cycle;
    write_register(CONTROL, 32'h1);
    write_end = core_cycle;
    access_register(1'b0, PAIRS, 32'h0, pairs_after);
    pairs_read_end = core_cycle;
    access_register(1'b0, TESTS, 32'h0, tests_after);
    tests_read_end = core_cycle;
    info($sformatf("CONTROL written in core cycles %0d to %0d: PAIRS %0d and TESTS %0d before, %0d and %0d after",
                   write_start, write_end, pairs_before, tests_before, pairs_after, tests_after));
    if (pairs_before == 0 || pairs_after == 0 || tests_before == 0 || tests_after == 0)
      case_error("case bounds: the CONTROL write did not fall inside the pair stream");
    if (case_done())
      case_error("case bounds ended before the CONTROL write completed");
    wait_case_done();
    access_register(1'b0, PAIRS, 32'h0, pairs_end);
    access_register(1'b0, TESTS, 32'h0, tests_end);
    info($sformatf("PAIRS %0d and TESTS %0d at the end, of %0d and %0d in the whole case",
                   pairs_end, tests_end, expected_pairs, expected_tests));

    // Right after the write, only what the core could send since its start
    window = pairs_read_end - write_start;
    if (longint'(pairs_after) > PAIRS_PER_CYCLE * window)
      fail($sformatf("PAIRS read %0d within %0d core cycles of the CONTROL write, at most %0d pairs a cycle",
                     pairs_after, window, PAIRS_PER_CYCLE));
    window = tests_read_end - write_start;
    if (longint'(tests_after) > TESTS_PER_CYCLE * window)
      fail($sformatf("TESTS read %0d within %0d core cycles of the CONTROL write, at most %0d tests a cycle",
                     tests_after, window, TESTS_PER_CYCLE));

    // At the end, the case less what was counted before the zeroing
    window = write_end - read_start;
    highest = longint'(expected_pairs) - longint'(pairs_before);
    lowest = highest - PAIRS_PER_CYCLE * window;
    if (pairs_end < pairs_after || longint'(pairs_end) > highest || longint'(pairs_end) < lowest)
      fail($sformatf("PAIRS %0d at the end, expected %0d to %0d, with %0d read before the CONTROL write and %0d after",
                     pairs_end, lowest, highest, pairs_before, pairs_after));
    highest = longint'(expected_tests) - longint'(tests_before);
    lowest = highest - TESTS_PER_CYCLE * window;
    if (tests_end < tests_after || longint'(tests_end) > highest || longint'(tests_end) < lowest)
      fail($sformatf("TESTS %0d at the end, expected %0d to %0d, with %0d read before the CONTROL write and %0d after",
                     tests_end, lowest, highest, tests_before, tests_after));
    expect_read(STATUS, STATUS_IDLE);
  endtask

  // Test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 64'h1;
    info($sformatf("run %s, seed %0d, core_clk %0.4f ns", test_name, seed, period_ns));

    // Both resets from time zero
    repeat (6)
      @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    case (test_name)
      "workload": run_throughput("workload", "throughput_pct");
      "split": run_throughput("split", "split_throughput_pct");
      "mix": run_mix();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "apb": run_apb();
      "bounds": run_bounds();
      "reset_apb_intake": run_reset_apb_intake();
      "reset_response": run_reset_response();
      default: fail($sformatf({"unknown run '%s': give +test=workload, split, mix, backpressure, reset_core, reset_apb, apb, bounds, ",
                               "reset_apb_intake or reset_response"}, test_name));
    endcase
    finish_run();
  end

endmodule
