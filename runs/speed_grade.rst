Release 1.3, the 1.1 GHz grade
==============================

Release 1.3 is a new implementation of the 1.2 RTL with ``clk`` at 0.909 ns
(specification, section Release 1.3: the 1.1 GHz grade). This record gives
how 1.2 times at the new period, what each implementation lever gave, and
the kept design beside 1.2.

Slack by unit and rank comes from scripts/slack_units.tcl (``make
fast_slack_units``), which times every endpoint at SS in func and groups the
worst path into it by lane rank, unit, SRAM pins, clock gate enables,
crossings and ports. A routed database is extracted with its clocks
propagated. A placed one is timed on estimated wires, with its clocks
propagated once it has a tree, so its figures are not the flow's own
global-route figures, which are given beside them. Endpoints number 5,633 on
a placed design and 10,694 once the scan inputs are stitched.

1.2 at 0.909 ns
---------------

1.2's routed database (``make signoff`` at 486fd0c), timed with the 1.3
constraints (``TIME_AT=1.3``), misses the period at 373 endpoints. The worst
path is 54.6 ps short, a weight product of lane 2 fed by lane 1's square.

.. code-block:: text

   slack_units: build/nlc_lp/final.odb, release 1.2 timed at 1.3, routed, extracted, clk period 909 ps
   group                      endpoints  failing   worst ps      tns ps    LVT    RVT   SLVT
   estimator                       1800       25      -43.7      -479.8     82     76     67
   lane 0 S1                        262       13      -49.6      -356.3     84     86     16
   lane 0 S2                        274        7      -11.2       -55.2     14     15      2
   lane 0 S3                        402       43      -30.0      -488.2    255    199     39
   lane 0 S4                         30        6      -11.0       -59.7     17     13      0
   lane 1 S1                        190       16      -44.3      -443.3     70     92      4
   lane 1 S2                        274       19      -13.7       -89.1     26     35      2
   lane 1 S3                        216       51      -48.4     -1038.1    170    223     28
   lane 1 S4                         30       14      -37.9      -341.5     37     27      3
   lane 2 S1                        190       15      -38.9      -274.7     99     84      7
   lane 2 S2                        274        9      -11.1       -54.1     29     19      3
   lane 2 S3                        216       66      -54.6     -1520.5    214    258     26
   lane 2 S4                         30       13      -35.4      -218.6     36     47      1
   lane 3 S1                        190       14      -46.3      -268.1     65     64     13
   lane 3 S2                        274        6       -3.1       -16.2     20      8      1
   lane 3 S3                        216       43      -39.9      -642.9    215    182     44
   lane 3 S4                         30       13      -23.7      -131.4     34     31      7
   failing endpoints: 373 of 10694
   cells of the design: LVT 12086 (29.8%), RVT 26432 (65.2%), SLVT 2038 (5.0%)
   cells on failing paths: LVT 1467 (46.2%), RVT 1448 (45.6%), SLVT 263 (8.3%)

Every lane rank from S1 to S4 fails, by 3.1 to 54.6 ps, as the rank report
of 1.0 predicted (2 to 52 ps). The estimator fails too, by 43.7 ps, on its
products into ``term_raw``, which the plan had not timed. Every other group
meets 0.909 ns: the lane coefficients (+168.9 ps), S0 (+164.1 ps), the bus
and registers (+86.7 ps), capture (+108.5 ps), the coefficient bank
(+156.2 ps), the paths into the SRAMs (+84.4 ps) and out of them (+506.0 ps),
the 26 clock gate enables (+131.6 ps) and the crossings into ``clk``
(+646.6 ps against their 909 ps bound). Of the 3,178 cells on failing paths,
46% are already LVT and 8% SLVT, against 30% and 5% in the whole design.
The share of the wires' own delay on the failing paths is under 1%, so the
paths are cell-bound.

Levers
------

