Release 2.0, the DEPTH 2 derivative
===================================

Release 2.0 is release 1.4.1's RTL at DEPTH 2, synthesized and laid out with
1.4's flow and a spare field on a die of its own (specification, section
Release 2.0: DEPTH 2). This record gives what changed from 1.4.1 and why, the
five layouts that decided the floorplan and the spare field, the rank table,
the hold buffers by class, and 2.0 beside 1.4.1. Unless a run is named,
figures are from the whole sign-off of the working build at d2c35cc
(build/signoff/d2_try2) and the own measurements on the same database, whose
final DEF has MD5 3a50fad2. ``make signoff`` in a clean checkout of 129aa93
rebuilt the same final DEF and gave the same figures (section Sign-off).

What changed from 1.4.1
-----------------------

The RTL, model, testbench and vectors are 1.4.1's. eco/nlc_d2.patch sets the
top module's default DEPTH to 2 and moves the design description's paths to
build/nlc_d2/src, and nothing else: no rank fell below the floor (section
Ranks), so S3 keeps its last reduction level. The patched generator writes
the depth 2 vectors of tests/cases unchanged (``make d2_model``).

Every 2.0 target runs make again with ``DEPTH=2`` on its command line, and
the synthesis stamps of 1.0 to 1.4.1 stop at any depth but 3. A changed
default alone would have synthesized 2.0 at the Makefile's DEPTH of 3 while
the RTL bench ran DEPTH 2 (design review, finding D1). ``make d2_depth``
reads the depth of the synthesized netlist from its cells and fails 1.2's
netlist held to DEPTH 2:

.. code-block:: text

   PASS netlist_depth: build/nlc_d2/1_synth.v at DEPTH 2, 5 weight registers in each of 4 lanes and ID 0x4E4C0201
   FAIL netlist_depth: build/nlc_lp/1_synth.v is synthesized at DEPTH 3, not 2

Synthesis gives 26,198 cells (26,189 logic cells by the sign-off's size
check) and 3,432 µm² of standard cells, against 26,941 and 3,507 µm² at first
synthesis at DEPTH 2 (runs/depth.rst) and the planned 27,000. The planned
size stands.

Settings of 2.0 over 1.4's, each with its measured cause:

===============================  ==============  ======================================
setting                          1.4             2.0, cause
===============================  ==============  ======================================
capture pairs                    centred on      east pair 5 µm off the bank's pin
                                 lane            channel: the band was 11.7 µm between
                                 boundaries      the pin channels
accumulator SRAM                 centred         footprint with its pin channel
                                                 centred: lane 1's SRAM clock buffer lay
                                                 20.9 µm from a cluster
growth, aim                      1.167, 54.9%    1.178, 54.85%: routed utilization
                                                 55.20% and 55.02%
die width                        from 1.5:1      from the core area, within 0.25% of
                                                 1.5:1
spare clock                      16 nearest at   8 nearest on the detail-placed design,
                                 global          the inventory's rule (finding D2)
                                 placement
spare reach                      cells           cells and SRAM clock pins
coefficient gates                as the tree     each lane's three gates on one leaf
                                 builder hangs   net (224 transfer buffers in 1.4)
                                 them
reference arrivals of the views  2%              3%: hold to ``ahb_hresp`` read 0.51 ps
                                                 better in the views
===============================  ==============  ======================================

Each rule is a setting that 1.0 to 1.4.1 leave off. 1.4's spare stage was run
again on 1.4's global placement with the new spare script and wrote the same
DEF, and the clean-checkout sign-off rebuilds 1.0 to 1.4.1 with their final
DEFs and records unchanged (section Sign-off of the seven configurations).

Layouts
-------

Each layout took about two minutes from synthesis to GDS.

=====  =================================  ==================================  ====================================
run    change                             result                              fix
=====  =================================  ==================================  ====================================
1      pairs as in 1.4, band rule on      spare stage stopped: a tie cell of  5 µm column between the east
                                          capture SRAM 3's unused input in    pair's channel and the bank's
                                          the channel 40.6 µm from the
                                          nearest cluster
2      column of 5 µm                     spare stage stopped: a cell that    the reach skips cells over a
                                          global placement left between the   macro's halo, as over the macro
                                          pair's halos 31.4 µm from a         (1.4's stage writes the same DEF)
                                          cluster
3      halo rule                          routed: 55.20% utilization, and     growth 1.174; SRAM clock pins
                                          lane 1's SRAM clock buffer 20.9 µm  count in the reach; accumulator
                                          from ``spare_c40``                  SRAM to the band's east end
4      the three fixes of run 3           spare stage stopped: capture SRAM   footprint of the SRAM centred
                                          2's clock pin 22.1 µm from a
                                          cluster, no free place in reach
