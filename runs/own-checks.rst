Own checks on bad inputs
========================

Each own check was run once on a damaged input, to see that it fails. The
damaged databases were made in a scratch folder from the placed design of
the first placement (depth.rst), by moving, resizing or turning objects in
a router session; none of them is kept. Every run below ended with exit 1
and the line shown.

=================  ==========================================  ===========================================
check              damaged input                               what it printed
=================  ==========================================  ===========================================
rank_delay         lane 0's S1 registers moved to the          FAIL rank_delay: lane 0 S1, lane 0 S2
                   north-east corner                           outside 600 ps to the period (S1 at
                                                               1143 ps, slack -313 ps)
rank_delay         a database path that does not exist         FAIL rank_delay: can't read the placed
                                                               design: ORD-0007
fanout             20 extra loads on one result register       FAIL fanout: 1 lane registers drive more
                                                               than 16 loads, up to 22
utilization        the floorplan database, with no cell        FAIL utilization: ... is not placed
                   placed
slvt_share         every cell swapped to its SLVT twin         FAIL slvt_share: SLVT is 100.0% of the
                                                               cells, over 32%
floorplan_check    the coefficient bank turned to R180         FAIL floorplan_check: ... stands in R180,
                                                               not N (R0) or FN (MY)
floorplan_check    a pin-order file with two result bits       FAIL floorplan_check: lane2_result[3] is
                   of lane 2 swapped                           out of order on the south edge
make equiv         one XOR2 of lane 1's weighting logic        INCONCLUSIVE (exit 2) after 481 s; the
                   changed to XNOR2 in a copy of the netlist   target fails
make early         the lane input budget cut from 400 to       FAIL sdc ... [0, 0.2] ns as written at SS
                   200 ps in a copy of the constraints         (min at most 0, max at least 0.4)
=================  ==========================================  ===========================================

The equivalence run on the damaged netlist found no counterexample within its
budget and ended with no answer, which the target counts as a failure. A
quicker refusal of a real fault was not seen.

Checks added or tightened for release 1.0
-----------------------------------------

The utilization and floorplan checks were tightened to one point of
utilization and 0.5% of aspect ratio on the die, and four checks were added.
Each was run on a damaged input as below (exit 1 unless noted). The thinned
database was written from the placed design at b54ae00 by deleting cells
worth 520 µm² in a router session, and the damaged views were copies of the
views of the design at 39f7319.

=================  ==========================================  ===========================================
check              damaged input                               what it printed
=================  ==========================================  ===========================================
utilization        the routed design at 39f7319 (die 1.476:1)  FAIL utilization: die aspect 1.4764:1 is
                                                               not within 0.5% of 1.5:1
utilization        placed design thinned to 50.4%              FAIL utilization: utilization 50.39% is
                                                               not within 1.0 point of 54%
floorplan_check    the routed design at 39f7319                FAIL floorplan_check: ... die aspect
                                                               1.4764:1 is not within 0.5% of 1.5:1
floorplan_check    placed design thinned to 50.4%              FAIL floorplan_check: ... utilization
                                                               50.39% is not within 1 point of 54%
scan_plan          settings with chains {clk 6 hclk 2}         FAIL scan_plan: 3 misses, first: the
                                                               settings plan chains {clk 6 hclk 2}, not
                                                               {clk 7 hclk 1}
scan_plan          specification table with chain 7 at 140     FAIL scan_plan: ... the specification
                                                               gives ... 140 on hclk
scan_plan          chain file whose chain 7 ends on a          FAIL scan_plan: 1 misses, first: chain 7
                   synchronizer's first stage                  ends on the first stage ...stage1...
views_check        LEF with two south pins swapped             FAIL: 2 pins differ from the database,
                                                               south order broken at position 110
views_check        VDD pin moved to M8                         FAIL: shapes on M8, not on M7 alone
views_check        FF SPEF deleted                             FAIL: view nlc_ff.spef is missing or empty
views_check        SDC view that sources the sign-off's        FAIL: reaches outside the views
                   procedures
views_check        SS SDC view used at FF                      FAIL: setup and hold outside the tolerance
port_timing        the func SDC of constraints/, which has     FAIL port_timing: no mean clock arrivals
                   no arrivals                                 in constraints/nlc_func.sdc
port_timing        the SS timing model cut at 300 kB           FAIL port_timing: 4 ports of lane samples,
                                                               dither bits have arcs on clk, not 52
=================  ==========================================  ===========================================


Checks added or tightened for release 1.1
-----------------------------------------

rank_delay, fanout and scan_plan tell the release from the database and on
1.1 require the new registers and the 1.1 chain table. views_check compares
the port paths of the views with the sign-off's and holds 1.1's outline and
pins to 1.0's database. The ECO's own proof and limit-select search were
tried on damaged netlists. Each run below ended with exit 1, or with exit 2
where the proof gave no answer, and the line shown.

=================  ==========================================  ===========================================
check              damaged input                               what it printed
=================  ==========================================  ===========================================
rank_delay         ECO database with the four ``saturated``    FAIL rank_delay: lane 0 has no saturated
                   flops deleted                               register, which a release 1.1 database
                                                               must hold
fanout             16 extra loads on lane 0's ``saturated``    FAIL fanout: 1 lane registers drive more
                                                               than 16 loads, up to 18
scan_plan          ECO chain file with two 1.0 flops of        FAIL scan_plan: 1 misses, first: chain 3
                   chain 3 swapped                             leaves 1.0's order at its 1.0 flop 100
scan_plan          1.1 table with chains 0 and 1 at 703 and    FAIL scan_plan: 3 misses ... differ by 3
                   700                                         flops, more than one
