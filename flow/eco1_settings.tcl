source flow/settings.tcl

set eco $::env(ECO_DIR)

# new cells
set eco_prefix eco1_
set eco_inverter INVx1_ASAP7_75t_R
set eco_and2 AND2x2_ASAP7_75t_R
set eco_or2 OR2x2_ASAP7_75t_R
set eco_or4 OR4x1_ASAP7_75t_R
set eco_nand2 NAND2x1_ASAP7_75t_R
set eco_nand3 NAND3x1_ASAP7_75t_R
set eco_nor2 NOR2x1_ASAP7_75t_R
set eco_oa21 OA21x2_ASAP7_75t_R
set eco_oai21 OAI21x1_ASAP7_75t_R

# the overflow arrives as late as the limited result, so its gate and flop
# are the fastest threshold's
set eco_lane_inverter INVx1_ASAP7_75t_SL
set eco_lane_oa21 OA21x2_ASAP7_75t_SL
set eco_lane_and2 AND2x2_ASAP7_75t_SL
set eco_lane_flop SDFHx1_ASAP7_75t_SL

# registers that place and clock the new flops
set lane_result_flop {lane[%d].u_lane.u_sum.result[13]$_SDFF_PP0_}
set register_flop {u_regs.access$_SDFFE_PP0P_}
set reset_flop {u_reset_sync.stage2$_DFF_P_}

# scan
# the new flops are spread over the clk chains, each next to the nearest
# register of a chain that is among the shortest, so the chains of a clock
# still differ by at most one register
set eco_chain_file eco.chains

# repair of the new paths
set eco_hold_margin 15
set eco_setup_margin 10
