source flow/settings.tcl
source scripts/units.tcl

set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build/6_dpl.def"}]
set png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/nlc_placed_units.png"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# colours of the units
# each unit has a highlight group of the viewer and the colour that the group
# is drawn in, for the legend. Groups 6 and 9 share a colour, so 9 is not used
set units {
  "lane 0"             0  #20f020
  "lane 1"             2  #20ebec
  "lane 2"             1  #ecec20
  "lane 3"             12 #e8b4c0
  "estimator"          4  #ea2122
  "capture"            3  #ec1fed
  "coefficient bank"   8  #eaa422
  "bus and registers"  10 #baef1b
  "clock tree"         7  #5a5aff
  "scan buffers"       15 #5fc8c0
}

# spare cells, where the release has them, in a colour of their own and with
# each cluster ringed
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters]} {
  lappend units "spare cells" 13 #f08040
}

lassign [assign_units $block] named traced grey

set tally {}
dict for {inst unit} $owner {
  dict incr tally $unit
}
foreach {unit group colour} $units {
  puts [format "image_units: %-18s %6d cells" $unit [expr {[dict exists $tally $unit] ? [dict get $tally $unit] : 0}]]
}
puts [format "image_units: %d cells by name, %d by tracing and neighbours, %d gates left grey" $named $traced $grey]

# clock gates of the coefficient registers, which are far smaller than a pixel
# here, so each is also ringed
set ringed_gates {}
foreach inst [$block getInsts] {
  if {[string match {lane\[*\].u_lane.u_weight.*_gate.u_icg} [plain $inst]]} {
    lappend ringed_gates $inst
  }
}
puts [format "image_units: %d coefficient clock gates ringed" [llength $ringed_gates]]

# picture
# highlights need the viewer, which runs headless for the one call
set dbu [$block getDbUnitsPerMicron]
set area [$block getDieArea]
set die [lmap corner [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] { expr {$corner / double($dbu)} }]
set groups {}
foreach {unit group colour} $units {
  dict set groups $unit $group
}
file delete -force $png

proc draw {} {
  foreach control {Layers/* Misc/Instances/Names "Instances/Physical/Fill cell"} {
    gui::set_display_controls $control visible false
  }
  dict for {inst unit} $::owner {
    gui::highlight_inst [$inst getName] [dict get $::groups $unit]
  }

  # SRAM names
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      set name [plain $inst]
      if {[regexp {lane\[(\d)\]} $name -> lane]} {
        set label "capture $lane"
      } elseif {[string match u_coef_bank.* $name]} {
        set label bank
      } else {
        set label acc
      }
      gui::add_label $x $y $label center white 9
    }
  }

  dict for {cluster cells} $::clusters {
    set x 0.0
    set y 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu / [llength $cells]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu / [llength $cells]}]
    }
    gui::add_label $x $y "\u25a1" center #ffffff 18
  }

  foreach inst $::ringed_gates {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    gui::add_label $x $y "\u25cb" center #ffffff 16
  }

  # legend in two rows under the die
  lassign $::die left bottom right top
  set per_row [expr {max(5, ([llength $::units] / 3 + 1) / 2)}]
  set column [expr {($right - $left) / double($per_row)}]
  set index 0
  foreach {unit group colour} $::units {
    set x [expr {$left + ($index % $per_row) * $column}]
    set y [expr {$bottom - 5.0 - 6.0 * ($index / $per_row)}]
    set text "\u25a0 $unit"
    if {![dict exists $::tally $unit]} {
      append text " (none)"
    }
    gui::add_label $x $y $text "left center" $colour 11
    incr index
  }
  if {[llength $::ringed_gates]} {
    set ring "\u25cb [llength $::ringed_gates] coefficient clock gates"
    if {[dict size $::clusters]} {
      append ring ",  \u25a1 [dict size $::clusters] spare clusters"
    }
    gui::add_label $left [expr {$bottom - 17.0}] $ring "left center" #ffffff 11
  }
  gui::add_label $right [expr {$bottom - 17.0}] "[file tail $::def], grey: taps, end caps and unassigned gates" "right center" #a0a0a4 9
  save_image -width $::width -area [list [expr {$left - 3.0}] [expr {$bottom - 21.0}] [expr {$right + 3.0}] [expr {$top + 3.0}]] $::png
  set ::drawn 1
}

# an error inside the viewer is only printed, so the end of the drawing is
# checked here
set drawn 0
gui::show draw false
if {!$drawn || ![file exists $png]} {
  puts "image_units: no picture written"
  exit 1
}
puts "image_units: wrote $png from $def"
