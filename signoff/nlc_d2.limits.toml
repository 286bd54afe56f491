# Wakefield-NLC at DEPTH 2, the derivative nlc_d2: the specification's limits for nlc
# with the planned cells and the outline of DEPTH 2.
kind = "block"
kit = "asap7"
cells = 27000                  # planned cells at DEPTH 2, from the 26,956 cells of first synthesis at that depth

[limits]
ir_drop_pct = 3                # static drop on each rail, at the slow corner

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M7"        # M8 and M9 belong to the chip's power grid

[power]
corner = "SS"                  # every target holds at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x64 = 3.0, fakeram_32x46 = 1.0 }

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# outline of DEPTH 2: a 1.5:1 die, 2.16 um core ring included, at 54% utilization
# over the core of about 7,700 um2 of cells, taps, spares and SRAMs (3,507 um2 at
# first synthesis grown by 1.144 to routing, 85 um2 of spares, 3,579 um2 of SRAMs)
# is about 15,330 um2; the bound leaves 3% for that estimate
[[goal]]
figure = "die_area_um2"
max = 15800
