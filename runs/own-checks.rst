Own checks on bad inputs
========================

Each own check was run once on a damaged input, to see that it fails. The
damaged databases were made in a scratch folder from the placed design of
the first placement (depth.rst), by moving, resizing or turning objects in
a router session; none of them is kept. Every run below ended with exit 1
and the line shown.

=================  ==========================================  ===========================================
check              damaged input                               what it printed
=================  ==========================================  ===========================================
rank_delay         lane 0's S1 registers moved to the          FAIL rank_delay: lane 0 S1, lane 0 S2
                   north-east corner                           outside 600 ps to the period (S1 at
                                                               1143 ps, slack -313 ps)
rank_delay         a database path that does not exist         FAIL rank_delay: can't read the placed
                                                               design: ORD-0007
fanout             20 extra loads on one result register       FAIL fanout: 1 lane registers drive more
                                                               than 16 loads, up to 22
utilization        the floorplan database, with no cell        FAIL utilization: ... is not placed
                   placed
slvt_share         every cell swapped to its SLVT twin         FAIL slvt_share: SLVT is 100.0% of the
                                                               cells, over 32%
floorplan_check    the coefficient bank turned to R180         FAIL floorplan_check: ... stands in R180,
                                                               not N (R0) or FN (MY)
floorplan_check    a pin-order file with two result bits       FAIL floorplan_check: lane2_result[3] is
                   of lane 2 swapped                           out of order on the south edge
make equiv         one XOR2 of lane 1's weighting logic        INCONCLUSIVE (exit 2) after 481 s; the
                   changed to XNOR2 in a copy of the netlist   target fails
make early         the lane input budget cut from 400 to       FAIL sdc ... [0, 0.2] ns as written at SS
                   200 ps in a copy of the constraints         (min at most 0, max at least 0.4)
=================  ==========================================  ===========================================

The equivalence run on the damaged netlist found no counterexample within its
budget and ended with no answer, which the target counts as a failure. A
quicker refusal of a real fault was not seen.
