`timescale 1ns/1ps

module nlc_reset_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire [3:0][13:0] result;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;

  nlc dut (
    .lane0_sample  (12'h000),
    .lane0_dither  (1'b0),
    .lane0_result  (result[0]),
    .lane1_sample  (12'h000),
    .lane1_dither  (1'b0),
    .lane1_result  (result[1]),
    .lane2_sample  (12'h000),
    .lane2_dither  (1'b0),
    .lane2_result  (result[2]),
    .lane3_sample  (12'h000),
    .lane3_dither  (1'b0),
    .lane3_result  (result[3]),
    .frame_strobe  (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // clocks
  // hclk is offset so that its edges never meet a clk edge
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PERIOD / 4);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int reset_cycles;
  int run_cycles;
  bit released;
  int checks;
  int unknowns;
  int failures;
  int unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic check_known();
    if (!released)
      return;
    checks++;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        if ($isunknown(result[lane][bit_index]))
          note_unknown($sformatf("lane%0d_result[%0d]", lane, bit_index), result[lane][bit_index]);
      end
    end
    if ($isunknown(ahb_hreadyout))
      note_unknown("ahb_hreadyout", ahb_hreadyout);
    if ($isunknown(ahb_hresp))
      note_unknown("ahb_hresp", ahb_hresp);
    for (int chain = 0; chain < 8; chain++) begin
      if ($isunknown(scan_out[chain]))
        note_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  endtask

  task automatic note_unknown(string port, logic value);
    unknowns++;
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      first_unknown[port] = $realtime;
      $display("xprop %s is %b at %.3f ns", port, value, $realtime);
    end
    unknown_count[port]++;
    last_unknown[port] = $realtime;
  endtask

  // outputs change only at rising edges, so both falling edges see them settled
  always @(negedge clk)
    check_known();

  always @(negedge hclk)
    check_known();

  // power-up reset: both resets from time zero with the clocks running,
  // hresetn released on an hclk edge and rst_n with it
  initial begin
    released = 1'b0;
    checks = 0;
    unknowns = 0;
    failures = 0;
    if (!$value$plusargs("reset_hclk_cycles=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;
    $display("xprop resets held for %0d hclk cycles, then %0d clk cycles with idle inputs", reset_cycles, run_cycles);

    repeat (reset_cycles) @(posedge hclk);
    #(HCLK_PERIOD / 5);
    hresetn = 1'b1;
    rst_n = 1'b1;
    released = 1'b1;
    $display("xprop released at %.3f ns", $realtime);

    repeat (run_cycles) @(posedge clk);
    #(CLK_PERIOD / 4);

    foreach (unknown_count[port])
      $display("xprop %s unknown in %0d samples, from %.3f to %.3f ns", port, unknown_count[port], first_unknown[port], last_unknown[port]);
    $display("xprop %0d samples of %0d output bits after the release, %0d unknown or floating", checks, 4 * 14 + 2 + 8, unknowns);
    if (checks == 0) begin
      $error("xprop: no output was checked");
      failures++;
    end
    if (unknowns != 0) begin
      $error("xprop: %0d unknown or floating output bits after the release", unknowns);
      failures++;
    end
    if (failures == 0) begin
      $display("xprop PASS");
    end else begin
      $display("xprop FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $error("xprop: watchdog");
    $display("xprop FAIL");
    $finish;
  end

endmodule
