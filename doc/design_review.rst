Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. Each finding below was shown with a
failing case, and the plan or the specification now carries its fix. A second
reading of the plan added cases S1 to S6. No requirement was eased.

The last column names the test or run that covers the finding. Bench runs are
those of the top-level testbench (tb/README.rst), and model tests those of
the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The estimator wrote the lanes' shadow registers while the loader
       filled them with another profile. Two lanes ended with one profile and
       two with the other, and the next strobe applied the mix.
     - high
     - The loader is the only writer of the shadow registers. After a step
       the estimator requests a reload, carried out only if its profile is
       still active and nothing loads or is pending. A next-profile write
       cancels the request.
     - bench run ``profile_race``
   * - R2
     - With one error e = s y - A, a correct x² coefficient is pushed away
       and the cube never converges.
     - high
     - One error for each delay, terms computed without dither, and each
       coefficient stepped by the correlation whose mean follows its own
       error (specification, section Background estimator).
     - model tests LinearConverterTest and ConvergenceTest
   * - R3
     - Clock gates whose enables come from control in reset never pass the
       reset edge, so coefficients survive a compute reset.
     - medium
     - Every gate's enable includes its domain's synchronized reset.
     - bench run ``compute_reset``; four-state run of the routed netlist
       (``make reset_xprop``)
   * - R4
     - The strobe that applies a stepped profile also starts the next
       capture, so every block was marked invalid.
     - medium
     - A swap at the starting strobe belongs to the capture; only a swap at a
       later strobe makes the block invalid.
     - bench run ``calibration``
   * - R5
     - The split and merge rules for pipeline ranks left no legal form for a
       rank placing between 0.97 and 1.2 ns.
     - high
     - Ranks stay between 600 ps and about 880 ps and are rebalanced with a
       neighbour. A rank is added only when two neighbours need more than
       about 1,760 ps.
     - own rank-delay script on the placed design
   * - R6
     - The slave released hresetn through a synchronizer, so a write in the
       first cycle after release completed OKAY and was never performed.
     - high
     - hresetn is used directly as a synchronous reset on hclk and timed as
       an hclk input.
     - bench run ``bus_reset``
   * - R7
     - After an hclk-only reset the old acknowledge completed a new read with
       stale data, and IDLE transfers were held.
     - high
     - Request, address and data are cleared only when the clk side is known
       idle; after release no handshake starts until a refilled synchronizer
       shows it idle. IDLE and BUSY get a zero-wait OKAY.
     - bench run ``bus_reset``
   * - R8
     - An asynchronously asserted reset reached address flops one edge before
       chip enable and overwrote row 0.
     - high
     - Both resets assert and release on clock edges.
     - bench run ``compute_reset``
   * - R9
     - With scan_en held at 1 in shift mode the timer passed no clock through
       the clock gates, and hold into gated registers went unrepaired.
     - medium
     - scan_en is free in shift mode with its 4.0 ns budget.
     - sign-off's slack check in mode shift at SS and FF on the routed
       design
   * - R10
     - The estimator's slot between the capture SRAMs of lanes 1 and 2 had a
       local utilization of 117%.
     - medium
     - Capture SRAMs stand back to back in pairs; the estimator fills the
       north band between the pairs.
     - placement density map and the own utilization script
   * - R11
     - The square and cube registers of S2 fed 20 loads.
     - medium
     - One copy of each for each lane that reads it.
     - own fanout script after placement
   * - R12
     - Five register ranks were counted as a latency of four.
     - medium
     - Latency is counted in register ranks from port to port: 5.
     - bench figure latency_cycles on the RTL, and sign-off's gate
       simulation of the bench on both netlists
   * - R13
     - The register that carries lane 3's sample to lane 0 has only a wire in
       front of it, far below the 600 ps floor.
     - medium
     - None needed: the floor applies to a rank's worst path, and the
       register belongs to rank S1.
     - own rank-delay script names each rank's endpoint
   * - S1
     - With terms computed from x - sD, the estimator settles at three times
       the correct cubic coefficient, because the distorted sample still
       carries dither.
     - high
     - Terms are computed from the corrected result with its dither removed,
       at every delay.
     - model test ConvergenceTest: coefficients settle within 0.98 to 1.02
       of the least-squares inverse
   * - S2
     - A plain 1% gain error in one sub-converter creates a false cubic
       correction through the nominal gain A.
     - high
     - Each lane and delay subtracts its measured mean of s y; the lane's
       delay-zero mean is the dither gain used to clean the terms.
     - model test GainErrorTest
   * - S3
     - Rounding each block's step to whole LSBs discards a correction that is
       smaller than the noise of one block.
     - high
     - Only the applied amount leaves the accumulator; the remainder carries
       to the next block of the same profile and is cleared when the profile
       changes.
     - model test RemainderCarryTest
   * - S4
     - An hclk reset one cycle after the request rose cleared the held
       address and data while the clk side sampled them.
     - high
     - The held request, address and data are kept until the handshake
       completes or the clk side is proven not to have seen the request.
     - bench run ``bus_reset`` (an hresetn pulse at every phase of the
       handshake)
   * - S5
     - A second capture overwrote the block that the estimator was
       replaying.
     - high
     - An arm is held until the estimator has finished, then starts at the
       next strobe. CAPTURE shows the estimator busy.
     - bench runs ``calibration`` and ``estimator``
   * - S6
     - With bypass on, or after a compute reset, the estimator stepped stored
       coefficients that did not correct the captured samples.
     - high
     - A block is invalid if bypass was on in any cycle or the active
       profile was not clean.
     - bench run ``estimator`` (bypass, bank write, rst_n before the
       capture)

