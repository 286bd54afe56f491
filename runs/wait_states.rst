Wait states of bus transfers against the clock periods
=======================================================

The interface description's section Bus transfers gives the wait states of a
transfer. Its first figures, "5 for a register access or a low-word bank
write and 6 for a bank read or high-word write at any phase of the two
clocks", came from a scratch sweep at 77cc181 (record Figures of the interface
description and specification) that
ran with ``clk`` at 1.0 GHz and ``hclk`` at exactly 400 MHz, its phase
stepped over the 5 ns common period. They hold there, but not with ``hclk``
slower than 400 MHz, which the block must serve: a bank read or high-word
write then takes 5 or 6, and below about 333 MHz a register access can take
4, under the 5 that the table of transfers gave as its least. The section
now gives the wait states against r, the ``hclk`` period divided by the
``clk`` period, from this run.

Run
---

``make -j14 wait_states`` in a clean clone of e4e8209 with an empty build
folder: 409 runs of tb/nlc_wait_states_tb.sv in the simulator on the RTL
without delays, 159 s, exit 0, every run SWEEP PASS (every transfer OKAY,
every read the data written). ``make wait_states_probe`` in the same clone
ended with SWEEP FAIL and 120 wrong reads on 2.0.1's RTL with the words of a
bank read swapped, as it must. The table script failed (exit 1) on an empty
folder and on copies of one log with an unparsed WAITS line, with a kind
removed, under the name of another hclk period and with SWEEP FAIL for
SWEEP PASS, and passed on the copy itself (scratch copies, not kept).

Clocks:

- ``clk`` at 1,000 ps (1.0, 1.4.1, 2.0.1 at DEPTH 2 and at DEPTH 3) and at
  909 ps (1.3, the simulator's 1 ps grid for 0.909 ns).
- ``hclk`` at 2,500, 2,505, 2,510, 2,517, 2,524, 2,600, 2,750, 2,900, 2,990,
  3,010, 3,300, 3,500, 3,990, 4,010, 4,500, 4,990, 5,010, 5,500, 5,990,
  6,010, 8,000, 10,000, 20,000 and 40,000 ps with ``clk`` at 1,000 ps, that
  is 400 MHz down to 25 MHz; with ``clk`` at 909 ps at 2,500, 2,505, 2,510,
  2,517, 2,524, 2,600, 2,715, 2,740, 3,000, 3,300, 3,625, 3,650, 4,000,
  4,535, 4,560, 5,000, 5,445, 5,470, 8,000, 10,000, 20,000 and 40,000 ps.
  The periods lie on both sides of the turns at 3, 4, 5 and 6 ``clk``
  periods. Where the periods are not in a whole ratio the phase between the
  clocks sweeps through the run; 2,505 to 2,524 ps is 399.2 to 396.2 MHz.
- the first rising edge of ``hclk`` at 125 ps, and at 2,500 ps also at 1,
  250, 500, 750, 1,000, 1,250, 1,500, 1,750, 2,000, 2,250 and 2,499 ps.
- at each point 1,200 transfers of each of six kinds, with the next address
  phase 1 to 3 ``hclk`` cycles after the cycle of the OKAY (iso), in the
  cycle after it (b2b) or in that cycle (pipe). Nothing loads, captures or
  replays.

Results
-------

The tables of 1.0, 1.4.1 and 2.0.1 at both depths are the same in every mode
and point. Isolated transfers of 1.0 (excerpt of the table that ``make
wait_states`` writes to build/wait_states/table.txt)::

   release 1.0, clk period 1000 ps, mode iso, hclk offset 125 ps
      hclk ps    MHz  ratio      reg rd    est wr    low wr   high wr    rd low   rd high
         2500  400.0  2.500           5         5         5         6         6         6
         2505  399.2  2.505           5         5         5       5,6       5,6       5,6
         2510  398.4  2.510           5         5         5       5,6       5,6       5,6
         2517  397.3  2.517           5         5         5       5,6       5,6       5,6
         2524  396.2  2.524           5         5         5       5,6       5,6       5,6
         2600  384.6  2.600           5         5         5       5,6       5,6       5,6
         2750  363.6  2.750           5         5         5       5,6       5,6       5,6
         2900  344.8  2.900           5         5         5       5,6       5,6       5,6
         2990  334.4  2.990           5         5         5       5,6       5,6       5,6
         3010  332.2  3.010         4,5       4,5       4,5         5         5         5
         3300  303.0  3.300         4,5       4,5       4,5         5         5         5
         3500  285.7  3.500         4,5       4,5       4,5         5         5         5
         3990  250.6  3.990         4,5       4,5       4,5         5         5         5
         4010  249.4  4.010           4         4         4         5         5         5
         4500  222.2  4.500           4         4         4         5         5         5
         4990  200.4  4.990           4         4         4         5         5         5
         5010  199.6  5.010           4         4         4       4,5       4,5       4,5
         5500  181.8  5.500           4         4         4       4,5       4,5       4,5
         5990  166.9  5.990           4         4         4       4,5       4,5       4,5
         6010  166.4  6.010           4         4         4         4         4         4
         8000  125.0  8.000           4         4         4         4         4         4
        10000  100.0 10.000           4         4         4         4         4         4
        20000   50.0 20.000           4         4         4         4         4         4
        40000   25.0 40.000           4         4         4         4         4         4

and of 1.3, ``clk`` at 909 ps::

   release 1.3, clk period 909 ps, mode iso, hclk offset 125 ps
      hclk ps    MHz  ratio      reg rd    est wr    low wr   high wr    rd low   rd high
         2500  400.0  2.750           5         5         5       5,6       5,6       5,6
         2505  399.2  2.756           5         5         5       5,6       5,6       5,6
         2510  398.4  2.761           5         5         5       5,6       5,6       5,6
         2517  397.3  2.769           5         5         5       5,6       5,6       5,6
         2524  396.2  2.777           5         5         5       5,6       5,6       5,6
         2600  384.6  2.860           5         5         5       5,6       5,6       5,6
         2715  368.3  2.987           5         5         5       5,6       5,6       5,6
         2740  365.0  3.014         4,5       4,5       4,5         5         5         5
         3000  333.3  3.300         4,5       4,5       4,5         5         5         5
         3300  303.0  3.630         4,5       4,5       4,5         5         5         5
         3625  275.9  3.988         4,5       4,5       4,5         5         5         5
         3650  274.0  4.015           4         4         4         5         5         5
         4000  250.0  4.400           4         4         4         5         5         5
         4535  220.5  4.989           4         4         4         5         5         5
         4560  219.3  5.017           4         4         4       4,5       4,5       4,5
         5000  200.0  5.501           4         4         4       4,5       4,5       4,5
         5445  183.7  5.990           4         4         4       4,5       4,5       4,5
         5470  182.8  6.018           4         4         4         4         4         4
         8000  125.0  8.801           4         4         4         4         4         4
        10000  100.0 11.001           4         4         4         4         4         4
        20000   50.0 22.002           4         4         4         4         4         4
        40000   25.0 44.004           4         4         4         4         4         4

At the rated 2,500 ps over twelve phases, and the totals::

   release 1.0, mode iso, hclk 2500 ps at offsets 1 125 250 500 750 1000 1250 1500 1750 2000 2250 2499 ps:
     register read 5; ESTIMATOR write 5; low-word write 5; high-word write 6; bank read low 6; bank read high 6
   release 1.3, mode iso, hclk 2500 ps at offsets 1 125 250 500 750 1000 1250 1500 1750 2000 2250 2499 ps:
     register read 5; ESTIMATOR write 5; low-word write 5; high-word write 5 or 6; bank read low 5 or 6; bank read high 5 or 6
   release 1.0: fewest 4, most 8 wait states
   release 1.0: b2b and pipe take at most 2 more than the most of iso at the same hclk period; kinds with fewer than iso's fewest: 0
   release 1.3: fewest 4, most 8 wait states
   release 1.3: b2b and pipe take at most 2 more than the most of iso at the same hclk period; kinds with fewer than iso's fewest: 0
   release 1.4.1: fewest 4, most 8 wait states
   release 1.4.1: b2b and pipe take at most 2 more than the most of iso at the same hclk period; kinds with fewer than iso's fewest: 0
   release 2.0.1: fewest 4, most 8 wait states
   release 2.0.1: b2b and pipe take at most 2 more than the most of iso at the same hclk period; kinds with fewer than iso's fewest: 0
   release 2.0.1d3: fewest 4, most 8 wait states
   release 2.0.1d3: b2b and pipe take at most 2 more than the most of iso at the same hclk period; kinds with fewer than iso's fewest: 0

So an isolated register access or low-word write takes 5 for r below 3,
4 or 5 for r from 3 to 4 and 4 above 4; a bank read or high-word write takes
6 at r of exactly 2.5, 5 or 6 for r from 2.5 to 3, 5 from 3 to 5, 4 or 5
from 5 to 6 and 4 above 6. A transfer within one ``hclk`` cycle of the last
OKAY takes up to two more, and no transfer takes fewer than 4 or more than
8.

Not run or measured here
------------------------

- The netlists. The RTL has no delays, so a turn lies at 3, 4, 5 or 6
  ``clk`` periods; in the silicon the flops' delays move it by a few tens
  of picoseconds, and the interface description allows either figure
  there.
- ``hclk`` above 400 MHz, other requests that hold the ``clk`` side or the
  SRAM (loading, the estimator's write-back, capture-bank reads during a
  capture), and ERROR responses.
- Jitter on either clock.
