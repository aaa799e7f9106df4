// Sample store for two screen-tile buffers in four word-striped banks.
// We grant the tiles' swaps one at a time and reserve all four banks for the four
// cycles in which a swap's evict beats arrive, writing each beat to two banks while
// the fill beat is read from the other two. Depth-load writes and drain reads for
// hsr_vis_out take the banks in the remaining cycles. The store also keeps each
// buffer's state, captured clear value and cleared micro-tiles, and writes the
// micro-tile summaries of every load or clear.

module hsr_sample_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // screen-tile start
  input  wire         start_valid,
  input  wire         start_buffer,
  input  wire         start_load,
  input  wire         start_same,
  output wire         start_ready,
  input  wire [31:0]  clear_value,
  input  wire         clear_held,
  output wire [3:0]   buffer_state,

  // micro-tile summaries
  output reg          summary_wr_valid,
  output reg          summary_wr_buffer,
  output reg  [5:0]   summary_wr_mt,
  output reg  [23:0]  summary_wr_zmin,
  output reg  [23:0]  summary_wr_zmax,

  // depth load port
  input  wire         depth_ld_valid,
  output wire         depth_ld_ready,
  // verilator lint_off UNUSEDSIGNAL
  // The tag bytes of a loaded word are replaced, so they are not registered.
  input  wire [127:0] depth_ld_data,
  // verilator lint_on UNUSEDSIGNAL

  // tiles, after the spine registers
  input  wire [7:0]   fill_req,
  input  wire [7:0]   fill_req_fill,
  input  wire [47:0]  fill_req_mt,
  input  wire [7:0]   fill_req_buffer,
  output reg  [7:0]   fill_grant,
  output reg  [7:0]   fill_valid,
  output reg  [1:0]   fill_pair,
  output wire [255:0] fill_data,
  input  wire [1:0]   evict_valid,
  input  wire [3:0]   evict_pair,
  input  wire [11:0]  evict_mt,
  input  wire [1:0]   evict_buffer,
  input  wire [511:0] evict_data,
  input  wire [7:0]   pair_flushed,

  // drain reads for hsr_vis_out
  output reg          drain_start,
  input  wire         drain_request,
  input  wire [8:0]   drain_word,
  output wire         drain_grant,
  output wire [127:0] drain_data,
  input  wire         drain_done
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] WORKING = 2'd2;
  localparam [1:0] DRAINING = 2'd3;

  // Buffer states
  reg  [3:0] states;
  wire [1:0] own_state = start_buffer ? states[3:2] : states[1:0];
  wire [1:0] other_state = start_buffer ? states[1:0] : states[3:2];
  wire       start_take;
  wire       start_clear;
  wire       start_fill;

  assign buffer_state = states;
  assign start_ready = (own_state == FREE) && (!start_same || other_state == FREE) && clear_held;
  assign start_take = start_valid && start_ready;
  assign start_fill = start_take && start_load;
  assign start_clear = start_take && !start_load;

  // Captured clear values
  reg  [31:0] clear_capture0;
  reg  [31:0] clear_capture1;
  wire        capture_clock0;
  wire        capture_clock1;

  hsr_clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (start_take && !start_buffer),
    .test_enable (scan_en),
    .gated_clk   (capture_clock0)
  );

  hsr_clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (start_take && start_buffer),
    .test_enable (scan_en),
    .gated_clk   (capture_clock1)
  );

  always @(posedge capture_clock0) begin
    clear_capture0 <= clear_value;
  end

  always @(posedge capture_clock1) begin
    clear_capture1 <= clear_value;
  end

  // Evict beats from both arms
  // At most one arm carries a beat, because swaps are granted one at a time.
  wire         evict_any = |evict_valid;
  wire [1:0]   beat_pair = ({2{evict_valid[0]}} & evict_pair[1:0]) | ({2{evict_valid[1]}} & evict_pair[3:2]);
  wire [5:0]   beat_mt = ({6{evict_valid[0]}} & evict_mt[5:0]) | ({6{evict_valid[1]}} & evict_mt[11:6]);
  wire         beat_buffer = (evict_valid[0] & evict_buffer[0]) | (evict_valid[1] & evict_buffer[1]);
  wire [255:0] beat_data = ({256{evict_valid[0]}} & evict_data[255:0]) | ({256{evict_valid[1]}} & evict_data[511:256]);
  wire [7:0]   beat_row = {beat_buffer, beat_mt, beat_pair[1]};

  // Cleared micro-tiles
  // A clear marks all 64 micro-tiles and the first evict beat of a micro-tile
  // removes its mark, so fill and drain substitute the captured clear value for
  // every micro-tile that no tile has written back.
  reg [63:0] cleared0;
  reg [63:0] cleared1;

  always @(posedge clk) begin
    if (start_take && !start_buffer) begin
      cleared0 <= {64{!start_load}};
    end else if (evict_any && !beat_buffer) begin
      cleared0[beat_mt] <= 1'b0;
    end
    if (start_take && start_buffer) begin
      cleared1 <= {64{!start_load}};
    end else if (evict_any && beat_buffer) begin
      cleared1[beat_mt] <= 1'b0;
    end
  end

  // Swap arbiter
  // A grant at edge g reaches the tile pin at g+2, its evict beats leave the
  // spine in the cycles from g+5 to g+8, and the record moves through five
  // stages to the reader, which owns all four banks in those same four cycles.
  // The tile holds its request fields until it sees the grant, so stage 1 takes
  // them a cycle after the grant from the tile named in stage 0.
  reg  [4:0]  stage_valid;
  reg  [14:0] stage_tile;
  reg  [3:0]  stage_fill;
  reg  [23:0] stage_mt;
  reg  [3:0]  stage_buffer;
  reg  [7:0]  busy_tiles;
  reg  [7:0]  priority_mask;

  reg         reader_active;
  reg  [1:0]  reader_phase;
  reg  [2:0]  reader_tile;
  reg         reader_fill;
  reg  [5:0]  reader_mt;
  reg         reader_buffer;

  // Round robin: the lowest requesting tile above the last grant, else the
  // lowest requesting tile. A tile stays masked from its grant until its reader
  // phase ends, which hides the request it still holds while the grant travels.
  wire [7:0]  eligible = fill_req & ~busy_tiles;
  wire [7:0]  eligible_high = eligible & priority_mask;
  wire [7:0]  chosen_set = (|eligible_high) ? eligible_high : eligible;
  wire [7:0]  chosen = chosen_set & (~chosen_set + 8'd1);
  wire        grant_spacing = !(|stage_valid[2:0]);
  wire        grant_now = grant_spacing && (|eligible);
  wire        reader_done = reader_active && (reader_phase == 2'd3);
  reg  [2:0]  chosen_index;
  reg  [7:0]  reader_done_tiles;

  always @* begin : chosen_encode
    integer tile;
    chosen_index = 3'd0;
    for (tile = 0; tile < 8; tile = tile + 1) begin
      if (chosen[tile]) begin
        chosen_index = tile[2:0];
      end
    end
    reader_done_tiles = 8'd0;
    reader_done_tiles[reader_tile] = reader_done;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_grant <= 8'd0;
      stage_valid <= 5'd0;
      busy_tiles <= 8'd0;
      priority_mask <= 8'd0;
    end else begin
      fill_grant <= grant_now ? chosen : 8'd0;
      stage_valid <= {stage_valid[3:0], grant_now};
      busy_tiles <= (busy_tiles | (grant_now ? chosen : 8'd0)) & ~reader_done_tiles;
      if (grant_now) begin
        priority_mask <= ~(chosen | (chosen - 8'd1));
      end
    end
  end

  wire [2:0] named_tile = stage_tile[2:0];

  always @(posedge clk) begin
    stage_tile <= {stage_tile[11:0], chosen_index};
    stage_fill <= {stage_fill[2:0], fill_req_fill[named_tile]};
    stage_mt <= {stage_mt[17:0], fill_req_mt[6*named_tile +: 6]};
    stage_buffer <= {stage_buffer[2:0], fill_req_buffer[named_tile]};
  end

  // Swap reader
  always @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_phase <= 2'd0;
    end else if (stage_valid[4]) begin
      reader_active <= 1'b1;
      reader_phase <= 2'd0;
    end else if (reader_active) begin
      reader_active <= (reader_phase != 2'd3);
      reader_phase <= reader_phase + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (stage_valid[4]) begin
      reader_tile <= stage_tile[14:12];
      reader_fill <= stage_fill[3];
      reader_mt <= stage_mt[23:18];
      reader_buffer <= stage_buffer[3];
    end
  end

  // Fill beats
  // Phase k reads word pair k (banks 0 and 1 for even k, 2 and 3 for odd k) and
  // the beat leaves two cycles later with the registered SRAM data.
  wire       reader_cleared = reader_buffer ? cleared1[reader_mt] : cleared0[reader_mt];
  reg        fill_next_valid;
  reg  [2:0] fill_next_tile;
  reg  [1:0] fill_next_pair;
  reg        fill_next_cleared;
  reg        fill_next_buffer;
  reg        fill_cleared;
  reg        fill_buffer;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_next_valid <= 1'b0;
      fill_valid <= 8'd0;
    end else begin
      fill_next_valid <= reader_active && reader_fill;
      fill_valid <= 8'd0;
      fill_valid[fill_next_tile] <= fill_next_valid;
    end
  end

  always @(posedge clk) begin
    fill_next_tile <= reader_tile;
    fill_next_pair <= reader_phase;
    fill_next_cleared <= reader_cleared;
    fill_next_buffer <= reader_buffer;
    fill_pair <= fill_next_pair;
    fill_cleared <= fill_next_cleared;
    fill_buffer <= fill_next_buffer;
  end

  // Bank data is declared here and driven by the SRAM instances below.
  wire [127:0] bank_rdata0;
  wire [127:0] bank_rdata1;
  wire [127:0] bank_rdata2;
  wire [127:0] bank_rdata3;
  wire [31:0]  fill_clear_value = fill_buffer ? clear_capture1 : clear_capture0;

  assign fill_data = fill_cleared ? {8{fill_clear_value}} :
                     fill_pair[0] ? {bank_rdata3, bank_rdata2} : {bank_rdata1, bank_rdata0};

  // Drain reads
  reg          drain_buffer;
  reg          drain_next;
  reg          drain_next_cleared;
  reg  [1:0]   drain_next_bank;
  reg          drain_data_cleared;
  reg  [1:0]   drain_data_bank;
  reg  [127:0] drain_bank_data;
  wire [7:0]   drain_row = {drain_buffer, drain_word[8:3], drain_word[2]};
  wire         drain_cleared = drain_buffer ? cleared1[drain_word[8:3]] : cleared0[drain_word[8:3]];
  wire [31:0]  drain_clear_value = drain_buffer ? clear_capture1 : clear_capture0;

  always @(posedge clk) begin
    drain_next_cleared <= drain_cleared;
    drain_next_bank <= drain_word[1:0];
    drain_data_cleared <= drain_next_cleared;
    drain_data_bank <= drain_next_bank;
  end

  always @* begin
    case (drain_data_bank)
      2'd0: drain_bank_data = bank_rdata0;
      2'd1: drain_bank_data = bank_rdata1;
      2'd2: drain_bank_data = bank_rdata2;
      default: drain_bank_data = bank_rdata3;
    endcase
  end

  assign drain_data = drain_data_cleared ? {4{drain_clear_value}} : drain_bank_data;

  // Depth load port
  // The data flops load every cycle and valid is taken only with ready. Ready
  // is set a cycle ahead, assuming a word arrives whenever ready is high, so two
  // queue entries behind the port registers are enough for full rate.
  reg          load_ready;
  reg          load_port_valid;
  reg  [95:0]  port_depths;
  reg  [95:0]  load_queue0;
  reg  [95:0]  load_queue1;
  reg  [1:0]   load_queue_count;
  reg          load_queue_head;
  reg  [10:0]  load_remaining;
  reg          load_opened;
  reg  [1:0]   load_jobs;
  reg          load_buffer;
  reg  [8:0]   load_word;

  assign depth_ld_ready = load_ready && rst_n;

  always @(posedge clk) begin
    load_port_valid <= depth_ld_valid && depth_ld_ready;
    port_depths <= {depth_ld_data[119:96], depth_ld_data[87:64], depth_ld_data[55:32], depth_ld_data[23:0]};
  end

  wire         queue_holds = (load_queue_count != 2'd0);
  wire [95:0]  queue_head_depths = load_queue_head ? load_queue1 : load_queue0;
  wire [95:0]  load_depths = queue_holds ? queue_head_depths : port_depths;
  wire         load_pending = queue_holds || load_port_valid;
  wire         load_grant = load_pending && !reader_active;

  assign drain_grant = drain_request && !reader_active &&
                       !(load_grant && drain_word[1:0] == load_word[1:0]);

  wire         queue_pop = load_grant && queue_holds;
  wire         queue_push = load_port_valid && !(load_grant && !queue_holds);
  wire         queue_tail = load_queue_head ^ load_queue_count[0];
  wire [1:0]   queue_count_next = load_queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  wire [10:0]  remaining_next = load_remaining + (load_opened ? 11'd512 : 11'd0) - {10'd0, load_port_valid};
  wire         accept_room = (remaining_next > {10'd0, load_ready});
  wire         queue_room = ({1'b0, queue_count_next} + {2'd0, load_ready}) <= 3'd1;
  wire         load_last_word = (load_word == 9'd511);
  wire         queue_clock0;
  wire         queue_clock1;

  // Tag bytes of loaded samples become 255, so only the depths are queued.
  wire [127:0] load_write_data = {8'hFF, load_depths[95:72], 8'hFF, load_depths[71:48],
                                  8'hFF, load_depths[47:24], 8'hFF, load_depths[23:0]};
  wire [7:0]   load_row = {load_buffer, load_word[8:3], load_word[2]};

  hsr_clock_gate u_queue_gate0 (
    .clk         (clk),
    .enable      (queue_push && !queue_tail),
    .test_enable (scan_en),
    .gated_clk   (queue_clock0)
  );

  hsr_clock_gate u_queue_gate1 (
    .clk         (clk),
    .enable      (queue_push && queue_tail),
    .test_enable (scan_en),
    .gated_clk   (queue_clock1)
  );

  always @(posedge queue_clock0) begin
    load_queue0 <= port_depths;
  end

  always @(posedge queue_clock1) begin
    load_queue1 <= port_depths;
  end

  // The port opens for a load one cycle after its start, so the first word never
  // moves before the hub has taken the screen tile's first record at its pins.
  always @(posedge clk) begin
    if (!rst_n) begin
      load_opened <= 1'b0;
    end else begin
      load_opened <= start_fill;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
      load_queue_count <= 2'd0;
      load_queue_head <= 1'b0;
      load_remaining <= 11'd0;
    end else begin
      load_ready <= accept_room && queue_room;
      load_queue_count <= queue_count_next;
      load_queue_head <= load_queue_head ^ queue_pop;
      load_remaining <= remaining_next;
    end
  end

  // Load jobs run in start order, and a second one is always the other buffer.
  always @(posedge clk) begin
    if (!rst_n) begin
      load_jobs <= 2'd0;
      load_word <= 9'd0;
    end else begin
      load_jobs <= load_jobs + {1'b0, start_fill} - {1'b0, load_grant && load_last_word};
      if (load_grant) begin
        load_word <= load_word + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_fill && (load_jobs == 2'd0 || (load_jobs == 2'd1 && load_grant && load_last_word))) begin
      load_buffer <= start_buffer;
    end else if (load_grant && load_last_word) begin
      load_buffer <= !load_buffer;
    end
  end

  // Load summaries
  // Each stage has one 24-bit compare after the written word is registered: the
  // pairwise bounds, the word's bounds, then the fold into the micro-tile's
  // running bounds.
  reg         write_stage_valid;
  reg         write_stage_buffer;
  reg  [5:0]  write_stage_mt;
  reg         write_stage_last;
  reg  [95:0] write_stage_depths;
  reg         pair_stage_valid;
  reg         pair_stage_buffer;
  reg  [5:0]  pair_stage_mt;
  reg         pair_stage_last;
  reg  [23:0] pair_min_low;
  reg  [23:0] pair_min_high;
  reg  [23:0] pair_max_low;
  reg  [23:0] pair_max_high;
  reg         word_stage_valid;
  reg         word_stage_buffer;
  reg  [5:0]  word_stage_mt;
  reg         word_stage_last;
  reg  [23:0] word_min;
  reg  [23:0] word_max;
  reg  [23:0] running_min;
  reg  [23:0] running_max;
  wire        running_clock;

  wire [23:0] depth0 = write_stage_depths[23:0];
  wire [23:0] depth1 = write_stage_depths[47:24];
  wire [23:0] depth2 = write_stage_depths[71:48];
  wire [23:0] depth3 = write_stage_depths[95:72];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_stage_valid <= 1'b0;
      pair_stage_valid <= 1'b0;
      word_stage_valid <= 1'b0;
    end else begin
      write_stage_valid <= load_grant;
      pair_stage_valid <= write_stage_valid;
      word_stage_valid <= pair_stage_valid;
    end
  end

  always @(posedge clk) begin
    write_stage_buffer <= load_buffer;
    write_stage_mt <= load_word[8:3];
    write_stage_last <= (load_word[2:0] == 3'd7);
    write_stage_depths <= load_depths;
    pair_stage_buffer <= write_stage_buffer;
    pair_stage_mt <= write_stage_mt;
    pair_stage_last <= write_stage_last;
    pair_min_low <= (depth1 < depth0) ? depth1 : depth0;
    pair_min_high <= (depth3 < depth2) ? depth3 : depth2;
    pair_max_low <= (depth1 > depth0) ? depth1 : depth0;
    pair_max_high <= (depth3 > depth2) ? depth3 : depth2;
    word_stage_buffer <= pair_stage_buffer;
    word_stage_mt <= pair_stage_mt;
    word_stage_last <= pair_stage_last;
    word_min <= (pair_min_high < pair_min_low) ? pair_min_high : pair_min_low;
    word_max <= (pair_max_high > pair_max_low) ? pair_max_high : pair_max_low;
  end

  wire [23:0] min_after = (word_min < running_min) ? word_min : running_min;
  wire [23:0] max_after = (word_max > running_max) ? word_max : running_max;
  wire        load_summary = word_stage_valid && word_stage_last;

  // The running bounds restart after the last word of a micro-tile, so the
  // compare needs no select for the first word.
  hsr_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (word_stage_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (running_clock)
  );

  always @(posedge running_clock) begin
    if (!rst_n || word_stage_last) begin
      running_min <= 24'hFFFFFF;
      running_max <= 24'h000000;
    end else begin
      running_min <= min_after;
      running_max <= max_after;
    end
  end

  // Clear summaries
  // A clear writes its 64 summaries in the cycles that no load summary needs.
  reg  [1:0]  clear_jobs;
  reg         clear_buffer;
  reg  [5:0]  clear_mt;
  wire        clear_summary = (clear_jobs != 2'd0) && !load_summary;
  wire        clear_last = clear_summary && (clear_mt == 6'd63);
  wire [23:0] clear_depth = clear_buffer ? clear_capture1[23:0] : clear_capture0[23:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_jobs <= 2'd0;
      clear_mt <= 6'd0;
    end else begin
      clear_jobs <= clear_jobs + {1'b0, start_clear} - {1'b0, clear_last};
      if (clear_summary) begin
        clear_mt <= clear_mt + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_clear && (clear_jobs == 2'd0 || (clear_jobs == 2'd1 && clear_last))) begin
      clear_buffer <= start_buffer;
    end else if (clear_last) begin
      clear_buffer <= !clear_buffer;
    end
  end

  // Summary output
  always @(posedge clk) begin
    if (!rst_n) begin
      summary_wr_valid <= 1'b0;
    end else begin
      summary_wr_valid <= load_summary || clear_summary;
    end
  end

  always @(posedge clk) begin
    if (load_summary) begin
      summary_wr_buffer <= word_stage_buffer;
      summary_wr_mt <= word_stage_mt;
      summary_wr_zmin <= min_after;
      summary_wr_zmax <= max_after;
    end else begin
      summary_wr_buffer <= clear_buffer;
      summary_wr_mt <= clear_mt;
      summary_wr_zmin <= clear_depth;
      summary_wr_zmax <= clear_depth;
    end
  end

  // Working
  // The buffer turns working two cycles after its last summary leaves, so a hub
  // that registers the summary write once has made it before row 0 is read.
  reg       summary_done;
  reg       working_event;
  reg [1:0] working_buffers;

  always @(posedge clk) begin
    if (!rst_n) begin
      summary_done <= 1'b0;
      working_event <= 1'b0;
    end else begin
      summary_done <= summary_wr_valid && (summary_wr_mt == 6'd63);
      working_event <= summary_done;
    end
  end

  always @(posedge clk) begin
    working_buffers <= {working_buffers[0], summary_wr_buffer};
  end

  wire working_buffer = working_buffers[1];

  // Flushes and drain
  // A tile flushes the screen tiles in their order, so each tile keeps a count
  // of flushes not yet matched, and the oldest working buffer drains once every
  // tile has one.
  reg  [15:0] flush_counts;
  reg         all_flushed;
  wire        drain_idle = (states[1:0] != DRAINING) && (states[3:2] != DRAINING);
  wire [1:0]  next_state = drain_next ? states[3:2] : states[1:0];
  wire        drain_begin = all_flushed && drain_idle && (next_state == WORKING);

  always @* begin : flush_scan
    integer tile;
    all_flushed = 1'b1;
    for (tile = 0; tile < 8; tile = tile + 1) begin
      if (flush_counts[2*tile +: 2] == 2'd0) begin
        all_flushed = 1'b0;
      end
    end
  end

  always @(posedge clk) begin : flush_update
    integer tile;
    if (!rst_n) begin
      flush_counts <= 16'd0;
      drain_next <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      for (tile = 0; tile < 8; tile = tile + 1) begin
        flush_counts[2*tile +: 2] <= flush_counts[2*tile +: 2] + {1'b0, pair_flushed[tile]} - {1'b0, drain_begin};
      end
      drain_start <= drain_begin;
      if (drain_begin) begin
        drain_next <= !drain_next;
      end
    end
  end

  always @(posedge clk) begin
    if (drain_begin) begin
      drain_buffer <= drain_next;
    end
  end

  // State transitions
  always @(posedge clk) begin : state_update
    integer buffer;
    if (!rst_n) begin
      states <= {FREE, FREE};
    end else begin
      for (buffer = 0; buffer < 2; buffer = buffer + 1) begin
        if (start_take && start_buffer == buffer[0]) begin
          states[2*buffer +: 2] <= FILLING;
        end else if (working_event && working_buffer == buffer[0]) begin
          states[2*buffer +: 2] <= WORKING;
        end else if (drain_begin && drain_next == buffer[0]) begin
          states[2*buffer +: 2] <= DRAINING;
        end else if (drain_done && drain_buffer == buffer[0]) begin
          states[2*buffer +: 2] <= FREE;
        end
      end
    end
  end

  // Bank ports
  // Evict writes and fill reads own the banks while the reader is active, then
  // depth-load writes come before drain reads. The load stream moves to the next
  // bank every word, so a drain read that loses waits one cycle at most.
  reg  [3:0]   bank_enable;
  reg  [3:0]   bank_write;
  reg  [31:0]  bank_addr;
  reg  [511:0] bank_wdata;
  reg          evict_hit;
  reg          fill_hit;
  reg          drain_hit;
  reg          load_hit;
  wire [7:0]   fill_row = {reader_buffer, reader_mt, reader_phase[1]};

  always @* begin : bank_select
    integer index;
    for (index = 0; index < 4; index = index + 1) begin
      evict_hit = evict_any && (beat_pair[0] == index[1]);
      fill_hit = reader_active && reader_fill && (reader_phase[0] == index[1]);
      drain_hit = drain_grant && (drain_word[1:0] == index[1:0]);
      load_hit = load_grant && (load_word[1:0] == index[1:0]);
      bank_enable[index] = evict_hit || fill_hit || drain_hit || load_hit;
      bank_write[index] = evict_hit || load_hit;
      if (evict_hit) begin
        bank_addr[8*index +: 8] = beat_row;
      end else if (fill_hit) begin
        bank_addr[8*index +: 8] = fill_row;
      end else if (drain_hit) begin
        bank_addr[8*index +: 8] = drain_row;
      end else begin
        bank_addr[8*index +: 8] = load_row;
      end
      if (evict_hit) begin
        bank_wdata[128*index +: 128] = index[0] ? beat_data[255:128] : beat_data[127:0];
      end else begin
        bank_wdata[128*index +: 128] = load_write_data;
      end
    end
  end

  hsr_sram_256x128 u_sample_ram0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[7:0]),
    .wdata  (bank_wdata[127:0]),
    .rdata  (bank_rdata0)
  );

  hsr_sram_256x128 u_sample_ram1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[15:8]),
    .wdata  (bank_wdata[255:128]),
    .rdata  (bank_rdata1)
  );

  hsr_sram_256x128 u_sample_ram2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[23:16]),
    .wdata  (bank_wdata[383:256]),
    .rdata  (bank_rdata2)
  );

  hsr_sram_256x128 u_sample_ram3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[31:24]),
    .wdata  (bank_wdata[511:384]),
    .rdata  (bank_rdata3)
  );

endmodule
