# compute clock, 1.1 GHz grade
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]

# functional mode
# scan_en is low in functional mode, so every clock gate passes its enable and
# every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
set hclk_registers [at_mean_arrival hclk]

# sample, dither and result ports
set lane_inputs [get_ports {lane*_sample[*] lane*_dither}]
set lane_outputs [get_ports {lane*_result[*]}]
set_input_delay {*}$clk_registers -max 400 $lane_inputs
set_input_delay {*}$clk_registers -min 0 $lane_inputs
set_output_delay {*}$clk_registers -max 400 $lane_outputs
set_output_delay {*}$clk_registers -min 0 $lane_outputs

# frame strobe
set_input_delay {*}$clk_registers -max 450 [get_ports frame_strobe]
set_input_delay {*}$clk_registers -min 0 [get_ports frame_strobe]

# ahb-lite slave and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_registers -max 1200 $ahb_inputs
set_input_delay {*}$hclk_registers -min 0 $ahb_inputs
set_output_delay {*}$hclk_registers -max 1200 $ahb_outputs
set_output_delay {*}$hclk_registers -min 0 $ahb_outputs

# compute reset
# rst_n is asynchronous to both clocks and only enters the two-flop reset
# synchronizer, so it gets a bound on its wire instead of a budget, and no hold check
set_max_delay 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and hclk
# the clocks are asynchronous: every crossing goes through a two-flop synchronizer,
# or is held stable by the request and acknowledge handshake while it is sampled.
# the flight time of each crossing is bounded by one period of the clock that
# takes it, and hold is not checked because no edge relation exists
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan ports
# in func scan_en holds every scan flop on its functional input, so scan_in
# reaches nothing, while the last flop of each chain still drives scan_out.
# The specification gives these ports no budget in func; they take the lane
# ports' share of each chain's clock, chains 0 to 6 on clk and 7 on hclk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_registers -max 400 $clk_scan_inputs
set_input_delay {*}$clk_registers -min 0 $clk_scan_inputs
set_output_delay {*}$clk_registers -max 400 $clk_scan_outputs
set_output_delay {*}$clk_registers -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_registers -max 1200 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_registers -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_registers -max 1200 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_registers -min 0 [get_ports {scan_out[7]}]
