Integration notes
=================

Wakefield-NLC is delivered as a hard macro, ``nlc``, for each of the four
converter channels. This note gives what the chip needs to place, power, time
and test it. Ports and registers are given in the interface description, and
the arithmetic and the floorplan in the specification. Every figure below is
from the signed-off run of release 1.0 (doc/release.rst) unless another run
is named.

Views
-----

``make views`` writes the hand-off views of release 1.1 into
build/nlc_eco1/views/, from the ECO database, and ``make views RELEASE=1.0``
writes those of release 1.0 into build/nlc/views/, from the signed-off
layout. Both are built from the committed sources:

====================  =======================================================
file                  contents
====================  =======================================================
nlc.gds               layout stream, merged from the routed design and the
                      kit's cell layouts
nlc.lef               abstract with pins, obstructions and the M7 supply
                      pins
nlc_ss.lib            timing model at SS, 0.63 V, 100 C
nlc_ff.lib            timing model at FF, 0.77 V, 0 C
nlc_ss.spef           parasitics of the routed block (one RC set serves both
nlc_ff.spef           corners)
nlc.v                 routed netlist, without fill and tap cells
nlc_func_ss.sdc       constraints of each mode at each corner
nlc_func_ff.sdc
nlc_shift_ss.sdc
nlc_shift_ff.sdc
nlc.pins              pin order, one pin a line with its edge
nlc.chains            scan-chain order: chain, clock, position, instance
====================  =======================================================

Each SDC view stands alone. Its port delays are plain numbers that include
the block's clock arrival at that corner, so the views of one corner must be
used together. The sign-off counts every port delay from one register near
the mean clock arrival, at that register's late arrival for setup and its
early arrival for hold. Which register it takes depends on fractions of a
picosecond, and the router's extraction reads the trees about 1% faster than
the sign-off's. The views therefore bound the arrival over the registers
within 1 ps of the mean and widen the bounds by 2% of the mean. Input delays
take the latest late arrival for -max and the earliest early arrival for
-min. Output delays take the earliest late arrival for -max and the latest
early arrival for -min. No port path can then read better in the views than
in the sign-off. The bounds are given in the file's comments and under Port
timing below. Each timing model was written in a session with only its own
corner loaded, and from constraints without port drivers, so that no arc
counts the driving cell of the clock port.

``make views_check`` reads the views of a release back in a fresh timer
session, those of 1.1 against the sign-off in build/signoff/eco_full/ and
those of 1.0 (``RELEASE=1.0``) against the one in build/signoff/full/. It
compares setup and hold in func and shift at SS and FF with the sign-off's
figures (within 2% of the period). For each port bus, named by the port
without its bit, it compares the worst port path with the sign-off's worst
path over the same ports and endpoints, and fails if the views read better.
It also holds the LEF to the routed design, and the outline and pins of 1.1
to the 1.0 database. ``make port_timing`` gives the port timing below from
the timing models.

The kit has no layout of its SRAM macros, so nlc.gds holds each of the six
SRAMs as an empty cell of its master's name (``fakeram_256x64``,
``fakeram_32x46``). The chip replaces these cells with the memory's layout
when it streams out.

Outline and pins
----------------

The block is 166.05 by 110.70 µm (18,382 µm², 1.500:1), with its core
2.16 µm inside each edge. All functional pins lie on the south edge on M5,
in the spine's order, and clocks, resets and scan on the west edge on M4.
Lane 0's pins stand at the west end and lane 3's at the east end, with the
frame strobe and the AHB-Lite ports last. Lane 0 takes lane 3's terms of the
previous cycle across the block inside the macro, so the chip needs no wire
between the ends of the pin row. M8 and M9 are free over the whole block.

Power
-----

The block has VDD and VSS pins on its M7 straps, which run north to south,
one strap of each rail every 10.8 µm (VSS from x = 7.56 µm, VDD from
x = 12.96 µm). The block's static drop was judged with the chip's M8 straps
running east to west, VDD and VSS alternating every 10.8 µm from the block's
south edge (VDD at y = 10.8, 32.4 ... 97.2 µm, VSS at y = 21.6, 43.2 ...
108.0 µm), each rail fed where its M8 straps cross its M7 straps: 70 points
for VDD and 75 for VSS. The drop is within 3% on each rail:

======  ===============================  ====================================
rail    SS, 0.63 V (sign-off)            FF, 0.77 V (scripts/ir_ff.tcl)
======  ===============================  ====================================
VDD     2.26% (14.3 mV)                  1.11% (8.5 mV)
VSS     2.15% (13.5 mV)                  1.11% (8.6 mV)
======  ===============================  ====================================

The worst point at SS is the 32x46 SRAM of the estimator. The chip's own grid
adds its drop to these, so the chip's budget must leave the block this share.
A sparser M8 grid, or M8 straps that miss the block's M7 straps, raises the
block's drop.

The block draws 48.1 mW at SS on the workload of the testbench, SRAMs
included at 3 mW for each 256x64 and 1 mW for the 32x46.

Clocks
------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous. The block's trees
have these insertion delays from the clock pin to the registers
(scripts/clock_skew.tcl):

=====  =========  ===============================  ===============================
clock  registers  SS: mean (range), skew           FF: mean (range), skew
=====  =========  ===============================  ===============================
clk    4,904      247.0 ps (239.7 to 259.5), 19.9  155.2 ps (146.2 to 164.7), 18.5
hclk   141        130.4 ps (129.7 to 131.1), 1.4   82.6 ps (82.1 to 83.4), 1.3
=====  =========  ===============================  ===============================

The chip must balance the registers that talk to the block's ports to these
mean arrivals, at each corner. The port budgets below count from them, and
the timing models include them.

Port timing
-----------

The sample and result ports have 400 ps outside the block in each direction,
the frame strobe 450 ps and the AHB-Lite ports and ``hresetn`` 1.2 ns of
``hclk``, counted from the mean clock arrival at the registers
(specification, section Clocks and modes). The SDC views count them from
these bounds of the clock arrival (Views):

=====  ======  ==========================  ==========================
clock  corner  early arrival               late arrival
=====  ======  ==========================  ==========================
clk    SS      218.5 to 234.0 ps           259.9 to 275.6 ps
hclk   SS      116.5 to 123.1 ps           137.6 to 144.4 ps
clk    FF      139.3 to 147.8 ps           162.7 to 171.4 ps
hclk   FF      74.3 to 78.8 ps             86.5 to 91.4 ps
=====  ======  ==========================  ==========================

The timing models give this port timing at 40 ps of clock and 20 ps of data
transition and a 10 fF load, with the margins counted from the same bounds
(``make port_timing``):

==========================  =====  ==================================  ==================  ==================
ports                       count  SS: setup, hold or clock to output  SS margin (setup,   FF margin (setup,
                                                                       hold)               hold)
