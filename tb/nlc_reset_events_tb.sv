`timescale 1ns/1ps

module nlc_reset_events_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam int HCLK_HALF_PS = 1250;
  localparam int REGISTER_COUNT = 8;
  localparam int OFFSET_EVENTS = 7;
  localparam int ANSWER_CYCLES = 64;
  localparam int FIRST_READ_TRIES = 16;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'h0000;
  logic [1:0] ahb_htrans = 2'b00;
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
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

  real period_ns;
  int depth;
  int reset_cycles;
  int run_cycles;
  bit first_read;
  int clk_half_ps;
  int hclk_start_ps;
  int edge_step_ps;

  bit released;
  int checks;
  int unknowns;
  int reads;
  int okay_reads;
  int error_reads;
  int failures;
  string first_failure;
  int unknown_count [string];
  realtime first_unknown [string];

  function automatic int grid_gcd(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  function automatic string register_name(int offset);
    case (offset)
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

  function automatic string events_field(int bit_index);
    case (bit_index)
      0: return "strobe_busy";
      1: return "swap_in_capture";
      2: return "bypass_in_capture";
      3: return "unclean_capture";
      4: return "reload_cancelled";
      5, 6, 7, 8: return $sformatf("lane %0d saturated", bit_index - 5);
      9: return "shift_zero_skip";
      default: return "unused";
    endcase
  endfunction

  // every field resets to zero, ID is a constant
  function automatic logic [31:0] reset_value(int offset);
    if (offset == 0)
      return {16'h4E4C, 8'(depth), 8'h01};
    return 32'h0000_0000;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    $display("events %s at %.3f ns", message, $realtime);
  endfunction

  // control outputs
  task automatic note_unknown(string port, logic value);
    unknowns++;
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      first_unknown[port] = $realtime;
      $display("events %s is %b at %.3f ns", port, value, $realtime);
    end
    unknown_count[port]++;
  endtask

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

  always @(negedge clk)
    check_known();

  always @(negedge hclk)
    check_known();

  // the slave holds ready high and error low while hresetn is low
  int reset_edges;

  always @(posedge hclk)
    if (!hresetn)
      reset_edges++;

  int reset_misses;

  always @(negedge hclk) begin
    if (!hresetn && reset_edges > 0 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
      reset_misses++;
      if (reset_misses == 1)
        fail($sformatf("ahb_hreadyout %b and ahb_hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
    end
  end

  // one read, presented after an hclk edge and ended after the edge that
  // closes its data phase
  task automatic read_register(int offset, output logic [31:0] data, output string answer);
    int waits;
    bit done;

    ahb_hsel = 1'b1;
    ahb_haddr = 14'(4 * offset);
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #(HCLK_PERIOD / 5);
    ahb_hsel = 1'b0;
    ahb_haddr = 14'h0000;
    ahb_htrans = 2'b00;

    reads++;
    data = 'x;
    answer = "";
    waits = 0;
    done = 1'b0;
    while (!done) begin
      @(negedge hclk);
      waits++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("read of %s: ahb_hreadyout %b, ahb_hresp %b in the data phase", register_name(offset), ahb_hreadyout, ahb_hresp));
        answer = "unknown";
        done = 1'b1;
      end else if (ahb_hreadyout && !ahb_hresp) begin
        answer = "OKAY";
        okay_reads++;
        data = ahb_hrdata;
        done = 1'b1;
      end else if (ahb_hresp) begin
        answer = "ERROR";
        error_reads++;
        if (ahb_hreadyout)
          fail($sformatf("read of %s: ERROR without its first cycle", register_name(offset)));
        @(negedge hclk);
        waits++;
        if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
          fail($sformatf("read of %s: second cycle of ERROR with ahb_hreadyout %b, ahb_hresp %b", register_name(offset), ahb_hreadyout, ahb_hresp));
        done = 1'b1;
      end else if (waits == ANSWER_CYCLES) begin
        fail($sformatf("read of %s: no answer in %0d hclk cycles", register_name(offset), ANSWER_CYCLES));
        answer = "no answer";
        done = 1'b1;
      end
    end
    if (answer == "OKAY")
      $display("events read of %s: OKAY after %0d hclk cycles, ahb_hrdata %h", register_name(offset), waits, data);
    else
      $display("events read of %s: %s after %0d hclk cycles", register_name(offset), answer, waits);

    @(posedge hclk);
    #(HCLK_PERIOD / 5);
  endtask

  // an OKAY read must give the reset value in every bit
  task automatic check_reset_value(int offset);
    logic [31:0] data;
    logic [31:0] expected;
    string answer;

    read_register(offset, data, answer);
    if (answer != "OKAY") begin
      fail($sformatf("read of %s after the idle run: %s", register_name(offset), answer));
      return;
    end
    expected = reset_value(offset);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index] !== expected[bit_index]) begin
        if (offset == OFFSET_EVENTS)
          fail($sformatf("EVENTS bit %0d (%s) reads %b, reset value %b", bit_index, events_field(bit_index), data[bit_index], expected[bit_index]));
        else
          fail($sformatf("%s bit %0d reads %b, reset value %b", register_name(offset), bit_index, data[bit_index], expected[bit_index]));
      end
    end
  endtask

  initial begin
    released = 1'b0;
    checks = 0;
    unknowns = 0;
    reads = 0;
    okay_reads = 0;
    error_reads = 0;
    failures = 0;
    reset_edges = 0;
    reset_misses = 0;
    first_failure = "";

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("depth=%d", depth))
      depth = 3;
    if (!$value$plusargs("reset_hclk_cycles=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;
    first_read = $test$plusargs("first_read");

    // clocks
    // hclk starts a quarter period late, as in the plain reset run, moved on
    // the 1 ps grid where needed so that no hclk edge meets a clk edge. Every
    // hclk edge lies the start offset plus a multiple of the gcd of the two
    // half periods from every clk edge, so half that gcd keeps them apart
    clk_half_ps = $rtoi(period_ns * 500.0 + 0.5);
    edge_step_ps = grid_gcd(clk_half_ps, HCLK_HALF_PS);
    hclk_start_ps = HCLK_HALF_PS / 2;
    hclk_start_ps += (edge_step_ps / 2 - hclk_start_ps % edge_step_ps + edge_step_ps) % edge_step_ps;
    $display("events clk %0d ps, hclk %0d ps, hclk edges %0d ps off the clk edges at least", 2 * clk_half_ps, 2 * HCLK_HALF_PS, edge_step_ps / 2);
    if (edge_step_ps < 2) begin
      $display("events FAIL clk half period of %0d ps can't keep hclk edges off clk edges", clk_half_ps);
      $finish;
    end
    fork
      forever begin
        #(clk_half_ps / 1000.0);
        clk = ~clk;
      end
      begin
        #(hclk_start_ps / 1000.0);
        forever begin
          #(HCLK_HALF_PS / 1000.0);
          hclk = ~hclk;
        end
      end
    join_none

    // power-up reset, both released together on an hclk edge
    $display("events resets held for %0d hclk cycles, then %0d clk cycles with idle inputs%s", reset_cycles, run_cycles,
      first_read ? ", EVENTS read from the first hclk cycle" : "");
    repeat (reset_cycles) @(posedge hclk);
    #(HCLK_PERIOD / 5);
    hresetn = 1'b1;
    rst_n = 1'b1;
    released = 1'b1;
    $display("events released at %.3f ns", $realtime);

    // from the first hclk cycle after the release the slave answers ERROR
    // until it sees the release of rst_n, then OKAY with the reset value
    if (first_read) begin
      logic [31:0] data;
      logic [31:0] expected;
      string answer;
      int tries;

      expected = reset_value(OFFSET_EVENTS);
      tries = 0;
      answer = "ERROR";
      while (answer == "ERROR" && tries < FIRST_READ_TRIES) begin
        read_register(OFFSET_EVENTS, data, answer);
        tries++;
      end
      if (answer == "ERROR")
        fail($sformatf("no OKAY read of EVENTS in %0d tries from the first hclk cycle", tries));
      for (int bit_index = 0; answer == "OKAY" && bit_index < 32; bit_index++) begin
        if (data[bit_index] !== expected[bit_index])
          fail($sformatf("EVENTS bit %0d (%s) reads %b in the first OKAY read, reset value %b", bit_index, events_field(bit_index), data[bit_index], expected[bit_index]));
      end
    end

    repeat (run_cycles) @(posedge clk);
    @(posedge hclk);
    #(HCLK_PERIOD / 5);

    // reads after the idle run, EVENTS first and last
    check_reset_value(OFFSET_EVENTS);
    for (int offset = 0; offset < REGISTER_COUNT - 1; offset++)
      check_reset_value(offset);
    check_reset_value(OFFSET_EVENTS);

    repeat (40) @(posedge clk);
    #(period_ns / 4);

    foreach (unknown_count[port])
      $display("events %s unknown in %0d samples from %.3f ns", port, unknown_count[port], first_unknown[port]);
    $display("events %0d samples of %0d output bits after the release, %0d unknown or floating", checks, 4 * 14 + 2 + 8, unknowns);
    $display("events %0d reads, %0d OKAY, %0d ERROR", reads, okay_reads, error_reads);
    if (checks == 0)
      fail("no output was checked");
    if (reset_misses > 1)
      $display("events ahb_hreadyout or ahb_hresp wrong in %0d hclk cycles of the reset", reset_misses);
    if (okay_reads < REGISTER_COUNT + 1)
      fail($sformatf("%0d OKAY reads, fewer than the %0d planned", okay_reads, REGISTER_COUNT + 1));
    if (unknowns != 0)
      fail($sformatf("%0d unknown or floating output bits after the release", unknowns));
    if (failures == 0)
      $display("events PASS");
    else
      $display("events FAIL %0d failures, first: %s", failures, first_failure);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("events FAIL watchdog at %.3f ns", $realtime);
    $finish;
  end

endmodule
