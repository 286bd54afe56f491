source flow/eco1_settings.tcl

read_db $build/final.odb
read_scenes
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
source $eco/limit_select.tcl

# 1.0's cells and nets
# every cell of the routed 1.0 design keeps its place and master, and its
# nets are buffered by nothing but the new cells
set frozen {}
foreach inst [$block getInsts] {
  if {![regexp {^FILLER} [[$inst getMaster] getName]]} {
    dict set frozen $inst [$inst getPlacementStatus]
  }
}
set frozen_nets [$block getNets]

remove_fillers
global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: pin $pin of [$inst getName] is open"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_center {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no driver"
  }
  center [$driver getInst]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $::eco_prefix$name]
  if {$net eq "NULL"} {
    error "eco: net $::eco_prefix$name exists"
  }
  return $net
}

# a new cell at a location, which legalization then settles
proc add_cell {master name location connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# a gate with its output on a new net of its name. Cell and net names must
# differ, or the written netlist declares a wire and a cell of one name
proc add_gate {master name location connections} {
  set output [new_net $name]
  add_cell $master $::eco_prefix${name}_gate $location [dict merge $connections [list Y $output]]
  return $output
}

proc distance {one two} {
  expr {abs([lindex $one 0] - [lindex $two 0]) + abs([lindex $one 1] - [lindex $two 1])}
}

# reset tree
# the synchronizer's QN is the active-low compute reset. Buffers keep its
# polarity and inverters turn it, so the tree's nets of even parity carry the
# active-low reset that the new registers' next state is gated with
set reset_low_nets {}
set nets [list [list [pin_net [find_inst $reset_flop] QN] 0]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net parity
  if {!$parity} {
    lappend reset_low_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[regexp {^BUF} $master]} {
      lappend nets [list [pin_net $inst Y] $parity]
    } elseif {[regexp {^INV} $master]} {
      lappend nets [list [pin_net $inst Y] [expr {!$parity}]]
    }
  }
}