==========================  =====  ==================================  ==================  ==================
lane samples, dither bits   52     setup 33.6, hold 135.7 ps           290.8, 82.8 ps      443.3, 33.6 ps
lane results                56     394.3 to 491.9 ps                   368.0, 160.3 ps     491.1, 80.9 ps
frame_strobe                1      setup -71.6, hold 153.0 ps          346.0, 65.5 ps      444.1, 21.5 ps
AHB-Lite inputs, hresetn    54     setup 328.4, hold 60.7 ps           827.2, 55.8 ps      1,051.1, 22.5 ps
AHB-Lite outputs            34     275.6 to 355.8 ps                   1,081.8, 152.5 ps   1,199.3, 77.4 ps
==========================  =====  ==================================  ==================  ==================

The margin is what remains when the chip uses its whole budget. The hold
margin at the inputs is the hold that the chip may still lose to skew
between its launching register and the earliest arrival of the bounds.

Resets
------

``rst_n`` is asynchronous and is synchronized inside the block. ``hresetn``
must be released on an ``hclk`` edge, as AHB requires, and is timed as an
``hclk`` input with 1.2 ns outside. ``rst_n`` is held low for at least 16
``hclk`` cycles at every assertion, not only at power-up, with both clocks
running, and at power-up ``hresetn`` is held with it. A bus
transfer may start in the first ``hclk`` cycle after the release. Until the
slave has seen the release of ``rst_n`` through its synchronizer, transfers
get ERROR (two reads in the testbench's run reset_values), so software
retries until it gets OKAY. What each reset alone does is given in the
interface description, section Resets.

Test
----

``scan_en`` high shifts eight chains from ``scan_in[i]`` to ``scan_out[i]``
at up to 100 MHz. Chains 0 to 6 run on ``clk`` and chain 7 on ``hclk``, with
the lengths that the specification's section Test gives, and nlc.chains
lists every flop of each chain from ``scan_in`` to ``scan_out``. Every flop
of a chain inverts, so a chain of an odd length inverts its data. Both
resets must be held inactive while shifting. ``scan_en`` is held at 0 in
functional mode and has its own buffer tree, timed in shift with a 4.0 ns
budget.

Estimates
---------

The SRAM timing views are typical only, so paths into and out of the SRAMs
are timed with twice the on-chip derate, and the kit has no power or layout
view of its SRAMs. The SRAM power of 3 mW and 1 mW, and therefore the IR
drop, are estimates, and DRC and LVS take the SRAMs as their LEF pins.

Release 1.1
-----------

Release 1.1 adds lane saturation events. It is a functional ECO on the
routed 1.0 database, so the chip places, powers, clocks and tests the block
as in 1.0, apart from what this section names.

Firmware sees four new bits in EVENTS, which read zero in 1.0 (interface
description, section Registers):

=====  ================  ======  =====  ===========================================
bit    field             access  reset  set
=====  ================  ======  =====  ===========================================
5 + i  lane i saturated  RW1C    0      one ``clk`` cycle after a result of lane i
                                        that was limited is at its result port
=====  ================  ======  =====  ===========================================

The ECO changes cells and wires inside the core only. The outline, the pins,
the pin order and the LEF are those of 1.0: in the ``make signoff`` run at
2e3f3a5, ``make views_check`` compared the die and all 220 pin shapes of the
ECO database with the 1.0 database and found no difference, and held the
1.1 LEF to the die and the pin order. The sign-off's frozen check of the
same run found no change of ports, pins, pin order, outline or placement of
any 1.0 cell.

The timing models, the SPEF and the SDC views of 1.1 are written from the
ECO database and replace those of 1.0 at both corners. Their clock arrival
bounds differ from those of 1.0 by 0.1 ps at most (``clk`` at SS: early
218.6 to 234.1 ps, late 260.0 to 275.7 ps; at FF: early 139.4 to 147.8 ps,
late 162.8 to 171.5 ps; ``hclk`` unchanged). The least port timing margin
is 21.8 ps of hold on frame_strobe at FF (21.5 ps in 1.0), and every other
margin moved by 1.6 ps or less. The mean ``clk`` insertion is 247.2 ps at SS
and 155.3 ps at FF, with 19.9 ps and 18.5 ps of skew, against 247.0 ps and
155.2 ps in 1.0.

These are as in 1.0: the ports and their budgets, the memory map, the
latency of 5 ``clk`` cycles from sample to result, one sample and one result
for each lane in every ``clk`` cycle, the reset value of every register and
the scan ports. The eight chains keep their clocks and grow by the eight
flops that the ECO adds:

=====  =====  =========  =========
chain  clock  1.0 flops  1.1 flops
=====  =====  =========  =========
0      clk    700        702
1      clk    701        701
2      clk    700        702
3      clk    701        702
4      clk    700        702
5      clk    701        702
6      clk    701        701
7      hclk   141        141
=====  =====  =========  =========

Release 1.2
-----------

Release 1.2 lowers the block's power with clock gates on the lanes'
coefficient registers and on the estimator's replay registers. It is a new
layout from RTL, so it has its own outline and its own views, which
``make views`` writes into build/nlc_lp/views/ (``RELEASE=1.1`` and
``RELEASE=1.0`` write those of the earlier releases). The ports, the pin
order and edges, the memory map, the registers and their reset values, the
latency of 5 ``clk`` cycles and the throughput of one sample a lane every
cycle are those of 1.1 (interface description). Figures below are from the
whole sign-off of 1.2 and the own measurements on the same database
(doc/release.rst names the run).

The block is 165.24 by 110.16 µm (18,203 µm², 1.500:1), 0.81 µm narrower
and 0.54 µm lower than 1.1, with its core 2.16 µm inside each edge. The
pins keep their edges, layers and order. Each lane's south pins spread over
a strip of 32.23 µm instead of 32.43 µm, so a south pin moves west by up to
0.8 µm, and the west pins keep their distances from the south edge. The
LEF of 1.2 gives every pin's place. ``make views_check`` holds the 1.2
views to 1.1's pin order on 1.2's own die.

The M7 straps keep their pitch and their offsets from the block's corner,
and the chip's M8 straps are assumed as for 1.1, so the same 70 VDD and 75
VSS feed points serve (``make lp_feed_points`` writes them from the routed
database). The drop on each rail:

======  ===============================  ====================================
rail    SS, 0.63 V (sign-off)            FF, 0.77 V (scripts/ir_ff.tcl)
======  ===============================  ====================================
VDD     2.24% (14.1 mV)                  0.93% (7.2 mV)
VSS     1.65% (10.4 mV)                  1.13% (8.7 mV)
======  ===============================  ====================================

The block draws 45.97 mW at SS on the workload of the testbench, of which
32.74 mW are the SRAMs (their Liberty power and the 3 mW and 1 mW of the
specification, an estimate) and 13.23 mW the standard cells, against
48.13 mW and 15.39 mW in 1.1.

Every gated branch has a clock gate and buffers of its own below the tree's
leaves, so the clock reaches the registers later than in 1.1:

=====  ======  ====================  =======  ====================
clock  corner  1.2 insertion, mean   skew     1.1 insertion, mean
=====  ======  ====================  =======  ====================
clk    SS      290.5 ps              16.4 ps  247.2 ps
clk    FF      178.4 ps              20.9 ps  155.3 ps
hclk   SS      127.3 ps              1.4 ps   130.4 ps
hclk   FF      80.1 ps               1.5 ps   82.6 ps
=====  ======  ====================  =======  ====================

The SDC views of 1.2 carry the new arrival bounds (``clk`` at SS 257.9 to
324.3 ps, at FF 159.8 to 197.2 ps), and ``make port_timing RELEASE=1.2``
meets every port budget. The least margin is 22.9 ps of hold on the
AHB-Lite inputs at FF.

The eight chains are stitched afresh and keep their clocks:

=====  =====  =========  =========
chain  clock  1.1 flops  1.2 flops
=====  =====  =========  =========
0      clk    702        701
1      clk    701        702
2      clk    702        702
3      clk    702        701
4      clk    702        702
5      clk    702        702
6      clk    701        702
7      hclk   141        141
=====  =====  =========  =========

The scan-chain order file of 1.2 (nlc.chains) replaces 1.1's, and the
chip's test patterns must be generated again from it.

Release 1.3, the 1.1 GHz grade
------------------------------

Release 1.3 is the block for the family's 4.4 GS/s converter, with ``clk``
at 1.1 GHz (0.909 ns). It is a new layout of the 1.2 RTL, and ``make views
RELEASE=1.3`` writes its views into build/nlc_fast/views/. The ports, the
pin order and edges, the memory map, the registers and their reset values,
the clock gates, the latency of 5 ``clk`` cycles and the throughput of one
sample a lane every cycle are those of 1.2 (interface description). The
latency is 4.545 ns at 1.1 GHz, against 5 ns in 1.2, and the chip's latency
tables hold in cycles. Figures below are from the whole sign-off of 1.3 and
the own measurements on the same database (doc/release.rst names the run).

The block drops into the slot of 1.0, 1.1 and 1.2. Its die is 1.2's, 165.24
by 110.16 µm (18,203 µm², 1.500:1), with the core 2.16 µm inside each
edge, and every pin stands where 1.2's does, on the same edge, layer and
place. ``make views_check RELEASE=1.3`` holds the 1.3 views to 1.2's pin
order on this die. The M7 straps are 1.2's, so the same 70 VDD and 75 VSS
feed points serve (``make fast_feed_points``).

The drop on each rail, with the SRAM powers scaled to the clock (3.3 mW for
each 256x64 and 1.1 mW for the 32x46, an estimate):

======  ===============================  ====================================
rail    SS, 0.63 V (sign-off)            FF, 0.77 V (scripts/ir_ff.tcl)
======  ===============================  ====================================
VDD     2.44% (15.4 mV)                  1.16% (9.0 mV)
VSS     1.80% (11.3 mV)                  1.23% (9.5 mV)
======  ===============================  ====================================

The worst point at SS is again the 32x46 SRAM of the estimator. The block
draws 51.06 mW at SS on the workload of the testbench, of which 35.90 mW
are the SRAMs (their Liberty power at 1.1 GHz and the scaled figures above,
an estimate) and 15.17 mW the standard cells, against 45.97 mW and
13.23 mW in 1.2. A sample costs 3.45 pJ in the standard cells, against
3.31 pJ in 1.2.

The clock reaches the registers earlier than in 1.2:

=====  ======  ====================  =======  ====================
clock  corner  1.3 insertion, mean   skew     1.2 insertion, mean
=====  ======  ====================  =======  ====================
clk    SS      269.9 ps              18.7 ps  290.5 ps
clk    FF      166.2 ps              18.9 ps  178.4 ps
hclk   SS      129.6 ps              1.6 ps   127.3 ps
hclk   FF      81.6 ps               1.6 ps   80.1 ps
=====  ======  ====================  =======  ====================

The SDC views of 1.3 carry the new arrival bounds (``clk`` at SS 235.5 to
303.7 ps, at FF 147.1 to 185.3 ps), widened by 3% of the mean arrival
instead of 2%, because at 2% one hold path to ``ahb_hreadyout`` read
0.07 ps better in the views than in the sign-off. ``make port_timing
RELEASE=1.3`` meets every port budget at 1.1 GHz. The least margins are
23.0 ps of hold on the AHB-Lite inputs and 24.9 ps on the lane inputs, both
at FF. A lane input has 509 ps of the period inside the block, against
600 ps in 1.2, because the 400 ps outside it stay absolute.

The eight chains are stitched afresh and keep their clocks and 1.2's
lengths (701, 702, 702, 701, 702, 702 and 702 flops on ``clk``, 141 on
``hclk``). The scan-chain order file of 1.3 (nlc.chains) is its own, and
the chip's test patterns for 1.3 must be generated from it.

Release 1.4, spare cells
------------------------

Release 1.4 is release 1.2 laid out again with a field of 50 spare clusters,
so that a fault found after tape-out can be fixed in the metal masks alone.
``make views RELEASE=1.4`` writes its views into build/nlc_spare/views/. The
ports, the pin order and edges, the memory map, the registers and their
reset values, the clock gates, the latency of 5 ``clk`` cycles and the
throughput of one sample a lane every cycle are those of 1.2 (interface
description). Figures below are from the whole sign-off of 1.4 and the own
measurements on the same database (doc/release.rst names the run).

The block is 166.05 by 110.70 µm (18,382 µm², 1.500:1), the die of 1.0 and
1.1, with its core 2.16 µm inside each edge. It is 0.81 µm wider and 0.54 µm
taller than 1.2, and its pins keep 1.2's edges, layers and order. The LEF of
1.4 gives every pin's place, and ``make views_check RELEASE=1.4`` holds the
1.4 views to 1.2's pin order on this die. The M7 straps keep their pitch and
offsets from the block's corner, so the same 70 VDD and 75 VSS feed points
serve (``make spare_feed_points``). The drop on each rail:

======  ===============================  ====================================
rail    SS, 0.63 V (sign-off)            FF, 0.77 V (scripts/ir_ff.tcl)
======  ===============================  ====================================
VDD     2.27% (14.3 mV)                  0.99% (7.6 mV)
VSS     2.15% (13.6 mV)                  1.17% (9.0 mV)
======  ===============================  ====================================

The worst point at SS is the 32x46 SRAM of the estimator. The block draws
46.24 mW at SS on the workload of the testbench, of which 32.73 mW are the
SRAMs (an estimate, as for 1.2) and 13.51 mW the standard cells, against
45.97 mW and 13.23 mW in 1.2. The 100 spare flops take every clock edge
and draw about 0.1 mW of it.

=====  ======  ====================  =======  ====================
clock  corner  1.4 insertion, mean   skew     1.2 insertion, mean
=====  ======  ====================  =======  ====================
clk    SS      285.3 ps              26.1 ps  290.5 ps
clk    FF      173.9 ps              25.0 ps  178.4 ps
hclk   SS      126.7 ps              2.0 ps   127.3 ps
hclk   FF      79.4 ps               1.9 ps   80.1 ps
=====  ======  ====================  =======  ====================

The SDC views of 1.4 carry their own arrival bounds (``clk`` at SS 252.1 to
318.4 ps, at FF 155.8 to 191.9 ps), and ``make port_timing RELEASE=1.4``
meets every port budget. The least margin is 20.1 ps of hold on the
AHB-Lite inputs at FF.

The eight chains are stitched afresh and hold the spare flops of their
clock: 715 or 716 flops on each ``clk`` chain and 143 on ``hclk``
(specification, section Test). The scan-chain order file of 1.4 (nlc.chains)
is its own, and the chip's test patterns for 1.4 must be generated from it.

Spare field
~~~~~~~~~~~

A metal-only change starts from this table and from the cluster's cells,
which the specification lists (section Release 1.4: spare cells). Each
cluster holds two scan flops, two INVx2, two NAND2x1, two NOR2x1, a NAND3x1,
an AOI22x1, an OAI22x1, an AO22x1, an XOR2x2, a BUFx4f and a tie cell of
each value, all RVT, named ``spare_c<NN>_<kind>_<copy>`` (such as
``spare_c07_nand2_1``), with tie nets ``spare_c<NN>_high`` and
``spare_c<NN>_low``. Every register and gate of the block lies within
17.6 µm (x plus y) of a cluster's center. The places below are the mean of
each cluster's cell centers on the routed design, from the block's
lower-left corner; the clock is that of the cluster's two flops.

=========  =======  =======  =====      =========  =======  =======  =====
cluster    x µm     y µm     clock      cluster    x µm     y µm     clock
=========  =======  =======  =====      =========  =======  =======  =====
spare_c00  10.05    10.87    clk        spare_c25  90.91    46.34    clk
spare_c01  26.21    10.85    clk        spare_c26  107.11   46.47    clk
spare_c02  42.43    10.82    clk        spare_c27  123.30   46.44    clk
spare_c03  58.55    10.85    clk        spare_c28  139.42   46.42    clk
spare_c04  74.63    10.85    clk        spare_c29  155.61   46.44    clk
spare_c05  90.91    10.85    clk        spare_c30  10.02    64.04    clk
spare_c06  107.08   10.88    clk        spare_c31  26.23    64.04    clk
spare_c07  123.20   10.88    clk        spare_c32  42.38    63.97    clk
spare_c08  139.46   10.80    clk        spare_c33  58.57    64.02    clk
spare_c09  155.61   10.85    clk        spare_c34  74.77    64.07    clk
spare_c10  9.98     28.67    clk        spare_c35  90.90    64.02    clk
spare_c11  26.22    28.59    clk        spare_c36  107.07   64.04    clk
spare_c12  42.33    28.52    clk        spare_c37  123.28   64.02    clk, 5 cells used by 1.4.1
spare_c13  58.56    28.65    clk        spare_c38  139.34   63.96    clk
spare_c14  74.73    28.62    clk        spare_c39  155.61   64.04    clk
spare_c15  90.99    28.60    clk        spare_c40  9.54     81.78    clk
spare_c16  107.12   28.59    clk        spare_c41  59.55    81.81    clk
spare_c17  123.25   28.60    clk        spare_c42  74.21    81.81    clk
spare_c18  139.46   28.62    clk        spare_c43  124.17   81.81    clk
spare_c19  155.61   28.62    hclk       spare_c44  139.50   81.84    clk
spare_c20  10.02    46.44    clk        spare_c45  59.53    96.10    clk
spare_c21  26.24    46.39    clk        spare_c46  9.54     99.63    clk
spare_c22  42.32    46.42    clk        spare_c47  74.18    99.58    clk
spare_c23  58.47    46.44    clk        spare_c48  124.26   99.63    clk
spare_c24  74.71    46.44    clk        spare_c49  139.41   99.63    clk
=========  =======  =======  =====      =========  =======  =======  =====

The two spare flops of ``spare_c28`` are on ``clk``, as the spare stage chose
before detailed placement, but their eight nearest registers on the routed
design are bus-slave registers on ``hclk``. A change that needs flops on
``hclk`` near the slave takes those of ``spare_c19``.

Release 1.4.1 uses five cells of ``spare_c37``, marked below. The rest of
that cluster, and every other cluster, is as in 1.4.

==================  ================  ===================================  ===================
spare               function          inputs                               output net
==================  ================  ===================================  ===================
spare_c37_nand3_0   NAND3x1           shift bits 0 to 2 (QN nets           ``shift_any_0_2``
                                      ``_00101_`` to ``_00103_``)
spare_c37_nand2_0   NAND2x1           shift bits 3 and 4 (``_00104_``,     ``shift_any_3_4``
                                      ``_00105_``)
spare_c37_nor2_0    NOR2x1            the two nets above                   ``shift_zero_0_4``
spare_c37_ao22_0    AO22x1            ``_05012_`` (``capture_valid``       ``step_valid_n``
                                      low) and the cluster's high tie;
                                      ``shift_zero_0_4`` and ``_00106_``
spare_c37_inv_0     INVx2             ``step_valid_n``                     ``step_valid``
==================  ================  ===================================  ===================

``spare_c37`` keeps its two flops, an INVx2, a NAND2x1, a NOR2x1, the
AOI22x1, the OAI22x1, the XOR2x2, the BUFx4f and both ties for a later
change.

1.4.1 has 1.4's outline, pins, supply grid, feed points and scan chains, and
its views come from ``make views RELEASE=1.4.1``. In the ``make signoff``
run at d299473 its drop (2.27% on VDD and 2.15% on VSS at SS, 0.99% and
1.17% at FF), power (13.505 mW of standard cells at SS), clock insertion
and skew and port margins (least 20.1 ps) equal 1.4's, and its worst setup
path at FF lies 0.2 ps below 1.4's. The chains keep their order, but the
estimator's logic gained five gates, so the chip's test patterns must be
generated again from 1.4.1's netlist.

A change is written as a change file for flow/metal_eco.tcl, which checks the
rebuilt base against eco/nlc_spare.base before it draws any wire
(specification, section Base layers and metal-only changes). The spare
flops are links of the scan chains, so a change that uses one as a register
keeps its SI and SE and takes its D and QN, and the chip's test patterns must
then be generated again.

Release 2.0
-----------

Release 2.0, the level ``nlc_d2``, is release 1.4.1 built at DEPTH 2. Each
lane forms five terms instead of eight, so the block is smaller, and it is
laid out anew from RTL on a die of its own with a spare field of 44
clusters. The views still name the block ``nlc``, and ``make views
RELEASE=2.0`` writes them into build/nlc_d2/views/. The ports, the pin order
and edges, the bus, the memory map, the clock gates, the latency of 5
``clk`` cycles and the throughput of one sample a lane every cycle are those
of 1.4.1. Figures below are from the ``make signoff`` run in a clean
checkout of 129aa93, from the whole sign-off of 2.0 and the own measurements
on the same database.

The block is 151.524 by 101.250 µm (15,342 µm², 1.4965:1), 14.526 µm
narrower and 9.450 µm lower than 1.4.1, and its core of 147.204 by
96.930 µm lies 2.16 µm inside each edge. The specification derives the die
from 2.0's own area (section Layout of 2.0).

The pins keep 1.4.1's edges, layers and order and are spread by the same
rule over the shorter south edge. Each lane's 27 pins share its strip of
28.8 µm (32.43 µm in 1.4.1), and the frame strobe and the 88 AHB-Lite pins
share the 32 µm control strip at the east end. Every pin stands at the
middle of its share, on the nearest track, so lane pins stand 1.056 or
1.104 µm apart (1.200 or 1.248 µm in 1.4.1). The south pins' centers, from
the block's west edge, are:

=====================  =====  ======================  ======================
pins                   count  2.0, first to last      1.4.1, first to last
=====================  =====  ======================  ======================
lane 0                 27     2.700 to 30.444 µm      2.748 to 33.996 µm
lane 1                 27     31.500 to 59.244 µm     35.196 to 66.444 µm
lane 2                 27     60.300 to 88.044 µm     67.644 to 98.844 µm
lane 3                 27     89.100 to 116.844 µm    100.044 to 131.292 µm
frame_strobe           1      117.564 µm              132.060 µm
AHB-Lite               88     117.900 to 149.196 µm   132.444 to 163.692 µm
=====================  =====  ======================  ======================

The 21 west pins keep their places on M4, from ``clk`` at y = 12.156 µm to
``scan_out[7]`` at y = 52.140 µm, 2 µm apart. The LEF of 2.0 gives every
pin's place, and the sign-off's frozen check holds 2.0's ports and pin order
to 1.4.1's.

The M7 straps keep their pitch and their offsets from the block's corner,
and the chip's M8 straps are assumed as before, VDD and VSS alternating
every 10.8 µm from the south edge. On the smaller die this gives 65 VDD feed
points, 13 straps by 5 rows at y = 10.8 to 97.2 µm, and 56 VSS feed points,
14 straps by 4 rows at y = 21.6 to 86.4 µm. Each rail is fed every 21.6 µm
along each of its straps. ``make d2_feed_points`` writes the points from the
routed database and holds them to the sign-off configuration. The drop on
each rail:

======  ===============================  ====================================
rail    SS, 0.63 V (sign-off)            FF, 0.77 V (scripts/ir_ff.tcl)
======  ===============================  ====================================
VDD     2.34% (14.8 mV)                  1.04% (8.0 mV)
VSS     2.94% (18.6 mV)                  1.02% (7.9 mV)
======  ===============================  ====================================

The worst point at SS on both rails is the 32x46 SRAM of the estimator,
against the north edge. The VSS drop at SS, 2.94%, lies 0.06 points inside
the limit (2.15% in 1.4.1). No row of VSS feed points crosses that SRAM, whose
south edge is at y = 87.9 µm, because the next VSS strap of the assumed grid,
at y = 108.0 µm, lies beyond the block. The chip's budget must leave the
block this share, and a chip grid that differs from the one assumed must be
judged with the block again.

The block draws 42.31 mW at SS on the workload of the testbench, of which
32.67 mW are the SRAMs (their Liberty power and the 3 mW and 1 mW of the
specification, an estimate) and 9.64 mW the standard cells, against
46.24 mW and 13.51 mW in 1.4.1. The breakdown by unit (``make d2_power``)
takes the sign-off's activity with the views' parasitics and propagated
clocks, and its totals lie 0.08 mW (2.0) and 0.13 mW (1.4.1) above the
sign-off's:

=================  =========  ========  =========  ========
unit               2.0 cells  2.0 mW    1.4.1      1.4.1 mW
                                        cells
=================  =========  ========  =========  ========
lane 0             5,165      1.770     8,055      2.767
lane 1             4,902      1.713     7,539      2.557
lane 2             4,863      1.644     7,448      2.449
lane 3             4,900      1.699     7,513      2.459
estimator          4,547      1.042     5,179      1.201
capture            2,022      0.240     1,992      0.229
coefficient bank   720        0.022     751        0.024
bus and registers  1,353      0.090     1,411      0.090
clock tree         240        1.413     298        1.752
scan buffers       277        0.004     348        0.004
spare cells        704        0.083     800        0.096
other              6          0.003     7          0.002
standard cells     29,699     9.722     41,341     13.631
=================  =========  ========  =========  ========

Each lane has about a third fewer cells than in 1.4.1 and draws about a
third less.

The clock reaches the registers of ``clk`` earlier than in 1.4.1, with 3,655
registers on the tree instead of 5,010 (``make d2_clock_skew``):

=====  ======  ===============================  =======  ====================
clock  corner  2.0 insertion, mean (range)      skew     1.4.1 insertion, mean
=====  ======  ===============================  =======  ====================
clk    SS      241.4 ps (232.1 to 258.0)        26.0 ps  285.3 ps
clk    FF      146.8 ps (136.8 to 163.8)        27.0 ps  173.9 ps
hclk   SS      132.6 ps (131.8 to 133.5)        1.6 ps   126.7 ps
hclk   FF      82.9 ps (82.0 to 83.8)           1.8 ps   79.4 ps
=====  ======  ===============================  =======  ====================

The SDC views of 2.0 carry their own arrival bounds. 2.0's settings widen
them by 3% of the mean arrival, as 1.3's do, instead of 2%: at 2%, three
hold port groups at SS read up to 0.51 ps better in the views than in the
sign-off (to ``ahb_hresp`` in func and in shift, and from ``ahb_htrans`` in
shift). The final DEF is the same with either allowance, since the views are
written from the routed database.

=====  ======  ==========================  ==========================
clock  corner  early arrival               late arrival
=====  ======  ==========================  ==========================
clk    SS      209.4 to 230.8 ps           253.1 to 273.8 ps
hclk   SS      117.1 to 126.6 ps           138.5 to 148.4 ps
clk    FF      129.1 to 141.1 ps           152.7 to 164.8 ps
hclk   FF      73.4 to 80.0 ps             85.6 to 92.7 ps
=====  ======  ==========================  ==========================

``make views_check RELEASE=2.0`` reads the 13 views back: both modes' slacks
lie within 2% of the period of the sign-off's at SS and FF, none of the 176
port groups reads better than in the sign-off, and the LEF holds the die and
the pin order. The timing models meet every port budget (``make port_timing
RELEASE=2.0``), with the margins counted from these bounds:

==========================  =====  ==================================  ==================  ==================
ports                       count  SS: setup, hold or clock to output  SS margin (setup,   FF margin (setup,
                                                                       hold)               hold)
==========================  =====  ==================================  ==================  ==================
lane samples, dither bits   52     setup 5.7, hold 121.4 ps            320.5, 88.0 ps      463.3, 31.9 ps
lane results                56     394.7 to 476.8 ps                   376.3, 163.9 ps     491.1, 84.3 ps
frame_strobe                1      setup -45.0, hold 126.8 ps          321.2, 82.6 ps      438.5, 24.7 ps
AHB-Lite inputs, hresetn    54     setup 394.6, hold 62.3 ps           757.0, 54.8 ps      1,021.2, 22.5 ps
AHB-Lite outputs            34     304.5 to 384.4 ps                   1,054.1, 177.9 ps   1,184.1, 88.9 ps
==========================  =====  ==================================  ==================  ==================

The least margin is 22.5 ps of hold on the AHB-Lite inputs at FF, against
20.1 ps in 1.4.1.

The eight chains are stitched afresh, spare flops included, and keep their
clocks:

=====  =====  ===========  =========
chain  clock  1.4.1 flops  2.0 flops
=====  =====  ===========  =========
0      clk    715          522
1      clk    716          522
2      clk    716          522
3      clk    715          522
4      clk    716          522
5      clk    716          522
6      clk    716          523
7      hclk   143          145
=====  =====  ===========  =========

Chains 6 and 7 are of odd length and so invert their data. The scan-chain
order file of 2.0 (nlc.chains) is its own, and the chip's test patterns for
2.0 must be generated from it.

Firmware reads the register values of DEPTH 2 that the interface
description gives (section Release 2.0). ID names DEPTH 2, PROFILE_NEXT
takes profiles 0 to 63, and the bank holds 64 profiles of one row a lane,
while every register keeps its offset. The estimator's replay after a
capture is shorter, and firmware that times its captures must take the
figure of the specification (section Release 2.0).

The SRAM models have a typical timing view and no power view, as for every
release. Paths into and out of the SRAMs, the SRAMs' share of the power and
the drop at both corners are therefore estimates.

Spare field of 2.0
~~~~~~~~~~~~~~~~~~

Each of the 44 clusters holds the sixteen cells of a 1.4 cluster, named as
there (section Spare field), so the field has 704 cells of 94.3 µm². The
spare stage of 2.0 gives each cluster's flops the clock of most of their
eight nearest registers on the detail-placed design. On the routed design
every one of the 88 spare flops is on the clock of most of its eight nearest
registers (``make d2_inventory_routed``). The two clusters on ``hclk``,
``spare_c17`` and ``spare_c26``, lie in the control strip. Every register
and gate of the block lies within 17.04 µm (x plus y) of a cluster's center
(``make d2_reach``). The places below are the mean of each cluster's cell
centers on the routed design, from the block's lower-left corner.

=========  =======  =======  =====      =========  =======  =======  =====
cluster    x µm     y µm     clock      cluster    x µm     y µm     clock
=========  =======  =======  =====      =========  =======  =======  =====
spare_c00  10.15    10.09    clk        spare_c22  75.49    42.44    clk
spare_c01  26.52    10.16    clk        spare_c23  91.88    42.37    clk
spare_c02  42.87    10.06    clk        spare_c24  108.29   42.37    clk
spare_c03  59.16    10.12    clk        spare_c25  124.63   42.42    clk
spare_c04  75.47    10.07    clk        spare_c26  140.97   42.39    hclk
spare_c05  91.77    10.11    clk        spare_c27  26.49    54.54    clk
spare_c06  108.33   10.09    clk        spare_c28  42.86    54.56    clk
spare_c07  124.59   10.06    clk        spare_c29  91.90    54.47    clk
spare_c08  140.97   10.09    clk        spare_c30  108.17   54.56    clk
spare_c09  10.13    26.24    clk        spare_c31  140.97   55.08    clk
spare_c10  26.40    26.29    clk        spare_c32  9.64     55.62    clk
spare_c11  42.83    26.24    clk        spare_c33  59.19    58.52    clk
spare_c12  59.14    26.24    clk        spare_c34  74.57    58.54    clk
spare_c13  75.46    26.22    clk        spare_c35  124.58   58.57    clk
spare_c14  91.91    26.31    clk        spare_c36  5.65     74.79    clk
spare_c15  108.24   26.21    clk        spare_c37  59.22    74.94    clk
spare_c16  124.65   26.43    clk        spare_c38  74.57    74.76    clk
spare_c17  140.97   26.24    hclk       spare_c39  124.58   74.87    clk
spare_c18  10.13    42.39    clk        spare_c40  5.65     90.91    clk
spare_c19  26.51    42.34    clk        spare_c41  56.68    90.91    clk
spare_c20  42.86    42.39    clk        spare_c42  74.55    90.91    clk
spare_c21  59.23    42.41    clk        spare_c43  124.61   90.91    clk
=========  =======  =======  =====      =========  =======  =======  =====

No spare cell of 2.0 is connected. Release 2.0.1 uses eight cells of
``spare_c25``, its first flop among them, eight of ``spare_c30`` and three of
``spare_c24`` (section Release 2.0.1), and every other cluster is whole in
both releases. The base layers of 2.0 are recorded
in eco/nlc_d2.base, which ``make d2_base_check`` compares with the rebuilt
design.

Release 2.0.1
-------------

Release 2.0.1, the level ``nlc_d2_eco1``, is release 2.0 changed in metal
and via masks alone. Its cells, fill included, their places, the pins, the
outline, the supply grid and the feed points are 2.0's, so every figure of
the section above holds for it unless given here. ``make views
RELEASE=2.0.1`` writes its views into build/nlc_d2_eco1/views/, and they
name the block ``nlc``. Figures are from the whole sign-off of
``nlc_d2_eco1`` and the own measurements on the working build (runs/d2_eco1.rst).

Firmware sees one more EVENTS bit. Bit 9, ``shift_zero_skip``, is set when
the estimator skips a valid block because ESTIMATOR.shift reads 0, and is
cleared by a write of 1 or by ``rst_n`` (interface description, section
Release 2.0.1). An arm while armed leaves CAPTURE.complete set, where 2.0
clears it, and CAPTURE 13:8 takes the new profile in the cycle in which
capturing first reads 1, two cycles earlier than on 2.0. ID reads
0x4E4C0201 as on 2.0, where bit 9 reads 0, so no register tells the two
releases apart.

The EVENTS bit uses eight cells of ``spare_c25`` (124.63, 42.42 µm): its
flop ``spare_c25_flop_0``, NAND3, both NAND2, the first INV and NOR2, the
OAI22 and the AO22. The CAPTURE fields use both NOR2 and INV, the BUF, the
AO22, OAI22 and AOI22 of ``spare_c30`` and the AO22, OAI22 and AOI22 of
``spare_c24``, and leave the AND4 of the old profile load with an open
output. The other 685 spare cells keep 2.0's connections. The flop holds the bit on the ungated ``clk`` leaf
``clknet_leaf_42_clk`` and stays link 262 of chain 3 (522 flops on
``clk``), with its SI, SE and QN link unchanged, so the chains and the scan
order file of 2.0 hold. In shift mode the flop is an ordinary link, and in
capture it now takes the flag's next state in place of the low tie, so the
chip's test patterns for 2.0.1 must be generated from its netlist.

============================  ============  =============
figure                        2.0           2.0.1
============================  ============  =============
setup, func, SS and FF        +28.5 ps,     +28.5 ps,
                              +404.4 ps     +404.6 ps
hold, func and shift, SS, FF  +31.2 ps,     +31.2 ps,
                              +13.6 ps      +13.6 ps
clock skew, clk, SS and FF    26.0, 27.0    26.1, 27.0
                              ps            ps
static IR drop, SS, VDD, VSS  2.34%, 2.94%  2.34%, 2.94%
power at SS on the workload   42.306 mW     42.306 mW
============================  ============  =============

Phase of the chip's M8 straps
-----------------------------

The drop of every release above was judged with the chip's M8 straps at one
phase, VDD at y = 10.8 µm from the block's south edge and VSS at 21.6 µm,
each rail every 21.6 µm. The chip places each of its four blocks on its own
grid, so the phase at which a block sees that grid is the chip's choice.
This section gives the drop of releases 1.3, 1.4.1 and 2.0 over the whole
period of the grid and the phases at which each holds the 3% limit at SS.
2.0.1 has 2.0's supply grid and straps, and was not judged on its own.

The phase is the shift s by which the chip's grid lies north of the
signed-off one. The M8 rows then lie at y = s + 10.8 k µm for every integer
k, VDD for odd k and VSS for even k, so the grid repeats every 21.6 µm and s
is given from 0 to 21.6 µm. A row feeds its rail only where it crosses that
rail's M7 straps, a row on a strap's end included. The M7 straps of both
rails run from y = 2.151 µm to 108.009 µm in 1.3, to 108.549 µm in 1.4.1
and to 99.099 µm in 2.0, 9 nm past the core at each end. As s grows, each
rail loses its northmost row just above one shift and gains a row at the
south end at another. Between these four points the rows keep their number
and move with s, so the drop changes continuously, and at each point the
drop of one rail steps. ``make strap_phase_points`` reads the points from
each routed database:

=======  ====  =====  ======  =====================================
release  rail  end    s (µm)  rows of the rail
=======  ====  =====  ======  =====================================
1.3      VSS   north  0.009   5, then 4 just above (the last at
                              86.419 µm)
1.3      VSS   south  2.151   4 just below, then 5
1.3      VDD   north  10.809  5, then 4 just above
1.3      VDD   south  12.951  4 just below, then 5
1.4.1    VSS   north  0.549   5, then 4 just above (the last at
                              86.959 µm)
1.4.1    VSS   south  2.151   4 just below, then 5
1.4.1    VDD   north  11.349  5, then 4 just above
1.4.1    VDD   south  12.951  4 just below, then 5
2.0      VDD   north  1.899   5, then 4 just above (the last at
                              77.509 µm)
2.0      VSS   south  2.151   4 just below, then 5
2.0      VSS   north  12.699  5, then 4 just above
2.0      VDD   south  12.951  4 just below, then 5
=======  ====  =====  ======  =====================================

The signed-off VSS row of 1.3 at y = 108.0 µm lies 9 nm inside the straps'
north end, so a shift of more than 9 nm north loses it.

Each release was judged with the sign-off's own IR check at SS on its
released database, at s = 0, at 0.01 µm on each side of every point, and at
each shift where the drop of a rail was interpolated to reach 3% between two
judged shifts of one range, in three rounds (``make strap_phase_ir``, each
run in
build/signoff/strap_phase/RELEASE_SHIFT, for example
build/signoff/strap_phase/2.0_12.709). Each run's configuration is the
release's own with its two feed-point lines replaced by those of the shifted
grid. The figures at FF are from scripts/ir_ff.tcl with the same
configuration and the activity of the release's own sign-off
(``make strap_phase_ff``, results in build/signoff/strap_phase/ff/).

At every judged shift the worst point at SS is the estimator's 32x46 SRAM
(``u_estimator.u_accumulators.u_macro``), whose worst pin lies at
y = 102.192 µm in 1.3, 102.720 µm in 1.4.1 and 93.312 µm in 2.0. The drop
of a rail is set mostly by how far that pin lies from the rail's nearest
rows. When the northmost row of a rail leaves the straps, the next row of
the rail lies 21.6 µm further south, and the rail's drop rises by 1.4 to
2.2 points. Within a range the nearest row first approaches the SRAM and
then passes it as the rows move north, so the worst drop of a range is
taken at its ends, and every range was judged at both.

In the tables below, "past" and "before" name the shift 0.01 µm on that
side of the point in parentheses, and "near 3%" a shift interpolated
towards the limit of one rail. A drop over the 3% limit is marked "over".

Release 1.3
~~~~~~~~~~~

======  =========================  ========  ========  ====================  ====================
s (µm)  phase                      VDD rows  VSS rows  VDD at SS             VSS at SS
======  =========================  ========  ========  ====================  ====================
0.000   signed off                 5         5         2.44% (15.4 mV)       1.80% (11.3 mV)
0.019   past VSS north (0.009)     5         4         2.44% (15.4 mV)       3.66% (23.0 mV) over
2.141   before VSS south (2.151)   5         4         1.73% (10.9 mV)       3.51% (22.1 mV) over
2.161   past VSS south (2.151)     5         5         1.73% (10.9 mV)       3.48% (21.9 mV) over
4.390   VSS near 3%, interpolated  5         5         1.98% (12.5 mV)       3.06% (19.3 mV) over
4.670   VSS near 3%, interpolated  5         5         1.98% (12.4 mV)       2.94% (18.5 mV)
4.990   VSS near 3%, interpolated  5         5         1.97% (12.4 mV)       2.94% (18.5 mV)
10.799  before VDD north (10.809)  5         5         2.38% (15.0 mV)       2.02% (12.7 mV)
10.819  past VDD north (10.809)    4         5         4.41% (27.8 mV) over  2.02% (12.7 mV)
12.941  before VDD south (12.951)  4         5         3.94% (24.8 mV) over  2.00% (12.6 mV)
12.961  past VDD south (12.951)    5         5         3.94% (24.8 mV) over  2.00% (12.6 mV)
18.360  VDD near 3%, interpolated  5         5         3.13% (19.7 mV) over  1.87% (11.8 mV)
18.950  VDD near 3%, interpolated  5         5         3.04% (19.2 mV) over  1.88% (11.8 mV)
19.130  VDD near 3%, interpolated  5         5         3.03% (19.1 mV) over  1.88% (11.8 mV)
21.599  before VSS north (0.009)   5         5         2.44% (15.4 mV)       1.80% (11.3 mV)
======  =========================  ========  ========  ====================  ====================

The VSS drop breaks 3% from just above s = 0.009 µm, where the north VSS
row leaves, until between 4.390 and 4.670 µm, and the VDD drop from
just above 10.809 µm, where the north VDD row leaves, until between 19.130
and 21.599 µm. The drop at FF (``make strap_phase_ff``):

======  ================  ================
s (µm)  VDD at FF         VSS at FF
======  ================  ================
0.000   1.16% (9.0 mV)    1.23% (9.5 mV)
0.019   1.16% (9.0 mV)    1.26% (9.7 mV)
10.819  1.66% (12.8 mV)   0.83% (6.4 mV)
======  ================  ================

Release 1.4.1
~~~~~~~~~~~~~

======  =========================  ========  ========  ====================  ====================
s (µm)  phase                      VDD rows  VSS rows  VDD at SS             VSS at SS
======  =========================  ========  ========  ====================  ====================
0.000   signed off                 5         5         2.27% (14.3 mV)       2.15% (13.6 mV)
0.539   before VSS north (0.549)   5         5         2.11% (13.3 mV)       2.17% (13.7 mV)
0.559   past VSS north (0.549)     5         4         2.10% (13.2 mV)       4.37% (27.5 mV) over
2.141   before VSS south (2.151)   5         4         1.61% (10.1 mV)       4.27% (26.9 mV) over
2.161   past VSS south (2.151)     5         5         1.61% (10.1 mV)       4.25% (26.8 mV) over
11.250  VSS near 3%, interpolated  5         5         2.30% (14.5 mV)       3.00% (18.9 mV) over
11.339  before VDD north (11.349)  5         5         2.29% (14.4 mV)       2.99% (18.8 mV)
11.359  past VDD north (11.349)    4         5         4.03% (25.4 mV) over  2.99% (18.8 mV)
12.941  before VDD south (12.951)  4         5         3.69% (23.3 mV) over  2.76% (17.4 mV)
12.961  past VDD south (12.951)    5         5         3.69% (23.3 mV) over  2.76% (17.4 mV)
17.170  VDD near 3%, interpolated  5         5         3.22% (20.3 mV) over  2.14% (13.5 mV)
17.980  VDD near 3%, interpolated  5         5         3.07% (19.3 mV) over  2.16% (13.6 mV)
18.190  VDD near 3%, interpolated  5         5         2.94% (18.5 mV)       2.16% (13.6 mV)
======  =========================  ========  ========  ====================  ====================

The VSS drop breaks 3% from just above 0.549 µm, where the north VSS row
leaves, until between 11.250 and 11.339 µm, and the VDD drop from just
above 11.349 µm, where the north VDD row leaves, until between 17.980 and
18.190 µm. The drop at FF:

======  ================  ================
s (µm)  VDD at FF         VSS at FF
======  ================  ================
0.000   0.99% (7.6 mV)    1.17% (9.0 mV)
0.559   1.01% (7.7 mV)    1.38% (10.6 mV)
11.359  1.59% (12.2 mV)   0.90% (7.0 mV)
======  ================  ================

Release 2.0
~~~~~~~~~~~

======  =========================  ========  ========  ====================  ====================
s (µm)  phase                      VDD rows  VSS rows  VDD at SS             VSS at SS
======  =========================  ========  ========  ====================  ====================
0.000   signed off                 5         4         2.34% (14.8 mV)       2.94% (18.6 mV)
1.889   before VDD north (1.899)   5         4         2.47% (15.6 mV)       2.65% (16.7 mV)
1.909   past VDD north (1.899)     4         4         3.84% (24.2 mV) over  2.65% (16.7 mV)
2.141   before VSS south (2.151)   4         4         3.84% (24.2 mV) over  2.65% (16.7 mV)
2.161   past VSS south (2.151)     4         5         3.84% (24.2 mV) over  2.59% (16.3 mV)
6.420   VDD near 3%, interpolated  4         5         3.34% (21.1 mV) over  2.04% (12.8 mV)
7.780   VDD near 3%, interpolated  4         5         3.05% (19.2 mV) over  2.05% (12.9 mV)
7.960   VDD near 3%, interpolated  4         5         2.99% (18.9 mV)       2.05% (12.9 mV)
12.689  before VSS north (12.699)  4         5         1.76% (11.1 mV)       2.34% (14.8 mV)
12.709  past VSS north (12.699)    4         4         1.76% (11.1 mV)       4.15% (26.1 mV) over
12.941  before VDD south (12.951)  4         4         1.76% (11.1 mV)       4.10% (25.8 mV) over
12.961  past VDD south (12.951)    5         4         1.76% (11.1 mV)       4.10% (25.8 mV) over
21.190  VSS near 3%, interpolated  5         4         2.23% (14.1 mV)       3.01% (19.0 mV) over
21.270  VSS near 3%, interpolated  5         4         2.23% (14.1 mV)       2.97% (18.7 mV)
======  =========================  ========  ========  ====================  ====================

The VDD drop breaks 3% from just above 1.899 µm, where the north VDD row
leaves, until between 7.780 and 7.960 µm, and the VSS drop from just above
12.699 µm, where the north VSS row leaves, until between
21.190 and 21.270 µm. At the signed-off phase VSS has 4 rows and lies 0.06
points inside the limit (section Release 2.0). The drop at FF:

======  ================  ================
s (µm)  VDD at FF         VSS at FF
======  ================  ================
0.000   1.04% (8.0 mV)    1.02% (7.9 mV)
2.141   1.40% (10.8 mV)   1.16% (9.0 mV)
12.709  1.30% (10.0 mV)   1.44% (11.1 mV)
======  ================  ================

At FF every judged shift stays within 1.7%, since the SRAMs draw far less
there than at SS.

Placement rule
~~~~~~~~~~~~~~

The chip must place each block so that the phase s of its M8 grid, taken
from the block's south edge as above, lies in one of the windows below.
Each window starts at a judged shift at which both rails hold and ends at
the point after its last judged shift, where a rail loses its north row:

=======  ===================================  ===============================
release  s with both rails within 3% at SS    worst judged drop in the window
=======  ===================================  ===============================
1.3      4.670 to 10.809 µm                   VSS 2.94% at 4.670 µm
1.3      21.599 to 21.6 µm and 0 to 0.009 µm  VDD 2.44% at 0 and 21.599 µm
1.4.1    18.190 to 21.6 µm and 0 to 0.549 µm  VDD 2.94% at 18.190 µm
2.0      7.960 to 12.699 µm                   VDD 2.99% at 7.960 µm
2.0      21.270 to 21.6 µm and 0 to 1.899 µm  VSS 2.97% at 21.270 µm
=======  ===================================  ===============================

1.4.1 also holds at 11.339 µm, with VSS at 2.99%, but VDD loses its north
row 10 nm further on, so that stretch is left out. The window of 1.3 around
the signed-off phase was judged only from 21.599 µm, since VDD still reads
3.03% at 19.130 µm, so 1.3 should be placed with s from 4.670 to
10.809 µm.

Outside the windows a release breaks the limit. In every case one rail has
lost the row at the north end of its straps, and the next row of that rail
lies 21.6 µm further south, so the estimator's SRAM is fed from too far
until the rows have moved north again. Each stretch ends between its last
breaking and its first holding judged shift:

=======  ============================  ====  ====================================
release  s (µm)                        rail  worst at SS
=======  ============================  ====  ====================================
1.3      above 0.009 to below 4.670    VSS   3.66% (23.0 mV) at 0.019 µm
1.3      above 10.809 to below 21.599  VDD   4.41% (27.8 mV) at 10.819 µm
1.4.1    above 0.549 to below 11.339   VSS   4.37% (27.5 mV) at 0.559 µm
1.4.1    above 11.349 to below 18.190  VDD   4.03% (25.4 mV) at 11.359 µm
2.0      above 1.899 to below 7.960    VDD   3.84% (24.2 mV) at 1.909 to 2.161 µm
2.0      above 12.699 to below 21.270  VSS   4.15% (26.1 mV) at 12.709 µm
=======  ============================  ====  ====================================

A chip whose grid phase for a block lies outside these windows needs a
release of that block of its own, with its feed points judged again.
