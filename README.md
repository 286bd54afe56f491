# Wakefield-NLC

Wakefield-NLC is the polyphase memory-polynomial linearizer of a four-way
time-interleaved 12-bit, 4 GS/s converter. Every cycle of its 1.0 GHz compute
clock it takes one sample and dither bit from each sub-converter and returns
four 14-bit corrected samples five cycles later, with no stall. A background
estimator adapts the coefficients from a captured block of 512 cycles and the
known dither. The block is an ASAP7 hard macro, level `nlc`, at DEPTH 3, with
six SRAMs and an AHB-Lite slave on a 400 MHz fabric clock.

![routed layout](doc/images/nlc_routed.png)

**Status: signed off.** `make signoff` from a clean checkout of 39f7319
rebuilt the design to GDS and gave SIGNOFF PASS (29 checks passed), and
every own measurement passed on the same routed database
(runs/signoff.rst).

| target | limit | measured | run |
|---|---|---|---|
| compute clock, setup at SS and FF, func and shift | 1.0 GHz, slack >= 0 | +32.0 ps func SS, +413 ps func FF, +4.1 ns shift SS | sign-off, runs/signoff.rst |
| hold at SS and FF, func and shift | slack >= 0 | +11.5 ps (func and shift at FF) | sign-off, runs/signoff.rst |
| throughput | 4 samples per cycle | 4.000 | bench run workload, in sign-off |
| latency, sample to result | at most 11 cycles, same in bypass | 5, 5 in bypass | bench runs workload and bypass, also on both netlists |
| rank worst path S1 to S4, routed, SS | 600 ps to the period | 729 to 814 ps | `make rank_delay` on final.odb, runs/excerpts/rank_delay.txt |
| datapath register fanout after placement | at most 16 | 13 | `make fanout` on final.odb |
| utilization, aspect ratio | 54%, 1.5:1 | 53.8%, 1.496:1 | `make utilization` on final.odb |
| static IR drop at SS | 3% per rail | VDD 2.21%, VSS 2.09% | sign-off ir |
| static IR drop at FF | 3% per rail | VDD 0.92%, VSS 1.20% | `make ir_ff`, runs/signoff.rst |
| SLVT share | at most 32% of cells | 6.0% | `make slvt_share` on final.odb |
| pins, layers | south and west edges in spine order, M1 to M7 | as specified | `make floorplan_check` |
| port budgets, uncertainty, derates | as specified | met | sign-off sdc, constrained |
| DRC, LVS | no error beyond a stock block's | clean | sign-off drc, lvs |
| scan | 8 chains, full scan | 8 chains of 700, 701 and 141 flops, flushed | `make scan_flush` |
| control outputs after reset | never unknown | none unknown | `make reset_xprop` |

Figures rest on SRAM models that have a typical timing view and no power
view of their own, so paths into the SRAMs and the IR drop are estimates.

## RTL freeze

The RTL is frozen at commit 059dbef. The routed design has
5,734.5 µm² of standard cells at DEPTH 3 (sign-off placement check,
runs/signoff.rst). A later RTL change needs a reason from a report, a review
or a failing test, written in its commit.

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
measurement. build/ is best a link to a cache folder, since a run rebuilds
only the stages whose inputs changed.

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
| doc/ | specification, interface description, design review |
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

The hand-off views are built by `make gds` (GDS, DEF and database in
build/nlc/), with the netlist in build/nlc/final.v (`make scan_flush` writes
it), the constraints in constraints/ and the pin order in flow/nlc.pins.
