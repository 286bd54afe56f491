Wakefield-NLC releases
======================

The newest releases of Wakefield-NLC are 1.4.1 at DEPTH 3 and 2.0.1 at
DEPTH 2, both signed off by the ``make signoff`` run in a clean checkout of
b9e072f, which also signed off 1.0 to 2.0 again with their final DEFs
unchanged. Release 1.4.1 is release 1.4 of the hard macro ``nlc`` changed in
metal and via masks alone, so that the estimator never takes a step while
ESTIMATOR.shift reads 0: a valid block that ends at shift 0 is
skipped as an invalid one is. Its base layers are those of 1.4, and five of
1.4's spare cells are wired in. Release 1.4 stays the release with the
step at shift 0 on the same wafers, release 1.3 stays the 1.1 GHz grade,
and releases 1.0 to 1.4 stay buildable from the same checkout and signed
off. Releases 1.2 and 1.3 keep the step at shift 0, and software for them
must write the shift before it sets ``CONTROL.adapt`` (interface
description, section Registers). Release 1.4.1 is signed off: ``make
signoff`` in a clean checkout of d299473 beside the project, with an
empty build folder, rebuilt the six releases and gave SIGNOFF PASS for
``nlc``, ``nlc_eco1``, ``nlc_lp``, ``nlc_fast``, ``nlc_spare`` and
``nlc_spare_eco1`` with no pending row, and ``signoff run
signoff/nlc_spare_eco1.toml --release`` on the same build gave SIGNOFF
PASS. The release commit of 1.4.1 is d299473, the commit of that
sign-off run, and the commits after it up to f5b92a6 change records and
documents only. The same run at 129aa93 rebuilt 1.4.1 with its final
DEF unchanged (MD5 d3ef4bf7) and gave SIGNOFF PASS for ``nlc_spare_eco1``
with its record compared. Release 2.0, the level ``nlc_d2``, is 1.4.1's
function at DEPTH 2 on a smaller die of its own (section Release 2.0).

Release 2.0.1
-------------

Release 2.0.1, the level ``nlc_d2_eco1``, is release 2.0 changed in metal
and via masks alone. A valid block skipped at shift 0 leaves its reason in
EVENTS bit 9, ``shift_zero_skip``, RW1C, raised in the cycle in which the
estimator sets EST_STATUS.last block skipped for such a block. An arm while
armed leaves CAPTURE.complete set, and CAPTURE 13:8 takes the capture's
profile in the cycle in which capturing first reads 1 (interface
description, sections Registers and Release 2.0.1). Its base layers are those
of 2.0 (eco/nlc_d2.base). 19 of 2.0's spare cells are wired in, from
clusters 25, 30 and 24, among them the first spare flop that a change of
this block uses. Release 2.0 stays as released and buildable, and on 2.0
bit 9 reads 0.

Releases 1.0 to 2.0 keep two faults of CAPTURE that 2.0.1 mends. An arm
while armed clears complete, so software that re-arms to be safe loses the
completion of the capture that has just ended, and should read CAPTURE
before it arms. CAPTURE 13:8 takes the new profile two cycles after
capturing first reads 1, so a read in those two cycles gives capturing with
the previous capture's profile. Software should take the field from a
later read than the first that shows capturing, or once the capture is
complete.

The change is eco/nlc_d2_eco1.patch and eco/nlc_d2_eco1_capture.patch on
2.0's sources (RTL, model, testbench and design description), which make
applies after 2.0's to a copy in build/nlc_d2_eco1/src, and two change
files that the metal-only stage applies in turn: eco/nlc_d2_eco1.change to
2.0's routed database for bit 9, then eco/nlc_d2_eco1_capture.change to
that result for CAPTURE (runs/d2_eco1.rst). The masks that change are M1 to
M4 and V1 to V3, 56 nets are rerouted, and no cell is added, removed,
resized or moved. Its views come from ``make views RELEASE=2.0.1`` and are
written to build/nlc_d2_eco1/views/.

On the working build at 2f6790f, rebuilt from an empty build folder, whose
2.0 database has 2.0's final DEF (MD5 3a50fad2), ``signoff run
signoff/nlc_d2_eco1.toml --record`` gave SIGNOFF PASS with 29 checks passed
and wrote its 23 figures to runs/signoff.csv, and ``--release`` on the same
build gave SIGNOFF PASS with 30, the record check among them (25 of 25
items). Release 2.0.1 is signed off: ``make signoff`` in a clean checkout of
b9e072f beside the project, with an empty build folder, rebuilt the eight
releases and the rehearsals in 6,421 s and gave SIGNOFF PASS for all eight
levels with their records compared and no pending row, the own proof of the
routed netlist against the patched RTL giving EQUIVALENT, and the final
DEFs of 1.0 to 2.0 reproduced. 2.0.1's final DEF has MD5 cbd8984d, the
working build's. The release commit of 2.0.1 is b9e072f, and the commits
after it change records and documents only.

Every target of 2.0 holds on the 2.0.1 database with 2.0's figures, which
the integration notes give side by side (section Release 2.0.1).

What is open for 2.0.1:

- The own proof of the routed netlist against the patched RTL was undecided
  in every form tried before the capture change, and decides now with the
  same checker. Why is not known, so a later run may again be undecided.
- What stays open for 2.0 stays open for 2.0.1.

Release 2.0
-----------

Release 2.0 is the DEPTH 2 derivative of Wakefield-NLC, the level
``nlc_d2``. It has release 1.4.1's function, ports, pin order, registers
and clock gates, but each lane forms five terms instead of eight and the
bank holds 64 profiles. It is synthesized at DEPTH 2 and laid out anew, with
a spare field of its own, on a die a sixth smaller than 1.4.1's. Releases
1.0 to 1.4.1 stay buildable from the same checkout.

