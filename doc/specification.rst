Wakefield-NLC specification
===========================

Wakefield-NLC corrects the static and one-sample memory nonlinearity of a
four-way time-interleaved 12-bit converter running at 4 GS/s. Every cycle of
the 1.0 GHz compute clock it takes one sample from each of the four
sub-converters, adds a weighted memory polynomial of the sample and its
predecessors, and returns four 14-bit corrected samples. A background
estimator adapts the weights from a captured block of samples and the known
dither. The block is a hard macro in ASAP7, level ``nlc``, closed at SS,
0.63 V, 100 C and at FF.

Ports, registers and the memory map are given in the interface description
(doc/interface.rst). This document fixes the arithmetic, the pipeline, the
memories, the estimator, clocks, resets, test and the floorplan.

Sizing parameter
----------------

``DEPTH`` (written D below) is the memory depth of the polynomial, 1 to 3.
Each lane forms K = 3D - 1 terms: the square and the cube of the sample at
each delay m = 0 to D - 1, and the product of the sample with each of its
D - 1 predecessors. K is 2, 5 or 8. Latency and throughput do not depend on
D. DEPTH is 3, chosen after first synthesis (runs/depth.rst). The planned
size at DEPTH 3 is 40,000 cells, from the 38,518 logic cells of first
synthesis, in place of the first estimate of 50,000. The sign-off's size
check allows 1.5 times the planned size. Release 2.0 is built at DEPTH 2
(section Release 2.0).

Number formats
--------------

All values are two's complement integers. The names give the scale that the
arithmetic assumes.

========================  ======  ===============================================
value                     bits    scale
========================  ======  ===============================================
sample x                  12      2^11 is full scale (1.0)
result y                  14      2^13 is full scale
term (square, cube,       16      2^14 is 1.0, so every term lies in
cross product)                    [-16384, 16384]
coefficient c             10      2^12 is 1.0, so c lies in [-0.125, 0.125)
weighted term w           12      output LSBs, \|w\| <= 1024
========================  ======  ===============================================

Rounding
--------

Every rounding point rounds to nearest with ties up (towards plus infinity).
For an integer p and a shift n >= 1::

    rnd(p, n) = floor((p + 2^(n-1)) / 2^n)

which is an arithmetic right shift of p + 2^(n-1). ``sat(v, b)`` clamps v to
the range of a b-bit signed integer.

Lane arithmetic
---------------

Samples are numbered in time order j = 4t + i, where t is the cycle and i the
lane. The predecessor m back of sample j is sample j - m, so lane i's first
predecessor is lane i - 1 of the same cycle and lane 0's is lane 3 of the
previous cycle. Write x_m for the sample m back (x_0 = x).

For each sample the lane forms::

    sq_m    = rnd(x_m * x_m, 8)          square at delay m
    cube_m  = rnd(sq_m * x_m, 11)        cube at delay m
    cross_m = rnd(x * x_m, 8)            cross product, m >= 1

The squares and cubes of the predecessors are those that the neighbouring
lanes computed for their own samples. They are passed between lanes, never
recomputed, and are therefore bit-equal to the neighbour's own terms.

Terms are numbered k = 0 to K - 1:

=============  ===================  =============================
k              term                 D = 2
=============  ===================  =============================
2m             sq_m                 0: sq_0, 2: sq_1
2m + 1         cube_m               1: cube_0, 3: cube_1
2D + m - 1     cross_m, m >= 1      4: cross_1
=============  ===================  =============================

The weighted terms and the result are::

    w_k = rnd(term_k * c_k, 13)
    y   = sat(4 * x + sum over k of w_k, 14)

With correction bypassed every w_k is zero, so y = 4x. The full-scale
samples -2048 and 2047 give -8192 and 8188 in bypass.

Lane pipeline
-------------

Each lane is the same module. Registers are grouped in ranks S0 to S4. A
rank's worst path is the longest path that ends at any register of the rank.

=====  =========================================  ========================
rank   registers at its end                       work in the stage
=====  =========================================  ========================
S0     sample and dither, at the input pins       port to register
S1     sq_0, cross products, delayed sample       squarer and cross multiplier
S2     cube_0, delayed square and cross           cube multiplier
S3     weighted terms w_k                         coefficient multipliers
S4     result and saturated, at the output pins   sum, saturation, bypass
=====  =========================================  ========================

The latency from sample port to result port is 5 register ranks: a sample
presented in the cycle before clock edge t leaves the result register on edge
t + 4 and is at the result port in the cycle after it. The latency is the
same with correction bypassed, because bypass only forces the weighted terms
to zero at S3.

Every rank from S1 on must have its worst path between 600 ps (60% of the
period) and the period less clock-to-output, setup, 30 ps of uncertainty and
5% derate, about 880 ps at SS.

Lane 0 needs the terms of lane 3 one cycle late. Each such bit passes through
a register of its own beside lane 0, which gives the one-cycle delay. Such a
register holds its data one register later than the lane 3 register that it
copies, so it belongs to the next rank: the sample copies to S1, the square
and cube copies to S3. Its own input path is a wire, and its rank's worst
path is set by that rank's multiplier. At
D = 3 lanes 0 and 1 take terms two samples back, from lanes 2 and 3 of the
previous cycle, in the same way.

Registers that feed a whole multiplier are duplicated, one copy for each
reader, so that no datapath register drives more than 16 loads after
placement. The coefficients are Booth-recoded when they are loaded into the
shadow registers.

Saturation events
-----------------

From release 1.1 each lane's sum unit has a one-bit register ``saturated``
beside ``result``. It is loaded on the same edge with the overflow of the
16-bit total, the select of the limit multiplexers, and is reset with the
lane. It is an S4 register and keeps the rank and fanout rules of the lane
datapath.

The four bits run to the register file as ``lane_saturated[3:0]``, where
each sets its EVENTS bit (interface description, section Registers). The
event bits are flops of their own on the ungated ``clk``, loaded every cycle
with hold, raise and clear. A lane can saturate for a single cycle with no
bus transfer and no other event, which opens no register clock gate, so the
bits are kept off the gated register clock, whose gate and enable stay as in
1.0. The path from lane 0's ``saturated`` at the west end to its event flop
at the east end crosses about 170 µm of the die in a whole cycle, so it has
no second register. Such a register inside the lane would be a rank of wire
alone, far under the 600 ps floor.

Coefficient bank and profiles
-----------------------------

The bank SRAM (256 rows of 64 bits) holds profiles. A profile holds the K
coefficients of all four lanes. Coefficient k of lane i sits in bits
10k + 9 to 10k of the lane's row.

=====  ==================  =============  ================
D      rows for a lane     profiles       rows of profile P
=====  ==================  =============  ================
1      1 (bits 19 to 0)    64             4P + i
2      1 (bits 49 to 0)    64             4P + i
3      2                   32             8P + 2i, 8P + 2i + 1
=====  ==================  =============  ================

At D = 3 coefficients 0 to 5 sit in the first row and 6 and 7 in bits 19 to
0 of the second. Unused bits are written as stored and ignored by the lanes.
The profile number is formed by software from the Nyquist zone and the
temperature band, P = 16 zone + band (at D = 3, P = 8 zone + band / 2).

The active coefficients sit in registers in each lane, with a shadow copy.
A write of the next-profile register starts the loader, which reads the
profile's rows and writes them into the shadow registers of the four lanes
over a pipelined broadcast bus, and then marks the profile pending. The
loader reads one row a cycle and yields only to the estimator's write-back,
so with the bank free PROFILE_STATUS.pending is set 5 cycles (DEPTH 2) or 9
cycles (DEPTH 3) after loading. The loader is the only writer of the shadow
registers. At a frame strobe with a
profile pending, every lane copies shadow into active, so that the sample
that arrives in the strobe's cycle is the first one corrected with the new
profile. A strobe that finds the loader busy swaps nothing and sets a sticky
status bit. A strobe with nothing pending changes nothing.

The active profile is *clean* when the active registers hold exactly the
bank rows of the active profile. It becomes clean at a swap and stops being
clean at a reset of ``clk`` (the active coefficients clear to zero) and at any
write to a row of the active profile, by the bus or by the estimator.

Capture
-------

