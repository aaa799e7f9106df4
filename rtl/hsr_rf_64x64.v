// 1R1W register file of 64 words of 64 bits, read data registered beside the macro

module hsr_rf_64x64 (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [5:0]  write_addr,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_addr,
  output reg  [63:0] read_data
);

  wire [63:0] macro_rdata;

  // A read of a word written at the same edge returns the old word. No user
  // relies on it.
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (macro_rdata)
  );

  // Read data register
  always @(posedge clk) begin
    read_data <= macro_rdata;
  end

endmodule
