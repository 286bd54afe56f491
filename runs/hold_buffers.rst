Hold buffers of release 1.4 against 1.2
=======================================

Release 1.4 holds 2,262 hold buffers and release 1.2 holds 2,017, on the
same synthesized netlist at 1.0 GHz (Release 1.4, spare cells, section 1.4
beside 1.2). This record traces every hold buffer of both routed databases
to the endpoint that it serves and shows where the 245 more of 1.4 come
from. The databases are those of the clean rebuild whose final DEFs have
the release MD5 sums (27b0bf9e for 1.2, 7ba38eef for 1.4), and neither was
changed.

Trace
-----

``make hold_trace`` runs scripts/hold_buffers.tcl on each routed database
with the functional and shift constraints, extracted parasitics and the
library set of the FF corner, as the clock skew and gated hold checks load
them. Hold buffers are the cells that repair names ``hold<n>``, every one a
BUFx2 or BUFx4 (RVT) marked as a timing cell. A buffer that the tree stage's
DEF already holds was added by the tree stage, the others at global route,
and both counts equal the repair lines of the stage logs. The worst hold
path through each buffer's output gives its endpoint, the launching
register, the leaf nets and clock branches of both, and their skew, which
is the capture latency less the launch latency, each taken midway between
the early and late arrival as the clock skew check takes it. Paths into SI
and SE are counted as shift hold and all others as func hold. The cells
check SI in func as well, with the same slack.

.. code-block:: text

   PASS hold_buffers: release 1.2, 2017 hold buffers, 1700 at the tree stage and 317 at global route as the logs give, every one on a hold path, table in build/hold_trace/hold_buffers_1.2.tsv
   PASS hold_buffers: release 1.4, 2262 hold buffers, 1740 at the tree stage and 522 at global route as the logs give, every one on a hold path, table in build/hold_trace/hold_buffers_1.4.tsv

============================  ===============  =====  ===============  =====  ======
stage                         log, 1.2         1.2    log, 1.4         1.4    change
============================  ===============  =====  ===============  =====  ======
tree                          15 + 1,685       1,700  23 + 1,717       1,740  +40
global route                  7 + 310          317    7 + 515          522    +205
total                                          2,017                   2,262  +245
============================  ===============  =====  ===============  =====  ======

The check was seen to fail on 1.4's database read against 1.2's tree stage
DEF and logs (``make hold_trace_probe``):

.. code-block:: text

   miss: 8_cts reports 1700 hold buffers inserted, the design holds 239 of that stage
   miss: 9_grt reports 317 hold buffers inserted, the design holds 2023 of that stage
   FAIL hold_buffers: 2 misses

