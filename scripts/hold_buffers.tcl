source flow/settings.tcl
source scripts/release.tcl
source scripts/units.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set table_file [expr {[info exists ::env(HOLD_TABLE)] ? $::env(HOLD_TABLE) : "$build/reports/hold_buffers.tsv"}]
set tree_def [expr {[info exists ::env(HOLD_TREE_DEF)] ? $::env(HOLD_TREE_DEF) : "$build/8_cts.def"}]
set group_count 12

proc fail {message} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

if {[catch {read_db $database} message]} {
  fail "can't read the design: $message"
}
set block [ord::get_db_block]
set release [database_release $block]
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
if {$func_sdc ne [release_func_sdc $release]} {
  fail "$database is of release $release, timed with $func_sdc instead of [release_func_sdc $release]"
}

# hold buffers
# repair names them hold<n> and marks them as timing cells
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {[$inst getSourceType] ne "TIMING" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      fail "[$inst getName] is named as a hold buffer but is a [[$inst getMaster] getName] of source [$inst getSourceType]"
    }
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  fail "no hold buffer in $database"
}

# stage of each buffer
# those already in the tree stage's design were added there, the rest at
# global route
if {[catch {open $tree_def} file]} {
  fail "can't read the tree stage's design: $file"
}
set tree_names {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*- (hold\d+) } $line -> name]} {
    dict set tree_names $name 1
  }
}
close $file
if {![dict size $tree_names]} {
  fail "$tree_def holds no hold buffer"
}

# the stages' own counts, as their logs report them
if {![info exists ::env(HOLD_LOGGED)] || ![regexp {^tree (\d+) route (\d+)$} $::env(HOLD_LOGGED) -> tree route]} {
  fail "HOLD_LOGGED gives no count of the tree and global route stages"
}
if {!$tree || !$route} {
  fail "the logs report no hold repair at one of the stages (HOLD_LOGGED=$::env(HOLD_LOGGED))"
}
set logged [dict create tree $tree route $route]

read_scenes
source $platform/setRC.tcl

# routed parasitics only
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "$database is not routed"
}
set_extraction_rules_file $platform/rcx_patterns.rules
if {[catch {extract_parasitics -for_timing} message]} {
  fail "can't extract the routed design: $message"
}
read_built_constraints

proc is_spare_flop {inst} {
  expr {[string match $::spare_prefix* [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]}
}

proc clock_iterm {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# clock branch of a leaf net, back through buffers to the nearest clock gate
# or to the port
proc branch {net} {
  if {[dict exists $::branches $net]} {
    return [dict get $::branches $net]
  }
  set start $net
  set gate ""
  set found "undriven"
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set found [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [plain $driver]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set found "driven by $master"
      break
    }
  }
  if {$gate ne ""} {
    set unit [unit_by_name $gate]
    set found "$found gated[expr {$unit eq "" ? "" : " in $unit"}]"
  }
  dict set ::branches $start [list $found $gate]
  return [list $found $gate]
}
set branches {}

proc spare_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_spare_flop [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

# latency of a clock pin: the rising edge, midway between the early and the
# late arrival, as the clock_skew check takes it
proc latency {pin clock scene} {
  set key $scene,$pin
  if {![dict exists $::latencies $key]} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set ::latencies $key [expr {($early + $late) / 2.0}]
    } else {
      dict set ::latencies $key ""
    }
  }
  dict get $::latencies $key
}
set latencies {}

# register at either end of a path: its unit, leaf, branch and latency
proc register_end {pin clock scene} {
  if {[string first / [get_full_name $pin]] < 0} {
    return [dict create unit ports leaf - branch - gate - spare_flop 0 leaf_spares 0 latency ""]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set unit [unit_by_name [plain $inst]]
  set iterm [clock_iterm $inst]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return [dict create unit $unit leaf - branch unclocked gate - spare_flop [is_spare_flop $inst] leaf_spares 0 latency ""]
  }
  set net [$iterm getNet]
  set time [latency [get_full_name [get_cells -of_objects $pin]]/[[$iterm getMTerm] getName] $clock $scene]
  lassign [branch $net] found gate
  dict create unit $unit leaf [$net getName] branch $found gate [expr {$gate eq "" ? "-" : $gate}] \
    spare_flop [is_spare_flop $inst] leaf_spares [spare_loads $net] latency $time
}

proc endpoint_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {}]
  if {$master in $::macros} {
    return "SRAM $port"
  }
  if {[string match ICG* $master]} {
    return "gate $port"
  }
  return $port
}

# worst hold path through a buffer in one mode, with the delay of the hold
# buffers on it
proc worst_through {name mode} {
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes ${mode}_ff \
    -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set delay 0.0
  set count 0
  set previous ""
  foreach point [get_property $worst points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/Y$} $pin -> cell] && $previous eq "$cell/A"} {
      set delay [expr {$delay + $arrival - $previous_arrival}]
      incr count
    }
    set previous $pin
    set previous_arrival $arrival
  }
  dict create end $worst slack $slack endpoints [llength $ends] delay $delay chain $count
}

proc count_into {dictionary key} {
  upvar $dictionary counts
  dict incr counts $key
}