``make signoff`` in a clean checkout of 129aa93, with an empty build folder,
rebuilt the seven releases and the two rehearsals in 11,585 s and gave
SIGNOFF PASS for ``nlc``, ``nlc_eco1``, ``nlc_lp``, ``nlc_fast``,
``nlc_spare``, ``nlc_spare_eco1`` and ``nlc_d2`` with no pending row, the
first six with their records compared and their final DEFs reproduced
(MD5 797de5c9, d9fbf86e, 27b0bf9e, 77a4302a, 7ba38eef, d3ef4bf7). 2.0's
sign-off wrote its figures to runs/signoff.csv (``--record``), and its
final DEF has MD5 3a50fad2, the working build's. ``signoff run
signoff/nlc_d2.toml --release`` on the same build gave SIGNOFF PASS with 30
checks passed, the record check among them (20 of 20 items), against the
figures that the first run wrote. The release commit of 2.0 is 129aa93; the
commits after it add 2.0's record, make 2.0's sign-off compare with it, and
change records and documents.

The change is eco/nlc_d2.patch, which sets the top's default DEPTH to 2 and
points the design description at 2.0's copy (specification, section Release
2.0: DEPTH 2). Make applies it after the patches of 1.1, 1.2 and 1.4.1 to a
copy in build/nlc_d2/src, and every 2.0 target runs make again with
``DEPTH=2`` on its command line. The model, the testbench and the vectors are
1.4.1's. The layout takes 1.4's flow with 1.2's, 1.4's and its own
settings, flow/d2_settings.tcl, which size the die from
2.0's growth, make room for the estimator between the capture SRAMs and give
each spare cluster the clock of its nearest registers on the detail-placed
design. The register values that differ at DEPTH 2 are given in the
interface description (section Release 2.0), and the die, pins, feed points,
drop, clocks, port timing, chains and spare clusters in the integration
notes (section Release 2.0). Its views come from ``make views RELEASE=2.0``
and are written to build/nlc_d2/views/, with the same files as 1.0's below.

To build the seven releases and the rehearsals from a clean checkout::

    mkdir -p /var/cache/nlc/build && ln -s /var/cache/nlc/build build
    make signoff

All figures are from the ``make signoff`` run at 129aa93, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation, at 1.0 GHz. Where a figure of 1.4.1 is given, in parentheses,
it is from the run at d299473, and equals that of the run at 129aa93.

========================================  ==========================  ==============================  ====================
target                                    limit                       2.0 measured (1.4.1)            run
========================================  ==========================  ==============================  ====================
cells at DEPTH 2                          27,000 planned, 40,500 max  26,189 logic cells (37,094)     sign-off size
die                                       1.5:1 within 0.5%,          151.524 x 101.250 µm,           own floorplan check,
                                          at most 15,800 µm²          1.4965:1, 15,342 µm² (166.05 x  sign-off goals
                                                                      110.70 µm, 18,382 µm²)
utilization, placed and routed            54% within one point        53.14%, 54.74% (54.82%          ``make d2_checks``
                                                                      routed)
setup, func, SS and FF                    slack >= 0 at 1.0 GHz       +28.5 ps, +404.4 ps (+33.4,     sign-off slack
                                                                      +392.3)
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,808 ps, +5,367 ps (+4,851,   sign-off slack
                                                                      +5,394)
hold, func and shift, SS and FF           slack >= 0                  +31.2 ps, +13.6 ps (+30.0,      sign-off slack
                                                                      +12.0)
hold into gated registers, shift, FF      slack >= 0                  +15.0 ps (+13.7)                ``make d2_gated_hold``
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5, 5                            bench, gate simulation
standard cells' power, SS, workload       reported                    9.638 mW (13.505 mW)            sign-off power
static IR drop, SS, VDD and VSS           3% per rail                 2.34%, 2.94% (2.27%, 2.15%)     sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 1.04%, 1.02% (0.99%, 1.17%)     ``make d2_ir_ff``
clock skew, clk, SS and FF                at most 50 ps               26.0 ps, 27.0 ps (26.1, 25.0)   ``make d2_clock_skew``
DRC, LVS                                  no error beyond a stock     0 judged markers, clean         sign-off drc, lvs
                                          block's
scan                                      8 chains, 7 clk, 1 hclk     522/523 and 145 flops,          ``make d2_checks``,
                                                                      flushed (715/716 and 143)       ``d2_scan_flush``
spare field                               the cluster table           44 clusters, 704 cells, 88      ``make
                                                                      flops on the clock of their     d2_inventory_routed``
                                                                      nearest registers (50, 800,
                                                                      100)
reach of a cluster                        20 µm, x plus y             17.04 µm (17.56 µm)             ``make d2_reach``
1.4.1 interface kept                      ports, pin order            unchanged                       sign-off frozen
mutants, all and control                  85% and 70%                 90.0% (27 of 30), 100%          sign-off mutants
coverage, lines and branches              90%                         100%, 98.3%                     sign-off coverage
views read back                           no port path better than    176 port groups, none better,   ``make views_check
                                          in the sign-off             at 3% reference allowance       RELEASE=2.0``
port timing of the timing models          budgets met                 least margin 22.5 ps (20.1 ps)  ``make port_timing
                                                                                                      RELEASE=2.0``
========================================  ==========================  ==============================  ====================

The design draws 42.31 mW at SS on the workload of the testbench, of which
32.67 mW are the SRAMs, an estimate, against 46.24 mW in 1.4.1. The SRAM
models have a typical timing view and no power view, so paths into the
SRAMs, the power and the IR drop are estimates.

