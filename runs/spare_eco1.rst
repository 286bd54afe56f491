Release 1.4.1, a metal-only change of 1.4
==========================================

Release 1.4.1 closes the step at shift 0 in hardware: the estimator starts
or skips a block on ``capture_valid & (shift != 0)`` (specification, section
Release 1.4.1). It is 1.4's routed design with five spare cells of one
cluster wired in on metal and via masks alone. This record gives the cut,
the spares used, the stage that wires them in, the proof, the timing of the
new paths, the DRC windows of the changed shapes, 1.4 beside 1.4.1, and what
failed or went unchecked. Unless a run is named, figures are from the
working build, whose 1.4 final DEF has the release MD5 (7ba38eef) and
matched eco/nlc_spare.base.

The cut
-------

The guard was found in 1.4's routed netlist by query, from the loads of the
capture flag and of the six shift flops. Both kinds of flop are SDFHx1 with
QN only, so the nets hold the complement of the register.

=========================  ======================  ==================================================
load                       net                     cone
=========================  ======================  ==================================================
``_38819_/B`` (OR2x2)      ``_05012_``             start: 35 estimator flops (state, index, cycle,
                           (``capture_valid``      profile, step shift, clear, last skipped)
                           low)
``_69360_/B`` (NOR2x1)     ``_06314_``             skip: ``last_skipped`` alone
                           (``capture_valid``,
                           from ``_38344_``)
``_69355_/A3`` (AO32x1)    ``_06314_``             the flag's own hold path, kept
``_38349_/A1`` (AO21x1)    ``_06314_``             CAPTURE read, ``bus_read_data[3]``, kept
``count[6]/SI``            ``_05012_``             scan chain, kept
=========================  ======================  ==================================================

The shift flops drive ``_00101_`` to ``_00106_`` (bits 0 to 5), each read by
an inverter towards the estimator's step-shift load and the register read,
and by the next flop's scan input. None of those loads changes. The guard is
built low active, ``step_valid_n = ~capture_valid | (shift == 0)``, so only
the two estimator pins move and the flag's hold path, the CAPTURE read and
the chain stay on the raw nets, as finding Z1 asks.

Spares used
-----------

The nearest cluster to all of it is ``spare_c37`` (123.3, 64.0 µm), 5.4 µm
from the start gate, 5.6 µm from the capture flag and 13.3 µm from the shift
register (x plus y). No other cluster lies within 15 µm of all three, and the
new paths have over 260 ps of setup slack at SS, so no second cluster was
needed. eco/nlc_spare_eco1.change:

==================  ==========================================  ===================
spare               inputs                                      output
==================  ==========================================  ===================
spare_c37_nand3_0   ``_00101_``, ``_00102_``, ``_00103_``       ``shift_any_0_2``
spare_c37_nand2_0   ``_00104_``, ``_00105_``                    ``shift_any_3_4``
spare_c37_nor2_0    ``shift_any_0_2``, ``shift_any_3_4``        ``shift_zero_0_4``
spare_c37_ao22_0    A1 ``_05012_``, A2 high tie, B1             ``step_valid_n``
                    ``shift_zero_0_4``, B2 ``_00106_``
spare_c37_inv_0     ``step_valid_n``                            ``step_valid``
==================  ==========================================  ===================

``move_pins`` then puts ``_38819_/B`` on ``step_valid_n`` and ``_69360_/B``
on ``step_valid``.

The stage
---------

The stage of 1.4 destroyed and rerouted the whole wire of every touched net
and routed the design up to M7, which would have changed masks above M4 and
nets far from the change (finding Z2). It now runs in three sessions: the
edits on 1.4's database, which write the edited DEF; the route of the
changed nets in a scratch session read from that DEF, with the wire of
every other net turned into special wiring of its own net; and the checks
and timing of the DEF into which the changed nets' wiring is spliced
(flow/metal_splice.py). A net that only gains pins keeps its wire and the
router adds the branch. A net that loses pins loses its wire, because the
old wire would still reach the pin that left.