5      footprint centred, 358 rows        routed: 55.02% utilization, placed  die width from the core area,
                                          53.30%                              growth 1.178, aim 54.85%
6      width from the area                placed 53.14%, routed 54.74%,       none
                                          every own check PASS
=====  =================================  ==================================  ====================================

The first sign-off of run 3 (build/signoff/d2_try1) passed every check but
coverage, which read the copy of the sources while another make copied them
again, and the record, which 2.0 did not yet have. The sign-off of run 6
passed 29 checks and failed only the record.

Floorplan and band
------------------

.. code-block:: text

   floorplan: cells 3603.8 um2, macros 3579.3 um2, core 359 rows of 2726 sites, die 151.524 x 101.250 um (1.4965:1)
   die bound 15800 um2, from the goal on die_area_um2 of signoff/nlc_d2.limits.toml
   band: 31.52 x 43.02 um, room 1356 um2 (392 um2 of it under placement blockages), need 744 um2 (accumulator SRAM with halo and pin channel 173 um2, estimator cells 271 um2 at the lane strips' density 0.474, 571 um2), margin 612 um2, required by the settings

The band is 23.5 µm wide between the pin channels of capture SRAMs 1 and 2,
against 11.7 µm with the pairs centred and the plan's 28 µm, which kept no
column for spare cells by the bank. 392 µm² of the room lies under the soft
blockages of the pin channels, where placement still puts cells, and the
margin stays positive without them. The floorplan check was seen to fail
with capture SRAM 2 moved 20 µm west in a copy (``the estimator band holds
482 um2, 258 um2 less than``), and on 1.4's placed die held to 2.0's bound
(``make floorplan_die_probe``):

.. code-block:: text

   miss: die area 18381.7 um2 is over 15800 um2 of signoff/nlc_d2.limits.toml

Ranks
-----

S4 sums six inputs at DEPTH 2 instead of nine. Every rank from S1 stays
between the floor of 600 ps and the period, so the contingency of moving a
reduction level from S3 into S4 was not taken. Worst path of each rank on the
routed design, extracted (scripts/rank_delay.tcl):

====  ========  ========  ========  ========
lane  S1 (ps)   S2 (ps)   S3 (ps)   S4 (ps)
====  ========  ========  ========  ========
0     780.6     816.2     800.9     741.1
1     778.2     811.3     824.5     717.9
2     796.9     819.7     802.9     744.2
3     798.3     788.4     789.1     728.5
====  ========  ========  ========  ========

The range is 717.9 to 824.5 ps, against 703 to 817 ps in 1.4.1. The
saturation flags of S4 lie between 660.8 and 741.1 ps.

Spare field
-----------

The spare stage takes the core in 9 columns and 6 rows and places 44
clusters, 32 on the grid and 12 moved off a halo or channel, with none added
for reach. Detailed placement then decides each cluster's clock by the
inventory's rule:

.. code-block:: text

   spare_clock: 44 clusters, 1 moved, 42 on clk, 2 on hclk, every spare flop on the clock of most of its 8 nearest registers
   PASS spare_inventory: release 2.0, 44 clusters of 16 cells (42 on clk, 2 on hclk), 88 flops in the chains of 7_stitch.chains, ties as spare_cells gives, outputs free, spread within 5.29 x 3.27 um, every one of 88 spare flops on the clock of most of its 8 nearest registers, as 6_dpl.clusters plans
   PASS spare_reach: release 2.0, every one of 28995 cells within 20.0 um of one of 44 clusters, the farthest hold2340 at 17.04 um from spare_c37

1.4's stitched database held to 2.0's rule fails on ``spare_c28`` alone, the
cluster that 1.4's stage put on ``clk`` among ``hclk`` registers (``make
d2_inventory_probe``):

.. code-block:: text

   miss: spare_c28_flop_0 is clocked from 'clk', 8 of its 8 nearest registers from 'hclk'
   miss: spare_c28_flop_1 is clocked from 'clk', 7 of its 8 nearest registers from 'hclk'

2.0's base digest is eco/nlc_d2.base, written by ``make d2_base`` from the
final DEF, and ``make d2_base_check`` holds the rebuild to it. No metal-only
change of 2.0 was rehearsed.

Hold buffers
------------

In each lane the tree builder left one or two of the three coefficient gates
on another leaf net, and the tree stage moved them to the leaf that the
others share (lane 0 none, lane 1 two, lanes 2 and 3 one). ``make
hold_trace d2_hold_trace`` traces every hold buffer to its endpoint, and
``make d2_hold_classes`` counts them by what the paths connect:

=================================================  =====  =====  =====
endpoints                                          1.2    1.4    2.0
=================================================  =====  =====  =====
coefficient transfers, shadow to active registers  58     282    21
accumulator SRAM inputs                            73     145    106
scan and scan enable inputs of spare flops         0      34     40
capture SRAMs                                      907    867    886
coefficient bank SRAM                              380    371    367
other scan paths                                   421    367    280
other functional paths                             178    196    151
total                                              2,017  2,262  1,851
=================================================  =====  =====  =====

