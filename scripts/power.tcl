source flow/settings.tcl
source scripts/power_inputs.tcl
source scripts/release.tcl
source scripts/units.tcl

set start [clock seconds]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set config [expr {[info exists ::env(POWER_CONFIG)] ? $::env(POWER_CONFIG) : "signoff/nlc.toml"}]
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set propagated [expr {[info exists ::env(POWER_PROPAGATED)] && $::env(POWER_PROPAGATED) eq "1"}]
set report $build/reports/power.rpt
set least_annotated 0.90

proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

if {$activity_file eq ""} {
  fail "no activity given: POWER_ACTIVITY names the sign-off's activity file or a SAIF of the workload"
}
if {![file readable $activity_file]} {
  fail "can't read the activity $activity_file"
}

# SRAM powers that the sign-off adds to their Liberty's
set macro_mw [macro_powers [config_files $config]]

# design at SS
foreach lib $slow_libs {
  if {[catch {read_liberty $lib} message]} {
    fail "can't read $lib: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "can't read the design: $message"
}
set block [ord::get_db_block]

# the clock of the release that the database holds
set release [database_release [ord::get_db_block]]
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
if {$func_sdc ne [release_func_sdc $release]} {
  fail "$database is of release $release, timed with $func_sdc instead of [release_func_sdc $release]"
}

# clocks are propagated once a tree drives them from the port
set tree 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "the design has no clock port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 1
    }
  }
}
if {$tree} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $func_sdc} message]} {
  fail "can't read $func_sdc: $message"
}
if {![llength [all_clocks]]} {
  fail "$func_sdc defines no clock"
}
foreach clock [all_clocks] {
  if {![llength [all_registers -clock_pins -rise_clock $clock -edge_triggered]]} {
    fail "clock [get_name $clock] reaches no register"
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks"
} else {
  set clocking "ideal clocks, and with no tree yet the nets of the clock ports count no power"
}

# parasitics
# a routed design takes the SPEF of its hand-off views where that was written
# from the same database, else it is extracted. Before routing they are
# estimated from the global routes or the placement
source $platform/setRC.tcl
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set views_spef $build/views/nlc_ss.spef
if {$spef eq "" && $routed && [file normalize $database] eq [file normalize $build/final.odb]
    && [file exists $views_spef] && [file mtime $views_spef] >= [file mtime $database]} {
  set spef $views_spef
}
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "can't read $spef: $message"
  }
  set parasitics "SPEF $spef"
} elseif {$routed} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  if {[catch {extract_parasitics -for_timing} message]} {
    fail "can't extract the routed design: $message"
  }
  set parasitics "extracted from the routed wires"
} elseif {$guided} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "can't estimate from the global routes: $message"
  }
  set parasitics "estimated from the global routes"
} else {
  if {[catch {estimate_parasitics -placement} message]} {
    fail "can't estimate from the placement: $message"
  }
  set parasitics "estimated from the placement"
}

# activity
# the sign-off's file gives each pin's density and duty, a SAIF of the
# workload window gives toggles and high time. Pins that neither names take
# what the tool propagates from the others
if {[string match *.saif $activity_file]} {
  set scope [expr {[info exists ::env(POWER_SAIF_SCOPE)] ? $::env(POWER_SAIF_SCOPE) : "TOP/nlc_tb/dut"}]
  if {[catch {read_saif -scope $scope $activity_file} message]} {
    fail "can't read $activity_file: $message"
  }
} else {
  lassign [read_activity_file $activity_file] listed set_pins
  puts "$activity_file: $listed pins listed, $set_pins found in the design"
}
with_output_to_variable annotation report_activity_annotation
set pins 0
set unannotated 0
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    fail "can't read the activity annotation line '$line'"
  }
  incr pins $count
  if {$source eq "unannotated"} {
    set unannotated $count
  }
}
if {!$pins} {
  fail "the activity annotation counts no pin"
}
set covered [expr {1.0 - double($unannotated) / $pins}]
set coverage [format "%d of %d pins annotated (%.1f%%), %d (%.1f%%) without activity of their own" \
  [expr {$pins - $unannotated}] $pins [expr {100 * $covered}] $unannotated [expr {100 * (1 - $covered)}]]
