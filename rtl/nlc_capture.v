module nlc_capture (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [47:0]  sample_s0,
  input  wire [3:0]   dither_s0,
  input  wire [55:0]  result,

  input  wire         strobe_s0,
  input  wire         swap_event,
  input  wire         active_clean_next,
  input  wire [5:0]   active_profile,
  input  wire         bypass,
  input  wire         capture_arm,
  input  wire         estimator_busy,

  input  wire         estimator_capture_read,
  input  wire [7:0]   estimator_capture_row,
  output wire [255:0] capture_read_data,

  input  wire         bus_capture_request,
  input  wire [1:0]   bus_capture_lane,
  input  wire [7:0]   bus_capture_row,
  output reg          bus_capture_done,
  output wire [63:0]  bus_capture_read_data,

  output reg          capture_armed,
  output reg          capture_running,
  output reg          capture_complete,
  output reg          capture_done,
  output reg          capture_valid,
  output reg  [5:0]   capture_profile,
  output wire         event_swap_in_capture,
  output wire         event_bypass_in_capture,
  output wire         event_unclean_capture
);

  // the count starts three below zero, so that it reaches capture cycle 0
  // when the first sample and its result meet behind the delay line, and
  // then bit 0 selects the half row and bits 8:1 the row
  reg  [9:0] count;
  reg        swap_seen;
  reg        bypass_seen;
  reg        unclean_seen;

  wire start        = strobe_s0 & capture_armed & ~capture_running & ~capture_done & ~estimator_busy;
  wire lead_in      = count[9];
  wire last         = capture_running & ~lead_in & (&count[8:0]);
  wire ram_write    = capture_running & ~lead_in & count[0];
  wire take_profile = capture_running & lead_in & ~count[0] & count[1];

  // a strobe from capture cycle 512 on corrects only later samples
  wire after_block = ~lead_in & (&count[8:2]);

  wire swap_seen_next    = swap_seen | (swap_event & ~after_block);

  // bypass counts from the starting strobe to the last result, two cycles
  // wider at each end than the weighting stage of the block needs
  wire bypass_seen_next  = bypass_seen | bypass;
  wire unclean_seen_next = unclean_seen | ~active_clean_next;

  always @(posedge clk) begin
    if (reset) begin
      capture_armed    <= 1'b0;
      capture_running  <= 1'b0;
      capture_complete <= 1'b0;
      capture_done     <= 1'b0;
      capture_valid    <= 1'b0;
      count            <= 10'd0;
    end else begin
      if (start) begin
        capture_armed <= 1'b0;
      end else if (capture_arm) begin
        capture_armed <= 1'b1;
      end

      if (start) begin
        capture_running <= 1'b1;
      end else if (last) begin
        capture_running <= 1'b0;
      end

      if (capture_arm) begin
        capture_complete <= 1'b0;
      end else if (last) begin
        capture_complete <= 1'b1;
      end

      capture_done <= last;

      if (last) begin
        capture_valid <= ~(swap_seen_next | bypass_seen_next | unclean_seen_next);
      end

      if (start) begin
        count <= 10'h3fd;
      end else if (capture_running) begin
        count <= count + 10'd1;
      end
    end
  end

  // validity
  always @(posedge clk) begin
    if (reset) begin
      swap_seen       <= 1'b0;
      bypass_seen     <= 1'b0;
      unclean_seen    <= 1'b0;
      capture_profile <= 6'd0;
    end else begin
      if (start) begin
        swap_seen    <= 1'b0;
        bypass_seen  <= bypass;
        unclean_seen <= 1'b0;
      end else if (capture_running) begin
        swap_seen    <= swap_seen_next;
        bypass_seen  <= bypass_seen_next;
        unclean_seen <= unclean_seen_next;
      end

      if (take_profile) begin
        capture_profile <= active_profile;
      end
    end
  end

  assign event_swap_in_capture   = capture_done & swap_seen;
  assign event_bypass_in_capture = capture_done & bypass_seen;
  assign event_unclean_capture   = capture_done & unclean_seen;

  // delay line and staging
  wire staging_clock;
  wire staging_enable = reset | start | capture_running;

  nlc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  wire bus_issue = bus_capture_request & ~bus_capture_done & ~ram_write & ~estimator_capture_read;

  wire [7:0] ram_address = ram_write ? count[8:1] : (estimator_capture_read ? estimator_capture_row : bus_capture_row);

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : lane
      reg [12:0] delay1;
      reg [12:0] delay2;
      reg [12:0] delay3;
      reg [12:0] delay4;
      reg [26:0] staged;

      wire [26:0] field = {delay4, result[14*i +: 14]};

      always @(posedge staging_clock) begin
        if (reset) begin
          delay1 <= 13'd0;
          delay2 <= 13'd0;
          delay3 <= 13'd0;
          delay4 <= 13'd0;
          staged <= 27'd0;
        end else begin
          delay1 <= {dither_s0[i], sample_s0[12*i +: 12]};
          delay2 <= delay1;
          delay3 <= delay2;
          delay4 <= delay3;
          staged <= field;
        end
      end

      wire ram_enable = ram_write | estimator_capture_read | (bus_issue & (bus_capture_lane == i));

      nlc_ram_256x64 u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({10'd0, field, staged}),
        .read_data  (capture_read_data[64*i +: 64])
      );
    end
  endgenerate

  // bus read
  always @(posedge clk) begin
    if (reset) begin
      bus_capture_done <= 1'b0;
    end else begin
      bus_capture_done <= bus_issue;
    end
  end

  assign bus_capture_read_data = capture_read_data[64*bus_capture_lane +: 64];

endmodule