What is open for 2.0:

- The views take the registers' arrival bounds widened by 3% of the mean
  arrival, as 1.3's, since at 2% three hold port groups at SS read up to
  0.51 ps better in the views than in the sign-off (to ``ahb_hresp`` in func
  and shift, from ``ahb_htrans`` in shift).
- The VSS drop at SS is 2.94%, 0.06 points inside the limit. Its worst point
  is the estimator's 32x46 SRAM, which no row of VSS feed points crosses on
  this die (integration notes, section Release 2.0).
- The sign-off's DRC runs on 36 of the die's 176 windows.
- No make target runs the metal-only stage on 2.0's routed design. Its base
  layers are recorded in eco/nlc_d2.base, which ``make d2_base_check``
  compares with the rebuilt design.

Release 1.4.1
-------------

The function is changed by eco/nlc_spare_eco1.patch on 1.2's sources
(specification, section Release 1.4.1), applied after 1.1's and 1.2's to a
copy in build/nlc_spare_eco1/src. The layout is changed only by
eco/nlc_spare_eco1.change, which the metal-only stage wires into 1.4's
routed design rebuilt from the same checkout, after that design has matched
eco/nlc_spare.base. Five cells of ``spare_c37`` form the guard
``step_valid_n = ~capture_valid | (shift == 0)`` and take the estimator's
two loads of the capture flag (integration notes, section Spare field). Its
views come from ``make views RELEASE=1.4.1`` and are written to
build/nlc_spare_eco1/views/, with the same files as 1.0's below. The
scan-chain order is 1.4's.

To build the six releases, the rehearsals and 1.4.1 from a clean checkout::

    mkdir -p /var/cache/nlc/build && ln -s /var/cache/nlc/build build
    make signoff
    signoff run signoff/nlc_spare_eco1.toml --release --out build/signoff/spare_eco1_release

``make signoff`` took 171 minutes (10,271 s) on eight threads.
All figures are from the ``make signoff`` run at d299473, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation, at 1.0 GHz. Where 1.4.1 differs from 1.4, 1.4's figure of the same
run is given.

========================================  ==========================  ==============================  ====================
target                                    limit                       1.4.1 measured (1.4)            run
========================================  ==========================  ==============================  ====================
no step at shift 0                        a valid block at shift 0    skipped, steps taken kept       bench run
                                          is skipped                  (1.4: stepped)                  shift_zero, gate
                                                                                                      simulation
standard cells' power, SS, workload       at most 13.855 mW           13.505 mW (13.505 mW)           sign-off power, goals
setup, func, SS and FF                    slack >= 0 at 1.0 GHz       +33.4 ps, +392.3 ps (+392.5)    sign-off slack
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,851 ps, +5,394 ps            sign-off slack
hold, func and shift, SS and FF           slack >= 0                  +30.0 ps, +12.0 ps              sign-off slack
hold into gated registers, shift, FF      slack >= 0                  +13.7 ps                        ``make
                                                                                                      spare_eco1_gated_hold``
clock gate enables, SS setup, FF hold     slack >= 0                  +226.8 ps, +128.3 ps            ``make
                                                                                                      spare_eco1_clock_skew``
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5, 5                            bench, gate simulation
rank S1 to S4 worst path, routed, SS      600 ps to the period        703 to 817 ps                   ``make
                                                                                                      spare_eco1_checks``
lane register fanout, routed              at most 16                  12 (12)                         ``make
                                                                                                      spare_eco1_checks``
die and base layers                       1.4's, digest matched       166.05 x 110.70 µm, no cell     sign-off frozen,
                                                                      added, removed, resized or      goals; the stage's
                                                                      moved                           base checks
nets rerouted                             the change's, at most 15    15                              sign-off frozen,
                                                                                                      goals
masks changed                             M1 to M4, V1 to V3          M1 to M4, V1 to V3              the stage's list
utilization, routed                       54% within one point        54.82%                          ``make
                                                                                                      spare_eco1_checks``
static IR drop, SS, VDD and VSS           3% per rail                 2.27%, 2.15%                    sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 0.99%, 1.17%                    ``make
                                                                                                      spare_eco1_ir_ff``
clock skew, clk, SS                       at most 50 ps               26.5 ps (26.5 ps)               sign-off clocks
SLVT share                                at most 32% of cells        5.3%                            ``make
                                                                                                      spare_eco1_checks``
DRC, LVS                                  no error beyond a stock     0 judged markers, clean; no     sign-off drc, lvs;
                                          block's; no new marker in   new marker in the 3 windows     ``make
                                          a changed window            with changed shapes             spare_eco1_drc_windows``
scan                                      1.4's 8 chains              715/716 and 143 flops,          ``make
                                                                      flushed                         spare_eco1_scan_flush``
control outputs after reset               never unknown               none unknown                    ``make
                                                                                                      spare_eco1_reset_xprop``
spare field                               the cluster table           5 cells of spare_c37 used,      ``make
                                                                      795 as in 1.4                   spare_eco1_inventory``
reach of a cluster                        20 µm, x plus y             17.56 µm                        ``make
                                                                                                      spare_eco1_reach``
1.4's outline and pins kept               frozen                      unchanged                       sign-off frozen
views read back                           no port path better than    182 port groups, none better    ``make views_check
                                          in the sign-off                                             RELEASE=1.4.1``
port timing of the timing models          budgets met                 least margin 20.1 ps            ``make port_timing
                                                                                                      RELEASE=1.4.1``
========================================  ==========================  ==============================  ====================