It also failed on a missing database (``can't read the design``), on 1.4's
tree stage database (``is not routed``), on 1.4 named as 1.2 and on a
missing tree stage DEF.

1.2 against 1.4
---------------

Units are those of the capturing register or SRAM.

==========  ===============================  =====  =====  ======
by          value                            1.2    1.4    change
==========  ===============================  =====  =====  ======
mode        func                             1,543  1,793  +250
mode        shift                            474    469    -5
endpoint    SRAM wd_in                       1,306  1,334  +28
endpoint    SRAM addr_in, ce_in, we_in       54     49     -5
endpoint    D                                183    410    +227
endpoint    SI                               466    460    -6
endpoint    SE                               8      9      +1
unit        capture                          932    882    -50
unit        coefficient bank                 397    378    -19
unit        lane 0                           119    228    +109
unit        lane 1                           135    226    +91
unit        lane 2                           131    113    -18
unit        lane 3                           117    158    +41
unit        estimator                        114    176    +62
unit        bus and registers                61     63     +2
unit        spare cells                      0      34     +34
unit        reset synchronizer               11     4      -7
clock       clk, ungated                     1,642  1,630  -12
clock       clk, behind the lane gates       172    383    +211
clock       clk, behind the estimator gate   114    176    +62
clock       clk, behind other gates          44     28     -16
clock       hclk                             45     45     0
==========  ===============================  =====  =====  ======

By skew, 168 and 130 buffers lie on paths whose capture is clocked before
the launch, 526 and 662 on 0 to 10 ps, 742 and 897 on 10 to 20 ps, 372 and
338 on 20 to 30 ps, and 209 and 235 on paths from ports. In 1.4, 39 buffers
have a spare flop at one end of their path and 318 a launch or capture leaf
that also clocks spare flops.

Grouped by what the paths connect, most of the difference lies in the
first three groups.

===================================================  =====  =====  ======
endpoints                                            1.2    1.4    change
===================================================  =====  =====  ======
coefficient transfers, shadow to active registers    58     282    +224
accumulator SRAM inputs                              73     145    +72
scan and scan enable inputs of spare flops           0      34     +34
capture SRAMs                                        907    867    -40
coefficient bank SRAM                                380    371    -9
other scan paths                                     421    367    -54
other functional paths                               178    196    +18
total                                                2,017  2,262  +245
===================================================  =====  =====  ======

Coefficient transfers
---------------------

The transfers from ``coefficient[k].shadow`` to ``active_low`` and
``active_high`` in each lane's weighting unit run from the clock branch of
a row's shadow gate to the branches of the two active gates, through one
NOR2x1 (about 52 ps from the launch clock to D in both releases, with the
same cells). Of the 224 more, 209 are D pins. The 212 D buffers added at
global route serve one endpoint each, and all but one of them are on
transfers launched behind the row 0 shadow gate of lanes 0, 1 and 3.

At the global-route estimate these transfers met the 15 ps hold margin, but
narrowly, and hold repair also pads the ends that meet the margin narrowly.
The global-route figures below come from a router session on each tree
stage database that ran the global-route stage's own commands up to its
first report and wrote nothing. Its report lines equal those of the stage
logs (``9_grt routed func_ff: ... hold worst 6.9`` for 1.2 and ``9.1`` for
1.4). At this stage the setup repair of 1.4 kept a sizing of 1,253 cells
that the setup repair of 1.2 took back, but no transfer cell changed
master from the tree stage to the routed design in either release.

===========================  =========  ======  =========  ======
slack at global route, ps    1.2        padded  1.4        padded
===========================  =========  ======  =========  ======
under 15                     0          0       4          4
15 to 17                     0          0       30         30
17 to 19                     2          2       74         63
19 to 20                     5          3       70         61
20 to 21                     6          0       81         46
21 to 22                     9          0       97         7
22 and over                  938        0       604        1
===========================  =========  ======  =========  ======

Every transfer under about 20 ps was padded. In 1.4 the row 0 transfers of
lanes 0, 1 and 3 sit about 6 to 10 ps lower than in 1.2, because of the
clock tree above the gates. In 1.2 the row 0 shadow gate and both active
gates of lanes 0 and 1 hang below ``clkbuf_leaf_2_clk``, and those of lane 3
below ``clkbuf_leaf_3_clk``. In 1.4 the shadow gates of these lanes hang
below ``clkbuf_leaf_3_clk`` and their active gates below
``clkbuf_leaf_1_clk`` (lanes 0 and 1) or ``clkbuf_leaf_4_clk`` (lane 3), so
the last common buffer is ``clkbuf_2_0__f_clk``, one level up. The paths
share less of their clock, so clock reconvergence pessimism removal (CRPR)
gives them about 4.5 ps less, and the active gates' branches now arrive 2.5
to 5 ps after the shadow gate's branch. The row 0 transfers, 180 to a
lane, stand as follows at the global-route estimate.

====  ============  ==========  =========  ============  ==========  =========  ============  ==========
lane  slack, 1.2    CRPR, 1.2   skew, 1.2  slack, 1.4    CRPR, 1.4   skew, 1.4  under 20 ps,  D buffers,
      (median)                             (median)                             1.4           1.2 to 1.4
====  ============  ==========  =========  ============  ==========  =========  ============  ==========
0     26.4          16.7        +0.6       20.8          12.2        +5.0       63            0 to 83
1     30.4          16.7        -2.3       20.6          12.2        +4.1       78            0 to 85
2     28.1          16.2        -0.8       24.8          15.2        +3.2       3             0 to 1
3     27.8          16.1        +1.4       21.9          12.2        +2.5       34            0 to 45
====  ============  ==========  =========  ============  ==========  =========  ============  ==========

Times are in ps, and CRPR is that of the worst hold path. On the routed
design the early and late arrivals at the FF corner spread by 14.7 ps at
``clkbuf_leaf_2_clk`` and 14.3 ps at ``clkbuf_leaf_3_clk`` in 1.2, and by
11.0 ps at ``clkbuf_2_0__f_clk`` in 1.4. 1.2 shows the same effect on a
small scale. Its five route-stage transfer buffers are on lane 2's row 1 transfers into ``active_high``,
whose CRPR is 12.5 ps.

No net on the clock paths of these gates drives a spare flop, and the spare
flops are off the clock while the tree is built, so their loads did not
steer this part of the tree. The tree builder grouped the gates differently
on a different placement, and the placement of 1.4 differs everywhere
because of the larger die and the spare field. On the routed design the
padding is mostly not needed. The 212 transfers have 28.0 ps of hold slack
at least and 32.7 ps in the median, and without the delay of their buffer
about 18.5 ps in the median, with 6 under 15 ps and none under 0.

Accumulator SRAM and spare flops
--------------------------------

The estimator's accumulator SRAM took 145 buffers on 53 pins against 73 on
51, most of them into ``wd_in`` from the ``u_estimator.sum`` registers. The
skew of these paths rose from 0.4 to 6.3 ps in the median, and their slack
without the buffers fell from -2.6 to -16.5 ps against the SRAM's hold time.
The clock skew check puts the SRAM 2.1 ps before the registers' mean at FF
in 1.2 and 3.0 ps after it in 1.4. The SRAM's own clock buffer is fed from
the net that feeds the nearest leaf buffer of its branch, and in 1.4 it
arrives about 6 ps after the leaves of the sum registers.

The 34 buffers into spare flops are on the scan chains (29 SI, 5 SE) and 5
more are on paths that a spare flop launches. 1.2 has no such paths. The
other scan paths took 54 fewer buffers. The leaves that also clock spare
flops draw no more hold buffers than before. The 1,421 registers on the 34
leaves that carry spare flops in 1.4 took 251 buffers in 1.2 and 250 in
1.4, the 767 other ungated registers 149 and 153, and the gated registers
257 and 442.

Cause
-----

No single cause explains all 245 buffers, but most of them (224) come
from one mechanism. The clock tree of 1.4 splits the row 0 shadow gate of
lanes 0, 1 and 3 from their active gates one level higher than 1.2's tree.
The coefficient transfers between them lose CRPR and gain skew, fall into
the band just above the 15 ps margin at global route and are padded with
one buffer each. The accumulator SRAM, clocked about 6 ps later against its
data registers, adds 72 and the scan paths through spare flops add 34. The
other paths took 85 fewer. Neither the spare flops' loads on the leaves nor
the SRAM inputs as a whole account for the difference, and whether the
larger die or the spare field changed the tree's grouping cannot be told
from these layouts.

What was not checked
--------------------

- The global-route figures come from router sessions outside the project's
  scripts, which ran the global-route stage's commands on the tree stage
  database with 4 threads and wrote nothing. Their reports match the stage
  logs, but the repair was not replayed, since its results depend on the
  thread count of the flow.
- The width of the padding band, about 5 to 6 ps over the margin, is read
  from which transfers were padded, not from the router's documentation.
- Slack without a hold buffer is the slack less the buffers' delay on the
  path, which leaves out the load that the buffer takes off its driver.
- Each buffer is listed with the worst hold path through it. A buffer
  before a fork serves further endpoints, which only the endpoints column
  of the table counts.
- Only the FF corner was traced. D paths are timed in shift too, with the
  same slack, and are counted as func.
- Whether the tree's grouping of the lane gates follows the die size or the
  spare field was not tried, since that takes another layout. Why the tree
  builder grouped the gates as it did, and why the accumulator SRAM's leaf
  arrives later, were not traced.
- No change to the flow or its margins was made or tried.
