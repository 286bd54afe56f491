# release 2.0, the DEPTH 2 derivative, laid out with 1.4's flow and spare
# field on a die of its own
source flow/spare_settings.tcl
set release_name 2.0

# floorplan
# the die is a third smaller, so the free north width between the east
# capture pair and the bank goes into the estimator band instead, less a
# column for spare cells between the two pin channels
set capture_pairs band
set east_pair_clearance 5.0
set accumulator_place footprint
set spare_planned 44

# 2.0's layouts grew by 1.174 and 1.178 from synthesis to the routed
# database, and stood 1.7 points over the placed design. With 1.2's growth of
# 1.167 the routed utilization came to 55.2%, and at whole rows only to
# 55.0%, so the width follows the core area and the routed design is aimed
# at 54.85%
set growth 1.178
set utilization_aim 0.5485
set die_width_rule area

# spare cells
# a cluster's flops take the clock of most of their 8 nearest registers on
# the detail-placed design, the rule of the spare inventory
set spare_clock_neighbours 8
set spare_clock_stage detail

# the clock buffer that the tree stage puts beside an SRAM's clock pin lay
# 20.9 um from the nearest cluster in 2.0's first layout, so the pins count
# in the spare stage's reach
set spare_reach_pins clk

# clock tree
# each lane's shadow and active coefficient gates below one leaf buffer
set coefficient_gates_together 1

# views
# at the default 2% one hold path of 2.0 read up to 0.51 ps better in the
# views than in the sign-off, so the reference arrivals widen by 3%, as 1.3's
set reference_allowance 0.03
