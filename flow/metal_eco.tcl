source flow/settings.tcl

set start $::env(METAL_START)
set change_file $::env(METAL_CHANGE)
set out $::env(METAL_OUT)
set base $::env(METAL_BASE)
file mkdir $out/reports

proc check_base {def} {
  if {![file exists $def]} {
    error "metal_eco: $def is missing"
  }
  set failed [catch {exec python3 scripts/base_digest.py --check $::base $def 2>@1} result]
  puts [regsub {\nchild process exited abnormally$} $result {}]
  if {$failed || ![regexp -line {^PASS base_digest: } $result]} {
    error "metal_eco: $def does not hold the base layers of $::base"
  }
}

# base layers of the start
check_base [file rootname $start].def

# change file
# connect INST/PIN NET takes a spare's input off its tie net and puts it on
# NET. move_loads NET INST/PIN NEW_NET puts every load of NET, the spare's own
# pins aside, on the new net NEW_NET, which the spare's open output drives
set changes {}
set file [open $change_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^connect\s+(\S+)/(\S+)\s+(\S+)$} $line -> inst pin net]} {
    lappend changes [list connect $inst $pin $net]
  } elseif {[regexp {^move_loads\s+(\S+)\s+(\S+)/(\S+)\s+(\S+)$} $line -> net inst pin new_net]} {
    lappend changes [list move_loads $net $inst $pin $new_net]
  } else {
    close $file
    error "metal_eco: $change_file line $number can't be read: $line"
  }
}
close $file
if {![llength $changes]} {
  error "metal_eco: $change_file holds no change"
}

read_db $start
read_scenes
source $platform/setRC.tcl
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer -clock $lowest_clock_layer-$highest_signal_layer
set block [ord::get_db_block]

# the database that was read must hold the same base as its DEF
write_def $out/reports/start.def
check_base $out/reports/start.def
file delete $out/reports/start.def

# cells and wires as they start
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] "[[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  return $places
}

