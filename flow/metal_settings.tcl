# metal-only changes on 1.4 and 2.0
# a change may take the masks M1 to M4 and V1 to V3, and the wires of every
# other net are held. The changed nets are routed on M2 and M3 only, because
# the kit's deck asks a parallel run of 44 nm or none between wires on
# adjacent M4 to M7 tracks (M4.S.5), which the router does not hold; routed
# up to M4, 1.4.1 left two such markers that 1.4 lacks. Old wire that a net
# keeps may lie on any layer
set metal_top_layer M3
set metal_masks {M1 V1 M2 V2 M3 V3 M4}
