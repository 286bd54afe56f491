module nlc_estimator #(
  parameter DEPTH = 2
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         capture_done,
  input  wire         capture_valid,
  input  wire [5:0]   capture_profile,
  input  wire         adapt,
  input  wire [5:0]   shift,

  output wire         estimator_busy,

  output wire         estimator_capture_read,
  output wire [7:0]   estimator_capture_row,
  input  wire [255:0] capture_read_data,

  output wire         estimator_bank_hold,
  output wire         estimator_bank_enable,
  output wire         estimator_bank_write,
  output wire [7:0]   estimator_bank_row,
  output wire [63:0]  estimator_bank_write_data,
  input  wire [63:0]  bank_read_data,

  output wire         reload_request,
  output wire [5:0]   reload_profile,

  output reg  [15:0]  step_count,
  output reg          last_stepped,
  output reg          last_skipped
);

  localparam integer K            = 3 * DEPTH - 1;
  localparam integer ACCUMULATORS = 4 * K;
  localparam integer RING         = 4 * DEPTH;
  localparam integer ROWS         = (DEPTH == 3) ? 8 : 4;

  // Slot n of either pass fetches sample n in its last two cycles. In pass 1
  // it first adds the DEPTH products of sample n-1 to the sums. In pass 2 it
  // forms the errors and terms of sample n-1 and runs the K updates of
  // sample n-2, two cycles each.
  localparam integer PASS1_SLOT = (DEPTH > 2) ? DEPTH : 2;
  localparam integer PASS2_SLOT = (2 * K > 8) ? 2 * K : 8;

  localparam integer PASS1_LAST       = PASS1_SLOT - 1;
  localparam integer PASS2_LAST       = PASS2_SLOT - 1;
  localparam integer MEANS_LAST       = RING - 1;
  localparam integer UPDATE_LAST      = 2 * K - 1;
  localparam integer LAST_ACCUMULATOR = ACCUMULATORS - 1;
  localparam integer LAST_ROW         = ROWS - 1;
  localparam [1:0]   CROSS_FIRST      = 2 * DEPTH - 1;

  localparam [3:0] IDLE        = 4'd0;
  localparam [3:0] PASS1       = 4'd1;
  localparam [3:0] MEANS       = 4'd2;
  localparam [3:0] PASS2       = 4'd3;
  localparam [3:0] HOLD        = 4'd4;
  localparam [3:0] ROW_READ    = 4'd5;
  localparam [3:0] ROW_LOAD    = 4'd6;
  localparam [3:0] COEFFICIENT = 4'd7;
  localparam [3:0] ROW_WRITE   = 4'd8;
  localparam [3:0] REQUEST     = 4'd9;

  reg  [3:0]          state;
  reg  [11:0]         index;
  reg  [3:0]          cycle;
  reg  [4:0]          read_count;
  reg  [4:0]          write_count;
  reg                 clear_pending;
  reg                 read_cleared;
  reg  [4:0]          update_delay;

  reg  [5:0]          profile;
  reg                 profile_valid;
  reg  [5:0]          step_shift;

  reg  [23*RING-1:0]  ring;
  reg  [13:0]         sample_result;
  reg                 sample_sign;
  reg  [19*DEPTH-1:0] error_next;
  reg  [19*DEPTH-1:0] error;
  reg  [11:0]         clean_sample;
  reg  [27:0]         term_raw;
  reg  [14:0]         square_next;
  reg  [15*DEPTH-1:0] window_square;
  reg  [16*DEPTH-1:0] window_cube;

  reg  [18:0]         operand_error;
  reg  [8:0]          operand_byte;
  reg  [26:0]         product_part;
  reg  [26:0]         product_low;
  reg  [33:0]         product;
  reg  [45:0]         accumulator;
  reg  [45:0]         sum;
  reg  [12:0]         step_value;
  reg  [63:0]         row;

  wire [45:0]         ram_read_data;
  wire                read_slot;

  // clock gate
  wire gated_clock;
  wire busy = (state != IDLE);

  nlc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | capture_done | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  // start and status
  wire start = (state == IDLE) & capture_done & capture_valid & adapt;
  wire skip  = (state == IDLE) & capture_done & ~capture_valid & adapt;

  always @(posedge gated_clock) begin
    if (reset) begin
      profile       <= 6'd0;
      profile_valid <= 1'b0;
      step_shift    <= 6'd0;
      clear_pending <= 1'b0;
      step_count    <= 16'd0;
      last_stepped  <= 1'b0;
      last_skipped  <= 1'b0;
    end else begin
      if (start) begin
        profile       <= capture_profile;
        profile_valid <= 1'b1;
        step_shift    <= shift;
      end

      if (start) begin
        clear_pending <= ~profile_valid | (capture_profile != profile);
      end else if (read_slot & (read_count == LAST_ACCUMULATOR)) begin
        clear_pending <= 1'b0;
      end

      if (state == REQUEST) begin
        last_stepped <= 1'b1;
      end else if (start | skip) begin
        last_stepped <= 1'b0;
      end

      if (skip) begin
        last_skipped <= 1'b1;
      end else if (start) begin
        last_skipped <= 1'b0;
      end

      if ((state == REQUEST) & ~(&step_count)) begin
        step_count <= step_count + 16'd1;
      end
    end
  end

  assign estimator_busy = busy;
  assign reload_request = (state == REQUEST);
  assign reload_profile = profile;

  // sequence
  wire passing  = (state == PASS1) | (state == PASS2);
  wire slot_end = (state == PASS1) ? (cycle == PASS1_LAST) : (cycle == PASS2_LAST);
  wire [2:0] slot      = index[2:0];
  wire [2:0] row_index = index[5:3];

  always @(posedge gated_clock) begin
    if (reset) begin
      state <= IDLE;
      index <= 12'd0;
      cycle <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PASS1;
            index <= 12'd0;
            cycle <= 4'd0;
          end
        end

        PASS1, PASS2: begin
          if (slot_end) begin
            cycle <= 4'd0;
            index <= index + 12'd1;
            if ((state == PASS1) & (index == 12'd2048)) begin
              state <= MEANS;
            end
            if ((state == PASS2) & (index == 12'd2050)) begin
              state <= HOLD;
            end
          end else begin
            cycle <= cycle + 4'd1;
          end
        end

        MEANS: begin
          if (cycle == MEANS_LAST) begin
            state <= PASS2;
            index <= 12'd0;
            cycle <= 4'd0;
          end else begin
            cycle <= cycle + 4'd1;
          end
        end

        HOLD: begin
          state <= ROW_READ;
          index <= 12'd0;
        end

        ROW_READ: begin
          state <= ROW_LOAD;
        end

        ROW_LOAD: begin
          state <= COEFFICIENT;
          cycle <= 4'd0;
        end

        COEFFICIENT: begin
          if (cycle == 4'd3) begin
            cycle <= 4'd0;
            if (slot == 3'd5) begin
              state <= ROW_WRITE;
            end else begin
              index[2:0] <= slot + 3'd1;
            end
          end else begin
            cycle <= cycle + 4'd1;
          end
        end

        ROW_WRITE: begin
          if (row_index == LAST_ROW) begin
            state <= REQUEST;
          end else begin
            state <= ROW_READ;
            index[5:3] <= row_index + 3'd1;
            index[2:0] <= 3'd0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture fetch
  wire slot_before_end = (state == PASS1) ? (cycle == PASS1_LAST - 1) : (cycle == PASS2_LAST - 1);
  wire fetch           = passing & slot_before_end & ~index[11];
  wire take_sample     = passing & slot_end & ~index[11];

  assign estimator_capture_read = fetch;
  assign estimator_capture_row  = index[10:3];

  wire [63:0] lane_word = capture_read_data[64 * index[1:0] +: 64];
  wire [26:0] field     = index[2] ? lane_word[53:27] : lane_word[26:0];

  always @(posedge gated_clock) begin
    if (reset) begin
      sample_result <= 14'd0;
      sample_sign   <= 1'b0;
    end else if (take_sample) begin
      sample_result <= field[13:0];
      sample_sign   <= field[26];
    end
  end

  // dither of the sample m back
  wire       front_work   = passing & (cycle < DEPTH) & (index != 12'd0);
  wire [1:0] front_delay  = cycle[1:0];
  wire       shift_window = passing & slot_end;
  reg        delayed_sign;

  generate
    if (DEPTH > 1) begin : signs
      reg  [DEPTH-2:0] window_sign;
      wire [DEPTH-1:0] recent_signs = {window_sign, sample_sign};
      integer m;

      always @(posedge gated_clock) begin
        if (reset) begin
          window_sign <= {(DEPTH-1){1'b0}};
        end else if (shift_window) begin
          window_sign <= recent_signs[DEPTH-2:0];
        end
      end

      always @(*) begin
        delayed_sign = sample_sign;
        for (m = 1; m < DEPTH; m = m + 1) begin
          if (front_delay == m[1:0]) begin
            delayed_sign = recent_signs[m];
          end
        end
      end
    end else begin : signs
      always @(*) begin
        delayed_sign = sample_sign;
      end
    end
  endgenerate

  // ring of sums and means
  // Entry iD+m holds S[i][m] in pass 1 and -mu[i][m] from then on. The ring
  // turns by one for every product, so entry 0 is always the one in use.
  wire [22:0] ring_head = ring[22:0];
  wire [22:0] scaled    = (state == PASS2) ? {{5{sample_result[13]}}, sample_result, 4'd0} : {{9{sample_result[13]}}, sample_result};
  wire [22:0] signed_scaled = delayed_sign ? scaled : (23'd0 - scaled);
  wire [22:0] front_sum = ring_head + signed_scaled;

  // -rnd(S * 513, 14) as (~S * 513 + 8704) >> 14, because -S = ~S + 1
  wire [22:0] ring_inverse = ~ring_head;
  wire [32:0] mean_sum = {ring_inverse[22], ring_inverse, 9'd0} + {{10{ring_inverse[22]}}, ring_inverse} + 33'd8704;
  wire [22:0] negative_mean = {{4{mean_sum[32]}}, mean_sum[32:14]};

  // the first slots clear the ring, because their samples lie in capture cycle 0
  wire capture_cycle_zero = (index <= 12'd4);
  wire rotate             = front_work | (state == MEANS);

  reg [22:0] ring_tail;

  always @(*) begin
    if (state == MEANS) begin
      ring_tail = negative_mean;
    end else if ((state == PASS1) & ~capture_cycle_zero) begin
      ring_tail = front_sum;
    end else if (state == PASS1) begin
      ring_tail = 23'd0;
    end else begin
      ring_tail = ring_head;
    end
  end

  wire [23*RING+22:0] ring_rotated = {ring_tail, ring};

  always @(posedge gated_clock) begin
    if (reset) begin
      ring <= {(23*RING){1'b0}};
    end else if (rotate) begin
      ring <= ring_rotated[23*RING+22:23];
    end
  end

  // errors
  // Errors of sample n-1 enter error_next at the bottom, so e_m ends at
  // entry DEPTH-1-m. The copy in error serves the updates of sample n-2.
  wire take_error = (state == PASS2) & front_work;
  wire [19*DEPTH+18:0] error_shifted = {error_next, front_sum[18:0]};

  always @(posedge gated_clock) begin
    if (reset) begin
      error_next <= {(19*DEPTH){1'b0}};
    end else if (take_error) begin
      error_next <= error_shifted[19*DEPTH-1:0];
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      error <= {(19*DEPTH){1'b0}};
    end else if ((state == PASS2) & slot_end) begin
      error <= error_next;
    end
  end

  // cleaned sample
  // s * e_0 = 16y - s * mu[i][0] stays within 19 bits for every y
  wire [18:0] error_zero = error_next[18:0];
  wire [19:0] dither_free = sample_sign ? {error_zero[18], error_zero} : (20'd0 - {error_zero[18], error_zero});
  wire [19:0] clean_round = dither_free + 20'd32;
  wire [13:0] clean_wide  = clean_round[19:6];
  wire        clean_high  = ~clean_wide[13] & (|clean_wide[12:11]);
  wire        clean_low   = clean_wide[13] & ~(&clean_wide[12:11]);
  wire [11:0] clean_value = clean_high ? 12'h7ff : (clean_low ? 12'h800 : clean_wide[11:0]);

  wire take_clean  = (state == PASS2) & (cycle == 4'd1);
  wire take_square = (state == PASS2) & (cycle == PASS2_LAST - 2);

  always @(posedge gated_clock) begin
    if (reset) begin
      clean_sample <= 12'd0;
    end else if (take_clean) begin
      clean_sample <= clean_value;
    end
  end

  // square and cube of the cleaned sample
  // One multiplier forms the square three cycles before the slot ends and
  // the cube one cycle before. Each product is rounded in the next cycle.
  wire        cube_cycle = (cycle == PASS2_LAST - 1);
  wire [15:0] term_operand = cube_cycle ? {1'b0, square_next} : {{4{clean_sample[11]}}, clean_sample};
  wire [27:0] term_product = $signed(term_operand) * $signed(clean_sample);
  wire [27:0] square_round = term_raw + 28'd128;
  wire [27:0] cube_round   = term_raw + 28'd1024;
  wire [14:0] square_value = square_round[22:8];
  wire [15:0] cube_value   = cube_round[26:11];

  always @(posedge gated_clock) begin
    if (reset) begin
      term_raw <= 28'd0;
    end else begin
      term_raw <= term_product;
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      square_next <= 15'd0;
    end else if (take_square) begin
      square_next <= square_value;
    end
  end

  wire [15*DEPTH+14:0] square_shifted = {window_square, square_next};
  wire [16*DEPTH+15:0] cube_shifted   = {window_cube, cube_value};

  always @(posedge gated_clock) begin
    if (reset) begin
      window_square <= {(15*DEPTH){1'b0}};
      window_cube   <= {(16*DEPTH){1'b0}};
    end else if (shift_window) begin
      window_square <= square_shifted[15*DEPTH-1:0];
      window_cube   <= cube_shifted[16*DEPTH-1:0];
    end
  end

  // update operands
  // update k takes the low term byte in cycle 2k and the high byte in 2k+1
  wire       update = (state == PASS2) & (index >= 12'd6) & (index <= 12'd2049) & (cycle <= UPDATE_LAST);
  wire [2:0] term_index = cycle[3:1];

  reg        term_is_cube;
  reg  [1:0] term_delay;
  reg  [1:0] error_delay;

  always @(*) begin
    if (term_index < 2 * DEPTH) begin
      term_is_cube = ~term_index[0];
      term_delay   = term_index[2:1];
      error_delay  = term_index[2:1];
    end else begin
      term_is_cube = 1'b1;
      term_delay   = term_index[1:0] - CROSS_FIRST;
      error_delay  = 2'd0;
    end
  end

  reg  [14:0] term_square;
  reg  [15:0] term_cube;
  reg  [18:0] error_operand;
  integer     delay;

  always @(*) begin
    term_square   = window_square[14:0];
    term_cube     = window_cube[15:0];
    error_operand = error[19*DEPTH-1:19*DEPTH-19];
    for (delay = 1; delay < DEPTH; delay = delay + 1) begin
      if (term_delay == delay[1:0]) begin
        term_square = window_square[15*delay +: 15];
        term_cube   = window_cube[16*delay +: 16];
      end
      if (error_delay == delay[1:0]) begin
        error_operand = error[19*(DEPTH-1-delay) +: 19];
      end
    end
  end

  wire [15:0] term      = term_is_cube ? term_cube : {1'b0, term_square};
  wire [8:0]  term_byte = cycle[0] ? {term[15], term[15:8]} : {1'b0, term[7:0]};

  // products
  wire [27:0] byte_product = $signed(operand_error) * $signed(operand_byte);

  wire [34:0] product_sum = {product_part, 8'd0} + {{8{product_low[26]}}, product_low};

  always @(posedge gated_clock) begin
    if (reset) begin
      operand_error <= 19'd0;
      operand_byte  <= 9'd0;
      product_part  <= 27'd0;
      product_low   <= 27'd0;
      product       <= 34'd0;
    end else begin
      operand_error <= error_operand;
      operand_byte  <= term_byte;
      product_part  <= byte_product[26:0];
      product_low   <= product_part;
      product       <= product_sum[33:0];
    end
  end

  // accumulators
  // Update k reads its accumulator in cycle 2k+2 and writes it in 2k+5, so
  // reads and writes never share a cycle of the single port. An accumulator
  // is read again only after all the others.
  assign read_slot = update_delay[1];

  wire [46:0] total    = {accumulator[45], accumulator} + {{13{product[33]}}, product};
  wire        overflow = total[46] ^ total[45];
  wire [45:0] saturated = overflow ? {total[46], {45{~total[46]}}} : total[45:0];

  // coefficient step
  // The step is clamped to 13 bits, which gives the same saturated
  // coefficient, because a coefficient lies within 512 of zero.
  wire [46:0] shifted    = $signed({accumulator, 1'b0}) >>> step_shift;
  wire        round_bit  = shifted[0];
  wire [45:0] quotient   = shifted[46:1];
  wire        fits       = (&quotient[45:11]) | ~(|quotient[45:11]);
  wire [12:0] rounded    = {quotient[11], quotient[11:0]} + {12'd0, round_bit};
  wire [12:0] step_next  = fits ? rounded : (quotient[45] ? 13'h1000 : 13'h0fff);
  wire [45:0] remainder;

  genvar b;
  generate
    for (b = 0; b < 46; b = b + 1) begin : remainder_bits
      assign remainder[b] = (step_shift > b) ? accumulator[b] : round_bit;
    end
  endgenerate

  wire stepping = (state == COEFFICIENT);

  always @(posedge gated_clock) begin
    if (reset) begin
      accumulator <= 46'd0;
      sum         <= 46'd0;
      step_value  <= 13'd0;
    end else begin
      accumulator <= read_cleared ? 46'd0 : ram_read_data;
      sum         <= stepping ? remainder : saturated;
      step_value  <= step_next;
    end
  end

  // coefficient slots
  wire [3:0] coefficient_index = ((DEPTH == 3) & row_index[0]) ? {1'b0, slot} + 4'd6 : {1'b0, slot};
  wire       coefficient_active = (coefficient_index < K);
  wire       step_read  = stepping & (cycle == 4'd0) & coefficient_active;
  wire       step_write = stepping & (cycle == 4'd3) & coefficient_active;

  // accumulator port
  // A block of another profile clears the accumulators lazily, by taking
  // zero in place of the first read of each one in pass 2.
  wire update_write = update_delay[4];
  wire ram_write    = update_write | step_write;
  wire ram_enable   = (read_slot & ~clear_pending) | step_read | ram_write;
  wire [4:0] ram_address = ram_write ? write_count : read_count;

  always @(posedge gated_clock) begin
    if (reset) begin
      update_delay <= 5'd0;
      read_cleared <= 1'b0;
      read_count   <= 5'd0;
      write_count  <= 5'd0;
    end else begin
      update_delay <= {update_delay[3:0], update & ~cycle[0]};
      read_cleared <= read_slot & clear_pending;

      if ((state == MEANS) | (state == HOLD)) begin
        read_count <= 5'd0;
      end else if (read_slot | step_read) begin
        read_count <= (read_count == LAST_ACCUMULATOR) ? 5'd0 : read_count + 5'd1;
      end

      if ((state == MEANS) | (state == HOLD)) begin
        write_count <= 5'd0;
      end else if (ram_write) begin
        write_count <= (write_count == LAST_ACCUMULATOR) ? 5'd0 : write_count + 5'd1;
      end
    end
  end

  nlc_ram_32x46 u_accumulators (
    .clk        (gated_clock),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (sum),
    .read_data  (ram_read_data)
  );

  // bank rows
  // the row turns by one field in every slot, so six slots bring each
  // coefficient back to its place
  wire [13:0] coefficient_difference = {{4{row[9]}}, row[9:0]} - {step_value[12], step_value};
  wire        coefficient_high = ~coefficient_difference[13] & (|coefficient_difference[12:9]);
  wire        coefficient_low  = coefficient_difference[13] & ~(&coefficient_difference[12:9]);
  wire [9:0]  coefficient_new  = coefficient_high ? 10'h1ff : (coefficient_low ? 10'h200 : coefficient_difference[9:0]);
  wire [9:0]  coefficient_field = coefficient_active ? coefficient_new : row[9:0];

  always @(posedge gated_clock) begin
    if (reset) begin
      row <= 64'd0;
    end else if (state == ROW_LOAD) begin
      row <= bank_read_data;
    end else if (stepping & (cycle == 4'd3)) begin
      row[59:0] <= {coefficient_field, row[59:10]};
    end
  end

  wire [1:0] bank_lane = (DEPTH == 3) ? row_index[2:1] : row_index[1:0];

  assign estimator_bank_hold       = (state == HOLD) | (state == ROW_READ) | (state == ROW_LOAD) | stepping | (state == ROW_WRITE);
  assign estimator_bank_enable     = (state == ROW_READ) | (state == ROW_WRITE);
  assign estimator_bank_write      = (state == ROW_WRITE);
  assign estimator_bank_row        = (DEPTH == 3) ? {profile[4:0], bank_lane, row_index[0]} : {profile[5:0], bank_lane};
  assign estimator_bank_write_data = row;

endmodule
