Release 2.0.1, a metal-only change of 2.0
==========================================

Release 2.0.1 adds EVENTS bit 9, ``shift_zero_skip``, which records a valid
block that the estimator skipped because ESTIMATOR.shift read 0
(specification, section Release 2.0.1). It is 2.0's routed design with eight
spare cells of one cluster wired in on metal and via masks alone, one of them
a spare flop that now holds the bit. This record gives the cut, the spares
used, the stage, the proofs, the timing of the new paths, the DRC windows,
2.0 beside 2.0.1, and what failed or went unchecked. Unless a run is named,
the figures are from the working build, whose 2.0 database is the one that
``make signoff`` rebuilt in a clean checkout of 129aa93 (final DEF MD5
3a50fad2), matched to eco/nlc_d2.base before and after the stage.

The cut
-------

The cut was found in 2.0's routed netlist by query, from the loads and
drivers of the flops named below. Every flop of the block is an SDFHx1 with
QN only, so a register's own net holds its complement.

=======================  =========================================================
net                      function in 2.0's netlist
=======================  =========================================================
``_05344_``              ``state == IDLE & capture_done & adapt``, an inverter on
                         the estimator's OR3 that feeds ``last_skipped``
``_05346_``              ``~capture_valid | (shift == 0)``, the estimator's AO32
                         of the six shift flops and the capture flag
``_04883_``              ``capture_valid``, an inverter on the capture flag's QN
``_05254_``              EVENTS write decode: ``access & access_write``, register
                         target and offset 7, the B2 input of every EVENTS flop's
                         next-state AO331
``_04480_``              ``access_data[9]``, an inverter on its flop's QN
``net692``               compute reset, a BUFx6f of the reset synchronizer's
                         buffer tree
``_04856_``              EVENTS read decode: offset 7, register target and
                         ``~reset``, the select of bits 3 to 8 of the read
``_04959_``              D of ``u_regs.bus_read_data[9]``, the AO32 ``answer &
                         load | Q & ~load``
``net608``               ``~load`` of the read data register, the AO32's B2
=======================  =========================================================

The estimator's skip of a valid block is ``_05344_ & _05346_ & _04883_``.
Bit 9 of the register file's answer (``_04958_``) reads 1 for ID at DEPTH 2,
so the flag enters behind the EVENTS decode. The answer's own net has M5 and
M6 wire, which a net that loses a pin loses in the stage, so the flag joins
the read data register's D instead (section Routes).

Spares used
-----------

The nearest ``clk`` cluster to the register file's EVENTS logic, the read
data register and the reset buffers is ``spare_c25`` (124.63, 42.42 µm). The
nearest pin of each net that it joins lies 0.4 µm (the reset) to 28.9 µm
(``_05344_``, by the estimator) away, x plus y, and ``spare_c35`` (124.58,
58.57 µm) is 7 to 10 µm farther from the write decode, the data bit and the
reset. One cluster holds the whole change, so no second
cluster was needed. eco/nlc_d2_eco1.change:

==================  =============================================  ============================
spare               inputs                                         output
==================  =============================================  ============================
spare_c25_nand3_0   ``_05344_``, ``_05346_``, ``_04883_``          ``shift_zero_skip_raise_n``
spare_c25_inv_0     ``scan_chain_3_262`` (the flop's QN)           ``shift_zero_skip``
spare_c25_nand2_0   ``_05254_``, ``_04480_``                       ``shift_zero_skip_clear_n``
spare_c25_nand2_1   ``shift_zero_skip_clear_n``,                   ``shift_zero_skip_keep_n``
                    ``shift_zero_skip``
spare_c25_oai22_0   A1 and B1 ``net692``, A2 ``..._raise_n``,      ``shift_zero_skip_next``
                    B2 ``..._keep_n``
spare_c25_flop_0    D ``shift_zero_skip_next``                     QN ``scan_chain_3_262``
spare_c25_nor2_0    ``scan_chain_3_262``, ``net608``               ``shift_zero_skip_load``
spare_c25_ao22_0    A1 ``_04856_``, A2 ``..._load``, B1            ``read_data_9_next``
                    ``_04959_``, B2 high tie
==================  =============================================  ============================

``move_pins`` then puts ``u_regs.bus_read_data[9]/D`` on ``read_data_9_next``.
The flop's next state is ``~reset & (raise | flag & ~(decode & data[9]))``,
and the read data register loads ``answer | decode & flag`` whenever it
loads, with the decode low in reset, as the patched RTL gives.

The flop is ``spare_c25_flop_0`` on ``clknet_leaf_42_clk``, a leaf of the
ungated ``clk`` tree that also clocks 33 registers, among them 18 weight
registers of lane 3, the register file's handshake flops and a saturation
event flop. Its 8
nearest registers are all on ``clk`` (lane 3's coefficient registers and one
capture delay register). Its SE, SI, CLK and its place in chain 3 (position
262 of 522) stay, and QN keeps the link to ``spare_c25_flop_1``'s SI. The
flag reads QN through ``spare_c25_inv_0``. After the change the used flop
stores the flag itself, so a chain flush shifts its state out like any other
link's.

Routes
------

The first route moved the AO32's A1 from ``_04958_`` to the new read net.
``_04958_`` then lost a pin and its whole wire, which ran on M1 to M6, and
the stage listed four misses:

.. code-block:: text

   metal_eco: 17 nets rerouted, of 17 that the change touches; shapes changed on M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   MISS metal_eco: M5 changed on _04958_
   MISS metal_eco: M6 changed on _04958_

The second route takes the read data register's D pin instead. Its net
``_04959_`` runs 0.5 µm from the AO32 to the flop on M1 to M3 alone, so the
loss of its wire touches no mask above M3, and ``_04958_`` keeps every shape.

.. code-block:: text

   metal_route: 19 nets to route
   metal_splice: 19 nets spliced into build/nlc_d2_eco1/reports/spliced.def
   PASS base_digest: build/nlc_d2_eco1/reports/spliced.def has the base layers of eco/nlc_d2.base (6 macros, 28995 logic, 704 spares, 2009 taps, 207670 fillers; die, core and rows the same)
   metal_eco: 19 nets rerouted, of 19 that the change touches; shapes changed on M1, M2, M3, M4, V1, V2, V3
   metal_eco: check_wiring counts 0 faults
   PASS base_digest: build/nlc_d2_eco1/final.def has the base layers of eco/nlc_d2.base (6 macros, 28995 logic, 704 spares, 2009 taps, 207670 fillers; die, core and rows the same)

Nets rerouted, from reports/metal_eco.rerouted. A net gained pins, lost
pins or was created. Shapes are wire segments and vias, and a via counts on
both its metals:

========================  =======  ==============================  ==============  ======  ====  =======  =====
net                       kind     layers in 2.0                   layers changed  shapes  kept  removed  added
========================  =======  ==============================  ==============  ======  ====  =======  =====
_04480_                   gained   M1-M5, V1-V4                    M1-M3, V1-V2    29      29    0        8
_04856_                   gained   M1-M4, V1-V3                    M1-M3, V1-V2    46      45    1        19
_04883_                   gained   M1-M4, V1-V3                    M1-M3, V1-V2    15      15    0        31
_04959_                   lost     M1-M3, V1-V2                    M1-M3, V1-V2    5       1     4        10
_05254_                   gained   M1-M4, V1-V3                    M1-M3, V1-V2    62      61    1        10
_05344_                   gained   M1-M2, V1                       M1-M3, V1-V2    3       3     0        50
_05346_                   gained   M1-M6, V1-V5                    M1-M3, V1-V2    27      26    1        18
net608                    gained   M1-M4, V1-V3                    M1-M3, V1-V2    72      71    1        6
net692                    gained   M1-M4, V1-V3                    M1-M3, V1-V2    160     157   3        12
scan_chain_3_262          gained   M1-M3, V1-V2                    M1-M3, V1-V2    6       5     1        17
spare_c25_high            lost     M1-M3, V1-V2                    M1-M3, V1-V2    43      7     36       8
spare_c25_low             lost     M1-M4, V1-V3                    M1-M4, V1-V3    59      4     55       26
shift_zero_skip_raise_n   created                                  M1-M3, V1-V2    0       0     0        8
shift_zero_skip           created                                  M1-M3, V1-V2    0       0     0        7
shift_zero_skip_clear_n   created                                  M1-M3, V1-V2    0       0     0        7
shift_zero_skip_keep_n    created                                  M1-M3, V1-V2    0       0     0        12
shift_zero_skip_next      created                                  M1-M3, V1-V2    0       0     0        6
shift_zero_skip_load      created                                  M1-M3, V1-V2    0       0     0        7
read_data_9_next          created                                  M1-M3, V1-V2    0       0     0        17
========================  =======  ==============================  ==============  ======  ====  =======  =====

The changed masks are M1 to M4 and V1 to V3, the target. M4 and V3 change
only where the low tie's old wire was removed. No other net and no supply
shape changed, and the sign-off's frozen check and goals agree: 0 cells
added, removed, resized or moved, 19 nets rerouted against a bound of 19.

The stage ran twice on the same inputs but for the report's column names
(the second run after flow/metal_final.tcl named the base's layers instead
of 1.4's), and both wrote the same final DEF (MD5 f650f382). ``make
d2_eco1_gds`` in a clean clone of 2875350 with an empty build folder rebuilt
2.0 and 2.0.1 from the RTL in about six minutes, with the same final DEFs
(MD5 3a50fad2 and f650f382) and the same stage report. In the same clone,
``make signoff_2.0.1`` first stopped at the bench on 2.0's netlist, which it
did not build (fixed in e69b4b1). Pulled to e69b4b1, whose later commits
change only that rule and documents, it ran in 1,932 s: SIGNOFF PASS for
``nlc_d2_eco1`` with 30 checks passed and its record compared (25 of 25
items), and every own step passed but the direct proof, which ended
INCONCLUSIVE there too, so the target failed as it is written to.

Proofs
------

===============================================  ==============================  ==========================
proof                                            result                          run
===============================================  ==============================  ==========================
patched RTL's synthesized netlist against the    EQUIVALENT, exit 0, 9 s         ``make d2_eco1_equiv_synth``
patched RTL
routed 2.0.1 netlist against the patched         every one of 3,768 registers'   sign-off equiv (6 of 6
synthesized netlist                              next states, 90 outputs and     items)
                                                 429 macro inputs proved equal
routed 2.0.1 netlist against the patched RTL     INCONCLUSIVE, exit 2            ``make d2_eco1_equiv_final``
===============================================  ==============================  ==========================

The sign-off's equiv pairs registers by name or by behaviour, and it paired
``spare_c25_flop_0`` with the synthesized ``u_regs.shift_zero_skip``. It
holds scan_en at 0, under which the other 87 spare flops' QN pins reach only
SI pins.

The own proof of the routed netlist against the RTL is undecided. The checker
ends every form of it with "no relation between the registers was found",
and its diagnosis names the bank SRAM's write and chip enables and the
estimator's ``term_raw`` among the points it could not pair:

======================================================  ===================================
job                                                     result
======================================================  ===================================
the project's job, budget 900 s, five runs              INCONCLUSIVE after 60 to 110 s
budget 1800 s and 7200 s                                INCONCLUSIVE after about 100 s
``rst_n`` and ``hresetn`` named as resets               INCONCLUSIVE, budget spent at 764 s
the same with unset registers chosen after the reset    INCONCLUSIVE, budget spent at 810 s
spare flop renamed ``u_regs.shift_zero_skip``           INCONCLUSIVE
hints from the synthesized netlist's certificate        INCONCLUSIVE
against the synthesized netlist instead of the RTL      INCONCLUSIVE
clock gates allowed to be cloned; 15 threads            INCONCLUSIVE
2.0's routed netlist against 2.0's RTL, same job        EQUIVALENT in 24 s once,
                                                        INCONCLUSIVE once
======================================================  ===================================

2.0's releases proved only the placed netlist against the RTL, and the same
checker decides 2.0's routed netlist in one run of two, so the search rather
than the change is taken to be at fault. The proof stands in signoff/pending
as a miss, and ``make signoff_2.0.1`` fails on it after every other step has
run.

Timing of the new paths
-----------------------

Slacks in ps from the stage's own timing on the spliced database, at the
worst endpoint through each net:

========================  ==========  =========
net                       setup, SS   hold, FF
========================  ==========  =========
shift_zero_skip_raise_n   503.5       70.6
shift_zero_skip           752.9       50.8
shift_zero_skip_clear_n   428.0       55.4
shift_zero_skip_keep_n    428.0       50.8
shift_zero_skip_next      428.0       50.8
net692 (reset)            473.8       91.3
shift_zero_skip_load      154.2       64.9
read_data_9_next          103.0       64.9
========================  ==========  =========

The hold of the flop's D paths at FF is judged against its leaf,
``clknet_leaf_42_clk``; the shortest is the flag's own loop through the
inverter, the NAND2 and the OAI22, at 50.8 ps. No hold buffer was needed.
The read path gains the AO22 behind the AO32 and keeps 103.0 ps of setup at
SS. The clock reports before and after the change differ by at most 0.02
ps: ``clk`` has 26.0 ps of skew at SS and 27.0 ps at FF in both (own clock
skew check, 241.4 and 146.8 ps of mean insertion).

Own checks
----------

Every own check of 2.0 runs on 2.0.1's routed database with 2.0's rules,
chain table and die bound, the database naming its release 2.0.1:

====================================  ===============================================================
run                                   result
====================================  ===============================================================
``make d2_eco1_checks``               ranks from S1 between 600 ps and the period, fanout at most 13,
                                      utilization 54.74%, SLVT 3.9%, die 15,341.8 µm² at 1.4965:1,
                                      chains 6 x 522 and 523 on clk, 145 on hclk
``make d2_eco1_inventory``            the eight spares that the change file names are used, the other
                                      696 as in 2.0's rebuilt DEF, every one of 88 spare flops on the
                                      clock of most of its 8 nearest registers
``make d2_eco1_fault_probes``         an unnamed used spare (``spare_c00_inv_0``) and a retied unused
                                      input (``spare_c00_nand2_0/A``) each fail the inventory
``make d2_eco1_reach``                every cell within 17.04 µm of a cluster
``make d2_eco1_clock_skew``,          skew 26.0 / 27.0 ps at SS / FF, hold into gated registers in
``d2_eco1_gated_hold``                shift at FF +15.0 ps
``make d2_eco1_scan_flush``,          all chains flushed; no control output unknown after reset; every
``d2_eco1_reset_xprop``,              register and EVENTS, bit 9 included, read at its reset value,
``d2_eco1_reset_events``              also in the first ``hclk`` cycle after the release
``make d2_eco1_reset_events_probe``   the flag flop with its D cut fails with "EVENTS bit 9
                                      (shift_zero_skip) reads x"
``make d2_eco1_bench_on_2.0``         run ``shift_zero`` passes on the 2.0.1 RTL and fails on 2.0's
                                      routed netlist, 38 of 324,527 checks, first "a valid block at
                                      shift 0 after reset: last block skipped read set before
                                      shift_zero_skip"
``make views RELEASE=2.0.1``,         13 views within 2% of the sign-off, no port group better;
``views_check``, ``port_timing``      least port margin 22.5 ps (hold, AHB-Lite inputs at FF)
====================================  ===============================================================

DRC windows
-----------

The changed shapes lie in six windows of the sign-off's grid of 16 by 11
windows of 9.470 by 9.205 µm. The sign-off's DRC draws three of them, and
``make d2_eco1_drc_windows`` runs the kit's deck on clips of 2.0's and 2.0.1's
GDS in all six (reports in build/nlc_d2_eco1/drc_windows):

========  ================  ============================================  ===============  ================
window    sign-off          changed shapes                                markers, 2.0 /   verdict
                                                                          2.0.1
========  ================  ============================================  ===============  ================
(11, 4)   drawn (window23)  M2 2, M3 2, V2 3                              511 / 511        no new marker
(11, 5)   not drawn         M2 4, M3 3, V2 5                              539 / 539        no new marker
(12, 4)   drawn (window20)  M2 22, M3 21, M4 1, V1 1, V2 37               420 / 418        2 gone
(12, 5)   not drawn         M2 4, M3 5, V2 6                              480 / 480        no new marker
(13, 4)   drawn (window26)  M1 2, M2 51, M3 33, M4 1, V1 36, V2 66, V3 3  533 / 533        no new marker
(13, 5)   not drawn         M2 6, M3 6, V2 7                              544 / 544        no new marker
========  ================  ============================================  ===============  ================

The markers in each clip are those of rules that stock blocks break too, as
in the sign-off, and none of them is new in 2.0.1. The script was seen to
fail on a planted M2 spacing fault when 1.4.1 was released (``make
drc_windows_probe``), and it was not run again on a fault here.

2.0 beside 2.0.1
----------------

``signoff run signoff/nlc_d2_eco1.toml --record`` gave SIGNOFF PASS with 29
checks passed, and ``--release`` on the same build SIGNOFF PASS with 30, the
record among them (runs/excerpts/d2_eco1_signoff.txt). Sign-off figures from the whole runs of each (2.0's in the ``make signoff``
run at 129aa93):

=======================================  ==============  ==============
figure                                   2.0             2.0.1
=======================================  ==============  ==============
setup, func, SS / FF                     +28.5 / +404.4  +28.5 / +404.3
setup, shift, SS / FF                    +4807.8 /       +4807.8 /
                                         +5367.1         +5367.0
hold, func and shift, SS / FF            +31.2 / +13.6   +31.2 / +13.6
IR drop at SS, VDD / VSS                 2.34% / 2.94%   2.34% / 2.94%
IR drop at FF, VDD / VSS (own)           1.04% / 1.02%   1.04% / 1.02%
power on the workload                    42.306 mW       42.306 mW
standard cells' power by unit (own)      9.722 mW        9.722 mW
latency, throughput                      5, 4            5, 4
cells added, removed, resized, moved     (base)          0
nets rerouted                            (base)          19
=======================================  ==============  ==============

What failed or went unchecked
-----------------------------

- The own proof of the routed netlist against the patched RTL is undecided
  (section Proofs).
- The first route changed M5 and M6 and was replaced.
- ``make signoff`` has not been run in a clean checkout with 2.0.1 in it.
  The figures above come from the working build, and ``make
  signoff_2.0.1`` alone in a clean clone gave the same sign-off and own
  results.
- The antenna check has nothing to judge on this kit, as for every release.