scan_plan          1.0 table with every clk chain at 699       FAIL scan_plan: ... the longest chain on
                                                               clk grew from 699 to 702 flops, by more
                                                               than two
scan_plan          1.0 database under the ECO's target         FAIL scan_plan: build/nlc/final.odb is of
                                                               release 1.0, not 1.1
eco_scan_flush     ECO netlist with 1.0's chain order          flush FAIL: chain 0 ... first known output
                                                               at cycle 702, 730 mismatches
eco_reset_xprop    ECO netlist with lane0_result[0]'s          xprop: 560 unknown or floating output
                   output buffer driven from 1'bx              bits after the release
views_check        1.0 views as released, port delays from     FAIL views_check: 109 of the checks
                   the mean clock arrival                      missed, up to 24.13 ps better (from
                                                               scan_en, shift at SS)
views_check        FF func view with the lane input -max       FAIL views_check: 3 of the checks missed
                   cut by 5 ps                                 (lane0, lane2 and lane3 dither)
views_check        base DEF with lane0_sample[0] moved 36 nm   FAIL views_check: 1 pins differ ...
                                                               first lane0_sample[0]
port_timing        SDC views of 1.0 as released, with mean     FAIL port_timing: no clock arrivals of
                   arrivals only                               clk and hclk in .../nlc_func_ss.sdc
eco_proof          ECO netlist with lane 2's overflow term     INCONCLUSIVE (exit 2) after 583 s; the
                   taken uninverted                            target fails
=================  ==========================================  ===========================================

The 5 ps cut of the lane input delay failed only the dither buses, because
the sample buses were already 5.3 to 5.9 ps pessimistic. As for 1.0, the
equivalence proof found no counterexample on the damaged ECO netlist within
its budget and gave no answer, which its target counts as a failure. The
reset run on the ECO netlist passes with lane 0's ``saturated`` input
unknown, because its testbench never reads EVENTS, so it does not see the
new flops (runs/eco1.rst).

Release 1.2
-----------

The own checks that release 1.2 added or changed were each run on bad
inputs, in scratch copies of the databases and files, during the work on
1.2. Every check that tells releases apart (rank_delay, fanout,
utilization, slvt_share, floorplan_check, scan_plan, clock_skew) failed on
1.1's routed database given ``CHECK_RELEASE=1.2`` and on 1.2's given
``CHECK_RELEASE=1.1``.

=================  ==========================================  ===========================================
check              bad input                                   outcome
=================  ==========================================  ===========================================
scan_plan          specification with the 1.2 chains 3 and 4   FAIL scan_plan, the split gives another
                   swapped, and without a 1.2 table            table
rank_delay         1.2 database with lane 2's                  FAIL rank_delay, the lane lacks a gate
                   ``u_active_high_gate`` deleted
clock_skew         1.2 database with one flop moved under      FAIL clock_skew: 8 limits missed
                   lane 1's gate and one SRAM onto another's
                   gate
clock_skew         a gate enable tied to a late net            FAIL clock_skew, enable setup missed by
                                                               110.1 ps
utilization,       the first routed 1.2 trials, 55.38% and     FAIL utilization: utilization 55.13% is
floorplan_check    55.13%                                      not within 1.0 point of 54%
feed_points        no M7 box, one VSS strap cut to 50 µm, no   FAIL feed_points: VSS has no M7 straps;
                   database                                    VSS point (158.760, 64.800) um lands on no
                                                               M7 strap
views_check        two south pins swapped, a port renamed and  FAIL views_check in each case
                   turned, 1.2 held to 1.1's outline, an
                   unknown keep value
gated_hold         1.0 database without the three hold         FAIL gated_hold: 2 misses (-20.7 ps in
                   buffers from scan_in[4]                     shift and func at FF)
gated_hold         the clock pin of ``u_profile_gate`` cut     FAIL gated_hold, 18 registers unclocked
gated_hold         the clock arc of ``u_bus_gate`` disabled    FAIL gated_hold, 63 registers unclocked in
                   in a copy of the shift constraints          shift only
power              a missing activity file; half of the        FAIL power: can't read the activity; covers
                   activity file                               50.1% of the pins, under 90%
activity run       the harness with ``+test=bypass``           the workload window never opened, exit 1
lp_rtl_proof       1.2 netlist with the SRAM clock gates       NOT-EQUIVALENT, exit 1
lp_rtl_proof       shadow gate enable without the reset term   INCONCLUSIVE, exit 2, the target fails
nlc_gating_tb      RTL copies with the shadow row select       each fails the run written for it
                   inverted, the active gate opened by
                   shadow writes, the active gate without
                   the reset, the SRAM gate on writes alone
=================  ==========================================  ===========================================

Two cases did not fail as first planned. Tying a clock gate's test enable
to 1 does not leave its registers unclocked in the router's timer, whose
ICG view passes the clock while ENA or SE is high, so gated_hold cannot show
the mechanism of review finding R9 that way and was failed by the cut clock
pin and the disabled arc instead. A shadow gate without the reset term
changes no output, because the loader rewrites every shadow row before a
swap can use it, so the gating testbench passes on it and only the proof
fails. The rule of clock_skew that no SRAM may sit alone behind a gate
replaced the rule of the SRAM-gated trials. On a copy of the routed 1.2
database of 486fd0c with an ICG put in front of lane 0's capture SRAM,
enabled by its chip enable, it gave ``miss: bad_sram_gate clocks SRAM
u_capture.lane[0].u_ram.u_macro alone`` and ``FAIL clock_skew: 3 limits
missed``, the other two being the SRAM's clock arrival, 168.3 ps from the
registers' mean at SS and 74.4 ps at FF.
