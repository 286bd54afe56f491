Release 1.4, spare cells
========================

Release 1.4 is release 1.2's synthesized netlist laid out again with a field
of spare cells for metal-only changes (specification, section Release 1.4:
spare cells). This record gives the field as planned and as placed, the two
faults of the first layout and their fixes, 1.4 beside 1.2, and the
rehearsal of the metal-only stage. Unless a run is named, figures are from
the whole sign-off of the working build at 5ff0d09 and the own measurements
on the same database, whose final DEF (MD5 7ba38eef) the clean-checkout
``make signoff`` at ac7d1c7 rebuilt (section Sign-off of the five
configurations).

Spare field
-----------

The plan asked for about 48 clusters on a grid of about 16 µm. The spare
stage takes the core's 161.73 by 106.38 µm in 10 columns of 16.17 µm and 6
rows of 17.73 µm, since a 16 µm pitch gives 7 rows whose top three lie over
the SRAMs and crowd their lower edge with moved points.

==========================================  =====
grid points                                 count
==========================================  =====
on the grid, box free                       42
moved off a halo or pin channel, at most    8
8 µm, at least 12 µm from other clusters
dropped, over the SRAMs                     10
added for reach                             0
clusters                                    50
==========================================  =====

Of the 50 clusters, 49 take ``clk`` and one (``spare_c19``, by the bus
slave) takes ``hclk``, by the clock of the 16 registers nearest each. The
field holds 800 cells of 107.2 µm² (utilization check), 100 of them flops,
against the plan's 768 cells and 103 µm². The estimator band between the
capture pairs holds four clusters, at x 59.8 and 74.4 µm, two of them beside
the accumulator SRAM.

Reach and inventory on the routed database:

.. code-block:: text

   PASS spare_reach: release 1.4, every one of 40541 cells within 20.0 um of one of 50 clusters, the farthest u_capture_lane_1__u_ram_u_macro_clock_buffer at 17.56 um from spare_c45
   PASS spare_inventory: release 1.4, 50 clusters of 16 cells (49 on clk, 1 on hclk), 100 flops in the chains of 7_stitch.chains, ties as spare_cells gives, outputs free, spread within 4.98 x 2.80 um

On the placed design the farthest cell is ``rebuffer1147``, 18.29 µm from
``spare_c45``, in lane 1's pin channel at the top of the core. The spare
stage aims every cell at 19 µm, so one more point of room is left for the
moves of repair after placement.

Each own check was seen to fail on a bad copy of the database that
scripts/spare_faults.tcl writes (``make spare_fault_probes`` on the working
build at 9204728, runs/excerpts/spare_probes.txt). The fault tied_low also
leaves ``spare_c00_high holds no input, its tie cell is idle``:

===============  ==========================================================
fault            failure
===============  ==========================================================
tied_low         ``FAIL spare_inventory: 16 misses, first:
                 spare_c00_nand2_0/A is on spare_c00_low, not spare_c00_high``
resized          ``FAIL spare_inventory: 1 misses, first: spare_c00_inv_0
                 is INVx3_ASAP7_75t_R, the table gives INVx2_ASAP7_75t_R``
removed          ``FAIL spare_inventory: 1 misses, first: spare_c00_nor2_1
                 is missing``
used             ``FAIL spare_inventory: 1 misses, first:
                 spare_c00_buf_0/Y drives spare_c00_used, a spare output
                 must be free``
strayed          ``FAIL spare_inventory: 1 misses, first: spare_c00 spreads
                 over 9.90 x 1.75 um around its center, more than 6 x 4 um``
moved_far        ``FAIL spare_reach: 280 cells lie farther than 20.0 um from
                 every cluster, the farthest input57 at 32.36 um``
unknown_release  ``FAIL clock_skew: ... is of release 1.5, which has no
                 rule in the checks``, and the same in every own check
===============  ==========================================================

