# Wakefield-NLC at the 1.1 GHz speed grade: the specification's limits for nlc
# with the compute clock at 0.909 ns and the SRAM powers scaled with it.
kind = "block"
kit = "asap7"
cells = 40000                  # planned cells at DEPTH 3, corrected from the estimate of 50,000 after first synthesis

[limits]
ir_drop_pct = 3                # static drop on each rail, at the slow corner

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M7"        # M8 and M9 belong to the chip's power grid

[power]
corner = "SS"                  # every target holds at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x64 = 3.3, fakeram_32x46 = 1.1 }   # 3 and 1 mW at 1.0 GHz, scaled to 1.1 GHz

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz on the same ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# sample, dither and result ports, from the spine flops at the edge
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.45]

# AHB-Lite on hclk, with its reset, which the bus releases on an hclk edge
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# every port in scan shift, from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# four samples a cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# sample port to result port, the same with correction bypassed
[[goal]]
figure = "bench_latency_cycles"
max = 11

# the die slot of the 1.0 GHz grade, which this grade drops into: a 1.5:1 die
# at 54% utilization of 1.0's 9,385 um2 of cells, taps and SRAMs, with a
# 2.16 um core ring, and two rows of the site grid
[[goal]]
figure = "die_area_um2"
max = 18650
