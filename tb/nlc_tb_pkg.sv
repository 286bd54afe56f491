`timescale 1ns/1ps

package nlc_tb_pkg;

  // register map
  localparam logic [13:0] ADDR_ID             = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL        = 14'h0004;
  localparam logic [13:0] ADDR_PROFILE_NEXT   = 14'h0008;
  localparam logic [13:0] ADDR_PROFILE_STATUS = 14'h000C;
  localparam logic [13:0] ADDR_CAPTURE        = 14'h0010;
  localparam logic [13:0] ADDR_ESTIMATOR      = 14'h0014;
  localparam logic [13:0] ADDR_EST_STATUS     = 14'h0018;
  localparam logic [13:0] ADDR_EVENTS         = 14'h001C;
  localparam logic [13:0] ADDR_BANK           = 14'h0800;
  localparam logic [13:0] ADDR_CAPTURE_BANK   = 14'h2000;

  // transfer types
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam logic [2:0] WORD = 3'b010;

  // event bits
  localparam int EVENT_STROBE_BUSY       = 0;
  localparam int EVENT_SWAP_IN_CAPTURE   = 1;
  localparam int EVENT_BYPASS_IN_CAPTURE = 2;
  localparam int EVENT_UNCLEAN_CAPTURE   = 3;
  localparam int EVENT_RELOAD_CANCELLED  = 4;

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int term_count(int depth);
    return 3 * depth - 1;
  endfunction

  function automatic int square(int x);
    return int'(rnd(longint'(x) * x, 8));
  endfunction

  function automatic int cube(int x);
    return int'(rnd(longint'(square(x)) * x, 11));
  endfunction

  // term k of a sample x0 with predecessors x1 and x2
  function automatic int term(int depth, int k, int x0, int x1, int x2);
    int m;
    int xm;
    if (k < 2 * depth) begin
      m = k / 2;
      xm = (m == 0) ? x0 : ((m == 1) ? x1 : x2);
      return (k % 2 == 0) ? square(xm) : cube(xm);
    end
    m = k - 2 * depth + 1;
    xm = (m == 1) ? x1 : x2;
    return int'(rnd(longint'(x0) * xm, 8));
  endfunction

  function automatic int weighted(int term_value, int coefficient);
    return int'(rnd(longint'(term_value) * coefficient, 13));
  endfunction

  // coefficients c0 to c7, unused ones ignored
  function automatic int lane_result(int depth, bit bypass, int x0, int x1, int x2,
                                     int c0, int c1, int c2, int c3,
                                     int c4, int c5, int c6, int c7);
    longint sum;
    int coefficient [8];
    coefficient[0] = c0;
    coefficient[1] = c1;
    coefficient[2] = c2;
    coefficient[3] = c3;
    coefficient[4] = c4;
    coefficient[5] = c5;
    coefficient[6] = c6;
    coefficient[7] = c7;
    sum = 4 * longint'(x0);
    if (!bypass) begin
      for (int k = 0; k < term_count(depth); k++)
        sum += longint'(weighted(term(depth, k, x0, x1, x2), coefficient[k]));
    end
    return int'(sat(sum, 14));
  endfunction

  // bank layout
  function automatic int profile_rows(int depth);
    return (depth == 3) ? 8 : 4;
  endfunction

  function automatic int coefficient_row(int depth, int profile, int lane, int k);
    if (depth == 3)
      return 8 * profile + 2 * lane + k / 6;
    return 4 * profile + lane;
  endfunction

  function automatic int coefficient_bit(int depth, int k);
    if (depth == 3)
      return 10 * (k % 6);
    return 10 * k;
  endfunction

  function automatic int field10(logic [63:0] row, int position);
    logic [9:0] field;
    field = row[position +: 10];
    return int'(signed'(field));
  endfunction

  function automatic logic [63:0] put_field10(logic [63:0] row, int position, int value);
    logic [63:0] updated;
    logic [9:0] field;
    updated = row;
    field = value[9:0];
    updated[position +: 10] = field;
    return updated;
  endfunction

  // bits of a row that hold no coefficient
  function automatic logic [63:0] unused_mask(int depth, int row_in_profile);
    if (depth == 1)
      return 64'hFFFF_FFFF_FFF0_0000;
    if (depth == 2)
      return 64'hFFFC_0000_0000_0000;
    if (row_in_profile % 2 == 0)
      return 64'hF000_0000_0000_0000;
    return 64'hFFFF_FFFF_FFF0_0000;
  endfunction

  function automatic logic [31:0] id_value(int depth);
    logic [7:0] depth_field;
    depth_field = depth[7:0];
    return {16'h4E4C, depth_field, 8'h01};
  endfunction

  // registers in address order
  localparam int REGISTERS = 8;

  function automatic logic [13:0] register_addr(int index);
    return 14'(4 * index);
  endfunction

  function automatic string register_name(int index);
    case (index)
      0: return "ID";
      1: return "CONTROL";
      2: return "PROFILE_NEXT";
      3: return "PROFILE_STATUS";
      4: return "CAPTURE";
      5: return "ESTIMATOR";
      6: return "EST_STATUS";
      default: return "EVENTS";
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int index, int depth);
    if (index == 0)
      return id_value(depth);
    return 32'h0;
  endfunction

endpackage