Software arms a capture through a register, and the capture starts at the
next frame strobe, or at the first strobe after the estimator has finished
its replay and write-back if it is busy when the arm is written. Capture
cycle n holds the sample that arrived n cycles after the starting strobe
(cycle 0 arrives with the strobe) and that sample's result. The capture runs
for 512 cycles. A capture started by a strobe in cycle S ends in cycle
S + 517. CAPTURE.complete reads 1 from that cycle, and the estimator takes
CONTROL.adapt and ESTIMATOR.shift in it. Unless the block is stepped, a
strobe in that cycle or later can start the next capture.

Each lane has its own capture SRAM (256 rows of 64 bits). Row r holds capture
cycles 2r and 2r + 1, so the SRAM is written every other cycle.

=========  ===============================================
bits       contents
=========  ===============================================
26 to 0    cycle 2r: dither (26), sample (25:14), result (13:0)
53 to 27   cycle 2r + 1: dither (53), sample (52:41), result (40:27)
63 to 54   zero
=========  ===============================================

The capture's profile is the active profile at the starting strobe, after
any swap at that strobe. The block is valid, and the estimator steps on it,
only if all of these hold:

- the active profile was clean at the starting strobe and stayed clean to the
  end of the capture;
- no swap happened at a strobe after the starting one;
- correction was not bypassed in any cycle of the capture.

Background estimator
--------------------

The estimator adapts the coefficients of the capture's profile. It runs
after every valid capture while adaptation is enabled. It reads the captured
block in two passes, and updates accumulators that are kept from one block
to the next of the same profile.

Write s = +1 for a dither bit of 1 and -1 otherwise. All sums run over
capture cycles n = 1 to 511 and the four lanes, so every predecessor that a
sum needs was captured. For lane i and delay m, s(j - m) is the dither of the
sample m back and y(j) the captured result.

Pass 1 measures each lane's dither gains::

    S[i][m]  = sum over n of s(j - m) * y(j)
    mu[i][m] = rnd(S[i][m] * 513, 14)

mu is the mean of s(j - m) y(j) with 4 fractional bits; 513 / 2^18 stands in
for 1/511.

Pass 2 removes the dither from every captured result with its own lane's
delay-zero gain, recomputes the terms from the cleaned samples with the lane
arithmetic, and correlates them with the errors::

    yc(j)   = sat(rnd(16 * y(j) - s(j) * mu[i(j)][0], 6), 12)
    e_m(j)  = 16 * s(j - m) * y(j) - mu[i][m]

The terms sq_m, cube_m and cross_m of sample j are formed from yc exactly as
the lane forms them from x. Each coefficient has one accumulator, which adds
one product for every sample of its lane:

=====================  ===============================
coefficient of         accumulator adds
=====================  ===============================
sq_m (k = 2m)          e_m(j) * cube_m(j)
cube_m (k = 2m + 1)    e_m(j) * sq_m(j)
cross_m (k = 2D+m-1)   e_0(j) * cube_m(j)
=====================  ===============================

Accumulators are 46-bit. Each adds its products in order of n and saturates
at each addition. At the end of the block each coefficient of the capture's
profile, read from the bank, steps::

    step   = acc                          if shift = 0
           = rnd(acc, shift)              otherwise
    c_new  = sat(c - step, 10)
    acc    = acc - step * 2^shift

so only the applied amount leaves the accumulator and the remainder is
carried into the next block. Release 1.4.1 takes no step at shift 0 and
skips such a block (section Release 1.4.1). The accumulators are cleared
before pass 2 when the capture's profile differs from the profile of the
previous step, and after a reset of ``clk``. The new coefficients are
written to the profile's bank rows in ascending order of row, and the
estimator then requests a reload of that profile. The loader carries out the
request only if the profile is still active and nothing is loading or
pending; a write of the next-profile register cancels it. A request that
finds a load running or a profile pending stands, with PROFILE_STATUS.reload
requested set, until the loader is idle. It is then carried out if its
profile is active, and otherwise dropped without an event.

Subtracting the measured means, rather than a nominal dither gain, keeps a
plain gain error of one sub-converter from driving the even-order
correlations. Forming the terms from the corrected, dither-free result makes
the correlations vanish exactly at the correct coefficients.

The signal itself enters every error as noise, the product of a dither sign
and the sample, so the coefficients jitter about their settled values. The
step per block scales with 2^-shift, so two more bits of shift take four
times as many blocks to converge and about halve the jitter. Software starts
with a small shift and raises it as the distortion falls.

Convergence
~~~~~~~~~~~

The figures below are printed by the tests of the reference model
(model/test_estimator.py, run with ``python3 -m unittest discover -s model
-p 'test_*.py'``). Each test runs the lanes, the capture and the estimator in
a loop on a simulated four-way converter. The dither is 512 LSB (a quarter of
full scale), and the signal is a sine of 0.7 of full scale at 0.2113 of the
sample rate with a new phase in every block. At D = 3 the signal is two tones
of 0.35 of full scale at 0.1234 and 0.3761 of the sample rate, because the
sample two back of a single tone is a linear combination of the sample and
its predecessor, and the delay-two terms could not be told from the others.
Distortion is the mean square of y - 2^13 g v over a block against the power
of a full-scale sine, where v is the converter input and g the lane gain.
Quantization alone gives about -74 dBFS.

ConvergenceTest gives each lane a static square of up to 0.006 and a cube of
0.02 to 0.035 of full scale. At D = 2 and 3 it adds a one-sample memory
square of 0.02, cube of 0.02 and cross product of 0.03, and at D = 3
two-sample terms of 0.01 to 0.015. The coefficients start at zero. The
settled coefficients are averaged over the last blocks and compared with the
least-squares inverse of the simulated converter, whose largest coefficient
is 156 LSB:

=====  ===================  ===================  ========  =========  =========
D      blocks at shift      distortion (dBFS)    averaged  largest    rms
       30, 32, 34           first, last blocks   blocks    deviation  deviation
=====  ===================  ===================  ========  =========  =========
1      600, 1500, 3000      -37.9, -57.9         2000      6.0 LSB    3.8%
2      1200, 3000, 6000     -31.9, -52.1         4000      14.5 LSB   7.4%
3      1200, 3000, 0        -35.3, -52.3         2000      22.0 LSB   9.4%
=====  ===================  ===================  ========  =========  =========

The least-squares scale of the settled coefficients against the inverse lies
between 0.98 and 1.02 at every depth, so the estimator settles at the inverse
and not at a multiple of it.

On a linear converter (LinearConverterTest) no coefficient leaves the range
of plus or minus 1 LSB in 30 blocks at shift 37, at every depth. GainErrorTest
gives lane 2 a gain of 1.01 and a sine that brings that lane to full scale,
with a dither of 256 LSB, and runs 1500 blocks at shift 34. Every coefficient
stays within 2 LSB of the same run without the gain error, while the
coefficients themselves wander by up to 35 LSB. An estimator with one dither
gain for all four lanes moves them by up to 72 LSB in the same run. In
RemainderCarryTest at shift 36 no single step leaves zero, because the
largest accumulator after one block is 2^33.6, and yet the cube coefficients
move 6 to 13 LSB towards the inverse in 400 blocks. With the remainder
dropped after every step they stay at zero. The same test checks that the
accumulators are cleared when the profile changes and at a reset.

Clocks and modes
----------------

=====  ==================================  ==================================
mode   clk                                 hclk
=====  ==================================  ==================================
func   1.0 ns, setup uncertainty 30 ps,    2.5 ns, setup uncertainty 75 ps,
       hold 10 ps                          hold 10 ps
shift  10 ns, same uncertainty             10 ns, same uncertainty
=====  ==================================  ==================================

The two clocks are asynchronous. Every signal that crosses between them
passes a two-flop synchronizer (``nlc_sync``), or is held stable by the
handshake while it is sampled, and keeps a maximum delay in the constraints
rather than a clock group. In func, ``scan_en`` is held at 0. In shift it is
left free with its 4.0 ns budget, so that the clock gates pass clock edges in
the timer and the registers behind them, and the enable's own buffer tree,
are timed.

