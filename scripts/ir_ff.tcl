source flow/settings.tcl
source scripts/power_inputs.tcl
source scripts/release.tcl

set start [clock seconds]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set config [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/nlc.toml"}]
set output $build/ir_ff

proc fail {message} {
  puts "FAIL ir_ff: $message"
  exit 1
}

# sign-off configuration
# feed points, limit and SRAM powers are read where sign-off reads them, so
# that no second copy of them exists
set files [config_files $config]

set limit_pct [setting $files limits ir_drop_pct]
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  fail "ir_drop_pct = $limit_pct is no positive number"
}

set macro_mw [macro_powers $files]

set sources {}
dict for {key value} [toml_section $config power] {
  if {![regexp {^sources\.(.+)$} $key -> net]} {
    continue
  }
  set pattern {\[\s*"([A-Za-z0-9_]+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]}
  set points {}
  foreach {match layer x y} [regexp -all -inline $pattern $value] {
    lappend points [list $layer $x $y]
  }
  set rest [string trim [regsub -all $pattern $value ""]]
  if {![llength $points] || ![regexp {^\[[\s,]*\]$} $rest]} {
    fail "$config: can't read sources.$net"
  }
  dict set sources $net $points
}
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    fail "$config gives no feed points for $net"
  }
}

# supply of the fast corner, from the cell libraries' voltage maps
set supply ""
foreach lib $fast_libs {
  if {[file rootname [file tail $lib]] in $macros} {
    continue
  }
  if {[catch {open $lib rb} channel]} {
    fail "can't read $lib: $channel"
  }
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set voltage ""
  while {[gets $channel line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
    if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $line -> voltage]} {
      break
    }
  }
  close $channel
  if {$voltage eq ""} {
    fail "$lib has no voltage_map of VDD"
  }
  if {$supply eq ""} {
    set supply $voltage
  } elseif {$voltage != $supply} {
    fail "$lib maps VDD to $voltage V, the other fast libraries to $supply V"
  }
}
puts "supply at FF: $supply V"

# design at the fast corner
foreach lib $fast_libs {
  if {[catch {read_liberty $lib} message]} {
    fail "can't read $lib: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "can't read the design: $message"
}

# the clock of the release that the database holds
set release [database_release [ord::get_db_block]]
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
if {$func_sdc ne [release_func_sdc $release]} {
  fail "$database is of release $release, timed with $func_sdc instead of [release_func_sdc $release]"
}
set ::clock_tree_built 1
if {[catch {read_sdc $func_sdc} message]} {
  fail "can't read $func_sdc: $message"
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
if {[catch {extract_parasitics -for_timing} message]} {
  fail "can't extract the routed design: $message"
}

# activity
# a dump of the workload is read whole, so it should span only the workload.
# Without one, every input toggles in a tenth of the clock cycles and the
# tool propagates that through the logic
if {[info exists ::env(IR_VCD)]} {
  set scope [expr {[info exists ::env(IR_VCD_SCOPE)] ? $::env(IR_VCD_SCOPE) : "nlc_tb/dut"}]
  if {[catch {read_vcd -scope $scope $::env(IR_VCD)} message]} {
    fail "can't read $::env(IR_VCD): $message"
  }
  with_output_to_variable annotation report_activity_annotation
  puts $annotation
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "can't read the activity annotation"
  }
  if {$annotated < 0.95 * ($annotated + $unannotated)} {
    fail "$::env(IR_VCD) gives the activity of $annotated pins, $unannotated have none"
  }
  set activity "activity of $::env(IR_VCD)"
} elseif {[info exists ::env(IR_ACTIVITY)]} {
  lassign [read_activity_file $::env(IR_ACTIVITY)] listed annotated
  if {$annotated < 0.95 * $listed} {
    fail "$::env(IR_ACTIVITY) gives $listed pins, of which the design has $annotated"
  }
  set activity "workload activity of $::env(IR_ACTIVITY) ($annotated pins)"
} else {
  set_power_activity -input -activity 0.1
  set activity "default input activity 0.1"
}

# SRAM powers of the specification, in place of their Liberty's
set block [ord::get_db_block]
set macro_power 0.0
dict for {name milliwatts} $macro_mw {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
      set macro_power [expr {$macro_power + $milliwatts}]
      incr count
    }
  }
  if {!$count} {
    fail "macro_mw names $name, which has no instance"
  }
  puts "$name: $count at $milliwatts mW each"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![dict exists $macro_mw [$master getName]]} {
    fail "[$inst getName] ([$master getName]) has no power in macro_mw"
  }
}

