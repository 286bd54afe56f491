source flow/settings.tcl

set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build/6_dpl.def"}]
set png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/nlc_placed.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

# cells, macros and pins; of the grid only the M7 straps
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width 900 $png
