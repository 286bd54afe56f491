module nlc_regs #(
  parameter DEPTH = 2
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        bus_request,
  input  wire        bus_write,
  input  wire [13:2] bus_address,
  input  wire [31:0] bus_write_data,
  output reg         bus_acknowledge,
  output reg         bus_error,
  output reg  [31:0] bus_read_data,
  output reg         bus_idle,
  output reg         bus_compute_reset,
  output reg         bypass,
  output reg         adapt,
  output reg  [5:0]  shift,
  output reg  [5:0]  profile_next,
  output reg         profile_next_write,
  output reg         capture_arm,
  output reg         bus_bank_request,
  output wire        bus_bank_write,
  output wire [7:0]  bus_bank_row,
  output wire [63:0] bus_bank_write_data,
  input  wire        bus_bank_done,
  input  wire [63:0] bus_bank_read_data,
  input  wire [5:0]  active_profile,
  input  wire        active_clean,
  input  wire        loading,
  input  wire        pending,
  input  wire        reload_requested,
  input  wire [5:0]  loaded_profile,
  input  wire        event_strobe_busy,
  input  wire        event_reload_cancelled,
  output reg         bus_capture_request,
  output wire [1:0]  bus_capture_lane,
  output wire [7:0]  bus_capture_row,
  input  wire        bus_capture_done,
  input  wire [63:0] bus_capture_read_data,
  input  wire        capture_armed,
  input  wire        capture_running,
  input  wire        capture_complete,
  input  wire        capture_valid,
  input  wire [5:0]  capture_profile,
  input  wire        event_swap_in_capture,
  input  wire        event_bypass_in_capture,
  input  wire        event_unclean_capture,
  input  wire        estimator_busy,
  input  wire [15:0] step_count,
  input  wire        last_stepped,
  input  wire        last_skipped
);

  localparam [7:0] DEPTH_FIELD = DEPTH;
  localparam [5:0] PROFILE_MASK = DEPTH == 3 ? 6'h1F : 6'h3F;

  localparam [2:0] OFFSET_ID = 3'd0;
  localparam [2:0] OFFSET_CONTROL = 3'd1;
  localparam [2:0] OFFSET_PROFILE_NEXT = 3'd2;
  localparam [2:0] OFFSET_PROFILE_STATUS = 3'd3;
  localparam [2:0] OFFSET_CAPTURE = 3'd4;
  localparam [2:0] OFFSET_ESTIMATOR = 3'd5;
  localparam [2:0] OFFSET_EST_STATUS = 3'd6;
  localparam [2:0] OFFSET_EVENTS = 3'd7;

  // not reset, so that an acknowledge given before the compute reset can be
  // held through it until the request falls
  wire request_seen;

  nlc_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (bus_request),
    .data_out (request_seen)
  );

  // access held by the responder
  reg  [13:2] access_address;
  reg         access_write;
  reg  [31:0] access_data;
  reg         access;
  reg  [31:0] low_word;
  reg  [4:0]  events;

  wire        unarmed;
  wire        accept;
  wire        capture_target;
  wire        bank_target;
  wire        register_target;
  wire        high_word;
  wire [2:0]  register_offset;
  wire        low_word_write;
  wire        bank_needed;
  wire        finish;
  wire        register_write;

  assign unarmed = ~bus_idle & ~access & ~bus_acknowledge;
  assign accept = bus_idle & request_seen;

  assign capture_target = access_address[13];
  assign bank_target = ~access_address[13] & access_address[11];
  assign register_target = ~access_address[13] & ~access_address[11];
  assign high_word = access_address[2];
  assign register_offset = access_address[4:2];
  assign low_word_write = bank_target & access_write & ~high_word;
  assign bank_needed = bank_target & ~low_word_write;

  assign finish = access & (register_target | low_word_write | bank_needed & bus_bank_done | capture_target & bus_capture_done);
  assign register_write = access & register_target & access_write;

  assign bus_bank_write = access_write;
  assign bus_bank_row = access_address[10:3];
  assign bus_bank_write_data = {access_data, low_word};
  assign bus_capture_lane = access_address[12:11];
  assign bus_capture_row = access_address[10:3];

  // register read
  reg [31:0] register_value;

  always @(*) begin
    case (register_offset)
      OFFSET_ID:             register_value = {16'h4E4C, DEPTH_FIELD, 8'h01};
      OFFSET_CONTROL:        register_value = {30'd0, adapt, bypass};
      OFFSET_PROFILE_NEXT:   register_value = {26'd0, profile_next};
      OFFSET_PROFILE_STATUS: register_value = {10'd0, loaded_profile, 4'd0, reload_requested, pending, loading, active_clean, 2'd0, active_profile};
      OFFSET_CAPTURE:        register_value = {18'd0, capture_profile, 3'd0, capture_complete, capture_valid, estimator_busy, capture_running, capture_armed};
      OFFSET_ESTIMATOR:      register_value = {26'd0, shift};
      OFFSET_EST_STATUS:     register_value = {14'd0, last_skipped, last_stepped, step_count};
      default:               register_value = {27'd0, events};
    endcase
  end

  wire [31:0] answer_value;

  assign answer_value = capture_target ? (high_word ? bus_capture_read_data[63:32] : bus_capture_read_data[31:0])
                      : bank_target ? (high_word ? bus_bank_read_data[63:32] : bus_bank_read_data[31:0])
                      : register_value;

  // register writes
  wire [5:0] shift_written;
  wire [4:0] events_raised;
  wire [4:0] events_cleared;

  assign shift_written = access_data[5:0] > 6'd45 ? 6'd45 : access_data[5:0];
  assign events_raised = {event_reload_cancelled, event_unclean_capture, event_bypass_in_capture, event_swap_in_capture, event_strobe_busy};
  assign events_cleared = register_write & register_offset == OFFSET_EVENTS ? access_data[4:0] : 5'd0;

  // register file clock
  wire register_clk;
  wire register_clock_enable;

  assign register_clock_enable = reset | accept | access | (|events_raised);

  nlc_clock_gate u_register_clock_gate (
    .clk         (clk),
    .enable      (register_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always @(posedge register_clk) begin
    if (reset) begin
      access_address <= 12'd0;
      access_write <= 1'b0;
      access_data <= 32'd0;
      low_word <= 32'd0;
      bypass <= 1'b0;
      adapt <= 1'b0;
      shift <= 6'd0;
      profile_next <= 6'd0;
      events <= 5'd0;
      if (!bus_acknowledge) begin
        bus_read_data <= 32'd0;
      end
    end else begin
      if (accept) begin
        access_address <= bus_address;
        access_write <= bus_write;
        access_data <= bus_write_data;
      end

      if (access & low_word_write) begin
        low_word <= access_data;
      end

      if (register_write & register_offset == OFFSET_CONTROL) begin
        bypass <= access_data[0];
        adapt <= access_data[1];
      end

      if (register_write & register_offset == OFFSET_PROFILE_NEXT) begin
        profile_next <= access_data[5:0] & PROFILE_MASK;
      end

      if (register_write & register_offset == OFFSET_ESTIMATOR) begin
        shift <= shift_written;
      end

      events <= events & ~events_cleared | events_raised;

      if (finish & ~access_write) begin
        bus_read_data <= answer_value;
      end
    end
  end

  // an acknowledge keeps its read data and error bit through the compute
  // reset until the request falls, because the slave may be sampling them.
  // Any other state goes to unarmed, where a request still high after the
  // release is answered with an error and never served
  always @(posedge clk) begin
    if (reset) begin
      bus_idle <= 1'b0;
      access <= 1'b0;
      bus_acknowledge <= bus_acknowledge & request_seen;
      if (!bus_acknowledge) begin
        bus_error <= 1'b0;
      end
      bus_compute_reset <= 1'b1;
      bus_bank_request <= 1'b0;
      bus_capture_request <= 1'b0;
      profile_next_write <= 1'b0;
      capture_arm <= 1'b0;
    end else begin
      bus_compute_reset <= 1'b0;
      bus_bank_request <= access & bank_needed & ~bus_bank_done;
      bus_capture_request <= access & capture_target & ~bus_capture_done;
      profile_next_write <= register_write & register_offset == OFFSET_PROFILE_NEXT;
      capture_arm <= register_write & register_offset == OFFSET_CAPTURE & access_data[0];

      if (unarmed & request_seen) begin
        bus_acknowledge <= 1'b1;
        bus_error <= 1'b1;
      end

      if (unarmed & ~request_seen) begin
        bus_idle <= 1'b1;
      end

      if (accept) begin
        bus_idle <= 1'b0;
        access <= 1'b1;
      end

      if (finish) begin
        access <= 1'b0;
        bus_acknowledge <= 1'b1;
        bus_error <= 1'b0;
      end

      if (bus_acknowledge & ~request_seen) begin
        bus_acknowledge <= 1'b0;
        bus_idle <= 1'b1;
      end
    end
  end

endmodule