All targets hold at SS (0.63 V, 100 C) with 5% on-chip variation, early and
late, and also at FF. Port budgets are counted from the mean clock arrival at
the registers:

==========================================  ==============  ==============
ports                                       func            shift
==========================================  ==============  ==============
lane samples, dither bits and results       400 ps          4.0 ns
frame_strobe                                450 ps          4.0 ns
AHB-Lite and hresetn                        1.2 ns of hclk  4.0 ns
scan_in and scan_out of chains 0 to 6       400 ps          4.0 ns
scan_in and scan_out of chain 7             1.2 ns of hclk  4.0 ns
scan_en                                     held at 0       4.0 ns
==========================================  ==============  ==============

Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF.

Resets
------

Every register resets synchronously, because ASAP7's scan flops have no
asynchronous reset, and both clocks run during reset. ``rst_n`` passes through
``nlc_reset_sync``, a plain two-flop synchronizer, so it asserts and releases
on ``clk`` edges and reaches every compute register on the same edge.
``hresetn`` is released on an ``hclk`` edge by the bus, so the AHB-Lite slave
uses it directly as a synchronous reset, timed as an ``hclk`` input. The
slave learns of the compute reset through a synchronizer. The ``clk`` side
needs no word of ``hresetn``, because the slave never drops a request that has
reached it (interface description, section Resets). What a reset of
one domain alone does is given in the interface description, section
Resets.

Clock gates (``nlc_clock_gate``, an ICGx1 cell with its test enable on
``scan_en``) stop the estimator, the capture staging, the coefficient control
registers and the register file when they are idle. Every gate's enable
includes its domain's synchronized reset, so gated registers see the edge that
resets them. The lane datapath runs ungated. Release 1.2 adds gates for the
lanes' coefficient registers and the estimator's replay registers under the
same rules (section Release 1.2).

Test
----

Every flop becomes a scan flop after synthesis. There are eight chains,
stitched by placement: seven on ``clk`` and one on ``hclk``, so no chain
changes clock, and no chain ends on a synchronizer's first stage. ASAP7's
scan flop has only an inverted output, so a chain inverts at every flop it
passes, and the flush test allows for it. ``scan_en`` gets a buffer tree.

The chains of a clock are balanced. Its n flops are sorted by height and cut
into c strips of equal count, one for each chain, so chain k takes
floor((k + 1) n / c) - floor(k n / c) flops and no two chains differ by more
than one. At the frozen RTL the chains hold:

.. table:: Release 1.0

   =====  =====  =====
   chain  clock  flops
   =====  =====  =====
   0      clk    700
   1      clk    701
   2      clk    700
   3      clk    701
   4      clk    700
   5      clk    701
   6      clk    701
   7      hclk   141
   =====  =====  =====

Release 1.1 is an ECO on the routed 1.0 design and adds eight flops on
``clk``: ``saturated`` in the sum unit of each lane and the four lane
saturated bits of EVENTS in the register file. The 1.0 chains keep their
order. Each new flop is inserted next to the nearest register of one of the
shortest ``clk`` chains at the time, so the chains of a clock still differ
by at most one flop and the longest ``clk`` chain grows by at most two. No
chain changes clock or ends on a synchronizer's first stage. The 1.1
chains hold:

.. table:: Release 1.1

   =====  =====  =====
   chain  clock  flops
   =====  =====  =====
   0      clk    702
   1      clk    701
   2      clk    702
   3      clk    702
   4      clk    702
   5      clk    702
   6      clk    701
   7      hclk   141
   =====  =====  =====

Release 1.2 is a new implementation, so its chains are stitched afresh by the
split rule above, from 4,912 flops on ``clk`` and 141 on ``hclk``. In each
half strip the chain is walked in bands of four columns (20 µm), and in a
band the flops of one clock branch (the tree below one clock gate, or the
ungated tree) before those of the next. A chain then steps between branches
only where a band or a branch ends. The hold check of such a step carries
the derates of both branches below the point where they part. The 1.0 walk
steps freely between the lanes' gated coefficient registers and their
ungated neighbours, and took about 1,300 more hold buffers than the walk by
branch (runs/power.rst). The 1.2 chains hold:

.. table:: Release 1.2

   =====  =====  =====
   chain  clock  flops
   =====  =====  =====
   0      clk    701
   1      clk    702
   2      clk    702
   3      clk    701
   4      clk    702
   5      clk    702
   6      clk    702
   7      hclk   141
   =====  =====  =====

Release 1.3 is a new layout of the 1.2 RTL, and its chains are stitched
afresh by the same split rule and walk as 1.2's. It holds the same 4,912
flops on ``clk`` and 141 on ``hclk``, so the 1.3 chains have the lengths of
1.2's:

.. table:: Release 1.3

   =====  =====  =====
   chain  clock  flops
   =====  =====  =====
   0      clk    701
   1      clk    702
   2      clk    702
   3      clk    701
   4      clk    702
   5      clk    702
   6      clk    702
   7      hclk   141
   =====  =====  =====

Release 1.4 is a new layout of the 1.2 RTL with a field of spare cells
(section Release 1.4). Each spare cluster holds two spare scan flops on the
clock of the registers nearest it, and they join the chains of that clock by
the split rule and walk of 1.2, so the chains of a clock still differ by at
most one flop. With 49 clusters on ``clk`` and one on ``hclk`` the design
holds 5,010 flops on ``clk`` and 143 on ``hclk``, and the 1.4 chains hold:

.. table:: Release 1.4

   =====  =====  =====
   chain  clock  flops
   =====  =====  =====
   0      clk    715
   1      clk    716
   2      clk    716
   3      clk    715
   4      clk    716
   5      clk    716
   6      clk    716
   7      hclk   143
   =====  =====  =====

Release 2.0 is a new layout at DEPTH 2 with a spare field of its own, so its
chains are stitched afresh by the split rule and walk of 1.2, spare flops
included. Each spare cluster's flops take the clock of most of their eight
nearest registers on the detail-placed design (section Release 2.0). With 42
clusters on ``clk`` and two on ``hclk`` the design holds 3,655 flops on
``clk`` and 145 on ``hclk``, and the 2.0 chains hold:

.. table:: Release 2.0

   =====  =====  =====
   chain  clock  flops
   =====  =====  =====
   0      clk    522
   1      clk    522
   2      clk    522
   3      clk    522
   4      clk    522
   5      clk    522
   6      clk    523
   7      hclk   145
   =====  =====  =====

Floorplan
---------

.. figure:: images/nlc_placed_units.png

   Cells of the routed design of the signed-off run, coloured by unit:
   lane 0 green, lane 1 cyan, lane 2 yellow, lane 3 pink, estimator red,
   capture magenta, coefficient bank orange, AHB-Lite slave and register
   file lime, clock-tree buffers blue and ``scan_en`` and scan port buffers
   aquamarine. Registers take the unit of their hierarchical name, and
   gates, which synthesis leaves without one, the unit of the cells they
   drive. Each SRAM is hatched in its unit's colour.

.. figure:: images/nlc_routed.png

   The routed design of the same run, with its wiring on M2 to M7.

The block's outline, the die with its 2.16 µm core ring, is a rectangle of
1.5:1 at 54% utilization, counting standard cells, taps and macros over the
core, and covers at most 18,650 µm². The aspect ratio must be met within
0.5% and the utilization within one point, in the placed and in the routed
design.

The core is sized from the synthesized netlist. Its standard-cell area is
multiplied by a growth factor for scan, taps, the clock tree and repair, the
macro area is added, and the sum is divided by the utilization aimed at.
The die's height then follows from the aspect ratio and the ring, rounded to
whole rows, and its width is rounded to whole sites. At DEPTH 3 synthesis
gives 5,077 µm² of cells and the six macros 3,579 µm²: five 256x64 SRAMs of
16.72 by 42 µm and one 32x46 of 6.08 by 11.2 µm. The growth factor measured
1.144 from synthesis to the routed design at c986dca, taps included. The
routed design is aimed at 54.5%, half a point over the target, because the
placed design stands about a point lower until the clock tree and hold
buffers are added. This gives a die of 166.05 by 110.70 µm (18,382 µm²,
1.500:1) around a core of 161.73 by 106.38 µm, 394 rows of 2,995 sites.
In the signed-off run at dd0749b the placed design stands at 53.42% and the
routed one at 54.62%.

