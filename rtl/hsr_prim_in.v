// Primitive intake and the primitive store.
// Records are captured beside the pins, take the next tag of the open screen tile
// and wait in the capture or skid register until the store's single port is free
// to write them into the ring of 256. Dispatch reads win that port, writes come
// next and classification reads take what is left. The first record of a screen
// tile stays at the pins until the sample store has taken its start, and the ring
// space of the oldest screen tile returns when dispatch retires it.

module hsr_prim_in (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // primitive port
  input  wire         prim_valid,
  output reg          prim_ready_q,
  input  wire [255:0] prim_data,
  input  wire         prim_load,
  input  wire         prim_same,
  input  wire         prim_last,

  // screen-tile start
  output wire         start_valid,
  output reg          start_buffer,
  output reg          start_load,
  output reg          start_same,
  input  wire         start_ready,

  // screen tiles in the ring, {buffer 1, buffer 0}
  output reg  [15:0]  tile_base,
  output reg  [15:0]  tile_count,
  output reg  [1:0]   tile_closed,
  input  wire         retire,

  // store reads
  input  wire         dispatch_read,
  input  wire [7:0]   dispatch_addr,
  input  wire         classify_read,
  input  wire [7:0]   classify_addr,
  output wire         classify_grant,
  output wire [255:0] store_data
);

  // Record waiting at the pins
  // These capture every cycle, so that the start can be offered while the
  // record itself is still held off by prim_ready_q.
  reg waiting;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= prim_valid && !prim_ready_q;
    end
  end

  always @(posedge core_clk) begin
    start_load <= prim_load;
    start_same <= prim_same;
  end

  // Screen-tile state
  // prim_ready_q rises at the edge that takes the start, so the first record
  // moves one cycle after its start. Nothing can pass it in that cycle.
  reg        open;
  reg  [7:0] tag;
  wire       transfer = prim_valid && prim_ready_q;
  wire       closes = prim_last || (tag == 8'd254);
  wire       start_take = start_valid && start_ready;
  wire       open_next = start_take || (open && !(transfer && closes));

  assign start_valid = waiting && !open;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      tag <= 8'd0;
      start_buffer <= 1'b0;
    end else begin
      open <= open_next;
      if (start_take) begin
        tag <= 8'd0;
        start_buffer <= !start_buffer;
      end else if (transfer) begin
        tag <= tag + 8'd1;
      end
    end
  end

  // Ring allocation
  reg  [7:0] alloc_index;
  reg  [8:0] ring_used;
  reg        retire_buffer;
  wire [7:0] retired_count = retire_buffer ? tile_count[15:8] : tile_count[7:0];
  wire [8:0] ring_used_next = ring_used + {8'd0, transfer} - (retire ? {1'b0, retired_count} : 9'd0);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_index <= 8'd0;
      ring_used <= 9'd0;
      retire_buffer <= 1'b0;
    end else begin
      ring_used <= ring_used_next;
      if (transfer) begin
        alloc_index <= alloc_index + 8'd1;
      end
      if (retire) begin
        retire_buffer <= !retire_buffer;
      end
    end
  end

  // Capture and skid registers
  // The skid holds the older record when a new one arrives before the capture
  // register could be written, so that the port runs at full rate.
  reg          capture_valid;
  reg          skid_valid;
  reg  [255:0] capture_record;
  reg  [255:0] skid_record;
  reg          capture_close;
  reg          skid_close;
  wire         write_request = capture_valid || skid_valid;
  wire         write_grant = write_request && !dispatch_read;
  wire         capture_written = write_grant && !skid_valid;
  wire         skid_written = write_grant && skid_valid;
  wire         capture_moves = transfer && capture_valid && !capture_written;
  wire         capture_valid_next = transfer || (capture_valid && !capture_written);
  wire         skid_valid_next = capture_moves || (skid_valid && !skid_written);
  wire         capture_clk;
  wire         skid_clk;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
      prim_ready_q <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      skid_valid <= skid_valid_next;
      prim_ready_q <= open_next && !(capture_valid_next && skid_valid_next) && !ring_used_next[8];
    end
  end

  hsr_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_record <= prim_data;
    capture_close <= closes;
  end

  hsr_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (capture_moves),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_record <= capture_record;
    skid_close <= capture_close;
  end

  // Write side
  // Records are written in the order they arrived, so the write side follows
  // the screen tiles on its own.
  reg  [7:0] write_index;
  reg        write_buffer;
  wire       write_close = skid_valid ? skid_close : capture_close;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= 8'd0;
      write_buffer <= 1'b0;
      tile_count <= 16'd0;
      tile_closed <= 2'b00;
    end else begin
      if (write_grant) begin
        write_index <= write_index + 8'd1;
        if (write_close) begin
          write_buffer <= !write_buffer;
        end
      end
      if (start_take && !start_buffer) begin
        tile_count[7:0] <= 8'd0;
        tile_closed[0] <= 1'b0;
      end else if (write_grant && !write_buffer) begin
        tile_count[7:0] <= tile_count[7:0] + 8'd1;
        tile_closed[0] <= write_close;
      end
      if (start_take && start_buffer) begin
        tile_count[15:8] <= 8'd0;
        tile_closed[1] <= 1'b0;
      end else if (write_grant && write_buffer) begin
        tile_count[15:8] <= tile_count[15:8] + 8'd1;
        tile_closed[1] <= write_close;
      end
    end
  end

  always @(posedge core_clk) begin
    if (start_take && !start_buffer) begin
      tile_base[7:0] <= alloc_index;
    end
    if (start_take && start_buffer) begin
      tile_base[15:8] <= alloc_index;
    end
  end

  // Store port
  wire         store_enable = dispatch_read || write_request || classify_read;
  wire [7:0]   store_addr = dispatch_read ? dispatch_addr : (write_request ? write_index : classify_addr);
  wire [255:0] store_wdata = skid_valid ? skid_record : capture_record;

  assign classify_grant = classify_read && !dispatch_read && !write_request;

  hsr_sram_256x128 u_prim_ram0 (
    .clk    (core_clk),
    .enable (store_enable),
    .write  (write_grant),
    .addr   (store_addr),
    .wdata  (store_wdata[127:0]),
    .rdata  (store_data[127:0])
  );

  hsr_sram_256x128 u_prim_ram1 (
    .clk    (core_clk),
    .enable (store_enable),
    .write  (write_grant),
    .addr   (store_addr),
    .wdata  (store_wdata[255:128]),
    .rdata  (store_data[255:128])
  );

endmodule
