# Wakefield-NLC

Wakefield-NLC is the polyphase memory-polynomial linearizer of a four-way
time-interleaved 12-bit converter. Every cycle of its compute clock it takes
one sample and dither bit from each sub-converter and returns four 14-bit
corrected samples five cycles later, with no stall. A background estimator
adapts the coefficients from a captured block of 512 cycles and the known
dither, and the register EVENTS tells the firmware which lanes limited a
result. The block is an ASAP7 hard macro, level `nlc`, at DEPTH 3, with six
SRAMs and an AHB-Lite slave on a 400 MHz fabric clock. It comes in two
grades: release 1.2 at 1.0 GHz for the 4 GS/s converter, and release 1.3 at
1.1 GHz for the 4.4 GS/s one, with the same RTL, interface and die.

![routed layout of release 1.3](doc/images/nlc_fast_routed.png)

**Status: releases 1.0, 1.1, 1.2 and 1.3 are signed off and built.** `make
signoff` from a clean checkout of b185101, with an empty build folder,
rebuilt the four releases in 4,493 s and gave SIGNOFF PASS for `nlc`,
`nlc_eco1`, `nlc_lp` and `nlc_fast`, the first three with their records
unchanged and 1.3's figures written again with the same values, with no
pending row. Every own measurement passed on the four databases. `signoff
run signoff/nlc_fast.toml --release` on the same build gave SIGNOFF PASS.
1.3's testbench is 1.2's with one patch of its own, eco/nlc_fast_tb.patch,
which lets the run `bypass` find the fabric clock edge of its timed bus
accesses at 0.909 ns, where 1.2's search gave up before it judged the
design; it changes no check (tb/README.rst). The layout of 1.3 is that of
7cab907, unchanged.

| target | limit | 1.2, 1.0 GHz | 1.3, 1.1 GHz | run |
|---|---|---|---|---|
| compute clock, setup at SS and FF, func | slack >= 0 | +47.3 ps SS, +393.1 ps FF | +28.9 ps SS, +310.9 ps FF | sign-off slack |
| setup in shift at 100 MHz, SS and FF | slack >= 0 | +4.70 ns, +5.35 ns | +4.81 ns, +5.38 ns | sign-off slack |
| hold at SS and FF, func and shift | slack >= 0 | +36.7 ps SS, +12.8 ps FF | +36.0 ps SS, +13.4 ps FF | sign-off slack |
| hold into gated registers, shift, FF | slack >= 0 | +14.2 ps | +13.8 ps | `make lp_gated_hold`, `make fast_gated_hold` |
| throughput | 4 samples per cycle | 4.000 (4.0 GS/s) | 4.000 (4.4 GS/s) | bench run workload, in sign-off |
| latency, sample to result | at most 11 cycles, same in bypass | 5, 5 in bypass | 5 (4.545 ns), 5 in bypass | bench, gate simulation, `make fast_bypass_periods_final` |
| standard cells' power, SS, workload | 1.2: at most 13.855 mW; 1.3: reported | 13.230 mW, 3.31 pJ a sample | 15.166 mW, 3.45 pJ a sample | sign-off power |
| rank worst path S1 to S4, routed, SS | 60% of the period (600 ps, 545 ps) to the period | 692 to 801 ps | 662 to 749 ps | `make lp_checks`, `make fast_checks` |
| datapath register fanout after placement | at most 16 | 10 | 10 | own fanout check |
| outline | 1.5:1 within 0.5%, at most 18,650 µm² | 165.24 x 110.16 µm, 18,203 µm² | the same | sign-off goals, own floorplan check |
| utilization, placed and routed | 54% within one point | 53.40%, 54.81% | 53.29%, 54.95% | own utilization check |
| static IR drop at SS, VDD and VSS | 3% per rail | 2.24%, 1.65% | 2.44%, 1.80% (SRAMs at 3.3 and 1.1 mW) | sign-off ir |
| static IR drop at FF, VDD and VSS | 3% per rail | 0.93%, 1.13% | 1.16%, 1.23% | `make lp_ir_ff`, `make fast_ir_ff` |
| SLVT share | at most 32% of cells | 5.0% | 8.7% | own SLVT check |
| pins, layers | south and west edges in spine order, M2 to M7 | 1.1's order and edges | 1.2's pins, same places | sign-off frozen, `make views_check` |
| port budgets, uncertainty, derates | as specified | met; least margin 22.9 ps | met at 1.1 GHz; least margin 23.0 ps | sign-off sdc, constrained; `make port_timing` |
| DRC, LVS | no error beyond a stock block's | clean | clean | sign-off drc, lvs |
| scan | 8 chains, 7 on clk and 1 on hclk, full scan | 701 and 702 flops on clk, 141 on hclk, flushed | the same lengths, own order, flushed | own scan checks and flush |
| control outputs after reset | never unknown | none unknown | none unknown | own four-state reset run |
| cells | 40,000 planned at DEPTH 3 | 37,094 logic cells | 37,255 logic cells | sign-off size |