Release 1.1
-----------

The ECO that adds the lane saturation events was reviewed once, before any
of its work, against the requirements, the plan and the released 1.0
design, by working cases at limits, errors and mode changes and against the
budgets. Each finding was checked against the 1.0 RTL and its run records,
and the plan now carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A copy of each new ``saturated`` flop's input cone from the patched
       netlist copies the lane's sum tree, because the overflow depends on
       every bit of the total: 1,200 cells or more, against about 65 µm² of
       cells that the utilization window leaves on the routed 1.0 design.
       The copies would also load the S3 registers a second time.
     - high
     - Each ``saturated`` flop is fed from 1.0's own limit select, found in
       the routed netlist by simulation and proved by equivalence. A goal
       bounds the cells added.
     - ``make eco_checks`` (utilization 54.66%); sign-off goals of
       nlc_eco1 (54 cells added); sign-off equiv and rtl and
       ``make eco_equiv_final`` on the ECO netlist
   * - E2
     - With the new bits on the gated register clock, a lane that saturates
       for one cycle with no bus transfer and no other event opens no
       register clock gate, so its bit is never set.
     - medium
     - The event bits are flops on the ungated ``clk``, loaded every cycle.
       1.0's register clock gate and its enable are unchanged.
     - bench run ``bypass`` of release 1.1: each lane saturates alone for
       one cycle with the bus idle and no other event, then EVENTS is read
   * - E3
     - The four ``saturated`` flops sit in the lowest rows, chain 0's strip.
       Stitching by strip makes chain 0 704 flops long against 700 elsewhere,
       which breaks the chain rule, and the rank-delay script knows no rank
       for ``saturated``.
     - medium
     - The new flops are spread over the shortest ``clk`` chains beside near
       neighbours, with 1.0's order kept, and the longest chain grows by one.
       The specification gives the 1.1 rule and table, and ``saturated``
       joins S4.
     - ``make eco_checks`` (scan_plan, rank_delay, scan_flush on the ECO
       netlist)
   * - E4
     - ``saturated`` loads on the same edge as the result, so the EVENTS bit
       is set one cycle after the limited result is at the port, not two. A
       second stage inside the lane would be a rank of wire alone.
     - low
     - The bit is visible one cycle after the result, as the interface
       description states, with no second stage.
     - bench run ``bypass`` of release 1.1: the read started right after
       the limited result has left the port sees the bit; sign-off rtl on
       the ECO netlist

Release 1.2
-----------

