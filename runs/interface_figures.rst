Figures of the interface description and specification
=======================================================

Eleven places where the interface description and the specification left
behaviour open, or stated it twice in ways that disagreed, were settled in
the documents alone, with no change of RTL or layout. Four of them give
figures, which were checked on the 2.0.1 RTL with the capture change at
DEPTH 2 and DEPTH 3 in the simulator. The testbench that did so was a
scratch copy of tb/nlc_capture_status_tb.sv with hierarchical probes, and is
not in the repository, so these runs can't be repeated from it.

======================================  ====================================  ==========================
statement                               run                                   result
======================================  ====================================  ==========================
capture ends in cycle S + 517           strobe in S, probes of the capture    complete first reads 1 in
                                        unit, strobes at S + 514 to S + 519   S + 517, strobes from
                                                                              S + 517 on start the next
                                                                              capture, both depths
pending 5 (DEPTH 2) or 9 (DEPTH 3)      4 loads at each depth, bank free      5 and 9 cycles from the
cycles after loading                                                          first cycle loading reads 1
5 to 8 wait states                      clk at 1.0 GHz and hclk at exactly    5 for a register access or
                                        400 MHz, hclk phase swept over the    a low-word bank write, 6
                                        5 ns common period in 5 ps steps,     for a bank read or
                                        128,000 transfers of each access      high-word write, up to 8
                                        kind, isolated and back to back       back to back, both depths
EST_STATUS during a replay              three blocks at DEPTH 2, adapt set,   both flags 0 from the cycle
                                        shift 0 then 30 and 30                after the end to the
                                                                              request, stepped 1 and the
                                                                              count up from the next
                                                                              cycle
======================================  ====================================  ==========================

The wait states were also derived from the slave and the register file:
the request crosses two ``clk`` stages and the acknowledge two ``hclk``
stages, and with ``hclk`` at exactly 400 MHz the acknowledge lands at least
1 ns before the ``hclk`` edge that takes it at any phase, so an isolated
transfer takes exactly 5 or 6. A transfer in the first ``hclk`` cycle after
the last OKAY waits while the handshake returns to idle, which adds one or
two cycles depending on the phase.

The sweep ran at no other ``hclk`` frequency, and the interface description
then claimed its figures at any phase of the two clocks. With ``hclk`` a
little slower than 400 MHz, which the block must serve, that margin goes and
a bank read or high-word write takes 5 or 6; below about 333 MHz a register
access can take 4. The record Wait states of bus transfers against the clock
periods gives the run that measured this from 400 MHz down to 25 MHz, with
``clk`` at 1.0 and 1.1 GHz, and from which the section Bus transfers now
states the wait states.

The first scratch clock generator rounded its delays and put 1 ps of jitter
on ``hclk``, which gave false readings of 4 wait states. Those runs were
discarded and the sweep was repeated with whole-picosecond delays.

Not run or checked here: the short ``rst_n`` pulse (3 to 6 ns) that the new
minimum rules out, the capture-bank read during a capture, the reload
request that finds the loader busy, the write-back's order of rows, and the
bus write against the write-back and its reload. The documents state them as
the design was found to behave before this change.