The inventory also compares the clusters with the spare stage's own list,
build/nlc_spare/5_spare.clusters. With the last cluster left out of the list
it failed with ``clusters 00 ... 49 in the design, 00 ... 48 in
short.clusters``, and with one cluster's place moved, with ``spare_c07
stands 24.34 um from its place in moved.clusters, more than 3.0 um``. The
scan plan check failed with 1.2's table under the title of 1.4: ``the stitch
would make chains of 715/716/716/715/716/716/716 on clk, 143 on hclk, the
specification gives 701/702/702/701/702/702/702 on clk, 141 on hclk``.

First layout: a tree built with the spare flops
-----------------------------------------------

The first layout left the spare flops to the tree builder and the spares
free after detailed placement. Its whole sign-off failed only on the record,
which had no row for ``nlc_spare`` yet, with +24.7 ps of setup at SS and
13.780 mW in the standard cells, 0.075 mW under 1.2's goal of 13.855 mW.

.. code-block:: text

   group (mW)                cells  internal switching   leakage     total
   clock network, 1.2          320     0.709     0.892     0.023     1.624
   clock network, 1.4 first    356     1.043     0.975     0.024     2.043

The own power breakdown put 0.42 mW of the 0.55 mW over 1.2 in the clock
network, with 36 more tree cells, and 0.10 mW in the spare flops themselves.
The tree builder took the 100 spare flops, spread over the whole core on the
cluster grid, as sinks of their own. The spare flops are now taken off the clock before the tree is built
and hung on the nearest leaf of their clock's ungated tree after it, as the
SRAMs are (flow/cts.tcl). That took the tree back to 298 buffers and the
clock network to 1.762 mW in the own breakdown, and the sign-off's standard
cells to 13.505 mW.

The spare inventory of the same layout passed on the stitched design and
failed on the routed one:

.. code-block:: text

   FAIL spare_inventory: 6 misses, first: spare_c09 spreads over 27.62 x 5.26 um around its center, more than 6 x 4 um, farthest spare_c09_flop_0 at 15.63 um

Repair and legalization in the tree stage moved 294 of the 800 spares,
``spare_c09_flop_0`` by 14.7 µm, since ``dont_touch`` holds a cell's master
and pins but not its place, and the flops are not ``dont_touch``. Detailed
placement now fixes every spare where it puts it (flow/detail.tcl), and the
widest cluster on the routed design spans 4.98 by 2.80 µm.

1.4 beside 1.2
--------------

1.2's figures are those of its sign-off at 486fd0c, which every later clean
run reproduced.

========================================  =======================  =======================
figure                                    1.2                      1.4
========================================  =======================  =======================
logic cells of synthesis                  37,094                   37,094 (the same netlist)
placed cells, spares and fill aside       40,556                   40,541 and 800 spares
standard-cell area                        5,687.0 µm²              5,783.2 µm²
die                                       165.24 x 110.16 µm,      166.05 x 110.70 µm,
                                          18,203 µm²               18,382 µm²
utilization, placed and routed            53.40%, 54.81%           53.20%, 54.82%
wire length                               188.3 mm                 193.4 mm
hold buffers (tree and global route)      2,017                    2,262
setup, func, SS and FF                    +47.3 ps, +393.1 ps      +33.4 ps, +392.5 ps
setup, shift, SS and FF                   +4,702 ps, +5,352 ps     +4,851 ps, +5,394 ps
hold, func and shift, SS and FF           +36.7 ps, +12.8 ps       +30.0 ps, +12.0 ps
clock skew at sign-off                    22.4 ps                  26.4 ps
clock network power                       1.607 mW                 1.744 mW
registers' power                          3.974 mW                 4.065 mW
combinational power                       7.650 mW                 7.697 mW
standard cells' power, goal 13.855 mW     13.230 mW                13.505 mW
static IR drop, SS, VDD and VSS           2.24%, 1.65%             2.27%, 2.15%
static IR drop, FF, VDD and VSS           0.93%, 1.13%             0.99%, 1.17%
SLVT share, routed                        5.0%                     5.3%
chains on clk, on hclk                    701/702, 141             715/716, 143
rank S1 to S4 worst path, routed, SS      692 to 801 ps            703 to 817 ps
lane register fanout, placed              10                       10
========================================  =======================  =======================

