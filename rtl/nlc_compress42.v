module nlc_compress42 #(
  parameter WIDTH = 16
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-1:0] pair_low  = a ^ b;
  wire [WIDTH-1:0] pair_high = c ^ d;
  wire [WIDTH-1:0] parity    = pair_low ^ pair_high;

  // the carry to the next column depends on a, b and c only, so no chain forms
  wire [WIDTH-1:0] carry_out = (pair_low & c) | (~pair_low & a);
  wire [WIDTH-1:0] carry_in  = {carry_out[WIDTH-2:0], 1'b0};

  wire [WIDTH-1:0] column_carry = (parity & carry_in) | (~parity & d);

  assign sum   = parity ^ carry_in;
  assign carry = {column_carry[WIDTH-2:0], 1'b0};

endmodule
