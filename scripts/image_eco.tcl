source flow/settings.tcl

set def $::env(IMAGE_DEF)
set cells_file $::env(IMAGE_CELLS)
set png $::env(IMAGE_PNG)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 480}]
set label [expr {[info exists ::env(IMAGE_LABEL)] ? $::env(IMAGE_LABEL) : "cells added by the release 1.1 ECO"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# new cells
# the ECO's list of added cells, each of which must be in the layout
set file [open $cells_file]
gets $file header
set added {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "image_eco: $name is not in $def"
    exit 1
  }
  lappend added $inst
}
close $file
if {![llength $added]} {
  puts "image_eco: $cells_file lists no cell"
  exit 1
}

# the cells are far smaller than a pixel here, so each new one is also
# marked by a ring
set area [$block getDieArea]
set die [lmap corner [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] { expr {$corner / double($dbu)} }]
file delete -force $png

proc draw {} {
  foreach control {Layers/M1 Layers/V1 Misc/Instances/Names "Instances/Physical/Fill cell"} {
    gui::set_display_controls $control visible false
  }
  foreach inst $::added {
    gui::highlight_inst [$inst getName] 1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    gui::add_label $x $y "\u25cb" center #ffff00 18
  }
  lassign $::die left bottom right top
  gui::add_label $left [expr {$bottom - 4.0}] "\u25cb [llength $::added] $::label" "left center" #ffff00 10
  save_image -width $::width -area [list [expr {$left - 2.0}] [expr {$bottom - 8.0}] [expr {$right + 2.0}] [expr {$top + 2.0}]] $::png
  set ::drawn 1
}

# an error inside the viewer is only printed, so the end of the drawing is
# checked here
set drawn 0
gui::show draw false
if {!$drawn || ![file exists $png]} {
  puts "image_eco: no picture written"
  exit 1
}
puts "image_eco: wrote $png with [llength $added] new cells marked"
