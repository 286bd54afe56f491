Runs
====

One row for each run that decided something. Slack is at SS in func, with 5%
OCV and the specified uncertainty, on ideal clocks until the clock tree
exists. Area is the standard-cell area after the stage (macros add
3,579 µm²). Each run is recorded in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - DEPTH
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (µm²)
     - record
   * - first synthesis
     - 54e160d
     - 2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,507
     - depth.rst
   * - first synthesis
     - 54e160d
     - 3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,999
     - depth.rst
   * - first placement
     - see depth.rst
     - 3
     - detailed placement
     - +47.5
     - 0
     - +41.6
     - not run
     - not run
     - 5,608
     - depth.rst
   * - routed, first
     - 900575c
     - 3
     - GDS
     - +40.8
     - 0
     - +13.3
     - 0
     - 0
     - 5,754
     - route.rst
   * - first whole sign-off
     - e0095d1
     - 3
     - sign-off, FAIL (ir, scan ports)
     - +48.7
     - 0
     - +13.0
     - 0
     - 0
     - 5,769
     - signoff.rst
   * - whole sign-off
     - c986dca
     - 3
     - sign-off, PASS
     - +32.0
     - 0
     - +11.5
     - 0
     - 0
     - 5,735
     - signoff.rst
   * - make signoff, clean checkout
     - 39f7319
     - 3
     - sign-off, PASS
     - +32.0
     - 0
     - +11.5
     - 0
     - 0
     - 5,735
     - signoff.rst
   * - outline at 1.5:1 on the die
     - b54ae00
     - 3
     - sign-off, PASS
     - +47.0
     - 0
     - +13.0
     - 0
     - 0
     - 5,749
     - outline.rst
   * - make signoff, clean checkout, release 1.0
     - dd0749b
     - 3
     - sign-off, PASS; --release PASS
     - +47.0
     - 0
     - +13.0
     - 0
     - 0
     - 5,749
     - signoff.rst
   * - make signoff and make views, clean checkout
     - 5fcf266
     - 3
     - sign-off, PASS
     - +47.0
     - 0
     - +13.0
     - 0
     - 0
     - 5,749
     - signoff.rst
   * - release 1.1 ECO, before repair
     - see eco1.rst
     - 3
     - global route of the ECO
     - -5.2
     - -8.3
     - -6.0
     - 0
     - not run
     - 
     - eco1.rst
   * - make signoff of both releases, clean checkout: 1.0
     - 2e3f3a5
     - 3
     - sign-off, PASS, record unchanged
     - +47.0
     - 0
     - +13.0
     - 0
     - 0
     - 5,749
     - eco1.rst
   * - make signoff of both releases, clean checkout: 1.1
     - 2e3f3a5
     - 3
     - sign-off, PASS; --release PASS
     - +45.2
     - 0
     - +13.0
     - 0
     - 0
     - 5,755
     - eco1.rst
   * - make signoff of both releases, clean checkout beside the project
     - 7b0e465
     - 3
     - sign-off, PASS for both, lock checked
     - +47.0 and +45.2
     - 0
     - +13.0
     - 0
     - 0
     - 5,749 and 5,755
     - eco1.rst
   * - 1.2, coefficient and SRAM gates, 1.0's chain walk
     - c4a27ba
     - 3
     - GDS; routed utilization 55.38%, outside the window
     - +19.8
     - 0
     - +9.9
     - 0
     - 0
     - 
     - power.rst
   * - 1.2, chains walked by clock branch
     - see power.rst
     - 3
     - GDS
     - +40.0
     - 0
     - +13.0
     - 0
     - 0
     - 
     - power.rst
   * - 1.2, coefficient gates alone, SRAM gates out
     - see power.rst
     - 3
     - GDS, power check
     - +27.1
     - 0
     - +13.7
     - 0
     - 0
     - 
     - power.rst
   * - 1.2, replay gates, 1.0's outline rule
     - 6b4993d
     - 3
     - GDS, power check; routed utilization 55.13%
     - +24.4
     - 0
     - +12.9
     - 0
     - 0
     - 5,765
     - power.rst
   * - 1.2 on its own outline, whole sign-off of the working build
     - 486fd0c
     - 3
     - sign-off, FAIL (record only, before --record)
     - +47.3
     - 0
     - +12.8
     - 0
     - 0
     - 5,687
     - power.rst
   * - make signoff of three releases, clean checkout beside the project
     - 486fd0c
     - 3
     - sign-off, PASS for nlc, nlc_eco1 and nlc_lp (recorded)
     - +47.0, +45.2 and +47.3
     - 0
     - +13.0, +13.0 and +12.8
     - 0
     - 0
     - 5,749, 5,755 and 5,687
     - power.rst
   * - 1.2's routed design timed at 0.909 ns
     - 486fd0c
     - 3
     - routed, own slack by unit
     - -54.6
     - -6,478
     - 
     - 
     - 
     - 5,687
     - speed_grade.rst
   * - 1.3: 1.2's netlist, unchanged flow with the 1.3 constraints
     - before 3a59f25, 1.2's netlist
     - 3
     - global route
     - +17.4
     - 0
     - +15.0
     - 1 track
     - 
     - 5,653
     - speed_grade.rst
   * - 1.3: synthesis at 0.909 ns, 1.2's outline values, whole sign-off of
       the working build
     - before 3a59f25
     - 3
     - sign-off, FAIL on the bench's bypass run and record
     - +27.6
     - 0
     - +12.0
     - 4 tracks at global route
     - 0
     - 5,680
     - speed_grade.rst
   * - 1.3: the same with LVT for the lanes' arithmetic
     - before 3a59f25, trial setting not committed
     - 3
     - global route; utilization 55.43%
     - +22.9
     - 0
     - +15.0
     - 2 tracks
     - 
     - 5,841
     - speed_grade.rst
   * - 1.3: the same with a fence for each lane
     - before 3a59f25, trial setting not committed
     - 3
     - global route; utilization 55.74%
     - +16.8
     - 0
     - +15.2
     - 5 tracks
     - 
     - 5,896
     - speed_grade.rst
   * - 1.3 on 1.0's outline values, whole sign-off of the working build
     - 3a59f25
     - 3
     - sign-off, FAIL on the design check's 13 runs and record
     - +28.9
     - 0
     - +13.4
     - 6 tracks at global route
     - 0
     - 5,711
     - speed_grade.rst
   * - 1.3 in ``make signoff`` of a clean checkout, with 1.0, 1.1 and 1.2
     - 7cab907
     - 3
     - sign-off, OPEN on the bench's run bypass; 1.0 to 1.2 PASS
     - +28.9
     - 0
     - +13.4
     - 6 tracks at global route
     - 0
     - 5,711
     - speed_grade.rst
   * - 1.3 with its testbench patch in ``make signoff`` of a clean
       checkout, with 1.0, 1.1 and 1.2
     - b185101
     - 3
     - sign-off, PASS for all four releases, no pending row; 1.3's
       ``--release`` PASS
     - +28.9
     - 0
     - +13.4
     - 6 tracks at global route
     - 0
     - 5,711
     - speed_grade.rst
   * - 1.4: spare stage, spare flops left to the tree builder, spares
       free after detailed placement, whole sign-off of the working build
     - before 0aaeaeb
     - 3
     - sign-off, FAIL on the record only (no row yet); spare inventory
       FAIL on the routed design (clusters spread)
     - +24.7
     - 0
     - +11.8
     - not kept
     - 0
     - 5,775
     - spare.rst
   * - 1.4: spare flops on the leaves of their clock, spares fixed after
       detailed placement, whole sign-off of the working build
     - 5ff0d09
     - 3
     - sign-off PASS; every own measurement PASS
     - +33.4
     - 0
     - +12.0
     - 14 tracks at global route, 2 after repair
     - 0
     - 5,783
     - spare.rst
   * - 1.4 in ``make signoff`` of a clean checkout, with 1.0 to 1.3 and the
       metal-only rehearsal
     - ac7d1c7
     - 3
     - sign-off PASS for all five releases, no pending row; rehearsal
       PARTIAL with its 18 checks passed; 1.4's ``--release`` PASS
     - +33.4
     - 0
     - +12.0
     - 14 tracks at global route, 2 after repair
     - 0
     - 5,783
     - spare.rst
   * - 1.4.1: metal-only stage with the changed nets routed up to M4, every
       other net held, working build
     - before 5b9c264
     - 3
     - metal-only stage; whole sign-off FAIL on goals (figure names) and
       the record only; own DRC FAIL, two M4.S.5 markers in window (13, 6)
     - +33.4
     - 0
     - +12.0
     - 15 nets rerouted, none other
     - 2 new (own deck)
     - 5,783
     - spare_eco1.rst
   * - 1.4.1: changed nets on M2 and M3, working build
     - 5b9c264
     - 3
     - metal-only stage; sign-off drc PASS; own DRC PASS, no new marker in
       the 3 windows with changed shapes
     - +24.5 (stage)
     - 0
     - +12.1 (stage)
     - 15 nets rerouted, none other
     - 0
     - 5,783
     - spare_eco1.rst
   * - 1.4.1 in ``make signoff`` of a clean checkout, with 1.0 to 1.4 and
       the two rehearsals
     - d299473
     - 3
     - sign-off PASS for all six releases, no pending row; rehearsals
       PARTIAL with their checks passed; own DRC of the changed windows
       PASS; 1.4.1's ``--release`` PASS
     - +33.4
     - 0
     - +12.0
     - 15 nets rerouted, none other
     - 0
     - 5,783
     - spare_eco1.rst
   * - 2.0, first layout at DEPTH 2 (pairs as in 1.4)
     - before 6f3373c
     - 2
     - spare stage stopped: a tie cell in capture SRAM 3's pin channel 40.6 µm
       from the nearest cluster
     - 
     - 
     - 
     - 
     - 
     - 3,432 (synthesis)
     - d2.rst
   * - 2.0, spare column by the bank, reach past halos; whole sign-off
       (build/signoff/d2_try1)
     - before 6f3373c
     - 2
     - routed, sign-off 28 passed; routed utilization 55.20% and an SRAM
       clock buffer 20.9 µm from a cluster in the own checks
     - +35.2
     - 0
     - +12.8
     - 0
     - 0
     - 4,172
     - d2.rst
   * - 2.0, accumulator SRAM at the band's east end
     - before 6f3373c
     - 2
     - spare stage stopped: capture SRAM 2's clock pin 22.1 µm from a cluster
     - 
     - 
     - 
     - 
     - 
     - 
     - d2.rst
   * - 2.0, accumulator footprint centred, 358 rows
     - before 6f3373c
     - 2
     - routed; routed utilization 55.02%
     - +19.9 (flow)
     - 0
     - +12.2 (flow)
     - 0
     - 0
     - 
     - d2.rst
   * - 2.0, die width from the core area; whole sign-off
       (build/signoff/d2_try2)
     - d2c35cc
     - 2
     - routed, sign-off 29 passed, record not yet written; every own check
       PASS; views_check PASS with 3% reference allowance
     - +28.5
     - 0
     - +13.6
     - 0
     - 0
     - 4,172
     - d2.rst
   * - 2.0 in ``make signoff`` of a clean checkout, with 1.0 to 1.4.1 and
       the two rehearsals, 11,585 s
     - 129aa93
     - 2
     - sign-off PASS for all seven releases, no pending row, final DEFs of
       1.0 to 1.4.1 reproduced and 2.0's the same as the working build's
       (3a50fad2); 2.0's record written; every own check PASS; 2.0's
       ``--release`` PASS
     - +28.5
     - 0
     - +13.6
     - 0
     - 0
     - 4,172
     - d2.rst
   * - 2.0.1, metal-only stage, first route: the answer's net loses its
       load
     - before 0e4b2a6
     - 2
     - routed; 17 nets rerouted, M5, M6, V4 and V5 changed on ``_04958_``
       (four MISS lines)
     - +16.7 (stage)
     - 0
     - +13.7 (stage, FF)
     - 
     - 
     - 4,172
     - d2_eco1.rst
   * - 2.0.1, the read data register's D joined instead; whole sign-off
       with ``--record``, then ``--release``
     - 0e4b2a6
     - 2
     - routed; 19 nets, M1 to M4 and V1 to V3; sign-off PASS (29), record
       written, ``--release`` PASS (30); own proof of the routed netlist
       undecided
     - +28.5
     - 0
     - +13.6
     - 0
     - 0
     - 4,172
     - d2_eco1.rst
   * - 2.0 and 2.0.1 rebuilt in a clean clone with an empty build folder
       (``make d2_eco1_gds``)
     - 2875350
     - 2
     - routed; final DEFs the same as the working build's (3a50fad2,
       f650f382)
     - 
     - 
     - 
     - 
     - 
     - 4,172
     - d2_eco1.rst
   * - IR drop of 1.3, 1.4.1 and 2.0 at every phase of the chip's M8
       grid, 42 sign-off runs of ``--only ir`` on the released databases
     - after 2875350
     - 3 and 2
     - sign-off ir at SS: 3% held only in windows of the grid's phase, up
       to 4.41% outside them; own drop at FF within 1.66%
     - 
     - 
     - 
     - 
     - 
     - 
     - strap_phase.rst
   * - CI trial alone, steps one after another, each step timed
     - dfa443e
     - 2 and 3
     - ``make ci`` passed in 1,557 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - CI trial alone, every step side by side, with 2.0.1's model and bench
     - 314453b
     - 2 and 3
     - ``make ci`` passed in 876 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - ``make signoff_2.0.1`` in the clean clone, pulled to e69b4b1
     - e69b4b1
     - 2
     - sign-off PASS (30), record compared (25 of 25); every own step PASS
       but the direct proof (INCONCLUSIVE); 1,932 s
     - +28.5
     - 0
     - +13.6
     - 0
     - 0
     - 4,172
     - d2_eco1.rst
   * - CI trial alone, every step side by side, at the end of this work
     - 6cbec18
     - 2 and 3
     - ``make ci`` passed in 896 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - 2.0.1, capture stage, first route: bits 0 and 5 of the loaded profile
       from nets with M6 trunks
     - before 2f6790f
     - 2
     - routed; 37 nets rerouted, M5, M6, V4 and V5 changed on ``_05010_``
       and ``_00094_`` (eight MISS lines)
     - +16.7 (stage)
     - 0
     - +13.7 (stage, FF)
     - 
     - 
     - 4,172
     - d2_eco1.rst
   * - 2.0.1 with the capture stage on the first stage's result, whole
       sign-off with ``--record``, then ``--release``
     - 2f6790f
     - 2
     - routed; 56 nets against 2.0, M1 to M4 and V1 to V3; sign-off PASS
       (29), record written, ``--release`` PASS (30); own proof of the
       routed netlist EQUIVALENT
     - +28.5
     - 0
     - +13.6
     - 0
     - 0
     - 4,172
     - d2_eco1.rst
   * - figures of the interface description checked in scratch simulations
       at DEPTH 2 and 3
     - 77cc181
     - 2 and 3
     - capture end S + 517, load 5 and 9 cycles, 5 to 8 wait states,
       EST_STATUS in a replay, as written; wait states with ``hclk`` at
       exactly 400 MHz only
     - 
     - 
     - 
     - 
     - 
     - 
     - interface_figures.rst
   * - CI trial in a clean clone, run beside ``make signoff`` of another, with the
       CAPTURE testbench in it
     - b9e072f
     - 2 and 3
     - ``make ci`` passed in 800 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci.rst
   * - ``make signoff`` in a clean clone with an empty build folder, the
       eight releases and the rehearsals
     - b9e072f
     - 2 and 3
     - sign-off PASS for all eight levels with their records compared, final
       DEFs of 1.0 to 2.0 reproduced, 2.0.1's equal to the working build's
       (cbd8984d), every own step PASS; 6,421 s
     - +28.5 (2.0.1)
     - 0
     - +13.6 (2.0.1)
     - 0
     - 0
     - 4,172 (2.0.1)
     - d2_eco1.rst
   * - ``make wait_states`` in a clean clone, 409 runs on the RTL of 1.0, 1.3,
       1.4.1 and 2.0.1, ``hclk`` 400 to 25 MHz, ``clk`` 1.0 and 1.1 GHz
     - e4e8209
     - 2 and 3
     - all SWEEP PASS; isolated transfers 5 (register, low word) and 5 or 6
       (bank read, high word) with ``hclk`` just under 400 MHz, 4 to 8 over
       the sweep; probe fails as it must; 159 s
     - 
     - 
     - 
     - 
     - 
     - 
     - wait_states.rst
