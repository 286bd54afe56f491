source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]
if {[info exists ::env(CHECK_PINS)]} {
  set pin_order $::env(CHECK_PINS)
}
set failures {}

proc fail {message} {
  puts "FAIL floorplan_check: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "miss: $message"
}

if {[catch {read_db $database} message]} {
  fail "can't read the placed design: $message"
}
set release [database_release [ord::get_db_block]]
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the flow's settings against the specification's targets
if {$utilization != 0.54 || $aspect_ratio != 1.5} {
  miss "flow aims at utilization $utilization and aspect $aspect_ratio, not 0.54 and 1.5"
}
if {$macro_halo < 1.0 || $pin_channel < 5.0} {
  miss "flow keeps a halo of $macro_halo um and a pin channel of $pin_channel um, under 1 and 5"
}
if {$lowest_signal_layer ne "M2" || $highest_signal_layer ne "M7"} {
  miss "flow routes signals on $lowest_signal_layer to $highest_signal_layer, not M2 to M7"
}

# utilization and outline
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0 || $area <= 0} {
  fail "no core or no cells"
}
set used [expr {100.0 * $area / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {abs($used - 54.0) > 1.0} {
  miss [format "utilization %.2f%% is not within 1 point of 54%%" $used]
}
if {abs($aspect / 1.5 - 1.0) > 0.005} {
  miss [format "die aspect %.4f:1 is not within 0.5%% of 1.5:1" $aspect]
}
if {$die_area > 18650.0} {
  miss [format "die area %.1f um2 is over 18,650 um2" $die_area]
}

# macros: orientation, halo and pin channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macros"
}
set halo [expr {int(round($macro_halo * $dbu))}]
set channel [expr {int(round($pin_channel * $dbu))}]
set blockages [lmap blockage [$block getBlockages] { box_of [$blockage getBBox] }]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    miss "$name stands in [$inst getOrient], not N (R0) or FN (MY)"
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    miss "$name lies outside the core"
  }

  # pin edge from the signal pins
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![llength $pin_x]} {
    fail "$name has no signal pins"
  }
  if {[tcl::mathfunc::max {*}$pin_x] - $x0 < $x1 - [tcl::mathfunc::min {*}$pin_x]} {
    set front [list [expr {$x0 - $channel}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $channel}] $y1]
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
    miss "the pin channel of $name leaves the core"
  }
  set covered 0
  foreach blockage $blockages {
    if {[lindex $blockage 0] <= [lindex $front 0] && [lindex $blockage 2] >= [lindex $front 2] &&
        [lindex $blockage 1] <= [lindex $front 1] && [lindex $blockage 3] >= [lindex $front 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "the pin channel of $name has no placement blockage"
  }
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [box_of [$other getBBox]]
    if {[[$other getMaster] isBlock]} {
      if {[overlaps $box $front] || [overlaps $box $keep_out]} {
        miss "[$other getName] stands in the halo or pin channel of $name"
      }
    } elseif {[overlaps $box $keep_out]} {
      miss "cell [$other getName] stands in the halo of $name"
    }
  }
}

# pins: sides and order against the pin-order file
if {[catch {open $pin_order} file]} {
  fail "can't read the pin-order file $pin_order"
}
set listed {}
set order {}
while {[gets $file line] >= 0} {
  if {[llength $line] != 2 || [lindex $line 1] ni {south west}} {
    close $file
    fail "unreadable line in $pin_order: $line"
  }
  lassign $line name edge
  dict set listed $name $edge
  dict lappend order $edge $name
}
close $file
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    miss "port [$bterm getName] is not in $pin_order"
  }
}
dict for {edge names} $order {
  set last ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      miss "$name of $pin_order is no port of the design"
      continue
    }
    set box [$bterm getBBox]
    if {$edge eq "south"} {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
      set place [$box xMin]
    } else {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      set place [$box yMin]
    }
    if {!$on_edge} {
      miss "$name is not on the $edge edge"
    }
    if {$last ne "" && $place <= $last} {
      miss "$name is out of order on the $edge edge"
    }
    set last $place
  }
}

# routing layers
set lowest [[$tech findLayer $lowest_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_signal_layer] getRoutingLevel]
if {[$block getMinRoutingLayer] != $lowest || [$block getMaxRoutingLayer] != $highest} {
  miss "the design routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M2 to M7"
}
set forbidden {V7 M8 V8 M9 V9 Pad}

proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code == $::odb::dbWireDecoder_TECH_VIA} {
      lappend layers {*}[via_layers [$decoder getTechVia]]
    } elseif {$code == $::odb::dbWireDecoder_VIA} {
      lappend layers {*}[via_layers [$decoder getVia]]
    } elseif {[$decoder getLayer] ne "NULL"} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  lsort -unique $layers
}

foreach net [$block getNets] {
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechVia] ne "NULL"} {
        lappend layers {*}[via_layers [$shape getTechVia]]
      } elseif {[$shape getBlockVia] ne "NULL"} {
        lappend layers {*}[via_layers [$shape getBlockVia]]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    lappend layers {*}[wire_layers [$net getWire]]
  }
  foreach layer [lsort -unique $layers] {
    if {$layer in $forbidden} {
      miss "net [$net getName] has wiring on $layer"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $forbidden} {
        miss "pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {[llength $failures]} {
  fail "[llength $failures] misses, first: [lindex $failures 0]"
}
puts [format "PASS floorplan_check: release %s, utilization %.2f%%, die %.3f x %.3f um, %.1f um2 at %.4f:1, %d macros in N or FN with halo and pin channel, %d pins in order, signals on M2-M7, nothing on M8 or M9" \
  $release $used [um [$die dx]] [um [$die dy]] $die_area $aspect [llength $macros] [dict size $listed]]
