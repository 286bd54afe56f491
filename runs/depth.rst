Memory depth after first synthesis
==================================

The whole RTL was synthesized at SS at DEPTH 2 and at DEPTH 3 with the same
script (``make synth``), on the units as committed at 54e160d and a top of the
same wiring. Logic cells are all cells apart from buffers and ties.

=====  ============  =============  ==========  ==============
DEPTH  cells         logic cells    registers   cell area
=====  ============  =============  ==========  ==============
2      26,956        26,941         3,704       3,507 µm²
3      38,546        38,518         5,045       4,999 µm²
=====  ============  =============  ==========  ==============

The estimates of the requirements (33,000 cells for the lanes, 7,000 for the
estimator) were high. The lanes came to about 20,500 cells at DEPTH 2 and
31,000 at DEPTH 3 in a unit synthesis, because the coefficient multipliers
are Booth-recoded and the terms share compressor trees, and the estimator to
about 4,000 and 4,400, because one multiplier is time-shared. DEPTH 3 comes
nearer 50,000 (11,500 short, against 23,100 at DEPTH 2), so DEPTH is set to
3. The design is neither padded nor cut to reach the estimate. At DEPTH 3 the
bank holds 32 profiles and a replay takes about 39,200 cycles.

First placement at DEPTH 3
--------------------------

``make detail checks`` on the real top at DEPTH 3 (synthesis, floorplan, power
grid, scan-flop swap, global and detailed placement):

- core 163.84 by 109.35 µm (1.498:1), standard cells 5,608 µm², macros
  3,579 µm², utilization 51.3% before the clock tree and hold repair;
- worst setup slack +47.5 ps, total 0, worst hold +41.6 ps, on ideal clocks;
- every rank from S1 on between 810 and 891 ps, S0 (port to register) at
  about 505 ps;
- largest fanout of a lane register 12, SLVT 4.6% of cells.

The worst rank paths end at the cross products (S1), the coefficient
products (S3) and the result (S4); they lie within 80 ps of each other, so
no rank needs rebalancing. What placement will lose to the clock tree and
routing is not measured yet.
