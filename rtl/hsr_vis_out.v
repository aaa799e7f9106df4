// Drain of a finished screen tile to the depth store and visibility ports.
// We read the buffer once, word 0 to 511, and every returned word goes both into
// an eight-word queue for depth_st and into a tag assembler that builds the
// micro-tile's visibility beat. Reads stop when the queue or the assembler would
// overflow, which gives each port one micro-tile of read-ahead over the other.
// Both ports take their ready pin only into the select of the port flops; the
// rest of the logic learns of a transfer from the registered ready a cycle later.

module hsr_vis_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // drain reads from hsr_sample_store
  input  wire         drain_start,
  output wire         drain_request,
  output wire [8:0]   drain_word,
  input  wire         drain_grant,
  input  wire [127:0] drain_data,
  output reg          drain_done,

  // depth store port
  output wire         depth_st_valid,
  input  wire         depth_st_ready,
  output reg  [127:0] depth_st_data,

  // visibility port
  output wire         vis_valid,
  input  wire         vis_ready,
  output reg  [263:0] vis_data
);

  // Read issue
  reg        active;
  reg  [9:0] issue_word;
  reg  [8:0] return_word;
  reg  [1:0] read_pipe;
  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  reg  [3:0] collect_count;
  reg        vis_valid_q;
  reg        vis_ready_q;
  reg        vis_valid_before;
  reg        candidate_before;
  wire       word_return = read_pipe[1];
  wire [3:0] queue_used = write_pointer - read_pointer;
  wire [3:0] queue_claimed = queue_used + {3'd0, read_pipe[0]} + {3'd0, read_pipe[1]};
  wire       assembler_moved = (vis_ready_q || !vis_valid_before) && candidate_before;
  wire       beat_complete = (collect_count == 4'd8);
  wire       beat_candidate = beat_complete && !assembler_moved;

  // The first word of a micro-tile returns two cycles after its grant, so it may
  // issue once the assembler is empty, has just been moved, or is certain to move
  // at the next edge because the visibility port flop is empty.
  wire       assembler_room = (issue_word[2:0] != 3'd0) || (collect_count == 4'd0) ||
                              assembler_moved || (beat_candidate && !vis_valid_q);

  assign drain_request = active && !issue_word[9] && (queue_claimed <= 4'd7) && assembler_room;
  assign drain_word = issue_word[8:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_word <= 10'd0;
      return_word <= 9'd0;
      read_pipe <= 2'd0;
    end else begin
      if (drain_start) begin
        issue_word <= 10'd0;
      end else if (drain_grant) begin
        issue_word <= issue_word + 10'd1;
      end
      if (word_return) begin
        return_word <= return_word + 9'd1;
      end
      read_pipe <= {read_pipe[0], drain_grant};
    end
  end

  // Depth queue
  wire [1023:0] queue_data;
  reg          store_ready_q;
  reg          store_valid_q;
  reg          store_valid_before;
  reg          store_available_before;
  wire         store_popped = (store_ready_q || !store_valid_before) && store_available_before;
  wire [3:0]   store_head = read_pointer + {3'd0, store_popped};
  wire [3:0]   store_count = write_pointer - store_head;
  wire         store_available = (store_count != 4'd0);
  wire [127:0] store_candidate = queue_data[128*store_head[2:0] +: 128];

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : queue_slot
      wire        entry_clock;
      reg [127:0] entry_data;

      hsr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (word_return && write_pointer[2:0] == entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry_data <= drain_data;
      end

      assign queue_data[128*entry +: 128] = entry_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      store_available_before <= 1'b0;
      store_valid_before <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, word_return};
      read_pointer <= store_head;
      store_available_before <= store_available;
      store_valid_before <= store_valid_q;
    end
  end

  // Depth store port flops
  // The ready pin only selects between the two prepared next states.
  wire         store_valid_taken = store_available && rst_n;
  wire         store_valid_held = (store_valid_q || store_available) && rst_n;
  wire [127:0] store_data_held = store_valid_q ? depth_st_data : store_candidate;

  always @(posedge clk) begin
    store_ready_q <= depth_st_ready;
    store_valid_q <= depth_st_ready ? store_valid_taken : store_valid_held;
    depth_st_data <= depth_st_ready ? store_candidate : store_data_held;
  end

  assign depth_st_valid = store_valid_q && rst_n;

  // Tag assembler
  wire [255:0] beat_tags;
  reg          beat_written;
  reg  [5:0]   beat_mt;
  wire [31:0]  word_tags = {drain_data[127:120], drain_data[95:88], drain_data[63:56], drain_data[31:24]};
  wire         word_written = (word_tags != 32'hFFFFFFFF);
  wire         first_word = (return_word[2:0] == 3'd0);

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : tag_slot
      wire       slot_clock;
      reg [31:0] slot_tags;

      hsr_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (word_return && return_word[2:0] == slot),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        slot_tags <= word_tags;
      end

      assign beat_tags[32*slot +: 32] = slot_tags;
    end
  endgenerate

  always @(posedge clk) begin
    if (word_return) begin
      beat_written <= word_written || (beat_written && !first_word);
      beat_mt <= return_word[8:3];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      collect_count <= 4'd0;
      candidate_before <= 1'b0;
      vis_valid_before <= 1'b0;
    end else begin
      collect_count <= (assembler_moved ? 4'd0 : collect_count) + {3'd0, word_return};
      candidate_before <= beat_candidate;
      vis_valid_before <= vis_valid_q;
    end
  end

  // Visibility port flops
  wire [263:0] beat = {beat_written, (beat_mt == 6'd63), beat_mt, beat_tags};
  wire         vis_valid_taken = beat_candidate && rst_n;
  wire         vis_valid_held = (vis_valid_q || beat_candidate) && rst_n;
  wire [263:0] vis_data_held = vis_valid_q ? vis_data : beat;

  always @(posedge clk) begin
    vis_ready_q <= vis_ready;
    vis_valid_q <= vis_ready ? vis_valid_taken : vis_valid_held;
    vis_data <= vis_ready ? beat : vis_data_held;
  end

  assign vis_valid = vis_valid_q && rst_n;

  // Completion
  // The buffer is released once the last word and the last beat have both been
  // taken at the pins.
  reg  [9:0] words_sent;
  reg  [6:0] beats_sent;
  wire       word_sent = store_ready_q && store_valid_before;
  wire       beat_sent = vis_ready_q && vis_valid_before;
  wire       finished = active && words_sent[9] && beats_sent[6];

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      drain_done <= 1'b0;
      words_sent <= 10'd0;
      beats_sent <= 7'd0;
    end else begin
      drain_done <= finished;
      if (drain_start) begin
        active <= 1'b1;
        words_sent <= 10'd0;
        beats_sent <= 7'd0;
      end else begin
        if (finished) begin
          active <= 1'b0;
        end
        words_sent <= words_sent + {9'd0, word_sent};
        beats_sent <= beats_sent + {6'd0, beat_sent};
      end
    end
  end

endmodule