Release 1.2 is sized by the same rule from its own synthesized netlist,
4,940 µm² of cells. Its gated branches take more hold buffers, so in its
first full run the design grew by 1.167 from synthesis to the routed
database and the routed design stood 1.7 points above the placed one. Its
core is therefore aimed at 54.9% routed with that factor
(flow/lp_settings.tcl), which gives a die of 165.24 by 110.16 µm
(18,203 µm², 1.500:1) around a core of 160.92 by 105.84 µm, 392 rows of
2,980 sites. The pins keep 1.1's order and edges, and are spread over the
narrower strips by the same rule.

=============================  ==============================================
item                           rule
=============================  ==============================================
core                           (cells x 1.144 + macros) / 0.545
die                            core and ring at 1.5:1, to whole rows and
                               sites
core margin                    2.16 µm on every side
lane strips                    each lane's port registers (S0, S4) in a
                               region along the south edge under its pins,
                               lanes 0 to 3 west to east
control strip                  32 µm at the east end, under the frame strobe
                               and AHB-Lite pins
capture SRAMs                  against the north edge in back-to-back pairs,
                               over lanes 0 and 1 and over lanes 2 and 3, pins
                               facing out (orientation N on the west, FN on the
                               east of each pair)
accumulator SRAM               between the pairs, against the north edge, with
                               the estimator placed around it
coefficient bank               north-east corner over the control strip
halo, pin channel              1 µm round every SRAM, 5 µm of soft blockage
                               in front of its pin edge
=============================  ==============================================

The lanes' input and output registers (ranks S0 and S4) are held in the rows
nearest their pins, because the 400 ps port budgets leave them no wire. The
SRAMs' pins all lie on one edge, so each faces the logic it serves. The
estimator, the largest block of control, takes the north band between the
capture pairs and the top of the lane strip, where the lanes are sparser.
Only the port registers are held in regions. The rest of each lane is
placed freely, so lanes mix in the middle of the block where terms pass
between them: lane 0 reaches east for its delayed copies of the terms of
lanes 2 and 3, as the first picture shows.

Pins
~~~~

All ports but clocks, resets and scan are on the south edge on M5, in the
order of the interface description's port table: lanes 0 to 3 west to east,
each lane's sample bits LSB first, then its dither bit, then its result bits
LSB first, then the frame strobe and the AHB-Lite ports. Each lane's pins
spread over its own strip. ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``,
``scan_in`` and ``scan_out`` are on the west edge on M4. The pin-order file
(flow/nlc.pins) lists every pin with its edge, and the floorplan places the
pins from it.

Power grid
~~~~~~~~~~

Signals route on M2 to M7. M8 and M9 belong to the chip's grid and stay
empty.

=====  ==================================  ===================================
layer  shape                               purpose
=====  ==================================  ===================================
M1     rails on every row                  cell supply
M2     rails over the M1 rails             cell supply
M5     straps 0.12 µm wide, 5.4 µm pitch   joins the rails
M5     over each SRAM, 2.16 µm pitch       crosses the SRAM's M4 supply
                                           rails
M6     straps 0.288 µm, 5.4 µm pitch       joins M5
M7     straps 0.544 µm, 10.8 µm pitch      the block's supply pins, where the
       for each rail, VDD and VSS          chip's M8 straps land
       alternating
=====  ==================================  ===================================

The V6 cuts between M6 and M7 stand at a pitch of 0.078 µm, because the
default array breaks the spacing rule of V6. The SRAMs draw their current
through the vias where the M5 straps cross their M4 rails, and the 32x46 is
only 6 µm wide, so the straps over the SRAMs stand at 2.16 µm. The chip's M8
straps run east to west over the block, VDD and VSS alternating every
10.8 µm, so each rail is fed every 21.6 µm along each of its M7 straps, at
70 points for VDD and 75 for VSS. The feed points are listed in the sign-off
configuration. Static IR drop is judged at SS
with 3 mW for each 256x64 SRAM and 1 mW for the 32x46, fed only at those
crossings, and must stay within 3% of the supply on each rail. The chip's
own grid adds its drop on top, so the block's share must be agreed with the
chip.

Clock tree
~~~~~~~~~~

Both trees are built after scan stitching, with wires priced on M5 and LVT
buffers of 12 to 24 drives, skew bounded at 20 ps. The SRAMs' clock pins are
taken off the tree before it is built and each is then driven by a buffer of
its own from the branch of the registers that feed it, so that an SRAM is
clocked with its registers rather than ahead of them. The constraints are
read again once the tree is built, so that port budgets count from the
propagated clock.

Release 1.1 ECO
---------------

Release 1.1 adds the saturation events as a functional ECO on the routed
1.0 database. 1.0's RTL, testbench, design description and the scripts that
build its database stay as they are, so 1.0 is still built and signed off
unchanged. The change to the RTL, the model, the testbench and the design
description is a patch, eco/nlc_eco1.patch, which make applies to a copy of
the 1.0 files in build/nlc_eco1/src. The copy is synthesized, and its model,
testbench, mutants and coverage run there.

No tool computes a functional patch, and a copy of the new registers' input
cones from the patched netlist would copy each lane's sum tree, because the
overflow depends on every bit of the total. That is 300 to 400 cells a lane,
more than the utilization window leaves. The ECO is therefore written
against 1.0's own logic, in flow/eco1_logic.tcl:

- Each lane's overflow is taken from the limit multiplexers of 1.0's routed
  netlist. The routed netlist keeps register names but not the names of
  combinational nets, so flow/eco1_limit_select.py simulates the cone in
  front of each lane's result registers from random weights and samples and
  finds the nets whose function is the overflow. In every lane of 1.0 the
  overflow is the OR of two select nets of the limit multiplexers, one of
  them inverted, so each ``saturated`` flop takes two gates.
  The equivalence proof of the ECO netlist settles what the simulation finds.
- The event flops, their raise and clear logic, and the wider EVENTS read
  are new gates, about 26, fed from 1.0's access registers. Bits 8:5 of the
  read data are ORed into the D inputs of 1.0's read data flops, which 1.0
  loads with zero in those bits for EVENTS.
- The new cells are placed beside the cells they connect to, and legalized
  with every 1.0 cell locked. Repair may size and buffer only new cells and
  nets. The new flops are scan flops on the clock leaf nets of neighbouring
  ungated registers and join the chains as section Test states.
- The nets that new cells join or leave are routed again incrementally, and
  1.0's detailed routing, fill and stream scripts complete the database in
  build/nlc_eco1.

The budget is set by utilization, which must stay within one point of 54%.
The routed 1.0 design stands at 54.62% of a core of 17,205 µm², which leaves
about 65 µm² of cells. The sign-off configuration of the ECO,
signoff/nlc_eco1.toml, holds the same locked limits as 1.0, compares the
layout with 1.0's routed design (ports, pins, pin order, outline, placement
and clock tree, where only the eight new flops may join), and bounds the
cells added, removed, moved and resized and the nets rerouted.

Release 1.2
-----------

Release 1.2 lowers the power of the standard cells with the function,
latency, throughput, ports, pin order, memory map, registers and every other
target of release 1.1 unchanged. It is a new implementation from RTL,
because gating 1,440 coefficient registers rebuilds the clock tree and
removes their selects, which no change within 1.1's frozen placement could
do.

The RTL change is eco/nlc_lp.patch. Make applies it after 1.1's patch to a
copy of its own in build/nlc_lp/src, which also holds a design description
that differs from 1.1's only in its paths. The model and the testbench are
1.1's. The synthesized 1.2 RTL is proved equal to the 1.1 RTL by the
equivalence checker, with each new clock gate taken as the enable of the
registers that it clocks.

.. figure:: images/nlc_lp_placed_units.png

   Cells of the routed 1.2 design, coloured by unit as in the figure of
   section Floorplan, with the 16 coefficient clock gates ringed in white.

.. figure:: images/nlc_lp_routed.png

   The routed 1.2 design, with its wiring on M2 to M7.

Coefficient clock gates
~~~~~~~~~~~~~~~~~~~~~~~

