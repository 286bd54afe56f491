Release 2.0.1, a metal-only change of 2.0
==========================================

Release 2.0.1 adds EVENTS bit 9, ``shift_zero_skip``, which records a valid
block that the estimator skipped because ESTIMATOR.shift read 0, and mends
two fields of CAPTURE (specification, section Release 2.0.1). It is 2.0's
routed design with 19 spare cells of three clusters wired in on metal and via
masks alone, in two stages. The first, eco/nlc_d2_eco1.change, wires eight
cells of one cluster for the EVENTS bit, one of them a spare flop that now
holds the bit. The second, eco/nlc_d2_eco1_capture.change, wires 11 cells of
two more clusters into the first stage's routed database for the CAPTURE
fields (section The capture change). This record gives for each the cut, the
spares used, the routes, the timing of the new paths, and then the proofs,
the DRC windows, 2.0 beside 2.0.1, and what failed or went unchecked. Unless
a run is named, the figures are from the working build at 2f6790f, rebuilt
from the RTL with an empty build folder, whose 2.0 database has the final
DEF of the signed-off 2.0 (MD5 3a50fad2) and was matched to eco/nlc_d2.base
before and after each stage. The first stage wrote the same final DEF as
when it was the whole of 2.0.1 (MD5 f650f382).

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
shape changed: 0 cells added, removed, resized or moved, 19 nets rerouted.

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

The capture change
------------------

In every release from 1.0, an arm while armed cleared CAPTURE.complete,
because ``nlc_capture`` cleared it on every ``capture_arm`` pulse. CAPTURE
13:8 took the new profile at ``take_profile``, when the count reached 0x3FE,
two edges after capturing rose, so that a swap at the starting strobe had
reached ``active_profile``; a read in those two cycles gave capturing with
the previous capture's profile. eco/nlc_d2_eco1_capture.patch clears complete
only for ``capture_arm & ~capture_armed`` and loads the profile at ``start``
from ``strobe_profile``, the loaded profile when this strobe swaps or the
swap of the strobe before is being applied, else the active one. The other
fields of CAPTURE were read for the same causes: armed, capturing and last
block valid change on ``start`` and ``last`` alone, and estimator busy comes
from the estimator, so none has either.

The cut, in the first stage's routed netlist:

=======================  =========================================================
net                      function
=======================  =========================================================
``_03706_``              ``~capture_arm``, QN of ``u_regs.capture_arm``, on the B
                         input of the OA211 ``_49042_`` of complete's D
``_04672_``              ``capture_armed``, an inverter on its QN
``_04673_``              ``start``, the AND5 of the strobe, armed, not running,
                         not done and the estimator idle
``_05164_``              ``take_profile``, the AND4 on the A1 input of the six
                         AO32 of the profile's D and on the NOR2 ``_27804_`` of
                         their hold term
``_04664_``              the swap at this strobe, the AND4 before the reset gate
``_04657_``              ``swapping``, the swap of the strobe before
``_00083_`` to           QN of ``active_profile[0]`` to ``[5]``; ``_04650_``,
``_00088_``              ``_04645_``, ``_04642_``, ``_04636_``, ``_04639_`` and
                         ``_04633_`` are their inverters on the AO32's A3
``_00089_`` to           QN of ``loaded_profile[0]`` to ``[5]``, with inverters
``_00094_``              ``_05010_`` to ``_05049_``
=======================  =========================================================

The profile and status registers lie within 107 to 118 µm by 44 to 56 µm.
The nearest clusters are ``spare_c30`` (3.8 µm from the profile registers)
and ``spare_c24`` (10.0 µm), both on ``clk``. The change uses 11 of their
cells and no flop:

==================  ================================================  ========================
spare               inputs                                            output
==================  ================================================  ========================
spare_c30_nor2_0    ``_03706_``, ``_04672_``                          ``arm_taken``
spare_c30_inv_0     ``arm_taken``                                     ``complete_kept``, onto
                                                                      ``_49042_/B``
