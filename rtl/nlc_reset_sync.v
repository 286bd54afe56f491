module nlc_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset
);

  // both edges of the reset are taken on clk, so every register that
  // resets synchronously leaves reset on the same edge
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
