source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set failures {}

proc fail {message} {
  puts "FAIL clock_skew: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "miss: $message"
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
read_scenes
source $platform/setRC.tcl

# routed wires are extracted, a placement is estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
read_built_constraints

# latency of a clock pin at a corner: the rising edge, midway between the
# early and the late arrival
proc latency {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# registers on port paths
set port_registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|hclk)$}]
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

foreach clock {clk hclk} {
  set pins [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  foreach corner {func_ss func_ff} {
    set registers {}
    set macros {}
    set spares 0
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set time [latency $pin $clock $corner]
      if {$time eq ""} {
        fail "no rising arrival of $clock at [get_full_name $pin] at $corner, the clock is not propagated"
      }
      if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict set macros [get_full_name $cell] $time
      } else {
        dict set registers [get_full_name $cell] $time
        if {[string match $spare_prefix* [get_full_name $cell]]} {
          incr spares
        }
      }
      set latencies($corner,[get_full_name $cell]) $time
    }
    if {![dict size $registers]} {
      fail "$clock reaches no register at $corner"
    }
    set times [dict values $registers]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set port_offset 0.0
    set port_count 0
    dict for {name time} $registers {
      if {[dict exists $port_registers $name]} {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
        incr port_count
      }
    }
    puts [format "%s %s: %d registers with %d spare flops, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, %d port registers within %.1f of the mean" \
      $clock $corner [dict size $registers] $spares $low $high $mean $skew $port_count $port_offset]
    dict for {name time} $macros {
      puts [format "%s %s: SRAM %s at %.1f ps, %+.1f from the mean" $clock $corner $name $time [expr {$time - $mean}]]
      if {$time < $low - $clock_skew_limit / 2.0 || $time > $high + $clock_skew_limit / 2.0} {
        miss [format "SRAM %s is clocked %.1f ps from the registers' mean of %s at %s" $name [expr {$time - $mean}] $clock $corner]
      }
    }
    if {$skew > $clock_skew_limit} {
      miss [format "%s at %s has %.1f ps of skew, over %.1f" $clock $corner $skew $clock_skew_limit]
    }
    if {$high > $clock_insertion_limit} {
      miss [format "%s at %s has %.1f ps of insertion delay, over %.1f" $clock $corner $high $clock_insertion_limit]
    }
  }
}

# clock gates
# the enable of every gate meets setup at SS and hold at FF in both modes
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  fail "no clock gate in $database"
}
set enable_worst {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner {ss ff} side {max min} check {setup hold} {
    set worst {}
    foreach gate $gates {
      set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay $side -scenes ${mode}_$corner]
      if {![llength $paths]} {
        fail "no timed path to the enable of [$gate getName] in ${mode}_$corner"
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [string map {\\ {}} [$gate getName]]]
      }
    }
    puts [format "gate enables %s_%s %s: worst %.1f ps at %s" $mode $corner $check {*}$worst]
    if {![dict exists $enable_worst $check] || [lindex $worst 0] < [dict get $enable_worst $check]} {
      dict set enable_worst $check [lindex $worst 0]
    }
    if {[lindex $worst 0] < 0} {
      miss [format "the enable of %s misses %s by %.1f ps in %s_%s" [lindex $worst 1] $check [expr {-[lindex $worst 0]}] $mode $corner]
    }
  }
}
set_mode func

proc sinks_of {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# in 1.2's netlist the coefficient registers of each lane sit behind its lane's
# gates. The SRAMs stay on the clock of 1.1, so none may sit alone behind a gate
set coefficient_pattern {^lane\[(\d)\]\.u_lane\.u_weight\.coefficient\[\d\]\.(shadow|active_low|active_high)\[}
if {[release_netlist $release] eq "1.2"} {
  set gated {}
  foreach gate $gates {
    set name [string map {\\ {}} [$gate getName]]
    set sinks [sinks_of $gate]
    set names [lmap inst $sinks { string map {\\ {}} [$inst getName] }]
    if {[regexp {^lane\[(\d)\]\.u_lane\.u_weight\.} $name -> lane]} {
      set times {}
      foreach sink $names {
        if {![regexp $coefficient_pattern $sink -> sink_lane] || $sink_lane != $lane || ![info exists latencies(func_ss,$sink)]} {
          miss "$name clocks $sink, no coefficient register of lane $lane"
          continue
        }
        dict set gated $sink $name
        lappend times $latencies(func_ss,$sink)
      }
      if {![llength $times]} {
        miss "$name clocks no register"
        continue
      }
      puts [format "gate %s: %d registers at %.1f to %.1f ps at func_ss" $name [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } elseif {[llength $sinks] == 1 && [[[lindex $sinks 0] getMaster] isBlock]} {
      miss "$name clocks SRAM [lindex $names 0] alone"
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [regexp $coefficient_pattern $name] && ![dict exists $gated $name]} {
      miss "coefficient register $name is behind no gate of its lane"
    }
  }
  puts "release $release: [llength [lsort -unique [dict values $gated]]] lane gates clock [dict size $gated] coefficient registers"
}

if {[llength $failures]} {
  fail "[llength $failures] limits missed"
}
puts [format "PASS clock_skew: release %s, skew within %s ps and insertion within %s ps at every corner, %d gate enables with %.1f ps of setup slack at SS and %.1f ps of hold slack at FF" \
  $release $clock_skew_limit $clock_insertion_limit [llength $gates] [dict get $enable_worst setup] [dict get $enable_worst hold]]
