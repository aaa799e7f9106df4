// Three-to-two carry-save adder, so that a sum of several terms costs a single carry chain

module hsr_carry_save #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  // The top carry falls out of the word, as in any sum taken modulo 2^WIDTH.
  // verilator lint_off UNUSEDSIGNAL
  wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
  // verilator lint_on UNUSEDSIGNAL

  assign sum = a ^ b ^ c;
  assign carry = {majority[WIDTH-2:0], carry_in};

endmodule
