source flow/settings.tcl
source scripts/release.tcl
source scripts/ranks.tcl
source scripts/units.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]
set report_file [expr {[info exists ::env(SLACK_REPORT)] ? $::env(SLACK_REPORT) : "$build/reports/slack_units.rpt"}]
set worst_count 12

proc fail {message} {
  puts "FAIL slack_units: $message"
  exit 1
}

if {[catch {
  read_db $database
  read_libraries
  read_sdc $func_sdc
  source $platform/setRC.tcl
} message]} {
  fail "can't read the design: $message"
}
set block [ord::get_db_block]
set release [database_release $block]

# TIME_AT names another release whose constraints time the design, such as
# 1.2's routed design at 1.3's period
set timed_at [expr {[info exists ::env(TIME_AT)] ? $::env(TIME_AT) : $release}]
if {$func_sdc ne [release_func_sdc $timed_at]} {
  fail "$database is timed at release $timed_at with $func_sdc instead of [release_func_sdc $timed_at]"
}

# parasitics as in rank_delay: extracted with propagated clocks once routed,
# estimated when placed, with propagated clocks once the tree is built
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {[catch {
  if {$routed} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
  } else {
    if {$tree} {
      set ::clock_tree_built 1
      read_sdc $func_sdc
      set_propagated_clock [all_clocks]
      set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
  }
} message]} {
  fail "can't time the design: $message"
}
set period [get_property [get_clocks clk] period]

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return [dict get {L LVT R RVT SL SLVT} $vt]
  }
  return other
}

proc is_macro_pin {pin} {
  expr {[string first / $pin] >= 0 && [get_property [get_cells -of_objects [get_pins $pin]] ref_name] in $::macros}
}

# group of a path: crossings, SRAM pins, gate enables and ports first, then
# the lane rank or unit of the register it ends at
proc path_group {path_end} {
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return "crossings into [get_name $end_clock]"
  }
  if {[is_macro_pin $start]} {
    return "out of SRAMs"
  }
  if {[is_macro_pin $end]} {
    return "into SRAMs"
  }
  if {[string first / $end] < 0} {
    return "output ports"
  }
  set cell [get_cells -of_objects [get_pins $end]]
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return "clock gate enables"
  }
  set found [lane_rank $name]
  if {$found ne ""} {
    lassign $found lane rank
    return [expr {$rank eq "coefficients" ? "lane $lane coefficients" : "lane $lane $rank"}]
  }
  set unit [unit_by_name $name]
  return [expr {$unit eq "" ? "other" : $unit}]
}

# the worst path into every endpoint
if {[catch {
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
} message]} {
  fail "can't find the paths: $message"
}
if {![llength $path_ends]} {
  fail "no timed path in $database"
}

set groups {}
set count {}
set failing {}
set negative {}
set cone {}
set delay {}
set worst_paths {}
set all_failing_cells {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  if {[catch {path_group $path_end} group]} {
    fail $group
  }
  dict incr count $group
  if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
    dict set groups $group $slack
  }
  if {$slack < 0} {
    dict incr failing $group
    dict set negative $group [expr {([dict exists $negative $group] ? [dict get $negative $group] : 0.0) + $slack}]
    lappend worst_paths [list $slack $group [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    # wire share: the arrival gained into an input pin is the net's delay
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        set side [expr {[get_property $pin direction] eq "input" ? "wire" : "cell"}]
        dict set delay $group $side [expr {([dict exists $delay $group $side] ? [dict get $delay $group $side] : 0.0) + $step}]
      }
      set previous $arrival
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $all_failing_cells $cell_name]} {
        dict set cone $group $cell_name 1
        continue
      }
      set vt [vt_of [get_property $cell ref_name]]
      dict set all_failing_cells $cell_name $vt
      dict set cone $group $cell_name 1
    }
  }
}

# threshold mix of the whole design and of the failing cones
set mix {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master] || [$master isBlock]} {
    continue
  }
  dict incr mix [vt_of [$master getName]]
}
proc share {counts vt} {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set value [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  format "%d (%.1f%%)" $value [expr {$total ? 100.0 * $value / $total : 0.0}]
}

set file [open $report_file w]
set lines {}
lappend lines [format "slack_units: %s, release %s timed at %s, %s, clk period %.0f ps from %s, SS" \
  $database $release $timed_at [expr {$routed ? "routed, extracted" : ($tree ? "placed with its clock tree, estimated wires" : "placed, estimated wires")}] $period $func_sdc]
lappend lines [format "%-26s %9s %8s %10s %11s %6s %6s %6s %6s" group endpoints failing "worst ps" "tns ps" LVT RVT SLVT wire%]
foreach group [lsort -dictionary [dict keys $groups]] {
  set vts {}
  if {[dict exists $cone $group]} {
    foreach cell_name [dict keys [dict get $cone $group]] {
      dict incr vts [dict get $all_failing_cells $cell_name]
    }
  }
  set wire_share "-"
  if {[dict exists $delay $group wire] && [dict exists $delay $group cell]} {
    set wire_share [format %.0f [expr {100.0 * [dict get $delay $group wire] / ([dict get $delay $group wire] + [dict get $delay $group cell])}]]
  }
  lappend lines [format "%-26s %9d %8d %10.1f %11.1f %6d %6d %6d %6s" $group [dict get $count $group] \
    [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}] [dict get $groups $group] \
    [expr {[dict exists $negative $group] ? [dict get $negative $group] : 0.0}] \
    {*}[lmap vt {LVT RVT SLVT} { expr {[dict exists $vts $vt] ? [dict get $vts $vt] : 0} }] $wire_share]
}
set failing_total [tcl::mathop::+ 0 {*}[dict values $failing]]
set failing_mix {}
dict for {cell_name vt} $all_failing_cells {
  dict incr failing_mix $vt
}
lappend lines "failing endpoints: $failing_total of [llength $path_ends]"
lappend lines "cells of the design: LVT [share $mix LVT], RVT [share $mix RVT], SLVT [share $mix SLVT]"
lappend lines "cells on failing paths: LVT [share $failing_mix LVT], RVT [share $failing_mix RVT], SLVT [share $failing_mix SLVT]"
if {[llength $worst_paths]} {
  lappend lines "worst failing paths:"
  foreach path [lrange [lsort -real -index 0 $worst_paths] 0 [expr {$worst_count - 1}]] {
    lappend lines [format "  %8.1f  %-22s %s -> %s" {*}$path]
  }
}
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
puts "PASS slack_units: [llength [dict keys $groups]] groups, $failing_total failing endpoints, report in $report_file"
