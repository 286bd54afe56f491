module nlc_basis #(
  parameter DEPTH = 2,
  parameter LANE  = 0
) (
  input  wire                      clk,
  input  wire                      reset,

  input  wire [11:0]               sample_in,
  input  wire                      dither_in,
  output wire [11:0]               sample_s0,
  output wire                      dither_s0,

  input  wire [35:0]               prev_sample,
  input  wire [44:0]               prev_square,
  input  wire [47:0]               prev_cube,
  output wire [35:0]               next_sample,
  output wire [44:0]               next_square,
  output wire [47:0]               next_cube,

  output wire [16*(3*DEPTH-1)-1:0] terms,
  output wire [11:0]               sample_s2
);

  // S0, with one copy of the sample for each multiplier that reads it

  (* keep *) reg [11:0] sample_main;
  (* keep *) reg [11:0] square_rows;
  (* keep *) reg [11:0] square_columns;
  reg                   dither;

  always @(posedge clk) begin
    if (reset)
      sample_main <= 12'd0;
    else
      sample_main <= sample_in;
  end

  always @(posedge clk) begin
    if (reset)
      square_rows <= 12'd0;
    else
      square_rows <= sample_in;
  end

  always @(posedge clk) begin
    if (reset)
      square_columns <= 12'd0;
    else
      square_columns <= sample_in;
  end

  always @(posedge clk) begin
    if (reset)
      dither <= 1'b0;
    else
      dither <= dither_in;
  end

  assign sample_s0 = sample_main;
  assign dither_s0 = dither;

  // predecessor samples for the cross products
  wire [11:0] sample_back [1:2];

  generate
    if (DEPTH >= 2) begin : chain_s0
      (* keep *) reg [11:0] sample_next;

      always @(posedge clk) begin
        if (reset)
          sample_next <= 12'd0;
        else
          sample_next <= sample_in;
      end

      assign next_sample[11:0] = sample_next;

      // lane 0 holds the previous cycle of lane 3 in registers of its own
      if (LANE == 0) begin : delay
        (* keep *) reg [11:0] sample_back_one;

        always @(posedge clk) begin
          if (reset)
            sample_back_one <= 12'd0;
          else
            sample_back_one <= prev_sample[11:0];
        end

        assign sample_back[1] = sample_back_one;
      end else begin : direct
        assign sample_back[1] = prev_sample[11:0];
      end
    end else begin : no_chain_s0
      assign next_sample[11:0] = 12'd0;
      assign sample_back[1]    = 12'd0;
    end

    if (DEPTH == 3) begin : chain_two_s0
      (* keep *) reg [11:0] sample_forward;

      always @(posedge clk) begin
        if (reset)
          sample_forward <= 12'd0;
        else
          sample_forward <= sample_in;
      end

      assign next_sample[23:12] = sample_forward;

      if (LANE == 0) begin : delay
        (* keep *) reg [11:0] sample_back_two;
        (* keep *) reg [11:0] sample_back_forward;

        always @(posedge clk) begin
          if (reset)
            sample_back_two <= 12'd0;
          else
            sample_back_two <= prev_sample[35:24];
        end

        always @(posedge clk) begin
          if (reset)
            sample_back_forward <= 12'd0;
          else
            sample_back_forward <= prev_sample[23:12];
        end

        assign sample_back[2]     = sample_back_two;
        assign next_sample[35:24] = sample_back_forward;
      end else begin : direct
        assign sample_back[2]     = prev_sample[35:24];
        assign next_sample[35:24] = prev_sample[23:12];
      end
    end else begin : no_chain_two_s0
      assign next_sample[35:12] = 24'd0;
      assign sample_back[2]     = 12'd0;
    end
  endgenerate

  // S1: square, cross products, delayed sample and its Booth digits

  wire [22:0] square_sum;
  wire [22:0] square_carry;

  nlc_square #(
    .N     (12),
    .SHIFT (8)
  ) u_square (
    .value_rows    (square_rows),
    .value_columns (square_columns),
    .sum           (square_sum),
    .carry         (square_carry)
  );

  wire [22:0] square_total = square_sum + square_carry;

  reg [14:0] square_s1;
  reg [11:0] sample_s1;

  always @(posedge clk) begin
    if (reset)
      square_s1 <= 15'd0;
    else
      square_s1 <= square_total[22:8];
  end

  always @(posedge clk) begin
    if (reset)
      sample_s1 <= 12'd0;
    else
      sample_s1 <= sample_main;
  end

  wire [5:0] digit_one;
  wire [5:0] digit_two;
  wire [5:0] digit_neg;

  nlc_booth_encode #(
    .WIDTH (12)
  ) u_sample_digits (
    .multiplier (sample_main),
    .one        (digit_one),
    .two        (digit_two),
    .neg        (digit_neg)
  );

  // two copies of the digits, for the low and the high half of each row
  (* keep *) reg [17:0] digits_low;
  (* keep *) reg [17:0] digits_high;

  always @(posedge clk) begin
    if (reset)
      digits_low <= 18'd0;
    else
      digits_low <= {digit_neg, digit_two, digit_one};
  end

  always @(posedge clk) begin
    if (reset)
      digits_high <= 18'd0;
    else
      digits_high <= {digit_neg, digit_two, digit_one};
  end

  wire [15:0] cross_s2 [1:2];

  genvar m;
  generate
    for (m = 1; m < DEPTH; m = m + 1) begin : cross_product
      // the lane's own sample is the Booth multiplier, in one copy for each
      // half of the rows, so the predecessor's long wire enters the rows directly
      (* keep *) reg [11:0] sample_low;
      (* keep *) reg [11:0] sample_high;

      always @(posedge clk) begin
        if (reset)
          sample_low <= 12'd0;
        else
          sample_low <= sample_in;
      end

      always @(posedge clk) begin
        if (reset)
          sample_high <= 12'd0;
        else
          sample_high <= sample_in;
      end

      wire [5:0] low_one;
      wire [5:0] low_two;
      wire [5:0] low_neg;
      wire [5:0] high_one;
      wire [5:0] high_two;
      wire [5:0] high_neg;

      nlc_booth_encode #(
        .WIDTH (12)
      ) u_digits_low (
        .multiplier (sample_low),
        .one        (low_one),
        .two        (low_two),
        .neg        (low_neg)
      );

      nlc_booth_encode #(
        .WIDTH (12)
      ) u_digits_high (
        .multiplier (sample_high),
        .one        (high_one),
        .two        (high_two),
        .neg        (high_neg)
      );

      wire [23:0] product_sum;
      wire [23:0] product_carry;

      nlc_booth_product #(
        .A_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (24),
        .SHIFT   (8),
        .SPLIT   (6)
      ) u_product (
        .multiplicand (sample_back[m]),
        .one          ({high_one, low_one}),
        .two          ({high_two, low_two}),
        .neg          ({high_neg, low_neg}),
        .sum          (product_sum),
        .carry        (product_carry)
      );

      wire [23:0] product = product_sum + product_carry;

      reg [15:0] cross_s1;
      reg [15:0] cross_delay;

      always @(posedge clk) begin
        if (reset)
          cross_s1 <= 16'd0;
        else
          cross_s1 <= product[23:8];
      end

      always @(posedge clk) begin
        if (reset)
          cross_delay <= 16'd0;
        else
          cross_delay <= cross_s1;
      end

      assign cross_s2[m] = cross_delay;
    end

    for (m = DEPTH; m <= 2; m = m + 1) begin : no_cross
      assign cross_s2[m] = 16'd0;
    end
  endgenerate

  // S2: cube, delayed square, cross products and sample

  wire [26:0] cube_sum;
  wire [26:0] cube_carry;

  nlc_booth_product #(
    .A_WIDTH (16),
    .DIGITS  (6),
    .WIDTH   (27),
    .SHIFT   (11),
    .SPLIT   (8)
  ) u_cube (
    .multiplicand ({1'b0, square_s1}),
    .one          ({digits_high[5:0], digits_low[5:0]}),
    .two          ({digits_high[11:6], digits_low[11:6]}),
    .neg          ({digits_high[17:12], digits_low[17:12]}),
    .sum          (cube_sum),
    .carry        (cube_carry)
  );

  wire [26:0] cube_total = cube_sum + cube_carry;

  (* keep *) reg [15:0] cube_own;
  (* keep *) reg [14:0] square_own;
  reg [11:0]            sample_delay;

  always @(posedge clk) begin
    if (reset)
      cube_own <= 16'd0;
    else
      cube_own <= cube_total[26:11];
  end

  always @(posedge clk) begin
    if (reset)
      square_own <= 15'd0;
    else
      square_own <= square_s1;
  end

  always @(posedge clk) begin
    if (reset)
      sample_delay <= 12'd0;
    else
      sample_delay <= sample_s1;
  end

  assign sample_s2 = sample_delay;

  wire [14:0] square_back [1:2];
  wire [15:0] cube_back [1:2];

  generate
    if (DEPTH >= 2) begin : chain_s2
      (* keep *) reg [15:0] cube_next;
      (* keep *) reg [14:0] square_next;

      always @(posedge clk) begin
        if (reset)
          cube_next <= 16'd0;
        else
          cube_next <= cube_total[26:11];
      end

      always @(posedge clk) begin
        if (reset)
          square_next <= 15'd0;
        else
          square_next <= square_s1;
      end

      assign next_cube[15:0]   = cube_next;
      assign next_square[14:0] = square_next;

      if (LANE == 0) begin : delay
        (* keep *) reg [15:0] cube_back_one;
        (* keep *) reg [14:0] square_back_one;

        always @(posedge clk) begin
          if (reset)
            cube_back_one <= 16'd0;
          else
            cube_back_one <= prev_cube[15:0];
        end

        always @(posedge clk) begin
          if (reset)
            square_back_one <= 15'd0;
          else
            square_back_one <= prev_square[14:0];
        end

        assign cube_back[1]   = cube_back_one;
        assign square_back[1] = square_back_one;
      end else begin : direct
        assign cube_back[1]   = prev_cube[15:0];
        assign square_back[1] = prev_square[14:0];
      end
    end else begin : no_chain_s2
      assign next_cube[15:0]   = 16'd0;
      assign next_square[14:0] = 15'd0;
      assign cube_back[1]      = 16'd0;
      assign square_back[1]    = 15'd0;
    end

    if (DEPTH == 3) begin : chain_two_s2
      (* keep *) reg [15:0] cube_forward;
      (* keep *) reg [14:0] square_forward;

      always @(posedge clk) begin
        if (reset)
          cube_forward <= 16'd0;
        else
          cube_forward <= cube_total[26:11];
      end

      always @(posedge clk) begin
        if (reset)
          square_forward <= 15'd0;
        else
          square_forward <= square_s1;
      end

      assign next_cube[31:16]   = cube_forward;
      assign next_square[29:15] = square_forward;

      if (LANE == 0) begin : delay
        (* keep *) reg [15:0] cube_back_two;
        (* keep *) reg [14:0] square_back_two;
        (* keep *) reg [15:0] cube_back_forward;
        (* keep *) reg [14:0] square_back_forward;

        always @(posedge clk) begin
          if (reset)
            cube_back_two <= 16'd0;
          else
            cube_back_two <= prev_cube[47:32];
        end

        always @(posedge clk) begin
          if (reset)
            square_back_two <= 15'd0;
          else
            square_back_two <= prev_square[44:30];
        end

        always @(posedge clk) begin
          if (reset)
            cube_back_forward <= 16'd0;
          else
            cube_back_forward <= prev_cube[31:16];
        end

        always @(posedge clk) begin
          if (reset)
            square_back_forward <= 15'd0;
          else
            square_back_forward <= prev_square[29:15];
        end

        assign cube_back[2]       = cube_back_two;
        assign square_back[2]     = square_back_two;
        assign next_cube[47:32]   = cube_back_forward;
        assign next_square[44:30] = square_back_forward;
      end else begin : direct
        assign cube_back[2]       = prev_cube[47:32];
        assign square_back[2]     = prev_square[44:30];
        assign next_cube[47:32]   = prev_cube[31:16];
        assign next_square[44:30] = prev_square[29:15];
      end
    end else begin : no_chain_two_s2
      assign next_cube[47:16]   = 32'd0;
      assign next_square[44:15] = 30'd0;
      assign cube_back[2]       = 16'd0;
      assign square_back[2]     = 15'd0;
    end
  endgenerate

  // terms in the order of the coefficients: squares and cubes by delay, then cross products
  generate
    for (m = 0; m < DEPTH; m = m + 1) begin : term
      if (m == 0) begin : own
        assign terms[32*m +: 16]      = {1'b0, square_own};
        assign terms[32*m + 16 +: 16] = cube_own;
      end else begin : back
        assign terms[32*m +: 16]      = {1'b0, square_back[m]};
        assign terms[32*m + 16 +: 16] = cube_back[m];
      end

      if (m > 0) begin : cross_term
        assign terms[16*(2*DEPTH+m-1) +: 16] = cross_s2[m];
      end
    end
  endgenerate

endmodule
