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

``make views`` writes the hand-off views of the routed block into
build/nlc/views/, from the committed sources:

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
the mean clock arrival at the block's registers at that corner, given in the
file's comments, so the views of one corner must be used together. Each
timing model was written in a session with only its own corner loaded, and
from constraints without port drivers, so that no arc counts the driving
cell of the clock port.

``make views_check`` reads the views back in a fresh timer session and
compares setup and hold in func and shift at SS and FF with the sign-off's
figures (within 2% of the period). It also holds the LEF to the routed
design. ``make port_timing`` gives the port timing below from the timing
models.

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

=====  =========  ==============================  ==============================
clock  registers  SS: mean (range), skew          FF: mean (range), skew
=====  =========  ==============================  ==============================
clk    4,904      247.0 ps (239.7 to 259.5), 19.9  155.2 ps (146.2 to 164.7), 18.5
hclk   141        130.4 ps (129.7 to 131.1), 1.4   82.6 ps (82.1 to 83.4), 1.3
=====  =========  ==============================  ==============================

The chip must balance the registers that talk to the block's ports to these
mean arrivals, at each corner. The port budgets below count from them, and
the timing models include them.

Port timing
-----------

The sample and result ports have 400 ps outside the block in each direction,
the frame strobe 450 ps and the AHB-Lite ports and ``hresetn`` 1.2 ns of
``hclk``, counted from the mean clock arrival at the registers
(specification, section Clocks and modes). The timing models give this port
timing at 40 ps of clock and 20 ps of data transition and a 10 fF load
(``make port_timing``):

==========================  =====  ==================================  ==================  ==================
ports                       count  SS: setup, hold or clock to output  SS margin (setup,   FF margin (setup,
                                                                       hold)               hold)
==========================  =====  ==================================  ==================  ==================
lane samples, dither bits   52     setup 33.6, hold 135.7 ps           319.4, 111.3 ps     459.5, 49.5 ps
lane results                56     394.3 to 491.9 ps                   355.1, 147.3 ps     483.6, 73.5 ps
frame_strobe                1      setup -71.6, hold 153.0 ps          374.6, 94.0 ps      460.2, 37.4 ps
AHB-Lite inputs, hresetn    54     setup 328.4, hold 60.7 ps           841.2, 69.7 ps      1,059.9, 30.8 ps
AHB-Lite outputs            34     275.6 to 355.8 ps                   1,074.6, 145.2 ps   1,195.4, 73.6 ps
==========================  =====  ==================================  ==================  ==================

The margin is what remains when the chip uses its whole budget. The hold
margin at the inputs is the hold that the chip may still lose to skew
between its launching register and the block's mean arrival.

Resets
------

``rst_n`` is asynchronous and is synchronized inside the block. ``hresetn``
must be released on an ``hclk`` edge, as AHB requires, and is timed as an
``hclk`` input with 1.2 ns outside. At power-up both resets must be held
together for at least 16 ``hclk`` cycles with both clocks running. A bus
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