Each lane's weighting unit keeps its coefficients as Booth digits, a 15-bit
shadow register and two 15-bit active copies for each of its eight terms,
360 flops a lane. In 1.1 they took every edge of ``clk`` behind hold
selects, although they load only when the loader writes the lane's shadow
row or a frame strobe swaps the profile in. In 1.2 each group takes its
clock through an ``nlc_clock_gate`` of its own, and the hold selects are
gone, so a gated register loads on every edge that its gate passes.

====================================  ==========================  ===============================  =====
gate, in ``lane<i>.u_lane.u_weight``  registers                   enable, besides the reset        flops
====================================  ==========================  ===============================  =====
``row[0].u_shadow_gate``              shadow, terms 0 to 5        loader write of row 0 of lane i  90
``row[1].u_shadow_gate``              shadow, terms 6 and 7       loader write of row 1 of lane i  30
``u_active_low_gate``                 ``active_low``, all terms   swap of lane i                   120
``u_active_high_gate``                ``active_high``, all terms  swap of lane i                   120
====================================  ==========================  ===============================  =====

Replay clock gates
~~~~~~~~~~~~~~~~~~

The estimator's clock runs for the whole replay, but most of its registers
load in only a few cycles of each slot. On the workload of release 1.1,
its 653 registers with a load enable took about 592 flop clocks a cycle
while their outputs changed about 31 times a cycle in all. In 1.2 the
larger groups take the estimator's gated clock through a second gate, whose
enable is the union of the group's load conditions. The registers keep
their selects, so each gate only drops edges on which its registers hold.

================  ==============================================  ===============================
gate, in          registers                                       enable, besides the reset
``u_estimator``
================  ==============================================  ===============================
``u_ring_gate``   ``ring`` (sums and means, 276 flops)            a ring turn
``u_front_gate``  ``error_next``                                  an error taken in pass 2
``u_slot_gate``   ``sample_result``, ``sample_sign``,             the last cycle of a slot of
                  ``window_sign``, ``error``, ``window_square``,  pass 1 or 2
                  ``window_cube``
``u_term_gate``   ``clean_sample``, ``square_next``               the cycles that take them
``u_row_gate``    ``row``                                         a bank row loaded or stepped
================  ==============================================  ===============================

Every new gate follows the block's rule: its enable includes the
synchronized compute reset, so a reset of ``clk`` still clears the
registers behind it, and its test enable is ``scan_en``. The enables come
from registers of the coefficient bank and of the estimator's sequence, so
they settle early in the cycle. The lane datapath still runs ungated.

SRAM clocks
~~~~~~~~~~~

A gate in front of each 256x64 SRAM, enabled by its chip enable, was built
and measured, and then taken out. The kit's SRAM view charges every clock
edge whatever the chip enable, so the sign-off's model put the four capture
SRAMs and the bank about 12.4 mW lower with it, which would be an estimate
in any case. The equivalence checker compares SRAMs at their pins and takes
a gate as an enable only for flip-flops, so it found the gated clock pin
different from 1.1's and did not prove the RTL equal. The SRAMs therefore
stay on the ungated ``clk``, as in 1.1.

Release 1.3: the 1.1 GHz grade
------------------------------

Release 1.3 is the speed grade for a member of the converter family that
samples at 4.4 GS/s, with four sub-converters at 1.1 GS/s. It has the RTL,
function, ports, registers, memory map and clock gates of release 1.2, and is
closed with ``clk`` at 1.1 GHz (0.909 ns) in place of 1.0 GHz. The corners,
clock uncertainties, derates and absolute port budgets of section Clocks and
modes are kept, as are ``hclk`` at 400 MHz and the shift mode at 100 MHz
with its constraints.

The functional constraints are constraints/nlc_fast_func.sdc. They are 1.0's
with ``clk`` at 909 ps and with the bounds on crossings from ``hclk`` into
``clk`` and on ``rst_n`` into the reset synchronizer set to one ``clk``
period. Crossings into ``hclk`` keep their bound of 2.5 ns. As in 1.0, the
crossing bounds ignore clock latency and carry no hold check.

=======================================  ==================  ==================
item                                     release 1.2         release 1.3
=======================================  ==================  ==================
``clk`` period in func                   1.0 ns              0.909 ns
rank floor, 60% of the period            600 ps              545 ps
crossings from ``hclk`` into ``clk``     1.0 ns              909 ps
``rst_n`` into the reset synchronizer    1.0 ns              909 ps
latency, with or without correction      5 cycles, 5 ns      5 cycles, 4.545 ns
throughput, 4 samples a cycle            4.0 GS/s            4.4 GS/s
SRAM power for IR drop, 256x64, 32x46    3 mW, 1 mW          3.3 mW, 1.1 mW
die area                                 at most 18,650 µm²  at most 18,650 µm²
=======================================  ==================  ==================

Every rank from S1 on must have its worst path between 545 ps and the period
less clock-to-output, setup, uncertainty and derate. The latency is unchanged
in cycles, so every latency given in cycles holds for 1.3.

The sign-off limits are those of 1.0 with ``clk`` at 0.909 ns in func and the
SRAM powers scaled with the clock. The die bound is kept, because it is the
chip's slot for 1.0 and 1.1, into which the faster grade drops. Every other
target of 1.2 holds: setup and hold at SS and FF in func and shift, the port
budgets, a fanout of at most 16, the 1.5:1 outline at 54% within one point,
static IR drop within 3% on each rail at SS and FF, SLVT in at most 32% of
the cells, eight scan chains balanced within their clock and flushed, hold
into every gated register in shift at FF, timed clock gate enables, no
unknown control output after reset, and clean DRC and LVS. Power has no goal
and is reported beside 1.2's with the energy per sample.

Release 1.3 is a new implementation of the 1.2 RTL. Make applies
eco/nlc_fast.patch after 1.1's and 1.2's patches to a copy in
build/nlc_fast/src, whose design description differs from 1.2's only in the
clock period and the paths. The copy is synthesized at 0.909 ns and laid out with 1.0's stage
scripts and 1.2's settings (flow/lp_settings.tcl). Settings
of its own (flow/fast_settings.tcl) are added only where a measured cause
asks for them. A 1.3 database holds 1.2's netlist, so the floorplan writes
the release name into it, and the own checks read the period and the rank
floor from the release that they measure. The RTL is changed only if a path
report shows a path that no implementation lever closes. It may then be
restructured inside one rank, as a patch of its own proved equal to 1.2's
RTL. The testbench is 1.2's with one patch of its own,
eco/nlc_fast_tb.patch, applied after the others, which changes only how the
run ``bypass`` finds the ``hclk`` edge of its timed bus accesses, so that
the run judges the design at any ``clk`` period on the simulator's grid
from 0.900 to 1.000 ns (Testbench, section Release 1.3).

The outline is sized by 1.0's rule from the 1.3 synthesized netlist, with
1.2's pin order and edges and feed points of its own. A 1.5:1 die of
18,650 µm² has a core of 17,464 µm², which at 54.5 to 55% routed holds about
183 to 270 µm² of cells more than 1.2's 5,687 µm². Threshold-voltage swaps
cost no area and are used first. Upsizing and added hold buffers are counted
against that budget.

The clock tree stays balanced, with skew bounded at 20 ps when it is built
and at 50 ps in the check. Every lane rank S1 to S4 misses 0.909 ns in 1.2's
routed design, so no rank has time to lend to a neighbour, and the port
registers are held to the mean clock arrival from which the port budgets
count. Clock skew is therefore not used to close the ranks.

Release 1.4: spare cells
------------------------

Release 1.4 is release 1.2 at 1.0 GHz with a field of spare cells, so that
its function can later be changed in the metal layers only, on wafers held
before metal. Its RTL, testbench, model, design description, function,
ports, pins, registers and memory map are 1.2's, with no patch. It is a new
layout of 1.2's synthesized netlist, laid out by 1.0's stage scripts with
1.2's settings and its own (flow/spare_settings.tcl), which name the release
in the floorplan and add the spare stage (flow/spare.tcl) between global and
detailed placement. 1.4 itself connects no spare cell. The 1.1 GHz grade
stays release 1.3.

