{
 "top": "nlc",
 "files": [
  "rtl/nlc_ahb.v",
  "rtl/nlc_basis.v",
  "rtl/nlc_booth_encode.v",
  "rtl/nlc_booth_product.v",
  "rtl/nlc_capture.v",
  "rtl/nlc_clock_gate.v",
  "rtl/nlc_coef_bank.v",
  "rtl/nlc_compress.v",
  "rtl/nlc_compress32.v",
  "rtl/nlc_compress42.v",
  "rtl/nlc_estimator.v",
  "rtl/nlc_lane.v",
  "rtl/nlc_ram_256x64.v",
  "rtl/nlc_ram_32x46.v",
  "rtl/nlc_regs.v",
  "rtl/nlc_reset_sync.v",
  "rtl/nlc_square.v",
  "rtl/nlc_sum.v",
  "rtl/nlc_sync.v",
  "rtl/nlc_weight.v",
  "rtl/nlc.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "nlc_tb",
  "files": [
   "tb/nlc_tb_pkg.sv",
   "tb/nlc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=bypass",
   "+test=compute_reset",
   "+test=bus_reset",
   "+test=bus",
   "+test=profile_race",
   "+test=calibration",
   "+test=estimator",
   "+test=vectors",
   "+test=bus_reset +seed=2",
   "+test=compute_reset +seed=3",
   "+test=reset_values"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/nlc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/nlc_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
