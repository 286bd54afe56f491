`timescale 1ns/1ps

module nlc_tb;

  import nlc_tb_pkg::*;

  localparam int HISTORY = 2048;
  localparam int SETS = 64;
  localparam int TRANSFERS = 128;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int TRANSFER_LIMIT = 40000;
  localparam int FAILURES_SHOWN = 40;

  // sample sources
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_NONZERO = 1;
  localparam int SOURCE_TONES = 2;
  localparam int SOURCE_FULL_SCALE = 3;
  localparam int SOURCE_VECTORS = 4;
  localparam int SOURCE_LARGE = 5;

  // coefficient styles
  localparam int STYLE_SMALL = 1;
  localparam int STYLE_MODERATE = 2;
  localparam int STYLE_FULL = 3;
  localparam int STYLE_HIGH = 4;
  localparam int STYLE_LOW = 5;
  localparam int STYLE_MINUS_ZERO = 6;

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
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // a second slave on the same bus, so that hready can be low for others
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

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
    .ahb_hready    (ahb_hready),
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
  real hclk_phase = 0.0;
  int seed = 1;
  string test = "workload";
  int depth = 2;
  int terms = 5;
  int profiles = 64;

  // results of the run
  longint checks = 0;
  longint failures = 0;
  string first_failure = "";
  bit finished = 1'b0;

  // random numbers, one stream for the samples and one for the sequence
  longint unsigned data_state = 64'h1;
  longint unsigned control_state = 64'h2;

  // cycle count of clk, increased at every rising edge
  int cycle = -1;

  // samples as presented, by sample index j = 4 cycle + lane
  int sample_history [HISTORY * 4];
  bit dither_history [HISTORY * 4];
  int set_history [HISTORY];
  int result_history [HISTORY * 4];
  int source = SOURCE_RANDOM;
  real tone_phase [2];
  real tone_step [2];
  real tone_amplitude [2];

  // coefficient sets; set 0 stays zero
  int set_coefficient [SETS][4][8];
  int current_set = 0;
  int free_set = 1;

  // frame strobes
  int strobe_requests = 0;
  int strobes_done = 0;
  int strobe_period = 0;
  int strobe_origin = 0;
  int strobe_count = 0;
  int last_strobe_cycle = -1;
  bit strobe_free = 1'b0;

  // expected state of the design
  logic [63:0] bank_model [256];
  bit bank_known [256];
  logic [31:0] held_low = 32'h0;
  bit model_pending = 1'b0;
  int model_pending_set = 0;
  int model_pending_profile = -1;
  int model_active = -1;
  bit model_clean = 1'b0;
  bit model_armed = 1'b0;
  bit model_capturing = 1'b0;
  int model_capture_start = 0;
  int model_capture_profile = -1;
  bit model_capture_valid = 1'b0;
  logic [4:0] model_capture_reasons = '0;
  int captures_ended = 0;
  bit model_last_valid = 1'b0;
  int model_last_profile = -1;
  bit model_estimator_busy = 1'b0;
  int model_estimator_start = 0;
  int model_step_profile = -1;
  bit model_adapt = 1'b0;
  bit model_bypass = 1'b0;
  int model_shift = 0;
  int model_steps = 0;
  bit model_stepped = 1'b0;
  bit model_skipped = 1'b0;
  logic [4:0] model_events = '0;
  bit model_reload_standing = 1'b0;
  bit uncertain = 1'b0;
  string uncertain_reason = "";

  // bypass as seen at the result ports
  bit bypass_before = 1'b0;
  bit bypass_after = 1'b0;
  int bypass_from = 0;
  int bypass_to = -1;

  // compute reset as seen at the result ports
  bit reset_window = 1'b1;
  int reset_assert_cycle = -100;
  bit reset_released = 1'b0;
  int reset_release_cycle = 0;
  bit lane_restarted [4];
  real reset_assert_time = 0.0;
  real reset_release_time = 0.0;
  int reset_set_cycle = -1;

  // result statistics
  bit stretch = 1'b0;
  longint stretch_cycles = 0;
  longint stretch_results = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int full_scale_high = 0;
  int full_scale_low = 0;

  // capture record and estimator reference
  bit record_on = 1'b0;
  int record_start = 0;
  bit record_done = 1'b0;
  bit record_step = 1'b0;
  int record_profile = -1;
  int capture_x [512][4];
  bit capture_s [512][4];
  int capture_y [512][4];
  longint accumulator [4][8];
  int accumulator_profile = -1;
  longint step_value [4][8];
  bit step_ready = 1'b0;
  int step_profile = -1;

  // model vectors: lane cycles, then a captured block for the estimator
  logic [159:0] lane_vector [336];
  logic [63:0] bank_image [256];
  logic [63:0] capture_image [1024];
  logic [63:0] step_image [84];
  int vector_mode = 0;
  int vector_index = 0;
  int vector_stop = 0;
  int vector_current = -1;
  bit vector_hold = 1'b1;
  bit vector_resume = 1'b0;
  int held_sample [4];
  bit held_dither [4];
  int vector_of_cycle [HISTORY];
  longint vector_checks = 0;
  longint model_total [4][3];
  longint model_mean [4][3];

  // bus transfers for the engine
  logic [1:0] transfer_trans [TRANSFERS];
  logic transfer_select [TRANSFERS];
  logic transfer_write [TRANSFERS];
  logic [13:0] transfer_addr [TRANSFERS];
  logic [2:0] transfer_size [TRANSFERS];
  logic [31:0] transfer_wdata [TRANSFERS];
  int transfer_other_wait [TRANSFERS];
  bit transfer_in_reset [TRANSFERS];
  logic [31:0] transfer_rdata [TRANSFERS];
  logic transfer_error [TRANSFERS];
  int transfer_state [TRANSFERS];
  int transfer_waits [TRANSFERS];
  real transfer_time [TRANSFERS];
  real transfer_end [TRANSFERS];
  int transfer_cycle [TRANSFERS];
  int transfer_end_cycle [TRANSFERS];
  int transfer_total = 0;
  int bus_reset_item = -1;
  int bus_reset_delay = 0;
  int bus_reset_length = 0;
  int bus_reset_wait = 0;
  int bus_resume_item = -1;
  real bus_rest_time = -1.0;
  real bus_release_time = -1.0;
  int bus_requests = 0;
  int bus_served = 0;
  event address_taken;

  // bus monitor
  bit monitor_on = 1'b0;
  bit monitor_reset_seen = 1'b0;
  bit monitor_phase = 1'b0;
  bit monitor_error_first = 1'b0;
  logic [13:0] monitor_addr = 14'h0;
  logic monitor_write = 1'b0;
  logic [2:0] monitor_size = WORD;
  real monitor_time = 0.0;
  int monitor_waits = 0;
  longint bus_transfers = 0;
  longint bus_errors = 0;
  longint bus_idles = 0;
  int longest_wait = 0;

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
    $display("FIGURE cycles %0d", cycle);
    $display("bus: %0d transfers, %0d ERROR responses, %0d IDLE or BUSY, longest wait %0d hclk cycles",
             bus_transfers, bus_errors, bus_idles, longest_wait);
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

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned data_random(int unsigned range);
    data_state ^= data_state << 13;
    data_state ^= data_state >> 7;
    data_state ^= data_state << 17;
    return int'(data_state % 64'(range));
  endfunction

  function automatic int unsigned control_random(int unsigned range);
    control_state ^= control_state << 13;
    control_state ^= control_state >> 7;
    control_state ^= control_state << 17;
    return int'(control_state % 64'(range));
  endfunction

  function automatic int control_range(int low, int high);
    return low + int'(control_random(high - low + 1));
  endfunction

  function automatic logic [31:0] control_word();
    logic [31:0] word;
    word[31:16] = 16'(control_random(65536));
    word[15:0] = 16'(control_random(65536));
    return word;
  endfunction

  // history access

  function automatic int history_sample(int j);
    return sample_history[((j % (HISTORY * 4)) + HISTORY * 4) % (HISTORY * 4)];
  endfunction

  function automatic bit history_dither(int j);
    return dither_history[((j % (HISTORY * 4)) + HISTORY * 4) % (HISTORY * 4)];
  endfunction

  function automatic int expected_result(int sample_cycle, int lane, bit bypass);
    int j;
    int s;
    j = 4 * sample_cycle + lane;
    s = set_history[sample_cycle % HISTORY];
    return lane_result(depth, bypass, history_sample(j), history_sample(j - 1), history_sample(j - 2),
                       set_coefficient[s][lane][0], set_coefficient[s][lane][1],
                       set_coefficient[s][lane][2], set_coefficient[s][lane][3],
                       set_coefficient[s][lane][4], set_coefficient[s][lane][5],
                       set_coefficient[s][lane][6], set_coefficient[s][lane][7]);
  endfunction

  // sum before saturation, to count the cases that saturate
  function automatic longint unsaturated_result(int sample_cycle, int lane);
    int j;
    int s;
    longint sum;
    j = 4 * sample_cycle + lane;
    s = set_history[sample_cycle % HISTORY];
    sum = 4 * longint'(history_sample(j));
    for (int k = 0; k < terms; k++)
      sum += longint'(weighted(term(depth, k, history_sample(j), history_sample(j - 1), history_sample(j - 2)),
                               set_coefficient[s][lane][k]));
    return sum;
  endfunction

  function automatic int bypass_state(int port_cycle);
    if (port_cycle < bypass_from)
      return int'(bypass_before);
    if (port_cycle <= bypass_to)
      return 2;
    return int'(bypass_after);
  endfunction

  // samples

  function automatic int tone_sample();
    real value;
    value = tone_amplitude[0] * $sin(tone_phase[0]) + tone_amplitude[1] * $sin(tone_phase[1]);
    tone_phase[0] += tone_step[0];
    tone_phase[1] += tone_step[1];
    if (tone_phase[0] > 6.283185307179586)
      tone_phase[0] -= 6.283185307179586;
    if (tone_phase[1] > 6.283185307179586)
      tone_phase[1] -= 6.283185307179586;
    return $rtoi(value + (value >= 0.0 ? 0.5 : -0.5));
  endfunction

  function automatic int next_sample(int lane, bit dither_bit);
    int value;
    case (source)
      SOURCE_NONZERO: begin
        value = int'(data_random(4095)) - 2047;
        if (value == 0)
          value = 2047;
      end
      SOURCE_TONES: begin
        value = tone_sample() + int'(data_random(9)) - 4 + (dither_bit ? 12 : -12);
      end
      SOURCE_FULL_SCALE: begin
        case (data_random(6))
          0, 1: value = 2047;
          2, 3: value = -2048;
          4: value = (data_random(2) == 0) ? 2046 : -2047;
          default: value = int'(data_random(4096)) - 2048;
        endcase
      end
      SOURCE_VECTORS: begin
        value = vector_sample(lane);
      end
      SOURCE_LARGE: begin
        value = 1024 + int'(data_random(1024));
        if (data_random(2) == 1)
          value = -value;
      end
      default: begin
        value = int'(data_random(4096)) - 2048;
      end
    endcase
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  function automatic bit strobe_outcome_known(output string why);
    why = "";
    if (uncertain) begin
      why = uncertain_reason;
      return 1'b0;
    end
    if (model_estimator_busy && cycle > model_estimator_start + 4000) begin
      if (model_armed) begin
        why = "an armed capture while the estimator may be ending";
        return 1'b0;
      end
      if (!model_pending && model_active == model_step_profile) begin
        why = "a reload that the estimator may request";
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic start_capture_record(int start, bit step, int profile);
    record_on = 1'b1;
    record_done = 1'b0;
    record_start = start;
    record_step = step;
    record_profile = profile;
  endtask

  task automatic handle_strobe(int c);
    bit swapped;
    string why;
    strobe_count++;
    last_strobe_cycle = c;
    if (strobe_free)
      return;
    if (!strobe_outcome_known(why))
      fail($sformatf("frame strobe in cycle %0d while its outcome is open: %s", c, why));
    swapped = 1'b0;
    if (model_pending) begin
      current_set = model_pending_set;
      model_active = model_pending_profile;
      model_pending = 1'b0;
      model_clean = 1'b1;
      swapped = 1'b1;
    end
    if (model_capturing && swapped) begin
      model_capture_valid = 1'b0;
      model_capture_reasons[EVENT_SWAP_IN_CAPTURE] = 1'b1;
    end
    if (model_armed && !model_capturing && !model_estimator_busy) begin
      model_armed = 1'b0;
      model_capturing = 1'b1;
      model_capture_start = c;
      model_capture_profile = model_active;
      model_capture_valid = model_clean && !model_bypass;
      model_capture_reasons = '0;
      model_capture_reasons[EVENT_UNCLEAN_CAPTURE] = !model_clean;
      model_capture_reasons[EVENT_BYPASS_IN_CAPTURE] = model_bypass;
      start_capture_record(c, model_adapt, model_active);
    end
  endtask

  task automatic end_capture();
    model_capturing = 1'b0;
    captures_ended++;
    model_last_valid = model_capture_valid;
    model_last_profile = model_capture_profile;
    model_events |= model_capture_reasons;
    record_step = model_adapt && model_capture_valid;
    if (model_adapt) begin
      if (model_capture_valid) begin
        model_estimator_busy = 1'b1;
        model_estimator_start = cycle;
        model_step_profile = model_capture_profile;
      end else begin
        model_stepped = 1'b0;
        model_skipped = 1'b1;
      end
    end
  endtask

  task automatic drive_samples();
    int c;
    bit strobe;
    int value;
    bit dither_bit;
    c = cycle;
    strobe = 1'b0;
    if (strobe_requests != strobes_done) begin
      strobe = 1'b1;
      strobes_done++;
    end else if (strobe_period > 0 && c >= strobe_origin && (c - strobe_origin) % strobe_period == 0) begin
      strobe = 1'b1;
    end
    if (source == SOURCE_VECTORS)
      vector_prepare();
    else
      vector_current = -1;
    vector_of_cycle[c % HISTORY] = vector_current;
    for (int lane = 0; lane < 4; lane++) begin
      dither_bit = data_random(2) == 1;
      if (source == SOURCE_VECTORS)
        dither_bit = vector_dither(lane);
      value = next_sample(lane, dither_bit);
      sample[lane] = value[11:0];
      dither[lane] = dither_bit;
      sample_history[(4 * c + lane) % (HISTORY * 4)] = value;
      dither_history[(4 * c + lane) % (HISTORY * 4)] = dither_bit;
    end
    if (source == SOURCE_VECTORS)
      vector_advance();
    frame_strobe = strobe;
    if (strobe)
      handle_strobe(c);
    if (c == reset_set_cycle)
      current_set = 0;
    set_history[c % HISTORY] = current_set;
    if (model_capturing && c == model_capture_start + 511)
      end_capture();
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(clk_period * 0.25);
    drive_samples();
  end

  // result checks

  task automatic check_results();
    int c;
    int sample_cycle;
    int observed;
    int expected;
    int other;
    int mode;
    bit ok;
    int n;
    c = cycle;
    sample_cycle = c - 5;
    if (c < 4)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(result[lane])) begin
        fail($sformatf("lane %0d result unknown", lane));
        continue;
      end
      observed = int'(signed'(result[lane]));
      result_history[(4 * c + lane) % (HISTORY * 4)] = observed;
      if (sample_cycle < 0)
        continue;
      mode = bypass_state(c);
      expected = expected_result(sample_cycle, lane, mode == 1);
      ok = observed == expected;
      if (mode == 2) begin
        other = expected_result(sample_cycle, lane, 1'b1);
        ok = ok || observed == other;
      end
      if (reset_window) begin
        if (c < reset_assert_cycle + 6) begin
          ok = ok || observed == 0;
        end else if (!reset_released || c <= reset_release_cycle + 5) begin
          ok = observed == 0;
          expected = 0;
        end else if (!lane_restarted[lane]) begin
          if (ok && observed != 0) begin
            lane_restarted[lane] = 1'b1;
          end else if (observed == 0 && (c <= reset_release_cycle + 10 || expected == 0)) begin
            ok = 1'b1;
          end else if (observed == 0) begin
            ok = 1'b0;
            fail($sformatf("lane %0d: results still zero %0d cycles after rst_n was released",
                           lane, c - reset_release_cycle));
            lane_restarted[lane] = 1'b1;
            ok = 1'b1;
          end
        end
      end
      checks++;
      if (!ok)
        fail($sformatf("lane %0d result %0d, expected %0d (sample %0d of cycle %0d, set %0d, bypass %0d)",
                       lane, observed, expected, history_sample(4 * sample_cycle + lane),
                       sample_cycle, set_history[sample_cycle % HISTORY], mode));
      if (vector_of_cycle[sample_cycle % HISTORY] >= 0) begin
        other = vector_result(vector_of_cycle[sample_cycle % HISTORY], lane);
        vector_checks++;
        checks++;
        if (observed != other)
          fail($sformatf("lane %0d result %0d, the model vector %0d gives %0d", lane, observed,
                         vector_of_cycle[sample_cycle % HISTORY], other));
        if (expected != other)
          fail($sformatf("lane %0d: bench reference %0d, the model vector %0d gives %0d", lane, expected,
                         vector_of_cycle[sample_cycle % HISTORY], other));
      end
      if (stretch)
        stretch_results++;
      if (expected == 8191 && unsaturated_result(sample_cycle, lane) > 8191 && mode == 0)
        saturated_high++;
      if (expected == -8192 && unsaturated_result(sample_cycle, lane) < -8192 && mode == 0)
        saturated_low++;
      if (mode == 1 && observed == 8188)
        full_scale_high++;
      if (mode == 1 && observed == -8192)
        full_scale_low++;
      if (record_on && sample_cycle >= record_start && sample_cycle < record_start + 512) begin
        n = sample_cycle - record_start;
        capture_x[n][lane] = history_sample(4 * sample_cycle + lane);
        capture_s[n][lane] = history_dither(4 * sample_cycle + lane);
        capture_y[n][lane] = observed;
      end
    end
    if (reset_window && reset_released && c > reset_release_cycle + 10)
      reset_window = 1'b0;
    if (stretch)
      stretch_cycles++;
    if (record_on && sample_cycle == record_start + 511) begin
      record_on = 1'b0;
      record_done = 1'b1;
      if (record_step)
        estimator_reference(record_profile);
    end
  endtask

  always @(posedge clk) begin
    #(clk_period * 0.75);
    check_results();
  end

  // latency, as the shift between samples and results that matches every result of a window
  function automatic int measure_latency(int from_cycle, int to_cycle);
    int found;
    bit all;
    int expected;
    found = -1;
    for (int shift = 1; shift <= 12; shift++) begin
      all = 1'b1;
      for (int c = from_cycle; c <= to_cycle && all; c++)
        for (int lane = 0; lane < 4; lane++) begin
          expected = expected_result(c - shift, lane, bypass_state(c) == 1);
          if (result_history[(4 * c + lane) % (HISTORY * 4)] != expected)
            all = 1'b0;
        end
      if (all && found < 0)
        found = shift;
    end
    return found;
  endfunction

  // estimator reference

  function automatic int capture_sign(int j);
    return capture_s[j / 4][j % 4] ? 1 : -1;
  endfunction

  function automatic int capture_output(int j);
    return capture_y[j / 4][j % 4];
  endfunction

  task automatic estimator_reference(int profile);
    longint total [4][3];
    longint mean [4][3];
    int cleaned [2048];
    longint error [3];
    int square_term [3];
    int cube_term [3];
    int j;
    for (int lane = 0; lane < 4; lane++)
      for (int m = 0; m < 3; m++)
        total[lane][m] = 0;
    for (int n = 1; n < 512; n++)
      for (int lane = 0; lane < 4; lane++)
        for (int m = 0; m < depth; m++) begin
          j = 4 * n + lane;
          total[lane][m] += capture_sign(j - m) * capture_output(j);
        end
    for (int lane = 0; lane < 4; lane++)
      for (int m = 0; m < depth; m++) begin
        mean[lane][m] = rnd(total[lane][m] * 513, 14);
        model_total[lane][m] = total[lane][m];
        model_mean[lane][m] = mean[lane][m];
      end
    for (j = 0; j < 2048; j++)
      cleaned[j] = int'(sat(rnd(16 * longint'(capture_output(j)) - capture_sign(j) * mean[j % 4][0], 6), 12));
    if (accumulator_profile != profile)
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 8; k++)
          accumulator[lane][k] = 0;
    for (int n = 1; n < 512; n++)
      for (int lane = 0; lane < 4; lane++) begin
        j = 4 * n + lane;
        for (int m = 0; m < depth; m++) begin
          error[m] = 16 * capture_sign(j - m) * longint'(capture_output(j)) - mean[lane][m];
          square_term[m] = square(cleaned[j - m]);
          cube_term[m] = int'(rnd(longint'(square_term[m]) * cleaned[j - m], 11));
        end
        for (int m = 0; m < depth; m++) begin
          accumulator[lane][2 * m] = sat(accumulator[lane][2 * m] + error[m] * cube_term[m], 46);
          accumulator[lane][2 * m + 1] = sat(accumulator[lane][2 * m + 1] + error[m] * square_term[m], 46);
        end
        for (int m = 1; m < depth; m++)
          accumulator[lane][2 * depth + m - 1] = sat(accumulator[lane][2 * depth + m - 1] + error[0] * cube_term[m], 46);
      end
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < terms; k++) begin
        if (model_shift == 0)
          step_value[lane][k] = accumulator[lane][k];
        else
          step_value[lane][k] = rnd(accumulator[lane][k], model_shift);
        accumulator[lane][k] = accumulator[lane][k] - (step_value[lane][k] <<< model_shift);
      end
    accumulator_profile = profile;
    step_profile = profile;
    step_ready = 1'b1;
  endtask

  // the step as it must land in the bank
  task automatic apply_step(int profile);
    int row;
    int position;
    int value;
    if (!step_ready || step_profile != profile) begin
      fail($sformatf("no estimator reference for profile %0d", profile));
      return;
    end
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < terms; k++) begin
        row = coefficient_row(depth, profile, lane, k);
        position = coefficient_bit(depth, k);
        value = int'(sat(longint'(field10(bank_model[row], position)) - step_value[lane][k], 10));
        bank_model[row] = put_field10(bank_model[row], position, value);
      end
    step_ready = 1'b0;
  endtask

  // bus engine: runs transfer_trans and the rest as one pipelined sequence of address phases

  task automatic clear_transfers();
    transfer_total = 0;
    bus_reset_item = -1;
    bus_reset_delay = 0;
    bus_reset_length = 0;
    bus_reset_wait = 0;
    bus_resume_item = -1;
  endtask

  function automatic int add_transfer(logic [1:0] trans, logic select, logic write, logic [13:0] addr,
                                      logic [2:0] size, logic [31:0] wdata);
    int index;
    index = transfer_total;
    transfer_trans[index] = trans;
    transfer_select[index] = select;
    transfer_write[index] = write;
    transfer_addr[index] = addr;
    transfer_size[index] = size;
    transfer_wdata[index] = wdata;
    transfer_other_wait[index] = 0;
    transfer_in_reset[index] = 1'b0;
    transfer_rdata[index] = 32'h0;
    transfer_error[index] = 1'b0;
    transfer_state[index] = 0;
    transfer_waits[index] = 0;
    transfer_time[index] = 0.0;
    transfer_end[index] = 0.0;
    transfer_cycle[index] = 0;
    transfer_end_cycle[index] = 0;
    transfer_total++;
    return index;
  endfunction

  task automatic bus_align();
    if ($realtime != bus_rest_time) begin
      @(posedge hclk);
      #(hclk_period * 0.2);
    end
  endtask

  task automatic present(int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_hwrite = 1'b0;
      return;
    end
    ahb_hsel = transfer_select[index];
    ahb_htrans = transfer_trans[index];
    ahb_hwrite = transfer_write[index];
    ahb_haddr = transfer_addr[index];
    ahb_hsize = transfer_size[index];
  endtask

  task automatic run_transfers();
    int next;
    int phase;
    int step;
    int reset_start;
    int reset_left;
    int other_left;
    int waited;
    bit in_reset;
    bit presented;
    bit reset_taken;
    logic ready;
    logic response;
    logic [31:0] data;
    next = 0;
    phase = -1;
    step = 0;
    reset_start = -1;
    reset_left = 0;
    other_left = 0;
    waited = 0;
    reset_taken = 1'b0;
    bus_align();
    forever begin
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          hresetn = 1'b1;
          bus_release_time = $realtime;
        end
      end
      if (step == reset_start) begin
        hresetn = 1'b0;
        reset_left = bus_reset_length;
        reset_taken = 1'b1;
        if (bus_resume_item >= 0)
          next = bus_resume_item;
        if (phase >= 0)
          transfer_state[phase] = 2;
        phase = -1;
      end
      in_reset = hresetn == 1'b0;
      if (bus_resume_item >= 0 && next == bus_resume_item && !reset_taken && reset_start < 0)
        next = transfer_total;
      presented = next < transfer_total && (!in_reset || transfer_in_reset[next]);
      present(presented ? next : -1);
      if (phase >= 0 && transfer_select[phase])
        ahb_hwdata = transfer_wdata[phase];
      other_phase = phase >= 0 && !transfer_select[phase];
      other_ready = other_left == 0;

      #(hclk_period * 0.6);
      ready = ahb_hready;
      response = ahb_hresp;
      data = ahb_hrdata;
      if (in_reset) begin
        if (presented) begin
          transfer_state[next] = 3;
          next++;
        end
      end else if (ready === 1'b1) begin
        if (phase >= 0) begin
          transfer_state[phase] = 1;
          transfer_rdata[phase] = data;
          transfer_error[phase] = transfer_select[phase] ? response : 1'b0;
          transfer_end[phase] = $realtime;
          transfer_end_cycle[phase] = cycle;
        end
        phase = -1;
        waited = 0;
        if (presented) begin
          transfer_time[next] = $realtime;
          transfer_cycle[next] = cycle;
          if (transfer_trans[next][1]) begin
            phase = next;
            other_left = transfer_other_wait[next];
          end else begin
            transfer_state[next] = 1;
          end
          if (next == bus_reset_item && bus_reset_wait == 0)
            reset_start = step + bus_reset_delay;
          -> address_taken;
          next++;
        end
      end else begin
        waited++;
        if (phase >= 0)
          transfer_waits[phase]++;
        if (phase >= 0 && (phase == bus_reset_item || bus_reset_item == -2) && bus_reset_wait > 0 &&
            transfer_waits[phase] == bus_reset_wait && reset_start < 0)
          reset_start = step + 1;
        if (other_left > 0)
          other_left--;
        if (waited > TRANSFER_LIMIT)
          abort($sformatf("bus transfer at %h waited more than %0d hclk cycles",
                          phase >= 0 ? transfer_addr[phase] : 14'h0, TRANSFER_LIMIT));
      end

      @(posedge hclk);
      #(hclk_period * 0.2);
      step++;
      if (next >= transfer_total && phase < 0 && reset_left == 0 && (reset_start < 0 || step > reset_start))
        break;
    end
    present(-1);
    other_phase = 1'b0;
    other_ready = 1'b1;
    bus_rest_time = $realtime;
  endtask

  // one process runs the engine, so that its code stands once
  task automatic bus_run();
    bus_requests++;
    wait (bus_served == bus_requests);
  endtask

  initial begin
    forever begin
      wait (bus_served != bus_requests);
      run_transfers();
      bus_served = bus_requests;
    end
  end

  task automatic bus_transfer(logic write, logic [13:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] rdata, output logic error);
    int index;
    clear_transfers();
    index = add_transfer(NONSEQ, 1'b1, write, addr, size, wdata);
    bus_run();
    rdata = transfer_rdata[index];
    error = transfer_error[index];
  endtask

  task automatic do_reg_read(logic [13:0] addr, output logic [31:0] data);
    logic error;
    bus_transfer(1'b0, addr, 32'h0, WORD, data, error);
    check(error === 1'b0, $sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic do_reg_write(logic [13:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bus_transfer(1'b1, addr, data, WORD, unused, error);
    check(error === 1'b0, $sformatf("write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic do_expect_read(logic [13:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    do_reg_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, expected, mask));
  endtask

  task automatic do_expect_error(logic write, logic [13:0] addr, logic [2:0] size, string what);
    logic [31:0] data;
    logic error;
    bus_transfer(write, addr, control_word(), size, data, error);
    check(error === 1'b1, $sformatf("%s at %h (size %b, write %0d) answered OKAY", what, addr, size, write));
  endtask

  // bus monitor, at the end of every hclk cycle

  function automatic bit decode_error(logic [13:0] addr, logic write, logic [2:0] size);
    if (size != WORD)
      return 1'b1;
    if (addr[1:0] != 2'b00)
      return 1'b1;
    if (addr < 14'h0020)
      return write && (addr == ADDR_ID || addr == ADDR_PROFILE_STATUS || addr == ADDR_EST_STATUS);
    if (addr < 14'h0800)
      return 1'b1;
    if (addr < 14'h1000)
      return 1'b0;
    if (addr < 14'h2000)
      return 1'b1;
    return write;
  endfunction

  // SRAM words never written may read unknown in a four-state simulation
  function automatic bit read_defined(logic [13:0] addr);
    if (addr < 14'h0020)
      return 1'b1;
    if (addr < 14'h1000)
      return bank_known[(addr - ADDR_BANK) / 8];
    return captures_ended > 0;
  endfunction

  // 0: by address, 1: ERROR for the compute reset, 2: either. The slave sees rst_n through a
  // synchronizer on each side.
  function automatic int reset_response(real start, real stop);
    real seen;
    real released;
    seen = reset_assert_time + 6.0 * clk_period + 3.0 * hclk_period;
    released = reset_release_time + 10.0 * clk_period + 8.0 * hclk_period;
    if (reset_assert_time <= stop && start < seen)
      return 2;
    if (start >= seen && (!reset_released || start <= reset_release_time))
      return 1;
    if (reset_released && start > reset_release_time && start <= released)
      return 2;
    return 0;
  endfunction

  task automatic end_monitored_transfer(bit error);
    int rule;
    bit expected;
    bus_transfers++;
    if (error)
      bus_errors++;
    if (monitor_waits > longest_wait)
      longest_wait = monitor_waits;
    rule = reset_response(monitor_time, $realtime);
    expected = decode_error(monitor_addr, monitor_write, monitor_size);
    if (rule == 1)
      expected = 1'b1;
    if (rule != 2)
      check(error == expected,
            $sformatf("%s of %h (size %b) answered %s, expected %s", monitor_write ? "write" : "read",
                      monitor_addr, monitor_size, error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
    if (!monitor_write && !error && read_defined(monitor_addr))
      check(!$isunknown(ahb_hrdata), $sformatf("read data of %h unknown", monitor_addr));
  endtask

  task automatic monitor_bus();
    logic ready_out;
    logic response;
    bit error_first;
    ready_out = ahb_hreadyout;
    response = ahb_hresp;
    error_first = 1'b0;
    if (!monitor_on && monitor_reset_seen)
      monitor_on = 1'b1;
    if (monitor_on) begin
      if (monitor_reset_seen) begin
        check(ready_out === 1'b1 && response === 1'b0, "hreadyout high and hresp low while hresetn is low");
      end else if (!monitor_phase) begin
        check(ready_out === 1'b1 && response === 1'b0, "hreadyout high and hresp low with no transfer in its data phase");
      end else if (response === 1'b1 && ready_out === 1'b0) begin
        if (monitor_error_first)
          fail($sformatf("ERROR response to %h held hreadyout low for two cycles", monitor_addr));
        error_first = 1'b1;
      end else if (response === 1'b1 && ready_out === 1'b1) begin
        check(monitor_error_first, $sformatf("ERROR response to %h without its first cycle", monitor_addr));
        end_monitored_transfer(1'b1);
      end else if (response === 1'b0 && ready_out === 1'b1) begin
        check(!monitor_error_first, $sformatf("ERROR response to %h ended after one cycle", monitor_addr));
        end_monitored_transfer(1'b0);
      end else if (response === 1'b0 && ready_out === 1'b0) begin
        check(!monitor_error_first, $sformatf("ERROR response to %h ended after one cycle", monitor_addr));
        monitor_waits++;
      end else begin
        fail("hreadyout or hresp unknown");
      end
    end

    // what the coming edge does
    monitor_reset_seen = hresetn !== 1'b1;
    if (hresetn !== 1'b1) begin
      monitor_phase = 1'b0;
      monitor_error_first = 1'b0;
    end else if (ahb_hready === 1'b1) begin
      monitor_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b0)
        bus_idles++;
      monitor_addr = ahb_haddr;
      monitor_write = ahb_hwrite;
      monitor_size = ahb_hsize;
      monitor_time = $realtime;
      monitor_waits = 0;
      monitor_error_first = 1'b0;
    end else begin
      monitor_error_first = error_first;
    end
  endtask

  always @(posedge hclk) begin
    #(hclk_period * 0.8);
    monitor_bus();
  end

  // time

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_period * 0.5);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(posedge clk);
    #(clk_period * 0.5);
  endtask

  task automatic request_strobe();
    strobe_requests++;
    while (strobes_done != strobe_requests)
      @(posedge clk);
    #(clk_period * 0.5);
  endtask

  // wait_until_cycle can end a cycle late, so the last cycles are counted from where it ended
  task automatic strobe_in_cycle(int target);
    wait_until_cycle(target - 3);
    wait_cycles(target - 1 - cycle);
    request_strobe();
  endtask

  task automatic wait_strobe();
    int seen;
    seen = strobe_count;
    while (strobe_count == seen)
      @(posedge clk);
    #(clk_period * 0.5);
  endtask

  task automatic set_uncertain(string why);
    uncertain = 1'b1;
    uncertain_reason = why;
  endtask

  task automatic clear_uncertain();
    uncertain = 1'b0;
    uncertain_reason = "";
  endtask

  // resets

  task automatic model_compute_reset();
    reset_set_cycle = cycle + 1;
    model_pending = 1'b0;
    model_active = -1;
    model_clean = 1'b0;
    model_armed = 1'b0;
    model_capturing = 1'b0;
    model_estimator_busy = 1'b0;
    model_step_profile = -1;
    model_adapt = 1'b0;
    model_bypass = 1'b0;
    model_steps = 0;
    model_stepped = 1'b0;
    model_skipped = 1'b0;
    model_last_valid = 1'b0;
    model_last_profile = -1;
    model_events = '0;
    model_reload_standing = 1'b0;
    held_low = 32'h0;
    accumulator_profile = -1;
    step_ready = 1'b0;
    record_on = 1'b0;
    clear_uncertain();
    bypass_before = bypass_state(cycle) == 1;
    bypass_after = 1'b0;
    bypass_from = cycle;
    bypass_to = cycle + 6;
    reset_window = 1'b1;
    reset_assert_cycle = cycle;
    reset_released = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      lane_restarted[lane] = 1'b0;
    reset_assert_time = $realtime;
  endtask

  task automatic assert_compute_reset();
    rst_n = 1'b0;
    model_compute_reset();
  endtask

  task automatic release_compute_reset();
    rst_n = 1'b1;
    reset_released = 1'b1;
    reset_release_cycle = cycle;
    reset_release_time = $realtime;
  endtask

  // a pulse of rst_n that starts and ends at a fraction of a clk cycle
  task automatic compute_reset_pulse(int length, real fraction);
    @(posedge clk);
    #(clk_period * fraction);
    assert_compute_reset();
    repeat (length) @(posedge clk);
    #(clk_period * fraction);
    release_compute_reset();
  endtask

  // transfers get ERROR until the slave has seen the release of rst_n
  task automatic do_wait_compute_release();
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bus_transfer(1'b0, ADDR_ID, 32'h0, WORD, data, error);
      if (error === 1'b0)
        return;
    end
    abort("the slave never saw the release of rst_n");
  endtask

  task automatic do_check_reset_registers(string when);
    do_expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, {"CONTROL after ", when});
    do_expect_read(ADDR_PROFILE_STATUS, 32'h0000_0F00, 32'h0, {"PROFILE_STATUS flags after ", when});
    do_expect_read(ADDR_CAPTURE, 32'h0000_001F, 32'h0, {"CAPTURE flags after ", when});
    do_expect_read(ADDR_EST_STATUS, 32'hFFFF_FFFF, 32'h0, {"EST_STATUS after ", when});
    do_expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, {"EVENTS after ", when});
  endtask

  task automatic do_start_up();
    logic [31:0] id;
    reset_window = 1'b1;
    reset_assert_cycle = -100;
    reset_released = 1'b0;
    reset_assert_time = 0.0;
    for (int lane = 0; lane < 4; lane++)
      lane_restarted[lane] = 1'b0;
    repeat (6) @(posedge hclk);
    #(hclk_period * 0.2);
    hresetn = 1'b1;
    bus_rest_time = $realtime;
    wait_until_cycle(64);
    #(clk_period * 0.1);
    release_compute_reset();
    do_wait_compute_release();
    do_reg_read(ADDR_ID, id);
    check(id[31:16] === 16'h4E4C && id[7:0] === 8'h01, $sformatf("ID reads %h", id));
    depth = int'(id[15:8]);
    if (depth < 1 || depth > 3)
      abort($sformatf("ID gives DEPTH %0d", depth));
    terms = term_count(depth);
    profiles = (depth == 3) ? 32 : 64;
    $display("DEPTH %0d, %0d terms a lane, hclk phase %0.3f ns, seed %0d", depth, terms, hclk_phase, seed);
    do_check_reset_registers("reset");
  endtask

  // bank rows

  function automatic logic [13:0] row_addr(int row, bit high);
    logic [13:0] addr;
    addr = ADDR_BANK + 14'(8 * row) + (high ? 14'h4 : 14'h0);
    return addr;
  endfunction

  function automatic bit row_in_profile(int row, int profile);
    if (profile < 0)
      return 1'b0;
    return row / profile_rows(depth) == profile;
  endfunction

  task automatic note_row_written(int row, logic [63:0] value);
    bank_model[row] = value;
    bank_known[row] = 1'b1;
    if (row_in_profile(row, model_active)) begin
      model_clean = 1'b0;
      if (model_capturing) begin
        model_capture_valid = 1'b0;
        model_capture_reasons[EVENT_UNCLEAN_CAPTURE] = 1'b1;
      end
    end
  endtask

  task automatic do_write_row(int row, logic [63:0] value);
    do_reg_write(row_addr(row, 1'b0), value[31:0]);
    held_low = value[31:0];
    do_reg_write(row_addr(row, 1'b1), value[63:32]);
    note_row_written(row, value);
  endtask

  task automatic do_read_row(int row, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    do_reg_read(row_addr(row, 1'b0), low);
    do_reg_read(row_addr(row, 1'b1), high);
    value = {high, low};
  endtask

  task automatic do_check_row(int row, string what);
    logic [63:0] value;
    do_read_row(row, value);
    if (!bank_known[row]) begin
      bank_model[row] = value;
      bank_known[row] = 1'b1;
      return;
    end
    check(value === bank_model[row],
          $sformatf("%s: bank row %0d reads %h, expected %h", what, row, value, bank_model[row]));
  endtask

  task automatic do_check_rows(int first, int last, string what);
    for (int row = first; row <= last; row++)
      do_check_row(row, what);
  endtask

  // coefficients with a Booth digit of minus zero (bits 111)
  function automatic bit minus_zero_digit(int coefficient);
    logic [9:0] field;
    field = coefficient[9:0];
    for (int digit = 1; digit < 5; digit++)
      if (field[2 * digit - 1 +: 3] == 3'b111)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int minus_zero_value();
    logic [9:0] field;
    int digit;
    case (control_random(6))
      0: field = 10'b11_1111_1111;
      1: field = 10'b11_1111_1101;
      2: field = 10'b11_1111_1011;
      3: field = 10'b11_1011_1111;
      default: begin
        field = 10'(control_random(1024));
        digit = control_range(1, 4);
        field[2 * digit - 1 +: 3] = 3'b111;
      end
    endcase
    return int'(signed'(field));
  endfunction

  function automatic int style_value(int style);
    case (style)
      STYLE_SMALL: return control_range(-16, 16);
      STYLE_MODERATE: return control_range(-96, 96);
      STYLE_HIGH: return 511;
      STYLE_LOW: return -512;
      STYLE_MINUS_ZERO: return minus_zero_value();
      default: return control_range(-512, 511);
    endcase
  endfunction

  // coefficients by style; STYLE_HIGH pushes full-scale positive samples up, STYLE_LOW negative ones down
  task automatic do_make_profile(int profile, int style, bit random_unused);
    logic [63:0] row_value [8];
    int row;
    int value;
    int rows;
    rows = profile_rows(depth);
    for (int r = 0; r < rows; r++)
      row_value[r] = random_unused ? ({control_word(), control_word()} & unused_mask(depth, r)) : 64'h0;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < terms; k++) begin
        value = style_value(style);
        if (style == STYLE_LOW)
          value = (k < 2 * depth && k % 2 == 1) ? 511 : -512;
        row = coefficient_row(depth, profile, lane, k) - rows * profile;
        row_value[row] = put_field10(row_value[row], coefficient_bit(depth, k), value);
      end
    for (int r = 0; r < rows; r++)
      do_write_row(rows * profile + r, row_value[r]);
  endtask

  function automatic int set_from_bank(int profile);
    int s;
    int row;
    s = free_set;
    free_set = (free_set == SETS - 1) ? 1 : free_set + 1;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 8; k++) begin
        set_coefficient[s][lane][k] = 0;
        if (k < terms) begin
          row = coefficient_row(depth, profile, lane, k);
          if (!bank_known[row])
            fail($sformatf("bench loads profile %0d with row %0d unknown", profile, row));
          set_coefficient[s][lane][k] = field10(bank_model[row], coefficient_bit(depth, k));
        end
      end
    return s;
  endfunction

  // loader and strobes

  task automatic do_poll_status(logic [13:0] addr, logic [31:0] mask, logic [31:0] expected, int limit,
                             int gap, string what, output logic [31:0] data);
    for (int attempt = 0; attempt < limit; attempt++) begin
      do_reg_read(addr, data);
      if ((data & mask) === (expected & mask))
        return;
      if (gap > 0)
        wait_cycles(gap);
    end
    fail($sformatf("%s: %h still reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  function automatic logic [31:0] status_loaded(int profile);
    logic [31:0] value;
    value = 32'h0;
    value[10] = 1'b1;
    value[21:16] = 6'(profile);
    return value;
  endfunction

  task automatic do_load_profile(int profile);
    logic [31:0] status;
    set_uncertain($sformatf("profile %0d loading", profile));
    do_reg_write(ADDR_PROFILE_NEXT, 32'(profile));
    if (model_reload_standing) begin
      model_events[EVENT_RELOAD_CANCELLED] = 1'b1;
      model_reload_standing = 1'b0;
    end
    do_poll_status(ADDR_PROFILE_STATUS, 32'h003F_0600, status_loaded(profile), 50, 0,
                $sformatf("load of profile %0d", profile), status);
    model_pending = 1'b1;
    model_pending_profile = profile;
    model_pending_set = set_from_bank(profile);
    clear_uncertain();
  endtask

  task automatic do_swap_profile(int profile);
    do_load_profile(profile);
    request_strobe();
    do_check_profile_status(profile, 1'b1);
  endtask

  task automatic do_check_profile_status(int profile, bit clean);
    logic [31:0] expected;
    expected = 32'h0;
    expected[5:0] = 6'(profile);
    expected[8] = clean;
    do_expect_read(ADDR_PROFILE_STATUS, 32'h0000_073F, expected, $sformatf("PROFILE_STATUS with profile %0d active", profile));
  endtask

  task automatic do_write_control(bit bypass, bit adapt);
    if (bypass != bypass_after) begin
      while (cycle <= bypass_to)
        wait_cycles(1);
      bypass_before = bypass_after;
      bypass_after = bypass;
      bypass_from = cycle;
      bypass_to = NEVER;
    end
    if (bypass && model_capturing) begin
      model_capture_valid = 1'b0;
      model_capture_reasons[EVENT_BYPASS_IN_CAPTURE] = 1'b1;
    end
    model_bypass = bypass;
    model_adapt = adapt;
    do_reg_write(ADDR_CONTROL, {30'h0, adapt, bypass});
    if (bypass_to == NEVER)
      bypass_to = cycle + 8;
  endtask

  task automatic do_write_shift(int shift);
    do_reg_write(ADDR_ESTIMATOR, 32'(shift));
    model_shift = shift > 45 ? 45 : shift;
  endtask

  // capture and estimator

  task automatic do_arm_capture();
    set_uncertain("capture arm");
    do_reg_write(ADDR_CAPTURE, 32'h1);
    do_expect_read(ADDR_CAPTURE, 32'h11, 32'h01, "CAPTURE after an arm");
    model_armed = 1'b1;
    clear_uncertain();
  endtask

  task automatic do_wait_capture_complete();
    logic [31:0] data;
    wait_until_cycle(model_capture_start + 530);
    do_poll_status(ADDR_CAPTURE, 32'h12, 32'h10, 50, 20, "end of capture", data);
    check(data[3] === model_last_valid,
          $sformatf("CAPTURE last block valid %b, expected %b", data[3], model_last_valid));
    if (model_last_profile >= 0)
      check(data[13:8] === 6'(model_last_profile),
            $sformatf("CAPTURE gives profile %0d for the capture, expected %0d", data[13:8], model_last_profile));
  endtask

  function automatic logic [31:0] est_status(int steps, bit stepped, bit skipped);
    logic [31:0] value;
    value = 32'h0;
    value[15:0] = 16'(steps);
    value[16] = stepped;
    value[17] = skipped;
    return value;
  endfunction

  // a reload request that the loader did not carry out may stand until a next-profile write
  task automatic do_note_reload_request();
    logic [31:0] data;
    do_reg_read(ADDR_PROFILE_STATUS, data);
    model_reload_standing = data[11] === 1'b1;
  endtask

  // waits for the end of the estimator, checks its step and the reload that follows
  task automatic do_finish_step(bit reload_expected);
    logic [31:0] data;
    int profile;
    profile = model_step_profile;
    if (reload_expected)
      set_uncertain("reload after a step");
    do_poll_status(ADDR_CAPTURE, 32'h4, 32'h0, 400, 100, "end of estimator", data);
    model_estimator_busy = 1'b0;
    apply_step(profile);
    if (model_active == profile)
      model_clean = 1'b0;
    model_steps++;
    model_stepped = 1'b1;
    model_skipped = 1'b0;
    do_expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(model_steps, 1'b1, 1'b0), "EST_STATUS after a step");
    if (reload_expected) begin
      do_poll_status(ADDR_PROFILE_STATUS, 32'h003F_0E00, status_loaded(profile), 50, 0, "reload after a step", data);
      model_pending = 1'b1;
      model_pending_profile = profile;
      model_pending_set = set_from_bank(profile);
      check(data[8] === 1'b0, "PROFILE_STATUS clean after the estimator rewrote the active profile");
      clear_uncertain();
    end else begin
      do_note_reload_request();
    end
    for (int r = 0; r < profile_rows(depth); r++)
      do_check_row(profile * profile_rows(depth) + r, $sformatf("profile %0d after the estimator step", profile));
  endtask

  function automatic logic [63:0] capture_row(int lane, int row);
    logic [63:0] value;
    value = 64'h0;
    value[13:0] = 14'(capture_y[2 * row][lane]);
    value[25:14] = 12'(capture_x[2 * row][lane]);
    value[26] = capture_s[2 * row][lane];
    value[40:27] = 14'(capture_y[2 * row + 1][lane]);
    value[52:41] = 12'(capture_x[2 * row + 1][lane]);
    value[53] = capture_s[2 * row + 1][lane];
    return value;
  endfunction

  function automatic logic [13:0] capture_addr(int lane, int row, bit high);
    logic [13:0] addr;
    addr = ADDR_CAPTURE_BANK + 14'(12'h800 * lane) + 14'(8 * row) + (high ? 14'h4 : 14'h0);
    return addr;
  endfunction

  task automatic do_check_capture_row(int lane, int row);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    if (!record_done)
      fail("capture bank checked before the bench recorded the block");
    expected = capture_row(lane, row);
    do_reg_read(capture_addr(lane, row, 1'b0), low);
    do_reg_read(capture_addr(lane, row, 1'b1), high);
    check({high, low} === expected,
          $sformatf("capture lane %0d row %0d reads %h, expected %h", lane, row, {high, low}, expected));
  endtask

  task automatic do_check_capture_sample(int rows);
    for (int lane = 0; lane < 4; lane++) begin
      do_check_capture_row(lane, 0);
      do_check_capture_row(lane, 255);
      for (int n = 0; n < rows; n++)
        do_check_capture_row(lane, control_range(1, 254));
    end
  endtask

  task automatic do_check_events(logic [4:0] expected, string what);
    do_expect_read(ADDR_EVENTS, 32'h1F, {27'h0, expected}, what);
  endtask

  task automatic do_clear_events(logic [4:0] bits);
    do_reg_write(ADDR_EVENTS, {27'h0, bits});
    model_events &= ~bits;
  endtask

  // model vectors

  function automatic void vector_prepare();
    if (vector_resume) begin
      vector_hold = 1'b0;
      vector_resume = 1'b0;
    end
    vector_current = (!vector_hold && vector_index < vector_stop) ? vector_index : -1;
  endfunction

  function automatic int vector_sample(int lane);
    int k;
    logic [11:0] bits;
    k = vector_current;
    if (k < 0)
      return held_sample[lane];
    if (vector_mode == 0)
      bits = lane_vector[k][32 * lane + 16 +: 12];
    else
      bits = capture_image[256 * lane + k / 2][27 * (k % 2) + 14 +: 12];
    held_sample[lane] = int'(signed'(bits));
    return held_sample[lane];
  endfunction

  function automatic bit vector_dither(int lane);
    int k;
    k = vector_current;
    if (k < 0)
      return held_dither[lane];
    if (vector_mode == 0)
      held_dither[lane] = lane_vector[k][32 * lane + 28];
    else
      held_dither[lane] = capture_image[256 * lane + k / 2][27 * (k % 2) + 26];
    return held_dither[lane];
  endfunction

  function automatic void vector_advance();
    if (vector_current >= 0) begin
      vector_index++;
      if (vector_index == vector_stop)
        vector_hold = 1'b1;
    end
  endfunction

  function automatic int vector_result(int k, int lane);
    logic [13:0] bits;
    if (vector_mode == 0)
      bits = lane_vector[k][32 * lane +: 14];
    else
      bits = capture_image[256 * lane + k / 2][27 * (k % 2) +: 14];
    return int'(signed'(bits));
  endfunction

  function automatic bit file_present(string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string suffix;
    suffix = $sformatf("_depth%0d.hex", depth);
    if (!file_present({"tests/cases/lane", suffix}) || !file_present({"tests/cases/bank", suffix}) ||
        !file_present({"tests/cases/capture", suffix}) || !file_present({"tests/cases/step", suffix}))
      abort({"model vectors missing in tests/cases for", suffix});
    for (int k = 0; k < 336; k++)
      lane_vector[k] = {160{1'b1}};
    for (int k = 0; k < 84; k++)
      step_image[k] = {64{1'b1}};
    $readmemh({"tests/cases/lane", suffix}, lane_vector);
    $readmemh({"tests/cases/bank", suffix}, bank_image);
    $readmemh({"tests/cases/capture", suffix}, capture_image);
    $readmemh({"tests/cases/step", suffix}, step_image);
    for (int k = 0; k < 336; k++)
      if (lane_vector[k][159:137] !== '0)
        abort($sformatf("lane vector %0d not read", k));
    if (step_image[0] === {64{1'b1}} || step_image[3 + 2 * profile_rows(depth) + 4 * terms + 8 * depth - 1] === {64{1'b1}})
      abort("step vector not read");
  endtask

  // drives the model's captured block through the ports, starting a capture with its first cycle
  task automatic capture_model_block(bit adapt);
    int profile;
    int rows;
    profile = int'(step_image[1]);
    rows = profile_rows(depth);
    for (int r = 0; r < rows; r++)
      write_row(profile * rows + r, step_image[3 + r]);
    write_shift(int'(step_image[0]));
    write_control(1'b0, adapt);
    load_profile(profile);
    arm_capture();
    for (int lane = 0; lane < 4; lane++) begin
      held_sample[lane] = int'(signed'(step_image[2][12 * lane +: 12]));
      held_dither[lane] = 1'b0;
    end
    vector_checks = 0;
    vector_mode = 1;
    vector_index = 0;
    vector_stop = 512;
    vector_hold = 1'b1;
    source = SOURCE_VECTORS;
    wait_cycles(3);
    vector_resume = 1'b1;
    request_strobe();
    check(model_capturing && model_capture_start == last_strobe_cycle, "capture of the model's block started");
    while (vector_index < vector_stop)
      wait_cycles(1);
    source = SOURCE_RANDOM;
    wait_cycles(12);
    check(vector_checks == 512 * 4, $sformatf("%0d of %0d results of the model's block compared", vector_checks,
                                              512 * 4));
  endtask

  // the bench's estimator reference against the model's step of the same block
  task automatic compare_model_step();
    int rows;
    int base;
    logic [63:0] value;
    rows = profile_rows(depth);
    base = 3 + 2 * rows + 4 * terms;
    for (int lane = 0; lane < 4; lane++)
      for (int m = 0; m < depth; m++) begin
        check(model_total[lane][m] == longint'(signed'(step_image[base + depth * lane + m])),
              $sformatf("pass 1 sum of lane %0d delay %0d: bench %0d, model %0d", lane, m, model_total[lane][m],
                        longint'(signed'(step_image[base + depth * lane + m]))));
        check(model_mean[lane][m] == longint'(signed'(step_image[base + 4 * depth + depth * lane + m])),
              $sformatf("pass 1 mean of lane %0d delay %0d: bench %0d, model %0d", lane, m, model_mean[lane][m],
                        longint'(signed'(step_image[base + 4 * depth + depth * lane + m]))));
      end
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < terms; k++) begin
        value = step_image[3 + 2 * rows + terms * lane + k];
        check(accumulator[lane][k] == longint'(signed'(value[45:0])),
              $sformatf("remaining accumulator of lane %0d term %0d: bench %0d, model %0d", lane, k,
                        accumulator[lane][k], longint'(signed'(value[45:0]))));
      end
  endtask

  // the model's lane vectors segment by segment, then its estimator block, captured only
  task automatic test_vectors();
    int profile;
    bit bypass;
    bit used [64];
    int rows;
    logic [63:0] kept [8];
    logic [31:0] low;
    logic [31:0] high;
    source = SOURCE_RANDOM;
    start_up();
    load_vectors();
    rows = profile_rows(depth);
    for (int p = 0; p < 64; p++)
      used[p] = 1'b0;
    for (int k = 0; k < 336; k += 48)
      used[int'(lane_vector[k][135:128])] = 1'b1;
    for (int p = 0; p < profiles; p++)
      if (used[p])
        for (int r = 0; r < rows; r++)
          write_row(p * rows + r, bank_image[p * rows + r]);

    for (int lane = 0; lane < 4; lane++) begin
      held_sample[lane] = 0;
      held_dither[lane] = 1'b0;
    end
    vector_mode = 0;
    vector_index = 0;
    vector_stop = 0;
    vector_hold = 1'b1;
    source = SOURCE_VECTORS;
    for (int segment = 0; segment < 7; segment++) begin
      profile = int'(lane_vector[48 * segment][135:128]);
      bypass = lane_vector[48 * segment][136];
      for (int k = 48 * segment; k < 48 * segment + 48; k++)
        check(int'(lane_vector[k][135:128]) == profile && lane_vector[k][136] == bypass,
              $sformatf("vector cycle %0d changes profile or bypass inside its segment", k));
      if (bypass != model_bypass) begin
        write_control(bypass, 1'b0);
        while (cycle <= bypass_to + 1)
          wait_cycles(1);
      end
      if (profile != model_active)
        load_profile(profile);
      vector_stop = 48 * segment + 48;
      wait_cycles(2);
      vector_resume = 1'b1;
      if (model_pending)
        request_strobe();
      else
        wait_cycles(1);
      while (vector_index < vector_stop)
        wait_cycles(1);
      $display("vector segment %0d: profile %0d, bypass %0d", segment, profile, bypass);
    end
    wait_cycles(12);
    check(vector_checks == 336 * 4, $sformatf("%0d of %0d lane vector results compared", vector_checks, 336 * 4));

    capture_model_block(1'b0);
    wait_capture_complete();
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 4; n++) begin
        check_capture_row(lane, n * 85);
        reg_read(capture_addr(lane, n * 85, 1'b0), low);
        reg_read(capture_addr(lane, n * 85, 1'b1), high);
        check({high, low} === capture_image[256 * lane + n * 85],
              $sformatf("capture lane %0d row %0d reads %h, the model's block %h", lane, n * 85, {high, low},
                        capture_image[256 * lane + n * 85]));
      end
    profile = int'(step_image[1]);
    model_shift = int'(step_image[0]);
    accumulator_profile = -1;
    estimator_reference(profile);
    compare_model_step();
    for (int r = 0; r < rows; r++)
      kept[r] = bank_model[profile * rows + r];
    apply_step(profile);
    for (int r = 0; r < rows; r++) begin
      check(bank_model[profile * rows + r] === step_image[3 + rows + r],
            $sformatf("bench step of row %0d gives %h, the model %h", profile * rows + r,
                      bank_model[profile * rows + r], step_image[3 + rows + r]));
      bank_model[profile * rows + r] = kept[r];
    end
    wait_cycles(50);
  endtask

  // the sequence asks one process for these, so that their code stands once
  localparam int SERVICE_START_UP = 0;
  localparam int SERVICE_EXPECT_READ = 1;
  localparam int SERVICE_EXPECT_ERROR = 2;
  localparam int SERVICE_REG_READ = 3;
  localparam int SERVICE_REG_WRITE = 4;
  localparam int SERVICE_WRITE_ROW = 5;
  localparam int SERVICE_READ_ROW = 6;
  localparam int SERVICE_CHECK_ROW = 7;
  localparam int SERVICE_CHECK_ROWS = 8;
  localparam int SERVICE_MAKE_PROFILE = 9;
  localparam int SERVICE_LOAD_PROFILE = 10;
  localparam int SERVICE_SWAP_PROFILE = 11;
  localparam int SERVICE_CHECK_PROFILE_STATUS = 12;
  localparam int SERVICE_WRITE_CONTROL = 13;
  localparam int SERVICE_WRITE_SHIFT = 14;
  localparam int SERVICE_ARM_CAPTURE = 15;
  localparam int SERVICE_WAIT_CAPTURE_COMPLETE = 16;
  localparam int SERVICE_FINISH_STEP = 17;
  localparam int SERVICE_CHECK_CAPTURE_ROW = 18;
  localparam int SERVICE_CHECK_CAPTURE_SAMPLE = 19;
  localparam int SERVICE_CHECK_EVENTS = 20;
  localparam int SERVICE_CLEAR_EVENTS = 21;
  localparam int SERVICE_POLL_STATUS = 22;
  localparam int SERVICE_WAIT_COMPUTE_RELEASE = 23;
  localparam int SERVICE_CHECK_RESET_REGISTERS = 24;
  localparam int SERVICE_NOTE_RELOAD_REQUEST = 25;

  int service_requests = 0;
  int service_served = 0;
  int service_op = 0;
  int service_a = 0;
  int service_b = 0;
  int service_c = 0;
  int service_d = 0;
  logic [13:0] service_addr = 14'h0;
  logic [31:0] service_mask = 32'h0;
  logic [31:0] service_word = 32'h0;
  logic [63:0] service_value = 64'h0;
  string service_text = "";
  logic [31:0] service_data = 32'h0;
  logic [63:0] service_row = 64'h0;

  task automatic service_call(int op);
    service_op = op;
    service_requests++;
    wait (service_served == service_requests);
  endtask

  initial begin
    forever begin
      wait (service_served != service_requests);
      case (service_op)
        SERVICE_START_UP: do_start_up();
        SERVICE_EXPECT_READ: do_expect_read(service_addr, service_mask, service_word, service_text);
        SERVICE_EXPECT_ERROR: do_expect_error(service_a[0], service_addr, service_b[2:0], service_text);
        SERVICE_REG_READ: do_reg_read(service_addr, service_data);
        SERVICE_REG_WRITE: do_reg_write(service_addr, service_word);
        SERVICE_WRITE_ROW: do_write_row(service_a, service_value);
        SERVICE_READ_ROW: do_read_row(service_a, service_row);
        SERVICE_CHECK_ROW: do_check_row(service_a, service_text);
        SERVICE_CHECK_ROWS: do_check_rows(service_a, service_b, service_text);
        SERVICE_MAKE_PROFILE: do_make_profile(service_a, service_b, service_c[0]);
        SERVICE_LOAD_PROFILE: do_load_profile(service_a);
        SERVICE_SWAP_PROFILE: do_swap_profile(service_a);
        SERVICE_CHECK_PROFILE_STATUS: do_check_profile_status(service_a, service_b[0]);
        SERVICE_WRITE_CONTROL: do_write_control(service_a[0], service_b[0]);
        SERVICE_WRITE_SHIFT: do_write_shift(service_a);
        SERVICE_ARM_CAPTURE: do_arm_capture();
        SERVICE_WAIT_CAPTURE_COMPLETE: do_wait_capture_complete();
        SERVICE_FINISH_STEP: do_finish_step(service_a[0]);
        SERVICE_CHECK_CAPTURE_ROW: do_check_capture_row(service_a, service_b);
        SERVICE_CHECK_CAPTURE_SAMPLE: do_check_capture_sample(service_a);
        SERVICE_CHECK_EVENTS: do_check_events(service_word[4:0], service_text);
        SERVICE_CLEAR_EVENTS: do_clear_events(service_word[4:0]);
        SERVICE_POLL_STATUS: do_poll_status(service_addr, service_mask, service_word, service_a, service_b,
                                            service_text, service_data);
        SERVICE_WAIT_COMPUTE_RELEASE: do_wait_compute_release();
        SERVICE_CHECK_RESET_REGISTERS: do_check_reset_registers(service_text);
        SERVICE_NOTE_RELOAD_REQUEST: do_note_reload_request();
        default: abort($sformatf("unknown service %0d", service_op));
      endcase
      service_served = service_requests;
    end
  end

  task automatic start_up();
    service_call(SERVICE_START_UP);
  endtask

  task automatic expect_read(logic [13:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    service_addr = addr;
    service_mask = mask;
    service_word = expected;
    service_text = what;
    service_call(SERVICE_EXPECT_READ);
  endtask

  task automatic expect_error(logic write, logic [13:0] addr, logic [2:0] size, string what);
    service_a = int'(write);
    service_addr = addr;
    service_b = int'(size);
    service_text = what;
    service_call(SERVICE_EXPECT_ERROR);
  endtask

  task automatic reg_read(logic [13:0] addr, output logic [31:0] data);
    service_addr = addr;
    service_call(SERVICE_REG_READ);
    data = service_data;
  endtask

  task automatic reg_write(logic [13:0] addr, logic [31:0] data);
    service_addr = addr;
    service_word = data;
    service_call(SERVICE_REG_WRITE);
  endtask

  task automatic write_row(int row, logic [63:0] value);
    service_a = row;
    service_value = value;
    service_call(SERVICE_WRITE_ROW);
  endtask

  task automatic read_row(int row, output logic [63:0] value);
    service_a = row;
    service_call(SERVICE_READ_ROW);
    value = service_row;
  endtask

  task automatic check_row(int row, string what);
    service_a = row;
    service_text = what;
    service_call(SERVICE_CHECK_ROW);
  endtask

  task automatic check_rows(int first, int last, string what);
    service_a = first;
    service_b = last;
    service_text = what;
    service_call(SERVICE_CHECK_ROWS);
  endtask

  task automatic make_profile(int profile, int style, bit random_unused);
    service_a = profile;
    service_b = style;
    service_c = int'(random_unused);
    service_call(SERVICE_MAKE_PROFILE);
  endtask

  task automatic load_profile(int profile);
    service_a = profile;
    service_call(SERVICE_LOAD_PROFILE);
  endtask

  task automatic swap_profile(int profile);
    service_a = profile;
    service_call(SERVICE_SWAP_PROFILE);
  endtask

  task automatic check_profile_status(int profile, bit clean);
    service_a = profile;
    service_b = int'(clean);
    service_call(SERVICE_CHECK_PROFILE_STATUS);
  endtask

  task automatic write_control(bit bypass, bit adapt);
    service_a = int'(bypass);
    service_b = int'(adapt);
    service_call(SERVICE_WRITE_CONTROL);
  endtask

  task automatic write_shift(int shift);
    service_a = shift;
    service_call(SERVICE_WRITE_SHIFT);
  endtask

  task automatic arm_capture();
    service_call(SERVICE_ARM_CAPTURE);
  endtask

  task automatic wait_capture_complete();
    service_call(SERVICE_WAIT_CAPTURE_COMPLETE);
  endtask

  task automatic finish_step(bit reload_expected);
    service_a = int'(reload_expected);
    service_call(SERVICE_FINISH_STEP);
  endtask

  task automatic check_capture_row(int lane, int row);
    service_a = lane;
    service_b = row;
    service_call(SERVICE_CHECK_CAPTURE_ROW);
  endtask

  task automatic check_capture_sample(int rows);
    service_a = rows;
    service_call(SERVICE_CHECK_CAPTURE_SAMPLE);
  endtask

  task automatic check_events(logic [4:0] expected, string what);
    service_word = {27'h0, expected};
    service_text = what;
    service_call(SERVICE_CHECK_EVENTS);
  endtask

  task automatic clear_events(logic [4:0] bits);
    service_word = {27'h0, bits};
    service_call(SERVICE_CLEAR_EVENTS);
  endtask

  task automatic poll_status(logic [13:0] addr, logic [31:0] mask, logic [31:0] expected, int limit, int gap,
                             string what, output logic [31:0] data);
    service_addr = addr;
    service_mask = mask;
    service_word = expected;
    service_a = limit;
    service_b = gap;
    service_text = what;
    service_call(SERVICE_POLL_STATUS);
    data = service_data;
  endtask

  task automatic wait_compute_release();
    service_call(SERVICE_WAIT_COMPUTE_RELEASE);
  endtask

  task automatic check_reset_registers(string when);
    service_text = when;
    service_call(SERVICE_CHECK_RESET_REGISTERS);
  endtask

  task automatic note_reload_request();
    service_call(SERVICE_NOTE_RELOAD_REQUEST);
  endtask

  // tests

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "bypass": test_bypass();
      "compute_reset": test_compute_reset();
      "bus_reset": test_bus_reset();
      "bus": test_bus();
      "profile_race": test_profile_race();
      "calibration": test_calibration();
      "estimator": test_estimator();
      "vectors": test_vectors();
      "reset_values": test_reset_values();
      default: abort({"unknown test ", test});
    endcase
  endtask

  // background transfers of the workload; none touches the active or pending profile
  task automatic traffic();
    logic [31:0] data;
    int row;
    bit high;
    case (control_random(8))
      0: expect_read(ADDR_ID, 32'hFFFF_FFFF, id_value(depth), "ID");
      1: begin
        reg_read(ADDR_PROFILE_STATUS, data);
        if (!uncertain && model_active >= 0)
          check(data[5:0] === 6'(model_active), $sformatf("PROFILE_STATUS gives profile %0d active, expected %0d",
                                                          data[5:0], model_active));
      end
      2: reg_read(ADDR_EST_STATUS, data);
      3: begin
        row = control_range(0, 255);
        high = control_random(2) == 1;
        if (bank_known[row])
          expect_read(row_addr(row, high), 32'hFFFF_FFFF, high ? bank_model[row][63:32] : bank_model[row][31:0],
                      "bank word");
        else
          reg_read(row_addr(row, 1'b0), data);
      end
      4: write_row(control_range(160, 191), {control_word(), control_word()});
      5: begin
        // a next-profile write can meet the end of the step and cancel its reload request
        expect_read(ADDR_EVENTS, 32'h0F, {27'h0, model_events}, "EVENTS during traffic");
      end
      6: write_control(model_bypass, model_adapt);
      default: reg_read(ADDR_CAPTURE, data);
    endcase
  endtask

  // software accesses with pauses between them
  task automatic traffic_until(int stop_cycle);
    int pause;
    while (cycle + 70 < stop_cycle) begin
      traffic();
      pause = control_range(10, 90);
      if (cycle + 70 + pause < stop_cycle)
        wait_cycles(pause);
    end
  endtask

  // sustained samples with profile changes, a capture and a step, and bus traffic
  task automatic test_workload();
    int latency;
    int next_strobe;
    int stage;
    int frames_after;
    int choice;
    real stretch_start;
    logic [31:0] data;
    source = SOURCE_TONES;
    tone_amplitude[0] = 1300.0;
    tone_amplitude[1] = 520.0;
    tone_step[0] = 6.283185307179586 * 0.0371;
    tone_step[1] = 6.283185307179586 * 0.2113;
    start_up();
    write_shift(30);
    make_profile(1, STYLE_MODERATE, 1'b0);
    make_profile(2, STYLE_MODERATE, 1'b1);
    make_profile(3, STYLE_SMALL, 1'b1);
    make_profile(4, STYLE_FULL, 1'b1);
    write_control(1'b0, 1'b1);
    swap_profile(2);
    wait_cycles(80);
    latency = measure_latency(cycle - 64, cycle - 1);
    $display("FIGURE latency_cycles %0d", latency);
    check(latency == 5, $sformatf("latency %0d cycles with correction, expected 5", latency));

    strobe_period = 256;
    strobe_origin = cycle + 4;
    wait_until_cycle(strobe_origin);
    stretch = 1'b1;
    stretch_start = $realtime;
    stage = 0;
    frames_after = 0;
    for (int frame = 0; frame < 200 && frames_after < 6; frame++) begin
      wait_strobe();
      next_strobe = last_strobe_cycle + strobe_period;
      case (stage)
        0: begin
          load_profile(1);
          arm_capture();
          stage = 1;
        end
        1: begin
          check(model_capturing && model_capture_profile == 1, "workload capture started on profile 1");
          stage = 2;
        end
        2: begin
          stage = 3;
        end
        3: begin
          wait_capture_complete();
          load_profile(3);
          stage = 4;
        end
        4: begin
          reg_read(ADDR_CAPTURE, data);
          if (data[2] === 1'b0) begin
            finish_step(1'b0);
            stage = 5;
          end else if (frame % 3 == 0) begin
            choice = control_range(2, 4);
            if (choice == model_active)
              choice = (choice == 4) ? 2 : choice + 1;
            load_profile(choice);
          end
        end
        5: begin
          check_capture_sample(1);
          stage = 6;
        end
        6: begin
          load_profile(1);
          stage = 7;
        end
        default: begin
          frames_after++;
        end
      endcase
      traffic_until(next_strobe);
    end
    stretch = 1'b0;
    strobe_period = 0;
    $display("FIGURE workload_start_ns %0.0f", stretch_start);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    check(stage == 7, "workload reached its last stage");
    check(model_steps == 1, "one estimator step in the workload");
    $display("FIGURE samples_per_cycle %0.3f", real'(stretch_results) / real'(stretch_cycles));
    $display("workload: %0d results over %0d cycles, %0d frame strobes", stretch_results, stretch_cycles,
             strobe_count);
    check(stretch_results == 4 * stretch_cycles, "every result of the workload checked");
  endtask

  // every term of every lane non-zero over a stretch of samples, and cubes and cross products of both signs
  task automatic check_terms_exercised(int from_cycle, int to_cycle);
    int value;
    int j;
    int zero;
    int positive;
    int negative;
    bit square_term;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < terms; k++) begin
        zero = 0;
        positive = 0;
        negative = 0;
        for (int c = from_cycle; c <= to_cycle; c++) begin
          j = 4 * c + lane;
          value = term(depth, k, history_sample(j), history_sample(j - 1), history_sample(j - 2));
          if (value > 0)
            positive++;
          else if (value < 0)
            negative++;
          else
            zero++;
        end
        square_term = k < 2 * depth && k % 2 == 0;
        check(zero == 0 && positive > 0 && (negative > 0 || square_term),
              $sformatf("term %0d of lane %0d: %0d zero, %0d positive and %0d negative over cycles %0d to %0d", k,
                        lane, zero, positive, negative, from_cycle, to_cycle));
      end
  endtask

  // bypass keeps the latency; saturation at full scale with extreme coefficients
  task automatic test_bypass();
    int latency;
    int first;
    source = SOURCE_RANDOM;
    start_up();
    make_profile(5, STYLE_FULL, 1'b1);
    swap_profile(5);
    wait_cycles(100);
    latency = measure_latency(cycle - 64, cycle - 1);
    check(latency == 5, $sformatf("latency %0d cycles with correction, expected 5", latency));
    write_control(1'b1, 1'b0);
    wait_cycles(80);
    latency = measure_latency(cycle - 64, cycle - 1);
    $display("FIGURE latency_cycles %0d", latency);
    check(latency == 5, $sformatf("latency %0d cycles in bypass, expected 5", latency));
    source = SOURCE_FULL_SCALE;
    wait_cycles(300);
    check(full_scale_high > 0 && full_scale_low > 0,
          $sformatf("full-scale samples in bypass gave 8188 %0d times and -8192 %0d times", full_scale_high,
                    full_scale_low));
    source = SOURCE_RANDOM;
    for (int n = 0; n < 6; n++) begin
      write_control(n % 2 == 1, 1'b0);
      wait_cycles(control_range(12, 60));
    end
    write_control(1'b0, 1'b0);
    source = SOURCE_FULL_SCALE;
    make_profile(6, STYLE_HIGH, 1'b1);
    swap_profile(6);
    wait_cycles(400);
    make_profile(7, STYLE_LOW, 1'b1);
    swap_profile(7);
    wait_cycles(400);
    check(saturated_high >= 10 && saturated_low >= 10,
          $sformatf("saturation reached %0d times high and %0d times low", saturated_high, saturated_low));
    write_control(1'b1, 1'b0);
    wait_cycles(200);
    request_strobe();
    wait_cycles(50);
    write_control(1'b0, 1'b0);
    source = SOURCE_RANDOM;
    wait_cycles(200);
    swap_profile(5);
    wait_cycles(100);

    // Booth digits of minus zero in every coefficient, on terms that are never zero
    make_profile(9, STYLE_MINUS_ZERO, 1'b1);
    source = SOURCE_LARGE;
    swap_profile(9);
    first = last_strobe_cycle;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < terms; k++)
        check(minus_zero_digit(set_coefficient[current_set][lane][k]),
              $sformatf("coefficient %0d of lane %0d is %0d, without a digit of minus zero", k, lane,
                        set_coefficient[current_set][lane][k]));
    wait_cycles(300);
    check_terms_exercised(first, cycle - 6);
    source = SOURCE_RANDOM;
    wait_cycles(20);
  endtask

  // rst_n alone in mid-traffic, the first access after it, and rst_n during bank writes
  task automatic test_compute_reset();
    logic [31:0] data;
    logic error;
    logic [63:0] value;
    logic [63:0] fresh;
    int attempts;
    int accepted;
    int row;
    int errors_before;
    real offset;
    logic written_error;
    real written_time;
    real written_end;
    source = SOURCE_NONZERO;
    start_up();
    write_shift(20);
    for (row = 0; row < 256; row++)
      write_row(row, {8'(row), control_word(), 24'(row * 977)});
    make_profile(8, STYLE_MODERATE, 1'b0);
    swap_profile(8);
    write_control(1'b0, 1'b1);
    wait_cycles(100);

    // reads in flight while rst_n acts
    fork
      begin
        for (int n = 0; n < 30; n++) begin
          row = control_range(0, 255);
          bus_transfer(1'b0, row_addr(row, 1'b1), 32'h0, WORD, data, error);
          if (error === 1'b0)
            check(data === bank_model[row][63:32], $sformatf("row %0d read across rst_n gives %h", row, data));
        end
      end
      begin
        wait_cycles(70);
        compute_reset_pulse(50, 0.63);
      end
    join
    wait_compute_release();
    check_reset_registers("rst_n");
    check_rows(32, 35, "active profile rows after rst_n");
    expect_read(ADDR_PROFILE_STATUS, 32'h0000_0F00, 32'h0, "PROFILE_STATUS not clean after rst_n");
    wait_cycles(200);

    // writes during rst_n get ERROR; the first one after the slave sees the release is done
    swap_profile(8);
    wait_cycles(50);
    fork
      begin
        @(posedge clk);
        #(clk_period * 0.41);
        assert_compute_reset();
        repeat (80) @(posedge clk);
        #(clk_period * 0.41);
        release_compute_reset();
      end
      begin
        wait_cycles(25);
        attempts = 0;
        accepted = -1;
        while (accepted < 0 && attempts < 200) begin
          bus_transfer(1'b1, ADDR_ESTIMATOR, 32'(attempts % 45 + 1), WORD, data, error);
          if (error === 1'b0)
            accepted = attempts % 45 + 1;
          attempts++;
        end
        errors_before = attempts - 1;
      end
    join
    check(errors_before >= 3, $sformatf("only %0d writes answered ERROR during rst_n", errors_before));
    check(accepted > 0, "no write accepted after rst_n");
    expect_read(ADDR_ESTIMATOR, 32'h3F, 32'(accepted), "first write after the release of rst_n");
    model_shift = accepted;

    // the held low word cleared by rst_n
    reg_write(row_addr(200, 1'b1), 32'hA5C3_0F96);
    note_row_written(200, {32'hA5C3_0F96, held_low});
    check_row(200, "row committed with the held low word after rst_n");
    check_rows(32, 35, "active profile rows after the second rst_n");
    wait_cycles(100);
    swap_profile(8);
    wait_cycles(100);

    // rst_n during bank writes, swept across the transfer and starting before it
    for (int attempt = 0; attempt < 25; attempt++) begin
      row = 10 + 9 * attempt;
      fresh = {control_word(), control_word()};
      reg_write(row_addr(row, 1'b0), fresh[31:0]);
      held_low = fresh[31:0];
      clear_transfers();
      void'(add_transfer(NONSEQ, 1'b1, 1'b1, row_addr(row, 1'b1), WORD, fresh[63:32]));
      offset = -9.6 + 1.2 * attempt;
      @(posedge hclk);
      #(hclk_period * 0.2);
      fork
        begin
          #(hclk_period * 4.0);
          bus_run();
        end
        begin
          // the engine presents the address at its next drive point, and it is taken one edge later
          #(hclk_period * 5.8 + offset);
          assert_compute_reset();
          repeat (attempt % 2 == 0 ? 12 : 40) @(posedge clk);
          #(clk_period * 0.37);
          release_compute_reset();
        end
      join
      written_error = transfer_error[0];
      written_time = transfer_time[0] + hclk_period * 0.2;
      written_end = transfer_end[0] + hclk_period * 0.2;
      wait_compute_release();
      read_row(row, value);
      if (written_error === 1'b0)
        check(value === fresh, $sformatf("row %0d after an OKAY write cut by rst_n reads %h, expected %h",
                                         row, value, fresh));
      else
        check(value === fresh || value === bank_model[row],
              $sformatf("row %0d after a write cut by rst_n reads %h, neither old %h nor new %h", row, value,
                        bank_model[row], fresh));
      $display("rst_n %0.1f ns after the address phase of a write to %h at %0.3f ns: %s at %0.3f ns, row %0d %s",
               offset, row_addr(row, 1'b1), written_time, string'(written_error === 1'b0 ? "OKAY" : "ERROR"),
               written_end, row, string'(value === fresh ? "written" : "kept"));
      bank_model[row] = value;
      check_row(row - 1, "row beside a write cut by rst_n");
      check_row(row + 1, "row beside a write cut by rst_n");
      check_row(0, "row 0 after a write cut by rst_n");
    end
    check_rows(0, 255, "bank after the writes cut by rst_n");
  endtask

  // hresetn alone: transfers in flight, the first cycle after release, and the handshake
  task automatic test_bus_reset();
    logic [31:0] data;
    logic [63:0] fresh;
    logic [63:0] old;
    logic [63:0] value;
    int a;
    int b;
    int c;
    int row;
    int end_cycle;
    int usual;
    source = SOURCE_RANDOM;
    start_up();
    write_shift(25);
    for (row = 0; row < 64; row++)
      write_row(row, {control_word(), control_word()});
    make_profile(2, STYLE_MODERATE, 1'b0);
    swap_profile(2);
    write_control(1'b0, 1'b1);
    wait_cycles(50);

    // a write in flight, then a write and a read in the first cycles after release
    fresh = {control_word(), control_word()};
    reg_write(row_addr(20, 1'b0), fresh[31:0]);
    clear_transfers();
    a = add_transfer(NONSEQ, 1'b1, 1'b1, row_addr(20, 1'b1), WORD, fresh[63:32]);
    b = add_transfer(NONSEQ, 1'b1, 1'b1, ADDR_ESTIMATOR, WORD, 32'd17);
    c = add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ESTIMATOR, WORD, 32'h0);
    bus_reset_item = a;
    bus_reset_delay = 3;
    bus_reset_length = 3;
    bus_run();
    check(transfer_state[a] == 2, "write in flight dropped by hresetn");
    check(transfer_state[b] == 1 && transfer_error[b] === 1'b0, "write in the first cycle after hresetn");
    check(transfer_time[b] > bus_release_time && transfer_time[b] < bus_release_time + hclk_period,
          "write presented in the first cycle after hresetn");
    check(transfer_rdata[c] === 32'd17 && transfer_error[c] === 1'b0,
          $sformatf("read after the first write after hresetn gives %h", transfer_rdata[c]));
    model_shift = 17;
    note_row_written(20, fresh);
    check_row(20, "write in flight when hresetn asserted");
    expect_read(ADDR_ESTIMATOR, 32'h3F, 32'd17, "ESTIMATOR after hresetn");

    // a read in flight, then a read and a write; a write presented during reset is not taken
    clear_transfers();
    a = add_transfer(NONSEQ, 1'b1, 1'b0, row_addr(21, 1'b0), WORD, 32'h0);
    b = add_transfer(NONSEQ, 1'b1, 1'b1, ADDR_ESTIMATOR, WORD, 32'd5);
    transfer_in_reset[b] = 1'b1;
    c = add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ESTIMATOR, WORD, 32'h0);
    void'(add_transfer(NONSEQ, 1'b1, 1'b1, ADDR_ESTIMATOR, WORD, 32'd33));
    void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ESTIMATOR, WORD, 32'h0));
    bus_reset_item = a;
    bus_reset_delay = 2;
    bus_reset_length = 4;
    bus_run();
    check(transfer_state[b] == 3, "write presented during hresetn");
    check(transfer_rdata[c] === 32'd17 && transfer_error[c] === 1'b0,
          $sformatf("read in the first cycle after hresetn gives %h, expected 17", transfer_rdata[c]));
    check(transfer_rdata[c + 2] === 32'd33 && transfer_error[c + 2] === 1'b0,
          $sformatf("read after a write after hresetn gives %h, expected 33", transfer_rdata[c + 2]));
    model_shift = 33;

    // hresetn 1 to 5 cycles after the address phase of a bank write
    for (int delay = 1; delay <= 5; delay++) begin
      row = 38 + 4 * delay;
      old = bank_model[row];
      fresh = {control_word(), control_word()};
      reg_write(row_addr(row, 1'b0), fresh[31:0]);
      held_low = fresh[31:0];
      clear_transfers();
      a = add_transfer(NONSEQ, 1'b1, 1'b1, row_addr(row, 1'b1), WORD, fresh[63:32]);
      b = add_transfer(NONSEQ, 1'b1, 1'b0, row_addr(row, 1'b1), WORD, 32'h0);
      c = add_transfer(NONSEQ, 1'b1, 1'b0, row_addr(row, 1'b0), WORD, 32'h0);
      bus_reset_item = a;
      bus_reset_delay = delay;
      bus_reset_length = 2;
      bus_run();
      value = {transfer_rdata[b], transfer_rdata[c]};
      check(transfer_error[b] === 1'b0 && transfer_error[c] === 1'b0, "reads after hresetn answered OKAY");
      if (delay >= 3)
        check(value === fresh, $sformatf("hresetn %0d cycles after the address phase: row %0d reads %h, expected %h",
                                         delay, row, value, fresh));
      else
        check(value === fresh || value === old,
              $sformatf("hresetn %0d cycles after the address phase: row %0d reads %h, neither %h nor %h", delay,
                        row, value, old, fresh));
      $display("hresetn %0d hclk cycles after a bank write's address phase: row %s", delay,
               string'(value === fresh ? "written" : "kept"));
      bank_model[row] = value;
      check_row(row, "row read again after hresetn");
      check_row(row - 1, "row beside a write cut by hresetn");
      check_row(row + 1, "row beside a write cut by hresetn");
      check_row(0, "row 0 after a write cut by hresetn");
      expect_read(ADDR_ESTIMATOR, 32'h3F, 32'd33, "ESTIMATOR after a write cut by hresetn");
      expect_read(ADDR_CONTROL, 32'h3, 32'h2, "CONTROL after a write cut by hresetn");
    end
    check_rows(0, 63, "bank after the writes cut by hresetn");

    // hresetn while a bank write waits behind the estimator's write-back: bank writes go out until one
    // waits far longer than usual, which only the write-back makes it do
    make_profile(3, STYLE_MODERATE, 1'b0);
    swap_profile(3);
    arm_capture();
    request_strobe();
    wait_capture_complete();
    row = 50;
    fresh = {control_word(), control_word()};
    reg_write(row_addr(row, 1'b0), fresh[31:0]);
    held_low = fresh[31:0];
    usual = 0;
    a = -1;
    for (int run = 0; run < 200 && a < 0; run++) begin
      reg_read(ADDR_CAPTURE, data);
      if (data[2] === 1'b0)
        break;
      clear_transfers();
      for (int n = 0; n < 40; n++)
        void'(add_transfer(NONSEQ, 1'b1, 1'b1, row_addr(row, 1'b1), WORD, control_word()));
      bus_resume_item = add_transfer(IDLE, 1'b1, 1'b0, ADDR_CONTROL, WORD, 32'h0);
      b = add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ESTIMATOR, WORD, 32'h0);
      c = add_transfer(NONSEQ, 1'b1, 1'b0, row_addr(row, 1'b1), WORD, 32'h0);
      void'(add_transfer(NONSEQ, 1'b1, 1'b0, row_addr(row, 1'b0), WORD, 32'h0));
      bus_reset_item = (run == 0) ? -1 : -2;
      bus_reset_wait = usual + 5;
      bus_reset_length = 2;
      bus_run();
      if (run == 0)
        usual = transfer_waits[0];
      for (int n = 0; n < 40; n++) begin
        if (transfer_state[n] == 2)
          a = n;
        if (transfer_state[n] == 1 || transfer_state[n] == 2)
          fresh[63:32] = transfer_wdata[n];
      end
      note_row_written(row, fresh);
    end
    check(a >= 0, "no bank write waited behind the write-back");
    if (a >= 0) begin
      value = {transfer_rdata[c], transfer_rdata[c + 1]};
      check(transfer_time[bus_resume_item] > bus_release_time &&
            transfer_time[bus_resume_item] < bus_release_time + hclk_period,
            "IDLE presented in the first cycle after hresetn");
      check(transfer_error[b] === 1'b0 && transfer_rdata[b] === 32'd33,
            $sformatf("register read after hresetn during the write-back gives %h, expected 33", transfer_rdata[b]));
      check(transfer_error[c] === 1'b0 && value === fresh,
            $sformatf("bank row %0d after hresetn during the write-back reads %h, expected %h", row, value, fresh));
      $display("hresetn while a bank write from cycle %0d waited behind the write-back; the register read after it took %0d hclk cycles",
               transfer_cycle[a], transfer_waits[b]);
    end
    finish_step(1'b1);
    request_strobe();
    check_profile_status(3, 1'b1);
    wait_cycles(200);
    check_rows(0, 63, "bank after hresetn during the write-back");
  endtask

  // responses, register fields, pipelined and waited transfers, the held low word
  task automatic test_bus();
    logic [31:0] data;
    logic [2:0] size;
    int a;
    logic [13:0] unmapped [10];
    logic [63:0] value;
    source = SOURCE_RANDOM;
    start_up();

    // register fields
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    model_adapt = 1'b1;
    expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL keeps bits 1:0");
    reg_write(ADDR_CONTROL, 32'h0);
    model_adapt = 1'b0;
    expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL cleared");
    write_shift(63);
    expect_read(ADDR_ESTIMATOR, 32'hFFFF_FFFF, 32'd45, "ESTIMATOR shift 63 stored as 45");
    write_shift(46);
    expect_read(ADDR_ESTIMATOR, 32'hFFFF_FFFF, 32'd45, "ESTIMATOR shift 46 stored as 45");
    write_shift(45);
    expect_read(ADDR_ESTIMATOR, 32'hFFFF_FFFF, 32'd45, "ESTIMATOR shift 45");
    reg_write(ADDR_ESTIMATOR, 32'hFFFF_FFC7);
    model_shift = 7;
    expect_read(ADDR_ESTIMATOR, 32'hFFFF_FFFF, 32'd7, "ESTIMATOR keeps bits 5:0");
    make_profile(5, STYLE_SMALL, 1'b1);
    set_uncertain("profile 5 loading");
    reg_write(ADDR_PROFILE_NEXT, 32'hFFFF_FFC5);
    expect_read(ADDR_PROFILE_NEXT, 32'hFFFF_FFFF, 32'd5, "PROFILE_NEXT keeps its profile field");
    poll_status(ADDR_PROFILE_STATUS, 32'h003F_0600, status_loaded(5), 50, 0, "load of profile 5", data);
    model_pending = 1'b1;
    model_pending_profile = 5;
    model_pending_set = set_from_bank(5);
    clear_uncertain();
    request_strobe();
    check_profile_status(5, 1'b1);
    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF);
    check_events(5'h0, "EVENTS after writing ones with none set");
    reg_write(ADDR_CAPTURE, 32'hFFFF_FFFE);
    expect_read(ADDR_CAPTURE, 32'h1F, 32'h0, "CAPTURE after a write without arm");
    expect_error(1'b1, ADDR_ID, WORD, "write to ID");
    expect_error(1'b1, ADDR_PROFILE_STATUS, WORD, "write to PROFILE_STATUS");
    expect_error(1'b1, ADDR_EST_STATUS, WORD, "write to EST_STATUS");
    expect_read(ADDR_ID, 32'hFFFF_FFFF, id_value(depth), "ID after a write");
    check_profile_status(5, 1'b1);
    expect_read(ADDR_EST_STATUS, 32'hFFFF_FFFF, 32'h0, "EST_STATUS after a write");

    // sizes other than a word
    for (int s = 0; s < 8; s++) begin
      size = 3'(s);
      if (size == WORD)
        continue;
      expect_error(1'b0, ADDR_CONTROL, size, "read of another size");
      expect_error(1'b1, ADDR_CONTROL, size, "write of another size");
      expect_error(1'b1, row_addr(70, 1'b1), size, "bank write of another size");
    end

    // misaligned, unmapped and read-only addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, ADDR_CONTROL + 14'(offset), WORD, "misaligned read");
      expect_error(1'b1, ADDR_CONTROL + 14'(offset), WORD, "misaligned write");
      expect_error(1'b1, row_addr(70, 1'b1) + 14'(offset), WORD, "misaligned bank write");
      expect_error(1'b0, ADDR_CAPTURE_BANK + 14'(offset), WORD, "misaligned capture read");
    end
    unmapped[0] = 14'h0020;
    unmapped[1] = 14'h0024;
    unmapped[2] = 14'h0100;
    unmapped[3] = 14'h03FC;
    unmapped[4] = 14'h07FC;
    unmapped[5] = 14'h1000;
    unmapped[6] = 14'h1004;
    unmapped[7] = 14'h1800;
    unmapped[8] = 14'h1FFC;
    unmapped[9] = 14'h0400;
    for (int n = 0; n < 10; n++) begin
      expect_error(1'b0, unmapped[n], WORD, "unmapped read");
      expect_error(1'b1, unmapped[n], WORD, "unmapped write");
    end
    for (int lane = 0; lane < 4; lane++) begin
      expect_error(1'b1, capture_addr(lane, control_range(0, 255), control_random(2) == 1), WORD,
                   "write to the capture bank");
      reg_read(capture_addr(lane, control_range(0, 255), control_random(2) == 1), data);
    end
    expect_error(1'b1, 14'h3FFC, WORD, "write to the last capture word");
    reg_read(14'h3FFC, data);
    expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after refused writes");
    expect_read(ADDR_ESTIMATOR, 32'hFFFF_FFFF, 32'd7, "ESTIMATOR after refused writes");

    // IDLE, BUSY and back-to-back transfers
    write_row(70, {control_word(), control_word()});
    value = {control_word(), control_word()};
    clear_transfers();
    void'(add_transfer(IDLE, 1'b1, 1'b1, ADDR_CONTROL, WORD, 32'h3));
    void'(add_transfer(BUSY, 1'b1, 1'b1, ADDR_CONTROL, WORD, 32'h3));
    void'(add_transfer(BUSY, 1'b1, 1'b0, 14'h1000, 3'b000, 32'h0));
    a = add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ID, WORD, 32'h0);
    void'(add_transfer(BUSY, 1'b1, 1'b0, ADDR_CONTROL, WORD, 32'h0));
    void'(add_transfer(SEQ, 1'b1, 1'b0, ADDR_CONTROL, WORD, 32'h0));
    void'(add_transfer(NONSEQ, 1'b1, 1'b1, row_addr(71, 1'b0), WORD, value[31:0]));
    void'(add_transfer(SEQ, 1'b1, 1'b1, row_addr(71, 1'b1), WORD, value[63:32]));
    void'(add_transfer(NONSEQ, 1'b1, 1'b0, 14'h0020, WORD, 32'h0));
    void'(add_transfer(NONSEQ, 1'b1, 1'b0, row_addr(71, 1'b0), WORD, 32'h0));
    void'(add_transfer(SEQ, 1'b1, 1'b0, row_addr(71, 1'b1), WORD, 32'h0));
    void'(add_transfer(NONSEQ, 1'b1, 1'b1, 14'h2000, WORD, 32'h0));
    void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ESTIMATOR, WORD, 32'h0));
    void'(add_transfer(IDLE, 1'b0, 1'b1, ADDR_CONTROL, WORD, 32'h0));
    bus_run();
    check(transfer_rdata[a] === id_value(depth) && !transfer_error[a], "pipelined read of ID");
    check(transfer_rdata[a + 2] === 32'h0 && !transfer_error[a + 2], "pipelined read of CONTROL");
    check(transfer_error[a + 5] === 1'b1, "pipelined unmapped read answered ERROR");
    check({transfer_rdata[a + 7], transfer_rdata[a + 6]} === value, "pipelined bank row write and read back");
    check(transfer_error[a + 8] === 1'b1, "pipelined capture bank write answered ERROR");
    check(transfer_rdata[a + 9] === 32'd7 && !transfer_error[a + 9], "read after an ERROR response");
    held_low = value[31:0];
    note_row_written(71, value);

    // another slave's wait states hold the address phase
    clear_transfers();
    a = add_transfer(NONSEQ, 1'b0, 1'b1, 14'h0004, WORD, 32'hFFFF_FFFF);
    transfer_other_wait[a] = 3;
    void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ID, WORD, 32'h0));
    void'(add_transfer(NONSEQ, 1'b0, 1'b0, 14'h0008, WORD, 32'h0));
    void'(add_transfer(NONSEQ, 1'b1, 1'b1, ADDR_ESTIMATOR, WORD, 32'd9));
    void'(add_transfer(NONSEQ, 1'b0, 1'b1, ADDR_ESTIMATOR, WORD, 32'd40));
    transfer_other_wait[a + 4] = 5;
    void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_ESTIMATOR, WORD, 32'h0));
    void'(add_transfer(NONSEQ, 1'b0, 1'b1, ADDR_CONTROL, WORD, 32'h3));
    bus_run();
    check(transfer_rdata[a + 1] === id_value(depth) && !transfer_error[a + 1], "read of ID after another slave");
    check(transfer_rdata[a + 5] === 32'd9 && !transfer_error[a + 5], "write and read between another slave's");
    model_shift = 9;
    expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after another slave's transfers");

    // the held low word
    value = {control_word(), control_word()};
    reg_write(row_addr(72, 1'b0), value[31:0]);
    held_low = value[31:0];
    reg_write(row_addr(73, 1'b1), value[63:32]);
    note_row_written(73, {value[63:32], held_low});
    check_row(73, "row committed with the low word written to another row");
    reg_write(row_addr(74, 1'b1), 32'h1234_5678);
    note_row_written(74, {32'h1234_5678, held_low});
    check_row(74, "row committed with the last low word");
    reg_read(row_addr(72, 1'b0), data);
    if (bank_known[72])
      check(data === bank_model[72][31:0], "a low word write leaves its row");

    // every bank row
    for (int row = 0; row < 256; row += 8) begin
      clear_transfers();
      for (int r = row; r < row + 8; r++) begin
        value = {8'(r), control_word(), 24'(r * 4093 + 17)};
        void'(add_transfer(NONSEQ, 1'b1, 1'b1, row_addr(r, 1'b0), WORD, value[31:0]));
        void'(add_transfer(SEQ, 1'b1, 1'b1, row_addr(r, 1'b1), WORD, value[63:32]));
        held_low = value[31:0];
        note_row_written(r, value);
      end
      bus_run();
    end
    for (int row = 0; row < 256; row += 8) begin
      clear_transfers();
      for (int r = row; r < row + 8; r++) begin
        void'(add_transfer(NONSEQ, 1'b1, 1'b0, row_addr(r, 1'b0), WORD, 32'h0));
        void'(add_transfer(SEQ, 1'b1, 1'b0, row_addr(r, 1'b1), WORD, 32'h0));
      end
      bus_run();
      for (int r = row; r < row + 8; r++)
        check({transfer_rdata[2 * (r - row) + 1], transfer_rdata[2 * (r - row)]} === bank_model[r],
              $sformatf("bank row %0d reads %h, expected %h", r,
                        {transfer_rdata[2 * (r - row) + 1], transfer_rdata[2 * (r - row)]}, bank_model[r]));
    end
    check_profile_status(5, 1'b0);
  endtask

  // a standing reload request, then a next-profile write aimed into the write-back, with strobes while the
  // loader waits
  task automatic test_profile_race();
    logic [31:0] data;
    logic error;
    bit train;
    int capture_end;
    int quiet;
    int stalled;
    int finished;
    int usual;
    int middle;
    int written;
    int probe_wait;
    source = SOURCE_RANDOM;
    start_up();
    write_shift(30);
    make_profile(10, STYLE_MODERATE, 1'b0);
    make_profile(11, STYLE_MODERATE, 1'b0);
    make_profile(12, STYLE_MODERATE, 1'b0);
    write_control(1'b0, 1'b1);
    swap_profile(10);
    arm_capture();
    request_strobe();
    capture_end = model_capture_start + 511;
    wait_capture_complete();

    // bank reads wait behind the write-back, which times it for the second round
    load_profile(11);
    usual = -1;
    quiet = -1;
    stalled = -1;
    finished = -1;
    for (int attempt = 0; attempt < 5000 && stalled < 0; attempt++) begin
      bus_transfer(1'b0, row_addr(200, 1'b0), 32'h0, WORD, data, error);
      if (usual < 0 || transfer_waits[0] < usual)
        usual = transfer_waits[0];
      if (transfer_waits[0] >= usual + 4) begin
        stalled = transfer_cycle[0] - capture_end;
        finished = transfer_end_cycle[0] - capture_end;
      end else begin
        quiet = transfer_cycle[0] - capture_end;
      end
    end
    check(stalled >= 0, "no bank read waited behind the write-back");
    $display("write-back: a bank read from %0d cycles after the capture waited until %0d; the one from %0d did not",
             stalled, finished, quiet);
    finish_step(1'b0);
    expect_read(ADDR_PROFILE_STATUS, 32'h003F_0E00, {10'h0, 6'd11, 4'b0000, 1'b1, 1'b1, 1'b0, 1'b0, 8'h0},
                "reload request of profile 10 standing while profile 11 is pending");
    load_profile(12);
    check_events(model_events, "reload_cancelled after a next-profile write");
    expect_read(ADDR_PROFILE_STATUS, 32'h0000_0800, 32'h0, "reload request cancelled");
    request_strobe();
    check_profile_status(12, 1'b1);
    wait_cycles(300);
    clear_events(5'h1F);
    check_events(5'h0, "EVENTS cleared by ones");

    // the write lands in the middle of the second write-back, while strobes come every other cycle
    arm_capture();
    request_strobe();
    capture_end = model_capture_start + 511;
    wait_capture_complete();
    write_control(1'b1, 1'b1);
    middle = (stalled + 3 + finished - 8) / 2;
    strobe_free = 1'b1;
    train = 1'b0;
    written = 0;
    probe_wait = 0;
    fork
      begin
        wait (train);
        while (train) begin
          request_strobe();
          wait_cycles(1);
        end
      end
      begin
        wait_until_cycle(capture_end + middle - 40);
        train = 1'b1;
        wait_until_cycle(capture_end + middle - 6);
        reg_write(ADDR_PROFILE_NEXT, 32'd11);
        written = transfer_cycle[0] - capture_end;
        bus_transfer(1'b0, row_addr(200, 1'b0), 32'h0, WORD, data, error);
        probe_wait = transfer_waits[0];
        poll_status(ADDR_CAPTURE, 32'h4, 32'h0, 400, 10, "end of estimator", data);
        poll_status(ADDR_PROFILE_STATUS, 32'h0000_0600, 32'h0, 50, 0, "loader after the write-back", data);
        train = 1'b0;
      end
    join
    strobe_free = 1'b0;
    $display("PROFILE_NEXT written %0d cycles after the capture; a bank read after it waited %0d hclk cycles (usually %0d)",
             written, probe_wait, usual);
    check(probe_wait >= usual + 2, "PROFILE_NEXT write landed during the write-back");
    current_set = set_from_bank(11);
    model_active = 11;
    model_clean = 1'b1;
    model_pending = 1'b0;
    check_profile_status(11, 1'b1);
    model_events[EVENT_STROBE_BUSY] = 1'b1;
    expect_read(ADDR_EVENTS, 32'h0F, {27'h0, model_events}, "strobe_busy after strobes while the loader waited");
    model_estimator_busy = 1'b0;
    apply_step(12);
    model_steps++;
    model_stepped = 1'b1;
    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(model_steps, 1'b1, 1'b0), "EST_STATUS after the second step");
    check_rows(12 * profile_rows(depth), 13 * profile_rows(depth) - 1, "profile 12 after its step");
    write_control(1'b0, 1'b1);
    wait_cycles(300);
    check_profile_status(11, 1'b1);
  endtask

  // capture and step rounds, the second started by the strobe that applies the first step. A swap at the
  // strobe 512 cycles after the start leaves the second block valid, one at 511 makes the third invalid.
  task automatic test_calibration();
    logic [31:0] data;
    int start;
    source = SOURCE_RANDOM;
    start_up();
    write_shift(30);
    make_profile(13, STYLE_SMALL, 1'b0);
    make_profile(14, STYLE_MODERATE, 1'b0);
    write_control(1'b0, 1'b1);
    load_profile(13);
    arm_capture();
    request_strobe();
    check(model_capturing && model_capture_profile == 13, "first capture started with the swap");
    check_profile_status(13, 1'b1);
    wait_capture_complete();
    check(model_last_valid, "first block valid");
    reg_write(ADDR_CAPTURE, 32'h1);
    expect_read(ADDR_CAPTURE, 32'h17, 32'h5, "CAPTURE armed while the estimator runs");
    model_armed = 1'b1;
    finish_step(1'b1);
    expect_read(ADDR_CAPTURE, 32'h17, 32'h1, "CAPTURE still armed after the first step");

    // profile 14 swaps in at capture cycle 512, after the last sample of the block
    write_shift(0);
    request_strobe();
    check(model_capturing && model_capture_profile == 13, "second capture started with the swap of the step");
    expect_read(ADDR_CAPTURE, 32'h3, 32'h2, "CAPTURE running after the second arm");
    check_profile_status(13, 1'b1);
    start = model_capture_start;
    load_profile(14);
    strobe_in_cycle(start + 512);
    check(last_strobe_cycle == start + 512,
          $sformatf("swap %0d cycles after the starting strobe, expected 512", last_strobe_cycle - start));
    wait_capture_complete();
    check(model_last_valid, "second block valid");
    check_events(model_events, "no swap_in_capture for a swap at capture cycle 512");
    check_profile_status(14, 1'b1);
    reg_write(ADDR_CAPTURE, 32'h1);
    model_armed = 1'b1;
    finish_step(1'b0);
    check(model_steps == 2, "two steps");
    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(2, 1'b1, 1'b0), "EST_STATUS after two steps");

    // the stepped profile 13 swaps in at capture cycle 511, inside the block
    request_strobe();
    check(model_capturing && model_capture_profile == 14, "third capture started");
    start = model_capture_start;
    load_profile(13);
    strobe_in_cycle(start + 511);
    check(last_strobe_cycle == start + 511,
          $sformatf("swap %0d cycles after the starting strobe, expected 511", last_strobe_cycle - start));
    check_profile_status(13, 1'b1);
    wait_capture_complete();
    check(!model_last_valid, "third block invalid");
    check_events(model_events, "swap_in_capture for a swap at capture cycle 511");
    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(2, 1'b0, 1'b1), "EST_STATUS after a swap at capture cycle 511");
    wait_cycles(200);
  endtask

  // the step against the reference, a held arm, and the blocks that are skipped
  task automatic test_estimator();
    logic [31:0] data;
    logic [63:0] value;
    int row;
    int first;
    source = SOURCE_RANDOM;
    start_up();
    load_vectors();
    make_profile(21, STYLE_SMALL, 1'b0);
    make_profile(22, STYLE_MODERATE, 1'b1);
    capture_model_block(1'b1);
    first = int'(step_image[1]);
    wait_capture_complete();

    // an arm during the replay waits for its end
    reg_write(ADDR_CAPTURE, 32'h1);
    expect_read(ADDR_CAPTURE, 32'h17, 32'h5, "CAPTURE armed while the estimator replays");
    model_armed = 1'b1;
    wait_cycles(200);
    request_strobe();
    check(!model_capturing, "no capture at a strobe during the replay");
    expect_read(ADDR_CAPTURE, 32'h17, 32'h5, "CAPTURE still armed after a strobe during the replay");
    finish_step(1'b1);
    compare_model_step();
    for (int r = 0; r < profile_rows(depth); r++)
      check(bank_model[first * profile_rows(depth) + r] === step_image[3 + profile_rows(depth) + r],
            $sformatf("step of row %0d: bench %h, the model %h", first * profile_rows(depth) + r,
                      bank_model[first * profile_rows(depth) + r], step_image[3 + profile_rows(depth) + r]));
    check_capture_sample(3);

    // the held arm starts at the next strobe; bypass during it
    request_strobe();
    check(model_capturing, "held capture started after the replay");
    wait_cycles(100);
    write_control(1'b1, 1'b1);
    wait_capture_complete();
    check(!model_last_valid, "block with bypass invalid");
    expect_read(ADDR_CAPTURE, 32'h1F, 32'h10, "CAPTURE after a block with bypass");
    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(1, 1'b0, 1'b1), "EST_STATUS after a block with bypass");
    check_events(model_events, "bypass_in_capture");
    check_capture_sample(2);
    clear_events(5'h1F);
    write_control(1'b0, 1'b1);
    wait_cycles(20);

    // a swap after the starting strobe
    load_profile(21);
    arm_capture();
    request_strobe();
    load_profile(22);
    request_strobe();
    wait_capture_complete();
    check(!model_last_valid, "block with a later swap invalid");
    check_events(model_events, "swap_in_capture");
    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(1, 1'b0, 1'b1), "EST_STATUS after a later swap");
    clear_events(5'h1F);

    // a bank write to the active profile during the capture
    arm_capture();
    request_strobe();
    wait_cycles(50);
    row = 22 * profile_rows(depth) + 1;
    write_row(row, bank_model[row] ^ 64'h0000_0000_0000_0400);
    wait_capture_complete();
    check(!model_last_valid, "block with a bank write to its profile invalid");
    check_events(model_events, "unclean_capture after a bank write");
    expect_read(ADDR_PROFILE_STATUS, 32'h0000_013F, 32'd22, "PROFILE_STATUS not clean after a bank write");
    clear_events(5'h1F);

    // adapt off: a capture alone, and a capture read during it
    write_control(1'b0, 1'b0);
    swap_profile(21);
    value = capture_row(1, 200);
    arm_capture();
    request_strobe();
    wait_cycles(20);
    reg_read(capture_addr(1, 200, 1'b1), data);
    $display("capture read during a capture gave the %s row", string'(data === value[63:32] ? "old" : "new"));
      check(data === value[63:32] || data === capture_row(1, 200)[63:32],
            $sformatf("capture read during the capture gives %h, neither old %h nor new %h", data, value[63:32],
                      capture_row(1, 200)[63:32]));
    wait_capture_complete();
    check(model_last_valid, "block without adapt valid");
    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(1, 1'b0, 1'b1), "EST_STATUS after a block without adapt");
    expect_read(ADDR_CAPTURE, 32'h1F, 32'h18, "CAPTURE after a block without adapt");
    check_capture_sample(1);

    // rst_n before a capture leaves the profile unclean
    compute_reset_pulse(20, 0.55);
    wait_compute_release();
    check_reset_registers("rst_n");
    write_shift(28);
    write_control(1'b0, 1'b1);
    arm_capture();
    request_strobe();
    wait_capture_complete();
    check(!model_last_valid, "block after rst_n invalid");
    check_events(model_events, "unclean_capture after rst_n");
    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(0, 1'b0, 1'b1), "EST_STATUS after a block after rst_n");
    check_rows(first * profile_rows(depth), (first + 1) * profile_rows(depth) - 1, "profile of the first block kept through rst_n");
  endtask

  // reset values

  logic [31:0] register_expected [REGISTERS];

  task automatic expect_reset_values();
    for (int index = 0; index < REGISTERS; index++)
      register_expected[index] = reset_value(index, depth);
  endtask

  function automatic void add_register_reads(int rounds);
    for (int round = 0; round < rounds; round++)
      for (int index = 0; index < REGISTERS; index++)
        void'(add_transfer(NONSEQ, 1'b1, 1'b0, register_addr(index), WORD, 32'h0));
  endfunction

  // one read of every register from transfer first on, all 32 bits against register_expected
  task automatic check_register_reads(int first, string when);
    int n;
    for (int index = 0; index < REGISTERS; index++) begin
      n = first + index;
      check(transfer_error[n] === 1'b0 && transfer_rdata[n] === register_expected[index],
            $sformatf("%s %s reads %h (%s), expected %h", register_name(index), when, transfer_rdata[n],
                      string'(transfer_error[n] === 1'b0 ? "OKAY" : "ERROR"), register_expected[index]));
    end
  endtask

  task automatic read_registers(string when);
    clear_transfers();
    add_register_reads(1);
    bus_run();
    check_register_reads(0, when);
  endtask

  // reads that begin while the slave still sees the compute reset may get ERROR, but none after an OKAY,
  // and every one that gets OKAY must give the reset value
  task automatic check_reads_after_reset(int first, string when);
    logic [REGISTERS-1:0] answered;
    int errors;
    int index;
    answered = '0;
    errors = 0;
    for (int n = first; n < transfer_total; n++) begin
      index = (n - first) % REGISTERS;
      if (transfer_error[n] === 1'b0) begin
        answered[index] = 1'b1;
        check(transfer_rdata[n] === register_expected[index],
              $sformatf("%s after %s reads %h, expected %h", register_name(index), when, transfer_rdata[n],
                        register_expected[index]));
      end else begin
        errors++;
        check(answered == '0, $sformatf("%s after %s answered ERROR after an OKAY read", register_name(index), when));
      end
    end
    check(&answered, $sformatf("after %s only the registers %b answered OKAY", when, answered));
    $display("%s: %0d reads answered ERROR before the slave saw the release, then every register read its reset value",
             when, errors);
  endtask

  // a valid block stepped while another profile is swapped in and a third loaded, so that the reload request
  // of the stepped profile stands
  task automatic prepare_stepped(int captured, int active, int loaded, int shift);
    write_shift(shift);
    write_control(1'b1, 1'b0);

    // an unclean block in bypass with a later swap
    arm_capture();
    request_strobe();
    load_profile(captured);
    request_strobe();
    wait_capture_complete();

    // a valid block, armed again while it runs
    write_control(1'b0, 1'b1);
    arm_capture();
    request_strobe();
    wait_cycles(100);
    arm_capture();
    wait_capture_complete();

    // profile changes during the step
    swap_profile(active);
    load_profile(loaded);
    finish_step(1'b0);
    check(model_reload_standing, "reload request standing after the step");
    write_control(1'b1, 1'b1);

    register_expected[0] = id_value(depth);
    register_expected[1] = 32'h3;
    register_expected[2] = 32'(loaded);
    register_expected[3] = {10'h0, 6'(loaded), 4'h0, 4'b1101, 2'b00, 6'(active)};
    register_expected[4] = {18'h0, 6'(captured), 3'b000, 5'b11001};
    register_expected[5] = 32'(shift);
    register_expected[6] = est_status(1, 1'b1, 1'b0);
    register_expected[7] = 32'h0E;
  endtask

  // a skipped block, then strobes that find the loader busy
  task automatic prepare_skipped(int captured, int active, int loaded, int shift);
    bit train;
    write_shift(shift);
    swap_profile(captured);
    write_control(1'b1, 1'b1);
    arm_capture();
    request_strobe();
    wait_capture_complete();

    // strobes every other cycle across a next-profile write. Results in bypass do not depend on the
    // coefficients, so the bench need not know which strobe swaps.
    strobe_free = 1'b1;
    train = 1'b1;
    fork
      begin
        while (train) begin
          request_strobe();
          wait_cycles(1);
        end
      end
      begin
        wait_cycles(20);
        reg_write(ADDR_PROFILE_NEXT, 32'(active));
        wait_cycles(40);
        train = 1'b0;
      end
    join
    strobe_free = 1'b0;
    current_set = set_from_bank(active);
    model_active = active;
    model_clean = 1'b1;
    model_pending = 1'b0;
    model_events[EVENT_STROBE_BUSY] = 1'b1;
    check_profile_status(active, 1'b1);

    load_profile(loaded);
    arm_capture();

    register_expected[0] = id_value(depth);
    register_expected[1] = 32'h3;
    register_expected[2] = 32'(loaded);
    register_expected[3] = {10'h0, 6'(loaded), 4'h0, 4'b0101, 2'b00, 6'(active)};
    register_expected[4] = {18'h0, 6'(captured), 3'b000, 5'b00001};
    register_expected[5] = 32'(shift);
    register_expected[6] = est_status(0, 1'b0, 1'b1);
    register_expected[7] = 32'h05;
  endtask

  // every register after power-up, hresetn alone, rst_n alone and both, the first read presented in the first
  // hclk cycle after the release
  task automatic test_reset_values();
    source = SOURCE_NONZERO;
    start_up();
    expect_reset_values();
    read_registers("after power-up");
    make_profile(21, STYLE_MODERATE, 1'b0);
    make_profile(31, STYLE_SMALL, 1'b1);
    make_profile(30, STYLE_MODERATE, 1'b1);
    make_profile(10, STYLE_MODERATE, 1'b0);
    make_profile(12, STYLE_SMALL, 1'b1);
    make_profile(17, STYLE_MODERATE, 1'b1);

    // hresetn alone keeps every register
    prepare_stepped(21, 31, 30, 45);
    read_registers("before hresetn");
    clear_transfers();
    bus_reset_item = add_transfer(IDLE, 1'b1, 1'b0, ADDR_ID, WORD, 32'h0);
    bus_reset_delay = 1;
    bus_reset_length = 6;
    add_register_reads(1);
    bus_run();
    check(transfer_time[1] > bus_release_time && transfer_time[1] < bus_release_time + hclk_period,
          "read presented in the first cycle after hresetn");
    check_register_reads(1, "after hresetn alone");
    $display("hresetn alone: the read presented in the first cycle after the release waited %0d hclk cycles",
             transfer_waits[1]);

    // rst_n alone, released just before the hclk edge that takes the first read
    @(posedge clk);
    #(clk_period * 0.37);
    assert_compute_reset();
    wait_cycles(48);
    clear_transfers();
    add_register_reads(3);
    fork
      bus_run();
      begin
        @(address_taken);
        release_compute_reset();
      end
    join
    check(reset_release_time >= transfer_time[0] && reset_release_time < transfer_time[0] + hclk_period * 0.2,
          "read presented in the first cycle after rst_n");
    expect_reset_values();
    check_reads_after_reset(0, "rst_n alone");

    // both resets, from other values
    prepare_skipped(10, 12, 17, 26);
    read_registers("before rst_n and hresetn");
    clear_transfers();
    bus_reset_item = add_transfer(IDLE, 1'b1, 1'b0, ADDR_ID, WORD, 32'h0);
    bus_reset_delay = 1;
    bus_reset_length = 20;
    add_register_reads(3);
    fork
      bus_run();
      begin
        @(negedge hresetn);
        assert_compute_reset();
        @(posedge hresetn);
        release_compute_reset();
      end
    join
    check(transfer_time[1] > bus_release_time && transfer_time[1] < bus_release_time + hclk_period,
          "read presented in the first cycle after rst_n and hresetn");
    expect_reset_values();
    check_reads_after_reset(1, "rst_n and hresetn");
  endtask

  // watchdog
  initial begin
    #1ms;
    abort("watchdog: the run did not end in 1 ms of simulated time");
  end

  initial begin
    for (int s = 0; s < SETS; s++)
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 8; k++)
          set_coefficient[s][lane][k] = 0;
    for (int j = 0; j < HISTORY * 4; j++) begin
      sample_history[j] = 0;
      dither_history[j] = 1'b0;
      result_history[j] = 0;
    end
    for (int c = 0; c < HISTORY; c++) begin
      set_history[c] = 0;
      vector_of_cycle[c] = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      held_sample[lane] = 0;
      held_dither[lane] = 1'b0;
      for (int m = 0; m < 3; m++) begin
        model_total[lane][m] = 0;
        model_mean[lane][m] = 0;
      end
    end
    for (int n = 0; n < 512; n++)
      for (int lane = 0; lane < 4; lane++) begin
        capture_x[n][lane] = 0;
        capture_s[n][lane] = 1'b0;
        capture_y[n][lane] = 0;
      end
    for (int row = 0; row < 256; row++) begin
      bank_model[row] = 64'h0;
      bank_known[row] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_restarted[lane] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        accumulator[lane][k] = 0;
        step_value[lane][k] = 0;
      end
    end
    for (int t = 0; t < 2; t++) begin
      tone_phase[t] = 0.0;
      tone_step[t] = 0.0;
      tone_amplitude[t] = 0.0;
    end

    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    void'($value$plusargs("hclk_period_ns=%f", hclk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));

    // hclk edges kept off the clk edges by at least 60 ps, moved by the seed
    case (seed % 7)
      0: hclk_phase = 0.07;
      1: hclk_phase = 0.11;
      2: hclk_phase = 0.16;
      3: hclk_phase = 0.19;
      4: hclk_phase = 0.31;
      5: hclk_phase = 0.36;
      default: hclk_phase = 0.41;
    endcase
    hclk_phase += 0.5 * ((seed / 7) % 5);
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    data_state = mix(64'(seed) ^ 64'h5EED_0000_0000_0001);
    control_state = mix(64'(seed) ^ 64'h5EED_0000_0000_0002);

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
    run_test();
    finish_run();
  end

endmodule
