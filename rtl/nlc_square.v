module nlc_square #(
  parameter N     = 12,
  parameter SHIFT = 8
) (
  input  wire [N-1:0]   value_rows,
  input  wire [N-1:0]   value_columns,
  output wire [2*N-2:0] sum,
  output wire [2*N-2:0] carry
);

  localparam WIDTH = 2 * N - 1;
  localparam HALF  = N / 2;
  localparam ROWS  = HALF + 2;

  // value^2 = sum of x_i 4^i + sum over i < j of x_i x_j 2^(i+j+1) for the
  // magnitude bits, minus the sign bit times the magnitude at 2^N, which is
  // written as inverted products plus a constant; modulo 2^WIDTH
  localparam [WIDTH-1:0] OFFSET = ({{(WIDTH-1){1'b0}}, 1'b1} << N) | ({{(WIDTH-1){1'b0}}, 1'b1} << (SHIFT - 1));

  wire [WIDTH-1:0] line [0:N-2];

  // the two value ports carry equal copies, one read as the row operand of
  // each product and one as the column operand, to halve their loads

  genvar i;
  genvar b;
  generate
    for (i = 0; i <= N - 2; i = i + 1) begin : row
      for (b = 0; b < WIDTH; b = b + 1) begin : column
        if (b == 2 * i) begin : diagonal
          assign line[i][b] = value_rows[i];
        end else if (b >= 2 * i + 2 && b <= i + N - 1) begin : product
          assign line[i][b] = value_rows[i] & value_columns[b-i-1];
        end else begin : empty
          assign line[i][b] = 1'b0;
        end
      end
    end
  endgenerate

  wire [ROWS*WIDTH-1:0] rows;
  wire [WIDTH-1:0]      sign_row;

  // row i ends below the start of row i + N/2, so the two share one row
  generate
    for (i = 0; i < HALF; i = i + 1) begin : merge
      if (i + HALF <= N - 2) begin : pair
        assign rows[i*WIDTH +: WIDTH] = line[i] | line[i+HALF];
      end else begin : alone
        assign rows[i*WIDTH +: WIDTH] = line[i];
      end
    end

    for (b = 0; b < WIDTH; b = b + 1) begin : sign_column
      if (b >= N && b <= 2 * N - 2) begin : product
        assign sign_row[b] = ~(value_rows[N-1] & value_columns[b-N]);
      end else begin : empty
        assign sign_row[b] = 1'b0;
      end
    end
  endgenerate

  assign rows[HALF*WIDTH +: WIDTH]     = sign_row;
  assign rows[(HALF+1)*WIDTH +: WIDTH] = OFFSET | ({{(WIDTH-1){1'b0}}, value_rows[N-1]} << (2 * N - 2));

  nlc_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
