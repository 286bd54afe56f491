# Wakefield-NLC

Wakefield-NLC is the polyphase memory-polynomial linearizer of a four-way
time-interleaved 12-bit, 4 GS/s converter. Every cycle of its 1.0 GHz compute
clock it takes one sample and dither bit from each sub-converter and returns
four 14-bit corrected samples five cycles later, with no stall. A background
estimator adapts the coefficients from a captured block of 512 cycles and the
known dither, and from release 1.1 the register EVENTS tells the firmware
which lanes limited a result. The block is an ASAP7 hard macro, level `nlc`,
at DEPTH 3, with six SRAMs and an AHB-Lite slave on a 400 MHz fabric clock.

![routed layout of release 1.1, new cells ringed](doc/images/nlc_eco1_routed.png)

**Status: release 1.1, signed off; release 1.0 signed off and still built.**
Release 1.1 adds the lane saturation events as a functional ECO on 1.0's
routed database (doc/release.rst). `make signoff` from a clean checkout of
2e3f3a5, with an empty build folder, rebuilt 1.0 from the RTL to GDS and the
ECO on it, and gave SIGNOFF PASS for both `nlc` (28 checks passed, its
record unchanged) and `nlc_eco1` (28 checks passed, recorded). Every own
measurement passed on both databases. `signoff run signoff/nlc_eco1.toml
--release` on the same build gave SIGNOFF PASS with 29 checks passed, record
among them. A second clean checkout, of 7b0e465, gave SIGNOFF PASS for
both with 29 checks each, lock included, and the same layouts and figures.
No item is open in signoff/pending.

| target | limit | 1.1 measured | run |
|---|---|---|---|
| compute clock, setup at SS and FF, func and shift | 1.0 GHz, slack >= 0 | +45.2 ps func SS, +411.6 ps func FF, +4.65 ns shift SS, +5.28 ns shift FF | sign-off slack |
| hold at SS and FF, func and shift | slack >= 0 | +36.3 ps at SS, +13.0 ps at FF (func and shift) | sign-off slack |
| throughput | 4 samples per cycle | 4.000 | bench run workload, in sign-off |
| latency, sample to result | at most 11 cycles, same in bypass | 5, 5 in bypass | bench runs workload and bypass, also on both netlists |
| rank worst path S1 to S4, routed, SS | 600 ps to the period | 699 to 802 ps (saturated 679 to 701 ps) | `make eco_checks` |
| datapath register fanout after placement | at most 16 | 13 (saturated 2) | `make eco_checks` |
| outline | 1.5:1 within 0.5%, at most 18,650 µm² | 166.05 x 110.70 µm, 1.500:1, 18,382 µm², as 1.0 | sign-off goals and frozen, `make eco_checks` |
| utilization | 54% within one point | 54.66% routed (1.0: 54.62%) | `make eco_checks` |
| static IR drop at SS | 3% per rail | VDD 2.26%, VSS 2.15% | sign-off ir |
| static IR drop at FF | 3% per rail | VDD 1.11%, VSS 1.13% | `make eco_ir_ff` |
| SLVT share | at most 32% of cells | 6.2% | `make eco_checks` |
| pins, layers | south and west edges in spine order, M2 to M7 | as 1.0, no pin changed | sign-off frozen, `make views_check` |
| port budgets, uncertainty, derates | as specified | met; least margin of the timing models 21.8 ps (frame_strobe hold at FF) | sign-off sdc, constrained; `make port_timing` |
| DRC, LVS | no error beyond a stock block's | clean | sign-off drc, lvs |
| scan | 8 chains, 7 on clk and 1 on hclk, full scan | 701 and 702 flops on clk, 141 on hclk, flushed | `make eco_checks` |
| control outputs after reset | never unknown | none unknown | `make eco_checks` |
| ECO size | at most 65 cells added, none removed, moved or resized | 54 added (8 flops, 34 gates, 12 repair buffers), 0, 0, 0; 105 nets rerouted | sign-off goals |
| cells | 40,000 planned at DEPTH 3 | 37,879 logic cells in the patched RTL's synthesis | sign-off size |

All figures are from the `make signoff` run at 2e3f3a5. They rest on SRAM
models that have a typical timing view and no power view of their own, so
paths into the SRAMs and the IR drop are estimates. Release 1.0's figures
are in doc/release.rst; that run reproduced them exactly.

What is open, though nothing fails:

- the SRAM timing, power and layout are estimates or black boxes, as above;
- the sign-off's DRC runs on 41 of the die's 204 windows;
- two mutants survive with no effect at the ports (tb/README.rst);
- the bench runs take 32 to 40 s together under the sign-off on a loaded
  machine, close to the 40 s at which the sign-off notes that gate
  simulation and mutants slow down;
- the timed test of a clear against a raise of a saturated bit assumes that
  a write is taken on `clk` in the cycle of a read presented the same way,
  which the interface does not state (tb/README.rst);
- the four-state reset run does not read EVENTS, so it does not see the new
  flops;
- the estimator converges slowly, and a bus write to the capture profile's
  rows during a replay is stepped from the stored values (specification).

## RTL freeze

The RTL of release 1.0 is frozen at commit 059dbef, at DEPTH 3, and locked
with its testbench and design description. At dd0749b the routed design has
5,748.7 µm² of standard cells and 3,579 µm² of SRAMs on a core of 161.73 by
106.38 µm (sign-off placement check); the ECO of 1.1 adds 6.8 µm² of cells.
The planned size at DEPTH 3 is 40,000 cells, corrected from the first
estimate of 50,000 after first synthesis. Release 1.1 changes the RTL,
model, testbench and design description only through eco/nlc_eco1.patch,
which make applies to a copy in build/nlc_eco1/src.

## Use

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run signoff/nlc.toml --only
lock,design,bench,mutants,coverage`, the flow through detailed placement, the
own measurement scripts and the floorplan check, the equivalence proof of the
placed netlist against the RTL, and `signoff run --early` on the placed
design. For release 1.1 it applies the patch, runs the patched model's tests
and `signoff run signoff/nlc_eco1.toml --only
lock,design,bench,mutants,coverage`, and proves the patched RTL's synthesized
netlist equal to that RTL.

`make gds` builds the routed 1.0 design and its GDS in build/nlc/ in about
three minutes, and `make eco_gds` the ECO of 1.1 on it in build/nlc_eco1/ in
about two more. `make signoff` runs the whole sign-off of both releases with
every own measurement in about 45 minutes. `make views` writes the hand-off
views of 1.1 (GDS, LEF, Liberty and SPEF at SS and FF, netlist, an SDC for
each mode and corner, pin order and scan-chain order) into
build/nlc_eco1/views/, `make views RELEASE=1.0` those of 1.0 into
build/nlc/views/, and `make views_check` reads them back against the
sign-off. build/ is best a link to a cache folder, since a run rebuilds only
the stages whose inputs changed.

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
| doc/ | specification, interface description, design review, integration notes, releases |
| rtl/ | the Verilog of release 1.0, one module per file |
| eco/ | the patch of release 1.1 to the RTL, model, testbench and design description |
| tb/ | the self-checking top-level testbench and the scan and reset runs |
| model/ | the bit-exact reference model and its tests |
| tests/cases/ | vectors written by model/make_vectors.py |
| constraints/ | SDC for the modes func and shift |
| flow/ | one layout script per stage, settings and the pin-order file, and the ECO's stages |
| scripts/ | own measurements on the placed and routed design |
| tools/ | tool commands, synthesis script, hooks and tool notes |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the table of runs and a record of each run that decided something |

The chip team's notes are in doc/integration.rst, and the releases in
doc/release.rst.