puts "activity: $coverage"
if {$covered < $least_annotated && !$propagated} {
  fail [format "%s covers %.1f%% of the pins, under %.0f%%; POWER_PROPAGATED=1 accepts the propagated rest" \
    $activity_file [expr {100 * $covered}] [expr {100 * $least_annotated}]]
}

# units
lassign [assign_units $block] named traced grey
puts "units: $named cells by name, $traced by tracing and neighbours, $grey gates left to other"

# power of each cell
# groups as the tool forms them: a cell all of whose outputs carry a clock is
# in the clock network, else a cell with a sequential function is a register
proc add {table key values} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0.0 0.0 0.0 0.0 0}
  }
  set old [dict get $sums $key]
  set new {}
  foreach a [lrange $old 0 3] b $values {
    lappend new [expr {$a + $b * 1e3}]
  }
  lappend new [expr {[lindex $old 4] + 1}]
  dict set sums $key $new
}

set register_sets {
  "coefficient registers" {
    {lane\[[0-3]\].u_lane.u_weight.coefficient\[*\].shadow\[*\]*}
    {lane\[[0-3]\].u_lane.u_weight.coefficient\[*\].active_low\[*\]*}
    {lane\[[0-3]\].u_lane.u_weight.coefficient\[*\].active_high\[*\]*}
  }
}

set scene [sta::cmd_scene]
set groups {}
set units {}
set flavours {}
set sets {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "[plain $inst] is not in the timing network"
  }
  if {[catch {sta::instance_power $cell $scene} values] || [llength $values] != 4} {
    fail "no power of [plain $inst] ([$master getName]): $values"
  }
  if {[$master isBlock]} {
    add macros [$master getName] $values
    continue
  }

  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
  }
  if {$clock} {
    set group "clock network"
  } elseif {[$master isSequential]} {
    set group registers
  } else {
    set group "combinational logic"
  }
  add groups $group $values

  set unit [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "other"}]
  add units [list $unit $group] $values
  add units [list $unit all] $values

  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "cell [$master getName] has no threshold voltage in its name"
  }
  add flavours $flavour $values

  set name [plain $inst]
  foreach {set patterns} $register_sets {
    foreach pattern $patterns {
      if {$group eq "registers" && [string match $pattern $name]} {
        add sets $set $values
        break
      }
    }
  }
}
foreach {set patterns} $register_sets {
  if {![dict exists $sets $set]} {
    fail "no register matches the $set"
  }
}

# the sums of the cells must give the tool's own total
set design [sta::design_power $scene]
set cell_sum 0.0
dict for {key values} [dict merge $groups $macros] {
  set cell_sum [expr {$cell_sum + [lindex $values 3]}]
}
set design_total [expr {[lindex $design 3] * 1e3}]
if {abs($cell_sum - $design_total) > 1e-4 * $design_total} {
  fail [format "the cells add up to %.4f mW, the design to %.4f mW" $cell_sum $design_total]
}

# the clock tree and the scan buffers come only with their stages, and spare
# cells only with a release that has them
if {![llength $spare_cells]} {
  dict unset unit_patterns "spare cells"
}
foreach {unit patterns} $unit_patterns {
  if {$unit ni {"clock tree" "scan buffers"} || ($unit eq "clock tree" && $tree)} {
    if {![dict exists $units [list $unit all]]} {
      fail "no cell of the unit $unit"
    }
  }
}

# tables
proc part {table key index} {
  expr {[dict exists $table $key] ? [lindex [dict get $table $key] $index] : 0}
}

proc dynamic {table key} {
  expr {[part $table $key 0] + [part $table $key 1]}
}