A trial of .ci/run in a clean clone of d299473 with an empty environment
(``env -i PATH="$PATH" CI=true bash .ci/run``) passed in 1,745 s while the
sign-off run was building beside it. It adds the 1.4.1 model's 47 tests and
``signoff run signoff/nlc_spare_eco1.toml --only
lock,design,bench,mutants,coverage``, which passed. The metal-only change
and its checks are in runs/spare_eco1.rst.

Release 1.4
-----------

Release 1.4 is release 1.2 at 1.0 GHz with a field of spare cells for
metal-only changes: 1.2's RTL, function, ports, registers and clock gates,
laid out anew with 50 spare clusters. It was signed off with ``make
signoff`` in a clean checkout of ac7d1c7, and ``signoff run
signoff/nlc_spare.toml --release`` gave SIGNOFF PASS; the run of 1.4.1
rebuilt it with the same final DEF and record.

1.4 has no patch. It is laid out from 1.2's synthesized netlist by 1.0's
stage scripts with 1.2's settings and its own, flow/spare_settings.tcl,
which name the release in the floorplan, count the planned spares in the
outline and run the spare stage, flow/spare.tcl, between global and detailed
placement (specification, section Release 1.4: spare cells). Its views come
from ``make views RELEASE=1.4`` and are written to build/nlc_spare/views/,
with the same files as 1.0's below. 1.4 connects no spare cell.

The base layers of 1.4 are those of eco/nlc_spare.base, written by ``make
spare_base`` (scripts/base_digest.py) from the routed 1.4 design and
committed at 91a8d55. The clean-checkout rebuild matched it (``make
spare_base_check``):

.. code-block:: text

   all 298228 c496c2e2967ffbfde04d81a3c0605a32a9436c877885d3f1dd4a006af78294f0
   class macros 6, logic 40541, spares 800, taps 2367, fillers 254514
   synthesis 0.19.0 source=058d8684d804 build=rules
   place and route 0.25.0 source=a6fef608b6be build=plain

A metal-only change on the wafers of this base is a change file for
flow/metal_eco.tcl, which stops unless the database that it starts from
matches the digest. The stage was rehearsed on a copy of 1.4 with one spare
buffer put in series on a net (runs/spare.rst). The rehearsal is no
release.

To build the five releases and the rehearsal from a clean checkout::

    mkdir -p /var/cache/nlc/build && ln -s /var/cache/nlc/build build
    make signoff
    signoff run signoff/nlc_spare.toml --release --out build/signoff/spare_release

``make signoff`` took 125 minutes (7,488 s) on eight threads.

All figures are from the ``make signoff`` run at ac7d1c7, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation, at 1.0 GHz.

========================================  ==========================  ==============================  ====================
target                                    limit                       1.4 measured                    run
========================================  ==========================  ==============================  ====================
standard cells' power, SS, workload       at most 13.855 mW           13.505 mW (1.2: 13.230 mW)      sign-off power, goals
setup, func, SS and FF                    slack >= 0 at 1.0 GHz       +33.4 ps, +392.5 ps             sign-off slack
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,851 ps, +5,394 ps            sign-off slack
hold, func and shift, SS and FF           slack >= 0                  +30.0 ps, +12.0 ps              sign-off slack
hold into gated registers, shift, FF      slack >= 0                  +13.7 ps                        ``make spare_gated_hold``
clock gate enables, SS setup, FF hold     slack >= 0                  +227.1 ps, +128.3 ps            ``make spare_clock_skew``
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5, 5                            bench, gate simulation
rank S1 to S4 worst path, routed, SS      600 ps to the period        703 to 817 ps                   ``make spare_checks``
lane register fanout, placed              at most 16                  10                              ``make spare_checks``
die                                       1.5:1 within 0.5%,          166.05 x 110.70 µm, 1.500:1,    sign-off placement,
                                          at most 18,650 µm²          18,382 µm²                      goals
utilization, placed and routed            54% within one point        53.20%, 54.82%                  ``make spare_checks``
static IR drop, SS, VDD and VSS           3% per rail                 2.27%, 2.15%                    sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 0.99%, 1.17%                    ``make spare_ir_ff``
clock skew, clk, SS and FF                at most 50 ps               26.1 ps, 25.0 ps                ``make spare_clock_skew``
SLVT share                                at most 32% of cells        5.3%                            ``make spare_checks``
DRC, LVS                                  no error beyond a stock     0 judged markers, clean         sign-off drc, lvs
                                          block's
scan                                      8 chains, 7 clk, 1 hclk     715/716 and 143 flops,          ``make spare_checks``,
                                                                      flushed                         ``spare_scan_flush``
control outputs after reset               never unknown               none unknown                    ``make spare_reset_xprop``
spare field                               the cluster table           50 clusters, 800 cells, 100     ``make spare_inventory``,
                                                                      flops in the chains             ``spare_inventory_routed``
reach of a cluster                        20 µm, x plus y             17.56 µm                        ``make spare_reach``
1.2 interface kept                        ports, pin order            unchanged                       sign-off frozen
views read back                           no port path better than    182 port groups, none better    ``make views_check``
                                          in the sign-off
port timing of the timing models          budgets met                 least margin 20.1 ps            ``make port_timing``
========================================  ==========================  ==============================  ====================

The design draws 46.24 mW at SS on the workload of the testbench, of which
32.73 mW are the SRAMs, an estimate. The spares take 107.2 µm² of the
5,783.2 µm² of cells. The placed 1.4 netlist is proved equal to the 1.2 RTL by
``make spare_equiv`` in CI, spare cells and all.

A trial of .ci/run in a clean clone of 6213e85 with an empty environment
(``env -i PATH="$PATH" CI=true bash .ci/run``) passed in 926 s on a machine
otherwise idle, against the limit of 25 minutes. In it 1.4 was placed with
its spare stage and stitched, and its own checks, the spare inventory on the
stitched design, the reach check on the placed one (18.29 µm at most), the
proof of its placed netlist and its ``--early`` run passed.

