# Wakefield-NLC

Wakefield-NLC is the polyphase memory-polynomial linearizer of a four-way
time-interleaved 12-bit, 4 GS/s converter. Every cycle of its 1.0 GHz compute
clock it takes one sample and dither bit from each sub-converter and returns
four 14-bit corrected samples five cycles later, with no stall. A background
estimator adapts the coefficients from a captured block of 512 cycles and the
known dither. The block is an ASAP7 hard macro, level `nlc`, at DEPTH 3, with
six SRAMs and an AHB-Lite slave on a 400 MHz fabric clock.

![routed layout](doc/images/nlc_routed.png)

**Status: release 1.0, signed off.** `make signoff` from a clean checkout
of dd0749b, with an empty build folder, rebuilt the design from the RTL to
GDS and gave SIGNOFF PASS (28 checks passed, lock included), and every own
measurement passed on the same routed database. `signoff run
signoff/nlc.toml --release` on the same build also gave SIGNOFF PASS (29
checks passed, record included; doc/release.rst, runs/signoff.rst). No item is open in signoff/pending.

| target | limit | measured | run |
|---|---|---|---|
| compute clock, setup at SS and FF, func and shift | 1.0 GHz, slack >= 0 | +47.0 ps func SS, +412.0 ps func FF, +4.65 ns shift SS, +5.28 ns shift FF | sign-off slack |
| hold at SS and FF, func and shift | slack >= 0 | +36.3 ps at SS, +13.0 ps at FF (func and shift) | sign-off slack |
| throughput | 4 samples per cycle | 4.000 | bench run workload, in sign-off |
| latency, sample to result | at most 11 cycles, same in bypass | 5, 5 in bypass | bench runs workload and bypass, also on both netlists |
| rank worst path S1 to S4, routed, SS | 600 ps to the period | 698 to 802 ps | `make rank_delay` on final.odb, runs/excerpts/rank_delay.txt |
| datapath register fanout after placement | at most 16 | 13 | `make fanout` on final.odb |
| outline | 1.5:1 within 0.5%, at most 18,650 µm² | 166.05 x 110.70 µm, 1.500:1, 18,382 µm² | sign-off goals, `make floorplan_check` |
| utilization | 54% within one point | 54.62% routed, 53.42% placed | `make utilization` on final.odb and in CI |
| static IR drop at SS | 3% per rail | VDD 2.26%, VSS 2.15% | sign-off ir |
| static IR drop at FF | 3% per rail | VDD 1.11%, VSS 1.11% | `make ir_ff` |
| SLVT share | at most 32% of cells | 6.2% | `make slvt_share` on final.odb |
| pins, layers | south and west edges in spine order, M2 to M7 | as specified | `make floorplan_check` |
| port budgets, uncertainty, derates | as specified | met; least margin of the timing models 30.8 ps (AHB-Lite hold at FF) | sign-off sdc, constrained; `make port_timing` |
| DRC, LVS | no error beyond a stock block's | clean | sign-off drc, lvs |
| scan | 8 chains, 7 on clk and 1 on hclk, full scan | chains of 700 and 701 flops on clk and 141 on hclk, flushed | `make scan_plan scan_flush` |
| control outputs after reset | never unknown | none unknown | `make reset_xprop` |
| cells | 40,000 planned at DEPTH 3 | 38,518 logic cells | sign-off size |

All figures are from the `make signoff` run at dd0749b. They rest on SRAM
models that have a typical timing view and no power view of their own, so
paths into the SRAMs and the IR drop are estimates.

What is closed: the outline at 1.5:1 on the die with the locked die-area
goal (runs/outline.rst), register reset values in the interface description
with a bench run that checks them, the scan plan in CI, the hand-off views
with stand-alone constraints and their read-back, and the integration
notes. What is open, though nothing fails:

- the SRAM timing, power and layout are estimates or black boxes, as above;
- the sign-off's DRC runs on 41 of the die's 204 windows;
- two mutants survive with no effect at the ports (tb/README.rst);
- the bench runs take about 45 s together under the sign-off on a loaded
  machine, over the 40 s at which the sign-off notes that gate simulation
  and mutants slow down;
- the estimator converges slowly, and a bus write to the capture profile's
  rows during a replay is stepped from the stored values (specification).

## RTL freeze

The RTL is frozen at commit 059dbef, at DEPTH 3. At dd0749b the routed
design has 5,748.7 µm² of standard cells and 3,579 µm² of SRAMs on a core of
161.73 by 106.38 µm (sign-off placement check). The planned size at DEPTH 3
is 40,000 cells, corrected from the first estimate of 50,000 after first
synthesis. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Use

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run signoff/nlc.toml --only
lock,design,bench,mutants,coverage`, the flow through detailed placement, the
own measurement scripts and the floorplan check, the equivalence proof of the
placed netlist against the RTL, and `signoff run --early` on the placed
design.

`make gds` builds the routed design and its GDS in build/nlc/ in about four
minutes, and `make signoff` runs the whole sign-off with every own
measurement in about 20 minutes. `make views` writes the hand-off views
(GDS, LEF, Liberty and SPEF at SS and FF, netlist, an SDC for each mode and
corner, pin order and scan-chain order) into build/nlc/views/, and `make
views_check` reads them back against the sign-off. build/ is best a link to a
cache folder, since a run rebuilds only the stages whose inputs changed.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design against the limits in signoff/ and is not part of the project. It also
needs synthesis, the router, the simulator and the equivalence checker named
in tools/README.rst, with their versions and the step that each runs,
OpenROAD for pictures, KLayout for the GDS merge, Verilator, and Python 3 with
NumPy.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface description, design review, integration notes, release |
| rtl/ | the Verilog, one module per file |
| tb/ | the self-checking top-level testbench and the scan and reset runs |
| model/ | the bit-exact reference model and its tests |
| tests/cases/ | vectors written by model/make_vectors.py |
| constraints/ | SDC for the modes func and shift |
| flow/ | one layout script per stage, settings and the pin-order file |
| scripts/ | own measurements on the placed and routed design |
| tools/ | tool commands, synthesis script, hooks and tool notes |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the table of runs and a record of each run that decided something |

The chip team's notes are in doc/integration.rst, and the release in
doc/release.rst.
