# Wakefield-NLC

Wakefield-NLC is the polyphase memory-polynomial linearizer of a four-way
time-interleaved 12-bit converter. Every cycle of its compute clock it takes
one sample and dither bit from each sub-converter and returns four 14-bit
corrected samples five cycles later, with no stall. A background estimator
adapts the coefficients from a captured block of 512 cycles and the known
dither, and the register EVENTS tells the firmware which lanes limited a
result. The block is an ASAP7 hard macro, level `nlc`, with six SRAMs and an
AHB-Lite slave on a 400 MHz fabric clock. At DEPTH 3 it comes in two grades
with the same interface: at 1.0 GHz for the 4 GS/s converter, release 1.4.1,
and at 1.1 GHz for the 4.4 GS/s one, release 1.3. Release 1.4 is release 1.2
with a field of spare cells, and 1.4.1 is 1.4 changed in metal and via masks
alone, on five of those spares, so that the estimator never takes a step
while its shift reads 0. Release 2.0, the level `nlc_d2`, is 1.4.1's
function at DEPTH 2: five terms a lane instead of eight and 64 profiles, on
a die of its own at 1.0 GHz, with the same ports and pin order. Release
2.0.1, the level `nlc_d2_eco1`, is 2.0 changed in metal and via masks alone,
on 19 spares of three clusters, a spare flop among them, so that EVENTS bit 9
records a valid block skipped at shift 0, an arm while armed leaves
CAPTURE.complete set, and CAPTURE's profile field changes with capturing.

![routed layout of release 2.0, the DEPTH 2 derivative](doc/images/nlc_d2_routed.png)

