module nlc #(
  parameter DEPTH = 3
) (
  input  wire [11:0] lane0_sample,
  input  wire        lane0_dither,
  output wire [13:0] lane0_result,
  input  wire [11:0] lane1_sample,
  input  wire        lane1_dither,
  output wire [13:0] lane1_result,
  input  wire [11:0] lane2_sample,
  input  wire        lane2_dither,
  output wire [13:0] lane2_result,
  input  wire [11:0] lane3_sample,
  input  wire        lane3_dither,
  output wire [13:0] lane3_result,
  input  wire        frame_strobe,
  input  wire        ahb_hsel,
  input  wire [13:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire        ahb_hready,
  input  wire [31:0] ahb_hwdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // compute reset
  wire reset;

  nlc_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  // bus crossing
  wire bus_request;
  wire bus_write;
  wire bus_acknowledge;
  wire bus_error;
  wire bus_idle;
  wire bus_compute_reset;
  wire [13:2] bus_address;
  wire [31:0] bus_write_data;
  wire [31:0] bus_read_data;

  nlc_ahb u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_acknowledge   (bus_acknowledge),
    .bus_error         (bus_error),
    .bus_read_data     (bus_read_data),
    .bus_idle          (bus_idle),
    .bus_compute_reset (bus_compute_reset)
  );

  // register file and control
  wire bypass;
  wire adapt;
  wire profile_next_write;
  wire capture_arm;
  wire [5:0] shift;
  wire [5:0] profile_next;
  wire bus_bank_request;
  wire bus_bank_write;
  wire bus_bank_done;
  wire [7:0] bus_bank_row;
  wire [63:0] bus_bank_write_data;
  wire [63:0] bus_bank_read_data;
  wire active_clean;
  wire loading;
  wire pending;
  wire reload_requested;
  wire event_strobe_busy;
  wire event_reload_cancelled;
  wire [5:0] active_profile;
  wire [5:0] loaded_profile;
  wire bus_capture_request;
  wire bus_capture_done;
  wire [1:0] bus_capture_lane;
  wire [7:0] bus_capture_row;
  wire [63:0] bus_capture_read_data;
  wire capture_armed;
  wire capture_running;
  wire capture_complete;
  wire capture_done;
  wire capture_valid;
  wire [5:0] capture_profile;
  wire event_swap_in_capture;
  wire event_bypass_in_capture;
  wire event_unclean_capture;
  wire estimator_busy;
  wire last_stepped;
  wire last_skipped;
  wire [15:0] step_count;

  nlc_regs #(
    .DEPTH (DEPTH)
  ) u_regs (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .bus_request             (bus_request),
    .bus_write               (bus_write),
    .bus_address             (bus_address),
    .bus_write_data          (bus_write_data),
    .bus_acknowledge         (bus_acknowledge),
    .bus_error               (bus_error),
    .bus_read_data           (bus_read_data),
    .bus_idle                (bus_idle),
    .bus_compute_reset       (bus_compute_reset),
    .bypass                  (bypass),
    .adapt                   (adapt),
    .shift                   (shift),
    .profile_next            (profile_next),
    .profile_next_write      (profile_next_write),
    .capture_arm             (capture_arm),
    .bus_bank_request        (bus_bank_request),
    .bus_bank_write          (bus_bank_write),
    .bus_bank_row            (bus_bank_row),
    .bus_bank_write_data     (bus_bank_write_data),
    .bus_bank_done           (bus_bank_done),
    .bus_bank_read_data      (bus_bank_read_data),
    .active_profile          (active_profile),
    .active_clean            (active_clean),
    .loading                 (loading),
    .pending                 (pending),
    .reload_requested        (reload_requested),
    .loaded_profile          (loaded_profile),
    .event_strobe_busy       (event_strobe_busy),
    .event_reload_cancelled  (event_reload_cancelled),
    .bus_capture_request     (bus_capture_request),
    .bus_capture_lane        (bus_capture_lane),
    .bus_capture_row         (bus_capture_row),
    .bus_capture_done        (bus_capture_done),
    .bus_capture_read_data   (bus_capture_read_data),
    .capture_armed           (capture_armed),
    .capture_running         (capture_running),
    .capture_complete        (capture_complete),
    .capture_valid           (capture_valid),
    .capture_profile         (capture_profile),
    .event_swap_in_capture   (event_swap_in_capture),
    .event_bypass_in_capture (event_bypass_in_capture),
    .event_unclean_capture   (event_unclean_capture),
    .estimator_busy          (estimator_busy),
    .step_count              (step_count),
    .last_stepped            (last_stepped),
    .last_skipped            (last_skipped)
  );

  // coefficient bank and loader
  wire strobe_s0;
  wire estimator_bank_hold;
  wire estimator_bank_enable;
  wire estimator_bank_write;
  wire reload_request;
  wire [7:0] estimator_bank_row;
  wire [63:0] estimator_bank_write_data;
  wire [63:0] bank_read_data;
  wire [5:0] reload_profile;
  wire shadow_write;
  wire shadow_row;
  wire swap_event;
  wire active_clean_next;
  wire [1:0] shadow_lane;
  wire [63:0] shadow_data;
  wire [3:0] swap;

  nlc_coef_bank #(
    .DEPTH (DEPTH)
  ) u_coef_bank (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .frame_strobe              (frame_strobe),
    .strobe_s0                 (strobe_s0),
    .profile_next              (profile_next),
    .profile_next_write        (profile_next_write),
    .bus_bank_request          (bus_bank_request),
    .bus_bank_write            (bus_bank_write),
    .bus_bank_row              (bus_bank_row),
    .bus_bank_write_data       (bus_bank_write_data),
    .bus_bank_done             (bus_bank_done),
    .bus_bank_read_data        (bus_bank_read_data),
    .estimator_bank_hold       (estimator_bank_hold),
    .estimator_bank_enable     (estimator_bank_enable),
    .estimator_bank_write      (estimator_bank_write),
    .estimator_bank_row        (estimator_bank_row),
    .estimator_bank_write_data (estimator_bank_write_data),
    .bank_read_data            (bank_read_data),
    .reload_request            (reload_request),
    .reload_profile            (reload_profile),
    .shadow_write              (shadow_write),
    .shadow_lane               (shadow_lane),
    .shadow_row                (shadow_row),
    .shadow_data               (shadow_data),
    .swap                      (swap),
    .swap_event                (swap_event),
    .active_clean_next         (active_clean_next),
    .active_profile            (active_profile),
    .active_clean              (active_clean),
    .loading                   (loading),
    .pending                   (pending),
    .reload_requested          (reload_requested),
    .loaded_profile            (loaded_profile),
    .event_strobe_busy         (event_strobe_busy),
    .event_reload_cancelled    (event_reload_cancelled)
  );

  // background estimator
  wire estimator_capture_read;
  wire [7:0] estimator_capture_row;
  wire [255:0] capture_read_data;

  nlc_estimator #(
    .DEPTH (DEPTH)
  ) u_estimator (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .capture_done              (capture_done),
    .capture_valid             (capture_valid),
    .capture_profile           (capture_profile),
    .adapt                     (adapt),
    .shift                     (shift),
    .estimator_busy            (estimator_busy),
    .estimator_capture_read    (estimator_capture_read),
    .estimator_capture_row     (estimator_capture_row),
    .capture_read_data         (capture_read_data),
    .estimator_bank_hold       (estimator_bank_hold),
    .estimator_bank_enable     (estimator_bank_enable),
    .estimator_bank_write      (estimator_bank_write),
    .estimator_bank_row        (estimator_bank_row),
    .estimator_bank_write_data (estimator_bank_write_data),
    .bank_read_data            (bank_read_data),
    .reload_request            (reload_request),
    .reload_profile            (reload_profile),
    .step_count                (step_count),
    .last_stepped              (last_stepped),
    .last_skipped              (last_skipped)
  );

  // capture
  wire [47:0] sample_s0;
  wire [3:0] dither_s0;
  wire [55:0] result;

  nlc_capture u_capture (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .sample_s0               (sample_s0),
    .dither_s0               (dither_s0),
    .result                  (result),
    .strobe_s0               (strobe_s0),
    .swap_event              (swap_event),
    .active_clean_next       (active_clean_next),
    .active_profile          (active_profile),
    .bypass                  (bypass),
    .capture_arm             (capture_arm),
    .estimator_busy          (estimator_busy),
    .estimator_capture_read  (estimator_capture_read),
    .estimator_capture_row   (estimator_capture_row),
    .capture_read_data       (capture_read_data),
    .bus_capture_request     (bus_capture_request),
    .bus_capture_lane        (bus_capture_lane),
    .bus_capture_row         (bus_capture_row),
    .bus_capture_done        (bus_capture_done),
    .bus_capture_read_data   (bus_capture_read_data),
    .capture_armed           (capture_armed),
    .capture_running         (capture_running),
    .capture_complete        (capture_complete),
    .capture_done            (capture_done),
    .capture_valid           (capture_valid),
    .capture_profile         (capture_profile),
    .event_swap_in_capture   (event_swap_in_capture),
    .event_bypass_in_capture (event_bypass_in_capture),
    .event_unclean_capture   (event_unclean_capture)
  );

  // lanes
  // lane i takes its predecessor terms from lane i - 1, and lane 0 from lane 3
  // through delay registers of its own
  wire [47:0] samples;
  wire [3:0] dithers;
  wire [143:0] next_sample;
  wire [179:0] next_square;
  wire [191:0] next_cube;

  assign samples = {lane3_sample, lane2_sample, lane1_sample, lane0_sample};
  assign dithers = {lane3_dither, lane2_dither, lane1_dither, lane0_dither};

  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : lane
      nlc_lane #(
        .DEPTH (DEPTH),
        .LANE  (i)
      ) u_lane (
        .clk          (clk),
        .reset        (reset),
        .sample_in    (samples[12*i +: 12]),
        .dither_in    (dithers[i]),
        .result_out   (result[14*i +: 14]),
        .sample_s0    (sample_s0[12*i +: 12]),
        .dither_s0    (dither_s0[i]),
        .shadow_write (shadow_write),
        .shadow_lane  (shadow_lane),
        .shadow_row   (shadow_row),
        .shadow_data  (shadow_data),
        .swap         (swap[i]),
        .bypass       (bypass),
        .prev_sample  (next_sample[36*((i+3)%4) +: 36]),
        .prev_square  (next_square[45*((i+3)%4) +: 45]),
        .prev_cube    (next_cube[48*((i+3)%4) +: 48]),
        .next_sample  (next_sample[36*i +: 36]),
        .next_square  (next_square[45*i +: 45]),
        .next_cube    (next_cube[48*i +: 48])
      );
    end
  endgenerate

  assign lane0_result = result[13:0];
  assign lane1_result = result[27:14];
  assign lane2_result = result[41:28];
  assign lane3_result = result[55:42];

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
