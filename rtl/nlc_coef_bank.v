module nlc_coef_bank #(
  parameter DEPTH = 2
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        frame_strobe,
  output reg         strobe_s0,

  input  wire [5:0]  profile_next,
  input  wire        profile_next_write,

  input  wire        bus_bank_request,
  input  wire        bus_bank_write,
  input  wire [7:0]  bus_bank_row,
  input  wire [63:0] bus_bank_write_data,
  output reg         bus_bank_done,
  output wire [63:0] bus_bank_read_data,

  input  wire        estimator_bank_hold,
  input  wire        estimator_bank_enable,
  input  wire        estimator_bank_write,
  input  wire [7:0]  estimator_bank_row,
  input  wire [63:0] estimator_bank_write_data,
  output wire [63:0] bank_read_data,
  input  wire        reload_request,
  input  wire [5:0]  reload_profile,

  output reg         shadow_write,
  output wire [1:0]  shadow_lane,
  output wire        shadow_row,
  output reg  [63:0] shadow_data,
  output reg  [3:0]  swap,

  output wire        swap_event,
  output wire        active_clean_next,
  output reg  [5:0]  active_profile,
  output reg         active_clean,
  output reg         loading,
  output reg         pending,
  output reg         reload_requested,
  output reg  [5:0]  loaded_profile,
  output wire        event_strobe_busy,
  output wire        event_reload_cancelled
);

  // a lane takes two rows at DEPTH 3, so the profile number loses a bit
  localparam LANE_ROW_BITS = (DEPTH == 3) ? 1 : 0;
  localparam INDEX_BITS    = 2 + LANE_ROW_BITS;
  localparam PROFILE_BITS  = 8 - INDEX_BITS;
  localparam [5:0] PROFILE_MASK = (DEPTH == 3) ? 6'h1f : 6'h3f;

  reg  [INDEX_BITS:0]   load_index;
  reg  [INDEX_BITS-1:0] read_index;
  reg                   read_valid;
  reg  [INDEX_BITS-1:0] shadow_index;
  reg                   loaded_clean;
  reg  [5:0]            reload_profile_held;

  wire [7:0]  ram_address;
  wire [63:0] ram_write_data;
  wire [63:0] ram_read_data;

  // the lane 3 copy of the swap stands for all four in the control
  wire swapping = swap[3];

  // port priority: estimator, loader, bus
  wire estimator_owns = estimator_bank_hold | estimator_bank_enable;
  wire load_read      = loading & ~load_index[INDEX_BITS] & ~estimator_owns;
  wire load_finish    = loading & load_index[INDEX_BITS];
  wire bus_issue      = bus_bank_request & ~bus_bank_done & ~estimator_owns & ~load_read;

  wire ram_enable = estimator_bank_enable | load_read | bus_issue;
  wire ram_write  = (estimator_bank_enable & estimator_bank_write) | (bus_issue & bus_bank_write);

  wire [7:0] load_address = {loaded_profile[PROFILE_BITS-1:0], load_index[INDEX_BITS-1:0]};

  assign ram_address    = estimator_bank_enable ? estimator_bank_row : (load_read ? load_address : bus_bank_row);
  assign ram_write_data = estimator_bank_enable ? estimator_bank_write_data : bus_bank_write_data;

  nlc_ram_256x64 u_bank (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // read data is valid only in the cycle after its read
  assign bank_read_data     = ram_read_data;
  assign bus_bank_read_data = ram_read_data;

  always @(posedge clk) begin
    if (reset) begin
      bus_bank_done <= 1'b0;
    end else begin
      bus_bank_done <= bus_issue;
    end
  end

  // frame strobe and swap
  wire loader_idle = ~loading & ~pending;
  wire reload_start;
  wire load_start = profile_next_write | reload_start;

  assign swap_event        = strobe_s0 & pending & ~swapping & ~profile_next_write;
  assign event_strobe_busy = strobe_s0 & (loading | profile_next_write);

  always @(posedge clk) begin
    if (reset) begin
      strobe_s0 <= 1'b0;
      swap      <= 4'b0000;
    end else begin
      strobe_s0 <= frame_strobe;
      swap      <= {4{swap_event}};
    end
  end

  // loader
  always @(posedge clk) begin
    if (reset) begin
      loading    <= 1'b0;
      pending    <= 1'b0;
      load_index <= {(INDEX_BITS+1){1'b0}};
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_finish) begin
        loading <= 1'b0;
      end

      if (load_start) begin
        pending <= 1'b0;
      end else if (load_finish) begin
        pending <= 1'b1;
      end else if (swapping) begin
        pending <= 1'b0;
      end

      if (load_start) begin
        load_index <= {(INDEX_BITS+1){1'b0}};
      end else if (load_read) begin
        load_index <= load_index + 1'b1;
      end
    end
  end

  // bank rows against the active and the loaded profile
  wire bank_write  = ram_enable & ram_write;
  wire hit_active  = bank_write & (ram_address[7:INDEX_BITS] == active_profile[PROFILE_BITS-1:0]);
  wire hit_loaded  = bank_write & (ram_address[7:INDEX_BITS] == loaded_profile[PROFILE_BITS-1:0]);

  // a write to the profile being loaded may land behind the loader, so any
  // such write from the load start on marks the shadow copy stale
  assign active_clean_next = swapping ? (loaded_clean & ~hit_loaded) : (active_clean & ~hit_active);

  always @(posedge clk) begin
    if (reset) begin
      active_clean <= 1'b0;
      loaded_clean <= 1'b0;
    end else begin
      active_clean <= active_clean_next;
      if (load_start) begin
        loaded_clean <= 1'b1;
      end else if (hit_loaded) begin
        loaded_clean <= 1'b0;
      end
    end
  end

  // reload request
  assign reload_start = reload_requested & ~reload_request & ~profile_next_write & loader_idle &
                        (reload_profile_held == active_profile);
  assign event_reload_cancelled = profile_next_write & (reload_requested | reload_request);

  always @(posedge clk) begin
    if (reset) begin
      reload_requested <= 1'b0;
    end else if (profile_next_write) begin
      reload_requested <= 1'b0;
    end else if (reload_request) begin
      reload_requested <= 1'b1;
    end else if (loader_idle) begin
      reload_requested <= 1'b0;
    end
  end

  // profile registers
  wire profile_clock;
  wire profile_enable = reset | load_start | swapping | reload_request;

  nlc_clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (profile_enable),
    .test_enable (scan_en),
    .gated_clk   (profile_clock)
  );

  always @(posedge profile_clock) begin
    if (reset) begin
      active_profile      <= 6'd0;
      loaded_profile      <= 6'd0;
      reload_profile_held <= 6'd0;
    end else begin
      if (swapping) begin
        active_profile <= loaded_profile;
      end
      if (profile_next_write) begin
        loaded_profile <= profile_next & PROFILE_MASK;
      end else if (reload_start) begin
        loaded_profile <= reload_profile_held;
      end
      if (reload_request) begin
        reload_profile_held <= reload_profile;
      end
    end
  end

  // shadow load bus
  always @(posedge clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      read_index   <= {INDEX_BITS{1'b0}};
      shadow_write <= 1'b0;
    end else begin
      read_valid   <= load_read;
      read_index   <= load_index[INDEX_BITS-1:0];
      shadow_write <= read_valid;
    end
  end

  wire bus_clock;
  wire bus_enable = reset | read_valid;

  nlc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always @(posedge bus_clock) begin
    if (reset) begin
      shadow_data  <= 64'd0;
      shadow_index <= {INDEX_BITS{1'b0}};
    end else begin
      shadow_data  <= ram_read_data;
      shadow_index <= read_index;
    end
  end

  assign shadow_lane = shadow_index[INDEX_BITS-1 -: 2];

  generate
    if (DEPTH == 3) begin : two_rows
      assign shadow_row = shadow_index[0];
    end else begin : one_row
      assign shadow_row = 1'b0;
    end
  endgenerate

endmodule
