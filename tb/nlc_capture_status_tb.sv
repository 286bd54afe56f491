`timescale 1ns/1ps

module nlc_capture_status_tb;

  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_CONTROL = 14'h0004;
  localparam logic [13:0] ADDRESS_PROFILE_NEXT = 14'h0008;
  localparam logic [13:0] ADDRESS_PROFILE_STATUS = 14'h000C;
  localparam logic [13:0] ADDRESS_CAPTURE = 14'h0010;

  localparam logic [31:0] ARMED = 32'h0000_0001;
  localparam logic [31:0] CAPTURING = 32'h0000_0002;
  localparam logic [31:0] COMPLETE = 32'h0000_0010;
  localparam logic [31:0] FLAGS = 32'h0000_0017;
  localparam logic [31:0] ALL_BUT_VALID = 32'hFFFF_FFF7;
  localparam logic [31:0] EVERY_BIT = 32'hFFFF_FFFF;

  localparam int ANSWER_LIMIT = 64;
  localparam int POLL_LIMIT = 100;
  localparam int RESET_HCLK_CYCLES = 20;
  localparam int QUIET_HCLK_CYCLES = 24;
  localparam int READ_LEAD = 2;
  localparam int SWEEP_FIRST = 0;
  localparam int SWEEP_TRIES = 24;
  localparam logic [5:0] PROFILE_Q = 6'h01;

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

  // clocks
  // hclk rises 125 ps away from every clk edge, so no crossing samples a
  // signal in the time step in which it changes. Two hclk cycles are five clk
  // cycles, and hclk_even marks every second rising edge of hclk
  bit hclk_even = 1'b0;

  initial
    forever #0.5 clk = ~clk;

  initial begin
    #1.125;
    forever begin
      hclk_even = ~hclk_even;
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  int depth;
  bit depth_given;
  bit depth_known;
  logic [5:0] profile_p;
  int checks;
  int failures;
  string first_failure;
  bit finished;

  // verdict
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("capture_status %0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    if (failures == 0)
      first_failure = "nothing was checked";
    $display("BENCH FAIL: %s", first_failure);
    $fatal(1, "capture status failed");
  endtask

  function automatic void fail(string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    $display("ERROR: %s at %.3f ns", message, $realtime);
  endfunction

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  function automatic string describe(logic [31:0] value);
    return $sformatf("armed %b capturing %b busy %b valid %b complete %b profile 0x%h",
      value[0], value[1], value[2], value[3], value[4], value[13:8]);
  endfunction

  function automatic void expect_capture(string step, logic [31:0] value, logic [31:0] mask, logic [31:0] expected);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: CAPTURE reads %h (%s), expected %h under mask %h",
        step, value, describe(value), expected & mask, mask));
  endfunction

  // bus
  // every task below starts and ends half a nanosecond after a rising edge
  // of hclk, where the inputs change
  task automatic settle(int cycles);
    repeat (cycles) @(posedge hclk);
    #0.5;
  endtask

  task automatic transfer(logic write, logic [13:0] address, logic [31:0] write_data,
                          output logic [31:0] read_data, output bit okay);
    string kind;

    kind = write ? "write" : "read";
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.5;
    ahb_hsel = 1'b0;
    ahb_haddr = 14'h0000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h0000_0000;

    okay = 1'b0;
    read_data = 'x;
    for (int waits = 1; ; waits++) begin
      @(negedge hclk);
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        abort($sformatf("%s of %h: ahb_hreadyout %b, ahb_hresp %b in the data phase", kind, address, ahb_hreadyout, ahb_hresp));
      if (ahb_hreadyout && !ahb_hresp) begin
        okay = 1'b1;
        read_data = ahb_hrdata;
        break;
      end
      if (ahb_hresp) begin
        if (ahb_hreadyout)
          fail($sformatf("%s of %h: ERROR without its first cycle", kind, address));
        @(negedge hclk);
        if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
          fail($sformatf("%s of %h: second ERROR cycle with ahb_hreadyout %b, ahb_hresp %b", kind, address, ahb_hreadyout, ahb_hresp));
        break;
      end
      if (waits == ANSWER_LIMIT)
        abort($sformatf("%s of %h: no answer in %0d hclk cycles", kind, address, ANSWER_LIMIT));
    end
    settle(1);
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] value);
    bit okay;

    transfer(1'b0, address, 32'h0000_0000, value, okay);
    if (!okay)
      abort($sformatf("read of %h answered ERROR", address));
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit okay;

    transfer(1'b1, address, data, unused, okay);
    if (!okay)
      abort($sformatf("write of %h to %h answered ERROR", data, address));
  endtask

  task automatic read_capture(output logic [31:0] value);
    read_register(ADDRESS_CAPTURE, value);
  endtask

  task automatic arm();
    write_register(ADDRESS_CAPTURE, 32'h0000_0001);
  endtask

  // the slave answers ERROR until it has seen the release of rst_n
  task automatic wait_bus_ready();
    logic [31:0] id;
    bit okay;
    int id_depth;

    for (int attempt = 0; attempt < 50; attempt++) begin
      transfer(1'b0, ADDRESS_ID, 32'h0000_0000, id, okay);
      if (okay)
        break;
    end
    if (!okay)
      abort("the slave answers ERROR 50 times after the compute reset");
    if (depth_known)
      return;

    depth_known = 1'b1;
    checks++;
    if (id[31:16] !== 16'h4E4C || id[7:0] !== 8'h01)
      abort($sformatf("ID reads %h", id));
    id_depth = int'(id[15:8]);
    if (!depth_given)
      depth = id_depth;
    if (depth != id_depth)
      abort($sformatf("ID gives DEPTH %0d, the run asks for %0d", id_depth, depth));
    if (depth != 2 && depth != 3)
      abort($sformatf("DEPTH %0d has no profiles for this bench", depth));
    profile_p = (depth == 3) ? 6'h06 : 6'h26;
    $display("capture_status DEPTH %0d, profiles P 0x%h and Q 0x%h", depth, profile_p, PROFILE_Q);
  endtask

  task automatic compute_reset();
    rst_n = 1'b0;
    settle(RESET_HCLK_CYCLES);
    rst_n = 1'b1;
    #300;
    settle(1);
    wait_bus_ready();
  endtask

  task automatic pulse_strobe();
    @(posedge clk);
    #0.25;
    frame_strobe = 1'b1;
    @(posedge clk);
    #0.25;
    frame_strobe = 1'b0;
    settle(1);
  endtask

  task automatic wait_capture_end(string step, output logic [31:0] value);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_capture(value);
      if (value[1] === 1'b0)
        return;
    end
    abort($sformatf("%s: capturing still reads %b after %0d reads", step, value[1], POLL_LIMIT));
  endtask

  task automatic load_profile(logic [5:0] profile);
    logic [31:0] status;

    write_register(ADDRESS_PROFILE_NEXT, {26'd0, profile});
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_register(ADDRESS_PROFILE_STATUS, status);
      if (status[10] === 1'b1)
        return;
    end
    abort($sformatf("profile 0x%h never pending, PROFILE_STATUS %h", profile, status));
  endtask

  // arm while armed
  task automatic run_arm_while_armed();
    logic [31:0] value;

    $display("capture_status run arm_while_armed");
    compute_reset();
    read_register(ADDRESS_CONTROL, value);
    checks++;
    if (value !== 32'h0000_0000)
      fail($sformatf("CONTROL reads %h after the compute reset", value));
    read_capture(value);
    expect_capture("after the compute reset", value, EVERY_BIT, 32'h0000_0000);

    arm();
    read_capture(value);
    expect_capture("after the first arm", value, FLAGS, ARMED);

    pulse_strobe();
    read_capture(value);
    expect_capture("after the starting strobe", value, FLAGS, CAPTURING);

    arm();
    read_capture(value);
    expect_capture("after an arm during the capture", value, FLAGS, ARMED | CAPTURING);

    wait_capture_end("first capture", value);
    expect_capture("at the end of the first capture", value, FLAGS, ARMED | COMPLETE);

    arm();
    read_capture(value);
    expect_capture("after an arm while armed", value, FLAGS, ARMED | COMPLETE);

    // complete stays up through the start, as no arm was taken since the end
    pulse_strobe();
    read_capture(value);
    expect_capture("after the second starting strobe", value, FLAGS, CAPTURING | COMPLETE);

    wait_capture_end("second capture", value);
    expect_capture("at the end of the second capture", value, FLAGS, COMPLETE);

    arm();
    read_capture(value);
    expect_capture("after an arm with armed clear", value, FLAGS, ARMED);
  endtask

  // profile at the start
  typedef enum {BEFORE_START, AFTER_START, NEITHER} read_kind_t;

  task automatic prepare_try(string step);
    logic [31:0] value;

    compute_reset();
    read_capture(value);
    expect_capture({step, ", after the compute reset"}, value, EVERY_BIT, 32'h0000_0000);

    load_profile(profile_p);
    pulse_strobe();
    read_register(ADDRESS_PROFILE_STATUS, value);
    checks++;
    if (value[5:0] !== profile_p)
      abort($sformatf("%s: PROFILE_STATUS reads %h after the swap of P", step, value));

    arm();
    pulse_strobe();
    wait_capture_end({step, ", capture of P"}, value);
    expect_capture({step, ", at the end of the capture of P"}, value, ALL_BUT_VALID, {18'd0, profile_p, 8'h10});

    load_profile(PROFILE_Q);
    arm();
    read_capture(value);
    expect_capture({step, ", armed with Q pending"}, value, ALL_BUT_VALID, {18'd0, profile_p, 8'h01});
  endtask

  task automatic run_profile_at_start();
    logic [31:0] before_start;
    logic [31:0] after_start;
    logic [31:0] value;
    logic [31:0] later;
    read_kind_t kinds [SWEEP_TRIES];
    int first_before;
    string step;

    $display("capture_status run profile_at_start");
    // a first reset finds DEPTH, and with it P
    compute_reset();
    before_start = {18'd0, profile_p, 8'h01};
    after_start = {18'd0, PROFILE_Q, 8'h02};

    for (int try = 0; try < SWEEP_TRIES; try++) begin
      int offset;

      offset = SWEEP_FIRST + try;
      step = $sformatf("try %0d, strobe offset %0d", try, offset);
      prepare_try(step);

      // the read leaves at a fixed point of the common clk and hclk phase,
      // so only the strobe moves from try to try
      settle(QUIET_HCLK_CYCLES);
      do
        @(posedge hclk);
      while (!hclk_even);
      fork
        begin
          repeat (offset + 1) @(posedge clk);
          #0.25;
          frame_strobe = 1'b1;
          @(posedge clk);
          #0.25;
          frame_strobe = 1'b0;
        end
        begin
          repeat (READ_LEAD) @(posedge hclk);
          #0.5;
          read_capture(value);
        end
      join
      settle(1);

      if ((value & ALL_BUT_VALID) === (before_start & ALL_BUT_VALID))
        kinds[try] = BEFORE_START;
      else if ((value & ALL_BUT_VALID) === (after_start & ALL_BUT_VALID))
        kinds[try] = AFTER_START;
      else
        kinds[try] = NEITHER;
      $display("capture_status try %2d offset %2d CAPTURE %h %s", try, offset, value,
        kinds[try] == BEFORE_START ? "armed with P" : kinds[try] == AFTER_START ? "capturing with Q" : "neither");
      checks++;
      if (kinds[try] == NEITHER)
        fail($sformatf("%s: CAPTURE reads %h (%s), expected %h (armed with P) or %h (capturing with Q), bit 3 as read",
          step, value, describe(value), before_start | value & 32'h8, after_start | value & 32'h8));

      // the strobe has started the capture of Q by now in every try
      settle(8);
      read_capture(later);
      expect_capture({step, ", after the start"}, later, ALL_BUT_VALID, after_start);
    end

    // later strobes give earlier reads, so the tries must run from capturing
    // with Q to armed with P, and the two reads next to the start must be there
    checks++;
    first_before = SWEEP_TRIES;
    for (int try = SWEEP_TRIES - 1; try >= 0 && kinds[try] == BEFORE_START; try--)
      first_before = try;
    if (first_before == SWEEP_TRIES)
      fail($sformatf("no read of the sweep was taken before the start, the last strobe offset %0d is too early", SWEEP_FIRST + SWEEP_TRIES - 1));
    for (int try = 0; try < first_before; try++) begin
      if (kinds[try] == BEFORE_START)
        fail($sformatf("try %0d read armed with P below the tries that read capturing with Q", try));
    end
    if (first_before < 2)
      fail($sformatf("only %0d of the sweep's reads came after the start, the two next to it are needed", first_before));
    else if (kinds[first_before - 1] != AFTER_START || kinds[first_before - 2] != AFTER_START)
      fail($sformatf("tries %0d and %0d, the first two after the start, do not both read capturing with Q",
        first_before - 1, first_before - 2));
    else
      $display("capture_status start lies between offsets %0d and %0d", SWEEP_FIRST + first_before - 1, SWEEP_FIRST + first_before);

    // profile kept to the end, cleared by the reset
    wait_capture_end("capture of Q", value);
    expect_capture("at the end of the capture of Q", value, ALL_BUT_VALID, {18'd0, PROFILE_Q, 8'h10});
    compute_reset();
    read_capture(value);
    expect_capture("after the compute reset that follows the capture of Q", value, EVERY_BIT, 32'h0000_0000);
  endtask

  // main
  initial begin
    string test;

    checks = 0;
    failures = 0;
    first_failure = "";
    finished = 1'b0;
    depth_known = 1'b0;
    depth_given = 1'b0;
    depth = 0;
    if ($value$plusargs("depth=%d", depth))
      depth_given = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "all";

    // power-up, hresetn released on an hclk edge before rst_n
    settle(8);
    hresetn = 1'b1;

    case (test)
      "arm_while_armed":
        run_arm_while_armed();
      "profile_at_start":
        run_profile_at_start();
      "all": begin
        run_arm_while_armed();
        run_profile_at_start();
      end
      default:
        abort($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #200000;
    abort("time-out at 200 us");
  end

endmodule