Each lever was run to global route from the same floorplan, and judged by
the flow's worst setup slack at SS after its repair at global route (the
``9_grt func_ss`` line), the cell area, the hold buffers and the utilization
check on the 9_grt database. The flow's timing repair sizes cells and swaps
thresholds on every failing path, so its work at the new period is the first
lever. SLVT on the critical cones and sizing are what it does.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - lever
     - setup, global route
     - cell area
     - hold buffers
     - utilization
     - outcome
   * - none: 1.2's routed design at 0.909 ns
     - -54.6 ps (routed)
     - 5,687.0 µm²
     - 2,017
     - 54.81% routed
     - fails at 373 endpoints
   * - repair at the new period: 1.2's netlist through the unchanged flow
       with the 1.3 constraints
     - +17.4 ps
     - 5,652.5 µm²
     - 1,998
     - 54.61%
     - meets. The placement repair alone took the placed design from 5.0%
       to 13.1% SLVT and to +63.2 ps on estimated wires
   * - synthesis at 0.909 ns, on 1.2's outline values
     - +13.3 ps
     - 5,680.4 µm²
     - 2,086
     - 54.49% (53.04% placed)
     - kept as the form of the release. Routed +19.2 ps (router) and
       +27.6 ps at sign-off; the placed design stood 0.04 points inside
       the window
   * - LVT for the lanes' arithmetic: 15,190 lane cells swapped from RVT to
       LVT before placement
     - +22.9 ps
     - 5,841.3 µm²
     - 4,186
     - 55.43%, fails
     - not kept. +9.6 ps, but the faster cells doubled the hold buffers at
       FF, 152 µm² more, and the design left the window
   * - lane placement: an inclusive fence for each lane's cells in its
       column under the SRAMs
     - +16.8 ps
     - 5,895.8 µm²
     - 3,576
     - 55.74%, fails
     - not kept. Global-route wire length rose from 264,457 to 318,323 µm
       and legalization moved cells up to 81 µm, against 8.7 µm unfenced
   * - synthesis at 0.909 ns on 1.0's outline values
     - +16.1 ps
     - 5,710.7 µm²
     - 2,320
     - 54.95% (53.29% placed)
     - kept

Each lane takes the squares, cubes and samples of its neighbour at two
delays, and lane 0 takes lane 3's through the forward copies. Without
fences the placer keeps most of each lane under its pins and moves the cells
that take a neighbour's terms towards that neighbour. Part of lane 0 sits in
the middle of the strip between lanes 2 and 3, and part of lane 1 among
lane 2's cells (doc/images/nlc_fast_placed_units.png). The fences stretch
those nets across whole columns, which cost more wire and hold buffers than
the ranks gained.
The LVT trial shows the hold side of a faster cell: its register-to-register
paths in the lanes became short enough at FF that hold repair added 2,100
buffers. Clock skew was not used (design review, finding S2), and the tree
keeps its 20 ps bound.

The slack by unit of each run, the worst over the four lanes for the lane
groups (ps; the placed and global-route columns on estimated wires):

.. code-block:: text

   group                1.2 routed  1.2 netlist  synthesis  LVT lanes  fences     1.3 kept   1.3 kept
                        at 0.909    at GRT       at GRT     at GRT     at GRT     at GRT     routed
   lane S0                 164.1        76.5       137.4      133.6      89.9      136.6      164.7
   lane S1                 -49.6        23.9        19.2       25.0      -1.2       15.6       21.3
   lane S2                 -13.7        18.9        12.9       37.0      21.7       21.5       26.7
   lane S3                 -54.6        13.6        14.1       15.9       7.0       10.2       20.4
   lane S4                 -37.9         7.0        -3.7        3.8       7.6        5.6       32.9
   lane coefficients       168.9       194.2       139.1      177.3     147.2      212.8      247.8
   estimator               -43.7        29.7        26.4       23.4      37.9       16.4       27.0
   capture                 108.5       164.3       176.3      125.3     111.4      204.7      197.2
   coefficient bank        156.2       159.1       178.0      158.4      81.3      173.5      192.0
   bus and registers        86.7       134.3       162.8      137.3     126.4      192.9      165.3
   into SRAMs               84.4       125.6        71.4      109.8      70.8       33.1       87.7
   clock gate enables      131.6       168.3       144.7      155.8     135.8      169.4      162.2
   crossings into clk      646.6       596.7       567.5      568.8     625.4      581.8      617.0
   output ports            194.8       149.3       187.2      216.7     133.0      200.5      214.4
   failing endpoints         373           0           2          0         1          0          0

Outline
-------

