# Wakefield-NLC

Wakefield-NLC is the polyphase memory-polynomial linearizer of a four-way
time-interleaved 12-bit, 4 GS/s converter. Every cycle of its 1.0 GHz compute
clock it takes one sample and dither bit from each sub-converter and returns
four 14-bit corrected samples five cycles later, with no stall. A background
estimator adapts the coefficients from a captured block of 512 cycles and the
known dither, and the register EVENTS tells the firmware which lanes limited a
result. The block is an ASAP7 hard macro, level `nlc`, at DEPTH 3, with six
SRAMs and an AHB-Lite slave on a 400 MHz fabric clock.

![routed layout of release 1.2](doc/images/nlc_lp_routed.png)

**Status: release 1.2 signed off; releases 1.0 and 1.1 signed off and still
built.** Release 1.2 is a new implementation of 1.1's function with clock
gates on the lanes' coefficient registers and the estimator's replay
registers, and draws 14.1% less power in its standard cells
(doc/release.rst). `make signoff` from a clean checkout of 486fd0c, with an
empty build folder, rebuilt all three releases and gave SIGNOFF PASS for
`nlc` and `nlc_eco1` with their records unchanged and for `nlc_lp`,
recorded (29, 30 and 29 checks passed). `signoff run signoff/nlc_lp.toml
--release` on the same build gave SIGNOFF PASS with 30 checks passed. Every
own measurement passed on the three databases. No item is open in
signoff/pending.

| target | limit | 1.2 measured | run |
|---|---|---|---|
| compute clock, setup at SS and FF, func and shift | 1.0 GHz, slack >= 0 | +47.3 ps func SS, +393.1 ps func FF, +4.70 ns shift SS, +5.35 ns shift FF | sign-off slack |
| hold at SS and FF, func and shift | slack >= 0 | +36.7 ps at SS, +12.8 ps at FF (func and shift) | sign-off slack |
| hold into gated registers, shift, FF | slack >= 0 | +14.2 ps, 2,865 flops behind 26 gates | `make lp_gated_hold` |
| throughput | 4 samples per cycle | 4.000 | bench run workload, in sign-off |
| latency, sample to result | at most 11 cycles, same in bypass | 5, 5 in bypass | bench runs workload and bypass, also on both netlists |
| standard cells' power, SS, workload | at most 13.855 mW, nine tenths of 1.1's 15.394 mW | 13.230 mW (45.966 mW in all, SRAMs 32.736 mW) | sign-off power and goals |
| rank worst path S1 to S4, routed, SS | 600 ps to the period | 692 to 801 ps (saturated 650 to 702 ps) | `make lp_checks` |
| datapath register fanout after placement | at most 16 | 10 (saturated 2); 12 routed | `make lp_checks` |
| outline | 1.5:1 within 0.5%, at most 18,650 µm² | 165.24 x 110.16 µm, 1.500:1, 18,203 µm² | sign-off goals, `make lp_checks` |
| utilization | 54% within one point | 53.40% placed, 54.81% routed | `make lp_checks` |
| static IR drop at SS | 3% per rail | VDD 2.24%, VSS 1.65% | sign-off ir |
| static IR drop at FF | 3% per rail | VDD 0.93%, VSS 1.13% | `make lp_ir_ff` |
| SLVT share | at most 32% of cells | 5.0% | `make lp_checks` |
| pins, layers | south and west edges in spine order, M2 to M7 | 1.1's order and edges on the new outline | sign-off frozen, `make views_check` |
| port budgets, uncertainty, derates | as specified | met; least margin of the timing models 22.9 ps (AHB-Lite input hold at FF) | sign-off sdc, constrained; `make port_timing` |
| DRC, LVS | no error beyond a stock block's | clean | sign-off drc, lvs |
| scan | 8 chains, 7 on clk and 1 on hclk, full scan | 701 and 702 flops on clk, 141 on hclk, flushed | `make lp_checks`, `make lp_scan_flush` |
| control outputs after reset | never unknown | none unknown | `make lp_reset_xprop` |
| cells | 40,000 planned at DEPTH 3 | 37,094 logic cells in the 1.2 RTL's synthesis | sign-off size |

All figures are from the `make signoff` run at 486fd0c. They rest on SRAM
models that have a typical timing view and no power view of their own, so
paths into the SRAMs, the power and the IR drop are estimates. The figures
of 1.0 and 1.1 are in doc/release.rst; that run reproduced them exactly.

What is open, though nothing fails:

- the SRAM timing, power and layout are estimates or black boxes, as above;
- clock gates in front of the SRAMs were built and measured (12.4 mW less
  in the model) but fail the equivalence proof against 1.1, so 1.2 has none;
- lane placement, threshold voltage on slack and a clock tree built for
  power were sized by estimate only (runs/power.rst);
- 1.2's utilization lies 0.40 points inside the window when placed and 0.19
  points when routed, so a change that adds hold buffers can move it out;
- the sign-off's DRC runs on 41 of the die's 204 windows;
- three mutants of 1.2 survive with no effect at the ports, and five
  branches of the estimator are hold arms that its gates never open
  (tb/README.rst);
- the bench runs take about 30 s together under the sign-off, near the 40 s
  at which the sign-off notes that gate simulation and mutants slow down;
- the four-state reset run does not read EVENTS, so it does not see 1.1's
  event flops;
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
which make applies to a copy in build/nlc_eco1/src. Release 1.2 changes the
RTL and the design description's paths only through eco/nlc_lp.patch, which
make applies after 1.1's to a copy in build/nlc_lp/src; its model and
testbench are 1.1's.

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
netlist equal to that RTL. For release 1.2 it applies its patch, runs
`signoff run signoff/nlc_lp.toml --only lock,design,bench,mutants,coverage`,
proves the 1.2 synthesized netlist equal to the 1.1 RTL with the clock gates
taken as enables, places 1.2, and runs its own measurements, the proof of
its placed netlist and `--early`.

`make gds` builds the routed 1.0 design and its GDS in build/nlc/ in about
three minutes, `make eco_gds` the ECO of 1.1 on it in build/nlc_eco1/ in
about two more, and `make lp_gds` release 1.2 in build/nlc_lp/ in about
four. `make signoff` runs the whole sign-off of the three releases with
every own measurement in about 57 minutes. `make views` writes the
hand-off views of 1.2 (GDS, LEF, Liberty and SPEF at SS and FF, netlist, an
SDC for each mode and corner, pin order and scan-chain order) into
build/nlc_lp/views/, `make views RELEASE=1.1` and `RELEASE=1.0` those of the
earlier releases, and `make views_check` reads them back against the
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
| eco/ | the patches of release 1.1 (RTL, model, testbench, design description) and of release 1.2 (RTL) |
| tb/ | the self-checking top-level testbench, the scan and reset runs, and the clock gating testbench of 1.2 |
| model/ | the bit-exact reference model and its tests |
| tests/cases/ | vectors written by model/make_vectors.py |
| constraints/ | SDC for the modes func and shift |
| flow/ | one layout script per stage, settings, 1.2's own settings and the pin-order file, and the ECO's stages |
| scripts/ | own measurements on the placed and routed design |
| tools/ | tool commands, synthesis script, hooks and tool notes |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the table of runs and a record of each run that decided something |

The chip team's notes are in doc/integration.rst, and the releases in
doc/release.rst.
