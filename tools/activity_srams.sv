// SRAMs of the activity run
// the kit's models merge a write into the old word and drive the read data
// unknown while the macro is not enabled. These store the word, give the old
// word on a read and hold the read data between reads, as the arrays do
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [63:0] memory [256];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [45:0] memory [32];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
