// Pair queue.
// Entries from the classification sequencer go into a ring of 128 words in one
// register file. Reads run ahead into a two-entry output buffer, so that dispatch
// can take an entry every cycle despite the two-cycle read.

module hsr_queue (
  input  wire        core_clk,
  input  wire        rst_n,

  input  wire        write_valid,
  input  wire [36:0] write_entry,
  output reg  [7:0]  count,

  output wire        entry_valid,
  output wire [36:0] entry,
  input  wire        entry_taken,
  input  wire        dispatch_idle,
  output reg         queue_empty
);

  reg  [6:0]  write_pointer;
  reg  [6:0]  read_pointer;
  reg  [1:0]  read_stage;
  reg  [1:0]  buffered;
  reg  [36:0] slot0;
  reg  [36:0] slot1;
  wire [1:0]  in_flight = {1'b0, read_stage[0]} + {1'b0, read_stage[1]};
  wire [2:0]  held = {1'b0, buffered} + {1'b0, in_flight};
  wire        read_issue = (count != 8'd0) && ((held < 3'd2) || (held == 3'd2 && entry_taken));
  wire        landing = read_stage[1];

  // verilator lint_off UNUSEDSIGNAL
  // Entries are 37 bits wide, the rest of the word is written as zero.
  wire [63:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  hsr_rf_128x64 u_queue_ram (
    .clk          (core_clk),
    .write_enable (write_valid),
    .write_addr   (write_pointer),
    .write_data   ({27'd0, write_entry}),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .read_data    (read_word)
  );

  // Pointers
  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
      read_stage <= 2'b00;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      count <= count + {7'd0, write_valid} - {7'd0, read_issue};
      read_stage <= {read_stage[0], read_issue};
    end
  end

  // Output buffer
  always @(posedge core_clk) begin
    if (!rst_n) begin
      buffered <= 2'd0;
    end else begin
      buffered <= buffered + {1'b0, landing} - {1'b0, entry_taken};
    end
  end

  always @(posedge core_clk) begin
    if (entry_taken) begin
      slot0 <= (buffered == 2'd2 || !landing) ? slot1 : read_word[36:0];
      slot1 <= read_word[36:0];
    end else if (landing) begin
      if (buffered == 2'd0) begin
        slot0 <= read_word[36:0];
      end
      slot1 <= read_word[36:0];
    end
  end

  assign entry_valid = (buffered != 2'd0);
  assign entry = slot0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= (count == 8'd0) && !write_valid && (held == 3'd0) && dispatch_idle;
    end
  end

endmodule
