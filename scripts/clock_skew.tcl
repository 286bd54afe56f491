source flow/settings.tcl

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
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set time [latency $pin $clock $corner]
      if {$time eq ""} {
        fail "no rising arrival of $clock at [get_full_name $pin] at $corner, the clock is not propagated"
      }
      if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict set macros [get_full_name $cell] $time
      } else {
        dict set registers [get_full_name $cell] $time
      }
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
    puts [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, %d port registers within %.1f of the mean" \
      $clock $corner [dict size $registers] $low $high $mean $skew $port_count $port_offset]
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

if {[llength $failures]} {
  fail "[llength $failures] limits missed"
}
puts "PASS clock_skew: skew within $clock_skew_limit ps and insertion within $clock_insertion_limit ps at every corner"