The power rows are the sign-off's. Of the 0.275 mW over 1.2, the own
breakdown puts 0.096 mW in the spare flops, whose clock pins switch every
cycle, and most of the rest in the clock network, whose leaves now reach the
spare flops. The hold buffers rose by 245, 205 of them at global route; the
skew of the tree rose from 19.2 ps in the first layout to 26.4 ps with the
spare flops at the far ends of leaf nets, and the cause of the added hold
buffers was not traced further. The worst setup path at SS, with 33.4 ps, is a
coefficient product of lane 3 into rank S3, and the worst hold path at FF,
with 12.0 ps, a square of lane 1 into S2. One of the five least hold paths
at FF is a scan path into ``spare_c35_flop_1`` (13.7 ps). The paths are in
runs/excerpts/spare_paths.txt.

Rehearsal of the metal-only stage
---------------------------------

The rehearsal is no release. ``make rehearsal_final`` runs flow/metal_eco.tcl
on a copy of 1.4's routed database with eco/nlc_spare_rehearsal.change:
``spare_c07_buf_0`` (a BUFx4f at 123.9, 10.5 µm) in series on ``_27016_``,
which runs from ``_59212_/Y`` to the D pins of
``lane[3].u_lane.u_weight.coefficient[6].active_high[5]`` and
``active_low[5]``. The buffer's input leaves ``spare_c07_low`` and the two
loads move to ``_27016__buffered``.

.. code-block:: text

   metal_eco: spare_c07_buf_0/A from spare_c07_low to _27016_
   metal_eco: 2 loads of _27016_ to _27016__buffered, driven by spare_c07_buf_0/Y
   metal_eco: 298228 cells, none added, removed or moved
   metal_eco: 3 nets rerouted, shapes changed on M1, M2, M3, M4, V1, V2, V3

==================  ======================  =============================
net rerouted        layers changed          box of the changes (µm)
==================  ======================  =============================
_27016_             M1 to M4, V1 to V3      122.89 10.13 125.32 12.08
_27016__buffered    M1 to M4, V1 to V3      122.89 10.13 124.91 12.01
spare_c07_low       M1 to M3, V1, V2        122.49 9.90 124.76 11.43
==================  ======================  =============================

No shape changed on M5 to M7, V4 to V6 or the supply nets. Timing, before
and after, from the stage's own reports:

=========  ==================  ==================  ============================  ============================
scene      worst setup         worst hold          ``_27016_`` setup             ``_27016_`` hold
=========  ==================  ==================  ============================  ============================
func SS    +24.5, +24.5 ps     +30.7, +30.7 ps     +586.6, +560.2 ps             +109.8, +130.5 ps
func FF    +391.7, +391.7 ps   +12.1, +12.1 ps     +768.6, +757.5 ps             +46.3, +55.2 ps
=========  ==================  ==================  ============================  ============================

The sign-off's DRC reads 41 of the die's 204 windows, which it cuts at
9.77 by 9.23 µm on 1.4 and writes as drc/windowN.gds clips. Every changed
shape lies in window (12, 1), x 117.21 to 126.98 µm and y 9.23 to
18.45 µm, one of those drawn (section Sign-off of the five configurations).
How the sign-off draws its windows was read from its outputs, not from its
code, so a larger change must be held to the windows of its own run.

``make rehearsal_bad_base`` moves ``spare_c00_ao22_0`` by 162 nm in a copy of
1.4's DEF, and the stage stops before it reads the database:

.. code-block:: text

   FAIL base_digest: spares differ (800 in the digest, 800 here): spare_c00_ao22_0 was 'spare_c00_ao22_0 AO22x1_ASAP7_75t_R 10854 10260 N FIXED', is 'spare_c00_ao22_0 AO22x1_ASAP7_75t_R 11016 10260 N FIXED'
   Error: metal_eco.tcl, 21 metal_eco: build/nlc_spare_rehearsal/bad_base/start/final.def does not hold the base layers of eco/nlc_spare.base

Since release 1.4.1 the rehearsal runs through the reworked stage, which
holds every other net and routes the changed nets on M2 and M3. In the
``make signoff`` run at d299473 it rerouted the same three nets
(``_27016_``, ``_27016__buffered``, ``spare_c07_low``), its sign-off passed
the same 18 checks, and its inventory passed (runs/spare_eco1.rst).

