Static drop at every phase of the chip's M8 straps
==================================================

The drop of releases 1.3, 1.4.1 and 2.0 was signed off with the chip's M8
straps at one phase, VDD rows at 10.8 µm from the block's south edge and
VSS rows at 21.6 µm, each rail every 21.6 µm. Where each of the chip's four
blocks lands on that grid is decided by the chip, and a rail is fed only
where its M8 rows cross its own M7 straps. A row that moves north past the
straps' end is lost, and the gap between the rail's last row and the north
edge grows by a whole 21.6 µm. This record gives the drop of each release at
SS over one period of the grid, the drop at FF at each release's worst
shifts, and the phases that hold the 3% limit. No design, layout or
configuration of a release was changed: the final DEFs of 1.3, 1.4.1 and
2.0 kept their MD5s (77a4302a, d3ef4bf7, 3a50fad2) through every run.

Method
------

scripts/feed_points.tcl takes a shift of the chip's grid in FEED_SHIFT (µm
north, default 0, which gives the signed-off lines exactly) and puts the
rows at s + 10.8 k µm for every integer k, VDD for odd k. It stops on a
shift that is no plain number and on a shift that leaves a rail with no row
on its straps, and still stops on a strap cut short and on lines that
differ from FEED_CONFIG. With FEED_EVENTS=1 it prints, from the M7 straps'
extent of each rail in the routed database, the four shifts within one
period at which a row leaves the north end or joins the south end
(``make strap_phase_points``).

``make strap_phase_ir`` writes, for each judged shift, a copy of the
release's configuration whose two lines ``sources.VDD`` and ``sources.VSS``
are the script's lines at that shift (build/signoff/strap_phase/configs/),
and runs ``signoff run COPY -j 3 --only ir --out
build/signoff/strap_phase/RELEASE_SHIFT``. The judged shifts are s = 0,
0.01 µm on each side of every point, and then, in three rounds, the shift at
which a rail's drop is interpolated linearly to 3% between two neighbouring
judged shifts of one range. ``scripts/strap_table.py`` reads the drop of
each rail from each run's report.json and fails on a missing run, report or
figure, or on a run whose sources count differs from the feed log's.
``make strap_phase_ff`` runs scripts/ir_ff.tcl at s = 0 and at the worst SS
shift of each rail, with the shifted copy and the activity of the release's
own sign-off.

``--only ir`` is not a solver run alone. It extracts the parasitics,
builds the workload on the final netlist in Verilator and simulates it
again, and computes the power before the solver runs once per rail. A run
took 542 s alone (2.0 at s = 0) and 492 to 811 s with four side by side,
while other work on the machine raised its load to 37 and at least 10 GB
of memory stayed free.
The run at s = 0 reproduced each release's signed-off figures to the last
digit (1.3: 2.4368% and 1.7976%, 1.4.1: 2.2711% and 2.1517%, 2.0: 2.3435%
and 2.9449%).

Points
------

``make strap_phase_points`` read the straps of both rails from y = 2.151 µm
to 108.009 µm in 1.3, 108.549 µm in 1.4.1 and 99.099 µm in 2.0, 9 nm past
the core at each end, and printed the points below. Taken at the core's edges
(2.16 and 99.09 µm in 2.0), the north points would lie 9 nm lower, at
12.690 µm for 2.0's VSS and 1.890 µm for its VDD, and 1.3's signed-off VSS
row at 108.0 µm would be lost at any shift north. On the straps as drawn
that row is kept up to a shift of 9 nm, and the last VSS row of 2.0 lies at
77.509 µm just above 12.699 µm.

=======  ====  =====  ======  =====================================
release  rail  end    s (µm)  rows of the rail
=======  ====  =====  ======  =====================================
1.3      VSS   north  0.009   5, then 4 just above (the last at
                              86.419 µm)
1.3      VSS   south  2.151   4 just below, then 5
1.3      VDD   north  10.809  5, then 4 just above
1.3      VDD   south  12.951  4 just below, then 5
1.4.1    VSS   north  0.549   5, then 4 just above (the last at
                              86.959 µm)
1.4.1    VSS   south  2.151   4 just below, then 5
1.4.1    VDD   north  11.349  5, then 4 just above
1.4.1    VDD   south  12.951  4 just below, then 5
2.0      VDD   north  1.899   5, then 4 just above (the last at
                              77.509 µm)
2.0      VSS   south  2.151   4 just below, then 5
2.0      VSS   north  12.699  5, then 4 just above
2.0      VDD   south  12.951  4 just below, then 5
=======  ====  =====  ======  =====================================

Drop at SS
----------

