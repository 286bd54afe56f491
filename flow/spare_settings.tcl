# release 1.4, 1.2 with a field of spare cells for metal-only changes
source flow/lp_settings.tcl
set release_name 1.4

# spare cells
# one cluster: kind, master, count and the value its inputs are tied to. Every
# input is tied to the value that does not control its gate, so that a change
# which takes one input over leaves the others neutral. Flops take D low, SE
# on scan_en, SI from their chain and CLK from the clock of their neighbours
set spare_cells {
  flop  SDFHx1_ASAP7_75t_R  2 {D 0}
  inv   INVx2_ASAP7_75t_R   2 {A 0}
  nand2 NAND2x1_ASAP7_75t_R 2 {A 1 B 1}
  nor2  NOR2x1_ASAP7_75t_R  2 {A 0 B 0}
  nand3 NAND3x1_ASAP7_75t_R 1 {A 1 B 1 C 1}
  aoi22 AOI22x1_ASAP7_75t_R 1 {A1 1 A2 1 B1 1 B2 1}
  oai22 OAI22x1_ASAP7_75t_R 1 {A1 0 A2 0 B1 0 B2 0}
  ao22  AO22x1_ASAP7_75t_R  1 {A1 1 A2 1 B1 1 B2 1}
  xor2  XOR2x2_ASAP7_75t_R  1 {A 0 B 0}
  buf   BUFx4f_ASAP7_75t_R  1 {A 0}
  tiehi TIEHIx1_ASAP7_75t_R 1 {}
  tielo TIELOx1_ASAP7_75t_R 1 {}
}
set spare_prefix spare_
set spare_planned 48
set spare_pitch 17.0
set spare_box {4.0 2.0}
set spare_search 8.0
set spare_separation 12.0
set spare_reach 20.0
set spare_reach_margin 1.0
set spare_reach_clusters 8
set spare_clock_neighbours 16
set detail_start 5_spare