# a via's name, with its layers kept aside
proc via_name {via} {
  set name [$via getName]
  if {![info exists ::via_layers($name)]} {
    set ::via_layers($name) [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
  }
  return $name
}

# each net's shapes, its wire's and its special wires', as layer or via and box
proc net_shapes {} {
  set shapes {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walk begin $wire
      while {[$walk next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer via:[via_name $via]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend list "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer special:via:[via_name $via]
        } else {
          set layer special:[[$box getTechLayer] getName]
        }
        lappend list "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  return $shapes
}

set places_before [cell_places]
set shapes_before [net_shapes]

# timing as it starts
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_built_constraints
report_scenes "metal_eco start"

# worst setup and hold of the paths through each net, in each scene
proc report_nets {stage nets report} {
  set json $::out/reports/path.json
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    set line "$stage $name:"
    foreach scene [sta::scenes] {
      foreach side {max min} check {setup hold} {
        report_checks -through $net -path_delay $side -scenes [$scene name] -format json > $json
        set file [open $json]
        set text [read $file]
        close $file
        set slacks [regexp -all -inline {"slack": ([-0-9.eE+]+)} $text]
        set worst ""
        foreach {match value} $slacks {
          set value [expr {$value * 1e12}]
          if {$worst eq "" || $value < $worst} {
            set worst $value
          }
        }
        append line [expr {$worst eq "" ? " [$scene name] $check none" : [format " %s %s %.1f" [$scene name] $check $worst]}]
      }
      report_checks -through $net -path_delay max -scenes [$scene name] -format full_clock_expanded -fields {slew cap input fanout} >> $report
      report_checks -through $net -path_delay min -scenes [$scene name] -format full_clock_expanded >> $report
    }
    puts $line
  }
  file delete $json
}

set named_nets {}
foreach change $changes {
  switch [lindex $change 0] {
    connect { lappend named_nets [lindex $change 3] }
    move_loads { lappend named_nets [lindex $change 1] [lindex $change 4] }
  }
}
set named_nets [lsort -unique $named_nets]
set report $out/reports/metal_eco.nets.rpt
close [open $report w]
report_nets "metal_eco start" $named_nets $report

# edits
proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  if {![string match $::spare_prefix* $inst_name]} {
    error "metal_eco: $inst_name is no spare cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "metal_eco: $name is a [string tolower [$net getSigType]] net"
  }
  return $net
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# dont_touch stops every connection change, so it is lifted from the objects
# edited and set again once the edits are done
set released {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

global_route -start_incremental
set touched {}
foreach change $changes {
  switch [lindex $change 0] {
    connect {
      lassign $change kind inst_name pin net_name
      set iterm [find_iterm $inst_name $pin]
      set net [find_net $net_name]
      if {![$iterm isInputSignal]} {
        error "metal_eco: $inst_name/$pin is no input"
      }
      set tie [$iterm getNet]
      if {$tie eq "NULL" || ![tie_net $tie]} {
        error "metal_eco: $inst_name/$pin is not on a tie net"
      }
      if {[tie_net $net]} {
        error "metal_eco: $net_name is a tie net"
      }
      release [$iterm getInst]
      release $tie
      release $net
      $iterm disconnect
      $iterm connect $net
      lappend touched $tie $net
      puts "metal_eco: $inst_name/$pin from [$tie getName] to $net_name"
    }
    move_loads {
      lassign $change kind net_name inst_name pin new_name
      set net [find_net $net_name]
      set driver [find_iterm $inst_name $pin]
      if {![$driver isOutputSignal]} {
        error "metal_eco: $inst_name/$pin is no output"
      }
      if {[$driver getNet] ne "NULL"} {
        error "metal_eco: $inst_name/$pin is not open"
      }
      if {[$block findNet $new_name] ne "NULL"} {
        error "metal_eco: net $new_name is there already"
      }
      if {[llength [$net getBTerms]]} {
        error "metal_eco: $net_name reaches a port, which moves with no load"
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $inst_name} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        error "metal_eco: $net_name has no load to move"
      }
      release [$driver getInst]
      release $net
      set new_net [odb::dbNet_create $block $new_name]
      $driver connect $new_net
      foreach iterm $loads {
        release [$iterm getInst]
        $iterm disconnect
        $iterm connect $new_net
      }
      lappend touched $net $new_net
      puts "metal_eco: [llength $loads] loads of $net_name to $new_name, driven by $inst_name/$pin"
    }
  }
}
foreach object $released {
  $object setDoNotTouch 1
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/metal_eco.congestion.rpt

# the kit's LEF has no antenna rules, so the router's own antenna cure, which
# may add cells, finds nothing to do. A cell that it added all the same stops
# the stage at the cell check below, and any antenna violation stops it too
detailed_route -output_drc $out/reports/metal_eco.drc.rpt \
  -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer

set file [open $out/reports/metal_eco.drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "metal_eco: the router's report holds no violation it can count"
}
if {$violations} {
  error "metal_eco: $violations violations left by the router"
}

set antennas [check_antennas -report_file $out/reports/metal_eco.antenna.rpt]
if {$antennas} {
  error "metal_eco: $antennas antenna violations are left"
}

# no cell added, removed or moved
set places_after [cell_places]
set differences {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend differences "$name was '$place', is '[dict get $places_after $name]'"
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend differences "$name added ($place)"
  }
}
if {[llength $differences]} {
  foreach difference [lrange $differences 0 19] {
    puts "metal_eco: $difference"
  }
  error "metal_eco: [llength $differences] cells added, removed or moved"
}
puts "metal_eco: [dict size $places_after] cells, none added, removed or moved"

# nets rerouted, found by their shapes, with the layers and extent of the
# shapes changed
set shapes_after [net_shapes]
set dbu [$block getDbUnitsPerMicron]
set rerouted {}
set changed_layers {}
foreach name [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
  set before [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
  set after [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : {}}]
  if {$before eq $after} {
    continue
  }
  set count [dict create]
  foreach shape $before {
    dict incr count $shape 1
  }
  foreach shape $after {
    dict incr count $shape -1
  }
  set layers {}
  set special 0
  set box {}
  dict for {shape balance} $count {
    if {$balance == 0} {
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    if {![llength $box]} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
    if {[string match special:* $layer]} {
      set special 1
      set layer [string range $layer 8 end]
    }
    if {[string match via:* $layer]} {
      lappend layers {*}$via_layers([string range $layer 4 end])
    } else {
      lappend layers $layer
    }
  }
  if {$special} {
    error "metal_eco: the special wires of $name changed"
  }
  set layers [lsort -unique $layers]
  lappend rerouted [list $name $layers [lmap value $box { format %.3f [expr {$value / double($dbu)}] }]]
  lappend changed_layers {*}$layers
}
set changed_layers [lsort -unique $changed_layers]
set file [open $out/reports/metal_eco.rerouted w]
puts $file "net\tlayers\tchanged_box_um"
foreach item $rerouted {
  puts $file "[lindex $item 0]\t[join [lindex $item 1] { }]\t[join [lindex $item 2] { }]"
}
close $file
puts "metal_eco: [llength $rerouted] nets rerouted, shapes changed on [join $changed_layers {, }]"

# timing on the extracted layout
extract_parasitics -for_timing
read_built_constraints
set timing $out/reports/metal_eco.timing.rpt
report_clock_latency > $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} >> $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_scenes metal_eco
report_nets metal_eco $named_nets $report

write_db $out/final.odb
write_def $out/final.def
file copy -force [file rootname $start].views $out/final.views

# the result must still hold the base layers
if {[catch {check_base $out/final.def} message]} {
  file delete $out/final.odb $out/final.def
  error $message
}