.. figure:: images/nlc_spare_placed_units.png

   Cells of the routed 1.4 design, coloured by unit as in the figure of
   section Floorplan, with each spare cluster in a white square and the 16
   coefficient clock gates ringed in white.

.. figure:: images/nlc_spare_routed.png

   The routed 1.4 design, with its wiring on M2 to M7.

Spare cluster
~~~~~~~~~~~~~

Every cluster holds the same 16 cells, all RVT, since a change in metal can't
swap thresholds and RVT leaks least. No ``xp`` size is used, because the flow
bars it everywhere to keep pin access free. A cluster takes 2.14 µm².

=========  =======================  =====  ===========================
kind       cell                     count  inputs tied to
=========  =======================  =====  ===========================
flop       ``SDFHx1_ASAP7_75t_R``   2      D low
inv        ``INVx2_ASAP7_75t_R``    2      low
nand2      ``NAND2x1_ASAP7_75t_R``  2      high
nor2       ``NOR2x1_ASAP7_75t_R``   2      low
nand3      ``NAND3x1_ASAP7_75t_R``  1      high
aoi22      ``AOI22x1_ASAP7_75t_R``  1      high
oai22      ``OAI22x1_ASAP7_75t_R``  1      low
ao22       ``AO22x1_ASAP7_75t_R``   1      high
xor2       ``XOR2x2_ASAP7_75t_R``   1      low
buf        ``BUFx4f_ASAP7_75t_R``   1      low
tiehi      ``TIEHIx1_ASAP7_75t_R``  1      (drives the high net)
tielo      ``TIELOx1_ASAP7_75t_R``  1      (drives the low net)
=========  =======================  =====  ===========================

Cells are named ``spare_c<NN>_<kind>_<copy>``, with the cluster number NN in
two digits and the copy from 0, such as ``spare_c07_buf_0``. The tie nets
are ``spare_c<NN>_high`` and ``spare_c<NN>_low``.

- Every combinational input is on one of its cluster's tie nets, never open.
  Inputs of NAND gates and of the AND terms of AOI22 and AO22 are tied high,
  the others low, so each input is held at the value that does not control
  its gate, and each tie holds at least one input.
- A combinational spare drives nothing.
- Each spare flop has D on the low tie, SE on ``scan_en`` and CLK on the
  clock of the registers nearest its cluster, ``hclk`` by the bus slave and
  ``clk`` elsewhere, and it is a link of a scan chain of that clock. A change
  that uses it keeps the chain. The clock is chosen at the spare stage,
  before detailed placement, and on the routed design the eight registers
  nearest the flops of ``spare_c28`` are on ``hclk`` while the flops are on
  ``clk``. The inventory of a metal-only change therefore fails a used spare
  flop whose clock is not that of its nearest registers, and only notes an
  unused one.
- Combinational spares, ties and both tie nets are ``dont_touch``, so no
  repair resizes, removes or uses them. Spare flops are not, because the tree
  builder stops on a ``dont_touch`` flop. Detailed placement fixes every
  spare in place, so no later legalization moves a cluster apart.

Spare field
~~~~~~~~~~~

The spare stage runs after global placement, so that detailed placement
legalizes the clusters with the rest of the cells and the tree is built with
the spare flops on the design. Clusters stand on a regular grid over the
core, of about 17 µm pitch: 10 columns of 16.17 µm and 6 rows of 17.73 µm.
Each cluster's cells are placed in a box of 4 by 2 µm around its grid point.
A grid point whose box falls on an SRAM with its 1 µm halo or on a pin
channel goes to the nearest free place within 8 µm that keeps 12 µm from the
other clusters, or is dropped, as over the SRAMs. The channels between the
capture pairs, where the estimator stands round the accumulator SRAM, keep
their clusters. A cell of the design farther than 19 µm (x plus y) from every
cluster at this stage would get a cluster of its own at the nearest free
place. The stage writes each cluster's place and clock to
build/nlc_spare/5_spare.clusters.

Every register and gate of the design must lie within 20 µm (x plus y) of the
center of a cluster on the routed database, where the center is the mean of
its cells' centers.

The spare flops are taken off the clock before the tree is built and each is
hung on the nearest leaf buffer of its clock's ungated tree after it, as the
SRAMs are. Left to the tree builder, a cluster away from other registers got
a leaf buffer of its own, 36 buffers and 0.42 mW more than 1.2's tree in all
(runs/spare.rst).

The outline is 1.0's rule on the synthesized netlist with the planned 48
clusters counted as cells: a 1.5:1 die at 54% routed utilization, which is
1.0's die of 166.05 by 110.70 µm. The pins keep 1.2's order and edges, and
the feed points are 1.4's own. The 1.4 chain table is in section Test.

Every target of 1.2 at 1.0 GHz holds on the 1.4 database: setup and hold at
SS and FF in func and shift, the port budgets, the rank floor of 600 ps from
S1, a fanout of at most 16, latency 5 in both modes, throughput 4, the
outline and utilization, static IR drop within 3% on each rail at SS and FF,
SLVT in at most 32% of the cells, eight scan chains balanced within their
clock and flushed, hold into every gated register in shift at FF, no unknown
control output after reset, clean DRC and LVS, and the standard cells' power
at SS on the workload at most 13.855 mW, 1.2's goal.

Base layers and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change is made on the wafers of the released base, not on a
rebuild. At the release, scripts/base_digest.py writes a digest of the base
layers of 1.4's final DEF into eco/nlc_spare.base: a SHA-256 over every
component's name, master, place, orientation and status, for all and for
each class (macros, logic cells, spares, taps and end caps, fillers), with
the rows, die and core and the versions of synthesis and place and route.

The metal-only stage is the same for every later metal-only change. It takes
a routed and filled 1.4 database, a change file and the digest, and runs in
three sessions of the router:

1. flow/metal_eco.tcl stops unless the start's DEF and the database that it
   reads both match the digest, applies the change file, removes the wire of
   every net that lost a pin and writes the edited DEF;
2. flow/metal_route.tcl reads the edited DEF into a scratch session, turns
   the wire of every net that the change does not touch into special wiring
   of that net, so that the router can neither move it nor route the net
   again, routes the changed nets on M2 and M3, and stops on any router
   violation. A net that only gained pins keeps its wire, and the router adds
   the branches;
3. flow/metal_splice.py puts the changed nets' wiring into the edited DEF,
   and flow/metal_final.tcl reads it, stops on any antenna violation (a diode
   would change the base), on any cell added, removed or moved, on any net
   rerouted that the change does not touch and on any changed supply wire,
   lists the metal and via layers changed on each net beside those that it
   used in 1.4, times both modes at SS and FF and reports clock insertion and
   skew before and after. It writes the database, which names its release,
   the DEF and the netlist, from which make streams the GDS.

The changed nets take M2 and M3 only. The kit's deck asks a parallel run of
44 nm or none between wires on adjacent M4 to M7 tracks, which the router
does not hold, and old wire above M3 that a net keeps is left in place. A
change therefore takes at most the masks M1 to M4 and V1 to V3, M4 and V3
only where old wire was removed.

The change file holds one change a line, applied in order, and a line that
can't be read stops the stage:

=============================================  ==========================================
line                                           change
=============================================  ==========================================
``connect INST/PIN NET``                       the spare input PIN leaves its tie net and
                                               joins NET
``net INST/PIN NEW_NET``                       the open spare output PIN drives the new
                                               net NEW_NET
``move_pins NET NEW_NET INST/PIN ...``         the named load pins leave NET and join
                                               NEW_NET, a net that the change made
``move_loads NET INST/PIN NEW_NET``            every load of NET moves to NEW_NET, which
                                               the spare output PIN drives
=============================================  ==========================================

Every net of the change must end with one driver and at least one load.

The stage was rehearsed on copies of 1.4's routed design with two
functionally neutral changes: eco/nlc_spare_rehearsal.change puts
``spare_c07_buf_0`` in series on net ``_27016_``, and
eco/nlc_spare_chain.change puts ``spare_c07_inv_0`` and ``spare_c07_inv_1``
in series on it and moves one of its two loads to the second inverter. The
rehearsals are no releases. Their sign-offs, signoff/nlc_spare_rehearsal.toml
and signoff/nlc_spare_chain.toml, keep base layers, pins and outline against
1.4's routed design.

