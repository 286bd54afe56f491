Whole sign-off of the routed design
===================================

Whole runs of ``signoff run signoff/nlc.toml`` were made on the routed
design at DEPTH 3, first on the outline of a 1.5:1 core and then, for
release 1.0, on a 1.5:1 die. The excerpts in excerpts/ (signoff_full.txt,
own_checks.txt, rank_delay.txt, release.txt) and the figures in
signoff.csv are from the last, the clean-checkout run at dd0749b. The
clean-checkout run at 39f7319 is in excerpts/release_make_signoff.txt.

First run
---------

The first run (at e0095d1) ended SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.6898 % (at most 3), 29.5 mV at u_estimator.u_accumulators.u_macro (66.917, 104.352)
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at constraints/nlc_func.sdc:73, ...:74
   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...

The worst supply point was the 32x46 SRAM's VDD pin. The SRAM is 6 µm wide,
and the core's M5 straps, 5.4 µm apart, crossed its M4 rails once, so its
current went through one column of vias. The top rows of cells were 2.6% down,
because the topmost feed points stood 14 µm below them. The M5 straps over
the SRAMs were set 2.16 µm apart and the M7 straps of each rail 10.8 µm apart
(f163009), with feed points at every crossing of the chip's M8 straps.

The scan ports had false paths in func, but with scan_en held at 0 no path
starts at scan_in, so the exceptions matched nothing, and sign-off wants
every port constrained. They now take port delays on the clock of their
chain (47b33b7). The next run (at 719d607, ``make signoff``) failed only its
sdc check, because the limits
gave these ports no budget in func; the configuration now gives the lane
ports' budget to chains 0 to 6 and the AHB-Lite budget to chain 7 (the
specification, section Clocks and modes).

Signed-off run
--------------

The run at c986dca gave SIGNOFF PASS with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable (record because
the run wrote runs/signoff.csv).

=========================  ==================  ===================
figure                     before (first run)  after
=========================  ==================  ===================
setup, func SS             +48.7 ps            +32.0 ps
setup, func FF             not read            +413.1 ps
setup, shift SS            not read            +4,099 ps
hold, worst (func FF)      +13.0 ps            +11.5 ps
IR drop VDD, SS            4.69%               2.21% (13.9 mV)
IR drop VSS, SS            passed              2.09% (13.2 mV)
IR drop at FF (own)        not run             VDD 0.92%, VSS 1.20%
power, workload, SS        48.2 mW             48.1 mW
clk insertion SS, skew     not read            245 ps, 17.3 ps
port-register skew         not read            10.9 ps
clock slew at TT           not read            34.9 ps (limit 60)
utilization                not read            53.8%
standard-cell area         5,769 µm²           5,734.5 µm²
die                        not read            165.8 x 112.3 µm
wire length                193,000 µm          193,668 µm
router violations          0                   0
DRC markers judged         0                   0 (16,760 in stock rules)
=========================  ==================  ===================

Sign-off's other checks passed on both runs: bench, gate simulation of both
netlists from three random starts and all ones, coverage (100% of lines,
99.7% of branches), mutants (28 of 30, and 20 of 20 in control), equivalence
of the final netlist with the synthesized one and with the RTL, crossings,
structure, placement, grid, macros, routing, LVS and DRC (on 41 of 204
windows, as the command draws them). Antennas are not applicable on ASAP7.

The routed ranks of the lane datapath lie between 729 and 814 ps at SS on
extracted wires, against the floor of 600 ps and the period.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of 39f7319, with its build folder empty,
rebuilt the design from the RTL to GDS in about four minutes and ran every
own measurement and the whole sign-off in 20 minutes in all. It gave
SIGNOFF PASS with 29 checks passed, record among them (every main figure
within 2% of signoff.csv), and the own measurements passed with the same
figures as above (excerpts/release_make_signoff.txt).

Release 1.0 on the new outline
------------------------------

After the outline was set at 1.5:1 on the die (outline.rst), ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of dd0749b with an empty build
folder, about 20 minutes in all. It gave SIGNOFF PASS with 28 checks passed,
lock among them, and wrote the new figures to signoff.csv (record not
applicable). Every own measurement passed on the same database, the views
check and the port timing of the timing models among them
(excerpts/signoff_full.txt, excerpts/own_checks.txt,
excerpts/rank_delay.txt). ``signoff run signoff/nlc.toml --release`` on the
same build then gave SIGNOFF PASS with 29 checks passed, record among
them, every main figure within 2% of the new signoff.csv
(excerpts/release.txt).

=========================  ===================  ===================
figure                     39f7319              dd0749b
=========================  ===================  ===================
setup, func SS / FF        +32.0 / +413.1 ps    +47.0 / +412.0 ps
setup, shift SS / FF       +4,099 / +5,054 ps   +4,652 / +5,284 ps
hold, SS / FF              +37.3 / +11.5 ps     +36.3 / +13.0 ps
IR drop SS, VDD / VSS      2.21% / 2.09%        2.26% / 2.15%
IR drop FF, VDD / VSS      0.92% / 1.20%        1.11% / 1.11%
die                        165.8 x 112.3 µm     166.05 x 110.70 µm
utilization                53.8%                54.62%
standard-cell area         5,734.5 µm²          5,748.7 µm²
ranks S1 to S4             729 to 814 ps        698 to 802 ps
bench runs together        36 s                 45 s
=========================  ===================  ===================

After the release commit (5fcf266), ``make signoff`` and ``make views`` in
another fresh clone with an empty build folder gave SIGNOFF PASS with 29
checks passed, record among them, every own measurement passing, and a
final DEF identical to the one of dd0749b. All 103 figures of the report
equalled those of the dd0749b run but the bench's simulation time (45.9 s
against 44.6 s), and so did the views' sizes and the read-back slacks.

The bench now holds the run reset_values in place of the third repeat of
bus, and the machine was loaded by other runs, so the bench time is not
comparable between the two.

What rests on estimates
-----------------------

The SRAMs have a typical timing view only, so every path into or out of them
is an estimate with a 10% derate, and their power is the specification's
3 mW and 1 mW added to what their Liberty states. The kit has no layout of
the SRAMs, so DRC and LVS take them as their LEF pins. The activity for power
comes from the testbench's workload without cell delays, so glitch power is
left out.