spare_c30_nor2_1    ``_04664_``, ``_04657_``                          ``strobe_active_n``
spare_c30_inv_1     ``strobe_active_n``                               ``strobe_loaded``
spare_c30_buf_0     ``_04673_``                                       ``capture_start``, onto
                                                                      the seven loads of
                                                                      ``_05164_``
spare_c30_oai22_0   select pair, QN of loaded and active bit 0        ``strobe_profile_0``
spare_c24_oai22_0   select pair, QN of bit 1                          ``strobe_profile_1``
spare_c24_aoi22_0   select pair, QN of bit 2                          ``strobe_profile_2``
spare_c30_ao22_0    select pair, true outputs of bit 3                ``strobe_profile_3``
spare_c30_aoi22_0   select pair, QN of bit 4                          ``strobe_profile_4``
spare_c24_ao22_0    select pair, true outputs of bit 5                ``strobe_profile_5``
==================  ================================================  ========================

Each ``strobe_profile_i`` takes the A3 input of bit i's AO32. The OAI22 and
AOI22 give the true mux from the registers' QN, the AO22 from their
inverters. ``take_profile`` loses all seven loads, so the AND4 keeps its
place with an open output, which the stage's new ``leave_open`` line allows
only for a net that has lost every load to the change. ``make
d2_eco1_open_probe`` leaves one load on it and sees the stage stop with
"``_05164_`` is to be left open and ends with 1 drivers and 1 loads" before
any edit is written.

The first route took bit 0's loaded value from ``_05010_`` and bit 5's from
``_00094_``, both with M6 trunks over cluster 30. The router joined the new
branches to those trunks with new V4, M5 and V5 shapes:

.. code-block:: text

   metal_eco: 37 nets rerouted, of 37 that the change touches; shapes changed on M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   MISS metal_eco: M5 changed on _00094_
   MISS metal_eco: M5 changed on _05010_

The second route takes bit 0 from the QN nets of cluster 30's OAI22 and
moves bit 5 to cluster 24's AO22 on ``_05049_``, and keeps the target:

.. code-block:: text

   metal_eco: 37 nets rerouted, of 37 that the change touches; shapes changed on M1, M2, M3, M4, V1, V2, V3
   metal_eco: check_wiring counts 0 faults

Nets rerouted by the capture change, beside the first stage's layers:

