source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]

proc fail {message} {
  puts "FAIL spare_reach: $message"
  exit 1
}

if {![llength $spare_cells]} {
  fail "the settings hold no spare cells, so RELEASE_SETTINGS names no release with a spare field"
}
if {![string is double -strict $spare_reach] || $spare_reach <= 0} {
  fail "spare_reach = '$spare_reach' is no positive distance"
}
if {[catch {read_db $database} message]} {
  fail "can't read the design: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set release [database_release $block]
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc is_physical {master} {
  expr {[$master isFiller] || [string match ENDCAP* [$master getType]] || [string match TAPCELL* [$master getName]] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

# cluster centers, the mean of their cells' centers, and the cells of the
# design
set pattern "^[string map {. \\.} $spare_prefix]c(\\d\\d)_"
set sums {}
set cells {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock] || [is_physical $master]} {
    incr skipped
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "$name is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp $pattern $name -> number]} {
    if {![dict exists $sums $number]} {
      dict set sums $number {0.0 0.0 0}
    }
    lassign [dict get $sums $number] sum_x sum_y count
    dict set sums $number [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  } elseif {[string match $spare_prefix* $name]} {
    fail "$name is named like a spare cell but fits no cluster"
  } else {
    lappend cells [list $x $y $name]
  }
}
if {![dict size $sums]} {
  fail "no spare cluster in $database"
}
if {![llength $cells]} {
  fail "no cells of the design in $database"
}
set centers {}
dict for {number sum} [lsort -stride 2 -index 0 $sums] {
  lassign $sum sum_x sum_y count
  lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] ${spare_prefix}c$number]
}

# distance of every cell to its nearest cluster, x plus y
set limit [expr {$spare_reach * $dbu}]
set worst {-1 "" ""}
set beyond {}
set bands {0 0 0 0}
foreach cell $cells {
  lassign $cell x y name
  set nearest ""
  foreach center $centers {
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $center 2]]
    }
  }
  lassign $nearest distance cluster
  set band [expr {min(3, int(4 * $distance / $limit))}]
  lset bands $band [expr {[lindex $bands $band] + 1}]
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance $name $cluster]
  }
  if {$distance > $limit} {
    lappend beyond [list $distance $name $cluster]
  }
}

lassign $worst distance name cluster
puts [format "%d clusters, %d cells of the design, %d taps, fill and macros passed over" [llength $centers] [llength $cells] $skipped]
set quarter [expr {$spare_reach / 4}]
puts [format "cells by distance to the nearest cluster: %d under %.0f um, %d under %.0f, %d under %.0f, %d from there on" \
  [lindex $bands 0] $quarter [lindex $bands 1] [expr {2 * $quarter}] [lindex $bands 2] [expr {3 * $quarter}] [lindex $bands 3]]
foreach item [lrange [lsort -real -decreasing -index 0 $beyond] 0 9] {
  puts [format "beyond reach: %s at %.2f um from %s" [lindex $item 1] [um [lindex $item 0]] [lindex $item 2]]
}
if {[llength $beyond]} {
  fail [format "%d cells lie farther than %.1f um from every cluster, the farthest %s at %.2f um from %s" \
    [llength $beyond] $spare_reach $name [um $distance] $cluster]
}
puts [format "PASS spare_reach: release %s, every one of %d cells within %.1f um of one of %d clusters, the farthest %s at %.2f um from %s" \
  $release [llength $cells] $spare_reach [llength $centers] $name [um $distance] $cluster]