1.3 grew by 1.142 from synthesis to its first routed database (4,972.0 to
5,680.4 µm²), as 1.0 did (1.144), and less than 1.2 (1.167). On 1.2's
outline values (growth 1.167, routed aim 54.9%) its core had 393 rows, and
the placed design stood at 53.04%, 0.04 points inside the window. 1.0's
values (1.144, 54.5%) give 392 rows, the die of 1.2 exactly, 165.24 by
110.16 µm, with 53.29% placed and 54.95% routed. The rows come in steps of
0.27 µm, and the two dies are neighbours, so no outline centres both ends
further. 1.3 keeps 1.0's values, which also put its pins and feed points
where 1.2's are.

1.3 beside 1.2
--------------

1.2 from ``make signoff`` at 486fd0c, 1.3 from ``make signoff`` in a clean
checkout of 7cab907 beside the project, with an empty build folder
(runs/excerpts/fast_signoff_full.txt, runs/excerpts/fast_own_checks.txt).
Power is the sign-off's at SS on the workload, each release at its own
clock. The standard cells' power is ``power_mw - macro_power_mw``, and the
energy per sample divides it by four samples a cycle.

=====================================  =======================  =======================
figure                                 1.2, 1.0 GHz             1.3, 1.1 GHz
=====================================  =======================  =======================
power_mw, workload, SS                 45.966 mW                51.063 mW
macro_power_mw                         32.736 mW                35.897 mW
standard cells                         13.230 mW                15.166 mW
clock network                          1.607 mW                 1.966 mW
sequential                             3.974 mW                 4.348 mW
combinational                          7.650 mW                 8.851 mW
leakage, all cells and SRAMs           0.991 mW                 1.066 mW
standard cells, energy a sample        3.31 pJ                  3.45 pJ
whole block, energy a sample           11.49 pJ                 11.61 pJ
standard-cell area                     5,687.0 µm²              5,710.7 µm²
hold buffers                           2,017, 169.6 µm²         2,320, 190.9 µm²
cells, LVT / RVT / SLVT                12,086 / 26,432 /        14,808 / 22,399 /
                                       2,038 of 40,556          3,535 of 40,742
share, LVT / RVT / SLVT                29.8% / 65.2% / 5.0%     36.3% / 55.0% / 8.7%
die                                    165.24 x 110.16 µm       165.24 x 110.16 µm
utilization, placed / routed           53.40% / 54.81%          53.29% / 54.95%
wire length                            188,273 µm               190,640 µm
setup, func, SS / FF                   +47.3 / +393.1 ps        +28.9 / +310.9 ps
setup, shift, SS / FF                  +4,701.9 / +5,352.2 ps   +4,814.5 / +5,376.8 ps
hold, func and shift, SS / FF          +36.7 / +12.8 ps         +36.0 / +13.4 ps
rank worst paths S1 to S4, routed      692.0 to 801.2 ps        662.4 to 748.7 ps
IR drop SS, VDD / VSS                  2.24% / 1.65%            2.44% / 1.80%
IR drop FF, VDD / VSS                  0.93% / 1.13%            1.16% / 1.23%
clock insertion, clk, SS / FF (mean)   290.5 / 178.4 ps         269.9 / 166.2 ps
clock skew, clk, SS / FF               16.4 / 20.9 ps           18.7 / 18.9 ps
clk chains                             701/702/702/701/         701/702/702/701/
                                       702/702/702              702/702/702
hclk chain                             141                      141
=====================================  =======================  =======================

The standard cells draw 4.2% more energy a sample than in 1.2, and 14.6% more
power. The clock and register power follow the clock, and the logic draws
more because 4,219 more cells are LVT or SLVT and 303 more hold buffers sit
on the short paths. Leakage of the standard cells rose from 0.218 to
0.293 mW (own breakdown, ``make fast_power``). The SRAMs' power comes from
their typical-only Liberty views at the new clock, so it is an estimate.

The cell area grew by 23.7 µm² over 1.2, within the 183 to 270 µm² that the
die slot leaves (design review, finding S1), and the die is 1.2's. The least
rank worst path, 662.4 ps, keeps 117 ps over the 545 ps floor. The clock
tree is shorter than 1.2's by 20.6 ps at SS, and its skew stays under the
20 ps bound of the tree builder at both corners.

The testbench at 0.909 ns
-------------------------

