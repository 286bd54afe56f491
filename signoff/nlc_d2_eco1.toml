include = "signoff/nlc_d2.limits.toml"
design = "build/nlc_d2_eco1/src/design.json"
patience = 3

# 2.0.1 is 2.0's routed design with spare cells, a flop among them, wired in
# on metal and via masks alone; equiv holds it to the patched RTL's synthesis
[files]
synth = "build/nlc_d2_eco1/1_synth.v"
def = "build/nlc_d2_eco1/final.def"
gds = "build/nlc_d2_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# scan ports in func, which the specification budgets like the other ports
# of each chain's clock: chain 7 on hclk, the others on clk
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched after placement; the RTL ties scan_out low"

# static IR drop
# the chip's M8 straps run east-west, VDD and VSS alternating every 10.8 um,
# so each rail is fed where its M8 straps, 21.6 um apart, cross the block's
# M7 straps of that rail. The lines below are 2.0's, whose grid the change
# leaves as it is
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M7", 12.96, 10.80], ["M7", 23.76, 10.80], ["M7", 34.56, 10.80], ["M7", 45.36, 10.80], ["M7", 56.16, 10.80], ["M7", 66.96, 10.80], ["M7", 77.76, 10.80], ["M7", 88.56, 10.80], ["M7", 99.36, 10.80], ["M7", 110.16, 10.80], ["M7", 120.96, 10.80], ["M7", 131.76, 10.80], ["M7", 142.56, 10.80], ["M7", 12.96, 32.40], ["M7", 23.76, 32.40], ["M7", 34.56, 32.40], ["M7", 45.36, 32.40], ["M7", 56.16, 32.40], ["M7", 66.96, 32.40], ["M7", 77.76, 32.40], ["M7", 88.56, 32.40], ["M7", 99.36, 32.40], ["M7", 110.16, 32.40], ["M7", 120.96, 32.40], ["M7", 131.76, 32.40], ["M7", 142.56, 32.40], ["M7", 12.96, 54.00], ["M7", 23.76, 54.00], ["M7", 34.56, 54.00], ["M7", 45.36, 54.00], ["M7", 56.16, 54.00], ["M7", 66.96, 54.00], ["M7", 77.76, 54.00], ["M7", 88.56, 54.00], ["M7", 99.36, 54.00], ["M7", 110.16, 54.00], ["M7", 120.96, 54.00], ["M7", 131.76, 54.00], ["M7", 142.56, 54.00], ["M7", 12.96, 75.60], ["M7", 23.76, 75.60], ["M7", 34.56, 75.60], ["M7", 45.36, 75.60], ["M7", 56.16, 75.60], ["M7", 66.96, 75.60], ["M7", 77.76, 75.60], ["M7", 88.56, 75.60], ["M7", 99.36, 75.60], ["M7", 110.16, 75.60], ["M7", 120.96, 75.60], ["M7", 131.76, 75.60], ["M7", 142.56, 75.60], ["M7", 12.96, 97.20], ["M7", 23.76, 97.20], ["M7", 34.56, 97.20], ["M7", 45.36, 97.20], ["M7", 56.16, 97.20], ["M7", 66.96, 97.20], ["M7", 77.76, 97.20], ["M7", 88.56, 97.20], ["M7", 99.36, 97.20], ["M7", 110.16, 97.20], ["M7", 120.96, 97.20], ["M7", 131.76, 97.20], ["M7", 142.56, 97.20]]
sources.VSS = [["M7", 7.56, 21.60], ["M7", 18.36, 21.60], ["M7", 29.16, 21.60], ["M7", 39.96, 21.60], ["M7", 50.76, 21.60], ["M7", 61.56, 21.60], ["M7", 72.36, 21.60], ["M7", 83.16, 21.60], ["M7", 93.96, 21.60], ["M7", 104.76, 21.60], ["M7", 115.56, 21.60], ["M7", 126.36, 21.60], ["M7", 137.16, 21.60], ["M7", 147.96, 21.60], ["M7", 7.56, 43.20], ["M7", 18.36, 43.20], ["M7", 29.16, 43.20], ["M7", 39.96, 43.20], ["M7", 50.76, 43.20], ["M7", 61.56, 43.20], ["M7", 72.36, 43.20], ["M7", 83.16, 43.20], ["M7", 93.96, 43.20], ["M7", 104.76, 43.20], ["M7", 115.56, 43.20], ["M7", 126.36, 43.20], ["M7", 137.16, 43.20], ["M7", 147.96, 43.20], ["M7", 7.56, 64.80], ["M7", 18.36, 64.80], ["M7", 29.16, 64.80], ["M7", 39.96, 64.80], ["M7", 50.76, 64.80], ["M7", 61.56, 64.80], ["M7", 72.36, 64.80], ["M7", 83.16, 64.80], ["M7", 93.96, 64.80], ["M7", 104.76, 64.80], ["M7", 115.56, 64.80], ["M7", 126.36, 64.80], ["M7", 137.16, 64.80], ["M7", 147.96, 64.80], ["M7", 7.56, 86.40], ["M7", 18.36, 86.40], ["M7", 29.16, 86.40], ["M7", 39.96, 86.40], ["M7", 50.76, 86.40], ["M7", 61.56, 86.40], ["M7", 72.36, 86.40], ["M7", 83.16, 86.40], ["M7", 93.96, 86.40], ["M7", 104.76, 86.40], ["M7", 115.56, 86.40], ["M7", 126.36, 86.40], ["M7", 137.16, 86.40], ["M7", 147.96, 86.40]]

# crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_request", "u_regs.bus_acknowledge", "u_regs.bus_idle"]
reason = "request, acknowledge and the idle flag of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "the compute reset is asynchronous and enters the two-flop reset synchronizer alone"

[[crossing]]
scheme = "reset"
from = ["u_regs.bus_compute_reset"]
reason = "the slave learns of the compute reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_write", "u_ahb.bus_write_data", "u_ahb.bus_address"]
to = ["u_regs.access_write", "u_regs.access_data", "u_regs.access_address"]
reason = "held by the slave while the request is high, and taken on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_error", "u_regs.bus_read_data"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.ahb_hrdata"]
reason = "held by the clk side while the acknowledge is high, and taken on hclk only after the synchronized acknowledge"

# structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ are served alike, so only htrans[1] is read"

# clock gates of the coefficient registers and the SRAMs
[[extra_bench]]
top = "nlc_gating_tb"
files = ["build/nlc_d2_eco1/src/tb/nlc_tb_pkg.sv", "tb/nlc_gating_tb.sv"]
plusargs = ["+test=load", "+test=swap", "+test=reset", "+test=memories"]

# CAPTURE at an arm while armed and at the start of a capture
[[extra_bench]]
top = "nlc_capture_status_tb"
files = ["tb/nlc_capture_status_tb.sv"]
plusargs = ["+test=arm_while_armed", "+test=profile_at_start"]

# a metal-only change keeps every cell of 2.0 in its place, fill included,
# with its pins and outline
[frozen]
start = "build/nlc_d2/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "2.0.1 wires in spare cells that 2.0 already holds, so only wires and vias may differ from 2.0's routed design"

[[goal]]
figure = "added_cells"
value = "cells_added"
max = 0

[[goal]]
figure = "removed_cells"
value = "cells_removed"
max = 0

[[goal]]
figure = "resized_cells"
value = "cells_resized"
max = 0

[[goal]]
figure = "moved_cells"
value = "cells_moved"
max = 0

# the EVENTS change names 10 nets of 2.0 and makes 7, and its spares leave
# the two tie nets of their cluster. The capture change names 22 more and
# makes 11, and its spares leave the ties of two clusters. So at most 56
# nets may be rerouted
[[goal]]
figure = "rerouted_nets"
value = "nets_rerouted"
max = 56
