Integration notes
=================

Wakefield-NLC is delivered as a hard macro, ``nlc``, for each of the four
converter channels. This note gives what the chip needs to place, power, time
and test it. Ports and registers are given in the interface description, and
the arithmetic and the floorplan in the specification.

Views
-----

``make views`` writes the hand-off views of the routed block into
build/nlc/views/, from the committed sources:

==================  =========================================================
file                contents
==================  =========================================================
nlc.lef             abstract with pins, obstructions and the M7 supply pins
nlc_ss.lib          timing model at SS, 0.63 V, 100 C
nlc_ff.lib          timing model at FF
nlc_ss.spef         parasitics of the routed block (one RC set serves both
nlc_ff.spef         corners)
nlc.v               routed netlist, without fill and tap cells
nlc_func.sdc        constraints of the mode func
nlc_shift.sdc       constraints of the mode shift
nlc.pins            pin order, one pin a line with its edge
==================  =========================================================

``make gds`` writes build/nlc/final.gds, merged from the routed DEF and the
kit's cell layouts. The kit has no layout of its SRAM macros, so the GDS holds
them as empty cells of their names, to be replaced by the memory compiler's
layout at the chip level.

The timing models were written with one corner loaded and with the port
drivers removed from the constraints, so that no arc counts the driving cell
of the clock port. The SDC sources a procedure of the sign-off command
(/opt/signoff/sdc.tcl) that places port delays at the mean clock arrival; at the chip level the block is
timed by its Liberty view instead.

Placement and pins
------------------

The block is 165.8 by 112.3 µm (the die of runs/signoff.rst). All functional
pins lie on the south edge on M5, in the spine's order, and clocks, resets
and scan on the west edge on M4. Lane 0's pins stand at the west end and
lane 3's at the east end, with the frame strobe and the AHB-Lite ports last.
Lane 0 takes lane 3's terms of the previous cycle across the block inside
the macro, so the chip needs no wire between the ends of the pin row.

Power
-----

The block has VDD and VSS pins on its M7 straps, which run north to south,
one strap of each rail every 10.8 µm. M8 and M9 are left to the chip. The
block's static drop was judged with the chip's M8 straps running east to
west, VDD and VSS alternating every 10.8 µm, each rail fed where its M8 straps
cross its M7 straps (every 21.6 µm along a strap). It is 2.2% at SS (the
sign-off command) and 1.2% at FF (scripts/ir_ff.tcl), against 3% on each
rail. The chip's own grid adds its drop to these, so the chip's budget must
leave the block this share. A sparser M8 grid raises the block's drop.

The block draws about 48 mW at SS on the workload of the testbench, SRAMs
included at 3 mW for each 256x64 and 1 mW for the 32x46.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous. The clk tree's
insertion delay is about 240 ps at SS. The sample and result ports have
400 ps outside the block in each direction, counted from the mean clock
arrival at the block's registers, so the chip must place its spine
registers close to the pins and balance its clock to this insertion.

``rst_n`` is asynchronous and is synchronized inside the block. ``hresetn``
must be released on an ``hclk`` edge, as AHB requires, and is timed as an
``hclk`` input with 1.2 ns outside. At power-up both resets must be held
together for at least 16 ``hclk`` cycles with both clocks running.

Test
----

``scan_en`` high shifts eight chains from ``scan_in[i]`` to ``scan_out[i]``
at up to 100 MHz: chains 0 to 6 on ``clk`` (700 or 701 flops each) and chain 7
on ``hclk`` (141 flops). Every flop of a chain inverts, so a chain of an odd
length inverts its data. Both resets must be held inactive while shifting.
The chain order is written by the flow into build/nlc/7_stitch.chains.
