module nlc_booth_product #(
  parameter A_WIDTH = 16,
  parameter DIGITS  = 5,
  parameter WIDTH   = 25,
  parameter SHIFT   = 13,
  parameter SPLIT   = 8
) (
  input  wire [A_WIDTH-1:0]  multiplicand,
  input  wire [2*DIGITS-1:0] one,
  input  wire [2*DIGITS-1:0] two,
  input  wire [2*DIGITS-1:0] neg,
  output wire [WIDTH-1:0]    sum,
  output wire [WIDTH-1:0]    carry
);

  localparam ROWS = DIGITS + 2;
  localparam SPAN = A_WIDTH + 1;

  // half of the rounding step, less the sign weight that every row drops
  function [WIDTH-1:0] offset;
    input integer unused;
    integer j;
    reg [WIDTH+2*DIGITS+A_WIDTH:0] value;
    begin
      value = 0;
      if (SHIFT > 0)
        value = value + ({{(WIDTH+2*DIGITS+A_WIDTH){1'b0}}, 1'b1} << (SHIFT - 1));
      for (j = 0; j < DIGITS; j = j + 1)
        value = value - ({{(WIDTH+2*DIGITS+A_WIDTH){1'b0}}, 1'b1} << (A_WIDTH + 2 * j));
      offset = value[WIDTH-1:0];
    end
  endfunction

  localparam [WIDTH-1:0] OFFSET = offset(0);

  // the sign bit is read once for its own column and once for the row's top
  wire [A_WIDTH-1:0] single  = multiplicand;
  wire [A_WIDTH-1:0] doubled = {multiplicand[A_WIDTH-2:0], 1'b0};
  wire               sign    = multiplicand[A_WIDTH-1];

  wire [ROWS*WIDTH-1:0] rows;
  wire [WIDTH-1:0]      negate;

  // partial products, the low and high bits from separate select copies
  genvar j;
  generate
    for (j = 0; j < DIGITS; j = j + 1) begin : digit
      wire [SPAN-1:0] take_one = {{(SPAN-SPLIT){one[DIGITS+j]}}, {SPLIT{one[j]}}};
      wire [SPAN-1:0] take_two = {{(SPAN-SPLIT){two[DIGITS+j]}}, {SPLIT{two[j]}}};
      wire [SPAN-1:0] flip     = {{(SPAN-SPLIT){neg[DIGITS+j]}}, {SPLIT{neg[j]}}};

      wire [A_WIDTH-1:0] chosen_low = (take_one[A_WIDTH-1:0] & single) | (take_two[A_WIDTH-1:0] & doubled);
      wire               chosen_top = (take_one[SPAN-1] | take_two[SPAN-1]) & sign;
      wire [SPAN-1:0]    signed_row = {chosen_top, chosen_low} ^ flip;

      wire [WIDTH+SPAN-1:0] placed = {{WIDTH{1'b0}}, ~signed_row[SPAN-1], signed_row[SPAN-2:0]} << (2 * j);

      assign rows[j*WIDTH +: WIDTH] = placed[WIDTH-1:0];

      if (2 * j < WIDTH) begin : low
        assign negate[2*j] = neg[j];
      end
      if (2 * j + 1 < WIDTH) begin : gap
        assign negate[2*j+1] = 1'b0;
      end
    end

    if (2 * DIGITS < WIDTH) begin : top
      assign negate[WIDTH-1:2*DIGITS] = {(WIDTH-2*DIGITS){1'b0}};
    end
  endgenerate

  assign rows[DIGITS*WIDTH +: WIDTH]     = negate;
  assign rows[(DIGITS+1)*WIDTH +: WIDTH] = OFFSET;

  nlc_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