Release 1.3
-----------

Release 1.3 is the 1.1 GHz grade of ``nlc``: release 1.2's RTL, function,
ports, registers and clock gates, laid out anew and closed with ``clk`` at
0.909 ns in 1.2's die. ``make signoff`` in a clean checkout of b185101 gave
SIGNOFF PASS for the four releases of the time with no pending row, and
``signoff run signoff/nlc_fast.toml --release`` on the same build gave
SIGNOFF PASS. The release commit of 1.3 is b185101.

The change is the patch eco/nlc_fast.patch to 1.2's design description,
which sets the ``clk`` period to 0.909 ns and names the 1.3 copy's files
(specification, section Release 1.3: the 1.1 GHz grade). The RTL is 1.2's.
The testbench is 1.2's with the patch eco/nlc_fast_tb.patch, which changes
only how the run ``bypass`` finds the ``hclk`` edge of its timed EVENTS
accesses, so that it judges the design at 0.909 ns (Testbench, section
Release 1.3). 1.3 is synthesized with constraints/nlc_fast_func.sdc
and laid out by 1.0's stage scripts with 1.2's settings and its own,
flow/fast_settings.tcl, which take the functional constraints of 1.3, name
the release in the floorplan, size the core by 1.0's outline values and
widen the views' reference arrivals. Its views come from ``make views
RELEASE=1.3`` and are written to build/nlc_fast/views/, with the same files
as 1.0's below.

To build the four releases from a clean checkout::

    mkdir -p /var/cache/nlc/build && ln -s /var/cache/nlc/build build
    make signoff
    signoff run signoff/nlc_fast.toml --release --out build/signoff/fast_release

``make signoff`` took 75 minutes (4,493 s) on eight threads.

All figures are from the ``make signoff`` run at b185101, which reproduced
the final DEFs and figures of the run at 7cab907, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation, and at 1.1 GHz.

========================================  ==========================  ==============================  ====================
target                                    limit                       1.3 measured                    run
========================================  ==========================  ==============================  ====================
setup, func, SS and FF                    slack >= 0 at 1.1 GHz       +28.9 ps, +310.9 ps             sign-off slack
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,815 ps, +5,377 ps            sign-off slack
hold, func and shift, SS and FF           slack >= 0                  +36.0 ps, +13.4 ps              sign-off slack
hold into gated registers, shift, FF      slack >= 0                  +13.8 ps                        ``make fast_gated_hold``
clock gate enables, SS setup, FF hold     slack >= 0                  +162.2 ps, +108.0 ps            ``make fast_clock_skew``
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5; 5 in bypass                  bench, gate simulation,
                                                                                                      ``make fast_bypass_periods_final``
rank S1 to S4 worst path, routed, SS      545 ps to the period        662 to 749 ps                   ``make fast_checks``
lane register fanout, placed              at most 16                  10 (saturated 2)                ``make fast_checks``
die                                       1.5:1 within 0.5%,          165.24 x 110.16 µm, 1.500:1,    sign-off placement,
                                          at most 18,650 µm²          18,203 µm²                      goals
utilization, placed and routed            54% within one point        53.29%, 54.95%                  ``make fast_checks``
static IR drop, SS, VDD and VSS           3% per rail                 2.44%, 1.80%                    sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 1.16%, 1.23%                    ``make fast_ir_ff``
clock skew, clk, SS and FF                at most 50 ps               18.7 ps, 18.9 ps                ``make fast_clock_skew``
SLVT share                                at most 32% of cells        8.7% routed, 7.6% placed        ``make fast_checks``
DRC, LVS                                  no error beyond a stock     0 judged markers, clean         sign-off drc, lvs
                                          block's
scan                                      8 chains, 7 clk, 1 hclk     701/702 and 141 flops, flushed  ``make fast_checks``,
                                                                                                      ``make fast_scan_flush``
control outputs after reset               never unknown               none unknown                    ``make fast_reset_xprop``
1.2 interface kept                        ports, pin order            unchanged                       sign-off frozen
views read back                           no port path better than    180 port groups, none better    ``make views_check``
                                          in the sign-off
port timing of the timing models          budgets met at 1.1 GHz      least margin 23.0 ps            ``make port_timing``
bench runs on RTL and netlists            every run passes            12 of 12 on the RTL, and on     sign-off bench, gatesim
                                                                      the synthesized and routed
                                                                      netlists
========================================  ==========================  ==============================  ====================

The design draws 51.06 mW at SS on the workload at 1.1 GHz, of which
35.90 mW are the SRAMs, an estimate, and 15.17 mW the standard cells,
against 13.23 mW in 1.2 at 1.0 GHz. A sample costs 3.45 pJ in the standard
cells, against 3.31 pJ in 1.2. The cell area is 5,710.7 µm², 23.7 µm² over
1.2's. The levers that were tried, and what each gave, are in
runs/speed_grade.rst.

1.2's testbench searched at most 64 ``hclk`` edges for the edge at which
the run ``bypass`` times its EVENTS accesses. At 0.909 ns, 0.910 ns on the
simulator's 1 ps grid, the phase that it looks for recurs only every 91
edges, so in the run at 7cab907 the run aborted at 5,058 ns before any
check of the design and ``nlc_fast`` was SIGNOFF OPEN. 1.3's testbench
patch bounds the search by the recurrence of the two periods instead. With
it, 1.2's twelve runs at 1.0 ns give the same verdict and count of checks as
with 1.2's testbench; ``bypass`` passes on the 1.3 RTL and routed netlist at
0.909, 0.900, 0.998 and 0.999 ns with a latency of 5 cycles; and the run
fails on two planted faults and aborts with its message where its bound is
cut (runs/speed_grade.rst, section The testbench at 0.909 ns). In
nlc_fast's sign-off the bench passed 16 of 16 items, gatesim 24 of 24,
coverage 3 of 3 and mutants 2 of 2, whose draw and verdicts are nlc_lp's.
``signoff run signoff/nlc_fast.toml --release`` on the same build gave
SIGNOFF PASS with 30 checks passed, the record of 1.3's figures among
them (20 of 20), in 790 s (runs/excerpts/fast_release.txt).