========================  =======  ==============  ==============  ======  ====  =======  =====
net                       kind     layers before   layers changed  shapes  kept  removed  added
========================  =======  ==============  ==============  ======  ====  =======  =====
_03706_                   lost     M1-M4, V1-V3    M1-M4, V1-V3    17      5     12       47
_04633_                   lost     M1-M4, V1-V3    M1-M4, V1-V3    32      14    18       41
_04636_                   lost     M1-M4, V1-V3    M1-M4, V1-V3    26      7     19       34
_04639_                   lost     M1-M4, V1-V3    M1-M4, V1-V3    28      8     20       14
_04642_                   lost     M1-M4, V1-V3    M1-M4, V1-V3    40      25    15       8
_04645_                   lost     M1-M4, V1-V3    M1-M4, V1-V3    28      12    16       15
_04650_                   lost     M1-M4, V1-V3    M1-M4, V1-V3    32      11    21       14
spare_c24_high            lost     M1-M3, V1-V2    M1-M3, V1-V2    50      18    32       9
spare_c24_low             lost     M1-M4, V1-V3    M1-M4, V1-V3    59      16    43       35
spare_c30_high            lost     M1-M3, V1-V2    M1-M3, V1-V2    48      14    34       28
spare_c30_low             lost     M1-M4, V1-V3    M1-M4, V1-V3    58      2     56       25
_00083_                   gained   M1-M3, V1-V2    M1-M3, V1-V2    28      27    1        15
_00084_                   gained   M1-M3, V1-V2    M1-M3, V1-V2    26      26    0        13
_00085_                   gained   M1-M4, V1-V3    M1-M3, V1-V2    21      20    1        19
_00087_                   gained   M1-M3, V1-V2    M1-M3, V1-V2    21      21    0        33
_00089_                   gained   M1-M3, V1-V2    M1-M3, V1-V2    24      24    0        20
_00090_                   gained   M1-M4, V1-V3    M1-M3, V1-V2    24      23    1        15
_00091_                   gained   M1-M4, V1-V3    M1-M4, V1-V3    25      23    2        25
_00093_                   gained   M1-M4, V1-V3    M1-M3, V1-V2    21      21    0        48
_04657_                   gained   M1-M4, V1-V3    M1-M3, V1-V2    58      57    1        27
_04664_                   gained   M1-M4, V1-V3    M1-M3, V1-V2    16      16    0        28
_04672_                   gained   M1-M2, V1       M1-M3, V1-V2    5       5     0        53
_04673_                   gained   M1-M3, V1-V2    M1-M3, V1-V2    25      25    0        36
_05034_                   gained   M1-M3, V1-V2    M1-M3, V1-V2    30      29    1        24
_05049_                   gained   M1-M5, V1-V4    M1-M4, V1-V3    58      57    1        17
_05164_                   open     M1-M4, V1-V3    M1-M4, V1-V3    46      0     46       0
arm_taken                 created                  M1-M3, V1-V2    0       0     0        13
capture_start             created                  M1-M3, V1-V2    0       0     0        60
complete_kept             created                  M1-M3, V1-V2    0       0     0        29
strobe_active_n           created                  M1-M3, V1-V2    0       0     0        79
strobe_loaded             created                  M1-M3, V1-V2    0       0     0        71
strobe_profile_0          created                  M1-M3, V1-V2    0       0     0        12
strobe_profile_1          created                  M1-M3, V1-V2    0       0     0        12
strobe_profile_2          created                  M1-M3, V1-V2    0       0     0        34
strobe_profile_3          created                  M1-M3, V1-V2    0       0     0        11
strobe_profile_4          created                  M1-M3, V1-V2    0       0     0        23
strobe_profile_5          created                  M1-M3, V1-V2    0       0     0        29
========================  =======  ==============  ==============  ======  ====  =======  =====

With the first stage's 19, 56 nets differ from 2.0, the bound of the
sign-off's goal. Slacks in ps through each new net, from the stage's own
timing:

==================  ==========  =========
net                 setup, SS   hold, FF
==================  ==========  =========
_03706_             684.8       37.1
_04673_             220.8       74.9
arm_taken           649.1       84.7
complete_kept       649.1       84.7
strobe_active_n     402.9       118.4
strobe_loaded       402.9       152.2
strobe_profile_0    438.3       43.2
strobe_profile_1    424.0       50.2
strobe_profile_2    423.8       55.0
strobe_profile_3    424.8       57.4
strobe_profile_4    442.4       46.1
strobe_profile_5    402.9       75.8
capture_start       451.5       93.4
==================  ==========  =========

The start's gate enable (``staging_enable``) keeps 220.8 ps of setup at SS
with the buffer's load, against 242.0 ps before, and the worst slacks of the
design are those of the first stage (the stage's own 16.7 ps at SS in func).
The clock reports before and after differ by at most 0.07 ps, and ``clk``
has 26.1 ps of skew at SS and 27.0 ps at FF.

Proofs
------

===============================================  ==============================  ==========================
proof                                            result                          run
===============================================  ==============================  ==========================
patched RTL's synthesized netlist against the    EQUIVALENT, exit 0, 3 s         ``make d2_eco1_equiv_synth``
patched RTL, both patches
routed 2.0.1 netlist against the patched         every one of 3,768 registers'   sign-off equiv (6 of 6
synthesized netlist                              next states, 90 outputs and     items)
                                                 429 macro inputs proved equal
routed 2.0.1 netlist against the patched RTL     EQUIVALENT, exit 0, in 16, 22   ``make d2_eco1_equiv_final``
                                                 and 12 s in three runs