Release 1.4.1: no step at shift 0
---------------------------------

Release 1.4.1 is release 1.4 changed in the metal layers only, with spare
cells of 1.4 wired in. Its function differs from 1.4's in one rule. In 1.0
to 1.4 a valid block with adaptation enabled is stepped at any shift, and at
shift 0 the step applies the whole accumulator, which drives most
coefficients of the profile to their limits. Because ESTIMATOR.shift resets
to 0, a block captured after a reset with adaptation enabled and no shift
written is stepped in this way. In 1.4.1 the estimator starts a step only
when the block is valid and the shift is not 0. A valid block that ends at
shift 0 is skipped in the same way as an invalid one:

- EST_STATUS reads it skipped and not stepped, and steps taken is unchanged;
- no replay runs, and the accumulators, the profile of the last step, the
  bank rows and any reload request stay as they were;
- CAPTURE.last block valid still gives the capture's own validity, so such a
  block reads valid and skipped.

The shift is read in the ``clk`` cycle in which the block ends, which is the
cycle in which a step takes its shift. Shifts 1 to 45 step as in 1.4. A
refused block leaves the accumulators and the profile of the last step
untouched, so a later step on the same profile carries the remainder of the
step before the refused block. Releases 1.0 to 1.4 keep the step at shift
0, and software for them writes the shift before it enables adaptation
(interface description, section Registers).

In ``nlc_estimator`` the start and the skip of a step take
``capture_valid & (shift != 0)`` in place of ``capture_valid``. The capture
unit and the register file keep the capture's own ``capture_valid``. The
change is eco/nlc_spare_eco1.patch, which make applies after the patches of
1.1 and 1.2 to a copy in build/nlc_spare_eco1/src. Its design description
differs from 1.2's in its paths and in the run that follows ``calibration``
with ``shift_zero``. The reference model skips a block at shift 0 in the
same way, and its step rejects a shift of 0. The copy is synthesized with
1.2's script and settings, and the sign-off's equivalence check holds the
metal-only layout to that netlist. The testbench's new run and the expected
values that the rule changes are listed in the testbench description
(Testbench, section Release 1.4.1).

Layout of 1.4.1
~~~~~~~~~~~~~~~

1.4.1 is 1.4's routed design, rebuilt from a clean checkout and matched to
eco/nlc_spare.base, with eco/nlc_spare_eco1.change wired in by the metal-only
stage (section Base layers and metal-only changes). The capture flag and the
shift flops drive only QN, so the guard is built low active from five cells
of ``spare_c37``, the cluster nearest the estimator's start and skip gates,
the capture flag and the shift register:

.. code-block:: text

   step_valid_n = ~capture_valid | (shift == 0)
                = AO22(_05012_, high, NOR2(NAND3(QN0, QN1, QN2), NAND2(QN3, QN4)), QN5)
   step_valid   = INV(step_valid_n)

Only the estimator's two loads of the flag move: the start gate's pin from
``_05012_`` to ``step_valid_n`` and the skip gate's pin from ``_06314_`` to
``step_valid``. The flag's own hold path, the CAPTURE read and the scan
chain stay on the raw nets. The integration notes list the cells (section
Spare field), and the run record gives the cut.

The change reroutes 15 nets: the eight that it names, the five that it
makes and the two tie nets of the cluster. Its sign-off,
signoff/nlc_spare_eco1.toml, keeps 1.4's base layers, pins and outline, with
no cell added, removed, resized or moved and at most 15 nets rerouted, and
holds the metal-only netlist to the synthesis of the patched RTL. Every
target of 1.4 holds on 1.4.1.

Release 2.0: DEPTH 2
--------------------

Release 2.0, level ``nlc_d2``, is release 1.4.1's function at DEPTH 2. Its
RTL is 1.4.1's with the default DEPTH of the top set to 2, which every unit
takes from the top. The change is eco/nlc_d2.patch, which make applies after
the patches of 1.1, 1.2 and 1.4.1 to a copy in build/nlc_d2/src. Its design
description differs from 1.4.1's only in its paths. The model, the
testbench and the vectors are 1.4.1's, because the testbench reads the depth
from ID and tests/cases holds a set of vectors for every depth. The planned
size at DEPTH 2 is 27,000 cells, from the 26,956 cells of first synthesis at
that depth (Memory depth after first synthesis).

Lanes
~~~~~

Each lane forms K = 5 terms: the square and the cube of the sample (sq_0,
cube_0), those of its predecessor (sq_1, cube_1) and the cross product of
the two (cross_1), numbered k = 0 to 4 as in section Lane arithmetic. The
sum unit adds six values, 4x and the five weighted terms, and saturates the
total to 14 bits as before. Lane 0 takes only the terms of lane 3 from the
cycle before, and no lane takes a term two samples back. The ranks S0 to S4,
the latency of 5 cycles with and without correction and the four samples a
cycle are those of DEPTH 3.

Each lane's five coefficients sit in one bank row, in bits 49 to 0, and bits
63 to 50 are unused. The bank therefore holds 64 profiles, and lane i of
profile P sits in row 4P + i, with P = 16 zone + band (section Coefficient
bank and profiles). The loader reads four rows for a profile. In each lane's
weighting unit the 75 shadow flops of the five terms take their clock from
``row[0].u_shadow_gate``, the only shadow gate at this depth, and
``u_active_low_gate`` and ``u_active_high_gate`` clock 75 flops each, 225 a
lane in place of 360.

Estimator
~~~~~~~~~

The estimator keeps one accumulator for each coefficient, 20 in all, in rows
0 to 19 of the 32x46 SRAM. Rows 20 to 31 are never written. Pass 1 forms
S[i][m] and mu[i][m] for m = 0 and 1, eight values, and pass 2 updates five
accumulators for every sample. The write-back reads, steps and writes the
four rows of the capture's profile in ascending order of row.

The replay is counted in ``clk`` cycles from the cycle after the end of the
capture, in which the estimator starts, to the cycle of its reload request.
``make d2_replay`` measures it in Verilator on the RTL with
tb/nlc_replay_tb.sv, which drives one valid block through the ports and the
bus, counts the cycles of each phase inside the estimator and reads CAPTURE
until the estimator shows idle. It also checks that the write-back writes
rows 4P to 4P + 3 and that the accumulators written are exactly rows 0 to
19. The same bench on 1.4.1's RTL gives the figures at DEPTH 3:

======================  ==========================  ==========================
phase                   DEPTH 2, release 2.0        DEPTH 3, release 1.4.1
======================  ==========================  ==========================
pass 1                  4,098, 2,049 slots of 2     6,147, 2,049 slots of 3
means                   8                           12
pass 2                  20,510, 2,051 slots of 10   32,816, 2,051 slots of 16
write-back              109, 4 rows                 217, 8 rows
reload request          1                           1
replay                  24,726 cycles, 24.7 µs      39,193 cycles, 39.2 µs
======================  ==========================  ==========================

Each row of the write-back takes 27 cycles (a read, a load, six fields of 4
cycles whether or not they hold a coefficient, and a write), after one cycle
that holds the bank for the estimator. The convergence of the estimator at
D = 2 is given in section Convergence.

Every other rule of release 1.4.1 holds in 2.0: the ports, pin order and
edges, the bus and memory map, the capture of 512 cycles and its format, the
crossings, clocks and modes, the saturation events of 1.1, the clock gates
of 1.2 and the skip of a valid block that ends at shift 0. The register
values that differ at DEPTH 2 are given in the interface description
(section Release 2.0).


Layout of 2.0
~~~~~~~~~~~~~

2.0 is a new implementation with 1.4's flow: 1.2's constraints, floorplan
rules, pin-order file, power grid and settings, 1.4's spare stage, and 2.0's
own settings on top of them (flow/d2_settings.tcl). Synthesis of the 2.0
copy gives 26,198 logic cells and 3,432 µm² of standard cells, within 3% of
the planned 27,000 cells, so the planned size stands.