A trial of .ci/run in a clean clone of fbab464 with an empty environment
(``env -i PATH="$PATH" CI=true bash .ci/run``) passed in 709 s on a machine
otherwise idle, against the limit of 25 minutes. In it, ``signoff run
signoff/nlc_fast.toml --only lock,design,bench`` passed with the bench at 16
of 16 items and no pending row, and 1.3's placement, own checks, proof of
its placed netlist and ``--early`` run passed as before.

Release 1.2
-----------

Release 1.2 of Wakefield-NLC lowers the power of the hard macro ``nlc``
with clock gates on the lanes' coefficient registers and on the estimator's
replay registers, and keeps 1.1's function, latency, throughput, ports, pin
order and registers. It is a new implementation from RTL with an outline of
its own. Releases 1.0 and 1.1 stay buildable from the same checkout, and all
three are signed off. ``make signoff`` in a clean checkout of 486fd0c beside
the project, with an empty build folder, rebuilt 1.0 from the RTL to GDS,
the 1.1 ECO on it and 1.2 from its RTL, and gave SIGNOFF PASS for ``nlc``
and ``nlc_eco1`` with their records unchanged and for ``nlc_lp``, recorded
with ``--record``. Every own measurement passed on the three routed
databases. The final DEFs of 1.0 and 1.1 equal those of their earlier
sign-offs. ``signoff run signoff/nlc_lp.toml --release`` on the same build
gave SIGNOFF PASS with 30 checks passed, record among them (runs/power.rst,
runs/excerpts/lp_release.txt). The commits after 486fd0c change documents
and records, and run the three benches side by side in CI.

The change is the patch eco/nlc_lp.patch to the 1.1 RTL and to the design
description's paths (specification, section Release 1.2). 1.2 is laid out
by 1.0's stage scripts with its own settings, flow/lp_settings.tcl, which
walk the scan chains by clock branch and size the core for 1.2's growth
from synthesis to routing. Its views come from ``make views`` and are
written to build/nlc_lp/views/, with the same files as 1.0's below.

To build the three releases from a clean checkout::

    mkdir -p /var/cache/nlc/build && ln -s /var/cache/nlc/build build
    make signoff
    signoff run signoff/nlc_lp.toml --release --out build/signoff/lp_release

``make signoff`` took 57 minutes on eight threads. ``make views
RELEASE=1.1`` and ``RELEASE=1.0`` write the views of the earlier releases
again.

All figures are from the ``make signoff`` run at 486fd0c, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation.

========================================  ==========================  ==============================  ====================
target                                    limit                       1.2 measured                    run
========================================  ==========================  ==============================  ====================
standard cells' power, SS, workload       at most 13.855 mW           13.230 mW (1.1: 15.394 mW)      sign-off power, goals
setup, func, SS and FF                    slack >= 0 at 1.0 GHz       +47.3 ps, +393.1 ps             sign-off slack
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,702 ps, +5,352 ps            sign-off slack
hold, func and shift, SS and FF           slack >= 0                  +36.7 ps, +12.8 ps              sign-off slack
hold into gated registers, shift, FF      slack >= 0                  +14.2 ps                        ``make lp_gated_hold``
clock gate enables, SS setup, FF hold     slack >= 0                  +222.6 ps, +118.2 ps            ``make lp_clock_skew``
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5, 5                            bench, gate simulation
rank S1 to S4 worst path, routed, SS      600 ps to the period        692 to 801 ps                   ``make lp_checks``
lane register fanout, placed              at most 16                  10 (saturated 2)                ``make lp_checks``
die                                       1.5:1 within 0.5%,          165.24 x 110.16 µm, 1.500:1,    sign-off placement,
                                          at most 18,650 µm²          18,203 µm²                      goals
utilization, placed and routed            54% within one point        53.40%, 54.81%                  ``make lp_checks``
static IR drop, SS, VDD and VSS           3% per rail                 2.24%, 1.65%                    sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 0.93%, 1.13%                    ``make lp_ir_ff``
clock skew, clk, SS and FF                at most 50 ps               16.4 ps, 20.9 ps                ``make lp_clock_skew``
SLVT share                                at most 32% of cells        5.0%                            ``make lp_checks``
DRC, LVS                                  no error beyond a stock     0 judged markers, clean         sign-off drc, lvs
                                          block's
scan                                      8 chains, 7 clk, 1 hclk     701/702 and 141 flops, flushed  ``make lp_checks``
1.1 interface kept                        ports, pin order            unchanged                       sign-off frozen
mutants, all and control                  85% and 70%                 90.0% (27 of 30), 100%          sign-off mutants
coverage, lines and branches              90%                         100%, 98.4%                     sign-off coverage
views read back                           no port path better than    184 port groups, none better    ``make views_check``
                                          in the sign-off
port timing of the timing models          budgets met                 least margin 22.9 ps            ``make port_timing``
========================================  ==========================  ==============================  ====================

