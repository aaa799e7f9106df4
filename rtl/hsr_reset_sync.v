// Reset synchroniser, two flops for assertion and release alike

module hsr_reset_sync (
  input  wire clk,
  input  wire reset_pin_n,
  input  wire scan_mode,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // Test mode takes the pin straight through so that scan controls reset.
  assign rst_n = scan_mode ? reset_pin_n : stage2;

endmodule
