CI time
=======

CI runs .ci/run, which calls ``make ci`` (README, section Use). A trial is a
clean clone of main with a copy of the shared lock beside it, run as
``env -i PATH=... CI=true bash .ci/run`` with an empty HOME, alone on the
machine (15 cores, 47 GB), with ``vmstat`` sampling the load every 10 s.
The trial at 747bc58 took 1,414 s with no step timed, over the aim of 20
minutes.

Before
------

Every CI step now writes its wall time and end time into the log (``ci
step [NAME] exit N, T s, ended HH:MM:SS``). The first trial with the times,
at dfa443e, took 1,557 s:

=============================================================  ======  ========
step (before, dfa443e), in order                               time s  ended
=============================================================  ======  ========
model                                                          41      19:17:09
eco_model                                                      41      19:17:50
spare_eco1_model                                               41      19:18:31
d2_model                                                       37      19:19:08
six benches side by side (bench, eco, lp, fast, spare_eco1,    792     19:32:20
d2), mutants and coverage
detail                                                         35      19:32:55
checks                                                         4       19:32:59
equiv                                                          24      19:33:23
early                                                          137     19:35:40
eco_equiv                                                      29      19:36:09
lp_equiv_rtl                                                   26      19:36:35
lp_detail, fast_detail, d2_synth                               47      19:37:22
d2_depth, d2_depth_probe                                       23      19:37:45
spare_stitch, d2_stitch                                        27      19:38:12
lp_checks, fast_checks, spare_checks, d2_checks                15      19:38:27
spare_inventory, d2_inventory, spare_reach, d2_reach           5       19:38:32
lp_equiv, fast_equiv                                           27      19:38:59
spare_equiv, d2_equiv                                          28      19:39:27
lp_early, fast_early, spare_early, d2_early                    178     19:42:25
=============================================================  ======  ========

The steps ran one after another, and only the benches ran side by side.
The six benches with their mutants and coverage took 792 s at 82% of the
cores, the longest of them 1.4.1's (its mutants ended 788 s into the run).
The four models took 160 s before them on one core each, and the layout
steps, proofs and early sign-offs took 605 s after them at 32% of the
cores. The layouts of 1.0 to 2.0 and their readers need about 2,900 core
seconds against about 9,750 for the benches, so the 160 s and 605 s spent
outside the benches were waits on the step before, not work that had to
come after.

Change
------

``make ci`` now makes the release copies first, so that no two steps make
one, and then runs all 40 steps side by side in one make
(``-j 40``), each in a make of its own with its own thread count: 8 for
every layout, proof and early sign-off as before. A step that reads a
layout waits only for the step that builds it (1.0's checks, proof and early
sign-off for ``detail``, 1.4's stitch and the depth probe for 1.2's layout,
and so on). The layouts and their readers run at ``nice -n 10`` below the
benches, which are the longest chain. Steps that read one layout check its
stamps at the same time, so each stamp is now written to a file of its own
make and renamed over the stamp, where two makes could remove each other's
file before. Release 2.0.1's model and bench join CI. No check left it.

After
-----

The trial at 314453b took 876 s, with 2.0.1's model and bench in it:

=======================  =======  ========  =====================================
step                     time s   ended     note
=======================  =======  ========  =====================================
sources                  0        22:01:30  the release copies, before the rest
five models              150-155  22:04:05  side by side, one core each
fast_bench               221      22:05:11  no mutants (1.3)
eco_equiv                561      22:10:51  synthesis of 1.1 and its proof, niced
eco_bench, bench         578-585  22:11:15
lp_bench                 639      22:12:09
lp_detail, detail,       654-671  22:12:41  niced, so mostly waiting for cores
d2_stitch, fast_detail
checks of 1.0, 1.2, 1.3  5-14     22:12:52
and 2.0, inventories
d2_bench                 696      22:13:06
d2_depth, probe,         41-47    22:13:11
lp_equiv_rtl
d2_eco1_bench            717      22:13:27
equivs of 1.0, 1.2, 1.3  69-87    22:13:56
and 2.0
spare_stitch             98       22:14:02  waits for lp_detail
spare checks,            2-34     22:14:36
inventory, reach, equiv
spare_eco1_bench         807      22:14:57  the longest step
four early sign-offs     167-197  22:15:41
spare_early              124      22:16:06  the last step
all steps side by side   876      22:16:06
=======================  =======  ========  =====================================

The five slowest steps were the benches of 1.4.1 (807 s), 2.0.1 (717 s),
2.0 (696 s) and 1.2 (639 s), and the layout through detailed placement of
1.3 (671 s, most of it waiting at the lower priority). The load averaged 94%
of the cores over the run and at least 14 GB of memory stayed free. The
critical path is 1.2's layout, which the benches kept waiting until about
660 s, then 1.4's stitch (98 s) and 1.4's early sign-off (124 s); 1.4.1's
bench ended 70 s before it. With the cores this busy the trial is bound by
its total work, about 12,400 core seconds, rather than by any one chain.

A second trial alone at 6cbec18, after the strap phase's make include had
become required and with the records of this work committed, passed in
896 s, with 1.4.1's bench again the longest step and 1.4's early sign-off
again the last.

A third trial at b9e072f, with 2.0.1's CAPTURE testbench on the RTL as a
step of its own (6 s), ran in a clean clone while ``make signoff`` ran in
another, and at nice 10 below it. It passed in 800 s, 1.4.1's bench again the
longest step (735 s), so the new step adds nothing to the critical path.

What was not done: the steps' own thread counts were kept, so no step was
made faster, and the benches' work (50 mutants each for six releases) is
unchanged. The trials with step times are the one before and the two
after.