**Status: releases 1.0 to 2.0.1 are signed off and built.** `make signoff`
from a clean checkout of b9e072f, with an empty build folder, rebuilt the
eight releases and the two rehearsals of the metal-only stage in 6,421 s and
gave SIGNOFF PASS for `nlc`, `nlc_eco1`, `nlc_lp`, `nlc_fast`, `nlc_spare`,
`nlc_spare_eco1`, `nlc_d2` and `nlc_d2_eco1`, each with its record
compared, the final DEFs of 1.0 to 2.0 reproduced, every own measurement
passing and no pending row (runs/excerpts/release_eight_signoff.txt).
`signoff run signoff/nlc_d2_eco1.toml --release` on the working build of the
same sources gave SIGNOFF PASS. 2.0 is 1.4.1's RTL at DEPTH 2 through
eco/nlc_d2.patch, laid out anew on a 151.524 by 101.250 µm die
(runs/d2.rst). 2.0.1 is 2.0's routed design with 19 spares of `spare_c25`,
`spare_c30` and `spare_c24` wired in on M1 to M4 and V1 to V3 in two
metal-only stages, the EVENTS bit and then the CAPTURE fields, and its
routed netlist is proved equal to its RTL (runs/d2_eco1.rst). Releases 1.0
to 2.0 keep the two CAPTURE faults that 2.0.1 mends (doc/release.rst).
At the chip's strap phases every release breaks
the 3% drop limit at SS once a rail's north row leaves its straps, so the
chip must place each block within the windows of shift in the integration
notes (section Phase of the chip's M8 straps). A trial of .ci/run in a clean
clone with an empty environment, run alone, passed in 876 s at 314453b and
in 896 s at 6cbec18, with every step side by side and 2.0.1's model and
bench in it, against 1,557 s at dfa443e with the steps one after another
(runs/ci.rst).

| target | limit | 1.3, 1.1 GHz | 1.4, 1.0 GHz, spares | 1.4.1, metal-only on 1.4 | 2.0, DEPTH 2 | 2.0.1, metal-only on 2.0 | run |
|---|---|---|---|---|---|---|---|
| compute clock, setup at SS and FF, func | slack >= 0 | +28.9 ps SS, +310.9 ps FF | +33.4 ps SS, +392.5 ps FF | +33.4 ps SS, +392.3 ps FF | +28.5 ps SS, +404.4 ps FF | +28.5 ps SS, +404.6 ps FF | sign-off slack |
| setup in shift at 100 MHz, SS and FF | slack >= 0 | +4.81 ns, +5.38 ns | +4.85 ns, +5.39 ns | +4.85 ns, +5.39 ns | +4.81 ns, +5.37 ns | +4.81 ns, +5.37 ns | sign-off slack |
| hold at SS and FF, func and shift | slack >= 0 | +36.0 ps SS, +13.4 ps FF | +30.0 ps SS, +12.0 ps FF | +30.0 ps SS, +12.0 ps FF | +31.2 ps SS, +13.6 ps FF | +31.2 ps SS, +13.6 ps FF | sign-off slack |
| hold into gated registers, shift, FF | slack >= 0 | +13.8 ps | +13.7 ps | +13.7 ps | +15.0 ps | +15.0 ps | `make fast_gated_hold`, `spare_gated_hold`, `spare_eco1_gated_hold`, `d2_gated_hold`, `d2_eco1_gated_hold` |
| throughput | 4 samples per cycle | 4.000 (4.4 GS/s) | 4.000 (4.0 GS/s) | 4.000 (4.0 GS/s) | 4.000 (4.0 GS/s) | 4.000 (4.0 GS/s) | bench run workload, in sign-off |
| latency, sample to result | at most 11 cycles, same in bypass | 5 (4.545 ns), 5 in bypass | 5, 5 in bypass | 5, 5 in bypass | 5, 5 in bypass | 5, 5 in bypass | bench, gate simulation |
| no step at shift 0 | 1.4.1 and 2.0: a valid block at shift 0 is skipped | step taken | step taken | skipped; fails on 1.4's netlist | skipped | skipped | bench run shift_zero, gate simulation, `make spare_eco1_bench_on_1.4` |
| EVENTS bit 9, shift_zero_skip | 2.0.1: raised by a valid block skipped at shift 0, RW1C, cleared by rst_n | reads 0 | reads 0 | reads 0 | reads 0 | raised, cleared and reset as specified; the checks fail on 2.0's netlist | bench run shift_zero, gate simulation, `make d2_eco1_bench_on_2.0` |
| CAPTURE complete and profile | an arm while armed has no effect; 13:8 changes with capturing | 1.4.1's capture RTL, not run | 1.4.1's capture RTL, not run | complete cleared and profile 2 cycles late on the RTL | capture RTL of 2.0.1's first stage, which fails, not run on 2.0 | as specified at DEPTH 2 and 3 and on the routed netlist; fails on the first metal stage | `make d2_eco1_capture_status`, sign-off extra testbench |
| standard cells' power, SS, workload | 1.2, 1.4 and 1.4.1: at most 13.855 mW; 1.3 and 2.0: reported | 15.166 mW | 13.505 mW | 13.505 mW | 9.638 mW | 9.638 mW | sign-off power |
| rank worst path S1 to S4, routed, SS | 60% of the period (600 ps, 545 ps) to the period | 662 to 749 ps | 703 to 817 ps | 703 to 817 ps | 718 to 825 ps | 718 to 825 ps | `make fast_checks`, `spare_checks`, `spare_eco1_checks`, `d2_checks`, `d2_eco1_checks` |
| datapath register fanout | at most 16 | 10 | 10 placed, 12 routed | 12 routed | 13 routed | 13 routed | own fanout check |
| outline | 1.5:1 within 0.5%, at most 18,650 µm² (2.0: 15,800 µm²) | 165.24 x 110.16 µm, 18,203 µm² | 166.05 x 110.70 µm, 18,382 µm² | 1.4's, frozen | 151.524 x 101.250 µm, 15,342 µm² | 2.0's, frozen | sign-off goals and frozen, own floorplan check |
| utilization, placed and routed | 54% within one point | 53.29%, 54.95% | 53.20%, 54.82% | 54.82% routed | 53.14%, 54.74% | 54.74% routed | own utilization check |
| static IR drop at SS, VDD and VSS | 3% per rail | 2.44%, 1.80% (SRAMs at 3.3 and 1.1 mW) | 2.27%, 2.15% | 2.27%, 2.15% | 2.34%, 2.94% | 2.34%, 2.94% | sign-off ir |
| static IR drop at FF, VDD and VSS | 3% per rail | 1.16%, 1.23% | 0.99%, 1.17% | 0.99%, 1.17% | 1.04%, 1.02% | 1.04%, 1.02% | `make fast_ir_ff`, `spare_ir_ff`, `spare_eco1_ir_ff`, `d2_ir_ff`, `d2_eco1_ir_ff` |
| SLVT share | at most 32% of cells | 8.7% | 5.3% | 5.3% | 3.9% | 3.9% | own SLVT check |
| pins, layers | south and west edges in spine order, M2 to M7 | 1.2's pins, same places | 1.2's order and edges | 1.4's pins, frozen | 1.4.1's order and edges, spread on the shorter die | 2.0's pins, frozen | sign-off frozen, `make views_check` |
| port budgets, uncertainty, derates | as specified | met at 1.1 GHz; least margin 23.0 ps | met; least margin 20.1 ps | met; least margin 20.1 ps | met; least margin 22.5 ps | met; least margin 22.5 ps | sign-off sdc, constrained; `make port_timing` |
| DRC, LVS | no error beyond a stock block's | clean | clean | clean; own deck on 3 changed windows, no new marker | clean | clean; own deck on 7 changed windows, no new marker | sign-off drc, lvs; `make spare_eco1_drc_windows`, `d2_eco1_drc_windows` |
| scan | 8 chains, 7 on clk and 1 on hclk, full scan | 701 and 702 flops on clk, 141 on hclk, own order, flushed | 715 and 716 on clk, 143 on hclk, spare flops included, flushed | 1.4's chains, flushed | 522 and 523 on clk, 145 on hclk, spare flops included, flushed | 2.0's chains, flushed | own scan checks and flush |
| spare field, reach | cluster table; every cell within 20 µm | none | 50 clusters, 800 cells; 17.56 µm | 5 cells of spare_c37 used, 795 as in 1.4; 17.56 µm | 44 clusters, 704 cells, each flop on its nearest registers' clock; 17.04 µm | 19 cells of spare_c25, spare_c30 and spare_c24 used, the flop among them, 685 as in 2.0; 17.04 µm | `make spare_inventory`, `spare_reach`, `spare_eco1_inventory`, `d2_inventory_routed`, `d2_reach`, `d2_eco1_inventory`, `d2_eco1_reach` |
| base layers, nets, masks | 1.4.1: 1.4's digest, only the change's nets, M1 to M4 and V1 to V3 | | digest written | digest matched; 15 nets; M1 to M4, V1 to V3 | digest written (eco/nlc_d2.base) | digest matched in both stages; 56 nets; M1 to M4, V1 to V3 | metal-only stage, sign-off frozen and goals, `make d2_base_check` |
| control outputs after reset | never unknown | none unknown | none unknown | none unknown | none unknown | none unknown, EVENTS bit 9 included | own four-state reset runs, EVENTS and every register read |
| cells | 40,000 planned at DEPTH 3, 27,000 at DEPTH 2 | 37,255 logic cells | 37,094 logic cells (1.2's netlist) | 1.4's cells | 26,189 logic cells | 2.0's cells | sign-off size |

All figures of 1.3 to 2.0 are from the `make signoff` run at 129aa93,
which reproduced the final DEFs of 1.0 to 1.4.1 (MD5 797de5c9, d9fbf86e,
27b0bf9e, 77a4302a, 7ba38eef, d3ef4bf7) and wrote 2.0's (3a50fad2); the
figures of the first six releases equal their records. Those of 2.0.1 are
from its sign-off on the working build at 2f6790f, whose final DEF
(cbd8984d) the `make signoff` run at b9e072f reproduced with every record
compared. They rest on SRAM
models that have a typical timing view and no power view of their own, so
paths into the SRAMs, the power and the IR drop are estimates. The figures
of 1.0 to 1.2 are in doc/release.rst, the levers tried for 1.3 in
runs/speed_grade.rst, the spare field in runs/spare.rst, the metal-only
change in runs/spare_eco1.rst, the trace of 1.4's hold buffers in
runs/hold_buffers.rst and the record of 2.0 in runs/d2.rst.

What is open:

- the drop at SS breaks 3% on 1.3, 1.4.1 and 2.0 once one rail's north row
  of the chip's M8 grid leaves that rail's M7 straps, because the next row
  lies 21.6 µm further from the estimator's SRAM: worst 4.41% (VDD) on 1.3,
  4.37% (VSS) on 1.4.1 and 4.15% (VSS) on 2.0; each holds 3% only in the
  windows of shift that the integration notes give as a placement rule
  (1.3 from 4.670 to 10.809 µm, 1.4.1 from 18.190 µm across the period's
  end to 0.549 µm, 2.0 from 7.960 to 12.699 µm and from 21.270 µm across
  the end to 1.899 µm), and the fix is left to a release of its own;
- the own proof of 2.0.1's routed netlist against the patched RTL was
  undecided in every form tried before the capture change and decides now
  with the same checker, for reasons not found (runs/d2_eco1.rst);
- 1.0 to 2.0 keep the two faults of CAPTURE that 2.0.1 mends: an arm while
  armed clears complete, and 13:8 takes the new profile two cycles after
  capturing reads 1 (doc/release.rst gives the software workaround);
- 1.2 and 1.3 keep the step at shift 0 and the interface description's
  order of writes; 1.4.1 and 2.0 refuse it;
- 2.0's VSS drop at SS is 2.94% at the signed-off phase, 0.06 points
  inside the limit: no row of VSS feed points of that grid crosses the
  estimator's accumulator SRAM on the lower die (doc/integration.rst);
- the router does not hold the kit's parallel run rule of M4 to M7
  (M4.S.5), so the metal-only stage routes changed nets on M2 and M3, and a
  later change that needs M4 or above must pass the own DRC of its windows;
- the two spare flops of 1.4's `spare_c28` are on `clk` while their nearest
  registers are on `hclk`; 1.4's inventory fails a used spare flop on the
  wrong clock and only notes unused ones, and 1.4 stays as released; 2.0
  decides each cluster's clock on the detail-placed design and its inventory
  fails any spare flop on the wrong clock;
- the antenna check has nothing to judge on this kit, so the metal-only
  stage's antenna count of zero proves little;
- the own DRC of changed windows reads the sign-off's window grid from its
  outputs, not its code;
- 1.4's 245 hold buffers over 1.2 were traced (runs/hold_buffers.rst), 224
  of them to the lanes' coefficient transfers, whose gates 1.4's tree
  splits one level higher; 1.4's base stays as released, and 2.0 keeps each
  lane's gates below one last common buffer (21 buffers on those transfers);
- 1.3's testbench patch was shown on 1.2's twelve runs at 1.0 ns, at four
  periods and on three planted faults, each run once; it assumes steady
  clocks, and a period of an odd number of ps can't be set
  (runs/speed_grade.rst);
- the SRAM timing, power and layout are estimates or black boxes, as above;
- 1.3's routed utilization lies 0.05 points inside the window and its
  placed one 0.29 points;
- clock gates in front of the SRAMs were built and measured for 1.2 (12.4 mW
  less in the model) but fail the equivalence proof against 1.1, so no
  release has them;
- the sign-off's DRC runs on 41 of the die's 204 windows, and on 36 of 176
  for 2.0 and 2.0.1; 2.0.1's changed shapes lie in seven windows, three of
  them drawn, and the own deck ran on all seven;
- three mutants of 1.2, of 1.4.1 and of 2.0 survive with no effect at the
  ports, and five branches of the estimator are hold arms that its gates
  never open; 2.0 reaches 355 of its 361 branches (tb/README.rst);
- the sign-off takes at most twelve bench runs, so 1.4.1's, 2.0's and
  2.0.1's run `shift_zero` follows `calibration` in one run; 2.0.1's test of
  a raise and a clear in one cycle rests on a write being taken in the same
  `clk` cycle as a read presented alike (tb/README.rst);
- 2.0's replay bench reads signals inside the estimator to split its phases
  and runs on the RTL only;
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
build/nlc_fast/src. Release 1.4 has no patch: it lays out 1.2's synthesized
netlist again with its spare field. Release 1.4.1 changes the RTL, model,
testbench and design description through eco/nlc_spare_eco1.patch, applied
after 1.1's and 1.2's to a copy in build/nlc_spare_eco1/src, and its layout
only through the change file eco/nlc_spare_eco1.change on 1.4's routed
design. Release 2.0 changes the top module's default DEPTH to 2 and the
design description's paths through eco/nlc_d2.patch, applied after 1.1's,
1.2's and 1.4.1's to a copy in build/nlc_d2/src, and is synthesized and laid
out anew with 1.4's flow and its own settings. The planned size at DEPTH 2
is 27,000 cells. Release 2.0.1 changes the RTL, model, testbench and design
description through eco/nlc_d2_eco1.patch and eco/nlc_d2_eco1_capture.patch,
applied after 2.0's to a copy in build/nlc_d2_eco1/src, and its layout only
through the change files eco/nlc_d2_eco1.change on 2.0's routed design and
eco/nlc_d2_eco1_capture.change on that result.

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
the proof of its placed netlist and `--early`. For release 1.4 it places
1.2's netlist with the spare stage and stitches its chains, and runs its own
measurements, the spare inventory on the stitched design, the reach check on
the placed one, the proof of its placed netlist and `--early`. For release
1.4.1 it applies its patch, runs the patched model's tests and `signoff run
signoff/nlc_spare_eco1.toml --only lock,design,bench,mutants,coverage`; its
layout needs 1.4's routed design, which CI does not build. For release 2.0
it applies its patch after 1.4.1's, runs the model's tests and `signoff run
signoff/nlc_d2.toml --only lock,design,bench,mutants,coverage`, synthesizes
2.0 at DEPTH 2 and fails unless its netlist is at DEPTH 2 (and unless the
same check refuses 1.2's netlist), places it with the spare stage and
stitches its chains, and runs its own measurements, the spare inventory on
the stitched design, the reach check on the placed one, the proof of its
placed netlist and `--early`. For release 2.0.1 it applies its patch after
2.0's and runs the model's tests, `signoff run signoff/nlc_d2_eco1.toml
--only lock,design,bench,mutants,coverage` and the CAPTURE testbench on the
RTL before and after its capture patch and on 1.4.1's
(`make d2_eco1_capture_status_rtl`); its layout needs 2.0's routed design,
which CI does not build. Every target of 2.0 and 2.0.1 runs make
again with `DEPTH=2` on its command line. `make ci` makes the release
copies first and then runs every step side by side in one make, each step
in a make of its own with its own thread count and its wall time in the
log, the layout steps at a lower priority than the benches (runs/ci.rst).

`make gds` builds the routed 1.0 design and its GDS in build/nlc/ in about
three minutes, `make eco_gds` the ECO of 1.1 on it in build/nlc_eco1/ in
about two more, `make lp_gds` release 1.2 in build/nlc_lp/ in about four,
`make fast_gds` release 1.3 in build/nlc_fast/ in about four, and `make
spare_gds` release 1.4 in build/nlc_spare/ in about three. `make
rehearsal_gds` runs the metal-only stage on a copy of 1.4 with
eco/nlc_spare_rehearsal.change into build/nlc_spare_rehearsal/, and `make
chain_gds` with eco/nlc_spare_chain.change into build/nlc_spare_chain/.
`make spare_eco1_gds` runs it with eco/nlc_spare_eco1.change into
build/nlc_spare_eco1/ in about two minutes after 1.4, which is release
1.4.1. `make d2_gds` builds release 2.0 in build/nlc_d2/ in about three
minutes, and `make d2_eco1_gds` runs the metal-only stage with
eco/nlc_d2_eco1.change on it into build/nlc_d2_eco1/event/ and then with
eco/nlc_d2_eco1_capture.change on that into build/nlc_d2_eco1/, in about two
more, which is release 2.0.1. `make signoff` runs the whole sign-off of the
eight releases and of the rehearsals with every own measurement, which took
6,421 s at b9e072f. `make views` writes the hand-off views of
1.2 (GDS, LEF, Liberty and SPEF at SS and FF, netlist, an SDC for each
mode and corner, pin order and scan-chain order) into
build/nlc_lp/views/, `make views RELEASE=1.4.1` those of 1.4.1 into
build/nlc_spare_eco1/views/, `RELEASE=1.4` those of 1.4 into
build/nlc_spare/views/, `RELEASE=1.3` those of the 1.1 GHz grade into
build/nlc_fast/views/, `RELEASE=2.0` those of the DEPTH 2 derivative into
build/nlc_d2/views/, `RELEASE=2.0.1` those of its metal-only change into
build/nlc_d2_eco1/views/, `RELEASE=1.1` and `RELEASE=1.0` those of the earlier
releases, and `make views_check` reads them back against the sign-off.
`make -j14 wait_states` measures the wait states of bus transfers on the
RTL of 1.0, 1.3, 1.4.1 and 2.0.1 against the periods of both clocks, 409
simulations in about three minutes (runs/wait_states.rst); it is part of
neither CI nor `make signoff`.
build/ is best a link to a cache folder, since a run rebuilds only the
stages whose inputs changed.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design against the limits in signoff/ and is not part of the project. It also
needs synthesis, the router, the simulator and the equivalence checker named
in tools/README.rst, with their versions and the step that each runs,
OpenROAD for pictures, KLayout for the GDS merge and the own DRC of a
metal-only change's windows (with its Python module), Verilator, and Python 3
with NumPy.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface description, design review, integration notes, releases |
| rtl/ | the Verilog of release 1.0, one module per file |
| eco/ | the patches of release 1.1 (RTL, model, testbench, design description), release 1.2 (RTL), release 1.3 (design description, testbench), release 1.4.1 (RTL, model, testbench, design description), release 2.0 (DEPTH, design description) and release 2.0.1 (RTL, model, testbench, design description, and the CAPTURE fields' RTL), the base digests of releases 1.4 and 2.0, and the change files of 1.4.1, 2.0.1's two stages and the two rehearsals |
| tb/ | the self-checking top-level testbench, the scan and reset runs, the reset run with register reads, the clock gating testbench of 1.2, the replay bench of 2.0, the CAPTURE status testbench of 2.0.1 and the wait-state sweep of the bus |
| model/ | the bit-exact reference model and its tests |
| tests/cases/ | vectors written by model/make_vectors.py, and change files with one bad line each for the metal-only stage |
| constraints/ | SDC for the modes func and shift, and func of the 1.1 GHz grade |
| flow/ | one layout script per stage, settings, the own settings of 1.2, 1.3, 1.4 and 2.0, 1.4's spare stage, 2.0's spare clock decision, the pin-order file, the ECO's stages and the metal-only stage's three sessions and splice |
| scripts/ | own measurements on the placed and routed design |
| tools/ | tool commands, synthesis script, hooks and tool notes |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the table of runs and a record of each run that decided something |

The chip team's notes are in doc/integration.rst, and the releases in
doc/release.rst.
