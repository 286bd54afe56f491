# release 1.2

# floorplan
# the design grew by 1.167 from synthesis to the routed database in 1.2's
# first full run, against 1.144 in 1.0, because the gated branches take more
# hold buffers. The routed design then stands 1.7 points above the placed
# one, so the routed design is aimed at 54.9% and the placed lands near 53.2%
set growth 1.167
set utilization_aim 0.549

# scan chains
# each lane's gated coefficient registers sit among its ungated datapath
# registers, so chains are walked by clock branch in bands of four columns
set scan_branch_band 4
