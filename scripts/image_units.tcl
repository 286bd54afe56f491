source flow/settings.tcl

set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build/6_dpl.def"}]
set png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/nlc_placed_units.png"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# units
# each has a highlight group of the viewer and the colour that the group is
# drawn in, for the legend. Groups 6 and 9 share a colour, so 9 is not used
set units {
  "lane 0"             0  #20f020  {{lane\[0\].*}}
  "lane 1"             2  #20ebec  {{lane\[1\].*}}
  "lane 2"             1  #ecec20  {{lane\[2\].*}}
  "lane 3"             12 #e8b4c0  {{lane\[3\].*}}
  "estimator"          4  #ea2122  {u_estimator.*}
  "capture"            3  #ec1fed  {u_capture.*}
  "coefficient bank"   8  #eaa422  {u_coef_bank.*}
  "bus and registers"  10 #baef1b  {u_ahb.* u_regs.*}
  "clock tree"         7  #5a5aff  {clkbuf_* *_clock_buffer *_port_buffer}
  "scan buffers"       15 #5fc8c0  {scan_in_buffer_* scan_out_buffer_* scan_en_buffer}
}

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc unit_by_name {name} {
  foreach {unit group colour patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc is_physical {master} {
  expr {[$master isFiller] || [string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

# cells by name
# hierarchical names survive only on registers, clock gates and SRAMs. Gates
# that synthesis and repair named without hierarchy are left open here
set owner {}
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  set name [plain $inst]
  set unit [unit_by_name $name]
  if {$unit ne ""} {
    dict set owner $inst $unit
  } elseif {[string first . $name] < 0} {
    lappend open $inst
  }
}
set named [dict size $owner]

# buffer trees of the clocks and of scan_en
# repair names their buffers without hierarchy, so they are found by tracing
# the port's net through buffers and inverters
proc trace_buffers {port unit} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      dict set ::owner $inst $unit
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
foreach port $clock_ports {
  trace_buffers $port "clock tree"
}
trace_buffers scan_en "scan buffers"

# open gates by their neighbours
# a gate takes the unit that most of the cells it drives belong to, so the
# logic in front of a register is drawn with it. What drives only ports takes
# the unit of its drivers instead
set loads {}
set drivers {}
foreach inst $open {
  if {[dict exists $owner $inst]} {
    continue
  }
  dict set loads $inst {}
  dict set drivers $inst {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        dict lappend loads $inst [$other getInst]
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
        dict lappend drivers $inst [$other getInst]
      }
    }
  }
}

proc vote {neighbours} {
  set count {}
  foreach other $neighbours {
    if {[dict exists $::owner $other]} {
      dict incr count [dict get $::owner $other]
    }
  }
  set best ""
  set most 0
  dict for {unit votes} $count {
    if {$votes > $most} {
      set best $unit
      set most $votes
    }
  }
  return $best
}

foreach side [list $loads $drivers] {
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst neighbours} $side {
      if {![dict exists $owner $inst]} {
        set unit [vote $neighbours]
        if {$unit ne ""} {
          dict set owner $inst $unit
          set changed 1
        }
      }
    }
  }
}

set tally {}
dict for {inst unit} $owner {
  dict incr tally $unit
}
foreach {unit group colour patterns} $units {
  puts [format "image_units: %-18s %6d cells" $unit [expr {[dict exists $tally $unit] ? [dict get $tally $unit] : 0}]]
}
set grey 0
foreach inst $open {
  if {![dict exists $owner $inst]} {
    incr grey
  }
}
puts [format "image_units: %d cells by name, %d by tracing and neighbours, %d gates left grey" \
  $named [expr {[dict size $owner] - $named}] $grey]

# picture
# highlights need the viewer, which runs headless for the one call
set dbu [$block getDbUnitsPerMicron]
set area [$block getDieArea]
set die [lmap corner [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] { expr {$corner / double($dbu)} }]
set groups {}
foreach {unit group colour patterns} $units {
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

  # legend in two rows under the die
  lassign $::die left bottom right top
  set column [expr {($right - $left) / 5.0}]
  set index 0
  foreach {unit group colour patterns} $::units {
    set x [expr {$left + ($index % 5) * $column}]
    set y [expr {$bottom - 5.0 - 6.0 * ($index / 5)}]
    set text "\u25a0 $unit"
    if {![dict exists $::tally $unit]} {
      append text " (none)"
    }
    gui::add_label $x $y $text "left center" $colour 11
    incr index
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