The plan of the power recovery was reviewed once, before any of its work,
against the requirements, the plan, the released RTL, the kit's Liberty
views and the run records, by working cases in ordinary operation, at
limits and mode changes, and against the budgets. Each finding was checked
against the kit's SRAM view, the RTL and the records, and the plan now
carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The plan took 48.13 less 16 mW as the logic's share, but the
       sign-off adds the 3 mW and 1 mW to the SRAMs' Liberty power, and the
       kit's SRAM view charges 1.345 pJ on every clock edge whatever the chip
       enable. The standard cells draw about 15.4 mW, so a cut of 3.2 mW was
       a fifth of the logic, and gating the SRAM clocks would have met it in
       the model alone.
     - high
     - The goal bounds ``power_mw - macro_power_mw`` by nine tenths of 1.1's
       figure from 1.1's sign-off run. The SRAM gates count toward no goal
       and their saving is reported as a model estimate.
     - ``make eco_power`` and ``make lp_power`` (runs/power.rst); sign-off
       goals of nlc_lp
   * - P2
     - The coefficient clock gates save about 1.45 mW, under a tenth on
       their own, and the other observations had no planned change or
       estimate.
     - high
     - Each lever is sized by the breakdown at placement or global route,
       and the goal is met by their sum.
     - lever table of runs/power.rst
   * - P3
     - The 1,440 hold selects take at least 189 µm². On 1.1's die 1.2 sits
       near 52.3% placed, outside the window, and 1.0's rule alone moves
       every south pin and leaves a feed row above the core.
     - high
     - 1.2 gets its own outline by 1.0's rule from its synthesized area,
       with the pin order and edges kept and feed points of its own. The
       frozen table keeps ports and pin order only.
     - ``make lp_checks`` (utilization, floorplan_check) at placement in
       CI; sign-off goals and frozen of nlc_lp; ``make lp_feed_points``
   * - P4
     - A 1.2 database holds ``saturated``, so the scan plan check takes it
       for 1.1 and demands 1.0's order and 1.1's table, and fails at the
       first 1.2 placement.
     - medium
     - The specification gives a 1.2 chain table from the split rule, and
       the own checks tell the three databases apart by the lane
       coefficient gates.
     - ``make lp_checks`` (scan_plan) and ``make lp_scan_flush``
   * - P5
     - Used unchanged, 1.1's design description runs the bench, coverage
       and mutants of 1.2 on 1.1's RTL; placed in the same copy, 1.1's
       sign-off would read 1.2's RTL.
     - medium
     - The 1.2 copy has a design description of its own, equal to 1.1's
       except for its paths.
     - ``make lp_bench`` (sign-off design, bench, mutants and coverage of
       nlc_lp) in CI

Release 1.3
-----------

The plan of the faster grade, first written for 1.2 GHz, was reviewed once
and independently of its preparation, against the requirements, the plan,
the released RTL, the constraints, the flow, the rank report and the run
records. Each of the two findings was checked against the run records and
the kit's views, and the plan now carries its fix, which also sets the grade
at 1.1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The plan kept 1.0's limits with the die bound of 18,650 µm² and sized
       the die by 1.0's rule from the 1.3 synthesized area. A 1.5:1 die of
       18,650 µm² has a core of 17,464 µm², which at 54.5 to 55% routed
       holds only 183 to 270 µm² of cells more than 1.2 (5,687 µm² of cells
       on a die of 18,203 µm²). A grade closed by upsizing and more hold
       buffers breaks either the die bound or the utilization window.
     - high
     - The die bound stays, as the chip's slot of 1.0 and 1.1. The grade is
       1.1 GHz, which threshold-voltage swaps can close at no area cost.
       Upsizing and hold buffers are counted against the 183 to 270 µm² at
       placement.
     - ``make fast_checks`` (utilization, floorplan_check) on the placed
       1.3 design in CI; sign-off goals of nlc_fast; cell area and hold
       buffers beside 1.2's in runs/speed_grade.rst
   * - S2
     - At 0.833 ns (1.2 GHz) every lane rank S1 to S4 fails by 78 to
       128 ps, from 38.7 to 89.1 ps of slack at 1.0 ns in 1.0's routed rank
       report. No rank has time to lend, and skewing the lane clocks gains
       nothing. A skew of the 110 ps between ranks would also break the
       tree's skew bound and move the mean arrival from which the port
       budgets count, while the port registers are held within 30 ps of it.
       Closing 128 ps needs SLVT beyond its 32% share or a sixth rank, which
       the latency of 5 cycles rules out.
     - medium
     - Clock skew is not a lever, and the tree stays balanced. The grade is
       1.1 GHz (0.909 ns), where the ranks fail by 2 to 52 ps. The levers
       are synthesis at the period, threshold voltage within the SLVT share,
       lane placement and sizing within the area budget, and last a
       restructure inside one rank, proved equal to 1.2's RTL.
     - ``make fast_rank_delay`` against the 545 ps floor and ``make
       fast_clock_skew`` on the routed 1.3 design in ``make signoff``;
       sign-off slack, clocks and sdc of nlc_fast

