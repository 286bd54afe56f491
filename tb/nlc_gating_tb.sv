`timescale 1ns/1ps

module nlc_gating_tb;

  import nlc_tb_pkg::*;

  localparam int HISTORY = 2048;
  localparam int SETS = 4;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int WAIT_LIMIT = 2000;
  localparam int FAILURES_SHOWN = 20;

  // profiles of the tests
  localparam int PROFILE_FIRST = 3;
  localparam int PROFILE_OTHER = 5;
  localparam int PROFILE_STEP = 9;
  localparam int PROFILE_RESET = 11;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [3:0][11:0] sample = '0;
  logic [3:0] dither = '0;
  wire [3:0][13:0] result;
  logic frame_strobe = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'h0000;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = 32'h0000_0000;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  nlc dut (
    .lane0_sample  (sample[0]),
    .lane0_dither  (dither[0]),
    .lane0_result  (result[0]),
    .lane1_sample  (sample[1]),
    .lane1_dither  (dither[1]),
    .lane1_result  (result[1]),
    .lane2_sample  (sample[2]),
    .lane2_dither  (dither[2]),
    .lane2_result  (result[2]),
    .lane3_sample  (sample[3]),
    .lane3_dither  (dither[3]),
    .lane3_result  (result[3]),
    .frame_strobe  (frame_strobe),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_phase = 0.31;
  string test = "load";
  int depth = 3;
  int terms = 8;
  int rows = 2;

  // results of the run
  longint checks = 0;
  longint failures = 0;
  string first_failure = "";
  bit finished = 1'b0;
  longint results_checked = 0;
  longint transfers = 0;
  longint error_responses = 0;

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // clk cycle, increased at every rising edge
  int cycle = -1;

  // samples, dither bits and results at the ports, by sample index 4 cycle + lane
  int sample_history [HISTORY * 4];
  bit dither_history [HISTORY * 4];
  int result_history [HISTORY * 4];

  // coefficient sets, set 0 all zero, and the set that each sample cycle is judged with
  int coefficient [SETS][4][8];
  int set_of [HISTORY];
  bit judged [HISTORY];
  int active_set = 0;
  int pending_set = -1;
  bit judging = 1'b0;
  int judge_from = NEVER;

  bit strobe_request = 1'b0;
  int strobe_cycle = -1;

  // bus
  event address_taken;
  int address_cycle = -1;
  real bus_rest_time = -1.0;

  // capture entries by capture cycle and lane, dither, sample and result
  logic [26:0] capture_entry [512][4];

  // bank rows as written
  logic [63:0] bank_value [256];
  bit bank_written [256];

  // checks

  function automatic void fail(string what);
    failures++;
    if (failures <= longint'(FAILURES_SHOWN))
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, what);
    if (first_failure == "")
      first_failure = what;
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("results checked: %0d", results_checked);
    $display("bus: %0d transfers, %0d ERROR responses", transfers, error_responses);
    $display("checks: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endtask

  task automatic abort(string what);
    fail(what);
    finish_run();
  endtask

  // random numbers

  function automatic logic [63:0] random_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random(int range);
    logic [63:0] bits;
    bits = random_bits();
    return int'(bits[62:0] % 63'(range));
  endfunction

  // samples and results

  task automatic drive();
    int c;
    int value;
    c = cycle;
    frame_strobe = 1'b0;
    if (strobe_request) begin
      strobe_request = 1'b0;
      frame_strobe = 1'b1;
      strobe_cycle = c;
      if (pending_set >= 0) begin
        active_set = pending_set;
        pending_set = -1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      value = random(3601) - 1800;
      sample[lane] = value[11:0];
      dither[lane] = random(2) == 1;
      sample_history[(4 * c + lane) % (HISTORY * 4)] = value;
      dither_history[(4 * c + lane) % (HISTORY * 4)] = dither[lane];
    end
    set_of[c % HISTORY] = active_set;
    judged[c % HISTORY] = judging && c >= judge_from;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(clk_period * 0.25);
    drive();
  end

  function automatic int expected_result(int sample_cycle, int lane);
    int j;
    int s;
    j = 4 * sample_cycle + lane;
    s = set_of[sample_cycle % HISTORY];
    return lane_result(depth, 1'b0, sample_history[j % (HISTORY * 4)], sample_history[(j - 1) % (HISTORY * 4)],
                       sample_history[(j - 2) % (HISTORY * 4)],
                       coefficient[s][lane][0], coefficient[s][lane][1], coefficient[s][lane][2],
                       coefficient[s][lane][3], coefficient[s][lane][4], coefficient[s][lane][5],
                       coefficient[s][lane][6], coefficient[s][lane][7]);
  endfunction

  // a result is at the port five cycles after its sample
  task automatic check_results();
    int sample_cycle;
    int observed;
    int expected;
    sample_cycle = cycle - 5;
    if (sample_cycle < 2)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      observed = int'(signed'(result[lane]));
      result_history[(4 * sample_cycle + lane) % (HISTORY * 4)] = observed;
      if (!judged[sample_cycle % HISTORY])
        continue;
      expected = expected_result(sample_cycle, lane);
      results_checked++;
      check(!$isunknown(result[lane]) && observed == expected,
            $sformatf("lane %0d result of the sample of cycle %0d reads %0d, expected %0d with coefficient set %0d",
                      lane, sample_cycle, observed, expected, set_of[sample_cycle % HISTORY]));
    end
  endtask

  always @(posedge clk) begin
    #(clk_period * 0.75);
    check_results();
  end

  // time and strobes

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_period * 0.5);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(posedge clk);
    #(clk_period * 0.5);
  endtask

  task automatic strobe();
    strobe_request = 1'b1;
    while (strobe_request)
      @(posedge clk);
    #(clk_period * 0.5);
  endtask

  // bus master
  // every transfer starts 0.2 of an hclk period after a rising edge, with the
  // slave idle, so the address is taken at the next edge

  task automatic bus_align();
    if ($realtime != bus_rest_time) begin
      @(posedge hclk);
      #(hclk_period * 0.2);
    end
  endtask

  task automatic bus_access(logic write, logic [13:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    bus_align();
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = WORD;
    #(hclk_period * 0.6);
    check(ahb_hreadyout === 1'b1, $sformatf("slave not ready for the address phase at %h", addr));
    @(posedge hclk);
    address_cycle = cycle;
    -> address_taken;
    #(hclk_period * 0.2);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waited = 0;
    forever begin
      #(hclk_period * 0.6);
      if (ahb_hreadyout === 1'b1)
        break;
      waited++;
      if (waited > WAIT_LIMIT)
        abort($sformatf("transfer at %h waited more than %0d hclk cycles", addr, WAIT_LIMIT));
      @(posedge hclk);
      #(hclk_period * 0.2);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    transfers++;
    if (error !== 1'b0)
      error_responses++;
    @(posedge hclk);
    #(hclk_period * 0.2);
    bus_rest_time = $realtime;
  endtask

  task automatic reg_read(logic [13:0] addr, output logic [31:0] data);
    logic error;
    bus_access(1'b0, addr, 32'h0, data, error);
    check(error === 1'b0, $sformatf("read of %h answered ERROR", addr));
    check(!$isunknown(data), $sformatf("read of %h gave unknown bits %h", addr, data));
  endtask

  task automatic reg_write(logic [13:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bus_access(1'b1, addr, data, unused, error);
    check(error === 1'b0, $sformatf("write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic expect_read(logic [13:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, expected, mask));
  endtask

  // transfers get ERROR until the slave has seen the release of rst_n
  task automatic wait_compute_release();
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bus_access(1'b0, ADDR_ID, 32'h0, data, error);
      if (error === 1'b0)
        return;
    end
    abort("the slave never saw the release of rst_n");
  endtask

  // bank rows

  task automatic write_row(int row, logic [63:0] value);
    reg_write(ADDR_BANK + 14'(8 * row), value[31:0]);
    reg_write(ADDR_BANK + 14'(8 * row + 4), value[63:32]);
    bank_value[row] = value;
    bank_written[row] = 1'b1;
  endtask

  task automatic read_row(logic [13:0] base, int row, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(base + 14'(8 * row), low);
    reg_read(base + 14'(8 * row + 4), high);
    value = {high, low};
  endtask

  task automatic check_bank_row(int row, string when);
    logic [63:0] value;
    read_row(ADDR_BANK, row, value);
    check(value === bank_value[row],
          $sformatf("bank row %0d %s reads %h, written %h", row, when, value, bank_value[row]));
  endtask

  // coefficient sets and profiles

  function automatic int row_part(int k);
    return (depth == 3) ? k / 6 : 0;
  endfunction

  function automatic int fresh_coefficient(int old);
    int value;
    value = old;
    while (value - old < 64 && old - value < 64)
      value = random(601) - 300;
    return value;
  endfunction

  // set to from, with new values for every coefficient of one lane's row,
  // or for all of them where lane is -1
  task automatic new_set(int set, int from, int lane_only, int part_only);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 8; k++) begin
        coefficient[set][lane][k] = coefficient[from][lane][k];
        if (k < terms && (lane_only < 0 || (lane == lane_only && row_part(k) == part_only)))
          coefficient[set][lane][k] = fresh_coefficient(coefficient[from][lane][k]);
      end
  endtask

  // a lane's row of a set, with random bits where no coefficient sits
  function automatic logic [63:0] lane_row(int set, int lane, int part);
    logic [63:0] value;
    int row_in_profile;
    row_in_profile = rows * lane + part;
    value = random_bits() & unused_mask(depth, row_in_profile);
    for (int k = 0; k < terms; k++)
      if (coefficient_row(depth, 0, lane, k) == row_in_profile)
        value = put_field10(value, coefficient_bit(depth, k), coefficient[set][lane][k]);
    return value;
  endfunction

  task automatic write_lane_row(int profile, int set, int lane, int part);
    write_row(profile_rows(depth) * profile + rows * lane + part, lane_row(set, lane, part));
  endtask

  task automatic write_profile(int profile, int set);
    for (int lane = 0; lane < 4; lane++)
      for (int part = 0; part < rows; part++)
        write_lane_row(profile, set, lane, part);
  endtask

  task automatic load(int profile, int set);
    logic [31:0] status;
    reg_write(ADDR_PROFILE_NEXT, 32'(profile));
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(ADDR_PROFILE_STATUS, status);
      if (status[10] && !status[9])
        break;
    end
    if (!status[10] || status[9])
      abort($sformatf("profile %0d never became pending, PROFILE_STATUS %h", profile, status));
    check(int'(status[21:16]) == profile, $sformatf("PROFILE_STATUS %h while profile %0d is pending", status, profile));
    pending_set = set;
  endtask

  task automatic expect_active(int profile, string when);
    expect_read(ADDR_PROFILE_STATUS, 32'h0000_073F, 32'h0000_0100 | 32'(profile),
                $sformatf("PROFILE_STATUS %s", when));
  endtask

  // resets

  task automatic assert_compute_reset();
    rst_n = 1'b0;
    judging = 1'b0;
    for (int c = cycle - 8; c <= cycle; c++)
      if (c >= 0)
        judged[c % HISTORY] = 1'b0;
    active_set = 0;
    pending_set = -1;
  endtask

  // the first samples after the release still meet predecessors from the reset
  task automatic release_compute_reset();
    rst_n = 1'b1;
    judge_from = cycle + 8;
    judging = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] id;
    repeat (6) @(posedge hclk);
    #(hclk_period * 0.2);
    hresetn = 1'b1;
    wait_until_cycle(64);
    release_compute_reset();
    wait_compute_release();
    reg_read(ADDR_ID, id);
    check(id[31:16] === 16'h4E4C && id[7:0] === 8'h01, $sformatf("ID reads %h", id));
    depth = int'(id[15:8]);
    if (depth < 1 || depth > 3)
      abort($sformatf("ID gives DEPTH %0d", depth));
    terms = term_count(depth);
    rows = (depth == 3) ? 2 : 1;
    $display("DEPTH %0d, %0d terms a lane", depth, terms);
    expect_read(ADDR_PROFILE_STATUS, 32'hFFFF_FFFF, 32'h0, "PROFILE_STATUS after reset");
  endtask

  task automatic swap_in(int profile, int set);
    load(profile, set);
    wait_cycles(10 + random(30));
    strobe();
    wait_cycles(8);
    expect_active(profile, "after the swap");
  endtask

  // tests

  // each load changes one lane's row of the profile, so every other
  // coefficient is loaded with the value it already holds
  task automatic test_load();
    int current;
    int next;
    new_set(1, 0, -1, -1);
    write_profile(PROFILE_FIRST, 1);
    swap_in(PROFILE_FIRST, 1);
    write_profile(PROFILE_STEP, 1);
    current = 1;
    for (int lane = 0; lane < 4; lane++)
      for (int part = 0; part < rows; part++) begin
        next = 3 - current;
        new_set(next, current, lane, part);
        write_lane_row(PROFILE_STEP, next, lane, part);
        load(PROFILE_STEP, next);
        wait_cycles(40 + random(40));
        strobe();
        wait_cycles(30 + random(30));
        expect_active(PROFILE_STEP, $sformatf("after the load of lane %0d row %0d", lane, part));
        current = next;
      end
  endtask

  // every coefficient changes at each swap, from the sample of the strobe's cycle
  task automatic test_swap();
    int current;
    int next;
    int profile;
    new_set(1, 0, -1, -1);
    write_profile(PROFILE_FIRST, 1);
    swap_in(PROFILE_FIRST, 1);
    current = 1;
    for (int round = 0; round < 6; round++) begin
      next = 3 - current;
      profile = (round % 2 == 0) ? PROFILE_OTHER : PROFILE_FIRST;
      new_set(next, current, -1, -1);
      write_profile(profile, next);
      load(profile, next);
      wait_cycles(random(60));
      strobe();
      wait_cycles(2 + random(8));
      strobe();
      wait_cycles(20);
      expect_active(profile, $sformatf("after swap %0d and a strobe with nothing pending", round));
      current = next;
    end
  endtask

  // rst_n alone, with a profile active and a load of another one in flight,
  // swept over the cycles in which the loader is busy. Those are found first
  // by strobes that find the loader busy, with a load of the active profile's
  // own coefficients, so that a swap changes no result
  task automatic test_reset();
    int first_busy;
    int last_busy;
    int offset;
    int reset_cycle;
    logic [31:0] data;
    logic error;
    logic [31:0] status;

    new_set(1, 0, -1, -1);
    new_set(2, 1, -1, -1);
    write_profile(PROFILE_FIRST, 1);
    write_profile(PROFILE_RESET, 2);
    swap_in(PROFILE_FIRST, 1);

    first_busy = -1;
    last_busy = -1;
    for (int target = 0; target < 40; target++) begin
      fork
        reg_write(ADDR_PROFILE_NEXT, 32'(PROFILE_FIRST));
        begin
          @(address_taken);
          repeat (target) @(posedge clk);
          strobe_request = 1'b1;
          while (strobe_request)
            @(posedge clk);
        end
      join
      offset = strobe_cycle - address_cycle;
      for (int attempt = 0; attempt < 20; attempt++) begin
        reg_read(ADDR_PROFILE_STATUS, status);
        if (!status[9])
          break;
      end
      if (status[9])
        abort($sformatf("the loader still loads, PROFILE_STATUS %h", status));
      reg_read(ADDR_EVENTS, data);
      if (data[EVENT_STROBE_BUSY]) begin
        reg_write(ADDR_EVENTS, 32'h1 << EVENT_STROBE_BUSY);
        if (first_busy < 0)
          first_busy = offset;
        last_busy = offset;
      end
    end
    if (status[10]) begin
      strobe();
      wait_cycles(8);
    end
    if (first_busy < 0 || last_busy - first_busy < 4)
      abort($sformatf("no load window found by strobes, first %0d, last %0d", first_busy, last_busy));
    $display("strobes find the loader busy from %0d to %0d clk cycles after the PROFILE_NEXT address phase",
             first_busy, last_busy);

    for (int target = (first_busy > 3 ? first_busy - 3 : 0); target <= last_busy + 3; target++) begin
      fork
        bus_access(1'b1, ADDR_PROFILE_NEXT, 32'(PROFILE_RESET), data, error);
        begin
          @(address_taken);
          repeat (target) @(posedge clk);
          #(clk_period * 0.1);
          assert_compute_reset();
          reset_cycle = cycle;
          repeat (24) @(posedge clk);
          #(clk_period * 0.1);
          release_compute_reset();
        end
      join
      offset = reset_cycle - address_cycle;
      wait_compute_release();
      expect_read(ADDR_PROFILE_STATUS, 32'hFFFF_FFFF, 32'h0,
                  $sformatf("PROFILE_STATUS after rst_n %0d cycles after the load's address phase", offset));
      wait_cycles(40);
      strobe();
      wait_cycles(30);
      expect_read(ADDR_PROFILE_STATUS, 32'hFFFF_FFFF, 32'h0,
                  $sformatf("PROFILE_STATUS after a strobe that followed rst_n at offset %0d", offset));
      swap_in(PROFILE_FIRST, 1);
      wait_cycles(20);
    end
  endtask

  // bank and capture rows read back after idle stretches, in which the SRAMs
  // take no clock edge
  task automatic test_memories();
    int written [24];
    int row;
    int start;
    int lane_rows [13];
    int j;
    logic [63:0] value;
    logic [63:0] expected;

    for (int i = 0; i < 24; i++) begin
      case (i)
        0: row = 0;
        1: row = 255;
        2: row = 1;
        3: row = 128;
        default: begin
          row = random(256);
          while (bank_written[row])
            row = random(256);
        end
      endcase
      written[i] = row;
      write_row(row, random_bits());
      wait_cycles(random(150));
      check_bank_row(row, "after an idle stretch");
      if (i > 0)
        check_bank_row(written[random(i)], "read again");
    end
    wait_cycles(500);
    for (int i = 0; i < 24; i++)
      check_bank_row(written[i], "after 500 idle cycles");

    // the loader reads the bank between bus accesses
    new_set(1, 0, -1, -1);
    write_profile(PROFILE_OTHER, 1);
    swap_in(PROFILE_OTHER, 1);
    for (int i = 0; i < 24; i += 3)
      check_bank_row(written[i], "after a load");

    // a capture with adapt clear
    reg_write(ADDR_CAPTURE, 32'h1);
    expect_read(ADDR_CAPTURE, 32'h0000_001F, 32'h0000_0001, "CAPTURE once armed");
    wait_cycles(random(20));
    strobe();
    start = strobe_cycle;
    wait_until_cycle(start + 530);
    for (int n = 0; n < 512; n++)
      for (int lane = 0; lane < 4; lane++) begin
        j = (4 * (start + n) + lane) % (HISTORY * 4);
        capture_entry[n][lane] = {dither_history[j], 12'(sample_history[j]), 14'(result_history[j])};
      end
    expect_read(ADDR_CAPTURE, 32'h0000_3F17, 32'h0000_0010 | (32'(PROFILE_OTHER) << 8),
                "CAPTURE after the capture");
    wait_cycles(300);

    lane_rows = '{0, 1, 2, 63, 64, 127, 128, 200, 254, 255, 0, 0, 0};
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 10; i < 13; i++)
        lane_rows[i] = random(256);
      for (int i = 0; i < 13; i++) begin
        row = lane_rows[i];
        expected = {10'd0, capture_entry[2 * row + 1][lane], capture_entry[2 * row][lane]};
        read_row(ADDR_CAPTURE_BANK + 14'(16'h800 * lane), row, value);
        check(value === expected,
              $sformatf("capture row %0d of lane %0d reads %h, expected %h", row, lane, value, expected));
        wait_cycles(random(80));
      end
    end

    wait_cycles(400);
    for (int i = 0; i < 24; i += 2)
      check_bank_row(written[i], "after the capture");
    expect_read(ADDR_EVENTS, 32'h0000_001F, 32'h0, "EVENTS after the capture");
  endtask

  // watchdog
  initial begin
    #200us;
    abort("watchdog: the run did not end in 200 us of simulated time");
  end

  initial begin
    for (int set = 0; set < SETS; set++)
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 8; k++)
          coefficient[set][lane][k] = 0;
    for (int j = 0; j < HISTORY * 4; j++) begin
      sample_history[j] = 0;
      dither_history[j] = 1'b0;
      result_history[j] = 0;
    end
    for (int n = 0; n < 512; n++)
      for (int lane = 0; lane < 4; lane++)
        capture_entry[n][lane] = '0;
    for (int c = 0; c < HISTORY; c++) begin
      set_of[c] = 0;
      judged[c] = 1'b0;
    end
    for (int row = 0; row < 256; row++) begin
      bank_value[row] = 64'h0;
      bank_written[row] = 1'b0;
    end

    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    void'($value$plusargs("test=%s", test));

    // hclk edges stay at least 190 ps from the rising edges of clk
    fork
      forever begin
        #(clk_period * 0.5);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = ~hclk;
          #(hclk_period * 0.5);
        end
      end
    join_none

    $display("test %s", test);
    start_up();
    case (test)
      "load": test_load();
      "swap": test_swap();
      "reset": test_reset();
      "memories": test_memories();
      default: abort({"no test named ", test});
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