# power at FF: the cells from Liberty, the SRAMs from the specification
report_power
set groups [sta::design_power [sta::cmd_scene]]
set cell_power [expr {([lindex $groups 3] - [lindex $groups 19]) * 1e3}]
set total_power [expr {$cell_power + $macro_power}]
puts [format "power at FF: %.1f mW, of which cells %.1f and SRAMs %.1f" $total_power $cell_power $macro_power]

# static drop of each rail
# a feed point is a square as wide as the strap it lies on, on the net's
# highest layer, since the solver puts every source there
file mkdir $output
set results {}
set misses {}
dict for {net points} $sources {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "the design has no net $net"
  }
  set type [$db_net getSigType]
  if {$type ni {POWER GROUND}} {
    fail "$net is a $type net"
  }
  set level 0
  set straps {}
  foreach swire [$db_net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
        set top_layer [$layer getName]
        set straps {}
      }
      if {[$layer getRoutingLevel] == $level} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {!$level} {
    fail "$net has no special wires"
  }

  set volts [expr {$type eq "POWER" ? $supply : 0.0}]
  set units [$block getDbUnitsPerMicron]
  set vsrc $output/$net.vsrc
  set file [open $vsrc w]
  foreach point $points {
    lassign $point layer x y
    if {$layer ne $top_layer} {
      close $file
      fail "feed point $layer ($x, $y) of $net is not on its top layer $top_layer"
    }
    set size 0
    foreach box $straps {
      lassign $box x0 y0 x1 y1
      if {$x * $units >= $x0 && $x * $units <= $x1 && $y * $units >= $y0 && $y * $units <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0) / double($units)}]
        break
      }
    }
    if {!$size} {
      close $file
      fail "feed point $layer ($x, $y) of $net lies on no $top_layer wire of the net"
    }
    puts $file "$x, $y, $size, $volts"
  }
  close $file

  set voltages $output/$net.voltage.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages} message]} {
    fail "analyze_power_grid on $net: $message"
  }

  # worst pin of the net, from the solver's voltage of every cell pin
  if {[catch {open $voltages} channel]} {
    fail "no voltages of $net: $channel"
  }
  gets $channel
  set pins 0
  set worst -1.0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
      close $channel
      fail "can't read '$line' in $voltages"
    }
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields end-2 end-1]
    }
    incr pins
  }
  close $channel
  if {!$pins} {
    fail "the solver gave no pin voltage on $net"
  }

  set drop_mv [expr {$worst * 1e3}]
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts [format "%s: %d feed points on %s, %d pins, worst drop %.2f mV (%.2f%% of %.2f V) at (%s, %s) um" \
    $net [llength $points] $top_layer $pins $drop_mv $drop_pct $supply {*}$place]
  lappend results [format "%s %.1f mV (%.2f%%)" $net $drop_mv $drop_pct]
  if {$drop_pct > $limit_pct} {
    lappend misses $net
  }
}

puts "run time: [expr {[clock seconds] - $start}] s"
set summary [format "%s at FF %.2f V, %.1f mW, %s; limit %s%% (%.1f mV)" \
  [join $results ", "] $supply $total_power $activity $limit_pct [expr {10.0 * $limit_pct * $supply}]]
if {[llength $misses]} {
  fail "[join $misses { and }] over the limit: $summary"
}
puts "PASS ir_ff: $summary"
