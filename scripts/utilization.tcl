source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]
set target [expr {100.0 * $utilization}]

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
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

# cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_prefix* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}
if {$core_width <= 0 || $cell_area <= 0} {
  fail "no core or no cells"
}

set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$die_width / $die_height}]
puts [format "die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, cells %.1f um2 with %d spare cells of %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_width $die_height $aspect $core_width $core_height $cell_area $spare_count $spare_area $macro_area $used]
if {abs($used - $target) > $utilization_tolerance} {
  fail [format "utilization %.2f%% is not within %.1f point of %.0f%%" $used $utilization_tolerance $target]
}
if {abs($aspect / $aspect_ratio - 1.0) > $aspect_tolerance} {
  fail [format "die aspect %.4f:1 is not within %.1f%% of %.1f:1" $aspect [expr {100 * $aspect_tolerance}] $aspect_ratio]
}
set spares [expr {$spare_count ? [format ", %d spare cells of %.1f um2 counted" $spare_count $spare_area] : ""}]
puts [format "PASS utilization: %.2f%% at %.4f:1, target %.0f%% at %.1f:1, release %s%s" $used $aspect $target $aspect_ratio $release $spares]