Every figure is the sign-off's, from build/signoff/strap_phase/RELEASE_SHIFT/
(``make strap_phase_ir``), and the table is ``make strap_phase_table``
(build/signoff/strap_phase/table.txt). "past" and "before" are 0.01 µm on
that side of the point, and "near 3%" a shift interpolated towards the limit
of one rail, in three rounds.

Release 1.3:

======  =========================  ========  ========  ====================  ====================
s (µm)  phase                      VDD rows  VSS rows  VDD at SS             VSS at SS
======  =========================  ========  ========  ====================  ====================
0.000   signed off                 5         5         2.44% (15.4 mV)       1.80% (11.3 mV)
0.019   past VSS north (0.009)     5         4         2.44% (15.4 mV)       3.66% (23.0 mV) over
2.141   before VSS south (2.151)   5         4         1.73% (10.9 mV)       3.51% (22.1 mV) over
2.161   past VSS south (2.151)     5         5         1.73% (10.9 mV)       3.48% (21.9 mV) over
4.390   VSS near 3%, interpolated  5         5         1.98% (12.5 mV)       3.06% (19.3 mV) over
4.670   VSS near 3%, interpolated  5         5         1.98% (12.4 mV)       2.94% (18.5 mV)
4.990   VSS near 3%, interpolated  5         5         1.97% (12.4 mV)       2.94% (18.5 mV)
10.799  before VDD north (10.809)  5         5         2.38% (15.0 mV)       2.02% (12.7 mV)
10.819  past VDD north (10.809)    4         5         4.41% (27.8 mV) over  2.02% (12.7 mV)
12.941  before VDD south (12.951)  4         5         3.94% (24.8 mV) over  2.00% (12.6 mV)
12.961  past VDD south (12.951)    5         5         3.94% (24.8 mV) over  2.00% (12.6 mV)
18.360  VDD near 3%, interpolated  5         5         3.13% (19.7 mV) over  1.87% (11.8 mV)
18.950  VDD near 3%, interpolated  5         5         3.04% (19.2 mV) over  1.88% (11.8 mV)
19.130  VDD near 3%, interpolated  5         5         3.03% (19.1 mV) over  1.88% (11.8 mV)
21.599  before VSS north (0.009)   5         5         2.44% (15.4 mV)       1.80% (11.3 mV)
======  =========================  ========  ========  ====================  ====================

Release 1.4.1:

======  =========================  ========  ========  ====================  ====================
s (µm)  phase                      VDD rows  VSS rows  VDD at SS             VSS at SS
======  =========================  ========  ========  ====================  ====================
0.000   signed off                 5         5         2.27% (14.3 mV)       2.15% (13.6 mV)
0.539   before VSS north (0.549)   5         5         2.11% (13.3 mV)       2.17% (13.7 mV)
0.559   past VSS north (0.549)     5         4         2.10% (13.2 mV)       4.37% (27.5 mV) over
2.141   before VSS south (2.151)   5         4         1.61% (10.1 mV)       4.27% (26.9 mV) over
2.161   past VSS south (2.151)     5         5         1.61% (10.1 mV)       4.25% (26.8 mV) over
11.250  VSS near 3%, interpolated  5         5         2.30% (14.5 mV)       3.00% (18.9 mV) over
11.339  before VDD north (11.349)  5         5         2.29% (14.4 mV)       2.99% (18.8 mV)
11.359  past VDD north (11.349)    4         5         4.03% (25.4 mV) over  2.99% (18.8 mV)
12.941  before VDD south (12.951)  4         5         3.69% (23.3 mV) over  2.76% (17.4 mV)
12.961  past VDD south (12.951)    5         5         3.69% (23.3 mV) over  2.76% (17.4 mV)
17.170  VDD near 3%, interpolated  5         5         3.22% (20.3 mV) over  2.14% (13.5 mV)
17.980  VDD near 3%, interpolated  5         5         3.07% (19.3 mV) over  2.16% (13.6 mV)
18.190  VDD near 3%, interpolated  5         5         2.94% (18.5 mV)       2.16% (13.6 mV)
======  =========================  ========  ========  ====================  ====================

Release 2.0:

======  =========================  ========  ========  ====================  ====================
s (µm)  phase                      VDD rows  VSS rows  VDD at SS             VSS at SS
======  =========================  ========  ========  ====================  ====================
0.000   signed off                 5         4         2.34% (14.8 mV)       2.94% (18.6 mV)
1.889   before VDD north (1.899)   5         4         2.47% (15.6 mV)       2.65% (16.7 mV)
1.909   past VDD north (1.899)     4         4         3.84% (24.2 mV) over  2.65% (16.7 mV)
2.141   before VSS south (2.151)   4         4         3.84% (24.2 mV) over  2.65% (16.7 mV)
2.161   past VSS south (2.151)     4         5         3.84% (24.2 mV) over  2.59% (16.3 mV)
6.420   VDD near 3%, interpolated  4         5         3.34% (21.1 mV) over  2.04% (12.8 mV)
7.780   VDD near 3%, interpolated  4         5         3.05% (19.2 mV) over  2.05% (12.9 mV)
7.960   VDD near 3%, interpolated  4         5         2.99% (18.9 mV)       2.05% (12.9 mV)
12.689  before VSS north (12.699)  4         5         1.76% (11.1 mV)       2.34% (14.8 mV)
12.709  past VSS north (12.699)    4         4         1.76% (11.1 mV)       4.15% (26.1 mV) over
12.941  before VDD south (12.951)  4         4         1.76% (11.1 mV)       4.10% (25.8 mV) over
12.961  past VDD south (12.951)    5         4         1.76% (11.1 mV)       4.10% (25.8 mV) over
21.190  VSS near 3%, interpolated  5         4         2.23% (14.1 mV)       3.01% (19.0 mV) over
21.270  VSS near 3%, interpolated  5         4         2.23% (14.1 mV)       2.97% (18.7 mV)
======  =========================  ========  ========  ====================  ====================

