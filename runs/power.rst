Release 1.2 power recovery
==========================

Release 1.2 is a new implementation of the 1.1 RTL with clock gates on the
lanes' coefficient registers and on the estimator's replay registers
(specification, section Release 1.2). Its goal bounds the standard cells'
power at SS on the workload, ``power_mw - macro_power_mw`` of the sign-off,
by nine tenths of 1.1's. 1.1's figure comes from ``make signoff`` in a clean
checkout of 2e3f3a5: 48.1258 - 32.7314 = 15.394 mW, so the bound is
13.855 mW.

The breakdowns below are from scripts/power.tcl (``make eco_power``,
``make lp_power``, ``make power CHECK_DB=...``), which reports power at SS
by group and by unit on a sign-off's activity or on a SAIF of the workload
(``make build/nlc_lp/6_dpl.saif``). On a routed database it reads up to 1%
above the sign-off, because the router's extraction gives the nets about
10% more capacitance than the sign-off's, and it reads nothing of a clock
tree that a placed database does not yet have. The lever figures are the
sign-off's own, from runs of ``signoff run signoff/nlc_lp.toml --only
power`` on each routed trial.

Where 1.1's power goes
----------------------

``make eco_power`` on 1.1's routed database with the activity of its
sign-off (runs/excerpts/power_1.1.txt):

.. code-block:: text

   group (mW)                cells  internal switching   leakage     total
   clock network               154     0.682     1.295     0.008     1.985
   registers                  5053     5.045     0.587     0.023     5.656
   combinational logic       36464     3.705     3.982     0.203     7.890
   standard cells            41671     9.432     5.864     0.234    15.530
   coefficient registers: 1440 flops, internal 1.306, switching 0.000, leakage 0.005, total 1.312 mW

The 1,440 coefficient flops draw 1.31 mW, all of it clock-pin power, since
their D equals Q on every cycle but a load. Their share of the leaf buffers
and leaf nets adds about 0.5 mW. The other lane flops draw 3.22 mW, the
estimator's 0.97 mW, and the lanes' logic 6.9 mW. Leakage of the standard
cells is only 0.23 mW at SS, so threshold voltage can give little.

Levers
------

Each lever was sized by the breakdown before it was kept. The own script
was run at global route, and the sign-off's power check on the routed
trial, which takes two minutes to route.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - lever
     - standard cells, sign-off
     - change from 1.1
     - outcome
   * - none (1.1, make signoff at 2e3f3a5)
     - 15.394 mW
     -
     -
   * - coefficient gates and SRAM gates, 1.0's chain walk (RTL of c4a27ba)
     - 13.646 mW
     - -1.748 mW
     - SRAM gates out: the proof against 1.1 fails at the SRAMs' clock pins
       (tools/README.rst). Routed utilization 55.38%, outside the window
   * - the same, chains walked by clock branch
     - 13.651 mW
     - -1.743 mW
     - walk kept: hold buffers 3,152 to 1,809, utilization 54.78%
   * - coefficient gates alone
     - 14.034 mW
     - -1.360 mW
     - kept, 8.8%, short of the goal. The SRAM gates had also saved
       0.38 mW of standard cells, the clock buffers of five SRAM pins
   * - replay gates in the estimator (RTL of 6b4993d)
     - 13.544 mW
     - -1.850 mW
     - kept, on 1.0's outline rule, whose routed design then stood at 55.13%
   * - the same on 1.2's own outline (486fd0c)
     - 13.230 mW
     - -2.164 mW
     - kept, 14.1%
   * - power recovery by sizing on slack at global route
     - not measured
     -
     - not kept: the flow's repair at global route already sizes every cell
       for area on paths that meet (834 cells, 477 of them down and 344 to
       another threshold voltage), and ``repair_timing -recover_power 100``
       after it changed 7 more
   * - threshold voltage on paths with slack
     - estimate at most 0.15 mW
     -
     - not tried: all leakage of the standard cells is 0.23 mW
   * - lane placement in columns
     - estimate 0.18 to 0.27 mW
     -
     - not tried: each lane takes terms of its neighbours at two delays, so
       fencing a lane into its column lengthens those nets
   * - clock tree built for power
     - estimate 0.15 to 0.3 mW
     -
     - not tried

The replay gates came from the breakdown of the coefficient-gated trial.
Its estimator registers drew 0.98 mW. On that trial's workload activity,
the estimator's 653 flops with a load enable took about 592 flop clocks a
cycle, while their outputs changed about 31 times a cycle in all, because
the replay loads most of them once in a slot of 16 cycles. Five gates on
the larger groups, each enabled by the union of the group's loads, took the
estimator's registers from 0.98 mW on the routed coefficient-gated trial to
0.60 mW at global route of the kept design.

