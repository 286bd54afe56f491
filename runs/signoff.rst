Whole sign-off of the routed design
===================================

Three whole runs of ``signoff run signoff/nlc.toml`` were made on the routed
design at DEPTH 3. The last, with ``--record``, gave SIGNOFF PASS; its lines
are in excerpts/signoff_full.txt and its figures in signoff.csv. The own
measurements on the same database are in excerpts/own_checks.txt and
excerpts/rank_delay.txt.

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

What rests on estimates
-----------------------

The SRAMs have a typical timing view only, so every path into or out of them
is an estimate with a 10% derate, and their power is the specification's
3 mW and 1 mW added to what their Liberty states. The kit has no layout of
the SRAMs, so DRC and LVS take them as their LEF pins. The activity for power
comes from the testbench's workload without cell delays, so glitch power is
left out.