The first sign-off of 1.3 (the working build, before the outline change)
passed every check of the layout, timing, power and IR drop with 27.6 ps of
setup slack, but its bench failed the run ``bypass``:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 632 s
           fail run/test=bypass: BENCH FAIL no hclk edge at the phase of the timed transfers,
           after: ERROR at 5057.610 ns, cycle 5557: no hclk edge at the phase of the timed transfers
   ERROR coverage     1 of 2 items passed, 652 s
   ERROR mutants      0 of 1 items passed, 930 s
   FAIL  gatesim      22 of 24 items passed, 982 s

The fault was in the testbench, not the design (design review, finding
S3). 1.2's testbench times its EVENTS accesses in the run ``bypass`` from
an ``hclk`` edge at the ``clk`` phase of the first one, and searched at most
64 ``hclk`` edges for it, within a thousandth of the set period. The
simulator's 1 ps grid makes 0.909 ns a period of 0.910 ns, and with
``hclk`` at 2.5 ns that phase recurs only every 91 ``hclk`` edges, so the
second access aborted the run before any check of the design. At 1.0 ns it
recurs every 2 edges. ``make signoff`` at 7cab907 left the run and the
checks behind it open in signoff/pending, with a stand-in at 0.900 ns.

1.3's own testbench patch, eco/nlc_fast_tb.patch, applied after 1.1's and
1.2's in 1.3's copy, changes only that search (Testbench, section Release
1.3). It takes the phase of an ``hclk`` edge in grid steps from the last
rising ``clk`` edge, and bounds the search by the recurrence of the two
periods as they run, clk / gcd(clk, hclk) edges, aborting with its message
where no edge at the phase lies within it. No check, expected value,
tolerance of a check, run list or watchdog changes. The runs that show it,
each on the files of b185101 (runs/excerpts/fast_tb_sameness.txt,
fast_bypass_periods.txt and fast_tb_probes.txt):

- Sameness, ``make fast_tb_sameness``: 1.2's twelve runs at 1.0 ns on the
  1.2 RTL give the same verdict and the same count of checks with 1.2's
  testbench and the patched one:

  =======================  ========  ==============
  run                      verdict   checks, both
  =======================  ========  ==============
  workload                 PASS      200,814
  bypass                   PASS      38,182
  compute_reset            PASS      132,762
  bus_reset                PASS      227,044
  bus                      PASS      101,191
  profile_race             PASS      364,828
  calibration              PASS      363,145
  estimator                PASS      211,818
  vectors                  PASS      26,681
  bus_reset, seed 2        PASS      227,044
  compute_reset, seed 3    PASS      132,763
  reset_values             PASS      202,849
  =======================  ========  ==============

- Reach, ``make fast_bypass_periods`` on the 1.3 RTL and ``make
  fast_bypass_periods_final`` on 1.3's routed netlist: ``bypass`` passes at
  each period with a latency of 5 cycles with correction and in bypass, on
  both with the same checks. The run time is the simulated time at the end
  of the run, which the watchdog bounds at 1 ms, and the wall time of the
  RTL and the routed netlist:

  =========  ============  ==============  ========  ==========  =============
  clk set    clk on grid   phase recurs    checks    simulated   wall, RTL /
                                                                 netlist
  =========  ============  ==============  ========  ==========  =============
  0.909 ns   910 ps        every 91 edges  56,014    12 µs       0.2 / 4.2 s
  0.900 ns   900 ps        every 9         40,044    8 µs        0.3 / 3.0 s
  0.998 ns   998 ps        every 499       165,562   37 µs       1.0 / 13.3 s
  0.999 ns   1,000 ps      every 2         38,182    8 µs        0.2 / 2.9 s
  =========  ============  ==============  ========  ==========  =============

  The clock toggles every half period rounded to the grid, so its period
  runs as an even number of ps, and 0.999 ns runs as 1.000 ns. Of the
  periods on the grid from 0.900 to 1.000 ns, 0.998 ns has the longest
  recurrence, 499 edges, and so stands for the phase that recurs least
  often.

