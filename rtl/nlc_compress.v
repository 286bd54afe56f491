module nlc_compress #(
  parameter ROWS  = 8,
  parameter WIDTH = 24
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  function integer reduced;
    input integer count;
    begin
      reduced = 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
    end
  endfunction

  function integer rows_at;
    input integer level;
    integer step;
    begin
      rows_at = ROWS;
      for (step = 0; step < level; step = step + 1)
        rows_at = reduced(rows_at);
    end
  endfunction

  function integer level_count;
    input integer count;
    begin
      level_count = 0;
      while (count > 2) begin
        count = reduced(count);
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);

  wire [ROWS*WIDTH-1:0] stage [0:LEVELS];

  assign stage[0] = rows;

  // each level takes groups of four rows through 4:2 compressors and a group
  // of three through a 3:2 compressor; one or two rows left over pass on
  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : tree
      localparam IN  = rows_at(level);
      localparam OUT = rows_at(level + 1);
      localparam QUADS = IN / 4;
      localparam LEFT  = IN % 4;

      for (group = 0; group < QUADS; group = group + 1) begin : quad
        nlc_compress42 #(
          .WIDTH (WIDTH)
        ) u_compress (
          .a     (stage[level][(4*group+0)*WIDTH +: WIDTH]),
          .b     (stage[level][(4*group+1)*WIDTH +: WIDTH]),
          .c     (stage[level][(4*group+2)*WIDTH +: WIDTH]),
          .d     (stage[level][(4*group+3)*WIDTH +: WIDTH]),
          .sum   (stage[level+1][(2*group+0)*WIDTH +: WIDTH]),
          .carry (stage[level+1][(2*group+1)*WIDTH +: WIDTH])
        );
      end

      if (LEFT == 3) begin : triple
        nlc_compress32 #(
          .WIDTH (WIDTH)
        ) u_compress (
          .a     (stage[level][(4*QUADS+0)*WIDTH +: WIDTH]),
          .b     (stage[level][(4*QUADS+1)*WIDTH +: WIDTH]),
          .c     (stage[level][(4*QUADS+2)*WIDTH +: WIDTH]),
          .sum   (stage[level+1][(2*QUADS+0)*WIDTH +: WIDTH]),
          .carry (stage[level+1][(2*QUADS+1)*WIDTH +: WIDTH])
        );
      end else if (LEFT > 0) begin : pass
        assign stage[level+1][2*QUADS*WIDTH +: LEFT*WIDTH] = stage[level][4*QUADS*WIDTH +: LEFT*WIDTH];
      end

      if (OUT < ROWS) begin : unused
        assign stage[level+1][ROWS*WIDTH-1:OUT*WIDTH] = {(ROWS-OUT)*WIDTH{1'b0}};
      end
    end
  endgenerate

  assign sum   = stage[LEVELS][WIDTH-1:0];
  generate
    if (ROWS > 1) begin : pair
      assign carry = stage[LEVELS][2*WIDTH-1:WIDTH];
    end else begin : single
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