At global route the own script gives the kept 1.2 design 13.61 mW of
standard cells (``make power CHECK_DB=build/nlc_lp/9_grt.odb`` with the SAIF
of the placed netlist). At placement, with no clock tree yet, it gives
12.58 mW. 1.0's design gave 15.73 mW at global route in the same way.

Chain walk and outline
----------------------

The first 1.2 trial, with 1.0's chain walk, routed at 55.38%. Its chains
stepped freely between each lane's gated coefficient registers and their
ungated neighbours. The hold check of such a step carries the derates of
both clock branches below the point where they part, and hold repair added
3,152 buffers (267 µm²), against 1,938 in 1.0. Walking each half strip in
bands of four columns, one clock branch after another, brought them to
1,809 and the routed design to 54.78% (flow/stitch.tcl, scan_branch_band).

The replay gates added five branches inside the estimator, and the routed
design rose to 55.13% on the same outline rule, while the placed one stood
at 53.39%. From synthesis to the routed database that design grew by
1.167, against 1.144 in 1.0. 1.2's settings take that factor and aim the
routed design at 54.9%, so that both ends of the 1.7-point spread fall
inside the window: 53.40% placed and 54.81% routed, on a die of 165.24 by
110.16 µm.

Before and after
----------------

1.1 from ``make signoff`` at 2e3f3a5, 1.2 from ``make signoff`` in a clean
checkout of 486fd0c beside the project, with an empty build folder
(runs/excerpts/lp_signoff_full.txt, runs/excerpts/lp_own_checks.txt). That
run gave SIGNOFF PASS for all three releases in 57 minutes, and its final
DEFs equal the working builds (1.0 ``797de5c9...``, 1.1 ``d9fbf86e...``,
1.2 ``27b0bf9e...`` by MD5), so 1.0's and 1.1's records are unchanged.

=====================================  =======================  =======================
figure                                 1.1                      1.2
=====================================  =======================  =======================
power_mw, workload, SS                 48.126 mW                45.966 mW
macro_power_mw                         32.731 mW                32.736 mW
standard cells                         15.394 mW                13.230 mW
clock network                          1.954 mW                 1.607 mW
sequential                             5.631 mW                 3.974 mW
combinational                          7.809 mW                 7.650 mW
leakage, all cells and SRAMs           1.008 mW                 0.991 mW
standard-cell area                     5,755.5 µm²              5,687.0 µm²
die                                    166.05 x 110.70 µm       165.24 x 110.16 µm
utilization, placed / routed           53.42% (1.0) / 54.66%    53.40% / 54.81%
wire length                            191,683 µm               188,273 µm
setup, func, SS / FF                   +45.2 / +411.6 ps        +47.3 / +393.1 ps
setup, shift, SS / FF                  +4,651.6 / +5,283.3 ps   +4,701.9 / +5,352.2 ps
hold, func and shift, SS / FF          +36.3 / +13.0 ps         +36.7 / +12.8 ps
IR drop SS, VDD / VSS                  2.26% / 2.15%            2.24% / 1.65%
IR drop FF, VDD / VSS                  1.11% / 1.13%            0.93% / 1.13%
SLVT share, routed                     6.2%                     5.0%
clock insertion, clk, SS               248.4 ps                 293.7 ps
clk chains                             702/701/702/702/         701/702/702/701/
                                       702/702/701              702/702/702
hclk chain                             141                      141
=====================================  =======================  =======================

The clock tree reaches further in 1.2, because every gated branch has an
ICG and its own buffers below the tree's leaves. The views and port timing
follow the new arrival (doc/integration.rst).

SRAM clock gates
----------------

With a gate in front of each 256x64 SRAM, the sign-off's power check put
``macro_power_mw`` at 20.37 mW against 32.73 mW, 12.4 mW less, in the first
two trials. The kit's SRAM view charges 1.345 pJ on every clock edge
whatever the chip enable, and a real SRAM draws much less on an edge with
its chip enable low, so this is a model estimate. It counts toward no goal,
and the gates are not in 1.2.

Failed or unchecked
-------------------

- The SRAM gates failed the proof and were taken out. No other form was
  tried.
- Lane placement, threshold voltage on slack and a clock tree built for
  power were sized by estimate only and not tried.
- The trials before the kept design were measured on their own routed
  databases with the partial power check, not with a whole sign-off.
- The power figures rest on the SRAMs' typical-only Liberty views and the
  specification's 3 mW and 1 mW, so every total is an estimate.
- 1.2's wider spread between placed and routed utilization leaves 0.40
  points at the placed end and 0.19 at the routed end, so a change that
  adds hold buffers can move 1.2 out of the window.