- Seen to fail, ``make fast_tb_probes``: the patched run at 0.909 ns fails
  on two faults planted in copies of the RTL by scripts/plant.py, lane 2's
  saturated bit never setting (five checks fail, among them "lane 2 limited
  for one cycle with the bus idle: read 00000000 from 001c, expected
  00000080") and a clear winning against a raise in the same cycle ("lane 3
  raised 0 cycles from the cycle of a clear: bit reads 0, expected 1"), and
  with the search's bound cut to half the recurrence it aborts at
  5,010 ns with "no hclk edge at the phase of the timed transfers in 45 hclk
  edges (clk 910 ps, hclk 2500 ps)" instead of running on. The table
  writer, scripts/bench_runs.py, failed as it must on two manual bad inputs,
  the patched bench compared with a faulty one and a probe judged against
  another fault's message.
- Mutants: the mutants drawn in nlc_fast's sign-off of the run below are
  nlc_lp's of the same run, with the same verdicts (of 32 in the draw
  ``all``, 27 caught, 3 surviving and 2 equivalent; of 22 controls, 20
  caught, one equivalent and one set aside by rule), so none survives in
  1.3 that 1.2's bench kills, and the patch adds no test.

Sign-off of 1.3
---------------

``make signoff`` in a clean checkout of b185101 beside the project, with an
empty build folder, built the four releases in 4,493 s and gave SIGNOFF
PASS for ``nlc`` (29 checks, record 20 of 20), ``nlc_eco1`` (30, record
20 of 20), ``nlc_lp`` (30, record 21 of 21) and ``nlc_fast`` (29 checks;
its 18 figures written again to runs/signoff.csv with the same values), with
no pending row (runs/excerpts/release_four_signoff.txt and
fast_signoff_full.txt). In nlc_fast's sign-off the bench passed 16 of 16,
gatesim 24 of 24, coverage 3 of 3 (lines 100.0%, branches 98.4%) and
mutants 2 of 2 (90.0% of the draw ``all``, 100% of the controls). The
final DEFs of the four releases are those of the run at 7cab907 (MD5 1.0
797de5c9, 1.1 d9fbf86e, 1.2 27b0bf9e, 1.3 77a4302a), and every figure of
1.3's database in this record stands as before: the patch changes the
testbench only, which no stage of the layout reads.
``signoff run signoff/nlc_fast.toml --release`` on the same build, which
takes no item as open, gave SIGNOFF PASS with 30 checks passed, record 20
of 20 among them, in 790 s (runs/excerpts/fast_release.txt).

Views
-----

The first 1.3 views read the hold path to ``ahb_hreadyout`` at SS 0.07 ps
better than the sign-off, although the views widen the reference arrivals
by 2% of the mean, and ``make views_check`` failed on it. 1.3's settings
widen them by 3%, and the check passed.

Failed, open or not run
-----------------------

- The patched search measures ``hclk``'s period from the first two edges
  of each search and ``clk``'s from its last two rising edges, so it
  assumes steady clocks, as every run of the bench drives them. Periods
  with an odd number of ps, such as 0.999 ns as set, can't be reached with
  the clock generator's two equal halves and were not run.
- The sameness run compares the verdict and the count of checks of each
  run, not each checked value. The probes plant faults in the EVENTS
  register only; a bypass latency off by one cycle was not planted, since
  no single line of the RTL makes it.
- ``make fast_tb_sameness`` and ``make fast_tb_probes`` ran once, on the
  files of b185101, and are in neither ``make signoff`` nor CI;
  ``make fast_bypass_periods_final`` runs in ``make signoff``.
- The routed utilization, 54.95%, lies 0.05 points inside the window of
  54% within one point, and the placed one, 53.29%, 0.29 points. A change
  that adds hold buffers can move 1.3 out of the window.
- The LVT and fence trials were run to global route only, and were judged
  there. The routed slack of the kept design is 12.8 ps better than its
  global-route slack, so those two trials may have routed better than
  their global-route figures; both left the utilization window first.
- No path needed the RTL to change, so 1.3 has no RTL patch and no proof
  of a restructured rank. The sign-off's equivalence check proves the
  synthesized netlist equal to the 1.3 copy of the RTL, which is 1.2's, and
  ``make fast_equiv`` proves the placed netlist equal to it (in CI).
- The paths into and out of the SRAMs, the power and the IR drop rest on
  SRAM models with a typical timing view and no power view of their own,
  scaled for the IR drop to 3.3 and 1.1 mW as the limits give.
- The sign-off's DRC runs on 41 of the die's 204 windows, as for 1.2.
- slack_units.tcl's placed and global-route columns are on estimated
  wires and clocks, and are not the flow's own global-route slack.
