source flow/settings.tcl

set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build/6_dpl.def"}]
set png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/nlc_placed.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

# cells, macros and pins, without fill; of the wiring only M2 to M7
set options {}
foreach layer {M1 V1} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]
save_image {*}$options -width $width $png
