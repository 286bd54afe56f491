Wakefield-NLC release 1.0
=========================

Release 1.0 of Wakefield-NLC is the hard macro ``nlc`` at DEPTH 3, with the
RTL frozen at 059dbef and the layout built from commit dd0749b. A clean
checkout of dd0749b with an empty build folder gave SIGNOFF PASS under
``make signoff`` (28 checks passed, lock included, with frozen, antenna,
rebuilt, levels, faults and record not applicable), and every own
measurement passed on the same routed database. ``signoff run
signoff/nlc.toml --release`` on the same build gave SIGNOFF PASS as well,
with 29 checks passed, record among them.
The lines of both runs are in runs/excerpts/, and the recorded figures in
runs/signoff.csv.

Contents
--------

Everything is built from the repository. The views come from ``make views``
and are written to build/nlc/views/:

====================  ==========  =============================================
view                  size        built by
====================  ==========  =============================================
nlc.gds               62.8 MB     ``make gds``, copied by ``make views``
nlc.lef               35.8 kB     ``make views``, from the routed database
nlc_ss.lib            570 kB      ``make views``, SS session
nlc_ff.lib            586 kB      ``make views``, FF session
nlc_ss.spef           26.8 MB     ``make views``, SS session
nlc_ff.spef           26.8 MB     ``make views``, FF session
nlc.v                 5.7 MB      ``make views``, without fill and taps
nlc_func_ss.sdc       4.3 kB      ``make views``, from constraints/nlc_func.sdc
nlc_func_ff.sdc       4.3 kB
nlc_shift_ss.sdc      3.4 kB      ``make views``, from constraints/nlc_shift.sdc
nlc_shift_ff.sdc      3.4 kB
nlc.pins              4.5 kB      copy of flow/nlc.pins
nlc.chains            317 kB      scan-chain order of the stitch stage
====================  ==========  =============================================

The sizes are those of the clean-checkout run. The integration notes
describe each view and how the chip uses it. The source documents are the
specification, the interface description, the design review and the
integration notes, all in doc/.

To build the release from a clean checkout::

    mkdir -p /var/cache/nlc/build && ln -s /var/cache/nlc/build build
    make signoff
    signoff run signoff/nlc.toml --release --out build/signoff/release

``make signoff`` runs synthesis, the layout to GDS, the views, the pictures,
the own measurements and the sign-off, and took about 20 minutes on eight
threads. The test command of CI is ``make ci``.

Targets
-------

All figures are from the ``make signoff`` run at dd0749b, at SS (0.63 V,
100 C) or FF (0.77 V, 0 C) with extracted parasitics and 5% on-chip
variation.

========================================  ==========================  ==============================  ====================
target                                    limit                       measured                        run
========================================  ==========================  ==============================  ====================
setup, func, SS and FF                    slack >= 0 at 1.0 GHz       +47.0 ps, +412.0 ps             sign-off slack
setup, shift, SS and FF                   slack >= 0 at 100 MHz       +4,652 ps, +5,284 ps            sign-off slack
hold, func and shift, SS and FF           slack >= 0                  +36.3 ps, +13.0 ps              sign-off slack
throughput                                4 samples per cycle         4.000                           bench run workload
latency, same in bypass                   at most 11 cycles           5, 5                            bench, gate simulation
rank S1 to S4 worst path, routed, SS      600 ps to the period        698 to 802 ps                   ``make rank_delay``
lane register fanout                      at most 16                  13                              ``make fanout``
die                                       1.5:1 within 0.5%           166.05 x 110.70 µm, 1.500:1     sign-off placement
die area                                  at most 18,650 µm²          18,382 µm²                      sign-off goals
utilization, routed and placed            54% within one point        54.62%, 53.42%                  ``make utilization``
static IR drop, SS, VDD and VSS           3% per rail                 2.26%, 2.15%                    sign-off ir
static IR drop, FF, VDD and VSS           3% per rail                 1.11%, 1.11%                    ``make ir_ff``
clock skew, clk, SS and FF                at most 50 ps               19.9 ps, 18.5 ps                ``make clock_skew``
clock insertion, clk, SS and FF           at most 350 ps              247.0 ps, 155.2 ps (mean)       ``make clock_skew``
SLVT share                                at most 32% of cells        6.2%                            ``make slvt_share``
cells at DEPTH 3                          40,000 planned, 60,000 max  38,518 logic cells              sign-off size
DRC, LVS                                  no error beyond a stock     0 judged markers, clean         sign-off drc, lvs
                                          block's
router violations                         none                        0                               sign-off routing
scan                                      8 chains, 7 clk, 1 hclk     700/701 and 141 flops, flushed  ``make scan_plan``,
                                                                                                      ``scan_flush``
control outputs after reset               never unknown               none unknown                    ``make reset_xprop``
mutants, all and control                  85% and 70%                 93.3% (28 of 30), 100%          sign-off mutants
coverage, lines and branches              90%                         100%, 99.7%                     sign-off coverage
views read back                           within 2% of the period     within 11.1 ps                  ``make views_check``
port timing of the timing models          budgets met                 least margin 30.8 ps            ``make port_timing``
========================================  ==========================  ==============================  ====================

The design draws 48.1 mW at SS on the workload of the testbench.

Estimates and what was not run
------------------------------

The kit's SRAM models have a typical timing view only, with no power view
and no layout. Paths into and out of the SRAMs are timed from the typical
view with twice the on-chip derate, the SRAM power (3 mW for each 256x64,
1 mW for the 32x46) is an assumption, and the IR drop rests on it. The GDS
holds the SRAMs as empty cells, and DRC and LVS take them as their LEF pins.
The kit has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins and extracted no device.

The sign-off's DRC ran its deck on 41 of the die's 204 windows, as it draws
them. The IR drop assumes the chip's M8 straps described in the integration
notes. The sign-off proves the routed netlist equal to the synthesized one,
with scan_en at 0. Its match of the routed netlist to the RTL is not a full
proof: 41 of 15,655 compare points, in the estimator's multiplier, rest on
20,000 random cycles. ``make equiv`` proves the placed netlist equal to the
RTL in CI. The bench runs took 45 s together under the sign-off on a loaded
machine, over the 40 s at which the sign-off notes that gate simulation and
mutants slow down.

Two mutants survive because they have no effect at the ports, and the
estimator converges slowly at small shifts, as the specification gives.