At every judged shift the worst point is the estimator's 32x46 SRAM on both
rails. A rail breaks the limit from the moment its north row leaves the
straps until its rows have moved far enough north again, so each release
has one stretch of about 4 to 11 µm for each rail in which it fails, and
the two stretches leave the windows of the placement rule (integration
notes, section Phase of the chip's M8 straps):

=======  ===================================  ===============================
release  s with both rails within 3% at SS    worst judged drop in the window
=======  ===================================  ===============================
1.3      4.670 to 10.809 µm                   VSS 2.94% at 4.670 µm
1.3      21.599 to 21.6 µm and 0 to 0.009 µm  VDD 2.44% at 0 and 21.599 µm
1.4.1    18.190 to 21.6 µm and 0 to 0.549 µm  VDD 2.94% at 18.190 µm
2.0      7.960 to 12.699 µm                   VDD 2.99% at 7.960 µm
2.0      21.270 to 21.6 µm and 0 to 1.899 µm  VSS 2.97% at 21.270 µm
=======  ===================================  ===============================

Report lines, from runs/excerpts/strap_phase.txt:

.. code-block:: text

   1.3_0.000: drop/VDD pass: 2.4368 % (at most 3), 15.4 mV at u_estimator.u_accumulators.u_macro (66.62, 102.192)
   1.3_0.000: drop/VSS pass: 1.7976 % (at most 3), 11.3 mV at u_estimator.u_accumulators.u_macro (66.62, 102.192)
   1.3_0.019: drop/VDD pass: 2.4368 % (at most 3), 15.4 mV at u_estimator.u_accumulators.u_macro (66.62, 102.192)
   1.3_0.019: drop/VSS fail: 3.6567 % (at most 3), 23 mV at u_estimator.u_accumulators.u_macro (66.62, 102.192)
   1.4.1_0.559: drop/VDD pass: 2.1017 % (at most 3), 13.2 mV at u_estimator.u_accumulators.u_macro (67.025, 102.72)
   1.4.1_0.559: drop/VSS fail: 4.3724 % (at most 3), 27.5 mV at u_estimator.u_accumulators.u_macro (67.025, 102.72)
   2.0_0.000: drop/VDD pass: 2.3435 % (at most 3), 14.8 mV at u_estimator.u_accumulators.u_macro (67.443, 93.312)
   2.0_0.000: drop/VSS pass: 2.9449 % (at most 3), 18.6 mV at u_estimator.u_accumulators.u_macro (67.443, 93.312)
   2.0_7.960: drop/VDD pass: 2.9925 % (at most 3), 18.9 mV at u_estimator.u_accumulators.u_macro (67.443, 93.312)
   2.0_7.960: drop/VSS pass: 2.0454 % (at most 3), 12.9 mV at u_estimator.u_accumulators.u_macro (67.443, 93.312)
   2.0_12.709: drop/VDD pass: 1.7641 % (at most 3), 11.1 mV at u_estimator.u_accumulators.u_macro (67.443, 93.312)
   2.0_12.709: drop/VSS fail: 4.1476 % (at most 3), 26.1 mV at u_estimator.u_accumulators.u_macro (67.443, 93.312)

Drop at FF
----------

``make strap_phase_ff`` ran scripts/ir_ff.tcl at s = 0 and at each rail's
worst shift at SS. Each run took 14 to 16 s. At s = 0 it gives the released
figures of each release again:

.. code-block:: text

   1.3_0.000: PASS ir_ff: VDD 9.0 mV (1.16%), VSS 9.5 mV (1.23%) at FF 0.77 V, 42.0 mW
   1.3_10.819: PASS ir_ff: VDD 12.8 mV (1.66%), VSS 6.4 mV (0.83%) at FF 0.77 V, 42.0 mW
   1.4.1_0.559: PASS ir_ff: VDD 7.7 mV (1.01%), VSS 10.6 mV (1.38%) at FF 0.77 V, 38.0 mW
   2.0_0.000: PASS ir_ff: VDD 8.0 mV (1.04%), VSS 7.9 mV (1.02%) at FF 0.77 V, 31.7 mW
   2.0_12.709: PASS ir_ff: VDD 10.0 mV (1.30%), VSS 11.1 mV (1.44%) at FF 0.77 V, 31.7 mW

Every judged shift holds 3% at FF by more than 1.3 points. The worst pin
at FF is mostly a standard cell near the south or north edge, since the
SRAMs draw far less at FF than their share at SS.

Probe
-----

``make strap_phase_probe`` passes only when the script stops on each bad
input. No shift of the released databases leaves a rail without a row,
since every rail's straps span 96.9 µm or more and a rail has a row every
21.6 µm, so the probe cuts the 15 VSS straps of a copy of 1.3's database to
y = 45.0 to 55.0 µm (build/signoff/strap_phase/probe/):

.. code-block:: text

   15 M7 straps of VSS cut to 45.0 to 55.0 um
   shift '0' on build/signoff/strap_phase/probe/short_vss.odb: exit 1, FAIL feed_points: no VSS row crosses its M7 straps (45.000 to 55.000 um) at a shif
   shift '3' on build/signoff/strap_phase/probe/short_vss.odb: exit 0, PASS feed_points: 70 VDD points (14 straps, 5 rows) and 15 VSS points (15 straps,
   shift 'north' on build/nlc_fast/final.odb: exit 1, FAIL feed_points: can't read FEED_SHIFT 'north' as a shift in um
   1 M7 straps of VSS cut to 45.0 to 55.0 um
   shift '0' on build/signoff/strap_phase/probe/one_short.odb: exit 1, FAIL feed_points: VSS point (158.760, 21.600) um lands on no M7 strap of the net
   shift '3' on build/nlc_fast/final.odb: exit 1, FAIL feed_points: sources.VDD of signoff/nlc_fast.toml (70 points) differs from the points of build/nlc
   PASS strap_phase_probe: the feed points stop on a rail without a row, a shift that is no number, a strap cut short and lines that differ

What failed or went unchecked
-----------------------------

- Every one of the 42 runs gave both figures, and no check failed to run.
  The first calls of ``make strap_phase_ir`` ended in
  ``make strap_phase_table`` with FAIL, as it must while runs are missing,
  because the rounds of interpolation were added to the target while its
  runs went on. To keep four runs busy, some runs of the
  second and third rounds were started as their own make targets
  (``make DEPTH=2 STRAP_RELEASE=2.0 build/signoff/strap_phase/2.0_7.780/report.json``)
  before ``make strap_phase_ir`` found nothing left to run and wrote the
  table.
- A window's lower bound is the first judged shift that holds. The limit is
  crossed somewhere between that shift and the last one that breaks (4.390
  and 4.670 µm and 19.130 and 21.599 µm in 1.3, 11.250 and 11.339 µm and
  17.980 and 18.190 µm in 1.4.1, 7.780 and 7.960 µm and 21.190 and
  21.270 µm in 2.0), which was not narrowed further. The drop is not linear
  in s, so linear interpolation took up to three rounds to bracket the
  limit this closely.
- Inside a range the drop was judged only at the ends, at s = 0 and at the
  interpolated shifts. The worst drop of a range was taken at its ends.
- A row counts as feeding its rail where its centre line lies on the strap,
  end included, as the sign-off's sources are points. The width of the
  chip's M8 straps and any partial overlap at a strap's end are not
  modelled, and neither is the chip's own grid.
- The drop at FF was judged only at s = 0 and at each rail's worst shift at
  SS, with the own script, whose model of the SRAMs' power differs from the
  sign-off's. TT was not judged.
- scripts/strap_config.py was seen to stop on a feed log without a PASS
  line and on a file without the two lines, run by hand and not by a make
  target. ``make strap_phase_table`` was seen to fail while runs were
  missing.
- 2.0.1 has 2.0's supply grid and straps and was not judged.
- The stop on a rail without a row cannot be reached by any shift of the
  released databases, so the probe shows it on a copy with cut straps. The
  points were read from the straps as drawn, 9 nm past the core, and lie
  9 nm from the points that the core's edges would give.