proc nearest_reset {location} {
  set best ""
  foreach net $::reset_low_nets {
    set gap [distance [driver_center $net] $location]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# the new flops take the clock and scan enable of a neighbour that the clock
# reaches through buffers alone, so they join the ungated tree
proc ungated_clock {inst} {
  set net [pin_net $inst CLK]
  set clock $net
  while {[llength [$clock getBTerms]] == 0} {
    set driver [[$clock getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "eco: the clock of [$inst getName] passes [$driver getName]"
    }
    set clock [pin_net $driver A]
  }
  return $net
}

# register names are stored as 1.0's are, with their brackets escaped
proc add_flop {master name output_name reference location data} {
  set output [new_net $output_name]
  set flop [add_cell $master [string map {[ \\[ ] \\]} $name] $location \
    [list D $data CLK [ungated_clock $reference] SE [pin_net $reference SE] QN $output]]
  lappend ::new_flops $flop
  return $output
}

set added {}
set new_flops {}
set touched {}

# lane saturation
# each lane's overflow is taken from its own limit select, as the search of
# the 1.0 netlist found it, and gated with the reset
set saturated_n {}
foreach lane {0 1 2 3} {
  set reference [find_inst [format $lane_result_flop $lane]]
  set terms [dict get $limit_select $lane]
  set location [driver_center [find_net [lindex $terms 0 0]]]
  set inputs {}
  set index 0
  foreach term $terms {
    lassign $term name polarity
    set net [find_net $name]
    if {!$polarity} {
      set net [add_gate $eco_lane_inverter lane${lane}_overflow_term${index}_n $location [list A $net]]
    }
    lappend inputs $net
    incr index
  }
  set reset_n [nearest_reset $location]
  if {[llength $inputs] == 2} {
    set data [add_gate $eco_lane_oa21 lane${lane}_saturated_next $location [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] B $reset_n]]
  } else {
    set data [add_gate $eco_lane_and2 lane${lane}_saturated_next $location [list A [lindex $inputs 0] B $reset_n]]
  }
  lappend saturated_n [add_flop $eco_lane_flop [format {lane[%d].u_lane.u_sum.saturated$_SDFF_PP0_} $lane] lane${lane}_saturated_n \
    $reference $location $data]
}

# EVENTS decode
# offset 0x1C of the register space with an access held: both address bits
# that select the banks low, and bits 4:2 high
proc register_qn {name} {
  pin_net [find_inst "u_regs.$name"] QN
}

set register [find_inst $register_flop]
set location [center $register]
set reset_n [nearest_reset $location]
set access_n [register_qn {access$_SDFFE_PP0P_}]
set write_n [register_qn {access_write$_SDFFE_PP0P_}]
set address_n {}
foreach bit {2 3 4 11 13} {
  dict set address_n $bit [register_qn "access_address\[$bit\]\$_SDFFE_PP0P_"]
}

set offset_n [add_gate $eco_or4 events_offset_n $location \
  [list A $access_n B [dict get $address_n 4] C [dict get $address_n 3] D [dict get $address_n 2]]]
set bank_target [add_gate $eco_nand2 events_bank_target $location \
  [list A [dict get $address_n 13] B [dict get $address_n 11]]]
set events_n [add_gate $eco_or2 events_access_n $location [list A $offset_n B $bank_target]]
set events [add_gate $eco_inverter events_access $location [list A $events_n]]
set clear_n [add_gate $eco_or2 events_clear_n $location [list A $events_n B $write_n]]
set read_n [add_gate $eco_nand3 events_read_n $location [list A $events B $write_n C $reset_n]]

# saturation events
# each bit is set by its lane, kept unless a write of 1 clears it, and read
# into bits 8:5 of the read data, which read zero in 1.0
foreach lane {0 1 2 3} {
  set bit [expr {5 + $lane}]
  set read_flop [find_inst "u_regs.bus_read_data\[$bit\]\$_DFFE_PP_"]
  set location [center $read_flop]
  set data_n [register_qn "access_data\[$bit\]\$_SDFFE_PP0P_"]

  set event_name [format {u_regs.saturation_events[%d]$_SDFF_PP0_} $lane]
  set event_next [new_net saturation_event${lane}_next]
  set event_n [add_flop [[$register getMaster] getName] $event_name saturation_event${lane}_n $register $location $event_next]

  set clear [add_gate $eco_nor2 saturation_event${lane}_clear $location [list A $clear_n B $data_n]]
  set kept [add_gate $eco_oai21 saturation_event${lane}_kept $location \
    [list A1 $event_n A2 $clear B [lindex $saturated_n $lane]]]
  add_cell $eco_and2 ${eco_prefix}saturation_event${lane}_reset_gate $location [list A $kept B $reset_n Y $event_next]

  set read [add_gate $eco_nor2 saturation_event${lane}_read $location [list A $read_n B $event_n]]
  set old_data [pin_net $read_flop D]
  lappend touched $old_data
  [$read_flop findITerm D] disconnect
  set read_data [new_net read_data${bit}]
  add_cell $eco_or2 ${eco_prefix}read_data${bit}_gate $location [list A $old_data B $read Y $read_data]
  [$read_flop findITerm D] connect $read_data
}
puts "eco: [llength $added] cells added, [llength $new_flops] of them flops"

# scan
# 1.0's order stays as it is. Each new flop goes in after the nearest
# register of one of the shortest clk chains, taking over that register's
# path to the next one, which then follows the new flop
set file [open $build/$scan_chain_file]
gets $file header
set chains {}
set chain_clocks {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain clock position name
  dict lappend chains $chain [find_inst $name]
  dict set chain_clocks $chain $clock
}
close $file

proc chain_successor {chain index} {
  set members [dict get $::chains $chain]
  if {$index + 1 < [llength $members]} {
    return [[lindex $members $index+1] findITerm SI]
  }
  set last_net [pin_net [lindex $members end] QN]
  foreach iterm [$last_net getITerms] {
    if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  error "eco: chain $chain ends on no scan_out buffer"
}

foreach flop $new_flops {
  set lengths {}
  dict for {chain clock} $chain_clocks {
    if {$clock eq "clk"} {
      dict set lengths $chain [llength [dict get $chains $chain]]
    }
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best ""
  dict for {chain length} $lengths {
    if {$length != $shortest} {
      continue
    }
    set index 0
    foreach member [dict get $chains $chain] {
      set gap [distance [center $member] [center $flop]]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $chain $index]
        set best_gap $gap
      }
      incr index
    }
  }
  lassign $best chain index
  set successor [chain_successor $chain $index]
  set path [$successor getNet]
  lappend touched $path
  $successor disconnect
  [$flop findITerm SI] connect $path
  $successor connect [pin_net $flop QN]
  dict set chains $chain [linsert [dict get $chains $chain] $index+1 $flop]
  puts [format "eco: %s joins chain %d after %s, %.1f um away" [$flop getName] $chain \
    [[lindex [dict get $chains $chain] $index] getName] [expr {$best_gap / double([$block getDbUnitsPerMicron])}]]
}

set file [open $eco/$eco_chain_file w]
puts $file $header
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    puts $file "$chain\t[dict get $chain_clocks $chain]\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $file

# placement of the new cells
# the 1.0 cells are locked while the new ones are legalized beside them
proc legalize_new_cells {} {
  dict for {inst status} $::frozen {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $::frozen {
    $inst setPlacementStatus $status
  }
  check_placement
}

legalize_new_cells
global_connect

# global routes of every net that a new cell joined or left
proc reroute {stage} {
  set touched $::touched
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen $inst] || [regexp {^FILLER} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  set rerouted 0
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $stage takes up the wires of $rerouted nets"
  global_route -end_incremental -congestion_report_file $::eco/reports/9_grt.congestion.rpt
}

reroute edit

# repair of the new paths
# 1.0's cells and nets are held, so repair can only size and buffer what is
# new. The scan paths that new flops took over may get hold buffers
estimate_parasitics -global_routing
read_built_constraints
report_scenes "eco1_logic edited"

set held {}
foreach inst [dict keys $frozen] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net $frozen_nets {
  if {![$net isDoNotTouch] && [lsearch -exact $touched $net] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

global_route -start_incremental
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

legalize_new_cells
foreach object $held {
  $object setDoNotTouch 0
}
reroute repair

# list of the new cells, for the records and the picture
set file [open $eco/eco_cells.txt w]
puts $file "cell\tmaster\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![dict exists $frozen $inst] && ![regexp {^FILLER} [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    puts $file [format "%s\t%s\t%.3f\t%.3f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $file

estimate_parasitics -global_routing
set report $eco/reports/9_grt.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} -through [get_nets $eco_prefix*] > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -through [get_nets $eco_prefix*] >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scenes eco1_logic

write_db $eco/9_grt.odb
