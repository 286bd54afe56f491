`timescale 1ns/1ps

// Wait states of AHB-Lite transfers against the periods of clk and hclk.
//
// A measurement, not a test of the specification: it drives nlc from its
// ports alone, with nothing loading, capturing or replaying and no reset
// after the start, and counts the hclk cycles with ahb_hreadyout low in the
// data phase of every transfer. Transfers come in a fixed cycle of six kinds:
// a read of ID, a write of ESTIMATOR, a low-word bank write, a high-word bank
// write, and reads of the low and high word of the row just written.
//
// +cperiod=  clk period in ps (default 1000)
// +hperiod=  hclk period in ps (default 2500)
// +hoffset=  time of the first rising edge of hclk in ps (default 125)
// +count=    transfers of each kind (default 1200)
// +mode=     iso   the next address phase 1 to 3 hclk cycles after the
//                  cycle of the last OKAY
//            b2b   the next address phase in the cycle after the OKAY
//            pipe  the next address phase in the cycle of the OKAY, as a
//                  pipelined master presents it
//
// It prints one line per kind, "WAITS <kind>: <wait states>:<transfers> ...",
// and ends with "SWEEP PASS" when every transfer was answered OKAY and every
// read returned the data written, or "SWEEP FAIL: <reason>".
//
// The SRAM model of the coefficient bank ORs a write into the old contents,
// so its array is set to zero at time 0 through the hierarchy. Nothing else
// is reached inside the design.

module nlc_wait_states_tb;

  localparam int KINDS = 6;
  localparam int MAX_WAITS = 15;
  localparam int ANSWER_LIMIT = 64;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic frame_strobe = 1'b0;
  logic [11:0] lane0_sample = 12'h000;
  logic [11:0] lane1_sample = 12'h000;
  logic [11:0] lane2_sample = 12'h000;
  logic [11:0] lane3_sample = 12'h000;
  logic lane0_dither = 1'b0;
  logic lane1_dither = 1'b0;
  logic lane2_dither = 1'b0;
  logic lane3_dither = 1'b0;
  wire [13:0] lane0_result;
  wire [13:0] lane1_result;
  wire [13:0] lane2_result;
  wire [13:0] lane3_result;
  logic ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'h0000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0000_0000;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  nlc dut (.*);

  // settings
  int cperiod_ps = 1000;
  int hperiod_ps = 2500;
  int hoffset_ps = 125;
  int count = 1200;
  string mode = "iso";

  // clocks, in whole picoseconds, started once the settings are read
  initial begin
    void'($value$plusargs("cperiod=%d", cperiod_ps));
    void'($value$plusargs("hperiod=%d", hperiod_ps));
    void'($value$plusargs("hoffset=%d", hoffset_ps));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("mode=%s", mode));
    fork
      forever begin
        #((cperiod_ps - cperiod_ps / 2) * 1ps);
        clk = 1'b1;
        #((cperiod_ps / 2) * 1ps);
        clk = 1'b0;
      end
      begin
        #(hoffset_ps * 1ps);
        forever begin
          hclk = 1'b1;
          #((hperiod_ps / 2) * 1ps);
          hclk = 1'b0;
          #((hperiod_ps - hperiod_ps / 2) * 1ps);
        end
      end
    join_none
  end

  // results
  string kind_name [KINDS] = '{"register read", "ESTIMATOR write", "low-word write",
                               "high-word write", "bank read low", "bank read high"};
  int histogram [KINDS][MAX_WAITS + 1];
  int not_okay;
  int wrong_reads;
  int too_long;

  // expected bank contents and the held low word. The SRAM model ORs a
  // write into the row, so the expected row does too
  logic [31:0] expected_row [0:255][0:1];
  logic [31:0] held_low;

  // bus
  // the address phase of the next transfer, presented by transfer() in the
  // cycle of the OKAY when the mode is pipe
  bit next_given;
  logic next_write;
  logic [13:0] next_address;
  bit address_presented;

  task automatic present(logic write, logic [13:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
  endtask

  task automatic transfer(logic write, logic [13:0] address, logic [31:0] write_data,
                          output logic [31:0] read_data, output int waits, output bit okay);
    if (!address_presented)
      present(write, address);
    address_presented = 1'b0;
    // the edge that takes the address phase
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_haddr = 14'h0000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h0000_0000;
    waits = 0;
    okay = 1'b0;
    read_data = 'x;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        okay = ahb_hresp === 1'b0;
        read_data = ahb_hrdata;
        if (next_given) begin
          present(next_write, next_address);
          address_presented = 1'b1;
        end
        break;
      end
      if (ahb_hresp === 1'b1) begin
        @(negedge hclk);
        break;
      end
      waits++;
      if (waits == ANSWER_LIMIT) begin
        $display("SWEEP FAIL: no answer in %0d hclk cycles to the transfer at %h", ANSWER_LIMIT, address);
        $fatal(1, "no answer");
      end
    end
    // a presented address phase is taken by the next call's first edge
    if (!address_presented) begin
      @(posedge hclk);
      #0.2;
    end
  endtask

  function automatic logic [13:0] address_of(int kind, int row);
    case (kind)
      0: return 14'h0000;
      1: return 14'h0014;
      2, 4: return 14'h0800 | 14'(row << 3);
      default: return 14'h0804 | 14'(row << 3);
    endcase
  endfunction

  function automatic logic write_of(int kind);
    return kind == 1 || kind == 2 || kind == 3;
  endfunction

  initial begin
    int row;
    int next_row;
    int kind;
    int waits;
    int idle;
    bit okay;
    logic [31:0] data;
    logic [31:0] read_data;

    #1ps;
    if (!(mode == "iso" || mode == "b2b" || mode == "pipe")) begin
      $display("SWEEP FAIL: unknown mode %s", mode);
      $fatal(1, "mode");
    end
    if (hoffset_ps < 1 || cperiod_ps < 2 || hperiod_ps < 2) begin
      $display("SWEEP FAIL: periods and offset must be positive");
      $fatal(1, "settings");
    end
    for (int r = 0; r < 256; r++) begin
      dut.u_coef_bank.u_bank.u_macro.mem[r] = 64'd0;
      expected_row[r][0] = 32'd0;
      expected_row[r][1] = 32'd0;
    end
    held_low = 32'd0;

    repeat (20) @(posedge hclk);
    #0.2;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (40) @(posedge hclk);
    #0.2;

    row = $urandom_range(0, 255);
    for (int i = 0; i < count * KINDS; i++) begin
      kind = i % KINDS;
      next_row = (kind == 1) ? $urandom_range(0, 255) : row;
      data = $urandom;
      next_given = mode == "pipe" && i + 1 < count * KINDS;
      next_write = write_of((i + 1) % KINDS);
      next_address = address_of((i + 1) % KINDS, next_row);

      transfer(write_of(kind), address_of(kind, row), data, read_data, waits, okay);

      if (!okay)
        not_okay++;
      if (waits > MAX_WAITS)
        too_long++;
      else
        histogram[kind][waits]++;
      case (kind)
        2: held_low = data;
        3: begin
          expected_row[row][0] |= held_low;
          expected_row[row][1] |= data;
        end
        4: if (read_data !== expected_row[row][0]) wrong_reads++;
        5: if (read_data !== expected_row[row][1]) wrong_reads++;
        default: ;
      endcase
      row = next_row;

      if (mode == "iso") begin
        idle = $urandom_range(1, 3);
        repeat (idle) @(posedge hclk);
        #0.2;
      end
    end

    $display("SETTINGS cperiod %0d ps, hperiod %0d ps, hoffset %0d ps, mode %s, %0d of each kind",
      cperiod_ps, hperiod_ps, hoffset_ps, mode, count);
    for (int k = 0; k < KINDS; k++) begin
      string line;
      line = $sformatf("WAITS %s:", kind_name[k]);
      for (int w = 0; w <= MAX_WAITS; w++)
        if (histogram[k][w] > 0)
          line = {line, $sformatf(" %0d:%0d", w, histogram[k][w])};
      $display("%s", line);
    end
    if (not_okay == 0 && wrong_reads == 0 && too_long == 0) begin
      $display("SWEEP PASS");
      $finish;
    end
    $display("SWEEP FAIL: %0d transfers not OKAY, %0d reads wrong, %0d over %0d wait states",
      not_okay, wrong_reads, too_long, MAX_WAITS);
    $fatal(1, "sweep failed");
  end

endmodule