The outline is 1.0's rule on 2.0's own area. The 44 planned spare clusters
(94.3 µm²) count as cells, and the cells grow by 1.178 from synthesis to the
routed design, the growth that 2.0's layouts showed, against 1.167 in 1.2.
The routed design stands 1.6 to 1.7 points of utilization above the placed
one, so it is aimed at 54.85%, and the die's width is taken from the core
area at the rows' height, held within half the aspect tolerance. At whole
rows alone the routed utilization came to 55.2% and then 55.0%, on the edge
of the window. The die is 151.524 by 101.250 µm (15,342 µm², 1.4965:1), with
a core of 359 rows of 2,726 sites, under the bound of 15,800 µm².

The core is 147.2 µm wide, so with the 32 µm control strip each lane strip
is 28.8 µm wide. Centred on the boundary of lanes 2 and 3 as in 1.4, the
east capture pair would leave 11.7 µm between the pairs' pin channels and
about 16 µm between capture SRAM 3 and the bank. In 2.0 the east pair moves
east until its pin channel stands 5 µm off the bank's, and the accumulator
SRAM's footprint, its west pin channel included, is centred in the band.
The 5 µm column between the channels holds spare clusters within reach of
the tie cells of unused SRAM inputs, which placement puts in the channels.
With the accumulator SRAM centred on its own body, the band's west end was
too narrow for a cluster near the clock pin of capture SRAM 1, whose clock
buffer then lay 20.9 µm from the nearest cluster.

=============================  ==============================================
item                           2.0
=============================  ==============================================
band between the pairs         31.52 µm between the halos of capture SRAMs 1
                               and 2, 23.5 µm between their pin channels
                               (11.7 µm with the pairs centred)
band height                    43.02 µm, from the halo under the capture
                               SRAMs to the core's top
room and need                  1,356 µm² of room, 744 µm² of need: the
                               accumulator SRAM with its halo and channel
                               (173 µm²) and the estimator's cells at the
                               lane strips' density (271 µm² at 0.474)
margin                         612 µm² on the placed design
=============================  ==============================================

The floorplan script stops when the band holds less than the accumulator
SRAM and the estimator's synthesized cells at the placement density, and the
floorplan check (scripts/floorplan_check.tcl) measures the same on the
placed and routed design. The pins keep 1.4.1's order and edges on the
shorter south edge, placed from the same pin-order file by the same rule.

.. figure:: images/nlc_d2_placed_units.png

   Cells of the routed 2.0 design, coloured by unit as in the figure of
   section Floorplan, with each spare cluster in a white square and the 12
   coefficient clock gates ringed in white.

.. figure:: images/nlc_d2_routed.png

   The routed 2.0 design, with its wiring on M2 to M7.

2.0's spare field follows 1.4's cluster, grid pitch and reach rule (section
Spare field) on 2.0's die: 44 clusters, 42 on ``clk`` and two on ``hclk``,
every cell within 20 µm of one. The spare stage also counts each SRAM's
clock pin as a cell, since the tree stage puts a buffer beside it. The
clusters' clock is decided on the detail-placed design by the spare
inventory's rule: each spare flop takes the clock of most of its eight
nearest registers, traced back to a port through buffers and clock gates,
and a cluster whose flops split four to four or disagree moves within 8 µm
until they agree, after which the design is legalized round it. Detailed
placement writes the clusters as decided to build/nlc_d2/6_dpl.clusters,
against which the inventory holds the stitched and routed design, and the
inventory fails every spare flop of 2.0 on another clock than its
neighbours, used or not.

The tree is built as in 1.4, and each lane's shadow gate and two active
gates are then hung on the leaf net that most of them share, so that the
transfer from shadow to active registers has the whole clock path above the
gates in common. 1.4's tree split those gates one level higher and took 224
more hold buffers on these transfers than 1.2 (runs/hold_buffers.rst).

Every target of 1.4 at 1.0 GHz holds on the 2.0 database: setup and hold at
SS and FF in func and shift, the port budgets, the rank floor of 600 ps from
S1, a fanout of at most 16, latency 5 in both modes, throughput 4, the
outline and utilization, static IR drop within 3% on each rail at SS and FF
with 2.0's feed points, SLVT in at most 32% of the cells, eight scan chains
balanced within their clock and flushed, hold into every gated register in
shift at FF, no unknown control output after reset, EVENTS included, clean
DRC and LVS, and synthesized cells within 1.5 times the planned size.

Release 2.0.1: shift-0 skip event
---------------------------------

Release 2.0.1 is a metal-only change of 2.0 on its spare cells, one spare
flop among them. Its function differs from 2.0's in one EVENTS bit and in
two fields of CAPTURE. A valid block that ends at shift 0 is skipped (section Release 1.4.1), and EST_STATUS
and CAPTURE show such a skip only until the next block ends. 2.0.1 records
it in the sticky bit 9 of EVENTS, ``shift_zero_skip``, RW1C with a reset
value of 0.

The bit is raised in the ``clk`` cycle in which the estimator sets
EST_STATUS.last block skipped for a valid block, one that ends with
CONTROL.adapt set, the capture valid and ESTIMATOR.shift at 0, and it is
visible from the same cycle as last block skipped. An invalid block raises
the bit of its reason and not bit 9, and a stepped block or a block that
ends with adaptation disabled raises no bit 9. A write of 1 to bit 9 clears
it, and a raise and a clear in the same cycle leave it set, as for every
EVENTS bit. The compute reset clears it, and because no access completes
while that reset is held, the first access after the release reads 0.
``hresetn`` alone leaves it.

An arm while armed leaves CAPTURE.complete as it is, where 2.0 clears it,
and CAPTURE 13:8 takes the capture's profile on the edge on which capturing
rises, two cycles earlier than in 2.0. The profile is the one that the
starting strobe leaves active, the loaded profile when that strobe or the
strobe before it swaps. The estimator takes the same profile at the end of
the capture as in 2.0.

Every other register, field and reset value, the results, the latency of 5
cycles in both modes, the throughput of four samples a cycle, the ports, the
pins and the memory map are those of 2.0. ID stays 0x4E4C0201, so no
register tells 2.0 from 2.0.1, and bit 9 reads 0 on 2.0 (interface
description, section Release 2.0.1).

In ``nlc_estimator`` the new output ``valid_skip`` is the skip of section
Release 1.4.1 taken with the capture's own ``capture_valid``, a gate with no
register of its own. In ``nlc_regs`` the flop ``shift_zero_skip`` is placed beside the
saturation event flops on the ungated ``clk``, with the same synchronous
reset, and is loaded every cycle with hold, raise and clear. The clear is a
register write to EVENTS with bit 9 of the data set, and bit 9 of the EVENTS
read takes the flop. The raise lasts a single cycle and does not open the
register clock gate, so the flop is kept off the gated register clock, as in
section Saturation events, and the gate's enable stays as in 2.0. The top
joins the two ports.

In ``nlc_capture`` complete is cleared only by an arm that finds armed clear,
and the profile register loads at the start of a capture from the new
``strobe_profile`` of ``nlc_coef_bank``, which is the loaded profile when a
swap happens at this strobe or is being applied from the strobe before, and
the active profile otherwise.

The change is eco/nlc_d2_eco1.patch with eco/nlc_d2_eco1_capture.patch,
which make applies after the patches of 1.1, 1.2, 1.4.1 and 2.0 to a copy in
build/nlc_d2_eco1/src. Its design
description differs from 2.0's only in its paths, and the checks of bit 9
run in ``shift_zero`` after ``calibration``, as listed in the testbench
description. The reference model raises the bit when its estimator skips a
valid block at shift 0, and clears it at a write of 1 to bit 9 and at the
compute reset. The vectors in tests/cases are those of 2.0. The copy is
synthesized with 2.0's script and settings, and the sign-off's equivalence
check holds the metal-only layout to that netlist.

RTL freeze
----------

The RTL is frozen at commit 059dbef, at DEPTH 3. In the run that signed off
release 1.0 (``make signoff`` from a clean checkout of dd0749b), the routed
design holds 5,748.7 µm² of standard cells and 3,579 µm² of SRAMs on a core
of 161.73 by 106.38 µm, inside a die of 166.05 by 110.70 µm
(runs/signoff.rst, runs/outline.rst). A later change of the RTL needs a
reason from a report, a review or a failing test, written in its commit.
