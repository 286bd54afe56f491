source flow/settings.tcl

read_db $build/5_gpl.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {int(round($value * $::dbu))}
}

# places a cluster may not take
# every macro with its halo, and the pin channels that the floorplan keeps
# free in front of the SRAM pins
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

lassign $spare_box box_width box_height
set box_width [dbu $box_width]
set box_height [dbu $box_height]

proc box_free {x y} {
  global core box_width box_height keepouts
  set x0 [expr {$x - $box_width / 2}]
  set y0 [expr {$y - $box_height / 2}]
  set x1 [expr {$x0 + $box_width}]
  set y1 [expr {$y0 + $box_height}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  return 1
}

# cluster grid
# a regular grid of about the spare pitch over the core. Points whose box is
# free are taken first. A point whose box falls on a keep-out then goes to
# the nearest free place within the search distance that keeps the
# separation from every cluster, or is dropped
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, int(round([um $core_width] / $spare_pitch)))}]
set grid_rows [expr {max(1, int(round([um $core_height] / $spare_pitch)))}]
set pitch_x [expr {$core_width / double($columns)}]
set pitch_y [expr {$core_height / double($grid_rows)}]
puts [format "spare: grid of %d columns at %.2f um and %d rows at %.2f um" $columns [um $pitch_x] $grid_rows [um $pitch_y]]

proc offsets {radius} {
  set step [dbu 0.5]
  set radius [dbu $radius]
  set offsets {}
  for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
    for {set dy -$radius} {$dy <= $radius} {incr dy $step} {
      if {abs($dx) + abs($dy) <= $radius} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  lsort -integer -index 0 $offsets
}

proc separated {x y} {
  foreach center $::centers {
    if {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) < [dbu $::spare_separation]} {
      return 0
    }
  }
  return 1
}

# nearest free box to a point that keeps the separation when asked
proc nearest_free {x y offsets separate} {
  foreach offset $offsets {
    lassign $offset distance dx dy
    set cx [expr {$x + $dx}]
    set cy [expr {$y + $dy}]
    if {[box_free $cx $cy] && (!$separate || [separated $cx $cy])} {
      return [list $cx $cy]
    }
  }
  return ""
}

set centers {}
set blocked {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[box_free $x $y]} {
      lappend centers [list $x $y]
    } else {
      lappend blocked [list $x $y]
    }
  }
}
set on_grid [llength $centers]
set search [offsets $spare_search]
set moved 0
foreach point $blocked {
  lassign $point x y
  set found [nearest_free $x $y $search 1]
  if {$found eq ""} {
    puts [format "spare: grid point (%.1f, %.1f) dropped, no free place within %.1f um" [um $x] [um $y] $spare_search]
    continue
  }
  lappend centers $found
  incr moved
}

# reach
# a cell farther than the reach less a margin from every cluster, as placed
# here, gets a cluster of its own at the nearest free place. The margin
# leaves room for the moves of detailed placement and repair. Cells that
# global placement left over a macro or its halo are passed over, since
# detailed placement moves them out
set macro_boxes {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over 0
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
      set over 1
    }
  }
  if {!$over} {
    lappend cells [list $x $y [$inst getName]]
  }
}

# macro pins that the settings name count as cells, since the tree stage
# puts a clock buffer beside each SRAM's clock pin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $spare_reach_pins {
    set box [[$inst findITerm $pin] getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "[$inst getName]/$pin"]
  }
}

proc farthest_cell {} {
  set worst [list -1 ""]
  foreach cell $::cells {
    lassign $cell x y name
    set nearest ""
    foreach center $::centers {
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $name $x $y]
    }
  }
  return $worst
}

set aim [expr {$spare_reach - $spare_reach_margin}]
set reach_search [offsets $aim]
set added 0
while 1 {
  lassign [farthest_cell] distance name x y
  if {[um $distance] <= $aim} {
    break
  }
  set found [nearest_free $x $y $reach_search 0]
  if {$found eq "" || $added >= $spare_reach_clusters} {
    error [format "spare: %s lies %.2f um from the nearest cluster, and no free place within %.1f um of it takes one" $name [um $distance] $aim]
  }
  lappend centers $found
  incr added
  puts [format "spare: cluster added at (%.1f, %.1f) for %s, %.2f um from the others" [um [lindex $found 0]] [um [lindex $found 1]] $name [um $distance]]
}
puts [format "spare: %d clusters, %d on the grid, %d moved off a keep-out, %d added for reach, every cell within %.2f um, the farthest %s" \
  [llength $centers] $on_grid $moved $added [um $distance] $name]

# clock of each cluster
# the clock port of its nearest registers, traced back through buffers,
# inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set net [[$inst findITerm CLK] getNet]
    if {![info exists port_of($net)]} {
      set port_of($net) [clock_port $net]
    }
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $port_of($net)]
  }
}

proc cluster_clock {x y} {
  set keyed [lmap register $::registers {
    list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
  }]
  set votes {}
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 $::spare_clock_neighbours-1] {
    dict incr votes [lindex $item 1]
  }
  set best ""
  dict for {port count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $port
    }
  }
  if {$best ni $::clock_ports} {
    error "spare: the registers nearest ([um $x], [um $y]) are clocked from '$best'"
  }
  return $best
}

# clusters, numbered west to east in rows from the south
set scan_enable [[$block findBTerm scan_en] getNet]
set centers [lsort -integer -index 0 $centers]
set centers [lsort -integer -index 1 $centers]
set index 0
set clock_counts {}
set plan [open $build/5_spare.clusters w]
puts $plan "cluster\tx\ty\tclock"
foreach center $centers {
  lassign $center x y
  set cluster [format "%sc%02d" $spare_prefix $index]
  set clock [cluster_clock $x $y]
  dict incr clock_counts $clock

  set high [odb::dbNet_create $block ${cluster}_high]
  set low [odb::dbNet_create $block ${cluster}_low]

  # cells in four rows of the box, each row spread to twice its width
  set cells {}
  foreach {kind master count ties} $spare_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_${kind}_$copy]
      if {$kind eq "tiehi"} {
        [$inst findITerm H] connect $high
      } elseif {$kind eq "tielo"} {
        [$inst findITerm L] connect $low
      }
      dict for {pin value} $ties {
        [$inst findITerm $pin] connect [expr {$value ? $high : $low}]
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE] connect $scan_enable
      } else {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  set box_rows 4
  set row_fill [lrepeat $box_rows 0]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set box_row [lsearch -exact $row_fill [tcl::mathfunc::min {*}$row_fill]]
    set cx [expr {$x - $box_width / 2 + 2 * [lindex $row_fill $box_row]}]
    set cy [expr {$y - $box_height / 2 + $box_row * $box_height / $box_rows}]
    set cx [expr {[$core xMin] + ($cx - [$core xMin]) / $site_width * $site_width}]
    set cy [expr {[$core yMin] + ($cy - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    lset row_fill $box_row [expr {[lindex $row_fill $box_row] + $width}]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts [format "spare: %s at (%.2f, %.2f) on %s, %d cells" $cluster [um $x] [um $y] $clock [llength $cells]]
  puts $plan [format "%s\t%.3f\t%.3f\t%s" $cluster [um $x] [um $y] $clock]
  incr index
}
close $plan
global_connect
puts "spare: [llength $centers] clusters, [dict get $clock_counts clk] on clk and [expr {[dict exists $clock_counts hclk] ? [dict get $clock_counts hclk] : 0}] on hclk"

write_db $build/5_spare.odb
write_def $build/5_spare.def
