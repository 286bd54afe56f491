module nlc_weight #(
  parameter DEPTH = 2,
  parameter LANE  = 0
) (
  input  wire                      clk,
  input  wire                      reset,

  input  wire [16*(3*DEPTH-1)-1:0] terms,

  input  wire                      shadow_write,
  input  wire [1:0]                shadow_lane,
  input  wire                      shadow_row,
  input  wire [63:0]               shadow_data,
  input  wire                      swap,
  input  wire                      bypass,

  output wire [12*(3*DEPTH-1)-1:0] weights
);

  localparam       TERMS   = 3 * DEPTH - 1;
  localparam [1:0] LANE_ID = LANE[1:0];

  wire lane_write = shadow_write & (shadow_lane == LANE_ID);

  genvar k;
  generate
    for (k = 0; k < TERMS; k = k + 1) begin : coefficient
      // at depth 3 coefficients 6 and 7 come in the second row of the lane
      localparam       FIELD = (k >= 6) ? k - 6 : k;
      localparam [0:0] ROW   = (k >= 6);

      wire load = lane_write & (shadow_row == ROW);

      wire [4:0] one;
      wire [4:0] two;
      wire [4:0] neg;

      nlc_booth_encode #(
        .WIDTH (10)
      ) u_digits (
        .multiplier (shadow_data[10*FIELD +: 10]),
        .one        (one),
        .two        (two),
        .neg        (neg)
      );

      reg [14:0] shadow;

      always @(posedge clk) begin
        if (reset)
          shadow <= 15'd0;
        else if (load)
          shadow <= {neg, two, one};
      end

      // two active copies, for the low and the high half of each row
      (* keep *) reg [14:0] active_low;
      (* keep *) reg [14:0] active_high;

      always @(posedge clk) begin
        if (reset)
          active_low <= 15'd0;
        else if (swap)
          active_low <= shadow;
      end

      always @(posedge clk) begin
        if (reset)
          active_high <= 15'd0;
        else if (swap)
          active_high <= shadow;
      end

      wire [24:0] product_sum;
      wire [24:0] product_carry;

      nlc_booth_product #(
        .A_WIDTH (16),
        .DIGITS  (5),
        .WIDTH   (25),
        .SHIFT   (13),
        .SPLIT   (8)
      ) u_product (
        .multiplicand (terms[16*k +: 16]),
        .one          ({active_high[4:0], active_low[4:0]}),
        .two          ({active_high[9:5], active_low[9:5]}),
        .neg          ({active_high[14:10], active_low[14:10]}),
        .sum          (product_sum),
        .carry        (product_carry)
      );

      wire [24:0] product = product_sum + product_carry;

      reg [11:0] weight;

      always @(posedge clk) begin
        if (reset | bypass)
          weight <= 12'd0;
        else
          weight <= product[24:13];
      end

      assign weights[12*k +: 12] = weight;
    end
  endgenerate

endmodule