Three routes were run before the stage took its present form:

=====================================  ==============================  ========================================
route of the changed nets              masks changed                   result
=====================================  ==============================  ========================================
top layer M4                           M1 to M5, V1 to V4              ``_00103_``, which has an M5 branch to a
                                                                       scan input of the estimator, routed anew
                                                                       in M2 to M4 (two ``MISS`` lines)
held to M2 to M4 by net, top layer M7  M1 to M4, V1 to V3              every old shape of ``_00103_`` kept; two
                                                                       M4.S.5 markers in window (13, 6) that
                                                                       1.4 lacks (section DRC windows)
held to M2 and M3 by net, top layer    M1 to M4, V1 to V3 (M4 and V3   no new marker in any window
M7                                     only where old wire was
                                       removed)
=====================================  ==============================  ========================================

The router routes anew every net with wire above its top layer, so the top
stays M7 and the changed nets are held low by net. The kit's deck asks a
parallel run of 44 nm or none between wires on adjacent M4 to M7 tracks
(M4.S.5), which the router does not hold, and the second route left
``_00106_``'s new M4 end 4 nm past the start of ``_37154_`` on the next
track. The changed nets now take M2 and M3 only, and M4 changes only where
the old wire of a net that lost pins was removed.

.. code-block:: text

   metal_route: 15 nets to route, 43157 nets held as special wiring
   metal_splice: 15 nets spliced into build/nlc_spare_eco1/reports/spliced.def
   PASS base_digest: build/nlc_spare_eco1/reports/spliced.def has the base layers of eco/nlc_spare.base (6 macros, 40541 logic, 800 spares, 2367 taps, 254514 fillers; die, core and rows the same)
   metal_eco: 15 nets rerouted, of 15 that the change touches; shapes changed on M1, M2, M3, M4, V1, V2, V3
   metal_eco: check_wiring counts 0 faults
   PASS base_digest: build/nlc_spare_eco1/final.def has the base layers of eco/nlc_spare.base (6 macros, 40541 logic, 800 spares, 2367 taps, 254514 fillers; die, core and rows the same)

Nets rerouted, from reports/metal_eco.rerouted. A net gained pins, lost
pins or was created. Shapes are wire segments and vias, and a via counts on
both its metals:

================  =======  =================  ==============  ===========  ====  =======  =====
net               kind     layers in 1.4      layers changed  1.4 shapes   kept  removed  added
================  =======  =================  ==============  ===========  ====  =======  =====
_00101_           gained   M1-M3, V1-V2       M1-M3, V1-V2    13           12    1        23
_00102_           gained   M1-M3, V1-V2       M1-M3, V1-V2    10           10    0        25
_00103_           gained   M1-M5, V1-V4       M1-M4, V1-V3    23           22    1        23
_00104_           gained   M1-M3, V1-V2       M1-M3, V1-V2    12           12    0        21
_00105_           gained   M1-M3, V1-V2       M1-M3, V1-V2    11           11    0        25
_00106_           gained   M1-M4, V1-V3       M1-M3, V1-V2    13           13    0        18
_05012_           lost     M1-M4, V1-V3       M1-M4, V1-V3    19           2     17       23
_06314_           lost     M1-M4, V1-V3       M1-M4, V1-V3    20           0     20       39
spare_c37_high    lost     M1-M4, V1-V3       M1-M4, V1-V3    57           10    47       31
spare_c37_low     lost     M1-M3, V1-V2       M1-M3, V1-V2    55           6     49       49
shift_any_0_2     created                     M1-M3, V1-V2    0            0     0        12
shift_any_3_4     created                     M1-M3, V1-V2    0            0     0        7
shift_zero_0_4    created                     M1-M3, V1-V2    0            0     0        16
step_valid_n      created                     M1-M3, V1-V2    0            0     0        29
step_valid        created                     M1-M3, V1-V2    0            0     0        15
================  =======  =================  ==============  ===========  ====  =======  =====