set cells {0.0 0.0 0.0 0.0 0}
foreach group {"clock network" registers "combinational logic"} {
  set cells [lmap a $cells b [expr {[dict exists $groups $group] ? [dict get $groups $group] : {0 0 0 0 0}}] { expr {$a + $b} }]
}
set sram {0.0 0.0 0.0 0.0 0}
set added 0.0
set added_text {}
dict for {name values} $macros {
  set sram [lmap a $sram b $values { expr {$a + $b} }]
  set count [lindex $values 4]
  if {![dict exists $macro_mw $name]} {
    fail "$name has no power in macro_mw"
  }
  set added [expr {$added + $count * [dict get $macro_mw $name]}]
  lappend added_text [format "%d %s at %.1f mW each" $count $name [dict get $macro_mw $name]]
}
dict for {name milliwatts} $macro_mw {
  if {![dict exists $macros $name]} {
    fail "macro_mw names $name, which has no instance"
  }
}

set lines {}
lappend lines "power of $database at SS, mode func, $clocking"
lappend lines "parasitics: $parasitics"
lappend lines "activity: $activity_file, $coverage[expr {$propagated ? ", the rest propagated" : ""}]"
lappend lines ""
lappend lines [format "%-24s %6s %9s %9s %9s %9s" "group (mW)" cells internal switching leakage total]
foreach group {"clock network" registers "combinational logic"} {
  lappend lines [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f" $group [part $groups $group 4] \
    [part $groups $group 0] [part $groups $group 1] [part $groups $group 2] [part $groups $group 3]]
}
lappend lines [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f" "standard cells" {*}[linsert [lrange $cells 0 3] 0 [lindex $cells 4]]]
lappend lines [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f" "SRAMs, Liberty" {*}[linsert [lrange $sram 0 3] 0 [lindex $sram 4]]]
lappend lines [format "%-24s %6s %9s %9s %9s %9.3f" "SRAMs, sign-off adds" "" "" "" "" $added]
set total [expr {[lindex $cells 3] + [lindex $sram 3] + $added}]
lappend lines [format "%-24s %6s %9s %9s %9s %9.3f" "total as signed off" "" "" "" "" $total]
lappend lines "the sign-off adds \[power\] macro_mw to the SRAMs' Liberty power, [join $added_text { and }]"
lappend lines [format "leakage by threshold voltage: LVT %.3f mW (%d cells), RVT %.3f mW (%d), SLVT %.3f mW (%d)" \
  [part $flavours L 2] [part $flavours L 4] [part $flavours R 2] [part $flavours R 4] [part $flavours SL 2] [part $flavours SL 4]]
lappend lines ""
lappend lines [format "%-24s %6s %9s %9s %9s %9s %9s" "unit (mW)" cells clock registers logic leakage total]
foreach unit [concat [dict keys $unit_patterns] other] {
  lappend lines [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $unit [part $units [list $unit all] 4] \
    [dynamic $units [list $unit "clock network"]] [dynamic $units [list $unit registers]] \
    [dynamic $units [list $unit "combinational logic"]] [part $units [list $unit all] 2] [part $units [list $unit all] 3]]
}
lappend lines [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" "standard cells" [lindex $cells 4] \
  [dynamic $groups "clock network"] [dynamic $groups registers] [dynamic $groups "combinational logic"] [lindex $cells 2] [lindex $cells 3]]
lappend lines "clock, registers and logic are the dynamic power of each group's cells and the nets that they drive"
foreach {set patterns} $register_sets {
  lappend lines [format "%s: %d flops, internal %.3f, switching %.3f, leakage %.3f, total %.3f mW" $set [part $sets $set 4] \
    [part $sets $set 0] [part $sets $set 1] [part $sets $set 2] [part $sets $set 3]]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "wrote $report"
puts "run time: [expr {[clock seconds] - $start}] s"

puts [format "PASS power: standard cells %.3f mW (clock network %.3f, registers %.3f, logic %.3f, leakage %.3f), SRAMs %.3f mW Liberty and %.1f added, total %.3f mW; %s; %s" \
  [lindex $cells 3] [dynamic $groups "clock network"] [dynamic $groups registers] [dynamic $groups "combinational logic"] \
  [lindex $cells 2] [lindex $sram 3] $added $total $coverage $parasitics]