# trace
set rows {}
set untraced {}
set endpoints {}
foreach name {stages modes kinds units clocks spares skews groups} {
  set $name {}
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $buffers {
  set name [$inst getName]
  set stage [expr {[dict exists $tree_names $name] ? "tree" : "route"}]
  count_into stages $stage
  set found {}
  foreach mode {func shift} {
    set_mode $mode
    set path [worst_through $name $mode]
    if {$path ne ""} {
      dict set found $mode $path
    }
  }
  set_mode func
  if {![dict size $found]} {
    lappend untraced $name
    continue
  }

  # scan paths, into SI or SE, are shift hold and the rest func hold. The
  # cells check SI in func too, with the same slack, so the mode is told by
  # the pin and not by the slack
  set mode [expr {[dict exists $found func] ? "func" : "shift"}]
  set kind [endpoint_kind [get_property [dict get $found $mode end] endpoint]]
  if {$kind in {SI SE} && [dict exists $found shift]} {
    set mode shift
  }
  set path [dict get $found $mode]
  set end [dict get $path end]
  set end_pin [get_property $end endpoint]
  set start_pin [get_property $end startpoint]
  set capture_clock [get_name [get_property $end endpoint_clock]]
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set capture [register_end $end_pin $capture_clock ${mode}_ff]
  set launch [register_end $start_pin $launch_clock ${mode}_ff]
  set skew -
  if {[dict get $capture latency] ne "" && [dict get $launch latency] ne ""} {
    set skew [format %.1f [expr {[dict get $capture latency] - [dict get $launch latency]}]]
  }
  set kind [endpoint_kind $end_pin]
  set unit [expr {[dict get $capture unit] eq "" ? "other" : [dict get $capture unit]}]
  set spare none
  if {[dict get $capture spare_flop] || [dict get $launch spare_flop]} {
    set spare "spare flop"
  } elseif {[dict get $capture leaf_spares] || [dict get $launch leaf_spares]} {
    set spare "leaf with spare flops"
  }
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] $stage \
    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    $mode [get_full_name $end_pin] $kind $unit $capture_clock [dict get $capture branch] [dict get $capture gate] [dict get $capture leaf] \
    [get_full_name $start_pin] [dict get $launch unit] $launch_clock [dict get $launch branch] [dict get $launch gate] [dict get $launch leaf] \
    [format %.1f [dict get $path slack]] [format %.1f [expr {[dict get $path slack] - [dict get $path delay]}]] \
    [dict get $path chain] $skew $spare [dict get $capture leaf_spares] [dict get $launch leaf_spares] [dict get $path endpoints] \
    [expr {[dict exists $found func] ? [format %.1f [dict get $found func slack]] : "-"}] \
    [expr {[dict exists $found shift] ? [format %.1f [dict get $found shift slack]] : "-"}]]
  dict set endpoints [get_full_name $end_pin] 1
  count_into modes $mode
  count_into kinds $kind
  count_into units $unit
  count_into clocks [dict get $capture branch]
  count_into spares $spare
  count_into groups "[regsub -all {\[\d+\]} [regsub {\$_.*/} [get_full_name $end_pin] /] {[*]}] $mode"
  if {$skew eq "-"} {
    count_into skews "port"
  } else {
    count_into skews [lindex {"below 0" "0 to 10" "10 to 20" "20 to 30" "30 and over"} [expr {max(0, min(4, int(floor($skew / 10.0)) + 1))}]]
  }
}

if {[catch {
  set file [open $table_file w]
  puts $file [join {buffer master stage x y mode endpoint kind unit clock branch gate leaf launch launch_unit launch_clock launch_branch launch_gate launch_leaf slack slack_without chain skew spare leaf_spares launch_leaf_spares endpoints func_slack shift_slack} \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
} message]} {
  fail "can't write $table_file: $message"
}

proc counts {name values} {
  set parts {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $values] {
    lappend parts "$key $count"
  }
  puts "by $name: [join $parts {, }]"
}

puts [format "hold_buffers: release %s, %s, %d hold buffers into %d endpoints" $release $database [llength $rows] [dict size $endpoints]]
foreach {name values} [list stage $stages mode $modes endpoint $kinds unit $units clock $clocks spare $spares "skew, capture less launch at FF, ps" $skews] {
  counts $name $values
}

# the endpoint groups that take most buffers
set ranked [lsort -stride 2 -index 1 -integer -decreasing $groups]
foreach {group count} [lrange $ranked 0 [expr {2 * $group_count - 1}]] {
  puts [format "group %5d  %s" $count $group]
}

set misses {}
if {[llength $untraced]} {
  lappend misses "[llength $untraced] hold buffers lie on no hold path in func or shift at FF, first [lindex $untraced 0]"
}
set staged {}
foreach stage {tree route} log {8_cts 9_grt} {
  dict set staged $stage [expr {[dict exists $stages $stage] ? [dict get $stages $stage] : 0}]
  if {[dict get $staged $stage] != [dict get $logged $stage]} {
    lappend misses "$log reports [dict get $logged $stage] hold buffers inserted, the design holds [dict get $staged $stage] of that stage"
  }
}
foreach miss $misses {
  puts "miss: $miss"
}
if {[llength $misses]} {
  fail "[llength $misses] misses"
}
puts [format "PASS hold_buffers: release %s, %d hold buffers, %d at the tree stage and %d at global route as the logs give, every one on a hold path, table in %s" \
  $release [llength $rows] [dict get $staged tree] [dict get $staged route] $table_file]