The changed masks are M1 to M4 and V1 to V3, seven masks, the target. No
other net and no supply shape changed. The base layers, fill included,
match the digest before and after. The stage was seen to stop on a net
rerouted that the change does not touch and on a supply strap cut short by
36 nm (``make metal_stage_probes``):

.. code-block:: text

   stray: exit 1: Error: metal_final.tcl, 111 metal_final: 1 nets rerouted that the change doesn't touch: _00101_
   supply: exit 1: Error: metal_final.tcl, 108 metal_final: the special wires of VDD changed

The new commands
----------------

``net`` (a new net on an open spare output) and ``move_pins`` (named load
pins onto a net of the change) were rehearsed on a copy of 1.4 before the
change used them: ``spare_c07_inv_0`` and ``spare_c07_inv_1`` in series on
``_27016_``, with the low half's coefficient flop moved to the second
inverter and the high half's left on the net (eco/nlc_spare_chain.change).
Four nets were rerouted on M1 to M4 and V1 to V3, and ``make
chain_signoff`` passed frozen (base layers, pins, outline), equiv against
1.2's synthesized netlist and rtl against 1.2's RTL. ``make
metal_bad_lines`` runs the stage on six change files with one bad line
each, in tests/cases/metal/, and each stops it before a database is
written:

.. code-block:: text

   unreadable.change: exit 1: Error: metal_eco.tcl, 20 metal_eco: tests/cases/metal/unreadable.change line 2 can't be read: move_pins _27016_
   input_as_driver.change: exit 1: Error: metal_eco.tcl, 208 metal_eco: spare_c07_inv_0/A is no output
   driven_output.change: exit 1: Error: metal_eco.tcl, 208 metal_eco: spare_c07_inv_0/Y is not open
   foreign_pin.change: exit 1: Error: metal_eco.tcl, 208 metal_eco: _59212_/A is not on _27016_
   old_net.change: exit 1: Error: metal_eco.tcl, 208 metal_eco: _27015_ is no net of this change
   no_load.change: exit 1: Error: metal_eco.tcl, 227 metal_eco: _27016__inverted ends with 1 drivers and 0 loads

Timing of the new paths
-----------------------

From the stage's own timing (extracted, 5% OCV, the specification's
uncertainties), before and after, in ps. The worst path through each net:

==================  ===============  ===============  ===============  ===============
net                 setup SS before  setup SS after   hold FF before   hold FF after
==================  ===============  ===============  ===============  ===============
``_05012_``         +415.3           +339.3           +27.5            +31.5
``_06314_``         +572.2           +568.8           +63.0            +65.8
``_00101_``         +398.5           +297.5           +21.3            +32.7
``_00103_``         +533.7           +267.2           +37.4            +49.0
``_00106_``         +534.9           +346.5           +22.9            +32.4
``shift_zero_0_4``                   +267.2                            +97.8
``step_valid_n``                     +267.2                            +76.1
``step_valid``                       +512.8                            +76.1
==================  ===============  ===============  ===============  ===============

Every new path meets setup at SS with over 260 ps and hold at FF with over
30 ps, so no spare was spent on hold. The design's worst slacks are those of
1.4 in every scene, by the stage's timing and by the sign-off:

=========  ==========================  ==========================
scene      1.4, setup / hold           1.4.1, setup / hold
=========  ==========================  ==========================
func SS    +24.5 / +30.7 (stage)       +24.5 / +30.7 (stage)
func FF    +391.7 / +12.1 (stage)      +391.7 / +12.1 (stage)
shift SS   +4,828.8 / +30.7 (stage)    +4,828.8 / +30.7 (stage)
shift FF   +5,389.2 / +12.1 (stage)    +5,389.2 / +12.1 (stage)
sign-off   +33.4, +392.5 / +30.0,      +33.4, +392.3 / +30.0,
           +12.0                       +12.0
=========  ==========================  ==========================

