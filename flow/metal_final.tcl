source flow/settings.tcl
source flow/metal_settings.tcl
source flow/metal_common.tcl

set start $::env(METAL_START)
set out $::env(METAL_OUT)
set base $::env(METAL_BASE)
set release $::env(METAL_RELEASE)

# the spliced DEF must still hold the base layers
check_base $out/reports/spliced.def

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/reports/spliced.def
set block [ord::get_db_block]

# attributes and settings that the DEF does not carry
set file [open $out/reports/dont_touch.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^(inst|net) (\S+)$} $line -> kind name]} {
    error "metal_final: can't read '$line' of dont_touch.txt"
  }
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal_final: no $kind $name"
  }
  $object setDoNotTouch 1
}
close $file
odb::dbStringProperty_create $block release $release
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer -clock $lowest_clock_layer-$highest_signal_layer

# nets rerouted, found by their shapes
write_shapes $out/reports/shapes_after.txt
set touched {}
set file [open $out/reports/touched.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
    error "metal_final: can't read '$line' of touched.txt"
  }
  dict set touched $name $kind
}
close $file

proc read_shapes {file_name} {
  set shapes {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (.*)$} $line -> net shape]} {
      error "metal_final: can't read '$line' of $file_name"
    }
    dict lappend shapes $net $shape
  }
  close $file
  return $shapes
}
set before [read_shapes $out/reports/shapes_before.txt]
set after [read_shapes $out/reports/shapes_after.txt]

proc shape_layers {shapes} {
  set layers {}
  foreach shape $shapes {
    lappend layers {*}[split [lindex $shape 1] +]
  }
  lsort -unique $layers
}

set rerouted {}
set strays {}
set changed_layers {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $name] ? [lsort [dict get $before $name]] : {}}]
  set new [expr {[dict exists $after $name] ? [lsort [dict get $after $name]] : {}}]
  if {$old eq $new} {
    continue
  }
  set count [dict create]
  foreach shape $old {
    dict incr count $shape 1
  }
  foreach shape $new {
    dict incr count $shape -1
  }
  set removed {}
  set added {}
  dict for {shape balance} $count {
    if {$balance > 0} {
      lappend removed $shape
    } elseif {$balance < 0} {
      lappend added $shape
    }
  }
  foreach shape [concat $removed $added] {
    if {[lindex $shape 0] eq "special"} {
      error "metal_final: the special wires of $name changed"
    }
  }
  if {![dict exists $touched $name]} {
    lappend strays $name
    continue
  }
  set layers [shape_layers [concat $removed $added]]
  set kept [expr {[llength $old] - [llength $removed]}]
  lappend rerouted [list $name [dict get $touched $name] [shape_layers $old] $layers [llength $old] $kept [llength $removed] [llength $added]]
  lappend changed_layers {*}$layers
}
if {[llength $strays]} {
  error "metal_final: [llength $strays] nets rerouted that the change doesn't touch: [join [lrange $strays 0 19] {, }]"
}

set file [open $out/reports/metal_eco.rerouted w]
puts $file "net\tkind\tlayers_base\tlayers_changed\tshapes_base\tkept\tremoved\tadded"
foreach item $rerouted {
  lassign $item name kind old_layers layers shapes kept removed added
  puts $file "$name\t$kind\t[join $old_layers { }]\t[join $layers { }]\t$shapes\t$kept\t$removed\t$added"
}
close $file
set changed_layers [lsort -unique $changed_layers]
puts "metal_eco: [llength $rerouted] nets rerouted, of [dict size $touched] that the change touches; shapes changed on [join $changed_layers {, }]"
foreach layer $changed_layers {
  if {$layer ni $metal_masks} {
    foreach item $rerouted {
      if {$layer in [lindex $item 3]} {
        puts "MISS metal_eco: $layer changed on [lindex $item 0]"
      }
    }
  }
}

# no router or antenna violation on the result
set antennas [check_antennas -report_file $out/reports/metal_eco.antenna.rpt]
if {$antennas} {
  error "metal_final: $antennas antenna violations"
}
set faults [check_wiring]
puts "metal_eco: check_wiring counts $faults faults"

# timing on the extracted layout
read_scenes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_built_constraints
report_scenes metal_eco
report_clocks $out/reports/clocks_after.rpt

set timing $out/reports/metal_eco.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_nets metal_eco [dict keys $touched] $out/reports/metal_eco.nets.rpt

write_db $out/final.odb
write_def $out/final.def
file copy -force [file rootname $start].views $out/final.views

# the result must still hold the base layers
if {[catch {check_base $out/final.def} message]} {
  file delete $out/final.odb $out/final.def
  error $message
}
