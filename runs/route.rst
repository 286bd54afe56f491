First routed design
===================

The flow was carried from detailed placement to a filled, routed design and
a GDS (``make gds``, 2 minutes on 8 threads) at DEPTH 3, with the floorplan of
the first placement (growth factor 1.2). Figures are the flow's own timing,
in func and shift at SS and FF, with 5% OCV; after routing they rest on the
router's extraction.

==================  ===========  ==========  ==========  ==========  ================
stage               SS setup     SS hold     FF setup    FF hold     other
==================  ===========  ==========  ==========  ==========  ================
detailed placement  +47.5 / 0    +41.6       not timed   not timed   ideal clocks
scan stitching      +2.8 / 0     +38.4       not timed   not timed   ideal clocks
clock tree, before  -7.7 / -7.7  -6.7        +417        -40.1       
repair
clock tree, after   +29.7 / 0    +35.8       +411.4      +15.0       1,687 hold
repair                                                               buffers
global routing      +26.5 / 0    +36.4       +408.5      +15.1       overflow 0
detailed routing    +40.8 / 0    +36.1       +412.6      +13.3       0 violations
fill                +40.8 / 0    +36.1       +411.4      +13.3       279,816 fillers
==================  ===========  ==========  ==========  ==========  ================

Setup and hold are worst slack / total negative slack in ps where both are
given. Shift mode had more than 4.4 ns of setup slack and the same hold as
func at every stage after the tree.

Causes and fixes
----------------

Stitching cost 45 ps of setup, because each flop's output now also drives
the next flop's scan input. The repair after the tree took it back.

The first tree put hold at FF 40 ps short on 6,260 ps of total. Most of it
was on the SRAM write-data inputs, which need 50 ps of hold, and on scan
inputs. Hold repair in func and shift at SS and FF together, with a 15 ps
margin, added 1,687 buffers, about half on scan inputs.

The first global route overflowed by 723 tracks on 492 edges. Three more
passes of the router cleared it, with 14% of the routing resources in use.

In sign-off's view of the first routed database two things failed, and the
flow was changed before the run recorded here:

- electrical: scan_in[0] to scan_in[6] had no port buffer, because the scan
  ports are false paths in func and repair removed their buffers. The scan
  port buffers are now kept.
- slack: hold in shift mode failed by 55.7 ps at SS on the eight paths from
  scan_in to each chain's first flop, which func-mode repair never sees.
  Repair now runs in four scenes, func and shift at SS and FF.

The netlist written from the routed database then declared a wire and a cell
of one name (each SRAM's clock buffer was named after its net), which the
sign-off's netlist reader refused. The buffers now carry names of their own.

After those fixes sign-off's slack, electrical and clocks checks passed on
the routed design (``signoff run ... --only slack,electrical,clocks``): worst
setup +49.6 ps in func at SS, worst hold +12.9 ps at FF, clk insertion 234 ps
at SS with 15.4 ps of skew, port-register skew 9.5 ps, clock slew 36.5 ps at
TT against 60. Its layout checks (placement, grid, macros, routing, DRC, LVS)
passed as well, with antennas not applicable on this kit.

Utilization
-----------

Standard-cell area grew from 4,999 µm² after synthesis to 5,754 µm² routed, a
factor of 1.15, so the routed utilization came to 52.6% against the target
of 54%. The floorplan's growth factor is now 1.15.
