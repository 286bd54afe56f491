module nlc_booth_encode #(
  parameter WIDTH = 12
) (
  input  wire [WIDTH-1:0]   multiplier,
  output wire [WIDTH/2-1:0] one,
  output wire [WIDTH/2-1:0] two,
  output wire [WIDTH/2-1:0] neg
);

  wire [WIDTH:0] bits = {multiplier, 1'b0};

  // a digit of minus zero gets neg low, so the row needs no correction
  genvar j;
  generate
    for (j = 0; j < WIDTH / 2; j = j + 1) begin : digit
      wire low  = bits[2*j];
      wire mid  = bits[2*j+1];
      wire high = bits[2*j+2];

      assign one[j] = mid ^ low;
      assign two[j] = (high & ~mid & ~low) | (~high & mid & low);
      assign neg[j] = high & ~(mid & low);
    end
  endgenerate

endmodule