first stage's routed netlist against the RTL     EQUIVALENT, exit 0, 19 s        the same job with that
without the capture patch                                                        netlist and RTL
===============================================  ==============================  ==========================

The proofs hold scan_en at 0, under which the other 87 spare flops' QN pins
reach only SI pins. The sign-off's equiv pairs registers by name or by
behaviour, and it paired ``spare_c25_flop_0`` with the synthesized
``u_regs.shift_zero_skip``. The own proofs leave registers free rather than
paired one to one.

Before the capture change, the own proof of the routed netlist against the
RTL was undecided in every form tried. The checker ended each with "no
relation between the registers was found", and its diagnosis named the bank
SRAM's write and chip enables and the estimator's ``term_raw`` among the
points it could not pair:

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

With the same checker version (tools/README.rst) and the same job, the first
stage's netlist, whose final DEF is that earlier 2.0.1's, now decides in
19 s. What made the earlier runs undecided was not found, so a later run of
the direct proof can again end undecided; ``make signoff_2.0.1`` keeps its
verdict and fails on it after every other step, and the pending row that
stood for it has left.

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
``make d2_eco1_inventory``            the 19 spares that the two change files name are used, the other
                                      685 as in 2.0's rebuilt DEF, every one of 88 spare flops on the
                                      clock of most of its 8 nearest registers
``make d2_eco1_fault_probes``         an unnamed used spare (``spare_c00_inv_0``) and a retied unused
                                      input (``spare_c00_nand2_0/A``) each fail the inventory
``make d2_eco1_reach``                every cell within 17.04 µm of a cluster
``make d2_eco1_clock_skew``,          skew 26.1 / 27.0 ps at SS / FF, gate enables with 220.8 ps of
``d2_eco1_gated_hold``                setup at SS, hold into gated registers in shift at FF +15.0 ps
``make d2_eco1_scan_flush``,          all chains flushed; no control output unknown after reset; every
``d2_eco1_reset_xprop``,              register and EVENTS, bit 9 included, read at its reset value,
``d2_eco1_reset_events``              also in the first ``hclk`` cycle after the release
``make d2_eco1_reset_events_probe``   the flag flop with its D cut fails with "EVENTS bit 9
                                      (shift_zero_skip) reads x"
``make d2_eco1_bench_on_2.0``         run ``shift_zero`` passes on the 2.0.1 RTL and fails on 2.0's
                                      routed netlist, 38 of 324,527 checks, first "a valid block at
                                      shift 0 after reset: last block skipped read set before
                                      shift_zero_skip"
``make d2_eco1_capture_status``       both runs pass on the patched RTL at DEPTH 2 and 3 and on the
                                      routed netlist, and fail on the first stage's RTL and routed
                                      netlist and on 1.4.1's RTL with the faults of the change
                                      (runs/excerpts/d2_eco1_signoff.txt)
``make d2_eco1_open_probe``           the open net with a load left stops the stage
``make views RELEASE=2.0.1``,         13 views within 2% of the sign-off, no port group better;
``views_check``, ``port_timing``      least port margin 22.5 ps (hold, AHB-Lite inputs at FF)
====================================  ===============================================================

DRC windows
-----------

The shapes that the two stages changed against 2.0 lie in seven windows of
the sign-off's grid of 16 by 11 windows of 9.470 by 9.205 µm. The sign-off's
DRC draws three of them, and ``make d2_eco1_drc_windows`` runs the kit's deck
on clips of 2.0's and 2.0.1's GDS in all seven (reports in
build/nlc_d2_eco1/drc_windows):

========  ================  ============================================  ===============  ================
window    sign-off          changed shapes                                markers, 2.0 /   verdict
                                                                          2.0.1