Clock insertion and skew, before and after (reports/clocks_before.rpt and
clocks_after.rpt), differ by 0.02 to 0.03 ps on ``clk`` (latest arrival
327.94 against 327.96 ps at SS, skew 73.32 against 73.34 ps with the SRAMs'
own leaves) and not at all on ``hclk``. No clock net was rerouted, and the
cause of the 0.02 ps was not traced.

Proof and testbench
-------------------

Before the sign-off, ``make spare_eco1_equiv_final`` proved the metal-only
netlist equal to the patched RTL with the project's equivalence flow, with
the six SRAMs compared at their pins and ``scan_en`` held at 0. The proof
ended EQUIVALENT (exit 0) in 22 s.

The sign-off's equiv then held the layout to the patched RTL's synthesis
and rtl to the patched RTL. 1.4.1's testbench run ``shift_zero`` passes on
the patched RTL and fails on 1.4's routed netlist at the first block
(``make spare_eco1_bench_on_1.4``):

.. code-block:: text

   | +test=shift_zero | default | 1.4.1_rtl | PASS | 400566 | 0 | - | - | 90us | 1.9 |  |
   | +test=shift_zero | default | 1.4_routed | FAIL | 6962 | 1 | - | - | 2us | 0.4 | EST_STATUS after a valid block at shift 0 after reset reads 00000000, expected 00020000 (skipped, 0 steps) |

DRC windows
-----------

The sign-off's DRC draws 41 of the die's 204 windows (17 by 12 of 9.77 by
9.23 µm). ``make spare_eco1_drc_windows`` finds the changed shapes by an
XOR of 1.4's and 1.4.1's GDS, lists the windows that hold them, and runs
the kit's deck on clips of both layouts in every one of them, the drawn
windows too, since the sign-off judges only some of the deck's rules:

.. code-block:: text

   grid: 17 x 12 windows of 9.768 x 9.225 um on the die (0,0;166.05,110.7), 41 drawn by the sign-off, its clips reaching 0.60 um past the window (spread 0.514 um)
   xor: 6 layers differ, 0 labels differ, 99 s
   changed: M2 99 shapes in 118.435 56.466 131.243 64.764
   changed: V1 45 shapes in 118.440 59.742 126.288 64.764
   changed: V2 168 shapes in 118.476 56.268 131.238 64.764
   changed: M3 82 shapes in 118.476 56.263 131.238 64.769
   changed: V3 7 shapes in 118.476 60.336 131.238 64.152
   changed: M4 3 shapes in 118.465 60.336 127.541 64.152
   window   box (um)                       sign-off          changed shapes                           markers base/changed  verdict
   (12, 6)  117.212 55.350 126.979 64.575  drawn (window0)   M2 84, M3 65, M4 3, V1 43, V2 130, V3 5  609/609               pass
   (12, 7)  117.212 64.575 126.979 73.800  drawn (window29)  M2 9, M3 13, V1 2, V2 18                 465/465               pass
   (13, 6)  126.979 55.350 136.747 64.575  not drawn         M2 15, M3 13, M4 1, V2 23, V3 2          399/399               pass
   PASS drc_windows: 3 windows hold changed shapes, 2 drawn by the sign-off, 3 run here, no new marker

``make drc_windows_probe`` plants an M2 bar 10 nm from a wire in a clip of
the rehearsal, and the script fails on it:

.. code-block:: text

   planted: M2 121.946 10.819 122.246 10.859 in window (12, 1)
   new marker: window (12, 1) M2.S.1 121.931 10.809 122.261 10.819
   planted fault found: M2.S.1 121.931 10.809 122.261 10.819
   FAIL drc_windows: new markers in (12, 1) M2.S.1 x1 (1 window holds changed shapes, 1 drawn by the sign-off, 1 run here)

Checks on 1.4.1
---------------

The own measurements take 1.4.1 with 1.4's rules and chain table, and the
database names its release. The spare inventory takes every spare, its
place and its ties from the rebuilt 1.4 DEF after that DEF matched the
digest, and holds the 795 spares that the change file does not name to
1.4's connections. ``make spare_eco1_fault_probes`` shows it failing on a
spare that the change file doesn't name and on an unused spare input moved
to the other tie:

.. code-block:: text

   PASS rank_delay: every rank from S1 on of every lane between 600 ps and the period, S0 within the period (release 1.4.1, saturated at S4 in every lane, 100 spare flops in no rank)
   PASS fanout: no lane register drives more than 16 loads (largest 12, saturated at most 3, release 1.4.1, 100 spare flops passed over)
   PASS utilization: 54.82% at 1.5000:1, target 54% at 1.5:1, release 1.4.1, 800 spare cells of 107.2 um2 counted
   PASS slvt_share: SLVT is 5.3% of the cells, within 32%, release 1.4.1, 700 spare cells counted, 700 of them RVT
   PASS floorplan_check: release 1.4.1, utilization 54.82%, die 166.050 x 110.700 um, 18381.7 um2 at 1.5000:1, 6 macros in N or FN with halo and pin channel, 218 pins in order, signals on M2-M7, nothing on M8 or M9
   PASS scan_plan: release 1.4.1, chains {clk 7 hclk 1}, scan flops 5010 on clk and 143 on hclk with 100 spare flops split as the specification gives (715/716/716/715/716/716/716 on clk, 143 on hclk), 5 synchronizer first stages matched by *sync.stage1*, 8 chains in 7_stitch.chains as planned
   PASS spare_inventory: release 1.4.1, metal-only change nlc_spare_eco1.change on the base final.def, spares used as it names (spare_c37_ao22_0, spare_c37_inv_0, spare_c37_nand2_0, spare_c37_nand3_0, spare_c37_nor2_0), the other 795 as in the base, 50 clusters of 16 cells (49 on clk, 1 on hclk), 100 flops in the chains of 7_stitch.chains, 98 on the clock of their nearest registers and 2 unused on the base's other clock, spread within 4.98 x 2.80 um
   PASS spare_reach: release 1.4.1, every one of 40541 cells within 20.0 um of one of 50 clusters, the farthest u_capture_lane_1__u_ram_u_macro_clock_buffer at 17.56 um from spare_c45
   FAIL spare_inventory: 2 misses, first: spare_c00_inv_0 is not named in eco/nlc_spare_eco1.change, yet its input A reads _28734_ (spare_c00_low in the base)
   FAIL spare_inventory: 2 misses, first: spare_c00_nand2_0/A moved from spare_c00_high to spare_c00_low, an unused spare input keeps the tie of the base
   PASS clock_skew: release 1.4.1, skew within 50 ps and insertion within 350 ps at every corner, 26 gate enables with 226.8 ps of setup slack at SS and 128.3 ps of hold slack at FF
   PASS gated_hold: release 1.4.1, 2865 flops and 1 SRAMs behind 26 clock gates, worst hold at FF 13.7 ps in shift and 13.7 ps in func

1.4 beside 1.4.1
----------------

From the sign-off of each in the same ``make signoff`` run at d299473:

=======================================  ======================  ======================
figure                                   1.4                     1.4.1
=======================================  ======================  ======================
setup, func, SS / FF                     +33.4 / +392.5 ps       +33.4 / +392.3 ps
setup, shift, SS / FF                    +4,851 / +5,394 ps      +4,851 / +5,394 ps
hold, func and shift, SS / FF            +30.0 / +12.0 ps        +30.0 / +12.0 ps
clock skew, sign-off                     26.5 ps                 26.5 ps
standard cells' power, SS                13.505 mW               13.505 mW
IR drop, SS, VDD / VSS                   2.27% / 2.15%           2.27% / 2.15%
IR drop, FF, VDD / VSS                   0.99% / 1.17%           0.99% / 1.17%
wire length                              193,372 µm              193,473 µm
cells added, removed, resized, moved     a new layout            0, 0, 0, 0
nets rerouted                            a new layout            15
judged DRC markers                       0                       0
final DEF, MD5                           7ba38eef                d3ef4bf7
=======================================  ======================  ======================