The synthesized 1.2 RTL is proved equal to the 1.1 RTL by ``make
lp_equiv_rtl``, with each clock gate taken as the enable of its flops, and
the placed 1.2 netlist equal to the 1.2 RTL by ``make lp_equiv``, both in
CI. The design draws 45.97 mW at SS on the workload of the testbench, of
which 32.74 mW are the SRAMs, an estimate. Clock gates in front of the
SRAMs would have taken the model's SRAM power down by about 12.4 mW, but
failed the proof against 1.1 and are not in 1.2.

A trial of .ci/run in a clean clone of f375d56 with an empty environment
passed in 14 minutes 25 seconds, with the benches, mutants and coverage of
the three releases run side by side.

Release 1.1
-----------

Release 1.1 of Wakefield-NLC adds the lane saturation events (EVENTS bits
8:5) to the hard macro ``nlc`` as a functional ECO on the routed database of
release 1.0. Release 1.0 stays buildable from the same checkout, and both are
signed off. ``make signoff`` in a clean checkout of 2e3f3a5 with an empty
build folder rebuilt 1.0 from the RTL to GDS, then the ECO on it, and gave
SIGNOFF PASS for both configurations: ``nlc`` with 28 checks passed, record
among them (20 of 20 figures within 2% of runs/signoff.csv, so 1.0's record
is unchanged), and ``nlc_eco1`` with 28 checks passed, recorded with
``--record``. Every own measurement passed on both routed databases.
``signoff run signoff/nlc_eco1.toml --release`` on the same build gave
SIGNOFF PASS as well, with 29 checks passed, record among them
(runs/eco1.rst, runs/excerpts/eco_release.txt). The commits after 2e3f3a5 change
documents and records, and make the ECO's log folder before its synthesis.
That checkout lay outside the project's usual place, so its lock check had
no locked files to compare and was not applicable. ``make signoff`` in a
clean checkout of 7b0e465 beside the project, where the lock was checked,
gave SIGNOFF PASS for both with 29 checks each, lock included, and the same
DEFs and figures (runs/eco1.rst).

The change is the patch eco/nlc_eco1.patch to 1.0's RTL, model, testbench
and design description, and the scripted stages flow/eco1_logic.tcl and
flow/eco1_limit_select.py on 1.0's routed database (specification, section
Release 1.1 ECO). The views of 1.1 come from ``make views RELEASE=1.1``
and are written to build/nlc_eco1/views/, with the same files as 1.0's
below.

To build both releases from a clean checkout::

    mkdir -p /var/cache/nlc/build && ln -s /var/cache/nlc/build build
    make signoff
    signoff run signoff/nlc_eco1.toml --release --out build/signoff/eco_release

``make signoff`` took 42 minutes on eight threads. ``make views RELEASE=1.0``
writes the views of 1.0 again.

All figures are from the ``make signoff`` run at 2e3f3a5, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation.

========================================  ==========================  ==============================  ====================
target                                    limit                       1.1 measured                    run
========================================  ==========================  ==============================  ====================
setup, func, SS and FF                    slack >= 0 at 1.0 GHz       +45.2 ps, +411.6 ps             sign-off slack
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,652 ps, +5,283 ps            sign-off slack
hold, func and shift, SS and FF           slack >= 0                  +36.3 ps, +13.0 ps              sign-off slack
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5, 5                            bench, gate simulation
rank S1 to S4 worst path, routed, SS      600 ps to the period        699 to 802 ps                   ``make eco_checks``
lane register fanout                      at most 16                  13 (saturated 2)                ``make eco_checks``
die                                       1.5:1 within 0.5%           166.05 x 110.70 µm, 1.500:1     sign-off placement
utilization, routed                       54% within one point        54.66%                          ``make eco_checks``
static IR drop, SS, VDD and VSS           3% per rail                 2.26%, 2.15%                    sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 1.11%, 1.13%                    ``make eco_ir_ff``
clock skew, clk, SS and FF                at most 50 ps               19.9 ps, 18.5 ps                ``make eco_checks``
SLVT share                                at most 32% of cells        6.2%                            ``make eco_checks``
DRC, LVS                                  no error beyond a stock     0 judged markers, clean         sign-off drc, lvs
                                          block's
scan                                      8 chains, 7 clk, 1 hclk     701/702 and 141 flops, flushed  ``make eco_checks``
ECO cells added, removed, moved, resized  65, 0, 0, 0 at most         54, 0, 0, 0                     sign-off goals
ECO nets rerouted                         130 at most                 105                             sign-off goals
1.0 layout kept                           ports, pins, outline,       no change but the eight new     sign-off frozen
                                          placement, clock tree       flops on the clock tree
mutants, all and control                  85% and 70%                 93.3% (28 of 30), 100%          sign-off mutants
coverage, lines and branches              90%                         100%, 99.7%                     sign-off coverage
views read back                           no port path better than    180 port groups, none better    ``make views_check``
                                          in the sign-off
port timing of the timing models          budgets met                 least margin 21.8 ps            ``make port_timing``
========================================  ==========================  ==============================  ====================

The ECO's routed netlist is proved equal to the patched RTL by ``make
eco_equiv_final``, and the patched RTL's synthesis by ``make eco_equiv`` in
CI. The design draws 48.1 mW at SS on the workload of the testbench.

Release 1.0
-----------

Release 1.0 of Wakefield-NLC is the hard macro ``nlc`` at DEPTH 3, with the
RTL frozen at 059dbef and the layout built from commit dd0749b. A clean
checkout of dd0749b with an empty build folder gave SIGNOFF PASS under
``make signoff`` (28 checks passed, lock included, with frozen, antenna,
rebuilt, levels, faults and record not applicable), and every own
measurement passed on the same routed database. ``signoff run
signoff/nlc.toml --release`` on the same build gave SIGNOFF PASS as well,
with 29 checks passed, record among them.
The lines of both runs are in runs/excerpts/, and the recorded figures in
runs/signoff.csv.

