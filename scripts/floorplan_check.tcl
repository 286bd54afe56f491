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
set mismatch [settings_mismatch $block $release]
if {$mismatch ne ""} {
  fail $mismatch
}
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

proc overlap_area {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

# die bound of a limits file, the max of its one goal on die_area_um2. Only
# the goal tables are read, and a line in them that is no plain key and
# value fails the check
proc die_bound {path} {
  if {[catch {open $path} channel]} {
    fail "can't read the limits $path"
  }
  set goals {}
  set goal ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim [regsub {^((?:[^"#]|"[^"]*")*)#.*$} $line {\1}]]
    if {[string index $text 0] eq "\["} {
      if {$goal ne ""} {
        lappend goals $goal
      }
      set goal [expr {$text eq "\[\[goal\]\]" ? [dict create " line" $number] : ""}]
      continue
    }
    if {$goal eq "" || $text eq ""} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*=\s*"([^"]*)"$} $text -> key value] ||
        [regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*=\s*([-+0-9.eE]+)$} $text -> key value]} {
      dict set goal $key $value
    } else {
      close $channel
      fail "unreadable line $number of $path: $line"
    }
  }
  close $channel
  if {$goal ne ""} {
    lappend goals $goal
  }
  set bounds {}
  foreach goal $goals {
    if {[dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2"} {
      if {![dict exists $goal max] || ![string is double -strict [dict get $goal max]]} {
        fail "the goal on die_area_um2 at line [dict get $goal { line}] of $path has no max"
      }
      lappend bounds [dict get $goal max]
    }
  }
  if {[llength $bounds] != 1} {
    fail "$path holds [llength $bounds] goals on die_area_um2, not one"
  }
  lindex $bounds 0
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
set limits [expr {[info exists ::env(CHECK_DIE_LIMITS)] ? $::env(CHECK_DIE_LIMITS) : [release_limits $release]}]
if {$limits eq ""} {
  fail "release $release has no limits file"
}
set die_limit [die_bound $limits]
puts [format "die bound %s um2, from the goal on die_area_um2 of %s" $die_limit $limits]
if {$die_area > $die_limit} {
  miss [format "die area %.1f um2 is over %s um2 of %s" $die_area $die_limit $limits]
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

# estimator band
# between the halos of lane 1's and lane 2's capture SRAMs, from a halo below
# them to the core's top, the band must hold the accumulator SRAM with its
# halo and pin channel and the estimator's cells at the density that the
# placement reached in the lane strips. Settings that widen the band for it
# make this a rule, for every other layout the figures are printed only.
# The SRAMs are found as the floorplan finds them
set capture {}
set accumulators {}
set banks {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    lappend accumulators $inst
  } elseif {[string match *bank* $name]} {
    lappend banks $inst
  } elseif {[regexp {lane\D*(\d)} $name -> lane]} {
    dict lappend capture $lane $inst
  }
}
if {[llength $accumulators] != 1 || [llength $banks] != 1 || [lsort [dict keys $capture]] ne {0 1 2 3} ||
    [llength [concat {*}[dict values $capture]]] != 4} {
  fail "expected a capture SRAM for each lane, a bank and an accumulator SRAM among [llength $macros] macros"
}
set band_required [expr {$capture_pairs eq "band"}]
lassign [box_of [[dict get $capture 1] getBBox]] - west_y0 west_x1 -
lassign [box_of [[dict get $capture 2] getBBox]] east_x0 east_y0 - -
set band [list [expr {$west_x1 + $halo}] [expr {max($west_y0, $east_y0) - $halo}] [expr {$east_x0 - $halo}] [$core yMax]]
set band_width [um [expr {max(0, [lindex $band 2] - [lindex $band 0])}]]
set band_height [um [expr {max(0, [lindex $band 3] - [lindex $band 1])}]]
set band_room [expr {$band_width * $band_height}]
set band_blocked 0.0
foreach blockage $blockages {
  set band_blocked [expr {$band_blocked + [overlap_area $band $blockage] / $dbu / $dbu}]
}

set master [[lindex $accumulators 0] getMaster]
set accumulator_need [expr {([um [$master getWidth]] + 2 * $macro_halo + $pin_channel) * ([um [$master getHeight]] + 2 * $macro_halo)}]

# lane strips from the core's west edge to the control strip, up to the
# lowest halo of an SRAM over them
set strips_x1 [expr {[$core xMax] - int(round($control_width * $dbu))}]
set strips_y1 [$core yMax]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $strips_x1} {
    set strips_y1 [expr {min($strips_y1, $y0 - $halo)}]
  }
}
set strips [list [$core xMin] [$core yMin] $strips_x1 $strips_y1]
set strips_area [overlap_area $strips $strips]
foreach blockage $blockages {
  set strips_area [expr {$strips_area - [overlap_area $strips $blockage]}]
}
set strips_cells 0.0
set estimator_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set strips_cells [expr {$strips_cells + [overlap_area $strips [box_of [$inst getBBox]]]}]
  if {[string match u_estimator.* [string map {\\ {}} [$inst getName]]]} {
    set estimator_area [expr {$estimator_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$strips_area <= 0 || $strips_cells <= 0 || $estimator_area <= 0} {
  fail [format "can't measure the band: lane strips of %.0f um2 below the SRAMs with %.0f um2 of cells, estimator of %.0f um2" \
    [expr {$strips_area / $dbu / $dbu}] [expr {$strips_cells / $dbu / $dbu}] $estimator_area]
}
set strips_density [expr {$strips_cells / $strips_area}]
set estimator_need [expr {$estimator_area / $strips_density}]
set band_need [expr {$accumulator_need + $estimator_need}]
set band_margin [expr {$band_room - $band_need}]
puts [format "band: %.2f x %.2f um, room %.0f um2 (%.0f um2 of it under placement blockages), need %.0f um2 (accumulator SRAM with halo and pin channel %.0f um2, estimator cells %.0f um2 at the lane strips' density %.3f, %.0f um2), margin %.0f um2, %s" \
  $band_width $band_height $band_room $band_blocked $band_need $accumulator_need $estimator_area $strips_density $estimator_need $band_margin \
  [expr {$band_required ? "required by the settings" : "for information"}]]
if {$band_required && $band_margin < 0} {
  miss [format "the estimator band holds %.0f um2, %.0f um2 less than the accumulator SRAM and the estimator need" $band_room [expr {-$band_margin}]]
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
set band_note [expr {$band_required ? [format ", estimator band %.0f um2 over its need" $band_margin] : ""}]
puts [format "PASS floorplan_check: release %s, utilization %.2f%%, die %.3f x %.3f um, %.1f um2 at %.4f:1, %d macros in N or FN with halo and pin channel, %d pins in order, signals on M2-M7, nothing on M8 or M9%s" \
  $release $used [um [$die dx]] [um [$die dy]] $die_area $aspect [llength $macros] [dict size $listed] $band_note]