Finding S3 came later, from 1.3's first whole sign-off (``make signoff`` at
7cab907), in which the testbench locked for the grade could not judge the
design. The plan now carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S3
     - The plan locked 1.2's testbench for 1.3 without running it at
       0.909 ns. Its run ``bypass`` waits at most 64 hclk edges for an edge
       at the clk phase of its first timed EVENTS access. On the simulator's
       1 ps grid 0.909 ns runs as 0.910 ns, and with hclk at 2.5 ns that
       phase recurs every 91 edges, so the run aborts at 5,058 ns, and 1.3's
       bench, gate simulation, coverage and mutants can't judge the design.
     - high
     - The grade's period stays 0.909 ns. 1.3's own testbench patch,
       eco/nlc_fast_tb.patch, changes only that search: the phase is taken
       in grid steps from the last rising clk edge, and the bound is the
       recurrence clk / gcd(clk, hclk) of the two periods as they run, so
       the run judges any period on the grid from 0.900 to 1.000 ns and
       aborts with its message where no such edge exists.
     - ``make fast_tb_sameness`` (1.2's twelve runs at 1.0 ns, same verdict
       and checks); ``make fast_bypass_periods`` and
       ``fast_bypass_periods_final`` (0.909, 0.900, 0.998 and 0.999 ns on
       the RTL and routed netlist); ``make fast_tb_probes`` (two planted
       faults, a cut bound); sign-off bench, gatesim, coverage and mutants
       of nlc_fast with no pending row

Release 1.4
-----------

The plan of the spare field was reviewed once and independently of its
preparation, against the requirements, the plan, the stage scripts, the own
checks and the sign-off's notes on spares and metal-only changes. The budgets
held: 1.0's outline rule with the spares counted gives 1.0's die of
18,382 µm², about 54.8% routed, and the spare flops take about 0.12 mW of the
0.62 mW left under 1.2's power bound. Each of the five findings was checked
against the scripts named, and the plan now carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The metal-only change is checked against 1.4's final database as
       make rebuilds it, not as it was released. Results depend on the
       tools and the thread count (a four-thread rebuild of 1.0 routed to
       +30.0 ps against +38.7 ps), so after a change of tool or setting the
       rebuilt base can differ from the wafers held while the frozen check
       still passes against the rebuild.
     - high
     - A digest of 1.4's base layers (every cell's master, place,
       orientation and status, taps, end caps and fill, by class, with the
       rows, die, core and the tool versions) is committed at the release
       as eco/nlc_spare.base with its generator, scripts/base_digest.py.
       The metal-only stage checks its start's DEF and the database that it
       reads against it and stops on any difference.
     - ``make spare_base_check`` and the metal-only stage of the rehearsal
       on the clean-checkout rebuild in ``make signoff``; ``make
       rehearsal_bad_base`` (one spare moved three sites, the stage stops at
       the base check)
   * - M2
     - The own checks tell releases apart by what a database holds, and a
       1.4 database holds 1.2's clock gates, so it is taken for 1.2. The
       scan plan check then holds it to 1.2's chain table (701/702 on clk,
       141 on hclk) while the spare flops lengthen the chains, and CI fails
       at the first 1.4 placement. Named 1.4 instead, it would be skipped by
       the rank and skew rules written for 1.2 and 1.3.
     - medium
     - 1.4's floorplan names its release. Each release maps to the netlist
       whose rules it follows and to its functional constraints
       (scripts/release.tcl), so 1.4 takes 1.2's clock gate, rank and skew
       rules, and a release without a rule fails every check. The
       specification gains the 1.4 chain table.
     - scan plan check on 1.4's placed and routed database (and failing
       when held to 1.2's table); rank and skew checks of 1.4 list the
       coefficient gates; every check fails on a database named 1.5
       (``make spare_fault_probes``)
   * - M3
     - Stitching runs after the spare stage and ends by destroying every
       tie cell whose output holds nothing. A cluster with every input tied
       low loses its TIEHIx1, 48 cells in all, and the field falls short of
       its table.
     - medium
     - Each spare tie holds at least one input (inputs of NAND and AND
       terms are tied high, the others low), and the sweep passes spare ties
       over by name.
     - spare inventory on the stitched and the routed database; a cluster
       tied all low fails it (``make spare_fault_probes``, fault tied_low)
   * - M4
     - The sign-off's DRC reads 41 of the die's 204 windows, and the
       rehearsal's rerouted net, its buffer and the neighbours that the
       router moves cover one to three windows, often unchecked, while the
       record would say DRC clean.
     - low
     - The rehearsal's net is chosen beside a cluster in a window that the
       sign-off's DRC reads, and the record names that window, or says
       plainly that the changed shapes were not checked.
     - the rehearsal record lists the box of the changed shapes against the
       windows that the rehearsal's sign-off drew
   * - M5
     - The planned mix had eight ``xp`` cells a cluster (384 in all), a size
       that the flow and synthesis bar everywhere because it crowds pin
       access, with tie nets that the router must reach without violations.
     - low
     - The mix uses NAND2x1, NOR2x1, NAND3x1, AOI22x1, OAI22x1 and XOR2x2:
       2.14 µm² a cluster and the same die.
     - router violations and sign-off routing of 1.4 at zero

