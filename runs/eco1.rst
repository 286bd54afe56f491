Release 1.1 ECO on the routed 1.0 design
========================================

The lane saturation events were added by ``make eco_gds`` on 1.0's routed
database (specification, section Release 1.1 ECO). The figures below are
from ``make signoff`` in a clean checkout of 2e3f3a5 with an empty build
folder, which rebuilt 1.0 and then the ECO and signed off both. Its final
DEFs equalled those of the working builds (1.0 ``797de5c9...``, 1.1
``d9fbf86e...`` by MD5).

Limit select
------------

The search in 1.0's routed netlist found each lane's overflow as the OR of
two nets of the limit multiplexers, one of them inverted:

.. code-block:: text

   limit select: lane 0 overflow from _07038_ complement, _07040_ true; 709 of 4096 vectors overflow
   limit select: lane 1 overflow from _07472_ complement, _07474_ true; 638 of 4096 vectors overflow
   limit select: lane 2 overflow from _07908_ complement, _07910_ true; 666 of 4096 vectors overflow
   limit select: lane 3 overflow from _08335_ complement, _08337_ true; 629 of 4096 vectors overflow

No single net of the cones equals the overflow, because synthesis split the
limit into a pass select and a positive-limit select. The search first asked
for two disjoint terms and failed on lane 0, where both selects are set in a
few vectors; it now accepts any two terms whose OR is the overflow. The
proof of the routed netlist (``make eco_equiv_final``, 19 s) and the
sign-off's equiv and rtl checks confirm what the simulation found.

Before and after
----------------

=====================================  =======================  =======================
figure                                 1.0                      1.1
=====================================  =======================  =======================
cells added, removed, moved, resized                            54, 0, 0, 0
nets rerouted                                                   105
standard-cell area                     5,748.66 µm²             5,755.46 µm²
utilization, routed                    54.62%                   54.66%
setup, func, SS / FF                   +47.0 / +412.0 ps        +45.2 / +411.6 ps
setup, shift, SS / FF                  +4,651.9 / +5,283.7 ps   +4,651.6 / +5,283.3 ps
hold, func and shift, SS / FF          +36.3 / +13.0 ps         +36.3 / +13.0 ps
IR drop SS, VDD / VSS                  2.26% / 2.15%            2.26% / 2.15%
IR drop FF, VDD / VSS                  1.11% / 1.11%            1.11% / 1.13%
power, workload, SS                    48.11 mW                 48.13 mW
wire length                            190,809 µm               191,683 µm
clk chains                             700/701/700/701/         702/701/702/702/
                                       700/701/701              702/702/701
hclk chain                             141                      141
router violations, judged DRC markers  0, 0                     0, 0
=====================================  =======================  =======================

The 54 cells are the eight flops, 34 gates of the patch (two for each lane's
``saturated``, six for the EVENTS decode and five for each event bit, its
read included) and 12 cells of repair: 8 hold buffers, 3 setup buffers and
one slew buffer. The nets rerouted are mostly the new cells' own nets and
the 41 1.0 nets that new cells joined or left. The worst setup path of 1.1
is a cross product register of lane 1, at +45.2 ps, where 1.0's worst was a
weight register of lane 1 at +47.0 ps. The new ``saturated`` paths have
87 to 107 ps of slack at SS (``make eco_checks``, rank_delay).

Sign-off lines of ``nlc_eco1`` from that run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 378 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1003 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS ir_ff: VDD 8.6 mV (1.11%), VSS 8.7 mV (1.13%) at FF 0.77 V, 41.0 mW, workload activity of build/signoff/eco_full/activity/activity.tcl (159574 pins); limit 3% (23.1 mV)
   PASS views_check: 13 views read, slacks within 2% of the period of sign-off's at SS and FF, 180 port groups no better than in the sign-off, LEF held to the die and the pin order

``nlc`` in the same run gave SIGNOFF PASS with 28 checks passed and record
20 of 20, so 1.0's figures are unchanged. ``signoff run
signoff/nlc_eco1.toml --release`` on the same build then gave SIGNOFF PASS
with 29 checks passed, record among them (excerpts/eco_release.txt). The check lines of ``nlc_eco1``
are in excerpts/eco_signoff_full.txt, and those of every own measurement of
both releases in excerpts/own_checks_both.txt.

Confirming run
--------------

After the release commit, ``make signoff`` ran again in a clean checkout of
7b0e465 with an empty build folder, placed beside the project's usual
checkout so that the lock check had the locked files. It gave SIGNOFF PASS
for ``nlc`` with 29 checks passed, lock and record among them, and for
``nlc_eco1`` with 29 checks passed, lock among them, in 39 minutes. Both
final DEFs, every sign-off figure above and runs/signoff.csv came out
unchanged, and every own measurement passed again. A trial of .ci/run in a
clean clone of the same commit with an empty environment passed in
13 minutes 56 seconds.

What failed on the way
----------------------

The first ECO database, before repair, missed setup at SS by 5.2 ps at
global route on the ``saturated`` paths, whose gate sits behind a select net
with 14 loads, and hold at FF by 6.0 ps on the scan hop into
``u_regs.saturation_events[1]``, 0.8 µm from the register that feeds it.
Repair, with 1.0's cells and nets held, could not buffer that hop, so the
1.0 nets that a new flop took over are left free for hold buffers. After
repair the global-route figures were +31.5 ps and +14.4 ps, and the routed
design met 1.0's flow figures (+38.7 ps setup at SS, +13.6 ps hold at FF).

The sign-off's frozen check could not read the first ECO netlist, because
each new gate and its output net had one name. The gates now end in
``_gate``.

An equivalence target that set the patched RTL list as a target variable
passed it on to its prerequisites. With THREADS=4 on the command line, a run
of it rebuilt 1.0's stages from synthesis to the stitch with four threads,
and the rebuilt 1.0 design routed at +30.0 ps instead of +38.7 ps. The
proofs now run in a make of their own, the thread count is fixed at 8, and
1.0 was rebuilt from an empty folder to its earlier DEF. A second ECO build
into another folder gave the same DEF as the first.

The first CI trial in a clean clone stopped at the patched RTL's synthesis,
whose log folder did not exist. With the folder made, the proof of that
synthesis passed in 39 s.

What was not checked
--------------------

The scan plan check holds the new flops to the shortest chains and 1.0's
order, but not to the distance from their neighbour (0.8 to 39.6 µm in the
ECO's log). The four-state reset run never reads EVENTS, so it does not see
the new flops. The first clean checkout lay outside the project's usual
place, so its lock check had no locked files and was not applicable; the
confirming run checked the lock. The DRC deck ran on 41 of the die's 204
windows.