The worst setup path at FF lost 0.2 ps and the wire grew by 101 µm. Every
other figure is 1.4's to the digit given.


Sign-off of the six configurations
----------------------------------

``make signoff`` in a clean checkout of d299473 (/work/clean141) with an
empty build folder took 10,271 s and exited 0
(runs/excerpts/release_six_signoff.txt):

=======================  =================  ======  ===============================
configuration            verdict            checks  record
=======================  =================  ======  ===============================
nlc (1.0)                SIGNOFF PASS       29      as recorded
nlc_eco1 (1.1)           SIGNOFF PASS       30      as recorded
nlc_lp (1.2)             SIGNOFF PASS       30      as recorded
nlc_fast (1.3)           SIGNOFF PASS       30      as recorded
nlc_spare (1.4)          SIGNOFF PASS       30      as recorded
nlc_spare_rehearsal      SIGNOFF PARTIAL    18      not run (``--only``)
nlc_spare_chain          SIGNOFF PARTIAL    3       not run (``--only``)
nlc_spare_eco1 (1.4.1)   SIGNOFF PASS       29      written, ``--record``
=======================  =================  ======  ===============================

The final DEFs of 1.0 to 1.4 kept their MD5 sums (797de5c9, d9fbf86e,
27b0bf9e, 77a4302a, 7ba38eef), so the changes of the flow for 1.4.1 moved
nothing of the earlier releases, and 1.4.1's final DEF equals the working
build's (d3ef4bf7). The rebuilt 1.4 matched eco/nlc_spare.base before the
stage drew any wire, and ``make rehearsal_bad_base`` stopped at the base
check. Every own measurement of the six releases passed, the 1.4.1 ones
among them: scan flush of the eight chains, the four-state reset run, the
drop at FF, the power breakdown, the views read back and the port timing.
``signoff run signoff/nlc_spare_eco1.toml --release`` on the same build gave
SIGNOFF PASS with 30 checks passed, record among them, in 925 s.

A trial of .ci/run in a clean clone of d299473 with an empty environment
(``env -i PATH="$PATH" CI=true bash .ci/run``) passed in 1,745 s, run while
the sign-off was building beside it. It adds the 1.4.1 model's 47 tests
and 1.4.1's bench, coverage and mutants, which passed.


What failed or went unchecked
-----------------------------

- The first two routes of the changed nets failed their targets and were
  not kept: the first changed M5 and V4 on ``_00103_``, the second left two
  M4.S.5 markers in window (13, 6), which the sign-off does not draw and
  whose rule it does not judge. Both are described above.
- The router does not hold M4.S.5 and the other parallel run rules of M5
  to M7, so a later change that must route on M4 or above needs the own
  DRC of its windows before it is trusted.
- The antenna check has nothing to judge on this kit, so the stage's count
  of zero proves little.
- The own DRC reads the window grid and the drawn windows from the
  sign-off's outputs, not from its code, and counts only markers that touch
  a window that holds a changed shape.
- The clock of a spare flop is checked against its nearest registers, and
  ``spare_c28``'s two flops are on ``clk`` while their eight nearest
  registers are on ``hclk``. 1.4.1 uses no flop, so the inventory only
  notes them.
- The project's equivalence flow was run once by hand on 1.4's routed
  netlist against the patched RTL, and ended undecided (exit 2, no relation
  found between the registers) rather than with a counterexample, so it
  fails but shows no failing case. The testbench's run ``shift_zero`` on
  1.4's netlist (``make spare_eco1_bench_on_1.4``) is what shows that the
  change is seen.
- Clock insertion moved by 0.02 to 0.03 ps on ``clk`` though no clock net
  was rerouted; the cause was not traced.
- Paths into and out of the SRAMs, the power and the IR drop rest on the
  kit's typical-only SRAM views and the specification's SRAM powers, so
  they are estimates.
