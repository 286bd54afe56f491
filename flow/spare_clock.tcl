# clock of each spare cluster on the detail-placed design
# sourced by the detailed placement of a release whose settings ask for it.
# Each spare flop takes the clock of most of its nearest registers, the rule
# that the spare inventory judges on the routed design. A cluster whose
# flops find an even split, or disagree, is moved within the search distance
# until they agree, and the design is legalized again round it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port of a clock net, through buffers, inverters and clock gates
set port_of {}
proc clock_port {net} {
  set start $net
  if {[dict exists $::port_of $start]} {
    return [dict get $::port_of $start]
  }
  set port ""
  while {$net ne "NULL" && $port eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
    set net $next
  }
  dict set ::port_of $start $port
  return $port
}

# registers outside the spare field, and the spare clusters
set registers {}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^[string map {. \\.} $spare_prefix]c(\\d+)_" $name -> number]} {
    dict lappend clusters $number $inst
    continue
  }
  if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend registers [list {*}[box_center $inst] [clock_port [$iterm getNet]]]
  }
}
if {[llength $registers] < $spare_clock_neighbours} {
  error "spare_clock: [llength $registers] registers, fewer than $spare_clock_neighbours"
}

# votes of the nearest registers at a point, as a sorted list of clock and count
proc votes {x y} {
  set keyed [lmap register $::registers {
    list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
  }]
  set votes {}
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 $::spare_clock_neighbours-1] {
    dict incr votes [lindex $item 1]
  }
  lsort -integer -decreasing -stride 2 -index 1 $votes
}

# clock that every flop of a cluster finds, with the cluster moved by an
# offset, or "" where one splits evenly or two disagree
proc cluster_clock {flops dx dy} {
  set clock ""
  foreach flop $flops {
    lassign [box_center $flop] x y
    set ranked [votes [expr {$x + $dx}] [expr {$y + $dy}]]
    if {[llength $ranked] > 2 && [lindex $ranked 3] == [lindex $ranked 1]} {
      return ""
    }
    if {$clock ne "" && [lindex $ranked 0] ne $clock} {
      return ""
    }
    set clock [lindex $ranked 0]
  }
  return $clock
}

# places a moved cluster may not take: macros with their halo, the pin
# channels, and every fixed cell that is not of the cluster
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {int(round($macro_halo * $dbu))}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cluster_box {cells} {
  set x0 {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  list $x0 $y0 $x1 $y1
}

proc free_for {cells dx dy} {
  global core keepouts
  lassign [cluster_box $cells] x0 y0 x1 y1
  set x0 [expr {$x0 + $dx}]
  set y0 [expr {$y0 + $dy}]
  set x1 [expr {$x1 + $dx}]
  set y1 [expr {$y1 + $dy}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  foreach inst $::fixed_cells {
    set box [$inst getBBox]
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# every cell's distance to its nearest cluster, with one cluster moved
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  lappend cells [box_center $inst]
}

proc farthest_cell {centers} {
  set worst 0
  foreach cell $::cells {
    lassign $cell x y
    set nearest ""
    foreach center $centers {
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# offsets within the search distance, on whole sites and pairs of rows so
# that cells keep their orientation, nearest first
set step_x [expr {10 * $site_width}]
set step_y [expr {2 * $row_height}]
set radius [expr {int(round($spare_search * $dbu))}]
set offsets {}
for {set dx [expr {-($radius / $step_x) * $step_x}]} {$dx <= $radius} {incr dx $step_x} {
  for {set dy [expr {-($radius / $step_y) * $step_y}]} {$dy <= $radius} {incr dy $step_y} {
    if {abs($dx) + abs($dy) <= $radius && ($dx != 0 || $dy != 0)} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]

# decision
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed] && ![string match $spare_prefix* [$inst getName]]} {
    lappend fixed_cells $inst
  }
}
set centers {}
dict for {number members} $clusters {
  lassign [cluster_box $members] x0 y0 x1 y1
  dict set centers $number [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set aim [expr {int(round(($spare_reach - $spare_reach_margin) * $dbu))}]
set decided {}
set moved_count 0
dict for {number members} $clusters {
  set flops {}
  foreach inst $members {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set clock [cluster_clock $flops 0 0]
  set shift {0 0}
  if {$clock eq ""} {
    set others [dict remove $centers $number]
    lassign [dict get $centers $number] cx cy
    foreach offset $offsets {
      lassign $offset distance dx dy
      if {![free_for $members $dx $dy]} {
        continue
      }
      set clock [cluster_clock $flops $dx $dy]
      if {$clock eq ""} {
        continue
      }
      set moved_centers [concat [dict values $others] [list [list [expr {$cx + $dx}] [expr {$cy + $dy}]]]]
      if {[farthest_cell $moved_centers] > $aim} {
        set clock ""
        continue
      }
      set shift [list $dx $dy]
      break
    }
    if {$clock eq ""} {
      error [format "spare_clock: the flops of %sc%s split or disagree at (%.2f, %.2f) and at every free place within %.1f um" \
        $spare_prefix $number [um $cx] [um $cy] $spare_search]
    }
    lassign $shift dx dy
    foreach inst $members {
      set location [$inst getLocation]
      $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
      $inst setPlacementStatus FIRM
    }
    dict set centers $number [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
    incr moved_count
    puts [format "spare_clock: %sc%s split or disagreed, moved by (%.2f, %.2f) um" $spare_prefix $number [um $dx] [um $dy]]
  }
  foreach flop $flops {
    set iterm [$flop findITerm CLK]
    set net [[$block findBTerm $clock] getNet]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set decided $number $clock
}

# legalize round the moved clusters, then judge every flop again where it
# now stands
if {$moved_count} {
  detailed_placement
  check_placement
}
set failures 0
dict for {number members} $clusters {
  foreach inst $members {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [cluster_clock [list $inst] 0 0]
    if {$clock ne [dict get $decided $number]} {
      puts "spare_clock: [$inst getName] finds '$clock' after legalization, its cluster is on [dict get $decided $number]"
      incr failures
    }
  }
}
if {$failures} {
  error "spare_clock: $failures spare flops off the clock of their nearest registers after legalization"
}

# the clusters as decided, which the spare inventory holds the design to
set plan [open $build/6_dpl.clusters w]
puts $plan "cluster\tx\ty\tclock"
set counts {}
foreach number [lsort [dict keys $clusters]] {
  lassign [dict get $centers $number] x y
  set clock [dict get $decided $number]
  dict incr counts $clock
  puts $plan [format "%sc%s\t%.3f\t%.3f\t%s" $spare_prefix $number [um $x] [um $y] $clock]
}
close $plan
puts "spare_clock: [dict size $clusters] clusters, $moved_count moved, [join [lmap {clock count} $counts { string cat $count " on " $clock }] {, }], every spare flop on the clock of most of its $spare_clock_neighbours nearest registers"
