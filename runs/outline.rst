Outline at 1.5:1 on the die
===========================

The signed-off design at 39f7319 had a core of 1.5:1 with the 2.16 µm ring
added around it, so the die, which is the outline that the chip sees, was
165.83 by 112.32 µm, 1.476:1. Its utilization of 53.8% also sat below the
target, because the growth factor of 1.15 overestimated what scan, taps,
the clock tree and repair add to the synthesized cells (1.144 measured).
The floorplan now solves for a die of 1.5:1, ring included, rounded to whole
rows and sites, and aims the routed design at 54.5%. The placed design
stands about a point below the routed one until the clock tree and hold
buffers are in, and both must be within one point of 54%, so the aim sits
half a point over the target. The checks were tightened to one point of
utilization and 0.5% of aspect ratio on the die (b54ae00).

The locked limits now give 40,000 planned cells and bound the die at
18,650 µm². The M7 straps kept their positions, because the core's
south-west corner and the strap pitch did not move, so the 145 feed points
of the IR check, where the chip's M8 straps cross them, are the same points
(the integration notes, section Power). The top row of VSS points, at
y = 108.0 µm, lies 0.5 µm inside the ends of the shortened straps.

The layout ran from the floorplan to GDS with ``make gds`` at b54ae00 in
about four minutes on eight threads, and ``signoff run signoff/nlc.toml``
on it gave SIGNOFF PASS with 28 checks passed (lock was not applicable in
that working copy, which had no locked limits beside it). Global routing
first overflowed by 1,380 tracks on 778 edges, and its own iterations
cleared them to none, as on the old outline. Nothing failed on the way to
the sign-off itself. One ``make views`` failed when it was started beside
``make ir_ff`` on the same build folder, because both rewrote the synthesis
stamp. Run alone it passed.

=========================  ========================  ========================
figure                     before (39f7319)          after (b54ae00)
=========================  ========================  ========================
die                        165.834 x 112.320 µm      166.050 x 110.700 µm
aspect ratio of the die    1.476:1                   1.500:1
die area (goal 18,650)     18,626 µm²                18,382 µm²
core                       161.514 x 108.000 µm      161.730 x 106.380 µm
utilization, placed        52.7%                     53.42%
utilization, routed        53.79%                    54.62%
standard cells, routed     5,734.5 µm²               5,748.7 µm²
setup, func SS / FF        +32.0 / +413.1 ps         +47.0 / +412.0 ps
setup, shift SS / FF       +4,099 / +5,054 ps        +4,652 / +5,284 ps
hold, func SS / FF         +37.3 / +11.5 ps          +36.3 / +13.0 ps
hold, shift SS / FF        +37.3 / +11.5 ps          +36.3 / +13.0 ps
global-route overflow      0                         0
router violations, DRC     0, 0                      0, 0
IR drop at SS, VDD / VSS   2.21% / 2.09%             2.26% / 2.15%
IR drop at FF, VDD / VSS   0.92% / 1.20%             1.11% / 1.11%
clk insertion SS, skew     245 ps, 17.3 ps           248 ps, 20.2 ps
wire length                193,668 µm                190,809 µm
=========================  ========================  ========================

Setup, hold, IR drop at SS, DRC and the outline are the sign-off's figures.
IR drop at FF is scripts/ir_ff.tcl with the workload's activity from the
same sign-off, and the placed utilization is scripts/utilization.tcl on
the placed database. The worst drop on both rails at SS is still at the
32x46 SRAM of the estimator, now 14.3 mV on VDD.

The flow's final report (build/nlc/reports/final.timing.rpt, SS and FF
together) gives the worst setup paths in the lanes' arithmetic: lane 1's
coefficient product, from an active coefficient to its weight register
(+38.7 ps), and the cross products of lanes 0 and 1 into rank S1 (+41.7 and
+42.2 ps). The worst hold path at FF is the copy of an active coefficient
into its shadow in lane 1 (+13.6 ps). The sign-off reads the same layout
8.3 ps better in setup, with its own extraction.
