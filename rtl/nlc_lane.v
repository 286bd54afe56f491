module nlc_lane #(
  parameter DEPTH = 2,
  parameter LANE  = 0
) (
  input  wire        clk,
  input  wire        reset,

  input  wire [11:0] sample_in,
  input  wire        dither_in,
  output wire [13:0] result_out,
  output wire [11:0] sample_s0,
  output wire        dither_s0,

  input  wire        shadow_write,
  input  wire [1:0]  shadow_lane,
  input  wire        shadow_row,
  input  wire [63:0] shadow_data,
  input  wire        swap,
  input  wire        bypass,

  input  wire [35:0] prev_sample,
  input  wire [44:0] prev_square,
  input  wire [47:0] prev_cube,
  output wire [35:0] next_sample,
  output wire [44:0] next_square,
  output wire [47:0] next_cube
);

  localparam TERMS = 3 * DEPTH - 1;

  wire [16*TERMS-1:0] terms;
  wire [12*TERMS-1:0] weights;
  wire [11:0]         sample_s2;

  nlc_basis #(
    .DEPTH (DEPTH),
    .LANE  (LANE)
  ) u_basis (
    .clk         (clk),
    .reset       (reset),
    .sample_in   (sample_in),
    .dither_in   (dither_in),
    .sample_s0   (sample_s0),
    .dither_s0   (dither_s0),
    .prev_sample (prev_sample),
    .prev_square (prev_square),
    .prev_cube   (prev_cube),
    .next_sample (next_sample),
    .next_square (next_square),
    .next_cube   (next_cube),
    .terms       (terms),
    .sample_s2   (sample_s2)
  );

  nlc_weight #(
    .DEPTH (DEPTH),
    .LANE  (LANE)
  ) u_weight (
    .clk          (clk),
    .reset        (reset),
    .terms        (terms),
    .shadow_write (shadow_write),
    .shadow_lane  (shadow_lane),
    .shadow_row   (shadow_row),
    .shadow_data  (shadow_data),
    .swap         (swap),
    .bypass       (bypass),
    .weights      (weights)
  );

  nlc_sum #(
    .DEPTH (DEPTH)
  ) u_sum (
    .clk        (clk),
    .reset      (reset),
    .sample_s2  (sample_s2),
    .weights    (weights),
    .result_out (result_out)
  );

endmodule