Contents
~~~~~~~~

Everything is built from the repository. The views come from ``make views
RELEASE=1.0`` and are written to build/nlc/views/:

====================  ==========  =============================================
view                  size        built by
====================  ==========  =============================================
nlc.gds               62.8 MB     ``make gds``, copied by ``make views``
nlc.lef               35.8 kB     ``make views``, from the routed database
nlc_ss.lib            570 kB      ``make views``, SS session
nlc_ff.lib            586 kB      ``make views``, FF session
nlc_ss.spef           26.8 MB     ``make views``, SS session
nlc_ff.spef           26.8 MB     ``make views``, FF session
nlc.v                 5.7 MB      ``make views``, without fill and taps
nlc_func_ss.sdc       4.3 kB      ``make views``, from constraints/nlc_func.sdc
nlc_func_ff.sdc       4.3 kB
nlc_shift_ss.sdc      3.4 kB      ``make views``, from constraints/nlc_shift.sdc
nlc_shift_ff.sdc      3.4 kB
nlc.pins              4.5 kB      copy of flow/nlc.pins
nlc.chains            317 kB      scan-chain order of the stitch stage
====================  ==========  =============================================

The sizes are those of the clean-checkout run. The integration notes
describe each view and how the chip uses it. The source documents are the
specification, the interface description, the design review and the
integration notes, all in doc/.

``make signoff`` builds 1.0 as the first of the two releases: synthesis, the
layout to GDS, the views, the pictures, the own measurements and the
sign-off. ``signoff run signoff/nlc.toml --release --out
build/signoff/release`` judges it against the release bars. The test command
of CI is ``make ci``.

Targets
~~~~~~~

All figures are from the ``make signoff`` run at dd0749b, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation.

========================================  ==========================  ==============================  ====================
target                                    limit                       measured                        run
========================================  ==========================  ==============================  ====================
setup, func, SS and FF                    slack >= 0 at 1.0 GHz       +47.0 ps, +412.0 ps             sign-off slack
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,652 ps, +5,284 ps            sign-off slack
hold, func and shift, SS and FF           slack >= 0                  +36.3 ps, +13.0 ps              sign-off slack
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5, 5                            bench, gate simulation
rank S1 to S4 worst path, routed, SS      600 ps to the period        698 to 802 ps                   ``make rank_delay``
lane register fanout                      at most 16                  13                              ``make fanout``
die                                       1.5:1 within 0.5%           166.05 x 110.70 µm, 1.500:1     sign-off placement
die area                                  at most 18,650 µm²          18,382 µm²                      sign-off goals
utilization, routed and placed            54% within one point        54.62%, 53.42%                  ``make utilization``
static IR drop, SS, VDD and VSS           3% per rail                 2.26%, 2.15%                    sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 1.11%, 1.11%                    ``make ir_ff``
clock skew, clk, SS and FF                at most 50 ps               19.9 ps, 18.5 ps                ``make clock_skew``
clock insertion, clk, SS and FF           at most 350 ps              247.0 ps, 155.2 ps (mean)       ``make clock_skew``
SLVT share                                at most 32% of cells        6.2%                            ``make slvt_share``
cells at DEPTH 3                          40,000 planned, 60,000 max  38,518 logic cells              sign-off size
DRC, LVS                                  no error beyond a stock     0 judged markers, clean         sign-off drc, lvs
                                          block's
router violations                         none                        0                               sign-off routing
scan                                      8 chains, 7 clk, 1 hclk     700/701 and 141 flops, flushed  ``make scan_plan``,
                                                                                                      ``scan_flush``
control outputs after reset               never unknown               none unknown                    ``make reset_xprop``
mutants, all and control                  85% and 70%                 93.3% (28 of 30), 100%          sign-off mutants
coverage, lines and branches              90%                         100%, 99.7%                     sign-off coverage
views read back                           within 2% of the period     within 11.1 ps                  ``make views_check``
port timing of the timing models          budgets met                 least margin 30.8 ps            ``make port_timing``
========================================  ==========================  ==============================  ====================

The design draws 48.1 mW at SS on the workload of the testbench.

The views of 1.0 were since rebuilt with the port delays of release 1.1
(integration notes, section Views). In the ``make signoff`` run at 2e3f3a5
they read back with no port path better than in the sign-off, and the least
port timing margin of the 1.0 timing models is 21.5 ps, of hold on
frame_strobe at FF. The other figures above were met again by that run.

Estimates and what was not run
------------------------------

The following holds for both releases unless a figure of 1.1 is named.

The kit's SRAM models have a typical timing view only, with no power view
and no layout. Paths into and out of the SRAMs are timed from the typical
view with twice the on-chip derate, the SRAM power (3 mW for each 256x64,
1 mW for the 32x46) is an assumption, and the IR drop rests on it. The GDS
holds the SRAMs as empty cells, and DRC and LVS take them as their LEF pins.
The kit has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins and extracted no device.

The sign-off's DRC ran its deck on 41 of the die's 204 windows, as it draws
them. The IR drop assumes the chip's M8 straps described in the integration
notes. The sign-off proves the routed netlist equal to the synthesized one,
with scan_en at 0. Its match of the routed netlist to the RTL is not a full
proof: 41 of 15,655 compare points, in the estimator's multiplier, rest on
20,000 random cycles. ``make equiv`` proves the placed netlist equal to the
RTL in CI. The bench runs took 45 s together under the sign-off on a loaded
machine, over the 40 s at which the sign-off notes that gate simulation and
mutants slow down.

Two mutants survive because they have no effect at the ports, and the
estimator converges slowly at small shifts, as the specification gives.
