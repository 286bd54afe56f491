module nlc_sum #(
  parameter DEPTH = 2
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire [11:0]               sample_s2,
  input  wire [12*(3*DEPTH-1)-1:0] weights,
  output wire [13:0]               result_out
);

  localparam TERMS = 3 * DEPTH - 1;
  localparam ROWS  = TERMS + 2;

  // each signed row enters with its sign bit inverted; the constant takes
  // the sign weights back out
  localparam [31:0] OFFSET = 32'h10000 - TERMS * 2048 - 8192;

  reg [11:0] sample_s3;

  always @(posedge clk) begin
    if (reset)
      sample_s3 <= 12'd0;
    else
      sample_s3 <= sample_s2;
  end

  wire [ROWS*16-1:0] rows;

  genvar k;
  generate
    for (k = 0; k < TERMS; k = k + 1) begin : weight_row
      assign rows[16*k +: 16] = {4'd0, ~weights[12*k+11], weights[12*k +: 11]};
    end
  endgenerate

  assign rows[16*TERMS +: 16]     = {2'd0, ~sample_s3[11], sample_s3[10:0], 2'd0};
  assign rows[16*(TERMS+1) +: 16] = OFFSET[15:0];

  wire [15:0] total_sum;
  wire [15:0] total_carry;

  nlc_compress #(
    .ROWS  (ROWS),
    .WIDTH (16)
  ) u_tree (
    .rows  (rows),
    .sum   (total_sum),
    .carry (total_carry)
  );

  wire [15:0] total = total_sum + total_carry;

  // the total lies within 16 bits, so its top three bits show an overflow of 14
  wire overflow = (total[15:13] != 3'b000) & (total[15:13] != 3'b111);

  wire [13:0] limited = overflow ? {total[15], {13{~total[15]}}} : total[13:0];

  reg [13:0] result;

  always @(posedge clk) begin
    if (reset)
      result <= 14'd0;
    else
      result <= limited;
  end

  assign result_out = result;

endmodule
