source flow/settings.tcl

read_db $build/7_stitch.odb
read_scenes
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# clock wires are priced as M5, where the tree is routed, and not by the
# platform's average of all layers, which is two and a half times as resistive
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# the tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers that feed them. They are taken off and hung on the
# register tree once it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    dict set sram_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# spare flops
# a spare flop left to the tree builder gets a leaf buffer of its own wherever
# its cluster stands apart from other registers, which cost 1.4 36 buffers and
# 0.42 mW of clock power. They are taken off like the SRAMs and hung on the
# nearest leaf of their clock's ungated tree
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    dict set spare_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_options]

# each SRAM gets a buffer of its own beside its clock pin, fed by the net
# that feeds the nearest leaf buffer of its branch, so it is clocked at the
# level of the registers
proc is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]}
}

proc leaf_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[llength [lsearch -all -inline -not [lmap load [$output getITerms] { is_register_clock $load }] 0]]} {
        lappend found $inst
      }
      lappend nets $output
    }
  }
  return $found
}

proc distance {inst x y} {
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

dict for {inst net} $sram_clocks {
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach leaf [leaf_buffers $net] {
    if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of [$net getName] for [$inst getName]"
  }
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock
  # instance and net names must differ, or the written netlist declares a
  # wire and a cell of one name
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked beside [$nearest getName]"
}

dict for {inst net} $spare_clocks {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [leaf_buffers $net] {
    if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of [$net getName] for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm Y] getNet]
}
if {[dict size $spare_clocks]} {
  puts "cts: [dict size $spare_clocks] spare flops hung on the nearest leaves of their clocks"
}

# coefficient gates of each lane on one leaf
# a lane's shadow registers load its active registers through one gate,
# with little hold margin. Where the settings ask for it, the lane's shadow
# and active gates hang on the leaf net that most of them share, so that
# pessimism removal credits the whole clock path above them
if {$coefficient_gates_together} {
  set lane_gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^lane\[(\d)\]\.u_lane\.u_weight\.(row\[\d\]\.u_shadow|u_active_low|u_active_high)_gate\.} $name -> lane]} {
      dict lappend lane_gates $lane $inst
    }
  }
  dict for {lane gates} $lane_gates {
    set shares {}
    foreach gate $gates {
      dict incr shares [[[$gate findITerm CLK] getNet] getName]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $shares]
    set leaf [$block findNet [lindex $ranked 0]]
    set moved 0
    foreach gate $gates {
      set iterm [$gate findITerm CLK]
      if {[$iterm getNet] ne $leaf} {
        $iterm disconnect
        $iterm connect $leaf
        incr moved
      }
    }
    puts "cts: lane $lane, [llength $gates] coefficient gates on [$leaf getName], $moved moved there"
  }
}
global_connect
detailed_placement

# a clock port must never drive registers itself, which the tree builder can
# leave so on a clock of a few registers
foreach clock $clock_ports {
  set net [[$block findBTerm $clock] getNet]
  set direct [lsearch -all -inline [lmap iterm [$net getITerms] { is_register_clock $iterm }] 1]
  if {[llength $direct]} {
    puts "cts: $clock drives [llength $direct] registers directly, which get a buffer"
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${clock}_port_buffer -net_name ${clock}_port
    detailed_placement
  }
}

estimate_parasitics -placement
read_built_constraints

report_scenes "8_cts tree"

# repair in both modes at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set report $build/reports/8_cts.timing.rpt
report_clock_latency > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scenes 8_cts

write_db $build/8_cts.odb
write_def $build/8_cts.def
