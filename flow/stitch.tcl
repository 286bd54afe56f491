source flow/settings.tcl

read_db $build/6_dpl.odb
read_libraries
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {inst} {
  [$inst getMaster] getName
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers of each clock
# the clock is traced from its port through buffers and clock gates. Anything
# else on a clock net would make the domain of its registers unclear
proc clock_registers {port} {
  set registers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      } elseif {[regexp {^SDF} $master] && $pin eq "CLK"} {
        lappend registers $inst
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        error "stitch: $port reaches pin $pin of [$inst getName] ($master)"
      }
    }
  }
  return $registers
}

# chain order
# the registers are cut into horizontal strips of equal count, one a chain. In
# its strip a chain runs east through the lower half and back west through the
# upper half, so both ends lie near the scan ports on the west edge. Each half
# is walked in columns, up one column and down the next.
# With scan_branch_band set, a half is walked in bands of that many columns,
# and in a band one clock branch after the other, so that a chain goes from
# one branch to another as seldom as it can. The hold check of such a step
# carries the derates of both branches below the point where they part, and
# stepping freely between gated and ungated registers costs hold buffers
proc branch_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc serpentine {registers width direction} {
  set band_width [expr {max(1, $::scan_branch_band) * $width}]
  set keyed {}
  foreach inst $registers {
    lassign [center $inst] x y
    set band [expr {int($x / $band_width)}]
    set column [expr {int($x / $width)}]
    if {$direction eq "west"} {
      set band [expr {-$band}]
      set column [expr {-$column}]
    }
    set rise [expr {$column % 2 ? -$y : $y}]
    set branch [expr {$::scan_branch_band ? [branch_of $inst] : ""}]
    lappend keyed [list $band $branch $column $rise $x $inst]
  }
  if {!$::scan_branch_band} {
    return [lmap item [lsort -integer -index 2 [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]] { lindex $item 5 }]
  }

  set order {}
  set turn 0
  foreach band [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]] {
    set in_band [lsearch -all -inline -exact -index 0 $keyed $band]
    foreach branch [lsort -unique [lmap item $in_band { lindex $item 1 }]] {
      set walk [lsearch -all -inline -exact -index 1 $in_band $branch]
      set walk [lsort -integer -index 2 [lsort -integer -index 3 [lsort -integer -index 4 $walk]]]
      if {$turn % 2} {
        set walk [lreverse $walk]
      }
      incr turn
      lappend order {*}[lmap item $walk { lindex $item 5 }]
    }
  }
  return $order
}

proc by_height {registers} {
  set keyed [lmap inst $registers { list [lindex [center $inst] 1] [lindex [center $inst] 0] $inst }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc order_chains {registers count width} {
  set registers [by_height $registers]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $registers] / $count}]
    set last [expr {($chain + 1) * [llength $registers] / $count - 1}]
    set strip [by_height [lrange $registers $first $last]]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [serpentine [lrange $strip 0 $half-1] $width east] \
      [serpentine [lrange $strip $half end] $width west]]
  }
  return $chains
}

# a chain must not end on the first stage of a synchronizer, whose output may
# be metastable when it is sampled outside. The last register that is no such
# stage takes the end place instead
proc mend_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::synchronizer_first_stage [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "stitch: every register of a chain is a synchronizer's first stage"
  }
  set end [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $end]
}

set scan_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [master_of $inst]]} {
    dict set scan_registers $inst 1
  }
}

set chains {}
set chain_clocks {}
set width [expr {int($scan_column_width * $dbu)}]
foreach {clock count} $scan_chains {
  set registers [clock_registers $clock]
  foreach inst $registers {
    if {![dict exists $scan_registers $inst]} {
      error "stitch: [$inst getName] is reached by two clocks"
    }
    dict unset scan_registers $inst
  }
  foreach chain [order_chains $registers $count $width] {
    lappend chains [mend_end $chain]
    lappend chain_clocks $clock
  }
}
if {[dict size $scan_registers]} {
  error "stitch: [dict size $scan_registers] scan flops are reached by no clock, such as [[lindex [dict keys $scan_registers] 0] getName]"
}

# port buffers
# every scan port gets a buffer of its own beside the pin. scan_out is tied low
# by the RTL, so its tie is taken off first
proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  list [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {name input output location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# placement may have put a buffer between the tie and the port. A tie can
# also hold other ports, so it goes only once it holds nothing
proc free_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $net
  }
  set inst [$driver getInst]
  if {[regexp {^BUF} [master_of $inst]]} {
    set tie [driver_of [[$inst findITerm A] getNet]]
    if {$tie ne "" && [regexp {^TIE} [master_of [$tie getInst]]]} {
      odb::dbInst_destroy $inst
      return $net
    }
  } elseif {[regexp {^TIE} [master_of $inst]]} {
    $driver disconnect
    return $net
  }
  error "stitch: $port is driven by [$inst getName] ([master_of $inst]), not by a tie"
}

set order_file [open $build/$scan_chain_file w]
puts $order_file "chain\tclock\tposition\tinstance"
set index 0
foreach chain $chains clock $chain_clocks {
  set scan_in [odb::dbNet_create $block scan_in_$index]
  add_buffer scan_in_buffer_$index [[$block findBTerm scan_in\[$index\]] getNet] $scan_in [port_location scan_in\[$index\]]
  set previous $scan_in
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] scan_chain_${index}_$position]
    puts $order_file "$index\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  set port scan_out\[$index\]
  add_buffer scan_out_buffer_$index $previous [free_output $port] [port_location $port]
  puts [format "stitch: chain %d on %s, %d registers, from %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $order_file

# ties left with nothing to hold
# spare ties stay, whatever they hold, since the database's instance removal
# ignores dont_touch
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [master_of $inst]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# scan enable
# the port gets a buffer of its own, and the tree behind it is built by the
# repair below
set port_net [[$block findBTerm scan_en] getNet]
set tree_net [odb::dbNet_create $block scan_en_tree]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
add_buffer scan_en_buffer $port_net $tree_net [port_location scan_en]

detailed_placement
estimate_parasitics -placement
repair_design {*}[repair_design_options]
detailed_placement
check_placement

# the scan ports are false paths in functional mode, and repair would take
# their buffers away
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out|en)_buffer} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set report $build/reports/7_stitch.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns

write_db $build/7_stitch.odb
write_def $build/7_stitch.def