All figures are from the `make signoff` run at b185101, which reproduced
the figures and final DEFs of the run at 7cab907; 1.2's are the figures of
its earlier sign-off at 486fd0c, which both runs reproduced. They rest on
SRAM models that have a typical timing view and no power view of their own,
so paths into the SRAMs, the power and the IR drop are estimates. The
figures of 1.0 and 1.1 are in doc/release.rst, and the levers tried for 1.3
and the runs of its testbench patch in runs/speed_grade.rst.

What is open:

- 1.3's testbench patch was shown on 1.2's twelve runs at 1.0 ns (same
  verdict and count of checks), at four periods and on three planted
  faults, each run once; it assumes steady clocks, and a period of an odd
  number of ps can't be set (runs/speed_grade.rst);
- the SRAM timing, power and layout are estimates or black boxes, as above;
- 1.3's routed utilization lies 0.05 points inside the window and its
  placed one 0.29 points; the next die up placed it 0.04 points inside
  (runs/speed_grade.rst), so a change that adds hold buffers can move it out;
- clock gates in front of the SRAMs were built and measured for 1.2 (12.4 mW
  less in the model) but fail the equivalence proof against 1.1, so neither
  grade has them;
- the sign-off's DRC runs on 41 of the die's 204 windows;
- three mutants of 1.2 survive with no effect at the ports, and five
  branches of the estimator are hold arms that its gates never open
  (tb/README.rst);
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
testbench are 1.1's. Release 1.3 changes only the design description, the
clock period and the paths, through eco/nlc_fast.patch, and the search of
the testbench's run `bypass` for its timed bus accesses, through
eco/nlc_fast_tb.patch, both applied after 1.2's to a copy in
build/nlc_fast/src.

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
its placed netlist and `--early`. For release 1.3 it applies both its patches, runs `signoff run
signoff/nlc_fast.toml --only lock,design,bench`, synthesizes and places 1.3 beside 1.2, and runs its own measurements,
the proof of its placed netlist and `--early`.

`make gds` builds the routed 1.0 design and its GDS in build/nlc/ in about
three minutes, `make eco_gds` the ECO of 1.1 on it in build/nlc_eco1/ in
about two more, `make lp_gds` release 1.2 in build/nlc_lp/ in about four,
and `make fast_gds` release 1.3 in build/nlc_fast/ in about four. `make
signoff` runs the whole sign-off of the four releases with every own
measurement in 75 to 85 minutes (4,493 s at b185101). `make views` writes the hand-off views
of 1.2 (GDS, LEF, Liberty and SPEF at SS and FF, netlist, an SDC for each
mode and corner, pin order and scan-chain order) into build/nlc_lp/views/,
`make views RELEASE=1.3` those of the 1.1 GHz grade into
build/nlc_fast/views/, `RELEASE=1.1` and `RELEASE=1.0` those of the earlier
releases, and `make views_check` reads them back against the sign-off. build/ is best a link to a cache folder, since a run rebuilds only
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
| eco/ | the patches of release 1.1 (RTL, model, testbench, design description), release 1.2 (RTL) and release 1.3 (design description) |
| tb/ | the self-checking top-level testbench, the scan and reset runs, and the clock gating testbench of 1.2 |
| model/ | the bit-exact reference model and its tests |
| tests/cases/ | vectors written by model/make_vectors.py |
| constraints/ | SDC for the modes func and shift, and func of the 1.1 GHz grade |
| flow/ | one layout script per stage, settings, the own settings of 1.2 and 1.3, the pin-order file, and the ECO's stages |
| scripts/ | own measurements on the placed and routed design |
| tools/ | tool commands, synthesis script, hooks and tool notes |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the table of runs and a record of each run that decided something |

The chip team's notes are in doc/integration.rst, and the releases in
doc/release.rst.
