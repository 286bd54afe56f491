# metal-only changes on 1.4
# the changed nets are routed on M2 to M4, so that a change takes at most the
# masks M1 to M4 and V1 to V3, and the wires of every other net are held
set metal_top_layer M4
set metal_masks {M1 V1 M2 V2 M3 V3 M4}
