include = "signoff/nlc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nlc/1_synth.v"
def = "build/nlc/final.def"
gds = "build/nlc/final.gds"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
