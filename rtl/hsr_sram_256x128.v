// Single-port 256x128 sample and record SRAM, read data registered beside the macro

module hsr_sram_256x128 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output reg  [127:0] rdata
);

  wire [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Read data register
  // It loads every cycle. Users sample rdata only at the second edge after the read.
  always @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