========  ================  ============================================  ===============  ================
(11, 4)   drawn (window21)  M2 49, M3 42, M4 1, V1 23, V2 78, V3 2        511 / 511        no new marker
(11, 5)   not drawn         M2 178, M3 173, M4 11, V1 39, V2 303, V3 25   539 / 537        2 gone
(11, 6)   not drawn         M2 17, M3 23, V1 3, V2 34                     464 / 464        no new marker
(12, 4)   drawn (window20)  M2 22, M3 21, M4 1, V1 1, V2 37               420 / 418        2 gone
(12, 5)   not drawn         M2 35, M3 24, M4 4, V1 11, V2 42, V3 5        480 / 480        no new marker
(13, 4)   drawn (window26)  M1 2, M2 51, M3 33, M4 1, V1 36, V2 66, V3 3  533 / 533        no new marker
(13, 5)   not drawn         M2 6, M3 6, V2 7                              544 / 544        no new marker
========  ================  ============================================  ===============  ================

The markers in each clip are those of rules that stock blocks break too, as
in the sign-off, and none of them is new in 2.0.1. The script was seen to
fail on a planted M2 spacing fault when 1.4.1 was released (``make
drc_windows_probe``), and it was not run again on a fault here.

2.0 beside 2.0.1
----------------

``signoff run signoff/nlc_d2_eco1.toml --record`` at 2f6790f gave SIGNOFF
PASS with 29 checks passed and renewed the record (committed in b9e072f),
and ``--release`` on the same build SIGNOFF PASS with 30, the record among
them at 25 of 25 (runs/excerpts/d2_eco1_signoff.txt). Sign-off figures from
the whole runs of each (2.0's in the ``make signoff`` run at 129aa93):

=======================================  ==============  ==============
figure                                   2.0             2.0.1
=======================================  ==============  ==============
setup, func, SS / FF                     +28.5 / +404.4  +28.5 / +404.6
setup, shift, SS / FF                    +4807.8 /       +4806.3 /
                                         +5367.1         +5367.4
hold, func and shift, SS / FF            +31.2 / +13.6   +31.2 / +13.6
IR drop at SS, VDD / VSS                 2.34% / 2.94%   2.34% / 2.94%
IR drop at FF, VDD / VSS (own)           1.04% / 1.02%   1.04% / 1.02%
power on the workload                    42.306 mW       42.306 mW
standard cells' power by unit (own)      9.722 mW        9.722 mW
latency, throughput                      5, 4            5, 4
cells added, removed, resized, moved     (base)          0
nets rerouted                            (base)          56
synthesized cells of files.synth         26,198          26,150
=======================================  ==============  ==============

files.synth is the synthesis of each release's own RTL, which equiv compares
with. 2.0.1's was 26,317 cells before the capture patch. The layout is 2.0's
and holds the same cells.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` in a clean clone of b9e072f beside the project, with an
empty build folder, rebuilt every release and the two rehearsals and ran
every sign-off and own step in 6,421 s, with exit 0. It gave SIGNOFF PASS
for the eight levels, ``nlc``, ``nlc_eco1``, ``nlc_lp``, ``nlc_fast``,
``nlc_spare``, ``nlc_spare_eco1``, ``nlc_d2`` and ``nlc_d2_eco1``, each
with its record compared (20 to 26 items), and no pending row. The final
DEFs of the first seven are those of their releases (MD5 797de5c9,
d9fbf86e, 27b0bf9e, 77a4302a, 7ba38eef, d3ef4bf7, 3a50fad2), the first
stage of 2.0.1 wrote f650f382 and 2.0.1 cbd8984d, the working build's.
Every own step of 2.0.1 passed, the direct proof among them (EQUIVALENT in
11 s), and the probes failed as they must
(runs/excerpts/release_eight_signoff.txt). A CI trial ran beside it for
part of the time, so the run time is not comparable with the 11,585 s of
the seven releases at 129aa93.

What failed or went unchecked
-----------------------------

- The first route of each stage changed M5 and M6 and was replaced.
- The direct proof was undecided before this change and decides now with
  the same checker, for reasons not found (section Proofs).
- ``profile_at_start`` masks last block valid, and covers one phase of
  ``clk`` against ``hclk``.
- The antenna check has nothing to judge on this kit, as for every release.