Release 1.4.1
-------------

The plan of the metal-only change was reviewed once and independently of its
preparation, against the requirements, the plan, the estimator, register and
capture RTL, the record of the spare field and the metal-only stage. The RTL
cut held: the guard and the latched step shift read the same shift flops on
the same edge, a block can't end while the estimator is busy, and the
estimator's clock gate is open in the cycle in which a block ends. The four
findings below were each checked against the scripts named, and the plan now
carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Z1
     - The metal-only stage knew ``connect`` (a spare input onto an existing
       net) and ``move_loads`` (every load of a net onto a spare output).
       The zero detect needs spare outputs that drive other spares, which
       no command could write, and ``move_loads`` on ``capture_valid``
       would also move the flop's own hold path and the CAPTURE read in the
       register file, so at shift 0 the flop would clear itself a cycle
       after the block ends and ``CAPTURE.last block valid`` would read 0
       for a valid block.
     - high
     - The stage gains ``net`` (a new net on an open spare output) and
       ``move_pins`` (named load pins onto a net of the change), each
       rehearsed on a scratch copy of 1.4 and refused on bad lines before
       the change file uses them. 1.4.1 moves only the two estimator pins
       (``_38819_/B`` and ``_69360_/B``) and leaves the hold path
       (``_69355_``) and the register read (``_38349_``) on the raw nets.
     - ``make chain_signoff`` (two spare inverters in series, one of two
       loads moved; frozen, equiv and rtl); ``make metal_bad_lines`` (six
       bad change files, each refused); the testbench run ``shift_zero`` on
       1.4.1's netlist in the sign-off's gate simulation, which reads
       CAPTURE and EST_STATUS after a valid block at shift 0
   * - Z2
     - The stage destroyed and rerouted the whole wire of every touched net
       and then routed the design up to M7. The six shift nets and
       ``capture_valid`` run from the register file and the capture unit
       into the estimator, so their upper shapes and the router's moves of
       neighbours and clock leaves would change masks above M4 and figures
       that must stay equal (hold at FF has +12.0 ps).
     - high
     - The changed nets are routed in a scratch session from the edited DEF
       in which every other net is held as special wiring, and their wiring
       is spliced into the edited DEF. A net that only gains pins keeps its
       wire, and the changed nets are held to M2 and M3 by net while the
       design's top layer stays M7, because the router routes anew every
       net with wire above its top layer, and because on M4 it left two
       M4.S.5 markers (a parallel run under 44 nm on adjacent tracks) that
       it does not hold. The stage fails on any other net rerouted and on
       any changed special wire, and lists the layers changed on each net
       beside those that it used in 1.4.
     - the stage's table of rerouted nets against the nets that the change
       touches; layers changed by net; clock insertion and skew before and
       after; sign-off frozen with a bound on nets rerouted
   * - Z3
     - The sign-off's DRC draws about a fifth of the windows (41 of 204 on
       1.4), and the change's nets cross several windows, so shapes that go
       on masks could be released with no deck run on them while the record
       says DRC clean.
     - medium
     - Each window that holds a changed shape is run through the kit's
       deck by scripts/drc_windows.py on clips of 1.4 and 1.4.1, the
       windows that the sign-off draws as well as those that it leaves out,
       and a marker in 1.4.1 that 1.4 lacks fails it.
     - ``make spare_eco1_drc_windows`` (window list against the drawn ones,
       marker counts of each clip); ``make drc_windows_probe`` (a planted
       spacing fault)
   * - Z4
     - The plan took the spare clusters from the committed digest, which
       holds counts and hashes only, with no cells, places or tie
       connections.
     - low
     - The inventory reads the spares and their ties from the rebuilt 1.4
       DEF once that DEF has matched the digest, and compares 1.4.1 with it.
     - ``make spare_eco1_inventory``; ``make spare_eco1_fault_probes`` (an
       unused spare input moved to the other tie, and a used spare that the
       change file doesn't name)

Release 2.0
-----------

The plan of the DEPTH 2 derivative was reviewed once and independently of
its preparation, against the requirements, the plan, the Makefile, the
synthesis and floorplan scripts, the spare stage and inventory, the
estimator RTL, the depth and outline records and the testbench's handling of
DEPTH. The die estimate, the pin counts on the shorter south edge, ``ID``
0x4E4C0201 with a 6-bit ``PROFILE_NEXT``, the 20 accumulator rows and the
bank rows 4P + i, the testbench reading DEPTH from ``ID``, the depth 2
vectors, the number of spare clusters and the rank contingency for S4 held on
reading. The four findings below were each checked against the scripts
named, and the plan now carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The Makefile exports ``DEPTH ?= 3`` to synthesis and to the
       equivalence reference, and no release rule set it. A patch that
       changes only the top module's default would synthesize 2.0 at DEPTH
       3, 1.2's netlist on a 166.05 by 110.70 µm die, while the RTL bench
       runs the default, DEPTH 2, and CI still passes: the proof compares
       DEPTH 3 with DEPTH 3, the floorplan check's bound was a fixed
       18,650 µm², and the gate bench reads DEPTH 3 from ``ID``.
     - high
     - Every 2.0 target runs make again with ``DEPTH=2`` on its command
       line, in build/nlc_d2, and the synthesis stamps refuse the other
       depth (1.0 to 1.4.1 stop at DEPTH 2, 2.0 at DEPTH 3).
       scripts/netlist_depth.py reads the depth from the synthesized
       netlist, from the weight registers of each lane and from the value
       that a bus read of ``ID`` takes through the gates, and both readings
       must agree. The floorplan check takes each release's die bound from
       its locked limits.
     - ``make d2_depth`` in CI; ``make d2_depth_probe`` (1.2's netlist held
       to DEPTH 2 fails); ``make floorplan_die_probe`` (1.4's placed die
       held to 2.0's bound fails on the bound alone)
   * - D2
     - The spare stage gave a cluster's flops the clock of most of the 16
       nearest registers at global placement, while the inventory judges the
       8 nearest on the routed design and fails an even split, and repair
       moved 294 of 1.4's spares by up to 14.7 µm. That is how 1.4's
       ``spare_c28`` sits on ``clk`` among ``hclk`` registers, and 2.0's
       inventory fails every spare flop on the wrong clock, used or not.
     - medium
     - 2.0's settings decide each cluster's clock on the detail-placed
       design by the inventory's rule (flow/spare_clock.tcl in detailed
       placement), move a cluster whose flops split evenly or disagree
       within the search distance, and write the clusters as decided. 1.4
       keeps its rule, and its rebuild still matches eco/nlc_spare.base.
     - ``make d2_inventory_routed`` (every one of 88 spare flops on the
       clock of most of its 8 nearest registers); ``make
       d2_inventory_probe`` (1.4's spares held to 2.0's rule fail on
       ``spare_c28``); ``make spare_base_check`` in 1.4.1's sign-off
   * - D3
     - The floorplan centred each capture pair on a lane boundary. At 2.0's
       core width the band between the pairs is 11.7 µm (19.4 µm in 1.4),
       of which the accumulator SRAM with its halos takes 8.1 µm, and the
       free 16 µm of the north edge lay between capture SRAM 3 and the
       bank.
     - low
     - 2.0's east pair moves east until its pin channel stands 5 µm off
       the bank's, a column that keeps spare cells within reach of the tie
       cells and clock buffers in the channels, and the accumulator SRAM's
       footprint, pin channel included, is centred in the band. The
       floorplan script and the floorplan check require room in the band
       for the accumulator SRAM with its halo and channel and for the
       estimator's cells at the lane strips' density.
     - the floorplan check's band figure on 2.0; the placement picture by
       unit; setup of the estimator's paths at SS in the sign-off
   * - D4
     - The plan gave a replay of about 21,000 cycles at DEPTH 2, while the
       RTL's slot lengths give 24,608 cycles before the write-back, so
       firmware that times captures from the stated figure would start
       about 3,600 cycles early on every block.
     - low
     - The plan states about 24,650 cycles, and the specification of 2.0
       takes the figure from a run: 24,726 cycles.
     - ``make d2_replay`` (the estimator run at DEPTH 2, which counts each
       phase of the replay)

Upkeep and release 2.0.1
------------------------

The plans for CI time, for the chip's strap phase and for release 2.0.1
were reviewed once and independently of their preparation, against the
requirements, the plan, 2.0's patched register file and estimator, the
previous change file, the metal-only stage, the feed-point script, the
Makefile and the tool make include. On reading, the raise ``skip &
capture_valid`` sets the flag on the edge that sets ``last_skipped``, the
register file's clock enable lacks the raise so the flag belongs on the
free ``clk``, the sticky term keeps a raise that meets a clear, bit 9 of
the answer reads 1 for ``ID`` at DEPTH 2 so the flag enters behind the
EVENTS decode, ``hresetn`` reaches no ``clk`` register, the QN chain link,
SE and SI can stay, unused spare flops reach no output with scan enable
low, 2.0's netlist reads bit 9 as 0, and about seven cells fit one cluster.
The three findings below were each checked against the scripts named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - The M7 straps end at the core, 2.16 µm inside the die, and a rail is
       fed only where its rows cross them. On 1.3 the VSS row at 108.0 µm
       lies on the straps' north end, so a chip grid shifted 1.0 µm north
       leaves VSS four rows and the 32x46 SRAM far beyond the last one,
       while four even phases (0, 5.4, 10.8, 16.2 µm) always give 1.3 five
       VSS rows. On 2.0 the worst VSS shift lies just above 12.69 µm and the
       worst VDD shift just above 1.89 µm, both between such samples.
     - high
     - The feed-point script takes a shift of the chip grid, prints every
       shift within one period at which a row leaves or joins the straps,
       read from the strap ends in the routed database, and stops when a
       rail is left without a row. The drop of 1.3, 1.4.1 and 2.0 is judged
       by the sign-off's IR check just past each of those points, and the
       placement rule is stated as ranges of shift between them.
     - ``make strap_phase_points`` (the points of each release from its
       strap ends); ``make strap_phase_ir`` (the sign-off's IR check of 1.3,
       1.4.1 and 2.0 at 42 shifts, the table and the placement rule in the
       integration notes, section Phase of the chip's M8 straps); ``make
       strap_phase_ff``; ``make strap_phase_probe`` (the stop on a rail
       left without a row)
   * - U2
     - Every flow step is pinned to 8 threads, and ``make ci`` already ran
       groups side by side above the 15 cores. A plan that allowed steps
       side by side only within ``nproc`` and only without a shared build
       folder would split those groups and serialize each release's
       placement, checks, proof and early sign-off, so CI would grow. No
       step time was logged, so a saving had no derivation.
     - medium
     - Each step's wall time goes into the CI log first. The trial alone
       with step times showed the benches and their mutants, run after the
       models and before every layout step, as the critical path. CI now
       makes the release copies first and then runs every step side by
       side, each with its own thread count, readers waiting only for the
       layout step that they read, and stamps are written through a file of
       each make's own so that steps side by side can check one stamp.
     - the CI log's step times in a trial alone before (1,557 s at
       dfa443e) and after (876 s at 314453b, with 2.0.1's model and
       bench), runs/ci.rst
   * - U3
     - 2.0's design description already lists twelve bench runs, the most
       that the sign-off takes, so a run of 2.0.1's own for the new bit
       would fail the sign-off's design check.
     - low
     - The checks of bit 9 go into ``shift_zero``, which runs after
       ``calibration`` as in 1.4.1, and the design description keeps 2.0's
       twelve runs.
     - the sign-off's design (14 of 14 items) and bench (16 of 16) checks of
       ``nlc_d2_eco1``; ``make d2_eco1_bench_on_2.0`` (the new checks fail
       on 2.0's routed netlist)
