module nlc_ahb (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        ahb_hsel,
  input  wire [13:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire        ahb_hready,
  input  wire [31:0] ahb_hwdata,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg  [31:0] ahb_hrdata,
  output reg         bus_request,
  output reg         bus_write,
  output reg  [13:2] bus_address,
  output reg  [31:0] bus_write_data,
  input  wire        bus_acknowledge,
  input  wire        bus_error,
  input  wire [31:0] bus_read_data,
  input  wire        bus_idle,
  input  wire        bus_compute_reset
);

  wire slave_reset;
  wire acknowledge;
  wire compute_idle;
  wire compute_reset;

  assign slave_reset = ~hresetn;

  // status of the clk side
  nlc_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset    (slave_reset),
    .data_in  (bus_acknowledge),
    .data_out (acknowledge)
  );

  nlc_sync u_idle_sync (
    .clk      (hclk),
    .reset    (slave_reset),
    .data_in  (bus_idle),
    .data_out (compute_idle)
  );

  // not reset by hresetn, so that the compute reset is also seen while the
  // slave itself is in reset
  nlc_sync u_compute_reset_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (bus_compute_reset),
    .data_out (compute_reset)
  );

  // compute reset seen for eight cycles in a row, as a shift register so that
  // it fills from power-up while the compute reset is held
  reg  [6:0] compute_reset_history;
  wire       handshake_clear;

  always @(posedge hclk) begin
    if (!compute_reset) begin
      compute_reset_history <= 7'd0;
    end else begin
      compute_reset_history <= {compute_reset_history[5:0], 1'b1};
    end
  end

  assign handshake_clear = compute_reset & (&compute_reset_history);

  // address phase decode
  wire transfer_taken;
  wire register_space;
  wire bank_space;
  wire capture_space;
  wire read_only_register;
  wire transfer_error;

  assign transfer_taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign register_space = ahb_haddr[13:5] == 9'd0;
  assign bank_space = ahb_haddr[13:11] == 3'b001;
  assign capture_space = ahb_haddr[13];
  assign read_only_register = register_space & (ahb_haddr[4:2] == 3'd0 | ahb_haddr[4:2] == 3'd3 | ahb_haddr[4:2] == 3'd6);
  assign transfer_error = ahb_hsize != 3'b010
                        | ahb_haddr[1:0] != 2'b00
                        | ~(register_space | bank_space | capture_space)
                        | ahb_hwrite & (capture_space | read_only_register)
                        | compute_reset;

  // data phase
  reg         first_data;
  reg         waiting_start;
  reg         waiting_answer;
  reg  [13:2] transfer_address;
  reg         transfer_write;
  reg  [31:0] transfer_data;
  wire        start;
  wire        answer;

  assign start = hresetn & waiting_start & ~bus_request & compute_idle & ~acknowledge & ~compute_reset;
  assign answer = bus_request & acknowledge;

  always @(posedge hclk) begin
    if (slave_reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      first_data <= 1'b0;
      waiting_start <= 1'b0;
      waiting_answer <= 1'b0;
      transfer_address <= 12'd0;
      transfer_write <= 1'b0;
      transfer_data <= 32'd0;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= transfer_taken & transfer_error;
      if (transfer_taken) begin
        ahb_hreadyout <= 1'b0;
      end
      if (transfer_taken & ~transfer_error) begin
        first_data <= 1'b1;
        waiting_start <= 1'b1;
        transfer_address <= ahb_haddr[13:2];
        transfer_write <= ahb_hwrite;
      end
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      first_data <= 1'b0;
      if (first_data) begin
        transfer_data <= ahb_hwdata;
      end

      if (waiting_start & compute_reset) begin
        waiting_start <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (start) begin
        waiting_start <= 1'b0;
        waiting_answer <= 1'b1;
      end

      if (waiting_answer & compute_reset) begin
        waiting_answer <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (waiting_answer & answer) begin
        waiting_answer <= 1'b0;
        ahb_hresp <= bus_error;
        ahb_hreadyout <= ~bus_error;
        if (!transfer_write) begin
          ahb_hrdata <= bus_read_data;
        end
      end
    end
  end

  // not reset by hresetn, so a raised request keeps its address and data
  // until the acknowledge returns. They are cleared once the compute reset
  // has been seen for eight cycles, by when the clk side has seen the request
  // in reset and will never serve it
  always @(posedge hclk) begin
    if (handshake_clear) begin
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= 12'd0;
      bus_write_data <= 32'd0;
    end else if (start) begin
      bus_request <= 1'b1;
      bus_write <= transfer_write;
      bus_address <= transfer_address;
      if (first_data) begin
        bus_write_data <= ahb_hwdata;
      end else begin
        bus_write_data <= transfer_data;
      end
    end else if (answer) begin
      bus_request <= 1'b0;
    end
  end

endmodule
