`timescale 1ns/1ps

module nlc_replay_tb;

  import nlc_tb_pkg::*;

  localparam int WATCHDOG_NS = 400_000;
  localparam int BUS_LIMIT_CYCLES = 2_000;

  // estimator states, as encoded in nlc_estimator
  localparam int STATE_IDLE = 0;
  localparam int STATE_PASS1 = 1;
  localparam int STATE_MEANS = 2;
  localparam int STATE_PASS2 = 3;
  localparam int STATE_HOLD = 4;
  localparam int STATE_ROW_WRITE = 8;
  localparam int STATE_REQUEST = 9;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [47:0] samples = '0;
  logic [3:0] dithers = '0;
  logic frame_strobe = 1'b0;
  wire [55:0] results;

  logic ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;

  nlc dut (
    .lane0_sample  (samples[11:0]),
    .lane0_dither  (dithers[0]),
    .lane0_result  (results[13:0]),
    .lane1_sample  (samples[23:12]),
    .lane1_dither  (dithers[1]),
    .lane1_result  (results[27:14]),
    .lane2_sample  (samples[35:24]),
    .lane2_dither  (dithers[2]),
    .lane2_result  (results[41:28]),
    .lane3_sample  (samples[47:36]),
    .lane3_dither  (dithers[3]),
    .lane3_result  (results[55:42]),
    .frame_strobe  (frame_strobe),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (WORD),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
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
  // hclk starts 0.9 ns late, so its edges keep at least 150 ps from those of clk
  always #0.5 clk = ~clk;

  initial begin
    #0.9;
    forever #1.25 hclk = ~hclk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // samples and dither
  initial begin
    forever begin
      @(posedge clk);
      #0.25;
      for (int lane = 0; lane < 4; lane++) begin
        samples[12 * lane +: 12] = 12'(int'($urandom_range(2047)) - 1024);
        dithers[lane] = 1'($urandom_range(1));
      end
    end
  end

  // verdict
  int checks = 0;
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string what);
    failures++;
    if (first_failure == "")
      first_failure = what;
    $display("ERROR %s", what);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  task automatic finish_run();
    $display("checks: %0d, failed %0d", checks, failures);
    if (failures == 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL: %s", first_failure);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0d ns", WATCHDOG_NS));
    finish_run();
  end

  // estimator, watched inside the design
  int busy_cycles = 0;
  int replays = 0;
  int start_cycle = -1;
  int end_cycle = -1;
  int block_end_cycle = -1;
  int state_cycles [16];
  int pass1_slots = 0;
  int pass2_slots = 0;
  int rows_written [$];
  logic [31:0] accumulators_written = '0;
  bit was_busy = 1'b0;

  initial
    foreach (state_cycles[state])
      state_cycles[state] = 0;

  always @(negedge clk) begin
    if (dut.capture_done)
      block_end_cycle = cycle;

    if (dut.estimator_busy) begin
      if (!was_busy) begin
        start_cycle = cycle;
        replays++;
      end
      busy_cycles++;
      state_cycles[int'(dut.u_estimator.state)]++;
      if (dut.u_estimator.slot_end && dut.u_estimator.state == 4'(STATE_PASS1))
        pass1_slots++;
      if (dut.u_estimator.slot_end && dut.u_estimator.state == 4'(STATE_PASS2))
        pass2_slots++;
      if (dut.estimator_bank_enable && dut.estimator_bank_write)
        rows_written.push_back(int'(dut.estimator_bank_row));
    end else if (was_busy) begin
      end_cycle = cycle;
    end
    was_busy = dut.estimator_busy;

    if (dut.u_estimator.ram_enable && dut.u_estimator.ram_write)
      accumulators_written[dut.u_estimator.ram_address] = 1'b1;
  end

  // bus master
  // one transfer at a time, whose data phase ends when ahb_hreadyout is seen
  // high at a falling edge of hclk
  int transfer_start = 0;

  task automatic transfer(logic write, logic [13:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge hclk);
    #0.5;
    transfer_start = cycle;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(posedge hclk);
    #0.5;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    do
      @(negedge hclk);
    while (!ahb_hreadyout);
    check(!ahb_hresp, $sformatf("%s of %h answered with ERROR", write ? "write" : "read", addr));
    rdata = ahb_hrdata;
  endtask

  task automatic reg_write(logic [13:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(logic [13:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic row_write(int row, logic [63:0] data);
    reg_write(ADDR_BANK + 14'(8 * row), data[31:0]);
    reg_write(ADDR_BANK + 14'(8 * row + 4), data[63:32]);
  endtask

  task automatic poll(logic [13:0] addr, logic [31:0] mask, logic [31:0] expected, int limit, string what,
                      output logic [31:0] data);
    int first = cycle;
    do begin
      reg_read(addr, data);
      if ((data & mask) == expected)
        return;
    end while (cycle - first < limit);
    fail($sformatf("%s: %h reads %h after %0d cycles, expected %h under mask %h", what, addr, data, limit,
                   expected, mask));
    finish_run();
  endtask

  task automatic strobe();
    @(posedge clk);
    #0.25;
    frame_strobe = 1'b1;
    @(posedge clk);
    #0.25;
    frame_strobe = 1'b0;
  endtask

  // figures, each against its +expect_<name>=N
  task automatic judge(string name, int measured);
    int expected;
    $display("FIGURE replay_%s %0d", name, measured);
    if (!$value$plusargs({"expect_", name, "=%d"}, expected)) begin
      fail($sformatf("no expected value given for %s (+expect_%s=N)", name, name));
      return;
    end
    check(measured == expected, $sformatf("%s is %0d, expected %0d", name, measured, expected));
  endtask

  int depth;
  int profile = 45;
  int shift = 30;
  int profiles;
  int rows;
  int base_row;
  int terms;
  int bus_busy_start = -1;
  int bus_idle_done = -1;

  initial begin
    logic [31:0] data;
    int writeback;
    string written = "";

    void'($value$plusargs("profile=%d", profile));
    void'($value$plusargs("shift=%d", shift));

    // resets
    repeat (6) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    repeat (64) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    repeat (20) @(posedge hclk);

    // depth and profile range
    reg_read(ADDR_ID, data);
    depth = int'(data[15:8]);
    $display("ID %h, DEPTH %0d", data, depth);
    if (depth < 1 || depth > 3) begin
      fail($sformatf("ID %h gives no DEPTH of 1 to 3", data));
      finish_run();
    end
    check(data == id_value(depth), $sformatf("ID reads %h, expected %h", data, id_value(depth)));
    profiles = (depth == 3) ? 32 : 64;
    rows = profile_rows(depth);
    terms = term_count(depth);

    reg_write(ADDR_PROFILE_NEXT, 32'h3F);
    reg_read(ADDR_PROFILE_NEXT, data);
    check(data == 32'(profiles - 1), $sformatf("PROFILE_NEXT written 0x3F reads %h, expected %h", data, profiles - 1));

    profile = profile % profiles;
    base_row = rows * profile;
    check(coefficient_row(depth, profile, 0, 0) == base_row, "lane 0's first row begins the profile");

    // a clean profile with adaptation on
    for (int row = 0; row < rows; row++)
      row_write(base_row + row, 64'h0);
    reg_write(ADDR_ESTIMATOR, 32'(shift));
    reg_write(ADDR_CONTROL, 32'h2);
    reg_write(ADDR_PROFILE_NEXT, 32'(profile));
    poll(ADDR_PROFILE_STATUS, 32'h003F_0600, {10'h0, 6'(profile), 16'h0400}, BUS_LIMIT_CYCLES, "profile pending", data);
    strobe();
    poll(ADDR_PROFILE_STATUS, 32'h0000_013F, {23'h0, 1'b1, 2'b0, 6'(profile)}, BUS_LIMIT_CYCLES, "profile active and clean", data);

    // one valid block, then the replay seen through the bus
    reg_write(ADDR_CAPTURE, 32'h1);
    strobe();
    poll(ADDR_CAPTURE, 32'h0000_0004, 32'h4, 2 * BUS_LIMIT_CYCLES, "estimator busy after the block", data);
    bus_busy_start = transfer_start;
    forever begin
      reg_read(ADDR_CAPTURE, data);
      if (!data[2])
        break;
      bus_busy_start = transfer_start;
      if (cycle > start_cycle + 100_000) begin
        fail("estimator busy for 100,000 cycles");
        finish_run();
      end
    end
    bus_idle_done = cycle;

    check(data[4:3] == 2'b11, $sformatf("CAPTURE reads %h, expected the block complete and valid", data));
    check(data[13:8] == 6'(profile), $sformatf("CAPTURE gives profile %0d, expected %0d", data[13:8], profile));
    reg_read(ADDR_EST_STATUS, data);
    check(data[17:0] == 18'h10001, $sformatf("EST_STATUS reads %h, expected one step, last block stepped", data));

    // exact figures
    writeback = 0;
    for (int state = STATE_HOLD; state <= STATE_ROW_WRITE; state++)
      writeback += state_cycles[state];
    $display("profile %0d, shift %0d, block ends in cycle %0d, estimator busy from cycle %0d to %0d",
             profile, shift, block_end_cycle, start_cycle, end_cycle);
    $display("bus: estimator busy in a read started in cycle %0d, idle in a read ended in cycle %0d",
             bus_busy_start, bus_idle_done);
    check(replays == 1, $sformatf("%0d replays, expected one", replays));
    check(start_cycle == block_end_cycle + 1, "replay starts in the cycle after the block ends");
    check(busy_cycles == end_cycle - start_cycle, "busy cycles are one run");
    check(busy_cycles == state_cycles[STATE_PASS1] + state_cycles[STATE_MEANS] + state_cycles[STATE_PASS2]
                         + writeback + state_cycles[STATE_REQUEST], "busy cycles are the sum of the phases");
    check(bus_busy_start <= end_cycle && end_cycle <= bus_idle_done, "bus reads bracket the end of the replay");

    judge("cycles", busy_cycles);
    judge("pass1", state_cycles[STATE_PASS1]);
    judge("pass1_slots", pass1_slots);
    judge("means", state_cycles[STATE_MEANS]);
    judge("pass2", state_cycles[STATE_PASS2]);
    judge("pass2_slots", pass2_slots);
    judge("writeback", writeback);
    judge("request", state_cycles[STATE_REQUEST]);
    judge("bank_rows", rows_written.size());
    judge("accumulators", $countones(accumulators_written));

    foreach (rows_written[index])
      written = {written, $sformatf(" %0d", rows_written[index])};
    $display("bank rows written:%s", written);
    check(rows_written.size() == rows, $sformatf("%0d bank rows written, expected %0d", rows_written.size(), rows));
    foreach (rows_written[index])
      check(rows_written[index] == base_row + index,
            $sformatf("write-back row %0d is %0d, expected %0d", index, rows_written[index], base_row + index));
    check(accumulators_written == (32'h1 << (4 * terms)) - 32'h1,
          $sformatf("accumulator rows written %h, expected rows 0 to %0d", accumulators_written, 4 * terms - 1));

    finish_run();
  end

endmodule
