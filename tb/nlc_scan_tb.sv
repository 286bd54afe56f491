`timescale 1ns/1ps

module nlc_scan_tb;

  // CHAIN_COUNT, CHAIN_FLOPS and CHAIN_CLOCK, written from the stitch order
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_0010;
  localparam int FAILURES_SHOWN = 5;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  // unknown until the pattern starts, so that the first known bit at a
  // scan_out tells the chain's length
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;
  wire [3:0][13:0] result;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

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
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks in phase at the shift period
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // the pattern: a marker, then 0011 repeated
  // the marker holds runs of three, which the repeated part never has, so a
  // chain that is off by a multiple of two flops can't match it
  function automatic logic pattern_bit(int index);
    if (index < MARKER_BITS)
      return MARKER[MARKER_BITS-1-index];
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  int longest;
  int cycles;
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int failures;

  // the bit driven at the falling edge of cycle t enters the first flop at the
  // next rising edge, so a chain of n flops shows it at the falling edge of
  // cycle t + n, inverted once for every flop
  initial begin
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_known[chain] = -1;
      if (CHAIN_FLOPS[chain] > longest)
        longest = CHAIN_FLOPS[chain];
    end

    if (CHAIN_COUNT != $bits(scan_in)) begin
      $error("flush: the order lists %0d chains for %0d scan ports", CHAIN_COUNT, $bits(scan_in));
      failures++;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_FLOPS[chain] < 1) begin
        $error("flush: chain %0d has no flops in the order", chain);
        failures++;
      end
    end

    cycles = 2 * longest + 4 * MARKER_BITS;
    $display("flush %0d chains, longest %0d flops, %0d shift cycles of %.1f ns", CHAIN_COUNT, longest, cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int flops;
        logic expected;
        flops = CHAIN_FLOPS[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle < flops)
          continue;
        expected = pattern_bit(cycle - flops) ^ flops[0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= FAILURES_SHOWN)
            $display("flush mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      scan_in = {$bits(scan_in){pattern_bit(cycle)}};
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("flush chain %0d on %s: %0d flops, %s, first known output at cycle %0d, %0d bits checked, %0d mismatches",
        chain, CHAIN_CLOCK[chain], CHAIN_FLOPS[chain], CHAIN_FLOPS[chain] % 2 ? "inverting" : "not inverting",
        first_known[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0 || first_known[chain] != CHAIN_FLOPS[chain])
        failures++;
    end

    if (failures == 0) begin
      $display("flush PASS");
    end else begin
      $error("flush: %0d chains or checks failed", failures);
      $display("flush FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 100000);
    $error("flush: watchdog");
    $display("flush FAIL");
    $finish;
  end

endmodule
