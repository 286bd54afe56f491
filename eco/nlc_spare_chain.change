# rehearsal of a chain of spares on 1.4: cluster 7's two inverters in series
# on _27016_, which drives two coefficient flops of lane 3, and the low half's
# flop moved to the second inverter. The function is unchanged
connect spare_c07_inv_0/A _27016_
net spare_c07_inv_0/Y _27016__inverted
connect spare_c07_inv_1/A _27016__inverted
net spare_c07_inv_1/Y _27016__restored
move_pins _27016_ _27016__restored lane\[3\].u_lane.u_weight.coefficient\[6\].active_low\[5\]$_SDFF_PP0_/D
