// Micro-tile depth bounds of both buffers, even columns in one register file and odd ones in the other

module hsr_summary (
  input  wire        core_clk,

  // bounds from the sample store
  input  wire        write_valid,
  input  wire        write_buffer,
  input  wire [5:0]  write_mt,
  input  wire [23:0] write_zmin,
  input  wire [23:0] write_zmax,

  // one row's bounds for the classifiers, word {buffer, my, mx[2:1]}
  input  wire        read_enable,
  input  wire [5:0]  read_addr,
  output wire [47:0] even_bounds,
  output wire [47:0] odd_bounds
);

  wire [5:0]  write_addr = {write_buffer, write_mt[5:3], write_mt[2:1]};
  wire [63:0] write_word = {16'd0, write_zmax, write_zmin};
  // verilator lint_off UNUSEDSIGNAL
  // The upper 16 bits of a summary word are written as zero and never used.
  wire [63:0] even_word;
  wire [63:0] odd_word;
  // verilator lint_on UNUSEDSIGNAL

  hsr_rf_64x64 u_summary_ram0 (
    .clk          (core_clk),
    .write_enable (write_valid && !write_mt[0]),
    .write_addr   (write_addr),
    .write_data   (write_word),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (even_word)
  );

  hsr_rf_64x64 u_summary_ram1 (
    .clk          (core_clk),
    .write_enable (write_valid && write_mt[0]),
    .write_addr   (write_addr),
    .write_data   (write_word),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (odd_word)
  );

  assign even_bounds = even_word[47:0];
  assign odd_bounds = odd_word[47:0];

endmodule