2.0 places 1,618 hold buffers at the tree stage and 233 at global route. The
coefficient transfers take 21, against 282 in 1.4 and 58 in 1.2. The lanes
hold five terms instead of eight, so the counts of other classes are not
comparable one for one, and the SRAM inputs take most of the buffers at every
depth.

2.0 beside 1.4.1
----------------

==========================================  ==================  ==================
figure                                      1.4.1               2.0
==========================================  ==================  ==================
logic cells (sign-off size)                 37,094 (1.2's)      26,189
die                                         166.05 x 110.70 µm  151.524 x 101.250 µm
die area                                    18,382 µm²          15,342 µm²
utilization, placed and routed              53.20%, 54.82%      53.14%, 54.74%
setup, func, SS and FF                      +33.4, +392.3 ps    +28.5, +404.4 ps
setup, shift, SS and FF                     +4.85, +5.39 ns     +4.81, +5.37 ns
hold, func and shift, SS and FF             +30.0, +12.0 ps     +31.2, +13.6 ps
hold into gated registers, shift, FF        +13.7 ps            +15.0 ps
power on the workload, SS                   46.24 mW            42.31 mW
standard cells' power                       13.505 mW           9.638 mW
static IR drop at SS, VDD and VSS           2.27%, 2.15%        2.34%, 2.94%
rank range S1 to S4, routed                 703 to 817 ps       717.9 to 824.5 ps
spare clusters, reach                       50, 17.56 µm        44, 17.04 µm
scan chains on clk, on hclk                 715/716, 143        522/523, 145
==========================================  ==================  ==================

Power and drop rest on SRAM models without a power view of their own, so they
are estimates. The SRAMs keep 3 mW and 1 mW on a smaller die, so VSS's drop
rises to 2.94% at SS, its worst point at the accumulator SRAM, which
stands above the top row of VSS feed points at 86.4 µm with no VSS row over
it on a die 101.25 µm high. It is the narrowest margin of 2.0.

Sign-off
--------

``make signoff`` ran in a clean checkout of 129aa93 with an empty build
folder, from 14:00 to 17:13, 11,585 s, at eight threads a step. It gave
SIGNOFF PASS for all seven releases with no pending row
(runs/excerpts/release_seven_signoff.txt): ``nlc`` 29 passed, ``nlc_eco1``,
``nlc_lp``, ``nlc_fast``, ``nlc_spare`` and ``nlc_spare_eco1`` 30 each with
their records compared, and ``nlc_d2`` 29 with its record written
(``--record``). The rehearsals ended PARTIAL, as they are meant to, with
every check that they run passed. The final DEFs of 1.0 to 1.4.1 were
reproduced (797de5c9, d9fbf86e, 27b0bf9e, 77a4302a, 7ba38eef, d3ef4bf7),
and 2.0's is 3a50fad2, the working build's, so every figure above stands
for the release. 2.0's record rows are the working build's, to the last
digit. Every own check of 2.0 passed and every probe failed where it must
(runs/excerpts/d2_own_checks.txt): the DEPTH check on 1.2's netlist, the
floorplan check on 1.4's die held to 2.0's bound, and 1.4's inventory held
to 2.0's rule, on ``spare_c28``. ``signoff run signoff/nlc_d2.toml
--release`` on the same build gave SIGNOFF PASS, 30 passed, the record check
among them (20 of 20 items against the figures that the first run wrote),
in 792 s.

CI
--

Trials of .ci/run, each in a clean clone with an empty environment
(``env -i PATH="$PATH" CI=true bash .ci/run``) and with nothing else running
on the machine: at f5b92a6, before 2.0, it passed in 1,132 s; at 6e29cc0,
with 2.0's model, bench, synthesis at DEPTH 2 with the DEPTH check and its
probe, placement with the spare stage, stitch, own checks, inventory, reach,
proof and early sign-off, it passed in 1,390 s, 258 s more. A third trial
at 747bc58, after the records and documents of the sign-off, passed in
1,414 s. The time of each step was not logged.

What failed or went unchecked
-----------------------------

- The sign-off's DRC draws 36 of the die's 176 windows.
- 2.0's record was written by the run that signed it off; only the
  ``--release`` run on the same build has compared figures with it.
- No metal-only change of 2.0 was rehearsed on its base.
- The hold buffer classes of 2.0 and of 1.2 and 1.4 hold different lane
  widths, so only the coefficient transfers compare directly.
- The replay bench reads signals inside the estimator to split the phases,
  and runs on the RTL only (tb/README.rst).
- The routed utilization lies 0.26 points inside the window and the placed
  0.14 points.
