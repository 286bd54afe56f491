# compute clock, scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock, scan shift rate
create_clock -name hclk -period 10000 [get_ports hclk]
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

# shift mode
# both resets are held inactive by the tester during shift. scan_en stays free:
# an ICG whose test enable is constant 1 passes no clock edge in the timer, and
# the registers behind it would go untimed
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
set hclk_registers [at_mean_arrival hclk]

# ports on clk
# chains 0 to 6 run on clk
set clk_inputs [get_ports {lane*_sample[*] lane*_dither frame_strobe rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {lane*_result[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_registers -max 4000 $clk_inputs
set_input_delay {*}$clk_registers -min 0 $clk_inputs
set_output_delay {*}$clk_registers -max 4000 $clk_outputs
set_output_delay {*}$clk_registers -min 0 $clk_outputs

# ports on hclk
# chain 7 runs on hclk
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] hresetn scan_in[7]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$hclk_registers -max 4000 $hclk_inputs
set_input_delay {*}$hclk_registers -min 0 $hclk_inputs
set_output_delay {*}$hclk_registers -max 4000 $hclk_outputs
set_output_delay {*}$hclk_registers -min 0 $hclk_outputs

# scan enable
# scan_en reaches the scan flops and clock gates of both domains
set_input_delay {*}$clk_registers -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_registers -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_registers -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$hclk_registers -min 0 [get_ports scan_en] -add_delay

# crossings between clk and hclk
# no chain changes clock, and the functional crossings are asynchronous as in
# functional mode: each is bounded by one period and has no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