Each of the stage's other stops was seen once on a scratch run with one
fault added: an unreadable change line, an unknown net, a cell moved after
routing, a router violation, an antenna violation, a changed supply wire and
a database whose DEF matches the digest while the database itself does not.

Sign-off of the five configurations
-----------------------------------

``make signoff`` in a clean checkout of ac7d1c7 beside the project, with an
empty build folder, took 7,488 s and exited 0
(runs/excerpts/release_five_signoff.txt):

=======================  =================  ======  ===============================
configuration            verdict            checks  record
=======================  =================  ======  ===============================
nlc (1.0)                SIGNOFF PASS       29      20 of 20 within 2%
nlc_eco1 (1.1)           SIGNOFF PASS       30      20 of 20
nlc_lp (1.2)             SIGNOFF PASS       30      21 of 21
nlc_fast (1.3)           SIGNOFF PASS       30      20 of 20
nlc_spare (1.4)          SIGNOFF PASS       29      19 figures written, --record
nlc_spare_rehearsal      SIGNOFF PARTIAL    18      not run (``--only``)
=======================  =================  ======  ===============================

The final DEFs of 1.0 to 1.3 have the MD5 sums of b185101 (797de5c9,
d9fbf86e, 27b0bf9e, 77a4302a), and 1.4's that of the working build
(7ba38eef), so the flow's changes for 1.4 moved no cell of the earlier
releases. The rebuilt 1.4 matched eco/nlc_spare.base (``PASS base_digest:
build/nlc_spare/final.def has the base layers of eco/nlc_spare.base``), the
metal-only stage checked its start and its output against it, and
``make rehearsal_bad_base`` stopped at the base check. Every own measurement
of the five releases passed (runs/excerpts/spare_own_checks.txt for 1.4).

The rehearsal's sign-off ran the checks frozen, equiv, rtl, structure,
crossings, placement, grid, routing, antenna, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, drc and lvs
(runs/excerpts/rehearsal_signoff.txt). All passed but antenna, which has
nothing to judge on this kit. Frozen found no change of the base layers,
pins or outline, with 0 cells added, removed, resized or moved and 3 nets
rerouted. Its timing equals 1.4's (+33.4 ps of setup at SS, +12.0 ps of
hold at FF). Its DRC drew the same 41 windows as 1.4's sign-off, among
them window (12, 1), written as window7.gds, whose clip (116.60 to
127.58 µm by 8.63 to 19.06 µm) holds every changed shape, and its three
neighbours (12, 0), (13, 1) and (12, 2). No judged marker was found in
them.

A trial of .ci/run in a clean clone of 6213e85 with an empty environment
passed in 926 s, with 1.4's flow through the stitch, its own checks, the
spare inventory, the reach check on the placed design (18.29 µm at most),
the proof of its placed netlist and ``--early``.

``signoff run signoff/nlc_spare.toml --release`` on the same build gave
SIGNOFF PASS with 30 checks passed, record among them (21 of 21 figures
within 2% of runs/signoff.csv), in 1,035 s (runs/excerpts/spare_release.txt).

What failed or went unchecked
-----------------------------

- The antenna check has nothing to judge: the kit has no antenna rules, so
  the sign-off gives N/A, and the stage's own count is zero by construction.
- Whether each cluster's clock is that of its nearest registers is set by
  the spare stage and not checked again on the routed design.
- The inventory takes the clusters from the spare stage's own list, so a
  cluster that the stage itself never made is not missed.
- The rehearsal's sign-off ran the logic, timing, layout and deck checks,
  not the bench, gate simulation, power or IR drop, and the scan and reset
  simulations were not run on the rehearsal's netlist.
- The change language has ``connect`` and ``move_loads`` only. Release
  1.4.1 added ``net`` and ``move_pins`` and reworked the stage
  (runs/spare_eco1.rst).
- Paths into and out of the SRAMs, the power and the IR drop rest on the
  kit's typical-only SRAM views and the specification's SRAM powers, so they
  are estimates.
