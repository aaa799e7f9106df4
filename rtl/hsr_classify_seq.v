// Classification sequencer.
// It takes the screen tiles in the order they opened and walks each one row by row,
// reading every record of the row from the ring and starting both classifiers on
// it unless the row cannot be covered. Reads run ahead of the classifiers, one a
// cycle while rows are skipped and one every four cycles otherwise, and a record
// that arrives while the classifiers are busy is dropped and read again. The eight
// verdicts of a record make one queue entry, and row 7 is followed by the end entry.

module hsr_classify_seq (
  input  wire        core_clk,
  input  wire        rst_n,

  // screen tiles
  input  wire        start_taken,
  input  wire        start_buffer,
  input  wire [3:0]  buffer_state,
  input  wire [15:0] tile_base,
  input  wire [15:0] tile_count,
  input  wire [1:0]  tile_closed,

  // ring reads and set-up
  output wire        read_request,
  output wire [7:0]  read_addr,
  input  wire        read_grant,
  output wire [2:0]  stage_enable,
  output reg  [2:0]  row,
  input  wire        row_skip,

  // classifiers
  output wire        classify_start,
  output wire        summary_read,
  output wire [5:0]  summary_addr,
  output wire        bound_load,
  output wire [1:0]  bound_index,
  input  wire        verdict_valid,
  input  wire [1:0]  verdict_index,
  input  wire [1:0]  verdict_pair,
  input  wire [1:0]  verdict_accept,

  // queue
  input  wire [7:0]  queue_count,
  output wire        queue_write,
  output wire [36:0] queue_entry
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] ROWS = 2'd1;
  localparam [1:0] CLOSE = 2'd2;
  localparam [1:0] BUFFER_WORKING = 2'd2;

  // Queue room for reads in flight, for started records, and for the end entry
  localparam [7:0] ISSUE_LIMIT = 8'd120;
  localparam [7:0] START_LIMIT = 8'd124;
  localparam [7:0] QUEUE_SIZE = 8'd128;

  reg  [1:0] phase;
  reg        buffer;
  reg  [1:0] pending;

  wire [7:0] base = buffer ? tile_base[15:8] : tile_base[7:0];
  wire [7:0] count = buffer ? tile_count[15:8] : tile_count[7:0];
  wire       closed = buffer ? tile_closed[1] : tile_closed[0];
  wire [1:0] state = buffer ? buffer_state[3:2] : buffer_state[1:0];

  // Ring reads
  reg  [7:0]  issue_index;
  reg  [1:0]  hold;
  reg  [3:0]  read_stage;
  reg  [31:0] read_index;
  wire        issued = read_request && read_grant;

  assign read_request = (phase == ROWS) && (issue_index != count) && (hold == 2'd0) && (queue_count <= ISSUE_LIMIT);
  assign read_addr = base + issue_index;
  assign stage_enable = read_stage[3:1];

  // Arrival at the classifiers
  // Only the record that is expected next is taken, and a dropped record is read
  // again from the ring. Records already behind it carry other indices, so they
  // are dropped too.
  reg  [7:0]  expect_index;
  reg         dense;
  reg  [1:0]  busy;
  reg  [2:0]  tail;
  reg  [7:0]  start_index;
  wire        arrived = read_stage[3] && (read_index[31:24] == expect_index);
  wire        classifiers_free = (busy == 2'd0) && (queue_count <= START_LIMIT);
  wire        skipped = arrived && row_skip;
  wire        started = arrived && !row_skip && classifiers_free;
  wire        replay = arrived && !row_skip && !classifiers_free;

  assign classify_start = started;

  // Summary reads at the start of a row
  reg  [2:0] summary_index;
  reg  [1:0] bound_stage;
  reg  [3:0] bound_indices;

  assign summary_read = (phase == ROWS) && !summary_index[2];
  assign summary_addr = {buffer, row, summary_index[1:0]};
  assign bound_load = bound_stage[1];
  assign bound_index = bound_indices[3:2];

  // Row and screen-tile progress
  wire row_done = (phase == ROWS) && closed && (expect_index == count) && (read_stage == 4'd0) &&
                  (busy == 2'd0) && (tail == 3'd0) && summary_index[2] && (bound_stage == 2'd0);
  wire row_begin = ((phase == IDLE) && pending[buffer] && (state == BUFFER_WORKING)) ||
                   (row_done && (row != 3'd7));
  wire end_write = (phase == CLOSE) && (queue_count < QUEUE_SIZE);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      buffer <= 1'b0;
      pending <= 2'b00;
      row <= 3'd0;
    end else begin
      if (row_begin) begin
        phase <= ROWS;
        row <= (phase == IDLE) ? 3'd0 : row + 3'd1;
      end else if (row_done) begin
        phase <= CLOSE;
      end else if (end_write) begin
        phase <= IDLE;
        buffer <= !buffer;
      end
      if (start_taken && !start_buffer) begin
        pending[0] <= 1'b1;
      end else if (end_write && !buffer) begin
        pending[0] <= 1'b0;
      end
      if (start_taken && start_buffer) begin
        pending[1] <= 1'b1;
      end else if (end_write && buffer) begin
        pending[1] <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      issue_index <= 8'd0;
      expect_index <= 8'd0;
      hold <= 2'd0;
      dense <= 1'b1;
      busy <= 2'd0;
      tail <= 3'd0;
      read_stage <= 4'd0;
      summary_index <= 3'd4;
      bound_stage <= 2'b00;
    end else begin
      if (row_begin) begin
        issue_index <= 8'd0;
      end else if (replay) begin
        issue_index <= expect_index;
      end else if (issued) begin
        issue_index <= issue_index + 8'd1;
      end

      if (row_begin) begin
        expect_index <= 8'd0;
      end else if (skipped || started) begin
        expect_index <= expect_index + 8'd1;
      end

      // In dense rows reads are spaced four cycles apart, so that each record
      // arrives as the classifiers finish the previous one.
      if (row_begin || replay) begin
        hold <= 2'd0;
      end else if (issued) begin
        hold <= dense ? 2'd3 : 2'd0;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end

      if (skipped) begin
        dense <= 1'b0;
      end else if (started || replay) begin
        dense <= 1'b1;
      end

      if (started) begin
        busy <= 2'd3;
        tail <= 3'd7;
      end else begin
        busy <= busy - {1'b0, busy != 2'd0};
        tail <= tail - {2'd0, tail != 3'd0};
      end

      read_stage <= {read_stage[2:0], issued};

      if (row_begin) begin
        summary_index <= 3'd0;
      end else if (summary_read) begin
        summary_index <= summary_index + 3'd1;
      end
      bound_stage <= {bound_stage[0], summary_read};
    end
  end

  always @(posedge core_clk) begin
    read_index <= {read_index[23:0], issue_index};
    bound_indices <= {bound_indices[1:0], summary_index[1:0]};
    if (started) begin
      start_index <= expect_index;
    end
  end

  // Entry assembly
  // The verdicts of column pair q arrive together, classifier 0 for tile 2q and
  // classifier 1 for tile 2q + 1, and the entry is written with those of q = 3.
  reg  [7:0]  pair_mask;
  reg  [7:0]  accept_mask;
  reg  [7:0]  entry_index;
  wire [7:0]  pair_placed = {6'd0, verdict_pair} << {verdict_index, 1'b0};
  wire [7:0]  accept_placed = {6'd0, verdict_accept} << {verdict_index, 1'b0};
  wire [7:0]  pair_next = ((verdict_index == 2'd0) ? 8'd0 : pair_mask) | pair_placed;
  wire [7:0]  accept_next = ((verdict_index == 2'd0) ? 8'd0 : accept_mask) | accept_placed;
  wire        pair_write = verdict_valid && (verdict_index == 2'd3) && (pair_next != 8'd0);
  wire [7:0]  entry_ring = base + entry_index;

  always @(posedge core_clk) begin
    if (verdict_valid) begin
      pair_mask <= pair_next;
      accept_mask <= accept_next;
      if (verdict_index == 2'd0) begin
        entry_index <= start_index;
      end
    end
  end

  assign queue_write = pair_write || end_write;
  assign queue_entry = end_write ? {1'b1, buffer, 3'd7, 32'd0} :
                       {1'b0, buffer, row, entry_index, entry_ring, accept_next, pair_next};

endmodule
