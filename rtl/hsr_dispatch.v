// Dispatch of queue entries to the tiles.
// Each entry's record is read from the ring straight into the pair bus register,
// where it waits until every tile the entry names has a credit, and the entry then
// leaves by a one-cycle valid. The next record is read while the current entry
// still waits, but only when the register is sure to have been sent by the time the
// read lands, so an entry can leave every second cycle.

module hsr_dispatch (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // queue
  input  wire         entry_valid,
  input  wire [36:0]  entry,
  output wire         entry_taken,
  output wire         idle,

  // ring reads, never refused
  output wire         store_read,
  output wire [7:0]   store_addr,
  input  wire [255:0] store_data,
  output reg          retire,

  // pair bus
  output reg  [7:0]   bus_pair_valid,
  output reg  [7:0]   bus_pair_accept,
  output reg          bus_pair_end,
  output reg  [255:0] bus_pair_record,
  output reg  [7:0]   bus_pair_tag,
  output reg  [2:0]   bus_pair_row,
  output reg          bus_pair_buffer,
  input  wire [7:0]   bus_pair_credit,
  output reg  [3:0]   bus_stat_pairs
);

  wire entry_end = entry[36];

  // Credits
  reg  [15:0] credit;
  wire [7:0]  credit_held;
  wire [7:0]  credit_ready;

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : credits
      assign credit_held[t] = (credit[2 * t +: 2] != 2'd0);
      assign credit_ready[t] = credit_held[t] || bus_pair_credit[t];
    end
  endgenerate

  // Head entry, its record in the bus register
  reg        head_valid;
  reg        head_end;
  reg  [7:0] head_pairs;
  reg  [7:0] head_accepts;
  reg  [7:0] head_tag;
  reg  [2:0] head_row;
  reg        head_buffer;
  wire [7:0] head_names = head_end ? 8'hff : head_pairs;
  wire       send = head_valid && ((head_names & ~credit_ready) == 8'd0);
  wire       head_certain = head_valid && ((head_names & ~credit_held) == 8'd0);

  // Entry whose record is being read
  reg        fetch_valid;
  reg        fetch_age;
  reg  [7:0] fetch_pairs;
  reg  [7:0] fetch_accepts;
  reg  [7:0] fetch_tag;
  reg  [2:0] fetch_row;
  reg        fetch_buffer;
  wire       landing = fetch_valid && fetch_age;
  wire       fetch_certain = (fetch_pairs & ~credit_held) == 8'd0;

  // Next read
  // A record read now lands in the bus register at the end of the cycle after
  // next, so the entry in the head by then must already have left. We read only
  // when the head is empty or leaves now on credits it already holds, or when the
  // entry landing now holds its credits and will leave next cycle. Credits that
  // arrive this cycle are left out to keep the spine off the store's address path.
  wire read_now = entry_valid && !entry_end &&
                  (landing ? fetch_certain : (!fetch_valid && (!head_valid || head_certain)));
  wire end_now = entry_valid && entry_end && !fetch_valid && (!head_valid || send);

  assign entry_taken = read_now || end_now;
  assign store_read = read_now;
  assign store_addr = entry[23:16];
  assign idle = !head_valid && !fetch_valid;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_age <= 1'b0;
    end else begin
      if (landing || end_now) begin
        head_valid <= 1'b1;
      end else if (send) begin
        head_valid <= 1'b0;
      end
      if (read_now) begin
        fetch_valid <= 1'b1;
        fetch_age <= 1'b0;
      end else if (landing) begin
        fetch_valid <= 1'b0;
      end else begin
        fetch_age <= fetch_valid;
      end
    end
  end

  always @(posedge core_clk) begin
    if (read_now) begin
      fetch_pairs <= entry[7:0];
      fetch_accepts <= entry[15:8];
      fetch_tag <= entry[31:24];
      fetch_row <= entry[34:32];
      fetch_buffer <= entry[35];
    end
    if (landing) begin
      head_end <= 1'b0;
      head_pairs <= fetch_pairs;
      head_accepts <= fetch_accepts;
      head_tag <= fetch_tag;
      head_row <= fetch_row;
      head_buffer <= fetch_buffer;
    end else if (end_now) begin
      head_end <= 1'b1;
      head_pairs <= 8'd0;
      head_accepts <= 8'd0;
      head_tag <= entry[31:24];
      head_row <= entry[34:32];
      head_buffer <= entry[35];
    end
  end

  // Record register
  wire record_clk;

  hsr_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (landing),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    bus_pair_record <= store_data;
  end

  // Send
  integer    m;
  integer    n;
  reg  [3:0] pairs_sent;

  always @(*) begin
    pairs_sent = 4'd0;
    for (m = 0; m < 8; m = m + 1) begin
      pairs_sent = pairs_sent + {3'd0, head_pairs[m]};
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= {8{2'd2}};
      bus_pair_valid <= 8'd0;
      bus_pair_end <= 1'b0;
      bus_stat_pairs <= 4'd0;
      retire <= 1'b0;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        credit[2 * n +: 2] <= credit[2 * n +: 2] + {1'b0, bus_pair_credit[n]} - {1'b0, send && head_names[n]};
      end
      bus_pair_valid <= send ? head_names : 8'd0;
      bus_pair_end <= send && head_end;
      bus_stat_pairs <= send ? pairs_sent : 4'd0;
      retire <= send && head_end;
    end
  end

  always @(posedge core_clk) begin
    if (send) begin
      bus_pair_accept <= head_accepts;
      bus_pair_tag <= head_tag;
      bus_pair_row <= head_row;
      bus_pair_buffer <= head_buffer;
    end
  end

endmodule
